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
  output logic                    sram_we_n,

  output logic                    trace_valid,
  output logic [22:0]             trace_event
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

  // Open the ports once the request queue has left reset on both sides and
  // the clear is done, and close them when the clear restarts
  logic request_in_ready;
  logic open;
  logic port_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) open <= 1'b0;
    else             open <= clear_done_core && !sram_reset_window && (open || request_in_ready);
  end

  // Close the ports from the cycle of an SRAM reset command to the end of
  // its hold. The SRAM reset reaches the queue's core side only through
  // asynchronous clears, so without this the queue could still take a
  // request at the reset edge or while the reset net settles.
  assign port_ready      = open && clear_done_core && !sram_reset_window;
  assign hist_port_ready = {LANES{port_ready}};

  // Merge each pair of lanes into its own register, so that no more than
  // four request buses meet at the stream's stage
  localparam int PAIRS = LANES / 2;

  logic [PAIRS-1:0]      merge_valid;
  logic [PAIRS-1:0]      merge_ready;
  logic [PAIRS-1:0][2:0] merge_lane;
  hist_req_t [PAIRS-1:0] merge_request;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : merge
    pg_sram_pair #(
      .PAIR (2'(pair))
    ) lanes (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .port_ready     (port_ready),
      .hist_req_valid (hist_req_valid[2*pair +: 2]),
      .hist_req_ready (hist_req_ready[2*pair +: 2]),
      .hist_req       (hist_req[2*pair +: 2]),
      .merge_valid    (merge_valid[pair]),
      .merge_ready    (merge_ready[pair]),
      .merge_lane     (merge_lane[pair]),
      .merge_request  (merge_request[pair])
    );
  end

  // take the pairs round robin into one stream
  logic       stream_valid;
  logic [2:0] stream_lane;
  logic       stream_hazard;
  hist_req_t  stream_request;

  pg_sram_arbiter #(
    .PAIRS (PAIRS)
  ) arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .port_ready     (port_ready),
    .merge_valid    (merge_valid),
    .merge_ready    (merge_ready),
    .merge_lane     (merge_lane),
    .merge_request  (merge_request),
    .stream_valid   (stream_valid),
    .stream_ready   (request_in_ready),
    .stream_lane    (stream_lane),
    .stream_hazard  (stream_hazard),
    .stream_request (stream_request)
  );

  // Cross the stream to the SRAM domain. Each pair of LUT RAM cells has its
  // own copy of the read address, so the read pointer reaches the cells
  // through flops alone.
  logic       request_valid;
  logic [2:0] request_lane;
  logic       request_hazard;
  hist_req_t  request;
  logic       request_take;

  pg_async_fifo #(
    .WIDTH            ($bits(hist_req_t) + 4),
    .DEPTH_LOG2       (REQUEST_DEPTH_LOG2),
    .REGISTERED_READ  (1'b1),
    .READ_GROUP_WIDTH (8)
  ) request_queue (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (stream_valid),
    .wr_ready (request_in_ready),
    .wr_data  ({stream_lane, stream_hazard, stream_request}),
    .rd_clk   (sram_clk),
    .rd_rst_n (sram_rst_n),
    .rd_valid (request_valid),
    .rd_ready (request_take),
    .rd_data  ({request_lane, request_hazard, request}),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_count ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // stage and load one request at a time
  logic       rdata_ready;
  logic       load;
  logic       load_ready;
  logic       load_turnaround;
  logic [2:0] load_lane;
  hist_req_t  load_request;

  pg_sram_issue issue (
    .clk             (sram_clk),
    .rst_n           (lane_rst_n),
    .enable          (clear_done),
    .rdata_ready     (rdata_ready),
    .request_valid   (request_valid),
    .request_lane    (request_lane),
    .request_hazard  (request_hazard),
    .request         (request),
    .request_take    (request_take),
    .load_ready      (load_ready),
    .load_turnaround (load_turnaround),
    .load            (load),
    .load_lane       (load_lane),
    .load_request    (load_request)
  );

  // controller
  logic [LANES-1:0] rdata_valid;
  logic [3:0]       rdata_any;
  logic [35:0]      rdata;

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
    .rdata_any    (rdata_any),
    .rdata        (rdata),
    .sram_a       (sram_a),
    .sram_dq_o    (sram_dq_o),
    .sram_dq_oe   (sram_dq_oe),
    .sram_dq_i    (sram_dq_i),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n)
  );

  // Report each load and the ends of the clear to trace capture as
  // {kind, lane, pixel}, with kinds 0 read, 1 write, 2 clear start and
  // 3 clear done. The clear start is the first cycle out of an SRAM reset,
  // where the controller begins the clear.
  logic clear_started;
  logic clear_done_last;

  always_ff @(posedge sram_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      clear_started   <= 1'b0;
      clear_done_last <= 1'b0;
      trace_valid     <= 1'b0;
      trace_event     <= '0;
    end else begin
      clear_started   <= 1'b1;
      clear_done_last <= clear_done;
      trace_valid     <= load || !clear_started || (clear_done && !clear_done_last);
      if (load) trace_event <= {1'b0, load_request.write, load_lane, load_request.pixel};
      else if (!clear_started) trace_event <= {2'd2, 21'd0};
      else trace_event <= {2'd3, 21'd0};
    end
  end

  // gather the four words of a read into one entry
  logic         entry_valid;
  logic [2:0]   entry_lane;
  logic [143:0] entry_pixel;

  pg_sram_gather gather (
    .clk         (sram_clk),
    .rst_n       (lane_rst_n),
    .word_valid  (rdata_valid),
    .word_any    (rdata_any),
    .word        (rdata),
    .entry_valid (entry_valid),
    .entry_lane  (entry_lane),
    .entry_pixel (entry_pixel)
  );

  // Carry whole pixels back to the core. The queue has no back-pressure
  // towards the controller, because it is written at most once in four SRAM
  // cycles and read in every core cycle (see the read-data rate).
  logic         delivery_valid;
  logic [2:0]   delivery_lane;
  logic [143:0] delivery_pixel;

  pg_async_fifo #(
    .WIDTH      (147),
    .DEPTH_LOG2 (RDATA_DEPTH_LOG2)
  ) rdata_queue (
    .wr_clk   (sram_clk),
    .wr_rst_n (sram_rst_n),
    .wr_valid (entry_valid),
    .wr_ready (rdata_ready),
    .wr_data  ({entry_lane, entry_pixel}),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (delivery_valid),
    .rd_ready (1'b1),
    .rd_data  ({delivery_lane, delivery_pixel}),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_count ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Hand each pixel to its lane one cycle later, from a register of its
  // lane pair, so the 144-bit pixel bus reaches four places near the lanes
  // instead of spreading to all eight from one register. The pixel
  // registers have no reset, since hist_rdata_valid qualifies them.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : deliver
    logic         returned;
    logic         returned_side;
    logic [143:0] returned_pixel;
    logic         mine;

    assign mine = delivery_valid && delivery_lane[2:1] == 2'(pair);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) returned <= 1'b0;
      else             returned <= mine;
    end

    always_ff @(posedge core_clk) begin
      if (mine) begin
        returned_side  <= delivery_lane[0];
        returned_pixel <= delivery_pixel;
      end
    end

    for (genvar side = 0; side < 2; side++) begin : lane
      assign hist_rdata_valid[2 * pair + side] = returned && returned_side == 1'(side)
                                                 && hist_port_ready[2 * pair + side];
      assign hist_rdata[2 * pair + side]       = returned_pixel;
    end
  end

endmodule
