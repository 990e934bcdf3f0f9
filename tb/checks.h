// Scoreboards

#pragma once

#include <climits>
#include <map>
#include <set>

#include "tb.h"

namespace tb {

// Bounds, derived in the verification page.
constexpr Femto word_latency_bound = 500 * fs_per_ns;
constexpr uint32_t stamp_jitter_bound = 8;
constexpr Femto fifo_drop_window = 2 * fs_per_us;
constexpr Femto search_entry_bound = 2 * fs_per_us;
constexpr Femto loss_flag_bound = 10 * fs_per_us;
constexpr Femto clock_stop_window = 200 * fs_per_ns;
constexpr Femto point_latency_bound = 1000 * fs_per_us;

// count record fields, as the record format gives them
struct RecordFields {
  uint32_t rotation = 0;
  bool lost = false;
  bool first = false;
  bool gap = false;
  bool overflow = false;
  std::array<uint32_t, 4> count{};
  bool operator==(const RecordFields &) const = default;
};
constexpr uint32_t record_count_limit = 131071;
RecordFields record_fields(const pg::Word96 &bits);
RecordFields record_fields(const pg::CountRecord &record);
std::string describe(const RecordFields &fields);

Femto core_cycle_time(uint64_t cycle);

// Lanes' history requests since power-up, as the read order check saw them.
// A read of a pixel must not be accepted while an earlier read of it on the
// same lane waits for its write. Open reads are forgotten while the lane's
// port is not ready or its core is in reset.
struct HistoryOrderTotals {
  uint64_t reads = 0;
  uint64_t writes = 0;
  uint64_t writes_unmatched = 0;
  uint64_t reads_forgotten = 0;
};
HistoryOrderTotals history_order_totals();

// frame arithmetic
inline uint32_t crc32(const uint8_t *data, size_t length) {
  uint32_t crc = 0xffffffffu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

inline uint32_t sum16(const uint8_t *data, size_t length, uint32_t sum = 0) {
  for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(data[i]) << 8 | data[i + 1];
  if (length & 1) sum += uint32_t(data[length - 1]) << 8;
  return sum;
}

inline uint16_t fold(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
  return uint16_t(sum);
}

inline uint32_t be16(const uint8_t *p) { return uint32_t(p[0]) << 8 | p[1]; }
inline uint32_t be32(const uint8_t *p) { return be16(p) << 16 | be16(p + 2); }
inline uint64_t be48(const uint8_t *p) { return uint64_t(be16(p)) << 32 | be32(p + 2); }

// Parameters in force per head, with the commit that waits for its rotation.
struct HeadParameters {
  pg::ParameterSet in_force;
  std::optional<pg::ParameterSet> pending;
  std::optional<uint32_t> applied_rotation;
};

// Front end against the stimulus
class FrontEndCheck {
 public:
  explicit FrontEndCheck(Bench &bench, unsigned bins);

  void word_sent(int head, const SentWord &word);
  void token(const pg::LaneToken &token, Femto time, uint64_t cycle, bool refused = false);
  void tick(Femto time);
  void finish(Femto time);
  void core_reset();

  // loss rules of the test
  void expect_loss(int head, Femto fault, const std::string &reason);
  void allow_loss(int head, Femto from, Femto to);
  void forbid_rejoin(int head, Femto from, Femto to);
  void expect_no_rejoin_search(int head, bool enabled) { rejoin_check[head] = enabled; }
  void clock_changed(int head, bool running, Femto time);
  void link_cut(int head, Femto time) { heads[head].cut_since = time; }
  // Words of a head that end in the window may wait in its FIFO behind a
  // ROTATION or LOST token that waits for a full lane, up to the window's end.
  void allow_held(int head, Femto from, Femto to) { heads[head].held_windows.push_back({from, to}); }
  void end_held(int head, Femto to) { heads[head].held_windows.back().to = to; }
  // Words of a head that end in the window may also be dropped for room in
  // its FIFO behind such a token: whole shots, or a ROTATION word and all
  // that follows it up to the next LOST token.
  void allow_fifo_loss(int head, Femto from, Femto to) { heads[head].fifo_loss_windows.push_back({from, to}); }
  uint64_t lost_in_fifo = 0;
  // ROTATION words dropped for room, each explaining the LOST token after it
  uint64_t rotations_without_room(int head) const { return heads[head].room_losses; }
  uint32_t last_rotation_without_room(int head) const { return heads[head].room_rotation; }
  Femto last_rotation_without_room_end(int head) const { return heads[head].room_rotation_end; }
  // end of the first word dropped for room
  Femto first_room_drop(int head) const { return heads[head].first_drop; }
  uint64_t returns_of_refused = 0;
  uint64_t held_late = 0;
  unsigned loss_limit = 1;

  // parameter commits, mirrored from the register writes
  void commit_lost(int head, const pg::ParameterSet &set);
  void commit_live(int head, const pg::ParameterSet &set);
  void commit_applied(int head, uint32_t rotation);
  bool commit_waiting(int head) const {
    return parameters[head].pending.has_value() && !parameters[head].applied_rotation.has_value();
  }
  const pg::ParameterSet &in_force(int head) const { return parameters[head].in_force; }

  bool live(int head) const { return heads[head].live; }
  Femto lost_since(int head) const { return heads[head].lost_time; }
  uint64_t tokens(int head) const { return heads[head].tokens; }
  uint64_t losses(int head) const { return heads[head].losses; }
  uint64_t rejoins(int head) const { return heads[head].rejoins; }
  Femto last_rejoin(int head) const { return heads[head].rejoin_time; }

  // pin arrival of a RETURN token, found by its stamp
  std::optional<Femto> arrival(uint32_t stamp) const;

  // figures for the report
  uint64_t shots_checked = 0;
  uint64_t returns_checked = 0;
  Femto first_return = 0;
  Femto last_return = 0;
  Femto latency_min = ~Femto(0);
  Femto latency_max = 0;
  uint32_t stamp_offset_min = ~0u;
  uint32_t stamp_offset_max = 0;
  uint64_t checked = 0;
  uint64_t excused = 0;
  uint64_t stamp_shift = 0;
  std::function<Femto(uint32_t)> stamp_time;

 private:
  struct Expected {
    pg::ForwardedWord word;
    uint64_t number;
    Femto end;
  };
  struct Observed {
    pg::LaneToken token;
    Femto time;
    uint64_t cycle;
    bool refused = false;
  };
  struct Window {
    Femto from;
    Femto to;
  };
  struct HeadState {
    std::deque<SentWord> unfed;
    std::deque<SentWord> history;
    std::unique_ptr<pg::HeadReceiverModel> receiver;
    std::deque<Expected> expected;
    std::deque<Observed> held;
    bool live = false;
    bool searching = true;
    Femto lost_time = 0;
    Femto rejoin_time = 0;
    uint64_t tokens = 0;
    uint64_t losses = 0;
    uint64_t rejoins = 0;
    std::vector<std::pair<Femto, std::string>> faults;
    std::vector<Window> allowed;
    std::vector<Window> no_rejoin;
    uint32_t window = 0;
    uint64_t window_number = 0;
    bool window_counted = false;
    Femto last_good = 0;
    Femto window_over = 0;
    bool clock_stopped = false;
    struct RejoinPair {
      Femto start;
      Femto end;
      uint64_t shot_number;
    };
    std::deque<RejoinPair> rejoin_pairs;
    std::map<uint64_t, bool> window_over_after;
    std::vector<Femto> clock_stops;
    Femto cut_since = 0;
    std::vector<Window> held_windows;
    std::vector<Window> fifo_loss_windows;
    bool refused_open = false;
    unsigned refused_channel = 0;
    unsigned refused_bin = 0;
    // what became of the head's last SHOT word, and its position
    enum class Fate { FORWARDED, DROPPED, EXCUSED } shot_fate = Fate::FORWARDED;
    unsigned shot_channel = 0;
    unsigned shot_bin = 0;
    // sent words that a rejoin may start from end at or after this time
    Femto search_from = 0;
    uint64_t room_losses = 0;
    uint32_t room_rotation = 0;
    Femto room_rotation_end = 0;
    Femto first_drop = 0;
  };

  void skip_refused_returns(int head);
  bool held_late_allowed(int head, Femto end, Femto time) const;
  bool fifo_loss_allowed(int head, Femto end) const;
  void track_shot(int head, const pg::Word96 &word, HeadState::Fate fate);
  bool hidden_by_plant(const pg::LaneToken &token, Femto time);
  bool drop_allowed(int head, const Expected &word, const char *when);

  void feed(int head, Femto upto);
  void count_window(int head, const SentWord &word, pg::WordClass result);
  void check_token(const Observed &observed);
  void rejoin(int head, const Observed &observed);
  void lost(int head, const Observed &observed);
  bool word_matches(const pg::LaneToken &token, const pg::ForwardedWord &word) const;
  bool rejoin_start(const std::deque<SentWord> &words, size_t index) const;
  bool stopped_before(int head, Femto end) const;
  bool window_over_at(int head, uint64_t number) const;

  struct Arrival {
    uint32_t stamp;
    Femto end;
    Femto seen;
  };
  std::deque<Arrival> arrivals;

  Bench &bench;
  unsigned bins;
  std::array<HeadState, 4> heads;
  std::array<HeadParameters, 4> parameters;
  std::array<bool, 4> rejoin_check{true, true, true, true};
  bool have_stamp = false;
  uint32_t last_stamp = 0;
  bool planted = false;
};

// Lanes against the bit-exact model
class GateCheck {
 public:
  GateCheck(Bench &bench, unsigned bins);

  void token(const pg::LaneToken &token, bool refused = false);
  void commit_lost(int head, const pg::ParameterSet &set);
  void commit_applied(int head, const pg::ParameterSet &set, uint32_t rotation);
  void hold(int head, bool waiting);
  void point(const pg::Point &point, Femto time);
  void record(int lane, const pg::Word96 &bits, Femto time);
  void sram_write(uint32_t address, uint64_t data, Femto time);
  uint64_t pixels_compared = 0;
  bool compare_history = true;
  // Points may be left out of the lane sequences, which then hold records only.
  bool compare_points = true;
  bool compare_overruns = true;
  // a pixel write that the lane discarded because its port was not ready
  void discard_write(int lane, uint32_t pixel) { discarded[lane].insert(pixel); }
  // a write that the wrapper took, until its pixel reaches the SRAM
  void write_taken(int lane, uint32_t pixel);
  // writes taken that never reached the SRAM before an SRAM reset closed the port
  void discard_taken(int lane);
  uint64_t writes_discarded = 0;
  void tolerate(Femto from_stamp_time, Femto to_stamp_time, bool records = true);
  void restart(unsigned bins);
  void finish();
  Task compare_counters(Bench &bench);
  uint64_t returns_decided() const;
  Task dump_counters(Bench &bench);

  uint64_t points_expected = 0;
  uint64_t refused_shots = 0;
  uint64_t points_matched = 0;
  uint64_t points_skipped = 0;
  std::array<uint64_t, 8> lane_points{};
  bool swap_planted = false;
  std::unique_ptr<pg::GateModel> model;

  // Count records of the model, sent or not, and those matched on the wire.
  // A test may ask for a looser compare of some records, and may watch
  // every one as it is matched.
  uint64_t records_closed = 0;
  uint64_t records_expected = 0;
  uint64_t records_matched = 0;
  uint64_t records_skipped = 0;
  uint64_t records_loose = 0;
  std::array<uint64_t, 8> lane_records{};
  std::array<uint64_t, 8> lane_closes{};
  std::array<std::array<uint64_t, 4>, 8> record_totals{};
  std::function<bool(int, const pg::CountRecord &)> loose_record;
  std::function<bool(int, const RecordFields &, const pg::CountRecord &)> loose_match;
  std::function<void(int, const RecordFields &, Femto)> on_record;

 private:
  struct Item {
    bool is_record = false;
    pg::Point point;
    pg::CountRecord record;
    Femto time = 0;
  };
  void drain();
  void take_records(int lane);
  void match(int lane);
  bool tolerated_point(const pg::Point &point) const;
  bool tolerated_time(Femto time) const;
  bool tolerated_record(Femto time) const;
  std::string describe(const Item &item) const;

  Bench &bench;
  unsigned bins;
  std::array<bool, 4> waiting{};
  std::array<uint32_t, 4> rotation{};
  std::array<std::deque<Item>, 8> expected;
  std::array<std::deque<Item>, 8> received;
  std::array<uint64_t, 8> received_count{};
  std::array<uint64_t, 8> model_points{};
  std::array<uint64_t, 8> received_records{};
  std::optional<Item> swap_held;
  std::optional<Item> record_held;
  std::vector<std::pair<Femto, Femto>> tolerated;
  std::vector<std::pair<Femto, Femto>> tolerated_records;
  std::array<std::array<uint64_t, pg::LANE_COUNTERS>, 8> counter_base{};
  std::array<std::deque<pg::HistoryWrite>, 8> sram_pixels;
  std::array<std::multiset<uint32_t>, 8> discarded;
  std::array<std::deque<uint32_t>, 8> taken_writes;
  uint32_t open_pixel = ~0u;
  int open_words = 0;
  pg::Pixel open_data{};
};

// RGMII frames, datagrams and points
class EthernetCheck {
 public:
  explicit EthernetCheck(Bench &bench);

  void tx_byte(int bits, Femto time);
  void finish();

  uint64_t frames = 0;
  uint64_t datagrams = 0;
  uint64_t points = 0;
  uint64_t bytes_on_wire = 0;
  uint64_t frames_cut = 0;
  uint64_t records = 0;
  uint64_t record_only = 0;
  uint64_t record_bytes = 0;
  Femto busy_time = 0;
  Femto longest_latency = 0;
  Femto longest_pin_latency = 0;
  Femto longest_full_datagram_latency = 0;
  uint64_t points_without_arrival = 0;
  uint64_t partial_datagrams = 0;
  Femto first_datagram = 0;
  Femto last_datagram = 0;
  // point count and record flag of every datagram taken off the wire
  std::function<void(uint32_t, bool, Femto)> on_datagram;
  // points of returns that arrived in a window may exceed the latency bound
  void excuse_latency(Femto from, Femto to) { latency_excused.emplace_back(from, to); }
  void end_excuse(Femto to) { latency_excused.back().second = to; }
  uint64_t points_excused = 0;
  bool allow_cut_frame = false;
  bool allow_sequence_restart = false;
  std::optional<uint32_t> last_sequence;
  uint16_t last_identification = 0;
  bool have_identification = false;
  Femto last_frame_end = 0;

  // expected addresses, from the register defaults
  uint64_t local_mac = 0x020000000001ull;
  uint64_t host_mac = 0x020000000002ull;
  uint32_t local_ip = 0xC0A80A02;
  uint32_t host_ip = 0xC0A80A01;
  uint16_t source_port = 8080;
  uint16_t destination_port = 8081;

 private:
  void frame_done(Femto time);
  void datagram(const std::vector<uint8_t> &payload, Femto time);

  Bench &bench;
  std::vector<std::pair<Femto, Femto>> latency_excused;
  std::vector<uint8_t> frame;
  bool in_frame = false;
  bool frame_error = false;
  Femto frame_start = 0;
  int planted_frames = 0;
  int planted_datagrams = 0;
  int idle_bytes = 0;
};

// Host side of the command port: a client that sends command and ARP
// frames into the PHY's receive side, and the check of every response.
namespace opcode {
constexpr uint8_t read = 0x01;
constexpr uint8_t write = 0x02;
constexpr uint8_t commit = 0x03;
constexpr uint8_t reset = 0x04;
constexpr uint8_t trace_read = 0x05;
constexpr uint8_t ping = 0x06;
}  // namespace opcode

struct Endpoint {
  uint64_t mac = 0;
  uint32_t ip = 0;
  uint16_t port = 0;
  bool operator==(const Endpoint &) const = default;
};

// one field of a command frame made wrong, each failing exactly one check
enum class Fault : int {
  NONE = 0,
  BAD_FCS,
  RX_ERROR,
  RUNT,
  OVERSIZE,
  WRONG_MAC,
  BROADCAST_MAC,
  WRONG_TYPE,
  BAD_VERSION,
  LONG_HEADER,
  FRAGMENT,
  TOTAL_BEYOND_FRAME,
  BAD_IP_CHECKSUM,
  WRONG_IP,
  WRONG_PROTOCOL,
  WRONG_PORT,
  BAD_UDP_LENGTH,
  BAD_UDP_CHECKSUM,
  ZERO_UDP_CHECKSUM,
  NO_SFD,
  BAD_PREAMBLE,
  COUNT
};
const char *fault_name(Fault fault);
int fault_counter(Fault fault);

struct Command {
  uint8_t opcode = opcode::ping;
  uint16_t sequence = 0;
  uint32_t address = 0;
  uint16_t length = 0;
  std::vector<uint32_t> data;
  // the whole UDP payload, when it is not built from the fields above
  std::optional<std::vector<uint8_t>> payload;
  std::vector<uint8_t> bytes() const;
};

struct Response {
  bool arrived = false;
  uint8_t opcode = 0;
  uint8_t status = 0;
  uint16_t sequence = 0;
  uint32_t address = 0;
  uint16_t length = 0;
  uint32_t rotation = 0;
  std::vector<uint32_t> data;
  Femto start = 0;
  Femto end = 0;
};

enum class Expect { RESPONSE, NONE, EITHER };

class HostPort {
 public:
  explicit HostPort(Bench &bench);

  // addresses of the prototype and of this host, from the register defaults
  Endpoint local{0x020000000001ull, 0xC0A80A02, 0x1F92};
  Endpoint host{0x020000000002ull, 0xC0A80A01, 0xC000};
  Femto response_timeout = 1000 * fs_per_us;
  Femto quiet_time = 20 * fs_per_us;

  struct Sent {
    size_t number = 0;
    bool arp = false;
    Command command;
    uint16_t arp_operation = 1;
    uint32_t arp_target = 0;
    Endpoint source;
    Fault fault = Fault::NONE;
    Expect expect = Expect::RESPONSE;
    std::optional<uint8_t> status;
    Femto not_before = 0;
    bool at_release = false;
    // time for the response after the frame's end, when not the default
    Femto timeout = 0;
    // Ethernet padding beyond the datagram, and header fields that may
    // take any value (TOS, identification, DF, TTL)
    size_t pad_to = 60;
    bool loose_header = false;
    // false once a reset has cleared the counter that its response lands in
    bool count_response = true;
    // a resend, answered word for word with the response kept for this frame
    std::optional<size_t> resend_of;
    Femto start = 0;
    Femto end = 0;
    bool on_wire = false;
    bool settled = false;
    Response response;
    std::vector<std::coroutine_handle<>> waiters;
    std::function<void(const Response &)> on_response;
    // what the local endpoint becomes once this command has run
    std::optional<Endpoint> local_after;
  };

  // queue frames; a frame starts once the one ahead of it and 12 idle
  // bytes have gone, and not before its time
  size_t send(const Command &command, Expect expect = Expect::RESPONSE, Fault fault = Fault::NONE,
              std::optional<Endpoint> source = std::nullopt, Femto not_before = 0);
  size_t send_arp(uint32_t target_ip, Expect expect = Expect::RESPONSE, uint16_t operation = 1,
                  std::optional<Endpoint> source = std::nullopt, Fault fault = Fault::NONE);
  void start_at_release(size_t number) { sent[number].at_release = true; }
  uint16_t next_sequence() { return sequence++; }
  Sent &frame(size_t number) { return sent[number]; }

  // wait until a frame is settled: answered, or past its time for a response
  struct Wait {
    HostPort &port;
    size_t number;
    bool await_ready() { return port.sent[number].settled; }
    void await_suspend(std::coroutine_handle<> waiter) { port.sent[number].waiters.push_back(waiter); }
    Response await_resume() { return port.sent[number].response; }
  };
  Wait wait(size_t number) { return Wait{*this, number}; }
  Wait exchange(const Command &command, std::optional<uint8_t> status = 0) {
    size_t number = send(command);
    sent[number].status = status;
    return wait(number);
  }
  bool idle() const;

  // register access by command for the tests
  void register_access(const BusRequest &request);

  // PHY receive side, one byte a cycle of RXC
  int rx_byte(bool released);

  // frames from the wire that are not point datagrams, FCS checked
  void udp_frame(const uint8_t *frame, size_t length, Femto start, Femto end);
  void arp_frame(const uint8_t *frame, size_t length, Femto start, Femto end);
  void tick();
  void finish();

  // counts that the receive path must show, in register order
  std::array<uint64_t, reg::rx_counter_count> counts{};
  // responses resent from the decoder's resend table (0x061A)
  uint64_t resent = 0;
  void clear_counts(int domain);
  uint64_t arp_replies = 0;
  // RXC cycle in which the rx domain's reset was last seen released
  Femto rx_release = 0;

 private:
  void settle(Sent &frame);
  void answered(Sent &frame, const Response &response);
  bool take_in_order(Sent &frame, const char *what);
  std::vector<uint8_t> build(const Sent &frame, int &error_byte) const;

  Bench &bench;
  std::deque<Sent> sent;
  size_t next_on_wire = 0;
  std::deque<size_t> pending;
  uint16_t sequence = 0x100;
  std::vector<uint8_t> wire;
  size_t wire_position = 0;
  int wire_error_byte = -1;
  size_t wire_frame = 0;
  int gap = 0;
  bool was_released = true;
  int planted_responses = 0;
  int planted_writes = 0;
  bool release_late = false;
};

// Trace capture: its entries, registers and the events at its ports
namespace trace {

enum Type : unsigned { ACCEPTED = 1, REJECTED, TOKEN, HEAD_LINK, SRAM, CONTROL, DATAGRAM, MARK };

// sources, numbered as the unit's slots, the lanes first
constexpr int source_token = 8;
constexpr int source_head = 9;
constexpr int source_sram = 10;
constexpr int source_reset = 11;
constexpr int source_datagram = 12;
constexpr int source_mark = 13;
constexpr int sources = 14;

// cycles from the SRAM wrapper's pulse to the stamp of its entry
constexpr int64_t sram_delay_bound = 16;

struct Entry {
  uint32_t stamp = 0;
  unsigned type = 0;
  bool loss = false;
  bool trigger = false;
  uint64_t payload = 0;

  uint64_t field(unsigned high, unsigned low) const {
    return (payload >> low) & ((uint64_t(1) << (high - low + 1)) - 1);
  }
  uint64_t low_bits() const {
    return uint64_t(type) << 60 | uint64_t(loss) << 59 | uint64_t(trigger) << 58 | payload;
  }
  bool zero() const { return !stamp && !type && !loss && !trigger && !payload; }
  int source() const;
  std::string text() const;
};
Entry entry_of(uint32_t word0, uint32_t word1, uint32_t word2);

struct Status {
  unsigned state = 0;
  bool triggered = false;
  bool lost = false;
  bool stopped = false;
  unsigned number = 0;
};
constexpr unsigned idle = 0, armed = 1, triggered = 2, done = 3;
Status status_of(uint32_t value);
std::string status_text(uint32_t value);

// {head, channel, bin}, the pixel range order
uint32_t position(unsigned head, unsigned channel, unsigned bin);

// registers 0x0708 to 0x0713, at their reset values
struct Settings {
  uint32_t classes = 0xfe;
  uint32_t select = 0xfff;
  uint32_t first = 0;
  uint32_t last = 0x3ff07;
  uint32_t pre = 2048;
  uint32_t post = 2047;
  bool match = false;
  uint64_t match_value = 0;
  uint64_t match_mask = 0;
};

// one event at a port of the unit, as the entry that records it
struct Event {
  int source = 0;
  // core cycle in which it is at the port, counted as the bench counts
  uint64_t cycle = 0;
  Femto time = 0;
  Entry entry;
  int head = -1;
  int lane = -1;
  bool has_pixel = false;
  uint32_t position = 0;
  uint32_t index = 0;
};

class Reference {
 public:
  explicit Reference(Bench &bench);
  ~Reference();
  Reference(const Reference &) = delete;

  std::vector<Event> events;
  // the unit's count minus the bench's core cycle, taken from a mark
  std::optional<int64_t> offset;
  void mark(uint64_t cycle);
  // core cycle and value of the last TRACE_CONTROL write that the unit took
  uint64_t control_cycle = 0;
  uint32_t control_value = 0;
  // the packer counters start again after a core reset
  void restart_counts();
  // Head losses and rejoins are gathered, but the head receiver's error
  // counts are not, so a test that sets this must send no bad word.
  bool head_link_gathered = false;
  // point counts of the datagrams on the wire, in order
  std::vector<uint32_t> wire_counts;
  std::vector<bool> wire_records;
  bool passes(const Event &event, const Settings &settings) const;
  void stamp_bounds(const Event &event, int64_t &low, int64_t &high) const;
  bool matches(const Event &event, const Entry &entry) const;
  uint64_t tokens = 0;
  uint64_t verdicts = 0;
  uint64_t sram = 0;
  uint64_t datagrams = 0;
  uint64_t resets = 0;

 private:
  Bench &bench;
  std::function<void(const pg::LaneToken &, bool)> previous_token;
  bool counts_seen = false;
  uint32_t sent_last = 0;
  uint32_t points_datagram = 0;
  uint32_t flushed_last = 0;
  uint32_t records_last = 0;
};

struct CaptureRules {
  // core cycle in which the arm was accepted
  uint64_t arm_cycle = 0;
  // every entry written since the arm is kept
  bool complete = false;
  // core cycle in which a stop ended the capture
  std::optional<uint64_t> stop_cycle;
  bool trigger_allowed = true;
};

struct Match {
  std::vector<long> event_of;
  uint64_t missing = 0;
  uint64_t marked = 0;
  std::array<uint64_t, sources> per_source{};
  int64_t token_delay_min = INT64_MAX;
  int64_t token_delay_max = INT64_MIN;
  int64_t sram_delay_min = INT64_MAX;
  int64_t sram_delay_max = INT64_MIN;
};

bool match_capture(const Reference &reference, const std::vector<Entry> &entries, const Settings &settings,
                   const CaptureRules &rules, Match &result);
std::vector<size_t> tokens_lost_to_mark(const Reference &reference, const Settings &settings, uint64_t arm_cycle,
                                        uint64_t mark_cycle);
bool explaining_fields_valid(const Entry &entry);
uint64_t model_verdict(const pg::ShotDecision &shot, const pg::ReturnDecision &decision);
uint64_t without_interferer(uint64_t verdict);
bool check_verdict_port(const Reference &reference, pg::GateModel &model, uint64_t &compared);
bool check_datagram_counts(const Reference &reference, const std::vector<Entry> &entries, uint64_t &compared);

}  // namespace trace

// Clause 22 PHY behind the MDIO model
struct MdioPhy {
  int address = 1;
  std::array<uint16_t, 32> registers{};
  struct Frame {
    bool write;
    int phy;
    int reg;
    uint16_t data;
    Femto time;
  };
  std::vector<Frame> frames;
  uint64_t errors = 0;
  uint64_t excused = 0;
};
MdioPhy &mdio_phy();

}  // namespace tb
