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
  logic        header_zone;
  logic [5:0]  offset;

  assign header_zone = position[10:6] == '0;
  assign offset      = position[5:0];

  function automatic logic at(input logic zone, input logic [5:0] where, input logic [5:0] target);
    return zone && where == target;
  endfunction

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

  // Flag the payload's positions from a register, set as the next position
  // reaches byte 42. The compare on the position itself sat ahead of the
  // payload write, whose select fans out to the ring write's address and
  // data, on the receive clock's longest path.
  logic payload_position;

  assign in_udp     = position >= 11'd26 && !past_end;
  assign in_payload = payload_position && !past_end;

  // Form the last-byte flag a cycle early, so it leaves a flop, because the
  // ring write mux behind it set the receive clock's longest path in the
  // routed image. The position itself is compared with the datagram end and
  // with the byte before it, so no incrementer sits in front of the compares.
  // The datagram end registers lag the length field by a cycle, which never
  // matters, because the field is latched at byte 17 and no datagram ends
  // before byte 32.
  logic [10:0] position_next;
  logic [10:0] datagram_last;
  logic [10:0] datagram_before_last;
  logic        at_last;
  logic        before_last;

  always_comb begin
    position_next = position;
    if (frame_end)       position_next = '0;
    else if (byte_valid) position_next = position + 11'(position != '1);
  end

  assign at_last     = position == datagram_last && position[10:5] != '0;
  assign before_last = position == '1 ? at_last
                                      : position == datagram_before_last
                                        && (position[10:5] != '0 || position[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) payload_position <= 1'b0;
    else payload_position <= position_next >= 11'd42;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          last_byte <= 1'b0;
    else if (frame_end)  last_byte <= 1'b0;
    else if (byte_valid) last_byte <= before_last;
    else                 last_byte <= at_last;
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
      header_address   <= '0;
      header_data      <= '0;
    end else begin
      ring_wr_en   <= 1'b0;
      header_write <= 1'b0;
      slot_ok      <= slot_ok & ring_write_free;

      // Write a header word a cycle after its byte, from registers, to keep
      // the field mux off the ring write's path. No payload word is written
      // before byte 42, so the two never meet.
      if (header_write && slot_ok) begin
        ring_wr_en   <= 1'b1;
        ring_wr_addr <= header_address;
        ring_wr_data <= header_data;
      end

      position <= position_next;
      if (!frame_end && byte_valid) begin
        recent   <= {recent[31:0], byte_data};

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
        if (at(header_zone, offset, 6'd5))  destination      <= {recent, byte_data};
        if (at(header_zone, offset, 6'd11)) source_mac       <= {recent, byte_data};
        if (at(header_zone, offset, 6'd13)) ether_type       <= {recent[7:0], byte_data};
        if (at(header_zone, offset, 6'd17)) first_word       <= {recent[23:0], byte_data};
        if (at(header_zone, offset, 6'd21)) second_word      <= {recent[23:0], byte_data};
        if (at(header_zone, offset, 6'd23)) protocol         <= byte_data;
        if (at(header_zone, offset, 6'd29)) source_ip        <= {recent[23:0], byte_data};
        if (at(header_zone, offset, 6'd31)) sender_ip        <= {recent[23:0], byte_data};
        if (at(header_zone, offset, 6'd33)) destination_ip   <= {recent[23:0], byte_data};
        if (at(header_zone, offset, 6'd35)) source_port      <= {recent[7:0], byte_data};
        if (at(header_zone, offset, 6'd37)) destination_port <= {recent[7:0], byte_data};
        if (at(header_zone, offset, 6'd39)) udp_length       <= {recent[7:0], byte_data};
        if (at(header_zone, offset, 6'd41)) last_word        <= {recent[23:0], byte_data};

        // sum the IPv4 header, the pseudo-header addresses and the UDP datagram
        if (position >= 11'd14 && position < 11'd34) begin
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

        // form the slot header words, written in the next cycle
        if (slot_ok && header_zone) begin
          unique case (offset)
            6'd12: begin
              header_write   <= 1'b1;
              header_address <= {slot, 9'd1};
              header_data    <= {16'b0, source_mac[47:32]};
            end
            6'd13: begin
              header_write   <= 1'b1;
              header_address <= {slot, 9'd2};
              header_data    <= source_mac[31:0];
            end
            6'd14, 6'd15, 6'd16: begin
              header_write   <= 1'b1;
              header_address <= {slot, 9'(offset - 6'd9)};
              header_data    <= '0;
            end
            6'd32: begin
              header_write   <= 1'b1;
              header_address <= {slot, 9'd3};
              header_data    <= is_arp ? sender_ip : source_ip;
            end
            6'd36: begin
              header_write   <= 1'b1;
              header_address <= {slot, 9'd4};
              header_data    <= is_arp ? 32'b0 : {16'b0, source_port};
            end
            6'd40: begin
              header_write   <= 1'b1;
              header_address <= {slot, 9'd0};
              header_data    <= is_arp ? 32'h8000_0000 : {21'b0, 11'(udp_length - 16'd8)};
            end
            default: ;
          endcase
        end

        // write the payload a word at a time, the last word padded with zeros
        if (in_payload) begin
          payload_word <= next_word;
          if (slot_ok && is_ipv4 && length_ok && (lane == 2'd3 || last_byte)) begin
            ring_wr_en      <= 1'b1;
            ring_wr_addr    <= {slot, payload_address};
            ring_wr_data    <= next_word;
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
      header_sum     <= '0;
      header_fold    <= '0;
      header_folded  <= '0;
      udp_sum        <= '0;
      udp_fold       <= '0;
      udp_folded     <= '0;
      datagram_last  <= '0;
      datagram_before_last <= '0;
    end else begin
      header_sum    <= {header_high, 8'b0} + 20'(header_low);
      header_fold   <= 17'(header_sum[15:0]) + 17'(header_sum[19:16]);
      header_folded <= header_fold[15:0] + 16'(header_fold[16]);
      udp_sum       <= {1'b0, udp_high, 8'b0} + 28'(udp_low) + 28'(udp_length) + 28'd17;
      udp_fold      <= 17'(udp_sum[15:0]) + 17'(udp_sum[27:16]);
      udp_folded    <= udp_fold[15:0] + 16'(udp_fold[16]);
      datagram_last <= first_word[10:0] + 11'd13;
      datagram_before_last <= first_word[10:0] + 11'd12;
    end
  end

  // Judge the checks from the latched fields, one register stage ahead of
  // the frame end. The count of bytes after the datagram is final only with
  // the last byte, so the frame end reads it directly.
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
      is_ipv4         <= 1'b0;
      is_arp          <= 1'b0;
      length_ok       <= 1'b0;
      destination_bad <= 1'b0;
      type_bad        <= 1'b0;
      arp_bad         <= 1'b0;
      header_bad      <= 1'b0;
      route_bad       <= 1'b0;
      port_bad        <= 1'b0;
      udp_bad         <= 1'b0;
    end else begin
      is_ipv4         <= ether_type == TYPE_IPV4;
      is_arp          <= ether_type == TYPE_ARP;
      length_ok       <= total_length >= 16'd28 && total_length <= 16'd1500;
      destination_bad <= destination != mac_local && !(is_arp && destination == '1);
      type_bad        <= !is_ipv4 && !is_arp;
      arp_bad         <= is_arp && (first_word != 32'h0001_0800 || second_word != 32'h0604_0001
                                    || last_word != ip_local);
      header_bad      <= is_ipv4 && (first_word[31:24] != 8'h45 || second_word[13:0] != '0
                                     || !length_ok || header_folded != 16'hFFFF);
      route_bad       <= is_ipv4 && (destination_ip != ip_local || protocol != 8'd17);
      port_bad        <= is_ipv4 && destination_port != command_port;
      udp_bad         <= is_ipv4 && (udp_length != total_length - 16'd20 || last_word[15:0] == '0
                                     || udp_folded != 16'hFFFF);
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
