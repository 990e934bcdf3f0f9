// Simple dual-port RAM macro, FPGA form

module pg_ram_1r1w #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter bit BLOCK_RAM = 1'b0,
  parameter bit COLLISION_UNDEFINED = 1'b0,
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

  // Put a macro of 2,048 bits or more, or one flagged BLOCK_RAM, in block
  // RAM even when it is shallow. Synthesis would build the 32-deep line
  // buffer of 104 bits from 52 LUT RAM cells per lane, which the device's
  // logic cells cannot spare.
  localparam bit BLOCK = BLOCK_RAM || WIDTH * DEPTH >= 2048;

  // Let synthesis leave out the bypass that keeps the old word on a read of
  // the word being written, when the user never takes such a read. The
  // bypass costs about 70 flops and 30 LUTs on a 32-bit macro.
  if (BLOCK && COLLISION_UNDEFINED) begin : block_free
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (rd_en) rd_data <= mem[rd_addr];
    end
  end else if (BLOCK) begin : block
    (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (rd_en) rd_data <= mem[rd_addr];
    end
  end else begin : distributed
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (rd_en) rd_data <= mem[rd_addr];
    end
  end

endmodule
