# Unit tests of the lane, correlator, control and infrastructure units
#
#   make unit | unit-lane | unit-correlator | unit-control | unit-infra | unit-reset-split
#   make unit UNIT_BUILD=/scratch/unit

UNIT_BUILD ?= $(BUILD)/unit

unit-lane: export VERILATE = $(VERILATE_CMD)
unit-lane:
	python3 tests/unit/lane/run_lane.py --seed 1 --runs 4 --work $(UNIT_BUILD)/lane

unit-correlator: export VERILATE = $(VERILATE_CMD)
unit-correlator:
	python3 tests/unit/correlator/run.py --build $(UNIT_BUILD)/correlator

unit-control: export VERILATE = $(VERILATE_CMD)
unit-control:
	bash scripts/unit_control.sh $(UNIT_BUILD)/control

unit-infra: export VERILATE = $(VERILATE_CMD)
unit-infra:
	bash scripts/unit_infra.sh $(UNIT_BUILD)/infra

unit-reset-split: export VERILATE = $(VERILATE_CMD)
unit-reset-split:
	bash scripts/unit_reset_split.sh --build $(UNIT_BUILD)/reset_split $(RESET_SPLIT_ARGS)

unit: unit-lane unit-correlator unit-control unit-infra unit-reset-split

.PHONY: unit unit-lane unit-correlator unit-control unit-infra unit-reset-split
