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

  // Pull the released bus low
  assign (weak0, weak1) pad_dq = '0;

  pg_sram_wrapper #(.CLEAR_WORDS(64)) dut (
    .core_clk, .core_rst_n, .sram_clk, .sram_rst_n, .sram_reset_window (!sram_rst_n),
    .hist_req_valid, .hist_req_ready, .hist_req, .hist_rdata_valid, .hist_rdata, .hist_port_ready,
    .sram_a, .sram_dq_o, .sram_dq_oe, .sram_dq_i, .sram_ce_n, .sram_we_n
  );

  pg_sram_io io (
    .sram_clk, .sram_clk_fwd, .sram_rst_n, .sram_a, .sram_dq_o, .sram_dq_oe, .sram_dq_i, .sram_ce_n, .sram_we_n,
    .pad_clk, .pad_a, .pad_dq, .pad_ce_n, .pad_we_n
  );

  // Carry the pins across the board with the delays of the I/O cells, the
  // buffers and 0.4 ns of trace, as in the SRAM timing budget (ps)
  localparam int CLOCK_DELAY  = 2892;
  localparam int OUTPUT_DELAY = 3169;
  localparam int ENABLE_DELAY = 3007;
  localparam int INPUT_DELAY  = 1251;

  // SRAM figures of the budget, all assumed: tCO, tDOH, tLZC minimum and tHZC maximum
  localparam int CLOCK_TO_OUT = 4200;
  localparam int OUTPUT_HOLD  = 1500;
  localparam int LOW_Z        = 1500;
  localparam int HIGH_Z       = 3500;

  logic        board_clk = 1'b0;
  logic [19:0] board_a;
  logic        board_ce_n;
  logic        board_we_n;
  logic [35:0] board_dq;
  logic        fpga_driving = 1'b0;
  logic [35:0] sram_dq;
  logic        sram_driving = 1'b0;
  logic [35:0] return_dq;
  logic        return_driving = 1'b0;

  always @(pad_clk) board_clk <= #(CLOCK_DELAY) pad_clk;
  always @(pad_a or pad_ce_n or pad_we_n) {board_a, board_ce_n, board_we_n} <= #(OUTPUT_DELAY) {pad_a, pad_ce_n, pad_we_n};
  always @(pad_dq) board_dq <= #(OUTPUT_DELAY) pad_dq;
  always @(io.data[0].release_bit) fpga_driving <= #(ENABLE_DELAY) io.data[0].release_bit === 1'b0;
  always @(sram_dq or sram_driving) {return_driving, return_dq} <= #(INPUT_DELAY) {sram_driving, sram_dq};

  assign pad_dq = return_driving ? return_dq : 'z;

  // Register a command at each edge, take write data two edges later and
  // drive read data after the next edge, unknown from tDOH to tCO
  logic [35:0] memory [0:1023];
  logic        read_1 = 1'b0;
  logic        write_1 = 1'b0;
  logic [19:0] address_1;
  logic        write_2 = 1'b0;
  logic [19:0] address_2;

  // Carry the SRAM reset to the board as the I/O cells carry the strobes
  logic board_reset = 1'b1;

  always @(sram_rst_n) board_reset <= #(OUTPUT_DELAY) !sram_rst_n;

  // A write may find the bus released only if the reset cut it off after
  // its command, and the SRAM must register no command in reset
  int reset_errors = 0;
  int writes_cut = 0;
  int released_writes = 0;

  task automatic check_board();
    if (write_2 && !fpga_driving) begin
      if (board_reset === 1'b1) begin
        writes_cut++;
      end else begin
        released_writes++;
        $display("tb_sram_xcheck: FAIL at %0t ps: write to %05h with the data pins released", $time, address_2);
      end
    end
    if (board_reset === 1'b1 && board_ce_n !== 1'b1) begin
      reset_errors++;
      if (reset_errors <= 10)
        $display("tb_sram_xcheck: FAIL at %0t ps: SRAM registers a command in reset, CE_N %b", $time, board_ce_n);
    end
  endtask

  always @(posedge board_clk) begin
    check_board();
    if (write_2) memory[address_2[9:0]] = board_dq;
    sram_dq <= #(OUTPUT_HOLD) 'x;
    if (read_1) begin
      sram_driving <= #(LOW_Z) 1'b1;
      sram_dq <= #(CLOCK_TO_OUT) memory[address_1[9:0]];
    end else begin
      sram_driving <= #(HIGH_Z) 1'b0;
    end
    write_2   = write_1;
    address_2 = address_1;
    read_1    = board_ce_n === 1'b0 && board_we_n === 1'b1;
    write_1   = board_ce_n === 1'b0 && board_we_n === 1'b0;
    address_1 = board_a;
  end

  // Count the SRAM cycles in which both sides drive the data pins at the
  // SRAM, and the changes of direction between commands
  int  contention_cycles = 0;
  int  turnarounds = 0;
  bit  contention_seen = 1'b0;
  bit  last_write = 1'b0;
  bit  last_valid = 1'b0;

  always @(fpga_driving or sram_driving) if (fpga_driving && sram_driving) contention_seen = 1'b1;

  always @(posedge board_clk) begin
    if (contention_seen || (fpga_driving && sram_driving)) begin
      contention_cycles++;
      if (contention_cycles <= 5) $display("tb_sram_xcheck: FAIL at %0t ps: FPGA and SRAM drive the data pins together", $time);
    end
    contention_seen = 1'b0;
    if (board_ce_n === 1'b0) begin
      if (last_valid && last_write != (board_we_n === 1'b0)) turnarounds++;
      last_write = board_we_n === 1'b0;
      last_valid = 1'b1;
    end
  end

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

  // Check that every SRAM control pin is idle and every data pin released
  logic [35:0] released;

  for (genvar i = 0; i < 36; i++) begin : release_probe
    assign released[i] = io.data[i].release_bit;
  end

  task automatic check_safe(input string label);
    if (pad_ce_n !== 1'b1 || pad_we_n !== 1'b1 || released !== '1) begin
      reset_errors++;
      if (reset_errors <= 10)
        $display("tb_sram_xcheck: FAIL at %0t ps: %s, CE_N %b, WE_N %b, released %h",
                 $time, label, pad_ce_n, pad_we_n, released);
    end
  endtask

  // Offer a request on each lane of the mask and hold it until that lane is
  // taken, since the wrapper takes one request a core cycle
  task automatic offer(input logic [LANES-1:0] lanes);
    logic [LANES-1:0] left;
    left = lanes;
    hist_req_valid = left;
    while (left != '0) begin
      @(posedge core_clk);
      left = left & ~(hist_req_ready & hist_req_valid);
      #1;
      hist_req_valid = left;
    end
  endtask

  // Offer lane 0 and then lane 1 in the next cycle, back to back in the
  // stream: lane 1 asks from the cycle in which lane 0 is ready, so the
  // round robin picks it as lane 0 is taken
  task automatic offer_pair();
    hist_req_valid = 8'h01;
    do begin
      @(posedge core_clk);
      #1;
    end while (!hist_req_ready[0]);
    hist_req_valid = 8'h03;
    @(posedge core_clk);
    #1;
    offer(8'h02);
  endtask

  // Assert the SRAM reset at SRAM edge P + offset of a pixel loaded at edge
  // P, or half a cycle after it, check the pins at once and at every edge
  // of the reset, and wait for the clear that follows
  int resets_applied = 0;
  int turnaround_cycles = 0;

  always @(posedge sram_clk) if (dut.controller.turnaround === 1'b1) turnaround_cycles++;

  task automatic reset_at(input int scenario, input int offset, input bit between);
    string label;
    string half;
    case (scenario)
      0:       label = "write";
      1:       label = "read then write";
      default: label = "write then read";
    endcase
    half = between ? " and a half" : "";
    label = $sformatf("%s, reset at P + %0d%s", label, offset, half);

    // queue one request, or two back to back in the stream
    @(posedge core_clk);
    #1;
    hist_req[0] = {scenario != 1, 18'(40 + 2 * offset), {4{36'(offset)}}};
    hist_req[1] = {scenario == 1, 18'(41 + 2 * offset), {4{36'(offset + 100)}}};
    if (scenario == 0) offer(8'h01);
    else               offer_pair();

    // find the cycle before the first load and count edges from it
    do begin
      @(posedge sram_clk);
      #1;
    end while (dut.load !== 1'b1);
    repeat (offset + 1) @(posedge sram_clk);
    if (between) #3750;
    sram_rst_n = 1'b0;
    resets_applied++;
    #1;
    check_safe(label);
    repeat (3) begin
      @(posedge sram_clk);
      #1;
      check_safe(label);
    end

    // release between edges and wait for the clear
    #1000;
    sram_rst_n = 1'b1;
    while (hist_port_ready != '1) @(posedge core_clk);
  endtask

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
    for (int lane = 0; lane < LANES; lane++) hist_req[lane] = {1'b1, 18'(lane), {144{1'b1}}};
    offer('1);
    for (int lane = 0; lane < LANES; lane++) hist_req[lane] = {1'b0, 18'(lane), 144'd0};
    offer('1);
    repeat (60) @(posedge core_clk);

    // Alternate reads and writes across the lanes, so the round robin turns
    // the bus around at almost every pixel
    $display("tb_sram_xcheck: reads and writes alternating across the lanes");
    for (int k = 0; k < 8; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic write;
        write = (lane + k) % 2 == 0;
        hist_req[lane] = {write, 18'(8 * k + lane + 16), {4{36'(lane * 256 + k)}}};
      end
      offer('1);
    end
    repeat (60) @(posedge core_clk);
    $display("tb_sram_xcheck: %0d turnarounds at the SRAM, %0d cycles with both sides on the data pins",
             turnarounds, contention_cycles);

    // reset the SRAM domain alone
    sram_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    sram_rst_n = 1'b1;
    while (hist_port_ready != '1) @(posedge core_clk);
    repeat (10) @(posedge core_clk);

    // reset at every phase of a write and of both turnarounds
    $display("tb_sram_xcheck: SRAM resets at every phase of a write and of both turnarounds");
    turnaround_cycles = 0;
    for (int scenario = 0; scenario < 3; scenario++)
      for (int offset = 0; offset < 14; offset++)
        for (int between = 0; between < 2; between++)
          reset_at(scenario, offset, between[0]);
    $display("tb_sram_xcheck: %0d resets, %0d turnaround cycles, %0d writes cut off by a reset, %0d pin errors in reset",
             resets_applied, turnaround_cycles, writes_cut, reset_errors);
    if (turnaround_cycles < 28) begin
      errors++;
      $display("tb_sram_xcheck: FAIL, the reset scenarios turned the bus around in only %0d cycles", turnaround_cycles);
    end
    $display("tb_sram_xcheck: %0d cycles with both sides on the data pins in all", contention_cycles);

    $display("tb_sram_xcheck: %0d checks", checks);
    if (turnarounds < 24) begin
      errors++;
      $display("tb_sram_xcheck: FAIL, only %0d turnarounds at the SRAM", turnarounds);
    end
    errors += contention_cycles + reset_errors + released_writes;
    if (errors == 0 && checks > 100) begin
      $display("tb_sram_xcheck: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("tb_sram_xcheck: FAIL, %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
