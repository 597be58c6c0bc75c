# Goldfield-PIMC build
SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 6
export NUM_CORES

.PHONY: all vectors model-checks bench lock check-branch check-top early-branch early-top floorplan-check signoff ci \
	handoff

all: vectors bench

vectors:
	$(PYTHON) model/gen_vectors.py

model-checks:
	$(PYTHON) model/checks.py

bench:
	bash tb/run.sh

lock:
	signoff lock

check-branch:
	signoff run signoff/pimc_branch.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_branch

check-top:
	signoff run signoff/pimc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

-include flow/flow.mk
-include flow/top.mk

ci:
	bash scripts/ci_steps.sh

# both levels from their sources to GDS and the bump model from the top's final grid, with signoff
# run on the partition beside the top's flow, then on the top, and the own checks
# (scripts/signoff_all.sh)
signoff: branch-views
	bash scripts/signoff_all.sh

# views of both levels for chip integration, from the databases and sign-off runs that make signoff
# leaves in build/
handoff:
	$(PYTHON) scripts/handoff/run.py
