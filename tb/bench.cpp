// Bench state and DPI entry points

#include <cstdarg>
#include <cstdio>
#include <cstring>

#include "checks.h"
#include "svdpi.h"
#include "verilated.h"

namespace tb {

namespace {

std::string first_failure;
int failures = 0;

constexpr uint64_t edge_ring = 1 << 16;
std::vector<Femto> edge_times(edge_ring);

}  // namespace

const char *domain_name(int domain) {
  static const char *names[8] = {"core", "sram", "tx", "rx", "head 0", "head 1", "head 2", "head 3"};
  return names[domain & 7];
}

std::string time_text(Femto time) {
  char text[40];
  if (time >= fs_per_ms)
    std::snprintf(text, sizeof text, "%.6f ms", double(time) / double(fs_per_ms));
  else if (time >= fs_per_us)
    std::snprintf(text, sizeof text, "%.3f us", double(time) / double(fs_per_us));
  else
    std::snprintf(text, sizeof text, "%.3f ns", double(time) / double(fs_per_ns));
  return text;
}

void note(const char *format, ...) {
  char text[1024];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("[%12.6f ms] %s\n", double(bench().now()) / double(fs_per_ms), text);
  std::fflush(stdout);
}

void fail(const char *format, ...) {
  char text[2048];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  failures++;
  if (failures == 1) first_failure = text;
  if (failures <= 10) {
    std::printf("[%12.6f ms] MISMATCH: %s\n", double(bench().now()) / double(fs_per_ms), text);
    std::fflush(stdout);
  }
  bench().finished = true;
}

bool failed() { return failures > 0; }

const std::string &failure_text() { return first_failure; }

Bench &bench() {
  static Bench instance;
  return instance;
}

Bench::Bench() {
  for (int head = 0; head < 4; head++) heads[head].head = head;
}

Bench::~Bench() = default;

Femto Bench::now() const { return Verilated::threadContextp()->time(); }

void Bench::submit(const BusRequest &request) {
  if (by_command && host) host->register_access(request);
  else bus_queue.push_back(request);
}

Bench::Until Bench::cycles(uint64_t count) {
  uint64_t target = core_cycle + count;
  return until([this, target] { return core_cycle >= target; });
}

Bench::Until Bench::wait_time(Femto duration) {
  Femto target = now() + duration;
  return until([this, target] { return now() >= target; });
}

Femto Bench::sram_phase(Femto time) const {
  if (sram_period == 0 || time < sram_edge_time) return 0;
  Femto phase = (time - sram_edge_time) % sram_period;

  // an SRAM edge at the same femtosecond may not have been timed yet
  if (sram_period - phase < 1000) phase = 0;
  return phase;
}

Femto core_cycle_time(uint64_t cycle) {
  Bench &b = bench();
  if (cycle <= b.core_cycle && b.core_cycle - cycle < edge_ring) return edge_times[cycle % edge_ring];
  int64_t delta = int64_t(cycle) - int64_t(b.core_cycle);
  return Femto(int64_t(b.core_edge_time) + delta * 20 * int64_t(fs_per_ns));
}

void Bench::core_edge(bool reg_ready, bool reg_rvalid, uint32_t reg_rdata, bool obs_valid,
                      const pg::TokenBits &token_bits, int status_bits, bool &reg_valid, bool &reg_write,
                      uint16_t &reg_addr, uint32_t &reg_wdata, uint8_t &reset_bits, int &control) {
  core_cycle++;
  core_edge_time = now();
  edge_times[core_cycle % edge_ring] = core_edge_time;
  status_before = status;
  status = status_bits;
  bool in_reset = core_in_reset();

  // register bus
  if (bus_state == BusState::REQUEST && reg_ready) {
    if (in_reset) fail("register port accepted a transfer while the core was in reset");
    bus_state = BusState::ANSWER;
    bus_started = core_cycle;
    bus_accepted = core_cycle;
  } else if (bus_state == BusState::ANSWER && reg_rvalid) {
    if (bus_current.result) *bus_current.result = reg_rdata;
    bus_state = BusState::IDLE;
    waiters.push_back({[] { return true; }, bus_current.waiter});
  } else if (reg_rvalid) {
    fail("register port answered with no request outstanding");
  }
  if (bus_state == BusState::REQUEST && core_cycle - bus_started > 20000 && !core_in_reset())
    fail("register port never accepted the %s of 0x%04x", bus_current.write ? "write" : "read", bus_current.address);
  if (bus_state == BusState::ANSWER && core_cycle - bus_started > 2000)
    fail("register port never answered the %s of 0x%04x", bus_current.write ? "write" : "read", bus_current.address);

  // play back the tokens of the RTL run at the edges where it saw them
  pg::TokenBits observed = token_bits;
  if (netlist_run) {
    obs_valid = false;
    if (!token_replay.empty() && token_replay.front().time <= core_edge_time) {
      const RecordedToken &next = token_replay.front();
      if (next.time != core_edge_time || next.cycle != core_cycle)
        fail("recorded token of core cycle %llu at %s does not fall on core cycle %llu at %s",
             (unsigned long long)next.cycle, time_text(next.time).c_str(), (unsigned long long)core_cycle,
             time_text(core_edge_time).c_str());
      observed = next.bits;
      obs_valid = true;
      token_replay.pop_front();
      tokens_replayed++;
    }
  }

  // observed token
  if (obs_valid && token_record)
    std::fprintf(token_record, "%llu %llu %s\n", (unsigned long long)core_edge_time,
                 (unsigned long long)core_cycle, observed.hex().c_str());
  if (obs_valid) {
    const pg::TokenBits &token_bits = observed;
    if (token_bits.field(129, 129) != 0) fail("token spare bit set: %s", token_bits.hex().c_str());
    bool refused = token_bits.field(128, 128) != 0;
    pg::LaneToken token = pg::unpack_token(token_bits);
    if (refused && token.kind != pg::TokenKind::SHOT)
      fail("refused flag on a token that is not a SHOT: %s", token_bits.hex().c_str());
    if (front) front->token(token, core_edge_time, core_cycle, refused);
    if (gate) gate->token(token, refused);
    if (on_token) on_token(token, refused);
  }
  if (front) front->tick(core_edge_time);
  if (host) host->tick();
  if (on_core_cycle) on_core_cycle();

  // resume tests whose wait is over
  for (size_t i = 0; i < waiters.size();) {
    if (waiters[i].ready()) {
      auto handle = waiters[i].handle;
      waiters.erase(waiters.begin() + long(i));
      handle.resume();
      i = 0;
    } else {
      i++;
    }
  }

  // start the next register access
  if (netlist_run && !bus_queue.empty()) {
    fail("register access to 0x%04x in the netlist run, whose image has no register port",
         bus_queue.front().address);
    bus_queue.clear();
  }
  if (bus_state == BusState::IDLE && !bus_queue.empty()) {
    bus_current = bus_queue.front();
    bus_queue.pop_front();
    bus_state = BusState::REQUEST;
    bus_started = core_cycle;
  }
  reg_valid = bus_state == BusState::REQUEST;
  reg_write = bus_current.write;
  reg_addr = bus_current.address;
  reg_wdata = bus_current.data;
  reset_bits = reset_request;
  control = (reset_pin ? 1 : 0) | (stall_lanes ? 2 : 0) | (int(stall_mask) << 8) | (int(port_down_mask) << 16) |
            (trace_fifo_reset ? 1 << 24 : 0);
}

// Read a token recording, one token a line: time in fs, core cycle and the
// token in hex, most significant digit first.
bool Bench::load_replay(const std::string &path) {
  FILE *file = std::fopen(path.c_str(), "r");
  if (!file) {
    fail("cannot read the token recording %s", path.c_str());
    return false;
  }
  char line[256];
  int number = 0;
  while (std::fgets(line, sizeof line, file)) {
    number++;
    unsigned long long time = 0, cycle = 0;
    char hex[64] = {0};
    std::optional<pg::TokenBits> bits;
    if (std::sscanf(line, "%llu %llu %63s", &time, &cycle, hex) == 3) bits = pg::TokenBits::from_hex(hex);
    if (!bits) {
      fail("line %d of %s is not a recorded token: %s", number, path.c_str(), line);
      std::fclose(file);
      return false;
    }
    token_replay.push_back(RecordedToken{time, cycle, *bits});
  }
  std::fclose(file);
  if (token_replay.empty()) {
    fail("the token recording %s holds no token", path.c_str());
    return false;
  }
  return true;
}

}  // namespace tb

using tb::bench;

extern "C" long long tb_osc_period_fs() { return (long long)bench().osc_period; }

extern "C" void tb_core_edge(svBit reg_ready, svBit reg_rvalid, const svBitVecVal *reg_rdata, svBit obs_valid,
                             const svBitVecVal *obs_token, int status, int register_taken, svBit *reg_valid,
                             svBit *reg_write, svBitVecVal *reg_addr, svBitVecVal *reg_wdata,
                             svBitVecVal *reset_request, int *control) {
  pg::TokenBits token;
  for (size_t i = 0; i < token.part.size(); i++) token.part[i] = obs_token[i];
  if (token.part.size() * 32 > 136) token.part.back() &= 0xff;
  bool valid = false, write = false;
  uint16_t address = 0;
  uint32_t data = 0;
  uint8_t resets = 0;
  int controls = 0;
  tb::Bench &b = bench();
  if (((register_taken >> 16) & 3) == 3) b.register_write_cycle[uint16_t(register_taken)] = b.core_cycle + 1;
  b.core_edge(reg_ready, reg_rvalid, reg_rdata[0], obs_valid, token, status, valid, write, address, data, resets,
              controls);
  *reg_valid = valid;
  *reg_write = write;
  reg_addr[0] = address;
  reg_wdata[0] = data;
  reset_request[0] = resets;
  *control = controls;
}

extern "C" void tb_lane_sample(int lane, long long visit, long long progress, long long halo0, long long halo1,
                               int back, int port, int holds, int write_taken) {
  tb::LaneProbe &probe = bench().lane_probe[lane & 7];
  uint64_t v = uint64_t(visit), p = uint64_t(progress);
  bool upper = lane & 1;
  probe.state = back & 15;
  probe.epoch = uint8_t(back >> 4);
  probe.halo_released = (back >> 12) & 1;
  probe.halo_sent = (back >> 13) & 1;
  probe.events = uint16_t((back >> 14) & 0x3fff);
  probe.visit_rotation = uint32_t(v & 0xffffff);
  probe.visit_bin = unsigned((v >> 24) & 0x7ff);
  probe.visit_channel = unsigned((v >> 35) & 0xf) + (upper ? 16 : 0);
  probe.visit_fill = (v >> 39) & 1;
  probe.visit_first = (v >> 40) & 1;
  probe.progress_rotation = uint32_t(p & 0xffffff);
  probe.progress_bin = unsigned((p >> 24) & 0x7ff);
  probe.progress_channel = unsigned((p >> 35) & 0x1f);
  probe.progress_valid = (p >> 40) & 1;
  probe.progress_epoch = uint8_t(p >> 41);
  for (int k = 0; k < 2; k++) {
    uint64_t h = uint64_t(k ? halo1 : halo0);
    probe.halo[k] = {bool((h >> 43) & 1), uint8_t(h >> 35), uint32_t(h & 0xffffff), unsigned((h >> 24) & 0x7ff)};
  }
  probe.token_free = unsigned(port & 0x1ff);
  probe.token_valid = (port >> 9) & 1;
  probe.token_kind = (port >> 10) & 3;
  probe.token_rejoin = (port >> 12) & 1;
  probe.read_in_flight = (port >> 13) & 1;
  probe.write_pending = (port >> 14) & 1;
  probe.request_held = (port >> 15) & 1;
  probe.port_down = (port >> 16) & 1;
  probe.point_valid = (port >> 17) & 1;
  probe.point_ready = (port >> 18) & 1;
  probe.point_record = (port >> 19) & 1;
  probe.shadow_holds = unsigned(holds);
  if (((write_taken >> 18) & 1) && bench().gate) bench().gate->write_taken(lane & 7, uint32_t(write_taken & 0x3ffff));
}

// A write into a FIFO that is not ready can be excused, to see what else a
// test finds behind it. A reset that asserts after the receiver decided on
// a word takes the FIFO's ready away under it, and the word is lost with
// the reset, as the bridge page allows.
extern "C" void tb_fifo_write(int head, svBit ready, svBit in_reset) {
  tb::Bench &b = bench();
  b.fifo_writes[head & 3]++;
  if (ready) return;
  if (in_reset) {
    b.fifo_writes_in_reset[head & 3]++;
    return;
  }
  if (b.fifo_writes_refused[head & 3]++ != 0) return;
  if (b.options.excuse_fifo_writes)
    tb::note("excused: head %d receiver wrote a word into its word FIFO while the FIFO was not ready", head);
  else
    tb::fail("head %d receiver wrote a word into its word FIFO while the FIFO was not ready", head);
}

extern "C" void tb_history_sample(int valid, int ready, int port, int waiting, int reads, int rdata_valid,
                                  int flags) {
  tb::Bench &b = bench();
  tb::HistoryProbe &probe = b.history;
  probe.valid = uint8_t(valid);
  probe.ready = uint8_t(ready);
  probe.port = uint8_t(port);
  probe.waiting = uint8_t(waiting);
  probe.reads = uint8_t(reads);
  probe.rdata_valid = uint8_t(rdata_valid);
  probe.reset_request = flags & 1;
  probe.sram_released = (flags >> 1) & 1;
  probe.clear_done = (flags >> 2) & 1;
  probe.clear_done_core = (flags >> 3) & 1;
  if (b.on_history_sample) b.on_history_sample();
}

extern "C" void tb_sram_edge(int clear_done) {
  tb::Bench &b = bench();
  tb::Femto now = b.now();
  if (b.sram_edge_time) b.sram_period = now - b.sram_edge_time;
  b.sram_edge_time = now;
  if (clear_done && !b.sram_clear_done) b.sram_clears_done++;
  b.sram_clear_done = clear_done;
}

extern "C" void tb_sram_error(const char *message) {
  // Writes that an SRAM reset cut off after their command can be excused, to
  // see what else a test finds behind them.
  tb::Bench &b = bench();
  if (b.options.excuse_undriven_writes && std::strstr(message, "with the data bus not driven")) {
    if (b.sram_undriven_writes++ < 4) tb::note("SRAM model, excused: %s", message);
    return;
  }
  tb::fail("SRAM model: %s", message);
}

extern "C" void tb_bench_error(const char *message) { tb::fail("%s", message); }

extern "C" int tb_sram_seed() { return int(bench().options.seed * 2654435761u); }

extern "C" void tb_sram_access(int write, int address, long long data, int in_reset) {
  tb::Bench &b = bench();
  tb::Femto now = b.now();
  if (b.sram_reads + b.sram_writes == 0) b.sram_first_access = now;
  b.sram_last_access = now;
  if (write) {
    b.sram_writes++;
    if (data != 0) b.sram_nonzero_writes++;
  } else {
    b.sram_reads++;
  }
  if (in_reset) b.sram_accesses_in_reset++;
  if (b.on_sram_access) b.on_sram_access(write, uint32_t(address), uint64_t(data));
}

extern "C" void tb_rgmii_rx_cycle(int released, int *bits, long long *period_fs) {
  tb::Bench &b = bench();
  *bits = b.host ? b.host->rx_byte(released) : 0;
  *period_fs = (long long)b.rx_period;
}

extern "C" void tb_rgmii_tx_byte(int bits) {
  tb::Bench &b = bench();
  if (b.ethernet) b.ethernet->tx_byte(bits, b.now());
}

extern "C" void tb_trace_verdict(int lane, long long verdict) {
  tb::Bench &b = bench();
  if (b.on_verdict) b.on_verdict(lane & 7, uint64_t(verdict) & ((uint64_t(1) << 56) - 1));
}

extern "C" void tb_trace_sram(int event_bits) {
  tb::Bench &b = bench();
  if (b.on_sram_event) b.on_sram_event(uint32_t(event_bits) & 0x7fffff);
}

extern "C" void tb_trace_packer(int sent, int points, int flushed, int records) {
  tb::Bench &b = bench();
  if (b.on_packer_counts) b.on_packer_counts(uint32_t(sent), uint32_t(points), uint32_t(flushed), uint32_t(records));
}

extern "C" void tb_trace_reset_request(int mask) {
  tb::Bench &b = bench();
  if (b.on_reset_request) b.on_reset_request(uint8_t(mask));
}

extern "C" void tb_trace_control(int data) {
  tb::Bench &b = bench();
  if (b.on_trace_control) b.on_trace_control(uint32_t(data));
}

extern "C" void tb_trace_head_lost(int before, int lost) {
  tb::Bench &b = bench();
  if (b.on_head_lost) b.on_head_lost(uint8_t(before & 0xf), uint8_t(lost & 0xf));
}
