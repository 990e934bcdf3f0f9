// Lane interferer counts

module pg_lane_interferers
  import pg_lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         open_valid,
  input  logic [23:0]  open_rotation,
  input  logic         open_first,
  input  logic         open_enable,

  input  logic         close_valid,
  input  logic         close_lost,
  input  logic         close_incomplete,

  input  logic         verdict_valid,
  input  logic [2:0]   verdict_cause,
  input  logic [3:0]   verdict_heads,

  input  logic         gap_valid,
  input  logic [23:0]  gap_rotation,

  output logic [95:0]  record,
  output logic         record_send,
  output logic         rotation_open
);

  logic         in_reset;
  logic         restart;
  logic         explained;
  logic [23:0]  rotation;
  logic         first;
  logic         gap;
  logic         overflow;
  logic [3:0][16:0] count;

  assign restart   = open_valid || close_valid;
  assign explained = verdict_valid && (verdict_cause == CAUSE_NEIGHBOR || verdict_cause == CAUSE_OTHER);

  // open and close the rotation
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rotation_open <= 1'b0;
      record_send   <= 1'b0;
    end else if (restart) begin
      rotation_open <= open_valid;
      record_send   <= open_valid && open_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    if (open_valid) begin
      rotation <= open_rotation;
      first    <= open_first;
    end
  end

  // Clear the counts and flags from a flop that holds the core reset, beside
  // the clear at an open or close, so that both use the flip-flops' own
  // synchronous reset. An asynchronous reset of the counts took about three
  // times the LUTs.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) in_reset <= 1'b1;
    else in_reset <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (in_reset || restart) begin
      count    <= '0;
      gap      <= 1'b0;
      overflow <= 1'b0;
    end else if (rotation_open) begin
      for (int head = 0; head < 4; head++) begin
        if (explained && verdict_heads[head] && count[head] != '1) count[head] <= count[head] + 17'd1;
      end
      if (verdict_valid && verdict_cause == CAUSE_OVERFLOW) overflow <= 1'b1;

      // take a fill or drop only from the open rotation's own visits
      if (gap_valid && gap_rotation == rotation) gap <= 1'b1;
    end
  end

  // show the record as it would close in this cycle
  assign record = {rotation, close_valid && close_lost, first, gap || (close_valid && close_incomplete), overflow,
                   count[0], count[1], count[2], count[3]};

endmodule
