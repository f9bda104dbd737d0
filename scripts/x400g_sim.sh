#!/bin/bash
# 400G simulation of the final netlists
#
# Usage: x400g_sim.sh OUT_DIR TOP_NETLIST LANE_NETLIST
# X400G_CASE, if set, names a sed script that alters the top netlist.
# Exit status: 0 on PASS, 1 on FAIL, 2 when the run cannot be set up.

set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
  echo "usage: x400g_sim.sh OUT_DIR TOP_NETLIST LANE_NETLIST" >&2
  exit 2
fi
out=$1
top_netlist=$2
lane_netlist=$3
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)
rm -f "$out/sim.log" "$out/check.log" "$out/x400g.trace" "$out/summary.txt"

# Copy the netlists without their filler cells, which carry no logic
for netlist in "$top_netlist" "$lane_netlist"; do
  echo "x400g_sim: $netlist, $(stat -c %y "$netlist" | cut -d. -f1), $(stat -c %s "$netlist") bytes"
done
filler='^ *FILLER(xp5)?_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$'
grep -vE "$filler" "$lane_netlist" > "$out/equ_lane.v"
grep -vE "$filler" "$top_netlist" > "$out/equ_top_final.v"
echo "x400g_sim: $(grep -cE "$filler" "$top_netlist" || true) and $(grep -cE "$filler" "$lane_netlist" || true) filler cells left out of the top and the lane"

# Apply the case, if any
if [ -n "${X400G_CASE:-}" ]; then
  echo "x400g_sim: top netlist altered by $X400G_CASE"
  sed -f "$X400G_CASE" "$out/equ_top_final.v" > "$out/equ_top_case.v"
  if cmp -s "$out/equ_top_final.v" "$out/equ_top_case.v"; then
    echo "x400g_sim: $X400G_CASE changed nothing" >&2
    exit 2
  fi
  mv "$out/equ_top_case.v" "$out/equ_top_final.v"
fi

# Put lanes 4 to 7 on the switched supply
sed 's/^\( *\)equ_lane \(u_lane[4-7]\) (/\1x400g_vdds_lane \2 (/' "$out/equ_top_final.v" > "$out/equ_top.v"
switched=$(grep -c '^ *x400g_vdds_lane u_lane[4-7] (' "$out/equ_top.v" || true)
if [ "$switched" -ne 4 ]; then
  echo "x400g_sim: found $switched of the 4 switched lanes in the top netlist" >&2
  exit 2
fi

# Cell models with every register at logic 0 from time 0 (the flop primitives
# hold the inverted state, the latch of the clock gates the true one). The
# reset from an unknown state is the four-state reset simulation's subject;
# here an unknown may only come from the switched lanes.
"$repo/scripts/scan_cell_models.sh" "$out/asap7_cells_kit.v"
awk '/^primitive / { name = $2; state = 0 }
     /^[ \t]*reg q;/ { state = 1 }
     /^[ \t]*table/ && state && name ~ /^altos_dff/ && name !~ /_err/ { print "\tinitial q = 1'"'"'b1;"; state = 0 }
     /^[ \t]*table/ && state && name ~ /^altos_latch/ { print "\tinitial q = 1'"'"'b0;"; state = 0 }
     { print }' "$out/asap7_cells_kit.v" > "$out/asap7_cells_init.v"
initialized=$(grep -B8 "initial q = " "$out/asap7_cells_init.v" | grep "^primitive" | sort -u | wc -l)

# Give every register output 10 ps. The clock trees are zero-delay but not of
# equal depth (a lane's registers are clocked some ten buffer stages ahead of
# the top's), so without it a top register takes a lane output of the same edge.
sed -E 's/^([ \t]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
  "$out/asap7_cells_init.v" > "$out/asap7_cells.v"
delayed=$(grep -c "buf #(0.01)" "$out/asap7_cells.v" || true)
echo "x400g_sim: $initialized register primitives start at logic 0, $delayed register cells' outputs take 10 ps"
if [ "$initialized" -eq 0 ] || [ "$delayed" -eq 0 ]; then
  echo "x400g_sim: no register found in the cell models" >&2
  exit 2
fi

# List the always-on registers
python3 "$repo/scripts/x400g_registers.py" "$out/equ_top.v" "$out/equ_lane.v" 0,1,2,3 \
  "$out/x400g_registers.svh" "$out/x400g_registers.txt"

# Compile
echo "x400g_sim: compiling"
iverilog -g2012 -o "$out/x400g.vvp" -s x400g_top_tb -I "$out" \
  "$out/asap7_cells.v" "$repo/model/fakeregfile_64x64.sv" "$out/equ_lane.v" "$out/equ_top.v" \
  "$repo/scripts/x400g_top_tb.sv" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 2; }
echo "x400g_sim: compiled in $(( $(date +%s) - start )) s"

verilator --binary -j 3 -Wno-fatal --top-module x400g_check -Mdir "$out/check" \
  "$repo/rtl/equ_pkg.sv" "$repo/model/equ_model_pkg.sv" "$repo/scripts/x400g_check.sv" \
  > "$out/check_build.log" 2>&1 || { tail -20 "$out/check_build.log"; exit 2; }
echo "x400g_sim: reference check built in $(( $(date +%s) - start )) s"

# Simulate, zero-delay but for the register outputs
# The state of lanes 4 to 7 is lost at random at each power-off, which can
# meet an SRAM read and write of one word. Those reports are counted, not shown.
sim_start=$(date +%s)
vvp -n "$out/x400g.vvp" +trace="$out/x400g.trace" +registers="$out/x400g_registers.txt" 2>&1 | tee "$out/sim.log" \
  | grep --line-buffered -v -e "fakeregfile_64x64: read and write" -e "^ *Time: .*u_mem" || true
sim_time=$(( $(date +%s) - sim_start ))
echo "x400g_sim: $(grep -c "fakeregfile_64x64: read and write" "$out/sim.log" || true) SRAM collisions reported"
echo "x400g_sim: simulated in $sim_time s"

# Check the trace against the reference model
if [ -s "$out/x400g.trace" ]; then
  "$out/check/Vx400g_check" +trace="$out/x400g.trace" 2>&1 | grep -v "^- " | tee "$out/check.log" || true
else
  echo "FAIL x400g_check: no trace" | tee "$out/check.log"
fi

# Judge
cycles=$(sed -n 's/^x400g: \([0-9]*\) cycles, .*/\1/p' "$out/sim.log" | tail -1)
wall=$(( $(date +%s) - start ))
{
  echo "top netlist: $top_netlist ($(stat -c %y "$top_netlist" | cut -d. -f1))"
  echo "lane netlist: $lane_netlist ($(stat -c %y "$lane_netlist" | cut -d. -f1))"
  echo "case: ${X400G_CASE:-none}"
  echo "cycles: ${cycles:-none}"
  echo "simulation: $sim_time s, wall time: $wall s"
  grep -h -e "^PASS" -e "^FAIL" "$out/sim.log" "$out/check.log" || true
} > "$out/summary.txt"
echo "x400g_sim: ${cycles:-no} cycles simulated, $wall s wall time"
if grep -q "^PASS x400g_sim" "$out/sim.log" && grep -q "^PASS x400g_check" "$out/check.log"; then
  echo "PASS x400g: 400G final netlists, ${cycles} cycles, $wall s" | tee -a "$out/summary.txt"
  exit 0
fi
echo "FAIL x400g: see $out/sim.log and $out/check.log" | tee -a "$out/summary.txt"
exit 1
