# Mending of a held route's markers, one round a session (flow/pimc_branch/held_route/route_mend.tcl):
# up to three rounds that check and route again, and a fourth that only counts what stands, which
# sign-off's routing check then judges. A round that finds nothing ends the loop.
HELD_MEND_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../pimc_branch/held_route/route_mend.tcl)

# $(call held_mend,FLOW MAKE COMMAND,DATABASE,RESULTS FOLDER,PREFIX,LOG STEM)
held_mend = for round in 1 2 3 4; do \
	$(1) run RUN_SCRIPT=$(HELD_MEND_SCRIPT) MEND_DB=$(2) MEND_RESULTS=$(3) MEND_PREFIX=$(4) MEND_LABEL=mend$$round \
		MEND_CHECK_ONLY=$$([ $$round = 4 ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=$(5)_$$round || exit 1; \
	test -f $(3)/$(4)_mend_clean && break; \
	done
