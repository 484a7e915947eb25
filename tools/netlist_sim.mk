# Gate-level runs of the routed netlists (mk/netlist_sims.mk)

NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_CMD = SIM_CMD='$(SIM_CMD)' BENCH_DEFINES='$(BENCH_DEFINES)' SIM_THREADS=$(NETLIST_SIM_THREADS) bash tools/netlist_sim.sh
