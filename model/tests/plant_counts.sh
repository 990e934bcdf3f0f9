#!/bin/bash
# Interferer count planted faults

set -u
build=${1:?usage: plant_counts.sh BUILD_DIR}
work=$build/modeltest/plant_counts
[ -d "$build/model/obj" ] || { echo "plant_counts: no model objects in $build/model/obj, run make model-lib"; exit 1; }

# Each row: fault name, model source, exact text, replacement, and the test
# that must fail (or rates:SCENE for pg_rates --records), separated by @@
# because the C++ text holds bars. A \n in the text stands for a line break.
faults=(
  "mask keeps the last head only @@ gate.cc @@ heads |= uint8_t(1u << (interferer.head & 3)); @@ heads = uint8_t(1u << (interferer.head & 3)); @@ count_two_other_heads"
  "mask bit to the next head @@ gate.cc @@ heads |= uint8_t(1u << (interferer.head & 3)); @@ heads |= uint8_t(1u << ((interferer.head + 1) & 3)); @@ count_neighbor_and_other_head"
  "code mismatch scanned @@ gate.cc @@ if (own_code) { @@ if (true) { @@ count_not_taken_for_code_mismatch"
  "counts taken at overflow @@ gate.cc @@ if (!shot.overflow) @@ if (true) @@ count_at_32_and_33_interferers"
  "no OVERFLOW flag @@ gate.cc @@ self.counts.overflow = true; @@ self.counts.overflow = false; @@ count_at_32_and_33_interferers"
  "bound without the overflowing windows @@ gate.cc @@ count_return(self, result.cause, result.explain_heads, heads); @@ count_return(self, result.cause, result.explain_heads, result.explain_heads); @@ count_at_32_and_33_interferers"
  "no GAP at a filled visit @@ gate.cc @@ self.counters[LANE_FILLED_VISITS]++;\n    mark_gap(self, rotation); @@ self.counters[LANE_FILLED_VISITS]++; @@ gap_from_filled_and_dropped_visits"
  "no GAP at a dropped SHOT @@ gate.cc @@ mark_gap(self, item.rotation); @@ (void)0; @@ gap_from_filled_and_dropped_visits"
  "no GAP at a dropped fill @@ gate.cc @@ mark_gap(self, rotation);\n      log_drop @@ log_drop @@ gap_from_filled_and_dropped_visits"
  "GAP not gated by the open rotation @@ gate.cc @@ if (self.open && (rotation & 0xffffff) == self.counts.rotation) @@ if (self.open) @@ gap_of_a_late_fill_stays_with_its_rotation"
  "incomplete mark ignored @@ gate.cc @@ record.gap = record.gap || (!lost && incomplete); @@ record.gap = record.gap || (!lost && false); @@ gap_of_a_late_fill_stays_with_its_rotation"
  "rotation end without the last channel @@ gate.cc @@ target.last_channel % lane_channels == lane_channels - 1 @@ true @@ gap_of_a_late_fill_stays_with_its_rotation"
  "no LOST flag @@ gate.cc @@ record.lost = lost; @@ record.lost = false; @@ lost_and_first_flags"
  "no FIRST flag @@ gate.cc @@ self.counts.first = item.rejoin; @@ self.counts.first = false; @@ lost_and_first_flags"
  "no close at LOST @@ gate.cc @@ close_rotation(self, true, false); @@ (void)0; @@ lost_and_first_flags"
  "accepted returns in place of points @@ gate.cc @@ record.points_before = self.counters[LANE_POINTS];\n    self.records.push_back(record); @@ record.points_before = self.counters[LANE_ACCEPTED];\n    self.records.push_back(record); @@ record_follows_its_rotation_points"
  "COUNT_ENABLE always set @@ gate.cc @@ item.count_enable = state.set.count_enable; @@ item.count_enable = true; @@ count_enable_committed_at_rotation"
  "commit at once keeps COUNT_ENABLE @@ gate.cc @@ head[next.head].set = next.set; @@ { bool kept = head[next.head].set.count_enable; head[next.head].set = next.set; head[next.head].set.count_enable = kept; } @@ count_enable_commit_of_lost_head"
  "COUNT_ENABLE not in bit 28 @@ formats.cc @@ word.set_field(28, 28, set.count_enable); @@ (void)0; @@ count_enable_in_rotation_bit_28"
  "counts in reverse head order @@ gate.cc @@ bits.set_field(lsb + 16, lsb, std::min(count[g], count_limit)); @@ bits.set_field(17 * g + 16, 17 * g, std::min(count[g], count_limit)); @@ record_word_layout"
  "no saturation @@ gate.cc @@ count[g] = std::min(count_limit, count[g] + 1); @@ count[g] = count[g] + 1; @@ count_saturates_at_17_bits"
  "own head not counted for a neighbor @@ gate.cc @@ if (cause == Cause::NEIGHBOR || cause == Cause::OTHER_HEAD) @@ if (cause == Cause::OTHER_HEAD) @@ rates:tests/cases/short_crosstalk.scene"
)

missed=0
for index in "${!faults[@]}"; do
  IFS=$'\x01' read -r name file from to expected <<< "${faults[$index]// @@ /$'\x01'}"
  dir=$work/$index
  mkdir -p "$dir"
  objects=$(ls "$build"/model/obj/*.o | grep -v "/${file%.cc}\.o\$")

  # plant the fault in a copy
  python3 -c 'import sys; s = open(sys.argv[1]).read(); f = sys.argv[2].replace("\\n", "\n"); \
    t = sys.argv[4].replace("\\n", "\n"); n = s.count(f); \
    sys.exit("text to replace found %d times" % n) if n != 1 else open(sys.argv[3], "w").write(s.replace(f, t))' \
    "model/src/$file" "$from" "$dir/$file" "$to" \
    || { echo "plant_counts: $name: not planted"; exit 1; }

  # build the unit tests or the rates command on the copy
  if [[ $expected == rates:* ]]; then
    main=tools/pg_rates.cc
  else
    main=model/tests/test_model.cc
  fi
  echo "plant_counts: $name: build"
  g++ -O2 -std=c++17 -Wall -Wextra -Imodel/include "$main" "$dir/$file" $objects -o "$dir/planted" \
    > "$dir/build.log" 2>&1 \
    || { echo "plant_counts: $name: build failed, see $dir/build.log"; exit 1; }

  # run it and look for the expected failure
  if [[ $expected == rates:* ]]; then
    "$dir/planted" "${expected#rates:}" --records > "$dir/run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "own-head counts differ from counter 4" "$dir/run.log"; then
      echo "plant_counts: $name: caught by pg_rates --records: $(grep -m 1 'counter 4 has' "$dir/run.log")"
    else
      echo "plant_counts: $name: NOT caught by pg_rates --records (exit $status), see $dir/run.log"
      missed=$((missed + 1))
    fi
    continue
  fi
  "$dir/planted" > "$dir/run.log" 2>&1
  failed=$(sed -n 's/^model-test: failed //p' "$dir/run.log" | tr '\n' ' ')
  if grep -qx "model-test: failed $expected" "$dir/run.log"; then
    echo "plant_counts: $name: caught by $failed"
  else
    echo "plant_counts: $name: NOT caught by $expected (failed: ${failed:-none}), see $dir/run.log"
    missed=$((missed + 1))
  fi
done

[ $missed -eq 0 ] || { echo "plant_counts: $missed faults not caught"; exit 1; }
echo "plant_counts: every fault caught"
