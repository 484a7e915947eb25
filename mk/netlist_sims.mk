# Gate-level checks of the routed top: scan shift through every chain, and
# no unknown output after the resets
#
#   make scan-sim | reset-sim
#   make scan-sim NETLIST_TOP=build/snapshot/qsic/final.v
#   make reset-sim NETLIST_SOURCE=rtl

NETLIST_TOP ?= $(BUILD)/qsic/final.v
NETLIST_GROUP ?= $(BUILD)/qsic_lane_group/final.v

# The reset bench also runs on the RTL, before there is a netlist. The two
# packages then take the places of the netlists, so that they are read
# ahead of the other sources.
ifeq ($(NETLIST_SOURCE),rtl)
NETLIST_GROUP := rtl/qsic_pkg.sv
NETLIST_TOP := rtl/qsic_corr_tables_pkg.sv
export BENCH_FILES := $(filter-out $(NETLIST_GROUP) $(NETLIST_TOP),$(sort $(wildcard rtl/*.sv)))
NETLIST_SIMS ?= $(BUILD)/rtl_sims
endif
CHAINS_TOP ?= $(dir $(NETLIST_TOP))reports/scan_chains.rpt
CHAINS_GROUP ?= $(dir $(NETLIST_GROUP))reports/scan_chains.rpt
NETLIST_SIMS ?= $(BUILD)/netlist_sims
RESET_SIM_MODES ?= func iso off async

# The group's netlist is counted twice, once for each instance.
SCAN_FLOP_CELL := ^ *sg13g2_sdf

scan-sim:
	@mkdir -p $(NETLIST_SIMS)
	@for file in $(CHAINS_TOP) $(CHAINS_GROUP); do \
	  [ -f $$file ] || { echo "scan-sim: missing chain report $$file"; exit 1; }; done
	@flops=$$(( $$(grep -c -E '$(SCAN_FLOP_CELL)' $(NETLIST_TOP)) + 2 * $$(grep -c -E '$(SCAN_FLOP_CELL)' $(NETLIST_GROUP)) )); \
	$(NETLIST_SIM_CMD) $(NETLIST_SIMS)/scan tb/qsic_scan_tb.sv $(NETLIST_TOP) $(NETLIST_GROUP) \
	  +top_chains=$(CHAINS_TOP) +group_chains=$(CHAINS_GROUP) +scan_flops=$$flops \
	  > $(NETLIST_SIMS)/scan.log 2>&1; \
	grep -E '^(SCAN|netlist_sim:)' $(NETLIST_SIMS)/scan.log; \
	if grep -q '^SCAN PASS' $(NETLIST_SIMS)/scan.log; then echo "scan-sim: PASS"; \
	else echo "scan-sim: FAIL, log in $(NETLIST_SIMS)/scan.log"; exit 1; fi

# Modes: func (iso_en low), iso (iso_en high), off (iso_en high and the
# region's outputs unknown, as with VDD_SW down) and async (resets with the
# clocks stopped). Every mode runs before the verdict.
reset-sim:
	@mkdir -p $(NETLIST_SIMS)
	@status=0; \
	for mode in $(RESET_SIM_MODES); do \
	  case $$mode in \
	    func) args='+iso_en=0' ;; \
	    iso) args='+iso_en=1' ;; \
	    off) args='+iso_en=1 +region_power=off' ;; \
	    async) args='+iso_en=0 +clocks_stopped' ;; \
	    *) echo "reset-sim: unknown mode $$mode"; exit 1 ;; \
	  esac; \
	  log=$(NETLIST_SIMS)/reset_$$mode.log; \
	  $(NETLIST_SIM_CMD) $(NETLIST_SIMS)/reset_$$mode tb/qsic_reset_tb.sv $(NETLIST_TOP) $(NETLIST_GROUP) \
	    $$args > $$log 2>&1; \
	  grep -E '^(RESET|netlist_sim:)' $$log | sed "s/^/$$mode: /"; \
	  if grep -q '^RESET PASS' $$log; then echo "reset-sim $$mode: PASS"; \
	  else echo "reset-sim $$mode: FAIL, log in $$log"; status=1; fi; \
	done; \
	exit $$status

.PHONY: scan-sim reset-sim
