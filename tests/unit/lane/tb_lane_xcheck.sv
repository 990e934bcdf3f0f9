// Lane four-state check

`timescale 1ns / 1ps

module tb_lane_xcheck;
  import pg_pkg::*;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              tok_valid = 1'b0;
  lane_token_t       tok = '0;
  logic [8:0]        tok_free;
  logic              sched_valid = 1'b0;
  sched_entry_t      sched = '0;
  logic              sched_flush = 1'b0;
  logic [31:0]       watermark = '0;
  logic              hist_req_valid;
  hist_req_t         hist_req;
  logic              hist_rdata_valid = 1'b0;
  logic [143:0]      hist_rdata = '0;
  logic              point_valid;
  point_t            point;
  logic              halo_tx_valid;
  logic [23:0]       halo_tx_rotation;
  logic [10:0]       halo_tx_bin;
  logic [143:0]      halo_tx_pixel;
  logic [7:0]        progress_tx_epoch;
  logic [23:0]       progress_tx_rotation;
  logic [10:0]       progress_tx_bin;
  logic [4:0]        progress_tx_channel;
  logic              progress_tx_valid;
  logic [3:0]        counter_address = '0;
  logic [31:0]       counter_data;
  logic [31:0]       shots;
  bit                sweeping = 1'b1;

  int unsigned cycle = 0;
  int unsigned reads = 0;
  int unsigned unknown = 0;
  int unsigned writes = 0;

  // Loop the lane's own epoch back as the other lane's, so that (16, 0), the
  // first bin of the epoch, finds the other lane rejoined.
  pg_lane #(.LANE(1)) dut (
    .core_clk, .core_rst_n,
    .tok_valid, .tok, .tok_free,
    .sched_valid, .sched, .sched_flush, .watermark,
    .bin_count(11'd8),
    .hist_req_valid, .hist_req_ready(1'b1), .hist_req,
    .hist_rdata_valid, .hist_rdata, .hist_port_ready(core_rst_n),
    .point_valid, .point_ready(1'b1), .point,
    .halo_tx_valid, .halo_tx_rotation, .halo_tx_bin, .halo_tx_pixel,
    .halo_rx_valid(1'b0), .halo_rx_rotation(24'd0), .halo_rx_bin(11'd0), .halo_rx_pixel(144'd0),
    .progress_tx_epoch, .progress_tx_rotation, .progress_tx_bin, .progress_tx_channel, .progress_tx_valid,
    .progress_rx_epoch(progress_tx_epoch), .progress_rx_rotation(24'd0), .progress_rx_bin(11'd0),
    .progress_rx_channel(5'd0), .progress_rx_valid(1'b0),
    .counter_address, .counter_data
  );

  always #10 core_clk = !core_clk;

  // build tokens of head 0, channels 16 and up
  function automatic lane_token_t rotation_token(input logic [23:0] rotation, input logic [31:0] stamp);
    lane_token_t token;
    token = '0;
    token.kind = TOK_ROTATION;
    token.rejoin = 1'b1;
    token.stamp = stamp;
    token.word[95:92] = TYPE_ROTATION;
    token.word[91:68] = rotation;
    token.word[67:29] = {9'd100, 9'd100, 8'd4, 8'd8, 5'd0};
    return token;
  endfunction

  function automatic lane_token_t shot_token(input logic [4:0] channel, input logic [31:0] stamp);
    lane_token_t token;
    token = '0;
    token.kind = TOK_SHOT;
    token.stamp = stamp;
    token.word[95:92] = TYPE_SHOT;
    token.word[91:87] = channel;
    token.word[43:41] = 3'd1;
    token.word[40:17] = {12'd2100, 12'd2200};
    return token;
  endfunction

  function automatic lane_token_t return_token(input logic [4:0] channel, input logic [31:0] stamp);
    lane_token_t token;
    token = '0;
    token.kind = TOK_RETURN;
    token.stamp = stamp;
    token.word[95:92] = TYPE_RETURN;
    token.word[91:87] = channel;
    token.word[73:58] = 16'd5000;
    token.word[49:26] = {12'd2101, 12'd2199};
    return token;
  endfunction

  // drive one token and its schedule entry in a cycle
  task automatic send(input lane_token_t token);
    @(negedge core_clk);
    tok_valid = 1'b1;
    tok = token;
    sched_valid = token.kind == TOK_SHOT;
    sched = {token.stamp[23:0], 2'd0, token.word[91:87], token.word[86:76], token.word[40:17]};
    @(negedge core_clk);
    tok_valid = 1'b0;
    sched_valid = 1'b0;
  endtask

  // answer reads two cycles later with an empty pixel
  logic [1:0] read_delay = '0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    watermark <= cycle - 8;
    read_delay <= {read_delay[0], hist_req_valid && !hist_req.write};
    hist_rdata_valid <= read_delay[1];
    if (hist_req_valid && !hist_req.write) reads <= reads + 1;
    if (hist_req_valid && hist_req.write) writes <= writes + 1;
    // sweep the read address at half the bank's slot rate, so a read meets the slot being cleared
    if (sweeping) counter_address <= 4'(cycle / 2);
  end

  // check the control outputs in every cycle after reset
  always @(negedge core_clk) begin
    if (core_rst_n && cycle > 2) begin
      // Reduce with XOR, because $isunknown of this concatenation is true in
      // Icarus 13 while every bit is known.
      if ((^{tok_free, hist_req_valid, point_valid, halo_tx_valid, progress_tx_valid, progress_tx_epoch,
             counter_data}) === 1'bx) begin
        unknown++;
        if (unknown < 5) $display("tb_lane_xcheck: unknown control output in cycle %0d", cycle);
      end
    end
  end

  initial begin
    $display("tb_lane_xcheck: reset");
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    $display("tb_lane_xcheck: rejoin, four shots with one return each");
    send(rotation_token(24'd3, 32'd40));
    for (int shot = 0; shot < 4; shot++) begin
      send(shot_token(5'(16 + shot), 32'(60 + 20 * shot)));
      send(return_token(5'(16 + shot), 32'(62 + 20 * shot)));
    end
    repeat (600) @(posedge core_clk);

    // read the shot count, long settled
    sweeping = 1'b0;
    @(negedge core_clk);
    counter_address = 4'd0;
    repeat (2) @(negedge core_clk);
    shots = counter_data;

    $display("tb_lane_xcheck: %0d reads, %0d writes, %0d shots counted, %0d cycles with an unknown output",
             reads, writes, shots, unknown);
    if (unknown != 0 || writes != 4 || shots != 4) $display("tb_lane_xcheck: FAIL");
    else $display("tb_lane_xcheck: PASS");
    $finish;
  end

endmodule
