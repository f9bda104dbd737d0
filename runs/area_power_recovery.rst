Area and power recovery at the top, first run
=============================================

This run rebuilt release 1.1's top from its tree stage with three changes
(``78faf69``), on this checkout's build, to recover the hold buffers that
``area_power_baseline.rst`` counts. The lane, the top's placement and every
other input were release 1.1's, byte for byte. It reached the ECO's first
round within the session. The ECO's second round, the final stage, the
sign-off and the project's own checks did not run on it, so release 1.1
stays the current release, and none of the figures below is a release
figure.

The changes
-----------

- Scan chains stitched again by clock leaf once the tree is built
  (``flow/common/scan_leaf.tcl``). The flops of each clock are ordered
  leaf by leaf, the leaves in a tour that starts at the first chain's input
  and counts each ps by which the next leaf's clock comes later at FF as
  2 um of distance, and the order is cut into the chains at their old
  lengths. The chain list of the top's shift simulation now comes from the
  tree stage.
- Hold repair by path class (``flow/top/hold_repair.tcl``): 6 ps at the
  top's SI pins, 11 ps at the lanes' inputs and 15 ps at every other
  endpoint in the tree stage, 4, 7 and 10 ps at global route, 8 ps for
  every class in the ECO. The margins are derived in the plan (Hold
  margins) from ``scripts/hold_gap.tcl`` on release 1.1's final top. In
  this run the SI class held only 54 of the 6,030 SI pins: the others'
  names have bus brackets, which did not match when the names went to the
  timer as one list of patterns (1,000 warnings "pin ... not found" in
  each stage's log). Those 5,976 SI pins were repaired with the 15 ps of
  the other endpoints, as in release 1.1. The class list is now built name
  by name and checked against the flop count; that version has not run a
  stage yet.
- The tree stage's clock slew repair judges every tree pin at SS and at
  FF, against the limits of ``make clock-slew`` less 5% (82.3 and 44.3 ps),
  and runs again after the lane balance. Before, it judged SS alone against
  70 ps, and 20 of the 26 pin and corner pairs that release 1.1's ECO had
  to repair were over at FF only.

The tree stage first ran with the repair's wire resistance at the 90th
percentile of the extracted clock nets (63.2 ohm per um of
half-perimeter). It added 73 buffers, cloned 54 drivers and made 42
drivers BUFx24, and the outer lanes' branches then came so late that the
lane balance stopped ("6 delay buffers leave u_lane2 at 541.7 ps, latest
556.9 ps"). The run below uses the median (36.7 ohm).

Scan hops
---------

``scripts/scan_hops.tcl`` follows every hop between two of the top's scan
flops and reads the skew and the hold slack at FF in the shift mode:

.. code-block:: text

   release 1.1, final database, extracted wires
   class         hops  buffers  skew mean   skew max  slack min    um mean
   same_leaf     1065        6        0.0        1.5       14.6        1.1
   other_leaf    4960     3068       -0.0       82.2        7.4        3.8

   this run, tree stage after its repairs, placement estimates
   class         hops  buffers  skew mean   skew max  slack min    um mean
   same_leaf     5638       15        0.0        4.3       14.9        1.9
   other_leaf     387      157       -0.2       37.5       13.1        6.2

The stitcher logged "6030 flops stitched by leaf, 387 hops between leaves,
21 hop buffers removed". Nearly all SI pins were repaired at 15 ps in this
run (above), so the drop in hold buffers comes from the stitching and the
lanes' inputs' margin, not from the SI class's margin.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Hold buffers inserted by the tree stage
     - 3,987
     - 1,208 (990 in the pass of the other endpoints, which held 5,976 SI
       pins, 0 in the SI pass, 218 at the lanes' inputs)
   * - Tree stage: cells / standard-cell area
     - 42,076 / 5,817.1 um2
     - 39,323 / 5,624.7 um2
   * - Tree stage's clock slew repair: buffers, clones, BUFx24 drivers
     - 14, 9, 11
     - 31, 24, 19
   * - Hold buffers inserted at global route
     - 1,304
     - 298
   * - Global route, after its repairs: setup at SS / hold at FF
     - -17.5 / +10.0 ps
     - -2.5 / +10.0 ps
   * - After detailed route: cells / standard-cell area
     - 43,656 / 5,958.1 um2
     - 39,903 / 5,694.6 um2
   * - Clock slew before the ECO's repair, extracted wires: pin and
       corner pairs over the repair's bar / nets / pins over at SS
     - 26 / 11 / 6
     - 13 / 8 / 1
   * - ECO round 1 on the extracted wires, before: setup at SS / hold at FF
     - -6.6 / +3.5 ps
     - +6.4 / -16.6 ps (TNS -579.0 ps)
   * - ECO round 1: clock slew buffers / hold buffers
     - 11 / 1
     - 8 / 19

The cell counts are the stages' own ``stats.txt``.

Clock slew before the ECO
-------------------------

The tree still misses its limit before the ECO's repair, on the extracted
wires of the routed database (``eco.log``):

.. code-block:: text

   eco_clock_slew: clkbuf_1_1_1_clk_dsp/A at slow 90.2 ps (limit 86.6 ps)
   eco_clock_slew: clkbuf_1_1_1_clk_dsp/A at fast 83.9 ps (limit 46.6 ps)
   eco_clock_slew: clkbuf_leaf_233_clk_dsp_regs/A at fast 72.3 ps (limit 46.6 ps)
   eco_clock_slew: 6617 clock inputs, 13 pin and corner pairs over the repair's bar on 8 nets

The same pins on the tree stage's database, on placement estimates with
the repair's median wire figures and with the 90th percentile (a scratch
session, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Pin
     - Estimate, median, SS / FF
     - Estimate, 90th percentile, SS / FF
     - Extracted, FF
   * - ``clkbuf_1_1_1_clk_dsp/A``
     - 39.9 / 34.9 ps
     - 59.1 / 55.8 ps
     - 83.9 ps
   * - ``clkbuf_1_1_1_clk_dsp_regs/A``
     - 40.5 / 35.5 ps
     - 60.0 / 56.8 ps
     - 64.5 ps
   * - ``clkbuf_3_5_1_clk_dsp_regs/A``
     - 37.2 / 31.9 ps
     - 54.1 / 50.7 ps
     - 66.3 ps
   * - ``clkbuf_leaf_233_clk_dsp_regs/A``
     - 48.1 / 36.5 ps
     - 60.3 / 52.3 ps
     - 72.3 ps

The extracted slew at FF is about twice the median estimate on every pin
over, and above even the 90th percentile's. These are the nets of the
upper tree levels and the level above the leaves, and
``clknet_5_23_0_clk_dsp_regs`` (the net of ``clkbuf_leaf_233``) is the net
that release 1.1's record measured at 143 um of minimum-width M4 and M5
for its 70 um span. The estimate cannot see the detour of the route, so a
repair on estimates alone does not close these nets. The cause lies in
their routes: the layers, width and length that the router gives the upper
tree levels. That fix, a non-default rule or a layer range for the tree's
upper nets checked at global route, was not made here.

The ECO's detailed route
------------------------

The ECO's first round stopped its incremental detailed route on a pin that
it could not reach, and its fallback routed every net again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pool/multiple\[2\]\[22\]$_DFF_P_/SI does not have access point
   eco: detailed route stopped (DRT-1231), routing every net again
   [INFO DRT-0199]   Number of violations = 183.

The full route stayed at 183 to 184 markers from its fifth iteration on
(release 1.1's ECO round ended at 0). Of the 182 markers in
``build/top/route/eco_drc.rpt``, 152 lie between y = 30 and 50 um (the
strip's north part, the channel above it and the lanes' south edges at
44.3 um), 44 involve a supply rail and 53 a clock net. The
SI pin belongs to a hop that the new stitching made. The fallback route
runs with the router's default iterations, where the detailed route stage
stops after 20.

The ECO now follows the known remedy for DRT-1231: it reads the blocked
pin from its log, destroys the wires of every net on the cells within 2 um
of it, and routes again, up to five times, before it routes every net with
the detailed route stage's 20 iterations. The ECO was started again with
that change and stopped on the same pin, but the handler did not find the
pin and fell back to routing every net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pool/multiple\[2\]\[22\]$_DFF_P_/SI does not have access point
   eco: detailed route stopped (DRT-1231), routing every net again

The same regular expression finds the pin in the finished log, and the
database holds the cell under that name, so the log was most likely not yet
written out when the handler read it. The message now names the pin that
it found and the nets that it freed. The remedy needs a source of the pin
that does not depend on the log's buffering, and is open.

What was not run
----------------

- The ECO's second round, the final stage, both sign-off runs of the
  result and the project's own checks: flat timing, clock slew after the
  ECO, IR, the four-state and 400G simulations.
- The scan shift simulation through the new chains was started on the
  netlist of the detailed route stage (``scripts/scan_shift_sim.sh`` with
  the tree stage's chain list and the lane's), and had shifted 1,280 of its
  1,634 cycles, with no FAIL line printed, when the session ended. It gave
  no verdict.
- Power and leakage: the sign-off's power check did not run on this
  layout, so no saving in leakage is claimed. The 3,753 fewer cells after
  detailed route compare with 3,785 fewer hold buffers inserted by the tree
  stage and global route.
- The global route's hold margins (two thirds of the tree stage's) were
  not measured against extraction.
- A clean-checkout ``make signoff`` of this flow.
