// Interferer count tests

#include <algorithm>
#include <map>
#include <memory>

#include "scene_end.h"
#include "steps.h"

namespace tb {

namespace {

// records as they come off the wire
struct RecordLog {
  struct Entry {
    int lane;
    RecordFields fields;
    Femto time;
  };
  std::vector<Entry> entries;

  const Entry *find(int lane, uint32_t rotation) const {
    for (const Entry &entry : entries)
      if (entry.lane == lane && entry.fields.rotation == rotation) return &entry;
    return nullptr;
  }
  std::vector<const Entry *> of_lane(int lane) const {
    std::vector<const Entry *> found;
    for (const Entry &entry : entries)
      if (entry.lane == lane) found.push_back(&entry);
    return found;
  }
};

void log_records(Bench &b, std::shared_ptr<RecordLog> log) {
  b.gate->on_record = [log](int lane, const RecordFields &fields, Femto time) {
    log->entries.push_back({lane, fields, time});
  };
}

void end_scene(Run &run) {
  int added = end_with_rotation(run.header, run.events);
  note("scene edit: %d heads end with one more ROTATION word", added);
}

// numbers of the first and last ROTATION words that a head's scene sends
std::optional<uint32_t> first_rotation(const Run &run, int head) {
  for (const pg::SceneEvent &event : run.events)
    if (event.head == head && is_type(event, pg::WordType::ROTATION) && event.mark != pg::Mark::DROPPED)
      return pg::unpack_word(event.word).rotation;
  return std::nullopt;
}

std::optional<uint32_t> last_rotation(const Run &run, int head) {
  std::optional<uint32_t> last;
  for (const pg::SceneEvent &event : run.events)
    if (event.head == head && is_type(event, pg::WordType::ROTATION) && event.mark != pg::Mark::DROPPED)
      last = pg::unpack_word(event.word).rotation;
  return last;
}

std::string flag_text(const RecordFields &fields) {
  std::string text;
  if (fields.lost) text += " LOST";
  if (fields.first) text += " FIRST";
  if (fields.gap) text += " GAP";
  if (fields.overflow) text += " OVERFLOW";
  return text.empty() ? " none" : text;
}

// a lane's totals per explaining head over its records on the wire
std::array<uint64_t, 4> wire_totals(const RecordLog &log, int lane) {
  std::array<uint64_t, 4> totals{};
  for (const auto &entry : log.entries)
    if (entry.lane == lane)
      for (int head = 0; head < 4; head++) totals[head] += entry.fields.count[head];
  return totals;
}

void report_records(Bench &b, const RecordLog &log) {
  for (int lane = 0; lane < 8; lane++) {
    auto records = log.of_lane(lane);
    if (records.empty()) continue;
    std::string rotations;
    for (const auto *entry : records)
      rotations += " " + std::to_string(entry->fields.rotation) + flag_text(entry->fields) + ",";
    rotations.pop_back();
    auto totals = wire_totals(log, lane);
    note("lane %d: %zu records (rotation and flags:%s), counts by head %llu %llu %llu %llu", lane, records.size(),
         rotations.c_str(), (unsigned long long)totals[0], (unsigned long long)totals[1],
         (unsigned long long)totals[2], (unsigned long long)totals[3]);
  }
  if (!failed() && b.gate->records_matched == 0) fail("no record was matched, so the record check checked nothing");
}

// Each lane of a head closes the scene's last rotation with a record that
// no loss cut short.
void check_last_closed(const Run &run, const RecordLog &log) {
  for (int head = 0; head < 4; head++) {
    if (!run.header.head[head].present) continue;
    auto last = last_rotation(run, head);
    if (!last || *last == 0) continue;
    for (int lane = 2 * head; lane < 2 * head + 2; lane++) {
      const RecordLog::Entry *entry = log.find(lane, *last - 1);
      if (!entry) fail("lane %d sent no record of rotation %u, the last one that a ROTATION word closes", lane, *last - 1);
      else if (entry->fields.lost) fail("lane %d closed rotation %u by a loss, not by its ROTATION word", lane, *last - 1);
    }
  }
}

// time of every head's ROTATION tokens at the distributor, by rotation
using RotationTimes = std::array<std::map<uint32_t, Femto>, 4>;

void log_rotation_times(Bench &b, std::shared_ptr<RotationTimes> times) {
  b.on_token = [&b, times](const pg::LaneToken &token, bool) {
    if (token.kind == pg::TokenKind::ROTATION) (*times)[token.head & 3][uint32_t(token.word.field(91, 68))] = b.now();
  };
}

// Commit a live head, and give the checks the rotation that it took effect
// at.
Task commit_running(Bench &b, int head, const pg::ParameterSet &set, const RotationTimes &times,
                    uint32_t *applied) {
  co_await write_set(b, head, set);
  b.gate->hold(head, true);
  b.front->commit_live(head, set);
  co_await b.write(reg::head_block(head) + reg::commit, 1);
  for (;;) {
    uint32_t status = co_await b.read(reg::head_block(head) + reg::commit_status);
    if (!(status & 1)) break;
    co_await b.cycles(200);
  }
  *applied = co_await b.read(reg::head_block(head) + reg::applied_rotation);
  note("commit of head %d with COUNT_ENABLE %u took effect at rotation %u", head, unsigned(set.count_enable), *applied);

  // Seed copies hold a head's words in its FIFO for at most four copies of
  // 33 cycles around the ROTATION token that takes the set.
  auto found = times[head].find(*applied);
  if (found == times[head].end()) {
    fail("no ROTATION token %u of head %d was seen", *applied, head);
    co_return;
  }
  Femto copies = 4 * 33 * 20 * fs_per_ns;
  b.front->allow_held(head, found->second - copies - word_latency_bound, found->second + copies);
  b.front->commit_applied(head, *applied);
  b.gate->commit_applied(head, set, *applied);
}

Task play_counted(Bench &b, Run &run, std::shared_ptr<RecordLog> log) {
  co_await configure(b, run);
  log_records(b, log);
  play(b, run);
  co_await wind_down(b, run);
  report_records(b, *log);
}

}  // namespace

// Short scenes of each kind, ended with a ROTATION word so that the last
// rotation reports without a loss.
Task ic_scene(Bench &b, std::string name) {
  Run run = load(b, name);
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await play_counted(b, run, log);
  if (failed()) co_return;
  check_last_closed(run, *log);

  // Each scene must reach the part of the record that it is there for.
  std::array<uint64_t, 2> own_other{};
  bool overflow = false;
  for (const auto &entry : log->entries) {
    for (int head = 0; head < 4; head++) own_other[head == entry.lane / 2 ? 0 : 1] += entry.fields.count[head];
    overflow = overflow || entry.fields.overflow;
  }
  note("records counted %llu returns for their own head and %llu for other heads, OVERFLOW %s",
       (unsigned long long)own_other[0], (unsigned long long)own_other[1], overflow ? "seen" : "never set");
  if (name == "short_interference" && own_other[1] == 0) fail("no record counted a return for another head");
  if (name == "short_crosstalk" && own_other[0] == 0) fail("no record counted a return for its own head");
  if (name == "short_overflow" && !overflow) fail("no record carried OVERFLOW");
}

// IC-16: the last SHOT of lane 0 and of lane 3 in the first rotation is
// lost on the link. Their records of that rotation carry GAP, and the fills
// that reach the lanes after the next rotation has opened must leave that
// one without it.
Task ic_last_shot(Bench &b) {
  Run run = load(b, "short_interference");
  unsigned last_bin = run.header.bins - 1;
  uint32_t first = first_rotation(run, 0).value_or(0);
  if (first_rotation(run, 1) != first) fail("heads 0 and 1 start at different rotations");
  int dropped = 0;
  for (pg::SceneEvent &event : run.events) {
    if (!is_type(event, pg::WordType::SHOT) || event.mark != pg::Mark::NONE) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    bool lane0 = event.head == 0 && fields.channel == 15;
    bool lane3 = event.head == 1 && fields.channel == 31;
    if ((lane0 || lane3) && fields.bin == last_bin && fields.shot / run.header.bins == first) {
      event.mark = pg::Mark::DROPPED;
      dropped++;
    }
  }
  note("scene edit: %d SHOT words dropped, the last of lanes 0 and 3 in rotation %u", dropped, first);
  if (dropped != 2) fail("found %d of the two SHOT words to drop", dropped);
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await play_counted(b, run, log);
  if (failed()) co_return;

  // GAP on the short rotation only, and only in the lanes that lost a SHOT
  for (int lane : {0, 1, 2, 3}) {
    for (uint32_t rotation : {first, first + 1}) {
      const RecordLog::Entry *entry = log->find(lane, rotation);
      bool want = rotation == first && (lane == 0 || lane == 3);
      if (!entry) fail("lane %d sent no record of rotation %u", lane, rotation);
      else if (entry->fields.gap != want)
        fail("lane %d record of rotation %u has GAP %s, expected %s", lane, rotation, entry->fields.gap ? "set" : "clear",
             want ? "set" : "clear");
      else note("lane %d rotation %u: GAP %s as expected", lane, rotation, want ? "set" : "clear");
    }
  }
}

// The outage scene: head 1 is lost in its second rotation and rejoins at the
// third.
// Its lanes close rotation 1 with LOST and open rotation 2 with FIRST. The
// other lanes carry neither flag between their first and last records, and
// count fewer returns for head 1 while it is lost, which the model gives.
Task ic_loss(Bench &b) {
  Run run = load(b, "ic_outage");
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await play_counted(b, run, log);
  if (failed()) co_return;
  uint32_t first = first_rotation(run, 1).value_or(0);
  for (int lane = 0; lane < 8; lane++) {
    auto records = log->of_lane(lane);
    if (records.size() < 3) {
      fail("lane %d sent %zu records, the scene closes at least three rotations", lane, records.size());
      continue;
    }
    for (size_t k = 0; k < records.size(); k++) {
      const RecordFields &fields = records[k]->fields;
      bool first_record = k == 0, last_record = k + 1 == records.size();
      bool head1 = lane / 2 == 1;
      bool want_lost = last_record || (head1 && fields.rotation == first + 1);
      bool want_first = first_record || (head1 && fields.rotation == first + 2);
      if (fields.lost != want_lost || fields.first != want_first)
        fail("lane %d record of rotation %u has flags%s, expected LOST %s and FIRST %s", lane, fields.rotation,
             flag_text(fields).c_str(), want_lost ? "set" : "clear", want_first ? "set" : "clear");
    }
  }
  for (uint32_t rotation = first; rotation < first + 3; rotation++) {
    uint64_t counted = 0;
    for (const auto &entry : log->entries)
      if (entry.lane / 2 != 1 && entry.fields.rotation == rotation) counted += entry.fields.count[1];
    note("rotation %u: the other heads' lanes counted %llu returns explained by head 1", rotation,
         (unsigned long long)counted);
  }
}

// COUNT_ENABLE committed in mid-traffic. Head 2 is committed off while its
// clock is stopped, so the commit takes effect at once and its rejoin
// rotation sends nothing, and it is turned on again after the rejoin. Head 1
// turns its records off and on again at the rotations that its commits
// report. Every commit takes effect a rotation or more before the scene
// ends, because the checks hold a head's tokens while its commit waits.
Task ic_enable(Bench &b) {
  Run run = load(b, "tb_long");
  Femto rotation = rotation_time(run);
  Femto head2_start = Femto(run.header.head[2].start_ps) * 1000;
  stop_clock(run, 2, head2_start + rotation * 3 / 10, head2_start + rotation * 13 / 10);
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await configure(b, run);
  log_records(b, log);
  auto times = std::make_shared<RotationTimes>();
  log_rotation_times(b, times);
  play(b, run);

  // head 2 off while lost
  co_await b.until([&b, &run, rotation] { return b.now() >= run.start + rotation * 4 / 10; });
  co_await b.until([&b] { return !b.front->live(2) || failed(); });
  note("head 2 lost, committing COUNT_ENABLE 0 at once");
  pg::ParameterSet lost_off = scene_set(run, 2);
  lost_off.count_enable = false;
  co_await commit_lost(b, 2, lost_off);

  // head 1 off, then on
  pg::ParameterSet off = scene_set(run, 1);
  off.count_enable = false;
  uint32_t off_at = 0, on_at = 0;
  co_await commit_running(b, 1, off, *times, &off_at);
  co_await commit_running(b, 1, scene_set(run, 1), *times, &on_at);

  // head 2 on after the rejoin
  co_await b.until([&b] { return b.front->live(2) || failed(); });
  note("head 2 rejoined");
  uint32_t on2_at = 0;
  co_await commit_running(b, 2, scene_set(run, 2), *times, &on2_at);
  co_await wind_down(b, run);
  b.on_token = nullptr;
  report_records(b, *log);
  if (failed()) co_return;

  // the rotations that each lane reports
  for (int head = 0; head < 4; head++) {
    auto first = first_rotation(run, head);
    auto last = last_rotation(run, head);
    if (!first || !last) continue;
    for (int lane = 2 * head; lane < 2 * head + 2; lane++) {
      std::string want, got;
      for (uint32_t r = *first; r <= *last; r++) {
        bool sent = true;
        if (head == 1) sent = r < off_at || r >= on_at;
        if (head == 2) sent = r == *first || r >= on2_at;
        if (sent) want += " " + std::to_string(r);
      }
      for (const auto *entry : log->of_lane(lane)) got += " " + std::to_string(entry->fields.rotation);
      if (want != got) fail("lane %d reported rotations%s, expected%s", lane, got.c_str(), want.c_str());
      else note("lane %d reported rotations%s", lane, got.c_str());
    }
  }
}

namespace {

// Rotations of each head at the distributor and schedule overruns of each
// lane, as the stall test follows them.
struct StallWatch {
  std::array<std::map<uint32_t, Femto>, 4> rotation_start;
  std::array<std::vector<Femto>, 8> overruns;
  uint64_t refused = 0;

  // An overrun can touch a shot that reached the distributor up to 1 ms
  // before it, and so any rotation that was open in that span.
  bool touched(int lane, uint32_t rotation) const {
    const auto &starts = rotation_start[lane / 2];
    auto found = starts.find(rotation);
    if (found == starts.end()) return !overruns[lane].empty();
    auto next = std::next(found);
    Femto end = next == starts.end() ? ~Femto(0) : next->second;
    for (Femto time : overruns[lane])
      if (found->second <= time && end + point_latency_bound >= time) return true;
    return false;
  }
};

// One case of ic_stall: the history requests of every lane held for a while
// at full rate, at the scene's windows or at windows of 511 cycles.
Task stall_case(Bench &b, Femto stall, bool wide_windows) {
  Run run = load(b, "ic_stall");
  if (wide_windows) {
    for (auto &head : run.header.head) head.set.w_before = head.set.w_after = 511;
    note("windows of 511 cycles on every head, which overflow at this rate");
  }
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await configure(b, run);
  log_records(b, log);

  // Past the schedule store's reach the lanes scan shots without part of
  // their interferers, so only the records are compared, exactly in the
  // rotations that no overrun touched.
  bool beyond_store = stall > 222 * fs_per_us;
  auto watch = std::make_shared<StallWatch>();
  if (beyond_store) {
    b.gate->compare_points = false;
    b.gate->compare_history = false;
    b.gate->loose_record = [watch](int lane, const pg::CountRecord &record) {
      return watch->touched(lane, record.rotation);
    };
    b.gate->loose_match = [wide_windows](int, const RecordFields &wire, const pg::CountRecord &model) {
      if (wire.rotation != (model.rotation & 0xffffff) || wire.lost != model.lost || wire.first != model.first ||
          wire.gap != model.gap)
        return false;
      if (!wide_windows && wire.overflow != model.overflow) return false;
      for (int head = 0; head < 4; head++) {
        uint32_t bound = wide_windows ? model.count_without_overflow[head] : model.count[head];
        if (wire.count[head] > std::min(bound, record_count_limit)) return false;
      }
      return true;
    };
    note("points and history writes not compared, records loosely in the rotations that an overrun touches");
  }
  b.on_token = [&b, watch](const pg::LaneToken &token, bool refused) {
    if (refused) watch->refused++;
    if (token.kind == pg::TokenKind::ROTATION)
      watch->rotation_start[token.head & 3][uint32_t(token.word.field(91, 68))] = b.now();
  };
  b.on_core_cycle = [&b, watch] {
    for (int lane = 0; lane < 8; lane++)
      if (b.lane_probe[lane].event(pg::LANE_SCHEDULE_OVERRUNS)) watch->overruns[lane].push_back(b.now());
  };
  play(b, run);

  // hold the requests in rotation 1
  Femto when = run.start + rotation_time(run) * 3 / 2;
  co_await b.until([&b, when] { return b.now() >= when; });
  note("holding every lane's history requests for %s", time_text(stall).c_str());
  b.stall_lanes = true;
  co_await b.until([&b, when, stall] { return b.now() >= when + stall; });
  b.stall_lanes = false;
  note("history requests released");
  co_await wind_down(b, run, !beyond_store);
  b.on_core_cycle = nullptr;
  b.on_token = nullptr;
  report_records(b, *log);

  uint64_t overruns = 0;
  std::string touched;
  for (int lane = 0; lane < 8; lane++) {
    overruns += watch->overruns[lane].size();
    for (const auto *entry : log->of_lane(lane))
      if (watch->touched(lane, entry->fields.rotation))
        touched += " " + std::to_string(lane) + ":" + std::to_string(entry->fields.rotation);
  }
  note("%llu schedule overruns, %llu SHOTs refused, records of lane:rotation touched by an overrun:%s",
       (unsigned long long)overruns, (unsigned long long)watch->refused, touched.empty() ? " none" : touched.c_str());
  note("%llu records compared exactly and %llu within the bounds", (unsigned long long)(b.gate->records_matched -
       b.gate->records_loose), (unsigned long long)b.gate->records_loose);
  if (failed()) co_return;
  if (!beyond_store && overruns) fail("%llu schedule overruns in a stall that the store covers", (unsigned long long)overruns);
  if (beyond_store && !overruns) fail("no schedule overrun, so the stall did not reach past the store");
  if (beyond_store && b.gate->records_matched == b.gate->records_loose)
    fail("every record was touched by an overrun, so none was compared exactly");
}

}  // namespace

// History requests held 150 us, inside the schedule store's reach, then
// 300 us at the scene's windows and at overflowing windows. The two longer
// cases run as branches beside the first.
Task ic_stall(Bench &b) {
  std::vector<BranchResult> results;
  note("forking the two 300 us cases");
  int branch = fork_branches(b, 2, 2, results);
  if (branch >= 0) {
    co_await stall_case(b, 300 * fs_per_us, branch == 1);
    co_return;
  }
  for (int index = 0; index < 2; index++)
    if (!results[size_t(index)].passed)
      fail("300 us case %s failed: %s", index == 0 ? "at the scene's windows" : "at windows of 511 cycles",
           results[size_t(index)].failure.c_str());
  if (failed()) co_return;
  note("both 300 us cases passed, running the 150 us case");
  co_await stall_case(b, 150 * fs_per_us, false);
}

namespace {

// the lanes' point ports around a tx reset
struct PortWatch {
  std::array<bool, 8> waited{};
  std::array<uint64_t, 8> ready_cycle{};
  std::array<bool, 8> taken_at_ready{};
  uint64_t release_cycle = 0;
};

// One domain reset alone while records are in flight. COUNT_ENABLE of head 3
// holds a pending 0 that no commit takes, so a core reset shows as a 1 there.
Task reset_case(Bench &b, Run &run, std::shared_ptr<RecordLog> log, int domain, uint32_t records_before,
                uint32_t cut_rotation) {
  note("resetting the %s domain alone through the debug port, %u records counted so far", domain_name(domain),
       records_before);
  bool core = domain == CORE;
  auto ports = std::make_shared<PortWatch>();
  std::optional<uint32_t> sequence_before = b.ethernet->last_sequence;

  // the SRAM reset's dropped visits go to the model, which is held from
  // before the reset until the history ports are open again
  struct Drops {
    std::array<uint64_t, 8> count{};
    std::array<std::optional<uint32_t>, 8> first_rotation;
  };
  auto drops = std::make_shared<Drops>();
  b.on_core_cycle = [&b, ports, drops, domain] {
    for (int lane = 0; lane < 8; lane++) {
      const LaneProbe &probe = b.lane_probe[lane];
      if (domain == SRAM && probe.event(pg::LANE_DROPPED_NOT_READY)) {
        b.gate->model->drop_shot(lane, lane / 2, int(probe.visit_channel), int(probe.visit_bin), probe.visit_rotation);
        if (!drops->count[lane]++) drops->first_rotation[lane] = probe.visit_rotation;
      }
      if (domain != TX) continue;
      if (!b.domain_released(TX) && probe.point_valid && probe.point_record && !probe.point_ready)
        ports->waited[lane] = true;
      if (b.domain_released(TX) && !ports->release_cycle) ports->release_cycle = b.core_cycle;
      if (ports->waited[lane] && !ports->ready_cycle[lane] && probe.point_ready) {
        ports->ready_cycle[lane] = b.core_cycle;
        ports->taken_at_ready[lane] = probe.point_valid && probe.point_record;
      }
    }
  };

  if (domain >= HEAD0) {
    b.front->expect_loss(domain - HEAD0, b.now(), "its domain reset");
    b.front->link_cut(domain - HEAD0, b.now());
  }
  if (core) {
    for (int head = 0; head < 4; head++) {
      b.front->allow_loss(head, b.now(), b.now() + 100 * fs_per_us);
      b.front->link_cut(head, b.now());
    }
  }
  if (domain == TX) {
    b.ethernet->allow_cut_frame = true;
    b.ethernet->allow_sequence_restart = true;
    b.gate->tolerate(b.now() - 1000 * fs_per_us, b.now() + 200 * fs_per_us);
  }
  if (domain == SRAM) {
    b.gate->compare_history = false;
    b.gate->model->clear_history();
  }
  co_await b.debug_write(reg::domain_reset, 1u << domain);
  co_await b.until([&b, domain] { return !b.domain_released(domain); });
  Femto asserted = b.now();
  if (core || domain == RX) b.host->clear_counts(domain);

  // first cycle after the reset, through the debug port
  uint16_t enable3 = reg::head_block(3) + reg::count_enable;
  uint32_t enable = 0, records = 0;
  uint64_t released_cycle = 0;
  if (core) {
    b.front->core_reset();
    b.gate->tolerate(asserted - 200 * fs_per_us, asserted + 200 * fs_per_us);
    enable = co_await b.debug_read(enable3);
  } else {
    co_await b.until([&b, domain] { return b.domain_released(domain); });
    released_cycle = b.core_cycle;
    enable = co_await b.debug_read(enable3);
  }
  uint64_t enable_cycle = b.bus_accepted;
  if (core) released_cycle = enable_cycle;
  records = co_await b.debug_read(reg::records_sent);
  note("%s reset over: COUNT_ENABLE of head 3 read %u, %llu cycles after the release, and counter 0x0603 %u, "
       "%llu cycles after it", domain_name(domain), enable, (unsigned long long)(enable_cycle - released_cycle),
       records, (unsigned long long)(b.bus_accepted - released_cycle));
  if (enable_cycle - released_cycle > 1)
    fail("the first debug read after the %s reset was taken %llu cycles after the release", domain_name(domain),
         (unsigned long long)(enable_cycle - released_cycle));
  uint32_t want_enable = core ? 1 : 0;
  if (enable != want_enable) fail("COUNT_ENABLE of head 3 reads %u after the %s reset, expected %u", enable,
                                  domain_name(domain), want_enable);
  if (core && records != 0) fail("counter 0x0603 reads %u after the core reset, expected 0", records);
  if (!core && records < records_before)
    fail("counter 0x0603 fell from %u to %u across the %s reset", records_before, records, domain_name(domain));

  // configure again after a core reset, as at power-up
  if (core) {
    b.gate->restart(run.header.bins);
    b.ethernet->allow_sequence_restart = true;
    run.counted_datagrams = b.ethernet->datagrams;
    run.counted_points = b.ethernet->points;
    run.counted_records = b.ethernet->records;
    co_await write_scene_registers(b, run);
  }

  // then by command, once a command can arrive
  co_await b.until([&b] { return b.domain_released(RX) && b.domain_released(CORE); });
  uint32_t enable_command = co_await b.read(enable3);
  uint32_t records_command = co_await b.read(reg::records_sent);
  note("by command: COUNT_ENABLE of head 3 %u, counter 0x0603 %u", enable_command, records_command);
  if (enable_command != want_enable)
    fail("COUNT_ENABLE of head 3 reads %u by command after the %s reset, expected %u", enable_command,
         domain_name(domain), want_enable);

  if (domain == SRAM) {
    b.gate->tolerate(asserted - 200 * fs_per_us, asserted + 12 * fs_per_ms, false);
    co_await b.until([&b] {
      for (int lane = 0; lane < 8; lane++)
        if (!b.port_ready(lane)) return false;
      return true;
    });
    note("history clear after the SRAM reset done, model released");
    co_await b.cycles(100);
  }
  for (int head = 0; head < 4; head++) b.gate->hold(head, false);
  co_await wind_down(b, run, domain != SRAM);
  b.on_core_cycle = nullptr;
  report_records(b, *log);
  if (failed()) co_return;

  // Records of the rotations from the one that the reset met, and a LOST
  // record of an earlier one for a head whose next rotation had not begun.
  // Those closed before the reset may still be on their way.
  auto after = [&](int lane) {
    std::vector<const RecordLog::Entry *> found;
    for (const auto *entry : log->of_lane(lane))
      if (entry->time > asserted && (entry->fields.rotation >= cut_rotation || entry->fields.lost))
        found.push_back(entry);
    return found;
  };
  // Records closed before a core reset may still leave after it, but the
  // rotation that it cuts has none, and the next record is a FIRST record.
  if (core) {
    for (int lane = 0; lane < 8; lane++) {
      const RecordLog::Entry *next = nullptr;
      for (const auto *entry : after(lane))
        if (entry->fields.rotation > cut_rotation && !next) next = entry;
      if (!next || !next->fields.first)
        fail("lane %d's first record of a rotation after %u is %s, not a FIRST record", lane, cut_rotation,
             next ? describe(next->fields).c_str() : "missing");
    }
    for (int lane : {0, 1})
      if (log->find(lane, cut_rotation))
        fail("lane %d sent a record of rotation %u, which the core reset cut", lane, cut_rotation);
  }
  if (domain == SRAM) {
    for (int lane = 0; lane < 8; lane++) {
      if (!drops->first_rotation[lane]) {
        fail("lane %d dropped no visit while its history port was down", lane);
        continue;
      }
      const RecordLog::Entry *entry = log->find(lane, *drops->first_rotation[lane]);
      if (!entry || !entry->fields.gap)
        fail("lane %d's record of rotation %u, in which it dropped %llu visits, %s", lane,
             *drops->first_rotation[lane], (unsigned long long)drops->count[lane],
             entry ? "has no GAP" : "is missing");
    }
  }
  if (domain >= HEAD0) {
    int head = domain - HEAD0;
    // The head's lanes send one LOST record, which is also FIRST when it
    // closes the epoch's first rotation, and a FIRST record next. Every other
    // record but the last, which the end of the scene cuts, has neither flag.
    for (int lane = 0; lane < 8; lane++) {
      auto records_after = after(lane);
      bool own = lane / 2 == head;
      std::string flags;
      for (size_t k = 0; k + 1 < records_after.size(); k++) {
        const RecordFields &fields = records_after[k]->fields;
        flags += fields.lost ? (fields.first ? "B" : "L") : (fields.first ? "F" : "-");
      }
      std::string lost_first = flags;
      std::replace(lost_first.begin(), lost_first.end(), 'B', 'L');
      size_t at = lost_first.find("LF");
      bool good = own ? at != std::string::npos && lost_first.find_first_not_of('-') == at &&
                            lost_first.find_last_not_of('-') == at + 1
                      : flags.find_first_not_of('-') == std::string::npos;
      note("lane %d records after the head %d reset, L for LOST and F for FIRST: %s and the last", lane, head,
           flags.c_str());
      if (!good)
        fail("lane %d records after the head %d reset carry the flags %s, expected %s", lane, head, flags.c_str(),
             own ? "one LOST then one FIRST" : "none");
    }
  }
  if (domain == TX) {
    int waited = 0;
    for (int lane = 0; lane < 8; lane++) {
      if (!ports->waited[lane]) continue;
      waited++;
      note("lane %d held a record at its point port through the tx reset, ready again %llu cycles after the tx "
           "release, record %s then", lane, (unsigned long long)(ports->ready_cycle[lane] - ports->release_cycle),
           ports->taken_at_ready[lane] ? "taken" : "not taken");
      if (!ports->taken_at_ready[lane]) fail("lane %d's waiting record was not taken when its port became ready", lane);
    }
    if (!waited) fail("no record waited at a lane port through the tx reset, so its take was not checked");
    if (sequence_before && b.ethernet->last_sequence && *b.ethernet->last_sequence < *sequence_before)
      fail("the datagram sequence went back from %u to %u across the tx reset", *sequence_before,
           *b.ethernet->last_sequence);
  }
}

}  // namespace

// ic_resets: every domain reset alone as the second rotation's records are
// closed, each a branch of one run.
Task ic_resets(Bench &b) {
  Run run = load(b, "ic_resets");
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await configure(b, run);
  log_records(b, log);
  auto times = std::make_shared<RotationTimes>();
  log_rotation_times(b, times);
  co_await b.write(reg::head_block(3) + reg::count_enable, 0);
  note("COUNT_ENABLE of head 3 written 0 and left pending");
  play(b, run);

  // Hold the model 50 us ahead of the reset, because it decides a shot
  // before the lane's read returns, then reset as head 0's second ROTATION
  // token reaches the lanes.
  uint32_t first = first_rotation(run, 0).value_or(0);
  Femto expected = run.start + Femto(run.header.head[0].start_ps) * 1000 + rotation_time(run);
  co_await b.until([&b, expected] { return b.now() >= expected - 50 * fs_per_us; });
  for (int head = 0; head < 4; head++) b.gate->hold(head, true);
  co_await b.until([&b, times, first] { return (*times)[0].count(first + 1) || failed(); });
  uint32_t records_before = co_await b.debug_read(reg::records_sent);
  b.on_token = nullptr;

  std::vector<BranchResult> results;
  note("forking the resets of core, sram, tx, rx and heads 0 to 2; head 3 runs last");
  int branch = fork_branches(b, 7, 2, results);
  int domain = branch >= 0 ? branch : HEAD0 + 3;
  if (domain != SRAM)
    for (int head = 0; head < 4; head++) b.gate->hold(head, false);
  co_await reset_case(b, run, log, domain, records_before, first + 1);
  if (branch >= 0) co_return;
  for (int index = 0; index < 7; index++)
    if (!results[size_t(index)].passed)
      fail("the %s reset failed: %s", domain_name(index), results[size_t(index)].failure.c_str());
}

// The interference scene at fixed times and by command alone, as cmd_clean
// plays the clean one, so that the netlist run can take it.
Task ic_pins(Bench &b) {
  if (!need_commands(b)) co_return;
  constexpr Femto first_command = 10600 * fs_per_us;
  constexpr Femto start = 11 * fs_per_ms;
  note("waiting until %s, after the PHY reset, for the first command", time_text(first_command).c_str());
  co_await b.until([&b] { return b.now() >= first_command; });

  // bring up the command path
  Command ping;
  ping.opcode = opcode::ping;
  ping.sequence = b.host->next_sequence();
  Response response = co_await b.host->exchange(ping);
  if (!response.arrived) {
    fail("no response to the first PING");
    co_return;
  }

  // configure and commit by command, then play at the fixed time
  Run run = load(b, "short_interference");
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await configure(b, run);
  log_records(b, log);
  if (failed()) co_return;
  if (b.now() + 10 * fs_per_us > start) {
    fail("the commands ended at %s, too late for the scene at %s", time_text(b.now()).c_str(),
         time_text(start).c_str());
    co_return;
  }
  play(b, run, start - b.now());
  co_await wind_down(b, run);
  report_records(b, *log);
  if (failed()) co_return;
  check_last_closed(run, *log);
  if (b.gate->points_matched == 0) fail("no point was matched, so the comparison checked nothing");
}

// Trace capture's datagram entries on the interference scene, whose
// records close most of its datagrams: each entry's point count and record
// bit against its datagram on the wire, and flushed only for a datagram that
// the flush timer closed.
Task ic_trace(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "short_interference");
  end_scene(run);
  auto log = std::make_shared<RecordLog>();
  co_await configure(b, run);
  log_records(b, log);
  trace::Reference reference(b);

  // Give the reference the counters' reset values, because the packer
  // reports them only when they change and the first datagram is one.
  if (b.ethernet->datagrams == 0 && b.on_packer_counts) b.on_packer_counts(0, 0, 0, 0);
  co_await trace_calibrate(b, reference);
  trace::Settings settings;
  settings.classes = 1u << trace::DATAGRAM;
  co_await trace_setup(b, settings);
  uint64_t armed = 0;
  co_await trace_control(b, reference, 1, &armed);
  play(b, run);
  co_await wind_down(b, run);
  report_records(b, *log);
  if (failed()) co_return;

  // stop and read every entry
  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  TraceState state;
  co_await trace_state(b, &state);
  note("capture of datagram entries: %s", state.text().c_str());
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;
  trace::CaptureRules rules;
  rules.arm_cycle = armed;
  rules.complete = state.entries == state.written;
  rules.stop_cycle = stopped;
  rules.trigger_allowed = false;
  if (!rules.complete) fail("the capture kept %u of %u entries written", state.entries, state.written);
  trace::Match match;
  if (!trace_match(reference, entries, settings, rules, match)) co_return;
  uint64_t compared = 0;
  if (!trace::check_datagram_counts(reference, entries, compared)) co_return;
  uint64_t with_record = 0, flushed = 0;
  for (const trace::Entry &entry : entries) {
    if (entry.type != trace::DATAGRAM) continue;
    with_record += entry.field(49, 49);
    flushed += entry.field(57, 57);
  }
  note("%llu datagram entries match their datagrams on the wire, %llu with a record and %llu flushed",
       (unsigned long long)compared, (unsigned long long)with_record, (unsigned long long)flushed);
  if (with_record == 0 || flushed == 0) fail("the capture holds no datagram %s", with_record ? "flushed" : "with a record");
}

}  // namespace tb
