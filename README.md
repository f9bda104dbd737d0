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

![Release 1.1's top (the sixth routed top through the ECO with the clock slew repair, commit `54a328f`), drawn from its final DEF by `make pictures`: lanes 0 to 3 on VDD (blue) and lanes 4 to 7 on the switched VDDS (orange) in a row along the north edge, each with its seven SRAMs (grey); the top's own cells (green) in the strip along the south edge and the channels; its clock tree cells (red); the keep-out K under the lane 4/5 channel](runs/top_floorplan.png)

Release 1.1 is commit `54a328f` (`runs/release_1_1.rst`). It adds the
clock slew repair on the extracted wires to the ECO stage and writes new
hand-off timing views: a late and an early view per mode and corner, with
the sign-off's derates and `pg_pin` groups, no more optimistic than flat
timing anywhere. From a clean clone of that commit with an empty `build/`
and an empty `HOME`, `make -j4 signoff JOBS=12 SIGNOFF_FLAGS=--release`
rebuilt both levels and gave SIGNOFF PASS with the release bars at
`equ_lane` (29 checks) and at `equ_top` (30 checks). Every one of the
project's own checks passed, the clock slew check included, and the target
exited 0 after 4 h 48 min on 15 cores shared with another top run. `make
handoff` then passed every check of its views. Release 1.1 is therefore
signed off, from that run. Its figures equal those of the earlier release
run on an up-to-date build, and the figures below are from release 1.1's
runs where they name it.

The commits after release 1.1 change the top's tree stage to recover area
and leakage; none of them is a release. The scan chains are stitched again
by clock leaf, hold is repaired with a margin for each class of path, and
the ECO repairs hold only where the extracted wires come within 2 ps of a
miss, or 8 ps on paths that a lane launches (`runs/area_power_recovery.rst`,
`runs/area_power_recovery_2.rst`). Buffering the tree nets across the
keep-out K at its corner (`81cd527`) left the tree within its slew limits
at SS before the ECO, but the branches behind those buffers came 19 to
143 ps late, so the port skew failed at SS (55.7 ps against 50 ps). Since
`7f6b700` the registers east of K have a clock tree of their own, fed by
one chain of buffers under K and balanced on the west registers' mean at
the tree stage, on the global routes and in the ECO
(`runs/area_power_recovery_3.rst`). That layout, built from the tree
stage in the build of `81cd527`, has setup +13.0 ps and hold +3.5 ps on the
flow's extraction, 2,727 hold buffers against release 1.1's 5,385, and
3.0% less cell area at the top. Its sign-off failed one `clocks` item, the
port skew of a north clamp-enable copy, 50.4 ps against 50 ps. The ECO was
then run again at `a6d7230` with the north copies balanced on their mean
(`runs/area_power_recovery_3.rst`). Its sign-off passed every check but
`record`, which fails on the changed cell area and wire length until a
release records them (29 passed: `slack`, `clocks`, `routing` and `drc`
among them), with setup +12.6 ps and hold +3.5 ps. Flat timing (FF hold
+3.5 ps), the clock slew and the scan shift through the 37 chains passed.
It has 2,727 hold buffers against release 1.1's 5,385, 3.0% less cell area
and 0.3% less leakage at the top, but its own cells take 0.37 mW more, in
the clock tree. It was built from the tree stage in an existing build, so it
is not a release, and release 1.1 stays the current release.

Release 1.0 is commit `021e3f2` (`runs/release_1_0.rst`): from a clean
checkout, `make signoff` rebuilt both levels in 5 h 49 min and gave SIGNOFF
PASS at both levels, with every own check passing but clock slew. Its
layouts are byte for byte the lane of `7a33f75` and the sixth routed top
(layout of `c0fab04`), and release 1.1's flow is release 1.0's up to the
top's ECO (its stages' content stamps are unchanged). The lane's own picture is `runs/lane_floorplan.png`;
`runs/top_final.png` and `runs/lane_final.png` draw every layer, framed on
the die (the top's from release 1.1's layout, the lane's from its final
layout). doc/integration.rst tells a chip team how to place, supply, clock,
test and time the block, and which hand-off views `make handoff` builds.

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
| Lane sign-off | SIGNOFF PASS | release 1.1: SIGNOFF PASS with `--release`, 29 checks (record included; DRC on 40 of the die's 196 windows, the tool's sample) | `runs/release_1_1.rst`, `54a328f`; `runs/lane_signoff.rst` |
| Lane setup at SS / hold at FF (sign-off) | 0 ps | +8.3 ps / +5.6 ps (estimates: SRAM paths) | `runs/lane_signoff.rst` |
| Lane static IR drop, VDD / VSS | 0.8% | 0.47% / 0.36% (estimate) | `runs/lane_signoff.rst` |
| Lane power on the workload at TT | none | 42.5 mW, the SRAMs at 3 mW each (estimate) | `runs/lane_signoff.rst` |
| Lane outline | 17,752 um2 (locked) | 64.206 x 276.480 um, 17,752 um2 | lane sign-off |
| Lane utilization, routed | 54% | 55.6% of the core (cells, taps and SRAMs over the core) | `make vt-util`, `54a328f` |
| SLVT share, lane routed | at most 35% | 23.7% of cells | `make vt-util`, `54a328f` |
| Lane cells | 50,000 planned (locked), 1.5x bar | 60,257 after synthesis, 63,046 on the final database (`make vt-util`) | `runs/signoff.csv`, `54a328f` |
| Top placed timing, func800 | within 50 ps of 1 ns at SS | +1.7 ps | `runs/runs.rst`, `23d18c4` |
| Top after the clock tree, setup / hold | 0 ps | +10.4 ps / +14.7 ps, 3,987 hold buffers | `runs/top_backend.rst` (sixth pass), `c0fab04` |
| Top at global route, repaired, setup / hold | 0 ps | -17.5 ps (one recovery check into a north copy, after legalization; the ECO repaired it) / +10.0 ps, 1,304 hold buffers with the inputs' hold margins | `runs/top_backend.rst`, `c0fab04` |
| Top final after the ECO (flow's extraction), setup at SS / hold at FF | 0 ps | +6.3 ps / +8.0 ps after two rounds: 11 BUFx12 in front of the clock pins over their slew limits in the first, the setup and hold that they cost repaired in the second | `runs/clock_slew.rst`, `54a328f` |
| Top detailed route | 0 markers | 0 after the route, 0 after each ECO round | `runs/top_backend.rst`, `54a328f` |
| Top sign-off | SIGNOFF PASS | release 1.1: SIGNOFF PASS with `--release`, 30 checks (DRC on 408 of the die's 2,040 windows, the tool's sample; LVS by tracing, routing, slack, clocks, electrical, ir, levels, goals and record among them) | `runs/release_1_1.rst`, `54a328f` |
| `make signoff` from a clean checkout | both levels SIGNOFF PASS and the project's own checks passing | release 1.1 from a clean clone with an empty build: SIGNOFF PASS at both levels with `--release`, every own check passing, `make signoff` exiting 0 after 4 h 48 min on a shared machine, and `make handoff` passing | `runs/release_1_1.rst` (third attempt), `54a328f` |
| Top setup and hold, every mode and corner (sign-off) | 0 ps | `slack` 63 of 63: setup +2.0 ps at SS, hold +7.0 ps at FF (estimates: SRAM paths in the lanes' views) | `runs/release_1_1.rst`, `54a328f` |
| Top clocks: port skew and clock pins (sign-off) | 50 ps, 60 ps at TT | `clocks` 24 of 24: port skew 46.2 ps at most, worst register clock pin 38.9 ps at TT (`u_clamp_en4_north`; 50.2 ps on the sixth layout) | `runs/release_1_1.rst`, `54a328f` |
| Top electrical (sign-off) | 320 ps slew | `electrical` 19 of 19: worst slew 304 ps at SS, worst load 18.1 fF | `runs/release_1_1.rst`, `54a328f` |
| Top static IR drop, VDD / VDDS / VSS (sign-off) | 1.6% | `ir` passes: 4.84 / 3.03 / 8.17 mV, 0.69% / 0.43% / 1.17% of 0.7 V (estimate) | `runs/release_1_1.rst`, `54a328f` |
| Top power on the workload at TT | none | 356 mW: 15.6 mW in the top's own cells (0.12 mW of it leakage), plus eight lanes at 42.5 mW with the SRAMs at 3 mW each (estimate) | the sign-off's `power` check, `54a328f` |
| Top static IR drop before routing, VDD / VDDS / VSS | 1.6% | 0.77% / 0.81% / 1.18% (estimate) | `make top-ir-estimate`, `23d18c4` |
| IR drop of both levels per rail at 1.25 times peak, VDD / VDDS / VSS | 3% | 1.29% / 1.33% / 1.71% with the lane's own run over its re-seed (44.95 mW against 42.54 mW on the workload); the earlier estimate that packed the re-seed's power into its 96 cycles gave 2.98% / 3.09% / 4.03% on the fifth layout and is kept as an upper bound (estimate) | `runs/ir_both_levels.rst`, `make ir-maps`, `54a328f` |
| Flat timing, SS setup / hold, FF hold, every mode | 0 ps | on the sign-off's parasitics, all six runs pass: SS setup +2.0 ps, hold +23.0 / +23.9 / +23.9 ps; FF hold +2.5 ps (func800), +5.0 ps (func400), +7.0 ps (shift) | `runs/release_1_1.rst`, `54a328f` |
| Clock slew at every tree pin, every mode and corner | lane pins at the views' edge (70/47/35 ps), other pins 60 ps at TT scaled | on the sign-off's parasitics, 0 pins over in all nine runs (6, 13 and 18 at SS, TT and FF on the sixth layout): worst `u_lane5/clk_dsp` 66.8 ps against 70.0 ps at SS, 44.4 ps against 47.0 ps at TT, `clkbuf_leaf_331_clk_dsp_regs/A` 44.9 ps against 46.6 ps at FF | `runs/clock_slew.rst`, `54a328f` |
| Hand-off timing views against flat timing of the same layout | no port more than 2 ps optimistic, every mode, corner and check | every port passes in all nine pairs of views (the lane at SS, TT and FF, the top in func800 and func400 at each corner): the views give data ports 0.4 to 31.2 ps less slack than flat timing, and the lanes' scan inputs, whose flat hold slack is over 500 ps, up to 114.0 ps less; views written as in release 1.0 fail by up to 180.3 ps at FF (`make handoff-cases`; 181.8 ps on release 1.0's own layout) | `runs/handoff_views.rst`, `make handoff`, `54a328f` |
| SLVT share, top routed | at most 35% | 15.2% of cells | `make vt-util`, `54a328f` |
| Four-state reset of the final top with eight lanes, and of the lane | no unknown control output | none in 500 cycles, both | `make reset-x`, `54a328f` |
| Scan shift through the final lane / top | every chain, in order | lane: 4 chains, 5,423 flops, PASS; top: 37 chains, 49,414 flops, PASS | `make scan-sim`, `54a328f` |
| 400G simulation of the final netlists, lanes 4 to 7 unknown while VDDS is off | no unknown in always-on logic or at the outputs, lanes 0 to 3 at full rate, taps equal to the model | PASS, 1,940 cycles, 3 estimate periods with re-seeds, VDDS down, up and down | `runs/x400g.rst`, `54a328f` |
| Top aspect | 1.8:1 | 594.702 x 331.020 um, 1.797 | `make check-floorplan` |
| Top outline | 196,859 um2 (locked) | 594.702 x 331.020 um, 196,858 um2 | the frozen outline (`make check-floorplan`) |
| Top cells of its own | 34,000 planned (locked) | 33,993 after synthesis, 37,530 after placement, 43,893 on the final database (`make vt-util`) | `runs/runs.rst`, `54a328f` |
| Block rate, 800G / 400G | at most 128 cycles a block | 128 / 128 | bench, `FIGURE block_cycles` |
| Loop latency, 800G / 400G | at most 256 cycles | 194 / 178 | bench, `FIGURE loop_cycles` |
| Coverage, lines / branches | 90% | top 99.40% / 98.58%, lane 99.56% / 98.83% | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |
| Mutants caught, all / control | 85% and 70% | top 26 of 30 and 20 of 20, lane 29 of 30 and 19 of 20 | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |

## What is closed and what is open

Closed: the specification, reference model and RTL of both levels (frozen,
with the lane clock gate's cell size changed); the bench with its coverage
and mutant bars at both levels; `make signoff` of release 1.1 from a clean
checkout with an empty build, and `make handoff` on its result; the
sign-off command's release runs at both levels on release 1.1's layout (SIGNOFF PASS at `equ_lane` and `equ_top`,
slack in every mode and corner, clocks, electrical, IR, routing, LVS by
tracing and DRC on the tool's sample of windows among them); flat timing of
the whole hierarchy in every mode at SS and FF; the clock slew at every pin
of the top's trees in every mode and corner, now closed by the ECO's repair
on the extracted wires; the IR drop of both levels at 1.25 times the
re-seed's peak within 3% per rail (`runs/ir_both_levels.rst`); the scan
shift through all 37 chains, the four-state reset and the 400G simulations
of the final netlists; the SLVT share and utilization; the hand-off views
with their checks, the timing views no more than 2 ps optimistic against
flat timing at any port (`make handoff`, `runs/handoff_views.rst`).

Open:

- The area and power recovery after release 1.1
  (`runs/area_power_recovery_3.rst`): the layout with the east registers
  on a tree of their own saves 3.0% of the top's cell area and half its
  hold buffers, but its hold buffers moved from the pool to the bin inputs
  of the lanes (1,305, all there for the flow's margins alone), it saves
  only 0.3% of the top's leakage while its clock tree takes 0.34 mW more,
  and it has not been through a clean-checkout run. A swap to higher threshold voltages by
  slack was tried on a scratch copy of the fourth run's final top: its
  first batch (4,745 cells with over 200 ps of setup slack) left setup as
  it was, its second (5,123 cells over 120 ps) broke setup by 125 ps, and
  its step that swaps back cells under 15 ps found none, so it is not in
  the flow. The top's hold repair by
  class holds the SI pins false in the pass of the other endpoints, which
  also hides the D pins of the same scan flops from the resizer's repair in
  that pass (the timer itself still reports those D pins), so those get the
  scan class's margin. The north copies' balance on the middle of their
  arrivals (`1e374b8`) has not run yet.
- Setup at SS has 2.0 ps left at the sign-off and in flat timing, and FF
  hold 2.5 ps in flat timing, 12.4 and 2.2 ps less than on the sixth
  layout, after the ECO's clock slew buffers and the repairs that followed
  them.
- Six mutant survivors (top 6, 8, 18 and 22, lane 27 and 92) are listed
  with the logic that each changes and why no port shows it; one of them
  (lane 27) is equivalent to the design.
- The UPF is written but OpenROAD's `read_upf` accepts only its domain and
  isolation commands; the sign-off does not judge UPF.
- The hand-off views are written for the functional modes only, and the
  top's reset ports carry no arcs (their bound lies inside the block).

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
| `make handoff` | The hand-off views in `build/handoff/` (merged GDS, LEF, a late and an early Liberty view for each mode and corner of both levels, netlists, SPEF, SDC, UPF) and their checks, among them the comparison of every port's slack from the views with flat timing of the same layout; `make handoff-cases` shows each check fail on a bad input, views written as in release 1.0 among them. |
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
