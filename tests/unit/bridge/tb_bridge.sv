// Bridge and distributor testbench

`timescale 1ps / 1ps

module tb_bridge
  import pg_pkg::*;
#(
  parameter int BINS = 4
);

  localparam int PIPELINE  = 6;
  localparam int CORE_HALF = 10000;
  localparam int CAPACITY  = 24;

  // head generator modes
  localparam int RUN   = 0;
  localparam int PAUSE = 1;

  typedef struct {
    logic [95:0] word;
    logic        rejoin;
    logic        repaired;
  } written_t;

  logic                          core_clk;
  logic                          core_rst_n;
  logic [HEADS-1:0]              head_clk;
  logic [HEADS-1:0]              head_rst_n;
  logic [HEADS-1:0]              word_valid;
  logic [HEADS-1:0][95:0]        word;
  logic [HEADS-1:0]              word_rejoin;
  logic [HEADS-1:0]              word_repaired;
  logic [HEADS-1:0][FIFO_FREE_WIDTH-1:0] fifo_free;
  logic [HEADS-1:0]              alive_toggle;
  logic [HEADS-1:0]              error_window_over;
  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters_gray;
  logic [HEADS-1:0]              head_lost;
  logic [HEADS-1:0][1:0]         loss_state;
  logic                          bridge_ready;
  logic [LANES-1:0]              tok_valid;
  lane_token_t [LANES-1:0]       tok;
  logic [LANES-1:0][8:0]         tok_free;
  logic                          sched_valid;
  sched_entry_t                  sched;
  logic                          sched_flush;
  logic [31:0]                   watermark;
  logic [LANES-1:0]              sched_valid_lanes;
  sched_entry_t [LANES-1:0]      sched_lanes;
  logic [LANES-1:0]              sched_flush_lanes;
  logic [LANES-1:0][31:0]        watermark_lanes;
  logic                          obs_token_valid;
  lane_token_t                   obs_token;
  head_params_t [HEADS-1:0]      pending_params;
  logic [HEADS-1:0]              commit;
  logic [HEADS-1:0]              commit_armed;
  logic [HEADS-1:0]              commit_lost;
  logic [HEADS-1:0][31:0]        applied_rotation;
  logic                          seed_valid;
  logic                          seed_write;
  logic [6:0]                    seed_addr;
  logic [31:0]                   seed_wdata;
  logic                          seed_ready;
  logic                          seed_rvalid;
  logic [31:0]                   seed_rdata;
  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters_sync;
  logic [HEADS-1:0][31:0]        loss_count;
  logic [LANES-1:0][31:0]        queue_full_drops;

  pg_bridge dut (.*, .sched_valid(sched_valid_lanes), .sched(sched_lanes),
                 .sched_flush(sched_flush_lanes), .watermark(watermark_lanes));

  // check lane 0's copy of the broadcast, and every other copy against it
  assign sched_valid = sched_valid_lanes[0];
  assign sched       = sched_lanes[0];
  assign sched_flush = sched_flush_lanes[0];
  assign watermark   = watermark_lanes[0];

  always @(posedge core_clk) begin
    for (int l = 1; l < LANES; l++) begin
      if (tok[l] !== tok[0] || sched_valid_lanes[l] !== sched_valid || sched_lanes[l] !== sched
          || sched_flush_lanes[l] !== sched_flush || watermark_lanes[l] !== watermark)
        fail($sformatf("lane %0d copy of the broadcast differs from lane 0", l));
    end
  end

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("tb_bridge: FAIL at %0t ps: %s", $time, message);
  endfunction

  // clocks, the heads near 75 MHz and drifting apart
  int head_half [HEADS] = '{6667, 6600, 6740, 6690};
  bit head_stopped [HEADS];

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar h = 0; h < HEADS; h++) begin : head_clock
    initial begin
      head_clk[h] = 1'b0;
      forever begin
        #(head_half[h]);
        if (!head_stopped[h]) head_clk[h] = ~head_clk[h];
      end
    end
  end

  // words of each head, in the order written
  written_t written [HEADS][$];
  int       head_mode [HEADS];
  bit       force_rejoin [HEADS];
  longint   last_write_time [HEADS];
  int       rotations_written [HEADS];
  longint   rotation_written_cycle [HEADS];
  int       shots_shed [HEADS];
  int       rotations_short [HEADS];
  int       room_searches [HEADS];

  function automatic logic [95:0] seal(input logic [95:0] w);
    w[7:0] = crc8_word(w);
    return w;
  endfunction

  // One generator and receiver stand-in per head: fire the shots of each
  // rotation, write a word every 12 cycles, search for a rotation start
  // after a loss, and leave a rejoin only on a loss flagged after it was
  // taken, as the receiver does. It writes by the room on fifo_free as the
  // receiver does, deciding on each word a cycle before its write. A rejoin
  // here is a ROTATION alone, so it takes the room of the pair and the SHOT
  // after it is written whatever the room.
  for (genvar h = 0; h < HEADS; h++) begin : head_side
    longint  rotation;
    int      bin;
    int      channel;
    int      index;
    int      count;
    int      wait_cycles;
    bit      live;
    logic [1:0] loss_meta;
    logic [1:0] loss_sync;
    logic [1:0] ready_sync;
    logic [1:0] loss_changes;
    logic [1:0] rejoin_changes;
    logic [4:0] alive_count;
    bit         shedding;
    bit         pair_open;

    initial begin
      rotation = 100 * (h + 1);
      bin = 0;
      channel = 0;
      index = -1;
      count = 0;
      live = 1'b0;
      rejoin_changes = '0;
      shedding = 1'b0;
      pair_open = 1'b0;
      wait_cycles = 3 * h;
    end

    always @(posedge head_clk[h] or negedge head_rst_n[h]) begin
      if (!head_rst_n[h]) begin
        word_valid[h]    <= 1'b0;
        word_rejoin[h]   <= 1'b0;
        word_repaired[h] <= 1'b0;
        alive_count      <= '0;
        loss_meta        <= '0;
        loss_sync        <= '0;
        ready_sync       <= '0;
        live             = 1'b0;
      end else begin
        logic [95:0] w;
        logic        rejoin;
        logic        start;

        alive_count <= alive_count + 1'b1;
        loss_meta   <= loss_state[h];
        loss_sync   <= loss_meta;
        ready_sync  <= {ready_sync[0], bridge_ready};
        loss_changes = {loss_sync[1], ^loss_sync};
        if (live && (!ready_sync[1] || (!loss_changes[0] && 2'(loss_changes - rejoin_changes) >= 2'd2)))
          live = 1'b0;

        word_valid[h]    <= 1'b0;
        word_rejoin[h]   <= 1'b0;
        word_repaired[h] <= 1'b0;
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else if (head_mode[h] == RUN) begin
          // next word of the firing order
          w = '0;
          rejoin = 1'b0;
          start = 1'b0;
          if (index == -1 && bin == 0 && channel == 0) begin
            w[95:92] = TYPE_ROTATION;
            w[91:68] = rotation[23:0];
            start = 1'b1;
            index = -2;
          end else if (index < 0) begin
            count = $urandom_range(4);
            w[95:92] = TYPE_SHOT;
            w[91:87] = 5'(channel);
            w[86:76] = 11'(bin);
            w[75:44] = 32'(rotation * BINS + bin);
            w[43:41] = 3'(count);
            index = 0;
          end else begin
            w[95:92] = TYPE_RETURN;
            w[91:87] = 5'(channel);
            w[86:76] = 11'(bin);
            w[75:74] = 2'(index);
            w[73:26] = {$urandom, 16'($urandom)};
            index++;
          end
          if (index >= 0 && index >= count) begin
            index = -1;
            channel++;
            if (channel == CHANNELS) begin
              channel = 0;
              bin++;
              if (bin == BINS) begin
                bin = 0;
                rotation++;
              end
            end
          end
          w = seal(w);

          // a ROTATION without room sends a live head back to its search
          if (start && live && fifo_free[h] == '0) begin
            live = 1'b0;
            room_searches[h]++;
          end

          // a rejoin from a live head stands for a restarted receiver
          if (start && (!live || force_rejoin[h]) && ready_sync[1] && fifo_free[h] > SHOT_FREE) begin
            live = 1'b1;
            rejoin = 1'b1;
            rejoin_changes = loss_changes;
            force_rejoin[h] = 1'b0;
            pair_open = 1'b1;
          end else if (start && live && fifo_free[h] < SHOT_FREE) begin
            rotations_short[h]++;
          end

          // a shot below 21 free entries is dropped with its RETURN words
          if (live && w[95:92] == TYPE_SHOT) begin
            shedding = !pair_open && fifo_free[h] < SHOT_FREE;
            pair_open = 1'b0;
            if (shedding) shots_shed[h]++;
          end
          if (live && !(shedding && w[95:92] != TYPE_ROTATION)) begin
            written_t entry;
            if (start) begin
              rotations_written[h]++;
              rotation_written_cycle[h] = cycle;
            end
            entry.word     = w;
            entry.rejoin   = rejoin;
            entry.repaired = start && !rejoin && $urandom_range(3) == 0;
            written[h].push_back(entry);
            word_valid[h]    <= 1'b1;
            word[h]          <= w;
            word_rejoin[h]   <= rejoin;
            word_repaired[h] <= entry.repaired;
            last_write_time[h] = $time;
          end
          wait_cycles = 11 + (($urandom_range(9) == 0) ? $urandom_range(20) : 0);
        end
      end
    end

    assign alive_toggle[h] = alive_count[4];
  end

  // Word FIFO room of each head. The room is 512 less the words written
  // and not yet moved out of the FIFO's storage, both counts cleared by a
  // reset of either side. fifo_free shows a write two head edges later, so
  // the write of the last edge is allowed for. It must equal the room
  // (saturated at 31) once no write or read is in flight, be 0 in a reset and
  // in the two edges after one, and the FIFO must take every word written.
  // The FIFO's two output stages hold words that the distributor has not
  // taken, so against the distributor's takes fifo_free can be 2 higher.
  localparam int ROOM_DEPTH = 512;

  longint room_written [HEADS];
  longint room_fetched [HEADS];
  longint room_taken [HEADS];
  int     room_min [HEADS];
  int     room_bound_checks;
  int     room_exact_checks;
  int     room_exact_short;
  int     room_reset_checks;
  int     room_refused;
  int     room_over_taken;

  always @(posedge core_clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (!head_rst_n[h] || !core_rst_n) begin
        room_fetched[h] = 0;
        room_taken[h] = 0;
      end else begin
        if (room_fifo_fetch[h]) room_fetched[h]++;
        if (room_fifo_take[h]) room_taken[h]++;
      end
    end
  end

  logic [HEADS-1:0] room_fifo_fetch;
  logic [HEADS-1:0] room_fifo_take;
  logic [HEADS-1:0] room_write_ready;

  for (genvar h = 0; h < HEADS; h++) begin : room_monitor
    bit     wrote [2];
    bit     in_reset [2];
    longint fetched_before [5];
    int     settled;

    assign room_fifo_fetch[h]  = dut.head_fifo[h].word_fifo.rd_fetch;
    assign room_fifo_take[h]   = dut.fifo_ready[h] && dut.fifo_valid[h];
    assign room_write_ready[h] = dut.head_fifo[h].write_ready;

    initial room_min[h] = ROOM_DEPTH;

    always @(posedge head_clk[h]) begin
      longint room;
      int     free;
      bit     reset_now;
      bit     crossed;
      longint over_taken;

      free = int'(fifo_free[h]);
      reset_now = !head_rst_n[h] || !core_rst_n;
      room = ROOM_DEPTH - room_written[h] + room_fetched[h];
      crossed = 1'b1;
      for (int i = 0; i < 5; i++) if (fetched_before[i] != room_fetched[h]) crossed = 1'b0;

      if (!head_rst_n[h] || in_reset[0] || in_reset[1]) begin
        room_reset_checks++;
        if (free != 0) fail($sformatf("head %0d: fifo_free %0d in or just after a reset", h, free));
      end else begin
        room_bound_checks++;
        if (free > room + (wrote[0] ? 1 : 0))
          fail($sformatf("head %0d: fifo_free %0d above the room of %0d", h, free, room));
        over_taken = longint'(free) - (ROOM_DEPTH - room_written[h] + room_taken[h]);
        if (over_taken > longint'(room_over_taken)) room_over_taken = int'(over_taken);
        if (over_taken > (wrote[0] ? 3 : 2))
          fail($sformatf("head %0d: fifo_free %0d, %0d above 512 less the words not yet taken", h, free, over_taken));
        if (!wrote[0] && !wrote[1] && crossed && settled > 16) begin
          room_exact_checks++;
          if (room < 31) room_exact_short++;
          if (longint'(free) != (room < 31 ? room : 31))
            fail($sformatf("head %0d: fifo_free %0d with the pointers at rest, room %0d", h, free, room));
        end
        if (free < room_min[h]) room_min[h] = free;
      end

      // count this edge's write, which the FIFO must take
      if (reset_now) begin
        room_written[h] = 0;
        settled = 0;
      end else begin
        if (word_valid[h]) begin
          if (!room_write_ready[h]) begin
            room_refused++;
            fail($sformatf("head %0d: word %h refused by its FIFO", h, word[h]));
          end
          if (room_write_ready[h]) room_written[h]++;
        end
        settled++;
      end
      wrote[1] = wrote[0];
      wrote[0] = word_valid[h] && !reset_now;
      in_reset[1] = in_reset[0];
      in_reset[0] = reset_now;
      for (int i = 4; i > 0; i--) fetched_before[i] = fetched_before[i - 1];
      fetched_before[0] = room_fetched[h];
    end
  end

  // lanes: queues drained at a varying rate
  int lane_count [LANES];
  int lane_drain_percent [LANES];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_count[l] = 0;
        tok_free[l] <= 9'(CAPACITY);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (tok_valid[l]) lane_count[l]++;
        if (lane_count[l] > CAPACITY) fail($sformatf("lane %0d queue overflow", l));
        if (lane_count[l] > 0 && $urandom_range(99) < lane_drain_percent[l]) lane_count[l]--;
        tok_free[l] <= 9'(CAPACITY - lane_count[l]);
      end
    end
  end

  // parameter and seed model
  logic [31:0]  seed_pending [128];
  logic [31:0]  seed_force [128];
  head_params_t params_force [HEADS];
  bit           armed [HEADS];
  longint       armed_cycle [HEADS];
  longint       cycle;

  function automatic void reset_model();
    for (int i = 0; i < 128; i++) begin
      seed_pending[i] = '0;
      seed_force[i] = '0;
    end
    for (int h = 0; h < HEADS; h++) begin
      params_force[h] = HEAD_PARAMS_RESET;
      pending_params[h] = HEAD_PARAMS_RESET;
      armed[h] = 1'b0;
    end
  endfunction

  function automatic void copy_in_force(input int h);
    params_force[h] = pending_params[h];
    for (int c = 0; c < CHANNELS; c++) seed_force[32 * h + c] = seed_pending[32 * h + c];
  endfunction

  // token checker
  bit     discarding [HEADS];
  bit     refused [HEADS];
  int     refused_lane [HEADS];
  logic [15:0] refused_position [HEADS];
  int     drops [LANES];
  int     tokens;
  int     kinds [4];
  longint last_sched_stamp;
  bit     sched_seen;
  logic [31:0] watermark_last;
  logic [23:0] watermark_due;
  bit     watermark_check;
  longint lost_stamp [HEADS];
  int     lost_events [HEADS];
  int     head_tokens [HEADS];
  int     rotation_tokens [HEADS];
  longint rotation_stamp [HEADS];
  int     enable_rotations [HEADS][2];
  int     flagged_shots;
  int     rejoin_tokens [HEADS];
  int     discarded_words [HEADS];

  function automatic int lane_of(input lane_token_t t);
    return 2 * int'(t.head) + int'(word_channel(t.word) >> 4);
  endfunction

  // pass over the words that the distributor dropped for a refused SHOT
  function automatic void skip_refused(input int h);
    while (refused[h] && written[h].size() != 0
           && word_type(written[h][0].word) == TYPE_RETURN
           && {word_bin(written[h][0].word), word_channel(written[h][0].word)} == refused_position[h])
      void'(written[h].pop_front());
    refused[h] = 1'b0;
  endfunction

  function automatic void check_word(input lane_token_t t, input bit handed);
    int       h = int'(t.head);
    written_t expect_entry;
    logic [95:0] expected;

    skip_refused(h);
    if (discarding[h]) begin
      // after a loss the next word must be a rejoin that the head wrote
      if (!(t.kind == TOK_ROTATION && t.rejoin)) begin
        fail($sformatf("head %0d: token kind %0d before its rejoin", h, t.kind));
        return;
      end
      while (written[h].size() != 0 && !(written[h][0].rejoin
             && written[h][0].word[95:68] == t.word[95:68])) begin
        void'(written[h].pop_front());
        discarded_words[h]++;
      end
      discarding[h] = 1'b0;
    end
    if (written[h].size() == 0) begin
      fail($sformatf("head %0d: token %h was never written", h, t.word));
      return;
    end
    expect_entry = written[h].pop_front();
    expected = expect_entry.word;
    if (t.rejoin != expect_entry.rejoin || t.repaired != expect_entry.repaired)
      fail($sformatf("head %0d: flags %b%b, expected %b%b", h, t.rejoin, t.repaired,
                     expect_entry.rejoin, expect_entry.repaired));

    // fields written by the distributor
    if (t.kind == TOK_ROTATION) begin
      if (armed[h] && longint'(t.stamp) > armed_cycle[h]) begin
        copy_in_force(h);
        armed[h] = 1'b0;
        if (applied_rotation[h] != 32'(word_rotation(t.word)))
          fail($sformatf("head %0d: applied rotation %0d, expected %0d", h, applied_rotation[h],
                         word_rotation(t.word)));
      end
      expected[67:28] = params_force[h];
    end
    if (t.kind == TOK_SHOT)
      expected[40:17] = code_intervals(seed_force[32 * h + int'(word_channel(t.word))], word_shot(t.word));
    if (t.word != expected)
      fail($sformatf("head %0d: token word %h, expected %h", h, t.word, expected));
    if (!handed) begin
      refused[h] = 1'b1;
      refused_position[h] = {word_bin(t.word), word_channel(t.word)};
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cycle++;

      // watermark: one step a cycle, exact for every SHOT on the schedule port
      if (watermark_check) begin
        if (watermark != watermark_last + 1) fail("watermark skipped");
        if (sched_valid && watermark[23:0] >= sched.stamp && sched.stamp - watermark[23:0] < 24'h800000)
          fail("watermark claims a SHOT that is not yet in the stores");
      end
      if (watermark_due != 24'hxxxxxx && watermark[23:0] != watermark_due)
        fail($sformatf("watermark %h one cycle after SHOT %h", watermark[23:0], watermark_due));
      watermark_due = sched_valid ? sched.stamp : 24'hxxxxxx;
      watermark_last = watermark;
      watermark_check = 1'b1;

      // lane ports carry the observed token, and only a refused SHOT is
      // observed without one
      for (int l = 0; l < LANES; l++) begin
        if (tok_valid[l] && tok[l].spare != '0) fail($sformatf("lane %0d token with a spare bit set", l));
        if (tok_valid[l] && (!obs_token_valid || tok[l] != obs_token))
          fail($sformatf("lane %0d token differs from the observed one", l));
      end
      if (obs_token_valid != (tok_valid != '0 || sched_valid))
        fail("obs_token_valid without a lane token or a broadcast");
      if (obs_token_valid && obs_token.spare[1]) fail("observed token with bit 129 set");
      if (obs_token_valid && obs_token.spare[0] != (tok_valid == '0))
        fail("refused flag differs from the lane ports");

      if (obs_token_valid) begin
        int h;
        h = int'(obs_token.head);
        tokens++;
        kinds[obs_token.kind]++;
        head_tokens[h]++;
        if (longint'(obs_token.stamp) != cycle - PIPELINE - 1)
          fail($sformatf("stamp %0d in cycle %0d", obs_token.stamp, cycle));
        unique case (obs_token.kind)
          TOK_SHOT, TOK_RETURN: begin
            if (tok_valid != '0 && tok_valid != LANES'(1) << lane_of(obs_token)) fail("SHOT or RETURN on the wrong lane");
          end
          default: begin
            if (tok_valid != LANES'(3) << 2 * h) fail("ROTATION or LOST not on exactly both lanes of its head");
          end
        endcase
        if (obs_token.kind == TOK_ROTATION) begin
          rotation_tokens[h]++;
          if (obs_token.rejoin) rejoin_tokens[h]++;
          rotation_stamp[h] = longint'(obs_token.stamp);
          enable_rotations[h][obs_token.word[28]]++;
        end
        if (obs_token.kind == TOK_LOST) begin
          if (obs_token.word != '0) fail("LOST token with a word");
          discarding[h] = 1'b1;
          refused[h] = 1'b0;
          lost_stamp[h] = longint'(obs_token.stamp);
          lost_events[h]++;
        end else if (obs_token.spare[0]) begin
          lane_token_t t;
          t = obs_token;
          t.spare = '0;
          if (obs_token.kind != TOK_SHOT) fail("refused flag on a token that is not a SHOT");
          drops[lane_of(obs_token)]++;
          flagged_shots++;
          check_word(t, 1'b0);
        end else begin
          check_word(obs_token, 1'b1);
        end
      end

      // every broadcast SHOT is the observed one
      if (sched_valid) begin
        if (sched_seen && sched_flush != (longint'(sched.stamp) - last_sched_stamp > 8192
                                          || longint'(sched.stamp) < last_sched_stamp))
          fail("sched_flush does not follow the store age rule");
        if (!sched_seen && !sched_flush) fail("first broadcast after reset without sched_flush");
        sched_seen = 1'b1;
        last_sched_stamp = longint'(sched.stamp);
        if (!obs_token_valid || obs_token.kind != TOK_SHOT || sched.stamp != obs_token.stamp[23:0]
            || sched.head != obs_token.head || sched.channel != word_channel(obs_token.word)
            || sched.bin != word_bin(obs_token.word) || sched.code0 != token_code0(obs_token.word)
            || sched.code1 != token_code1(obs_token.word))
          fail("schedule entry differs from the observed SHOT");
      end
      if (obs_token_valid && obs_token.kind == TOK_SHOT && !sched_valid) fail("observed SHOT not broadcast");
    end
  end

  // seed port
  task automatic seed_access(input bit write, input int address, input logic [31:0] data,
                             output logic [31:0] read_data);
    @(negedge core_clk);
    seed_valid = 1'b1;
    seed_write = write;
    seed_addr  = 7'(address);
    seed_wdata = data;
    @(posedge core_clk);
    while (!seed_ready) @(posedge core_clk);
    if (write) seed_pending[address] = data;
    @(negedge core_clk);
    seed_valid = 1'b0;
    if (!write) begin
      if (!seed_rvalid) fail("no seed read data one cycle after the request");
      read_data = seed_rdata;
    end
  endtask

  task automatic commit_head(input int h);
    @(negedge core_clk);
    commit[h] = 1'b1;
    @(posedge core_clk);
    if (!armed[h]) begin
      if (head_lost[h]) copy_in_force(h);
      else begin
        armed[h] = 1'b1;
        armed_cycle[h] = cycle;
      end
    end
    @(negedge core_clk);
    commit[h] = 1'b0;
  endtask

  task automatic run(input int microseconds);
    repeat (microseconds * 50) @(posedge core_clk);
  endtask

  task automatic report(input string when);
    $display("tb_bridge: %s: %0d tokens (%0d ROTATION, %0d SHOT, %0d RETURN, %0d LOST), lost mask %b",
             when, tokens, kinds[0], kinds[1], kinds[2], kinds[3], head_lost);
  endtask

  task automatic expect_lost(input int h, input longint since, input int limit, input string why);
    longint start = cycle;
    int     events = lost_events[h];
    while (lost_events[h] == events && cycle - start < 10000) @(posedge core_clk);
    if (lost_events[h] == events) fail($sformatf("head %0d not flagged lost (%s)", h, why));
    else if (lost_stamp[h] - since > limit)
      fail($sformatf("head %0d flagged %0d cycles after %s, limit %0d", h,
                     lost_stamp[h] - since, why, limit));
    else $display("tb_bridge: head %0d flagged %0d core cycles after %s", h,
                  lost_stamp[h] - since, why);
  endtask

  task automatic expect_live(input int h);
    longint start = cycle;
    while (head_lost[h] && cycle - start < 10000) @(posedge core_clk);
    if (head_lost[h]) fail($sformatf("head %0d never rejoined", h));
  endtask

  // Stop draining lane l and wait until it has exactly the given free
  // entries and no ROTATION of head h is on its way. A stopped lane fills with
  // SHOTs until fewer than six entries are free, and each ROTATION then takes
  // one more.
  task automatic fill_lane(input int l, input int h, input int free);
    longint start;
    lane_drain_percent[l] = 0;
    @(negedge core_clk);
    start = cycle;
    while (!(CAPACITY - lane_count[l] == free && rotation_stamp[h] > rotation_written_cycle[h])
           && CAPACITY - lane_count[l] >= free && cycle - start < 40000)
      @(negedge core_clk);
    if (CAPACITY - lane_count[l] != free)
      fail($sformatf("lane %0d has %0d free entries, not %0d", l, CAPACITY - lane_count[l], free));
    else $display("tb_bridge: lane %0d filled to %0d free entries in %0d core cycles", l, free, cycle - start);
  endtask

  // Hold a full lane for a while: head h must send no ROTATION or LOST
  // token, must not be flagged or cleared, and every other head must go on.
  task automatic expect_held(input int h, input bit lost_level, input string what);
    int rotations = rotation_tokens[h];
    int losses = lost_events[h];
    int others [HEADS];
    for (int k = 0; k < HEADS; k++) others[k] = head_tokens[k];
    run(6);
    if (rotation_tokens[h] != rotations || lost_events[h] != losses)
      fail($sformatf("head %0d: %s sent while its lane had no room", h, what));
    if (head_lost[h] != lost_level) fail($sformatf("head %0d: lost flag changed while its %s waited", h, what));
    for (int k = 0; k < HEADS; k++)
      if (k != h && head_tokens[k] == others[k])
        fail($sformatf("head %0d stopped while head %0d's %s waited", k, h, what));
  endtask

  initial begin
    logic [31:0] data;
    int          seed;
    longint      mark;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_rst_n = 1'b0;
    head_rst_n = '0;
    error_window_over = '0;
    head_counters_gray = '0;
    commit = '0;
    seed_valid = 1'b0;
    seed_write = 1'b0;
    seed_addr = '0;
    seed_wdata = '0;
    for (int h = 0; h < HEADS; h++) head_mode[h] = RUN;
    for (int l = 0; l < LANES; l++) lane_drain_percent[l] = 40;
    reset_model();
    for (int h = 0; h < HEADS; h++) discarding[h] = 1'b1;
    #(100000);
    head_rst_n = '1;
    #(30000);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("tb_bridge: %0d bins per rotation, lane queues of %0d", BINS, CAPACITY);

    // all heads rejoin and run
    run(200);
    for (int h = 0; h < HEADS; h++) if (head_lost[h]) fail($sformatf("head %0d did not join", h));
    report("running");

    // seeds and parameters of a live head switch at its next ROTATION
    for (int c = 0; c < CHANNELS; c++) seed_access(1'b1, 32 + c, $urandom, data);
    seed_access(1'b0, 40, '0, data);
    if (data != seed_pending[40]) fail("seed read back differs");
    pending_params[1] = '{w_before: 9'd300, w_after: 9'd17, code_tol: 8'd9, range_tol: 8'd33, threshold: 5'd16,
                         count_enable: 1'b0};
    commit_head(1);
    if (!commit_armed[1]) fail("commit of a live head not armed");
    run(120);
    if (commit_armed[1]) fail("commit still armed after a rotation");
    report("after commit of head 1");

    // COUNT_ENABLE stays pending until the commit, then rides in ROTATION
    // word bit 28 from the head's next ROTATION on
    begin
      int ones;
      if (enable_rotations[1][0] == 0) fail("head 1: no ROTATION with bit 28 clear after a commit of COUNT_ENABLE 0");
      pending_params[2].count_enable = 1'b0;
      ones = enable_rotations[2][1];
      run(120);
      if (enable_rotations[2][0] != 0 || enable_rotations[2][1] == ones)
        fail("head 2: bit 28 followed a pending COUNT_ENABLE before its commit");
      commit_head(2);
      run(120);
      if (enable_rotations[2][0] == 0) fail("head 2: bit 28 still set after a commit of COUNT_ENABLE 0");
      pending_params[2].count_enable = 1'b1;
      commit_head(2);
      run(120);
      ones = enable_rotations[2][1];
      run(120);
      if (enable_rotations[2][1] == ones) fail("head 2: bit 28 not set again after a commit of COUNT_ENABLE 1");
      $display("tb_bridge: ROTATION tokens of head 2 with bit 28 set %0d, clear %0d", enable_rotations[2][1],
               enable_rotations[2][0]);
    end

    // a stalled lane refuses shots, the others are unaffected
    lane_drain_percent[4] = 0;
    run(40);
    lane_drain_percent[4] = 40;
    run(40);
    report("after a lane stall");

    // clock stop
    mark = cycle;
    head_stopped[2] = 1'b1;
    expect_lost(2, mark, 75, "its clock stopped");
    run(30);
    head_stopped[2] = 1'b0;
    expect_live(2);

    // no good word
    head_mode[1] = PAUSE;
    @(posedge core_clk);
    mark = cycle;
    expect_lost(1, mark, 330, "its last word");
    head_mode[1] = RUN;
    expect_live(1);

    // error window
    error_window_over[3] = 1'b1;
    mark = cycle;
    expect_lost(3, mark, 8, "its error window rose");
    error_window_over[3] = 1'b0;
    expect_live(3);
    report("after three losses");

    // commit of a lost head takes effect at once
    head_mode[0] = PAUSE;
    expect_lost(0, cycle, 400, "its last word");
    for (int c = 0; c < CHANNELS; c++) seed_access(1'b1, c, $urandom, data);
    pending_params[0].threshold = 5'd7;
    pending_params[0].count_enable = 1'b0;
    commit_head(0);
    if (!commit_lost[0] || applied_rotation[0] != '1) fail("commit of a lost head not reported");
    head_mode[0] = RUN;
    begin
      int zeros;
      zeros = enable_rotations[0][0];
      expect_live(0);
      repeat (PIPELINE + 2) @(posedge core_clk);
      if (enable_rotations[0][0] == zeros) fail("head 0: rejoin ROTATION without the COUNT_ENABLE committed while lost");
    end

    // a rejoin word from a live head
    mark = cycle;
    force_rejoin[3] = 1'b1;
    expect_lost(3, mark, 8000, "the rejoin was requested");
    expect_live(3);
    repeat (PIPELINE + 2) @(posedge core_clk);
    if (kinds[3] != 5) fail("rejoin from a live head without exactly one LOST token");

    // head reset alone in mid traffic
    run(20);
    head_rst_n[2] = 1'b0;
    #(50000);
    head_rst_n[2] = 1'b1;
    run(150);
    if (head_lost[2]) fail("head 2 did not rejoin after its reset");
    report("after a head reset");

    // a ROTATION waits while one lane of its head is full
    begin
      int rotations;
      fill_lane(4, 2, 0);
      rotations = rotations_written[2];
      mark = cycle;
      while (rotations_written[2] == rotations && cycle - mark < 8000) @(posedge core_clk);
      if (rotations_written[2] == rotations) fail("head 2 wrote no ROTATION while lane 4 was full");
      rotations = rotation_tokens[2];
      expect_held(2, 1'b0, "ROTATION");
      mark = cycle;
      lane_drain_percent[4] = 40;
      while (rotation_tokens[2] == rotations && cycle - mark < 2000) @(posedge core_clk);
      if (rotation_tokens[2] == rotations) fail("held ROTATION of head 2 never sent");
      else if (rotation_stamp[2] >= mark) $display("tb_bridge: ROTATION of head 2 held %0d core cycles, taken %0d after lane 4 drained again",
                    rotation_stamp[2] - rotation_written_cycle[2], rotation_stamp[2] - mark);
    end

    // a restarted receiver's LOST token takes the last free entry of lane 6
    // and its rejoin waits for the next one
    begin
      int rotations;
      int losses;
      fill_lane(6, 3, 1);
      rotations = rotation_tokens[3];
      losses = lost_events[3];
      force_rejoin[3] = 1'b1;
      mark = cycle;
      while (lost_events[3] == losses && cycle - mark < 8000) @(posedge core_clk);
      if (lost_events[3] == losses) fail("head 3 sent no LOST token for its restarted receiver");
      if (rotation_tokens[3] != rotations) fail("rejoin of head 3 sent with no room in lane 6");
      expect_held(3, 1'b1, "rejoin");
      mark = cycle;
      lane_drain_percent[6] = 40;
      while (rotation_tokens[3] == rotations && cycle - mark < 2000) @(posedge core_clk);
      if (rotation_tokens[3] == rotations) fail("held rejoin of head 3 never sent");
      expect_live(3);
      if (rotation_stamp[3] >= mark) $display("tb_bridge: rejoin of head 3 held %0d core cycles, taken %0d after lane 6 drained again",
               rotation_stamp[3] - rotation_written_cycle[3], rotation_stamp[3] - mark);
    end

    // a LOST token waits while lane 1 is full, the loss is flagged at once
    begin
      int losses;
      fill_lane(1, 0, 0);
      losses = lost_events[0];
      error_window_over[0] = 1'b1;
      mark = cycle;
      while (!head_lost[0] && cycle - mark < 100) @(posedge core_clk);
      if (!head_lost[0]) fail("head 0 not flagged with lane 1 full");
      else $display("tb_bridge: head 0 flagged %0d core cycles after its error window rose, lane 1 full",
                    cycle - mark);
      error_window_over[0] = 1'b0;
      expect_held(0, 1'b1, "LOST token");
      mark = cycle;
      lane_drain_percent[1] = 40;
      while (lost_events[0] == losses && cycle - mark < 2000) @(posedge core_clk);
      if (lost_events[0] == losses) fail("held LOST token of head 0 never sent");
      else if (lost_stamp[0] >= mark) $display("tb_bridge: LOST token of head 0 taken %0d core cycles after lane 1 drained again",
                    lost_stamp[0] - mark);
      expect_live(0);
    end
    report("after held control tokens");

    // Fill head 1's word FIFO behind a ROTATION held for full lane 2. Its
    // stand-in drops shots below 21 free entries, writes each ROTATION into
    // the 16 kept entries and searches at the first ROTATION that finds
    // none. The FIFO must take every word, and the head rejoins with one
    // LOST token once the lane drains, every word delivered in order.
    begin
      int losses;
      int rejoins;
      int discarded;
      int shed;
      int short_rotations;
      int searches;
      int others [HEADS];
      losses = lost_events[1];
      rejoins = rejoin_tokens[1];
      discarded = discarded_words[1];
      shed = shots_shed[1];
      short_rotations = rotations_short[1];
      searches = room_searches[1];
      room_min[1] = ROOM_DEPTH;
      fill_lane(2, 1, 0);
      for (int k = 0; k < HEADS; k++) others[k] = head_tokens[k];
      mark = cycle;
      while (room_searches[1] == searches && cycle - mark < 150000) @(posedge core_clk);
      if (room_searches[1] == searches) fail("head 1 found room for every ROTATION with lane 2 full");
      else $display("tb_bridge: head 1 searched %0d core cycles after lane 2 filled, fifo_free down to %0d, %0d shots dropped, %0d ROTATIONs written below 21 free entries",
                    cycle - mark, room_min[1], shots_shed[1] - shed, rotations_short[1] - short_rotations);
      if (room_min[1] != 0) fail($sformatf("head 1: fifo_free only fell to %0d", room_min[1]));
      if (rotations_short[1] - short_rotations < ROTATION_RESERVE)
        fail($sformatf("head 1: %0d ROTATIONs written into the kept entries", rotations_short[1] - short_rotations));
      if (lost_events[1] != losses) fail("head 1 flagged lost while its FIFO filled");
      for (int k = 0; k < HEADS; k++)
        if (k != 1 && head_tokens[k] == others[k]) fail($sformatf("head %0d stopped while head 1's FIFO filled", k));
      lane_drain_percent[2] = 40;
      mark = cycle;
      while (rejoin_tokens[1] == rejoins && cycle - mark < 20000) @(posedge core_clk);
      if (rejoin_tokens[1] == rejoins) fail("head 1 never rejoined after lane 2 drained");
      else $display("tb_bridge: head 1 rejoined %0d core cycles after lane 2 drained again", cycle - mark);
      if (lost_events[1] != losses + 1) fail($sformatf("head 1: %0d LOST tokens before its rejoin", lost_events[1] - losses));
      if (discarded_words[1] != discarded)
        fail($sformatf("head 1: %0d written words never delivered before its rejoin", discarded_words[1] - discarded));
      if (room_refused != 0) fail($sformatf("%0d words refused by a word FIFO", room_refused));
    end
    report("after a full word FIFO");

    // pause every head beyond the store age, then a core reset in mid traffic
    for (int h = 0; h < HEADS; h++) head_mode[h] = PAUSE;
    run(200);
    for (int h = 0; h < HEADS; h++) head_mode[h] = RUN;
    run(150);
    #(3000);
    core_rst_n = 1'b0;
    #(50000);
    reset_model();
    for (int h = 0; h < HEADS; h++) discarding[h] = 1'b1;
    sched_seen = 1'b0;
    watermark_check = 1'b0;
    watermark_due = 24'hxxxxxx;
    cycle = 0;
    for (int l = 0; l < LANES; l++) drops[l] = 0;
    for (int h = 0; h < HEADS; h++) lost_events[h] = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    run(250);
    for (int h = 0; h < HEADS; h++) if (head_lost[h]) fail($sformatf("head %0d did not rejoin after a core reset", h));
    report("after a core reset");

    // stall two lanes long enough to refuse shots
    lane_drain_percent[2] = 0;
    lane_drain_percent[7] = 0;
    run(30);
    lane_drain_percent[2] = 40;
    lane_drain_percent[7] = 40;
    run(60);
    report("after two lane stalls");
    error_window_over[1] = 1'b1;
    expect_lost(1, cycle, 8, "its error window rose");
    error_window_over[1] = 1'b0;
    expect_live(1);
    if (drops[2] == 0 || drops[7] == 0) fail("stalled lanes refused no shot");

    // every written word has been seen
    for (int h = 0; h < HEADS; h++) head_mode[h] = PAUSE;
    run(5);
    for (int h = 0; h < HEADS; h++) begin
      skip_refused(h);
      if (written[h].size() != 0) fail($sformatf("head %0d: %0d words never delivered", h, written[h].size()));
    end

    // the paused heads are flagged by the good word rule
    run(10);
    if (head_lost != '1) fail("paused heads not flagged lost");

    // counters
    for (int h = 0; h < HEADS; h++)
      for (int i = 0; i < HEAD_RX_COUNTERS; i++) head_counters_gray[h][i] = $urandom;
    run(1);
    if (head_counters_sync != head_counters_gray) fail("head counters not carried across");
    for (int l = 0; l < LANES; l++)
      if (queue_full_drops[l] != 32'(drops[l]))
        fail($sformatf("lane %0d drops %0d, expected %0d", l, queue_full_drops[l], drops[l]));
    for (int h = 0; h < HEADS; h++)
      if (loss_count[h] != 32'(lost_events[h]))
        fail($sformatf("head %0d loss count %0d, expected %0d", h, loss_count[h], lost_events[h]));
    $display("tb_bridge: shots refused per lane since the core reset: %p", drops);
    $display("tb_bridge: %0d refused SHOTs observed with the flag", flagged_shots);
    $display("tb_bridge: fifo_free checked at %0d head edges against the room, equal to it at %0d (%0d below 31), 0 at %0d in or after a reset",
             room_bound_checks, room_exact_checks, room_exact_short, room_reset_checks);
    $display("tb_bridge: fifo_free at most %0d above 512 less the words not yet taken", room_over_taken);
    if (room_exact_short == 0) fail("fifo_free never compared below 31");
    if (room_reset_checks == 0) fail("fifo_free never checked in a reset");
    if (flagged_shots == 0) fail("no refused SHOT observed");

    if (errors == 0) $display("tb_bridge: PASS");
    else $display("tb_bridge: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
