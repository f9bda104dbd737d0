# Clock tree nets against the slew limits

# Check the inputs
#
# ODB is read with either global routes made here as the route stage makes
# them (GLOBAL=1) or its extracted wires (SPEF). Each tree net gets a line in OUT with the worst slew of its loads
# at SS and FF as a share of the limits of make clock-slew, its pins'
# half-perimeter, its routed length and its non-default rule.
if {![info exists ::env(REPO_ROOT)]} {
  set ::env(REPO_ROOT) [file dirname [file dirname [file normalize [info script]]]]
}
if {![info exists ::env(BUILD_ROOT)]} {
  set ::env(BUILD_ROOT) $::env(REPO_ROOT)/build
}
proc fail {message} {
  puts stderr "clock_nets: FAILED, $message"
  exit 1
}
foreach name {FLOW_HOME ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_nets: set $name (FLOW_HOME, ODB, OUT, and GLOBAL=1 or SPEF are needed)"
    exit 2
  }
}
set global [expr {[info exists ::env(GLOBAL)] && $::env(GLOBAL) eq "1"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$global == ($spef ne "")} {
  puts stderr "clock_nets: set one of GLOBAL=1 and SPEF"
  exit 2
}
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$::env(BUILD_ROOT)/lane/views_routed"}]
foreach file [concat [list $::env(ODB) $lane_views/equ_lane_slow.lib $lane_views/equ_lane_fast.lib] $spef] {
  if {![file exists $file]} {
    fail "no such file: $file"
  }
}

read_db $::env(ODB)
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast} [list $lane_views/equ_lane_CORNER.lib]
set block [ord::get_db_block]
if {[$block getName] ne "equ_top"} {
  fail "$::env(ODB) holds [$block getName], not equ_top"
}
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
finish_checks clock_nets
source $platform/setRC.tcl

# The wires
if {$global} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  set length_flag -global_route
  set source "global routes"
} else {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set length_flag -detailed_route
  set source "extracted wires ($spef)"
}
source $::env(REPO_ROOT)/flow/top/eco_clock_slew.tcl
sta::worst_slack_cmd max

# Routed length of one net, from the router's own report
proc routed_length {net_name} {
  global length_flag
  utl::redirectStringBegin
  catch {report_wire_length -net $net_name $length_flag}
  set text [utl::redirectStringEnd]
  set lengths [regexp -all -inline {[0-9]+\.?[0-9]*(?=um)} $text]
  if {[llength $lengths] == 0} {
    fail "no routed length of $net_name in: $text"
  }
  return [lindex $lengths end]
}

# The loads that make clock-slew judges, as eco_slew_loads picks them
proc tree_loads_of {pins} {
  set tree {}
  foreach pin $pins {
    set master [[[$pin getInst] getMaster] getName]
    set name [[$pin getMTerm] getName]
    if {([string match BUF* $master] && $name eq "A") || ([string match ICG* $master] && $name eq "CLK")
        || ([regexp {^(DFF|SDF|DHL|DLL)} $master] && $name eq "CLK") || ($master eq "equ_lane" && $name eq "clk_dsp")} {
      lappend tree $pin
    }
  }
  return $tree
}

# One line a tree net
set rows {}
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver ""
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    set centre [eco_slew_centre [$pin getInst]]
    lappend xs [lindex $centre 0]
    lappend ys [lindex $centre 1]
    if {[$pin isOutputSignal]} {
      set driver [[[$pin getInst] getMaster] getName]
      continue
    }
    lappend loads $pin
  }
  set tree_loads [tree_loads_of $loads]
  if {[llength $tree_loads] == 0 || $driver eq ""} {
    continue
  }
  incr tree_nets
  set worst {slow 0.0 fast 0.0}
  set share {slow 0.0 fast 0.0}
  foreach pin $tree_loads {
    set kind [expr {[[[$pin getInst] getMaster] getName] eq "equ_lane" ? "lane" : "tree"}]
    foreach corner {slow fast} {
      set slew [eco_slew_at [sta::find_pin [eco_slew_name $pin]] $corner]
      set limit [dict get $eco_slew_limits $corner $kind]
      if {$slew / $limit > [dict get $share $corner]} {
        dict set share $corner [expr {$slew / $limit}]
        dict set worst $corner $slew
      }
    }
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set length [routed_length [$net getName]]
  set ndr [$net getNonDefaultRule]
  set ndr_name [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}]
  lappend rows [list [expr {max([dict get $share slow], [dict get $share fast])}] \
    [format "%-44s %-20s %5d %7.1f %7.1f %5.1f %6.1f %5.2f %6.1f %5.2f  %s" [$net getName] $driver \
      [llength $loads] $hpwl $length [expr {$hpwl > 0 ? $length / $hpwl : 0.0}] \
      [dict get $worst slow] [dict get $share slow] [dict get $worst fast] [dict get $share fast] $ndr_name]]
}
if {$tree_nets == 0} {
  fail "no clock tree nets in $::env(ODB)"
}

set handle [open $::env(OUT) w]
puts $handle "clock_nets: $tree_nets tree nets of [file tail $::env(ODB)] on the $source"
puts $handle "shares are of the limits of make clock-slew (tree pins 86.6 ps at SS and 46.6 ps at FF, lane pins at the views' edge)"
puts $handle [format "%-44s %-20s %5s %7s %7s %5s %6s %5s %6s %5s  %s" net driver loads hpwl_um wire_um ratio ss_ps ss fs_ps ff ndr]
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $handle [lindex $row 1]
}
close $handle
puts "clock_nets: wrote $::env(OUT), $tree_nets tree nets"
