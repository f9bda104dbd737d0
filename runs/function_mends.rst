Function mends and the layout that carries them
===============================================

Four faults of the RTL and one of the UPF were mended together, and both
levels were laid out again from an empty build at the commits below. Each
fault broke a rule of the requirements or of the interface:

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test (fails before the mend)
     - Before / after
   * - A sweep on the pool's timeout took the loop over 256 cycles.
     - ``POOL_TIMEOUT`` 80 after reset and at most 80 (``873334e``).
     - ``loop_timeout``
     - 260 cycles at the reset value and 292 at 255 (taken as 128) /
       244 at every value
   * - A lane that joined during a sweep got that sweep's model.
     - The ``MODEL`` beats go to the active set of the cycle that
       captures ``R`` (``873334e``).
     - ``late_join``
     - lane 7 blended the model of a sweep that did not pool it / no model
   * - Restores locked every re-seed out once last-good no longer fitted
       the channel.
     - Only a steady block that fails calls a restore, and a blend is never
       cancelled or restored (``873334e``).
     - ``restore_lockout``
     - no seed tap in blocks 13 to 22 / the seed from block 14 on, one
       restore after a forced failing block
   * - Lanes 4 to 7 took bins up to their last clock edge at a switch to
       400G, and 3 or 4 bins of each gave no tap.
     - The north copies stop the bins from the second cycle of DRAIN, and
       DRAIN lasts at least 24 cycles, until every tap has left
       (``873334e``).
     - ``isolate_streaming``
     - ``lane 4 bin 30: no tap`` / every bin taken gave its tap, 260 of them
       after the request
   * - The UPF named an isolation control, ``clamp_pass``, that no netlist
       has.
     - Three strategies per switched lane, each with its own control as the
       final netlist names it (``04f7235``).
     - ``make upf-check``, ``make upf-check-cases``
     - no check / every name resolves in the final netlist

The interface, the plan and the design review state the new rules
(``61fae8f``, ``3585188``, ``3911e6b``). The bench's first check of the new
power handshake text, that ``tap_data`` holds the last tap until the clamps
close, failed on the mended RTL: the lane's tap register follows its idle
pipeline. The sentence was wrong, and now says that ``tap_data`` carries no
tap then. ``isolate_tap_hold`` checks what a user can see of it at the
ports.

The bench
---------

The sign-off tool runs at most twelve bench runs a level, so ``+test=``
takes a comma list, each test from its own power-on, and the new tests ride
in existing runs. ``lone_pstart`` (blocks with ``bin_pstart`` but no
``bin_pilot``) was added for a lane mutant that survived, and a zero start
of the resets run for a top mutant. Results of ``signoff run --only
lock,design,bench,coverage,mutants`` on the final bench (``0d0a829``):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Mutants caught, all / control
     - Survivors
   * - ``equ_top``
     - 12 of 12 pass
     - 27 of 30 / 20 of 20
     - 6 (a clamp pass bit of ``sum_data``), 17 (an SRAM read clock phase),
       24 (``e4_valid`` stuck at 1 in lane 0), each in ``signoff/pending``
   * - ``equ_lane``
     - 12 of 12 pass
     - 29 of 30 / 19 of 20
     - 26 (the re-seed's step compare), 91 (the ``SEED_A`` apply)

The loop latency on the timeout path is 244 cycles at ``POOL_TIMEOUT`` 80
(``FIGURE loop_cycles_timeout``), and 194 cycles with every lane reporting.

The layout runs
---------------

The build started empty on this machine. ``make -j4 signoff JOBS=12
SIGNOFF_FLAGS="--release --record"`` built the lane, but its sign-off
stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off runs were therefore made by hand, with ``--record`` first.
The lane's stages took 65 minutes (``build/stage_times.txt``), and its
sign-off with ``--record`` passed (28 checks, setup +14.1 ps at SS and hold
+4.7 ps at FF).

The top's first tree stage went wrong. The north copies no longer read the
busy bits, so their input register lines (two scan flops each) kept few
loads in the south, and the placer put all eight flops beside the north
copies, 280 um above every other register. On the main and the east trees
they drew H-tree branches up the die:

.. code-block:: text

   clock_slew_repair: round 1, 54 nets with buffer, gate or register clock inputs over 82.3 ps at SS or 44.3 ps at FF, worst 752.6 / 753.6 ps
   cts: 0 root delay buffers taken off and 0 added; west registers' mean 970.7 ps, lanes' registers 718.2 ps at SS (insertion 253.9 ps)
   cts before repair: setup at SS WNS -1113.9 ps TNS -1059818.9 ps, hold at FF WNS -668.2 ps TNS -456213.3 ps

No root delay buffer was taken off because a wire repeater of the builder
stood between them and the root, where the walk stopped; it now passes over
such repeaters (``5886889``). Placing the line registers with the south
clamp gates cured the trees but put the die-high wire into ``bin_ready``'s
port budget: -23.6 ps at placement and -137.6 ps after the tree stage's
repair, on ``bin_ready[7]``. They now go with the north clamp gates and onto
the north copies' clock branch, all 12 flops of the four copies
(``20837f9``):

.. code-block:: text

   cts: 0 root delay buffers taken off and 1 added; west registers' mean 582.0 ps, lanes' registers 578.4 ps at SS (insertion 253.9 ps)
   cts: north copies at 579.1 ps (SS) and 378.5 ps (FF) after 4 delay buffers; registers' mean 580.7 ps and 353.0 ps
   cts: setup at SS WNS 9.0 ps TNS 0.0 ps, hold at FF WNS 6.2 ps TNS 0.0 ps

The route stage then stopped twice with ``EST-0104 inconsistent parasitics
state`` in ``repair_design``, after the east balance had made a delay
buffer in the database, the first it ever needed there. Routing that
buffer's nets in an incremental route first did not help, so the route
stage now only reports the two means and the ECO balances them
(``340c0af``):

.. code-block:: text

   route: east registers' mean 577.3 ps, west registers' 597.1 ps at SS
   global route repaired: setup at SS WNS -29.9 ps TNS -2004.0 ps, hold at FF WNS 4.5 ps TNS 0.0 ps
   east: eco: east registers' mean 566.5 ps (SS) and 351.0 ps (FF), west registers' 564.2 ps and 343.8 ps, 1 delay buffers added, 0 taken off
   eco after: setup at SS WNS 7.3 ps TNS 0.0 ps, hold at FF WNS 2.4 ps TNS 0.0 ps
   eco2 after: setup at SS WNS 5.1 ps TNS 0.0 ps, hold at FF WNS 2.5 ps TNS 0.0 ps

The detailed route ended with 0 violations (36 minutes) and each ECO round's
route with 0 as well. The ECO's clock slew repair added one buffer on the
north copies' branch, whose 12 loads were over the FF limit (53.6 ps
against 46.6 ps at ``u_clamp_en7_north``).
