// Head link receiver

module pg_head_rx
  import pg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       data0,
  input  logic [3:0]       data1,
  input  logic [3:0]       frame,
  input  logic [10:0]      bin_count,
  input  logic [4:0]       loss_limit,
  input  logic [1:0]       loss_state,
  input  logic             bridge_ready,
  output logic             word_valid,
  output logic [95:0]      word,
  output logic             word_rejoin,
  output logic             word_repaired,
  input  logic [FIFO_FREE_WIDTH-1:0] fifo_free,
  output logic             alive_toggle,
  output logic             error_window_over,
  input  logic [1:0]       counter_request,
  input  logic [2:0]       counter_select,
  output logic [1:0]       counter_answer,
  output logic [31:0]      counter_value,
  output logic [2:0]       counter_served,
  output logic [4:0][1:0]  error_steps
);

  // counter slots, in register order without the loss count
  localparam int GOOD     = 0;
  localparam int CRC      = 1;
  localparam int FRAMING  = 2;
  localparam int SEQUENCE = 3;
  localparam int ORPHAN   = 4;
  localparam int REPAIRED = 5;

  // CRC-8 as one XOR tree per bit, from the columns of the serial form
  function automatic logic [7:0][87:0] crc_columns();
    logic [7:0][87:0] columns;
    logic [7:0]       single;
    for (int i = 0; i < 88; i++) begin
      single = crc8_word(96'(1) << (i + 8));
      for (int j = 0; j < 8; j++) columns[j][i] = single[j];
    end
    return columns;
  endfunction

  localparam logic [7:0][87:0] CRC_COLUMNS = crc_columns();

  function automatic logic [7:0] crc8_parallel(input logic [87:0] covered);
    logic [7:0] crc;
    for (int j = 0; j < 8; j++) crc[j] = ^(covered & CRC_COLUMNS[j]);
    return crc;
  endfunction

  // synchronize core inputs
  logic [10:0] bins_sync;
  logic [4:0]  loss_limit_sync;
  logic [1:0]  loss_state_sync;
  logic        bridge_ready_sync;

  // The core can write the loss limit while the head runs. A value taken
  // with some bits old and some new can be below both (1 to 2 passes 0) and
  // flag a healthy head, so both fields wait for two agreeing samples.
  pg_sync_agreed #(.WIDTH(11)) bins_synchronizer (.clk, .rst_n, .d(bin_count), .q(bins_sync));
  pg_sync_agreed #(.WIDTH(5)) loss_limit_synchronizer (.clk, .rst_n, .d(loss_limit), .q(loss_limit_sync));
  pg_sync #(.WIDTH(2)) loss_synchronizer (.clk, .rst_n, .d(loss_state), .q(loss_state_sync));
  pg_sync #(.WIDTH(1)) ready_synchronizer (.clk, .rst_n, .d(bridge_ready), .q(bridge_ready_sync));

  // Decode the core's count of head_lost changes, even while the head is
  // lost. Only a loss two or more changes after the rejoin was sent follows
  // its take, because the first change is the take or a loss that the core
  // flagged before it.
  logic [1:0] loss_changes;
  logic [1:0] rejoin_changes;
  logic [1:0] changes_since_rejoin;

  assign loss_changes         = {loss_state_sync[1], ^loss_state_sync};
  assign changes_since_rejoin = loss_changes - rejoin_changes;

  // register the samples
  logic [3:0] data0_q;
  logic [3:0] data1_q;
  logic [3:0] frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data0_q <= '0;
      data1_q <= '0;
      frame_q <= '0;
    end else begin
      data0_q <= data0;
      data1_q <= data1;
      frame_q <= frame;
    end
  end

  // Framing. Each logic cycle carries two link cycles, and a word may start
  // in either of them, so both halves go through the same step in turn.
  logic        in_word;
  logic [4:0]  nibble_count;
  logic [95:0] assembly;
  logic        frame_done;
  logic [95:0] frame_word;
  logic [1:0]  lone_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    logic        next_in_word;
    logic [4:0]  next_count;
    logic [95:0] next_assembly;
    logic        done;
    logic [95:0] done_word;
    logic [1:0]  lone;
    logic [3:0]  nibble;
    logic [1:0]  frame_pair;

    if (!rst_n) begin
      in_word      <= 1'b0;
      nibble_count <= '0;
      assembly     <= '0;
      frame_done   <= 1'b0;
      frame_word   <= '0;
      lone_frames  <= '0;
    end else begin
      next_in_word  = in_word;
      next_count    = nibble_count;
      next_assembly = assembly;
      done          = 1'b0;
      done_word     = frame_word;
      lone          = '0;

      for (int half = 0; half < 2; half++) begin
        nibble     = {data0_q[2*half], data1_q[2*half], data0_q[2*half+1], data1_q[2*half+1]};
        frame_pair = frame_q[2*half +: 2];
        if (next_in_word) begin
          next_assembly = {next_assembly[91:0], nibble};
          if (next_count == 5'd23) begin
            next_in_word = 1'b0;
            done         = 1'b1;
            done_word    = next_assembly;
          end
          next_count = next_count + 1'b1;
        end else if (frame_pair == 2'b11) begin
          next_in_word  = 1'b1;
          next_assembly = {next_assembly[91:0], nibble};
          next_count    = 5'd1;
        end else if (frame_pair != 2'b00) begin
          lone = lone + 1'b1;
        end
      end

      in_word      <= next_in_word;
      nibble_count <= next_count;
      assembly     <= next_assembly;
      frame_done   <= done;
      frame_word   <= done_word;
      lone_frames  <= lone;
    end
  end

  // sequence state
  logic               live;
  logic [23:0]        rotation;
  logic [31:0]        base;
  logic [31:0]        next_base;
  logic signed [17:0] last_position;
  logic [15:0]        shot_key;
  logic [2:0]         returns_due;
  logic [2:0]         next_index;
  logic               held_valid;
  logic [95:0]        held_word;
  logic signed [17:0] rotation_positions;
  logic signed [17:0] tail_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_positions <= '0;
      tail_start         <= '0;
    end else begin
      rotation_positions <= 18'(bins_sync) <<< 5;
      tail_start         <= (18'(bins_sync) <<< 5) - 18'sd64;
    end
  end

  // check the word
  logic        check_valid;
  logic [95:0] check_word;
  logic        crc_bad;
  logic        format_bad;
  logic        is_rotation;
  logic        is_shot;
  logic        is_return;
  logic        rotation_next;
  logic        in_tail;
  logic        step_ok;
  logic        wrap_follows;
  logic        wrap_step_ok;
  logic        bin_ok;
  logic        base_ok;
  logic        next_base_ok;
  logic        same_shot;
  logic        index_ok;
  logic        rejoin_shot;
  logic signed [17:0] check_position;
  logic [95:0] repaired_word;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [95:0]        w;
    logic [3:0]         kind;
    logic signed [17:0] position;
    logic signed [17:0] step;
    logic signed [17:0] wrap_step;
    logic [95:0]        repair;

    if (!rst_n) begin
      check_valid    <= 1'b0;
      check_word     <= '0;
      crc_bad        <= 1'b0;
      format_bad     <= 1'b0;
      is_rotation    <= 1'b0;
      is_shot        <= 1'b0;
      is_return      <= 1'b0;
      rotation_next  <= 1'b0;
      in_tail        <= 1'b0;
      step_ok        <= 1'b0;
      wrap_follows   <= 1'b0;
      wrap_step_ok   <= 1'b0;
      bin_ok         <= 1'b0;
      base_ok        <= 1'b0;
      next_base_ok   <= 1'b0;
      same_shot      <= 1'b0;
      index_ok       <= 1'b0;
      rejoin_shot    <= 1'b0;
      check_position <= '0;
      repaired_word  <= '0;
    end else begin
      w         = frame_word;
      kind      = word_type(w);
      position  = 18'({word_bin(w), word_channel(w)});
      step      = position - last_position;
      wrap_step = position + rotation_positions - last_position;

      repair        = '0;
      repair[95:92] = TYPE_ROTATION;
      repair[91:68] = rotation + 1'b1;
      repair[7:0]   = crc8_parallel(repair[95:8]);

      check_valid    <= frame_done;
      check_word     <= w;
      crc_bad        <= crc8_parallel(w[95:8]) != w[7:0];
      is_rotation    <= kind == TYPE_ROTATION;
      is_shot        <= kind == TYPE_SHOT;
      is_return      <= kind == TYPE_RETURN;
      unique case (kind)
        TYPE_ROTATION: format_bad <= w[67:8] != '0;
        TYPE_SHOT:     format_bad <= w[40:8] != '0 || word_count(w) > 3'd4;
        TYPE_RETURN:   format_bad <= w[25:8] != '0;
        default:       format_bad <= 1'b1;
      endcase
      rotation_next  <= word_rotation(w) == rotation + 1'b1;
      in_tail        <= last_position >= tail_start;
      step_ok        <= step >= 18'sd1 && step <= 18'sd64;
      wrap_follows   <= wrap_step >= 18'sd1 && wrap_step <= 18'sd64;
      wrap_step_ok   <= word_bin(w) == '0 && wrap_step >= 18'sd1 && wrap_step <= 18'sd64;
      bin_ok         <= word_bin(w) < bins_sync;
      base_ok        <= word_shot(w) - 32'(word_bin(w)) == base;
      next_base_ok   <= word_shot(w) == next_base;
      same_shot      <= {word_bin(w), word_channel(w)} == shot_key;
      index_ok       <= 3'(word_index(w)) >= next_index && 3'(word_index(w)) < returns_due;
      rejoin_shot    <= word_channel(w) == '0 && word_bin(w) == '0;
      check_position <= position;
      repaired_word  <= repair;
    end
  end

  // classify the word
  logic format_good;
  logic rotation_good;
  logic shot_good;
  logic shot_repairs;
  logic return_good;
  logic return_orphan;

  assign format_good   = check_valid && !crc_bad && !format_bad;
  assign rotation_good = is_rotation && rotation_next && in_tail;
  assign shot_good     = is_shot && step_ok && bin_ok && base_ok;
  assign shot_repairs  = is_shot && in_tail && wrap_step_ok && next_base_ok;
  assign return_good   = is_return && same_shot && index_ok;
  assign return_orphan = is_return && (step_ok || wrap_follows);

  // Room in the word FIFO. The link cannot be held, so a shot is written
  // only with room for all of its RETURN words and the entries kept for
  // ROTATION words, and a ROTATION without room sends the receiver back to
  // its search rather than leaving SHOTs behind the wrong rotation.
  logic rotation_fits;
  logic shot_fits;
  logic pair_fits;
  logic shedding;

  assign rotation_fits = fifo_free != '0;
  assign shot_fits     = fifo_free >= FIFO_FREE_WIDTH'(SHOT_FREE);
  assign pair_fits     = fifo_free >= FIFO_FREE_WIDTH'(SHOT_FREE + 1);

  // decide, update the sequence and forward
  logic        second_valid;
  logic [95:0] second_word;
  logic        window_bad_valid;
  logic        window_bad;
  logic [5:0]  count_step;
  logic [1:0]  framing_step;

  always_ff @(posedge clk or negedge rst_n) begin
    logic bad;
    logic sequence_bad;
    logic orphan;

    if (!rst_n) begin
      live             <= 1'b0;
      rotation         <= '0;
      base             <= '0;
      next_base        <= '0;
      last_position    <= '0;
      shot_key         <= '0;
      returns_due      <= '0;
      next_index       <= '0;
      held_valid       <= 1'b0;
      held_word        <= '0;
      shedding         <= 1'b0;
      rejoin_changes   <= '0;
      word_valid       <= 1'b0;
      word             <= '0;
      word_rejoin      <= 1'b0;
      word_repaired    <= 1'b0;
      second_valid     <= 1'b0;
      second_word      <= '0;
      window_bad_valid <= 1'b0;
      window_bad       <= 1'b0;
      count_step       <= '0;
      framing_step     <= '0;
    end else begin
      bad          = 1'b0;
      sequence_bad = 1'b0;
      orphan       = 1'b0;

      word_valid    <= second_valid;
      word          <= second_word;
      word_rejoin   <= 1'b0;
      word_repaired <= 1'b0;
      second_valid  <= 1'b0;
      count_step    <= '0;
      next_base     <= base + 32'(bins_sync);

      if (check_valid) begin
        bad = crc_bad || format_bad;
        if (format_good && live) begin
          // check the order of a live head
          if (is_rotation && rotation_good && !rotation_fits) begin
            // search again from this ROTATION
            live       <= 1'b0;
            held_valid <= 1'b1;
            held_word  <= check_word;
          end else if (is_rotation && rotation_good) begin
            rotation      <= rotation + 1'b1;
            base          <= next_base;
            last_position <= last_position - rotation_positions;
            shedding      <= 1'b0;
            word_valid    <= 1'b1;
            word          <= check_word;
            count_step[GOOD] <= 1'b1;
          end else if (shot_good) begin
            last_position <= check_position;
            shot_key      <= 16'(check_position);
            returns_due   <= word_count(check_word);
            next_index    <= '0;
            shedding      <= !shot_fits;
            word_valid    <= shot_fits;
            word          <= check_word;
            count_step[GOOD] <= shot_fits;
          end else if (shot_repairs && !rotation_fits) begin
            live       <= 1'b0;
            held_valid <= 1'b0;
          end else if (shot_repairs) begin
            rotation      <= rotation + 1'b1;
            base          <= next_base;
            last_position <= check_position;
            shot_key      <= 16'(check_position);
            returns_due   <= word_count(check_word);
            next_index    <= '0;
            shedding      <= !pair_fits;
            word_valid    <= 1'b1;
            word          <= repaired_word;
            word_repaired <= 1'b1;
            second_valid  <= pair_fits;
            second_word   <= check_word;
            count_step[REPAIRED] <= 1'b1;
          end else if (return_good) begin
            next_index    <= 3'(word_index(check_word)) + 1'b1;
            word_valid    <= !shedding;
            word          <= check_word;
            count_step[GOOD] <= !shedding;
          end else if (return_orphan) begin
            orphan = 1'b1;
          end else begin
            sequence_bad = 1'b1;
          end
        end else if (format_good) begin
          // search for a rotation start
          held_valid <= is_rotation;
          held_word  <= check_word;
          // stay lost while the error window is over or the bridge is not ready
          if (held_valid && is_shot && rejoin_shot && !error_window_over && bridge_ready_sync && pair_fits) begin
            live          <= 1'b1;
            shedding      <= 1'b0;
            rotation      <= word_rotation(held_word);
            base          <= word_shot(check_word);
            last_position <= '0;
            shot_key      <= '0;
            returns_due   <= word_count(check_word);
            next_index    <= '0;
            held_valid    <= 1'b0;
            word_valid    <= 1'b1;
            word          <= held_word;
            word_rejoin   <= 1'b1;
            second_valid  <= 1'b1;
            second_word   <= check_word;
            rejoin_changes   <= loss_changes;
            count_step[GOOD] <= 1'b1;
          end
        end else begin
          held_valid <= 1'b0;
        end
        count_step[CRC]      <= crc_bad;
        count_step[SEQUENCE] <= sequence_bad;
        count_step[ORPHAN]   <= orphan;
      end

      // count the second word of a pair as it leaves
      if (second_valid) count_step[GOOD] <= 1'b1;

      framing_step <= lone_frames + 2'(check_valid && !crc_bad && format_bad);
      bad = bad || sequence_bad;
      window_bad_valid <= check_valid;
      window_bad       <= bad;

      // return to the search on a loss after the rejoin, or a bridge reset
      if (live && (!bridge_ready_sync || (!loss_changes[0] && changes_since_rejoin >= 2))) begin
        live       <= 1'b0;
        held_valid <= 1'b0;
      end
    end
  end

  // error window over the last 32 words
  logic [31:0] window;
  logic [5:0]  window_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window            <= '0;
      window_count      <= '0;
      error_window_over <= 1'b0;
    end else begin
      if (window_bad_valid) begin
        window       <= {window[30:0], window_bad};
        window_count <= window_count + 6'(window_bad) - 6'(window[31]);
      end
      error_window_over <= window_count > 6'(loss_limit_sync);
    end
  end

  // toggle the clock-alive flag every 16 cycles
  logic [4:0] alive_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive_count <= '0;
    else alive_count <= alive_count + 1'b1;
  end

  assign alive_toggle = alive_count[4];

  // Keep the error steps as two-bit Gray counts for trace capture, one step
  // per cycle at most. The framing count can rise by three in one cycle, so
  // its steps follow a backlog, which saturates.
  logic [9:0]      framing_backlog;
  logic [10:0]     framing_next;
  logic            framing_publish;
  logic [4:0][1:0] error_counts;

  assign framing_publish = framing_backlog != '0;
  assign framing_next    = 11'(framing_backlog) + 11'(framing_step) - 11'(framing_publish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_backlog <= '0;
      error_counts    <= '0;
      error_steps     <= '0;
    end else begin
      framing_backlog <= framing_next[10] ? '1 : framing_next[9:0];
      for (int i = 1; i < 6; i++) begin
        if (i == FRAMING ? framing_publish : count_step[i]) error_counts[i - 1] <= error_counts[i - 1] + 1'b1;
        error_steps[i - 1] <= {error_counts[i - 1][1], ^error_counts[i - 1]};
      end
    end
  end

  // Count in a memory, folding one counter's pending events per cycle in
  // turn. A counter holds at most six cycles of events when it is folded,
  // up to 18 framing errors and 6 of any other kind.
  logic [5:0][2:0] pending;
  logic [4:0]      framing_pending;
  logic [4:0]      fold_pending;
  logic [2:0]      fold_slot;
  logic [2:0]      write_slot;
  logic            clearing;
  logic            write_clearing;
  logic [31:0]     stored;
  logic [31:0]     folded;

  pg_ram_1r1w #(.WIDTH(32), .DEPTH(8)) counter_memory (
    .clk     (clk),
    .wr_en   (1'b1),
    .wr_addr (write_slot),
    .wr_data (folded),
    .rd_en   (1'b1),
    .rd_addr (fold_slot),
    .rd_data (stored)
  );

  assign fold_pending = (write_slot == 3'(FRAMING)) ? framing_pending : 5'(pending[write_slot]);
  assign folded       = (write_clearing ? '0 : stored) + 32'(fold_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_slot      <= '0;
      write_slot     <= '0;
      clearing       <= 1'b1;
      write_clearing <= 1'b1;
      pending         <= '0;
      framing_pending <= '0;
    end else begin
      fold_slot      <= (fold_slot == 3'd5) ? '0 : fold_slot + 1'b1;
      write_slot     <= fold_slot;
      write_clearing <= clearing;
      if (fold_slot == 3'd5) clearing <= 1'b0;
      for (int i = 0; i < 6; i++) begin
        if (write_slot == 3'(i)) pending[i] <= 3'(count_step[i]);
        else pending[i] <= pending[i] + 3'(count_step[i]);
      end
      if (write_slot == 3'(FRAMING)) framing_pending <= 5'(framing_step);
      else framing_pending <= framing_pending + 5'(framing_step);
    end
  end

  // answer counter reads from the core
  pg_counter_answer #(.LAST(REPAIRED)) answer (
    .clk,
    .rst_n,
    .counter_request,
    .counter_select,
    .fold_slot      (write_slot),
    .fold_sum       (folded),
    .counter_answer,
    .counter_value,
    .counter_served
  );

endmodule
