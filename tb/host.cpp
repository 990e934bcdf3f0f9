// Command client and response checks

#include <cstring>

#include "checks.h"

namespace tb {

namespace {

const char *const fault_names[] = {
    "none",         "bad FCS",           "RX_ER in a byte",      "runt frame",       "oversize frame",
    "wrong MAC",    "broadcast MAC",     "wrong EtherType",      "IPv4 version 6",   "IPv4 header of 6 words",
    "fragment",     "IPv4 total length beyond the frame",        "bad IPv4 checksum", "wrong IPv4 address",
    "protocol TCP", "wrong UDP port",    "bad UDP length",       "bad UDP checksum", "zero UDP checksum",
    "no SFD",       "preamble byte 0x5a",
};

const int fault_counters[] = {
    RX_ACCEPTED,    RX_FCS_ERRORS,  RX_FCS_ERRORS,  RX_FCS_ERRORS,  RX_FCS_ERRORS,  RX_IGNORED,     RX_IGNORED,
    RX_IGNORED,     RX_IPV4_ERRORS, RX_IPV4_ERRORS, RX_IPV4_ERRORS, RX_IPV4_ERRORS, RX_IPV4_ERRORS, RX_IGNORED,
    RX_IGNORED,     RX_IGNORED,     RX_UDP_ERRORS,  RX_UDP_ERRORS,  RX_UDP_ERRORS,  -1,             -1,
};

static_assert(sizeof fault_names / sizeof fault_names[0] == size_t(Fault::COUNT));
static_assert(sizeof fault_counters / sizeof fault_counters[0] == size_t(Fault::COUNT));

void put16(std::vector<uint8_t> &bytes, uint32_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t> &bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value);
}

void put48(std::vector<uint8_t> &bytes, uint64_t value) {
  put16(bytes, uint32_t(value >> 32));
  put32(bytes, uint32_t(value));
}

// the first 12 payload bytes as the decoder reads them, missing ones zero
struct Header {
  uint8_t opcode;
  uint16_t sequence;
  uint32_t address;
  uint16_t length;
};

Header header_of(const std::vector<uint8_t> &payload) {
  uint8_t b[12] = {0};
  std::memcpy(b, payload.data(), std::min<size_t>(12, payload.size()));
  return Header{b[0], uint16_t(be16(b + 2)), be32(b + 4), uint16_t(be16(b + 8))};
}

std::string describe(const HostPort::Sent &frame) {
  char text[160];
  if (frame.arp) {
    std::snprintf(text, sizeof text, "frame %zu (ARP operation %u for %08x)", frame.number, frame.arp_operation,
                  frame.arp_target);
  } else {
    Header h = header_of(frame.command.bytes());
    std::snprintf(text, sizeof text, "frame %zu (opcode 0x%02x sequence %u address 0x%04x length %u%s%s)",
                  frame.number, h.opcode, h.sequence, h.address, h.length, frame.fault == Fault::NONE ? "" : ", ",
                  frame.fault == Fault::NONE ? "" : fault_name(frame.fault));
  }
  return text;
}

}  // namespace

const char *fault_name(Fault fault) { return fault_names[int(fault)]; }
int fault_counter(Fault fault) { return fault_counters[int(fault)]; }

const char *rx_counter_name(int counter) {
  static const char *names[reg::rx_counter_count] = {
      "frames received", "FCS errors", "ignored frames", "IPv4 header errors", "UDP errors",
      "commands dropped, ring full", "commands accepted", "responses", "refused commands", "ARP replies"};
  return names[counter];
}

std::vector<uint8_t> Command::bytes() const {
  if (payload) return *payload;
  std::vector<uint8_t> out;
  out.push_back(opcode);
  out.push_back(0);
  put16(out, sequence);
  put32(out, address);
  put16(out, length);
  put16(out, 0);
  for (uint32_t word : data) put32(out, word);
  return out;
}

HostPort::HostPort(Bench &bench_) : bench(bench_) {}

size_t HostPort::send(const Command &command, Expect expect, Fault fault, std::optional<Endpoint> source,
                      Femto not_before) {
  Sent frame;
  frame.number = sent.size();
  frame.command = command;
  frame.source = source ? *source : host;
  frame.fault = fault;
  frame.expect = fault == Fault::NONE ? expect : Expect::NONE;
  frame.not_before = not_before;

  // network registers that a write changes, for the source of its response
  if (command.opcode == opcode::write && !command.payload) {
    Endpoint after = local;
    bool changes = false;
    for (size_t i = 0; i < command.data.size(); i++) {
      uint32_t address = command.address + uint32_t(i), value = command.data[i];
      if (address == reg::mac_local_hi) after.mac = (after.mac & 0xffffffffull) | uint64_t(value & 0xffff) << 32;
      else if (address == reg::mac_local_lo) after.mac = (after.mac & 0xffff00000000ull) | value;
      else if (address == reg::ip_local) after.ip = value;
      else if (address == reg::command_port) after.port = uint16_t(value);
      else continue;
      changes = true;
    }
    if (changes) frame.local_after = after;
  }
  sent.push_back(std::move(frame));
  return sent.size() - 1;
}

size_t HostPort::send_arp(uint32_t target_ip, Expect expect, uint16_t operation, std::optional<Endpoint> source,
                          Fault fault) {
  Sent frame;
  frame.number = sent.size();
  frame.arp = true;
  frame.arp_operation = operation;
  frame.arp_target = target_ip;
  frame.source = source ? *source : host;
  frame.fault = fault;
  frame.expect = fault == Fault::NONE ? expect : Expect::NONE;
  sent.push_back(std::move(frame));
  return sent.size() - 1;
}

bool HostPort::idle() const {
  if (next_on_wire < sent.size() || wire_position < wire.size()) return false;
  for (const Sent &frame : sent)
    if (!frame.settled) return false;
  return true;
}

void HostPort::register_access(const BusRequest &request) {
  Command command;
  command.opcode = request.write ? opcode::write : opcode::read;
  command.sequence = next_sequence();
  command.address = request.address;
  command.length = 1;
  if (request.write) command.data = {request.data};
  if (request.write && bench.options.plant == "write_data" && planted_writes++ == 0) {
    note("plant: the first register write by command carries data 0x%08x for 0x%08x", request.data ^ 1,
         request.data);
    command.data = {request.data ^ 1};
  }
  size_t number = send(command);
  Sent &frame = sent[number];
  frame.status = 0;
  frame.waiters.push_back(request.waiter);
  uint32_t *result = request.result;
  bool write = request.write;
  uint16_t address = request.address;
  frame.on_response = [this, result, write, address](const Response &response) {
    if (result) *result = response.data.empty() ? 0 : response.data[0];
    if (write) bench.bus_accepted = bench.register_write_cycle[address];
  };
}

// Build the Ethernet frame from the destination address to the FCS. A fault
// changes one field and keeps every checksum right over what is sent, so
// that only its own check fails.
std::vector<uint8_t> HostPort::build(const Sent &frame, int &error_byte) const {
  std::vector<uint8_t> f;
  Fault fault = frame.fault;
  error_byte = -1;

  // Ethernet header
  uint64_t destination = local.mac;
  if (frame.arp && frame.arp_operation == 1) destination = 0xffffffffffffull;
  if (fault == Fault::WRONG_MAC) destination = local.mac ^ 0x010000;
  if (fault == Fault::BROADCAST_MAC) destination = 0xffffffffffffull;
  put48(f, destination);
  put48(f, frame.source.mac);

  if (frame.arp) {
    put16(f, fault == Fault::WRONG_TYPE ? 0x86dd : 0x0806);
    put16(f, 1);
    put16(f, 0x0800);
    f.push_back(6);
    f.push_back(4);
    put16(f, frame.arp_operation);
    put48(f, frame.source.mac);
    put32(f, frame.source.ip);
    put48(f, 0);
    put32(f, frame.arp_target);
  } else {
    std::vector<uint8_t> payload = frame.command.bytes();
    put16(f, fault == Fault::WRONG_TYPE ? 0x86dd : 0x0800);

    // IPv4 header, with four option bytes for a six-word header
    size_t ip = f.size();
    unsigned header = fault == Fault::LONG_HEADER ? 24 : 20;
    uint32_t total = uint32_t(header + 8 + payload.size());
    f.push_back(uint8_t((fault == Fault::BAD_VERSION ? 0x60 : 0x40) | header / 4));
    f.push_back(frame.loose_header ? 0xb8 : 0);
    put16(f, fault == Fault::TOTAL_BEYOND_FRAME ? total + 100 : total);
    put16(f, uint32_t(0x4000 + frame.number));
    put16(f, fault == Fault::FRAGMENT ? 0x2000 : frame.loose_header ? 0 : 0x4000);
    f.push_back(frame.loose_header ? 1 : 64);
    f.push_back(fault == Fault::WRONG_PROTOCOL ? 6 : 17);
    put16(f, 0);
    put32(f, frame.source.ip);
    uint32_t destination_ip = fault == Fault::WRONG_IP ? local.ip ^ 0x100 : local.ip;
    put32(f, destination_ip);
    if (header == 24) put32(f, 0x01010101);
    uint16_t ip_checksum = uint16_t(~fold(sum16(f.data() + ip, header)));
    if (fault == Fault::BAD_IP_CHECKSUM) ip_checksum ^= 0x0404;
    f[ip + 10] = uint8_t(ip_checksum >> 8);
    f[ip + 11] = uint8_t(ip_checksum);

    // UDP header and payload, the checksum over the pseudo-header
    size_t udp = f.size();
    uint32_t udp_length = uint32_t(8 + payload.size());
    if (fault == Fault::BAD_UDP_LENGTH) udp_length += 4;
    put16(f, frame.source.port);
    put16(f, fault == Fault::WRONG_PORT ? uint16_t(local.port + 1) : local.port);
    put16(f, udp_length);
    put16(f, 0);
    f.insert(f.end(), payload.begin(), payload.end());
    uint32_t pseudo = sum16(f.data() + ip + 12, 8) + 17 + udp_length;
    uint16_t udp_checksum = uint16_t(~fold(sum16(f.data() + udp, 8 + payload.size(), pseudo)));
    if (udp_checksum == 0) udp_checksum = 0xffff;
    if (fault == Fault::BAD_UDP_CHECKSUM) udp_checksum ^= udp_checksum == 0x0100 ? 0x0200 : 0x0100;
    if (fault == Fault::ZERO_UDP_CHECKSUM) udp_checksum = 0;
    f[udp + 6] = uint8_t(udp_checksum >> 8);
    f[udp + 7] = uint8_t(udp_checksum);
  }

  // padding, length faults and FCS
  if (fault != Fault::RUNT)
    while (f.size() < std::max<size_t>(60, frame.pad_to)) f.push_back(frame.loose_header ? 0xa5 : 0);
  if (fault == Fault::OVERSIZE)
    while (f.size() < 1515) f.push_back(0);
  uint32_t fcs = crc32(f.data(), f.size());
  if (fault == Fault::BAD_FCS) fcs ^= 0x00010000;
  for (int i = 0; i < 4; i++) f.push_back(uint8_t(fcs >> (8 * i)));
  if (fault == Fault::RX_ERROR) error_byte = int(f.size() / 2);
  return f;
}

// One byte for the PHY: data [7:0], DV [8] and ER [9]. A frame marked to
// start at the rx release waits for the first cycle in which the rx
// domain's reset is seen released.
int HostPort::rx_byte(bool released) {
  bool release_edge = released && !was_released;
  was_released = released;
  if (release_edge) rx_release = bench.now();

  if (wire_position >= wire.size() && gap > 0) {
    gap--;
    return 0;
  }
  // planted: a frame marked for the release starts one RXC cycle late
  bool release_start = release_edge;
  if (bench.options.plant == "late_release_frame") {
    release_start = release_late;
    release_late = release_edge;
  }
  if (wire_position >= wire.size() && next_on_wire < sent.size()) {
    Sent &frame = sent[next_on_wire];
    if (bench.now() < frame.not_before || (frame.at_release && !release_start)) return 0;
    std::vector<uint8_t> bytes = build(frame, wire_error_byte);
    wire.assign(7, 0x55);
    wire.push_back(0xd5);
    wire.insert(wire.end(), bytes.begin(), bytes.end());

    // bursts that are not frames: the preamble alone, or a bad preamble byte
    if (frame.fault == Fault::NO_SFD) wire.resize(7);
    if (frame.fault == Fault::BAD_PREAMBLE) wire[3] = 0x5a;
    wire_position = 0;
    wire_frame = next_on_wire++;
    frame.start = bench.now();
    frame.on_wire = true;
  }
  if (wire_position >= wire.size()) return 0;

  int bits = wire[wire_position] | 0x100;
  if (wire_error_byte >= 0 && int(wire_position) - 8 == wire_error_byte) bits |= 0x200;
  wire_position++;
  if (wire_position == wire.size()) {
    Sent &frame = sent[wire_frame];
    frame.end = bench.now();
    gap = 12;
    bool counted = fault_counter(frame.fault) >= 0;
    if (counted) counts[RX_FRAMES]++;

    // the counter that the frame must land in, when it is decided
    bool arp_ignored = frame.arp && (frame.arp_operation != 1 || frame.arp_target != local.ip);
    if (frame.fault != Fault::NONE) {
      if (counted) counts[fault_counter(frame.fault)]++;
    } else if (arp_ignored) counts[RX_IGNORED]++;
    else if (frame.expect == Expect::RESPONSE) counts[RX_ACCEPTED]++;
    else if (frame.expect == Expect::NONE) counts[RX_RING_FULL]++;
    if (arp_ignored) frame.expect = Expect::NONE;
    if (frame.expect != Expect::NONE) pending.push_back(frame.number);
  }
  return bits;
}

void HostPort::settle(Sent &frame) {
  if (frame.settled) return;
  frame.settled = true;
  for (auto waiter : frame.waiters) bench.wake(waiter);
  frame.waiters.clear();
}

// Responses leave in the order in which their commands arrived, so every
// frame ahead of the answered one has had its answer or was dropped.
bool HostPort::take_in_order(Sent &frame, const char *what) {
  while (!pending.empty() && pending.front() != frame.number) {
    Sent &ahead = sent[pending.front()];
    pending.pop_front();
    if (ahead.expect == Expect::RESPONSE) {
      fail("%s for %s arrived before any answer to %s, which arrived ahead of it", what, describe(frame).c_str(),
           describe(ahead).c_str());
      settle(ahead);
      return false;
    }
    counts[RX_RING_FULL]++;
    settle(ahead);
  }
  if (pending.empty()) {
    fail("%s for %s, which is not waiting for one", what, describe(frame).c_str());
    return false;
  }
  pending.pop_front();
  return true;
}

void HostPort::answered(Sent &frame, const Response &response) {
  frame.response = response;
  frame.response.arrived = true;
  if (frame.expect == Expect::EITHER) counts[RX_ACCEPTED]++;
  if (frame.local_after) local = *frame.local_after;
  if (frame.on_response) frame.on_response(frame.response);
  settle(frame);
}

void HostPort::udp_frame(const uint8_t *e, size_t length, Femto start, Femto end) {
  const uint8_t *ip = e + 14;
  const uint8_t *udp = ip + 20;
  uint32_t udp_length = be16(udp + 4);
  std::vector<uint8_t> payload(udp + 8, udp + udp_length);
  (void)length;

  // planted checker faults: the first response lost, or seen twice
  int planted = bench.options.plant.empty() ? -1 : planted_responses++;
  if (bench.options.plant == "lose_response" && planted == 0) {
    note("plant: the first response is dropped before it is checked");
    return;
  }
  if (bench.options.plant == "duplicate_response" && planted == 0) {
    note("plant: the first response is checked twice");
    udp_frame(e, length, start, end);
  }

  Response response;
  response.start = start;
  response.end = end;
  if (payload.size() < 16 || payload.size() % 4 != 0) {
    fail("response at %s has a payload of %zu bytes", time_text(start).c_str(), payload.size());
    return;
  }
  response.opcode = payload[0];
  response.status = payload[1];
  response.sequence = uint16_t(be16(&payload[2]));
  response.address = be32(&payload[4]);
  response.length = uint16_t(be16(&payload[8]));
  response.rotation = be32(&payload[12]);
  for (size_t i = 16; i < payload.size(); i += 4) response.data.push_back(be32(&payload[i]));
  if (be16(&payload[10]) != 0)
    fail("response sequence %u has bytes 10 and 11 = %04x", response.sequence, be16(&payload[10]));

  // find the oldest waiting command with this sequence number
  Sent *match = nullptr;
  for (size_t number : pending) {
    Sent &candidate = sent[number];
    if (!candidate.arp && header_of(candidate.command.bytes()).sequence == response.sequence) {
      match = &candidate;
      break;
    }
  }
  if (!match) {
    const Sent *other = nullptr;
    for (const Sent &candidate : sent)
      if (!candidate.arp && candidate.on_wire && header_of(candidate.command.bytes()).sequence == response.sequence)
        other = &candidate;
    fail("response with sequence %u at %s matches no command waiting for one%s%s", response.sequence,
         time_text(start).c_str(), other ? ", the last with that number was " : "",
         other ? describe(*other).c_str() : "");
    return;
  }
  Sent &frame = *match;
  if (!take_in_order(frame, "a response")) return;
  if (frame.count_response) {
    counts[RX_RESPONSES]++;
    if (frame.resend_of) resent++;
    else if (response.status == 0x03 || response.status == 0x04) counts[RX_REFUSED]++;
  }

  // addresses: to the command's source, from the local address and CMD_PORT
  // in force before or after the command itself
  uint64_t destination_mac = be48(e), source_mac = be48(e + 6);
  uint32_t source_ip = be32(ip + 12), destination_ip = be32(ip + 16);
  uint16_t source_port = uint16_t(be16(udp)), destination_port = uint16_t(be16(udp + 2));
  Endpoint to{destination_mac, destination_ip, destination_port};
  if (bench.options.plant == "response_destination" && planted == 0) {
    note("plant: the first response's destination port is changed before it is checked");
    to.port ^= 1;
  }
  if (!(to == frame.source))
    fail("response to %s goes to %012llx %08x port %u, the command came from %012llx %08x port %u",
         describe(frame).c_str(), (unsigned long long)to.mac, to.ip, to.port,
         (unsigned long long)frame.source.mac, frame.source.ip, frame.source.port);
  Endpoint from{source_mac, source_ip, source_port};
  if (!(from == local) && !(frame.local_after && from == *frame.local_after))
    fail("response to %s comes from %012llx %08x port %u, expected %012llx %08x port %u",
         describe(frame).c_str(), (unsigned long long)from.mac, from.ip, from.port, (unsigned long long)local.mac,
         local.ip, local.port);

  // payload against the command, or against the kept response for a resend
  const Sent &original = frame.resend_of ? sent[*frame.resend_of] : frame;
  Header h = header_of(original.command.bytes());
  if (frame.resend_of && original.response.arrived) {
    const Response &kept = original.response;
    if (response.status != kept.status || response.rotation != kept.rotation || response.data != kept.data)
      fail("response to %s, a resend of %s, has status 0x%02x, rotation 0x%08x and %zu data words, the kept one "
           "0x%02x, 0x%08x and %zu%s", describe(frame).c_str(), describe(original).c_str(), response.status,
           response.rotation, response.data.size(), kept.status, kept.rotation, kept.data.size(),
           response.data.size() == kept.data.size() ? ", the data differing" : "");
  }
  // a TRACE_READ answers three words per entry and its length counts them
  bool trace = h.opcode == opcode::trace_read;
  bool read_data = (h.opcode == opcode::read || trace) && response.status == 0;
  uint16_t words = h.opcode == opcode::read || trace ? uint16_t(response.data.size()) : h.length;
  if (response.opcode != (h.opcode | 0x80) || response.address != h.address || response.length != words)
    fail("response to %s has opcode 0x%02x address 0x%04x length %u, expected 0x%02x 0x%04x %u",
         describe(frame).c_str(), response.opcode, response.address, response.length, h.opcode | 0x80, h.address,
         words);
  if (frame.status && response.status != *frame.status)
    fail("response to %s has status 0x%02x, expected 0x%02x", describe(frame).c_str(), response.status,
         *frame.status);
  if (read_data && response.data.size() != size_t(trace ? 3 * h.length : h.length))
    fail("response to %s carries %zu data words", describe(frame).c_str(), response.data.size());
  if (!read_data && !response.data.empty())
    fail("response to %s with status 0x%02x carries %zu data words", describe(frame).c_str(), response.status,
         response.data.size());
  bool applied = (h.opcode == opcode::commit && response.status == 0)
                 || (trace && (response.status == 0 || response.status == 2));
  if (!applied && response.rotation != 0xffffffffu)
    fail("response to %s has rotation 0x%08x, expected 0xffffffff", describe(frame).c_str(), response.rotation);
  answered(frame, response);
}

void HostPort::arp_frame(const uint8_t *e, size_t length, Femto start, Femto end) {
  // find the oldest waiting ARP request
  Sent *match = nullptr;
  for (size_t number : pending)
    if (sent[number].arp) {
      match = &sent[number];
      break;
    }
  if (!match) {
    fail("ARP frame at %s answers no ARP request", time_text(start).c_str());
    return;
  }
  Sent &frame = *match;
  if (!take_in_order(frame, "an ARP reply")) return;
  arp_replies++;
  if (frame.count_response) counts[RX_ARP_REPLIES]++;

  // padded to 60 bytes, addressed to the requester from the local address
  const uint8_t *a = e + 14;
  bool padding_zero = true;
  for (size_t i = 42; i < length; i++) padding_zero &= e[i] == 0;
  if (length != 60 || !padding_zero)
    fail("ARP reply at %s is %zu bytes before the FCS%s, expected 60 with zero padding", time_text(start).c_str(),
         length, padding_zero ? "" : " with nonzero padding");
  if (be48(e) != frame.source.mac || be48(e + 6) != local.mac)
    fail("ARP reply goes to %012llx from %012llx, expected %012llx from %012llx", (unsigned long long)be48(e),
         (unsigned long long)be48(e + 6), (unsigned long long)frame.source.mac, (unsigned long long)local.mac);
  if (be16(a) != 1 || be16(a + 2) != 0x0800 || a[4] != 6 || a[5] != 4 || be16(a + 6) != 2)
    fail("ARP reply has hardware type %u, protocol %04x, lengths %u %u, operation %u", be16(a), be16(a + 2), a[4],
         a[5], be16(a + 6));
  if (be48(a + 8) != local.mac || be32(a + 14) != local.ip || be48(a + 18) != frame.source.mac ||
      be32(a + 24) != frame.source.ip)
    fail("ARP reply names sender %012llx %08x and target %012llx %08x, expected %012llx %08x and %012llx %08x",
         (unsigned long long)be48(a + 8), be32(a + 14), (unsigned long long)be48(a + 18), be32(a + 24),
         (unsigned long long)local.mac, local.ip, (unsigned long long)frame.source.mac, frame.source.ip);
  Response response;
  response.start = start;
  response.end = end;
  answered(frame, response);
}

// Give up on answers that are overdue, and settle dropped frames once
// their quiet time has passed.
void HostPort::tick() {
  Femto now = bench.now();
  while (!pending.empty()) {
    Sent &frame = sent[pending.front()];
    Femto timeout = frame.timeout ? frame.timeout : response_timeout;
    if (now < frame.end + timeout) break;
    pending.pop_front();
    if (frame.expect == Expect::RESPONSE) {
      fail("no response to %s within %s of its end", describe(frame).c_str(), time_text(timeout).c_str());
    } else {
      counts[RX_RING_FULL]++;
    }
    settle(frame);
  }
  for (size_t number = 0; number < next_on_wire; number++) {
    Sent &frame = sent[number];
    if (!frame.settled && frame.expect == Expect::NONE && frame.end && now >= frame.end + quiet_time)
      settle(frame);
  }
}

void HostPort::clear_counts(int domain) {
  if (domain == RX)
    for (int k = RX_FRAMES; k <= RX_ACCEPTED; k++) counts[k] = 0;
  if (domain == CORE) {
    for (int k = RX_RESPONSES; k <= RX_ARP_REPLIES; k++) counts[k] = 0;
    resent = 0;
  }
}

void HostPort::finish() {
  for (size_t number : pending)
    if (sent[number].expect == Expect::RESPONSE) fail("no response to %s at the end", describe(sent[number]).c_str());
  if (next_on_wire < sent.size()) fail("%zu command frames were never sent", sent.size() - next_on_wire);
}

// MDIO PHY

MdioPhy &mdio_phy() {
  static MdioPhy phy;
  return phy;
}

}  // namespace tb

extern "C" int tb_mdio_frame(int write, int phy, int reg, int data) {
  tb::MdioPhy &model = tb::mdio_phy();
  model.frames.push_back({bool(write), phy, reg, uint16_t(data), tb::bench().now()});
  tb::note("MDIO %s of PHY %d register %d%s%04x", write ? "write" : "read", phy, reg, write ? ", data " : "",
           write ? data : (phy == model.address ? model.registers[reg & 31] : 0xffff));
  if (phy != model.address) return -1;
  if (write) {
    model.registers[reg & 31] = uint16_t(data);
    return 0;
  }
  return model.registers[reg & 31];
}

// A short MDC period can be excused, to see what else a test finds behind it.
extern "C" void tb_mdio_error(const char *message) {
  tb::MdioPhy &phy = tb::mdio_phy();
  if (tb::bench().options.excuse_mdc_period && std::strncmp(message, "MDC period", 10) == 0) {
    if (phy.excused++ < 4) tb::note("MDIO, excused: %s", message);
    return;
  }
  phy.errors++;
  tb::fail("MDIO: %s", message);
}
