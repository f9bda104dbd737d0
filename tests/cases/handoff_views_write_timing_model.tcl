# Release 1.0 timing view, written by write_timing_model

# Write the view as release 1.0 did: no port derates, one clock to output
# arc per output (the slowest path), and the supplies as plain pins. The
# hand-off comparison must find it optimistic.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set view_corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $view_corner]
read_db $::env(BUILD_ROOT)/$level/final/equ_$level.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl

# Load one corner only
#
# With several corners in the session, every view takes the slow corner's
# clock to output, which hides hold misses in the parent.
if {$level eq "top"} {
  read_corners $view_corner [list $::env(HANDOFF_LANE_LIB)]
} else {
  read_corners $view_corner
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints without port drivers and loads
#
# write_timing_model counts a port's driving cell into every arc from it,
# the clock port's into every arc of the view. It sets the output loads
# aside, but the loads stay in the parasitics reduced while the SDC is read
# (at_mean_arrival times the design), so each clock to output arc would
# carry them as well as the parent's load. Both commands are made no-ops
# while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
rename set_load set_load_kept
proc set_driving_cell {args} {}
proc set_load {args} {}
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_${level}_$mode.sdc
rename set_driving_cell {}
rename set_load {}
rename set_driving_cell_kept set_driving_cell
rename set_load_kept set_load
finish_checks views

# Take the lane's clock pin edge of the flow's own lane views, where the
# flow sets one
set clock_slew $::env(REPO_ROOT)/flow/common/clock_slew.tcl
if {$level eq "lane" && [file exists $clock_slew]} {
  source $clock_slew
  set_input_transition [dict get $lane_clock_slew $view_corner] [get_ports clk_dsp]
  puts "views: clk_dsp slew [dict get $lane_clock_slew $view_corner] ps"
}

# Write the timing view of this mode and corner
set library equ_${level}_${mode}_${tag}
write_timing_model -library_name $library -cell_name equ_$level $::env(HANDOFF_LIB)
puts "views: wrote $::env(HANDOFF_LIB)"
