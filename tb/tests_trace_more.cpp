// Trace capture tests: head errors, filter writes and core resets

#include <algorithm>
#include <numeric>
#include <random>
#include <set>

#include "steps.h"

namespace tb {

namespace {

// Record SRAM events as they leave the event FIFO, the cycle in which the
// unit's filters and arm take them, in place of the wrapper's pulses.
void record_fifo(Bench &b, trace::Reference &reference) {
  b.on_sram_event = nullptr;
  probe::on_fifo = [&b, &reference](uint32_t bits) {
    trace::Event event;
    event.source = trace::source_sram;
    event.cycle = b.core_cycle + 1;
    event.time = b.now();
    unsigned kind = bits >> 21;
    if (kind <= 1) {
      event.lane = int((bits >> 18) & 7);
      event.head = event.lane / 2;
      event.index = bits & 0x3ffff;
      event.entry.type = trace::SRAM;
      event.entry.payload = uint64_t(event.lane) << 55 | uint64_t(kind) << 54 | uint64_t(event.index) << 36;
    } else {
      event.entry.type = trace::CONTROL;
      event.entry.payload = uint64_t(kind - 2) << 56;
    }
    reference.events.push_back(event);
    reference.sram++;
  };
}

void clear_probes() {
  probe::on_write = nullptr;
  probe::on_head_terms = nullptr;
  probe::on_fifo = nullptr;
}

// Filter settings that change during a capture. A write accepted in cycle
// A applies to events at the ports from cycle A + 1, and an event in cycle A
// may see either setting. A pixel bound's index applies to SRAM events one
// cycle later than the bound to the others.
struct Timeline {
  trace::Settings initial;
  std::vector<Write> writes;
};

void apply(trace::Settings &settings, const Write &write) {
  switch (write.address) {
    case reg::trace_classes: settings.classes = write.value & 0xfe; break;
    case reg::trace_select: settings.select = write.value & 0xfff; break;
    case reg::trace_pixel_first: settings.first = write.value & 0x3ffff; break;
    case reg::trace_pixel_last: settings.last = write.value & 0x3ffff; break;
    default: break;
  }
}

bool filter_write(const Write &write) {
  return write.address >= reg::trace_classes && write.address <= reg::trace_pixel_last;
}

// cycle from which a write applies to an event of this source
uint64_t applies_from(const Write &write, int source) {
  bool index = source == trace::source_sram &&
               (write.address == reg::trace_pixel_first || write.address == reg::trace_pixel_last);
  return write.cycle + (index ? 2 : 1);
}

enum class Pass { NO, YES, EITHER };

Pass pass_of(const trace::Reference &reference, const Timeline &timeline, const trace::Event &event) {
  std::vector<trace::Settings> possible{timeline.initial};
  for (const Write &write : timeline.writes) {
    if (!filter_write(write)) continue;
    uint64_t from = applies_from(write, event.source);
    if (event.cycle + 1 < from) continue;
    size_t count = possible.size();
    for (size_t i = 0; i < count; i++) {
      if (event.cycle >= from) {
        apply(possible[i], write);
      } else {
        trace::Settings changed = possible[i];
        apply(changed, write);
        possible.push_back(changed);
      }
    }
  }
  size_t passing = 0;
  for (const trace::Settings &settings : possible) passing += reference.passes(event, settings) ? 1 : 0;
  return passing == 0 ? Pass::NO : passing == possible.size() ? Pass::YES : Pass::EITHER;
}

struct TimelineMatch {
  std::vector<long> event_of;
  std::set<size_t> recorded;
  uint64_t missing = 0;
  uint64_t either_in = 0;
  uint64_t either_out = 0;
  std::array<uint64_t, trace::sources> per_source{};
};

// Match a capture against filters that change while it runs. Each entry is
// the next event of its source that the filters pass or may pass, events
// that must pass may be left out only with the loss bit on the next entry
// of their source, and after a stop every event that must pass and came
// more than 16 cycles before it is in the capture.
bool match_timeline(const trace::Reference &reference, const std::vector<trace::Entry> &entries,
                    const Timeline &timeline, uint64_t arm_cycle, uint64_t stop_cycle, bool complete,
                    TimelineMatch &result) {
  const std::vector<trace::Event> &events = reference.events;
  std::vector<Pass> pass(events.size(), Pass::NO);
  std::array<std::vector<size_t>, trace::sources> candidates;
  for (size_t i = 0; i < events.size(); i++) {
    const trace::Event &event = events[i];
    if (event.cycle <= arm_cycle || event.cycle >= stop_cycle) continue;
    pass[i] = pass_of(reference, timeline, event);
    if (pass[i] != Pass::NO) candidates[event.source].push_back(i);
  }
  std::array<size_t, trace::sources> next{};
  std::array<bool, trace::sources> seen{};
  result = TimelineMatch{};
  result.event_of.assign(entries.size(), -1);
  for (size_t k = 0; k < entries.size(); k++) {
    const trace::Entry &entry = entries[k];
    int source = entry.source();
    if (source < 0 || source == trace::source_head) {
      fail("trace entry %zu is of a type that the capture's classes leave out: %s", k, entry.text().c_str());
      return false;
    }
    result.per_source[source]++;
    if (source == trace::source_mark) continue;
    const std::vector<size_t> &list = candidates[source];
    size_t found = next[source];
    while (found < list.size() && !reference.matches(events[list[found]], entry)) found++;
    if (found == list.size()) {
      fail("trace entry %zu matches no event of its source that the filters in force pass after its source's "
           "entry before it: %s",
           k, entry.text().c_str());
      return false;
    }
    uint64_t missing = 0;
    const trace::Event *first_missing = nullptr;
    for (size_t i = next[source]; i < found; i++) {
      size_t index = list[i];
      if (pass[index] == Pass::EITHER) {
        result.either_out++;
        continue;
      }
      if (!seen[source] && !complete) continue;
      if (!first_missing) first_missing = &events[index];
      missing++;
    }
    if (missing && !entry.loss) {
      fail("trace entry %zu passes over %llu events of its source that the filters in force pass, without the loss "
           "bit, the first in core cycle %llu, %s: %s",
           k, (unsigned long long)missing, (unsigned long long)first_missing->cycle,
           first_missing->entry.text().c_str(), entry.text().c_str());
      return false;
    }
    result.missing += missing;
    if (pass[list[found]] == Pass::EITHER) result.either_in++;
    result.event_of[k] = long(list[found]);
    result.recorded.insert(list[found]);
    next[source] = found + 1;
    seen[source] = true;
  }
  for (int source = 0; source < trace::sources; source++) {
    if (source == trace::source_mark || source == trace::source_head) continue;
    const std::vector<size_t> &list = candidates[source];
    for (size_t i = next[source]; i < list.size(); i++) {
      const trace::Event &event = events[list[i]];
      if (event.cycle + 16 + (source == trace::source_sram ? trace::sram_delay_bound : 0) >= stop_cycle) break;
      if (pass[list[i]] == Pass::EITHER) continue;
      if (!seen[source] && !complete) break;
      fail("the capture stopped in core cycle %llu lacks an event of cycle %llu that the filters in force pass: %s",
           (unsigned long long)stop_cycle, (unsigned long long)event.cycle, event.entry.text().c_str());
      return false;
    }
  }
  return true;
}

}  // namespace

// Head receiver errors as head link entries. Head 0 takes CRC errors but is
// left out by the head mask, head 1 takes CRC errors and lone FRAME samples,
// head 2 two sequence errors far apart and a lost ROTATION word, which is
// repaired, and head 3 two sequence errors among 32 words, which flag it
// lost. The steps at the unit's head counter port are sampled, and every
// entry must stand for the next steps of its head and kind, picked no
// earlier than three cycles after they reach the port, and exactly three
// cycles after when no other head event is near. The steps of each kind
// must add up to the counter's change.
Task trace_head_errors(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_long");
  size_t repeated = repeat_words(run).size();
  if (repeated != 4) fail("the scene has no place for every repeated word");
  Femto rotation = rotation_time(run);
  int crc0 = corrupt_every(run, 0, rotation + rotation / 4, 2 * rotation, 40);
  int crc1 = corrupt_every(run, 1, 3 * rotation + rotation / 4, 3 * rotation + rotation * 3 / 4, 40);

  // lose head 2's ROTATION word of rotation 2
  int dropped = 0;
  for (pg::SceneEvent &event : run.events)
    if (event.head == 2 && is_type(event, pg::WordType::ROTATION) && pg::unpack_word(event.word).rotation == 2) {
      event.mark = pg::Mark::DROPPED;
      dropped++;
    }
  note("scene edit: %d ROTATION word of head 2 dropped", dropped);
  if (dropped != 1) fail("the scene has no ROTATION word 2 on head 2");
  co_await configure(b, run, Registers::WRITE);
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);

  auto port = record_head_steps(b);

  std::array<std::array<uint32_t, 7>, 4> before{}, after{};
  for (int head = 0; head < 4; head++)
    for (int k = 0; k < 7; k++) before[head][k] = co_await b.read(reg::head_counter(head, k));

  // head link events of heads 1 to 3
  trace::Settings settings;
  settings.classes = 1u << trace::HEAD_LINK;
  settings.select = 0xeff;
  co_await trace_setup(b, settings);
  uint64_t armed = 0;
  co_await trace_control(b, reference, 1, &armed);
  play(b, run);
  for (int k = 0; k < 4; k++)
    b.heads[1].queue_lone_frame(run.start + shot_time(run, 1, 7, 2 + k, 2) - 2 * b.heads[1].period, k % 2 == 0);
  note("4 lone FRAME samples queued on head 1; %d CRC errors on head 0 and %d on head 1", crc0, crc1);
  co_await wind_down(b, run, false);
  if (failed()) co_return;
  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  TraceState state;
  co_await trace_state(b, &state);
  note("after the stop: %s", state.text().c_str());
  for (int head = 0; head < 4; head++)
    for (int k = 0; k < 7; k++) after[head][k] = co_await b.read(reg::head_counter(head, k));
  stop_head_steps(b);
  if (state.decoded().state != trace::done || state.lost || state.entries != state.written || state.entries == 0)
    fail("the stopped capture reads %s", state.text().c_str());
  if (failed()) co_return;
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;

  // steps at the port while the capture ran, per head and kind
  HeadSums sums = head_step_sums(entries, *port, armed, stopped);
  std::array<std::array<unsigned, 7>, 4> &port_steps = sums.port, &entry_steps = sums.entries;

  // the steps of each kind against the counters and the port
  for (int head = 0; head < 4; head++) {
    std::string line;
    for (int kind = 0; kind < 7; kind++) {
      int counter = head_counter_of_kind[kind];
      uint32_t counted = counter >= 0 ? after[head][counter] - before[head][counter] : 0;
      if (kind == 0) counted = after[head][pg::HEAD_LOSSES] - before[head][pg::HEAD_LOSSES];
      if (kind == 1) counted = uint32_t(b.front->rejoins(head));
      line += std::string(" ") + head_kinds[kind] + " " + std::to_string(entry_steps[head][kind]) + "/" +
              std::to_string(port_steps[head][kind]) + "/" + std::to_string(counted);
      if (head == 0) continue;
      if (entry_steps[head][kind] != counted && kind != 1)
        fail("head %d %s: the entries stand for %u steps, the counter changed by %u", head, head_kinds[kind],
             entry_steps[head][kind], counted);
      if (entry_steps[head][kind] != port_steps[head][kind])
        fail("head %d %s: the entries stand for %u steps, the port showed %u", head, head_kinds[kind],
             entry_steps[head][kind], port_steps[head][kind]);
    }
    note("head %d, steps in entries/at the port/counted:%s", head, line.c_str());
  }
  if (entry_steps[0] != std::array<unsigned, 7>{})
    fail("head 0, which the head mask leaves out, has head link entries");
  if (port_steps[0][2] == 0) fail("head 0 showed no CRC error at the port, so its mask was not tried");
  // A SHOT lost to a CRC error can leave orphans and a sequence error on
  // head 1, so only the errors injected as such are counted there.
  struct Injected {
    int head;
    int kind;
    unsigned steps;
  };
  for (const Injected &want : {Injected{1, 2, unsigned(crc1)}, Injected{1, 3, 4}, Injected{2, 4, 2}, Injected{3, 4, 2},
                               Injected{2, 6, 1}, Injected{2, 2, 0}, Injected{3, 2, 0}, Injected{2, 3, 0},
                               Injected{3, 3, 0}})
    if (entry_steps[want.head][want.kind] != want.steps)
      fail("head %d %s: the entries stand for %u steps, the test injected %u", want.head, head_kinds[want.kind],
           entry_steps[want.head][want.kind], want.steps);
  if (failed()) co_return;

  // each entry against the next steps of its head and kind
  HeadMatch match;
  match_head_entries(entries, *port, armed, stopped, *reference.offset, 0xe, match);
}

// Filters written while a capture runs, six changes by command and then a
// burst of TRACE_CLASSES toggles through the debug port. The entries before
// and after each write must follow the filters in force at each event's
// port cycle, and an event in the accept cycle itself may see either
// setting.
Task trace_filter_change(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "short_crosstalk");
  co_await configure(b, run, Registers::WRITE);
  b.gate->model->keep_decisions(true);
  trace::Reference reference(b);
  record_fifo(b, reference);

  // The reference learns the packer counts at their first change, so it is
  // told the counts of the power-up, before any datagram.
  if (b.ethernet->datagrams == 0 && b.on_packer_counts) b.on_packer_counts(0, 0, 0, 0);
  co_await trace_calibrate(b, reference);

  // verdicts, tokens, SRAM accesses and datagrams of every lane
  Timeline timeline;
  timeline.initial.classes = 1u << trace::ACCEPTED | 1u << trace::REJECTED | 1u << trace::TOKEN |
                             1u << trace::SRAM | 1u << trace::DATAGRAM;
  co_await trace_setup(b, timeline.initial);
  auto writes = record_writes(b);
  uint64_t armed = 0;
  co_await trace_control(b, reference, 1, &armed);
  play(b, run);

  // the changes, spread over the scene
  struct Change {
    const char *what;
    uint16_t address;
    std::vector<uint32_t> words;
  };
  const std::vector<Change> changes = {
      {"lanes 0, 1 and 5 of heads 0 and 2", reg::trace_select, {0x523}},
      {"pixels from head 0 channel 8 to head 2 channel 23",
       reg::trace_pixel_first,
       {trace::position(0, 8, 0), trace::position(2, 23, 1799)}},
      {"verdicts and SRAM accesses only", reg::trace_classes, {0x26}},
      {"every lane and head", reg::trace_select, {0xfff}},
      {"pixels from head 0 channel 0 bin 2 to head 3 channel 31", reg::trace_pixel_first,
       {trace::position(0, 0, 2), trace::position(3, 31, 1799)}},
      {"tokens and accepted verdicts only", reg::trace_classes, {0x0a}},
  };
  Femto span = run.end - run.start;
  for (size_t i = 0; i < changes.size() && !failed(); i++) {
    Femto at = run.start + span * Femto(i + 1) / Femto(changes.size() + 2);
    co_await b.until([&b, at] { return b.now() >= at; });
    size_t from = writes->size();
    co_await write_words(b, changes[i].address, changes[i].words);
    if (writes->size() != from + changes[i].words.size()) {
      fail("the unit took %zu writes of the change to %s, not %zu", writes->size() - from, changes[i].what,
           changes[i].words.size());
      co_return;
    }
    note("filters changed to %s, accepted in core cycle %llu", changes[i].what,
         (unsigned long long)(*writes)[from].cycle);
  }
  size_t command_writes = writes->size();

  // TRACE_CLASSES toggled through the debug port 0 to 5 cycles apart, so
  // that events meet the accept cycle of a write and the cycles around it
  Femto burst_at = run.start + span * Femto(2 * changes.size() + 3) / Femto(2 * changes.size() + 4);
  co_await b.until([&b, burst_at] { return b.now() >= burst_at; });
  std::mt19937 random(b.options.seed);
  const int toggles = 200;
  for (int i = 0; i < toggles; i++) {
    co_await b.debug_write(reg::trace_classes, i % 2 ? 0x0a : 0xae);
    co_await b.cycles(random() % 6);
  }
  note("TRACE_CLASSES written %d times from core cycle %llu to %llu", toggles,
       (unsigned long long)(*writes)[command_writes].cycle, (unsigned long long)writes->back().cycle);
  Femto stop_at = run.end - span / Femto(changes.size() + 2) / 4;
  co_await b.until([&b, stop_at] { return b.now() >= stop_at; });
  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  TraceState state;
  co_await trace_state(b, &state);
  note("after the stop: %s", state.text().c_str());
  timeline.writes = *writes;
  probe::on_write = nullptr;
  co_await wind_down(b, run);
  probe::on_fifo = nullptr;
  if (failed()) co_return;
  if (state.decoded().state != trace::done || state.entries == 0)
    fail("the stopped capture reads %s", state.text().c_str());
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;

  uint64_t compared = 0;
  if (!trace::check_verdict_port(reference, *b.gate->model, compared)) co_return;
  note("%llu verdicts at the lane ports match the model's decisions", (unsigned long long)compared);
  TimelineMatch match;
  if (!match_timeline(reference, entries, timeline, armed, stopped, state.entries == state.written, match))
    co_return;
  note("%zu entries matched: %llu verdicts, %llu tokens, %llu SRAM, %llu datagrams; %llu events missing with the "
       "loss bit, %llu in an accept cycle recorded and %llu left out",
       entries.size(),
       (unsigned long long)std::accumulate(match.per_source.begin(), match.per_source.begin() + 8, uint64_t(0)),
       (unsigned long long)match.per_source[trace::source_token],
       (unsigned long long)match.per_source[trace::source_sram],
       (unsigned long long)match.per_source[trace::source_datagram], (unsigned long long)match.missing,
       (unsigned long long)match.either_in, (unsigned long long)match.either_out);
  if (match.missing > state.lost)
    fail("%llu events are missing between kept entries, more than the %u of TRACE_LOST",
         (unsigned long long)match.missing, state.lost);

  // the setting seen by events next to a toggle, where the two differ
  uint64_t saw[3][2] = {};
  for (size_t w = command_writes + 1; w + 1 < timeline.writes.size(); w++) {
    const Write &write = timeline.writes[w];
    trace::Settings old_setting = timeline.initial, new_setting = timeline.initial;
    old_setting.classes = timeline.writes[w - 1].value & 0xfe;
    new_setting.classes = write.value & 0xfe;
    for (size_t i = 0; i < reference.events.size(); i++) {
      const trace::Event &event = reference.events[i];
      int64_t distance = int64_t(event.cycle) - int64_t(write.cycle);
      if (distance < -1 || distance > 1) continue;
      if (int64_t(event.cycle) - int64_t(timeline.writes[w - 1].cycle) <= 1) continue;
      if (int64_t(timeline.writes[w + 1].cycle) - int64_t(event.cycle) <= 1) continue;
      bool old_pass = reference.passes(event, old_setting), new_pass = reference.passes(event, new_setting);
      if (old_pass == new_pass) continue;
      saw[distance + 1][(match.recorded.count(i) != 0) == new_pass]++;
    }
  }
  for (int distance = -1; distance <= 1; distance++)
    note("events at the port in accept cycle %+d of a TRACE_CLASSES toggle: %llu saw the old setting, %llu the new",
         distance, (unsigned long long)saw[distance + 1][0], (unsigned long long)saw[distance + 1][1]);
  for (int distance = -1; distance <= 1; distance++)
    if (saw[distance + 1][0] + saw[distance + 1][1] < 5)
      fail("only %llu events that the toggles decide came in accept cycle %+d, too few to show the rule",
           (unsigned long long)(saw[distance + 1][0] + saw[distance + 1][1]), distance);

  // Every change, the words of one WRITE command together, must alter the
  // outcome of some event before the next change, or it was not tried.
  std::vector<std::vector<Write>> groups;
  for (size_t w = 0; w < command_writes; w++) {
    const Write &write = timeline.writes[w];
    if (!filter_write(write)) continue;
    if (groups.empty() || write.cycle > groups.back().back().cycle + 20) groups.emplace_back();
    groups.back().push_back(write);
  }
  trace::Settings before = timeline.initial;
  for (size_t g = 0; g < groups.size(); g++) {
    trace::Settings after = before;
    for (const Write &write : groups[g]) apply(after, write);
    uint64_t from = groups[g].back().cycle + 2, until = g + 1 < groups.size() ? groups[g + 1].front().cycle : stopped;
    uint64_t decided = 0, recorded = 0;
    for (size_t i = 0; i < reference.events.size(); i++) {
      const trace::Event &event = reference.events[i];
      if (event.cycle < from || event.cycle >= until) continue;
      if (reference.passes(event, before) == reference.passes(event, after)) continue;
      decided++;
      recorded += match.recorded.count(i);
    }
    note("change in core cycle %llu (%zu writes): %llu events up to the next change that the old setting decides "
         "otherwise, %llu of them recorded",
         (unsigned long long)groups[g].front().cycle, groups[g].size(), (unsigned long long)decided,
         (unsigned long long)recorded);
    if (!decided)
      fail("the change of 0x%04x in core cycle %llu altered the outcome of no event", groups[g].front().address,
           (unsigned long long)groups[g].front().cycle);
    before = after;
  }
  if (groups.size() != 6) fail("the unit took %zu changes of the filters, not 6", groups.size());
  std::array<uint64_t, 9> types{};
  for (const trace::Entry &entry : entries) types[entry.type <= 8 ? entry.type : 0]++;
  if (!types[trace::ACCEPTED] || !types[trace::REJECTED] || !types[trace::TOKEN] || !types[trace::SRAM])
    fail("the capture lacks a class that its filters let through: %llu accepted, %llu rejected, %llu tokens, %llu SRAM",
         (unsigned long long)types[1], (unsigned long long)types[2], (unsigned long long)types[3],
         (unsigned long long)types[5]);
}

// A core reset by RESET command in mid-traffic during a running capture.
// The unit must come out idle, at capture number 0 and its reset values,
// with a zero window, and a capture armed after the reset must hold exactly
// the events after its arm.
Task trace_core_reset_traffic(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_long");
  co_await configure(b, run, Registers::WRITE);
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);

  // tokens, verdicts, SRAM accesses and control events of every source
  trace::Settings settings;
  settings.classes = 1u << trace::ACCEPTED | 1u << trace::REJECTED | 1u << trace::TOKEN | 1u << trace::SRAM |
                     1u << trace::CONTROL;
  co_await trace_setup(b, settings);
  uint64_t armed = 0;
  co_await trace_control(b, reference, 1, &armed);
  play(b, run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation_time(run) + 30 * fs_per_us;
  co_await b.until([&b, when] { return b.now() >= when; });
  TraceState state;
  co_await trace_state(b, &state);
  note("capture before the core reset: %s", state.text().c_str());
  if (state.decoded().state != trace::armed || state.written == 0)
    fail("the capture running before the core reset reads %s", state.text().c_str());

  // SRAM events at the wrapper and at the exit of the event FIFO
  struct Seen {
    Femto time;
    uint32_t bits;
  };
  auto made = std::make_shared<std::vector<Seen>>();
  auto left = std::make_shared<std::vector<Seen>>();
  auto wrapper = b.on_sram_event;
  b.on_sram_event = [&b, wrapper, made](uint32_t bits) {
    if (wrapper) wrapper(bits);
    made->push_back(Seen{b.now(), bits});
  };
  probe::on_fifo = [&b, left](uint32_t bits) { left->push_back(Seen{b.now(), bits}); };

  // core reset by command, as the reset test of DR-1 does
  note("resetting the core domain by a RESET command");
  Command reset = command_of(b, opcode::reset, 1u << CORE);
  size_t frame = b.host->send(reset);
  b.host->frame(frame).status = 0;
  b.host->frame(frame).count_response = false;
  co_await b.until([&b, frame] { return b.host->frame(frame).end != 0; });
  Femto asserted = b.host->frame(frame).end;
  cut_links(b, asserted);
  co_await b.until([&b] { return !b.domain_released(CORE); });
  Femto in_reset = b.now();
  co_await core_reset_seen(b, run, asserted);
  co_await b.host->wait(frame);
  restart_counts(b, run, reference);
  co_await check_trace_reset_values(b);
  if (failed()) co_return;

  // configure the gate again, and capture once the heads have rejoined
  trace::Match match;
  bool matched = false;
  co_await capture_after_core_reset(b, run, reference, settings, &match, &matched);
  if (!matched) co_return;

  // The core reset clears both sides of the event FIFO, so every word that
  // leaves it from the reset on is an event that the wrapper made since.
  b.on_sram_event = wrapper;
  probe::on_fifo = nullptr;
  size_t next = 0, pending = 0, after = 0;
  while (next < made->size() && (*made)[next].time < in_reset) next++;
  if (b.options.plant == "trace_fifo_cleared" && next < made->size()) {
    note("plant: the wrapper's first SRAM event after the core reset left out as recorded");
    made->erase(made->begin() + long(next));
  }
  for (const Seen &seen : *left) {
    if (seen.time < in_reset) {
      pending++;
      continue;
    }
    while (next < made->size() && (*made)[next].bits != seen.bits) next++;
    if (next == made->size()) {
      fail("an SRAM event (0x%06x) left the event FIFO at %s, after the core reset at %s, and the wrapper made no "
           "such event since the reset",
           seen.bits, time_text(seen.time).c_str(), time_text(in_reset).c_str());
      co_return;
    }
    next++;
    after++;
  }
  note("%zu SRAM events made before the core reset and %zu after it left the event FIFO, %zu made before it never "
       "did",
       pending, after,
       size_t(std::count_if(made->begin(), made->end(), [in_reset](const Seen &seen) { return seen.time < in_reset; })) -
           pending);
  if (!after) fail("no SRAM event left the event FIFO after the core reset");

  check_every_class(match);
  co_await wind_down(b, run);
}

// The cycle in which a written pixel bound reaches the SRAM event filter.
// The pins cannot show the cycle in which an SRAM event leaves the event
// FIFO, so a probe on the FIFO's core side gives it. TRACE_PIXEL_FIRST is
// written through the debug port 1,200 times at the full rate, alternately
// opening the range to every pixel and closing it to the last one, and the
// capture of tokens and SRAM accesses then shows, for every event near a
// write, which bound it saw. An SRAM event leaving the FIFO in the accept
// cycle A must see the old bound and one leaving from A + 2 on the new
// one, and one leaving in A + 1 must see the same bound as a token at the
// port in A, one cycle behind the token filter.
Task trace_bound_cycle(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_full_rate");
  co_await configure(b, run, Registers::WRITE);
  trace::Reference reference(b);
  record_fifo(b, reference);
  co_await trace_calibrate(b, reference);

  const uint32_t open = trace::position(0, 0, 0), closed = trace::position(3, 31, 1799);
  Timeline timeline;
  timeline.initial.classes = 1u << trace::TOKEN | 1u << trace::SRAM;
  timeline.initial.select = 0x30f;
  timeline.initial.first = closed;
  co_await trace_setup(b, timeline.initial);
  play(b, run);
  co_await heads_live(b, run, rotation_time(run));
  co_await b.wait_time(20 * fs_per_us);
  if (failed()) co_return;
  auto writes = record_writes(b);
  uint64_t armed = 0;
  co_await trace_control(b, reference, 1, &armed);
  std::mt19937 random(b.options.seed);
  const int toggles = 1200;
  for (int i = 0; i < toggles; i++) {
    co_await b.debug_write(reg::trace_pixel_first, i % 2 ? closed : open);
    co_await b.cycles(random() % 6);
  }
  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  timeline.writes = *writes;
  probe::on_write = nullptr;
  probe::on_fifo = nullptr;
  TraceState state;
  co_await trace_state(b, &state);
  note("after %d writes of TRACE_PIXEL_FIRST: %s", toggles, state.text().c_str());
  if (state.decoded().state != trace::done || state.entries == 0 || state.entries != state.written)
    fail("the stopped capture reads %s", state.text().c_str());
  std::vector<Write> bounds;
  for (const Write &write : timeline.writes)
    if (write.address == reg::trace_pixel_first) bounds.push_back(write);
  if (int(bounds.size()) != toggles) fail("the unit took %zu of the %d bound writes", bounds.size(), toggles);
  if (failed()) co_return;
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;

  // which bound each event near a write saw, by its entry
  int64_t offset = *reference.offset;
  std::set<std::pair<uint64_t, uint64_t>> recorded;
  for (const trace::Entry &entry : entries) recorded.insert({entry.stamp, entry.payload});
  // [source is SRAM][cycle - A + 1], counts of events that saw the old and the new bound
  uint64_t saw[2][4][2] = {};
  for (const trace::Event &event : reference.events) {
    bool sram = event.source == trace::source_sram;
    if (!sram && (event.source != trace::source_token || !event.has_pixel)) continue;
    if (sram && event.entry.type != trace::SRAM) continue;
    if (event.cycle <= armed || event.cycle >= stopped) continue;
    for (size_t k = 0; k < bounds.size(); k++) {
      int64_t distance = int64_t(event.cycle) - int64_t(bounds[k].cycle);
      if (distance < -1 || distance > 2) continue;
      // the writes before and after must be far enough to leave one change in view
      if (k > 0 && int64_t(event.cycle) - int64_t(bounds[k - 1].cycle) <= 2) continue;
      if (k + 1 < bounds.size() && int64_t(bounds[k + 1].cycle) - int64_t(event.cycle) < 2) continue;
      trace::Settings before = timeline.initial, after = timeline.initial;
      before.first = k ? bounds[k - 1].value : timeline.initial.first;
      after.first = bounds[k].value;
      bool pass_before = reference.passes(event, before), pass_after = reference.passes(event, after);
      if (pass_before == pass_after) continue;
      uint64_t stamp = sram ? uint64_t(int64_t(event.cycle) + offset) : event.entry.stamp;
      bool in = recorded.count({uint32_t(stamp), event.entry.payload}) != 0;
      saw[sram][distance + 1][in == pass_after]++;
    }
  }
  for (int sram = 0; sram < 2; sram++)
    for (int distance = -1; distance <= 2; distance++)
      note("%s at the %s in accept cycle %+d: %llu saw the old bound, %llu the new", sram ? "SRAM events" : "tokens",
           sram ? "FIFO exit" : "port", distance, (unsigned long long)saw[sram][distance + 1][0],
           (unsigned long long)saw[sram][distance + 1][1]);
  for (int distance = -1; distance <= 2; distance++)
    if (saw[1][distance + 1][0] + saw[1][distance + 1][1] < 5)
      fail("only %llu SRAM events that the bound decides left the FIFO in accept cycle %+d, too few to resolve it",
           (unsigned long long)(saw[1][distance + 1][0] + saw[1][distance + 1][1]), distance);
  if (saw[0][1][0] + saw[0][1][1] < 5) fail("too few tokens reached the port in an accept cycle to resolve it");
  if (failed()) co_return;
  if (saw[1][1][1])
    fail("%llu SRAM events that left the FIFO in the accept cycle of a bound write saw the new bound, which reaches "
         "the SRAM filter a cycle after the verdict and token filters",
         (unsigned long long)saw[1][1][1]);
  if (saw[1][0][1]) fail("%llu SRAM events a cycle before a bound write saw the new bound", (unsigned long long)saw[1][0][1]);
  if (saw[1][3][0])
    fail("%llu SRAM events that left the FIFO in the second cycle after a bound write saw the old bound",
         (unsigned long long)saw[1][3][0]);
  if (saw[0][0][1] || saw[0][2][0])
    fail("tokens a cycle before a bound write saw the new bound %llu times, and a cycle after it the old bound %llu "
         "times",
         (unsigned long long)saw[0][0][1], (unsigned long long)saw[0][2][0]);
  bool sram_uniform = !saw[1][2][0] || !saw[1][2][1], token_uniform = !saw[0][1][0] || !saw[0][1][1];
  if (sram_uniform && token_uniform && (saw[1][2][1] != 0) != (saw[0][1][1] != 0))
    fail("SRAM events leaving the FIFO a cycle after the accept cycle saw the %s bound, and tokens at the port in "
         "the accept cycle the %s, so the index is not exactly one cycle behind the bound",
         saw[1][2][1] ? "new" : "old", saw[0][1][1] ? "new" : "old");
  if (!sram_uniform) note("SRAM events leaving the FIFO a cycle after the accept cycle saw either bound");
  if (failed()) co_return;

  // the whole capture against the bound in force, with exact SRAM stamps
  TimelineMatch match;
  if (!match_timeline(reference, entries, timeline, armed, stopped, true, match)) co_return;
  int64_t delay_min = INT64_MAX, delay_max = INT64_MIN;
  for (size_t k = 0; k < entries.size(); k++) {
    if (entries[k].type != trace::SRAM || match.event_of[k] < 0) continue;
    int64_t delay = int64_t(entries[k].stamp) - (int64_t(reference.events[size_t(match.event_of[k])].cycle) + offset);
    delay_min = std::min(delay_min, delay);
    delay_max = std::max(delay_max, delay);
  }
  note("%zu entries matched: %llu tokens and %llu SRAM accesses, SRAM entries stamped %lld to %lld cycles after "
       "their FIFO exit, %llu events missing",
       entries.size(), (unsigned long long)match.per_source[trace::source_token],
       (unsigned long long)match.per_source[trace::source_sram], (long long)delay_min, (long long)delay_max,
       (unsigned long long)match.missing);
  if (delay_min != 0 || delay_max != 0)
    fail("SRAM entries are stamped %lld to %lld cycles after the cycle in which they left the event FIFO, the page "
         "gives that cycle",
         (long long)delay_min, (long long)delay_max);
  clear_probes();
}

}  // namespace tb
