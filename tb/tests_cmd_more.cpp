// Command path tests around resets

#include <map>
#include <optional>

#include "steps.h"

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

// Send a resend of an answered frame, which must get its kept response.
size_t send_resend(Bench &b, Command c, size_t original, std::optional<Endpoint> source = std::nullopt) {
  size_t number = b.host->send(c, Expect::RESPONSE, Fault::NONE, source);
  b.host->frame(number).resend_of = original;
  b.host->frame(number).status = b.host->frame(original).response.status;
  return number;
}

Command numbered(Command c, uint16_t sequence) {
  c.sequence = sequence;
  return c;
}

Task compare_resent(Bench &b, const char *when) {
  uint32_t resent = co_await b.debug_read(uint16_t(reg::rx_counters + reg::rx_counter_count));
  note("responses resent (0x061A) %s: %u, the host's frames give %llu", when, resent,
       (unsigned long long)b.host->resent);
  if (resent != b.host->resent)
    fail("%s: responses resent (0x061A) reads %u, the host's frames give %llu", when, resent,
         (unsigned long long)b.host->resent);
}

}  // namespace

// A tx reset from the testbench's reset port that releases around the write
// of a RESET with tx. The port's reset is timed from a run of each alone, so
// that it would be released the given number of core cycles after the
// decoder's write, and the RESET's response must still arrive, after tx has
// left its last reset.
Task cmd_tx_reset_race(Bench &b) {
  if (!need_commands(b)) co_return;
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
  co_await ask(b, command_of(b, opcode::ping), 0);

  // time the RESET's write from its frame's start
  Command reset = command_of(b, opcode::reset, 1u << TX);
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
    reset = command_of(b, opcode::reset, 1u << TX);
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
    co_await ask(b, command_of(b, opcode::ping), 0);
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
  if (!failed()) co_await check_rx_counters(b, "after the tx resets");
  b.on_core_cycle = nullptr;
}

// A decoder take next to an rx reset from the testbench's reset port. Slot 0
// holds an answered PING and the WRITE under test goes to slot 1, so an
// answer built from slot 0 after the ring's counts are cleared shows as a
// second response to the PING. A command that the decoder took must be run
// and answered, and one that it did not take must be neither.
Task cmd_rx_reset_take(Bench &b) {
  if (!need_commands(b)) co_return;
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
  co_await ask(b, command_of(b, opcode::ping), 0);
  size_t frame = b.host->send(command_of(b, opcode::write, reg::flush_us, 1, {999}));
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
    co_await ask(b, command_of(b, opcode::ping), 0);

    // slot 1: the WRITE under test, with the reset placed from its start
    uint32_t value = 1000 + uint32_t(trial);
    frame = b.host->send(command_of(b, opcode::write, reg::flush_us, 1, {value}), Expect::EITHER);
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
    co_await ask(b, command_of(b, opcode::read, reg::flush_us, 1), 0, &read);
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
  if (!failed()) co_await check_rx_counters(b, "after the rx resets");
  b.on_core_cycle = nullptr;
}

// Five sources against the four entries of the resend table. A resend does
// not renew its entry, so the fifth source replaces the first, whose resend
// then runs. The source is the IPv4 address and UDP port alone.
Task cmd_resend_sources(Bench &b) {
  if (!need_commands(b)) co_return;
  co_await b.cycles(1);
  std::vector<Endpoint> sources;
  for (int i = 0; i < 5; i++)
    sources.push_back(Endpoint{0x025500000010ull + uint64_t(i), 0xc0a80a20u + uint32_t(i), uint16_t(0xd100 + i)});
  std::vector<size_t> firsts;
  const uint16_t flush_address = reg::flush_us;
  auto write_from = [&b](int source, uint32_t value, const std::vector<Endpoint> &list) {
    size_t number = b.host->send(numbered(command_of(b, opcode::write, reg::flush_us, 1, {value}), 50), Expect::RESPONSE,
                                 Fault::NONE, list[size_t(source)]);
    b.host->frame(number).status = 0;
    return number;
  };
  auto expect_flush = [&b](uint32_t value, const char *after) -> Task {
    uint32_t flush = co_await b.debug_read(reg::flush_us);
    note("FLUSH_US %u after %s", flush, after);
    if (flush != value) fail("FLUSH_US reads %u after %s, expected %u", flush, after, value);
  };

  // sources 0 to 3 fill the table
  for (int i = 0; i < 4; i++) {
    firsts.push_back(write_from(i, 100 + uint32_t(i), sources));
    co_await b.host->wait(firsts.back());
  }
  co_await expect_flush(103, "WRITEs number 50 from sources 0 to 3");

  // a resend from source 0 with other data and another MAC: kept, not renewed
  uint64_t written = b.register_write_cycle[flush_address];
  Endpoint moved = sources[0];
  moved.mac = 0x0255000000ffull;
  co_await b.host->wait(send_resend(b, numbered(command_of(b, opcode::write, reg::flush_us, 1, {900}), 50), firsts[0], moved));
  if (b.register_write_cycle[flush_address] != written) fail("the resend from source 0 wrote FLUSH_US");
  co_await expect_flush(103, "a resend from source 0 with data 900 and another MAC");

  // source 4 replaces source 0, so source 0 runs again and replaces source 1
  size_t fifth = write_from(4, 104, sources);
  co_await b.host->wait(fifth);
  size_t rerun = write_from(0, 901, sources);
  co_await b.host->wait(rerun);
  co_await expect_flush(901, "source 4's WRITE and a resend from source 0, replaced by it");
  co_await b.host->wait(send_resend(b, numbered(command_of(b, opcode::write, reg::flush_us, 1, {902}), 50), firsts[2],
                                    sources[2]));
  co_await expect_flush(901, "a resend from source 2, still kept");
  size_t second = write_from(1, 903, sources);
  co_await b.host->wait(second);
  co_await expect_flush(903, "a resend from source 1, replaced by source 0");

  // the same address from another port is another source
  Endpoint port = sources[3];
  port.port++;
  size_t other_port = b.host->send(numbered(command_of(b, opcode::write, reg::flush_us, 1, {904}), 50), Expect::RESPONSE,
                                   Fault::NONE, port);
  b.host->frame(other_port).status = 0;
  co_await b.host->wait(other_port);
  co_await expect_flush(904, "number 50 from source 3's address and another port");

  // A payload under 12 bytes is refused and never kept, so the full command
  // with its number runs.
  Endpoint short_source{0x025500000020ull, 0xc0a80a30, 0xd200};
  Command short_ping;
  short_ping.payload = std::vector<uint8_t>{opcode::ping, 0, 0x12, 0x34};
  for (int i = 0; i < 2; i++) {
    size_t number = b.host->send(short_ping, Expect::RESPONSE, Fault::NONE, short_source);
    b.host->frame(number).status = 0x03;
    co_await b.host->wait(number);
  }
  size_t full = b.host->send(numbered(command_of(b, opcode::write, reg::flush_us, 1, {905}), 0x1234), Expect::RESPONSE,
                             Fault::NONE, short_source);
  b.host->frame(full).status = 0;
  co_await b.host->wait(full);
  co_await expect_flush(905, "two 4-byte payloads numbered 0x1234 and a WRITE with that number");

  co_await check_rx_counters(b, "after the resends");
  co_await compare_resent(b, "after the resends");
}

// Resends of COMMIT and RESET make no register access and reset nothing, and
// the table survives a core reset. Each reset is watched at the bench's
// status bits.
Task cmd_resend_reset(Bench &b) {
  if (!need_commands(b)) co_return;
  co_await b.cycles(1);
  ResetEdges edges;
  watch_resets(b, edges);
  edges.on_enter = [&b](int domain) {
    if (domain == RX) b.host->clear_counts(RX);
    if (domain == CORE) b.host->clear_counts(CORE);
    if (domain == TX || domain == CORE) b.ethernet->allow_sequence_restart = true;
  };
  const uint16_t commit_address = uint16_t(reg::head_block(3) + reg::commit);

  // COMMIT of a lost head, then its resend
  size_t commit = b.host->send(command_of(b, opcode::commit, 3));
  b.host->frame(commit).status = 0x01;
  co_await b.host->wait(commit);
  uint64_t written = b.register_write_cycle[commit_address];
  Command again = b.host->frame(commit).command;
  co_await b.host->wait(send_resend(b, again, commit));
  note("COMMIT of lost head 3 written in core cycle %llu, its resend answered 0x%02x",
       (unsigned long long)written, b.host->frame(commit).response.status);
  if (b.register_write_cycle[commit_address] != written)
    fail("the resend of the COMMIT of head 3 wrote COMMIT again in core cycle %llu",
         (unsigned long long)b.register_write_cycle[commit_address]);

  // RESET of rx and of tx, each resent once its reset is over
  for (int domain : {RX, TX}) {
    size_t reset = b.host->send(command_of(b, opcode::reset, 1u << domain));
    b.host->frame(reset).status = 0;
    int before = edges.count[domain];
    co_await b.host->wait(reset);
    co_await b.until([&b, &edges, domain, before] { return edges.count[domain] > before && b.domain_released(domain); });
    co_await b.wait_time(2 * fs_per_us);
    uint64_t reset_written = b.register_write_cycle[reg::domain_reset];
    before = edges.count[domain];
    co_await b.host->wait(send_resend(b, b.host->frame(reset).command, reset));
    co_await b.wait_time(30 * fs_per_us);
    note("RESET of %s run once, its resend answered, %d %s resets since the resend", domain_name(domain),
         edges.count[domain] - before, domain_name(domain));
    if (edges.count[domain] != before) fail("the resend of the RESET of %s reset %s again", domain_name(domain), domain_name(domain));
    if (b.register_write_cycle[reg::domain_reset] != reset_written)
      fail("the resend of the RESET of %s wrote DOMAIN_RESET", domain_name(domain));
  }

  // a core reset between a command and its resend, from a second source too
  Endpoint other{0x0255aa00bb02ull, 0xc0a80a64, 0xd001};
  size_t ping = b.host->send(command_of(b, opcode::ping), Expect::RESPONSE, Fault::NONE, other);
  b.host->frame(ping).status = 0;
  co_await b.host->wait(ping);
  size_t reset = b.host->send(command_of(b, opcode::reset, 1u << CORE));
  b.host->frame(reset).status = 0;
  b.host->frame(reset).count_response = false;
  int cores = edges.count[CORE];
  co_await b.host->wait(reset);
  co_await b.until([&b, &edges, cores] { return edges.count[CORE] > cores && b.domain_released(CORE); });
  co_await b.wait_time(2 * fs_per_us);
  cores = edges.count[CORE];
  co_await b.host->wait(send_resend(b, b.host->frame(reset).command, reset));
  co_await b.host->wait(send_resend(b, b.host->frame(ping).command, ping, other));
  co_await b.wait_time(30 * fs_per_us);
  note("RESET of core run once, its resend and the second source's PING answered from the table after the reset, "
       "%d core resets since", edges.count[CORE] - cores);
  if (edges.count[CORE] != cores) fail("the resend of the RESET of core reset the core again");

  co_await check_rx_counters(b, "after the resends around resets");
  co_await compare_resent(b, "after the resends around resets");
  b.on_core_cycle = nullptr;
}

namespace {

constexpr uint16_t counter_read_status = 0x0007;

// Counter reads judged by the registers page. A read ends answered, with
// the count, or given up at 34 cycles with the counter's last answer since
// the core reset or zero, and COUNTER_READ_STATUS tells which.
struct CounterReads {
  Bench &b;
  Findings &findings;
  std::map<uint16_t, uint32_t> stored;

  Task read(uint16_t address, std::optional<uint32_t> count, bool may_give_up, const char *when,
            TimedRead *out = nullptr) {
    TimedRead read;
    co_await timed_read(b, address, &read);
    uint32_t status = co_await b.debug_read(counter_read_status);
    judge(address, read, status, count, may_give_up, when);
    if (out) *out = read;
  }

  // With no count given, any value answered is taken.
  Task read_running(uint16_t address, const char *when, uint32_t *value) {
    TimedRead read;
    co_await timed_read(b, address, &read);
    uint32_t status = co_await b.debug_read(counter_read_status);
    judge(address, read, status, read.value, false, when);
    *value = read.value;
  }

  // A read whose domain was reset before its request left the core cannot
  // be answered, so it must be given up.
  void judge(uint16_t address, const TimedRead &read, uint32_t status, std::optional<uint32_t> count,
             bool may_give_up, const char *when, bool must_give_up = false) {
    auto kept = stored.find(address);
    bool given_up = read.latency == 34;
    note("0x%04x %s: %u after %llu cycles, COUNTER_READ_STATUS %u", address, when, read.value,
         (unsigned long long)read.latency, status);
    if (must_give_up && !given_up) {
      findings.add("0x%04x %s was answered after %llu cycles with %u and COUNTER_READ_STATUS %u, but its domain "
                   "was reset before the request left the core", address, when, (unsigned long long)read.latency,
                   read.value, status);
      return;
    }
    if (given_up && may_give_up) {
      uint32_t expected = kept == stored.end() ? 0 : kept->second;
      uint32_t expected_status = kept == stored.end() ? 3 : 1;
      if (read.value != expected || status != expected_status)
        findings.add("0x%04x %s was given up and reads %u with COUNTER_READ_STATUS %u, its last answer since the "
                     "core reset gives %u and %u", address, when, read.value, status, expected, expected_status);
      return;
    }
    if (given_up || read.latency > 34) {
      findings.add("0x%04x %s took %llu cycles%s", address, when, (unsigned long long)read.latency,
                   may_give_up ? "" : " with its domain running");
      return;
    }
    if (!count) {
      findings.add("0x%04x %s was answered after %llu cycles with %u, but its domain was in reset", address, when,
                   (unsigned long long)read.latency, read.value);
      return;
    }
    if (read.value != *count || status != 0)
      findings.add("0x%04x %s was answered after %llu cycles with %u and COUNTER_READ_STATUS %u, the count is %u",
                   address, when, (unsigned long long)read.latency, read.value, status, *count);
    stored[address] = read.value;
  }
};

// Play the words of one head from a scene for a while, with no check of
// what the gate makes of them, so that its receiver has counts to read.
Femto play_head_words(Bench &b, int head, Femto length) {
  pg::SceneReader reader(b.options.scene_dir + "/tb_long.scene");
  const pg::SceneHead &setup = reader.header().head[head];
  HeadLink &link = b.heads[size_t(head)];
  link.period = setup.period_fs;
  Femto start = b.now() + 10 * fs_per_us;
  link.queue_clock(start - 300 * link.period, true);
  pg::SceneEvent event;
  Femto last = start;
  int words = 0;
  while (reader.next(event)) {
    if (event.head != head || event.kind != pg::EventKind::WORD) continue;
    Femto time = start + Femto(event.time_ps) * 1000 - Femto(setup.start_ps) * 1000;
    if (time > start + length) break;
    link.queue_word(time - link.period / 2, event.word, event.mark);
    last = time + pg::word_cycles * link.period;
    words++;
  }
  note("head %d plays %d words of tb_long from %s to %s, and its clock keeps running", head, words,
       time_text(start).c_str(), time_text(last).c_str());
  return last;
}

}  // namespace

// Counter reads that meet a reset of their own domain. The fourth counter
// request after the power-up carries tag 0, which a receiver that has just
// been reset also shows, so the first read placed on a reset is of counter 0
// on its fourth request.
Task cmd_counter_reset_reads(Bench &b) {
  if (!need_commands(b)) co_return;
  co_await b.cycles(1);
  ResetEdges edges;
  watch_resets(b, edges);
  edges.on_enter = [&b](int domain) {
    if (domain == RX) b.host->clear_counts(RX);
  };
  Findings findings;
  CounterReads counters{b, findings, {}};
  const uint16_t frames = reg::rx_counters;
  auto count = [&b](int counter) { return uint32_t(b.host->counts[size_t(counter)]); };

  // three rx counter requests with rx running
  co_await ask(b, command_of(b, opcode::ping), 0);
  co_await b.until([&b] { return b.host->idle(); });
  for (int counter : {RX_FCS_ERRORS, RX_IGNORED, RX_FRAMES})
    co_await counters.read(uint16_t(frames + counter), count(counter), false, "with rx running");

  // A READ by command of counter 0, with rx reset from the port as the
  // decoder's request is accepted, so COUNTER_READ_STATUS tells its outcome.
  uint64_t takes = ring.takes;
  size_t frame = b.host->send(command_of(b, opcode::read, frames, 1));
  b.host->frame(frame).status = 0;
  co_await b.until([&takes] { return ring.takes > takes; });
  uint64_t first_word = ring.last_take + 19;
  co_await b.until([&b, first_word] { return b.core_cycle >= first_word; });
  uint64_t pulse = b.core_cycle;
  co_await pulse_reset(b, 1 << RX);
  Response response = co_await b.host->wait(frame);
  uint32_t status = co_await b.debug_read(counter_read_status);
  note("READ of 0x0610 by command, rx reset from the port in the cycle of its request: %u, COUNTER_READ_STATUS %u",
       response.data.empty() ? 0 : response.data[0], status);
  for (size_t word = 0; word < 1 && response.arrived; word++) {
    uint16_t address = uint16_t(frames + word);
    uint32_t expected = counters.stored.count(address) ? counters.stored[address] : 0;
    if (response.data.size() <= word || response.data[word] != expected)
      findings.add("0x%04x read by command while rx was in reset gives %u, its last answer was %u", address,
                   response.data.size() > word ? response.data[word] : 0, expected);
  }
  if (status != 1) findings.add("COUNTER_READ_STATUS reads %u after the READ that met the rx reset, not 1", status);
  co_await through_reset(b, edges, RX, pulse);
  co_await b.wait_time(1 * fs_per_us);

  // the first read after the reset gives the count since it
  co_await ask(b, command_of(b, opcode::ping), 0);
  co_await b.until([&b] { return b.host->idle(); });
  co_await counters.read(frames, count(RX_FRAMES), false, "after the rx reset");

  // Debug port reads of counter 0 with the rx reset from the port from two
  // cycles before the read to three after it.
  int gave_up = 0;
  for (int offset : {0, 1, 2, 3, -1, -2}) {
    co_await ask(b, command_of(b, opcode::ping), 0);
    co_await b.until([&b] { return b.host->idle(); });
    co_await counters.read(frames, count(RX_FRAMES), false, "before the reset");
    uint32_t before = count(RX_FRAMES);
    pulse = b.core_cycle;
    if (offset < 0) {
      co_await pulse_reset(b, 1 << RX);
      co_await b.cycles(uint64_t(-offset) - 1);
    }
    TimedRead read;
    Task reader = timed_read(b, frames, &read);
    reader.start();
    if (offset >= 0) {
      co_await b.cycles(uint64_t(offset) + 1);
      co_await pulse_reset(b, 1 << RX);
    }
    co_await b.until([&reader] { return reader.done(); });
    status = co_await b.debug_read(counter_read_status);
    char when[80];
    std::snprintf(when, sizeof when, "with the rx reset requested %+d cycles from the read", offset);
    counters.judge(frames, read, status, before, true, when, offset <= 0);
    if (read.latency == 34) gave_up++;
    co_await through_reset(b, edges, RX, pulse);
    co_await b.wait_time(1 * fs_per_us);
  }
  if (!gave_up) findings.add("no rx counter read met the rx reset");

  // head 1's counters, with its words played and its clock left running
  Femto played = play_head_words(b, 1, 40 * fs_per_us);
  co_await b.until([&b, played] { return b.now() > played + 2 * fs_per_us; });
  const uint16_t good = reg::head_counter(1, 0);
  std::array<uint32_t, 3> head_counts{};
  for (int k : {1, 2, 0})
    co_await counters.read_running(reg::head_counter(1, k), "with head 1 running", &head_counts[size_t(k)]);
  if (!head_counts[0]) findings.add("head 1 counted no good words of the scene");
  note("head 1 counts %u good words, %u CRC and %u framing errors", head_counts[0], head_counts[1], head_counts[2]);

  // Head 1 reset from the port as its counter 0 is read. The first read is
  // head 1's fourth request. Each later one reads counter 1, after three
  // words with a bad CRC and a read before the reset.
  gave_up = 0;
  for (int offset : {0, 1, 2, -1}) {
    uint16_t address = offset == 0 ? good : reg::head_counter(1, 1);
    uint32_t before = head_counts[0];
    if (offset != 0) {
      queue_bad_words(b, b.heads[1], 3, b.now() + 200 * fs_per_ns, 99);
      co_await b.wait_time(2 * fs_per_us);
      co_await counters.read_running(address, "before the head 1 reset", &before);
    }
    pulse = b.core_cycle;
    if (offset < 0) {
      co_await pulse_reset(b, 1 << (HEAD0 + 1));
      co_await b.cycles(uint64_t(-offset) - 1);
    }
    TimedRead read;
    Task reader = timed_read(b, address, &read);
    reader.start();
    if (offset >= 0) {
      co_await b.cycles(uint64_t(offset) + 1);
      co_await pulse_reset(b, 1 << (HEAD0 + 1));
    }
    co_await b.until([&reader] { return reader.done(); });
    status = co_await b.debug_read(counter_read_status);
    char when[80];
    std::snprintf(when, sizeof when, "with the head 1 reset requested %+d cycles from the read", offset);
    counters.judge(address, read, status, before, true, when, offset <= 0);
    if (read.latency == 34) gave_up++;
    co_await through_reset(b, edges, HEAD0 + 1, pulse);
    co_await b.wait_time(1 * fs_per_us);
    co_await counters.read(address, 0, false, "after the head 1 reset, with no word since");
  }
  if (!gave_up) findings.add("no head 1 counter read met the head 1 reset");

  // a READ by command queued behind a RESET of head 1 by command, with
  // counter 1's last answer nonzero
  uint32_t errors = 0;
  queue_bad_words(b, b.heads[1], 3, b.now() + 200 * fs_per_ns, 99);
  co_await b.wait_time(2 * fs_per_us);
  co_await counters.read_running(reg::head_counter(1, 1), "before the RESET of head 1", &errors);
  int resets = edges.count[HEAD0 + 1];
  size_t reset = b.host->send(command_of(b, opcode::reset, 1u << (HEAD0 + 1)));
  b.host->frame(reset).status = 0;
  frame = b.host->send(command_of(b, opcode::read, good, 2));
  b.host->frame(frame).status = 0;
  response = co_await b.host->wait(frame);
  status = co_await b.debug_read(counter_read_status);
  note("READ of head 1's counters 0 and 1 by command behind a RESET of head 1: %u and %u, COUNTER_READ_STATUS %u, "
       "%d head 1 resets", response.data.size() > 0 ? response.data[0] : 0,
       response.data.size() > 1 ? response.data[1] : 0, status, edges.count[HEAD0 + 1] - resets);
  if (edges.count[HEAD0 + 1] == resets) findings.add("the RESET of head 1 by command reset nothing");
  for (size_t word = 0; word < 2 && response.arrived; word++) {
    uint16_t address = uint16_t(good + word);
    uint32_t expected = counters.stored.count(address) ? counters.stored[address] : 0;
    if (response.data.size() <= word || response.data[word] != expected)
      findings.add("0x%04x read by command while head 1 was in reset gives %u, its last answer was %u", address,
                   response.data.size() > word ? response.data[word] : 0, expected);
  }
  if (status != 1) findings.add("COUNTER_READ_STATUS reads %u after the READ that met the head 1 reset, not 1", status);

  findings.report("the counter reads");
  if (!failed()) co_await check_rx_counters(b, "after the counter reads");
  b.on_core_cycle = nullptr;
}

// A head request left pending across a core reset. Head 1's clock stops as
// it takes a read of counter 0, the core is reset, and the clock restarts
// just after the first request of the new core, a read of counter 1 under
// the same tag. The pending answer is stale, and the read must give counter
// 1's count, which three bad words since its last read have moved, or be
// given up with zero, because the core reset cleared its stored answer.
Task cmd_counter_stale(Bench &b) {
  if (!need_commands(b)) co_return;
  co_await b.cycles(1);
  ResetEdges edges;
  watch_resets(b, edges);
  edges.on_enter = [&b](int domain) {
    if (domain != CORE) return;
    b.host->clear_counts(CORE);
    b.ethernet->allow_sequence_restart = true;
  };
  Findings findings;
  CounterReads counters{b, findings, {}};
  HeadLink &link = b.heads[1];
  const uint16_t good = reg::head_counter(1, 0);
  const uint16_t crc = reg::head_counter(1, 1);

  // A nonzero count of counter 1 in the register block's block RAM, which a
  // core reset leaves and must not be returned after it.
  Femto played = play_head_words(b, 1, 20 * fs_per_us);
  co_await b.until([&b, played] { return b.now() > played + 2 * fs_per_us; });
  queue_bad_words(b, link, 3, b.now() + 200 * fs_per_ns, 99);
  co_await b.wait_time(2 * fs_per_us);
  uint32_t crc_count = 0;
  co_await counters.read_running(crc, "with head 1 running", &crc_count);
  if (!crc_count) findings.add("head 1 counted none of the three words with a bad CRC");

  int pending_reads = 0;
  for (int step = 0; step <= 12; step++) {
    Femto stop_delay = 20 * fs_per_ns + Femto(step) * 10 * fs_per_ns;

    // a core reset, so that the next request is the first after one
    uint64_t pulse = b.core_cycle;
    co_await pulse_reset(b, 1 << CORE);
    co_await through_reset(b, edges, CORE, pulse);
    co_await b.wait_time(2 * fs_per_us);
    counters.stored.clear();
    queue_bad_words(b, link, 3, b.now() + 200 * fs_per_ns, 100 + uint32_t(step));
    co_await b.wait_time(2 * fs_per_us);
    crc_count += 3;

    // read counter 0 and stop the clock stop_delay after the acceptance edge
    TimedRead pending;
    Task reader = timed_read(b, good, &pending);
    reader.start();
    link.queue_clock(core_cycle_time(b.core_cycle + 1) + stop_delay, false);
    co_await b.until([&reader] { return reader.done(); });
    note("head 1's clock stopped %s after a read of 0x0408, which %s", time_text(stop_delay).c_str(),
         pending.latency == 34 ? "was given up" : "was answered");
    if (pending.latency == 34) pending_reads++;

    // the core reset, then the first read after it, with the clock restarted
    pulse = b.core_cycle;
    co_await pulse_reset(b, 1 << CORE);
    co_await through_reset(b, edges, CORE, pulse);
    co_await b.wait_time(2 * fs_per_us);
    TimedRead read;
    Task first = timed_read(b, crc, &read);
    first.start();
    link.queue_clock(core_cycle_time(b.core_cycle + 2), true);
    co_await b.until([&first] { return first.done(); });
    uint32_t status = co_await b.debug_read(counter_read_status);
    char when[96];
    std::snprintf(when, sizeof when, "after the core reset, clock stopped %s after the read before",
                  time_text(stop_delay).c_str());
    counters.judge(crc, read, status, crc_count, true, when);
    co_await b.wait_time(2 * fs_per_us);
  }
  note("%d of 13 reads of counter 0 were left to the stopped clock", pending_reads);
  if (!pending_reads || pending_reads == 13)
    findings.add("%d of 13 reads of counter 0 were left to the stopped clock, so the sweep missed an edge",
                 pending_reads);
  findings.report("the reads after core resets");
  if (!failed()) co_await check_rx_counters(b, "after the core resets");
  b.on_core_cycle = nullptr;
}

}  // namespace tb
