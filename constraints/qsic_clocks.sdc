# Functional clocks of qsic

# core clock
create_clock -name clk -period 6.451 [get_ports clk]

# The chip's clock controller divides clk by two and aligns the rising edges
# at our boundary, so axi_clk is a generated clock of clk on its own port and
# the AXI-to-core transfers are timed as ordinary synchronous paths.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# test access port, asynchronous to both (see qsic_crossings.sdc)
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.195 [get_clocks {clk axi_clk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk tck}]
