# FLAT IR DROP
# Static drop of the assembled block: the partition's cells and supply wiring copied into the top at each
# instance, with the sign-off power tables of both levels.
IR_FLAT_DIR ?= $(BUILD)/ir_flat
IR_FLAT_THREADS ?= 4
IR_FLAT_TOOL ?= $(LAYOUT_TOOL) -exit -no_splash -threads $(IR_FLAT_THREADS)
# The sign-off runs' own layouts, which their power tables describe
IR_FLAT_PART_DEF ?= $(BUILD)/signoff/rach_part/layout/final.def
IR_FLAT_TOP_DEF ?= $(BUILD)/signoff/rach_top/layout/final.def
IR_FLAT_PART_POWER ?= $(BUILD)/signoff/rach_part/power/instances.tsv
IR_FLAT_TOP_POWER ?= $(BUILD)/signoff/rach_top/power/instances.tsv
IR_FLAT_LEFS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
IR_FLAT_ENV = IR_FLAT_TOOL="$(IR_FLAT_TOOL)" IR_FLAT_PART_DEF=$(IR_FLAT_PART_DEF) IR_FLAT_TOP_DEF=$(IR_FLAT_TOP_DEF) \
	IR_FLAT_PART_POWER=$(IR_FLAT_PART_POWER) IR_FLAT_TOP_POWER=$(IR_FLAT_TOP_POWER) IR_FLAT_LEFS="$(IR_FLAT_LEFS)"

.PHONY: ir-flat ir-flat-bad

# The inputs are read where they stand and are no prerequisites, so this never starts a layout stage.
ir-flat:
	@mkdir -p $(IR_FLAT_DIR)
	@rm -f $(IR_FLAT_DIR)/flat.def $(IR_FLAT_DIR)/ir_flat.rpt
	python3 scripts/merge_supply_def.py --top $(IR_FLAT_TOP_DEF) --part $(IR_FLAT_PART_DEF) \
		$(addprefix --lef ,$(IR_FLAT_LEFS)) --out $(IR_FLAT_DIR)/flat.def
	IR_FLAT_DEF=$(IR_FLAT_DIR)/flat.def IR_FLAT_TOP_POWER=$(IR_FLAT_TOP_POWER) IR_FLAT_PART_POWER=$(IR_FLAT_PART_POWER) \
	IR_FLAT_OUT=$(IR_FLAT_DIR) $(IR_FLAT_TOOL) scripts/ir_flat.tcl > $(IR_FLAT_DIR)/ir_flat.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE|ir flat:) ' $(IR_FLAT_DIR)/ir_flat.log; \
	grep -q '^ir flat: [0-9]* passed, 0 failed' $(IR_FLAT_DIR)/ir_flat.log && [ $$status -eq 0 ]

# FAILING INPUTS
ir-flat-bad:
	$(IR_FLAT_ENV) BUILD=$(BUILD) tests/ir_flat_bad.sh
