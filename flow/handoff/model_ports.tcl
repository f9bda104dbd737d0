# Port timing of the top from its Liberty view

source [file join [file dirname [info script]] ports.tcl]
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "$handoff/lib/equ_top_${mode}_$tag.lib"}]
set work $::env(WORK)
puts "model_ports: $mode at $tag from $view"

# Write a wrapper with the top's ports
#
# The port declarations are taken from the head of the final netlist.
set netlist [open $handoff/netlist/equ_top.v]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend names $name
  } elseif {[llength $names] && [regexp {^\s*(wire|\w+\s+\w+\s*\()} $line]} {
    break
  }
}
close $netlist
if {[llength $names] == 0} {
  puts "model_ports: no port declaration in $handoff/netlist/equ_top.v"
  exit 1
}
set wrapper $work/equ_top_wrapper_${mode}_$tag.v
set handle [open $wrapper w]
puts $handle "module equ_top_wrapper ([join $names {, }]);"
puts $handle [join $declarations "\n"]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $handle "  equ_top u_top ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
puts "model_ports: wrote $wrapper with [llength $names] ports"

# Read the view and link the wrapper
read_cell_libraries $tag
read_liberty $view
read_verilog $wrapper
link_design equ_top_wrapper

# Read the flat figures
set flat {}
set handle [open $::env(FIGURES)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line -> reference late early
  } else {
    lassign $line direction min_max port slack
    dict set flat $direction $min_max $port $slack
  }
}
close $handle
if {![info exists late] || [dict size $flat] == 0} {
  puts "model_ports: $::env(FIGURES) holds no figures"
  exit 1
}

# Constrain the wrapper as the parent would
#
# The top's budgets count from the mean clock arrival at its registers.
# That arrival is inside the view, so each budget is moved by the arrival
# of the SDC's reference pin in the flat timing (late for setup, early for
# hold).
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
create_clock -name clk_pm -period 10000 [get_ports clk_pm]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_dsp clk_pm}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk_dsp clk_pm}]]
set_load 8.0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set bins [get_ports {bin_valid[*] bin_first[*] bin_pilot[*] bin_pstart[*] bin_x[*] bin_e[*]}]
set control [get_ports {ctl_valid ctl_sop ctl_eop ctl_data[*]}]
set outputs [get_ports {bin_ready[*] tap_valid[*] tap_first[*] tap_data[*]}]
set_input_delay -clock clk_dsp -max [expr {350 + $late}] $bins
set_input_delay -clock clk_dsp -max [expr {550 + $late}] $control
set_input_delay -clock clk_dsp -min $early [concat $bins $control]
set_output_delay -clock clk_dsp -max [expr {400 - $late}] $outputs
set_output_delay -clock clk_dsp -min [expr {-$early}] $outputs
puts [format "model_ports: budgets moved by %.1f ps (setup) and %.1f ps (hold), from %s" $late $early $reference]

# Compare every port with the flat figure
#
# write_timing_model drops the OCV derates, so the view's setup and hold
# margins at the inputs miss 5% of the data delay and 5% of the capture
# clock's. That makes the view optimistic by up to a tenth of the clock
# arrival, and the band for inputs is -5 ps to 5 ps plus that tenth. The
# clock to output arcs are derated in the wrapper as in the flat timing, and
# differ only by table interpolation and the clock port's edge, within
# 15 ps. They hold the slowest path to each output only, so the hold check
# at an output is optimistic by the spread of its paths and is compared for
# presence only.
set input_band [list -5.0 [expr {5.0 + 0.1 * $late}]]
set bands [dict create input,max $input_band input,min $input_band output,max {-15.0 15.0} output,min {}]
dict for {direction ports} [timed_ports] {
  foreach min_max {max min} {
    set model [port_slacks $ports $min_max]
    set expected [expr {[dict exists $flat $direction $min_max] ? [dict get $flat $direction $min_max] : {}}]
    set band [dict get $bands $direction,$min_max]
    set missing {}
    set extra {}
    set off {}
    set deviation 0.0
    dict for {port slack} $expected {
      if {![dict exists $model $port]} {
        lappend missing $port
        continue
      }
      set delta [expr {[dict get $model $port] - $slack}]
      if {abs($delta) > abs($deviation)} {
        set deviation $delta
        set deviation_port $port
      }
      if {[llength $band] && ($delta < [lindex $band 0] || $delta > [lindex $band 1])} {
        lappend off [format "%s (model %.1f, flat %.1f)" $port [dict get $model $port] $slack]
      }
    }
    dict for {port slack} $model {
      if {![dict exists $expected $port]} {
        lappend extra $port
      }
    }
    set group "$direction [expr {$min_max eq "max" ? "setup" : "hold"}]"
    lassign [worst_entry $model] model_port model_slack
    lassign [worst_entry $expected] flat_port flat_slack
    if {$model_port ne ""} {
      puts [format "model_ports: %s, worst from the view %.1f ps at %s, flat %.1f ps at %s" \
        $group $model_slack $model_port $flat_slack $flat_port]
      report_checks [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $model_port] -path_delay $min_max \
        -format full_clock_expanded -fields {slew cap input_pin} -digits 1
    }
    foreach port [lrange $missing 0 9] {
      puts "  $port: timed flat, no path in the view"
    }
    foreach port [lrange $extra 0 9] {
      puts "  $port: path in the view, none flat"
    }
    foreach line [lrange $off 0 9] {
      puts "  $line"
    }
    set detail [format "%d ports, %d missing, %d extra, largest difference %+.1f ps%s" \
      [dict size $expected] [llength $missing] [llength $extra] $deviation \
      [expr {[info exists deviation_port] ? " at $deviation_port" : ""}]]
    if {[llength $band]} {
      append detail [format ", %d outside %+.1f to %+.1f ps" [llength $off] {*}$band]
    } else {
      append detail ", not compared"
    }
    set detail "($detail)"
    if {[llength $band] == 0} {
      puts [format "model_ports: %s from the view is optimistic, take the flat figure (%.1f ps at %s)" \
        $group $flat_slack $flat_port]
      append group " present"
    }
    check_result "$group paths" [expr {[dict size $expected] > 0 && [llength $missing] == 0 \
      && [llength $extra] == 0 && [llength $off] == 0}] $detail
    unset -nocomplain deviation_port
  }
}
finish_checks model_ports
puts "model_ports: all checks passed"
