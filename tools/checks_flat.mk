# FLAT TIMING AND TARGETS
# Flat timing of both levels and the targets that sign-off does not measure
FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 4
FINAL_FILES := $(foreach level,$(PART) $(TOP),$(level)/6_final.v $(level)/6_final.spef $(level)/6_final.def)

# The flow's final files once both levels have them, the placed stage until then
FLAT_SOURCE ?= $(if $(filter 6,$(words $(wildcard $(FINAL_FILES)))),final,3_place)
TARGETS_STAGE ?= $(if $(filter final,$(FLAT_SOURCE)),6_final,3_place)

.PHONY: flat-timing targets checks-flat-bad

flat-timing:
	FLAT_SOURCE=$(FLAT_SOURCE) FLAT_THREADS=$(FLAT_THREADS) BUILD=$(BUILD) tools/flat_timing.sh $(FLAT_DIR)/$(FLAT_SOURCE)

# The partition's layout view is the one that the top was placed with.
targets:
	TARGETS_PART_DEF=$(PART)/$(TARGETS_STAGE).def TARGETS_TOP_DEF=$(TOP)/$(TARGETS_STAGE).def \
	TARGETS_PART_LEF=$(PART_VIEW_DIR)/rach_part.lef BUILD=$(BUILD) python3 scripts/check_targets.py

# FAILING INPUTS
checks-flat-bad:
	FLAT_THREADS=$(FLAT_THREADS) tests/flat_timing_bad.sh
	tests/check_targets_bad.sh
