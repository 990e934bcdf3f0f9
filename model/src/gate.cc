// Point gate lane model

#include <algorithm>
#include <cstdio>
#include <limits>
#include <unordered_map>

#include "pg_model.h"

namespace pg {

namespace {

constexpr int max_interferers = 32;
constexpr uint32_t store_entries = 512;
constexpr uint32_t store_age_limit = 8192;
constexpr size_t store_kept = 4096;
constexpr int max_fill = 32;
constexpr int64_t position_done = std::numeric_limits<int64_t>::max();

struct Limits {
  uint16_t w_before = 0;
  uint16_t w_after = 0;
  uint8_t code_tolerance = 0;
  uint8_t range_tolerance = 0;
  uint8_t threshold = 0;
};

struct Interferer {
  bool same_head = false;
  uint8_t head = 0;
  Code code;
};

struct Echo {
  uint8_t index = 0;
  uint16_t range = 0;
  uint8_t intensity = 0;
  uint16_t interval0 = 0;
  uint16_t interval1 = 0;
  uint32_t stamp = 0;
};

enum class ItemType : uint8_t { SHOT, ROTATION, LOST, CLEAR };

struct Item {
  ItemType type = ItemType::SHOT;
  uint8_t lane = 0;
  uint8_t head = 0;
  uint8_t channel = 0;
  uint16_t bin = 0;
  uint32_t rotation = 0;
  uint32_t epoch = 0;
  uint32_t stamp = 0;
  bool rejoin = false;
  bool count_enable = true;
  bool incomplete = false;
  Code code;
  Limits limits;
  bool released = false;
  bool complete = false;
  bool overflow = false;
  unsigned interferer_count = 0;
  std::vector<Interferer> interferers;
  std::vector<Echo> returns;
  bool fills_planned = false;
  std::vector<int64_t> fills;
  size_t fills_done = 0;
};

struct StoreEntry {
  uint64_t sequence = 0;
  ScheduleEntry entry;
};

struct Visit {
  bool valid = false;
  uint32_t epoch = 0;
  uint32_t rotation = 0;
  uint16_t bin = 0;
  Pixel pixel{};
};

struct HeadState {
  bool lost = true;
  uint32_t epoch = 0;
  uint32_t rotation = 0;
  ParameterSet set;
  std::vector<std::pair<uint32_t, ParameterSet>> commits;
};

struct LaneState {
  std::deque<Item> queue;
  std::deque<Point> points;
  std::array<uint64_t, LANE_COUNTERS> counters{};
  std::deque<ShotDecision> decisions;
  std::deque<HistoryWrite> writes;
  uint32_t epoch = 0;
  uint32_t epoch_rotation = 0;
  bool live = false;
  int64_t last_position = 0;
  uint32_t progress_epoch = 0;
  int64_t progress = -1;

  // interferer count
  std::deque<CountRecord> records;
  bool open = false;
  CountRecord counts;

  // front stage view of the rotation end
  bool shot_taken = false;
  uint16_t last_bin = 0;
  uint8_t last_channel = 0;
};

enum class InputType : uint8_t { TOKEN, CLEAR, COMMIT };

struct Input {
  InputType type = InputType::TOKEN;
  LaneToken token;
  uint8_t head = 0;
  ParameterSet set;
};

int32_t signed24(uint32_t value) {
  value &= 0xffffff;
  return (value & 0x800000) ? int32_t(value) - 0x1000000 : int32_t(value);
}

bool matches(uint16_t interval0, uint16_t interval1, Code code, unsigned tolerance) {
  int d0 = int(interval0) - int(code.interval0);
  int d1 = int(interval1) - int(code.interval1);
  return unsigned(d0 < 0 ? -d0 : d0) <= tolerance && unsigned(d1 < 0 ? -d1 : d1) <= tolerance;
}

bool agrees(const Candidate &candidate, uint16_t range, unsigned tolerance) {
  int d = int(range) - int(candidate.range);
  return candidate.valid && unsigned(d < 0 ? -d : d) <= tolerance;
}

uint64_t drop_key(int lane, int head, int channel, int bin, uint32_t rotation) {
  return (uint64_t(lane & 7) << 48) | (uint64_t(head & 3) << 44) | (uint64_t(channel & 31) << 36) |
         (uint64_t(bin & 0x7ff) << 24) | (rotation & 0xffffff);
}

}  // namespace

const char *cause_name(Cause cause) {
  switch (cause) {
    case Cause::ACCEPTED: return "accepted";
    case Cause::CODE_MISMATCH: return "code mismatch";
    case Cause::NEIGHBOR: return "neighbor";
    case Cause::OTHER_HEAD: return "other head";
    case Cause::WINDOW_OVERFLOW: return "window overflow";
    case Cause::BELOW_THRESHOLD: return "below threshold";
  }
  return "unknown";
}

struct GateModel::State {
  unsigned bins;
  std::deque<Input> input;
  std::array<HeadState, head_count> head;
  std::array<LaneState, lane_count> lane;
  std::vector<uint64_t> history;
  std::array<std::array<std::array<Visit, 2>, channel_count>, head_count> line{};
  std::deque<StoreEntry> store;
  uint64_t store_sequence = 0;
  bool store_started = false;
  uint32_t last_broadcast = 0;
  std::deque<Item *> unreleased;
  std::unordered_map<uint64_t, DropCause> drops;
  bool keep_decisions = false;
  bool keep_writes = false;

  explicit State(unsigned bins_) : bins(bins_), history(sram_words, 0) {}

  int64_t head_position(uint32_t rotation, unsigned bin, unsigned channel) const {
    return (int64_t(rotation) * bins + bin) * channel_count + channel;
  }

  int64_t lane_position(uint32_t rotation, unsigned bin, unsigned channel) const {
    return (int64_t(rotation) * bins + bin) * lane_channels + (channel % lane_channels);
  }

  // distributor
  void release(uint32_t stamp, bool all) {
    for (auto it = unreleased.begin(); it != unreleased.end();) {
      Item &shot = **it;
      int32_t ahead = int32_t(stamp - (shot.stamp + shot.limits.w_after));
      if (all || ahead > 0) {
        decide_window(shot);
        it = unreleased.erase(it);
      } else {
        ++it;
      }
    }
  }

  void decide_window(Item &shot) {
    shot.released = true;
    uint64_t oldest = std::numeric_limits<uint64_t>::max();
    for (auto it = store.rbegin(); it != store.rend(); ++it) {
      const ScheduleEntry &entry = it->entry;
      int32_t age = int32_t(shot.stamp - entry.stamp);
      if (age > int32_t(shot.limits.w_before))
        break;
      int32_t offset = signed24(entry.stamp - shot.stamp);
      if (offset < -int32_t(shot.limits.w_before) || offset > int32_t(shot.limits.w_after))
        continue;
      bool other = entry.head != shot.head;
      bool neighbor = !other && entry.bin == shot.bin &&
                      (entry.channel + 1 == shot.channel || entry.channel == shot.channel + 1);
      if (!other && !neighbor)
        continue;
      oldest = it->sequence;
      shot.interferer_count++;
      shot.interferers.push_back(Interferer{neighbor, entry.head, entry.code});
    }
    shot.overflow = shot.interferer_count > max_interferers;
    if (oldest != std::numeric_limits<uint64_t>::max() && store_sequence - oldest >= store_entries)
      lane[shot.lane].counters[LANE_SCHEDULE_OVERRUNS]++;
  }

  void broadcast(const ScheduleEntry &entry) {
    if (store_started && entry.stamp - last_broadcast > store_age_limit)
      store.clear();
    store_started = true;
    last_broadcast = entry.stamp;
    store.push_back(StoreEntry{++store_sequence, entry});
    if (store.size() > store_kept)
      store.pop_front();
  }

  Item &append(int lane_number, Item item) {
    LaneState &target = lane[lane_number];
    if (!target.queue.empty() && target.queue.back().type == ItemType::SHOT)
      target.queue.back().complete = true;

    // Mark a ROTATION incomplete when the lane's last SHOT since the head's
    // previous ROTATION or LOST is not the last position of the rotation.
    if (item.type == ItemType::SHOT) {
      target.shot_taken = true;
      target.last_bin = item.bin;
      target.last_channel = item.channel;
    } else if (item.type == ItemType::ROTATION || item.type == ItemType::LOST) {
      item.incomplete = !(target.shot_taken && target.last_bin == bins - 1 &&
                          target.last_channel % lane_channels == lane_channels - 1);
      target.shot_taken = false;
    }
    item.lane = lane_number;
    target.queue.push_back(std::move(item));
    return target.queue.back();
  }

  void distribute(const LaneToken &token) {
    release(token.stamp, false);
    HeadState &state = head[token.head & 3];
    int head_number = token.head & 3;
    switch (token.kind) {
      case TokenKind::LOST: {
        if (state.lost)
          return;
        state.lost = true;
        Item item;
        item.type = ItemType::LOST;
        item.head = head_number;
        item.epoch = state.epoch;
        item.stamp = token.stamp;
        append(2 * head_number, item);
        append(2 * head_number + 1, item);
        return;
      }
      case TokenKind::ROTATION: {
        if (state.lost && !token.rejoin)
          return;
        uint32_t rotation = token.word.field(91, 68);
        if (token.rejoin) {
          state.lost = false;
          state.epoch++;
        }
        state.rotation = rotation;
        for (auto it = state.commits.begin(); it != state.commits.end(); ++it) {
          if (it->first == rotation) {
            state.set = it->second;
            state.commits.erase(it);
            break;
          }
        }
        Item item;
        item.type = ItemType::ROTATION;
        item.head = head_number;
        item.rotation = rotation;
        item.epoch = state.epoch;
        item.rejoin = token.rejoin;
        item.count_enable = state.set.count_enable;
        item.stamp = token.stamp;
        append(2 * head_number, item);
        append(2 * head_number + 1, item);
        return;
      }
      case TokenKind::SHOT: {
        if (state.lost)
          return;
        LinkWord word = unpack_word(token.word);
        Item item;
        item.type = ItemType::SHOT;
        item.head = head_number;
        item.channel = word.channel;
        item.bin = word.bin;
        item.rotation = state.rotation;
        item.epoch = state.epoch;
        item.stamp = token.stamp;
        item.code = code_intervals(state.set.seeds[word.channel & 31], word.shot);
        item.limits = Limits{state.set.w_before, state.set.w_after, state.set.code_tolerance,
                             state.set.range_tolerance, state.set.threshold};
        broadcast(ScheduleEntry{token.stamp, uint8_t(head_number), word.channel, word.bin, item.code});
        int lane_number = lane_of(head_number, word.channel);

        // A SHOT refused for a full queue is still in every store, and its
        // lane fills the position like a SHOT lost on the link.
        if (take_drop(lane_number, head_number, word.channel, word.bin, state.rotation, DropCause::QUEUE_FULL)) {
          LaneState &target = lane[lane_number];
          if (!target.queue.empty() && target.queue.back().type == ItemType::SHOT)
            target.queue.back().complete = true;
          count_drop(target, DropCause::QUEUE_FULL);
          return;
        }
        Item &queued = append(lane_number, std::move(item));
        unreleased.push_back(&queued);
        return;
      }
      case TokenKind::RETURN: {
        if (state.lost)
          return;
        LinkWord word = unpack_word(token.word);
        LaneState &target = lane[lane_of(head_number, word.channel)];
        if (target.queue.empty())
          return;
        Item &shot = target.queue.back();
        if (shot.type != ItemType::SHOT || shot.complete || shot.channel != word.channel ||
            shot.bin != word.bin)
          return;
        shot.returns.push_back(
            Echo{word.index, word.range, word.intensity, word.interval0, word.interval1, token.stamp});
        return;
      }
    }
  }

  void take_input() {
    while (!input.empty()) {
      Input &next = input.front();
      switch (next.type) {
        case InputType::TOKEN:
          distribute(next.token);
          break;
        case InputType::CLEAR:
          for (int l = 0; l < lane_count; l++) {
            Item item;
            item.type = ItemType::CLEAR;
            append(l, item);
          }
          break;
        case InputType::COMMIT:
          head[next.head].set = next.set;
          break;
      }
      input.pop_front();
    }
  }

  // back stage
  bool halo_ready(int lane_number, uint32_t epoch, uint32_t rotation, unsigned bin, unsigned channel) {
    bool even = lane_number % 2 == 0;
    if (channel != (even ? 15u : 16u))
      return true;
    const LaneState &self = lane[lane_number];
    const LaneState &other = lane[lane_number ^ 1];

    // Hold the first bin of an epoch until the other lane has taken the
    // rejoin, so that the new halo pixel cannot push out an old one that the
    // other lane still needs.
    if (rotation == self.epoch_rotation && bin == 0)
      return int32_t(other.progress_epoch - epoch) >= 0;
    uint32_t previous_rotation = bin == 0 ? rotation - 1 : rotation;
    unsigned previous_bin = bin == 0 ? bins - 1 : bin - 1;
    if (other.progress_epoch != epoch)
      return int32_t(other.progress_epoch - epoch) > 0;
    int64_t wanted = head_position(previous_rotation, previous_bin, even ? 16 : 15);
    return other.progress >= wanted;
  }

  void report(LaneState &self, uint32_t epoch, int64_t position) {
    self.progress_epoch = epoch;
    self.progress = position;
  }

  const Pixel *neighbor(int head_number, int channel, uint32_t epoch, uint32_t rotation, unsigned bin) const {
    if (channel < 0 || channel >= channel_count)
      return nullptr;
    for (const Visit &visit : line[head_number][channel])
      if (visit.valid && visit.epoch == epoch && visit.rotation == rotation && visit.bin == bin)
        return &visit.pixel;
    return nullptr;
  }

  Pixel read_clean(int head_number, unsigned channel, unsigned bin, uint32_t rotation, bool first) const {
    uint32_t base = 4 * pixel_index(head_number, channel, bin);
    uint8_t current = rotation & 15;
    uint8_t previous = (rotation - 1) & 15;
    Pixel pixel;
    for (unsigned k = 0; k < 4; k++) {
      Candidate candidate = unpack_candidate(history[base + k]);
      if (first || !candidate.valid || (candidate.tag != current && candidate.tag != previous))
        candidate = Candidate{};
      pixel[k] = candidate;
    }
    return pixel;
  }

  void write_back(int lane_number, int head_number, unsigned channel, unsigned bin, uint32_t rotation,
                  uint32_t epoch, const Pixel &pixel) {
    uint32_t index = pixel_index(head_number, channel, bin);
    for (unsigned k = 0; k < 4; k++)
      history[4 * index + k] = pack_candidate(pixel[k]);
    if (keep_writes)
      lane[lane_number].writes.push_back(HistoryWrite{index, pixel});
    auto &slots = line[head_number][channel];
    slots[1] = slots[0];
    slots[0] = Visit{true, epoch, rotation, uint16_t(bin), pixel};
  }

  // interferer count
  void mark_gap(LaneState &self, uint32_t rotation) {
    if (self.open && (rotation & 0xffffff) == self.counts.rotation)
      self.counts.gap = true;
  }

  static void add_heads(std::array<uint32_t, head_count> &count, uint8_t heads) {
    for (int g = 0; g < head_count; g++)
      if ((heads >> g) & 1)
        count[g] = std::min(count_limit, count[g] + 1);
  }

  void count_return(LaneState &self, Cause cause, uint8_t heads, uint8_t heads_without_overflow) {
    if (!self.open)
      return;
    if (cause == Cause::NEIGHBOR || cause == Cause::OTHER_HEAD)
      add_heads(self.counts.count, heads);
    if (cause == Cause::WINDOW_OVERFLOW)
      self.counts.overflow = true;
    add_heads(self.counts.count_without_overflow, heads_without_overflow);
  }

  void close_rotation(LaneState &self, bool lost, bool incomplete) {
    if (!self.open)
      return;
    CountRecord record = self.counts;
    record.lost = lost;
    record.gap = record.gap || (!lost && incomplete);
    record.points_before = self.counters[LANE_POINTS];
    self.records.push_back(record);
    self.open = false;
  }

  void open_rotation(int lane_number, const Item &item) {
    LaneState &self = lane[lane_number];
    self.open = true;
    self.counts = CountRecord{};
    self.counts.lane = uint8_t(lane_number);
    self.counts.rotation = item.rotation & 0xffffff;
    self.counts.first = item.rejoin;
    self.counts.sent = item.count_enable;
  }

  void count_drop(LaneState &self, DropCause cause) {
    self.counters[cause == DropCause::QUEUE_FULL ? LANE_DROPPED_QUEUE_FULL : LANE_DROPPED_NOT_READY]++;
  }

  bool take_drop(int lane_number, int head_number, unsigned channel, unsigned bin, uint32_t rotation,
                 DropCause cause) {
    auto found = drops.find(drop_key(lane_number, head_number, channel, bin, rotation));
    if (found == drops.end() || found->second != cause)
      return false;
    drops.erase(found);
    return true;
  }

  void log_drop(int lane_number, int head_number, unsigned channel, unsigned bin, uint32_t rotation,
                uint32_t epoch, uint32_t stamp) {
    if (!keep_decisions)
      return;
    ShotDecision decision;
    decision.lane = lane_number;
    decision.head = head_number;
    decision.channel = channel;
    decision.bin = bin;
    decision.rotation = rotation;
    decision.epoch = epoch;
    decision.stamp = stamp;
    decision.dropped = true;
    lane[lane_number].decisions.push_back(std::move(decision));
  }

  void fill_visit(int lane_number, int head_number, int64_t position, uint32_t epoch) {
    LaneState &self = lane[lane_number];
    uint32_t rotation = uint32_t(position / (int64_t(bins) * lane_channels));
    unsigned bin = unsigned((position / lane_channels) % bins);
    unsigned channel = (lane_number % 2) * lane_channels + unsigned(position % lane_channels);
    int64_t reached = head_position(rotation, bin, channel);
    if (take_drop(lane_number, head_number, channel, bin, rotation, DropCause::HISTORY_NOT_READY)) {
      count_drop(self, DropCause::HISTORY_NOT_READY);
      mark_gap(self, rotation);
      log_drop(lane_number, head_number, channel, bin, rotation, epoch, 0);
      report(self, epoch, reached);
      return;
    }
    Pixel pixel = read_clean(head_number, channel, bin, rotation, rotation == self.epoch_rotation);
    write_back(lane_number, head_number, channel, bin, rotation, epoch, pixel);
    self.counters[LANE_FILLED_VISITS]++;
    mark_gap(self, rotation);
    if (keep_decisions) {
      ShotDecision decision;
      decision.lane = lane_number;
      decision.head = head_number;
      decision.channel = channel;
      decision.bin = bin;
      decision.rotation = rotation;
      decision.epoch = epoch;
      decision.filled = true;
      self.decisions.push_back(std::move(decision));
    }
    report(self, epoch, reached);
  }

  void visit(Item &shot) {
    LaneState &self = lane[shot.lane];
    int head_number = shot.head;
    int channel = shot.channel;
    bool first = shot.rotation == self.epoch_rotation;
    Pixel read = read_clean(head_number, channel, shot.bin, shot.rotation, first);
    uint8_t current = shot.rotation & 15;
    uint8_t previous = (shot.rotation - 1) & 15;
    uint32_t previous_rotation = shot.bin == 0 ? shot.rotation - 1 : shot.rotation;
    unsigned previous_bin = shot.bin == 0 ? bins - 1 : shot.bin - 1;
    bool has_predecessor = !(first && shot.bin == 0);
    const Pixel *neighbors[3] = {nullptr, nullptr, nullptr};
    if (has_predecessor)
      for (int d = -1; d <= 1; d++)
        neighbors[d + 1] = neighbor(head_number, channel + d, shot.epoch, previous_rotation, previous_bin);

    ShotDecision decision;
    decision.lane = shot.lane;
    decision.head = head_number;
    decision.channel = channel;
    decision.bin = shot.bin;
    decision.rotation = shot.rotation;
    decision.epoch = shot.epoch;
    decision.stamp = shot.stamp;
    decision.interferers = shot.interferer_count;

    Pixel work = read;
    unsigned points = 0;
    self.counters[LANE_SHOTS]++;
    for (const Echo &echo : shot.returns) {
      self.counters[LANE_RETURNS]++;
      ReturnDecision result;
      result.index = echo.index;
      result.range = echo.range;
      result.stamp = echo.stamp;

      // check code and schedule
      unsigned tolerance = shot.limits.code_tolerance;
      bool own_code = matches(echo.interval0, echo.interval1, shot.code, tolerance);
      bool by_neighbor = false;
      uint8_t heads = 0;
      if (own_code) {
        for (const Interferer &interferer : shot.interferers) {
          if (matches(echo.interval0, echo.interval1, interferer.code, tolerance)) {
            heads |= uint8_t(1u << (interferer.head & 3));
            by_neighbor = by_neighbor || interferer.same_head;
          }
        }
      }
      if (!own_code)
        result.cause = Cause::CODE_MISMATCH;
      else if (shot.overflow)
        result.cause = Cause::WINDOW_OVERFLOW;
      else if (heads)
        result.cause = by_neighbor ? Cause::NEIGHBOR : Cause::OTHER_HEAD;
      else
        result.cause = Cause::ACCEPTED;
      if (!shot.overflow)
        result.explain_heads = heads;

      if (result.cause == Cause::ACCEPTED) {
        // score against the pixel as read
        unsigned range_tolerance = shot.limits.range_tolerance;
        unsigned score = 0;
        for (const Candidate &candidate : read)
          if (candidate.tag == previous && agrees(candidate, echo.range, range_tolerance))
            score++;
        for (const Pixel *pixel : neighbors)
          if (pixel)
            for (const Candidate &candidate : *pixel)
              if (agrees(candidate, echo.range, range_tolerance))
                score++;
        result.score = score;

        // update the open pixel
        int chosen = -1;
        for (int k = 0; k < 4 && chosen < 0; k++)
          if (agrees(work[k], echo.range, range_tolerance))
            chosen = k;
        if (chosen >= 0) {
          Candidate &candidate = work[chosen];
          candidate.range = echo.range;
          candidate.intensity = echo.intensity;
          candidate.hits = std::min(15, candidate.hits + 1);
          candidate.tag = current;
        } else {
          for (int k = 0; k < 4 && chosen < 0; k++)
            if (!work[k].valid)
              chosen = k;
          if (chosen < 0) {
            chosen = 0;
            for (int k = 1; k < 4; k++) {
              const Candidate &best = work[chosen];
              const Candidate &candidate = work[k];
              if (candidate.hits < best.hits ||
                  (candidate.hits == best.hits && candidate.tag == previous && best.tag != previous))
                chosen = k;
            }
          }
          work[chosen] = Candidate{true, current, 1, echo.range, echo.intensity};
        }

        if (score < shot.limits.threshold)
          result.cause = Cause::BELOW_THRESHOLD;
      }

      switch (result.cause) {
        case Cause::ACCEPTED: self.counters[LANE_ACCEPTED]++; break;
        case Cause::CODE_MISMATCH: self.counters[LANE_CODE_MISMATCHES]++; break;
        case Cause::NEIGHBOR: self.counters[LANE_NEIGHBOR]++; break;
        case Cause::OTHER_HEAD: self.counters[LANE_OTHER_HEAD]++; break;
        case Cause::WINDOW_OVERFLOW: self.counters[LANE_WINDOW_OVERFLOWS]++; break;
        case Cause::BELOW_THRESHOLD: self.counters[LANE_BELOW_THRESHOLD]++; break;
      }
      count_return(self, result.cause, result.explain_heads, heads);

      if (result.cause == Cause::ACCEPTED) {
        if (points < 2) {
          points++;
          result.point = true;
          self.counters[LANE_POINTS]++;
          self.points.push_back(Point{uint8_t(head_number), uint8_t(channel), shot.bin, echo.index,
                                      echo.range, echo.intensity, uint8_t(result.score), echo.stamp});
        } else {
          self.counters[LANE_POINTS_DROPPED]++;
        }
      }
      decision.returns.push_back(result);
    }

    write_back(shot.lane, head_number, channel, shot.bin, shot.rotation, shot.epoch, work);
    if (keep_decisions)
      self.decisions.push_back(std::move(decision));
  }

  // Returns false while the item at the front must wait.
  bool step(int lane_number) {
    LaneState &self = lane[lane_number];
    if (self.queue.empty())
      return false;
    Item &item = self.queue.front();
    switch (item.type) {
      case ItemType::ROTATION:
        close_rotation(self, false, item.incomplete);
        open_rotation(lane_number, item);
        if (item.rejoin) {
          self.live = true;
          self.epoch = item.epoch;
          self.epoch_rotation = item.rotation;
          self.last_position = lane_position(item.rotation, 0, 0) - 1;
          report(self, item.epoch, head_position(item.rotation, 0, 0) - 1);
        }
        break;
      case ItemType::LOST:
        close_rotation(self, true, false);
        self.live = false;
        report(self, item.epoch, position_done);
        break;
      case ItemType::CLEAR: {
        int head_number = lane_number / 2;
        unsigned first = (lane_number % 2) * lane_channels;
        for (unsigned channel = first; channel < first + lane_channels; channel++) {
          uint32_t base = 4 * pixel_index(head_number, channel, 0);
          std::fill(history.begin() + base, history.begin() + base + 4 * pixel_stride, 0);
        }
        break;
      }
      case ItemType::SHOT: {
        if (!item.released || !item.complete)
          return false;
        int64_t position = lane_position(item.rotation, item.bin, item.channel);
        if (!item.fills_planned) {
          item.fills_planned = true;
          int64_t gap = position - self.last_position - 1;
          if (gap > 0) {
            int64_t start = position - std::min<int64_t>(gap, max_fill);
            for (int64_t p = start; p < position; p++)
              item.fills.push_back(p);
          }

          // Report skipped positions as completed before the first fill
          // waits, so that the other lane's halo wait passes them.
          if (gap > max_fill) {
            int64_t skipped = position - max_fill - 1;
            uint32_t rotation = uint32_t(skipped / (int64_t(bins) * lane_channels));
            unsigned bin = unsigned((skipped / lane_channels) % bins);
            unsigned channel = (lane_number % 2) * lane_channels + unsigned(skipped % lane_channels);
            report(self, item.epoch, head_position(rotation, bin, channel));
          }
        }
        while (item.fills_done < item.fills.size()) {
          int64_t p = item.fills[item.fills_done];
          uint32_t rotation = uint32_t(p / (int64_t(bins) * lane_channels));
          unsigned bin = unsigned((p / lane_channels) % bins);
          unsigned channel = (lane_number % 2) * lane_channels + unsigned(p % lane_channels);
          if (!halo_ready(lane_number, item.epoch, rotation, bin, channel))
            return false;
          fill_visit(lane_number, item.head, p, item.epoch);
          item.fills_done++;
        }
        bool dropped =
            take_drop(lane_number, item.head, item.channel, item.bin, item.rotation, DropCause::HISTORY_NOT_READY);
        if (!dropped && !halo_ready(lane_number, item.epoch, item.rotation, item.bin, item.channel))
          return false;
        if (position > self.last_position)
          self.last_position = position;
        if (dropped) {
          count_drop(self, DropCause::HISTORY_NOT_READY);
          mark_gap(self, item.rotation);
          log_drop(lane_number, item.head, item.channel, item.bin, item.rotation, item.epoch, item.stamp);
        } else {
          visit(item);
        }
        report(self, item.epoch, head_position(item.rotation, item.bin, item.channel));
        break;
      }
    }
    self.queue.pop_front();
    return true;
  }

  void advance() {
    take_input();
    bool moved = true;
    while (moved) {
      moved = false;
      for (int l = 0; l < lane_count; l++)
        while (step(l))
          moved = true;
    }
  }
};

GateModel::GateModel(unsigned bins) : state(std::make_shared<State>(bins)) {}

void GateModel::commit(int head, const ParameterSet &set, uint32_t rotation) {
  state->head[head & 3].commits.emplace_back(rotation & 0xffffff, set);
}

void GateModel::commit_at_once(int head, const ParameterSet &set) {
  Input input;
  input.type = InputType::COMMIT;
  input.head = head & 3;
  input.set = set;
  state->input.push_back(input);
}

const ParameterSet &GateModel::in_force(int head) const { return state->head[head & 3].set; }

void GateModel::push(const LaneToken &token) {
  Input input;
  input.token = token;
  state->input.push_back(input);
}

void GateModel::drop_shot(int lane, int head, int channel, int bin, uint32_t rotation, DropCause cause) {
  state->drops[drop_key(lane, head, channel, bin, rotation)] = cause;
}

void GateModel::clear_history() {
  Input input;
  input.type = InputType::CLEAR;
  state->input.push_back(input);
}

void GateModel::run() { state->advance(); }

void GateModel::finish() {
  state->take_input();
  state->release(0, true);
  for (LaneState &lane : state->lane)
    for (Item &item : lane.queue)
      item.complete = true;
  state->advance();
}

std::deque<Point> &GateModel::points(int lane) { return state->lane[lane & 7].points; }

const std::array<uint64_t, LANE_COUNTERS> &GateModel::counters(int lane) const {
  return state->lane[lane & 7].counters;
}

void GateModel::keep_decisions(bool keep) { state->keep_decisions = keep; }

std::deque<ShotDecision> &GateModel::decisions(int lane) { return state->lane[lane & 7].decisions; }

void GateModel::keep_history_writes(bool keep) { state->keep_writes = keep; }

std::deque<HistoryWrite> &GateModel::history_writes(int lane) { return state->lane[lane & 7].writes; }

std::deque<CountRecord> &GateModel::records(int lane) { return state->lane[lane & 7].records; }

std::optional<CountRecord> GateModel::open_rotation(int lane) const {
  const LaneState &self = state->lane[lane & 7];
  if (!self.open)
    return std::nullopt;
  CountRecord record = self.counts;
  record.points_before = self.counters[LANE_POINTS];
  return record;
}

// count record
Word96 CountRecord::word() const {
  Word96 bits;
  bits.set_field(95, 72, rotation);
  bits.set_field(71, 71, lost);
  bits.set_field(70, 70, first);
  bits.set_field(69, 69, gap);
  bits.set_field(68, 68, overflow);
  for (int g = 0; g < head_count; g++) {
    unsigned lsb = 17 * (head_count - 1 - g);
    bits.set_field(lsb + 16, lsb, std::min(count[g], count_limit));
  }
  return bits;
}

CountRecord unpack_record(const Word96 &bits) {
  CountRecord record;
  record.rotation = bits.field(95, 72);
  record.lost = bits.bit(71);
  record.first = bits.bit(70);
  record.gap = bits.bit(69);
  record.overflow = bits.bit(68);
  for (int g = 0; g < head_count; g++) {
    unsigned lsb = 17 * (head_count - 1 - g);
    record.count[g] = bits.field(lsb + 16, lsb);
  }
  return record;
}

std::string describe(const CountRecord &record) {
  char text[160];
  std::snprintf(text, sizeof text, "lane %u rotation %u%s%s%s%s counts %u %u %u %u after %llu points%s",
                record.lane, record.rotation, record.lost ? " LOST" : "", record.first ? " FIRST" : "",
                record.gap ? " GAP" : "", record.overflow ? " OVERFLOW" : "", record.count[0], record.count[1],
                record.count[2], record.count[3], (unsigned long long)record.points_before,
                record.sent ? "" : ", not sent");
  return text;
}

unsigned GateModel::bins() const { return state->bins; }

bool GateModel::lost(int head) const { return state->head[head & 3].lost; }

uint32_t GateModel::epoch(int head) const { return state->head[head & 3].epoch; }

Pixel GateModel::pixel(int head, int channel, int bin) const {
  uint32_t base = 4 * pixel_index(head, channel, bin);
  Pixel pixel;
  for (unsigned k = 0; k < 4; k++)
    pixel[k] = unpack_candidate(state->history[base + k]);
  return pixel;
}

uint64_t GateModel::history_word(uint32_t address) const {
  return state->history[address & (sram_words - 1)];
}

uint64_t GateModel::pending() const {
  uint64_t count = state->input.size();
  for (const LaneState &lane : state->lane)
    count += lane.queue.size();
  return count;
}

}  // namespace pg
