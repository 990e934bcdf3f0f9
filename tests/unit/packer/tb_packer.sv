// Packer testbench

module tb_packer;

  import pg_pkg::*;

  localparam logic [47:0] MAC_LOCAL = 48'h0200_0000_0001;
  localparam logic [47:0] MAC_HOST  = 48'h0200_0000_0002;
  localparam logic [31:0] IP_LOCAL  = 32'hC0A8_0A02;
  localparam logic [31:0] IP_HOST   = 32'hC0A8_0A01;
  localparam logic [31:0] UDP_PORTS = 32'h1F90_1F91;

  // register fields before and after a live change, and the value that a
  // sample taken while the change crosses can show
  typedef struct packed {
    logic [47:0] mac_local;
    logic [47:0] mac_host;
    logic [31:0] ip_local;
    logic [31:0] ip_host;
    logic [31:0] udp_ports;
  } fields_t;

  localparam fields_t FIELDS_OLD = '{MAC_LOCAL, MAC_HOST, IP_LOCAL, IP_HOST, UDP_PORTS};
  localparam fields_t FIELDS_NEW = '{48'h0200_00CD_00AB, 48'h0200_00EF_0044, 32'h0A00_0005, 32'h0A00_0009,
                                     32'h2F80_2F81};
  localparam fields_t FIELDS_MIXED = '{{FIELDS_NEW.mac_local[47:16], MAC_LOCAL[15:0]},
                                       {FIELDS_NEW.mac_host[47:16], MAC_HOST[15:0]},
                                       {FIELDS_NEW.ip_local[31:16], IP_LOCAL[15:0]},
                                       {FIELDS_NEW.ip_host[31:16], IP_HOST[15:0]},
                                       {FIELDS_NEW.udp_ports[31:24], UDP_PORTS[23:8], FIELDS_NEW.udp_ports[7:0]}};
  localparam int          MAX_POINTS = 122;
  localparam int          MAX_WORDS  = 368;
  localparam longint      US = 1000000;

  // settings
  string  scenario;
  int     seed;
  int     plant;
  longint core_half = 10000;
  longint tx_half = 4000;
  longint run_time;
  int     flush_setting;
  int     lane_period;
  int     resp_period;
  int     resp_max_words;
  int     core_resets;
  int     tx_resets;
  bit     burst;
  bit     stale_changes;
  int     record_period;
  bit     responses_full;
  int     pair_episodes;
  bit     fields_change;
  longint port_wait_bound;
  longint response_wait_bound;
  longint port_wait_ten_closes;
  longint record_latency_bound;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic core_arst_n = 1'b0;
  logic tx_arst_n   = 1'b0;
  logic core_rst_n;
  logic tx_rst_n;

  always #(core_half) core_clk = ~core_clk;
  always #(tx_half) tx_clk = ~tx_clk;

  pg_reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));
  pg_reset_sync tx_reset (.clk(tx_clk), .arst_n(tx_arst_n), .rst_n(tx_rst_n));

  // unit under test
  logic [7:0]   point_valid = '0;
  logic [7:0]   point_ready;
  point_t [7:0] point;
  logic [7:0]   point_record = '0;
  logic [3:0]   head_stale = '0;
  logic         resp_valid = 1'b0;
  logic         resp_ready;
  logic [31:0]  resp_data = '0;
  logic         resp_last = 1'b0;
  logic         resp_raw = 1'b0;
  logic [47:0]  resp_mac = '0;
  logic [31:0]  resp_ip = '0;
  logic [15:0]  resp_src_port = '0;
  logic [15:0]  resp_dst_port = '0;
  logic         resp_busy;
  logic [15:0]  flush_us;
  fields_t      fields = FIELDS_OLD;
  logic [31:0]  datagrams_sent;
  logic [31:0]  points_sent;
  logic [31:0]  datagrams_flushed;
  logic [31:0]  records_sent;
  logic [1:0]   slot_available;
  logic [1:0]   slot_take;
  logic [1:0]   slot_done;
  logic         buf_rd_en;
  logic         buf_rd_ring;
  logic [8:0]   buf_rd_word;
  logic [31:0]  buf_rd_data;
  logic [47:0]  tx_mac_local;
  logic [47:0]  tx_mac_host;
  logic [31:0]  tx_ip_local;
  logic [31:0]  tx_ip_host;
  logic [31:0]  tx_udp_ports;
  logic         frame_valid;
  logic         frame_start;
  logic [7:0]   byte_data;
  logic         byte_last;
  logic         byte_ready;
  logic         frame_done;
  logic         tx_hold = 1'b0;
  logic         tx_active;
  logic [7:0]   gmii_txd;
  logic         gmii_tx_en;
  logic         gmii_tx_er;

  pg_packer packer (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n,
    .point_valid, .point_ready, .point, .point_record, .head_stale,
    .resp_valid, .resp_ready, .resp_data, .resp_last, .resp_raw, .resp_mac, .resp_ip,
    .resp_src_port, .resp_dst_port, .resp_busy,
    .flush_us, .mac_local(fields.mac_local), .mac_host(fields.mac_host), .ip_local(fields.ip_local),
    .ip_host(fields.ip_host), .udp_ports(fields.udp_ports),
    .datagrams_sent, .points_sent, .datagrams_flushed, .records_sent,
    .slot_available, .slot_take, .slot_done, .buf_rd_en, .buf_rd_ring, .buf_rd_word,
    .buf_rd_data, .tx_mac_local, .tx_mac_host, .tx_ip_local, .tx_ip_host, .tx_udp_ports
  );

  pg_udp_tx udp (
    .tx_clk, .tx_rst_n, .slot_available, .slot_take, .slot_done, .buf_rd_en, .buf_rd_ring,
    .buf_rd_word, .buf_rd_data, .mac_local(tx_mac_local), .mac_host(tx_mac_host),
    .ip_local(tx_ip_local), .ip_host(tx_ip_host), .udp_ports(tx_udp_ports),
    .frame_valid, .frame_start, .byte_data, .byte_last, .byte_ready, .frame_done
  );

  pg_mac_tx mac (
    .tx_clk, .tx_rst_n, .tx_hold, .tx_active, .frame_valid, .frame_start, .byte_data,
    .byte_last, .byte_ready, .frame_done, .gmii_txd, .gmii_tx_en, .gmii_tx_er
  );

  // bookkeeping
  int errors = 0;
  int warnings_shown = 0;
  bit ending = 1'b0;

  // show the first twenty errors, and every error of the final checks
  task automatic error(input string message);
    errors++;
    if (errors <= 20 || ending) $display("tb_packer: ERROR at %0t ps: %s", $time, message);
  endtask

  typedef enum int { CORE_RESET, TX_RESET } reset_kind_e;
  longint      reset_time [$];
  reset_kind_e reset_kind [$];
  longint      last_core_release = 0;
  longint      last_tx_release = 0;

  function automatic bit reset_between(input longint from, input longint to);
    foreach (reset_time[i]) if (reset_time[i] >= from && reset_time[i] <= to) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tx_reset_between(input longint from, input longint to);
    foreach (reset_time[i])
      if (reset_kind[i] == TX_RESET && reset_time[i] >= from && reset_time[i] <= to) return 1'b1;
    return 1'b0;
  endfunction

  // A point accepted shortly before a reset may be lost with its datagram.
  function automatic bit point_losable(input longint accepted);
    foreach (reset_time[i])
      if (reset_time[i] >= accepted && reset_time[i] - accepted <= longint'(flush_setting + 150) * US)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 ^ b;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic point_t make_point(input int lane, input int index);
    point_t      p;
    logic [31:0] h;
    h           = mix(32'(lane), 32'(index));
    p.head      = 2'(lane >> 1);
    p.channel   = {lane[0], h[3:0]};
    p.bin       = h[14:4];
    p.index     = h[16:15];
    p.range     = h[31:16] ^ h[15:0];
    p.intensity = h[24:17];
    p.score     = h[29:25];
    p.zero      = '0;
    p.stamp     = {3'(lane), 29'(index)};
    return p;
  endfunction

  // A record carries its lane and number in the rotation field and the
  // points that its lane had handed over before it in the first count, so
  // its place among the lane's points can be checked on the wire.
  function automatic logic [95:0] make_record(input int lane, input int number, input int points_before);
    logic [31:0] h;
    logic [31:0] g;
    h = mix(32'(lane) | 32'h100, 32'(number));
    g = mix(h, 32'(points_before));
    return {3'(lane), 21'(number), h[3:0], 17'(points_before), h[20:4], g[16:0], g[31:15]};
  endfunction

  // lanes
  int     lane_next [8];
  longint accept_time [8][$];
  int     lane_wait [8];
  int     lane_wait_max = 0;
  int     points_accepted = 0;
  longint first_release_accept = 0;
  longint release_to_accept_max = 0;
  bit     traffic_on = 1'b0;
  longint offer_time [8];
  bit     item_in_register [8];
  longint item_offer [8];
  bit     item_record [8];
  longint port_wait_max = 0;
  int     port_wait_lane = -1;
  bit     port_wait_record;

  // records, numbered apart from the points of their lane
  int     record_next [8];
  int     record_request [8];
  int     record_after [8][$];
  bit     lane_quiet [8];
  longint record_accept_time [8][$];
  longint record_offer_time [8][$];
  int     record_before [8][$];
  longint record_free_time [8][$];
  logic [7:0] record_in_register = '0;
  int     records_accepted = 0;
  longint ready_again_time [8];
  bit     ready_again_pending [8];

  initial for (int lane = 0; lane < 8; lane++) begin
    lane_next[lane]      = 0;
    record_next[lane]    = 0;
    record_request[lane] = 0;
    lane_quiet[lane]     = 1'b0;
  end

  // Offer a transfer on every port during a reset, so one is waiting in the
  // first cycle after the reset ends.
  logic   fill_was_up = 1'b0;
  logic   in_reset;
  longint last_fill_release = 0;

  assign in_reset = !packer.fill_rst_n && traffic_on;

  always @(posedge core_clk) begin
    if (packer.fill_rst_n && !fill_was_up && traffic_on) begin
      last_fill_release    = $time;
      first_release_accept = -1;
    end
    fill_was_up <= packer.fill_rst_n;
  end

  // put the lane's next point or record on its port
  task automatic offer(input int lane);
    bit as_record;
    bit as_spread;
    as_spread = record_after[lane].size() > 0 && lane_next[lane] >= record_after[lane][0];
    as_record = record_request[lane] > 0 || as_spread ||
                (record_period > 0 && $urandom_range(record_period - 1) == 0);
    if (record_request[lane] > 0) record_request[lane]--;
    else if (as_spread) void'(record_after[lane].pop_front());
    point_valid[lane]  <= 1'b1;
    point_record[lane] <= as_record;
    point[lane]        <= as_record ? point_t'(make_record(lane, record_next[lane], lane_next[lane]))
                                    : make_point(lane, lane_next[lane]);
    offer_time[lane] = $time;
  endtask

  always @(posedge core_clk) begin
    if ((!core_rst_n || !tx_rst_n) && (point_ready != '0 || (resp_ready && resp_valid)))
      error("a port accepted a transfer while in reset");

    for (int lane = 0; lane < 8; lane++) begin
      // The port wait runs from the offer until the item leaves the lane's
      // register in the packer, because the lane can hand over nothing else
      // in that time.
      if (item_in_register[lane] && point_ready[lane]) begin
        if ($time - item_offer[lane] > port_wait_max && !reset_between(item_offer[lane], $time)) begin
          port_wait_max    = $time - item_offer[lane];
          port_wait_lane   = lane;
          port_wait_record = item_record[lane];
        end
        item_in_register[lane] = 1'b0;
      end

      // note when a taken record has left the lane's register in the packer
      if (record_in_register[lane] && point_ready[lane]) begin
        record_free_time[lane].push_back($time);
        record_in_register[lane] = 1'b0;
      end
      if (ready_again_pending[lane] && point_ready[lane]) begin
        ready_again_time[lane]    = $time;
        ready_again_pending[lane] = 1'b0;
      end

      if (point_valid[lane] && point_ready[lane]) begin
        if (first_release_accept < 0) begin
          first_release_accept = $time;
          if ($time - last_fill_release > release_to_accept_max)
            release_to_accept_max = $time - last_fill_release;
        end
        item_in_register[lane] = 1'b1;
        item_offer[lane]       = offer_time[lane];
        item_record[lane]      = point_record[lane];
        if (point_record[lane]) begin
          records_accepted++;
          record_accept_time[lane].push_back($time);
          record_offer_time[lane].push_back(offer_time[lane]);
          record_before[lane].push_back(lane_next[lane]);
          record_next[lane]++;
          record_in_register[lane] = 1'b1;
        end else begin
          points_accepted++;
          // plant 3 offers one point twice
          if (plant != 3 || points_accepted != 300) begin
            accept_time[lane].push_back($time);
            lane_next[lane]++;
          end
        end
        lane_wait[lane] = 0;
        point_valid[lane]  <= 1'b0;
        point_record[lane] <= 1'b0;
        if (traffic_on && (record_request[lane] > 0 ||
                           (!lane_quiet[lane] && (burst || $urandom_range(lane_period - 1) == 0))))
          offer(lane);
      end else if (point_valid[lane]) begin
        lane_wait[lane]++;
        if (lane_wait[lane] > lane_wait_max) lane_wait_max = lane_wait[lane];
      end else if (traffic_on && (record_request[lane] > 0 ||
                                  (!lane_quiet[lane] && (burst || in_reset || $urandom_range(lane_period - 1) == 0)))) begin
        offer(lane);
      end
    end
  end

  // responses
  typedef struct {
    int          tag;
    int          words;
    bit          raw;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    longint      first_time;
    longint      done_time;
    longint      commit_time;
  } response_t;

  response_t expected [$];
  longint    last_response_end = 0;
  longint    response_wait_max = 0;
  longint    current_frame_end = 0;
  response_t current;
  bit        sending = 1'b0;
  int        resp_word_index = 0;
  int        next_tag = 1;
  int        responses_received = 0;

  function automatic logic [31:0] response_word(input int tag, input int index);
    if (index == 0) return {8'hA5, 24'(tag)};
    return mix(32'(tag), 32'(index) + 32'h1000);
  endfunction

  int words_discarded = 0;

  always @(posedge core_clk) begin
    if (resp_valid && resp_ready && packer.response_assembly.discard) words_discarded++;
    foreach (expected[i])
      if (expected[i].commit_time < 0 && !resp_busy && $time > expected[i].done_time + 2 * core_half)
        expected[i].commit_time = $time;

    if (!core_rst_n) begin
      sending    <= 1'b0;
      resp_valid <= 1'b0;
    end else if (sending) begin
      if (resp_valid && resp_ready) begin
        if (resp_word_index == 0) current.first_time = $time;
        if (resp_last) begin
          current.done_time   = $time;
          current.commit_time = -1;
          expected.push_back(current);
          sending    <= 1'b0;
          resp_valid <= 1'b0;
        end else begin
          resp_word_index = resp_word_index + 1;
          resp_data <= response_word(current.tag, resp_word_index);
          resp_last <= (resp_word_index == current.words - 1);
        end
      end
    end else if (traffic_on && resp_period > 0 &&
                 (in_reset || responses_full || $urandom_range(resp_period - 1) == 0)) begin
      current.tag      = next_tag++;
      current.raw      = !responses_full && ($urandom_range(9) == 0);
      current.words    = current.raw ? 7 : responses_full ? MAX_WORDS : $urandom_range(resp_max_words, 1);
      if (!current.raw && next_tag == 4) current.words = MAX_WORDS;
      if (!current.raw && next_tag == 6) current.words = MAX_WORDS + 20;
      current.mac      = {16'h0200, $urandom()};
      current.ip       = $urandom();
      current.src_port = 16'h1F92;
      current.dst_port = 16'h4000 + 16'($urandom_range(4095));
      resp_word_index       = 0;
      sending       <= 1'b1;
      resp_valid    <= 1'b1;
      resp_data     <= response_word(current.tag, 0);
      resp_last     <= (current.words == 1);
      resp_raw      <= current.raw;
      resp_mac      <= current.mac;
      resp_ip       <= current.ip;
      resp_src_port <= current.src_port;
      resp_dst_port <= current.dst_port;
    end
  end

  // A response may be lost to a tx reset after its first word, or to a core
  // reset before it was committed.
  function automatic bit response_losable(input response_t r);
    foreach (reset_time[i]) begin
      if (reset_kind[i] == TX_RESET && reset_time[i] >= r.first_time) return 1'b1;
      if (reset_kind[i] == CORE_RESET && reset_time[i] >= r.first_time &&
          (r.commit_time < 0 || reset_time[i] <= r.commit_time)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // stale mask history
  longint     stale_time [$];
  logic [3:0] stale_value [$];

  initial begin
    stale_time.push_back(0);
    stale_value.push_back(4'd0);
  end

  function automatic bit stale_seen(input logic [3:0] value, input longint from, input longint to);
    for (int i = 0; i < stale_time.size(); i++) begin
      longint held_until = (i + 1 < stale_time.size()) ? stale_time[i + 1] : to;
      if (stale_value[i] == value && held_until >= from && stale_time[i] <= to) return 1'b1;
    end
    return 1'b0;
  endfunction

  // wire monitor
  byte unsigned frame [$];
  bit     in_frame = 1'b0;
  longint frame_begin = 0;
  int     idle_bytes = 1000;
  int     gap_min = 1000;
  int     gap_max = 0;
  int     frames = 0;
  int     frames_old_fields = 0;
  int     frames_new_fields = 0;
  int     fields_mixed = 0;
  int     field_changes = 0;
  int     cut_frames = 0;
  int     point_frames = 0;
  int     point_frames_counted = 0;
  int     points_counted = 0;
  int     flushed_counted = 0;
  int     points_received = 0;
  int     flushed_frames = 0;
  longint wire_byte_times = 0;
  longint latency_max = 0;
  longint flush_age_min = -1;
  int     last_sequence = -1;
  longint last_point_frame_end = 0;
  int     last_identification = -1;
  longint last_ip_frame_end = 0;
  int     last_lane_index [8];
  bit     seen [8][int];
  int     lane_floor [8];
  int     last_record_number [8];
  bit     records_seen [8][int];
  int     records_received = 0;
  int     records_counted = 0;
  int     record_frames = 0;
  int     record_only_frames = 0;
  longint record_latency_max = 0;
  longint first_traffic = 0;
  longint last_frame_end = 0;

  initial for (int lane = 0; lane < 8; lane++) begin
    last_lane_index[lane]    = -1;
    lane_floor[lane]         = 0;
    last_record_number[lane] = -1;
  end

  function automatic logic [31:0] crc32(input byte unsigned data [$], input int from, input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = from; i < from + count; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic int field16(input byte unsigned data [$], input int at);
    return (int'(data[at]) << 8) | int'(data[at + 1]);
  endfunction

  function automatic logic [31:0] field32(input byte unsigned data [$], input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] field48(input byte unsigned data [$], input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3], data[at + 4], data[at + 5]};
  endfunction

  function automatic logic [15:0] fold_sum(input longint sum);
    while (sum > 64'hFFFF) sum = (sum & 64'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  task automatic check_response(input byte unsigned f [$], input bit raw, input logic [47:0] dest_mac,
                                input logic [31:0] ip, input int src_port, input int dst_port,
                                input int at, input int bytes);
    int words;
    int tag;
    response_t r;
    bit found;
    if (bytes < 4 || bytes % 4 != 0) begin
      error($sformatf("response payload of %0d bytes", bytes));
      return;
    end
    words = bytes / 4;
    tag   = int'(field32(f, at) & 32'h00FF_FFFF);
    found = 1'b0;
    while (expected.size() > 0 && !found) begin
      r = expected.pop_front();
      if (r.tag == tag) found = 1'b1;
      else if (!response_losable(r)) error($sformatf("response %0d missing, got %0d", r.tag, tag));
    end
    if (!found) begin
      error($sformatf("unexpected response tag %0d", tag));
      return;
    end
    responses_received++;
    if (r.raw != raw || r.mac != dest_mac || (!raw && (r.ip != ip || r.src_port != 16'(src_port) ||
        r.dst_port != 16'(dst_port))))
      error($sformatf("response %0d has the wrong destination or type", tag));
    if (words != (r.words > MAX_WORDS ? MAX_WORDS : r.words))
      error($sformatf("response %0d has %0d words, expected %0d", tag, words, r.words));
    for (int k = 0; k < words; k++)
      if (field32(f, at + 4 * k) != response_word(tag, k))
        error($sformatf("response %0d word %0d differs", tag, k));

    // time at the head of its ring, from its last word or the end of the
    // response frame before it, to the start of its own frame
    if (!reset_between(r.first_time, current_frame_end)) begin
      longint ready = r.done_time > last_response_end ? r.done_time : last_response_end;
      if (frame_begin - ready > response_wait_max) response_wait_max = frame_begin - ready;
    end
    last_response_end = current_frame_end;
  endtask

  task automatic check_points(input byte unsigned f [$], input int at, input int bytes,
                              input longint frame_end);
    int          items;
    int          count;
    bit          has_record;
    int          record_lane;
    int          sequence_number;
    longint      oldest;
    longint      newest;
    logic [95:0] bits;
    point_t      p;
    int          lane;
    int          index;
    int          number;
    longint      accepted;
    items = (bytes - 8) / 12;
    if (bytes < 20 || (bytes - 8) % 12 != 0 || items > MAX_POINTS) begin
      error($sformatf("point datagram of %0d bytes", bytes));
      return;
    end
    has_record  = f[at + 7][7];
    record_lane = int'(f[at + 7][2:0]);
    count       = items - int'(has_record);
    point_frames++;
    if (has_record) record_frames++;
    if ($time > last_core_release + 400 * 1000) begin
      point_frames_counted++;
      points_counted += count;
      if (!has_record && count < MAX_POINTS) flushed_counted++;
      if (has_record) records_counted++;
    end
    sequence_number = int'(field32(f, at));
    if (last_sequence >= 0 && sequence_number != last_sequence + 1 &&
        !reset_between(last_point_frame_end - longint'(flush_setting + 150) * US, frame_end))
      error($sformatf("sequence %0d follows %0d", sequence_number, last_sequence));
    last_sequence        = sequence_number;
    last_point_frame_end = frame_end;

    // header: points only in the count, byte 7 marks a record and its lane
    if (field16(f, at + 4) != count)
      error($sformatf("point count %0d in a datagram of %0d items%s", field16(f, at + 4), items,
                      has_record ? " ending with a record" : ""));
    if (f[at + 6] > 15) error("reserved header bits set");
    if (f[at + 7][6:3] != 0 || (!has_record && f[at + 7] != 0))
      error($sformatf("header byte 7 is %02x", f[at + 7]));
    if (has_record && count == 0) begin
      record_only_frames++;
      if (f.size() != 66) error($sformatf("record-only datagram in a frame of %0d bytes", f.size()));
    end

    oldest = frame_end;
    newest = 0;
    for (int k = 0; k < count; k++) begin
      for (int b = 0; b < 12; b++) bits = {bits[87:0], f[at + 8 + 12 * k + b]};
      p     = point_t'(bits);
      lane  = int'(p.stamp[31:29]);
      index = int'(p.stamp[28:0]);
      if (p != make_point(lane, index)) begin
        error($sformatf("point %0d of lane %0d is corrupt", index, lane));
        continue;
      end
      if (seen[lane].exists(index)) error($sformatf("point %0d of lane %0d sent twice", index, lane));
      if (index <= last_lane_index[lane])
        error($sformatf("lane %0d point %0d after %0d", lane, index, last_lane_index[lane]));
      if (index < lane_floor[lane])
        error($sformatf("lane %0d point %0d after a record that followed %0d points", lane, index,
                        lane_floor[lane]));
      if (index >= accept_time[lane].size()) begin
        error($sformatf("lane %0d point %0d was never accepted", lane, index));
        continue;
      end
      seen[lane][index]     = 1'b1;
      last_lane_index[lane] = index;
      accepted              = accept_time[lane][index];
      if (accepted < oldest) oldest = accepted;
      if (accepted > newest) newest = accepted;
      if (frame_end - accepted > latency_max && !reset_between(accepted, frame_end))
        latency_max = frame_end - accepted;
      points_received++;
    end

    // the record: last item, its lane in byte 7, in its lane's order
    if (has_record) begin
      for (int b = 0; b < 12; b++) bits = {bits[87:0], f[at + 8 + 12 * count + b]};
      lane   = int'(bits[95:93]);
      number = int'(bits[92:72]);
      if (lane != record_lane) begin
        error($sformatf("last item of a datagram marked for a record of lane %0d is %h", record_lane, bits));
      end else if (number >= record_accept_time[lane].size() ||
                   bits != make_record(lane, number, record_before[lane][number])) begin
        error($sformatf("last item of a datagram marked for a record of lane %0d is %h, not a record taken",
                        record_lane, bits));
      end else begin
        if (records_seen[lane].exists(number)) error($sformatf("record %0d of lane %0d sent twice", number, lane));
        if (number <= last_record_number[lane])
          error($sformatf("lane %0d record %0d after record %0d", lane, number, last_record_number[lane]));
        if (last_lane_index[lane] >= record_before[lane][number])
          error($sformatf("lane %0d record %0d, which followed %0d points, sent after point %0d", lane,
                          number, record_before[lane][number], last_lane_index[lane]));
        records_seen[lane][number] = 1'b1;
        last_record_number[lane]   = number;
        lane_floor[lane]           = record_before[lane][number];
        records_received++;
        accepted = record_accept_time[lane][number];
        if (accepted < oldest) oldest = accepted;
        if (!reset_between(record_offer_time[lane][number], frame_end)) begin
          longint latency = frame_end - record_offer_time[lane][number];
          if (latency > record_latency_max) record_latency_max = latency;
          if (latency > record_latency_bound)
            error($sformatf("record %0d of lane %0d on the wire %0.1f us after its offer, above the bound of %0.1f us",
                            number, lane, real'(latency) / 1.0e6, real'(record_latency_bound) / 1.0e6));
          if (number < record_free_time[lane].size() && newest > record_free_time[lane][number])
            error($sformatf("datagram closed by record %0d of lane %0d holds a point taken %0d ns after the record left its register",
                            number, lane, (newest - record_free_time[lane][number]) / 1000));
        end
      end
    end

    if (!stale_seen(4'(f[at + 6]), oldest, frame_end)) error("stale mask never held");
    if (!has_record && count < MAX_POINTS && !reset_between(oldest, frame_end)) begin
      flushed_frames++;
      if (flush_age_min < 0 || frame_end - oldest < flush_age_min) flush_age_min = frame_end - oldest;
      if (frame_end - oldest < longint'(flush_setting - 1) * US)
        error($sformatf("datagram of %0d points flushed %0d ns after its oldest point", count,
                        (frame_end - oldest) / 1000));
    end
  endtask

  task automatic process_frame(input longint frame_end);
    byte unsigned f [$];
    int           length;
    int           type_field;
    int           total_length;
    int           udp_length;
    longint       sum;
    logic [47:0]  dst_mac;
    fields_t      built_from;
    bit           to_host;
    logic [31:0]  src_ip;
    logic [31:0]  dst_ip;
    int           src_port;
    int           dst_port;
    int           identification;
    bit           cut;

    frames++;
    current_frame_end = frame_end;
    cut = tx_reset_between(frame_begin, frame_end);
    wire_byte_times += frame.size() + 12;

    // planted faults for the checks themselves
    if (plant == 1 && frames == 5) frame[40] = frame[40] ^ 8'h10;
    if (plant == 4 && frames == 5) return;

    foreach (polite_from[i])
      if (polite_from[i] < frame_end && (i >= polite_to.size() || polite_to[i] >= frame_begin))
        error("a polite tx reset overlapped a frame on the wire");

    if (frame.size() < 8 + 64) begin
      if (cut) cut_frames++;
      else error($sformatf("runt frame of %0d bytes", frame.size()));
      return;
    end
    for (int i = 0; i < 7; i++) if (frame[i] != 8'h55) error("bad preamble");
    if (frame[7] != 8'hD5) error("bad start of frame delimiter");
    f = frame[8:$];
    length = f.size();

    if (plant == 2 && frames > 3 && length > 200) begin
      // swap two points of one lane and repair the FCS
      for (int a = 0; a < (length - 54) / 12 - 1; a++) begin
        int x = 42 + 8 + 12 * a;
        bit done = 1'b0;
        for (int b = a + 1; b < (length - 54) / 12 && !done; b++) begin
          int y = 42 + 8 + 12 * b;
          if ((f[x + 8] >> 5) == (f[y + 8] >> 5)) begin
            for (int k = 0; k < 12; k++) begin
              byte unsigned t = f[x + k];
              f[x + k] = f[y + k];
              f[y + k] = t;
            end
            done = 1'b1;
          end
        end
        if (done) break;
      end
      {f[length - 1], f[length - 2], f[length - 3], f[length - 4]} = crc32(f, 0, length - 4);
      plant = 0;
    end

    if (crc32(f, 0, length - 4) != {f[length - 1], f[length - 2], f[length - 3], f[length - 4]}) begin
      if (cut) cut_frames++;
      else error($sformatf("FCS error in frame %0d", frames));
      return;
    end
    if (cut) begin
      error("a frame cut by a tx reset ended with a good FCS");
      return;
    end

    dst_mac    = field48(f, 0);
    type_field = field16(f, 12);
    built_from = (fields_change && field48(f, 6) == FIELDS_NEW.mac_local) ? FIELDS_NEW : FIELDS_OLD;
    if (field48(f, 6) != built_from.mac_local) begin
      error("wrong source MAC");
      if (fields_change) fields_mixed++;
    end

    if (type_field == 16'h0806) begin
      if (length != 64) error("ARP frame not padded to 60 bytes");
      for (int i = 14 + 28; i < 60; i++) if (f[i] != 0) error("nonzero padding");
      check_response(f, 1'b1, dst_mac, '0, 0, 0, 14, 28);
      return;
    end
    if (type_field != 16'h0800) begin
      error($sformatf("ethertype %04x", type_field));
      return;
    end

    // IPv4 header
    total_length = field16(f, 16);
    identification = field16(f, 18);
    if (f[14] != 8'h45 || f[15] != 0) error("bad version, IHL or TOS");
    if (field16(f, 20) != 16'h4000) error("flags are not DF");
    if (f[22] != 64 || f[23] != 17) error("bad TTL or protocol");
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += field16(f, 14 + i);
    if (fold_sum(sum) != 16'hFFFF) error($sformatf("IPv4 header checksum error in frame %0d", frames));
    if (total_length + 14 + 4 != length && !(total_length + 14 < 60 && length == 64))
      error($sformatf("IPv4 total length %0d in a frame of %0d bytes", total_length, length));
    for (int i = 14 + total_length; i < length - 4; i++) if (f[i] != 0) error("nonzero padding");
    if (last_identification < 0 || tx_reset_between(last_ip_frame_end, frame_begin)) begin
      if (identification != 0) error("identification did not start from zero after a tx reset");
    end else if (identification != ((last_identification + 1) & 16'hFFFF)) begin
      error($sformatf("identification %0d follows %0d", identification, last_identification));
    end
    last_identification = identification;
    last_ip_frame_end   = frame_end;
    src_ip = field32(f, 26);
    dst_ip = field32(f, 30);
    if (src_ip != built_from.ip_local) begin
      error("wrong source IP");
      if (fields_change) fields_mixed++;
    end

    // UDP header and checksum over the pseudo-header
    src_port   = field16(f, 34);
    dst_port   = field16(f, 36);
    udp_length = field16(f, 38);
    if (udp_length != total_length - 20) error("UDP length does not match");
    if (field16(f, 40) == 0) error("UDP checksum not computed");
    sum = longint'(src_ip[31:16]) + src_ip[15:0] + dst_ip[31:16] + dst_ip[15:0] + 17 + udp_length;
    for (int i = 0; i < udp_length; i += 2)
      sum += (i + 1 < udp_length) ? field16(f, 34 + i) : (int'(f[34 + i]) << 8);
    if (fold_sum(sum) != 16'hFFFF) error($sformatf("UDP checksum error in frame %0d", frames));

    // A point frame carries every field of one register set. Any host field
    // of either set marks a point frame, since responses carry their own.
    to_host = dst_mac == built_from.mac_host && dst_ip == built_from.ip_host &&
              src_port == built_from.udp_ports[31:16] && dst_port == built_from.udp_ports[15:0];
    if (fields_change) begin
      if (!to_host && (dst_mac == FIELDS_OLD.mac_host || dst_mac == FIELDS_NEW.mac_host ||
                       dst_ip == FIELDS_OLD.ip_host || dst_ip == FIELDS_NEW.ip_host ||
                       src_port != 16'h1F92)) begin
        error($sformatf("frame %0d header %012x %08x %04x%04x to %012x %08x is neither the old nor the new register set",
                        frames, field48(f, 6), src_ip, 16'(src_port), 16'(dst_port), dst_mac, dst_ip));
        fields_mixed++;
        return;
      end
      if (built_from == FIELDS_NEW) frames_new_fields++;
      else frames_old_fields++;
    end

    if (to_host)
      check_points(f, 42, udp_length - 8, frame_end);
    else
      check_response(f, 1'b0, dst_mac, dst_ip, src_port, dst_port, 42, udp_length - 8);
  endtask

  // The checksums are summed while the frame starts, and must be stored
  // before a header word that carries one is fetched.
  always @(posedge tx_clk) begin
    if (udp.fetch && !udp.fetch_in_payload && (udp.header_select[6] || udp.header_select[10]) &&
        (udp.sum_stage != '0 || udp.sum_add || udp.sum_fold || udp.sum_store))
      error("a checksum word was fetched before its sum was stored");
  end

  // check the registered flags against the states that they stand for
  always @(posedge tx_clk) begin
    if (tx_rst_n && !$onehot(mac.state)) error($sformatf("MAC state %b is not one-hot", mac.state));
    if (udp.fetch != (byte_ready && udp.state == udp.DATA && udp.position[1:0] == 2'd3))
      error("a word fetch differs from the byte position");
  end

  // Slot order at tx. Each take is judged by the kind of the frame before
  // it, read from the wire, and by the rings that held a slot for the last
  // three cycles, so a choice made from a registered copy of the flags is
  // judged fairly.
  typedef enum int { KIND_UNKNOWN, KIND_POINT, KIND_RECORD, KIND_RESPONSE } frame_kind_e;
  frame_kind_e wire_kind = KIND_UNKNOWN;
  bit          wire_framed = 1'b0;
  int          frame_ring = -1;
  int          next_frame_ring = -1;
  logic [1:0]  available_before [2] = '{2'b00, 2'b00};
  bit          take_waiting = 1'b0;
  int          take_ring;
  logic [1:0]  take_stable;
  int          takes_after [3];
  int          record_turns = 0;

  task automatic judge_take(input frame_kind_e kind, input int ring, input logic [1:0] stable);
    case (kind)
      KIND_RECORD: if (stable[0]) begin
        takes_after[1]++;
        if (stable[1]) record_turns++;
        if (ring != 0) error("tx gave the response ring its turn after a record frame while the point ring held a slot");
      end
      KIND_POINT: if (stable[1]) begin
        takes_after[0]++;
        if (ring != 1) error("tx took the point ring again after a point frame without a record while the response ring held a slot");
      end
      KIND_RESPONSE: if (stable[0]) begin
        takes_after[2]++;
        if (ring != 0) error("tx took the response ring again while the point ring held a slot");
      end
      default: ;
    endcase
  endtask

  function automatic bit to_host_set(input byte unsigned f [$], input fields_t set);
    return field48(f, 8) == set.mac_host && field32(f, 38) == set.ip_host && field32(f, 42) == set.udp_ports;
  endfunction

  // decide the kind of the frame on the wire once its deciding byte is in
  task automatic classify_frame();
    frame_kind_e kind;
    if (wire_kind != KIND_UNKNOWN) return;
    if (frame.size() == 22 && {frame[20], frame[21]} == 16'h0806) kind = KIND_RESPONSE;
    else if (frame.size() == 58)
      kind = (to_host_set(frame, FIELDS_OLD) || (fields_change && to_host_set(frame, FIELDS_NEW)))
             ? (frame[57][7] ? KIND_RECORD : KIND_POINT) : KIND_RESPONSE;
    else return;
    wire_kind = kind;
    if (frame_ring >= 0 && (kind == KIND_RESPONSE) != (frame_ring == 1))
      error($sformatf("a frame from ring %0d on the wire is not of that ring", frame_ring));
    if (take_waiting) begin
      judge_take(kind, take_ring, take_stable);
      take_waiting = 1'b0;
    end
  endtask

  always @(posedge tx_clk) begin
    if (gmii_tx_er) error("gmii_tx_er asserted");
    if (gmii_tx_en) begin
      if (!in_frame) begin
        frame_begin     = $time;
        wire_kind       = KIND_UNKNOWN;
        wire_framed     = tx_rst_n;
        frame_ring      = next_frame_ring;
        next_frame_ring = -1;
        if (idle_bytes < 12) error($sformatf("inter-frame gap of %0d bytes", idle_bytes));
        if (frames > 0 && idle_bytes < gap_min) gap_min = idle_bytes;
        if (frames > 0 && burst && traffic_on && idle_bytes > gap_max) gap_max = idle_bytes;
      end
      in_frame = 1'b1;
      frame.push_back(gmii_txd);
      classify_frame();
    end else begin
      if (in_frame) begin
        process_frame($time);
        last_frame_end = $time;
        frame.delete();
        idle_bytes = 0;
      end
      in_frame = 1'b0;
      idle_bytes++;
    end

    if (!tx_rst_n) begin
      wire_framed     = 1'b0;
      take_waiting    = 1'b0;
      next_frame_ring = -1;
    end else if (slot_take != '0) begin
      int         ring;
      logic [1:0] stable;
      ring   = slot_take[1] ? 1 : 0;
      stable = slot_available & available_before[0] & available_before[1];
      if (!$onehot(slot_take)) error("tx took a slot of both rings at once");
      if (!slot_available[ring]) error($sformatf("tx took a slot of ring %0d, which held none", ring));
      if (take_waiting) error("tx took two slots with no frame between them");
      if (wire_framed && wire_kind != KIND_UNKNOWN) judge_take(wire_kind, ring, stable);
      else if (wire_framed) begin
        take_waiting = 1'b1;
        take_ring    = ring;
        take_stable  = stable;
      end
      next_frame_ring = ring;
    end
    available_before[1] = available_before[0];
    available_before[0] = tx_rst_n ? slot_available : 2'b00;
  end

  // reset pulses at random times, asynchronous to both clocks
  // A polite tx reset holds off new frames and waits for the wire to be
  // idle, as a commanded reset does, so it must never cut a frame.
  longint polite_from [$];
  longint polite_to [$];

  // A record put on a quiet lane's port during a tx reset must wait there
  // and be taken in the first cycle in which the port is ready again.
  int     waited_records = 0;
  longint waited_delay_max = 0;
  int     kept_lane [$];
  int     kept_number [$];
  int     kept_reset [$];

  task automatic wait_through_reset(input int lane, input int number, input longint released);
    int waited = 0;
    while (record_accept_time[lane].size() <= number && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (record_accept_time[lane].size() <= number) begin
      error($sformatf("record %0d of lane %0d still waits 200 cycles after a tx reset", number, lane));
    end else if (ready_again_pending[lane] || record_accept_time[lane][number] != ready_again_time[lane]) begin
      error($sformatf("record %0d of lane %0d was not taken in the first ready cycle after a tx reset",
                      number, lane));
    end else begin
      waited_records++;
      if (record_accept_time[lane][number] - released > waited_delay_max)
        waited_delay_max = record_accept_time[lane][number] - released;
      $display("tb_packer: record %0d of lane %0d waited through the tx reset, taken %0d ns after tx left reset",
               number, lane, (record_accept_time[lane][number] - released) / 1000);
    end
  endtask

  task automatic pulse_reset(input reset_kind_e kind, input bit polite, input int waiting_lane);
    longint width = longint'($urandom_range(2000, 20)) * 1000 + longint'($urandom_range(999));
    int     number = -1;
    if (waiting_lane >= 0 && point_valid[waiting_lane]) begin
      $display("tb_packer: lane %0d still holds an item, so no record waits through this tx reset", waiting_lane);
      waiting_lane = -1;
    end
    if (waiting_lane >= 0 && width < 200000) width += 200000;

    // note the records still in the packer's registers, which a tx reset keeps
    if (kind == TX_RESET && record_period > 0) begin
      #1;
      for (int lane = 0; lane < 8; lane++)
        if (record_in_register[lane] && !point_ready[lane] && core_rst_n) begin
          kept_lane.push_back(lane);
          kept_number.push_back(record_next[lane] - 1);
          kept_reset.push_back(reset_time.size());
        end
    end
    if (polite) begin
      @(posedge tx_clk);
      tx_hold <= 1'b1;
      @(posedge tx_clk);
      while (tx_active) @(posedge tx_clk);
      @(posedge tx_clk);
      polite_from.push_back($time);
    end
    reset_time.push_back($time);
    reset_kind.push_back(kind);
    if (kind == CORE_RESET) core_arst_n = 1'b0;
    else tx_arst_n = 1'b0;
    if (waiting_lane >= 0) begin
      number = record_next[waiting_lane];
      fork
        begin
          repeat (2) @(posedge core_clk);
          record_request[waiting_lane] = 1;
        end
      join_none
    end
    #(width);
    if (kind == CORE_RESET) begin
      core_arst_n = 1'b1;
      @(posedge core_rst_n);
      last_core_release    = $time;
      point_frames_counted = 0;
      points_counted       = 0;
      flushed_counted      = 0;
      records_counted      = 0;
    end else begin
      tx_arst_n = 1'b1;
      @(posedge tx_rst_n);
      last_tx_release = $time;
      if (waiting_lane >= 0) ready_again_pending[waiting_lane] = 1'b1;
      if (polite) begin
        polite_to.push_back($time);
        tx_hold <= 1'b0;
      end
    end
    reset_time.push_back($time);
    reset_kind.push_back(kind);
    if (kind == CORE_RESET) $display("tb_packer: core reset of %0d ns released at %0t ps", width / 1000, $time);
    else $display("tb_packer: tx reset of %0d ns%s released at %0t ps", width / 1000,
                  polite ? " after the wire went idle," : "", $time);
    if (waiting_lane >= 0) wait_through_reset(waiting_lane, number, last_tx_release);
  endtask

  // Aim a reset at a case that random timing rarely hits: a frame on the
  // wire, a response in mid-transfer, a datagram between close and commit,
  // a record just taken, or a record frame on the wire.
  int targets_hit [2][5];

  task automatic wait_for_target(input reset_kind_e kind, input int target);
    int waited = 0;
    int records_before = records_accepted;
    while (waited < 200000) begin
      @(posedge core_clk);
      waited++;
      case (target)
        0: if (gmii_tx_en) break;
        1: if (sending && resp_word_index > 1) break;
        2: if (kind == CORE_RESET ? packer.point_assembly.state == 3'd4 :
               (packer.response_assembly.state == 3'd1 && gmii_tx_en)) break;
        3: begin
          #1;
          if (kind == CORE_RESET && records_accepted != records_before) break;
          if (kind == TX_RESET && (record_in_register & ~point_ready) != '0) break;
        end
        default: if (gmii_tx_en && wire_kind == KIND_RECORD) break;
      endcase
    end
    if (waited < 200000) targets_hit[kind][target]++;
    else $display("tb_packer: reset target %0d not reached, reset at a random time", target);

    // land a core reset while the record is in its register, being written or closing
    if (target == 3 && kind == CORE_RESET) repeat ($urandom_range(6)) @(posedge core_clk);
  endtask

  task automatic check_end();
    string item_name = "point";
    int lost = 0;
    int lost_records = 0;
    int lost_responses = 0;
    ending = 1'b1;
    for (int lane = 0; lane < 8; lane++)
      for (int index = 0; index < accept_time[lane].size(); index++)
        if (!seen[lane].exists(index)) begin
          if (point_losable(accept_time[lane][index])) lost++;
          else error($sformatf("lane %0d point %0d accepted but never sent", lane, index));
        end
    for (int lane = 0; lane < 8; lane++)
      for (int number = 0; number < record_accept_time[lane].size(); number++)
        if (!records_seen[lane].exists(number)) begin
          if (point_losable(record_accept_time[lane][number])) lost_records++;
          else error($sformatf("lane %0d record %0d accepted but never sent", lane, number));
        end
    foreach (kept_lane[i]) begin
      longint accepted = record_accept_time[kept_lane[i]][kept_number[i]];
      bit     other = 1'b0;
      foreach (reset_time[k])
        if (k != kept_reset[i] && k != kept_reset[i] + 1 && reset_time[k] >= accepted &&
            reset_time[k] - accepted <= longint'(flush_setting + 150) * US)
          other = 1'b1;
      if (!records_seen[kept_lane[i]].exists(kept_number[i]) && !other)
        error($sformatf("record %0d of lane %0d, in its register at a tx reset, was never sent",
                        kept_number[i], kept_lane[i]));
    end
    foreach (expected[i]) begin
      if (response_losable(expected[i])) lost_responses++;
      else error($sformatf("response %0d never sent", expected[i].tag));
    end
    if (core_resets == 0 && tx_resets == 0) begin
      if (datagrams_sent != 32'(point_frames_counted) || points_sent != 32'(points_counted) ||
          datagrams_flushed != 32'(flushed_counted) || records_sent != 32'(records_counted))
        error($sformatf("counters 0x0600 to 0x0603 %0d %0d %0d %0d, wire %0d %0d %0d %0d", datagrams_sent,
                        points_sent, datagrams_flushed, records_sent, point_frames_counted, points_counted,
                        flushed_counted, records_counted));
      else
        $display("tb_packer: counters 0x0600 to 0x0603 %0d %0d %0d %0d equal the wire's", datagrams_sent,
                 points_sent, datagrams_flushed, records_sent);
    end else begin
      $display("tb_packer: counters 0x0600 to 0x0603 after the last core reset %0d %0d %0d %0d, wire %0d %0d %0d %0d",
               datagrams_sent, points_sent, datagrams_flushed, records_sent, point_frames_counted,
               points_counted, flushed_counted, records_counted);
      if (int'(records_sent) > records_counted + 1 || int'(records_sent) + 1 + tx_resets < records_counted)
        error("record counter off by more than the reset boundary allows");
      if (int'(datagrams_sent) > point_frames_counted + 1 ||
          int'(datagrams_sent) + 1 + tx_resets < point_frames_counted)
        error("datagram counter off by more than the reset boundary allows");
    end
    $display("tb_packer: %0d points accepted, %0d received, %0d lost to resets", points_accepted,
             points_received, lost);
    $display("tb_packer: %0d frames, %0d point datagrams (%0d flushed), %0d responses, %0d lost to resets, %0d cut by tx resets",
             frames, point_frames, flushed_frames, responses_received, lost_responses, cut_frames);
    if (last_frame_end > first_traffic)
      $display("tb_packer: wire load %0.1f %%, %0.3f M points/s over the traffic time",
               100.0 * real'(wire_byte_times) * real'(2 * tx_half) / real'(last_frame_end - first_traffic),
               real'(points_received) * 1.0e6 / real'(last_frame_end - first_traffic));
    if (core_resets + tx_resets > 0)
      $display("tb_packer: resets aimed at a frame, a response, a close: core %0d %0d %0d, tx %0d %0d %0d",
               targets_hit[0][0], targets_hit[0][1], targets_hit[0][2], targets_hit[1][0],
               targets_hit[1][1], targets_hit[1][2]);
    $display("tb_packer: response words dropped after a cut %0d", words_discarded);
    $display("tb_packer: inter-frame gap min %0d bytes, max %0d in bursts; lane wait max %0d cycles",
             gap_min, gap_max, lane_wait_max);
    $display("tb_packer: latency max %0d ns, youngest flush %0d ns, first accept after a release %0d ns",
             latency_max / 1000, flush_age_min / 1000, release_to_accept_max / 1000);

    // records
    if (records_accepted > 0 || record_frames > 0) begin
      $display("tb_packer: records %0d accepted, %0d received, %0d lost to resets, %0d alone in a datagram, latency from the port max %0d ns",
               records_accepted, records_received, lost_records, record_only_frames, record_latency_max / 1000);
      $display("tb_packer: slot order judged after %0d point, %0d record and %0d response frames, point ring taken after %0d record frames with a response waiting",
               takes_after[0], takes_after[1], takes_after[2], record_turns);
      if (core_resets + tx_resets > 0)
        $display("tb_packer: record resets aimed at a record just taken: core %0d, tx %0d; at a record frame on the wire: tx %0d; records that waited through a tx reset %0d, taken at most %0d ns after tx left reset; records in a register at a tx reset %0d",
                 targets_hit[0][3], targets_hit[1][3], targets_hit[1][4], waited_records, waited_delay_max / 1000,
                 kept_lane.size());
    end
    if (port_wait_record) item_name = "record";
    $display("tb_packer: waits max, a %s at its lane port %0.1f us (lane %0d), a response at the head of its ring %0.1f us",
             item_name, real'(port_wait_max) / 1.0e6, port_wait_lane, real'(response_wait_max) / 1.0e6);

    // the cases that each records scenario is there to reach
    if (record_period > 0 && record_frames == 0) error("no record reached the wire");
    if (scenario == "records" && record_only_frames == 0) error("no record opened a datagram alone");
    if (scenario == "records_ring" && record_turns == 0)
      error("no record frame was followed by a take while both rings held a slot");
    if (scenario == "records_reset" && (targets_hit[0][3] == 0 || targets_hit[1][3] == 0 ||
                                        targets_hit[1][4] == 0 || waited_records == 0))
      error("a reset case of the records was not reached");
    if (pair_episodes > 0 && record_frames < 10 * pair_episodes)
      error($sformatf("%0d record frames for %0d episodes of ten records", record_frames, pair_episodes));
    if ((record_period > 0 || pair_episodes > 0) && flush_setting >= 2) begin
      if (port_wait_max > port_wait_bound)
        error($sformatf("a lane port waited %0.1f us, above the bound of %0.1f us", real'(port_wait_max) / 1.0e6,
                        real'(port_wait_bound) / 1.0e6));
      if (pair_episodes > 0 && port_wait_max > port_wait_ten_closes)
        error($sformatf("a lane port waited %0.1f us, above the bound of %0.1f us for ten closes",
                        real'(port_wait_max) / 1.0e6, real'(port_wait_ten_closes) / 1.0e6));
      if (pair_episodes > 0 && response_wait_max > response_wait_bound)
        error($sformatf("a response waited %0.1f us, above the bound of %0.1f us", real'(response_wait_max) / 1.0e6,
                        real'(response_wait_bound) / 1.0e6));
    end
  endtask

  // Change the register fields near the end of every frame, old to new or
  // back, with the mixed value at the synchronizer's input for exactly one
  // tx cycle. The change moves one tx cycle later at each frame, from eight
  // bytes before the last, so it meets the next slot take and every read of
  // the fields in the first 80 cycles of the frame that the take starts.
  initial begin
    int offset = 0;
    wait (traffic_on);
    while (fields_change && traffic_on) begin
      do @(posedge tx_clk); while (!(udp.state == udp.DATA && udp.position == udp.before_last - 11'd8));
      repeat (offset) @(posedge tx_clk);
      @(negedge tx_clk);
      fields = FIELDS_MIXED;
      @(negedge tx_clk);
      fields = (field_changes % 2 == 0) ? FIELDS_NEW : FIELDS_OLD;
      field_changes++;
      offset = (offset + 1) % 96;
    end
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    void'($urandom(seed));
    run_time       = 2000 * US;
    flush_setting  = 20;
    lane_period    = 100;
    resp_period    = 2000;
    resp_max_words = 40;
    core_resets    = 0;
    tx_resets      = 0;
    burst          = 1'b0;
    stale_changes  = 1'b1;
    record_period  = 0;
    responses_full = 1'b0;
    pair_episodes  = 0;
    fields_change  = 1'b0;
    // Bounds with records for FLUSH_US of 2 or more, the response wait for
    // one head lost right after its ROTATION token at B = 1,800
    port_wait_bound     = 119000 * 1000;
    port_wait_ten_closes = 116000 * 1000;
    response_wait_bound = 135300 * 1000;

    // A record closes its datagram at once, so from its lane port to the end
    // of its frame it takes the port wait, the frames ahead in the rings and
    // its own frame, whatever FLUSH_US is.
    record_latency_bound = (119000 + 86100 + 12300) * 1000;
    case (scenario)
      "basic": ;
      "rate": begin
        // 4.608 M points/s over eight lanes, one point per 86.8 core cycles each
        run_time      = 4000 * US;
        flush_setting = 250;
        lane_period   = 87;
        resp_period   = 20000;
      end
      "burst": begin
        run_time      = 1000 * US;
        flush_setting = 250;
        burst         = 1'b1;
        resp_period   = 5000;
      end
      "slow": begin
        run_time      = 3000 * US;
        flush_setting = 50;
        lane_period   = 20000;
        resp_period   = 20000;
      end
      "immediate": begin
        run_time      = 1000 * US;
        flush_setting = 0;
        lane_period   = 400;
      end
      "core_reset": begin
        run_time    = 3000 * US;
        core_resets = 6;
      end
      "tx_reset": begin
        run_time  = 3000 * US;
        tx_resets = 6;
      end
      "both": begin
        run_time    = 3000 * US;
        core_resets = 4;
        tx_resets   = 4;
        core_half   = 10003;
      end
      "records": begin
        // sparse from the middle on, so records also open datagrams alone
        run_time      = 4000 * US;
        record_period = 40;
      end
      "records_ring": begin
        run_time       = 3000 * US;
        flush_setting  = 250;
        lane_period    = 87;
        record_period  = 60;
        responses_full = 1'b1;
      end
      "records_pair": begin
        run_time       = 2000 * US;
        flush_setting  = 250;
        burst          = 1'b1;
        responses_full = 1'b1;
        pair_episodes  = 6;
      end
      "records_reset": begin
        run_time      = 3000 * US;
        record_period = 15;
        core_resets   = 4;
        tx_resets     = 4;
      end
      "fields": begin
        // bursts keep a slot waiting at most frame ends, so most takes
        // follow a last byte, where the field change can meet them
        run_time      = 2000 * US;
        flush_setting = 250;
        burst         = 1'b1;
        resp_period   = 5000;
        fields_change = 1'b1;
      end
      default: begin
        $display("tb_packer: FAIL: unknown scenario %s", scenario);
        $finish;
      end
    endcase
    flush_us = 16'(flush_setting);
    $display("tb_packer: scenario %s, seed %0d, plant %0d, flush %0d us, %0d us of traffic",
             scenario, seed, plant, flush_setting, run_time / US);
    if (record_period > 0) $display("tb_packer: one item in %0d is a count record", record_period);

    #(200000);
    core_arst_n = 1'b1;
    tx_arst_n   = 1'b1;
    @(posedge core_rst_n);
    last_core_release = $time;
    repeat (5) @(posedge core_clk);
    traffic_on    = 1'b1;
    first_traffic = $time;

    fork
      begin
        longint step;
        step = run_time / 10;
        for (int i = 1; i <= 10; i++) begin
          #(step);
          $display("tb_packer: %0t ns, %0d points and %0d records accepted, %0d frames, %0d errors",
                   $time / 1000, points_accepted, records_accepted, frames, errors);
          if (scenario == "records" && i == 5) begin
            lane_period   = 20000;
            record_period = 3;
            $display("tb_packer: sparse points from now on, one item in 3 a record");
          end
          if (stale_changes && i % 3 == 0) begin
            @(posedge core_clk);
            head_stale <= 4'($urandom());
            @(posedge core_clk);
            stale_time.push_back($time);
            stale_value.push_back(head_stale);
          end
        end
      end
      begin
        for (int i = 0; i < core_resets + tx_resets; i++) begin
          reset_kind_e kind;
          int          target;
          int          waiting_lane;
          kind = ((i % 2 == 0 && core_resets > 0) || tx_resets == 0) ? CORE_RESET : TX_RESET;
          #(run_time / longint'(core_resets + tx_resets + 1) + longint'($urandom_range(40000000)));
          target       = i / 2 % 3;
          waiting_lane = -1;
          if (record_period > 0) begin
            target = kind == CORE_RESET || i / 2 % 2 == 1 ? 3 : 4;
            if (kind == TX_RESET) begin
              waiting_lane             = 5;
              lane_quiet[waiting_lane] = 1'b1;
            end
          end
          wait_for_target(kind, target);
          pulse_reset(kind, kind == TX_RESET && record_period == 0 && i / 2 % 3 == 1, waiting_lane);
          if (waiting_lane >= 0) lane_quiet[waiting_lane] = 1'b0;
        end
      end
      begin
        // Ten closes in one wait: a ROTATION and a LOST record on both lanes
        // of one head and one record on each other lane. Even episodes offer them at once
        // while the point ring is full, for the longest port wait. Odd ones
        // space the eight lanes' closes about a datagram apart, so that
        // nearly full record frames follow each other, for the longest
        // response wait.
        for (int episode = 0; episode < pair_episodes; episode++) begin
          automatic int held = 0;
          automatic int head = episode / 2 % 4;
          #(run_time / longint'(pair_episodes + 1));
          while (held < 20) begin
            @(posedge core_clk);
            held = point_ready == '0 ? held + 1 : 0;
          end
          if (episode % 2 == 0) begin
            for (int lane = 0; lane < 8; lane++) record_request[lane] = lane / 2 == head ? 2 : 1;
            $display("tb_packer: %0t ns, point ring full, ten records offered at once, two on each lane of head %0d",
                     $time / 1000, head);
          end else begin
            automatic int step = 2;
            for (int lane = 0; lane < 8; lane++) begin
              automatic int event_index = lane / 2 == head ? lane % 2 : step;
              if (lane / 2 != head) step++;
              repeat (lane / 2 == head ? 2 : 1) record_after[lane].push_back(lane_next[lane] + 15 * (event_index + 1));
            end
            $display("tb_packer: %0t ns, ten records offered a datagram apart, two on each lane of head %0d",
                     $time / 1000, head);
          end
        end
      end
    join

    traffic_on = 1'b0;
    wait (point_valid == '0 && !sending);
    #(longint'(flush_setting + 300) * US);
    check_end();
    if (fields_change) begin
      $display("tb_packer: fields changed %0d times, %0d frames built from the old set, %0d from the new, %0d from neither",
               field_changes, frames_old_fields, frames_new_fields, fields_mixed);
      if (frames_old_fields == 0 || frames_new_fields == 0) error("the field changes did not reach both sets");
    end
    if (errors == 0) $display("tb_packer: PASS");
    else $display("tb_packer: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
