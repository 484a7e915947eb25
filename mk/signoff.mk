# Sign-off of release 1.0.1 and of its ECO, release 1.1, from the layouts
# up: the sign-off command on the group, the top and the ECO top, then the
# project's own checks of the routed netlists and databases of both tops.
# Every step runs before the verdict, and only a SIGNOFF PASS of all three
# and a pass of every own check signs off.

OWN_CHECKS := scan-sim reset-sim iso-sim bist-sim iso-check flat-timing handoff-check
SIGNOFF_CONFIGS := qsic_lane_group qsic qsic_eco

views: $(addsuffix -views,$(LEVELS))

signoff: views handoff qsic_eco-synth eco-handoff
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

.PHONY: views signoff
