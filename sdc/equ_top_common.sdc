# Top drivers, loads, budgets, crossings and derates

# Drivers and loads
#
# The neighbouring blocks drive every input through at most an x4 buffer
# and the clock roots through an x8 buffer. Every output sees about 8 fF,
# the next block's input buffer and some 40 um of wire.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_dsp clk_pm}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk_dsp clk_pm}]]
set_load 8.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set pm_outside [at_mean_arrival clk_pm]

# The top's flow tightens the clk_dsp inputs' hold budgets by
# ::flow_input_hold_margin ps in its repairs (flow/top/lane_derate.tcl); the
# sign-off reads them at 0. The reference register of the top alone and that
# of flat timing, where the lanes' registers make most of the mean, are
# balanced at SS and came 14.6 ps apart at FF in the fifth routed top.
set dsp_input_min [expr {[info exists ::flow_input_hold_margin] ? -$::flow_input_hold_margin : 0}]

# North edge, bins and taps
set_input_delay {*}$dsp_outside -max 350 [get_ports {bin_valid[*] bin_first[*] bin_pilot[*] bin_pstart[*] bin_x[*] bin_e[*]}]
set_input_delay {*}$dsp_outside -min $dsp_input_min [get_ports {bin_valid[*] bin_first[*] bin_pilot[*] bin_pstart[*] bin_x[*] bin_e[*]}]
set_output_delay {*}$dsp_outside -max 400 [get_ports {bin_ready[*] tap_valid[*] tap_first[*] tap_data[*]}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {bin_ready[*] tap_valid[*] tap_first[*] tap_data[*]}]

# West edge, control stream
set_input_delay {*}$dsp_outside -max 550 [get_ports {ctl_valid ctl_sop ctl_eop ctl_data[*]}]
set_input_delay {*}$dsp_outside -min $dsp_input_min [get_ports {ctl_valid ctl_sop ctl_eop ctl_data[*]}]

# West edge, power handshake
set_input_delay {*}$pm_outside -max 5000 [get_ports pm_iso_req]
set_input_delay {*}$pm_outside -min 0 [get_ports pm_iso_req]
set_output_delay {*}$pm_outside -max 5000 [get_ports pm_iso_ack]
set_output_delay {*}$pm_outside -min 0 [get_ports pm_iso_ack]

# South edge, scan
#
# Chain 4 is the top's clk_pm chain, so its ports count from clk_pm. Every
# other chain shifts on clk_dsp.
set pm_scan_ports [get_ports {scan_in[4] scan_out[4]}]
set dsp_scan_in [delete_from_list [get_ports {scan_in[*]}] $pm_scan_ports]
set dsp_scan_out [delete_from_list [get_ports {scan_out[*]}] $pm_scan_ports]
set_input_delay {*}$dsp_outside -max 2000 $dsp_scan_in
set_input_delay {*}$dsp_outside -min $dsp_input_min $dsp_scan_in
set_output_delay {*}$dsp_outside -max 2000 $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out
set_input_delay {*}$pm_outside -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$pm_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$pm_outside -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$pm_outside -min 0 [get_ports {scan_out[4]}]

# Both resets are asserted asynchronously and released through their own
# reset synchronizers. The path from the port to the synchronizer is bounded
# to one clk_dsp cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_pm_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_pm_n}]

# clk_pm and clk_dsp are asynchronous. The handshake crosses in two-flop
# synchronizers, one code bit changing at a time towards clk_dsp and a status
# that clk_pm takes only when two samples agree. Each crossing is bounded to
# one clk_dsp cycle so that the bits arrive together, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pm] -to [get_clocks clk_dsp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_pm]
set_false_path -hold -from [get_clocks clk_pm] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_pm]
