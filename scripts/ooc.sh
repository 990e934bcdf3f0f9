#!/usr/bin/env bash
# Out-of-context timing of one unit
#
# usage: scripts/ooc.sh [-D NAME[=VALUE]]... [-I DIR]... [-c NET=MHZ]...
#                       [-p PREPACK.py] [-s SEED] TOP MHZ SOURCE...
#
# MHZ applies to every clock without its own -c. The package and the common
# cells are always read, and the results go to $BUILD/ooc/TOP/ (BUILD is
# the make variable, build by default).
set -euo pipefail
ROOT="$(cd "$(dirname "$0")/.." && pwd)"

usage() {
  sed -n 's/^# usage: //p; s/^#   \{19\}/                      /p' "$0" >&2
  exit 2
}

DEFINES=()
CLOCKS=()
PREPACK=""
SEED=1
while getopts "D:I:c:p:s:h" option; do
  case "$option" in
    D) DEFINES+=(-D "$OPTARG") ;;
    I) DEFINES+=(-I "$OPTARG") ;;
    c) CLOCKS+=("$OPTARG") ;;
    p) PREPACK="$(realpath "$OPTARG")" ;;
    s) SEED="$OPTARG" ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 3 ] || usage
TOP="$1"
MHZ="$2"
shift 2

# collect the sources, dropping repeats
SOURCES=()
declare -A SEEN=()
for file in $("$ROOT/scripts/sources.sh" common) "$@"; do
  path="$(realpath -m "$file")"
  case "$file" in /*) ;; *) [ -e "$file" ] || path="$ROOT/$file" ;; esac
  [ -e "$path" ] || { echo "ooc: no such source: $file" >&2; exit 1; }
  [ -n "${SEEN[$path]:-}" ] && continue
  SEEN[$path]=1
  SOURCES+=("$path")
done

BUILD_DIR="${BUILD:-build}"
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/ooc/$TOP"
mkdir -p "$OUT"
cd "$OUT"
rm -f "$TOP.json" report.json nextpnr.log yosys.log stat.txt
echo "ooc: $TOP at $MHZ MHz, ${#SOURCES[@]} sources, output in $OUT"

# write the clock constraints of a multi-clock unit
{
  for clock in "${CLOCKS[@]}"; do
    net="${clock%%=*}"
    mhz="${clock#*=}"
    [ -n "$net" ] && [ "$net" != "$clock" ] || { echo "ooc: bad clock '$clock'" >&2; exit 2; }
    echo "ctx.addClock(\"$net\", $mhz)"
  done
  [ -n "$PREPACK" ] && cat "$PREPACK"
  true
} > clocks.py

# synthesize
echo "ooc: yosys synth_ecp5"
CELLS="$(yosys-config --datdir)/ecp5/cells_bb.v"
yosys -q -l yosys.log \
  -p "read_verilog -lib +/ecp5/cells_sim.v" \
  -p "read_slang ${DEFINES[*]} --top $TOP $CELLS ${SOURCES[*]}" \
  -p "synth_ecp5 -nowidelut -top $TOP -json $TOP.json" \
  -p "tee -o stat.txt stat" \
  || { echo "ooc: yosys failed, see $OUT/yosys.log" >&2; exit 1; }
grep -E "^ +[0-9]+ +(cells$|[A-Z])" stat.txt || true

# place and route
echo "ooc: nextpnr-ecp5 --freq $MHZ --seed $SEED"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq "$MHZ" --seed "$SEED" --pre-pack clocks.py \
  --json "$TOP.json" --report report.json > nextpnr.log 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  echo "ooc: nextpnr exited with $status, see $OUT/nextpnr.log"
  grep -E "^ERROR" nextpnr.log | head -n 20 || true
fi

# report utilization and every clock
python3 "$ROOT/scripts/timing_report.py" report.json nextpnr.log || status=1
exit "$status"
