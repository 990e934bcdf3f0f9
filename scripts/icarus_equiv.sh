#!/usr/bin/env bash
# Icarus copy equivalence
#
# usage: scripts/icarus_equiv.sh COPY_FOLDER LOG FILE...
# Proves with yosys that the module of each FILE of the design equals its
# copy under COPY_FOLDER. The modules below it are read as black boxes, so
# only the rewritten module is compared. LOG collects the yosys output.
set -euo pipefail

copies=$1
log=$2
shift 2
: > "$log"
failed=0

sources=$(scripts/sources.sh design)

for file in "$@"; do
  module=$(basename "$file" .sv)

  # read the packages, the module and the modules below it, which stay
  # black boxes
  files=$(echo "$sources" | grep '_pkg.sv$' | tr '\n' ' ')
  blackboxes=""
  pending=$file
  while [ -n "$pending" ]; do
    next=""
    for source in $pending; do
      for other in $( (grep -oE '^\s*pg_\w+\s*(#|\w+\s*\()' "$source" || true) | awk '{print $1}' | sort -u); do
        case " $blackboxes " in *" $other "*) continue ;; esac
        blackboxes="$blackboxes $other"
        next="$next $(echo "$sources" | grep "/$other.sv$")"
      done
    done
    files="$files $next"
    pending=$next
  done
  files="$files $file"
  blackboxes=$(for other in $blackboxes; do echo -n "--blackboxed-module $other "; done)
  copied=$(for source in $files; do echo -n "$copies/$source "; done)

  # read each side, prepare it and compare them register by register
  script="read_slang $blackboxes --top $module $files
prep -top $module
memory_map
rename $module gold
design -stash gold
read_slang $blackboxes --top $module $copied
prep -top $module
memory_map
rename $module gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert"

  echo "icarus_equiv: $module"
  if yosys -q -l "$log.$module" -p "$script" > /dev/null 2>&1; then
    (grep -A1 "Found [0-9]* \$equiv cells in equiv" "$log.$module" || true) | tail -n 1 | sed 's/^ */icarus_equiv:   /'
  else
    echo "icarus_equiv: $module FAIL, see $log"
    failed=1
  fi
  cat "$log.$module" >> "$log"
  rm -f "$log.$module"
done

[ $failed -eq 0 ] || exit 1
echo "icarus_equiv: every copy equals its source"
