// Trace capture

module pg_trace
  import pg_pkg::*;
  import pg_trace_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic                                        sram_clk,
  input  logic                                        sram_rst_n,

  // sources
  input  logic [LANES-1:0]                            verdict_valid,
  input  verdict_t [LANES-1:0]                        verdict,
  input  logic                                        obs_token_valid,
  input  lane_token_t                                 obs_token,
  input  logic [HEADS-1:0]                            head_lost,
  input  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters,
  input  logic                                        sram_event_valid,
  input  sram_event_t                                 sram_event,
  input  logic [7:0]                                  domain_reset_req,
  input  logic [31:0]                                 datagrams_sent,
  input  logic [31:0]                                 points_sent,
  input  logic [31:0]                                 datagrams_flushed,
  input  logic [31:0]                                 records_sent,

  // register bus
  input  logic                                        reg_valid,
  input  logic                                        reg_write,
  input  logic [15:0]                                 reg_addr,
  input  logic [31:0]                                 reg_wdata,
  output logic                                        reg_ready,
  output logic                                        reg_rvalid,
  output logic [31:0]                                 reg_rdata
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    ARMED     = 2'd1,
    TRIGGERED = 2'd2,
    DONE      = 2'd3
  } state_e;

  localparam logic [17:0] LAST_RESET = {2'd3, 5'd31, 11'd1799};

  // settings
  logic [7:1]  classes;
  logic [7:0]  lane_mask;
  logic [3:0]  head_mask;
  position_t   pixel_first;
  position_t   pixel_last;
  logic [11:0] pre_depth;
  logic [11:0] post_count;
  logic        match_enable;
  logic [63:0] match_value;
  logic [63:0] match_mask;

  // capture state
  state_e      state;
  logic        running;
  logic [7:0]  capture_number;
  logic        triggered;
  logic        stopped;
  logic [31:0] lost_count;
  logic [31:0] written;
  logic [11:0] write_address;

  // the buffer is written as a ring from address 0 at the arm
  assign write_address = written[11:0];
  logic [12:0] kept;
  logic [11:0] first;
  logic [11:0] post_left;
  logic [11:0] trigger_index;

  // register bus actions of this cycle
  logic        accept;
  logic        bound_write;
  logic        arm;
  logic        stop;
  logic        mark;

  assign running = state == ARMED || state == TRIGGERED;

  // The capture's counts clear synchronously, in the core reset and its
  // first cycle and on an arm, so that the clear takes the flip-flops' set
  // and reset inputs instead of a LUT input per bit. The core clock runs
  // through every core reset.
  logic bus_alive;
  logic capture_clear;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) bus_alive <= 1'b0;
    else bus_alive <= 1'b1;
  end

  assign capture_clear = !bus_alive || arm;

  // Count core cycles from the core reset, as the distributor's stamp does,
  // so the two are equal in every cycle.
  logic [31:0]          stamp;
  logic [STAMP_LOW-1:0] stamp_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp      <= '0;
      stamp_last <= '0;
    end else begin
      stamp      <= stamp + 1'b1;
      stamp_last <= stamp[STAMP_LOW-1:0];
    end
  end

  // Slots other than the token slot keep only the low stamp bits, because an
  // event is written at most 16 cycles after its stamp. The write rebuilds
  // the upper bits from the count, one lower if the low bits have wrapped.
  logic [31:0] slot_stamp;
  logic [31:0] head_stamp;
  logic [31:STAMP_LOW] stamp_high_before;

  assign slot_stamp = 32'(stamp_last);
  assign head_stamp = 32'(stamp[STAMP_LOW-1:0]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) stamp_high_before <= '1;
    else if (stamp[STAMP_LOW-1:0] == '1) stamp_high_before <= stamp[31:STAMP_LOW];
  end

  // take events only while the capture runs, and none from the cycle of an arm
  logic gate;

  assign gate = running && !arm && !stop;

  // register the ports
  logic [LANES-1:0]  in_verdict_valid;
  verdict_t [LANES-1:0] in_verdict;
  logic              in_token_valid;
  lane_token_t       in_token;
  logic              in_reset_valid;
  logic [7:0]        in_reset;
  logic              in_mark;
  logic [31:0]       in_sent;
  logic              in_sent_last;
  logic [6:0]        in_points;
  logic [6:0]        in_points_last;
  logic              in_flushed;
  logic              in_flushed_last;
  logic              in_record;
  logic              in_record_last;
  logic              in_packer_gate;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_reset         <= '0;
      in_mark          <= 1'b0;
      in_sent          <= '0;
      in_sent_last     <= 1'b0;
      in_points        <= '0;
      in_points_last   <= '0;
      in_flushed       <= 1'b0;
      in_flushed_last  <= 1'b0;
      in_record        <= 1'b0;
      in_record_last   <= 1'b0;
      in_packer_gate   <= 1'b0;
    end else begin
      in_reset         <= domain_reset_req;
      in_mark          <= mark;
      in_sent          <= datagrams_sent;
      in_sent_last     <= in_sent[0];
      in_points        <= points_sent[6:0];
      in_points_last   <= in_points;
      in_flushed       <= datagrams_flushed[0];
      in_flushed_last  <= in_flushed;
      in_record        <= records_sent[0];
      in_record_last   <= in_record;
      in_packer_gate   <= gate;
    end
  end

  // the data registers need no reset, a valid flag qualifies each
  always_ff @(posedge core_clk) begin
    in_verdict <= verdict;
    in_token   <= obs_token;
  end

  // SRAM events, registered after the crossing
  logic        fifo_valid;
  logic        fifo_lost;
  sram_event_t fifo_event;
  logic        in_sram_valid;
  logic        in_sram_lost;
  sram_event_t in_sram;

  pg_trace_sram sram_crossing (
    .sram_clk    (sram_clk),
    .sram_rst_n  (sram_rst_n),
    .event_valid (sram_event_valid),
    .event_in    (sram_event),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .out_valid   (fifo_valid),
    .out_lost    (fifo_lost),
    .out_event   (fifo_event)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) in_sram <= '0;
    else in_sram <= fifo_event;
  end

  // Clear the valid flags synchronously while no event is taken, which
  // holds in every core reset.
  always_ff @(posedge core_clk) begin
    if (!gate) begin
      in_verdict_valid <= '0;
      in_token_valid   <= 1'b0;
      in_reset_valid   <= 1'b0;
      in_sram_valid    <= 1'b0;
      in_sram_lost     <= 1'b0;
    end else begin
      in_verdict_valid <= verdict_valid;
      in_token_valid   <= obs_token_valid;
      in_reset_valid   <= domain_reset_req != '0;
      in_sram_valid    <= fifo_valid;
      in_sram_lost     <= fifo_valid && fifo_lost;
    end
  end

  // Convert a written bound into a pixel index for the SRAM events, and
  // load it a cycle after the bound, as the filters of the other sources
  // see the bound.
  logic [17:0] index_first;
  logic [17:0] index_last;
  logic [17:0] index_written;
  logic        index_first_load;
  logic        index_last_load;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_written    <= '0;
      index_first_load <= 1'b0;
      index_last_load  <= 1'b0;
      index_first      <= '0;
      index_last       <= pixel_index(LAST_RESET[17:16], LAST_RESET[15:11], LAST_RESET[10:0]);
    end else begin
      index_written    <= pixel_index(reg_wdata[17:16], reg_wdata[15:11], reg_wdata[10:0]);
      index_first_load <= bound_write && reg_addr == 16'h070A;
      index_last_load  <= bound_write && reg_addr == 16'h070B;
      if (index_first_load) index_first <= index_written;
      if (index_last_load) index_last <= index_written;
    end
  end

  // Compare through a subtraction, which the carry chain takes in fewer
  // cells than the LUT form of a comparison.
  function automatic logic at_most(input logic [17:0] low, input logic [17:0] high);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = {1'b0, high} - {1'b0, low};
    return !difference[18];
  endfunction

  function automatic logic in_range(input position_t position, input position_t low,
                                    input position_t high);
    return at_most(low, position) && at_most(position, high);
  endfunction

  // filter each source and build its slot content
  logic [SLOTS-1:0] offer;
  slot_t            offered [SLOTS];

  // lane verdicts
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [1:0] HEAD = 2'(l / 2);
    logic accepted;

    assign accepted   = in_verdict[l].cause == CAUSE_POINT || in_verdict[l].cause == CAUSE_POINT_DROPPED;
    assign offered[l] = {slot_stamp, accepted ? TYPE_ACCEPTED : TYPE_REJECTED, 1'b0, HEAD, in_verdict[l]};
    assign offer[l]   = in_verdict_valid[l] && (accepted ? classes[1] : classes[2])
                        && lane_mask[l] && head_mask[HEAD]
                        && in_range({HEAD, in_verdict[l].channel, in_verdict[l].bin}, pixel_first, pixel_last);
  end

  // distributor tokens, stamped with their own arrival stamp
  logic [95:0]             token_word;
  logic [4:0]              token_channel;
  logic                    token_has_pixel;
  logic [2:0]              token_lane;
  logic [PAYLOAD_BITS-1:0] token_payload;

  assign token_word      = in_token.word;
  assign token_channel   = word_channel(token_word);
  assign token_has_pixel = in_token.kind == TOK_SHOT || in_token.kind == TOK_RETURN;
  assign token_lane      = {in_token.head, token_channel[4]};

  always_comb begin
    token_payload        = '0;
    token_payload[57:51] = {in_token.kind, in_token.head, in_token.rejoin, in_token.repaired,
                            in_token.spare[0]};
    unique case (in_token.kind)
      TOK_ROTATION: token_payload[50:27] = word_rotation(token_word);
      TOK_SHOT:     token_payload[50:0]  = {token_channel, word_bin(token_word), word_count(token_word),
                                            word_shot(token_word)};
      TOK_RETURN:   token_payload[50:9]  = {token_channel, word_bin(token_word), word_index(token_word),
                                            word_range(token_word), word_intensity(token_word)};
      default: ;
    endcase
  end

  assign offered[SLOT_TOKEN] = {in_token.stamp, TYPE_TOKEN, 1'b0, token_payload};
  assign offer[SLOT_TOKEN]   = in_token_valid && classes[3] && head_mask[in_token.head]
                               && (!token_has_pixel || (lane_mask[token_lane]
                                   && in_range({in_token.head, token_channel, word_bin(token_word)},
                                               pixel_first, pixel_last)));

  // SRAM accesses and the history clear
  logic sram_access;

  assign sram_access = in_sram.kind == SRAM_READ || in_sram.kind == SRAM_WRITE;
  assign offered[SLOT_SRAM] = sram_access
    ? {slot_stamp, TYPE_SRAM, 1'b0, in_sram.lane, in_sram.kind == SRAM_WRITE, in_sram.pixel, 36'b0}
    : {slot_stamp, TYPE_CONTROL, 1'b0, 1'b0, in_sram.kind == SRAM_CLEAR_DONE, 56'b0};
  assign offer[SLOT_SRAM] = in_sram_valid
    && (sram_access ? classes[5] && lane_mask[in_sram.lane] && head_mask[in_sram.lane[2:1]]
                      && in_range(in_sram.pixel, index_first, index_last)
                    : classes[6]);

  // domain reset requests
  assign offered[SLOT_RESET] = {slot_stamp, TYPE_CONTROL, 1'b0, 2'd2, in_reset, 48'b0};
  assign offer[SLOT_RESET]   = in_reset_valid && classes[6];

  // point datagrams released by tx
  assign offered[SLOT_DATAGRAM] = {slot_stamp, TYPE_DATAGRAM, 1'b0, in_flushed != in_flushed_last,
                                   in_points - in_points_last, in_record != in_record_last, 17'b0,
                                   in_sent};
  assign offer[SLOT_DATAGRAM]   = in_packer_gate && in_sent[0] != in_sent_last && classes[7];

  // marks of trigger writes
  assign offered[SLOT_MARK] = {slot_stamp, TYPE_MARK, 1'b0, {PAYLOAD_BITS{1'b0}}};
  assign offer[SLOT_MARK]   = in_mark;

  // head link events reach their slot through pending counts
  logic [HEADS-1:0] head_enable;
  logic       head_pick_valid;
  logic [1:0] head_pick_head;
  logic [2:0] head_pick_kind;
  logic [2:0] head_pick_number;
  logic       head_pick_take;
  logic [5:0] head_lost_steps;

  assign head_enable = (gate && classes[4]) ? head_mask : '0;

  pg_trace_head head_events (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .head_lost     (head_lost),
    .head_counters (head_counters),
    .enable        (head_enable),
    .clear         (capture_clear),
    .pick_valid    (head_pick_valid),
    .pick_head     (head_pick_head),
    .pick_kind     (head_pick_kind),
    .pick_number   (head_pick_number),
    .pick_take     (head_pick_take),
    .lost          (head_lost_steps)
  );

  assign offered[SLOT_HEAD] = {head_stamp, TYPE_HEAD, 1'b0, head_pick_head, head_pick_kind, head_pick_number, 50'b0};

  // slots and the merge
  logic [SLOTS-1:0]  slot_valid;
  slot_t             slot [SLOTS];
  logic [SLOTS-1:0]  load;
  logic [SLOTS-1:0]  loss_new;
  logic [SLOTS-1:0]  loss_pending;
  logic [SLOTS-1:0]  take;
  logic [SLOTS-1:0]  slot_free;
  logic [SLOTS-1:0]  lost_now;
  logic [SLOTS-1:0]  merge_above;
  logic [SLOTS-1:0]  merge_masked;
  logic              merge_found;
  logic [SLOTS-1:0]  merge_after;

  // take the lowest full slot above the last one taken, else the lowest
  assign merge_masked = slot_valid & merge_above;
  assign merge_found  = slot_valid != '0;

  always_comb begin
    logic [SLOTS-1:0] candidates;
    logic             found;
    candidates = (merge_masked != '0) ? merge_masked : slot_valid;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      take[s] = candidates[s] && !found;
      found   = found || candidates[s];
    end
  end

  assign slot_free = ~slot_valid | take;
  assign lost_now  = offer & ~slot_free;

  // Refill the head slot only once it is empty, so the pick of the pending
  // counts does not wait for the merge in the same cycle.
  assign head_pick_take = !slot_valid[SLOT_HEAD] && !arm;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      merge_after[s] = seen;
      seen = seen || take[s];
    end
  end

  // load each slot, and mark a loss on the next event of its source
  always_comb begin
    load     = offer & slot_free;
    loss_new = lost_now;
    load[SLOT_HEAD]     = head_pick_valid && head_pick_take;
    loss_new[SLOT_HEAD] = head_lost_steps != '0;
    loss_new[SLOT_SRAM] = lost_now[SLOT_SRAM] || in_sram_lost;
  end

  always_ff @(posedge core_clk) begin
    if (capture_clear) begin
      slot_valid   <= '0;
      loss_pending <= '0;
      merge_above  <= '0;
    end else begin
      slot_valid   <= (slot_valid & ~take) | load;
      loss_pending <= (loss_pending & ~load) | (loss_new & ~load);
      if (merge_found) merge_above <= merge_after;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_t marked;

    // set the loss bit, which every offered event leaves clear
    assign marked = offered[s] | (slot_t'(loss_pending[s] || loss_new[s]) << PAYLOAD_BITS);

    always_ff @(posedge core_clk) begin
      if (load[s]) slot[s] <= marked;
    end
  end

  // move the chosen slot into the entry register
  logic  entry_valid;
  logic  entry_token;
  slot_t entry;
  slot_t chosen;

  always_ff @(posedge core_clk) begin
    if (capture_clear) entry_valid <= 1'b0;
    else entry_valid <= merge_found;
  end

  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLOTS; s++) if (take[s]) chosen = chosen | slot[s];
  end

  always_ff @(posedge core_clk) begin
    entry       <= chosen;
    entry_token <= take[SLOT_TOKEN];
  end

  // check the trigger and write the entry
  logic [63:0]           entry_low;
  logic [31:0]           entry_stamp;
  logic                  match;
  logic                  fire;
  logic                  write_enable;
  logic [ENTRY_BITS-1:0] write_data;
  logic [12:0]           pre_limit;
  logic [12:0]           pre;

  assign entry_low    = {entry.kind, entry.loss, 1'b0, entry.payload};
  assign match        = match_enable && ((entry_low ^ match_value) & match_mask & ~(64'd3 << 58)) == '0;
  assign write_enable = entry_valid && running && !stop && !arm;
  assign fire         = write_enable && state == ARMED && (match || entry.kind == TYPE_MARK);
  assign write_data   = {entry_stamp, entry.kind, entry.loss, fire, entry.payload};

  // rebuild the stamp of every entry but a token
  always_comb begin
    entry_stamp = entry.stamp;
    if (!entry_token) begin
      entry_stamp[31:STAMP_LOW] = (entry.stamp[STAMP_LOW-1:0] > stamp[STAMP_LOW-1:0]) ? stamp_high_before
                                                                                    : stamp[31:STAMP_LOW];
    end
  end
  assign pre          = (kept < pre_limit) ? kept : pre_limit;

  // Keep the smaller of the pre-trigger depth and the room that the post
  // count leaves (4,095 minus the count, its complement in 12 bits). Load it
  // at the edge of the depth write, from the written value and the other
  // depth, so a trigger entry in the next cycle takes the new limit together
  // with the new post count.
  logic        depth_write;
  logic [11:0] depth_operand;
  logic [11:0] room_operand;

  assign depth_write   = accept && reg_write && (reg_addr == 16'h070C || reg_addr == 16'h070D)
                         && reg_wdata < 32'd4096;
  assign depth_operand = reg_addr[0] ? pre_depth : reg_wdata[11:0];
  assign room_operand  = ~(reg_addr[0] ? reg_wdata[11:0] : post_count);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) pre_limit <= 13'd2048;
    else if (depth_write) pre_limit <= {1'b0, (depth_operand < room_operand) ? depth_operand : room_operand};
  end

  // read port of the buffer, for the register window
  logic        buffer_read;
  logic [11:0] buffer_read_address;
  logic [ENTRY_BITS-1:0] buffer_read_data;

  pg_ram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(ENTRIES)) buffer (
    .clk     (core_clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (buffer_read),
    .rd_addr (buffer_read_address),
    .rd_data (buffer_read_data)
  );

  // Count losses a cycle late, in two small steps, to keep the wide adder
  // away from the slot logic.
  logic [SLOTS-1:0] lost_last;
  logic [5:0]       head_lost_last;
  logic             sram_lost_last;
  logic [6:0]       lost_add;

  always_ff @(posedge core_clk) begin
    if (capture_clear || !running) begin
      lost_last      <= '0;
      head_lost_last <= '0;
      sram_lost_last <= 1'b0;
    end else begin
      lost_last      <= lost_now;
      head_lost_last <= head_lost_steps;
      sram_lost_last <= in_sram_lost;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_clear) lost_add <= '0;
    else lost_add <= 7'($countones(lost_last)) + 7'(head_lost_last) + 7'(sram_lost_last);
  end

  always_ff @(posedge core_clk) begin
    if (capture_clear) lost_count <= '0;
    else lost_count <= lost_count + 32'(lost_add);
  end

  always_ff @(posedge core_clk) begin
    if (capture_clear) written <= '0;
    else if (write_enable) written <= written + 1'b1;
  end

  // capture state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= IDLE;
      capture_number <= '0;
      post_left      <= '0;
    end else if (arm) begin
      state          <= ARMED;
      capture_number <= capture_number + 8'd1;
    end else if (stop) begin
      if (running) state <= DONE;
    end else if (write_enable) begin
      if (fire) begin
        post_left <= post_count;
        if (post_count == '0) state <= DONE;
        else state <= TRIGGERED;
      end else if (state != ARMED) begin
        post_left <= post_left - 12'd1;
        if (post_left == 12'd1) state <= DONE;
      end
    end
  end

  // kept entries and the trigger
  always_ff @(posedge core_clk) begin
    if (capture_clear) begin
      triggered     <= 1'b0;
      stopped       <= 1'b0;
      kept          <= '0;
      first         <= '0;
      trigger_index <= '1;
    end else if (stop) begin
      if (running) begin
        stopped <= 1'b1;
        if (state == ARMED) first <= kept[12] ? write_address : '0;
      end
    end else if (write_enable) begin
      if (fire) begin
        triggered     <= 1'b1;
        trigger_index <= 12'(pre);
        first         <= write_address - 12'(pre);
        kept          <= pre + 13'd1;
      end else if (state != ARMED || !kept[12]) begin
        kept <= kept + 13'd1;
      end
    end
  end

  // register bus
  logic        read_pending;
  logic        window_pending;
  logic        window_zero;
  logic [1:0]  window_word;
  logic [31:0] read_word;
  logic        window_access;
  logic [11:0] window_entry;

  assign reg_ready     = bus_alive && !read_pending && !window_pending && !reg_rvalid;
  assign accept        = reg_valid && reg_ready;
  assign arm           = accept && reg_write && reg_addr == 16'h0700 && reg_wdata[0];
  assign stop          = accept && reg_write && reg_addr == 16'h0700 && reg_wdata[1:0] == 2'b10;
  assign mark          = accept && reg_write && reg_addr == 16'h0700 && reg_wdata[2:0] == 3'b100
                         && state == ARMED;
  assign window_access = reg_addr[15:14] == 2'b01;
  assign window_entry  = reg_addr[13:2];

  // read the buffer for a window access, from the oldest kept entry
  assign buffer_read         = accept && !reg_write && window_access;
  assign buffer_read_address = first + window_entry;

  // Read the pixel bounds, the depths and the match registers back from a
  // copy in block RAM, which saves their wide read multiplexer. The copy
  // is read in the accept cycle and its word replaces the answer in the
  // next. A register that has not been written since the core reset reads
  // its reset value, which read_word gives.
  logic        copy_access;
  logic        copy_write;
  logic        copy_read;
  logic        copy_pending;
  logic [31:0] copy_word;
  logic [31:0] copy_written;

  assign copy_access = reg_addr == 16'h070A || reg_addr == 16'h070B || reg_addr == 16'h070C
                       || reg_addr == 16'h070D || reg_addr[15:2] == 14'(16'h0710 >> 2);
  assign copy_write  = accept && reg_write && copy_access
                       && (reg_addr[4] || (reg_addr[3:1] == 3'b101 ? bound_write : reg_wdata < 32'd4096));
  assign copy_read   = accept && !reg_write && copy_access;

  pg_ram_1r1w #(.WIDTH(32), .DEPTH(32), .BLOCK_RAM(1'b1)) settings_copy (
    .clk     (core_clk),
    .wr_en   (copy_write),
    .wr_addr (reg_addr[4:0]),
    .wr_data (reg_wdata),
    .rd_en   (copy_read),
    .rd_addr (reg_addr[4:0]),
    .rd_data (copy_word)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_written <= '0;
      copy_pending <= 1'b0;
    end else begin
      if (copy_write) copy_written[reg_addr[4:0]] <= 1'b1;
      copy_pending <= copy_read && copy_written[reg_addr[4:0]];
    end
  end

  always_comb begin
    read_word = '0;
    unique case (reg_addr)
      16'h0701: read_word = {16'b0, capture_number, 3'b0, stopped, lost_count != '0, triggered, state};
      16'h0702: read_word = 32'(kept);
      16'h0703: read_word = triggered ? 32'(trigger_index) : '1;
      16'h0704: read_word = lost_count;
      16'h0705: read_word = written;
      16'h0708: read_word = {24'b0, classes, 1'b0};
      16'h0709: read_word = {20'b0, head_mask, lane_mask};
      16'h070B: read_word = copy_written[5'h0B] ? '0 : 32'(LAST_RESET);
      16'h070C: read_word = copy_written[5'h0C] ? '0 : 32'd2048;
      16'h070D: read_word = copy_written[5'h0D] ? '0 : 32'd2047;
      16'h070E: read_word = 32'(match_enable);
      default: ;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending   <= 1'b0;
      window_pending <= 1'b0;
      window_zero    <= 1'b0;
      window_word    <= '0;
      reg_rvalid     <= 1'b0;
    end else begin
      reg_rvalid   <= 1'b0;
      read_pending <= 1'b0;
      if (accept && !(window_access && !reg_write)) read_pending <= 1'b1;
      if (read_pending) reg_rvalid <= 1'b1;

      // answer a window read in the cycle after the buffer read
      window_pending <= buffer_read;
      if (buffer_read) begin
        window_word <= reg_addr[1:0];
        window_zero <= running || {1'b0, window_entry} >= kept || reg_addr[1:0] == 2'd3;
      end
      if (window_pending) reg_rvalid <= 1'b1;
    end
  end

  // Load the answer, clearing it synchronously for a write, a zero window
  // word and in the core reset and its first cycle.
  always_ff @(posedge core_clk) begin
    if (!bus_alive || (accept && reg_write) || (window_pending && window_zero)) reg_rdata <= '0;
    else if (accept && !window_access) reg_rdata <= read_word;
    else if (copy_pending) reg_rdata <= copy_word;
    else if (window_pending) begin
      unique case (window_word)
        2'd0:    reg_rdata <= buffer_read_data[95:64];
        2'd1:    reg_rdata <= buffer_read_data[63:32];
        default: reg_rdata <= buffer_read_data[31:0];
      endcase
    end
  end

  // settings, ignoring values outside their range
  assign bound_write = accept && reg_write && reg_wdata[31:18] == '0 && reg_wdata[10:0] < 11'd1800;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      classes      <= '1;
      lane_mask    <= '1;
      head_mask    <= '1;
      pixel_first  <= '0;
      pixel_last   <= LAST_RESET;
      pre_depth    <= 12'd2048;
      post_count   <= 12'd2047;
      match_enable <= 1'b0;
      match_value  <= '0;
      match_mask   <= '0;
    end else if (accept && reg_write) begin
      unique case (reg_addr)
        16'h0708: classes <= reg_wdata[7:1];
        16'h0709: {head_mask, lane_mask} <= reg_wdata[11:0];
        16'h070A: if (bound_write) pixel_first <= reg_wdata[17:0];
        16'h070B: if (bound_write) pixel_last <= reg_wdata[17:0];
        16'h070C: if (reg_wdata < 32'd4096) pre_depth <= reg_wdata[11:0];
        16'h070D: if (reg_wdata < 32'd4096) post_count <= reg_wdata[11:0];
        16'h070E: match_enable <= reg_wdata[0];
        16'h0710: match_value[63:32] <= reg_wdata;
        16'h0711: match_value[31:0] <= reg_wdata;
        16'h0712: match_mask[63:32] <= reg_wdata;
        16'h0713: match_mask[31:0] <= reg_wdata;
        default: ;
      endcase
    end
  end

  // unused port bits
  logic unused;
  assign unused = ^{points_sent[31:7], datagrams_flushed[31:1], records_sent[31:1], in_token.spare[1],
                    in_token.word[95:92], in_token.word[40:0]};

endmodule
