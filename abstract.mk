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
# The pin order page is written into the build folder; make release-pages copies it to doc/.
PIN_ORDER_DOC := $(HANDOFF_DIR)/pin_order.rst
PIN_ORDER_PAGE := doc/pin_order.rst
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
CHECK_ABSTRACT_LEF ?= $(HANDOFF_COMMITTED_DIR)/hv_slicer.lef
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
CHECK_PIN_ORDER_CSV ?= $(HANDOFF_COMMITTED_DIR)/hv_slicer_pins.csv
pin_order_lefs = $(addprefix --macro-lef ,$(MACRO_LEFS))
check-pin-order: $(HANDOFF_DEF) $(CHECK_PIN_ORDER_CSV) scripts/check_pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/check_pin_order.py --def $< --csv $(CHECK_PIN_ORDER_CSV) $(pin_order_lefs) \
	    2>&1 | tee $(HANDOFF_DIR)/check_pin_order.log

check-pin-order-negative: $(HANDOFF_DEF) $(CHECK_PIN_ORDER_CSV) scripts/check_pin_order.py scripts/check_pin_order_negative.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/check_pin_order_negative.py --def $< --csv $(CHECK_PIN_ORDER_CSV) $(pin_order_lefs) \
	    --work $(HANDOFF_DIR)/negative_pins 2>&1 | tee $(HANDOFF_DIR)/check_pin_order_negative.log

# Generated pages against the committed ones, apart from the commit each names
# Either grade's pins must stand where release 1.0 has them, so its table and pin order page
# equal the released ones in handoff/ and doc/.
PAGE_PAIRS = --pair $(BUS_PLAN_PAGE) $(BUS_PLAN_DOC) --pair $(PIN_ORDER_PAGE) $(PIN_ORDER_DOC) \
    --pair handoff/hv_slicer_pins.csv $(PIN_ORDER_CSV)

.PHONY: check-pages check-pages-negative release-pages
check-pages: $(PIN_ORDER_CSV) scripts/check_pages.py
	$(PYTHON) scripts/check_pages.py $(PAGE_PAIRS)

# A page with one line changed must fail the check
check-pages-negative: $(PIN_ORDER_CSV) scripts/check_pages.py
	@mkdir -p $(HANDOFF_DIR)/negative_pages
	sed '5s/$$/ changed/' $(PIN_ORDER_DOC) > $(HANDOFF_DIR)/negative_pages/pin_order.rst
	if $(PYTHON) scripts/check_pages.py --pair $(PIN_ORDER_PAGE) $(HANDOFF_DIR)/negative_pages/pin_order.rst; then \
	    echo "FAIL  check-pages passed a changed page"; exit 1; \
	else \
	    echo "pass  check-pages fails on a changed page"; \
	fi

# Copy the built pages into doc/, for a release commit
release-pages: $(PIN_ORDER_CSV)
	test -s $(BUS_PLAN_DOC)
	cp $(BUS_PLAN_DOC) $(BUS_PLAN_PAGE)
	$(if $(filter 1g0,$(GRADE)),cp $(PIN_ORDER_DOC) $(PIN_ORDER_PAGE))

# The abstract against release 1.0's: either grade fits the same place on the die, so only
# the obstructions may differ
.PHONY: check-abstract-released check-abstract-released-negative
check-abstract-released: $(ABSTRACT_LEF) scripts/compare_abstracts.py
	$(PYTHON) scripts/compare_abstracts.py --released handoff/hv_slicer.lef --grade $(ABSTRACT_LEF)

# An abstract with one supply strap moved must fail the comparison
check-abstract-released-negative: $(ABSTRACT_LEF) scripts/compare_abstracts.py
	@mkdir -p $(HANDOFF_DIR)/negative_abstract_released
	awk 'moved == 0 && /USE POWER/ { power = 1 } power && moved == 0 && /RECT/ { sub(/RECT [0-9.]+/, "RECT 1.000"); moved = 1 } \
	    { print }' $(ABSTRACT_LEF) > $(HANDOFF_DIR)/negative_abstract_released/hv_slicer.lef
	if $(PYTHON) scripts/compare_abstracts.py --released handoff/hv_slicer.lef \
	    --grade $(HANDOFF_DIR)/negative_abstract_released/hv_slicer.lef; then \
	    echo "FAIL  the comparison passed an abstract with a strap moved"; exit 1; \
	else \
	    echo "pass  the comparison fails on an abstract with a strap moved"; \
	fi
