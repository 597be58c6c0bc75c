SHELL := /bin/bash
ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_ROOT ?= $(abspath $(dir $(ECO_MK))/..)
FLOW_HOME ?= /opt/orfs/flow

ECO_CONFIG := $(ECO_ROOT)/flow/pimc_branch/config.mk
ECO_STAGE_DIR := $(ECO_ROOT)/flow/pimc_branch/eco_stage
ECO_HELD_ROUTE := $(wildcard $(ECO_ROOT)/flow/pimc_branch/held_route/*) $(ECO_ROOT)/flow/common/mend.mk
include $(ECO_ROOT)/flow/common/mend.mk
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_WORK = $(ECO_BUILD)/flow
# eight threads: with every net routed again, the detailed route is the partition's whole route, and
# make signoff runs the stage beside the top's flow, which takes eight (scripts/signoff_all.sh)
ECO_CORES = 8
# every net routed again from its guides after the edit (flow/pimc_branch/eco_stage/eco.tcl); 0 routes
# the changed nets alone around the others' held wiring
ECO_ROUTE_FULL ?= 1
# density of the global placement that spreads the new cells (flow/pimc_branch/eco_stage/eco.tcl);
# empty keeps the cells in their bins
ECO_PLACE_DENSITY ?= 0.3
# the buffer between a frozen net and the new cells that read it (flow/pimc_branch/eco_stage/eco.tcl)
ECO_ISOLATION_BUFFER ?= BUFx2_ASAP7_75t_R
# a frozen gate whose net reaches this many new cells is copied for them (flow/pimc_branch/eco_stage/eco.tcl)
ECO_CLONE_FANOUT ?= 64
# the frozen clock gate beside which the new gate sits and whose clock and subtree's shape it takes
ECO_GATE_TWIN ?= u_adapt/u_weight_gate/u_icg
# 1 ends the route step after its global route, for a trial of the placement
ECO_GRT_ONLY ?= 0

# the patches, in the order of eco/README.rst
ECO_PATCHES = $(ECO_ROOT)/eco/model.patch $(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/eco/tests.patch

# the frozen partition: the route repair's final results and views
ECO_FROZEN ?= $(ECO_ROOT)/build/flow/results/asap7/pimc_branch/repair
ECO_FROZEN_LEF ?= $(ECO_FROZEN)/pimc_branch.lef
ECO_SYNTH = $(ECO_WORK)/results/asap7/pimc_branch/eco_synth
ECO_RESULTS = $(ECO_WORK)/results/asap7/pimc_branch/eco

# the platform sets DONT_USE_CELLS over the design's, so it goes on the command line, as in flow.mk
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

ECO_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(ECO_WORK) PROJECT_ROOT=$(ECO_ROOT) \
	BRANCH_RTL=$(ECO_SOURCE)/rtl NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(ECO_DONT_USE)"

# Each step is redone when the content of what it reads has changed (flow/common/stage_stamp.py), or
# when its last output is missing. A step that is redone makes the next ones stale through its
# outputs.
ECO_STAMP = python3 $(ECO_ROOT)/flow/common/stage_stamp.py
ECO_STAMPS = $(ECO_BUILD)/stamps/pimc_branch_eco
ECO_STEP = { $(ECO_STAMP) --stamp $(ECO_STAMPS).$(1) --inputs $(2) && test -f $(3); } || \
	{ $(MAKE) --no-print-directory -f $(ECO_MK) $(4) && $(ECO_STAMP) --stamp $(ECO_STAMPS).$(1) --inputs $(2) --record; }

ECO_SOURCE_INPUTS = $(ECO_ROOT)/rtl $(ECO_ROOT)/model $(ECO_ROOT)/tests $(ECO_ROOT)/tb $(ECO_PATCHES) \
	$(ECO_ROOT)/designs/pimc_branch.json $(ECO_STAGE_DIR)/design.py
ECO_SYNTH_INPUTS = $(ECO_SOURCE)/rtl $(ECO_CONFIG) $(ECO_ROOT)/constraints/pimc_branch.sdc \
	$(ECO_ROOT)/flow/pimc_branch/register_arrays.tcl $(ECO_ROOT)/flow/common/rtl_files.py \
	$(ECO_STAGE_DIR)/flat_netlist.tcl
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_PLAN_INPUTS = $(ECO_SYNTH)/eco_synth_flat.v $(ECO_FROZEN)/6_final.v $(ECO_STAGE_DIR)/cones.py
ECO_ROUTE_INPUTS = $(ECO_RESULTS)/eco_plan.tcl $(ECO_FROZEN)/6_final.odb $(ECO_STAGE_DIR)/eco.tcl \
	$(ECO_STAGE_DIR)/eco_procs.tcl $(ECO_HELD_ROUTE) $(ECO_ROOT)/constraints/pimc_branch.sdc $(ECO_CONFIG) $(ECO_MK)
ECO_REPAIR_INPUTS = $(ECO_RESULTS)/eco_routed.odb $(ECO_RESULTS)/eco_routed.spef $(ECO_STAGE_DIR)/eco_repair.tcl \
	$(ECO_STAGE_DIR)/eco_procs.tcl $(ECO_HELD_ROUTE)
ECO_FINAL_INPUTS = $(ECO_RESULTS)/eco_repaired.odb $(ECO_STAGE_DIR)/eco_final.tcl $(ECO_STAGE_DIR)/eco_procs.tcl
ECO_PROVE_INPUTS = $(ECO_RESULTS)/6_final.v $(ECO_SYNTH)/eco_synth_flat.v $(ECO_RESULTS)/eco_cones.json \
	$(ECO_STAGE_DIR)/cones.py
ECO_VIEWS_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_ROOT)/flow/pimc_branch/views.tcl \
	$(ECO_ROOT)/constraints/pimc_branch.sdc

.PHONY: eco eco-source eco-synth eco-plan eco-route eco-repair eco-final eco-prove eco-views eco-abstract-check \
	eco-except eco-source-run eco-plan-run eco-route-run eco-repair-run eco-final-run eco-prove-run eco-views-run

eco: eco-views eco-abstract-check

# The frozen tree stays as it is: the patches go to a copy of the sources, with a design file for it.

eco-source:
	$(call ECO_STEP,source,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE)/designs/pimc_branch.json,eco-source-run)

eco-source-run:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/designs
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/model $(ECO_ROOT)/tests $(ECO_ROOT)/tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || \
			{ echo "eco-source: $$patch does not apply"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	python3 $(ECO_STAGE_DIR)/design.py --root $(ECO_ROOT) --source $(ECO_SOURCE) --out $(ECO_SOURCE)/designs

# the partition's synthesis on the patched copy, then a flat netlist with the flow's instance names
# The flow's own make goes by file dates, and eco-source writes the copy anew, so the synthesis is
# started only when the stamp is stale or a result is missing.
eco-synth: eco-source
	{ $(ECO_STAMP) --stamp $(ECO_STAMPS).synth --inputs $(ECO_SYNTH_INPUTS) && test -f $(ECO_SYNTH)/1_2_yosys.v && \
		test -f $(ECO_SYNTH)/eco_synth_flat.v; } || \
		{ $(ECO_MAKE) FLOW_VARIANT=eco_synth clean_synth && rm -f $(ECO_SYNTH)/eco_synth_flat.v && \
		$(ECO_MAKE) FLOW_VARIANT=eco_synth synth && \
		$(ECO_MAKE) FLOW_VARIANT=eco_synth run RUN_SCRIPT=$(ECO_STAGE_DIR)/flat_netlist.tcl \
			FLAT_NETLIST=$(ECO_SYNTH)/eco_synth_flat.v RUN_LOG_NAME_STEM=1_4_flat_netlist && \
		$(ECO_STAMP) --stamp $(ECO_STAMPS).synth --inputs $(ECO_SYNTH_INPUTS) --record; }

# the changed registers' cones, and the cells to copy
eco-plan: eco-synth
	$(call ECO_STEP,plan,$(ECO_PLAN_INPUTS),$(ECO_RESULTS)/eco_plan.tcl,eco-plan-run)

eco-plan-run:
	rm -rf $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/pimc_branch/eco
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/pimc_branch/eco
	python3 $(ECO_STAGE_DIR)/cones.py plan --frozen $(ECO_FROZEN)/6_final.v --new $(ECO_SYNTH)/eco_synth_flat.v \
		--liberty $(ECO_LIBERTY) --out $(ECO_RESULTS) 2>&1 | tee $(ECO_WORK)/logs/asap7/pimc_branch/eco/6_eco_plan.log; \
		test $${PIPESTATUS[0]} -eq 0

# the edit of the frozen database, its placement and route; then the repair; then the final results
# and the GDS, each in a session of its own
eco-route: eco-plan
	$(call ECO_STEP,route,$(ECO_ROUTE_INPUTS),$(ECO_RESULTS)/eco_routed.odb,eco-route-run)

eco-route-run:
	rm -f $(ECO_RESULTS)/eco_routed.odb
	$(ECO_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_STAGE_DIR)/eco.tcl ECO_FROZEN=$(ECO_FROZEN) \
		ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl ECO_ROUTE_FULL=$(ECO_ROUTE_FULL) \
		ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_ISOLATION_BUFFER=$(ECO_ISOLATION_BUFFER) \
		ECO_GATE_TWIN=$(ECO_GATE_TWIN) ECO_CLONE_FANOUT=$(ECO_CLONE_FANOUT) \
		ECO_GRT_ONLY=$(ECO_GRT_ONLY) RUN_LOG_NAME_STEM=6_eco_route
	test -f $(ECO_RESULTS)/eco_routed.odb
	$(call held_mend,$(ECO_MAKE) FLOW_VARIANT=eco,$(ECO_RESULTS)/eco_routed.odb,$(ECO_RESULTS),eco_cones,6_eco_route_mend) || \
		{ [ $$? -eq 1 ] && echo "eco: routing markers stand after mending (eco_cones); sign-off judges them"; }

eco-repair: eco-route
	$(call ECO_STEP,repair,$(ECO_REPAIR_INPUTS),$(ECO_RESULTS)/eco_repaired.odb,eco-repair-run)

eco-repair-run:
	rm -f $(ECO_RESULTS)/eco_repaired.odb
	$(ECO_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_STAGE_DIR)/eco_repair.tcl \
		ECO_ISOLATION_BUFFER=$(ECO_ISOLATION_BUFFER) RUN_LOG_NAME_STEM=6_eco_repair
	test -f $(ECO_RESULTS)/eco_repaired.odb
	$(call held_mend,$(ECO_MAKE) FLOW_VARIANT=eco,$(ECO_RESULTS)/eco_repaired.odb,$(ECO_RESULTS),eco_repair,6_eco_repair_mend) || \
		{ [ $$? -eq 1 ] && echo "eco: routing markers stand after mending (eco_repair); sign-off judges them"; }

eco-final: eco-repair
	$(call ECO_STEP,final,$(ECO_FINAL_INPUTS),$(ECO_RESULTS)/6_final.gds,eco-final-run)

eco-final-run:
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_STAGE_DIR)/eco_final.tcl ECO_FROZEN=$(ECO_FROZEN) \
		ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl RUN_LOG_NAME_STEM=6_eco_final
	$(ECO_MAKE) FLOW_VARIANT=eco do-gds
	test -f $(ECO_RESULTS)/6_final.gds

# every register of the result against the new synthesis, and the changed cones by Yosys
eco-prove: eco-final
	$(call ECO_STEP,prove,$(ECO_PROVE_INPUTS),$(ECO_RESULTS)/prove/eco_prove.json,eco-prove-run)

eco-prove-run:
	rm -rf $(ECO_RESULTS)/prove
	python3 $(ECO_STAGE_DIR)/cones.py prove --layout $(ECO_RESULTS)/6_final.v --new $(ECO_SYNTH)/eco_synth_flat.v \
		--focus $(ECO_RESULTS)/eco_cones.json --liberty $(ECO_LIBERTY) --out $(ECO_RESULTS)/prove.run 2>&1 | \
		tee $(ECO_WORK)/logs/asap7/pimc_branch/eco/6_eco_prove.log; test $${PIPESTATUS[0]} -eq 0
	mv $(ECO_RESULTS)/prove.run $(ECO_RESULTS)/prove

# timing model of each corner in a session of its own, and the abstract
eco-views: eco-prove
	$(call ECO_STEP,views,$(ECO_VIEWS_INPUTS),$(ECO_RESULTS)/pimc_branch_fast.lib,eco-views-run)

eco-views-run:
	rm -f $(ECO_RESULTS)/pimc_branch.lef $(ECO_RESULTS)/pimc_branch_*.lib $(ECO_RESULTS)/pimc_branch_*.clock
	for corner in slow typical fast; do \
		$(ECO_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_ROOT)/flow/pimc_branch/views.tcl \
			VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done

# outline, pins and abstract as frozen
eco-abstract-check: eco-views
	for side in frozen eco; do \
		odb=$(ECO_FROZEN)/6_final.odb; test $$side = eco && odb=$(ECO_RESULTS)/6_final.odb; \
		ABSTRACT_ODB=$$odb ABSTRACT_OUT=$(ECO_RESULTS)/abstract_$$side.txt \
			openroad -no_init -no_splash -exit $(ECO_STAGE_DIR)/abstract.tcl > $(ECO_RESULTS)/abstract_$$side.log 2>&1 && \
		test -s $(ECO_RESULTS)/abstract_$$side.txt || { echo "eco-abstract-check: no abstract of the $$side database"; exit 1; }; \
	done
	diff $(ECO_RESULTS)/abstract_frozen.txt $(ECO_RESULTS)/abstract_eco.txt > $(ECO_RESULTS)/abstract.diff || \
		{ echo "eco-abstract-check: outline or pins differ, see $(ECO_RESULTS)/abstract.diff"; exit 1; }
	diff $(ECO_FROZEN_LEF) $(ECO_RESULTS)/pimc_branch.lef > $(ECO_RESULTS)/lef.diff || \
		{ echo "eco-abstract-check: the LEF differs, see $(ECO_RESULTS)/lef.diff"; exit 1; }
	@echo "eco-abstract-check: outline, pins and LEF as frozen"

# The [frozen] table of signoff/pimc_branch_eco.toml names each removed cell, which exists only once
# the frozen database is built. This target writes the table from the stage's results, and the file
# is committed with it.
eco-except: eco-final
	python3 $(ECO_STAGE_DIR)/frozen_except.py --results $(ECO_RESULTS) --plan $(ECO_RESULTS)/eco_cones.json \
		--config $(ECO_ROOT)/signoff/pimc_branch_eco.toml
