#!/usr/bin/env bash
# Synthesis of one unit alone, the image's way
#
# usage: scripts/unit_alone.sh NAME TOP [-G PARAM=VALUE]... -- SOURCE...
set -euo pipefail
ROOT="$(cd "$(dirname "$0")/.." && pwd)"
name=$1
top=$2
shift 2
parameters=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do parameters+=("$1"); shift; done
[ $# -gt 0 ] || { echo "unit_alone: no sources"; exit 2; }
shift

BUILD_DIR="${BUILD:-build}"
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
out="$BUILD_DIR/alone/$name"
mkdir -p "$out"
rm -f "$out/stat.txt"
cd "$ROOT"
echo "unit_alone: $name ($top ${parameters[*]:-}), synth_ecp5 -nowidelut"

# synthesize with the steps of make synth
yosys -q -l "$out/yosys.log" \
  -p "read_verilog -lib +/ecp5/cells_sim.v" \
  -p "read_slang --top $top ${parameters[*]:-} $(yosys-config --datdir)/ecp5/cells_bb.v $(scripts/sources.sh common | tr '\n' ' ') $*" \
  -p "techmap -map +/techmap.v t:\$lt t:\$le t:\$gt t:\$ge" \
  -p "synth_ecp5 -nowidelut -top $top" \
  -p "tee -q -o $out/stat.txt stat" \
  || { echo "unit_alone: $name: yosys failed, see $out/yosys.log"; exit 1; }

# count LUT4 equivalents as make utilization does
count() { awk -v type="$1" '$2 == type {value = $1} END {print value + 0}' "$out/stat.txt"; }
luts=$(count LUT4); carries=$(count CCU2C); rams=$(count TRELLIS_DPR16X4)
flops=$(count TRELLIS_FF); blocks=$(count DP16KD)
[ "$luts" -gt 0 ] || { echo "unit_alone: $name: no LUT4 count in $out/stat.txt"; exit 1; }
echo "unit_alone: $name: $luts LUT4, $carries CCU2C, $rams DPR16X4, $flops flip-flops, $blocks DP16KD," \
  "$((luts + 2 * carries + 4 * rams)) LUT4 equivalents"
