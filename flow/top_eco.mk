TOP_ECO_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ECO_ROOT ?= $(abspath $(TOP_ECO_MK_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow

# The partition's ECO keeps its outline, pins and abstract, so the top's database stays as frozen.
# Only the top's GDS is merged again, with the ECO partition's layout in place of the frozen one.
TOP_ECO_WORK ?= $(TOP_ECO_ROOT)/build/flow
TOP_ECO_FROZEN = $(TOP_ECO_WORK)/results/asap7/pimc_top/base
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/pimc_top/eco
TOP_ECO_BRANCH ?= $(TOP_ECO_ROOT)/build/eco/flow/results/asap7/pimc_branch/eco
TOP_ECO_CORES ?= 4

TOP_ECO_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ECO_ROOT)/flow/pimc_top/config.mk WORK_HOME=$(TOP_ECO_WORK) \
	BRANCH_RESULTS=$(TOP_ECO_BRANCH) NUM_CORES=$(TOP_ECO_CORES) FLOW_VARIANT=eco \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*"

TOP_ECO_COPIES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
TOP_ECO_INPUTS = $(addprefix $(TOP_ECO_FROZEN)/,$(TOP_ECO_COPIES)) $(TOP_ECO_BRANCH)/6_final.gds \
	$(TOP_ECO_BRANCH)/pimc_branch.lef $(TOP_ECO_ROOT)/flow/top_eco.mk
TOP_ECO_STAMP = python3 $(TOP_ECO_ROOT)/flow/common/stage_stamp.py --stamp $(TOP_ECO_WORK)/stamps/pimc_top.eco

.PHONY: top-eco
top-eco:
	{ $(TOP_ECO_STAMP) --inputs $(TOP_ECO_INPUTS) && test -f $(TOP_ECO_RESULTS)/6_final.gds; } || \
		{ rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) && \
		cp $(addprefix $(TOP_ECO_FROZEN)/,$(TOP_ECO_COPIES)) $(TOP_ECO_RESULTS)/ && \
		$(TOP_ECO_MAKE) do-gds && \
		$(TOP_ECO_STAMP) --inputs $(TOP_ECO_INPUTS) --record; }
