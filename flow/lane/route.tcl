# Lane global routing

set build $::env(BUILD_ROOT)/lane
read_db $build/cts/equ_lane.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast}
set block [ord::get_db_block]

# Read the functional constraints
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_lane_func.sdc
finish_checks route
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route signals on M2 to M6
#
# M1 carries the cell pins and rails, and M7 and above belong to the top.
# Clock nets start at M4, where their estimate was made.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route" $build/route/timing_global.txt

# Repair timing on the global routes
#
# Most signal wire lands on M2 and M3, whose resistance is about twice the
# placement estimate, so setup is repaired again here. scan_en is released
# as in the tree stage.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize and reroute the repaired nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "global route repaired" $build/route/timing_global_repaired.txt

# Check antennas
#
# The kit has no antenna rules and no diode cell, so this only confirms
# that nothing is found.
check_antennas -report_file $build/route/antennas_global.txt
write_guides $build/route/equ_lane.guide
write_db $build/route/equ_lane_global.odb

puts "route: wrote $build/route/equ_lane_global.odb"
finish_checks route
