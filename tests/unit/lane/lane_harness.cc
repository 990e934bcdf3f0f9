// Lane harness against the gate model

#include <verilated.h>

#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <array>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vtb_lanes.h"
#include "pg_model.h"

using namespace pg;

namespace {

struct Options {
  std::string scene;
  uint32_t seed = 1;
  unsigned latency_min = 4;
  unsigned latency_max = 4;
  double request_ready = 1.0;
  double point_ready = 1.0;
  unsigned lag = 0;
  uint64_t max_cycles = 20000000;
  uint64_t port_down_at = 0;
  unsigned port_down_lane = 0;
  unsigned port_down_cycles = 0;
  bool burst = false;
  int slow_head = -1;
  unsigned slow_cycles = 0;
  double refuse = 0.0;
  unsigned refuse_last = 0;
  unsigned no_count = 0;
  bool exact_drops = false;
  bool need_late_drop = false;
  bool show_records = false;
};

[[noreturn]] void usage(const char *message) {
  std::fprintf(stderr,
               "lane_harness: %s\n"
               "usage: lane_harness --scene FILE [--seed N] [--latency MIN:MAX] [--request-ready P]\n"
               "                    [--point-ready P] [--lag CYCLES] [--max-cycles N]\n"
               "                    [--port-down CYCLE:LANE:CYCLES] [--burst] [--slow-rejoin HEAD:CYCLES]\n"
               "                    [--refuse P] [--refuse-last LANE[:LANE...]] [--exact-drops]\n"
               "                    [--no-count HEAD] [--need-late-drop] [--show-records]\n",
               message);
  std::exit(2);
}

Options parse(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string key = argv[i];
    if (key.rfind("+verilator", 0) == 0)
      continue;
    if (key == "--burst") {
      options.burst = true;
      continue;
    }
    if (key == "--exact-drops") {
      options.exact_drops = true;
      continue;
    }
    if (key == "--show-records") {
      options.show_records = true;
      continue;
    }
    if (key == "--need-late-drop") {
      options.need_late_drop = true;
      continue;
    }
    if (i + 1 >= argc)
      usage("option without a value");
    std::string value = argv[++i];
    if (key == "--scene") {
      options.scene = value;
    } else if (key == "--seed") {
      options.seed = std::stoul(value);
    } else if (key == "--latency") {
      if (std::sscanf(value.c_str(), "%u:%u", &options.latency_min, &options.latency_max) != 2 ||
          options.latency_min < 2 || options.latency_max < options.latency_min)
        usage("latency takes MIN:MAX with 2 <= MIN <= MAX");
    } else if (key == "--request-ready") {
      options.request_ready = std::stod(value);
    } else if (key == "--point-ready") {
      options.point_ready = std::stod(value);
    } else if (key == "--lag") {
      options.lag = std::stoul(value);
    } else if (key == "--max-cycles") {
      options.max_cycles = std::stoull(value);
    } else if (key == "--port-down") {
      unsigned long long at = 0;
      if (std::sscanf(value.c_str(), "%llu:%u:%u", &at, &options.port_down_lane, &options.port_down_cycles) != 3 ||
          options.port_down_lane > 7)
        usage("port-down takes CYCLE:LANE:CYCLES");
      options.port_down_at = at;
    } else if (key == "--slow-rejoin") {
      if (std::sscanf(value.c_str(), "%d:%u", &options.slow_head, &options.slow_cycles) != 2 ||
          options.slow_head < 0 || options.slow_head >= head_count)
        usage("slow-rejoin takes HEAD:CYCLES");
    } else if (key == "--refuse") {
      options.refuse = std::stod(value);
    } else if (key == "--no-count") {
      unsigned head = std::stoul(value);
      if (head >= unsigned(head_count))
        usage("no-count takes a head number");
      options.no_count |= 1u << head;
    } else if (key == "--refuse-last") {
      const char *text = value.c_str();
      while (*text) {
        char *end = nullptr;
        unsigned long lane = std::strtoul(text, &end, 10);
        if (end == text || lane >= unsigned(lane_count) || (*end && *end != ':'))
          usage("refuse-last takes lane numbers 0 to 7 joined by colons");
        options.refuse_last |= 1u << lane;
        text = *end ? end + 1 : end;
      }
    } else {
      usage("unknown option");
    }
  }
  if (options.scene.empty())
    usage("no scene given");
  if (options.exact_drops && !options.port_down_cycles)
    usage("exact-drops needs a port-down");
  return options;
}

// copy between model bit vectors and Verilator wide signals
template <unsigned Width>
void put(EData *wide, unsigned offset, const Bits<Width> &bits) {
  for (unsigned i = 0; i < Width; i++) {
    unsigned at = offset + i;
    EData mask = EData(1) << (at % 32);
    if (bits.bit(i))
      wide[at / 32] |= mask;
    else
      wide[at / 32] &= ~mask;
  }
}

template <unsigned Width>
Bits<Width> get(const EData *wide, unsigned offset) {
  Bits<Width> bits;
  for (unsigned i = 0; i < Width; i++) {
    unsigned at = offset + i;
    if ((wide[at / 32] >> (at % 32)) & 1)
      bits.part[i / 32] |= uint32_t(1) << (i % 32);
  }
  return bits;
}

uint32_t narrow(const EData *wide, unsigned offset, unsigned width) {
  uint32_t value = 0;
  for (unsigned i = 0; i < width; i++)
    value |= uint32_t((wide[(offset + i) / 32] >> ((offset + i) % 32)) & 1) << i;
  return value;
}

struct Response {
  uint64_t ready = 0;
  PixelBits data;
};

struct LaneSide {
  std::deque<Response> responses;
  std::vector<Point> points;
  std::vector<CountRecord> records;
  std::vector<HistoryWrite> writes;
  bool shot_open = false;
  bool port_ready = true;
  unsigned lowest_free = 511;
  uint64_t longest_latency = 0;
  uint64_t points_before_port = 0;
  uint64_t refused = 0;
};

// A visit that a lane dropped, in the model's epoch count of its head
struct Drop {
  int lane = 0;
  uint32_t epoch = 0;
  uint32_t rotation = 0;
  unsigned bin = 0;
  unsigned channel = 0;
};

// Lane 2h + 1 held at its last (16, b) of an epoch across the loss and the
// rejoin of head h
struct Hold {
  int lane = -1;
  size_t shot = 0;
  size_t rejoin = 0;
  uint32_t pixel = 0;
  uint32_t rotation = 0;
  unsigned bin = 0;
  bool active = false;
  bool done = false;
  bool rejoin_sent = false;
  uint64_t start = 0;
  uint64_t end = 0;
  uint64_t rejoin_cycle = 0;
  int lead = 0;
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Options options = parse(argc, argv);
  std::mt19937 random(options.seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  std::uniform_int_distribution<unsigned> latency(options.latency_min, options.latency_max);

  // stamp the scene's tokens and gate them in the model
  std::printf("lane_harness: scene %s, seed %u, latency %u:%u, request ready %.2f, point ready %.2f, lag %u%s\n",
              options.scene.c_str(), options.seed, options.latency_min, options.latency_max,
              options.request_ready, options.point_ready, options.lag, options.burst ? ", bursts" : "");
  std::vector<LaneToken> tokens;
  unsigned bins = pixel_stride;
  std::array<bool, head_count> present{};
  std::array<ParameterSet, head_count> sets;
  {
    SceneReader reader(options.scene);
    const SceneHeader &header = reader.header();
    bins = header.bins;
    FrontEndModel front(header);
    for (int h = 0; h < head_count; h++) {
      if (!header.head[h].present)
        continue;
      present[h] = true;
      sets[h] = header.head[h].set;
      if (options.no_count >> h & 1)
        sets[h].count_enable = false;
      front.set_parameters(h, sets[h]);
    }
    SceneEvent event;
    LaneToken token;
    uint64_t end_ps = 0;
    std::vector<SceneEvent> events;
    while (reader.next(event))
      events.push_back(event);

    for (const SceneEvent &item : events) {
      uint64_t end = item.kind == EventKind::WORD ? word_end_ps(header, item) : item.time_ps;
      end_ps = std::max(end_ps, end);
      front.feed(item);
      while (front.pop(token))
        tokens.push_back(token);
    }
    // let every head time out, so each lane ends on a LOST token
    front.finish(end_ps + 20000000);
    while (front.pop(token))
      tokens.push_back(token);
  }
  // Stamp each half bin's SHOT and RETURN tokens of a head one link word
  // (8 cycles) apart from the first, so a lane takes its 16 shots as one
  // burst, then merge the heads again in stamp order.
  if (options.burst) {
    struct Item {
      uint64_t stamp;
      size_t order;
      LaneToken token;
    };
    std::vector<Item> items;
    std::array<int64_t, head_count> group;
    std::array<uint64_t, head_count> next{};
    group.fill(-1);
    for (size_t i = 0; i < tokens.size(); i++) {
      const LaneToken &token = tokens[i];
      int h = token.head & 3;
      uint64_t stamp = token.stamp;
      if (token.kind == TokenKind::SHOT || token.kind == TokenKind::RETURN) {
        LinkWord fields = unpack_word(token.word);
        int64_t key = int64_t(fields.bin) * 2 + (fields.channel >> 4);
        if (key != group[h])
          next[h] = std::max<uint64_t>(next[h], token.stamp);
        group[h] = key;
        stamp = next[h];
        next[h] += 8;
      } else {
        group[h] = -1;
        next[h] = std::max<uint64_t>(next[h], token.stamp);
      }
      items.push_back(Item{stamp, i, token});
    }
    std::stable_sort(items.begin(), items.end(), [](const Item &a, const Item &b) { return a.stamp < b.stamp; });
    uint64_t last = 0;
    std::array<size_t, head_count> last_order{};
    std::array<bool, head_count> seen{};
    for (size_t i = 0; i < items.size(); i++) {
      Item &item = items[i];
      if (i && item.stamp <= last)
        item.stamp = last + 1;
      last = item.stamp;
      int h = item.token.head & 3;
      if (seen[h] && item.order < last_order[h]) {
        std::printf("lane_harness: FAIL: bursts reorder head %d\n", h);
        return 1;
      }
      seen[h] = true;
      last_order[h] = item.order;
      item.token.stamp = uint32_t(item.stamp);
      tokens[i] = item.token;
    }
  }
  if (tokens.empty()) {
    std::printf("lane_harness: FAIL: the scene gives no tokens\n");
    return 1;
  }
  // Pick the SHOTs to refuse as a full lane queue would, and tell the
  // model. A forced refusal takes the last position of every other rotation
  // of a lane, so that the rotation after it is clean but for the late fill.
  std::vector<bool> refuse(tokens.size(), false);
  std::vector<Drop> refusals;
  std::vector<Drop> last_refusals;
  if (options.refuse > 0 || options.refuse_last) {
    std::mt19937 pick(options.seed * 7919u + 1);
    std::array<uint32_t, head_count> rotation{};
    std::array<unsigned, head_count> rotations_seen{};
    unsigned count = 0;
    for (size_t i = 0; i < tokens.size(); i++) {
      const LaneToken &token = tokens[i];
      int h = token.head & 3;
      if (token.kind == TokenKind::ROTATION) {
        rotation[h] = uint32_t(token.word.field(91, 68));
        rotations_seen[h]++;
      }
      if (token.kind != TokenKind::SHOT)
        continue;
      bool drawn = options.refuse > 0 && unit(pick) < options.refuse;
      LinkWord fields = unpack_word(token.word);
      int lane = lane_of(h, fields.channel);
      bool forced = (options.refuse_last >> lane & 1) && fields.bin == bins - 1 && fields.channel % 16 == 15 &&
                    rotations_seen[h] % 2 == 1;
      if (!drawn && !forced)
        continue;
      refuse[i] = true;
      count++;
      refusals.push_back(Drop{lane, 0, rotation[h], fields.bin, fields.channel});
      if (forced)
        last_refusals.push_back(refusals.back());
    }
    std::printf("lane_harness: %u SHOTs refused as if the queue were full, %zu of them at a rotation's last "
                "position\n", count, last_refusals.size());
    for (int lane = 0; lane < lane_count; lane++) {
      bool seen = false;
      for (const Drop &drop : last_refusals)
        seen = seen || drop.lane == lane;
      if ((options.refuse_last >> lane & 1) && !seen) {
        std::printf("lane_harness: FAIL: lane %d has no rotation whose last position could be refused\n", lane);
        return 1;
      }
    }
  }

  // find the last (16, b) of head h before its first loss that a rejoin follows
  Hold hold;
  if (options.slow_head >= 0) {
    int h = options.slow_head;
    size_t lost = 0;
    bool lost_seen = false;
    bool shot_seen = false;
    std::array<uint32_t, head_count> rotation{};
    for (size_t i = 0; i < tokens.size() && !hold.rejoin; i++) {
      const LaneToken &token = tokens[i];
      if ((token.head & 3) != h)
        continue;
      if (token.kind == TokenKind::ROTATION)
        rotation[h] = uint32_t(token.word.field(91, 68));
      if (token.kind == TokenKind::LOST && !lost_seen && shot_seen) {
        lost_seen = true;
        lost = i;
      }
      if (token.kind == TokenKind::ROTATION && token.rejoin && lost_seen)
        hold.rejoin = i;
      if (token.kind == TokenKind::SHOT && !lost_seen) {
        LinkWord fields = unpack_word(token.word);
        if (fields.channel == 16) {
          shot_seen = true;
          hold.shot = i;
          hold.rotation = rotation[h];
          hold.bin = fields.bin;
          hold.pixel = pixel_index(h, 16, fields.bin);
        }
      }
    }
    if (!hold.rejoin) {
      std::printf("lane_harness: FAIL: head %d has no loss followed by a rejoin\n", h);
      return 1;
    }
    hold.lane = 2 * h + 1;
    std::printf("lane_harness: lane %d will be held at (16, %u) of rotation %u, LOST is token %zu, rejoin token %zu\n",
                hold.lane, hold.bin, hold.rotation, lost, hold.rejoin);
  }

  // run the lanes
  auto top = std::make_unique<Vtb_lanes>();
  std::vector<LaneSide> lanes(lane_count);
  std::vector<PixelBits> memory(pixel_count);
  uint64_t offset = uint64_t(tokens.front().stamp) - 16;
  size_t next_token = 0;
  uint32_t last_broadcast = 0;
  bool broadcast_started = false;
  uint64_t watermark = 0;
  uint64_t quiet = 0;
  uint64_t cycle = 0;
  unsigned errors = 0;
  unsigned refused = 0;
  unsigned early_halos = 0;
  std::vector<Drop> drops;
  unsigned lost_writes = 0;

  top->core_clk = 0;
  top->core_rst_n = 0;
  top->bin_count = bins;
  top->eval();

  for (cycle = 0; cycle < options.max_cycles; cycle++) {
    uint64_t now = cycle + offset;
    bool active = false;
    top->core_rst_n = cycle >= 4;

    // distribute at most one token, stamped with this cycle
    top->tok_valid = 0;
    top->sched_valid = 0;
    top->sched_flush = 0;
    if (next_token < tokens.size() && tokens[next_token].stamp <= now) {
      size_t index = next_token++;
      const LaneToken &token = tokens[index];
      if (hold.lane >= 0 && index == hold.rejoin) {
        hold.rejoin_sent = true;
        hold.rejoin_cycle = cycle;
      }
      if (tokens[index].kind == TokenKind::ROTATION && tokens[index].rejoin)
        std::printf("lane_harness: cycle %llu: head %d rejoins at rotation %u\n", (unsigned long long)cycle,
                    tokens[index].head & 3, uint32_t(tokens[index].word.field(91, 68)));
      TokenBits bits = pack_token(token);
      active = true;
      auto send = [&](int lane, unsigned need) {
        unsigned free = unsigned(narrow(&top->tok_free[0], 9 * lane, 9));
        if (free < need)
          return false;
        put(&top->tok[0], 136 * lane, bits);
        top->tok_valid |= 1 << lane;
        return true;
      };
      int head = token.head & 3;
      if (token.kind == TokenKind::SHOT) {
        LinkWord fields = unpack_word(token.word);
        ScheduleEntry entry{token.stamp, uint8_t(head), fields.channel, fields.bin, read_shot_code(token.word)};
        top->sched_valid = 1;
        top->sched_flush = broadcast_started && token.stamp - last_broadcast > 8192;
        broadcast_started = true;
        last_broadcast = token.stamp;
        put(&top->sched[0], 0, pack_schedule(entry));
        int lane = lane_of(head, fields.channel);
        if (refuse[index]) {
          lanes[lane].shot_open = false;
          lanes[lane].refused++;
        } else {
          lanes[lane].shot_open = send(lane, 6);
        }
        if (!lanes[lane].shot_open && !refuse[index]) {
          refused++;
          std::printf("lane_harness: cycle %llu: lane %d refused a SHOT, queue full\n", (unsigned long long)cycle,
                      lane);
        }
      } else if (token.kind == TokenKind::RETURN) {
        LinkWord fields = unpack_word(token.word);
        int lane = lane_of(head, fields.channel);
        if (lanes[lane].shot_open)
          send(lane, 1);
      } else {
        for (int lane = 2 * head; lane <= 2 * head + 1; lane++) {
          if (!send(lane, 1)) {
            refused++;
            std::printf("lane_harness: cycle %llu: lane %d refused a %s token\n", (unsigned long long)cycle, lane,
                        token.kind == TokenKind::LOST ? "LOST" : "ROTATION");
          }
        }
      }
    }

    // every token stamped before this cycle is in the stores
    uint64_t lag = 1 + (options.lag ? random() % (options.lag + 1) : 0);
    if (now > lag && now - lag > watermark)
      watermark = now - lag;
    top->watermark = uint32_t(watermark);

    // answer the history ports and take points
    top->hist_req_ready = 0;
    top->hist_rdata_valid = 0;
    top->point_ready = 0;
    top->hist_port_ready = 0;
    for (int lane = 0; lane < lane_count; lane++) {
      LaneSide &side = lanes[lane];
      bool down = options.port_down_cycles && unsigned(lane) == options.port_down_lane &&
                  cycle >= options.port_down_at && cycle < options.port_down_at + options.port_down_cycles;
      if (down && side.port_ready)
        side.responses.clear();
      side.port_ready = !down;
      top->hist_port_ready |= side.port_ready << lane;

      // hold the slow lane from its read of (16, b) until after the rejoin
      bool held = false;
      if (lane == hold.lane && !hold.done) {
        bool offered = (top->hist_req_valid >> lane & 1) && next_token > hold.shot;
        if (!hold.active && offered) {
          HistoryRequest request = unpack_request(get<163>(&top->hist_req[0], 163 * lane));
          if (!request.write && request.pixel == hold.pixel) {
            hold.active = true;
            hold.start = cycle;
          }
        }
        if (hold.active && hold.rejoin_sent && cycle >= hold.rejoin_cycle + options.slow_cycles) {
          hold.active = false;
          hold.done = true;
          hold.end = cycle;
        }
        held = hold.active;
      }
      bool ready = unit(random) < options.request_ready;
      if (ready && side.port_ready && !held)
        top->hist_req_ready |= 1 << lane;
      if (!side.responses.empty() && side.responses.front().ready <= cycle) {
        top->hist_rdata_valid |= 1 << lane;
        put(&top->hist_rdata[0], 144 * lane, side.responses.front().data);
        side.responses.pop_front();
        active = true;
      }
      if (unit(random) < options.point_ready)
        top->point_ready |= 1 << lane;
    }

    top->core_clk = 0;
    top->eval();

    // record the transfers of this cycle
    for (int lane = 0; lane < lane_count; lane++) {
      LaneSide &side = lanes[lane];
      if ((top->hist_req_valid >> lane & 1) && (top->hist_req_ready >> lane & 1)) {
        HistoryRequest request = unpack_request(get<163>(&top->hist_req[0], 163 * lane));
        active = true;
        if (request.pixel >= uint32_t(pixel_count)) {
          std::printf("lane_harness: FAIL: lane %d requested pixel %u\n", lane, request.pixel);
          errors++;
          continue;
        }
        if (request.write) {
          memory[request.pixel] = pack_pixel(request.data);
          side.writes.push_back(HistoryWrite{request.pixel, request.data});
        } else {
          side.responses.push_back(Response{cycle + latency(random), memory[request.pixel]});
        }
      }
      if ((top->point_valid >> lane & 1) && (top->point_ready >> lane & 1) && (top->point_record >> lane & 1)) {
        CountRecord record = unpack_record(get<96>(&top->point[0], 96 * lane));
        record.lane = uint8_t(lane);
        record.points_before = side.points.size();
        record.sent = true;
        side.records.push_back(record);
        active = true;
      } else if ((top->point_valid >> lane & 1) && (top->point_ready >> lane & 1)) {
        side.points.push_back(unpack_point(get<96>(&top->point[0], 96 * lane)));
        side.longest_latency = std::max<uint64_t>(side.longest_latency, uint32_t(now - side.points.back().stamp));
        active = true;
      }
      if (cycle > 8)
        side.lowest_free = std::min<unsigned>(side.lowest_free, narrow(&top->tok_free[0], 9 * lane, 9));
      if (options.port_down_cycles && cycle == options.port_down_at)
        side.points_before_port = side.points.size();
      if (!side.responses.empty())
        active = true;
    }

    top->core_clk = 1;
    top->eval();

    // A lane may send a halo pixel only while the other lane reports its
    // epoch or a later one.
    for (int lane = 0; lane < lane_count; lane++) {
      int8_t own = int8_t(top->progress_epoch >> (8 * lane));
      int8_t other = int8_t(top->progress_epoch >> (8 * (lane ^ 1)));
      if ((top->halo_valid >> lane & 1) && int8_t(other - own) < 0) {
        early_halos++;
        if (early_halos <= 4)
          std::printf("lane_harness: cycle %llu: lane %d sent a halo pixel in epoch %d while lane %d is in epoch %d\n",
                      (unsigned long long)cycle, lane, own, lane ^ 1, other);
      }
      if (hold.active && lane == hold.lane)
        hold.lead = std::max(hold.lead, int(int8_t(other - own)));

      // The back stage counts a rejoin and a LOST token each, so its epoch
      // 2e - 1 is the model's epoch e.
      if (top->visit_dropped >> lane & 1)
        drops.push_back(Drop{lane, (uint32_t(uint8_t(own)) + 1) / 2,
                             narrow(&top->progress_rotation[0], 24 * lane, 24),
                             narrow(&top->progress_bin[0], 11 * lane, 11),
                             unsigned(top->progress_channel >> (5 * lane)) & 31});
      if (top->write_lost >> lane & 1)
        lost_writes++;
    }

    quiet = active ? 0 : quiet + 1;
    if (next_token == tokens.size() && quiet > 4000)
      break;
    if (cycle % 200000 == 0 && cycle)
      std::printf("lane_harness: cycle %llu, %zu of %zu tokens sent\n", (unsigned long long)cycle, next_token,
                  tokens.size());
  }
  if (cycle >= options.max_cycles) {
    std::printf("lane_harness: FAIL: no end after %llu cycles\n", (unsigned long long)cycle);
    errors++;
  }
  std::printf("lane_harness: lanes quiet at cycle %llu\n", (unsigned long long)cycle);

  // Read the counters through the port. The lanes have been quiet for 4,000
  // cycles, far longer than the 16 cycles that a counter bank lags.
  std::array<std::array<uint32_t, LANE_COUNTERS>, 8> lane_counts{};
  top->tok_valid = 0;
  top->sched_valid = 0;
  top->hist_rdata_valid = 0;
  for (int k = 0; k < LANE_COUNTERS; k++) {
    top->core_clk = 0;
    top->counter_address = k;
    top->eval();
    top->core_clk = 1;
    top->eval();
    for (int lane = 0; lane < 8; lane++) lane_counts[lane][k] = top->counter_data[lane];
  }
  if (refused) {
    std::printf("lane_harness: FAIL: %u tokens refused for a full queue\n", refused);
    errors++;
  }
  if (early_halos) {
    std::printf("lane_harness: FAIL: %u halo pixels sent ahead of the other lane's epoch\n", early_halos);
    errors++;
  }
  // Gate the tokens in the model. With exact drops it drops the visits
  // that the lanes dropped, each given once its head's epoch has begun,
  // because a position can repeat in a later epoch.
  GateModel gate(bins);
  for (int h = 0; h < head_count; h++)
    if (present[h])
      gate.commit_at_once(h, sets[h]);
  for (const Drop &drop : refusals)
    gate.drop_shot(drop.lane, drop.lane / 2, drop.channel, drop.bin, drop.rotation, DropCause::QUEUE_FULL);
  gate.keep_history_writes(true);
  std::array<uint32_t, head_count> epochs{};
  for (const LaneToken &token : tokens) {
    gate.push(token);
    if (!options.exact_drops || token.kind != TokenKind::ROTATION || !token.rejoin)
      continue;
    int h = token.head & 3;
    epochs[h]++;
    gate.run();
    for (const Drop &drop : drops)
      if (drop.lane / 2 == h && drop.epoch == epochs[h])
        gate.drop_shot(drop.lane, h, drop.channel, drop.bin, drop.rotation, DropCause::HISTORY_NOT_READY);
  }
  gate.finish();
  std::printf("lane_harness: %zu tokens, %u bins, model done\n", tokens.size(), bins);
  if (options.exact_drops) {
    std::printf("lane_harness: %zu visits dropped, %u writes discarded, given to the model\n", drops.size(),
                lost_writes);
    for (const Drop &drop : drops)
      if (drop.bin == bins - 1 && drop.channel % 16 == 15)
        std::printf("lane_harness: lane %d dropped the last position of rotation %u\n", drop.lane, drop.rotation);
    if (drops.empty()) {
      std::printf("lane_harness: FAIL: the port went down but no visit was dropped\n");
      errors++;
    }
    if (lost_writes) {
      std::printf("lane_harness: FAIL: the port discarded a write, which the model cannot follow\n");
      errors++;
    }
  }

  if (hold.lane >= 0) {
    std::printf("lane_harness: lane %d held from cycle %llu to %llu, rejoin sent at cycle %llu, lane %d ahead by %d "
                "epoch counts\n",
                hold.lane, (unsigned long long)hold.start, (unsigned long long)hold.end,
                (unsigned long long)hold.rejoin_cycle, hold.lane ^ 1, hold.lead);
    if (!hold.done || hold.lead < 2) {
      std::printf("lane_harness: FAIL: the other lane did not take the rejoin while lane %d was held\n", hold.lane);
      errors++;
    }
  }

  // compare points, history writes and counters lane by lane
  uint64_t all_late_drops = 0;
  static const char *const counter_names[LANE_COUNTERS] = {
      "shots", "returns", "accepted", "code mismatches", "neighbor", "other head", "window overflows",
      "below threshold", "points", "points dropped", "dropped queue full", "dropped not ready",
      "schedule overruns", "filled visits"};
  for (int lane = 0; lane < lane_count; lane++) {
    LaneSide &side = lanes[lane];
    bool inexact = options.port_down_cycles && !options.exact_drops;
    bool port_test = inexact && unsigned(lane) == options.port_down_lane;
    bool partner = inexact && unsigned(lane) == (options.port_down_lane ^ 1);
    std::vector<CountRecord> expected_records;
    for (const CountRecord &record : gate.records(lane))
      if (record.sent)
        expected_records.push_back(record);
    if (partner) {
      // The partner's edge channel votes with halo pixels that the model
      // still has, so leave those points out of the comparison, and place
      // each record among the points that stay.
      unsigned edge = lane % 2 ? 16 : 15;
      auto off_edge = [edge](const Point &point) { return point.channel == edge; };
      auto kept = [&](const auto &points, uint64_t before) {
        return uint64_t(std::count_if(points.begin(), points.begin() + before,
                                      [&](const Point &point) { return !off_edge(point); }));
      };
      for (CountRecord &record : expected_records)
        record.points_before = kept(gate.points(lane), record.points_before);
      for (CountRecord &record : side.records)
        record.points_before = kept(side.points, record.points_before);
      std::deque<Point> &model = gate.points(lane);
      model.erase(std::remove_if(model.begin(), model.end(), off_edge), model.end());
      side.points.erase(std::remove_if(side.points.begin(), side.points.end(), off_edge), side.points.end());
    }
    const std::deque<Point> &expected = gate.points(lane);
    size_t matched = 0;
    while (matched < expected.size() && matched < side.points.size() && expected[matched] == side.points[matched])
      matched++;
    bool points_differ = matched != expected.size() || matched != side.points.size();
    if (port_test) {
      // The model cannot know which shots the lane drops, so check the
      // points before the outage, the drop count, and that points resume.
      uint32_t dropped = lane_counts[lane][LANE_DROPPED_NOT_READY];
      std::printf("lane_harness: lane %d: port down at cycle %llu, %llu points before, %zu match the model, "
                  "%u shots dropped, %zu points after\n",
                  lane, (unsigned long long)options.port_down_at, (unsigned long long)side.points_before_port,
                  matched, dropped, side.points.size() - side.points_before_port);
      if (matched < side.points_before_port || dropped == 0 || side.points.size() <= side.points_before_port) {
        errors++;
        std::printf("lane_harness: lane %d does not drop and resume as expected\n", lane);
      }
      points_differ = false;
    }
    if (points_differ) {
      errors++;
      std::printf("lane_harness: lane %d points differ at %zu (model %zu, lane %zu)\n", lane, matched,
                  expected.size(), side.points.size());
      if (matched < expected.size())
        std::printf("  model %s\n", describe(expected[matched]).c_str());
      if (matched < side.points.size())
        std::printf("  lane  %s\n", describe(side.points[matched]).c_str());
    }

    // Compare the sent records in order with their place among the points.
    // Where the port lane dropped visits that the model does not know, a
    // record keeps its rotation and flags, its counts are at most the
    // model's, and a rotation with a drop must show GAP.
    std::vector<uint32_t> dropped_rotations;
    for (const Drop &drop : drops)
      if (drop.lane == lane)
        dropped_rotations.push_back(drop.rotation);
    unsigned record_errors = 0;
    unsigned bounded = 0;
    for (size_t k = 0; k < std::max(expected_records.size(), side.records.size()); k++) {
      const CountRecord *want = k < expected_records.size() ? &expected_records[k] : nullptr;
      const CountRecord *got = k < side.records.size() ? &side.records[k] : nullptr;
      bool same = want && got && want->word() == got->word() && want->points_before == got->points_before;
      if (port_test && want && got) {
        bool dropped = std::find(dropped_rotations.begin(), dropped_rotations.end(), want->rotation) !=
                       dropped_rotations.end();
        bool placed = want->points_before > matched || got->points_before > matched ||
                      want->points_before == got->points_before;
        same = placed && want->rotation == got->rotation && want->lost == got->lost && want->first == got->first;
        if (dropped) {
          bounded++;
          same = same && got->gap && (!got->overflow || want->overflow);
          for (int g = 0; g < head_count; g++)
            same = same && got->count[g] <= want->count[g];
        } else {
          same = same && want->word() == got->word();
        }
      }
      if (same)
        continue;
      record_errors++;
      if (record_errors <= 3) {
        std::printf("lane_harness: lane %d record %zu differs%s\n", lane, k,
                    port_test ? " beyond the rules of a dropped rotation" : "");
        std::printf("  model %s\n", want ? describe(*want).c_str() : "none");
        std::printf("  lane  %s\n", got ? describe(*got).c_str() : "none");
      }
    }
    if (record_errors) {
      errors++;
      std::printf("lane_harness: lane %d records differ in %u places (model %zu, lane %zu)\n", lane, record_errors,
                  expected_records.size(), side.records.size());
    }
    if (port_test)
      std::printf("lane_harness: lane %d: %zu records, %u of rotations with a drop held to the bounds\n", lane,
                  side.records.size(), bounded);

    if (options.show_records)
      for (const CountRecord &record : side.records)
        std::printf("lane_harness: %s\n", describe(record).c_str());

    // sum up what the records carried
    std::array<uint64_t, head_count> totals{};
    unsigned flagged[4] = {};
    for (const CountRecord &record : side.records) {
      for (int g = 0; g < head_count; g++)
        totals[g] += record.count[g];
      flagged[0] += record.lost;
      flagged[1] += record.first;
      flagged[2] += record.gap;
      flagged[3] += record.overflow;
    }
    std::printf("lane_harness: lane %d: %zu records, LOST %u, FIRST %u, GAP %u, OVERFLOW %u, counts by head %llu %llu "
                "%llu %llu\n", lane, side.records.size(), flagged[0], flagged[1], flagged[2], flagged[3],
                (unsigned long long)totals[0], (unsigned long long)totals[1], (unsigned long long)totals[2],
                (unsigned long long)totals[3]);

    // A head with COUNT_ENABLE clear keeps its lanes' records, which the
    // model must still close.
    size_t unsent = 0;
    for (const CountRecord &record : gate.records(lane))
      unsent += !record.sent;
    if (options.no_count >> (lane / 2) & 1) {
      std::printf("lane_harness: lane %d: COUNT_ENABLE clear, %zu records kept back by the model\n", lane, unsent);
      if (!unsent || !side.records.empty()) {
        errors++;
        std::printf("lane_harness: lane %d sent %zu records with COUNT_ENABLE clear\n", lane, side.records.size());
      }
    }

    // The own head's counts add up to counter 4 wherever the model's do.
    uint64_t own = 0;
    uint64_t model_own = 0;
    for (const CountRecord &record : side.records)
      own += record.count[lane / 2];
    for (const CountRecord &record : gate.records(lane))
      model_own += record.count[lane / 2];
    if (auto open = gate.open_rotation(lane))
      model_own += open->count[lane / 2];
    if (!port_test && !unsent && model_own == gate.counters(lane)[LANE_NEIGHBOR] &&
        own != lane_counts[lane][LANE_NEIGHBOR]) {
      errors++;
      std::printf("lane_harness: lane %d own head counts add up to %llu, counter 4 reads %u\n", lane,
                  (unsigned long long)own, lane_counts[lane][LANE_NEIGHBOR]);
    }

    // Judge GAP without the model. A rotation whose last position was
    // refused and that a ROTATION closed shows GAP, and the rotation after
    // it, which takes the late fill, does not unless a visit of its own was
    // dropped. Only lanes without other fills are judged, because a dropped
    // link word also fills.
    if (options.refuse_last >> lane & 1) {
      std::vector<uint32_t> refused_rotations;
      for (const Drop &drop : last_refusals)
        if (drop.lane == lane)
          refused_rotations.push_back(drop.rotation);
      if (options.refuse > 0 || (options.port_down_cycles && !options.exact_drops) ||
          gate.counters(lane)[LANE_FILLED_VISITS] > refused_rotations.size()) {
        std::printf("lane_harness: lane %d has other fills or drops, GAP judged against the model only\n", lane);
      } else {
        unsigned judged = 0;
        for (const CountRecord &record : side.records) {
          bool refused = std::find(refused_rotations.begin(), refused_rotations.end(), record.rotation) !=
                         refused_rotations.end();
          bool dropped = std::find(dropped_rotations.begin(), dropped_rotations.end(), record.rotation) !=
                         dropped_rotations.end();
          bool gap = (refused && !record.lost) || dropped;
          judged++;
          if (record.gap != gap) {
            errors++;
            std::printf("lane_harness: lane %d record of rotation %u has GAP %d, a refused last position %s\n",
                        lane, record.rotation, record.gap, refused ? "in it" : "only in an earlier rotation");
          }
        }
        std::printf("lane_harness: lane %d: GAP of %u records judged by the refused last positions\n", lane,
                    judged);
        if (judged < 2) {
          errors++;
          std::printf("lane_harness: lane %d sent too few records to judge a late fill\n", lane);
        }
      }
    }

    const std::deque<HistoryWrite> &writes = gate.history_writes(lane);
    size_t same = 0;
    while (same < writes.size() && same < side.writes.size() && writes[same].pixel == side.writes[same].pixel &&
           writes[same].data == side.writes[same].data)
      same++;
    if (!port_test && (same != writes.size() || same != side.writes.size())) {
      errors++;
      std::printf("lane_harness: lane %d history writes differ at %zu (model %zu, lane %zu)\n", lane, same,
                  writes.size(), side.writes.size());
      if (same < writes.size())
        std::printf("  model pixel %u %s\n", writes[same].pixel, pack_pixel(writes[same].data).hex().c_str());
      if (same < side.writes.size())
        std::printf("  lane  pixel %u %s\n", side.writes[same].pixel,
                    pack_pixel(side.writes[same].data).hex().c_str());
    }

    std::printf("lane_harness: lane %d: %zu points, %zu records, %zu writes, queue peak %u, point latency %llu cycles, "
                "counters",
                lane, side.points.size(), side.records.size(), side.writes.size(), 512 - side.lowest_free,
                (unsigned long long)side.longest_latency);
    for (int k = 0; k < LANE_COUNTERS; k++) {
      uint32_t value = lane_counts[lane][k];
      std::printf(" %u", value);
      bool vote_count = k == LANE_ACCEPTED || k == LANE_BELOW_THRESHOLD || k == LANE_POINTS ||
                        k == LANE_POINTS_DROPPED;
      uint64_t expected = gate.counters(lane)[k];
      if (k == LANE_DROPPED_QUEUE_FULL)
        expected -= std::min<uint64_t>(expected, side.refused);
      if (value != uint32_t(expected) && !port_test && !(partner && vote_count)) {
        errors++;
        std::printf("\nlane_harness: lane %d counter %d (%s) is %u, model %llu\n", lane, k, counter_names[k], value,
                    (unsigned long long)expected);
      }
    }
    std::printf("\n");
    // The model keeps one drop per position, so a refused SHOT whose late
    // fill the port dropped reaches it as a SHOT dropped for the port. The
    // records and the other counters come out the same.
    uint64_t late_drops = 0;
    for (const Drop &drop : drops)
      for (const Drop &refusal : refusals)
        late_drops += options.exact_drops && drop.lane == lane && refusal.lane == lane &&
                      drop.rotation == refusal.rotation && drop.bin == refusal.bin && drop.channel == refusal.channel;
    if (late_drops)
      std::printf("lane_harness: lane %d: %llu refused positions whose late fill the port dropped\n", lane,
                  (unsigned long long)late_drops);
    all_late_drops += late_drops;
    if (gate.counters(lane)[LANE_DROPPED_QUEUE_FULL] + late_drops != side.refused) {
      errors++;
      std::printf("lane_harness: lane %d: the model counts %llu refused SHOTs, the harness refused %llu\n", lane,
                  (unsigned long long)gate.counters(lane)[LANE_DROPPED_QUEUE_FULL],
                  (unsigned long long)side.refused);
    }
  }

  if (options.need_late_drop && !all_late_drops) {
    errors++;
    std::printf("lane_harness: FAIL: the port outage met no late fill, so it must be moved to one\n");
  }

  top->final();
  if (errors) {
    std::printf("lane_harness: FAIL: %u problems\n", errors);
    return 1;
  }
  std::printf("lane_harness: PASS\n");
  return 0;
}
