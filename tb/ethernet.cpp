// RGMII receiver and datagram checks

#include "checks.h"

namespace tb {

EthernetCheck::EthernetCheck(Bench &bench_) : bench(bench_) {}

void EthernetCheck::tx_byte(int bits, Femto time) {
  bool enable = bits & 0x100;
  bool error = bits & 0x200;
  if (enable) {
    if (!in_frame) {
      in_frame = true;
      frame.clear();
      frame_error = false;
      frame_start = time;
      // a gap of 12 byte times at 1 Gb/s
      if (frames > 0 && time - last_frame_end < 96 * fs_per_ns - fs_per_ns)
        fail("frame started %s after the previous one, under the 96 ns gap", time_text(time - last_frame_end).c_str());
    }
    frame.push_back(uint8_t(bits));
    if (error) frame_error = true;
    return;
  }
  if (error) fail("TX_ER asserted outside a frame at %s", time_text(time).c_str());
  if (in_frame) {
    in_frame = false;
    frame_done(time);
  }
}

void EthernetCheck::frame_done(Femto time) {
  frames++;
  bytes_on_wire += frame.size() + 12;
  busy_time += time - frame_start;
  last_frame_end = time;
  const std::vector<uint8_t> &f = frame;

  if (frame_error) {
    fail("frame at %s carried TX_ER", time_text(frame_start).c_str());
    return;
  }

  // preamble, SFD and FCS
  size_t n = f.size();
  if (n < 8 + 64) {
    if (allow_cut_frame) {
      frames_cut++;
      return;
    }
    fail("frame at %s is %zu bytes with preamble, under the 72-byte minimum", time_text(frame_start).c_str(), n);
    return;
  }
  for (int i = 0; i < 7; i++) {
    if (f[i] != 0x55) {
      fail("frame at %s has preamble byte %d = %02x", time_text(frame_start).c_str(), i, f[i]);
      return;
    }
  }
  if (f[7] != 0xd5) {
    fail("frame at %s has SFD %02x", time_text(frame_start).c_str(), f[7]);
    return;
  }
  const uint8_t *e = f.data() + 8;
  size_t length = n - 8;
  uint32_t fcs = uint32_t(e[length - 4]) | uint32_t(e[length - 3]) << 8 | uint32_t(e[length - 2]) << 16 |
                 uint32_t(e[length - 1]) << 24;
  if (crc32(e, length - 4) != fcs) {
    if (allow_cut_frame) {
      frames_cut++;
      return;
    }
    fail("frame at %s has a bad FCS (%08x, computed %08x)", time_text(frame_start).c_str(), fcs, crc32(e, length - 4));
    return;
  }
  length -= 4;
  uint32_t type = be16(e + 12);

  // ARP replies go to the host port
  if (type == 0x0806) {
    if (bench.host) bench.host->arp_frame(e, length, frame_start, time);
    else fail("ARP frame at %s with no host port to check it", time_text(frame_start).c_str());
    return;
  }

  // Ethernet II and IPv4 header. A UDP source port other than the point
  // source port marks a command response, whose addresses the host port
  // checks.
  if (type != 0x0800 || length < 14 + 28) {
    fail("frame at %s has type %04x and %zu bytes", time_text(frame_start).c_str(), type, length);
    return;
  }
  const uint8_t *ip = e + 14;
  std::vector<uint8_t> copy;
  bool response = be16(ip + 20) != source_port;
  const std::string &plant = bench.options.plant;
  bool planted = plant == "response_udp_checksum" || plant == "response_ip_checksum" || plant == "response_length";
  if (response && planted && planted_frames++ == 0) {
    copy.assign(e, e + length);
    if (plant == "response_udp_checksum") copy[14 + 20 + 7] ^= 0x10;
    if (plant == "response_ip_checksum") copy[14 + 11] ^= 0x10;
    if (plant == "response_length") copy[14 + 20 + 5] += 4;
    note("plant %s: the first response frame is changed before its checks", plant.c_str());
    e = copy.data();
    ip = e + 14;
  }
  if (!response && (be48(e) != host_mac || be48(e + 6) != local_mac)) {
    fail("frame at %s has addresses %012llx from %012llx type %04x", time_text(frame_start).c_str(),
         (unsigned long long)be48(e), (unsigned long long)be48(e + 6), be16(e + 12));
    return;
  }
  size_t ip_room = length - 14;
  uint32_t total = be16(ip + 2);
  if (ip[0] != 0x45 || ip[1] != 0 || be16(ip + 6) != 0x4000 || ip[8] != 64 || ip[9] != 17) {
    fail("frame at %s has IPv4 header %02x %02x flags %04x ttl %u protocol %u", time_text(frame_start).c_str(), ip[0],
         ip[1], be16(ip + 6), ip[8], ip[9]);
    return;
  }
  if (fold(sum16(ip, 20)) != 0xffff) {
    fail("frame at %s has a bad IPv4 header checksum %04x", time_text(frame_start).c_str(), be16(ip + 10));
    return;
  }
  if (!response && (be32(ip + 12) != local_ip || be32(ip + 16) != host_ip)) {
    fail("frame at %s has IPv4 addresses %08x to %08x", time_text(frame_start).c_str(), be32(ip + 12), be32(ip + 16));
    return;
  }
  if (total < 28 || total > ip_room || (ip_room > total && 14 + total >= 60)) {
    fail("frame at %s has IPv4 total length %u in %zu bytes", time_text(frame_start).c_str(), total, ip_room);
    return;
  }
  uint16_t identification = uint16_t(be16(ip + 4));
  if (have_identification && identification != uint16_t(last_identification + 1) && !allow_sequence_restart)
    fail("frame at %s has IPv4 identification %u after %u", time_text(frame_start).c_str(), identification,
         last_identification);
  have_identification = true;
  last_identification = identification;

  // UDP header and checksum over the pseudo-header
  const uint8_t *udp = ip + 20;
  uint32_t udp_length = be16(udp + 4);
  if (udp_length != total - 20) {
    fail("frame at %s has UDP length %u in IPv4 total length %u", time_text(frame_start).c_str(), udp_length, total);
    return;
  }
  uint32_t pseudo = sum16(ip + 12, 8) + 17 + udp_length;
  if (be16(udp + 6) == 0 || fold(sum16(udp, udp_length, pseudo)) != 0xffff) {
    fail("frame at %s has a bad UDP checksum %04x", time_text(frame_start).c_str(), be16(udp + 6));
    return;
  }
  if (response) {
    if (bench.host) bench.host->udp_frame(e, length, frame_start, time);
    else fail("response frame at %s with no host port to check it", time_text(frame_start).c_str());
    return;
  }
  if (be16(udp) != source_port || be16(udp + 2) != destination_port) {
    fail("frame at %s has UDP ports %u to %u", time_text(frame_start).c_str(), be16(udp), be16(udp + 2));
    return;
  }
  datagram(std::vector<uint8_t>(udp + 8, udp + udp_length), time);
}

void EthernetCheck::datagram(const std::vector<uint8_t> &payload, Femto time) {
  datagrams++;
  if (payload.size() < 8) {
    fail("point datagram of %zu bytes", payload.size());
    return;
  }
  uint32_t sequence = be32(payload.data());
  uint32_t count = be16(payload.data() + 4);
  uint8_t stale = payload[6];
  uint8_t flags = payload[7];

  // Plant: the point count takes the record too, as a packer that counts
  // items would write it.
  const std::string &plant = bench.options.plant;
  if (plant == "record_in_count" && (flags & 0x80) && planted_datagrams++ == 0) {
    note("plant: the point count of the first datagram with a record raised by one");
    count++;
  }
  if (last_sequence && sequence != *last_sequence + 1 && !allow_sequence_restart) {
    fail("datagram sequence %u follows %u", sequence, *last_sequence);
    return;
  }
  allow_sequence_restart = false;
  last_sequence = sequence;

  // A count record is the last item, and is left out of the point count.
  bool record = flags & 0x80;
  int record_lane = flags & 7;
  uint32_t items = count + (record ? 1 : 0);
  if ((stale & 0xf0) || (flags & 0x78)) {
    fail("datagram %u has header bytes 6 and 7 = %02x %02x", sequence, stale, flags);
    return;
  }
  if (!record && flags) {
    fail("datagram %u has no record but header byte 7 = %02x", sequence, flags);
    return;
  }
  if (items < 1 || items > 122 || payload.size() != 8 + 12 * items) {
    fail("datagram %u counts %u points%s in %zu bytes", sequence, count, record ? " and a record" : "",
         payload.size());
    return;
  }
  if (count < 122 && !record) partial_datagrams++;
  if (record) {
    records++;
    record_bytes += 12;
    if (count == 0) record_only++;
  }
  if (on_datagram) on_datagram(count, record, time);
  if (datagrams == 1) first_datagram = time;
  last_datagram = time;

  // A stale bit must belong to a head that was lost within the last
  // datagram latency, and a clear bit to one live within it.
  if (bench.front) {
    Femto recent = time > point_latency_bound ? time - point_latency_bound : 0;
    for (int head = 0; head < 4; head++) {
      bool set = stale & (1 << head);
      bool live_now = bench.front->live(head);
      bool lost_recently = !live_now || bench.front->lost_since(head) >= recent;
      bool live_recently = live_now || bench.front->last_rejoin(head) >= recent ||
                           bench.front->lost_since(head) >= recent;
      if (set && !lost_recently) fail("datagram %u marks head %d stale, but it has been live since %s", sequence,
                                      head, time_text(bench.front->last_rejoin(head)).c_str());
      if (!set && !live_recently) fail("datagram %u does not mark head %d stale, but it has been lost since %s",
                                       sequence, head, time_text(bench.front->lost_since(head)).c_str());
    }
  }

  for (uint32_t i = 0; i < count; i++) {
    pg::Word96 bits;
    const uint8_t *p = payload.data() + 8 + 12 * i;
    for (int byte = 0; byte < 12; byte++) bits.set_field(95 - 8 * byte, 88 - 8 * byte, p[byte]);
    if (bits.field(46, 32) != 0) {
      fail("datagram %u point %u has nonzero bits 46:32: %s", sequence, i, bits.hex().c_str());
      return;
    }
    pg::Point point = pg::unpack_point(bits);
    points++;
    if (bench.front && bench.front->stamp_time) {
      Femto arrival = bench.front->stamp_time(point.stamp);
      Femto latency = time > arrival ? time - arrival : 0;
      if (latency > longest_latency) longest_latency = latency;
      bool excused = false;
      for (const auto &window : latency_excused)
        if (arrival >= window.first && arrival <= window.second) excused = true;
      if (latency > point_latency_bound && excused) points_excused++;
      else if (latency > point_latency_bound)
        fail("point %s left %s after its return arrived, over %s", pg::describe(point).c_str(),
             time_text(latency).c_str(), time_text(point_latency_bound).c_str());
    }
    if (bench.front) {
      std::optional<Femto> pins = bench.front->arrival(point.stamp);
      if (!pins) points_without_arrival++;
      else if (time - *pins > longest_pin_latency) longest_pin_latency = time - *pins;
      if (pins && count == 122 && time - *pins > longest_full_datagram_latency)
        longest_full_datagram_latency = time - *pins;
    }
    if (bench.gate) bench.gate->point(point, time);
    if (bench.on_point) bench.on_point(point, time);
  }

  if (record) {
    pg::Word96 bits;
    const uint8_t *p = payload.data() + 8 + 12 * count;
    for (int byte = 0; byte < 12; byte++) bits.set_field(95 - 8 * byte, 88 - 8 * byte, p[byte]);
    if (bench.gate) bench.gate->record(record_lane, bits, time);
  }
}

void EthernetCheck::finish() {
  if (in_frame) fail("a frame was still running at the end");
}

}  // namespace tb
