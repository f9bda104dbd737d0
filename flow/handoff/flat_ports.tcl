# Port timing of one level on its netlists

source [file join [file dirname [info script]] ports.tcl]
set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set figures $::env(FIGURES)
puts "flat_ports: equ_$level $mode at $tag"
if {[info commands set_thread_count] ne ""} {
  set_thread_count 2
}

# Read the netlists and parasitics
#
# The top is timed flat, each lane copy on its own netlist and parasitics.
read_cell_libraries $tag
read_liberty $::env(MACRO_LIB)
read_verilog $handoff/netlist/equ_lane.v
if {$level eq "top"} {
  read_verilog $handoff/netlist/equ_top.v
}
link_design equ_$level
read_spef $handoff/spef/equ_${level}_$tag.spef
if {$level eq "top"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    if {[get_property [get_cells u_lane$lane] ref_name] ne "equ_lane"} {
      puts "flat_ports: u_lane$lane is not an equ_lane instance"
      exit 1
    }
    read_spef -path u_lane$lane $handoff/spef/equ_lane_$tag.spef
  }
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_checked_sdc $handoff/sdc/equ_${level}_$mode.sdc
finish_checks flat_ports

# Measure the budgets' references
#
# The port budgets count from the clock pin that at_mean_arrival picks. A
# view has no register, so the parent must add this pin's arrival to every
# budget: the late one for setup, the early one for hold.
set handle [open $figures w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [at_mean_arrival $name]
  if {[llength $found] < 4} {
    continue
  }
  set reference [lindex $found end]
  set late [clock_arrival $reference max]
  set early [clock_arrival $reference min]
  if {$late eq "" || $early eq ""} {
    puts "flat_ports: no $name arrival at [get_full_name $reference]"
    exit 1
  }
  puts $handle "reference $name [get_full_name $reference] $late $early"
  puts [format "flat_ports: %s reference %s, late %.1f ps, early %.1f ps" $name [get_full_name $reference] $late $early]
}

# Time every port
set start [clock seconds]
dict for {direction ports} [timed_ports $level] {
  foreach min_max {max min} {
    set slacks [port_slacks $ports $min_max]
    dict for {port slack} $slacks {
      puts $handle "$direction $min_max $port $slack"
    }
    lassign [worst_entry $slacks] port slack
    if {$port eq ""} {
      puts [format "flat_ports: %s %s, no port timed" $direction $min_max]
      continue
    }
    puts [format "flat_ports: %s %s, %d ports timed, worst %.1f ps at %s (%d s)" \
      $direction $min_max [dict size $slacks] $slack $port [expr {[clock seconds] - $start}]]
    report_checks [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $min_max \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 1
  }
}
close $handle
puts "flat_ports: wrote $figures"
