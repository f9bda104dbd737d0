Clock slew of the top's trees
=============================

``make clock-slew`` runs ``scripts/check_clock_slew.tcl`` in one OpenSTA
session for each corner (SS, TT, FF) and mode (func800, func400, shift), on
the sign-off's netlist and parasitics of the top with the lane's timing view
of that corner. It reads the slew, the worse of rise and fall, at every pin of
the clock trees of ``clk_dsp`` and ``clk_pm``: ports, buffers, clock gates,
lane clock pins, and register and macro clock pins. Zero pins, a clock that
reaches no pin, or a missing input is a failure.

Limits
------

Every lane clock pin (``u_lane*/clk_dsp``) is held to the slew at which the
lane's timing view of that corner was written, because the view's clock
tree arcs and register checks hold for that edge only. The values are set
once in ``flow/common/clock_slew.tcl``, which the lane's view stage and the
check both read: 70 ps at SS, 47 ps at TT and 35 ps at FF since ``6817063``
(the slowest rising edges that the ICGx5 gates gave at the eight lane pins
of the fourth routed top, 67.7, 45.1 and 33.5 ps, rounded up; the views were
written for 75, 55 and 45 ps before, and the fast view's slow edge cost the
flat hold miss of ``flat_timing.rst``). Every other pin is
held to the sign-off's clock-pin limit of 60 ps at TT, scaled to SS and FF by
the output transition of the tree buffer (BUFx12_ASAP7_75t_L, 20 ps in, 20 fF
out, the worse of rise and fall) that the script reads from the kit's Liberty
on every run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Buffer's transition, rise / fall
     - Ratio to TT
     - Limit, other pins
   * - TT
     - 20.32 / 18.49 ps
     - 1.000
     - 60.0 ps
   * - SS
     - 29.34 / 25.98 ps
     - 1.444
     - 86.6 ps
   * - FF
     - 15.79 / 14.82 ps
     - 0.777
     - 46.6 ps

A ``set_max_transition`` on a clock in a mode's SDC would lower the limit at
every pin of that clock's tree. The SDCs set none.

Release 1.1: the repair in the ECO stage
----------------------------------------

Since ``9a4ecd5`` the ECO stage runs ``flow/top/eco_clock_slew.tcl`` in
both rounds (``ECO_CLOCK_SLEW`` is gone). ``make top-eco`` at 8 threads on
the sixth top's routed database, which the flow rebuilds byte for byte, then
gave:

.. code-block:: text

   eco before: setup at SS WNS -6.6 ps TNS -38.2 ps, hold at FF WNS 3.5 ps TNS 0.0 ps
   eco_clock_slew: 6589 clock inputs, 26 pin and corner pairs over the repair's bar on 11 nets
   eco_clock_slew: 11 buffers added
   eco2 before: setup at SS WNS -15.2 ps TNS -119.8 ps, hold at FF WNS -4.6 ps TNS -24.3 ps
   eco_clock_slew: 6604 clock inputs, 0 pin and corner pairs over the repair's bar on 0 nets
   eco: 101 cells changed, 1872 nets to reroute
   eco2 after: setup at SS WNS 6.3 ps TNS 0.0 ps, hold at FF WNS 8.0 ps TNS 0.0 ps

The first round puts 11 BUFx12 in front of the pins over; the second finds
none over on the extracted result and repairs the setup and hold that the
new buffers cost (12 cells resized, one buffer for setup, hold buffers at
94 endpoints). The stage took 101 minutes beside other runs on the
machine.

``make clock-slew`` on release 1.1's sign-off netlist and parasitics, in
``make signoff`` at ``54a328f``: 0 pins over in all nine runs (6, 13 and 18
at SS, TT and FF on the sixth layout), with a lane clock pin now the worst
at SS and TT:

.. code-block:: text

   check_clock_slew: func800 slow, 7150 pins, worst u_lane5/clk_dsp 66.8 ps against 70.0 ps, 0 violations, 40 s
   check_clock_slew: func800 typical, 7150 pins, worst u_lane5/clk_dsp 44.4 ps against 47.0 ps, 0 violations, 40 s
   check_clock_slew: func800 fast, 7150 pins, worst clkbuf_leaf_331_clk_dsp_regs/A 44.9 ps against 46.6 ps, 0 violations, 40 s
   clock slew: PASS

The sign-off's ``clocks`` check passed as well, with the worst register
clock pin at 38.9 ps at TT (50.2 ps on the sixth layout) and port skew of
46.2 ps (39.6 ps). Setup at SS fell from +14.4 to +2.0 ps at the sign-off,
and FF hold in flat timing from +4.7 to +2.5 ps.

Cause
~~~~~

The run shows the nets that the repair had to split, and the worst of them
before it, ``clknet_5_23_0_clk_dsp_regs`` of the sixth top, is set by its
wire. ``scripts/net_wires.py`` on the sixth top's final DEF and the
sign-off's extraction gives:

.. code-block:: text

   net_wires: clknet_5_23_0_clk_dsp_regs: 143.1 um routed (M2 1.1 um, M3 3.0 um, M4 69.4 um, M5 69.6 um), 23.75 fF, 4149.5 ohm summed over its resistors
   net_wires:   clkbuf_leaf_231_clk_dsp_regs:A: 2565.9 ohm from the driver
   net_wires:   clkbuf_leaf_256_clk_dsp_regs:A: 2497.8 ohm from the driver
   net_wires:   clkbuf_leaf_232_clk_dsp_regs:A: 2472.5 ohm from the driver
   net_wires: clknet_1_1_1_clk_dsp: 23.11 fF, 2711.1 ohm summed over its resistors
   net_wires:   u_cg4/clkdly_lane4_08303:A: 2447.5 ohm from the driver

The script stops with "FAILED, not found in the DEF or the SPEF" on a net
name that neither file holds (tried with ``clknet_no_such_net``).

One BUFx12 drives 13 leaf buffers over 143 um of minimum-width M4 and M5,
about 29 ohm per um with the vias. The five far leaf buffers see 2.3 to
2.6 kohm of wire between them and the driver, on a net of 23.75 fF, so
their slew is set by the wire and hardly falls with the corner: 106.0 ps
at SS and 99.3 ps at FF on ``clkbuf_leaf_231``, where the limit falls from
86.6 to 46.6 ps. The lane 4 balance net ``clknet_1_1_1_clk_dsp`` is
the same case, 2.4 kohm to its far load. A stronger driver would not help.
The tree stage routes its upper levels on M4 and M5 at the minimum width
and lets one buffer span 70 um, where the wire's resistance rules; a wider
rule on those levels or a shorter span is the tree stage's fix, left for
the next release.

The tree stage after release 1.1
--------------------------------

Since ``78faf69`` the tree stage's repair judges every tree pin at SS and
at FF against the check's limits less 5% (82.3 and 44.3 ps), and runs
again after the lane balance. On its first run the tree still missed the
limits before the ECO's repair on the extracted wires, with 13 pin and
corner pairs on 8 nets (1 at SS) where release 1.1 had 26 on 11 (6 at SS),
and the ECO added 8 buffers (11 before). On those pins the extracted slew
at FF is about twice the tree stage's estimate: the estimate cannot see
that the routes of the upper tree levels run about twice their span.
``area_power_recovery.rst`` gives the figures. The fix belongs to the
routing of those nets, and is not made yet.

Fourth attempt: repair on the extracted wires in the ECO (scratch run)
----------------------------------------------------------------------

``flow/top/eco_clock_slew.tcl`` judges every clock input of the trees at SS
and FF on the extracted wires that the ECO reads, against the limits above
(tree pins above 98% of theirs, lane pins above theirs), and puts a BUFx12
in front of the pins over. It runs in both ECO rounds when
``ECO_CLOCK_SLEW`` names it (``make top-eco
ECO_CLOCK_SLEW=flow/top/eco_clock_slew.tcl``); it was off by default until
``9a4ecd5``, so that ``make signoff`` rebuilt release 1.0 as it was signed.

It ran once outside the flow's build, on the sixth top's routed database
and its extraction, with 4 threads for the repairs and 6 for the detailed
routes (the flow pins 12, so a flow run will not repeat these figures
exactly), as a copy of the ECO with the repair sourced at the same place:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Round 1, slew repair
     - 26 pin and corner pairs over the bar on 11 nets (5 leaf buffers of
       ``clknet_5_23_0_clk_dsp_regs``, the four nets from the root to the
       lane gates' branches, the balance's first delay buffers of lanes 3
       and 4, three nets on the level above the leaves, two
       ``u_pm_hs/u_code_sync`` register pins); 10 buffers placed. The
       eleventh, for the two register pins, was lost: their names hold
       brackets, which did not survive a list of name patterns (STA-0363,
       then RSZ-3015 "no loads specified"). The committed script passes
       the timer's pins instead, and stops if a buffer does not take its
       loads.
   * - Round 1, repairs and reroute
     - setup -6.6 ps at SS before the ECO, -23.8 ps on the repair's
       estimate after the new buffers, +20.7 ps after 71 Vt swaps; one hold
       buffer; 91 cells changed, 917 nets rerouted, 0 markers
   * - Round 2, on the extracted result
     - setup -15.1 ps at SS, hold -4.6 ps at FF (with the flow's margins),
       both modes; 12 cells resized and one buffer for setup, 89 hold
       buffers; 97 cells changed, 1,823 nets rerouted, 0 markers
   * - Extracted again
     - setup +6.8 ps at SS, hold +6.0 ps at FF with the flow's margins, in
       func800 and func400; 43,766 cells (43,720 in the sixth top)
   * - ``check_clock_slew.tcl``, func800, on that extraction
     - SS 0 pins over (worst ``u_lane5/clk_dsp`` 66.8 ps against 70.0),
       TT 0 (44.4 ps against 47.0), FF 2: the two ``u_code_sync`` pins
       whose buffer was lost (47.4 and 46.8 ps against 46.6)

The round 1 estimate read the new clock wires short (as the tree stage's
had), and the second round's repair on the extracted wires closed what
that cost. Not run yet: the whole flow with the repair on, the sign-off of
its result, and the project's checks on it.

Sixth run
---------

``make clock-slew`` on the sign-off's netlist and parasitics of the sixth
routed top (layout of ``c0fab04``); ``SLEW_FROM=flow`` gave the same
figures. Every lane clock pin and every gate pin passes, and every register
clock pin but two at FF; 6 pins at SS, 13 at TT and 18 at FF are over, the
same in every mode (36, 87 and 148 on the fourth layout, 8, 26 and 71 on the fifth):

.. code-block:: text

   check_clock_slew: func800 slow, 7128 pins, worst clkbuf_leaf_231_clk_dsp_regs/A 106.3 ps against 86.6 ps, 6 violations
   check_clock_slew: func800 typical, 7128 pins, worst clkbuf_leaf_231_clk_dsp_regs/A 99.8 ps against 60.0 ps, 13 violations
   check_clock_slew: func800 fast, 7128 pins, worst clkbuf_leaf_231_clk_dsp_regs/A 99.5 ps against 46.6 ps, 18 violations

The pins over at SS sit on two nets:

- ``clknet_5_23_0_clk_dsp_regs``: a BUFx12 at (355.6, 33.8) um drives 13
  leaf buffers, five of them 34 to 43 um east (``clkbuf_leaf_231`` to
  ``234`` and ``256``, 104.0 to 106.3 ps). The tree stage's repair, on its
  estimate of 36.7 ohm per um, had read the net under 70 ps.
- ``clknet_1_1_1_clk_dsp``: a BUFx12 at (400.1, 37.3) um drives a BUFx16f
  7.5 um away and ``u_cg4/clkdly_lane4_0``, the first delay buffer of lane
  4's balance, 66.5 um west (100.0 ps). The lane balance adds its delay
  buffers after the slew repair, so the repair never judged this net.

At TT and FF the same pins and seven more on the levels above (down to
51.2 ps at FF against 46.6 ps, and the two ``u_pm_hs/u_code_sync`` register
pins at 47.4 ps) are over. These slews are set by the wires, so they hardly
fall from SS (106.3 ps) to FF (99.5 ps), while the limit, scaled by the
tree buffer's own transition, falls from 86.6 to 46.6 ps: FF binds, and
the repair judges SS only. The next attempt: judge SS and FF, run the repair
again after the lane and root balance, and repair once more on the
extracted wires in the ECO stage, where the last of these nets can be seen.

Fifth routed top
----------------

``make clock-slew SLEW_FROM=flow`` on the flow's extraction of the fifth
routed top (layout of ``0f6def7``), whose tree stage repaired the slew of
every buffer and gate input to 60 ps at SS on placement estimates
(``flow/top/clock_slew_repair.tcl``). The same nine runs on the sign-off's
netlist and parasitics (``make clock-slew``) gave the same figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins (func800)
     - Over (fourth top)
     - Worst pin
   * - SS
     - 7,106
     - 8 (36)
     - ``clkbuf_3_4_1_clk_dsp_regs_slew4/A`` 116.3 ps (at most 86.6)
   * - TT
     - 7,106
     - 26 (87)
     - ``clkbuf_3_4_1_clk_dsp_regs_slew4/A`` 113.5 ps (at most 60.0)
   * - FF
     - 7,106
     - 71 (148)
     - ``clkbuf_3_4_1_clk_dsp_regs_slew4/A`` 114.6 ps (at most 46.6)

Every lane clock pin passes (67.2, 44.6 and 33.0 ps against 70, 47 and 35)
and so does every gate pin; the gates of lanes 0 and 7 (112.5 ps before)
are fed by a buffer halfway along their wires. What remains is one branch
of the register tree: the input of ``clkbuf_3_4_1_clk_dsp_regs`` and of the
clone that the repair made of it, and the leaf buffers 231 to 234 and 256
under it, plus two register clock pins of ``u_pm_hs/u_code_sync`` at TT and
FF (67.6 ps at TT, which the sign-off's ``clocks`` check also fails). The
repair read 59.7 ps at worst on its placement estimates, where the routed
wires give 116 ps on the same pins: it judged these nets on the wrong
parasitics, and should run on global-route parasitics or with a lower
target.

Third routed top
----------------

On the sign-off run of ``d234bff`` the check fails in all nine runs:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins (func800)
     - Over
     - Worst pin
   * - SS
     - 7,036
     - 136
     - ``u_lane3/clk_dsp`` 615.3 ps (at most 75.0)
   * - TT
     - 7,036
     - 197
     - ``u_lane3/clk_dsp`` 411.2 ps (at most 55.0)
   * - FF
     - 7,036
     - 240
     - ``u_lane3/clk_dsp`` 311.9 ps (at most 45.0)

At SS all eight lane clock pins (264 to 615 ps) and 15 of the 16 gate pins
are over, and 113 leaf buffer inputs (up to 200 ps, on the level above the
leaves, whose nets spread 13 to 21 leaf buffers over up to 130 um of wire).
No register clock pin is over at SS or TT; one (``u_clamp_en4_north``) is
over at FF. The lane clock gates are now ICGx5 cells under the lanes' clock
pins, and the tree has a buffer every 50 um of wire (``runs/top_backend.rst``).

The check also fails on its bad inputs: an SDC that limits ``clk_pm``'s
clock paths to 10 ps (``tests/cases/clock_slew_tight_clk_pm.sdc``, 207
violations at TT instead of 197), an SDC whose clocks are virtual
(``tests/cases/clock_slew_virtual_clocks.sdc``, no tree to check), and a
missing SPEF.
