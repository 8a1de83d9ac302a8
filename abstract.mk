# Abstract view and pin order for the die

BUILD ?= build
PYTHON ?= python3
ifndef PNR
$(error PNR is not set: include the tool settings before abstract.mk)
endif
ifndef MACRO_LEFS
$(error MACRO_LEFS is not set: define the platform views before abstract.mk)
endif

# Layout and outputs
# HANDOFF_DB and HANDOFF_DEF select the routed layout. The views are built into
# build/handoff; the committed copies in handoff/ are what the die reads, and sign-off
# holds them equal to the built ones.
HANDOFF_DB ?= $(BUILD)/flow/final.odb
HANDOFF_DEF ?= $(BUILD)/flow/final.def
HANDOFF_DIR := $(BUILD)/handoff
ABSTRACT_LEF := $(HANDOFF_DIR)/hv_slicer.lef
PIN_ORDER_CSV := $(HANDOFF_DIR)/hv_slicer_pins.csv
PIN_ORDER_DOC := doc/pin_order.rst
handoff_env = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD)/flow

.PHONY: handoff-abstract handoff-pin-order check-abstract check-abstract-negative check-pin-order \
    check-pin-order-negative

# Abstract view
handoff-abstract: $(ABSTRACT_LEF)

$(ABSTRACT_LEF): $(HANDOFF_DB) scripts/write_abstract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_env) ABSTRACT_DB=$< ABSTRACT_LEF=$(ABSTRACT_LEF) $(PNR) -exit scripts/write_abstract.tcl \
	    2>&1 | tee $(HANDOFF_DIR)/write_abstract.log

# Check of the committed abstract view against the layout, and its negative test
CHECK_ABSTRACT_LEF ?= handoff/hv_slicer.lef
check-abstract: $(HANDOFF_DB) $(CHECK_ABSTRACT_LEF) scripts/check_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_env) CHECK_ABSTRACT_DB=$< CHECK_ABSTRACT_LEF=$(CHECK_ABSTRACT_LEF) $(PNR) -exit scripts/check_abstract.tcl \
	    2>&1 | tee $(HANDOFF_DIR)/check_abstract.log

check-abstract-negative: $(HANDOFF_DB) $(CHECK_ABSTRACT_LEF) scripts/check_abstract.tcl scripts/check_abstract_negative.sh
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_env) PNR=$(PNR) CHECK_ABSTRACT_DB=$< CHECK_ABSTRACT_LEF=$(CHECK_ABSTRACT_LEF) \
	    CHECK_WORK=$(HANDOFF_DIR)/negative_abstract scripts/check_abstract_negative.sh \
	    2>&1 | tee $(HANDOFF_DIR)/check_abstract_negative.log

# Pin order table and page
handoff-pin-order: $(PIN_ORDER_CSV)

$(PIN_ORDER_CSV): $(HANDOFF_DB) scripts/write_pin_order.tcl
	@mkdir -p $(HANDOFF_DIR)
	PIN_ORDER_DB=$< PIN_ORDER_CSV=$(PIN_ORDER_CSV) PIN_ORDER_DOC=$(PIN_ORDER_DOC) \
	    PIN_ORDER_COMMIT=$$(git describe --always --dirty) $(PNR) -exit scripts/write_pin_order.tcl \
	    2>&1 | tee $(HANDOFF_DIR)/write_pin_order.log

# Check of the layout's pin order and the committed table, and its negative test
CHECK_PIN_ORDER_CSV ?= handoff/hv_slicer_pins.csv
pin_order_lefs = $(addprefix --macro-lef ,$(MACRO_LEFS))
check-pin-order: $(HANDOFF_DEF) $(CHECK_PIN_ORDER_CSV) scripts/check_pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/check_pin_order.py --def $< --csv $(CHECK_PIN_ORDER_CSV) $(pin_order_lefs) \
	    2>&1 | tee $(HANDOFF_DIR)/check_pin_order.log

check-pin-order-negative: $(HANDOFF_DEF) $(CHECK_PIN_ORDER_CSV) scripts/check_pin_order.py scripts/check_pin_order_negative.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/check_pin_order_negative.py --def $< --csv $(CHECK_PIN_ORDER_CSV) $(pin_order_lefs) \
	    --work $(HANDOFF_DIR)/negative_pins 2>&1 | tee $(HANDOFF_DIR)/check_pin_order_negative.log
