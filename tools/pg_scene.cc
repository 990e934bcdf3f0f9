// Scene generator

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <stdexcept>
#include <string>
#include <vector>

#include "pg_model.h"

using namespace pg;

namespace {

// xoshiro256**, so that a seed gives the same scene on every library
struct Random {
  uint64_t s[4];

  explicit Random(uint64_t seed) {
    for (auto &word : s) {
      seed += 0x9e3779b97f4a7c15ull;
      uint64_t z = seed;
      z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
      z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
      word = z ^ (z >> 31);
    }
  }

  static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

  uint64_t next() {
    uint64_t result = rotl(s[1] * 5, 7) * 9;
    uint64_t t = s[1] << 17;
    s[2] ^= s[0];
    s[3] ^= s[1];
    s[1] ^= s[2];
    s[0] ^= s[3];
    s[2] ^= t;
    s[3] = rotl(s[3], 45);
    return result;
  }

  uint32_t below(uint32_t limit) { return uint32_t((uint64_t(uint32_t(next() >> 32)) * limit) >> 32); }
  double unit() { return double(next() >> 11) * 0x1.0p-53; }
  bool chance(double probability) { return probability > 0 && unit() < probability; }
  int between(int low, int high) { return low + int(below(uint32_t(high - low + 1))); }

  // Returns floor(mean) plus one with the fractional part as probability.
  int count(double mean) {
    int whole = int(std::floor(mean));
    return whole + (chance(mean - whole) ? 1 : 0);
  }
};

struct Span {
  int head = 0;
  int pin = 0;
  int value = 0;
  uint64_t start_ps = 0;
  uint64_t end_ps = 0;
};

struct Renumber {
  int head = 0;
  unsigned rotation = 0;
  uint32_t number = 0;
};

struct Options {
  uint64_t seed = 1;
  unsigned bins = pixel_stride;
  unsigned rotations = 1;
  uint32_t first_rotation = 1;
  unsigned heads = 0xf;
  std::array<double, head_count> drift{};
  int static_layers = 1;
  double static_hit = 0.9;
  int moving = 0;
  double crosstalk = 0;
  double interference = 0;
  double noise = 0;
  bool overlap = false;
  int jitter = 2;
  double drop = 0;
  double crc = 0;
  std::vector<Span> stuck;
  std::vector<Span> outages;
  std::vector<Renumber> renumbers;
  ParameterSet set;
  unsigned loss_limit = 1;
  std::string out;
  bool binary = false;
};

struct Target {
  int head = 0;
  int first_channel = 0;
  int channels = 1;
  double position = 0;
  double width = 1;
  double speed = 0;
  double range = 0;
  double closing = 0;
};

struct Echo {
  uint16_t range = 0;
  uint8_t intensity = 0;
  uint16_t interval0 = 0;
  uint16_t interval1 = 0;
};

[[noreturn]] void usage(const char *message) {
  std::fprintf(stderr, "pg_scene: %s\n", message);
  std::fprintf(stderr,
               "usage: pg_scene --out FILE [--binary] [--seed N] [--bins B] [--rotations R]\n"
               "  [--first-rotation N] [--heads MASK] [--drift H:PPM] [--static-layers N]\n"
               "  [--static-hit P] [--moving N] [--crosstalk X] [--interference X] [--noise X]\n"
               "  [--overlap] [--jitter N] [--drop P] [--crc P] [--stuck H:PIN:VALUE:START_US:LENGTH_US]\n"
               "  [--outage H:START_US:LENGTH_US] [--w-before N] [--w-after N] [--code-tolerance N]\n"
               "  [--range-tolerance N] [--threshold N] [--loss-limit N] [--renumber H:ROTATION:NUMBER]\n");
  std::exit(2);
}

double number(const char *text, double low, double high, const char *name) {
  char *end = nullptr;
  double value = std::strtod(text, &end);
  if (!end || *end || value < low || value > high) {
    std::string message = std::string("bad value for ") + name + ": " + text;
    usage(message.c_str());
  }
  return value;
}

std::vector<double> fields(const char *text, size_t count, const char *name) {
  std::vector<double> values;
  std::string item;
  for (const char *p = text;; p++) {
    if (*p == ':' || *p == 0) {
      values.push_back(number(item.c_str(), -1e12, 1e12, name));
      item.clear();
      if (*p == 0)
        break;
    } else {
      item.push_back(*p);
    }
  }
  if (values.size() != count) {
    std::string message = std::string("wrong field count for ") + name;
    usage(message.c_str());
  }
  return values;
}

Options parse(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string key = argv[i];
    if (key == "--binary") {
      options.binary = true;
      continue;
    }
    if (key == "--overlap") {
      options.overlap = true;
      continue;
    }
    if (i + 1 >= argc)
      usage(("missing value for " + key).c_str());
    const char *value = argv[++i];
    if (key == "--out")
      options.out = value;
    else if (key == "--seed")
      options.seed = uint64_t(number(value, 0, 1e18, "--seed"));
    else if (key == "--bins")
      options.bins = unsigned(number(value, 1, pixel_stride, "--bins"));
    else if (key == "--rotations")
      options.rotations = unsigned(number(value, 1, 1000, "--rotations"));
    else if (key == "--first-rotation")
      options.first_rotation = uint32_t(number(value, 0, 0xffffff, "--first-rotation"));
    else if (key == "--heads")
      options.heads = unsigned(std::strtoul(value, nullptr, 0)) & 0xf;
    else if (key == "--drift") {
      auto items = fields(value, 2, "--drift");
      if (items[0] < 0 || items[0] >= head_count || std::fabs(items[1]) > 1000)
        usage("--drift takes HEAD:PPM with |PPM| up to 1000");
      options.drift[int(items[0])] = items[1];
    } else if (key == "--static-layers")
      options.static_layers = int(number(value, 0, 4, "--static-layers"));
    else if (key == "--static-hit")
      options.static_hit = number(value, 0, 1, "--static-hit");
    else if (key == "--moving")
      options.moving = int(number(value, 0, 10000, "--moving"));
    else if (key == "--crosstalk")
      options.crosstalk = number(value, 0, 4, "--crosstalk");
    else if (key == "--interference")
      options.interference = number(value, 0, 4, "--interference");
    else if (key == "--noise")
      options.noise = number(value, 0, 4, "--noise");
    else if (key == "--jitter")
      options.jitter = int(number(value, 0, 255, "--jitter"));
    else if (key == "--drop")
      options.drop = number(value, 0, 1, "--drop");
    else if (key == "--crc")
      options.crc = number(value, 0, 1, "--crc");
    else if (key == "--stuck") {
      auto items = fields(value, 5, "--stuck");
      if (items[0] < 0 || items[0] >= head_count || (items[1] != 0 && items[1] != 1) ||
          (items[2] != 0 && items[2] != 1) || items[3] < 0 || items[4] <= 0)
        usage("--stuck takes HEAD:PIN:VALUE:START_US:LENGTH_US");
      options.stuck.push_back(Span{int(items[0]), int(items[1]), int(items[2]), uint64_t(items[3] * 1e6),
                                   uint64_t((items[3] + items[4]) * 1e6)});
    } else if (key == "--outage") {
      auto items = fields(value, 3, "--outage");
      if (items[0] < 0 || items[0] >= head_count || items[1] < 0 || items[2] <= 0)
        usage("--outage takes HEAD:START_US:LENGTH_US");
      options.outages.push_back(
          Span{int(items[0]), 0, 0, uint64_t(items[1] * 1e6), uint64_t((items[1] + items[2]) * 1e6)});
    } else if (key == "--renumber") {
      auto items = fields(value, 3, "--renumber");
      if (items[0] < 0 || items[0] >= head_count || items[1] < 0 || items[1] > 1000 || items[2] < 0 ||
          items[2] > 0xffffff)
        usage("--renumber takes HEAD:ROTATION:NUMBER");
      options.renumbers.push_back(Renumber{int(items[0]), unsigned(items[1]), uint32_t(items[2])});
    } else if (key == "--w-before")
      options.set.w_before = uint16_t(number(value, 0, 511, "--w-before"));
    else if (key == "--w-after")
      options.set.w_after = uint16_t(number(value, 0, 511, "--w-after"));
    else if (key == "--code-tolerance")
      options.set.code_tolerance = uint8_t(number(value, 0, 255, "--code-tolerance"));
    else if (key == "--range-tolerance")
      options.set.range_tolerance = uint8_t(number(value, 0, 255, "--range-tolerance"));
    else if (key == "--threshold")
      options.set.threshold = uint8_t(number(value, 0, 16, "--threshold"));
    else if (key == "--loss-limit")
      options.loss_limit = unsigned(number(value, 0, 31, "--loss-limit"));
    else
      usage(("unknown option " + key).c_str());
  }
  if (options.out.empty())
    usage("--out is required");
  if (!options.heads)
    usage("--heads selects no head");
  return options;
}

// Shots start every 3125/12 head cycles (1.736 us at 150 MHz), so that 1,800
// bins of 32 shots take 0.1 s.
uint64_t slot_cycle(uint64_t slot) { return slot * 3125 / 12; }

class Scene {
 public:
  Scene(const Options &options_, const SceneHeader &header_, uint64_t seed)
      : options(options_), header(header_) {
    Random random(seed);
    for (int i = 0; i < options.moving; i++) {
      Target target;
      target.head = pick_head(random);
      target.channels = random.between(2, 8);
      target.first_channel = random.between(0, channel_count - target.channels);
      target.position = random.unit() * options.bins;
      target.width = std::max(1.0, options.bins * (0.005 + 0.03 * random.unit()));
      target.speed = (random.unit() - 0.5) * 0.004 * options.bins;
      target.range = 1000 + random.unit() * 20000;
      target.closing = (random.unit() - 0.5) * 80;
      targets.push_back(target);
    }
  }

  uint64_t slots() const { return uint64_t(options.rotations) * options.bins * channel_count; }

  uint64_t word_time(int head, uint64_t cycle) const {
    const SceneHead &info = header.head[head];
    return info.start_ps + (cycle * info.period_fs + 500) / 1000;
  }

  // A head renumbered from a scene rotation on counts on from the new
  // number there, as a head that restarted its count would.
  uint32_t rotation_number(int head, uint64_t slot) const {
    unsigned index = unsigned(slot / (uint64_t(options.bins) * channel_count));
    uint32_t number = options.first_rotation + index;
    unsigned from = 0;
    for (const Renumber &renumber : options.renumbers) {
      if (renumber.head == head && renumber.rotation <= index && renumber.rotation >= from) {
        from = renumber.rotation;
        number = renumber.number + (index - renumber.rotation);
      }
    }
    return number & 0xffffff;
  }

  unsigned slot_bin(uint64_t slot) const { return unsigned((slot / channel_count) % options.bins); }
  unsigned slot_channel(uint64_t slot) const { return unsigned(slot % channel_count); }

  uint32_t shot_number(int head, uint64_t slot) const {
    return rotation_number(head, slot) * options.bins + slot_bin(slot);
  }

  uint64_t shot_time(int head, uint64_t slot) const {
    uint64_t cycle = slot_cycle(slot);
    if (slot_bin(slot) == 0 && slot_channel(slot) == 0)
      cycle += word_cycles;
    return word_time(head, cycle);
  }

  Code code(int head, unsigned channel, uint32_t shot) const {
    return code_intervals(header.head[head].set.seeds[channel], shot);
  }

  double static_range(int head, unsigned channel, unsigned bin, int layer) const {
    double angle = 2 * M_PI * bin / pixel_stride + head;
    return 3000 + 1500 * layer + 3 * channel + 150 * std::sin(angle);
  }

  const Target *target_at(int head, unsigned channel, unsigned bin, unsigned rotation) const {
    for (const Target &target : targets) {
      if (target.head != head || int(channel) < target.first_channel ||
          int(channel) >= target.first_channel + target.channels)
        continue;
      double start = std::fmod(target.position + target.speed * rotation, double(options.bins));
      if (start < 0)
        start += options.bins;
      double offset = std::fmod(bin - start + options.bins, double(options.bins));
      if (offset < target.width)
        return &target;
    }
    return nullptr;
  }

  uint16_t clamp_range(double range) const { return uint16_t(std::clamp(std::lround(range), 1l, 65535l)); }

  uint16_t clamp_interval(int interval) const { return uint16_t(std::clamp(interval, 0, 4095)); }

  Echo own_echo(Random &random, int head, unsigned channel, uint32_t shot, double range, uint8_t intensity) {
    Code own = code(head, channel, shot);
    int jitter = options.jitter;
    Echo echo;
    echo.range = clamp_range(range + random.between(-1, 1));
    echo.intensity = intensity;
    echo.interval0 = clamp_interval(own.interval0 + random.between(-jitter, jitter));
    echo.interval1 = clamp_interval(own.interval1 + random.between(-jitter, jitter));
    return echo;
  }

  // Carry the other code, or sit between the two codes when overlap is asked
  // for and both are close enough to be matched from one interval pair.
  void foreign_code(Echo &echo, Code own, Code other) const {
    int tolerance = header.head[0].set.code_tolerance;
    int d0 = std::abs(int(own.interval0) - int(other.interval0));
    int d1 = std::abs(int(own.interval1) - int(other.interval1));
    if (options.overlap && d0 <= 2 * tolerance && d1 <= 2 * tolerance) {
      echo.interval0 = (own.interval0 + other.interval0) / 2;
      echo.interval1 = (own.interval1 + other.interval1) / 2;
    } else {
      echo.interval0 = other.interval0;
      echo.interval1 = other.interval1;
    }
  }

  // Pick a shot of another head whose SHOT word lies inside the window, or
  // the nearest one when none does.
  bool interferer(Random &random, int head, uint64_t time_ps, int &other_head, unsigned &channel, uint32_t &shot) {
    std::vector<std::pair<int, uint64_t>> inside;
    std::pair<int, uint64_t> nearest{-1, 0};
    uint64_t nearest_gap = UINT64_MAX;
    const ParameterSet &set = header.head[head].set;
    int64_t before = int64_t(set.w_before) * core_period_ps - 2 * int64_t(core_period_ps);
    int64_t after = int64_t(set.w_after) * core_period_ps - 2 * int64_t(core_period_ps);
    for (int h = 0; h < head_count; h++) {
      if (h == head || !header.head[h].present)
        continue;
      const SceneHead &info = header.head[h];
      double cycle = (double(time_ps) - double(info.start_ps)) * 1000.0 / info.period_fs;
      int64_t guess = int64_t(std::floor(cycle * 12 / 3125));
      for (int64_t slot = guess - 3; slot <= guess + 3; slot++) {
        if (slot < 0 || uint64_t(slot) >= slots())
          continue;
        int64_t offset = int64_t(shot_time(h, slot)) - int64_t(time_ps);
        if (offset >= -before && offset <= after)
          inside.emplace_back(h, slot);
        uint64_t gap = uint64_t(std::llabs(offset));
        if (gap < nearest_gap) {
          nearest_gap = gap;
          nearest = {h, uint64_t(slot)};
        }
      }
    }
    std::pair<int, uint64_t> chosen = nearest;
    if (!inside.empty())
      chosen = inside[random.below(inside.size())];
    if (chosen.first < 0)
      return false;
    other_head = chosen.first;
    channel = slot_channel(chosen.second);
    shot = shot_number(other_head, chosen.second);
    return true;
  }

  std::vector<Echo> echoes(Random &random, int head, uint64_t slot) {
    unsigned channel = slot_channel(slot);
    unsigned bin = slot_bin(slot);
    unsigned rotation = unsigned(slot / (uint64_t(options.bins) * channel_count));
    uint32_t shot = shot_number(head, slot);
    Code own = code(head, channel, shot);
    std::vector<Echo> list;

    // surfaces
    const Target *target = target_at(head, channel, bin, rotation);
    if (target) {
      double range = target->range + target->closing * rotation + 2.0 * (channel - target->first_channel);
      list.push_back(own_echo(random, head, channel, shot, range, 250));
    }
    for (int layer = target ? 1 : 0; layer < options.static_layers; layer++)
      if (random.chance(options.static_hit))
        list.push_back(own_echo(random, head, channel, shot, static_range(head, channel, bin, layer),
                                uint8_t(200 - 40 * layer + random.between(0, 15))));

    // crosstalk from the channel beside
    for (int n = random.count(options.crosstalk); n > 0; n--) {
      int side = random.chance(0.5) ? 1 : -1;
      if (int(channel) + side < 0 || int(channel) + side >= channel_count)
        side = -side;
      Echo echo;
      echo.range = clamp_range(static_range(head, channel + side, bin, 0) + random.between(-2, 2));
      echo.intensity = uint8_t(random.between(20, 80));
      foreign_code(echo, own, code(head, channel + side, shot));
      list.push_back(echo);
    }

    // other heads
    for (int n = random.count(options.interference); n > 0; n--) {
      int other_head;
      unsigned other_channel;
      uint32_t other_shot;
      if (!interferer(random, head, shot_time(head, slot), other_head, other_channel, other_shot))
        break;
      Echo echo;
      echo.range = clamp_range(500 + random.unit() * 30000);
      echo.intensity = uint8_t(random.between(30, 200));
      foreign_code(echo, own, code(other_head, other_channel, other_shot));
      list.push_back(echo);
    }

    // noise
    for (int n = random.count(options.noise); n > 0; n--) {
      Echo echo;
      echo.range = clamp_range(100 + random.unit() * 60000);
      echo.intensity = uint8_t(random.between(1, 60));
      echo.interval0 = uint16_t(random.below(4096));
      echo.interval1 = uint16_t(random.below(4096));
      list.push_back(echo);
    }

    std::stable_sort(list.begin(), list.end(), [](const Echo &a, const Echo &b) { return a.range < b.range; });
    if (list.size() > size_t(max_returns))
      list.resize(max_returns);
    return list;
  }

  const Options &options;
  const SceneHeader &header;
  std::vector<Target> targets;

 private:
  int pick_head(Random &random) {
    for (;;) {
      int head = random.between(0, head_count - 1);
      if (header.head[head].present)
        return head;
    }
  }
};

struct Tally {
  uint64_t words = 0;
  uint64_t dropped = 0;
  uint64_t crc = 0;
  uint64_t stuck = 0;
  uint64_t clock = 0;
  uint64_t returns = 0;
};

class HeadStream {
 public:
  HeadStream(int head_, Scene &scene_, uint64_t seed)
      : head(head_), scene(scene_), random(seed) {
    for (const Span &span : scene.options.outages) {
      if (span.head != head)
        continue;
      SceneEvent stop;
      stop.head = head;
      stop.kind = EventKind::CLOCK_STOP;
      stop.time_ps = span.start_ps;
      clocks.push_back(stop);
      SceneEvent start = stop;
      start.kind = EventKind::CLOCK_START;
      start.time_ps = span.end_ps;
      clocks.push_back(start);
    }
    std::sort(clocks.begin(), clocks.end(),
              [](const SceneEvent &a, const SceneEvent &b) { return a.time_ps < b.time_ps; });
  }

  bool peek(SceneEvent &event) {
    while (queue.empty() && (slot < scene.slots() || !clocks.empty()))
      refill();
    if (queue.empty())
      return false;
    event = queue.front();
    return true;
  }

  void pop() { queue.pop_front(); }

  Tally tally;

 private:
  void add_word(uint64_t cycle, Word96 word) {
    uint64_t time_ps = scene.word_time(head, cycle);
    uint64_t end_ps = time_ps + (word_cycles * scene.header.head[head].period_fs + 500) / 1000;
    while (!clocks.empty() && clocks.front().time_ps <= time_ps) {
      queue.push_back(clocks.front());
      clocks.pop_front();
      tally.clock++;
    }
    for (const Span &span : scene.options.outages)
      if (span.head == head && time_ps < span.end_ps && end_ps > span.start_ps)
        return;
    SceneEvent event;
    event.head = head;
    event.time_ps = time_ps;
    event.word = word;
    for (const Span &span : scene.options.stuck) {
      if (span.head != head || time_ps >= span.end_ps || end_ps <= span.start_ps)
        continue;
      // DATA0 carries the odd bits of a word and DATA1 the even bits.
      for (unsigned bit = span.pin == 0 ? 1 : 0; bit < 96; bit += 2)
        word.set_field(bit, bit, span.value);
    }
    if (word != event.word) {
      event.word = word;
      event.mark = Mark::STUCK;
      tally.stuck++;
    } else if (random.chance(scene.options.drop)) {
      event.mark = Mark::DROPPED;
      tally.dropped++;
    } else if (random.chance(scene.options.crc)) {
      unsigned bit = random.below(96);
      event.word.set_field(bit, bit, !event.word.bit(bit));
      event.mark = Mark::CRC;
      tally.crc++;
    }
    tally.words++;
    queue.push_back(event);
  }

  void refill() {
    if (slot >= scene.slots()) {
      queue.push_back(clocks.front());
      clocks.pop_front();
      tally.clock++;
      return;
    }
    uint64_t cycle = slot_cycle(slot);
    unsigned channel = scene.slot_channel(slot);
    unsigned bin = scene.slot_bin(slot);
    if (channel == 0 && bin == 0) {
      LinkWord rotation;
      rotation.type = uint8_t(WordType::ROTATION);
      rotation.rotation = scene.rotation_number(head, slot);
      add_word(cycle, pack_word(rotation));
      cycle += word_cycles;
    }
    std::vector<Echo> list = scene.echoes(random, head, slot);
    LinkWord shot;
    shot.type = uint8_t(WordType::SHOT);
    shot.channel = channel;
    shot.bin = bin;
    shot.shot = scene.shot_number(head, slot);
    shot.count = list.size();
    add_word(cycle, pack_word(shot));
    for (size_t i = 0; i < list.size(); i++) {
      cycle += word_cycles;
      LinkWord echo;
      echo.type = uint8_t(WordType::RETURN);
      echo.channel = channel;
      echo.bin = bin;
      echo.index = i;
      echo.range = list[i].range;
      echo.intensity = list[i].intensity;
      echo.interval0 = list[i].interval0;
      echo.interval1 = list[i].interval1;
      add_word(cycle, pack_word(echo));
      tally.returns++;
    }
    slot++;
  }

  int head;
  Scene &scene;
  Random random;
  uint64_t slot = 0;
  std::deque<SceneEvent> queue;
  std::deque<SceneEvent> clocks;
};

}  // namespace

int main(int argc, char **argv) {
  Options options = parse(argc, argv);

  // build the header
  SceneHeader header;
  // name the command without its output file, so that a copy compares equal
  header.generator = "pg_scene";
  for (int i = 1; i < argc; i++) {
    if (std::strcmp(argv[i], "--out") == 0) {
      i++;
      continue;
    }
    header.generator += std::string(" ") + argv[i];
  }
  header.bins = options.bins;
  header.loss_limit = options.loss_limit;
  Random setup(options.seed);
  for (int h = 0; h < head_count; h++) {
    SceneHead &head = header.head[h];
    head.present = (options.heads >> h) & 1;
    head.drift_ppm = options.drift[h];
    head.period_fs = uint64_t(std::llround(1e9 / (150.0 * (1.0 + head.drift_ppm * 1e-6))));
    head.start_ps = 1000000 + setup.below(1736000);
    head.set = options.set;
    for (uint32_t &seed : head.set.seeds)
      seed = uint32_t(setup.next() >> 32);
  }

  try {
    Scene scene(options, header, setup.next());
    std::vector<HeadStream> streams;
    for (int h = 0; h < head_count; h++)
      streams.emplace_back(h, scene, setup.next());

    SceneWriter writer(options.out, options.binary ? SceneFormat::BINARY : SceneFormat::TEXT, header);
    std::fprintf(stderr, "pg_scene: writing %s, %u rotations of %u bins\n", options.out.c_str(),
                 options.rotations, options.bins);

    // merge the heads in time order
    uint64_t events = 0;
    uint64_t next_report = 1;
    uint64_t span_ps = uint64_t(double(scene.slots()) * 3125 / 12 * nominal_period_fs / 1000);
    for (;;) {
      int best = -1;
      SceneEvent best_event;
      for (int h = 0; h < head_count; h++) {
        SceneEvent event;
        if (!header.head[h].present || !streams[h].peek(event))
          continue;
        if (best < 0 || event.time_ps < best_event.time_ps) {
          best = h;
          best_event = event;
        }
      }
      if (best < 0)
        break;
      streams[best].pop();
      writer.write(best_event);
      events++;
      if (span_ps > 0 && best_event.time_ps * 10 >= next_report * span_ps && next_report < 10) {
        std::fprintf(stderr, "pg_scene: %llu0%% (%llu events)\n", (unsigned long long)next_report,
                     (unsigned long long)events);
        next_report++;
      }
    }
    writer.close();

    Tally total;
    for (const HeadStream &stream : streams) {
      total.words += stream.tally.words;
      total.dropped += stream.tally.dropped;
      total.crc += stream.tally.crc;
      total.stuck += stream.tally.stuck;
      total.clock += stream.tally.clock;
      total.returns += stream.tally.returns;
    }
    std::fprintf(stderr,
                 "pg_scene: wrote %llu events: %llu words (%llu RETURN), %llu dropped, %llu crc, %llu stuck, "
                 "%llu clock\n",
                 (unsigned long long)events, (unsigned long long)total.words, (unsigned long long)total.returns,
                 (unsigned long long)total.dropped, (unsigned long long)total.crc,
                 (unsigned long long)total.stuck, (unsigned long long)total.clock);
  } catch (const std::exception &error) {
    std::fprintf(stderr, "pg_scene: %s\n", error.what());
    return 1;
  }
  return 0;
}
