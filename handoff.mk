# Tisdale-TRK hand-off views

DESIGN ?= tisdale_trk
OUT ?= build/$(DESIGN)
SIGNOFF_OUT ?= $(OUT)/signoff
ROUTED_OUT ?= $(OUT)/signoff_routed

HANDOFF_STAGE ?= 6_1_eco
HANDOFF_BUILD ?= $(OUT)
HANDOFF_OUT ?= $(OUT)/handoff
HANDOFF_THREADS ?= 2
# Sign-off parasitics of the stage: the ECO's sign-off run for 6_1_eco, the routed design's run for 6_final
# This is not SPEF_DIR, which feeds the ECO stage's digest, so that naming it here never reruns the ECO.
HANDOFF_SPEF_DIR ?= $(if $(filter 6_final,$(HANDOFF_STAGE)),$(ROUTED_OUT),$(SIGNOFF_OUT))/parasitics
# CPUs for the power run (taskset list), whose scripts set their own thread count; empty leaves them free
HANDOFF_POWER_CPUS ?=

HANDOFF_DB = $(HANDOFF_BUILD)/$(HANDOFF_STAGE).odb
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).spef)
HANDOFF_FUNC_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).lib)
HANDOFF_SHIFT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_VIEWS = $(HANDOFF_OUT)/$(DESIGN).gds $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_OUT)/$(DESIGN).v \
  $(HANDOFF_OUT)/$(DESIGN).pg.v $(HANDOFF_OUT)/$(DESIGN)_func.sdc $(HANDOFF_OUT)/$(DESIGN)_shift.sdc \
  $(HANDOFF_SPEFS) $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)
HANDOFF_OPENROAD = OUT=$(HANDOFF_OUT) THREADS=$(HANDOFF_THREADS) openroad -exit -no_init -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-views handoff-check handoff-power handoff-bad

# Every view, the read-back checks, the power figures and a summary
# Missed power limits are reported, not failed, because the views of the best routed database are
# handed off whether or not it meets them.
handoff: handoff-views $(HANDOFF_OUT)/power.txt
	scripts/handoff/check_views.sh $(HANDOFF_OUT); status=$$?; \
	  scripts/handoff/summary.sh $(HANDOFF_OUT) $(HANDOFF_DB) $(HANDOFF_SPEF_DIR) $$status > $(HANDOFF_OUT)/summary.txt; \
	  cat $(HANDOFF_OUT)/summary.txt; exit $$status

handoff-views: $(HANDOFF_VIEWS)

handoff-check: handoff-views
	scripts/handoff/check_views.sh $(HANDOFF_OUT)

handoff-power: $(HANDOFF_OUT)/power.txt

# Show that each read-back check fails on a bad copy of its view
handoff-bad: handoff-views
	scripts/handoff/check_views.sh $(HANDOFF_OUT) bad

# Layout, as streamed for the stage
$(HANDOFF_OUT)/$(DESIGN).gds: $(HANDOFF_BUILD)/$(HANDOFF_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists with and without supplies, and the abstract cut at the keep-out and the pins
$(HANDOFF_OUT)/$(DESIGN).v $(HANDOFF_OUT)/$(DESIGN).pg.v $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_OUT)/logs/floorplan.txt &: \
  $(HANDOFF_DB) scripts/handoff/views.tcl scripts/handoff/abstract_lef.py
	@mkdir -p $(HANDOFF_OUT)/logs
	DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) $(HANDOFF_OPENROAD) scripts/handoff/views.tcl | tee $(HANDOFF_OUT)/logs/views.log
	$(PYTHON_EXE) scripts/handoff/abstract_lef.py $(HANDOFF_OUT)/logs/$(DESIGN).raw.lef $(HANDOFF_OUT)/logs/floorplan.txt \
	  $(HANDOFF_OUT)/$(DESIGN).lef | tee $(HANDOFF_OUT)/logs/abstract.log

# Sign-off parasitics under the block's names
$(HANDOFF_SPEFS): $(HANDOFF_OUT)/$(DESIGN)_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	grep -q -m1 '^\*DESIGN "$(DESIGN)"' $< || { echo "$< is not a SPEF of $(DESIGN)"; exit 1; }
	cp $< $@

# Constraints of each mode as they stand alone, from a session with every corner
$(HANDOFF_OUT)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_DB) $(HANDOFF_SPEFS) scripts/handoff/constraints.tcl
	@mkdir -p $(HANDOFF_OUT)/logs
	MODE=$* DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) RESULT=$@ $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl \
	  | tee $(HANDOFF_OUT)/logs/constraints_$*.log

# Timing models, each in a session with its corner alone
$(HANDOFF_FUNC_LIBS): $(HANDOFF_OUT)/$(DESIGN)_%.lib: $(HANDOFF_OUT)/$(DESIGN)_%.spef $(HANDOFF_OUT)/$(DESIGN)_func.sdc \
  $(HANDOFF_DB) scripts/handoff/timing_model.tcl
	CONDITION=$* DB=$(HANDOFF_DB) SPEF=$< SDC=$(HANDOFF_OUT)/$(DESIGN)_func.sdc RESULT=$@ $(HANDOFF_OPENROAD) \
	  scripts/handoff/timing_model.tcl | tee $(HANDOFF_OUT)/logs/model_$*.log

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_OUT)/$(DESIGN)_shift_%.lib: $(HANDOFF_OUT)/$(DESIGN)_%.spef $(HANDOFF_OUT)/$(DESIGN)_shift.sdc \
  $(HANDOFF_DB) scripts/handoff/timing_model.tcl
	CONDITION=$* DB=$(HANDOFF_DB) SPEF=$< SDC=$(HANDOFF_OUT)/$(DESIGN)_shift.sdc RESULT=$@ $(HANDOFF_OPENROAD) \
	  scripts/handoff/timing_model.tcl | tee $(HANDOFF_OUT)/logs/model_shift_$*.log

# Power ratios from the stage's netlist and the typical parasitics, by the project's power target
# That target fails on missed limits, so only a run that ends without a verdict stops here.
$(HANDOFF_OUT)/power/summary.txt: $(HANDOFF_DB) $(HANDOFF_OUT)/$(DESIGN)_typ_1p20V_25C.spef scripts/power_ratios.sh \
  scripts/power_report.tcl
	@mkdir -p $(@D)
	rm -f $@
	-$(if $(HANDOFF_POWER_CPUS),taskset -c $(HANDOFF_POWER_CPUS)) $(MAKE) --no-print-directory power DB=$(HANDOFF_DB) \
	  SPEF=$(HANDOFF_OUT)/$(DESIGN)_typ_1p20V_25C.spef POWER_OUT=$(@D)
	@grep -qx 'POWER \(PASS\|FAIL\)' $@ 2> /dev/null || { echo "handoff: the power run ended without a verdict, see $(@D)"; exit 1; }

$(HANDOFF_OUT)/power.txt: $(HANDOFF_OUT)/power/summary.txt scripts/handoff/power_summary.py
	$(PYTHON_EXE) scripts/handoff/power_summary.py $(<D) > $@
