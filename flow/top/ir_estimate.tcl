# Top static IR estimate

# The sign-off's IR check needs the routed top and its workload. This
# estimate runs on any database with the grid built (floorplan or later), so
# that the grid can be judged before routing: every lane draws its own
# sign-off power, the top's cells draw at one activity, and the bumps of
# signoff/equ_top_power.toml feed the grid. Its figures are estimates.
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD_ROOT)/top/place/equ_top.odb"}]
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.2}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$::env(BUILD_ROOT)/top/ir_estimate"}]
set power_toml [expr {[info exists ::env(POWER_TOML)] ? $::env(POWER_TOML) : "$::env(REPO_ROOT)/signoff/equ_top_power.toml"}]
file mkdir $out_dir
read_db $odb
source $::env(REPO_ROOT)/flow/common/backend.tcl
read_corners {typical} [list $::env(BUILD_ROOT)/lane/views_routed/equ_lane_CORNER.lib]
set tech [ord::get_db_tech]

# Take each lane's power from the lane's sign-off run
if {[info exists ::env(LANE_MW)]} {
  set lane_mw $::env(LANE_MW)
} else {
  set handle [open $::env(BUILD_ROOT)/signoff/equ_lane/report.json]
  set report [read $handle]
  close $handle
  if {![regexp {"power_mw":\s*([0-9.]+)} $report -> lane_mw]} {
    error "ir_estimate: no power_mw in the lane's sign-off report; set LANE_MW"
  }
}
puts "ir_estimate: $odb, lanes at $lane_mw mW each, the top's cells at activity $activity"

# Give the layers the extraction rules' resistance
#
# The platform leaves M8 and M9 without resistance. Sheet values are the
# rules' per-length values times each layer's minimum width.
foreach {layer ohms} {M1 1.27 M2 0.83 M3 0.65 M4 0.49 M5 0.46 M6 0.38 M7 0.40 M8 0.34 M9 0.40} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Set the power
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
for {set lane 0} {$lane < 8} {incr lane} {
  set_pdnsim_inst_power -inst u_lane$lane -power [expr {$lane_mw / 1000.0}] -corner typical
}

# Write the bumps as sources, a 0.5 um square each
set handle [open $power_toml]
set net ""
set sources [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    continue
  }
  if {[regexp {^\s*\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y]} {
    dict lappend sources $net "$x, $y, 0.5"
  }
}
close $handle

# Analyse each net
set summary {}
foreach {net_name volts} {VDD 0.7 VDDS 0.7 VSS 0.0} {
  if {![dict exists $sources $net_name]} {
    error "ir_estimate: no bumps for $net_name in $power_toml"
  }
  set file $out_dir/$net_name.loc
  set handle [open $file w]
  foreach point [dict get $sources $net_name] {
    puts $handle "$point, $volts"
  }
  close $handle
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -corner typical -vsrc $file -voltage_file $out_dir/$net_name.voltage.csv
}
puts "ir_estimate: voltage files in $out_dir"
