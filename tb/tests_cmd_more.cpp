// Command path tests around resets

#include <cstdarg>
#include <map>

#include "checks.h"

namespace tb {

namespace {

// decoder takes, sampled after every core edge
struct RingProbe {
  bool take = false;
  bool available = false;
  unsigned slot = 0;
  uint64_t takes = 0;
  uint64_t last_take = 0;
  unsigned last_take_slot = 0;
};

RingProbe ring;

}  // namespace

}  // namespace tb

// read_slot names the slot taken from the cycle after the take
extern "C" void tb_ring_sample(int bits) {
  tb::Bench &b = tb::bench();
  bool took = tb::ring.take;
  tb::ring.take = bits & 1;
  tb::ring.available = (bits >> 1) & 1;
  tb::ring.slot = unsigned(bits >> 2) & 3;
  if (took) tb::ring.last_take_slot = tb::ring.slot;
  if (tb::ring.take) {
    tb::ring.takes++;
    tb::ring.last_take = b.core_cycle;
  }
}

namespace tb {

namespace {

constexpr Femto core_period = 20 * fs_per_ns;

bool commands_ready(Bench &b) {
  if (!b.by_command) fail("this test runs on the command path, and register accesses go through the debug port");
  return b.by_command;
}

Command command(Bench &b, uint8_t code, uint32_t address = 0, uint16_t length = 0, std::vector<uint32_t> data = {}) {
  Command c;
  c.opcode = code;
  c.sequence = b.host->next_sequence();
  c.address = address;
  c.length = length;
  c.data = std::move(data);
  return c;
}

Task ask(Bench &b, Command c, uint8_t status, Response *out = nullptr) {
  Response response = co_await b.host->exchange(c, status);
  if (out) *out = response;
}

// Core cycles in which the bench saw each domain enter reset and leave it
struct ResetEdges {
  std::array<uint64_t, 8> entered{};
  std::array<uint64_t, 8> released{};
  std::array<int, 8> count{};
  int last = -1;
  std::function<void(int)> on_enter;
};

void watch_resets(Bench &b, ResetEdges &edges) {
  b.on_core_cycle = [&b, &edges] {
    for (int domain = 0; domain < 8; domain++) {
      bool up = b.domain_released(domain);
      bool was = edges.last < 0 ? up : ((edges.last >> domain) & 1);
      if (was && !up) {
        edges.entered[domain] = b.core_cycle;
        edges.count[domain]++;
        if (edges.on_enter) edges.on_enter(domain);
      }
      if (!was && up) edges.released[domain] = b.core_cycle;
    }
    edges.last = b.status;
  };
}

// One core cycle on the testbench's reset port. The port is driven at the
// edges, so the caller must have been resumed at one, which a test that has
// not yet waited is not.
Task pulse_reset(Bench &b, uint8_t mask) {
  b.reset_request = mask;
  co_await b.cycles(1);
  b.reset_request = 0;
}

// Wait for a domain to pass through a reset that was asked for.
Task through_reset(Bench &b, ResetEdges &edges, int domain, uint64_t since) {
  Femto limit = b.now() + 100 * fs_per_us;
  co_await b.until([&b, &edges, domain, since, limit] { return edges.released[domain] > since || b.now() > limit; });
  if (edges.released[domain] <= since)
    fail("the %s domain did not pass through a reset within 100 us of its request", domain_name(domain));
}

Task wait_released(Bench &b, int domain) {
  co_await b.until([&b, domain] { return b.domain_released(domain); });
}

// Compare the receive path counters with the host's counts.
Task compare_rx_counters(Bench &b, const char *when) {
  co_await b.until([&b] { return b.host->idle(); });
  co_await b.wait_time(5 * fs_per_us);
  std::string line;
  for (int k = 0; k < reg::rx_counter_count; k++) {
    uint32_t value = co_await b.debug_read(uint16_t(reg::rx_counters + k));
    uint32_t expected = uint32_t(b.host->counts[k]);
    line += (k ? ", " : "") + std::to_string(value);
    if (value != expected)
      fail("%s: %s (0x%04x) reads %u, the host's frames give %u", when, rx_counter_name(k), reg::rx_counters + k,
           value, expected);
  }
  note("receive path counters %s: %s", when, line.c_str());
}

// Problems of a sweep are gathered, so that every offset is run and
// reported before the test fails on the first.
struct Findings {
  std::vector<std::string> problems;
  void add(const char *format, ...) __attribute__((format(printf, 2, 3))) {
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    note("problem: %s", text);
    problems.push_back(text);
  }
  void report(const char *what) {
    if (problems.empty()) return;
    note("%zu problems in %s", problems.size(), what);
    fail("%s", problems.front().c_str());
  }
};

}  // namespace

// A tx reset from the testbench's reset port that releases around the write
// of a RESET with tx. The port's reset is timed from a run of each alone, so
// that it would be released the given number of core cycles after the
// decoder's write, and the RESET's response must still arrive, after tx has
// left its last reset.
Task cmd_tx_reset_race(Bench &b) {
  if (!commands_ready(b)) co_return;
  ResetEdges edges;
  watch_resets(b, edges);
  edges.on_enter = [&b](int domain) {
    if (domain == TX) b.ethernet->allow_sequence_restart = true;
  };

  // time the port's tx reset alone
  co_await b.cycles(1);
  uint64_t pulse = b.core_cycle;
  co_await pulse_reset(b, 1 << TX);
  co_await through_reset(b, edges, TX, pulse);
  if (failed()) co_return;
  uint64_t port_release = edges.released[TX] - pulse;
  note("tx reset from the reset port alone: in reset %llu and released %llu core cycles after its request",
       (unsigned long long)(edges.entered[TX] - pulse), (unsigned long long)port_release);
  co_await ask(b, command(b, opcode::ping), 0);

  // time the RESET's write from its frame's start
  Command reset = command(b, opcode::reset, 1u << TX);
  size_t frame = b.host->send(reset);
  b.host->frame(frame).status = 0;
  co_await b.until([&b, frame] { return b.host->frame(frame).start != 0; });
  uint64_t started = b.core_cycle;
  Response response = co_await b.host->wait(frame);
  uint64_t write = b.register_write_cycle[reg::domain_reset];
  uint64_t start_to_write = write - started;
  note("RESET of tx alone: DOMAIN_RESET written %llu core cycles after its frame started, tx released %llu "
       "cycles after the write, the response on the wire %s after the release",
       (unsigned long long)start_to_write, (unsigned long long)(edges.released[TX] - write),
       time_text(response.start - core_cycle_time(edges.released[TX])).c_str());
  if (failed()) co_return;

  // sweep the port's release from 3 cycles before the write to 9 after it
  Findings findings;
  std::map<int, int> reached;
  int lost = 0;
  for (int trial = 0, target = -3, tries = 0; target <= 9 && trial < 24; trial++) {
    co_await b.until([&b] { return b.host->idle() && b.domain_released(TX); });
    co_await b.wait_time(2 * fs_per_us);
    pulse = b.core_cycle;
    int tx_resets = edges.count[TX];
    co_await pulse_reset(b, 1 << TX);

    // start the frame so that the write lands target cycles before the release
    int64_t lead = int64_t(port_release) - int64_t(start_to_write) - target;
    reset = command(b, opcode::reset, 1u << TX);
    frame = b.host->send(reset, Expect::EITHER, Fault::NONE, std::nullopt,
                         core_cycle_time(pulse) + Femto(lead) * core_period - 10 * fs_per_ns);
    b.host->frame(frame).status = 0;
    b.host->frame(frame).timeout = 200 * fs_per_us;
    co_await b.until([&b, frame] { return b.host->frame(frame).start != 0; });
    response = co_await b.host->wait(frame);
    write = b.register_write_cycle[reg::domain_reset];
    int offset = int(int64_t(pulse + port_release) - int64_t(write));
    int resets = edges.count[TX] - tx_resets;
    reached[offset]++;
    note("offset %+d (aimed at %+d): the port's tx reset would be released %d cycles after the write, %d tx "
         "reset%s seen, last released %lld cycles after the write, response %s",
         offset, target, offset, resets, resets == 1 ? "" : "s",
         (long long)(int64_t(edges.released[TX]) - int64_t(write)),
         response.arrived ? ("on the wire " + time_text(response.start - core_cycle_time(edges.released[TX])) +
                             " after the release").c_str()
                          : "lost");
    if (!response.arrived) {
      lost++;
      findings.add("no response to the RESET with tx when the port's tx reset was released %d cycles after its write",
                   offset);
      b.host->counts[RX_RING_FULL]--;
      b.host->counts[RX_ACCEPTED]++;
    } else if (response.start < core_cycle_time(edges.released[TX])) {
      findings.add("the response to the RESET with tx left at %s, before tx was released at %s (offset %d)",
                   time_text(response.start).c_str(), time_text(core_cycle_time(edges.released[TX])).c_str(),
                   offset);
    }
    if (write <= pulse) findings.add("DOMAIN_RESET was written before the port's request (offset %d)", offset);
    if (offset == target || ++tries == 3) {
      target++;
      tries = 0;
    }

    // tx must send again after the trial
    co_await b.until([&b] { return b.domain_released(TX); });
    co_await ask(b, command(b, opcode::ping), 0);
  }

  // every offset from 0 to 6 must have been run
  std::string missing;
  for (int offset = 0; offset <= 6; offset++)
    if (!reached.count(offset)) missing += " " + std::to_string(offset);
  if (!missing.empty()) findings.add("the sweep never placed the port's release at offsets%s", missing.c_str());
  int trials = 0;
  for (auto &entry : reached) trials += entry.second;
  note("%d of %d RESET responses lost", lost, trials);
  findings.report("the tx reset sweep");
  if (!failed()) co_await compare_rx_counters(b, "after the tx resets");
  b.on_core_cycle = nullptr;
}

// A decoder take next to an rx reset from the testbench's reset port. Slot 0
// holds an answered PING and the WRITE under test goes to slot 1, so an
// answer built from slot 0 after the ring's counts are cleared shows as a
// second response to the PING. A command that the decoder took must be run
// and answered, and one that it did not take must be neither.
Task cmd_rx_reset_take(Bench &b) {
  if (!commands_ready(b)) co_return;
  ResetEdges edges;
  watch_resets(b, edges);
  edges.on_enter = [&b](int domain) {
    if (domain == RX) b.host->clear_counts(RX);
  };

  // time the port's rx reset alone, and start every trial from an empty ring
  co_await b.cycles(1);
  uint64_t pulse = b.core_cycle;
  co_await pulse_reset(b, 1 << RX);
  co_await through_reset(b, edges, RX, pulse);
  if (failed()) co_return;
  uint64_t enter_delay = edges.entered[RX] - pulse;
  note("rx reset from the reset port alone: seen in reset %llu core cycles after its request, released after %llu",
       (unsigned long long)enter_delay, (unsigned long long)(edges.released[RX] - pulse));

  // time the take from the frame's start, with the WRITE in slot 1
  co_await ask(b, command(b, opcode::ping), 0);
  size_t frame = b.host->send(command(b, opcode::write, reg::flush_us, 1, {999}));
  b.host->frame(frame).status = 0;
  co_await b.until([&b, frame] { return b.host->frame(frame).start != 0; });
  uint64_t started = b.core_cycle;
  uint64_t takes = ring.takes;
  co_await b.host->wait(frame);
  if (ring.takes != takes + 1 || ring.last_take_slot != 1)
    fail("%llu takes seen for the WRITE, the last of slot %u, expected one of slot 1",
         (unsigned long long)(ring.takes - takes), ring.last_take_slot);
  uint64_t start_to_take = ring.last_take - started;
  note("WRITE taken from slot 1 %llu core cycles after its frame started", (unsigned long long)start_to_take);
  if (failed()) co_return;

  // Sweep the cycle in which the bench first sees rx in reset, counted from
  // the take's cycle. At 2 the reset asserted at the edge that ends the take.
  Findings findings;
  std::map<int, int> reached;
  int not_taken = 0;
  int with_take = 0;
  for (int trial = 0, target = 0, tries = 0; target <= 5 && trial < 24; trial++) {
    co_await b.until([&b] { return b.host->idle() && b.domain_released(RX); });
    co_await b.wait_time(2 * fs_per_us);
    pulse = b.core_cycle;
    co_await pulse_reset(b, 1 << RX);
    co_await through_reset(b, edges, RX, pulse);
    co_await b.wait_time(1 * fs_per_us);

    // slot 0: a PING that is answered
    co_await ask(b, command(b, opcode::ping), 0);

    // slot 1: the WRITE under test, with the reset placed from its start
    uint32_t value = 1000 + uint32_t(trial);
    frame = b.host->send(command(b, opcode::write, reg::flush_us, 1, {value}), Expect::EITHER);
    b.host->frame(frame).status = 0;
    b.host->frame(frame).timeout = 40 * fs_per_us;
    co_await b.until([&b, frame] { return b.host->frame(frame).start != 0; });
    started = b.core_cycle;
    takes = ring.takes;
    uint64_t aim = started + start_to_take + uint64_t(target) - enter_delay;
    co_await b.until([&b, aim] { return b.core_cycle >= aim; });
    uint64_t reset_count = uint64_t(edges.count[RX]);
    co_await pulse_reset(b, 1 << RX);
    co_await b.until([&edges, reset_count] { return uint64_t(edges.count[RX]) > reset_count; });
    uint64_t in_reset = edges.entered[RX];
    Response response = co_await b.host->wait(frame);
    bool taken = ring.takes > takes;
    int offset = taken ? int(int64_t(in_reset) - int64_t(ring.last_take)) : -1;
    if (taken) {
      reached[offset]++;
      with_take++;
    } else {
      not_taken++;
    }
    if (taken && ring.last_take_slot != 1)
      findings.add("the WRITE was taken from slot %u, expected slot 1", ring.last_take_slot);

    // the counts that the reset cleared
    if (response.arrived) b.host->counts[RX_ACCEPTED]--;
    else b.host->counts[RX_RING_FULL]--;

    // run exactly when answered
    co_await wait_released(b, RX);
    co_await b.wait_time(1 * fs_per_us);
    Response read;
    co_await ask(b, command(b, opcode::read, reg::flush_us, 1), 0, &read);
    uint32_t flush = read.data.empty() ? 0 : read.data[0];
    bool run = flush == value;
    if (taken)
      note("rx reset seen %d cycles after the take (aimed at %d): WRITE %s, FLUSH_US %u", offset, target,
           response.arrived ? "answered" : "not answered", flush);
    else
      note("rx reset seen before any take (aimed at %d cycles after it): WRITE %s, FLUSH_US %u", target,
           response.arrived ? "answered" : "not answered", flush);
    if (taken && !response.arrived)
      findings.add("the WRITE taken %d cycles before rx was seen in reset got no response", offset);
    if (!taken && response.arrived) findings.add("the WRITE was answered although the decoder never took it");
    if (run != response.arrived)
      findings.add("FLUSH_US reads %u after the WRITE of %u, which was %s", flush, value,
                   response.arrived ? "answered" : "not answered");
    if ((taken ? offset == target : target < 2) || ++tries == 3) {
      target++;
      tries = 0;
    }
  }

  // the take in the cycle at whose end the reset asserted, and its neighbors
  std::string missing;
  for (int offset = 2; offset <= 4; offset++)
    if (!reached.count(offset)) missing += " " + std::to_string(offset);
  if (!missing.empty()) findings.add("the sweep never saw rx in reset at%s cycles after a take", missing.c_str());
  if (!not_taken) findings.add("the sweep never placed the reset ahead of the take");
  note("%d trials with a take, %d with the reset ahead of it", with_take, not_taken);
  findings.report("the rx reset sweep");
  if (!failed()) co_await compare_rx_counters(b, "after the rx resets");
  b.on_core_cycle = nullptr;
}

}  // namespace tb
