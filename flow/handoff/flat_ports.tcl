# Port timing of the top on its netlist

source [file join [file dirname [info script]] ports.tcl]
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set figures $::env(FIGURES)
puts "flat_ports: $mode at $tag"

# Read the netlist and the lane views
read_cell_libraries $tag
read_liberty $handoff/lib/equ_lane_func_$tag.lib
read_verilog $handoff/netlist/equ_top.v
link_design equ_top
read_spef $handoff/spef/equ_top_$tag.spef

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_checked_sdc $handoff/sdc/equ_top_$mode.sdc
finish_checks flat_ports

# Measure the budgets' reference
#
# The port budgets count from the clock pin that at_mean_arrival picks.
# The Liberty view has no register, so the parent must add this pin's
# arrival to every budget: the late one for setup, the early one for hold.
set reference [lindex [at_mean_arrival clk_dsp] end]
set vertex [lindex [$reference vertices] 0]
foreach {side min_max} {late max early min} {
  set paths [$vertex path_iterator rise $min_max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    puts "flat_ports: no clk_dsp arrival at [get_full_name $reference]"
    exit 1
  }
  dict set reference_arrival $side $arrival
}
puts [format "flat_ports: reference %s, late %.1f ps, early %.1f ps" [get_full_name $reference] \
  [dict get $reference_arrival late] [dict get $reference_arrival early]]

# Time every port
set start [clock seconds]
set handle [open $figures w]
puts $handle "reference [get_full_name $reference] [dict get $reference_arrival late] [dict get $reference_arrival early]"
dict for {direction ports} [timed_ports] {
  foreach min_max {max min} {
    set slacks [port_slacks $ports $min_max]
    dict for {port slack} $slacks {
      puts $handle "$direction $min_max $port $slack"
    }
    lassign [worst_entry $slacks] port slack
    puts [format "flat_ports: %s %s, %d ports timed, worst %.1f ps at %s (%d s)" \
      $direction $min_max [dict size $slacks] $slack $port [expr {[clock seconds] - $start}]]
    report_checks [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $min_max \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 1
  }
}
close $handle
puts "flat_ports: wrote $figures"
