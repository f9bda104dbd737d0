# East registers' tree balance

# The registers east of K hang on a tree of their own, fed by a chain of
# buffers under K from the clock port (flow/top/cts.tcl). Delay buffers at
# the chain's foot, on the clock port's net, bring the east registers' mean
# arrival at SS to within 12 ps of the west registers'. The tree stage sets
# them on the placement's estimate, the route stage again on the global
# routes and the ECO on the extracted wires: on the first layout with this
# tree, the tree stage's estimate put the east registers 5 ps after the west
# ones, and the global routes 82 ps before them on the most critical path
# between the halves (setup -39.5 ps at global route).

# The registers' clock pins on each side, as timer pins: {west east}
#
# A register is east if its clock comes through the east chain's first
# buffer, and west if it comes from clk_dsp's port through any other tree
# buffer. The north clamp-enable copies, on a branch of their own, clk_pm's
# registers and the lanes' clock gates are on neither side.
proc east_register_pins {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk_dsp] getNet]
  set side_of [dict create]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"
        || [regexp {^u_cg[0-7]/} [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    # walk up the tree to the clock port, remembering each net's side
    set net [$clock_pin getNet]
    set path {}
    set side ""
    while {$side eq ""} {
      if {[dict exists $side_of [$net getName]]} {
        set side [dict get $side_of [$net getName]]
        break
      }
      lappend path [$net getName]
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq ""} {
        # a clock port's net: clk_dsp's feeds the west tree
        set side [expr {$net eq $port_net ? "west" : "other"}]
      } elseif {[$driver getName] eq "clkbuf_east_0"} {
        set side east
      } elseif {[string match clkbuf_north_* [$driver getName]]} {
        set side north
      } elseif {[$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        set side other
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    foreach name $path {
      dict set side_of $name $side
    }
    if {$side eq "east"} {
      lappend east [get_pins [$inst getName]/CLK]
    } elseif {$side eq "west"} {
      lappend west [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $east] < 500 || [llength $west] < 2000} {
    error "east: [llength $west] register clock pins on the west tree and [llength $east] on the east tree"
  }
  return [list $west $east]
}

# The mean clk_dsp arrival at a list of timer pins, in ps, measured as the
# sign-off's registers' mean is (mean_clock_arrival): the rise arrival
# midway between early and late
proc clock_pins_mean {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $times clk_dsp $corner]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}

# The east chain's load on the clock port's net: its first buffer or the
# last delay buffer, as an odb pin
proc east_foot {} {
  foreach load [[[[ord::get_db_block] findBTerm clk_dsp] getNet] getITerms] {
    set name [[$load getInst] getName]
    if {$name eq "clkbuf_east_0" || [string match clkdly_east_* $name]} {
      return $load
    }
  }
  error "east: the east chain has no foot on the clock port's net"
}

# Bring the east registers to within 12 ps of the west registers' mean at
# SS, with delay buffers added at the chain's foot or taken off there
#
# refresh is the command that updates the parasitics after each change. With
# use_odb set, each buffer is made in the database and left for the next
# legalization, as on the global routes, where insert_buffer's own
# legalization crashed (flow/top/north.tcl). Returns the nets whose pins
# changed.
proc balance_east {tag buffer_cell refresh {use_odb 0}} {
  set block [ord::get_db_block]
  lassign [east_register_pins] west east
  set west_mean [clock_pins_mean $west slow]
  set port_box [[$block findBTerm clk_dsp] getBBox]
  set foot_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0 + 4.0}]
  set changed {}
  set added 0
  while {[clock_pins_mean $east slow] < $west_mean - 12.0} {
    if {$added == 30} {
      error "east: 30 delay buffers leave the east registers at [clock_pins_mean $east slow] ps, west $west_mean ps"
    }
    set foot [east_foot]
    set name clkdly_east_${tag}_$added
    set location [list $foot_x [expr {2.0 + 0.6 * $added}]]
    if {$use_odb} {
      set port_net [$foot getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
      set output_net [odb::dbNet_create $block ${name}_out]
      $output_net setSigType CLOCK
      $buffer setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
      $buffer setPlacementStatus PLACED
      $foot disconnect
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $output_net
      $foot connect $output_net
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [[$foot getInst] getName]/[[$foot getMTerm] getName]] \
        -location $location -buffer_name $name -net_name ${name}_out
    }
    # the new buffer is the chain's foot now
    set buffer [[east_foot] getInst]
    lappend changed [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    incr added
    eval $refresh
  }
  set removed 0
  while {[clock_pins_mean $east slow] > $west_mean + 12.0} {
    set foot [east_foot]
    set buffer [$foot getInst]
    if {![string match clkdly_east_* [$buffer getName]]} {
      break
    }
    # join the port's net to the buffer's load and drop the buffer
    set output_net [[$buffer findITerm Y] getNet]
    set port_net [[$buffer findITerm A] getNet]
    $foot disconnect
    odb::dbInst_destroy $buffer
    foreach load [$output_net getITerms] {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $output_net
    lappend changed $port_net
    incr removed
    eval $refresh
  }
  puts [format "east: %s: east registers' mean %.1f ps (SS) and %.1f ps (FF), west registers' %.1f ps and %.1f ps, %d delay buffers added, %d taken off" \
    $tag [clock_pins_mean $east slow] [clock_pins_mean $east fast] $west_mean [clock_pins_mean $west fast] $added $removed]
  return $changed
}
