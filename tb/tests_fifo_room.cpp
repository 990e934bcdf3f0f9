// Word FIFO room tests

#include <algorithm>
#include <set>

#include "steps.h"

namespace tb {

namespace {

constexpr int lane_channels = 16;
constexpr Femto stall_delay = 80 * fs_per_us;

struct Close {
  uint32_t rotation = 0;
  bool lost = false;
  bool first = false;
};

std::string close_text(const Close &close) {
  return "rotation " + std::to_string(close.rotation) + (close.lost ? " LOST" : "") + (close.first ? " FIRST" : "");
}

// Rotations of head 0 as lanes 0 and 1 take them: the one open in each
// lane, the closes that its ROTATION and LOST tokens make, and the records
// that it sends, and lane 0's history requests after the stall.
struct RoomWatch {
  unsigned bins = 0;
  std::array<std::optional<Close>, 2> open;
  std::array<std::vector<Close>, 2> closes;
  std::array<std::vector<Close>, 2> records;
  std::array<uint64_t, 2> shots{};
  std::vector<Femto> lost_tokens;
  std::vector<std::pair<Femto, uint32_t>> rejoins;
  bool released = false;
  uint64_t asked_after = 0;
  uint64_t taken_after = 0;
  bool planted = false;
};

void close_rotation(RoomWatch &room, int lane, bool lost) {
  if (!room.open[lane]) return;
  Close close = *room.open[lane];
  close.lost = lost;
  room.closes[lane].push_back(close);
  room.open[lane].reset();
}

// Every SHOT that reaches lane 0 or 1 must be visited in its own rotation,
// the rotation of the last ROTATION token that the lane took. The plants
// hide the second ROTATION token from lane 0's watch and the first record
// of lane 1 from the record checks.
std::shared_ptr<RoomWatch> follow_rotations(Bench &b, unsigned bins) {
  auto room = std::make_shared<RoomWatch>();
  room->bins = bins;
  auto previous_token = b.on_token;
  b.on_token = [&b, room, previous_token](const pg::LaneToken &token, bool refused) {
    if (previous_token) previous_token(token, refused);
    if (token.head != 0 || refused) return;
    if (token.kind == pg::TokenKind::ROTATION) {
      uint32_t rotation = uint32_t(token.word.field(91, 68));
      bool hidden = b.options.plant == "room_rotation_missed" && room->closes[0].size() == 1 && room->open[0];
      if (hidden) note("plant: ROTATION token of rotation %u hidden from lane 0's watch", rotation);
      for (int lane = hidden ? 1 : 0; lane < 2; lane++) {
        close_rotation(*room, lane, false);
        room->open[lane] = Close{rotation, false, token.rejoin};
      }
      if (token.rejoin) room->rejoins.emplace_back(b.now(), rotation);
    } else if (token.kind == pg::TokenKind::LOST) {
      for (int lane = 0; lane < 2; lane++) close_rotation(*room, lane, true);
      room->lost_tokens.push_back(b.now());
      note("LOST token of head 0 at lanes 0 and 1");
    } else if (token.kind == pg::TokenKind::SHOT) {
      unsigned channel = unsigned(token.word.field(91, 87));
      unsigned bin = unsigned(token.word.field(86, 76));
      uint32_t shot = uint32_t(token.word.field(75, 44));
      int lane = int(channel / lane_channels);
      room->shots[lane]++;
      if (!room->open[lane])
        fail("lane %d took SHOT (%u, %u) of rotation %u with no rotation open: %s", lane, channel, bin,
             shot / room->bins, token.word.hex().c_str());
      else if (shot / room->bins != room->open[lane]->rotation)
        fail("lane %d took SHOT (%u, %u) of rotation %u while rotation %u was open, so it visits the shot in "
             "another rotation: %s", lane, channel, bin, shot / room->bins, room->open[lane]->rotation,
             token.word.hex().c_str());
    }
  };

  auto previous_record = b.gate->on_record;
  b.gate->on_record = [&b, room, previous_record](int lane, const RecordFields &fields, Femto time) {
    if (previous_record) previous_record(lane, fields, time);
    if (lane == 1 && room->records[1].empty() && b.options.plant == "room_record_lost" && !room->planted) {
      room->planted = true;
      note("plant: lane 1's record of rotation %u hidden from the record checks", fields.rotation);
      return;
    }
    if (lane < 2) room->records[lane].push_back(Close{fields.rotation, fields.lost, fields.first});
  };

  // lane 0's history requests once the stall is over
  auto previous_cycle = b.on_core_cycle;
  b.on_core_cycle = [&b, room, previous_cycle] {
    if (previous_cycle) previous_cycle();
    if (!room->released || !(b.history.valid & 1)) return;
    room->asked_after++;
    if (b.history.ready & 1) room->taken_after++;
  };
  return room;
}

// Each lane's records must be exactly the closes of its tokens, in order.
void records_equal_closes(const RoomWatch &room) {
  for (int lane = 0; lane < 2; lane++) {
    const auto &records = room.records[lane];
    const auto &closes = room.closes[lane];
    size_t common = std::min(records.size(), closes.size());
    for (size_t index = 0; index < common; index++) {
      if (records[index].rotation != closes[index].rotation || records[index].lost != closes[index].lost ||
          records[index].first != closes[index].first) {
        fail("lane %d record %zu is of %s, its tokens close %s", lane, index, close_text(records[index]).c_str(),
             close_text(closes[index]).c_str());
        return;
      }
    }
    if (records.size() != closes.size())
      fail("lane %d sent %zu records, its tokens closed %zu rotations", lane, records.size(), closes.size());
  }
}

// The rotations of each lane's records must be the given ones, in order.
void records_of(const RoomWatch &room, const std::vector<uint32_t> &rotations, const char *which) {
  for (int lane = 0; lane < 2; lane++) {
    std::vector<uint32_t> sent;
    for (const Close &record : room.records[lane]) sent.push_back(record.rotation);
    if (sent == rotations) continue;
    std::string line;
    for (uint32_t rotation : sent) line += " " + std::to_string(rotation);
    fail("lane %d sent records of rotations%s, not one of every rotation %s (%u to %u)", lane, line.c_str(), which,
         rotations.empty() ? 0u : rotations.front(), rotations.empty() ? 0u : rotations.back());
  }
}

std::vector<uint32_t> rotations_sent(const Run &run) {
  std::vector<uint32_t> rotations;
  for (const pg::SceneEvent &event : run.events)
    if (event.head == 0 && is_type(event, pg::WordType::ROTATION) && event.mark != pg::Mark::DROPPED)
      rotations.push_back(uint32_t(event.word.field(91, 68)));
  return rotations;
}

Femto sent_time(const Run &run, uint32_t rotation) {
  for (const pg::SceneEvent &event : run.events)
    if (event.head == 0 && is_type(event, pg::WordType::ROTATION) && uint32_t(event.word.field(91, 68)) == rotation)
      return run.start + Femto(event.time_ps) * 1000;
  return 0;
}

}  // namespace

// Head 0 alone at two bins a rotation, with lane 0's history requests held
// for a while 80 us after the head's first word. A ROTATION then waits for
// room in both lanes and the head's word FIFO fills. The receiver drops
// whole shots once fewer than 21 entries are free and writes only ROTATION
// words into the last 16. A stall that outlasts those entries leaves a
// ROTATION without room, and the head is lost and rejoins.
Task fifo_room(Bench &b, const char *scene, double stall_us, bool restart) {
  Femto stall = Femto(stall_us * double(fs_per_us));
  Run run = load(b, scene);
  run.flush_us = 20;
  Femto first_word = Femto(run.header.head[0].start_ps) * 1000;
  co_await configure(b, run);

  // The lanes' schedule stores lose the oldest shots in the stall, which the
  // model keeps.
  b.gate->compare_overruns = false;
  auto watch = follow_lanes(b, run.header.bins);
  auto room = follow_rotations(b, run.header.bins);
  play(b, run);

  // Points of the returns that wait out the stall may exceed the 1 ms
  // latency. Words wait in the FIFO behind the ROTATION until the lanes
  // have drained, and the receiver drops words for room until then.
  Femto from = run.start + first_word + stall_delay;
  Femto held_after = restart ? 300 * fs_per_us : 100 * fs_per_us;
  b.ethernet->excuse_latency(from - 50 * fs_per_us, from + stall);
  b.front->allow_held(0, from, from + stall + held_after);
  b.front->allow_fifo_loss(0, from, from + stall + 50 * fs_per_us);

  co_await hold_lane_zero(b, *watch, from, stall);
  room->released = true;
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  b.on_token = nullptr;
  if (failed()) co_return;

  co_await lanes_done(b, *watch);
  if (failed()) co_return;
  every_record_sent(*b.gate);
  records_equal_closes(*room);

  note("lane 0's history requests after the stall: %llu cycles with a request, %llu of them taken",
       (unsigned long long)room->asked_after, (unsigned long long)room->taken_after);
  note("SHOTs taken in their own rotation: %llu by lane 0, %llu by lane 1; %llu words dropped for room, %llu held "
       "behind a ROTATION", (unsigned long long)room->shots[0], (unsigned long long)room->shots[1],
       (unsigned long long)b.front->lost_in_fifo, (unsigned long long)b.front->held_late);
  if (b.front->lost_in_fifo == 0) fail("the receiver dropped no word for room, so the FIFO never filled");

  // ROTATION words written into the kept entries
  Femto first_drop = b.front->first_room_drop(0);
  bool restarted = b.front->rotations_without_room(0) != 0;
  std::vector<uint32_t> kept;
  for (const pg::SceneEvent &event : run.events) {
    Femto time = run.start + Femto(event.time_ps) * 1000;
    uint32_t rotation = uint32_t(event.word.field(91, 68));
    if (event.head == 0 && is_type(event, pg::WordType::ROTATION) && time > first_drop && time < from + stall &&
        (!restarted || rotation < b.front->last_rotation_without_room(0)))
      kept.push_back(rotation);
  }
  note("first shot dropped for room, sent by %s (%s into the stall), then %zu ROTATION words kept%s%s%s%s",
       time_text(first_drop).c_str(), time_text(first_drop - std::min(first_drop, from)).c_str(), kept.size(),
       kept.empty() ? "" : ", rotations ", kept.empty() ? "" : std::to_string(kept.front()).c_str(),
       kept.empty() ? "" : " to ", kept.empty() ? "" : std::to_string(kept.back()).c_str());

  // the head's LOST tokens before its scene ended
  std::vector<uint32_t> sent = rotations_sent(run);
  std::vector<Femto> early;
  for (Femto time : room->lost_tokens)
    if (time < run.end) early.push_back(time);

  if (!restart) {
    if (!early.empty())
      fail("head 0 was flagged lost at %s, in its scene, and %llu ROTATION words found no room",
           time_text(early.front()).c_str(), (unsigned long long)b.front->rotations_without_room(0));
    records_of(*room, sent, "that the head sent");
    co_return;
  }

  // One ROTATION without room, a LOST token and a rejoin at a later
  // rotation start. The rotations in between have no record.
  if (b.front->rotations_without_room(0) != 1 || early.size() != 1 || room->rejoins.size() != 2) {
    fail("head 0 had %llu ROTATION words without room, %zu LOST tokens in its scene and %zu rejoins, not 1, 1 and 2",
         (unsigned long long)b.front->rotations_without_room(0), early.size(), room->rejoins.size());
    co_return;
  }
  uint32_t without_room = b.front->last_rotation_without_room(0);
  uint32_t rejoined = room->rejoins[1].second;
  Femto room_end = b.front->last_rotation_without_room_end(0);
  note("ROTATION of rotation %u sent by %s found no room, %s before the stall ended; LOST token at %s, %s after "
       "the stall; rejoin at rotation %u at %s", without_room, time_text(room_end).c_str(),
       time_text(from + stall - std::min(room_end, from + stall)).c_str(), time_text(early.front()).c_str(),
       time_text(early.front() - std::min(early.front(), from + stall)).c_str(), rejoined,
       time_text(room->rejoins[1].first).c_str());
  if (room_end + rotation_time(run) > from + stall)
    fail("the ROTATION without room was sent by %s, less than a rotation before the stall ended at %s",
         time_text(room_end).c_str(), time_text(from + stall).c_str());
  if (rejoined <= without_room)
    fail("head 0 rejoined at rotation %u, not after rotation %u, whose ROTATION found no room", rejoined,
         without_room);
  if (sent_time(run, rejoined) < from + stall)
    fail("head 0 rejoined at rotation %u, sent before the stall ended", rejoined);
  std::vector<uint32_t> live;
  for (uint32_t rotation : sent)
    if (rotation < without_room || rotation >= rejoined) live.push_back(rotation);
  records_of(*room, live, "that the head sent while live");
  for (int lane = 0; lane < 2; lane++) {
    auto lost = std::find_if(room->records[lane].begin(), room->records[lane].end(),
                             [](const Close &record) { return record.lost; });
    if (lost == room->records[lane].end() || lost->rotation + 1 != without_room)
      fail("lane %d did not close rotation %u with the LOST flag", lane, without_room - 1);
    else if (lost + 1 == room->records[lane].end() || !(lost + 1)->first || (lost + 1)->rotation != rejoined)
      fail("lane %d sent no FIRST record of rotation %u right after its LOST record", lane, rejoined);
  }
}

}  // namespace tb
