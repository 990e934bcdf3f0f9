#!/usr/bin/env bash
# Self-test of the pin plan, page, timing report and PLL checks
#
# Every faulty input must make its check fail, and the good ones must pass.
set -euo pipefail
cd "$(dirname "$0")/.."
CASES=tests/cases/flow
WORK="${BUILD:-build}/flow_check"
mkdir -p "$WORK"
failures=0

# expect a command to pass or to fail
expect() {
  local want="$1" name="$2"
  shift 2
  if "$@" > "$WORK/last.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    reason="$(grep -m 1 -o 'FAIL: .*' "$WORK/last.log" || true)"
    echo "check_flow_scripts: ok    $name ($got${reason:+, $reason})"
  else
    echo "check_flow_scripts: MISS  $name, expected $want, got $got"
    sed 's/^/    /' "$WORK/last.log" | tail -n 5
    failures=$((failures + 1))
  fi
}

# run the pin plan on the committed constraints
expect pass "pin plan as committed" python3 scripts/pinplan.py

# copy a file with one fault planted, the pattern replaced once
plant() {
  python3 - "$1" "$2" "$3" "$4" <<'PY'
import re, sys
pattern, replacement, source, target = sys.argv[1:]
text = open(source).read()
changed, count = re.subn(pattern, lambda match: replacement, text, count=1)
if count != 1:
    sys.exit(f"pattern {pattern!r} not found in {source}")
open(target, "w").write(changed)
PY
}

# plant each constraint fault in a copy
while IFS=$'\t' read -r name pattern replacement; do
  case "$name" in ''|'#'*) continue ;; esac
  copy="$WORK/fault.lpf"
  plant "$pattern" "$replacement" fpga/pg_top.lpf "$copy"
  expect fail "pin plan, $name" python3 scripts/pinplan.py --lpf "$copy"
done < "$CASES/pinplan_faults.tsv"

# check the pin page as committed, then plant each page fault in a copy
expect pass "pin page as committed" python3 scripts/pinplan.py --check-rst doc/pins.rst
while IFS=$'\t' read -r name pattern replacement; do
  case "$name" in ''|'#'*) continue ;; esac
  copy="$WORK/pins.rst"
  plant "$pattern" "$replacement" doc/pins.rst "$copy"
  expect fail "pin page, $name" python3 scripts/pinplan.py --check-rst "$copy"
done < "$CASES/pins_page_faults.tsv"

# check the floorplan section as committed, then plant each fault in a copy
expect pass "floorplan page as committed" python3 scripts/floorplan_page.py doc/pins.rst
sites="${BUILD:-build}/floorplan_page/sites.json"
while IFS=$'\t' read -r name pattern replacement; do
  case "$name" in ''|'#'*) continue ;; esac
  copy="$WORK/floorplan.rst"
  plant "$pattern" "$replacement" doc/pins.rst "$copy"
  expect fail "floorplan page, $name" python3 scripts/floorplan_page.py "$copy" --sites "$sites"
done < "$CASES/floorplan_page_faults.tsv"
python3 -c 'import json, sys; sites = json.load(open(sys.argv[1])); sites[5][0] += 1; json.dump(sites, open(sys.argv[2], "w"))' \
  "$sites" "$WORK/sites_moved.json"
expect fail "floorplan page, one device block RAM site moved" python3 scripts/floorplan_page.py doc/pins.rst \
  --sites "$WORK/sites_moved.json"

# check the clock and reset page as committed, then plant each fault in a copy
netlist="$WORK/clock_page.json"
expect pass "clock page as committed" python3 scripts/clock_page.py doc/clocks_resets.rst --netlist "$netlist"
while IFS=$'\t' read -r name pattern replacement; do
  case "$name" in ''|'#'*) continue ;; esac
  copy="$WORK/clocks_resets.rst"
  plant "$pattern" "$replacement" doc/clocks_resets.rst "$copy"
  expect fail "clock page, $name" python3 scripts/clock_page.py "$copy" --netlist "$netlist" --reuse
done < "$CASES/clock_page_faults.tsv"

# run the timing report on its cases
report() { python3 scripts/timing_report.py "$CASES/$1" "$CASES/$2" --target core_clk=50 --target rgmii_rxc=125; }
expect pass "timing report, all clocks met" report report_good.json log_good.txt
expect fail "timing report, clock below target" report report_slow.json log_good.txt
expect fail "timing report, constraint eased" report report_eased.json log_good.txt
expect fail "timing report, no fmax section" report report_no_fmax.json log_good.txt
expect fail "timing report, hold violation" report report_good.json log_hold.txt
expect fail "timing report, no routed section" report report_good.json log_unrouted.txt
expect fail "timing report, log cut short" report report_good.json log_cut.txt
expect fail "timing report, missing report" report report_absent.json log_good.txt
expect fail "timing report, missing clock" python3 scripts/timing_report.py "$CASES/report_good.json" \
  "$CASES/log_good.txt" --target tx_clk=125

# run the PLL check on netlist extracts
expect pass "PLL check, settings as planned" python3 scripts/pll_check.py "$CASES/pll_good.json"
expect fail "PLL check, feedback divide changed" python3 scripts/pll_check.py "$CASES/pll_feedback.json"
expect fail "PLL check, phase off the budget" python3 scripts/pll_check.py "$CASES/pll_good.json" --phase 90

if [ "$failures" -ne 0 ]; then
  echo "check_flow_scripts: FAIL, $failures misses"
  exit 1
fi
echo "check_flow_scripts: PASS"
