OPENROAD ?= openroad
PARTITION_VIEW_STAGE ?= 5_final
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(PARTITION)/views/$(PARTITION)_$(corner).lib)
TOP_VIEWS := $(BUILD)/$(TOP)/views/$(TOP).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(TOP)/views/$(TOP)_$(corner).lib)
# The layout stages read the kit's technology LEF through a run-time copy
# with the design rule manual's end-of-line spacing on M3.
export TECH_LEF := $(BUILD)/kit/asap7_tech_1x_201209.lef
KIT_SCRIPTS := flow/common/kit.tcl $(TECH_LEF)

.PHONY: floorplan views views-$(PARTITION) views-$(TOP) pictures check-floorplan
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) picture-$(level) check-floorplan-$(level))

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
views: views-$(PARTITION) views-$(TOP)
views-$(PARTITION): $(PARTITION_VIEWS)
views-$(TOP): $(TOP_VIEWS)
pictures: $(foreach level,$(LEVELS),picture-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# PNR_SCRIPT_RUNNER, set in tools/tools.mk, runs a layout script from the
# project root
define layout_stages
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/2_place.odb
picture-$(1): runs/$(1)_place.png

$(BUILD)/$(1)/1_floorplan.odb $(BUILD)/$(1)/1_floorplan.def &: $(BUILD)/$(1)/synth/$(1).v constraints/$(1).sdc \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl flow/common/scan_swap.tcl $(KIT_SCRIPTS)
	LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $$(PNR_SCRIPT_RUNNER) flow/$(1)/floorplan.tcl \
	  > $(BUILD)/$(1)/1_floorplan.log 2>&1 || (tail -20 $(BUILD)/$(1)/1_floorplan.log; false)

$(BUILD)/$(1)/2_place.odb $(BUILD)/$(1)/2_place.def &: $(BUILD)/$(1)/1_floorplan.odb \
    flow/$(1)/setup.tcl flow/$(1)/place.tcl flow/common/scan_stitch.tcl $(KIT_SCRIPTS)
	LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $$(PNR_SCRIPT_RUNNER) flow/$(1)/place.tcl \
	  > $(BUILD)/$(1)/2_place.log 2>&1 || (tail -20 $(BUILD)/$(1)/2_place.log; false)

runs/$(1)_place.png: $(BUILD)/$(1)/2_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE=$$@ PICTURE_LEFS="$$(PICTURE_LEFS)" \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/picture.log; false)

check-floorplan-$(1): $(BUILD)/$(1)/2_place.def
	CHECK_LEVEL=$(1) CHECK_DEF=$$< CHECK_LEFS="$$(PICTURE_LEFS)" \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call layout_stages,$(level))))

# the top reads the partition's views and the south pin order
$(BUILD)/$(TOP)/1_floorplan.odb: $(PARTITION_VIEWS) flow/$(TOP)/south_pins.txt
$(BUILD)/$(TOP)/2_place.odb: $(PARTITION_VIEWS) flow/$(TOP)/readout_places.tcl
runs/$(TOP)_place.png check-floorplan-$(TOP): PICTURE_LEFS = $(BUILD)/$(PARTITION)/views/$(PARTITION).lef

flow/$(TOP)/south_pins.txt: scripts/pin_order.py
	python3 scripts/pin_order.py $@

# Each corner's view is written in a session of its own, so that no view
# takes another corner's delays.
$(BUILD)/$(PARTITION)/views/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/$(PARTITION_VIEW_STAGE).odb \
    flow/$(PARTITION)/views.tcl flow/$(PARTITION)/setup.tcl flow/common/abstract.tcl constraints/$(PARTITION).sdc $(KIT_SCRIPTS)
	mkdir -p $(@D)
	CORNER=$* VIEW_STAGE=$(PARTITION_VIEW_STAGE) LEVEL_DIR=$(BUILD)/$(PARTITION) THREADS=$(THREADS) \
	  $(PNR_SCRIPT_RUNNER) flow/$(PARTITION)/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

$(BUILD)/$(PARTITION)/views/$(PARTITION).lef: $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib
	test -f $@

# the top's hand-off views, from its final database and extraction
$(BUILD)/$(TOP)/views/$(TOP)_%.lib: $(BUILD)/$(TOP)/5_final.odb $(BUILD)/$(TOP)/5_final.spef \
    flow/$(TOP)/views.tcl flow/$(TOP)/setup.tcl flow/common/abstract.tcl constraints/$(TOP).sdc $(KIT_SCRIPTS) $(PARTITION_VIEWS)
	mkdir -p $(@D)
	CORNER=$* LEVEL_DIR=$(BUILD)/$(TOP) THREADS=$(THREADS) \
	  $(PNR_SCRIPT_RUNNER) flow/$(TOP)/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

$(BUILD)/$(TOP)/views/$(TOP).lef: $(BUILD)/$(TOP)/views/$(TOP)_slow.lib
	test -f $@

# Clock tree, routing and the final database. The router runs on a pinned
# number of threads, so that a rerun gives the same wires.
ROUTE_THREADS := 8
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CORNER_SCRIPTS := flow/common/corners.tcl $(TECH_LEF)

$(TECH_LEF): $(KIT)/lef/asap7_tech_1x_201209.lef flow/common/tech_rules.py
	mkdir -p $(@D)
	python3 flow/common/tech_rules.py $< $@

.PHONY: route
route: route-$(PARTITION) route-$(TOP)

define routing_stages
.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/3_cts.odb
route-$(1): $(BUILD)/$(1)/4_route.odb
final-$(1): $(BUILD)/$(1)/5_final.odb
gds-$(1): $(BUILD)/$(1)/5_final.gds

$(BUILD)/$(1)/3_cts.odb: $(BUILD)/$(1)/2_place.odb flow/$(1)/cts.tcl constraints/$(1).sdc $(CORNER_SCRIPTS) $$(PRE_CTS_TCL)
	LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) CTS_ARGS="$$(CTS_ARGS)" PRE_CTS_TCL=$$(PRE_CTS_TCL) \
	  $$(PNR_SCRIPT_RUNNER) flow/$(1)/cts.tcl \
	  > $(BUILD)/$(1)/3_cts.log 2>&1 || (tail -20 $(BUILD)/$(1)/3_cts.log; false)

$(BUILD)/$(1)/4_route.odb: $(BUILD)/$(1)/3_cts.odb flow/$(1)/route.tcl constraints/$(1).sdc $(CORNER_SCRIPTS) $$(PRE_GLOBAL_ROUTE_TCL)
	LEVEL_DIR=$(BUILD)/$(1) THREADS=$(ROUTE_THREADS) PRE_GLOBAL_ROUTE_TCL=$$(PRE_GLOBAL_ROUTE_TCL) \
	  $$(PNR_SCRIPT_RUNNER) flow/$(1)/route.tcl \
	  > $(BUILD)/$(1)/4_route.log 2>&1 || (tail -20 $(BUILD)/$(1)/4_route.log; false)

$(BUILD)/$(1)/5_final.odb $(BUILD)/$(1)/5_final.def $(BUILD)/$(1)/5_final.v $(BUILD)/$(1)/5_final.sdc \
    $(BUILD)/$(1)/5_final.spef &: $(BUILD)/$(1)/4_route.odb flow/$(1)/final.tcl constraints/$(1).sdc $(CORNER_SCRIPTS)
	$$(RCX_ENV) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $$(PNR_SCRIPT_RUNNER) flow/$(1)/final.tcl \
	  > $(BUILD)/$(1)/5_final.log 2>&1 || (tail -20 $(BUILD)/$(1)/5_final.log; false)
	grep "^final:" $(BUILD)/$(1)/5_final.log

# the memories have no layout in the kit and stay empty cells
$(BUILD)/$(1)/5_final.gds: $(BUILD)/$(1)/5_final.def flow/common/gds.py
	python3 flow/common/gds.py --def $$< --tech $(KIT)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$(KIT_LEFS) $$(GDS_LEFS)) $$(addprefix --gds ,$(KIT_GDS) $$(GDS_LAYOUTS)) \
	  --allow-empty 'fake*' --out $$@ \
	  > $(BUILD)/$(1)/5_final_gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/5_final_gds.log; false)

# the routed picture, shrunk to a small palette
runs/$(1)_route.png: $(BUILD)/$(1)/5_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE=$$@ PICTURE_LEFS="$$(PICTURE_LEFS)" \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl > $(BUILD)/$(1)/route_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/route_picture.log; false)
	magick $$@ -resize 60% -colors 64 PNG8:$$@
endef
$(foreach level,$(LEVELS),$(eval $(call routing_stages,$(level))))

# The top's timing is repaired on its routed wires, in a stage of its own
# between the route and the final database.
.PHONY: eco-$(TOP)
eco-$(TOP): $(BUILD)/$(TOP)/4_pads.odb

$(BUILD)/$(TOP)/4_eco.odb: $(BUILD)/$(TOP)/4_route.odb flow/$(TOP)/eco.tcl flow/$(TOP)/eco_settings.tcl \
    flow/$(TOP)/eco_margins.tcl flow/$(TOP)/extracted.tcl \
    constraints/$(TOP).sdc $(CORNER_SCRIPTS) $(ROUTED_REPAIR_TCL) $(PARTITION_VIEWS)
	LEVEL_DIR=$(BUILD)/$(TOP) THREADS=$(ROUTE_THREADS) ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) \
	  $(PNR_SCRIPT_RUNNER) flow/$(TOP)/eco.tcl \
	  > $(BUILD)/$(TOP)/4_eco.log 2>&1 || (tail -20 $(BUILD)/$(TOP)/4_eco.log; false)

# Setup sizing and hold pads on OpenRCX's extraction, in a stage of their
# own after the repair. The final stage times the top on it too.
RCX_ENV = OPENROAD=$(OPENROAD) RCX_LEFS="$(KIT_LEFS) $(BUILD)/$(PARTITION)/views/$(PARTITION).lef"
$(BUILD)/$(TOP)/4_pads.odb: $(BUILD)/$(TOP)/4_eco.odb flow/$(TOP)/pads.tcl flow/$(TOP)/hold_pads.tcl flow/$(TOP)/chain_taps.tcl flow/$(TOP)/extracted.tcl \
    flow/$(TOP)/port_clocks.tcl flow/$(TOP)/beat_wires.tcl flow/$(TOP)/clock_report.tcl \
    flow/$(TOP)/eco_settings.tcl flow/common/rcx.tcl constraints/$(TOP).sdc $(CORNER_SCRIPTS) $(PARTITION_VIEWS)
	$(RCX_ENV) LEVEL_DIR=$(BUILD)/$(TOP) THREADS=$(ROUTE_THREADS) $(PNR_SCRIPT_RUNNER) flow/$(TOP)/pads.tcl \
	  > $(BUILD)/$(TOP)/4_pads.log 2>&1 || (tail -20 $(BUILD)/$(TOP)/4_pads.log; false)

$(BUILD)/$(TOP)/5_final.odb: $(BUILD)/$(TOP)/4_pads.odb flow/$(TOP)/extracted.tcl flow/common/rcx.tcl

# The top's stages time the partitions by their views, and its GDS takes in
# the routed partition's.
TOP_STAGE_SCRIPTS := flow/$(TOP)/clock_report.tcl
$(BUILD)/$(TOP)/3_cts.odb: $(PARTITION_VIEWS) $(TOP_STAGE_SCRIPTS)
$(BUILD)/$(TOP)/4_route.odb: $(PARTITION_VIEWS) flow/$(TOP)/clock_stacks.tcl
$(BUILD)/$(TOP)/5_final.odb: $(PARTITION_VIEWS) $(TOP_STAGE_SCRIPTS)
$(BUILD)/$(TOP)/5_final.gds: $(BUILD)/$(PARTITION)/5_final.gds $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
$(BUILD)/$(TOP)/5_final.gds: private GDS_LEFS = $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
$(BUILD)/$(TOP)/5_final.gds: private GDS_LAYOUTS = $(BUILD)/$(PARTITION)/5_final.gds
runs/$(TOP)_route.png: PICTURE_LEFS = $(BUILD)/$(PARTITION)/views/$(PARTITION).lef

# views of the routed partition also need its parasitics
$(PARTITION_VIEWS): $(if $(filter 5_final,$(PARTITION_VIEW_STAGE)),$(BUILD)/$(PARTITION)/5_final.spef)
