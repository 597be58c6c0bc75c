TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_ROOT

export PLATFORM = asap7
export DESIGN_NAME = pimc_top
export DESIGN_NICKNAME = pimc_top

# sources
export TOP_RTL ?= $(TOP_ROOT)/rtl
export VERILOG_FILES ?= $(shell python3 $(TOP_ROOT)/flow/pimc_top/spine_rtl.py --rtl $(TOP_RTL) \
  --stub $(WORK_HOME)/objects/asap7/pimc_top/base/pimc_branch_stub.sv)
export SDC_FILE = $(TOP_ROOT)/constraints/pimc_top.sdc
export TOP_SDC := $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# ABC's area script maps for delay, and the basis multipliers need it at 904.2 ps
export ABC_AREA = 1

# partition views
export BRANCH_RESULTS ?= $(TOP_ROOT)/build/flow/results/asap7/pimc_branch/repair
export BRANCH_LEF ?= $(BRANCH_RESULTS)/pimc_branch.lef
export BRANCH_LIB_SLOW ?= $(BRANCH_RESULTS)/pimc_branch_slow.lib
export BRANCH_LIB_FAST ?= $(BRANCH_RESULTS)/pimc_branch_fast.lib
export ADDITIONAL_LEFS = $(BRANCH_LEF)
# the partition's own layout goes into the top's GDS
export ADDITIONAL_GDS = $(BRANCH_RESULTS)/6_final.gds

# synthesis needs the partition only as a black box, so the netlist can be made before its views
# exist. Every later stage reads the views through the lists above and below, and stops without them.
export SYNTH_BLACKBOXES = pimc_branch
export ADDITIONAL_LIBS = $(wildcard $(BRANCH_LIB_SLOW))

# flavours and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BRANCH_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BRANCH_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/common/set_rc.tcl

# floorplan, from flow/pimc_top/floorplan.py
export TOP_PLAN_DIR ?= $(WORK_HOME)/objects/asap7/pimc_top/base/plan
-include $(TOP_PLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/pimc_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/pimc_top/macros.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/pimc_top/scan_swap.tcl
export PDN_TCL = $(TOP_ROOT)/flow/pimc_top/pdn.tcl

# routing layers, M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/pimc_top/global_place_done.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Buffers every 60 um along the tree's long branches. The spine is a column about 95 um wide and
# 330 um tall, and without them the tree's upper nets carried 85 to 166 ps of slew at SS over
# branches up to 158 um long; the leaf split (flow/pimc_top/post_cts.tcl) then cut those nets and
# put the copies at the centres of their halves, so that the south branch ran 38 um north and back,
# and the receive registers at the south edge arrived up to 71 ps after the clock's mean. On top
# trial 2's placement, with this and the split kept to leaf nets, the port registers read 42.2 ps
# from the mean at worst after the tree (placement parasitics, none of 431 beyond 45.2 ps), against
# 84.6 ps (229 beyond) before, with 440 tree buffers against 509.
export CTS_BUF_DISTANCE = 60
# hold margin of 15 ps: the first routed top (on the first partition views) missed hold by 1.6 ps
# at FF on a scan input with 10
export HOLD_SLACK_MARGIN = 15
# repair aims 20% under the slew and load limits, since extracted wires come out longer than the
# estimate (the first routed top had a 357 ps transition on a receive-path net)
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_ROOT)/flow/pimc_top/cts_detach.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/pimc_top/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/pimc_top/grt_balance.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/pimc_top/final_report.tcl
