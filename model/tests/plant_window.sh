#!/bin/bash
# Error window planted faults

set -u
build=${1:?usage: plant_window.sh BUILD_DIR}
work=$build/modeltest/plant_window
source_file=model/src/front_end.cc
objects=$(ls "$build"/model/obj/*.o 2>/dev/null | grep -v '/front_end\.o$')
[ -n "$objects" ] || { echo "plant_window: no model objects in $build/model/obj, run make model-lib"; exit 1; }

# fault name, exact text in the model, replacement
faults=(
  "window read after the SHOT enters it|if (s.window_over())|if (unsigned(__builtin_popcount(s.window << 1)) > s.loss_limit)"
  "no rejoin refusal|if (s.window_over())|if (false)"
  "window cleared at a rejoin|s.counters[HEAD_GOOD] += 2;|s.counters[HEAD_GOOD] += 2; s.window = 0;"
  "window cleared at set_lost|state->rotation_seen = false;|state->rotation_seen = false; state->window = 0;"
  "orphan counted as bad|result == WordClass::SEQUENCE_ERROR;|result == WordClass::SEQUENCE_ERROR || result == WordClass::ORPHAN;"
)

missed=0
for index in "${!faults[@]}"; do
  IFS='|' read -r name from to <<< "${faults[$index]}"
  dir=$work/$index
  mkdir -p "$dir"

  # plant the fault in a copy
  python3 -c 'import sys; s = open(sys.argv[1]).read(); n = s.count(sys.argv[2]); \
    sys.exit("text to replace found %d times" % n) if n != 1 else \
    open(sys.argv[3], "w").write(s.replace(sys.argv[2], sys.argv[4]))' \
    "$source_file" "$from" "$dir/front_end.cc" "$to" \
    || { echo "plant_window: $name: not planted"; exit 1; }

  echo "plant_window: $name: build"
  g++ -O2 -std=c++17 -Wall -Wextra -Imodel/include model/tests/test_model.cc "$dir/front_end.cc" \
    $objects -o "$dir/test_model" > "$dir/build.log" 2>&1 \
    || { echo "plant_window: $name: build failed, see $dir/build.log"; exit 1; }

  "$dir/test_model" > "$dir/run.log" 2>&1
  failed=$(sed -n 's/^model-test: failed //p' "$dir/run.log" | tr '\n' ' ')
  if [ -n "$failed" ]; then
    echo "plant_window: $name: caught by $failed"
  else
    echo "plant_window: $name: NOT caught, see $dir/run.log"
    missed=$((missed + 1))
  fi
done

[ $missed -eq 0 ] || { echo "plant_window: $missed faults not caught"; exit 1; }
echo "plant_window: every fault caught"
