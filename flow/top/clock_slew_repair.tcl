# Clock slew repair of the top's trees
#
# In the fourth routed top 36 pins of clk_dsp's tree were over the project's
# clock slew limit at SS (86.6 ps, up to 116 ps on the sign-off's
# parasitics): leaf buffer inputs on the level above the leaves, whose
# buffers drove 13 to 24 leaf buffers (up to 54 fF), and the clock inputs of
# the outer lanes' gates at the ends of long wires. The tree builder sizes
# its nets for the kit's 320 ps limit, not for the project's.
#
# Every clock input of the trees (buffers, gates and registers) whose slew
# at SS or FF, on placement estimates, is over its target is repaired here,
# once before the lanes and the registers are balanced and once after, for
# the balance's delay buffers:
# - a net whose loads over 40 um from its driver are three or fewer (a long
#   wire to the outer gates, or a leaf with a few far registers) gets a
#   buffer halfway to them, which drives them;
# - any other net gets a BUFx24 as its driver, whose output resistance is
#   half a BUFx12's;
# - a net whose driver is a BUFx24 already, with more than three loads,
#   gets a clone of its driver, which takes the half of the loads on the far
#   side of the median along the net's longer axis, and stands halfway from
#   the driver to their centroid (at the centroid, its own input wire became
#   the next net over the target).
#
# Targets: the limits of make clock-slew (86.6 ps at SS, 46.6 ps at FF, the
# sign-off's 60 ps at TT scaled by the tree buffer's transition), less 5%.
# On the sixth routed top 20 of the 26 pins that the ECO had to repair were
# over at FF only: their slew is set by the wire, which is the same at every
# corner, so the FF limit binds where the SS target of 70 ps alone let them
# pass.
#
# Wire RC: over the 96 clock nets of the fifth routed top with more than
# 30 um of half-perimeter, the extracted resistance per um of half-perimeter
# was 36.7 ohm at the median and 63.2 ohm at the 90th percentile, and the
# capacitance 0.186 fF (median). The repair estimates with the medians. With
# the 90th percentile it added 73 buffers, 54 clones and 42 stronger drivers
# (14, 9 and 11 before), and the outer lanes' branches then came too late
# for the lane balance. The worst net of the sixth routed top,
# clknet_5_23_0_clk_dsp_regs, read 68.9 ps at SS on the medians and 106 ps
# at SS and 99 ps at FF extracted. Its wire sets most of its slew, which is
# the same at FF, where the target is 44.3 ps.
#
# Needs block and the slow and fast corners loaded. Leaves the tree's wire
# RC on M5, as the callers set it.

set clock_slew_targets {slow 82.3 fast 44.3}
set clock_slew_rounds 8
set_wire_rc -clock -resistance 0.0367 -capacitance 0.186

# Buffer, gate and register clock inputs on the trees, as odb pins
proc tree_buffer_loads {} {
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
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {([string match BUF* $master] && $name eq "A") || ([string match ICG* $master] && $name eq "CLK")
          || ([regexp {^(DFF|SDF|DHL|DLL)} $master] && $name eq "CLK")} {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Worst slew, rise or fall, at a pin in one corner
proc pin_slew_at {pin corner} {
  array set keys [list -scenes $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [[get_pins [pin_name $pin]] vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {![string is double -strict $text]} {
        error "clock_slew_repair: no slew at [pin_name $pin] in $corner ($text)"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clone the driver of net for the far half of its loads
proc clone_driver {net loads index} {
  global block
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    error "clock_slew_repair: [$net getName] has no driver"
  }
  set xs {}
  set ys {}
  foreach pin $loads {
    lassign [inst_centre [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $loads {list $pin [lindex [inst_centre [$pin getInst]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_at [lindex [inst_centre $driver] $axis]
  set median [lindex $sorted $half 1]
  set far [expr {$driver_at < $median ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign [inst_centre [[lindex $entry 0] getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$driver getMaster]
  set clone [odb::dbInst_create $block $master [$driver getName]_slew$index]
  set clone_net [odb::dbNet_create $block [$net getName]_slew$index]
  $clone_net setSigType CLOCK
  lassign [inst_centre $driver] driver_x driver_y
  $clone setLocation [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach entry $far {
    set pin [lindex $entry 0]
    $pin disconnect
    $pin connect $clone_net
  }
  return [llength $far]
}

# Count on from an earlier pass, so that new names stay unique
foreach counter {clock_slew_clones clock_slew_swaps clock_slew_buffers} {
  if {![info exists $counter]} {
    set $counter 0
  }
}
set clock_slew_strong BUFx24_ASAP7_75t_L
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  estimate_parasitics -placement
  # bring the slews up to date
  sta::worst_slack_cmd max
  set over {}
  set worst {slow 0.0 fast 0.0}
  foreach pin [tree_buffer_loads] {
    foreach corner {slow fast} {
      set slew [pin_slew_at $pin $corner]
      dict set worst $corner [expr {max([dict get $worst $corner], $slew)}]
      if {$slew > [dict get $clock_slew_targets $corner]} {
        dict lappend over [[$pin getNet] getName] $pin
      }
    }
  }
  set over [dict map {net pins} $over {lsort -unique $pins}]
  puts [format "clock_slew_repair: round %d, %d nets with buffer, gate or register clock inputs over %.1f ps at SS or %.1f ps at FF, worst %.1f / %.1f ps" \
    $round [dict size $over] [dict get $clock_slew_targets slow] [dict get $clock_slew_targets fast] [dict get $worst slow] [dict get $worst fast]]
  if {[dict size $over] == 0} {
    break
  }
  if {$round == $clock_slew_rounds} {
    puts "clock_slew_repair: [dict size $over] nets still over the target after $clock_slew_rounds rounds"
    break
  }
  # Buffers first, by the resizer, then swaps and clones, in odb: the
  # resizer's parasitics go stale after an odb edit until the next estimate
  set odb_edits {}
  dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        lappend loads $pin
      }
    }
    if {$driver eq ""} {
      puts "clock_slew_repair: $net_name left as it is (driven by a port)"
      continue
    }
    set driver_master [[$driver getMaster] getName]
    lassign [inst_centre $driver] driver_x driver_y
    # loads more than 40 um from the driver, and their centroid
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
      lassign [inst_centre [$pin getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 40.0]} {
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] > 0 && [llength $far] <= 3} {
      # a long wire to a few loads: a buffer halfway to them drives them
      incr clock_slew_buffers
      set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap pin $far {get_pins [pin_name $pin]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkslew_$clock_slew_buffers -net_name clkslew_${clock_slew_buffers}_out
      foreach new_net [$block getNets] {
        if {[string match clkslew_${clock_slew_buffers}_out* [$new_net getName]]} {
          $new_net setSigType CLOCK
        }
      }
    } elseif {[string match BUF* $driver_master] && $driver_master ne $clock_slew_strong} {
      # many loads near the driver: a stronger driver
      lappend odb_edits [list swap $driver]
    } elseif {$driver_master eq $clock_slew_strong && [llength $loads] > 3} {
      lappend odb_edits [list clone $net $loads]
    } else {
      # a gate's output, or a strong driver with three loads or fewer
      puts "clock_slew_repair: $net_name left as it is ([llength $loads] loads, driver $driver_master)"
    }
  }
  foreach edit $odb_edits {
    switch [lindex $edit 0] {
      swap {
        incr clock_slew_swaps
        [lindex $edit 1] swapMaster [[ord::get_db] findMaster $clock_slew_strong]
      }
      clone {
        incr clock_slew_clones
        clone_driver [lindex $edit 1] [lindex $edit 2] $clock_slew_clones
      }
    }
  }
  detailed_placement
}
puts "clock_slew_repair: $clock_slew_buffers buffers added on long wires, $clock_slew_swaps drivers made $clock_slew_strong, $clock_slew_clones cloned, in this stage so far"
set_wire_rc -clock -layer M5
