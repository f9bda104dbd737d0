# Top clock tree

set build $::env(BUILD_ROOT)/top
set lane_views $::env(BUILD_ROOT)/lane/views_routed
read_db $build/place/equ_top.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
# The clk_dsp inputs' hold budgets, 15 ps tighter in the flow's repairs
# (flow/top/lane_derate.tcl)
set ::flow_input_hold_margin 15
read_corners {slow fast} [list $lane_views/equ_lane_CORNER.lib]
set block [ord::get_db_block]

# Read the 800G constraints, clock ideal
#
# The 800G mode times every path of the 400G mode and the paths through the
# open clamps as well.
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
finish_checks cts
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# North clamp-enable copies
#
# The four north copies' clamp flops and their input line registers (12
# flops) sit in the north channel, 280 um from every other clk_dsp register,
# which lies in the strip or the channels' feet. On the tree they drew its
# H-tree over the whole die, up and down the lane 3/4 channel, and arrived
# 190 ps after the registers' mean in the first routed top (port skew). They
# come off the tree here and get a branch of their own once it is built
# (below).
source $::env(REPO_ROOT)/flow/common/floorplan.tcl
set north_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp_en[4-7]_north/} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend north_flops $inst
  }
}
if {[llength $north_flops] != 12} {
  error "cts: [llength $north_flops] north copies' flops, not 12"
}
set north_net [odb::dbNet_create $block clk_dsp_north]
foreach inst $north_flops {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $north_net
}

# East registers
#
# K blocks M1 to M7 from 2 um below the lane row to 11.9 um above the die's
# south edge, so the strip's only passage between its west and east parts
# runs under K. The builder's tree ignores K. On the layout of 81cd527 its
# level-1 and level-3 register nets and two leaf nets crossed K, each
# crossing got a buffer at K's corner after the balance, and the registers
# behind one, two or three of them arrived 19, 104 to 115 and 118 to 143 ps
# after the others at SS on the extracted wires (late arrivals). The port
# registers then stood 55.7 ps before the registers' mean (sign-off port
# skew, at most 50 ps), and the pool's paths across the halves took 1,117
# hold buffers where release 1.1 had 350. The registers east of K (1,152:
# the pool's east part and the links of lanes 5 to 7) go on a net of their
# own here, with one crossing of K on a chain of buffers under it, and the
# builder gives that net a tree of its own (below). The lanes' clock gates
# stay on the main tree, where the lane balance evens out its crossings.
set port_net [[$block findBTerm clk_dsp] getNet]
set east_net [odb::dbNet_create $block clk_dsp_east]
set east_count 0
set west_count 0
set east_x 0.0
foreach pin [$port_net getITerms] {
  set inst [$pin getInst]
  if {[$pin isOutputSignal] || [regexp {^u_cg[0-7]/} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  if {$x > $keepout_x2} {
    $pin disconnect
    $pin connect $east_net
    incr east_count
    set east_x [expr {$east_x + $x}]
  } else {
    incr west_count
  }
}
if {$east_count < 500 || $west_count < 2000} {
  error "cts: $east_count clock pins east of K and $west_count west of it"
}
set east_x [expr {$east_x / $east_count}]
puts [format "cts: %d register clock pins east of K (mean x %.1f um) on a tree of their own, %d west of it" \
  $east_count $east_x $west_count]

# Insert a buffer of a branch ahead of the net next_net, and return its net
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc add_branch_buffer {name location next_net} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_in]
  $buffer setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next_net
  return $net
}

# Join a chain of branch buffers, named prefix_0 to prefix_N along points,
# from the clock port's net to the net end_net
proc add_branch_chain {prefix points end_net} {
  global block port_net
  set next_net $end_net
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    set next_net [add_branch_buffer ${prefix}_$index $point $next_net]
  }
  $port_net setSigType CLOCK
  set foot_pin [[$block findInst ${prefix}_0] findITerm A]
  $foot_pin disconnect
  $foot_pin connect $port_net
  odb::dbNet_destroy $next_net
}

# Chain to the east registers
#
# A chain of the tree's buffers, at most 50 um apart, runs from the clock
# port east along the strip's south edge, under K, to the east registers'
# mean x, and its last buffer drives the east registers' net. The builder
# builds that net's tree in the same run as the others (a second run stopped
# in its characterization, CTS-0065). It takes the chain's foot for a sink
# of the register tree, so the foot goes back to the port's net afterwards,
# and delay buffers there bring the east registers to the west registers'
# mean arrival (below).
set port_box [[$block findBTerm clk_dsp] getBBox]
set clock_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set pass_y [expr {$keepout_y1 / 2.0}]
set east_points {}
for {set x [expr {$clock_x + 2.0}]} {$x < $east_x} {set x [expr {$x + 50.0}]} {
  lappend east_points [list $x $pass_y]
}
lappend east_points [list $east_x $pass_y]
add_branch_chain clkbuf_east $east_points $east_net
$east_net setSigType CLOCK
puts "cts: east chain of [llength $east_points] buffers from $clock_x um to $east_x um"

# Repeater chains for the nets that cross R (flow/top/north_nets.tcl)
source $::env(REPO_ROOT)/flow/top/north_nets.tcl
detailed_placement

# Build the trees
#
# clk_dsp reaches the top's registers and, through the eight lane clock
# gates, the lanes' clock pins. The lanes' views carry their insertion delay
# as clock tree path arcs, which the builder counts at those pins, so that
# the top's registers are balanced against the lanes' internal registers
# (the builder's default; -no_insertion_delay would turn it off).
# clk_pm clocks the handshake's registers only.
#
# The tree's wires get a buffer every 50 um. Without that, the level above
# the leaves spread its 13 to 21 leaf buffers over up to 130 um of wire and
# gave them 130 to 200 ps of slew at SS in the third routed top.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -distance_between_buffers 50

# Legalize the clock buffers
detailed_placement

# Take the east chain's foot back to the clock port's net
set foot_pin [[$block findInst clkbuf_east_0] findITerm A]
set foot_net [$foot_pin getNet]
if {$foot_net ne $port_net} {
  $foot_pin disconnect
  $foot_pin connect $port_net
  puts "cts: east chain's foot taken from [$foot_net getName] to the clock port's net"
  # take out the buffers that drove the foot alone, back to the first one
  # with other loads
  while {$foot_net ne $port_net && [llength [$foot_net getITerms]] == 1} {
    set driver [[lindex [$foot_net getITerms] 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    puts "cts: [$driver getName] drove the foot alone and is taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $foot_net
    set foot_net $input_net
  }
}

# Buffer the tree nets across the keep-out K at its corners
#
# With the east registers on a tree of their own, only the lanes' tree
# crosses K here.
source $::env(REPO_ROOT)/flow/top/keepout_tree.tcl
buffer_keepout_crossings
detailed_placement


# Branch to the north copies
#
# A chain of the tree's buffers, at most 50 um apart, runs from the clock
# port up the always-on half of the lane 3/4 channel and east along the north
# channel to the copies. Delay buffers at its foot then bring the copies'
# arrival at SS to within 10 ps below the registers' mean.
set chain_x [expr {[lane_x 3] + $lane_width + 1.5}]
set north_y [expr {$lane_row_top + 2.0}]
set flops_x 0.0
foreach inst $north_flops {
  set flops_x [expr {$flops_x + [lindex [$inst getLocation] 0] / 1000.0 / [llength $north_flops]}]
}
set chain_points {}
for {set y [expr {$lane_row_bottom - 4.0}]} {$y < $north_y} {set y [expr {$y + 50.0}]} {
  lappend chain_points [list $chain_x $y]
}
for {set x $chain_x} {$x < $flops_x} {set x [expr {$x + 50.0}]} {
  lappend chain_points [list $x $north_y]
}
lappend chain_points [list $flops_x $north_y]

add_branch_chain clkbuf_north $chain_points $north_net
detailed_placement
puts "cts: north branch of [llength $chain_points] buffers from $chain_x um to the copies at $flops_x um"

# Read the constraints again with the tree propagated
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
finish_checks cts
source $::env(REPO_ROOT)/flow/top/lane_derate.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Bring every buffer and gate input of the trees under the clock slew
# target (flow/top/clock_slew_repair.tcl), before the balancing below
source $::env(REPO_ROOT)/flow/top/clock_slew_repair.tcl
estimate_parasitics -placement

proc north_arrival {corner} {
  global north_flops
  set latest 0.0
  foreach inst $north_flops {
    set latest [expr {max($latest, [clock_rise_arrival [$inst getName]/CLK $corner])}]
  }
  return $latest
}

# Balance the register tree on the lanes' registers
#
# The builder adds delay buffers at the root of the register tree to balance
# it on the lanes' insertion delay, at SS. The lanes are first brought to one
# arrival among themselves. The root's delay buffers are then taken off, or
# more are added, until the registers' mean arrival at SS lies within 12 ps
# of that of the lanes' registers (the lanes' clock pins' mean arrival plus
# the mean rise insertion delay of the lane's slow view, less 15 ps, the
# difference between the late arrival that the measure reads and the
# midpoint of early and late). Both sides of every lane port then count from
# the ports' reference at SS and at FF. With the ICGx1 gates of the earlier
# tops the lanes came much earlier at FF than at SS, and the top was held
# 30 ps ahead of the lanes instead.
source $::env(REPO_ROOT)/flow/top/lane_balance.tcl

proc lane_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pattern {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set values {}
  foreach {match value} [regexp -all -inline $pattern $text] {
    lappend values $value
  }
  if {[llength $values] != 2} {
    error "cts: [llength $values] rise clock tree paths in $lib_file, not a min and a max"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc lanes_arrival {insertion} {
  set total 0.0
  for {set lane 0} {$lane < 8} {incr lane} {
    set total [expr {$total + [clock_rise_arrival u_lane$lane/clk_dsp slow]}]
  }
  return [expr {$total / 8.0 + $insertion}]
}

# The root's delay buffers, from the register tree's root back to the port
#
# The builder's wire repeaters (wire*) can stand between them and the root,
# so the walk passes over those and returns the delay buffers alone, the
# one nearest the root first.
proc root_delay_buffers {} {
  global block
  set buffers {}
  set inst [$block findInst clkbuf_regs_0_clk_dsp]
  if {$inst eq "NULL"} {
    error "cts: no clkbuf_regs_0_clk_dsp"
  }
  while {1} {
    set driver ""
    foreach pin [[[$inst findITerm A] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return $buffers
    }
    if {[string match delaybuf_*_clk_dsp [$driver getName]]} {
      lappend buffers $driver
    } elseif {![string match wire* [$driver getName]]} {
      return $buffers
    }
    set inst $driver
  }
}

# The registers' clock pins on each side of K, and the east balance
# (flow/top/east.tcl)
source $::env(REPO_ROOT)/flow/top/east.tcl
lassign [east_register_pins] west_clock_pins east_clock_pins

set insertion [lane_insertion $lane_views/equ_lane_slow.lib]
set lanes_slow [expr {[lanes_arrival $insertion] - 15.0}]
set removed 0
while {[clock_pins_mean $west_clock_pins slow] > $lanes_slow + 12.0} {
  set delay_buffers [root_delay_buffers]
  if {[llength $delay_buffers] == 0} {
    break
  }
  # take off the delay buffer next to the register tree's root, its loads
  # moved to its input net
  set buffer [lindex $delay_buffers 0]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach pin [$output_net getITerms] {
    if {[$pin getInst] ne $buffer} {
      lappend loads $pin
    }
  }
  odb::dbInst_destroy $buffer
  foreach pin $loads {
    $pin disconnect
    $pin connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr removed
  estimate_parasitics -placement
}
set added 0
while {[clock_pins_mean $west_clock_pins slow] < $lanes_slow - 12.0} {
  if {$added == 10} {
    error "cts: 10 root delay buffers leave the registers at [clock_pins_mean $west_clock_pins slow] ps, lanes' registers $lanes_slow ps"
  }
  # add a delay buffer ahead of the register tree's root
  set root [$block findInst clkbuf_regs_0_clk_dsp]
  lassign [$root getLocation] root_x root_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins clkbuf_regs_0_clk_dsp/A] \
    -location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 0.27 * ($added + 1)}]] \
    -buffer_name clkdly_regs_$added -net_name clkdly_regs_${added}_out
  incr added
  estimate_parasitics -placement
}
puts [format "cts: %d root delay buffers taken off and %d added; west registers' mean %.1f ps, lanes' registers %.1f ps at SS (insertion %.1f ps)" \
  $removed $added [clock_pins_mean $west_clock_pins slow] $lanes_slow $insertion]

# Bring the east registers to the west registers' mean
balance_east cts BUFx12_ASAP7_75t_L {estimate_parasitics -placement}

# Add delay buffers at the foot, each between the port and the chain, until
# the copies arrive at most 10 ps before the mean
set mean_slow [mean_clock_arrival clk_dsp slow]
set delays 0
while {[north_arrival slow] < $mean_slow - 10.0} {
  if {$delays == 30} {
    error "cts: 30 delay buffers leave the north copies at [north_arrival slow] ps, mean $mean_slow ps"
  }
  # the chain's foot is the branch's one load on the port net
  set foot ""
  foreach load [$port_net getITerms] {
    set name [[$load getInst] getName]
    if {$name eq "clkbuf_north_0" || [string match clkdly_north_* $name]} {
      set foot $name/[[$load getMTerm] getName]
    }
  }
  if {$foot eq ""} {
    error "cts: the north branch has no foot on the clock port's net"
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $foot] \
    -location [list $chain_x [expr {2.0 + 1.0 * $delays}]] \
    -buffer_name clkdly_north_$delays -net_name clkdly_north_${delays}_out
  incr delays
  estimate_parasitics -placement
  puts [format "cts: %d delay buffers, north copies at %.1f ps" $delays [north_arrival slow]]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: north copies at %.1f ps (SS) and %.1f ps (FF) after %d delay buffers; registers' mean %.1f ps and %.1f ps" \
  [north_arrival slow] [north_arrival fast] $delays $mean_slow [mean_clock_arrival clk_dsp fast]]

# Repair the clock slew again, for the balance's delay buffers
source $::env(REPO_ROOT)/flow/top/clock_slew_repair.tcl
estimate_parasitics -placement
puts [format "cts: registers' mean %.1f ps (SS) and %.1f ps (FF) after the second slew repair" \
  [mean_clock_arrival clk_dsp slow] [mean_clock_arrival clk_dsp fast]]

# Stitch the chains again by clock leaf
#
# The placement stage stitched them along a serpentine, which crossed from
# one leaf to another at 4,960 of the 6,025 hops between two of the top's
# flops on the sixth routed top. Those hops carried 3,068 hold buffers, and
# the 1,065 hops inside a leaf carried 6. The chains keep their lengths and
# ports.
source $::env(REPO_ROOT)/flow/common/scan_swap.tcl
source $::env(REPO_ROOT)/flow/common/scan_stitch.tcl
source $::env(REPO_ROOT)/flow/common/scan_leaf.tcl
set synchronizers [module_paths $build/synth/equ_top.v {equ_sync equ_reset_sync}]
stitch_scan_chains_by_leaf {{clk_dsp 0 4} {clk_pm 4 1}} $build/cts/scan_chains.txt fast $synchronizers
estimate_parasitics -placement
report_corners "cts before repair" $build/cts/timing_before_repair.txt

# Repair setup and hold at both corners
#
# scan_en is released for the repair so that the scan chains get hold
# buffers too, and test_mode for the slew repair of its net. The hold
# margins cover the change from placement estimates to extracted wires, by
# class: on release 1.1's final top, the estimates read the hold slack at FF
# too high by at most 5.7 ps at 97.5% of the top's SI pins, 11.1 ps at the
# lanes' inputs and 15.3 ps at the other endpoints (scripts/hold_gap.tcl).
# The route stage and the ECO repair what the last 2.5% leave.
source $::env(REPO_ROOT)/flow/top/hold_repair.tcl
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -verbose
repair_hold_by_class {scan 6 lane 11 top 15}
set_case_analysis 0 [get_ports scan_en]

# Legalize the repairs
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VDDS VSS}
estimate_parasitics -placement
report_corners cts $build/cts/timing.txt

write_db $build/cts/equ_top.odb
puts "cts: wrote $build/cts/equ_top.odb"
report_cells $build/cts/stats.txt
finish_checks cts
