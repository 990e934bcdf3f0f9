// Counter reads asked again after a stale answer

#include <algorithm>
#include <functional>
#include <limits>

#include "steps.h"

namespace tb {

namespace {

// a receiver's counter answer logic, sampled after its own clock edge
struct AnswerState {
  bool busy = false;
  unsigned tag = 0;
  unsigned answer = 0;
  unsigned served = 7;
  unsigned request = 0;
  unsigned slot = 7;
};

// the register block's counter read, sampled after a core edge
struct AskState {
  bool stale = false;
  bool answered = false;
  bool given_up = false;
  bool idle = false;
  unsigned state = 0;
  unsigned source = 0;
  unsigned select = 0;
  unsigned request = 0;
  unsigned answer = 0;
  unsigned served = 0;
  unsigned wait = 0;
};

constexpr unsigned ask_ready_state = 2;
constexpr unsigned ask_wait_state = 3;

// Edges of one counter read as the register block acts on them. An edge is
// the core edge at which the block steps its request or leaves ASK_WAIT.
struct AskEdges {
  uint64_t first_request = 0;
  std::vector<uint64_t> stale;
  std::vector<unsigned> stale_served;
  uint64_t answered = 0;
  uint64_t given_up = 0;
};

struct Probes {
  std::array<AnswerState, 5> answer{};
  std::function<void(int, const AnswerState &)> on_answer;
  AskEdges edges;
  uint64_t ask_samples = 0;
  // samples kept while a read is traced, printed when it goes wrong
  bool tracing = false;
  std::vector<std::string> trace;
};

Probes probes;

}  // namespace

}  // namespace tb

extern "C" void tb_answer_sample(int source, int bits) {
  tb::AnswerState state;
  state.busy = bits & 1;
  state.tag = unsigned(bits >> 1) & 3;
  state.answer = unsigned(bits >> 3) & 3;
  state.served = unsigned(bits >> 5) & 7;
  state.request = unsigned(bits >> 8) & 3;
  state.slot = unsigned(bits >> 10) & 7;
  tb::probes.answer[size_t(source) % 5] = state;
  if (tb::probes.tracing) {
    tb::Bench &b = tb::bench();
    char line[192];
    std::snprintf(line, sizeof line,
                  "%s after core edge %llu: receiver %d %s, tag %u, answer %u, counter %u, request %u, taken %u",
                  tb::time_text(b.now()).c_str(), (unsigned long long)b.core_cycle, source, state.busy ? "busy" : "idle",
                  state.tag, state.answer, state.served, state.request, state.slot);
    tb::probes.trace.push_back(line);
  }
  if (tb::probes.on_answer) tb::probes.on_answer(source, state);
}

// The block acts at the edge after the sample on what it sampled.
extern "C" void tb_ask_sample(int bits) {
  tb::Bench &b = tb::bench();
  tb::AskState ask;
  ask.stale = bits & 1;
  ask.answered = (bits >> 1) & 1;
  ask.given_up = (bits >> 2) & 1;
  ask.idle = (bits >> 3) & 1;
  ask.state = unsigned(bits >> 4) & 15;
  ask.source = unsigned(bits >> 8) & 7;
  ask.select = unsigned(bits >> 11) & 7;
  ask.request = unsigned(bits >> 14) & 3;
  ask.answer = unsigned(bits >> 16) & 3;
  ask.served = unsigned(bits >> 18) & 7;
  ask.wait = unsigned(bits >> 21) & 31;
  tb::probes.ask_samples++;
  if (tb::probes.tracing) {
    char line[200];
    std::snprintf(line, sizeof line, "%s after core edge %llu: register block state %u, request %u, answer %u, counter "
                  "%u for %u, idle %d, answered %d, stale %d, wait %u", tb::time_text(b.now()).c_str(),
                  (unsigned long long)b.core_cycle, ask.state, ask.request, ask.answer, ask.served, ask.select,
                  ask.idle, ask.answered, ask.stale, ask.wait);
    tb::probes.trace.push_back(line);
  }
  tb::AskEdges &edges = tb::probes.edges;
  uint64_t next = b.core_cycle + 1;
  if (ask.state == tb::ask_ready_state && ask.idle && !ask.given_up) edges.first_request = next;
  if (ask.state != tb::ask_wait_state) return;
  if (ask.answered) {
    edges.answered = next;
  } else if (ask.given_up) {
    edges.given_up = next;
  } else if (ask.stale) {
    edges.stale.push_back(next);
    edges.stale_served.push_back(ask.served);
  }
}

namespace tb {

namespace {

constexpr uint16_t counter_read_status = 0x0007;
constexpr Femto core_nominal = 20 * fs_per_ns;

// Testbench plants (+plant=NAME) that move one expectation, each of which
// its test must catch
bool planted(const char *name) { return bench().options.plant == name; }

// Smallest and largest of one figure, with the page's range
struct Figure {
  const char *name;
  uint64_t low;
  uint64_t high;
  uint64_t min = std::numeric_limits<uint64_t>::max();
  uint64_t max = 0;
  int count = 0;
  void add(uint64_t cycles) {
    min = std::min(min, cycles);
    max = std::max(max, cycles);
    count++;
  }
  void report(Findings &problems) const {
    if (!count) {
      note("%s: none measured, the page gives %llu to %llu", name, (unsigned long long)low, (unsigned long long)high);
      return;
    }
    note("%s: %llu to %llu cycles over %d reads, the page gives %llu to %llu", name, (unsigned long long)min,
         (unsigned long long)max, count, (unsigned long long)low, (unsigned long long)high);
    if (min < low || max > high)
      problems.add("%s took %llu to %llu cycles, outside the page's %llu to %llu", name, (unsigned long long)min,
                   (unsigned long long)max, (unsigned long long)low, (unsigned long long)high);
  }
};

// The receiver under test, a head or the receive path
struct Source {
  int index = 1;
  bool rx() const { return index == 4; }
  const char *name() const { return rx() ? "rx" : "head 1"; }
  uint16_t address(int counter) const {
    return rx() ? uint16_t(reg::rx_counters + counter) : reg::head_counter(index, counter);
  }
  // the page's answer ranges, plain and after a stale answer
  uint64_t plain_low() const { return (rx() ? 6 : 8) + planted("reask_plain_low"); }
  uint64_t plain_high() const { return rx() ? 10 : 12; }
  uint64_t reask_low() const { return (rx() ? 5 : 7) + planted("reask_stale_low"); }
  uint64_t reask_high() const { return rx() ? 12 : 13; }
};

struct Sweep {
  Source source;
  Figure plain;
  Figure reask;
  Figure reask_total{"re-asked read from acceptance", 0, 34};
  Figure given_up{"given-up read", 34 - planted("reask_give_up"), 34 - planted("reask_give_up")};
  int steps = 0;
  int pending = 0;
  int stale_answered = 0;
  int stale_given_up = 0;
  int waited = 0;
  int early = 0;
  long long stale_answered_low = std::numeric_limits<long long>::max();
  long long stale_answered_high = std::numeric_limits<long long>::min();
  Findings problems;
  uint32_t count = 0;
  uint64_t words_in_flight = 0;
  // a head stopped after it has answered the read of counter A
  bool answered_first = false;

  explicit Sweep(int index) {
    source.index = index;
    plain = Figure{"plain read", source.plain_low(), source.plain_high()};
    reask = Figure{"stale answer to answer", source.reask_low(), source.reask_high()};
  }
};

struct Read : TimedRead {
  uint32_t status = 0;
  AskEdges edges;
};

// A timed read with the register block's edges, and COUNTER_READ_STATUS
// after it
Task read_with_edges(Bench &b, uint16_t address, Read *out) {
  probes.edges = AskEdges{};
  co_await timed_read(b, address, out);
  out->edges = probes.edges;
  out->status = co_await b.debug_read(counter_read_status);
}

// count that the source must show for counter B
uint32_t current_count(Bench &b, Sweep &sweep, int counter) {
  if (sweep.source.rx()) return uint32_t(b.host->counts[size_t(counter)]);
  return sweep.count;
}

// A plain read of counter B with the receiver idle, answered in the page's range
Task plain_read(Bench &b, Sweep &sweep, int counter, const char *when) {
  Read read;
  co_await read_with_edges(b, sweep.source.address(counter), &read);
  uint32_t expected = current_count(b, sweep, counter) + planted("reask_count");
  note("%s counter %d %s: %u after %llu cycles, COUNTER_READ_STATUS %u", sweep.source.name(), counter, when,
       read.value, (unsigned long long)read.latency, read.status);
  if (read.status != 0 || read.value != expected || !read.edges.stale.empty())
    sweep.problems.add("%s counter %d %s read %u after %llu cycles with COUNTER_READ_STATUS %u and %zu stale answers, "
                       "the count is %u", sweep.source.name(), counter, when, read.value,
                       (unsigned long long)read.latency, read.status, read.edges.stale.size(), expected);
  else
    sweep.plain.add(read.latency);
}

// One step: a read of counter A left to the stopped clock, a core reset, and
// the first read after it, of counter B under the same tag, with the clock
// restarted restart_after from that read's acceptance (negative: before it).
Task reask_step(Bench &b, Sweep &sweep, int64_t restart_after, bool words_during) {
  const int pending_counter = sweep.source.rx() ? RX_FCS_ERRORS : 0;
  const int read_counter = sweep.source.rx() ? RX_FRAMES : 1;
  const int index = sweep.source.index;
  HeadLink *link = sweep.source.rx() ? nullptr : &b.heads[size_t(index)];
  sweep.steps++;

  // settle the receiver on tag 0 after a core reset, and move counter B
  co_await pulse_core_reset(b);
  co_await b.wait_time(2 * fs_per_us);
  if (link) {
    queue_bad_words(b, *link, 3, b.now(), 77);
    sweep.count += 3;
  } else {
    Command ping;
    ping.opcode = opcode::ping;
    ping.sequence = b.host->next_sequence();
    co_await b.host->exchange(ping, 0);
  }
  co_await b.wait_time(2 * fs_per_us);
  const AnswerState settled = probes.answer[size_t(index)];
  if (settled.busy || settled.answer != unsigned(planted("reask_settled")))
    sweep.problems.add("%s's answer logic is %s with tag %u 2 us after a core reset, not idle on tag 0",
                       sweep.source.name(), settled.busy ? "busy" : "idle", settled.answer);

  // Stop the clock at the first edge after the receiver takes the read of
  // counter A, and plan its restart plan_cycles core cycles on.
  constexpr uint64_t plan_cycles = 420;
  Femto restart = 0;
  uint64_t planned_cycle = 0;
  const Femto rx_normal = b.rx_period;
  bool stopped = false;
  auto plan = [&b, &restart, &planned_cycle, restart_after] {
    planned_cycle = b.core_cycle + plan_cycles;
    restart = Femto(int64_t(core_cycle_time(b.core_cycle) + plan_cycles * core_nominal) + restart_after);
  };
  AnswerState held;
  probes.on_answer = [&](int source, const AnswerState &state) {
    if (source != index) return;
    if (stopped && b.now() < restart) held = state;
    bool taken = state.busy && state.tag == 1;
    bool answered = !state.busy && state.answer == 1 && state.served == unsigned(pending_counter);
    if (link && !stopped && (sweep.answered_first ? answered : taken)) {
      // the take's clock edge is behind, so the clock stops before the next
      stopped = true;
      plan();
      held = state;
      link->queue_clock(b.now(), false);
      link->queue_clock(restart, true);
    } else if (!link && !stopped && !state.busy && state.request == 1 && state.answer != 1) {
      // The take is at the next rising RXC edge, and its cycle is made long
      // enough to end at the restart.
      stopped = true;
      plan();
      b.rx_period = restart - (b.now() + rx_normal / 2);
    } else if (!link && stopped && state.busy) {
      b.rx_period = rx_normal;
    }
  };
  Read pending;
  co_await read_with_edges(b, sweep.source.address(pending_counter), &pending);
  if (!stopped) {
    sweep.problems.add("%s's clock was not stopped by the read of counter %d", sweep.source.name(), pending_counter);
    probes.on_answer = nullptr;
    co_return;
  }
  if (sweep.answered_first) {
    if (pending.status != 0 || pending.value != 0)
      sweep.problems.add("the read of %s counter %d before its clock stopped ended after %llu cycles with %u and "
                         "COUNTER_READ_STATUS %u, not answered with zero", sweep.source.name(), pending_counter,
                         (unsigned long long)pending.latency, pending.value, pending.status);
  } else if (pending.latency != 34 || pending.status != 3)
    sweep.problems.add("the read of %s counter %d left to the stopped clock ended after %llu cycles with %u and "
                       "COUNTER_READ_STATUS %u, not given up with zero", sweep.source.name(), pending_counter,
                       (unsigned long long)pending.latency, pending.value, pending.status);
  else
    sweep.given_up.add(pending.latency);
  if (!sweep.answered_first) sweep.pending++;

  // the core reset, then the first read after it, placed on the restart
  co_await pulse_core_reset(b);
  if (b.core_cycle + 20 >= planned_cycle) {
    sweep.problems.add("the core reset ended at core cycle %llu, too late for the read planned at %llu",
                       (unsigned long long)b.core_cycle, (unsigned long long)planned_cycle);
    co_await b.wait_time(20 * fs_per_us);
    probes.on_answer = nullptr;
    co_return;
  }
  if (link && words_during) {
    queue_bad_words(b, *link, 4, restart, 77);
  }
  uint32_t before = current_count(b, sweep, read_counter);
  std::vector<Femto> word_ends;
  if (link)
    link->on_sent = [&word_ends](const SentWord &sent) { word_ends.push_back(sent.end); };
  co_await b.until([&b, planned_cycle] { return b.core_cycle + 1 >= planned_cycle; });
  probes.trace.clear();
  probes.tracing = true;
  Read read;
  co_await read_with_edges(b, sweep.source.address(read_counter), &read);
  probes.tracing = false;
  size_t problems_before = sweep.problems.list.size();
  probes.on_answer = nullptr;
  b.rx_period = rx_normal;

  // The receive path's probe sees the take at the falling edge of its long
  // cycle, half way to the restart.
  if (sweep.answered_first && (held.busy || held.answer != 1 || held.served != unsigned(pending_counter)))
    sweep.problems.add("%s's answer logic was %s with answer %u and counter %u before the restart, not idle on "
                       "its answer to counter %d", sweep.source.name(), held.busy ? "busy" : "idle", held.answer,
                       held.served, pending_counter);
  if (!sweep.answered_first &&
      (!held.busy || held.tag != 1 || held.slot != unsigned(pending_counter + planted("reask_held"))))
    sweep.problems.add("%s's answer logic was %s with tag %u and counter %u before the restart, not holding the "
                       "request for counter %d", sweep.source.name(), held.busy ? "busy" : "idle", held.tag,
                       held.slot, pending_counter);
  Femto accepted_at = core_cycle_time(read.accepted);
  Femto answer_at = core_cycle_time(read.accepted + read.latency);
  long long offset_ps = (long long)(int64_t(restart) - int64_t(accepted_at)) / 1000;
  if (read.accepted != planned_cycle)
    note("the read was accepted at core cycle %llu, planned for %llu", (unsigned long long)read.accepted,
         (unsigned long long)planned_cycle);

  // Judge the read by what the register block saw.
  if (link) {
    co_await b.wait_time(2 * fs_per_us);
    link->on_sent = nullptr;
  }
  uint64_t counted_by_answer = 0;
  for (Femto end : word_ends)
    if (end <= answer_at) counted_by_answer++;
  sweep.words_in_flight += word_ends.size();
  if (link) sweep.count += uint32_t(word_ends.size());
  uint32_t low = before + planted("reask_count");
  uint32_t high = before + uint32_t(counted_by_answer) + planted("reask_count");
  char range[48];
  if (low == high) std::snprintf(range, sizeof range, "%u", low);
  else std::snprintf(range, sizeof range, "%u to %u", low, high);
  const AskEdges &edges = read.edges;
  int64_t stale_at = edges.stale.empty() ? -1 : int64_t(edges.stale.front() - read.accepted);
  note("restart %+.3f ns from the acceptance: %u after %llu cycles, COUNTER_READ_STATUS %u, first request at %+lld, "
       "%zu stale answers%s, count %s", double(offset_ps) / 1000.0, read.value, (unsigned long long)read.latency,
       read.status, edges.first_request ? (long long)(edges.first_request - read.accepted) : -1LL,
       edges.stale.size(), stale_at >= 0 ? (" (first at +" + std::to_string(stale_at) + ")").c_str() : "", range);

  bool answered = read.status == 0;
  if (edges.stale.size() > (planted("reask_one_stale") ? 0u : 1u))
    sweep.problems.add("restart %+lld ps: %zu stale answers in one read, the receiver can give one",
                       offset_ps, edges.stale.size());
  unsigned stale_expected = unsigned(pending_counter + planted("reask_stale_counter"));
  if (!edges.stale.empty() && edges.stale_served.front() != stale_expected)
    sweep.problems.add("restart %+lld ps: a stale answer with counter %u, the pending request was for %d", offset_ps,
                       edges.stale_served.front(), pending_counter);
  if (answered) {
    if (read.value < low || read.value > high)
      sweep.problems.add("restart %+lld ps: read %u after %llu cycles, the count is %s", offset_ps, read.value,
                         (unsigned long long)read.latency, range);
    if (read.latency > 34 || edges.answered + planted("reask_answer_edge") != read.accepted + read.latency - 2)
      sweep.problems.add("restart %+lld ps: answered after %llu cycles, with the answer taken at edge %+lld",
                         offset_ps, (unsigned long long)read.latency,
                         (long long)(edges.answered - read.accepted));
  } else {
    uint32_t expected_status = 3;
    if (read.value != 0 || read.status != expected_status || read.latency != 34)
      sweep.problems.add("restart %+lld ps: given up after %llu cycles with %u and COUNTER_READ_STATUS %u, the core "
                         "reset left no stored answer", offset_ps, (unsigned long long)read.latency, read.value,
                         read.status);
    else
      sweep.given_up.add(read.latency);
  }

  if (stale_at >= 0) {
    uint64_t from_stale = read.latency - uint64_t(stale_at);
    if (answered) {
      sweep.stale_answered++;
      sweep.reask.add(from_stale);
      sweep.reask_total.add(read.latency);
      sweep.stale_answered_low = std::min(sweep.stale_answered_low, offset_ps);
      sweep.stale_answered_high = std::max(sweep.stale_answered_high, offset_ps);
    } else {
      sweep.stale_given_up++;
      if (uint64_t(stale_at) + sweep.source.reask_high() <= 34)
        sweep.problems.add("restart %+lld ps: the stale answer came at edge %+lld, and the read was given up "
                           "although the page answers it by edge %+llu", offset_ps, (long long)stale_at,
                           (unsigned long long)(uint64_t(stale_at) + sweep.source.reask_high()));
    }
  } else if (answered && edges.first_request == read.accepted + 1) {
    sweep.early++;
    if (read.latency < sweep.source.plain_low() || read.latency > sweep.source.plain_high())
      sweep.problems.add("restart %+lld ps: answered with no stale answer after %llu cycles, outside %llu to %llu",
                         offset_ps, (unsigned long long)read.latency, (unsigned long long)sweep.source.plain_low(),
                         (unsigned long long)sweep.source.plain_high());
    else
      sweep.plain.add(read.latency);
  } else if (answered) {
    // the request left over was answered while the read waited to ask
    sweep.waited++;
  }

  if (sweep.problems.list.size() > problems_before) {
    note("the read accepted at core edge %llu, as the probes saw it:", (unsigned long long)read.accepted);
    for (const std::string &line : probes.trace) note("  %s", line.c_str());
  }

  // a plain read with the clock running again
  co_await b.wait_time(2 * fs_per_us);
  co_await plain_read(b, sweep, read_counter, "with the clock running again");
}

void report_sweep(Sweep &sweep) {
  note("%s: %d steps, %d requests left to the stopped clock, %d stale answers asked again and answered, %d given up, "
       "%d reads that waited for the request left over, %d answered before the pending answer arrived, %llu words "
       "sent around the reads", sweep.source.name(), sweep.steps, sweep.pending, sweep.stale_answered,
       sweep.stale_given_up, sweep.waited, sweep.early, (unsigned long long)sweep.words_in_flight);
  if (sweep.stale_answered)
    note("%s: the stale answer was asked again and answered with the restart %+.3f to %+.3f ns from the acceptance",
         sweep.source.name(), double(sweep.stale_answered_low) / 1000.0, double(sweep.stale_answered_high) / 1000.0);
  sweep.plain.report(sweep.problems);
  sweep.reask.report(sweep.problems);
  sweep.reask_total.report(sweep.problems);
  sweep.given_up.report(sweep.problems);
}

Task run_sweep(Bench &b, Sweep &sweep, const std::vector<int64_t> &offsets, bool need_answered) {
  if (!sweep.source.rx()) {
    HeadLink &link = b.heads[size_t(sweep.source.index)];
    link.queue_clock(b.now(), true);
    co_await b.wait_time(3 * fs_per_us);
  }
  // take head 1's CRC count as it stands, and judge every later read by it
  if (!sweep.source.rx()) {
    Read first;
    co_await read_with_edges(b, sweep.source.address(1), &first);
    if (first.status != 0) sweep.problems.add("the first read of head 1's CRC count ended with status %u", first.status);
    sweep.count = first.value;
  }
  co_await plain_read(b, sweep, sweep.source.rx() ? RX_FRAMES : 1, "before the sweep");
  int step = 0;
  for (int64_t offset : offsets) {
    co_await reask_step(b, sweep, offset, !sweep.source.rx() && (step % 2 == 1));
    step++;
    if (failed()) break;
  }
  report_sweep(sweep);
  if (need_answered && !sweep.stale_answered)
    sweep.problems.add("no stale answer of %s was asked again and answered, so the sweep missed the path",
                       sweep.source.name());
  if (!sweep.stale_given_up)
    note("%s: no stale answer was given up in this sweep", sweep.source.name());
}

// restart offsets in femtoseconds, from picoseconds
std::vector<int64_t> offsets_from(int64_t first_ps, int64_t last_ps, int64_t step_ps) {
  std::vector<int64_t> offsets;
  for (int64_t ps = first_ps; ps <= last_ps; ps += step_ps) offsets.push_back(ps * 1000);
  return offsets;
}

}  // namespace

// A head request left pending across a core reset and restarted so that
// the first read after the reset meets its stale answer early enough to be
// asked again and answered.
Task counter_reask_head(Bench &b) {
  co_await b.cycles(1);
  Sweep sweep(1);
  int64_t shift = planted("reask_late") ? 600000 : 0;
  co_await run_sweep(b, sweep, offsets_from(25000 + shift, 165000 + shift, 17700), true);
  sweep.problems.report("the reads asked again");
  if (!failed()) co_await check_rx_counters(b, "at the end");
}

// The same with the receive clock stopped and restarted, through the debug
// port, which no command can reach.
Task counter_reask_rx(Bench &b) {
  co_await b.cycles(1);
  Sweep sweep(4);
  co_await run_sweep(b, sweep, offsets_from(25000, 165000, 17700), true);
  sweep.problems.report("the reads asked again");
  if (!failed()) co_await check_rx_counters(b, "at the end");
}

// Both receivers restarted within a core cycle of the read's acceptance,
// where the answer to the request left over arrives as the read asks, and
// head 1 once more stopped after it had answered.
Task counter_reask_early(Bench &b) {
  co_await b.cycles(1);
  Sweep head(1);
  co_await run_sweep(b, head, offsets_from(-4000, 14000, 2900), false);
  Sweep rx(4);
  co_await run_sweep(b, rx, offsets_from(-24000, 0, 2900), false);
  Sweep answered(1);
  answered.answered_first = true;
  co_await run_sweep(b, answered, offsets_from(-24000, 14000, 2900), false);
  head.problems.report("the head reads with an early restart");
  rx.problems.report("the rx reads with an early restart");
  answered.problems.report("the head reads with an early restart after an answer");
  if (!failed()) co_await check_rx_counters(b, "at the end");
}

// Both receivers swept over every phase of the restart against the core
// clock, from well before the acceptance to past the give-up.
Task counter_reask_sweep(Bench &b) {
  co_await b.cycles(1);
  Sweep head(1);
  co_await run_sweep(b, head, offsets_from(-200000, 700000, 2900), true);
  Sweep rx(4);
  co_await run_sweep(b, rx, offsets_from(-200000, 700000, 2900), true);
  head.problems.report("the head sweep");
  rx.problems.report("the rx sweep");
  if (!failed()) co_await check_rx_counters(b, "at the end");
}

}  // namespace tb
