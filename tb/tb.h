// Top-level testbench

#pragma once

#include <array>
#include <cstdio>
#include <coroutine>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "pg_model.h"

namespace tb {

using Femto = uint64_t;

constexpr Femto fs_per_ns = 1000000;
constexpr Femto fs_per_us = 1000000000;
constexpr Femto fs_per_ms = 1000000000000;

// register map
namespace reg {
constexpr uint16_t id = 0x0000;
constexpr uint16_t bins = 0x0001;
constexpr uint16_t head_status = 0x0002;
constexpr uint16_t loss_limit = 0x0003;
constexpr uint16_t flush_us = 0x0004;
constexpr uint16_t domain_reset = 0x0005;
constexpr uint16_t mac_local_hi = 0x0010;
constexpr uint16_t mac_local_lo = 0x0011;
constexpr uint16_t mac_host_hi = 0x0012;
constexpr uint16_t mac_host_lo = 0x0013;
constexpr uint16_t ip_local = 0x0014;
constexpr uint16_t ip_host = 0x0015;
constexpr uint16_t udp_ports = 0x0016;
constexpr uint16_t command_port = 0x0017;
constexpr uint16_t head_block(int head) { return uint16_t(0x0100 + 16 * head); }
constexpr uint16_t w_before = 0x0;
constexpr uint16_t w_after = 0x1;
constexpr uint16_t code_tolerance = 0x2;
constexpr uint16_t range_tolerance = 0x3;
constexpr uint16_t threshold = 0x4;
constexpr uint16_t count_enable = 0x5;
constexpr uint16_t commit = 0x8;
constexpr uint16_t commit_status = 0x9;
constexpr uint16_t applied_rotation = 0xA;
constexpr uint16_t seed(int head, int channel) { return uint16_t(0x0200 + 32 * head + channel); }
constexpr uint16_t head_counter(int head, int k) { return uint16_t(0x0400 + 8 * head + k); }
constexpr uint16_t lane_counter(int lane, int k) { return uint16_t(0x0500 + 16 * lane + k); }
constexpr uint16_t datagrams_sent = 0x0600;
constexpr uint16_t points_sent = 0x0601;
constexpr uint16_t datagrams_flushed = 0x0602;
constexpr uint16_t records_sent = 0x0603;
constexpr uint16_t mdio_control = 0x0018;
constexpr uint16_t mdio_status = 0x0019;
constexpr uint16_t rx_counters = 0x0610;
constexpr int rx_counter_count = 10;
constexpr uint16_t trace_control = 0x0700;
constexpr uint16_t trace_status = 0x0701;
constexpr uint16_t trace_entries = 0x0702;
constexpr uint16_t trace_trigger_index = 0x0703;
constexpr uint16_t trace_lost = 0x0704;
constexpr uint16_t trace_written = 0x0705;
constexpr uint16_t trace_classes = 0x0708;
constexpr uint16_t trace_select = 0x0709;
constexpr uint16_t trace_pixel_first = 0x070A;
constexpr uint16_t trace_pixel_last = 0x070B;
constexpr uint16_t trace_pre = 0x070C;
constexpr uint16_t trace_post = 0x070D;
constexpr uint16_t trace_trigger = 0x070E;
constexpr uint16_t trace_match_hi = 0x0710;
constexpr uint16_t trace_match_lo = 0x0711;
constexpr uint16_t trace_mask_hi = 0x0712;
constexpr uint16_t trace_mask_lo = 0x0713;
constexpr uint16_t trace_window = 0x4000;
}  // namespace reg

// receive path counters, in register order from 0x0610
enum RxCounter : int {
  RX_FRAMES = 0,
  RX_FCS_ERRORS,
  RX_IGNORED,
  RX_IPV4_ERRORS,
  RX_UDP_ERRORS,
  RX_RING_FULL,
  RX_ACCEPTED,
  RX_RESPONSES,
  RX_REFUSED,
  RX_ARP_REPLIES
};
const char *rx_counter_name(int counter);

// domains in the reset mask
enum Domain : int { CORE = 0, SRAM = 1, TX = 2, RX = 3, HEAD0 = 4 };
const char *domain_name(int domain);

// progress and failure
void note(const char *format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char *format, ...) __attribute__((format(printf, 1, 2)));
bool failed();
std::string time_text(Femto time);

// Lazy coroutine. A test is one Task, and helpers are Tasks it awaits.
struct Task {
  struct promise_type {
    std::coroutine_handle<> continuation;
    Task get_return_object() { return Task{std::coroutine_handle<promise_type>::from_promise(*this)}; }
    std::suspend_always initial_suspend() noexcept { return {}; }
    struct Final {
      bool await_ready() noexcept { return false; }
      std::coroutine_handle<> await_suspend(std::coroutine_handle<promise_type> handle) noexcept {
        auto next = handle.promise().continuation;
        return next ? next : std::noop_coroutine();
      }
      void await_resume() noexcept {}
    };
    Final final_suspend() noexcept { return {}; }
    void return_void() {}
    void unhandled_exception() { std::terminate(); }
  };

  std::coroutine_handle<promise_type> handle;

  explicit Task(std::coroutine_handle<promise_type> h) : handle(h) {}
  Task(Task &&other) noexcept : handle(other.handle) { other.handle = {}; }
  Task(const Task &) = delete;
  ~Task() {
    if (handle) handle.destroy();
  }
  bool done() const { return !handle || handle.done(); }
  void start() { handle.resume(); }

  bool await_ready() { return false; }
  std::coroutine_handle<> await_suspend(std::coroutine_handle<> caller) {
    handle.promise().continuation = caller;
    return handle;
  }
  void await_resume() {}
};

// head clocks and link stimulus
struct SentWord {
  uint64_t number = 0;
  pg::Word96 word;
  pg::Mark mark = pg::Mark::NONE;
  Femto start = 0;
  Femto end = 0;
};

class HeadLink {
 public:
  int head = 0;
  Femto period = 6666667;
  Femto next_edge = 0;
  bool running = false;

  // Set the clock offset from nominal, positive is faster.
  void set_ppm(double ppm);
  double ppm() const { return ppm_; }

  // A word starts at the first rising edge at or after its time, and never
  // before the word ahead of it has ended.
  void queue_word(Femto time, const pg::Word96 &word, pg::Mark mark);
  void queue_clock(Femto time, bool run);
  // An idle link cycle with FRAME high on one edge only, at the first idle
  // edge at or after its time.
  void queue_lone_frame(Femto time, bool rising);
  bool idle() const { return queue.empty() && current_left == 0; }
  Femto last_queued() const { return queue.empty() ? 0 : queue.back().time; }
  void clear_queue();

  // one link cycle for the SV emulator
  void cycle(Femto now, int &pins, Femto &edge);

  std::function<void(const SentWord &)> on_sent;
  std::function<void(bool, Femto)> on_clock;
  uint64_t words_sent = 0;
  uint64_t words_dropped = 0;
  uint64_t words_lost_stopped = 0;
  uint64_t lone_frames_sent = 0;
  uint64_t cycles = 0;

 private:
  struct Pending {
    Femto time;
    bool clock_event;
    bool run;
    pg::Word96 word;
    pg::Mark mark;
    // 1 for FRAME on the rising edge only, 2 for the falling edge only
    int lone_frame = 0;
  };
  std::deque<Pending> queue;
  double ppm_ = 0.0;
  pg::Word96 current;
  int current_left = 0;
};

// register access results
struct BusRequest {
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
  std::coroutine_handle<> waiter;
  uint32_t *result = nullptr;
};

// one lane as sampled after a core edge
struct LaneProbe {
  enum State : int { IDLE = 0, WAIT, RESULTS, SCORE, FINISH, DROP, OWN, CLEAR, CLOSE };
  int state = IDLE;
  uint8_t epoch = 0;
  bool halo_released = false;
  bool halo_sent = false;
  uint16_t events = 0;

  // open visit, channel numbered within the head
  uint32_t visit_rotation = 0;
  unsigned visit_bin = 0;
  unsigned visit_channel = 0;
  bool visit_fill = false;
  bool visit_first = false;

  // last completed position
  uint8_t progress_epoch = 0;
  bool progress_valid = false;
  uint32_t progress_rotation = 0;
  unsigned progress_bin = 0;
  unsigned progress_channel = 0;

  struct Halo {
    bool valid = false;
    uint8_t epoch = 0;
    uint32_t rotation = 0;
    unsigned bin = 0;
  };
  std::array<Halo, 2> halo;

  // input port and history port
  unsigned token_free = 0;
  bool token_valid = false;
  int token_kind = 0;
  bool token_rejoin = false;
  bool read_in_flight = false;
  bool write_pending = false;
  bool request_held = false;
  bool port_down = false;
  unsigned shadow_holds = 0;

  // point port
  bool point_valid = false;
  bool point_ready = false;
  bool point_record = false;

  bool event(int counter) const { return (events >> counter) & 1; }
};

// history ports and the SRAM reset as sampled after a core edge, a bit per lane
struct HistoryProbe {
  uint8_t valid = 0;
  uint8_t ready = 0;
  uint8_t port = 0;
  uint8_t waiting = 0;
  uint8_t reads = 0;
  uint8_t rdata_valid = 0;
  bool reset_request = false;
  bool sram_released = false;
  bool clear_done = false;
  bool clear_done_core = false;

  uint8_t taken() const { return valid & ready; }
};

class FrontEndCheck;
class GateCheck;
class EthernetCheck;
class HostPort;

// The netlist run has no register port and no probe into the design.
#ifdef PG_TB_NETLIST
constexpr bool netlist_run = true;
#else
constexpr bool netlist_run = false;
#endif

// a token seen on the observation port of an RTL run
struct RecordedToken {
  Femto time = 0;
  uint64_t cycle = 0;
  pg::TokenBits bits;
};

struct Options {
  std::string test;
  std::string record_tokens;
  std::string replay_tokens;
  uint32_t seed = 1;
  double timeout_ms = 60.0;
  bool swap_points = false;
  bool no_history = false;
  bool excuse_undriven_writes = false;
  bool excuse_fifo_writes = false;
  bool excuse_mdc_period = false;
  // register accesses of the tests by command, or through the debug port
  bool registers_by_command = true;
  std::string plant;
  double recovery_watch_ms = 3.0;
  double recovery_shot_ns = 0.0;
  unsigned recovery_returns = 4;
  double recovery_stall_us = 0.0;
  bool recovery_unchecked = false;
  bool verbose = false;
  double latency_bound_us = 1000.0;
  std::string scene_dir = "tests/cases";
};

class Bench {
 public:
  Bench();
  ~Bench();

  Options options;

  // time and clocks
  Femto now() const;
  uint64_t core_cycle = 0;
  Femto core_edge_time = 0;
  int status = 0;
  int status_before = 0;
  bool core_in_reset() const { return !(status & 1); }
  bool domain_released(int domain) const { return (status >> domain) & 1; }
  bool port_ready(int lane) const { return (status >> (8 + lane)) & 1; }
  bool port_was_ready(int lane) const { return (status_before >> (8 + lane)) & 1; }
  bool request_held() const { return (status >> 18) & 1; }
  bool plls_locked() const { return ((status >> 16) & 3) == 3; }
  Femto osc_period = 40000000;
  Femto rx_period = 8000000;

  // links
  std::array<HeadLink, 4> heads;

  // register bus
  struct Write {
    Bench &bench;
    uint16_t address;
    uint32_t data;
    bool await_ready() { return false; }
    void await_suspend(std::coroutine_handle<> waiter) {
      bench.submit(BusRequest{true, address, data, waiter, nullptr});
    }
    void await_resume() {}
  };
  struct Read {
    Bench &bench;
    uint16_t address;
    uint32_t value = 0;
    bool await_ready() { return false; }
    void await_suspend(std::coroutine_handle<> waiter) {
      bench.submit(BusRequest{false, address, 0, waiter, &value});
    }
    uint32_t await_resume() { return value; }
  };
  Write write(uint16_t address, uint32_t data) { return Write{*this, address, data}; }
  Read read(uint16_t address) { return Read{*this, address}; }

  // Register accesses go by command while this is set, and through the
  // debug port otherwise. The debug_ calls always take the debug port.
  bool by_command = false;
  void submit(const BusRequest &request);
  struct DebugWrite : Write {
    void await_suspend(std::coroutine_handle<> waiter) {
      bench.bus_queue.push_back(BusRequest{true, address, data, waiter, nullptr});
    }
  };
  struct DebugRead : Read {
    void await_suspend(std::coroutine_handle<> waiter) {
      bench.bus_queue.push_back(BusRequest{false, address, 0, waiter, &value});
    }
  };
  DebugWrite debug_write(uint16_t address, uint32_t data) { return DebugWrite{{*this, address, data}}; }
  DebugRead debug_read(uint16_t address) { return DebugRead{{*this, address}}; }

  // resume a waiter at the next core edge
  void wake(std::coroutine_handle<> waiter) { waiters.push_back({[] { return true; }, waiter}); }

  // core cycle in which the register block last took a request, per address
  std::map<uint16_t, uint64_t> register_write_cycle;

  // waits, checked once per core cycle
  struct Until {
    Bench &bench;
    std::function<bool()> ready;
    bool await_ready() { return ready(); }
    void await_suspend(std::coroutine_handle<> waiter) { bench.waiters.push_back({ready, waiter}); }
    void await_resume() {}
  };
  Until until(std::function<bool()> ready) { return Until{*this, std::move(ready)}; }
  Until cycles(uint64_t count);
  Until wait_time(Femto duration);

  // controls
  uint8_t reset_request = 0;
  bool reset_pin = false;
  bool stall_lanes = false;
  uint8_t stall_mask = 0;
  uint8_t port_down_mask = 0;
  bool trace_fifo_reset = false;
  std::array<LaneProbe, 8> lane_probe;
  std::function<void()> on_core_cycle;
  HistoryProbe history;
  std::function<void()> on_history_sample;

  // SRAM clock edges and completed clears
  Femto sram_edge_time = 0;
  Femto sram_period = 0;
  uint64_t sram_clears_done = 0;
  bool sram_clear_done = false;

  // Offset of a time from the last SRAM clock edge at or before it
  Femto sram_phase(Femto time) const;

  // branch number in a child that a test forked, -1 in the test's own process
  int branch = -1;

  // checks
  std::unique_ptr<FrontEndCheck> front;
  std::unique_ptr<GateCheck> gate;
  std::unique_ptr<EthernetCheck> ethernet;
  std::unique_ptr<HostPort> host;

  // words written into each head's word FIFO, and those written while it
  // was not ready
  std::array<uint64_t, 4> fifo_writes{};
  std::array<uint64_t, 4> fifo_writes_refused{};
  std::array<uint64_t, 4> fifo_writes_in_reset{};

  // SRAM statistics
  uint64_t sram_reads = 0;
  uint64_t sram_writes = 0;
  uint64_t sram_nonzero_writes = 0;
  uint64_t sram_accesses_in_reset = 0;
  uint64_t sram_undriven_writes = 0;
  Femto sram_first_access = 0;
  Femto sram_last_access = 0;
  std::function<void(bool, uint32_t, uint64_t)> on_sram_access;

  // DPI entry points
  // core cycle in which the register port accepted the last request
  uint64_t bus_accepted = 0;

  // sources of trace capture at its ports: a lane verdict, an SRAM wrapper
  // event, the packer counters when one of them changes, and a reset request
  std::function<void(int, uint64_t)> on_verdict;
  std::function<void(uint32_t)> on_sram_event;
  std::function<void(uint32_t, uint32_t, uint32_t, uint32_t)> on_packer_counts;
  std::function<void(uint8_t)> on_reset_request;
  // a TRACE_CONTROL write as the unit accepts it
  std::function<void(uint32_t)> on_trace_control;
  // the head lost flags before and after a change
  std::function<void(uint8_t, uint8_t)> on_head_lost;

  // every observed token, and every point taken off the wire
  std::function<void(const pg::LaneToken &, bool)> on_token;
  std::function<void(const pg::Point &, Femto)> on_point;

  void core_edge(bool reg_ready, bool reg_rvalid, uint32_t reg_rdata, bool obs_valid,
                 const pg::TokenBits &token, int status_bits, bool &reg_valid, bool &reg_write,
                 uint16_t &reg_addr, uint32_t &reg_wdata, uint8_t &reset_bits, int &control);

  bool finished = false;
  bool bus_in_reset_checked = true;

  // observed tokens written by an RTL run and played back in a netlist run
  FILE *token_record = nullptr;
  std::deque<RecordedToken> token_replay;
  uint64_t tokens_replayed = 0;
  bool load_replay(const std::string &path);

 private:
  friend struct Write;
  friend struct Read;
  friend struct DebugWrite;
  friend struct DebugRead;
  friend struct Until;
  std::deque<BusRequest> bus_queue;
  enum class BusState { IDLE, REQUEST, ANSWER } bus_state = BusState::IDLE;
  BusRequest bus_current;
  uint64_t bus_started = 0;
  struct Waiter {
    std::function<bool()> ready;
    std::coroutine_handle<> handle;
  };
  std::vector<Waiter> waiters;
};

Bench &bench();

// tests
struct TestCase {
  const char *name;
  const char *summary;
  bool ci;
  std::function<Task(Bench &)> body;
  bool full = false;
  // registers through the debug port, before the PHY leaves its reset
  bool debug_port = false;
  // Drives the design through its pins alone and brings up the command path
  // at a fixed time, so the RTL and the netlist run it alike.
  bool at_pins = false;
};
const std::vector<TestCase> &test_list();

}  // namespace tb
