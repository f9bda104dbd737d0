Top back end: clock tree, routing and final database
====================================================

Sixth pass
----------

The top was taken from the same placement (unchanged since the fourth pass)
through the tree, routes, ECO and final stages again with the changes of
``8f4aa0b`` and ``c0fab04``:

- the clock slew repair estimates the tree's wires with the extracted
  figures of the fifth top (36.7 ohm and 0.186 fF per um, the medians over
  its 96 clock nets over 30 um, where the platform's M5 estimate has 19.3
  ohm), at a target of 70 ps at SS, and repairs register clock pins too;
- the lanes' clock pins carry a hold uncertainty of 14 ps in the repairs
  (the SDC's 8 ps plus 6 ps for the views' input hold), and the clk_dsp
  inputs' hold budgets are 15 ps tighter there (the ports' reference of flat
  timing came 14.6 ps before the top's at FF);
- the route stage and the ECO repair hold in the 400G mode as well;
- a second ECO round extracts the first round's result and repairs again
  only if it misses at zero margin (with the flow's margins) in either mode.

Figures are the flow's own, setup at SS and hold at FF in ``func800``; the
tree, route and ECO rows include the flow's margins, the final row (the
sign-off's constraints, ``func800`` and ``func400`` alike) does not.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow or markers
     - Run time
   * - Placement (the fourth pass's)
     - 37,530
     - +1.7 / 0
     - n/a
     - n/a
     - not rerun
   * - Tree built and balanced, before repair
     - n/a
     - -31.0 / -3,020
     - -63.2 / -8,530
     - n/a
     - n/a
   * - Tree stage, after repair (3,987 hold buffers)
     - 42,076
     - +10.4 / 0
     - +14.7 / 0
     - n/a
     - 16 min
   * - Global route
     - n/a
     - -154.5 / -44,644
     - -31.8 / -3,844
     - overflow 0
     - n/a
   * - Global route, after repair (253 repair and 1,304 hold buffers; none
       more in the 400G mode)
     - n/a
     - -17.5 / -17.5 (one recovery check into a north copy, after the
       legalization)
     - +10.0 / 0
     - overflow 0
     - 22 min
   * - Detailed route (12 threads)
     - 43,656
     - n/a
     - n/a
     - 0 markers
     - 47 min
   * - ECO on the extracted wires (4 north delay buffers, 55 hold buffers,
       97 cells changed, 1,070 nets rerouted)
     - 43,720
     - -6.6 before, +14.4 after
     - +3.5 before, +8.4 after (repair's estimate)
     - 0 markers
     - 42 min
   * - ECO, second round (extracted): not needed
     - 43,720
     - +14.4
     - +7.4
     - n/a
     - in the ECO's time
   * - Final, extracted (func800 and func400)
     - 43,720
     - +14.4 / 0
     - +7.4 / 0
     - n/a
     - 4 min

What it shows
~~~~~~~~~~~~~

- The slew repair on the extracted-like wire RC found 16 nets over 70 ps
  at SS in its first round (worst 234.4 ps, where the fifth pass's estimate
  had read its nets under 60) and left none after five rounds (worst 68.9
  ps): 14 buffers on long wires, 11 drivers made BUFx24 and 9 clones.
- The hold margins on the inputs cost 811 more hold buffers at global route
  (1,304 against 493), nearly all on the lanes' bin inputs; the tree stage's
  count hardly moved (3,987 against 3,960).
- The ECO's reroute moved the worst hold by 1.0 ps (8.4 on the repair's
  estimate, 7.4 extracted), and the second round found nothing to repair.

Fifth pass
----------

The top was taken from its fourth pass's placement (unchanged) through the
tree, routes, ECO and final stages again with the changes of ``6817063``
and ``0f6def7``: repeater chains for the four nets that cross R
(``flow/top/north_nets.tcl``), a clock slew repair of the tree's buffer and
gate inputs before the balancing (``flow/top/clock_slew_repair.tcl``), the
lanes' views written for 70, 47 and 35 ps clock edges, and an early derate of
0.92 on the lanes' arcs in the repair stages (``flow/top/lane_derate.tcl``).
Figures are the flow's own, setup at SS and hold at FF in ``func800``; the
tree, route and ECO rows include the derate, the final row does not.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow or markers
     - Run time
   * - Placement (the fourth pass's)
     - 37,530
     - +1.7 / 0
     - n/a
     - n/a
     - not rerun
   * - Tree built and balanced, before repair
     - n/a
     - -28.3 / -568
     - -38.5 / -6,766
     - n/a
     - n/a
   * - Tree stage, after repair (3,960 hold buffers)
     - 42,038
     - +10.6 / 0
     - +15.0 / 0
     - n/a
     - 15 min
   * - Global route
     - n/a
     - -142.2 / -29,197
     - -46.7 / -1,520
     - overflow 0
     - n/a
   * - Global route, after repair (272 repair and 493 hold buffers)
     - n/a
     - +4.5 / 0
     - +9.7 / 0
     - overflow 0
     - 12 min
   * - Detailed route (12 threads)
     - n/a
     - n/a
     - n/a
     - 0 markers
     - 55 min
   * - ECO on the extracted wires (4 north delay buffers, 77 hold buffers)
     - 42,891
     - -3.8 before, +12.6 after (repair's estimate)
     - -2.5 before, +8.0 after
     - 0 markers
     - 40 min
   * - Final, extracted (func800 and func400)
     - 42,891
     - +11.0 / 0
     - -0.7 / -0.7
     - n/a
     - 4 min

What it shows
~~~~~~~~~~~~~

- The chains: six BUFx12f a net, 100 um apart, from each driver south below
  K, west along the strip, up the always-on half of the lane 3/4 channel and
  east along the north channel, 24 buffers for the four nets (the close
  signals of the north copies of lanes 5, 6 and 7, and ``test_mode``). The
  final stage's electrical report (``report_check_types -max_slew``) lists
  no violation, where the fourth top had 475 and 447 ps.
- The slew repair took the worst buffer or gate input of the tree from
  122.8 ps to 59.7 ps at SS on placement estimates in five rounds: 8 buffers
  halfway along the long wires to the outer lanes' gates, 9 drivers of the
  level above the leaves made BUFx24, and 4 of them cloned. The lanes were
  then balanced with 20 delay buffers ahead of their gates (lane pins
  303.8 to 316.3 ps at SS).
- Global route repaired to +4.5 / +9.7 ps, against -15.6 / -6.3 ps in the
  fourth pass, with 493 hold buffers (581). Detailed routing ended with no
  marker in 55 minutes.
- The final extraction gives +11.0 ps of setup at SS, and -0.7 ps of hold at
  FF on one scan path, ``u_link0/lane_cmd_data[12]`` to the SI pin of
  ``u_decode/staged[22]``, whose capture leaf (behind a BUFx24 of the slew
  repair) comes 55 ps after the launch leaf. The ECO's repair had it at
  +8.0 ps or more before its incremental route; the reroute of 2,115 nets
  moved it by about 9 ps. It was not repaired again: a second ECO round and
  a second sign-off did not fit in this pass.

Fourth pass
-----------

The top was taken from synthesis to GDS again with the changes of
``23d18c4`` to ``751bf41``, against the flat timing, clock slew, hold buffer
and IR findings of the third pass: the lane clock gates are ICGx5 cells
placed under the lanes' clock pins, the lanes' views are written for a 75 ps
clock edge at SS, constants get a tie cell at each load, the tree has a buffer
every 50 um of wire, the lanes are balanced on one another and the register
tree on the lanes (``hold_buffers.rst``), K's west edge has its own strap
pair, and the ECO runs in the chain. Figures are the flow's own, setup at SS
and hold at FF in ``func800``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow or markers
     - Run time
   * - Placement, setup repaired (ideal clock)
     - 37,530
     - +1.7 / 0
     - n/a
     - n/a
     - 28 min
   * - Tree built and balanced, before repair
     - n/a
     - -18.3 / -968
     - -50.1 / -3,843
     - n/a
     - n/a
   * - Tree stage, after repair (3,734 hold buffers)
     - 41,772
     - +9.8 / 0
     - +14.8 / 0
     - n/a
     - 17 min
   * - Global route
     - n/a
     - -151.4 / -53,281
     - -28.1 / -1,683
     - overflow 0
     - n/a
   * - Global route, after repair (275 repair and 581 hold buffers)
     - n/a
     - -15.6 / -35
     - -6.3 / -219
     - overflow 0
     - 22 min
   * - Detailed route (12 threads)
     - 42,650
     - n/a
     - n/a
     - 1 marker (M4 at K's west edge)
     - 68 min
   * - ECO on the extracted wires (4 north delay buffers, 92 hold buffers, 4 resized)
     - 42,759
     - -12.5 before, +8.0 after (repair's estimate)
     - +0.5 before, +8.1 after
     - 0 markers
     - 47 min
   * - Final, extracted (func800 and func400)
     - 42,759
     - +2.6 / 0
     - +6.3 / 0
     - n/a
     - 4 min

Placement took out 53 buffers that synthesis had put behind tie cells and
gave every constant load a tie cell of its own; it buffered the five scan
inputs (``scan_in[0]`` to ``scan_in[4]``) that the stitching joins to the
top's chains after the ports were buffered. Before the global route the
clock tree's placement estimate put the north clamp-enable copies on the
registers' mean (537.4 against 535.2 ps at SS); on the global routes they
came 65 ps early (503 against 569 ps), which the ECO corrects.

Balancing the copies on the global routes was tried twice in this pass and
taken out: inside the router's incremental mode the repair that follows
stopped on ``[ERROR EST-0104] inconsistent parasitics state``, and with
``insert_buffer`` the buffer's own legalization crashed (SIGFPE in
``dpl::Opendp::pointOffMacro``); a full global route after each buffer left
``EST-0026 Missing route to pin`` warnings and the same EST-0104.

What it shows
~~~~~~~~~~~~~

- The tree now meets the lanes: 3,734 hold buffers at the tree stage (4,874
  in the third pass), 581 at global route (1,585), none on the bin inputs.
  The global route's worst setup path before repair was the clamp reset's
  recovery from the strip to the north copies (-151.4 ps); after repair the
  worst was -15.6 ps (-37.3 in the third pass).
- Detailed routing at 12 threads took 68 minutes and ended with one marker,
  an M4 spacing to K's blockage at its west edge, where the new strap pair
  leaves 0.19 um; the ECO's reroute cleared it.
- The ECO extracted the routed wires in a session of its own, balanced the
  north copies (75 ps early on the routed wires: 4 BUFx4 took them to 543.8
  ps against the registers' mean of 543.1 ps at SS, 335.5 against 336.4 ps at
  FF), repaired one setup endpoint of -12.5 ps by sizing, added 92 hold
  buffers and rerouted 2,092 nets (those of 113 changed cells and their
  neighbours) with no marker left.
- The final stage's extraction gives +2.6 ps of setup at SS and +6.3 ps of
  hold at FF in both functional modes. Its electrical report lists two slew
  misses on nets from the strip to lane 6's north clamp-enable copy (475 and
  447 ps against 320): these nets cross region R, where no always-on
  repeater may stand, over 285 um.

The ECO stage, first tried on the third routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of the third routed top the rewritten ECO stage first ran its
extraction in its own session, as before. Its detailed route then reported
146,815 violations at 10% of its first pass, against 858 in a full route of
the same block: the extraction reorders the database's wires, and the router
treated most of them as violations, which explains the earlier stop on nets
that the ECO had not touched. With the extraction in a session of its own
(``flow/top/eco_extract.tcl``) the same ECO changed 358 cells, rerouted 4,156
nets in 48 minutes and left no marker (repair's estimate: setup -11.8 to
+5.0 ps, hold -8.5 to +8.0 ps).


Third pass
----------

The top was rebuilt from synthesis on a new machine with the grid, bumps and
port buffers of ``78d79ad`` (``top_power_grid.rst``) and taken to GDS with
``make top-final`` at eight threads. Figures are the flow's own, setup at SS
and hold at FF in ``func800``; the final row uses the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow or markers
     - Run time
   * - Placement, setup repaired (ideal clock), 1,823 port buffers
     - 37,582
     - -3.3 / -13.7
     - n/a
     - n/a
     - 14 min
   * - Tree built, before repair
     - n/a
     - -62.9 / -20,324
     - -70.9 / -10,405
     - n/a
     - n/a
   * - Tree stage, after repair (4,874 hold buffers)
     - 42,948
     - +9.8 / 0
     - +14.4 / 0
     - n/a
     - 11 min
   * - Global route
     - n/a
     - -163.1 / -51,367
     - -36.4 / -6,222
     - overflow 0
     - n/a
   * - Global route, after repair (1,585 hold buffers)
     - n/a
     - -37.3 / -49
     - -27.2 / -3,594
     - overflow 0
     - 25 min
   * - Detailed route
     - 44,843
     - n/a
     - n/a
     - 0 markers
     - 80 min
   * - Final, extracted
     - 44,843
     - -11.8 / -49.9
     - -8.5 / -18.7
     - n/a
     - 4 min

What it shows
~~~~~~~~~~~~~

- Detailed routing took 80 minutes (48 in the second pass): the denser M8
  and M9 grid leaves about four times as many via stacks, with their M6 and
  M7 pads, in the strip and over the lanes. The router's first two passes
  ended with 8,307 and 1,316 markers; the sixth ended with none.
- At global route the pool's report store of lane 5, beside the keep-out,
  missed setup by 163 ps behind weak AND3x1 gates on long wires; the repair
  took it to -37.3 ps, and detailed routing to -11.8 ps (lane 7's store).
- The bin inputs of lanes 6 and 7 missed hold by up to 27 ps after the
  repaired nets were rerouted; after detailed routing the worst hold miss is
  8.5 ps at the pool.
- The final report also lists slew up to 851 ps at SS on the lane links'
  ``cmd_addr[3]`` inputs and their driver in the sequencer, and on the clock
  gate outputs of lanes 0 and 3 (590 ps), none of which the global-route
  repair saw.

The ECO stage
~~~~~~~~~~~~~

``make top-eco`` (``flow/top/eco.tcl``) ran on the routed database. Its
first half did what it was written for, on the flow's extraction:

.. code-block:: text

   eco before: setup at SS WNS -11.8 ps TNS -49.9 ps, hold at FF WNS -8.5 ps TNS -27.7 ps
   eco: 4 delay buffers added, north copies at 573.9 ps, mean 579.7 ps at SS
   eco: north copies at 573.9 ps (SS) and 353.9 ps (FF), registers' mean 579.7 ps and 363.1 ps, 4 delay buffers added, 0 taken off
   eco: 4 clock pins of clk_dsp_north moved to clkbuf_eco_0 at 440.059 321.345
   eco: 3 clock pins of clknet_leaf_294_clk_dsp_regs moved to clkbuf_eco_1 at 348.127 6.436
   [INFO RSZ-0038] Inserted 14 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 267 hold buffers.
   eco: 584 nets to reroute

Its detailed route then reported about a hundred clock leaf nets that it had
not destroyed with pins "not visited", broke on ``checkConnectivity`` and
ended in a segmentation fault after 55 minutes. The cause was not found in
this pass. The final stage therefore reads the routed database, and the
ECO stays a target of its own, outside ``make top-final``. The next attempt
should destroy the wires of every net on a moved or resized cell's
neighbours as well, or every wire with the guides kept, as the router
needs.

Second pass
-----------

The top of commit ``1d21530`` (RTL frozen at ``d303df8``) was taken from
synthesis to GDS with ``make top-final``, on the lane's routed views (one
corner a session), at eight threads. Figures are the flow's own, setup at SS
and hold at FF in ``func800``; the final row uses the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow or markers
     - Run time
   * - Placement, setup repaired (ideal clock)
     - 36,042
     - -3.1 / -8.9
     - n/a
     - n/a
     - 8 min
   * - Tree built, before repair
     - n/a
     - -60.5 / -4,043
     - -71.7 / -9,813
     - n/a
     - n/a
   * - Tree stage, after repair (4,980 hold buffers)
     - 41,522
     - +10.7 / 0
     - +14.7 / 0
     - n/a
     - 6 min
   * - Global route
     - n/a
     - -138.6 / -50,695
     - -33.3 / -6,375
     - overflow 0
     - n/a
   * - Global route, after repair
     - n/a
     - -18.5 / -259
     - +7.1 / 0
     - overflow 0
     - 14 min
   * - Detailed route
     - 43,281
     - n/a
     - n/a
     - 0 markers
     - 48 min
   * - Final, extracted
     - 43,281
     - -19.2 / -295
     - -16.3 / -171 (``func400``: -3.2)
     - n/a
     - 3 min

What changed from the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The west pins stand beside the strip, and clk_pm's twelve registers sit in
  a region at the strip's west end. clk_pm's tree now has 52 to 63 ps of
  latency at the tree stage; in the first pass one leaf crossed lane 1.
- The four north clamp-enable copies are off the clk_dsp tree, on a chain of
  ten BUFx12 from the clock port up the lane 3/4 channel and along the north
  channel, with six BUFx12 delay buffers at its foot: at the tree stage they
  arrive at 586.8 ps at SS and 377.3 ps at FF, against the registers' mean of
  578.3 ps and 353.6 ps. In the first pass they drew the H-tree over the
  whole die and arrived 190 ps after the mean at sign-off.
- Without them the builder balanced the register tree on the lanes' views
  with 13 root delay buffers. The lanes' clock pins arrive at about 40% of
  their SS latency at FF and the top's registers at about 60%, so a tree
  balanced at SS left the top's registers some 70 ps after the lanes'
  registers at FF; the hold repair then stopped at the resizer's limit after
  9,918 buffers (RSZ-0060). The stage now takes root delay buffers off until
  the top's registers are 30 ps or more ahead of the lanes' registers at SS:
  two came off (578.3 ps against 614.3 ps), and the repair took 4,980.
- The 11 M5 straps that stood within 0.3 um of a lane's south M5 pin stop
  1.5 um short of the lane row, and the via stacks take at most four rows or
  columns of cuts: the detailed route ends with no marker (46 in the first
  pass).
- test_mode and scan_en are repaired for slew with their case analysis
  released, and the global-route repair keeps 20% slew and load margins.
  A second hold repair with a 30 ps margin on the functional paths found
  8,025 endpoints under it and was stopped after 15 minutes; it is not in the
  flow.

Final timing
~~~~~~~~~~~~

- Setup -19.2 ps at SS: the lane links' summary beats into the pool's report
  store of lane 7 (``u_pool/g_lane[7].slot``), across the strip.
- Hold -16.3 ps at FF in ``func800``: ``tap_data`` of lane 6 through its
  clamp gates to the output ports. The top's registers, whose mean is the
  ports' reference, now come after the lanes' registers at FF.

First pass
----------

The top of commit ``a0f3d18`` (lanes on the M5 grid) was taken from placement
to GDS with ``make top-final``, on the lane's routed views (one corner a
session). Figures are the flow's own, setup at SS and hold at FF in
``func800`` (``func400`` is the same or better); the final row uses the
flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow or markers
     - Run time
   * - Placement, setup repaired (ideal clock)
     - 35,735
     - -2.1 / -2.1
     - n/a
     - n/a
     - 9 min
   * - Tree built, before repair
     - n/a
     - -109.7 / -53,950
     - -136.7 / -14,425
     - n/a
     - n/a
   * - Tree stage, after repair
     - 41,265
     - +7.7 / 0
     - +11.6 / 0
     - n/a
     - 7 min
   * - Global route
     - n/a
     - -311.8 / -97,521
     - -65.7 / -1,243
     - overflow 0
     - 2 min
   * - Global route, after repair
     - n/a
     - -38.6 / -527
     - +1.7 / 0
     - overflow 0
     - 11 min
   * - Detailed route (20 iterations)
     - 42,397
     - n/a
     - n/a
     - 46 markers
     - 70 min
   * - Final, extracted
     - 42,397
     - -43.1 / -466
     - -9.0 / -330
     - n/a
     - 3 min

Clock tree
~~~~~~~~~~

The builder put the eight lane clock gates on a macro tree and the top's
6,048 registers on a register tree, and counted the lanes' insertion delay
(220 to 277 ps at SS in the lane's views): it added five BUFx12 delay buffers
at the root, so that the top's registers are clocked about 600 ps after the
port at SS, near the lanes' internal registers.

Global route
~~~~~~~~~~~~

Setup fell from +7.7 to -311.8 ps on the global routes. The worst paths ran
from the configuration decoder, on the west edge, into the pool's registered
timeout comparison, and into the decoder's queue entries, through leaf clock
nets and data nets whose M2 and M3 resistance the placement estimate had
left out. Repair brought setup to -38.6 ps.

Detailed route
~~~~~~~~~~~~~~

The first detailed route found no access point for ``bin_e[0]`` of seven
lanes: only lane 5 stood on the top's M5 grid. The lanes were moved onto a
0.432 um grid and the top was placed again. The second route fell to about
40 markers by the tenth iteration and stayed there; the stage stops after 20
iterations. The 46 markers lie at the south edges of lanes 0 to 3 (y about
44.1 to 44.3 um): spacing, end-of-line and short markers between the lanes'
M5 pins, the routes into them and the top's VDD M5 straps, which end 0.15 um
below the lanes. A halo between those straps and the lanes' south edges in
the top's power grid would clear them; it was not run.

Final timing
~~~~~~~~~~~~

- Setup -43.1 ps at SS: ``u_pm_hs/state`` into the pool's timeout flag
  (``u_pool/expired``) and the pool's value sums (``u_pool/value_sum``),
  both through the active set, which the power state decodes.
- Hold -9.0 ps at FF: the input ports ``bin_*`` and ``scan_in`` of lane 3 to
  the lane's pins, where the lane's views ask for more hold than the top's
  port budgets leave.
