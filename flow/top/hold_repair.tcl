# Hold repair by path class
#
# Each class of hold endpoint gets its own margin: the SI pins of the top's
# scan flops (shift hops inside the top), the lanes' input pins (paths into
# the lanes), and every other endpoint (functional paths inside the top and
# out of the lanes, and the outputs). Each pass holds the other classes'
# endpoints false for hold, so that its margin reaches its own class only.
# A hold buffer only adds delay ahead of an endpoint, so a later pass cannot
# take slack from an earlier one.
#
# Needs block and the constraints loaded. The caller sets scan_en and
# test_mode as it wants them for the repair.

proc hold_class_pins {} {
  global block
  set scan {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan [$inst getName]/SI
    }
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
  return [dict create scan [get_pins $scan] lane $lane]
}

# Repair hold with a margin in ps for each class (scan, lane, top)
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
