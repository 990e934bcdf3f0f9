// History memory on the external SRAM

module pg_sram_wrapper
  import pg_pkg::*;
#(
  parameter int CLEAR_WORDS        = SRAM_WORDS,
  parameter int REQUEST_DEPTH_LOG2 = 4,
  parameter int RDATA_DEPTH_LOG2   = 4
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    sram_clk,
  input  logic                    sram_rst_n,
  input  logic                    sram_reset_window,

  input  logic [LANES-1:0]        hist_req_valid,
  output logic [LANES-1:0]        hist_req_ready,
  input  hist_req_t [LANES-1:0]   hist_req,
  output logic [LANES-1:0]        hist_rdata_valid,
  output logic [LANES-1:0][143:0] hist_rdata,
  output logic [LANES-1:0]        hist_port_ready,

  output logic [19:0]             sram_a,
  output logic [35:0]             sram_dq_o,
  output logic                    sram_dq_oe,
  input  logic [35:0]             sram_dq_i,
  output logic                    sram_ce_n,
  output logic                    sram_we_n
);

  // Reset the lane-facing SRAM logic on a core reset too, so no read granted
  // before it can return data to a lane after it.
  logic lane_rst_n;

  pg_reset_sync lane_reset (
    .clk    (sram_clk),
    .arst_n (core_rst_n && sram_rst_n),
    .rst_n  (lane_rst_n)
  );

  // bring the clear state to the core
  logic clear_done;
  logic clear_done_core;

  pg_sync #(.WIDTH(1)) clear_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (clear_done),
    .q     (clear_done_core)
  );

  // lane queues
  logic [LANES-1:0]                         request_in_ready;
  logic [LANES-1:0]                         request_valid;
  hist_req_t [LANES-1:0]                    request;
  logic [LANES-1:0]                         request_hazard;
  logic [LANES-1:0]                         request_take;
  logic [LANES-1:0]                         rdata_ready;
  logic [LANES-1:0][RDATA_DEPTH_LOG2:0]     rdata_count;
  logic [LANES-1:0]                         rdata_valid;
  logic [35:0]                              rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : queue
    // Mark a read that directly follows a write of the same pixel, the only
    // request that the write shadow of the arbiter has to hold.
    logic        last_write;
    logic [17:0] last_pixel;
    logic        hazard;

    assign hazard = !hist_req[lane].write && last_write && last_pixel == hist_req[lane].pixel;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        last_write <= 1'b0;
        last_pixel <= '0;
      end else if (hist_req_valid[lane] && hist_req_ready[lane]) begin
        last_write <= hist_req[lane].write;
        last_pixel <= hist_req[lane].pixel;
      end
    end

    // cross the requests to the SRAM domain
    logic      queue_valid;
    logic      queue_hazard;
    hist_req_t queue_request;

    // Read the queue through an address copy per pair of LUT RAM cells,
    // because the placer spreads the cells of one queue over the whole
    // wrapper. The arbiter chooses and muxes straight from the LUT RAM, one
    // LUT after the copies, and pops the queue when it stages the request.
    // The bubble after each read then falls in the cycle in which a head
    // register would refill.
    pg_async_fifo #(
      .WIDTH            ($bits(hist_req_t) + 1),
      .DEPTH_LOG2       (REQUEST_DEPTH_LOG2),
      .REGISTERED_READ  (1'b1),
      .READ_GROUP_WIDTH (8)
    ) request_queue (
      .wr_clk   (core_clk),
      .wr_rst_n (core_rst_n),
      .wr_valid (hist_req_valid[lane] && hist_port_ready[lane]),
      .wr_ready (request_in_ready[lane]),
      .wr_data  ({hazard, hist_req[lane]}),
      .rd_clk   (sram_clk),
      .rd_rst_n (sram_rst_n),
      .rd_valid (queue_valid),
      .rd_ready (request_take[lane]),
      .rd_data  ({queue_hazard, queue_request}),
      /* verilator lint_off PINCONNECTEMPTY */
      .wr_count ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign request_valid[lane]  = queue_valid;
    assign request_hazard[lane] = queue_hazard;
    assign request[lane]        = queue_request;

    // Carry read data as words, so each queue is a quarter of a pixel wide
    logic        word_valid;
    logic [35:0] word;

    pg_async_fifo #(
      .WIDTH      (36),
      .DEPTH_LOG2 (RDATA_DEPTH_LOG2)
    ) rdata_queue (
      .wr_clk   (sram_clk),
      .wr_rst_n (sram_rst_n),
      .wr_valid (rdata_valid[lane]),
      .wr_ready (rdata_ready[lane]),
      .wr_data  (rdata),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_valid (word_valid),
      .rd_ready (1'b1),
      .rd_data  (word),
      .wr_count (rdata_count[lane])
    );

    // Gather the four words of a pixel, candidate 0 first. The count restarts
    // while the port is closed, which drops a pixel cut short by a reset.
    logic [1:0] words;
    logic       complete;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        words    <= '0;
        complete <= 1'b0;
      end else begin
        complete <= 1'b0;
        if (!hist_port_ready[lane]) begin
          words <= '0;
        end else if (word_valid) begin
          words    <= words + 2'd1;
          complete <= words == 2'd3;
        end
      end
    end

    // Shift the words in without a reset, since hist_rdata_valid qualifies them
    always_ff @(posedge core_clk) begin
      if (word_valid) hist_rdata[lane] <= {word, hist_rdata[lane][143:36]};
    end

    assign hist_rdata_valid[lane] = complete && hist_port_ready[lane];

    // Open the port once its request queue has left reset on both sides and
    // the clear is done, and close it when the clear restarts.
    logic open;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) open <= 1'b0;
      else             open <= clear_done_core && !sram_reset_window && (open || request_in_ready[lane]);
    end

    // Close the port from the cycle of an SRAM reset command to the end of
    // its hold. The SRAM reset reaches the queue's core side only through
    // asynchronous clears, so without this the queue could still take a
    // request at the reset edge or while the reset net settles.
    assign hist_port_ready[lane] = open && clear_done_core && !sram_reset_window;
    assign hist_req_ready[lane]  = request_in_ready[lane] && hist_port_ready[lane];
  end

  // arbiter
  logic             load;
  logic             load_ready;
  logic             load_turnaround;
  logic [2:0]       load_lane;
  hist_req_t        load_request;

  pg_sram_arbiter #(
    .RDATA_DEPTH_LOG2 (RDATA_DEPTH_LOG2)
  ) arbiter (
    .clk           (sram_clk),
    .rst_n         (lane_rst_n),
    .enable        (clear_done),
    .request_valid (request_valid),
    .request       (request),
    .request_hazard(request_hazard),
    .request_take  (request_take),
    .rdata_ready   (rdata_ready),
    .rdata_count   (rdata_count),
    .rdata_done    (rdata_valid),
    .load_ready    (load_ready),
    .load_turnaround (load_turnaround),
    .load          (load),
    .load_lane     (load_lane),
    .load_request  (load_request)
  );

  // controller
  pg_sram_controller #(
    .CLEAR_WORDS (CLEAR_WORDS)
  ) controller (
    .clk          (sram_clk),
    .rst_n        (sram_rst_n),
    .lane_rst_n   (lane_rst_n),
    .load         (load),
    .load_lane    (load_lane),
    .load_request (load_request),
    .load_ready   (load_ready),
    .turnaround   (load_turnaround),
    .clear_done   (clear_done),
    .rdata_valid  (rdata_valid),
    .rdata        (rdata),
    .sram_a       (sram_a),
    .sram_dq_o    (sram_dq_o),
    .sram_dq_oe   (sram_dq_oe),
    .sram_dq_i    (sram_dq_i),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n)
  );

endmodule
