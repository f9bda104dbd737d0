Area and power recovery at the top, fifth to seventh runs: the east registers on a tree of their own
=====================================================================================================

These runs went on in the build of the fourth run (``81cd527``,
``area_power_recovery_2.rst``), in the same clone, from the top's tree
stage. The lane and the top's placement were unchanged and were not run
again. Each stage ran with the flow's pinned 8 threads, beside a
clean-checkout run of release 1.1 on the same machine (``release_1_1.rst``),
so the stage times below are not those of a machine to itself.

Why the fourth run's port skew failed
-------------------------------------

The fourth run buffered every tree net across the keep-out K at K's corner
after the tree builder had balanced the tree. A scratch script read the late
clock arrival at SS of every register of that run's final top on its
extracted wires, grouped by the K buffers above the register:

.. code-block:: text

   K buffers above the register     registers   mean (ps)
   none (level-1 branch 1_0)             3,627      610.8
   clkkeep_2 (level 1)                   1,005      629.3
   clkkeep_2 and clkkeep_3 (level 3)       539      725.5
   clkkeep_2 and clkkeep_4 (level 3)       731      714.3
   clkkeep_2, _4 and _5 (leaf)              61      729.2
   clkkeep_2, _4 and _6 (leaf)              73      754.2

The tree crossed K at its first and third levels and on two leaf nets,
because the builder's H-tree cut the strip without regard to K. Each corner
buffer came after the balance, so 2,409 registers arrived 19 to 143 ps late.
The registers' mean moved with them, the control stream's registers in the
early half stood 55.7 ps before it (port skew), and the pool's paths across
the halves took 1,117 hold buffers.

The fix: a tree for the registers east of K
-------------------------------------------

The tree stage now moves the clock pins of the 1,152 registers east of K
(the pool's east part and the links of lanes 5 to 7) to a net of their own
before the builder runs. A chain of five BUFx12 from the clock port along
the strip's south edge, under K, drives that net, and the builder builds
both trees in one run (``5950d0b``; a second run of the builder for the east
net alone stopped in its characterization with CTS-0065). Delay buffers at
the chain's foot bring the east registers' mean to within 12 ps of the west
registers' mean at SS. The tree stage, the route stage and the ECO all run
that balance (``flow/top/east.tcl``, ``7f6b700``), the last two on the global
routes and on the extracted wires. The ECO also repairs every endpoint of a
path that a lane launches to 8 ps (``5950d0b``), since flat timing read two
link registers at -2.9 ps where the fourth run's ECO had left 2 ps.

Fifth run (``5950d0b``), stopped at the detailed route
------------------------------------------------------

The tree stage met its balance on the placement's estimate, but the root
balance then compared the west registers' late arrival with a reference
taken midway between early and late, and left the lanes' registers 24 ps
after the top's registers at SS. The lane class took 2,049 hold buffers.
The balance was corrected to the sign-off's measure (midway between early
and late) before the run. On the global routes the capture of
``u_link5/lane_cmd_addr[0]`` then came 90 ps before its launch in
``u_decode``, and setup was -39.5 ps after the route stage's repair. The run
was stopped in its detailed route, and the route stage and the ECO got the
east balance of their own (``7f6b700``).

Sixth run (``7f6b700``): tree stage to sign-off
-----------------------------------------------

.. code-block:: text

   cts: 1152 register clock pins east of K (mean x 476.7 um) on a tree of their own, 4884 west of it
   cts: east chain of 5 buffers from 297.372 um to 476.68394531250044 um
   keepout_tree: 2 tree nets across K buffered
   cts: 0 root delay buffers taken off and 1 added; west registers' mean 570.0 ps, lanes' registers 578.6 ps at SS (insertion 259.1 ps)
   east: cts: east registers' mean 573.6 ps (SS) and 356.6 ps (FF), west registers' 570.0 ps and 345.6 ps, 11 delay buffers added, 0 taken off
   hold_repair: top endpoints, margin 15.0 ps      Inserted 1384 hold buffers.
   hold_repair: scan endpoints, margin 6.0 ps      Inserted 31 hold buffers.
   hold_repair: lane endpoints, margin 11.0 ps     Inserted 1311 hold buffers.
   cts: setup at SS WNS 10.3 ps TNS 0.0 ps, hold at FF WNS 6.5 ps TNS 0.0 ps

Only the lanes' tree still crosses K (two nets). The global route:

.. code-block:: text

   global route: setup at SS WNS -176.9 ps TNS -29307.7 ps, hold at FF WNS 3.3 ps TNS 0.0 ps
   east: route: east registers' mean 575.9 ps (SS) and 356.9 ps (FF), west registers' 586.5 ps and 358.1 ps, 0 delay buffers added, 0 taken off
   [INFO RSZ-0032] Inserted 4 hold buffers.
   global route repaired: setup at SS WNS -76.9 ps TNS -209.0 ps, hold at FF WNS 4.6 ps TNS 0.0 ps

Four endpoints missed setup after the repair: ``u_pool/expired`` (-76.9 ps,
from ``u_pm_hs/clamp_open_active``, 983 ps of data path across the west
half, its launch on the late branch of the west tree) and the command
address registers of links 5 to 7 (-56.3 to -36.2 ps, from ``u_decode``).
The detailed route left no marker (35.6 min). On the extracted wires the
ECO then found one setup and one hold miss:

.. code-block:: text

   eco before: setup at SS WNS -7.6 ps TNS -7.6 ps, hold at FF WNS -2.9 ps TNS -2.9 ps
   eco_clock_slew: 6645 clock inputs, 1 pin and corner pairs over the repair's bar on 1 nets
   eco_clock_slew: clk_dsp_north: clkslew_eco_1 drives 1 of its 4 loads, 79.5 um from the driver to their centroid
   east: eco: east registers' mean 547.0 ps (SS) and 340.5 ps (FF), west registers' 555.5 ps and 340.5 ps, 0 delay buffers added, 0 taken off
   eco: 1 hold endpoints under 2.0 ps
   eco: 0 hold endpoints under 8.0 ps on paths from the lanes
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 16 cells changed, 304 nets to reroute
   check: detailed route markers after the ECO passed (0 markers)
   eco after: setup at SS WNS 6.4 ps TNS 0.0 ps, hold at FF WNS 3.5 ps TNS 0.0 ps
   eco: round 2 not needed, database kept
   final func800: setup at SS WNS 13.0 ps TNS 0.0 ps, hold at FF WNS 3.5 ps TNS 0.0 ps

The tree met the clock slew limits of ``make clock-slew`` before the ECO at
every pin but one, at FF: the north copies' net, 47.5 ps against 46.6 ps,
which the ECO's repair buffered. No pin was over at SS.

The sign-off (``signoff run signoff/equ_top.toml -j 6 --release``) passed
``slack`` 63 of 63, ``routing``, ``ir``, ``power``, ``electrical`` and every
other check that it reached, and failed ``clocks`` on one item:

.. code-block:: text

   FAIL  clocks       23 of 24 items passed, 2459 s
           fail port_skew/func800/SS/clk_dsp: 0.050414 ns (at most 0.05), u_clamp_en6_north/clamp_on$_DFFE_PN1N_/CLK at 0.504, mean 0.5544; 1 of 39 port registers over

The control stream's registers are no longer the port skew's worst. The
north copies are: the ECO's clock slew buffer went ahead of the copy of
lane 7 alone, and the north balance, which brought the latest copy to the
registers' mean, left the other three about 50 ps early. That run was
stopped before its DRC and record checks, and the north balance now brings
the copies' mean arrival, measured as the sign-off measures it, to the
registers' mean (``a6d7230``).

Seventh run (``a6d7230``): the ECO again, and sign-off
------------------------------------------------------

The ECO and the final stage ran again in the same build, at the lowest CPU
priority:

.. code-block:: text

   eco before: setup at SS WNS -7.6 ps TNS -7.6 ps, hold at FF WNS -2.9 ps TNS -2.9 ps
   eco_clock_slew: 1 buffers added
   north: copies at 561.8 ps (SS) and 342.5 ps (FF), registers' mean 555.2 ps and 340.5 ps, 5 delay buffers added, 0 taken off
   east: eco: east registers' mean 547.0 ps (SS) and 340.5 ps (FF), west registers' 555.5 ps and 340.5 ps, 0 delay buffers added, 0 taken off
   eco: 18 cells changed, 321 nets to reroute
   check: detailed route markers after the ECO passed (0 markers)
   eco: round 2 not needed, database kept
   final func800: setup at SS WNS 12.5 ps TNS 0.0 ps, hold at FF WNS 3.5 ps TNS 0.0 ps
   check_vt_util: SLVT passed, 6608 of 41261 cells (16.0%) within 35%, 12.4% of the area
   check_vt_util: utilization 75.4% of 196537.1 um2 (cells 5792.9 um2, with taps and macros 148185.6 um2), no target

The copies' mean came 442 ps on the measure midway between early and late,
113 ps before the registers' mean, where the latest copy's late arrival had
read 487.5 ps in the sixth run: five BUFx4 brought the mean to 561.8 ps.

The sign-off (``signoff run signoff/equ_top.toml -j 6 --release``, at the
lowest CPU priority, 1 h 48 min) passed every check but ``record``, which
fails on the figures that the recovery changes until a release records
them with ``--record``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1975 s
   PASS  ir           3 of 3 items passed, 3068 s
   PASS  clocks       24 of 24 items passed, 3619 s
   PASS  routing      6 of 6 items passed, 4363 s
   PASS  drc          3 of 3 items passed, 6506 s
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 5792.9, recorded as 5968.4 (within 119)
           fail wire_length_um: 3.3946e+05, recorded as 3.5126e+05 (within 7.03e+03)
   SIGNOFF FAIL equ_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The project's checks on this layout, in the same build, all passed:

.. code-block:: text

   scan shift: 37 chains, longest 1506, 1634 shifts
   PASS scan shift
   flat_timing: func800 slow, worst setup slack 8.3 ps, worst hold slack 21.8 ps
   flat_timing: func800 fast, worst setup slack 228.8 ps, worst hold slack 3.5 ps
   flat_timing: func400 fast, worst setup slack 230.1 ps, worst hold slack 3.5 ps
   flat_timing: shift fast, worst setup slack 834.1 ps, worst hold slack 3.5 ps
   flat timing: 0 of 6 runs failed
   check_clock_slew: func800 slow, 7244 pins, worst u_lane5/clk_dsp 66.8 ps against 70.0 ps, 0 violations, 22 s
   check_clock_slew: func800 fast, 7244 pins, worst u_clamp_en4_north/clamp_on$_DFFE_PN1N_/CLK 45.3 ps against 46.6 ps, 0 violations, 25 s
   clock slew: PASS

Flat FF hold is +3.5 ps in every mode, where the fourth run read -2.9 ps out
of the lanes. The reset, 400G and IR checks did not run on this layout.

Against release 1.1
-------------------

.. list-table:: Release 1.1 (clean-checkout run) against the seventh run, the top's final database
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Seventh run
   * - Standard cells (``make vt-util``) / cell area
     - 43,893 / 5,974.0 um2
     - 41,261 / 5,792.9 um2 (-3.0%)
   * - Hold buffers (``hold_report.tcl``, flow's extraction)
     - 5,385
     - 2,727
   * - Power on the workload at TT (sign-off ``power``): block / top's own cells / their leakage
     - 355.98 / 15.63 / 0.1209 mW
     - 356.35 / 16.00 / 0.1206 mW (estimates: the SRAMs at 3 mW each)
   * - Clock power of the top's cells
     - 6.21 mW
     - 6.55 mW
   * - Setup at SS / hold at FF, sign-off
     - +2.0 / +7.0 ps
     - +12.6 / +3.5 ps
   * - Flat timing, SS setup / FF hold (func800)
     - +2.0 / +2.5 ps
     - +8.3 / +3.5 ps
   * - Port skew of clk_dsp at SS (sign-off ``clocks``)
     - 46.2 ps
     - passes (24 of 24 items)
   * - Clock slew before the ECO's repair, extracted wires
     - 26 pin and corner pairs on 11 nets, 6 pins at SS
     - 1 pair at FF on 1 net, none at SS
   * - Buffers added by the ECO's clock slew repair
     - 11
     - 1
   * - SLVT share of the top's cells
     - 15.2%
     - 16.0%

This layout halves the hold buffers, saves 3.0% of the top's cell area and
0.3% of its leakage (0.35 uW), and gives no margin away below zero. The
top's own cells take 0.37 mW more, 0.34 mW of it in the clock tree (the east
chain, its 11 delay buffers and the north delays). It is not a release: it
was built from the tree stage in an existing build, not from a clean
checkout, and its record has not been written with ``--record``.

Hold buffers
------------

``scripts/hold_report.tcl`` on the sixth run's final top with the flow's
extraction (the seventh run's adds no hold buffer), against the fourth
run's and release 1.1's:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Fourth run (``81cd527``)
     - Sixth run (``7f6b700``)
   * - scan
     - 2,989
     - 52
     - 38
   * - bin
     - 1,009
     - 613
     - 1,305
   * - link
     - 880
     - 819
     - 987
   * - pool
     - 350
     - 1,117
     - 195
   * - other
     - 157
     - 100
     - 202
   * - total
     - 5,385
     - 2,701
     - 2,727

The east tree took the pool's buffers back, but the bin group grew by 692.
All 1,305 bin buffers sit on paths from the input ports to the lanes' bin
inputs that meet hold at FF without them: they are there for the flow's
margins on that class (the tree stage's 11 ps, the inputs' hold budgets
tightened by 15 ps and 6 ps more uncertainty on the lanes' clock pins).
The tree stage's lane class took 218, 622 and 1,311 buffers on the layouts
of ``4b9af03``, ``81cd527`` and ``7f6b700``. On the last two the lanes'
registers stood +4.1 and +2.0 ps from the top registers' mean at SS
(``hold_report.tcl`` on the tree stage's databases), so that offset alone
does not explain the count; the cause is not found.

Scratch experiments
-------------------

- Threshold voltages by slack: a scratch script swapped cells of the fourth
  run's final top to the next higher threshold voltage by odb
  (``swapMaster``), in batches by setup slack. The first batch (4,745 cells
  with over 200 ps) left setup and hold as they were; the second (5,123
  cells over 120 ps) took setup at SS to -125.4 ps, and the step that swaps
  back every cell under 15 ps found none. ``report_power`` also read zero
  for every group after the first swap in the same session. The leakage
  saving was not measured, and the swap is not in the flow.
- The hold repair's false paths: on the fourth run's final top,
  ``set_false_path -hold -to`` the SI pin of ``u_pool/model_beats[20]``
  leaves ``report_checks -to`` its D pin at the same slack (152.4 ps), so
  the timer keeps the D pin. That the repair in the class passes leaves such
  D pins at the scan class's margin therefore lies in the resizer's
  repair, as seen on the ECO of ``1de177c``.

``runs/top_floorplan_east_tree.png`` draws the seventh run's final top
(``make pictures`` in that build, at ``a6d7230``): the top's cells in green
and its clock tree cells in red, the east registers' tree and its chain
along the strip's south edge under K among them.
