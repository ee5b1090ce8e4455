# HAND-OFF VIEWS
# Every view that chip integration takes, from each level's final database, with a manifest. The
# rules read the final files of HANDOFF_PART and HANDOFF_TOP but never name them as prerequisites:
# a stamp holds their hash, so a missing file stops the target and no flow stage is ever started.
# HANDOFF_PART_RUN and HANDOFF_TOP_RUN name the runs of runs/ that made the two layouts. With HANDOFF_RELEASE=1
# the manifest is refused unless both are named and the tracked files are as committed.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_PART ?= $(PART)
HANDOFF_TOP ?= $(TOP)
HANDOFF_PART_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_RELEASE ?=
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_PART_FINAL = $(addprefix $(HANDOFF_PART)/,6_final.odb 6_final.gds 6_final.v rach_part.lef \
	rach_part_ss.lib rach_part_tt.lib rach_part_ff.lib)
HANDOFF_TOP_FINAL = $(addprefix $(HANDOFF_TOP)/,6_final.odb 6_final.gds 6_final.v)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,rach_part.gds rach_top.gds rach_part.lef rach_top.lef \
	rach_part.v rach_top.v rach_top_hier.v htree.tcl) \
	$(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/,rach_part_$(corner).lib rach_top_$(corner).lib \
		rach_part_$(corner).spef rach_top_$(corner).spef)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(HANDOFF_DIR)/rach_part_$(mode)_$(corner).sdc $(HANDOFF_DIR)/rach_top_$(mode)_$(corner).sdc))

.PHONY: handoff-views
handoff-views: $(HANDOFF_DIR)/MANIFEST.rst

$(HANDOFF_DIR)/% $(HANDOFF_WORK)/%: THREADS = $(HANDOFF_THREADS)

# FINAL FILES
define handoff_stamp
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@for file in $(1); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	$(call stamp,$(1),$(LAYOUT_COMMAND))
endef

$(HANDOFF_WORK)/rach_part.sha: FORCE
	$(call handoff_stamp,$(HANDOFF_PART_FINAL))

$(HANDOFF_WORK)/rach_top.sha: FORCE
	$(call handoff_stamp,$(HANDOFF_TOP_FINAL))

# COPIES
$(HANDOFF_DIR)/rach_part.gds: $(HANDOFF_WORK)/rach_part.sha
	cp $(HANDOFF_PART)/6_final.gds $@

$(HANDOFF_DIR)/rach_top.gds: $(HANDOFF_WORK)/rach_top.sha
	cp $(HANDOFF_TOP)/6_final.gds $@

$(HANDOFF_DIR)/rach_part.lef: $(HANDOFF_WORK)/rach_part.sha
	cp $(HANDOFF_PART)/rach_part.lef $@

$(HANDOFF_DIR)/rach_part_%.lib: $(HANDOFF_WORK)/rach_part.sha
	cp $(HANDOFF_PART)/rach_part_$*.lib $@

$(HANDOFF_DIR)/rach_part.v: $(HANDOFF_WORK)/rach_part.sha
	cp $(HANDOFF_PART)/6_final.v $@

$(HANDOFF_DIR)/rach_top.v: $(HANDOFF_WORK)/rach_top.sha
	cp $(HANDOFF_TOP)/6_final.v $@

# The partition's module comes first, ahead of the top that instantiates it.
$(HANDOFF_DIR)/rach_top_hier.v: $(HANDOFF_WORK)/rach_part.sha $(HANDOFF_WORK)/rach_top.sha
	cat $(HANDOFF_PART)/6_final.v $(HANDOFF_TOP)/6_final.v > $@

$(HANDOFF_DIR)/htree.tcl: flow/rach_top/htree.tcl
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# One extraction a session for each corner, from each level's final database
HANDOFF_SPEF_SCRIPTS := flow/common/corner_spef.tcl flow/common/setup.tcl

$(HANDOFF_DIR)/rach_part_%.spef: $(HANDOFF_WORK)/rach_part.sha $(HANDOFF_SPEF_SCRIPTS) flow/rach_part/setup.tcl
	VIEW_LEVEL=rach_part VIEW_CORNER=$* VIEW_SPEF=$@ BUILD_DIR=$(HANDOFF_PART) SDC_FILE=constraints/rach_part_func.sdc \
	PNR_THREADS=$(HANDOFF_THREADS) $(call lay_out,flow/common/corner_spef.tcl,$(HANDOFF_WORK)/rach_part_$*_spef.log)

$(HANDOFF_DIR)/rach_top_%.spef: $(HANDOFF_WORK)/rach_top.sha $(HANDOFF_SPEF_SCRIPTS) flow/rach_top/setup.tcl
	VIEW_LEVEL=rach_top VIEW_CORNER=$* VIEW_SPEF=$@ BUILD_DIR=$(HANDOFF_TOP) SDC_FILE=constraints/rach_top_func.sdc \
	ABSTRACT_DIR=$(HANDOFF_PART) PNR_THREADS=$(HANDOFF_THREADS) \
	$(call lay_out,flow/common/corner_spef.tcl,$(HANDOFF_WORK)/rach_top_$*_spef.log)

# PLAIN CONSTRAINTS
# Each mode and corner is timed in a session of its own, whose mean clock arrivals turn the port budgets
# into numbers. The stem is MODE_CORNER.
HANDOFF_ARRIVAL_SCRIPTS := flow/common/mean_arrival.tcl flow/common/setup.tcl
HANDOFF_ARRIVALS := $(foreach level,rach_part rach_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_WORK)/$(level)_$(mode)_$(corner).arrivals)))
.SECONDARY: $(HANDOFF_ARRIVALS)
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_WORK)/rach_part_%.arrivals: $(HANDOFF_WORK)/rach_part.sha $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rach_part_$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),constraints/rach_part_$(mode).sdc) $(HANDOFF_ARRIVAL_SCRIPTS) flow/rach_part/setup.tcl
	VIEW_LEVEL=rach_part VIEW_CORNER=$(call handoff_corner,$*) VIEW_ARRIVALS=$@ \
	VIEW_SPEF=$(HANDOFF_DIR)/rach_part_$(call handoff_corner,$*).spef BUILD_DIR=$(HANDOFF_PART) \
	SDC_FILE=constraints/rach_part_$(call handoff_mode,$*).sdc PNR_THREADS=$(HANDOFF_THREADS) \
	$(call lay_out,flow/common/mean_arrival.tcl,$(HANDOFF_WORK)/rach_part_$*_arrivals.log)

$(HANDOFF_WORK)/rach_top_%.arrivals: $(HANDOFF_WORK)/rach_top.sha $(HANDOFF_WORK)/rach_part.sha \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rach_top_$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),constraints/rach_top_$(mode).sdc) $(HANDOFF_ARRIVAL_SCRIPTS) flow/rach_top/setup.tcl
	VIEW_LEVEL=rach_top VIEW_CORNER=$(call handoff_corner,$*) VIEW_ARRIVALS=$@ \
	VIEW_SPEF=$(HANDOFF_DIR)/rach_top_$(call handoff_corner,$*).spef BUILD_DIR=$(HANDOFF_TOP) ABSTRACT_DIR=$(HANDOFF_PART) \
	SDC_FILE=constraints/rach_top_$(call handoff_mode,$*).sdc PNR_THREADS=$(HANDOFF_THREADS) \
	$(call lay_out,flow/common/mean_arrival.tcl,$(HANDOFF_WORK)/rach_top_$*_arrivals.log)

$(HANDOFF_DIR)/rach_part_%.sdc: $(HANDOFF_WORK)/rach_part_%.arrivals scripts/plain_sdc.tcl
	tclsh scripts/plain_sdc.tcl constraints/rach_part_$(call handoff_mode,$*).sdc $< \
		"the partition's final layout ($(or $(HANDOFF_PART_RUN),$(HANDOFF_PART)))" $@

$(HANDOFF_DIR)/rach_top_%.sdc: $(HANDOFF_WORK)/rach_top_%.arrivals scripts/plain_sdc.tcl
	tclsh scripts/plain_sdc.tcl constraints/rach_top_$(call handoff_mode,$*).sdc $< \
		"the top's final layout ($(or $(HANDOFF_TOP_RUN),$(HANDOFF_TOP)))" $@

# BLOCK VIEWS
# The block's own abstract and timing views for the SoC, one corner a session, from the top's final
# database with the partitions as their timing views. As for the partition, the constraints lose their
# set_driving_cell lines, so that no arc counts the driver of a port.
$(HANDOFF_WORK)/rach_top_views.sdc: constraints/rach_top_func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

HANDOFF_BLOCK_INPUTS := $(HANDOFF_WORK)/rach_top.sha $(HANDOFF_WORK)/rach_part.sha $(HANDOFF_WORK)/rach_top_views.sdc \
	flow/rach_top/block_views.tcl flow/rach_top/setup.tcl flow/common/setup.tcl

# $(call handoff_block_views,CORNER,LEF)
handoff_block_views = VIEW_CORNER=$(1) VIEW_LEF=$(2) VIEW_DIR=$(HANDOFF_DIR) VIEW_SPEF=$(HANDOFF_DIR)/rach_top_$(1).spef \
	VIEW_REPORT=$(HANDOFF_WORK)/block_views_$(1).rpt BUILD_DIR=$(HANDOFF_TOP) ABSTRACT_DIR=$(HANDOFF_PART) \
	SDC_FILE=$(HANDOFF_WORK)/rach_top_views.sdc PNR_THREADS=$(HANDOFF_THREADS) \
	$(call lay_out,flow/rach_top/block_views.tcl,$(HANDOFF_WORK)/block_views_$(1).log)

# The slow corner's session also writes the layout view.
$(HANDOFF_DIR)/rach_top.lef $(HANDOFF_DIR)/rach_top_ss.lib &: $(HANDOFF_BLOCK_INPUTS) $(HANDOFF_DIR)/rach_top_ss.spef
	$(call handoff_block_views,ss,1)

$(HANDOFF_DIR)/rach_top_%.lib: $(HANDOFF_BLOCK_INPUTS) $(HANDOFF_DIR)/rach_top_%.spef
	$(call handoff_block_views,$*,0)

# MANIFEST
# Written anew on every call, since the commit and the state of the tree can change without the views.
$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) --part $(HANDOFF_PART) \
		--top $(HANDOFF_TOP) --part-run "$(HANDOFF_PART_RUN)" --top-run "$(HANDOFF_TOP_RUN)" \
		$(if $(HANDOFF_RELEASE),--release)

# PLANTED FAULTS
.PHONY: handoff-views-bad
handoff-views-bad:
	tests/handoff_bad.sh $(HANDOFF_WORK)/bad
