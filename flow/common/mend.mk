# Mending of a held route's markers, one round a session (flow/pimc_branch/held_route/route_mend.tcl):
# a round that checks and routes a marker's nets again, and a second that only counts what stands.
# A round that finds nothing ends the loop. The loop runs in a subshell and exits 0 when the routing
# is clean, 1 when markers stand after the second round, and 2 when a round's run fails; with
# MEND_STRICT=1 standing markers fail the second round's run. A caller that routes every net
# instead takes any failure; one that lets sign-off judge the markers takes 1 only.
HELD_MEND_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../pimc_branch/held_route/route_mend.tcl)

# $(call held_mend,FLOW MAKE COMMAND,DATABASE,RESULTS FOLDER,PREFIX,LOG STEM)
held_mend = ( for round in 1 2; do \
	$(1) run RUN_SCRIPT=$(HELD_MEND_SCRIPT) MEND_DB=$(2) MEND_RESULTS=$(3) MEND_PREFIX=$(4) MEND_LABEL=mend$$round \
		MEND_CHECK_ONLY=$$([ $$round = 2 ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=$(5)_$$round || exit 2; \
	if test -f $(3)/$(4)_mend_clean; then exit 0; fi; \
	done; exit 1 )
