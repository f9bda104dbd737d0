# Hand-off port figures and layout view

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set view_corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $view_corner]
set figures $::env(HANDOFF_FIGURES)
read_db $::env(BUILD_ROOT)/$level/final/equ_$level.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl

# Load one corner only
#
# With several corners in the session, the fast figures take the slow
# corner's delays on some arcs, which hides hold misses in the parent.
read_corners $view_corner
if {$level eq "top"} {
  read_liberty -corner $view_corner -max $::env(HANDOFF_LANE_MAX)
  read_liberty -corner $view_corner -min $::env(HANDOFF_LANE_MIN)
}
read_spef $::env(HANDOFF_SPEF)

# The lane views carry the lane's own derates, so they get none here
if {$level eq "top"} {
  foreach early_late {-early -late} {
    foreach kind {-cell_delay -cell_check} {
      set_timing_derate $early_late $kind 1.0 [get_lib_cells */equ_lane]
    }
  }
}

# Read the mode's constraints as arcs from the ports
#
# The view must hold the block alone. Port drivers, loads and the clock
# uncertainty belong to the parent, so those commands do nothing here. Each
# port delay is set to 0 against the clock edge at the clock port, without
# the SDC's reference pin, so that a setup arc is the period less the slack,
# a hold arc the negated slack, and a clock to output arc the arrival. The
# derates and the exceptions inside the block stay as the SDC gives them.
set ::clock_tree_built 1
set port_clock [dict create]
set reference_pins [dict create]
set port_commands {set_driving_cell set_load set_clock_uncertainty set_input_delay set_output_delay}
foreach command $port_commands {
  rename $command ${command}_kept
}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_clock_uncertainty {args} {}
proc port_delay {command arguments} {
  global port_clock reference_pins
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        incr index
        set clock [lindex $arguments $index]
      }
      -reference_pin {
        incr index
        set reference [lindex $arguments $index]
      }
      -max - -min - -rise - -fall - -add_delay {
        lappend flags $word
      }
      default {
        lappend values $word
      }
    }
  }
  if {![info exists clock] || [llength $values] != 2} {
    error "views: cannot read $command $arguments"
  }
  set ports [lindex $values 1]
  if {[info exists reference]} {
    dict set reference_pins $clock [get_full_name [get_pins $reference]]
  }
  foreach port [get_ports $ports] {
    dict set port_clock [get_full_name $port] $clock
  }
  ${command}_kept -clock $clock {*}$flags 0 $ports
}
proc set_input_delay {args} {
  port_delay set_input_delay $args
}
proc set_output_delay {args} {
  port_delay set_output_delay $args
}
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_${level}_$mode.sdc
foreach command $port_commands {
  rename $command {}
  rename ${command}_kept $command
}

# Leave the scan ports' false setup paths to the parent, which sets them
# for its own mode, so that the late and the early view hold the same arcs
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
finish_checks views
puts "views: [dict size $port_clock] ports with a clock, references [dict values $reference_pins]"

# Table indices
#
# Data slews and output loads share an index, so that each point of the
# grid times inputs and outputs in one update.
set data_slews {4.0 16.0 48.0 128.0}
set clock_slews {4.0 16.0 48.0 128.0}
set output_loads {1.0 4.0 16.0 64.0}

set clock_ports [get_ports -quiet {clk_dsp clk_pm}]
set data_inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact {clk_dsp clk_pm VDD VDDS VSS} $name] >= 0} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend outputs $port
  }
}

# Worst rising arrival at a pin, late or early
proc clock_arrival {pin min_max} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise $min_max]
  set arrival ""
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# Time every port at every point of the grid
set handle [open $figures w]
puts $handle "level $level $mode $tag"
puts $handle "area [format %.3f [expr {[ord::dbu_to_microns 1] ** 2 * [[[ord::get_db_block] getDieArea] area]}]]"
puts $handle "data_slews $data_slews"
puts $handle "clock_slews $clock_slews"
puts $handle "output_loads $output_loads"
foreach clock [all_clocks] {
  puts $handle "clock [get_name $clock] [get_property $clock period]"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact {VDD VDDS VSS} $name] >= 0} {
    continue
  }
  set total 0.0
  set pins 0.0
  if {[get_property $port direction] eq "input"} {
    sta::redirect_string_begin
    report_net -digits 4 $name
    set report [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([0-9.]+)} $report -> pins] \
      || ![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
      error "views: no capacitance for $name"
    }
    set total [expr {$high ne "" ? $high : $low}]
  }
  set clock [expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : "-"}]
  puts $handle "port $name [get_property $port direction] $clock $total $pins"
}
set start [clock seconds]
for {set k 0} {$k < [llength $data_slews]} {incr k} {
  set_input_transition [lindex $data_slews $k] $data_inputs

  # Read the parasitics again after each change of the output loads,
  # because OpenSTA keeps the reduced networks of the earlier loads.
  set_load [lindex $output_loads $k] $outputs
  read_spef $::env(HANDOFF_SPEF)
  for {set j 0} {$j < [llength $clock_slews]} {incr j} {
    set_input_transition [lindex $clock_slews $j] $clock_ports
    foreach port [concat $data_inputs $outputs] {
      set values {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $port $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          set value -
        }
        lappend values $value
      }
      if {[get_property $port direction] eq "output"} {
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
          lappend values [get_property $port $property]
        }
      }
      puts $handle "point $k $j [get_full_name $port] $values"
    }
    dict for {clock pin} $reference_pins {
      puts $handle "tree $k $j $clock [clock_arrival $pin max] [clock_arrival $pin min]"
    }
    puts [format "views: point %d %d timed (%d s)" $k $j [expr {[clock seconds] - $start}]]
  }
}
close $handle
puts "views: wrote $figures"

# Write the layout view in one of the sessions
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "views: wrote $::env(HANDOFF_LEF)"
}
