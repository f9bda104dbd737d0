Top ECO: an earlier leaf for the clamp-open flag and a split north branch
========================================================================

The top's sign-off of the layout at ``340c0af`` failed two checks, both on
the clock tree (``function_mends.rst``):

.. code-block:: text

   fail setup/func800/SS: -0.021397 ns (at least 0), u_pm_hs/clamp_open_active$_SDFF_PN0_/QN to u_pool/g_lane[0].slot[178]$_DFFE_PP_/D; 50 of 13338 endpoints miss, by 0.4131 ns in all
   fail slew/func800/TT: 83.793 ps (at most 60), u_clamp_en4_north/clamp_on$_DFFE_PN1N_/CLK; 8 of 6056 pins over

The flow's final report read the same setup path at -21.4 ps, so the
difference from the ECO's second round (+5.1 ps) came from the repair's
own estimate of the wires that it changed, not from the extraction. The
flag's leaf (``clkbuf_leaf_142``) sits behind the two slew buffers that the
tree stage put on its branch (``clkslew_37996``, ``clkslew_158008``), and
arrived at 649.7 ps at SS against 525.6 ps at the report stores' leaf. Its
own inputs had 168 ps of setup and 39.6 ps of hold to spare, and its shift
path to the next flop of its chain had 34.4 ps of hold at FF.

The north copies' 12 flops hung on one net along the north edge, 170 um
from lane 4's copy to lane 7's. The ECO's slew repair had put a buffer
beside the driver in each round, which left the net as long, and the far
flops received the clock with 80.8 ps of slew at FF against 46.6 ps.

Fix
---

The ECO's first round (``flow/top/eco.tcl``) now makes two clock edits on
the routed database ahead of its slew repair and its balances:

- ``u_pm_hs/clamp_open_active`` moves to the nearest leaf within 40 um that
  arrives at least 40 ps earlier at SS.
- ``split_north`` (``flow/top/north.tcl``) puts a buffer at each copy's
  flops and one between each pair of copies, so that no net of the branch
  spans more than one pair. The north balance then brings the copies back
  to the registers' mean.

.. code-block:: text

   eco before: setup at SS WNS -30.9 ps TNS -1201.8 ps, hold at FF WNS 2.0 ps TNS 0.0 ps
   eco: u_pm_hs/clamp_open_active$_SDFF_PN0_ moved from clknet_leaf_142_clk_dsp_regs (651.2 ps at SS) to clknet_leaf_149_clk_dsp_regs (603.2 ps), 23.5 um away
   north: clknorth_eco_west10673 drives lanes 4 and 5's buffers from (396.8, 321.4)
   north: clknorth_eco_east10674 drives lanes 6 and 7's buffers from (513.3, 321.4)
   eco_clock_slew: 6642 clock inputs, 0 pin and corner pairs over the repair's bar on 0 nets
   north: copies at 551.8 ps (SS) and 333.0 ps (FF), registers' mean 561.9 ps and 343.8 ps, 4 delay buffers added, 1 taken off
   eco: 20 cells changed, 334 nets to reroute
   eco after: setup at SS WNS 7.3 ps TNS 0.0 ps, hold at FF WNS 2.4 ps TNS 0.0 ps
   eco2 before: setup at SS WNS 4.7 ps TNS 0.0 ps, hold at FF WNS 2.3 ps TNS 0.0 ps
   eco: round 2 not needed, database kept

The ECO's route ended with 0 markers and 0 antenna violations (15 minutes).
The two rounds took 24 minutes and the final stage 2. The final database
has 40,583 cells and 5,744.1 um2 of cell area (the flow's report).

The project's clock slew check on the flow's extraction (``make clock-slew
SLEW_FROM=flow``) passed all 9 runs, the worst pins now being lane clock
pins (62.1 ps against 70.0 ps at SS at ``u_lane5``).

The sign-off
------------

``signoff run signoff/equ_top.toml -j 12 --record`` on the final database
(57 minutes, beside the project's own checks):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1796 s
   PASS  clocks       24 of 24 items passed, 2945 s
   PASS  ir           3 of 3 items passed, 3005 s
   PASS  drc          3 of 3 items passed, 3417 s
   SIGNOFF PASS equ_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run with ``--release`` that followed, in a folder of its own
(61 minutes, beside the IR runs), passed as well:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS equ_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's layout is the one of ``340c0af``, whose sign-off passed with
``--release``, and did not change. The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make flat-timing``)
     - PASS in 6 of 6 runs: SS setup +4.7 ps in func800 and func400, FF
       hold +2.3 ps in every mode
   * - clock slew (``make clock-slew``)
     - PASS in 9 of 9 runs, worst ``u_lane5/clk_dsp`` 62.1 ps against
       70.0 ps at SS
   * - scan shift, lane and top
     - PASS (4 and 37 chains)
   * - four-state reset, lane and top
     - PASS, no unknown in 500 cycles
   * - 400G simulation
     - PASS, 1,940 cycles
   * - SLVT share and utilization
     - PASS: lane 23.4% and 55.7%, top 16.8%
   * - UPF names, bad inputs
     - PASS, 12 strategies; both cases fail as they must
   * - hand-off views (``make handoff``)
     - PASS, every port of both levels within 2 ps of flat timing in all
       nine pairs of views
   * - IR of both levels at 1.25 times peak (``make ir-maps``)
     - PASS: 1.22%, 1.26% and 1.63% on VDD, VDDS and VSS, within 3%
       (estimates)

Against the layout of ``340c0af``, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``340c0af``
     - ``c2a812a``
   * - top setup at SS / hold at FF (ps)
     - -21.4 / +2.5
     - +4.7 / +2.3
   * - worst clock pin at TT (ps)
     - 83.8
     - 26.0
   * - top port skew in func800 (ps)
     - 33.7
     - 29.2
   * - top cells (``make vt-util``)
     - 40,703
     - 40,708
   * - top cell area (um2, sign-off)
     - 5,748.6
     - 5,749.6
   * - power on the workload at TT (mW)
     - 357.4
     - 357.4

Not run on this layout: ``make signoff`` from a clean checkout. The runs above were started by
hand in one build, and their times are in ``build/stage_times.txt``.
