Release 1.1
===========

Release 1.1 is commit ``54a328f``. Since release 1.0 (``021e3f2``) it
changes two things and leaves the RTL, the bench and the flow up to the
top's detailed route as they were:

- The top's ECO stage runs the clock slew repair on the extracted wires in
  both rounds (``9a4ecd5``), so that the project's clock slew check passes
  (``clock_slew.rst``).
- ``make handoff`` writes a late and an early Liberty view per mode and
  corner from the timer's own figures, with the sign-off's derates and
  ``pg_pin`` groups, and fails a view that gives any port more than 2 ps
  more slack than flat timing (``99a7509``, ``handoff_views.rst``).

The design files also claim the block rate that the bench measures (128
cycles, where they said 64).

The runs
--------

A clean clone of ``9a4ecd5`` with an empty build started ``make -j4
signoff JOBS=12 SIGNOFF_FLAGS=--release`` at 16:41 UTC. It had built the
lane to its global route and the top to its placement when the kernel's
out-of-memory killer stopped the lane's detailed route at 18:00, 34
minutes in:

.. code-block:: text

   Out of memory: Killed process 1293 (openroad.bin) total-vm:20560144kB, anon-rss:19893484kB

The detailed route held 20 GB. Beside it ran the ECO of the same flow on
this checkout's build (15 to 18 GB) and three flat timing sessions of the
new view checks (7 GB each), on a machine of 47 GB. The run was not
started again, because its remaining stages take 4 to 5 hours and need the
machine to themselves.

The release run is the same command at ``54a328f`` on this checkout's
build, started at 18:37 UTC. Every flow stage of that build was up to date
by its content stamps: the lane and the top up to its detailed route are
release 1.0's (byte for byte the layouts that release 1.0 rebuilt from a
clean checkout), and the top's ECO and final stages had run at ``9a4ecd5``
with 8 threads, as the flow pins them. ``make signoff`` logged "inputs
unchanged, skipped" for all 18 flow stages, ran both sign-off runs and the
project's own checks, and ended at 20:32 UTC without a failed step, after
1 h 55 min. Its steps' wall times, from ``build/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Wall time
   * - ``reset-x-lane``, ``scan-sim-lane``, ``reset-x-top``
     - 18:42
     - 29 s, 4 min 19 s, 5 min 08 s
   * - ``vt-util-lane``, ``vt-util-top``
     - 18:42
     - 5 s, 16 s
   * - ``x400g``
     - 18:57
     - 20 min 30 s
   * - ``signoff-lane``
     - 19:01
     - 24 min 37 s
   * - ``scan-sim-top``
     - 19:40
     - 59 min 07 s
   * - ``signoff-top``
     - 20:08
     - 67 min 00 s
   * - ``clock-slew``
     - 20:14
     - 5 min 57 s
   * - ``flat-timing``
     - 20:23
     - 14 min 40 s
   * - ``signoff-lane-reseed``, ``ir-total-reseed``, ``ir-maps``
     - 20:32
     - 22 min 20 s, 37 s, 49 s

The top's ECO itself, at ``9a4ecd5`` on the same build, took 101 minutes
for two rounds (``top-eco``, 6,093 s) beside the other runs.

Lane sign-off
-------------

``signoff run signoff/equ_lane.toml -j 12 --release``, the tool's own lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  corners      11 of 11 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  crossings    2 of 2 items passed, 446 s
   PASS  exceptions   3 of 3 items passed, 547 s
   PASS  constrained  19 of 19 items passed, 548 s
   PASS  clocks       10 of 10 items passed, 548 s
   PASS  sdc          20 of 20 items passed, 548 s
   PASS  coverage     3 of 3 items passed, 599 s
   PASS  macros       7 of 7 items passed, 648 s
   PASS  bench        15 of 15 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 925 s
   PASS  rtl          6 of 6 items passed, 932 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  routing      6 of 6 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1034 s
   PASS  power        3 of 3 items passed, 1181 s
   PASS  ir           2 of 2 items passed, 1464 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS equ_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are release 1.0's: setup +8.3 ps at SS, hold +5.6 ps at FF,
IR 0.47%, 42.5 mW on the workload (estimates where they rest on the SRAM's
typical-only model). The DRC deck ran on 40 of the die's 196 windows, the
sample that the tool draws.

Top sign-off
------------

``signoff run signoff/equ_top.toml -j 12 --release``, the tool's own lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  bench        16 of 16 items passed, 308 s
   PASS  placement    4 of 4 items passed, 326 s
   PASS  crossings    8 of 8 items passed, 668 s
   PASS  coverage     3 of 3 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  rtl          7 of 7 items passed, 900 s
   PASS  grid         9 of 9 items passed, 1170 s
   PASS  power        4 of 4 items passed, 1305 s
   PASS  macros       7 of 7 items passed, 1352 s
   PASS  lvs          7 of 7 items passed, 1382 s
   PASS  electrical   19 of 19 items passed, 1676 s
   PASS  parasitics   3 of 3 items passed, 1677 s
   PASS  slack        63 of 63 items passed, 1680 s
   PASS  corners      14 of 14 items passed, 1680 s
   PASS  ir           3 of 3 items passed, 2654 s
   PASS  exceptions   3 of 3 items passed, 2851 s
   PASS  clocks       24 of 24 items passed, 2852 s
   PASS  constrained  26 of 26 items passed, 2852 s
   PASS  sdc          30 of 30 items passed, 2860 s
   PASS  routing      6 of 6 items passed, 3465 s
   PASS  drc          3 of 3 items passed, 4005 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS equ_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC deck ran on 408 of the die's 2,040 windows, with no marker outside
the 18 rules that stock blocks break too. LVS traced the GDS's metal and
vias to the cells' pins, as the kit has no LVS deck.

Before and after
----------------

Release 1.0's figures are those of its own run (``release_1_0.rst``);
release 1.1's are from this run. Power, IR and every slack across an SRAM
rest on the SRAM's typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top setup at SS / hold at FF (sign-off, every mode)
     - +14.4 / +7.4 ps
     - +2.0 / +7.0 ps
   * - Flat timing: SS setup, FF hold func800 / func400 / shift
     - +8.3 ps; +4.7 / +5.0 / +7.4 ps
     - +2.0 ps; +2.5 / +5.0 / +7.0 ps
   * - Clock slew pins over at SS / TT / FF (``make clock-slew``)
     - 6 / 13 / 18
     - 0 / 0 / 0
   * - Worst register clock pin at TT / port skew (sign-off ``clocks``)
     - 50.2 / 39.6 ps
     - 38.9 / 46.2 ps
   * - Worst slew / load (sign-off ``electrical``)
     - 308 ps / 18.0 fF
     - 304 ps / 18.1 fF
   * - Top IR drop, VDD / VDDS / VSS (sign-off)
     - 0.69% / 0.43% / 1.18%
     - 0.69% / 0.43% / 1.17%
   * - IR of both levels at 1.25 times peak, VDD / VDDS / VSS
     - 1.290% / 1.334% / 1.726%
     - 1.290% / 1.334% / 1.712%
   * - Top power on the workload at TT
     - 356 mW
     - 356 mW (15.6 mW in the top's own cells)
   * - Top cells, final database (``make vt-util``) / SLVT share
     - 43,842 / 15.1%
     - 43,893 / 15.2%
   * - Top standard-cell area (sign-off)
     - 5,968.4 um2
     - 5,974.0 um2
   * - ``make signoff``
     - fails on clock slew alone
     - every step passes
   * - Hand-off views against flat timing
     - optimistic: input setup by up to 43.1 ps, output hold by up to 235 ps
     - pessimistic at every port: data ports by 0.4 to 31.2 ps, the
       lanes' scan inputs by up to 114.0 ps

The project's own checks
------------------------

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
     - PASS: lane 23.7% SLVT and 55.6% utilization, top 15.2% SLVT
   * - Flat timing, every mode at SS and FF (``make flat-timing``)
     - PASS, 0 of 6 runs failed: SS setup +2.0 ps, SS hold +23.0 / +23.9 /
       +23.9 ps, FF hold +2.5 ps (func800), +5.0 ps (func400), +7.0 ps
       (shift)
   * - IR of both levels per rail at 1.25 times peak (``make
       ir-total-reseed``, ``make ir-maps``)
     - PASS: VDD 1.290%, VDDS 1.334%, VSS 1.712% of 0.63 V, at most 3%
   * - Clock slew at every tree pin (``make clock-slew``)
     - PASS in 9 of 9 runs: worst ``u_lane5/clk_dsp`` 66.8 ps against 70.0
       ps at SS, ``clkbuf_leaf_331_clk_dsp_regs/A`` 44.9 ps against 46.6 ps
       at FF

Hand-off
--------

``make handoff`` on the release's final databases and sign-off
extraction, after ``make signoff``, ended at 20:46 UTC after 35 minutes
(views 16 minutes, checks 18), with every check of its views passing.
``build/handoff/`` then held the merged GDS and the lane's GDS, both LEF
abstracts, 18 Liberty views (a late and an early view of ``equ_lane_func``
and of ``equ_top_func800`` and ``equ_top_func400`` at SS, TT and FF), the
final netlists, their SPEF at each corner, the SDC of every mode and the
UPF of both domains, with ``MANIFEST.txt``.

The port comparison, view minus flat timing over every port of each check
(ps; no port may exceed +2.0):

.. list-table::
   :header-rows: 1

   * - View
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``equ_top_func800``, SS
     - -31.2 to -2.9
     - -114.0 to -0.9
     - -15.2 to -0.5
     - -29.5 to -2.6
   * - ``equ_top_func800``, TT
     - -18.4 to -1.7
     - -107.8 to -0.7
     - -10.5 to -0.5
     - -18.2 to -1.5
   * - ``equ_top_func800``, FF
     - -12.4 to -1.2
     - -96.0 to -0.5
     - -7.4 to -0.4
     - -12.5 to -1.0
   * - ``equ_top_func400``, SS
     - -29.5 to -2.9
     - -77.2 to -0.9
     - -15.2 to -0.5
     - -28.5 to -2.6
   * - ``equ_top_func400``, TT
     - -16.9 to -1.7
     - -59.3 to -0.7
     - -10.5 to -0.5
     - -17.0 to -1.5
   * - ``equ_top_func400``, FF
     - -11.3 to -1.2
     - -47.7 to -0.5
     - -7.4 to -0.4
     - -11.5 to -1.0
   * - ``equ_lane_func``, SS / TT / FF
     - -10.3 to -9.5 / -6.7 to -5.2 / -4.6 to -3.2
     - -23.8 to -6.6 / -14.3 to -4.3 / -9.3 to -3.1
     - -6.4 / -4.3 / -3.1
     - -9.5 / -5.8 / -3.9

The largest figures are the scan inputs of the lanes' chains, whose hold
slack in flat timing is over 500 ps. ``make handoff-cases`` on the same
build shows every check fail on its bad input; views written as in release
1.0 fail the comparison at FF by up to 180.3 ps (output hold of
``scan_out[36]``) and 33.4 ps (input setup of ``bin_x[164]``).

Clean-checkout run, second attempt
----------------------------------

A clean clone of ``54a328f`` with an empty build (``build`` linked to an
empty folder, ``HOME`` empty) started ``make -j4 signoff JOBS=12
SIGNOFF_FLAGS=--release`` at 22:29 UTC on the 26th, with nothing else on
the machine but report scripts and, from 22:58, a rebuild of the top from
its tree stage in another build at the lowest CPU priority. Its stage
times, from its ``build/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - ``lane-synth``, ``lane-floorplan``, ``lane-place``, ``lane-abstract``
     - 22:49
     - 4 min 25 s, 15 s, 14 min 17 s, 58 s
   * - ``top-synth``, ``top-floorplan``, ``top-place``
     - 23:05
     - 1 min 54 s, 20 s, 13 min 51 s
   * - ``lane-cts``, ``lane-route``, ``lane-detail``
     - 23:50
     - 3 min 34 s, 11 min 14 s, 47 min 12 s
   * - ``lane-eco``, ``lane-final``, ``lane-views``
     - 00:32
     - 32 min 10 s, 3 min 45 s, 5 min 51 s
   * - ``signoff-lane``
     - 01:00
     - 34 min 19 s
   * - ``top-cts``, ``top-route``
     - 01:25
     - 23 min 18 s, 29 min 48 s
   * - ``top-detail``
     - 02:46
     - 81 min 00 s
   * - ``top-eco``
     - not ended
     - started 02:46, in its first round's detailed route when the session
       ended

The lane's sign-off from the clean checkout gave:

.. code-block:: text

   SIGNOFF PASS equ_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every check passing as in the release run above. The rebuilt lane is
byte for byte release 1.1's: its final DEF and netlist and its three timing
views equal those of the release run's build (``cmp``), its SPEF differs
only in its date line, and ``strmcmp`` finds no difference between the two
GDS files. The top's placed, tree and routed databases and its global
route guides equal those of the release run's build too, and the ECO's
first round read the same extraction (the SPEF differs in its date line
only) and logged the same figures:

.. code-block:: text

   eco before: setup at SS WNS -6.6 ps TNS -38.2 ps, hold at FF WNS 3.5 ps TNS 0.0 ps
   eco_clock_slew: 6589 clock inputs, 26 pin and corner pairs over the repair's bar on 11 nets
   eco_clock_slew: 11 buffers added
   eco: 92 cells changed, 946 nets to reroute

The session ended during that round, so the run reached neither the top's
final stage nor its sign-off. The lane's stages took 2 h 3 min, and the top's
tree, global and detailed routes 2 h 14 min beside the other run; with the
ECO (about 1 h 40 min in the release run), the final stage, the top's
sign-off (67 min) and the checks after it, a whole run takes about 7 hours
here, longer than a session. Every finished stage keeps its content stamp
in that clone's build, so the same command in the same clone goes on from
the top's ECO.

Clean-checkout run, third attempt
---------------------------------

A clean clone of ``54a328f`` with an empty build (``build`` linked to an
empty folder, ``HOME`` empty) started ``make -j4 signoff JOBS=12
SIGNOFF_FLAGS=--release`` at 13:20:27 UTC on the 27th, on the machine of
the second attempt (15 cores, 47 GB). Beside it ran a rebuild of the top
from its tree stage in another clone and build (``area_power_recovery_3.rst``),
at the default priority through its detailed route and ECO and at the
lowest priority from 16:58, and short report scripts. ``make signoff`` ended
at 18:08:44 UTC with exit status 0, after 4 h 48 min, and ``make handoff``
ran next. The stage times, from the clone's ``build/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - ``lane-synth``, ``lane-floorplan``, ``lane-place``, ``lane-abstract``
     - 13:35
     - 3 min 18 s, 12 s, 10 min 40 s, 40 s
   * - ``top-synth``, ``top-floorplan``, ``top-place``
     - 13:45
     - 1 min 11 s, 13 s, 8 min 14 s
   * - ``lane-cts``, ``lane-route``, ``lane-detail``
     - 14:08
     - 2 min 21 s, 7 min 02 s, 24 min 00 s
   * - ``lane-eco``, ``lane-final``, ``lane-views``
     - 14:29
     - 16 min 39 s, 1 min 37 s, 2 min 25 s
   * - ``signoff-lane``
     - 14:51
     - 24 min 32 s
   * - ``top-cts``, ``top-route``
     - 15:01
     - 15 min 44 s, 16 min 37 s
   * - ``top-detail``
     - 15:38
     - 36 min 56 s
   * - ``top-eco`` (both rounds), ``top-final``
     - 16:40
     - 59 min 47 s, 2 min 02 s
   * - ``reset-x``, ``vt-util``, ``x400g``
     - 16:59
     - lane 18 s and top 3 min 58 s, 4 s and 9 s, 19 min 15 s
   * - ``signoff-top``
     - 17:41
     - 61 min 00 s
   * - ``scan-sim``
     - 17:45
     - lane 3 min 58 s, top 60 min 49 s
   * - ``clock-slew``, ``flat-timing``
     - 17:56
     - 3 min 57 s, 11 min 44 s
   * - ``signoff-lane-reseed``, ``ir-total-reseed``, ``ir-maps``
     - 18:09
     - 22 min 40 s, 39 s, 51 s

The sign-off's verdicts, both with ``--release`` (``report.json``:
``"release": true``, signoff 1.6d):

.. code-block:: text

   SIGNOFF PASS equ_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS equ_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are release 1.1's, as recorded above: at the top 43,893 placed
cells, 5,974.0 um2 of cell area, setup +2.0 ps at SS and hold +7.0 ps at FF,
port skew 46.2 ps, 356.0 mW on the workload with 0.121 mW of leakage in the
top's own cells, and 1.17% of IR drop on VSS; at the lane 63,046 placed
cells, setup +8.3 ps and hold +5.6 ps. The ECO's first round logged the same
figures as in the second attempt (setup -6.6 ps before it, 26 pin and corner
pairs over the clock slew repair's bar on 11 nets).

The project's own checks, all from the same target. The scan shift
simulation passed through the lane's 4 chains and the top's 37 (every
chain with 0 link errors and 0 wrong ``scan_out`` samples), the four-state
reset of both levels, the 400G simulation, the SLVT shares, flat timing in
all six runs, the clock slew in all nine and the IR drop of both levels:

.. code-block:: text

   scan shift: 4 chains, longest 1356, 1484 shifts
   PASS scan shift
   PASS scan shift
   PASS reset_x: no unknown control output in 500 cycles
   PASS reset_x: no unknown control output in 500 cycles
   PASS x400g: 400G final netlists, 1940 cycles, 1155 s
   check_vt_util: SLVT passed, 14963 of 63046 cells (23.7%) within 35%, 22.7% of the area
   check_vt_util: SLVT passed, 6651 of 43893 cells (15.2%) within 35%, 12.1% of the area
   flat_timing: func800 slow, worst setup slack 2.0 ps, worst hold slack 23.0 ps
   flat_timing: func800 fast, worst setup slack 246.5 ps, worst hold slack 2.5 ps
   flat_timing: func400 slow, worst setup slack 2.0 ps, worst hold slack 23.9 ps
   flat_timing: func400 fast, worst setup slack 248.6 ps, worst hold slack 5.0 ps
   flat_timing: shift slow, worst setup slack 667.1 ps, worst hold slack 23.9 ps
   flat_timing: shift fast, worst setup slack 827.6 ps, worst hold slack 7.0 ps
   flat timing: 0 of 6 runs failed
   check_clock_slew: func800 slow, 7150 pins, worst u_lane5/clk_dsp 66.8 ps against 70.0 ps, 0 violations, 29 s
   check_clock_slew: func800 fast, 7150 pins, worst clkbuf_leaf_331_clk_dsp_regs/A 44.9 ps against 46.6 ps, 0 violations, 27 s
   clock slew: PASS
   ir_total: PASS VDD 1.290% of 0.63 V (at most 3.0), 8.13 mV at u_lane0 and u_ingress/hold8855 (30.64, 275.40)
   ir_total: PASS VDDS 1.334% of 0.63 V (at most 3.0), 8.40 mV at u_lane5 and u_ingress/hold8855 (30.64, 275.40)
   ir_total: PASS VSS 1.712% of 0.63 V (at most 3.0), 10.78 mV at u_pool/_32500_ (331.80, 36.99) (top only)

``make handoff JOBS=12`` ran on that build from 18:08:44 to 18:43:59 UTC
and exited 0. The port comparison passed in all nine pairs of views (the
lane at SS, TT and FF, the top in func800 and func400 at each corner), with
no port more than 2.0 ps optimistic in any of the 36 comparisons (input and
output, setup and hold), and the Liberty and GDS checks passed:

.. code-block:: text

   handoff:   check: input hold paths passed (393 ports, 0 missing, 0 extra, 0 more than 2.0 ps optimistic, view minus flat from -59.3 ps at scan_in[12] to -0.7 ps at scan_in[4])
   handoff:   check: output hold paths passed (546 ports, 0 missing, 0 extra, 0 more than 2.0 ps optimistic, view minus flat from -17.0 ps at tap_data[66] to -1.5 ps at scan_out[4])
   handoff:   check_liberty: 0 checks failed
   handoff:   check_gds: 0 checks failed in 22 s
   manifest: wrote /work/clean11/build/handoff/MANIFEST.txt (69 lines)

What these runs do not show
---------------------------

The first clean run was stopped by the machine and the second ended with
the session in the top's ECO. The third rebuilt both levels from an empty
build in one command and passed, so release 1.1 is signed off from a clean
checkout. Its machine was shared with another top run for most of it, which
is why its stage times exceed the four hours that the stages take alone.
