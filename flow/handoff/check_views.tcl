# Read-back of the hand-off LEF and Liberty views

source [file join [file dirname [info script]] ports.tcl]
set handoff $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the abstracts over the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach level {lane top} {
  read_lef $handoff/lef/equ_$level.lef
}

# Check each abstract against its final DEF
foreach level {lane top} {
  set master [[ord::get_db] findMaster equ_$level]
  if {$master eq "NULL"} {
    check_result "equ_$level abstract" 0 "(no macro equ_$level in $handoff/lef/equ_$level.lef)"
    continue
  }

  # Read the die area from the head of the DEF
  set def [open $::env(DEF_[string toupper $level])]
  set die ""
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [format "%.3f x %.3f" [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
      break
    }
  }
  close $def
  set size [format "%.3f x %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  check_result "equ_$level outline" [expr {[$master getType] eq "BLOCK" && $size eq $die}] \
    "(LEF [$master getType] $size um, DEF die $die um)"

  # List the pins and the ones without a shape
  set pins {}
  set supplies {}
  set bare {}
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0} {
      lappend supplies [$mterm getName]
    } else {
      lappend pins [$mterm getName]
    }
    set boxes 0
    foreach mpin [$mterm getMPins] {
      incr boxes [llength [$mpin getGeometry]]
    }
    if {$boxes == 0} {
      lappend bare [$mterm getName]
    }
  }
  check_result "equ_$level pin shapes" [expr {[llength $pins] > 0 && [llength $bare] == 0}] \
    "([llength $pins] pins, [llength $bare] without a shape[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}])"
  dict set lef_pins $level [lsort $pins]
  dict set lef_supplies $level [lsort $supplies]
}

# Read every Liberty view and compare its pins with the abstract
#
# The views of the two modes hold one cell with different arcs, which
# OpenSTA reports (STA-1111) when they share a session. Any other message
# fails the view.
suppress_message STA 1111
foreach view [lsort [glob -nocomplain $handoff/lib/equ_*_max.lib $handoff/lib/equ_*_min.lib]] {
  set level [expr {[string match */equ_top_* $view] ? "top" : "lane"}]
  set library [file rootname [file tail $view]]
  sta::redirect_string_begin
  set failed [catch {read_liberty $view} error]
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $messages]
  if {$failed || $warnings} {
    puts -nonewline $messages
    check_result "$library read" 0 "([expr {$failed ? $error : "$warnings warnings"}])"
    continue
  }

  # List the pins with the port iterator
  set cell [lindex [get_lib_cells -quiet $library/equ_$level] 0]
  if {$cell eq ""} {
    check_result "$library read" 0 "(no cell equ_$level)"
    continue
  }
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $ports finish
  set pins [lsort [lsearch -all -inline -not -regexp $pins {^(VDD|VDDS|VSS)$}]]
  set expected [expr {[dict exists $lef_pins $level] ? [dict get $lef_pins $level] : {}}]
  set only_lib {}
  set only_lef {}
  foreach pin $pins {
    if {[lsearch -sorted -exact $expected $pin] < 0} {
      lappend only_lib $pin
    }
  }
  foreach pin $expected {
    if {[lsearch -sorted -exact $pins $pin] < 0} {
      lappend only_lef $pin
    }
  }
  check_result "$library pins" [expr {[llength $pins] > 0 && [llength $only_lib] == 0 && [llength $only_lef] == 0}] \
    "([llength $pins] pins, [llength $only_lef] only in the LEF[expr {[llength $only_lef] ? " ([lrange $only_lef 0 4])" : ""}],\
 [llength $only_lib] only in the Liberty[expr {[llength $only_lib] ? " ([lrange $only_lib 0 4])" : ""}])"

  # Compare the supply pins with the abstract's
  set handle [open $view]
  set supplies [lsort [regexp -all -inline -- {pg_pin \(\s*"?\w+} [read $handle]]]
  close $handle
  set supplies [lsort [lmap entry $supplies {regsub {pg_pin \(\s*"?} $entry {}}]]
  set expected [expr {[dict exists $lef_supplies $level] ? [dict get $lef_supplies $level] : {}}]
  check_result "$library supplies" [expr {[llength $supplies] > 0 && $supplies eq $expected}] \
    "(pg_pin [join $supplies {, }], LEF [join $expected {, }])"
  incr views
}
check_result "views read" [expr {[info exists views] && $views == 18}] "([expr {[info exists views] ? $views : 0}] of 18 Liberty views)"
finish_checks check_views
puts "check_views: all checks passed"
