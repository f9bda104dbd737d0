# Clock slew of the top's trees

# Pick the corner and the mode
set start [clock seconds]
set repo_root [file dirname [file dirname [file normalize [info script]]]]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$repo_root/build"}]
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func800"}]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  puts stderr "check_clock_slew: CORNER is slow, typical or fast, not $corner"
  exit 2
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# Find the inputs, by default where the sign-off runs leave them
#
# LAYOUT_FROM=flow takes the flow's final netlist and extraction instead.
set layout_from [expr {[info exists ::env(LAYOUT_FROM)] && $::env(LAYOUT_FROM) ne "" ? $::env(LAYOUT_FROM) : "signoff"}]
switch $layout_from {
  signoff {
    set top_netlist $build_root/signoff/equ_top/layout/final.v
    set top_spef $build_root/signoff/equ_top/parasitics/$corner_tag.spef
  }
  flow {
    set top_netlist $build_root/top/final/equ_top.v
    set top_spef $build_root/top/final/equ_top.spef
  }
  default {
    puts stderr "check_clock_slew: LAYOUT_FROM is signoff or flow, not $layout_from"
    exit 2
  }
}
set inputs [dict create \
  TOP_NETLIST $top_netlist \
  TOP_SPEF $top_spef \
  LANE_LIB $build_root/lane/views_routed/equ_lane_$corner.lib \
  MACRO_LIB $build_root/kit/fakeregfile_64x64.lib \
  SDC $repo_root/sdc/equ_top_$mode.sdc \
  SLEW_LIMITS $repo_root/flow/common/clock_slew.tcl]
foreach name [dict keys $inputs] {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set inputs $name [file normalize $::env($name)]
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "check_clock_slew: set FLOW_HOME, the flow whose platform holds the ASAP7 Liberty"
  exit 2
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $family _] name date
    lappend liberty_files $lib_dir/asap7sc7p5t_${name}_${vt}_${corner_tag}_nldm_${date}.lib.gz
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
set buffer_files [list TT $lib_dir/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
  $corner_tag $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner_tag}_nldm_220122.lib.gz]
set missing {}
dict for {name file} $inputs {
  if {![file readable $file]} {
    lappend missing "$name ($file)"
  }
}
foreach file [concat $liberty_files [dict values $buffer_files]] {
  if {![file readable $file]} {
    lappend missing "Liberty ($file)"
  }
}
if {[llength $missing]} {
  puts stderr "check_clock_slew: [llength $missing] inputs missing, nothing checked:"
  foreach item [lsort -unique $missing] {
    puts stderr "  $item"
  }
  puts stderr "check_clock_slew: FAIL"
  exit 2
}
puts "check_clock_slew: $mode at the $corner corner, layout from $layout_from"

# Set the limits
#
# Lane clock pins (u_lane*/clk_dsp): each timing view of the lane is written
# with clk_dsp driven at one slew per corner (lane_clock_slew of the flow's
# clock slew settings), and its clock tree arcs and register checks hold for
# that edge only. The top must therefore drive every lane clock pin at or
# below the view's slew of the corner.
#
# Every other pin of the trees (ports, buffers, clock gates, register and
# macro clock pins): the specification limits clock-pin slew to 60 ps at
# typical and gives no figure for SS or FF. The limit is carried to SS and FF
# by the output transition of the tree buffer (BUFx12_ASAP7_75t_L) at 20 ps
# input and 20 fF load, the worse of rise and fall at that corner against
# the same at TT, both read from the kit's Liberty. With the 2022 tables
# this gives 29.3 ps against 20.3 ps (1.444) at SS, so 86.6 ps, and 15.8 ps
# (0.777) at FF, so 46.6 ps. The ratio moves by less than 2% over 20 to
# 60 ps of input and 20 to 46 fF of load.
#
# A set_max_transition in the mode's SDC that reaches a clock's tree (on the
# clock, not -data_path) binds every pin of that clock's tree, lane clock
# pins included, wherever it is the lower limit.
#
# Note that the kit has one RC set, so the wires' share of a slew is the
# same at every corner while the limit scales. A pin at the end of a long
# wire therefore has less room at FF than at TT, and more at SS.
source [dict get $inputs SLEW_LIMITS]
if {![info exists lane_clock_slew] || ![dict exists $lane_clock_slew $corner]
    || ![string is double -strict [dict get $lane_clock_slew $corner]]} {
  puts stderr "check_clock_slew: [dict get $inputs SLEW_LIMITS] sets no lane_clock_slew for $corner"
  puts stderr "check_clock_slew: FAIL"
  exit 2
}
set lane_limit [dict get $lane_clock_slew $corner]
set typical_limit 60.0
set buffer_cell BUFx12_ASAP7_75t_L
set buffer_slew 20.0
set buffer_load 20.0

# Read one NLDM table and check its axes
proc read_table {text template_index table} {
  upvar $template_index templates
  if {![regexp {^\s*\((\w+)\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^)]*)\)} \
      $text -> template slews loads rows]} {
    error "no $table table"
  }
  if {[dict get $templates $template] ne {input_net_transition total_output_net_capacitance}} {
    error "$table table indexed by [dict get $templates $template]"
  }
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  set values {}
  foreach row [regexp -all -inline {"[^"]+"} $rows] {
    set row [split [string map {" " "" \" ""} $row] ,]
    if {[llength $row] != [llength $loads]} {
      error "$table table has a row of [llength $row] values for [llength $loads] loads"
    }
    lappend values $row
  }
  if {[llength $values] != [llength $slews]} {
    error "$table table has [llength $values] rows for [llength $slews] slews"
  }
  return [list $slews $loads $values]
}

# Find the segment of an axis that holds a value, and the fraction along it
proc bracket {axis value} {
  for {set i 0} {$i < [llength $axis] - 2} {incr i} {
    if {$value <= [lindex $axis [expr {$i + 1}]]} {
      break
    }
  }
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

# Interpolate the buffer's rise and fall transition in one Liberty file,
# and return the worse with both
proc buffer_transition {file cell slew load} {
  set handle [open $file rb]
  set text [zlib gunzip [read $handle]]
  close $handle
  set templates {}
  foreach {match name first second} [regexp -all -inline \
      {lu_table_template\s*\((\w+)\)\s*\{\s*variable_1\s*:\s*(\w+);\s*variable_2\s*:\s*(\w+);} $text] {
    dict set templates $name [list $first $second]
  }
  set begin [string first "cell ($cell)" $text]
  if {$begin < 0} {
    error "no $cell in $file"
  }
  set end [string first "cell (" $text [expr {$begin + 1}]]
  set body [string range $text $begin [expr {$end < 0 ? "end" : $end - 1}]]
  set worst 0.0
  set figures {}
  foreach table {rise_transition fall_transition} {
    set at [string first $table $body]
    if {$at < 0} {
      error "no $table of $cell in $file"
    }
    set offset [expr {$at + [string length $table]}]
    lassign [read_table [string range $body $offset end] templates $table] slews loads values
    lassign [bracket $slews $slew] row row_fraction
    lassign [bracket $loads $load] column column_fraction
    set value 0.0
    foreach {dr wr} [list 0 [expr {1 - $row_fraction}] 1 $row_fraction] {
      foreach {dc wc} [list 0 [expr {1 - $column_fraction}] 1 $column_fraction] {
        set entry [lindex $values [expr {$row + $dr}] [expr {$column + $dc}]]
        set value [expr {$value + $wr * $wc * $entry}]
      }
    }
    lappend figures $value
    set worst [expr {max($worst, $value)}]
  }
  return [list $worst {*}$figures]
}

# Scale the typical limit by the tree buffer
set transitions {}
dict for {tag file} $buffer_files {
  if {[catch {buffer_transition $file $buffer_cell $buffer_slew $buffer_load} figures]} {
    puts stderr "check_clock_slew: $figures"
    puts stderr "check_clock_slew: FAIL"
    exit 2
  }
  dict set transitions $tag $figures
  puts [format "check_clock_slew: %s at %s, %.0f ps in and %.0f fF: rise %.2f ps, fall %.2f ps" \
    $buffer_cell $tag $buffer_slew $buffer_load [lindex $figures 1] [lindex $figures 2]]
}
set ratio [expr {[lindex [dict get $transitions $corner_tag] 0] / [lindex [dict get $transitions TT] 0]}]
set tree_limit [expr {$typical_limit * $ratio}]
puts [format "check_clock_slew: limits at %s: lane clock pins %.1f ps, other tree pins %.1f ps (%.0f ps at TT times %.3f)" \
  $corner_tag $lane_limit $tree_limit $typical_limit $ratio]

# Read the corner's Liberty and the lane's view of the corner
foreach file $liberty_files {
  read_liberty $file
}
read_liberty [dict get $inputs MACRO_LIB]
read_liberty [dict get $inputs LANE_LIB]

# Link the top and find its lanes
read_verilog [dict get $inputs TOP_NETLIST]
link_design equ_top
set lanes [get_cells -quiet -filter "ref_name == equ_lane" *]
if {[llength $lanes] == 0} {
  puts stderr "check_clock_slew: no equ_lane instance in [dict get $inputs TOP_NETLIST]"
  puts stderr "check_clock_slew: FAIL"
  exit 1
}
set macro_cells {}
foreach cell [get_lib_cells -quiet fakeregfile*/*] {
  lappend macro_cells [get_name $cell]
}
puts "check_clock_slew: linked equ_top with [llength $lanes] lanes"

# Read the parasitics
read_spef [dict get $inputs TOP_SPEF]
puts "check_clock_slew: read [dict get $inputs TOP_SPEF]"

# Read the mode's constraints with the tree built
#
# Each set_max_transition is recorded as the SDC runs, since the timer keeps
# no readable list of them.
set sdc_limits {}
proc record_max_transition {command operation} {
  global sdc_limits
  set words [lrange $command 1 end]
  set flags {}
  set rest {}
  foreach word $words {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } else {
      lappend rest $word
    }
  }
  lassign $rest value objects
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  set edges {rise fall}
  if {"-rise" in $flags && "-fall" ni $flags} {
    set edges rise
  } elseif {"-fall" in $flags && "-rise" ni $flags} {
    set edges fall
  }
  foreach object $objects {
    if {[catch {sta::object_type $object} type] || $type ne "Clock"} {
      puts "check_clock_slew: set_max_transition $value on an object other than a clock, left aside"
      continue
    }
    set clock [get_name $object]
    foreach edge $edges {
      set key [list $clock $edge]
      if {![dict exists $sdc_limits $key] || $value < [dict get $sdc_limits $key]} {
        dict set sdc_limits $key $value
      }
    }
    puts "check_clock_slew: the SDC limits $clock ($edges) to $value ps"
  }
}
trace add execution set_max_transition enter record_max_transition
set ::clock_tree_built 1
cd $repo_root
read_sdc [dict get $inputs SDC]
trace remove execution set_max_transition enter record_max_transition
set clocks {}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    lappend clocks [get_name $clock]
  }
}
if {[llength $clocks] == 0} {
  puts stderr "check_clock_slew: [dict get $inputs SDC] creates no clock on a pin or port"
  puts stderr "check_clock_slew: FAIL"
  exit 1
}
puts "check_clock_slew: clocks [join $clocks {, }] from [dict get $inputs SDC]"

# Collect the pins of the trees
set tree_pins {}
foreach clock $clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    dict set tree_pins [get_full_name $source] $source
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set tree_pins [get_full_name $pin] $pin
  }
}
set tree_pins [dict values $tree_pins]

# Make sure every driver in the trees has its parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ ""} $name] 1
  }
}
set bare_drivers {}
foreach pin $tree_pins {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    lappend bare_drivers [get_full_name $pin]
  }
}
if {[llength $bare_drivers]} {
  puts stderr "check_clock_slew: [llength $bare_drivers] tree drivers without parasitics in [dict get $inputs TOP_SPEF]:"
  foreach name $bare_drivers {
    puts stderr "  $name"
  }
  puts stderr "check_clock_slew: FAIL"
  exit 1
}

# Sort the pins and give each its limit
proc pin_kind {pin} {
  global macro_cells
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "equ_lane"} {
    return lane
  } elseif {$cell in $macro_cells} {
    return macro
  } elseif {[string match ICG* $cell]} {
    return gate
  } elseif {[get_property $pin is_register_clock]} {
    return register
  }
  return buffer
}

set checked {}
set stopped {}
set unclocked {}
set lane_pins 0
foreach pin $tree_pins {
  set name [get_full_name $pin]
  set kind [pin_kind $pin]
  if {$kind eq "lane"} {
    incr lane_pins
  }
  set pin_clocks {}
  foreach clock [get_property $pin clocks] {
    lappend pin_clocks [get_name $clock]
  }
  if {[llength $pin_clocks] == 0} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend stopped $name
    } else {
      lappend unclocked $name
    }
    continue
  }
  set base [expr {$kind eq "lane" ? $lane_limit : $tree_limit}]
  set limits [dict create rise $base fall $base]
  foreach clock $pin_clocks {
    foreach edge {rise fall} {
      if {[dict exists $sdc_limits [list $clock $edge]]} {
        dict set limits $edge [expr {min([dict get $limits $edge], [dict get $sdc_limits [list $clock $edge]])}]
      }
    }
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  # take the edge nearest its limit
  if {$rise - [dict get $limits rise] >= $fall - [dict get $limits fall]} {
    set slew $rise
    set limit [dict get $limits rise]
  } else {
    set slew $fall
    set limit [dict get $limits fall]
  }
  lappend checked [list $name $kind [join $pin_clocks ,] $slew $limit]
}

# Print the number of pins, the number over and the pin nearest its limit
proc report_group {label entries} {
  set worst [lindex $entries 0]
  set over 0
  foreach entry $entries {
    if {[lindex $entry 3] - [lindex $entry 4] > [lindex $worst 3] - [lindex $worst 4]} {
      set worst $entry
    }
    if {[lindex $entry 3] > [lindex $entry 4]} {
      incr over
    }
  }
  puts [format "  %-9s %6d %6d  %-48s %9.1f %9.1f" $label [llength $entries] $over \
    [lindex $worst 0] [lindex $worst 3] [lindex $worst 4]]
  return $worst
}

# Report the pins by kind
set total [llength $checked]
puts [format "check_clock_slew: %d tree pins checked, %d held constant by the mode, %d lane clock pins in the trees" \
  $total [llength $stopped] $lane_pins]
if {[llength $stopped]} {
  puts "check_clock_slew: held constant, not checked: [join [lsort -dictionary $stopped] {, }]"
}
set failures 0
if {$total == 0} {
  puts "check_clock_slew: no tree pin to check"
  incr failures
  set worst_text "no pin"
} else {
  puts [format "  %-9s %6s %6s  %-48s %9s %9s" kind pins over "worst pin" "slew ps" "limit ps"]
  foreach kind {port buffer gate lane register macro} {
    set pins [lsearch -all -inline -index 1 $checked $kind]
    if {[llength $pins]} {
      report_group $kind $pins
    }
  }
  set worst [report_group all $checked]
  set worst_text [format "worst %s %.1f ps against %.1f ps" [lindex $worst 0] [lindex $worst 3] [lindex $worst 4]]
}

# Report the pins by clock
set empty_clocks {}
puts [format "  %-9s %6s %6s  %-48s %9s %9s" clock pins over "worst pin" "slew ps" "limit ps"]
foreach clock $clocks {
  set pins {}
  foreach entry $checked {
    if {$clock in [split [lindex $entry 2] ,]} {
      lappend pins $entry
    }
  }
  if {[llength $pins]} {
    report_group $clock $pins
  } else {
    lappend empty_clocks $clock
  }
}

# Judge the trees and every pin
if {[llength $empty_clocks]} {
  puts "check_clock_slew: no tree pin carries [join $empty_clocks {, }]"
  incr failures
}
if {$lane_pins != [llength $lanes]} {
  puts "check_clock_slew: $lane_pins lane clock pins in the trees, [llength $lanes] lanes"
  incr failures
}
if {[llength $unclocked]} {
  puts "check_clock_slew: [llength $unclocked] tree pins carry no clock and are not held constant:"
  foreach name [lsort -dictionary $unclocked] {
    puts "  $name"
  }
  incr failures
}
set violations {}
foreach entry $checked {
  if {[lindex $entry 3] > [lindex $entry 4]} {
    lappend violations $entry
  }
}
if {[llength $violations]} {
  puts "check_clock_slew: [llength $violations] pins over their limits:"
  puts [format "  %-48s %-9s %-8s %9s %9s" pin kind clock "slew ps" "limit ps"]
  foreach entry [lsort -real -decreasing -index 3 $violations] {
    lassign $entry name kind pin_clocks slew limit
    puts [format "  %-48s %-9s %-8s %9.1f %9.1f" $name $kind $pin_clocks $slew $limit]
  }
  incr failures
}
puts [format "check_clock_slew: %s %s, %d pins, %s, %d violations, %d s" \
  $mode $corner $total $worst_text [llength $violations] [expr {[clock seconds] - $start}]]
if {$failures} {
  puts "check_clock_slew: FAIL"
  exit 1
}
puts "check_clock_slew: PASS"
