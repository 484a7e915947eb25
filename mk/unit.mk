# Unit tests of the lane, correlator, control and infrastructure units

unit-lane: export VERILATE = $(VERILATE_CMD)
unit-lane:
	python3 tests/unit/lane/run_lane.py --seed 1 --runs 4

unit-correlator: export VERILATE = $(VERILATE_CMD)
unit-correlator:
	python3 tests/unit/correlator/run.py

unit-control: export VERILATE = $(VERILATE_CMD)
unit-control:
	bash scripts/unit_control.sh

unit-infra: export VERILATE = $(VERILATE_CMD)
unit-infra:
	bash scripts/unit_infra.sh

unit-reset-split: export VERILATE = $(VERILATE_CMD)
unit-reset-split:
	bash scripts/unit_reset_split.sh $(RESET_SPLIT_ARGS)

unit: unit-lane unit-correlator unit-control unit-infra unit-reset-split

.PHONY: unit unit-lane unit-correlator unit-control unit-infra unit-reset-split
