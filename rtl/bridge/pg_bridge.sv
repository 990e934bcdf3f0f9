// Speed bridge and lane distributor

module pg_bridge
  import pg_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // head side
  input  logic [HEADS-1:0]                   head_clk,
  input  logic [HEADS-1:0]                   head_rst_n,
  input  logic [HEADS-1:0]                   word_valid,
  input  logic [HEADS-1:0][95:0]             word,
  input  logic [HEADS-1:0]                   word_rejoin,
  input  logic [HEADS-1:0]                   word_repaired,
  output logic [HEADS-1:0][FIFO_FREE_WIDTH-1:0] fifo_free,
  input  logic [HEADS-1:0]                   alive_toggle,
  input  logic [HEADS-1:0]                   error_window_over,
  input  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters_gray,
  output logic [HEADS-1:0]                   head_lost,
  output logic [HEADS-1:0][1:0]              loss_state,
  output logic                               bridge_ready,

  // lane side
  output logic [LANES-1:0]                   tok_valid,
  output lane_token_t [LANES-1:0]            tok,
  input  logic [LANES-1:0][8:0]              tok_free,
  output logic [LANES-1:0]                   sched_valid,
  output sched_entry_t [LANES-1:0]           sched,
  output logic [LANES-1:0]                   sched_flush,
  output logic [LANES-1:0][31:0]             watermark,
  output logic                               obs_token_valid,
  output lane_token_t                        obs_token,

  // register side
  input  head_params_t [HEADS-1:0]           pending_params,
  input  logic [HEADS-1:0]                   commit,
  output logic [HEADS-1:0]                   commit_armed,
  output logic [HEADS-1:0]                   commit_lost,
  output logic [HEADS-1:0][31:0]             applied_rotation,
  input  logic                               seed_valid,
  input  logic                               seed_write,
  input  logic [6:0]                         seed_addr,
  input  logic [31:0]                        seed_wdata,
  output logic                               seed_ready,
  output logic                               seed_rvalid,
  output logic [31:0]                        seed_rdata,
  output logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters_sync,
  output logic [HEADS-1:0][31:0]             loss_count,
  output logic [LANES-1:0][31:0]             queue_full_drops
);

  // Cycles from the take of a word to its token on the lane ports. The
  // watermark trails the stamp counter by one more, so a SHOT is in every
  // store, not just on its way, when the watermark reaches its stamp.
  localparam int PIPELINE = 6;

  localparam int ALIVE_LIMIT    = 50;
  localparam int GOOD_LIMIT     = 300;
  localparam int FLUSH_AGE      = 8192;
  localparam int SHOT_ROOM      = 6;
  localparam int FIFO_DEPTH_LOG2 = 9;

  // pipeline stages from the take to the lane ports
  typedef struct packed {
    logic        valid;
    token_kind_e kind;
    logic [1:0]  head;
    logic        rejoin;
    logic        repaired;
    logic [31:0] stamp;
    logic [95:0] word;
  } stage_t;

  stage_t stage1;
  logic   stage1_commits;

  // word FIFOs
  logic [HEADS-1:0]       fifo_valid;
  logic [HEADS-1:0]       fifo_ready;
  logic [HEADS-1:0][97:0] fifo_data;

  for (genvar h = 0; h < HEADS; h++) begin : head_fifo
    logic                     write_ready;
    logic [FIFO_DEPTH_LOG2:0] write_count;
    logic [FIFO_DEPTH_LOG2:0] free;

    // The distributor decides on the word at the front in the cycle that it
    // takes it, so the word comes from a register rather than the RAM output.
    pg_async_fifo #(.WIDTH(98), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .OUTPUT_REGISTER(1'b1)) word_fifo (
      .wr_clk   (head_clk[h]),
      .wr_rst_n (head_rst_n[h]),
      .wr_valid (word_valid[h]),
      .wr_ready (write_ready),
      .wr_data  ({word_rejoin[h], word_repaired[h], word[h]}),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_valid (fifo_valid[h]),
      .rd_ready (fifo_ready[h]),
      .rd_data  (fifo_data[h]),
      .wr_count (write_count)
    );

    // Report the free entries to the receiver. The count lags the writes by
    // two head cycles, which is safe because the receiver decides at most
    // once per word, twelve head cycles apart.
    assign free = (FIFO_DEPTH_LOG2 + 1)'(1 << FIFO_DEPTH_LOG2) - write_count;

    logic [FIFO_FREE_WIDTH-1:0] free_report;

    always_ff @(posedge head_clk[h] or negedge head_rst_n[h]) begin
      if (!head_rst_n[h]) free_report <= '0;
      else if (!write_ready) free_report <= '0;
      else if (free >= (FIFO_DEPTH_LOG2 + 1)'((1 << FIFO_FREE_WIDTH) - 1)) free_report <= '1;
      else free_report <= FIFO_FREE_WIDTH'(free);
    end

    assign fifo_free[h] = free_report;
  end

  // synchronize head status and counters
  logic [HEADS-1:0] alive_sync;
  logic [HEADS-1:0] window_sync;

  pg_sync #(.WIDTH(HEADS)) alive_synchronizer (
    .clk(core_clk), .rst_n(core_rst_n), .d(alive_toggle), .q(alive_sync)
  );
  pg_sync #(.WIDTH(HEADS)) window_synchronizer (
    .clk(core_clk), .rst_n(core_rst_n), .d(error_window_over), .q(window_sync)
  );
  pg_sync #(.WIDTH(HEADS * HEAD_RX_COUNTERS * 32)) counter_synchronizer (
    .clk(core_clk), .rst_n(core_rst_n), .d(head_counters_gray), .q(head_counters_sync)
  );

  // front word of each FIFO
  logic [HEADS-1:0]       front_rotation;
  logic [HEADS-1:0]       front_rejoin;

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      front_rotation[h] = word_type(fifo_data[h][95:0]) == TYPE_ROTATION;
      front_rejoin[h]   = fifo_data[h][97];
    end
  end

  // watchdog
  logic [HEADS-1:0]      lost;
  logic [HEADS-1:0]      lost_owed;
  logic [HEADS-1:0]      alive_last;
  logic [HEADS-1:0][5:0] alive_timer;
  logic [HEADS-1:0][8:0] good_timer;
  logic [HEADS-1:0]      lose;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alive_last  <= '0;
      alive_timer <= '0;
      good_timer  <= '0;
    end else begin
      alive_last <= alive_sync;
      for (int h = 0; h < HEADS; h++) begin
        if (lost[h] || alive_sync[h] != alive_last[h]) alive_timer[h] <= '0;
        else if (alive_timer[h] != 6'(ALIVE_LIMIT)) alive_timer[h] <= alive_timer[h] + 1'b1;

        if (lost[h] || fifo_valid[h]) good_timer[h] <= '0;
        else if (good_timer[h] != 9'(GOOD_LIMIT)) good_timer[h] <= good_timer[h] + 1'b1;
      end
    end
  end

  // A rejoin word from a head held live means that its receiver restarted,
  // so the head is flagged lost first and the word then rejoins it.
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      lose[h] = !lost[h] && (alive_timer[h] == 6'(ALIVE_LIMIT) || good_timer[h] == 9'(GOOD_LIMIT)
                             || window_sync[h] || (fifo_valid[h] && front_rejoin[h]));
    end
  end

  // seed tables
  logic        copy_busy;
  logic [1:0]  copy_head;
  logic [5:0]  copy_index;
  logic        copy_write;
  logic [6:0]  copy_write_addr;
  logic [HEADS-1:0] copy_request;
  logic [1:0]  copy_pick;
  logic        clearing;
  logic [7:0]  clear_index;

  logic        pending_wr_en;
  logic [6:0]  pending_wr_addr;
  logic [31:0] pending_wr_data;
  logic        pending_rd_en;
  logic [6:0]  pending_rd_addr;
  logic [31:0] pending_rd_data;
  logic        force_wr_en;
  logic [6:0]  force_wr_addr;
  logic [31:0] force_wr_data;
  logic        force_rd_en;
  logic [6:0]  force_rd_addr;
  logic [31:0] force_rd_data;

  pg_ram_1r1w #(.WIDTH(32), .DEPTH(128)) pending_seeds (
    .clk(core_clk), .wr_en(pending_wr_en), .wr_addr(pending_wr_addr), .wr_data(pending_wr_data),
    .rd_en(pending_rd_en), .rd_addr(pending_rd_addr), .rd_data(pending_rd_data)
  );

  pg_ram_1r1w #(.WIDTH(32), .DEPTH(128)) seeds_in_force (
    .clk(core_clk), .wr_en(force_wr_en), .wr_addr(force_wr_addr), .wr_data(force_wr_data),
    .rd_en(force_rd_en), .rd_addr(force_rd_addr), .rd_data(force_rd_data)
  );

  always_comb begin
    copy_pick = '0;
    for (int h = HEADS - 1; h >= 0; h--) if (copy_request[h]) copy_pick = 2'(h);
  end

  // serve the register port between copies
  assign seed_ready      = !copy_busy && copy_request == '0 && !clearing
                           && !(stage1.valid && stage1_commits);
  assign pending_wr_en   = clearing || (seed_valid && seed_ready && seed_write);
  assign pending_wr_addr = clearing ? clear_index[6:0] : seed_addr;
  assign pending_wr_data = clearing ? '0 : seed_wdata;
  assign pending_rd_en   = copy_busy || (seed_valid && seed_ready && !seed_write);
  assign pending_rd_addr = copy_busy ? {copy_head, copy_index[4:0]} : seed_addr;
  assign seed_rdata      = pending_rd_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_rvalid <= 1'b0;
    end else begin
      seed_rvalid <= seed_valid && seed_ready && !seed_write;
    end
  end

  assign force_wr_en   = clearing || copy_write;
  assign force_wr_addr = clearing ? clear_index[6:0] : copy_write_addr;
  assign force_wr_data = clearing ? '0 : pending_rd_data;

  // room for a ROTATION or LOST token taken now, in both lanes of each head
  logic [HEADS-1:0] control_room;

  // take one word or LOST token a cycle
  logic [31:0]      stamp;
  logic [1:0]       round_robin;
  logic [HEADS-1:0] armed;
  head_params_t [HEADS-1:0] params_in_force;
  logic [HEADS-1:0] forward;
  logic [HEADS-1:0] blocked;
  logic [HEADS-1:0] eligible;
  logic [HEADS-1:0] lost_ready;
  logic             take;
  logic [1:0]       take_head;
  logic             lost_take;
  logic [1:0]       lost_head;
  logic             take_commits;

  // A ROTATION or LOST token waits until both lanes of its head have room,
  // holding back only its own head. A held rejoin also waits for the LOST
  // token that its head still owes. The head stays held in the cycle after
  // its committing ROTATION, before the seed copy starts, because a SHOT
  // queued right behind would otherwise read the old seed.
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      forward[h] = !lost[h] || front_rejoin[h];
      blocked[h] = commit[h] || copy_request[h] || (copy_busy && copy_head == 2'(h))
                   || (stage1.valid && stage1_commits && stage1.head == 2'(h))
                   || (armed[h] && front_rotation[h] && forward[h]
                       && (copy_busy || copy_request != '0 || stage1_commits))
                   || (front_rotation[h] && forward[h] && !control_room[h])
                   || (lost_owed[h] && front_rejoin[h]);
      eligible[h] = fifo_valid[h] && !blocked[h] && !lose[h] && !clearing;
    end

    lost_ready = (lose | lost_owed) & control_room;
    lost_take  = lost_ready != '0;
    lost_head  = '0;
    for (int h = HEADS - 1; h >= 0; h--) if (lost_ready[h]) lost_head = 2'(h);

    take      = 1'b0;
    take_head = round_robin;
    for (int offset = HEADS - 1; offset >= 0; offset--) begin
      if (eligible[2'(round_robin + 2'(offset))]) begin
        take      = !lost_take;
        take_head = 2'(round_robin + 2'(offset));
      end
    end

    take_commits = take && armed[take_head] && front_rotation[take_head] && forward[take_head];

    for (int h = 0; h < HEADS; h++) fifo_ready[h] = take && take_head == 2'(h);
  end

  // stage 1: register the token

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    logic [97:0] front;
    if (!core_rst_n) begin
      stamp          <= '0;
      round_robin    <= '0;
      lost           <= '1;
      lost_owed      <= '0;
      stage1         <= '0;
      stage1_commits <= 1'b0;
    end else begin
      stamp          <= stamp + 1'b1;
      stage1         <= '0;
      stage1_commits <= take_commits;
      front          = fifo_data[take_head];

      // flag the loss at once, the LOST token follows when there is room
      lost      <= lost | lose;
      lost_owed <= (lost_owed | lose) & ~(lost_take ? HEADS'(1) << lost_head : '0);

      if (lost_take) begin
        stage1.valid <= 1'b1;
        stage1.kind  <= TOK_LOST;
        stage1.head  <= lost_head;
        stage1.stamp <= stamp;
      end else if (take) begin
        round_robin <= take_head + 1'b1;
        // drop a lost head's words up to its rejoin
        if (forward[take_head]) begin
          lost[take_head] <= 1'b0;
          stage1.valid    <= 1'b1;
          unique case (word_type(front[95:0]))
            TYPE_ROTATION: stage1.kind <= TOK_ROTATION;
            TYPE_SHOT:     stage1.kind <= TOK_SHOT;
            default:       stage1.kind <= TOK_RETURN;
          endcase
          stage1.head     <= take_head;
          stage1.rejoin   <= front[97];
          stage1.repaired <= front[96];
          stage1.stamp    <= stamp;
          stage1.word     <= front[95:0];
        end
      end
    end
  end

  // Count each loss, and each change of lost in two-bit Gray code for the
  // receivers, which read the order of a loss and a rejoin from that count.
  logic [HEADS-1:0] lost_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_last  <= '1;
      loss_count <= '0;
      loss_state <= '0;
    end else begin
      lost_last <= lost;
      for (int h = 0; h < HEADS; h++) begin
        if (lost[h] && !lost_last[h]) loss_count[h] <= loss_count[h] + 1'b1;
        if (lost[h] != lost_last[h]) loss_state[h] <= {loss_state[h][0], !loss_state[h][1]};
      end
    end
  end

  // commit handshake and seed copy
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bridge_ready     <= 1'b0;
      armed            <= '0;
      commit_lost      <= '0;
      applied_rotation <= '1;
      params_in_force  <= {HEADS{HEAD_PARAMS_RESET}};
      copy_request     <= '0;
      copy_busy        <= 1'b0;
      copy_head        <= '0;
      copy_index       <= '0;
      copy_write       <= 1'b0;
      copy_write_addr  <= '0;
      clearing         <= 1'b1;
      clear_index      <= '0;
    end else begin
      // clear both tables after reset, then take the receivers' rejoins
      bridge_ready <= !clearing;
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 8'd127) clearing <= 1'b0;
      end

      // arm a live head, copy a lost head's set at once
      for (int h = 0; h < HEADS; h++) begin
        if (commit[h] && !armed[h]) begin
          if (lost[h]) begin
            params_in_force[h] <= pending_params[h];
            copy_request[h]    <= 1'b1;
            commit_lost[h]     <= 1'b1;
            applied_rotation[h] <= '1;
          end else begin
            armed[h] <= 1'b1;
          end
        end
      end

      // copy at the head's next ROTATION token
      if (stage1.valid && stage1_commits) begin
        armed[stage1.head]            <= 1'b0;
        commit_lost[stage1.head]      <= 1'b0;
        applied_rotation[stage1.head] <= 32'(word_rotation(stage1.word));
        params_in_force[stage1.head]  <= pending_params[stage1.head];
      end

      // run the copy engine, one seed a cycle
      copy_write      <= copy_busy;
      copy_write_addr <= {copy_head, copy_index[4:0]};
      if (copy_busy) begin
        copy_index <= copy_index + 1'b1;
        if (copy_index == 6'd31) copy_busy <= 1'b0;
      end else if (stage1.valid && stage1_commits) begin
        copy_busy  <= 1'b1;
        copy_head  <= stage1.head;
        copy_index <= '0;
      end else if (copy_request != '0 && !clearing) begin
        copy_busy                <= 1'b1;
        copy_head                <= copy_pick;
        copy_index               <= '0;
        copy_request[copy_pick]  <= 1'b0;
      end
    end
  end

  // stage 2: read the seed, write the parameters into a ROTATION
  stage_t stage2;

  assign force_rd_en   = stage1.valid && stage1.kind == TOK_SHOT;
  assign force_rd_addr = {stage1.head, word_channel(stage1.word)};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    head_params_t params;
    if (!core_rst_n) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
      params = stage1_commits ? pending_params[stage1.head] : params_in_force[stage1.head];
      if (stage1.kind == TOK_ROTATION) stage2.word[67:28] <= params;
    end
  end

  // stages 3 to 5: hash the seed and the shot number
  stage_t      stage3;
  stage_t      stage4;
  stage_t      stage5;
  logic [31:0] mix3;
  logic [31:0] mix4;
  logic [31:0] seed3;
  logic [31:0] seed4;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    logic [31:0] x;
    if (!core_rst_n) begin
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      mix3   <= '0;
      mix4   <= '0;
      seed3  <= '0;
      seed4  <= '0;
    end else begin
      x = force_rd_data ^ word_shot(stage2.word);
      x = x + (x << 10);
      stage3 <= stage2;
      mix3   <= x;
      seed3  <= force_rd_data;

      x = mix3 ^ (mix3 >> 6);
      x = x + (x << 3);
      stage4 <= stage3;
      mix4   <= x;
      seed4  <= seed3;

      x = mix4 ^ (mix4 >> 11);
      x = x + (x << 15);
      x = x ^ (seed4 >> 7);
      stage5 <= stage4;
      if (stage4.kind == TOK_SHOT) stage5.word[40:17] <= {1'b1, x[10:0], 1'b1, x[26:16]};
    end
  end

  // Bound the room that a control token taken now will find at its lane
  // ports five cycles later. Every token ahead of it counts as one entry, and
  // the lane's own free count is a cycle old, which can only hide a pop.
  function automatic logic [LANES-1:0] stage_lanes(input logic valid, input token_kind_e kind,
                                                   input logic [1:0] head, input logic upper);
    if (!valid) return '0;
    if (kind == TOK_SHOT || kind == TOK_RETURN) return LANES'(1) << {head, upper};
    return LANES'(3) << {head, 1'b0};
  endfunction

  logic [LANES-1:0]      lanes1;
  logic [LANES-1:0]      lanes2;
  logic [LANES-1:0]      lanes3;
  logic [LANES-1:0]      lanes4;
  logic [LANES-1:0][1:0] room_late;
  logic [LANES-1:0]      lane_room;

  assign lanes1 = stage_lanes(stage1.valid, stage1.kind, stage1.head, word_channel(stage1.word)[4]);
  assign lanes2 = stage_lanes(stage2.valid, stage2.kind, stage2.head, word_channel(stage2.word)[4]);
  assign lanes3 = stage_lanes(stage3.valid, stage3.kind, stage3.head, word_channel(stage3.word)[4]);
  assign lanes4 = stage_lanes(stage4.valid, stage4.kind, stage4.head, word_channel(stage4.word)[4]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room_late <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic signed [11:0] room;
        room = $signed({3'b0, tok_free[l]}) - 12'(tok_valid[l]) - 12'(lanes1[l]) - 12'(lanes2[l])
               - 12'(lanes3[l]) - 12'(lanes4[l]);
        room_late[l] <= room > 12'sd3 ? 2'd3 : room < 12'sd0 ? 2'd0 : 2'(room);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_room[l] = room_late[l] > 2'(tok_valid[l]) + 2'(lanes1[l]);
    for (int h = 0; h < HEADS; h++) control_room[h] = lane_room[2 * h] && lane_room[2 * h + 1];
  end

  // stage 6: admit by free entries and drive the lanes
  lane_token_t      token;
  logic [LANES-1:0] shot_admitted;
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] shot_refused;
  logic [13:0]      shot_age;

  assign token = '{kind: stage5.kind, head: stage5.head, rejoin: stage5.rejoin,
                   repaired: stage5.repaired, spare: 2'b00, stamp: stage5.stamp,
                   word: stage5.word};

  always_comb begin
    logic [2:0] lane;
    lane = {stage5.head, word_channel(stage5.word)[4]};
    lane_take    = '0;
    shot_refused = '0;
    for (int l = 0; l < LANES; l++) begin
      // count the token still on the lane port, the lane has not seen it yet
      logic [8:0] room;
      room = tok_free[l] - 9'(tok_valid[l]);
      if (stage5.valid) begin
        unique case (stage5.kind)
          TOK_SHOT: begin
            if (3'(l) == lane) begin
              lane_take[l]    = room >= 9'(SHOT_ROOM);
              shot_refused[l] = room < 9'(SHOT_ROOM);
            end
          end
          TOK_RETURN: lane_take[l] = 3'(l) == lane && shot_admitted[l];
          // room was checked when the token was taken
          default:    lane_take[l] = 2'(l / 2) == stage5.head;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tok_valid        <= '0;
      obs_token_valid  <= 1'b0;
      obs_token        <= '0;
      shot_admitted    <= '0;
      queue_full_drops <= '0;
      shot_age         <= 14'(FLUSH_AGE + 1);
    end else begin
      tok_valid       <= lane_take;

      // show every token a lane takes and every SHOT broadcast, flagging a
      // SHOT that its lane refused
      obs_token_valid    <= lane_take != '0 || (stage5.valid && stage5.kind == TOK_SHOT);
      obs_token          <= token;
      obs_token.spare[0] <= shot_refused != '0;

      for (int l = 0; l < LANES; l++) begin
        if (stage5.valid && stage5.kind == TOK_SHOT && 3'(l) == {stage5.head, word_channel(stage5.word)[4]})
          shot_admitted[l] <= lane_take[l];
        if (shot_refused[l]) queue_full_drops[l] <= queue_full_drops[l] + 1'b1;
      end

      if (stage5.valid && stage5.kind == TOK_SHOT) shot_age <= 14'd1;
      else if (shot_age <= 14'(FLUSH_AGE)) shot_age <= shot_age + 1'b1;
    end
  end

  // broadcast every SHOT, emptying the stores after a long pause
  sched_entry_t shot_entry;

  assign shot_entry = '{stamp: stage5.stamp[23:0], head: stage5.head,
                        channel: word_channel(stage5.word), bin: word_bin(stage5.word),
                        code0: token_code0(stage5.word), code1: token_code1(stage5.word)};

  // Give each lane pair its own copy of the token, the SHOT broadcast and the
  // watermark. The copies are kept apart in synthesis, so that the eight
  // lanes do not all draw their inputs from one set of flops beside the
  // bridge.
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : pair_copy
    lane_token_t  copy_tok;
    logic         copy_sched_valid;
    sched_entry_t copy_sched;
    logic         copy_sched_flush;
    logic [31:0]  copy_watermark;

    (* keep *)
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        copy_tok         <= '0;
        copy_sched_valid <= 1'b0;
        copy_sched       <= '0;
        copy_sched_flush <= 1'b0;
        copy_watermark   <= -32'(PIPELINE + 1);
      end else begin
        copy_tok         <= token;
        copy_sched_valid <= stage5.valid && stage5.kind == TOK_SHOT;
        copy_sched       <= shot_entry;
        copy_sched_flush <= shot_age > 14'(FLUSH_AGE);
        copy_watermark   <= stamp - 32'(PIPELINE);
      end
    end

    for (genvar side = 0; side < 2; side++) begin : lane
      assign tok[2 * pair + side]         = copy_tok;
      assign sched_valid[2 * pair + side] = copy_sched_valid;
      assign sched[2 * pair + side]       = copy_sched;
      assign sched_flush[2 * pair + side] = copy_sched_flush;
      assign watermark[2 * pair + side]   = copy_watermark;
    end
  end

  assign head_lost    = lost;
  assign commit_armed = armed;

endmodule
