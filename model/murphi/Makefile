# ---------------------------------------------------------------------------
# Makefile: model checking of the close link and the group stage
# ---------------------------------------------------------------------------

# Run from this folder: make model. Needs rumur and gcc, installs nothing.

export RUMUR      ?= rumur
export CC         ?= gcc
export BUILD      ?= ../../build/murphi
export THREADS    ?= 4
export TIME_LIMIT ?= 300
export MEMORY_KB  ?= 8388608

RUN := bash ./run_model.sh

.PHONY: model close_link group_stage check_tools

model: close_link group_stage

check_tools:
	@command -v $(RUMUR) > /dev/null || { echo "make model: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "make model: $(CC) not found"; exit 1; }

# Close link: the model as written must pass, each variant must fail.
close_link: check_tools
	@$(RUN) close_link close_link.m - -
	@$(RUN) close_link_untagged_retire close_link.m RETIRE_HAS_TAG \
	  'close released by a retire meant for an earlier close'
	@$(RUN) close_link_unbounded_lateness close_link.m LATE_LIMIT \
	  'close released by (the fence of another allocation|a retire meant for an earlier close)'
	@$(RUN) close_link_single_allocation close_link.m ENGINE_OVERLAP \
	  'close reaches the book engine while it still allocates an earlier close'
	@$(RUN) close_link_sticky_status_only close_link.m LIVE_TIMEOUT \
	  'liveness property "close link and results drain" violated'

# Group stage: the model as written must pass, each variant must fail.
group_stage: check_tools
	@$(RUN) group_stage group_stage.m - -
	@$(RUN) group_stage_no_side_forwarding group_stage.m SIDE_FORWARD \
	  'evaluation uses terms that are not the newest'
	@$(RUN) group_stage_walker_misses_close group_stage.m WALKER_SEES_CLOSE \
	  'row taken while an expiry names its old auction|expiry closes a newer auction in its row'
	@$(RUN) group_stage_no_start_hold group_stage.m START_HOLD \
	  'admitted start not at the head'
