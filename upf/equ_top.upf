# Top power intent

upf_version 2.0

# Create the supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDDS -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDDS
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS -ports VSS

# Create the always-on and the switched domain
create_power_domain PD_TOP -elements {.}
create_power_domain PD_SWITCHED -elements {u_lane4 u_lane5 u_lane6 u_lane7}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SWITCHED -primary_power_net VDDS -primary_ground_net VSS

# Tie the lanes' supply pins
#
# The lanes are hard macros here, so the lane's own file (equ_lane.upf) is not
# loaded. Only their VDD and VSS pins are named.
connect_supply_net VDD -ports {u_lane0/VDD u_lane1/VDD u_lane2/VDD u_lane3/VDD}
connect_supply_net VDDS -ports {u_lane4/VDD u_lane5/VDD u_lane6/VDD u_lane7/VDD}
connect_supply_net VSS -ports {u_lane0/VSS u_lane1/VSS u_lane2/VSS u_lane3/VSS \
  u_lane4/VSS u_lane5/VSS u_lane6/VSS u_lane7/VSS}

# Give the supply states
#
# Both rails have the same voltage, so there is no level shifter. The board
# switches VDDS, so there is no power switch in the block.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDDS -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# Define the 800G and 400G modes
create_pst equ_modes -supplies {VDD VDDS VSS}
add_pst_state MODE_800G -pst equ_modes -state {ON ON GND}
add_pst_state MODE_400G -pst equ_modes -state {ON OFF GND}

# Isolate the switched outputs with the RTL's clamp gates
#
# Each equ_clamp gate is an AND2 that holds its lane output at 0 while its
# enable is low, so nothing is inserted. Bit 0 of each clamp gates bin_valid
# on its way into the lane and is no isolation. The gates of sum_* and
# scan_out (bits 1 to 73) sit in always-on rows under the lane and take the
# south copy of the clamp enable. The gates of tap_* (bits 74 to 203) and
# bin_ready (bit 204) sit in the north channel above the lane and take the
# north copy, the taps its pass output and bin_ready its bin output, which
# also closes while the lane drains. The controls are the copies' outputs as
# the final netlist names them.
proc clamp_gates {lane first last} {
  set gates {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend gates [list "u_clamp$lane/g_bit\[$bit\].u_and" Y]
  }
  return $gates
}

foreach lane {4 5 6 7} {
  foreach {group control first last} [list \
      south "clamp_pass_south\[$lane\]" 1 73 \
      north "clamp_pass_north\[$lane\]" 74 203 \
      north_ready "clamp_intake_north\[$lane\]" 204 204] {
    set_isolation iso_lane${lane}_$group -domain PD_SWITCHED \
      -applies_to outputs \
      -clamp_value 0 \
      -isolation_power_net VDD \
      -isolation_ground_net VSS \
      -isolation_signal $control \
      -isolation_sense low \
      -location parent \
      -instance [clamp_gates $lane $first $last]
  }
}
