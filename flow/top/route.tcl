# Top global routing

set build $::env(BUILD_ROOT)/top
set lane_views $::env(BUILD_ROOT)/lane/views_routed
read_db $build/cts/equ_top.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
# The clk_dsp inputs' hold budgets, 15 ps tighter in the flow's repairs
# (flow/top/lane_derate.tcl)
set ::flow_input_hold_margin 15
read_corners {slow fast} [list $lane_views/equ_lane_CORNER.lib]
set block [ord::get_db_block]

# Read the 800G constraints
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
source $::env(REPO_ROOT)/flow/top/lane_derate.tcl
finish_checks route
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route signals on M2 to M7
#
# The lanes block M1 to M6 over their outlines, so the top crosses them on
# M7 only. M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route" $build/route/timing_global.txt

# Report the east registers against the west registers' mean on the global
# routes (flow/top/east.tcl)
#
# The ECO balances them on the extracted wires. A delay buffer made in the
# database here, even when routed in an incremental route, left the
# estimator's parasitics invalid, and repair_design stopped (EST-0104).
source $::env(REPO_ROOT)/flow/top/east.tcl
lassign [east_register_pins] west_clock_pins east_clock_pins
puts [format "route: east registers' mean %.1f ps, west registers' %.1f ps at SS" \
  [clock_pins_mean $east_clock_pins slow] [clock_pins_mean $west_clock_pins slow]]

# Repair timing on the global routes, with scan_en released as in the tree
# stage
#
# Slew and load are repaired with 20% margins, since one load and the long
# test_mode net missed at sign-off's extraction in the first routed top.
#
# The hold margins are two thirds of the tree stage's, class by class, as
# the single margin was before (10 ps against 15), since the global routes
# are nearer to the extracted wires than the placement's estimate.
source $::env(REPO_ROOT)/flow/top/hold_repair.tcl
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -verbose
repair_hold_by_class {scan 4 lane 7 top 10}
set_case_analysis 0 [get_ports scan_en]

# Repair hold in the 400G mode as well
#
# The ports' budgets count from the mean arrival at the port registers of
# the mode, which is another set of registers in the 400G mode (lanes 4 to 7
# stopped). Flat timing of the fifth routed top missed by 0.8 ps in that
# mode on scan_in[1] into u_pool/model_beats[72], a path that the 800G
# repair had not seen short. The 400G constraints add to the 800G ones
# (case analysis on the stopped lanes' gates and the closed clamps).
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func400.sdc
source $::env(REPO_ROOT)/flow/top/lane_derate.tcl
unset_case_analysis [get_ports scan_en]
repair_hold_by_class {scan 4 lane 7 top 10}
set_case_analysis 0 [get_ports scan_en]


# Legalize and reroute the repaired nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "global route repaired" $build/route/timing_global_repaired.txt
check_antennas -report_file $build/route/antennas_global.txt
write_guides $build/route/equ_top.guide
write_db $build/route/equ_top_global.odb

puts "route: wrote $build/route/equ_top_global.odb"
finish_checks route
