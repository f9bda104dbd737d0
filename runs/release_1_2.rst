Release 1.2
===========

Release 1.2 is commit ``b14d787``. Its layouts are those of the function
mends (``function_mends.rst``, both levels built at ``340c0af``) with the
top's clock ECO of ``c2a812a`` (``top_clock_eco.rst``). Since then only the
interface document has changed, so no flow stage ran again. Release 1.1
(``54a328f``) is the previous release, with the RTL from before the mends.

The run
-------

``make -j4 signoff JOBS=12 SIGNOFF_FLAGS=--release`` started at 19:17 UTC
in a checkout of ``b14d787`` with no uncommitted change, on the build whose
stages had made the layouts of ``340c0af`` and ``c2a812a`` with 8 threads,
as the flow pins them. ``make`` logged "inputs unchanged, skipped" for all
18 flow stages, since each stage's stamp holds its inputs' content. It then
ran both sign-off runs and every own check, and ended at 21:01 UTC without
a failed step, after 1 h 44 min. The wall times of its steps, from
``build/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Wall time
   * - ``reset-x-lane``, ``scan-sim-lane``, ``reset-x-top``
     - 19:21
     - 21 s, 2 min 43 s, 3 min 18 s
   * - ``vt-util-lane``, ``vt-util-top``, ``upf-check``
     - 19:21
     - 4 s, 9 s, 0 s
   * - ``x400g``
     - 19:31
     - 13 min 49 s
   * - ``signoff-lane``
     - 19:45
     - 27 min 46 s
   * - ``scan-sim-top``
     - 20:03
     - 43 min 09 s
   * - ``signoff-top``
     - 20:37
     - 52 min 06 s
   * - ``clock-slew``
     - 20:42
     - 4 min 57 s
   * - ``flat-timing``
     - 20:49
     - 11 min 56 s
   * - ``signoff-lane-reseed``, ``ir-total-reseed``, ``ir-maps``
     - 21:01
     - 22 min 16 s, 26 s, 33 s

The hand-off views are not part of ``make signoff``. ``make handoff`` ran
after it on the same build and ended at 22:14 UTC after 25 minutes, beside
other runs (lane views 5 minutes, top views 7, checks 13). It wrote 18
Liberty views, and every check of them passed: in all nine pairs of views
no port of either level was more than 2 ps optimistic against flat timing.

Lane sign-off
-------------

``signoff run signoff/equ_lane.toml -j 12 --release``, the tool's own lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  electrical   13 of 13 items passed, 589 s
   PASS  parasitics   3 of 3 items passed, 589 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  corners      11 of 11 items passed, 590 s
   PASS  crossings    2 of 2 items passed, 622 s
   PASS  macros       7 of 7 items passed, 649 s
   PASS  coverage     3 of 3 items passed, 723 s
   PASS  exceptions   3 of 3 items passed, 737 s
   PASS  constrained  19 of 19 items passed, 737 s
   PASS  clocks       10 of 10 items passed, 737 s
   PASS  sdc          20 of 20 items passed, 738 s
   PASS  bench        15 of 15 items passed, 744 s
   PASS  routing      6 of 6 items passed, 830 s
   PASS  rtl          6 of 6 items passed, 892 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 1385 s
   PASS  mutants      2 of 2 items passed, 1422 s
   PASS  power        3 of 3 items passed, 1465 s
   PASS  ir           2 of 2 items passed, 1658 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS equ_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top sign-off
------------

``signoff run signoff/equ_top.toml -j 12 --release``, the tool's own lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  crossings    8 of 8 items passed, 118 s
   PASS  placement    4 of 4 items passed, 147 s
   PASS  bench        16 of 16 items passed, 1083 s
   PASS  coverage     3 of 3 items passed, 1133 s
   PASS  grid         9 of 9 items passed, 1204 s
   PASS  rtl          7 of 7 items passed, 1243 s
   PASS  gatesim      24 of 24 items passed, 1298 s
   PASS  lvs          7 of 7 items passed, 1537 s
   PASS  macros       7 of 7 items passed, 1587 s
   PASS  power        4 of 4 items passed, 1669 s
   PASS  parasitics   3 of 3 items passed, 1743 s
   PASS  electrical   19 of 19 items passed, 1743 s
   PASS  slack        63 of 63 items passed, 1744 s
   PASS  corners      14 of 14 items passed, 1744 s
   PASS  mutants      2 of 2 items passed, 1960 s
   PASS  ir           3 of 3 items passed, 2352 s
   PASS  clocks       24 of 24 items passed, 2693 s
   PASS  exceptions   3 of 3 items passed, 2694 s
   PASS  constrained  26 of 26 items passed, 2694 s
   PASS  sdc          30 of 30 items passed, 2695 s
   PASS  drc          3 of 3 items passed, 3053 s
   PASS  routing      6 of 6 items passed, 3109 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS equ_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks
--------------

.. code-block:: text

   scan shift: 4 chains, longest 1356, 1484 shifts
   scan shift: 37 chains, longest 1507, 1635 shifts
   PASS reset_x: no unknown control output in 500 cycles
   check_vt_util: SLVT passed, 14776 of 63176 cells (23.4%) within 35%, 22.5% of the area
   check_vt_util: utilization passed, 55.7% of 17717.0 um2 (cells 8149.6 um2, with taps and macros 9873.3 um2), target 54 +- 6
   check_vt_util: SLVT passed, 6852 of 40708 cells (16.8%) within 35%, 13.1% of the area
   PASS check_upf: 12 strategies, every name resolves in /work/main/build/top/final/equ_top.v
   PASS x400g: 400G final netlists, 1940 cycles, 829 s
   check_clock_slew: func800 slow, 7230 pins, worst u_lane5/clk_dsp 62.1 ps against 70.0 ps, 0 violations, 35 s
   check_clock_slew: func400 fast, 7222 pins, worst clkkeep_07993/A 41.4 ps against 46.6 ps, 0 violations, 35 s
   flat_timing: func800 slow, worst setup slack 4.7 ps, worst hold slack 19.3 ps
   flat_timing: func800 fast, worst setup slack 242.8 ps, worst hold slack 2.3 ps
   flat_timing: shift slow, worst setup slack 641.9 ps, worst hold slack 19.3 ps
   ir_total: PASS VDD 1.217% of 0.63 V (at most 3.0), 7.66 mV at u_lane0 and u_ingress/place5551 (30.40, 275.40)
   ir_total: PASS VDDS 1.261% of 0.63 V (at most 3.0), 7.94 mV at u_lane5 and u_ingress/place5551 (30.40, 275.40)
   ir_total: PASS VSS 1.631% of 0.63 V (at most 3.0), 10.28 mV at clkbuf_leaf_132_clk_dsp_regs (342.63, 36.99) (top only)

Both scan simulations shifted every chain in order. Clock slew passed all
9 runs and flat timing all 6.

Figures
-------

Every figure equals that of the runs made by hand on the same layout
(``top_clock_eco.rst`` for the top, ``function_mends.rst`` for the lane).
Power, IR and every slack across an SRAM rest on the SRAM's typical-only
model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top setup at SS / hold at FF (sign-off, every mode)
     - +2.0 / +7.0 ps
     - +4.7 / +2.3 ps
   * - Lane setup at SS / hold at FF (sign-off)
     - +8.3 / +5.6 ps
     - +14.1 / +4.7 ps
   * - Worst register clock pin at TT / port skew in func800 (sign-off ``clocks``)
     - 38.9 / 46.2 ps
     - 26.0 / 29.2 ps
   * - Worst slew / load at the top (sign-off ``electrical``)
     - 304 ps / 18.1 fF
     - 294.5 ps / 19.4 fF
   * - Top IR drop, VDD / VDDS / VSS (sign-off)
     - 0.69% / 0.43% / 1.17%
     - 0.63% / 0.43% / 1.11%
   * - IR of both levels at 1.25 times peak, VDD / VDDS / VSS
     - 1.29% / 1.33% / 1.71%
     - 1.22% / 1.26% / 1.63%
   * - Top cells / cell area (final database)
     - 43,893 / 5,974.0 um2
     - 40,708 / 5,749.6 um2
   * - Power on the workload at TT
     - 356 mW
     - 357.4 mW, 42.7 mW a lane

The ECO and final stages again
------------------------------

To show that the top's present layout follows from the committed scripts,
the ECO and final stages ran again in a scratch build on the routed top of
``340c0af`` (``build/top/route/equ_top.odb``), with this commit's scripts
and 8 threads. Both took 36 minutes beside other runs, and their lines
equal those of ``top_clock_eco.rst``:

.. code-block:: text

   eco before: setup at SS WNS -30.9 ps TNS -1201.8 ps, hold at FF WNS 2.0 ps TNS 0.0 ps
   eco: u_pm_hs/clamp_open_active$_SDFF_PN0_ moved from clknet_leaf_142_clk_dsp_regs (651.2 ps at SS) to clknet_leaf_149_clk_dsp_regs (603.2 ps), 23.5 um away
   eco: 20 cells changed, 334 nets to reroute
   eco: round 2 not needed, database kept
   final func800: setup at SS WNS 4.7 ps TNS 0.0 ps, hold at FF WNS 2.3 ps TNS 0.0 ps

The final DEF and netlist equal the signed-off ones byte for byte. The
SPEF differs only in its date line, and the GDS only in the dates of its
241 library and structure records.

What was not run
----------------

The sign-off run started from the build that had made the layouts, not
from an empty one. The lane and the top up to its detailed route were last
rebuilt from an empty build at ``340c0af`` (``function_mends.rst``), and
only the ECO and final stages were repeated here.
