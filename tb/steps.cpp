// Shared test steps

#include <algorithm>
#include <cstdarg>

#include "steps.h"

namespace tb {

namespace probe {
std::function<void(uint16_t, uint32_t)> on_write;
std::function<void(uint64_t)> on_head_terms;
std::function<void(uint32_t)> on_fifo;
std::function<void()> on_fire;
}  // namespace probe

}  // namespace tb

extern "C" void tb_trace_write(int address, int data) {
  if (tb::probe::on_write) tb::probe::on_write(uint16_t(address), uint32_t(data));
}

extern "C" void tb_trace_head_terms(long long terms) {
  if (tb::probe::on_head_terms) tb::probe::on_head_terms(uint64_t(terms) & ((uint64_t(1) << 40) - 1));
}

extern "C" void tb_trace_fifo(int event_bits) {
  if (tb::probe::on_fifo) tb::probe::on_fifo(uint32_t(event_bits) & 0x7fffff);
}

extern "C" void tb_trace_fire() {
  if (tb::probe::on_fire) tb::probe::on_fire();
}

namespace tb {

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

bool is_type(const pg::SceneEvent &event, pg::WordType type) {
  return event.kind == pg::EventKind::WORD && pg::WordType(event.word.field(95, 92)) == type;
}

int corrupt_every(Run &run, int head, Femto from, Femto to, int every) {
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
  return corrupted;
}

// Send a SHOT of head 2 and the RETURN words of one shot of heads 2 and 3
// twice in a row, and give the words sent twice.
std::vector<std::pair<int, pg::Word96>> repeat_words(Run &run) {
  struct Repeat {
    int head;
    uint32_t rotation;
    unsigned bin;
    bool shot;
    unsigned returns;
    size_t at = SIZE_MAX;
  };
  Repeat repeats[] = {{2, 1, 3, true, 0}, {2, 3, 5, false, 1}, {3, 2, 3, false, 2}};
  std::array<uint32_t, 4> rotation{};
  for (size_t i = 0; i < run.events.size(); i++) {
    const pg::SceneEvent &event = run.events[i];
    if (!is_type(event, pg::WordType::SHOT)) continue;
    pg::LinkWord fields = pg::unpack_word(event.word);
    rotation[event.head] = fields.shot / run.header.bins;
    for (Repeat &r : repeats)
      if (r.at == SIZE_MAX && event.head == r.head && rotation[r.head] == r.rotation && fields.bin >= r.bin &&
          fields.count >= r.returns)
        r.at = i;
  }

  std::vector<pg::SceneEvent> events;
  std::vector<std::pair<int, pg::Word96>> repeated;
  std::array<unsigned, 4> returns_left{};
  int repeats_of_head3 = 0;
  for (size_t i = 0; i < run.events.size(); i++) {
    const pg::SceneEvent &event = run.events[i];
    events.push_back(event);
    bool again = false;
    if (is_type(event, pg::WordType::RETURN) && returns_left[event.head]) {
      returns_left[event.head]--;
      again = true;
    }
    for (const Repeat &r : repeats) {
      if (i != r.at) continue;
      if (r.shot) again = true;
      else returns_left[r.head] = r.returns;
    }
    if (!again) continue;
    events.push_back(event);
    repeated.emplace_back(event.head, event.word);
    if (event.head == 3) repeats_of_head3++;
  }
  run.events.swap(events);
  note("scene edit: %zu words sent twice, %d of them on head 3", repeated.size(), repeats_of_head3);
  return repeated;
}

// stop a head's clock, taking out its words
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

// scene time of a head's SHOT word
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

pg::ParameterSet scene_set(const Run &run, int head) { return run.header.head[head].set; }

// Write consecutive registers, by one WRITE command when accesses go by
// command.
Task write_words(Bench &b, uint16_t address, std::vector<uint32_t> words) {
  if (!b.by_command) {
    for (size_t i = 0; i < words.size(); i++) co_await b.write(uint16_t(address + i), words[i]);
    co_return;
  }
  Command command;
  command.opcode = opcode::write;
  command.sequence = b.host->next_sequence();
  command.address = address;
  command.length = uint16_t(words.size());
  command.data = words;
  co_await b.host->exchange(command);
}

Task write_set(Bench &b, int head, const pg::ParameterSet &set) {
  uint16_t block = reg::head_block(head);
  co_await write_words(b, block + reg::w_before,
                       {set.w_before, set.w_after, set.code_tolerance, set.range_tolerance, set.threshold,
                        set.count_enable});
  co_await write_words(b, reg::seed(head, 0), std::vector<uint32_t>(set.seeds.begin(), set.seeds.end()));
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

// Write BINS, the loss limit and the flush time, and commit every head of
// the scene at once.
Task write_scene_registers(Bench &b, Run &run, bool read_bins) {
  co_await b.write(reg::bins, run.header.bins);
  co_await b.write(reg::loss_limit, run.header.loss_limit);
  co_await b.write(reg::flush_us, run.flush_us);
  if (read_bins) {
    uint32_t readback = co_await b.read(reg::bins);
    if (readback != run.header.bins) fail("BINS reads %u after writing %u", readback, run.header.bins);
  }
  for (int head = 0; head < 4; head++)
    if (run.header.head[head].present) co_await commit_lost(b, head, scene_set(run, head));
}

Task configure(Bench &b, Run &run, Registers registers) {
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

  if (registers == Registers::LEAVE) {
    note("registers left at their reset values: %u bins, loss limit %u, flush after %u us", bins,
         run.header.loss_limit, run.flush_us);
    co_return;
  }
  note("configuring: %u bins, loss limit %u, flush after %u us", bins, run.header.loss_limit, run.flush_us);
  co_await write_scene_registers(b, run, registers == Registers::WRITE_AND_READ_BINS);
  note("parameters and seeds committed");
}

// Load a scene and write its registers by command, BINS not read back.
Task load_scene(Bench &b, Run &run, const std::string &name) {
  run = load(b, name);
  co_await configure(b, run, Registers::WRITE);
}

void play(Bench &b, Run &run, Femto delay) {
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

namespace {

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

}  // namespace

Task wind_down(Bench &b, Run &run, bool counters) {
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

  // The netlist has no register port, so its counters are read only by
  // command.
  bool registers = !netlist_run || b.by_command;
  if (!registers) counters = false;
  for (int head = 0; head < 4 && registers; head++) {
    if (!run.header.head[head].present) continue;
    uint32_t values[7];
    for (int k = 0; k < 7; k++) values[k] = co_await b.read(reg::head_counter(head, k));
    note("head %d counters: %u good, %u CRC, %u framing, %u sequence, %u orphan, %u losses, %u repaired; "
         "%llu words sent", head, values[0], values[1], values[2], values[3], values[4], values[5], values[6],
         (unsigned long long)b.heads[head].words_sent);
  }
  if (counters) co_await b.gate->compare_counters(b);
  if (registers) {
    uint32_t datagrams = co_await b.read(reg::datagrams_sent);
    uint32_t points = co_await b.read(reg::points_sent);
    uint32_t records = co_await b.read(reg::records_sent);
    unsigned long long wire_datagrams = b.ethernet->datagrams - run.counted_datagrams;
    unsigned long long wire_points = b.ethernet->points - run.counted_points;
    unsigned long long wire_records = b.ethernet->records - run.counted_records;
    if (datagrams != wire_datagrams || points != wire_points || records != wire_records)
      fail("packer counts %u datagrams, %u points and %u records, the wire carried %llu, %llu and %llu since they "
           "started", datagrams, points, records, wire_datagrams, wire_points, wire_records);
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
  note("records: %llu closed by the model, %llu to send, %llu matched (%llu loosely), %llu excused by a reset window, "
       "%llu on the wire, %llu of them alone in a datagram", (unsigned long long)b.gate->records_closed,
       (unsigned long long)b.gate->records_expected, (unsigned long long)b.gate->records_matched,
       (unsigned long long)b.gate->records_loose, (unsigned long long)b.gate->records_skipped,
       (unsigned long long)b.ethernet->records, (unsigned long long)b.ethernet->record_only);
  if (b.gate->returns_decided() == 0) fail("the model decided no return, so the lane comparison checked nothing");
  if (b.front->excused) note("%llu words cut off by a clock stop were excused", (unsigned long long)b.front->excused);
  if (!netlist_run)
    note("word FIFO writes: %llu, %llu, %llu and %llu, %llu while a FIFO was not ready, %llu more as a reset "
         "asserted",
         (unsigned long long)b.fifo_writes[0], (unsigned long long)b.fifo_writes[1],
         (unsigned long long)b.fifo_writes[2], (unsigned long long)b.fifo_writes[3],
         (unsigned long long)(b.fifo_writes_refused[0] + b.fifo_writes_refused[1] + b.fifo_writes_refused[2] +
                              b.fifo_writes_refused[3]),
         (unsigned long long)(b.fifo_writes_in_reset[0] + b.fifo_writes_in_reset[1] + b.fifo_writes_in_reset[2] +
                              b.fifo_writes_in_reset[3]));
  if (b.front->returns_of_refused || b.front->held_late)
    note("%llu RETURN words of refused SHOTs not shown, %llu words held behind a waiting control token",
         (unsigned long long)b.front->returns_of_refused, (unsigned long long)b.front->held_late);
}

// Check the receive path counters against the frames that the host sent.
// They are read through the debug port, because a READ by command counts
// itself in the counters that it reads, in either cycle.
Task check_rx_counters(Bench &b, const char *when) {
  co_await b.until([&b] { return b.host->idle(); });
  co_await b.wait_time(5 * fs_per_us);
  std::string line;
  for (int k = 0; k < reg::rx_counter_count; k++) {
    uint32_t value = co_await b.debug_read(uint16_t(reg::rx_counters + k));
    uint32_t expected = uint32_t(b.host->counts[k]);
    line += (k ? ", " : "") + std::to_string(value);
    if (value != expected)
      fail("%s: %s (0x%04x) reads %u, the host's frames give %u", when, rx_counter_name(k), reg::rx_counters + k,
           value, expected);
  }
  note("receive path counters %s: %s", when, line.c_str());
}

Command command_of(Bench &b, uint8_t code, uint32_t address, uint16_t length, std::vector<uint32_t> data) {
  Command command;
  command.opcode = code;
  command.sequence = b.host->next_sequence();
  command.address = address;
  command.length = length;
  command.data = std::move(data);
  return command;
}

// Send a command and wait for its response, which must carry the status.
Task ask(Bench &b, Command command, uint8_t status, Response *out) {
  Response response = co_await b.host->exchange(command, status);
  if (out) *out = response;
}

bool need_commands(Bench &b) {
  if (!b.by_command) fail("this test runs on the command path, and register accesses go through the debug port");
  return b.by_command;
}

void Findings::add(const char *format, ...) {
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  note("problem: %s", text);
  list.push_back(text);
}

void Findings::report(const char *what) {
  if (list.empty()) return;
  note("%zu problems in %s", list.size(), what);
  fail("%s", list.front().c_str());
}

// A debug port read, with the edges from its acceptance to its answer
Task timed_read(Bench &b, uint16_t address, TimedRead *out) {
  out->value = co_await b.debug_read(address);
  out->accepted = b.bus_accepted;
  out->latency = b.core_cycle - b.bus_accepted;
}

// One core cycle on the testbench's reset port. The port is driven at the
// edges, so the caller must have been resumed at one, which a test that has
// not yet waited is not.
Task pulse_reset(Bench &b, uint8_t mask) {
  b.reset_request = mask;
  co_await b.cycles(1);
  b.reset_request = 0;
}

// a core reset from the reset port, waited through
Task pulse_core_reset(Bench &b) {
  co_await pulse_reset(b, 1 << CORE);
  Femto limit = b.now() + 10 * fs_per_us;
  co_await b.until([&b, limit] { return b.core_in_reset() || b.now() > limit; });
  if (!b.core_in_reset()) fail("the core did not enter reset within 10 us of its request");
  b.host->clear_counts(CORE);
  b.ethernet->allow_sequence_restart = true;
  co_await b.until([&b, limit] { return !b.core_in_reset() || b.now() > limit; });
  if (b.core_in_reset()) fail("the core did not leave reset within 10 us of its request");
}

// Words with a bad CRC, each counted once as a CRC error
void queue_bad_words(Bench &b, HeadLink &link, int count, Femto start, uint32_t rotation) {
  pg::LinkWord fields;
  fields.type = uint8_t(pg::WordType::ROTATION);
  fields.rotation = rotation;
  for (int i = 0; i < count; i++) {
    pg::Word96 word = pg::pack_word(fields);
    word.set_field(40, 40, !word.bit(40));
    link.queue_word(std::max(start, b.now()), word, pg::Mark::CRC);
  }
}


// Write the filters, depths and trigger of the next capture.
Task trace_setup(Bench &b, const trace::Settings &settings) {
  co_await write_words(b, reg::trace_classes,
                       {settings.classes, settings.select, settings.first, settings.last, settings.pre, settings.post,
                        settings.match ? 1u : 0u});
  co_await write_words(b, reg::trace_match_hi,
                       {uint32_t(settings.match_value >> 32), uint32_t(settings.match_value),
                        uint32_t(settings.match_mask >> 32), uint32_t(settings.match_mask)});
}

Task trace_arm(Bench &b, trace::Reference &reference, const trace::Settings &settings, uint64_t *armed) {
  co_await trace_setup(b, settings);
  co_await trace_control(b, reference, 1, armed);
}

Task trace_stop(Bench &b, trace::Reference &reference, uint64_t *stopped, TraceState *state, const char *when) {
  co_await trace_control(b, reference, 2, stopped);
  co_await trace_state(b, state);
  note("%s: %s", when, state->text().c_str());
}

// A stopped capture must be done and hold every entry written since the
// arm, which are then read.
Task read_stopped(Bench &b, const TraceState &state, std::vector<trace::Entry> *entries) {
  if (state.decoded().state != trace::done || state.entries == 0 || state.entries != state.written) {
    fail("the stopped capture reads %s", state.text().c_str());
    co_return;
  }
  co_await trace_read(b, 0, state.entries, entries);
}

// Take the unit's count and play the scene until every head is live.
Task play_full_rate(Bench &b, Run &run, trace::Reference &reference) {
  co_await trace_calibrate(b, reference);
  play(b, run);
  co_await heads_live(b, run, rotation_time(run));
}

// Write TRACE_CONTROL and give the core cycle in which the unit took it.
Task trace_control(Bench &b, trace::Reference &reference, uint32_t value, uint64_t *accepted) {
  uint64_t before = reference.control_cycle;
  co_await b.write(reg::trace_control, value);
  if (reference.control_cycle == before) fail("the unit never took the write of %u to TRACE_CONTROL", value);
  *accepted = reference.control_cycle;
}

std::string TraceState::text() const {
  char line[200];
  std::snprintf(line, sizeof line, "%s, %u entries, trigger index 0x%x, %u lost, %u written",
                trace::status_text(status).c_str(), entries, trigger_index, lost, written);
  return line;
}

// Read TRACE_STATUS to TRACE_WRITTEN with one READ command.
Task trace_state(Bench &b, TraceState *state) {
  Response response;
  co_await ask(b, command_of(b, opcode::read, reg::trace_status, 5), 0, &response);
  if (response.data.size() != 5) {
    fail("READ of the trace status registers gave %zu words", response.data.size());
    co_return;
  }
  *state = TraceState{response.data[0], response.data[1], response.data[2], response.data[3], response.data[4]};
}

// Poll until the capture is done.
Task trace_wait_done(Bench &b, TraceState *state, Femto limit) {
  Femto give_up = b.now() + limit;
  for (;;) {
    co_await trace_state(b, state);
    if (state->decoded().state == trace::done || failed()) co_return;
    if (b.now() > give_up) {
      fail("the capture was not done %s after it was armed: %s", time_text(limit).c_str(), state->text().c_str());
      co_return;
    }
    co_await b.wait_time(5 * fs_per_us);
  }
}

// Read entries with TRACE_READ, 121 at a time and three commands in
// flight, which leaves one slot of the command window free. Each response
// must carry the same TRACE_STATUS.
Task trace_read(Bench &b, uint32_t first, uint32_t count, std::vector<trace::Entry> *entries, uint32_t *status) {
  std::optional<uint32_t> seen;
  std::deque<std::pair<size_t, uint32_t>> in_flight;
  uint32_t at = first;
  while ((at < first + count || !in_flight.empty()) && !failed()) {
    while (at < first + count && in_flight.size() < 3) {
      uint16_t length = uint16_t(std::min<uint32_t>(121, first + count - at));
      size_t frame = b.host->send(command_of(b, opcode::trace_read, at, length));
      b.host->frame(frame).status = 0;
      in_flight.emplace_back(frame, at);
      at += length;
    }
    auto [frame, address] = in_flight.front();
    in_flight.pop_front();
    Response response = co_await b.host->wait(frame);
    uint32_t length = b.host->frame(frame).command.length;
    if (response.data.size() != 3u * length) co_return;
    if (seen && *seen != response.rotation)
      fail("TRACE_READ of entry %u reports TRACE_STATUS 0x%08x, the one before 0x%08x", address, response.rotation,
           *seen);
    seen = response.rotation;
    for (size_t i = 0; i < response.data.size(); i += 3)
      entries->push_back(trace::entry_of(response.data[i], response.data[i + 1], response.data[i + 2]));
  }
  if (status && seen) *status = *seen;

  // planted checker faults: one entry changed, dropped, or its loss bit cleared
  const std::string &plant = b.options.plant;
  if (plant == "trace_entry_payload" && entries->size() > 4) {
    note("plant: bit 40 of trace entry 4 flipped as read");
    (*entries)[4].payload ^= uint64_t(1) << 40;
  }
  if (plant == "trace_drop_entry" && entries->size() > 8) {
    note("plant: trace entry %zu left out as read", entries->size() * 3 / 4);
    entries->erase(entries->begin() + long(entries->size() * 3 / 4));
  }
  if (plant == "trace_loss_bits") {
    note("plant: the loss bit of every trace entry cleared as read");
    for (trace::Entry &entry : *entries) entry.loss = false;
  }
  if (plant == "trace_read_stamp") {
    for (trace::Entry &entry : *entries)
      if (entry.type == trace::SRAM && !entry.field(54, 54)) {
        note("plant: the stamp of the first SRAM read entry raised by 100,000 as read");
        entry.stamp += 100000;
        break;
      }
  }
  if (plant == "trace_datagram_flush") {
    for (trace::Entry &entry : *entries)
      if (entry.type == trace::DATAGRAM) {
        note("plant: the flush bit of the first datagram entry flipped as read");
        entry.payload ^= uint64_t(1) << 57;
        break;
      }
  }
  if (plant == "trace_interferer") {
    for (trace::Entry &entry : *entries)
      if ((entry.type == trace::ACCEPTED || entry.type == trace::REJECTED) && entry.field(37, 35) <= 4) {
        note("plant: the first verdict entry names explaining channel 1 as read");
        entry.payload |= uint64_t(1) << 23;
        break;
      }
  }
  if (plant == "trace_head_stamp") {
    for (trace::Entry &entry : *entries)
      if (entry.type == trace::HEAD_LINK) {
        note("plant: the stamp of the first head link entry raised by one as read");
        entry.stamp++;
        break;
      }
  }
  if (plant == "trace_stamp") {
    for (trace::Entry &entry : *entries)
      if (entry.type == trace::ACCEPTED || entry.type == trace::REJECTED) {
        note("plant: the stamp of the first verdict entry raised by one as read");
        entry.stamp++;
        break;
      }
  }
}

// A capture of marks alone: arm, trigger by a write, and take the unit's
// count of core cycles against the bench's from the mark's stamp.
Task trace_calibrate(Bench &b, trace::Reference &reference) {
  trace::Settings settings;
  settings.classes = 0;
  settings.post = 0;
  co_await trace_setup(b, settings);
  uint64_t armed = 0, marked = 0;
  co_await trace_control(b, reference, 1, &armed);
  co_await trace_control(b, reference, 4, &marked);
  reference.mark(marked);
  TraceState state;
  co_await trace_wait_done(b, &state, 100 * fs_per_us);
  trace::Status status = state.decoded();
  if (!status.triggered || status.stopped || status.lost || state.entries != 1 || state.trigger_index != 0 ||
      state.written != 1)
    fail("a capture of one mark with no post-trigger entries reads %s", state.text().c_str());
  std::vector<trace::Entry> entries;
  co_await trace_read(b, 0, 1, &entries);
  if (entries.size() != 1 || failed()) co_return;
  const trace::Entry &mark = entries[0];
  if (mark.type != trace::MARK || !mark.trigger || mark.loss || mark.payload) {
    fail("the mark of a trigger write reads %s", mark.text().c_str());
    co_return;
  }
  reference.offset = int64_t(mark.stamp) - int64_t(marked);
  note("trace capture %u: the mark of the write taken in core cycle %llu is stamped %u, so the unit's count is "
       "the bench's plus %lld cycles",
       status.number, (unsigned long long)marked, mark.stamp, (long long)*reference.offset);
}

// Match a capture with the reference and report what it holds.
bool trace_match(const trace::Reference &reference, const std::vector<trace::Entry> &entries,
                 const trace::Settings &settings, const trace::CaptureRules &rules, trace::Match &match) {
  if (!trace::match_capture(reference, entries, settings, rules, match)) return false;
  std::array<uint64_t, 9> types{};
  for (const trace::Entry &entry : entries) types[entry.type <= 8 ? entry.type : 0]++;
  note("%zu entries matched with their sources: %llu accepted, %llu rejected, %llu tokens, %llu head link, %llu SRAM, "
       "%llu control, %llu datagrams, %llu marks; %llu events missing, %llu entries with the loss bit",
       entries.size(), (unsigned long long)types[1], (unsigned long long)types[2], (unsigned long long)types[3],
       (unsigned long long)types[4], (unsigned long long)types[5], (unsigned long long)types[6],
       (unsigned long long)types[7], (unsigned long long)types[8], (unsigned long long)match.missing,
       (unsigned long long)match.marked);
  if (match.token_delay_min <= match.token_delay_max)
    note("tokens reach the unit %lld to %lld cycles after their stamp", (long long)match.token_delay_min,
         (long long)match.token_delay_max);
  if (match.sram_delay_min <= match.sram_delay_max)
    note("SRAM entries are stamped %lld to %lld cycles after the wrapper's event", (long long)match.sram_delay_min,
         (long long)match.sram_delay_max);
  return true;
}

// The token of a stamp is six cycles ahead of the token at the port, and
// the distributor's stamp and the unit's count are equal in every cycle.
void check_token_delay(const trace::Match &match) {
  if (match.token_delay_min > match.token_delay_max) return;
  if (match.token_delay_min != 6 || match.token_delay_max != 6)
    fail("tokens reach the unit %lld to %lld cycles after their stamp in the unit's count, the page gives six",
         (long long)match.token_delay_min, (long long)match.token_delay_max);
}

// Wait until every head of the scene has rejoined.
Task heads_live(Bench &b, const Run &run, Femto limit) {
  Femto give_up = b.now() + limit;
  co_await b.until([&b, &run, give_up] {
    if (b.now() > give_up) return true;
    for (int head = 0; head < 4; head++)
      if (run.header.head[head].present && !b.front->live(head)) return false;
    return true;
  });
  if (b.now() > give_up) fail("the heads did not all rejoin within %s", time_text(limit).c_str());
}

// Tell the checks of a core reset in mid-traffic, asserted from the given
// time on, and read TRACE_STATUS at the first access after the release.
Task core_reset_seen(Bench &b, Run &run, Femto asserted) {
  b.host->clear_counts(CORE);
  b.gate->compare_history = false;
  b.front->core_reset();
  b.gate->tolerate(asserted - 200 * fs_per_us, asserted + 200 * fs_per_us);
  uint32_t first_status = co_await b.debug_read(reg::trace_status);
  note("core released, TRACE_STATUS reads 0x%08x at the first access", first_status);
  if (first_status) fail("the first read of TRACE_STATUS after the core reset gives 0x%08x", first_status);
  b.gate->restart(run.header.bins);
  b.ethernet->allow_sequence_restart = true;
}

// Every trace register at its reset value, and the window and TRACE_READ
// zero, after a core reset in mid-traffic.
Task check_trace_reset_values(Bench &b) {
  Response registers;
  co_await ask(b, command_of(b, opcode::read, reg::trace_status, 19), 0, &registers);
  const uint32_t reset_values[19] = {0, 0, 0xffffffffu, 0, 0, 0, 0, 0xfe, 0xfff, 0, 0x3ff07, 2048, 2047, 0, 0, 0, 0, 0, 0};
  for (size_t i = 0; i < registers.data.size() && i < 19; i++)
    if (i != 5 && i != 6 && i != 14 && registers.data[i] != reset_values[i])
      fail("register 0x%04zx reads 0x%08x after the core reset in mid-traffic, its reset value is 0x%08x",
           reg::trace_status + i, registers.data[i], reset_values[i]);
  Response window;
  co_await ask(b, command_of(b, opcode::read, reg::trace_window, 8), 0, &window);
  for (uint32_t word : window.data)
    if (word) fail("the read window reads 0x%08x after the core reset", word);
  std::vector<trace::Entry> entries;
  uint32_t status = 0xffffffffu;
  co_await trace_read(b, 0, 2, &entries, &status);
  for (const trace::Entry &entry : entries)
    if (!entry.zero()) fail("TRACE_READ gives %s after the core reset", entry.text().c_str());
  if (status) fail("TRACE_READ after the core reset reports TRACE_STATUS 0x%08x", status);
}

// Configure the gate again after a core reset and capture once the heads
// have rejoined. The capture must be number 2 and hold exactly the events
// after its arm, and matched is set once its entries are matched.
Task capture_after_core_reset(Bench &b, Run &run, trace::Reference &reference, const trace::Settings &settings,
                              trace::Match *match, bool *matched) {
  TraceState state;
  std::vector<trace::Entry> entries;
  uint64_t armed = 0;
  co_await write_scene_registers(b, run);
  co_await trace_calibrate(b, reference);
  co_await trace_state(b, &state);
  if (state.decoded().number != 1) fail("the first capture after the core reset is number %u", state.decoded().number);
  co_await heads_live(b, run, 2 * rotation_time(run));
  if (failed()) co_return;
  co_await trace_setup(b, settings);
  co_await trace_control(b, reference, 1, &armed);
  co_await b.wait_time(60 * fs_per_us);
  uint64_t stopped = 0;
  co_await trace_control(b, reference, 2, &stopped);
  co_await trace_state(b, &state);
  note("capture after the core reset: %s", state.text().c_str());
  if (state.decoded().state != trace::done || state.decoded().number != 2 || state.entries == 0)
    fail("the capture after the core reset reads %s", state.text().c_str());
  co_await trace_read(b, 0, state.entries, &entries);
  if (failed()) co_return;
  trace::CaptureRules rules;
  rules.arm_cycle = armed;
  rules.complete = state.entries == state.written;
  rules.stop_cycle = stopped;
  rules.trigger_allowed = false;
  if (!trace_match(reference, entries, settings, rules, *match)) co_return;
  *matched = true;
  check_token_delay(*match);
  if (match->missing > state.lost)
    fail("%llu events are missing between kept entries, more than the %u of TRACE_LOST",
         (unsigned long long)match->missing, state.lost);
}

// Excuse the heads' words around a core reset in mid-traffic.
void cut_links(Bench &b, Femto asserted) {
  for (int head = 0; head < 4; head++) {
    b.front->allow_loss(head, asserted, asserted + 100 * fs_per_us);
    b.front->link_cut(head, asserted);
  }
}

// The packer counters and the trace reference's counts start again after a
// core reset.
void restart_counts(Bench &b, Run &run, trace::Reference &reference) {
  reference.restart_counts();
  run.counted_datagrams = b.ethernet->datagrams;
  run.counted_points = b.ethernet->points;
  run.counted_records = b.ethernet->records;
}

std::shared_ptr<SramWatch> watch_sram_events(Bench &b) {
  auto watch = std::make_shared<SramWatch>();
  auto wrapper = b.on_sram_event;
  b.on_sram_event = [&b, wrapper, watch](uint32_t bits) {
    if (wrapper) wrapper(bits);
    watch->made.push_back(Seen{b.now(), b.core_cycle, bits});
  };
  probe::on_fifo = [&b, watch](uint32_t bits) { watch->left.push_back(Seen{b.now(), b.core_cycle + 1, bits}); };
  return watch;
}

// The core reset clears both sides of the event FIFO. The last word to
// leave before the reset names the last event that left, the events made
// after it were in the FIFO and never leave, and every later word must be
// an event made since the reset, in order. The hold register may keep an
// event of the last SRAM cycle before the reset, which then leaves first.
// The unit's copy of the reset can assert an edge after the bench sees it,
// so a word that leaves before that edge counts as one that left before.
FifoAcrossReset fifo_across_core_reset(Bench &b, const SramWatch &watch, Femto in_reset) {
  FifoAcrossReset result;
  Femto unit_reset = in_reset + 20 * fs_per_ns;
  Femto held_from = in_reset - b.sram_period - fs_per_ns;
  std::vector<Seen> before_made, held, after_made;
  for (const Seen &seen : watch.made)
    (seen.time >= in_reset ? after_made : seen.time > held_from ? held : before_made).push_back(seen);
  size_t first_kept = 0;
  const Seen *last_out = nullptr;
  for (const Seen &seen : watch.left)
    if (seen.time < unit_reset) last_out = &seen;
  if (last_out) {
    size_t i = before_made.size();
    while (i > 0 && before_made[i - 1].bits != last_out->bits) i--;
    if (i == 0) {
      fail("the word 0x%06x that left the event FIFO at %s is no event that the wrapper made", last_out->bits,
           time_text(last_out->time).c_str());
      return result;
    }
    first_kept = i;
  }
  result.in_fifo = before_made.size() - first_kept;
  for (size_t i = first_kept; i < before_made.size(); i++)
    note("SRAM event 0x%06x made %s before the core reset was seen had not left the event FIFO",
         before_made[i].bits, time_text(in_reset - before_made[i].time).c_str());
  size_t next = 0, after = 0, kept = 0;
  for (const Seen &seen : watch.left) {
    if (seen.time < unit_reset) continue;
    if (!after && !kept && !held.empty() && seen.bits == held.front().bits) {
      note("SRAM event 0x%06x made %s before the core reset was seen left the event FIFO after the release",
           seen.bits, time_text(in_reset - held.front().time).c_str());
      kept++;
      continue;
    }
    while (next < after_made.size() && after_made[next].bits != seen.bits) next++;
    if (next == after_made.size()) {
      fail("an SRAM event (0x%06x) left the event FIFO at %s, after the core reset reached the unit, and the wrapper "
           "made no such event since the reset",
           seen.bits, time_text(seen.time).c_str());
      return result;
    }
    next++;
    after++;
  }
  note("%zu SRAM events were in the event FIFO at the core reset and never left it, %zu made in the SRAM cycle "
       "before it, %zu made since the reset left it",
       result.in_fifo, held.size(), after);
  if (!after) fail("no SRAM event left the event FIFO after the core reset");
  result.after = after;
  return result;
}

std::shared_ptr<std::vector<Write>> record_writes(Bench &b) {
  auto writes = std::make_shared<std::vector<Write>>();
  probe::on_write = [&b, writes](uint16_t address, uint32_t value) {
    writes->push_back(Write{b.core_cycle + 1, address, value});
  };
  return writes;
}

std::vector<Seen> words_between(const SramWatch &watch, uint64_t armed, uint64_t stopped) {
  std::vector<Seen> words;
  for (const Seen &word : watch.left)
    if (word.cycle > armed && word.cycle < stopped) words.push_back(word);
  return words;
}

bool match_fifo_entries(const std::vector<trace::Entry> &entries, const std::vector<Seen> &words, int64_t offset,
                        size_t loss_entry) {
  for (size_t k = 0; k < entries.size(); k++) {
    const trace::Entry &entry = entries[k];
    if (k >= words.size() || entry.type != trace::SRAM || entry.payload != sram_payload(words[k].bits) ||
        int64_t(entry.stamp) != int64_t(words[k].cycle) + offset) {
      fail("trace entry %zu is not the word that left the event FIFO %zu after the arm: %s", k, k,
           entry.text().c_str());
      return false;
    }
    if (entry.loss != (k == loss_entry)) {
      fail("trace entry %zu %s the loss bit, which belongs to entry %zu alone: %s", k,
           entry.loss ? "carries" : "lacks", loss_entry, entry.text().c_str());
      return false;
    }
  }
  return true;
}

// A core reset in mid-traffic at the full rate during a capture of every
// source but the head links and datagrams. A reset from the reset port is
// asked for in the core cycle after the wrapper made two events within
// 40 ns, so that at least one is in the event FIFO. A RESET command lands
// where its frame ends, after the ring has wrapped, and the registers and
// the window must then read their reset values.
Task core_reset_at_full_rate(Bench &b, bool by_command) {
  if (!need_commands(b)) co_return;
  Run run;
  co_await load_scene(b, run, "tb_full_rate");
  trace::Reference reference(b);
  co_await trace_calibrate(b, reference);
  trace::Settings settings;
  settings.classes = reset_classes;
  uint64_t armed = 0;
  co_await trace_arm(b, reference, settings, &armed);
  play(b, run);
  co_await heads_live(b, run, rotation_time(run));
  co_await b.wait_time((by_command ? 200 : 30) * fs_per_us);
  TraceState state;
  co_await trace_state(b, &state);
  note("capture before the core reset: %s", state.text().c_str());
  if (state.decoded().state == trace::idle || state.written == 0 || (by_command && state.written < 4096))
    fail("the capture running before the core reset reads %s", state.text().c_str());
  if (failed()) co_return;

  // SRAM events at the wrapper and at the exit of the event FIFO
  auto wrapper = b.on_sram_event;
  auto watch = watch_sram_events(b);
  co_await b.wait_time(2 * fs_per_us);

  // the reset, by command or from the port
  Femto asserted = 0;
  size_t frame = 0;
  if (by_command) {
    note("resetting the core domain by a RESET command at the full rate");
    frame = b.host->send(command_of(b, opcode::reset, 1u << CORE));
    b.host->frame(frame).status = 0;
    b.host->frame(frame).count_response = false;
    co_await b.until([&b, frame] { return b.host->frame(frame).end != 0; });
    asserted = b.host->frame(frame).end;
  } else {
    Femto give_up = b.now() + 100 * fs_per_us;
    co_await b.until([&b, watched = watch.get(), give_up] {
      size_t count = watched->made.size();
      return b.now() > give_up || (count >= 2 && watched->made[count - 2].time + 40 * fs_per_ns >= b.now());
    });
    if (b.now() > give_up) {
      fail("the wrapper made no two SRAM events within 40 ns in 100 us");
      co_return;
    }
    note("asking for a core reset from the reset port, two SRAM events made in the last %s",
         time_text(b.now() - watch->made[watch->made.size() - 2].time).c_str());
    co_await pulse_reset(b, uint8_t(1u << CORE));
    asserted = b.now();
  }
  cut_links(b, asserted);
  co_await b.until([&b] { return !b.domain_released(CORE); });
  Femto in_reset = b.now();
  co_await core_reset_seen(b, run, asserted);
  if (by_command) co_await b.host->wait(frame);
  restart_counts(b, run, reference);
  if (by_command) co_await check_trace_reset_values(b);
  if (failed()) co_return;

  // the gate configured again, and a capture once the heads have rejoined
  trace::Match match;
  bool matched = false;
  co_await capture_after_core_reset(b, run, reference, settings, &match, &matched);
  if (!matched) co_return;
  b.on_sram_event = wrapper;
  probe::on_fifo = nullptr;
  FifoAcrossReset fifo = fifo_across_core_reset(b, *watch, in_reset);
  if (failed()) co_return;
  if (!by_command && fifo.in_fifo == 0) fail("no SRAM event was in the event FIFO at the core reset");
  check_every_class(match);
  co_await wind_down(b, run);
}

// A capture after a core reset must hold verdicts, tokens and SRAM accesses.
void check_every_class(const trace::Match &match) {
  uint64_t verdicts = 0;
  for (int lane = 0; lane < 8; lane++) verdicts += match.per_source[lane];
  if (!verdicts || !match.per_source[trace::source_token] || !match.per_source[trace::source_sram])
    fail("the capture after the core reset holds %llu verdicts, %llu tokens and %llu SRAM accesses, not every class",
         (unsigned long long)verdicts, (unsigned long long)match.per_source[trace::source_token],
         (unsigned long long)match.per_source[trace::source_sram]);
}

Task read_head_counters(Bench &b, HeadCounters *counters) {
  for (int head = 0; head < 4; head++)
    for (int k = 0; k < 7; k++) (*counters)[head][k] = co_await b.read(reg::head_counter(head, k));
}

// Record every loss, rejoin and error step at the unit's head ports, in the
// core cycle in which it is there.
std::shared_ptr<std::vector<HeadStep>> record_head_steps(Bench &b) {
  auto port = std::make_shared<std::vector<HeadStep>>();
  b.on_head_lost = [&b, port](uint8_t before, uint8_t lost) {
    for (int head = 0; head < 4; head++)
      if (((before ^ lost) >> head) & 1)
        port->push_back(HeadStep{b.core_cycle + 1, head, ((lost >> head) & 1) ? 0 : 1, 1});
  };
  auto terms_last = std::make_shared<uint64_t>(0);
  probe::on_head_terms = [&b, port, terms_last](uint64_t terms) {
    for (int head = 0; head < 4; head++)
      for (int counter = 1; counter <= 5; counter++) {
        unsigned bit = unsigned((head * 5 + counter - 1) * 2);
        uint64_t changed = terms ^ *terms_last;
        unsigned steps = unsigned(changed >> bit & 1) + unsigned(changed >> (bit + 1) & 1);
        if (steps) port->push_back(HeadStep{b.core_cycle + 1, head, counter + 1, steps});
      }
    *terms_last = terms;
  };
  return port;
}

void stop_head_steps(Bench &b) {
  b.on_head_lost = nullptr;
  probe::on_head_terms = nullptr;
}

HeadSums head_step_sums(const std::vector<trace::Entry> &entries, const std::vector<HeadStep> &port, uint64_t armed,
                        uint64_t stopped) {
  HeadSums sums;
  for (const HeadStep &step : port)
    if (step.cycle > armed && step.cycle < stopped) sums.port[step.head][step.kind] += step.steps;
  for (const trace::Entry &entry : entries)
    if (entry.type == trace::HEAD_LINK && entry.field(55, 53) <= 6)
      sums.entries[entry.field(57, 56)][entry.field(55, 53)] += unsigned(entry.field(52, 50));
  return sums;
}

bool match_head_entries(const std::vector<trace::Entry> &entries, const std::vector<HeadStep> &port, uint64_t armed,
                        uint64_t stopped, int64_t offset, unsigned heads, HeadMatch &match) {
  std::array<std::array<std::deque<uint64_t>, 7>, 4> waiting;
  std::vector<uint64_t> all_cycles;
  for (const HeadStep &step : port) {
    if (step.cycle <= armed || step.cycle >= stopped || !((heads >> step.head) & 1)) continue;
    for (unsigned s = 0; s < step.steps; s++) waiting[step.head][step.kind].push_back(step.cycle);
    all_cycles.push_back(step.cycle);
  }
  auto near = [&all_cycles](uint64_t cycle) {
    return std::count_if(all_cycles.begin(), all_cycles.end(),
                         [cycle](uint64_t other) { return other + 20 >= cycle && other <= cycle + 2; });
  };

  uint64_t last_stamp = 0;
  match = HeadMatch{};
  for (size_t k = 0; k < entries.size(); k++) {
    const trace::Entry &entry = entries[k];
    unsigned head = unsigned(entry.field(57, 56)), kind = unsigned(entry.field(55, 53));
    unsigned number = unsigned(entry.field(52, 50));
    if (entry.type != trace::HEAD_LINK || entry.loss || entry.trigger || kind > 6 || number == 0 ||
        entry.field(49, 0) != 0) {
      fail("trace entry %zu is not a head link entry of one kind without loss or trigger: %s", k,
           entry.text().c_str());
      return false;
    }
    if (k && entry.stamp <= last_stamp) {
      fail("trace entry %zu is stamped %u, not after the entry before it at %llu: %s", k, entry.stamp,
           (unsigned long long)last_stamp, entry.text().c_str());
      return false;
    }
    last_stamp = entry.stamp;
    std::deque<uint64_t> &queue = waiting[head][kind];
    if (queue.size() < number) {
      fail("trace entry %zu stands for %u steps of head %u %s, and %zu wait at the port: %s", k, number, head,
           head_kinds[kind], queue.size(), entry.text().c_str());
      return false;
    }
    uint64_t first = queue.front(), last = first;
    for (unsigned s = 0; s < number; s++) {
      last = queue.front();
      queue.pop_front();
    }
    // A step that joins a count already chosen is taken a cycle sooner.
    int64_t earliest = int64_t(first) + 3 + offset;
    if (int64_t(entry.stamp) < earliest || int64_t(entry.stamp) < int64_t(last) + 2 + offset) {
      fail("trace entry %zu is stamped %u, before its first step reached the port in cycle %lld plus three or its "
           "last in cycle %lld plus two: %s",
           k, entry.stamp, (long long)(int64_t(first) + offset), (long long)(int64_t(last) + offset),
           entry.text().c_str());
      return false;
    }
    bool alone = number == 1 && near(first) == 1;
    if (alone) {
      match.exact++;
      if (int64_t(entry.stamp) != earliest) {
        fail("trace entry %zu stands for one step that reached the port alone in cycle %lld, and is stamped %u, not "
             "three cycles later: %s",
             k, (long long)(int64_t(first) + offset), entry.stamp, entry.text().c_str());
        return false;
      }
    }
    if (number > 1) match.grouped++;
  }
  for (int head = 0; head < 4; head++)
    for (int kind = 0; kind < 7; kind++)
      for (uint64_t cycle : waiting[head][kind])
        if (cycle + 16 < stopped) {
          fail("a %s step of head %d at the port in cycle %llu was not recorded", head_kinds[kind], head,
               (unsigned long long)cycle);
          return false;
        }
  note("%zu head link entries, %llu of them alone at the port and stamped exactly three cycles after it, %llu "
       "standing for more than one step",
       entries.size(), (unsigned long long)match.exact, (unsigned long long)match.grouped);
  if (match.exact == 0) fail("no head link event reached the port alone, so no stamp was checked exactly");
  return true;
}

}  // namespace tb
