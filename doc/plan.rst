Forsterite-EQU plan
===================

Forsterite-EQU keeps the 2x2 frequency-domain equalizers of eight subcarriers
converged. Each subcarrier has its own lane. A lane updates its taps by LMS on
every bin, correlates pilot blocks into least-squares Jones estimates, and
folds them into a mean and a slope per Jones element at the end of each
estimate period. The top pools those summaries over the active lanes, moves
the pooled centre to the middle of the band, smooths the model over periods,
and sends each lane the model at its own position in the band. The lane then
inverts the model, builds seed taps for every bin and blends them into its
working taps. Lanes 4 to 7 sit on the switched rail VDDS and are clamped while
it is off (400G mode).

The ports, registers, commands and number formats are in the interface
document. This document gives the structure, the pipelines, the floorplan and
the budgets.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Modes
   * - top
     - ``equ_top``
     - 1
     - ``func800``, ``func400``, ``shift``
   * - lane partition
     - ``equ_lane``
     - ``u_lane0`` to ``u_lane7``
     - ``func``, ``shift``

``clk_dsp`` runs at 1.0 GHz in ``func800``, ``func400`` and ``func``, and at
100 MHz in ``shift``. ``clk_pm`` runs at 100 MHz and is asynchronous to
``clk_dsp``. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Every
register uses a synchronous reset, except the three reset synchronizers and
the copies of the clamp enable, because no ASAP7 scan flop has an
asynchronous reset.

Lane units
----------

Cycle ``t`` is the cycle in which a bin is accepted at the lane's port
(``bin_valid`` and ``bin_ready`` both 1). Stage ``t + n`` is ``n`` cycles
later. The units exchange these signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Stage
     - Meaning
   * - ``acc_valid``, ``acc_bin[5:0]``, ``acc_x[39:0]``, ``acc_e[39:0]``
     - ingress to all
     - ``t + 2``
     - A processed bin and its number.
   * - ``acc_pilot``, ``acc_pstart``
     - ingress to corr, ctrl
     - ``t + 2``
     - Flags of the bin's block (valid on every bin of the block).
   * - ``blk_drop``
     - ingress to corr, ctrl, grad
     - one cycle
     - The current block was cut short by an early ``bin_first``. It is
       asserted before the first bin of the new block reaches stage ``t + 2``.
   * - ``init_busy``
     - grad to ingress
     - level
     - The tap initialization sweep is running.
   * - ``seed_valid``, ``seed_tap[127:0]``
     - reseed to grad, ctrl
     - ``t + 5``
     - The bin is blended, and its seed taps.
   * - ``bin_restore``, ``bin_copy``
     - ctrl to grad
     - ``t + 5``
     - The bin is restored (a bin of a restore block that the re-seed does
       not blend), or is in a copy block.
   * - ``model_valid``, ``model_beat[1:0]``, ``model_data[63:0]``
     - ctrl to reseed
     - one cycle
     - A ``MODEL`` command.
   * - ``cfg_*``
     - ctrl to all
     - level
     - Active lane registers. They change in the cycle after the
       ``acc_valid`` of the bin 0 that applies them.
   * - ``tag_next[1:0]``
     - ctrl to corr
     - level
     - Last tag received by ``TAG``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Pipeline
   * - ingress
     - ``equ_ingress``
     - Input register at ``t + 1``. Bin count checked against ``bin_first``,
       the block's flags latched at bin 0, the drain after an early
       ``bin_first``, the pacing of ``GRAD_MULTS`` = 2, and ``bin_ready`` from a
       register. Output register at ``t + 2``.
   * - gradient array
     - ``equ_grad``, ``equ_cmul``
     - SRAM read of the working and the last-good taps at ``t + 2``, read data
       registered at ``t + 4``. Products ``e_i conj(x_j)`` in ``GRAD_MULTS``
       complex multipliers at ``t + 2`` to ``t + 4`` (with two multipliers
       the four products take two cycles), scaled and subtracted at ``t + 5``,
       blend or restore at ``t + 6``, saturated and written back at ``t + 7``,
       tap register at ``t + 8``. The last-good copy writes the read data of
       the same bin at ``t + 5``. The 64-cycle initialization sweep after reset
       writes both pairs.
   * - pilot correlator
     - ``equ_pilot_corr``
     - Period and pilot-block count, pilot LFSRs, and the read-accumulate-write
       of the three correlation SRAMs (read at ``t + 2``, write at ``t + 5``).
       In the last pilot block each final ``C(k)`` goes to the reducer.
   * - reducer
     - ``equ_reducer``
     - Folds ``S0`` and ``S1`` for 8 values per bin, then scales the 16 values
       with one multiplier and sends the four summary beats. Computes ``rm``
       and ``rs`` with a serial divider whenever ``P`` changes.
   * - re-seed
     - ``equ_reseed``
     - Shadow model, then a sequencer with one complex multiplier and a
       serial divider for the inverse and its slope (``RESEED_LATENCY`` = 96
       cycles), then a per-bin seed builder (8 multiplications of ``d`` by
       ``2k - 63``) from ``acc_valid`` at ``t + 2`` to ``seed_tap`` at ``t + 5``,
       and the 64-bin blend count.
   * - control
     - ``equ_lane_ctrl``
     - Command decode, shadow and active registers, apply at ``bin_pstart``,
       tag, error-energy monitor and the clean, copy and restore decisions.

The lane's memories are seven ``fakeregfile_64x64`` macros behind the
wrapper ``equ_sram_64x64`` (64 words of 64 bits, one read and one write port,
one read cycle of latency):

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents (word ``k`` = bin ``k``)
     - Writer, reader
   * - ``u_work_lo``, ``u_work_hi``
     - Working taps ``{wxx, wxy}``, ``{wyx, wyy}``
     - gradient array, gradient array
   * - ``u_good_lo``, ``u_good_hi``
     - Last-good taps, same layout
     - gradient array (copy and sweep), gradient array (restore)
   * - ``u_corr0``, ``u_corr1``, ``u_corr2``
     - ``{C_xa, C_xb, C_ya, C_yb}`` (re then im, 24 bits each), bits 63:0,
       127:64 and 191:128 of the 192-bit word
     - pilot correlator, pilot correlator

Each memory has one writer and one reader. A read and a write of one address
never meet in one cycle, because an address recurs only 64 processed bins
later and an early ``bin_first`` drains the pipeline first.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - lane links
     - ``equ_lane_link`` (8)
     - One register stage on ``sum_*`` and ``cmd_*`` under each lane.
   * - pool and smoother
     - ``equ_pool``
     - Active set, period tag, reports, sweep, band fit, smoother, and the
       lanes' model beats. The sweep decision reads a registered timeout flag,
       compared one cycle ahead from the next values of the timer and of
       ``POOL_TIMEOUT``. A model beat is served in two stages (select and odd
       multiples of the slope, then each lane's sum and saturation), started
       from the sequencer's next beat number.
   * - sequencer
     - ``equ_seq``
     - The only driver of ``cmd_*``: model beats and tags first, then
       configuration writes and ``APPLY`` from the queue, and the replay of the
       lane configuration to lanes 4 to 7 during bring-up.
   * - configuration decoder
     - ``equ_ctl_decode``
     - Packet framing, length and check word, commit at ``ctl_eop``, top
       registers and the lane-configuration shadows.
   * - power handshake
     - ``equ_pm_hs``
     - clk_pm registers and encoded state, synchronizers both ways, and the
       clk_dsp state machine of lanes 4 to 7.
   * - clamps
     - ``equ_clamp``, ``equ_clamp_en`` (8)
     - Kit AND gates on every output of lanes 4 to 7 and on their
       ``bin_valid``, in always-on rows north and south of the lanes, one
       copy of the clamp enable beside each of the eight groups of gates, and
       the copies' own reset synchronizer.
   * - clock gates
     - ``equ_clock_gate``
     - One kit ICG per lane, an ICGx5, placed under the lane's clock pin as
       the last stage of the tree. Lanes 4 to 7 are enabled by the power
       state machine, lanes 0 to 3 by a register that is 1 from reset on.
   * - synchronizers
     - ``equ_sync``, ``equ_reset_sync``
     - Two-stage synchronizers of the handshake, and the reset synchronizers.

Resets
------

Each reset clears its own domain only. The interface document states what the
ports show during and after each reset. The minimum lengths come from the
longest chain that each reset must clear:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_dsp_n``
     - 16 ``clk_dsp`` cycles and 4 ``clk_pm`` cycles
     - Two cycles through the reset synchronizer and one through each lane's
       reset register bring the reset to every lane, and one edge with reset
       asserted clears every synchronous register. The clk_pm side holds
       ``pm_iso_ack`` while the ready flag of clk_dsp is low, and needs the
       low flag through two synchronizer stages and two equal samples, which
       is 4 ``clk_pm`` cycles. 16 cycles also cover the lane reset length of 8
       with the margin of the bring-up counter.
   * - ``rst_pm_n``
     - 16 ``clk_pm`` cycles
     - Two synchronizer stages, the encoded state register, the two stages of
       the returning status and the two-sample filter of ``pm_iso_ack`` are
       seven cycles. The rest is margin for the power controller's own reset.
   * - lane ``rst_n``
     - 8 ``clk_dsp`` cycles
     - One edge clears the lane. The tap initialization sweep and the ingress's
       hold of ``bin_ready`` start when it is released, so the length only has
       to cover the lane's input register stage and the clock gate's enable.

The bench applies every reset at exactly these lengths, alone and together,
in mid-traffic and in each cycle of a power handshake.

Power intent
------------

The block has two supplies and one ground. VDD feeds the top and lanes 0 to
3, VDDS feeds lanes 4 to 7 and is switched by the board, and VSS is common.
There are no power switches and no level shifters, because both rails are at
the same voltage and the switch is off chip. Isolation uses the RTL's own
clamps: kit AND gates in always-on rows next to the lanes' pins, outside
region R. They hold every output of lanes 4 to 7 at 0, and also gate each
switched lane's ``bin_valid``, so that the lane and the equalizer see the same
transfers while the clamps are closed.

The clamp enable is kept in eight copies (``equ_clamp_en``), one beside each
group of gates: north of each switched lane (``bin_ready``, ``tap_*`` and
``bin_valid``) and south of it (``sum_*`` and ``scan_out``). The state machine
of ``equ_pm_hs`` gives two registered flags, ACTIVE and DRAIN. A south copy
reads the summary busy bits (link, pool and the lane's ``sum_valid``) itself
and passes in the cycle after the state was ACTIVE, or DRAIN with a summary
beat in flight: it opens in the second cycle of ACTIVE and closes in the
cycle in which the state enters CLAMP. A north copy lies a die height from
the state machine and takes the flags through one register. It passes the
taps in the cycle after that register saw ACTIVE or DRAIN, so it opens in the
third cycle of ACTIVE and closes in the first cycle of ISOLATED. Its second
output passes the bins (``bin_valid`` and ``bin_ready``) only while the
register still sees ACTIVE, so no bin is taken from the second cycle of
DRAIN on. DRAIN lasts at least 24 cycles, longer than the 2 cycles of the
bins' lag plus the 20 cycles from a bin to its tap (a held bin), so every
bin taken gives its tap before the taps close. The lanes keep their clock
and leave reset only after CLAMP.

Every copy is set asynchronously by a clk_dsp reset synchronizer of its own
(``u_rst_clamp``), so the clamps are closed from power-on and through every
reset of clk_dsp. It may release one cycle apart from the top's reset; the
state is ISOLATED then, so the clamps stay closed either way. No copy is a
scan flop, and each keeps its value while ``test_mode`` is 1, so scan shift
and capture never open or close the clamps. Scan test therefore runs with
VDDS on and the lanes brought up before ``test_mode`` rises.

Handshake sequence
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State (clk_dsp)
     - Clamps
     - Lanes 4 to 7
     - Next
   * - ISOLATED
     - closed
     - reset, clock stopped
     - bring-up on ``up_ok``
   * - UP_RESET
     - closed
     - reset, clock running, 16 cycles
     - sweep wait
   * - UP_SWEEP
     - closed
     - running the 64-cycle sweep
     - replay
   * - UP_REPLAY
     - closed
     - receive CFG 0 to 7, APPLY and TAG
     - check
   * - UP_CHECK
     - closed
     - idle
     - ACTIVE if ``up_ok``, else ISOLATED
   * - ACTIVE
     - open
     - streaming, join at their first summary
     - drain on ``down_req``
   * - DRAIN
     - open, bins closed from its second cycle
     - out of the active set, no commands, no bins; taps of the bins taken
       leave
     - close after 24 cycles, once no summary beat is in flight
   * - CLAMP
     - closed
     - clock stops, then reset
     - ISOLATED

``down_req`` in any bring-up state returns to ISOLATED with the clamps
closed. The acknowledge flag is set once ISOLATED has seen ``down_req`` and
clears when ISOLATED is left, so ``pm_iso_ack`` never rises without a request.

Floorplan
---------

The data enters and leaves at the north edge, where the equalizer abuts, so
the eight lanes stand in one row along it with lane 0 at the west. The top's
own logic is a strip along the south edge, under the lanes, because every
lane's summary and model buses meet there. The control stream and the power
controller enter at the west end of the strip. The pool and the sequencer are
placed near the middle of the strip, next to the VDD/VDDS boundary.

Sizes
~~~~~

The lane core holds its cells at 54% utilization. With the lane's cell area
``a`` (after synthesis, plus the scan swap and about 2,000 SRAM hold buffers)
and the seven macros of 234.08 um2 each, the core area is
``A = (a + 1,638.6) / 0.54``. The top die is ``W = 8w + 80`` wide (eight
lanes, seven 10 um channels and 5 um to each side edge) and ``H = h + 54``
high (lane row, 10 um north and south channels, 34 um strip), with
``W = 1.8 H``. From ``w h = A``:

``4.444 w^2 - 9.556 w - A = 0``

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Lane cell area ``a`` (60,264 cells after synthesis)
     - 7,916.3 um2
   * - Lane core ``A``
     - 17,694 um2
   * - Lane outline (1,189 sites by 1,022 rows plus one row at each end)
     - 64.206 x 276.480 um
   * - Top die
     - 594.702 x 331.020 um (aspect 1.797)
   * - Lane row
     - ``y`` = 44.280 to 320.760 um, lanes at ``x`` = 5.184 + 74.304 ``l`` um

Every outline is snapped to the 0.054 um site and the 0.270 um row. Each
lane's ``x`` is a multiple of 0.432 um, the least common multiple of the site
and the 0.048 um M5 pitch, so that the lane's M5 pins lie on the top's M5
tracks; the channels come out at 10.098 um. The
outlines become fixed at RTL freeze.

The RTL was first frozen at commit ``97d7cb2``, after the first full pass
through routing, and is frozen at commit ``d303df8``, after two changes to
the top that the first routed sign-off called for and that keep the
behaviour: the power state register keeps its written encoding, and the
pool's shift registers are packed arrays, so that the netlist's registers
match the RTL's. The frozen outlines are the lane's 64.206 x 276.480 um and
the top die's 594.702 x 331.020 um.

Lane
~~~~

The seven macros stand in two columns on the lane's west and east edges. The
four tap memories sit in the northern third, next to the bin and tap pins,
and the three correlation memories in the middle. The macros' pins are on
their left edge, so the west column is mirrored (MY) and both columns face
the lane's centre. ``bin_*`` and ``tap_*`` pins are on the north edge, and
``clk_dsp``, ``rst_n``, ``sum_*``, ``cmd_*`` and ``scan_*`` on the south edge.
Every pin lies at least 10 um from the lane's side edges, because lanes 4 and
5 stand over the keep-out K next to their shared channel and one layout
serves all eight lanes. The lane routes signals on M1 to M6, with its supply
pins on M6.

Top
~~~

Region R (VDDS) runs from the middle of the lane 3/4 channel to the east
edge, and from 6 um below the lane row to the lane row's north edge. It
contains lanes 4 to 7 and the channels between them, and no top-level cell
is placed in it. The keep-out K for the voltage monitor is 30 x 30 um,
centred under the lane 4/5 channel with its top 2 um below the lane row. It is
a hard placement blockage and a routing blockage on M1 to M7, and R's south
boundary crosses it (4 um inside R, 26 um outside), so both grids reach it.
The clamps of lanes 4 to 7 sit in always-on rows just below R. The top routes
signals on M1 to M7. M8 (horizontal) and M9 (vertical) carry only power,
over the whole die, stacked down to the lanes' M6 pins, with VDDS straps only
over R and VSS one net.

The top's grid is sized by the lanes, which draw about 4.6 W/mm2. M8 and
M9 are no better than M5 per square, so their straps are 1.8 um wide, just
under the 2 um maximum. M9 straps take turns between the supply and VSS every
3 um (30% of the layer for each net). M8 straps lie midway between two M6
strap pairs (the lanes' M6 pins over a lane, the top's M6 straps elsewhere),
one every 5.4 um, the supply and VSS taking turns, because a via stack from
M5 or M6 up to M8 or M9 cannot pass an M8 or M6 strap of the other net. Every
crossing of an M9 strap with a lane pin, and of an M8 strap with a top M5
strap, then has its stack. Cells are kept out of the last 1.5 um below the
lane row wherever an M5 strap is cut short for a lane pin, since the rails
there would reach the next strap only over M1 and M2. K's blockage removes
the M5 strap pair that would stand on its west edge, so one more pair stands
just outside that edge. Without it the cells within 5.3 um of K were fed
over the rails from one side, and the sign-off found the top's worst VSS
drop there.

Bumps lie on a 50 um grid, 12 columns by 7 rows, VSS alternating with the
supply, VDDS only over R. The top row lies on the north channel's centre line
and the bottom row in the strip, so that the always-on cells above and below R
have VDD and VSS bumps of their own. Each bump lands on a 25 um pad (half the
pitch), and every M9 strap of its net under the pad is a feed point for the IR
analysis.

Every port that switches has a buffer of its own beside its pin, so that no
lane pin or clamp gate meets a port directly. The west pins (control stream,
power handshake, ``clk_pm`` and the resets) stand beside the strip, and the handshake's clk_pm registers with clk_pm's
reset synchronizer sit in a small region at the strip's west end, so that
clk_pm's tree stays short. The four north clamp-enable copies are off the
clk_dsp tree: a buffer chain from the clock port up the always-on half of
the lane 3/4 channel and along the north channel clocks them, with delay
buffers at its foot that bring them to the registers' mean arrival, set on
the placement's estimate by the tree stage and again by the ECO on the
extracted wires. The chain's last net spans the four copies (about 170 um),
so the ECO puts a buffer at each copy's three flops and one between each
pair of copies, which keeps every pin of the branch within the clock slew
limit. The
top's M5 straps stop 1.5 um short of the lane row where a lane's south pin
on M5 stands within 0.3 um of them, and the via stacks from M5 to M8 and
from the lanes' M6 pins to M9 have at most four rows or columns of cuts, so
that no M6 or M7 pad is wider than 640 nm.

Each lane clock pin is driven by its lane's clock gate, an ICGx5 placed
right under the pin. The lane's timing views are written for a clock edge of
70 ps at SS, 47 ps at TT and 35 ps at FF at that pin, and their clock tree
arcs hold only for that edge, so the slew at every lane clock pin must stay
at or below the value of its corner. The first routed tops drove the pins
from ICGx1 cells with 270 to 615 ps of slew at SS, which left flat timing
44.5 ps short of hold inside lane 3.

The keep-out K blocks M1 to M7, so a tree net whose driver and load lie on
opposite sides of K is routed around its south side, at about twice the span
that the tree stage's estimate reads. Seven nets of the upper clk_dsp tree
crossed K on the first layouts with the leaf stitching, and they were the
seven nets over the clock slew limits before the ECO. The tree stage puts a
buffer at K's south corner on the far side of each such net, so that both
pieces of the net have a shortest path past K and their estimate is the wire
they get.

Those buffers come after the tree builder's balance. On the layout of
``81cd527`` the register tree crossed K at its first and third levels and
on two leaf nets, and the registers behind one, two or three corner buffers
arrived 19, 104 to 115 and 118 to 143 ps after the others at SS on the
extracted wires: the port registers then stood 55.7 ps before the
registers' mean, over the sign-off's 50 ps.
So the registers east of K (about 1,150, the pool's east part and the links
of lanes 5 to 7) have a tree of their own. The tree stage moves their clock
pins to a net of their own before the builder runs, and a chain of BUFx12,
at most 50 um apart, runs from the clock port along the strip's south edge,
under K, to their mean x and drives that net. The builder builds both trees
in one run (a second run of the builder for the east net alone stopped in
its characterization). Delay buffers at the chain's foot bring the east
registers' mean arrival at SS to within 12 ps of the west registers', after
the west registers have been brought to the lanes' registers; the route
stage and the ECO add or take off such buffers again on the global routes
and on the extracted wires, as they do for the north copies. The lanes' clock gates
stay on the main tree, where the lane balance evens out its two crossings
of K.

The tree stage's clock slew repair can leave a leaf behind two buffers
that its neighbours do not have. The power handshake's ``clamp_open_active``
flag, which gates the pool's report stores, sat on such a leaf 124 ps after
the stores' leaves at SS, and its paths missed setup by 21.4 ps at the
sign-off. The ECO moves it to the nearest leaf within 40 um that arrives at
least 40 ps earlier, since its own inputs have over 100 ps of setup to
spare.

Every constant input of the top has a tie cell of its own next to it.
Synthesis drives some constants through a buffer, which the tie repair does
not look through and slew repair skips, so the placement stage takes those
buffers out first (one had driven the eight lane links' ``cmd_addr[3]``
registers across the strip with 851 ps of slew).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value and derivation
   * - clk_dsp at SS
     - 1,000 ps less 30 ps uncertainty and 5% derate on cells and nets (10%
       on the SRAM, whose view is typical only). The SRAM's clock to output
       of 218 ps is registered at once.
   * - Hold
     - 8 ps uncertainty at FF. SRAM inputs need 50 ps of hold, so their pin
       side keeps room for delay buffers.
   * - Ports
     - Budgets count from the mean clock arrival at the port registers. The
       lane's budgets are the top's plus the top's own wire and buffer delay
       between its port and the lane pin (derived in the lane's SDC).
   * - SLVT
     - At most 35% of each level's cells.
   * - IR drop
     - 3% at 1.25 times peak is 2.4% at peak. The lane takes 0.8% from its M6
       pins, the top 1.6% from the bumps to the lane pins, on VDD and VDDS.
       Each SRAM counts 3 mW.
   * - Loop latency
     - At most 256 cycles from a period's last pilot bin at the earliest
       active lane to the first re-seeded tap of every active lane: reducer
       (at most 40), lane link and pool sweep (24 after the last report, or
       the timeout of at most 80 cycles after the first), model beats and tag
       (about 10), re-seed (96) and the tap latency (9). The bench measures
       194 cycles when every lane reports and 244 on the timeout path at
       ``POOL_TIMEOUT`` 80, the worst case.

Hold margins
~~~~~~~~~~~~

The sign-off and flat timing judge hold at FF on the extracted wires, with
the SDC's 8 ps of uncertainty and 5% OCV. The flow repairs hold earlier, at
the tree stage on placement estimates, at global route on the global routes
and in the ECO on the extracted wires, so each repair adds a margin. Each
class of path gets the margin that covers what its judge sees and the
repair does not. Two things make up that margin: how much higher the
repair's wire estimate reads the hold slack than the extracted wires do,
and, for paths that cross a lane's edge or start at a port, how much worse
flat timing reads them than the top on the lanes' views.

The first part was measured on release 1.1's final top with
``scripts/hold_gap.tcl``, which reads every endpoint's hold slack at FF in
the 800G mode on the sign-off's extraction and on the tree stage's placement
estimate. The table gives the estimate's excess, in ps, by endpoint class:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - 90%
     - 97.5%
     - 99%
     - Largest
   * - SI pins of the top's scan flops
     - 6,030
     - 0.1
     - 2.3
     - 5.7
     - 8.4
     - 27.8
   * - Other endpoints of the top's registers
     - 6,053
     - 0.1
     - 6.6
     - 15.3
     - 18.4
     - 48.5
   * - Lane input pins
     - 1,288
     - -2.7
     - 1.0
     - 11.1
     - 25.3
     - 95.7
   * - Output ports
     - 1,086
     - 5.7
     - 11.0
     - 37.0
     - 42.2
     - 66.5

The tree stage's margin for a class is the 97.5% figure, rounded. The
remaining 2.5% are repaired at global route and in the ECO, on better wires.
The global route's margins are two thirds of the tree stage's, the ratio that
the flow's single margin had (10 ps against 15); this ratio was not
measured.

The ECO reads the extracted wires, as the sign-off does, so it repairs only
the endpoints that come within 2 ps of a miss there, and the endpoints of
paths that the lanes launch within 8 ps (below). The 2 ps cover the
difference between the flow's extraction and the sign-off's (hold at FF
+8.0 against +7.0 ps on release 1.1's final top). Those endpoints are
repaired to 8 ps, because the first round's reroute moved the hold of
untouched paths by up to 9 ps in the fifth routed top, and the second round
repairs any new miss the same way. With 8 ps at every endpoint, the ECO of
the first layout with these margins placed 312 hold buffers for 78
endpoints under 2 ps, most of them in the crowded north part of the strip,
and its route left 195 markers there.

.. list-table::
   :header-rows: 1

   * - Class
     - Left out by the sign-off and flat timing
     - Repair margin, tree / global route / ECO
   * - Scan shift hops inside the top
     - Nothing. The shift mode times every hop on the same netlist and
       extraction, and both flops are the top's, so flat timing reads the
       same slack.
     - 6 / 4 ps, and 8 ps under 2 ps in the ECO
   * - Functional paths inside the top, paths out of the lanes, outputs
     - Nothing for paths inside the top. For paths out of a lane, the lane's
       view keeps one (the slowest) path per output, which flat timing read
       6.2 ps faster on the fourth routed top. The flow's repairs take the
       lanes' arcs with an early derate of 0.92 in place of 0.95 for that.
       That was not enough at the ECO's 2 ps: on the layout of ``81cd527``
       flat timing read two link registers of lanes 2 and 5 at -2.9 ps at
       FF, where the ECO had left every endpoint at 2 ps or more.
     - 15 / 10 ps, and 8 ps under 2 ps in the ECO; paths out of a lane 8 ps
       under 8 ps in the ECO, which is what release 1.1's ECO gave every
       endpoint (flat FF hold +2.5 ps)
   * - Paths into the lanes
     - Flat timing takes the ports' reference from every register of the
       hierarchy, which lies 14.6 ps earlier at FF than the top's own
       registers, and reads the lane's input hold requirement 4.1 ps worse
       than the view (fifth routed top). The flow's repairs put 6 ps more
       hold uncertainty on the lanes' clock pins, and tighten the clk_dsp
       inputs' hold budgets by 15 ps.
     - 11 / 7 ps, and 8 ps under 2 ps in the ECO
   * - Ports
     - The ports' reference, as for the paths into the lanes. The inputs'
       15 ps comes on top of the margin of the class of the path's
       endpoint.
     - the endpoint's class

The classes are repaired one at a time, with the other classes' endpoints
held false for hold, so that each margin reaches its own class only. The
top's scan chains are stitched by clock leaf after the tree is built, so
that most shift hops join two flops of one leaf and meet hold without a
buffer.
