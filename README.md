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

![The sixth routed top (layout of commit `c0fab04`), drawn from its final DEF by `make pictures`: lanes 0 to 3 on VDD (blue) and lanes 4 to 7 on the switched VDDS (orange) in a row along the north edge, each with its seven SRAMs (grey); the top's own cells (green) in the strip along the south edge and the channels; its clock tree cells (red); the keep-out K under the lane 4/5 channel](runs/top_floorplan.png)

Release 1.0 is commit `021e3f2` (`runs/release_1_0.rst`). From a clean
checkout with an empty `build/`, `make -j4 signoff JOBS=12
SIGNOFF_FLAGS=--release` rebuilt both levels from the RTL to GDS in one
run of 5 h 49 min and gave SIGNOFF PASS with the release bars at `equ_lane`
(29 checks) and at `equ_top` (30 checks). The project's own checks pass but
one: the slew at 6 buffer inputs of the top's clock tree at SS (13 at TT,
18 at FF) is over the project's own limit, on long wires (below), so the
design is not signed off. The layouts that the release rebuilt are byte for
byte the lane of `7a33f75` and the sixth routed top (layout of `c0fab04`),
so the figures below hold for release 1.0. The lane's own picture is
`runs/lane_floorplan.png`; `runs/top_final.png` and `runs/lane_final.png`
draw every layer, framed on the die (the top's from the sixth layout, the
lane's from its final layout). doc/integration.rst tells a chip team how
to place, supply, clock and test the block, and which hand-off views `make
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
| Lane sign-off | SIGNOFF PASS | release 1.0: SIGNOFF PASS with `--release`, 29 checks (record included); 28 checks at `7a33f75` | `runs/release_1_0.rst`, `021e3f2`; `runs/lane_signoff.rst` |
| Lane setup at SS / hold at FF (sign-off) | 0 ps | +8.3 ps / +5.6 ps (estimates: SRAM paths) | `runs/lane_signoff.rst` |
| Lane static IR drop, VDD / VSS | 0.8% | 0.47% / 0.36% (estimate) | `runs/lane_signoff.rst` |
| Lane power on the workload at TT | none | 42.5 mW, the SRAMs at 3 mW each (estimate) | `runs/lane_signoff.rst` |
| Lane outline | 17,752 um2 (locked) | 64.206 x 276.480 um, 17,752 um2 | lane sign-off |
| Lane utilization, routed | 54% | 55.6% of the core (cells, taps and SRAMs over the core) | `make vt-util`, `a6c4fb6` |
| SLVT share, lane routed | at most 35% | 23.7% of cells | `make vt-util`, `a6c4fb6` |
| Lane cells | 50,000 planned (locked), 1.5x bar | 60,257 after synthesis, 63,046 routed | `runs/signoff.csv` |
| Top placed timing, func800 | within 50 ps of 1 ns at SS | +1.7 ps | `runs/runs.rst`, `23d18c4` |
| Top after the clock tree, setup / hold | 0 ps | +10.4 ps / +14.7 ps, 3,987 hold buffers | `runs/top_backend.rst` (sixth pass), `c0fab04` |
| Top at global route, repaired, setup / hold | 0 ps | -17.5 ps (one recovery check into a north copy, after legalization; the ECO repaired it) / +10.0 ps, 1,304 hold buffers with the inputs' hold margins | `runs/top_backend.rst`, `c0fab04` |
| Top final after the ECO (flow's extraction), setup at SS / hold at FF | 0 ps | +14.4 ps / +7.4 ps; a second ECO round found nothing to repair | `runs/top_backend.rst`, `c0fab04` |
| Top detailed route | 0 markers | 0 after the route, 0 after the ECO | `runs/top_backend.rst`, `c0fab04` |
| Top sign-off | SIGNOFF PASS | release 1.0: SIGNOFF PASS with `--release`, 30 checks (DRC on the whole GDS, LVS, routing, slack, clocks, electrical, ir, levels, goals and record among them); the sixth layout's run with `--record` gave the same | `runs/release_1_0.rst`, `021e3f2`; `runs/top_signoff.rst` |
| `make signoff` from a clean checkout | both levels SIGNOFF PASS and the project's own checks passing | one run of 5 h 49 min (`make -j4 signoff JOBS=12 SIGNOFF_FLAGS=--release`): SIGNOFF PASS at both levels with the release bars; every own check passes but clock slew (open), so the target fails | `runs/release_1_0.rst`, `021e3f2` |
| Top setup and hold, every mode and corner (sign-off) | 0 ps | `slack` 63 of 63: setup +14.4 ps at SS, hold +7.4 ps at FF (estimates: SRAM paths in the lanes' views) | `runs/top_signoff.rst`, `c0fab04` |
| Top clocks: port skew and clock pins (sign-off) | 50 ps, 60 ps at TT | `clocks` 24 of 24: port skew 39.6 ps at SS at most, worst register clock pin 50.2 ps at TT (`u_pm_hs/u_code_sync/out[0]`, 67.6 ps on the fifth layout) | `runs/top_signoff.rst`, `c0fab04` |
| Top electrical (sign-off) | 320 ps slew | `electrical` 19 of 19: worst slew 308 ps at SS, worst load 18.0 fF | `runs/top_signoff.rst`, `c0fab04` |
| Top static IR drop, VDD / VDDS / VSS (sign-off) | 1.6% | `ir` passes: 4.85 / 3.03 / 8.23 mV, 0.69% / 0.43% / 1.18% of 0.7 V (estimate) | `runs/top_signoff.rst`, `c0fab04` |
| Top power on the workload at TT | none | 356 mW: 15.6 mW in the top's own cells, plus eight lanes at 42.5 mW (estimate) | the sign-off's `power/instances.tsv`, `c0fab04` |
| Top static IR drop before routing, VDD / VDDS / VSS | 1.6% | 0.77% / 0.81% / 1.18% (estimate) | `make top-ir-estimate`, `23d18c4` |
| IR drop of both levels per rail at 1.25 times peak, VDD / VDDS / VSS | 3% | 1.29% / 1.33% / 1.73% with the lane's own run over its re-seed (44.95 mW against 42.54 mW on the workload); the earlier estimate that packed the re-seed's power into its 96 cycles gave 2.98% / 3.09% / 4.03% on the fifth layout and is kept as an upper bound (estimate) | `runs/ir_both_levels.rst`, `make ir-maps`, `c0fab04` |
| Flat timing, SS setup / hold, FF hold, every mode | 0 ps | on the sign-off's parasitics (the flow's extraction gives the same), all six runs pass: SS setup +8.3 ps, hold +29.4 / +31.8 / +31.8 ps; FF hold +4.7 ps (func800), +5.0 ps (func400), +7.4 ps (shift) | `runs/flat_timing.rst`, `c0fab04` |
| Clock slew at every tree pin, every mode and corner | lane pins at the views' edge (70/47/35 ps), other pins 60 ps at TT scaled | on the sign-off's parasitics (the flow's extraction gives the same): every lane, gate and register clock pin passes but two register pins at FF (47.4 ps against 46.6 ps); 6, 13 and 18 pins over at SS, TT and FF (8, 26 and 71 on the fifth layout), worst 106.3 ps against 86.6 ps at SS (open) | `runs/clock_slew.rst`, `c0fab04` |
| SLVT share, top routed | at most 35% | 15.1% of cells | `make vt-util`, `c0fab04` |
| Four-state reset of the final top with eight lanes, and of the lane | no unknown control output | none in 500 cycles, both | `make reset-x`, `c0fab04` |
| Scan shift through the final lane / top | every chain, in order | lane: 4 chains, 5,423 flops, PASS; top: 37 chains, 49,414 flops, PASS | `make scan-sim`, `c0fab04` |
| 400G simulation of the final netlists, lanes 4 to 7 unknown while VDDS is off | no unknown in always-on logic or at the outputs, lanes 0 to 3 at full rate, taps equal to the model | PASS, 1,940 cycles, 3 estimate periods with re-seeds, VDDS down, up and down | `runs/x400g.rst`, `c0fab04` |
| Top aspect | 1.8:1 | 594.702 x 331.020 um, 1.797 | `make check-floorplan` |
| Top outline | 196,859 um2 (locked) | 594.702 x 331.020 um, 196,858 um2 | the frozen outline (`make check-floorplan`) |
| Top cells of its own | 34,000 planned (locked) | 33,993 after synthesis, 37,530 placed, 43,720 routed | `runs/runs.rst` |
| Block rate, 800G / 400G | at most 128 cycles a block | 128 / 128 | bench, `FIGURE block_cycles` |
| Loop latency, 800G / 400G | at most 256 cycles | 194 / 178 | bench, `FIGURE loop_cycles` |
| Coverage, lines / branches | 90% | top 99.40% / 98.58%, lane 99.56% / 98.83% | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |
| Mutants caught, all / control | 85% and 70% | top 26 of 30 and 20 of 20, lane 29 of 30 and 19 of 20 | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |

## What is closed and what is open

Closed: the specification, reference model and RTL of both levels (frozen,
with the lane clock gate's cell size changed); the bench with its coverage
and mutant bars at both levels; `make signoff` from a clean checkout in one
run, with the stage times logged (`runs/release_1_0.rst`); the sign-off
command's release runs at both levels (SIGNOFF PASS at `equ_lane` and
`equ_top`, DRC on the whole GDS, LVS, routing, slack in every mode and
corner, clocks, electrical and IR among their checks); flat timing of the
whole hierarchy in every mode at SS and FF; the IR drop of both levels at
1.25 times the re-seed's peak within 3% per rail
(`runs/ir_both_levels.rst`); the scan shift through all 37 chains, the
four-state reset and the 400G simulations of the final netlists; the SLVT
share and utilization; the hand-off views with their checks (`make
handoff`).

The sixth routed top (`runs/top_backend.rst`) added, over the fifth: a clock
slew repair that estimates the tree's wires with the extracted figures of
the fifth top and repairs register clock pins too (the two register clock
pins that failed the sign-off's `clocks` now see 50.2 ps at TT), hold
margins in the flow's repairs for the lanes' inputs and the block's clk_dsp
inputs (flat timing's ports' reference lies 14.6 ps before the top's at
FF), a hold repair in the 400G mode, and a second ECO round that repairs
again only where the first round's result misses (it found nothing).

Open:

- Clock slew (`make clock-slew`, `signoff/pending`): on the sign-off's
  parasitics of the sixth layout, 6 pins at SS (worst 106.3 ps against
  86.6 ps), 13 at TT and 18 at FF are over the project's own limits (8, 26
  and 71 on the fifth). They sit on long wires: five leaf buffers 34 to 43
  um from their driver, which the tree's slew repair had estimated under
  its target, and the first delay buffer of lane 4's balance, which the
  balance adds after the repair. Their slew hardly falls from SS to FF,
  while the limit, scaled by the tree buffer's transition, falls to 46.6 ps;
  the repair judges SS only. The sign-off's own `clocks` check passes
  (worst register clock pin 50.2 ps at TT against 60 ps). Release 1.0's
  run gave the same figures. A fourth attempt, a repair on the extracted
  wires in the ECO that judges SS and FF (`ECO_CLOCK_SLEW`, off in release
  1.0), left 0, 0 and 2 pins over in a run outside the flow on the sixth
  routed database, with setup +6.8 ps and hold +6.0 ps after two ECO
  rounds; the 2 came from a script fault since fixed. It has not been
  through `make signoff` or the sign-off (`runs/clock_slew.rst`).
- Six mutant survivors (top 6, 8, 18 and 22, lane 27 and 92) are listed
  with the logic that each changes and why no port shows it; one of them
  (lane 27) is equivalent to the design.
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
| `make top-final` | The top's clock tree, routing, ECO, final database and GDS on the lane's views. Both ECO rounds buffer the clock pins whose slew is over the limits of `make clock-slew` on the extracted wires. `ECO_EDITS=eco/FILE.tcl` adds a functional or metal-only change to the ECO stage. |
| `make top-ir-estimate` | A static IR estimate of the top's grid on its placed database, before routing. |
| `make bench-top`, `make bench-lane` | The bench, its coverage and its mutants at one level. |
| `make signoff` | Both levels to GDS, the whole sign-off of the lane and then of the top, and the checks of `make post`: those on the final netlists (scan shift, four-state reset, 400G simulation, SLVT share) beside the sign-off runs, those on the sign-off's results (flat timing, clock slew, IR) after them. Run it as `make -j4 signoff JOBS=12` (four targets side by side, twelve jobs a sign-off run); `SIGNOFF_FLAGS=--release` gives the sign-off runs the release bars. |
| `make post` | The project's own checks on the final netlists and databases, each of which fails the target: scan shift through every chain, the four-state reset simulation, the 400G simulation with lanes 4 to 7 unknown, flat timing of the whole hierarchy in every mode at SS and FF, the SLVT share and utilization, the IR drop of both levels per rail at 1.25 times peak (`make ir-total-reseed`: the lane's own power and IR run over its first re-seed, then the sum) with its maps, and the slew at every pin of the top's clock trees. `make ir-total` gives the earlier upper-bound estimate. |
| `make pictures` | Floorplan pictures of both final layouts in `build/pictures/` (lanes, SRAMs, cells, clock tree and K, one layer each), as committed in `runs/`. |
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
