# Release 1.1: the counter clear, as a functional ECO on the routed top
#
#   make qsic_eco-src       patched copy of the sources and its design description
#   make qsic_eco-synth     synthesis of the patched RTL, for the equivalence check
#   make qsic_eco-final     the ECO on build/qsic/final.odb, then database, GDS and picture
#   make qsic_eco-views     abstract and timing views of the ECO layout
#   make eco-handoff        hand-off set of the ECO layout, with its LEF compared to the release's
#   make eco-checks         the project's own checks on the ECO layout
#
# rtl/, tb/ and tests/cases/ stay as released, so that the flow still builds
# release 1.0.1. The patches in eco/ are applied to a copy in
# build/qsic_eco/src, whose bench cases the model writes for release 1.1.

ECO := $(BUILD)/qsic_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/counter_clear.patch eco/counter_tests.patch eco/hold_tests.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPY := rtl tb tests model design.json
ECO_CASES := axi bist
ECO_DESIGN_OPTIONS :=

# The derivative's top is release 1.1's sources at four lanes a group, with
# the bench cases that the model writes for eight lanes in tests/cases/qsic8.
ifeq ($(CONFIG),qsic8)
ECO_CASES :=
ECO_DESIGN_OPTIONS := --define $(SYNTH_DEFINES) --cases tests/cases/qsic8 --settings flow/settings_qsic8.tcl
endif

# the layout as the own checks see it: the ECO top beside the released group
ECO_LAYOUT := $(ECO)/layout

MACRO_LEFS_qsic_eco := $(MACRO_LEFS_qsic)
GDS_qsic_eco := $(GDS_qsic)

qsic_eco-%: export LEVEL := qsic
qsic_eco-%: export RESULTS := $(ECO)
qsic_eco-%: export REPORTS := $(ECO)/reports
qsic_eco-%: export SDC := $(SDC_qsic)
qsic_eco-%: export SYNTH_TOP := qsic
qsic_eco-%: export SYNTH_OUT := $(ECO)/synth.v
qsic_eco-%: export SYNTH_REPORTS := $(ECO)/reports/synth
qsic_eco-%: export SYNTH_RTL := $(ECO_RTL)
qsic_eco-%: export SYNTH_BLACKBOXES := $(BLACKBOXES_qsic)
qsic_eco-%: export SYNTH_KEEP := $(KEEP_qsic)
qsic_eco-%: export MACRO_LEFS := $(MACRO_LEFS_qsic)
qsic_eco-%: export MACRO_LIBS_SLOW := $(MACRO_LIBS_qsic)
qsic_eco-%: export RTL_DIR := $(ECO_SRC)/rtl
qsic_eco-%: export ECO_START := $(BUILD)/qsic/final.odb

ECO_SRC_INPUTS := $(ECO_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v)) design.json \
  $(sort $(wildcard model/*.py model/qsic_model/*.py)) scripts/eco_design.py
ECO_SRC_CMD = rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPY) $(ECO_SRC)/ \
  && for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done \
  $(if $(ECO_CASES),&& $(PYTHON_EXE) $(ECO_SRC)/model/gen_cases.py --release 1.1 --out $(ECO_SRC)/tests/cases $(ECO_CASES)) \
  && $(PYTHON_EXE) scripts/eco_design.py $(ECO_DESIGN_OPTIONS) $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO)/design.json

$(eval $(call stage,qsic_eco,src,$(ECO_SRC_INPUTS),$(ECO)/design.json,$(ECO_SRC_CMD)))
$(eval $(call stage,qsic_eco,synth,tools/synth.tcl $(ECO_RTL) $(sort $(SDC_FILES_qsic)) $(MACRO_LIBS_qsic),$(ECO)/synth.v,$(SYNTH_CMD)))
# the change on the routed top, then hold at the fast and typical corners
ECO_CMD = $(PNR_CMD) flow/eco_counter_clear.tcl \
  && VIEW_CORNER=fast ECO_HOLD_FROM=eco_change ECO_HOLD_TO=eco_fast $(PNR_CMD) flow/eco_hold.tcl \
  && VIEW_CORNER=typ ECO_HOLD_FROM=eco_fast ECO_HOLD_TO=eco $(PNR_CMD) flow/eco_hold.tcl
ECO_INPUTS := $(BUILD)/qsic/final.odb $(sort $(SDC_FILES_qsic)) $(STAGE_COMMON_qsic) flow/eco_counter_clear.tcl \
  flow/eco_hold.tcl flow/eco_steps.tcl flow/corner_spef.tcl

$(eval $(call stage,qsic_eco,eco,$(ECO_INPUTS),$(ECO)/eco.odb,$(ECO_CMD)))
$(eval $(call stage,qsic_eco,final,$(ECO)/eco.odb $(sort $(SDC_FILES_qsic)) $(STAGE_COMMON_qsic) flow/final.tcl flow/corner_spef.tcl flow/stream_gds.py $(GDS_qsic),$(ECO)/final.gds,$(PNR_CMD) flow/final.tcl && $(call GDS_CMD,qsic_eco) && STAGE=final $(PICTURE_CMD) flow/picture.tcl))
$(eval $(call stage,qsic_eco,views,$(ECO)/final.odb $(ECO)/final.gds $(sort $(SDC_FILES_qsic)) $(STAGE_COMMON_qsic) flow/views.tcl flow/corner_spef.tcl,$(ECO)/final/qsic_fast.lib,$(FINAL_VIEWS_CMD)))

qsic_eco-synth: qsic_eco-src
qsic_eco-eco: qsic-final
qsic_eco-final: qsic_eco-eco
qsic_eco-views: qsic_eco-final

$(ECO_LAYOUT):
	@mkdir -p $(ECO_LAYOUT)
	@ln -sfn $(abspath $(ECO)) $(ECO_LAYOUT)/qsic
	@ln -sfn $(abspath $(BUILD)/qsic_lane_group) $(ECO_LAYOUT)/qsic_lane_group

.PHONY: qsic_eco-src qsic_eco-synth qsic_eco-eco qsic_eco-final qsic_eco-views

# The ECO's synthesized and routed netlists against the patched RTL
qsic_eco-equiv: qsic_eco-synth
	EQUIV_DESIGN=$(ECO)/design.json EQUIV_WORK=$(BUILD)/equiv/qsic_eco \
	  bash tools/equiv.sh qsic $(or $(EQUIV_NETLISTS_qsic_eco),$(ECO)/synth.v $(ECO)/final.v)

.PHONY: qsic_eco-equiv

# Hand-off set of release 1.1: the ECO top beside the released group. The
# ECO changes no pin, so its abstract must equal the release's.
ECO_HANDOFF := $(ECO)/handoff
ECO_LAYOUT_VARS := LAYOUT_DIR=$(ECO_LAYOUT) FLAT_DIR=$(ECO)/flat_timing

eco-handoff: qsic_eco-views $(ECO_LAYOUT)
	@$(MAKE) --no-print-directory qsic_lane_group-spef qsic_lane_group-mode-sdc
	@$(MAKE) --no-print-directory qsic-spef qsic-mode-sdc $(ECO_LAYOUT_VARS)
	@rm -rf $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)/qsic $(ECO_HANDOFF)/qsic_lane_group $(ECO_HANDOFF)/constraints
	@for level in qsic_lane_group qsic; do \
	  from=$(ECO_LAYOUT)/$$level; \
	  cp $$from/final/$$level.gds $$from/final/$$level.lef $(ECO_HANDOFF)/$$level/; \
	  cp $$from/final/$${level}_*.lib $$from/final/$${level}_*.spef $(ECO_HANDOFF)/$$level/; \
	  cp $$from/final.v $(ECO_HANDOFF)/$$level/$$level.v; \
	  cp $$from/final/$$level.sdc $(ECO_HANDOFF)/$$level/$${level}_flow.sdc; \
	  cp $(foreach corner,slow typ fast,$$from/final/$${level}_*_$(corner).sdc) $(ECO_HANDOFF)/$$level/; \
	done
	@cp constraints/*.sdc $(ECO_HANDOFF)/constraints/
	@cp upf/qsic.upf $(ECO_HANDOFF)/qsic/
	@if diff <(grep -v -a '$(VERSION_LINE)' $(BUILD)/qsic/final/qsic.lef) \
	    <(grep -v -a '$(VERSION_LINE)' $(ECO)/final/qsic.lef) > $(ECO)/reports/lef_compare.txt; then \
	  echo "eco-handoff: the abstract of the ECO top equals release 1.0.1's" | tee -a $(ECO)/reports/lef_compare.txt; \
	else \
	  echo "eco-handoff: FAIL, the abstract of the ECO top differs from release 1.0.1's, see $(ECO)/reports/lef_compare.txt"; \
	  exit 1; \
	fi
	@ls -R $(ECO_HANDOFF)

# The project's own checks on the ECO layout. No register was added, so the
# chains are those of the release.
ECO_NETLIST_VARS := NETLIST_TOP=$(ECO)/final.v CHAINS_TOP=$(BUILD)/qsic/reports/scan_chains.rpt \
  NETLIST_SIMS=$(ECO)/netlist_sims ISO_BIST_TOP=$(ECO)/final.v ISO_BIST_DIR=$(ECO)/iso_bist_sims
ECO_CHECK_VARS := $(ECO_NETLIST_VARS) $(ECO_LAYOUT_VARS) HANDOFF=$(ECO_HANDOFF) \
  SIGNOFF_DIR=$(BUILD)/signoff/qsic-eco HANDOFF_CHECK_DIR=$(ECO)/handoff_check

ECO_OWN_CHECKS ?= $(OWN_CHECKS)

eco-checks: eco-handoff
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "own check $$check on the ECO: FAIL"; status=1; }; \
	done; \
	exit $$status

.PHONY: eco-handoff eco-checks
