# Checks of the design and its flow. 'make ci' is the test command of CI.

ci:
	bash scripts/ci.sh

# the synthesized netlist of a level against its RTL
qsic_lane_group-equiv: qsic_lane_group-synth
	bash tools/equiv.sh qsic_lane_group $(BUILD)/qsic_lane_group/synth.v

qsic-equiv: qsic-synth
	bash tools/equiv.sh qsic $(BUILD)/qsic/synth.v

.PHONY: ci qsic-equiv qsic_lane_group-equiv
