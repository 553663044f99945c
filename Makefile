# Tisdale-TRK build

DESIGN := tisdale_trk
LANES_PER_BAND ?= 2
THREADS ?= 8
OUT ?= build/$(DESIGN)
MUTANTS ?= 1

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth scan floorplan place cts groute route eco flow tools early check-floorplan check-floorplan-bad bench ci picture \
  bench-late-record verilator-models FORCE

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RTL_LIST ?= rtl/files.f
RTL := $(shell sed -e 's/\#.*//' $(RTL_LIST) 2>/dev/null)
FLOW_LIB := $(filter-out flow/lib/eco.tcl,$(wildcard flow/lib/*.tcl)) flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/clock.tcl
SDC := constraints/func.sdc
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Database that the checks read
DB ?= $(OUT)/4_place.odb

all: place

# Stage targets
synth: $(OUT)/1_synth.v
scan: $(OUT)/2_scan.odb
floorplan: $(OUT)/3_floorplan.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_cts.odb
groute: $(OUT)/6_groute.odb
route: $(OUT)/6_final.odb $(OUT)/6_final.gds
eco: $(OUT)/6_1_eco.odb $(OUT)/6_1_eco.gds
flow: place

# Record a stage's inputs by content, and touch the record only when they change
# A stage is therefore redone after a real edit, never after a checkout or a copy that only moves dates.
define digest
	@mkdir -p $(@D) $(OUT)/logs $(OUT)/reports
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Synthesis
$(OUT)/1_synth.digest: $(RTL_LIST) $(RTL) flow/synth.tcl FORCE
	$(call digest,LANES_PER_BAND=$(LANES_PER_BAND))

$(OUT)/1_synth.v: $(OUT)/1_synth.digest
	DESIGN=$(DESIGN) OUT=$(OUT) LANES_PER_BAND=$(LANES_PER_BAND) ABC_DELAY_NS=4.40 RTL_LIST=$(RTL_LIST) \
	CELL_LIB=$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	MACRO_LIBS="$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	TMPDIR=/tmp yosys -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl

# Scan replacement
$(OUT)/2_scan.digest: $(OUT)/1_synth.v flow/$(DESIGN)/scan.tcl $(FLOW_LIB) FORCE
	$(call digest,)

$(OUT)/2_scan.odb: $(OUT)/2_scan.digest
	OUT=$(OUT) THREADS=$(THREADS) LANES_PER_BAND=$(LANES_PER_BAND) $(OPENROAD) flow/$(DESIGN)/scan.tcl \
	  | tee $(OUT)/logs/2_scan.log

# Floorplan, pins and power grid
$(OUT)/3_floorplan.digest: $(OUT)/2_scan.odb flow/$(DESIGN)/floorplan.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call digest,)

$(OUT)/3_floorplan.odb: $(OUT)/3_floorplan.digest
	OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/floorplan.tcl | tee $(OUT)/logs/3_floorplan.log

# Global placement, scan stitching and legalization
$(OUT)/4_place.digest: $(OUT)/3_floorplan.odb flow/$(DESIGN)/place.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call digest,)

$(OUT)/4_place.odb: $(OUT)/4_place.digest
	OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/place.tcl | tee $(OUT)/logs/4_place.log

# Clock trees and timing repair against them
$(OUT)/5_cts.digest: $(OUT)/4_place.odb flow/$(DESIGN)/cts.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call digest,)

$(OUT)/5_cts.odb: $(OUT)/5_cts.digest
	OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/cts.tcl | tee $(OUT)/logs/5_cts.log

# Global routing and antenna repair
$(OUT)/6_groute.digest: $(OUT)/5_cts.odb flow/$(DESIGN)/groute.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call digest,)

$(OUT)/6_groute.odb: $(OUT)/6_groute.digest
	OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/groute.tcl | tee $(OUT)/logs/6_groute.log

# Detailed routing
$(OUT)/6_route.digest: $(OUT)/6_groute.odb flow/$(DESIGN)/route.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call digest,)

$(OUT)/6_route.odb: $(OUT)/6_route.digest
	OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/route.tcl | tee $(OUT)/logs/6_route.log

# Fill, final database and netlist
$(OUT)/6_final.digest: $(OUT)/6_route.odb flow/$(DESIGN)/final.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call digest,)

$(OUT)/6_final.odb $(OUT)/6_final.v $(OUT)/6_final.def $(OUT)/6_final.spef &: $(OUT)/6_final.digest
	OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/final.tcl | tee $(OUT)/logs/6_final.log

# Timing ECO on the routed database, with the sign-off parasitics of each corner in SPEF_DIR
SPEF_DIR ?= $(ROUTED_OUT)/parasitics
SPEF_SLOW = $(SPEF_DIR)/slow_1p08V_125C.spef
SPEF_FAST = $(SPEF_DIR)/fast_1p32V_m40C.spef
$(OUT)/6_1_eco.digest: $(OUT)/6_final.odb flow/$(DESIGN)/eco.tcl flow/lib/eco.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call digest,$(shell cat $(SPEF_SLOW) $(SPEF_FAST) 2>/dev/null | sha256sum | cut -c1-16))

# Link the sign-off parasitics under the flow's corner names
$(OUT)/6_1_eco.odb $(OUT)/6_1_eco.def $(OUT)/6_1_eco.v $(OUT)/6_1_eco.spef &: $(OUT)/6_1_eco.digest
	test -f $(SPEF_SLOW) && test -f $(SPEF_FAST)
	mkdir -p $(OUT)/eco_parasitics
	ln -sf $(abspath $(SPEF_SLOW)) $(OUT)/eco_parasitics/slow.spef
	ln -sf $(abspath $(SPEF_FAST)) $(OUT)/eco_parasitics/fast.spef
	OUT=$(OUT) ECO_FROM=6_final ECO_TO=6_1_eco SPEF_DIR=$(OUT)/eco_parasitics THREADS=$(THREADS) \
	  $(OPENROAD) flow/$(DESIGN)/eco.tcl | tee $(OUT)/logs/6_1_eco.log

# Stream the layout with the cells' and the SRAMs' own GDS
$(OUT)/%.gds: $(OUT)/%.def scripts/stream_gds.py
	DESIGN=$(DESIGN) PLATFORM=$(PLATFORM) SRAM_VIEWS=$(SRAM_VIEWS) \
	  klayout -zz -r scripts/stream_gds.py -rd in_def=$< -rd out_gds=$@ | tee $(OUT)/logs/$*_gds.log

# Checks
tools:
	@for tool in yosys openroad sta verilator iverilog klayout signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@yosys -p 'help read_slang' > /dev/null || { echo "yosys lacks read_slang"; exit 1; }
	@test -d $(PLATFORM) || { echo "missing platform $(PLATFORM)"; exit 1; }
	@test -d $(SRAM_VIEWS) || { echo "missing SRAM views $(SRAM_VIEWS)"; exit 1; }
	@echo "tools present"

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

# Run the cases that the sign-off bench does not hold, since its list is full at twelve runs.
# The four-lane cases take a bench of their own.
EXTRA_CASES = e1_join catch_up permit_same_index start_resync start_overrun skip_at_write skip_at_init_end \
  skip_past_start_end skip_past_start_pass
EXTRA_CASES_4 = dump_overlap
bench-extra:
	status=0; \
	OUT=$(OUT)/bench_extra sh scripts/bench.sh $(EXTRA_CASES) || status=1; \
	OUT=$(OUT)/bench_extra_4 LANES_PER_BAND=4 sh scripts/bench.sh $(EXTRA_CASES_4) || status=1; \
	exit $$status

# Show that the bench fails on a copy of the RTL that delays every record by 40 cycles
bench-late-record:
	OUT=$(OUT)/bench_late_record tb/late_record.sh

# Show on two small netlists that the kit's flip-flop primitive fails in Verilator and a nonblocking model passes
verilator-models:
	OUT=$(abspath $(OUT))/verilator_models tests/cases/verilator_models/run.sh

early: $(OUT)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/4_place.odb

check-floorplan: $(DB)
	OUT=$(OUT) DB=$(DB) THREADS=$(THREADS) $(OPENROAD) scripts/check_floorplan.tcl | tee $(OUT)/logs/check_floorplan.log

# Show that the check fails on a placed design with an SRAM moved into the keep-out
check-floorplan-bad: $(OUT)/4_place.odb
	BAD_OUT=$(OUT)/bad OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) tests/floorplan/macro_in_keep_out.tcl > $(OUT)/logs/bad_input.log
	@if OUT=$(OUT) DB=$(OUT)/bad/4_place.odb THREADS=$(THREADS) $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad input"; exit 1; \
	else \
	  grep '^FAIL' $(OUT)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the check failed on the bad input, as it must"; \
	fi

# Kit's main rule deck on a stage's GDS and on each SRAM alone, then the markers at the SRAM outlines
# The SRAMs' own reports mark what each macro brings with it, so that the listing can tell those apart. The deck
# exits non-zero on any marker, so a run counts only by the merged report that it leaves.
DRC_STAGE ?= 6_1_eco
DRC_OUT ?= $(OUT)/drc_$(DRC_STAGE)
DRC_DECK = $(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --mp=3 --density_thr=1 --disable_extra_rules
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
.PHONY: sram-markers sram-markers-bad

sram-markers: $(OUT)/$(DRC_STAGE).gds $(OUT)/$(DRC_STAGE).def
	rm -rf $(DRC_OUT)
	mkdir -p $(DRC_OUT)
	for macro in $(SRAM_MACROS); do \
	  $(DRC_DECK) --path=$(SRAM_VIEWS)/gds/$$macro.gds --topcell=$$macro --run_dir=$(DRC_OUT)/$$macro \
	    > $(DRC_OUT)/$$macro.log 2>&1; \
	  ls $(DRC_OUT)/$$macro/*_full.lyrdb || exit 1; \
	done
	-$(DRC_DECK) --path=$(OUT)/$(DRC_STAGE).gds --topcell=$(DESIGN) --run_dir=$(DRC_OUT)/design > $(DRC_OUT)/design.log 2>&1
	ls $(DRC_OUT)/design/*_full.lyrdb
	-grep 'Violated rules' $(DRC_OUT)/design.log
	$(PYTHON_EXE) scripts/sram_markers.py --def $(OUT)/$(DRC_STAGE).def $$(ls $(DRC_OUT)/design/*_full.lyrdb) \
	  $(foreach macro,$(SRAM_MACROS),--alone $$(ls $(DRC_OUT)/$(macro)/*_full.lyrdb)) \
	  --output $(DRC_OUT)/sram_markers.txt | tee $(OUT)/logs/sram_markers.log

# Show on small cases that the listing fails on a marker along a shared edge and on unreadable reports
sram-markers-bad:
	OUT=$(abspath $(OUT))/sram_markers_bad tests/cases/sram_markers/run.sh

# Connectivity of two nets that sign-off's LVS reports shorted, read by KLayout from a stage's GDS
# Sign-off's extraction joins two Via1 cuts at the kit's least space (0.22 um) into one contact, and
# then one net; this stands in for it on the nets it names (scripts/short_probe.py).
SHORT_CASE ?= tests/cases/short_probe/run31b_lane_l5_1.txt
.PHONY: short-probe short-probe-bad
short-probe:
	test -f $(OUT)/$(DRC_STAGE).gds
	$(PYTHON_EXE) scripts/short_probe.py $(SHORT_CASE) --gds $(OUT)/$(DRC_STAGE).gds | tee $(OUT)/logs/short_probe.log

# Show on a small layout that the probe fails on a real short and cannot pass a point on no shape
short-probe-bad:
	OUT=$(abspath $(OUT))/short_probe PYTHON_EXE=$(PYTHON_EXE) tests/cases/short_probe/run.sh

# Continuous integration, in order
ci: tools
	$(MAKE) bench
	$(MAKE) bench-extra
	$(MAKE) combiner-bad-request
	$(MAKE) gate-depth-bad
	$(MAKE) sram-markers-bad
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) clock-pins
	$(MAKE) clock-pins-bad

comma := ,

# Small picture of the placed layout
picture: $(OUT)/4_place.odb
	DB=$(OUT)/4_place.odb DEF=$(OUT)/4_place.def OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) scripts/write_def.tcl > $(OUT)/logs/write_def.log
	$(PYTHON_EXE) scripts/layout_picture.py $(OUT)/4_place.def $(OUT)/reports/4_place.png \
	  $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Scan, reset and clock-gating checks on a stage's database
.PHONY: scan-flush scan-flush-bad reset-check reset-check-bad gating gating-bad

scan-flush: $(DB)
	@mkdir -p $(OUT)/logs
	OUT=$(OUT) DB=$(DB) THREADS=$(THREADS) scripts/scan_flush.sh | tee $(OUT)/logs/scan_flush.log

# Show that the flush fails on a netlist in which two flip-flops of chain 2 have exchanged scan inputs
scan-flush-bad: $(DB)
	@mkdir -p $(OUT)/logs
	BAD_OUT=$(OUT)/bad OUT=$(OUT) DB=$(DB) THREADS=$(THREADS) $(OPENROAD) tests/dft/scan_swapped.tcl > $(OUT)/logs/scan_swapped.log
	@if OUT=$(OUT) DB=$(DB) NETLIST=$(OUT)/bad/scan_swapped.v THREADS=$(THREADS) scripts/scan_flush.sh > $(OUT)/logs/scan_flush_bad.log 2>&1; then \
	  echo "scan-flush-bad: the flush passed a bad input"; exit 1; \
	elif ! grep -q '^SCAN FLUSH FAIL' $(OUT)/logs/scan_flush_bad.log; then \
	  tail -5 $(OUT)/logs/scan_flush_bad.log; echo "scan-flush-bad: the flush did not run"; exit 1; \
	else \
	  grep -A1 '^FAIL' $(OUT)/logs/scan_flush_bad.log; echo "scan-flush-bad: the flush failed on the bad input, as it must"; \
	fi

reset-check: $(OUT)/1_synth.v $(DB)
	@mkdir -p $(OUT)/logs
	OUT=$(OUT) DB=$(DB) THREADS=$(THREADS) LANES_PER_BAND=$(LANES_PER_BAND) scripts/reset_check.sh $(OUT)/1_synth.v \
	  | tee $(OUT)/logs/reset_check.log

# Show that the check fails on an RTL copy whose m_axis_tvalid register has no reset
reset-check-bad:
	@mkdir -p $(OUT)/logs
	tests/dft/reset_removed.sh $(OUT)/bad/rtl_reset_removed > $(OUT)/logs/reset_removed.log
	@if DB= OUT=$(OUT)/bad RTL_DIR=$(OUT)/bad/rtl_reset_removed LANES_PER_BAND=$(LANES_PER_BAND) scripts/reset_check.sh > $(OUT)/logs/reset_check_bad.log 2>&1; then \
	  echo "reset-check-bad: the check passed a bad input"; exit 1; \
	elif ! grep -q '^RESET CHECK FAIL' $(OUT)/logs/reset_check_bad.log; then \
	  tail -5 $(OUT)/logs/reset_check_bad.log; echo "reset-check-bad: the check did not run"; exit 1; \
	else \
	  grep 'FAIL' $(OUT)/logs/reset_check_bad.log; echo "reset-check-bad: the check failed on the bad input, as it must"; \
	fi

gating: $(DB)
	@mkdir -p $(OUT)/logs
	OUT=$(OUT) DB=$(DB) THREADS=$(THREADS) $(OPENROAD) scripts/gating_coverage.tcl | tee $(OUT)/logs/gating_coverage.log

# Show that the check fails on a placed design whose clock gates are bypassed
gating-bad: $(DB)
	@mkdir -p $(OUT)/logs
	BAD_OUT=$(OUT)/bad OUT=$(OUT) DB=$(DB) THREADS=$(THREADS) $(OPENROAD) tests/dft/gates_bypassed.tcl > $(OUT)/logs/gates_bypassed.log
	@if OUT=$(OUT) DB=$(OUT)/bad/gates_bypassed.odb THREADS=$(THREADS) $(OPENROAD) scripts/gating_coverage.tcl > $(OUT)/logs/gating_coverage_bad.log 2>&1; then \
	  echo "gating-bad: the check passed a bad input"; exit 1; \
	elif ! grep -q '^FAIL' $(OUT)/logs/gating_coverage_bad.log; then \
	  tail -5 $(OUT)/logs/gating_coverage_bad.log; echo "gating-bad: the check did not run"; exit 1; \
	else \
	  grep '^FAIL' $(OUT)/logs/gating_coverage_bad.log; echo "gating-bad: the check failed on the bad input, as it must"; \
	fi

# Every clock pin of a stage's database traces back to a clock port
.PHONY: clock-pins clock-pins-bad
clock-pins: $(DB)
	@mkdir -p $(OUT)/logs
	OUT=$(OUT) DB=$(DB) THREADS=$(THREADS) $(OPENROAD) scripts/check_clock_pins.tcl | tee $(OUT)/logs/check_clock_pins.log

# Show that the check fails on a placed design with one clock gate's clock pin open
clock-pins-bad: $(OUT)/4_place.odb
	@mkdir -p $(OUT)/logs
	BAD_OUT=$(OUT)/bad OUT=$(OUT) DB=$(OUT)/4_place.odb THREADS=$(THREADS) $(OPENROAD) tests/dft/clock_gate_open.tcl > $(OUT)/logs/clock_gate_open.log
	@if OUT=$(OUT) DB=$(OUT)/bad/clock_gate_open.odb THREADS=$(THREADS) $(OPENROAD) scripts/check_clock_pins.tcl > $(OUT)/logs/check_clock_pins_bad.log 2>&1; then \
	  echo "clock-pins-bad: the check passed a bad input"; exit 1; \
	elif ! grep -q '^FAIL unclocked' $(OUT)/logs/check_clock_pins_bad.log; then \
	  tail -5 $(OUT)/logs/check_clock_pins_bad.log; echo "clock-pins-bad: the check did not run"; exit 1; \
	else \
	  grep '^FAIL' $(OUT)/logs/check_clock_pins_bad.log; echo "clock-pins-bad: the check failed on the bad input, as it must"; \
	fi

# Depth of every clock gate's enable on the synthesized netlist, in cells after a flip-flop or port
# DEPTH_SCOPE picks the units judged against DEPTH_BAR, for example 'u_lane_*', and every gate is reported either way.
DEPTH_BAR ?= 4
DEPTH_SCOPE ?= *
DEPTH_LIBS = CELL_LIB=$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  MACRO_LIBS="$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
.PHONY: gate-depth gate-depth-bad

gate-depth: $(OUT)/1_synth.v
	@mkdir -p $(OUT)/logs
	NETLIST=$< DESIGN=$(DESIGN) DEPTH_BAR=$(DEPTH_BAR) DEPTH_SCOPE='$(DEPTH_SCOPE)' $(DEPTH_LIBS) \
	  sta -no_init -exit scripts/gate_enable_depth.tcl | tee $(OUT)/logs/gate_enable_depth.log

# Show that the check fails on a small netlist with one gate enable six cells deep
gate-depth-bad:
	@mkdir -p $(OUT)/logs
	@if NETLIST=tests/cases/gate_enable_depth/deep_enable.v DESIGN=deep_enable $(DEPTH_LIBS) \
	    sta -no_init -exit scripts/gate_enable_depth.tcl > $(OUT)/logs/gate_enable_depth_bad.log 2>&1; then \
	  echo "gate-depth-bad: the check passed a bad input"; exit 1; \
	elif ! grep -q '^FAIL.*worst u_gate_far$$' $(OUT)/logs/gate_enable_depth_bad.log; then \
	  tail -5 $(OUT)/logs/gate_enable_depth_bad.log; echo "gate-depth-bad: the check did not run"; exit 1; \
	else \
	  grep '^FAIL' $(OUT)/logs/gate_enable_depth_bad.log; echo "gate-depth-bad: the check failed on the bad input, as it must"; \
	fi

# Show that the combiner unit testbench's request check fails on a copy with a wrong step
.PHONY: combiner-bad-request
combiner-bad-request:
	OUT=build/combiner_bad_request sh tests/unit/combiner/bad_request.sh

# Standard-cell power ratios of the idle and four-E1 runs, from bench runs on a stage's netlist
SPEF ?=
POWER_OUT ?= build/power
.PHONY: power power-bad

power: $(DB)
	@mkdir -p $(POWER_OUT)
	OUT=$(POWER_OUT) DB=$(DB) SPEF=$(SPEF) scripts/power_ratios.sh | tee $(POWER_OUT)/power_ratios.log

# Show that the ratios fail on an empty activity file, one from the wrong run and one that annotates no cell
power-bad: $(DB)
	@mkdir -p $(POWER_OUT)
	OUT=$(POWER_OUT) DB=$(DB) tests/power/bad_activity.sh | tee $(POWER_OUT)/power_bad.log

# Whole sign-off: judge the routed design, repair it by ECO against that run's parasitics, judge the ECO's
# database, then run the own scripts on it
# The first run's verdict is not the design's, so a failure there does not stop the target.
SIGNOFF_OUT ?= $(OUT)/signoff
ROUTED_OUT ?= $(OUT)/signoff_routed
.PHONY: signoff own-checks

signoff: $(OUT)/6_final.odb $(OUT)/6_final.gds
	@mkdir -p $(OUT)/logs
	-signoff run signoff/$(DESIGN).toml -D build=$(OUT) --out $(ROUTED_OUT) -j $(THREADS) | tee $(OUT)/logs/signoff_routed.log
	$(MAKE) eco SPEF_DIR=$(ROUTED_OUT)/parasitics
	signoff run signoff/$(DESIGN).toml -D build=$(OUT) -D stage=6_1_eco --out $(SIGNOFF_OUT) -j $(THREADS) | tee $(OUT)/logs/signoff.log
	$(MAKE) own-checks

own-checks: $(OUT)/6_1_eco.odb $(OUT)/6_1_eco.spef
	$(MAKE) scan-flush scan-flush-bad reset-check gating DB=$(OUT)/6_1_eco.odb
	$(MAKE) power DB=$(OUT)/6_1_eco.odb SPEF=$(OUT)/6_1_eco.spef POWER_OUT=$(OUT)/power

# Fault coverage, scan description and unit pictures
include faultsim.mk pictures.mk handoff.mk
