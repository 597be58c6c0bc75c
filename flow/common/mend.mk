# Mending of a held route's markers, one round a session (flow/pimc_branch/held_route/route_mend.tcl):
# a round that checks and routes a marker's nets again, and a second that only counts what stands.
# A round that finds nothing ends the loop. With MEND_STRICT=1, markers that stand fail the loop,
# and the caller routes every net instead.
HELD_MEND_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../pimc_branch/held_route/route_mend.tcl)

# $(call held_mend,FLOW MAKE COMMAND,DATABASE,RESULTS FOLDER,PREFIX,LOG STEM)
held_mend = for round in 1 2; do \
	$(1) run RUN_SCRIPT=$(HELD_MEND_SCRIPT) MEND_DB=$(2) MEND_RESULTS=$(3) MEND_PREFIX=$(4) MEND_LABEL=mend$$round \
		MEND_CHECK_ONLY=$$([ $$round = 2 ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=$(5)_$$round || exit 1; \
	test -f $(3)/$(4)_mend_clean && break; \
	done
