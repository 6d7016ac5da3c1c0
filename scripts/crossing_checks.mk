# ============================================================================
# crossing_checks.mk : crossing hold assertions seen to fail
# ============================================================================

CROSSING_CPUS ?= 10-14
CROSSING_JOBS ?= 5
CROSSING_DIR  := build/crossing_assertions
CROSSING_BAD  := tests/cases/crossing_bad

.PHONY: crossing-assertions-fail

# The response data word reloading while acknowledge_level is high (block
# control mutant 102), and the request data word reloading while
# request_level is high. The idle run must stop on each assertion.
crossing-assertions-fail:
	CROSSING_JOBS=$(CROSSING_JOBS) taskset -c $(CROSSING_CPUS) scripts/crossing_fails.sh $(CROSSING_DIR) idle \
	    $(CROSSING_BAD)/response_data_reload.patch "response word changed while acknowledge_level was high" \
	    $(CROSSING_BAD)/request_data_reload.patch "request field changed while request_level was high"
