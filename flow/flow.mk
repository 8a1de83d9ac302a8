# Layout stages

BUILD ?= build
FLOW_DIR := $(BUILD)/flow
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 8
FLOW_STAGES := 2_floorplan 3_pdn 4_place 5_groute 6_cts 7_groute 8_route 9_repair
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
    $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*.lib* \
    $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
    $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
    $(FLOW_PLATFORM)/setRC.tcl \
    $(FLOW_PLATFORM)/rcx_patterns.rules \
    $(FLOW_PLATFORM)/openRoad/make_tracks.tcl)
FLOW_VIEWS := $(FLOW_DIR)/views/fakeregfile_128x64.lef
FLOW_GRADE_SETTINGS := $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC) $(FLOW_PLATFORM_FILES) $(FLOW_VIEWS) $(FLOW_GRADE_SETTINGS)

flow_env = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_DIR)/1_synth.v \
    FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)

# Run-time copy of the bank macro's view, with its supply stripes drawn back from its pins
$(FLOW_DIR)/views/fakeregfile_128x64.lef: $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef scripts/macro_view.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/macro_view.py --lef $< --out $@

# Inputs of each stage
2_floorplan_inputs := $(FLOW_DIR)/1_synth.v flow/2_floorplan.tcl flow/pins.tcl flow/scan_swap.tcl handoff/hv_slicer_pins.csv
3_pdn_inputs := $(FLOW_DIR)/2_floorplan.odb flow/3_pdn.tcl
4_place_inputs := $(FLOW_DIR)/3_pdn.odb flow/4_place.tcl flow/scan_stitch.tcl
5_groute_inputs := $(FLOW_DIR)/4_place.odb flow/5_groute.tcl
6_cts_inputs := $(FLOW_DIR)/5_groute.odb flow/6_cts.tcl flow/clock_chains.tcl
7_groute_inputs := $(FLOW_DIR)/6_cts.odb flow/7_groute.tcl
8_route_inputs := $(FLOW_DIR)/7_groute.odb flow/8_route.tcl flow/clock_chains.tcl
9_repair_inputs := $(FLOW_DIR)/8_route.odb flow/9_repair.tcl flow/clock_chains.tcl flow/crossing_skew.tcl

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
$(FLOW_DIR)/$(1).sha: $(filter %.v %.odb,$($(1)_inputs)) $(FLOW_VIEWS) FORCE
	@$$(call content_stamp,$$@,$$($(1)_inputs) $$(FLOW_COMMON),$$(PNR_STAMP) $$(FLOW_THREADS) $$(GRADE_STAMP))

$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
	$$(flow_env) $$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
	@test -s $(FLOW_DIR)/$(1).odb && test -s $(FLOW_DIR)/$(1).def
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# Fill and final views
final_inputs := $(FLOW_DIR)/9_repair.odb flow/10_final.tcl flow/m1_arms.tcl flow/slew_drivers.tcl flow/crossing_skew.tcl \
    flow/clock_chains.tcl
FINAL_VIEWS := $(addprefix $(FLOW_DIR)/final.,odb def v) $(FLOW_DIR)/final_physical.v

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/9_repair.odb $(FLOW_VIEWS) FORCE
	@$(call content_stamp,$@,$(final_inputs) $(FLOW_COMMON),$(PNR_STAMP) $(FLOW_THREADS) $(GRADE_STAMP))

$(FINAL_VIEWS) &: $(FLOW_DIR)/final.sha
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $(FINAL_VIEWS)
	$(flow_env) $(PNR) -exit flow/10_final.tcl 2>&1 | tee $(FLOW_DIR)/logs/10_final.log
	@for view in $(FINAL_VIEWS); do test -s $$view; done

# Timing of the final layout, in a session of its own
$(FLOW_DIR)/reports/final.rpt: $(FLOW_DIR)/final.odb flow/report.tcl flow/clock_chains.tcl $(FLOW_COMMON)
	$(flow_env) FLOW_REPORT_ODB=$< $(PNR) -exit flow/report.tcl 2>&1 | tee $(FLOW_DIR)/logs/final_report.log
	@test -s $@

# GDS merge of the final layout with the cell libraries
# The merge reads every cell's LEF for its size and origin. The macros have no GDS, so
# their cells stay empty.
GDS_LIBRARIES := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(FLOW_VIEWS)
GDS_EMPTY_CELLS := fake.*

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/gds_merge.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $(GDS_LIBRARIES) \
    $(GDS_LEFS)
	$(PYTHON) scripts/gds_merge.py --def $< --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_LIBRARIES)) --allow-empty '$(GDS_EMPTY_CELLS)' --out $@.new \
	    2>&1 | tee $(FLOW_DIR)/logs/gds_merge.log
	@mv $@.new $@

.PHONY: floorplan pdn place groute cts route-global route repair final gds layout
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
groute: $(FLOW_DIR)/5_groute.odb
cts: $(FLOW_DIR)/6_cts.odb
route-global: $(FLOW_DIR)/7_groute.odb
route: $(FLOW_DIR)/8_route.odb
repair: $(FLOW_DIR)/9_repair.odb
final: $(FINAL_VIEWS)
gds: $(FLOW_DIR)/final.gds
layout: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final.rpt layout-pictures

# Pictures for the run records
.PHONY: layout-pictures
layout-pictures: $(addprefix $(FLOW_DIR)/pictures/,4_place.png 5_groute_congestion.png 7_groute_congestion.png \
    final.png final_routing.png)

$(FLOW_DIR)/pictures/%.png: $(FLOW_DIR)/%.def scripts/layout_picture.tcl flow/settings.tcl $(FLOW_VIEWS)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

$(FLOW_DIR)/pictures/final_routing.png: $(FLOW_DIR)/final.def scripts/layout_picture.tcl flow/settings.tcl $(FLOW_VIEWS)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTING=1 \
	    $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

$(FLOW_DIR)/pictures/%_congestion.png: $(FLOW_DIR)/%.def scripts/congestion_map.py flow/settings.tcl $(FLOW_VIEWS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/congestion_map.py --def $< --guide $(FLOW_DIR)/$*.guide --settings flow/settings.tcl \
	    --tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --macro-lef $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef --macro-lef $(FLOW_VIEWS) \
	    --report $(FLOW_DIR)/reports/$*_congestion.rpt --png $@

# Floorplan and scan check
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_DIR) CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def \
    CHECK_PLACED_DEF=$(FLOW_DIR)/4_place.def
.PHONY: check-floorplan check-floorplan-negative
check-floorplan: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/4_place.def $(FLOW_VIEWS)
	$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-negative: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/4_place.def $(FLOW_VIEWS)
	$(CHECK_ENV) OPENROAD=$(OPENROAD) CHECK_WORK=$(FLOW_DIR)/negative scripts/check_floorplan_negative.sh

# Routed design check: signal layers and the M7 reservation, besides the floorplan checks
.PHONY: check-routed check-routed-negative
check-routed: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/4_place.def $(FLOW_DIR)/final.def $(FLOW_VIEWS)
	$(CHECK_ENV) CHECK_ROUTED_DEF=$(FLOW_DIR)/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-routed-negative: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/4_place.def $(FLOW_DIR)/final.def $(FLOW_VIEWS)
	$(CHECK_ENV) CHECK_ROUTED_DEF=$(FLOW_DIR)/final.def OPENROAD=$(OPENROAD) CHECK_WORK=$(FLOW_DIR)/negative_routed \
	    scripts/check_floorplan_negative.sh

# Clock tree check on the final layout, extracted at both corners
CLOCKS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_DIR) CHECK_CLOCKS_SDC=$(FLOW_SDC) \
    CHECK_CLOCKS_THREADS=$(FLOW_THREADS)
.PHONY: check-clocks check-clocks-negative
check-clocks: $(FLOW_DIR)/final.odb scripts/check_clocks.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(CLOCKS_ENV) CHECK_CLOCKS_DB=$< CHECK_CLOCKS_WORK=$(FLOW_DIR)/clocks $(PNR) -exit scripts/check_clocks.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/check_clocks.log

check-clocks-negative: $(FLOW_DIR)/final.odb scripts/check_clocks.tcl scripts/damage_clocks.tcl
	$(CLOCKS_ENV) PNR=$(PNR) scripts/check_clocks_negative.sh $< $(FLOW_DIR)/negative_clocks
