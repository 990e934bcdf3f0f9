// Point gate formats

#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <string>
#include <string_view>

namespace pg {

// sizes
constexpr int head_count = 4;
constexpr int channel_count = 32;
constexpr int lane_count = 8;
constexpr int lane_channels = 16;
constexpr int pixel_stride = 1800;
constexpr int max_returns = 4;
constexpr int pixel_count = head_count * channel_count * pixel_stride;
constexpr int sram_words = 1 << 20;

// Part 0 holds bits 31:0, the same order as a Verilator wide signal.
template <unsigned Width>
struct Bits {
  static constexpr unsigned width = Width;
  std::array<uint32_t, (Width + 31) / 32> part{};

  uint64_t field(unsigned msb, unsigned lsb) const;
  void set_field(unsigned msb, unsigned lsb, uint64_t value);
  bool bit(unsigned index) const;
  std::string hex() const;
  static std::optional<Bits> from_hex(std::string_view text);
  bool operator==(const Bits &other) const { return part == other.part; }
  bool operator!=(const Bits &other) const { return part != other.part; }
};

using Word96 = Bits<96>;
using TokenBits = Bits<136>;
using ScheduleBits = Bits<66>;
using PixelBits = Bits<144>;
using RequestBits = Bits<163>;

// link word
enum class WordType : uint8_t { ROTATION = 0x1, SHOT = 0x2, RETURN = 0x3 };

struct LinkWord {
  uint8_t type = 0;
  uint32_t rotation = 0;
  uint8_t channel = 0;
  uint16_t bin = 0;
  uint32_t shot = 0;
  uint8_t count = 0;
  uint8_t index = 0;
  uint16_t range = 0;
  uint8_t intensity = 0;
  uint16_t interval0 = 0;
  uint16_t interval1 = 0;
};

// Packing writes zero reserved bits and the CRC. Unpacking reads the fields
// of the word's own type and leaves the others zero.
Word96 pack_word(const LinkWord &word);
LinkWord unpack_word(const Word96 &bits);
uint8_t crc8(const Word96 &bits);
void seal_word(Word96 &bits);

enum class WordCheck : uint8_t { GOOD, CRC_ERROR, FRAMING_ERROR };
WordCheck check_word(const Word96 &bits);

// code hash and pixel address
struct Code {
  uint16_t interval0 = 0;
  uint16_t interval1 = 0;
  bool operator==(const Code &other) const {
    return interval0 == other.interval0 && interval1 == other.interval1;
  }
};

uint32_t code_mix(uint32_t seed, uint32_t shot);
Code code_intervals(uint32_t seed, uint32_t shot);
uint32_t pixel_index(unsigned head, unsigned channel, unsigned bin);
int lane_of(unsigned head, unsigned channel);

// gate parameters and seeds of one head
struct ParameterSet {
  uint16_t w_before = 100;
  uint16_t w_after = 100;
  uint8_t code_tolerance = 4;
  uint8_t range_tolerance = 8;
  uint8_t threshold = 2;
  std::array<uint32_t, channel_count> seeds{};
  bool count_enable = true;
  bool operator==(const ParameterSet &other) const;
};

// lane token
enum class TokenKind : uint8_t { ROTATION = 0, SHOT = 1, RETURN = 2, LOST = 3 };

struct LaneToken {
  TokenKind kind = TokenKind::ROTATION;
  uint8_t head = 0;
  bool rejoin = false;
  bool repaired = false;
  uint32_t stamp = 0;
  Word96 word;
};

TokenBits pack_token(const LaneToken &token);
LaneToken unpack_token(const TokenBits &bits);

// distributor fields of SHOT and ROTATION tokens
void write_shot_code(Word96 &word, Code code);
Code read_shot_code(const Word96 &word);
void write_rotation_parameters(Word96 &word, const ParameterSet &set);
ParameterSet read_rotation_parameters(const Word96 &word);

// schedule entry
struct ScheduleEntry {
  uint32_t stamp = 0;
  uint8_t head = 0;
  uint8_t channel = 0;
  uint16_t bin = 0;
  Code code;
};

ScheduleBits pack_schedule(const ScheduleEntry &entry);
ScheduleEntry unpack_schedule(const ScheduleBits &bits);

// candidate and pixel
struct Candidate {
  bool valid = false;
  uint8_t tag = 0;
  uint8_t hits = 0;
  uint16_t range = 0;
  uint8_t intensity = 0;
  bool operator==(const Candidate &other) const;
};

using Pixel = std::array<Candidate, 4>;

uint64_t pack_candidate(const Candidate &candidate);
Candidate unpack_candidate(uint64_t word);
PixelBits pack_pixel(const Pixel &pixel);
Pixel unpack_pixel(const PixelBits &bits);

// history request
struct HistoryRequest {
  bool write = false;
  uint32_t pixel = 0;
  Pixel data{};
};

RequestBits pack_request(const HistoryRequest &request);
HistoryRequest unpack_request(const RequestBits &bits);

// point
struct Point {
  uint8_t head = 0;
  uint8_t channel = 0;
  uint16_t bin = 0;
  uint8_t index = 0;
  uint16_t range = 0;
  uint8_t intensity = 0;
  uint8_t score = 0;
  uint32_t stamp = 0;
  bool operator==(const Point &other) const;
};

Word96 pack_point(const Point &point);
Point unpack_point(const Word96 &bits);
std::string describe(const Point &point);

}  // namespace pg
