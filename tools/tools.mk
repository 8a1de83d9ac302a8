# Tool commands and settings

# Commands
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Versions, as each tool prints its own
SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell $(PNR) -version)
SIM_VERSION = $(shell $(SIM) --version)
EQCHECK_VERSION = $(shell $(EQCHECK) --version)

# Versions that each step's content stamp holds, so a new tool redoes the step
SYNTH_STAMP = $(SYNTH_VERSION)
PNR_STAMP = $(PNR_VERSION)
EQ_STAMP = $(SYNTH_VERSION) $(EQCHECK_VERSION)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_EFFORT := high
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT)

# Equivalence
EQ_PROVE := tools/eq/prove.sh
EQ_THREADS := 4
EQ_BUDGET_S := 3600
EQ_RUN = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) $(EQ_PROVE)

.PHONY: tool-versions
tool-versions:
	@echo "$(SYNTH_VERSION)"
	@echo "$(PNR_VERSION)"
	@echo "$(SIM_VERSION)"
	@echo "$(EQCHECK_VERSION)"

# Check that every tool is installed
.PHONY: tools-installed
tools-installed:
	@missing=0; \
	for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	    if ! command -v $$tool > /dev/null; then echo "tools: $$tool is not installed"; missing=1; fi; \
	done; \
	exit $$missing
