# Top clock tree

set build $::env(BUILD_ROOT)/top
set lane_views $::env(BUILD_ROOT)/lane/views_routed
read_db $build/place/equ_top.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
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

# Build the trees
#
# clk_dsp reaches the top's registers and, through the eight lane clock
# gates, the lanes' clock pins. The lanes' views carry their insertion delay
# as clock tree path arcs, which the builder counts at those pins, so that
# the top's registers are balanced against the lanes' internal registers
# (the builder's default; -no_insertion_delay would turn it off).
# clk_pm clocks the handshake's registers only.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Legalize the clock buffers
detailed_placement

# Read the constraints again with the tree propagated
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
finish_checks cts
estimate_parasitics -placement
report_corners "cts before repair" $build/cts/timing_before_repair.txt

# Repair setup and hold at both corners
#
# scan_en is released for the repair so that the scan chains get hold
# buffers too. The hold margin covers the change from estimated to
# extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 15 -verbose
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
