# Top power grid

# Supply nets
#
# Lanes 4 to 7 take VDDS on their VDD pins. VSS is one net everywhere.
# The first rule that matches a pin binds it, so the VDDS rule comes first.
add_global_connection -net VDDS -inst_pattern {^u_lane[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# Always-on grid
#
# Rails and M5/M6 straps feed the strip and the channels outside R. M8 and
# M9 straps cover the die outside R and land on the M6 supply pins of
# lanes 0 to 3 through stacked vias.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -nets {VDD VSS}
# Lane straps on M8
#
# Over a lane, the via stacks from its M6 pin pairs (5.4 um apart) up to M9
# need M8 free of the grid's own straps. The lanes' M8 straps therefore lie
# midway between two pin pairs, VSS and the lane's supply taking turns, so
# that every crossing of an M9 strap with a pin keeps its stack.
set lane_master [[$block findInst u_lane0] getMaster]
set pin_rows {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        lappend pin_rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set pin_rows [lsort -real -index 0 $pin_rows]
set pair_top [expr {max([lindex $pin_rows 0 1], [lindex $pin_rows 1 1])}]
set pair_pitch ""
foreach row $pin_rows {
  if {[lindex $row 0] > $pair_top} {
    set pair_pitch [expr {[lindex $row 0] - [lindex $pin_rows 0 0]}]
    break
  }
}
if {$pair_pitch eq ""} {
  error "pdn: the lane has a single pair of M6 supply pins"
}
set lane_strap_offset [expr {$pair_top + ([lindex $pin_rows 0 0] + $pair_pitch - $pair_top) / 2.0}]
puts [format "pdn: lane M6 pin pairs from %.3f um every %.3f um, M8 straps centred %.3f um above the lane's edge" \
  [lindex $pin_rows 0 0] $pair_pitch $lane_strap_offset]

# Top straps on M8 and M9
#
# M8 and M9 are at 1.8 um, just under their 2 um maximum width, since their
# sheet resistance is no lower than M5's and the lanes draw about 4.6 W/mm2.
# M9 carries each net on 30% of its area. M8 lies between the top's M6 strap
# pairs, as over the lanes, since a stack from M5 to M8 cannot pass an M6
# strap of the other net (the first placed top found most strip straps
# without one). The net that comes first is chosen so that a VSS strap
# overlaps the lanes' first VSS strap in the lane 3/4 channel, where the two
# grids are joined below.
set strap_width 1.8
set strap_spacing 1.2
set strap_pitch 6.0
set vss_centre [expr {$lane_row_bottom + $lane_strap_offset}]
set m6_pair_bottom [expr {$row_height + $m6_offset - $m6_width / 2.0}]
set m6_pair_top [expr {$m6_pair_bottom + 2 * $m6_width + $m6_spacing}]
set top_gap_centre [expr {($m6_pair_top + $m6_pair_bottom + $m6_pitch) / 2.0}]
# The straps stand 0.8 um above the gaps' centres, still clear of the M6
# pairs, so that the north channel's VDD strap keeps the 1 um M8 spacing to
# the lanes' grids and is not cut away over the lanes.
set m8_centre [expr {$top_gap_centre + 0.8}]
set m8_offset [expr {$m8_centre - $row_height}]
set m8_nets [expr {round(($vss_centre - $m8_centre) / $m6_pitch) % 2 ? {VDD VSS} : {VSS VDD}}]
set m9_offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$m6_pitch - $strap_width}] -pitch [expr {2 * $m6_pitch}] \
  -offset $m8_offset -nets $m8_nets
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset -nets {VDD VSS}
# K's west edge
#
# K's blockage cuts the strap pair that would stand on its west edge, so the
# cells between K and the last pair before it (5.3 um) drew their current
# over the M1 and M2 rails from one side, and the sign-off found the top's
# worst VSS drop there. One more pair stands just outside that edge.
set core_x1 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$keepout_x1 - 0.5 - $core_x1}] \
  -number_of_straps 1 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# A stack from M5 to M8 leaves M6 and M7 pads as tall as the M8 strap. Four
# rows of cuts keep the M6 pad under M6's 640 nm maximum width.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

set lane_strap_spacing [expr {$pair_pitch - $strap_width}]
set lane_strap_pitch [expr {2 * $pair_pitch}]
define_pdn_grid -name lanes -macro -instances {u_lane0 u_lane1 u_lane2 u_lane3} -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M8 -width $strap_width -spacing $lane_strap_spacing -pitch $lane_strap_pitch \
  -offset $lane_strap_offset -nets {VSS VDD}
# A stack from a lane's M6 pin to an M9 strap leaves M7 pads as wide as the
# strap. Four columns of cuts keep them under M7's 640 nm maximum width.
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# Switched grid over R
#
# The grids of lanes 4 to 7 reach over the channel east of each lane and down
# to R's south edge. The lane 3/4 channel stays with the always-on grid,
# whose M8 VDD straps would otherwise end a few um short of lane 4's VDDS
# straps at the same height and leave that channel without VDD on M8.
set east_halo $lane_channel
set south_halo [expr {$lane_row_bottom - $switched_y1}]
define_pdn_grid -name switched -macro -instances {u_lane4 u_lane5 u_lane6 u_lane7} -voltage_domains CORE \
  -halo [list 0 $south_halo $east_halo 0]
add_pdn_stripe -grid switched -layer M8 -width $strap_width -spacing $lane_strap_spacing -pitch $lane_strap_pitch \
  -offset $lane_strap_offset -nets {VSS VDDS}
add_pdn_stripe -grid switched -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset -nets {VDDS VSS}
add_pdn_connect -grid switched -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

pdngen

# Trim the strip's M5 straps under the lanes' south pins
#
# The strip's M5 straps end on the last M6 strap below the lane row, 0.15 um
# short of the lanes' south pins on M5. Where a strap stands within 0.3 um of
# such a pin, the router has no room to reach the pin, so that strap ends
# 1.5 um lower, with its vias there removed. The M6 strap still joins the
# straps on either side.
set m5 [$tech findLayer M5]
set lane_bottom [ord::microns_to_dbu $lane_row_bottom]
set reach [ord::microns_to_dbu 0.3]
set trim_y [ord::microns_to_dbu [expr {$lane_row_bottom - 1.5}]]
set pin_spans {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {[$inst getOrient] ne "R0"} {
    error "pdn: u_lane$lane is not in R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m5 && $origin_y + [$box yMin] == $lane_bottom} {
          lappend pin_spans [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]
        }
      }
    }
  }
}
if {[llength $pin_spans] == 0} {
  error "pdn: no lane pin on M5 at the lane row's south edge"
}
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m5} {
        continue
      }
      if {[$wire yMax] > $lane_bottom || [$wire yMax] < $lane_bottom - [ord::microns_to_dbu 0.5]} {
        continue
      }
      foreach span $pin_spans {
        lassign $span x1 x2
        if {[$wire xMin] - $reach < $x2 && [$wire xMax] + $reach > $x1} {
          lappend straps $wire
          break
        }
      }
    }
    foreach strap $straps {
      set x1 [$strap xMin]
      set x2 [$strap xMax]
      set y1 [$strap yMin]
      set shape [$strap getWireShapeType]
      # remove the stack shapes above the new end that lie on the strap
      foreach wire [$swire getWires] {
        if {$wire ne $strap && [$wire xMin] >= $x1 - 50 && [$wire xMax] <= $x2 + 50
            && [$wire yMin] >= $trim_y && [$wire yMax] <= $lane_bottom} {
          odb::dbSBox_destroy $wire
        }
      }
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $trim_y $shape
      incr trimmed
    }
  }
}
puts "pdn: [llength $pin_spans] lane pins on M5 at the south edge, $trimmed M5 straps trimmed below them"

# Join the grids
#
# pdngen leaves each lane's grid apart. One M8 strap of each net is drawn
# across lanes 4 to 7, and the VSS one on into the lane 3/4 channel, where
# it overlaps the always-on VSS strap at the same height. VSS is then one
# net in metal.
set m8 [$tech findLayer M8]
set join_x1 [dict create VSS [expr {$switched_x1 - 2.5}] VDDS [lane_x 4]]
set join_centre [dict create VSS $vss_centre VDDS [expr {$vss_centre + $pair_pitch}]]
foreach net_name {VSS VDDS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set centre [dict get $join_centre $net_name]
  odb::dbSBox_create $swire $m8 \
    [ord::microns_to_dbu [dict get $join_x1 $net_name]] [ord::microns_to_dbu [expr {$centre - $strap_width / 2.0}]] \
    [ord::microns_to_dbu [expr {[lane_x 7] + $lane_width}]] [ord::microns_to_dbu [expr {$centre + $strap_width / 2.0}]] STRIPE
}

# VDDS pins on its M9 straps
set vdds [$block findNet VDDS]
set vdds_pin [odb::dbBTerm_create $vdds VDDS]
$vdds_pin setSigType POWER
$vdds_pin setIoType INOUT
foreach swire [$vdds getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
      set bpin [odb::dbBPin_create $vdds_pin]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
