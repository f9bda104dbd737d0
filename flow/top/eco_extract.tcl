# Top routed wires for the ECO

# The extraction runs in a session of its own: the ECO's detailed route,
# started in the session that had extracted the database, treated most
# existing wires as violations (146,815 at 10% of its first pass).
set build $::env(BUILD_ROOT)/top
read_db $build/route/equ_top.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/equ_top_eco_in.spef
puts "eco_extract: wrote $build/route/equ_top_eco_in.spef"
