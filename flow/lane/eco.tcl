# Lane ECO on the routed database
#
# Puts a buffer between every data input port and the logic that it meets
# directly (sign-off wants a buffer or pad behind each port), then legalizes
# and reroutes the changed nets only.

set build $::env(BUILD_ROOT)/lane
read_db $build/route/equ_lane.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_lane_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Find the input ports that meet logic without a buffer
#
# scan_en is left out: every mode holds it by case analysis (0 in func, 1 in
# shift), so it carries no timed signal, and one buffer could not drive its
# thousands of loads.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in {clk_dsp scan_en}} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $bterm
      break
    }
  }
}
puts "eco: [llength $unbuffered] input ports meet logic directly: [lmap b $unbuffered {$b getName}]"

# Insert the buffers beside their ports
remove_fillers
global_route -start_incremental
set changed {}
set index 0
foreach bterm $unbuffered {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {min(max($y, 1.0), [ord::dbu_to_microns [[$block getDieArea] yMax]] - 1.0)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  lappend changed $net
  incr index
}
detailed_placement
check_placement -verbose

# Reroute the nets whose pins changed or moved
foreach inst [$block getInsts] {
  if {[string match eco_port_buffer_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed $net] < 0} {
        lappend changed $net
      }
    }
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build/route/eco_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

# Fill again and check
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
set drc_markers [drt::detailed_route_num_drvs]
check_result "detailed route markers after the ECO" [expr {$drc_markers == 0}] "($drc_markers markers)"
check_result "all nets routed after the ECO" [design_is_routed -verbose] ""
check_supplies {VDD VSS}
write_db $build/route/equ_lane_eco.odb
puts "eco: wrote $build/route/equ_lane_eco.odb"
finish_checks eco
