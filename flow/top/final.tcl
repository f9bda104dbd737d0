# Top final database, layout and timing

set build $::env(BUILD_ROOT)/top
set final $build/final
set lane $::env(BUILD_ROOT)/lane
read_db $build/route/equ_top_eco.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast} [list $lane/views_routed/equ_lane_CORNER.lib]

# Write the database, DEF and netlist before extraction
write_db $final/equ_top.odb
write_def $final/equ_top.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $final/equ_top.v
puts "final: wrote $final/equ_top.odb, .def and .v"

# Write a layer technology for KLayout, with paths from the DEF's folder
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lane/views_routed/equ_lane.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $final/klayout.lyt --reference-dir $final --lef-files {*}$lefs

# Stream the GDS with the lane's own layout in each lane
#
# The lane's fakeregfile_64x64 cells have no layout and stay empty.
set gds_files [list $lane/final/equ_lane.gds]
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_64x64}
exec klayout -zz -rd design_name=equ_top -rd in_def=$final/equ_top.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$final/equ_top.gds \
  -rd tech_file=$final/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: wrote $final/equ_top.gds"

# Extract the top's wires; each lane keeps its own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/equ_top.spef
read_spef -corner slow $final/equ_top.spef
read_spef -corner fast $final/equ_top.spef

# Report timing in each functional mode
set ::clock_tree_built 1
foreach mode {func800 func400} {
  read_checked_sdc $::env(REPO_ROOT)/sdc/equ_top_${mode}.sdc
  report_corners "final $mode" $final/timing_${mode}.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.txt
report_cells $final/stats.txt
finish_checks final
