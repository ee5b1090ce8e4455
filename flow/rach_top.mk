# TOP LEVEL STAGES
# The partition is a black box in the top's synthesis, which reads no view of it. Its layout views are
# written from the partition's placed database, one corner a session, and the top's floorplan places
# them as hardened macros. Once the partition is routed, its own final views and GDS take their place.
TOP_ABSTRACT := $(TOP)/abstract
TOP_SCRIPTS := flow/rach_top/setup.tcl
PART_VIEW_STAGE ?= 3_place
PART_VIEW_PROPAGATED := $(if $(filter 2_% 3_%,$(PART_VIEW_STAGE)),0,1)
PART_VIEW_CORNERS := SS TT FF
PLACED_VIEWS := $(TOP_ABSTRACT)/rach_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(TOP_ABSTRACT)/rach_part_$(corner).lib)
ROUTED_VIEWS := $(PART)/rach_part.lef $(foreach corner,ss tt ff,$(PART)/rach_part_$(corner).lib)

# VIEW SOURCE
# placed: views written here from the partition database of PART_VIEW_STAGE; routed: the partition's
# own final views and GDS. The routed views are taken as soon as all four files exist.
PART_VIEW_SOURCE ?= $(if $(filter 4,$(words $(wildcard $(ROUTED_VIEWS)))),routed,placed)
ifeq ($(PART_VIEW_SOURCE),routed)
PART_VIEW_DIR := $(PART)
PART_VIEWS := $(ROUTED_VIEWS) $(foreach corner,ss tt ff,$(PART)/rach_part_$(corner)_clock.txt)
PART_GDS := $(PART)/6_final.gds
else
PART_VIEW_DIR := $(TOP_ABSTRACT)
PART_VIEWS := $(PLACED_VIEWS)
PART_GDS :=
endif

# The partition's own clock latency comes from its view; a view without a tree gives none, and
# PART_CLOCK_LATENCY (ps) can then stand in for it.
PART_CLOCK_LATENCY ?=
TOP_CLOCK_ARGS := $(call clock_tree_args,20)
TOP_ENV := BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) NETLIST=$(TOP)/1_synth.v ABSTRACT_DIR=$(PART_VIEW_DIR) \
	PNR_THREADS=$(THREADS) CTS_ARGS="$(TOP_CLOCK_ARGS)" NET_LAYER_COMMAND="$(net_layer_command)" \
	EFFORT_COMMAND="$(top_effort_command)" PART_CLOCK_LATENCY=$(PART_CLOCK_LATENCY)
TOP_STAGE_INPUTS := $(PART_VIEWS) $(TOP_SDC) $(COMMON) $(TOP_SCRIPTS)

.PHONY: top-synth top-abstract top-floorplan top-place top-cts top-route top-eco top-final top-gds top-ir top-picture

top-synth: $(TOP)/1_synth.v
top-abstract: $(PLACED_VIEWS)
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/place.png
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb $(TOP)/route.png
top-eco: $(TOP)/5_1_eco.odb
top-final: $(TOP)/6_final.def
top-gds: $(TOP)/6_final.gds
top-ir: $(TOP)/reports/ir.rpt
top-picture: $(TOP)/final.png

# SYNTHESIS
$(TOP)/1_synth.sha: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(MACRO_LIBS) tools/synth.tcl,$(SYNTH_COMMAND))

$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	SYNTH_TOP=rach_top SYNTH_SOURCES="$(TOP_RTL)" SYNTH_BLACKBOXES=rach_part SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP)/reports SYNTH_THREADS=$(THREADS) \
	$(call synthesize,$(TOP)/1_synth.log)

# PARTITION VIEWS
# The partition's constraints lose their set_driving_cell lines first, because the timing model would
# otherwise count the driver into every arc.
$(TOP_ABSTRACT)/rach_part.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_ABSTRACT)/rach_part.sha: $(PART)/$(PART_VIEW_STAGE).odb $(TOP_ABSTRACT)/rach_part.sdc FORCE
	$(call stamp,$(PART)/$(PART_VIEW_STAGE).odb $(TOP_ABSTRACT)/rach_part.sdc flow/common/setup.tcl flow/rach_top/abstract.tcl,$(LAYOUT_COMMAND) $(PART_VIEW_STAGE))

# The slow corner's session also writes the layout view.
$(TOP_ABSTRACT)/rach_part.lef $(TOP_ABSTRACT)/rach_part_SS.lib &: $(TOP_ABSTRACT)/rach_part.sha
	VIEW_DB=$(PART)/$(PART_VIEW_STAGE).odb VIEW_SDC=$(TOP_ABSTRACT)/rach_part.sdc VIEW_DIR=$(TOP_ABSTRACT) \
	VIEW_CORNER=SS VIEW_LEF=1 VIEW_PROPAGATED=$(PART_VIEW_PROPAGATED) BUILD_DIR=$(PART) PNR_THREADS=$(THREADS) \
	$(call lay_out,flow/rach_top/abstract.tcl,$(TOP_ABSTRACT)/rach_part_SS.log)

$(TOP_ABSTRACT)/rach_part_%.lib: $(TOP_ABSTRACT)/rach_part.sha
	VIEW_DB=$(PART)/$(PART_VIEW_STAGE).odb VIEW_SDC=$(TOP_ABSTRACT)/rach_part.sdc VIEW_DIR=$(TOP_ABSTRACT) \
	VIEW_CORNER=$* VIEW_LEF=0 VIEW_PROPAGATED=$(PART_VIEW_PROPAGATED) BUILD_DIR=$(PART) PNR_THREADS=$(THREADS) \
	$(call lay_out,flow/rach_top/abstract.tcl,$(TOP_ABSTRACT)/rach_part_$*.log)

# FLOORPLAN
$(TOP)/2_1_outline.sha: $(TOP)/1_synth.v $(PART_VIEWS) FORCE
	$(call stamp,$(TOP)/1_synth.v $(PART_VIEWS) $(TOP_SDC) $(COMMON) $(TOP_SCRIPTS) flow/rach_top/floorplan.tcl,$(LAYOUT_COMMAND))

$(TOP)/2_1_outline.odb: $(TOP)/2_1_outline.sha
	$(TOP_ENV) $(call lay_out,flow/rach_top/floorplan.tcl,$(TOP)/2_1_outline.log)

$(TOP)/2_floorplan.sha: $(TOP)/2_1_outline.odb FORCE
	$(call stamp,$(TOP)/2_1_outline.odb $(COMMON) $(TOP_SCRIPTS) flow/rach_top/pdn.tcl,$(LAYOUT_COMMAND))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(TOP_ENV) $(call lay_out,flow/rach_top/pdn.tcl,$(TOP)/2_floorplan.log)

# PLACEMENT
$(TOP)/3_place.sha: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_floorplan.odb $(TOP_SDC) $(COMMON) $(TOP_SCRIPTS) flow/rach_top/place.tcl,$(LAYOUT_COMMAND))

$(TOP)/3_place.odb: $(TOP)/3_place.sha
	$(TOP_ENV) $(call lay_out,flow/rach_top/place.tcl,$(TOP)/3_place.log)

# CLOCK TREE
# The scripted H-tree, the top's own trees and their timing repair
$(TOP)/4_cts.sha: $(TOP)/3_place.odb FORCE
	$(call stamp,$(TOP)/3_place.odb $(TOP_STAGE_INPUTS) flow/rach_top/htree.tcl flow/rach_top/clock.tcl,$(LAYOUT_COMMAND) $(TOP_CLOCK_ARGS) $(net_layer_command) $(PART_CLOCK_LATENCY))

$(TOP)/4_cts.odb: $(TOP)/4_cts.sha
	$(TOP_ENV) $(call lay_out,flow/rach_top/clock.tcl,$(TOP)/4_cts.log)

# ROUTING
$(TOP)/5_route.sha: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(TOP)/4_cts.odb $(TOP_STAGE_INPUTS) flow/rach_top/route.tcl,$(LAYOUT_COMMAND))

$(TOP)/5_route.odb: $(TOP)/5_route.sha
	$(TOP_ENV) $(call lay_out,flow/rach_top/route.tcl,$(TOP)/5_route.log)

# ECO
# Timing repair on the routed database with extracted wires, and a new route of the nets it touched
$(TOP)/5_1_eco.sha: $(TOP)/5_route.odb FORCE
	$(call stamp,$(TOP)/5_route.odb $(TOP_STAGE_INPUTS) flow/rach_top/eco.tcl,$(LAYOUT_COMMAND))

$(TOP)/5_1_eco.odb: $(TOP)/5_1_eco.sha
	$(TOP_ENV) $(call lay_out,flow/rach_top/eco.tcl,$(TOP)/5_1_eco.log)

# FINAL VIEWS
# The GDS merges the kit's cell layouts and the partition's GDS into the DEF's wiring. The SRAMs stay
# empty cells, since the kit has no layout for them.
$(TOP)/6_final.sha: $(TOP)/5_1_eco.odb FORCE
	$(call stamp,$(TOP)/5_1_eco.odb $(TOP_STAGE_INPUTS) flow/rach_top/final.tcl,$(LAYOUT_COMMAND))

$(TOP)/6_final.def $(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/6_final.sha
	$(TOP_ENV) $(call lay_out,flow/rach_top/final.tcl,$(TOP)/6_final.log)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(PART_VIEW_DIR)/rach_part.lef $(PART_GDS) flow/common/stream_gds.py
	$(GDS_TOOL) flow/common/stream_gds.py $(TOP)/6_final.def $@ $(PART_VIEW_DIR)/rach_part.lef $(PART_GDS) \
		> $(TOP)/6_final_gds.log 2>&1

# IR DROP ESTIMATE
# Static drop at the typical corner with default activity, fed at bump points on the M9 straps. The
# partitions draw nothing here, since their views carry no power.
$(TOP)/reports/ir.rpt: $(TOP)/6_final.def flow/rach_top/ir.tcl $(TOP_STAGE_INPUTS)
	$(TOP_ENV) $(call lay_out,flow/rach_top/ir.tcl,$(TOP)/ir.log)

# PICTURES
# The top's pictures need the partition's layout view as well, and a larger width, since the cells show only
# at about 0.15 um a pixel.
TOP_PICTURE_ENV := PICTURE_LEFS=$(PART_VIEW_DIR)/rach_part.lef PICTURE_WIDTH=2600

$(TOP)/place.png: $(TOP)/3_place.odb flow/common/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$@ \
	$(PICTURE_TOOL) flow/common/picture.tcl > $(TOP)/picture.log 2>&1

$(TOP)/route.png: $(TOP)/5_route.odb flow/common/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(TOP)/5_route.def PICTURE_PNG=$@ \
	$(PICTURE_TOOL) flow/common/picture.tcl > $(TOP)/route_picture.log 2>&1

$(TOP)/final.png: $(TOP)/6_final.def flow/common/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=$@ \
	$(PICTURE_TOOL) flow/common/picture.tcl > $(TOP)/final_picture.log 2>&1

# SPINE CONGESTION
# A trial global route of the placed top; the stage databases stay as they are.
.PHONY: top-congestion
top-congestion: $(TOP)/reports/spine_crossings.rpt

$(TOP)/reports/spine_crossings.rpt: $(TOP)/3_place.odb flow/rach_top/congestion.tcl
	$(TOP_ENV) $(call lay_out,flow/rach_top/congestion.tcl,$(TOP)/congestion.log)
