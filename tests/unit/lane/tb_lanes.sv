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

  input  logic [3:0]             counter_address,
  output logic [7:0][31:0]       counter_data,

  output logic [7:0]             halo_valid,
  output logic [7:0][7:0]        progress_epoch
);

  logic [7:0][23:0]   halo_rotation;
  logic [7:0][10:0]   halo_bin;
  logic [7:0][143:0]  halo_pixel;
  logic [7:0][23:0]   progress_rotation;
  logic [7:0][10:0]   progress_bin;
  logic [7:0][4:0]    progress_channel;
  logic [7:0]         progress_valid;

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
      .counter_data(counter_data[lane])
    );
  end

endmodule
