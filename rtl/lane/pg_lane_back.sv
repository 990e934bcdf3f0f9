// Lane back stage

module pg_lane_back
  import pg_pkg::*;
  import pg_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          stage_valid,
  input  stage_entry_t  stage_entry,
  output logic          stage_pop,

  input  logic          head_resolved,
  input  logic          head_dropped,
  input  pixel_t        head_data,
  input  logic [17:0]   head_pixel,
  output logic          take,
  output logic          visit_open,

  output logic          write_valid,
  output logic [17:0]   write_pixel,
  output pixel_t        write_data,
  input  logic          write_ready,

  input  logic [10:0]   bin_count,

  output logic          point_valid,
  input  logic          point_ready,
  output point_t        point,
  output logic          point_record,

  output logic          open_valid,
  output logic [23:0]   open_rotation,
  output logic          open_first,
  output logic          open_enable,
  output logic          close_valid,
  output logic          close_lost,
  output logic          close_incomplete,
  output logic [3:0]    verdict_heads,
  output logic [23:0]   gap_rotation,
  input  logic [95:0]   record,
  input  logic          record_send,

  output logic          halo_tx_valid,
  output logic [23:0]   halo_tx_rotation,
  output logic [10:0]   halo_tx_bin,
  output logic [143:0]  halo_tx_pixel,
  input  logic          halo_rx_valid,
  input  logic [23:0]   halo_rx_rotation,
  input  logic [10:0]   halo_rx_bin,
  input  logic [143:0]  halo_rx_pixel,

  output logic [7:0]    progress_tx_epoch,
  output logic [23:0]   progress_tx_rotation,
  output logic [10:0]   progress_tx_bin,
  output logic [4:0]    progress_tx_channel,
  output logic          progress_tx_valid,
  input  logic [7:0]    progress_rx_epoch,
  input  logic [23:0]   progress_rx_rotation,
  input  logic [10:0]   progress_rx_bin,
  input  logic [4:0]    progress_rx_channel,
  input  logic          progress_rx_valid,

  output logic [13:0]   count,

  output logic          trace_valid,
  output logic [55:0]   trace_verdict
);

  localparam logic [1:0] HEAD        = 2'(LANE / 2);
  localparam logic       UPPER       = 1'(LANE % 2);
  localparam logic [3:0] EDGE        = UPPER ? 4'd0 : 4'd15;
  localparam logic [4:0] OTHER_EDGE  = UPPER ? 5'd15 : 5'd16;

  // The top-level testbench samples the state by these numbers, in three
  // bits, so it sees BACK_CLOSE as BACK_IDLE.
  typedef enum logic [3:0] {
    BACK_IDLE    = 4'd0,
    BACK_WAIT    = 4'd1,
    BACK_RESULTS = 4'd2,
    BACK_SCORE   = 4'd3,
    BACK_FINISH  = 4'd4,
    BACK_DROP    = 4'd5,
    BACK_OWN     = 4'd6,
    BACK_CLEAR   = 4'd7,
    BACK_CLOSE   = 4'd8
  } back_state_e;

  typedef struct packed {
    logic [23:0] rotation;
    logic [10:0] bin;
  } halo_position_t;

  typedef struct packed {
    logic           valid;
    logic [7:0]     epoch;
    halo_position_t entry;
  } halo_slot_t;

  typedef struct packed {
    logic        valid;
    line_entry_t entry;
  } line_word_t;

  back_state_e     state;

  // hold parameters and epoch
  logic [7:0]      range_tolerance;
  logic [4:0]      threshold;
  logic [7:0]      epoch;

  // hold the ROTATION or LOST entry until its close
  logic            close_pending;
  logic            closing_lost;
  logic [23:0]     closing_rotation;
  logic            closing_rejoin;
  logic            closing_enable;
  logic            closing_incomplete;

  // hold the open visit
  stage_visit_t    visit;
  logic [17:0]     visit_pixel;
  logic [23:0]     target_rotation;
  logic [10:0]     target_bin;
  logic            target_parity;
  logic            has_predecessor;
  logic [3:0]      current_tag;
  logic [3:0]      previous_tag;
  pixel_t          work;
  logic [2:0]      results_taken;
  logic [1:0]      points_sent;

  // track the line buffer
  logic [4:0]      clear_address;
  halo_slot_t [1:0] halo;
  logic            halo_rx_parity;
  logic            line_read;
  logic [5:0]      line_read_address;
  line_word_t      line_read_data;
  logic            line_write;
  logic [5:0]      line_write_address;
  line_word_t      line_write_data;

  // sample the other lane
  logic [7:0]      other_epoch;
  logic [23:0]     other_rotation;
  logic [10:0]     other_bin;
  logic [4:0]      other_channel;
  logic            other_valid;

  // hold the open return
  logic [1:0]      return_index;
  logic [15:0]     return_range;
  logic [7:0]      return_intensity;
  logic [31:0]     return_stamp;
  logic [16:0]     range_low;
  logic [2:0]      phase;
  logic [4:0]      score;

  stage_visit_t    entry_visit;
  stage_result_t   entry_result;
  stage_rotation_t entry_rotation;

  assign entry_visit    = stage_entry.payload[$bits(stage_visit_t)-1:0];
  assign entry_result   = stage_entry.payload;
  assign entry_rotation = stage_entry.payload[$bits(stage_rotation_t)-1:0];

  // name the lowest-numbered other head of a mask
  function automatic logic [1:0] lowest_other(input logic [3:0] heads);
    logic [3:0] others;
    others = heads;
    others[HEAD] = 1'b0;
    lowest_other = 2'd0;
    for (int head = 3; head >= 0; head--) if (others[head]) lowest_other = 2'(head);
  endfunction

  // describe one verdict for trace capture, channel and bin from the open visit
  function automatic logic [55:0] verdict(input logic [4:0] channel, input logic [10:0] bin,
                                          input logic [1:0] index, input logic [2:0] cause,
                                          input logic [4:0] vote_score, input logic [6:0] explain,
                                          input logic [22:0] stamp);
    return {channel, bin, index, cause, vote_score, explain, stamp};
  endfunction

  // Test low <= range <= low + 2 x tolerance with one subtraction modulo
  // 2^17. A range below the low bound, which may itself be negative, wraps
  // to at least 65,537, far above any span of 510.
  function automatic logic agrees(input logic valid, input logic [15:0] range,
                                  input logic [16:0] low, input logic [7:0] tolerance);
    logic [16:0] offset;
    offset = {1'b0, range} - low;
    return valid && offset <= {8'b0, tolerance, 1'b0};
  endfunction

  // Keep two visits of each own channel, and in four more words the open
  // pixel's own sources of the previous rotation, the open pixel itself and
  // the pixels of the two halo entries, so that every score phase compares
  // a word read from the buffer.
  localparam logic [5:0] OWN_WORD  = 6'd32;
  localparam logic [5:0] WORK_WORD = 6'd33;
  localparam logic [4:0] HALO_WORD = 5'd17;

  pg_ram_1r1w #(.WIDTH($bits(line_word_t)), .DEPTH(36)) line_buffer (
    .clk(core_clk),
    .wr_en(line_write),
    .wr_addr(line_write_address),
    .wr_data(line_write_data),
    .rd_en(line_read),
    .rd_addr(line_read_address),
    .rd_data(line_read_data)
  );

  // Read the own sources, the neighbor channels c - 1, c and c + 1 and the
  // open pixel again for every return, each in the cycle before the phase
  // that scores it. The entries of the predecessor cannot change before the
  // visit completes, because the other lane's next edge visit waits for
  // this one.
  logic [3:0] read_channel;
  logic       line_wanted;

  assign read_channel = visit.position.channel + {1'b0, phase} - 4'd1;
  assign line_wanted  = state == BACK_RESULTS || (state == BACK_SCORE && phase < 3'd4);

  // Hold the read when a write meets its address. That never happens,
  // because the other lane cannot write the halo pixel that a visit reads,
  // but without the term synthesis builds a write bypass around the RAM.
  assign line_read    = line_wanted && !(line_write && line_write_address == line_read_address);

  logic read_halo;

  assign read_halo = visit.position.channel == EDGE && phase == (UPPER ? 3'd0 : 3'd2);

  always_comb begin
    if (state == BACK_RESULTS) line_read_address = OWN_WORD;
    else if (phase == 3'd3) line_read_address = WORK_WORD;
    else if (read_halo) line_read_address = {HALO_WORD, target_parity};
    else line_read_address = {1'b0, read_channel, target_parity};
  end

  // Wait for the other lane before an edge visit. The release is taken from
  // a register, which is safe because the other lane's position and epoch
  // only move forward, so a release stays true until the visit ends. The
  // first bin of an epoch waits until the other lane has taken the rejoin,
  // or its halo pixel could push out one that the other lane still needs.
  logic        halo_released;
  logic        released;
  logic [7:0]  epoch_difference;
  logic [23:0] rotation_difference;
  logic        other_at_target;

  always_comb begin
    epoch_difference    = other_epoch - epoch;
    rotation_difference = other_rotation - target_rotation;
    if (rotation_difference != 24'd0) other_at_target = !rotation_difference[23];
    else other_at_target = {other_bin, other_channel} >= {target_bin, OTHER_EDGE};
    if (visit.position.channel != EDGE) halo_released = 1'b1;
    else if (epoch_difference != 8'd0) halo_released = !epoch_difference[7];
    else halo_released = !has_predecessor || (other_valid && other_at_target);
  end

  // clean the pixel as read
  pixel_t      cleaned;
  logic        halo_present;
  logic        landing_present;

  for (genvar k = 0; k < 4; k++) begin : cleaning
    candidate_t read;

    assign read       = head_data[k];
    assign cleaned[k] = !visit.first && read.valid && (read.tag == current_tag || read.tag == previous_tag)
                        ? {read[35:3], 3'b0} : '0;
  end

  assign landing_present = line_read_data.valid && has_predecessor && line_read_data.entry.rotation == target_rotation
                           && line_read_data.entry.bin == target_bin;

  assign halo_rx_parity = slot_parity(halo_rx_rotation[0], halo_rx_bin[0], bin_count[0]);

  // match both halo entries and select the result
  logic [1:0] halo_matches;

  for (genvar k = 0; k < 2; k++) begin : halo_matching
    assign halo_matches[k] = halo[k].valid && halo[k].epoch == epoch && halo[k].entry.rotation == target_rotation
                             && halo[k].entry.bin == target_bin;
  end

  assign halo_present = has_predecessor && halo_matches[target_parity];

  // score four sources a cycle, and decide on the sum in a fifth
  logic [2:0] phase_hits;
  logic       accepted;
  logic       wants_point;

  vote_pixel_t phase_sources;
  logic [3:0]  source_agrees;
  logic        halo_phase;
  logic        outside;

  // The halo entry stands in for the channel beyond the lane's edge, and the
  // head's first and last channels have no neighbor beyond them.
  assign halo_phase = visit.position.channel == EDGE && phase == (UPPER ? 3'd1 : 3'd3);
  assign outside    = (phase == 3'd1 && visit.position.channel == 4'd0)
                      || (phase == 3'd3 && visit.position.channel == 4'd15);

  // A source's range counts only while it is valid, so only the valid bits
  // of a neighbor are cleared when it does not count.
  logic sources_count;

  always_comb begin
    if (phase == 3'd0 || phase == 3'd4) sources_count = 1'b1;
    else if (halo_phase) sources_count = halo_present;
    else sources_count = landing_present && !outside;
  end

  for (genvar k = 0; k < 4; k++) begin : scoring
    vote_source_t source;

    assign phase_sources[k] = {line_read_data.entry.pixel[k].valid && sources_count,
                               line_read_data.entry.pixel[k].range};
    assign source           = phase_sources[k];
    assign source_agrees[k] = agrees(source.valid, source.range, range_low, range_tolerance);
  end

  assign phase_hits  = 3'(source_agrees[0]) + 3'(source_agrees[1]) + 3'(source_agrees[2])
                       + 3'(source_agrees[3]);
  assign accepted    = score >= threshold;
  assign wants_point = accepted && points_sent != 2'd2;

  // Choose the candidate a return updates in the decision phase, from the
  // range compares of the open pixel in the phase before, which are taken
  // into work_agrees. Fewest hits go first, then the previous rotation's tag,
  // then the lowest number.
  logic [3:0]  work_agrees;
  logic [3:0]  work_valid;
  logic        choice_match;
  logic [1:0]  choice;
  logic [4:0]  weakness [4];
  logic [1:0]  lowest_agree;
  logic [1:0]  lowest_invalid;
  logic [1:0]  weaker_low;
  logic [1:0]  weaker_high;
  logic [1:0]  weakest;
  pixel_t      updated;

  for (genvar k = 0; k < 4; k++) begin : candidates
    candidate_t candidate;
    logic [3:0] hits;

    assign candidate      = work[k];
    assign work_valid[k]  = candidate.valid;
    assign weakness[k]    = {candidate.hits, candidate.tag != previous_tag};
    assign hits           = !choice_match ? 4'd1 : candidate.hits == 4'd15 ? 4'd15 : candidate.hits + 4'd1;
    assign updated[k]     = choice == 2'(k) ? {1'b1, current_tag, hits, return_range, return_intensity, 3'b0}
                                            : candidate;
  end

  always_comb begin
    lowest_agree = 2'd3;
    for (int k = 2; k >= 0; k--) if (work_agrees[k]) lowest_agree = 2'(k);
    lowest_invalid = 2'd3;
    for (int k = 2; k >= 0; k--) if (!work_valid[k]) lowest_invalid = 2'(k);
    weaker_low  = weakness[1] < weakness[0] ? 2'd1 : 2'd0;
    weaker_high = weakness[3] < weakness[2] ? 2'd3 : 2'd2;
    weakest     = weakness[weaker_high] < weakness[weaker_low] ? weaker_high : weaker_low;
    choice_match = |work_agrees;
    choice       = choice_match ? lowest_agree : (&work_valid ? weakest : lowest_invalid);
  end

  // take stage entries
  always_comb begin
    stage_pop   = 1'b0;
    take        = 1'b0;
    write_valid = 1'b0;
    case (state)
      BACK_IDLE: stage_pop = stage_valid;
      BACK_WAIT: take = head_resolved && released;
      BACK_RESULTS: begin
        if (results_taken != visit.count && stage_valid && stage_entry.kind == STAGE_RESULT) begin
          stage_pop = 1'b1;
        end
      end
      BACK_SCORE: stage_pop = 1'b0;
      BACK_FINISH: write_valid = !halo_rx_valid;
      BACK_DROP: begin
        if (results_taken != visit.count && stage_valid && stage_entry.kind == STAGE_RESULT) begin
          stage_pop = 1'b1;
        end
      end
      default: ;
    endcase
  end

  assign write_pixel = visit_pixel;
  assign write_data  = work;

  assign progress_tx_epoch = epoch;
  assign visit_open        = !(state == BACK_IDLE || state == BACK_CLEAR || state == BACK_CLOSE);

  // Close the open rotation in BACK_CLOSE, and open the next at a ROTATION
  // entry. A record waits for the point register, and a close without a
  // record does not.
  assign close_valid      = state == BACK_CLOSE && !(record_send && point_valid);
  assign close_lost       = closing_lost;
  assign close_incomplete = closing_incomplete;
  assign open_valid       = close_valid && !closing_lost;
  assign open_rotation    = closing_rotation;
  assign open_first       = closing_rejoin;
  assign open_enable      = closing_enable;

  // report fills and drops with their visit's rotation
  assign gap_rotation = visit.position.rotation;

  // The visit and the open pixel stay in place in the cycle after the
  // write-back, when halo_tx_valid is high, so the halo port shows them.
  assign halo_tx_rotation = visit.position.rotation;
  assign halo_tx_bin      = visit.position.bin;
  assign halo_tx_pixel    = work;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state                <= BACK_CLEAR;
      range_tolerance      <= 8'd8;
      threshold            <= 5'd2;
      epoch                <= '0;
      close_pending        <= 1'b0;
      closing_lost         <= 1'b0;
      closing_rotation     <= '0;
      closing_rejoin       <= 1'b0;
      closing_enable       <= 1'b0;
      closing_incomplete   <= 1'b0;
      visit                <= '0;
      visit_pixel          <= '0;
      target_rotation      <= '0;
      target_bin           <= '0;
      target_parity        <= 1'b0;
      has_predecessor      <= 1'b0;
      current_tag          <= '0;
      previous_tag         <= '0;
      results_taken        <= '0;
      points_sent          <= '0;
      clear_address        <= '0;
      halo                 <= '0;
      released             <= 1'b0;
      other_epoch          <= '0;
      other_rotation       <= '0;
      other_bin            <= '0;
      other_channel        <= '0;
      other_valid          <= 1'b0;
      phase                <= '0;
      score                <= '0;
      work_agrees          <= '0;
      work                 <= '0;
      return_index         <= '0;
      return_range         <= '0;
      return_intensity     <= '0;
      return_stamp         <= '0;
      range_low            <= '0;
      point                <= '0;
      point_valid          <= 1'b0;
      point_record         <= 1'b0;
      verdict_heads        <= '0;
      halo_tx_valid        <= 1'b0;
      progress_tx_rotation <= '0;
      progress_tx_bin      <= '0;
      progress_tx_channel  <= '0;
      progress_tx_valid    <= 1'b0;
      count                <= '0;
      trace_valid          <= 1'b0;
      trace_verdict        <= '0;
    end else begin
      count         <= '0;
      trace_valid   <= 1'b0;
      halo_tx_valid <= 1'b0;
      if (point_ready) point_valid <= 1'b0;

      // register the other lane
      other_epoch    <= progress_rx_epoch;
      other_rotation <= progress_rx_rotation;
      other_bin      <= progress_rx_bin;
      other_channel  <= progress_rx_channel;
      other_valid    <= progress_rx_valid;

      // keep the other lane's halo visits with the epoch it reports
      if (halo_rx_valid) begin
        halo[halo_rx_parity] <= {1'b1, progress_rx_epoch, halo_rx_rotation, halo_rx_bin};
      end

      released <= state == BACK_WAIT && halo_released;

      case (state)
        // empty the own entries after a reset or a rejoin
        BACK_CLEAR: begin
          if (!halo_rx_valid) begin
            clear_address <= clear_address + 5'd1;
            if (clear_address == 5'd31) begin
              if (close_pending) state <= BACK_CLOSE;
              else state <= BACK_IDLE;
            end
          end
        end

        BACK_IDLE: begin
          if (stage_valid) begin
            // keep a ROTATION or LOST entry for its close, after the clear of a rejoin
            if (stage_entry.kind == STAGE_ROTATION || stage_entry.kind == STAGE_LOST) begin
              close_pending      <= 1'b1;
              closing_lost       <= stage_entry.kind == STAGE_LOST;
              closing_rotation   <= entry_rotation.rotation;
              closing_rejoin     <= entry_rotation.rejoin;
              closing_enable     <= entry_rotation.count_enable;
              closing_incomplete <= entry_rotation.incomplete;
              state              <= BACK_CLOSE;
            end

            case (stage_entry.kind)
              STAGE_ROTATION: begin
                range_tolerance <= entry_rotation.range_tolerance;
                threshold       <= entry_rotation.threshold;
                if (entry_rotation.rejoin) begin
                  epoch             <= epoch + 8'd1;
                  progress_tx_valid <= 1'b0;
                  state             <= BACK_CLEAR;
                end
              end
              STAGE_LOST: begin
                epoch             <= epoch + 8'd1;
                progress_tx_valid <= 1'b0;
              end
              STAGE_VISIT: begin
                logic [34:0] predecessor;
                predecessor          = bin_before(entry_visit.position.rotation, entry_visit.position.bin, bin_count);
                visit           <= entry_visit;
                target_rotation <= predecessor[34:11];
                target_bin      <= predecessor[10:0];
                target_parity   <= !slot_parity(entry_visit.position.rotation[0],
                                                entry_visit.position.bin[0], bin_count[0]);
                has_predecessor <= !(entry_visit.first && entry_visit.position.bin == 11'd0);
                current_tag     <= entry_visit.position.rotation[3:0];
                previous_tag    <= entry_visit.position.rotation[3:0] - 4'd1;
                results_taken   <= '0;
                points_sent     <= '0;
                state           <= BACK_WAIT;

                // Report the skipped positions as completed before the
                // fill's own halo wait, because the other lane can be
                // waiting for one of them while this fill waits for it.
                if (entry_visit.skip) begin
                  position_t skipped;
                  skipped              = position_before(entry_visit.position, bin_count);
                  progress_tx_rotation <= skipped.rotation;
                  progress_tx_bin      <= skipped.bin;
                  progress_tx_channel  <= {UPPER, skipped.channel};
                  progress_tx_valid    <= 1'b1;
                end
              end
              default: ;
            endcase
          end
        end

        // collect the pixel, its neighbors and the halo release
        BACK_WAIT: begin
          if (take) begin
            visit_pixel <= head_pixel;
            if (head_dropped) begin
              state <= BACK_DROP;
            end else begin
              work  <= cleaned;
              state <= BACK_OWN;
            end
          end
        end

        // store the own sources
        BACK_OWN: if (!halo_rx_valid) state <= BACK_RESULTS;

        // pass or count each result until the shot's returns end
        BACK_RESULTS: begin
          if (results_taken == visit.count) begin
            state <= BACK_FINISH;
          end else if (stage_valid) begin
            if (stage_entry.kind != STAGE_RESULT || entry_result.cause == CAUSE_END) begin
              state <= BACK_FINISH;
            end else if (entry_result.cause == CAUSE_PASS) begin
              return_index     <= entry_result.index;
              return_range     <= entry_result.range;
              return_intensity <= entry_result.intensity;
              return_stamp     <= entry_result.stamp;
              range_low        <= {1'b0, entry_result.range} - {9'b0, range_tolerance};
              phase            <= '0;
              score            <= '0;
              state            <= BACK_SCORE;
            end else begin
              results_taken <= results_taken + 3'd1;
              count[1]      <= 1'b1;
              verdict_heads <= entry_result.explain_heads;
              trace_valid   <= 1'b1;
              trace_verdict <= verdict({UPPER, visit.position.channel}, visit.position.bin,
                                       entry_result.index, 3'(entry_result.cause) + 3'd2, 5'd0,
                                       {entry_result.cause == CAUSE_NEIGHBOR ? HEAD
                                                                             : lowest_other(entry_result.explain_heads),
                                        entry_result.explain_channel},
                                       entry_result.stamp[22:0]);
              case (entry_result.cause)
                CAUSE_MISMATCH: count[3] <= 1'b1;
                CAUSE_NEIGHBOR: count[4] <= 1'b1;
                CAUSE_OTHER:    count[5] <= 1'b1;
                default:        count[6] <= 1'b1;
              endcase
            end
          end
        end

        // Score in four phases, compare the open pixel in a fifth and update
        // it in a sixth. The compares are registered before the choice,
        // because the line buffer's read data, the compares, the choice and
        // the wide update enable did not fit in a core cycle.
        BACK_SCORE: begin
          if (phase < 3'd4) begin
            score <= score + {2'b0, phase_hits};
            phase <= phase + 3'd1;
          end else if (phase == 3'd4) begin
            work_agrees <= source_agrees;
            phase       <= 3'd5;
          end else if (!(wants_point && point_valid && !point_ready)) begin
            work          <= updated;
            results_taken <= results_taken + 3'd1;
            count[1]      <= 1'b1;
            trace_valid   <= 1'b1;
            trace_verdict <= verdict({UPPER, visit.position.channel}, visit.position.bin,
                                     return_index, !accepted ? 3'd2 : wants_point ? 3'd0 : 3'd1, score,
                                     7'd0, return_stamp[22:0]);
            count[2]      <= accepted;
            count[7]      <= !accepted;
            if (accepted && !wants_point) count[9] <= 1'b1;
            if (wants_point) begin
              count[8]     <= 1'b1;
              points_sent  <= points_sent + 2'd1;
              point_valid  <= 1'b1;
              point_record <= 1'b0;
              point        <= {HEAD, UPPER, visit.position.channel, visit.position.bin, return_index,
                               return_range, return_intensity, score, 15'b0, return_stamp};
            end
            state <= BACK_RESULTS;
          end
        end

        // write back once, then report the visit
        BACK_FINISH: begin
          if (write_ready && !halo_rx_valid) begin
            if (visit.position.channel == EDGE) begin
              halo_tx_valid    <= 1'b1;
            end
            progress_tx_rotation <= visit.position.rotation;
            progress_tx_bin      <= visit.position.bin;
            progress_tx_channel  <= {UPPER, visit.position.channel};
            progress_tx_valid    <= 1'b1;
            count[0]             <= !visit.fill;
            count[13]            <= visit.fill;
            state                <= BACK_IDLE;
          end
        end

        // load the record once the point register is free
        BACK_CLOSE: begin
          if (close_valid) begin
            close_pending <= 1'b0;
            state         <= BACK_IDLE;
            if (record_send) begin
              point_valid  <= 1'b1;
              point_record <= 1'b1;
              point        <= record;
            end
          end
        end

        // drop the visit and its results
        BACK_DROP: begin
          if (results_taken == visit.count
              || (stage_valid && (stage_entry.kind != STAGE_RESULT || entry_result.cause == CAUSE_END))) begin
            progress_tx_rotation <= visit.position.rotation;
            progress_tx_bin      <= visit.position.bin;
            progress_tx_channel  <= {UPPER, visit.position.channel};
            progress_tx_valid    <= 1'b1;
            count[11]            <= 1'b1;
            state                <= BACK_IDLE;
          end else if (stage_valid) begin
            results_taken <= results_taken + 3'd1;
            trace_valid   <= 1'b1;
            trace_verdict <= verdict({UPPER, visit.position.channel}, visit.position.bin,
                                     entry_result.index, 3'd7, 5'd0, 7'd0, entry_result.stamp[22:0]);
          end
        end

        default: state <= BACK_IDLE;
      endcase
    end
  end

  // Write the line buffer at the end of a visit, the own sources after the
  // take, and the open pixel while the results are taken and scored until
  // the read for the last score phase. The own sources are the cleaned
  // candidates of the previous rotation.
  //
  // A halo pixel from the other lane is written at once, and any write of
  // the lane's own waits a cycle. The open pixel is written in at least four
  // cycles before it is read, so it never misses its write, and the other
  // lane sends at most one halo pixel in a visit of its own.
  vote_pixel_t line_pixel;

  for (genvar k = 0; k < 4; k++) begin : line_writing
    assign line_pixel[k] = {work[k].valid && (state != BACK_OWN || work[k].tag == previous_tag), work[k].range};
  end

  always_comb begin
    line_write         = state == BACK_CLEAR || state == BACK_OWN || state == BACK_RESULTS
                         || (state == BACK_SCORE && phase < 3'd3) || (state == BACK_FINISH && write_ready);
    line_write_address = {1'b0, visit.position.channel, !target_parity};
    if (state == BACK_CLEAR) line_write_address = {1'b0, clear_address};
    if (state == BACK_OWN) line_write_address = OWN_WORD;
    if (state == BACK_RESULTS || state == BACK_SCORE) line_write_address = WORK_WORD;
    line_write_data    = {state == BACK_FINISH, visit.position.rotation, visit.position.bin, line_pixel};

    if (halo_rx_valid) begin
      line_write         = 1'b1;
      line_write_address = {HALO_WORD, halo_rx_parity};
      line_write_data    = {1'b0, visit.position.rotation, visit.position.bin, vote_view(halo_rx_pixel)};
    end
  end

endmodule
