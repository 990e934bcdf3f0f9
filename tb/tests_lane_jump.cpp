// Lane jump tests

#include <algorithm>

#include "steps.h"

namespace tb {

namespace {

constexpr int lane_channels = 16;
constexpr Femto stall_delay = 60 * fs_per_us;
constexpr Femto drain_time = 400 * fs_per_us;
constexpr Femto stuck_bound = 200 * fs_per_us;

int64_t lane_position(unsigned bins, uint32_t rotation, unsigned bin, unsigned channel) {
  return (int64_t(rotation) * bins + bin) * lane_channels + channel % lane_channels;
}

std::string position_text(int lane, unsigned bins, int64_t position) {
  if (position < 0) return "none";
  char text[64];
  int64_t shot = position / lane_channels;
  std::snprintf(text, sizeof text, "(%d, %lld) of rotation %lld",
                int(position % lane_channels) + lane_channels * (lane & 1), (long long)(shot % bins),
                (long long)(shot / bins));
  return text;
}

}  // namespace

// Keep the scene's words up to the first SHOT after the cut, so the head
// stops between two shots and is then flagged lost.
void cut_scene(Run &run, Femto cut) {
  auto end = std::find_if(run.events.begin(), run.events.end(), [cut](const pg::SceneEvent &event) {
    return Femto(event.time_ps) * 1000 > cut && is_type(event, pg::WordType::SHOT);
  });
  run.events.erase(end, run.events.end());
  note("scene cut at %s, %zu words kept", time_text(cut).c_str(), run.events.size());
}

std::shared_ptr<JumpWatch> follow_lanes(Bench &b, unsigned bins) {
  auto watch = std::make_shared<JumpWatch>();
  watch->bins = bins;
  b.on_token = [&b, watch](const pg::LaneToken &token, bool refused) {
    if (token.head != 0 || token.kind != pg::TokenKind::SHOT) return;
    unsigned channel = unsigned(token.word.field(91, 87));
    int64_t position = int64_t(token.word.field(75, 44)) * lane_channels + channel % lane_channels;
    LaneWatch &lane = watch->lanes[channel / lane_channels];
    if (!refused) {
      lane.last_shot = position;
      lane.refused_run = 0;
      return;
    }
    if (!lane.refused) {
      lane.first_refused = b.now();
      note("lane %u: first SHOT refused for a full queue", channel / lane_channels);
    }
    lane.refused++;
    lane.refused_run++;
    lane.longest_run = std::max(lane.longest_run, lane.refused_run);
    lane.last_refused = b.now();
  };

  b.gate->on_record = [watch](int lane, const RecordFields &fields, Femto) {
    if (lane > 1) return;
    if (fields.lost) watch->lanes[lane].lost_record = true;
    if (fields.gap) watch->gap_records.push_back("lane " + std::to_string(lane) + " " + describe(fields));
  };

  // Follow each lane's completed position. Once the stall is over, a lane
  // that holds tokens must complete a position at least every 200 us.
  b.on_core_cycle = [&b, watch, bins] {
    for (int index = 0; index < 2; index++) {
      const LaneProbe &probe = b.lane_probe[index];
      LaneWatch &lane = watch->lanes[index];
      lane.held = 511 - std::min(probe.token_free, 511u);
      lane.held_peak = std::max(lane.held_peak, lane.held);
      if (probe.progress_valid) {
        int64_t position = lane_position(bins, probe.progress_rotation, probe.progress_bin, probe.progress_channel);
        if (position != lane.position) {
          if (lane.position >= 0 && position > lane.position + 1) {
            lane.skipped += uint64_t(position - lane.position - 1);
            note("lane %d completed %s right after %s, %lld positions not reported", index,
                 position_text(index, bins, position).c_str(), position_text(index, bins, lane.position).c_str(),
                 (long long)(position - lane.position - 1));
          }
          lane.position = position;
          lane.moved = b.now();
          if (watch->released) lane.completed_after++;
        }
      }
      Femto since = std::max(lane.moved, watch->released_at);
      if (watch->released && lane.held > 0 && b.now() > since + stuck_bound) {
        const LaneProbe &other = b.lane_probe[index ^ 1];
        bool halo_wait = probe.state == LaneProbe::WAIT && !probe.halo_released;
        fail("lane %d hangs: %u tokens queued and no position completed for %s since %s, last completed %s, "
             "visit %s %s, lane %d last completed (%u, %u) of rotation %u with %u tokens queued",
             index, lane.held, time_text(stuck_bound).c_str(), time_text(since).c_str(),
             position_text(index, bins, lane.position).c_str(),
             position_text(index, bins, lane_position(bins, probe.visit_rotation, probe.visit_bin,
                                                      probe.visit_channel)).c_str(),
             halo_wait ? "waiting at the halo" : "open", index ^ 1, other.progress_channel, other.progress_bin,
             other.progress_rotation, watch->lanes[index ^ 1].held);
      }
    }
  };
  return watch;
}

Task hold_lane_zero(Bench &b, JumpWatch &watch, Femto from, Femto stall) {
  co_await b.until([&b, from] { return b.now() >= from; });
  note("holding lane 0's history requests for %s, lanes 0 and 1 hold %u and %u tokens",
       time_text(stall).c_str(), watch.lanes[0].held, watch.lanes[1].held);
  b.stall_mask = 0x01;
  co_await b.until([&b, from, stall] { return b.now() >= from + stall; });
  b.stall_mask = 0;
  watch.released = true;
  watch.released_at = b.now();
  note("lane 0's history requests released, lanes 0 and 1 hold %u and %u tokens, %llu and %llu SHOTs refused so far",
       watch.lanes[0].held, watch.lanes[1].held, (unsigned long long)watch.lanes[0].refused,
       (unsigned long long)watch.lanes[1].refused);
}

Task lanes_done(Bench &b, const JumpWatch &watch) {
  unsigned bins = watch.bins;

  // report each lane
  std::array<uint32_t, 2> refused_counter{}, filled_counter{};
  for (int index = 0; index < 2; index++) {
    refused_counter[index] = co_await b.read(reg::lane_counter(index, pg::LANE_DROPPED_QUEUE_FULL));
    filled_counter[index] = co_await b.read(reg::lane_counter(index, pg::LANE_FILLED_VISITS));
  }
  note("lane  refused (counter 10)  longest refused run  refused from, to  filled (counter 13)  queue peak  "
       "positions completed after the stall  positions not reported  last completed  tokens left");
  for (int index = 0; index < 2; index++) {
    const LaneWatch &lane = watch.lanes[index];
    note("%d  %llu (%u)  %llu  %s, %s  %u  %u  %llu  %llu  %s  %u", index, (unsigned long long)lane.refused,
         refused_counter[index], (unsigned long long)lane.longest_run,
         lane.refused ? time_text(lane.first_refused).c_str() : "none",
         lane.refused ? time_text(lane.last_refused).c_str() : "none", filled_counter[index], lane.held_peak,
         (unsigned long long)lane.completed_after, (unsigned long long)lane.skipped,
         position_text(index, bins, lane.position).c_str(), lane.held);
  }
  for (const std::string &record : watch.gap_records) note("record with GAP: %s", record.c_str());

  // Both lanes must have finished the scene.
  for (int index = 0; index < 2; index++) {
    const LaneWatch &lane = watch.lanes[index];
    if (lane.held) fail("lane %d still holds %u tokens after the scene", index, lane.held);
    else if (lane.completed_after == 0) fail("lane %d completed no position after the stall", index);
    else if (lane.position < lane.last_shot)
      fail("lane %d last completed %s, short of the last SHOT that it took, %s", index,
           position_text(index, bins, lane.position).c_str(), position_text(index, bins, lane.last_shot).c_str());
    else if (!lane.lost_record) fail("lane %d sent no LOST record at the end of the scene", index);
  }
}

void every_record_sent(const GateCheck &gate) {
  if (gate.records_expected == 0 || gate.records_expected != gate.records_closed ||
      gate.records_matched != gate.records_expected || gate.records_loose || gate.records_skipped)
    fail("the model closed %llu records and sends %llu, %llu matched (%llu loosely, %llu excused)",
         (unsigned long long)gate.records_closed, (unsigned long long)gate.records_expected,
         (unsigned long long)gate.records_matched, (unsigned long long)gate.records_loose,
         (unsigned long long)gate.records_skipped);
}

// Head 0 alone at two bins a rotation, with lane 0's history requests held
// for a while 60 us after the head's first word. Both lanes of the head fill
// their input queues, and past about 400 us the distributor refuses their
// SHOTs for longer than the 32 positions that a lane fills. Both lanes must
// go on once the stall is over, every record of the model must be sent, and
// the lanes' points and records must match the model.
Task lane_jump_stall(Bench &b, double stall_us, bool jump) {
  Femto stall = Femto(stall_us * double(fs_per_us));
  Run run = load(b, "lane_jump");
  run.flush_us = 20;
  Femto first_word = Femto(run.header.head[0].start_ps) * 1000;
  cut_scene(run, first_word + stall_delay + stall + drain_time);
  co_await configure(b, run);

  // The lanes' schedule stores lose the oldest shots in the stall, which the
  // model keeps.
  b.gate->compare_overruns = false;
  auto watch = follow_lanes(b, run.header.bins);
  play(b, run);

  // Points of the returns that wait out the stall may exceed the 1 ms
  // latency. Once both queues are full, a ROTATION waits for room and holds
  // back the head's words, which its receiver then drops for room.
  Femto from = run.start + first_word + stall_delay;
  b.ethernet->excuse_latency(from - 50 * fs_per_us, from + stall);
  b.front->allow_held(0, from, from + stall + 100 * fs_per_us);
  b.front->allow_fifo_loss(0, from, from + stall + 50 * fs_per_us);

  co_await hold_lane_zero(b, *watch, from, stall);
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  b.on_token = nullptr;
  if (failed()) co_return;

  co_await lanes_done(b, *watch);
  if (failed()) co_return;
  every_record_sent(*b.gate);

  // A long stall must reach the case: more than 32 positions refused in a row.
  for (int index = 0; index < 2 && jump; index++)
    if (watch->lanes[index].longest_run <= 32)
      fail("lane %d had at most %llu SHOTs refused in a row, so it never jumped", index,
           (unsigned long long)watch->lanes[index].longest_run);
  note("lane jump: %llu points excused from the 1 ms latency, %llu words held behind a ROTATION, %llu dropped for "
       "room in the head's FIFO", (unsigned long long)b.ethernet->points_excused,
       (unsigned long long)b.front->held_late, (unsigned long long)b.front->lost_in_fifo);
}

}  // namespace tb
