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

The sign-off
------------

The lane's sign-off passed with ``--record`` (28 checks) and then with
``--release`` (29, record among them) on the final bench. The top's
sign-off with ``--record`` failed two checks:

.. code-block:: text

   fail setup/func800/SS: -0.021397 ns (at least 0), u_pm_hs/clamp_open_active$_SDFF_PN0_/QN to u_pool/g_lane[0].slot[178]$_DFFE_PP_/D; 50 of 13338 endpoints miss, by 0.4131 ns in all
   fail slew/func800/TT: 83.793 ps (at most 60), u_clamp_en4_north/clamp_on$_DFFE_PN1N_/CLK; 8 of 6056 pins over
   SIGNOFF FAIL equ_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The setup paths start at ``u_pm_hs/clamp_open_active`` on ``clkbuf_leaf_142``,
behind two clock slew buffers of the tree stage (launch at 649.7 ps), and end
at report store registers on leaves near 525.6 ps, so about 124 ps of skew
works against them. The flow's extraction read them at +5.1 ps, so the ECO
left them. The slew misses are all on the north copies' branch, which the
12 flops now load. Both are open. The project's own checks on the same
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, lane and top
     - PASS (4 and 37 chains)
   * - four-state reset, lane and top
     - PASS, no unknown in 500 cycles
   * - 400G simulation
     - PASS, 1,940 cycles
   * - SLVT share and utilization
     - PASS: lane 23.4% and 55.7%, top 16.8%
   * - UPF names (``make upf-check``), bad inputs
     - PASS, 12 strategies; both cases fail as they must
   * - flat timing
     - FAIL in 2 of 6 runs: SS setup -21.4 ps in func800 and func400, FF hold
       +2.5 ps in every mode
   * - clock slew
     - FAIL in 9 of 9 runs, 3 / 8 / 10 pins over at SS / TT / FF, all on the
       north copies' branch
   * - IR of both levels at 1.25 times peak
     - not run: its first run started before the top's sign-off report
       existed and stopped on the missing file
   * - hand-off views
     - not run on this layout

Against release 1.1 (``54a328f``), from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This layout
   * - top cells (``make vt-util``)
     - 43,893
     - 40,703
   * - top cell area (um2)
     - 5,974.0
     - 5,748.6
   * - top setup at SS / hold at FF (ps)
     - +2.0 / +7.0
     - -21.4 / +2.5
   * - top port skew (ps)
     - 46.2
     - 33.7
   * - power on the workload at TT (mW)
     - 356.0
     - 357.4
   * - lane setup / hold (ps)
     - +8.3 / +5.6
     - +14.1 / +4.7

The ECO of ``c2a812a`` repaired both (``top_clock_eco.rst``).
