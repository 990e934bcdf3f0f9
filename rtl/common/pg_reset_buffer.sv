// Reset buffer

module pg_reset_buffer (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Give one unit its own copy of a reset that its synchronizer has already
  // released on this clock. The copy asserts with the input and releases
  // one edge after it. It is held high and inverted at the output, for the
  // same reasons as in pg_reset_sync.
  /* verilator lint_off PROCASSINIT */
  logic reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // Keep the block, so every unit keeps its own flop beside its logic
  (* keep *)
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) reset <= 1'b1;
    else         reset <= 1'b0;
  end

  assign rst_n = ~reset;

endmodule
