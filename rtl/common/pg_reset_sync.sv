// Reset synchronizer

module pg_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Hold the reset high in the flops and invert it at the output. A flop
  // that clears on a high level then takes the output straight from the
  // last stage, with no inverter in front of its clear pin. The initial
  // values are the state that the FPGA configuration gives these flops, so
  // a simulation whose reset input is low from time zero starts in reset.
  /* verilator lint_off PROCASSINIT */
  logic meta  = 1'b1;
  logic reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta  <= 1'b1;
      reset <= 1'b1;
    end else begin
      meta  <= 1'b0;
      reset <= meta;
    end
  end

  assign rst_n = ~reset;

endmodule
