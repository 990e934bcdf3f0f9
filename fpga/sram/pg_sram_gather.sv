// Read word gather

module pg_sram_gather
  import pg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES-1:0]   word_valid,
  input  logic [3:0]         word_any,
  input  logic [35:0]        word,

  output logic               entry_valid,
  output logic [2:0]         entry_lane,
  output logic [143:0]       entry_pixel
);

  // Count the four words of a read, which arrive in consecutive cycles.
  // The count starts again at a lane reset, which also ends the read tags.
  logic [1:0] words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words       <= '0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= word_any[0] && words == 2'd3;
      if (word_any[0]) words <= words + 2'd1;
    end
  end

  // Shift the words in, candidate 0 first, without a reset
  logic [2:0] lane;

  always_comb begin
    lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (word_valid[i]) lane = lane | 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (word_any[0]) entry_lane <= lane;
  end

  for (genvar field = 0; field < 4; field++) begin : fields
    logic [35:0] shifted;

    if (field == 3) begin : newest
      assign shifted = word;
    end else begin : older
      assign shifted = entry_pixel[36 * (field + 1) +: 36];
    end

    always_ff @(posedge clk) begin
      if (word_any[field]) entry_pixel[36 * field +: 36] <= shifted;
    end
  end

endmodule
