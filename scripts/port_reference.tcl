# Ports' reference of the final top: the mean clock arrival at the top's
# port registers, as the tree stage balances it (mean_clock_arrival of the
# flow's backend procedures), in the flow's extraction, at one corner.
#
#   NUM_CORES=1 CORNER=slow BUILD_ROOT=build REPO_ROOT=. FLOW_HOME=... \
#     openroad -no_init -exit scripts/port_reference.tcl
set corner $::env(CORNER)
set build $::env(BUILD_ROOT)
read_db $build/top/final/equ_top.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
read_corners [list $corner] [list $build/lane/views_routed/equ_lane_CORNER.lib]
read_spef $build/top/final/equ_top.spef
set ::clock_tree_built 1
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_func800.sdc
puts [format "port_reference: %s clk_dsp %.1f ps" $corner [mean_clock_arrival clk_dsp $corner]]
puts [format "port_reference: %s clk_pm %.1f ps" $corner [mean_clock_arrival clk_pm $corner]]
