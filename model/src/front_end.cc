// Head receiver and bridge model

#include <algorithm>
#include <map>

#include "pg_model.h"

namespace pg {

// head receiver
struct HeadReceiverModel::State {
  unsigned bins;
  unsigned loss_limit;
  std::array<uint64_t, HEAD_COUNTERS> counters{};
  uint32_t window = 0;
  bool searching = true;
  bool rotation_seen = false;
  Word96 rotation_word;
  uint32_t rotation = 0;
  uint32_t base = 0;
  int64_t rotation_index = 0;
  int64_t last_shot = 0;
  uint8_t shot_channel = 0;
  uint16_t shot_bin = 0;
  uint8_t shot_count = 0;
  int next_index = 0;

  State(unsigned bins_, unsigned loss_limit_) : bins(bins_), loss_limit(loss_limit_) {}

  int64_t per_rotation() const { return int64_t(bins) * channel_count; }

  int64_t position(int64_t rotation_number, unsigned bin, unsigned channel) const {
    return rotation_number * per_rotation() + int64_t(bin) * channel_count + channel;
  }

  bool near_end() const {
    return last_shot >= (rotation_index + 1) * per_rotation() - 64;
  }

  bool follows(int64_t candidate) const {
    return candidate > last_shot && candidate - last_shot <= 64;
  }

  bool window_over() const { return unsigned(__builtin_popcount(window)) > loss_limit; }

  WordClass classify(const Word96 &word, std::vector<ForwardedWord> &forwarded);
};

HeadReceiverModel::HeadReceiverModel(unsigned bins, unsigned loss_limit)
    : state(std::make_shared<State>(bins, loss_limit)) {}

WordClass HeadReceiverModel::receive(const Word96 &word, std::vector<ForwardedWord> &forwarded) {
  State &s = *state;
  WordClass result = s.classify(word, forwarded);

  // shift every received word into the window, lost or live
  bool bad = result == WordClass::CRC_ERROR || result == WordClass::FRAMING_ERROR ||
             result == WordClass::SEQUENCE_ERROR;
  s.window = (s.window << 1) | (bad ? 1u : 0u);
  return result;
}

WordClass HeadReceiverModel::State::classify(const Word96 &word, std::vector<ForwardedWord> &forwarded) {
  State &s = *this;
  WordCheck check = check_word(word);
  if (check != WordCheck::GOOD) {
    s.rotation_seen = false;
    if (check == WordCheck::CRC_ERROR) {
      s.counters[HEAD_CRC_ERRORS]++;
      return WordClass::CRC_ERROR;
    }
    s.counters[HEAD_FRAMING_ERRORS]++;
    return WordClass::FRAMING_ERROR;
  }
  LinkWord fields = unpack_word(word);

  // rejoin search
  if (s.searching) {
    if (WordType(fields.type) == WordType::ROTATION) {
      s.rotation_seen = true;
      s.rotation_word = word;
      return WordClass::SEARCH;
    }
    bool start = s.rotation_seen && WordType(fields.type) == WordType::SHOT && fields.channel == 0 &&
                 fields.bin == 0;
    if (!start) {
      s.rotation_seen = false;
      return WordClass::SEARCH;
    }
    s.rotation_seen = false;

    // Stay lost while the window is over the limit. The SHOT has not entered
    // the window yet, so the 32 words up to the ROTATION decide.
    if (s.window_over())
      return WordClass::SEARCH;
    s.searching = false;
    s.rotation = unpack_word(s.rotation_word).rotation;
    s.base = fields.shot;
    s.rotation_index = 0;
    s.last_shot = 0;
    s.shot_channel = 0;
    s.shot_bin = 0;
    s.shot_count = fields.count;
    s.next_index = 0;
    forwarded.push_back(ForwardedWord{s.rotation_word, true, false});
    forwarded.push_back(ForwardedWord{word, false, false});
    s.counters[HEAD_GOOD] += 2;
    return WordClass::GOOD;
  }

  // sequence check
  switch (WordType(fields.type)) {
    case WordType::ROTATION:
      if (fields.rotation == ((s.rotation + 1) & 0xffffff) && s.near_end()) {
        s.rotation = fields.rotation;
        s.base += s.bins;
        s.rotation_index++;
        forwarded.push_back(ForwardedWord{word, false, false});
        s.counters[HEAD_GOOD]++;
        return WordClass::GOOD;
      }
      break;
    case WordType::SHOT: {
      int64_t here = s.position(s.rotation_index, fields.bin, fields.channel);
      bool good = fields.bin < s.bins && fields.shot - fields.bin == s.base && s.follows(here);
      bool repair = false;
      if (!good && fields.bin == 0 && fields.shot == s.base + s.bins && s.near_end()) {
        here = s.position(s.rotation_index + 1, 0, fields.channel);
        repair = s.follows(here);
      }
      if (!good && !repair)
        break;
      if (repair) {
        Word96 rotation = pack_word(LinkWord{uint8_t(WordType::ROTATION), (s.rotation + 1) & 0xffffff});
        s.rotation = (s.rotation + 1) & 0xffffff;
        s.base += s.bins;
        s.rotation_index++;
        forwarded.push_back(ForwardedWord{rotation, false, true});
        s.counters[HEAD_REPAIRED]++;
      }
      s.last_shot = here;
      s.shot_channel = fields.channel;
      s.shot_bin = fields.bin;
      s.shot_count = fields.count;
      s.next_index = 0;
      forwarded.push_back(ForwardedWord{word, false, false});
      s.counters[HEAD_GOOD]++;
      return WordClass::GOOD;
    }
    case WordType::RETURN: {
      if (fields.channel == s.shot_channel && fields.bin == s.shot_bin) {
        if (fields.index >= s.next_index && fields.index < s.shot_count) {
          s.next_index = fields.index + 1;
          forwarded.push_back(ForwardedWord{word, false, false});
          s.counters[HEAD_GOOD]++;
          return WordClass::GOOD;
        }
        break;
      }
      bool orphan = s.follows(s.position(s.rotation_index, fields.bin, fields.channel)) ||
                    s.follows(s.position(s.rotation_index + 1, fields.bin, fields.channel));
      if (orphan) {
        s.counters[HEAD_ORPHANS]++;
        return WordClass::ORPHAN;
      }
      break;
    }
  }
  s.counters[HEAD_SEQUENCE_ERRORS]++;
  return WordClass::SEQUENCE_ERROR;
}

void HeadReceiverModel::set_lost() {
  state->searching = true;
  state->rotation_seen = false;
}

void HeadReceiverModel::set_loss_limit(unsigned limit) { state->loss_limit = limit; }

bool HeadReceiverModel::searching() const { return state->searching; }

uint32_t HeadReceiverModel::window() const { return state->window; }

unsigned HeadReceiverModel::window_errors() const { return unsigned(__builtin_popcount(state->window)); }

bool HeadReceiverModel::window_over() const { return state->window_over(); }

const std::array<uint64_t, HEAD_COUNTERS> &HeadReceiverModel::counters() const { return state->counters; }

std::array<uint64_t, HEAD_COUNTERS> &HeadReceiverModel::counters() { return state->counters; }

// front end
namespace {

constexpr uint64_t clock_limit_ps = 1000000;
constexpr uint64_t good_word_limit_ps = 6000000;

struct Arrival {
  uint64_t time_ps = 0;
  uint64_t order = 0;
  uint8_t head = 0;
  EventKind kind = EventKind::WORD;
  Word96 word;
};

struct HeadWatch {
  HeadReceiverModel receiver;
  bool live = false;
  bool stopped = false;
  uint64_t stop_ps = 0;
  uint64_t last_good_ps = 0;
  LossRule rule = LossRule::NONE;
  ParameterSet set;
  HeadWatch(unsigned bins, unsigned loss_limit) : receiver(bins, loss_limit) {}
};

}  // namespace

struct FrontEndModel::State {
  SceneHeader header;
  std::vector<HeadWatch> heads;
  std::multimap<std::pair<uint64_t, uint64_t>, Arrival> pending;
  uint64_t order = 0;
  std::deque<LaneToken> tokens;
  bool stamped = false;
  uint32_t last_stamp = 0;
  uint64_t made = 0;
  std::vector<ForwardedWord> forwarded;

  explicit State(const SceneHeader &header_) : header(header_) {
    for (int h = 0; h < head_count; h++)
      heads.emplace_back(header.bins, header.loss_limit);
  }

  void emit(uint64_t time_ps, int head, const LaneToken &token_in) {
    LaneToken token = token_in;
    uint64_t cycle = (time_ps + core_period_ps - 1) / core_period_ps;
    uint32_t stamp = uint32_t(cycle);
    if (stamped && int32_t(stamp - last_stamp) <= 0)
      stamp = last_stamp + 1;
    stamped = true;
    last_stamp = stamp;
    token.stamp = stamp;
    token.head = head;
    tokens.push_back(token);
    made++;
  }

  void declare_lost(int head, uint64_t time_ps, LossRule rule) {
    HeadWatch &watch = heads[head];
    watch.live = false;
    watch.rule = rule;
    watch.receiver.set_lost();
    watch.receiver.counters()[HEAD_LOSSES]++;
    LaneToken token;
    token.kind = TokenKind::LOST;
    emit(time_ps, head, token);
  }

  // Fire the clock and good-word timers that expire before the given time.
  void run_timers(uint64_t time_ps) {
    for (;;) {
      int first = -1;
      uint64_t first_ps = 0;
      LossRule first_rule = LossRule::NONE;
      for (int h = 0; h < head_count; h++) {
        const HeadWatch &watch = heads[h];
        if (!watch.live)
          continue;
        uint64_t due = watch.last_good_ps + good_word_limit_ps;
        LossRule rule = LossRule::NO_GOOD_WORD;
        if (watch.stopped && watch.stop_ps + clock_limit_ps < due) {
          due = watch.stop_ps + clock_limit_ps;
          rule = LossRule::CLOCK;
        }
        if (due <= time_ps && (first < 0 || due < first_ps)) {
          first = h;
          first_ps = due;
          first_rule = rule;
        }
      }
      if (first < 0)
        return;
      declare_lost(first, first_ps, first_rule);
    }
  }

  void arrive(const Arrival &arrival) {
    run_timers(arrival.time_ps);
    HeadWatch &watch = heads[arrival.head];
    if (arrival.kind == EventKind::CLOCK_STOP) {
      watch.stopped = true;
      watch.stop_ps = arrival.time_ps;
      return;
    }
    if (arrival.kind == EventKind::CLOCK_START) {
      watch.stopped = false;
      return;
    }

    forwarded.clear();
    WordClass result = watch.receiver.receive(arrival.word, forwarded);
    if (result == WordClass::GOOD) {
      watch.last_good_ps = arrival.time_ps;
      if (!forwarded.empty() && forwarded.front().rejoin)
        watch.live = true;
    }
    for (const ForwardedWord &item : forwarded) {
      LaneToken token;
      switch (WordType(item.word.field(95, 92))) {
        case WordType::ROTATION: token.kind = TokenKind::ROTATION; break;
        case WordType::SHOT: token.kind = TokenKind::SHOT; break;
        default: token.kind = TokenKind::RETURN; break;
      }
      token.rejoin = item.rejoin;
      token.repaired = item.repaired;
      token.word = item.word;
      if (token.kind == TokenKind::SHOT) {
        LinkWord fields = unpack_word(item.word);
        write_shot_code(token.word, code_intervals(watch.set.seeds[fields.channel], fields.shot));
      } else if (token.kind == TokenKind::ROTATION) {
        write_rotation_parameters(token.word, watch.set);
      }
      emit(arrival.time_ps, arrival.head, token);
    }
    if (watch.live && watch.receiver.window_over())
      declare_lost(arrival.head, arrival.time_ps, LossRule::ERROR_WINDOW);
  }

  void settle(uint64_t time_ps) {
    while (!pending.empty() && pending.begin()->first.first <= time_ps) {
      Arrival arrival = pending.begin()->second;
      pending.erase(pending.begin());
      arrive(arrival);
    }
    run_timers(time_ps);
  }
};

FrontEndModel::FrontEndModel(const SceneHeader &header) : state(std::make_shared<State>(header)) {}

void FrontEndModel::set_parameters(int head, const ParameterSet &set) { state->heads[head & 3].set = set; }

void FrontEndModel::feed(const SceneEvent &event) {
  State &s = *state;
  if (event.kind == EventKind::WORD && event.mark == Mark::DROPPED) {
    s.settle(event.time_ps);
    return;
  }
  Arrival arrival;
  arrival.head = event.head & 3;
  arrival.kind = event.kind;
  arrival.word = event.word;
  arrival.time_ps = event.kind == EventKind::WORD ? word_end_ps(s.header, event) : event.time_ps;
  arrival.order = s.order++;
  s.pending.emplace(std::make_pair(arrival.time_ps, arrival.order), arrival);
  s.settle(event.time_ps);
}

void FrontEndModel::finish(uint64_t end_ps) { state->settle(end_ps); }

bool FrontEndModel::pop(LaneToken &token) {
  if (state->tokens.empty())
    return false;
  token = state->tokens.front();
  state->tokens.pop_front();
  return true;
}

const std::array<uint64_t, HEAD_COUNTERS> &FrontEndModel::counters(int head) const {
  return state->heads[head & 3].receiver.counters();
}

bool FrontEndModel::lost(int head) const { return !state->heads[head & 3].live; }

LossRule FrontEndModel::last_loss_rule(int head) const { return state->heads[head & 3].rule; }

uint64_t FrontEndModel::tokens_made() const { return state->made; }

}  // namespace pg
