# Hold repair by path class

# Hold endpoints by class: the SI pins of the top's scan flops, and the
# lanes' input pins other than their clock
#
# Each name goes to the timer alone: in a list of patterns, the escaped
# brackets of a bus bit's name do not match, and 5,976 of the 6,030 SI pins
# were left out that way on the first run.
proc hold_class_pins {} {
  global block
  set scan {}
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
      lappend scan {*}[get_pins [$inst getName]/SI]
    }
  }
  if {[llength $scan] != $flops} {
    error "hold_repair: [llength $scan] SI pins found in the timer for $flops scan flops"
  }
  set lane {}
  foreach pin [get_pins -filter "direction == input" u_lane*/*] {
    if {![string match */clk_dsp [get_full_name $pin]]} {
      lappend lane $pin
    }
  }
  if {[llength $scan] == 0 || [llength $lane] == 0} {
    error "hold_repair: [llength $scan] scan inputs and [llength $lane] lane inputs"
  }
  return [dict create scan $scan lane $lane]
}

# Repair hold with a margin in ps for each class: scan, lane, and top for
# every other endpoint
#
# Each pass holds the other classes' endpoints false for hold, so that its
# margin reaches its own class only. A hold buffer only adds delay ahead of
# its endpoints, so a later pass takes no hold slack from an earlier one.
# The caller sets scan_en and test_mode as the repair needs them.
proc repair_hold_by_class {margins} {
  set pins [hold_class_pins]
  foreach class {top scan lane} {
    set others {}
    dict for {other other_pins} $pins {
      if {$other ne $class} {
        lappend others {*}$other_pins
      }
    }
    set_false_path -hold -to $others
    puts [format "hold_repair: %s endpoints, margin %.1f ps" $class [dict get $margins $class]]
    repair_timing -hold -hold_margin [dict get $margins $class] -verbose
    unset_path_exceptions -hold -to $others
  }
}
