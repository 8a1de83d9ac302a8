# Hand-off views of the final layout

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
ifndef PNR
$(error PNR is not set: include the tool settings before handoff.mk)
endif

# The views are made from the final layout in $(BUILD)/flow, which make builds first where
# it is missing or out of date. HANDOFF_LAYOUT and HANDOFF_SIGNOFF select another signed-off
# build instead, for example make handoff-views HANDOFF_LAYOUT=/path/to/build/flow.
HANDOFF_LAYOUT ?= $(BUILD)/flow
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 1
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEW_CORNERS := SS FF
HANDOFF_MODEL_MODE := func
# Budgets may move by this much between the two sets of constraints, see compare_slacks.py
# The stand-alone files give each corner's mean arrival as one number, where sign-off's helper
# takes a register's; on the layout of run r16 the output budgets at SS came out 2.3 ps apart.
HANDOFF_SLACK_TOLERANCE_PS := 3.0

handoff_env = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(HANDOFF_LAYOUT) HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_SETTINGS := flow/settings.tcl scripts/corner_libraries.tcl

# ASAP7's extraction rules hold one model, so the typical corner reads the slow corner's extraction.
handoff_spef = $(HANDOFF_DIR)/hv_slicer_$(if $(filter TT,$(1)),SS,$(1)).spef

.PHONY: handoff-views handoff-timing handoff-manifest handoff-negative

# Netlist and GDS, as signed off
$(HANDOFF_DIR)/hv_slicer.v: $(HANDOFF_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/hv_slicer.gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics at each corner
$(HANDOFF_DIR)/hv_slicer_%.spef: $(HANDOFF_LAYOUT)/final.odb scripts/handoff_parasitics.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(handoff_env) HANDOFF_DB=$< HANDOFF_CORNER=$* HANDOFF_SPEF=$@.new $(PNR) -exit scripts/handoff_parasitics.tcl \
	    2>&1 | tee $(HANDOFF_LOGS)/parasitics_$*.log
	@mv $@.new $@

# Mean clock arrivals of each mode at each corner
define handoff_arrivals
$(HANDOFF_DIR)/arrivals/$(1)_$(2).txt: $(HANDOFF_LAYOUT)/final.odb $(call handoff_spef,$(2)) constraints/$(1).sdc \
    scripts/handoff_arrivals.tcl $(HANDOFF_SETTINGS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(handoff_env) HANDOFF_DB=$$< HANDOFF_SPEF=$(call handoff_spef,$(2)) HANDOFF_SDC=constraints/$(1).sdc \
	    HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_ARRIVALS=$$@.new $$(PNR) -exit scripts/handoff_arrivals.tcl \
	    2>&1 | tee $(HANDOFF_LOGS)/arrivals_$(1)_$(2).log
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arrivals,$(mode),$(corner)))))

# Stand-alone constraints of each mode, and those of the timing models
handoff_arrival_files = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/arrivals/$(1)_$(corner).txt)
handoff_constraints = $(PYTHON) scripts/handoff_constraints.py --sdc constraints/$(1).sdc --mode $(1) --period-ps $(or $(CLK_PERIOD_PS),1000) \
    --arrivals $(call handoff_arrival_files,$(1))

$(HANDOFF_DIR)/hv_slicer_%.sdc: constraints/%.sdc $(call handoff_arrival_files,%) scripts/handoff_constraints.py \
    $(HANDOFF_LAYOUT)/final.odb
	$(call handoff_constraints,$*) --out $@.new
	@mv $@.new $@

$(HANDOFF_DIR)/model/hv_slicer_%.sdc: constraints/%.sdc $(call handoff_arrival_files,%) scripts/handoff_constraints.py \
    $(HANDOFF_LAYOUT)/final.odb
	@mkdir -p $(@D)
	$(call handoff_constraints,$*) --no-clock-drivers --out $@.new
	@mv $@.new $@

# Timing models, one session a corner with only its libraries
$(HANDOFF_DIR)/hv_slicer_%.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/hv_slicer_%.spef \
    $(HANDOFF_DIR)/model/hv_slicer_$(HANDOFF_MODEL_MODE).sdc scripts/handoff_liberty.tcl $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_LOGS)
	$(handoff_env) HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF_DIR)/hv_slicer_$*.spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/model/hv_slicer_$(HANDOFF_MODEL_MODE).sdc HANDOFF_CORNER=$* \
	    HANDOFF_LIBERTY=$@.new $(PNR) -exit scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_LOGS)/liberty_$*.log
	@mv $@.new $@

# Check that each model loads and holds the expected arcs
$(HANDOFF_DIR)/checks/hv_slicer_%.lib.pass: $(HANDOFF_DIR)/hv_slicer_%.lib scripts/check_liberty_model.tcl
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_MODEL=$< CHECK_WORK=$(HANDOFF_DIR)/checks/$* $(STA) -no_init -exit scripts/check_liberty_model.tcl \
	    2>&1 | tee $(HANDOFF_LOGS)/check_liberty_$*.log
	@touch $@

HANDOFF_COMMITTED := $(foreach mode,$(HANDOFF_MODES),hv_slicer_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_VIEW_CORNERS),hv_slicer_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,hv_slicer.v hv_slicer.gds \
    $(foreach corner,$(HANDOFF_VIEW_CORNERS),hv_slicer_$(corner).spef hv_slicer_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),hv_slicer_$(mode).sdc))

handoff-views: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF_DIR)/checks/hv_slicer_$(corner).lib.pass)
	@if cmp -s $(HANDOFF_DIR)/hv_slicer_SS.spef $(HANDOFF_DIR)/hv_slicer_FF.spef; then \
	    echo "hv_slicer_SS.spef and hv_slicer_FF.spef are equal: ASAP7's extraction rules hold one model"; \
	else \
	    echo "hv_slicer_SS.spef and hv_slicer_FF.spef differ"; \
	fi
	@for view in $(HANDOFF_COMMITTED); do \
	    if cmp -s $(HANDOFF_COMMITTED_DIR)/$$view $(HANDOFF_DIR)/$$view; then \
	        echo "$(HANDOFF_COMMITTED_DIR)/$$view equals the built one"; \
	    else \
	        echo "$(HANDOFF_COMMITTED_DIR)/$$view differs from the built one"; \
	    fi; \
	done

# Run-time copies of the sequential libraries, with the clock gates' arcs unconditional
# Sign-off times the registers behind a clock gate whose enable is held, so the timing
# below does too.
HANDOFF_LIBERTY_DIR := $(HANDOFF_DIR)/liberty
HANDOFF_SEQUENTIAL_LIBS := $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(foreach vt,LVT RVT SLVT,\
    $(HANDOFF_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_LIBERTY_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/clock_gate_view.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_gate_view.py --lib $< --out $@

# Timing of the final layout with the stand-alone constraints and with constraints/
# This runs in OpenROAD, the timer of sign-off, on sign-off's own parasitics, so that the
# slacks with constraints/ are sign-off's.
handoff_timing_sdc = $(if $(filter handoff,$(3)),$(HANDOFF_DIR)/hv_slicer_$(1).sdc,constraints/$(1).sdc)

define handoff_timing
$(HANDOFF_DIR)/timing/$(1)_$(2)_$(3).txt: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_SIGNOFF)/parasitics/$(2).spef \
    $(call handoff_timing_sdc,$(1),$(2),$(3)) scripts/handoff_timing.tcl $(HANDOFF_SETTINGS) $(HANDOFF_SEQUENTIAL_LIBS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(handoff_env) HANDOFF_DEF=$$< HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(2).spef \
	    HANDOFF_SDC=$(call handoff_timing_sdc,$(1),$(2),$(3)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LABEL=$(3) \
	    HANDOFF_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR) HANDOFF_SLACKS=$$@.new HANDOFF_REPORTS=$$(@D) \
	    $$(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_timing.tcl \
	    2>&1 | tee $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log
	@mv $$@.new $$@
endef
HANDOFF_TIMING :=
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(foreach set,constraints handoff,\
    $(eval $(call handoff_timing,$(mode),$(corner),$(set)))\
    $(eval HANDOFF_TIMING += $(HANDOFF_DIR)/timing/$(mode)_$(corner)_$(set).txt))))

handoff-timing: $(HANDOFF_TIMING) $(HANDOFF_SIGNOFF)/report.json scripts/compare_slacks.py
	$(PYTHON) scripts/compare_slacks.py --results $(HANDOFF_TIMING) --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	    --tolerance-ps $(HANDOFF_SLACK_TOLERANCE_PS) 2>&1 | tee $(HANDOFF_DIR)/timing/slacks.txt

# Pins of the bank macro that its platform view crowds
# Closer than M4's end-of-line spacing (0.025 um), no wire can reach them.
MACRO_VIEW_PINS := $(HANDOFF_DIR)/fakeregfile_128x64_pins.csv

$(MACRO_VIEW_PINS): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef scripts/macro_view_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_view_pins.py --lef $< --reach 0.025 --out $@

# Every hand-off view
HANDOFF_ALL := $(HANDOFF_VIEWS) $(ABSTRACT_LEF) $(PIN_ORDER_CSV) $(MACRO_VIEW_PINS)

.PHONY: handoff handoff-checks handoff-negatives
handoff: handoff-views handoff-abstract handoff-pin-order $(MACRO_VIEW_PINS)

# Checks of the views against the layout, and their negative tests
handoff-checks: check-abstract check-pin-order handoff-timing

handoff-negatives: check-abstract-negative check-pin-order-negative handoff-negative

# Manifest of the hand-off files
handoff-manifest: $(HANDOFF_ALL) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --layout $(HANDOFF_LAYOUT) --commit "$$(git describe --always)" \
	    --changed "$$(git status --porcelain --untracked-files=no | awk '{print $$2}' | tr '\n' ' ')" \
	    --out $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_ALL)

# README picture, scaled down from the full-size picture of the final layout
.PHONY: readme-picture
readme-picture: $(HANDOFF_LAYOUT)/pictures/final.png
	convert $< -resize 1000x -colors 32 $(README_PICTURE)

# Negative tests of the hand-off checks
handoff-negative: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/hv_slicer_$(mode).sdc) \
    $(HANDOFF_DIR)/hv_slicer_SS.lib $(HANDOFF_TIMING) $(HANDOFF_SIGNOFF)/report.json
	PYTHON=$(PYTHON) STA=$(STA) scripts/handoff_negative.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/negative \
	    $(HANDOFF_SLACK_TOLERANCE_PS) $(HANDOFF_SIGNOFF)/report.json 2>&1 | tee $(HANDOFF_LOGS)/negative.log

# Clock-port transition margin
# The timing runs in OpenROAD, sign-off's timer, with the run-time copies of the sequential
# libraries that handoff.mk makes, so that registers behind a held clock gate are timed.
# The die's clock tree must keep the transition at each clock port within this range (ps),
# as the integration notes state; the final layout is timed at the four ends of the range.
CLOCK_TRANSITION_RANGE := 5 60
# A wider range, timed and reported for each grade, not judged
CLOCK_TRANSITION_WIDE := 5 100
CLOCK_MARGIN_DIR := $(BUILD)/clock_margin
CLOCK_MARGIN_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics

.PHONY: clock-port-margin clock-port-margin-negative
clock_margin_env = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD)/flow OPENROAD=$(OPENROAD) \
    HANDOFF_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR)

clock-port-margin: $(BUILD)/flow/final.def $(HANDOFF_SEQUENTIAL_LIBS)
	@mkdir -p $(CLOCK_MARGIN_DIR)
	$(clock_margin_env) scripts/clock_port_margin.sh $< \
	    $(CLOCK_MARGIN_SPEF) $(CLOCK_MARGIN_DIR)/range $(CLOCK_TRANSITION_RANGE) 2>&1 | tee $(CLOCK_MARGIN_DIR)/range.log
	$(clock_margin_env) CLOCK_MARGIN_REPORT_ONLY=1 scripts/clock_port_margin.sh $< \
	    $(CLOCK_MARGIN_SPEF) $(CLOCK_MARGIN_DIR)/wide $(CLOCK_TRANSITION_WIDE) 2>&1 | tee $(CLOCK_MARGIN_DIR)/wide.log

# The bad input moves the cfg_clk port's arrival past the least hold that the passing run
# left on each crossing direction, so it fails on any layout, and on the crossing paths.
# A wider transition range was bad only for some layouts: at 5 to 100 ps the 1.2 GHz grade
# kept +8.4 ps of setup and +5.4 ps of hold (run r24).
clock-port-margin-negative: $(BUILD)/flow/final.def $(HANDOFF_SEQUENTIAL_LIBS)
	@mkdir -p $(CLOCK_MARGIN_DIR)
	$(clock_margin_env) scripts/clock_port_margin_negative.sh $< $(CLOCK_MARGIN_SPEF) \
	    $(CLOCK_MARGIN_DIR)/range $(CLOCK_MARGIN_DIR)/negative $(CLOCK_TRANSITION_RANGE) \
	    2>&1 | tee $(CLOCK_MARGIN_DIR)/negative.log
