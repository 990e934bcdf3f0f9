// Receive path testbench

module tb_rx;

  localparam logic [47:0] MAC_LOCAL = 48'h0200_0000_0001;
  localparam logic [47:0] MAC_HOST  = 48'h0200_0000_0002;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam logic [31:0] IP_LOCAL  = 32'hC0A8_0A02;
  localparam logic [31:0] IP_HOST   = 32'hC0A8_0A01;
  localparam logic [15:0] CMD_PORT  = 16'h1F92;
  localparam int          MAX_COMMIT_LATENCY = 2;

  // address fields after a live change, and the value that a sample taken
  // while the change crosses can show, which differs from both in each field
  localparam logic [47:0] MAC_NEW    = 48'h0200_00CD_00AB;
  localparam logic [31:0] IP_NEW     = 32'h0A00_0005;
  localparam logic [15:0] PORT_NEW   = 16'h2345;
  localparam logic [47:0] MAC_MIXED  = {MAC_NEW[47:16], MAC_LOCAL[15:0]};
  localparam logic [31:0] IP_MIXED   = {IP_NEW[31:16], IP_LOCAL[15:0]};
  localparam logic [15:0] PORT_MIXED = {PORT_NEW[15:8], CMD_PORT[7:0]};

  // counter index and frame outcome, in the order of 0x0610 to 0x0616
  localparam int RECEIVED = 0;
  localparam int FCS      = 1;
  localparam int IGNORED  = 2;
  localparam int IPV4     = 3;
  localparam int UDP      = 4;
  localparam int DROPPED  = 5;
  localparam int ACCEPTED = 6;
  localparam int NOT_A_FRAME = 7;

  string outcome_name [8] = '{"received", "FCS error", "ignored", "IPv4 header error", "UDP error",
                              "dropped", "accepted", "not a frame"};

  int plant;
  int seed;

  // clock and reset
  logic rx_clk = 1'b0;
  logic rx_rst_n = 1'b0;

  always #4000 rx_clk = ~rx_clk;

  // unit under test
  logic [7:0]       gmii_rxd = '0;
  logic             gmii_rx_dv = 1'b0;
  logic             gmii_rx_er = 1'b0;
  logic [47:0]      mac_local = MAC_LOCAL;
  logic [31:0]      ip_local = IP_LOCAL;
  logic [15:0]      command_port = CMD_PORT;
  logic             ring_wr_en;
  logic [10:0]      ring_wr_addr;
  logic [31:0]      ring_wr_data;
  logic             ring_write_free;
  logic [1:0]       ring_write_slot;
  logic             ring_commit;
  logic [1:0]       counter_request = '0;
  logic [2:0]       counter_select = '0;
  logic [1:0]       counter_answer;
  logic [31:0]      counter_value;
  logic [2:0]       counter_served;

  pg_rx dut (
    .rx_clk, .rx_rst_n, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .mac_local, .ip_local, .command_port,
    .ring_wr_en, .ring_wr_addr, .ring_wr_data, .ring_write_free, .ring_write_slot, .ring_commit,
    .counter_request, .counter_select, .counter_answer, .counter_value, .counter_served
  );

  // bookkeeping
  int errors = 0;
  string failed_check [$];
  int    failed_count [$];

  task automatic error(input string check, input string message);
    int index = -1;
    errors++;
    foreach (failed_check[i]) if (failed_check[i] == check) index = i;
    if (index < 0) begin
      failed_check.push_back(check);
      failed_count.push_back(0);
      index = failed_check.size() - 1;
    end
    failed_count[index]++;
    if (failed_count[index] <= 5) $display("tb_rx: ERROR at %0t: %s: %s", $realtime, check, message);
  endtask

  // Check the filter's last-byte flag, formed a cycle early from the next
  // position, against its definition from the datagram end register
  logic [10:0] datagram_last_seen = '0;

  always @(posedge rx_clk) begin
    if (rx_rst_n && dut.filter.last_byte !== (dut.filter.position == datagram_last_seen
                                             && dut.filter.position[10:5] != '0))
      error("last_byte", $sformatf("flag %b at position %0d, datagram end %0d", dut.filter.last_byte,
                                   dut.filter.position, datagram_last_seen));
    datagram_last_seen <= rx_rst_n ? dut.filter.first_word[10:0] + 11'd13 : '0;
  end

  // check the filter's registered payload flag against the position
  always @(posedge rx_clk) begin
    if (rx_rst_n && dut.filter.payload_position !== (dut.filter.position >= 11'd42))
      error("payload_position", $sformatf("flag %b at position %0d", dut.filter.payload_position,
                                          dut.filter.position));
  end

  // Check the filter's registered position decode against the position.
  // Plant 7 sets the UDP flag from byte 20 of the tenth frame.
  always @(posedge rx_clk) begin
    logic [41:0] decoded;
    for (int k = 0; k < 42; k++) decoded[k] = dut.filter.position == 11'(k);
    if (rx_rst_n && (dut.filter.header_byte !== decoded
                     || dut.filter.ip_header_byte !== (dut.filter.position >= 11'd14 && dut.filter.position < 11'd34)
                     || dut.filter.udp_byte !== (dut.filter.position >= 11'd26)
                     || dut.filter.position_full !== (dut.filter.position == '1)))
      error("position_decode", $sformatf("header byte %h, IPv4 header %b, UDP %b, full %b at position %0d",
                                         dut.filter.header_byte, dut.filter.ip_header_byte, dut.filter.udp_byte,
                                         dut.filter.position_full, dut.filter.position));
  end

  int frame_ends = 0;

  always @(posedge rx_clk) if (rx_rst_n && dut.filter.frame_end) frame_ends++;

  always @(negedge rx_clk) begin
    if (plant == 7 && frame_ends == 9 && dut.filter.position == 11'd20 && !dut.filter.udp_byte) begin
      force dut.filter.udp_byte = 1'b1;
      @(negedge rx_clk);
      release dut.filter.udp_byte;
    end
  end

  // Check the judgments of the two register stages at every frame end with
  // a good FCS against a single register stage from the latched fields.
  // Plant 8 holds the UDP length compare at equal.
  logic [6:0] reference_judged = '0;

  always @(posedge rx_clk) begin
    logic        ipv4;
    logic        arp;
    logic [15:0] total;
    logic [6:0]  judged;
    logic [6:0]  reference;
    ipv4  = dut.filter.ether_type == 16'h0800;
    arp   = dut.filter.ether_type == 16'h0806;
    total = dut.filter.first_word[15:0];
    reference = {
      dut.filter.destination != dut.filter.mac_local && !(arp && dut.filter.destination == '1),
      !ipv4 && !arp,
      arp && (dut.filter.first_word != 32'h0001_0800 || dut.filter.second_word != 32'h0604_0001
              || dut.filter.last_word != dut.filter.ip_local),
      ipv4 && (dut.filter.first_word[31:24] != 8'h45 || dut.filter.second_word[13:0] != '0
               || total < 16'd28 || total > 16'd1500 || dut.filter.header_folded != 16'hFFFF),
      ipv4 && (dut.filter.destination_ip != dut.filter.ip_local || dut.filter.protocol != 8'd17),
      ipv4 && dut.filter.destination_port != dut.filter.command_port,
      ipv4 && (dut.filter.udp_length != total - 16'd20 || dut.filter.last_word[15:0] == '0
               || dut.filter.udp_folded != 16'hFFFF)};
    judged = {dut.filter.destination_bad, dut.filter.type_bad, dut.filter.arp_bad, dut.filter.header_bad,
              dut.filter.route_bad, dut.filter.port_bad, dut.filter.udp_bad};
    if (rx_rst_n && dut.filter.frame_end && dut.filter.frame_good && judged !== reference_judged)
      error("judgments", $sformatf("destination, type, ARP, header, route, port, UDP judged %b, fields give %b",
                                   judged, reference_judged));
    reference_judged <= rx_rst_n ? reference : '0;
  end

  // Plant 9 hands the synchronized fields to the filter without waiting
  // for two agreeing samples.
  initial begin
    #1;
    if (plant == 8) force dut.filter.udp_length_bad = 1'b0;
    if (plant == 9) begin
      force dut.filter.mac_local    = {dut.mac_high_sync.sampled, dut.mac_low_sync.sampled};
      force dut.filter.ip_local     = dut.ip_sync.sampled;
      force dut.filter.command_port = dut.port_sync.sampled;
    end
  end

  // check the counter fold's early pending select against the write slot's count
  always @(posedge rx_clk) begin
    if (rx_rst_n && dut.pending_written !== dut.pending[dut.write_slot])
      error("pending_written", $sformatf("selected %0d, slot %0d holds %0d", dut.pending_written, dut.write_slot,
                                         dut.pending[dut.write_slot]));
  end

  task automatic finish();
    foreach (failed_check[i]) $display("tb_rx: check %s failed %0d times", failed_check[i], failed_count[i]);
    if (errors == 0) $display("tb_rx: PASS");
    else $display("tb_rx: FAIL with %0d errors", errors);
    $finish;
  endtask

  // ring write side model
  int         occupied = 0;
  logic [1:0] next_slot = '0;
  bit         auto_release = 1'b1;
  int         release_delay_max = 200;
  longint     release_at [$];
  int         release_now = 0;
  bit         release_hold = 1'b0;
  bit         ring_clear = 1'b0;
  logic [31:0] slot_ram [2048];

  // plant 3 shows a free slot to the unit while every slot is taken
  assign ring_write_free = occupied < 4 || (plant == 3 && commits >= 4);
  assign ring_write_slot = next_slot;

  // expected commits
  typedef struct {
    logic [31:0] words [$];
    longint      last_cycle;
    string       name;
  } expected_t;

  expected_t expected [$];
  longint    cycle = 0;
  int        commits = 0;
  int        commit_latency_max = 0;
  int        words_written = 0;
  bit        frame_on_wire = 1'b0;
  int        frame_writes = 0;

  // Ask for one counter as the core does. Wait for the answer to an earlier
  // request first, then set the select, and step the tag a cycle later.
  task automatic read_counter(input int index, output int value);
    int waited = 0;
    while (counter_answer != counter_request && waited < 40) begin
      @(negedge rx_clk);
      waited++;
    end
    @(negedge rx_clk);
    counter_select = 3'(index);
    @(negedge rx_clk);
    counter_request = {counter_request[0], ~counter_request[1]};
    waited = 0;
    while (counter_answer != counter_request) begin
      @(negedge rx_clk);
      if (++waited > 40) begin
        error("counters", $sformatf("no answer for counter %0d", index));
        break;
      end
    end
    value = int'(counter_value);
    if (counter_served != (index > 6 ? 3'd6 : 3'(index)))
      error("counters", $sformatf("counter %0d answered as counter %0d", index, counter_served));
  endtask

  // Check writes, commits and the Gray steps of the answer tag at every edge.
  logic [1:0]  answer_before = '0;
  logic [31:0] value_before = '0;
  bit          answer_known = 1'b0;
  int          answers = 0;
  bit          answer_after_reset = 1'b1;

  always @(posedge rx_clk) cycle++;

  always @(negedge rx_clk) begin
    int         in_use;
    logic [1:0] slot;
    in_use = occupied;
    slot   = next_slot;

    if (ring_wr_en) begin
      words_written++;
      frame_writes++;
      if (!rx_rst_n) error("reset", "slot write during the rx reset");
      if (occupied >= 4) error("slot-write", $sformatf("slot write to word %0d while no slot is free", ring_wr_addr));
      if (ring_wr_addr[10:9] != next_slot)
        error("slot-write", $sformatf("slot write to word %0d, the free slot is %0d", ring_wr_addr, next_slot));
      slot_ram[ring_wr_addr] = ring_wr_data;
    end

    if (ring_commit) begin
      expected_t e;
      commits++;
      if (!rx_rst_n) error("reset", "commit during the rx reset");
      if (occupied >= 4) error("commit", "commit while no slot is free");
      if (expected.size() == 0) begin
        error("commit", $sformatf("commit of slot %0d for no frame that passes", slot));
      end else begin
        int latency;
        e = expected.pop_front();
        latency = int'(cycle - e.last_cycle);
        if (latency > commit_latency_max) commit_latency_max = latency;
        if (latency < 1)
          error("commit-early", $sformatf("%s committed %0d rx cycles after its last byte", e.name, latency));
        else if (latency > MAX_COMMIT_LATENCY)
          error("commit-latency", $sformatf("%s committed %0d rx cycles after its last byte", e.name, latency));
        if (plant == 1 && commits == 3) e.words[3] = e.words[3] ^ 32'h0000_0100;
        foreach (e.words[i])
          if (slot_ram[512 * slot + i] !== e.words[i])
            error("slot-contents", $sformatf("%s slot %0d word %0d is %08x, expected %08x", e.name, slot, i,
                            slot_ram[512 * slot + i], e.words[i]));
      end
      in_use++;
      slot++;
      if (auto_release) release_at.push_back(cycle + $urandom_range(release_delay_max));
    end

    // commits missing at their time
    while (expected.size() > 0 && cycle > expected[0].last_cycle + MAX_COMMIT_LATENCY) begin
      error("commit", $sformatf("%s was not committed", expected[0].name));
      void'(expected.pop_front());
    end

    // Release slots as the decoder would, but never while a frame starts,
    // so the testbench knows whether the frame found a free slot.
    while (!release_hold && release_at.size() > 0 && release_at[0] <= cycle) begin
      void'(release_at.pop_front());
      in_use--;
    end
    while (!release_hold && release_now > 0) begin
      release_now--;
      if (in_use > 0) in_use--;
    end
    if (ring_clear) begin
      release_at.delete();
      release_now = 0;
      in_use      = 0;
      slot        = '0;
      ring_clear  = 1'b0;
    end
    occupied  <= in_use;
    next_slot <= slot;

    // The answer tag steps one bit at a time, and the value changes only with
    // it. The first answer after an rx reset jumps from zero to the tag asked.
    if (rx_rst_n && answer_known) begin
      logic [1:0] now;
      now = counter_answer;
      if (now != answer_before) answers++;
      if (plant == 5 && answers == 2 && now != answer_before) now = answer_before ^ 2'b11;
      if ($countones(now ^ answer_before) > 1 && !answer_after_reset)
        error("gray-step", $sformatf("answer tag stepped from %b to %b", answer_before, now));
      if (now != answer_before) answer_after_reset = 1'b0;
      if (counter_answer == answer_before && counter_value != value_before)
        error("gray-step", $sformatf("counter value changed from %0d to %0d without an answer", value_before,
                                     counter_value));
    end
    answer_before = counter_answer;
    value_before  = counter_value;
    answer_known  = rx_rst_n;
    if (!rx_rst_n) answer_after_reset = 1'b1;
  end

  // frame builder
  typedef byte unsigned bytes_t [$];

  typedef struct {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] ether_type;
    logic [3:0]  version;
    logic [3:0]  ihl;
    logic [7:0]  tos;
    logic [15:0] identification;
    bit          df;
    bit          mf;
    logic [12:0] offset;
    logic [7:0]  ttl;
    logic [7:0]  protocol;
    int          total_length;        // 0 for the right value
    bit          bad_header_checksum;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    int          udp_length_delta;
    bit          zero_udp_checksum;
    bit          bad_udp_checksum;
    int          flip_payload_byte;   // -1 for none, flipped after the checksum
    int          pad_to;              // frame bytes before the FCS
    int          extra_bytes;         // after the IPv4 total length
  } udp_frame_t;

  typedef struct {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] hardware_type;
    logic [15:0] protocol_type;
    logic [7:0]  hardware_length;
    logic [7:0]  protocol_length;
    logic [15:0] operation;
    logic [47:0] sender_mac;
    logic [31:0] sender_ip;
    logic [31:0] target_ip;
  } arp_frame_t;

  function automatic udp_frame_t command_frame();
    udp_frame_t u;
    u.dst_mac             = MAC_LOCAL;
    u.src_mac             = MAC_HOST;
    u.ether_type          = 16'h0800;
    u.version             = 4'd4;
    u.ihl                 = 4'd5;
    u.tos                 = 8'h00;
    u.identification      = 16'($urandom());
    u.df                  = 1'b0;
    u.mf                  = 1'b0;
    u.offset              = '0;
    u.ttl                 = 8'd64;
    u.protocol            = 8'd17;
    u.total_length        = 0;
    u.bad_header_checksum = 1'b0;
    u.src_ip              = IP_HOST;
    u.dst_ip              = IP_LOCAL;
    u.src_port            = 16'h4000 + 16'($urandom_range(4095));
    u.dst_port            = CMD_PORT;
    u.udp_length_delta    = 0;
    u.zero_udp_checksum   = 1'b0;
    u.bad_udp_checksum    = 1'b0;
    u.flip_payload_byte   = -1;
    u.pad_to              = 60;
    u.extra_bytes         = 0;
    return u;
  endfunction

  function automatic arp_frame_t arp_request();
    arp_frame_t a;
    a.dst_mac         = BROADCAST;
    a.src_mac         = MAC_HOST;
    a.hardware_type   = 16'd1;
    a.protocol_type   = 16'h0800;
    a.hardware_length = 8'd6;
    a.protocol_length = 8'd4;
    a.operation       = 16'd1;
    a.sender_mac      = MAC_HOST;
    a.sender_ip       = IP_HOST;
    a.target_ip       = IP_LOCAL;
    return a;
  endfunction

  function automatic void put16(ref bytes_t f, input logic [15:0] value);
    f.push_back(value[15:8]);
    f.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t f, input logic [31:0] value);
    put16(f, value[31:16]);
    put16(f, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t f, input logic [47:0] value);
    put16(f, value[47:32]);
    put32(f, value[31:0]);
  endfunction

  function automatic logic [15:0] fold(input longint sum);
    while (sum > 64'hFFFF) sum = (sum & 64'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  function automatic longint sum16(input bytes_t f, input int from, input int count);
    longint sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += (i + 1 < count) ? ((longint'(f[from + i]) << 8) | f[from + i + 1]) : (longint'(f[from + i]) << 8);
    return sum;
  endfunction

  function automatic bytes_t build_udp(input udp_frame_t u, input bytes_t payload);
    bytes_t      f;
    int          header_bytes;
    int          total;
    int          udp_length;
    int          ip_at;
    int          udp_at;
    logic [15:0] checksum;
    longint      sum;

    put48(f, u.dst_mac);
    put48(f, u.src_mac);
    put16(f, u.ether_type);

    // IPv4 header, with options when IHL asks for them
    ip_at        = f.size();
    header_bytes = (u.ihl > 5) ? 4 * int'(u.ihl) : 20;
    total        = (u.total_length != 0) ? u.total_length : header_bytes + 8 + payload.size();
    f.push_back({u.version, u.ihl});
    f.push_back(u.tos);
    put16(f, 16'(total));
    put16(f, u.identification);
    put16(f, {1'b0, u.df, u.mf, u.offset});
    f.push_back(u.ttl);
    f.push_back(u.protocol);
    put16(f, 16'h0000);
    put32(f, u.src_ip);
    put32(f, u.dst_ip);
    for (int i = 20; i < header_bytes; i++) f.push_back(8'h01);
    checksum = ~fold(sum16(f, ip_at, header_bytes));
    if (u.bad_header_checksum) checksum = checksum ^ 16'h0810;
    f[ip_at + 10] = checksum[15:8];
    f[ip_at + 11] = checksum[7:0];

    // UDP header and payload
    udp_at     = f.size();
    udp_length = 8 + payload.size() + u.udp_length_delta;
    put16(f, u.src_port);
    put16(f, u.dst_port);
    put16(f, 16'(udp_length));
    put16(f, 16'h0000);
    foreach (payload[i]) f.push_back(payload[i]);
    sum = longint'(u.src_ip[31:16]) + u.src_ip[15:0] + u.dst_ip[31:16] + u.dst_ip[15:0] + 17 + udp_length;
    sum += sum16(f, udp_at, 8 + payload.size());
    checksum = ~fold(sum);
    if (checksum == 16'h0000) checksum = 16'hFFFF;
    if (u.bad_udp_checksum) checksum = (checksum == 16'h2323) ? 16'h3232 : checksum ^ 16'h1111;
    if (u.zero_udp_checksum) checksum = 16'h0000;
    f[udp_at + 6] = checksum[15:8];
    f[udp_at + 7] = checksum[7:0];
    if (u.flip_payload_byte >= 0) f[udp_at + 8 + u.flip_payload_byte] ^= 8'h40;

    // bytes past the IPv4 total length, then padding
    for (int i = 0; i < u.extra_bytes; i++) f.push_back(8'($urandom_range(255, 1)));
    while (f.size() < u.pad_to) f.push_back(8'($urandom_range(255, 1)));
    return f;
  endfunction

  function automatic bytes_t build_arp(input arp_frame_t a);
    bytes_t f;
    put48(f, a.dst_mac);
    put48(f, a.src_mac);
    put16(f, 16'h0806);
    put16(f, a.hardware_type);
    put16(f, a.protocol_type);
    f.push_back(a.hardware_length);
    f.push_back(a.protocol_length);
    put16(f, a.operation);
    put48(f, a.sender_mac);
    put32(f, a.sender_ip);
    put48(f, 48'h0);
    put32(f, a.target_ip);
    while (f.size() < 60) f.push_back(8'h00);
    return f;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t f);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (f[i]) begin
      crc = crc ^ 32'(f[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bytes_t with_fcs(input bytes_t f, input bit bad);
    logic [31:0] fcs = crc32(f);
    if (bad) fcs = fcs ^ 32'h0001_0000;
    for (int i = 0; i < 4; i++) f.push_back(fcs[8 * i +: 8]);
    return f;
  endfunction

  function automatic bytes_t random_payload(input int length);
    bytes_t p;
    for (int i = 0; i < length; i++) p.push_back(8'($urandom()));
    return p;
  endfunction

  // expected slot contents
  function automatic expected_t command_slot(input udp_frame_t u, input bytes_t payload, input string name);
    expected_t e;
    e.name = name;
    e.words.push_back({21'h0, 11'(payload.size())});
    e.words.push_back({16'h0, u.src_mac[47:32]});
    e.words.push_back(u.src_mac[31:0]);
    e.words.push_back(u.src_ip);
    e.words.push_back({16'h0, u.src_port});
    repeat (3) e.words.push_back(32'h0);
    for (int i = 0; i < payload.size(); i += 4) begin
      logic [31:0] word = '0;
      for (int b = 0; b < 4; b++) if (i + b < payload.size()) word[31 - 8 * b -: 8] = payload[i + b];
      e.words.push_back(word);
    end
    return e;
  endfunction

  function automatic expected_t arp_slot(input arp_frame_t a, input string name);
    expected_t e;
    e.name = name;
    e.words.push_back(32'h8000_0000);
    e.words.push_back({16'h0, a.src_mac[47:32]});
    e.words.push_back(a.src_mac[31:0]);
    e.words.push_back(a.sender_ip);
    repeat (4) e.words.push_back(32'h0);
    return e;
  endfunction

  // Check the frame builder on the usual CRC-32 check value and a worked
  // IPv4 header, before any frame is built with it.
  task automatic builder_self_test();
    bytes_t      digits;
    bytes_t      ip_header;
    logic [15:0] checksum;
    string       text = "123456789";
    for (int i = 0; i < text.len(); i++) digits.push_back(text[i]);
    if (crc32(digits) != 32'hCBF4_3926)
      error("frame-builder", $sformatf("CRC-32 of 123456789 is %08x", crc32(digits)));
    ip_header = {8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00,
                 8'hC0, 8'hA8, 8'h00, 8'h01, 8'hC0, 8'hA8, 8'h00, 8'hC7};
    checksum = ~fold(sum16(ip_header, 0, 20));
    if (checksum != 16'hB861) error("frame-builder", $sformatf("IPv4 header checksum %04x", checksum));

    // sum a built command over its own bytes
    begin
      bytes_t f = build_udp(command_frame(), random_payload(13));
      longint sum;
      int     udp_length = (int'(f[38]) << 8) | f[39];
      if (fold(sum16(f, 14, 20)) != 16'hFFFF) error("frame-builder", "built IPv4 header does not sum to zero");
      sum = sum16(f, 26, 8) + 17 + udp_length + sum16(f, 34, udp_length);
      if (udp_length != 21 || fold(sum) != 16'hFFFF) error("frame-builder", "built UDP datagram does not sum to zero");
    end
  endtask

  // GMII driver
  int expected_count [7];
  int frames_sent = 0;
  int cases_run = 0;

  task automatic drive_frame(input bytes_t f, input int preamble, input int error_byte, input int gap,
                             input bit expect_commit, input expected_t e);
    frame_on_wire = 1'b1;
    frame_writes  = 0;
    release_hold  = 1'b1;
    // An error byte of -10 - i marks preamble byte i.
    for (int i = 0; i < preamble; i++) begin
      gmii_rx_dv <= 1'b1;
      gmii_rxd   <= 8'h55;
      gmii_rx_er <= (error_byte == -10 - i);
      @(negedge rx_clk);
    end
    gmii_rx_dv <= 1'b1;
    gmii_rx_er <= 1'b0;
    gmii_rxd   <= 8'hD5;
    @(negedge rx_clk);
    foreach (f[i]) begin
      gmii_rxd   <= f[i];
      gmii_rx_er <= (i == error_byte);
      if (i == 16) release_hold = 1'b0;
      if (i == f.size() - 1) begin
        e.last_cycle = cycle + 1 + (plant == 4 ? 4 : 0);
        if (expect_commit) expected.push_back(e);
      end
      @(negedge rx_clk);
    end
    gmii_rx_dv <= 1'b0;
    gmii_rx_er <= 1'b0;
    gmii_rxd   <= 8'h00;
    frames_sent++;
    frame_on_wire = 1'b0;
    repeat (gap) @(negedge rx_clk);
  endtask

  // Send one frame and count its expected outcome. A frame that would be
  // accepted is dropped when no slot is free at its start.
  int last_outcome;

  task automatic send(input bytes_t f, input int outcome, input expected_t e,
                      input int preamble = 7, input int error_byte = -1, input int gap = 12);
    @(negedge rx_clk);
    release_hold = 1'b1;
    @(negedge rx_clk);
    if (outcome == ACCEPTED && occupied >= 4 && plant != 6) outcome = DROPPED;
    if (outcome != NOT_A_FRAME) begin
      expected_count[RECEIVED]++;
      expected_count[outcome]++;
    end
    last_outcome = outcome;
    drive_frame(f, preamble, error_byte, gap, outcome == ACCEPTED, e);
  endtask

  task automatic check_counters(input string where);
    int value;
    for (int k = 0; k < 7; k++) begin
      read_counter(k, value);
      if (value != expected_count[k])
        error("counters", $sformatf("%s: counter %s is %0d, expected %0d", where, outcome_name[k], value,
                        expected_count[k]));
    end
  endtask

  // Send one frame alone, let it settle and check every counter.
  task automatic single(input string name, input bytes_t f, input int outcome, input expected_t e,
                        input int preamble = 7, input int error_byte = -1);
    e.name = name;
    cases_run++;
    send(f, outcome, e, preamble, error_byte, 40);
    check_counters(name);
    if (outcome == DROPPED && frame_writes != 0)
      error("slot-write", $sformatf("%s: %0d slot words written without a free slot", name, frame_writes));
    $display("tb_rx: %-44s %s", name, outcome_name[outcome]);
  endtask

  // Cases are queued and run from one place, because Verilator inlines
  // every task at each of its calls.
  typedef struct {
    string     name;
    bytes_t    f;
    int        outcome;
    expected_t e;
    int        preamble;
    int        error_byte;
  } case_t;

  case_t cases [$];

  function automatic void add_case(input string name, input bytes_t f, input int outcome, input expected_t e,
                                   input int preamble = 7, input int error_byte = -1);
    case_t c;
    c.name       = name;
    c.f          = f;
    c.outcome    = outcome;
    c.e          = e;
    c.preamble   = preamble;
    c.error_byte = error_byte;
    cases.push_back(c);
  endfunction

  function automatic void add_udp(input string name, input udp_frame_t u, input int payload_length,
                                  input int outcome, input bit bad_fcs = 1'b0, input int error_byte = -1);
    bytes_t payload = random_payload(payload_length);
    bytes_t f = with_fcs(build_udp(u, payload), bad_fcs);
    add_case(name, f, outcome, command_slot(u, payload, name), 7, error_byte == -2 ? f.size() - 1 : error_byte);
  endfunction

  function automatic void add_arp(input string name, input arp_frame_t a, input int outcome);
    add_case(name, with_fcs(build_arp(a), 1'b0), outcome, arp_slot(a, name));
  endfunction

  task automatic run_cases();
    case_t c;
    while (cases.size() > 0) begin
      c = cases.pop_front();
      single(c.name, c.f, c.outcome, c.e, c.preamble, c.error_byte);
    end
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) @(negedge rx_clk);
  endtask

  // frame kinds for the mixed runs
  task automatic random_frame(input int kind, input int gap, output int outcome);
    udp_frame_t u = command_frame();
    arp_frame_t a = arp_request();
    bytes_t     payload = random_payload($urandom_range(200));
    bit         bad_fcs = 1'b0;
    int         error_byte = -1;
    bytes_t     f;
    expected_t  e;
    outcome = ACCEPTED;
    case (kind)
      0: ;
      1: begin bad_fcs = 1'b1; outcome = FCS; end
      2: begin u.dst_mac = 48'h0200_0000_0009; outcome = IGNORED; end
      3: begin u.bad_header_checksum = 1'b1; outcome = IPV4; end
      4: begin u.dst_port = CMD_PORT + 1'b1; outcome = IGNORED; end
      5: begin u.bad_udp_checksum = 1'b1; outcome = UDP; end
      6: begin error_byte = $urandom_range(20); outcome = FCS; end
      7: begin u.extra_bytes = $urandom_range(10, 1); end
      8: begin u.mf = 1'b1; outcome = IPV4; end
      9: begin u.protocol = 8'd6; outcome = IGNORED; end
      10: begin u.udp_length_delta = -1; outcome = UDP; end
      default: begin
        a.src_mac    = {16'h0200, $urandom()};
        a.sender_mac = a.src_mac;
        a.sender_ip  = $urandom();
        f = with_fcs(build_arp(a), 1'b0);
        e = arp_slot(a, $sformatf("frame %0d (ARP)", frames_sent));
      end
    endcase
    if (kind <= 10) begin
      f = with_fcs(build_udp(u, payload), bad_fcs);
      e = command_slot(u, payload, $sformatf("frame %0d (kind %0d)", frames_sent, kind));
    end
    send(f, outcome, e, $urandom_range(7, 1), error_byte, gap);
    outcome = last_outcome;
  endtask

  // good commands
  task automatic good_commands();
    udp_frame_t u;
    bytes_t     payload;

    u = command_frame();
    add_udp("PING, 12 payload bytes, 64-byte frame", u, 12, ACCEPTED);
    add_udp("1 payload byte, padded frame", u, 1, ACCEPTED);
    u.extra_bytes = 6;
    add_udp("5 payload bytes, bytes past the total length", u, 5, ACCEPTED);
    u = command_frame();
    u.pad_to = 0;
    add_udp("1,472 payload bytes, 1,518-byte frame", u, 1472, ACCEPTED);
    u = command_frame();
    u.df = 1'b1;
    u.ttl = 8'd1;
    u.tos = 8'hB8;
    u.identification = 16'hFFFF;
    add_udp("DF, TTL 1, TOS and identification set", u, 40, ACCEPTED);
    u = command_frame();
    payload = random_payload(33);
    add_case("one preamble byte", with_fcs(build_udp(u, payload), 1'b0), ACCEPTED,
             command_slot(u, payload, ""), 1);
    run_cases();
  endtask

  // MAC checks
  task automatic mac_checks();
    udp_frame_t u;
    arp_frame_t a;
    bytes_t     payload;

    u = command_frame();
    add_udp("bad FCS", u, 20, FCS, 1'b1);
    add_udp("gmii_rx_er in a payload byte", u, 20, FCS, 1'b0, 45);
    add_udp("gmii_rx_er in the last FCS byte", u, 20, FCS, 1'b0, -2);
    u.pad_to = 59;
    add_udp("runt of 63 bytes with a good FCS", u, 13, FCS);
    u = command_frame();
    u.pad_to = 0;
    u.extra_bytes = 1;
    add_udp("1,519-byte frame with a good FCS", u, 1472, FCS);
    u = command_frame();
    u.dst_mac = 48'h0200_0000_0009;
    add_udp("bad FCS and a wrong destination MAC", u, 20, FCS, 1'b1);
    u = command_frame();
    add_udp("gmii_rx_er in a preamble byte", u, 20, FCS, 1'b0, -10 - 3);
    payload = random_payload(20);
    add_case("good command with no preamble byte", with_fcs(build_udp(u, payload), 1'b0), NOT_A_FRAME,
             command_slot(u, payload, ""), 0);
    run_cases();

    // a burst of preamble bytes with no SFD
    @(negedge rx_clk);
    for (int i = 0; i < 7; i++) begin
      gmii_rx_dv <= 1'b1;
      gmii_rxd   <= 8'h55;
      @(negedge rx_clk);
    end
    gmii_rx_dv <= 1'b0;
    gmii_rxd   <= 8'h00;
    wait_idle(40);
    check_counters("preamble with no SFD");
    $display("tb_rx: %-44s %s", "preamble with no SFD", outcome_name[NOT_A_FRAME]);
  endtask

  // Ethernet checks
  task automatic ethernet_checks();
    udp_frame_t u;

    u = command_frame();
    u.dst_mac = 48'h0200_0000_0009;
    add_udp("wrong destination MAC", u, 20, IGNORED);
    u.dst_mac = MAC_LOCAL ^ 48'h0100_0000_0000;
    add_udp("destination MAC with the group bit", u, 20, IGNORED);
    u.dst_mac = BROADCAST;
    add_udp("broadcast IPv4 command", u, 20, IGNORED);
    u = command_frame();
    u.ether_type = 16'h86DD;
    add_udp("EtherType 0x86DD", u, 20, IGNORED);
    u.ether_type = 16'h8100;
    add_udp("EtherType 0x8100", u, 20, IGNORED);
    run_cases();
  endtask

  // ARP
  task automatic arp_checks();
    arp_frame_t a;

    a = arp_request();
    add_arp("ARP request for IP_LOCAL, broadcast", a, ACCEPTED);
    a.dst_mac = MAC_LOCAL;
    add_arp("ARP request for IP_LOCAL, unicast", a, ACCEPTED);
    a.dst_mac = 48'h0200_0000_0009;
    add_arp("ARP request to another MAC", a, IGNORED);
    a = arp_request();
    a.target_ip = IP_LOCAL + 1;
    add_arp("ARP request for another IP", a, IGNORED);
    a = arp_request();
    a.operation = 16'd2;
    add_arp("ARP reply", a, IGNORED);
    a = arp_request();
    a.hardware_type = 16'd6;
    add_arp("ARP hardware type 6", a, IGNORED);
    a = arp_request();
    a.protocol_type = 16'h86DD;
    add_arp("ARP protocol type 0x86DD", a, IGNORED);
    a = arp_request();
    a.hardware_length = 8'd8;
    add_arp("ARP hardware length 8", a, IGNORED);
    a = arp_request();
    a.protocol_length = 8'd16;
    add_arp("ARP protocol length 16", a, IGNORED);
    run_cases();
  endtask

  // IPv4 header
  task automatic ipv4_header_checks();
    udp_frame_t u;
    arp_frame_t a;

    u = command_frame();
    u.version = 4'd6;
    add_udp("IP version 6", u, 20, IPV4);
    u = command_frame();
    u.ihl = 4'd6;
    add_udp("IHL 6 with an option word", u, 20, IPV4);
    u = command_frame();
    u.ihl = 4'd4;
    add_udp("IHL 4", u, 20, IPV4);
    u = command_frame();
    u.mf = 1'b1;
    add_udp("more fragments", u, 20, IPV4);
    u = command_frame();
    u.offset = 13'd185;
    add_udp("fragment offset", u, 20, IPV4);
    u = command_frame();
    u.total_length = 27;
    add_udp("total length 27", u, 20, IPV4);
    u = command_frame();
    u.total_length = 1501;
    u.pad_to = 200;
    add_udp("total length 1,501", u, 20, IPV4);
    u = command_frame();
    u.total_length = 20 + 8 + 20 + 1;
    u.udp_length_delta = 1;
    add_udp("total length one byte past the frame", u, 20, IPV4);
    u = command_frame();
    u.bad_header_checksum = 1'b1;
    add_udp("bad header checksum", u, 20, IPV4);
    u.dst_ip = IP_LOCAL + 1;
    add_udp("bad header checksum and a wrong IP", u, 20, IPV4);
    u = command_frame();
    u.dst_mac = 48'h0200_0000_0009;
    u.bad_header_checksum = 1'b1;
    add_udp("wrong MAC and a bad header checksum", u, 20, IGNORED);
    run_cases();
  endtask

  // IPv4 destination, protocol and port
  task automatic destination_checks();
    udp_frame_t u;
    arp_frame_t a;

    u = command_frame();
    u.dst_ip = IP_LOCAL + 1;
    add_udp("wrong destination IP", u, 20, IGNORED);
    u.bad_udp_checksum = 1'b1;
    add_udp("wrong destination IP and a bad UDP checksum", u, 20, IGNORED);
    u = command_frame();
    u.protocol = 8'd6;
    add_udp("protocol 6", u, 20, IGNORED);
    u = command_frame();
    u.dst_port = CMD_PORT + 1'b1;
    add_udp("wrong destination port", u, 20, IGNORED);
    u.bad_udp_checksum = 1'b1;
    add_udp("wrong port and a bad UDP checksum", u, 20, IGNORED);
    u = command_frame();
    u.src_port = CMD_PORT;
    u.dst_port = 16'h1F91;
    add_udp("command port as the source port", u, 20, IGNORED);
    run_cases();
  endtask

  // UDP length and checksum
  task automatic udp_checks();
    udp_frame_t u;
    bytes_t     payload;

    u = command_frame();
    u.udp_length_delta = plant == 2 ? 0 : 1;
    add_udp("UDP length one above", u, 20, UDP);
    u.udp_length_delta = -1;
    add_udp("UDP length one below", u, 20, UDP);
    u = command_frame();
    u.zero_udp_checksum = 1'b1;
    add_udp("zero UDP checksum", u, 20, UDP);
    u = command_frame();
    u.bad_udp_checksum = 1'b1;
    add_udp("bad UDP checksum", u, 20, UDP);
    u = command_frame();
    u.flip_payload_byte = 7;
    add_udp("payload byte changed after the checksum", u, 20, UDP);
    u = command_frame();
    u.flip_payload_byte = 4;
    u.extra_bytes = 3;
    add_udp("odd payload byte changed, padding after it", u, 5, UDP);

    // Set the last payload word to the checksum of the datagram with that
    // word zero, so the checksum computes to zero and is sent as 0xFFFF.
    u = command_frame();
    payload = random_payload(20);
    payload[18] = 8'h00;
    payload[19] = 8'h00;
    begin
      bytes_t f = build_udp(u, payload);
      payload[18] = f[40];
      payload[19] = f[41];
      f = build_udp(u, payload);
      if (f[40] != 8'hFF || f[41] != 8'hFF) error("frame-builder", "checksum 0xFFFF not built");
      add_case("UDP checksum sent as 0xFFFF", with_fcs(f, 1'b0), ACCEPTED, command_slot(u, payload, ""));
    end
    run_cases();
  endtask

  // no free slot
  task automatic ring_full_checks();
    udp_frame_t u;
    arp_frame_t a;

    auto_release = 1'b0;
    wait_idle(release_delay_max + 10);
    release_now = 4;
    wait_idle(4);
    u = command_frame();
    for (int i = 0; i < 4; i++) add_udp($sformatf("ring fill, command %0d", i), u, 16, ACCEPTED);
    add_udp("good command with the ring full", u, 16, plant == 6 ? ACCEPTED : DROPPED);
    u.dst_port = CMD_PORT + 1'b1;
    add_udp("wrong port with the ring full", u, 16, IGNORED);
    u = command_frame();
    add_udp("bad FCS with the ring full", u, 16, FCS, 1'b1);
    u.bad_udp_checksum = 1'b1;
    add_udp("bad UDP checksum with the ring full", u, 16, UDP);
    a = arp_request();
    add_arp("ARP request with the ring full", a, DROPPED);
    run_cases();
  endtask

  // a slot freed while the frame arrives
  task automatic slot_freed_during_frame();
    udp_frame_t u;
    arp_frame_t a;
    bytes_t     f;
    bytes_t     payload;
    expected_t  e;

    u = command_frame();
    payload = random_payload(300);
    f = with_fcs(build_udp(u, payload), 1'b0);
    fork
      send(f, DROPPED, e, 7, -1, 40);
      begin
        wait_idle(100);
        release_now = 1;
      end
    join
    cases_run++;
    check_counters("slot freed during a frame");
    if (frame_writes != 0) error("slot-write", "slot words written for a frame that found the ring full");
    $display("tb_rx: %-44s %s", "slot freed during the frame", outcome_name[DROPPED]);
    add_udp("good command after the slot was freed", u, 16, ACCEPTED);
    run_cases();
    release_now = 4;
    wait_idle(4);
    auto_release = 1'b1;
    run_cases();
  endtask

  // quasi-static addresses
  task automatic address_change();
    udp_frame_t u;
    arp_frame_t a;

    command_port <= 16'h2345;
    ip_local     <= 32'h0A00_0005;
    mac_local    <= 48'h0200_0000_00AB;
    wait_idle(20);
    u = command_frame();
    u.dst_port = 16'h2345;
    u.dst_ip   = 32'h0A00_0005;
    u.dst_mac  = 48'h0200_0000_00AB;
    add_udp("command to changed addresses", u, 12, ACCEPTED);
    u = command_frame();
    add_udp("command to the old addresses", u, 12, IGNORED);
    a = arp_request();
    a.target_ip = 32'h0A00_0005;
    add_arp("ARP request for the changed IP", a, ACCEPTED);
    run_cases();
    command_port <= CMD_PORT;
    ip_local     <= IP_LOCAL;
    mac_local    <= MAC_LOCAL;
    wait_idle(20);
    run_cases();
  endtask

  // Step the address fields through the mixed value for one rx cycle.
  task automatic step_fields(input bit to_new);
    @(negedge rx_clk);
    {mac_local, ip_local, command_port} = {MAC_MIXED, IP_MIXED, PORT_MIXED};
    @(negedge rx_clk);
    {mac_local, ip_local, command_port} = to_new ? {MAC_NEW, IP_NEW, PORT_NEW} : {MAC_LOCAL, IP_LOCAL, CMD_PORT};
  endtask

  // Change the address fields while commands to the mixed value arrive.
  // The change moves one rx cycle later in each frame, across the cycles
  // in which the frame is judged, and every frame must be ignored.
  task automatic field_change();
    udp_frame_t u;
    bytes_t     f;
    expected_t  e;
    int         commits_before;

    $display("tb_rx: address fields changed through a mixed value, 24 commands to the mixed value");
    u = command_frame();
    u.dst_mac  = MAC_MIXED;
    u.dst_ip   = IP_MIXED;
    u.dst_port = PORT_MIXED;
    f = with_fcs(build_udp(u, random_payload(20)), 1'b0);
    for (int offset = 0; offset < 24; offset++) begin
      commits_before = commits;
      fork
        send(f, IGNORED, e, 7, -1, 40);
        begin
          wait_idle(f.size() - 2 + offset);
          step_fields(offset % 2 == 0);
        end
      join
      if (commits != commits_before)
        error("field-change", $sformatf("command to the mixed value accepted, mixed value driven %0d rx cycles after its last byte",
                                        offset - 10));
    end
    check_counters("commands to the mixed value");

    // commands to the new value, then back to the old one
    step_fields(1'b1);
    wait_idle(20);
    u = command_frame();
    u.dst_mac  = MAC_NEW;
    u.dst_ip   = IP_NEW;
    u.dst_port = PORT_NEW;
    add_udp("command to the new fields", u, 12, ACCEPTED);
    u.dst_mac  = MAC_MIXED;
    u.dst_ip   = IP_MIXED;
    u.dst_port = PORT_MIXED;
    add_udp("command to the mixed fields", u, 12, IGNORED);
    run_cases();
    step_fields(1'b0);
    wait_idle(20);
    add_udp("command to the old fields", command_frame(), 12, ACCEPTED);
    run_cases();
  endtask

  // back to back, minimum gap
  task automatic back_to_back();
    int         outcome;

    $display("tb_rx: back-to-back frames with 12 idle bytes");
    release_delay_max = 40;
    for (int i = 0; i < 24; i++) begin
      random_frame(i % 12, 12, outcome);
    end
    wait_idle(release_delay_max + 50);
    check_counters("back to back");
  endtask

  // mixed traffic with the ring filling up
  task automatic mixed_traffic();
    int         outcome;

    $display("tb_rx: 300 mixed frames, gaps of 12 to 30 bytes, slots released late");
    release_delay_max = 3000;
    for (int i = 0; i < 300; i++) random_frame($urandom_range(13), $urandom_range(30, 12), outcome);
    wait_idle(release_delay_max + 50);
    check_counters("mixed traffic");
    $display("tb_rx: %0d frames sent, %0d commits, %0d dropped, %0d slot words written, longest commit latency %0d cycles",
             frames_sent, commits, expected_count[DROPPED], words_written, commit_latency_max);
  endtask

  // rx reset in the middle of a frame
  task automatic rx_reset_mid_frame();
    udp_frame_t u;
    bytes_t     f;
    bytes_t     payload;
    expected_t  e;

    release_delay_max = 200;
    u = command_frame();
    payload = random_payload(400);
    foreach (payload[i]) if (payload[i] == 8'h55 || payload[i] == 8'hD5) payload[i] = 8'h3C;
    f = with_fcs(build_udp(u, payload), 1'b0);
    fork
      drive_frame(f, 7, -1, 40, 1'b0, e);
      begin
        wait_idle(150);
        rx_rst_n = 1'b0;
        ring_clear = 1'b1;
        wait_idle(20);
        rx_rst_n = 1'b1;
      end
    join
    expected_count = '{default: 0};
    check_counters("frame cut by an rx reset");
    $display("tb_rx: %-44s %s", "frame cut by an rx reset", "no count");
    add_udp("good command after the rx reset", u, 12, ACCEPTED);
    u.bad_udp_checksum = 1'b1;
    add_udp("bad UDP checksum after the rx reset", u, 12, UDP);
    run_cases();
  endtask

  // Reset rx while it holds a request for counter 0 under tag 0. The reset
  // state must not read as the answer to it, and must keep the last value.
  // The core then asks again and gets the count since the reset.
  task automatic rx_reset_during_read();
    int value;
    int kept;
    while (counter_request != 2'b11) read_counter(4, value);
    read_counter(RECEIVED, kept);
    if (kept == 0) error("counters", "no frames received before the reset of a read");
    while (counter_answer != counter_request) @(negedge rx_clk);
    @(negedge rx_clk);
    counter_select = 3'(RECEIVED);
    @(negedge rx_clk);
    counter_request = 2'b00;
    while (!dut.answer.request_busy) @(negedge rx_clk);
    rx_rst_n = 1'b0;
    ring_clear = 1'b1;
    expected_count = '{default: 0};
    repeat (4) @(negedge rx_clk);
    if (counter_answer == counter_request && counter_served == counter_select)
      error("counters", $sformatf("rx reset reads as the answer to counter 0 under tag 0, value %0d", counter_value));
    if (counter_served != 3'd7) error("counters", $sformatf("counter number %0d in an rx reset, expected 7",
                                                            counter_served));
    if (int'(counter_value) != kept)
      error("counters", $sformatf("rx reset changed the held value from %0d to %0d", kept, counter_value));
    repeat (6) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (8) @(negedge rx_clk);
    if (counter_answer != counter_request || counter_served == counter_select)
      error("counters", "no stale answer to ask again after the rx reset");
    counter_request = 2'b01;
    for (int waited = 0; counter_answer != counter_request; waited++) begin
      @(negedge rx_clk);
      if (waited > 40) begin
        error("counters", "no answer to the request asked again after the rx reset");
        break;
      end
    end
    if (counter_served != 3'(RECEIVED))
      error("counters", $sformatf("request asked again answered as counter %0d", counter_served));
    if (int'(counter_value) != expected_count[RECEIVED])
      error("counters", $sformatf("received frames read as %0d after the rx reset, expected %0d", counter_value,
                                  expected_count[RECEIVED]));
    $display("tb_rx: %-44s %0d kept, %0d after", "rx reset with a read of counter 0 under tag 0", kept,
             counter_value);
    check_counters("after an rx reset during a read");
  endtask

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    $display("tb_rx: seed %0d, plant %0d", seed, plant);

    builder_self_test();
    repeat (10) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    wait_idle(20);
    check_counters("after reset");

    good_commands();
    mac_checks();
    ethernet_checks();
    arp_checks();
    ipv4_header_checks();
    destination_checks();
    udp_checks();
    ring_full_checks();
    slot_freed_during_frame();
    address_change();
    field_change();
    back_to_back();
    mixed_traffic();
    rx_reset_mid_frame();
    rx_reset_during_read();

    wait_idle(release_delay_max + 50);
    if (expected.size() != 0) error("commit", $sformatf("%0d commits never came", expected.size()));
    $display("tb_rx: %0d single cases, %0d frames in all, %0d commits", cases_run, frames_sent, commits);
    finish();
  end

  // Stop a run that hangs.
  initial begin
    #(10.0e9);
    error("time-out", "the run did not finish in 10 ms");
    finish();
  end

endmodule
