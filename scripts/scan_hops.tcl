# Scan hops of the top by clock leaf

# Check the inputs
if {![info exists ::env(REPO_ROOT)]} {
  set ::env(REPO_ROOT) [file dirname [file dirname [file normalize [info script]]]]
}
if {![info exists ::env(BUILD_ROOT)]} {
  set ::env(BUILD_ROOT) $::env(REPO_ROOT)/build
}
foreach name {FLOW_HOME ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "scan_hops: set $name (FLOW_HOME, ODB and OUT are needed, SPEF and LANE_VIEWS are optional)"
    exit 2
  }
}

proc fail {message} {
  puts stderr "scan_hops: FAILED, $message"
  exit 1
}

set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$::env(BUILD_ROOT)/lane/views_routed"}]
foreach file [concat $::env(ODB) $spef_file $lane_views/equ_lane_slow.lib $lane_views/equ_lane_fast.lib] {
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
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated"
}

# Read the shift constraints with the tree propagated
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_shift.sdc
finish_checks scan_hops

# The clock net's driver of a flop, through nothing
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getName]
    }
  }
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  return none
}

# The next scan flop from a flop's QN, with the buffers between
proc next_hop {inst} {
  set net [[$inst findITerm QN] getNet]
  set buffers 0
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        return [list $load $depth]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$load findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return {}
}

# Walk every hop between two of the top's flops
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set next [next_hop $inst]
  if {[llength $next] == 0} {
    continue
  }
  lassign $next capture buffers
  set launch_leaf [leaf_of $inst]
  set capture_leaf [leaf_of $capture]
  set skew [expr {[clock_rise_arrival [$capture getName]/CLK fast] - [clock_rise_arrival [$inst getName]/CLK fast]}]
  set slack [get_property [get_pins [$capture getName]/SI] slack_min]
  lassign [$inst getLocation] x0 y0
  lassign [$capture getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  lappend hops [list [expr {$launch_leaf eq $capture_leaf}] $buffers $skew $slack $distance [$inst getName] [$capture getName] $launch_leaf $capture_leaf]
}
if {[llength $hops] == 0} {
  fail "no hop between two scan flops"
}

# Sum up by same leaf and other leaf
set out [open $::env(OUT) w]
puts $out "# scan_hops: [llength $hops] hops, parasitics $parasitics, shift mode, FF"
puts $out [format "%-11s %6s %8s %10s %10s %10s %10s" class hops buffers "skew mean" "skew max" "slack min" "um mean"]
foreach class {1 0} label {same_leaf other_leaf} {
  set count 0
  set buffer_total 0
  set skews {}
  set slacks {}
  set distances {}
  foreach hop $hops {
    if {[lindex $hop 0] != $class} {
      continue
    }
    incr count
    incr buffer_total [lindex $hop 1]
    lappend skews [lindex $hop 2]
    lappend slacks [lindex $hop 3]
    lappend distances [lindex $hop 4]
  }
  if {$count == 0} {
    puts $out [format "%-11s %6d" $label 0]
    continue
  }
  puts $out [format "%-11s %6d %8d %10.1f %10.1f %10.1f %10.1f" $label $count $buffer_total \
    [expr {[tcl::mathop::+ {*}$skews] / $count}] [tcl::mathfunc::max {*}$skews] \
    [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$distances] / $count}]]
}
puts $out "# same launch capture buffers skew_ff slack_ff um launch_leaf capture_leaf"
foreach hop $hops {
  lassign $hop same buffers skew slack distance launch capture launch_leaf capture_leaf
  puts $out [format "%d %s %s %d %.1f %.1f %.1f %s %s" $same $launch $capture $buffers $skew $slack $distance $launch_leaf $capture_leaf]
}
close $out
puts "scan_hops: [llength $hops] hops written to $::env(OUT) ([expr {[clock seconds] - $start}] s)"
