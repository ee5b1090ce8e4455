# TOP LEVEL STAGES
# The partition is a black box in the top's synthesis, which reads no view of it. The top's layout is release
# 1.1's, rebuilt from the release commit on the partition's routed views, with the interrupt added by a
# functional ECO. Synthesis of the present RTL gives the netlist that the ECO's result is proved against, so
# top-final makes it too.
TOP_SCRIPTS := flow/rach_top/setup.tcl
ROUTED_VIEWS := $(PART)/rach_part.lef $(foreach corner,ss tt ff,$(PART)/rach_part_$(corner).lib)
PART_VIEW_DIR := $(PART)
PART_VIEWS := $(ROUTED_VIEWS)
PART_GDS := $(PART)/6_final.gds

TOP_ENV := BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) NETLIST=$(TOP)/1_synth.v ABSTRACT_DIR=$(PART_VIEW_DIR) \
	PNR_THREADS=$(THREADS) NET_LAYER_COMMAND="$(net_layer_command)"

.PHONY: top-synth top-final top-gds top-ir top-picture

top-synth: $(TOP)/1_synth.v
top-final: $(TOP)/6_final.def $(TOP)/1_synth.v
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

# RELEASE 1.1 BASE
# Release 1.2 is release 1.1's routed top with a functional ECO. The base is rebuilt from the release commit's
# own sources, which git archive takes from this repository's history, with that commit's Makefile and scripts,
# on this build's partition views (the partition is unchanged since the release). Its stages run in the source
# folder, so every file keeps the relative path that it had at the release and the layout repeats exactly.
BASE_COMMIT := a5801453c793912120cff32827113269e9aa2c65
BASE := $(BUILD)/base
BASE_SOURCE := $(BASE)/src
BASE_TOP := $(BASE)/rach_top
BASE_MAKE = $(MAKE) -C $(BASE_SOURCE) BUILD=$(abspath $(BASE)) PART=$(abspath $(PART)) THREADS=$(THREADS) \
	PART_VIEW_SOURCE=routed $(addprefix -o ,$(abspath $(ROUTED_VIEWS) $(PART)/6_final.gds))

.PHONY: top-base-source top-base top-base-route

top-base-source: $(BASE_SOURCE)/COMMIT
top-base: $(BASE_TOP)/6_final.odb
top-base-route: $(BASE_SOURCE)/COMMIT $(ROUTED_VIEWS) $(PART)/6_final.gds
	$(BASE_MAKE) top-route

$(BASE_SOURCE)/COMMIT: FORCE
	@git rev-parse -q --verify "$(BASE_COMMIT)^{commit}" > /dev/null || \
	  { echo "release 1.1's commit $(BASE_COMMIT) is not in this clone: fetch the full history"; exit 1; }
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base: sources of $(BASE_COMMIT) into $(BASE_SOURCE)"; \
	  rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) && echo $(BASE_COMMIT) > $@; \
	fi

# The base's own make decides what to rebuild from its stamps; the partition's files are never remade by it.
$(BASE_TOP)/6_final.def $(BASE_TOP)/6_final.odb &: $(BASE_SOURCE)/COMMIT $(ROUTED_VIEWS) $(PART)/6_final.gds FORCE
	$(BASE_MAKE) top-final

# FUNCTIONAL ECO
# The interrupt's cells go into the base database by name (irq_edits.tcl), are placed beside their sources and
# loads with every base cell locked, and join the scan chains; only their nets and the nets that they touch are
# routed again. The placed database (5_2_irq) is kept for the early check. The GDS merges the kit's cell
# layouts and the partition's GDS into the DEF's wiring; the SRAMs stay empty cells, since the kit has no
# layout for them.
TOP_ECO_INPUTS := $(TOP_SDC) $(COMMON) $(TOP_SCRIPTS) $(PART_VIEWS)

$(TOP)/6_final.sha: $(BASE_TOP)/6_final.odb FORCE
	$(call stamp,$(BASE_TOP)/6_final.odb $(TOP_ECO_INPUTS) flow/rach_top/irq_edits.tcl flow/rach_top/irq_eco.tcl,$(LAYOUT_COMMAND))

$(TOP)/6_final.def $(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/5_2_irq.def &: $(TOP)/6_final.sha
	$(TOP_ENV) BASE_DB=$(BASE_TOP)/6_final.odb $(call lay_out,flow/rach_top/irq_eco.tcl,$(TOP)/6_final.log)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(PART_VIEW_DIR)/rach_part.lef $(PART_GDS) flow/common/stream_gds.py
	$(GDS_TOOL) flow/common/stream_gds.py $(TOP)/6_final.def $@ $(PART_VIEW_DIR)/rach_part.lef $(PART_GDS) \
		> $(TOP)/6_final_gds.log 2>&1

# IR DROP ESTIMATE
# Static drop at the typical corner with default activity, fed at bump points on the M9 straps. The
# partitions draw nothing here, since their views carry no power.
$(TOP)/reports/ir.rpt: $(TOP)/6_final.def flow/rach_top/ir.tcl $(TOP_ECO_INPUTS)
	$(TOP_ENV) $(call lay_out,flow/rach_top/ir.tcl,$(TOP)/ir.log)

# PICTURES
# The top's pictures need the partition's layout view as well, and a larger width, since the cells show only
# at about 0.15 um a pixel.
TOP_PICTURE_ENV := PICTURE_LEFS=$(PART_VIEW_DIR)/rach_part.lef PICTURE_WIDTH=2600

$(TOP)/final.png: $(TOP)/6_final.def flow/common/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=$@ \
	$(PICTURE_TOOL) flow/common/picture.tcl > $(TOP)/final_picture.log 2>&1
