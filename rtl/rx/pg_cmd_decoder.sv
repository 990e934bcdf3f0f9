// Command decoder

module pg_cmd_decoder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        board_rst_n,
  input  logic        tx_core_rst_n,
  input  logic        rx_core_rst_n,
  input  logic        tx_reset_busy,

  // command ring, read side
  input  logic        available,
  output logic        take,
  output logic        done,
  input  logic [1:0]  read_slot,
  output logic        rd_en,
  output logic [10:0] rd_addr,
  input  logic [31:0] rd_data,

  // register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata,

  // response port of the packer
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [31:0] resp_data,
  output logic        resp_last,
  output logic        resp_raw,
  output logic [47:0] resp_mac,
  output logic [31:0] resp_ip,
  output logic [15:0] resp_src_port,
  output logic [15:0] resp_dst_port,
  input  logic        resp_busy,

  input  logic [3:0]  head_lost,
  input  logic [47:0] mac_local,
  input  logic [31:0] ip_local,
  input  logic [15:0] command_port,

  output logic [31:0] responses,
  output logic [31:0] refused,
  output logic [31:0] arp_replies,
  output logic [31:0] resent
);

  localparam logic [7:0] OP_READ       = 8'h01;
  localparam logic [7:0] OP_WRITE      = 8'h02;
  localparam logic [7:0] OP_COMMIT     = 8'h03;
  localparam logic [7:0] OP_RESET      = 8'h04;
  localparam logic [7:0] OP_TRACE_READ = 8'h05;
  localparam logic [7:0] OP_PING       = 8'h06;

  localparam logic [7:0] STATUS_DONE     = 8'h00;
  localparam logic [7:0] STATUS_REJOIN   = 8'h01;
  localparam logic [7:0] STATUS_BUSY     = 8'h02;
  localparam logic [7:0] STATUS_BAD_OP   = 8'h03;
  localparam logic [7:0] STATUS_BAD_ADDR = 8'h04;

  localparam logic [15:0] DOMAIN_RESET_ADDR = 16'h0005;
  localparam logic [15:0] HEAD_BLOCK        = 16'h0100;
  localparam logic [3:0]  COMMIT_OFFSET     = 4'h8;
  localparam logic [3:0]  STATUS_OFFSET     = 4'h9;
  localparam logic [3:0]  ROTATION_OFFSET   = 4'hA;

  localparam logic [15:0] READ_MAX  = 16'd364;
  localparam logic [15:0] WRITE_MAX = 16'd365;

  localparam logic [15:0] TRACE_STATUS_ADDR = 16'h0701;
  localparam logic [15:0] TRACE_WINDOW      = 16'h4000;
  localparam logic [15:0] TRACE_READ_MAX    = 16'd121;
  localparam logic [32:0] TRACE_ENTRIES     = 33'd4096;

  // slot words read ahead of the action: the ring header, the command header
  // and the first data word
  localparam int          LOAD_WORDS = 9;
  localparam logic [8:0]  FIRST_DATA_WORD = 9'd11;

  // resend table
  localparam int SOURCES = 4;
  localparam int KEPT_WORDS_LOG2 = 9;

  function automatic logic [8:0] load_word(input logic [3:0] index);
    return (index < 4'd5) ? 9'(index) : 9'(index) + 9'd3;
  endfunction

  // zero the bytes of a header word that lie beyond the payload
  function automatic logic [31:0] payload_bytes(input logic [31:0] word, input logic [10:0] first,
                                                input logic [10:0] length);
    logic [31:0] masked;
    for (int i = 0; i < 4; i++)
      masked[31 - 8*i -: 8] = (first + 11'(i) < length) ? word[31 - 8*i -: 8] : 8'd0;
    return masked;
  endfunction

  typedef enum logic [4:0] {
    IDLE,
    LOAD,
    CHECK,
    ANSWER,
    ARP_REPLY,
    DRAIN,
    READ_WORDS,
    WRITE_WORDS,
    COMMIT_STATUS,
    COMMIT_ARM,
    COMMIT_POLL,
    COMMIT_ROTATION,
    RESET_WRITE,
    RESET_ENTER,
    RESET_LEAVE,
    RESET_RX,
    TRACE_STATUS,
    REPLAY
  } state_e;

  state_e      state;

  // command fields
  logic [1:0]  slot;
  logic        is_arp;
  logic [10:0] payload_length;
  logic [7:0]  opcode;
  logic [15:0] sequence_number;
  logic [31:0] address;
  logic [15:0] length;
  logic [7:0]  status;
  logic [31:0] rotation;
  logic [15:0] answer_length;
  logic        answer_data;
  logic        answer_then_reset;

  // ring reads, two cycles from request to capture
  logic [3:0]  load_index;
  logic [3:0]  fetch_tag;
  logic        fetched;
  logic [3:0]  fetched_tag;
  logic [31:0] data_word;
  logic        data_ready;
  logic [8:0]  data_fetch;

  // register bus
  logic        bus_pending;
  logic        bus_idle;
  logic [15:0] words_left;
  logic [15:0] next_addr;

  // response queue of two words
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        pop;
  logic        spare_valid_next;
  logic [2:0]  answer_index;
  logic        answer_refused;

  // resend table and kept responses
  logic [SOURCES-1:0]                       entry_valid;
  logic [SOURCES-1:0][31:0]                 entry_ip;
  logic [SOURCES-1:0][15:0]                 entry_port;
  logic [SOURCES-1:0][15:0]                 entry_sequence;
  logic [SOURCES-1:0][KEPT_WORDS_LOG2-1:0]  entry_words;
  logic [SOURCES-1:0][1:0]                  entry_age;
  logic [SOURCES-1:0]                       source_hit;
  logic [SOURCES-1:0]                       sequence_hit;
  logic [1:0]                               hit_entry;
  logic [1:0]                               free_entry;
  logic                                     any_free;
  logic [1:0]                               oldest_entry;
  logic                                     keepable;
  logic                                     resend;
  logic                                     keeping;
  logic                                     replaying;
  logic [1:0]                               kept_entry;
  logic [1:0]                               kept_entry_next;
  logic [KEPT_WORDS_LOG2-1:0]               kept_index;
  logic                                     kept_write;
  logic [10:0]                              kept_write_addr;
  logic [31:0]                              kept_write_data;
  logic                                     kept_read;
  logic                                     kept_valid;
  logic [31:0]                              kept_rdata;

  assign bus_idle = !bus_valid && (!bus_pending || bus_rvalid);

  // take nothing while an rx reset is seen, so a RESET of rx ends first
  assign take = (state == IDLE) && available && rx_core_rst_n;

  assign resp_valid = out_valid;
  assign resp_data  = out_data;
  assign resp_last  = out_last;
  assign pop        = out_valid && resp_ready;
  assign spare_valid_next = pop ? (spare_valid && push) : (spare_valid || (push && out_valid));

  // free the slot once the packer has taken the last word
  assign done = pop && out_last;

  // check the command and pick its status
  logic [7:0]  check_status;
  logic        length_ok;
  logic        range_ok;
  logic [32:0] range_end;

  assign range_end = {1'b0, address} + 33'(length);

  always_comb begin
    range_ok  = range_end <= 33'h1_0000;
    length_ok = 1'b1;
    check_status = STATUS_DONE;
    unique case (opcode)
      OP_READ:  length_ok = length != '0 && length <= READ_MAX;
      OP_WRITE: length_ok = length != '0 && length <= WRITE_MAX &&
                            13'(payload_length) >= 13'd12 + 13'({length[8:0], 2'b00});
      OP_COMMIT: range_ok = address < 32'd4;
      OP_RESET:  range_ok = address != '0 && address <= 32'hFF && !(address[0] && address[2]);
      OP_PING:   range_ok = 1'b1;
      OP_TRACE_READ: begin
        length_ok = length != '0 && length <= TRACE_READ_MAX;
        range_ok  = range_end <= TRACE_ENTRIES;
      end
      default: ;
    endcase

    if (payload_length < 11'd12) check_status = STATUS_BAD_OP;
    else if (opcode == '0 || opcode > OP_PING) check_status = STATUS_BAD_OP;
    else if (!length_ok) check_status = STATUS_BAD_OP;
    else if (!range_ok) check_status = STATUS_BAD_ADDR;
  end

  // pick the response word to queue
  logic [1:0] head;
  assign head = address[1:0];

  always_comb begin
    push      = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    if (state == ANSWER && !spare_valid) begin
      push = 1'b1;
      unique case (answer_index[1:0])
        2'd0: push_data = {opcode | 8'h80, status, sequence_number};
        2'd1: push_data = address;
        2'd2: push_data = {answer_length, 16'd0};
        default: begin
          push_data = rotation;
          push_last = !answer_data;
        end
      endcase
    end else if (state == ARP_REPLY && !spare_valid) begin
      push      = 1'b1;
      push_last = answer_index == 3'd6;
      unique case (answer_index)
        3'd0: push_data = {16'd1, 16'h0800};
        3'd1: push_data = {8'd6, 8'd4, 16'd2};
        3'd2: push_data = mac_local[47:16];
        3'd3: push_data = {mac_local[15:0], ip_local[31:16]};
        3'd4: push_data = {ip_local[15:0], resp_mac[47:32]};
        3'd5: push_data = resp_mac[31:0];
        default: push_data = resp_ip;
      endcase
    end else if (state == READ_WORDS && bus_rvalid) begin
      push      = 1'b1;
      push_data = bus_rdata;
      push_last = words_left == '0;
    end else if (state == REPLAY && kept_valid) begin
      push      = 1'b1;
      push_data = kept_rdata;
      push_last = words_left == '0;
    end
  end

  // queue response words
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      out_last    <= 1'b0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
      spare_last  <= 1'b0;
    end else begin
      if (pop) begin
        if (spare_valid) begin
          out_data    <= spare_data;
          out_last    <= spare_last;
          spare_valid <= push;
          spare_data  <= push_data;
          spare_last  <= push_last;
        end else if (push) begin
          out_data <= push_data;
          out_last <= push_last;
        end else begin
          out_valid <= 1'b0;
        end
      end else if (push) begin
        if (!out_valid) begin
          out_valid <= 1'b1;
          out_data  <= push_data;
          out_last  <= push_last;
        end else begin
          spare_valid <= 1'b1;
          spare_data  <= push_data;
          spare_last  <= push_last;
        end
      end
    end
  end

  // count responses as the packer takes their last word
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      responses   <= '0;
      refused     <= '0;
      arp_replies <= '0;
      resent      <= '0;
    end else if (pop && out_last) begin
      if (resp_raw) begin
        arp_replies <= arp_replies + 1'b1;
      end else begin
        responses <= responses + 1'b1;
        if (answer_refused) refused <= refused + 1'b1;
        if (replaying) resent <= resent + 1'b1;
      end
    end
  end

  // Compare the command's source and number with the table a cycle after
  // they are read from the slot. The last of them arrives three cycles
  // before CHECK, so CHECK sees settled hits.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_hit   <= '0;
      sequence_hit <= '0;
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        source_hit[i]   <= entry_valid[i] && entry_ip[i] == resp_ip && entry_port[i] == resp_dst_port;
        sequence_hit[i] <= entry_sequence[i] == sequence_number;
      end
    end
  end

  // pick the entry of the source, else a free one, else the oldest
  always_comb begin
    hit_entry    = '0;
    free_entry   = '0;
    oldest_entry = '0;
    any_free     = 1'b0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (source_hit[i]) hit_entry = 2'(i);
      if (!entry_valid[i]) begin
        free_entry = 2'(i);
        any_free   = 1'b1;
      end
      if (entry_age[i] == 2'(SOURCES - 1)) oldest_entry = 2'(i);
    end
  end

  assign keepable = !is_arp && payload_length >= 11'd12;
  assign resend   = keepable && |(source_hit & sequence_hit);

  always_comb begin
    if (|source_hit) kept_entry_next = hit_entry;
    else if (any_free) kept_entry_next = free_entry;
    else kept_entry_next = oldest_entry;
  end

  // Keep the table through every reset but the board reset, so a command
  // resent after the reset that it asked for is answered from its copy.
  always_ff @(posedge core_clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      entry_valid     <= '0;
      entry_ip        <= '0;
      entry_port      <= '0;
      entry_sequence  <= '0;
      entry_words     <= '0;
      for (int i = 0; i < SOURCES; i++) entry_age[i] <= 2'(i);
      kept_write      <= 1'b0;
      kept_write_addr <= '0;
      kept_write_data <= '0;
    end else begin
      // empty the entry that a command's response will take
      if (state == CHECK && keepable && !resend) begin
        entry_valid[kept_entry_next]    <= 1'b0;
        entry_ip[kept_entry_next]       <= resp_ip;
        entry_port[kept_entry_next]     <= resp_dst_port;
        entry_sequence[kept_entry_next] <= sequence_number;
      end

      // copy each response word, and fill the entry at the last
      kept_write      <= keeping && push;
      kept_write_addr <= {kept_entry, kept_index};
      kept_write_data <= push_data;
      if (keeping && push && push_last) begin
        entry_valid[kept_entry] <= 1'b1;
        entry_words[kept_entry] <= kept_index + 1'b1;
        for (int i = 0; i < SOURCES; i++)
          if (i == int'(kept_entry)) entry_age[i] <= '0;
          else if (entry_age[i] < entry_age[kept_entry]) entry_age[i] <= entry_age[i] + 1'b1;
      end
    end
  end

  // read a kept word whenever the queue will have room for it
  assign kept_read = state == REPLAY && words_left != '0 && !spare_valid_next;

  pg_ram_1r1w #(.WIDTH(32), .DEPTH(SOURCES << KEPT_WORDS_LOG2), .COLLISION_UNDEFINED(1'b1)) kept_responses (
    .clk     (core_clk),
    .wr_en   (kept_write),
    .wr_addr (kept_write_addr),
    .wr_data (kept_write_data),
    .rd_en   (kept_read),
    .rd_addr ({kept_entry, kept_index}),
    .rd_data (kept_rdata)
  );

  // capture the slot words that come back from the ring
  logic [31:0] header_word;

  assign header_word = payload_bytes(rd_data, {5'd0, fetched_tag - 4'd5, 2'b00}, payload_length);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetched         <= 1'b0;
      fetched_tag     <= '0;
      is_arp          <= 1'b0;
      payload_length  <= '0;
      resp_mac        <= '0;
      resp_ip         <= '0;
      resp_dst_port   <= '0;
      opcode          <= '0;
      sequence_number <= '0;
      address         <= '0;
      length          <= '0;
    end else begin
      fetched     <= rd_en;
      fetched_tag <= fetch_tag;
      if (fetched) begin
        unique case (fetched_tag)
          4'd0: begin
            is_arp         <= rd_data[31];
            payload_length <= rd_data[10:0];
          end
          4'd1: resp_mac[47:32] <= rd_data[15:0];
          4'd2: resp_mac[31:0]  <= rd_data;
          4'd3: resp_ip         <= rd_data;
          4'd4: resp_dst_port   <= rd_data[15:0];
          4'd5: begin
            opcode          <= header_word[31:24];
            sequence_number <= header_word[15:0];
          end
          4'd6: address <= header_word;
          4'd7: length  <= header_word[31:16];
          default: ;
        endcase
      end
    end
  end

  // run the command
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state             <= IDLE;
      slot              <= '0;
      status            <= '0;
      rotation          <= '1;
      answer_length     <= '0;
      answer_data       <= 1'b0;
      answer_then_reset <= 1'b0;
      answer_index      <= '0;
      answer_refused    <= 1'b0;
      resp_raw          <= 1'b0;
      resp_src_port     <= '0;
      load_index        <= '0;
      rd_en             <= 1'b0;
      rd_addr           <= '0;
      fetch_tag         <= '0;
      data_word         <= '0;
      data_ready        <= 1'b0;
      data_fetch        <= '0;
      bus_valid         <= 1'b0;
      bus_write         <= 1'b0;
      bus_addr          <= '0;
      bus_wdata         <= '0;
      bus_pending       <= 1'b0;
      words_left        <= '0;
      next_addr         <= '0;
      keeping           <= 1'b0;
      replaying         <= 1'b0;
      kept_entry        <= '0;
      kept_index        <= '0;
      kept_valid        <= 1'b0;
    end else begin
      rd_en <= 1'b0;

      // step through the kept response, writing or reading
      kept_valid <= kept_read;
      if ((keeping && push) || kept_read) kept_index <= kept_index + 1'b1;
      if (keeping && push && push_last) keeping <= 1'b0;

      // track the bus request in flight
      if (bus_valid && bus_ready) begin
        bus_valid   <= 1'b0;
        bus_pending <= 1'b1;
      end else if (bus_rvalid) begin
        bus_pending <= 1'b0;
      end

      // take the prefetched data word
      if (fetched && fetched_tag == 4'd8) begin
        data_word  <= rd_data;
        data_ready <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (take) begin
            state      <= LOAD;
            load_index <= '0;
            data_ready <= 1'b0;
          end
        end

        // read the slot header and the first data word
        LOAD: begin
          if (load_index != 4'(LOAD_WORDS)) begin
            if (load_index == '0) slot <= read_slot;
            rd_en      <= 1'b1;
            rd_addr    <= {(load_index == '0) ? read_slot : slot, load_word(load_index)};
            fetch_tag  <= load_index;
            load_index <= load_index + 1'b1;
          end else if (!rd_en && !fetched) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          status            <= check_status;
          rotation          <= '1;
          answer_index      <= '0;
          answer_refused    <= check_status != STATUS_DONE;
          answer_then_reset <= 1'b0;
          answer_data       <= 1'b0;
          resp_raw          <= is_arp;
          resp_src_port     <= command_port;
          words_left        <= length;
          keeping           <= keepable && !resend;
          replaying         <= resend;
          kept_entry        <= resend ? hit_entry : kept_entry_next;
          kept_index        <= '0;
          next_addr         <= address[15:0];
          data_fetch        <= 9'd1;
          if ((opcode == OP_READ || opcode == OP_TRACE_READ) && check_status != STATUS_DONE)
            answer_length <= '0;
          else
            answer_length <= length;

          if (is_arp) begin
            state <= ARP_REPLY;
          end else if (resend) begin
            answer_refused <= 1'b0;
            words_left     <= 16'(entry_words[hit_entry]);
            state          <= REPLAY;
          end else if (check_status != STATUS_DONE) begin
            state <= ANSWER;
          end else begin
            unique case (opcode)
              OP_READ: begin
                answer_data <= 1'b1;
                state       <= ANSWER;
              end
              OP_WRITE:  state <= WRITE_WORDS;
              OP_TRACE_READ: begin
                bus_valid  <= 1'b1;
                bus_write  <= 1'b0;
                bus_addr   <= TRACE_STATUS_ADDR;
                words_left <= {length[14:0], 1'b0} + length;
                next_addr  <= TRACE_WINDOW | {2'b00, address[11:0], 2'b00};
                state      <= TRACE_STATUS;
              end
              OP_COMMIT: begin
                bus_valid <= 1'b1;
                bus_write <= 1'b0;
                bus_addr  <= HEAD_BLOCK | {10'd0, head, STATUS_OFFSET};
                state     <= COMMIT_STATUS;
              end
              OP_RESET: begin
                // A tx reset clears the response handoff, so its response
                // follows the reset. Every other response goes first.
                if (address[2]) begin
                  state <= RESET_WRITE;
                end else begin
                  answer_then_reset <= 1'b1;
                  state             <= ANSWER;
                end
              end
              default: state <= ANSWER;
            endcase
          end
        end

        // queue the four header words
        ANSWER: begin
          if (push) begin
            answer_index <= answer_index + 1'b1;
            if (answer_index == 3'd3) state <= answer_data ? READ_WORDS : DRAIN;
          end
        end

        ARP_REPLY: begin
          if (push) begin
            answer_index <= answer_index + 1'b1;
            if (answer_index == 3'd6) state <= DRAIN;
          end
        end

        // wait for the packer to take the last word
        DRAIN: begin
          if (!out_valid && !spare_valid) begin
            if (answer_then_reset) begin
              state <= RESET_WRITE;
            end else begin
              state <= IDLE;
            end
          end
        end

        // read a word whenever the queue will have room for its answer
        READ_WORDS: begin
          if (bus_idle && words_left != '0 && !spare_valid_next) begin
            bus_valid  <= 1'b1;
            bus_write  <= 1'b0;
            bus_addr   <= next_addr;
            words_left <= words_left - 1'b1;

            // step over word 3 of each trace entry
            if (opcode == OP_TRACE_READ && next_addr[1:0] == 2'd2) next_addr <= next_addr + 16'd2;
            else next_addr <= next_addr + 1'b1;
          end else if (bus_rvalid && words_left == '0) begin
            state <= DRAIN;
          end
        end

        // write each data word as the ring delivers it, fetching the next
        WRITE_WORDS: begin
          if (bus_idle && words_left != '0 && data_ready) begin
            bus_valid  <= 1'b1;
            bus_write  <= 1'b1;
            bus_addr   <= next_addr;
            bus_wdata  <= data_word;
            next_addr  <= next_addr + 1'b1;
            words_left <= words_left - 1'b1;
            data_ready <= 1'b0;
            if (words_left != 16'd1) begin
              rd_en      <= 1'b1;
              rd_addr    <= {slot, FIRST_DATA_WORD + data_fetch};
              fetch_tag  <= 4'd8;
              data_fetch <= data_fetch + 1'b1;
            end
          end else if (bus_rvalid && words_left == '0) begin
            state <= ANSWER;
          end
        end

        // answer busy while the capture runs, or read its entries
        TRACE_STATUS: begin
          if (bus_rvalid) begin
            rotation <= bus_rdata;
            if (bus_rdata[1:0] == 2'd1 || bus_rdata[1:0] == 2'd2) begin
              status        <= STATUS_BUSY;
              answer_length <= '0;
            end else begin
              answer_data   <= 1'b1;
              answer_length <= words_left;
            end
            state <= ANSWER;
          end
        end

        // answer busy if armed, or arm the head
        COMMIT_STATUS: begin
          if (bus_rvalid) begin
            if (bus_rdata[0]) begin
              status <= STATUS_BUSY;
              state  <= ANSWER;
            end else begin
              bus_valid <= 1'b1;
              bus_write <= 1'b1;
              bus_addr  <= HEAD_BLOCK | {10'd0, head, COMMIT_OFFSET};
              bus_wdata <= 32'd1;
              state     <= COMMIT_ARM;
            end
          end
        end

        COMMIT_ARM: begin
          if (bus_rvalid) begin
            bus_valid <= 1'b1;
            bus_write <= 1'b0;
            bus_addr  <= HEAD_BLOCK | {10'd0, head, STATUS_OFFSET};
            state     <= COMMIT_POLL;
          end
        end

        // poll until armed clears or the head goes lost
        COMMIT_POLL: begin
          if (bus_rvalid) begin
            if (!bus_rdata[0] && bus_rdata[1]) begin
              status <= STATUS_REJOIN;
              state  <= ANSWER;
            end else if (!bus_rdata[0]) begin
              bus_valid <= 1'b1;
              bus_write <= 1'b0;
              bus_addr  <= HEAD_BLOCK | {10'd0, head, ROTATION_OFFSET};
              state     <= COMMIT_ROTATION;
            end else if (head_lost[head]) begin
              status <= STATUS_REJOIN;
              state  <= ANSWER;
            end else begin
              bus_valid <= 1'b1;
              bus_write <= 1'b0;
              bus_addr  <= HEAD_BLOCK | {10'd0, head, STATUS_OFFSET};
            end
          end
        end

        COMMIT_ROTATION: begin
          if (bus_rvalid) begin
            rotation <= bus_rdata;
            state    <= ANSWER;
          end
        end

        // write DOMAIN_RESET once the bus is free
        RESET_WRITE: begin
          if (!bus_valid && !bus_pending && !resp_busy) begin
            bus_valid <= 1'b1;
            bus_write <= 1'b1;
            bus_addr  <= DOMAIN_RESET_ADDR;
            bus_wdata <= address;
            state     <= address[2] ? RESET_ENTER : RESET_RX;
          end
        end

        // Wait for the clock block's tx state, which rises in the cycle after
        // the write's request and falls only when the reset that covers it
        // ends. The synchronized tx reset alone can be the tail of an earlier
        // reset.
        RESET_ENTER: if (!bus_pending && !bus_valid && tx_reset_busy) state <= RESET_LEAVE;
        RESET_LEAVE: if (!tx_reset_busy && tx_core_rst_n) state <= ANSWER;

        // let an rx reset clear the ring before the next take
        RESET_RX: begin
          if (!bus_pending && !bus_valid && (!address[3] || !rx_core_rst_n)) state <= IDLE;
        end

        // send the kept response again
        REPLAY: begin
          if (kept_read) words_left <= words_left - 1'b1;
          if (push && push_last) state <= DRAIN;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
