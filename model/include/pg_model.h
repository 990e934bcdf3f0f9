// Point gate bit-exact model

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "pg_formats.h"
#include "pg_scene.h"

namespace pg {

// head receiver counters, register order 0x0400 + 8h + k
enum HeadCounter : int {
  HEAD_GOOD = 0,
  HEAD_CRC_ERRORS,
  HEAD_FRAMING_ERRORS,
  HEAD_SEQUENCE_ERRORS,
  HEAD_ORPHANS,
  HEAD_LOSSES,
  HEAD_REPAIRED,
  HEAD_COUNTERS
};

enum class WordClass : uint8_t {
  GOOD,
  CRC_ERROR,
  FRAMING_ERROR,
  SEQUENCE_ERROR,
  ORPHAN,
  SEARCH,
};

struct ForwardedWord {
  Word96 word;
  bool rejoin = false;
  bool repaired = false;
};

class HeadReceiverModel {
 public:
  explicit HeadReceiverModel(unsigned bins = pixel_stride, unsigned loss_limit = 1);

  // Classify one captured word and append what it forwards. A repaired
  // ROTATION word comes ahead of the SHOT that showed the loss.
  WordClass receive(const Word96 &word, std::vector<ForwardedWord> &forwarded);
  void set_lost();
  void set_loss_limit(unsigned limit);
  bool searching() const;

  // error window of the last 32 received words
  uint32_t window() const;
  unsigned window_errors() const;
  bool window_over() const;

  const std::array<uint64_t, HEAD_COUNTERS> &counters() const;
  std::array<uint64_t, HEAD_COUNTERS> &counters();

 private:
  struct State;
  std::shared_ptr<State> state;
};

enum class LossRule : uint8_t { NONE, CLOCK, NO_GOOD_WORD, ERROR_WINDOW };

// Four receivers, the core-side loss rules and an ideal bridge that stamps
// words in arrival order, at most one token a core cycle.
class FrontEndModel {
 public:
  explicit FrontEndModel(const SceneHeader &header);

  void set_parameters(int head, const ParameterSet &set);
  void feed(const SceneEvent &event);
  void finish(uint64_t end_ps);
  bool pop(LaneToken &token);

  const std::array<uint64_t, HEAD_COUNTERS> &counters(int head) const;
  bool lost(int head) const;
  LossRule last_loss_rule(int head) const;
  uint64_t tokens_made() const;

 private:
  struct State;
  std::shared_ptr<State> state;
};

// lane counters, register order 0x0500 + 16L + k
enum LaneCounter : int {
  LANE_SHOTS = 0,
  LANE_RETURNS,
  LANE_ACCEPTED,
  LANE_CODE_MISMATCHES,
  LANE_NEIGHBOR,
  LANE_OTHER_HEAD,
  LANE_WINDOW_OVERFLOWS,
  LANE_BELOW_THRESHOLD,
  LANE_POINTS,
  LANE_POINTS_DROPPED,
  LANE_DROPPED_QUEUE_FULL,
  LANE_DROPPED_NOT_READY,
  LANE_SCHEDULE_OVERRUNS,
  LANE_FILLED_VISITS,
  LANE_COUNTERS
};

enum class Cause : uint8_t {
  ACCEPTED,
  CODE_MISMATCH,
  NEIGHBOR,
  OTHER_HEAD,
  WINDOW_OVERFLOW,
  BELOW_THRESHOLD,
};

const char *cause_name(Cause cause);

enum class DropCause : uint8_t { QUEUE_FULL, HISTORY_NOT_READY };

struct ReturnDecision {
  uint8_t index = 0;
  uint16_t range = 0;
  uint32_t stamp = 0;
  Cause cause = Cause::ACCEPTED;
  uint8_t score = 0;
  bool point = false;
  uint8_t explain_heads = 0;
};

struct ShotDecision {
  uint8_t lane = 0;
  uint8_t head = 0;
  uint8_t channel = 0;
  uint16_t bin = 0;
  uint32_t rotation = 0;
  uint32_t epoch = 0;
  uint32_t stamp = 0;
  bool filled = false;
  bool dropped = false;
  unsigned interferers = 0;
  std::vector<ReturnDecision> returns;
};

// per-head interferer count of one closed rotation
constexpr uint32_t count_limit = 131071;

struct CountRecord {
  uint8_t lane = 0;
  uint32_t rotation = 0;
  bool lost = false, first = false, gap = false, overflow = false;
  std::array<uint32_t, head_count> count{};
  std::array<uint32_t, head_count> count_without_overflow{};
  uint64_t points_before = 0;
  bool sent = false;
  Word96 word() const;
};

CountRecord unpack_record(const Word96 &bits);
std::string describe(const CountRecord &record);

struct HistoryWrite {
  uint32_t pixel = 0;
  Pixel data{};
};

class GateModel {
 public:
  explicit GateModel(unsigned bins = pixel_stride);

  // parameters and seeds
  void commit(int head, const ParameterSet &set, uint32_t rotation);
  void commit_at_once(int head, const ParameterSet &set);
  const ParameterSet &in_force(int head) const;

  // Tokens, hooks and commits at once are queued in call order. run()
  // processes them as far as the stream so far decides, and finish() ends
  // the stream. A commit at a rotation must be made before run() reaches
  // that ROTATION token of the head.
  void push(const LaneToken &token);

  // A shot dropped for the history port is neither visited nor filled. A
  // SHOT refused for a full queue never reaches its lane, which fills the
  // position at its next SHOT, and the pushed token still enters every
  // schedule store.
  void drop_shot(int lane, int head, int channel, int bin, uint32_t rotation,
                 DropCause cause = DropCause::HISTORY_NOT_READY);
  void clear_history();
  void run();
  void finish();

  // outputs
  std::deque<Point> &points(int lane);
  const std::array<uint64_t, LANE_COUNTERS> &counters(int lane) const;
  void keep_decisions(bool keep);
  std::deque<ShotDecision> &decisions(int lane);
  void keep_history_writes(bool keep);
  std::deque<HistoryWrite> &history_writes(int lane);

  // Every close of the lane in order, sent or not, and the counts of its
  // open rotation so far.
  std::deque<CountRecord> &records(int lane);
  std::optional<CountRecord> open_rotation(int lane) const;

  // state
  unsigned bins() const;
  bool lost(int head) const;
  uint32_t epoch(int head) const;
  Pixel pixel(int head, int channel, int bin) const;
  uint64_t history_word(uint32_t address) const;
  uint64_t pending() const;

 private:
  struct State;
  std::shared_ptr<State> state;
};

}  // namespace pg
