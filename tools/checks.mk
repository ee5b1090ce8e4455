# NETLIST CHECKS
# Scan shift simulation and equivalence with the RTL, on the last netlist of each level's flow
CHECK_THREADS ?= 4
SCAN_DIR := $(BUILD)/scan
EQ_ROOT ?= $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eq
CHECK_STAGES := 3_place 4_cts 5_route 5_1_eco 6_final

.PHONY: checks scan-part scan-top eq-part eq-top eq-top-bad checks-bad

checks: scan-part eq-part scan-top eq-top

# NETLISTS
# A level's netlist is written from its newest stage database, the last stage of its latest flow run,
# without the cells that carry no logic (taps, fill, decaps). The flow's own final netlist keeps its fill
# cells, which the simulator has no model of, so it is not used. The checks never start a flow stage, so
# no stage is a prerequisite, and the netlist is written again on every call.
newest_stage = $(firstword $(shell ls -t $(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(CHECK_STAGES)))) 2>/dev/null))
check_netlist = $(SCAN_DIR)/$(notdir $(1))/netlist.v

PART_CHECK_DB = $(call newest_stage,$(PART))
TOP_CHECK_DB = $(call newest_stage,$(TOP))
PART_CHECK_NETLIST = $(call check_netlist,$(PART))
TOP_CHECK_NETLIST = $(call check_netlist,$(TOP))

$(SCAN_DIR)/rach_part/netlist.v: FORCE
	@test -n "$(PART_CHECK_DB)" || { echo "no stage database in $(PART)"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DB=$(PART_CHECK_DB) NETLIST_OUT=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
		scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1

$(SCAN_DIR)/rach_top/netlist.v: FORCE
	@test -n "$(TOP_CHECK_DB)" || { echo "no stage database in $(TOP)"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DB=$(TOP_CHECK_DB) NETLIST_OUT=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
		scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1

# SCAN SHIFT
# The top's chains 0 to 31 run through the partition's netlist, one copy for each instance.
scan-part: $(PART_CHECK_NETLIST)
	tools/scan.sh rach_part $(SCAN_DIR)/rach_part $(PART_CHECK_NETLIST)

scan-top: $(TOP_CHECK_NETLIST) $(PART_CHECK_NETLIST)
	tools/scan.sh rach_top $(SCAN_DIR)/rach_top $(TOP_CHECK_NETLIST) $(PART_CHECK_NETLIST)

# EQUIVALENCE
# The top's reference reads x at index 15 of the 15-entry result store, which the read pointer never
# reaches after reset, and x as a register's next value where no case item matches and the register
# holds. An x of the top's reference may therefore take any value; with free x the check has no answer.
# The top's run starts from both resets, held for 8 ticks: the two-flop synchronizer, the three trunk stages
# and the end stage of the reset pipeline take 6 before the partitions' synchronous reset holds. From any
# power-up the search for register relations ended without an answer in some runs of the same netlist
# that had passed in others.
TOP_EQ_RESET := rst_n reg_rst_n
TOP_EQ_RESET_CYCLES := 8

# The top's run takes a netlist and the RTL folder that it was built from, by default the netlist of the newest
# top stage and rtl/. Runs side by side need an EQ_ROOT each. The netlist is a prerequisite only
# where it is written here, so no flow stage starts.
TOP_EQ_NETLIST ?= $(TOP_CHECK_NETLIST)
TOP_EQ_RTL ?= rtl
TOP_EQ_SOURCES = $(TOP_EQ_RTL)/rach_pkg.sv $(sort $(filter-out $(TOP_EQ_RTL)/rach_pkg.sv,$(wildcard $(TOP_EQ_RTL)/*.sv)))
eq-part: $(PART_CHECK_NETLIST)
	EQ_ROOT=$(EQ_ROOT) EQ_THREADS=$(CHECK_THREADS) EQ_BUDGET_S=3600 \
		tools/eqcheck.sh rach_part $(PART_CHECK_NETLIST) "$(PART_RTL)" clk

eq-top: $(filter $(TOP_CHECK_NETLIST),$(TOP_EQ_NETLIST))
	EQ_ROOT=$(EQ_ROOT) EQ_THREADS=$(CHECK_THREADS) EQ_BUDGET_S=3600 EQ_GOLDEN_X=dont_care \
		EQ_RESET="$(TOP_EQ_RESET)" EQ_RESET_CYCLES=$(TOP_EQ_RESET_CYCLES) \
		tools/eqcheck.sh rach_top $(TOP_EQ_NETLIST) "$(TOP_EQ_SOURCES)" "clk reg_clk" rach_part

# The top's planted fault inverts the bridge's comparison of the answer toggle with the request toggle, so
# reg_ack rises early on the first register access after reset. It must end as not equivalent within
# its budget, which is ten times what it took on release 1.1's netlist.
TOP_EQ_FAULT_REGISTER := u_reg_bridge.u_answer_sync.stage2
TOP_EQ_BAD_BUDGET_S := 300
eq-top-bad: $(filter $(TOP_CHECK_NETLIST),$(TOP_EQ_NETLIST))
	EQ_THREADS=$(CHECK_THREADS) EQ_BUDGET_S=$(TOP_EQ_BAD_BUDGET_S) EQ_GOLDEN_X=dont_care \
		EQ_RESET="$(TOP_EQ_RESET)" EQ_RESET_CYCLES=$(TOP_EQ_RESET_CYCLES) \
		EQ_FAULT_REGISTER=$(TOP_EQ_FAULT_REGISTER) \
		tools/eq_bad.sh rach_top $(TOP_EQ_NETLIST) "$(TOP_EQ_SOURCES)" "clk reg_clk" rach_part $(EQ_ROOT)/bad/rach_top

# PLANTED FAULTS
checks-bad: $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	EQ_ROOT=$(EQ_ROOT) EQ_THREADS=$(CHECK_THREADS) TOP_EQ_RESET="$(TOP_EQ_RESET)" \
		TOP_EQ_RESET_CYCLES=$(TOP_EQ_RESET_CYCLES) TOP_EQ_FAULT_REGISTER=$(TOP_EQ_FAULT_REGISTER) \
		TOP_EQ_BAD_BUDGET_S=$(TOP_EQ_BAD_BUDGET_S) \
		tools/check_netlist_bad.sh $(PART_CHECK_NETLIST) "$(PART_RTL)" \
		$(TOP_CHECK_NETLIST) "$(TOP_RTL)"
