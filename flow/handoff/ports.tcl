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

# The ports whose paths are compared, those of clk_dsp with plain budgets
proc timed_ports {} {
  dict create \
    input [get_ports {bin_valid[*] bin_first[*] bin_pilot[*] bin_pstart[*] bin_x[*] bin_e[*] \
      ctl_valid ctl_sop ctl_eop ctl_data[*]}] \
    output [get_ports {bin_ready[*] tap_valid[*] tap_first[*] tap_data[*]}]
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
    if {$slack ne "" && abs($slack) < 1e6} {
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
