// Test list

#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cmath>
#include <random>

#include "checks.h"

namespace tb {

namespace {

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
};

using Edit = std::function<void(Run &)>;

Femto rotation_time(const Run &run) {
  return Femto(run.header.bins) * pg::channel_count * 3125 / 12 * pg::nominal_period_fs;
}

Run load(Bench &b, const std::string &name) {
  Run run;
  run.name = name;
  std::string path = b.options.scene_dir + "/" + name + ".scene";
  note("loading scene %s", path.c_str());
  try {
    pg::SceneReader reader(path);
    run.header = reader.header();
    pg::SceneEvent event;
    while (reader.next(event)) run.events.push_back(event);
  } catch (const std::exception &error) {
    fail("cannot load scene: %s", error.what());
    run.events.clear();
  }
  note("scene has %zu events, %u bins a rotation", run.events.size(), run.header.bins);
  return run;
}

// scene edits
bool is_type(const pg::SceneEvent &event, pg::WordType type) {
  return event.kind == pg::EventKind::WORD && pg::WordType(event.word.field(95, 92)) == type;
}

void drop_shots(Run &run, const std::function<bool(int, int, int, uint32_t)> &pick) {
  int dropped = 0;
  for (pg::SceneEvent &event : run.events) {
    if (!is_type(event, pg::WordType::SHOT) || event.mark != pg::Mark::NONE) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    if (pick(event.head, fields.channel, fields.bin, fields.shot / run.header.bins)) {
      event.mark = pg::Mark::DROPPED;
      dropped++;
    }
  }
  note("scene edit: %d SHOT words dropped", dropped);
}

void corrupt_every(Run &run, int head, Femto from, Femto to, int every) {
  int count = 0, corrupted = 0;
  for (pg::SceneEvent &event : run.events) {
    if (event.kind != pg::EventKind::WORD || event.head != head || event.mark == pg::Mark::DROPPED) continue;
    Femto time = Femto(event.time_ps) * 1000;
    if (time < from || time >= to) continue;
    if (count++ % every != every - 1) continue;
    unsigned bit = 8 + unsigned(count * 37) % 88;
    event.word.set_field(bit, bit, !event.word.bit(bit));
    event.mark = pg::Mark::CRC;
    corrupted++;
  }
  note("scene edit: head %d, %d of %d words corrupted, one in %d", head, corrupted, count, every);
}

void stick_pair(Run &run, int head, int pin, int value, Femto from, Femto to) {
  int stuck = 0;
  for (pg::SceneEvent &event : run.events) {
    if (event.kind != pg::EventKind::WORD || event.head != head || event.mark == pg::Mark::DROPPED) continue;
    Femto time = Femto(event.time_ps) * 1000;
    if (time + 160 * fs_per_ns <= from || time >= to) continue;
    pg::Word96 word = event.word;
    for (unsigned bit = pin == 0 ? 1 : 0; bit < 96; bit += 2) word.set_field(bit, bit, value);
    if (word != event.word) {
      event.word = word;
      event.mark = pg::Mark::STUCK;
      stuck++;
    }
  }
  note("scene edit: head %d DATA%d stuck at %d, %d words changed", head, pin, value, stuck);
}

// Remove the returns of some pixels for a span of rotations and rewrite
// their SHOT counts.
void vanish(Run &run, int head, int first_channel, int last_channel, uint32_t first_rotation, uint32_t rotations) {
  std::vector<pg::SceneEvent> kept;
  int removed = 0;
  uint32_t last_rotation = 0;
  for (pg::SceneEvent event : run.events) {
    if (event.kind == pg::EventKind::WORD && event.head == head &&
        (is_type(event, pg::WordType::SHOT) || is_type(event, pg::WordType::RETURN))) {
      pg::LinkWord fields = pg::unpack_word(event.word);
      uint32_t rotation = 0;
      bool shot = is_type(event, pg::WordType::SHOT);
      if (shot) rotation = fields.shot / run.header.bins;
      if (shot) last_rotation = rotation;
      else rotation = last_rotation;
      bool inside = fields.channel >= first_channel && fields.channel <= last_channel &&
                    rotation >= first_rotation && rotation < first_rotation + rotations;
      if (inside && !shot) {
        removed++;
        continue;
      }
      if (inside && shot && fields.count != 0) {
        fields.count = 0;
        event.word = pg::pack_word(fields);
      }
    }
    kept.push_back(event);
  }
  run.events.swap(kept);
  note("scene edit: head %d channels %d to %d empty for rotations %u to %u, %d RETURN words removed", head,
       first_channel, last_channel, first_rotation, first_rotation + rotations - 1, removed);
}

void stop_clock(Run &run, int head, Femto from, Femto to) {
  std::vector<pg::SceneEvent> kept;
  for (const pg::SceneEvent &event : run.events) {
    Femto time = Femto(event.time_ps) * 1000;
    if (event.head == head && event.kind == pg::EventKind::WORD && time + 200 * fs_per_ns > from && time < to)
      continue;
    kept.push_back(event);
  }
  pg::SceneEvent stop;
  stop.head = uint8_t(head);
  stop.kind = pg::EventKind::CLOCK_STOP;
  stop.time_ps = from / 1000;
  pg::SceneEvent start = stop;
  start.kind = pg::EventKind::CLOCK_START;
  start.time_ps = to / 1000;
  kept.push_back(stop);
  kept.push_back(start);
  std::stable_sort(kept.begin(), kept.end(),
                   [](const pg::SceneEvent &a, const pg::SceneEvent &b) { return a.time_ps < b.time_ps; });
  run.events.swap(kept);
  note("scene edit: head %d clock stopped from %s to %s", head, time_text(from).c_str(), time_text(to).c_str());
}

}  // namespace

// The netlist has no register port, so its power-up is judged at the pins:
// the PLL LEDs, the clear done LED and the SRAM accesses.
Task power_up_at_pins(Bench &b) {
  note("waiting for both PLLs to lock (LEDs 5 and 4)");
  co_await b.until([&b] { return b.plls_locked() || b.now() > fs_per_ms; });
  if (!b.plls_locked()) {
    fail("PLL LEDs not lit 1 ms after power-up");
    co_return;
  }
  note("PLLs locked, waiting for the history clear (LED 6)");

  // time the history clear
  auto wall_start = std::chrono::steady_clock::now();
  Femto sim_start = b.now();
  uint64_t last_report = 0;
  while (!b.port_ready(0)) {
    if (b.sram_writes >= last_report + 65536) {
      last_report = b.sram_writes;
      double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
      note("history clear: %llu SRAM words written (%.0f s of wall time)", (unsigned long long)b.sram_writes,
           seconds);
    }
    co_await b.cycles(500);
    if (b.now() - sim_start > 12 * fs_per_ms) {
      fail("history clear not done after 12 ms");
      co_return;
    }
  }
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  Femto clear_time = b.sram_last_access - b.sram_first_access;
  note("history clear done: %llu words written in %s of simulated time (%.1f s of wall time)",
       (unsigned long long)b.sram_writes, time_text(clear_time).c_str(), wall);
  if (b.sram_writes < (1u << 20)) fail("history clear wrote %llu words, under 1,048,576", (unsigned long long)b.sram_writes);
  if (b.sram_nonzero_writes) fail("history clear wrote %llu nonzero words", (unsigned long long)b.sram_nonzero_writes);
  if (b.sram_reads) fail("%llu SRAM reads before the history clear was done", (unsigned long long)b.sram_reads);
}

// shared power-up
Task power_up(Bench &b) {
  if (netlist_run) {
    co_await power_up_at_pins(b);
    co_return;
  }
  note("waiting for the PLLs to lock and the core to leave reset");
  co_await b.until([&b] { return !b.core_in_reset(); });
  uint32_t id = co_await b.read(reg::id);
  if (id != 0x50470001) fail("ID reads 0x%08x, expected 0x50470001", id);
  note("core out of reset, ID 0x%08x", id);

  // time the history clear
  auto wall_start = std::chrono::steady_clock::now();
  Femto sim_start = b.now();
  uint64_t last_report = 0;
  for (;;) {
    uint32_t status = co_await b.read(reg::head_status);
    if (status & 0x100) break;
    if (b.sram_writes >= last_report + 131072) {
      last_report = b.sram_writes;
      note("history clear: %llu SRAM words written", (unsigned long long)b.sram_writes);
    }
    co_await b.cycles(500);
    if (b.now() - sim_start > 12 * fs_per_ms) {
      fail("history clear not done after 12 ms");
      co_return;
    }
  }
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  Femto clear_time = b.sram_last_access - b.sram_first_access;
  note("history clear done: %llu words written in %s of simulated time (%.1f s of wall time)",
       (unsigned long long)b.sram_writes, time_text(clear_time).c_str(), wall);
  if (b.sram_writes < (1u << 20)) fail("history clear wrote %llu words, under 1,048,576", (unsigned long long)b.sram_writes);
  if (b.sram_nonzero_writes) fail("history clear wrote %llu nonzero words", (unsigned long long)b.sram_nonzero_writes);
  if (b.sram_reads) fail("%llu SRAM reads before the history clear was done", (unsigned long long)b.sram_reads);
  for (int lane = 0; lane < 8; lane++)
    if (!b.port_ready(lane)) fail("history port %d not ready after the clear", lane);
}

namespace {

pg::ParameterSet scene_set(const Run &run, int head) { return run.header.head[head].set; }

Task write_set(Bench &b, int head, const pg::ParameterSet &set) {
  uint16_t block = reg::head_block(head);
  co_await b.write(block + reg::w_before, set.w_before);
  co_await b.write(block + reg::w_after, set.w_after);
  co_await b.write(block + reg::code_tolerance, set.code_tolerance);
  co_await b.write(block + reg::range_tolerance, set.range_tolerance);
  co_await b.write(block + reg::threshold, set.threshold);
  for (int channel = 0; channel < pg::channel_count; channel++)
    co_await b.write(reg::seed(head, channel), set.seeds[channel]);
}

// configure a lost head and commit at once
Task commit_lost(Bench &b, int head, const pg::ParameterSet &set) {
  co_await write_set(b, head, set);
  co_await b.write(reg::head_block(head) + reg::commit, 1);
  b.front->commit_lost(head, set);
  b.gate->commit_lost(head, set);
  uint32_t status = co_await b.read(reg::head_block(head) + reg::commit_status);
  uint32_t applied = co_await b.read(reg::head_block(head) + reg::applied_rotation);
  if ((status & 3) != 2 || applied != 0xffffffffu)
    fail("commit of lost head %d reads status %u and applied rotation 0x%08x", head, status, applied);
}

// commit a live head and tell the checks the rotation it took effect at
Task commit_live(Bench &b, int head, const pg::ParameterSet &set) {
  co_await write_set(b, head, set);
  b.gate->hold(head, true);
  b.front->commit_live(head, set);
  co_await b.write(reg::head_block(head) + reg::commit, 1);
  for (;;) {
    uint32_t status = co_await b.read(reg::head_block(head) + reg::commit_status);
    if (!(status & 1)) break;
    co_await b.cycles(200);
  }
  uint32_t applied = co_await b.read(reg::head_block(head) + reg::applied_rotation);
  note("commit of head %d took effect at rotation %u", head, applied);
  b.front->commit_applied(head, applied);
  b.gate->commit_applied(head, set, applied);
}

Task configure(Bench &b, Run &run, bool write_registers = true) {
  unsigned bins = run.header.bins;
  b.front = std::make_unique<FrontEndCheck>(b, bins);
  b.front->loss_limit = run.header.loss_limit;
  b.gate = std::make_unique<GateCheck>(b, bins);
  b.gate->compare_history = !b.options.no_history;
  b.ethernet = std::make_unique<EthernetCheck>(b);
  b.front->stamp_time = [&b](uint32_t stamp) {
    uint32_t offset = b.front->stamp_offset_min == ~0u ? 0 : b.front->stamp_offset_min;
    uint32_t cycle32 = stamp + offset;
    uint64_t cycle = (b.core_cycle & ~uint64_t(0xffffffff)) | cycle32;
    if (cycle > b.core_cycle) cycle -= uint64_t(1) << 32;
    return core_cycle_time(cycle);
  };
  b.on_sram_access = [&b](bool write, uint32_t address, uint64_t data) {
    if (write && b.gate && b.port_ready(0)) b.gate->sram_write(address, data, b.now());
  };
  for (int head = 0; head < 4; head++) {
    b.heads[head].on_sent = [&b, head](const SentWord &word) {
      if (b.front) b.front->word_sent(head, word);
    };
    b.heads[head].on_clock = [&b, head](bool running, Femto time) {
      if (b.front) b.front->clock_changed(head, running, time);
    };
  }

  if (!write_registers) {
    note("registers left at their reset values: %u bins, loss limit %u, flush after %u us", bins,
         run.header.loss_limit, run.flush_us);
    co_return;
  }
  note("configuring: %u bins, loss limit %u, flush after %u us", bins, run.header.loss_limit, run.flush_us);
  co_await b.write(reg::bins, bins);
  co_await b.write(reg::loss_limit, run.header.loss_limit);
  co_await b.write(reg::flush_us, run.flush_us);
  uint32_t readback = co_await b.read(reg::bins);
  if (readback != bins) fail("BINS reads %u after writing %u", readback, bins);
  for (int head = 0; head < 4; head++)
    if (run.header.head[head].present) co_await commit_lost(b, head, scene_set(run, head));
  note("parameters and seeds committed");
}

void play(Bench &b, Run &run, Femto delay = 10 * fs_per_us) {
  run.start = b.now() + delay;
  for (int head = 0; head < 4; head++) {
    if (!run.header.head[head].present) continue;
    HeadLink &link = b.heads[head];
    link.period = run.header.head[head].period_fs;
    link.queue_clock(run.start + run.header.head[head].start_ps * 1000 - 300 * link.period, true);
  }
  for (const pg::SceneEvent &event : run.events) {
    HeadLink &link = b.heads[event.head & 3];
    Femto time = run.start + Femto(event.time_ps) * 1000;
    if (event.kind == pg::EventKind::WORD) {
      link.queue_word(time - link.period / 2, event.word, event.mark);
      run.end = std::max(run.end, time + pg::word_cycles * link.period);
    } else {
      link.queue_clock(time, event.kind == pg::EventKind::CLOCK_START);
    }
  }
  note("scene %s plays from %s to %s", run.name.c_str(), time_text(run.start).c_str(), time_text(run.end).c_str());
}

// progress while the scene plays
Task watch(Bench &b, Run &run) {
  Femto step = rotation_time(run) / 2;

  // Report every 50 us in the netlist run, whose cycles take far longer, and
  // in a scene shorter than half its rotation.
  if (netlist_run || step > run.end - run.start) step = std::min(step, 50 * fs_per_us);
  Femto next = run.start + step;
  while (b.now() < run.end && !failed()) {
    co_await b.until([&b, next] { return b.now() >= next; });
    uint64_t tokens = 0;
    for (int head = 0; head < 4; head++) tokens += b.front->tokens(head);
    note("%llu tokens checked, %llu points expected, %llu matched, %llu datagrams",
         (unsigned long long)tokens, (unsigned long long)b.gate->points_expected,
         (unsigned long long)b.gate->points_matched, (unsigned long long)b.ethernet->datagrams);
    next += step;
  }
}

Task wind_down(Bench &b, Run &run, bool counters = true) {
  co_await watch(b, run);
  note("scene over, waiting for the heads to be flagged lost and the lanes to drain");
  co_await b.until([&b, &run] { return b.now() >= run.end + 20 * fs_per_us; });
  for (int head = 0; head < 4; head++)
    if (b.front->live(head)) fail("head %d still live 20 us after its last word", head);
  Femto quiet_from = b.now();
  uint64_t frames = b.ethernet->frames;
  co_await b.until([&] {
    if (b.ethernet->frames != frames) {
      frames = b.ethernet->frames;
      quiet_from = b.now();
    }
    return b.now() >= quiet_from + Femto(run.flush_us + 200) * fs_per_us;
  });
  b.front->finish(b.now());
  b.gate->finish();
  b.ethernet->finish();
  if (failed() && !netlist_run) {
    b.finished = false;
    co_await b.gate->dump_counters(b);
    b.finished = true;
    co_return;
  }
  if (failed()) co_return;

  // The image has no register port, so the counters are not read in the
  // netlist run.
  if (netlist_run) counters = false;
  for (int head = 0; head < 4 && !netlist_run; head++) {
    if (!run.header.head[head].present) continue;
    uint32_t values[7];
    for (int k = 0; k < 7; k++) values[k] = co_await b.read(reg::head_counter(head, k));
    note("head %d counters: %u good, %u CRC, %u framing, %u sequence, %u orphan, %u losses, %u repaired; "
         "%llu words sent", head, values[0], values[1], values[2], values[3], values[4], values[5], values[6],
         (unsigned long long)b.heads[head].words_sent);
  }
  if (counters) co_await b.gate->compare_counters(b);
  if (!netlist_run) {
    uint32_t datagrams = co_await b.read(reg::datagrams_sent);
    uint32_t points = co_await b.read(reg::points_sent);
    unsigned long long wire_datagrams = b.ethernet->datagrams - run.counted_datagrams;
    unsigned long long wire_points = b.ethernet->points - run.counted_points;
    if (datagrams != wire_datagrams || points != wire_points)
      fail("packer counts %u datagrams and %u points, the wire carried %llu and %llu since they started",
           datagrams, points, wire_datagrams, wire_points);
  }

  FrontEndCheck &f = *b.front;
  note("front end: %llu tokens matched to sent words, latency %s to %s, stamp offset %u to %u cycles",
       (unsigned long long)f.checked, time_text(f.latency_min == ~Femto(0) ? 0 : f.latency_min).c_str(),
       time_text(f.latency_max).c_str(), f.stamp_offset_min, f.stamp_offset_max);
  note("lanes: %llu points expected, %llu matched, %llu excused by a reset window, %llu pixel writes matched",
       (unsigned long long)b.gate->points_expected, (unsigned long long)b.gate->points_matched,
       (unsigned long long)b.gate->points_skipped, (unsigned long long)b.gate->pixels_compared);
  note("wire: %llu frames, %llu datagrams, %llu points, longest point latency %s", (unsigned long long)b.ethernet->frames,
       (unsigned long long)b.ethernet->datagrams, (unsigned long long)b.ethernet->points,
       time_text(b.ethernet->longest_latency).c_str());
  if (b.gate->returns_decided() == 0) fail("the model decided no return, so the lane comparison checked nothing");
  if (b.front->excused) note("%llu words cut off by a clock stop were excused", (unsigned long long)b.front->excused);
  if (b.front->returns_of_refused || b.front->held_late)
    note("%llu RETURN words of refused SHOTs not shown, %llu words held behind a waiting control token",
         (unsigned long long)b.front->returns_of_refused, (unsigned long long)b.front->held_late);
}

Task scene_test(Bench &b, std::string name, Edit edit = nullptr) {
  Run run = load(b, name);
  if (edit) edit(run);
  co_await configure(b, run);
  play(b, run);
  co_await wind_down(b, run);
}

// Scene for the registers at their reset values: 1,800 bins a rotation,
// every seed zero, windows of 100 cycles, code tolerance 4, range tolerance
// 8, threshold 2, loss limit 1 and a flush after 250 us. It plays the first
// bins of rotation 0 on four heads.
Run reset_value_scene(unsigned bins) {
  Run run;
  run.name = "reset values";
  run.header.generator = "reset_value_scene";
  run.header.bins = pg::pixel_stride;
  run.header.loss_limit = 1;
  run.flush_us = 250;
  const double drift_ppm[4] = {40, -25, 10, -60};
  int returns = 0;
  for (int head = 0; head < 4; head++) {
    pg::SceneHead &info = run.header.head[head];
    info.present = true;
    info.drift_ppm = drift_ppm[head];
    info.period_fs = uint64_t(std::llround(double(pg::nominal_period_fs) / (1.0 + drift_ppm[head] * 1e-6)));

    // Start the heads 60 us apart, longer than a bin, so that no two heads
    // fire one shot number, and so one code, inside a window.
    info.start_ps = 1000000 + uint64_t(head) * 60000000;

    auto add = [&](uint64_t cycle, const pg::LinkWord &fields) {
      pg::SceneEvent event;
      event.head = uint8_t(head);
      event.time_ps = info.start_ps + (cycle * info.period_fs + 500) / 1000;
      event.word = pg::pack_word(fields);
      run.events.push_back(event);
    };

    pg::LinkWord rotation;
    rotation.type = uint8_t(pg::WordType::ROTATION);
    add(0, rotation);
    for (unsigned bin = 0; bin < bins; bin++) {
      // Fire the even channels only. With every seed zero, channels c and
      // c + 1 share their code at every shot, so a SHOT of an odd channel
      // would explain every return of its neighbors.
      for (unsigned channel = 0; channel < unsigned(pg::channel_count); channel += 2) {
        uint64_t slot = uint64_t(bin) * pg::channel_count + channel;
        uint64_t cycle = slot * 3125 / 12 + (slot == 0 ? pg::word_cycles : 0);
        pg::LinkWord shot;
        shot.type = uint8_t(pg::WordType::SHOT);
        shot.channel = uint8_t(channel);
        shot.bin = uint16_t(bin);
        shot.shot = bin;
        shot.count = 3;
        add(cycle, shot);

        // Returns at R, R + 16 and R + 8 leave two candidates, at R + 8 and
        // R + 16, that the next bin's last two returns both agree with, so
        // those score 2 and reach the threshold.
        pg::Code code = pg::code_intervals(0, bin);
        const int offsets[3] = {0, 16, 8};
        for (int index = 0; index < 3; index++) {
          pg::LinkWord echo;
          echo.type = uint8_t(pg::WordType::RETURN);
          echo.channel = uint8_t(channel);
          echo.bin = uint16_t(bin);
          echo.index = uint8_t(index);
          echo.range = uint16_t(3000 + 40 * channel + 100 * head + offsets[index]);
          echo.intensity = uint8_t(200 - 50 * index);
          echo.interval0 = code.interval0;
          echo.interval1 = code.interval1;
          add(cycle + pg::word_cycles * unsigned(index + 1), echo);
          returns++;
        }
      }
    }
  }
  std::stable_sort(run.events.begin(), run.events.end(),
                   [](const pg::SceneEvent &a, const pg::SceneEvent &b) { return a.time_ps < b.time_ps; });
  note("scene at reset values: %u bins of 16 even channels on 4 heads, %zu words, %d returns", bins,
       run.events.size(), returns);
  return run;
}

// The image ties the register bus idle, so its registers keep their reset
// values and this is the scene that its netlist can run.
Task reset_values(Bench &b) {
  Run run = reset_value_scene(4);
  co_await configure(b, run, false);

  // Start the scene at a fixed time, because the RTL and netlist runs see
  // the end of the clear at different cycles and must send the same words.
  constexpr Femto start = 8 * fs_per_ms;
  if (b.now() + 10 * fs_per_us > start) {
    fail("the clear ended at %s, too late for the scene at %s", time_text(b.now()).c_str(),
         time_text(start).c_str());
    co_return;
  }
  play(b, run, start - b.now());
  co_await wind_down(b, run);
  if (!failed() && b.gate->points_matched == 0) fail("no point was matched, so the comparison checked nothing");
}

// DR-3: head 0 stops for two rotations while the others run at full rate
Task dr3_clock_stop(Bench &b) {
  Run run = load(b, "tb_full_rate");
  Femto rotation = rotation_time(run);
  stop_clock(run, 0, rotation - 30 * fs_per_us, 3 * rotation - 60 * fs_per_us);
  co_await configure(b, run);
  play(b, run);
  co_await wind_down(b, run);
  for (int lane = 2; lane < 8 && !failed(); lane++) {
    for (int k : {pg::LANE_DROPPED_QUEUE_FULL, pg::LANE_DROPPED_NOT_READY, pg::LANE_SCHEDULE_OVERRUNS}) {
      uint32_t count = co_await b.read(reg::lane_counter(lane, k));
      if (count) fail("lane %d drop counter %d moved to %u while head 0 was stopped", lane, k, count);
    }
  }
  if (b.front->losses(0) != 2) fail("head 0 was flagged lost %llu times, expected 2 (stop and end)",
                                    (unsigned long long)b.front->losses(0));
}

// DR-4: shots at both window edges with the back stage stalled
Task dr4_window_stall(Bench &b) {
  Run run = load(b, "short_windows");
  co_await configure(b, run);
  play(b, run);
  uint64_t held = 0;
  b.on_core_cycle = [&b, &run, &held] {
    Femto now = b.now();
    bool stall = now > run.start && now < run.end && (now - run.start) % (100 * fs_per_us) < 40 * fs_per_us;
    b.stall_lanes = stall;
    if (b.request_held()) held++;
  };
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  b.stall_lanes = false;
  note("history requests held by the stall in %llu core cycles", (unsigned long long)held);
  if (held == 0) fail("the stall never held a history request");
}

// DR-12: bad links are flagged within 10 us and never rejoin while bad
Task dr12_bad_link(Bench &b, int every, bool stuck) {
  Run run = load(b, "tb_long");
  Femto from = 300 * fs_per_us, to = 700 * fs_per_us;
  if (stuck)
    stick_pair(run, 1, 1, 0, from, to);
  else
    corrupt_every(run, 1, from, to, every);
  co_await configure(b, run);
  play(b, run);
  if (stuck) b.front->expect_loss(1, run.start + from, "a stuck data pair");
  b.front->forbid_rejoin(1, run.start + from, run.start + to);
  b.front->expect_no_rejoin_search(1, false);
  co_await wind_down(b, run);
  if (b.front->losses(1) < 2) fail("head 1 was not flagged lost while its link was bad");
  if (b.front->rejoins(1) < 2) fail("head 1 did not rejoin after its link recovered");
}

// DR-1: one domain reset in mid-traffic, then an access in its first cycle
Task dr1_reset(Bench &b, int domain) {
  Run run = load(b, "tb_long");
  co_await configure(b, run);
  play(b, run);
  Femto rotation = rotation_time(run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation + 30 * fs_per_us;
  co_await b.until([&b, when] { return b.now() >= when; });

  note("resetting the %s domain", domain_name(domain));
  Femto asserted = b.now();
  // words in flight when a head's logic is reset are lost with it
  if (domain >= HEAD0) {
    b.front->expect_loss(domain - HEAD0, asserted, "its domain reset");
    b.front->link_cut(domain - HEAD0, asserted);
  }
  if (domain == CORE) {
    for (int head = 0; head < 4; head++) {
      b.front->allow_loss(head, asserted, asserted + 100 * fs_per_us);
      b.front->link_cut(head, asserted);
    }
  }
  if (domain == TX) {
    b.ethernet->allow_cut_frame = true;
    b.ethernet->allow_sequence_restart = true;
  }
  co_await b.write(reg::domain_reset, 1u << domain);
  co_await b.until([&b, domain] { return !b.domain_released(domain); });
  note("%s domain in reset", domain_name(domain));

  // queue a register read so that it is on the bus in the first cycle after release
  if (domain == CORE || domain == SRAM) b.gate->compare_history = false;
  if (domain == CORE) {
    b.front->core_reset();
    b.gate->tolerate(asserted - 200 * fs_per_us, asserted + 200 * fs_per_us);
    uint32_t id = co_await b.read(reg::id);
    if (id != 0x50470001) fail("first register read after the core reset gives 0x%08x", id);
    b.gate->restart(run.header.bins);
    b.ethernet->allow_sequence_restart = true;
    co_await b.write(reg::bins, run.header.bins);
    co_await b.write(reg::loss_limit, run.header.loss_limit);
    co_await b.write(reg::flush_us, run.flush_us);
    for (int head = 0; head < 4; head++)
      if (run.header.head[head].present) co_await commit_lost(b, head, scene_set(run, head));
  } else {
    co_await b.until([&b, domain] { return b.domain_released(domain); });
    uint32_t id = co_await b.read(reg::id);
    if (id != 0x50470001) fail("register read after the %s reset gives 0x%08x", domain_name(domain), id);
  }
  Femto released = b.now();
  note("%s domain released after %s", domain_name(domain), time_text(released - asserted).c_str());

  // restart the packer count check, because a core reset clears its counters
  if (domain == CORE) {
    run.counted_datagrams = b.ethernet->datagrams;
    run.counted_points = b.ethernet->points;
  }

  if (domain == SRAM) {
    b.gate->tolerate(asserted - 200 * fs_per_us, asserted + 12 * fs_per_ms);
    for (int lane = 0; lane < 8; lane++)
      if (b.port_ready(lane)) fail("history port %d ready before the clear after the SRAM reset", lane);
    co_await b.until([&b] { return b.port_ready(0); });
    note("history clear after the SRAM reset done");
  }
  if (domain == TX) b.gate->tolerate(asserted - 1000 * fs_per_us, released + 100 * fs_per_us);
  co_await wind_down(b, run, domain != SRAM);
}


// Protocol model cases

// scene time of a head's SHOT or ROTATION word
Femto shot_time(const Run &run, int head, int channel, int bin, uint32_t rotation) {
  for (const pg::SceneEvent &event : run.events) {
    if (event.head != head || !is_type(event, pg::WordType::SHOT)) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    if (fields.channel == channel && fields.bin == bin && fields.shot / run.header.bins == rotation)
      return Femto(event.time_ps) * 1000;
  }
  fail("scene has no SHOT (%d, %d) of rotation %u on head %d", channel, bin, rotation, head);
  return 0;
}

Femto rotation_start(const Run &run, int head, uint32_t rotation) {
  for (const pg::SceneEvent &event : run.events)
    if (event.head == head && is_type(event, pg::WordType::ROTATION) && pg::unpack_word(event.word).rotation == rotation)
      return Femto(event.time_ps) * 1000;
  fail("scene has no ROTATION %u on head %d", rotation, head);
  return 0;
}

// Drop the SHOT and RETURN words of the picked shots.
void drop_words(Run &run, const std::function<bool(int, int, int, uint32_t)> &pick) {
  std::array<uint32_t, 4> rotation{};
  int dropped = 0;
  for (pg::SceneEvent &event : run.events) {
    bool shot = is_type(event, pg::WordType::SHOT);
    if (!shot && !is_type(event, pg::WordType::RETURN)) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    if (shot) rotation[event.head & 3] = fields.shot / run.header.bins;
    if (event.mark == pg::Mark::NONE && pick(event.head, fields.channel, fields.bin, rotation[event.head & 3])) {
      event.mark = pg::Mark::DROPPED;
      dropped++;
    }
  }
  note("scene edit: %d SHOT and RETURN words dropped", dropped);
}

// Number the rotations of a head again from the given one at its first
// ROTATION word from a time on, as a head does that restarts its count at
// each rejoin. Every RETURN keeps its offset from its shot's code.
void restart_rotations(Run &run, int head, Femto from, uint32_t first) {
  const pg::ParameterSet &set = run.header.head[head].set;
  uint32_t base = ~0u;
  pg::Code old_code, new_code;
  int changed = 0;
  for (pg::SceneEvent &event : run.events) {
    if (event.head != head || event.kind != pg::EventKind::WORD || Femto(event.time_ps) * 1000 < from) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    if (is_type(event, pg::WordType::ROTATION)) {
      if (base == ~0u) base = fields.rotation;
      fields.rotation = fields.rotation - base + first;
    } else if (base == ~0u) {
      continue;
    } else if (is_type(event, pg::WordType::SHOT)) {
      uint32_t shot = fields.shot - (base - first) * run.header.bins;
      old_code = pg::code_intervals(set.seeds[fields.channel], fields.shot);
      new_code = pg::code_intervals(set.seeds[fields.channel], shot);
      fields.shot = shot;
    } else if (is_type(event, pg::WordType::RETURN)) {
      fields.interval0 = uint16_t(fields.interval0 - old_code.interval0 + new_code.interval0);
      fields.interval1 = uint16_t(fields.interval1 - old_code.interval1 + new_code.interval1);
    } else {
      continue;
    }
    event.word = pg::pack_word(fields);
    changed++;
  }
  note("scene edit: head %d counts its rotations from %u again at rotation %u, %d words changed", head, first,
       base, changed);
}

int64_t position(uint32_t rotation, unsigned bin, unsigned channel) {
  return (int64_t(rotation) * 2048 + bin) * 32 + channel;
}

bool at(const LaneProbe &probe, unsigned channel, unsigned bin, uint32_t rotation) {
  return probe.visit_channel == channel && probe.visit_bin == bin && probe.visit_rotation == rotation;
}

bool completed(const LaneProbe &probe) {
  return probe.event(pg::LANE_SHOTS) || probe.event(pg::LANE_FILLED_VISITS) || probe.event(pg::LANE_DROPPED_NOT_READY);
}

int8_t epoch_difference(uint8_t a, uint8_t b) { return int8_t(uint8_t(a - b)); }

// Rules that hold in every protocol test, checked per cycle and reported
// after the model comparison: a halo pixel leaves only when the other lane
// is in the sender's epoch or a later one, and a ROTATION or LOST token
// reaches both lanes of its head in the same cycle.
struct PairCheck {
  std::string first;
  uint64_t halo_pixels = 0;
  uint64_t control_tokens = 0;

  void cycle(Bench &b) {
    for (int lane = 0; lane < 8; lane++) {
      const LaneProbe &self = b.lane_probe[lane];
      const LaneProbe &other = b.lane_probe[lane ^ 1];
      if (self.halo_sent) {
        halo_pixels++;
        if (epoch_difference(other.progress_epoch, self.epoch) < 0 && first.empty()) {
          char text[200];
          std::snprintf(text, sizeof text,
                        "lane %d sent its halo pixel (%u, %u) of rotation %u in epoch %u while lane %d was in epoch %u",
                        lane, self.visit_channel, self.visit_bin, self.visit_rotation, self.epoch, lane ^ 1,
                        other.progress_epoch);
          first = text;
        }
      }
    }
    for (int head = 0; head < 4; head++) {
      const LaneProbe &even = b.lane_probe[2 * head];
      const LaneProbe &odd = b.lane_probe[2 * head + 1];
      auto control = [](const LaneProbe &probe) {
        return probe.token_valid &&
               (probe.token_kind == int(pg::TokenKind::ROTATION) || probe.token_kind == int(pg::TokenKind::LOST));
      };
      if (!control(even) && !control(odd)) continue;
      control_tokens++;
      bool same = control(even) && control(odd) && even.token_kind == odd.token_kind &&
                  even.token_rejoin == odd.token_rejoin;
      if (!same && first.empty()) {
        const LaneProbe &sent = control(even) ? even : odd;
        char text[160];
        std::snprintf(text, sizeof text, "a %s%s token reached lane %d but not lane %d",
                      sent.token_kind == int(pg::TokenKind::LOST) ? "LOST" : "ROTATION",
                      sent.token_rejoin ? " rejoin" : "", control(even) ? 2 * head : 2 * head + 1,
                      control(even) ? 2 * head + 1 : 2 * head);
        first = text;
      }
    }
  }

  void report() {
    note("pair checks: %llu halo pixels and %llu control tokens checked", (unsigned long long)halo_pixels,
         (unsigned long long)control_tokens);
    if (!first.empty() && !failed()) fail("%s", first.c_str());
    else if (!first.empty()) note("pair check, after the first mismatch: %s", first.c_str());
  }
};

// First bin of an epoch: a loss in mid-rotation and the rejoin at the next
// rotation start, after which (15, 0) and (16, 0) must not wait for the old
// epoch.
Task pm_first_bin(Bench &b) {
  Run run = load(b, "tb_protocol");
  Femto stop = shot_time(run, 1, 0, 4, 1);
  stop_clock(run, 1, stop - 100 * fs_per_ns, stop + 20 * fs_per_us);
  co_await configure(b, run);
  play(b, run);

  struct State {
    PairCheck pairs;
    bool lost = false;
    bool rejoined = false;
    Femto rejoin_time = 0;
    uint8_t old_epoch = 0;
    int64_t lost_at = -1;
    std::array<bool, 2> done{};
    std::array<uint8_t, 2> done_epoch{};
    std::array<bool, 2> done_first{};
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    for (int k = 0; k < 2; k++)
      if (completed(b.lane_probe[2 + k]) && at(b.lane_probe[2 + k], k ? 16 : 15, 0, 1)) s.done_first[k] = true;
    const LaneProbe &even = b.lane_probe[2];
    if (even.token_valid && even.token_kind == int(pg::TokenKind::LOST) && !s.lost) {
      s.lost = true;
      s.old_epoch = even.progress_epoch;
      s.lost_at = position(even.progress_rotation, even.progress_bin, even.progress_channel);
    }
    if (s.lost && !s.rejoined && even.token_valid && even.token_kind == int(pg::TokenKind::ROTATION) &&
        even.token_rejoin) {
      s.rejoined = true;
      s.rejoin_time = b.now();
    }
    for (int k = 0; k < 2; k++) {
      const LaneProbe &lane = b.lane_probe[2 + k];
      if (s.rejoined && !s.done[k] && completed(lane) && at(lane, k ? 16 : 15, 0, 2)) {
        s.done[k] = true;
        s.done_epoch[k] = lane.epoch;
      }
    }
  };

  co_await b.until([&b, &run, state = state.get()] { return state->rejoined || b.now() > run.end; });
  // the first bin after power-up is the first bin of an epoch too
  for (int k = 0; k < 2 && !failed(); k++)
    if (!state->done_first[k])
      fail("lane %d never completed (%d, 0) of rotation 1, the first bin after power-up", 2 + k, k ? 16 : 15);
  if (!failed() && !state->rejoined) fail("head 1 never rejoined after its loss");
  if (!failed() && (state->lost_at < position(1, 1, 0) || state->lost_at >= position(2, 0, 0)))
    fail("head 1 was not lost in mid-rotation: lane 2 had completed position %lld", (long long)state->lost_at);
  note("head 1 lost in bin %lld of rotation 1 and rejoined, waiting for (15, 0) and (16, 0)",
       (long long)(state->lost_at / 32 % 2048));
  co_await b.until([&b, state = state.get()] {
    return (state->done[0] && state->done[1]) || b.now() > state->rejoin_time + 200 * fs_per_us;
  });
  for (int k = 0; k < 2 && !failed(); k++) {
    if (!state->done[k])
      fail("lane %d did not complete (%d, 0) of rotation 2 within 200 us of the rejoin", 2 + k, k ? 16 : 15);
    else if (state->done_epoch[k] == state->old_epoch)
      fail("lane %d completed (%d, 0) of rotation 2 in the old epoch %u", 2 + k, k ? 16 : 15, state->old_epoch);
  }
  if (!failed()) note("(15, 0) and (16, 0) of the new epoch completed");
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  state->pairs.report();
}

// Rejoin with a slow lane: lane 3 is held by its history port before (16, 5)
// of the old epoch while lane 2 takes the rejoin. (15, 0) of the new epoch
// must wait for lane 3 to take the rejoin too, or its halo pixel pushes
// (15, 4) out of lane 3's halo entries.
Task pm_slow_rejoin(Bench &b) {
  Run run = load(b, "tb_protocol");
  Femto hold_from = shot_time(run, 1, 14, 5, 1);
  Femto stop = shot_time(run, 1, 17, 5, 1);
  stop_clock(run, 1, stop - 100 * fs_per_ns, stop + 20 * fs_per_us);
  co_await configure(b, run);
  play(b, run);

  struct State {
    PairCheck pairs;
    bool hold = false;
    bool held = false;
    bool lost = false;
    bool rejoined = false;
    Femto rejoin_time = 0;
    int64_t odd_at_rejoin = -1;
    uint8_t odd_epoch_at_rejoin = 0;
    uint8_t old_epoch = 0;
    Femto waiting_since = 0;
    bool sent = false;
    uint8_t sent_epoch = 0;
    uint8_t odd_epoch_at_send = 0;
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    b.stall_mask = s.hold ? 0x08 : 0;
    const LaneProbe &even = b.lane_probe[2];
    const LaneProbe &odd = b.lane_probe[3];
    if (odd.request_held) s.held = true;
    if (even.token_valid && even.token_kind == int(pg::TokenKind::LOST) && !s.lost) {
      s.lost = true;
      s.old_epoch = even.progress_epoch;
    }
    if (s.lost && !s.rejoined && even.token_valid && even.token_kind == int(pg::TokenKind::ROTATION) &&
        even.token_rejoin) {
      s.rejoined = true;
      s.rejoin_time = b.now();
      s.odd_at_rejoin = position(odd.progress_rotation, odd.progress_bin, odd.progress_channel);
      s.odd_epoch_at_rejoin = odd.progress_epoch;
    }
    bool waiting = even.state == LaneProbe::WAIT && at(even, 15, 0, 2) && !even.halo_released;
    if (s.rejoined && waiting && s.waiting_since == 0) s.waiting_since = b.now();
    if (s.rejoined && !s.sent && even.halo_sent && at(even, 15, 0, 2)) {
      s.sent = true;
      s.sent_epoch = even.epoch;
      s.odd_epoch_at_send = odd.progress_epoch;
    }
  };

  co_await b.until([&b, &run, hold_from] { return b.now() >= run.start + hold_from; });
  note("holding the history port of lane 3 from (14, 5) of rotation 1");
  state->hold = true;
  co_await b.until([&b, &run, state = state.get()] { return state->rejoined || b.now() > run.end; });
  if (!state->rejoined) fail("head 1 never rejoined after its loss");
  co_await b.until([&b, state = state.get()] {
    return (state->waiting_since && b.now() >= state->waiting_since + 2 * fs_per_us) ||
           b.now() > state->rejoin_time + 150 * fs_per_us;
  });
  state->hold = false;
  note("lane 3 released, lane 2 %s at (15, 0) of the new epoch", state->waiting_since ? "waited" : "did not wait");

  // the case: lane 3 held, short of (16, 5) of the old epoch, when lane 2 took the rejoin
  if (!state->held) fail("lane 3 never had a history request held");
  if (state->odd_epoch_at_rejoin != state->old_epoch || state->odd_at_rejoin >= position(1, 5, 16))
    fail("lane 3 had already completed position %lld of epoch %u when lane 2 took the rejoin",
         (long long)state->odd_at_rejoin, state->odd_epoch_at_rejoin);
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  state->pairs.report();
  if (!failed() && !state->sent) fail("lane 2 never sent its halo pixel (15, 0) of the new epoch");
  if (!failed() && epoch_difference(state->odd_epoch_at_send, state->sent_epoch) < 0)
    fail("lane 2 sent (15, 0) of the new epoch before lane 3 had taken the rejoin");
  if (!failed() && !state->waiting_since) fail("lane 2 never waited at (15, 0) of the new epoch");
}

// Stale halo pixel: the head counts its rotations from 1 again at its rejoin,
// so (15, 0) of the old epoch stays in lane 3's halo entry, and lane 2 drops
// (15, 0) of the new epoch for a history port that is not ready. (16, 1) of
// the new epoch must not count the old pixel.
Task pm_stale_halo(Bench &b) {
  Run run = load(b, "tb_protocol");
  Femto stop = shot_time(run, 1, 21, 1, 1);
  Femto back = rotation_start(run, 1, 2) - 10 * fs_per_us;
  stop_clock(run, 1, stop - 100 * fs_per_ns, back);
  restart_rotations(run, 1, back, 1);
  co_await configure(b, run);
  play(b, run);

  struct State {
    PairCheck pairs;
    bool lost = false;
    bool rejoined = false;
    Femto rejoin_time = 0;
    uint8_t new_epoch = 0;
    bool down = false;
    bool dropped_edge = false;
    bool resumed = false;
    uint64_t drops = 0;
    bool checked = false;
    LaneProbe::Halo stale;
    uint8_t odd_epoch = 0;
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    b.port_down_mask = s.down ? 0x04 : 0;
    const LaneProbe &even = b.lane_probe[2];
    const LaneProbe &odd = b.lane_probe[3];
    if (even.token_valid && even.token_kind == int(pg::TokenKind::LOST) && !s.lost) s.lost = true;
    if (s.lost && !s.rejoined && even.token_valid && even.token_kind == int(pg::TokenKind::ROTATION) &&
        even.token_rejoin) {
      s.rejoined = true;
      s.rejoin_time = b.now();
      b.gate->hold(1, true);
      s.down = true;
    }

    // tell the model of every visit that lane 2 drops
    if (even.event(pg::LANE_DROPPED_NOT_READY)) {
      b.gate->model->drop_shot(2, 1, int(even.visit_channel), int(even.visit_bin), even.visit_rotation);
      s.drops++;
      if (at(even, 15, 0, 1) && s.rejoined) {
        s.dropped_edge = true;
        s.new_epoch = even.epoch;
        s.down = false;
      }
    }
    if (s.dropped_edge && !s.resumed && (even.event(pg::LANE_SHOTS) || even.event(pg::LANE_FILLED_VISITS))) {
      s.resumed = true;
      b.gate->hold(1, false);
    }

    // look at lane 3's halo entry when it takes (16, 1) of the new epoch
    if (s.dropped_edge && !s.checked && odd.state == LaneProbe::WAIT && at(odd, 16, 1, 1) &&
        odd.epoch == s.new_epoch) {
      s.checked = true;
      s.odd_epoch = odd.epoch;
      for (const LaneProbe::Halo &halo : odd.halo)
        if (halo.valid && halo.rotation == 1 && halo.bin == 0) s.stale = halo;
    }
  };

  co_await b.until([&b, &run, state = state.get()] { return state->rejoined || b.now() > run.end; });
  if (!state->rejoined) fail("head 1 never rejoined after its loss");
  note("head 1 rejoined at rotation 1 again, closing the history port of lane 2");
  co_await b.until([&b, state = state.get()] { return state->resumed || b.now() > state->rejoin_time + 300 * fs_per_us; });
  if (!state->dropped_edge) fail("lane 2 never dropped (15, 0) of the new epoch");
  else if (!state->resumed) fail("lane 2 never completed a visit after its port opened again");
  note("lane 2 dropped %llu visits, up to (15, 0) of the new epoch", (unsigned long long)state->drops);
  co_await b.until([&b, state = state.get()] { return state->checked || b.now() > state->rejoin_time + 400 * fs_per_us; });
  if (!state->checked) fail("lane 3 never took (16, 1) of the new epoch");
  else if (!state->stale.valid || state->stale.epoch == state->odd_epoch)
    fail("lane 3 held no halo entry (15, 0) of the old epoch at (16, 1) of the new one");
  else
    note("lane 3 took (16, 1) of epoch %u with (15, 0) of epoch %u in its halo entry", state->odd_epoch,
         state->stale.epoch);
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  state->pairs.report();
}

// Control tokens at a full queue: lane 2's history port is held until its
// input queue refuses SHOTs with one entry free. Head 1 is then lost and
// rejoins at its next rotation start, and both tokens must reach both lanes.
// Lane 3 waits for lane 2 at each (16, b), so its shots carry no returns to
// keep room in its queue. Otherwise it fills as well and holds the rejoin
// until lane 2 has drained far enough, longer than head 1's word FIFO lasts.
Task pm_control_full(Bench &b, Femto release_after) {
  Run run = load(b, "tb_protocol_full");
  vanish(run, 1, 16, 31, 1, 7);
  Femto hold_from = shot_time(run, 1, 0, 3, 1);
  co_await configure(b, run);
  play(b, run);

  struct State {
    PairCheck pairs;
    bool hold = false;
    uint64_t rotations = 0;
    bool lost = false;
    unsigned lost_free = 0;
    bool rejoined = false;
    unsigned free_at_rejoin_word = 0;
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    b.stall_mask = s.hold ? 0x04 : 0;
    const LaneProbe &even = b.lane_probe[2];
    if (even.token_valid && even.token_kind == int(pg::TokenKind::ROTATION)) s.rotations++;
    if (even.token_valid && even.token_kind == int(pg::TokenKind::LOST) && !s.lost) {
      s.lost = true;
      s.lost_free = even.token_free;
    }
    if (s.lost && even.token_valid && even.token_kind == int(pg::TokenKind::ROTATION) && even.token_rejoin)
      s.rejoined = true;
  };

  co_await b.until([&b, &run, hold_from] { return b.now() >= run.start + hold_from; });
  note("holding the history port of lane 2 from (0, 3) of rotation 1");
  Femto held_from = b.now();
  state->hold = true;
  b.front->allow_held(1, held_from, run.end);
  b.ethernet->excuse_latency(held_from, run.end);
  Femto rotation = rotation_time(run);
  Femto limit = b.now() + 2 * rotation;
  co_await b.until([&b, limit] {
    return (b.gate->refused_shots > 0 && b.lane_probe[2].token_free < 6) || b.now() > limit;
  });
  if (b.gate->refused_shots == 0) fail("lane 2's input queue never refused a SHOT");
  co_await b.cycles(20);

  // each ROTATION takes one of the entries that the refused SHOTs leave
  for (;;) {
    unsigned even_free = b.lane_probe[2].token_free, odd_free = b.lane_probe[3].token_free;
    note("lane 2 refuses SHOTs with %u free entries, lane 3 has %u", even_free, odd_free);
    if (failed() || (even_free == 1 && odd_free >= 1)) break;
    if (even_free == 0 || odd_free <= 1 || b.now() > run.start + 5 * rotation) {
      fail("lane 2 cannot reach one free entry (lane 2 has %u, lane 3 %u)", even_free, odd_free);
      break;
    }
    uint64_t seen = state->rotations;
    Femto wait_limit = b.now() + rotation + 50 * fs_per_us;
    co_await b.until([&b, state = state.get(), seen, wait_limit] { return state->rotations > seen || b.now() > wait_limit; });
    co_await b.cycles(20);
  }

  // lose head 1 with a head reset, after which it rejoins at its next rotation start
  Femto asserted = b.now();
  b.front->expect_loss(1, asserted, "its domain reset");
  b.front->link_cut(1, asserted);
  note("resetting the head 1 domain with lane 2 one entry short of full");
  co_await b.write(reg::domain_reset, 1u << (HEAD0 + 1));
  co_await b.until([&b, state = state.get(), asserted] { return state->lost || b.now() > asserted + 20 * fs_per_us; });
  if (!state->lost) fail("no LOST token reached lane 2 within 20 us of the head reset");
  Femto rejoin_word = 0;
  for (uint32_t r = 2; r <= 7 && !rejoin_word; r++) {
    Femto start = run.start + rotation_start(run, 1, r);
    if (start > b.now() + 10 * fs_per_us) rejoin_word = start;
  }
  if (!rejoin_word) fail("the scene has no rotation start left for the rejoin");
  co_await b.until([&b, rejoin_word, release_after] { return b.now() >= rejoin_word + release_after; });
  state->free_at_rejoin_word = b.lane_probe[2].token_free;
  state->hold = false;
  note("released lane 2 %s after the rejoin word, with %u free entries", time_text(release_after).c_str(),
       state->free_at_rejoin_word);
  // The rejoin and the words behind it wait for lane 2 to free an entry.
  // Points of returns that arrive before lane 2 has worked off the backlog of
  // the hold may exceed the latency bound, and are excused.
  co_await b.until([&b, state = state.get(), rejoin_word] { return state->rejoined || b.now() > rejoin_word + 1000 * fs_per_us; });
  b.front->end_held(1, b.now() + 20 * fs_per_us);
  co_await b.until([&b, rejoin_word] {
    return b.lane_probe[2].token_free >= 500 || b.now() > rejoin_word + 3000 * fs_per_us;
  });
  b.ethernet->end_excuse(b.now());
  note("lane 2 has drained its input queue, latency checked again from here");

  // Every scan after the hold steps over a wrapped schedule store, so the
  // lanes count more overruns than the model and drain for a few ms.
  b.gate->compare_overruns = false;
  co_await b.until([&b, &run] {
    return (b.lane_probe[2].token_free >= 511 && b.lane_probe[3].token_free >= 511) ||
           b.now() > run.end + 5 * fs_per_ms;
  });
  note("lanes 2 and 3 drained");

  // the case: LOST taken with one entry left, the rejoin offered with none
  if (!failed() && state->lost_free != 1)
    fail("the LOST token reached lane 2 with %u free entries, not one", state->lost_free);
  if (!failed() && state->free_at_rejoin_word != 0)
    fail("lane 2 had %u free entries when the rejoin word arrived, not none", state->free_at_rejoin_word);
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  state->pairs.report();
  note("%llu points of the held period excused from the latency bound", (unsigned long long)b.ethernet->points_excused);
  if (!failed() && !state->rejoined) fail("the rejoin never reached lane 2");
}

// Head lost during a halo wait. Losing (16, b - 1) to (31, b - 1) on the link
// for 28 us would flag the head lost on the good-word rule before (15, b)
// arrives, so lane 3 misses those positions through its own full queue
// instead: its history port is held until it refuses SHOTs, and the head is
// then lost for good. Lane 2's shots of channels 0 to 14 carry no returns,
// so its queue keeps room for (15, b). Lane 2 then waits at (15, b) for a
// position that lane 3 never completes, and lane 3's LOST token must end
// that wait.
Task pm_lost_halo_wait(Bench &b) {
  Run run = load(b, "tb_protocol_full");
  vanish(run, 1, 0, 14, 1, 7);
  Femto hold_from = shot_time(run, 1, 0, 3, 1);
  Femto stop = shot_time(run, 1, 0, 6, 2);
  stop_clock(run, 1, stop - 100 * fs_per_ns, 1000 * fs_per_ms);
  co_await configure(b, run);
  play(b, run);

  struct State {
    PairCheck pairs;
    bool hold = false;
    bool odd_started = false;
    bool odd_lost = false;
    uint8_t odd_epoch = 0;
    Femto lost_time = 0;
    bool waiting_at_lost = false;
    unsigned wait_bin = 0;
    uint32_t wait_rotation = 0;
    bool done = false;
    Femto done_time = 0;
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    b.stall_mask = s.hold ? 0x08 : 0;
    const LaneProbe &even = b.lane_probe[2];
    const LaneProbe &odd = b.lane_probe[3];
    bool waiting = even.state == LaneProbe::WAIT && even.visit_channel == 15 && !even.halo_released;
    if (odd.token_valid && odd.token_kind == int(pg::TokenKind::ROTATION) && odd.token_rejoin) s.odd_started = true;
    if (odd.token_valid && odd.token_kind == int(pg::TokenKind::LOST) && s.odd_started && !s.odd_lost) {
      s.odd_lost = true;
      s.odd_epoch = odd.epoch;
    }
    // the back stage of lane 3 has taken the LOST token when its epoch moves
    // on or its progress report falls
    if (s.odd_lost && !s.lost_time && (odd.epoch != s.odd_epoch || !odd.progress_valid)) {
      s.lost_time = b.now();
      s.waiting_at_lost = waiting;
      s.wait_bin = even.visit_bin;
      s.wait_rotation = even.visit_rotation;
    }
    if (s.lost_time && !s.done && completed(even) && at(even, 15, s.wait_bin, s.wait_rotation)) {
      s.done = true;
      s.done_time = b.now();
    }
  };

  co_await b.until([&b, &run, hold_from] { return b.now() >= run.start + hold_from; });
  note("holding the history port of lane 3 from (0, 3) of rotation 1");
  Femto held_from = b.now();
  state->hold = true;
  b.front->allow_held(1, held_from, run.end);
  co_await b.until([&b, &run, stop] { return !b.front->live(1) || b.now() > run.start + stop + 20 * fs_per_us; });
  uint64_t refused = b.gate->refused_shots;
  if (refused == 0) fail("lane 3 refused no SHOT before head 1 was lost");
  co_await b.wait_time(10 * fs_per_us);
  state->hold = false;
  Femto released = b.now();
  b.ethernet->excuse_latency(held_from, released);
  b.front->end_held(1, released + 100 * fs_per_us);
  note("head 1 lost with %llu SHOTs refused, lane 3 released", (unsigned long long)refused);

  co_await b.until([&b, state = state.get(), released] { return state->lost_time || b.now() > released + 1000 * fs_per_us; });
  if (!state->lost_time) fail("lane 3 never took the LOST token of head 1");
  else if (!state->waiting_at_lost) fail("lane 2 was not in a halo wait at channel 15 when lane 3 took the LOST token");
  else note("lane 3 took the LOST token while lane 2 waited at (15, %u) of rotation %u", state->wait_bin,
            state->wait_rotation);
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  state->pairs.report();
  if (!failed() && !state->done) fail("lane 2 never completed (15, %u)", state->wait_bin);
  if (!failed())
    note("lane 2 completed (15, %u) %s after lane 3 took the LOST token", state->wait_bin,
         time_text(state->done_time - state->lost_time).c_str());
}

// Filled halo position: SHOT (16, 5) is lost and (17, 5) arrives while lane 2
// is held short of (15, 4) by its history port. Lane 3's filled visit of
// (16, 5) must wait, or it pushes (16, 3) out of lane 2's halo entries.
Task pm_filled_halo(Bench &b) {
  Run run = load(b, "tb_protocol");
  drop_words(run, [](int head, int channel, int bin, uint32_t rotation) {
    return head == 1 && rotation == 1 && bin == 5 && channel == 16;
  });
  Femto limit = shot_time(run, 1, 17, 5, 1) + 100 * fs_per_us;
  co_await configure(b, run);
  play(b, run);

  struct State {
    PairCheck pairs;
    bool hold = false;
    bool held = false;
    Femto fill_since = 0;
    int64_t even_at_fill = -1;
    bool filled = false;
    Femto fill_done = 0;
    Femto edge_done = 0;
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    const LaneProbe &even = b.lane_probe[2];
    const LaneProbe &odd = b.lane_probe[3];
    if (!s.held && completed(even) && at(even, 15, 3, 1)) s.hold = s.held = true;
    b.stall_mask = s.hold ? 0x04 : 0;
    if (!s.fill_since && odd.state == LaneProbe::WAIT && odd.visit_fill && at(odd, 16, 5, 1)) {
      s.fill_since = b.now();
      s.even_at_fill = position(even.progress_rotation, even.progress_bin, even.progress_channel);
    }
    if (completed(odd) && odd.visit_fill && at(odd, 16, 5, 1)) {
      s.filled = true;
      s.fill_done = b.now();
    }
    if (!s.edge_done && completed(even) && at(even, 15, 4, 1)) s.edge_done = b.now();
  };

  co_await b.until([&b, &run, state = state.get(), limit] {
    return (state->fill_since && b.now() >= state->fill_since + 2 * fs_per_us) || b.now() > run.start + limit;
  });
  state->hold = false;
  if (!state->held) fail("lane 2 never completed (15, 3) of rotation 1");
  else if (!state->fill_since) fail("lane 3 never took a filled visit of (16, 5)");
  else if (state->even_at_fill >= position(1, 4, 15))
    fail("lane 2 had already completed position %lld when lane 3 took the filled visit of (16, 5)",
         (long long)state->even_at_fill);
  else
    note("lane 3 took the filled visit of (16, 5) while lane 2 was held short of (15, 4), lane 2 released");
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  state->pairs.report();
  if (!failed() && !state->filled) fail("lane 3 never completed the filled visit of (16, 5)");
  if (!failed() && !(state->edge_done && state->edge_done <= state->fill_done))
    fail("lane 3 completed the filled visit of (16, 5) before lane 2 completed (15, 4)");
}

// Same-address hold: head 1 is lost right after SHOT (0, 0) of rotation 2 and
// rejoins at rotation 3, whose first shot is the same pixel. Lane 2's history
// port is held from the vote of the old (0, 0) until the new (0, 0) is open,
// so the lane then sends the old pixel's write and the new read of it back to
// back, and the wrapper must hold the read behind the write. The new epoch
// discards what it reads, so the SRAM model's check that no read meets a
// pixel whose write data is still due is what judges the hold.
Task pm_same_address(Bench &b) {
  Run run = load(b, "tb_protocol");
  Femto stop = shot_time(run, 1, 1, 0, 2);
  Femto back = rotation_start(run, 1, 3) - 10 * fs_per_us;
  stop_clock(run, 1, stop - 100 * fs_per_ns, back);
  co_await configure(b, run);
  play(b, run);
  uint32_t pixel = pg::pixel_index(1, 0, 0);

  struct State {
    PairCheck pairs;
    bool hold = false;
    bool held = false;
    bool open = false;
    unsigned holds_before = 0;
    bool write_seen = false;
    bool read_seen = false;
    int accesses_between = 0;
    std::array<uint64_t, 4> written{};
    bool data_match = true;
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    const LaneProbe &even = b.lane_probe[2];
    bool voting = even.state == LaneProbe::RESULTS || even.state == LaneProbe::SCORE;
    if (!s.held && voting && at(even, 0, 0, 2)) {
      s.hold = s.held = true;
      s.holds_before = even.shadow_holds;
    }
    if (s.held && even.state == LaneProbe::WAIT && at(even, 0, 0, 3)) s.open = true;
    b.stall_mask = s.hold ? 0x04 : 0;
  };

  // follow the SRAM words of the pixel once the hold has begun
  auto old_access = b.on_sram_access;
  b.on_sram_access = [&b, state, pixel, old_access](bool write, uint32_t address, uint64_t data) {
    old_access(write, address, data);
    State &s = *state;
    if (!s.held || s.read_seen) return;
    if (address >> 2 == pixel && write) {
      s.write_seen = true;
      s.written[address & 3] = data;
      s.accesses_between = 0;
    } else if (address >> 2 == pixel && s.write_seen) {
      if (data != s.written[address & 3]) s.data_match = false;
      if ((address & 3) == 3) s.read_seen = true;
    } else if (s.write_seen) {
      s.accesses_between++;
    }
  };

  co_await b.until([&b, &run, state = state.get()] { return state->open || b.now() > run.end; });
  if (!state->held) fail("lane 2 never voted (0, 0) of rotation 2");
  else if (!state->open) fail("lane 2 never opened (0, 0) of rotation 3 while held");
  co_await b.cycles(20);
  if (!failed() && !b.lane_probe[2].write_pending)
    fail("lane 2's write of pixel %u had left before the new (0, 0) was open", pixel);
  state->hold = false;
  Femto released = b.now();
  note("lane 2 released with the write of pixel %u and its read of the new epoch waiting", pixel);
  co_await b.until([&b, state = state.get(), released] {
    return state->read_seen || failed() || b.now() > released + 100 * fs_per_us;
  });
  if (!failed() && !state->read_seen) fail("lane 2 did not read pixel %u within 100 us of its release", pixel);
  co_await b.cycles(100);
  unsigned holds = b.lane_probe[2].shadow_holds - state->holds_before;
  if (!failed() && holds == 0) fail("the write shadow never held lane 2's read of pixel %u", pixel);
  if (!failed() && !state->data_match) fail("the read of pixel %u after its write returned other data", pixel);
  if (!failed())
    note("the write shadow held the read for %u SRAM cycles, %d SRAM accesses of other pixels between write and "
         "read", holds, state->accesses_between);
  co_await wind_down(b, run);
  b.on_core_cycle = nullptr;
  b.on_sram_access = old_access;
  state->pairs.report();
}

// Read lost to an SRAM reset: an SRAM reset in mid-traffic, with eight busy
// lanes, so that reads are in the SRAM pipeline and read data is in lanes
// that have not yet queued their writes. Every dropped visit and discarded
// write is passed to the model, which clears its history at the reset, so
// points, counters and history writes are compared exactly.
Task pm_sram_reset(Bench &b) {
  Run run = load(b, "tb_full_rate");
  co_await configure(b, run);
  play(b, run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation_time(run) + 30 * fs_per_us;

  struct State {
    PairCheck pairs;
    bool watching = false;
    std::array<bool, 8> fallen{};
    std::array<bool, 8> in_flight{};
    std::array<bool, 8> data_open{};
    std::array<uint64_t, 8> drops{};
    std::array<bool, 8> resumed{};
    bool ready_again = false;
    std::set<uint32_t> written_since_clear;
    uint64_t reads_checked = 0;
    std::string stale;
  };
  auto state = std::make_shared<State>();
  b.on_core_cycle = [&b, state] {
    State &s = *state;
    s.pairs.cycle(b);
    if (!s.watching) return;
    for (int lane = 0; lane < 8; lane++) {
      const LaneProbe &probe = b.lane_probe[lane];
      int head = lane / 2;
      uint32_t pixel = pg::pixel_index(unsigned(head), probe.visit_channel, probe.visit_bin);

      // the lane's view when its port falls
      if (!s.fallen[lane] && !b.port_ready(lane)) {
        s.fallen[lane] = true;
        s.in_flight[lane] = probe.read_in_flight;
        s.data_open[lane] = (probe.state == LaneProbe::RESULTS || probe.state == LaneProbe::SCORE ||
                             probe.state == LaneProbe::FINISH);
        if (probe.write_pending)
          b.gate->discard_write(lane, pg::pixel_index(unsigned(head), probe.progress_channel, probe.progress_bin));
      }
      if (probe.event(pg::LANE_DROPPED_NOT_READY)) {
        b.gate->model->drop_shot(lane, head, int(probe.visit_channel), int(probe.visit_bin), probe.visit_rotation);
        s.drops[lane]++;
      }
      bool completed_visit = probe.event(pg::LANE_SHOTS) || probe.event(pg::LANE_FILLED_VISITS);
      if (completed_visit && !b.port_ready(lane)) b.gate->discard_write(lane, pixel);
      if (completed_visit && s.ready_again) s.resumed[lane] = true;
    }
  };
  auto old_access = b.on_sram_access;
  b.on_sram_access = [&b, state, old_access](bool write, uint32_t address, uint64_t data) {
    old_access(write, address, data);
    State &s = *state;
    if (!s.ready_again) return;
    if (write) {
      s.written_since_clear.insert(address >> 2);
    } else if (!s.written_since_clear.count(address >> 2)) {
      s.reads_checked++;
      if (data != 0 && s.stale.empty()) {
        char text[120];
        std::snprintf(text, sizeof text, "read of %05x after the clear returned %09llx", address,
                      (unsigned long long)data);
        s.stale = text;
      }
    }
  };

  // Hold the model 50 us ahead, because it decides a shot before the lane's
  // read returns, and issue the reset when several lanes have a read in flight.
  co_await b.until([&b, when] { return b.now() >= when - 50 * fs_per_us; });
  for (int head = 0; head < 4; head++) b.gate->hold(head, true);
  co_await b.until([&b, when] {
    int reads = 0, open = 0;
    for (const LaneProbe &probe : b.lane_probe) {
      reads += probe.read_in_flight;
      open += probe.state == LaneProbe::RESULTS || probe.state == LaneProbe::SCORE;
    }
    return b.now() >= when && reads >= 3 && open >= 1;
  });
  b.gate->model->clear_history();
  state->watching = true;
  note("resetting the SRAM domain with the model held and its history cleared");
  co_await b.write(reg::domain_reset, 1u << SRAM);
  co_await b.until([&b] { return !b.domain_released(SRAM); });
  Femto asserted = b.now();
  co_await b.until([&b] {
    for (int lane = 0; lane < 8; lane++)
      if (b.port_ready(lane)) return false;
    return true;
  });
  co_await b.until([&b] {
    for (int lane = 0; lane < 8; lane++)
      if (!b.port_ready(lane)) return false;
    return true;
  });
  state->ready_again = true;
  Femto ready = b.now();
  note("history ports ready again %s after the reset", time_text(ready - asserted).c_str());

  // The scene ended during the clear, so every lane has dropped all it held
  // and every drop is known. A second scene then reads pixels after the clear.
  co_await b.cycles(100);
  for (int lane = 0; lane < 8 && !failed(); lane++)
    if (b.lane_probe[lane].state != LaneProbe::IDLE || b.lane_probe[lane].token_free < 511)
      fail("lane %d still holds tokens %s after the SRAM reset", lane, time_text(b.now() - asserted).c_str());
  if (failed()) {
    b.on_core_cycle = nullptr;
    b.on_sram_access = old_access;
    co_return;
  }
  for (int head = 0; head < 4; head++) b.gate->hold(head, false);
  Run again = load(b, "tb_protocol");
  play(b, again);
  co_await b.until([&b, state = state.get()] {
    bool all = true;
    for (int lane = 2; lane < 4; lane++) all = all && state->resumed[lane];
    return all || failed();
  });
  note("lanes 2 and 3 completed visits of the second scene");

  // the case: reads in the SRAM pipeline and open read data at the reset
  int in_flight = 0, data_open = 0;
  for (int lane = 0; lane < 8; lane++) {
    in_flight += state->in_flight[lane];
    data_open += state->data_open[lane];
    if (state->in_flight[lane] && state->drops[lane] == 0)
      fail("lane %d had a read in flight at the SRAM reset and dropped no visit", lane);
  }
  note("at the reset %d lanes had a read in flight and %d held read data, %llu visits dropped", in_flight, data_open,
       (unsigned long long)(state->drops[0] + state->drops[1] + state->drops[2] + state->drops[3] + state->drops[4] +
                            state->drops[5] + state->drops[6] + state->drops[7]));
  if (!failed() && in_flight == 0) fail("no lane had a read in flight when the SRAM reset fell");
  if (!failed() && data_open == 0) fail("no lane held read data without its write when the SRAM reset fell");
  if (!failed() && b.sram_accesses_in_reset) fail("%llu SRAM accesses while the SRAM domain was in reset",
                                                  (unsigned long long)b.sram_accesses_in_reset);
  co_await wind_down(b, again);
  b.on_core_cycle = nullptr;
  b.on_sram_access = old_access;
  state->pairs.report();
  note("%llu reads of pixels not written since the clear checked, %llu discarded writes taken out of the model's",
       (unsigned long long)state->reads_checked, (unsigned long long)b.gate->writes_discarded);
  if (!failed() && !state->stale.empty()) fail("%s", state->stale.c_str());
}


// Reset window cases

// A test forks branches from one state when several cases share the long
// start of a scene. The children run at most jobs at once, each writes to a
// capture file, and the test's own process copies each capture to its log
// once the child has ended.
struct BranchResult {
  bool passed = false;
  std::string failure;
  std::vector<std::string> lines;
};

int fork_branches(Bench &b, int count, int jobs, std::vector<BranchResult> &results) {
  std::fflush(stdout);
  results.assign(size_t(count), {});
  std::map<pid_t, std::pair<int, FILE *>> running;
  int next = 0;
  while (next < count || !running.empty()) {
    while (next < count && int(running.size()) < jobs && !failed()) {
      FILE *capture = std::tmpfile();
      pid_t pid = capture ? fork() : -1;
      if (pid < 0) {
        fail("cannot fork branch %d", next);
        break;
      }
      if (pid == 0) {
        dup2(fileno(capture), STDOUT_FILENO);
        b.branch = next;
        return next;
      }
      running[pid] = {next, capture};
      next++;
    }
    if (running.empty()) break;
    int status = 0;
    pid_t pid = waitpid(-1, &status, 0);
    if (pid < 0) {
      fail("lost %zu branches", running.size());
      break;
    }
    auto found = running.find(pid);
    if (found == running.end()) continue;
    auto [index, capture] = found->second;
    running.erase(found);

    // copy the branch's output and pick up its verdict
    BranchResult &result = results[size_t(index)];
    result.passed = WIFEXITED(status) && WEXITSTATUS(status) == 0;
    std::rewind(capture);
    char line[4096];
    std::string marker = "branch " + std::to_string(index) + " failed: ";
    while (std::fgets(line, sizeof line, capture)) {
      std::string text(line);
      result.lines.push_back(text);
      std::printf("  branch %2d | %s", index, text.c_str());
      size_t at = text.find(marker);
      if (at != std::string::npos) result.failure = text.substr(at + marker.size(), text.size() - at - marker.size() - 1);
    }
    std::fclose(capture);
    if (!result.passed && result.failure.empty()) result.failure = "ended without a verdict, status " + std::to_string(status);
    std::fflush(stdout);
  }
  return -1;
}

int lanes_in(uint8_t mask) { return __builtin_popcount(mask); }

// The reset window of the history ports runs from the core cycle in which
// the sequencer takes the SRAM bit of a reset request until the SRAM side is
// out of reset with its clear done. Inside it no lane request may be taken
// and no history port may read ready.
struct ResetWindow {
  std::string label;
  bool stop_at_first = false;
  bool armed = false;
  bool inside = false;
  bool over = false;
  bool reset_seen = false;
  uint64_t request_cycle = 0;
  uint64_t released_cycle = 0;
  uint64_t end_cycle = 0;
  Femto phase = 0;

  // requests offered ahead of the request
  std::array<uint8_t, 256> recent{};
  uint64_t samples = 0;
  int offered_before = 0;
  int lanes_before = 0;
  int offering = 0;
  int waiting = 0;

  uint64_t taken = 0;
  uint64_t ready_cycles = 0;
  std::string first;

  void sample(Bench &b) {
    const HistoryProbe &h = b.history;
    if (armed && !inside && !over && h.reset_request) {
      inside = true;
      request_cycle = b.core_cycle;

      // the sequencer takes the request at the next core edge
      phase = b.sram_phase(b.core_edge_time + b.osc_period / 2);
      uint8_t lanes = 0;
      for (uint8_t mask : recent) {
        offered_before += lanes_in(mask);
        lanes |= mask;
      }
      lanes_before = lanes_in(lanes);
      offering = lanes_in(h.valid);
      waiting = lanes_in(h.waiting);
      note("%s: SRAM reset request in core cycle %llu, %.3f ns after an SRAM edge; %d requests of %d lanes "
           "offered in the 256 cycles before, %d lanes offering and %d with a request waiting in the request cycle",
           label.c_str(), (unsigned long long)request_cycle, double(phase) / double(fs_per_ns), offered_before,
           lanes_before, offering, waiting);
    }
    recent[samples++ % recent.size()] = h.valid;
    if (!inside) return;

    if (!h.sram_released) reset_seen = true;
    if (reset_seen && h.sram_released && !released_cycle) released_cycle = b.core_cycle;
    if (reset_seen && h.sram_released && h.clear_done) {
      inside = false;
      over = true;
      end_cycle = b.core_cycle;
      note("%s: window closed %llu cycles after the request, %llu requests taken and %llu port-ready cycles in it",
           label.c_str(), (unsigned long long)(end_cycle - request_cycle), (unsigned long long)taken,
           (unsigned long long)ready_cycles);
      return;
    }
    uint64_t after = b.core_cycle - request_cycle;
    char text[240];
    for (int lane = 0; lane < 8; lane++) {
      if ((h.taken() >> lane) & 1) {
        taken++;
        std::snprintf(text, sizeof text,
                      "%s: lane %d history request taken at core edge %llu, %llu cycles after the SRAM reset "
                      "request cycle, whose edge falls %.3f ns after an SRAM edge",
                      label.c_str(), lane, (unsigned long long)(b.core_cycle + 1), (unsigned long long)after,
                      double(phase) / double(fs_per_ns));
        violation(text);
      }
    }
    for (int lane = 0; lane < 8; lane++) {
      if ((h.port >> lane) & 1) {
        ready_cycles++;
        std::snprintf(text, sizeof text,
                      "%s: lane %d history port ready in core cycle %llu, %llu cycles after the SRAM reset "
                      "request cycle, whose edge falls %.3f ns after an SRAM edge",
                      label.c_str(), lane, (unsigned long long)b.core_cycle, (unsigned long long)after,
                      double(phase) / double(fs_per_ns));
        violation(text);
      }
    }
  }

  void violation(const char *text) {
    if (!first.empty()) return;
    first = text;
    if (stop_at_first) fail("%s", text);
    else note("window: %s", text);
  }
};

// Follow the lanes through an SRAM reset for the model. Every visit dropped
// for the port and every write discarded at the port's fall is passed to
// it, and every read of a pixel not written since the clear must return
// zero.
struct ResetFollow {
  PairCheck pairs;
  bool watching = false;
  bool ready_again = false;
  std::array<bool, 8> fallen{};
  std::array<bool, 8> in_flight{};
  std::array<uint64_t, 8> drops{};
  std::array<bool, 8> resumed{};
  std::set<uint32_t> written_since_clear;
  uint64_t reads_checked = 0;
  std::string stale;

  void cycle(Bench &b) {
    pairs.cycle(b);
    if (!watching) return;
    for (int lane = 0; lane < 8; lane++) {
      const LaneProbe &probe = b.lane_probe[lane];
      int head = lane / 2;
      if (!fallen[lane] && !b.port_ready(lane)) {
        fallen[lane] = true;
        in_flight[lane] = probe.read_in_flight;
        if (probe.write_pending)
          b.gate->discard_write(lane, pg::pixel_index(unsigned(head), probe.progress_channel, probe.progress_bin));
      }
      if (probe.event(pg::LANE_DROPPED_NOT_READY)) {
        b.gate->model->drop_shot(lane, head, int(probe.visit_channel), int(probe.visit_bin), probe.visit_rotation);
        drops[lane]++;
      }
      bool completed_visit = probe.event(pg::LANE_SHOTS) || probe.event(pg::LANE_FILLED_VISITS);
      if (completed_visit && !b.port_ready(lane))
        b.gate->discard_write(lane, pg::pixel_index(unsigned(head), probe.visit_channel, probe.visit_bin));
      if (completed_visit && ready_again) resumed[lane] = true;
    }
  }

  void access(bool write, uint32_t address, uint64_t data) {
    if (!ready_again) return;
    if (write) {
      written_since_clear.insert(address >> 2);
    } else if (!written_since_clear.count(address >> 2)) {
      reads_checked++;
      if (data != 0 && stale.empty()) {
        char text[120];
        std::snprintf(text, sizeof text, "read of %05x after the clear returned %09llx", address,
                      (unsigned long long)data);
        stale = text;
      }
    }
  }

  uint64_t dropped() const {
    uint64_t total = 0;
    for (uint64_t count : drops) total += count;
    return total;
  }
};

// Start following the lanes with the model held and its history cleared,
// right ahead of an SRAM reset command.
std::shared_ptr<ResetFollow> follow_reset(Bench &b) {
  auto follow = std::make_shared<ResetFollow>();
  b.gate->model->clear_history();
  follow->watching = true;
  b.on_core_cycle = [&b, follow] { follow->cycle(b); };
  auto old_access = b.on_sram_access;
  b.on_sram_access = [follow, old_access](bool write, uint32_t address, uint64_t data) {
    old_access(write, address, data);
    follow->access(write, address, data);
  };
  return follow;
}

// Cut a scene after its first rotations, which is enough to read pixels
// written since the clear.
void keep_rotations(Run &run, int head, uint32_t rotations) {
  uint32_t seen = 0;
  Femto cut = ~Femto(0);
  for (const pg::SceneEvent &event : run.events) {
    if (event.head != head || !is_type(event, pg::WordType::ROTATION)) continue;
    if (seen++ == rotations) {
      cut = Femto(event.time_ps) * 1000;
      break;
    }
  }
  std::vector<pg::SceneEvent> kept;
  for (const pg::SceneEvent &event : run.events)
    if (Femto(event.time_ps) * 1000 < cut) kept.push_back(event);
  note("scene edit: %zu of %zu events kept, the first %u rotations of head %d", kept.size(), run.events.size(),
       rotations, head);
  run.events.swap(kept);
}

// Wait for the ports to fall and to reopen after the clear, check that every
// lane has dropped what it held, play two rotations of head 1 and compare
// everything with the model.
Task come_back(Bench &b, std::shared_ptr<ResetFollow> follow, Femto asserted) {
  co_await b.until([&b] {
    for (int lane = 0; lane < 8; lane++)
      if (b.port_ready(lane)) return false;
    return true;
  });
  co_await b.until([&b] {
    for (int lane = 0; lane < 8; lane++)
      if (!b.port_ready(lane)) return false;
    return true;
  });
  follow->ready_again = true;
  note("history ports ready again %s after the reset", time_text(b.now() - asserted).c_str());

  co_await b.cycles(100);
  for (int lane = 0; lane < 8 && !failed(); lane++)
    if (b.lane_probe[lane].state != LaneProbe::IDLE || b.lane_probe[lane].token_free < 511)
      fail("lane %d still holds tokens %s after the SRAM reset", lane, time_text(b.now() - asserted).c_str());
  if (failed()) co_return;
  for (int head = 0; head < 4; head++) b.gate->hold(head, false);

  Run again = load(b, "tb_protocol");
  keep_rotations(again, 1, 2);
  play(b, again);
  ResetFollow *lanes = follow.get();
  co_await b.until([lanes] { return (lanes->resumed[2] && lanes->resumed[3]) || failed(); });
  note("lanes 2 and 3 completed visits after the clear");
  for (int lane = 0; lane < 8 && !failed(); lane++)
    if (follow->in_flight[lane] && follow->drops[lane] == 0)
      fail("lane %d had a read in flight at the SRAM reset and dropped no visit", lane);
  if (!failed() && b.sram_accesses_in_reset)
    fail("%llu SRAM accesses while the SRAM domain was in reset", (unsigned long long)b.sram_accesses_in_reset);
  co_await wind_down(b, again);
  follow->pairs.report();
  note("%llu visits dropped, %llu discarded writes taken out of the model's, %llu reads of pixels not written since "
       "the clear checked", (unsigned long long)follow->dropped(), (unsigned long long)b.gate->writes_discarded,
       (unsigned long long)follow->reads_checked);
  if (!failed() && !follow->stale.empty()) fail("%s", follow->stale.c_str());
  if (!failed() && follow->reads_checked == 0) fail("no read of a pixel not written since the clear was seen");
}

// DR-27: an SRAM reset command at many phases of the core and SRAM clocks
// under full-rate traffic. The earlier command times are forked branches
// that watch the window until 200 cycles after the SRAM reset is released,
// and the last one watches it to the end of the clear and then compares
// with the model.
Task pm_dr27_reset_window(Bench &b) {
  constexpr int command_times = 24;
  Run run = load(b, "tb_full_rate");
  co_await configure(b, run);
  play(b, run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation_time(run) + 30 * fs_per_us;
  auto window = std::make_shared<ResetWindow>();
  b.on_history_sample = [&b, window] { window->sample(b); };

  // Hold the model 50 us ahead, because it decides a shot before the lane's
  // read returns.
  co_await b.until([&b, when] { return b.now() >= when - 50 * fs_per_us; });
  for (int head = 0; head < 4; head++) b.gate->hold(head, true);
  co_await b.until([&b, when] { return b.now() >= when; });

  note("forking %d SRAM reset command times, one core cycle apart", command_times - 1);
  std::vector<BranchResult> results;
  int branch = fork_branches(b, command_times - 1, 2, results);
  int index = branch >= 0 ? branch : command_times - 1;
  window->label = "command time " + std::to_string(index);
  window->stop_at_first = branch >= 0;
  if (failed()) co_return;
  co_await b.cycles(uint64_t(index));

  // earlier command times: the window up to 200 cycles after the release
  if (branch >= 0) {
    window->armed = true;
    co_await b.write(reg::domain_reset, 1u << SRAM);
    ResetWindow *watch = window.get();
    co_await b.until([&b, watch] {
      return (watch->released_cycle && b.core_cycle >= watch->released_cycle + 200) || failed();
    });
    if (!failed() && window->offered_before < 8)
      fail("%s: only %d history requests were offered in the 256 cycles before the reset request",
           window->label.c_str(), window->offered_before);
    b.on_history_sample = nullptr;
    co_return;
  }

  // last command time: the whole window, then the model after the clear
  auto follow = follow_reset(b);
  window->armed = true;
  note("%s: resetting the SRAM domain with the model held and its history cleared", window->label.c_str());
  co_await b.write(reg::domain_reset, 1u << SRAM);
  co_await b.until([&b] { return !b.domain_released(SRAM); });
  co_await come_back(b, follow, b.now());
  b.on_core_cycle = nullptr;
  b.on_history_sample = nullptr;
  if (!failed() && !window->over) fail("%s: the reset window never closed", window->label.c_str());
  if (!failed() && window->offered_before < 8)
    fail("%s: only %d history requests were offered in the 256 cycles before the reset request",
         window->label.c_str(), window->offered_before);

  // every command time, in order
  int waiting_times = 0, failing_times = 0, taken_times = 0;
  std::string first;
  for (int time = 0; time < command_times; time++) {
    bool passed = time < command_times - 1 ? results[size_t(time)].passed : window->first.empty();
    std::string text = time < command_times - 1 ? results[size_t(time)].failure : window->first;
    int offering = 0, waiting = 0;
    if (time < command_times - 1) {
      for (const std::string &line : results[size_t(time)].lines) {
        size_t at = line.find(" requests of ");
        size_t lanes = line.find(" lanes offering and ");
        if (at != std::string::npos && lanes != std::string::npos) {
          size_t start = line.rfind(", ", lanes);
          std::sscanf(line.c_str() + start, ", %d lanes offering and %d", &offering, &waiting);
        }
      }
    } else {
      offering = window->offering;
      waiting = window->waiting;
    }
    if (waiting) waiting_times++;
    if (!passed) failing_times++;
    if (text.find("request taken") != std::string::npos) taken_times++;
    note("command time %2d, %d lanes offering and %d with a request waiting in the request cycle: %s", time,
         offering, waiting, passed ? "window clean" : text.c_str());
    if (!passed && first.empty()) first = text;
  }
  note("%d of %d command times had a lane with a request waiting in the request cycle, %d failed, %d of them on "
       "a request taken", waiting_times, command_times, failing_times, taken_times);
  if (!first.empty())
    fail("%s (%d of %d command times failed, %d on a request taken)", first.c_str(), failing_times, command_times,
         taken_times);
  else if (!failed() && waiting_times == 0)
    fail("no command time had a lane with a request waiting in the request cycle");
}

// DR-26: a second SRAM reset while the first one's handshake is in
// progress, at four points, each a forked branch. The design must come back
// exactly once.
Task pm_dr26_double_reset(Bench &b) {
  static const char *points[4] = {"during the sequencer's hold", "at the release of the SRAM reset",
                                  "1 ms into the clear", "64 SRAM cycles before the clear ends"};
  Run run = load(b, "tb_full_rate");
  co_await configure(b, run);
  play(b, run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation_time(run) + 30 * fs_per_us;

  struct State {
    ResetWindow window;
    bool watching = false;
    uint64_t first_request = 0;
    uint64_t second_request = 0;
    uint64_t clears_at_first = 0;
    uint64_t writes_at_release = 0;
    bool released_once = false;
    bool second_inside = false;
    bool second_reset_seen = false;
    uint64_t writes_at_second_reset = 0;
    uint64_t writes_at_clear_done = 0;
    uint64_t clears_seen = 0;
    std::array<uint8_t, 8> rises{};
    std::array<bool, 8> fell_after_rise{};
    uint8_t last_port = 0xff;
    uint64_t rdata_in_reset = 0;
    std::string rdata_first;
    std::array<int, 8> outstanding{};
    std::string unasked;
  };
  auto state = std::make_shared<State>();
  b.on_history_sample = [&b, state] {
    State &s = *state;
    const HistoryProbe &h = b.history;
    s.window.sample(b);
    if (!s.watching) return;
    if (!s.first_request && h.reset_request) s.first_request = b.core_cycle;
    if (s.second_request == 0 && s.window.inside) {
      s.second_request = b.core_cycle;
      s.second_inside = b.sram_clears_done == s.clears_at_first;
    }
    if (s.second_request && !s.second_reset_seen && !h.sram_released) {
      s.second_reset_seen = true;
      s.writes_at_second_reset = b.sram_writes;
    }
    if (b.sram_clears_done != s.clears_at_first + s.clears_seen) {
      s.clears_seen = b.sram_clears_done - s.clears_at_first;
      s.writes_at_clear_done = b.sram_writes;
    }
    if (s.first_request && h.sram_released && !s.released_once && b.core_cycle > s.first_request + 2) {
      s.released_once = true;
      s.writes_at_release = b.sram_writes;
    }

    // port reopenings, and read data against the reads taken since
    for (int lane = 0; lane < 8; lane++) {
      bool port = (h.port >> lane) & 1, was = (s.last_port >> lane) & 1;
      if (port && !was) {
        s.rises[lane]++;
        s.outstanding[lane] = 0;
      }
      if (!port && was && s.rises[lane]) s.fell_after_rise[lane] = true;
      bool data = (h.rdata_valid >> lane) & 1;
      if (data && s.first_request && b.core_cycle > s.first_request && s.rises[lane] == 0) {
        s.rdata_in_reset++;
        if (s.rdata_first.empty())
          s.rdata_first = "lane " + std::to_string(lane) + " took read data " +
                          std::to_string(b.core_cycle - s.first_request) +
                          " cycles after the first reset request, before its port reopened";
      }
      if (data && s.rises[lane]) {
        if (s.outstanding[lane] == 0 && s.unasked.empty())
          s.unasked = "lane " + std::to_string(lane) + " took read data after the clear with no read outstanding";
        s.outstanding[lane]--;
      }
      if (((h.taken() & h.reads) >> lane) & 1 && s.rises[lane]) s.outstanding[lane]++;
    }
    s.last_port = h.port;
  };

  co_await b.until([&b, when] { return b.now() >= when - 50 * fs_per_us; });
  for (int head = 0; head < 4; head++) b.gate->hold(head, true);
  co_await b.until([&b, when] { return b.now() >= when; });

  // first reset
  auto follow = follow_reset(b);
  state->clears_at_first = b.sram_clears_done;
  state->last_port = b.history.port;
  state->watching = true;
  note("first SRAM reset, with the model held and its history cleared");
  co_await b.write(reg::domain_reset, 1u << SRAM);
  co_await b.until([&b] { return !b.domain_released(SRAM); });
  Femto asserted = b.now();

  note("forking the second reset at %d points of the first one's handshake", 4);
  std::vector<BranchResult> results;
  int branch = fork_branches(b, 4, 2, results);
  if (branch < 0) {
    b.on_core_cycle = nullptr;
    b.on_history_sample = nullptr;
    if (failed()) co_return;
    for (int point = 0; point < 4; point++)
      note("second reset %s: %s", points[point],
           results[size_t(point)].passed ? "came back once" : results[size_t(point)].failure.c_str());
    for (int point = 0; point < 4; point++)
      if (!results[size_t(point)].passed) {
        fail("second reset %s: %s", points[point], results[size_t(point)].failure.c_str());
        break;
      }
    co_return;
  }

  // second reset at this branch's point
  State *s = state.get();
  s->window.label = std::string("second reset ") + points[branch];
  if (branch == 0) {
    co_await b.until([&b, s] { return b.core_cycle >= s->first_request + 40; });
  } else if (branch == 1) {
    co_await b.until([&b] { return b.domain_released(SRAM); });
  } else if (branch == 2) {
    co_await b.until([&b] { return b.domain_released(SRAM); });
    co_await b.wait_time(fs_per_ms);
  } else {
    co_await b.until([s] { return s->released_once; });
    co_await b.until([&b, s] { return b.sram_writes >= s->writes_at_release + (1u << 20) - 64; });
  }
  s->window.armed = true;
  note("%s", s->window.label.c_str());
  co_await b.write(reg::domain_reset, 1u << SRAM);
  co_await b.until([s] { return s->second_request != 0 || failed(); });
  if (!s->second_inside) {
    fail("the second reset request came after the first clear had finished");
    co_return;
  }
  co_await come_back(b, follow, asserted);
  b.on_core_cycle = nullptr;
  b.on_history_sample = nullptr;
  if (failed()) co_return;

  // exactly one return
  if (b.sram_undriven_writes)
    note("%llu SRAM writes with an undriven bus excused", (unsigned long long)b.sram_undriven_writes);
  note("%llu clears finished after the first request, %llu SRAM writes from the second reset to the clear's end, "
       "SRAM reset released %llu cycles after the second request",
       (unsigned long long)s->clears_seen, (unsigned long long)(s->writes_at_clear_done - s->writes_at_second_reset),
       (unsigned long long)(s->window.released_cycle - s->second_request));
  if (!s->window.first.empty()) fail("%s", s->window.first.c_str());
  else if (!s->window.over) fail("the window of the second reset never closed");
  else if (s->clears_seen != 1) fail("the SRAM side finished %llu clears after the first reset request",
                                    (unsigned long long)s->clears_seen);
  else if (s->writes_at_clear_done - s->writes_at_second_reset < (1u << 20))
    fail("only %llu SRAM words were written between the second reset and the end of the clear",
         (unsigned long long)(s->writes_at_clear_done - s->writes_at_second_reset));
  else if (s->window.released_cycle - s->second_request < 128)
    fail("the SRAM reset was released %llu cycles after the second request, under the 128-cycle hold",
         (unsigned long long)(s->window.released_cycle - s->second_request));
  else if (!s->rdata_first.empty()) fail("%s", s->rdata_first.c_str());
  else if (!s->unasked.empty()) fail("%s", s->unasked.c_str());
  for (int lane = 0; lane < 8 && !failed(); lane++) {
    if (s->rises[lane] != 1) fail("lane %d's history port reopened %d times", lane, s->rises[lane]);
    else if (s->fell_after_rise[lane]) fail("lane %d's history port fell again after it reopened", lane);
  }
}

}  // namespace

const std::vector<TestCase> &test_list() {
  static const std::vector<TestCase> list = {
      {"clean", "static surfaces on four drifting heads", true, [](Bench &b) { return scene_test(b, "short_clean"); }},
      {"reset_values", "registers at reset values, the scene that the synthesized image can run", false,
       [](Bench &b) { return reset_values(b); }},
      {"interference", "other-head returns inside and outside the window", true,
       [](Bench &b) { return scene_test(b, "short_interference"); }},
      {"crosstalk", "returns carrying a neighboring channel's code", true,
       [](Bench &b) { return scene_test(b, "short_crosstalk"); }},
      {"noise", "returns with random intervals", true, [](Bench &b) { return scene_test(b, "short_noise"); }},
      {"moving", "moving targets across three rotations", true, [](Bench &b) { return scene_test(b, "short_moving"); }},
      {"windows", "shots at both edges of narrow windows (DR-4)", true,
       [](Bench &b) { return scene_test(b, "short_windows"); }},
      {"overflow", "windows of 511 cycles, interferer overflow", true,
       [](Bench &b) { return scene_test(b, "short_overflow"); }},
      {"errors", "CRC errors and dropped words", true, [](Bench &b) { return scene_test(b, "short_errors"); }},
      {"outage", "mid-rotation clock loss and rejoin (DR-2)", true,
       [](Bench &b) { return scene_test(b, "short_outage"); }},
      {"stuck", "a stuck data pair for 30 us", true, [](Bench &b) { return scene_test(b, "short_stuck"); }},
      {"full_rate", "four returns on every shot of every head", true,
       [](Bench &b) { return scene_test(b, "tb_full_rate"); }},
      {"drift", "heads at plus and minus 100 ppm", true, [](Bench &b) { return scene_test(b, "tb_drift"); }},
      {"dr2_boundary", "dropped SHOT at channels 15 and 16, mid-rotation loss and rejoin", true,
       [](Bench &b) {
         return scene_test(b, "tb_dr2", [](Run &run) {
           drop_shots(run, [](int head, int channel, int bin, uint32_t rotation) {
             return (head == 0 && rotation == 2 && bin == 3 && channel == 15) ||
                    (head == 0 && rotation == 2 && bin == 5 && channel == 16) ||
                    (head == 3 && rotation == 1 && bin == 0 && (channel == 15 || channel == 16));
           });
         });
       }},
      {"dr3_clock_stop", "head 0 stopped for two rotations, heads 1 to 3 at full rate", true, dr3_clock_stop},
      {"dr4_window_stall", "window edges with the history ports stalled", true, dr4_window_stall},
      {"dr5_vanish", "a target gone for 17 rotations over random SRAM contents", false,
       [](Bench &b) {
         return scene_test(b, "tb_dr5", [](Run &run) { vanish(run, 0, 10, 21, 2, 17); });
       }},
      {"dr6_dropped_shots", "SHOT words dropped, filled visits and line buffer positions", true,
       [](Bench &b) {
         return scene_test(b, "short_clean", [](Run &run) {
           std::mt19937 random(7);
           drop_shots(run, [&random](int, int, int, uint32_t) { return random() % 100 < 3; });
         });
       }},
      {"dr12_errors10", "one word in ten corrupted on head 1", true, [](Bench &b) { return dr12_bad_link(b, 10, false); }},
      {"dr12_errors33", "one word in three corrupted on head 1", true, [](Bench &b) { return dr12_bad_link(b, 3, false); }},
      {"dr12_stuck", "head 1 DATA1 stuck low for 400 us", true, [](Bench &b) { return dr12_bad_link(b, 0, true); }},
      {"dr1_reset_core", "core reset in mid-traffic", true, [](Bench &b) { return dr1_reset(b, CORE); }},
      {"dr1_reset_sram", "SRAM reset in mid-traffic, with its 7.9 ms clear", false,
       [](Bench &b) { return dr1_reset(b, SRAM); }},
      {"dr1_reset_tx", "tx reset in mid-traffic", true, [](Bench &b) { return dr1_reset(b, TX); }},
      {"dr1_reset_rx", "rx reset in mid-traffic", true, [](Bench &b) { return dr1_reset(b, RX); }},
      {"dr1_reset_head0", "head 0 reset in mid-traffic", false, [](Bench &b) { return dr1_reset(b, HEAD0); }},
      {"dr1_reset_head1", "head 1 reset in mid-traffic", true, [](Bench &b) { return dr1_reset(b, HEAD0 + 1); }},
      {"dr1_reset_head2", "head 2 reset in mid-traffic", false, [](Bench &b) { return dr1_reset(b, HEAD0 + 2); }},
      {"dr1_reset_head3", "head 3 reset in mid-traffic", false, [](Bench &b) { return dr1_reset(b, HEAD0 + 3); }},
      {"pm_first_bin", "rejoin after a mid-rotation loss, first bin of the epoch", true, pm_first_bin},
      {"pm_slow_rejoin", "rejoin while lane 3 is held before (16, 5) of the old epoch", true, pm_slow_rejoin},
      {"pm_stale_halo", "rotation count restarted, (15, 0) of the new epoch dropped", true, pm_stale_halo},
      {"pm_control_full", "loss and rejoin with lane 2 one entry short of full", true,
       [](Bench &b) { return pm_control_full(b, 3 * fs_per_us); }},
      {"pm_control_held", "as pm_control_full, the rejoin held 10 us for room", true,
       [](Bench &b) { return pm_control_full(b, 10 * fs_per_us); }},
      {"pm_same_address", "write and read of one pixel back to back at a rejoin", true, pm_same_address},
      {"pm_sram_reset", "SRAM reset with reads in flight, drops passed to the model", false, pm_sram_reset},
      {"pm_lost_halo_wait", "head lost for good while lane 2 waits at channel 15", true, pm_lost_halo_wait},
      {"pm_filled_halo", "(16, 5) lost and filled while lane 2 is held before (15, 4)", true, pm_filled_halo},
      {"pm_dr27_reset_window", "SRAM reset commands at 24 command times, no port open in reset", false,
       pm_dr27_reset_window},
      {"pm_dr26_double_reset", "a second SRAM reset at four points of the first one's handshake", false,
       pm_dr26_double_reset},
  };
  return list;
}

}  // namespace tb
