BUILD := build
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
GDS_TOOL := $(PYTHON_EXE)

include tools/flow.mk

PART := $(BUILD)/rach_part
TOP := $(BUILD)/rach_top
PART_SDC ?= constraints/rach_part_func.sdc
TOP_SDC ?= constraints/rach_top_func.sdc
PART_RTL := $(addprefix rtl/,rach_pkg.sv rach_part.sv rach_window_writer.sv rach_search_control.sv \
	rach_staging.sv rach_sequence_signs.sv rach_lag_engine.sv rach_carry_save.sv rach_square_parts.sv \
	rach_neighbor_add.sv rach_sram_256x128.sv rach_clock_gate.sv)
TOP_RTL := rtl/rach_pkg.sv $(sort $(filter-out rtl/rach_pkg.sv,$(wildcard rtl/*.sv)))
COMMON := flow/common/setup.tcl flow/common/scan.tcl

.PHONY: all handoff rach_part rach_top FORCE \
	part-synth part-floorplan part-place part-cts part-route part-eco part-final part-abstract \
	top-synth top-floorplan top-place top-cts top-route top-final
.DELETE_ON_ERROR:

# HAND-OFF VIEWS
# Both levels to their final views, then the hand-off folder (build/handoff) with its manifest. The top's make
# starts after the partition's, since it picks the partition views that exist then.
all: handoff

handoff:
	$(MAKE) part-final part-abstract
	$(MAKE) top-final top-gds
	$(MAKE) handoff-views

rach_part: part-final part-abstract
rach_top: handoff

# STAMPS
# Each stage depends on a stamp that holds the hash of its inputs and its command. The stamp is rewritten
# only when that hash changes, so a stage runs again on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)/reports
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PARTITION STAGES
part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_floorplan.odb
part-place: $(PART)/3_place.odb $(PART)/place.png
part-cts: $(PART)/4_cts.odb
part-route: $(PART)/5_route.odb $(PART)/route.png
part-eco: $(PART)/5_1_eco.odb
part-final: $(PART)/6_final.def $(PART)/6_final.gds
part-abstract: $(PART)/rach_part.lef $(foreach corner,ss tt ff,$(PART)/rach_part_$(corner).lib $(PART)/rach_part_$(corner)_clock.txt)

# The clock tree's skew bound is in ps.
PART_CLOCK_ARGS := $(call clock_tree_args,20)
PART_ENV := BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) NETLIST=$(PART)/1_synth.v PNR_THREADS=$(THREADS) \
	CTS_ARGS="$(PART_CLOCK_ARGS)" EFFORT_COMMAND="$(part_effort_command)"

$(PART)/1_synth.sha: FORCE
	$(call stamp,$(PART_RTL) $(PART_SDC) tools/synth.tcl,$(SYNTH_COMMAND))

$(PART)/1_synth.v: $(PART)/1_synth.sha
	SYNTH_TOP=rach_part SYNTH_SOURCES="$(PART_RTL)" SYNTH_BLACKBOXES="" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SDC=$(PART_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(PART)/reports SYNTH_THREADS=$(THREADS) \
	$(call synthesize,$(PART)/1_synth.log)

$(PART)/2_1_outline.sha: $(PART)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(PART_SDC) $(COMMON) flow/rach_part/setup.tcl flow/rach_part/floorplan.tcl,$(LAYOUT_COMMAND))

$(PART)/2_1_outline.odb: $(PART)/2_1_outline.sha
	$(PART_ENV) $(call lay_out,flow/rach_part/floorplan.tcl,$(PART)/2_1_outline.log)

$(PART)/2_floorplan.sha: $(PART)/2_1_outline.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(COMMON) flow/rach_part/setup.tcl flow/rach_part/pdn.tcl,$(LAYOUT_COMMAND))

$(PART)/2_floorplan.odb: $(PART)/2_floorplan.sha
	$(PART_ENV) $(call lay_out,flow/rach_part/pdn.tcl,$(PART)/2_floorplan.log)

$(PART)/3_place.sha: $(PART)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(PART_SDC) $(COMMON) flow/rach_part/setup.tcl flow/rach_part/place.tcl,$(LAYOUT_COMMAND))

$(PART)/3_place.odb: $(PART)/3_place.sha
	$(PART_ENV) $(call lay_out,flow/rach_part/place.tcl,$(PART)/3_place.log)

$(PART)/4_cts.sha: $(PART)/3_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(PART_SDC) $(COMMON) flow/rach_part/setup.tcl flow/rach_part/clock.tcl,$(LAYOUT_COMMAND) $(PART_CLOCK_ARGS))

$(PART)/4_cts.odb: $(PART)/4_cts.sha
	$(PART_ENV) $(call lay_out,flow/rach_part/clock.tcl,$(PART)/4_cts.log)

$(PART)/5_route.sha: $(PART)/4_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(PART_SDC) $(COMMON) flow/rach_part/setup.tcl flow/rach_part/route.tcl,$(LAYOUT_COMMAND))

$(PART)/5_route.odb: $(PART)/5_route.sha
	$(PART_ENV) $(call lay_out,flow/rach_part/route.tcl,$(PART)/5_route.log)

$(PART)/5_1_eco.sha: $(PART)/5_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(PART_SDC) $(COMMON) flow/rach_part/setup.tcl flow/rach_part/eco.tcl,$(LAYOUT_COMMAND))

$(PART)/5_1_eco.odb: $(PART)/5_1_eco.sha
	$(PART_ENV) $(call lay_out,flow/rach_part/eco.tcl,$(PART)/5_1_eco.log)

# FINAL VIEWS
# The database, DEF, netlist and parasitics come from the layout session; the GDS merges the kit's cell
# layouts into the DEF's wiring.
$(PART)/6_final.sha: $(PART)/5_1_eco.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(PART_SDC) $(COMMON) flow/rach_part/setup.tcl flow/rach_part/final.tcl,$(LAYOUT_COMMAND))

$(PART)/6_final.def $(PART)/6_final.odb $(PART)/6_final.v $(PART)/6_final.spef &: $(PART)/6_final.sha
	$(PART_ENV) $(call lay_out,flow/rach_part/final.tcl,$(PART)/6_final.log)

$(PART)/6_final.gds: $(PART)/6_final.def flow/common/stream_gds.py
	$(GDS_TOOL) flow/common/stream_gds.py $< $@ > $(PART)/6_final_gds.log 2>&1

# PARTITION ABSTRACTS
# Each corner's timing view is written in a session of its own, from constraints without the
# set_driving_cell lines, so that no arc counts the driver of a port.
$(PART)/rach_part_abstract.sdc: $(PART_SDC)
	grep -v '^ *set_driving_cell' $< > $@

$(PART)/abstract.sha: $(PART)/6_final.odb $(PART)/6_final.spef $(PART)/rach_part_abstract.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/common/setup.tcl flow/rach_part/setup.tcl flow/rach_part/abstract.tcl,$(LAYOUT_COMMAND))

$(PART)/rach_part.lef $(PART)/rach_part_ss.lib $(PART)/rach_part_ss_clock.txt &: $(PART)/abstract.sha
	$(PART_ENV) VIEW_CORNER=SS VIEW_LEF=1 $(call lay_out,flow/rach_part/abstract.tcl,$(PART)/abstract_ss.log)

$(PART)/rach_part_tt.lib $(PART)/rach_part_tt_clock.txt &: $(PART)/abstract.sha
	$(PART_ENV) VIEW_CORNER=TT VIEW_LEF=0 $(call lay_out,flow/rach_part/abstract.tcl,$(PART)/abstract_tt.log)

$(PART)/rach_part_ff.lib $(PART)/rach_part_ff_clock.txt &: $(PART)/abstract.sha
	$(PART_ENV) VIEW_CORNER=FF VIEW_LEF=0 $(call lay_out,flow/rach_part/abstract.tcl,$(PART)/abstract_ff.log)

# TOP STAGES
include flow/rach_top.mk
include flow/handoff.mk

# PICTURES
%/place.png: %/3_place.odb flow/common/picture.tcl
	PICTURE_DEF=$*/3_place.def PICTURE_PNG=$@ $(PICTURE_TOOL) flow/common/picture.tcl > $*/picture.log 2>&1

%/route.png: %/5_route.odb flow/common/picture.tcl
	PICTURE_DEF=$*/5_route.def PICTURE_PNG=$@ $(PICTURE_TOOL) flow/common/picture.tcl > $*/route_picture.log 2>&1

FORCE:

# README PICTURE
# A small copy of the top's routed layout picture, committed for readers of the repository.
README_PICTURE_SOURCE ?= $(TOP)/final.png
doc/layout.png: $(README_PICTURE_SOURCE)
	convert $< -resize 480x $@

# CONTINUOUS INTEGRATION
# The README's test command. Every step must pass; the sign-off groups give SIGNOFF PARTIAL (exit 0) when all
# that they ran passed or is listed in signoff/pending.
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage,faults
CHECK_FLOORPLAN := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/check_floorplan.tcl

.PHONY: ci ci-model ci-make ci-skid ci-function ci-flow ci-route ci-early ci-checks ci-floorplan

ci: ci-model ci-make ci-function ci-skid ci-flow ci-route ci-early ci-checks

# The skid case at the top's ports, which the block bench does not offer, and its planted fault.
ci-skid:
	$(MAKE) bench-skid bench-skid-bad

# The sign-off target's own logic with its steps replaced: its run name without SIGNOFF_RUN, the refusal of an
# empty name, and the failure at the end after a failed step.
ci-make:
	tests/signoff_target.sh

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-function:
	signoff run signoff/rach_part.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_part_function -j $(THREADS)
	signoff run signoff/rach_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_top_function -j $(THREADS)

# Both levels at full size through detailed routing: the partition to its final database and views, then the
# top on those views. The top's make starts after the partition's, since it picks the views that exist then.
ci-flow:
	$(MAKE) part-final part-abstract
	$(MAKE) top-route

# Router DRC violations or negative slack fail unless signoff/pending lists them for that level.
ci-route: ci-flow
	python3 scripts/check_route.py rach_part $(PART)/reports/final_summary.rpt
	python3 scripts/check_route.py rach_top $(TOP)/reports/route_summary.rpt
	tests/check_route_bad.sh
	LAYOUT_TOOL=$(LAYOUT_TOOL) BUILD=$(BUILD) tests/stage_summary_bad.sh

ci-early: ci-flow
	signoff run signoff/rach_part.toml --early $(PART)/3_place.def --out $(BUILD)/signoff/ci_part_early -j $(THREADS)
	signoff run signoff/rach_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/ci_top_early -j $(THREADS)

# The floorplan check runs in a make of its own, which finds the partition views that the flow has written.
ci-checks: ci-flow
	$(MAKE) ci-floorplan
	tests/check_floorplan_bad.sh
	tests/mouth_nets_bad.sh
	$(MAKE) handoff-views-bad
	scripts/xcheck.sh
	scripts/xcheck.sh --bad

ci-floorplan:
	CHECK_LEVEL=rach_part CHECK_DEF=$(PART)/3_place.def $(CHECK_FLOORPLAN)
	CHECK_LEVEL=rach_top CHECK_DEF=$(TOP)/3_place.def CHECK_LEFS=$(PART_VIEW_DIR)/rach_part.lef $(CHECK_FLOORPLAN)

# NETLIST CHECKS
include tools/checks.mk
ci: ci-netlists
.PHONY: ci-netlists
ci-netlists: ci-flow
	$(MAKE) eq-part eq-top eq-top-bad scan-part scan-top
	$(MAKE) scan-ports scan-ports-bad SCAN_PORTS_PART=$(PART_CHECK_NETLIST) SCAN_PORTS_TOP=$(TOP_CHECK_NETLIST)

# FLAT TIMING, FLAT IR DROP AND TARGETS
include tools/checks_flat.mk
include tools/checks_ir.mk
include tools/checks_bench.mk

# POWER BY UNIT
# The sign-off runs' power tables grouped by unit and kind, with the register loads of an RTL run of the bench
# case workload that dumps every register of the level. The inputs are read where they stand and are no
# prerequisites, so this never starts a layout stage. POWER_SOURCE holds the rtl, sim, tb and tests/cases
# folders that the netlists were built from.
POWER_DIR ?= $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_NETLISTS ?= $(BUILD)
POWER_SOURCE ?= .
POWER_LIBRARY := $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(foreach vt,RVT LVT SLVT,--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
# The command takes the partition's activity from this instance of the bench
POWER_SCOPE_rach_part := rach_tb.dut.u_part_sw
POWER_SCOPE_rach_top := rach_tb.dut
POWER_BLOCKS_rach_top = --block-netlist $(POWER_NETLISTS)/rach_part/6_final.v \
	--block-report rach_part=$(POWER_SIGNOFF)/rach_part/report.json
power_level = --level $(1) $(POWER_LIBRARY) $(POWER_BLOCKS_$(1)) --report $(POWER_SIGNOFF)/$(1)/report.json \
	--scope $(POWER_SCOPE_$(1))
power_inputs = $(power_level) --activity $(POWER_SIGNOFF)/$(1)/activity/activity.tcl --limits signoff/$(1).limits.toml \
	--vcd $(POWER_DIR)/$(1)/workload.vcd

.PHONY: power-units power-units-bad

power-units: $(POWER_DIR)/rach_part_units.txt $(POWER_DIR)/rach_top_units.txt

$(POWER_DIR)/%_units.txt: FORCE
	@mkdir -p $(POWER_DIR)/$*
	python3 scripts/power_units.py --netlist $(POWER_NETLISTS)/$*/6_final.v $(call power_level,$*) \
		--write-dumpvars $(POWER_DIR)/$*/power_dump_vars.svh
	tools/power_dump.sh $(POWER_SOURCE) $(POWER_DIR)/$*/power_dump_vars.svh $(POWER_DIR)/$*/workload.vcd
	python3 scripts/power_units.py --netlist $(POWER_NETLISTS)/$*/6_final.v \
		--instances $(POWER_SIGNOFF)/$*/power/instances.tsv $(call power_inputs,$*) > $@.new; \
	status=$$?; tail -1 $@.new; [ $$status -eq 0 ] && mv $@.new $@

# FAILING INPUTS
# The partition's own files with a row taken out of the power table, and with a cell that no library holds
power-units-bad:
	tests/power_units_bad.sh $(POWER_DIR)/bad $(POWER_NETLISTS)/rach_part/6_final.v \
		$(POWER_SIGNOFF)/rach_part/power/instances.tsv $(call power_inputs,rach_part)

# SCAN PORTS
# The structure behind the setup false paths on the top's scan ports in functional mode: every scan_in cone ends
# at scan inputs that scan_en switches off, and every scan_out port is driven by a flop, on both levels' final
# netlists. The netlists are read where they stand and are no prerequisites, so this never starts a layout stage.
SCAN_PORTS_PART ?= $(PART)/6_final.v
SCAN_PORTS_TOP ?= $(TOP)/6_final.v
SCAN_PORTS_DIR ?= $(BUILD)/scan_ports

.PHONY: scan-ports scan-ports-bad

scan-ports:
	python3 scripts/scan_ports.py $(SCAN_PORTS_PART) $(SCAN_PORTS_TOP)

# FAILING INPUTS
# Copies of the netlists with a scan input on a gate and on a flop's data pin, a gate in front of a scan output,
# and the scan enables taken from scan_mode
scan-ports-bad:
	tests/scan_ports_bad.sh $(SCAN_PORTS_DIR)/bad $(SCAN_PORTS_PART) $(SCAN_PORTS_TOP)

# TIMING BY UNIT
# The failing setup endpoints of one stage's database by unit and kind, with each unit's area and power, such
# as make timing-units LEVEL=rach_part STAGE=3_place. The database is read where it stands and is no
# prerequisite, so this never starts a layout stage. The session's own files stay in the level's units folder.
LEVEL ?= rach_part
STAGE ?= 3_place
UNITS_THREADS ?= 4
UNITS_DB ?= $(BUILD)/$(LEVEL)/$(STAGE).odb
UNITS_DIR = $(BUILD)/$(LEVEL)/units/$(STAGE)
UNITS_REPORT = $(BUILD)/$(LEVEL)/reports/units_$(STAGE).txt
UNITS_SDC_rach_part := $(PART_SDC)
UNITS_SDC_rach_top := $(TOP_SDC)

.PHONY: timing-units

timing-units: THREADS = $(UNITS_THREADS)
timing-units:
	@mkdir -p $(UNITS_DIR) $(dir $(UNITS_REPORT)) && rm -f $(UNITS_REPORT)
	UNITS_LEVEL=$(LEVEL) UNITS_DB=$(UNITS_DB) UNITS_SDC=$(UNITS_SDC_$(LEVEL)) UNITS_OUT=$(UNITS_DIR) \
	ABSTRACT_DIR=$(PART_VIEW_DIR) PNR_THREADS=$(UNITS_THREADS) \
	$(call lay_out,scripts/timing_units.tcl,$(UNITS_DIR)/session.log) || { tail -3 $(UNITS_DIR)/session.log; exit 1; }
	python3 scripts/timing_units.py --stage $(STAGE) $(UNITS_DIR) > $(UNITS_REPORT).new || \
		{ cat $(UNITS_REPORT).new; exit 1; }
	mv $(UNITS_REPORT).new $(UNITS_REPORT)
	@grep '^WNS' $(UNITS_REPORT)

# PINS AGAINST RELEASE 1.2
# The SoC's floorplan holds the top's pins where release 1.2 put them. The sign-off command's frozen group, with
# only pins, pin order and outline kept, compares this build's final top DEF with release 1.2's, which
# RELEASE_1_2_DEF names (built from commit 12112d4). Its configuration is the top's own with that table added,
# written under build/ at run time, so that the regular runs carry no frozen table.
RELEASE_1_2_DEF ?=
PINS_CONFIG := $(BUILD)/pins_1_2/rach_top.toml

.PHONY: pins-1.2
pins-1.2:
	@test -r "$(RELEASE_1_2_DEF)" || { echo "pins-1.2: name release 1.2's final top DEF as RELEASE_1_2_DEF"; exit 2; }
	@mkdir -p $(dir $(PINS_CONFIG))
	{ cat signoff/rach_top.toml; printf '\n[frozen]\nstart = "%s"\nkeep = ["pins", "pin_order", "outline"]\n' \
	  "$(abspath $(RELEASE_1_2_DEF))"; printf 'reason = "%s"\n' \
	  "the top is built again at 625 ps and keeps release 1.2's pins and outline"; } > $(PINS_CONFIG)
	signoff run $(PINS_CONFIG) --only frozen --out $(BUILD)/signoff/pins_1_2 -j 4

# SIGN-OFF
# Rebuilds every level to GDS and writes the hand-off folder, then runs the sign-off command on the partition and
# then the top (one whole run at a time, since each needs up to 36 GB), then the own checks. Every step runs even
# after a failure; the target fails at the end if any step failed, and each failure is the next work.
# SIGNOFF_RUN names the run as runs/ does (signoff-4), and the manifest gives it for both layouts. Without a
# name the run is named after the commit, signoff- and its first 12 hexadecimal digits (signoff-local outside a
# Git checkout); an empty name given on the command line is refused. SIGNOFF_ARGS
# passes options to both sign-off runs, such as --record after a change that moves the figures. The manifest is
# written first and refuses a tree that differs from its commit, because --record rewrites runs/signoff.csv,
# which is committed after the run. Flat timing, the flat IR check and the targets read the sign-off runs'
# layouts, parasitics and power.
SIGNOFF_RUN ?= signoff-$(or $(shell git rev-parse --short=12 HEAD 2>/dev/null),local)
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := \
	"$(MAKE) part-final part-abstract" \
	"$(MAKE) top-final top-gds" \
	"$(MAKE) handoff-views HANDOFF_RELEASE=1 HANDOFF_PART_RUN=$(SIGNOFF_RUN) HANDOFF_TOP_RUN=$(SIGNOFF_RUN)" \
	"signoff run signoff/rach_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	"signoff run signoff/rach_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	"$(MAKE) flat-timing FLAT_SOURCE=signoff" \
	"$(MAKE) ir-flat" \
	"$(MAKE) ir-flat-bad" \
	"$(MAKE) targets" \
	"$(MAKE) power-units power-units-bad" \
	"$(MAKE) bench-680 bench-680-bad" \
	"$(MAKE) bench-skid bench-skid-bad" \
	"$(MAKE) scan-part scan-top" \
	"$(MAKE) scan-ports scan-ports-bad" \
	"$(MAKE) eq-part eq-top eq-top-bad" \
	"scripts/xcheck.sh"

.PHONY: signoff
signoff:
	@test -n "$(SIGNOFF_RUN)" || { echo "make signoff: name the run, such as SIGNOFF_RUN=signoff-4"; exit 2; }
	@echo "== run $(SIGNOFF_RUN)"
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; sh -c "$$step" || { echo "FAILED: $$step"; failed=1; }; \
	done; exit $$failed
