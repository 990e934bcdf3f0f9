// Lanes against the bit-exact model

#include <algorithm>

#include "checks.h"

namespace tb {

GateCheck::GateCheck(Bench &bench_, unsigned bins_)
    : model(std::make_unique<pg::GateModel>(bins_)), bench(bench_), bins(bins_) {
  model->keep_history_writes(true);
}

// Gather the four words of each pixel written to the SRAM and compare the
// pixel with the lane's next history write in the model.
void GateCheck::sram_write(uint32_t address, uint64_t data, Femto time) {
  uint32_t pixel = address >> 2;
  int word = int(address & 3);
  if (word == 0) {
    open_pixel = pixel;
    open_words = 0;
  }
  if (pixel != open_pixel || word != open_words) {
    fail("SRAM write to word %05x breaks the four-word pixel write of pixel %u", address, open_pixel);
    open_pixel = ~0u;
    return;
  }
  open_data[word] = pg::unpack_candidate(data);
  if (pg::pack_candidate(open_data[word]) != data)
    fail("SRAM write of %09llx to %05x is not a valid candidate word", (unsigned long long)data, address);
  open_words++;
  if (open_words < 4) return;
  open_pixel = ~0u;
  if (pixel >= uint32_t(pg::pixel_count)) {
    fail("pixel write to unused pixel %u", pixel);
    return;
  }
  int head = int(pixel / (pg::channel_count * pg::pixel_stride));
  int channel = int(pixel / pg::pixel_stride) % pg::channel_count;
  int lane = pg::lane_of(head, channel);
  sram_pixels[lane].push_back(pg::HistoryWrite{pixel, open_data});

  // retire the lane's taken write of this pixel
  auto &taken = taken_writes[lane];
  auto landed = std::find(taken.begin(), taken.end(), pixel);
  if (landed != taken.end()) taken.erase(taken.begin(), landed + 1);
  (void)time;
  drain();
}

void GateCheck::write_taken(int lane, uint32_t pixel) {
  auto &taken = taken_writes[size_t(lane)];
  taken.push_back(pixel);

  // Drop the oldest write past 64, because a test that closes the ports
  // without following them never retires the writes that a reset lost.
  if (taken.size() > 64) taken.pop_front();
}

void GateCheck::discard_taken(int lane) {
  for (uint32_t pixel : taken_writes[size_t(lane)]) discard_write(lane, pixel);
  taken_writes[size_t(lane)].clear();
}

void GateCheck::token(const pg::LaneToken &token, bool refused) {
  // track each head's rotation, which a refused SHOT's drop names
  if (token.kind == pg::TokenKind::ROTATION) rotation[token.head] = uint32_t(token.word.field(91, 68));
  if (refused) {
    unsigned channel = unsigned(token.word.field(91, 87));
    unsigned bin = unsigned(token.word.field(86, 76));
    int lane = token.head * 2 + (channel >= 16 ? 1 : 0);
    model->drop_shot(lane, token.head, int(channel), int(bin), rotation[token.head], pg::DropCause::QUEUE_FULL);
    refused_shots++;
  }
  model->push(token);
  drain();
}

void GateCheck::commit_lost(int head, const pg::ParameterSet &set) {
  model->commit_at_once(head, set);
  drain();
}

void GateCheck::hold(int head, bool wait) { waiting[head] = wait; }

void GateCheck::commit_applied(int head, const pg::ParameterSet &set, uint32_t rotation) {
  model->commit(head, set, rotation);
  waiting[head] = false;
  drain();
}

void GateCheck::drain() {
  for (bool wait : waiting)
    if (wait) return;
  model->run();
  for (int lane = 0; lane < 8; lane++) {
    auto &points = model->points(lane);
    while (!points.empty()) {
      expected[lane].push_back(points.front());
      points.pop_front();
      points_expected++;
    }
    match(lane);

    // history writes in lane order
    auto &model_writes = model->history_writes(lane);
    while (compare_history && !model_writes.empty()) {
      auto skipped = discarded[lane].find(model_writes.front().pixel);
      if (skipped != discarded[lane].end()) {
        discarded[lane].erase(skipped);
        model_writes.pop_front();
        writes_discarded++;
        continue;
      }
      if (sram_pixels[lane].empty()) break;
      const pg::HistoryWrite &want = model_writes.front();
      const pg::HistoryWrite &got = sram_pixels[lane].front();
      if (want.pixel != got.pixel || !(want.data == got.data)) {
        fail("lane %d history write %llu: SRAM got pixel %u = %s, model writes pixel %u = %s", lane,
             (unsigned long long)pixels_compared, got.pixel, pg::pack_pixel(got.data).hex().c_str(), want.pixel,
             pg::pack_pixel(want.data).hex().c_str());
        compare_history = false;
        break;
      }
      model_writes.pop_front();
      sram_pixels[lane].pop_front();
      pixels_compared++;
    }
    if (!compare_history) model_writes.clear();
  }
}

void GateCheck::point(const pg::Point &point, Femto time) {
  int lane = pg::lane_of(point.head, point.channel);
  received_count[lane]++;

  // The planted fault swaps the fifth and sixth points of lane 0.
  if (bench.options.swap_points && lane == 0 && received_count[lane] == 5) {
    swap_held = std::make_pair(point, time);
    return;
  }
  received[lane].emplace_back(point, time);
  if (swap_held && lane == 0) {
    received[lane].push_back(*swap_held);
    swap_held.reset();
    swap_planted = true;
  }
  lane_points[lane]++;
  match(lane);
}

void GateCheck::tolerate(Femto from, Femto to) { tolerated.emplace_back(from, to); }

void GateCheck::match(int lane) {
  auto &want = expected[lane];
  auto &got = received[lane];
  while (!want.empty() && !got.empty()) {
    if (want.front() == got.front().first) {
      want.pop_front();
      got.pop_front();
      points_matched++;
      continue;
    }

    // A point of a shot inside a reset window may be missing.
    bool skip = false;
    if (bench.front && bench.front->stamp_time) {
      Femto stamp = bench.front->stamp_time(want.front().stamp);
      for (const auto &window : tolerated)
        if (stamp >= window.first && stamp <= window.second) skip = true;
    }
    if (skip) {
      want.pop_front();
      points_skipped++;
      continue;
    }

    bool later = false;
    for (const pg::Point &point : want)
      if (point == got.front().first) later = true;
    fail("lane %d point mismatch at %s: received %s, model expects %s%s", lane,
         time_text(got.front().second).c_str(), pg::describe(got.front().first).c_str(),
         pg::describe(want.front()).c_str(),
         later ? " (the received point comes later in the model's order)" : "");
    got.pop_front();
    return;
  }
}

void GateCheck::restart(unsigned bins_) {
  bins = bins_;
  model = std::make_unique<pg::GateModel>(bins);
  model->keep_history_writes(true);
  for (auto &lane : expected) lane.clear();
  for (auto &lane : sram_pixels) lane.clear();
  for (auto &lane : taken_writes) lane.clear();
  waiting = {};
}

void GateCheck::finish() {
  for (bool wait : waiting)
    if (wait) fail("a commit never reported its rotation");
  model->finish();
  drain();
  for (int lane = 0; lane < 8 && compare_history; lane++) {
    if (!sram_pixels[lane].empty())
      fail("lane %d wrote pixel %u to the SRAM, which the model does not write", lane, sram_pixels[lane].front().pixel);
    else if (!model->history_writes(lane).empty())
      fail("lane %d never wrote pixel %u (%zu history writes missing)", lane, model->history_writes(lane).front().pixel,
           model->history_writes(lane).size());
    else if (!discarded[lane].empty())
      fail("lane %d: a discarded write of pixel %u was never made by the model (%zu left)", lane,
           *discarded[lane].begin(), discarded[lane].size());
  }
  for (int lane = 0; lane < 8; lane++) {
    if (!received[lane].empty()) {
      fail("lane %d sent point %s that the model does not expect", lane,
           pg::describe(received[lane].front().first).c_str());
      return;
    }
    while (!expected[lane].empty()) {
      bool skip = false;
      if (bench.front && bench.front->stamp_time) {
        Femto stamp = bench.front->stamp_time(expected[lane].front().stamp);
        for (const auto &window : tolerated)
          if (stamp >= window.first && stamp <= window.second) skip = true;
      }
      if (!skip) {
        fail("lane %d never sent point %s (%zu points of the lane missing)", lane,
             pg::describe(expected[lane].front()).c_str(), expected[lane].size());
        return;
      }
      expected[lane].pop_front();
      points_skipped++;
    }
  }
}

// After a failure, print every lane counter beside the model's count.
Task GateCheck::dump_counters(Bench &b) {
  for (int lane = 0; lane < 8; lane++) {
    std::string line;
    for (int k = 0; k < pg::LANE_COUNTERS; k++) {
      uint32_t got = co_await b.read(reg::lane_counter(lane, k));
      char text[40];
      std::snprintf(text, sizeof text, " %u/%llu", got, (unsigned long long)model->counters(lane)[k]);
      line += text;
    }
    note("lane %d counters, design/model:%s", lane, line.c_str());
  }
}

uint64_t GateCheck::returns_decided() const {
  uint64_t total = 0;
  for (int lane = 0; lane < 8; lane++) total += model->counters(lane)[pg::LANE_RETURNS];
  return total;
}

Task GateCheck::compare_counters(Bench &b) {
  static const char *names[pg::LANE_COUNTERS] = {
      "shots", "returns", "accepted", "code mismatches", "neighbor", "other head", "window overflows",
      "below threshold", "points", "points dropped", "dropped queue full", "dropped not ready",
      "schedule overruns", "filled visits"};
  note("comparing the lane counters with the model");
  for (int lane = 0; lane < 8 && !failed(); lane++) {
    const auto &want = model->counters(lane);
    std::string differences;
    for (int k = 0; k < pg::LANE_COUNTERS; k++) {
      uint32_t got = co_await b.read(reg::lane_counter(lane, k));
      uint32_t expect = uint32_t(want[k] - counter_base[lane][k]);
      if (k == pg::LANE_SCHEDULE_OVERRUNS && !compare_overruns) {
        if (got != expect) note("lane %d counts %u schedule overruns, the model %u", lane, got, expect);
        continue;
      }
      if (got != expect) {
        char text[120];
        std::snprintf(text, sizeof text, "%s%s reads %u, model %u", differences.empty() ? "" : "; ", names[k], got,
                      expect);
        differences += text;
      }
    }
    if (!differences.empty()) fail("lane %d counters differ: %s", lane, differences.c_str());
  }
}

}  // namespace tb
