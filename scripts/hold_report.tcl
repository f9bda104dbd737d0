# Hold buffers and clock arrivals of the top

# Check the inputs
if {![info exists ::env(REPO_ROOT)]} {
  set ::env(REPO_ROOT) [file dirname [file dirname [file normalize [info script]]]]
}
if {![info exists ::env(BUILD_ROOT)]} {
  set ::env(BUILD_ROOT) $::env(REPO_ROOT)/build
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 3
}
foreach name {FLOW_HOME OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "hold_report: set $name (FLOW_HOME and OUT are needed, ODB, SPEF and LANE_VIEWS are optional)"
    exit 2
  }
}

proc fail {message} {
  puts stderr "hold_report: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [env_or ODB $::env(BUILD_ROOT)/top/cts/equ_top.odb]
set spef_file [env_or SPEF ""]
set lane_views [env_or LANE_VIEWS $::env(BUILD_ROOT)/lane/views_routed]
set out_file $::env(OUT)
foreach file [concat $odb_file $spef_file $lane_views/equ_lane_slow.lib $lane_views/equ_lane_fast.lib] {
  if {![file exists $file]} {
    fail "no such file: $file"
  }
}
set start [clock seconds]

# Read the database with the slow and fast corners
read_db $odb_file
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast} [list $lane_views/equ_lane_CORNER.lib]
set block [ord::get_db_block]
if {[$block getName] ne "equ_top"} {
  fail "$odb_file holds [$block getName], not equ_top"
}
puts "hold_report: equ_top from $odb_file, lane views from $lane_views"

# Take the parasitics from the SPEF, or estimate them from the placement
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Read the 800G constraints with the tree propagated
#
# The SDC picks its port reference register from the arrivals it sees, so it
# is read after the parasitics, as in the final stage. It holds scan_en and
# test_mode low. The scan paths keep their hold checks at the SI pins, so
# they show up as a group of their own.
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
finish_checks hold_report
set hold_wns [sta::worst_slack -corner fast -min]
set setup_wns [sta::worst_slack -corner slow -max]
puts [format "hold_report: parasitics %s, setup at SS WNS %.1f ps, hold at FF WNS %.1f ps (%d s)" \
  $parasitics $setup_wns $hold_wns [expr {[clock seconds] - $start}]]

# Find the hold buffers and the delay cells
#
# The resizer names its hold buffers hold<n>, inside the module of the net
# it splits (u_pool/hold8400, for example). The pool's u_hold instances are
# RTL and are left out by the exact match.
set hold_buffers {}
set hold_masters {}
set delay_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
    dict incr hold_masters $master
  }
  if {[regexp {^(HB|DLY)} $master]} {
    dict incr delay_masters $master
  }
}
if {[llength $hold_buffers] == 0} {
  fail "no hold buffers (hold<n>) in $odb_file"
}
puts "hold_report: [llength $hold_buffers] hold buffers ([join [lmap {name count} $hold_masters {set _ "$count $name"}] {, }])"

# The early and late rise arrival of clk_dsp at a clock pin, in ps, at one corner
proc clock_arrivals {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne "clk_dsp"} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$side eq "min" && ($early eq "" || $arrival < $early)} {
        set early $arrival
      }
      if {$side eq "max" && ($late eq "" || $arrival > $late)} {
        set late $arrival
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    fail "no $corner arrival of clk_dsp at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The lane's mean rise insertion delay in one corner's view, in ps
proc lane_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pattern {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set values [lmap {match value} [regexp -all -inline $pattern $text] {set value}]
  if {[llength $values] != 2} {
    fail "[llength $values] rise clock tree paths in $lib_file, not a min and a max"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc register_group {name} {
  switch -regexp -- $name {
    {^u_link[0-9]+/} {
      return u_link*
    }
    {^u_pool/} {
      return u_pool
    }
    {^u_seq/} {
      return u_seq
    }
    {^(u_clamp|u_rst_clamp)} {
      return clamps
    }
  }
  return other
}

# Measure the clock at the top's registers and at the lanes
#
# Each pin takes the midpoint of its early and late arrival. A lane's
# registers take the lane's clock pin plus the mean rise insertion delay of
# the view of the same corner. The arrivals are also kept by instance, for
# the launch and capture of the paths behind the buffers.
set corners {slow fast}
foreach corner $corners {
  set insertion($corner) [lane_insertion $lane_views/equ_lane_$corner.lib]
}
set register_groups {u_link* u_pool u_seq clamps other}
set top_pins 0
foreach pin [all_registers -clock clk_dsp -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match */ICG* $cell]} {
    continue
  }
  set inst [file dirname $name]
  if {[regexp {^u_lane[0-7]$} $inst]} {
    foreach corner $corners {
      lassign [clock_arrivals $pin $corner] early late
      set middle [expr {($early + $late) / 2.0}]
      set register_arrival($inst,$corner) [expr {$middle + $insertion($corner)}]
      lappend arrivals(lane_pins,$corner) $middle
      lappend arrivals(lanes,$corner) $register_arrival($inst,$corner)
      lappend arrivals($inst,$corner) $register_arrival($inst,$corner)
      lappend late_arrivals($corner) [expr {$late + $insertion($corner)}]
    }
    continue
  }
  set group [register_group $name]
  foreach corner $corners {
    lassign [clock_arrivals $pin $corner] early late
    set register_arrival($inst,$corner) [expr {($early + $late) / 2.0}]
    lappend arrivals($group,$corner) $register_arrival($inst,$corner)
    lappend arrivals(top,$corner) $register_arrival($inst,$corner)
  }
  incr top_pins
}
if {$top_pins == 0 || ![info exists arrivals(lanes,slow)] || [llength $arrivals(lanes,slow)] != 8} {
  fail "clk_dsp reaches $top_pins top registers and not eight lanes"
}
foreach corner $corners {
  set reference($corner) [mean_clock_arrival clk_dsp $corner]
}

# Find the register that the SDC took as the ports' reference
if {![info exists ::dsp_outside] || [lsearch -exact $::dsp_outside -reference_pin] < 0} {
  fail "the SDC left no clk_dsp reference pin in dsp_outside"
}
set reference_pin [lindex $::dsp_outside [expr {[lsearch -exact $::dsp_outside -reference_pin] + 1}]]
foreach corner $corners {
  lassign [clock_arrivals $reference_pin $corner] early late
  set reference_arrival($corner) [expr {($early + $late) / 2.0}]
}
puts "hold_report: clock arrivals measured ([expr {[clock seconds] - $start}] s)"

# Collect the endpoints a net feeds, through combinational cells
#
# The sets are kept by net, because a chain of hold buffers shares its tail.
# A net is marked before it is followed so that a loop ends there.
proc net_endpoints {net} {
  global endpoints_of
  set id [$net getId]
  if {[info exists endpoints_of($id)]} {
    return $endpoints_of($id)
  }
  set endpoints_of($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found [$bterm getName] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      dict set found [$inst getName]/[[$iterm getMTerm] getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach endpoint [net_endpoints [$output getNet]] {
          dict set found $endpoint 1
        }
      }
    }
  }
  set endpoints_of($id) [dict keys $found]
  return $endpoints_of($id)
}

# The worst slack at a pin at one corner, in ps, or "" without a check
proc corner_slack {pin corner side} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner} {
          continue
        }
        set slack [sta::time_sta_ui [$path slack]]
        if {abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      $paths finish
    }
  }
  return $worst
}

proc endpoint_group {name} {
  switch -regexp -- $name {
    {/SI$} - {^u_lane[0-7]/scan_} - {^scan_out} {
      return scan
    }
    {^u_lane[0-7]/bin_} {
      return bin
    }
    {^(tap_|bin_ready)} {
      return tap
    }
    {^u_lane[0-7]/(cmd_|sum_)} - {^u_link[0-9]+/} {
      return link
    }
    {^u_pool/} {
      return pool
    }
  }
  return other
}

# Follow every hold buffer to its endpoints
#
# The database escapes the brackets of hierarchical names, so every endpoint
# is renamed as the timer names it.
foreach inst $hold_buffers {
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set endpoints {}
  if {$output_net ne "NULL"} {
    foreach endpoint [net_endpoints $output_net] {
      if {![info exists timer_name($endpoint)]} {
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL"} {
          fail "no pin $endpoint in the timing graph"
        }
        set timer_name($endpoint) [get_full_name $pin]
        set endpoint_pin($timer_name($endpoint)) $pin
      }
      lappend endpoints $timer_name($endpoint)
    }
  }
  set buffer_endpoints([$inst getName]) $endpoints
}
puts "hold_report: [array size endpoint_pin] endpoints behind the hold buffers ([expr {[clock seconds] - $start}] s)"

# Time every endpoint once
foreach endpoint [array names endpoint_pin] {
  set hold_slack($endpoint) [corner_slack $endpoint_pin($endpoint) fast min]
  set setup_slack($endpoint) [corner_slack $endpoint_pin($endpoint) slow max]
}

# The clock arrival behind a register, lane or port pin, or "" off clk_dsp
proc clocked_arrival {pin_name corner} {
  global register_arrival reference_arrival
  if {[string first / $pin_name] < 0} {
    return $reference_arrival($corner)
  }
  set inst [file dirname $pin_name]
  return [expr {[info exists register_arrival($inst,$corner)] ? $register_arrival($inst,$corner) : ""}]
}

proc launch_kind {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  return [expr {[regexp {^u_lane[0-7]/} $pin_name] ? "lane" : "top"}]
}

# The earliest arrival at a pin at FF, in ps
proc early_arrival {pin} {
  set earliest ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne "fast"} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      $paths finish
    }
  }
  return $earliest
}

# Find the launch of the worst hold path at FF into every endpoint
#
# The skew is the capture register's clock arrival less the launch
# register's, each as in the arrival table, so that a lane counts with its
# insertion delay and a port with its reference register. The path ends are
# read out before any other timing query, which would free them.
set path_ends [find_timing_paths -to [lmap endpoint [array names endpoint_pin] {set endpoint_pin($endpoint)}] \
  -path_delay min -scenes fast -group_path_count [expr {2 * [array size endpoint_pin]}] -endpoint_path_count 1]
set traced {}
foreach path_end $path_ends {
  lappend traced [list [get_full_name [$path_end pin]] [get_full_name [[[$path_end path] start_path] pin]] \
    [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
}
foreach item $traced {
  lassign $item endpoint startpoint path_pins
  set launch($endpoint) [launch_kind $startpoint]
  set launch_pin($endpoint) $startpoint
  foreach corner $corners {
    set capture_time [clocked_arrival $endpoint $corner]
    set launch_time [clocked_arrival $startpoint $corner]
    set skew($endpoint,$corner) [expr {$capture_time eq "" || $launch_time eq "" ? "" : $capture_time - $launch_time}]
  }

  # Take the hold buffers' delay off the slack
  #
  # The path lists its pins from the endpoint back, so a buffer's input
  # follows its output. The lighter load on the driver without the buffers
  # is not counted, so the bare slack is an estimate.
  set buffered 0.0
  for {set index 0} {$index < [llength $path_pins] - 1} {incr index} {
    if {[regexp {(^|/)hold[0-9]+/Y$} [lindex $path_pins $index]]} {
      set output_time [early_arrival [sta::find_pin [lindex $path_pins $index]]]
      set input_time [early_arrival [sta::find_pin [lindex $path_pins [expr {$index + 1}]]]]
      set buffered [expr {$buffered + $output_time - $input_time}]
    }
  }
  if {$hold_slack($endpoint) ne ""} {
    set bare_slack($endpoint) [expr {$hold_slack($endpoint) - $buffered}]
  }
}
puts "hold_report: [llength $traced] hold paths traced ([expr {[clock seconds] - $start}] s)"

# Put each buffer with the endpoint of the worst hold slack at FF
#
# That endpoint is the one the repair served. A buffer whose endpoints have
# no hold check goes with the first of them.
set groups {bin tap link pool scan other}
set launch_count {}
set margin_count {}
set lane_count {}
foreach group $groups {
  set buffer_count($group) 0
  set served($group) {}
}
foreach inst $hold_buffers {
  set endpoints $buffer_endpoints([$inst getName])
  set chosen [lindex $endpoints 0]
  foreach endpoint $endpoints {
    set slack $hold_slack($endpoint)
    if {$slack ne "" && ($hold_slack($chosen) eq "" || $slack < $hold_slack($chosen))} {
      set chosen $endpoint
    }
  }
  set group [expr {$chosen eq "" ? "other" : [endpoint_group $chosen]}]
  incr buffer_count($group)
  foreach endpoint $endpoints {
    lappend served($group) $endpoint
  }
  set kind [expr {[info exists launch($chosen)] ? $launch($chosen) : "none"}]
  dict incr launch_count $group,$kind
  lappend launch_endpoints($group,$kind) $chosen
  if {[info exists bare_slack($chosen)] && $bare_slack($chosen) >= 0.0} {
    dict incr margin_count $group,$kind
  }
  if {$group in {bin tap link} && ([regexp {u_lane([0-7])/} "$chosen [expr {$kind eq "none" ? "" : $launch_pin($chosen)}]" -> lane]
      || [regexp {^u_link([0-7])/} $chosen -> lane])} {
    dict incr lane_count $group,$lane
  }
}
puts "hold_report: buffers grouped ([expr {[clock seconds] - $start}] s)"

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc worst {values} {
  set values [lsearch -all -inline -not $values ""]
  if {[llength $values] == 0} {
    return "n/a"
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

# Write the tables
set lines {}
lappend lines "Hold buffers of equ_top, func800, setup at SS and hold at FF"
lappend lines "Database: $odb_file"
lappend lines "Parasitics: $parasitics"
lappend lines [format "Setup at SS WNS %.1f ps, hold at FF WNS %.1f ps" $setup_wns $hold_wns]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
lappend lines [format "Hold buffers: %d of %d cells (%.1f%%), %s" [llength $hold_buffers] $cells \
  [expr {100.0 * [llength $hold_buffers] / $cells}] [join [lmap {name count} $hold_masters {set _ "$count $name"}] {, }]]
if {[dict size $delay_masters]} {
  lappend lines "Delay cells: [join [lmap {name count} $delay_masters {set _ "$count $name"}] {, }]"
} else {
  lappend lines "Delay cells: none"
}
lappend lines ""
lappend lines [format "%-8s %8s %10s %14s %14s" group buffers endpoints "worst hold FF" "worst setup SS"]
set total_buffers 0
foreach group $groups {
  set endpoints [lsort -unique $served($group)]
  set holds [lmap endpoint $endpoints {set hold_slack($endpoint)}]
  set setups [lmap endpoint $endpoints {set setup_slack($endpoint)}]
  lappend lines [format "%-8s %8d %10d %14s %14s" $group $buffer_count($group) [llength $endpoints] \
    [worst $holds] [worst $setups]]
  incr total_buffers $buffer_count($group)
}
lappend lines [format "%-8s %8d" total $total_buffers]
lappend lines ""
lappend lines "Launch of the worst hold path at FF behind each buffer (skew: capture less launch clock, ps;"
lappend lines "margin only: the path meets hold at FF without its hold buffers)"
lappend lines [format "%-8s %-7s %8s %7s %10s %10s %10s %10s" group launch buffers margin "SS mean" "FF mean" "FF min" "FF max"]
foreach group $groups {
  foreach kind {port lane top none} {
    if {![dict exists $launch_count $group,$kind]} {
      continue
    }
    set margin_only [expr {[dict exists $margin_count $group,$kind] ? [dict get $margin_count $group,$kind] : 0}]
    set line [format "%-8s %-7s %8d %7d" $group $kind [dict get $launch_count $group,$kind] $margin_only]
    foreach corner $corners {
      set values {}
      foreach endpoint $launch_endpoints($group,$kind) {
        if {[info exists skew($endpoint,$corner)] && $skew($endpoint,$corner) ne ""} {
          lappend values $skew($endpoint,$corner)
        }
      }
      if {[llength $values] == 0} {
        append line [expr {$corner eq "slow" ? [format " %10s" n/a] : [format " %10s %10s %10s" n/a n/a n/a]}]
      } elseif {$corner eq "slow"} {
        append line [format " %10.1f" [mean $values]]
      } else {
        append line [format " %10.1f %10.1f %10.1f" [mean $values] [tcl::mathfunc::min {*}$values] \
          [tcl::mathfunc::max {*}$values]]
      }
    }
    lappend lines $line
  }
}

lappend lines ""
lappend lines "Bin, tap and link buffers by lane (lane of the launch or capture, or the lane's link)"
set line [format "%-8s" group]
for {set lane 0} {$lane < 8} {incr lane} {
  append line [format " %7s" u_lane$lane]
}
lappend lines $line
foreach group $groups {
  set line [format "%-8s" $group]
  set any 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set count [expr {[dict exists $lane_count $group,$lane] ? [dict get $lane_count $group,$lane] : 0}]
    append line [format " %7d" $count]
    incr any $count
  }
  if {$any} {
    lappend lines $line
  }
}

lappend lines ""
lappend lines "Clock arrivals of clk_dsp (ps, rise, midpoint of early and late; less top: minus the top registers' mean)"
lappend lines [format "Lane insertion delay (mean rise clock tree path): %.1f ps at SS, %.1f ps at FF" \
  $insertion(slow) $insertion(fast)]
lappend lines [format "%-16s %5s %7s %7s %7s %8s %7s %7s %7s %8s" group pins "SS min" "SS mean" "SS max" \
  "less top" "FF min" "FF mean" "FF max" "less top"]
set top_mean(slow) [mean $arrivals(top,slow)]
set top_mean(fast) [mean $arrivals(top,fast)]
set lane_mean(slow) [mean $arrivals(lanes,slow)]
set lane_mean(fast) [mean $arrivals(lanes,fast)]
set rows {}
foreach group $register_groups {
  if {[info exists arrivals($group,slow)]} {
    lappend rows $group
  }
}
lappend rows top lane_pins
for {set lane 0} {$lane < 8} {incr lane} {
  lappend rows u_lane$lane
}
lappend rows lanes
set labels {top "top registers" lane_pins "lane clock pins" lanes "lane registers"}
foreach row $rows {
  set label [expr {[dict exists $labels $row] ? [dict get $labels $row] : $row}]
  set line [format "%-16s %5d" $label [llength $arrivals($row,slow)]]
  foreach corner $corners {
    set values $arrivals($row,$corner)
    append line [format " %7.1f %7.1f %7.1f %+8.1f" [tcl::mathfunc::min {*}$values] [mean $values] \
      [tcl::mathfunc::max {*}$values] [expr {[mean $values] - $top_mean($corner)}]]
  }
  lappend lines $line
}
foreach {label values} [list "mean reference" [array get reference] "reference pin" [array get reference_arrival]] {
  set line [format "%-16s %5s" $label ""]
  foreach corner $corners {
    set value [dict get $values $corner]
    append line [format " %7s %7.1f %7s %+8.1f" "" $value "" [expr {$value - $top_mean($corner)}]]
  }
  lappend lines $line
}
lappend lines "Reference pin: [get_full_name $reference_pin]"
lappend lines ""
lappend lines [format "Lane registers less top registers: %+.1f ps at SS, %+.1f ps at FF" \
  [expr {$lane_mean(slow) - $top_mean(slow)}] [expr {$lane_mean(fast) - $top_mean(fast)}]]
lappend lines [format "Lane registers less the mean reference: %+.1f ps at SS, %+.1f ps at FF" \
  [expr {$lane_mean(slow) - $reference(slow)}] [expr {$lane_mean(fast) - $reference(fast)}]]
lappend lines [format "Lane registers from the late clock pin arrival: %.1f ps at SS, %.1f ps at FF" \
  [mean $late_arrivals(slow)] [mean $late_arrivals(fast)]]

set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "hold_report: wrote $out_file ([expr {[clock seconds] - $start}] s)"
