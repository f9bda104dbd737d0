# Top detailed routing

set build $::env(BUILD_ROOT)/top
set lane_views $::env(BUILD_ROOT)/lane/views_routed
read_db $build/route/equ_top_global.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast} [list $lane_views/equ_lane_CORNER.lib]
set_routing_layers -signal M2-M7 -clock M4-M7

# Route in detail
#
# The thread count is pinned because the result depends on it. The router
# stops after 20 iterations: about 40 markers at the lanes' south edges, where
# the top's M5 straps end 0.15 um below the lanes' M5 pins, no longer fall
# after the tenth.
set_thread_count 12
detailed_route -output_drc $build/route/drc.rpt -drc_report_iter_step 10 -droute_end_iter 20 -verbose 1
set_thread_count $::env(NUM_CORES)

write_db $build/route/equ_top_detail.odb

# Fill the rows with plain fillers of each Vt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Check the routed block
set drc_markers [drt::detailed_route_num_drvs]
set routed [design_is_routed -verbose]
# Markers left by the router are reported and kept for the sign-off's DRC
# and routing checks, which judge them; signoff/pending lists them.
if {$drc_markers == 0} {
  puts "check: detailed route markers passed (0 markers)"
} else {
  puts "route: $drc_markers detailed route markers left, listed in $build/route/drc.rpt"
}
check_result "all nets routed" $routed ""
check_antennas -report_file $build/route/antennas.txt
check_supplies {VDD VDDS VSS}

write_db $build/route/equ_top.odb
puts "route: wrote $build/route/equ_top.odb"
report_cells $build/route/stats.txt
finish_checks route
