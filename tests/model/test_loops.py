"""Closed-loop tracking with the block model"""

from loops import FAST_GAINS, FAST_GAINS_E1, RESET_GAINS, locked_share, run_loop, settled


def report(name, rows):
    last = rows[-1]
    print(f"    {name}: {len(rows)} updates, last delay {last['tau']:+.4f} chip, "
          f"iono {last['iono']:+.5f} chip, Doppler {last['doppler']:+.2f} Hz, "
          f"in phase {locked_share(settled(rows, 40)):.0%} of the last 40")


def test_pull_in_and_hold():
    model, rows = run_loop(160, FAST_GAINS, (0.05, 0.0, 0.05, 5.0))
    report("pull-in", rows)
    assert not model.doubts, model.doubts
    tail = settled(rows, 40)
    assert max(abs(row["tau"]) for row in tail) < 0.02
    assert max(abs(row["iono"]) for row in tail) < 0.0005
    assert abs(sum(row["doppler"] for row in tail) / len(tail)) < 4.0
    assert locked_share(tail) > 0.9


def test_reset_gains_hold():
    model, rows = run_loop(120, RESET_GAINS, (0.01, 0.0, 0.0, 0.5))
    report("reset gains", rows)
    assert max(abs(row["tau"]) for row in rows) < 0.02
    assert max(abs(row["iono"]) for row in rows) < 0.0005
    assert max(abs(row["doppler"]) for row in rows) < 2.0
    assert locked_share(settled(rows, 40)) > 0.9


def test_e1_half_chip_pull_in():
    for offset in (0.5, -0.45):
        model, rows = run_loop(110, FAST_GAINS_E1, (offset, 0.0, 0.0, 0.0), mask=0b001)
        report(f"E1 alone from {offset:+.2f} chip", rows)
        assert max(abs(row["tau"]) for row in settled(rows, 10)) < 0.1


def test_band_stop_does_not_stall():
    stop = 3000 + 40 * 16 * 429
    gap = ((0, 0), (stop, 20 * 429), (0, 0))
    model, rows = run_loop(100, FAST_GAINS, (0.02, 0.0, 0.0, 1.0), gap=gap)
    missing = [row for row in rows if row["missing"] == 0b010]
    report("E6 stopped for 20 blocks", rows)
    assert not model.doubts, model.doubts
    assert len(rows) >= 95, f"only {len(rows)} updates"
    assert 1 <= len(missing) <= 3, f"{len(missing)} updates without E6"
    assert rows[-1]["missing"] == 0 and any(row["lost"] & 0b010 for row in rows)
    assert max(abs(row["tau"]) for row in rows[-20:]) < 0.05
