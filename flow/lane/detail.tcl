# Lane detailed routing

set build $::env(BUILD_ROOT)/lane
read_db $build/route/equ_lane_global.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast}
set_routing_layers -signal M2-M6 -clock M4-M6

# Route in detail
#
# The thread count is pinned because the result depends on it.
set_thread_count 8
detailed_route -output_drc $build/route/drc.rpt -drc_report_iter_step 10 -verbose 1
set_thread_count $::env(NUM_CORES)

write_db $build/route/equ_lane_detail.odb

# Fill the rows
#
# Only plain fillers go in, of each Vt, since a gap takes the implant of its
# neighbours. The decap cells draw M1 shapes that can break spacing to wires
# that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Check the routed block
set drc_markers [drt::detailed_route_num_drvs]
set shorts 0
if {[file exists $build/route/drc.rpt]} {
  set shorts [regexp -all -line {^\s*violation type: Short} [exec cat $build/route/drc.rpt]]
}
set routed [design_is_routed -verbose]
check_result "detailed route markers" [expr {$drc_markers == 0}] "($drc_markers markers, $shorts shorts)"
check_result "all nets routed" $routed ""
check_antennas -report_file $build/route/antennas.txt
check_supplies {VDD VSS}

write_db $build/route/equ_lane.odb
puts "route: wrote $build/route/equ_lane.odb"
report_cells $build/route/stats.txt
finish_checks route
