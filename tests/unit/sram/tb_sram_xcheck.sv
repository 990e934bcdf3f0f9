// SRAM wrapper four-state reset check

`timescale 1ps / 1ps

module tb_sram_xcheck;

  import pg_pkg::*;

  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_clk_fwd = 1'b0;
  logic core_rst_n = 1'b0;
  logic sram_rst_n = 1'b0;

  always #10003 core_clk = ~core_clk;
  always #3750 sram_clk = ~sram_clk;
  initial begin
    #5000;
    forever #3750 sram_clk_fwd = ~sram_clk_fwd;
  end

  logic [LANES-1:0]        hist_req_valid = '0;
  logic [LANES-1:0]        hist_req_ready;
  hist_req_t [LANES-1:0]   hist_req = '0;
  logic [LANES-1:0]        hist_rdata_valid;
  logic [LANES-1:0][143:0] hist_rdata;
  logic [LANES-1:0]        hist_port_ready;

  logic [19:0] sram_a;
  logic [35:0] sram_dq_o;
  logic        sram_dq_oe;
  logic [35:0] sram_dq_i;
  logic        sram_ce_n;
  logic        sram_we_n;

  logic        pad_clk;
  logic [19:0] pad_a;
  wire  [35:0] pad_dq;
  logic        pad_ce_n;
  logic        pad_we_n;

  // Pull the released bus low, as no SRAM model drives it here
  assign (weak0, weak1) pad_dq = '0;

  pg_sram_wrapper #(.CLEAR_WORDS(64)) dut (
    .core_clk, .core_rst_n, .sram_clk, .sram_rst_n, .sram_reset_window (!sram_rst_n),
    .hist_req_valid, .hist_req_ready, .hist_req, .hist_rdata_valid, .hist_rdata, .hist_port_ready,
    .sram_a, .sram_dq_o, .sram_dq_oe, .sram_dq_i, .sram_ce_n, .sram_we_n
  );

  pg_sram_io io (
    .sram_clk, .sram_clk_fwd, .sram_a, .sram_dq_o, .sram_dq_oe, .sram_dq_i, .sram_ce_n, .sram_we_n,
    .pad_clk, .pad_a, .pad_dq, .pad_ce_n, .pad_we_n
  );

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  // check every control output on both clocks once the resets are asserted
  task automatic check(input string label);
    logic [8 * LANES + 5:0] controls;
    controls = {hist_req_ready, hist_rdata_valid, hist_port_ready, pad_ce_n, pad_we_n,
                io.data[0].release_bit, sram_ce_n, sram_we_n, sram_dq_oe};
    checks++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10) $display("tb_sram_xcheck: FAIL at %0t ps (%s): unknown control output %b", $time, label, controls);
    end
  endtask

  always @(posedge core_clk) if (checking) check("core clock");
  always @(posedge sram_clk) if (checking) check("SRAM clock");

  initial begin
    $display("tb_sram_xcheck: resets asserted");
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    repeat (4) @(posedge core_clk);

    // release both resets and wait for the clear
    core_rst_n = 1'b1;
    sram_rst_n = 1'b1;
    while (hist_port_ready != '1) @(posedge core_clk);
    $display("tb_sram_xcheck: ports ready");

    // write and read one pixel on every lane
    hist_req_valid = '1;
    for (int lane = 0; lane < LANES; lane++) hist_req[lane] = {1'b1, 18'(lane), {144{1'b1}}};
    @(posedge core_clk);
    while (hist_req_ready != '1) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) hist_req[lane] = {1'b0, 18'(lane), 144'd0};
    @(posedge core_clk);
    while (hist_req_ready != '1) @(posedge core_clk);
    hist_req_valid = '0;
    repeat (60) @(posedge core_clk);

    // reset the SRAM domain alone
    sram_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    sram_rst_n = 1'b1;
    while (hist_port_ready != '1) @(posedge core_clk);
    repeat (10) @(posedge core_clk);

    $display("tb_sram_xcheck: %0d checks", checks);
    if (errors == 0 && checks > 100) begin
      $display("tb_sram_xcheck: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("tb_sram_xcheck: FAIL, %0d unknown outputs", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
