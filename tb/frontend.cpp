// Front end against the stimulus

#include <algorithm>

#include "checks.h"

namespace tb {

namespace {

const char *kind_name(pg::TokenKind kind) {
  switch (kind) {
    case pg::TokenKind::ROTATION: return "ROTATION";
    case pg::TokenKind::SHOT: return "SHOT";
    case pg::TokenKind::RETURN: return "RETURN";
    default: return "LOST";
  }
}

std::string describe_token(const pg::LaneToken &token) {
  char text[200];
  std::snprintf(text, sizeof text, "%s head %d stamp %u%s%s word %s", kind_name(token.kind), token.head,
                token.stamp, token.rejoin ? " rejoin" : "", token.repaired ? " repaired" : "",
                token.word.hex().c_str());
  return text;
}

bool good_word(const SentWord &word) {
  return word.mark != pg::Mark::DROPPED && pg::check_word(word.word) == pg::WordCheck::GOOD;
}

}  // namespace

FrontEndCheck::FrontEndCheck(Bench &bench_, unsigned bins_) : bench(bench_), bins(bins_) {}

void FrontEndCheck::word_sent(int head, const SentWord &word) {
  HeadState &state = heads[head];
  state.history.push_back(word);
  state.unfed.push_back(word);
  if (state.history.size() >= 2 && rejoin_start(state.history, state.history.size() - 2))
    state.rejoin_pairs.push_back({state.history[state.history.size() - 2].start, word.end, word.number});

  // Keep the words that a rejoin search may still need. A live head keeps
  // every word not yet seen, because a ROTATION word dropped for room can
  // start the search long before the LOST token shows it.
  Femto keep_from = 0;
  if (state.searching) {
    keep_from = std::min(state.lost_time > 20 * fs_per_us ? state.lost_time - 20 * fs_per_us : 0, state.search_from);
  } else {
    keep_from = word.end > 50 * fs_per_us ? word.end - 50 * fs_per_us : 0;
    if (!state.expected.empty()) keep_from = std::min(keep_from, state.expected.front().end);
    if (!state.unfed.empty()) keep_from = std::min(keep_from, state.unfed.front().end);
  }
  while (!state.history.empty() && state.history.front().end < keep_from) state.history.pop_front();
}

void FrontEndCheck::count_window(int head, const SentWord &word, pg::WordClass result) {
  HeadState &state = heads[head];
  // A word fed again after a rejoin that waited is still a good word.
  if (result == pg::WordClass::GOOD) state.last_good = std::max(state.last_good, word.end);
  if (state.window_counted && word.number <= state.window_number) return;
  state.window_counted = true;
  state.window_number = word.number;
  bool bad = result == pg::WordClass::CRC_ERROR || result == pg::WordClass::FRAMING_ERROR ||
             result == pg::WordClass::SEQUENCE_ERROR;
  state.window = (state.window << 1) | (bad ? 1 : 0);
  if (result == pg::WordClass::GOOD) state.last_good = word.end;
  bool over = unsigned(__builtin_popcount(state.window)) > loss_limit;
  if (over && state.window_over == 0) {
    state.window_over = word.end;
    if (state.live) state.faults.emplace_back(word.end, "bad words over the loss limit");
  }
  if (!over) state.window_over = 0;
  state.window_over_after[word.number] = over;
  while (state.window_over_after.size() > 4096) state.window_over_after.erase(state.window_over_after.begin());
}

// The window as it stood after the given word and the word before it.
bool FrontEndCheck::window_over_at(int head, uint64_t number) const {
  const auto &after = heads[head].window_over_after;
  for (uint64_t n : {number, number - 1}) {
    auto found = after.find(n);
    if (found != after.end() && found->second) return true;
  }
  return false;
}

void FrontEndCheck::feed(int head, Femto upto) {
  HeadState &state = heads[head];
  std::vector<pg::ForwardedWord> forwarded;
  while (!state.unfed.empty() && state.unfed.front().end <= upto) {
    const SentWord &word = state.unfed.front();
    if (state.searching) {
      pg::WordCheck check = pg::check_word(word.word);
      count_window(head, word, check == pg::WordCheck::CRC_ERROR       ? pg::WordClass::CRC_ERROR
                               : check == pg::WordCheck::FRAMING_ERROR ? pg::WordClass::FRAMING_ERROR
                                                                       : pg::WordClass::SEARCH);
    } else {
      forwarded.clear();
      pg::WordClass result = state.receiver->receive(word.word, forwarded);
      count_window(head, word, result);
      for (const pg::ForwardedWord &item : forwarded)
        state.expected.push_back(Expected{item, word.number, word.end});
    }
    state.unfed.pop_front();
  }
}

bool FrontEndCheck::word_matches(const pg::LaneToken &token, const pg::ForwardedWord &word) const {
  if (token.rejoin != word.rejoin || token.repaired != word.repaired) return false;
  auto type = pg::WordType(word.word.field(95, 92));
  const pg::Word96 &bits = token.word;
  switch (token.kind) {
    case pg::TokenKind::ROTATION:
      if (type != pg::WordType::ROTATION) return false;
      // A repaired ROTATION is made by the receiver, so its CRC byte is not compared.
      return bits.field(95, 68) == word.word.field(95, 68) && bits.field(27, 8) == word.word.field(27, 8) &&
             (word.repaired || bits.field(7, 0) == word.word.field(7, 0));
    case pg::TokenKind::SHOT:
      return type == pg::WordType::SHOT && bits.field(95, 41) == word.word.field(95, 41) &&
             bits.field(16, 0) == word.word.field(16, 0);
    case pg::TokenKind::RETURN:
      return type == pg::WordType::RETURN && bits == word.word;
    default:
      return false;
  }
}

bool FrontEndCheck::rejoin_start(const std::deque<SentWord> &words, size_t index) const {
  if (index + 1 >= words.size()) return false;
  const SentWord &rotation = words[index];
  const SentWord &shot = words[index + 1];
  if (!good_word(rotation) || !good_word(shot)) return false;
  pg::LinkWord first = pg::unpack_word(rotation.word);
  pg::LinkWord second = pg::unpack_word(shot.word);
  return pg::WordType(first.type) == pg::WordType::ROTATION && pg::WordType(second.type) == pg::WordType::SHOT &&
         second.channel == 0 && second.bin == 0 && second.count <= 4;
}

// The RETURN words of a SHOT that its lane refused never reach a lane port.
void FrontEndCheck::skip_refused_returns(int head) {
  HeadState &state = heads[head];
  while (state.refused_open && !state.expected.empty()) {
    const pg::Word96 &word = state.expected.front().word.word;
    pg::LinkWord fields = pg::unpack_word(word);
    if (pg::WordType(word.field(95, 92)) != pg::WordType::RETURN || fields.channel != state.refused_channel ||
        fields.bin != state.refused_bin) {
      state.refused_open = false;
      break;
    }
    state.expected.pop_front();
    returns_of_refused++;
  }
}

bool FrontEndCheck::held_late_allowed(int head, Femto end, Femto time) const {
  for (const Window &window : heads[head].held_windows)
    if (end >= window.from && end <= window.to && time <= window.to + word_latency_bound) return true;
  return false;
}

bool FrontEndCheck::fifo_loss_allowed(int head, Femto end) const {
  for (const Window &window : heads[head].fifo_loss_windows)
    if (end >= window.from && end <= window.to) return true;
  return false;
}

void FrontEndCheck::track_shot(int head, const pg::Word96 &word, HeadState::Fate fate) {
  HeadState &state = heads[head];
  pg::LinkWord fields = pg::unpack_word(word);
  state.shot_fate = fate;
  state.shot_channel = fields.channel;
  state.shot_bin = fields.bin;
}

// A word lost in a FIFO loss window must have been dropped for room: a SHOT
// with every one of its RETURN words, never a RETURN of a forwarded SHOT.
// A ROTATION word is judged by the caller.
bool FrontEndCheck::drop_allowed(int head, const Expected &word, const char *when) {
  HeadState &state = heads[head];
  const pg::Word96 &bits = word.word.word;
  auto type = pg::WordType(bits.field(95, 92));
  if (type == pg::WordType::SHOT) {
    track_shot(head, bits, HeadState::Fate::DROPPED);
    if (state.first_drop == 0) state.first_drop = word.end;
    return true;
  }
  if (type != pg::WordType::RETURN) return false;
  pg::LinkWord fields = pg::unpack_word(bits);
  bool same_shot = fields.channel == state.shot_channel && fields.bin == state.shot_bin;
  if (same_shot && state.shot_fate != HeadState::Fate::FORWARDED) return true;
  fail("head %d RETURN word %llu (%s, sent by %s) was lost while its SHOT (%u, %u) was forwarded, %s", head,
       (unsigned long long)word.number, bits.hex().c_str(), time_text(word.end).c_str(), fields.channel, fields.bin,
       when);
  return false;
}

// Plants: hide the first SHOT with returns, RETURN or ROTATION token seen in
// a FIFO loss window from this check, as if the design had lost its word.
bool FrontEndCheck::hidden_by_plant(const pg::LaneToken &token, Femto time) {
  const std::string &plant = bench.options.plant;
  if (planted || token.head > 3 || !fifo_loss_allowed(token.head, time)) return false;
  bool hide = (plant == "room_shot_hidden" && token.kind == pg::TokenKind::SHOT && token.word.field(43, 41) != 0) ||
              (plant == "room_return_hidden" && token.kind == pg::TokenKind::RETURN) ||
              (plant == "room_rotation_hidden" && token.kind == pg::TokenKind::ROTATION);
  if (!hide) return false;
  planted = true;
  note("plant: %s hidden from the front-end check", describe_token(token).c_str());
  return true;
}

void FrontEndCheck::token(const pg::LaneToken &token, Femto time, uint64_t cycle, bool refused) {
  int head = token.head & 3;

  // check stamps against the core cycle count
  uint32_t offset = uint32_t(cycle) - token.stamp;
  if (have_stamp && int32_t(token.stamp - last_stamp) < 0)
    fail("stamp went back from %u to %u at %s", last_stamp, token.stamp, describe_token(token).c_str());
  have_stamp = true;
  last_stamp = token.stamp;
  stamp_offset_min = std::min(stamp_offset_min, offset);
  stamp_offset_max = std::max(stamp_offset_max, offset);
  if (stamp_offset_max - stamp_offset_min > stamp_jitter_bound)
    fail("token left the distributor %u core cycles after its stamp, against %u for another token: %s",
         stamp_offset_max, stamp_offset_min, describe_token(token).c_str());

  if (hidden_by_plant(token, time)) return;
  Observed observed{token, time, cycle, refused};
  HeadState &state = heads[head];
  if (!state.held.empty() || commit_waiting(head)) {
    state.held.push_back(observed);
    return;
  }
  check_token(observed);
}

void FrontEndCheck::check_token(const Observed &observed) {
  const pg::LaneToken &token = observed.token;
  int head = token.head & 3;
  HeadState &state = heads[head];
  state.tokens++;

  if (token.kind == pg::TokenKind::LOST) {
    lost(head, observed);
    return;
  }
  if (state.searching) {
    if (token.kind != pg::TokenKind::ROTATION || !token.rejoin) {
      fail("head %d is lost but sent %s", head, describe_token(token).c_str());
      return;
    }
    rejoin(head, observed);
  } else if (token.rejoin) {
    fail("rejoin token while head %d is live: %s", head, describe_token(token).c_str());
    return;
  }

  // match the next word that the receiver must forward
  feed(head, observed.time);
  skip_refused_returns(head);
  if (state.expected.empty()) {
    fail("head %d token matches no word sent before it: %s", head, describe_token(token).c_str());
    return;
  }
  size_t found = 0;
  while (found < state.expected.size() && !word_matches(token, state.expected[found].word)) found++;
  if (found == state.expected.size()) {
    fail("head %d token is not the next word sent (expected %s): %s", head,
         state.expected.front().word.word.hex().c_str(), describe_token(token).c_str());
    return;
  }
  while (found > 0) {
    const Expected &missing = state.expected.front();
    const pg::Word96 &lost = missing.word.word;
    auto type = pg::WordType(lost.field(95, 92));
    if (stopped_before(head, missing.end)) {
      excused++;
      if (type == pg::WordType::SHOT) track_shot(head, lost, HeadState::Fate::EXCUSED);
    } else if (fifo_loss_allowed(head, missing.end)) {
      // A ROTATION word dropped for room sends the receiver back to its
      // search, so the head's next token must be a LOST token.
      if (type == pg::WordType::ROTATION) {
        fail("head %d ROTATION word of rotation %u (sent by %s) was lost, and the head's next token is not a LOST "
             "token but %s", head, unsigned(lost.field(91, 68)), time_text(missing.end).c_str(),
             describe_token(token).c_str());
        return;
      }
      if (!drop_allowed(head, missing, ("before " + describe_token(token)).c_str())) return;
      lost_in_fifo++;
    } else {
      break;
    }
    state.expected.pop_front();
    found--;
  }
  if (found > 0) {
    const Expected &missing = state.expected.front();
    fail("head %d good word %llu (%s, sent by %s) was lost before %s", head,
         (unsigned long long)missing.number, missing.word.word.hex().c_str(), time_text(missing.end).c_str(),
         describe_token(token).c_str());
    return;
  }
  Expected match = state.expected.front();
  state.expected.pop_front();
  checked++;
  if (observed.refused) {
    pg::LinkWord fields = pg::unpack_word(match.word.word);
    state.refused_open = true;
    state.refused_channel = fields.channel;
    state.refused_bin = fields.bin;
  }

  // A RETURN may come through only with its SHOT.
  if (token.kind == pg::TokenKind::SHOT) track_shot(head, match.word.word, HeadState::Fate::FORWARDED);
  if (token.kind == pg::TokenKind::RETURN) {
    pg::LinkWord fields = pg::unpack_word(match.word.word);
    if (state.shot_fate == HeadState::Fate::DROPPED && fields.channel == state.shot_channel &&
        fields.bin == state.shot_bin)
      fail("head %d SHOT (%u, %u) was lost without its RETURN words: %s", head, fields.channel, fields.bin,
           describe_token(token).c_str());
  }

  // pin arrival of each RETURN, kept for the point latency
  if (token.kind == pg::TokenKind::SHOT) shots_checked++;
  if (token.kind == pg::TokenKind::RETURN) {
    if (returns_checked++ == 0) first_return = observed.time;
    last_return = observed.time;
    arrivals.push_back(Arrival{token.stamp, match.end, observed.time});
    while (arrivals.front().seen + 4 * point_latency_bound < observed.time) arrivals.pop_front();
  }

  // latency from the end of the word on the link
  Femto latency = observed.time > match.end ? observed.time - match.end : 0;
  if (observed.time < match.end)
    fail("head %d token seen before its word ended: %s", head, describe_token(token).c_str());
  latency_min = std::min(latency_min, latency);
  latency_max = std::max(latency_max, latency);
  if (latency > word_latency_bound && held_late_allowed(head, match.end, observed.time))
    held_late++;
  else if (latency > word_latency_bound)
    fail("head %d token seen %s after its word ended, bound %s: %s", head, time_text(latency).c_str(),
         time_text(word_latency_bound).c_str(), describe_token(token).c_str());

  // fields that the distributor writes
  HeadParameters &params = parameters[head];
  if (token.kind == pg::TokenKind::ROTATION) {
    uint32_t rotation = uint32_t(token.word.field(91, 68));
    if (params.pending && params.applied_rotation && *params.applied_rotation == rotation) {
      params.in_force = *params.pending;
      params.pending.reset();
      params.applied_rotation.reset();
    }
    pg::ParameterSet seen = pg::read_rotation_parameters(token.word);
    const pg::ParameterSet &want = params.in_force;
    if (seen.w_before != want.w_before || seen.w_after != want.w_after ||
        seen.code_tolerance != want.code_tolerance || seen.range_tolerance != want.range_tolerance ||
        seen.threshold != want.threshold || seen.count_enable != want.count_enable)
      fail("head %d ROTATION carries parameters %u %u %u %u %u %u, in force %u %u %u %u %u %u: %s", head,
           seen.w_before, seen.w_after, seen.code_tolerance, seen.range_tolerance, seen.threshold,
           unsigned(seen.count_enable), want.w_before, want.w_after, want.code_tolerance, want.range_tolerance,
           want.threshold, unsigned(want.count_enable), describe_token(token).c_str());
  } else if (token.kind == pg::TokenKind::SHOT) {
    pg::LinkWord fields = pg::unpack_word(token.word);
    pg::Code want = pg::code_intervals(params.in_force.seeds[fields.channel], fields.shot);
    if (!(pg::read_shot_code(token.word) == want))
      fail("head %d SHOT carries code %03x %03x, the seed in force gives %03x %03x: %s", head,
           pg::read_shot_code(token.word).interval0, pg::read_shot_code(token.word).interval1, want.interval0,
           want.interval1, describe_token(token).c_str());
  }
}

void FrontEndCheck::rejoin(int head, const Observed &observed) {
  HeadState &state = heads[head];
  const pg::LaneToken &token = observed.token;

  // find the ROTATION word that the rejoin came from
  size_t index = 0;
  bool found = false;
  for (size_t i = 0; i < state.history.size(); i++) {
    const SentWord &word = state.history[i];
    if (word.end > observed.time) break;
    if (word.end < state.search_from) continue;
    if (pg::WordType(word.word.field(95, 92)) == pg::WordType::ROTATION &&
        word.word.field(95, 68) == token.word.field(95, 68) && word.word.field(7, 0) == token.word.field(7, 0)) {
      index = i;
      found = true;
      break;
    }
  }
  if (!found) {
    fail("head %d rejoined at a ROTATION that it did not send after its loss (words from %s): %s", head,
         time_text(state.search_from).c_str(), describe_token(token).c_str());
    return;
  }
  if (!rejoin_start(state.history, index)) {
    fail("head %d rejoined at a ROTATION not followed at once by a good SHOT of channel 0, bin 0: %s", head,
         describe_token(token).c_str());
    return;
  }
  feed(head, observed.time);
  if (window_over_at(head, state.history[index + 1].number))
    fail("head %d rejoined at the ROTATION word sent at %s while more of its last 32 words were bad than the "
         "loss limit: %s", head, time_text(state.history[index].start).c_str(), describe_token(token).c_str());
  for (const Window &window : state.no_rejoin) {
    if (state.history[index].end >= window.from && state.history[index].end <= window.to)
      fail("head %d rejoined at %s while its link was bad (%s to %s): %s", head,
           time_text(state.history[index].end).c_str(), time_text(window.from).c_str(),
           time_text(window.to).c_str(), describe_token(token).c_str());
  }

  // An earlier rejoin point sent after the receiver was back in its search was missed.
  if (rejoin_check[head]) {
    for (size_t i = 0; i < index; i++) {
      if (state.history[i].start < state.lost_time + search_entry_bound) continue;
      bool blocked = false;
      for (const Window &window : state.no_rejoin)
        if (state.history[i].end >= window.from && state.history[i].end <= window.to) blocked = true;
      if (!blocked && rejoin_start(state.history, i) && !window_over_at(head, state.history[i + 1].number)) {
        fail("head %d missed the rejoin at the ROTATION word sent at %s and rejoined at %s instead", head,
             time_text(state.history[i].start).c_str(), time_text(state.history[index].start).c_str());
        return;
      }
    }
  }

  // restart the receiver model from the rejoin
  state.receiver = std::make_unique<pg::HeadReceiverModel>(bins);
  state.unfed.assign(state.history.begin() + long(index), state.history.end());
  state.expected.clear();
  state.searching = false;
  state.live = true;
  state.rejoins++;
  state.rejoin_time = observed.time;
  state.cut_since = 0;
  state.last_good = state.history[index].end;
  state.shot_fate = HeadState::Fate::FORWARDED;
  for (size_t i = 0; i < state.faults.size(); i++)
    if (state.faults[i].first < state.history[index].end) state.faults.erase(state.faults.begin() + long(i--));
}

void FrontEndCheck::lost(int head, const Observed &observed) {
  HeadState &state = heads[head];
  if (state.searching) {
    fail("LOST token for head %d, which is already lost", head);
    return;
  }
  if (observed.token.word != pg::Word96{} || observed.token.rejoin || observed.token.repaired)
    fail("LOST token carries more than its head and stamp: %s", describe_token(observed.token).c_str());

  // Words that should have left before the loss. The word FIFO drops the
  // words of the last 2 us, and a ROTATION word dropped for room drops all
  // that follows it.
  feed(head, observed.time);
  std::string when = "before the LOST token at " + time_text(observed.time);
  std::optional<size_t> without_room;
  for (size_t index = 0; index < state.expected.size(); index++) {
    const Expected &missing = state.expected[index];
    auto type = pg::WordType(missing.word.word.field(95, 92));
    if (missing.end + fifo_drop_window >= observed.time || stopped_before(head, missing.end)) {
      if (type == pg::WordType::SHOT) track_shot(head, missing.word.word, HeadState::Fate::EXCUSED);
      continue;
    }
    if (type == pg::WordType::ROTATION && fifo_loss_allowed(head, missing.end)) {
      without_room = index;
      break;
    }
    if (fifo_loss_allowed(head, missing.end)) {
      if (!drop_allowed(head, missing, when.c_str())) break;
      lost_in_fifo++;
      continue;
    }
    fail("head %d good word %llu (%s, sent by %s) was lost before the head was flagged lost at %s", head,
         (unsigned long long)missing.number, missing.word.word.hex().c_str(), time_text(missing.end).c_str(),
         time_text(observed.time).c_str());
    break;
  }
  state.search_from = observed.time > fifo_drop_window ? observed.time - fifo_drop_window : 0;

  // The loss must follow a fault of the test or fall in an allowed window.
  // A ROTATION word dropped for room explains it too, and the rejoin may
  // then come from any rotation start from that word on.
  bool explained = false;
  if (without_room) {
    const Expected &rotation = state.expected[*without_room];
    size_t after = state.expected.size() - *without_room - 1;
    explained = true;
    state.search_from = rotation.end;
    state.room_losses++;
    state.room_rotation = uint32_t(rotation.word.word.field(91, 68));
    state.room_rotation_end = rotation.end;
    lost_in_fifo += after + 1;
    note("head %d ROTATION word of rotation %u (sent by %s) found no room, it and the %zu words after it up to the "
         "LOST token were dropped", head, state.room_rotation, time_text(rotation.end).c_str(), after);
  }
  for (size_t i = 0; i < state.faults.size(); i++) {
    if (state.faults[i].first <= observed.time) {
      state.faults.erase(state.faults.begin() + long(i));
      explained = true;
      break;
    }
  }
  for (const Window &window : state.allowed)
    if (observed.time >= window.from && observed.time <= window.to) explained = true;
  if (observed.time >= state.last_good + 6 * fs_per_us - fs_per_us / 2) explained = true;
  if (state.window_over != 0 && observed.time <= state.window_over + loss_flag_bound) explained = true;
  for (size_t i = 0; i < state.faults.size(); i++)
    if (state.faults[i].first <= observed.time) state.faults.erase(state.faults.begin() + long(i--));
  if (!explained) fail("head %d flagged lost at %s with no fault on its link", head, time_text(observed.time).c_str());

  state.expected.clear();
  state.searching = true;
  state.live = false;
  state.lost_time = observed.time;
  state.cut_since = 0;
  state.losses++;
  state.shot_fate = HeadState::Fate::FORWARDED;
}

void FrontEndCheck::tick(Femto time) {
  for (int head = 0; head < 4; head++) {
    HeadState &state = heads[head];
    if (!state.held.empty() && !commit_waiting(head)) {
      while (!state.held.empty()) {
        check_token(state.held.front());
        state.held.pop_front();
      }
    }
    if (time > word_latency_bound) feed(head, time - word_latency_bound);
    skip_refused_returns(head);
    if (!state.searching && time > word_latency_bound) {
      if (!state.expected.empty() && state.expected.front().end + word_latency_bound < time &&
          !commit_waiting(head) && !stopped_before(head, state.expected.front().end) &&
          !held_late_allowed(head, state.expected.front().end, time)) {
        const Expected &missing = state.expected.front();
        fail("head %d good word %llu (%s, sent by %s) not seen within %s", head, (unsigned long long)missing.number,
             missing.word.word.hex().c_str(), time_text(missing.end).c_str(),
             time_text(word_latency_bound).c_str());
        state.expected.pop_front();
      }
    }
    if (!state.searching && !commit_waiting(head) && time > state.last_good + loss_flag_bound + word_latency_bound) {
      fail("head %d sent no good word after %s and was not flagged lost within %s", head,
           time_text(state.last_good).c_str(), time_text(loss_flag_bound).c_str());
      state.last_good = time;
    }
    // A lost head must rejoin at the first rejoin pair sent after its search began.
    while (state.searching && !state.rejoin_pairs.empty()) {
      auto pair = state.rejoin_pairs.front();
      if (pair.end + word_latency_bound >= time || held_late_allowed(head, pair.end, time)) break;
      bool blocked = !rejoin_check[head] || pair.start < state.lost_time + search_entry_bound ||
                     window_over_at(head, pair.shot_number);
      for (const Window &window : state.no_rejoin)
        if (pair.start >= window.from && pair.start <= window.to) blocked = true;
      state.rejoin_pairs.pop_front();
      if (!blocked) fail("head %d did not rejoin at the ROTATION word sent at %s", head, time_text(pair.start).c_str());
    }
    if (!state.searching) state.rejoin_pairs.clear();
    for (auto &fault : state.faults) {
      if (fault.first + loss_flag_bound < time) {
        fail("head %d not flagged lost within %s of %s at %s", head, time_text(loss_flag_bound).c_str(),
             fault.second.c_str(), time_text(fault.first).c_str());
        fault.first = ~Femto(0) - loss_flag_bound;
      }
    }
  }
}

void FrontEndCheck::finish(Femto time) { tick(time); }

// Stamps rise by at least one a token, so the kept arrivals are in stamp order.
std::optional<Femto> FrontEndCheck::arrival(uint32_t stamp) const {
  auto found = std::lower_bound(arrivals.begin(), arrivals.end(), stamp, [](const Arrival &item, uint32_t value) {
    return int32_t(item.stamp - value) < 0;
  });
  if (found == arrivals.end() || found->stamp != stamp) return std::nullopt;
  return found->end;
}

void FrontEndCheck::core_reset() {
  for (int head = 0; head < 4; head++) {
    HeadState &state = heads[head];
    state.expected.clear();
    state.unfed.clear();
    state.held.clear();
    state.searching = true;
    state.live = false;
    state.lost_time = bench.now();
    state.search_from = state.lost_time > fifo_drop_window ? state.lost_time - fifo_drop_window : 0;
    parameters[head] = HeadParameters{};
  }
  arrivals.clear();
  have_stamp = false;
  stamp_offset_min = ~0u;
  stamp_offset_max = 0;
}

// The receiver needs a few link cycles after a word to pass it on, so a
// word that ends just before its clock stops may be lost with the clock.
bool FrontEndCheck::stopped_before(int head, Femto end) const {
  Femto cut = heads[head].cut_since;
  if (cut != 0 && end + word_latency_bound >= cut) return true;
  for (Femto stop : heads[head].clock_stops)
    if (end <= stop && end + clock_stop_window > stop) return true;
  return false;
}

void FrontEndCheck::clock_changed(int head, bool running, Femto time) {
  HeadState &state = heads[head];
  if (!running) state.clock_stops.push_back(time);
  if (!running && !state.clock_stopped && state.live) state.faults.emplace_back(time, "its clock stopping");
  state.clock_stopped = !running;
}

void FrontEndCheck::expect_loss(int head, Femto fault, const std::string &reason) {
  heads[head].faults.emplace_back(fault, reason);
}

void FrontEndCheck::allow_loss(int head, Femto from, Femto to) { heads[head].allowed.push_back(Window{from, to}); }

void FrontEndCheck::forbid_rejoin(int head, Femto from, Femto to) { heads[head].no_rejoin.push_back(Window{from, to}); }

void FrontEndCheck::commit_lost(int head, const pg::ParameterSet &set) {
  parameters[head].in_force = set;
  parameters[head].pending.reset();
  parameters[head].applied_rotation.reset();
}

void FrontEndCheck::commit_live(int head, const pg::ParameterSet &set) {
  parameters[head].pending = set;
  parameters[head].applied_rotation.reset();
}

void FrontEndCheck::commit_applied(int head, uint32_t rotation) {
  parameters[head].applied_rotation = rotation;

  // release the held tokens, which switch the set at that ROTATION
  HeadState &state = heads[head];
  while (!state.held.empty()) {
    Observed observed = state.held.front();
    state.held.pop_front();
    check_token(observed);
  }
}

}  // namespace tb
