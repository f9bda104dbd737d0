# Tree nets across the keep-out

# Buffer the tree nets whose loads lie across K from their driver
#
# K blocks M1 to M7, so a tree net with its driver on one side of K and a
# load on the other is routed around K's south side, at about twice the
# span that the tree's placement estimate reads (clknet_1_1_0_clk_dsp_regs:
# 110 um of wire for 57 um on the first layout of 4b9af03). The estimate
# then misses the slew and the delay of those nets. A buffer at K's south
# corner on the far side takes the loads across. Both pieces of the net then
# have a shortest path that passes K, so their estimate is the wire that
# they get, and the slew repair and the balance that follow see the detour.
# Needs block and the keep-out's bounds (flow/common/floorplan.tcl).
proc keepout_crossing {driver load} {
  global keepout_x1 keepout_x2 keepout_y1 keepout_y2
  lassign $driver dx dy
  lassign $load lx ly
  return [expr {min($dx, $lx) < $keepout_x1 && max($dx, $lx) > $keepout_x2
                && min($dy, $ly) >= $keepout_y1 && max($dy, $ly) <= $keepout_y2}]
}

proc inst_centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# The buffer named prefix* that drives an odb pin's net
proc buffer_driving {pin prefix} {
  foreach other [[$pin getNet] getITerms] {
    if {[$other isOutputSignal] && [string match *${prefix}* [[$other getInst] getName]]} {
      return [$other getInst]
    }
  }
  error "keepout_tree: no $prefix buffer drives [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc buffer_keepout_crossings {} {
  global block keepout_x1 keepout_x2 keepout_y1
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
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
      continue
    }
    set driver_at [inst_centre_um $driver]
    set across {}
    foreach pin $loads {
      if {[keepout_crossing $driver_at [inst_centre_um [$pin getInst]]]} {
        lappend across $pin
      }
    }
    if {[llength $across] > 0} {
      lappend crossings [list $net $driver_at $across]
    }
  }
  set index 0
  foreach crossing $crossings {
    lassign $crossing net driver_at across
    set corner_y [expr {$keepout_y1 - 1.0}]
    set far_x [expr {[lindex $driver_at 0] < $keepout_x1 ? $keepout_x2 + 1.0 : $keepout_x1 - 1.0}]
    set load_pins [lmap pin $across {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load_pins \
      -location [list $far_x $corner_y] -buffer_name clkkeep_$index -net_name clkkeep_${index}_out
    # the resizer appends a number to the name, so find the buffer by its load
    set buffer [buffer_driving [lindex $across 0] clkkeep_$index]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts [format "keepout_tree: %s drives %d loads across K, buffered at (%.1f, %.1f)" \
      [$net getName] [llength $across] $far_x $corner_y]
    incr index
  }
  puts "keepout_tree: $index tree nets across K buffered"
  return $index
}
