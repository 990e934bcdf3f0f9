// Whole-design four-state reset check

`timescale 1ns / 1ps

// Seed of head h, channel c, which the register port mode writes
`define XCHECK_SEED(h, c) (32'h9E37_79B9 * (32 * (h) + (c) + 1))

// Head link with framed words
module xcheck_head #(
  parameter int  HEAD        = 0,
  parameter real PPM         = 0.0,
  parameter real START_NS    = 500.0,
  parameter real ROTATION_NS = 30000.0
) (
  output logic clk_p,
  output logic data0_p,
  output logic data1_p,
  output logic frame_p,
  output int   words_sent
);
  timeunit 1fs;
  timeprecision 1fs;

  import pg_pkg::*;

  localparam real PERIOD_FS = 1.0e6 / 150.0 / (1.0 + PPM * 1.0e-6) * 1.0e3;

  longint edge_count = 0;
  int unsigned noise = 32'h1234_5679 + HEAD;

  task automatic wait_until(input real time_fs);
    if (longint'(time_fs) > longint'($time)) #(longint'(time_fs) - longint'($time));
  endtask

  // send one link cycle, four bits at the edges of one clock period
  task automatic send_cycle(input logic [3:0] bits, input logic frame);
    real edge_fs;
    edge_fs = START_NS * 1.0e6 + PERIOD_FS * real'(edge_count);
    wait_until(edge_fs - PERIOD_FS / 4.0);
    {data0_p, data1_p, frame_p} = {bits[3], bits[2], frame};
    wait_until(edge_fs);
    clk_p = 1'b1;
    wait_until(edge_fs + PERIOD_FS / 4.0);
    {data0_p, data1_p} = bits[1:0];
    wait_until(edge_fs + PERIOD_FS / 2.0);
    clk_p = 1'b0;
    edge_count++;
  endtask

  task automatic send_word(input logic [95:0] payload);
    payload[7:0] = crc8_word(payload);
    for (int k = 0; k < 24; k++) send_cycle(payload[95 - 4 * k -: 4], k == 0);
    words_sent++;
  endtask

  function automatic logic [95:0] shot_word(input int channel, input int bin, input int shot, input int count);
    return {4'h2, 5'(channel), 11'(bin), 32'(shot), 3'(count), 33'd0, 8'd0};
  endfunction

  // Give each return its channel's code and the range of a flat surface,
  // so that with the seeds written every return passes the code match and
  // its neighbors vote for it. With the reset seeds of zero every channel
  // has one code, and the neighbors explain every return.
  function automatic logic [95:0] return_word(input int channel, input int bin, input int shot, input int index);
    logic [23:0] code;
    code = code_intervals(`XCHECK_SEED(HEAD, channel), 32'(shot));
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return {4'h3, 5'(channel), 11'(bin), 2'(index), 16'(4000 + 500 * HEAD + 1000 * index), 8'(noise),
            code, 18'd0, 8'd0};
  endfunction

  initial begin
    {clk_p, data0_p, data1_p, frame_p} = 4'b0;
    words_sent = 0;
    #(longint'(START_NS * 1.0e6));

    // send the last bin of rotation 0 until rotation 1 starts, so that the
    // receiver sees words while it is held in reset
    for (int channel = 0; $time < longint'(ROTATION_NS * 1.0e6); channel = (channel + 1) % 32)
      send_word(shot_word(channel, 1799, 1799, 0));

    // start rotation 1, then bins in firing order with up to three returns
    send_word({4'h1, 24'd1, 60'd0, 8'd0});
    for (int bin = 0; bin < 1800; bin++) begin
      for (int channel = 0; channel < 32; channel++) begin
        int count;
        count = (channel + bin + HEAD) % 4;
        send_word(shot_word(channel, bin, 1800 + bin, count));
        for (int index = 0; index < count; index++) send_word(return_word(channel, bin, 1800 + bin, index));
        if (channel % 8 == 7) repeat (3) send_cycle(4'b0, 1'b0);
      end
    end
  end

endmodule

// Pipelined NoBL SRAM, contents unknown until written
module xcheck_sram #(
  parameter real T_CO  = 4.2,
  parameter real T_DOH = 1.5
) (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic [35:0] dq_in,
  output logic [35:0] dq_out,
  output logic        dq_out_driven,
  output int          writes,
  output int          reads
);
  logic [35:0] memory [0:(1 << 20) - 1];

  logic        first_valid = 1'b0;
  logic        first_write;
  logic [19:0] first_address;
  logic        second_valid = 1'b0;
  logic        second_write;
  logic [19:0] second_address;

  initial begin
    dq_out = 'x;
    dq_out_driven = 1'b0;
    writes = 0;
    reads = 0;
  end

  // Register a command at each edge, take write data two edges later and
  // drive read data from tCO after the next edge to tDOH after the one
  // after, unknown in between.
  always @(posedge clk) begin
    if (second_valid && second_write === 1'b1) begin
      memory[second_address] = dq_in;
      writes++;
    end

    dq_out <= #(T_DOH) 'x;
    if (first_valid && first_write === 1'b0) begin
      dq_out <= #(T_CO) memory[first_address];
      dq_out_driven <= #(T_CO) 1'b1;
      reads++;
    end else begin
      dq_out_driven <= #(T_DOH) 1'b0;
    end

    second_valid = first_valid;
    second_write = first_write;
    second_address = first_address;
    first_valid = ce_n !== 1'b1;
    first_write = !we_n;
    first_address = a;
  end

endmodule

module tb_xcheck_top;

  import pg_pkg::*;

  // Board delays of the SRAM timing budget: output register or ODDR,
  // LVCMOS25 buffer and 0.4 ns of trace each way.
  localparam real SRAM_CLOCK_DELAY  = 0.741 + 1.751 + 0.4;
  localparam real SRAM_OUTPUT_DELAY = 1.018 + 1.751 + 0.4;
  localparam real SRAM_INPUT_DELAY  = 0.4 + 0.851;

  real end_us = 300.0;
  bit  expect_frames = 1'b0;
  bit  expect_reads = 1'b0;

  // oscillator and board reset
  logic osc_clk = 1'b0;
  logic reset_n = 1'b0;

  always #20 osc_clk = ~osc_clk;

  // heads at slightly different rates
  logic [3:0] head_clk_p;
  logic [3:0] head_data0_p;
  logic [3:0] head_data1_p;
  logic [3:0] head_frame_p;
  int         head_words [4];

  for (genvar h = 0; h < 4; h++) begin : heads
    xcheck_head #(
      .HEAD        (h),
      .PPM         (h == 0 ? 40.0 : h == 1 ? -25.0 : h == 2 ? 10.0 : -60.0),
      .START_NS    (400.0 + 150.0 * h),
      .ROTATION_NS (50000.0 + 700.0 * h)
    ) link (
      .clk_p      (head_clk_p[h]),
      .data0_p    (head_data0_p[h]),
      .data1_p    (head_data1_p[h]),
      .frame_p    (head_frame_p[h]),
      .words_sent (head_words[h])
    );
  end

  // SRAM across the board
  logic        sram_clk_out;
  logic [19:0] sram_a;
  wire  [35:0] sram_dq;
  logic        sram_ce_n;
  logic        sram_we_n;

  logic        board_clk;
  logic [19:0] board_a;
  logic        board_ce_n;
  logic        board_we_n;
  logic [35:0] board_dq;
  logic [35:0] sram_dq_out;
  logic        sram_dq_out_driven;
  logic [35:0] return_dq;
  logic        return_driven = 1'b0;
  int          sram_writes;
  int          sram_reads;

  always @(sram_clk_out) board_clk <= #(SRAM_CLOCK_DELAY) sram_clk_out;
  always @(sram_a or sram_ce_n or sram_we_n)
    {board_a, board_ce_n, board_we_n} <= #(SRAM_OUTPUT_DELAY) {sram_a, sram_ce_n, sram_we_n};
  always @(sram_dq) board_dq <= #(SRAM_OUTPUT_DELAY) sram_dq;
  always @(sram_dq_out or sram_dq_out_driven)
    {return_driven, return_dq} <= #(SRAM_INPUT_DELAY) {sram_dq_out_driven, sram_dq_out};

  assign sram_dq = return_driven ? return_dq : 'z;

  xcheck_sram sram (
    .clk           (board_clk),
    .a             (board_a),
    .ce_n          (board_ce_n),
    .we_n          (board_we_n),
    .dq_in         (board_dq),
    .dq_out        (sram_dq_out),
    .dq_out_driven (sram_dq_out_driven),
    .writes        (sram_writes),
    .reads         (sram_reads)
  );

  // RGMII with an idle receive side, and the MDIO pull-up of the board
  logic       rgmii_txc;
  logic [3:0] rgmii_txd;
  logic       rgmii_tx_ctl;
  logic       rgmii_rxc = 1'b0;
  logic       mdc;
  wire        mdio;
  logic       eth_rst_n;
  logic [7:0] led;

  pullup (mdio);

  initial begin
    #1000;
    forever #(4.0 / (1.0 - 70.0e-6)) rgmii_rxc = ~rgmii_rxc;
  end

  bit seeds_done = 1'b0;

`ifdef PG_TB_REG_PORT
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;
  logic        obs_token_valid;
  logic [135:0] obs_token;
`endif

  pg_top dut (
    .osc_clk      (osc_clk),
    .reset_n      (reset_n),
    .led          (led),
    .head_clk_p   (head_clk_p),
    .head_data0_p (head_data0_p),
    .head_data1_p (head_data1_p),
    .head_frame_p (head_frame_p),
    .sram_clk_out (sram_clk_out),
    .sram_a       (sram_a),
    .sram_dq      (sram_dq),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (4'h0),
    .rgmii_rx_ctl (1'b0),
    .mdc          (mdc),
    .mdio         (mdio),
    .eth_rst_n    (eth_rst_n)
`ifdef PG_TB_REG_PORT
    ,
    .tb_reg_valid        (reg_valid),
    .tb_reg_write        (reg_write),
    .tb_reg_addr         (reg_addr),
    .tb_reg_wdata        (reg_wdata),
    .tb_reg_ready        (reg_ready),
    .tb_reg_rvalid       (reg_rvalid),
    .tb_reg_rdata        (reg_rdata),
    .tb_obs_token_valid  (obs_token_valid),
    .tb_obs_token        (obs_token),
    .tb_domain_reset_req (8'h00)
`endif
  );

`ifdef PG_TB_REG_PORT
  // write one register, changing the bus a nanosecond after the core edge
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(posedge dut.core_clk);
    #1;
    {reg_valid, reg_write, reg_addr, reg_wdata} = {1'b1, 1'b1, address, data};
    do @(posedge dut.core_clk); while (reg_ready !== 1'b1);
    #1;
    reg_valid = 1'b0;
    while (reg_rvalid !== 1'b1) @(posedge dut.core_clk);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(posedge dut.core_clk);
    #1;
    {reg_valid, reg_write, reg_addr} = {1'b1, 1'b0, address};
    do @(posedge dut.core_clk); while (reg_ready !== 1'b1);
    #1;
    reg_valid = 1'b0;
    while (reg_rvalid !== 1'b1) @(posedge dut.core_clk);
    data = reg_rdata;
  endtask

  // print the head, lane and packer counters
  task automatic print_counters();
    logic [31:0] value;
    string text;
    for (int h = 0; h < 4; h++) begin
      text = "";
      for (int k = 0; k < 7; k++) begin
        read_register(16'h0400 + 16'(8 * h + k), value);
        text = {text, $sformatf(" %0d", value)};
      end
      $display("tb_xcheck_top: head %0d counters (good, CRC, framing, sequence, orphan, losses, repaired):%s",
               h, text);
    end
    for (int lane = 0; lane < 8; lane++) begin
      text = "";
      for (int k = 0; k < 14; k++) begin
        read_register(16'h0500 + 16'(16 * lane + k), value);
        text = {text, $sformatf(" %0d", value)};
      end
      $display("tb_xcheck_top: lane %0d counters 0 to 13:%s", lane, text);
    end
    text = "";
    for (int k = 0; k < 3; k++) begin
      read_register(16'h0600 + 16'(k), value);
      text = {text, $sformatf(" %0d", value)};
    end
    $display("tb_xcheck_top: packer counters (datagrams, points, flushed):%s", text);
  endtask

  // Write every seed and commit each head while it is still lost, so the
  // set applies at once
  initial begin
    wait (dut.core_rst_n === 1'b1);
    repeat (8) @(posedge dut.core_clk);
    for (int h = 0; h < 4; h++) begin
      for (int c = 0; c < 32; c++) write_register(16'h0200 + 16'(32 * h + c), `XCHECK_SEED(h, c));
      write_register(16'h0108 + 16'(16 * h), 32'd1);
    end
    $display("tb_xcheck_top: %0.3f us: seeds written and committed", $realtime / 1000.0);
    seeds_done = 1'b1;
  end
`endif

  // data bus enables and drivers of the SRAM I/O cells
  logic [35:0] dq_release;
  logic [35:0] dq_drive;

  for (genvar i = 0; i < 36; i++) begin : dq_probe
    assign dq_release[i] = dut.sram_io.data[i].release_bit;
    assign dq_drive[i]   = dut.sram_io.data[i].out_bit;
  end

  // Unknown checks
  int    checks = 0;
  int    failures = 0;
  string first_failure = "";

  bit judging = 1'b0;
  int early_unknowns = 0;
  int free_address = 0;
  int free_data = 0;
  int contention = 0;

  function automatic string bits(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  task automatic check(input string name, input logic [63:0] value, input int width, input string clock);
    if (!judging) begin
      if ($isunknown(value)) begin
        early_unknowns++;
        if (early_unknowns <= 5)
          $display("tb_xcheck_top: before the board reset release, %s = %s at %0.3f ns, clock %s, not judged",
                   name, bits(value, width), $realtime, clock);
      end
      return;
    end
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures == 1)
        first_failure = $sformatf("%s = %s at %0.3f ns, clock %s", name, bits(value, width), $realtime, clock);
      if (failures <= 20)
        $display("tb_xcheck_top: unknown output %s = %s at %0.3f ns, clock %s", name, bits(value, width),
                 $realtime, clock);
    end
  endtask

  // Check a quarter period after each launching edge, where the value
  // launched by that edge is settled.
  always @(posedge dut.sram_clk) begin
    #1.875;
    check("sram_ce_n", sram_ce_n, 1, "sram_clk");
    check("sram_we_n", sram_we_n, 1, "sram_clk");
    check("sram_dq output enable", dq_release, 36, "sram_clk");
    if (dq_release !== '0 && dq_release !== '1) check("sram_dq output enable, all pins alike", 'x, 1, "sram_clk");
    if (sram_ce_n === 1'b0) check("sram_a", sram_a, 20, "sram_clk");
    else if (judging && $isunknown(sram_a)) free_address++;
    if (dq_release === '0) check("sram_dq write data", dq_drive, 36, "sram_clk");
    else if (judging && $isunknown(dq_drive)) free_data++;
    if (judging && dq_release === '0 && !$isunknown(dq_drive) && $isunknown(sram_dq)) contention++;
  end

  always @(dut.sram_clk_fwd) begin
    #1.875;
    check("sram_clk_out", sram_clk_out, 1, "sram_clk_fwd");
  end

  always @(dut.tx_clk) begin
    #2;
    check("rgmii_tx_ctl", rgmii_tx_ctl, 1, "tx_clk");
    check("rgmii_txd", rgmii_txd, 4, "tx_clk");
  end

  always @(dut.tx_clk90) begin
    #2;
    check("rgmii_txc", rgmii_txc, 1, "tx_clk90");
  end

  always @(posedge dut.core_clk) begin
    #5;
`ifdef PG_TB_REG_PORT
    check("tb_reg_ready", reg_ready, 1, "core_clk");
    check("tb_reg_rvalid", reg_rvalid, 1, "core_clk");
    check("tb_obs_token_valid", obs_token_valid, 1, "core_clk");
    if (reg_rvalid === 1'b1) check("tb_reg_rdata", reg_rdata, 32, "core_clk");
`endif
    check("led", led, 8, "core_clk");
    check("eth_rst_n", eth_rst_n, 1, "core_clk");
    check("mdc", mdc, 1, "core_clk");
    check("mdio output enable", dut.mdio_buffer.T, 1, "core_clk");
    check("mdio", mdio, 1, "core_clk");
  end

  // Bring-up events
  realtime lock_time [2];
  realtime release_time [8];
  realtime clear_start = 0;
  realtime live_time [4];
  int      clear_writes = 0;
  int      clear_done = 0;

  always @(posedge board_clk) if (board_ce_n === 1'b0 && board_we_n === 1'b0) clear_writes++;

  function automatic string domain_name(input int domain);
    case (domain)
      0: return "core";
      1: return "sram";
      2: return "tx";
      3: return "rx";
      default: return $sformatf("head%0d", domain - 4);
    endcase
  endfunction

  task automatic note(input string text);
    $display("tb_xcheck_top: %0.3f us: %s", $realtime / 1000.0, text);
    $fflush();
  endtask

  initial begin
    wait (dut.pll_locked[0] === 1'b1);
    lock_time[0] = $realtime;
    note("PLL A locked");
  end

  initial begin
    wait (dut.pll_locked[1] === 1'b1);
    lock_time[1] = $realtime;
    note("PLL B locked");
  end

  initial begin
    wait (dut.core_rst_n === 1'b1);
    release_time[0] = $realtime;
    note("core domain released");
  end

  initial begin
    wait (dut.sram_rst_n === 1'b1);
    release_time[1] = $realtime;
    note("sram domain released");
  end

  initial begin
    wait (dut.tx_rst_n === 1'b1);
    release_time[2] = $realtime;
    note("tx domain released");
  end

  initial begin
    wait (dut.rx_rst_n === 1'b1);
    release_time[3] = $realtime;
    note("rx domain released");
  end

  for (genvar h = 0; h < 4; h++) begin : head_events
    initial begin
      wait (dut.head_rst_n[h] === 1'b1);
      release_time[4 + h] = $realtime;
      note($sformatf("head%0d domain released", h));
      wait (led[h] === 1'b1);
      live_time[h] = $realtime;
      note($sformatf("head %0d live after %0d words", h, head_words[h]));
    end
  end

  initial begin
    wait (clear_writes > 0);
    clear_start = $realtime;
    note($sformatf("history clear started at word %0d", board_a));
  end

  // count frames on the wire
  int   frames = 0;
  logic tx_ctl_last = 1'b0;

  always @(posedge dut.tx_clk90) begin
    if (rgmii_tx_ctl === 1'b1 && tx_ctl_last !== 1'b1) begin
      frames++;
      if (frames == 1) note("first frame on the wire");
    end
    tx_ctl_last = rgmii_tx_ctl;
  end

  initial begin
    wait (led[6] === 1'b1);
    clear_done = clear_writes;
    note($sformatf("history clear done after %0d writes, every port ready", clear_writes));
    wait (sram_reads > 0);
    note("first history read");
  end

  // Run, report progress and judge
  initial begin
    real value;
    if ($value$plusargs("end_us=%f", value)) end_us = value;
    expect_frames = $test$plusargs("expect_frames");
    expect_reads = expect_frames || $test$plusargs("expect_reads");
    $display("tb_xcheck_top: running to %0.1f us, board reset released at 2 us", end_us);

    // The reset pin and the PLL locks are low from time zero, which gives
    // the sequencer's asynchronous reset no edge, so its flops would stay
    // unknown until the first core clock edge and let the head and tx
    // synchronizers release early. Give the reset one edge, as the device
    // configuration sets these flops.
    #0.001;
    force dut.clocks.sequencer_rst_n = 1'b1;
    #0.001;
    release dut.clocks.sequencer_rst_n;

    #2000;
    reset_n = 1'b1;
    judging = 1'b1;
    note($sformatf("board reset released, %0d unknown values before it, not judged", early_unknowns));

    while ($realtime < end_us * 1000.0) begin
      if (end_us * 1000.0 - $realtime < 10000.0) #(end_us * 1000.0 - $realtime);
      else #10000;
      note($sformatf("%0d checks, %0d unknown, %0d SRAM writes, %0d reads, %0d frames, head words %0d %0d %0d %0d",
                     checks, failures, sram_writes, sram_reads, frames,
                     head_words[0], head_words[1], head_words[2], head_words[3]));
    end

`ifdef PG_TB_REG_PORT
    print_counters();
`endif
    $display("tb_xcheck_top: reached %0.3f us with %0d checks", $realtime / 1000.0, checks);
    $display("tb_xcheck_top: not judged, unknown address on %0d deselected cycles, unknown data on %0d released cycles",
             free_address, free_data);
    if (clear_done == 0) $display("tb_xcheck_top: history clear at %0d of 1048576 words", clear_writes);
    else $display("tb_xcheck_top: history clear done after %0d writes", clear_done);
    $display("tb_xcheck_top: data pins driven by both sides at %0d write checks", contention);
    begin
      string missing;
      missing = "";
      if (lock_time[0] == 0 || lock_time[1] == 0) missing = {missing, " PLL lock,"};
      for (int d = 0; d < 8; d++)
        if (release_time[d] == 0) missing = {missing, " release of ", domain_name(d), ","};
      if (clear_start == 0) missing = {missing, " history clear start,"};
      for (int h = 0; h < 4; h++)
        if (live_time[h] == 0) missing = {missing, $sformatf(" head %0d live,", h)};
`ifdef PG_TB_REG_PORT
      if (!seeds_done) missing = {missing, " seeds written,"};
`endif
      if (expect_reads && led[6] !== 1'b1) missing = {missing, " history clear done,"};
      if (expect_reads && sram_reads == 0) missing = {missing, " a history read,"};
      if (expect_frames && frames == 0) missing = {missing, " a frame on the wire,"};

      if (failures != 0) begin
        $display("tb_xcheck_top: FAIL, first unknown output: %s (%0d unknown of %0d checks)",
                 first_failure, failures, checks);
      end else if (missing != "") begin
        $display("tb_xcheck_top: FAIL, the run did not reach:%s", missing);
      end else if (contention != 0) begin
        $display("tb_xcheck_top: FAIL, the data pins were driven by both sides at %0d write checks", contention);
      end else begin
        $display("tb_xcheck_top: PASS, %0d checks, no unknown output", checks);
      end
    end
    $finish;
  end

endmodule
