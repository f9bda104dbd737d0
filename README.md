# Forsterite-EQU

Forsterite-EQU is the pilot-aided 2x2 equalizer update engine of an 800G
digital-subcarrier coherent DSP, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It
keeps the frequency-domain equalizers of eight subcarriers converged: each lane
updates its taps by LMS on every bin, turns pilot blocks into least-squares
Jones estimates, and re-seeds its taps from a channel model that the top pools
over the lanes and smooths over estimate periods. It is one hierarchical
block: eight copies of the hardened lane partition `equ_lane` (seven
`fakeregfile_64x64` SRAMs each) under the top `equ_top`. Lanes 4 to 7 sit on
the switched rail VDDS and are clamped while it is off (400G mode).

![The fifth routed top (layout of commit `0f6def7`): the eight lanes in a row along the north edge under the M8/M9 mesh (lanes 4 to 7 under the VDDS grid of region R), the strip of the top's logic along the south edge, the keep-out K under the lane 4/5 channel](runs/top_final.png)

The design is not signed off: the lane's whole sign-off passes; the top's whole run on its fifth layout fails on one hold path 0.7 ps short and on two register clock pins over the clock slew limit at TT, and the project's own flat timing and clock slew checks are open (below). doc/integration.rst tells a chip team how to
place, supply, clock and test the block, and which hand-off views `make
handoff` builds.

## RTL freeze

The RTL is frozen at commit `d303df8`, with one change since: the lane clock
gate `equ_clock_gate` instantiates an ICGx5 in place of an ICGx1, because flat
timing of the third routed top (`runs/flat_timing.rst`) found the ICGx1 gates
driving the lanes' clock pins with up to 615 ps of slew at SS, which the
lanes' timing views do not model. The function is unchanged. The first freeze
at `97d7cb2` was followed by two changes that keep the behaviour and only
make the netlist comparable with the RTL (the power state register keeps its
written encoding, and the pool's report stores, smoother bank and staging
line are packed arrays). The outlines are frozen with the RTL: the lane is
64.206 x 276.480 um and the top die 594.702 x 331.020 um.

## Targets and results

Each figure names the run that made it. Slack figures that cross an SRAM
rest on the SRAM's typical-only abstract model and are estimates, as are the
power and IR figures.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `runs/lane_signoff.rst`, commit `7a33f75` |
| Lane setup at SS / hold at FF (sign-off) | 0 ps | +8.3 ps / +5.6 ps (estimates: SRAM paths) | `runs/lane_signoff.rst` |
| Lane static IR drop, VDD / VSS | 0.8% | 0.47% / 0.36% (estimate) | `runs/lane_signoff.rst` |
| Lane power on the workload at TT | none | 42.5 mW, the SRAMs at 3 mW each (estimate) | `runs/lane_signoff.rst` |
| Lane outline | 17,752 um2 (locked) | 64.206 x 276.480 um, 17,752 um2 | lane sign-off |
| Lane utilization, routed | 54% | 55.6% of the core (cells, taps and SRAMs over the core) | `make vt-util`, `a6c4fb6` |
| SLVT share, lane routed | at most 35% | 23.7% of cells | `make vt-util`, `a6c4fb6` |
| Lane cells | 50,000 planned (locked), 1.5x bar | 60,257 after synthesis, 63,046 routed | `runs/signoff.csv` |
| Top placed timing, func800 | within 50 ps of 1 ns at SS | +1.7 ps | `runs/runs.rst`, `23d18c4` |
| Top after the clock tree, setup / hold | 0 ps | +10.6 ps / +15.0 ps, 3,960 hold buffers | `runs/top_backend.rst` (fifth pass), `0f6def7` |
| Top at global route, repaired, setup / hold | 0 ps | +4.5 ps / +9.7 ps (fourth pass: -15.6 / -6.3) | `runs/top_backend.rst`, `0f6def7` |
| Top final after the ECO (flow's extraction), setup at SS / hold at FF | 0 ps | +11.0 ps / -0.7 ps (one scan path) | `runs/top_backend.rst`, `0f6def7` |
| Top detailed route | 0 markers | 0 after the route, 0 after the ECO | `runs/top_backend.rst`, `0f6def7` |
| Top sign-off | SIGNOFF PASS | fifth layout: SIGNOFF FAIL on `slack` (one hold path, -0.7 ps), `clocks` (two register clock pins at TT) and `electrical` (only its pending row, which nothing fails under any more, now removed); 26 checks passed, DRC, LVS, routing, levels, goals and ir among them | `runs/top_signoff.rst`, `0f6def7` |
| Top sign-off, fourth layout (run alone) | SIGNOFF PASS | SIGNOFF FAIL on `record` only (run without `--record`), `electrical` open on its pending row; 28 checks passed, DRC, levels and goals among them | `runs/top_signoff.rst`, `a6c4fb6` |
| Top setup and hold, every mode and corner (sign-off) | 0 ps | `slack` 60 of 63: hold -0.7 ps at FF in func800, func400 and shift, one endpoint (`u_link0/lane_cmd_data[12]` to the SI pin of `u_decode/staged[22]`); setup met everywhere | `runs/top_signoff.rst`, `0f6def7` |
| Top clocks: port skew and clock pins (sign-off) | 50 ps, 60 ps at TT | `clocks` 21 of 24: two register clock pins at 67.6 ps at TT (`u_pm_hs/u_code_sync`), port skew met | `runs/top_signoff.rst`, `0f6def7` |
| Top electrical (sign-off) | 320 ps slew | passes: the four nets across R now run through repeater chains (the fourth layout had 475 and 447 ps) | `runs/top_signoff.rst`, `0f6def7` |
| Top static IR drop, VDD / VDDS / VSS (sign-off) | 1.6% | `ir` passes: 4.79 / 3.03 / 8.23 mV, 0.68% / 0.43% / 1.18% of 0.7 V (estimate) | the sign-off's IR logs, `0f6def7` |
| Top power on the workload at TT | none | 15.4 mW in the top's own cells, plus eight lanes at 42.5 mW (estimate) | the sign-off's `power/instances.tsv`, `0f6def7` |
| Top static IR drop before routing, VDD / VDDS / VSS | 1.6% | 0.77% / 0.81% / 1.18% (estimate) | `make top-ir-estimate`, `23d18c4` |
| IR drop of both levels per rail at 1.25 times peak, VDD / VDDS / VSS | 3% | fifth layout: 1.29% / 1.33% / 1.73% with the lane's own run over its re-seed (44.95 mW against 42.54 mW); fourth layout: 1.29% / 1.33% / 1.76% with the lane's own run over its re-seed (44.95 mW), where the earlier estimate that packed the re-seed's power into its 96 cycles gave 2.98% / 3.09% / 4.10% (estimate) | `runs/ir_both_levels.rst`, `make ir-total-reseed` |
| Flat timing, SS setup / hold, FF hold, every mode | 0 ps | on the sign-off's parasitics (the flow's extraction gives the same): SS +8.3 / +26.5 ps in func800 and func400; FF hold -5.1 ps in func800 (bin inputs of lane 4), -0.8 ps in func400, -0.7 ps in shift (open) | `runs/flat_timing.rst`, `0f6def7` |
| Clock slew at every tree pin, every mode and corner | lane pins at the views' edge (70/47/35 ps), other pins 60 ps at TT scaled | on the sign-off's parasitics (the flow's extraction gives the same): every lane and gate pin passes (worst lane pin 67.2 ps at SS); 8, 26 and 71 other pins over at SS, TT and FF (36, 87 and 148 on the fourth layout; open) | `runs/clock_slew.rst`, `0f6def7` |
| SLVT share, top routed | at most 35% | 15.5% of cells | the final stage's report, `0f6def7` |
| Four-state reset of the final top with eight lanes, and of the lane | no unknown control output | none in 500 cycles, both | `scripts/reset_x_sim.sh`, `a6c4fb6` |
| Scan shift through the final lane / top | every chain, in order | lane: 4 chains, 5,423 flops, PASS; top: 37 chains, 49,414 flops, PASS | `scripts/scan_shift_sim.sh`, `a6c4fb6` |
| 400G simulation of the final netlists, lanes 4 to 7 unknown while VDDS is off | no unknown in always-on logic or at the outputs, lanes 0 to 3 at full rate, taps equal to the model | PASS, 1,940 cycles, 3 estimate periods with re-seeds, VDDS down, up and down | `runs/x400g.rst`, `a6c4fb6` |
| Top aspect | 1.8:1 | 594.702 x 331.020 um, 1.797 | `make check-floorplan` |
| Top outline | 196,859 um2 (locked) | 594.702 x 331.020 um, 196,858 um2 | the frozen outline (`make check-floorplan`) |
| Top cells of its own | 34,000 planned (locked) | 33,993 after synthesis, 37,530 placed, 42,891 routed | `runs/runs.rst` |
| Block rate, 800G / 400G | at most 128 cycles a block | 128 / 128 | bench, `FIGURE block_cycles` |
| Loop latency, 800G / 400G | at most 256 cycles | 194 / 178 | bench, `FIGURE loop_cycles` |
| Coverage, lines / branches | 90% | top 99.40% / 98.58%, lane 99.56% / 98.83% | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |
| Mutants caught, all / control | 85% and 70% | top 26 of 30 and 20 of 20, lane 29 of 30 and 19 of 20 | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |

## What is closed and what is open

Closed: the specification, reference model and RTL of both levels (frozen,
with the lane clock gate's cell size changed); the bench with its coverage
and mutant bars at both levels; the lane's whole sign-off (SIGNOFF PASS at
`7a33f75`); the top routed to GDS through its ECO stage with no router
marker; the top's electrical check (the four nets that cross region R now
run through repeater chains up the always-on half of the lane 3/4 channel);
DRC, LVS, routing, levels and goals of the top (fourth layout, whole run
alone; LVS and routing on the fifth too); the top's static IR drop within
its 1.6% share on VDD, VDDS and VSS; the IR drop of both levels at 1.25
times the re-seed's peak within 3% per rail on the fourth layout, now from a
power run over the re-seed itself (`runs/ir_both_levels.rst`); the scan
shift, four-state reset and 400G simulations of the fourth layout's final
netlists; the hand-off views with their checks (`make handoff`, run on the
fifth layout).

The fifth routed top (layout of `0f6def7`, `runs/top_backend.rst`) added
the repeater chains across R, a clock slew repair of the tree before its
balancing, lane views written for the edges that the lane clock gates give
(70, 47 and 35 ps), and an early derate on the lanes' arcs for hold repair.
Its whole sign-off (`runs/top_signoff.rst`) ends SIGNOFF FAIL on slack and
clocks, the two items below; electrical, DRC, LVS, routing, levels, goals
and ir pass.

Open:

- Hold at the top (sign-off `slack`): one scan path, `u_link0/lane_cmd_data[12]`
  to the SI pin of `u_decode/staged[22]`, is 0.7 ps short at FF in every
  mode. The ECO's repair had it at +8 ps or more on its own extraction; its
  incremental reroute of 2,115 nets moved it. A second ECO round and a
  second whole run did not fit in this pass.
- Clock pins (sign-off `clocks`): two register clock pins of the clk_dsp
  synchroniser `u_pm_hs/u_code_sync` see 67.6 ps at TT against 60 ps, which
  the fourth layout passed: their leaf buffer drives nine pool registers
  beside it and these two 70 um away.
- Clock slew (`make clock-slew`, `signoff/pending`): on the sign-off's
  parasitics of the fifth layout every lane clock pin and every gate pin
  passes, but 8 other pins at SS (worst 116.3 ps against 86.6 ps, on one
  branch of the level above the leaves and its clone), 26 at TT and 71 at
  FF are over. The tree's slew repair judged these nets on placement
  estimates, which read 59.7 ps where the routed wires give 116 ps.
- Flat timing (`make flat-timing`, `signoff/pending`): on the sign-off's
  parasitics of the fifth layout, -5.1 ps of hold at FF in func800 on 14 bin
  inputs of lane 4, -0.8 ps in func400 on two scan inputs of the pool, and
  -0.7 ps in shift on the scan path that the sign-off fails too. The lane's
  views time its inputs' hold 4 to 6 ps better than flat timing does; the
  fourth layout's miss on a lane output (-1.7 ps) is gone with the views'
  new edges and the early derate on the lanes' arcs.
- Six mutant survivors (top 6, 8, 18 and 22, lane 27 and 92) are listed
  with the logic that each changes and why no port shows it; one of them
  (lane 27) is equivalent to the design.
- The scan shift, four-state reset and 400G simulations ran on the fourth
  layout's netlists (`a6c4fb6`), not on the fifth's, which adds the repeater
  chains and the tree's buffers.
- `make signoff` from a clean checkout has not been run in one piece: the
  lane was last rebuilt from synthesis at `c23ce48` and its layout is
  unchanged since; the top's fifth pass started from the fourth pass's
  placement, stage by stage. Release 1.0 has not been made.
- The README's layout picture draws the top with its M8/M9 mesh over the
  lanes; a legible picture of the top's own cells and the lanes' outlines
  is still to be drawn.
- The UPF is written but OpenROAD's `read_upf` accepts only its domain and
  isolation commands; the sign-off does not judge UPF.

## Building and testing

The project needs the machine's EDA tools: `signoff` (the project's sign-off
command, which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME` with
its `asap7` platform, OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator,
Icarus Verilog and KLayout. Every result is rebuilt from the committed files
under `build/`, which you should make a link to a cache folder. Each flow
stage redoes itself when the content of its inputs changes, and logs its wall
time to `build/stage_times.txt`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks, and the test command: the lock, the top-level bench with its coverage and mutants at both levels, the unit benches, the lane's flow through placement, `signoff run --early` at both levels, and the floorplan target check. `.ci/run` calls it step by step. |
| `make lane-place`, `make top-place` | Synthesis, floorplan, power grid and placement of one level. |
| `make lane-views` | The lane's clock tree, routing, ECO, final database, GDS and its timing views, one corner a session. |
| `make top-final` | The top's clock tree, routing, ECO, final database and GDS on the lane's views. `ECO_EDITS=eco/FILE.tcl` adds a functional or metal-only change to the ECO stage. |
| `make top-ir-estimate` | A static IR estimate of the top's grid on its placed database, before routing. |
| `make bench-top`, `make bench-lane` | The bench, its coverage and its mutants at one level. |
| `make signoff` | Both levels to GDS, the whole sign-off of the lane and then of the top, and then `make post`. |
| `make post` | The project's own checks on the final netlists and databases, each of which fails the target: scan shift through every chain, the four-state reset simulation, the 400G simulation with lanes 4 to 7 unknown, flat timing of the whole hierarchy in every mode at SS and FF, the SLVT share and utilization, the IR drop of both levels per rail at 1.25 times peak (`make ir-total-reseed`: the lane's own power and IR run over its first re-seed, then the sum) with its maps, and the slew at every pin of the top's clock trees. `make ir-total` gives the earlier upper-bound estimate. |
| `make handoff` | The hand-off views in `build/handoff/` (merged GDS, LEF, Liberty of both power modes, netlists, SPEF, SDC, UPF) and their checks; `make handoff-cases` shows each check fail on a bad input. |
| `make bumps` | The top's bump list for the IR analysis, from its floorplan. |

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`). |
| `rtl/` | SystemVerilog of both levels, one module per file. |
| `model/` | The bit-exact reference model and the SRAM's simulation model. |
| `tb/` | The self-checking top-level testbench and the unit benches (`tb/unit/`). |
| `sdc/` | Constraints by level and mode. |
| `flow/` | Synthesis settings, the Tcl stages of both levels and the hand-off views. |
| `upf/` | Power intent. |
| `signoff/` | Sign-off configurations, the locked limits and the open items, with the mutant survivors. |
| `scripts/` | The project's own checks that `signoff` does not make. |
| `tests/cases/` | Bad inputs on which the project's checks are seen to fail. |
| `runs/` | The run table (`runs.rst`), run records, report excerpts, layout pictures and IR maps. |
