# Lane floorplan

source $::env(REPO_ROOT)/flow/common/kit.tcl
source $::env(REPO_ROOT)/flow/common/floorplan.tcl
set build $::env(BUILD_ROOT)/lane

# Read the netlist
read_verilog $build/synth/equ_lane.v
link_design equ_lane
set block [ord::get_db_block]

# Create the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 $lane_core_y1 $lane_width [expr {$lane_core_y1 + $lane_core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: lane outline $lane_width x $lane_height um"

# Macro columns
#
# Every macro has its pins on its left edge. The west column is mirrored
# (MY) so that both columns face the lane's centre. The tap memories sit in
# the northern third next to the bin and tap pins, the correlation memories
# in the middle third.
#
# The macro's pins must lie on the routing grid. Its M4 pins sit on the M4
# tracks when its y is a multiple of 2.16 um (the least common multiple of
# the 0.27 um row and the 0.048 um M4 pitch). Mirrored at x = 0 its pins span
# x = 8.336 to 8.360 um, between two M5 tracks; one site east (x = 0.054 um)
# the M5 track at 8.412 um runs inside them. The east column's pin edge lies
# on an M5 track.
set macro_width 8.36
set macro_height 28.0
set macro_grid 2.16
set macro_gap [snap_up 2.0 $macro_grid]
set west_x $site_width
set east_x [snap_down [expr {$lane_width - $macro_width}] $site_width]
set north_y [snap_down [expr {$lane_core_y1 + $lane_core_height - $macro_height}] $macro_grid]
set second_y [snap_down [expr {$north_y - $macro_height - $macro_gap}] $macro_grid]
set middle_y [snap_down [expr {$lane_height / 2.0 + $macro_gap / 2.0}] $macro_grid]
set lower_y [snap_down [expr {$middle_y - $macro_height - $macro_gap}] $macro_grid]
set centre_y [snap_down [expr {$lane_height / 2.0 - $macro_height / 2.0}] $macro_grid]

set macro_sites [list \
  u_work_lo $west_x $north_y MY \
  u_good_lo $west_x $second_y MY \
  u_corr0 $west_x $middle_y MY \
  u_corr1 $west_x $lower_y MY \
  u_work_hi $east_x $north_y R0 \
  u_good_hi $east_x $second_y R0 \
  u_corr2 $east_x $centre_y R0]

# Place each memory by its wrapper's instance name
foreach {name x y orient} $macro_sites {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one memory under $name, found [llength $found]"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $y $orient"
}

# Count the memories
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $macro_sites] / 4} {
  error "floorplan: $macro_count memories in the netlist, [expr {[llength $macro_sites] / 4}] placed"
}

# Keep logic off the macro edges
#
# A 0.54 um halo is left around each macro. On the pin side a 3.24 um strip
# is held at half density, so that the hold buffers on the memory inputs can
# be placed next to the pins later. The strip starts past the row's end cap,
# which the legalizer would otherwise report as blocked.
set halo 0.54
set pin_strip 3.24
set endcap_room [expr {4 * $site_width}]
foreach {name x y orient} $macro_sites {
  set x2 [expr {$x + $macro_width}]
  set y2 [expr {$y + $macro_height}]
  create_blockage -region [list [expr {max(0, $x - $halo)}] [expr {$y - $halo}] \
    [expr {min($lane_width, $x2 + $halo)}] [expr {min($lane_height, $y2 + $halo)}]]
  if {$orient eq "MY"} {
    set strip_x1 [snap_up [expr {$x2 + $halo}] $site_width]
    set strip [list [expr {$strip_x1 + $endcap_room}] $y [expr {$strip_x1 + $pin_strip}] $y2]
  } else {
    set strip_x2 [snap_down [expr {$x - $halo}] $site_width]
    set strip [list [expr {$strip_x2 - $pin_strip}] $y [expr {$strip_x2 - $endcap_room}] $y2]
  }
  create_blockage -region $strip -max_density 50
}

# Pins
#
# Bin and tap pins go on the north edge, the rest on the south edge, all
# inside the window that clears the keep-out. clk_dsp sits at the middle of
# the south edge.
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_dsp"} {
    continue
  }
  if {[string match bin_* $name] || [string match tap_* $name]} {
    lappend north_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:${pin_window_low}-${pin_window_high}
set_io_pin_constraint -pin_names $south_pins -region bottom:${pin_window_low}-${pin_window_high}

set clock_x [expr {0.012 + 0.048 * round(($lane_width / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk_dsp -layer M5 -location [list $clock_x 0.0] -pin_size {0.024 0.192} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
puts "floorplan: [llength $north_pins] north pins, [expr {[llength $south_pins] + 1}] south pins"

# Taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Power grid
source $::env(REPO_ROOT)/flow/lane/pdn.tcl

write_db $build/floorplan/equ_lane.odb
puts "floorplan: wrote $build/floorplan/equ_lane.odb"
