Top sign-off
============

The whole sign-off of the top, ``signoff run signoff/equ_top.toml --record``,
on the routed top of commit ``28112c3`` with the lane's routed views, run on
this machine with eight jobs. These are the tool's own lines: each check's
verdict and its failing items, without the notes. 

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    6 of 6 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  bench        16 of 16 items passed, 291 s
   PASS  placement    4 of 4 items passed, 722 s
   FAIL  crossings    3 of 6 items passed, 729 s
           fail unlisted/func800: 37 crossings with no [[crossing]] entry: scan_in[36] (asynchronous) to u_lane7.scan_in[3] (clk_dsp), u_pm_hs.ack_flag (clk_dsp) to u_pm_hs.u_status_sync.meta[0] (clk_pm), u_pm_hs.dsp_ready (clk_dsp) to u_pm_hs.u_status_sync.meta[1] (clk_pm) and 2 more. Mend the design,
           fail unlisted/func400: 21 crossings with no [[crossing]] entry: scan_in[20] (asynchronous) to u_lane3.scan_in[3] (clk_dsp), u_pm_hs.ack_flag (clk_dsp) to u_pm_hs.u_status_sync.meta[0] (clk_pm), u_pm_hs.dsp_ready (clk_dsp) to u_pm_hs.u_status_sync.meta[1] (clk_pm) and 2 more. Mend the design,
           fail synchroniser/pm_iso_req: pm_iso_req to u_pm_hs.request: stage 1 of 2 (u_pm_hs.request) must feed one flip-flop of its own clock and nothing else, and feeds u_pm_hs.pm_code[0], u_pm_hs.pm_code[1], u_pm_hs.pm_iso_ack
   PASS  coverage     3 of 3 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 1183 s
   ERROR power        0 of 1 items passed, 1259 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1259 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   PASS  grid         9 of 9 items passed, 1338 s
   PASS  parasitics   3 of 3 items passed, 1498 s
   FAIL  electrical   0 of 19 items passed, 1499 s
           fail slew/func800/SS: 136 pins over; worst u_clamp_en4_north/_17_/A1 1.285 ns (at most 0.32), u_clamp_en5_north/_17_/A1 1.257 ns (at most 0.32)
           fail capacitance/func800/SS: 1 pins over; worst u_seq/_0757_/Y 24.92 fF (at most 23.04)
           fail slew/func800/TT: 108 pins over; worst u_clamp_en4_north/_17_/A1 1.239 ns (at most 0.32), u_clamp_en5_north/_17_/A1 1.21 ns (at most 0.32)
           fail capacitance/func800/TT: 1 pins over; worst u_seq/_0757_/Y 25.04 fF (at most 23.04)
           fail slew/func800/FF: 149 pins over; worst u_clamp_en4_north/_17_/A1 1.226 ns (at most 0.32), u_clamp_en5_north/_17_/A1 1.197 ns (at most 0.32)
           fail capacitance/func800/FF: 1 pins over; worst u_seq/_0757_/Y 25.24 fF (at most 23.04)
           fail slew/func400/SS: 136 pins over; worst u_clamp_en4_north/_17_/A1 1.285 ns (at most 0.32), u_clamp_en5_north/_17_/A1 1.257 ns (at most 0.32)
           fail capacitance/func400/SS: 1 pins over; worst u_seq/_0757_/Y 24.92 fF (at most 23.04)
           fail slew/func400/TT: 108 pins over; worst u_clamp_en4_north/_17_/A1 1.239 ns (at most 0.32), u_clamp_en5_north/_17_/A1 1.21 ns (at most 0.32)
           fail capacitance/func400/TT: 1 pins over; worst u_seq/_0757_/Y 25.04 fF (at most 23.04)
           fail slew/func400/FF: 149 pins over; worst u_clamp_en4_north/_17_/A1 1.226 ns (at most 0.32), u_clamp_en5_north/_17_/A1 1.197 ns (at most 0.32)
           fail capacitance/func400/FF: 1 pins over; worst u_seq/_0757_/Y 25.24 fF (at most 23.04)
   FAIL  slack        46 of 63 items passed, 1500 s
           fail setup/func800/SS: -0.043125 ns (at least 0), u_pm_hs/state[5]$_DFF_P_/QN to u_pool/expired$_DFF_P_/D; 21 of 13346 endpoints miss, by 0.4694 ns in all
           fail hold/func800/SS: -0.02505 ns (at least 0), scan_in[17] to u_lane3/scan_in[0]; 55 of 13378 endpoints miss, by 0.7899 ns in all
           fail hold/func800/TT: -0.014748 ns (at least 0), scan_in[17] to u_lane3/scan_in[0]; 50 of 13378 endpoints miss, by 0.4246 ns in all
           fail hold/func800/FF: -0.010336 ns (at least 0), scan_in[17] to u_lane3/scan_in[0]; 106 of 13378 endpoints miss, by 0.456 ns in all
           fail setup/func400/SS: -0.043125 ns (at least 0), u_pm_hs/state[5]$_DFF_P_/QN to u_pool/expired$_DFF_P_/D; 21 of 12438 endpoints miss, by 0.4694 ns in all
           fail hold/func400/SS: -0.02505 ns (at least 0), scan_in[17] to u_lane3/scan_in[0]; 54 of 12454 endpoints miss, by 0.789 ns in all
           fail hold/func400/TT: -0.014748 ns (at least 0), scan_in[17] to u_lane3/scan_in[0]; 49 of 12454 endpoints miss, by 0.4234 ns in all
           fail hold/func400/FF: -0.010336 ns (at least 0), scan_in[17] to u_lane3/scan_in[0]; 63 of 12454 endpoints miss, by 0.3738 ns in all
           fail setup/shift/SS: -1.72 ns (at least 0), scan_in[4] to u_pm_hs/request$_DFF_P_/SI; 1 of 13351 endpoints miss, by 1.72 ns in all
           fail output_setup/shift/SS: -1.371 ns (at least 0), u_pm_hs/status_last[0]$_SDFF_PN0_/QN to scan_out[4]; 1 of 1086 endpoints miss, by 1.371 ns in all
           fail hold/shift/SS: -0.02505 ns (at least 0), scan_in[17] to u_lane3/scan_in[0]; 55 of 13378 endpoints miss, by 0.7899 ns in all
           fail setup/shift/TT: -1.5509 ns (at least 0), scan_in[4] to u_pm_hs/request$_DFF_P_/SI; 1 of 13351 endpoints miss, by 1.551 ns in all
   PASS  corners      14 of 14 items passed, 1500 s
   PASS  macros       7 of 7 items passed, 1505 s
   FAIL  lvs          6 of 7 items passed, 1741 s
           fail shorts: 2 shorts: VDD to lane_cmd_data[211] to lane_cmd_data[78] to lane_sum_data[173], lane_cmd_addr[13] to lane_sum_data[251]
   FAIL  rtl          5 of 6 items passed, 1920 s
           fail registers: 353 of 6110 registers' next states differ from the RTL: u_pool.g_lane[0].slot[1][0], u_pool.g_lane[0].slot[1][10], u_pool.g_lane[0].slot[1][11], u_pool.g_lane[0].slot[1][12], u_pool.g_lane[0].slot[1][13] and 348 more
   FAIL  clocks       15 of 24 items passed, 2713 s
           fail port_skew/func800/SS/clk_dsp: 0.19115 ns (at most 0.05), u_clamp_en5_north/clamp_on$_DFFE_PN1N_/CLK at 0.7461, mean 0.5549; 5 of 39 port registers over
           fail slew/func800/TT: 461.41 ps (at most 60), u_pm_hs/status_last[0]$_SDFF_PN0_/CLK; 11 of 6060 pins over
           fail port_skew/func800/TT/clk_dsp: 0.17076 ns (at most 0.05), u_clamp_en5_north/clamp_on$_DFFE_PN1N_/CLK at 0.5971, mean 0.4263; 5 of 39 port registers over
           fail port_skew/func800/FF/clk_dsp: 0.15808 ns (at most 0.05), u_clamp_en5_north/clamp_on$_DFFE_PN1N_/CLK at 0.5117, mean 0.3536; 5 of 39 port registers over
           fail port_skew/func400/SS/clk_dsp: 0.077976 ns (at most 0.05), u_decode/word_eop$_DFF_P_/CLK at 0.6329, mean 0.5549; 1 of 35 port registers over
           fail slew/func400/TT: 461.41 ps (at most 60), u_pm_hs/status_last[0]$_SDFF_PN0_/CLK; 11 of 6060 pins over
           fail port_skew/func400/TT/clk_dsp: 0.072884 ns (at most 0.05), u_decode/word_eop$_DFF_P_/CLK at 0.4992, mean 0.4263; 1 of 35 port registers over
           fail port_skew/func400/FF/clk_dsp: 0.070851 ns (at most 0.05), u_decode/word_eop$_DFF_P_/CLK at 0.4245, mean 0.3536; 1 of 35 port registers over
           fail slew/shift/TT: 461.41 ps (at most 60), u_pm_hs/status_last[0]$_SDFF_PN0_/CLK; 11 of 6060 pins over
   FAIL  constrained  24 of 26 items passed, 2713 s
           fail crossings/func800: clk_dsp to clk_pm: no bound on the paths to u_pm_hs/request$_DFF_P_/SI
           fail crossings/func400: clk_dsp to clk_pm: no bound on the paths to u_pm_hs/request$_DFF_P_/SI
   PASS  exceptions   3 of 3 items passed, 2713 s
   PASS  sdc          30 of 30 items passed, 2716 s
   FAIL  routing      4 of 14 items passed, 3397 s
           fail rules/Lef58CutSpacingTable/V4: 1 in build/signoff/equ_top/routing/violations.txt: lane_cmd_addr[13] and lane_sum_data[251] at 270.180 44.172 um
           fail rules/Lef58EolKeepOut/M5: 3 in build/signoff/equ_top/routing/violations.txt: VDD and lane_cmd_data[131] at 194.760 44.138 um, VDD and lane_cmd_data[245] at 259.560 44.138 um, VDD and lane_cmd_data[62] at 43.440 44.138 um
           fail rules/Lef58SpacingEndOfLine/M5: 9 in build/signoff/equ_top/routing/violations.txt: VDD and lane_cmd_addr[13] at 270.300 44.138 um, VDD and lane_cmd_data[131] at 194.748 44.138 um, VDD and lane_cmd_data[175] at 189.276 44.138 um and 6 more
           fail rules/Metal_Spacing/M4: 4 in build/signoff/equ_top/routing/violations.txt: inst:u_lane0 and lane_cmd_data[7] at 43.611 44.256 um, inst:u_lane0 and lane_cmd_op[1] at 38.147 44.256 um, inst:u_lane2 and lane_cmd_data[164] at 194.632 44.256 um and 1 more
           fail rules/Metal_Spacing/M5: 22 in build/signoff/equ_top/routing/violations.txt: VDD and lane_cmd_addr[13] at 270.300 44.138 um, VDD and lane_cmd_data[131] at 194.748 44.138 um, VDD and lane_cmd_data[164] at 194.652 44.162 um and 19 more
           fail rules/Metal_Spacing/M6: 1 in build/signoff/equ_top/routing/violations.txt: inst:u_lane3 and lane_cmd_data[213] at 264.922 44.268 um
           fail rules/Short/M3: 1 in build/signoff/equ_top/routing/violations.txt: inst:u_lane2 and lane_sum_data[165] at 184.113 44.282 um
           fail rules/Short/M4: 2 in build/signoff/equ_top/routing/violations.txt: inst:u_lane2 and lane_sum_data[165] at 184.053 44.280 um, lane_cmd_addr[13] and lane_sum_data[251] at 270.180 44.172 um
           fail rules/Short/M5: 3 in build/signoff/equ_top/routing/violations.txt: VDD and lane_cmd_data[211] at 264.840 44.042 um, VDD and lane_cmd_data[78] at 113.640 44.090 um, VDD and lane_sum_data[173] at 189.360 44.066 um
           fail shorts: 4 shorts: lane_cmd_addr[13] to lane_sum_data[251] on M4 at 270.156 44.172 um, VDD to lane_cmd_data[78] on M5 at 113.640 44.096 um, VDD to lane_sum_data[173] on M5 at 189.360 44.072 um, VDD to lane_cmd_data[211] on M5 at 264.840 44.047 um
   FAIL  drc          3 of 8 items passed, 4986 s
           fail rule/M5.AUX.3: 6 of 'M5 may not bend' at (189.36, 44.00) in equ_top, (189.36, 44.13) in equ_top, (113.64, 44.05) in equ_top and 3 more; stock blocks have none
           fail rule/M5.S.2: 18 of 'Min. vertical spacing between M5 : 40nm' at (43.45, 44.13) in equ_top, (43.45, 44.15) in equ_top, (38.08, 44.15) in equ_top and 15 more; stock blocks have none
           fail rule/M6.W.2: 168 of 'Max. vertical width of M6 : 640nm' at (221.70, 42.59) in equ_top, (227.10, 42.59) in equ_top, (221.89, 45.79) in equ_top and 165 more; stock blocks have none
           fail rule/M7.W.2: 348 of 'Max. horizontal width of M7 : 640nm' at (45.52, 45.06) in equ_top, (42.32, 45.45) in equ_top, (186.64, 45.06) in equ_top and 345 more; stock blocks have none
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (270.18, 44.17) in equ_top; stock blocks have none
   OPEN  levels       0 of 1 items passed, 0 s
           fail equ_lane: build/signoff/equ_lane/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 4 items passed, 0 s
           fail bench_block_cycles: 128 (at most 64) [open: 128 cycles per block against the locked bound of 64. The first synthesis gave 69,557 lane cells with four gradient multipliers and 64,809 with two, so the lane takes two, which the requirements accept at one block per 128 cycles; the locked bo
           fail bench_block_cycles_400g: 128 (at most 64) [open: 128 cycles per block in 400G, for the same reason as bench_block_cycles]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=128 bench_loop_cycles=194 bench_block_cycles_400g=128 bench_loop_cycles_400g=178 synth_cells=34361 die_area_um2=1.9686e+05 core_area_um2=1.9654e+05 cell_area_um2=5890.5 wire_length_um=3.8455e+05 period_ns=1 setup_slack_ns=-1.72 hold_slack_ns=-0.02505 timed_endpoints=41837
   SIGNOFF FAIL equ_top (not signed off): 16 passed; failed: rtl, crossings, routing, power, ir, drc, lvs, slack, clocks, electrical, constrained; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

What it says
------------

- Timing: setup misses by 43.1 ps at SS (the power state through the active
  set into the pool's timeout flag and sums), hold by up to 25.1 ps at SS
  (the ports ``scan_in`` and ``bin_*`` into lane 3's pins), and the clk_pm
  scan chain misses its 2 ns port budgets in shift mode by up to 1.72 ns.
- Electrical: the north clamp-enable copies' inputs reach them with up to
  1.285 ns of slew (their busy bits cross the die on one unbuffered branch),
  and one sequencer output is 1.9 fF over its load limit.
- Clocks: clk_pm has no buffered tree (461 ps of slew at its registers), and
  the clamp-enable copies and the decoder sit at the edges of clk_dsp's tree
  (port skew up to 191 ps).
- Crossings: the scan inputs into the lanes and the clk_dsp status into the
  clk_pm synchronizer have no ``[[crossing]]`` entry, and the first stage of
  ``pm_iso_req``'s synchronizer (``u_pm_hs.request``) feeds logic as well as
  the second stage. That last one is an RTL fault found after the freeze: the
  request needs a second stage before the code logic and the acknowledge.
- LVS: two shorts at the detailed router's markers on the south edges of
  lanes 0 to 3.
- RTL against netlist: 353 registers' next states differ, and 186 netlist
  registers, among them the power state machine's, have no partner; the
  state machine was recoded by synthesis. Not examined further.
- DRC: the router's markers at the lanes' south edges (M5 bends and
  spacing, one V4 spacing), and 168 M6 and 348 M7 shapes over the 640 nm
  maximum width, along the lanes' south edges, where the top's power grid
  stacks vias from the lanes' M6 pins to M9. Not examined further.
- Power and IR did not run: the configuration named the SRAM under
  ``power.macro_mw`` at the top, where the SRAMs sit inside the lanes. The
  entry is taken out at this commit; the two checks were not run again.

Every miss is listed in ``signoff/pending`` with its figure.
