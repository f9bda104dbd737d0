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

![The routed top (commit `a6c4fb6`): the eight lanes in a row along the north edge under the M8/M9 mesh (lanes 4 to 7 under the VDDS grid of region R), the strip of the top's logic along the south edge](runs/top_final.png)

The design is not signed off: the lane's whole sign-off passes, and the top's is open on the items listed below. doc/integration.rst tells a chip team how to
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
| Top after the clock tree, setup / hold | 0 ps | +9.8 ps / +14.8 ps, 3,734 hold buffers (was 4,874) | `runs/hold_buffers.rst`, `23d18c4` |
| Top at global route, repaired, setup / hold | 0 ps | -15.6 ps / -6.3 ps | `runs/runs.rst`, `751bf41` |
| Top final after the ECO (flow's extraction), setup at SS / hold at FF | 0 ps | +2.6 ps / +6.3 ps | `runs/top_backend.rst`, `a6c4fb6` |
| Top detailed route | 0 markers | 1 after the route, 0 after the ECO | `runs/top_backend.rst` |
| Top sign-off | SIGNOFF PASS | no verdict: the whole run at `a6c4fb6` was killed for memory after 65 minutes, with 24 checks passed and `electrical` open on its pending row; routing passed on its own run (`--only`), whose DRC was stopped after 72 of 408 windows, so DRC, levels and goals were not judged | `runs/top_signoff.rst` |
| Top setup and hold, every mode and corner (sign-off) | 0 ps | `slack` passes, 63 of 63 items | `runs/top_signoff.rst`, `a6c4fb6` |
| Top port skew and clock pins (sign-off) | 50 ps, 60 ps at TT | `clocks` passes, 24 of 24 items (north copies 543.8 ps against the registers' mean of 543.1 ps at SS) | `runs/top_signoff.rst`, `runs/top_backend.rst` |
| Top static IR drop, VDD / VDDS / VSS (sign-off) | 1.6% | `ir` passes: 5.41 / 3.03 / 8.39 mV, 0.77% / 0.43% / 1.20% of 0.7 V (estimate) | the sign-off's IR logs, `a6c4fb6` |
| Top power on the workload at TT | none | 15.2 mW in the top's own cells, plus eight lanes at 42.5 mW (estimate) | the sign-off's `power/instances.tsv`, `a6c4fb6` |
| Top static IR drop before routing, VDD / VDDS / VSS | 1.6% | 0.77% / 0.81% / 1.18% (estimate) | `make top-ir-estimate`, `23d18c4` |
| IR drop of both levels per rail at 1.25 times peak, VDD / VDDS / VSS | 3% | not computed on the fourth top (`make ir-total` reads the whole run's report, which the killed run did not write); on the third top with the lane at its earlier 81.2 mW: 2.24% / 2.35% / 2.995% (estimate; open question on the re-seed's peak, see below) | `scripts/ir_total.py`, `d234bff` |
| Flat timing, SS setup / hold, FF hold, every mode | 0 ps | SS +2.6 / +0.9 ps, FF -1.7 ps in func800 and func400 (open), shift passes | `runs/flat_timing.rst`, `a6c4fb6` |
| Clock slew at every tree pin, every mode and corner | lane pins at the views' edge (75/55/45 ps), other pins 60 ps at TT scaled | lane pins pass (worst 67.7 ps at SS); 36, 87 and 148 other pins over at SS, TT and FF (open) | `runs/clock_slew.rst`, `a6c4fb6` |
| SLVT share, top routed | at most 35% | 15.4% of cells | `make vt-util`, `a6c4fb6` |
| Four-state reset of the final top with eight lanes, and of the lane | no unknown control output | none in 500 cycles, both | `scripts/reset_x_sim.sh`, `a6c4fb6` |
| Scan shift through the final lane / top | every chain, in order | lane: 4 chains, 5,423 flops, PASS; top: 37 chains, 49,414 flops, PASS | `scripts/scan_shift_sim.sh`, `a6c4fb6` |
| 400G simulation of the final netlists, lanes 4 to 7 unknown while VDDS is off | no unknown in always-on logic or at the outputs, lanes 0 to 3 at full rate, taps equal to the model | PASS, 1,940 cycles, 3 estimate periods with re-seeds, VDDS down, up and down | `runs/x400g.rst`, `a6c4fb6` |
| Top aspect | 1.8:1 | 594.702 x 331.020 um, 1.797 | `make check-floorplan` |
| Top outline | 196,859 um2 (locked) | 594.702 x 331.020 um, 196,858 um2 | the frozen outline (`make check-floorplan`) |
| Top cells of its own | 34,000 planned (locked) | 33,993 after synthesis, 37,530 placed, 42,759 routed | `runs/runs.rst` |
| Block rate, 800G / 400G | at most 128 cycles a block | 128 / 128 | bench, `FIGURE block_cycles` |
| Loop latency, 800G / 400G | at most 256 cycles | 194 / 178 | bench, `FIGURE loop_cycles` |
| Coverage, lines / branches | 90% | top 99.40% / 98.58%, lane 99.56% / 98.83% | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |
| Mutants caught, all / control | 85% and 70% | top 26 of 30 and 20 of 20, lane 29 of 30 and 19 of 20 | `signoff run --only ...,coverage,mutants` at `83960eb` (top), lane sign-off at `7a33f75` |

## What is closed and what is open

Closed: the specification, reference model and RTL of both levels (frozen,
with the lane clock gate's cell size changed); the bench with its coverage
and mutant bars at both levels; the lane's whole sign-off (SIGNOFF PASS at
`7a33f75`); the top routed to GDS through its ECO stage with no router
marker, setup and hold met in the flow's extraction and in the sign-off's
slack check (63 of 63 items); the top's static IR drop within its 1.6% share
on VDD, VDDS and VSS (the extra M5 pair at K's west edge took the VSS
estimate from 1.36% to 1.18%); the tree balanced on the lanes (3,734 hold
buffers at the tree stage, none on the bin inputs); the scan shift,
four-state reset and 400G simulations of the final netlists; the hand-off
views with their checks (`make handoff`, run on the third routed top).

The top's whole run at `a6c4fb6` (`runs/top_signoff.rst`) was killed by the
kernel's out-of-memory killer after 65 minutes, while the project's own flat
timing and clock slew checks ran beside it, and printed no verdict. Up to
then 24 checks had passed (among them slack, clocks, ir, lvs, power, grid,
crossings, rtl and the bench with its coverage and mutants) and `electrical`
was open on its pending row. A run of routing, DRC, levels and goals on
their own passed routing, but its DRC (72 of 408 windows in 38 minutes at six
jobs) was stopped so that this pass could land: DRC, levels and goals of this
top were not judged.

Open, each listed in `signoff/pending` with its figure and cause:

- Electrical: two nets from the strip to lane 6's north clamp-enable copy
  cross region R (285 um) without a repeater, since no always-on cell may
  stand in R, and see 475 ps and 447 ps of slew at SS against 320 ps. They
  need a repeater chain up the always-on half of the lane 3/4 channel, as the
  north clock branch has.
- Clock slew (`make clock-slew`): every lane clock pin is now within the
  lanes' views' edge (worst 67.7 ps at SS against 75 ps), but 36 other tree
  pins at SS (worst 116 ps at a leaf buffer's input against 86.6 ps, and the
  clock inputs of the gates of lanes 0 and 7), 87 at TT and 148 at FF are
  over the limit derived from the sign-off's 60 ps at TT. The level above
  the leaves still spreads its leaf buffers over long wires.
- Flat timing (`make flat-timing`): -1.7 ps of hold at FF in func800 and
  func400, from lane 2's reducer to its link. The lane's fast view is written
  for a 45 ps clock edge, while the ICGx5 drives the lane's pin with about 19
  ps at FF, so the top's repair, which times the lane by its view, left the
  path short. The views' edges should follow the measured slews.
- The IR drop of both levels per rail at 1.25 times peak (`make ir-total`)
  was not computed on the fourth top, since it reads the top's whole-run
  report. On the third top it gave 2.24%, 2.35% and 2.995% on VDD, VDDS and
  VSS with a single scale for the peak; an analysis of the lane at its peak
  powers shows the re-seed logic drawing its current in one spot, which gives
  6.0 mV of lane drop if the re-seed's power spreads over its computation and
  blend, and 13.5 mV if it is packed into its 96 cycles, enough to pass 3% on
  every rail in the first case and not in the second
  (`runs/ir_lane_vdd_reseed.png`). A power run on a window over one re-seed
  (the sign-off's `power.from_ns` and `to_ns`) is needed to settle it.
- Six mutant survivors (top 6, 8, 18 and 22, lane 27 and 92) are listed
  with the logic that each changes and why no port shows it; one of them
  (lane 27) is equivalent to the design.
- `make signoff` from a clean checkout has not been run in one piece: the
  lane was last rebuilt from synthesis at `c23ce48` and its layout is
  unchanged since, and the top was rebuilt from synthesis in this pass, stage
  by stage. The hand-off views were built and checked on the third routed top
  only.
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
| `make post` | The project's own checks on the final netlists and databases, each of which fails the target: scan shift through every chain, the four-state reset simulation, the 400G simulation with lanes 4 to 7 unknown, flat timing of the whole hierarchy in every mode at SS and FF, the SLVT share and utilization, the IR drop of both levels per rail at 1.25 times peak with its maps, and the slew at every pin of the top's clock trees. |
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
