// Testbench entry

#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cstdio>
#include <cstring>
#include <map>

#include "Vtb_top.h"
#include "checks.h"
#include "verilated.h"

namespace tb {
const std::string &failure_text();
Task power_up(Bench &b);
Task command_path_up(Bench &b);
}  // namespace tb

using namespace tb;

namespace {

std::string plusarg(const char *name) {
  const char *value = Verilated::commandArgsPlusMatch(name);
  if (!value || !*value) return "";
  const char *equals = std::strchr(value, '=');
  return equals ? std::string(equals + 1) : std::string("1");
}

const TestCase *find_test(const std::string &name) {
  for (const TestCase &test : test_list())
    if (name == test.name) return &test;
  return nullptr;
}

// Run the simulation until the task ends, the bench stops or time runs out.
bool simulate(VerilatedContext &context, Vtb_top &top, Task &task, Femto limit) {
  Bench &b = bench();
  while (!b.finished && !task.done()) {
    top.eval();
    if (!top.eventsPending()) {
      fail("simulation ran out of events");
      break;
    }
    context.time(top.nextTimeSlot());
    if (context.time() > limit) {
      fail("time-out at %s", time_text(context.time()).c_str());
      break;
    }
  }
  return task.done() && !failed();
}

// Write this process's line coverage, one file per test and per branch. A
// build without coverage refuses the option, so a coverage run never passes
// without its data.
bool write_coverage(VerilatedContext &context, const TestCase &test) {
  std::string dir = plusarg("coverage");
  if (dir.empty()) return true;
#if VM_COVERAGE
  Bench &b = bench();
  std::string name = test.name;
  if (b.branch >= 0) name += ".branch" + std::to_string(b.branch);
  std::string path = dir + "/" + name + ".dat";
  context.coveragep()->write(path);
  note("coverage written to %s", path.c_str());
  return true;
#else
  (void)context;
  (void)test;
  note("+coverage given to a build without coverage");
  return false;
#endif
}

int run_test(VerilatedContext &context, Vtb_top &top, const TestCase &test) {
  Bench &b = bench();
  note("test %s: %s", test.name, test.summary);
  // A checker plant starts with the test, so the shared power-up runs clean.
  b.options.plant = plusarg("plant");
  if (!b.options.plant.empty()) note("plant: %s", b.options.plant.c_str());
  b.by_command = b.options.registers_by_command && !test.debug_port && (!netlist_run || test.at_pins);
  note("register accesses %s", b.by_command ? "by command" : "through the debug port");
  auto wall = std::chrono::steady_clock::now();
  HistoryOrderTotals order_before = history_order_totals();
  Task body = test.body(b);
  body.start();
  Femto limit = b.now() + Femto(b.options.timeout_ms * double(fs_per_ms));
  bool passed = simulate(context, top, body, limit);
  HistoryOrderTotals order = history_order_totals();
  note("read order check: %llu history reads and %llu writes of the lanes seen, %llu writes without an open read, "
       "%llu open reads forgotten at a closed port or reset", (unsigned long long)(order.reads - order_before.reads),
       (unsigned long long)(order.writes - order_before.writes),
       (unsigned long long)(order.writes_unmatched - order_before.writes_unmatched),
       (unsigned long long)(order.reads_forgotten - order_before.reads_forgotten));
  if (!write_coverage(context, test)) {
    fail("coverage data not written");
    passed = false;
  }

  // every recorded token must have been played back
  if (passed && netlist_run && !b.token_replay.empty()) {
    fail("%zu recorded tokens were never played back, the first of core cycle %llu",
         b.token_replay.size(), (unsigned long long)b.token_replay.front().cycle);
    passed = false;
  }
  if (b.token_record) std::fflush(b.token_record);

  // A branch that the test forked ends here, and the test reports it.
  if (b.branch >= 0) {
    if (!passed && !failed()) fail("branch did not finish");
    if (passed) note("branch %d passed", b.branch);
    else note("branch %d failed: %s", b.branch, failure_text().c_str());
    std::fflush(stdout);
    _exit(passed ? 0 : 1);
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
  if (passed) {
    note("PASS %s (%.1f s)", test.name, seconds);
  } else {
    if (!failed()) fail("test did not finish");
    note("FAIL %s: %s (%.1f s)", test.name, failure_text().c_str(), seconds);
  }
  return passed ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
#ifdef TB_TRACE
  context->traceEverOn(true);
#endif
  Bench &b = bench();

  if (!plusarg("list").empty()) {
    for (const TestCase &test : test_list())
      std::printf("%-26s %-4s %s\n", test.name, test.ci ? "ci" : test.full ? "full" : "", test.summary);
    return 0;
  }

  // options
  std::string tests = plusarg("tests");
  b.options.test = plusarg("test");
  if (!plusarg("seed").empty()) b.options.seed = uint32_t(std::stoul(plusarg("seed")));
  if (!plusarg("timeout_ms").empty()) b.options.timeout_ms = std::stod(plusarg("timeout_ms"));
  if (!plusarg("scenes").empty()) b.options.scene_dir = plusarg("scenes");
  if (!plusarg("latency_bound_us").empty()) b.options.latency_bound_us = std::stod(plusarg("latency_bound_us"));
  b.options.swap_points = !plusarg("swap_points").empty();
  b.options.no_history = !plusarg("no_history").empty();
  b.options.excuse_undriven_writes = !plusarg("excuse_undriven_writes").empty();
  b.options.excuse_fifo_writes = !plusarg("excuse_fifo_writes").empty();
  b.options.excuse_mdc_period = !plusarg("excuse_mdc_period").empty();
  if (plusarg("registers") == "debug") b.options.registers_by_command = false;
  if (!plusarg("recovery_watch_ms").empty()) b.options.recovery_watch_ms = std::stod(plusarg("recovery_watch_ms"));
  if (!plusarg("recovery_shot_ns").empty()) b.options.recovery_shot_ns = std::stod(plusarg("recovery_shot_ns"));
  b.options.recovery_unchecked = !plusarg("recovery_unchecked").empty();
  if (!plusarg("recovery_stall_us").empty()) b.options.recovery_stall_us = std::stod(plusarg("recovery_stall_us"));
  if (!plusarg("recovery_returns").empty())
    b.options.recovery_returns = unsigned(std::stoul(plusarg("recovery_returns")));
  b.options.record_tokens = plusarg("record_tokens");
  b.options.replay_tokens = plusarg("replay_tokens");
  int jobs = plusarg("jobs").empty() ? 2 : std::stoi(plusarg("jobs"));
  std::string log_dir = plusarg("logs").empty() ? "." : plusarg("logs");

  std::vector<const TestCase *> selected;
  // the full-length tests run only as their own set
  if (tests == "ci" || tests == "all" || tests == "full") {
    for (const TestCase &test : test_list())
      if (tests == "full" ? test.full : !test.full && (tests == "all" || test.ci)) selected.push_back(&test);
  } else {
    std::string list = tests.empty() ? b.options.test : tests;
    size_t start = 0;
    while (start <= list.size()) {
      size_t comma = list.find(',', start);
      std::string name = list.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
      if (!name.empty()) {
        const TestCase *test = find_test(name);
        if (!test) {
          std::printf("unknown test %s\n", name.c_str());
          std::printf("0 passed, 1 failed\n");
          return 2;
        }
        selected.push_back(test);
      }
      if (comma == std::string::npos) break;
      start = comma + 1;
    }
  }
  if (selected.empty()) {
    std::printf("no test selected, use +test=NAME, +tests=a,b or +tests=ci\n");
    std::printf("0 passed, 1 failed\n");
    return 2;
  }

  // clocks of the board, shared by every test
  b.osc_period = Femto(40000000.0 / (1.0 + 30e-6));
  b.rx_period = Femto(8000000.0 / (1.0 - 70e-6));
  for (int head = 0; head < 4; head++) b.heads[head].next_edge = Femto(head) * 1234567;

  // A netlist run takes the model's input from the recording of an RTL run.
  if (netlist_run && b.options.replay_tokens.empty()) {
    std::printf("the netlist run needs +replay_tokens=FILE from an RTL run with +record_tokens=FILE\n");
    std::printf("0 passed, %zu failed\n", selected.size());
    return 2;
  }
  if (netlist_run && !b.load_replay(b.options.replay_tokens)) {
    std::printf("FAIL: %s\n", failure_text().c_str());
    std::printf("0 passed, %zu failed\n", selected.size());
    return 1;
  }
  if (!b.options.record_tokens.empty()) {
    b.token_record = std::fopen(b.options.record_tokens.c_str(), "w");
    if (!b.token_record) {
      std::printf("cannot write %s\n", b.options.record_tokens.c_str());
      std::printf("0 passed, %zu failed\n", selected.size());
      return 2;
    }
  }
  if (netlist_run) note("netlist run, %zu recorded tokens to play back", b.token_replay.size());

  auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");
  b.host = std::make_unique<HostPort>(b);
  b.ethernet = std::make_unique<EthernetCheck>(b);
  note("power-up, seed %u, %zu test%s", b.options.seed, selected.size(), selected.size() == 1 ? "" : "s");
  Task prefix = power_up(b);
  prefix.start();
  if (!simulate(*context, *top, prefix, 15 * fs_per_ms)) {
    note("FAIL power-up: %s", failure_text().c_str());
    std::printf("0 passed, %zu failed\n", selected.size());
    return 1;
  }

  // Tests on the debug port or at the pins start at the end of the clear.
  // The others wait until the PHY leaves its reset and a PING has been
  // answered.
  std::vector<const TestCase *> early, late;
  for (const TestCase *test : selected)
    (test->debug_port || test->at_pins || netlist_run || !b.options.registers_by_command ? early : late)
        .push_back(test);
  auto bring_up_commands = [&]() {
    Task path = command_path_up(b);
    path.start();
    if (simulate(*context, *top, path, 15 * fs_per_ms)) return true;
    note("FAIL command path: %s", failure_text().c_str());
    return false;
  };

  // one test runs here, several run in children that share the power-up
  if (selected.size() == 1) {
    if (!late.empty() && !bring_up_commands()) {
      std::printf("0 passed, 1 failed\n");
      return 1;
    }
    int result = run_test(*context, *top, *selected[0]);
    top->final();
    std::printf("%d passed, %d failed\n", result == 0, result != 0);

    // Leave without the model's destructors, as the children do, because
    // Verilator's teardown of the suspended timing processes crashed after
    // ic_resets had passed.
    std::fflush(stdout);
    _exit(result);
  }

  std::vector<std::pair<const TestCase *, int>> results;
  auto run_set = [&](const std::vector<const TestCase *> &set) {
    std::fflush(stdout);
    std::map<pid_t, const TestCase *> running;
    size_t next = 0;
    while (next < set.size() || !running.empty()) {
      while (next < set.size() && int(running.size()) < jobs) {
        const TestCase *test = set[next++];
        pid_t pid = fork();
        if (pid == 0) {
          std::string path = log_dir + "/" + test->name + ".log";
          if (!std::freopen(path.c_str(), "w", stdout)) _exit(3);
          int result = run_test(*context, *top, *test);
          std::fflush(stdout);
          _exit(result);
        }
        std::printf("started %s\n", test->name);
        std::fflush(stdout);
        running[pid] = test;
      }
      int status = 0;
      pid_t pid = wait(&status);
      if (pid < 0) break;
      const TestCase *test = running[pid];
      running.erase(pid);
      int code = WIFEXITED(status) ? WEXITSTATUS(status) : 128 + WTERMSIG(status);
      results.emplace_back(test, code);
      std::string path = log_dir + "/" + test->name + ".log";
      std::string verdict;
      if (FILE *log = std::fopen(path.c_str(), "r")) {
        char line[4096];
        while (std::fgets(line, sizeof line, log))
          if (std::strstr(line, "] PASS ") || std::strstr(line, "] FAIL ")) verdict = line;
        std::fclose(log);
      }
      if (verdict.empty()) verdict = "no verdict in " + path + "\n";
      std::printf("%s %s: %s", code == 0 ? "PASS" : "FAIL", test->name, verdict.c_str());
      std::fflush(stdout);
    }
  };
  run_set(early);
  if (!late.empty()) {
    if (bring_up_commands()) {
      run_set(late);
    } else {
      for (const TestCase *test : late) {
        results.emplace_back(test, 1);
        std::printf("FAIL %s: the command path did not come up\n", test->name);
      }
    }
  }

  // failures listed with their cause do not fail the run
  std::map<std::string, std::string> known;
  std::string known_path = plusarg("known");
  if (!known_path.empty()) {
    FILE *list = std::fopen(known_path.c_str(), "r");
    if (!list) {
      std::printf("cannot read %s\n", known_path.c_str());
      std::printf("0 passed, %zu failed\n", selected.size());
      return 1;
    }
    char line[1024];
    while (std::fgets(line, sizeof line, list)) {
      if (line[0] == '#' || !std::strchr(line, ':')) continue;
      std::string text(line);
      known[text.substr(0, text.find(':'))] = text.substr(text.find(':') + 1);
    }
    std::fclose(list);
  }
  int passed = 0, failed_count = 0, unlisted = 0;
  for (auto &result : results) {
    if (result.second == 0) {
      passed++;
      if (known.count(result.first->name))
        std::printf("note: %s passes but is listed in %s\n", result.first->name, known_path.c_str());
    } else {
      failed_count++;
      if (known.count(result.first->name))
        std::printf("known failure %s:%s", result.first->name, known[result.first->name].c_str());
      else
        unlisted++;
    }
  }
  if (failed_count) std::printf("%d of %d failures are not listed as known\n", unlisted, failed_count);
  std::printf("%d passed, %d failed\n", passed, failed_count);
  return unlisted ? 1 : 0;
}
