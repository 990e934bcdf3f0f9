// Field synchronizer on agreeing samples

module pg_sync_agreed #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sampled;
  logic [WIDTH-1:0] previous;

  pg_sync #(.WIDTH(WIDTH)) synchronizer (.clk, .rst_n, .d, .q(sampled));

  // A field whose bits arrive on different edges shows a mixed value for
  // one sample, so a value is taken only when two samples in a row agree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      q        <= '0;
    end else begin
      previous <= sampled;
      if (sampled == previous) q <= sampled;
    end
  end

endmodule
