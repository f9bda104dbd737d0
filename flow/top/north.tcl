# North clamp-enable copies on the routed tree

source $::env(REPO_ROOT)/flow/common/floorplan.tcl

# Find the four copies' flops, clamp flops and line registers
set north_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clamp_en[4-7]_north/} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend north_flops $inst
  }
}
if {[llength $north_flops] != 12} {
  error "north: [llength $north_flops] north copies' flops, not 12"
}

# The middle of the copies' clock arrivals, in ps: halfway between the
# earliest and the latest copy, each measured as the sign-off's registers'
# mean is (the rise arrival midway between early and late)
#
# Not the latest copy: the ECO's clock slew repair can put a buffer ahead of
# one copy alone. On the layout of 7f6b700 it did so for the copy of lane 7,
# which then came about 45 ps after the others, and a balance on the latest
# copy left u_clamp_en6_north 50.4 ps before the registers' mean at SS (port
# skew, at most 50 ps). The middle keeps the earliest and the latest copy
# equally far from the mean.
proc north_arrival {corner} {
  global north_flops
  sta::worst_slack_cmd max
  set times {}
  foreach inst $north_flops {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    lappend times [dict get $arrivals clk_dsp $corner]
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

# The branch's load on the clock port's net: its first buffer or the last
# delay buffer
proc north_foot {} {
  foreach load [[[[ord::get_db_block] findBTerm clk_dsp] getNet] getITerms] {
    set name [[$load getInst] getName]
    if {$name eq "clkbuf_north_0" || [string match clkdly_north_* $name]} {
      return $load
    }
  }
  error "north: the north branch has no foot on the clock port's net"
}

# Bring the copies to the registers' mean at SS
#
# Delay buffers go in at the branch's foot, or come out, until the copies
# arrive within 10 ps of the mean. refresh is the command that updates the
# parasitics after each change. With use_odb set, each buffer is made in the
# database and left for the next legalization, since insert_buffer's own
# legalization crashed on the global routes (SIGFPE in pointOffMacro). Returns
# the nets whose pins changed.
proc balance_north {tag buffer_cell refresh {use_odb 0}} {
  global lane_width
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk_dsp slow]
  set foot_x [expr {[lane_x 3] + $lane_width + 1.5}]
  set changed {}
  set added 0
  while {[north_arrival slow] < $mean - 10.0} {
    if {$added == 20} {
      error "north: 20 delay buffers leave the copies at [north_arrival slow] ps, mean $mean ps"
    }
    set foot [north_foot]
    set name clkdly_north_${tag}_$added
    set location [list $foot_x [expr {1.5 + 0.6 * $added}]]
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
    # the new buffer is the branch's foot now
    set buffer [[north_foot] getInst]
    lappend changed [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    incr added
    eval $refresh
    puts [format "north: %d delay buffers added, copies at %.1f ps, mean %.1f ps at SS" $added [north_arrival slow] $mean]
  }
  set removed 0
  while {[north_arrival slow] > $mean + 10.0} {
    set foot [north_foot]
    set buffer [$foot getInst]
    if {![string match clkdly_north_* [$buffer getName]]} {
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
  puts [format "north: copies at %.1f ps (SS) and %.1f ps (FF), registers' mean %.1f ps and %.1f ps, %d delay buffers added, %d taken off" \
    [north_arrival slow] [north_arrival fast] $mean [mean_clock_arrival clk_dsp fast] $added $removed]
  return $changed
}

# A clock buffer in front of one group of loads, at a given place;
# returns the buffer
proc north_group_buffer {name buffer_cell pins x y} {
  set first [lindex $pins 0]
  insert_buffer -buffer_cell $buffer_cell -load_pins [lmap pin $pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out
  set net [$first getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "north: no buffer in front of [llength $pins] loads for $name"
}

# Split the branch's last net by copy
#
# The branch's last buffer drove the 12 flops on one net along the north
# edge, about 170 um from lane 4's copy to lane 7's. On the layout of
# 340c0af the flops at its far ends received the clock with up to 80.8 ps
# of slew at FF, against 46.6 ps, and the ECO's slew buffers, each placed
# between the driver and the pins over, left the net as long. Each copy now
# gets a buffer at its flops' centroid, and each pair of copies (lanes 4
# and 5, lanes 6 and 7) a buffer midway between the pair's buffers, so that
# every copy is two buffers behind the branch's last net. The copies must
# still share one net; otherwise nothing is changed. Returns the nets
# whose pins changed.
proc split_north {tag buffer_cell} {
  global north_flops
  set block [ord::get_db_block]
  set nets [lsort -unique [lmap inst $north_flops {[[$inst findITerm CLK] getNet] getName}]]
  if {[llength $nets] != 1} {
    puts "north: the copies are on [llength $nets] clock nets, left as they are"
    return {}
  }
  set branch_net [$block findNet [lindex $nets 0]]
  set changed [list $branch_net]

  set copy_buffers [dict create]
  foreach lane {4 5 6 7} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $north_flops {
      if {[string match u_clamp_en${lane}_north/* [$inst getName]]} {
        lappend pins [$inst findITerm CLK]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      }
    }
    if {[llength $pins] != 3} {
      error "north: lane $lane's copy has [llength $pins] flops, not 3"
    }
    set x [expr {$sum_x / 3.0}]
    set y [expr {$sum_y / 3.0}]
    set buffer [north_group_buffer clknorth_${tag}_copy$lane $buffer_cell $pins $x $y]
    dict set copy_buffers $lane [list $buffer $x $y]
    lappend changed [[$buffer findITerm Y] getNet]
    puts [format "north: %s drives lane %d's copy from (%.1f, %.1f)" [$buffer getName] $lane $x $y]
  }

  foreach {pair lanes} {west {4 5} east {6 7}} {
    lassign [dict get $copy_buffers [lindex $lanes 0]] first_buffer first_x first_y
    lassign [dict get $copy_buffers [lindex $lanes 1]] second_buffer second_x second_y
    set x [expr {($first_x + $second_x) / 2.0}]
    set y [expr {($first_y + $second_y) / 2.0}]
    set buffer [north_group_buffer clknorth_${tag}_$pair $buffer_cell \
      [list [$first_buffer findITerm A] [$second_buffer findITerm A]] $x $y]
    lappend changed [[$buffer findITerm Y] getNet]
    puts [format "north: %s drives lanes %d and %d's buffers from (%.1f, %.1f)" [$buffer getName] {*}$lanes $x $y]
  }

  set loads [expr {[llength [$branch_net getITerms]] - 1}]
  if {$loads != 2} {
    error "north: the branch's last net keeps $loads loads after the split, not 2"
  }
  return $changed
}
