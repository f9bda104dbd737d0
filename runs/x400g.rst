400G simulation of the final netlists
=====================================

``scripts/x400g_sim.sh`` simulates the routed top's netlist with lanes 0 to
3 as the lane's final netlist, in Icarus with the kit's cell models. Lanes 4
to 7 are the same lane netlist inside a stand-in that drives every output
unknown while VDDS is off. At each power-off the stand-in clocks the lane's
registers from random inputs and fills its SRAMs at random, so that the lane
comes back with arbitrary known state that only its bring-up reset clears.
No delays are annotated: the cells are zero-delay, with 10 ps added to every
register output, because the final top clocks its registers 10 to 20 buffer
stages after ``clk_dsp`` and a zero-delay register would race its own clock.

The sequence powers on in 400G with ``pm_iso_req`` high, switches VDDS off
once ``pm_iso_ack`` rises, sets the estimate period to two pilot blocks over
the control stream, switches VDDS on and lowers the request in mid-traffic
while lanes 4 to 7 are offered bins, then raises the request again and
switches VDDS off after the acknowledge. Every cycle it checks all 27,780
always-on registers (the top's 6,060 and lanes 0 to 3 with their SRAM read
registers) and all 1,086 output bits for unknowns, that lanes 4 to 7 show 0
at the outputs while VDDS is off, and that lanes 0 to 3 take a bin every
second cycle with their taps 9 cycles later. A replay of the run's trace
through the reference model (``model/``, built with Verilator) checks every
summary, model beat, re-seed and tap exactly.

Runs
----

``make x400g`` on the sixth routed top (the final netlist of ``c0fab04``)
and the lane's final netlist gave the same figures again, in 1,433 s:

.. code-block:: text

   x400g: 1939 register samples of 27780 always-on registers, 1939 output samples
   x400g_check: lane 0: 14 blocks, 3 periods, 3 summaries, 3 models, 3 re-seeds (0 skipped), 3 blends (2 with VDDS off), 896 taps checked (192 blended), 0 bins discarded, 0 taps cut by isolation
   x400g_check: lane 4: 2 blocks, 0 periods, 0 summaries, 0 models, 0 re-seeds (0 skipped), 0 blends (0 with VDDS off), 125 taps checked (0 blended), 0 bins discarded, 5 taps cut by isolation
   PASS x400g_check: every tap, summary and model equals the reference model
   PASS x400g: 400G final netlists, 1940 cycles, 1433 s

The bad input (one clamp gate bypassed, ``make x400g-case``) was not run
again on this netlist; it failed as it should on the fourth.

``make x400g`` on the fourth routed top (the final netlist of ``a6c4fb6``,
with the ICGx5 lane clock gates) and the lane's final netlist gave the same
figures as the first run below, in 1,681 s:

.. code-block:: text

   x400g_check: lane 0: 14 blocks, 3 periods, 3 summaries, 3 models, 3 re-seeds (0 skipped), 3 blends (2 with VDDS off), 896 taps checked (192 blended), 0 bins discarded, 0 taps cut by isolation
   x400g_check: lane 4: 2 blocks, 0 periods, 0 summaries, 0 models, 0 re-seeds (0 skipped), 0 blends (0 with VDDS off), 125 taps checked (0 blended), 0 bins discarded, 5 taps cut by isolation
   PASS x400g_check: every tap, summary and model equals the reference model
   PASS x400g: 400G final netlists, 1940 cycles, 1681 s

The first run was on the third routed top (``build/top/final/equ_top.v`` of ``d234bff``) with
the lane's final netlist of ``d8d2a5f``, before the clock gates became ICGx5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cycles
     - 1,940, of them 1,247 with VDDS off
   * - Lanes 0 to 3, each
     - 896 bins (14 blocks), 604 with VDDS off, 896 taps checked, 192 of them blended
   * - Estimate periods
     - 3, each with a re-seed of lanes 0 to 3, 2 of them with VDDS off
   * - Lanes 4 to 7, each
     - 130 bins after power-up, 125 taps checked
   * - Handshake
     - acknowledge 66 cycles after each request, lanes 4 to 7 open 121 cycles after the release
   * - Unknowns
     - none in 1,939 samples
   * - Verdict
     - ``PASS x400g: 400G final netlists, 1940 cycles, 1858 s``

With one clamp gate bypassed (``tests/cases/x400g_clamp_bypass.sed`` ties high
the pass input of lane 5's ``sum_valid`` gate) the run fails one cycle after
VDDS goes off:

.. code-block:: text

   ERROR cycle 243: unknown in always-on register top u_link5/pool_sum_valid$_SDFF_PN0_

Not covered: timing (no delays), lanes 4 to 7 joining the pool (they get no
pilot blocks in this run), scan mode, and resets during the handshake. The
SRAM model answers a read and a write of one word with unknowns; 20 such
collisions were reported, all in lanes 5 to 7 while the stand-in scrambled
them, none in lanes 0 to 3.
