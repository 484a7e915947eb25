# Power intent of qsic: the always-on top and the switched lane group

set_scope /

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_LANES_SW -elements {u_lanes_sw}

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_LANES_SW
create_supply_net VSS -domain PD_LANES_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_LANES_SW -primary_power_net VDD_SW -primary_ground_net VSS

# power states
# VDD_SW is switched outside the block, so it has no switch here.
add_port_state VDD -state {ON 1.20}
add_port_state VDD_SW -state {ON 1.20} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst qsic_states -supplies {VDD VDD_SW VSS}
add_pst_state func -pst qsic_states -state {ON ON GND}
add_pst_state func_off -pst qsic_states -state {ON OFF GND}

# isolation
# The clamps are kit gates in u_iso_clamp, always-on logic just outside the
# region, so this strategy describes cells that the RTL already holds and
# asks for no new ones. Every output of the region is active high and clamps
# to 0 while iso_en is high.
set_isolation iso_lanes_sw \
  -domain PD_LANES_SW \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS \
  -isolation_signal iso_en \
  -isolation_sense high \
  -location parent

use_interface_cell iso_lanes_sw_clamps \
  -strategy iso_lanes_sw \
  -domain PD_LANES_SW \
  -lib_cells {sg13g2_nor2b_1}
