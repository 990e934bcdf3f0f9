// Receive frame filter

module pg_rx_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] mac_local,
  input  logic [31:0] ip_local,
  input  logic [15:0] command_port,

  input  logic        byte_valid,
  input  logic        byte_first,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        frame_good,

  input  logic        ring_write_free,
  input  logic [1:0]  ring_write_slot,
  output logic        ring_wr_en,
  output logic [10:0] ring_wr_addr,
  output logic [31:0] ring_wr_data,
  output logic        ring_commit,

  output logic [6:0]  count_step
);

  // counter slots, in register order
  localparam int RECEIVED  = 0;
  localparam int FCS       = 1;
  localparam int IGNORED   = 2;
  localparam int IP_HEADER = 3;
  localparam int UDP       = 4;
  localparam int DROPPED   = 5;
  localparam int ACCEPTED  = 6;

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP  = 16'h0806;

  // byte position and the bytes just before it
  logic [10:0] position;
  logic [39:0] recent;

  // Decode the header positions in registers that step with the position.
  // Compares on the 11-bit position, six to eight LUTs deep in front of the
  // field enables and the slot header mux, set rgmii_rxc in the routed
  // image. header_byte[k] is high while the position is k.
  logic [41:0] header_byte;
  logic        ip_header_byte;
  logic        udp_byte;
  logic        payload_position;
  logic        position_full;

  // header fields, each latched at its last byte
  logic [47:0] destination;
  logic [47:0] source_mac;
  logic [15:0] ether_type;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [7:0]  protocol;
  logic [31:0] source_ip;
  logic [31:0] sender_ip;
  logic [31:0] destination_ip;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [10:0] payload_length;
  logic [31:0] last_word;

  // sums, even bytes high and odd bytes low
  logic [11:0] header_high;
  logic [11:0] header_low;
  logic [18:0] udp_high;
  logic [18:0] udp_low;

  // end of the IPv4 datagram
  logic        past_end;
  logic [2:0]  bytes_after;

  // slot writes
  logic        slot_ok;
  logic [1:0]  slot;
  logic [8:0]  payload_address;
  logic [31:0] payload_word;
  logic        header_write;
  logic [10:0] header_address;
  logic [31:0] header_data;

  logic        is_ipv4;
  logic        is_arp;
  logic        length_ok;

  // place the byte in its lane of the payload word
  logic [1:0]  lane;
  logic [31:0] next_word;
  logic        in_udp;
  logic        in_payload;
  logic        last_byte;

  assign lane = position[1:0] ^ 2'b10;

  always_comb begin
    next_word = payload_word;
    unique case (lane)
      2'd0: next_word = {byte_data, 24'b0};
      2'd1: next_word[23:16] = byte_data;
      2'd2: next_word[15:8]  = byte_data;
      2'd3: next_word[7:0]   = byte_data;
    endcase
  end

  assign in_udp     = udp_byte && !past_end;
  assign in_payload = payload_position && !past_end;

  // step the position decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_byte      <= 42'b1;
      ip_header_byte   <= 1'b0;
      udp_byte         <= 1'b0;
      payload_position <= 1'b0;
      position_full    <= 1'b0;
    end else if (frame_end) begin
      header_byte      <= 42'b1;
      ip_header_byte   <= 1'b0;
      udp_byte         <= 1'b0;
      payload_position <= 1'b0;
      position_full    <= 1'b0;
    end else if (byte_valid) begin
      header_byte      <= header_byte << 1;
      ip_header_byte   <= header_byte[13] || (ip_header_byte && !header_byte[33]);
      udp_byte         <= udp_byte || header_byte[25];
      payload_position <= payload_position || header_byte[41];
      position_full    <= position[10:1] == '1;
    end
  end

  // Form the last-byte flag from compares made a cycle earlier, so that no
  // compare on the position sits in front of it. end_at[k] is set when the
  // position of the cycle before, k bytes on and held at the end of the
  // count, is the datagram's last byte at byte 32 or later. The bytes taken
  // in the last two cycles pick the flag. The datagram end registers change
  // only while the position is below 20, where no flag can be set.
  logic [10:0] datagram_last;
  logic [10:0] datagram_last_1;
  logic [10:0] datagram_last_2;
  logic        datagram_full;
  logic [2:0]  end_at;
  logic        stepped;
  logic        restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_at    <= '0;
      stepped   <= 1'b0;
      restarted <= 1'b0;
      last_byte <= 1'b0;
    end else begin
      end_at[0] <= position == datagram_last && position[10:5] != '0;
      end_at[1] <= (position == datagram_last_1 || (datagram_full && position_full)) && position >= 11'd31;
      end_at[2] <= (position == datagram_last_2 || (datagram_full && position[10:1] == '1))
                   && position >= 11'd30;
      stepped   <= byte_valid;
      restarted <= frame_end;

      if (frame_end || restarted)     last_byte <= 1'b0;
      else if (stepped && byte_valid) last_byte <= end_at[2];
      else if (stepped || byte_valid) last_byte <= end_at[1];
      else                            last_byte <= end_at[0];
    end
  end

  // Load the slot header word in every cycle. Only a cycle with
  // header_write takes it, and that cycle loads it with its own byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_address <= '0;
      header_data    <= '0;
    end else begin
      header_address <= {slot, ({9{header_byte[12]}} & 9'd1) | ({9{header_byte[13]}} & 9'd2)
                               | ({9{header_byte[14]}} & 9'd5) | ({9{header_byte[15]}} & 9'd6)
                               | ({9{header_byte[16]}} & 9'd7) | ({9{header_byte[32]}} & 9'd3)
                               | ({9{header_byte[36]}} & 9'd4)};
      header_data    <= ({32{header_byte[12]}} & {16'b0, source_mac[47:32]})
                      | ({32{header_byte[13]}} & source_mac[31:0])
                      | ({32{header_byte[32]}} & (is_arp ? sender_ip : source_ip))
                      | ({32{header_byte[36] && !is_arp}} & {16'b0, source_port})
                      | ({32{header_byte[40]}} & (is_arp ? 32'h8000_0000 : {21'b0, payload_length}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position         <= '0;
      recent           <= '0;
      destination      <= '0;
      source_mac       <= '0;
      ether_type       <= '0;
      first_word       <= '0;
      second_word      <= '0;
      protocol         <= '0;
      source_ip        <= '0;
      sender_ip        <= '0;
      destination_ip   <= '0;
      source_port      <= '0;
      destination_port <= '0;
      udp_length       <= '0;
      payload_length   <= '0;
      last_word        <= '0;
      header_high      <= '0;
      header_low       <= '0;
      udp_high         <= '0;
      udp_low          <= '0;
      past_end         <= 1'b0;
      bytes_after      <= '0;
      slot_ok          <= 1'b0;
      slot             <= '0;
      payload_address  <= '0;
      payload_word     <= '0;
      ring_wr_en       <= 1'b0;
      ring_wr_addr     <= '0;
      ring_wr_data     <= '0;
      header_write     <= 1'b0;
    end else begin
      ring_wr_en   <= 1'b0;
      header_write <= 1'b0;
      slot_ok      <= slot_ok & ring_write_free;

      // Write a header word a cycle after its byte, from registers, to keep
      // the field mux off the ring write's path. No payload word is written
      // before byte 42, so the two never meet, and the ring write's address
      // and data follow the registered header flag in every cycle. The
      // payload write's condition then reaches only the write enable, where
      // as the select of 43 flops it set the receive clock's longest path.
      ring_wr_addr <= header_write ? header_address : {slot, payload_address};
      ring_wr_data <= header_write ? header_data : next_word;
      if (header_write && slot_ok) ring_wr_en <= 1'b1;

      // step the position, held at the end of the count
      if (frame_end)       position <= '0;
      else if (byte_valid) position <= position + 11'(!position_full);

      if (!frame_end && byte_valid) begin
        recent <= {recent[31:0], byte_data};

        // start a frame in the slot that is free at its first byte
        if (byte_first) begin
          slot_ok         <= ring_write_free;
          slot            <= ring_write_slot;
          header_high     <= '0;
          header_low      <= '0;
          udp_high        <= '0;
          udp_low         <= '0;
          past_end        <= 1'b0;
          bytes_after     <= '0;
          payload_address <= 9'd8;
        end

        // latch the fields
        if (header_byte[5])  destination      <= {recent, byte_data};
        if (header_byte[11]) source_mac       <= {recent, byte_data};
        if (header_byte[13]) ether_type       <= {recent[7:0], byte_data};
        if (header_byte[17]) first_word       <= {recent[23:0], byte_data};
        if (header_byte[21]) second_word      <= {recent[23:0], byte_data};
        if (header_byte[23]) protocol         <= byte_data;
        if (header_byte[29]) source_ip        <= {recent[23:0], byte_data};
        if (header_byte[31]) sender_ip        <= {recent[23:0], byte_data};
        if (header_byte[33]) destination_ip   <= {recent[23:0], byte_data};
        if (header_byte[35]) source_port      <= {recent[7:0], byte_data};
        if (header_byte[37]) destination_port <= {recent[7:0], byte_data};
        if (header_byte[41]) last_word        <= {recent[23:0], byte_data};
        if (header_byte[39]) begin
          udp_length     <= {recent[7:0], byte_data};
          payload_length <= 11'({recent[7:0], byte_data} - 16'd8);
        end

        // sum the IPv4 header, the pseudo-header addresses and the UDP datagram
        if (ip_header_byte) begin
          if (position[0]) header_low <= header_low + 12'(byte_data);
          else header_high <= header_high + 12'(byte_data);
        end
        if (in_udp) begin
          if (position[0]) udp_low <= udp_low + 19'(byte_data);
          else udp_high <= udp_high + 19'(byte_data);
        end

        // count the bytes after the datagram, which must hold the FCS
        if (last_byte) past_end <= 1'b1;
        if (past_end && bytes_after != 3'd4) bytes_after <= bytes_after + 1'b1;

        // write slot header words 1, 2, 5 to 7, 3, 4 and 0 in the next cycle
        if (slot_ok) header_write <= |{header_byte[40], header_byte[36], header_byte[32], header_byte[16:12]};

        // write the payload a word at a time, the last word padded with zeros
        if (in_payload) begin
          payload_word <= next_word;
          if (slot_ok && is_ipv4 && length_ok && (lane == 2'd3 || last_byte)) begin
            ring_wr_en      <= 1'b1;
            payload_address <= payload_address + 1'b1;
          end
        end
      end
    end
  end

  // Fold the sums while the rest of the frame arrives. The last datagram
  // byte is followed by at least the four FCS bytes, so the folds have
  // settled before the frame ends.
  logic [19:0] header_sum;
  logic [16:0] header_fold;
  logic [15:0] header_folded;
  logic [27:0] udp_sum;
  logic [16:0] udp_fold;
  logic [15:0] udp_folded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_sum      <= '0;
      header_fold     <= '0;
      header_folded   <= '0;
      udp_sum         <= '0;
      udp_fold        <= '0;
      udp_folded      <= '0;
      datagram_last   <= '0;
      datagram_last_1 <= '0;
      datagram_last_2 <= '0;
      datagram_full   <= 1'b0;
    end else begin
      header_sum    <= {header_high, 8'b0} + 20'(header_low);
      header_fold   <= 17'(header_sum[15:0]) + 17'(header_sum[19:16]);
      header_folded <= header_fold[15:0] + 16'(header_fold[16]);
      udp_sum       <= {1'b0, udp_high, 8'b0} + 28'(udp_low) + 28'(udp_length) + 28'd17;
      udp_fold      <= 17'(udp_sum[15:0]) + 17'(udp_sum[27:16]);
      udp_folded    <= udp_fold[15:0] + 16'(udp_fold[16]);

      // Hold an end that wraps below zero at zero, which no flag can match.
      datagram_last   <= first_word[10:0] + 11'd13;
      datagram_last_1 <= first_word[10:0] == 11'd2035 ? '0 : first_word[10:0] + 11'd12;
      datagram_last_2 <= first_word[10:0] == 11'd2035 || first_word[10:0] == 11'd2036 ? '0 : first_word[10:0] + 11'd11;
      datagram_full   <= first_word[10:0] == 11'd2034;
    end
  end

  // Judge the checks from the latched fields in two register stages, so
  // that no wide compare sits in front of a judgment. The last field is
  // latched at byte 41, and the UDP checksum, which settles last, takes a
  // single stage, so every judgment is ready at the frame end. The count of
  // bytes after the datagram is final only with the last byte, so the frame
  // end reads it directly.
  logic destination_local;
  logic destination_broadcast;
  logic arp_fields_ok;
  logic arp_target_local;
  logic ip_fields_ok;
  logic header_checksum_ok;
  logic ip_destination_local;
  logic protocol_udp;
  logic port_local;
  logic udp_length_bad;
  logic udp_checksum_zero;

  logic destination_bad;
  logic type_bad;
  logic arp_bad;
  logic header_bad;
  logic route_bad;
  logic port_bad;
  logic udp_bad;

  logic [15:0] total_length;

  assign total_length = first_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_ipv4               <= 1'b0;
      is_arp                <= 1'b0;
      length_ok             <= 1'b0;
      destination_local     <= 1'b0;
      destination_broadcast <= 1'b0;
      arp_fields_ok         <= 1'b0;
      arp_target_local      <= 1'b0;
      ip_fields_ok          <= 1'b0;
      header_checksum_ok    <= 1'b0;
      ip_destination_local  <= 1'b0;
      protocol_udp          <= 1'b0;
      port_local            <= 1'b0;
      udp_length_bad        <= 1'b0;
      udp_checksum_zero     <= 1'b0;
      destination_bad       <= 1'b0;
      type_bad              <= 1'b0;
      arp_bad               <= 1'b0;
      header_bad            <= 1'b0;
      route_bad             <= 1'b0;
      port_bad              <= 1'b0;
      udp_bad               <= 1'b0;
    end else begin
      // compare the fields
      is_ipv4               <= ether_type == TYPE_IPV4;
      is_arp                <= ether_type == TYPE_ARP;
      length_ok             <= total_length >= 16'd28 && total_length <= 16'd1500;
      destination_local     <= destination == mac_local;
      destination_broadcast <= destination == '1;
      arp_fields_ok         <= first_word == 32'h0001_0800 && second_word == 32'h0604_0001;
      arp_target_local      <= last_word == ip_local;
      ip_fields_ok          <= first_word[31:24] == 8'h45 && second_word[13:0] == '0;
      header_checksum_ok    <= header_folded == 16'hFFFF;
      ip_destination_local  <= destination_ip == ip_local;
      protocol_udp          <= protocol == 8'd17;
      port_local            <= destination_port == command_port;
      udp_length_bad        <= udp_length != total_length - 16'd20;
      udp_checksum_zero     <= last_word[15:0] == '0;

      // judge them
      destination_bad <= !destination_local && !(is_arp && destination_broadcast);
      type_bad        <= !is_ipv4 && !is_arp;
      arp_bad         <= is_arp && !(arp_fields_ok && arp_target_local);
      header_bad      <= is_ipv4 && !(ip_fields_ok && length_ok && header_checksum_ok);
      route_bad       <= is_ipv4 && !(ip_destination_local && protocol_udp);
      port_bad        <= is_ipv4 && !port_local;
      udp_bad         <= is_ipv4 && (udp_length_bad || udp_checksum_zero || udp_folded != 16'hFFFF);
    end
  end

  // Count every frame once and commit the slot of a frame that passed. The
  // first check that fails decides the counter. A core reset in mid-frame
  // takes the slot's free flag low, so that frame is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_commit <= 1'b0;
      count_step  <= '0;
    end else begin
      ring_commit <= 1'b0;
      count_step  <= '0;
      if (frame_end) begin
        count_step[RECEIVED] <= 1'b1;
        if (!frame_good) begin
          count_step[FCS] <= 1'b1;
        end else if (destination_bad || type_bad || arp_bad) begin
          count_step[IGNORED] <= 1'b1;
        end else if (header_bad || (is_ipv4 && bytes_after != 3'd4)) begin
          count_step[IP_HEADER] <= 1'b1;
        end else if (route_bad || port_bad) begin
          count_step[IGNORED] <= 1'b1;
        end else if (udp_bad) begin
          count_step[UDP] <= 1'b1;
        end else if (!slot_ok || !ring_write_free) begin
          count_step[DROPPED] <= 1'b1;
        end else begin
          count_step[ACCEPTED] <= 1'b1;
          ring_commit          <= 1'b1;
        end
      end
    end
  end

endmodule
