// Lane schedule store and interferer set

module pg_lane_schedule
  import pg_pkg::*;
  import pg_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              sched_valid,
  input  sched_entry_t      sched,
  input  logic              sched_flush,

  input  logic              start,
  input  logic [23:0]       low,
  input  logic [23:0]       high,
  input  logic [4:0]        channel,
  input  logic [10:0]       bin,
  output logic              done,
  output logic              overflow,
  output logic              overrun,
  output logic [5:0]        neighbors,
  output logic [5:0]        others,

  input  logic [3:0]        row,
  output logic [1:0][23:0]  row_codes,
  output logic [1:0][6:0]   row_sources
);

  localparam logic [1:0] HEAD    = 2'(LANE / 2);
  localparam int         ENTRIES = 512;

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_FORWARD,
    SCAN_BACKWARD
  } scan_state_e;

  // track the store, sequence numbers modulo 1024
  logic [9:0]   write_sequence;
  logic [9:0]   stored;
  logic         evicted;
  logic         flushed;
  logic [23:0]  flushed_stamp;
  logic [23:0]  newest_stamp;
  logic [9:0]   hint;
  logic [9:0]   hint_age;
  logic         behind;

  // run the scan
  scan_state_e  state;
  logic [9:0]   issue_sequence;
  logic         issue_on;
  logic         issue;
  logic [9:0]   issue_age;
  logic         issue_in_store;
  logic         stage1_valid;
  logic [9:0]   stage1_sequence;
  logic         stage2_valid;
  logic [9:0]   stage2_sequence;
  sched_entry_t stage2_entry;
  sched_entry_t read_entry;
  logic         ran_out;
  logic         hint_seen;
  logic [9:0]   hint_found;
  logic [23:0]  window_low;
  logic [23:0]  window_high;
  logic [4:0]   shot_channel;
  logic [10:0]  shot_bin;

  // evaluate the entry in stage 2
  logic         in_high;
  logic         in_low;
  logic         is_other;
  logic         is_neighbor;
  logic         take_entry;
  logic         forward_end;
  logic         backward_end;
  logic         phase_end;
  logic         running_out;
  logic         finish;
  logic         pipeline_empty;
  logic         hit_overflow;
  logic [5:0]   total;
  logic [4:0]   slot;


  // Address the store by the whole sequence number, twice the entries kept,
  // so a read never meets the write. The oldest of 512 entries shares its
  // low address bits with the entry that replaces it, and that collision
  // cost a write bypass of the full entry width. The term in the read enable
  // is always false, because a read is issued only at a nonzero age, but it
  // lets synthesis see that the ports never collide.
  pg_ram_1r1w #(.WIDTH($bits(sched_entry_t)), .DEPTH(2 * ENTRIES)) store (
    .clk(core_clk),
    .wr_en(sched_valid),
    .wr_addr(write_sequence),
    .wr_data(sched),
    .rd_en(issue && !(sched_valid && issue_sequence == write_sequence)),
    .rd_addr(issue_sequence),
    .rd_data(read_entry)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_sequence <= '0;
      stored         <= '0;
      evicted        <= 1'b0;
      flushed        <= 1'b0;
      flushed_stamp  <= '0;
      newest_stamp   <= '0;
    end else if (sched_valid) begin
      write_sequence <= write_sequence + 10'd1;
      newest_stamp   <= sched.stamp;
      if (sched_flush) begin
        stored  <= 10'd1;
        evicted <= 1'b0;
        if (stored != '0) begin
          flushed       <= 1'b1;
          flushed_stamp <= newest_stamp;
        end
      end else if (stored == 10'(ENTRIES)) begin
        evicted <= 1'b1;
      end else begin
        stored <= stored + 10'd1;
      end
    end
  end

  // check the next read against the store as it is before this cycle's write,
  // which matches the old data that a read during a write returns
  assign issue_age      = write_sequence - issue_sequence;
  assign issue_in_store = issue_age != '0 && issue_age <= stored;
  assign issue          = issue_on && issue_in_store;

  // classify the entry
  assign in_high     = !(window_high - stage2_entry.stamp >= 24'h800000);
  assign in_low      = !(stage2_entry.stamp - window_low >= 24'h800000);
  assign is_other    = stage2_entry.head != HEAD;
  assign is_neighbor = stage2_entry.head == HEAD && stage2_entry.bin == shot_bin
                       && ((shot_channel != 5'd0 && stage2_entry.channel == shot_channel - 5'd1)
                           || (shot_channel != 5'd31 && stage2_entry.channel == shot_channel + 5'd1));

  assign forward_end  = stage2_valid && state == SCAN_FORWARD && !in_high;
  assign backward_end = stage2_valid && state == SCAN_BACKWARD && !in_low;
  assign take_entry   = stage2_valid && in_high && in_low && (is_other || is_neighbor)
                        && !forward_end && !backward_end;
  assign total        = neighbors + others;
  assign hit_overflow = take_entry && total == 6'(INTERFERERS);
  assign slot         = is_neighbor ? neighbors[4:0] : 5'd31 - others[4:0];
  assign pipeline_empty = !stage1_valid && !stage2_valid;
  assign phase_end    = forward_end || backward_end || (!issue && pipeline_empty);
  assign running_out  = ran_out || (issue_on && !issue_in_store);
  assign finish       = state != SCAN_IDLE && (hit_overflow || (state == SCAN_BACKWARD && phase_end));

  // scan forward from the hint to the first entry above the window, then
  // backward from the hint to the first entry below it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state           <= SCAN_IDLE;
      issue_on        <= 1'b0;
      issue_sequence  <= '0;
      stage1_valid    <= 1'b0;
      stage1_sequence <= '0;
      stage2_valid    <= 1'b0;
      stage2_sequence <= '0;
      ran_out         <= 1'b0;
      hint_seen       <= 1'b0;
      hint_found      <= '0;
      hint            <= '0;
      hint_age        <= 10'h3ff;
      behind          <= 1'b0;
      window_low      <= '0;
      window_high     <= '0;
      shot_channel    <= '0;
      shot_bin        <= '0;
      neighbors       <= '0;
      others          <= '0;
      overflow        <= 1'b0;
      overrun         <= 1'b0;
      done            <= 1'b0;
    end else begin
      done         <= 1'b0;
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      if (issue) begin
        stage1_sequence <= issue_sequence;
        // add one, or all ones backward, in a single adder
        issue_sequence  <= issue_sequence + {{9{state == SCAN_BACKWARD}}, 1'b1};
      end
      stage2_sequence <= stage1_sequence;
      if (issue_on && !issue_in_store) begin
        issue_on <= 1'b0;
        if (state == SCAN_BACKWARD) ran_out <= 1'b1;
      end

      // age the hint
      if (sched_valid && hint_age != 10'h3ff) hint_age <= hint_age + 10'd1;

      // keep the entry
      if (take_entry && !hit_overflow) begin
        if (is_neighbor) neighbors <= neighbors + 6'd1;
        else others <= others + 6'd1;
      end
      if (stage2_valid && in_high && !forward_end && !backward_end
          && (state == SCAN_FORWARD || !hint_seen)) begin
        hint_seen  <= 1'b1;
        hint_found <= stage2_sequence;
      end

      case (state)
        SCAN_IDLE: begin
          if (start) begin
            window_low   <= low;
            window_high  <= high;
            shot_channel <= channel;
            shot_bin     <= bin;
            neighbors    <= '0;
            others       <= '0;
            overflow     <= 1'b0;
            overrun      <= 1'b0;
            ran_out      <= 1'b0;
            hint_seen    <= 1'b0;
            issue_on     <= 1'b1;
            // Start at the oldest entry while the lane is behind the store.
            // From the newest, every such scan would step over all 512
            // entries, and a lane that once fell behind could then no
            // longer catch up with its head.
            if (hint_age != '0 && hint_age <= stored) begin
              state          <= SCAN_FORWARD;
              issue_sequence <= hint + 10'd1;
            end else if (behind) begin
              state          <= SCAN_FORWARD;
              issue_sequence <= write_sequence - stored + 10'd1;
              hint           <= write_sequence - stored;
            end else begin
              state          <= SCAN_BACKWARD;
              issue_sequence <= write_sequence - 10'd1;
            end
          end
        end

        SCAN_FORWARD: begin
          if (phase_end && !hit_overflow) begin
            state          <= SCAN_BACKWARD;
            issue_on       <= 1'b1;
            issue_sequence <= hint;
            stage1_valid   <= 1'b0;
            stage2_valid   <= 1'b0;
          end
        end

        default: ;
      endcase

      // end the scan, and count an overrun when it ran out of stored entries
      // before it passed the window
      if (finish) begin
        state        <= SCAN_IDLE;
        issue_on     <= 1'b0;
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
        done         <= 1'b1;
        overflow     <= hit_overflow;
        if (!hit_overflow && !backward_end && running_out) begin
          overrun <= evicted || (flushed && !(flushed_stamp - window_low >= 24'h800000));
        end
        if (hint_seen) begin
          hint     <= hint_found;
          hint_age <= write_sequence + 10'(sched_valid) - hint_found;
        end
        behind <= !hint_seen && evicted;
      end
    end
  end

  // hold the interferer codes and their head and channel in two banks for
  // two compares a cycle
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic [30:0] codes [16];

    always_ff @(posedge core_clk) begin
      if (take_entry && !hit_overflow && slot[0] == 1'(bank)) begin
        codes[slot[4:1]] <= {stage2_entry.head, stage2_entry.channel, stage2_entry.code0, stage2_entry.code1};
      end
    end

    assign row_codes[bank]   = codes[row][23:0];
    assign row_sources[bank] = codes[row][30:24];
  end

  always_ff @(posedge core_clk) begin
    stage2_entry <= read_entry;
  end

endmodule
