# SYNTHESIS AND LAYOUT TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

# $(call synthesize,LOG): reads its settings from the SYNTH_* variables of the environment
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# $(call lay_out,SCRIPT,LOG)
lay_out = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# $(call clock_tree_args,SKEW): the tree builder's own bound on skew, which OpenROAD's lacks. Without it the
# builder spends skew on timing.
clock_tree_args = -max_skew $(1)

# $(net_layer_command) LAYER NETS: holds nets to one routing layer, for the top's H-tree. OpenROAD has no
# such command, and the scripts leave the layers to the router without it.
net_layer_command := set_net_routing -layers

# The layout tool's effort for each level's stages, given to every session through EFFORT_COMMAND. The top
# takes the high effort; the partition keeps the default, with which its extracted slack after routing came
# out better at 625 ps (-12.2 ps against -18.9 ps at high effort, which also took 363 um2 more).
part_effort_command :=
top_effort_command := set_effort high

# Both enter the stamps, so a new version reruns the stages that it drives
SYNTH_COMMAND := $(SYNTH_VERSION) threads $(THREADS)
LAYOUT_COMMAND := $(LAYOUT_VERSION) threads $(THREADS) $(part_effort_command) $(top_effort_command)
