// Trace SRAM event crossing

module pg_trace_sram
  import pg_trace_pkg::*;
(
  input  logic        sram_clk,
  input  logic        sram_rst_n,
  input  logic        event_valid,
  input  sram_event_t event_in,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        out_valid,
  output logic        out_lost,
  output sram_event_t out_event
);

  // hold one event while the FIFO is not ready
  logic        hold_valid;
  logic        hold_lost;
  sram_event_t hold_event;
  logic        lost_pending;
  logic        fifo_ready;
  logic        fifo_write;
  logic        hold_free;

  assign fifo_write = hold_valid && fifo_ready;
  assign hold_free  = !hold_valid || fifo_ready;

  always_ff @(posedge sram_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      hold_valid   <= 1'b0;
      hold_lost    <= 1'b0;
      hold_event   <= '0;
      lost_pending <= 1'b0;
    end else begin
      if (fifo_write) hold_valid <= 1'b0;
      if (event_valid && hold_free) begin
        hold_valid   <= 1'b1;
        hold_lost    <= lost_pending;
        hold_event   <= event_in;
        lost_pending <= 1'b0;
      end else if (event_valid) begin
        lost_pending <= 1'b1;
      end
    end
  end

  // cross into the core, taking a word whenever one shows
  logic [$bits(sram_event_t):0] fifo_out;

  pg_async_fifo #(.WIDTH($bits(sram_event_t) + 1), .DEPTH_LOG2(4)) event_fifo (
    .wr_clk   (sram_clk),
    .wr_rst_n (sram_rst_n),
    .wr_valid (fifo_write),
    .wr_ready (fifo_ready),
    .wr_data  ({hold_lost, hold_event}),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (out_valid),
    .rd_ready (1'b1),
    .rd_data  (fifo_out),
    .wr_count ()
  );

  assign out_lost  = fifo_out[$bits(sram_event_t)];
  assign out_event = fifo_out[$bits(sram_event_t)-1:0];

endmodule
