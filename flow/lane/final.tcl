# Lane final database, layout and timing

set build $::env(BUILD_ROOT)/lane
set final $build/final
read_db $build/route/equ_lane_eco.odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
source $::env(REPO_ROOT)/flow/common/checks.tcl
read_corners {slow fast}

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $final/equ_lane.odb
write_def $final/equ_lane.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $final/equ_lane.v
puts "final: wrote $final/equ_lane.odb, .def and .v"

# Write a layer technology for KLayout
#
# KLayout takes the LEF paths of a .lyt from the DEF's folder, so the copy
# is written there with paths relative to it.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_64x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $final/klayout.lyt --reference-dir $final --lef-files {*}$lefs

# Stream the GDS
#
# The fakeregfile_64x64 has no layout and stays an empty cell.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_64x64}
exec klayout -zz -rd design_name=equ_lane -rd in_def=$final/equ_lane.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$final/equ_lane.gds \
  -rd tech_file=$final/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: wrote $final/equ_lane.gds"

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/equ_lane.spef
read_spef -corner slow $final/equ_lane.spef
read_spef -corner fast $final/equ_lane.spef

# Report timing in the functional mode
set ::clock_tree_built 1
read_checked_sdc $::env(REPO_ROOT)/sdc/equ_lane_func.sdc
report_corners final $final/timing_func.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.txt
report_cells $final/stats.txt
finish_checks final
