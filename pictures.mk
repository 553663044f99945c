# Unit pictures and the routed floorplan check's bad input

PICTURE_STAGES ?= 4_place 6_1_eco
STAGE_DIR ?= $(OUT)
PICTURE_LEFS = $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
.PHONY: unit-pictures check-floorplan-routed-bad

# Cells by unit, and the clock gates with the clock root buffers, for each stage in PICTURE_STAGES
# The databases come from STAGE_DIR, so that pictures of the main flow's stages can be drawn into another OUT.
unit-pictures: $(foreach stage,$(PICTURE_STAGES),$(OUT)/reports/$(stage)_units.png $(OUT)/reports/$(stage)_clock_gates.png)

$(OUT)/reports/%_units.png $(OUT)/reports/%_clock_gates.png &: $(STAGE_DIR)/%.odb scripts/unit_picture.py scripts/write_def.tcl
	@mkdir -p $(OUT)/reports $(OUT)/logs $(OUT)/pictures
	DB=$< DEF=$(OUT)/pictures/$*.def OUT=$(OUT) THREADS=$(THREADS) $(OPENROAD) scripts/write_def.tcl > $(OUT)/logs/$*_picture_def.log
	$(PYTHON_EXE) scripts/unit_picture.py $(OUT)/pictures/$*.def $* $(OUT)/reports/$*_units.png $(OUT)/reports/$*_clock_gates.png \
	  $(PICTURE_LEFS) | tee $(OUT)/logs/$*_unit_picture.log
	rm $(OUT)/pictures/$*.def

# Show that the check fails on a routed database with wires added in the keep-out and on TopMetal2
# Utilization may fail on the same database, so each added net must appear in a failed item of its own.
ROUTED_DB ?= $(OUT)/6_1_eco.odb

check-floorplan-routed-bad: $(ROUTED_DB)
	@mkdir -p $(OUT)/logs
	BAD_OUT=$(OUT)/bad OUT=$(OUT) DB=$(ROUTED_DB) THREADS=$(THREADS) $(OPENROAD) tests/floorplan/wires_in_keep_out.tcl \
	  > $(OUT)/logs/wires_in_keep_out.log
	@if OUT=$(OUT) DB=$(OUT)/bad/wires_in_keep_out.odb THREADS=$(THREADS) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(OUT)/logs/check_floorplan_routed_bad.log 2>&1; then \
	  echo "check-floorplan-routed-bad: the check passed a bad input"; exit 1; \
	fi
	@for item in 'no pin, wire or grid shape in the keep-out' 'routed signal segments and patches' 'TopMetal2 empty'; do \
	  grep -q "^FAIL  $$item" $(OUT)/logs/check_floorplan_routed_bad.log \
	    || { echo "check-floorplan-routed-bad: the check did not fail on: $$item"; exit 1; }; \
	done
	@for net in $$(sed -n 's/^added a .* to //p' $(OUT)/logs/wires_in_keep_out.log); do \
	  grep '^FAIL' $(OUT)/logs/check_floorplan_routed_bad.log | grep -qF -- "$$net" \
	    || { echo "check-floorplan-routed-bad: the wire added to $$net was not found"; exit 1; }; \
	done
	@grep '^FAIL' $(OUT)/logs/check_floorplan_routed_bad.log
	@echo "check-floorplan-routed-bad: the check failed on every added wire, as it must"
