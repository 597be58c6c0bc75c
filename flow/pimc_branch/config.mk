export DESIGN_NAME = pimc_branch
export DESIGN_NICKNAME = pimc_branch
export PLATFORM = asap7

BRANCH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(BRANCH_DIR)/../..)
export BRANCH_DIR
export BRANCH_RTL ?= $(PROJECT_ROOT)/rtl

# synthesis
export VERILOG_FILES = $(shell python3 $(PROJECT_ROOT)/flow/common/rtl_files.py pimc_branch --rtl $(BRANCH_RTL))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(BRANCH_DIR)/register_arrays.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/pimc_branch.sdc
export BRANCH_SDC := $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export CORNER = WC

# every unit keeps its instance name, for the band queries and the timing report
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# no adder map and no ABC pass inside synth: the stock full-adder chains are too slow for the
# multipliers at this period
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# flavours
# RVT is the base. LVT serves the clock buffers and gates (the tree has 250 ps of insertion at SS)
# and is open to repair on critical paths.
export ASAP7_USE_VT = RVT LVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/set_rc.tcl

# floorplan
export FLOORPLAN_UTILIZATION = 54
# The outline is fixed from the RTL freeze on: the frozen netlist's at 54%. A netlist synthesized
# since (96,033 cells against 97,722) gave 163.728 x 164.160 um, and its pins then met the M6
# straps at the edge (38 router markers left).
export FLOORPLAN_OUTLINE = 163.296 166.320
export PRE_FLOORPLAN_TCL = $(BRANCH_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BRANCH_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BRANCH_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BRANCH_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BRANCH_DIR)/keepouts.tcl
export PDN_TCL = $(BRANCH_DIR)/pdn.tcl
export POST_PDN_TCL = $(BRANCH_DIR)/supply_pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.64
export PRE_GLOBAL_PLACE_TCL = $(BRANCH_DIR)/bands.tcl
export POST_GLOBAL_PLACE_TCL = $(BRANCH_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(BRANCH_DIR)/release_keepouts.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# leaf clusters of up to 40 sinks across 80 um: one tree level fewer than the stock 20 and 50.
# On the placed database the latest flop came at 380 ps against 393 ps, the median at 345 against
# 369 ps (placement parasitics, SS).
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 80
export HOLD_SLACK_MARGIN = 10
# repair aims 20% under the slew and load limits, since the extracted wires come out longer than
# the estimate (25 nets in the regressor missed 320 ps by up to 20 ps with no margin)
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BRANCH_DIR)/post_cts.tcl
