Forsterite-EQU design review
============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below is a concrete case that breaks
the plan, its severity, the fix now in the specification, and the bench run or
flow check that covers it. The second part holds the cases found on a second
reading of the plan, and the third the cases found in the RTL once it was laid
out, each against the rule that it broke. Bench runs are named by their
plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - LFSR pilots ``(1+j, 1-j)`` then ``(1+j, -(1+j))`` on one bin leave
       ``C_xx/4 = h_xx + 0.71 |h_xy| e^(j phi)``: the correlation is no
       least-squares estimate.
     - serious
     - Pilot blocks in pairs ``(a, b)``, ``(a, -b)``, LFSRs advanced once per
       pair, ``P`` even (2 to 254), estimate ``C / (2P)``.
     - ``test=channel`` (check ``ls_exact``)
   * - 2
     - 3 dB PDL at 45 degrees: the seed ``g H^H`` leaves -9.5 dB crosstalk
       after every re-seed.
     - serious
     - The lane inverts its model and uses ``D = -M^-1 S M^-1`` for the slope.
     - ``test=channel`` (check ``reseed_inverts``)
   * - 3
     - A linear tilt ``s`` per bin puts lanes 0 and 7 off by ``224 s`` after
       pooling.
     - serious
     - Band model: centre and slope per bin over the reporting lanes, lane
       ``l`` gets its model at its own position.
     - ``test=channel`` (check ``tilt_per_lane``)
   * - 4
     - Configuration set at boot, then 800G, 400G, 800G: lane 4 correlates
       against reset seeds and halves the pooled model.
     - serious
     - Always-on shadows of the lane configuration in the top, replayed
       before the clamps open.
     - ``test=power_400g`` (check ``cfg_survives_power``)
   * - 5
     - Lanes 4 to 7 leave reset during pilot block 2 of 4 and count block 3 as
       block 0.
     - serious
     - ``bin_pstart`` marks a period's first pilot block, a lane correlates
       only from it, summaries carry the period's tag, stale ones are dropped.
     - ``test=power_awkward`` (check ``rejoin_after_period``)
   * - 6
     - After power-on or ``rst_dsp_n`` in 800G, lanes 4 to 7 stay clamped
       because power-up waits for a falling request.
     - serious
     - Reset state ISOLATED, power-up on the level ``up_ok``.
     - ``test=resets`` (check ``dsp_reset_800g``)
   * - 7
     - In 400G, request and ready reset on one clk_pm edge and cross in
       separate synchronizers; clk_dsp sees ready and no request for a cycle
       and starts power-up.
     - serious
     - Request flop without reset, one encoded state (``up_ok``,
       ``down_req``, neither), ``up_ok`` checked again before the clamps open.
     - ``test=pm_handshake`` (check ``pm_reset_handshake``)
   * - 8
     - The error monitor trips in the first block after reset and restores
       unwritten words: X on ``tap_data`` of lanes 0 to 3.
     - serious
     - The sweep writes the working and the last-good taps, and a restore
       needs last-good to be valid.
     - ``test=restore`` (check ``high_error_start``), four-state reset simulation
   * - 9
     - Clock insertion of about 385 ps counted inside the 400 ps tap budget.
     - none
     - No change: port budgets count from the mean clock arrival at the port
       registers.
     - placed timing at SS, tap output slack
   * - 10
     - ``cmd_*`` had two drivers; truncated packets and mid-period changes
       were undefined.
     - moderate
     - The sequencer is the only driver, packets commit at a well-formed
       ``ctl_eop``, lane registers apply at a ``bin_pstart``.
     - ``test=ctl_packets`` (checks ``ctl_malformed``, ``ctl_mid_period``)
   * - 11
     - Slope 12.8 LSB and ``ALPHA_SHIFT`` 4: a 16-bit smoother loses every
       error under 16 LSB.
     - moderate
     - The smoother keeps ``ALPHA_SHIFT`` fraction bits and rounds.
     - ``test=workload``
   * - 12
     - Last-good held blended taps.
     - moderate
     - Last-good takes the working taps of a clean block, one block late.
     - ``test=restore`` (check ``restore_bad_reseed``)
   * - 13
     - Clock gates driven by the active set froze a lane with ``sum_valid``
       high and gave the power-up reset no clock.
     - moderate
     - Lanes 4 to 7 clock enables come from the power state machine.
     - ``test=bringup_config`` (check ``isolate_during_summary``)
   * - 14
     - The clamp enable could open with VDDS off (test-mode override, scan
       shift, synchronous reset before the clock runs).
     - moderate
     - Non-scan flop with an asynchronous set from the reset synchronizer.
     - ``test=resets``, scan shift simulation
   * - 15
     - Pool timeout with ``n`` = 0, and stale summaries.
     - moderate
     - Timeout from the first report (at most 80 cycles), ``n`` = 0 skips
       the period, tags, reporting set captured at the sweep.
     - ``test=stream_errors`` (checks ``pool_timeout``, ``pool_all_stalled``, ``stale_summary``)
   * - 16
     - ``bin_first`` at count 10 with a 10-cycle read-modify-write gives a
       read and a write of one address in one cycle.
     - moderate
     - Drain, drop the partial block, restart at bin 0.
     - ``test=stream_errors`` (check ``stream_first_errors``; the memory model asserts on a collision)
   * - 17
     - ``(2,500 + 1,639) / 0.54`` is 7,664 um2, not 8,100, and the old lane
       outline was off the site and row grid.
     - moderate
     - Outline derived from the first synthesis and snapped to the grid.
     - floorplan target check in CI
   * - 18
     - A lane IR share of 0.6% cannot absorb one SRAM's via drop.
     - moderate
     - Lane 0.8%, top 1.6%, dense M5/M6 straps and multi-cut vias over the
       macro columns.
     - sign-off IR at both levels
   * - 19
     - The kit's SRAM Liberty gives about 5.5 mW at 1 GHz, and the sign-off's
       macro power only adds to it.
     - moderate
     - A build-time Liberty copy without power tables, plus 3.0 mW per SRAM.
     - sign-off power, per-instance table
   * - 20
     - Loop latency was measured from the last lane, with no bound on the
       timeout.
     - minor
     - Measured from the earliest active lane, skew bound 32 cycles, timeout
       at most 80 cycles so that the timeout path stays within 256.
     - ``test=workload`` (``FIGURE loop_cycles``), ``test=loop_timeout``
       (``FIGURE loop_cycles_timeout``)
   * - 21
     - A new model overwrote the model register mid-blend.
     - minor
     - Shadow register taken whole after beat 3, the blend restarts.
     - unit bench ``equ_reseed_tb`` (a new model during a blend)
   * - 22
     - Accumulator widths and ``P`` = 0 were open.
     - minor
     - 24-bit ``C``, 30-bit ``S0``, 35-bit ``S1``, ``P`` even 2 to 254.
     - unit bench ``equ_corr_tb`` (``P`` = 254 at full scale)
   * - 23
     - The lane's south pin window overlapped the keep-out's shadow by 1.24 um.
     - minor
     - Window recomputed from the outline.
     - floorplan target check in CI

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - ``BETA_SHIFT`` 0 and a wrong model above the floor re-seed all 64 bins
       in block ``n``. Block ``n`` passes on older taps, so the bad taps are
       copied to last-good in block ``n + 1``, and the restore after the
       first failing block reloads them.
     - serious
     - A block is clean only if neither it nor the block before it was
       blended, restored or swept. Last-good copies only after a clean block.
     - ``test=restore`` (check ``restore_bad_reseed``)
   * - 25
     - With a slope of 4 LSB per bin the switch to 400G moves the centroid
       from 3.5 to 1.5, and the smoothed centre of every lane is 448 LSB
       wrong for many periods. One lane lost by a timeout moves it too.
     - serious
     - Each period's centre is moved to index 3.5 before smoothing, and lane
       ``l`` gets ``M_l = Mc + Ms (2l - 7)`` for every reporting set.
     - ``test=power_400g`` (check ``centres_400g``)
   * - 26
     - Lane 3 reports period ``T`` after the timeout with the tag ``T + 1``
       that it has already received, and is pooled alone as period ``T + 1``.
       The tag also had no wires.
     - serious
     - The lane latches the tag at ``bin_pstart`` and returns it on
       ``sum_tag``. A period must start at least 256 cycles after the last
       pilot bin of the previous one.
     - ``test=stream_errors`` (check ``stale_summary``)
   * - 27
     - On return to 800G the equalizer holds bin 0 of lane 4 while the clamp
       shows ``bin_ready`` low. The lane sees valid and ready, takes bin 0,
       then sees ``bin_first`` again and updates tap 0 repeatedly.
     - serious
     - ``bin_valid`` into lanes 4 to 7 is gated by the same clamp enable.
     - ``test=power_400g`` (check ``clamp_valid_once``)
   * - 28
     - Scan shift loads pattern data into the power state machine, and the
       clamp enable closes the clamps over the scan outputs of lanes 4 to 7.
     - serious
     - The clamp enable holds its value while ``test_mode`` is 1. The
       asynchronous set stays.
     - unit bench ``equ_pm_hs_tb`` (test-mode hold); the top's scan shift simulation has not run yet
   * - 29
     - Start in 800G: clk_dsp waits in ISOLATED with ready set while clk_pm
       is in reset. When clk_pm leaves reset, ``pm_iso_ack`` rises with no
       request.
     - serious
     - The acknowledge is set only after ISOLATED has seen ``down_req`` and
       clears on leaving ISOLATED. ``down_req`` during bring-up returns to
       ISOLATED.
     - ``test=pm_handshake`` (check ``pm_reset_handshake``), unit bench ``equ_pm_hs_tb``
   * - 30
     - With one clamp enable for all of lanes 4 to 7, the enable and the
       pool's store hold each cross the die in the cycle in which they act;
       the top missed placed timing by 310 ps. Copies of the decisions must
       not drift apart, or a group of clamps opens while another is closed.
     - moderate
     - Eight clamp-enable copies beside their gates, fed by registered state
       flags and the busy bits; a copy of the store hold beside each lane's
       store (plan, power intent and top units).
     - unit benches ``equ_pm_hs_tb`` (each cycle against the power state)
       and ``equ_pool_tb`` (each hold against the sweep decision);
       ``test=stream_errors`` (check ``pool_sweep_hold``); every
       ``rst_dsp_n`` in the top bench checks that lanes 4 to 7 are clamped
       at once
   * - 31
     - The north clamp copies lag the south ones by a cycle. Were a lane's
       clock to stop in the cycle in which its north clamps close, a bin
       passed in that cycle would be lost.
     - moderate
     - The north copies stop the bins from the second cycle of DRAIN and
       pass the taps until the first cycle of ISOLATED, and DRAIN lasts
       until the tap of every bin taken has left, so no bin passes in CLAMP
       and the lanes keep their clock until after CLAMP.
     - ``test=power_400g`` (check ``clamp_valid_once``), ``test=power_awkward``

Cases in the laid-out RTL
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - Lane 3 drops a period and the pool sweeps on its timeout: the first
       re-seeded tap leaves 261 cycles after the last pilot bin at the reset
       value of ``POOL_TIMEOUT`` (96), and about 293 at 128, against the
       loop latency of 256.
     - serious
     - ``POOL_TIMEOUT`` is 80 after reset and at most 80.
     - ``test=loop_timeout`` (checks ``loop_timeout``,
       ``loop_timeout_largest``, ``FIGURE loop_cycles_timeout``)
   * - 33
     - Lane 7 ends its first period 12 to 24 cycles after the others. Its
       summary reaches the pool during the sweep, it joins, and it receives
       the model of a sweep that did not pool it.
     - moderate
     - The ``MODEL`` beats go to the active set of the cycle in which ``R``
       is captured.
     - ``test=late_join`` (checks ``late_join_no_model``,
       ``late_join_pooled``), unit bench ``equ_pool_tb``
   * - 34
     - The channel moves away from last-good. Every failing block, the
       restore blocks among them, calls a restore and each restore block
       cancels the blend, so no re-seed reaches the taps again.
     - serious
     - Only a steady block that fails calls a restore, and a blended bin is
       never restored or cancelled.
     - ``test=restore_lockout`` (checks ``reseed_after_restores``,
       ``restore_leaves_lockout``), ``test=restore`` (check
       ``restore_bad_reseed``)
   * - 35
     - At a switch to 400G, lanes 4 to 7 take bins up to their last clock
       edge, and the last 3 or 4 bins of each never give a tap.
     - serious
     - The north copies stop the bins from the second cycle of DRAIN, and
       DRAIN lasts until the tap of every bin taken has left.
     - ``test=isolate_streaming`` (check ``isolate_streaming_taps``), unit
       bench ``equ_pm_hs_tb``
   * - 36
     - The UPF's isolation control ``clamp_pass`` is in no netlist, so the
       isolation of lanes 4 to 7 cannot be checked or implemented from it.
     - moderate
     - One strategy per group of clamp gates, each with its own control as
       the final netlist names it.
     - ``make upf-check`` and ``make upf-check-cases``
