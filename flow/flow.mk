# set once, before any include changes the list of makefiles
ifeq ($(origin PROJECT_ROOT),undefined)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_HOME ?= /opt/orfs/flow

include $(PROJECT_ROOT)/flow/common/mend.mk

BRANCH_CONFIG := $(PROJECT_ROOT)/flow/pimc_branch/config.mk
BRANCH_WORK ?= $(PROJECT_ROOT)/build/flow
# runs repeat exactly only at one thread count, and the ECO's [frozen] table names the frozen
# database's cells, so the partition's flow keeps one. Nothing runs beside the partition's flow in
# make signoff, so it takes 14 of the 15 cores: at 8, rebuild 2 took 4 h 48 min to its views.
BRANCH_CORES ?= 14
BRANCH_RESULTS = $(BRANCH_WORK)/results/asap7/pimc_branch/base

# the platform sets DONT_USE_CELLS over the design's, so it goes on the command line. DFFHQx4 has
# no scan twin, and clock gates come from the RTL only.
BRANCH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

BRANCH_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BRANCH_CONFIG) WORK_HOME=$(BRANCH_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(BRANCH_CORES) DONT_USE_CELLS="$(BRANCH_DONT_USE)"

.PHONY: branch-synth branch-floorplan branch-place branch-cts branch-route branch-final branch-views branch-check branch-image \
	branch-timing branch-placed-odb

# Content stamps of each group's inputs (flow/common/stage_stamp.py): the flow's make compares dates
# only, so a changed input cleans the stages that read it before they run again.
STAGE_STAMP = python3 $(PROJECT_ROOT)/flow/common/stage_stamp.py
BRANCH_STAMPS = $(BRANCH_WORK)/stamps/pimc_branch
# only the partition's own sources, so that a change in the spine's RTL leaves it standing
BRANCH_SYNTH_INPUTS = $(shell python3 $(PROJECT_ROOT)/flow/common/rtl_files.py pimc_branch --rtl $(PROJECT_ROOT)/rtl) \
	$(PROJECT_ROOT)/constraints/pimc_branch.sdc $(BRANCH_CONFIG) $(PROJECT_ROOT)/flow/pimc_branch/register_arrays.tcl \
	$(PROJECT_ROOT)/flow/common/rtl_files.py $(PROJECT_ROOT)/flow/flow.mk
# the files that the flow reads, not whole folders: a new subfolder (a later stage's scripts) must
# not clean a finished run
# The route repair's and the views' scripts are inputs of those later stages alone (below), so a
# change in them leaves the routed base run standing.
BRANCH_FLOW_INPUTS = $(filter-out $(PROJECT_ROOT)/flow/pimc_branch/route_repair.tcl $(PROJECT_ROOT)/flow/pimc_branch/route_repair_hook.tcl \
	$(PROJECT_ROOT)/flow/pimc_branch/views.tcl, \
	$(wildcard $(PROJECT_ROOT)/flow/pimc_branch/*.tcl $(PROJECT_ROOT)/flow/pimc_branch/*.py \
	$(PROJECT_ROOT)/flow/pimc_branch/*.mk $(PROJECT_ROOT)/flow/common/*.tcl $(PROJECT_ROOT)/flow/common/*.py)) \
	$(PROJECT_ROOT)/constraints/pimc_branch.sdc $(PROJECT_ROOT)/flow/flow.mk

branch-synth:
	$(STAGE_STAMP) --stamp $(BRANCH_STAMPS).synth --inputs $(BRANCH_SYNTH_INPUTS) || \
		{ $(BRANCH_MAKE) clean_all && $(STAGE_STAMP) --stamp $(BRANCH_STAMPS).synth --inputs $(BRANCH_SYNTH_INPUTS) --record; }
	$(BRANCH_MAKE) synth

branch-floorplan: branch-synth
	$(STAGE_STAMP) --stamp $(BRANCH_STAMPS).flow --inputs $(BRANCH_FLOW_INPUTS) || \
		{ $(BRANCH_MAKE) clean_floorplan clean_place clean_cts clean_route clean_finish && \
		rm -f $(BRANCH_RESULTS)/pimc_branch.lef $(BRANCH_RESULTS)/pimc_branch_*.lib $(BRANCH_RESULTS)/pimc_branch_*.clock && \
		$(STAGE_STAMP) --stamp $(BRANCH_STAMPS).flow --inputs $(BRANCH_FLOW_INPUTS) --record; }
	$(BRANCH_MAKE) floorplan

# CI stops after global placement, which is stitched and judged by check_floorplan.py
branch-place: branch-floorplan
	$(BRANCH_MAKE) 3_3_place_gp

branch-cts: branch-place
	$(BRANCH_MAKE) cts

branch-route: branch-cts
	$(BRANCH_MAKE) route

branch-check: branch-place
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py \
		--floorplan $(BRANCH_RESULTS)/2_1_floorplan.odb \
		--placed $(BRANCH_RESULTS)/3_3_place_gp.odb \
		--config $(BRANCH_CONFIG) --flow-mk $(PROJECT_ROOT)/flow/flow.mk

branch-placed-odb:
	@echo $(BRANCH_RESULTS)/3_3_place_gp.odb

BRANCH_DUMP = $(BRANCH_WORK)/reports/asap7/pimc_branch/base/3_3_place_gp.dump

branch-image: branch-place
	mkdir -p $(PROJECT_ROOT)/runs
	DUMP_ODB=$(BRANCH_RESULTS)/3_3_place_gp.odb DUMP_OUT=$(BRANCH_DUMP) \
		openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/common/dump_layout.tcl
	python3 $(PROJECT_ROOT)/flow/common/place_image.py $(BRANCH_DUMP) $(PROJECT_ROOT)/runs/pimc_branch_place.png

# timing of the placed database at both corners, worst paths by unit
branch-timing:
	$(BRANCH_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl \
		REPORT_ODB=3_3_place_gp.odb REPORT_SDC=2_floorplan.sdc RUN_LOG_NAME_STEM=3_3_timing

branch-final: branch-route
	$(BRANCH_MAKE) finish

# route repair on the routed base run (flow/pimc_branch/route_repair.tcl): the repair variant's
# 5_route, then its own finish stage and GDS. Its results are the partition's final ones. It reads
# the base run's 5_route.odb only, so the base run's own finish stage (9 min) is not run before it.
BRANCH_REPAIR = $(BRANCH_WORK)/results/asap7/pimc_branch/repair
BRANCH_REPAIR_INPUTS = $(PROJECT_ROOT)/flow/pimc_branch/route_repair.tcl $(PROJECT_ROOT)/flow/pimc_branch/route_repair_hook.tcl \
	$(PROJECT_ROOT)/flow/pimc_branch/sram_gates.tcl $(PROJECT_ROOT)/constraints/pimc_branch.sdc \
	$(wildcard $(PROJECT_ROOT)/flow/pimc_branch/held_route/*) $(PROJECT_ROOT)/flow/common/mend.mk \
	$(PROJECT_ROOT)/flow/flow.mk $(BRANCH_RESULTS)/5_route.odb

.PHONY: branch-repair branch-repair-run branch-views-run
branch-repair: branch-route
	{ $(STAGE_STAMP) --stamp $(BRANCH_STAMPS).repair --inputs $(BRANCH_REPAIR_INPUTS) && \
		test -f $(BRANCH_REPAIR)/6_final.gds; } || \
		{ $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile branch-repair-run && \
		$(STAGE_STAMP) --stamp $(BRANCH_STAMPS).repair --inputs $(BRANCH_REPAIR_INPUTS) --record; }

# REPAIR_PORT_HOLD_MARGIN: input-port hold with room for the routing that follows
# (constraints/pimc_branch.sdc). A held route that stops, or markers that stand after its mending
# (flow/common/mend.mk), send the stage to a run that routes every net (ROUTE_REPAIR_FULL=1).
BRANCH_REPAIR_ARGS = RUN_SCRIPT=$(PROJECT_ROOT)/flow/pimc_branch/route_repair.tcl REPAIR_RESULTS=$(BRANCH_REPAIR) \
	REPAIR_INPUT=$(BRANCH_RESULTS)/5_route.odb REPAIR_SDC=$(PROJECT_ROOT)/constraints/pimc_branch.sdc \
	REPAIR_OUTPUT=$(BRANCH_REPAIR)/5_route.odb REPAIR_OUTPUT_SDC=$(BRANCH_REPAIR)/5_route.sdc \
	REPAIR_HOOK=$(PROJECT_ROOT)/flow/pimc_branch/route_repair_hook.tcl REPAIR_PORT_HOLD_MARGIN=7
branch-repair-run:
	rm -rf $(BRANCH_REPAIR) $(BRANCH_WORK)/logs/asap7/pimc_branch/repair $(BRANCH_WORK)/reports/asap7/pimc_branch/repair
	mkdir -p $(BRANCH_REPAIR)
	{ $(BRANCH_MAKE) run $(BRANCH_REPAIR_ARGS) RUN_LOG_NAME_STEM=5_4_route_repair && \
		{ $(call held_mend,$(BRANCH_MAKE) MEND_STRICT=1,$(BRANCH_REPAIR)/5_route.odb,$(BRANCH_REPAIR),repair,5_5_route_mend); }; } || \
		$(BRANCH_MAKE) run $(BRANCH_REPAIR_ARGS) ROUTE_REPAIR_FULL=1 RUN_LOG_NAME_STEM=5_4_route_repair_full
	$(BRANCH_MAKE) FLOW_VARIANT=repair do-finish
	$(BRANCH_MAKE) FLOW_VARIANT=repair do-gds

# timing models at each corner in a session of its own, and the abstract, of the repair variant;
# the three sessions run side by side, and any that fails fails the step
branch-views: branch-repair
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile branch-views-run

branch-views-run:
	pids=""; \
	for corner in slow typical fast; do \
		$(BRANCH_MAKE) FLOW_VARIANT=repair run RUN_SCRIPT=$(PROJECT_ROOT)/flow/pimc_branch/views.tcl \
			VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=7_views_$$corner & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
