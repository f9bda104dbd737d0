Top sign-off
============

Sixth routed top
----------------

The whole run with ``--record``, ``signoff run signoff/equ_top.toml -j 12
--record``, on the sixth routed top (layout of ``c0fab04``,
``top_backend.rst``) and the lane's routed views, with the flow's own flat
timing and clock slew checks, the scan shift and the four-state reset
simulations beside it, ended after 1 h 9 min (peak resident memory 17.0 GB)
with SIGNOFF PASS. The tool's own lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 190 s
   PASS  bench        16 of 16 items passed, 499 s
   PASS  coverage     3 of 3 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 883 s
   PASS  rtl          7 of 7 items passed, 1002 s
   PASS  power        4 of 4 items passed, 1213 s
   PASS  lvs          7 of 7 items passed, 1461 s
   PASS  grid         9 of 9 items passed, 1580 s
   PASS  placement    4 of 4 items passed, 1650 s
   PASS  macros       7 of 7 items passed, 1724 s
   PASS  parasitics   3 of 3 items passed, 1824 s
   PASS  electrical   19 of 19 items passed, 1824 s
   PASS  corners      14 of 14 items passed, 1826 s
   PASS  slack        63 of 63 items passed, 1826 s
   PASS  ir           3 of 3 items passed, 2804 s
   PASS  exceptions   3 of 3 items passed, 3122 s
   PASS  clocks       24 of 24 items passed, 3122 s
   PASS  constrained  26 of 26 items passed, 3122 s
   PASS  sdc          30 of 30 items passed, 3125 s
   PASS  routing      6 of 6 items passed, 3733 s
   PASS  drc          3 of 3 items passed, 4108 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS equ_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report (``build/signoff/equ_top/report.json``):

- ``slack``: setup +14.4 ps at SS, hold +7.4 ps at FF, 63 of 63 items; the
  scan path that the fifth layout left 0.7 ps short passes.
- ``clocks``: the worst register clock pin is
  ``u_pm_hs/u_code_sync/out[0]`` at 50.2 ps at TT (at most 60; 67.6 ps on
  the fifth layout); port skew 39.6 ps at SS at most (limit 50).
- ``electrical``: worst slew 308 ps at SS on ``u_seq/_1149_/B`` (limit 320),
  worst load 18.0 fF (limit 23.0).
- ``ir`` (estimate): VDD 0.69% (4.85 mV), VDDS 0.43% (3.03 mV), VSS 1.18%
  (8.23 mV), each at most 1.6%.
- ``power`` (estimate): 356 mW on the workload at TT, the lanes included.
- ``drc``: 258 rules run on the whole GDS, no marker.

Fifth routed top
----------------

The whole run with ``--record``, ``signoff run signoff/equ_top.toml -j 12
--record``, on the fifth routed top (layout of ``0f6def7``,
``top_backend.rst``) and the lane's routed views, with the flow's own flat timing and clock slew checks (one session at a
time) and the hand-off build beside it, ended
after 1 h 8 min (peak resident memory 16.8 GB). The tool's own lines
(failing items cut at 200 characters):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  structure    6 of 6 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 183 s
   PASS  placement    4 of 4 items passed, 317 s
   PASS  bench        16 of 16 items passed, 360 s
   PASS  grid         9 of 9 items passed, 648 s
   PASS  coverage     3 of 3 items passed, 729 s
   PASS  gatesim      24 of 24 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  rtl          7 of 7 items passed, 997 s
   PASS  macros       7 of 7 items passed, 1326 s
   PASS  power        4 of 4 items passed, 1366 s
   PASS  parasitics   3 of 3 items passed, 1555 s
   FAIL  electrical   19 of 20 items passed, 1555 s
           fail pending/*: nothing fails under the pending row equ_top:electrical:*: remove the row
   FAIL  slack        60 of 63 items passed, 1558 s
           fail hold/func800/FF: -0.000705 ns (at least 0), u_link0/lane_cmd_data[12]$_DFF_P_/QN to u_decode/staged[22]$_DFFE_PP_/SI; 1 of 13363 endpoints miss, by 0.000705 ns in all
           fail hold/func400/FF: -0.000705 ns (at least 0), u_link0/lane_cmd_data[12]$_DFF_P_/QN to u_decode/staged[22]$_DFFE_PP_/SI; 1 of 12439 endpoints miss, by 0.000705 ns in all
           fail hold/shift/FF: -0.000705 ns (at least 0), u_link0/lane_cmd_data[12]$_DFF_P_/QN to u_decode/staged[22]$_DFFE_PP_/SI; 1 of 13363 endpoints miss, by 0.000705 ns in all
   PASS  corners      14 of 14 items passed, 1558 s
   PASS  lvs          7 of 7 items passed, 1816 s
   PASS  ir           3 of 3 items passed, 2062 s
   PASS  exceptions   3 of 3 items passed, 2983 s
   FAIL  clocks       21 of 24 items passed, 2984 s
           fail slew/func800/TT: 67.643 ps (at most 60), u_pm_hs/u_code_sync/out[0]$_DFF_P_/CLK; 2 of 6052 pins over
           fail slew/func400/TT: 67.643 ps (at most 60), u_pm_hs/u_code_sync/out[0]$_DFF_P_/CLK; 2 of 6052 pins over
           fail slew/shift/TT: 67.643 ps (at most 60), u_pm_hs/u_code_sync/out[0]$_DFF_P_/CLK; 2 of 6052 pins over
   PASS  constrained  26 of 26 items passed, 2984 s
   PASS  sdc          30 of 30 items passed, 2987 s
   PASS  routing      6 of 6 items passed, 3580 s
   PASS  drc          3 of 3 items passed, 4088 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=128 bench_loop_cycles=194 bench_block_cycles_400g=128 bench_loop_cycles_400g=178 synth_cells=33993 die_area_um2=1.9686e+05 core_area_um2=1.9654e+05 cell_area_um2=5904.5 wire_length_um=3.5092e+05 power_mw=355.74 period_ns=1 setup_slack_ns=0.010981 hold_slack_ns=-0.000705 timed_endpoints=41789 exceptions=18 excepted_endpoints=176 max_delays_ns=1
   SIGNOFF FAIL equ_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``electrical`` passes on every item: the four nets across R have their
  repeater chains. Its one failing item is the pending row, which nothing
  failed under any more; the row is removed.
- ``slack`` fails on one hold path at FF, the same in all three modes:
  ``u_link0/lane_cmd_data[12]`` to the SI pin of ``u_decode/staged[22]``,
  -0.7 ps, as the flow's final analysis has it (``top_backend.rst``). Setup
  is met everywhere (+11.0 ps at SS).
- ``clocks`` fails on two register clock pins at TT, 67.6 ps against 60 ps,
  at ``u_pm_hs/u_code_sync`` (a clk_dsp synchroniser of the power
  handshake's code); port skew passes. The fourth layout passed this check.
  Their leaf buffer, ``clkbuf_leaf_163_clk_dsp_regs`` at (78.0, 52.9) um,
  drives nine pool registers beside it and these two at 144 to 152 um, 70 um
  away: the builder's cluster spans 80 um. The tree's slew repair left
  register clock pins alone, since none was over in the fourth layout; a
  smaller sink cluster diameter, or the repair extended to register pins,
  would serve.
- DRC (408 windows), LVS, routing, levels, goals and ``ir`` pass.

Fourth routed top, whole run alone
----------------------------------

The same whole run, ``signoff run signoff/equ_top.toml -j 8 --out
build/signoff/top4``, on the same routed top of ``a6c4fb6`` (no layout
change since), with the next top's tree, global route and detailed route
stages and a lane power run beside it (no flat timing or clock slew run),
ended after 1 h 46 min (peak resident memory 16.5 GB). The tool's own lines
(failing items cut at 200 characters, the pending reason shortened to
``[open]``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    6 of 6 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  crossings    8 of 8 items passed, 391 s
   PASS  placement    4 of 4 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 895 s
   PASS  grid         9 of 9 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  macros       7 of 7 items passed, 1127 s
   PASS  power        4 of 4 items passed, 1138 s
   PASS  rtl          7 of 7 items passed, 1296 s
   PASS  lvs          7 of 7 items passed, 1572 s
   PASS  parasitics   3 of 3 items passed, 2154 s
   OPEN  electrical   10 of 19 items passed, 2155 s
           fail slew/func800/SS: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4751 ns (at most 0.32), wire12323/A 0.446 ns (at most 0.32) [open]
           fail slew/func800/TT: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4453 ns (at most 0.32), wire12323/A 0.4444 ns (at most 0.32) [open]
           fail slew/func800/FF: 2 pins over; worst wire12323/A 0.4468 ns (at most 0.32), u_clamp_en6_north/place7287/A 0.4304 ns (at most 0.32) [open]
           fail slew/func400/SS: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4751 ns (at most 0.32), wire12323/A 0.446 ns (at most 0.32) [open]
           fail slew/func400/TT: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4453 ns (at most 0.32), wire12323/A 0.4444 ns (at most 0.32) [open]
           fail slew/func400/FF: 2 pins over; worst wire12323/A 0.4468 ns (at most 0.32), u_clamp_en6_north/place7287/A 0.4304 ns (at most 0.32) [open]
           fail slew/shift/SS: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4751 ns (at most 0.32), wire12323/A 0.446 ns (at most 0.32) [open]
           fail slew/shift/TT: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4453 ns (at most 0.32), wire12323/A 0.4444 ns (at most 0.32) [open]
           fail slew/shift/FF: 2 pins over; worst wire12323/A 0.4468 ns (at most 0.32), u_clamp_en6_north/place7287/A 0.4304 ns (at most 0.32) [open]
   PASS  slack        63 of 63 items passed, 2157 s
   PASS  corners      14 of 14 items passed, 2157 s
   PASS  ir           3 of 3 items passed, 3059 s
   PASS  clocks       24 of 24 items passed, 3339 s
   PASS  exceptions   3 of 3 items passed, 3339 s
   PASS  constrained  26 of 26 items passed, 3339 s
   PASS  sdc          30 of 30 items passed, 3342 s
   PASS  routing      6 of 6 items passed, 3981 s
   PASS  drc          3 of 3 items passed, 6316 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 5889.3, recorded as 6027.7 (within 121)
           fail power_mw: 355.56, recorded as 665.14 (within 13.3)
   figures: bench_block_cycles=128 bench_loop_cycles=194 bench_block_cycles_400g=128 bench_loop_cycles_400g=178 synth_cells=33993 die_area_um2=1.9686e+05 core_area_um2=1.9654e+05 cell_area_um2=5889.3 wire_length_um=3.4857e+05 power_mw=355.56 period_ns=1 setup_slack_ns=0.002579 hold_slack_ns=0.002901 timed_endpoints=41789 exceptions=18 excepted_endpoints=176 max_delays_ns=1
   SIGNOFF FAIL equ_top (not signed off): 28 passed; failed: record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

DRC passes on this top (3 of 3 items, 408 windows), as do levels and goals.
``electrical`` is open on its pending row (the two nets over R to lane 6's
north copy). ``record`` fails because this run was made without
``--record``: its cell area (5,889.3 um2) and power (355.6 mW, with each lane
at its own run's 42.5 mW) differ from the figures that ``runs/signoff.csv``
holds from the third top (6,027.7 um2, 665.1 mW with the lanes at their
earlier 81.2 mW). A run with ``--record`` writes the new figures and passes
that check. The verdict is SIGNOFF FAIL, on ``record`` alone, with
``electrical`` open.

Fourth routed top
-----------------

The whole sign-off of the top, ``signoff run signoff/equ_top.toml -j 12
--record``, on the routed top of commit ``a6c4fb6`` (the fourth pass, with
its ECO) and the lane's routed views, was killed by the
kernel's out-of-memory killer after 65 minutes (``Out of memory: Killed
process (python3) ... anon-rss:10022500kB``), while its routing and DRC
checks ran: flat timing and the clock slew check had been started beside it
on the same machine. It printed no verdict. These are the tool's own lines up
to that point (failing items cut at 200 characters, the pending reason
shortened to ``[open]``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 668 s
   PASS  placement    4 of 4 items passed, 727 s
   PASS  coverage     3 of 3 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 913 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  lvs          7 of 7 items passed, 1474 s
   PASS  crossings    8 of 8 items passed, 1553 s
   PASS  grid         9 of 9 items passed, 1910 s
   PASS  power        4 of 4 items passed, 2011 s
   PASS  macros       7 of 7 items passed, 2067 s
   PASS  parasitics   3 of 3 items passed, 2352 s
   OPEN  electrical   10 of 19 items passed, 2352 s
           fail slew/func800/SS: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4751 ns (at most 0.32), wire12323/A 0.446 ns (at most 0.32) [open]
           fail slew/func800/TT: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4453 ns (at most 0.32), wire12323/A 0.4444 ns (at most 0.32) [open]
           fail slew/func800/FF: 2 pins over; worst wire12323/A 0.4468 ns (at most 0.32), u_clamp_en6_north/place7287/A 0.4304 ns (at most 0.32) [open]
           fail slew/func400/SS: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4751 ns (at most 0.32), wire12323/A 0.446 ns (at most 0.32) [open]
           fail slew/func400/TT: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4453 ns (at most 0.32), wire12323/A 0.4444 ns (at most 0.32) [open]
           fail slew/func400/FF: 2 pins over; worst wire12323/A 0.4468 ns (at most 0.32), u_clamp_en6_north/place7287/A 0.4304 ns (at most 0.32) [open]
           fail slew/shift/SS: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4751 ns (at most 0.32), wire12323/A 0.446 ns (at most 0.32) [open]
           fail slew/shift/TT: 2 pins over; worst u_clamp_en6_north/place7287/A 0.4453 ns (at most 0.32), wire12323/A 0.4444 ns (at most 0.32) [open]
           fail slew/shift/FF: 2 pins over; worst wire12323/A 0.4468 ns (at most 0.32), u_clamp_en6_north/place7287/A 0.4304 ns (at most 0.32) [open]
   PASS  slack        63 of 63 items passed, 2354 s
   PASS  corners      14 of 14 items passed, 2354 s
   PASS  ir           3 of 3 items passed, 3685 s
   PASS  clocks       24 of 24 items passed, 3834 s
   PASS  exceptions   3 of 3 items passed, 3834 s
   PASS  constrained  26 of 26 items passed, 3835 s
   PASS  sdc          30 of 30 items passed, 3838 s

Its routing, DRC, levels and goals checks were then run on their own,
``signoff run signoff/equ_top.toml -j 6 --only routing,drc,levels,goals
--out build/signoff/top_rest``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1015 s

Its DRC had checked 72 of its 408 windows after 38 minutes at six jobs, and
was stopped, with levels and goals, so that this pass could land. DRC,
levels and goals of the fourth routed top were therefore not judged. (The
third routed top passed DRC, 3 of 3 items, in its whole run.)

Against the run at ``d234bff`` below: slack passes (63 of 63, was 56), with
setup, hold and output hold met in every mode and corner; clocks pass (24 of
24; the north copies' port skew was 142 ps); ``ir`` passes on all three nets
(VSS was 1.67%); electrical is open only on the two slew misses over region
R (the 851 ps on ``cmd_addr[3]``, the lane clock gates' outputs and the
unbuffered ``scan_in[4]`` are gone).

Third routed top
----------------

The whole sign-off of the top, ``signoff run signoff/equ_top.toml -j 12
--record``, on the routed top of commit ``d234bff`` (RTL frozen at
``d303df8``; the final database without its ECO) with the lane's routed
views. The lane's whole run, read by the check ``levels``, ran at
``d8d2a5f``; no lane input differs between the two commits. These are the
tool's own lines: each check's verdict and its failing items (cut at 200
characters, pending reasons shortened to ``[open]``), without the notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  structure    6 of 6 items passed, 109 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  rtl          7 of 7 items passed, 1262 s
   PASS  crossings    8 of 8 items passed, 1344 s
   PASS  placement    4 of 4 items passed, 1350 s
   PASS  parasitics   3 of 3 items passed, 1558 s
   OPEN  electrical   9 of 19 items passed, 1558 s
           fail slew/func800/SS: 41 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.8511 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.847 ns (at most 0.32) [open]
           fail slew/func800/TT: 30 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.7057 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.7011 ns (at most 0.32) [open]
           fail slew/func800/FF: 38 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.6415 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.6365 ns (at most 0.32) [open]
           fail slew/func400/SS: 41 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.8511 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.847 ns (at most 0.32) [open]
           fail slew/func400/TT: 30 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.7057 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.7011 ns (at most 0.32) [open]
           fail slew/func400/FF: 38 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.6415 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.6365 ns (at most 0.32) [open]
           fail slew/shift/SS: 41 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.8511 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.847 ns (at most 0.32) [open]
           fail slew/shift/TT: 30 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.7057 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.7011 ns (at most 0.32) [open]
           fail slew/shift/FF: 38 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.6415 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.6365 ns (at most 0.32) [open]
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4] [open]
   OPEN  slack        56 of 63 items passed, 1562 s
           fail setup/func800/SS: -0.011849 ns (at least 0), u_pm_hs/clamp_open_active$_SDFF_PN0_/QN to u_pool/g_lane[7].slot[183]$_DFFE_PP_/D; 10 of 13330 endpoints miss, by 0.04988 ns in all [open]
           fail hold/func800/FF: -0.008496 ns (at least 0), u_link5/pool_sum_valid$_SDFF_PN0_/QN to u_pool/g_lane[5].beat_count[0]$_SDFF_PN0_/D; 6 of 13363 endpoints miss, by 0.01589 ns in all [open]
           fail output_hold/func800/FF: -0.001055 ns (at least 0), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/QN to tap_data[826]; 3 of 1086 endpoints miss, by 0.001291 ns in all [open]
           fail setup/func400/SS: -0.011849 ns (at least 0), u_pm_hs/clamp_open_active$_SDFF_PN0_/QN to u_pool/g_lane[7].slot[183]$_DFFE_PP_/D; 10 of 12422 endpoints miss, by 0.04988 ns in all [open]
           fail hold/func400/FF: -0.008496 ns (at least 0), u_link5/pool_sum_valid$_SDFF_PN0_/QN to u_pool/g_lane[5].beat_count[0]$_SDFF_PN0_/D; 5 of 12439 endpoints miss, by 0.01408 ns in all [open]
           fail hold/shift/FF: -0.008496 ns (at least 0), u_link5/pool_sum_valid$_SDFF_PN0_/QN to u_pool/g_lane[5].beat_count[0]$_SDFF_PN0_/D; 6 of 13363 endpoints miss, by 0.01589 ns in all [open]
           fail output_hold/shift/FF: -0.001055 ns (at least 0), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/QN to tap_data[826]; 3 of 1086 endpoints miss, by 0.001291 ns in all [open]
   PASS  corners      14 of 14 items passed, 1563 s
   PASS  power        4 of 4 items passed, 1831 s
   PASS  lvs          7 of 7 items passed, 1886 s
   PASS  grid         9 of 9 items passed, 3036 s
   PASS  macros       7 of 7 items passed, 3090 s
   PASS  exceptions   3 of 3 items passed, 3542 s
   OPEN  clocks       21 of 24 items passed, 3543 s
           fail port_skew/func800/SS/clk_dsp: 0.1423 ns (at most 0.05), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/CLK at 0.4374, mean 0.5797; 4 of 39 port registers over [open]
           fail port_skew/func800/TT/clk_dsp: 0.11075 ns (at most 0.05), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/CLK at 0.3311, mean 0.4419; 4 of 39 port registers over [open]
           fail port_skew/func800/FF/clk_dsp: 0.093073 ns (at most 0.05), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/CLK at 0.2707, mean 0.3638; 4 of 39 port registers over [open]
   PASS  constrained  26 of 26 items passed, 3543 s
   PASS  sdc          30 of 30 items passed, 3546 s
   FAIL  ir           2 of 3 items passed, 3575 s
           fail drop/VSS: 1.6699 % (at most 1.6), 11.7 mV at clkbuf_1_1_0_clk_dsp (356.076, 35.91)
   PASS  routing      6 of 6 items passed, 4201 s
   PASS  drc          3 of 3 items passed, 4927 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail equ_lane: build/signoff/equ_lane/report.json says OPEN [open]
   OPEN  goals        2 of 4 items passed, 0 s
           fail bench_block_cycles: 128 (at most 64) [open]
           fail bench_block_cycles_400g: 128 (at most 64) [open]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=128 bench_loop_cycles=194 bench_block_cycles_400g=128 bench_loop_cycles_400g=178 synth_cells=33993 die_area_um2=1.9686e+05 core_area_um2=1.9654e+05 cell_area_um2=6027.7 wire_length_um=3.5254e+05 power_mw=665.14 period_ns=1 setup_slack_ns=-0.011849 hold_slack_ns=-0.008496 timed_endpoints=41789 exceptions=18 excepted_endpoints=176 max_delays_ns=1
   SIGNOFF FAIL equ_top (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

What it says
------------

- The new grid and bumps take VDD from 30.4% to 0.99% and VDDS from 13.2%
  to 0.83%; VSS falls from 20.9% to 1.67%, still over 1.6%, at the west edge
  of the keep-out K (356.1, 35.9 um), where K's routing blockage keeps the
  top's M5 and M6 straps out and the strip's cells at its edge are fed from
  one side (``top_ir_vss.png``, drawn at 1.25 times the workload, red at 3%).
  The static estimate before routing had found the same spot at 1.36%. At
  1.25 times the workload the top's VSS reads 2.09%, which with the lane's
  0.60% stays inside the requirements' 3%; the 1.6% share of the top does
  not.
- Setup (-11.8 ps at SS), hold (-8.5 ps at FF, -1.1 ps at the tap outputs),
  the north copies' port skew (142 ps at SS) and the slew of the lane links'
  ``cmd_addr[3]`` (851 ps) are the routed top's misses that the ECO was
  written for, and stand in the pending list.
- ``port_buffers`` finds one port without a buffer, ``scan_in[4]``, the
  clk_pm chain's input, which ``buffer_ports`` left out.
- Clock-pin slew at TT passes; the 590 ps at SS on lane 3's clock gate
  output shows in the flat timing (``flat_timing.rst``).

Earlier runs
------------

The whole sign-off of the top, ``signoff run signoff/equ_top.toml -j 8
--record``, on the routed top of commit ``1d21530`` (RTL frozen at
``d303df8``) with the lane's routed views, run on this machine. The lane's
whole run at the same commit, read by the check ``levels``, is in
``lane_signoff.rst``. These are the tool's own lines: each check's verdict
and its failing items, without the notes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  design       14 of 14 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  placement    4 of 4 items passed, 896 s
   FAIL  rtl          7 of 8 items passed, 966 s
           fail pending/registers: nothing fails under the pending row equ_top:rtl:registers: remove the row
   PASS  mutants      2 of 2 items passed, 986 s
   FAIL  crossings    8 of 11 items passed, 1151 s
           fail pending/unlisted/func800: nothing fails under the pending row equ_top:crossings:unlisted/func800: remove the row
           fail pending/unlisted/func400: nothing fails under the pending row equ_top:crossings:unlisted/func400: remove the row
           fail pending/synchroniser/pm_iso_req: nothing fails under the pending row equ_top:crossings:synchroniser/pm_iso_req: remove the row
   PASS  grid         9 of 9 items passed, 1166 s
   FAIL  lvs          7 of 8 items passed, 1256 s
           fail pending/shorts: nothing fails under the pending row equ_top:lvs:shorts: remove the row
   FAIL  power        4 of 5 items passed, 1310 s
           fail pending/run: nothing fails under the pending row equ_top:power:run: remove the row
   PASS  parasitics   3 of 3 items passed, 1445 s
   FAIL  electrical   9 of 25 items passed, 1446 s
           fail slew/shift/SS: 16 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.9243 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.9193 ns (at most 0.32)
           fail slew/shift/TT: 10 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.7454 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.7395 ns (at most 0.32)
           fail slew/shift/FF: 9 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.6642 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.6577 ns (at most 0.32)
           fail port_buffers: 1363 ports meet logic with no buffer or pad between: bin_e[100], bin_e[101], bin_e[102], bin_e[103], bin_e[104] and 1358 more
           fail pending/capacitance/func800/SS: nothing fails under the pending row equ_top:electrical:capacitance/func800/SS: remove the row
           fail pending/capacitance/func800/TT: nothing fails under the pending row equ_top:electrical:capacitance/func800/TT: remove the row
           fail pending/capacitance/func800/FF: nothing fails under the pending row equ_top:electrical:capacitance/func800/FF: remove the row
           fail pending/capacitance/func400/SS: nothing fails under the pending row equ_top:electrical:capacitance/func400/SS: remove the row
           fail pending/capacitance/func400/TT: nothing fails under the pending row equ_top:electrical:capacitance/func400/TT: remove the row
           fail pending/capacitance/func400/FF: nothing fails under the pending row equ_top:electrical:capacitance/func400/FF: remove the row
           fail slew/func800/SS: 16 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.9243 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.9193 ns (at most 0.32) [open: 136 pins over. slew into the north clamp-enable copies, whose inputs cross the die on one unbuffered branch, and one overloaded sequencer output; not repaired after routing]
           fail slew/func800/TT: 10 pins over; worst u_link0/lane_cmd_addr[3]$_DFF_P_/D 0.7454 ns (at most 0.32), u_link1/lane_cmd_addr[3]$_DFF_P_/D 0.7395 ns (at most 0.32) [open: 108 pins over. slew into the north clamp-enable copies, whose inputs cross the die on one unbuffered branch, and one overloaded sequencer output; not repaired after routing]
           and 4 more in report.json
   FAIL  slack        54 of 71 items passed, 1446 s
           fail output_hold/func800/TT: -0.004818 ns (at least 0), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/QN to tap_data[821]; 8 of 1086 endpoints miss, by 0.03351 ns in all
           fail output_hold/func800/FF: -0.016275 ns (at least 0), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/QN to tap_data[826]; 17 of 1086 endpoints miss, by 0.1541 ns in all
           fail output_hold/shift/TT: -0.004818 ns (at least 0), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/QN to tap_data[821]; 8 of 1086 endpoints miss, by 0.03351 ns in all
           fail output_hold/shift/FF: -0.016275 ns (at least 0), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/QN to tap_data[826]; 17 of 1086 endpoints miss, by 0.1541 ns in all
           fail hold/shift/FF: -0.003235 ns (at least 0), u_decode/queue_entry[15][11]$_DFFE_PP_/QN to u_pool/model_beats[2]$_DFF_P_/SI; 11 of 13363 endpoints miss, by 0.01615 ns in all
           fail pending/hold/func800/SS: nothing fails under the pending row equ_top:slack:hold/func800/SS: remove the row
           fail pending/hold/func800/TT: nothing fails under the pending row equ_top:slack:hold/func800/TT: remove the row
           fail pending/hold/func400/SS: nothing fails under the pending row equ_top:slack:hold/func400/SS: remove the row
           fail pending/hold/func400/TT: nothing fails under the pending row equ_top:slack:hold/func400/TT: remove the row
           fail pending/setup/shift/SS: nothing fails under the pending row equ_top:slack:setup/shift/SS: remove the row
           fail pending/output_setup/shift/SS: nothing fails under the pending row equ_top:slack:output_setup/shift/SS: remove the row
           fail pending/hold/shift/SS: nothing fails under the pending row equ_top:slack:hold/shift/SS: remove the row
           and 5 more in report.json
   PASS  corners      14 of 14 items passed, 1446 s
   PASS  macros       7 of 7 items passed, 1451 s
   FAIL  ir           0 of 4 items passed, 2258 s
           fail drop/VDDS: 13.156 % (at most 1.6), 92.1 mV at u_lane7 (559.66, 152.028)
           fail drop/VDD: 30.388 % (at most 1.6), 213 mV at u_clamp7/g_bit[168].u_and (569.808, 321.3)
           fail drop/VSS: 20.875 % (at most 1.6), 146 mV at clkbuf_leaf_196_clk_dsp_regs (554.85, 36.99)
           fail pending/run: nothing fails under the pending row equ_top:ir:run: remove the row
   PASS  exceptions   3 of 3 items passed, 2471 s
   FAIL  clocks       18 of 27 items passed, 2471 s
           fail pending/port_skew/func400/SS/clk_dsp: nothing fails under the pending row equ_top:clocks:port_skew/func400/SS/clk_dsp: remove the row
           fail pending/port_skew/func400/TT/clk_dsp: nothing fails under the pending row equ_top:clocks:port_skew/func400/TT/clk_dsp: remove the row
           fail pending/port_skew/func400/FF/clk_dsp: nothing fails under the pending row equ_top:clocks:port_skew/func400/FF/clk_dsp: remove the row
           fail port_skew/func800/SS/clk_dsp: 0.1434 ns (at most 0.05), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/CLK at 0.4513, mean 0.5947; 4 of 39 port registers over [open: 0.19115 ns (at most 0.05), u_clamp_en5_north/clamp_on$_DFFE_PN1N_/CLK at 0.7461, mean 0.5549. clk_pm has no buffered tree (461 ps slew at TT) and the clamp-enable copies and the decoder sit at the clock tree's edges (port skew)]
           fail slew/func800/TT: 94.112 ps (at most 60), u_link5/lane_cmd_data[43]$_DFF_P_/CLK; 3 of 6052 pins over [open: 461.41 ps (at most 60), u_pm_hs/status_last[0]$_SDFF_PN0_/CLK. clk_pm has no buffered tree (461 ps slew at TT) and the clamp-enable copies and the decoder sit at the clock tree's edges (port skew)]
           fail port_skew/func800/TT/clk_dsp: 0.11069 ns (at most 0.05), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/CLK at 0.3417, mean 0.4524; 4 of 39 port registers over [open: 0.17076 ns (at most 0.05), u_clamp_en5_north/clamp_on$_DFFE_PN1N_/CLK at 0.5971, mean 0.4263. clk_pm has no buffered tree (461 ps slew at TT) and the clamp-enable copies and the decoder sit at the clock tree's edges (port skew)]
           fail port_skew/func800/FF/clk_dsp: 0.092354 ns (at most 0.05), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/CLK at 0.2791, mean 0.3714; 4 of 39 port registers over [open: 0.15808 ns (at most 0.05), u_clamp_en5_north/clamp_on$_DFFE_PN1N_/CLK at 0.5117, mean 0.3536. clk_pm has no buffered tree (461 ps slew at TT) and the clamp-enable copies and the decoder sit at the clock tree's edges (port skew)]
           fail slew/func400/TT: 94.112 ps (at most 60), u_link5/lane_cmd_data[43]$_DFF_P_/CLK; 3 of 6052 pins over [open: 461.41 ps (at most 60), u_pm_hs/status_last[0]$_SDFF_PN0_/CLK. clk_pm has no buffered tree (461 ps slew at TT) and the clamp-enable copies and the decoder sit at the clock tree's edges (port skew)]
           fail slew/shift/TT: 94.112 ps (at most 60), u_link5/lane_cmd_data[43]$_DFF_P_/CLK; 3 of 6052 pins over [open: 461.41 ps (at most 60), u_pm_hs/status_last[0]$_SDFF_PN0_/CLK. clk_pm has no buffered tree (461 ps slew at TT) and the clamp-enable copies and the decoder sit at the clock tree's edges (port skew)]
   FAIL  constrained  26 of 28 items passed, 2472 s
           fail pending/crossings/func800: nothing fails under the pending row equ_top:constrained:crossings/func800: remove the row
           fail pending/crossings/func400: nothing fails under the pending row equ_top:constrained:crossings/func400: remove the row
   PASS  sdc          30 of 30 items passed, 2478 s
   FAIL  routing      6 of 16 items passed, 2880 s
           fail pending/rules/Lef58CutSpacingTable/V4: nothing fails under the pending row equ_top:routing:rules/Lef58CutSpacingTable/V4: remove the row
           fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row equ_top:routing:rules/Lef58EolKeepOut/M5: remove the row
           fail pending/rules/Lef58SpacingEndOfLine/M5: nothing fails under the pending row equ_top:routing:rules/Lef58SpacingEndOfLine/M5: remove the row
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row equ_top:routing:rules/Metal_Spacing/M4: remove the row
           fail pending/rules/Metal_Spacing/M5: nothing fails under the pending row equ_top:routing:rules/Metal_Spacing/M5: remove the row
           fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row equ_top:routing:rules/Metal_Spacing/M6: remove the row
           fail pending/rules/Short/M3: nothing fails under the pending row equ_top:routing:rules/Short/M3: remove the row
           fail pending/rules/Short/M4: nothing fails under the pending row equ_top:routing:rules/Short/M4: remove the row
           fail pending/rules/Short/M5: nothing fails under the pending row equ_top:routing:rules/Short/M5: remove the row
           fail pending/shorts: nothing fails under the pending row equ_top:routing:shorts: remove the row
   FAIL  drc          3 of 8 items passed, 4436 s
           fail pending/rule/M5.AUX.3: nothing fails under the pending row equ_top:drc:rule/M5.AUX.3: remove the row
           fail pending/rule/M5.S.2: nothing fails under the pending row equ_top:drc:rule/M5.S.2: remove the row
           fail pending/rule/M6.W.2: nothing fails under the pending row equ_top:drc:rule/M6.W.2: remove the row
           fail pending/rule/M7.W.2: nothing fails under the pending row equ_top:drc:rule/M7.W.2: remove the row
           fail pending/rule/V4.S.1-2-3: nothing fails under the pending row equ_top:drc:rule/V4.S.1-2-3: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
           fail equ_lane: build/signoff/equ_lane/report.json says OPEN [open: the lane's run says OPEN, on its pending goal bench_block_cycles]
   OPEN  goals        2 of 4 items passed, 0 s
           fail bench_block_cycles: 128 (at most 64) [open: 128 cycles per block against the locked bound of 64. The first synthesis gave 69,557 lane cells with four gradient multipliers and 64,809 with two, so the lane takes two, which the requirements accept at one block per 128 cycles; the locked bound is the four-multiplier rate]
           fail bench_block_cycles_400g: 128 (at most 64) [open: 128 cycles per block in 400G, for the same reason as bench_block_cycles]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=128 bench_loop_cycles=194 bench_block_cycles_400g=128 bench_loop_cycles_400g=178 synth_cells=33993 die_area_um2=1.9686e+05 core_area_um2=1.9654e+05 cell_area_um2=5935.4 wire_length_um=3.4986e+05 power_mw=664.23 period_ns=1 setup_slack_ns=-0.01921 hold_slack_ns=-0.016275 timed_endpoints=41789 exceptions=18 excepted_endpoints=176 max_delays_ns=1
   SIGNOFF FAIL equ_top (not signed off): 16 passed; failed: rtl, crossings, routing, power, ir, drc, lvs, slack, clocks, electrical, constrained; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

What it says
------------

- Eleven checks fail, but six of them (``rtl``, ``crossings``, ``routing``,
  ``lvs``, ``drc``, ``constrained``) and ``power`` fail only on rows of
  ``signoff/pending`` that named the first routed top's misses: every item
  of their own passes. The RTL against the netlist, the crossings, the
  router's markers, LVS, DRC (M5, M6 and M7 included) and the clock
  crossings' bounds are clean on this layout. ``signoff/pending`` was
  rewritten after this run to the misses below; the whole run was not
  repeated with it.
- Timing: setup misses by 19.2 ps at SS (35 endpoints, the pool's report
  store of lane 7); hold by 16.3 ps at FF on ``tap_data`` of lane 6 at the
  output ports, and by 3.2 ps on 11 scan paths into the pool's model beats.
  The clk_pm scan chain meets its port budgets in shift mode.
- Clocks: the north clamp-enable copies arrive 143 ps before the registers'
  mean at SS (their branch was tuned on the placement estimate), and three
  leaf clock pins of the lane links see 94 ps of slew at TT. clk_pm's slew
  is within the limit.
- Electrical: up to 16 pins over the slew limit at the lane links' command
  address inputs, and 1,363 ports with no buffer between the port and the
  logic (the top buffers none of its ports).
- IR, which runs at the top for the first time: 30.4% on VDD, 20.9% on VSS
  and 13.2% on VDDS against 1.6%, worst in the north channel over lanes 4 to
  7 and in the strip under R. Not examined further. Power on the workload at
  TT is 664.2 mW (estimate: SRAMs at 3 mW each).
