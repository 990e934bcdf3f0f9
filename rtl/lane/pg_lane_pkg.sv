// Lane stage types

package pg_lane_pkg;

  import pg_pkg::*;

  localparam int SLOTS         = 4;
  localparam int INTERFERERS   = 32;

  // describe an input queue entry
  // A ROTATION token keeps {rejoin, rotation[23]} in the top of the stamp
  // field, because word bit 91 is not stored and no ROTATION needs its stamp.
  typedef struct packed {
    token_kind_e kind;
    logic [31:0] stamp;
    logic [73:0] body;
  } queued_token_t;

  // locate a shot, channel local to the lane
  typedef struct packed {
    logic [23:0] rotation;
    logic [10:0] bin;
    logic [3:0]  channel;
  } position_t;

  // pass entries between the stages
  typedef enum logic [1:0] {
    STAGE_ROTATION = 2'd0,
    STAGE_VISIT    = 2'd1,
    STAGE_RESULT   = 2'd2,
    STAGE_LOST     = 2'd3
  } stage_kind_e;

  typedef enum logic [2:0] {
    CAUSE_PASS     = 3'd0,
    CAUSE_MISMATCH = 3'd1,
    CAUSE_OVERFLOW = 3'd2,
    CAUSE_NEIGHBOR = 3'd3,
    CAUSE_OTHER    = 3'd4,
    CAUSE_END      = 3'd5
  } cause_e;

  typedef struct packed {
    logic        skip;
    logic        fill;
    logic        first;
    position_t   position;
    logic [2:0]  count;
  } stage_visit_t;

  // The explaining heads and one explaining channel of a schedule reject
  // ride along for the counts and trace capture, because the front stage
  // knows them only as it decides.
  typedef struct packed {
    cause_e      cause;
    logic [3:0]  explain_heads;
    logic [4:0]  explain_channel;
    logic [1:0]  index;
    logic [15:0] range;
    logic [7:0]  intensity;
    logic [31:0] stamp;
  } stage_result_t;

  typedef struct packed {
    logic [23:0] rotation;
    logic        incomplete;
    logic        count_enable;
    logic        rejoin;
    logic [7:0]  range_tolerance;
    logic [4:0]  threshold;
  } stage_rotation_t;

  // The payload is as wide as a result, the widest kind, and the narrower
  // kinds sit in its low bits.
  localparam int RESULT_BITS = $bits(stage_result_t);

  typedef struct packed {
    stage_kind_e kind;
    logic [RESULT_BITS-1:0] payload;
  } stage_entry_t;

  localparam logic [RESULT_BITS-$bits(stage_visit_t)-1:0]    VISIT_PAD    = '0;
  localparam logic [RESULT_BITS-$bits(stage_rotation_t)-1:0] ROTATION_PAD = '0;

  // keep valid and range of each candidate
  typedef struct packed {
    logic        valid;
    logic [15:0] range;
  } vote_source_t;

  typedef vote_source_t [3:0] vote_pixel_t;

  typedef struct packed {
    logic [23:0] rotation;
    logic [10:0] bin;
    vote_pixel_t pixel;
  } line_entry_t;

  // step back one bin in firing order
  function automatic logic [34:0] bin_before(input logic [23:0] rotation, input logic [10:0] bin,
                                             input logic [10:0] bin_count);
    if (bin == 11'd0) return {rotation - 24'd1, bin_count - 11'd1};
    return {rotation, bin - 11'd1};
  endfunction

  // step to the next lane position
  function automatic position_t position_next(input position_t position, input logic [10:0] bin_count);
    position_t following;
    following = position;
    if (position.channel != 4'd15) begin
      following.channel = position.channel + 4'd1;
    end else begin
      following.channel = 4'd0;
      if (position.bin + 11'd1 < bin_count) begin
        following.bin = position.bin + 11'd1;
      end else begin
        following.bin = 11'd0;
        following.rotation = position.rotation + 24'd1;
      end
    end
    return following;
  endfunction

  // step back to the previous lane position
  function automatic position_t position_before(input position_t position, input logic [10:0] bin_count);
    position_t preceding;
    preceding = position;
    if (position.channel != 4'd0) begin
      preceding.channel = position.channel - 4'd1;
    end else begin
      preceding.channel = 4'd15;
      {preceding.rotation, preceding.bin} = bin_before(position.rotation, position.bin, bin_count);
    end
    return preceding;
  endfunction

  // order positions, rotations modulo 2^24
  function automatic logic position_less(input position_t a, input position_t b);
    logic [23:0] difference;
    difference = a.rotation - b.rotation;
    if (difference != 24'd0) return difference[23];
    return {a.bin, a.channel} < {b.bin, b.channel};
  endfunction

  // Pick a visit's line buffer slot from the parity of r x B + b, which
  // steps by one at every position, so consecutive visits alternate.
  function automatic logic slot_parity(input logic rotation_odd, input logic bin_odd,
                                       input logic bin_count_odd);
    return (rotation_odd & bin_count_odd) ^ bin_odd;
  endfunction

  function automatic vote_pixel_t vote_view(input pixel_t pixel);
    return {pixel[3].valid, pixel[3].range, pixel[2].valid, pixel[2].range,
            pixel[1].valid, pixel[1].range, pixel[0].valid, pixel[0].range};
  endfunction

endpackage
