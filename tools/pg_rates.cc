// Accept and reject rates of a scene

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "pg_model.h"

using namespace pg;

namespace {

[[noreturn]] void usage(const char *message) {
  std::fprintf(stderr, "pg_rates: %s\nusage: pg_rates SCENE [--lanes] [--records]\n", message);
  std::exit(2);
}

double share(uint64_t part, uint64_t whole) { return whole ? 100.0 * double(part) / double(whole) : 0.0; }

std::string flags(const CountRecord &record) {
  std::string text;
  if (record.lost) text += "L";
  if (record.first) text += "F";
  if (record.gap) text += "G";
  if (record.overflow) text += "O";
  return text.empty() ? "-" : text;
}

void print_record(const char *kind, const CountRecord &record) {
  std::printf("%-4u %-6s %8u %-5s %8u %8u %8u %8u %13llu %s\n", record.lane, kind, record.rotation,
              flags(record).c_str(), record.count[0], record.count[1], record.count[2], record.count[3],
              (unsigned long long)record.points_before, record.word().hex().c_str());
}

// Print every record and each lane's totals, and return the number of lanes
// whose own-head count differs from counter 4.
int report_records(GateModel &gate) {
  std::printf("\nCount records (kind: sent, unsent or still open; flags LOST, FIRST, GAP, OVERFLOW)\n");
  std::printf("%-4s %-6s %8s %-5s %8s %8s %8s %8s %13s %s\n", "lane", "kind", "rotation", "flags", "head 0",
              "head 1", "head 2", "head 3", "points before", "record");
  for (int l = 0; l < lane_count; l++) {
    for (const CountRecord &record : gate.records(l))
      print_record(record.sent ? "sent" : "unsent", record);
    if (auto open = gate.open_rotation(l))
      print_record("open", *open);
  }

  std::printf("\nCounts per explaining head, all closes and the open rotation\n");
  std::printf("%-4s %7s %7s %5s %10s %10s %10s %10s %10s\n", "lane", "closes", "unsent", "open", "head 0",
              "head 1", "head 2", "head 3", "counter 4");
  int wrong = 0;
  for (int l = 0; l < lane_count; l++) {
    std::array<uint64_t, head_count> total{};
    uint64_t unsent = 0;
    auto add = [&total](const CountRecord &record) {
      for (int g = 0; g < head_count; g++)
        total[g] += record.count[g];
    };
    for (const CountRecord &record : gate.records(l)) {
      add(record);
      unsent += record.sent ? 0 : 1;
    }
    auto open = gate.open_rotation(l);
    if (open)
      add(*open);
    uint64_t neighbor = gate.counters(l)[LANE_NEIGHBOR];
    std::printf("%-4d %7zu %7llu %5s %10llu %10llu %10llu %10llu %10llu\n", l, gate.records(l).size(),
                (unsigned long long)unsent, open ? "yes" : "no", (unsigned long long)total[0],
                (unsigned long long)total[1], (unsigned long long)total[2], (unsigned long long)total[3],
                (unsigned long long)neighbor);
    if (total[l / 2] != neighbor) {
      std::fprintf(stderr, "pg_rates: lane %d counts %llu returns explained by its own head, counter 4 has %llu\n",
                   l, (unsigned long long)total[l / 2], (unsigned long long)neighbor);
      wrong++;
    }
  }
  return wrong;
}

}  // namespace

int main(int argc, char **argv) {
  std::string path;
  bool lanes = false;
  bool records = false;
  for (int i = 1; i < argc; i++) {
    if (std::strcmp(argv[i], "--lanes") == 0)
      lanes = true;
    else if (std::strcmp(argv[i], "--records") == 0)
      records = true;
    else if (argv[i][0] == '-')
      usage("unknown option");
    else if (path.empty())
      path = argv[i];
    else
      usage("one scene only");
  }
  if (path.empty())
    usage("no scene given");

  auto started = std::chrono::steady_clock::now();
  try {
    SceneReader reader(path);
    const SceneHeader &header = reader.header();
    FrontEndModel front(header);
    GateModel gate(header.bins);
    int present = 0;
    for (int h = 0; h < head_count; h++) {
      if (!header.head[h].present)
        continue;
      present++;
      front.set_parameters(h, header.head[h].set);
      gate.commit_at_once(h, header.head[h].set);
    }
    std::printf("pg_rates: %s, %d heads, %u bins per rotation\n", path.c_str(), present, header.bins);
    std::fflush(stdout);

    // run the scene
    uint64_t total = reader.event_count();
    uint64_t step = total ? (total + 9) / 10 : 500000;
    uint64_t next_report = step;
    uint64_t first_ps = 0;
    uint64_t end_ps = 0;
    uint64_t events = 0;
    uint64_t tokens = 0;
    uint64_t points = 0;
    SceneEvent event;
    LaneToken token;
    while (reader.next(event)) {
      if (events == 0)
        first_ps = event.time_ps;
      events++;
      uint64_t end = event.kind == EventKind::WORD ? word_end_ps(header, event) : event.time_ps;
      end_ps = std::max(end_ps, end);
      front.feed(event);
      while (front.pop(token)) {
        gate.push(token);
        if (++tokens % 65536 == 0) {
          gate.run();
          for (int l = 0; l < lane_count; l++) {
            points += gate.points(l).size();
            gate.points(l).clear();
          }
        }
      }
      if (events >= next_report) {
        if (total)
          std::fprintf(stderr, "pg_rates: %llu%% of %llu events, %llu tokens\n",
                       (unsigned long long)(100 * events / total), (unsigned long long)total,
                       (unsigned long long)tokens);
        else
          std::fprintf(stderr, "pg_rates: %llu events, %llu tokens\n", (unsigned long long)events,
                       (unsigned long long)tokens);
        next_report += step;
      }
    }
    front.finish(end_ps);
    while (front.pop(token)) {
      gate.push(token);
      tokens++;
    }
    gate.finish();
    for (int l = 0; l < lane_count; l++) {
      points += gate.points(l).size();
      gate.points(l).clear();
    }
    double seconds = double(end_ps - first_ps) * 1e-12;
    double run_time = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

    // input rates
    std::array<uint64_t, HEAD_COUNTERS> heads{};
    std::printf("\nInput, %.6f s of link time, %llu events, %llu tokens\n", seconds, (unsigned long long)events,
                (unsigned long long)tokens);
    std::printf("%-5s %12s %10s %10s %10s %10s %8s %9s\n", "head", "good words", "crc", "framing", "sequence",
                "orphans", "losses", "repaired");
    for (int h = 0; h < head_count; h++) {
      if (!header.head[h].present)
        continue;
      const auto &counts = front.counters(h);
      for (int k = 0; k < HEAD_COUNTERS; k++)
        heads[k] += counts[k];
      std::printf("%-5d %12llu %10llu %10llu %10llu %10llu %8llu %9llu\n", h,
                  (unsigned long long)counts[HEAD_GOOD], (unsigned long long)counts[HEAD_CRC_ERRORS],
                  (unsigned long long)counts[HEAD_FRAMING_ERRORS], (unsigned long long)counts[HEAD_SEQUENCE_ERRORS],
                  (unsigned long long)counts[HEAD_ORPHANS], (unsigned long long)counts[HEAD_LOSSES],
                  (unsigned long long)counts[HEAD_REPAIRED]);
    }

    std::array<uint64_t, LANE_COUNTERS> sum{};
    for (int l = 0; l < lane_count; l++)
      for (int k = 0; k < LANE_COUNTERS; k++)
        sum[k] += gate.counters(l)[k];
    uint64_t returns = sum[LANE_RETURNS];
    std::printf("%-24s %12.0f per second\n", "good words", heads[HEAD_GOOD] / seconds);
    std::printf("%-24s %12.0f per second\n", "shots at the gate", sum[LANE_SHOTS] / seconds);
    std::printf("%-24s %12.0f per second\n", "returns at the gate", returns / seconds);

    // gate rates
    std::printf("\nGate\n%-24s %12s %8s %14s\n", "cause", "returns", "share", "per second");
    const struct {
      const char *name;
      int counter;
    } rows[] = {
        {"accepted", LANE_ACCEPTED},
        {"code mismatch", LANE_CODE_MISMATCHES},
        {"explained by neighbor", LANE_NEIGHBOR},
        {"explained by other head", LANE_OTHER_HEAD},
        {"window overflow", LANE_WINDOW_OVERFLOWS},
        {"vote below threshold", LANE_BELOW_THRESHOLD},
    };
    uint64_t accounted = 0;
    for (const auto &row : rows) {
      uint64_t count = sum[row.counter];
      accounted += count;
      std::printf("%-24s %12llu %7.3f%% %14.0f\n", row.name, (unsigned long long)count, share(count, returns),
                  count / seconds);
    }
    std::printf("%-24s %12llu %7.3f%% %14.0f\n", "all returns", (unsigned long long)returns, 100.0,
                returns / seconds);
    std::printf("%-24s %12llu %8s %14.0f\n", "points", (unsigned long long)sum[LANE_POINTS], "",
                sum[LANE_POINTS] / seconds);
    std::printf("%-24s %12llu %8s %14.0f\n", "points over the limit", (unsigned long long)sum[LANE_POINTS_DROPPED],
                "", sum[LANE_POINTS_DROPPED] / seconds);
    std::printf("%-24s %12llu\n", "shots", (unsigned long long)sum[LANE_SHOTS]);
    std::printf("%-24s %12llu\n", "filled visits", (unsigned long long)sum[LANE_FILLED_VISITS]);
    std::printf("%-24s %12llu\n", "schedule overruns", (unsigned long long)sum[LANE_SCHEDULE_OVERRUNS]);
    std::printf("%-24s %12llu\n", "left waiting at the end", (unsigned long long)gate.pending());

    if (lanes) {
      std::printf("\nLane counters, register order\n%-4s", "lane");
      for (int k = 0; k < LANE_COUNTERS; k++)
        std::printf(" %9d", k);
      std::printf("\n");
      for (int l = 0; l < lane_count; l++) {
        std::printf("%-4d", l);
        for (int k = 0; k < LANE_COUNTERS; k++)
          std::printf(" %9llu", (unsigned long long)gate.counters(l)[k]);
        std::printf("\n");
      }
    }
    int wrong_lanes = records ? report_records(gate) : 0;
    std::printf("\nrun time %.2f s\n", run_time);

    // check the counters add up
    if (accounted != returns || sum[LANE_POINTS] + sum[LANE_POINTS_DROPPED] != sum[LANE_ACCEPTED] ||
        points != sum[LANE_POINTS]) {
      std::fprintf(stderr, "pg_rates: lane counters do not add up\n");
      return 1;
    }
    if (wrong_lanes) {
      std::fprintf(stderr, "pg_rates: %d lanes' own-head counts differ from counter 4\n", wrong_lanes);
      return 1;
    }
  } catch (const std::exception &error) {
    std::fprintf(stderr, "pg_rates: %s\n", error.what());
    return 1;
  }
  return 0;
}
