# Top placement

set build $::env(BUILD_ROOT)/top
read_db $build/floorplan/equ_top.odb
source $::env(REPO_ROOT)/flow/common/kit.tcl
read_liberty $::env(BUILD_ROOT)/lane/views/equ_lane_slow.lib
source $::env(REPO_ROOT)/flow/common/checks.tcl
source $::env(REPO_ROOT)/flow/common/scan_swap.tcl
source $::env(REPO_ROOT)/flow/common/scan_stitch.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Swap the flops for scan flops, leaving the synchronizers plain
set synchronizers [module_paths $build/synth/equ_top.v {equ_sync equ_reset_sync}]
puts "place: synchronizers kept plain: $synchronizers"
swap_scan_flops $synchronizers
global_connect

# Keep the north copies' input register lines with the north gates
#
# The line registers take the power handshake's flags a die height away and
# feed the north copy and, through its bin gate, bin_ready, which has only
# the port's budget left. They go into the region of their lane's north
# clamp gates, and the tree stage puts them on the north copies' branch, so
# that they draw no register tree up the die. The swap above made them new
# instances, so they join the group only now.
foreach lane {4 5 6 7} {
  set group [$block findGroup clamp${lane}_north]
  set line_registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp "^u_clamp_en${lane}_north/" [$inst getName]] && [$master isSequential] &&
        ![string match DFFASRHQN* [$master getName]]} {
      $group addInst $inst
      incr line_registers
    }
  }
  puts "place: u_clamp_en${lane}_north, $line_registers line registers with the north clamp gates"
  if {$line_registers != 2} {
    error "place: u_clamp_en${lane}_north has $line_registers line registers, not 2"
  }
}

# Read the 800G constraints
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Check before placement
check_constrained
check_macros {R0}
check_supplies {VDD VDDS VSS}
finish_checks place

# Keep the resizer to the kit's usable cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffer the ports
#
# Every port that switches gets a buffer of its own, placed by its pin, so
# that the lanes' pins and the clamp gates meet no port directly. The clocks
# and the two ports that every mode holds by case analysis (scan_en and
# test_mode) keep none.
set ports_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
puts "place: [expr {[llength [$block getInsts]] - $ports_before}] port buffers"

# Place
global_placement -timing_driven -density 0.60

# Keep cells off the rows that a trimmed strap no longer feeds
#
# Where an M5 strap stops 1.5 um below the lane row for a lane pin, the rails
# above its end reach the next strap only over M1 and M2, 10.8 um of 18 nm
# wire; the first placed top drew 0.28 V of drop on the lane links' registers
# there. Those rows get a blockage half a strap pitch to each side. It is set
# after global placement, which diverged with it (GPL-0305), so that the
# legalizer moves the few cells out.
source $::env(REPO_ROOT)/flow/common/floorplan.tcl
set trim_end [ord::microns_to_dbu [expr {$lane_row_bottom - 1.5}]]
set lane_bottom [ord::microns_to_dbu $lane_row_bottom]
set half_pitch [ord::microns_to_dbu 2.7]
set blocked 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire yMax] == $trim_end} {
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        odb::dbBlockage_create $block [expr {$centre - $half_pitch}] $trim_end [expr {$centre + $half_pitch}] $lane_bottom
        incr blocked
      }
    }
  }
}
check_result "blockages above the trimmed straps" [expr {$blocked > 0}] "($blocked)"

# Place each lane's clock gate under the lane's clock pin
#
# The gate drives the pin as the last stage of the tree. Those of lanes 4 to
# 7 stand below R and its clamp rows.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set gate [$block findInst u_cg$lane/u_icg]
  if {$gate eq "NULL"} {
    error "place: no clock gate u_cg$lane/u_icg"
  }
  lassign [[[$block findInst u_lane$lane] findITerm clk_dsp] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "place: u_lane$lane/clk_dsp has no pin shape"
  }
  set gate_y [expr {$lane < 4 ? $lane_row_bottom - 2 * $row_height : $switched_y1 - 4 * $row_height}]
  set gate_x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
  $gate setLocation $gate_x [ord::microns_to_dbu $gate_y]
  $gate setPlacementStatus PLACED
}
puts "place: clock gates set under the lanes' clock pins"

# Give every constant input a tie cell of its own
#
# Synthesis drives some constants through buffers, which repair_tie_fanout
# does not look through and repair_design skips as constant nets: one BUFx2
# drove seq_cmd_addr[3] to the eight lane links across the strip with 851 ps
# of slew after routing. The buffers are taken out first, then each load
# gets a tie cell next to it.
proc tie_driven_buffers {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}
set tie_buffers 0
while {[llength [set buffers [tie_driven_buffers]]] > 0} {
  foreach inst $buffers {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr tie_buffers
  }
}
set tie_ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} {
    dict set tie_ports $master/H 1
  } elseif {[string match TIELO* $master]} {
    dict set tie_ports $master/L 1
  }
}
foreach tie_port [dict keys $tie_ports] {
  repair_tie_fanout -separation 1.0 $tie_port
}
puts "place: $tie_buffers buffers behind tie cells taken out, ties repaired on [dict keys $tie_ports]"

# Stitch the chains by location: four on clk_dsp (chains 0 to 3) and one on
# clk_pm (chain 4). The lanes' chains pass through the top unchanged.
stitch_scan_chains {{clk_dsp 0 4} {clk_pm 4 1}} $build/place/scan_chains.txt $synchronizers

# Buffer the inputs that the stitching joined
#
# The ports were buffered before the chains existed, so a scan input that
# the stitcher joins to its chain's first flop has no buffer yet. The port
# buffers may have been resized by the timing-driven placement.
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_dsp clk_pm scan_en test_mode}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set masters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend masters [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [lindex $masters 0]])} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found port_x port_y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
    -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] \
    -buffer_name port_buffer_$scan_buffers -net_name port_buffer_${scan_buffers}_out
  incr scan_buffers
}
puts "place: $scan_buffers inputs buffered after stitching"
estimate_parasitics -placement

# Repair slew and load with test_mode and scan_en released: the case analysis
# of the functional modes would leave their nets, which reach every clamp
# enable and scan flop, unbuffered.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup on the ideal clock
#
# The top's global signals (the pool's store hold, the clamp enables and the
# sweep's sums) cross the strip in one cycle and leave the placer's sizing
# far from the needed drive, so setup is repaired here already.
repair_timing -setup -setup_margin 0 -verbose

# Legalize. Every clamp sits next to its lane pin, so no repeater lands over
# a lane and the default displacement serves.
detailed_placement
check_placement -verbose
global_connect

# Check after placement
check_supplies {VDD VDDS VSS}
check_constrained
finish_checks place

write_db $build/place/equ_top.odb
puts "place: wrote $build/place/equ_top.odb"

# Count cells
report_cells $build/place/stats.txt
