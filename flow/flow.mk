# Layout stages

BUILD ?= build
FLOW_DIR := $(BUILD)/flow
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 4
FLOW_STAGES := 2_floorplan 3_pdn 4_place 5_groute
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef),)
$(error the ASAP7 platform is not found under FLOW_HOME ($(FLOW_HOME)))
endif
ifndef PNR
$(error PNR is not set: include the tool settings before flow/flow.mk)
endif
FLOW_PLATFORM_FILES := $(wildcard \
    $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef \
    $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef \
    $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib* \
    $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
    $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
    $(FLOW_PLATFORM)/setRC.tcl \
    $(FLOW_PLATFORM)/openRoad/make_tracks.tcl)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC) $(FLOW_PLATFORM_FILES)

flow_env = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_DIR)/1_synth.v \
    FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)

# Inputs of each stage
2_floorplan_inputs := $(FLOW_DIR)/1_synth.v flow/2_floorplan.tcl flow/pins.tcl flow/scan_swap.tcl
3_pdn_inputs := $(FLOW_DIR)/2_floorplan.odb flow/3_pdn.tcl
4_place_inputs := $(FLOW_DIR)/3_pdn.odb flow/4_place.tcl flow/scan_stitch.tcl
5_groute_inputs := $(FLOW_DIR)/4_place.odb flow/5_groute.tcl

# Content stamps
# A stage runs again only when the content of one of its inputs, the tool version or the
# thread count changes. Each stamp also depends on the previous stage's checkpoint, so make
# builds that first.
ifndef content_stamp
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
    if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
.PHONY: FORCE
FORCE:
endif

define flow_stage
$(FLOW_DIR)/$(1).sha: $(filter %.v %.odb,$($(1)_inputs)) FORCE
	@$$(call content_stamp,$$@,$$($(1)_inputs) $$(FLOW_COMMON),$$(PNR_VERSION) $$(FLOW_THREADS))

$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
	$$(flow_env) $$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
	@test -s $(FLOW_DIR)/$(1).odb && test -s $(FLOW_DIR)/$(1).def
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

.PHONY: floorplan pdn place groute
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
groute: $(FLOW_DIR)/5_groute.odb

# Pictures for the run records
.PHONY: layout-pictures
layout-pictures: $(FLOW_DIR)/pictures/4_place.png $(FLOW_DIR)/pictures/5_groute_congestion.png

$(FLOW_DIR)/pictures/4_place.png: $(FLOW_DIR)/4_place.def scripts/layout_picture.tcl flow/settings.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

$(FLOW_DIR)/pictures/5_groute_congestion.png: $(FLOW_DIR)/5_groute.def scripts/congestion_map.py flow/settings.tcl
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/congestion_map.py --def $< --guide $(FLOW_DIR)/5_groute.guide --settings flow/settings.tcl \
	    --tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --macro-lef $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef \
	    --macro-lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef \
	    --report $(FLOW_DIR)/reports/5_groute_congestion.rpt --png $@

# Floorplan and scan check
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def \
    CHECK_PLACED_DEF=$(FLOW_DIR)/4_place.def
.PHONY: check-floorplan check-floorplan-negative
check-floorplan: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/4_place.def
	$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-negative: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/4_place.def
	$(CHECK_ENV) OPENROAD=$(OPENROAD) CHECK_WORK=$(FLOW_DIR)/negative scripts/check_floorplan_negative.sh
