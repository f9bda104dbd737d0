# Repeater chains for the nets that cross region R
#
# No top cell may stand in the switched region R, so a net from the strip to
# a north clamp-enable copy east of the lane 3/4 channel has no room for a
# repeater on its straight path. repair_design put the last repeater of each
# such net in the strip, and the wire up across R (about 285 um) gave lane
# 6's copy 475 ps and the test_mode net 447 ps of slew at SS in the fourth
# routed top, over the kit's 320 ps.
#
# Each such net is taken here through a chain of buffers at most 50 um
# apart: from its driver south below the keep-out K where it lies east of
# K's west edge, west along the strip to the always-on half of the lane 3/4
# channel, up the channel, and east along the north channel, as the clock
# branch to the copies runs. Every load in the north channel hangs on the
# last buffer west of it; the loads in the strip stay on the driver. The
# chain's nets are set dont_touch, so that no later repair rebuffers them on
# the straight path. Its buffers are not (global_connect skips a dont_touch
# instance, which left their supply pins open), so repair may resize them.
#
# Needs the floorplan sizes (flow/common/floorplan.tcl) and block.

set north_nets_buffer BUFx12f_ASAP7_75t_L
set north_nets_step 100.0

# Centre of an instance, in microns
proc north_nets_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Signal nets with a driver south of R and a load in the north channel
# east of R's west edge. A net driven from the channel or the north channel
# does not cross R.
proc north_crossing_nets {} {
  global block switched_x1 switched_y1 switched_y2
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set north {}
    set south {}
    foreach pin [$net getITerms] {
      lassign [north_nets_centre [$pin getInst]] x y
      if {[$pin isOutputSignal]} {
        set driver $pin
        set driver_y $y
      } elseif {$y > $switched_y2 - 0.5 && $x > $switched_x1} {
        lappend north $pin
      } else {
        lappend south $pin
      }
    }
    if {[llength $north] == 0 || $driver eq "" || $driver_y > $switched_y1} {
      continue
    }
    lappend nets [list $net $driver $north]
  }
  return $nets
}

# Points every step um along a polyline, after its first point
proc north_nets_points {polyline step} {
  set points {}
  set carried 0.0
  for {set i 0} {$i < [llength $polyline] - 1} {incr i} {
    lassign [lindex $polyline $i] x1 y1
    lassign [lindex $polyline [expr {$i + 1}]] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$length == 0.0} {
      continue
    }
    set at [expr {$step - $carried}]
    while {$at <= $length} {
      set f [expr {$at / $length}]
      lappend points [list [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}] [expr {$i + 1 == [llength $polyline] - 1}]]
      set at [expr {$at + $step}]
    }
    set carried [expr {$length - ($at - $step)}]
  }
  return $points
}

# Build the chain of one net
proc north_nets_chain {index net driver north} {
  global block lane_width lane_row_top keepout_x1 keepout_y1 north_nets_buffer north_nets_step
  set master [[ord::get_db] findMaster $north_nets_buffer]
  if {$master eq "NULL"} {
    error "north_nets: no $north_nets_buffer"
  }
  lassign [north_nets_centre [$driver getInst]] driver_x driver_y
  set chain_x [expr {[lane_x 3] + $lane_width + 3.0 + 0.6 * $index}]
  set chain_y [expr {$lane_row_top + 3.0 + 0.6 * $index}]
  set east_x 0.0
  foreach pin $north {
    set east_x [expr {max($east_x, [lindex [north_nets_centre [$pin getInst]] 0])}]
  }
  set polyline [list [list $driver_x $driver_y]]
  set strip_y $driver_y
  if {$driver_x > $keepout_x1 - 2.0} {
    set strip_y [expr {$keepout_y1 - 3.0 - 0.6 * $index}]
    lappend polyline [list $driver_x $strip_y]
  }
  lappend polyline [list $chain_x $strip_y] [list $chain_x $chain_y] [list $east_x $chain_y]
  set points [north_nets_points $polyline $north_nets_step]
  # the chain's last buffer stands at the channel corner at least
  if {[llength $points] == 0 || ![lindex $points end 2]} {
    lappend points [list $chain_x $chain_y 1]
  }

  # Take the north loads off the net
  foreach pin $north {
    $pin disconnect
  }
  set input_net $net
  set buffers {}
  set number 0
  foreach point $points {
    lassign $point x y
    set name north_rep_${index}_$number
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    lappend buffers [list $buffer $output_net $x $y [lindex $point 2]]
    set input_net $output_net
    incr number
  }

  # Each north load on the last buffer of the east leg west of it, or on
  # the first of that leg
  foreach pin $north {
    lassign [north_nets_centre [$pin getInst]] load_x load_y
    set target ""
    foreach entry $buffers {
      lassign $entry buffer output_net x y east
      if {!$east} {
        continue
      }
      if {$target eq "" || $x <= $load_x + 1.0} {
        set target $output_net
      }
    }
    $pin connect $target
  }
  foreach entry $buffers {
    lassign $entry buffer output_net
    $output_net setDoNotTouch 1
  }
  puts [format "north_nets: %s from %s at %.1f %.1f, %d buffers, %d loads in the north channel up to x = %.1f" \
    [$net getName] [[$driver getInst] getName] $driver_x $driver_y [llength $buffers] [llength $north] $east_x]
  return [llength $buffers]
}

set north_nets_total 0
set north_nets_count 0
foreach entry [north_crossing_nets] {
  lassign $entry net driver north
  incr north_nets_total [north_nets_chain $north_nets_count $net $driver $north]
  incr north_nets_count
}
puts "north_nets: $north_nets_count nets across R, $north_nets_total chain buffers"
if {[llength [north_crossing_nets]] != 0} {
  error "north_nets: nets still cross R after the chains"
}
