# Lane clock balance

# Bring the lanes' registers to one arrival
#
# The tree reaches the eight lane clock gates as sinks of their own, and the
# gates of the outer lanes (0, 1, 6 and 7) stand at the ends of the row: in
# the fourth routed top their lanes' registers came 42 to 70 ps after those
# of lanes 2 to 5 at SS, which cost about 1,000 hold buffers on their bin
# and link paths. Delay buffers go in ahead of the gate of every lane that
# arrives more than 12 ps before the latest lane.
set delay_master BUFx12_ASAP7_75t_L
proc lane_pin_arrival {lane} {
  return [clock_rise_arrival u_lane$lane/clk_dsp slow]
}
set latest 0.0
for {set lane 0} {$lane < 8} {incr lane} {
  set latest [expr {max($latest, [lane_pin_arrival $lane])}]
}
set lane_delays 0
for {set lane 0} {$lane < 8} {incr lane} {
  set added 0
  while {[lane_pin_arrival $lane] < $latest - 12.0} {
    if {$added == 6} {
      error "lane_balance: 6 delay buffers leave u_lane$lane at [lane_pin_arrival $lane] ps, latest $latest ps"
    }
    set gate [[ord::get_db_block] findInst u_cg$lane/u_icg]
    lassign [$gate getLocation] gate_x gate_y
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins u_cg$lane/u_icg/CLK] \
      -location [list [ord::dbu_to_microns $gate_x] [expr {[ord::dbu_to_microns $gate_y] - 0.27 * ($added + 1)}]] \
      -buffer_name clkdly_lane${lane}_$added -net_name clkdly_lane${lane}_${added}_out
    incr added
    incr lane_delays
    estimate_parasitics -placement
  }
}
set spread {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend spread [format "%d:%.1f" $lane [lane_pin_arrival $lane]]
}
puts "lane_balance: $lane_delays delay buffers ahead of the lane clock gates; lane clock pins at SS (ps) $spread"
