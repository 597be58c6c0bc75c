TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT ?= $(abspath $(TOP_MK_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow

include $(TOP_ROOT)/flow/common/mend.mk

TOP_CONFIG := $(TOP_ROOT)/flow/pimc_top/config.mk
TOP_WORK ?= $(TOP_ROOT)/build/flow
TOP_CORES ?= 4
TOP_RESULTS = $(TOP_WORK)/results/asap7/pimc_top/base
TOP_PLAN = $(TOP_WORK)/objects/asap7/pimc_top/base/plan
TOP_BRANCH_VIEWS ?= $(TOP_WORK)/results/asap7/pimc_branch/repair

# the platform sets DONT_USE_CELLS over the design's, so it goes on the command line. DFFHQx4 has
# no scan twin, and clock gates come from the RTL only.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

TOP_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) BRANCH_RESULTS=$(TOP_BRANCH_VIEWS) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-plan top-floorplan top-place top-image top-early-input

# the netlist alone, which needs no partition views
# content stamps, as flow/flow.mk: the partition's views are inputs of every stage after synthesis
TOP_STAGE_STAMP = python3 $(TOP_ROOT)/flow/common/stage_stamp.py
TOP_STAMPS = $(TOP_WORK)/stamps/pimc_top
TOP_SYNTH_INPUTS = $(TOP_ROOT)/rtl $(TOP_ROOT)/constraints/pimc_top.sdc $(TOP_CONFIG) \
	$(TOP_ROOT)/flow/pimc_top/spine_rtl.py $(TOP_ROOT)/flow/top.mk
TOP_FLOW_INPUTS = $(wildcard $(TOP_ROOT)/flow/pimc_top/*.tcl $(TOP_ROOT)/flow/pimc_top/*.py $(TOP_ROOT)/flow/pimc_top/*.mk \
	$(TOP_ROOT)/flow/common/*.tcl $(TOP_ROOT)/flow/common/*.py) $(TOP_ROOT)/constraints/pimc_top.sdc \
	$(TOP_ROOT)/flow/pimc_branch/route_repair.tcl $(wildcard $(TOP_ROOT)/flow/pimc_branch/held_route/*) \
	$(TOP_ROOT)/flow/common/mend.mk \
	$(TOP_ROOT)/flow/top.mk $(TOP_BRANCH_VIEWS)/pimc_branch.lef $(TOP_BRANCH_VIEWS)/pimc_branch_slow.lib \
	$(TOP_BRANCH_VIEWS)/pimc_branch_typical.lib $(TOP_BRANCH_VIEWS)/pimc_branch_fast.lib \
	$(TOP_BRANCH_VIEWS)/pimc_branch_slow.clock

top-synth:
	$(TOP_STAGE_STAMP) --stamp $(TOP_STAMPS).synth --inputs $(TOP_SYNTH_INPUTS) || \
		{ $(TOP_MAKE) clean_all && $(TOP_STAGE_STAMP) --stamp $(TOP_STAMPS).synth --inputs $(TOP_SYNTH_INPUTS) --record; }
	$(TOP_MAKE) $(TOP_RESULTS)/1_2_yosys.v

# what CI's early sign-off reads at this level
top-early-input:
	@echo $(TOP_RESULTS)/1_2_yosys.v

# die, partitions, channels, pins and grid geometry, from the partition's abstract and the spine's area
top-plan: top-synth
	python3 $(TOP_ROOT)/flow/pimc_top/floorplan.py \
		--branch-lef $(TOP_BRANCH_VIEWS)/pimc_branch.lef \
		--synth-stat $(TOP_WORK)/reports/asap7/pimc_top/base/synth_stat.txt \
		--netlist $(TOP_RESULTS)/1_2_yosys.v \
		--out $(TOP_PLAN)

# ORFS does not see the plan, so a floorplan older than it is removed first
top-floorplan: top-plan
	$(TOP_STAGE_STAMP) --stamp $(TOP_STAMPS).flow --inputs $(TOP_FLOW_INPUTS) || \
		{ $(TOP_MAKE) clean_floorplan clean_place clean_cts clean_route clean_finish && \
		$(TOP_STAGE_STAMP) --stamp $(TOP_STAMPS).flow --inputs $(TOP_FLOW_INPUTS) --record; }
	if [ $(TOP_PLAN)/floorplan.tcl -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then $(TOP_MAKE) clean_floorplan; fi
	$(TOP_MAKE) floorplan

top-place: top-floorplan
	$(TOP_MAKE) place
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/pimc_top/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

top-image: top-place
	mkdir -p $(TOP_ROOT)/runs
	DUMP_ODB=$(TOP_RESULTS)/3_place.odb DUMP_OUT=$(TOP_WORK)/reports/asap7/pimc_top/base/3_place.dump \
		openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/common/dump_layout.tcl
	python3 $(TOP_ROOT)/flow/common/place_image.py $(TOP_WORK)/reports/asap7/pimc_top/base/3_place.dump \
		$(TOP_ROOT)/runs/pimc_top_place.png

.PHONY: top-cts top-route

top-cts: top-place
	$(TOP_MAKE) cts

# The detailed route's database is repaired on its extracted routing (flow/pimc_branch/route_repair.tcl
# with the top's hook) and written again before the fill; the stamp file, newer than the database,
# marks it done. The repair's nets are routed around the others' held wiring, with mending and, if
# that fails, a full route as the fallback. TOP_REPAIR_ROUTE=full routes every net again from the
# kept guides (ROUTE_REPAIR_FULL=1) at once; it was clean in top trials 3 and 4, and the held route
# was clean in trial 4 too (runs/top_trials_3_4.rst).
TOP_REPAIR_ROUTE ?= held
TOP_ROUTE_REPAIRED = $(TOP_RESULTS)/5_2_route.repaired
TOP_REPAIR_ARGS = RUN_SCRIPT=$(TOP_ROOT)/flow/pimc_branch/route_repair.tcl \
	REPAIR_RESULTS=$(TOP_WORK)/reports/asap7/pimc_top/base REPAIR_INPUT=$(TOP_RESULTS)/5_2_route.odb \
	REPAIR_SDC=$(TOP_ROOT)/constraints/pimc_top.sdc REPAIR_OUTPUT=$(TOP_RESULTS)/5_2_route.odb \
	REPAIR_HOOK=$(TOP_ROOT)/flow/pimc_top/route_repair_hook.tcl
top-route: top-cts
	$(TOP_MAKE) $(TOP_RESULTS)/5_2_route.odb
	if [ ! $(TOP_ROUTE_REPAIRED) -nt $(TOP_RESULTS)/5_2_route.odb ]; then \
		cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_unrepaired.odb && \
		if [ "$(TOP_REPAIR_ROUTE)" = held ]; then \
		{ { $(TOP_MAKE) run $(TOP_REPAIR_ARGS) RUN_LOG_NAME_STEM=5_2_route_repair && \
		{ $(call held_mend,$(TOP_MAKE) MEND_STRICT=1,$(TOP_RESULTS)/5_2_route.odb,$(TOP_WORK)/reports/asap7/pimc_top/base,repair,5_2_route_mend); }; } || \
		{ cp $(TOP_RESULTS)/5_2_route_unrepaired.odb $(TOP_RESULTS)/5_2_route.odb && \
		$(TOP_MAKE) run $(TOP_REPAIR_ARGS) ROUTE_REPAIR_FULL=1 RUN_LOG_NAME_STEM=5_2_route_repair_full; }; }; \
		else $(TOP_MAKE) run $(TOP_REPAIR_ARGS) ROUTE_REPAIR_FULL=1 RUN_LOG_NAME_STEM=5_2_route_repair_full; fi && \
		touch $(TOP_ROUTE_REPAIRED); fi
	$(TOP_MAKE) route

.PHONY: top-final
top-final: top-route
	$(TOP_MAKE) finish

# signoff's bump model of the top's supply, from the final database's M9 straps
.PHONY: top-bumps
top-bumps:
	BUMP_ODB=$(TOP_RESULTS)/6_final.odb BUMP_OUT=$(TOP_ROOT)/signoff/pimc_top_bumps.toml \
		openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/bump_sources/bump_sources.tcl
