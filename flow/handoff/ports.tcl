# Port timing procedures

source [file join [file dirname [info script]] .. common checks.tcl]

# Read the standard cells of one corner
proc read_cell_libraries {tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $family _] name date
      read_liberty $lib_dir/asap7sc7p5t_${name}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# The ports whose paths are compared: every data port of the level
#
# scan_en and test_mode are held by case analysis in the functional modes,
# and the views are written for those modes only. The top's reset ports are
# left out. Their only check is the block's own
# bound from the port to the reset synchronizers (set_max_delay with
# -ignore_clock_latency), which no arc of a view can carry.
proc timed_ports {level} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact {clk_dsp clk_pm VDD VDDS VSS scan_en test_mode} $name] >= 0} {
      continue
    }
    if {$level eq "top" && [lsearch -exact {rst_dsp_n rst_pm_n} $name] >= 0} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  dict create input $inputs output $outputs
}

# Worst slack in ps of the paths from or to each port, for the ports that
# have one
#
# A port's own slack is the worst of every path through it. An unconstrained
# port reads as a huge value.
proc port_slacks {ports min_max} {
  set slacks {}
  foreach port $ports {
    set slack [get_property $port slack_$min_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}

# The port and slack of the worst entry
proc worst_entry {slacks} {
  set worst {}
  dict for {port slack} $slacks {
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $port $slack]
    }
  }
  return $worst
}

# Worst rising clock arrival at a pin, late (max) or early (min)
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
