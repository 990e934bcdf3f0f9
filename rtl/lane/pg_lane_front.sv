// Lane front stage

module pg_lane_front
  import pg_pkg::*;
  import pg_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              head_valid,
  input  queued_token_t     head,
  output logic              pop,

  input  logic [31:0]       watermark,
  input  logic [10:0]       bin_count,

  output logic              scan_start,
  output logic [23:0]       scan_low,
  output logic [23:0]       scan_high,
  output logic [4:0]        scan_channel,
  output logic [10:0]       scan_bin,
  input  logic              scan_done,
  input  logic              scan_overflow,
  input  logic              scan_overrun,
  input  logic [5:0]        scan_neighbors,
  input  logic [5:0]        scan_others,
  output logic [3:0]        scan_row,
  input  logic [1:0][23:0]  scan_row_codes,
  input  logic [1:0][6:0]   scan_row_sources,

  output logic              stage_push,
  output stage_entry_t      stage_entry,
  input  logic              stage_full,

  input  logic              slot_free,
  input  logic              history_drained,
  output logic              allocate,
  output logic [17:0]       allocate_pixel,

  output logic              count_overrun
);

  localparam logic [1:0] HEAD = 2'(LANE / 2);
  localparam logic       UPPER = 1'(LANE % 2);

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_RELEASE,
    FRONT_PLAN,
    FRONT_FILL,
    FRONT_VISIT,
    FRONT_SCAN,
    FRONT_RETURNS,
    FRONT_MATCH
  } front_state_e;

  typedef logic signed [13:0] bound_t;

  front_state_e state;

  // hold parameters and epoch
  logic [8:0]   w_before;
  logic [8:0]   w_after;
  logic [7:0]   code_tolerance;
  logic [23:0]  rotation;
  logic [23:0]  epoch_rotation;
  logic         live;
  position_t    expected;
  position_t    expected_next;
  logic         end_reached;

  // hold the open shot
  logic [23:0]  shot_stamp;
  logic [31:0]  shot_bound;
  position_t    shot_position;
  logic [2:0]   shot_count;
  logic [11:0]  shot_code0;
  logic [11:0]  shot_code1;
  position_t    fill_start;
  position_t    fill_position;
  logic         skip_pending;
  logic         drain_pending;
  position_t    following;
  position_t    visit_next;
  position_t    plan_first;
  logic         visit_go;
  logic         advance;
  logic         same_rotation;
  logic         last_rotation;
  logic         single_bin_rotation;
  logic         half_rotation;
  logic         behind_rotation;
  logic [2:0]   returns_seen;

  // hold the open return
  logic [1:0]   return_index;
  logic [15:0]  return_range;
  logic [7:0]   return_intensity;
  logic [31:0]  return_stamp;
  bound_t       low0;
  bound_t       low1;
  logic         first_row;
  logic [4:0]   row;

  // decode the head token
  logic [95:0]  word;
  logic         rejoin;
  logic [23:0]  token_rotation;
  position_t    token_position;
  logic         return_matches;

  assign word           = {5'b0, head.body, 17'b0};
  assign rejoin         = head.stamp[31];
  assign token_rotation = {head.stamp[30], word[90:68]};
  assign token_position = {rotation, word[86:76], word[90:87]};
  assign return_matches = head.kind == TOK_RETURN && word[90:87] == shot_position.channel
                          && word[86:76] == shot_position.bin;

  // Match one code as an offset from the low bound, which is in bounds up to
  // twice the tolerance. The offset fits 14 bits for every code and bound.
  function automatic logic in_bounds(input logic [11:0] value, input bound_t low, input logic [7:0] tolerance);
    bound_t offset;
    offset = bound_t'({2'b0, value}) - low;
    return !offset[13] && offset[12:0] <= {4'b0, tolerance, 1'b0};
  endfunction

  logic [5:0]   next_row_raw;
  logic [4:0]   next_row;
  logic [4:0]   neighbor_rows;
  logic [4:0]   other_first;
  logic         row_valid;
  logic         own_match;
  logic [1:0]   code_hit;
  logic         decided;
  logic         match_advance;
  cause_e       cause;

  logic         emit;
  logic         emit_ready;
  stage_entry_t emit_data;

  // hold the compared row for the next cycle
  logic         compared;
  logic         compared_neighbor_hit;
  logic         compared_other_hit;
  logic         compared_first;
  logic         compared_own;
  logic         compared_last;
  logic [6:0]   compared_neighbor;
  logic [6:0]   compared_other;
  logic [3:0]   compared_heads;

  // gather the rows compared before it
  logic         neighbor_seen;
  logic         other_seen;
  logic [3:0]   heads_seen;
  logic         held_valid;
  logic         held_neighbor;
  logic [6:0]   held_source;

  logic         explain_neighbor;
  logic         explain_valid;
  logic [6:0]   explain;
  logic [3:0]   explain_heads;

  assign neighbor_rows = 5'((scan_neighbors + 6'd1) >> 1);
  assign other_first   = scan_others == '0 ? 5'd16 : 5'((6'd32 - scan_others) >> 1);
  assign row_valid     = !row[4];
  assign scan_row      = row[3:0];
  assign own_match     = in_bounds(shot_code0, low0, code_tolerance) && in_bounds(shot_code1, low1, code_tolerance);

  // compare two interferers of a row
  for (genvar bank = 0; bank < 2; bank++) begin : compares
    logic [23:0] code;

    assign code           = scan_row_codes[bank];
    assign code_hit[bank] = row_valid && in_bounds(code[23:12], low0, code_tolerance)
                            && in_bounds(code[11:0], low1, code_tolerance);
  end

  // find the row's explaining heads, its first neighbor and its lowest other head
  logic [1:0] neighbor_hits;
  logic [1:0] other_hits;
  logic [6:0] row_neighbor;
  logic [6:0] row_other;
  logic [3:0] row_heads;

  always_comb begin
    row_neighbor = '0;
    row_heads    = '0;
    for (int bank = 1; bank >= 0; bank--) begin
      logic [5:0] slot;
      logic [6:0] source;
      slot                = {1'b0, row[3:0], 1'(bank)};
      source              = scan_row_sources[bank];
      neighbor_hits[bank] = code_hit[bank] && slot < scan_neighbors;
      other_hits[bank]    = code_hit[bank] && slot >= 6'd32 - scan_others;
      if (neighbor_hits[bank]) row_neighbor = source;
      if (other_hits[bank]) row_heads[source[6:5]] = 1'b1;
    end
    if (|neighbor_hits) row_heads[HEAD] = 1'b1;
    row_other = other_hits[0] && (!other_hits[1] || scan_row_sources[0][6:5] <= scan_row_sources[1][6:5])
                ? scan_row_sources[0] : scan_row_sources[1];
  end

  // visit neighbor rows first, then the rows holding other heads' entries
  assign next_row_raw = {1'b0, row} + 6'd1;
  assign next_row     = next_row_raw >= {1'b0, neighbor_rows} && next_row_raw < {1'b0, other_first}
                        ? other_first : next_row_raw[4:0];

  // Hold the first neighbor that matches for good, because a neighbor reject
  // must name a channel next to the return's. Until then hold the first
  // match of the lowest-numbered other head.
  always_comb begin
    explain_valid    = held_valid;
    explain_neighbor = held_neighbor;
    explain          = held_source;
    if (!held_neighbor && compared_neighbor_hit) begin
      explain_valid    = 1'b1;
      explain_neighbor = 1'b1;
      explain          = compared_neighbor;
    end else if (!held_neighbor && compared_other_hit && (!held_valid || compared_other[6:5] < held_source[6:5])) begin
      explain_valid = 1'b1;
      explain       = compared_other;
    end
  end

  // Decide a code mismatch or a window overflow on the first row, and every
  // other return only after its last row, so that all explaining heads are
  // found.
  always_comb begin
    decided = compared;
    cause   = CAUSE_PASS;
    if (compared_first && !compared_own) cause = CAUSE_MISMATCH;
    else if (scan_overflow) cause = CAUSE_OVERFLOW;
    else if (!compared_last) decided = 1'b0;
    else if (neighbor_seen || compared_neighbor_hit) cause = CAUSE_NEIGHBOR;
    else if (other_seen || compared_other_hit) cause = CAUSE_OTHER;

    explain_heads = cause == CAUSE_NEIGHBOR || cause == CAUSE_OTHER ? heads_seen | compared_heads : 4'b0;
  end

  assign match_advance = !decided || emit_ready;

  // look up the first pixel of each lane channel
  logic [15:0][17:0] channel_pixel;

  always_comb begin
    for (int channel = 0; channel < 16; channel++)
      channel_pixel[channel] = pixel_index(HEAD, {UPPER, 4'(channel)}, 11'd0);
  end

  // Hold a visit that does not follow the previous one until every earlier
  // visit has handed its write-back to the history unit. Reads run ahead of
  // write-backs, which is safe only while visits take consecutive
  // positions. A write still pending there is sent before any read.
  assign visit_go = !drain_pending || history_drained;

  // build stage entries, registered into the stage queue
  stage_visit_t    visit;
  stage_result_t   result;
  stage_rotation_t rotation_entry;

  always_comb begin
    visit          = '0;
    visit.fill     = state == FRONT_FILL;
    visit.skip     = state == FRONT_FILL && skip_pending;
    visit.position = state == FRONT_FILL ? fill_position : shot_position;
    visit.first    = visit.position.rotation == epoch_rotation;
    visit.count    = state == FRONT_FILL ? 3'd0 : shot_count;

    result           = '0;
    result.cause     = CAUSE_END;
    if (state == FRONT_MATCH) begin
      result.cause           = cause;
      result.explain_heads   = explain_heads;
      result.explain_channel = cause == CAUSE_NEIGHBOR || cause == CAUSE_OTHER ? explain[4:0] : 5'd0;
    end
    result.index     = return_index;
    result.range     = return_range;
    result.intensity = return_intensity;
    result.stamp     = return_stamp;

    rotation_entry                 = '0;
    rotation_entry.rotation        = token_rotation;
    rotation_entry.incomplete      = !end_reached;
    rotation_entry.count_enable    = word[28];
    rotation_entry.rejoin          = rejoin;
    rotation_entry.range_tolerance = token_range_tol(word);
    rotation_entry.threshold       = token_threshold(word);
  end

  always_comb begin
    pop            = 1'b0;
    emit     = 1'b0;
    emit_data      = {STAGE_RESULT, result};
    allocate       = 1'b0;
    allocate_pixel = channel_pixel[visit.position.channel] + 18'(visit.position.bin);
    scan_start     = 1'b0;
    case (state)
      FRONT_IDLE: begin
        if (head_valid) begin
          case (head.kind)
            TOK_ROTATION: begin
              emit_data = {STAGE_ROTATION, ROTATION_PAD, rotation_entry};
              emit  = emit_ready;
              pop         = emit_ready;
            end
            TOK_LOST: begin
              emit_data = {STAGE_LOST, RESULT_BITS'(0)};
              emit  = emit_ready;
              pop         = emit_ready;
            end
            TOK_RETURN: pop = 1'b1;
            default: pop = !live;
          endcase
        end
      end
      FRONT_FILL: begin
        if (fill_position != shot_position) begin
          emit_data = {STAGE_VISIT, VISIT_PAD, visit};
          emit  = emit_ready && slot_free && visit_go;
          allocate    = emit_ready && slot_free && visit_go;
        end
      end
      FRONT_VISIT: begin
        emit_data = {STAGE_VISIT, VISIT_PAD, visit};
        emit  = emit_ready && slot_free && visit_go;
        allocate    = emit_ready && slot_free && visit_go;
        pop         = emit_ready && slot_free && visit_go;
        scan_start  = emit_ready && slot_free && visit_go;
      end
      FRONT_RETURNS: begin
        if (returns_seen != shot_count && head_valid) begin
          if (return_matches) begin
            pop = 1'b1;
          end else begin
            emit = emit_ready;
          end
        end
      end
      FRONT_MATCH: emit = decided && emit_ready;
      default: ;
    endcase
  end

  assign emit_ready = !stage_push || !stage_full;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_push  <= 1'b0;
      stage_entry <= '0;
    end else begin
      if (emit) stage_entry <= emit_data;
      stage_push <= emit || (stage_push && stage_full);
    end
  end

  assign scan_low     = shot_stamp - {15'b0, w_before};
  assign scan_high    = shot_bound[23:0];
  assign scan_channel = {UPPER, shot_position.channel};
  assign scan_bin     = shot_position.bin;

  // find the position two bins before the shot, in its channel
  logic [23:0] rotation_ahead;
  logic [1:0]  back_rotations;
  logic [10:0] back_bins;

  assign rotation_ahead = shot_position.rotation - expected.rotation;

  always_comb begin
    back_rotations = 2'd0;
    back_bins      = 11'd0;
    if (shot_position.bin == 11'd0 && bin_count == 11'd1) begin
      back_rotations = 2'd2;
      back_bins      = 11'd2;
    end else if (shot_position.bin < 11'd2) begin
      back_rotations = 2'd1;
      back_bins      = bin_count;
    end
  end

  // Count the positions from the expected one to the shot while the two lie
  // within two rotations, and order them by rotation alone beyond that. This
  // gives the order of position_less, its half-range rotation step included,
  // for every bin below bin_count, with one subtraction of rotations.
  logic        near_rotation;
  logic [11:0] gap_bins;
  logic [16:0] gap;
  logic        gap_full;
  logic        expected_before;
  logic        shot_before;

  assign near_rotation = same_rotation || last_rotation || single_bin_rotation;

  always_comb begin
    gap_bins = 12'd0;
    if (last_rotation) gap_bins = {1'b0, bin_count};
    else if (single_bin_rotation) gap_bins = 12'd2;
    gap = {2'b0, shot_position.bin, shot_position.channel} - {2'b0, expected.bin, expected.channel}
          + {1'b0, gap_bins, 4'd0};

    if (near_rotation) begin
      expected_before = !gap[16] && gap != '0;
      shot_before     = gap[16];
      gap_full        = !gap[16] && gap > 17'd32;
    end else begin
      expected_before = !behind_rotation;
      shot_before     = behind_rotation || half_rotation;
      gap_full        = 1'b1;
    end
  end

  // step past the shot, and note a step past the rotation's last position
  assign expected_next = position_next(fill_position, bin_count);

  // find the first visit of a plan and the position after each visit
  assign visit_next = position_next(visit.position, bin_count);
  assign plan_first = !expected_before ? shot_position : gap_full ? fill_start : expected;

  // sequence the tokens
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state            <= FRONT_IDLE;
      w_before         <= 9'd100;
      w_after          <= 9'd100;
      code_tolerance   <= 8'd4;
      rotation         <= '0;
      epoch_rotation   <= '0;
      live             <= 1'b0;
      expected         <= '0;
      end_reached      <= 1'b0;
      shot_stamp       <= '0;
      shot_bound       <= '0;
      shot_position    <= '0;
      shot_count       <= '0;
      shot_code0       <= '0;
      shot_code1       <= '0;
      fill_start       <= '0;
      same_rotation    <= 1'b0;
      last_rotation    <= 1'b0;
      single_bin_rotation <= 1'b0;
      half_rotation    <= 1'b0;
      behind_rotation  <= 1'b0;
      fill_position    <= '0;
      skip_pending     <= 1'b0;
      drain_pending    <= 1'b0;
      following        <= '0;
      advance          <= 1'b0;
      returns_seen     <= '0;
      return_index     <= '0;
      return_range     <= '0;
      return_intensity <= '0;
      return_stamp     <= '0;
      low0             <= '0;
      low1             <= '0;
      first_row        <= 1'b0;
      row              <= '0;
      compared         <= 1'b0;
      compared_neighbor_hit <= 1'b0;
      compared_other_hit    <= 1'b0;
      compared_first   <= 1'b0;
      compared_own     <= 1'b0;
      compared_last    <= 1'b0;
      compared_neighbor <= '0;
      compared_other   <= '0;
      compared_heads   <= '0;
      neighbor_seen    <= 1'b0;
      other_seen       <= 1'b0;
      heads_seen       <= '0;
      held_valid       <= 1'b0;
      held_neighbor    <= 1'b0;
      held_source      <= '0;
      count_overrun    <= 1'b0;
    end else begin
      count_overrun <= 1'b0;
      case (state)
        FRONT_IDLE: begin
          if (head_valid && head.kind == TOK_ROTATION && emit_ready) begin
            w_before       <= token_w_before(word);
            w_after        <= token_w_after(word);
            code_tolerance <= token_code_tol(word);
            rotation       <= token_rotation;
            end_reached    <= 1'b0;
            if (rejoin) begin
              live           <= 1'b1;
              epoch_rotation <= token_rotation;
              expected       <= {token_rotation, 11'd0, 4'd0};
            end
          end
          if (head_valid && head.kind == TOK_LOST && emit_ready) live <= 1'b0;
          if (head_valid && head.kind == TOK_SHOT && live) begin
            shot_stamp    <= head.stamp[23:0];
            shot_bound    <= head.stamp + {23'b0, w_after};
            shot_position <= token_position;
            shot_count    <= word_count(word);
            shot_code0    <= token_code0(word);
            shot_code1    <= token_code1(word);
            state         <= FRONT_RELEASE;
          end
        end

        // wait for the watermark, and place the shot against the expected position
        FRONT_RELEASE: begin
          same_rotation       <= rotation_ahead == 24'd0;
          last_rotation       <= rotation_ahead == 24'd1;
          single_bin_rotation <= rotation_ahead == 24'd2 && bin_count == 11'd1;
          half_rotation       <= rotation_ahead == 24'h800000;
          behind_rotation     <= rotation_ahead[23] && rotation_ahead[22:0] != '0;
          fill_start          <= {shot_position.rotation - 24'(back_rotations),
                                  11'(shot_position.bin + back_bins - 11'd2), shot_position.channel};
          if (!(watermark - shot_bound >= 32'h8000_0000)) state <= FRONT_PLAN;
        end

        // fill at most the 32 positions before the shot, and never go back
        FRONT_PLAN: begin
          fill_position <= expected_before && gap_full ? fill_start : expected;
          skip_pending  <= expected_before && gap_full;
          drain_pending <= plan_first != following;
          advance       <= !shot_before;
          if (expected_before) state <= FRONT_FILL;
          else state <= FRONT_VISIT;
        end

        FRONT_FILL: begin
          if (fill_position == shot_position) begin
            state <= FRONT_VISIT;
          end else if (emit_ready && slot_free && visit_go) begin
            fill_position <= position_next(fill_position, bin_count);
            skip_pending  <= 1'b0;
            drain_pending <= 1'b0;
            following     <= visit_next;
          end
        end

        // The fill position equals the shot's whenever the expected position
        // advances, so one position_next serves the fill and this step.
        FRONT_VISIT: begin
          if (emit_ready && slot_free && visit_go) begin
            drain_pending <= 1'b0;
            following     <= visit_next;
            if (advance) begin
              expected    <= expected_next;
              end_reached <= end_reached || (expected_next.bin == 11'd0 && expected_next.channel == 4'd0);
            end
            state <= FRONT_SCAN;
          end
        end

        FRONT_SCAN: begin
          if (scan_done) begin
            count_overrun <= scan_overrun;
            returns_seen  <= '0;
            state         <= FRONT_RETURNS;
          end
        end

        // take the shot's returns, or close it at the next other token
        FRONT_RETURNS: begin
          if (returns_seen == shot_count) begin
            state <= FRONT_IDLE;
          end else if (head_valid) begin
            if (return_matches) begin
              return_index     <= word_index(word);
              return_range     <= word_range(word);
              return_intensity <= word_intensity(word);
              return_stamp     <= head.stamp;
              low0             <= bound_t'({2'b0, word_interval0(word)}) - bound_t'({6'b0, code_tolerance});
              low1             <= bound_t'({2'b0, word_interval1(word)}) - bound_t'({6'b0, code_tolerance});
              first_row        <= 1'b1;
              compared         <= 1'b0;
              neighbor_seen    <= 1'b0;
              other_seen       <= 1'b0;
              heads_seen       <= '0;
              held_valid       <= 1'b0;
              held_neighbor    <= 1'b0;
              row              <= scan_neighbors != '0 ? 5'd0 : other_first;
              state            <= FRONT_MATCH;
            end else if (emit_ready) begin
              state <= FRONT_IDLE;
            end
          end
        end

        // compare a row each cycle ahead of the decision on the last one
        FRONT_MATCH: begin
          if (match_advance) begin
            compared       <= 1'b1;
            compared_neighbor_hit <= |neighbor_hits;
            compared_other_hit    <= |other_hits;
            compared_first <= first_row;
            compared_own   <= own_match;
            compared_last  <= !row_valid || next_row[4];
            compared_neighbor <= row_neighbor;
            compared_other <= row_other;
            compared_heads <= row_heads;
            first_row      <= 1'b0;
            row            <= next_row;
            if (compared) begin
              neighbor_seen <= neighbor_seen || compared_neighbor_hit;
              other_seen    <= other_seen || compared_other_hit;
              heads_seen    <= heads_seen | compared_heads;
              held_valid    <= explain_valid;
              held_neighbor <= explain_neighbor;
              held_source   <= explain;
            end
            if (decided) begin
              returns_seen <= returns_seen + 3'd1;
              state        <= FRONT_RETURNS;
            end
          end
        end

        default: state <= FRONT_IDLE;
      endcase
    end
  end

endmodule
