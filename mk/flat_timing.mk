# SPEF of the routed levels, flat timing of the top across both groups, and
# the isolation check of the switched region
#
#   make qsic-spef | qsic_lane_group-spef    SPEF of each corner and the flow's SDC of a routed level
#   make qsic-mode-sdc | ...                 each mode's SDC at each corner, reference register named
#   make flat-timing                         every mode at the slow and fast corner
#   make iso-check                           clamps, region and supplies of both levels
#
# LAYOUT_DIR holds the routed levels and SPEF_DIR takes their SPEF (default
# each level's final/), for example on a copy of the layouts:
#   make flat-timing LAYOUT_DIR=build/snapshot SPEF_DIR=build/flat_timing/spef

LAYOUT_DIR ?= $(BUILD)
SPEF_DIR ?=
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_MODES ?= func func_off shift
FLAT_CORNERS ?= slow fast
FLAT_ALLOW ?= scripts/flat_timing.allow
FLAT_CONSTRAINTS ?= constraints

# modes whose constraints are also written per corner with the budgets'
# reference register named
MODES_qsic := func func_off shift
MODES_qsic_lane_group := func shift

spef_dir = $(or $(SPEF_DIR),$(LAYOUT_DIR)/$(1)/final)
spef_files = $(foreach corner,slow typ fast,$(call spef_dir,$(1))/$(1)_$(corner).spef) $(call spef_dir,$(1))/$(1).sdc
mode_sdc_files = $(foreach mode,$(MODES_$(1)),$(foreach corner,slow typ fast,$(call spef_dir,$(1))/$(1)_$(mode)_$(corner).sdc))

LIBERTY_slow := $(LIB_SLOW) $(SRAM_LIB_SLOW)
LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# SPEF of a level, from its final database and the extraction scripts
define spef_rule
$(call spef_files,$(1)) &: $(LAYOUT_DIR)/$(1)/final.odb $(LAYOUT_DIR)/$(1)/final.def flow/spef.tcl flow/corner_spef.tcl
	@mkdir -p $(call spef_dir,$(1)) $(FLAT_DIR)/logs
	@echo "$(1)-spef: running, log in $(FLAT_DIR)/logs/$(1)_spef.log"
	@LEVEL=$(1) RESULTS=$(LAYOUT_DIR)/$(1) REPORTS=$(LAYOUT_DIR)/$(1)/reports SDC=$(SDC_$(1)) \
	  MACRO_LIBS_SLOW="$(patsubst $(BUILD)/%,$(LAYOUT_DIR)/%,$(MACRO_LIBS_$(1)))" \
	  MACRO_LEFS="$(patsubst $(BUILD)/%,$(LAYOUT_DIR)/%,$(MACRO_LEFS_$(1)))" \
	  SPEF_DIR=$(call spef_dir,$(1)) $(EXTRACT_CMD) flow/spef.tcl > $(FLAT_DIR)/logs/$(1)_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/$(1)_spef.log; exit 1; }

# the constraints of each mode and corner, once the SPEF is there
$(call mode_sdc_files,$(1)) &: $(call spef_files,$(1)) flow/mode_sdc.tcl $(foreach mode,$(MODES_$(1)),constraints/$(1)_$(mode).sdc)
	@echo "$(1)-mode-sdc: running, logs in $(FLAT_DIR)/logs/$(1)_sdc_*.log"
	@rm -f $(call mode_sdc_files,$(1))
	@for mode in $(MODES_$(1)); do \
	  for corner in slow typ fast; do \
	    LEVEL=$(1) RESULTS=$(LAYOUT_DIR)/$(1) REPORTS=$(LAYOUT_DIR)/$(1)/reports MODE=$$$$mode VIEW_CORNER=$$$$corner \
	      MACRO_LIBS_SLOW="$(patsubst $(BUILD)/%,$(LAYOUT_DIR)/%,$(MACRO_LIBS_$(1)))" \
	      MACRO_LEFS="$(patsubst $(BUILD)/%,$(LAYOUT_DIR)/%,$(MACRO_LEFS_$(1)))" \
	      SPEF_DIR=$(call spef_dir,$(1)) $(EXTRACT_CMD) flow/mode_sdc.tcl \
	      > $(FLAT_DIR)/logs/$(1)_sdc_$$$${mode}_$$$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@for file in $(call mode_sdc_files,$(1)); do \
	  [ -s $$$$file ] || { echo "$(1)-mode-sdc: no $$$$file, logs in $(FLAT_DIR)/logs/$(1)_sdc_*.log"; exit 1; }; \
	done

$(1)-spef: $(call spef_files,$(1))
$(1)-mode-sdc: $(call mode_sdc_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call spef_rule,$(level))))

# One session for each mode and corner. A run that misses or breaks leaves
# a status other than 0, and flat-timing fails once all have run.
define flat_case
flat-timing-$(1)-$(2): $(call spef_files,qsic) $(call spef_files,qsic_lane_group)
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $(FLAT_DIR)/$(1)/$(2)/summary.txt $(FLAT_DIR)/$(1)/$(2)/status
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_DIR)/$(1)/$(2) FLAT_SDC=$(FLAT_CONSTRAINTS)/qsic_$(1).sdc \
	  FLAT_LIBERTY="$(LIBERTY_$(2))" FLAT_ALLOW=$(FLAT_ALLOW) \
	  FLAT_TOP_NETLIST=$(LAYOUT_DIR)/qsic/final.v FLAT_GROUP_NETLIST=$(LAYOUT_DIR)/qsic_lane_group/final.v \
	  FLAT_TOP_SPEF=$(call spef_dir,qsic)/qsic_$(2).spef \
	  FLAT_GROUP_SPEF=$(call spef_dir,qsic_lane_group)/qsic_lane_group_$(2).spef \
	  $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$(1)_$(2).log 2>&1; \
	  status=$$$$?; mkdir -p $(FLAT_DIR)/$(1)/$(2); echo $$$$status > $(FLAT_DIR)/$(1)/$(2)/status; \
	  grep '^flat_timing: ' $(FLAT_DIR)/logs/$(1)_$(2).log | grep -v ' holds '; \
	  [ $$$$status -eq 0 ] || tail -5 $(FLAT_DIR)/logs/$(1)_$(2).log

.PHONY: flat-timing-$(1)-$(2)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_case,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
	@failed=0; \
	for run in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner))); do \
	  if [ -s $(FLAT_DIR)/$$run/summary.txt ] && [ "$$(cat $(FLAT_DIR)/$$run/status)" = 0 ]; then \
	    echo "pass $$(cat $(FLAT_DIR)/$$run/summary.txt)"; \
	  elif [ -s $(FLAT_DIR)/$$run/summary.txt ]; then \
	    echo "FAIL $$(cat $(FLAT_DIR)/$$run/summary.txt)"; failed=1; \
	  else \
	    echo "FAIL $$run: no result, see $(FLAT_DIR)/logs"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "flat-timing: failed"; exit 1; }

# the group's database, then the top's, each in a session of its own
iso-check: $(LAYOUT_DIR)/qsic_lane_group/final.odb $(LAYOUT_DIR)/qsic/final.odb
	@status=0; \
	for level in qsic_lane_group qsic; do \
	  CHECK_DB=$(LAYOUT_DIR)/$$level/final.odb $(PNR_CMD) scripts/check_isolation.tcl || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "iso-check: failed"; exit 1; }

.PHONY: flat-timing iso-check $(addsuffix -spef,$(LEVELS)) $(addsuffix -mode-sdc,$(LEVELS))
