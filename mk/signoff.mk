# Sign-off of release 1.0.1 and of its ECO, release 1.1, from the layouts
# up: the sign-off command on the group, the top and the ECO top, and the
# project's own checks of the routed netlists and databases of both tops.
# Every step runs before the verdict, and only a SIGNOFF PASS of all three
# and a pass of every own check signs off.

OWN_CHECKS := scan-sim reset-sim iso-sim bist-sim iso-check flat-timing handoff-check
SIGNOFF_CONFIGS := qsic_lane_group qsic qsic_eco

# The own checks that read no sign-off report run beside the sign-off
# command, one run of which takes the machine at a time. The read-back of
# the hand-off sets compares with the sign-off reports, so it comes last.
LAYOUT_CHECKS := $(filter-out handoff-check,$(OWN_CHECKS))

views: $(addsuffix -views,$(LEVELS))

signoff: views handoff qsic_eco-synth eco-handoff
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	( runs=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) || runs=1; \
	  done; exit $$runs ) > $(BUILD)/signoff/runs.log 2>&1 & \
	runs_job=$$!; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-checks ECO_OWN_CHECKS="$(LAYOUT_CHECKS)" || status=1; \
	wait $$runs_job || status=1; \
	cat $(BUILD)/signoff/runs.log; \
	$(MAKE) --no-print-directory handoff-check || { echo "own check handoff-check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory eco-checks ECO_OWN_CHECKS=handoff-check || status=1; \
	exit $$status

.PHONY: views signoff
