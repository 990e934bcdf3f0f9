// Lanes against the bit-exact model

#include <algorithm>

#include "checks.h"

namespace tb {

RecordFields record_fields(const pg::Word96 &bits) {
  RecordFields fields;
  fields.rotation = uint32_t(bits.field(95, 72));
  fields.lost = bits.bit(71);
  fields.first = bits.bit(70);
  fields.gap = bits.bit(69);
  fields.overflow = bits.bit(68);
  for (unsigned head = 0; head < 4; head++) fields.count[head] = uint32_t(bits.field(67 - 17 * head, 51 - 17 * head));
  return fields;
}

RecordFields record_fields(const pg::CountRecord &record) {
  RecordFields fields;
  fields.rotation = record.rotation & 0xffffff;
  fields.lost = record.lost;
  fields.first = record.first;
  fields.gap = record.gap;
  fields.overflow = record.overflow;
  for (int head = 0; head < 4; head++) fields.count[head] = std::min(record.count[head], record_count_limit);
  return fields;
}

std::string describe(const RecordFields &fields) {
  char text[160];
  std::snprintf(text, sizeof text, "rotation %u%s%s%s%s, counts %u %u %u %u", fields.rotation,
                fields.lost ? " LOST" : "", fields.first ? " FIRST" : "", fields.gap ? " GAP" : "",
                fields.overflow ? " OVERFLOW" : "", fields.count[0], fields.count[1], fields.count[2], fields.count[3]);
  return text;
}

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
    take_records(lane);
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

// Put the lane's points and records in one sequence. A record stands after
// the points that the lane had sent before it.
void GateCheck::take_records(int lane) {
  auto &points = model->points(lane);
  auto &records = model->records(lane);
  auto take_point = [&] {
    Item item;
    item.point = points.front();
    if (compare_points) expected[lane].push_back(item);
    points.pop_front();
    model_points[lane]++;
    points_expected++;
  };
  while (!records.empty()) {
    const pg::CountRecord &record = records.front();
    if (record.points_before < model_points[lane]) {
      fail("model record of lane %d rotation %u stands after %llu points, but %llu were taken before it", lane,
           record.rotation, (unsigned long long)record.points_before, (unsigned long long)model_points[lane]);
      records.clear();
      break;
    }
    while (model_points[lane] < record.points_before && !points.empty()) take_point();
    if (model_points[lane] < record.points_before) break;
    records_closed++;
    lane_closes[lane]++;
    for (int head = 0; head < 4; head++) record_totals[lane][head] += record.count[head];
    if (record.sent) {
      Item item;
      item.is_record = true;
      item.record = record;
      item.time = bench.now();
      expected[lane].push_back(item);
      records_expected++;
    }
    records.pop_front();
  }
  while (!points.empty()) take_point();
}

void GateCheck::point(const pg::Point &point, Femto time) {
  int lane = pg::lane_of(point.head, point.channel);
  received_count[lane]++;
  Item item;
  item.point = point;
  item.time = time;

  // The planted fault swaps the fifth and sixth points of lane 0.
  if (bench.options.swap_points && lane == 0 && received_count[lane] == 5) {
    swap_held = item;
    return;
  }
  if (!compare_points) {
    lane_points[lane]++;
    return;
  }
  received[lane].push_back(item);
  if (swap_held && lane == 0) {
    received[lane].push_back(*swap_held);
    swap_held.reset();
    swap_planted = true;
  }
  if (record_held && record_held->record.lane == lane) {
    received[lane].push_back(*record_held);
    record_held.reset();
  }
  lane_points[lane]++;
  match(lane);
}

void GateCheck::record(int lane, const pg::Word96 &bits, Femto time) {
  RecordFields fields = record_fields(bits);
  Item item;
  item.is_record = true;
  item.record.lane = uint8_t(lane);
  item.record.rotation = fields.rotation;
  item.record.lost = fields.lost;
  item.record.first = fields.first;
  item.record.gap = fields.gap;
  item.record.overflow = fields.overflow;
  item.record.count = fields.count;
  item.time = time;
  received_records[lane]++;
  lane_records[lane]++;
  if (on_record) on_record(lane, fields, time);

  // Plants: hold the first record of lane 0 behind the lane's next point, or
  // change a count of it.
  const std::string &plant = bench.options.plant;
  if (plant == "record_order" && lane == 0 && received_records[lane] == 1) {
    note("plant: the first record of lane 0 is held behind the lane's next point");
    record_held = item;
    return;
  }
  if (plant == "record_count" && lane == 0 && received_records[lane] == 1) {
    note("plant: count of head 0 in the first record of lane 0 raised by one");
    item.record.count[0]++;
  }
  received[lane].push_back(item);
  match(lane);
}

// A record may be missing when the model closed it inside a window.
void GateCheck::tolerate(Femto from, Femto to, bool records) {
  tolerated.emplace_back(from, to);
  if (records) tolerated_records.emplace_back(from, to);
}

bool GateCheck::tolerated_record(Femto time) const {
  for (const auto &window : tolerated_records)
    if (time >= window.first && time <= window.second) return true;
  return false;
}

bool GateCheck::tolerated_time(Femto time) const {
  for (const auto &window : tolerated)
    if (time >= window.first && time <= window.second) return true;
  return false;
}

// A point of a shot inside a reset window may be missing.
bool GateCheck::tolerated_point(const pg::Point &point) const {
  if (!bench.front || !bench.front->stamp_time) return false;
  return tolerated_time(bench.front->stamp_time(point.stamp));
}

std::string GateCheck::describe(const Item &item) const {
  if (!item.is_record) return "point " + pg::describe(item.point);
  return "record " + tb::describe(record_fields(item.record));
}

void GateCheck::match(int lane) {
  auto &want = expected[lane];
  auto &got = received[lane];
  while (!want.empty() && !got.empty()) {
    Item &expect = want.front();
    Item &seen = got.front();
    if (!expect.is_record && !seen.is_record && expect.point == seen.point) {
      want.pop_front();
      got.pop_front();
      points_matched++;
      continue;
    }

    // records compare field by field, exactly unless the test loosens it
    if (expect.is_record && seen.is_record) {
      RecordFields model_fields = record_fields(expect.record);
      RecordFields wire_fields = record_fields(seen.record);
      bool loose = loose_record && loose_match && loose_record(lane, expect.record);
      bool same = loose ? loose_match(lane, wire_fields, expect.record) : wire_fields == model_fields;
      if (same) {
        if (loose) records_loose++;
        want.pop_front();
        got.pop_front();
        records_matched++;
        continue;
      }
    }

    // A record of a reset window may come with GAP and lower counts, because
    // the visits that the reset dropped are not counted.
    if (expect.is_record && seen.is_record && tolerated_record(expect.time)) {
      RecordFields model_fields = record_fields(expect.record);
      RecordFields wire_fields = record_fields(seen.record);
      bool within = wire_fields.rotation == model_fields.rotation && wire_fields.gap &&
                    wire_fields.lost == model_fields.lost && wire_fields.first == model_fields.first;
      for (int head = 0; head < 4; head++) within = within && wire_fields.count[head] <= model_fields.count[head];
      if (within) {
        records_loose++;
        want.pop_front();
        got.pop_front();
        records_matched++;
        continue;
      }
    }

    // a point or record of a reset window may be missing
    bool skip = expect.is_record ? tolerated_record(expect.time) : tolerated_point(expect.point);
    if (skip) {
      if (expect.is_record) records_skipped++;
      else points_skipped++;
      want.pop_front();
      continue;
    }

    bool later = false;
    for (const Item &item : want)
      if (item.is_record == seen.is_record &&
          (item.is_record ? record_fields(item.record) == record_fields(seen.record) : item.point == seen.point))
        later = true;
    const char *kind = expect.is_record || seen.is_record ? "record" : "point";
    fail("lane %d %s mismatch at %s: received %s, model expects %s%s", lane, kind, time_text(seen.time).c_str(),
         describe(seen).c_str(), describe(expect).c_str(),
         later ? " (the received item comes later in the model's order)" : "");
    got.pop_front();
    return;
  }
}

void GateCheck::restart(unsigned bins_) {
  bins = bins_;
  model = std::make_unique<pg::GateModel>(bins);
  model->keep_history_writes(true);
  for (auto &lane : expected) lane.clear();
  model_points = {};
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
    if (record_held && record_held->record.lane == lane) {
      received[lane].push_back(*record_held);
      record_held.reset();
      match(lane);
    }
    if (!received[lane].empty()) {
      fail("lane %d sent %s that the model does not expect", lane, describe(received[lane].front()).c_str());
      return;
    }
    while (!expected[lane].empty()) {
      const Item &item = expected[lane].front();
      bool skip = item.is_record ? tolerated_record(item.time) : tolerated_point(item.point);
      if (!skip) {
        fail("lane %d never sent %s (%zu items of the lane missing)", lane, describe(item).c_str(),
             expected[lane].size());
        return;
      }
      if (item.is_record) records_skipped++;
      else points_skipped++;
      expected[lane].pop_front();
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
