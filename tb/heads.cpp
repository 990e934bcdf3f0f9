// Head link emulators

#include <cmath>

#include "svdpi.h"
#include "tb.h"

namespace tb {

void HeadLink::set_ppm(double ppm) {
  ppm_ = ppm;
  period = Femto(std::llround(double(pg::nominal_period_fs) / (1.0 + ppm * 1e-6)));
}

void HeadLink::queue_word(Femto time, const pg::Word96 &word, pg::Mark mark) {
  if (mark == pg::Mark::DROPPED) {
    words_dropped++;
    return;
  }
  queue.push_back(Pending{time, false, false, word, mark});
}

void HeadLink::queue_clock(Femto time, bool run) {
  queue.push_back(Pending{time, true, run, pg::Word96{}, pg::Mark::NONE});
}

void HeadLink::queue_lone_frame(Femto time, bool rising) {
  Pending pending{time, false, false, pg::Word96{}, pg::Mark::NONE, rising ? 1 : 2};
  auto place = queue.begin();
  while (place != queue.end() && place->time <= time) ++place;
  queue.insert(place, pending);
}

void HeadLink::clear_queue() {
  queue.clear();
}

void HeadLink::cycle(Femto now, int &pins, Femto &edge) {
  // apply clock events that are due
  while (!queue.empty() && queue.front().clock_event &&
         queue.front().time <= (running ? next_edge : now)) {
    bool run = queue.front().run;
    if (run && !running) next_edge = std::max(queue.front().time, now + period / 2);
    if (run != running && on_clock) on_clock(run, queue.front().time);
    running = run;
    queue.pop_front();
  }

  if (!running) {
    // Words that fall due while the clock is stopped are never sent.
    while (!queue.empty() && !queue.front().clock_event && queue.front().time <= now) {
      words_lost_stopped++;
      queue.pop_front();
    }
    Femto wake = now + 1000 * fs_per_ns;
    if (!queue.empty() && queue.front().time < wake) wake = std::max(queue.front().time, now + 1);
    pins = 0;
    edge = wake;
    current_left = 0;
    return;
  }

  edge = next_edge;
  next_edge += period;
  cycles++;

  // send a lone FRAME sample in an idle cycle
  if (current_left == 0 && !queue.empty() && queue.front().lone_frame && queue.front().time <= edge) {
    pins = 1 << 8 | (queue.front().lone_frame == 1 ? 1 << 4 : 1 << 5);
    queue.pop_front();
    lone_frames_sent++;
    return;
  }

  // start the next word on its first edge
  if (current_left == 0 && !queue.empty() && !queue.front().clock_event &&
      queue.front().time <= edge) {
    current = queue.front().word;
    current_left = int(pg::word_cycles);
    SentWord sent;
    sent.number = words_sent++;
    sent.word = current;
    sent.mark = queue.front().mark;
    sent.start = edge;
    sent.end = edge + period * pg::word_cycles;
    queue.pop_front();
    if (on_sent) on_sent(sent);
  }

  pins = 1 << 8;
  if (current_left > 0) {
    int k = int(pg::word_cycles) - current_left;
    pins |= current.bit(95 - 4 * k) << 0;
    pins |= current.bit(93 - 4 * k) << 1;
    pins |= current.bit(94 - 4 * k) << 2;
    pins |= current.bit(92 - 4 * k) << 3;
    if (k == 0) pins |= 3 << 4;
    current_left--;
  }
}

}  // namespace tb

extern "C" void tb_head_cycle(int head, long long cycle, int *pins, long long *edge_fs) {
  (void)cycle;
  tb::Bench &bench = tb::bench();
  tb::Femto edge = 0;
  bench.heads[head & 3].cycle(bench.now(), *pins, edge);
  *edge_fs = (long long)edge;
}

extern "C" long long tb_head_period_fs(int head) {
  return (long long)tb::bench().heads[head & 3].period;
}
