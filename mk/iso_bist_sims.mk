# Gate-level isolation and memory BIST runs of the routed top
#
#   make iso-sim | bist-sim
#   make CONFIG=qsic8 iso-sim | bist-sim
#   make iso-sim ISO_BIST_TOP=build/snapshot/qsic/final.v ISO_BIST_GROUP=build/snapshot/qsic_lane_group/final.v

ISO_BIST_TOP ?= $(BUILD)/qsic/final.v
ISO_BIST_GROUP ?= $(BUILD)/qsic_lane_group/final.v
ISO_BIST_DIR ?= $(BUILD)/iso_bist_sims
ISO_BIST_THREADS ?= 4

# Bench, vectors and memory count of the configuration. The derivative runs
# on its own vectors, and its BIST covers 8 memories at the top and 8 in
# each group.
ISO_BIST_BENCH := tb
ISO_BIST_CASES := tests/cases
ISO_BIST_ARGS :=
BIST_MEMORIES := 16
ifeq ($(CONFIG),qsic8)
ISO_BIST_CASES := tests/cases/qsic8
ISO_BIST_ARGS := +cases=$(ISO_BIST_CASES)
BIST_MEMORIES := 24
endif

ISO_BIST_SIM = BENCH_FILES='$(addprefix $(ISO_BIST_BENCH)/,qsic_tb_pkg.sv qsic_tb_tap.sv qsic_tb.sv)' \
  BENCH_DEFINES='$(BENCH_DEFINES)' SIM_CMD='$(SIM_CMD)' SIM_THREADS=$(ISO_BIST_THREADS) bash tools/netlist_sim.sh

# The leak copy ties the iso input of this clamp (sum_i[0] of the region) low.
ISO_LEAK_CLAMP := u_iso_clamp.g_bit[0].u_clamp

# a run that ended with BENCH PASS, no failure and a clean exit
bench_passed = grep -q '^netlist_sim: exit 0 ' $(1) && grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL' $(1)

# The region's outputs are X for the whole run and iso_en is high, so every
# output must stay known and the residual must match the model. The same run
# on a copy with one clamp opened must then fail, which shows that the X
# reaches the clamps.
iso-sim:
	@lines=$$(awk '$$1 == "lines" {print $$2}' $(ISO_BIST_CASES)/isolation/info.txt 2>/dev/null); \
	[ -n "$$lines" ] || { echo "iso-sim: FAIL, no line count in $(ISO_BIST_CASES)/isolation/info.txt"; exit 1; }; \
	dir=$(ISO_BIST_DIR)/iso; mkdir -p $$dir; \
	$(ISO_BIST_SIM) $$dir $(ISO_BIST_BENCH)/qsic_iso_tb.sv $(ISO_BIST_TOP) $(ISO_BIST_GROUP) \
	  $(ISO_BIST_ARGS) +test=isolation > $$dir/sim.log 2>&1; \
	grep -E '^(netlist_sim: (exit|missing)|test isolation|ISOLATION|BENCH)' $$dir/sim.log | head -20; \
	checked=$$(awk '$$1 == "ISOLATION" {print $$2}' $$dir/sim.log); \
	if $(call bench_passed,$$dir/sim.log) && grep -q "^test isolation: $$lines lines compared" $$dir/sim.log \
	    && [ -n "$$checked" ] && [ "$$checked" -ge $$((lines - 40)) ]; then \
	  echo "iso-sim: PASS, $$checked cycles without an unknown output, vectors matched on all $$lines lines"; \
	else echo "iso-sim: FAIL, log in $$dir/sim.log"; exit 1; fi
	@dir=$(ISO_BIST_DIR)/iso_leak; mkdir -p $$dir; \
	number=$$(grep -n -F ' \$(ISO_LEAK_CLAMP) ' $(ISO_BIST_TOP) | cut -d: -f1); \
	[ "$$(echo "$$number" | wc -w)" = 1 ] || { echo "iso-sim: FAIL, no single clamp $(ISO_LEAK_CLAMP) in $(ISO_BIST_TOP)"; exit 1; }; \
	sed "$${number}s/\.A([^)]*)/.A(1'b0)/" $(ISO_BIST_TOP) > $$dir/final.v; \
	sed -n "$${number}p" $$dir/final.v | grep -q -F ".A(1'b0)" \
	  || { echo "iso-sim: FAIL, could not tie the iso input of $(ISO_LEAK_CLAMP)"; exit 1; }; \
	$(ISO_BIST_SIM) $$dir $(ISO_BIST_BENCH)/qsic_iso_tb.sv $$dir/final.v $(ISO_BIST_GROUP) \
	  $(ISO_BIST_ARGS) +test=isolation > $$dir/sim.log 2>&1; \
	grep -E '^(netlist_sim: (exit|missing)|BENCH FAIL)' $$dir/sim.log | head -4 | sed 's/^/open clamp, must fail: /'; \
	if grep -q '^netlist_sim: exit 0 ' $$dir/sim.log && grep -q '^BENCH FAIL line .*unknown core output' $$dir/sim.log \
	    && ! grep -q '^BENCH PASS' $$dir/sim.log; then \
	  echo "iso-sim: PASS, the copy with $(ISO_LEAK_CLAMP) open shows unknown outputs"; \
	else echo "iso-sim: FAIL, the copy with $(ISO_LEAK_CLAMP) open was not caught, log in $$dir/sim.log"; exit 1; fi

# BIST started through the TAP in traffic must pass on every memory. With
# one cell stuck in a memory of the top, of u_lanes_aon or of u_lanes_sw,
# BIST must report exactly that part and the run nothing else.
bist-sim:
	@dir=$(ISO_BIST_DIR)/bist; mkdir -p $$dir; \
	$(ISO_BIST_SIM) $$dir $(ISO_BIST_BENCH)/qsic_bist_tb.sv $(ISO_BIST_TOP) $(ISO_BIST_GROUP) \
	  $(ISO_BIST_ARGS) +memories=$(BIST_MEMORIES) +test=bist > $$dir/sim.log 2>&1; \
	grep -E '^(netlist_sim: (exit|missing)|BIST|BENCH)' $$dir/sim.log | head -20; \
	if $(call bench_passed,$$dir/sim.log) && grep -q '^BIST covered every word of $(BIST_MEMORIES) of $(BIST_MEMORIES) memories' $$dir/sim.log; then \
	  echo "bist-sim sound memories: PASS"; \
	else echo "bist-sim sound memories: FAIL, log in $$dir/sim.log"; exit 1; fi
	@status=0; \
	for part in top aon sw; do \
	  case $$part in \
	    top) expected='fail_top 1 fail_aon 0 fail_sw 0' ;; \
	    aon) expected='fail_top 0 fail_aon 1 fail_sw 0' ;; \
	    sw) expected='fail_top 0 fail_aon 0 fail_sw 1' ;; \
	  esac; \
	  dir=$(ISO_BIST_DIR)/bist_fault_$$part; mkdir -p $$dir; \
	  $(ISO_BIST_SIM) $$dir $(ISO_BIST_BENCH)/qsic_bist_tb.sv $(ISO_BIST_TOP) $(ISO_BIST_GROUP) \
	    $(ISO_BIST_ARGS) +memories=$(BIST_MEMORIES) +test=bist +fault=$$part > $$dir/sim.log 2>&1; \
	  grep -E '^(netlist_sim: (exit|missing)|FAULT|BENCH FAIL)' $$dir/sim.log | sed "s/^/stuck cell in $$part, must fail: /"; \
	  if grep -q '^netlist_sim: exit 0 ' $$dir/sim.log && grep -q "^FAULT $$part memory" $$dir/sim.log \
	      && grep -q "^BENCH FAIL BIST reports $$expected\$$" $$dir/sim.log \
	      && grep -q '^BENCH FAIL 1 failures$$' $$dir/sim.log \
	      && grep -q '^BIST covered every word of $(BIST_MEMORIES) of $(BIST_MEMORIES) memories' $$dir/sim.log; then \
	    echo "bist-sim stuck cell in $$part: PASS, BIST reports $$expected"; \
	  else echo "bist-sim stuck cell in $$part: FAIL, BIST did not report $$expected alone, log in $$dir/sim.log"; status=1; fi; \
	done; \
	exit $$status

.PHONY: iso-sim bist-sim
