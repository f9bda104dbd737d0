# Clock slew repair of the top's trees on the extracted wires, in the ECO
#
# The tree stage's repair (flow/top/clock_slew_repair.tcl) judges the nets
# at SS on an estimate of the wires, and the lane balance adds its delay
# buffers after it. On the sixth routed top, the project's clock slew check
# then found 6, 13 and 18 pins over at SS, TT and FF, on wires that the
# estimate had read short and on the balance's first delay buffers, and FF
# bound: the wires' share of a slew is the same at every corner, while the
# limit falls from 86.6 ps at SS to 46.6 ps at FF.
#
# Here every clock input of the trees (buffer, gate, register and lane
# clock pins) is judged at SS and FF on the extracted wires that the ECO
# reads, against the check's limits (scripts/check_clock_slew.tcl): lane
# clock pins at the lane views' edge (flow/common/clock_slew.tcl), other
# pins at 60 ps at TT scaled by the tree buffer's transition, 86.6 ps at SS
# and 46.6 ps at FF. Tree pins are repaired above 98% of their limit, lane
# pins above their limit, since a buffer in front of a lane shifts that
# lane's clock. Each net with pins over gets a BUFx12 that drives those pins
# and every load nearer to their centroid than to the net's driver: halfway
# from the driver for a single load, 60% of the way for a group. On a
# wire-bound net the buffer takes about the delay of the wire that it
# replaces, so the sinks' arrival moves little; the repairs that follow in
# the ECO take up what it does move.
#
# Needs block, the slow and fast corners and the extracted wires loaded.

source $::env(REPO_ROOT)/flow/common/clock_slew.tcl
set eco_slew_limits [dict create \
  slow [dict create tree 86.6 lane [dict get $lane_clock_slew slow]] \
  fast [dict create tree 46.6 lane [dict get $lane_clock_slew fast]]]
set eco_slew_margin {tree 0.98 lane 1.0}
set eco_slew_cell BUFx12_ASAP7_75t_L

# Worst slew, rise or fall, at a pin in one corner
proc eco_slew_at {pin corner} {
  array set keys [list -scenes $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {![string is double -strict $text]} {
        error "eco_clock_slew: no slew at [get_full_name $pin] in $corner ($text)"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# Clock inputs of the trees, as odb pins
proc eco_slew_loads {} {
  global block
  set loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set master [[[$pin getInst] getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {([string match BUF* $master] && $name eq "A") || ([string match ICG* $master] && $name eq "CLK")
          || ([regexp {^(DFF|SDF|DHL|DLL)} $master] && $name eq "CLK") || ($master eq "equ_lane" && $name eq "clk_dsp")} {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc eco_slew_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc eco_slew_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins over their limits, by net: net name -> odb pins
proc eco_slew_over {} {
  global eco_slew_limits eco_slew_margin
  sta::worst_slack_cmd max
  set over [dict create]
  set pairs 0
  set checked 0
  foreach pin [eco_slew_loads] {
    set name [eco_slew_name $pin]
    set kind [expr {[[[$pin getInst] getMaster] getName] eq "equ_lane" ? "lane" : "tree"}]
    set sta_pin [get_pins $name]
    if {[llength $sta_pin] != 1} {
      error "eco_clock_slew: $name is not one pin in the timer"
    }
    incr checked
    foreach corner {slow fast} {
      set limit [dict get $eco_slew_limits $corner $kind]
      set slew [eco_slew_at $sta_pin $corner]
      if {$slew > [dict get $eco_slew_margin $kind] * $limit} {
        incr pairs
        dict set over [[$pin getNet] getName] $name $pin
        puts [format "eco_clock_slew: %s at %s %.1f ps (limit %.1f ps)" $name $corner $slew $limit]
      }
    }
  }
  if {$checked == 0} {
    error "eco_clock_slew: no clock input found on the trees"
  }
  puts "eco_clock_slew: $checked clock inputs, $pairs pin and corner pairs over the repair's bar on [dict size $over] nets"
  return $over
}

# A buffer in front of each net's pins over; returns the number added
proc eco_slew_repair {over tag} {
  global block eco_slew_cell
  set added 0
  dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "eco_clock_slew: $net_name is driven by a port, left as it is"
      continue
    }
    lassign [eco_slew_centre $driver] driver_x driver_y
    set sum_x 0
    set sum_y 0
    dict for {name pin} $pins {
      lassign [eco_slew_centre [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [dict size $pins]}]
    set centre_y [expr {$sum_y / [dict size $pins]}]
    # the pins over, and every load nearer to their centroid than to the
    # driver, as timer pins (names with brackets do not survive a list of
    # patterns)
    set group {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [eco_slew_centre [$iterm getInst]] x y
      set name [eco_slew_name $iterm]
      if {[dict exists $pins $name] || abs($x - $centre_x) + abs($y - $centre_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend group [get_pins $name]
      }
    }
    set share [expr {[llength $group] == 1 ? 0.5 : 0.6}]
    set x [expr {int($driver_x + $share * ($centre_x - $driver_x))}]
    set y [expr {int($driver_y + $share * ($centre_y - $driver_y))}]
    incr added
    set buffer_name clkslew_${tag}_$added
    set before [llength [$net getITerms]]
    insert_buffer -buffer_cell $eco_slew_cell -load_pins $group \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_out
    set new_nets 0
    foreach new_net [$block getNets] {
      if {[string match *${buffer_name}_out* [$new_net getName]]} {
        $new_net setSigType CLOCK
        incr new_nets
      }
    }
    if {$new_nets != 1 || [llength [$net getITerms]] != $before - [llength $group] + 1} {
      error "eco_clock_slew: no buffer in front of [llength $group] loads of $net_name"
    }
    puts [format "eco_clock_slew: %s: %s drives %d of its %d loads, %.1f um from the driver to their centroid" \
      $net_name $buffer_name [llength $group] [expr {$before - 1}] \
      [ord::dbu_to_microns [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]]]
  }
  puts "eco_clock_slew: $added buffers added"
  return $added
}
