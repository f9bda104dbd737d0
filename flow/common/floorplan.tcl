# Floorplan sizes

# Grid
set site_width 0.054
set row_height 0.270

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Lane outline
#
# The lane core holds its cells at 54% utilization. From the synthesis of
# the RTL default (GRAD_MULTS = 2, 60,264 cells):
#
#   standard cells after synthesis                  7,375.2 um2
#   scan swap, 5,423 flops at +0.073 um2 each         395.3 um2
#   about 2,000 SRAM hold buffers (BUFx2)             145.8 um2
#   seven fakeregfile_64x64 (8.36 x 28 um)          1,638.6 um2
#   lane core  A = 9,554.9 / 0.54                  17,694.2 um2
#
# The top die is W = 8 w + 80 wide (eight lanes, seven 10 um channels, 5 um
# to each side edge) and H = h + 54 high (lane row, 10 um north channel,
# 10 um south channel, 34 um strip for the top's logic), with W = 1.8 H.
# From w h = A and 8 w + 80 = 1.8 (h + 54):
#
#   4.444 w^2 - 9.556 w - A = 0,  so w = 64.18 um and h = 275.70 um
#
# The width is rounded up to 1,189 sites and the core height to 1,022 rows.
# With GRAD_MULTS = 4 (69,622 cells) the same sum gives 67.8 x 292.0 um.

# The outline is one row taller than the core at the north and at the south
# edge. A rail on the outline itself loses its vias to the straps.
set lane_utilization 0.54
set lane_width [expr {1189 * $site_width}]
set lane_core_height [expr {1022 * $row_height}]
set lane_core_y1 $row_height
set lane_height [expr {$lane_core_height + 2 * $row_height}]

# Pin window on the lane's north and south edges
#
# Lanes 4 and 5 lie over the voltage-monitor keep-out near their shared
# channel, so every lane keeps its pins 10 um clear of its side edges.
set pin_margin 10.0
set pin_window_low $pin_margin
set pin_window_high [expr {$lane_width - $pin_margin}]

# Top die
#
# Channels and margins are rounded up to whole sites and rows, so they come
# out a few tens of nanometres over their nominal size. Each lane's x is a
# multiple of 0.432 um (sites of 0.054 and M5 tracks of 0.048 um), so that
# the lane's M5 pins on its north and south edges lie on the top's M5 tracks
# as they lie on the lane's own; a lane off that grid leaves pins that the
# top's router cannot reach.
set lane_grid 0.432
set side_margin [snap_up 5.0 $lane_grid]
set lane_channel [expr {[snap_up [expr {$lane_width + 10.0}] $lane_grid] - $lane_width}]
set strip_height [snap_up 34.0 $row_height]
set south_channel [snap_up 10.0 $row_height]
set north_channel [snap_up 10.0 $row_height]
set lane_count 8
set die_width [expr {2 * $side_margin + $lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
set die_height [expr {$strip_height + $south_channel + $lane_height + $north_channel}]
set lane_row_bottom [expr {$strip_height + $south_channel}]
set lane_row_top [expr {$lane_row_bottom + $lane_height}]

proc lane_x {index} {
  global side_margin lane_width lane_channel
  return [expr {$side_margin + $index * ($lane_width + $lane_channel)}]
}

# Switched region R (VDDS)
#
# From the middle of the lane 3/4 channel to the east edge, and from 6 um
# below the lane row to its north edge.
set switched_x1 [snap_down [expr {[lane_x 4] - $lane_channel / 2.0}] $site_width]
set switched_y1 [expr {$lane_row_bottom - [snap_up 6.0 $row_height]}]
set switched_x2 $die_width
set switched_y2 $lane_row_top

# Voltage-monitor keep-out K
#
# 30 x 30 um, centred under the lane 4/5 channel, its top 2 um below the lane
# row, so R's south edge cuts it 4 um from its top.
set keepout_width [snap_up 30.0 $site_width]
set keepout_height [snap_up 30.0 $row_height]
set keepout_centre [expr {[lane_x 5] - $lane_channel / 2.0}]
set keepout_x1 [snap_down [expr {$keepout_centre - $keepout_width / 2.0}] $site_width]
set keepout_x2 [expr {$keepout_x1 + $keepout_width}]
set keepout_y2 [expr {$lane_row_bottom - [snap_up 2.0 $row_height]}]
set keepout_y1 [expr {$keepout_y2 - $keepout_height}]

# Routing layers
set lane_routing_layers {M1 M6}
set top_routing_layers {M1 M7}
