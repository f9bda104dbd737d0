# Port timing of one level from its Liberty views

source [file join [file dirname [info script]] ports.tcl]
set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "$handoff/lib/equ_${level}_${mode}_$tag"}]
set work $::env(WORK)
set tolerance 2.0
puts "model_ports: equ_$level $mode at $tag from ${view}_max.lib and ${view}_min.lib"

# Write a wrapper with the level's ports
#
# The port declarations are taken from the head of the final netlist.
set netlist [open $handoff/netlist/equ_$level.v]
set declarations {}
set names {}
set inside 0
while {[gets $netlist line] >= 0} {
  if {[regexp "^module equ_$level\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend names $name
  } elseif {[llength $names] && [regexp {^\s*(wire|endmodule|\w+\s+\S+\s*\()} $line]} {
    break
  }
}
close $netlist
if {[llength $names] == 0} {
  puts "model_ports: no port declaration of equ_$level in $handoff/netlist/equ_$level.v"
  exit 1
}
set wrapper $work/equ_${level}_wrapper_${mode}_$tag.v
set handle [open $wrapper w]
puts $handle "module equ_${level}_wrapper ([join $names {, }]);"
puts $handle [join $declarations "\n"]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $handle "  equ_$level u_$level ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
puts "model_ports: wrote $wrapper with [llength $names] ports"

# Read the late and the early view and link the wrapper
read_cell_libraries $tag
read_liberty -max ${view}_max.lib
read_liberty -min ${view}_min.lib
read_verilog $wrapper
link_design equ_${level}_wrapper

# Read the flat figures
set flat {}
set references {}
set handle [open $::env(FIGURES)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line -> clock pin late early
    dict set references $clock [list $late $early]
  } else {
    lassign $line direction min_max port slack
    dict set flat $direction $min_max $port $slack
  }
}
close $handle
if {![dict exists $references clk_dsp] || [dict size $flat] == 0} {
  puts "model_ports: $::env(FIGURES) holds no figures"
  exit 1
}

# Constrain the wrapper as the parent would
#
# The drivers, loads, uncertainty and derates are those of the level's
# constraints. The view already holds the block's own derates, so its cell
# gets none. The budgets count from the mean clock arrival at the level's
# registers. That arrival is inside the view, so each budget is moved by the
# arrival of the reference pin in the flat timing (late for setup, early for
# hold).
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
if {$level eq "top"} {
  create_clock -name clk_pm -period 10000 [get_ports clk_pm]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set clock_ports [get_ports -quiet {clk_dsp clk_pm}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_load [expr {$level eq "top" ? 8.0 : 4.0}] [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach early_late {-early -late} {
  set_timing_derate $early_late -cell_delay 1.0 [get_lib_cells */equ_$level]
}

# Budgets of the level's constraints, clock and setup budget by port
if {$level eq "top"} {
  set budgets [list \
    {bin_valid[*] bin_first[*] bin_pilot[*] bin_pstart[*] bin_x[*] bin_e[*]} clk_dsp 350 \
    {ctl_valid ctl_sop ctl_eop ctl_data[*]} clk_dsp 550 \
    {bin_ready[*] tap_valid[*] tap_first[*] tap_data[*]} clk_dsp 400 \
    pm_iso_req clk_pm 5000 \
    pm_iso_ack clk_pm 5000 \
    {scan_in[*] scan_out[*]} clk_dsp 2000 \
    {scan_in[4] scan_out[4]} clk_pm 2000]
} else {
  set budgets [list \
    bin_valid clk_dsp 550 \
    {bin_first bin_pilot bin_pstart bin_x[*] bin_e[*]} clk_dsp 380 \
    {bin_ready tap_valid tap_first tap_data[*]} clk_dsp 580 \
    {cmd_valid cmd_op[*] cmd_addr[*] cmd_data[*]} clk_dsp 400 \
    {sum_valid sum_beat[*] sum_tag[*] sum_data[*]} clk_dsp 400 \
    rst_n clk_dsp 300 \
    {scan_in[*] scan_out[*]} clk_dsp 2200]
}
foreach {patterns clock budget} $budgets {
  if {![dict exists $references $clock]} {
    puts "model_ports: no $clock reference in $::env(FIGURES)"
    exit 1
  }
  lassign [dict get $references $clock] late early
  set ports [get_ports $patterns]
  if {$clock eq "clk_dsp" && $level eq "top"} {
    set ports [delete_from_list $ports [get_ports {scan_in[4] scan_out[4]}]]
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $late}] $port
      set_input_delay -clock $clock -min $early $port
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $late}] $port
      set_output_delay -clock $clock -min [expr {-$early}] $port
    }
  }
}
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
dict for {clock arrivals} $references {
  puts [format "model_ports: %s budgets moved by %.1f ps (setup) and %.1f ps (hold)" $clock {*}$arrivals]
}

# Compare every port with the flat figure
#
# A view may be pessimistic. It fails where it gives a port more slack than
# the flat timing by over the tolerance, which covers the interpolation in
# its tables, or where a port is timed on one side only.
dict for {direction ports} [timed_ports $level] {
  foreach min_max {max min} {
    set model [port_slacks $ports $min_max]
    set expected [expr {[dict exists $flat $direction $min_max] ? [dict get $flat $direction $min_max] : {}}]
    set missing {}
    set extra {}
    set optimistic {}
    set most_optimistic {}
    set most_pessimistic {}
    dict for {port slack} $expected {
      if {![dict exists $model $port]} {
        lappend missing $port
        continue
      }
      set delta [expr {[dict get $model $port] - $slack}]
      if {$most_optimistic eq "" || $delta > [lindex $most_optimistic 1]} {
        set most_optimistic [list $port $delta]
      }
      if {$most_pessimistic eq "" || $delta < [lindex $most_pessimistic 1]} {
        set most_pessimistic [list $port $delta]
      }
      if {$delta > $tolerance} {
        lappend optimistic [format "%s (view %.1f, flat %.1f)" $port [dict get $model $port] $slack]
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
    foreach line [lrange $optimistic 0 9] {
      puts "  optimistic: $line"
    }
    set detail [format "%d ports, %d missing, %d extra, %d more than %.1f ps optimistic" \
      [dict size $expected] [llength $missing] [llength $extra] [llength $optimistic] $tolerance]
    if {$most_optimistic ne ""} {
      append detail [format ", view minus flat from %+.1f ps at %s to %+.1f ps at %s" \
        [lindex $most_pessimistic 1] [lindex $most_pessimistic 0] [lindex $most_optimistic 1] [lindex $most_optimistic 0]]
    }
    check_result "$group paths" [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $optimistic] == 0}] \
      "($detail)"
  }
}
finish_checks model_ports
puts "model_ports: all checks passed"
