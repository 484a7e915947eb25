# Quitman-SIC: synthesis and layout of qsic_lane_group and qsic
#
#   make synth | floorplan | place | groute     both levels up to that stage
#   make cts | final                           both levels up to the tree, or to GDS
#   make <level>-<stage>                       one level, for example qsic_lane_group-pdn
#   make check                                 floorplan and scan check of both levels
#   make CONFIG=qsic8 <target>                 the same for the eight-lane derivative
#
# A stage runs again when the content of one of its inputs changes. The
# build folder outlives the checkout, so dates would not tell.

include tools/tools.mk $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build
LEVELS := qsic_lane_group qsic

# Configurations. release is release 1.3 with two lanes a group, built in
# build/. qsic8 is the eight-lane derivative with four lanes a group, built
# in build/qsic8 with the same level names from the same sources, and its
# layout settings add to the release's. make signoff builds both
# configurations.
CONFIG ?= release
SETTINGS_qsic_lane_group := flow/settings_qsic_lane_group.tcl
SETTINGS_qsic := flow/settings_qsic.tcl
SYNTH_DEFINES :=
ifeq ($(CONFIG),qsic8)
BUILD := build/qsic8
SETTINGS_qsic_lane_group += flow/settings_qsic8_lane_group.tcl
SETTINGS_qsic += flow/settings_qsic8.tcl
SYNTH_DEFINES := QSIC_LANES_PER_GROUP=4
else ifneq ($(CONFIG),release)
$(error CONFIG is release or qsic8, not $(CONFIG))
endif

# The top bench takes its lane count from the same define, so every
# simulation of a configuration is compiled with its defines.
BENCH_DEFINES := $(SYNTH_DEFINES)

STAGES := synth floorplan scan pdn place groute abstract cts global detail eco final views

# kit and platform views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
PYTHON_EXE ?= python3

export PDK_ROOT FLOW_HOME PLATFORM_DIR THREADS
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
export SRAM_LIB_SLOW := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
export SDC_INCLUDE_DIR := /opt/signoff
export RTL_DIR := rtl
export FLOW_DIR := flow
export SYNTH_EFFORT

# Clock gates are instantiated through their wrapper only, scan flops come
# in by the scan stage, and the dual-drive flop is left out as in the
# platform.
export DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# Constraints of each level: the flow's own file (func with scan_en free)
# where there is one, else func. SDC_<level> on the command line overrides.
SDC_qsic_lane_group ?= $(firstword $(wildcard constraints/qsic_lane_group_flow.sdc) constraints/qsic_lane_group_func.sdc)
SDC_qsic ?= $(firstword $(wildcard constraints/qsic_flow.sdc) constraints/qsic_func.sdc)
SDC_FILES_qsic_lane_group = $(SDC_qsic_lane_group) $(wildcard constraints/qsic_lane_group_*.sdc)
SDC_FILES_qsic = $(SDC_qsic) $(filter-out constraints/qsic_lane_group_%,$(wildcard constraints/qsic_*.sdc))

# sources: every file of rtl/, with the top chosen by name
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_qsic_lane_group ?= $(RTL_FILES)
RTL_qsic ?= $(RTL_FILES)

# The group as the top sees it: its routed views (GROUP_HANDOFF=views), or
# for an early top the views of its global route (GROUP_HANDOFF=abstract).
GROUP_HANDOFF ?= views
GROUP_VIEWS := $(BUILD)/qsic_lane_group/$(if $(filter abstract,$(GROUP_HANDOFF)),views,final)

MACRO_LEFS_qsic_lane_group := $(SRAM_LEF)
MACRO_LEFS_qsic := $(SRAM_LEF) $(GROUP_VIEWS)/qsic_lane_group.lef
MACRO_LIBS_qsic_lane_group := $(SRAM_LIB_SLOW)
MACRO_LIBS_qsic := $(SRAM_LIB_SLOW) $(GROUP_VIEWS)/qsic_lane_group_slow.lib
BLACKBOXES_qsic_lane_group :=
BLACKBOXES_qsic := qsic_lane_group

# Instances that synthesis keeps as written. Every clamp stays, also on a
# region output that the top does not read.
KEEP_qsic_lane_group :=
KEEP_qsic := u_iso_clamp
PLACE_INPUTS_qsic := $(BUILD)/qsic_lane_group/reports/scan_chains.rpt
GDS_qsic_lane_group := $(CELL_GDS) $(SRAM_GDS)
GDS_qsic := $(GROUP_VIEWS)/qsic_lane_group.gds $(CELL_GDS) $(SRAM_GDS)

# read by every layout stage of a level
STAGE_COMMON_qsic_lane_group = flow/load.tcl $(SETTINGS_qsic_lane_group) $(MACRO_LIBS_qsic_lane_group)
STAGE_COMMON_qsic = flow/load.tcl $(SETTINGS_qsic) $(MACRO_LIBS_qsic)

# Stage rule. $(1) level, $(2) stage, $(3) inputs, $(4) result, $(5) command.
# The stamp holds a sum over the inputs and the command, with the tools'
# version lines left out. A stage whose sum matches and whose result exists
# is skipped.
define stage
$(1)-$(2):
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@for file in $(3); do [ -e $$$$file ] || { echo "$(1)-$(2): missing input $$$$file"; exit 1; }; done
	@sum=$$$$( { for file in $(3); do grep -v -a '$(VERSION_LINE)' $$$$file | sha256sum; done; \
	    echo '$(5)'; env | grep -E '^(LEVEL|SDC|SYNTH_|MACRO_|DONT_USE|THREADS)' | sort; } | sha256sum | cut -c1-64 ); \
	  stamp=$(BUILD)/$(1)/$(2).sha256; \
	  if [ -e $(4) ] && [ "$$$$sum" = "$$$$(cat $$$$stamp 2>/dev/null)" ]; then \
	    echo "$(1)-$(2): up to date"; \
	  else \
	    rm -f $$$$stamp; echo "$(1)-$(2): running, log in $(BUILD)/$(1)/logs/$(2).log"; \
	    start=$$$$(date +%s); \
	    ( $(5) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	    [ -e $(4) ] || { echo "$(1)-$(2): no $(4)"; exit 1; }; \
	    echo $$$$sum > $$$$stamp; echo "$(1)-$(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	  fi
endef

# one session for each corner's timing view
VIEWS_CMD = for corner in slow typ fast; do VIEW_CORNER=$$$$corner $(PNR_CMD) flow/abstract.tcl || exit 1; done
FINAL_VIEWS_CMD = for corner in slow typ fast; do VIEW_CORNER=$$$$corner $(PNR_CMD) flow/views.tcl || exit 1; done

# GDS of a level: its DEF with the layouts of its cells, group first
GDS_CMD = $(PYTHON_EXE) flow/stream_gds.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(LAYER_MAP) \
  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$(1)) -- $(GDS_$(1))

# per-level environment of every stage
define level_env
$(1)-%: export LEVEL := $(1)
$(1)-%: export RESULTS := $(BUILD)/$(1)
$(1)-%: export REPORTS := $(BUILD)/$(1)/reports
$(1)-%: export SDC := $(SDC_$(1))
$(1)-%: export SYNTH_TOP := $(1)
$(1)-%: export SYNTH_OUT := $(BUILD)/$(1)/synth.v
$(1)-%: export SYNTH_REPORTS := $(BUILD)/$(1)/reports/synth
$(1)-%: export SYNTH_RTL := $(RTL_$(1))
$(1)-%: export SYNTH_BLACKBOXES := $(BLACKBOXES_$(1))
$(1)-%: export SYNTH_KEEP := $(KEEP_$(1))
$(1)-%: export SYNTH_DEFINES := $(SYNTH_DEFINES)
$(1)-%: export SETTINGS := $(SETTINGS_$(1))
$(1)-%: export MACRO_LEFS := $(MACRO_LEFS_$(1))
$(1)-%: export MACRO_LIBS_SLOW := $(MACRO_LIBS_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_env,$(level))))

# stages of each level, each on the one before
define level_stages
$(call stage,$(1),synth,tools/synth.tcl $(RTL_$(1)) $(sort $(SDC_FILES_$(1))) $(MACRO_LIBS_$(1)),$(BUILD)/$(1)/synth.v,$(SYNTH_CMD))
$(call stage,$(1),floorplan,$(BUILD)/$(1)/synth.v $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(MACRO_LEFS_$(1)),$(BUILD)/$(1)/floorplan.odb,$(PNR_CMD) flow/floorplan.tcl)
$(call stage,$(1),scan,$(BUILD)/$(1)/floorplan.odb $$(STAGE_COMMON_$(1)) flow/scan_swap.tcl,$(BUILD)/$(1)/scan.odb,$(PNR_CMD) flow/scan_swap.tcl)
$(call stage,$(1),pdn,$(BUILD)/$(1)/scan.odb $$(STAGE_COMMON_$(1)) flow/pdn.tcl,$(BUILD)/$(1)/pdn.odb,$(PNR_CMD) flow/pdn.tcl)
$(call stage,$(1),place,$(BUILD)/$(1)/pdn.odb $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/place.tcl flow/scan_stitch.tcl $(PLACE_INPUTS_$(1)),$(BUILD)/$(1)/place.odb,$(PNR_CMD) flow/place.tcl && $(PICTURE_CMD) flow/picture.tcl)
$(call stage,$(1),groute,$(BUILD)/$(1)/place.odb $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/groute.tcl,$(BUILD)/$(1)/groute.odb,$(PNR_CMD) flow/groute.tcl && STAGE=groute $(PICTURE_CMD) flow/picture.tcl)
$(call stage,$(1),abstract,$(BUILD)/$(1)/groute.odb $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/abstract.tcl,$(BUILD)/$(1)/views/$(1)_fast.lib,$(VIEWS_CMD))
$(call stage,$(1),cts,$(BUILD)/$(1)/place.odb $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/cts.tcl,$(BUILD)/$(1)/cts.odb,$(PNR_CMD) flow/cts.tcl)
$(call stage,$(1),global,$(BUILD)/$(1)/cts.odb $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/global.tcl,$(BUILD)/$(1)/global.odb,$(PNR_CMD) flow/global.tcl)
$(call stage,$(1),detail,$(BUILD)/$(1)/global.odb $$(STAGE_COMMON_$(1)) flow/detail.tcl,$(BUILD)/$(1)/detail.odb,$(PNR_CMD) flow/detail.tcl)
$(call stage,$(1),eco,$(BUILD)/$(1)/detail.odb $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/eco.tcl flow/corner_spef.tcl,$(BUILD)/$(1)/eco.odb,$(PNR_CMD) flow/eco.tcl)
$(call stage,$(1),final,$(BUILD)/$(1)/eco.odb $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/final.tcl flow/corner_spef.tcl flow/stream_gds.py $(GDS_$(1)),$(BUILD)/$(1)/final.gds,$(PNR_CMD) flow/final.tcl && $(GDS_CMD) && STAGE=final $(PICTURE_CMD) flow/picture.tcl)
$(call stage,$(1),views,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(sort $(SDC_FILES_$(1))) $$(STAGE_COMMON_$(1)) flow/views.tcl flow/corner_spef.tcl,$(BUILD)/$(1)/final/$(1)_fast.lib,$(FINAL_VIEWS_CMD))
$(1)-floorplan: $(1)-synth
$(1)-scan: $(1)-floorplan
$(1)-pdn: $(1)-scan
$(1)-place: $(1)-pdn
$(1)-groute: $(1)-place
$(1)-abstract: $(1)-groute
$(1)-cts: $(1)-place
$(1)-global: $(1)-cts
$(1)-detail: $(1)-global
$(1)-eco: $(1)-detail
$(1)-final: $(1)-eco
$(1)-views: $(1)-final
$(1)-check: $(1)-place
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(PNR_CMD) scripts/check_floorplan.tcl
$(1): $(1)-groute
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# The top is built on the group's abstract and timing views, and on the
# length of its scan chains, so the group goes first.
qsic-synth: qsic_lane_group-$(GROUP_HANDOFF)

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
groute: $(addsuffix -groute,$(LEVELS))
cts: $(addsuffix -cts,$(LEVELS))
final: $(addsuffix -final,$(LEVELS))
check: $(addsuffix -check,$(LEVELS))

.PHONY: synth floorplan place groute cts final check $(LEVELS) \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) check))

# checks and simulation: the README's test command is 'make ci'
include $(sort $(wildcard mk/*.mk))
