# Top routed wires for the ECO

# The extraction runs in a session of its own: the ECO's detailed route,
# started in the session that had extracted the database, treated most
# existing wires as violations (146,815 at 10% of its first pass).
# ECO_ROUND 1 extracts the routed database, a later round the ECO's result.
set build $::env(BUILD_ROOT)/top
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set eco_input $build/route/equ_top.odb
  set eco_spef $build/route/equ_top_eco_in.spef
} else {
  set eco_input $build/route/equ_top_eco.odb
  set eco_spef $build/route/equ_top_eco${eco_round}_in.spef
}
read_db $eco_input
source $::env(REPO_ROOT)/flow/common/backend.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_spef
puts "eco_extract: wrote $eco_spef"
