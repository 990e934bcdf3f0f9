// Eight lanes with their halo links

module tb_lanes
  import pg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [7:0]             tok_valid,
  input  lane_token_t [7:0]      tok,
  output logic [7:0][8:0]        tok_free,

  input  logic                   sched_valid,
  input  sched_entry_t           sched,
  input  logic                   sched_flush,
  input  logic [31:0]            watermark,
  input  logic [10:0]            bin_count,

  output logic [7:0]             hist_req_valid,
  input  logic [7:0]             hist_req_ready,
  output hist_req_t [7:0]        hist_req,
  input  logic [7:0]             hist_rdata_valid,
  input  logic [7:0][143:0]      hist_rdata,
  input  logic [7:0]             hist_port_ready,

  output logic [7:0]             point_valid,
  input  logic [7:0]             point_ready,
  output point_t [7:0]           point,
  output logic [7:0]             point_record,

  input  logic [3:0]             counter_address,
  output logic [7:0][31:0]       counter_data,

  output logic [7:0]             halo_valid,
  output logic [7:0][7:0]        progress_epoch,
  output logic [7:0][23:0]       progress_rotation,
  output logic [7:0][10:0]       progress_bin,
  output logic [7:0][4:0]        progress_channel,
  output logic [7:0]             visit_dropped,
  output logic [7:0]             write_lost
);

  logic [7:0][23:0]   halo_rotation;
  logic [7:0][10:0]   halo_bin;
  logic [7:0][143:0]  halo_pixel;
  logic [7:0]         progress_valid;
  logic [7:0]         trace_valid;
  logic [7:0][55:0]   trace_verdict;

  // cross the links within each head's pair of lanes
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    pg_lane #(.LANE(lane)) dut (
      .core_clk,
      .core_rst_n,
      .tok_valid(tok_valid[lane]),
      .tok(tok[lane]),
      .tok_free(tok_free[lane]),
      .sched_valid,
      .sched,
      .sched_flush,
      .watermark,
      .bin_count,
      .hist_req_valid(hist_req_valid[lane]),
      .hist_req_ready(hist_req_ready[lane]),
      .hist_req(hist_req[lane]),
      .hist_rdata_valid(hist_rdata_valid[lane]),
      .hist_rdata(hist_rdata[lane]),
      .hist_port_ready(hist_port_ready[lane]),
      .point_valid(point_valid[lane]),
      .point_ready(point_ready[lane]),
      .point(point[lane]),
      .point_record(point_record[lane]),
      .halo_tx_valid(halo_valid[lane]),
      .halo_tx_rotation(halo_rotation[lane]),
      .halo_tx_bin(halo_bin[lane]),
      .halo_tx_pixel(halo_pixel[lane]),
      .halo_rx_valid(halo_valid[lane ^ 1]),
      .halo_rx_rotation(halo_rotation[lane ^ 1]),
      .halo_rx_bin(halo_bin[lane ^ 1]),
      .halo_rx_pixel(halo_pixel[lane ^ 1]),
      .progress_tx_epoch(progress_epoch[lane]),
      .progress_tx_rotation(progress_rotation[lane]),
      .progress_tx_bin(progress_bin[lane]),
      .progress_tx_channel(progress_channel[lane]),
      .progress_tx_valid(progress_valid[lane]),
      .progress_rx_epoch(progress_epoch[lane ^ 1]),
      .progress_rx_rotation(progress_rotation[lane ^ 1]),
      .progress_rx_bin(progress_bin[lane ^ 1]),
      .progress_rx_channel(progress_channel[lane ^ 1]),
      .progress_rx_valid(progress_valid[lane ^ 1]),
      .counter_address,
      .counter_data(counter_data[lane]),
      .trace_valid(trace_valid[lane]),
      .trace_verdict(trace_verdict[lane])
    );

    // Show each dropped visit with the position that the progress port
    // reports from the same edge, and any write that the port discards.
    assign visit_dropped[lane] = dut.back.count[11];
    assign write_lost[lane]    = !hist_port_ready[lane]
                                 && (dut.history.write_pending || dut.history.write_valid);

    // Match every verdict with the counter pulse of its cause. The back
    // stage raises both from the same edge, so they must agree in every cycle.
    localparam int COUNTER_OF_CAUSE [7] = '{8, 9, 7, 3, 6, 4, 5};

    always @(negedge core_clk) begin
      if (core_rst_n) begin
        logic [13:0] pulses;
        logic [2:0]  cause;
        pulses = dut.back.count;
        cause  = trace_verdict[lane][37:35];
        if ((trace_valid[lane] && cause != 3'd7) != pulses[1])
          $error("tb_lanes: lane %0d verdict %0d with cause %0d against returns pulse %0d", lane,
                 trace_valid[lane], cause, pulses[1]);
        for (int c = 0; c < 7; c++) begin
          if ((trace_valid[lane] && cause == 3'(c)) != pulses[COUNTER_OF_CAUSE[c]])
            $error("tb_lanes: lane %0d verdict %0d with cause %0d against counter %0d pulse %0d", lane,
                   trace_valid[lane], cause, COUNTER_OF_CAUSE[c], pulses[COUNTER_OF_CAUSE[c]]);
        end
      end
    end

    // Fail any read of a lane RAM word in the cycle that writes it. The RAM
    // returns the old word then, which no queue or slot is built to take.
    always @(negedge core_clk) begin
      if (core_rst_n) begin
        if (dut.input_queue.ram.wr_en && dut.input_queue.ram.rd_en
            && dut.input_queue.ram.wr_addr == dut.input_queue.ram.rd_addr)
          $error("tb_lanes: lane %0d input queue reads address %0d as it is written", lane,
                 dut.input_queue.ram.rd_addr);
        if (dut.stage_queue.ram.wr_en && dut.stage_queue.ram.rd_en
            && dut.stage_queue.ram.wr_addr == dut.stage_queue.ram.rd_addr)
          $error("tb_lanes: lane %0d stage queue reads address %0d as it is written", lane,
                 dut.stage_queue.ram.rd_addr);
        if (dut.history.slot_data.wr_en && dut.history.slot_data.rd_en
            && dut.history.slot_data.wr_addr == dut.history.slot_data.rd_addr)
          $error("tb_lanes: lane %0d history reads slot %0d as its data arrives", lane,
                 dut.history.slot_data.rd_addr);
        if (dut.back.line_wanted && dut.back.line_write
            && dut.back.line_write_address == dut.back.line_read_address)
          $error("tb_lanes: lane %0d back stage holds a line buffer read of word %0d for its write", lane,
                 dut.back.line_read_address);
      end
    end

    // Check the back stage's registered compares of the open pixel against
    // the compares of the open pixel itself in every decision cycle.
    always @(negedge core_clk) begin
      if (core_rst_n && dut.back.state == 3'd3 && dut.back.phase == 3'd5) begin
        for (int k = 0; k < 4; k++) begin
          logic [16:0] offset;
          logic        expected;
          offset   = {1'b0, dut.back.work[k].range} - dut.back.range_low;
          expected = dut.back.work[k].valid && offset <= {8'b0, dut.back.range_tolerance, 1'b0};
          if (dut.back.work_agrees[k] !== expected)
            $error("tb_lanes: lane %0d back stage decides candidate %0d on a compare of %0b, the open pixel gives %0b",
                   lane, k, dut.back.work_agrees[k], expected);
        end
      end
    end

    // check a sent point against its verdict, and the explaining shot of a schedule reject
    always @(negedge core_clk) begin
      if (core_rst_n && trace_valid[lane]) begin
        logic [55:0] v;
        v = trace_verdict[lane];
        if (v[37:35] == 3'd0 && (point[lane].channel != v[55:51] || point[lane].bin != v[50:40]
                                 || point[lane].index != v[39:38] || point[lane].score != v[34:30]
                                 || point[lane].stamp[22:0] != v[22:0]))
          $error("tb_lanes: lane %0d verdict %h does not match its point", lane, v);
        if (v[37:35] == 3'd5 && (v[29:28] != 2'(lane / 2) || (v[27:23] != v[55:51] - 5'd1 && v[27:23] != v[55:51] + 5'd1)))
          $error("tb_lanes: lane %0d neighbor reject %h names no neighbor channel", lane, v);
        if (v[37:35] == 3'd6 && v[29:28] == 2'(lane / 2))
          $error("tb_lanes: lane %0d other-head reject %h names its own head", lane, v);
        if (v[37:35] != 3'd5 && v[37:35] != 3'd6 && v[29:23] != '0)
          $error("tb_lanes: lane %0d verdict %h names an explaining shot", lane, v);
      end
    end
  end

endmodule
