# Checks of the design and its flow. 'make ci' is the test command of CI.

ci:
	bash scripts/ci.sh

# A level's synthesized and routed netlists against its RTL.
# EQUIV_NETLISTS_<level> names other netlists, for example the synthesized
# one alone before layout.
# The derivative's levels are proved against their own design descriptions,
# which carry the lane count, in its own build folder.
ifeq ($(CONFIG),qsic8)
EQUIV_ENV_qsic_lane_group := EQUIV_DESIGN=designs/qsic8_lane_group.json EQUIV_WORK=$(BUILD)/equiv/qsic_lane_group
EQUIV_ENV_qsic := EQUIV_DESIGN=designs/qsic8.json EQUIV_WORK=$(BUILD)/equiv/qsic
endif

qsic_lane_group-equiv: qsic_lane_group-synth
	$(EQUIV_ENV_qsic_lane_group) bash tools/equiv.sh qsic_lane_group $(or $(EQUIV_NETLISTS_qsic_lane_group),$(BUILD)/qsic_lane_group/synth.v $(BUILD)/qsic_lane_group/final.v)

qsic-equiv: qsic-synth
	$(EQUIV_ENV_qsic) bash tools/equiv.sh qsic $(or $(EQUIV_NETLISTS_qsic),$(BUILD)/qsic/synth.v $(BUILD)/qsic/final.v)

.PHONY: ci qsic-equiv qsic_lane_group-equiv
