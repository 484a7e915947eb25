# Sign-off of release 1.3 and of the eight-lane derivative, from the
# layouts up: the sign-off command on every
# level, and the project's own checks of the routed netlists and databases
# of each top. Every step runs before the verdict, and only a SIGNOFF PASS
# of every level and a pass of every own check signs off.

OWN_CHECKS := scan-sim reset-sim iso-sim bist-sim iso-check flat-timing handoff-check
SIGNOFF_CONFIGS := qsic_lane_group qsic
QSIC8_SIGNOFF_CONFIGS := qsic8_lane_group qsic8

# Configurations that make signoff builds and signs off: release 1.3 and
# the eight-lane derivative. SIGNOFF_SET=release or qsic8
# picks one for a working run.
SIGNOFF_SET ?= release qsic8

# The own checks that read no sign-off report run beside the sign-off
# command, one run of which takes the machine at a time. The read-back of
# the hand-off sets compares with the sign-off reports, so it comes last.
LAYOUT_CHECKS := $(filter-out handoff-check,$(OWN_CHECKS))

views: $(addsuffix -views,$(LEVELS))

# everything that the sign-off of one configuration reads
signoff-inputs-release: views handoff
signoff-inputs-qsic8: views handoff

# Both configurations are built side by side, each on its pinned thread
# count, then signed off one run at a time.
signoff:
	@mkdir -p build/signoff
	@status=0; \
	for set in $(SIGNOFF_SET); do \
	  $(MAKE) --no-print-directory CONFIG=$$set signoff-inputs-$$set > build/signoff/inputs_$$set.log 2>&1 & \
	done; \
	wait; \
	for set in $(SIGNOFF_SET); do \
	  tail -5 build/signoff/inputs_$$set.log; \
	done; \
	for set in $(SIGNOFF_SET); do \
	  $(MAKE) --no-print-directory CONFIG=$$set signoff-$$set || status=1; \
	done; \
	exit $$status

signoff-release: signoff-inputs-release
	@mkdir -p build/signoff
	@status=0; \
	( runs=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) || runs=1; \
	  done; exit $$runs ) > build/signoff/runs.log 2>&1 & \
	runs_job=$$!; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	wait $$runs_job || status=1; \
	cat build/signoff/runs.log; \
	$(MAKE) --no-print-directory handoff-check || { echo "own check handoff-check: FAIL"; status=1; }; \
	exit $$status

signoff-qsic8: signoff-inputs-qsic8
	@mkdir -p build/signoff
	@status=0; \
	( runs=0; for config in $(QSIC8_SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) || runs=1; \
	  done; exit $$runs ) > build/signoff/runs_qsic8.log 2>&1 & \
	runs_job=$$!; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check on qsic8: FAIL"; status=1; }; \
	done; \
	wait $$runs_job || status=1; \
	cat build/signoff/runs_qsic8.log; \
	$(MAKE) --no-print-directory handoff-check || { echo "own check handoff-check on qsic8: FAIL"; status=1; }; \
	exit $$status

.PHONY: views signoff signoff-release signoff-qsic8 signoff-inputs-release signoff-inputs-qsic8
