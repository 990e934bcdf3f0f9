// Trace capture tests: grouped head steps and the SRAM event FIFO at resets

#include <algorithm>

#include "steps.h"

namespace tb {

namespace {

// Queue a lone FRAME sample in each idle link cycle of the gap after the
// words of a head's SHOT, alternately on the rising and the falling edge.
int frame_burst(Bench &b, const Run &run, int head, int channel, int bin, uint32_t rotation, int count) {
  HeadLink &link = b.heads[head];
  Femto shot = shot_time(run, head, channel, bin, rotation);
  Femto words_end = shot;
  for (const pg::SceneEvent &event : run.events) {
    if (event.head != head || event.kind != pg::EventKind::WORD) continue;
    Femto time = Femto(event.time_ps) * 1000;
    if (time < shot) continue;
    if (time > words_end + pg::word_cycles * link.period) break;
    words_end = time;
  }
  Femto from = run.start + words_end + (pg::word_cycles + 4) * link.period;
  for (int k = 0; k < count; k++) link.queue_lone_frame(from + Femto(k) * link.period, k % 2 == 0);
  return count;
}

}  // namespace

// Lone FRAME samples in every idle link cycle of three gaps of head 1, 90
// a gap. The receiver publishes the framing errors from its backlog one a
// head cycle, so up to two steps of one count reach the unit's port in a
// core cycle, faster than the head link slot is served, and entries must
// stand for several steps. Every entry must stand for the next
// steps of its head and kind at the port, stamped no earlier than three
// cycles after the first of them and two after the last, and the steps must
// add up to the counter's
// change and to the samples sent. One pending count is taken at least every
// other cycle and gains at most four steps meanwhile, so no step may be
// lost.
Task trace_head_grouped(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run;
  co_await load_scene(b, run, "tb_long");
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);
  auto port = record_head_steps(b);
  HeadCounters before{}, after{};
  co_await read_head_counters(b, &before);

  // head link events of every head
  trace::Settings settings;
  settings.classes = 1u << trace::HEAD_LINK;
  uint64_t armed = 0;
  co_await trace_arm(b, reference, settings, &armed);
  play(b, run);
  uint64_t lone_before = b.heads[1].lone_frames_sent;
  int queued = 0;
  for (int bin = 2; bin < 5; bin++) queued += frame_burst(b, run, 1, 20, bin, 1, 90);
  note("%d lone FRAME samples queued on head 1, 90 in each of three gaps of rotation 1", queued);
  Femto until = run.start + shot_time(run, 1, 0, 6, 1);
  co_await b.until([&b, until] { return b.now() >= until; });
  uint64_t stopped = 0;
  TraceState state;
  co_await trace_stop(b, reference, &stopped, &state, "after the stop");
  co_await read_head_counters(b, &after);
  stop_head_steps(b);
  uint64_t sent = b.heads[1].lone_frames_sent - lone_before;
  if (sent != uint64_t(queued)) fail("head 1 sent %llu of the %d lone FRAME samples", (unsigned long long)sent, queued);
  if (state.lost) fail("the stopped capture reads %s", state.text().c_str());
  if (failed()) co_return;
  std::vector<trace::Entry> entries;
  co_await read_stopped(b, state, &entries);
  if (failed()) co_return;

  // the steps of each kind against the counters and the port
  HeadSums sums = head_step_sums(entries, *port, armed, stopped);
  for (int head = 0; head < 4; head++) {
    std::string line;
    for (int kind = 2; kind < 7; kind++) {
      uint32_t counted = after[head][head_counter_of_kind[kind]] - before[head][head_counter_of_kind[kind]];
      line += std::string(" ") + head_kinds[kind] + " " + std::to_string(sums.entries[head][kind]) + "/" +
              std::to_string(sums.port[head][kind]) + "/" + std::to_string(counted);
      if (sums.entries[head][kind] != counted)
        fail("head %d %s: the entries stand for %u steps, the counter changed by %u", head, head_kinds[kind],
             sums.entries[head][kind], counted);
      if (sums.entries[head][kind] != sums.port[head][kind])
        fail("head %d %s: the entries stand for %u steps, the port showed %u", head, head_kinds[kind],
             sums.entries[head][kind], sums.port[head][kind]);
    }
    note("head %d, steps in entries/at the port/counted:%s", head, line.c_str());
  }
  if (sums.entries[1][3] != uint32_t(queued))
    fail("head 1 framing: the entries stand for %u steps, the test sent %d lone FRAME samples", sums.entries[1][3],
         queued);
  if (failed()) co_return;

  // each entry against the next steps of its head and kind
  HeadMatch match;
  if (!match_head_entries(entries, *port, armed, stopped, *reference.offset, 0xf, match)) co_return;
  unsigned largest = 0;
  for (const trace::Entry &entry : entries) largest = std::max(largest, unsigned(entry.field(52, 50)));
  note("the largest entry stands for %u steps", largest);
  if (match.grouped == 0) fail("no head link entry stood for more than one step");
  co_await wind_down(b, run);
}

// A core reset held through the whole clear of an SRAM reset. The clear
// start comes while the event FIFO is not ready, so the hold register keeps
// it, and the clear done, 7.86 ms later, finds the register full and is
// lost. The clear start must leave the FIFO once the core is out of reset,
// the clear done never, and the next word written carries the loss flag, so
// a capture of SRAM accesses armed after the reset must count one lost
// event and mark its first entry.
Task trace_hold_loss(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_long");
  auto watch = watch_sram_events(b);

  // reset the SRAM and the core together, holding the core's request
  note("resetting the SRAM and core domains from the reset port, the core held in reset through the clear");
  co_await b.cycles(1);
  uint64_t clears = b.sram_clears_done;
  b.reset_request = uint8_t(1u << CORE | 1u << SRAM);
  co_await b.cycles(1);
  b.reset_request = uint8_t(1u << CORE);
  co_await b.until([&b] { return !b.domain_released(CORE); });
  Femto asserted = b.now();
  Femto give_up = asserted + 10 * fs_per_ms;
  co_await b.until([&b, clears, give_up] { return b.sram_clears_done > clears || b.now() > give_up; });
  if (b.sram_clears_done == clears) {
    fail("the history clear after the SRAM reset did not end within 10 ms");
    co_return;
  }
  note("history clear done at %s, the core still in reset", time_text(b.now()).c_str());
  co_await b.wait_time(2 * fs_per_us);
  b.reset_request = 0;
  co_await b.until([&b] { return b.domain_released(CORE); });
  Femto released = b.now();
  note("core released at %s, %s after its reset asserted", time_text(released).c_str(),
       time_text(released - asserted).c_str());
  b.host->clear_counts(CORE);

  // the clear start and the clear done made while the core was in reset
  int start = -1, done = -1;
  for (size_t i = 0; i < watch->made.size(); i++) {
    const Seen &seen = watch->made[i];
    if (seen.time < asserted || seen.time > released) continue;
    if (sram_kind(seen.bits) == 2 && start < 0) start = int(i);
    else if (sram_kind(seen.bits) == 3 && start >= 0 && done < 0) done = int(i);
    else fail("the wrapper made an SRAM event 0x%06x at %s while the core was in reset", seen.bits,
              time_text(seen.time).c_str());
  }
  if (start < 0 || done < 0) {
    fail("the wrapper made no clear start and clear done while the core was in reset, so the hold register's loss "
         "was not reached");
    co_return;
  }
  note("clear start made at %s and clear done at %s, both while the core was in reset",
       time_text(watch->made[size_t(start)].time).c_str(), time_text(watch->made[size_t(done)].time).c_str());
  for (const Seen &seen : watch->left)
    if (seen.time >= asserted && seen.time <= released)
      fail("an SRAM event (0x%06x) left the event FIFO at %s while the core was in reset", seen.bits,
           time_text(seen.time).c_str());
  if (failed()) co_return;

  // the gate configured again, then a capture of SRAM accesses
  co_await configure(b, run, Registers::WRITE);
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);
  size_t first_left = 0;
  while (first_left < watch->left.size() && watch->left[first_left].time <= released) first_left++;
  if (first_left == watch->left.size() || sram_kind(watch->left[first_left].bits) != 2) {
    fail("the first word to leave the event FIFO after the core reset is not the held clear start");
    co_return;
  }
  note("the held clear start left the event FIFO %s after the core release",
       time_text(watch->left[first_left].time - released).c_str());
  trace::Settings settings;
  settings.classes = 1u << trace::SRAM | 1u << trace::CONTROL;
  uint64_t armed = 0;
  co_await trace_arm(b, reference, settings, &armed);
  size_t arm_left = watch->left.size();
  play(b, run);
  Femto limit = b.now() + rotation_time(run);

  // Waits capture a plain pointer, because gcc 12 destroys the lambda of a
  // co_await expression twice, and a captured shared pointer would free the
  // watch while it is in use.
  co_await b.until([&b, watched = watch.get(), arm_left, limit] {
    return watched->left.size() >= arm_left + 200 || b.now() > limit;
  });
  uint64_t stopped = 0;
  TraceState state;
  co_await trace_stop(b, reference, &stopped, &state, "capture after the core reset");
  if (state.lost != 1 || !state.decoded().lost)
    fail("TRACE_LOST reads %u in the capture after the core reset, and the clear done lost in the hold register "
         "makes one",
         state.lost);
  std::vector<trace::Entry> entries;
  co_await read_stopped(b, state, &entries);
  if (failed()) co_return;

  // each entry against the words that left the FIFO after the arm
  std::vector<Seen> words = words_between(*watch, armed, stopped);
  if (!match_fifo_entries(entries, words, *reference.offset, 0)) co_return;
  size_t due = 0;
  for (const Seen &word : words) due += word.cycle + 16 < stopped;
  if (entries.size() < due)
    fail("the capture holds %zu entries, and %zu words left the event FIFO more than 16 cycles before the stop",
         entries.size(), due);
  for (const Seen &seen : watch->left)
    if (sram_kind(seen.bits) == 3)
      fail("a clear done left the event FIFO at %s, after it was lost in the hold register",
           time_text(seen.time).c_str());
  note("%zu entries, each the next word to leave the event FIFO and stamped in its cycle, the first with the loss "
       "bit",
       entries.size());
  probe::on_fifo = nullptr;
  co_await wind_down(b, run);
}

// A core reset from the reset port in mid-traffic at the full rate, during
// a capture of verdicts, tokens, SRAM accesses and control events, asked for
// while the SRAM wrapper makes events back to back. The reset clears both
// sides of the event FIFO, so an event that had not left it never leaves,
// and every later word is an event made since the reset, in order, or the
// one that the hold register kept from the last SRAM cycle before it. At
// least one event must be in the FIFO at the reset. TRACE_STATUS must read
// zero at the first access, and a capture after the gate is configured
// again must hold exactly the events after its arm.
Task trace_core_reset_full(Bench &b) { co_await core_reset_at_full_rate(b, false); }

}  // namespace tb
