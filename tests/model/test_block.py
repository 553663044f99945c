"""Block-level rules seen in the generated runs"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import gen_cases

CONSTELLATION = gen_cases.satellites(16)


def build(name, lanes=2):
    scenario, transactions = gen_cases.RUNS[name](lanes, CONSTELLATION)
    model = scenario.run(transactions)
    assert not model.doubts, model.doubts
    return scenario, model


def headers(model):
    return [record.beats[0] for record in model.records]


def test_workload_dumps():
    scenario, model = build("workload")
    assert {record.channel for record in model.records} == set(range(4 * scenario.lanes))
    for n, header in enumerate(headers(model)):
        channel, block = header >> 32 & 0xFF, header >> 16 & 0xFFFF
        assert header >> 48 == 0xA55A and header >> 40 & 0xFF == 6
        assert block % 16 == channel % 16, f"channel {channel} dumped block {block}"
        assert header & 0xFF == n and header >> 9 & 0x7F == 0
    busy = sum(64 for burst in model.bursts)
    print(f"    {len(model.records)} records, {len(model.bursts)} bursts, {busy} lane cycles")


def test_workload_at_three_lanes():
    scenario, model = build("workload", lanes=3)
    assert {record.channel for record in model.records} == set(range(12))


def test_workload_at_four_lanes():
    scenario, model = build("workload", lanes=4)
    assert {record.channel for record in model.records} >= set(range(12))


def test_retune_interval():
    scenario, model = build("retune")
    blocks = {}
    for record in model.records:
        blocks.setdefault(record.channel, []).append(record.block)
    assert blocks[1][1] - blocks[1][0] == 32, blocks
    assert 2 in blocks and max(blocks[2]) < 60 and 3 in blocks, blocks


def test_stream_gap_flags():
    scenario, model = build("stream_gap")
    missing = [header >> 13 & 7 for header in headers(model)]
    lost = [header >> 10 & 7 for header in headers(model)]
    assert 0b010 in missing and missing[-1] == 0
    assert any(value & 0b010 for value in lost)


def test_code_stall_skips():
    scenario, model = build("code_stall")
    assert {band for _, band, _, _, overrun in model.skips if overrun} == {0, 1, 2}
    after = [h for h in headers(model) if h >> 9 & 1]
    assert after and all(h >> 10 & 7 for h in after[:3])
    assert any(h >> 13 & 7 for h in headers(model)), "no update timed out"


def records_of(model):
    """(channel, block, lost, overrun) of every record."""
    return [(h >> 32 & 0xFF, h >> 16 & 0xFFFF, h >> 10 & 7, h >> 9 & 1) for h in headers(model)]


def test_start_resync_spares_a_channel_before_its_start():
    scenario, model = build("start_resync")
    assert [(c, s) for _, c, s, _, _ in model.starts] == [(0, 17), (1, 66)]
    assert [(band, overrun) for _, band, _, _, overrun in model.skips] == [(1, False), (1, False)]
    assert [c for _, _, c, _ in model.lost_marks] == [0]
    assert records_of(model) == [(0, 32, 0, 0), (0, 64, 2, 0), (0, 80, 0, 0), (1, 81, 0, 0),
                                 (0, 96, 0, 0), (1, 97, 0, 0), (0, 112, 0, 0), (1, 113, 0, 0)]


def test_start_overrun_spares_a_channel_before_its_start():
    scenario, model = build("start_overrun")
    assert [(c, s) for _, c, s, _, _ in model.starts] == [(0, 17), (1, 98)]
    assert [(band, lane, overrun) for _, band, lane, _, overrun in model.skips] == [(1, 0, True)]
    assert [c for _, _, c, _ in model.lost_marks] == [0]
    records = records_of(model)
    assert records[:3] == [(0, 32, 0, 0), (0, 48, 0, 0), (0, 96, 2, 1)], records
    assert records[3:] == [(0, 112, 0, 0), (1, 113, 0, 0), (0, 128, 0, 0), (1, 129, 0, 0)], records


def test_skips_at_a_channel_start_spare_the_written_channel():
    for name in ("skip_at_write", "skip_at_init_end"):
        scenario, model = build(name)
        assert [(c, s) for _, c, s, _, _ in model.starts] == [(0, 17), (1, 66)], name
        assert [(band, lane, overrun) for _, band, lane, _, overrun in model.skips] == [(1, 0, False), (1, 1, False)]
        assert [c for _, _, c, _ in model.lost_marks] == [0], name
        assert records_of(model) == [(0, 32, 0, 0), (0, 64, 2, 0), (0, 80, 0, 0), (1, 81, 0, 0),
                                     (0, 96, 0, 0), (1, 97, 0, 0), (0, 112, 0, 0), (1, 113, 0, 0)], name


def test_skips_in_an_init_pass_spare_a_start_field_behind():
    for name in ("skip_past_start_end", "skip_past_start_pass"):
        scenario, model = build(name)
        assert [(c, s) for _, c, s, _, _ in model.starts] == [(0, 17), (1, 98)], name
        assert [(band, lane, overrun) for _, band, lane, _, overrun in model.skips] == [(1, 0, False), (1, 1, False)]
        assert [c for _, _, c, _ in model.lost_marks] == [0], name
        assert records_of(model) == [(0, 32, 0, 0), (0, 48, 0, 0), (0, 64, 0, 0), (0, 80, 0, 0), (0, 96, 2, 0),
                                     (0, 112, 0, 0), (1, 113, 0, 0), (0, 128, 0, 0), (1, 129, 0, 0),
                                     (0, 144, 0, 0), (1, 145, 0, 0)], name


def test_skip_at_the_end_of_an_init_pass_behind_is_flagged():
    # Write start field 34, which the init pass replaces by block 50, one
    # block short of being ahead at the skip. Landing before the skip, the
    # pass ends near it, and the outcome depends on their cycles; landing 20
    # cycles later, after the skip, the channel is still disabled at the skip.
    for delay, text in ((0, "skips near the end of the init pass of channel 1"), (20, None)):
        scenario, transactions = gen_cases.run_skip_at_write(2, CONSTELLATION)
        for transaction in transactions:
            if transaction.address == gen_cases.reg.CHANNEL + 1:
                transaction.data = gen_cases.reg.channel_word(0b010, 34)
                transaction.cycle += delay
        model = scenario.run(transactions)
        if text is None:
            # the only doubt left is the start block that differs from the plan's
            assert not [doubt for doubt in model.doubts if "skips" in doubt], model.doubts
            assert [c for _, _, c, _ in model.lost_marks] == [0]
        else:
            assert any(text in doubt for doubt in model.doubts), model.doubts


def test_core_reset_sequence():
    scenario, model = build("core_reset")
    sequence = [h & 0xFF for h in headers(model)]
    assert sequence.count(0) == 2, sequence


def test_skip_near_record_is_flagged():
    scenario, transactions = gen_cases.run_stream_gap(2, CONSTELLATION, channels=[3, 4, 5, 6])
    model = scenario.run(transactions)
    assert any("skip meets the record of channel 5" in doubt for doubt in model.doubts), model.doubts


def test_core_reset_meets_traffic():
    scenario, model = build("core_reset")
    reset_at, _ = scenario.core_reset
    stall = scenario.code_stall
    assert stall.start + stall.length == reset_at
    held = [cycle for cycle, _, _ in model.requests if stall.start <= cycle < reset_at]
    assert held, "no chip request is held at the reset"
    offered = [record.cycle for record in model.records if record.cycle < reset_at]
    assert reset_at - offered[-1] == gen_cases.RESET_AFTER_RECORD
    assert scenario.axis_ready == gen_cases.RESET_AXIS_READY
    print(f"    reset at {reset_at}, {len(held)} chip requests in the stall from {stall.start}")


def test_ring_reset_meets_write():
    scenario, model = build("ring_reset")
    reset_at, _ = scenario.ring_reset
    spare = [t for t in scenario.transactions if t.address == gen_cases.reg.state_address(
        gen_cases.reg.SRAM_E1_B, 4 * scenario.lanes - 1, 0, False)]
    cut = [t for t in spare if t.cycle < reset_at][-1]
    assert cut.data == gen_cases.SPARE_WORDS[1]

    # check that the reset falls on the planned ring edge after the status byte
    edge = gen_cases.first_ring_edge(cut.cycle) + 9 + gen_cases.CUT_EDGES_AFTER_STATUS
    assert gen_cases.first_ring_edge(reset_at) == edge

    # check that a write and a read of the third value follow the reset
    after = [(t.command, t.data) for t in spare if t.cycle > reset_at]
    last = gen_cases.SPARE_WORDS[2]
    assert after == [(gen_cases.reg.WRITE, last), (gen_cases.reg.READ, last)], after
