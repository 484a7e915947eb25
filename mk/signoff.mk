# Sign-off of both levels from the layouts up: the sign-off command on the
# group, then on the top, then the project's own checks of the routed
# netlists and databases. Every step runs before the verdict, and only a
# SIGNOFF PASS of both levels and a pass of every own check signs off.

OWN_CHECKS := scan-sim reset-sim iso-sim bist-sim iso-check flat-timing handoff-check

views: $(addsuffix -views,$(LEVELS))

signoff: views handoff
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

.PHONY: views signoff
