# Physical flow

The flow takes the lane partition `equ_lane` and then the top `equ_top` from
RTL to a placed database on ASAP7. Synthesis runs in ORFS with a
configuration per level. Floorplan, power grid and placement are openroad
scripts of this folder, and the constraints are in `sdc/`. The top reads the
lane as a hard macro through the LEF and Liberty views written from the
placed lane.

## Running

The main Makefile includes `flow/flow.mk`. Each target runs the stages
before it. A stage is skipped when the contents of its inputs and its
command line are those of its last good run, as recorded in the stamp file
of its build folder.

| Target | Product | Time |
| --- | --- | --- |
| `kit` | `build/kit/fakeregfile_64x64.lib`, the SRAM view without power tables | 1 s |
| `lane-synth` | `build/lane/synth/equ_lane.v` | 4.5 min |
| `lane-floorplan` | `build/lane/floorplan/equ_lane.odb` | 15 s |
| `lane-place` (`lane-gpl`) | `build/lane/place/equ_lane.odb`, `stats.txt`, `timing_func.txt` | 13 min |
| `lane-abstract` | `build/lane/views/equ_lane.lef` and one Liberty view a corner | 1 min |
| `top-synth` | `build/top/synth/equ_top.v` | 2 min |
| `top-floorplan` | `build/top/floorplan/equ_top.odb` | 15 s |
| `top-place` | `build/top/place/equ_top.odb`, `stats.txt`, `timing_func800.txt`, `timing_func400.txt` | see below |
| `check-floorplan` | the floorplan rules on the placed lane | 2 s |

The times are for 4 threads. Every openroad session pins its thread count,
so a rerun gives the same database.

To try the floorplan check on a bad input, name one of the cases:

    make check-floorplan FLOORPLAN_CASE=$PWD/tests/cases/floorplan_west_r0.tcl

It must fail.

## Floorplan

The sizes are derived in `flow/common/floorplan.tcl` from the synthesis of
the RTL default and are shared by both levels and by the check. The lane
core is sized for 54% utilization, and the top die for an aspect ratio of
1.8 with the lane row along its north edge.

| Item | Size or position (um) |
| --- | --- |
| Lane outline | 64.206 x 276.480, core one row inside at north and south |
| Top die | 594.702 x 331.020 |
| Lane row | lanes 0 to 7 from west to east, 10.098 channels, 5.184 to the side edges, every lane x a multiple of 0.432 (on the M5 tracks), bottom at 44.28 |
| Strip for top logic | 34.02 at the south edge, then a 10.26 channel |
| Switched region R | x 297.324 to the east edge, y 38.07 to the lane row's north edge |
| Keep-out K | 30.024 x 30.240, centred under the lane 4/5 channel, top at 42.12 |
| Lane pin window | 10.0 to 54.206 from the lane's west edge, north and south edges |

In the lane, the seven SRAMs stand in two columns at the west and east
edges. The tap memories are in the northern third and the correlation
memories in the middle third. The west column is mirrored so that all pins
face the lane's centre, and a strip in front of the pins is held at half
density for the hold buffers that come later.

At the top, rows are cut out of R and K, so that no top cell is placed
there. The clamps are held in the eight rows below R by one region a lane.
VDDS reaches lanes 4 to 7 through M8 and M9 straps over R only. pdngen
leaves each lane's grid on its own, so the power script draws one M8 strap
of VSS and one of VDDS across the four lanes. The VSS strap overlaps the
always-on VSS strap in the lane 3/4 channel, which makes VSS one net in
metal.

## Placement

Before placement, every `DFFHQNxN` is replaced by `SDFHxN` of the same Vt,
apart from the flops of `equ_sync` and `equ_reset_sync`. The clamp enable
and the reset synchronizers have an asynchronous reset and are not
affected. SE is tied to `scan_en`. After global placement the lane's flops
are stitched by location into its four chains. The top's five chains (four
on `clk_dsp`, one on `clk_pm`) are stitched by location after its global
placement, and stitched again by clock leaf once its clock tree is built
(`flow/common/scan_leaf.tcl`), so that most shift hops join two flops of
one leaf. Chain lengths and ports stay as they were.

Each placement script stops with a non-zero exit on any of these:

- an SDC name that matches nothing
- an endpoint without a timing check (`check_setup -unconstrained_endpoints`)
- a macro that is not fixed, off the placement grid, outside the core or
  overlapping another one
- a supply pin without its net, or a supply net that fails
  `check_power_grid`

Placement is timing driven, followed by `repair_design` and detailed
placement. Timing is then reported at the slow corner with parasitics
estimated from the placement, once for each functional mode.

## Known limits

- OpenSTA passes no clock through an ICG whose SE is held high, so in the
  shift mode the lanes' registers are untimed at the top. The sign-off
  tool times them.
- The lane's IR drop (0.8% at 1.25 times the peak power) is not checked
  here. The M8 and M9 layers have no resistance in the platform's RC
  settings.
