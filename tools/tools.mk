# Tools and their command lines, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
VIEWER_EXE ?= openroad
TIMER_EXE ?= sta

THREADS ?= 8
SYNTH_EFFORT ?= medium

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# one layout stage: a Tcl script under flow/
PNR_CMD = $(PNR_EXE) -threads $(THREADS) -exit

# pictures need a display server, so the viewer draws offscreen
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -threads $(THREADS) -no_init -exit

# Hand-off parasitics come from the open flow's extractor, which sign-off
# uses: the layout tool's own read about 8% more capacitance a net.
EXTRACT_CMD = $(VIEWER_EXE) -threads $(THREADS) -no_init -exit

# The hand-off read-back times the views in the open static timer that
# sign-off uses. The layout tool's timer derates the clock of the register
# that an output budget counts from as an early capture path, and read
# sym_ready 0.06 ns worse than sign-off at the fast corner. Its six sessions
# run side by side, two threads each.
READBACK_CMD = $(TIMER_EXE) -threads 2 -no_init -exit

# simulation and equivalence
SIM_CMD = $(SIM_EXE) sim
EQUIV_CMD = $(EQUIV_EXE) --config

# Each tool stamps a version line into its logs and outputs. Their lines
# are dropped before content hashes are taken, so that only real changes
# start the next stage again.
VERSION_LINE = generated-by:

# unit tests: the simulator's front end that takes Verilator's options
VERILATE_CMD = $(SIM_EXE) verilate
