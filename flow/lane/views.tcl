# Lane views from the routed layout

set build $::env(BUILD_ROOT)/lane
set views $build/views_routed
read_db $build/final/equ_lane.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl

# Load one corner only
#
# With several corners in the session, every view gets the slow corner's
# clock to output, which hides hold misses at the top.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
read_corners $view_corner

# Read the functional constraints without port drivers
set ::clock_tree_built 1
set ::lane_abstract 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_lane_func.sdc
finish_checks views

# Take the outputs' load out before the parasitics are read
#
# With the SDC's 4 fF in the reduced parasitics, every clock to output arc
# would carry it on top of the load that the view's tables index.
set_load 0 [all_outputs]
read_spef $build/final/equ_lane.spef

# Characterize the clock tree arcs for the top's clock edge
source $::env(REPO_ROOT)/flow/common/clock_slew.tcl
set_input_transition [dict get $lane_clock_slew $view_corner] [get_ports clk_dsp]

# Write the timing view of this corner
write_timing_model -library_name equ_lane_${view_corner} -cell_name equ_lane $views/equ_lane_${view_corner}.lib
puts "views: wrote $views/equ_lane_${view_corner}.lib"

# Write the layout view once
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/equ_lane.lef
  puts "views: wrote $views/equ_lane.lef"
}
