# Stuck-at fault coverage of the scan design

FAULT_OUT ?= $(OUT)/fault
FAULT_NETLIST = $(or $(NETLIST),$(OUT)/6_1_eco.v)
FAULT_THREADS ?= 2
FAULT_BAR ?= 95
FAULT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FAULT_TOOL = $(FAULT_OUT)/bin/faultsim
FAULT_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FAULT_LIBERTY = $(FAULT_CELLS) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# Capture conditions: scan enable low, test mode high so that the resets bypass their synchronizers,
# and each reset asserted in one random pattern of 32
FAULT_MODEL = --clock core_clk --clock ring_clk --constant scan_en=0 --constant test_mode=1 \
  --weight core_rst_n=5 --weight ring_rst_n=5 --macro-mode 'A_BIST_EN:A_BIST_*'
FAULT_RUN = FAULTSIM=$(FAULT_TOOL) THREADS=$(FAULT_THREADS) PYTHON=$(FAULT_PYTHON) tools/faultsim/run.sh
FAULT_CASES = tests/cases/faultsim

.PHONY: fault-coverage fault-coverage-bad fault-selftest

$(FAULT_TOOL): tools/faultsim/faultsim.cpp tools/faultsim/sat.hpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ tools/faultsim/faultsim.cpp

# Coverage of the final netlist, with a sample of the redundancy proofs confirmed by z3
fault-coverage: $(FAULT_TOOL)
	@mkdir -p $(FAULT_OUT)/coverage
	LIBERTY="$(FAULT_LIBERTY)" FAULTSIM_OPTIONS="--dump-unsat 40" CONFIRM_SOLVER=z3 \
	  $(FAULT_RUN) $(FAULT_NETLIST) $(FAULT_OUT)/coverage $(FAULT_MODEL) | tee $(FAULT_OUT)/fault_coverage.log
	@awk -v bar=$(FAULT_BAR) '$$1 == "coverage_with_chain" { found = 1; \
	    if ($$2 + 0 < bar) { print "FAULT COVERAGE FAIL: " $$2 "% of collapsed faults detected, below " bar "%"; exit 1 } \
	    print "FAULT COVERAGE PASS: " $$2 "% of collapsed faults detected, bar " bar "%" } \
	  END { if (!found) { print "FAULT COVERAGE FAIL: no coverage in the summary"; exit 1 } }' \
	  $(FAULT_OUT)/coverage/summary.txt | tee -a $(FAULT_OUT)/fault_coverage.log

# Small cases with known classes, each checked against its expectations and an exhaustive oracle
fault-selftest: $(FAULT_TOOL)
	@mkdir -p $(FAULT_OUT)/selftest
	LIBERTY="$(FAULT_CELLS)" $(FAULT_RUN) $(FAULT_CASES)/c17.v $(FAULT_OUT)/selftest/c17
	$(FAULT_PYTHON) tools/faultsim/check.py --oracle --circuit $(FAULT_OUT)/selftest/c17/circuit.txt \
	  --results $(FAULT_OUT)/selftest/c17 --expect $(FAULT_CASES)/c17.expect
	LIBERTY="$(FAULT_CELLS)" $(FAULT_RUN) $(FAULT_CASES)/scan_small.v $(FAULT_OUT)/selftest/scan_small \
	  --clock clk --constant scan_en=0 --constant test_mode=1 --weight rst_n=5
	$(FAULT_PYTHON) tools/faultsim/check.py --oracle --circuit $(FAULT_OUT)/selftest/scan_small/circuit.txt \
	  --results $(FAULT_OUT)/selftest/scan_small --expect $(FAULT_CASES)/scan_small.expect
	@echo "fault-selftest: every case matches"

# Show that the tool fails on a cell it cannot model and on a loop, and that a wrong expectation fails
fault-coverage-bad: $(FAULT_TOOL)
	@mkdir -p $(FAULT_OUT)/bad
	@if LIBERTY="$(FAULT_CELLS)" $(FAULT_RUN) $(FAULT_CASES)/unknown_cell.v $(FAULT_OUT)/bad/unknown_cell \
	    > $(FAULT_OUT)/bad/unknown_cell.log 2>&1; then \
	  echo "fault-coverage-bad: a netlist with an unknown cell passed"; exit 1; \
	elif ! grep -q 'cannot model' $(FAULT_OUT)/bad/unknown_cell.log; then \
	  tail -5 $(FAULT_OUT)/bad/unknown_cell.log; echo "fault-coverage-bad: the unknown cell run did not fail for its cell"; exit 1; \
	else \
	  grep -h 'cannot model\|FAIL' $(FAULT_OUT)/bad/unknown_cell.log; \
	  echo "fault-coverage-bad: the netlist with an unknown cell failed, as it must"; \
	fi
	@if LIBERTY="$(FAULT_CELLS)" $(FAULT_RUN) $(FAULT_CASES)/loop.v $(FAULT_OUT)/bad/loop > $(FAULT_OUT)/bad/loop.log 2>&1; then \
	  echo "fault-coverage-bad: a netlist with a combinational loop passed"; exit 1; \
	elif ! grep -q 'combinational loop' $(FAULT_OUT)/bad/loop.log; then \
	  tail -5 $(FAULT_OUT)/bad/loop.log; echo "fault-coverage-bad: the loop run did not fail for its loop"; exit 1; \
	else \
	  grep -h 'FAIL' $(FAULT_OUT)/bad/loop.log; echo "fault-coverage-bad: the netlist with a loop failed, as it must"; \
	fi
	@LIBERTY="$(FAULT_CELLS)" $(FAULT_RUN) $(FAULT_CASES)/c17.v $(FAULT_OUT)/bad/c17 > $(FAULT_OUT)/bad/c17.log 2>&1 || { \
	  tail -5 $(FAULT_OUT)/bad/c17.log; echo "fault-coverage-bad: c17 did not run"; exit 1; }
	@if $(FAULT_PYTHON) tools/faultsim/check.py --circuit $(FAULT_OUT)/bad/c17/circuit.txt --results $(FAULT_OUT)/bad/c17 \
	    --expect $(FAULT_CASES)/c17_broken.expect > $(FAULT_OUT)/bad/c17_check.log 2>&1; then \
	  echo "fault-coverage-bad: c17 passed a broken expectation"; exit 1; \
	elif ! grep -q '^FAIL collapsed' $(FAULT_OUT)/bad/c17_check.log; then \
	  tail -5 $(FAULT_OUT)/bad/c17_check.log; echo "fault-coverage-bad: the c17 check did not compare"; exit 1; \
	else \
	  grep '^FAIL' $(FAULT_OUT)/bad/c17_check.log; echo "fault-coverage-bad: c17 failed its broken expectation, as it must"; \
	fi

# Scan description for the tester from the final database: chain order, shift procedure and the
# synchronizer stage that ends chain 7
SCAN_DB ?= $(OUT)/6_1_eco.odb
SCAN_OUT ?= $(OUT)/scan_description
.PHONY: scan-description scan-description-bad

scan-description:
	@mkdir -p $(SCAN_OUT)
	OUT=$(OUT) DB=$(SCAN_DB) WORK=$(SCAN_OUT) THREADS=$(FAULT_THREADS) \
	  openroad -exit -no_init -threads $(FAULT_THREADS) scripts/scan_description.tcl 2>&1 \
	  | grep -v '^\[INFO' | tee $(SCAN_OUT)/scan_description.log
	@grep -q '^SCAN DESCRIPTION PASS' $(SCAN_OUT)/scan_description.log

# Show that the description fails when asked to confirm a synchronizer stage at the end of chain 0
scan-description-bad:
	@mkdir -p $(SCAN_OUT)/bad
	@if OUT=$(OUT) DB=$(SCAN_DB) WORK=$(SCAN_OUT)/bad SYNC_CHAIN=0 THREADS=$(FAULT_THREADS) \
	    openroad -exit -no_init -threads $(FAULT_THREADS) scripts/scan_description.tcl > $(SCAN_OUT)/bad/scan_description.log 2>&1; then \
	  echo "scan-description-bad: the description passed a bad input"; exit 1; \
	elif ! grep -q '^SCAN DESCRIPTION FAIL' $(SCAN_OUT)/bad/scan_description.log; then \
	  tail -5 $(SCAN_OUT)/bad/scan_description.log; echo "scan-description-bad: the description did not run"; exit 1; \
	else \
	  grep '^FAIL' $(SCAN_OUT)/bad/scan_description.log; \
	  echo "scan-description-bad: the description failed on the bad input, as it must"; \
	fi
