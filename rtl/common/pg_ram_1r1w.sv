// Simple dual-port RAM macro

module pg_ram_1r1w #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  // The FPGA form alone places a small macro in block RAM on this flag.
  /* verilator lint_off UNUSEDPARAM */
  parameter bit BLOCK_RAM = 1'b0,
  // The FPGA form may return any word on a read of the word being written.
  parameter bit COLLISION_UNDEFINED = 1'b0,
  /* verilator lint_on UNUSEDPARAM */
  localparam int ADDR_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_en,
  input  logic [ADDR_WIDTH-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rd_en) rd_data <= mem[rd_addr];
  end

endmodule
