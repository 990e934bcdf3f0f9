// Shared test steps

#pragma once

#include "checks.h"

namespace tb {

// scene runs
struct Run {
  std::string name;
  pg::SceneHeader header;
  std::vector<pg::SceneEvent> events;
  Femto start = 0;
  Femto end = 0;
  unsigned flush_us = 50;
  // wire totals when the packer counters last restarted
  unsigned long long counted_datagrams = 0;
  unsigned long long counted_points = 0;
  unsigned long long counted_records = 0;
};

Femto rotation_time(const Run &run);
Run load(Bench &b, const std::string &name);
pg::ParameterSet scene_set(const Run &run, int head);

// scene edits
bool is_type(const pg::SceneEvent &event, pg::WordType type);
int corrupt_every(Run &run, int head, Femto from, Femto to, int every);
std::vector<std::pair<int, pg::Word96>> repeat_words(Run &run);

// Stop a head's clock for a while, taking out the words that it would send.
void stop_clock(Run &run, int head, Femto from, Femto to);

// scene time of a head's SHOT word
Femto shot_time(const Run &run, int head, int channel, int bin, uint32_t rotation);

// register writes and commits
Task write_words(Bench &b, uint16_t address, std::vector<uint32_t> words);
Task write_set(Bench &b, int head, const pg::ParameterSet &set);
Task commit_lost(Bench &b, int head, const pg::ParameterSet &set);

// The scene's registers are written with BINS read back, written alone, or
// left at their reset values.
enum class Registers { WRITE_AND_READ_BINS, WRITE, LEAVE };

Task write_scene_registers(Bench &b, Run &run, bool read_bins = false);
Task configure(Bench &b, Run &run, Registers registers = Registers::WRITE_AND_READ_BINS);
Task load_scene(Bench &b, Run &run, const std::string &name);
void play(Bench &b, Run &run, Femto delay = 10 * fs_per_us);
Task wind_down(Bench &b, Run &run, bool counters = true);

// command path
Command command_of(Bench &b, uint8_t code, uint32_t address = 0, uint16_t length = 0,
                   std::vector<uint32_t> data = {});
Task ask(Bench &b, Command command, uint8_t status, Response *out = nullptr);
bool need_commands(Bench &b);
Task check_rx_counters(Bench &b, const char *when);

// Problems of a sweep are gathered, so that every step is run and reported
// before the test fails on the first.
struct Findings {
  std::vector<std::string> list;
  void add(const char *format, ...) __attribute__((format(printf, 2, 3)));
  void report(const char *what);
};

// resets and counter reads through the debug port
struct TimedRead {
  uint32_t value = 0;
  uint64_t accepted = 0;
  uint64_t latency = 0;
};

Task timed_read(Bench &b, uint16_t address, TimedRead *out);
Task pulse_reset(Bench &b, uint8_t mask);
Task pulse_core_reset(Bench &b);
void queue_bad_words(Bench &b, HeadLink &link, int count, Femto start, uint32_t rotation);

// trace capture by command
struct TraceState {
  uint32_t status = 0;
  uint32_t entries = 0;
  uint32_t trigger_index = 0;
  uint32_t lost = 0;
  uint32_t written = 0;
  trace::Status decoded() const { return trace::status_of(status); }
  std::string text() const;
};

Task trace_setup(Bench &b, const trace::Settings &settings);
Task trace_arm(Bench &b, trace::Reference &reference, const trace::Settings &settings, uint64_t *armed);
Task trace_control(Bench &b, trace::Reference &reference, uint32_t value, uint64_t *accepted);
Task trace_state(Bench &b, TraceState *state);
Task trace_wait_done(Bench &b, TraceState *state, Femto limit);
Task trace_stop(Bench &b, trace::Reference &reference, uint64_t *stopped, TraceState *state, const char *when);
Task read_stopped(Bench &b, const TraceState &state, std::vector<trace::Entry> *entries);
Task play_full_rate(Bench &b, Run &run, trace::Reference &reference);

// verdicts, tokens, SRAM accesses and control events of every source
inline constexpr uint32_t reset_classes = 1u << trace::ACCEPTED | 1u << trace::REJECTED | 1u << trace::TOKEN |
                                          1u << trace::SRAM | 1u << trace::CONTROL;
Task trace_read(Bench &b, uint32_t first, uint32_t count, std::vector<trace::Entry> *entries,
                uint32_t *status = nullptr);
Task trace_calibrate(Bench &b, trace::Reference &reference);
bool trace_match(const trace::Reference &reference, const std::vector<trace::Entry> &entries,
                 const trace::Settings &settings, const trace::CaptureRules &rules, trace::Match &match);
void check_token_delay(const trace::Match &match);

// Fork branches of a test from one state, at most jobs at once. A branch
// gets its number back, and the test's own process -1 once all have ended.
struct BranchResult {
  bool passed = false;
  std::string failure;
  std::vector<std::string> lines;
};
int fork_branches(Bench &b, int count, int jobs, std::vector<BranchResult> &results);

// Wait until every head of the scene has rejoined.
Task heads_live(Bench &b, const Run &run, Femto limit);

// Lanes 0 and 1 of head 0 through a history stall of lane 0: completed
// positions, input queues and the SHOTs that the distributor refused them.
// Once the stall is over, a lane that holds tokens must complete a position
// at least every 200 us.
struct LaneWatch {
  int64_t position = -1;
  Femto moved = 0;
  uint64_t completed_after = 0;
  uint64_t skipped = 0;
  unsigned held = 0;
  unsigned held_peak = 0;
  uint64_t refused = 0;
  uint64_t refused_run = 0;
  uint64_t longest_run = 0;
  Femto first_refused = 0;
  Femto last_refused = 0;
  int64_t last_shot = -1;
  bool lost_record = false;
};

struct JumpWatch {
  unsigned bins = 0;
  std::array<LaneWatch, 2> lanes;
  bool released = false;
  Femto released_at = 0;
  std::vector<std::string> gap_records;
};

// Keep the scene's words up to the first SHOT after the cut.
void cut_scene(Run &run, Femto cut);
std::shared_ptr<JumpWatch> follow_lanes(Bench &b, unsigned bins);
Task hold_lane_zero(Bench &b, JumpWatch &watch, Femto from, Femto stall);

// After the scene: each lane's refusals and positions, and both lanes
// through the last SHOT that they took with a LOST record sent.
Task lanes_done(Bench &b, const JumpWatch &watch);

// Every record that the model closed must have been sent and matched.
void every_record_sent(const GateCheck &gate);

Task core_reset_seen(Bench &b, Run &run, Femto asserted);
void cut_links(Bench &b, Femto asserted);
void restart_counts(Bench &b, Run &run, trace::Reference &reference);
Task check_trace_reset_values(Bench &b);
Task capture_after_core_reset(Bench &b, Run &run, trace::Reference &reference, const trace::Settings &settings,
                              trace::Match *match, bool *matched);
void check_every_class(const trace::Match &match);

// Probes at the ports of pg_trace, called after every core edge: a write
// that the unit accepts, the two terms of each Gray count at its head
// counter port, a word that leaves its SRAM event FIFO, and the trigger
// entry as it is written.
namespace probe {
extern std::function<void(uint16_t, uint32_t)> on_write;
extern std::function<void(uint64_t)> on_head_terms;
extern std::function<void(uint32_t)> on_fifo;
extern std::function<void()> on_fire;
}  // namespace probe

// an SRAM event as the wrapper made it or as it left the event FIFO
struct Seen {
  Femto time;
  uint64_t cycle;
  uint32_t bits;
};

inline unsigned sram_kind(uint32_t bits) { return bits >> 21; }

inline uint64_t sram_payload(uint32_t bits) {
  return uint64_t((bits >> 18) & 7) << 55 | uint64_t(sram_kind(bits) & 1) << 54 | uint64_t(bits & 0x3ffff) << 36;
}

// The SRAM events that the wrapper makes and that leave the event FIFO. The
// wrapper's events still reach the hook that was set before.
struct SramWatch {
  std::vector<Seen> made;
  std::vector<Seen> left;
};

std::shared_ptr<SramWatch> watch_sram_events(Bench &b);

// SRAM events in the event FIFO at a core reset and made since it
struct FifoAcrossReset {
  size_t in_fifo = 0;
  size_t after = 0;
};
FifoAcrossReset fifo_across_core_reset(Bench &b, const SramWatch &watch, Femto in_reset);

// every write that the unit accepts, in its accept cycle
struct Write {
  uint64_t cycle;
  uint16_t address;
  uint32_t value;
};

std::shared_ptr<std::vector<Write>> record_writes(Bench &b);

// the words that left the event FIFO between an arm and a stop
std::vector<Seen> words_between(const SramWatch &watch, uint64_t armed, uint64_t stopped);

// Each entry must be the next of the words, stamped in the cycle in which
// it left the FIFO, and only the entry numbered loss_entry may carry the
// loss bit.
bool match_fifo_entries(const std::vector<trace::Entry> &entries, const std::vector<Seen> &words, int64_t offset,
                        size_t loss_entry);

// A core reset in mid-traffic at the full rate during a capture, by RESET
// command or from the testbench's reset port.
Task core_reset_at_full_rate(Bench &b, bool by_command);

// head link events at the unit's port: losses, rejoins and error steps
struct HeadStep {
  uint64_t cycle;
  int head;
  int kind;
  unsigned steps;
};

using HeadCounters = std::array<std::array<uint32_t, 7>, 4>;
Task read_head_counters(Bench &b, HeadCounters *counters);

inline constexpr const char *head_kinds[7] = {"loss", "rejoin", "CRC", "framing", "sequence", "orphan", "repaired"};

// head counter of each kind from 2 on
inline constexpr int head_counter_of_kind[7] = {-1, -1, 1, 2, 3, 4, 6};

std::shared_ptr<std::vector<HeadStep>> record_head_steps(Bench &b);
void stop_head_steps(Bench &b);

// steps of each head and kind at the port and in the entries while a capture ran
struct HeadSums {
  std::array<std::array<unsigned, 7>, 4> port{};
  std::array<std::array<unsigned, 7>, 4> entries{};
};
HeadSums head_step_sums(const std::vector<trace::Entry> &entries, const std::vector<HeadStep> &port, uint64_t armed,
                        uint64_t stopped);

// Every entry must stand for the next steps of its head and kind at the
// port, picked no earlier than three cycles after the last of them, and
// exactly three cycles after a step that reached the port alone.
struct HeadMatch {
  uint64_t exact = 0;
  uint64_t grouped = 0;
};
bool match_head_entries(const std::vector<trace::Entry> &entries, const std::vector<HeadStep> &port, uint64_t armed,
                        uint64_t stopped, int64_t offset, unsigned heads, HeadMatch &match);

}  // namespace tb
