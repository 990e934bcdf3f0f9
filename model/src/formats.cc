// Point gate formats

#include "pg_formats.h"

#include <algorithm>
#include <cstdio>

namespace pg {

template <unsigned Width>
uint64_t Bits<Width>::field(unsigned msb, unsigned lsb) const {
  uint64_t value = 0;
  unsigned count = msb - lsb + 1;
  unsigned done = 0;
  while (done < count) {
    unsigned position = lsb + done;
    unsigned offset = position % 32;
    unsigned take = std::min(32 - offset, count - done);
    uint64_t mask = take == 32 ? 0xffffffffull : ((1ull << take) - 1);
    value |= ((part[position / 32] >> offset) & mask) << done;
    done += take;
  }
  return value;
}

template <unsigned Width>
void Bits<Width>::set_field(unsigned msb, unsigned lsb, uint64_t value) {
  unsigned count = msb - lsb + 1;
  unsigned done = 0;
  while (done < count) {
    unsigned position = lsb + done;
    unsigned offset = position % 32;
    unsigned take = std::min(32 - offset, count - done);
    uint32_t mask = take == 32 ? 0xffffffffu : ((1u << take) - 1);
    uint32_t &target = part[position / 32];
    target = (target & ~(mask << offset)) | ((uint32_t(value >> done) & mask) << offset);
    done += take;
  }
}

template <unsigned Width>
bool Bits<Width>::bit(unsigned index) const {
  return (part[index / 32] >> (index % 32)) & 1;
}

template <unsigned Width>
std::string Bits<Width>::hex() const {
  static const char digits[] = "0123456789abcdef";
  unsigned count = (Width + 3) / 4;
  std::string text(count, '0');
  for (unsigned i = 0; i < count; i++) {
    unsigned lsb = 4 * i;
    unsigned msb = std::min(lsb + 3, Width - 1);
    text[count - 1 - i] = digits[field(msb, lsb)];
  }
  return text;
}

template <unsigned Width>
std::optional<Bits<Width>> Bits<Width>::from_hex(std::string_view text) {
  if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X'))
    text.remove_prefix(2);
  unsigned count = (Width + 3) / 4;
  if (text.size() != count)
    return std::nullopt;
  Bits result;
  for (unsigned i = 0; i < count; i++) {
    char c = text[count - 1 - i];
    unsigned digit;
    if (c >= '0' && c <= '9')
      digit = c - '0';
    else if (c >= 'a' && c <= 'f')
      digit = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F')
      digit = c - 'A' + 10;
    else
      return std::nullopt;
    unsigned lsb = 4 * i;
    unsigned msb = std::min(lsb + 3, Width - 1);
    if (digit >> (msb - lsb + 1))
      return std::nullopt;
    result.set_field(msb, lsb, digit);
  }
  return result;
}

template struct Bits<66>;
template struct Bits<96>;
template struct Bits<136>;
template struct Bits<144>;
template struct Bits<163>;

// link word
namespace {

struct CrcTable {
  uint8_t entry[256];
  CrcTable() {
    for (unsigned byte = 0; byte < 256; byte++) {
      uint8_t crc = byte;
      for (int i = 0; i < 8; i++)
        crc = (crc & 0x80) ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
      entry[byte] = crc;
    }
  }
};

const CrcTable crc_table;

}  // namespace

uint8_t crc8(const Word96 &bits) {
  uint8_t crc = 0;
  for (int msb = 95; msb >= 15; msb -= 8)
    crc = crc_table.entry[crc ^ uint8_t(bits.field(msb, msb - 7))];
  return crc;
}

void seal_word(Word96 &bits) { bits.set_field(7, 0, crc8(bits)); }

Word96 pack_word(const LinkWord &word) {
  Word96 bits;
  bits.set_field(95, 92, word.type);
  switch (WordType(word.type)) {
    case WordType::ROTATION:
      bits.set_field(91, 68, word.rotation);
      break;
    case WordType::SHOT:
      bits.set_field(91, 87, word.channel);
      bits.set_field(86, 76, word.bin);
      bits.set_field(75, 44, word.shot);
      bits.set_field(43, 41, word.count);
      break;
    case WordType::RETURN:
      bits.set_field(91, 87, word.channel);
      bits.set_field(86, 76, word.bin);
      bits.set_field(75, 74, word.index);
      bits.set_field(73, 58, word.range);
      bits.set_field(57, 50, word.intensity);
      bits.set_field(49, 38, word.interval0);
      bits.set_field(37, 26, word.interval1);
      break;
  }
  seal_word(bits);
  return bits;
}

LinkWord unpack_word(const Word96 &bits) {
  LinkWord word;
  word.type = bits.field(95, 92);
  switch (WordType(word.type)) {
    case WordType::ROTATION:
      word.rotation = bits.field(91, 68);
      break;
    case WordType::SHOT:
      word.channel = bits.field(91, 87);
      word.bin = bits.field(86, 76);
      word.shot = bits.field(75, 44);
      word.count = bits.field(43, 41);
      break;
    case WordType::RETURN:
      word.channel = bits.field(91, 87);
      word.bin = bits.field(86, 76);
      word.index = bits.field(75, 74);
      word.range = bits.field(73, 58);
      word.intensity = bits.field(57, 50);
      word.interval0 = bits.field(49, 38);
      word.interval1 = bits.field(37, 26);
      break;
  }
  return word;
}

WordCheck check_word(const Word96 &bits) {
  if (crc8(bits) != bits.field(7, 0))
    return WordCheck::CRC_ERROR;
  switch (WordType(bits.field(95, 92))) {
    case WordType::ROTATION:
      return bits.field(67, 8) == 0 ? WordCheck::GOOD : WordCheck::FRAMING_ERROR;
    case WordType::SHOT:
      if (bits.field(40, 8) != 0 || bits.field(43, 41) > max_returns)
        return WordCheck::FRAMING_ERROR;
      return WordCheck::GOOD;
    case WordType::RETURN:
      return bits.field(25, 8) == 0 ? WordCheck::GOOD : WordCheck::FRAMING_ERROR;
  }
  return WordCheck::FRAMING_ERROR;
}

// code hash and pixel address
uint32_t code_mix(uint32_t seed, uint32_t shot) {
  uint32_t x = seed ^ shot;
  x = x + (x << 10);
  x = x ^ (x >> 6);
  x = x + (x << 3);
  x = x ^ (x >> 11);
  x = x + (x << 15);
  x = x ^ (seed >> 7);
  return x;
}

Code code_intervals(uint32_t seed, uint32_t shot) {
  uint32_t x = code_mix(seed, shot);
  return Code{uint16_t(2048 + (x & 0x7ff)), uint16_t(2048 + ((x >> 16) & 0x7ff))};
}

uint32_t pixel_index(unsigned head, unsigned channel, unsigned bin) {
  uint32_t row = (head & 3) * 32 + (channel & 31);
  return (row << 10) + (row << 9) + (row << 8) + (row << 3) + (bin & 0x7ff);
}

int lane_of(unsigned head, unsigned channel) { return int(2 * (head & 3) + ((channel >> 4) & 1)); }

bool ParameterSet::operator==(const ParameterSet &other) const {
  return w_before == other.w_before && w_after == other.w_after &&
         code_tolerance == other.code_tolerance && range_tolerance == other.range_tolerance &&
         threshold == other.threshold && seeds == other.seeds &&
         count_enable == other.count_enable;
}

// lane token
TokenBits pack_token(const LaneToken &token) {
  TokenBits bits;
  bits.set_field(135, 134, uint8_t(token.kind));
  bits.set_field(133, 132, token.head);
  bits.set_field(131, 131, token.rejoin);
  bits.set_field(130, 130, token.repaired);
  bits.set_field(127, 96, token.stamp);
  bits.part[0] = token.word.part[0];
  bits.part[1] = token.word.part[1];
  bits.part[2] = token.word.part[2];
  return bits;
}

LaneToken unpack_token(const TokenBits &bits) {
  LaneToken token;
  token.kind = TokenKind(bits.field(135, 134));
  token.head = bits.field(133, 132);
  token.rejoin = bits.bit(131);
  token.repaired = bits.bit(130);
  token.stamp = bits.field(127, 96);
  token.word.part = {bits.part[0], bits.part[1], bits.part[2]};
  return token;
}

void write_shot_code(Word96 &word, Code code) {
  word.set_field(40, 29, code.interval0);
  word.set_field(28, 17, code.interval1);
}

Code read_shot_code(const Word96 &word) {
  return Code{uint16_t(word.field(40, 29)), uint16_t(word.field(28, 17))};
}

void write_rotation_parameters(Word96 &word, const ParameterSet &set) {
  word.set_field(67, 59, set.w_before);
  word.set_field(58, 50, set.w_after);
  word.set_field(49, 42, set.code_tolerance);
  word.set_field(41, 34, set.range_tolerance);
  word.set_field(33, 29, set.threshold);
  word.set_field(28, 28, set.count_enable);
}

ParameterSet read_rotation_parameters(const Word96 &word) {
  ParameterSet set;
  set.w_before = word.field(67, 59);
  set.w_after = word.field(58, 50);
  set.code_tolerance = word.field(49, 42);
  set.range_tolerance = word.field(41, 34);
  set.threshold = word.field(33, 29);
  set.count_enable = word.bit(28);
  return set;
}

// schedule entry
ScheduleBits pack_schedule(const ScheduleEntry &entry) {
  ScheduleBits bits;
  bits.set_field(65, 42, entry.stamp & 0xffffff);
  bits.set_field(41, 40, entry.head);
  bits.set_field(39, 35, entry.channel);
  bits.set_field(34, 24, entry.bin);
  bits.set_field(23, 12, entry.code.interval0);
  bits.set_field(11, 0, entry.code.interval1);
  return bits;
}

ScheduleEntry unpack_schedule(const ScheduleBits &bits) {
  ScheduleEntry entry;
  entry.stamp = bits.field(65, 42);
  entry.head = bits.field(41, 40);
  entry.channel = bits.field(39, 35);
  entry.bin = bits.field(34, 24);
  entry.code.interval0 = bits.field(23, 12);
  entry.code.interval1 = bits.field(11, 0);
  return entry;
}

// candidate and pixel
bool Candidate::operator==(const Candidate &other) const {
  return valid == other.valid && tag == other.tag && hits == other.hits && range == other.range &&
         intensity == other.intensity;
}

uint64_t pack_candidate(const Candidate &candidate) {
  return (uint64_t(candidate.valid) << 35) | (uint64_t(candidate.tag & 0xf) << 31) |
         (uint64_t(candidate.hits & 0xf) << 27) | (uint64_t(candidate.range) << 11) |
         (uint64_t(candidate.intensity) << 3);
}

Candidate unpack_candidate(uint64_t word) {
  Candidate candidate;
  candidate.valid = (word >> 35) & 1;
  candidate.tag = (word >> 31) & 0xf;
  candidate.hits = (word >> 27) & 0xf;
  candidate.range = (word >> 11) & 0xffff;
  candidate.intensity = (word >> 3) & 0xff;
  return candidate;
}

PixelBits pack_pixel(const Pixel &pixel) {
  PixelBits bits;
  for (unsigned k = 0; k < 4; k++)
    bits.set_field(36 * k + 35, 36 * k, pack_candidate(pixel[k]));
  return bits;
}

Pixel unpack_pixel(const PixelBits &bits) {
  Pixel pixel;
  for (unsigned k = 0; k < 4; k++)
    pixel[k] = unpack_candidate(bits.field(36 * k + 35, 36 * k));
  return pixel;
}

// history request
RequestBits pack_request(const HistoryRequest &request) {
  RequestBits bits;
  bits.set_field(162, 162, request.write);
  bits.set_field(161, 144, request.pixel);
  if (request.write) {
    PixelBits data = pack_pixel(request.data);
    for (unsigned k = 0; k < 4; k++)
      bits.set_field(36 * k + 35, 36 * k, data.field(36 * k + 35, 36 * k));
  }
  return bits;
}

HistoryRequest unpack_request(const RequestBits &bits) {
  HistoryRequest request;
  request.write = bits.bit(162);
  request.pixel = bits.field(161, 144);
  for (unsigned k = 0; k < 4; k++)
    request.data[k] = unpack_candidate(bits.field(36 * k + 35, 36 * k));
  return request;
}

// point
bool Point::operator==(const Point &other) const {
  return head == other.head && channel == other.channel && bin == other.bin &&
         index == other.index && range == other.range && intensity == other.intensity &&
         score == other.score && stamp == other.stamp;
}

Word96 pack_point(const Point &point) {
  Word96 bits;
  bits.set_field(95, 94, point.head);
  bits.set_field(93, 89, point.channel);
  bits.set_field(88, 78, point.bin);
  bits.set_field(77, 76, point.index);
  bits.set_field(75, 60, point.range);
  bits.set_field(59, 52, point.intensity);
  bits.set_field(51, 47, point.score);
  bits.set_field(31, 0, point.stamp);
  return bits;
}

Point unpack_point(const Word96 &bits) {
  Point point;
  point.head = bits.field(95, 94);
  point.channel = bits.field(93, 89);
  point.bin = bits.field(88, 78);
  point.index = bits.field(77, 76);
  point.range = bits.field(75, 60);
  point.intensity = bits.field(59, 52);
  point.score = bits.field(51, 47);
  point.stamp = bits.field(31, 0);
  return point;
}

std::string describe(const Point &point) {
  char text[128];
  std::snprintf(text, sizeof text,
                "head %u channel %u bin %u index %u range %u intensity %u score %u stamp %u",
                point.head, point.channel, point.bin, point.index, point.range, point.intensity,
                point.score, point.stamp);
  return text;
}

}  // namespace pg
