# Checks of the design and its flow. 'make ci' is the test command of CI.

ci:
	bash scripts/ci.sh

# the synthesized netlist of a level against its RTL
%-equiv: %-synth
	bash tools/equiv.sh $* $(BUILD)/$*/synth.v

.PHONY: ci qsic-equiv qsic_lane_group-equiv
