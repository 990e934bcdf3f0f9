// UDP and IPv4 framing

module pg_udp_tx (
  input  logic        tx_clk,
  input  logic        tx_rst_n,

  input  logic [1:0]  slot_available,
  output logic [1:0]  slot_take,
  output logic [1:0]  slot_done,
  output logic        buf_rd_en,
  output logic        buf_rd_ring,
  output logic [8:0]  buf_rd_word,
  input  logic [31:0] buf_rd_data,

  input  logic [47:0] mac_local,
  input  logic [47:0] mac_host,
  input  logic [31:0] ip_local,
  input  logic [31:0] ip_host,
  input  logic [31:0] udp_ports,

  output logic        frame_valid,
  input  logic        frame_start,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  input  logic        byte_ready,
  input  logic        frame_done
);

  localparam logic [15:0] TYPE_IPV4     = 16'h0800;
  localparam logic [15:0] TYPE_ARP      = 16'h0806;
  localparam logic [8:0]  FIRST_PAYLOAD = 9'd5;

  // version, IHL and TOS, flags and fragment offset, TTL and protocol
  localparam logic [15:0] IP_CONSTANTS = 16'h4500 + 16'h4000 + 16'h4011;

  typedef enum logic [1:0] {
    IDLE,
    PREFIX,
    READY,
    DATA
  } state_e;

  state_e      state;
  logic        ring;
  logic        wire_ring;
  logic        prefer_response;
  logic        record_frame;
  logic        choose_response;
  logic        next_slot;
  logic [6:0]  prefix_step;

  logic        raw;
  logic [10:0] payload_length;
  logic [15:0] payload_sum;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [15:0] identification;
  logic [15:0] frame_identification;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [15:0] udp_length_term;

  logic [10:0] sum_stage;
  logic [15:0] ip_term;
  logic [15:0] udp_term;
  logic [15:0] ip_term_q;
  logic [15:0] udp_term_q;
  logic        sum_add;
  logic        sum_fold;
  logic        sum_store;
  logic [19:0] ip_sum;
  logic [19:0] udp_sum;
  logic [15:0] ip_checksum;
  logic [15:0] udp_checksum;

  logic [3:0]  header_words;
  logic [10:0] position;
  logic [10:0] before_last;
  logic [31:0] word_now;
  logic [31:0] word_next;
  logic [10:2] header_select;
  logic [8:0]  fetch_word;
  logic        fetch_in_payload;
  logic        fetch_due;
  logic        fetch;
  logic [1:0]  fetch_pending;
  logic [1:0]  fetch_from_ram;
  logic [31:0] header_word [11];
  logic [31:0] header_part [4];
  logic [31:0] header_value;

  // frame fields
  assign header_words = raw ? 4'd4 : 4'd11;

  // The frame starts with two pad bytes, so every header field and the
  // payload fall on whole 32-bit words.
  assign header_word[0]  = {16'd0, dst_mac[47:32]};
  assign header_word[1]  = dst_mac[31:0];
  assign header_word[2]  = mac_local[47:16];
  assign header_word[3]  = {mac_local[15:0], raw ? TYPE_ARP : TYPE_IPV4};
  assign header_word[4]  = {16'h4500, total_length};
  assign header_word[5]  = {frame_identification, 16'h4000};
  assign header_word[6]  = {16'h4011, ip_checksum};
  assign header_word[7]  = ip_local;
  assign header_word[8]  = dst_ip;
  assign header_word[9]  = {src_port, dst_port};
  assign header_word[10] = {udp_length, udp_checksum};

  // checksum terms, one a cycle from a one-hot stage
  assign ip_term  = ({16{sum_stage[0]}} & IP_CONSTANTS) |
                    ({16{sum_stage[1]}} & total_length) |
                    ({16{sum_stage[2]}} & frame_identification) |
                    ({16{sum_stage[4]}} & ip_local[31:16]) |
                    ({16{sum_stage[5]}} & ip_local[15:0]) |
                    ({16{sum_stage[6]}} & dst_ip[31:16]) |
                    ({16{sum_stage[7]}} & dst_ip[15:0]);
  assign udp_term = ({16{sum_stage[0]}} & payload_sum) |
                    ({16{sum_stage[1]}} & udp_length_term) |
                    ({16{sum_stage[2]}} & src_port) |
                    ({16{sum_stage[3]}} & dst_port) |
                    ({16{sum_stage[4]}} & ip_local[31:16]) |
                    ({16{sum_stage[5]}} & ip_local[15:0]) |
                    ({16{sum_stage[6]}} & dst_ip[31:16]) |
                    ({16{sum_stage[7]}} & dst_ip[15:0]);

  // Take the next slot with the last byte of a frame, alternating between
  // the rings, so its prefix is read within the FCS and the gap. After a
  // frame that a count record closed, take the point ring again if it holds
  // a slot. Records that meet would otherwise each wait behind a response
  // and hold the lane ports past their input queues' headroom.
  assign choose_response = slot_available[1] &&
                           ((prefer_response && !record_frame) || !slot_available[0]);
  assign next_slot       = (state == IDLE || (state == DATA && byte_ready && byte_last)) &&
                           (slot_available != '0);

  always_comb begin
    slot_take = '0;
    if (next_slot) slot_take[choose_response] = 1'b1;
  end

  // read the slot
  assign fetch       = byte_ready && fetch_due;
  assign buf_rd_ring = ring;
  assign buf_rd_en   = (state == PREFIX && prefix_step[6:5] == '0) || (fetch && fetch_in_payload);
  assign buf_rd_word = (state == PREFIX) ?
                       {6'd0, prefix_step[4], prefix_step[2] | prefix_step[3],
                        prefix_step[1] | prefix_step[3]} :
                       fetch_word;

  // release the slot when its frame has left the MAC
  always_comb begin
    slot_done = '0;
    slot_done[wire_ring] = frame_done;
  end

  // send the word register's top byte, so the MAC takes it from a flop
  assign frame_valid = (state == READY);
  assign byte_data   = word_now[31:24];

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      state                <= IDLE;
      ring                 <= 1'b0;
      wire_ring            <= 1'b0;
      prefer_response      <= 1'b0;
      record_frame         <= 1'b0;
      prefix_step          <= '0;
      raw                  <= 1'b0;
      payload_length       <= '0;
      payload_sum          <= '0;
      dst_mac              <= '0;
      dst_ip               <= '0;
      src_port             <= '0;
      dst_port             <= '0;
      identification       <= '0;
      frame_identification <= '0;
      total_length         <= '0;
      udp_length           <= '0;
      udp_length_term      <= '0;
      sum_stage            <= '0;
      ip_term_q            <= '0;
      udp_term_q           <= '0;
      sum_add              <= 1'b0;
      sum_fold             <= 1'b0;
      sum_store            <= 1'b0;
      ip_sum               <= '0;
      udp_sum              <= '0;
      ip_checksum          <= '0;
      udp_checksum         <= '0;
      position             <= '0;
      before_last          <= '0;
      byte_last            <= 1'b0;
      word_now             <= '0;
      word_next            <= '0;
      header_select        <= '0;
      fetch_word           <= '0;
      fetch_in_payload     <= 1'b0;
      fetch_due            <= 1'b0;
      fetch_pending        <= '0;
      fetch_from_ram       <= '0;
      header_part          <= '{default: '0};
      header_value         <= '0;
    end else begin
      // Select the header word in two registered steps from a one-hot
      // select, which the buffer read's two cycles leave room for.
      fetch_pending  <= {fetch_pending[0], fetch};
      fetch_from_ram <= {fetch_from_ram[0], fetch_in_payload};
      header_part[0] <= (header_select[2] ? header_word[2] : '0) |
                        (header_select[3] ? header_word[3] : '0);
      header_part[1] <= (header_select[4] ? header_word[4] : '0) |
                        (header_select[5] ? header_word[5] : '0);
      header_part[2] <= (header_select[6] ? header_word[6] : '0) |
                        (header_select[7] ? header_word[7] : '0);
      header_part[3] <= (header_select[8] ? header_word[8] : '0) |
                        (header_select[9] ? header_word[9] : '0) |
                        (header_select[10] ? header_word[10] : '0);
      header_value   <= header_part[0] | header_part[1] | header_part[2] | header_part[3];
      if (fetch_pending[1]) word_next <= fetch_from_ram[1] ? buf_rd_data : header_value;

      // Sum the checksums while the frame starts, one registered term a
      // cycle, then fold the carries twice, which is enough for eight
      // terms, and store both checksums. The header word with the IPv4
      // checksum is fetched 25 cycles after the frame starts at the
      // earliest, 14 cycles after the checksums are stored.
      sum_stage  <= {sum_stage[9:0], 1'b0};
      ip_term_q  <= ip_term;
      udp_term_q <= udp_term;
      sum_add    <= (sum_stage[7:0] != '0);
      sum_fold   <= sum_stage[8] || sum_stage[9];
      sum_store  <= sum_stage[10];
      if (sum_add) begin
        ip_sum  <= ip_sum + 20'(ip_term_q);
        udp_sum <= udp_sum + 20'(udp_term_q);
      end else if (sum_fold) begin
        ip_sum  <= 20'(ip_sum[15:0]) + 20'(ip_sum[19:16]);
        udp_sum <= 20'(udp_sum[15:0]) + 20'(udp_sum[19:16]);
      end
      if (sum_store) begin
        ip_checksum  <= ~ip_sum[15:0];
        udp_checksum <= (udp_sum[15:0] == 16'hFFFF) ? 16'hFFFF : ~udp_sum[15:0];
      end

      case (state)
        // read the descriptor and the response destination
        PREFIX: begin
          prefix_step <= {prefix_step[5:0], 1'b0};
          if (prefix_step[2]) begin
            raw             <= ring && buf_rd_data[31];
            record_frame    <= !ring && buf_rd_data[30];
            payload_length  <= buf_rd_data[26:16];
            payload_sum     <= buf_rd_data[15:0];
            total_length    <= 16'd28 + 16'(buf_rd_data[26:16]);
            udp_length      <= 16'd8 + 16'(buf_rd_data[26:16]);
            udp_length_term <= 16'd33 + {4'd0, buf_rd_data[26:16], 1'b0};
            dst_mac         <= mac_host;
            dst_ip          <= ip_host;
            src_port        <= udp_ports[31:16];
            dst_port        <= udp_ports[15:0];
          end
          if (prefix_step[3] && ring) {src_port, dst_port} <= buf_rd_data;
          if (prefix_step[4] && ring) dst_ip <= buf_rd_data;
          if (prefix_step[5] && ring) dst_mac[47:16] <= buf_rd_data;
          if (prefix_step[6]) begin
            if (ring) dst_mac[15:0] <= buf_rd_data[31:16];
            if (!raw) begin
              frame_identification <= identification;
              identification       <= identification + 1'b1;
              sum_stage            <= 11'd1;
              ip_sum               <= '0;
              udp_sum              <= '0;
            end
            state <= READY;
          end
        end

        // hold the first two words, the first past its pad bytes, until the
        // MAC starts the frame
        READY: begin
          word_now         <= header_word[0] << 16;
          word_next        <= header_word[1];
          header_select    <= 9'd1;
          fetch_in_payload <= 1'b0;
          fetch_due        <= 1'b0;
          fetch_word       <= FIRST_PAYLOAD;
          position         <= 11'd2;
          before_last      <= {5'd0, header_words, 2'b00} + payload_length - 11'd2;
          byte_last        <= 1'b0;
          if (frame_start) begin
            wire_ring <= ring;
            state     <= DATA;
          end
        end

        IDLE: ;

        default: begin
          // Flag the last byte and the next fetch one byte ahead, to keep
          // the compares off the paths into the slot take, the MAC and the
          // word registers.
          if (byte_ready) begin
            position  <= position + 1'b1;
            byte_last <= (position == before_last);
            fetch_due <= (position[1:0] == 2'd2);
            word_now <= {word_now[23:0], 8'd0};
            if (fetch) begin
              word_now <= word_next;
              if (fetch_in_payload) begin
                fetch_word <= fetch_word + 1'b1;
              end else begin
                header_select    <= {header_select[9:2], 1'b0};
                fetch_in_payload <= header_select[10] || (header_select[3] && raw);
              end
            end
            if (byte_last) state <= IDLE;
          end
        end
      endcase

      if (next_slot) begin
        ring            <= choose_response;
        prefer_response <= !choose_response;
        prefix_step     <= 7'd1;
        state           <= PREFIX;
      end
    end
  end

endmodule
