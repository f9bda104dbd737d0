# Hold slack on placement estimates against extracted wires

# Check the inputs
if {![info exists ::env(REPO_ROOT)]} {
  set ::env(REPO_ROOT) [file dirname [file dirname [file normalize [info script]]]]
}
if {![info exists ::env(BUILD_ROOT)]} {
  set ::env(BUILD_ROOT) $::env(REPO_ROOT)/build
}
foreach name {FLOW_HOME ODB SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "hold_gap: set $name (FLOW_HOME, ODB, SPEF and OUT are needed, LANE_VIEWS is optional)"
    exit 2
  }
}

proc fail {message} {
  puts stderr "hold_gap: FAILED, $message"
  exit 1
}

set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$::env(BUILD_ROOT)/lane/views_routed"}]
foreach file [list $::env(ODB) $::env(SPEF) $lane_views/equ_lane_slow.lib $lane_views/equ_lane_fast.lib] {
  if {![file exists $file]} {
    fail "no such file: $file"
  }
}
set start [clock seconds]

# Read the database with the slow and fast corners
read_db $::env(ODB)
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast} [list $lane_views/equ_lane_CORNER.lib]
set block [ord::get_db_block]
if {[$block getName] ne "equ_top"} {
  fail "$::env(ODB) holds [$block getName], not equ_top"
}
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Read the 800G constraints with the tree propagated
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
finish_checks hold_gap

# Hold slack at FF of every endpoint, from the end-of-path report
proc endpoint_slacks {tag} {
  set report $::env(OUT).$tag
  sta::redirect_file_begin $report
  report_checks -path_delay min -corner fast -format end -group_path_count 1000000 -endpoint_path_count 1
  sta::redirect_file_end
  set handle [open $report]
  set text [read $handle]
  close $handle
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin required arrival slack]} {
      dict set slacks $pin $slack
    }
  }
  if {[dict size $slacks] == 0} {
    fail "no endpoint in the hold report"
  }
  return $slacks
}

proc endpoint_class {pin} {
  if {[regexp {^u_lane[0-7]/} $pin]} {
    return lane_pin
  }
  if {[string first / $pin] < 0} {
    return port
  }
  if {[string match */SI $pin]} {
    return scan
  }
  return top
}

set extracted [endpoint_slacks extracted]
puts "hold_gap: [dict size $extracted] endpoints on extracted wires ([expr {[clock seconds] - $start}] s)"

# Estimate the wires as the tree stage does
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated [endpoint_slacks estimated]
puts "hold_gap: [dict size $estimated] endpoints on placement estimates ([expr {[clock seconds] - $start}] s)"

# Sum up the estimate's optimism by endpoint class
set out [open $::env(OUT) w]
puts $out "# hold_gap: estimated minus extracted hold slack at FF, func800, ps"
puts $out [format "%-9s %7s %8s %8s %8s %8s %8s" class count mean p90 p99 max "min ext"]
foreach class {scan top lane_pin port} {
  set gaps {}
  set lowest ""
  dict for {pin slack} $extracted {
    if {[endpoint_class $pin] ne $class || ![dict exists $estimated $pin]} {
      continue
    }
    lappend gaps [expr {[dict get $estimated $pin] - $slack}]
    if {$lowest eq "" || $slack < $lowest} {
      set lowest $slack
    }
  }
  if {[llength $gaps] == 0} {
    puts $out [format "%-9s %7d" $class 0]
    continue
  }
  set gaps [lsort -real $gaps]
  set count [llength $gaps]
  puts $out [format "%-9s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $class $count \
    [expr {[tcl::mathop::+ {*}$gaps] / $count}] [lindex $gaps [expr {int(0.9 * ($count - 1))}]] \
    [lindex $gaps [expr {int(0.99 * ($count - 1))}]] [lindex $gaps end] $lowest]
}
puts $out "# pin extracted estimated"
dict for {pin slack} $extracted {
  if {[dict exists $estimated $pin]} {
    puts $out "$pin $slack [dict get $estimated $pin]"
  }
}
close $out
puts "hold_gap: written to $::env(OUT) ([expr {[clock seconds] - $start}] s)"
