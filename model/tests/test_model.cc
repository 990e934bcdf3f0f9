// Bit-exact model unit tests

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

#include "pg_formats.h"
#include "pg_model.h"

namespace {

// test registry
struct TestCase {
  const char *name;
  std::function<void()> body;
};

std::vector<TestCase> &registry() {
  static std::vector<TestCase> tests;
  return tests;
}

struct Register {
  Register(const char *name, std::function<void()> body) { registry().push_back({name, body}); }
};

int failures_in_test = 0;

void fail(const char *file, int line, const std::string &text) {
  std::printf("    %s:%d: %s\n", file, line, text.c_str());
  failures_in_test++;
}

template <typename A, typename B>
void expect_equal(const A &actual, const B &expected, const char *what, const char *file, int line) {
  if (actual == expected) return;
  std::ostringstream text;
  text << what << ": got " << +actual << ", expected " << +expected;
  fail(file, line, text.str());
}

#define TEST(name)                                        \
  void test_##name();                                     \
  const Register register_##name(#name, test_##name);     \
  void test_##name()

#define EXPECT_EQ(actual, expected) expect_equal((actual), (expected), #actual, __FILE__, __LINE__)
#define EXPECT_TRUE(value) expect_equal(bool(value), true, #value, __FILE__, __LINE__)
#define REQUIRE(value)                                             \
  do {                                                             \
    if (!(value)) {                                                \
      fail(__FILE__, __LINE__, std::string("required: ") + #value); \
      return;                                                      \
    }                                                              \
  } while (0)

// Independent definitions from the data formats and gate algorithm pages.
// They share nothing with the model sources.
using Raw96 = std::array<uint32_t, 3>;

bool raw_bit(const Raw96 &word, unsigned index) { return (word[index / 32] >> (index % 32)) & 1u; }

void raw_set(Raw96 &word, unsigned msb, unsigned lsb, uint64_t value) {
  for (unsigned index = lsb; index <= msb; index++) {
    uint32_t mask = 1u << (index % 32);
    if ((value >> (index - lsb)) & 1u)
      word[index / 32] |= mask;
    else
      word[index / 32] &= ~mask;
  }
}

uint64_t raw_get(const Raw96 &word, unsigned msb, unsigned lsb) {
  uint64_t value = 0;
  for (unsigned index = msb + 1; index-- > lsb;) value = (value << 1) | raw_bit(word, index);
  return value;
}

uint8_t reference_crc(const Raw96 &word) {
  uint8_t crc = 0;
  for (int index = 95; index >= 8; index--) {
    bool feedback = ((crc >> 7) & 1u) ^ raw_bit(word, index);
    crc = uint8_t(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

void raw_seal(Raw96 &word) { raw_set(word, 7, 0, reference_crc(word)); }

pg::Word96 to_word(const Raw96 &raw) {
  pg::Word96 word;
  for (int k = 0; k < 3; k++) word.part[k] = raw[k];
  return word;
}

Raw96 from_word(const pg::Word96 &word) { return {word.part[0], word.part[1], word.part[2]}; }

Raw96 rotation_word(uint32_t rotation) {
  Raw96 word{};
  raw_set(word, 95, 92, 0x1);
  raw_set(word, 91, 68, rotation);
  raw_seal(word);
  return word;
}

Raw96 shot_word(unsigned channel, unsigned bin, uint32_t shot, unsigned count) {
  Raw96 word{};
  raw_set(word, 95, 92, 0x2);
  raw_set(word, 91, 87, channel);
  raw_set(word, 86, 76, bin);
  raw_set(word, 75, 44, shot);
  raw_set(word, 43, 41, count);
  raw_seal(word);
  return word;
}

Raw96 return_word(unsigned channel, unsigned bin, unsigned index, unsigned range, unsigned intensity,
                  unsigned interval0, unsigned interval1) {
  Raw96 word{};
  raw_set(word, 95, 92, 0x3);
  raw_set(word, 91, 87, channel);
  raw_set(word, 86, 76, bin);
  raw_set(word, 75, 74, index);
  raw_set(word, 73, 58, range);
  raw_set(word, 57, 50, intensity);
  raw_set(word, 49, 38, interval0);
  raw_set(word, 37, 26, interval1);
  raw_seal(word);
  return word;
}

struct Intervals {
  unsigned first;
  unsigned second;
};

Intervals reference_code(uint32_t seed, uint32_t shot) {
  uint32_t x = seed ^ shot;
  x = x + (x << 10);
  x = x ^ (x >> 6);
  x = x + (x << 3);
  x = x ^ (x >> 11);
  x = x + (x << 15);
  x = x ^ (seed >> 7);
  return {2048u + (x & 0x7FFu), 2048u + ((x >> 16) & 0x7FFu)};
}

uint32_t reference_pixel(unsigned head, unsigned channel, unsigned bin) {
  return (head * 32 + channel) * 1800 + bin;
}

int lane_for(int head, int channel) { return 2 * head + channel / 16; }

uint32_t seed_for(int head, int channel) { return 0x9E3779B9u * uint32_t(head * 32 + channel + 1) ^ 0x5A5A1234u; }

// Scene builder: one token a call, stamps rising by three core cycles.
struct Return {
  unsigned range = 1000;
  unsigned intensity = 50;
  int offset0 = 0;
  int offset1 = 0;
  int code_head = -1;
  int code_channel = -1;
};

struct Scene {
  unsigned bins;
  pg::GateModel model;
  uint32_t stamp = 1000;
  std::array<pg::ParameterSet, 4> sets{};

  explicit Scene(unsigned bin_count = 4) : bins(bin_count), model(bin_count) {
    model.keep_decisions(true);
    for (int head = 0; head < 4; head++) {
      sets[head].threshold = 0;
      for (int channel = 0; channel < 32; channel++) sets[head].seeds[channel] = seed_for(head, channel);
    }
  }

  uint32_t shot_number(uint32_t rotation, unsigned bin) const { return rotation * bins + bin; }

  void push(pg::TokenKind kind, int head, const Raw96 &word, bool rejoin = false) {
    pg::LaneToken token;
    token.kind = kind;
    token.head = uint8_t(head);
    token.rejoin = rejoin;
    token.stamp = stamp;
    token.word = to_word(word);
    model.push(token);
  }

  void start(int head, uint32_t rotation) {
    model.commit_at_once(head, sets[head]);
    push(pg::TokenKind::ROTATION, head, rotation_word(rotation), true);
    stamp += 3;
  }

  void rotation(int head, uint32_t rotation) {
    push(pg::TokenKind::ROTATION, head, rotation_word(rotation));
    stamp += 3;
  }

  void lost(int head) {
    push(pg::TokenKind::LOST, head, Raw96{});
    stamp += 3;
  }

  void shot(int head, int channel, unsigned bin, uint32_t rotation, const std::vector<Return> &returns = {}) {
    uint32_t number = shot_number(rotation, bin);
    push(pg::TokenKind::SHOT, head, shot_word(channel, bin, number, unsigned(returns.size())));
    stamp += 1;
    for (unsigned index = 0; index < returns.size(); index++) {
      const Return &r = returns[index];
      int code_head = r.code_head < 0 ? head : r.code_head;
      int code_channel = r.code_channel < 0 ? channel : r.code_channel;
      Intervals code = reference_code(sets[code_head].seeds[code_channel], number);
      push(pg::TokenKind::RETURN, head,
           return_word(channel, bin, index, r.range, r.intensity, unsigned(int(code.first) + r.offset0),
                       unsigned(int(code.second) + r.offset1)));
    }
    stamp += 2;
  }

  // every channel of one bin, with returns on the channels given
  void bin(int head, unsigned bin, uint32_t rotation,
           const std::function<std::vector<Return>(int channel)> &returns = nullptr) {
    for (int channel = 0; channel < 32; channel++)
      shot(head, channel, bin, rotation, returns ? returns(channel) : std::vector<Return>{});
  }

  void whole_rotation(int head, uint32_t rotation,
                      const std::function<std::vector<Return>(int channel, unsigned bin)> &returns = nullptr) {
    for (unsigned b = 0; b < bins; b++)
      bin(head, b, rotation, [&](int channel) {
        return returns ? returns(channel, b) : std::vector<Return>{};
      });
  }

  std::vector<pg::ShotDecision> decisions(int lane) {
    std::vector<pg::ShotDecision> list(model.decisions(lane).begin(), model.decisions(lane).end());
    return list;
  }

  // the visit of one position, filled or not
  bool find(int head, int channel, unsigned bin, uint32_t rotation, pg::ShotDecision &found, bool filled = false) {
    for (const auto &decision : model.decisions(lane_for(head, channel)))
      if (decision.head == head && decision.channel == channel && decision.bin == bin &&
          decision.rotation == rotation && decision.filled == filled) {
        found = decision;
        return true;
      }
    return false;
  }
};

const char *cause_text(pg::Cause cause) { return pg::cause_name(cause); }

#define EXPECT_CAUSE(actual, expected)                                                              \
  do {                                                                                              \
    if ((actual) != (expected))                                                                     \
      fail(__FILE__, __LINE__,                                                                      \
           std::string("cause ") + cause_text(actual) + ", expected " + cause_text(expected));     \
  } while (0)

// One shot of head 0, channel 5, bin 0 with a single return, then its cause and
// score. Bin 0 keeps the fill of the skipped positions away from channel 15,
// whose filled visit would wait for lane 1.
struct Single {
  pg::Cause cause = pg::Cause::ACCEPTED;
  unsigned score = 0;
  bool found = false;
};

Single single_return(const std::function<void(Scene &)> &setup, const Return &r,
                     const std::function<void(Scene &)> &before = nullptr,
                     const std::function<void(Scene &)> &after = nullptr) {
  Scene scene;
  if (setup) setup(scene);
  scene.start(0, 0);
  if (before) before(scene);
  scene.shot(0, 5, 0, 0, {r});
  if (after) after(scene);
  scene.model.finish();
  Single result;
  pg::ShotDecision decision;
  if (scene.find(0, 5, 0, 0, decision) && decision.returns.size() == 1) {
    result.found = true;
    result.cause = decision.returns[0].cause;
    result.score = decision.returns[0].score;
  }
  return result;
}

// CRC-8

TEST(crc_hand_values) {
  Raw96 word{};
  EXPECT_EQ(pg::crc8(to_word(word)), 0x00);
  raw_set(word, 8, 8, 1);
  EXPECT_EQ(pg::crc8(to_word(word)), 0x07);
  word = Raw96{};
  raw_set(word, 9, 9, 1);
  EXPECT_EQ(pg::crc8(to_word(word)), 0x0E);
  word = Raw96{};
  raw_set(word, 15, 15, 1);
  EXPECT_EQ(pg::crc8(to_word(word)), 0x89);

  // The CRC field itself is not covered.
  word = Raw96{};
  raw_set(word, 7, 0, 0xFF);
  EXPECT_EQ(pg::crc8(to_word(word)), 0x00);
}

TEST(crc_reference_check_value) {
  // The standard check value of this CRC over "123456789" is 0xF4, which
  // shows that the reference below is the polynomial of the formats page.
  const char *text = "123456789";
  uint8_t crc = 0;
  for (const char *p = text; *p; p++) {
    crc ^= uint8_t(*p);
    for (int k = 0; k < 8; k++) crc = uint8_t((crc & 0x80) ? (crc << 1) ^ 0x07 : crc << 1);
  }
  EXPECT_EQ(crc, 0xF4);

  // bytes "123456789" and two zero bytes in bits 95 to 8
  Raw96 word{};
  for (int k = 0; k < 9; k++) raw_set(word, 95 - 8 * k, 88 - 8 * k, uint8_t(text[k]));
  uint8_t extended = crc;
  for (int k = 0; k < 16; k++) extended = uint8_t((extended & 0x80) ? (extended << 1) ^ 0x07 : extended << 1);
  EXPECT_EQ(reference_crc(word), extended);
  EXPECT_EQ(pg::crc8(to_word(word)), extended);
}

TEST(crc_random_words) {
  uint32_t state = 12345;
  for (int n = 0; n < 2000; n++) {
    Raw96 word;
    for (auto &part : word) {
      state = state * 1664525u + 1013904223u;
      part = state;
    }
    EXPECT_EQ(pg::crc8(to_word(word)), reference_crc(word));
  }
}

TEST(seal_and_check) {
  Raw96 shot = shot_word(3, 17, 1234, 2);
  pg::Word96 word = to_word(shot);
  EXPECT_TRUE(pg::check_word(word) == pg::WordCheck::GOOD);
  word.part[1] ^= 1u << 5;
  EXPECT_TRUE(pg::check_word(word) == pg::WordCheck::CRC_ERROR);
  pg::seal_word(word);
  EXPECT_EQ(raw_get(from_word(word), 7, 0), reference_crc(from_word(word)));

  // reserved bit, unknown type and a return count of 5 are framing errors
  Raw96 reserved = shot;
  raw_set(reserved, 20, 20, 1);
  raw_seal(reserved);
  EXPECT_TRUE(pg::check_word(to_word(reserved)) == pg::WordCheck::FRAMING_ERROR);
  Raw96 type = shot;
  raw_set(type, 95, 92, 0x4);
  raw_seal(type);
  EXPECT_TRUE(pg::check_word(to_word(type)) == pg::WordCheck::FRAMING_ERROR);
  Raw96 count = shot_word(3, 17, 1234, 5);
  EXPECT_TRUE(pg::check_word(to_word(count)) == pg::WordCheck::FRAMING_ERROR);
  Raw96 four = shot_word(3, 17, 1234, 4);
  EXPECT_TRUE(pg::check_word(to_word(four)) == pg::WordCheck::GOOD);
}

TEST(pack_word_fields) {
  pg::LinkWord link;
  link.type = 0x3;
  link.channel = 31;
  link.bin = 1799;
  link.index = 3;
  link.range = 0xBEEF;
  link.intensity = 0xA5;
  link.interval0 = 0xFFF;
  link.interval1 = 0x801;
  Raw96 expected = return_word(31, 1799, 3, 0xBEEF, 0xA5, 0xFFF, 0x801);
  Raw96 packed = from_word(pg::pack_word(link));
  for (int k = 0; k < 3; k++) EXPECT_EQ(packed[k], expected[k]);
  pg::LinkWord back = pg::unpack_word(to_word(expected));
  EXPECT_EQ(back.channel, 31);
  EXPECT_EQ(back.bin, 1799);
  EXPECT_EQ(back.range, 0xBEEF);
  EXPECT_EQ(back.interval1, 0x801);
}

// code hash

TEST(code_hand_values) {
  pg::Code zero = pg::code_intervals(0, 0);
  EXPECT_EQ(zero.interval0, 2048);
  EXPECT_EQ(zero.interval1, 2048);

  // seed 0, shot 1: x = 1, 1025, 1041, 9369, 9373, 307143837
  EXPECT_EQ(pg::code_mix(0, 1), 307143837u);
  pg::Code one = pg::code_intervals(0, 1);
  EXPECT_EQ(one.interval0, 3229);
  EXPECT_EQ(one.interval1, 2638);
}

TEST(code_reference_values) {
  const uint32_t seeds[] = {0, 1, 0x12345678u, 0xDEADBEEFu, 0xFFFFFFFFu, 0x80000000u};
  const uint32_t shots[] = {0, 1, 1799, 1800, 5417, 0x7FFFFFFFu, 0xFFFFFFFFu};
  for (uint32_t seed : seeds)
    for (uint32_t shot : shots) {
      Intervals expected = reference_code(seed, shot);
      pg::Code code = pg::code_intervals(seed, shot);
      EXPECT_EQ(code.interval0, expected.first);
      EXPECT_EQ(code.interval1, expected.second);
    }
  pg::Code high = pg::code_intervals(0xFFFFFFFFu, 0xFFFFFFFFu);
  EXPECT_EQ(high.interval0, 4095);
  EXPECT_EQ(high.interval1, 2559);
}

// pixel index and lanes

TEST(pixel_index_and_lane) {
  EXPECT_EQ(pg::pixel_index(0, 0, 0), 0u);
  EXPECT_EQ(pg::pixel_index(0, 0, 1799), 1799u);
  EXPECT_EQ(pg::pixel_index(0, 1, 0), 1800u);
  EXPECT_EQ(pg::pixel_index(1, 2, 3), 61203u);
  EXPECT_EQ(pg::pixel_index(3, 31, 1799), 230399u);
  for (unsigned head = 0; head < 4; head++)
    for (unsigned channel = 0; channel < 32; channel += 5)
      for (unsigned bin = 0; bin < 1800; bin += 449)
        EXPECT_EQ(pg::pixel_index(head, channel, bin), reference_pixel(head, channel, bin));
  EXPECT_EQ(pg::lane_of(0, 15), 0);
  EXPECT_EQ(pg::lane_of(0, 16), 1);
  EXPECT_EQ(pg::lane_of(3, 0), 6);
  EXPECT_EQ(pg::lane_of(3, 31), 7);
}

// code match

TEST(code_match_tolerance_met) {
  Return r;
  r.offset0 = 4;
  r.offset1 = -4;
  Single result = single_return(nullptr, r);
  REQUIRE(result.found);
  EXPECT_CAUSE(result.cause, pg::Cause::ACCEPTED);
}

TEST(code_match_tolerance_exceeded) {
  Return first;
  first.offset0 = 5;
  Single result = single_return(nullptr, first);
  REQUIRE(result.found);
  EXPECT_CAUSE(result.cause, pg::Cause::CODE_MISMATCH);

  Return second;
  second.offset1 = -5;
  result = single_return(nullptr, second);
  REQUIRE(result.found);
  EXPECT_CAUSE(result.cause, pg::Cause::CODE_MISMATCH);
}

TEST(code_match_tolerance_zero) {
  auto exact = [](Scene &scene) { scene.sets[0].code_tolerance = 0; };
  Single result = single_return(exact, Return{});
  REQUIRE(result.found);
  EXPECT_CAUSE(result.cause, pg::Cause::ACCEPTED);
  Return off;
  off.offset0 = 1;
  result = single_return(exact, off);
  REQUIRE(result.found);
  EXPECT_CAUSE(result.cause, pg::Cause::CODE_MISMATCH);
}

// schedule check: head 1 channel 9 fires with the same seed and shot number
// as head 0 channel 5, so its code explains the return

void same_code(Scene &scene) {
  scene.sets[1].seeds[9] = scene.sets[0].seeds[5];
  scene.start(1, 0);
}

// The SHOT under test is placed at stamp 20000 for the W_after cases.
Single other_head_after(int offset) {
  Scene scene;
  same_code(scene);
  scene.start(0, 0);
  scene.stamp = 20000;
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.stamp = 20000 + uint32_t(offset);
  scene.shot(1, 9, 0, 0);
  scene.model.finish();
  Single result;
  pg::ShotDecision decision;
  if (scene.find(0, 5, 0, 0, decision) && decision.returns.size() == 1) {
    result.found = true;
    result.cause = decision.returns[0].cause;
  }
  return result;
}

Single other_head_before(int offset) {
  Scene scene;
  same_code(scene);
  scene.start(0, 0);
  scene.stamp = 20000 - uint32_t(offset);
  scene.shot(1, 9, 0, 0);
  scene.stamp = 20000;
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.model.finish();
  Single result;
  pg::ShotDecision decision;
  if (scene.find(0, 5, 0, 0, decision) && decision.returns.size() == 1) {
    result.found = true;
    result.cause = decision.returns[0].cause;
  }
  return result;
}

TEST(window_before_edge) {
  Single in = other_head_before(100);
  REQUIRE(in.found);
  EXPECT_CAUSE(in.cause, pg::Cause::OTHER_HEAD);
  Single out = other_head_before(101);
  REQUIRE(out.found);
  EXPECT_CAUSE(out.cause, pg::Cause::ACCEPTED);
}

TEST(window_after_edge) {
  Single in = other_head_after(100);
  REQUIRE(in.found);
  EXPECT_CAUSE(in.cause, pg::Cause::OTHER_HEAD);
  Single out = other_head_after(101);
  REQUIRE(out.found);
  EXPECT_CAUSE(out.cause, pg::Cause::ACCEPTED);
}

TEST(window_across_stamp_wrap) {
  Scene scene;
  same_code(scene);
  scene.sets[0].w_before = 300;
  scene.start(0, 0);
  scene.stamp = 0xFFFFFF00u;
  scene.shot(1, 9, 0, 0);
  scene.stamp = 0x00000010u;
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 0, decision));
  REQUIRE(decision.returns.size() == 1);
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::OTHER_HEAD);
}

TEST(lost_head_entries_still_explain) {
  Scene scene;
  same_code(scene);
  scene.start(0, 0);
  scene.stamp = 20000;
  scene.shot(1, 9, 0, 0);
  scene.lost(1);
  scene.stamp = 20050;
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 0, decision));
  REQUIRE(decision.returns.size() == 1);
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::OTHER_HEAD);
}

TEST(store_age_rule_flushes_aliases) {
  // An entry exactly 2^24 cycles older has the same low 24 stamp bits. The gap
  // of more than 8,192 cycles empties the stores, so it explains nothing.
  Scene scene;
  same_code(scene);
  scene.start(0, 0);
  scene.stamp = 20000;
  scene.shot(1, 9, 0, 0);
  scene.stamp = 20000 + (1u << 24);
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 0, decision));
  REQUIRE(decision.returns.size() == 1);
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::ACCEPTED);
}

TEST(neighbor_before_other_head) {
  // channel 6 of head 0 and channel 9 of head 1 both carry channel 5's code
  Scene scene;
  scene.sets[0].seeds[6] = scene.sets[0].seeds[5];
  same_code(scene);
  scene.start(0, 0);
  scene.stamp = 20000;
  scene.shot(1, 9, 0, 0);
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.shot(0, 6, 0, 0);
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 0, decision));
  REQUIRE(decision.returns.size() == 1);
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::NEIGHBOR);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_NEIGHBOR], 1u);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_OTHER_HEAD], 0u);
}

TEST(neighbor_only_same_bin_and_adjacent) {
  // channel 7 is not adjacent, so it does not explain
  Scene scene;
  scene.sets[0].seeds[7] = scene.sets[0].seeds[5];
  scene.start(0, 0);
  scene.stamp = 20000;
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.shot(0, 6, 0, 0);
  scene.shot(0, 7, 0, 0);
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 0, decision));
  REQUIRE(decision.returns.size() == 1);
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::ACCEPTED);
}

pg::Cause overflow_with(int interferers) {
  Scene scene;
  for (int head = 1; head < 4; head++) scene.start(head, 0);
  scene.start(0, 0);
  scene.stamp = 20000;
  int placed = 0;
  for (int head = 1; head < 4 && placed < interferers; head++)
    for (int channel = 0; channel < 32 && placed < interferers; channel++, placed++) {
      scene.stamp = 19950 + uint32_t(placed);
      scene.shot(head, channel, 0, 0);
    }
  scene.stamp = 20000;
  scene.shot(0, 5, 0, 0, {Return{}});
  scene.model.finish();
  pg::ShotDecision decision;
  if (!scene.find(0, 5, 0, 0, decision) || decision.returns.size() != 1) return pg::Cause::CODE_MISMATCH;
  return decision.returns[0].cause;
}

TEST(window_overflow_at_33) {
  // the same-head neighbors of (5, 0) are not fired here, so only these count
  EXPECT_CAUSE(overflow_with(32), pg::Cause::ACCEPTED);
  EXPECT_CAUSE(overflow_with(33), pg::Cause::WINDOW_OVERFLOW);
}

// vote

unsigned score_of(Scene &scene, int head, int channel, unsigned bin, uint32_t rotation, unsigned index = 0) {
  pg::ShotDecision decision;
  if (!scene.find(head, channel, bin, rotation, decision) || decision.returns.size() <= index) return 99;
  return decision.returns[index].score;
}

std::vector<Return> one(unsigned range) {
  Return r;
  r.range = range;
  return {r};
}

TEST(vote_own_previous_rotation) {
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? one(1000) : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  scene.whole_rotation(0, 1, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? one(1008) : std::vector<Return>{};
  });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 5, 2, 0), 0u);
  EXPECT_EQ(score_of(scene, 0, 5, 2, 1), 1u);
}

TEST(vote_range_tolerance_exceeded) {
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? one(1000) : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  scene.whole_rotation(0, 1, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? one(1009) : std::vector<Return>{};
  });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 5, 2, 1), 0u);
}

unsigned neighbor_score(int neighbor_channel) {
  Scene scene;
  scene.start(0, 0);
  scene.bin(0, 0, 0);
  scene.bin(0, 1, 0, [neighbor_channel](int channel) {
    return channel == neighbor_channel ? one(1000) : std::vector<Return>{};
  });
  scene.bin(0, 2, 0, [](int channel) { return channel == 5 ? one(1004) : std::vector<Return>{}; });
  scene.model.finish();
  return score_of(scene, 0, 5, 2, 0);
}

TEST(vote_each_neighbor) {
  EXPECT_EQ(neighbor_score(4), 1u);
  EXPECT_EQ(neighbor_score(5), 1u);
  EXPECT_EQ(neighbor_score(6), 1u);
  EXPECT_EQ(neighbor_score(3), 0u);
  EXPECT_EQ(neighbor_score(7), 0u);
}

TEST(vote_all_neighbors_and_threshold) {
  Scene scene;
  scene.sets[0].threshold = 3;
  scene.start(0, 0);
  scene.bin(0, 0, 0);
  scene.bin(0, 1, 0, [](int channel) {
    return channel >= 4 && channel <= 6 ? one(1000) : std::vector<Return>{};
  });
  scene.bin(0, 2, 0, [](int channel) {
    if (channel == 5) return one(1000);
    if (channel == 9) return one(1000);
    return std::vector<Return>{};
  });
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 2, 0, decision));
  EXPECT_EQ(decision.returns[0].score, 3u);
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::ACCEPTED);
  REQUIRE(scene.find(0, 9, 2, 0, decision));
  EXPECT_EQ(decision.returns[0].score, 0u);
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::BELOW_THRESHOLD);
}

TEST(vote_halo_neighbor) {
  // (15, 2) of lane 0 uses (16, 1) of lane 1, and (16, 2) uses (15, 1)
  Scene scene;
  scene.start(0, 0);
  scene.bin(0, 0, 0);
  scene.bin(0, 1, 0, [](int channel) {
    return channel == 15 || channel == 16 ? one(1000) : std::vector<Return>{};
  });
  scene.bin(0, 2, 0, [](int channel) {
    return channel == 15 || channel == 16 ? one(1000) : std::vector<Return>{};
  });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 15, 2, 0), 2u);
  EXPECT_EQ(score_of(scene, 0, 16, 2, 0), 2u);
}

TEST(vote_edge_channels_have_one_side) {
  Scene scene;
  scene.start(0, 0);
  scene.bin(0, 0, 0, [](int channel) {
    return channel <= 1 || channel >= 30 ? one(1000) : std::vector<Return>{};
  });
  scene.bin(0, 1, 0, [](int channel) {
    return channel == 0 || channel == 31 ? one(1000) : std::vector<Return>{};
  });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 0, 1, 0), 2u);
  EXPECT_EQ(score_of(scene, 0, 31, 1, 0), 2u);
}

TEST(vote_bin_zero_uses_previous_rotation) {
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0, [&scene](int channel, unsigned bin) {
    return channel == 5 && bin == scene.bins - 1 ? one(1000) : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  scene.bin(0, 0, 1, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 5, 0, 1), 1u);
}

TEST(vote_absent_before_epoch) {
  // bin 0 of an epoch's first rotation has no predecessor
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0, [&scene](int channel, unsigned bin) {
    return channel == 5 && bin == scene.bins - 1 ? one(1000) : std::vector<Return>{};
  });
  scene.lost(0);
  scene.start(0, 1);
  scene.bin(0, 0, 1, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 5, 0, 1), 0u);
}

TEST(vote_absent_after_history_drop) {
  Scene scene;
  scene.start(0, 0);
  scene.bin(0, 0, 0);
  scene.model.drop_shot(0, 0, 4, 1, 0, pg::DropCause::HISTORY_NOT_READY);
  scene.bin(0, 1, 0, [](int channel) { return channel == 4 ? one(1000) : std::vector<Return>{}; });
  scene.bin(0, 2, 0, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 5, 2, 0), 0u);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_DROPPED_NOT_READY], 1u);
}

TEST(vote_filled_neighbor_counts_as_written) {
  // (4, 1) of rotation 1 is lost on the link and filled, so the pixel as
  // cleaned at that visit, with its candidate of rotation 0, is the neighbor
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0, [](int channel, unsigned bin) {
    return channel == 4 && bin == 1 ? one(1000) : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  scene.bin(0, 0, 1);
  for (int channel = 0; channel < 32; channel++)
    if (channel != 4) scene.shot(0, channel, 1, 1);
  scene.bin(0, 2, 1, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.model.finish();
  pg::ShotDecision filled;
  EXPECT_TRUE(scene.find(0, 4, 1, 1, filled, true));
  EXPECT_EQ(score_of(scene, 0, 5, 2, 1), 1u);
}

TEST(vote_scores_pixel_as_read) {
  // the second return agrees with what the first one wrote, but scores 0
  Scene scene;
  scene.start(0, 0);
  Return first;
  first.range = 1000;
  Return second;
  second.range = 1002;
  scene.bin(0, 0, 0, [&](int channel) {
    return channel == 5 ? std::vector<Return>{first, second} : std::vector<Return>{};
  });
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 5, 0, 0, 0), 0u);
  EXPECT_EQ(score_of(scene, 0, 5, 0, 0, 1), 0u);
  pg::Pixel pixel = scene.model.pixel(0, 5, 0);
  EXPECT_TRUE(pixel[0].valid);
  EXPECT_EQ(pixel[0].hits, 2);
  EXPECT_EQ(pixel[0].range, 1002);
  EXPECT_TRUE(!pixel[1].valid);
}

TEST(tag_invalidated_after_17_rotations) {
  // hit at rotation 0, nothing for 16 rotations, then the same range at
  // rotation 17, whose previous tag (0) is the stale one's
  Scene scene(2);
  scene.start(0, 0);
  for (uint32_t rotation = 0; rotation <= 17; rotation++) {
    if (rotation > 0) scene.rotation(0, rotation);
    scene.whole_rotation(0, rotation, [rotation](int channel, unsigned bin) {
      return channel == 5 && bin == 1 && (rotation == 0 || rotation == 17) ? one(1000)
                                                                             : std::vector<Return>{};
    });
  }
  scene.model.finish();
  EXPECT_EQ(score_of(scene, 0, 5, 1, 17), 0u);
}

TEST(tag_dropped_after_one_missed_rotation) {
  Scene scene(2);
  scene.start(0, 0);
  for (uint32_t rotation = 0; rotation <= 2; rotation++) {
    if (rotation > 0) scene.rotation(0, rotation);
    scene.whole_rotation(0, rotation, [rotation](int channel, unsigned bin) {
      return channel == 5 && bin == 1 && rotation != 1 ? one(1000) : std::vector<Return>{};
    });
  }
  scene.model.finish();

  // tag 0 is neither current (2) nor previous (1) at rotation 2
  EXPECT_EQ(score_of(scene, 0, 5, 1, 2), 0u);
  pg::Pixel pixel = scene.model.pixel(0, 5, 1);
  EXPECT_TRUE(pixel[0].valid);
  EXPECT_EQ(pixel[0].tag, 2);
  EXPECT_EQ(pixel[0].hits, 1);
}

// candidate update

TEST(candidates_fill_lowest_invalid_first) {
  Scene scene;
  scene.start(0, 0);
  std::vector<Return> returns(4);
  for (int k = 0; k < 4; k++) returns[k].range = 100 * (k + 1);
  returns[2].intensity = 77;
  scene.bin(0, 0, 0, [&](int channel) { return channel == 5 ? returns : std::vector<Return>{}; });
  scene.model.finish();
  pg::Pixel pixel = scene.model.pixel(0, 5, 0);
  for (int k = 0; k < 4; k++) {
    EXPECT_TRUE(pixel[k].valid);
    EXPECT_EQ(pixel[k].range, 100 * (k + 1));
    EXPECT_EQ(pixel[k].hits, 1);
    EXPECT_EQ(pixel[k].tag, 0);
  }
  EXPECT_EQ(pixel[2].intensity, 77);
}

TEST(candidate_replacement_order) {
  Scene scene;
  scene.start(0, 0);
  std::vector<Return> first(4);
  for (int k = 0; k < 4; k++) first[k].range = 100 * (k + 1);
  scene.whole_rotation(0, 0, [&](int channel, unsigned bin) {
    return channel == 5 && bin == 0 ? first : std::vector<Return>{};
  });

  // rotation 1: 205 hits candidate 1, then 500, 600 and 700 replace the
  // fewest hits, previous rotation's tag before the current one, then the
  // lowest number
  scene.rotation(0, 1);
  std::vector<Return> second(4);
  second[0].range = 205;
  second[1].range = 500;
  second[2].range = 600;
  second[3].range = 700;
  scene.whole_rotation(0, 1, [&](int channel, unsigned bin) {
    return channel == 5 && bin == 0 ? second : std::vector<Return>{};
  });
  scene.model.finish();
  pg::Pixel pixel = scene.model.pixel(0, 5, 0);
  EXPECT_EQ(pixel[0].range, 500);
  EXPECT_EQ(pixel[1].range, 205);
  EXPECT_EQ(pixel[1].hits, 2);
  EXPECT_EQ(pixel[2].range, 600);
  EXPECT_EQ(pixel[3].range, 700);
  for (int k = 0; k < 4; k++) EXPECT_EQ(pixel[k].tag, 1);
}

TEST(candidate_tie_prefers_previous_tag) {
  Scene scene;
  scene.start(0, 0);
  std::vector<Return> first(4);
  for (int k = 0; k < 4; k++) first[k].range = 100 * (k + 1);
  scene.whole_rotation(0, 0, [&](int channel, unsigned bin) {
    return channel == 5 && bin == 0 ? first : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  std::vector<Return> second(2);
  second[0].range = 500;
  second[1].range = 600;
  scene.whole_rotation(0, 1, [&](int channel, unsigned bin) {
    return channel == 5 && bin == 0 ? second : std::vector<Return>{};
  });
  scene.model.finish();

  // 500 replaces candidate 0, then 600 passes over candidate 0 (current tag)
  pg::Pixel pixel = scene.model.pixel(0, 5, 0);
  EXPECT_EQ(pixel[0].range, 500);
  EXPECT_EQ(pixel[1].range, 600);
  EXPECT_EQ(pixel[2].range, 300);
  EXPECT_EQ(pixel[2].tag, 0);
}

TEST(candidate_lowest_agreeing_updated) {
  Scene scene;
  scene.start(0, 0);
  std::vector<Return> first(2);
  first[0].range = 100;
  first[1].range = 112;
  scene.whole_rotation(0, 0, [&](int channel, unsigned bin) {
    return channel == 5 && bin == 0 ? first : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  scene.whole_rotation(0, 1, [&](int channel, unsigned bin) {
    return channel == 5 && bin == 0 ? one(106) : std::vector<Return>{};
  });
  scene.model.finish();
  pg::Pixel pixel = scene.model.pixel(0, 5, 0);
  EXPECT_EQ(pixel[0].range, 106);
  EXPECT_EQ(pixel[0].hits, 2);
  EXPECT_EQ(pixel[1].range, 112);
  EXPECT_EQ(pixel[1].hits, 1);
}

TEST(hits_saturate_at_15) {
  Scene scene(1);
  scene.start(0, 0);
  for (uint32_t rotation = 0; rotation < 20; rotation++) {
    if (rotation > 0) scene.rotation(0, rotation);
    scene.whole_rotation(0, rotation, [](int channel, unsigned) {
      return channel == 5 ? one(1000) : std::vector<Return>{};
    });
  }
  scene.model.finish();
  pg::Pixel pixel = scene.model.pixel(0, 5, 0);
  EXPECT_EQ(pixel[0].hits, 15);
  EXPECT_EQ(pixel[0].tag, 19 % 16);
}

TEST(rejected_return_does_not_update) {
  Return wrong;
  wrong.offset0 = 40;
  Scene scene;
  scene.start(0, 0);
  scene.bin(0, 0, 0, [&](int channel) { return channel == 5 ? std::vector<Return>{wrong} : std::vector<Return>{}; });
  scene.model.finish();
  EXPECT_TRUE(!scene.model.pixel(0, 5, 0)[0].valid);
}

// points

TEST(two_point_limit) {
  Scene scene;
  scene.start(0, 0);
  std::vector<Return> four(4);
  for (int k = 0; k < 4; k++) four[k].range = 100 * (k + 1);
  scene.bin(0, 0, 0, [&](int channel) { return channel == 5 ? four : std::vector<Return>{}; });
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 0, decision));
  REQUIRE(decision.returns.size() == 4);
  EXPECT_TRUE(decision.returns[0].point);
  EXPECT_TRUE(decision.returns[1].point);
  EXPECT_TRUE(!decision.returns[2].point);
  EXPECT_TRUE(!decision.returns[3].point);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_POINTS], 2u);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_POINTS_DROPPED], 2u);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_ACCEPTED], 4u);
  auto &points = scene.model.points(0);
  REQUIRE(points.size() == 2);
  EXPECT_EQ(points[0].index, 0);
  EXPECT_EQ(points[1].index, 1);
  EXPECT_EQ(points[1].range, 200);
}

TEST(points_skip_rejected_returns) {
  Scene scene;
  scene.start(0, 0);
  std::vector<Return> returns(3);
  returns[0].offset0 = 40;
  returns[1].range = 300;
  returns[2].range = 400;
  scene.bin(0, 0, 0, [&](int channel) { return channel == 5 ? returns : std::vector<Return>{}; });
  scene.model.finish();
  auto &points = scene.model.points(0);
  REQUIRE(points.size() == 2);
  EXPECT_EQ(points[0].index, 1);
  EXPECT_EQ(points[1].index, 2);
}

// visits

TEST(missing_shot_filled) {
  Scene scene;
  scene.start(0, 0);
  scene.bin(0, 0, 0);
  for (int channel = 0; channel < 32; channel++)
    if (channel != 3 && channel != 4) scene.shot(0, channel, 1, 0);
  scene.bin(0, 2, 0);
  scene.model.finish();
  pg::ShotDecision decision;
  EXPECT_TRUE(scene.find(0, 3, 1, 0, decision, true));
  EXPECT_TRUE(scene.find(0, 4, 1, 0, decision, true));
  EXPECT_TRUE(!scene.find(0, 5, 1, 0, decision, true));
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_FILLED_VISITS], 2u);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_SHOTS], 46u);
}

TEST(filled_visit_cleans_pixel) {
  // a candidate from rotation 0 is invalidated by the filled visit at rotation 2
  Scene scene(2);
  scene.start(0, 0);
  for (uint32_t rotation = 0; rotation <= 2; rotation++) {
    if (rotation > 0) scene.rotation(0, rotation);
    for (unsigned bin = 0; bin < 2; bin++)
      for (int channel = 0; channel < 32; channel++) {
        if (rotation > 0 && channel == 5 && bin == 1) continue;
        scene.shot(0, channel, bin, rotation,
                   rotation == 0 && channel == 5 && bin == 1 ? one(1000) : std::vector<Return>{});
      }
  }
  scene.model.finish();
  EXPECT_TRUE(!scene.model.pixel(0, 5, 1)[0].valid);
}

// parameters and epochs

TEST(threshold_switches_at_rotation) {
  Scene scene;
  scene.start(0, 0);
  pg::ParameterSet strict = scene.sets[0];
  strict.threshold = 16;
  scene.model.commit(0, strict, 1);
  scene.whole_rotation(0, 0, [](int channel, unsigned bin) {
    return channel == 5 && bin == 3 ? one(1000) : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  scene.bin(0, 0, 1, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 3, 0, decision));
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::ACCEPTED);
  REQUIRE(scene.find(0, 5, 0, 1, decision));
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::BELOW_THRESHOLD);
}

TEST(seed_switches_at_rotation) {
  Scene scene;
  scene.start(0, 0);
  pg::ParameterSet changed = scene.sets[0];
  changed.seeds[5] = 0x0BADC0DEu;
  scene.model.commit(0, changed, 1);
  scene.whole_rotation(0, 0);
  scene.rotation(0, 1);

  // old code at rotation 1 fails, then a shot in bin 1 with the new code passes
  scene.bin(0, 0, 1, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.sets[0] = changed;
  scene.bin(0, 1, 1, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 1, decision));
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::CODE_MISMATCH);
  REQUIRE(scene.find(0, 5, 1, 1, decision));
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::ACCEPTED);
  EXPECT_TRUE(scene.model.in_force(0) == changed);
}

TEST(commit_of_lost_head_at_once) {
  Scene scene;
  pg::ParameterSet strict = scene.sets[0];
  strict.threshold = 16;
  scene.model.commit_at_once(0, strict);
  scene.model.run();
  EXPECT_TRUE(scene.model.in_force(0) == strict);
  scene.push(pg::TokenKind::ROTATION, 0, rotation_word(0), true);
  scene.bin(0, 0, 0, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.model.finish();
  pg::ShotDecision decision;
  REQUIRE(scene.find(0, 5, 0, 0, decision));
  EXPECT_CAUSE(decision.returns[0].cause, pg::Cause::BELOW_THRESHOLD);
}

TEST(rejoin_first_rotation_reads_empty) {
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? one(1000) : std::vector<Return>{};
  });
  scene.model.run();
  EXPECT_TRUE(!scene.model.lost(0));
  uint32_t epoch = scene.model.epoch(0);
  scene.lost(0);
  scene.start(0, 1);
  scene.whole_rotation(0, 1, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? one(1000) : std::vector<Return>{};
  });
  scene.rotation(0, 2);
  scene.whole_rotation(0, 2, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? one(1000) : std::vector<Return>{};
  });
  scene.model.finish();
  EXPECT_TRUE(scene.model.epoch(0) != epoch);

  // the candidate of rotation 0 has the previous tag of rotation 1, but is
  // read in the first rotation of the new epoch
  EXPECT_EQ(score_of(scene, 0, 5, 2, 1), 0u);
  EXPECT_EQ(score_of(scene, 0, 5, 2, 2), 1u);
}

TEST(lost_head_tokens_before_loss_processed) {
  Scene scene;
  scene.start(0, 0);
  scene.bin(0, 0, 0, [](int channel) { return channel == 5 ? one(1000) : std::vector<Return>{}; });
  scene.lost(0);
  scene.model.finish();
  EXPECT_TRUE(scene.model.lost(0));
  pg::ShotDecision decision;
  EXPECT_TRUE(scene.find(0, 5, 0, 0, decision));
  EXPECT_EQ(scene.model.points(0).size(), 1u);
}

// head receiver

struct Receiver {
  pg::HeadReceiverModel model;
  std::vector<pg::ForwardedWord> forwarded;
  unsigned bins;
  explicit Receiver(unsigned bin_count) : model(bin_count), bins(bin_count) {}
  pg::WordClass take(const Raw96 &word) { return model.receive(to_word(word), forwarded); }
  uint64_t counter(int index) { return model.counters()[index]; }
};

// rejoin at rotation 7 and fire its first bins, no returns
void receiver_join(Receiver &receiver, unsigned bins = 2) {
  receiver.take(rotation_word(7));
  for (unsigned bin = 0; bin < bins; bin++)
    for (unsigned channel = 0; channel < 32; channel++)
      receiver.take(shot_word(channel, bin, 7 * receiver.bins + bin, 0));
}

TEST(receiver_rejoin_needs_rotation_and_first_shot) {
  Receiver receiver(4);
  EXPECT_TRUE(receiver.model.searching());
  EXPECT_TRUE(receiver.take(shot_word(3, 1, 29, 0)) == pg::WordClass::SEARCH);
  receiver.take(rotation_word(7));
  EXPECT_EQ(receiver.forwarded.size(), 0u);
  EXPECT_TRUE(receiver.take(shot_word(0, 0, 28, 0)) == pg::WordClass::GOOD);
  REQUIRE(receiver.forwarded.size() == 2);
  EXPECT_TRUE(receiver.forwarded[0].rejoin);
  EXPECT_EQ(raw_get(from_word(receiver.forwarded[0].word), 95, 92), 0x1u);
  EXPECT_TRUE(!receiver.forwarded[1].rejoin);
  EXPECT_TRUE(!receiver.model.searching());
  EXPECT_EQ(receiver.counter(pg::HEAD_GOOD), 2u);
}

TEST(receiver_no_rejoin_without_first_shot) {
  Receiver receiver(4);
  receiver.take(rotation_word(7));
  receiver.take(shot_word(1, 0, 28, 0));
  EXPECT_EQ(receiver.forwarded.size(), 0u);
  EXPECT_TRUE(receiver.model.searching());
}

TEST(receiver_crc_and_framing) {
  Receiver receiver(4);
  receiver_join(receiver);
  size_t before = receiver.forwarded.size();
  Raw96 bad = shot_word(0, 2, 30, 0);
  bad[2] ^= 1u << 3;
  EXPECT_TRUE(receiver.take(bad) == pg::WordClass::CRC_ERROR);
  Raw96 reserved = shot_word(0, 2, 30, 0);
  raw_set(reserved, 9, 9, 1);
  raw_seal(reserved);
  EXPECT_TRUE(receiver.take(reserved) == pg::WordClass::FRAMING_ERROR);
  EXPECT_TRUE(receiver.take(shot_word(0, 2, 30, 5)) == pg::WordClass::FRAMING_ERROR);
  EXPECT_EQ(receiver.forwarded.size(), before);
  EXPECT_EQ(receiver.counter(pg::HEAD_CRC_ERRORS), 1u);
  EXPECT_EQ(receiver.counter(pg::HEAD_FRAMING_ERRORS), 2u);
}

TEST(receiver_shot_gap_limit) {
  // the last good SHOT (31, 0) is position 31, so (31, 2) is 64 ahead and
  // (0, 3) is 65 ahead
  Receiver receiver(4);
  receiver_join(receiver, 1);
  EXPECT_TRUE(receiver.take(shot_word(31, 2, 30, 0)) == pg::WordClass::GOOD);

  Receiver farther(4);
  receiver_join(farther, 1);
  EXPECT_TRUE(farther.take(shot_word(0, 3, 31, 0)) == pg::WordClass::SEQUENCE_ERROR);
}

TEST(receiver_shot_order_and_base) {
  Receiver receiver(4);
  receiver_join(receiver);
  EXPECT_TRUE(receiver.take(shot_word(31, 1, 29, 0)) == pg::WordClass::SEQUENCE_ERROR);
  EXPECT_TRUE(receiver.take(shot_word(0, 2, 31, 0)) == pg::WordClass::SEQUENCE_ERROR);
  EXPECT_TRUE(receiver.take(shot_word(0, 2, 30, 0)) == pg::WordClass::GOOD);
  EXPECT_EQ(receiver.counter(pg::HEAD_SEQUENCE_ERRORS), 2u);
}

TEST(receiver_returns) {
  Receiver receiver(4);
  receiver_join(receiver);
  receiver.take(shot_word(0, 2, 30, 3));
  EXPECT_TRUE(receiver.take(return_word(0, 2, 0, 100, 1, 2048, 2048)) == pg::WordClass::GOOD);

  // index 1 lost on the link: index 2 is good, index 2 again and 3 are not
  EXPECT_TRUE(receiver.take(return_word(0, 2, 2, 100, 1, 2048, 2048)) == pg::WordClass::GOOD);
  EXPECT_TRUE(receiver.take(return_word(0, 2, 2, 100, 1, 2048, 2048)) == pg::WordClass::SEQUENCE_ERROR);
  EXPECT_TRUE(receiver.take(return_word(0, 2, 3, 100, 1, 2048, 2048)) == pg::WordClass::SEQUENCE_ERROR);

  // RETURN of (2, 2), whose SHOT never came
  EXPECT_TRUE(receiver.take(return_word(2, 2, 0, 100, 1, 2048, 2048)) == pg::WordClass::ORPHAN);
  EXPECT_EQ(receiver.counter(pg::HEAD_ORPHANS), 1u);
  EXPECT_EQ(receiver.counter(pg::HEAD_SEQUENCE_ERRORS), 2u);
}

TEST(receiver_rotation_rules) {
  Receiver early(4);
  receiver_join(early);
  EXPECT_TRUE(early.take(rotation_word(8)) == pg::WordClass::SEQUENCE_ERROR);

  Receiver receiver(4);
  receiver_join(receiver);
  for (unsigned bin = 2; bin < 4; bin++)
    for (unsigned channel = 0; channel < 32; channel++) receiver.take(shot_word(channel, bin, 28 + bin, 0));
  EXPECT_TRUE(receiver.take(rotation_word(9)) == pg::WordClass::SEQUENCE_ERROR);
  EXPECT_TRUE(receiver.take(rotation_word(8)) == pg::WordClass::GOOD);
  EXPECT_TRUE(receiver.take(shot_word(0, 0, 32, 0)) == pg::WordClass::GOOD);
}

TEST(receiver_repairs_lost_rotation) {
  Receiver receiver(4);
  receiver_join(receiver);
  for (unsigned bin = 2; bin < 4; bin++)
    for (unsigned channel = 0; channel < 32; channel++) receiver.take(shot_word(channel, bin, 28 + bin, 0));
  size_t before = receiver.forwarded.size();
  EXPECT_TRUE(receiver.take(shot_word(0, 0, 32, 0)) == pg::WordClass::GOOD);
  REQUIRE(receiver.forwarded.size() == before + 2);
  EXPECT_TRUE(receiver.forwarded[before].repaired);
  EXPECT_EQ(raw_get(from_word(receiver.forwarded[before].word), 95, 92), 0x1u);
  EXPECT_EQ(raw_get(from_word(receiver.forwarded[before].word), 91, 68), 8u);
  EXPECT_EQ(receiver.counter(pg::HEAD_REPAIRED), 1u);
  EXPECT_TRUE(receiver.take(shot_word(1, 0, 32, 0)) == pg::WordClass::GOOD);
}

TEST(receiver_set_lost) {
  Receiver receiver(4);
  receiver_join(receiver);
  receiver.model.set_lost();
  EXPECT_TRUE(receiver.model.searching());
  EXPECT_TRUE(receiver.take(shot_word(0, 2, 30, 0)) == pg::WordClass::SEARCH);
  Raw96 bad = shot_word(1, 2, 30, 0);
  bad[0] ^= 1u << 12;
  EXPECT_TRUE(receiver.take(bad) == pg::WordClass::CRC_ERROR);
  EXPECT_EQ(receiver.counter(pg::HEAD_SEQUENCE_ERRORS), 0u);
}

// receiver error window and rejoin refusal

struct Link {
  pg::HeadReceiverModel model;
  std::vector<pg::ForwardedWord> forwarded;
  unsigned bins;
  Link(unsigned bin_count, unsigned loss_limit) : model(bin_count, loss_limit), bins(bin_count) {}
  pg::WordClass take(const Raw96 &word) { return model.receive(to_word(word), forwarded); }
};

// a good word that the search takes as neither good nor bad
Raw96 search_word(unsigned index) { return shot_word(5, 1, 1000 + index, 0); }

Raw96 crc_error_word(unsigned index) {
  Raw96 word = search_word(index);
  word[1] ^= 1u << 9;
  return word;
}

Raw96 framing_error_word(unsigned index) {
  Raw96 word = search_word(index);
  raw_set(word, 9, 9, 1);
  raw_seal(word);
  return word;
}

// the rotation start of rotation 7: ROTATION, then SHOT of channel 0, bin 0
pg::WordClass offer_rejoin(Link &link, uint32_t rotation = 7) {
  link.take(rotation_word(rotation));
  return link.take(shot_word(0, 0, rotation * link.bins, 0));
}

unsigned rejoins(const std::vector<pg::ForwardedWord> &forwarded) {
  unsigned count = 0;
  for (const auto &word : forwarded) count += word.rejoin ? 1u : 0u;
  return count;
}

TEST(window_bit_order_and_length) {
  Link link(4, 1);
  EXPECT_TRUE(link.take(crc_error_word(0)) == pg::WordClass::CRC_ERROR);
  EXPECT_TRUE(link.take(search_word(1)) == pg::WordClass::SEARCH);
  EXPECT_TRUE(link.take(framing_error_word(2)) == pg::WordClass::FRAMING_ERROR);
  EXPECT_TRUE(link.take(search_word(3)) == pg::WordClass::SEARCH);
  EXPECT_EQ(link.model.window(), 0xAu);
  EXPECT_EQ(link.model.window_errors(), 2u);
  EXPECT_TRUE(link.model.window_over());

  // the CRC error reaches bit 31 and then leaves
  for (unsigned index = 4; index < 32; index++) link.take(search_word(index));
  EXPECT_EQ(link.model.window(), 0xA0000000u);
  EXPECT_EQ(link.model.window_errors(), 2u);
  link.take(search_word(32));
  EXPECT_EQ(link.model.window(), 0x40000000u);
  EXPECT_EQ(link.model.window_errors(), 1u);
  EXPECT_TRUE(!link.model.window_over());
}

TEST(window_classes_of_a_live_head) {
  Receiver receiver(4);
  receiver_join(receiver);
  EXPECT_EQ(receiver.model.window(), 0u);

  // orphan and good words are not bad, a sequence error is
  EXPECT_TRUE(receiver.take(return_word(2, 2, 0, 100, 1, 2048, 2048)) == pg::WordClass::ORPHAN);
  EXPECT_TRUE(receiver.take(shot_word(31, 1, 29, 0)) == pg::WordClass::SEQUENCE_ERROR);
  EXPECT_TRUE(receiver.take(shot_word(0, 2, 30, 0)) == pg::WordClass::GOOD);
  EXPECT_EQ(receiver.model.window(), 0x2u);
  EXPECT_EQ(receiver.model.window_errors(), 1u);
  EXPECT_TRUE(!receiver.model.window_over());
  EXPECT_TRUE(receiver.take(shot_word(0, 2, 30, 0)) == pg::WordClass::SEQUENCE_ERROR);
  EXPECT_EQ(receiver.model.window(), 0x5u);
  EXPECT_TRUE(receiver.model.window_over());
}

TEST(window_takes_words_while_lost) {
  Receiver receiver(4);
  receiver_join(receiver);
  receiver.take(shot_word(31, 1, 29, 0));
  receiver.model.set_lost();
  EXPECT_EQ(receiver.model.window(), 0x1u);

  EXPECT_TRUE(receiver.take(crc_error_word(0)) == pg::WordClass::CRC_ERROR);
  EXPECT_TRUE(receiver.take(search_word(1)) == pg::WordClass::SEARCH);
  EXPECT_TRUE(receiver.take(framing_error_word(2)) == pg::WordClass::FRAMING_ERROR);
  EXPECT_EQ(receiver.model.window(), 0x8 | 0x4 | 0x1u);
  EXPECT_EQ(receiver.model.window_errors(), 3u);
  EXPECT_EQ(receiver.counter(pg::HEAD_CRC_ERRORS), 1u);
  EXPECT_EQ(receiver.counter(pg::HEAD_FRAMING_ERRORS), 1u);
  EXPECT_EQ(receiver.counter(pg::HEAD_SEQUENCE_ERRORS), 1u);
}

TEST(window_kept_at_rejoin_and_set_lost) {
  Link link(4, 3);
  for (unsigned index = 0; index < 3; index++) link.take(crc_error_word(index));
  link.take(search_word(3));
  link.take(search_word(4));
  EXPECT_TRUE(offer_rejoin(link) == pg::WordClass::GOOD);
  EXPECT_TRUE(!link.model.searching());
  EXPECT_EQ(link.model.window(), 0x70u);
  EXPECT_EQ(link.model.window_errors(), 3u);

  link.model.set_lost();
  EXPECT_TRUE(link.model.searching());
  EXPECT_EQ(link.model.window(), 0x70u);
  EXPECT_EQ(link.model.window_errors(), 3u);
  EXPECT_TRUE(!link.model.window_over());
}

// Bad words at the oldest places of the 32 that decide, the ROTATION and
// the 31 words before it.
bool rejoins_with_bad_words(unsigned loss_limit, unsigned bad) {
  Link link(4, loss_limit);
  unsigned index = 0;
  for (; index < 40; index++) link.take(search_word(index));
  for (unsigned k = 0; k < 31; k++, index++) link.take(k < bad ? crc_error_word(index) : search_word(index));
  pg::WordClass shot = offer_rejoin(link);
  bool joined = shot == pg::WordClass::GOOD && !link.model.searching() && link.forwarded.size() == 2 &&
                rejoins(link.forwarded) == 1;
  bool refused = shot == pg::WordClass::SEARCH && link.model.searching() && link.forwarded.empty();
  if (joined == refused) fail(__FILE__, __LINE__, "rejoin neither completed nor refused cleanly");
  return joined;
}

TEST(rejoin_at_the_limit_and_one_over) {
  for (unsigned limit : {0u, 1u, 2u, 5u, 30u}) {
    if (!rejoins_with_bad_words(limit, limit))
      fail(__FILE__, __LINE__, "refused with the limit's number of bad words, limit " + std::to_string(limit));
    if (rejoins_with_bad_words(limit, limit + 1))
      fail(__FILE__, __LINE__, "rejoined with one bad word over the limit, limit " + std::to_string(limit));
  }
  EXPECT_TRUE(rejoins_with_bad_words(31, 31));
}

TEST(window_over_at_31_and_32) {
  Link link(4, 31);
  for (unsigned index = 0; index < 31; index++) link.take(crc_error_word(index));
  EXPECT_EQ(link.model.window_errors(), 31u);
  EXPECT_TRUE(!link.model.window_over());
  link.take(crc_error_word(31));
  EXPECT_EQ(link.model.window(), 0xFFFFFFFFu);
  EXPECT_EQ(link.model.window_errors(), 32u);
  EXPECT_TRUE(link.model.window_over());

  Link strict(4, 0);
  EXPECT_TRUE(!strict.model.window_over());
  strict.take(crc_error_word(0));
  EXPECT_TRUE(strict.model.window_over());
}

TEST(rejoin_worked_case_two_errors) {
  // limit 1: two CRC errors, 29 good words, ROTATION, SHOT of channel 0, bin 0
  Link refused(4, 1);
  refused.take(crc_error_word(0));
  refused.take(crc_error_word(1));
  for (unsigned index = 0; index < 29; index++) refused.take(search_word(index));
  EXPECT_TRUE(offer_rejoin(refused) == pg::WordClass::SEARCH);
  EXPECT_TRUE(refused.model.searching());

  // with 30 good words the first error has left the window
  Link joined(4, 1);
  joined.take(crc_error_word(0));
  joined.take(crc_error_word(1));
  for (unsigned index = 0; index < 30; index++) joined.take(search_word(index));
  EXPECT_TRUE(offer_rejoin(joined) == pg::WordClass::GOOD);
  EXPECT_TRUE(!joined.model.searching());
}

TEST(rejoin_worked_case_limit_zero_edge) {
  // one bad word 32 words before the SHOT refuses, 33 words before does not
  Link at_edge(4, 0);
  at_edge.take(crc_error_word(0));
  for (unsigned index = 0; index < 30; index++) at_edge.take(search_word(index));
  EXPECT_TRUE(offer_rejoin(at_edge) == pg::WordClass::SEARCH);
  EXPECT_TRUE(at_edge.model.searching());

  Link past_edge(4, 0);
  past_edge.take(crc_error_word(0));
  for (unsigned index = 0; index < 31; index++) past_edge.take(search_word(index));
  EXPECT_TRUE(offer_rejoin(past_edge) == pg::WordClass::GOOD);
  EXPECT_TRUE(!past_edge.model.searching());
}

TEST(refused_shot_changes_nothing_and_drops_the_rotation) {
  Link link(4, 0);
  link.take(crc_error_word(0));
  for (unsigned index = 0; index < 30; index++) link.take(search_word(index));
  link.take(rotation_word(7));
  auto counters = link.model.counters();
  EXPECT_TRUE(link.take(shot_word(0, 0, 28, 0)) == pg::WordClass::SEARCH);
  EXPECT_TRUE(link.forwarded.empty());
  for (int counter = 0; counter < pg::HEAD_COUNTERS; counter++)
    EXPECT_EQ(link.model.counters()[counter], counters[counter]);

  // the window is clean now, but the ROTATION was dropped
  EXPECT_EQ(link.model.window_errors(), 0u);
  EXPECT_TRUE(link.take(shot_word(0, 0, 28, 0)) == pg::WordClass::SEARCH);
  EXPECT_TRUE(link.model.searching());
  EXPECT_TRUE(offer_rejoin(link, 8) == pg::WordClass::GOOD);
  REQUIRE(link.forwarded.size() == 2);
  EXPECT_TRUE(link.forwarded[0].rejoin);
  EXPECT_EQ(raw_get(from_word(link.forwarded[0].word), 91, 68), 8u);
  EXPECT_EQ(link.model.counters()[pg::HEAD_GOOD], counters[pg::HEAD_GOOD] + 2);
}

TEST(held_rotation_dropped_by_a_bad_word) {
  Link link(4, 5);
  link.take(rotation_word(7));
  link.take(crc_error_word(0));
  EXPECT_TRUE(link.take(shot_word(0, 0, 28, 0)) == pg::WordClass::SEARCH);
  EXPECT_TRUE(link.forwarded.empty());

  // a later good ROTATION replaces the held one
  link.take(rotation_word(7));
  link.take(rotation_word(8));
  EXPECT_TRUE(link.take(shot_word(0, 0, 32, 0)) == pg::WordClass::GOOD);
  REQUIRE(link.forwarded.size() == 2);
  EXPECT_EQ(raw_get(from_word(link.forwarded[0].word), 91, 68), 8u);
}

TEST(loss_limit_change_applies_from_the_next_word) {
  // two bad words decide: refused at limit 1, taken at limit 2
  Link raised(4, 1);
  raised.take(crc_error_word(0));
  raised.take(crc_error_word(1));
  raised.take(rotation_word(7));
  EXPECT_TRUE(raised.model.window_over());
  raised.model.set_loss_limit(2);
  EXPECT_TRUE(raised.take(shot_word(0, 0, 28, 0)) == pg::WordClass::GOOD);
  EXPECT_TRUE(!raised.model.window_over());

  Link lowered(4, 2);
  lowered.take(crc_error_word(0));
  lowered.take(crc_error_word(1));
  lowered.take(rotation_word(7));
  EXPECT_TRUE(!lowered.model.window_over());
  lowered.model.set_loss_limit(1);
  EXPECT_TRUE(lowered.take(shot_word(0, 0, 28, 0)) == pg::WordClass::SEARCH);
  EXPECT_TRUE(lowered.model.searching());
  EXPECT_TRUE(lowered.model.window_over());
}

// A head of 4 bins sends a ROTATION, then per shot a SHOT and one RETURN.
// The test flags the head lost as the core side does, at the word after
// which the window is over the limit, and keeps its own copy of the window.
struct LinkRun {
  Link link;
  std::vector<bool> bad;
  unsigned offered = 0;
  unsigned refused = 0;
  int rejoin_rotation = -1;
  int expected_rejoin_rotation = -1;
  explicit LinkRun(unsigned loss_limit) : link(4, loss_limit) {}

  unsigned bad_in_last(unsigned count) const {
    unsigned total = 0;
    for (size_t k = bad.size() >= count ? bad.size() - count : 0; k < bad.size(); k++) total += bad[k];
    return total;
  }

  void send(const Raw96 &word, bool corrupt) {
    Raw96 sent = word;
    if (corrupt) sent[2] ^= 1u << 20;
    bool was_searching = link.model.searching();
    link.take(sent);
    bad.push_back(corrupt);
    if (!was_searching && link.model.window_over()) link.model.set_lost();
  }

  // the last bin of a rotation, sent before the first rotation start
  void last_bin(uint32_t number, const std::function<bool(size_t)> &corrupt) {
    for (unsigned channel = 0; channel < 32; channel++) {
      send(shot_word(channel, 3, number * 4 + 3, 1), corrupt(bad.size()));
      send(return_word(channel, 3, 0, 500, 9, 2048, 2048), corrupt(bad.size()));
    }
  }

  // a rotation, with the words that the pattern picks corrupted
  void rotation(uint32_t number, const std::function<bool(size_t)> &corrupt) {
    bool rotation_bad = corrupt(bad.size());
    bool shot_bad = corrupt(bad.size() + 1);
    bool searching = link.model.searching();
    unsigned deciding = bad_in_last(31) + (rotation_bad ? 1 : 0);
    size_t before = rejoins(link.forwarded);
    send(rotation_word(number), rotation_bad);
    for (unsigned bin = 0; bin < 4; bin++)
      for (unsigned channel = 0; channel < 32; channel++) {
        if (bin == 0 && channel == 0 && searching && !rotation_bad && !shot_bad) {
          offered++;
          if (deciding > 1) refused++;
          if (deciding <= 1 && expected_rejoin_rotation < 0) expected_rejoin_rotation = int(number);
        }
        send(shot_word(channel, bin, number * 4 + bin, 1), corrupt(bad.size()));
        send(return_word(channel, bin, 0, 500, 9, 2048, 2048), corrupt(bad.size()));
      }
    if (rejoins(link.forwarded) > before && rejoin_rotation < 0) rejoin_rotation = int(number);
  }
};

TEST(one_word_in_ten_stays_lost_and_clean_link_rejoins) {
  // Every phase of the error pattern against the rotation start: the last
  // bin of rotation 0, rotations 1 to 20 on the bad link, then a clean link
  // from a few places before the start of rotation 21.
  const size_t rotation_words = 1 + 4 * 32 * 2;
  const size_t start_21 = 64 + 20 * rotation_words;
  for (unsigned phase = 0; phase < 10; phase++) {
    for (unsigned clean_before : {5u, 22u, 31u, 40u}) {
      LinkRun run(1);
      const size_t clean_from = start_21 - clean_before;
      auto corrupt = [&](size_t index) { return index < clean_from && index % 10 == phase; };
      run.last_bin(0, corrupt);
      for (uint32_t number = 1; number <= 20; number++) run.rotation(number, corrupt);
      if (run.rejoin_rotation >= 0)
        fail(__FILE__, __LINE__, "link with one word in ten corrupted rejoined at rotation " +
                                     std::to_string(run.rejoin_rotation) + ", phase " + std::to_string(phase));
      if (run.offered < 10 || run.refused != run.offered)
        fail(__FILE__, __LINE__, "phase " + std::to_string(phase) + ": " + std::to_string(run.offered) +
                                     " rotation starts offered, " + std::to_string(run.refused) + " refused");

      // clean from here, rejoined at the first start whose 32 words allow it
      for (uint32_t number = 21; number <= 23; number++) run.rotation(number, corrupt);
      std::string place = "phase " + std::to_string(phase) + ", clean " + std::to_string(clean_before) +
                          " words before rotation 21: ";
      if (run.rejoin_rotation != run.expected_rejoin_rotation || run.rejoin_rotation < 0)
        fail(__FILE__, __LINE__, place + "rejoined at " + std::to_string(run.rejoin_rotation) + ", expected " +
                                     std::to_string(run.expected_rejoin_rotation));
      if (clean_before >= 31 && run.rejoin_rotation != 21)
        fail(__FILE__, __LINE__, place + "32 good words before the SHOT, but no rejoin at rotation 21");
      if (clean_before < 22 && run.rejoin_rotation != 22)
        fail(__FILE__, __LINE__, place + "rejoined before the window was clean enough");
    }
  }
}

// interferer count

std::vector<pg::CountRecord> records_of(Scene &scene, int lane) {
  return std::vector<pg::CountRecord>(scene.model.records(lane).begin(), scene.model.records(lane).end());
}

void expect_counts(const std::array<uint32_t, 4> &count, std::array<uint32_t, 4> expected, const char *what,
                   const char *file, int line) {
  for (int head = 0; head < 4; head++)
    if (count[head] != expected[head])
      fail(file, line, std::string(what) + " of head " + std::to_string(head) + ": got " +
                           std::to_string(count[head]) + ", expected " + std::to_string(expected[head]));
}

#define EXPECT_COUNTS(record, ...) expect_counts((record).count, __VA_ARGS__, "count", __FILE__, __LINE__)
#define EXPECT_BOUND(record, ...) \
  expect_counts((record).count_without_overflow, __VA_ARGS__, "count without overflow", __FILE__, __LINE__)

// Head 0 channel 5 fires at stamp 20000 with one return on its own code,
// among the shots that the setup places, and its rotation is closed.
struct Explained {
  pg::ReturnDecision decision;
  std::vector<pg::CountRecord> records;
  uint64_t neighbor = 0;
  uint64_t other_head = 0;
  bool found = false;
};

Explained explain(const std::function<void(Scene &)> &setup, const std::function<void(Scene &)> &shots) {
  Scene scene;
  setup(scene);
  scene.start(0, 0);
  scene.stamp = 20000;
  shots(scene);
  scene.rotation(0, 1);
  scene.model.finish();
  Explained result;
  pg::ShotDecision decision;
  if (scene.find(0, 5, 0, 0, decision) && decision.returns.size() == 1) {
    result.found = true;
    result.decision = decision.returns[0];
  }
  result.records = records_of(scene, 0);
  result.neighbor = scene.model.counters(0)[pg::LANE_NEIGHBOR];
  result.other_head = scene.model.counters(0)[pg::LANE_OTHER_HEAD];
  return result;
}

TEST(count_two_other_heads) {
  Explained result = explain(
      [](Scene &scene) {
        scene.sets[1].seeds[9] = scene.sets[0].seeds[5];
        scene.sets[2].seeds[3] = scene.sets[0].seeds[5];
        scene.start(1, 0);
        scene.start(2, 0);
      },
      [](Scene &scene) {
        scene.shot(1, 9, 0, 0);
        scene.shot(2, 3, 0, 0);
        scene.shot(0, 5, 0, 0, {Return{}});
      });
  REQUIRE(result.found);
  EXPECT_CAUSE(result.decision.cause, pg::Cause::OTHER_HEAD);
  EXPECT_EQ(result.decision.explain_heads, 0x6);
  REQUIRE(result.records.size() == 1);
  EXPECT_COUNTS(result.records[0], {0, 1, 1, 0});
  EXPECT_EQ(result.other_head, 1u);
}

TEST(count_neighbor_and_other_head) {
  Explained result = explain(
      [](Scene &scene) {
        scene.sets[0].seeds[6] = scene.sets[0].seeds[5];
        scene.sets[3].seeds[30] = scene.sets[0].seeds[5];
        scene.start(3, 0);
      },
      [](Scene &scene) {
        scene.shot(3, 30, 0, 0);
        scene.shot(0, 5, 0, 0, {Return{}});
        scene.shot(0, 6, 0, 0);
      });
  REQUIRE(result.found);
  EXPECT_CAUSE(result.decision.cause, pg::Cause::NEIGHBOR);
  EXPECT_EQ(result.decision.explain_heads, 0x9);
  REQUIRE(result.records.size() == 1);
  EXPECT_COUNTS(result.records[0], {1, 0, 0, 1});
  EXPECT_EQ(result.neighbor, 1u);
}

TEST(count_not_taken_for_code_mismatch) {
  // the return carries the code of the head 1 shot, not its own
  Return foreign;
  foreign.code_head = 1;
  foreign.code_channel = 9;
  Explained result = explain([](Scene &scene) { scene.start(1, 0); },
                             [&foreign](Scene &scene) {
                               scene.shot(1, 9, 0, 0);
                               scene.shot(0, 5, 0, 0, {foreign});
                             });
  REQUIRE(result.found);
  EXPECT_CAUSE(result.decision.cause, pg::Cause::CODE_MISMATCH);
  EXPECT_EQ(result.decision.explain_heads, 0);
  REQUIRE(result.records.size() == 1);
  EXPECT_COUNTS(result.records[0], {0, 0, 0, 0});
  EXPECT_BOUND(result.records[0], {0, 0, 0, 0});
}

// Head 1 channel 4 and, as the 33rd interferer, head 2 channel 0 carry the
// code of head 0 channel 5.
Explained overflow_count(int interferers) {
  return explain(
      [](Scene &scene) {
        scene.sets[1].seeds[4] = scene.sets[0].seeds[5];
        scene.sets[2].seeds[0] = scene.sets[0].seeds[5];
        for (int head = 1; head < 4; head++) scene.start(head, 0);
      },
      [interferers](Scene &scene) {
        int placed = 0;
        for (int head = 1; head < 4 && placed < interferers; head++)
          for (int channel = 0; channel < 32 && placed < interferers; channel++, placed++) {
            scene.stamp = 19950 + uint32_t(placed);
            scene.shot(head, channel, 0, 0);
          }
        scene.stamp = 20000;
        scene.shot(0, 5, 0, 0, {Return{}});
      });
}

TEST(count_at_32_and_33_interferers) {
  Explained below = overflow_count(32);
  REQUIRE(below.found);
  EXPECT_CAUSE(below.decision.cause, pg::Cause::OTHER_HEAD);
  EXPECT_EQ(below.decision.explain_heads, 0x2);
  REQUIRE(below.records.size() == 1);
  EXPECT_TRUE(!below.records[0].overflow);
  EXPECT_COUNTS(below.records[0], {0, 1, 0, 0});
  EXPECT_BOUND(below.records[0], {0, 1, 0, 0});

  // the overflow rule counts nothing, and the bound takes the whole window
  Explained over = overflow_count(33);
  REQUIRE(over.found);
  EXPECT_CAUSE(over.decision.cause, pg::Cause::WINDOW_OVERFLOW);
  EXPECT_EQ(over.decision.explain_heads, 0);
  REQUIRE(over.records.size() == 1);
  EXPECT_TRUE(over.records[0].overflow);
  EXPECT_COUNTS(over.records[0], {0, 0, 0, 0});
  EXPECT_BOUND(over.records[0], {0, 1, 1, 0});
}

TEST(gap_from_filled_and_dropped_visits) {
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0);
  scene.rotation(0, 1);
  for (unsigned bin = 0; bin < scene.bins; bin++)
    for (int channel = 0; channel < 32; channel++)
      if (!(channel == 3 && bin == 1)) scene.shot(0, channel, bin, 1);
  scene.rotation(0, 2);
  scene.model.drop_shot(0, 0, 7, 2, 2, pg::DropCause::HISTORY_NOT_READY);
  scene.whole_rotation(0, 2);
  scene.rotation(0, 3);
  scene.model.drop_shot(0, 0, 7, 2, 3, pg::DropCause::QUEUE_FULL);
  scene.whole_rotation(0, 3);
  scene.rotation(0, 4);

  // a lost SHOT whose fill is dropped for the history port
  scene.model.drop_shot(0, 0, 9, 2, 4, pg::DropCause::HISTORY_NOT_READY);
  for (unsigned bin = 0; bin < scene.bins; bin++)
    for (int channel = 0; channel < 32; channel++)
      if (!(channel == 9 && bin == 2)) scene.shot(0, channel, bin, 4);
  scene.rotation(0, 5);
  scene.model.finish();
  const auto &counters = scene.model.counters(0);
  EXPECT_EQ(counters[pg::LANE_FILLED_VISITS], 2u);
  EXPECT_EQ(counters[pg::LANE_DROPPED_NOT_READY], 2u);
  EXPECT_EQ(counters[pg::LANE_DROPPED_QUEUE_FULL], 1u);
  auto records = records_of(scene, 0);
  REQUIRE(records.size() == 5);
  EXPECT_TRUE(!records[0].gap);
  EXPECT_TRUE(records[1].gap);
  EXPECT_TRUE(records[2].gap);
  EXPECT_TRUE(records[3].gap);
  EXPECT_TRUE(records[4].gap);
  for (const auto &record : records_of(scene, 1)) EXPECT_TRUE(!record.gap);
}

// The last SHOT of lane 0 in rotation 0 never reaches the lane, which fills
// its position only after it has taken the ROTATION of rotation 1.
// The last SHOT of lane 0 in rotation 0 never reaches the lane, which fills
// its position only after it has taken the ROTATION of rotation 1.
TEST(gap_of_a_late_fill_stays_with_its_rotation) {
  for (int how = 0; how < 3; how++) {
    Scene scene;
    if (how == 0) {
      // leave out the SHOT of (15, 3) from the stream
      scene.start(0, 0);
      for (unsigned bin = 0; bin < scene.bins; bin++)
        for (int channel = 0; channel < 32; channel++)
          if (!(channel == 15 && bin == scene.bins - 1)) scene.shot(0, channel, bin, 0);
      scene.rotation(0, 1);
      scene.whole_rotation(0, 1);
      scene.rotation(0, 2);
      scene.model.finish();
    } else {
      // refused for a full queue, then the late fill dropped for the port
      scene.model.drop_shot(0, 0, 15, scene.bins - 1, 0, pg::DropCause::QUEUE_FULL);
      if (how == 2) scene.model.drop_shot(0, 0, 15, scene.bins - 1, 0, pg::DropCause::HISTORY_NOT_READY);
      scene.start(0, 0);
      scene.whole_rotation(0, 0);
      scene.rotation(0, 1);
      scene.whole_rotation(0, 1);
      scene.rotation(0, 2);
      scene.model.finish();
    }
    std::string label = "case " + std::to_string(how) + ": ";
    const auto &counters = scene.model.counters(0);
    if (how < 2 && counters[pg::LANE_FILLED_VISITS] != 1u) fail(__FILE__, __LINE__, label + "no filled visit");
    if (how == 2 && counters[pg::LANE_DROPPED_NOT_READY] != 1u) fail(__FILE__, __LINE__, label + "no late drop");
    auto records = records_of(scene, 0);
    REQUIRE(records.size() == 2);
    if (!records[0].gap) fail(__FILE__, __LINE__, label + "no GAP on rotation 0");
    if (records[1].gap) fail(__FILE__, __LINE__, label + "GAP on rotation 1");
    for (const auto &record : records_of(scene, 1))
      if (record.gap) fail(__FILE__, __LINE__, label + "GAP on lane 1");
  }
}

// Both lanes of head 0 at two bins a rotation have their SHOTs refused for
// more than 32 positions. Lane 0 stops after (7, 0) of rotation 11 and jumps
// to (7, 0) of rotation 13, lane 1 stops after (22, 1) of rotation 11 and
// jumps to (16, 1) of rotation 14. Lane 0's fill of (15, 1) of rotation 12
// waits for (16, 0) of rotation 12, which lane 1 skips, and lane 1's first
// fill (16, 1) of rotation 13 waits for lane 0's (15, 0) of rotation 13, which
// lies behind lane 0's own fills. Each lane must report its last skipped
// position at the jump, or neither finishes.
TEST(jump_in_both_lanes_past_skipped_halo_positions) {
  constexpr unsigned bins = 2;
  constexpr uint32_t first_rotation = 7;
  constexpr uint32_t last_rotation = 15;
  auto position = [](uint32_t rotation, unsigned bin, int channel) {
    return (int64_t(rotation) * bins + bin) * 16 + channel % 16;
  };
  auto text = [](int lane, int64_t here) {
    return "(" + std::to_string(here % 16 + 16 * lane) + ", " + std::to_string(here / 16 % bins) + ") of rotation " +
           std::to_string(here / 16 / bins);
  };
  std::array<std::pair<int64_t, int64_t>, 2> refused_span = {
      std::make_pair(position(11, 0, 8), position(13, 0, 6)),
      std::make_pair(position(11, 1, 23), position(14, 0, 31))};

  Scene scene(bins);
  scene.start(0, first_rotation);
  for (uint32_t rotation = first_rotation; rotation <= last_rotation; rotation++) {
    if (rotation > first_rotation) scene.rotation(0, rotation);
    for (unsigned bin = 0; bin < bins; bin++)
      for (int channel = 0; channel < 32; channel++) {
        int64_t here = position(rotation, bin, channel);
        const auto &span = refused_span[size_t(channel / 16)];
        if (here >= span.first && here <= span.second)
          scene.model.drop_shot(lane_for(0, channel), 0, channel, int(bin), rotation, pg::DropCause::QUEUE_FULL);
        scene.shot(0, channel, bin, rotation, one(2000 + 10 * unsigned(channel)));
      }
  }
  scene.rotation(0, last_rotation + 1);
  scene.model.finish();
  EXPECT_EQ(scene.model.pending(), 0u);

  for (int lane = 0; lane < 2; lane++) {
    // Expect each refused run of more than 32 positions to leave its last 32 filled.
    struct Visit {
      int64_t position;
      bool filled;
    };
    std::vector<Visit> expected;
    const auto &span = refused_span[size_t(lane)];
    for (int64_t here = position(first_rotation, 0, 0); here <= position(last_rotation, bins - 1, 15); here++) {
      if (here >= span.first && here <= span.second) continue;
      if (here == span.second + 1)
        for (int64_t fill = std::max(span.first, here - 32); fill < here; fill++) expected.push_back({fill, true});
      expected.push_back({here, false});
    }
    std::vector<Visit> seen;
    for (const auto &decision : scene.model.decisions(lane))
      seen.push_back({position(decision.rotation, decision.bin, decision.channel), decision.filled});
    std::string label = "lane " + std::to_string(lane) + ": ";
    size_t same = 0;
    while (same < expected.size() && same < seen.size() && seen[same].position == expected[same].position &&
           seen[same].filled == expected[same].filled)
      same++;
    if (same < expected.size() || seen.size() != expected.size())
      fail(__FILE__, __LINE__,
           label + std::to_string(seen.size()) + " visits of " + std::to_string(expected.size()) +
               " expected, first difference at visit " + std::to_string(same) +
               (same < expected.size() ? ", expected " + std::string(expected[same].filled ? "the fill of " : "") +
                                             text(lane, expected[same].position)
                                       : std::string()));
    const auto &counters = scene.model.counters(lane);
    uint64_t refused = uint64_t(span.second - span.first + 1);
    EXPECT_EQ(counters[pg::LANE_DROPPED_QUEUE_FULL], refused);
    EXPECT_EQ(counters[pg::LANE_FILLED_VISITS], 32u);
    EXPECT_EQ(counters[pg::LANE_SHOTS], uint64_t(position(last_rotation + 1, 0, 0) -
                                                  position(first_rotation, 0, 0)) - refused);

    // GAP on every rotation that lost a position, and a record of each rotation
    auto records = records_of(scene, lane);
    if (records.size() != last_rotation - first_rotation + 1)
      fail(__FILE__, __LINE__, label + std::to_string(records.size()) + " rotations closed");
    uint32_t last_gap = lane == 0 ? 13 : 14;
    for (const auto &record : records) {
      bool gap = record.rotation >= 11 && record.rotation <= last_gap;
      if (record.gap != gap)
        fail(__FILE__, __LINE__, label + "rotation " + std::to_string(record.rotation) + (gap ? " without" : " with") +
                                     " GAP");
    }
  }
}

TEST(lost_and_first_flags) {
  Scene scene;
  scene.sets[0].seeds[6] = scene.sets[0].seeds[5];
  scene.start(0, 0);
  scene.whole_rotation(0, 0);
  scene.rotation(0, 1);
  scene.bin(0, 0, 1);
  scene.bin(0, 1, 1, [](int channel) { return channel == 5 ? std::vector<Return>{Return{}} : std::vector<Return>{}; });
  scene.lost(0);
  scene.lost(0);
  scene.start(0, 5);
  scene.whole_rotation(0, 5);
  scene.rotation(0, 6);
  scene.model.finish();
  auto records = records_of(scene, 0);
  REQUIRE(records.size() == 3);
  EXPECT_EQ(records[0].rotation, 0u);
  EXPECT_TRUE(records[0].first && !records[0].lost && !records[0].gap);
  EXPECT_EQ(records[1].rotation, 1u);
  EXPECT_TRUE(records[1].lost && !records[1].first && !records[1].gap);
  EXPECT_COUNTS(records[1], {1, 0, 0, 0});
  EXPECT_EQ(records[2].rotation, 5u);
  EXPECT_TRUE(records[2].first && !records[2].lost);
  auto open = scene.model.open_rotation(0);
  REQUIRE(open.has_value());
  EXPECT_EQ(open->rotation, 6u);
  EXPECT_TRUE(!open->first);
  EXPECT_EQ(records_of(scene, 1).size(), 3u);
}

TEST(record_follows_its_rotation_points) {
  Scene scene;
  scene.start(0, 0);
  scene.whole_rotation(0, 0, [](int channel, unsigned bin) {
    return channel == 5 && bin == 1 ? std::vector<Return>(3, Return{}) : std::vector<Return>{};
  });
  scene.rotation(0, 1);
  scene.whole_rotation(0, 1, [](int channel, unsigned bin) {
    return channel == 2 && bin == 0 ? one(900) : std::vector<Return>{};
  });
  scene.rotation(0, 2);
  scene.model.finish();
  auto records = records_of(scene, 0);
  REQUIRE(records.size() == 2);
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_ACCEPTED], 4u);
  EXPECT_EQ(records[0].points_before, 2u);
  EXPECT_EQ(records[1].points_before, 3u);
  EXPECT_EQ(records[0].lane, 0);
  auto other = records_of(scene, 1);
  REQUIRE(other.size() == 2);
  EXPECT_EQ(other[1].points_before, 0u);
  EXPECT_EQ(other[1].lane, 1);
}

TEST(count_enable_committed_at_rotation) {
  Scene scene;
  pg::ParameterSet off = scene.sets[0];
  off.count_enable = false;
  scene.start(0, 0);
  scene.model.commit(0, off, 2);
  scene.model.commit(0, scene.sets[0], 3);
  for (uint32_t rotation = 0; rotation < 4; rotation++) {
    if (rotation > 0) scene.rotation(0, rotation);
    scene.whole_rotation(0, rotation);
  }
  scene.rotation(0, 4);
  scene.model.finish();
  for (int lane = 0; lane < 2; lane++) {
    auto records = records_of(scene, lane);
    REQUIRE(records.size() == 4);
    EXPECT_TRUE(records[0].sent);
    EXPECT_TRUE(records[1].sent);
    EXPECT_TRUE(!records[2].sent);
    EXPECT_TRUE(records[3].sent);
  }
  EXPECT_TRUE(scene.model.in_force(0).count_enable);
}

TEST(count_enable_commit_of_lost_head) {
  Scene scene;
  scene.sets[0].seeds[6] = scene.sets[0].seeds[5];
  pg::ParameterSet off = scene.sets[0];
  off.count_enable = false;
  scene.start(0, 0);
  scene.whole_rotation(0, 0);
  scene.lost(0);

  // taken while lost, so the rejoin opens its rotation with the bit clear
  scene.model.commit_at_once(0, off);
  scene.push(pg::TokenKind::ROTATION, 0, rotation_word(3), true);
  scene.stamp += 3;
  scene.whole_rotation(0, 3, [](int channel, unsigned bin) {
    return channel == 5 && bin == 2 ? std::vector<Return>{Return{}} : std::vector<Return>{};
  });
  scene.lost(0);
  scene.model.commit_at_once(0, scene.sets[0]);
  scene.push(pg::TokenKind::ROTATION, 0, rotation_word(7), true);
  scene.stamp += 3;
  scene.whole_rotation(0, 7);
  scene.rotation(0, 8);
  scene.model.finish();
  auto records = records_of(scene, 0);
  REQUIRE(records.size() == 3);
  EXPECT_TRUE(records[0].sent && records[0].lost);
  EXPECT_TRUE(!records[1].sent && records[1].lost && records[1].first);
  EXPECT_COUNTS(records[1], {1, 0, 0, 0});
  EXPECT_TRUE(records[2].sent && records[2].first);
}

TEST(count_enable_in_rotation_bit_28) {
  pg::ParameterSet set;
  for (bool enable : {true, false}) {
    set.count_enable = enable;
    pg::Word96 word = to_word(rotation_word(5));
    pg::write_rotation_parameters(word, set);
    Raw96 raw = from_word(word);
    EXPECT_EQ(raw_get(raw, 28, 28), enable ? 1u : 0u);
    EXPECT_EQ(raw_get(raw, 67, 59), 100u);
    EXPECT_EQ(raw_get(raw, 33, 29), 2u);
    EXPECT_EQ(raw_get(raw, 27, 8), 0u);
    EXPECT_EQ(pg::read_rotation_parameters(word).count_enable, enable);
  }
  EXPECT_TRUE(pg::ParameterSet{}.count_enable);
}

TEST(record_word_layout) {
  pg::CountRecord record;
  record.rotation = 0xA5C3E1;
  record.gap = true;
  record.count = {0x1FFFF, 0x00001, 0x12345, 0x0ABCD};
  Raw96 raw = from_word(record.word());
  EXPECT_EQ(raw_get(raw, 95, 72), 0xA5C3E1u);
  EXPECT_EQ(raw_get(raw, 71, 68), 0x2u);
  EXPECT_EQ(raw_get(raw, 67, 51), 0x1FFFFu);
  EXPECT_EQ(raw_get(raw, 50, 34), 0x00001u);
  EXPECT_EQ(raw_get(raw, 33, 17), 0x12345u);
  EXPECT_EQ(raw_get(raw, 16, 0), 0x0ABCDu);
  record.gap = false;
  record.lost = true;
  record.overflow = true;
  EXPECT_EQ(raw_get(from_word(record.word()), 71, 68), 0x9u);
  record.lost = false;
  record.overflow = false;
  record.first = true;
  EXPECT_EQ(raw_get(from_word(record.word()), 71, 68), 0x4u);
  pg::CountRecord back = pg::unpack_record(record.word());
  EXPECT_EQ(back.rotation, record.rotation);
  EXPECT_TRUE(back.first && !back.lost && !back.gap && !back.overflow);
  EXPECT_COUNTS(back, record.count);
}

TEST(count_saturates_at_17_bits) {
  // Fire 32,800 shots of four returns, each explained by channel 6 alone.
  // A legal rotation never gets there, and the spacing keeps the windows
  // apart so that none overflows.
  Scene scene;
  scene.model.keep_decisions(false);
  scene.sets[0].seeds[6] = scene.sets[0].seeds[5];
  scene.start(0, 0);
  const unsigned shots = 32800;
  for (unsigned k = 0; k < shots; k++) {
    scene.shot(0, 5, 0, 0, std::vector<Return>(4, Return{}));
    scene.shot(0, 6, 0, 0);
    scene.stamp += 200;
    if (k % 4096 == 0) scene.model.run();
  }
  scene.rotation(0, 1);
  scene.model.finish();
  EXPECT_EQ(scene.model.counters(0)[pg::LANE_NEIGHBOR], 4ull * shots);
  auto records = records_of(scene, 0);
  REQUIRE(records.size() == 1);
  EXPECT_EQ(records[0].count[0], 131071u);
  EXPECT_EQ(records[0].count_without_overflow[0], 131071u);
  EXPECT_EQ(raw_get(from_word(records[0].word()), 67, 51), 0x1FFFFu);
}

}  // namespace

int main(int argc, char **argv) {
  std::string only = argc > 1 ? argv[1] : "";
  int passed = 0;
  int failed = 0;
  std::vector<std::string> failed_names;
  for (const auto &test : registry()) {
    if (!only.empty() && only != test.name) continue;
    failures_in_test = 0;
    std::printf("model-test: %s\n", test.name);
    std::fflush(stdout);
    test.body();
    if (failures_in_test == 0) {
      passed++;
    } else {
      failed++;
      failed_names.push_back(test.name);
      std::printf("model-test: %s FAILED\n", test.name);
    }
  }
  for (const auto &name : failed_names) std::printf("model-test: failed %s\n", name.c_str());
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
