# Scan shift simulation and bus plan

BUILD ?= build
PYTHON ?= python3
ifndef PNR
$(error PNR is not set: include the tool settings before checks.mk)
endif

# Scan shift simulation
# SCAN_NETLIST selects the netlist, for example make scan-shift SCAN_NETLIST=build/flow/final.v
SCAN_NETLIST ?= $(BUILD)/flow/4_place.v
SCAN_CHAIN_REPORT ?= $(BUILD)/flow/reports/scan_chains.rpt
SCAN_DIR := $(BUILD)/dft
SCAN_THREADS := 4
SCAN_HOOK := tools/scan_sim.sh
scan_shift_options = --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
    $(foreach model,$(wildcard tb/cells/*.sv tb/macros/*.sv),--model $(model)) \
    --chain-report $(SCAN_CHAIN_REPORT) --sim-hook $(SCAN_HOOK) --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-negative
scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --netlist $< --work $(SCAN_DIR)/shift $(scan_shift_options) \
	    2>&1 | tee $(SCAN_DIR)/scan_shift.log

scan-shift-negative: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	SIM=$(SIM) $(PYTHON) scripts/scan_shift_negative.py --netlist $< --work $(SCAN_DIR)/negative \
	    $(scan_shift_options) 2>&1 | tee $(SCAN_DIR)/scan_shift_negative.log

# Bus plan
# BUS_PLAN_DB selects the checkpoint, for example the routed one once it is built.
BUS_PLAN_DB ?= $(BUILD)/flow/5_groute.odb
BUS_PLAN_SDC ?= constraints/func.sdc
BUS_PLAN_DIR := $(BUILD)/busplan
BUS_PLAN_THREADS := 4
# The page is written into the build folder; make release-pages copies it to BUS_PLAN_PAGE.
BUS_PLAN_DOC := $(BUS_PLAN_DIR)/bus_plan.rst
BUS_PLAN_PAGE ?= doc/bus_plan.rst
BUS_PLAN_TITLE ?= Bus plan
BUS_PLAN_TARGET ?= bus-plan
bus_plan_env = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD)/flow BUS_PLAN_SDC=$(BUS_PLAN_SDC) \
    BUS_PLAN_COMMIT=$$(git describe --always --dirty) BUS_PLAN_THREADS=$(BUS_PLAN_THREADS) \
    BUS_PLAN_TITLE="$(BUS_PLAN_TITLE)" BUS_PLAN_TARGET=$(BUS_PLAN_TARGET)

.PHONY: bus-plan bus-plan-negative
bus-plan: $(BUS_PLAN_DB)
	@mkdir -p $(BUS_PLAN_DIR)
	$(bus_plan_env) BUS_PLAN_DB=$< BUS_PLAN_DOC=$(BUS_PLAN_DOC) BUS_PLAN_WORK=$(BUS_PLAN_DIR) \
	    $(PNR) -exit scripts/bus_plan.tcl 2>&1 | tee $(BUS_PLAN_DIR)/bus_plan.log

bus-plan-negative: $(BUS_PLAN_DB)
	@mkdir -p $(BUS_PLAN_DIR)
	$(bus_plan_env) PNR=$(PNR) scripts/bus_plan_negative.sh $< $(BUS_PLAN_DIR)/negative \
	    2>&1 | tee $(BUS_PLAN_DIR)/bus_plan_negative.log

# Failing path classes of the final layout at each corner
# CLASSES_DEF and CLASSES_SPEF select another layout, for example the released grade's
# layout timed with GRADE=1g2; without a SPEF the layout is extracted.
CLASSES_DEF ?= $(BUILD)/flow/final.def
CLASSES_SPEF_DIR ?=
CLASSES_DIR := $(BUILD)/classes
.PHONY: slack-classes
slack-classes: $(CLASSES_DEF)
	@mkdir -p $(CLASSES_DIR)
	for corner in SS FF; do \
	    FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD)/flow HANDOFF_LIBERTY_DIR=$(BUILD)/handoff/liberty CLASSES_DEF=$< \
	    $(if $(CLASSES_SPEF_DIR),CLASSES_SPEF=$(CLASSES_SPEF_DIR)/$$corner.spef) CLASSES_CORNER=$$corner \
	    CLASSES_SDC=constraints/func.sdc CLASSES_REPORT=$(CLASSES_DIR)/classes_$$corner.rpt \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/slack_classes.tcl > $(CLASSES_DIR)/classes_$$corner.log 2>&1 & \
	done; wait
	head -n 40 $(CLASSES_DIR)/classes_SS.rpt $(CLASSES_DIR)/classes_FF.rpt
