// Trace capture against its sources

#include <algorithm>

#include "checks.h"

namespace tb::trace {

int Entry::source() const {
  switch (type) {
    case ACCEPTED:
    case REJECTED: return int(field(57, 56)) * 2 + int(field(55, 51) >> 4);
    case TOKEN: return source_token;
    case HEAD_LINK: return source_head;
    case SRAM: return source_sram;
    case CONTROL: return field(57, 56) == 2 ? source_reset : source_sram;
    case DATAGRAM: return source_datagram;
    case MARK: return source_mark;
    default: return -1;
  }
}

std::string Entry::text() const {
  static const char *const causes[8] = {"point",     "point dropped", "below threshold", "code mismatch",
                                        "overflow",  "neighbor",      "other head",      "visit dropped"};
  static const char *const kinds[4] = {"ROTATION", "SHOT", "RETURN", "LOST"};
  char text[240];
  int used = std::snprintf(text, sizeof text, "stamp %u type %u%s%s: ", stamp, type, loss ? " loss" : "",
                           trigger ? " trigger" : "");
  char *rest = text + used;
  size_t room = sizeof text - size_t(used);
  switch (type) {
    case ACCEPTED:
    case REJECTED:
      std::snprintf(rest, room, "verdict head %u channel %u bin %u index %u cause %u (%s) score %u by %u/%u stamp %06x",
                    unsigned(field(57, 56)), unsigned(field(55, 51)), unsigned(field(50, 40)),
                    unsigned(field(39, 38)), unsigned(field(37, 35)), causes[field(37, 35)],
                    unsigned(field(34, 30)), unsigned(field(29, 28)), unsigned(field(27, 23)),
                    unsigned(field(22, 0)));
      break;
    case TOKEN:
      if (field(57, 56) == 0)
        std::snprintf(rest, room, "%s token head %u%s%s rotation %u", kinds[0], unsigned(field(55, 54)),
                      field(53, 53) ? " rejoin" : "", field(52, 52) ? " repaired" : "", unsigned(field(50, 27)));
      else if (field(57, 56) == 1)
        std::snprintf(rest, room, "SHOT token head %u channel %u bin %u count %u shot %u%s", unsigned(field(55, 54)),
                      unsigned(field(50, 46)), unsigned(field(45, 35)), unsigned(field(34, 32)),
                      unsigned(field(31, 0)), field(51, 51) ? " refused" : "");
      else if (field(57, 56) == 2)
        std::snprintf(rest, room, "RETURN token head %u channel %u bin %u index %u range %u intensity %u",
                      unsigned(field(55, 54)), unsigned(field(50, 46)), unsigned(field(45, 35)),
                      unsigned(field(34, 33)), unsigned(field(32, 17)), unsigned(field(16, 9)));
      else
        std::snprintf(rest, room, "LOST token head %u", unsigned(field(55, 54)));
      break;
    case HEAD_LINK:
      std::snprintf(rest, room, "head %u kind %u steps %u", unsigned(field(57, 56)), unsigned(field(55, 53)),
                    unsigned(field(52, 50)));
      break;
    case SRAM:
      std::snprintf(rest, room, "SRAM %s of lane %u pixel %u", field(54, 54) ? "write" : "read",
                    unsigned(field(57, 55)), unsigned(field(53, 36)));
      break;
    case CONTROL:
      std::snprintf(rest, room, "control kind %u domains %02x", unsigned(field(57, 56)), unsigned(field(55, 48)));
      break;
    case DATAGRAM:
      std::snprintf(rest, room, "datagram of %u points%s%s, %u sent", unsigned(field(56, 50)),
                    field(49, 49) ? " and a record" : "", field(57, 57) ? " flushed" : "", unsigned(field(31, 0)));
      break;
    case MARK: std::snprintf(rest, room, "mark"); break;
    default: std::snprintf(rest, room, "payload %015llx", (unsigned long long)payload);
  }
  return text;
}

Entry entry_of(uint32_t word0, uint32_t word1, uint32_t word2) {
  Entry entry;
  entry.stamp = word0;
  entry.type = word1 >> 28;
  entry.loss = (word1 >> 27) & 1;
  entry.trigger = (word1 >> 26) & 1;
  entry.payload = (uint64_t(word1 & 0x3ffffff) << 32) | word2;
  return entry;
}

Status status_of(uint32_t value) {
  Status status;
  status.state = value & 3;
  status.triggered = (value >> 2) & 1;
  status.lost = (value >> 3) & 1;
  status.stopped = (value >> 4) & 1;
  status.number = (value >> 8) & 0xff;
  return status;
}

std::string status_text(uint32_t value) {
  static const char *const states[4] = {"idle", "armed", "triggered", "done"};
  Status status = status_of(value);
  char text[120];
  std::snprintf(text, sizeof text, "%s, capture %u%s%s%s", states[status.state], status.number,
                status.triggered ? ", trigger entry" : "", status.lost ? ", loss" : "",
                status.stopped ? ", stopped" : "");
  return text;
}

uint32_t position(unsigned head, unsigned channel, unsigned bin) { return head << 16 | channel << 11 | bin; }

namespace {

uint32_t index_of(uint32_t position) {
  return pg::pixel_index(position >> 16, (position >> 11) & 31, position & 0x7ff);
}

uint64_t token_payload(const pg::LaneToken &token, bool refused, bool &has_pixel, uint32_t &where) {
  pg::LinkWord word = pg::unpack_word(token.word);
  uint64_t payload = uint64_t(token.kind) << 56 | uint64_t(token.head) << 54 | uint64_t(token.rejoin) << 53 |
                     uint64_t(token.repaired) << 52 | uint64_t(refused) << 51;
  has_pixel = false;
  switch (token.kind) {
    case pg::TokenKind::ROTATION: payload |= uint64_t(word.rotation & 0xffffff) << 27; break;
    case pg::TokenKind::SHOT:
      payload |= uint64_t(word.channel) << 46 | uint64_t(word.bin) << 35 | uint64_t(word.count & 7) << 32 | word.shot;
      has_pixel = true;
      break;
    case pg::TokenKind::RETURN:
      payload |= uint64_t(word.channel) << 46 | uint64_t(word.bin) << 35 | uint64_t(word.index & 3) << 33 |
                 uint64_t(word.range) << 17 | uint64_t(word.intensity) << 9;
      has_pixel = true;
      break;
    case pg::TokenKind::LOST: break;
  }
  where = position(token.head, word.channel, word.bin);
  return payload;
}

}  // namespace

Reference::Reference(Bench &bench_) : bench(bench_) {
  // Tokens reach the observation port and the unit in the same cycle, so
  // the bench's own cycle count is the token's port cycle.
  previous_token = bench.on_token;
  bench.on_token = [this](const pg::LaneToken &token, bool refused) {
    if (previous_token) previous_token(token, refused);
    Event event;
    event.source = source_token;
    event.cycle = bench.core_cycle;
    event.time = bench.now();
    event.head = token.head;
    event.entry.type = TOKEN;
    event.entry.stamp = token.stamp;
    event.entry.payload = token_payload(token, refused, event.has_pixel, event.position);
    if (event.has_pixel) event.lane = int(token.head) * 2 + int((event.position >> 15) & 1);
    events.push_back(event);
    tokens++;
  };

  // The samples after a core edge show the cycle that the next edge ends.
  bench.on_verdict = [this](int lane, uint64_t verdict) {
    Event event;
    event.source = lane;
    event.cycle = bench.core_cycle + 1;
    event.time = bench.now();
    event.head = lane / 2;
    event.lane = lane;
    event.has_pixel = true;
    unsigned cause = unsigned(verdict >> 35) & 7;
    event.entry.type = cause <= 1 ? ACCEPTED : REJECTED;
    event.entry.payload = uint64_t(lane / 2) << 56 | verdict;
    event.position = uint32_t(event.entry.field(57, 40));
    if (bench.options.plant == "trace_verdict_port" && verdicts == 100) {
      note("plant: the score of verdict 100 at the lane ports changed as sampled");
      event.entry.payload ^= uint64_t(1) << 30;
    }
    events.push_back(event);
    verdicts++;
  };
  bench.on_sram_event = [this](uint32_t bits) {
    Event event;
    event.source = source_sram;
    event.cycle = bench.core_cycle + 1;
    event.time = bench.now();
    unsigned kind = bits >> 21;
    if (kind <= 1) {
      event.lane = int((bits >> 18) & 7);
      event.head = event.lane / 2;
      event.index = bits & 0x3ffff;
      event.entry.type = SRAM;
      event.entry.payload = uint64_t(event.lane) << 55 | uint64_t(kind) << 54 | uint64_t(event.index) << 36;
    } else {
      event.entry.type = CONTROL;
      event.entry.payload = uint64_t(kind - 2) << 56;
    }
    events.push_back(event);
    sram++;
  };
  bench.on_packer_counts = [this](uint32_t sent, uint32_t points, uint32_t flushed, uint32_t records) {
    if (counts_seen && ((sent ^ sent_last) & 1)) {
      Event event;
      event.source = source_datagram;
      event.cycle = bench.core_cycle + 1;
      event.time = bench.now();
      event.entry.type = DATAGRAM;
      event.entry.payload = uint64_t((flushed ^ flushed_last) & 1) << 57 |
                            uint64_t((points - points_datagram) & 0x7f) << 50 |
                            uint64_t((records ^ records_last) & 1) << 49 | sent;
      events.push_back(event);
      datagrams++;
      points_datagram = points;
    }
    if (!counts_seen || ((sent ^ sent_last) & 1)) points_datagram = points;
    counts_seen = true;
    sent_last = sent;
    flushed_last = flushed;
    records_last = records;
  };
  // The head link slot takes a loss or rejoin three cycles after the flag
  // changes at the port, when no other head event waits before it.
  bench.on_head_lost = [this](uint8_t before, uint8_t lost) {
    for (int head = 0; head < 4; head++) {
      if (!(((lost ^ before) >> head) & 1)) continue;
      Event event;
      event.source = source_head;
      event.cycle = bench.core_cycle + 1 + 3;
      event.time = bench.now();
      event.head = head;
      event.entry.type = HEAD_LINK;
      event.entry.payload = uint64_t(head) << 56 | uint64_t(((lost >> head) & 1) ? 0 : 1) << 53 | uint64_t(1) << 50;
      events.push_back(event);
    }
  };
  if (bench.ethernet)
    bench.ethernet->on_datagram = [this](uint32_t count, bool record, Femto) {
      if (bench.options.plant == "trace_wire_count") {
        if (wire_counts.empty()) note("plant: the point count of every datagram on the wire lowered by one as taken");
        count--;
      }
      wire_counts.push_back(count);
      wire_records.push_back(record);
    };
  bench.on_trace_control = [this](uint32_t value) {
    control_cycle = bench.core_cycle + 1;
    control_value = value;
  };
  bench.on_reset_request = [this](uint8_t mask) {
    Event event;
    event.source = source_reset;
    event.cycle = bench.core_cycle + 1;
    event.time = bench.now();
    event.entry.type = CONTROL;
    event.entry.payload = uint64_t(2) << 56 | uint64_t(mask) << 48;
    events.push_back(event);
    resets++;
  };
}

Reference::~Reference() {
  bench.on_token = previous_token;
  bench.on_verdict = nullptr;
  bench.on_sram_event = nullptr;
  bench.on_packer_counts = nullptr;
  bench.on_reset_request = nullptr;
  bench.on_trace_control = nullptr;
  bench.on_head_lost = nullptr;
  if (bench.ethernet) bench.ethernet->on_datagram = nullptr;
}

void Reference::mark(uint64_t cycle) {
  Event event;
  event.source = source_mark;
  event.cycle = cycle;
  event.time = bench.now();
  event.entry.type = MARK;
  events.push_back(event);
}

void Reference::restart_counts() { counts_seen = false; }

bool Reference::passes(const Event &event, const Settings &settings) const {
  unsigned type = event.entry.type;
  if (type == MARK) return true;
  if (!((settings.classes >> type) & 1)) return false;
  unsigned lanes = settings.select & 0xff, heads = (settings.select >> 8) & 0xf;
  switch (type) {
    case HEAD_LINK: return (heads >> event.head) & 1;
    case ACCEPTED:
    case REJECTED:
      return ((heads >> event.head) & 1) && ((lanes >> event.lane) & 1) && event.position >= settings.first &&
             event.position <= settings.last;
    case TOKEN:
      if (!((heads >> event.head) & 1)) return false;
      return !event.has_pixel || (((lanes >> event.lane) & 1) && event.position >= settings.first &&
                                  event.position <= settings.last);
    case SRAM:
      return ((heads >> event.head) & 1) && ((lanes >> event.lane) & 1) && event.index >= index_of(settings.first) &&
             event.index <= index_of(settings.last);
    default: return true;
  }
}

// SRAM events leave the event FIFO a few core cycles after the wrapper's
// pulse, and the page bounds the delay of any type at about 16 cycles.
void Reference::stamp_bounds(const Event &event, int64_t &low, int64_t &high) const {
  if (event.source == source_token) {
    low = high = event.entry.stamp;
    return;
  }
  int64_t at = int64_t(event.cycle) + offset.value_or(0);
  low = high = at;
  if (event.source == source_sram) {
    low = at;
    high = at + sram_delay_bound;
  }
}

bool Reference::matches(const Event &event, const Entry &entry) const {
  if (event.entry.type != entry.type || event.entry.payload != entry.payload) return false;
  int64_t low, high;
  stamp_bounds(event, low, high);
  int64_t stamp = int64_t(entry.stamp);
  return stamp >= low && stamp <= high;
}

// Match every entry of a capture with the event that it records. Entries of
// one source are in that source's order, and events of the source that pass
// the filters between two of its entries may be missing only when the later
// entry carries the loss bit.
bool match_capture(const Reference &reference, const std::vector<Entry> &entries, const Settings &settings,
                   const CaptureRules &rules, Match &result) {
  const std::vector<Event> &events = reference.events;
  std::array<std::vector<size_t>, sources> candidates;
  for (size_t i = 0; i < events.size(); i++) {
    const Event &event = events[i];
    int64_t earliest = int64_t(rules.arm_cycle) - (event.source == source_sram ? sram_delay_bound : 0);
    if (int64_t(event.cycle) > earliest && reference.passes(event, settings)) candidates[event.source].push_back(i);
  }

  // events this close after the arm may fall before it at the unit
  auto optional_at_arm = [&](const Event &event) {
    uint64_t slack = event.source == source_sram ? sram_delay_bound : 0;
    return event.cycle <= rules.arm_cycle + slack;
  };

  std::array<size_t, sources> next{};
  std::array<bool, sources> seen{};
  result = Match{};
  result.event_of.assign(entries.size(), -1);
  for (size_t k = 0; k < entries.size(); k++) {
    const Entry &entry = entries[k];
    int source = entry.source();
    if (entry.loss) result.marked++;
    if (source < 0) {
      fail("trace entry %zu has no known type: %s", k, entry.text().c_str());
      return false;
    }
    result.per_source[source]++;
    if (entry.trigger && !rules.trigger_allowed) {
      fail("trace entry %zu carries the trigger bit in a capture without a trigger: %s", k, entry.text().c_str());
      return false;
    }
    if (source == source_head && !reference.head_link_gathered) {
      // head link events are not gathered, so only their fields are judged
      unsigned kind = unsigned(entry.field(55, 53)), steps = unsigned(entry.field(52, 50));
      unsigned heads = (settings.select >> 8) & 0xf;
      if (kind > 6 || steps < 1 || !((heads >> entry.field(57, 56)) & 1) || !((settings.classes >> HEAD_LINK) & 1)) {
        fail("trace entry %zu is not a head link event that the filters pass: %s", k, entry.text().c_str());
        return false;
      }
      continue;
    }
    if (entry.type == DATAGRAM && entry.field(57, 57) != (entry.field(56, 50) < 122 && !entry.field(49, 49))) {
      fail("trace entry %zu: a datagram of %u points%s must be marked flushed exactly when it is partly filled "
           "and closed by no record: %s", k, unsigned(entry.field(56, 50)), entry.field(49, 49) ? " and a record" : "",
           entry.text().c_str());
      return false;
    }
    if ((entry.type == ACCEPTED || entry.type == REJECTED) && !explaining_fields_valid(entry)) {
      fail("trace entry %zu names an interferer that cannot explain it: %s", k, entry.text().c_str());
      return false;
    }

    const std::vector<size_t> &list = candidates[source];
    size_t found = next[source];
    while (found < list.size() && !reference.matches(events[list[found]], entry)) found++;
    if (found == list.size()) {
      fail("trace entry %zu matches no event of its source that passed the filters after its source's entry "
           "before it: %s",
           k, entry.text().c_str());
      return false;
    }

    // events passed over since the source's entry before this one
    uint64_t missing = 0;
    const Event *first_missing = nullptr;
    for (size_t i = next[source]; i < found; i++) {
      const Event &event = events[list[i]];
      bool required = seen[source] || (rules.complete && !optional_at_arm(event));
      if (!required) continue;
      if (!first_missing) first_missing = &event;
      missing++;
    }
    if (missing && !entry.loss) {
      Entry wanted = first_missing->entry;
      int64_t low, high;
      reference.stamp_bounds(*first_missing, low, high);
      wanted.stamp = uint32_t(low);
      fail("trace entry %zu passes over %llu events of its source without the loss bit, the first %s: %s", k,
           (unsigned long long)missing, wanted.text().c_str(), entry.text().c_str());
      return false;
    }
    if (!missing && entry.loss && seen[source]) {
      fail("trace entry %zu carries the loss bit, but no event of its source is missing before it: %s", k,
           entry.text().c_str());
      return false;
    }
    result.missing += missing;
    result.event_of[k] = long(list[found]);
    next[source] = found + 1;
    seen[source] = true;

    // token stamps against the unit's own count
    const Event &event = events[list[found]];
    if (source == source_token && reference.offset) {
      int64_t delay = int64_t(event.cycle) + *reference.offset - int64_t(entry.stamp);
      result.token_delay_min = std::min(result.token_delay_min, delay);
      result.token_delay_max = std::max(result.token_delay_max, delay);
    }
    if (source == source_sram && reference.offset) {
      int64_t delay = int64_t(entry.stamp) - (int64_t(event.cycle) + *reference.offset);
      result.sram_delay_min = std::min(result.sram_delay_min, delay);
      result.sram_delay_max = std::max(result.sram_delay_max, delay);
    }
  }

  // A stop keeps every event up to 16 cycles before it.
  if (rules.stop_cycle) {
    for (int source = 0; source < sources; source++) {
      if (source == source_mark || (source == source_head && !reference.head_link_gathered)) continue;
      const std::vector<size_t> &list = candidates[source];
      for (size_t i = next[source]; i < list.size(); i++) {
        const Event &event = events[list[i]];
        uint64_t slack = 16 + (source == source_sram ? sram_delay_bound : 0);
        if (event.cycle + slack >= *rules.stop_cycle) break;
        if (!seen[source] && !rules.complete) break;
        fail("the capture stopped in core cycle %llu lacks an event of cycle %llu that came after the last entry "
             "of its source: %s",
             (unsigned long long)*rules.stop_cycle, (unsigned long long)event.cycle, event.entry.text().c_str());
        return false;
      }
    }
  }
  return true;
}

// Tokens that a capture of tokens and marks alone loses to the mark of one
// trigger write. Both sources reach their slots a cycle after their port,
// and the merge takes the mark after a token when both slots are full, so a
// token that comes while the token slot still waits finds no room.
std::vector<size_t> tokens_lost_to_mark(const Reference &reference, const Settings &settings, uint64_t arm_cycle,
                                        uint64_t mark_cycle) {
  uint64_t end = mark_cycle + 20;
  std::map<uint64_t, size_t> token_at;
  for (size_t i = 0; i < reference.events.size(); i++) {
    const Event &event = reference.events[i];
    if (event.source == source_token && event.cycle > arm_cycle && event.cycle <= end &&
        reference.passes(event, settings))
      token_at[event.cycle] = i;
  }

  // run the two slots and the round robin from the arm
  std::vector<size_t> lost;
  bool token_full = false, mark_full = false, after_token = false;
  for (uint64_t cycle = arm_cycle + 1; cycle <= end; cycle++) {
    auto token = token_at.find(cycle);
    bool token_offer = token != token_at.end();
    bool mark_offer = cycle == mark_cycle;
    bool take_mark = mark_full && (!token_full || after_token);
    bool take_token = token_full && !take_mark;
    if (token_offer && token_full && !take_token) lost.push_back(token->second);
    if (take_token || take_mark) after_token = take_token;
    token_full = (token_full && !take_token) || token_offer;
    mark_full = (mark_full && !take_mark) || mark_offer;
  }
  return lost;
}

// The point count of every datagram entry against the datagram that the
// packer's count names on the wire, counted from the power-up.
bool check_datagram_counts(const Reference &reference, const std::vector<Entry> &entries, uint64_t &compared) {
  compared = 0;
  for (const Entry &entry : entries) {
    if (entry.type != DATAGRAM) continue;
    uint32_t sent = uint32_t(entry.field(31, 0));
    if (sent == 0 || sent > reference.wire_counts.size()) {
      fail("a datagram entry names datagram %u, and %zu have left on the wire: %s", sent,
           reference.wire_counts.size(), entry.text().c_str());
      return false;
    }
    if (entry.field(56, 50) != reference.wire_counts[sent - 1]) {
      fail("datagram %u carried %u points on the wire, its entry gives %u: %s", sent,
           reference.wire_counts[sent - 1], unsigned(entry.field(56, 50)), entry.text().c_str());
      return false;
    }
    if (entry.field(49, 49) != reference.wire_records[sent - 1]) {
      fail("datagram %u carried %s on the wire, its entry's record bit is %u: %s", sent,
           reference.wire_records[sent - 1] ? "a record" : "no record", unsigned(entry.field(49, 49)),
           entry.text().c_str());
      return false;
    }
    compared++;
  }
  return true;
}

bool explaining_fields_valid(const Entry &entry) {
  unsigned cause = unsigned(entry.field(37, 35));
  unsigned head = unsigned(entry.field(57, 56)), channel = unsigned(entry.field(55, 51));
  unsigned by_head = unsigned(entry.field(29, 28)), by_channel = unsigned(entry.field(27, 23));
  if (cause == 5) return by_head == head && (by_channel + 1 == channel || channel + 1 == by_channel);
  if (cause == 6) return by_head != head;
  return by_head == 0 && by_channel == 0;
}

// verdict bits that the model's decision gives, the explaining interferer
// left out because the model does not name it
uint64_t model_verdict(const pg::ShotDecision &shot, const pg::ReturnDecision &decision) {
  unsigned cause = 0;
  switch (decision.cause) {
    case pg::Cause::ACCEPTED: cause = decision.point ? 0 : 1; break;
    case pg::Cause::BELOW_THRESHOLD: cause = 2; break;
    case pg::Cause::CODE_MISMATCH: cause = 3; break;
    case pg::Cause::WINDOW_OVERFLOW: cause = 4; break;
    case pg::Cause::NEIGHBOR: cause = 5; break;
    case pg::Cause::OTHER_HEAD: cause = 6; break;
  }
  uint64_t score = cause <= 2 ? decision.score : 0;
  return uint64_t(shot.channel) << 51 | uint64_t(shot.bin) << 40 | uint64_t(decision.index & 3) << 38 |
         uint64_t(cause) << 35 | (score & 31) << 30 | (decision.stamp & 0x7fffff);
}

uint64_t without_interferer(uint64_t verdict) { return verdict & ~(uint64_t(0x7f) << 23); }

// Every verdict at a lane port against the model's decisions of that lane,
// in order.
bool check_verdict_port(const Reference &reference, pg::GateModel &model, uint64_t &compared) {
  compared = 0;
  for (int lane = 0; lane < 8; lane++) {
    std::vector<uint64_t> want;
    for (const pg::ShotDecision &shot : model.decisions(lane)) {
      if (shot.dropped) {
        fail("the model dropped a visit of lane %d, which this check does not follow", lane);
        return false;
      }
      for (const pg::ReturnDecision &decision : shot.returns) want.push_back(model_verdict(shot, decision));
    }
    size_t k = 0;
    for (const Event &event : reference.events) {
      if (event.source != lane) continue;
      uint64_t got = event.entry.payload & ((uint64_t(1) << 56) - 1);
      Entry shown = event.entry;
      if (k >= want.size()) {
        fail("lane %d verdict port shows verdict %zu in cycle %llu, the model decided %zu: %s", lane, k,
             (unsigned long long)event.cycle, want.size(), shown.text().c_str());
        return false;
      }
      if (without_interferer(got) != want[k] || !explaining_fields_valid(event.entry)) {
        Entry wanted = event.entry;
        wanted.payload = uint64_t(lane / 2) << 56 | want[k];
        wanted.type = ((want[k] >> 35) & 7) <= 1 ? ACCEPTED : REJECTED;
        fail("lane %d verdict %zu at the port in cycle %llu is %s, the model decides %s", lane, k,
             (unsigned long long)event.cycle, shown.text().c_str(), wanted.text().c_str());
        return false;
      }
      k++;
      compared++;
    }
    if (k != want.size()) {
      fail("lane %d verdict port showed %zu verdicts, the model decided %zu", lane, k, want.size());
      return false;
    }
  }
  return true;
}

}  // namespace tb::trace
