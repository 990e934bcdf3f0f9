// Point gate shared types

package pg_pkg;

  // sizes
  localparam int HEADS         = 4;
  localparam int CHANNELS      = 32;
  localparam int LANES         = 8;
  localparam int LANE_CHANNELS = 16;
  localparam int PIXEL_STRIDE  = 1800;
  localparam int MAX_RETURNS   = 4;
  localparam int PIXELS        = HEADS * CHANNELS * PIXEL_STRIDE;
  localparam int SRAM_WORDS    = 1 << 20;

  // link word types
  localparam logic [3:0] TYPE_ROTATION = 4'h1;
  localparam logic [3:0] TYPE_SHOT     = 4'h2;
  localparam logic [3:0] TYPE_RETURN   = 4'h3;

  // CRC-8, x^8 + x^2 + x + 1, over word bits 95..8, MSB first, init 0
  localparam logic [7:0] CRC8_POLY = 8'h07;

  function automatic logic [7:0] crc8_word(input logic [95:0] word);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 95; i >= 8; i--) begin
      if (crc[7] ^ word[i]) crc = {crc[6:0], 1'b0} ^ CRC8_POLY;
      else                  crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // link word fields
  function automatic logic [3:0]  word_type(input logic [95:0] w);     return w[95:92]; endfunction
  function automatic logic [23:0] word_rotation(input logic [95:0] w); return w[91:68]; endfunction
  function automatic logic [4:0]  word_channel(input logic [95:0] w);  return w[91:87]; endfunction
  function automatic logic [10:0] word_bin(input logic [95:0] w);      return w[86:76]; endfunction
  function automatic logic [31:0] word_shot(input logic [95:0] w);     return w[75:44]; endfunction
  function automatic logic [2:0]  word_count(input logic [95:0] w);    return w[43:41]; endfunction
  function automatic logic [1:0]  word_index(input logic [95:0] w);    return w[75:74]; endfunction
  function automatic logic [15:0] word_range(input logic [95:0] w);    return w[73:58]; endfunction
  function automatic logic [7:0]  word_intensity(input logic [95:0] w); return w[57:50]; endfunction
  function automatic logic [11:0] word_interval0(input logic [95:0] w); return w[49:38]; endfunction
  function automatic logic [11:0] word_interval1(input logic [95:0] w); return w[37:26]; endfunction

  // distributor fields written into SHOT and ROTATION tokens
  function automatic logic [11:0] token_code0(input logic [95:0] w);   return w[40:29]; endfunction
  function automatic logic [11:0] token_code1(input logic [95:0] w);   return w[28:17]; endfunction
  function automatic logic [8:0]  token_w_before(input logic [95:0] w); return w[67:59]; endfunction
  function automatic logic [8:0]  token_w_after(input logic [95:0] w);  return w[58:50]; endfunction
  function automatic logic [7:0]  token_code_tol(input logic [95:0] w); return w[49:42]; endfunction
  function automatic logic [7:0]  token_range_tol(input logic [95:0] w); return w[41:34]; endfunction
  function automatic logic [4:0]  token_threshold(input logic [95:0] w); return w[33:29]; endfunction

  // code hash
  function automatic logic [31:0] code_mix(input logic [31:0] seed, input logic [31:0] shot);
    logic [31:0] x;
    x = seed ^ shot;
    x = x + (x << 10);
    x = x ^ (x >> 6);
    x = x + (x << 3);
    x = x ^ (x >> 11);
    x = x + (x << 15);
    x = x ^ (seed >> 7);
    return x;
  endfunction

  function automatic logic [23:0] code_intervals(input logic [31:0] seed, input logic [31:0] shot);
    logic [31:0] x;
    x = code_mix(seed, shot);
    return {1'b1, x[10:0], 1'b1, x[26:16]};
  endfunction

  // lane token
  typedef enum logic [1:0] {
    TOK_ROTATION = 2'd0,
    TOK_SHOT     = 2'd1,
    TOK_RETURN   = 2'd2,
    TOK_LOST     = 2'd3
  } token_kind_e;

  typedef struct packed {
    token_kind_e kind;
    logic [1:0]  head;
    logic        rejoin;
    logic        repaired;
    logic [1:0]  spare;
    logic [31:0] stamp;
    logic [95:0] word;
  } lane_token_t;

  // schedule store entry, broadcast for every SHOT
  typedef struct packed {
    logic [23:0] stamp;
    logic [1:0]  head;
    logic [4:0]  channel;
    logic [10:0] bin;
    logic [11:0] code0;
    logic [11:0] code1;
  } sched_entry_t;

  // history candidate and pixel
  typedef struct packed {
    logic        valid;
    logic [3:0]  tag;
    logic [3:0]  hits;
    logic [15:0] range;
    logic [7:0]  intensity;
    logic [2:0]  zero;
  } candidate_t;

  typedef candidate_t [3:0] pixel_t;

  // history port request
  typedef struct packed {
    logic         write;
    logic [17:0]  pixel;
    logic [143:0] data;
  } hist_req_t;

  // point
  typedef struct packed {
    logic [1:0]  head;
    logic [4:0]  channel;
    logic [10:0] bin;
    logic [1:0]  index;
    logic [15:0] range;
    logic [7:0]  intensity;
    logic [4:0]  score;
    logic [14:0] zero;
    logic [31:0] stamp;
  } point_t;

  // pixel index, (head x 32 + channel) x 1800 + bin, by shifts and adds
  function automatic logic [17:0] pixel_index(input logic [1:0] head, input logic [4:0] channel,
                                              input logic [10:0] bin);
    logic [17:0] row;
    row = 18'({head, channel});
    return (row << 10) + (row << 9) + (row << 8) + (row << 3) + 18'(bin);
  endfunction

  // gate parameters of one head, in ROTATION token order (bits 67:28)
  typedef struct packed {
    logic [8:0] w_before;
    logic [8:0] w_after;
    logic [7:0] code_tol;
    logic [7:0] range_tol;
    logic [4:0] threshold;
    logic       count_enable;
  } head_params_t;

  // positional, because Icarus does not take a named pattern here
  localparam head_params_t HEAD_PARAMS_RESET = {9'd100, 9'd100, 8'd4, 8'd8, 5'd2, 1'b1};

  // word FIFO room, in entries, as the head receiver judges it
  localparam int FIFO_FREE_WIDTH  = 5;
  localparam int ROTATION_RESERVE = 16;
  localparam int SHOT_FREE        = ROTATION_RESERVE + MAX_RETURNS + 1;

  // head receiver counters, register order without the loss count
  localparam int HEAD_RX_COUNTERS = 6;
  localparam int LANE_COUNTERS    = 14;

endpackage
