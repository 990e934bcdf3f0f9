// Trace capture cases at the full rate

#include <algorithm>
#include <map>
#include <random>

#include "steps.h"

namespace tb {

namespace {

const Write *last_write(const std::vector<Write> &writes, uint16_t address, uint32_t value) {
  for (size_t i = writes.size(); i > 0; i--)
    if (writes[i - 1].address == address && writes[i - 1].value == value) return &writes[i - 1];
  return nullptr;
}

}  // namespace

// A core reset by RESET command while every lane, the tokens and the SRAM
// wrapper feed a capture at the full rate. The unit must come out idle at
// capture number 0 with its reset values and a zero window. Every word that
// leaves the event FIFO after the reset must be an event made since it, or
// the one that the hold register kept from the SRAM cycle before it, and a
// capture armed once the heads have rejoined must hold exactly the events
// after its arm.
Task trace_reset_command_full(Bench &b) { co_await core_reset_at_full_rate(b, true); }

// Lane SRAM accesses against the hold register in front of the event FIFO.
// The wrapper stops loading lane requests in the same edge in which a core
// reset makes the FIFO not ready, so no reset of the design lets two lane
// events meet a full hold register. The testbench therefore holds the FIFO
// alone in reset for 2 us at the full rate. The first event in that time
// must stay in the hold register and leave first, the later ones are lost,
// and the next word written carries the loss flag, which the unit counts as
// one lost event and marks on that word's own entry.
Task trace_hold_lanes(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run;
  co_await load_scene(b, run, "tb_full_rate");
  trace::Reference reference(b);
  co_await play_full_rate(b, run, reference);
  co_await b.wait_time(20 * fs_per_us);
  if (failed()) co_return;

  // lane SRAM accesses alone
  auto wrapper = b.on_sram_event;
  auto watch = watch_sram_events(b);
  trace::Settings settings;
  settings.classes = 1u << trace::SRAM;
  uint64_t armed = 0;
  co_await trace_arm(b, reference, settings, &armed);
  co_await b.wait_time(5 * fs_per_us);

  // hold the FIFO in reset
  size_t left_before = watch->left.size();
  b.trace_fifo_reset = true;
  co_await b.cycles(1);
  Femto held_from = b.now();
  co_await b.wait_time(2 * fs_per_us);
  b.trace_fifo_reset = false;
  co_await b.cycles(1);
  Femto released = b.now();
  note("SRAM event FIFO held in reset from %s to %s", time_text(held_from).c_str(), time_text(released).c_str());
  Femto limit = b.now() + 100 * fs_per_us;
  co_await b.until([&b, watched = watch.get(), left_before, limit] {
    return watched->left.size() >= left_before + 300 || b.now() > limit;
  });
  uint64_t stopped = 0;
  TraceState state;
  co_await trace_stop(b, reference, &stopped, &state, "after the stop");
  probe::on_fifo = nullptr;
  b.on_sram_event = wrapper;

  // Words that left once the reset had reached the FIFO: none while it was
  // held, then the held event, then the flagged word and every event after it.
  const std::vector<Seen> &made = watch->made, &left = watch->left;
  Femto settled = held_from + 60 * fs_per_ns;
  std::vector<Seen> after;
  for (size_t i = left_before; i < left.size(); i++) {
    if (left[i].time >= settled && left[i].time <= released)
      fail("an SRAM event (0x%06x) left the event FIFO at %s while it was held in reset", left[i].bits,
           time_text(left[i].time).c_str());
    if (left[i].time > released) after.push_back(left[i]);
  }
  if (failed() || after.size() < 2) {
    if (!failed()) fail("fewer than two SRAM events left the event FIFO after its reset");
    co_return;
  }
  auto made_index = [&made](const Seen &word, Femto from) {
    for (size_t i = 0; i < made.size(); i++)
      if (made[i].time >= from && made[i].bits == word.bits) return long(i);
    return -1L;
  };
  long held = made_index(after[0], held_from - 2 * b.sram_period);
  long flagged = made_index(after[1], held >= 0 ? made[size_t(held)].time + 1 : released);
  if (held < 0 || made[size_t(held)].time > released) {
    fail("the first word after the FIFO's reset (0x%06x) is no event made while it was held", after[0].bits);
    co_return;
  }
  for (long i = 0; i < held; i++)
    if (made[size_t(i)].time > settled)
      fail("SRAM event 0x%06x made %s after the hold began came before the held event and left no word",
           made[size_t(i)].bits, time_text(made[size_t(i)].time - held_from).c_str());
  if (flagged < 0 || made[size_t(flagged)].time <= released) {
    fail("the second word after the FIFO's reset (0x%06x) is no event made after its release", after[1].bits);
    co_return;
  }
  size_t lost = size_t(flagged - held - 1);
  note("held event 0x%06x made %s after the hold began, flagged word 0x%06x made %s after the release, %zu events "
       "lost in the hold register between them",
       made[size_t(held)].bits, time_text(made[size_t(held)].time - held_from).c_str(), made[size_t(flagged)].bits,
       time_text(made[size_t(flagged)].time - released).c_str(), lost);
  if (lost < 2) fail("only %zu lane events met the full hold register, so the count below the true one is not shown", lost);
  for (size_t k = 1; k < after.size(); k++)
    if (size_t(flagged) + k - 1 >= made.size() || made[size_t(flagged) + k - 1].bits != after[k].bits) {
      fail("word %zu after the FIFO's reset (0x%06x) is not the next event that the wrapper made", k, after[k].bits);
      co_return;
    }
  if (state.lost != 1)
    fail("TRACE_LOST reads %u after %zu lane events were lost in the hold register, and the flagged word counts one",
         state.lost, lost);
  std::vector<trace::Entry> entries;
  co_await read_stopped(b, state, &entries);
  if (failed()) co_return;

  // each entry against the words that left the FIFO after the arm
  std::vector<Seen> words = words_between(*watch, armed, stopped);
  size_t flagged_entry = 0;
  while (flagged_entry < words.size() &&
         (words[flagged_entry].time != after[1].time || words[flagged_entry].bits != after[1].bits))
    flagged_entry++;
  if (!match_fifo_entries(entries, words, *reference.offset, flagged_entry)) co_return;
  if (flagged_entry >= entries.size()) fail("the capture ends before the entry of the flagged word");
  note("%zu entries, each the next word to leave the event FIFO, TRACE_LOST %u for %zu events lost", entries.size(),
       state.lost, lost);
  co_await wind_down(b, run);
}

// Framing errors on all four heads at once, faster than the head link slot
// takes their pending counts, so counts reach 7 and further steps are lost.
// The heads send no word, only lone FRAME samples in consecutive link
// cycles. The entries and TRACE_LOST must add up to the steps at the port,
// some entry must stand for 7 steps, and a lone step of head 2 long after
// the burst must be one entry without the loss bit.
Task trace_head_saturation(Bench &b) {
  if (!need_commands(b)) co_return;
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);
  auto port = record_head_steps(b);
  for (HeadLink &link : b.heads) link.queue_clock(b.now(), true);
  co_await b.wait_time(5 * fs_per_us);
  HeadCounters before{}, after{};
  co_await read_head_counters(b, &before);

  trace::Settings settings;
  settings.classes = 1u << trace::HEAD_LINK;
  uint64_t armed = 0;
  co_await trace_arm(b, reference, settings, &armed);

  // a burst on every head, then one sample on head 2
  const int burst = 200;
  std::array<uint64_t, 4> sent_before{};
  Femto from = b.now() + 2 * fs_per_us;
  for (int head = 0; head < 4; head++) {
    HeadLink &link = b.heads[head];
    sent_before[head] = link.lone_frames_sent;
    for (int k = 0; k < burst; k++) link.queue_lone_frame(from + Femto(k) * link.period, k % 2 == 0);
  }
  Femto tail = from + 10 * fs_per_us;
  b.heads[2].queue_lone_frame(tail, true);
  note("%d lone FRAME samples queued on every head from %s, and one on head 2 at %s", burst,
       time_text(from).c_str(), time_text(tail).c_str());
  co_await b.until([&b, tail] { return b.now() > tail + 3 * fs_per_us; });
  uint64_t stopped = 0;
  TraceState state;
  co_await trace_stop(b, reference, &stopped, &state, "after the stop");
  co_await read_head_counters(b, &after);
  stop_head_steps(b);
  std::vector<trace::Entry> entries;
  co_await read_stopped(b, state, &entries);
  if (failed()) co_return;

  // steps at the port, in the counters and in the entries
  HeadSums sums = head_step_sums(entries, *port, armed, stopped);
  const int framing = 3;
  unsigned port_total = 0, entry_total = 0;
  for (int head = 0; head < 4; head++) {
    uint64_t sent = b.heads[head].lone_frames_sent - sent_before[head];
    uint32_t counted = after[head][pg::HEAD_FRAMING_ERRORS] - before[head][pg::HEAD_FRAMING_ERRORS];
    unsigned at_port = sums.port[head][framing], in_entries = sums.entries[head][framing];
    note("head %d: %llu samples sent, %u framing errors counted, %u steps at the port, %u in entries", head,
         (unsigned long long)sent, counted, at_port, in_entries);
    if (sent != uint64_t(burst + (head == 2)) || counted != sent || at_port != counted)
      fail("head %d sent %llu lone FRAME samples, counted %u framing errors and showed %u steps at the port", head,
           (unsigned long long)sent, counted, at_port);
    if (in_entries > at_port) fail("head %d's entries stand for %u steps, more than the %u at the port", head, in_entries, at_port);
    for (int kind = 0; kind < 7; kind++)
      if (kind != framing && (sums.entries[head][kind] || sums.port[head][kind]))
        fail("head %d shows %s steps, and the test sent only lone FRAME samples", head, head_kinds[kind]);
    port_total += at_port;
    entry_total += in_entries;
  }
  if (failed()) co_return;
  note("%u steps at the port, %u in %zu entries, TRACE_LOST %u", port_total, entry_total, entries.size(), state.lost);
  if (state.lost != port_total - entry_total)
    fail("TRACE_LOST reads %u, and the entries stand for %u of the %u steps at the port", state.lost, entry_total,
         port_total);
  if (state.lost == 0) fail("no step was lost, so no count went past 7");

  // full counts, the loss marks and the lone step at the end
  uint64_t earliest_loss = UINT64_MAX;
  std::array<unsigned, 4> running{};
  for (const HeadStep &step : *port) {
    if (step.cycle <= armed || step.kind != framing) continue;
    running[step.head] += step.steps;
    if (running[step.head] >= 8) {
      earliest_loss = step.cycle;
      break;
    }
  }
  size_t full = 0, marked = 0;
  int64_t offset = *reference.offset;
  for (size_t k = 0; k < entries.size(); k++) {
    const trace::Entry &entry = entries[k];
    full += entry.field(52, 50) == 7;
    if (!entry.loss) continue;
    marked++;
    if (int64_t(entry.stamp) - offset < int64_t(earliest_loss))
      fail("trace entry %zu carries the loss bit before any count could pass 7: %s", k, entry.text().c_str());
  }
  note("%zu entries stand for 7 steps, %zu carry the loss bit", full, marked);
  if (!full) fail("no entry stands for 7 steps");
  if (!marked) fail("no head link entry carries the loss bit, and %u steps were lost", state.lost);
  const trace::Entry &last = entries.back();
  const HeadStep &lone = port->back();
  if (last.field(57, 56) != 2 || last.field(55, 53) != unsigned(framing) || last.field(52, 50) != 1 || last.loss ||
      lone.head != 2 || int64_t(last.stamp) != int64_t(lone.cycle) + 3 + offset)
    fail("the last entry is not head 2's lone framing step without the loss bit, stamped three cycles after the "
         "port: %s",
         last.text().c_str());
}

// Depth writes while the trigger entry waits in the merge. The history
// ports are held for 30 us at the full rate, so that on their release every
// lane gives a verdict in most cycles, and a capture of every class armed
// then triggers on the next SHOT token, whose entry waits behind the lane
// slots. TRACE_POST or TRACE_PRE is written through the debug port every 3
// to 7 cycles from the arm until the trigger fires. The depths must be those
// in force in the cycle in which the trigger entry is written, which a probe
// of the unit's trigger gives: the value of the last write accepted in an
// earlier cycle.
Task trace_depth_merge(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run;
  co_await load_scene(b, run, "tb_full_rate");
  trace::Reference reference(b);
  co_await play_full_rate(b, run, reference);
  if (failed()) co_return;
  auto writes = record_writes(b);
  std::vector<uint64_t> fires;
  probe::on_fire = [&b, &fires] { fires.push_back(b.core_cycle + 1); };

  struct Series {
    const char *name;
    uint16_t address;
    uint32_t pre;
    uint32_t post;
    uint32_t other;
  };
  const Series series[] = {
      {"TRACE_POST between 2 and 9", reg::trace_post, 6, 2, 9},
      {"TRACE_PRE between 6 and 1", reg::trace_pre, 6, 3, 1},
  };
  const bool late = b.options.plant == "trace_depth_late";
  if (late) note("plant: a depth write expected to apply from the second cycle after its accept");
  std::mt19937 random(b.options.seed);
  std::map<int64_t, int> waits, distances;
  int while_waiting = 0, next_to = 0, trials = 0;
  for (const Series &s : series) {
    uint32_t base = s.address == reg::trace_post ? s.post : s.pre;
    for (int trial = 0; trial < 10 && !failed(); trial++) {
      if (b.now() > run.end - 50 * fs_per_us) {
        fail("the scene ended before the trials did");
        break;
      }

      // a trigger on the next SHOT token as the lanes catch up
      trace::Settings settings;
      settings.pre = s.pre;
      settings.post = s.post;
      settings.match = true;
      settings.match_value = uint64_t(trace::TOKEN) << 60 | uint64_t(1) << 56;
      settings.match_mask = uint64_t(0xf) << 60 | uint64_t(3) << 56;
      co_await trace_setup(b, settings);
      size_t fired = fires.size();
      b.stall_lanes = true;
      co_await b.wait_time(30 * fs_per_us);
      b.stall_lanes = false;
      co_await b.cycles(10 + random() % 8);
      co_await b.debug_write(reg::trace_control, 1);
      const Write *arm_write = last_write(*writes, reg::trace_control, 1);
      uint64_t armed = arm_write ? arm_write->cycle : UINT64_MAX;

      // toggle the depth until the trigger fires
      Femto give_up = b.now() + 200 * fs_per_us;
      for (int i = 0; fires.size() == fired && b.now() < give_up; i++) {
        co_await b.debug_write(s.address, i % 2 ? base : s.other);
        co_await b.cycles(random() % 4);
      }
      TraceState state;
      co_await trace_wait_done(b, &state, 100 * fs_per_us);
      if (failed()) break;
      if (fires.size() != fired + 1 || armed == UINT64_MAX) {
        fail("%s: the trigger fired %zu times after the arm", s.name, fires.size() - fired);
        break;
      }

      // the depth in force in the cycle of the trigger entry
      uint64_t trigger = fires[fired];
      uint32_t in_force = base;
      for (const Write &write : *writes)
        if (write.address == s.address && write.cycle + (late ? 2 : 1) <= trigger) in_force = write.value;
      uint32_t pre = s.pre, post = s.post;
      (s.address == reg::trace_post ? post : pre) = in_force;
      std::vector<trace::Entry> entries;
      if (state.entries) co_await trace_read(b, 0, state.entries, &entries);
      if (failed()) break;

      // the port cycle of the token, from which the entry waited
      const trace::Entry *entry = state.trigger_index < entries.size() ? &entries[state.trigger_index] : nullptr;
      const trace::Event *token = nullptr;
      for (const trace::Event &event : reference.events)
        if (entry && event.source == trace::source_token && event.cycle > armed &&
            event.entry.payload == entry->payload && event.entry.stamp == entry->stamp)
          token = &event;
      if (!entry || !entry->trigger || entry->type != trace::TOKEN || !token) {
        fail("%s, trial %d: the trigger entry %s is no SHOT token of the capture", s.name, trial,
             entry ? entry->text().c_str() : "is missing");
        break;
      }
      uint64_t last = 0;
      for (const Write &write : *writes)
        if (write.address == s.address && write.cycle <= trigger) last = write.cycle;
      int64_t wait = int64_t(trigger) - int64_t(token->cycle) - 3;
      int64_t distance = int64_t(trigger) - int64_t(last);
      waits[wait]++;
      distances[distance]++;
      trials++;
      if (wait > 0 && last >= token->cycle + 3 && last < trigger) while_waiting++;
      if (wait > 0 && (distance == 0 || distance == 1)) next_to++;
      note("%s, trial %d: SHOT token at the port in cycle %llu, its entry written %lld cycles late, the last depth "
           "write %lld cycles before it, depths %u and %u in force, %s",
           s.name, trial, (unsigned long long)token->cycle, (long long)wait, (long long)distance, pre, post,
           state.text().c_str());
      uint32_t before = state.written >= post + 1 ? state.written - post - 1 : 0;
      uint32_t kept_pre = std::min({pre, before, 4095 - post});
      if (state.decoded().state != trace::done || state.trigger_index != kept_pre ||
          state.entries != kept_pre + 1 + post)
        fail("%s, trial %d: the trigger entry was written %lld cycles after the last depth write was accepted, so "
             "the depths %u and %u apply, and the capture reads %s",
             s.name, trial, (long long)distance, pre, post, state.text().c_str());
    }
  }
  probe::on_write = nullptr;
  probe::on_fire = nullptr;
  std::string line;
  for (auto [wait, count] : waits) line += " " + std::to_string(wait) + ":" + std::to_string(count);
  note("cycles that the trigger entry waited in the merge, with trials:%s", line.c_str());
  line.clear();
  for (auto [distance, count] : distances) line += " " + std::to_string(distance) + ":" + std::to_string(count);
  note("cycles from the last depth write to the trigger entry, with trials:%s", line.c_str());
  note("%d trials, %d with a depth write accepted while the trigger entry waited, %d waiting with a depth write in "
       "its cycle or the one before",
       trials, while_waiting, next_to);
  if (failed()) co_return;
  if (!while_waiting || !next_to)
    fail("no trial placed a depth write in the cycles in which the trigger entry waited in the merge");
  co_await wind_down(b, run);
}

}  // namespace tb
