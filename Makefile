# hv_slicer build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Grade
# The released grade runs clk at 1.0 GHz and builds in build/. GRADE=1g2 builds the 1.2 GHz
# grade from the same RTL in build/1g2, with its own period, layout settings, sign-off name
# and hand-off views; the targets that end in -1g2 do the same.
GRADE ?= 1g0
ifeq ($(GRADE),1g0)
BUILD ?= build
SIGNOFF_NAME := hv_slicer
HANDOFF_COMMITTED_DIR := handoff
BUS_PLAN_PAGE := doc/bus_plan.rst
README_PICTURE := doc/layout.png
override CLK_PERIOD_PS :=
override FLOW_GRADE :=
unexport CLK_PERIOD_PS FLOW_GRADE
else ifeq ($(GRADE),1g2)
BUILD ?= build/1g2
SIGNOFF_NAME := hv_slicer-1g2
HANDOFF_COMMITTED_DIR := handoff/1g2
BUS_PLAN_PAGE := doc/bus_plan_1g2.rst
BUS_PLAN_TITLE := Bus plan of the 1.2 GHz grade
BUS_PLAN_TARGET := bus-plan-1g2
README_PICTURE := doc/layout_1g2.png
export CLK_PERIOD_PS := 833.3
export FLOW_GRADE := 1g2
else
$(error GRADE is 1g0 or 1g2, not $(GRADE))
endif
SIGNOFF_DEFINES := -D grade=$(GRADE)
GRADE_STAMP := grade $(GRADE) $(CLK_PERIOD_PS)

# Design
TOP := hv_slicer
DESIGN := design.json
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
ifeq ($(strip $(RTL)),)
$(error no RTL files found in $(DESIGN))
endif
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Platform views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_64x256 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
VT_SUFFIX_LVT := L
VT_SUFFIX_RVT := R
VT_SUFFIX_SLVT := SL
slow_libs = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_1x_220121a.lef)

# Slow-corner LVT first; other threshold voltages only where timing needs them
SYNTH_VTS := LVT

include tools/tools.mk

# Content stamps
# A stamp is rewritten only when the content of its files or its settings change, so a stage
# that depends on it is redone on a change of content and never on a date alone.
# Usage: $(call content_stamp,STAMP,FILES,SETTINGS)
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
    if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_LIBS = $(call slow_libs,$(SYNTH_VTS)) $(MACRO_LIBS)
SYNTH_LEFS = $(TECH_LEF) $(call cell_lefs,$(SYNTH_VTS)) $(MACRO_LEFS)
SYNTH_INPUTS = $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) $(RC_SCRIPT)
synth_command = $(SYNTH_RUN) top=$(TOP) files="$(RTL)" sdc=$(SDC_FUNC) libs="$(SYNTH_LIBS)" \
    lefs="$(SYNTH_LEFS)" rc=$(RC_SCRIPT)

.PHONY: synth
synth: $(BUILD)/flow/1_synth.v $(BUILD)/flow/1_synth.stat

$(BUILD)/synth/1_synth.sha: FORCE
	@$(call content_stamp,$@,$(SYNTH_INPUTS),$(synth_command) $(SYNTH_STAMP) $(GRADE_STAMP))

$(BUILD)/flow/1_synth.v $(BUILD)/flow/1_synth.stat &: $(BUILD)/synth/1_synth.sha
	@mkdir -p $(BUILD)/flow $(BUILD)/synth
	@rm -rf $(BUILD)/flow/1_synth.v $(BUILD)/flow/1_synth.stat $(BUILD)/synth/stages
	$(synth_command) netlist=$(BUILD)/flow/1_synth.v stat=$(BUILD)/flow/1_synth.stat \
	    reports=$(BUILD)/synth/reports stages=$(BUILD)/synth/stages 2>&1 | tee $(BUILD)/synth/synth.log
	@test -s $(BUILD)/flow/1_synth.v

# Trial synthesis at another slot reach, for the cell count only
# Usage: make synth-reach SLOT_REACH=24
.PHONY: synth-reach
ifneq ($(SLOT_REACH),)
REACH_DIR := $(BUILD)/synth/reach$(SLOT_REACH)

synth-reach: $(REACH_DIR)/1_synth.stat
	@tail -n 9 $<

$(REACH_DIR)/1_synth.sha: FORCE
	@$(call content_stamp,$@,$(SYNTH_INPUTS),$(synth_command) reach=$(SLOT_REACH) $(SYNTH_STAMP))

$(REACH_DIR)/1_synth.v $(REACH_DIR)/1_synth.stat &: $(REACH_DIR)/1_synth.sha
	@rm -rf $(REACH_DIR)/1_synth.v $(REACH_DIR)/1_synth.stat $(REACH_DIR)/stages
	$(synth_command) reach=$(SLOT_REACH) netlist=$(REACH_DIR)/1_synth.v stat=$(REACH_DIR)/1_synth.stat \
	    reports=$(REACH_DIR)/reports stages=$(REACH_DIR)/stages 2>&1 | tee $(REACH_DIR)/synth.log
	@test -s $(REACH_DIR)/1_synth.v
else
synth-reach:
	@echo "synth-reach: give SLOT_REACH, for example make synth-reach SLOT_REACH=24" >&2
	@exit 1
endif

# Equivalence of the synthesized netlist with the RTL
EQ_LIBS = $(SYNTH_LIBS)
EQ_LAYOUT_LIBS = $(call slow_libs,LVT RVT SLVT) $(MACRO_LIBS)
EQ_INPUTS = $(BUILD)/flow/1_synth.v $(RTL) $(EQ_LIBS) $(EQ_PROVE) $(wildcard tools/eq/*)
eq_command = $(EQ_RUN) --top $(TOP) --libs "$(EQ_LIBS)"

.PHONY: eq-synth
eq-synth: $(BUILD)/eq/synth.pass

$(BUILD)/eq/synth.sha: $(BUILD)/flow/1_synth.v FORCE
	@$(call content_stamp,$@,$(EQ_INPUTS),$(eq_command) $(EQ_STAMP))

$(BUILD)/eq/synth.pass: $(BUILD)/eq/synth.sha
	@rm -f $@
	$(eq_command) --work $(BUILD)/eq/synth --netlist $(BUILD)/flow/1_synth.v --stages $(BUILD)/synth/stages $(RTL)
	@touch $@

# Layout stages
-include flow/flow.mk

# Scan shift simulation and bus plan
include checks.mk
include abstract.mk
include handoff.mk

# Netlist of the placed design
$(BUILD)/flow/4_place.v: $(BUILD)/flow/4_place.odb scripts/write_netlist.tcl
	FLOW_BUILD=$(BUILD)/flow NETLIST_DB=$< NETLIST_V=$@ $(PNR) -exit scripts/write_netlist.tcl > $(BUILD)/flow/logs/4_place_netlist.log 2>&1
	@test -s $@

# Equivalence of the placed netlist with the RTL
# Scan flops and chains are in this netlist, so scan_en is held at 0 and scan_out left out.
.PHONY: eq-place
eq-place: $(BUILD)/eq/place.pass

$(BUILD)/eq/place.sha: $(BUILD)/flow/4_place.v FORCE
	@$(call content_stamp,$@,$(BUILD)/flow/4_place.v $(RTL) $(EQ_LAYOUT_LIBS) $(EQ_PROVE) $(wildcard tools/eq/*),$(EQ_RUN) $(EQ_STAMP))

$(BUILD)/eq/place.pass: $(BUILD)/eq/place.sha
	@rm -f $@
	$(EQ_RUN) --top $(TOP) --libs "$(EQ_LAYOUT_LIBS)" --work $(BUILD)/eq/place --netlist $(BUILD)/flow/4_place.v --stitched $(RTL)
	@touch $@

# Placed design check and its negative test
CHECK_PLACED_LOG = $(BUILD)/flow/logs/check_placed.log
.PHONY: check-placed check-placed-negative
check-placed: $(BUILD)/flow/4_place.odb
	FLOW_BUILD=$(BUILD)/flow CHECK_DB=$< CHECK_SDC=$(SDC_FUNC) $(PNR) -exit scripts/check_placed.tcl 2>&1 | tee $(CHECK_PLACED_LOG)
	@! grep -q "not found" $(CHECK_PLACED_LOG) || { echo "FAIL a constraint matches nothing"; exit 1; }

check-placed-negative: $(BUILD)/flow/4_place.odb
	FLOW_BUILD=$(BUILD)/flow PNR="$(PNR)" scripts/check_placed_negative.sh $< $(SDC_FUNC) $(BUILD)/flow/negative_placed

# Sign-off checks run in CI
SIGNOFF_CONFIG := signoff/hv_slicer.toml
SIGNOFF_JOBS ?= 4
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-early
signoff-function:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flow/4_place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

# Simulator runs with random and all-ones starts, and the unit benches
.PHONY: bench-sim unit-bench long-bench
bench-sim:
	tests/run_bench.sh

# PAIR_DROP_COUNT past 2^23, too long for sign-off's bench runs
long-bench:
	tests/run_long.sh

unit-bench:
	tests/run_unit.sh

# Share of the workload's container-cycles that nothing uses after S2
.PHONY: usage
usage:
	tests/run_usage.sh

# Continuous integration
# The function checks run beside the flow; everything after placement waits for it.
.PHONY: ci ci-flow
ci-flow: place
	$(MAKE) check-placed check-placed-negative check-floorplan check-floorplan-negative eq-place signoff-early \
	    scan-shift scan-shift-negative

ci:
	$(MAKE) -j 3 signoff-function ci-flow bench-sim
	$(MAKE) unit-bench long-bench usage
	@echo "CI PASS"

# Full sign-off
# Rebuilds the layout to GDS, runs the sign-off command, then the project's own checks on
# the final layout; the verdict is the sign-off command's, and every own check must pass.
SIGNOFF_FULL_JOBS ?= 6
# SIGNOFF_ARGS=--record writes this run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-own
# The hand-off views are built first, since sign-off holds the committed ones equal to them.
signoff: layout
	@mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME) || status=1; \
	$(if $(filter 1g2,$(GRADE)),$(MAKE) signoff-ir || status=1;) \
	$(MAKE) signoff-own || status=1; \
	exit $$status

# Supply drop of the 1.2 GHz grade with the macro power scaled to its clock
# The main run adds the specification's 2.0 and 4.0 mW to each macro; this run of the ir
# check alone adds 2.4 and 4.8 mW, and must pass too.
IR_CONFIG := signoff/hv_slicer-1g2-ir.toml
.PHONY: signoff-ir
signoff-ir: layout
	@mkdir -p $(BUILD)/signoff
	signoff run $(IR_CONFIG) --only ir -j $(SIGNOFF_FULL_JOBS) --out $(BUILD)/signoff/hv_slicer-1g2-ir \
	    2>&1 | tee $(BUILD)/signoff/hv_slicer-1g2-ir.log
	@grep -q "^PASS  ir " $(BUILD)/signoff/hv_slicer-1g2-ir.log || { echo "FAIL  the drop at the grade's macro power"; exit 1; }

# Generated pages go into the build folder, so a sign-off run leaves the checkout as it is.
# The simulator's runs of the RTL are the same for both grades and run with the released
# one; the faster grade, which CI does not build, runs the negative tests of its layout checks.
# The negative tests run with -k, so that one that fails does not hide the others' results;
# the target still fails then.
OWN_RTL_CHECKS := $(if $(filter 1g0,$(GRADE)),bench-sim unit-bench long-bench usage)
OWN_LAYOUT_NEGATIVES := $(if $(filter 1g2,$(GRADE)),check-routed-negative check-clocks-negative scan-shift-negative)
signoff-own: layout
	$(MAKE) handoff-manifest check-routed check-clocks clock-port-margin scan-shift bus-plan power-record $(OWN_RTL_CHECKS) \
	    handoff-checks check-abstract-released SCAN_NETLIST=$(BUILD)/flow/final.v BUS_PLAN_DB=$(BUILD)/flow/final.odb
	$(MAKE) check-pages
	$(MAKE) -k handoff-negatives clock-port-margin-negative bus-plan-negative check-pages-negative \
	    check-abstract-released-negative $(OWN_LAYOUT_NEGATIVES) SCAN_NETLIST=$(BUILD)/flow/final.v \
	    BUS_PLAN_DB=$(BUILD)/flow/final.odb

# Power outside the macros by unit and cell role, from sign-off's power table
POWER_RECORD_LEFS := $(TECH_LEF) $(call cell_lefs,LVT RVT SLVT) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
    $(BUILD)/flow/views/fakeregfile_128x64.lef
.PHONY: power-record
power-record: $(BUILD)/flow/final.def scripts/power_record.py
	@mkdir -p $(BUILD)/power
	python3 scripts/power_record.py $(BUILD)/signoff/$(SIGNOFF_NAME)/power/instances.tsv $< $(BUILD)/power/record \
	    $(addprefix --lef ,$(POWER_RECORD_LEFS)) --title "Power outside the macros, $(SIGNOFF_NAME)"

# Targets of the 1.2 GHz grade
GRADE_TARGETS := synth layout signoff signoff-own signoff-ir handoff handoff-checks handoff-negatives bus-plan \
    check-routed check-clocks check-floorplan check-floorplan-negative clock-port-margin scan-shift \
    check-pages release-pages readme-picture power-record
.PHONY: $(addsuffix -1g2,$(GRADE_TARGETS))
$(addsuffix -1g2,$(GRADE_TARGETS)):
	$(MAKE) GRADE=1g2 $(@:-1g2=)
