Release 1.0
===========

Release 1.0 is commit ``021e3f2``. On a clean clone of that commit, with an
empty ``build/`` (a link to an empty cache folder) and an empty home
folder, one command rebuilt both levels from the RTL to GDS, ran the
sign-off command at both levels with the release bars, and ran the
project's own checks:

.. code-block:: text

   make -j4 signoff JOBS=12 SIGNOFF_FLAGS=--release

It started at 05:23 UTC on 2026-12-26 and ended at 11:12 UTC. Both levels
gave SIGNOFF PASS with ``--release`` (``report.json``: ``"release": true``,
nothing open), and the record check found every main figure within 2% of
``runs/signoff.csv``. Of the project's own checks, all pass but the clock
slew check, which fails as on the sixth layout (``clock_slew.rst``), so the
make target ends in failure and the design is not signed off.

The final DEF and netlist of both levels are byte for byte those of the
lane at ``7a33f75`` and of the sixth routed top (layout of ``c0fab04``): the
flow repeats exactly at its pinned thread counts. The figures of
``lane_signoff.rst``, ``top_signoff.rst`` and ``top_backend.rst`` therefore
describe this layout too.

Stage times
-----------

Each stage's wall time as ``build/stage_times.txt`` logged it (end time,
UTC). Under ``make -j4`` the top's synthesis, floorplan and placement ran
beside the lane's back end, the lane's sign-off beside the top's back end,
and the checks on the final netlists beside the top's sign-off. The kit
copy, the lane's scan chain list and the ECO's extraction are not logged
on their own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
   * - ``lane-synth``
     - 05:28
     - 5 min 07 s
   * - ``lane-floorplan``
     - 05:28
     - 0 min 16 s
   * - ``lane-place``
     - 05:44
     - 15 min 05 s
   * - ``lane-abstract``
     - 05:45
     - 1 min 07 s
   * - ``top-synth``
     - 05:47
     - 2 min 14 s
   * - ``top-floorplan``
     - 05:47
     - 0 min 23 s
   * - ``lane-cts``
     - 05:48
     - 4 min 33 s
   * - ``lane-route``
     - 05:59
     - 10 min 57 s
   * - ``top-place``
     - 06:01
     - 13 min 45 s
   * - ``lane-detail``
     - 06:40
     - 40 min 56 s
   * - ``lane-eco``
     - 07:03
     - 22 min 35 s
   * - ``lane-final``
     - 07:05
     - 2 min 33 s
   * - ``lane-views``
     - 07:08
     - 3 min 06 s
   * - ``top-cts``
     - 07:29
     - 21 min 10 s
   * - ``signoff-lane``
     - 07:33
     - 28 min 14 s
   * - ``top-route``
     - 07:52
     - 22 min 49 s
   * - ``top-detail``
     - 08:42
     - 49 min 18 s
   * - ``top-eco``
     - 09:24
     - 42 min 13 s
   * - ``top-final``
     - 09:27
     - 3 min 35 s
   * - ``reset-x-lane``
     - 09:28
     - 0 min 33 s
   * - ``scan-sim-lane``
     - 09:33
     - 5 min 22 s
   * - ``reset-x-top``
     - 09:33
     - 4 min 59 s
   * - ``vt-util-lane``
     - 09:33
     - 0 min 06 s
   * - ``vt-util-top``
     - 09:33
     - 0 min 18 s
   * - ``x400g``
     - 09:51
     - 23 min 17 s
   * - ``signoff-top``
     - 10:39
     - 71 min 36 s
   * - ``scan-sim-top``
     - 10:44
     - 71 min 35 s
   * - ``clock-slew``
     - 10:51
     - 6 min 25 s
   * - ``flat-timing``
     - 11:01
     - 16 min 41 s
   * - ``signoff-lane-reseed``
     - 11:11
     - 26 min 29 s
   * - ``ir-total-reseed``
     - 11:11
     - 0 min 43 s
   * - ``ir-maps``
     - 11:12
     - 0 min 57 s

Lane sign-off
-------------

``signoff run signoff/equ_lane.toml -j 12 --release``, the tool's own lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  corners      11 of 11 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  macros       7 of 7 items passed, 303 s
   PASS  crossings    2 of 2 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 512 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  clocks       10 of 10 items passed, 512 s
   PASS  sdc          20 of 20 items passed, 513 s
   PASS  bench        15 of 15 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  drc          3 of 3 items passed, 947 s
   PASS  rtl          6 of 6 items passed, 1056 s
   PASS  routing      6 of 6 items passed, 1064 s
   PASS  gatesim      24 of 24 items passed, 1232 s
   PASS  power        3 of 3 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1681 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS equ_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +8.3 ps at SS, hold +5.6 ps at FF, IR 0.47%, 42.5 mW on the workload
(estimates where they rest on the SRAM's typical-only model).

Top sign-off
------------

``signoff run signoff/equ_top.toml -j 12 --release``, the tool's own lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  structure    6 of 6 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 301 s
   PASS  bench        16 of 16 items passed, 512 s
   PASS  gatesim      24 of 24 items passed, 703 s
   PASS  coverage     3 of 3 items passed, 713 s
   PASS  crossings    8 of 8 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 968 s
   PASS  grid         9 of 9 items passed, 1170 s
   PASS  power        4 of 4 items passed, 1407 s
   PASS  lvs          7 of 7 items passed, 1511 s
   PASS  macros       7 of 7 items passed, 1578 s
   PASS  parasitics   3 of 3 items passed, 1742 s
   PASS  electrical   19 of 19 items passed, 1743 s
   PASS  slack        63 of 63 items passed, 1745 s
   PASS  corners      14 of 14 items passed, 1745 s
   PASS  ir           3 of 3 items passed, 2636 s
   PASS  clocks       24 of 24 items passed, 3256 s
   PASS  exceptions   3 of 3 items passed, 3257 s
   PASS  constrained  26 of 26 items passed, 3257 s
   PASS  sdc          30 of 30 items passed, 3259 s
   PASS  routing      6 of 6 items passed, 3887 s
   PASS  drc          3 of 3 items passed, 4280 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS equ_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +14.4 ps at SS and hold +7.4 ps at FF in every mode, worst register
clock pin 50.2 ps at TT, port skew 39.6 ps, IR 1.18% (VSS), 356 mW on the
workload (estimates where they rest on the SRAM's typical-only model), DRC
with no marker, LVS by tracing.

The project's own checks
------------------------

In ``make signoff``, after the two sign-off runs (commit ``021e3f2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make scan-sim``)
     - PASS: lane 4 chains, 5,423 flops; top 37 chains, 49,414 flops
   * - Four-state reset (``make reset-x``)
     - PASS at both levels: no unknown control output in 500 cycles
   * - 400G final-netlist simulation (``make x400g``)
     - PASS: no unknown in 1,940 cycles, lanes 0 to 3 at full rate, every
       tap, summary and model equal to the reference model
   * - SLVT share and utilization (``make vt-util``)
     - PASS: lane 23.7% SLVT, top 15.1%
   * - Flat timing, every mode at SS and FF (``make flat-timing``)
     - PASS, 0 of 6 runs failed: SS setup +8.3 ps, SS hold +29.4 / +31.8 /
       +31.8 ps, FF hold +4.7 ps (func800), +5.0 ps (func400), +7.4 ps
       (shift)
   * - IR of both levels per rail at 1.25 times peak (``make
       ir-total-reseed``, ``make ir-maps``)
     - PASS: VDD 1.290%, VDDS 1.334%, VSS 1.726% of 0.63 V, at most 3%
       (estimates on the SRAM's abstract model); the lane's re-seed window
       draws 44.95 mW
   * - Clock slew at every tree pin (``make clock-slew``)
     - FAIL in 9 of 9 runs, as on the sixth layout: 6, 13 and 18 pins over
       at SS, TT and FF in every mode, worst
       ``clkbuf_leaf_231_clk_dsp_regs/A`` 106.3 ps against 86.6 ps at SS
       and 99.5 ps against 46.6 ps at FF (``clock_slew.rst``, listed in
       ``signoff/pending``)

``make signoff`` then ended with "make signoff: a step failed" on the clock
slew check alone. Wall time 5 h 49 min 21 s, peak resident memory of one
process 20.6 GB, on 15 cores.

Hand-off
--------

``make handoff`` on the release's final databases and sign-off runs, after
``make signoff``:
it ended with rc 0 in about 10 minutes, and every check of its views
passed. ``build/handoff/`` then held:

- ``gds/equ_top.gds`` (the lanes' own layout merged in; the SRAMs stay
  abstract, as empty cells) and ``gds/equ_lane.gds``;
- ``lef/equ_top.lef`` and ``lef/equ_lane.lef``;
- nine Liberty views: ``lib/equ_top_func800_{SS,TT,FF}.lib``,
  ``lib/equ_top_func400_{SS,TT,FF}.lib`` and ``lib/equ_lane_func_{SS,TT,FF}.lib``;
- the final netlists of both levels (``netlist/``), their SPEF at SS, TT and
  FF (``spef/``), the SDC of every mode (``sdc/``) and the UPF of both
  domains (``upf/equ_top.upf``, ``upf/equ_lane.upf``), with ``MANIFEST.txt``.

The port comparison of the top's views against flat timing found input
setup in the views up to 43.1 ps more optimistic (``ctl_data[15]`` at SS in
both modes), within the check's band for views without OCV derates, and
output setup within 4.8 ps.

