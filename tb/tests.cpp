// Test list

#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cmath>
#include <random>

#include "steps.h"

namespace tb {

namespace {

using Edit = std::function<void(Run &)>;

// scene edits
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

// The PHY is held in reset for 10.5 ms after power-up, so commands can reach
// the design only after that.
Task command_path_up(Bench &b) {
  note("waiting for the PHY to leave its reset and the rx domain to be released");
  co_await b.until([&b] { return b.domain_released(RX); });
  Femto released = b.now();
  note("rx domain released, sending a PING by command");
  Command ping;
  ping.opcode = opcode::ping;
  ping.sequence = b.host->next_sequence();
  Response response = co_await b.host->exchange(ping);
  if (!response.arrived) {
    fail("no response to the first PING");
    co_return;
  }
  note("PING answered, its response on the wire %s after the rx release", time_text(response.start - released).c_str());
}

namespace {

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
  co_await configure(b, run, Registers::LEAVE);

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

// DR-1: one domain reset in mid-traffic, then an access in its first cycle.
// By command the reset is a RESET command, and its own response must come
// out in the order that the receive path page gives.
Task dr1_reset(Bench &b, int domain) {
  Run run = load(b, "tb_long");
  co_await configure(b, run);
  play(b, run);
  Femto rotation = rotation_time(run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation + 30 * fs_per_us;
  co_await b.until([&b, when] { return b.now() >= when; });

  // issue the reset; by command it cannot assert before its frame has ended
  note("resetting the %s domain%s", domain_name(domain), b.by_command ? " by a RESET command" : "");
  size_t reset_frame = 0;
  Femto asserted = b.now();
  if (b.by_command) {
    Command reset;
    reset.opcode = opcode::reset;
    reset.sequence = b.host->next_sequence();
    reset.address = 1u << domain;
    reset_frame = b.host->send(reset);
    b.host->frame(reset_frame).status = 0;
    b.host->frame(reset_frame).count_response = domain != CORE;
    co_await b.until([&b, reset_frame] { return b.host->frame(reset_frame).end != 0; });
    asserted = b.host->frame(reset_frame).end;
  }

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
    // A tx reset by DOMAIN_RESET waits for the wire, so by command no frame
    // may be cut.
    b.ethernet->allow_cut_frame = !b.by_command;
    b.ethernet->allow_sequence_restart = true;
  }
  if (!b.by_command) co_await b.write(reg::domain_reset, 1u << domain);
  co_await b.until([&b, domain] { return !b.domain_released(domain); });
  Femto in_reset = b.now();
  note("%s domain in reset, %s after the %s", domain_name(domain), time_text(in_reset - asserted).c_str(),
       b.by_command ? "RESET command's frame ended" : "write");
  if (domain == CORE || domain == RX) b.host->clear_counts(domain);

  // Offer commands across a core reset, one every 2 us. Those that start
  // after the release must be answered, and those inside it must not be.
  std::vector<size_t> offered;
  if (b.by_command && domain == CORE) {
    for (int i = 0; i < 6; i++) {
      Command ping;
      ping.opcode = opcode::ping;
      ping.sequence = b.host->next_sequence();
      offered.push_back(b.host->send(ping, Expect::EITHER, Fault::NONE, std::nullopt, in_reset + i * 2 * fs_per_us));
    }
  }

  // An rx frame that starts in the first rx cycle after the release must be
  // taken.
  size_t first_frame = 0;
  if (b.by_command && domain == RX) {
    Command ping;
    ping.opcode = opcode::ping;
    ping.sequence = b.host->next_sequence();
    first_frame = b.host->send(ping);
    b.host->frame(first_frame).status = 0;
    b.host->start_at_release(first_frame);
  }

  // queue a register read so that it is on the bus in the first cycle after release
  if (domain == CORE || domain == SRAM) b.gate->compare_history = false;
  Femto released = 0;
  if (domain == CORE) {
    b.front->core_reset();
    b.gate->tolerate(asserted - 200 * fs_per_us, asserted + 200 * fs_per_us);
    uint32_t id = co_await b.debug_read(reg::id);
    released = b.now();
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
    released = b.now();
    uint32_t id = co_await b.read(reg::id);
    if (id != 0x50470001) fail("register read after the %s reset gives 0x%08x", domain_name(domain), id);
  }
  note("%s domain released after %s", domain_name(domain), time_text(released - in_reset).c_str());

  // the RESET command's own response, and the frames around the reset
  if (b.by_command) {
    Response response = co_await b.host->wait(reset_frame);
    if (response.arrived) {
      note("RESET response on the wire %s after the reset asserted", time_text(response.start - in_reset).c_str());
      if (domain == TX && response.start < released)
        fail("the response to the tx RESET started at %s, before tx was released at %s",
             time_text(response.start).c_str(), time_text(released).c_str());
    }
    if (domain == RX) {
      Response first = co_await b.host->wait(first_frame);
      const HostPort::Sent &frame = b.host->frame(first_frame);
      note("the PING that started in the RXC cycle in which the rx release was seen at %s was %s",
           time_text(b.host->rx_release).c_str(), first.arrived ? "answered" : "not answered");
      if (frame.start != b.host->rx_release)
        fail("the PING after the rx reset started at %s, not in the first RXC cycle after the release at %s",
             time_text(frame.start).c_str(), time_text(b.host->rx_release).c_str());
    }
    for (size_t number : offered) {
      co_await b.host->wait(number);
      const HostPort::Sent &frame = b.host->frame(number);
      bool answered = frame.response.arrived;
      note("PING %zu from %s to %s after the core reset asserted: %s", number,
           time_text(frame.start - in_reset).c_str(), time_text(frame.end - in_reset).c_str(),
           answered ? "answered" : "dropped");
      if (answered && frame.end < released)
        fail("PING %zu ended %s before the core release and was answered", number,
             time_text(released - frame.end).c_str());
      if (!answered && frame.start > released + 2 * fs_per_us)
        fail("PING %zu started %s after the core release and was dropped", number,
             time_text(frame.start - released).c_str());
    }
  }

  // restart the packer count check, because a core reset clears its counters
  if (domain == CORE) {
    run.counted_datagrams = b.ethernet->datagrams;
    run.counted_points = b.ethernet->points;
    run.counted_records = b.ethernet->records;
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
  if (b.by_command && !failed()) co_await check_rx_counters(b, "at the end");
}

// Protocol model cases

// scene time of a head's ROTATION word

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
  co_await b.debug_write(reg::domain_reset, 1u << (HEAD0 + 1));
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
// back, and the wrapper must hold the read behind the write. The other lanes
// are held from the release until the read has left, so no request of theirs
// falls between the two in the wrapper's one request stream. The new epoch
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
    bool alone = false;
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
    if (s.read_seen) s.alone = false;
    b.stall_mask = s.hold ? 0x04 : s.alone ? 0xfb : 0;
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
  state->alone = true;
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
  if (!failed() && state->accesses_between != 0)
    fail("%d SRAM accesses of other pixels came between the write and the read of pixel %u", state->accesses_between,
         pixel);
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
        s.data_open[lane] = (probe.state == LaneProbe::OWN || probe.state == LaneProbe::RESULTS ||
                             probe.state == LaneProbe::SCORE || probe.state == LaneProbe::FINISH);
        if (probe.write_pending)
          b.gate->discard_write(lane, pg::pixel_index(unsigned(head), probe.progress_channel, probe.progress_bin));
        b.gate->discard_taken(lane);
      }
      if (probe.event(pg::LANE_DROPPED_NOT_READY)) {
        b.gate->model->drop_shot(lane, head, int(probe.visit_channel), int(probe.visit_bin), probe.visit_rotation);
        s.drops[lane]++;
      }
      bool completed_visit = probe.event(pg::LANE_SHOTS) || probe.event(pg::LANE_FILLED_VISITS);

      // Take out the write of a visit that finished while its port was down.
      // The lane counts a visit a cycle after it offers the write, so the
      // port is judged in that earlier cycle. A visit that finished in the
      // last ready cycle left its write pending and was taken out at the fall.
      if (completed_visit && !b.port_was_ready(lane)) b.gate->discard_write(lane, pixel);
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
  // read returns, and issue the reset when two lanes have a read in flight.
  // Three were asked for while each lane had its own queues, but the shorter
  // read of the one request stream never overlaps three lanes' reads in this
  // scene, whose heads keep their firing phases for its whole length.
  co_await b.until([&b, when] { return b.now() >= when - 50 * fs_per_us; });
  for (int head = 0; head < 4; head++) b.gate->hold(head, true);
  co_await b.until([&b, when] {
    int reads = 0, open = 0;
    for (const LaneProbe &probe : b.lane_probe) {
      reads += probe.read_in_flight;
      open += probe.state == LaneProbe::OWN || probe.state == LaneProbe::RESULTS || probe.state == LaneProbe::SCORE;
    }
    return b.now() >= when && reads >= 2 && open >= 1;
  });
  b.gate->model->clear_history();
  state->watching = true;
  note("resetting the SRAM domain with the model held and its history cleared");
  co_await b.debug_write(reg::domain_reset, 1u << SRAM);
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

// Four heads firing their channels back to back, each shot with four
// returns from one flat surface per head, over the first bins of a
// rotation of 1,800. The shot interval is the specification's 1.736 us
// unless a shorter one is given in ns, and a shot can have fewer returns.
Run full_rate_scene(Femto length, double shot_ns, unsigned returns_per_shot) {
  Run run;
  run.name = "four heads at the full rate";
  run.header.generator = "full_rate_scene";
  run.header.bins = pg::pixel_stride;
  run.header.loss_limit = 1;
  run.flush_us = 250;
  std::mt19937 random(11);
  const double drift_ppm[4] = {40, -25, 10, -60};
  uint64_t returns = 0;
  for (int head = 0; head < 4; head++) {
    pg::SceneHead &info = run.header.head[head];
    info.present = true;
    info.drift_ppm = drift_ppm[head];
    info.period_fs = uint64_t(std::llround(double(pg::nominal_period_fs) / (1.0 + drift_ppm[head] * 1e-6)));
    info.start_ps = 1000000 + random() % 1736000;
    for (uint32_t &seed : info.set.seeds) seed = uint32_t(random()) | 1u;

    auto add = [&](uint64_t cycle, const pg::LinkWord &fields) {
      pg::SceneEvent event;
      event.head = uint8_t(head);
      event.time_ps = info.start_ps + (cycle * info.period_fs + 500) / 1000;
      event.word = pg::pack_word(fields);
      run.events.push_back(event);
    };

    // space the shots in link cycles, never closer than one shot's words
    double slot_cycles = shot_ns > 0 ? shot_ns * 0.15 : 3125.0 / 12;
    slot_cycles = std::max(slot_cycles, double((1 + returns_per_shot) * pg::word_cycles));
    pg::LinkWord rotation;
    rotation.type = uint8_t(pg::WordType::ROTATION);
    add(0, rotation);
    for (uint64_t slot = 0;; slot++) {
      uint64_t cycle = uint64_t(double(slot) * slot_cycles) + pg::word_cycles;
      if (Femto(cycle) * info.period_fs > length) break;
      unsigned channel = unsigned(slot % pg::channel_count);
      unsigned bin = unsigned(slot / pg::channel_count);
      pg::LinkWord shot;
      shot.type = uint8_t(pg::WordType::SHOT);
      shot.channel = uint8_t(channel);
      shot.bin = uint16_t(bin);
      shot.shot = bin;
      shot.count = uint8_t(returns_per_shot);
      add(cycle, shot);
      pg::Code code = pg::code_intervals(info.set.seeds[channel], bin);
      for (int index = 0; index < int(returns_per_shot); index++) {
        pg::LinkWord echo;
        echo.type = uint8_t(pg::WordType::RETURN);
        echo.channel = uint8_t(channel);
        echo.bin = uint16_t(bin);
        echo.index = uint8_t(index);
        echo.range = uint16_t(3000 + 500 * index + 100 * head);
        echo.intensity = uint8_t(200 - 40 * index);
        echo.interval0 = code.interval0;
        echo.interval1 = code.interval1;
        add(cycle + pg::word_cycles * unsigned(index + 1), echo);
        returns++;
      }
    }
  }
  std::stable_sort(run.events.begin(), run.events.end(),
                   [](const pg::SceneEvent &a, const pg::SceneEvent &b) { return a.time_ps < b.time_ps; });
  note("scene of four heads: %zu words, %llu returns over %s", run.events.size(), (unsigned long long)returns,
       time_text(length).c_str());
  return run;
}

// Lane recovery with four heads at the full rate. By default an SRAM reset
// 1 ms into the scene starts the 7.9 ms history clear, through which the
// heads run on. Every visit dropped for the closed port is passed to the
// model, which clears its history at the reset, so points, counters and
// history writes are compared exactly. With a stall, every lane's history
// requests are held instead, and a stall longer than the schedule store's
// 222 us makes the lanes lose interferers that the model keeps, so only the
// wire and the 1 ms latency are checked. The test measures each lane's
// input queue, its refusals and schedule overruns before, during and after
// the outage, and how soon each lane is back to normal once it ends.
Task lane_recovery(Bench &b, double stall_us) {
  Femto after_reopen = Femto(b.options.recovery_watch_ms * double(fs_per_ms));
  Femto reset_at = 1 * fs_per_ms;
  unsigned returns_per_shot = std::min(b.options.recovery_returns, 4u);
  if (b.options.recovery_stall_us > 0) stall_us = b.options.recovery_stall_us;
  Femto stall = Femto(stall_us * double(fs_per_us));
  Femto outage = stall > 0 ? stall : 8 * fs_per_ms;
  Run run = full_rate_scene(reset_at + outage + after_reopen, b.options.recovery_shot_ns, returns_per_shot);
  if (b.options.recovery_shot_ns > 0 || returns_per_shot != 4)
    note("heads off the specification's rate: a shot every %.0f ns with %u returns",
         b.options.recovery_shot_ns, returns_per_shot);
  co_await configure(b, run);

  // Drop the model for a stall, and the latency bound too for a run off the
  // specification's rates, so that such a run measures to its end.
  bool checked = stall == 0 && !b.options.recovery_unchecked;
  if (!checked) {
    note("lanes not compared with the model");
    b.gate.reset();
  }
  if (b.options.recovery_unchecked) {
    note("points not held to the 1 ms latency");
    b.ethernet->excuse_latency(0, ~Femto(0));
  }
  play(b, run);
  Femto when = run.start + reset_at;

  // Wait for the end of the scene, with the checks or without them.
  auto finish = [&b, &run, checked]() -> Task {
    if (checked) {
      co_await wind_down(b, run);
    } else {
      co_await b.until([&b, &run] { return b.now() >= run.end + 20 * fs_per_us; });
    }
  };

  enum Phase { BEFORE = 0, OUTAGE, AFTER };
  struct Lane {
    std::array<uint64_t, 3> refused{};
    std::array<uint64_t, 3> overruns{};
    std::array<unsigned, 3> peak{};
    uint64_t port_drops = 0;
    bool fallen = false;
    bool resumed = false;
    Femto last_refused = 0;
    Femto last_overrun = 0;
    Femto last_over_need = 0;
    Femto first_visit = 0;
  };
  struct State {
    Phase phase = BEFORE;
    Femto reopened = 0;
    unsigned need = 0;
    std::array<Lane, 8> lanes{};
  };
  auto state = std::make_shared<State>();
  state->need = run.header.head[0].set.w_after / 8 + 44;

  // track refusals at the distributor
  b.on_token = [&b, state](const pg::LaneToken &token, bool refused) {
    if (!refused) return;
    unsigned channel = unsigned(token.word.field(91, 87));
    Lane &lane = state->lanes[token.head * 2 + (channel >= 16 ? 1 : 0)];
    lane.refused[state->phase]++;
    lane.last_refused = b.now();
  };

  // follow the lanes: drops, discarded writes, queue level and overruns
  b.on_core_cycle = [&b, state, &run] {
    State &s = *state;
    if (b.now() < run.start) return;
    for (int index = 0; index < 8; index++) {
      const LaneProbe &probe = b.lane_probe[index];
      Lane &lane = s.lanes[index];
      int head = index / 2;
      unsigned held = 511 - std::min(probe.token_free, 511u);
      lane.peak[s.phase] = std::max(lane.peak[s.phase], held);
      if (s.phase == AFTER && held > s.need) lane.last_over_need = b.now();
      if (probe.event(pg::LANE_SCHEDULE_OVERRUNS)) {
        lane.overruns[s.phase]++;
        lane.last_overrun = b.now();
      }
      if (s.phase == BEFORE) continue;

      if (!lane.fallen && !b.port_ready(index)) {
        lane.fallen = true;
        if (probe.write_pending && b.gate)
          b.gate->discard_write(index, pg::pixel_index(unsigned(head), probe.progress_channel, probe.progress_bin));
        if (b.gate) b.gate->discard_taken(index);
      }
      if (probe.event(pg::LANE_DROPPED_NOT_READY)) {
        if (b.gate)
          b.gate->model->drop_shot(index, head, int(probe.visit_channel), int(probe.visit_bin), probe.visit_rotation);
        lane.port_drops++;
      }
      bool completed = probe.event(pg::LANE_SHOTS) || probe.event(pg::LANE_FILLED_VISITS);
      uint32_t pixel = pg::pixel_index(unsigned(head), probe.visit_channel, probe.visit_bin);

      // take out a write discarded at its finish, as in pm_sram_reset
      if (completed && !b.port_was_ready(index) && b.gate) b.gate->discard_write(index, pixel);
      if (completed && s.phase == AFTER && !lane.resumed) {
        lane.resumed = true;
        lane.first_visit = b.now();
      }
    }
  };

  // Hold every lane's history requests instead of the reset when a stall
  // is asked for, which the model does not see.
  if (stall > 0) {
    co_await b.until([&b, when] { return b.now() >= when; });
    state->phase = OUTAGE;
    note("holding every lane's history requests for %s with the heads running", time_text(stall).c_str());
    b.stall_lanes = true;
    co_await b.until([&b, when, stall] { return b.now() >= when + stall; });
    b.stall_lanes = false;
    state->phase = AFTER;
    state->reopened = b.now();
    note("history requests released");
    co_await finish();
    b.on_core_cycle = nullptr;
    b.on_token = nullptr;
  } else {
    // Hold the model from 50 us before the reset, because it decides a shot
    // before the lane's visit reaches the closed port.
    co_await b.until([&b, when] { return b.now() >= when - 50 * fs_per_us; });
    for (int head = 0; head < 4 && b.gate; head++) b.gate->hold(head, true);
    co_await b.until([&b, when] { return b.now() >= when; });
    if (b.gate) b.gate->model->clear_history();
    state->phase = OUTAGE;
    note("resetting the SRAM domain with the heads at full rate, the model held and its history cleared");
    co_await b.write(reg::domain_reset, 1u << SRAM);
    co_await b.until([&b] { return !b.domain_released(SRAM); });
    Femto asserted = b.now();
    co_await b.until([&b] {
      for (int lane = 0; lane < 8; lane++)
        if (b.port_ready(lane)) return false;
      return true;
    });
    note("history ports closed, the clear runs with the heads live");
    co_await b.until([&b] {
      for (int lane = 0; lane < 8; lane++)
        if (!b.port_ready(lane)) return false;
      return true;
    });
    state->phase = AFTER;
    state->reopened = b.now();
    note("history ports ready again %s after the reset", time_text(state->reopened - asserted).c_str());

    // release the model once every lane has completed a visit through its open port
    co_await b.until([&b, state = state.get()] {
      for (const Lane &lane : state->lanes)
        if (!lane.resumed) return failed();
      return true;
    });
    for (int head = 0; head < 4 && b.gate; head++) b.gate->hold(head, false);
    note("every lane completed a visit after the reopening, model released");

    co_await finish();
    b.on_core_cycle = nullptr;
    b.on_token = nullptr;
  }

  // report the recovery of every lane
  const State &s = *state;
  Femto first_visit = 0, back_to_need = 0, last_refused = 0, last_overrun = 0;
  unsigned peak = 0;
  uint64_t refused_all = 0, overruns_all = 0;
  auto since = [&s](Femto time) { return time > s.reopened ? time_text(time - s.reopened) : std::string("none"); };
  note("lane  refused before/outage/after  overruns before/outage/after  queue peak before/outage/after  "
       "port drops  after the outage: first visit, last above %u tokens, last refusal, last overrun", s.need);
  for (int index = 0; index < 8; index++) {
    const Lane &lane = s.lanes[index];
    note("%d  %llu/%llu/%llu  %llu/%llu/%llu  %u/%u/%u  %llu  %s  %s  %s  %s", index,
         (unsigned long long)lane.refused[0], (unsigned long long)lane.refused[1],
         (unsigned long long)lane.refused[2], (unsigned long long)lane.overruns[0],
         (unsigned long long)lane.overruns[1], (unsigned long long)lane.overruns[2], lane.peak[0], lane.peak[1],
         lane.peak[2], (unsigned long long)lane.port_drops, since(lane.first_visit).c_str(),
         since(lane.last_over_need).c_str(), since(lane.last_refused).c_str(), since(lane.last_overrun).c_str());
    if (lane.first_visit > s.reopened) first_visit = std::max(first_visit, lane.first_visit - s.reopened);
    if (lane.last_over_need > s.reopened) back_to_need = std::max(back_to_need, lane.last_over_need - s.reopened);
    last_refused = std::max(last_refused, lane.last_refused);
    last_overrun = std::max(last_overrun, lane.last_overrun);
    peak = std::max({peak, lane.peak[OUTAGE], lane.peak[AFTER]});
    refused_all += lane.refused[0] + lane.refused[1] + lane.refused[2];
    overruns_all += lane.overruns[0] + lane.overruns[1] + lane.overruns[2];
  }
  note("recovery: queue peak %u tokens, every lane at or below %u tokens %s and through a visit %s after the "
       "outage, last refusal %s and last overrun %s after it, %llu SHOTs refused and %llu schedule overruns in all, "
       "longest point latency %s", peak, s.need, time_text(back_to_need).c_str(), time_text(first_visit).c_str(),
       since(last_refused).c_str(), since(last_overrun).c_str(), (unsigned long long)refused_all,
       (unsigned long long)overruns_all, time_text(b.ethernet->longest_latency).c_str());

  // Judge the clear against the lane page's input queue need and the queue's
  // 82 us share of the point latency budget. After a stall the lane must be
  // back within the stall's own length, which a lane achieves that serves a
  // shot in the 86.8 cycles of the lane load while the shots arrive at half
  // that rate.
  if (refused_all) fail("%llu SHOTs refused for a full lane queue", (unsigned long long)refused_all);
  if (stall == 0) {
    if (s.lanes[0].port_drops == 0) fail("lane 0 dropped no visit while its port was closed");
    if (overruns_all) fail("%llu schedule overruns", (unsigned long long)overruns_all);
    if (peak > s.need) fail("a lane queue held %u tokens, over the %u that the lane page derives", peak, s.need);
    if (first_visit > 82 * fs_per_us)
      fail("a lane completed its first visit %s after the reopening, over 82 us", time_text(first_visit).c_str());
  } else if (back_to_need > stall) {
    fail("a lane queue held over %u tokens %s after the stall, longer than the stall", s.need,
         time_text(back_to_need).c_str());
  }
}

// Reset window cases

}  // namespace

// A test forks branches from one state when several cases share the long
// start of a scene. The children run at most jobs at once, each writes to a
// capture file, and the test's own process copies each capture to its log
// once the child has ended.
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

namespace {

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
        b.gate->discard_taken(lane);
      }
      if (probe.event(pg::LANE_DROPPED_NOT_READY)) {
        b.gate->model->drop_shot(lane, head, int(probe.visit_channel), int(probe.visit_bin), probe.visit_rotation);
        drops[lane]++;
      }
      bool completed_visit = probe.event(pg::LANE_SHOTS) || probe.event(pg::LANE_FILLED_VISITS);

      // take out a write discarded at its finish, as in pm_sram_reset
      if (completed_visit && !b.port_was_ready(lane))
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
    co_await b.debug_write(reg::domain_reset, 1u << SRAM);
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
  co_await b.debug_write(reg::domain_reset, 1u << SRAM);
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
  co_await b.debug_write(reg::domain_reset, 1u << SRAM);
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
  co_await b.debug_write(reg::domain_reset, 1u << SRAM);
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

// Live commits, repaired ROTATION words, network registers and word errors

// ROTATION tokens of every head as the observation port showed them
struct RotationLog {
  struct Entry {
    uint64_t cycle;
    uint32_t rotation;
    uint32_t stamp;
    bool repaired;
    bool rejoin;
    // cycles from this token's stamp to that of the head's next SHOT
    int64_t shot_after = -1;
  };
  std::array<std::vector<Entry>, 4> heads;
  // tokens of each head other than LOST, and repaired ROTATIONs
  std::array<uint64_t, 4> words{};
  std::array<uint64_t, 4> repaired{};

  void token(const pg::LaneToken &token, uint64_t cycle) {
    int head = token.head & 3;
    if (token.kind != pg::TokenKind::LOST && !token.repaired) words[head]++;
    if (token.kind == pg::TokenKind::SHOT && !heads[head].empty() && heads[head].back().shot_after < 0)
      heads[head].back().shot_after = int32_t(token.stamp - heads[head].back().stamp);
    if (token.kind != pg::TokenKind::ROTATION) return;
    if (token.repaired) repaired[head]++;
    heads[head].push_back(
        Entry{cycle, uint32_t(token.word.field(91, 68)), token.stamp, token.repaired, token.rejoin, -1});
  }

  const Entry *first_after(int head, uint64_t cycle) const {
    for (const Entry &entry : heads[head])
      if (entry.cycle > cycle) return &entry;
    return nullptr;
  }

  const Entry *last_before(int head, uint64_t cycle) const {
    const Entry *found = nullptr;
    for (const Entry &entry : heads[head])
      if (entry.cycle <= cycle) found = &entry;
    return found;
  }
};

void log_rotations(Bench &b, RotationLog *log) {
  b.on_token = [&b, log](const pg::LaneToken &token, bool) { log->token(token, b.core_cycle); };
}

// Give the RETURN words of a head, from a rotation on, the same offsets from
// the codes of new seeds that they had from the codes of the scene's seeds.
void recode_returns(Run &run, int head, uint32_t from_rotation, const std::array<uint32_t, 32> &seeds) {
  const pg::ParameterSet &set = run.header.head[head].set;
  uint32_t shot = 0;
  int changed = 0;
  for (pg::SceneEvent &event : run.events) {
    if (event.head != head || event.kind != pg::EventKind::WORD) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    if (is_type(event, pg::WordType::SHOT)) shot = fields.shot;
    if (!is_type(event, pg::WordType::RETURN) || shot / run.header.bins < from_rotation) continue;
    pg::Code old_code = pg::code_intervals(set.seeds[fields.channel], shot);
    pg::Code new_code = pg::code_intervals(seeds[fields.channel], shot);
    fields.interval0 = uint16_t((fields.interval0 - old_code.interval0 + new_code.interval0) & 0xfff);
    fields.interval1 = uint16_t((fields.interval1 - old_code.interval1 + new_code.interval1) & 0xfff);
    event.word = pg::pack_word(fields);
    changed++;
  }
  note("scene edit: head %d RETURN words follow new seeds from rotation %u, %d words changed", head, from_rotation,
       changed);
}

// Write a pending set and read every register of it back.
Task write_pending(Bench &b, int head, const pg::ParameterSet &set) {
  co_await write_set(b, head, set);
  uint16_t block = reg::head_block(head);
  const uint32_t want[6] = {set.w_before, set.w_after, set.code_tolerance, set.range_tolerance, set.threshold,
                            set.count_enable};
  for (uint16_t offset = 0; offset < 6; offset++) {
    uint32_t value = co_await b.read(uint16_t(block + offset));
    if (value != want[offset])
      fail("head %d pending register 0x%04x reads %u after writing %u", head, block + offset, value, want[offset]);
  }
  for (int channel = 0; channel < pg::channel_count; channel++) {
    uint32_t value = co_await b.read(reg::seed(head, channel));
    if (value != set.seeds[channel])
      fail("seed of head %d channel %d reads 0x%08x after writing 0x%08x", head, channel, value, set.seeds[channel]);
  }
  note("head %d pending set written and read back: W_BEFORE %u, W_AFTER %u, CODE_TOL %u, RANGE_TOL %u, "
       "THRESHOLD %u, 32 seeds", head, set.w_before, set.w_after, set.code_tolerance, set.range_tolerance,
       set.threshold);
}

// Commit a live head in mid-rotation and check that it is armed.
Task arm_live_commit(Bench &b, RotationLog *log, int head, const pg::ParameterSet &set, uint64_t *accepted) {
  uint16_t block = reg::head_block(head);
  uint32_t applied_before = co_await b.read(block + reg::applied_rotation);
  b.gate->hold(head, true);
  b.front->commit_live(head, set);
  co_await b.write(block + reg::commit, 1);
  *accepted = b.bus_accepted;
  uint32_t status = co_await b.read(block + reg::commit_status);
  uint32_t applied = co_await b.read(block + reg::applied_rotation);
  const RotationLog::Entry *last = log->last_before(head, *accepted);
  note("commit of live head %d accepted in core cycle %llu, %s into rotation %u; COMMIT_STATUS %u, "
       "APPLIED_ROTATION 0x%08x", head, (unsigned long long)*accepted,
       last ? time_text(core_cycle_time(*accepted) - core_cycle_time(last->cycle)).c_str() : "not",
       last ? last->rotation : 0, status, applied);
  if (!last || !b.front->live(head)) fail("head %d was not live when its commit was accepted", head);
  // The page does not say when bit 1 clears, so only armed is checked here.
  if (!(status & 1)) fail("COMMIT_STATUS of live head %d reads %u after its commit, not armed", head, status);
  if (applied != applied_before)
    fail("APPLIED_ROTATION of head %d changed from 0x%08x to 0x%08x while its commit was armed", head,
         applied_before, applied);
}

// Wait until the armed commit takes effect, check the rotation that the
// registers report against the token stream, and apply the set in the
// checks at that rotation.
Task finish_live_commit(Bench &b, RotationLog *log, int head, const pg::ParameterSet &set, uint64_t accepted,
                        uint32_t *applied) {
  uint16_t block = reg::head_block(head);
  Femto give_up = b.now() + 2 * fs_per_ms;
  for (;;) {
    uint32_t status = co_await b.read(block + reg::commit_status);
    if (!(status & 1)) {
      if (status & 2) fail("COMMIT_STATUS of head %d reads %u after a commit of the live head", head, status);
      break;
    }
    if (b.now() > give_up) {
      fail("the commit of head %d was still armed 2 ms after it was accepted", head);
      co_return;
    }
    co_await b.cycles(100);
  }
  *applied = co_await b.read(block + reg::applied_rotation);
  const RotationLog::Entry *first = log->first_after(head, accepted);
  const RotationLog::Entry *last = log->last_before(head, accepted);
  if (!first) {
    fail("the commit of head %d cleared armed with no ROTATION token of the head after it", head);
    co_return;
  }
  note("commit of head %d took effect at rotation %u; the first ROTATION token after the commit was rotation "
       "%u%s, %s after it", head, *applied, first->rotation, first->repaired ? " (repaired)" : "",
       time_text(core_cycle_time(first->cycle) - core_cycle_time(accepted)).c_str());

  // A token within a few cycles of the commit could fall on either side of it.
  if (first->cycle - accepted < 20 || (last && accepted - last->cycle < 20))
    fail("the commit of head %d was accepted within 20 cycles of a ROTATION token, so its rotation is not decided",
         head);
  if (*applied != first->rotation)
    fail("APPLIED_ROTATION of head %d reads %u, but the first ROTATION token of the head after the commit was %u",
         head, *applied, first->rotation);

  // Seed copies hold a head's words in its FIFO for at most four copies of
  // 33 cycles (speed bridge page), so the words around the token may wait.
  Femto taken = core_cycle_time(first->cycle);
  Femto copies = 4 * 33 * 20 * fs_per_ns;
  b.front->allow_held(head, taken - copies - word_latency_bound, taken + copies);
  b.front->commit_applied(head, *applied);
  b.gate->commit_applied(head, set, *applied);
}

// DR-9: new parameters and seeds committed to running heads in mid-rotation.
// Head 2 gets new windows, tolerances and threshold in rotation 1, one more
// pending write and a second commit while armed, and afterwards a pending set
// that is never committed. Head 1 gets new seeds, code tolerance and
// threshold in rotation 2, and its RETURN words follow the new seeds from
// rotation 3.
Task dr9_live_commit(Bench &b) {
  Run run = load(b, "tb_long");
  std::mt19937 random(9);
  pg::ParameterSet reseeded = scene_set(run, 1);
  for (uint32_t &seed : reseeded.seeds) seed = uint32_t(random());
  reseeded.code_tolerance = 6;
  reseeded.threshold = 3;
  recode_returns(run, 1, 3, reseeded.seeds);
  pg::ParameterSet narrowed = scene_set(run, 2);
  narrowed.w_before = 40;
  narrowed.w_after = 160;
  narrowed.range_tolerance = 12;
  narrowed.threshold = 1;
  pg::ParameterSet amended = narrowed;
  amended.code_tolerance = 2;
  pg::ParameterSet never = amended;
  for (uint32_t &seed : never.seeds) seed = uint32_t(random());
  never.threshold = 0;
  never.w_before = 7;

  co_await configure(b, run);
  play(b, run);
  auto log = std::make_shared<RotationLog>();
  log_rotations(b, log.get());

  // count head 1's points from its new set on
  struct Seen {
    uint32_t from_stamp = 0;
    bool counting = false;
    uint64_t points = 0;
  };
  auto seen = std::make_shared<Seen>();
  b.on_point = [seen = seen.get()](const pg::Point &point, Femto) {
    if (seen->counting && point.head == 1 && int32_t(point.stamp - seen->from_stamp) > 0) seen->points++;
  };

  // commit head 2 in rotation 1, then write once more and commit again while armed
  Femto when = run.start + shot_time(run, 2, 0, 4, 1);
  co_await b.until([&b, when] { return b.now() >= when; });
  note("head 2 in rotation 1, bin 4: writing and committing a new set");
  co_await write_pending(b, 2, narrowed);
  uint64_t accepted2 = 0;
  co_await arm_live_commit(b, log.get(), 2, amended, &accepted2);
  uint16_t block2 = reg::head_block(2);
  co_await b.write(block2 + reg::code_tolerance, amended.code_tolerance);
  co_await b.write(block2 + reg::commit, 1);
  uint64_t second = b.bus_accepted;
  uint32_t status = co_await b.read(block2 + reg::commit_status);
  uint32_t applied = co_await b.read(block2 + reg::applied_rotation);
  note("second commit of head 2 while armed, core cycle %llu: COMMIT_STATUS %u, APPLIED_ROTATION 0x%08x",
       (unsigned long long)second, status, applied);
  if (log->first_after(2, accepted2) && log->first_after(2, accepted2)->cycle <= second)
    fail("a ROTATION token of head 2 came before the second commit, so the commit was not armed");
  if (!(status & 1)) fail("COMMIT_STATUS of head 2 reads %u after a second commit while armed, not armed", status);
  if (applied != 0xffffffffu) fail("APPLIED_ROTATION of head 2 reads 0x%08x while armed", applied);
  uint32_t applied2 = 0;
  co_await finish_live_commit(b, log.get(), 2, amended, accepted2, &applied2);
  if (applied2 != 2) fail("the commit of head 2 in rotation 1 took effect at rotation %u", applied2);

  // write a pending set that is never committed
  co_await write_pending(b, 2, never);

  // commit new seeds to head 1 in rotation 2
  when = run.start + shot_time(run, 1, 0, 3, 2);
  co_await b.until([&b, when] { return b.now() >= when; });
  note("head 1 in rotation 2, bin 3: writing and committing new seeds");
  co_await write_pending(b, 1, reseeded);
  uint64_t accepted1 = 0;
  co_await arm_live_commit(b, log.get(), 1, reseeded, &accepted1);
  uint32_t applied1 = 0;
  co_await finish_live_commit(b, log.get(), 1, reseeded, accepted1, &applied1);
  if (applied1 != 3) fail("the commit of head 1 in rotation 2 took effect at rotation %u", applied1);
  if (const RotationLog::Entry *entry = log->first_after(1, accepted1)) {
    seen->from_stamp = entry->stamp;
    seen->counting = true;
  }

  // check that the ignored commit and the uncommitted set left head 2 alone
  when = run.start + shot_time(run, 2, 0, 2, 4);
  co_await b.until([&b, when] { return b.now() >= when; });
  status = co_await b.read(block2 + reg::commit_status);
  applied = co_await b.read(block2 + reg::applied_rotation);
  size_t since = 0;
  for (const RotationLog::Entry &entry : log->heads[2]) since += entry.cycle > accepted2;
  note("head 2 in rotation 4: COMMIT_STATUS %u, APPLIED_ROTATION %u, %zu ROTATION tokens since its commit", status,
       applied, since);
  if (since < 3) fail("head 2 passed only %zu ROTATION tokens after its commit, so the ignored commit was not tested",
                      since);
  if (status != 0 || applied != applied2)
    fail("head 2 reads COMMIT_STATUS %u and APPLIED_ROTATION %u in rotation 4, expected 0 and %u", status, applied,
         applied2);

  co_await wind_down(b, run);
  b.on_point = nullptr;
  b.on_token = nullptr;
  note("head 1 sent %llu points under its new seeds", (unsigned long long)seen->points);
  if (!failed() && seen->points == 0) fail("head 1 sent no point under its new seeds, so the switch was not seen");
}

// Heads 2 and 3 committed in one rotation. Their ROTATION words arrive about
// ten cycles apart, so the second waits for the first one's seed copy with
// its SHOT of channel 0, bin 0 queued behind it.
Task commit_pair(Bench &b) {
  Run run = load(b, "tb_long");
  std::mt19937 random(17);
  std::array<pg::ParameterSet, 2> sets{scene_set(run, 2), scene_set(run, 3)};
  for (int k = 0; k < 2; k++) {
    for (uint32_t &seed : sets[k].seeds) seed = uint32_t(random());
    recode_returns(run, 2 + k, 2, sets[k].seeds);
  }
  co_await configure(b, run);
  play(b, run);
  auto log = std::make_shared<RotationLog>();
  log_rotations(b, log.get());

  Femto when = run.start + shot_time(run, 2, 0, 4, 1);
  co_await b.until([&b, when] { return b.now() >= when; });
  note("heads 2 and 3 in rotation 1: committing new seeds to both");
  std::array<uint64_t, 2> accepted{};
  for (int k = 0; k < 2; k++) {
    co_await write_pending(b, 2 + k, sets[k]);
    co_await arm_live_commit(b, log.get(), 2 + k, sets[k], &accepted[k]);
  }
  std::array<uint32_t, 2> applied{};
  for (int k = 0; k < 2; k++) {
    co_await finish_live_commit(b, log.get(), 2 + k, sets[k], accepted[k], &applied[k]);
    if (applied[k] != 2) fail("the commit of head %d in rotation 1 took effect at rotation %u", 2 + k, applied[k]);
  }

  // check that the second ROTATION word arrives within the first one's seed copy
  double arrival = (double(rotation_start(run, 3, 2)) - double(rotation_start(run, 2, 2))) / double(fs_per_ns);
  const RotationLog::Entry *first = log->first_after(2, accepted[0]);
  const RotationLog::Entry *second = log->first_after(3, accepted[1]);
  if (first && second)
    note("the ROTATION words of heads 2 and 3 were sent %.1f ns apart, their tokens left %lld cycles apart, and "
         "each head's next SHOT was taken %lld and %lld cycles after its ROTATION", arrival,
         (long long)(int64_t(second->cycle) - int64_t(first->cycle)), (long long)first->shot_after,
         (long long)second->shot_after);
  if (arrival <= 0 || arrival >= 33 * 20)
    fail("the ROTATION word of head 3 was sent %.1f ns after that of head 2, not within one seed copy of 660 ns",
         arrival);
  co_await wind_down(b, run);
  b.on_token = nullptr;
}

// Head counters against what the test sent
Task read_head_counters(Bench &b, int head, std::array<uint32_t, 7> &values) {
  for (int k = 0; k < 7; k++) values[k] = co_await b.read(reg::head_counter(head, k));
}

// Lost ROTATION words of live heads: head 2 loses the word of rotation 3
// and head 3 that of rotation 2. With a commit, head 3 is committed in
// rotation 1, so its repaired ROTATION must carry the new set.
Task lost_rotation(Bench &b, bool with_commit) {
  Run run = load(b, "tb_long");
  int dropped = 0;
  for (pg::SceneEvent &event : run.events) {
    if (!is_type(event, pg::WordType::ROTATION)) continue;
    uint32_t rotation = pg::unpack_word(event.word).rotation;
    if ((event.head == 2 && rotation == 3) || (event.head == 3 && rotation == 2)) {
      event.mark = pg::Mark::DROPPED;
      dropped++;
    }
  }
  note("scene edit: %d ROTATION words dropped", dropped);
  pg::ParameterSet reseeded = scene_set(run, 3);
  std::mt19937 random(13);
  for (uint32_t &seed : reseeded.seeds) seed = uint32_t(random());
  reseeded.threshold = 1;
  if (with_commit) recode_returns(run, 3, 2, reseeded.seeds);

  co_await configure(b, run);
  play(b, run);
  auto log = std::make_shared<RotationLog>();
  log_rotations(b, log.get());

  if (with_commit) {
    Femto when = run.start + shot_time(run, 3, 0, 5, 1);
    co_await b.until([&b, when] { return b.now() >= when; });
    note("head 3 in rotation 1, bin 5: committing new seeds ahead of its lost ROTATION word");
    co_await write_pending(b, 3, reseeded);
    uint64_t accepted = 0;
    co_await arm_live_commit(b, log.get(), 3, reseeded, &accepted);
    uint32_t applied = 0;
    co_await finish_live_commit(b, log.get(), 3, reseeded, accepted, &applied);
    const RotationLog::Entry *first = log->first_after(3, accepted);
    if (applied != 2 || !first || !first->repaired)
      fail("the commit of head 3 took effect at rotation %u, expected the repaired ROTATION of rotation 2", applied);
  }

  co_await wind_down(b, run);
  b.on_token = nullptr;
  if (failed()) co_return;

  // expect one repaired ROTATION for each lost word, with its rotation number
  for (int head = 0; head < 4; head++) {
    std::string repaired;
    for (const RotationLog::Entry &entry : log->heads[head])
      if (entry.repaired) repaired += " " + std::to_string(entry.rotation);
    note("head %d: %zu ROTATION tokens, repaired:%s", head, log->heads[head].size(),
         repaired.empty() ? " none" : repaired.c_str());
    std::string want = head == 2 ? " 3" : head == 3 ? " 2" : "";
    if (repaired != want)
      fail("head %d shows repaired ROTATION tokens of rotations%s, expected%s", head,
           repaired.empty() ? " none" : repaired.c_str(), want.empty() ? " none" : want.c_str());
  }

  // check that a repaired word counts only as repaired and a lost word as no error
  for (int head = 0; head < 4 && !failed(); head++) {
    std::array<uint32_t, 7> counters{};
    co_await read_head_counters(b, head, counters);
    if (counters[pg::HEAD_REPAIRED] != log->repaired[head])
      fail("head %d counts %u repaired ROTATION words, the port showed %llu", head, counters[pg::HEAD_REPAIRED],
           (unsigned long long)log->repaired[head]);
    if (counters[pg::HEAD_GOOD] != log->words[head])
      fail("head %d counts %u good words, the port showed %llu forwarded words", head, counters[pg::HEAD_GOOD],
           (unsigned long long)log->words[head]);
    if (counters[pg::HEAD_CRC_ERRORS] || counters[pg::HEAD_FRAMING_ERRORS] || counters[pg::HEAD_SEQUENCE_ERRORS])
      fail("head %d counts %u CRC, %u framing and %u sequence errors for a lost ROTATION word", head,
           counters[pg::HEAD_CRC_ERRORS], counters[pg::HEAD_FRAMING_ERRORS], counters[pg::HEAD_SEQUENCE_ERRORS]);
    if (counters[pg::HEAD_LOSSES] != b.front->losses(head))
      fail("head %d counts %u losses, the port showed %llu LOST tokens", head, counters[pg::HEAD_LOSSES],
           (unsigned long long)b.front->losses(head));
  }
  for (int head : {2, 3})
    if (!failed() && b.front->losses(head) != 1)
      fail("head %d was flagged lost %llu times, expected once at the end of the scene", head,
           (unsigned long long)b.front->losses(head));
}

// Network registers: reset values, read-back, and the addresses and ports
// of every point datagram after a change.
Task network_registers(Bench &b) {
  Run run = load(b, "short_clean");
  co_await configure(b, run);
  struct Register {
    uint16_t address;
    const char *name;
    uint32_t reset;
    uint32_t value;
  };
  const Register registers[] = {
      {reg::mac_local_hi, "MAC_LOCAL_HI", 0x00000200, 0x00000a1b}, {reg::mac_local_lo, "MAC_LOCAL_LO", 0x00000001, 0x2c3d4e5f},
      {reg::mac_host_hi, "MAC_HOST_HI", 0x00000200, 0x00008612}, {reg::mac_host_lo, "MAC_HOST_LO", 0x00000002, 0x3456789a},
      {reg::ip_local, "IP_LOCAL", 0xc0a80a02, 0x0a000105},       {reg::ip_host, "IP_HOST", 0xc0a80a01, 0x0a0001fe},
      {reg::udp_ports, "UDP_PORTS", 0x1f901f91, 0x9c41c351},     {reg::command_port, "CMD_PORT", 0x00001f92, 0x0000d431},
  };
  for (const Register &r : registers) {
    uint32_t value = co_await b.read(r.address);
    if (value != r.reset) fail("%s reads 0x%08x after reset, the page gives 0x%08x", r.name, value, r.reset);
  }
  note("network registers hold their reset values");
  for (const Register &r : registers) co_await b.write(r.address, r.value);
  for (const Register &r : registers) {
    uint32_t value = co_await b.read(r.address);
    if (value != r.value) fail("%s reads 0x%08x after writing 0x%08x", r.name, value, r.value);
  }
  note("network registers written and read back");

  EthernetCheck &wire = *b.ethernet;
  wire.local_mac = 0x0a1b2c3d4e5full;
  wire.host_mac = 0x86123456789aull;
  wire.local_ip = 0x0a000105;
  wire.host_ip = 0x0a0001fe;
  wire.source_port = 0x9c41;
  wire.destination_port = 0xc351;
  note("expecting frames from %012llx to %012llx, IPv4 %08x to %08x, UDP %u to %u",
       (unsigned long long)wire.local_mac, (unsigned long long)wire.host_mac, wire.local_ip, wire.host_ip,
       wire.source_port, wire.destination_port);
  play(b, run);
  co_await wind_down(b, run);
  note("%llu frames carried the new addresses and ports", (unsigned long long)wire.frames);
  if (!failed() && wire.datagrams == 0) fail("no point datagram was sent, so the new addresses were never seen");
}

// Word errors: lone FRAME samples on head 1, two sequence errors far apart
// on head 2, and two sequence errors among the last 32 words of head 3,
// which must flag it lost.
Task word_errors(Bench &b) {
  Run run = load(b, "tb_long");

  std::vector<std::pair<int, pg::Word96>> repeated = repeat_words(run);
  int repeats_of_head3 = 0;
  for (const auto &word : repeated) repeats_of_head3 += word.first == 3;
  if (repeated.size() != 4 || repeats_of_head3 != 2) fail("the scene has no place for every repeated word");

  co_await configure(b, run);
  play(b, run);

  // send lone FRAME samples on head 1 a bin apart, so over 32 words apart
  for (int k = 0; k < 4; k++)
    b.heads[1].queue_lone_frame(run.start + shot_time(run, 1, 7, 2 + k, 2) - 2 * b.heads[1].period, k % 2 == 0);
  note("4 lone FRAME samples queued on head 1, alternately on the rising and the falling edge");

  // time the second copy of each repeated word of head 3
  struct Timing {
    std::map<std::string, int> sent;
    Femto second_end = 0;
    int seconds = 0;
    Femto lost_at = 0;
  };
  auto timing = std::make_shared<Timing>();
  std::set<std::string> watched;
  for (const auto &word : repeated)
    if (word.first == 3) watched.insert(word.second.hex());
  auto forward = b.heads[3].on_sent;
  b.heads[3].on_sent = [forward, watched, timing = timing.get()](const SentWord &word) {
    forward(word);
    std::string key = word.word.hex();
    if (watched.count(key) && ++timing->sent[key] == 2) {
      timing->second_end = word.end;
      timing->seconds++;
    }
  };
  b.on_token = [&b, timing = timing.get()](const pg::LaneToken &token, bool) {
    if (token.kind == pg::TokenKind::LOST && token.head == 3 && !timing->lost_at) timing->lost_at = b.now();
  };
  co_await wind_down(b, run);
  b.on_token = nullptr;
  b.heads[3].on_sent = forward;
  if (failed()) co_return;

  // check that the loss follows the second error within the limit
  if (timing->seconds != 2 || !timing->lost_at || timing->lost_at < timing->second_end) {
    fail("head 3 sent %d repeated words and was flagged lost at %s, not after its second sequence error",
         timing->seconds, time_text(timing->lost_at).c_str());
    co_return;
  }
  Femto delay = timing->lost_at - timing->second_end;
  note("head 1 sent %llu lone FRAME samples; head 3 was flagged lost %s after its second sequence error",
       (unsigned long long)b.heads[1].lone_frames_sent, time_text(delay).c_str());
  if (delay > loss_flag_bound) fail("head 3 was flagged lost %s after its second sequence error, over %s",
                                    time_text(delay).c_str(), time_text(loss_flag_bound).c_str());
  if (b.heads[1].lone_frames_sent != 4)
    fail("head 1 sent %llu lone FRAME samples, not 4", (unsigned long long)b.heads[1].lone_frames_sent);

  // check that each error counts once, in its own counter
  const uint32_t framing[4] = {0, 4, 0, 0};
  const uint32_t sequence[4] = {0, 0, 2, 2};
  for (int head = 0; head < 4 && !failed(); head++) {
    std::array<uint32_t, 7> counters{};
    co_await read_head_counters(b, head, counters);
    if (counters[pg::HEAD_FRAMING_ERRORS] != framing[head] || counters[pg::HEAD_SEQUENCE_ERRORS] != sequence[head] ||
        counters[pg::HEAD_CRC_ERRORS] != 0)
      fail("head %d counts %u CRC, %u framing and %u sequence errors, expected 0, %u and %u", head,
           counters[pg::HEAD_CRC_ERRORS], counters[pg::HEAD_FRAMING_ERRORS], counters[pg::HEAD_SEQUENCE_ERRORS],
           framing[head], sequence[head]);
    if (counters[pg::HEAD_LOSSES] != b.front->losses(head))
      fail("head %d counts %u losses, the port showed %llu LOST tokens", head, counters[pg::HEAD_LOSSES],
           (unsigned long long)b.front->losses(head));
  }

  // check that only head 3 is lost before the end of the scene, and rejoins
  const uint64_t want[4] = {1, 1, 1, 2};
  for (int head = 0; head < 4 && !failed(); head++)
    if (b.front->losses(head) != want[head] || b.front->rejoins(head) != want[head])
      fail("head %d was flagged lost %llu times and rejoined %llu times, expected %llu each", head,
           (unsigned long long)b.front->losses(head), (unsigned long long)b.front->rejoins(head),
           (unsigned long long)want[head]);
}

// Full-length runs at the specification's rates. The figures are those of
// the rates page, and the drift bound is the testbench's largest head offset.
constexpr unsigned full_bins = 1800;
constexpr unsigned default_flush_us = 250;
constexpr double spec_returns = 9.216e6;
constexpr double spec_shots = 2.304e6;
constexpr double spec_points = 4.608e6;
constexpr double spec_datagrams = 37770;
constexpr double spec_port_bits = 465e6;
constexpr double port_bits = 1e9;
constexpr double spec_sram_accesses = 18.4e6;
constexpr double sram_clock = 133.33e6;
constexpr double sram_usable = 93e6;
constexpr double sram_efficiency = 0.70;
constexpr double spec_latency_us = 469;
constexpr double head_drift_ppm = 100;

// Command path tests

// The clean scene with every register written, seeds committed and
// counters read by command. The netlist shows no reset, so the first
// command goes at a fixed time after the rx release and the scene starts at
// a fixed time, and the RTL and netlist runs send the same frames and words
// at the same times.
Task cmd_clean(Bench &b) {
  if (!need_commands(b)) co_return;
  constexpr Femto first_command = 10600 * fs_per_us;
  constexpr Femto start = 11 * fs_per_ms;
  note("waiting until %s, after the PHY reset, for the first command", time_text(first_command).c_str());
  co_await b.until([&b] { return b.now() >= first_command; });
  if (!netlist_run && !b.domain_released(RX)) fail("the rx domain is still in reset at the first command");

  // bring up the command path
  Command ping;
  ping.opcode = opcode::ping;
  ping.sequence = b.host->next_sequence();
  Response response = co_await b.host->exchange(ping);
  if (!response.arrived) {
    fail("no response to the first PING");
    co_return;
  }
  note("PING answered in %s", time_text(response.end - first_command).c_str());

  // configure and commit by command, then play at the fixed time
  Run run = load(b, "short_clean");
  co_await configure(b, run);
  if (failed()) co_return;
  if (b.now() + 10 * fs_per_us > start) {
    fail("the commands ended at %s, too late for the scene at %s", time_text(b.now()).c_str(),
         time_text(start).c_str());
    co_return;
  }
  play(b, run, start - b.now());
  co_await wind_down(b, run);
  if (!failed() && b.gate->points_matched == 0) fail("no point was matched, so the comparison checked nothing");
}

// A domain reset that nobody asked for fails the test. Head domains without
// a clock stay in reset, so only core, sram, tx and rx are watched.
void forbid_resets(Bench &b) {
  b.on_core_cycle = [&b] {
    for (int domain = CORE; domain <= RX; domain++)
      if (!b.domain_released(domain)) fail("the %s domain went into reset", domain_name(domain));
  };
}

// Every register written and read back by command
Task cmd_registers(Bench &b) {
  if (!need_commands(b)) co_return;
  forbid_resets(b);
  struct Entry {
    uint16_t address;
    std::string name;
    uint32_t reset;
    uint32_t value;
  };
  std::vector<Entry> writable = {
      {reg::bins, "BINS", 1800, 1234},
      {reg::loss_limit, "LOSS_LIMIT", 1, 17},
      {reg::flush_us, "FLUSH_US", 250, 0x00012345},
      {reg::mac_local_hi, "MAC_LOCAL_HI", 0x00000200, 0x00000a1b},
      {reg::mac_local_lo, "MAC_LOCAL_LO", 0x00000001, 0x2c3d4e5f},
      {reg::mac_host_hi, "MAC_HOST_HI", 0x00000200, 0x00008612},
      {reg::mac_host_lo, "MAC_HOST_LO", 0x00000002, 0x3456789a},
      {reg::ip_local, "IP_LOCAL", 0xc0a80a02, 0x0a000105},
      {reg::ip_host, "IP_HOST", 0xc0a80a01, 0x0a0001fe},
      {reg::udp_ports, "UDP_PORTS", 0x1f901f91, 0x9c41c351},
      {reg::command_port, "CMD_PORT", 0x00001f92, 0x0000d431},
  };
  const char *parameter_names[6] = {"W_BEFORE", "W_AFTER", "CODE_TOL", "RANGE_TOL", "THRESHOLD", "COUNT_ENABLE"};
  const uint32_t parameter_resets[6] = {100, 100, 4, 8, 2, 1};
  for (int head = 0; head < 4; head++) {
    const uint32_t values[6] = {uint32_t(7 + 100 * head), uint32_t(300 + head), uint32_t(200 + head),
                                uint32_t(100 + head), uint32_t(13 + head), 0};
    for (int k = 0; k < 6; k++)
      writable.push_back({uint16_t(reg::head_block(head) + k),
                          "head " + std::to_string(head) + " " + parameter_names[k], parameter_resets[k], values[k]});
  }

  // read each at its reset value, write them all, read them all back
  for (const Entry &entry : writable) {
    uint32_t value = co_await b.read(entry.address);
    if (value != entry.reset)
      fail("%s reads 0x%08x after reset, the page gives 0x%08x", entry.name.c_str(), value, entry.reset);
  }
  note("%zu read-write registers hold their reset values", writable.size());
  for (const Entry &entry : writable) co_await b.write(entry.address, entry.value);
  for (const Entry &entry : writable) {
    uint32_t value = co_await b.read(entry.address);
    if (value != entry.value) fail("%s reads 0x%08x after writing 0x%08x", entry.name.c_str(), value, entry.value);
  }
  note("%zu read-write registers written and read back, the last commands to MAC %012llx, IPv4 %08x, port %u",
       writable.size(), (unsigned long long)b.host->local.mac, b.host->local.ip, b.host->local.port);

  // seeds, all 128 in one WRITE and one READ
  std::vector<uint32_t> seeds(128);
  for (int i = 0; i < 128; i++) seeds[i] = 0x5eed0000u + uint32_t(i) * 0x01010101u;
  Response response;
  co_await ask(b, command_of(b, opcode::write, reg::seed(0, 0), 128, seeds), 0);
  co_await ask(b, command_of(b, opcode::read, reg::seed(0, 0), 128), 0, &response);
  for (int i = 0; i < 128 && i < int(response.data.size()); i++)
    if (response.data[i] != seeds[i])
      fail("seed of head %d channel %d reads 0x%08x after writing 0x%08x", i / 32, i % 32, response.data[i], seeds[i]);
  note("128 seeds written by one WRITE and read back by one READ");

  // the longest WRITE (365 words, a 1,518-byte frame) and READ (364 words)
  std::vector<uint32_t> long_write(365);
  for (int i = 0; i < 365; i++) long_write[i] = 0xa0000000u + uint32_t(i);
  co_await ask(b, command_of(b, opcode::write, reg::seed(0, 0), 365, long_write), 0);
  co_await ask(b, command_of(b, opcode::read, reg::seed(0, 0), 364), 0, &response);
  for (int i = 0; i < int(response.data.size()); i++) {
    uint32_t expected = i < 128 ? long_write[i] : 0;
    if (response.data[i] != expected)
      fail("word %d of the 364-word READ from 0x0200 reads 0x%08x, expected 0x%08x", i, response.data[i], expected);
  }
  note("365-word WRITE and 364-word READ from 0x0200: seeds written, unused addresses read zero");

  // read-only registers keep their value through a write, in blocks
  struct Block {
    uint16_t address;
    uint16_t length;
  };
  std::vector<Block> read_only = {{reg::id, 1},          {reg::head_status, 1},    {reg::mdio_status, 1},
                                  {reg::datagrams_sent, 3}, {reg::head_counter(0, 0), 32}, {reg::lane_counter(0, 0), 128}};
  for (int head = 0; head < 4; head++) read_only.push_back({uint16_t(reg::head_block(head) + reg::commit_status), 2});
  size_t words = 0;
  for (const Block &block : read_only) {
    Response before, after;
    co_await ask(b, command_of(b, opcode::read, block.address, block.length), 0, &before);
    std::vector<uint32_t> inverse;
    for (uint32_t value : before.data) inverse.push_back(~value);
    co_await ask(b, command_of(b, opcode::write, block.address, block.length, inverse), 0);
    co_await ask(b, command_of(b, opcode::read, block.address, block.length), 0, &after);
    for (size_t i = 0; i < before.data.size() && i < after.data.size(); i++)
      if (after.data[i] != before.data[i])
        fail("read-only register 0x%04zx reads 0x%08x after a write of 0x%08x, 0x%08x before", block.address + i,
             after.data[i], inverse[i], before.data[i]);
    words += block.length;
  }
  for (int k = 0; k < reg::rx_counter_count; k++) {
    uint16_t address = uint16_t(reg::rx_counters + k);
    co_await b.write(address, 0x5a5a5a5a);
    uint32_t after = co_await b.read(address);
    if (after == 0x5a5a5a5a) fail("receive counter 0x%04x took the value written to it", address);
  }
  note("%zu read-only words and the 10 receive path counters unchanged by writes", words);

  // unused addresses read zero, before and after a write
  const uint16_t unused[] = {0x0006, 0x000f, 0x001a, 0x00ff, 0x0105, 0x010b, 0x0140, 0x0280, 0x0300,
                             0x0420, 0x0580, 0x0603, 0x061a, 0x0714, 0x0800, 0x8000, 0xffff};
  for (uint16_t address : unused) {
    uint32_t before = co_await b.read(address);
    co_await b.write(address, 0xffffffffu);
    uint32_t after = co_await b.read(address);
    if (before || after) fail("unused address 0x%04x reads 0x%08x, and 0x%08x after a write", address, before, after);
  }
  note("%zu unused addresses read zero", std::size(unused));
  co_await check_rx_counters(b, "after the register accesses");
  b.on_core_cycle = nullptr;
}

// Commands that the decoder refuses, each with its status and no data
Task cmd_refused(Bench &b) {
  if (!need_commands(b)) co_return;
  forbid_resets(b);
  uint32_t flush = co_await b.read(reg::flush_us);
  auto payload = [](std::vector<uint8_t> bytes) {
    Command command;
    command.payload = std::move(bytes);
    return command;
  };
  Command short_write = command_of(b, opcode::write, reg::flush_us, 2, {777});
  struct Case {
    const char *what;
    Command command;
    uint8_t status;
  };
  std::vector<Case> cases = {
      {"READ of 0 words", command_of(b, opcode::read, reg::id, 0), 0x03},
      {"READ of 365 words", command_of(b, opcode::read, reg::seed(0, 0), 365), 0x03},
      {"READ from 0xffff of 2 words", command_of(b, opcode::read, 0xffff, 2), 0x04},
      {"READ from 0xff00 of 364 words", command_of(b, opcode::read, 0xff00, 364), 0x04},
      {"READ from 0x10000", command_of(b, opcode::read, 0x10000, 1), 0x04},
      {"WRITE of 0 words", command_of(b, opcode::write, reg::flush_us, 0), 0x03},
      {"WRITE of 366 words", command_of(b, opcode::write, reg::flush_us, 366, {555}), 0x03},
      {"WRITE of 2 words with one data word", short_write, 0x03},
      {"WRITE to 0xffff of 2 words", command_of(b, opcode::write, 0xffff, 2, {1, 2}), 0x04},
      {"COMMIT of head 4", command_of(b, opcode::commit, 4), 0x04},
      {"COMMIT of head 0x100", command_of(b, opcode::commit, 0x100), 0x04},
      {"RESET of no domain", command_of(b, opcode::reset, 0), 0x04},
      {"RESET of core and tx", command_of(b, opcode::reset, 0x05), 0x04},
      {"RESET of mask 0x100", command_of(b, opcode::reset, 0x100), 0x04},
      {"TRACE_READ of 0 entries", command_of(b, opcode::trace_read, 0, 0), 0x03},
      {"TRACE_READ of 122 entries", command_of(b, opcode::trace_read, 0, 122), 0x03},
      {"TRACE_READ from entry 4000 of 97 entries", command_of(b, opcode::trace_read, 4000, 97), 0x04},
      {"opcode 0x00", command_of(b, 0x00, reg::id, 1), 0x03},
      {"opcode 0x07", command_of(b, 0x07, reg::id, 1), 0x03},
      {"opcode 0x7f", command_of(b, 0x7f, reg::id, 1), 0x03},
      {"opcode 0x81", command_of(b, 0x81, reg::id, 1), 0x03},
      {"opcode 0xff", command_of(b, 0xff, reg::flush_us, 1, {999}), 0x03},
      {"payload of 8 bytes", payload({opcode::read, 0, 0x12, 0x34, 0, 0, 0, 0x04}), 0x03},
      {"payload of 1 byte", payload({opcode::ping}), 0x03},
      {"empty payload", payload({}), 0x03},
      {"PING with an address and length", command_of(b, opcode::ping, 0x1234, 5), 0x00},
  };
  for (const Case &c : cases) {
    Response response;
    co_await ask(b, c.command, c.status, &response);
    note("%s: status 0x%02x, opcode 0x%02x, sequence %u, address 0x%04x, length %u", c.what, response.status,
         response.opcode, response.sequence, response.address, response.length);
  }
  uint32_t after = co_await b.read(reg::flush_us);
  if (after != flush) fail("FLUSH_US reads %u after the refused writes, %u before", after, flush);
  for (int k = 0; k < 4; k++) {
    uint32_t status = co_await b.read(uint16_t(reg::head_block(k) + reg::commit_status));
    if (status) fail("COMMIT_STATUS of head %d reads %u after the refused commits", k, status);
  }
  co_await check_rx_counters(b, "after the refused commands");
  b.on_core_cycle = nullptr;
}

// Frames that fail a check of the receive path: no register change, no
// response, each counted by its first failed check
Task cmd_frame_errors(Bench &b) {
  if (!need_commands(b)) co_return;
  forbid_resets(b);
  uint32_t flush = co_await b.read(reg::flush_us);
  std::vector<size_t> frames;
  for (int fault = int(Fault::BAD_FCS); fault < int(Fault::COUNT); fault++) {
    Command write = command_of(b, opcode::write, reg::flush_us, 1, {uint32_t(1000 + fault)});
    frames.push_back(b.host->send(write, Expect::NONE, Fault(fault)));
  }
  for (size_t number : frames) co_await b.host->wait(number);
  for (size_t number : frames) {
    const HostPort::Sent &frame = b.host->frame(number);
    int counter = fault_counter(frame.fault);
    note("%s: no response, counted %s%s", fault_name(frame.fault), counter < 0 ? "nowhere, not a frame" : "as ",
         counter < 0 ? "" : rx_counter_name(counter));
  }
  uint32_t after = co_await b.read(reg::flush_us);
  if (after != flush) fail("FLUSH_US reads %u after %zu bad frames, %u before", after, frames.size(), flush);

  // fields that may take any value, and padding beyond the datagram
  Command write = command_of(b, opcode::write, reg::flush_us, 1, {4321});
  size_t loose = b.host->send(write);
  b.host->frame(loose).status = 0;
  b.host->frame(loose).loose_header = true;
  b.host->frame(loose).pad_to = 300;
  co_await b.host->wait(loose);
  after = co_await b.read(reg::flush_us);
  if (after != 4321) fail("FLUSH_US reads %u after a WRITE with TOS, TTL 1, no DF and padding, 4321 written", after);
  note("a WRITE with TOS 0xb8, TTL 1, no DF and 246 bytes of padding was taken");
  co_await check_rx_counters(b, "after the bad frames");
  b.on_core_cycle = nullptr;
}

// Sequence numbers: the decoder runs and answers every accepted command,
// repeated or out of order, in arrival order
Task cmd_sequence(Bench &b) {
  if (!need_commands(b)) co_return;
  forbid_resets(b);
  auto with_sequence = [](Command command, uint16_t sequence) {
    command.sequence = sequence;
    return command;
  };
  auto resend = [&b](Command command, size_t original, std::optional<Endpoint> source = std::nullopt) {
    size_t number = b.host->send(command, Expect::RESPONSE, Fault::NONE, source);
    b.host->frame(number).resend_of = original;
    b.host->frame(number).status = b.host->frame(original).response.status;
    return number;
  };
  auto flush_us = [&b]() { return b.debug_read(reg::flush_us); };
  const uint16_t flush_address = reg::flush_us;

  // a WRITE, then two commands with its number: neither runs, both get its response
  Response response;
  size_t first = b.host->send(with_sequence(command_of(b, opcode::write, reg::flush_us, 1, {111}), 7));
  b.host->frame(first).status = 0;
  co_await b.host->wait(first);
  uint64_t written = b.register_write_cycle[flush_address];
  co_await b.host->wait(resend(with_sequence(command_of(b, opcode::write, reg::flush_us, 1, {222}), 7), first));
  uint32_t value = co_await flush_us();
  if (value != 111) fail("FLUSH_US reads %u after a resend of the WRITE of 111 that carried 222, which must not run", value);
  co_await b.host->wait(resend(with_sequence(command_of(b, opcode::read, reg::flush_us, 1), 7), first));
  if (b.register_write_cycle[flush_address] != written) fail("a resend of the WRITE of FLUSH_US wrote the register");
  note("a WRITE with number 7 run once, its resends with other data and as a READ answered with its response");

  // A READ's response is kept with its data, so a resend gives the value of
  // the first read after another source has changed the register.
  Endpoint other{0x0255aa00bb01ull, 0xc0a80a63, 0xd000};
  size_t read = b.host->send(with_sequence(command_of(b, opcode::read, reg::flush_us, 1), 8));
  b.host->frame(read).status = 0;
  response = co_await b.host->wait(read);
  size_t changed = b.host->send(with_sequence(command_of(b, opcode::write, reg::flush_us, 1, {333}), 8),
                                Expect::RESPONSE, Fault::NONE, other);
  b.host->frame(changed).status = 0;
  co_await b.host->wait(changed);
  Response kept = co_await b.host->wait(resend(with_sequence(command_of(b, opcode::read, reg::flush_us, 1), 8), read));
  value = co_await flush_us();
  note("READ number 8 gave %u, the second host's WRITE number 8 ran, FLUSH_US %u, the READ's resend gave %u",
       response.data.empty() ? 0 : response.data[0], value, kept.data.empty() ? 0 : kept.data[0]);
  if (value != 333) fail("FLUSH_US reads %u after the second host's WRITE of 333 with the same number", value);

  // older and wrapping numbers run
  co_await ask(b, with_sequence(command_of(b, opcode::write, reg::flush_us, 1, {444}), 3), 0);
  co_await ask(b, with_sequence(command_of(b, opcode::read, reg::flush_us, 1), 2), 0, &response);
  if (response.data.empty() || response.data[0] != 444)
    fail("FLUSH_US reads %u after an older sequence number, 444 written", response.data.empty() ? 0 : response.data[0]);
  co_await ask(b, with_sequence(command_of(b, opcode::ping), 0xffff), 0);
  co_await ask(b, with_sequence(command_of(b, opcode::ping), 0), 0);
  co_await ask(b, with_sequence(command_of(b, opcode::ping), 0xffff), 0);
  note("older, wrapping and earlier sequence numbers each run and answered");

  // A burst with one number from two hosts. The resend waits in the ring
  // while its first command is in the decoder and gets that command's response.
  std::vector<size_t> burst;
  burst.push_back(b.host->send(with_sequence(command_of(b, opcode::write, reg::flush_us, 1, {555}), 9)));
  burst.push_back(b.host->send(with_sequence(command_of(b, opcode::read, reg::flush_us, 1), 9), Expect::RESPONSE,
                               Fault::NONE, other));
  b.host->frame(burst[0]).status = 0;
  b.host->frame(burst[1]).status = 0;
  burst.push_back(b.host->send(with_sequence(command_of(b, opcode::write, reg::flush_us, 1, {666}), 9)));
  b.host->frame(burst[2]).resend_of = burst[0];
  b.host->frame(burst[2]).status = 0;
  burst.push_back(b.host->send(with_sequence(command_of(b, opcode::read, reg::flush_us, 1), 10)));
  b.host->frame(burst[3]).status = 0;
  for (size_t number : burst) co_await b.host->wait(number);
  const Response &first_read = b.host->frame(burst[1]).response;
  const Response &second_read = b.host->frame(burst[3]).response;
  uint32_t one = first_read.data.empty() ? 0 : first_read.data[0];
  uint32_t two = second_read.data.empty() ? 0 : second_read.data[0];
  if (one != 555 || two != 555)
    fail("the READs of a burst with one sequence number give %u and %u, expected 555 and 555, the resend of the "
         "WRITE of 555 not run", one, two);
  note("four commands with sequence numbers 9 and 10 from two hosts answered in order, READs giving %u and %u", one, two);

  // the resent responses, counted apart
  co_await check_rx_counters(b, "after the sequence cases");
  uint32_t resent = co_await b.debug_read(uint16_t(reg::rx_counters + reg::rx_counter_count));
  note("responses resent (0x061A) %u, the host's frames give %llu", resent, (unsigned long long)b.host->resent);
  if (resent != b.host->resent)
    fail("responses resent (0x061A) reads %u, the host's frames give %llu", resent, (unsigned long long)b.host->resent);
  b.on_core_cycle = nullptr;
}

// ARP requests and replies
Task cmd_arp(Bench &b) {
  if (!need_commands(b)) co_return;
  forbid_resets(b);
  Endpoint other{0x0255aa00bb02ull, 0xc0a80a64, 0};
  std::vector<size_t> frames;
  frames.push_back(b.host->send_arp(b.host->local.ip));
  frames.push_back(b.host->send_arp(b.host->local.ip, Expect::RESPONSE, 1, other));
  frames.push_back(b.host->send_arp(b.host->local.ip ^ 1, Expect::NONE));
  frames.push_back(b.host->send_arp(b.host->local.ip, Expect::NONE, 2));
  frames.push_back(b.host->send_arp(b.host->local.ip, Expect::NONE, 1, std::nullopt, Fault::WRONG_TYPE));
  frames.push_back(b.host->send_arp(b.host->local.ip, Expect::NONE, 1, std::nullopt, Fault::BAD_FCS));
  frames.push_back(b.host->send(command_of(b, opcode::ping)));
  frames.push_back(b.host->send_arp(b.host->local.ip));
  for (size_t number : frames) co_await b.host->wait(number);
  for (size_t number : frames) {
    const HostPort::Sent &frame = b.host->frame(number);
    note("frame %zu: %s%s", number, frame.arp ? "ARP" : "PING", frame.response.arrived ? ", answered" : ", no answer");
  }

  // a new IP_LOCAL is answered, the old one no longer
  uint32_t old_ip = b.host->local.ip;
  co_await b.write(reg::ip_local, 0x0a0000fe);
  Response response = co_await b.host->wait(b.host->send_arp(0x0a0000fe));
  if (!response.arrived) fail("no ARP reply for the new IP_LOCAL");
  co_await b.host->wait(b.host->send_arp(old_ip, Expect::NONE));
  note("%llu ARP replies", (unsigned long long)b.host->arp_replies);
  co_await check_rx_counters(b, "after the ARP frames");
  b.on_core_cycle = nullptr;
}

// MDIO frames by command against the PHY model. A zero control word only
// waits for the frame that runs.
Task mdio_transfer(Bench &b, uint32_t control, uint32_t *data) {
  if (control) co_await b.write(reg::mdio_control, control);
  Femto give_up = b.now() + 200 * fs_per_us;
  for (;;) {
    uint32_t status = co_await b.read(reg::mdio_status);
    if (!(status & 0x10000)) {
      if (data) *data = status & 0xffff;
      co_return;
    }
    if (b.now() > give_up) {
      fail("MDIO_STATUS still busy 200 us after MDIO_CONTROL 0x%08x", control);
      co_return;
    }
  }
}

uint32_t mdio_read(int phy, int reg) { return 0x80000000u | uint32_t(phy) << 21 | uint32_t(reg) << 16; }
uint32_t mdio_write(int phy, int reg, uint16_t data) { return uint32_t(phy) << 21 | uint32_t(reg) << 16 | data; }

Task cmd_mdio(Bench &b) {
  if (!need_commands(b)) co_return;
  MdioPhy &phy = mdio_phy();
  phy.registers[2] = 0x0141;
  phy.registers[3] = 0x0dd1;
  size_t frames_before = phy.frames.size();
  uint32_t data = 0;

  co_await mdio_transfer(b, mdio_read(1, 2), &data);
  if (data != 0x0141) fail("MDIO read of PHY 1 register 2 gives 0x%04x, the PHY holds 0x0141", data);
  co_await mdio_transfer(b, mdio_write(1, 4, 0x01e1), nullptr);
  if (phy.registers[4] != 0x01e1) fail("PHY register 4 holds 0x%04x after an MDIO write of 0x01e1", phy.registers[4]);
  co_await mdio_transfer(b, mdio_read(1, 4), &data);
  if (data != 0x01e1) fail("MDIO read of PHY 1 register 4 gives 0x%04x after writing 0x01e1", data);
  co_await mdio_transfer(b, mdio_read(9, 1), &data);
  if (data != 0xffff) fail("MDIO read of absent PHY 9 gives 0x%04x, the pull-up gives 0xffff", data);
  co_await mdio_transfer(b, mdio_write(1, 31, 0xa5c3), nullptr);
  co_await mdio_transfer(b, mdio_read(1, 31), &data);
  if (data != 0xa5c3) fail("MDIO read of PHY 1 register 31 gives 0x%04x after writing 0xa5c3", data);

  // a write to MDIO_CONTROL while a frame runs is ignored
  co_await b.write(reg::mdio_control, mdio_read(1, 3));
  co_await b.write(reg::mdio_control, mdio_write(1, 5, 0xbeef));
  co_await mdio_transfer(b, 0, &data);
  co_await b.wait_time(10 * fs_per_us);
  if (phy.registers[5] != 0) fail("a write to MDIO_CONTROL while a frame ran reached the PHY");

  size_t frames = phy.frames.size() - frames_before;
  note("%zu MDIO frames seen by the PHY, %llu timing errors", frames, (unsigned long long)phy.errors);
  if (frames != 7) fail("the PHY saw %zu MDIO frames, 7 were started and one write while busy ignored", frames);
  if (data != 0x0dd1) fail("MDIO read of PHY 1 register 3 gives 0x%04x, the PHY holds 0x0dd1", data);
  co_await check_rx_counters(b, "after the MDIO accesses");
}

// DR-10: commands beyond the four-slot window while points flow at the full
// rate. Each accepted command gets one response, and a dropped WRITE
// changes no register.
Task cmd_flood(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_full_rate");
  co_await configure(b, run);
  play(b, run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation_time(run) + 100 * fs_per_us;
  co_await b.until([&b, when] { return b.now() >= when; });

  // 364-word READs keep the decoder busy, and each WRITE sets a pending seed
  // of head 3 of its own
  // planted: the commands spaced 40 us apart, so that none is dropped
  const int count = 32;
  Femto spacing = b.options.plant == "flood_spaced" ? 40 * fs_per_us : 0;
  std::vector<size_t> frames;
  for (int i = 0; i < count; i++) {
    Command command = i % 2 == 0 ? command_of(b, opcode::read, reg::lane_counter(0, 0), 364)
                                 : command_of(b, opcode::write, reg::seed(3, i / 2), 1, {0xf1000000u + uint32_t(i)});
    frames.push_back(b.host->send(command, Expect::EITHER, Fault::NONE, std::nullopt, b.now() + i * spacing));
    b.host->frame(frames.back()).status = 0;
  }
  note("%d commands sent back to back, alternating 364-word READs and seed WRITEs", count);
  for (size_t number : frames) co_await b.host->wait(number);
  int answered = 0, dropped = 0;
  for (size_t number : frames) (b.host->frame(number).response.arrived ? answered : dropped)++;
  const HostPort::Sent &last = b.host->frame(frames.back());
  note("%d answered and %d dropped, the burst on the wire from %s to %s", answered, dropped,
       time_text(b.host->frame(frames[0]).start).c_str(), time_text(last.end).c_str());
  if (dropped == 0) fail("no command of the burst was dropped, so the window was never passed");
  if (answered < 4) fail("only %d commands of the burst were answered, the window holds four", answered);

  // a seed changed exactly when its WRITE was answered
  Response seeds;
  co_await ask(b, command_of(b, opcode::read, reg::seed(3, 0), 32), 0, &seeds);
  for (int i = 1; i < count && seeds.data.size() == 32; i += 2) {
    bool taken = b.host->frame(frames[i]).response.arrived;
    uint32_t expected = taken ? 0xf1000000u + uint32_t(i) : scene_set(run, 3).seeds[i / 2];
    if (seeds.data[i / 2] != expected)
      fail("pending seed of head 3 channel %d reads 0x%08x, expected 0x%08x because its WRITE was %s", i / 2,
           seeds.data[i / 2], expected, taken ? "answered" : "dropped");
  }
  co_await wind_down(b, run);
  if (!failed()) co_await check_rx_counters(b, "after the flood");
}

// DR-17: COMMIT commands to an unplugged head, a live head, an armed head
// and a head that stops while armed. Every commit keeps the set in force,
// so only the answers and APPLIED_ROTATION are judged.
Task cmd_commit(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_long");

  // head 3 unplugged, head 0 silent from 100 us into rotation 3
  Femto silent = rotation_start(run, 0, 3) + 100 * fs_per_us;
  std::vector<pg::SceneEvent> kept;
  for (const pg::SceneEvent &event : run.events)
    if (event.head != 3 && !(event.head == 0 && Femto(event.time_ps) * 1000 >= silent)) kept.push_back(event);
  run.events.swap(kept);
  run.header.head[3].present = false;
  note("scene edit: head 3 unplugged, head 0 silent from %s", time_text(silent).c_str());
  RotationLog log;
  log_rotations(b, &log);
  co_await configure(b, run);
  play(b, run);
  auto at = [&b](Femto time) { return b.until([&b, time] { return b.now() >= time; }); };

  // unplugged head: applies at once, status 0x01
  co_await at(run.start + rotation_start(run, 1, 1) + 100 * fs_per_us);
  Response response;
  co_await ask(b, command_of(b, opcode::commit, 3), 0x01, &response);
  uint32_t status = co_await b.read(reg::head_block(3) + reg::commit_status);
  uint32_t applied = co_await b.read(reg::head_block(3) + reg::applied_rotation);
  note("COMMIT of unplugged head 3: status 0x%02x, COMMIT_STATUS %u, APPLIED_ROTATION 0x%08x", response.status,
       status, applied);
  if ((status & 3) != 2 || applied != 0xffffffffu)
    fail("unplugged head 3 reads COMMIT_STATUS %u and APPLIED_ROTATION 0x%08x after its COMMIT", status, applied);

  // The seed copy of a commit holds the head's words, as in the live commit
  // tests, so the checks learn of each commit to a live head.
  auto applied_at = [&b, &run, &log](int head, uint64_t accepted, uint32_t rotation) {
    const RotationLog::Entry *token = log.first_after(head, accepted);
    Femto taken = token ? core_cycle_time(token->cycle) : b.now();
    Femto copies = 4 * 33 * 20 * fs_per_ns;
    b.front->allow_held(head, taken - copies - word_latency_bound, taken + copies);
    b.front->commit_applied(head, rotation);
    b.gate->commit_applied(head, scene_set(run, head), rotation);
  };

  // live head: answered at its next ROTATION token, with two PINGs behind it
  b.gate->hold(2, true);
  b.front->commit_live(2, scene_set(run, 2));
  size_t commit = b.host->send(command_of(b, opcode::commit, 2));
  b.host->frame(commit).status = 0;
  size_t ping1 = b.host->send(command_of(b, opcode::ping));
  size_t ping2 = b.host->send(command_of(b, opcode::ping));
  response = co_await b.host->wait(commit);
  uint64_t accepted = b.register_write_cycle[uint16_t(reg::head_block(2) + reg::commit)];
  const RotationLog::Entry *first = log.first_after(2, accepted);
  const RotationLog::Entry *last = log.last_before(2, accepted);
  if (!response.arrived || !first) {
    fail("the COMMIT of live head 2 was not answered after a ROTATION token of the head");
  } else {
    note("COMMIT of live head 2 accepted in core cycle %llu, answered with rotation %u, the first ROTATION token "
         "after it was rotation %u, %s later", (unsigned long long)accepted, response.rotation, first->rotation,
         time_text(core_cycle_time(first->cycle) - core_cycle_time(accepted)).c_str());
    if (first->cycle - accepted < 20 || (last && accepted - last->cycle < 20))
      fail("the COMMIT of head 2 was accepted within 20 cycles of a ROTATION token, so its rotation is not decided");
    if (response.rotation != first->rotation)
      fail("the COMMIT of head 2 answered rotation %u, the first ROTATION token after it was %u", response.rotation,
           first->rotation);
    if (response.start < core_cycle_time(first->cycle))
      fail("the COMMIT of head 2 was answered before the ROTATION token that applied it");
    applied_at(2, accepted, response.rotation);
  }
  co_await b.host->wait(ping1);
  co_await b.host->wait(ping2);
  applied = co_await b.read(reg::head_block(2) + reg::applied_rotation);
  if (response.arrived && applied != response.rotation)
    fail("APPLIED_ROTATION of head 2 reads %u, the COMMIT answered %u", applied, response.rotation);

  // armed head: busy, with no rotation
  co_await at(run.start + rotation_start(run, 1, 2) + 100 * fs_per_us);
  b.gate->hold(1, true);
  b.front->commit_live(1, scene_set(run, 1));
  co_await b.debug_write(reg::head_block(1) + reg::commit, 1);
  accepted = b.bus_accepted;
  status = co_await b.debug_read(reg::head_block(1) + reg::commit_status);
  if (!(status & 1)) fail("head 1 is not armed after a COMMIT write through the debug port (status %u)", status);
  co_await ask(b, command_of(b, opcode::commit, 1), 0x02, &response);
  note("COMMIT of armed head 1: status 0x%02x, rotation 0x%08x", response.status, response.rotation);

  // head that goes silent while armed: the decoder stops waiting, status 0x01
  co_await at(run.start + silent - 15 * fs_per_us);
  if (!b.front->live(0)) fail("head 0 was not live 15 us before it went silent");
  size_t silenced = b.host->send(command_of(b, opcode::commit, 0));
  b.host->frame(silenced).status = 0x01;
  b.host->frame(silenced).timeout = 15 * fs_per_us + loss_flag_bound + 20 * fs_per_us;
  response = co_await b.host->wait(silenced);
  if (response.arrived) {
    note("COMMIT of head 0, silent from %s, answered 0x%02x on the wire %s after its last word",
         time_text(run.start + silent).c_str(), response.status, time_text(response.start - run.start - silent).c_str());
    if (response.start > run.start + silent + loss_flag_bound + 20 * fs_per_us)
      fail("the COMMIT of head 0 was answered %s after its words stopped, over the 10 us loss bound and 20 us",
           time_text(response.start - run.start - silent).c_str());
  }

  // the debug port's commit of head 1 takes effect at its next rotation
  for (Femto give_up = b.now() + 2 * fs_per_ms; b.now() < give_up;) {
    status = co_await b.read(reg::head_block(1) + reg::commit_status);
    if (!(status & 1)) break;
    co_await b.cycles(100);
  }
  applied = co_await b.read(reg::head_block(1) + reg::applied_rotation);
  applied_at(1, accepted, applied);
  note("the debug port's commit of head 1 took effect at rotation %u", applied);
  co_await wind_down(b, run);
  b.on_token = nullptr;
  if (!failed()) co_await check_rx_counters(b, "after the commits");
}

// Trace capture at the top level, by command

// A pixel of the scene with a return that the model, fed by the ideal front
// end, rejects by a neighbor after an earlier accepted return of the pixel.
std::optional<uint32_t> reject_pixel(const Run &run) {
  pg::FrontEndModel front(run.header);
  pg::GateModel gate(run.header.bins);
  gate.keep_decisions(true);
  for (int head = 0; head < 4; head++) {
    if (!run.header.head[head].present) continue;
    front.set_parameters(head, run.header.head[head].set);
    gate.commit_at_once(head, run.header.head[head].set);
  }
  uint64_t end = 0;
  pg::LaneToken token;
  for (const pg::SceneEvent &event : run.events) {
    end = std::max<uint64_t>(end, event.kind == pg::EventKind::WORD ? pg::word_end_ps(run.header, event) : event.time_ps);
    front.feed(event);
    while (front.pop(token)) gate.push(token);
  }
  front.finish(end);
  while (front.pop(token)) gate.push(token);
  gate.finish();

  struct Count {
    unsigned returns = 0;
    unsigned accepted = 0;
    unsigned rejected_later = 0;
  };
  std::map<uint32_t, Count> pixels;
  for (int lane = 0; lane < 8; lane++)
    for (const pg::ShotDecision &shot : gate.decisions(lane))
      for (const pg::ReturnDecision &decision : shot.returns) {
        Count &count = pixels[trace::position(shot.head, shot.channel, shot.bin)];
        count.returns++;
        if (decision.cause == pg::Cause::ACCEPTED) count.accepted++;
        else if (count.accepted && decision.cause == pg::Cause::NEIGHBOR) count.rejected_later++;
      }
  std::optional<uint32_t> best;
  unsigned most = 0;
  for (const auto &[where, count] : pixels)
    if (count.accepted && count.rejected_later && count.returns > most) {
      most = count.returns;
      best = where;
    }
  return best;
}

// (a) A trigger on one pixel's rejected return, with the capture filtered
// to that pixel, its lane and its head.
Task trace_pixel_trigger(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "short_crosstalk");
  std::optional<uint32_t> picked = reject_pixel(run);
  if (!picked) {
    fail("the scene has no pixel with a neighbor reject after an accepted return");
    co_return;
  }
  uint32_t where = *picked;
  unsigned head = where >> 16, channel = (where >> 11) & 31, bin = where & 0x7ff;
  int lane = pg::lane_of(head, channel);
  note("tracing head %u channel %u bin %u (lane %d)", head, channel, bin, lane);
  co_await configure(b, run);
  b.gate->model->keep_decisions(true);
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);
  TraceState before;
  co_await trace_state(b, &before);

  // verdicts, tokens and SRAM accesses of one pixel and the head's losses
  // and rejoins, triggered by the pixel's first rejected verdict
  reference.head_link_gathered = true;
  trace::Settings settings;
  settings.classes = 1u << trace::ACCEPTED | 1u << trace::REJECTED | 1u << trace::TOKEN | 1u << trace::HEAD_LINK |
                     1u << trace::SRAM;
  settings.select = 1u << lane | 1u << (8 + head);
  settings.first = settings.last = where;
  settings.match = true;
  settings.match_value = uint64_t(trace::REJECTED) << 60 | uint64_t(where) << 40;
  settings.match_mask = uint64_t(0xf) << 60 | ((uint64_t(1) << 18) - 1) << 40;
  co_await trace_setup(b, settings);
  uint64_t armed = 0;
  co_await trace_control(b, reference, 1, &armed);
  TraceState state;
  co_await trace_state(b, &state);
  if (state.decoded().state != trace::armed || state.decoded().number != before.decoded().number + 1 ||
      state.trigger_index != 0xffffffffu)
    fail("after the arm the capture reads %s, the one before %s", state.text().c_str(), before.text().c_str());

  play(b, run);
  co_await wind_down(b, run);
  if (failed()) co_return;

  // stop long after the scene, and read the whole capture
  co_await trace_state(b, &state);
  note("before the stop: %s", state.text().c_str());
  if (state.decoded().state != trace::triggered)
    fail("the capture did not trigger on the pixel's rejected return: %s", state.text().c_str());
  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  co_await trace_state(b, &state);
  note("after the stop: %s", state.text().c_str());
  trace::Status status = state.decoded();
  if (status.state != trace::done || !status.triggered || !status.stopped || status.lost || state.lost ||
      state.entries != state.written || state.entries == 0 || state.trigger_index >= state.entries)
    fail("the stopped capture reads %s", state.text().c_str());
  if (failed()) co_return;
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;
  std::vector<size_t> verdicts;
  for (size_t k = 0; k < entries.size(); k++)
    if (entries[k].type == trace::ACCEPTED || entries[k].type == trace::REJECTED) verdicts.push_back(k);

  // each visit in stamp order: SHOT token, SRAM read, verdicts, SRAM write
  std::vector<const trace::Entry *> shots, reads, writes, returns;
  for (const trace::Entry &entry : entries) {
    if (entry.type == trace::TOKEN && entry.field(57, 56) == 1) shots.push_back(&entry);
    if (entry.type == trace::TOKEN && entry.field(57, 56) == 2) returns.push_back(&entry);
    if (entry.type == trace::SRAM) (entry.field(54, 54) ? writes : reads).push_back(&entry);
  }
  if (shots.empty() || shots.size() != reads.size() || shots.size() != writes.size()) {
    fail("the capture holds %zu SHOT tokens, %zu SRAM reads and %zu SRAM writes of the pixel", shots.size(),
         reads.size(), writes.size());
    co_return;
  }
  for (size_t visit = 0; visit < shots.size(); visit++) {
    uint32_t next_shot = visit + 1 < shots.size() ? shots[visit + 1]->stamp : ~0u;
    if (!(shots[visit]->stamp < reads[visit]->stamp && reads[visit]->stamp < writes[visit]->stamp))
      fail("visit %zu of the pixel: SHOT stamped %u, SRAM read %u, SRAM write %u", visit, shots[visit]->stamp,
           reads[visit]->stamp, writes[visit]->stamp);
    for (const trace::Entry *echo : returns) {
      if (echo->stamp < shots[visit]->stamp || echo->stamp >= next_shot) continue;
      const trace::Entry *verdict = nullptr;
      for (size_t k : verdicts)
        if (entries[k].field(22, 0) == (echo->stamp & 0x7fffff) && entries[k].field(39, 38) == echo->field(34, 33))
          verdict = &entries[k];
      if (!verdict) {
        fail("the capture holds no verdict of the RETURN token %s", echo->text().c_str());
        co_return;
      }
      if (!(verdict->stamp > reads[visit]->stamp && verdict->stamp < writes[visit]->stamp &&
            verdict->stamp >= echo->stamp + 6 && verdict->stamp - echo->stamp <= 84 * 50))
        fail("visit %zu: the verdict stamped %u of the RETURN stamped %u is not between the SRAM read at %u and "
             "the write at %u, or not within the lane's 84 us of its RETURN",
             visit, verdict->stamp, echo->stamp, reads[visit]->stamp, writes[visit]->stamp);
    }
  }
  trace::CaptureRules rules;
  rules.arm_cycle = armed;
  rules.complete = true;
  rules.stop_cycle = stopped;
  trace::Match match;
  if (!trace_match(reference, entries, settings, rules, match)) co_return;
  check_token_delay(match);

  // every verdict at the lane ports against the model
  uint64_t compared = 0;
  if (!trace::check_verdict_port(reference, *b.gate->model, compared)) co_return;
  note("%llu verdicts at the lane ports match the model's decisions", (unsigned long long)compared);

  // the pixel's verdicts in the capture against the model's, in order
  std::vector<uint64_t> want;
  for (const pg::ShotDecision &shot : b.gate->model->decisions(lane))
    if (shot.head == head && shot.channel == channel && shot.bin == bin)
      for (const pg::ReturnDecision &decision : shot.returns) want.push_back(trace::model_verdict(shot, decision));
  if (b.options.plant == "trace_model_cause" && !want.empty()) {
    note("plant: the cause of the model's first verdict of the pixel changed");
    want[0] ^= uint64_t(1) << 35;
  }
  for (size_t i = 0; i < std::min(want.size(), verdicts.size()); i++) {
    const trace::Entry &entry = entries[verdicts[i]];
    if (trace::without_interferer(entry.payload & ((uint64_t(1) << 56) - 1)) != want[i]) {
      trace::Entry wanted = entry;
      wanted.payload = uint64_t(head) << 56 | want[i];
      wanted.type = ((want[i] >> 35) & 7) <= 1 ? trace::ACCEPTED : trace::REJECTED;
      fail("verdict %zu of the pixel, entry %zu, reads %s, the model decides %s", i, verdicts[i],
           entry.text().c_str(), wanted.text().c_str());
      co_return;
    }
  }
  if (want.size() != verdicts.size()) {
    fail("the capture holds %zu verdicts of the pixel, the model decided %zu", verdicts.size(), want.size());
    co_return;
  }
  for (size_t k : verdicts) note("entry %zu: %s", k, entries[k].text().c_str());

  // the trigger entry is the pixel's first rejected verdict
  size_t first_reject = entries.size();
  for (size_t k : verdicts)
    if (entries[k].type == trace::REJECTED) {
      first_reject = k;
      break;
    }
  for (size_t k = 0; k < entries.size(); k++)
    if (entries[k].trigger != (k == first_reject)) {
      fail("entry %zu %s the trigger bit, the pixel's first rejected verdict is entry %zu: %s", k,
           entries[k].trigger ? "carries" : "lacks", first_reject, entries[k].text().c_str());
      co_return;
    }
  if (state.trigger_index != first_reject)
    fail("TRACE_TRIGGER_INDEX reads %u, the trigger entry is entry %zu", state.trigger_index, first_reject);

  note("the pixel: %zu visits, %zu verdicts matching the model, trigger entry %zu of %zu", shots.size(),
       verdicts.size(), first_reject, entries.size());
}

// Tokens of the capture's filters in the order the unit takes them, from
// the core cycle after an arm.
std::vector<size_t> tokens_after(const trace::Reference &reference, const trace::Settings &settings, uint64_t arm) {
  std::vector<size_t> list;
  for (size_t i = 0; i < reference.events.size(); i++) {
    const trace::Event &event = reference.events[i];
    if (event.source == trace::source_token && event.cycle > arm && reference.passes(event, settings))
      list.push_back(i);
  }
  return list;
}

long index_in(const std::vector<size_t> &list, long event) {
  auto found = std::find(list.begin(), list.end(), size_t(event));
  return found == list.end() ? -1 : long(found - list.begin());
}

// Check where the trigger entry and the kept entries lie: the pre-trigger
// depth is the smallest of TRACE_PRE, the entries written before the
// trigger and 4,095 minus TRACE_POST, and TRACE_POST entries follow.
bool check_depths(const char *name, const TraceState &state, const trace::Settings &settings) {
  uint32_t before = state.written - settings.post - 1;
  uint32_t pre = std::min({settings.pre, before, 4095 - settings.post});
  note("capture %s: %s; %u entries written before the trigger, so %u pre-trigger entries", name,
       state.text().c_str(), before, pre);
  if (state.trigger_index != pre || state.entries != pre + 1 + settings.post) {
    fail("capture %s keeps %u entries with the trigger at %u, the depths %u and %u give %u and %u", name,
         state.entries, state.trigger_index, settings.pre, settings.post, pre + 1 + settings.post, pre);
    return false;
  }
  return true;
}

void check_trigger_bit(const char *name, uint32_t pre, const std::vector<trace::Entry> &entries) {
  for (size_t k = 0; k < entries.size(); k++)
    if (entries[k].trigger != (k == pre)) {
      fail("capture %s: entry %zu %s the trigger bit: %s", name, k, entries[k].trigger ? "carries" : "lacks",
           entries[k].text().c_str());
      return;
    }
}

// (b) Depths, triggers, arm and stop, and the status registers, on the
// tokens of a scene, which reach the unit at most one a cycle, so only the
// mark of a trigger write can cost one of them. The full version adds a
// capture that fills the buffer and one that wraps it.
Task trace_depth(Bench &b, bool full) {
  if (!need_commands(b)) co_return;
  Run run = load(b, full ? "tb_full_rate" : "short_clean");
  co_await configure(b, run);
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);
  if (failed()) co_return;

  // a stop or a trigger write while done does nothing
  TraceState state, after;
  co_await trace_state(b, &state);
  uint64_t ignored = 0;
  bool rearm = b.options.plant == "trace_stop_done";
  if (rearm) note("plant: an arm written in place of the stop to a done capture");
  co_await trace_control(b, reference, rearm ? 1 : 2, &ignored);
  co_await trace_control(b, reference, 4, &ignored);
  co_await trace_state(b, &after);
  if (after.status != state.status || after.entries != 1 || after.written != 1)
    fail("a stop and a trigger written to a done capture changed it from %s to %s", state.text().c_str(),
         after.text().c_str());

  // values outside a register's range are ignored
  co_await write_words(b, reg::trace_pre, {300, 400});
  co_await write_words(b, reg::trace_pre, {4096, 5000});
  co_await b.write(reg::trace_pixel_first, trace::position(1, 2, 1800));
  co_await b.write(reg::trace_pixel_last, 1u << 18 | trace::position(1, 2, 3));
  uint32_t pre = co_await b.read(reg::trace_pre);
  uint32_t post = co_await b.read(reg::trace_post);
  uint32_t first = co_await b.read(reg::trace_pixel_first);
  uint32_t last = co_await b.read(reg::trace_pixel_last);
  if (pre != 300 || post != 400 || first != 0 || last != 0x3ff07)
    fail("after writes out of range TRACE_PRE, TRACE_POST and the pixel range read %u, %u, 0x%05x and 0x%05x, "
         "expected 300, 400, 0 and 0x3ff07",
         pre, post, first, last);

  play(b, run);
  co_await b.until([&b, &run] { return b.now() >= run.start + 60 * fs_per_us; });

  // A: the pre-trigger depth limited by TRACE_PRE, a trigger write
  trace::Settings tokens;
  tokens.classes = 1u << trace::TOKEN;
  tokens.pre = 100;
  tokens.post = 50;
  co_await trace_setup(b, tokens);
  uint64_t armed = 0, marked = 0;
  co_await trace_control(b, reference, 1, &armed);
  uint64_t counted = reference.tokens;
  co_await b.until([&] { return reference.tokens >= counted + 300 || b.now() > run.end; });
  co_await trace_state(b, &state);
  note("capture A armed: %s", state.text().c_str());
  if (state.decoded().state != trace::armed || state.entries > state.written || state.written - state.entries > 8 ||
      state.trigger_index != 0xffffffffu)
    fail("an armed capture with fewer than 4,096 entries written reads %s", state.text().c_str());

  // a running capture cannot be read
  Response busy;
  co_await ask(b, command_of(b, opcode::trace_read, 0, 4), 0x02, &busy);
  if (trace::status_of(busy.rotation).state != trace::armed)
    fail("a TRACE_READ answered busy reports TRACE_STATUS %s", trace::status_text(busy.rotation).c_str());
  uint32_t window = co_await b.read(reg::trace_window + 1);
  if (window) fail("the read window reads 0x%08x while a capture is armed", window);

  co_await trace_control(b, reference, 4, &marked);
  reference.mark(marked);
  co_await trace_wait_done(b, &state, 200 * fs_per_us);
  if (!check_depths("A", state, tokens)) co_return;
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;
  check_trigger_bit("A", state.trigger_index, entries);
  trace::CaptureRules rules;
  rules.arm_cycle = armed;
  trace::Match match;
  if (!trace_match(reference, entries, tokens, rules, match)) co_return;
  check_token_delay(match);
  if (entries[tokens.pre].type != trace::MARK)
    fail("the trigger entry of capture A is %s, not the mark", entries[tokens.pre].text().c_str());

  // The mark takes the merge while the token slot is full, so a token in the
  // cycle after the write, behind one in the write's own cycle, is lost.
  uint64_t merged = marked;
  if (b.options.plant == "trace_mark_cycle") {
    note("plant: the mark given to the merge one cycle after the write");
    merged++;
  }
  std::vector<size_t> lost = trace::tokens_lost_to_mark(reference, tokens, armed, merged);
  for (size_t i : lost)
    note("capture A: the mark takes the merge from the token at the port in core cycle %llu, as the trace page "
         "gives: %s",
         (unsigned long long)reference.events[i].cycle, reference.events[i].entry.text().c_str());
  if (state.lost != lost.size() || match.missing != lost.size() || match.marked != lost.size())
    fail("capture A of tokens alone lost %u events and passed over %llu with %llu loss bits, where the mark costs %zu: "
         "%s",
         state.lost, (unsigned long long)match.missing, (unsigned long long)match.marked, lost.size(),
         state.text().c_str());
  for (size_t i : lost)
    if (std::find(match.event_of.begin(), match.event_of.end(), long(i)) != match.event_of.end())
      fail("capture A holds the token that the mark costs: %s", reference.events[i].entry.text().c_str());

  // B: armed twice, the pre-trigger depth limited by the entries written,
  // a trigger on a SHOT token of head 2 about 100 us ahead
  int traced_head = 2;
  pg::LinkWord target;
  Femto target_time = 0;
  for (const pg::SceneEvent &event : run.events) {
    Femto time = run.start + Femto(event.time_ps) * 1000;
    if (event.head != traced_head || !is_type(event, pg::WordType::SHOT) || time < b.now() + 100 * fs_per_us) continue;
    target = pg::unpack_word(event.word);
    if (target.channel != 0) continue;
    target_time = time;
    break;
  }
  if (!target_time) {
    fail("the scene has no SHOT of head %d channel 0 left to trigger on", traced_head);
    co_return;
  }
  trace::Settings shot_trigger;
  shot_trigger.classes = 1u << trace::TOKEN;
  shot_trigger.select = 0xff | 1u << (8 + traced_head);
  shot_trigger.pre = 3000;
  shot_trigger.post = 200;
  shot_trigger.match = true;
  shot_trigger.match_value = uint64_t(trace::TOKEN) << 60 | uint64_t(1) << 56 | uint64_t(traced_head) << 54 |
                             uint64_t(target.bin) << 35 | target.shot;
  if (b.options.plant == "trace_wrong_shot") {
    note("plant: the trigger set on the SHOT after the one that the check expects");
    shot_trigger.match_value = uint64_t(trace::TOKEN) << 60 | uint64_t(1) << 56 | uint64_t(traced_head) << 54 |
                               uint64_t((target.bin + 1) % run.header.bins) << 35 | (target.shot + 1);
  }
  shot_trigger.match_mask = uint64_t(0xf) << 60 | uint64_t(3) << 56 | uint64_t(3) << 54 | uint64_t(0x1f) << 46 |
                            uint64_t(0x7ff) << 35 | 0xffffffffull;
  co_await trace_setup(b, shot_trigger);
  co_await b.until([&b, target_time] { return b.now() >= target_time - 60 * fs_per_us; });
  TraceState first_arm;
  co_await trace_control(b, reference, 1, &armed);
  co_await b.wait_time(5 * fs_per_us);
  if (b.options.plant == "trace_single_arm") note("plant: the second arm left out");
  else co_await trace_control(b, reference, 1, &armed);
  co_await trace_state(b, &first_arm);
  if (first_arm.decoded().number != state.decoded().number + 2)
    fail("two arms stepped the capture number from %u to %u", state.decoded().number, first_arm.decoded().number);
  co_await trace_wait_done(b, &state, 600 * fs_per_us);
  if (!check_depths("B", state, shot_trigger)) co_return;

  // The entry after the last kept one was written by capture A, so it
  // reads as zero only because it is beyond TRACE_ENTRIES.
  entries.clear();
  co_await trace_read(b, 0, state.entries + 1, &entries);
  if (failed()) co_return;
  if (!entries.back().zero()) fail("entry %u beyond TRACE_ENTRIES reads %s", state.entries, entries.back().text().c_str());
  entries.pop_back();
  check_trigger_bit("B", state.trigger_index, entries);
  rules = trace::CaptureRules{};
  rules.arm_cycle = armed;
  rules.complete = state.entries == state.written;
  if (!rules.complete) fail("capture B kept %u of %u entries written", state.entries, state.written);
  if (!trace_match(reference, entries, shot_trigger, rules, match)) co_return;
  std::vector<size_t> list = tokens_after(reference, shot_trigger, armed);
  long trigger_event = state.trigger_index < entries.size() ? match.event_of[state.trigger_index] : -1;
  if (trigger_event < 0 || index_in(list, trigger_event) != long(state.trigger_index) ||
      reference.events[size_t(trigger_event)].entry.field(31, 0) != target.shot)
    fail("capture B's trigger entry is not head %d's SHOT %u of channel 0 after %u of its tokens", traced_head,
         target.shot, state.trigger_index);

  // D: a stop before any trigger, which keeps the newest entries and in the
  // full version wraps the buffer. Its ends are read there, to leave the
  // scene's tokens to capture C.
  trace::Settings untriggered = tokens;
  co_await trace_setup(b, untriggered);
  co_await trace_control(b, reference, 1, &armed);
  uint64_t wanted = full ? 5000 : 200;
  counted = reference.tokens;
  co_await b.until([&] { return reference.tokens >= counted + wanted || b.now() > run.end; });
  if (reference.tokens < counted + wanted)
    fail("the scene ended before capture D had %llu tokens", (unsigned long long)wanted);
  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  co_await trace_state(b, &state);
  note("capture D stopped: %s", state.text().c_str());
  trace::Status status = state.decoded();
  if (status.state != trace::done || !status.stopped || status.triggered || state.trigger_index != 0xffffffffu ||
      state.entries != std::min<uint32_t>(state.written, 4096))
    fail("a capture stopped before a trigger reads %s", state.text().c_str());
  uint32_t head_part = full ? std::min<uint32_t>(121, state.entries) : state.entries;
  entries.clear();
  co_await trace_read(b, 0, head_part, &entries);
  if (failed()) co_return;
  if (b.options.plant == "trace_drop_last" && entries.size() > 20) {
    note("plant: the ten newest entries of capture D left out as read");
    entries.resize(entries.size() - 10);
  }
  rules = trace::CaptureRules{};
  rules.arm_cycle = armed;
  rules.complete = state.written <= 4096;
  rules.trigger_allowed = false;
  if (!full) rules.stop_cycle = stopped;
  if (!trace_match(reference, entries, untriggered, rules, match)) co_return;
  list = tokens_after(reference, untriggered, armed);
  long oldest = index_in(list, match.event_of[0]);
  if (oldest != long(state.written - state.entries))
    fail("capture D's oldest entry is token %ld after the arm, and %u of %u written are kept", oldest, state.entries,
         state.written);
  if (full) {
    std::vector<trace::Entry> newest;
    co_await trace_read(b, state.entries - 121, 121, &newest);
    if (failed()) co_return;
    rules.complete = false;
    rules.stop_cycle = stopped;
    if (!trace_match(reference, newest, untriggered, rules, match)) co_return;
    long newest_first = index_in(list, match.event_of[0]);
    if (newest_first != long(state.written - 121))
      fail("capture D's entry %u is token %ld after the arm, and %u were written", state.entries - 121, newest_first,
           state.written);
  }

  // a stop of a done capture does nothing
  co_await trace_control(b, reference, 2, &ignored);
  co_await trace_state(b, &after);
  if (after.status != state.status || after.entries != state.entries)
    fail("a second stop changed the capture from %s to %s", state.text().c_str(), after.text().c_str());

  // C: the pre-trigger depth limited by the post count, in a full buffer
  if (full) {
    trace::Settings whole = tokens;
    whole.pre = 4000;
    whole.post = 1000;
    co_await trace_setup(b, whole);
    co_await trace_control(b, reference, 1, &armed);
    counted = reference.tokens;
    co_await b.until([&] { return reference.tokens >= counted + 3300 || b.now() > run.end; });
    co_await trace_control(b, reference, 4, &marked);
    reference.mark(marked);
    co_await trace_wait_done(b, &state, 400 * fs_per_us);
    if (!check_depths("C", state, whole)) co_return;
    entries.clear();
    co_await trace_read(b, 0, state.entries, &entries);
    if (failed()) co_return;
    check_trigger_bit("C", state.trigger_index, entries);
    rules = trace::CaptureRules{};
    rules.arm_cycle = armed;
    if (!trace_match(reference, entries, whole, rules, match)) co_return;
    lost = trace::tokens_lost_to_mark(reference, whole, armed, marked);
    if (state.lost != lost.size() || match.missing != lost.size())
      fail("capture C of tokens alone lost %u events and passed over %llu, where the mark costs %zu: %s", state.lost,
           (unsigned long long)match.missing, lost.size(), state.text().c_str());
    list = tokens_after(reference, whole, armed);
    oldest = index_in(list, match.event_of[0]);
    long expected = long(state.written - 1 - whole.post - 3095);
    if (oldest != expected)
      fail("capture C's oldest entry is token %ld after the arm, %u entries were written before the trigger, so it "
           "must be token %ld",
           oldest, state.written - 1 - whole.post, expected);
  }
  co_await wind_down(b, run);
}

// Read a whole capture while the scene plays and report the time it took.
Task trace_read_all(Bench &b, const TraceState &state, std::vector<trace::Entry> *entries, Femto *took) {
  Femto started = b.now();
  uint32_t status = 0;
  co_await trace_read(b, 0, state.entries, entries, &status);
  *took = b.now() - started;
  if (!failed() && status != state.status)
    fail("TRACE_READ reports TRACE_STATUS %s, the capture reads %s", trace::status_text(status).c_str(),
         state.text().c_str());
  note("%zu entries read with %u TRACE_READ commands in %s", entries->size(), (state.entries + 120) / 121,
       time_text(*took).c_str());
}

// (c) and (d) A capture of every class at the full rate. The loss version
// reads it after the scene and judges the loss marks, the read-out version
// reads it while the points flow.
Task trace_full_rate(Bench &b, bool during_traffic) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_full_rate");
  co_await configure(b, run);
  b.gate->model->keep_decisions(true);
  trace::Reference reference(b);
  reference.head_link_gathered = true;
  co_await trace_calibrate(b, reference);
  trace::Settings every;
  co_await trace_setup(b, every);

  // point latency during the read-out and outside it
  bool reading = false;
  Femto latency_during = 0, latency_outside = 0;
  uint64_t points_during = 0;
  b.on_point = [&b, &reading, &latency_during, &latency_outside, &points_during](const pg::Point &point, Femto time) {
    Femto arrival = b.front->stamp_time(point.stamp);
    Femto latency = time > arrival ? time - arrival : 0;
    Femto &longest = reading ? latency_during : latency_outside;
    longest = std::max(longest, latency);
    if (reading) points_during++;
  };
  play(b, run);
  Femto arm_at = run.start + 200 * fs_per_us;
  co_await b.until([&b, arm_at] { return b.now() >= arm_at; });
  uint64_t armed = 0, marked = 0;
  co_await trace_control(b, reference, 1, &armed);
  co_await b.wait_time(150 * fs_per_us);
  co_await trace_control(b, reference, 4, &marked);
  reference.mark(marked);
  TraceState state;
  co_await trace_wait_done(b, &state, 400 * fs_per_us);
  if (failed()) co_return;
  note("capture done at %s: %s", time_text(b.now()).c_str(), state.text().c_str());
  if (state.entries != 4096 || state.trigger_index != 2048)
    fail("a capture at the reset depths that filled the buffer keeps %u entries with the trigger at %u",
         state.entries, state.trigger_index);

  // the read-out while the points flow, or after the scene
  std::vector<trace::Entry> entries;
  Femto took = 0;
  if (during_traffic) {
    if (b.now() + 900 * fs_per_us > run.end) fail("too little of the scene is left for the read-out");
    reading = true;
    uint64_t datagrams = b.ethernet->datagrams;
    co_await trace_read_all(b, state, &entries, &took);
    reading = false;
    double rate = took ? double(points_during) / (double(took) / double(fs_per_ms) * 1e-3) : 0.0;
    note("during the read-out %llu point datagrams and %llu points left, %.3f M points/s, the longest point "
         "latency %s",
         (unsigned long long)(b.ethernet->datagrams - datagrams), (unsigned long long)points_during, rate / 1e6,
         time_text(latency_during).c_str());
    if (points_during == 0) fail("no point left while the capture was read");
    if (latency_during >= point_latency_bound) fail("a point waited %s during the read-out", time_text(latency_during).c_str());

    // a sample of the window by READ, which must give the same words
    for (uint32_t entry : {0u, 1u, 2047u, 2048u, 4095u}) {
      Response words;
      co_await ask(b, command_of(b, opcode::read, reg::trace_window + 4 * entry, 4), 0, &words);
      if (words.data.size() != 4 || entry >= entries.size()) continue;
      if (b.options.plant == "trace_window_word" && entry == 2047) {
        note("plant: bit 0 of word 2 of entry 2047 flipped as READ gives it");
        words.data[2] ^= 1;
      }
      trace::Entry read = trace::entry_of(words.data[0], words.data[1], words.data[2]);
      if (read.low_bits() != entries[entry].low_bits() || read.stamp != entries[entry].stamp || words.data[3])
        fail("entry %u reads %s and word 3 0x%08x by READ, %s by TRACE_READ", entry, read.text().c_str(),
             words.data[3], entries[entry].text().c_str());
    }
  }
  co_await wind_down(b, run);
  b.on_point = nullptr;
  if (failed()) co_return;
  if (!during_traffic) co_await trace_read_all(b, state, &entries, &took);

  // The points keep every other frame during a read-out, so a point waits
  // at most for one response frame (12.3 us) more than it would without.
  if (during_traffic) {
    if (b.options.plant == "trace_readout_latency") {
      note("plant: 13 us added to the longest point latency during the read-out");
      latency_during += 13 * fs_per_us;
    }
    note("longest point latency %s during the read-out and %s outside it", time_text(latency_during).c_str(),
         time_text(latency_outside).c_str());
    if (latency_during > latency_outside + 12300 * fs_per_ns)
      fail("a point waited %s during the read-out, more than one response frame beyond the %s outside it",
           time_text(latency_during).c_str(), time_text(latency_outside).c_str());
  }
  if (failed()) co_return;

  uint64_t compared = 0;
  if (!trace::check_verdict_port(reference, *b.gate->model, compared)) co_return;
  note("%llu verdicts at the lane ports match the model's decisions", (unsigned long long)compared);
  trace::CaptureRules rules;
  rules.arm_cycle = armed;
  trace::Match match;
  if (!trace_match(reference, entries, every, rules, match)) co_return;
  if (entries[2048].type != trace::MARK) fail("the trigger entry is %s, not the mark", entries[2048].text().c_str());
  check_token_delay(match);
  uint64_t datagrams = 0;
  if (!trace::check_datagram_counts(reference, entries, datagrams)) co_return;
  note("%llu datagram entries carry the point counts of their datagrams on the wire", (unsigned long long)datagrams);

  // the loss marks against the count
  if (!during_traffic) {
    trace::Status status = state.decoded();
    note("TRACE_LOST reads %u, %llu events missing between kept entries and %llu entries marked", state.lost,
         (unsigned long long)match.missing, (unsigned long long)match.marked);
    if (state.lost == 0 || match.marked == 0)
      fail("no event was lost at the full rate with every class enabled, so the loss marks were not tried");
    if (status.lost != (state.lost != 0)) fail("TRACE_STATUS bit 3 does not follow TRACE_LOST: %s", state.text().c_str());
    if (match.missing > state.lost)
      fail("%llu events are missing between kept entries, more than the %u of TRACE_LOST",
           (unsigned long long)match.missing, state.lost);
    std::string line;
    for (int source = 0; source < trace::sources; source++) line += " " + std::to_string(match.per_source[source]);
    note("entries per slot, lanes 0 to 7, tokens, head link, SRAM, resets, datagrams, marks:%s", line.c_str());
  }
}

// (e) A capture across an SRAM reset in mid-traffic, which goes on, and a
// capture across a core reset, which returns the unit to its reset state.
Task trace_reset(Bench &b) {
  if (!need_commands(b)) co_return;
  Run run = load(b, "tb_long");
  co_await configure(b, run);
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);

  // verdicts, tokens and SRAM accesses of one pixel of head 0 that has
  // returns in every rotation, and the control events
  std::map<uint32_t, unsigned> shots_with_returns;
  unsigned rotations = 0;
  for (const pg::SceneEvent &event : run.events) {
    if (event.head != 0) continue;
    if (is_type(event, pg::WordType::ROTATION)) rotations++;
    if (!is_type(event, pg::WordType::SHOT)) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    if (fields.count && fields.bin >= 2) shots_with_returns[trace::position(0, fields.channel, fields.bin)]++;
  }
  uint32_t where = 0;
  for (const auto &[pixel, count] : shots_with_returns)
    if (count == rotations) {
      where = pixel;
      break;
    }
  if (!where) {
    fail("head 0 has no pixel with returns in each of its %u rotations", rotations);
    co_return;
  }
  note("tracing head 0 channel %u bin %u", (where >> 11) & 31, where & 0x7ff);
  trace::Settings settings;
  settings.classes = 1u << trace::ACCEPTED | 1u << trace::REJECTED | 1u << trace::TOKEN | 1u << trace::SRAM |
                     1u << trace::CONTROL;
  settings.select = 0x1ff;
  settings.first = settings.last = where;
  co_await trace_setup(b, settings);
  uint64_t armed = 0;
  co_await trace_control(b, reference, 1, &armed);
  play(b, run);
  Femto when = run.start + run.header.head[0].start_ps * 1000 + rotation_time(run) + 30 * fs_per_us;
  co_await b.until([&b, when] { return b.now() >= when; });

  // SRAM reset by command, as in dr1_reset_sram
  note("resetting the SRAM domain by a RESET command");
  Command reset = command_of(b, opcode::reset, 1u << SRAM);
  size_t frame = b.host->send(reset);
  b.host->frame(frame).status = 0;
  co_await b.until([&b, frame] { return b.host->frame(frame).end != 0; });
  Femto asserted = b.host->frame(frame).end;
  b.gate->compare_history = false;
  b.gate->tolerate(asserted - 200 * fs_per_us, asserted + 12 * fs_per_ms);
  co_await b.until([&b] { return !b.domain_released(SRAM); });
  co_await b.until([&b] { return b.domain_released(SRAM); });
  co_await b.host->wait(frame);
  co_await b.until([&b] { return b.port_ready(0); });
  note("history clear after the SRAM reset done");
  co_await wind_down(b, run, false);
  if (failed()) co_return;

  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  TraceState state;
  co_await trace_state(b, &state);
  note("capture across the SRAM reset: %s", state.text().c_str());
  if (state.decoded().state != trace::done || state.lost || state.entries != state.written)
    fail("the capture across the SRAM reset reads %s", state.text().c_str());
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;
  trace::CaptureRules rules;
  rules.arm_cycle = armed;
  rules.complete = true;
  rules.stop_cycle = stopped;
  rules.trigger_allowed = false;
  trace::Match match;
  if (!trace_match(reference, entries, settings, rules, match)) co_return;

  // the request, the clear start and the clear done, in that order
  int request = -1, start = -1, end = -1, accesses_before = 0, accesses_during = 0;
  for (size_t k = 0; k < entries.size(); k++) {
    const trace::Entry &entry = entries[k];
    if (entry.type == trace::CONTROL) {
      unsigned kind = unsigned(entry.field(57, 56));
      if (kind == 2 && entry.field(55, 48) == 1u << SRAM && request < 0) request = int(k);
      else if (kind == 0 && request >= 0 && start < 0) start = int(k);
      else if (kind == 1 && start >= 0 && end < 0) end = int(k);
      else fail("unexpected control entry %zu: %s", k, entry.text().c_str());
    } else if (entry.type == trace::SRAM) {
      if (request < 0) accesses_before++;
      else if (end < 0) accesses_during++;
    }
  }
  if (request < 0 || start < 0 || end < 0) {
    fail("the capture holds no SRAM reset request, clear start and clear done in order");
    co_return;
  }
  double clear_ms = double(entries[size_t(end)].stamp - entries[size_t(start)].stamp) * 20e-6;
  note("SRAM reset request at entry %d, clear start %d, clear done %d after %.3f ms, %d accesses of the pixel "
       "before the reset",
       request, start, end, clear_ms, accesses_before);
  if (accesses_before == 0) fail("the pixel had no SRAM access before the reset, so the capture saw no traffic");

  // A visit dropped for the closed history port has no SRAM access and
  // gives a verdict of cause 7 for each of its returns, and a visit that
  // reaches the SRAM gives each return a verdict of cause 0 to 6.
  std::vector<const trace::Entry *> shots;
  for (const trace::Entry &entry : entries)
    if (entry.type == trace::TOKEN && entry.field(57, 56) == 1) shots.push_back(&entry);
  unsigned dropped_visits = 0, dropped_verdicts = 0, kept_verdicts = 0;
  for (size_t visit = 0; visit < shots.size(); visit++) {
    uint32_t from = shots[visit]->stamp;
    uint32_t to = visit + 1 < shots.size() ? shots[visit + 1]->stamp : ~0u;
    bool accessed = false;
    std::vector<const trace::Entry *> echoes, verdicts;
    for (const trace::Entry &entry : entries) {
      if (entry.stamp < from || entry.stamp >= to) continue;
      if (entry.type == trace::SRAM) accessed = true;
      if (entry.type == trace::TOKEN && entry.field(57, 56) == 2) echoes.push_back(&entry);
      if (entry.type == trace::ACCEPTED || entry.type == trace::REJECTED) verdicts.push_back(&entry);
    }
    if (!accessed) dropped_visits++;
    for (const trace::Entry *echo : echoes) {
      const trace::Entry *verdict = nullptr;
      for (const trace::Entry *candidate : verdicts)
        if (candidate->field(22, 0) == (echo->stamp & 0x7fffff) && candidate->field(39, 38) == echo->field(34, 33))
          verdict = candidate;
      unsigned cause = verdict ? unsigned(verdict->field(37, 35)) : 8;
      if (!verdict || (cause == 7) == accessed || (cause == 7 && verdict->field(34, 23) != 0)) {
        fail("visit %zu of the pixel %s the SRAM, and its RETURN %s has %s%s", visit,
             accessed ? "reached" : "never reached", echo->text().c_str(), verdict ? "the verdict " : "no verdict",
             verdict ? verdict->text().c_str() : "");
        co_return;
      }
      (cause == 7 ? dropped_verdicts : kept_verdicts)++;
    }
    if (verdicts.size() != echoes.size())
      fail("visit %zu of the pixel has %zu RETURN tokens and %zu verdicts", visit, echoes.size(), verdicts.size());
  }
  note("%zu visits of the pixel, %u dropped with %u verdicts of cause 7, %u verdicts of other causes", shots.size(),
       dropped_visits, dropped_verdicts, kept_verdicts);
  if (dropped_verdicts == 0) fail("no return of a dropped visit was traced, so cause 7 was not seen");
  if (accesses_during) fail("%d SRAM accesses of the pixel were recorded during the clear", accesses_during);
  if (clear_ms < 7.8 || clear_ms > 8.0) fail("the clear took %.3f ms between its entries, not 7.86", clear_ms);

  // core reset with a capture running: marks and tokens, triggered and
  // waiting for its post-trigger entries
  trace::Settings changed;
  changed.classes = 1u << trace::TOKEN | 1u << trace::CONTROL;
  changed.select = 0x5a5;
  changed.first = trace::position(1, 0, 0);
  changed.last = trace::position(2, 31, 1799);
  changed.pre = 100;
  changed.post = 10;
  changed.match = true;
  changed.match_value = 0x0123456789abcdefull;
  changed.match_mask = 0xfedcba9876543210ull;
  co_await trace_setup(b, changed);
  uint64_t marked = 0;
  co_await trace_control(b, reference, 1, &armed);
  co_await trace_control(b, reference, 4, &marked);
  co_await trace_state(b, &state);
  note("capture before the core reset: %s", state.text().c_str());
  if (state.decoded().state != trace::triggered || state.entries != 1)
    fail("a capture triggered by a write that waits for 10 more entries reads %s", state.text().c_str());

  note("resetting the core domain by a RESET command");
  reset = command_of(b, opcode::reset, 1u << CORE);
  frame = b.host->send(reset);
  b.host->frame(frame).status = 0;
  b.host->frame(frame).count_response = false;
  co_await b.until([&b] { return !b.domain_released(CORE); });
  b.host->clear_counts(CORE);
  uint32_t first_status = co_await b.debug_read(reg::trace_status);
  note("core released, TRACE_STATUS reads 0x%08x at the first access", first_status);
  if (first_status) fail("the first read of TRACE_STATUS after the core reset gives 0x%08x", first_status);
  co_await b.host->wait(frame);
  reference.restart_counts();

  // every register at its reset value, and the window zero
  Response registers;
  co_await ask(b, command_of(b, opcode::read, reg::trace_status, 19), 0, &registers);
  const uint32_t reset_values[19] = {0,    0,     0xffffffffu, 0,       0, 0, 0, 0xfe, 0xfff, 0,
                                     0x3ff07, 2048, 2047,        0,       0, 0, 0, 0,    0};
  for (size_t i = 0; i < registers.data.size() && i < 19; i++)
    if (i != 5 && i != 6 && i != 14 && registers.data[i] != reset_values[i])
      fail("register 0x%04zx reads 0x%08x after the core reset, its reset value is 0x%08x", reg::trace_status + i,
           registers.data[i], reset_values[i]);
  Response window;
  co_await ask(b, command_of(b, opcode::read, reg::trace_window, 8), 0, &window);
  for (uint32_t word : window.data)
    if (word) fail("the read window reads 0x%08x after the core reset", word);
  entries.clear();
  uint32_t status = 0xffffffffu;
  co_await trace_read(b, 0, 2, &entries, &status);
  for (const trace::Entry &entry : entries)
    if (!entry.zero()) fail("TRACE_READ gives %s after the core reset", entry.text().c_str());
  if (status) fail("TRACE_READ after the core reset reports TRACE_STATUS 0x%08x", status);

  // the next capture is number 1 and holds no event from before the reset
  co_await trace_calibrate(b, reference);
  co_await trace_state(b, &state);
  if (state.decoded().number != 1) fail("the first capture after the core reset is number %u", state.decoded().number);
  if (!failed()) co_await check_rx_counters(b, "at the end");
}

double per_second(uint64_t count, Femto first, Femto last) {
  if (count < 2 || last <= first) return 0.0;
  return double(count - 1) / (double(last - first) / double(fs_per_ms) * 1e-3);
}

std::string mega(double value, const char *unit) {
  char text[64];
  std::snprintf(text, sizeof text, "%.4f M%s", value / 1e6, unit);
  return text;
}

struct RateRow {
  std::string figure;
  std::string measured;
  std::string target;
  std::string bound;
  bool checked;
  bool met;
};

Task full_length(Bench &b, std::string name) {
  auto wall_start = std::chrono::steady_clock::now();
  auto wall_seconds = [&wall_start] {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  };
  Run run = load(b, name);
  if (failed()) co_return;
  if (run.header.bins != full_bins) fail("scene %s has %u bins a rotation, not %u", name.c_str(), run.header.bins, full_bins);
  for (int head = 0; head < 4; head++)
    if (!run.header.head[head].present) fail("scene %s has no head %d", name.c_str(), head);
  if (failed()) co_return;

  // count the scene's own words
  uint64_t scene_returns = 0, scene_shots = 0, scene_marked = 0;
  Femto first_return = ~Femto(0), last_return = 0;
  for (const pg::SceneEvent &event : run.events) {
    if (event.kind != pg::EventKind::WORD) continue;
    if (event.mark != pg::Mark::NONE) scene_marked++;
    if (event.mark != pg::Mark::NONE) continue;
    if (is_type(event, pg::WordType::SHOT)) scene_shots++;
    if (!is_type(event, pg::WordType::RETURN)) continue;
    scene_returns++;
    Femto time = Femto(event.time_ps) * 1000;
    first_return = std::min(first_return, time);
    last_return = std::max(last_return, time);
  }
  double scene_rate = per_second(scene_returns, first_return, last_return);
  note("scene: %llu SHOT and %llu RETURN words, %s returns over %s of link time, %llu damaged words",
       (unsigned long long)scene_shots, (unsigned long long)scene_returns, mega(scene_rate, "/s").c_str(),
       time_text(last_return - first_return).c_str(), (unsigned long long)scene_marked);

  // play at the default flush time, timing the SRAM from the first access
  run.flush_us = default_flush_us;
  co_await configure(b, run);
  auto full_records = std::make_shared<std::vector<RecordFields>>();
  auto full_lanes = std::make_shared<std::vector<int>>();
  b.gate->on_record = [full_records, full_lanes](int lane, const RecordFields &fields, Femto) {
    full_records->push_back(fields);
    full_lanes->push_back(lane);
  };
  play(b, run);
  uint64_t sram_reads = b.sram_reads, sram_writes = b.sram_writes;
  Femto sram_first = 0;
  auto forward = b.on_sram_access;
  Femto *sram_first_pointer = &sram_first;
  Bench *bench_pointer = &b;
  b.on_sram_access = [forward, sram_first_pointer, bench_pointer](bool write, uint32_t address, uint64_t data) {
    if (*sram_first_pointer == 0) *sram_first_pointer = bench_pointer->now();
    forward(write, address, data);
  };

  // report progress at every millisecond of the first five, then every five
  Femto step = 5 * fs_per_ms;
  Femto next = run.start + fs_per_ms;
  double played_ms = double(run.end - run.start) / double(fs_per_ms);
  while (b.now() < run.end && !failed()) {
    Femto until = std::min(next, run.end);
    co_await b.until([&b, until] { return b.now() >= until; });
    double done_ms = double(b.now() - run.start) / double(fs_per_ms);
    note("%.1f of %.1f ms played in %.0f s of wall time: %llu returns checked, %llu points matched, %llu datagrams",
         done_ms, played_ms, wall_seconds(), (unsigned long long)b.front->returns_checked,
         (unsigned long long)b.gate->points_matched, (unsigned long long)b.ethernet->datagrams);
    next += next - run.start < step ? fs_per_ms : step;
  }
  co_await wind_down(b, run);
  b.on_sram_access = forward;
  bool clean_end = !failed();

  // counters of the design
  uint64_t visits = 0, two_point_drops = 0, lane_drops = 0, head_errors = 0, head_losses = 0;
  uint32_t flushed = 0;
  if (clean_end) {
    for (int lane = 0; lane < 8; lane++) {
      visits += co_await b.read(reg::lane_counter(lane, pg::LANE_SHOTS));
      visits += co_await b.read(reg::lane_counter(lane, pg::LANE_FILLED_VISITS));
      two_point_drops += co_await b.read(reg::lane_counter(lane, pg::LANE_POINTS_DROPPED));
      for (int k : {pg::LANE_DROPPED_QUEUE_FULL, pg::LANE_DROPPED_NOT_READY, pg::LANE_SCHEDULE_OVERRUNS,
                    pg::LANE_FILLED_VISITS}) {
        uint32_t count = co_await b.read(reg::lane_counter(lane, k));
        if (count) note("lane %d counter %d reads %u", lane, k, count);
        lane_drops += count;
      }
    }
    for (int head = 0; head < 4; head++) {
      for (int k = 1; k <= 4; k++) head_errors += co_await b.read(reg::head_counter(head, k));
      head_losses += co_await b.read(reg::head_counter(head, 5));
    }
    flushed = co_await b.read(reg::datagrams_flushed);
  }

  // figures
  FrontEndCheck &front = *b.front;
  EthernetCheck &wire = *b.ethernet;
  GateCheck &gate = *b.gate;
  double receiver_rate = per_second(front.returns_checked, front.first_return, front.last_return);
  double shot_rate = per_second(front.shots_checked, front.first_return, front.last_return);
  double point_rate = per_second(wire.points, wire.first_datagram, wire.last_datagram);
  double datagram_rate = per_second(wire.datagrams, wire.first_datagram, wire.last_datagram);
  double wire_bits = wire.datagrams > 1 && wire.last_datagram > wire.first_datagram
                         ? double(wire.bytes_on_wire) * 8 * double(wire.datagrams - 1) / double(wire.datagrams) /
                               (double(wire.last_datagram - wire.first_datagram) / 1e15)
                         : 0.0;
  uint64_t accesses = (b.sram_reads - sram_reads) + (b.sram_writes - sram_writes);
  double sram_span = sram_first && b.sram_last_access > sram_first ? double(b.sram_last_access - sram_first) : 0.0;
  double sram_rate = sram_span > 0 ? double(accesses) / (sram_span / 1e15) : 0.0;
  double sram_busy = sram_span > 0 && b.sram_period ? double(accesses) / (sram_span / double(b.sram_period)) : 0.0;
  double latency_us = double(wire.longest_pin_latency) / double(fs_per_us);
  double latency_bound = b.options.latency_bound_us;
  uint64_t tb_drops = gate.refused_shots + front.excused + front.held_late + front.returns_of_refused +
                      wire.points_excused + gate.points_skipped + wire.frames_cut;
  uint64_t losses_before_end = 0;
  for (int head = 0; head < 4; head++) losses_before_end += front.losses(head) > 1 ? front.losses(head) - 1 : 0;

  char text[160];
  std::vector<RateRow> rows;
  std::snprintf(text, sizeof text, "at least %s", mega(spec_returns * (1 - head_drift_ppm * 1e-6), "/s").c_str());
  rows.push_back({"returns sent by the heads", mega(scene_rate, "/s"), mega(spec_returns, "/s"), text, true,
                  scene_rate >= spec_returns * (1 - head_drift_ppm * 1e-6)});
  std::snprintf(text, sizeof text, "all %llu of the scene", (unsigned long long)scene_returns);
  rows.push_back({"returns accepted by the receivers", mega(receiver_rate, "/s"), mega(scene_rate, "/s"), text,
                  true, front.returns_checked == scene_returns});
  std::snprintf(text, sizeof text, "all %llu of the scene", (unsigned long long)scene_shots);
  rows.push_back({"shots at the gate", mega(shot_rate, "/s"), mega(spec_shots, "/s"), text, true,
                  front.shots_checked == scene_shots});
  std::snprintf(text, sizeof text, "model's %llu, at most 2 a shot", (unsigned long long)gate.points_expected);
  rows.push_back({"points on the wire", mega(point_rate, "/s"), mega(spec_points, "/s"), text, true,
                  wire.points == gate.points_expected && gate.points_matched == gate.points_expected &&
                      wire.points <= 2 * front.shots_checked});
  std::snprintf(text, sizeof text, "%llu", (unsigned long long)two_point_drops);
  rows.push_back({"points over the two-point limit", text, "reported", "not bounded", false, true});
  std::snprintf(text, sizeof text, "reads = writes = 4 x %llu visits, at most %s", (unsigned long long)visits,
                mega(sram_usable, "/s").c_str());
  rows.push_back({"SRAM history accesses", mega(sram_rate, "/s"), mega(spec_sram_accesses, "/s"), text, clean_end,
                  clean_end && b.sram_reads - sram_reads == 4 * visits && b.sram_writes - sram_writes == 4 * visits &&
                      sram_rate <= sram_usable});
  char measured[64], target[64];
  std::snprintf(measured, sizeof measured, "%.2f%%", 100 * sram_busy);
  std::snprintf(text, sizeof text, "at most %.0f%%", 100 * sram_efficiency);
  std::snprintf(target, sizeof target, "%.0f%%", 100 * spec_sram_accesses / sram_clock);
  rows.push_back({"SRAM busy fraction", measured, target, text, sram_busy > 0,
                  sram_busy > 0 && sram_busy <= sram_efficiency});
  std::snprintf(measured, sizeof measured, "%.0f /s", datagram_rate);
  std::snprintf(target, sizeof target, "%.0f /s", spec_datagrams);
  std::snprintf(text, sizeof text, "%llu under 122 points, %u flushed", (unsigned long long)wire.partial_datagrams, flushed);
  rows.push_back({"point datagrams", measured, target, text, clean_end,
                  clean_end && wire.partial_datagrams <= flushed});
  std::snprintf(measured, sizeof measured, "%.1f Mb/s", wire_bits / 1e6);
  std::snprintf(target, sizeof target, "%.0f Mb/s", spec_port_bits / 1e6);
  std::snprintf(text, sizeof text, "under %.0f Mb/s", port_bits / 1e6);
  rows.push_back({"RGMII wire rate", measured, target, text, true, wire_bits > 0 && wire_bits < port_bits});
  std::snprintf(measured, sizeof measured, "%.1f us", latency_us);
  std::snprintf(target, sizeof target, "%.0f us budget", spec_latency_us);
  std::snprintf(text, sizeof text, "under %.0f us, every point traced", latency_bound);
  rows.push_back({"latency, pins to last byte", measured, target, text, true,
                  wire.points > 0 && latency_us < latency_bound && wire.points_without_arrival == 0});
  std::snprintf(measured, sizeof measured, "%.1f us", double(wire.longest_full_datagram_latency) / double(fs_per_us));
  rows.push_back({"latency, points of full datagrams", measured, "reported", "not bounded", false, true});

  // Count records: those that a ROTATION word closed, a second of the
  // scene, and the bytes that every record adds at most (its 12 bytes and
  // one frame of 74 bytes of overhead).
  uint64_t closed_by_rotation = 0;
  for (const RecordFields &fields : *full_records) closed_by_rotation += fields.lost ? 0 : 1;
  double scene_seconds = double(run.end - run.start) / 1e15;
  std::snprintf(measured, sizeof measured, "%.1f /s", scene_seconds > 0 ? closed_by_rotation / scene_seconds : 0.0);
  std::snprintf(text, sizeof text, "%llu of %llu sent, all matched", (unsigned long long)wire.records,
                (unsigned long long)gate.records_expected);
  rows.push_back({"count records closed by ROTATION", measured, "80 /s", text, clean_end,
                  clean_end && wire.records == gate.records_expected && gate.records_matched == gate.records_expected});
  std::snprintf(measured, sizeof measured, "%llu B", (unsigned long long)(86 * wire.records));
  std::snprintf(text, sizeof text, "%llu records, %llu alone in a datagram", (unsigned long long)wire.records,
                (unsigned long long)wire.record_only);
  rows.push_back({"bytes added by records, at most", measured, "reported", "not bounded", false, true});
  std::snprintf(measured, sizeof measured, "%llu", (unsigned long long)(lane_drops + head_errors + tb_drops + losses_before_end));
  std::snprintf(text, sizeof text, "none, and one loss a head at the end (%llu)", (unsigned long long)head_losses);
  rows.push_back({"drops, errors, losses", measured, "none", text, clean_end,
                  clean_end && lane_drops + head_errors + tb_drops + losses_before_end == 0 && head_losses == 4});

  // print the table
  std::printf("\nfull-length rates of %s, %u bins, %.1f ms played, %.0f s of wall time\n\n", name.c_str(),
              run.header.bins, played_ms, wall_seconds());
  std::printf("| %-34s | %-14s | %-14s | %-44s | %-6s |\n", "Figure", "Measured", "Target", "Bound", "Result");
  std::printf("|%s|%s|%s|%s|%s|\n", std::string(36, '-').c_str(), std::string(16, '-').c_str(),
              std::string(16, '-').c_str(), std::string(46, '-').c_str(), std::string(8, '-').c_str());
  int missed = 0;
  for (const RateRow &row : rows) {
    bool bounded = row.bound != "not bounded";
    const char *result = !bounded ? "report" : !row.checked ? "not run" : row.met ? "pass" : "FAIL";
    if (bounded && (!row.checked || !row.met)) missed++;
    std::printf("| %-34s | %-14s | %-14s | %-44s | %-6s |\n", row.figure.c_str(), row.measured.c_str(),
                row.target.c_str(), row.bound.c_str(), result);
  }
  std::printf("\n");

  // Each lane's totals per explaining head over every close, the unsent
  // ones included, beside the records on the wire.
  std::printf("count records of %s per lane, model closes and wire records\n\n", name.c_str());
  std::printf("| Lane | Closes | Wire | Model head 0 | Model head 1 | Model head 2 | Model head 3 | Wire head 0 | "
              "Wire head 1 | Wire head 2 | Wire head 3 |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|---|---|\n");
  for (int lane = 0; lane < 8; lane++) {
    std::array<uint64_t, 4> on_wire{};
    uint64_t sent = 0;
    for (size_t k = 0; k < full_records->size(); k++) {
      if ((*full_lanes)[k] != lane) continue;
      sent++;
      for (int head = 0; head < 4; head++) on_wire[head] += (*full_records)[k].count[head];
    }
    const auto &totals = gate.record_totals[lane];
    std::printf("| %d | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu |\n", lane,
                (unsigned long long)gate.lane_closes[lane], (unsigned long long)sent,
                (unsigned long long)totals[0], (unsigned long long)totals[1], (unsigned long long)totals[2],
                (unsigned long long)totals[3], (unsigned long long)on_wire[0], (unsigned long long)on_wire[1],
                (unsigned long long)on_wire[2], (unsigned long long)on_wire[3]);
  }
  std::printf("\n");
  std::fflush(stdout);
  if (missed && clean_end) fail("%d rate bounds missed in the full-length table", missed);
}

}  // namespace

const std::vector<TestCase> &test_list() {
  static const std::vector<TestCase> list = {
      {"clean", "static surfaces on four drifting heads", true, [](Bench &b) { return scene_test(b, "short_clean"); }},
      {"reset_values", "registers at reset values, the scene that the synthesized image can run", false,
       [](Bench &b) { return reset_values(b); }, false, true},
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
      {"clear_recovery", "SRAM reset and its 7.9 ms clear under four heads at full rate, lane recovery measured", false,
       [](Bench &b) { return lane_recovery(b, 0); }},
      {"stall_recovery", "history requests held 300 us under four heads at full rate, lanes back within the stall",
       false, [](Bench &b) { return lane_recovery(b, 300); }},
      {"pm_lost_halo_wait", "head lost for good while lane 2 waits at channel 15", true, pm_lost_halo_wait},
      {"pm_filled_halo", "(16, 5) lost and filled while lane 2 is held before (15, 4)", true, pm_filled_halo},
      {"pm_dr27_reset_window", "SRAM reset commands at 24 command times, no port open in reset", false,
       pm_dr27_reset_window},
      {"pm_dr26_double_reset", "a second SRAM reset at four points of the first one's handshake", false,
       pm_dr26_double_reset},
      {"dr9_live_commit", "parameters and seeds committed to running heads in mid-rotation (DR-9)", true,
       dr9_live_commit},
      {"lost_rotation", "lost ROTATION words of two live heads repaired", true,
       [](Bench &b) { return lost_rotation(b, false); }},
      {"lost_rotation_commit", "a lost ROTATION word repaired while a commit of its head is armed", true,
       [](Bench &b) { return lost_rotation(b, true); }},
      {"commit_pair", "two heads committed together, one ROTATION waiting for the other's seed copy", true,
       commit_pair},
      {"network_registers", "network registers read back and used in every point datagram", true,
       network_registers},
      {"word_errors", "lone FRAME samples and sequence errors counted, two errors flag a head lost", true,
       word_errors},
      {"cmd_registers", "every register written and read back by command", true, cmd_registers},
      {"cmd_refused", "commands refused with status 0x03 or 0x04, bad opcodes and short payloads", true,
       cmd_refused},
      {"cmd_frame_errors", "frames failing each receive check dropped, counted and unanswered", true,
       cmd_frame_errors},
      {"cmd_sequence", "resends answered from the kept response, other sequence numbers run in order", true,
       cmd_sequence},
      {"cmd_arp", "ARP requests answered, other ARP frames ignored", true, cmd_arp},
      {"cmd_mdio", "MDIO reads and writes by command against the PHY model", true, cmd_mdio},
      {"cmd_flood", "commands beyond the four-slot window while points flow at the full rate (DR-10)", true,
       cmd_flood},
      {"cmd_commit", "COMMIT to unplugged, live, armed and silenced heads (DR-17)", true, cmd_commit},
      {"cmd_tx_reset_race", "a tx reset from the reset port released 3 cycles before to 9 after a RESET's write", true,
       [](Bench &b) { Task cmd_tx_reset_race(Bench &); return cmd_tx_reset_race(b); }},
      {"cmd_rx_reset_take", "an rx reset from the reset port asserted around the decoder's take of a WRITE", true,
       [](Bench &b) { Task cmd_rx_reset_take(Bench &); return cmd_rx_reset_take(b); }},
      {"cmd_resend_sources", "resends from five sources against the four kept, short payloads never kept", true,
       [](Bench &b) { Task cmd_resend_sources(Bench &); return cmd_resend_sources(b); }},
      {"cmd_resend_reset", "resent COMMIT and RESET not run again, resends answered across a core reset", true,
       [](Bench &b) { Task cmd_resend_reset(Bench &); return cmd_resend_reset(b); }},
      {"cmd_counter_reset_reads", "rx and head 1 counters read as their domain's reset asserts, by command and port",
       true, [](Bench &b) { Task cmd_counter_reset_reads(Bench &); return cmd_counter_reset_reads(b); }},
      {"cmd_counter_stale", "a head counter request left pending across a core reset, answered stale", true,
       [](Bench &b) { Task cmd_counter_stale(Bench &); return cmd_counter_stale(b); }},
      {"counter_reask_head", "a stale head counter answer after a core reset, asked again and answered in time", true,
       [](Bench &b) { Task counter_reask_head(Bench &); return counter_reask_head(b); }},
      {"counter_reask_rx", "a stale rx counter answer after a core reset with RXC stopped, on the debug port", true,
       [](Bench &b) { Task counter_reask_rx(Bench &); return counter_reask_rx(b); }},
      {"counter_reask_early", "head and rx restarted as the first read after a core reset asks, the answer left over "
       "arriving with it", true, [](Bench &b) { Task counter_reask_early(Bench &); return counter_reask_early(b); }},
      {"counter_reask_sweep", "counter read cycles over every phase of a head and RXC restart against the core",
       false, [](Bench &b) { Task counter_reask_sweep(Bench &); return counter_reask_sweep(b); }},
      {"trace_pixel_trigger", "trace capture of one pixel, triggered by its rejected return, against the model",
       true, trace_pixel_trigger},
      {"trace_depth", "trace depths, triggers by event and by write, arm, stop and status", true,
       [](Bench &b) { return trace_depth(b, false); }},
      {"trace_depth_full", "trace_depth at the full rate, with a full buffer and a wrapped one", false,
       [](Bench &b) { return trace_depth(b, true); }},
      {"trace_loss", "trace capture of every class at the full rate, lost events counted and marked", false,
       [](Bench &b) { return trace_full_rate(b, false); }},
      {"trace_readout", "a whole trace buffer read by TRACE_READ while points flow at the full rate", false,
       [](Bench &b) { return trace_full_rate(b, true); }},
      {"trace_reset", "trace captures across an SRAM reset and a core reset by command", false, trace_reset},
      {"trace_head_errors", "head receiver errors as head link entries, against the counter port and the counters",
       true, [](Bench &b) { Task trace_head_errors(Bench &); return trace_head_errors(b); }},
      {"trace_filter_change", "trace filters written during a capture, applied from the cycle after the write", true,
       [](Bench &b) { Task trace_filter_change(Bench &); return trace_filter_change(b); }},
      {"trace_core_reset_traffic", "a core reset in mid-traffic during a capture, and a capture after it", true,
       [](Bench &b) { Task trace_core_reset_traffic(Bench &); return trace_core_reset_traffic(b); }},
      {"trace_bound_cycle", "the cycle in which a pixel bound reaches the SRAM event filter, by a FIFO probe", true,
       [](Bench &b) { Task trace_bound_cycle(Bench &); return trace_bound_cycle(b); }},
      {"trace_head_grouped", "lone FRAME samples faster than the head link slot takes them, entries of several steps",
       true, [](Bench &b) { Task trace_head_grouped(Bench &); return trace_head_grouped(b); }},
      {"trace_hold_loss", "a core reset held through an SRAM reset's clear, the clear done lost in the hold register",
       false, [](Bench &b) { Task trace_hold_loss(Bench &); return trace_hold_loss(b); }},
      {"trace_core_reset_full", "a core reset from the reset port at the full rate with SRAM events in the event FIFO",
       false, [](Bench &b) { Task trace_core_reset_full(Bench &); return trace_core_reset_full(b); }},
      // trace capture cases at the full rate
      {"trace_reset_command_full", "a core reset by RESET command during a capture at the full rate", false,
       [](Bench &b) { Task trace_reset_command_full(Bench &); return trace_reset_command_full(b); }},
      {"trace_hold_lanes", "lane SRAM events lost in the hold register while the event FIFO is held in reset", false,
       [](Bench &b) { Task trace_hold_lanes(Bench &); return trace_hold_lanes(b); }},
      {"trace_head_saturation", "framing errors on four heads at once, head link counts past 7 lost and marked", true,
       [](Bench &b) { Task trace_head_saturation(Bench &); return trace_head_saturation(b); }},
      {"trace_depth_merge", "depth writes around a trigger entry that waits in the merge at the full rate", true,
       [](Bench &b) { Task trace_depth_merge(Bench &); return trace_depth_merge(b); }},
      {"cmd_clean", "the clean scene configured, committed and counted by command at fixed times, for the netlist",
       false, cmd_clean, false, false, true},
      // interferer count
      {"ic_interference", "count records of the short interference scene, its last rotation closed", true,
       [](Bench &b) { Task ic_scene(Bench &, std::string); return ic_scene(b, "short_interference"); }},
      {"ic_crosstalk", "count records of the short crosstalk scene, its last rotation closed", false,
       [](Bench &b) { Task ic_scene(Bench &, std::string); return ic_scene(b, "short_crosstalk"); }},
      {"ic_overflow", "count records of the short overflow scene, OVERFLOW set", true,
       [](Bench &b) { Task ic_scene(Bench &, std::string); return ic_scene(b, "short_overflow"); }},
      {"ic_loss", "LOST and FIRST records of head 1 around an outage, other heads' counts of it", true,
       [](Bench &b) { Task ic_loss(Bench &); return ic_loss(b); }},
      {"ic_last_shot", "the last SHOT of lanes 0 and 3 lost, GAP on that rotation only (IC-16)", true,
       [](Bench &b) { Task ic_last_shot(Bench &); return ic_last_shot(b); }},
      {"ic_enable", "COUNT_ENABLE committed off and on in mid-traffic, and for a lost head", true,
       [](Bench &b) { Task ic_enable(Bench &); return ic_enable(b); }},
      {"ic_stall", "history requests held 150 us and 300 us at full rate, and 300 us at overflowing windows", false,
       [](Bench &b) { Task ic_stall(Bench &); return ic_stall(b); }},
      {"ic_trace", "trace capture's datagram entries with records against the wire", true,
       [](Bench &b) { Task ic_trace(Bench &); return ic_trace(b); }},
      {"ic_pins", "the interference scene configured and counted by command at fixed times, for the netlist", false,
       [](Bench &b) { Task ic_pins(Bench &); return ic_pins(b); }, false, false, true},
      {"ic_resets", "each domain reset alone as records close, COUNT_ENABLE and 0x0603 in the first cycle after", false,
       [](Bench &b) { Task ic_resets(Bench &); return ic_resets(b); }},
      // lane jump
      {"lane_jump_stall_300", "head 0 alone at 2 bins, lane 0's history requests held 300 us", false,
       [](Bench &b) { Task lane_jump_stall(Bench &, double, bool); return lane_jump_stall(b, 300, false); }},
      {"lane_jump_stall_500", "head 0 alone at 2 bins, lane 0's history requests held 500 us", false,
       [](Bench &b) { Task lane_jump_stall(Bench &, double, bool); return lane_jump_stall(b, 500, false); }},
      {"lane_jump_stall_700", "as lane_jump_stall_300, held 700 us, both lanes refused past 32 positions", false,
       [](Bench &b) { Task lane_jump_stall(Bench &, double, bool); return lane_jump_stall(b, 700, true); }},
      {"lane_jump_stall_1100", "as lane_jump_stall_300, held 1,100 us, both lanes refused past 32 positions", true,
       [](Bench &b) { Task lane_jump_stall(Bench &, double, bool); return lane_jump_stall(b, 1100, true); }},
      {"lane_jump_stall_1200", "as lane_jump_stall_300, held 1,200 us, both lanes refused past 32 positions", false,
       [](Bench &b) { Task lane_jump_stall(Bench &, double, bool); return lane_jump_stall(b, 1200, true); }},
      // word FIFO room
      {"fifo_room_stall_1500", "head 0 alone at 2 bins, lane 0's history requests held 1,500 us, shots dropped for "
       "room", true, [](Bench &b) {
         Task fifo_room(Bench &, const char *, double, bool);
         return fifo_room(b, "fifo_room", 1500, false);
       }},
      {"fifo_room_restart", "as fifo_room_stall_1500, held 3,600 us, a ROTATION without room, LOST and rejoin", true,
       [](Bench &b) {
         Task fifo_room(Bench &, const char *, double, bool);
         return fifo_room(b, "fifo_room_long", 3600, true);
       }},
      {"full_length_static", "two rotations of 1,800 bins, static surfaces, every return kept", false,
       [](Bench &b) { return full_length(b, "full_length_static"); }, true},
      {"full_length_interference", "two rotations of 1,800 bins, half the returns from other heads", false,
       [](Bench &b) { return full_length(b, "full_length_interference"); }, true},
      {"full_length_moving", "two rotations of 1,800 bins, 400 moving targets", false,
       [](Bench &b) { return full_length(b, "full_length_moving"); }, true},
      {"full_length_crosstalk", "two rotations of 1,800 bins, half the returns from neighboring channels", false,
       [](Bench &b) { return full_length(b, "full_length_crosstalk"); }, true},
      {"full_length_noise", "two rotations of 1,800 bins, half the returns with random intervals", false,
       [](Bench &b) { return full_length(b, "full_length_noise"); }, true},
  };
  return list;
}

}  // namespace tb
