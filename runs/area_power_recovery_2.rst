Area and power recovery at the top, second and third runs
=========================================================

Both runs were made on a build that began empty on a new machine, in a
clone of this repository. The clone was made at ``a0b3e8c`` and moved to
``4b9af03`` two minutes into the run, before any stage read the one file
that changed (``flow/top/eco.tcl``). ``make -j4 lane-views top-place
signoff-lane JOBS=12 SIGNOFF_FLAGS=--release`` built the lane and the top's
placement, and ``make -j4 signoff`` with the same settings went on from
there. The lane's stages took 65 minutes with the machine to themselves
(detailed route 25 min 29 s, ECO 13 min), and the lane's sign-off gave:

.. code-block:: text

   SIGNOFF PASS equ_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Second run: the leaf stitching with the margins by class
---------------------------------------------------------

The tree stage at ``4b9af03`` held every SI pin in the scan class, which the
first run had missed (``area_power_recovery.rst``):

.. code-block:: text

   scan_stitch: 6030 flops stitched by leaf, 387 hops between leaves, 21 hop buffers removed
   hold_repair: top endpoints, margin 15.0 ps      Inserted 812 hold buffers.
   hold_repair: scan endpoints, margin 6.0 ps      Inserted 47 hold buffers.
   hold_repair: lane endpoints, margin 11.0 ps     Inserted 218 hold buffers.
   cts: setup at SS WNS 10.1 ps TNS 0.0 ps, hold at FF WNS 6.0 ps TNS 0.0 ps

Global route added 312 hold buffers (302, 7 and 3 in its three passes) and
ended at -0.5 ps of setup and +4.2 ps of hold. The detailed route took 25
minutes and left no marker, with 39,797 cells and 5,688.4 um2.

The ECO's first round then found the tree over its clock slew limits on the
extracted wires, and hold missed by up to 18.6 ps:

.. code-block:: text

   eco before: setup at SS WNS 2.2 ps TNS 0.0 ps, hold at FF WNS -18.6 ps TNS -780.7 ps
   eco_clock_slew: clkbuf_leaf_233_clk_dsp_regs/A at slow 97.6 ps (limit 86.6 ps)
   eco_clock_slew: 6617 clock inputs, 15 pin and corner pairs over the repair's bar on 7 nets
   eco_clock_slew: 7 buffers added
   [INFO RSZ-0032] Inserted 312 hold buffers.
   eco: 334 cells changed, 2245 nets to reroute
   [ERROR DRT-1231] Pin u_pool/g_lane\[1\].slot\[178\]$_DFFE_PP_/SI does not have access point
   eco: detailed route stopped (DRT-1231) at u_pool/g_lane\[1\].slot\[178\]$_DFFE_PP_/SI, 148 nets around it to route again
   eco: 195 detailed route markers left, listed in .../eco_drc.rpt

The fallback after DRT-1231 now found its pin, from a copy of the router's
messages kept while it runs (``4b9af03``), and the route went on without
routing every net again. But it stayed at 195 and 196 markers from its
fourth iteration on. The second round found new misses after that reroute
(setup -12.5 ps, hold -5.7 ps, TNS -111.2 ps) and inserted 298 more hold
buffers, and the run was stopped there.

Why the ECO did not converge
----------------------------

The 332 new cells of the first round were 312 BUFx2 hold buffers, 7 BUFx12
for the clock slew and 13 others. 271 of them stood along the north edge, in
front of ``tap_data`` outputs, where the route left one marker. The 48 in
the north part of the strip (y = 15 to 50 um, 75% utilization) had 143 of
the 195 markers within 6 um, most of them spacing and shorts against the
supply rails on M1 to M3. Only 78 of the 309 endpoints that the repair
raised to 8 ps missed by 2 ps or more on the extracted wires (a scratch
session on the same database and extraction):

.. code-block:: text

   below 8 ps: output ports 105, SI pins 21, other top registers 35, lane inputs 5
   below 0 ps: output ports 77 (tap_data, worst -18.56 ps), SI pins 1

Most buffers served the ECO's 8 ps margin alone, and they went to the
crowded strip. The ECO now repairs only the endpoints under 2 ps, to 8 ps
(``1de177c``, derived in the plan's Hold margins). The same first round on
the same database with that change:

.. code-block:: text

   eco: 14456 hold endpoints at 2.0 ps or more left as they are, the others repaired to 8.0 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 25 cells changed, 434 nets to reroute
   check: detailed route markers after the ECO passed (0 markers)

The ``tap_data`` misses were gone before the hold repair: the seven clock
slew buffers, four of them on the branch of lanes 4 to 7, delayed those
lanes' clocks enough to clear them. That round was a scratch run, and its
second round did not run.

Why the tree missed its slew limit
----------------------------------

``scripts/clock_nets.tcl`` reads every tree net's slew on the global routes
of the route stage's database (a global route made as the stage makes it),
with the pins' half-perimeter and the routed length:

.. code-block:: text

   net                          driver       loads hpwl_um wire_um ratio  ss_ps    ss  fs_ps    ff
   clknet_5_23_0_clk_dsp_regs   BUFx12         11    68.4   152.8   2.2  101.4  1.17   91.8  1.97
   clknet_1_1_0_clk_dsp_regs    BUFx12          1    57.5   110.0   1.9   72.8  0.84   65.2  1.40
   clknet_5_21_0_clk_dsp_regs   BUFx12          8    57.7   116.3   2.0   69.4  0.80   60.7  1.30
   clknet_3_4_0_clk_dsp_regs    BUFx12          1    52.4   103.7   2.0   66.6  0.77   59.1  1.27
   clknet_3_5_0_clk_dsp_regs    BUFx12          1    52.6   102.6   1.9   65.8  0.76   58.3  1.25
   clknet_1_1_1_clk_dsp         BUFx12          2    54.1   112.9   2.1   66.3  0.77   57.6  1.24
   clknet_1_1_0_clk_dsp         BUFx12          1    56.8   110.6   1.9   60.2  0.70   51.8  1.11

These seven are the nets that the ECO's repair buffered. Their global routes
already run twice their span, and their slews on the global routes are
within a few ps of the extracted ones. The guide of
``clknet_1_1_0_clk_dsp_regs`` shows why: its driver (x = 346.6 um) and its
load (x = 403.0 um) both stand at y = 34 um, and the route goes down M5 to
y = 8 um, along M4 and back up. The keep-out K (356.6 to 386.6 um by 11.9
to 42.1 um) blocks M1 to M7 between them, and every one of the seven nets
has its driver and a load on opposite sides of K. The tree builder and the
placement estimate take the straight path through K.

Repairing the slew on the global routes at the route stage was tried first
(a scratch run). It brought the worst tree pin from 90.9 / 80.6 ps to 54.4 /
53.4 ps at SS / FF, but its buffers and clones came after the lane balance,
and hold at global route fell from -28.0 to -46.3 ps (TNS -1,172 to
-4,132 ps) before the stage's repairs. It was not kept.

The tree stage now buffers every tree net across K at K's south corner on
the far side (``flow/top/keepout_tree.tcl``, ``4a230f4``). Both pieces of
such a net then have a shortest path past K, so the estimate is the wire
that they get, and the slew repair and the balances that follow work on it.

Third run: the tree nets across K buffered
------------------------------------------

The third run rebuilt the top from its tree stage at ``4a230f4`` and went
on at ``1de177c``, in the same build.

.. code-block:: text

   keepout_tree: clknet_1_1_0_clk_dsp drives 1 loads across K, buffered at (387.6, 10.9)
   ...
   keepout_tree: clknet_5_23_0_clk_dsp_regs drives 5 loads across K, buffered at (387.6, 10.9)
   keepout_tree: 7 tree nets across K buffered
   cts: 0 root delay buffers taken off and 2 added; registers' mean 596.7 ps, lanes' registers 607.5 ps at SS (insertion 259.1 ps)
   hold_repair: top endpoints, margin 15.0 ps      Inserted 1878 hold buffers.
   hold_repair: scan endpoints, margin 6.0 ps      Inserted 41 hold buffers.
   hold_repair: lane endpoints, margin 11.0 ps     Inserted 622 hold buffers.
   cts: setup at SS WNS -3.7 ps TNS -4.6 ps, hold at FF WNS 6.2 ps TNS 0.0 ps
   global route: setup at SS WNS -180.3 ps TNS -29351.3 ps, hold at FF WNS -1.5 ps TNS -1.6 ps
   global route repaired: setup at SS WNS -0.8 ps TNS -0.8 ps, hold at FF WNS 3.6 ps TNS 0.0 ps

The buffers across K made the branches under those seven nets about 56 ps
later on the estimate than the tree builder had balanced them (the
registers' mean moved from 540.8 to 596.7 ps at SS), so the tree stage's
hold repair put 2,541 buffers where the second run put 1,077. Global route
then needed 124 (64, 3 and 57) where the second run needed 312, and it
started from -1.5 ps of hold where the second run started from -28.0 ps:
the skew that K's detour makes is now seen and repaired at the tree stage,
on cheap placement edits, instead of in the routed database. The branches
are not balanced against it yet. A delay on the sibling branches of each
buffered net, or a tree built around K, would take most of those hold
buffers back.

The ECO's first round at ``1de177c`` found no tree pin over its limit at SS
on the extracted wires, and one at FF:

.. code-block:: text

   eco before: setup at SS WNS 3.8 ps TNS 0.0 ps, hold at FF WNS -4.0 ps TNS -6.8 ps
   eco_clock_slew: clkkeep_68285/A at fast 51.9 ps (limit 46.6 ps)
   eco_clock_slew: 6638 clock inputs, 1 pin and corner pairs over the repair's bar on 1 nets
   eco_clock_slew: 1 buffers added
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 12 cells changed, 158 nets to reroute
   check: detailed route markers after the ECO passed (0 markers)

Against the second run's first round (15 pairs on 7 nets, 3 pins at SS, hold
-18.6 ps with TNS -780.7 ps), the tree now meets its slew limit at SS before
the ECO, and the extracted wires hold few surprises. The second round found
hold at -5.4 ps (TNS -29.3 ps) at 12 D pins of the pool's lane 5 slots, but
its repair reported "No hold violations found". A scratch session on the
same database and extraction showed why: the false path to a cell's SI pin,
whose slack was 22.7 ps, hid the miss at the same cell's D pin from the
repair. Holding false only the cells with no endpoint under 2 ps, the
repair found 18 endpoints and inserted 17 buffers, and the worst hold slack
rose to +2.2 ps (``81cd527``). The run was stopped in its second round and
started again from the ECO at ``81cd527``.

The tree stage's and global route's repairs by class (``hold_repair.tcl``)
hold the SI pins false in the pass of the other endpoints, so the same
effect leaves the D pins of the top's scan flops to the scan pass, with its
6 and 4 ps in place of 15 and 10. That is not changed yet, and the ECO
repairs what it leaves.

Fourth run: the ECO at 81cd527, the final stage and the sign-off
---------------------------------------------------------------

``make -j4 signoff JOBS=12 SIGNOFF_FLAGS=--release`` at ``81cd527`` reran
the top's ECO on the third run's routed database (56 minutes for both
rounds), the final stage, both sign-off runs and the project's checks.

.. code-block:: text

   eco before: setup at SS WNS 3.8 ps TNS 0.0 ps, hold at FF WNS -4.0 ps TNS -6.8 ps
   eco_clock_slew: 6638 clock inputs, 1 pin and corner pairs over the repair's bar on 1 nets
   eco: 14451 hold endpoints at 2.0 ps or more left as they are, the others of 3 cells repaired to 8.0 ps
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 14 cells changed, 221 nets to reroute
   check: detailed route markers after the ECO passed (0 markers)
   eco: round 2 finds setup 7.0 ps at SS and hold -5.2 ps at FF in func800
   eco: 14431 hold endpoints at 2.0 ps or more left as they are, the others of 13 cells repaired to 8.0 ps
   eco: 22 cells changed, 379 nets to reroute
   check: detailed route markers after the ECO passed (0 markers)
   final func800: setup at SS WNS 7.1 ps TNS 0.0 ps, hold at FF WNS 2.2 ps TNS 0.0 ps

The sign-off's own lines:

.. code-block:: text

   SIGNOFF PASS equ_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        63 of 63 items passed, 1240 s
   FAIL  clocks       22 of 24 items passed, 2114 s
   PASS  routing      6 of 6 items passed, 2501 s
   PASS  drc          3 of 3 items passed, 2617 s
   FAIL  record       17 of 19 items passed, 0 s
   SIGNOFF FAIL equ_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

The ``clocks`` items that fail are the port skew of clk_dsp at SS in the
800G and 400G modes:

.. code-block:: text

   port_skew/func800/SS/clk_dsp  0.05573 ns (at most 0.05), u_decode/word_data[18]$_DFF_P_/CLK at 0.5461, mean 0.6019; 9 of 39 port registers over

With the buffers across K, the tree stage's registers' mean at SS moved
from 540.8 ps (second run) to 596.7 ps, and the sign-off reads the port
registers' mean at 601.9 ps, while the earliest of them, the control
stream's ``u_decode/word_data[18]``, arrives at 546.1 ps. The branches under
the K buffers come late, and the balance moves the whole tree's mean with
them. Release 1.1 had 46.2 ps of port skew. The
``record`` items that fail are the cell area (5,793.5 um2 against the
recorded 5,968.4) and the wire length (341,595 um against 351,260 um): the
figures that this recovery changes, which a release records with
``--record``.

The scan shift through every chain of the new stitching passed on the final
netlists (37 chains, 49,414 flops), as did the four-state reset, the 400G
simulation, the SLVT share, the clock slew at every tree pin in all nine
mode and corner runs (worst ``u_lane5/clk_dsp`` 67.1 ps against 70.0 ps at
SS) and the IR drop of both levels at 1.25 times peak (1.29%, 1.33% and
1.66% on VDD, VDDS and VSS). Flat timing failed at FF in two of its six
runs:

.. code-block:: text

   flat_timing: func800 fast, worst setup slack 259.2 ps, worst hold slack -2.9 ps
   flat_timing: FAILED, negative slack
   flat_timing: func400 fast, worst setup slack 255.7 ps, worst hold slack -2.6 ps
   flat timing: 2 of 6 runs failed

The five endpoints under zero are the link registers of lanes 2 and 5
(``u_link5/pool_sum_data[61]`` at -2.87 ps), on paths out of the lanes,
which flat timing reads worse than the top does on the lanes' views. The
ECO's 8 ps at every endpoint had covered that gap in release 1.1 (flat FF
hold +2.5 ps). Its 2 ps threshold does not, and the threshold for paths
that start in a lane needs that gap added. ``make signoff`` exited 2.

.. list-table:: Release 1.1 against the fourth run, the top's final database
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fourth run
   * - Standard cells (``make vt-util``) / cell area
     - 43,893 / 5,974.0 um2
     - 41,251 / 5,793.5 um2
   * - Hold buffers (``hold_report.tcl``, flow's extraction)
     - 5,385 (scan 2,989, bin 1,009, link 880, pool 350, other 157)
     - 2,701 (scan 52, bin 613, link 819, pool 1,117, other 100)
   * - Power on the workload at TT: block / top's own cells / their leakage
     - 356.0 / 15.6 / 0.121 mW
     - 356.3 / 16.0 / 0.122 mW (estimates: the SRAMs at 3 mW each)
   * - Clock power of the top's cells (sign-off ``power``)
     - not recorded
     - 6.62 mW
   * - Setup at SS / hold at FF, sign-off
     - +2.0 / +7.0 ps
     - +7.1 / +2.2 ps
   * - Flat timing, SS setup / FF hold (func800)
     - +2.0 / +2.5 ps
     - +7.1 / -2.9 ps
   * - Clock slew before the ECO's repair, extracted wires
     - 26 pin and corner pairs on 11 nets, 6 pins at SS
     - 1 pair on 1 net, none at SS
   * - Buffers added by the ECO's clock slew repair
     - 11
     - 1
   * - Port skew of clk_dsp at SS (sign-off ``clocks``)
     - 46.2 ps
     - 55.7 ps, over its 50 ps
   * - SLVT share of the top's cells
     - 15.2%
     - 16.2%

The recovery halves the hold buffers and saves 3.0% of the top's cell
area, but not power: the top's own cells take 0.4 mW more and leak as much
as before. The hold buffers that went are small RVT cells, while the clock
tree gained the seven K buffers, the clones and BUFx24 drivers of the tree
stage's slew repair and the pool's hold buffers behind the later K
branches (1,117 against 350). The sign-off fails on port skew, which the
unbalanced K branches cause, and flat timing on FF hold out of the lanes,
so this layout is not a release and release 1.1 stays current.

What was not run or is open
---------------------------

- The K branches are not balanced: a delay on each buffered net's sibling
  branches, or a tree built around K, should bring the port skew back under
  50 ps and take back most of the pool's and the tree stage's extra hold
  buffers.
- The tree stage's and global route's hold passes by class hide a scan
  flop's D pin behind its SI pin's false path (above).
- The ECO's hold threshold of 2 ps leaves paths out of the lanes short in
  flat timing (-2.9 ps at FF).
- ``make handoff`` did not run, since ``make signoff`` failed.
- The build was not a single clean-checkout run: it began empty, but its
  checkout moved from ``a0b3e8c`` to ``81cd527`` between stages, and the
  top's stages from the tree on ran twice, at ``4b9af03`` and at
  ``4a230f4``/``1de177c``/``81cd527``.

``runs/top_floorplan_recovery.png`` draws the fourth run's final top
(``make pictures``, at ``81cd527``): the top's cells in green and its clock
tree cells in red, with the keep-out K under the lane 4/5 channel.
