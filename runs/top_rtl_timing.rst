Top placement: three long paths and their RTL changes
=====================================================

The top's first placement (commit ``6885b35``) missed the 1 ns clock at SS by
310 ps in ``func800`` and 231 ps in ``func400``. Its paths fell into three
groups, each a decision that crossed the die twice in one cycle:

1. The clamp enable, one flop in the strip, drove all 820 clamp gates of
   lanes 4 to 7, north and south, and from the north gates the ``tap_*``
   ports, with their 400 ps output budget (384 endpoints, -310 ps).
2. ``POOL_TIMEOUT`` went from the decoder through the timer comparison to the
   sweep start, and from there to the write enables of all eight report
   stores across the strip (1,242 endpoints, -150 ps).
3. The sequencer's beat number selected the model beat, formed the slope's
   odd multiples and each lane's sum in one cycle (147 endpoints, -178 ps).

Changes
-------

- Clamp enable: eight copies (``equ_clamp_en``), one beside each group of
  gates. The power state machine gives two registered flags, ACTIVE and
  DRAIN, and each copy reads the summary busy bits itself. The north copies
  take their inputs through one register, so they open and close one cycle
  after the south ones; the plan's power intent shows why no transfer can
  see that. The copies get a reset synchronizer of their own, since the
  release of the top's reset, with its thousands of loads, reached the north
  copies 190 ps late.
- Pool: the timer comparison is registered from the next values of the
  timer and of ``POOL_TIMEOUT`` (the decoder gives the register's next
  value), and each lane's report store takes its hold from a copy of the
  sweep decision beside it (``equ_pool_hold``). The timer's start reads the
  count without the hold, which is the same whenever the timer stands at 0.
- Serving a model beat takes two stages, started from the sequencer's next
  beat number, so ``model_beats`` still shows the beat one cycle after the
  sequencer names it.

Each change keeps the values at the ports; the unit benches check the copies
against the decisions that they stand for, and the top bench and its mutants
pass. The top bench gained a run step in which seven lanes report during a
timeout sweep (``pool_sweep_hold``).

The place stage of the top now also repairs setup on the ideal clock, since
the placer's sizing leaves the global signals far from the needed drive.

Results
-------

Placement at SS, ideal clock, from ``make top-place``:

.. list-table::
   :header-rows: 1

   * - Run
     - ``func800`` WNS / TNS (ps)
     - ``func400`` WNS / TNS (ps)
   * - First placement (``6885b35``)
     - -310.1 / -139,982
     - -231 / n/a
   * - Copies of the clamp enable and the store hold, registered timeout, two
       serve stages; no setup repair
     - -312.3 / -177,248
     - -312.3 / -177,218
   * - The same with setup repair in the place stage
     - -243.6 / -1,009
     - -243.6 / -979
   * - Registered state flags for the clamp enables
     - -186.7 / -803 (reset release to the north copies)
     - -186.7 / -667
   * - North copies one register later, own reset synchronizer
     - -8.5 / -13.5
     - -8.5 / -13.5
