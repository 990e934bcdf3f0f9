// History request order

#include <algorithm>

#include "checks.h"

namespace tb {

namespace {

struct OpenRead {
  uint32_t pixel;
  Femto time;
};

struct LaneRequests {
  std::deque<OpenRead> open;
  HistoryOrderTotals totals;
  bool planted = false;
};

std::array<LaneRequests, 8> lanes;

std::string pixel_text(uint32_t pixel) {
  char text[80];
  unsigned row = pixel / pg::pixel_stride;
  std::snprintf(text, sizeof text, "pixel %u (head %u, channel %u, bin %u)", pixel, row / pg::channel_count,
                row % pg::channel_count, pixel % pg::pixel_stride);
  return text;
}

}  // namespace

HistoryOrderTotals history_order_totals() {
  HistoryOrderTotals sum;
  for (const LaneRequests &lane : lanes) {
    sum.reads += lane.totals.reads;
    sum.writes += lane.totals.writes;
    sum.writes_unmatched += lane.totals.writes_unmatched;
    sum.reads_forgotten += lane.totals.reads_forgotten;
  }
  return sum;
}

}  // namespace tb

using tb::bench;

// A request that the lane saw accepted, after the stall forces
extern "C" void tb_history_request(int lane_number, int write, int pixel_bits) {
  tb::LaneRequests &lane = tb::lanes[lane_number & 7];
  uint32_t pixel = uint32_t(pixel_bits) & 0x3ffff;
  tb::Femto now = bench().now();

  // Hide the first write of lane 0 from the check (+plant=history_write_hidden),
  // so the next read of its pixel must be flagged.
  if (write && lane_number == 0 && !lane.planted && bench().options.plant == "history_write_hidden") {
    lane.planted = true;
    tb::note("plant: lane 0's write of %s hidden from the read order check", tb::pixel_text(pixel).c_str());
    return;
  }

  // close the oldest open read of the pixel
  if (write) {
    lane.totals.writes++;
    auto found = std::find_if(lane.open.begin(), lane.open.end(),
                              [pixel](const tb::OpenRead &read) { return read.pixel == pixel; });
    if (found == lane.open.end()) lane.totals.writes_unmatched++;
    else lane.open.erase(found);
    return;
  }

  lane.totals.reads++;
  for (const tb::OpenRead &read : lane.open) {
    if (read.pixel != pixel) continue;
    tb::fail("lane %d read of %s accepted at %s, while its read accepted at %s still waits for its write",
             lane_number & 7, tb::pixel_text(pixel).c_str(), tb::time_text(now).c_str(),
             tb::time_text(read.time).c_str());
    break;
  }
  lane.open.push_back({pixel, now});
}

// The lane's port is not ready or its core is in reset, so its visits are
// dropped and their reads never get a write.
extern "C" void tb_history_closed(int lane_number) {
  tb::LaneRequests &lane = tb::lanes[lane_number & 7];
  lane.totals.reads_forgotten += lane.open.size();
  lane.open.clear();
}
