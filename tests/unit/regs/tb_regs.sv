// Register block testbench

`timescale 1ps / 1ps

module tb_regs
  import pg_pkg::*;
;

  logic                               core_clk;
  logic                               core_rst_n;
  logic                               reg_valid;
  logic                               reg_write;
  logic [15:0]                        reg_addr;
  logic [31:0]                        reg_wdata;
  logic                               reg_ready;
  logic                               reg_rvalid;
  logic [31:0]                        reg_rdata;
  logic [10:0]                        bin_count;
  logic [4:0]                         loss_limit;
  logic [31:0]                        flush_us;
  logic [47:0]                        mac_local;
  logic [47:0]                        mac_host;
  logic [31:0]                        ip_local;
  logic [31:0]                        ip_host;
  logic [15:0]                        point_source_port;
  logic [15:0]                        point_destination_port;
  logic [15:0]                        command_port;
  head_params_t [HEADS-1:0]           pending_params;
  logic [HEADS-1:0]                   commit;
  logic [HEADS-1:0]                   commit_armed;
  logic [HEADS-1:0]                   commit_lost;
  logic [HEADS-1:0][31:0]             applied_rotation;
  logic                               seed_valid;
  logic                               seed_write;
  logic [6:0]                         seed_addr;
  logic [31:0]                        seed_wdata;
  logic                               seed_ready;
  logic                               seed_rvalid;
  logic [31:0]                        seed_rdata;
  logic [HEADS-1:0]                   head_lost;
  logic                               hist_clear_done;
  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters;
  logic [HEADS-1:0][1:0]              head_counter_request;
  logic [2:0]                         counter_select;
  logic [HEADS-1:0][1:0]              head_counter_answer;
  logic [HEADS-1:0][31:0]             head_counter_value = '0;
  logic [HEADS-1:0][2:0]              head_counter_served = {HEADS{3'd7}};
  logic [HEADS-1:0][31:0]             loss_count;
  logic [LANES-1:0][LANE_COUNTERS-1:0][31:0] lane_counters;
  logic [3:0]                         lane_counter_address;
  logic [LANES-1:0][31:0]             lane_counter_data;
  logic [LANES-1:0][31:0]             queue_full_drops;
  logic [3:0][31:0]                   packer_counters;
  logic [7:0]                         domain_reset_req;
  logic [6:0][31:0]                   rx_counters;
  logic [1:0]                         rx_counter_request;
  logic [1:0]                         rx_counter_answer;
  logic [31:0]                        rx_counter_value = '0;
  logic [2:0]                         rx_counter_served = 3'd7;
  logic [3:0][31:0]                   decoder_counters = '0;
  logic                               mdio_start;
  logic                               mdio_read;
  logic [4:0]                         mdio_phy_address;
  logic [4:0]                         mdio_register_address;
  logic [15:0]                        mdio_write_data;
  logic                               mdio_busy = 1'b0;
  logic [15:0]                        mdio_read_data = '0;
  logic                               trace_reg_valid;
  logic                               trace_reg_write;
  logic [15:0]                        trace_reg_addr;
  logic [31:0]                        trace_reg_wdata;
  logic                               trace_reg_ready;
  logic                               trace_reg_rvalid = 1'b0;
  logic [31:0]                        trace_reg_rdata;

  pg_regs dut (.*);

  // count domain reset pulses and check none comes before the answer
  int         reset_pulses;
  logic [7:0] reset_mask;
  bit         answered;

  always @(posedge core_clk) begin
    if (reg_rvalid) answered = 1'b1;
    if (domain_reset_req != '0) begin
      reset_pulses++;
      reset_mask = domain_reset_req;
      if (!answered) fail("domain reset raised before the write was answered");
    end
  end

  // read the lane counters a cycle after the address, as a counter bank does
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) lane_counter_data <= '0;
    else for (int l = 0; l < LANES; l++)
      lane_counter_data[l] <= lane_counter_address < 4'(LANE_COUNTERS) ? lane_counters[l][lane_counter_address] : '0;
  end

  int errors;
  int accesses;

  // count the clock edges from a request's acceptance to its answer
  int edges;
  int accepted_edge;
  int answer_edges;

  always @(posedge core_clk) begin
    edges++;
    if (reg_valid && reg_ready) accepted_edge = edges;
    if (reg_rvalid) answer_edges = edges - accepted_edge;
  end

  task automatic expect_edges(input string name, input int expected);
    @(posedge core_clk);
    #1;
    if (answer_edges != expected) fail($sformatf("%s answered %0d edges after acceptance, expected %0d",
                                                 name, answer_edges, expected));
  endtask

  // Head receivers that take a request with its select, as the real ones
  // do, and answer it after a few cycles unless their clock is stopped. The
  // select must be steady when a new tag arrives, except at a core reset,
  // which clears both. A reset of a receiver's own domain returns its tag to
  // 0 and its counter number to 7 and keeps the value.
  bit                    head_dead [HEADS];
  bit                    head_in_reset [HEADS];
  bit                    rx_in_reset;
  logic [HEADS-1:0][1:0] head_answer_far = '0;
  logic [HEADS-1:0]      head_busy = '0;
  logic [HEADS-1:0][1:0] head_tag = '0;
  logic [2:0]            select_last;
  int                    head_requests;
  logic [1:0]            rx_answer_far = '0;
  bit                    rx_dead;
  logic                  rx_busy = 1'b0;
  logic [1:0]            rx_tag = '0;

  always @(posedge core_clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (head_in_reset[h]) begin
        head_busy[h]           <= 1'b0;
        head_answer_far[h]     <= '0;
        head_counter_served[h] <= 3'd7;
      end else if (!head_busy[h] && head_counter_request[h] != head_answer_far[h]) begin
        head_busy[h]           <= 1'b1;
        head_tag[h]            <= head_counter_request[h];
        head_counter_served[h] <= counter_select;
      end else if (head_busy[h] && !head_dead[h] && $urandom_range(5) == 0) begin
        head_busy[h]       <= 1'b0;
        head_answer_far[h] <= head_tag[h];
        head_counter_value[h] <= head_counter_served[h] < 3'(HEAD_RX_COUNTERS)
                                 ? head_counters[h][head_counter_served[h]] : 32'hdead_beef;
      end
    end
    if (rx_in_reset) begin
      rx_busy           <= 1'b0;
      rx_answer_far     <= '0;
      rx_counter_served <= 3'd7;
    end else if (!rx_busy && rx_counter_request != rx_answer_far) begin
      rx_busy           <= 1'b1;
      rx_tag            <= rx_counter_request;
      rx_counter_served <= counter_select;
    end else if (rx_busy && !rx_dead && $urandom_range(3) == 0) begin
      rx_busy          <= 1'b0;
      rx_answer_far    <= rx_tag;
      rx_counter_value <= rx_counter_served < 3'd7 ? rx_counters[rx_counter_served] : 32'hdead_beef;
    end
    select_last <= counter_select;
  end

  // bring the answer tags over through synchronizers that the core reset clears
  logic [HEADS-1:0][1:0] head_answer_first;
  logic [1:0]            rx_answer_first;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_answer_first   <= '0;
      head_counter_answer <= '0;
      rx_answer_first     <= '0;
      rx_counter_answer   <= '0;
    end else begin
      head_answer_first   <= head_answer_far;
      head_counter_answer <= head_answer_first;
      rx_answer_first     <= rx_answer_far;
      rx_counter_answer   <= rx_answer_first;
    end
  end

  logic [HEADS-1:0][1:0] request_last = '0;
  logic [1:0]            rx_request_last = '0;
  int                    rx_requests;

  always @(posedge core_clk) begin
    for (int h = 0; h < HEADS; h++)
      if (core_rst_n && head_counter_request[h] != request_last[h]) begin
        head_requests++;
        if (counter_select != select_last) fail($sformatf("head %0d tag changed with the select", h));
        if ($countones(head_counter_request[h] ^ request_last[h]) != 1) fail("head tag not a Gray step");
      end
    if (core_rst_n && rx_counter_request != rx_request_last) begin
      rx_requests++;
      if (counter_select != select_last) fail("rx tag changed with the select");
    end
    request_last    <= head_counter_request;
    rx_request_last <= rx_counter_request;
  end

  // Check the register block's copies of the receivers' counter numbers and
  // values against the receivers' outputs of the edge before
  logic [HEADS:0][2:0]  served_before;
  logic [HEADS:0][31:0] value_before;
  bit                   copies_started;

  always @(posedge core_clk) begin
    if (copies_started && (dut.ask_served !== served_before || dut.ask_value !== value_before))
      fail($sformatf("counter number copies %h and values %h against %h and %h of the edge before",
                     dut.ask_served, dut.ask_value, served_before, value_before));
    served_before  <= {rx_counter_served, head_counter_served};
    value_before   <= {rx_counter_value, head_counter_value};
    copies_started <= 1'b1;
  end

  // A stale answer, its tag matching and its counter number not, is asked
  // again under the next tag at the edge that sees it
  localparam logic [3:0] ASK_WAIT_STATE = 4'd3;
  bit         stale_seen;
  int         stale_answers;
  int         stale_source;
  logic [1:0] stale_request;

  always @(posedge core_clk) begin
    if (stale_seen && dut.ask_request[stale_source] == stale_request)
      fail($sformatf("stale answer of source %0d not asked again at once", stale_source));
    stale_seen = core_rst_n && dut.state == ASK_WAIT_STATE && dut.ask_idle && !dut.ask_answered
                 && !dut.ask_given_up;
    if (stale_seen) stale_answers++;
    stale_source  = int'(dut.source_held);
    stale_request = dut.ask_request[dut.source_held];
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("tb_regs: FAIL at %0t ps: %s", $time, message);
  endfunction

  initial begin
    core_clk = 1'b0;
    forever #10000 core_clk = ~core_clk;
  end

  // seed table behind a port that is busy now and then
  logic [31:0] seeds [128];
  int          commits [HEADS];
  logic        committed_enable [HEADS];

  always @(posedge core_clk) begin
    seed_rvalid <= 1'b0;
    if (seed_valid && seed_ready) begin
      if (seed_write) seeds[seed_addr] = seed_wdata;
      else begin
        seed_rvalid <= 1'b1;
        seed_rdata  <= seeds[seed_addr];
      end
    end
    seed_ready <= $urandom_range(3) != 0;
    // count only out of reset, where the outputs start from random flops
    for (int h = 0; h < HEADS; h++) if (commit[h] && core_rst_n) begin
      commits[h]++;
      committed_enable[h] = pending_params[h].count_enable;
    end
  end

  // trace unit that answers two cycles after it accepts, busy now and then
  logic [31:0] trace_words [int];
  int          trace_requests;
  logic        trace_answer;
  logic [31:0] trace_answer_data;

  always @(posedge core_clk) begin
    trace_reg_rvalid <= trace_answer;
    trace_reg_rdata  <= trace_answer_data;
    trace_answer     <= 1'b0;
    if (trace_reg_valid && trace_reg_ready) begin
      trace_requests++;
      trace_answer <= 1'b1;
      if (trace_reg_write) begin
        trace_words[int'(trace_reg_addr)] = trace_reg_wdata;
        trace_answer_data <= '0;
      end else begin
        trace_answer_data <= trace_words.exists(int'(trace_reg_addr)) ? trace_words[int'(trace_reg_addr)]
                                                                      : 32'hdead_0000 | 32'(trace_reg_addr);
      end
    end
    trace_reg_ready <= $urandom_range(3) != 0 && !trace_answer && !trace_reg_rvalid;
  end

  // one bus access, checking the handshake
  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = 16'(address);
    reg_wdata = data;
    @(posedge core_clk);
    while (!reg_ready) begin
      @(posedge core_clk);
      if (++waited > 50) begin
        fail($sformatf("bus not ready for address %h", address));
        $display("tb_regs: FAIL, %0d errors", errors);
        $finish;
      end
    end
    waited = 0;
    @(negedge core_clk);
    reg_valid = 1'b0;
    while (!reg_rvalid) begin
      @(negedge core_clk);
      if (++waited > 50) begin
        fail($sformatf("no answer for address %h", address));
        break;
      end
    end
    read_data = reg_rdata;
    accesses++;
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value != expected) fail($sformatf("read %h: %h, expected %h", address, value, expected));
  endtask

  task automatic expect_status(input string name, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, 16'h0007, '0, value);
    if (value != expected) fail($sformatf("%s: COUNTER_READ_STATUS %0d, expected %0d", name, value, expected));
  endtask

  // Read a counter after a reset of its receiver's domain that lands while
  // the receiver holds the read's request under tag 0 for counter 0. The
  // reset clears the count and lasts reset_cycles. A short reset ends in
  // time for the request asked again, a long one makes the read give up.
  task automatic read_across_reset(input int source, input int reset_cycles, input logic [31:0] since_reset);
    int          address;
    logic [31:0] value;
    logic [31:0] stored;
    address = source < HEADS ? 16'h0400 + 8 * source : 16'h0610;
    stored  = source < HEADS ? head_counters[source][0] : rx_counters[0];
    expect_read(address, stored);
    while ((source < HEADS ? head_counter_request[source] : rx_counter_request) != 2'b10)
      expect_read(address + 1, source < HEADS ? head_counters[source][1] : rx_counters[1]);
    if (source < HEADS) head_dead[source] = 1'b1;
    else rx_dead = 1'b1;
    fork
      access(1'b0, address, '0, value);
      begin
        wait ((source < HEADS ? head_counter_request[source] : rx_counter_request) == 2'b00);
        @(posedge core_clk);
        #1;
        if (source < HEADS) begin
          head_in_reset[source] = 1'b1;
          head_counters[source][0] = since_reset;
        end else begin
          rx_in_reset = 1'b1;
          rx_counters[0] = since_reset;
        end
        repeat (reset_cycles) @(posedge core_clk);
        #1;
        if (source < HEADS) begin
          head_in_reset[source] = 1'b0;
          head_dead[source] = 1'b0;
        end else begin
          rx_in_reset = 1'b0;
          rx_dead = 1'b0;
        end
      end
    join
    if (reset_cycles < 10) begin
      if (value != since_reset)
        fail($sformatf("read %h across a %0d-cycle reset: %h, expected the count since the reset %h", address,
                       reset_cycles, value, since_reset));
      expect_status("a read across a short reset", 0);
    end else begin
      if (value != stored)
        fail($sformatf("read %h across a %0d-cycle reset: %h, expected the stored answer %h", address,
                       reset_cycles, value, stored));
      if (answer_edges != 34) fail($sformatf("read across a long reset answered after %0d edges", answer_edges));
      expect_status("a read across a long reset", 1);
      repeat (20) @(posedge core_clk);
      expect_read(address, since_reset);
      expect_status("the first read after a long reset", 0);
    end
  endtask

  task automatic write(input int address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    int          requests;

    core_rst_n = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    seed_ready = 1'b0;
    seed_rvalid = 1'b0;
    seed_rdata = '0;
    head_lost = '1;
    hist_clear_done = 1'b1;
    commit_armed = 4'b0101;
    commit_lost = 4'b0011;
    for (int h = 0; h < HEADS; h++) applied_rotation[h] = $urandom;
    for (int h = 0; h < HEADS; h++) begin
      loss_count[h] = $urandom;
      for (int i = 0; i < HEAD_RX_COUNTERS; i++) head_counters[h][i] = $urandom;
    end
    for (int l = 0; l < LANES; l++) begin
      queue_full_drops[l] = $urandom;
      for (int i = 0; i < LANE_COUNTERS; i++) lane_counters[l][i] = $urandom;
    end
    for (int i = 0; i < 3; i++) packer_counters[i] = $urandom;
    packer_counters[3] = 32'h1234_5678;
    for (int i = 0; i < 7; i++) rx_counters[i] = $urandom;
    for (int i = 0; i < 128; i++) seeds[i] = '0;
    #50000;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // A give-up before any answer reads zero, whatever the memory holds
    $display("tb_regs: give-up with no stored answer");
    head_dead[3] = 1'b1;
    rx_dead = 1'b1;
    expect_read(16'h0400 + 8 * 3 + 1, 32'd0);
    expect_edges("a counter never answered", 34);
    expect_status("a give-up with no stored answer", 3);
    expect_read(16'h0610 + 4, 32'd0);
    expect_status("an rx give-up with no stored answer", 3);
    head_dead[3] = 1'b0;
    rx_dead = 1'b0;
    expect_read(16'h0400 + 8 * 3 + 1, head_counters[3][1]);
    expect_status("an answered read", 0);
    expect_read(16'h0610 + 4, rx_counters[4]);

    // reset values
    $display("tb_regs: reset values");
    expect_read(16'h0000, 32'h5047_0001);
    expect_edges("an ordinary register", 2);
    expect_read(16'h0001, 1800);
    expect_read(16'h0003, 1);
    expect_read(16'h0004, 250);
    expect_read(16'h0010, 32'h0000_0200);
    expect_read(16'h0011, 32'h0000_0001);
    expect_read(16'h0012, 32'h0000_0200);
    expect_read(16'h0013, 32'h0000_0002);
    expect_read(16'h0014, 32'hC0A8_0A02);
    expect_read(16'h0015, 32'hC0A8_0A01);
    expect_read(16'h0016, 32'h1F90_1F91);
    expect_read(16'h0017, 32'h0000_1F92);
    for (int h = 0; h < HEADS; h++) begin
      expect_read(16'h0100 + 16 * h + 0, 100);
      expect_read(16'h0100 + 16 * h + 1, 100);
      expect_read(16'h0100 + 16 * h + 2, 4);
      expect_read(16'h0100 + 16 * h + 3, 8);
      expect_read(16'h0100 + 16 * h + 4, 2);
      expect_read(16'h0100 + 16 * h + 5, 1);
      if (!pending_params[h].count_enable) fail($sformatf("head %0d pending COUNT_ENABLE is 0 after reset", h));
    end

    // settings, ranges and read-only registers
    $display("tb_regs: settings");
    write(16'h0001, 900);
    expect_read(16'h0001, 900);
    if (bin_count != 900) fail("bin_count output");
    write(16'h0001, 0);
    write(16'h0001, 1801);
    expect_read(16'h0001, 900);
    head_lost = 4'b1011;
    write(16'h0001, 1000);
    expect_read(16'h0001, 900);
    write(16'h0003, 7);
    write(16'h0003, 32);
    expect_read(16'h0003, 7);
    if (loss_limit != 7) fail("loss_limit output");
    write(16'h0004, 123456);
    expect_read(16'h0004, 123456);
    write(16'h0010, 32'hFFFF_1234);
    write(16'h0011, 32'h5678_9ABC);
    expect_read(16'h0010, 32'h0000_1234);
    if (mac_local != 48'h1234_5678_9ABC) fail("mac_local output");
    write(16'h0016, 32'h1111_2222);
    if (point_source_port != 16'h1111 || point_destination_port != 16'h2222) fail("port outputs");
    write(16'h0000, 0);
    expect_read(16'h0000, 32'h5047_0001);
    expect_read(16'h0002, 32'h0000_01B4);
    expect_read(16'h0005, 0);
    expect_read(16'h0200 + 200, 0);
    expect_read(16'hFFFF, 0);

    // per head parameters and the commit handshake
    $display("tb_regs: parameters and commit");
    for (int h = 0; h < HEADS; h++) begin
      write(16'h0100 + 16 * h + 0, 511);
      write(16'h0100 + 16 * h + 1, 512);
      write(16'h0100 + 16 * h + 2, 200 + h);
      write(16'h0100 + 16 * h + 3, 256);
      write(16'h0100 + 16 * h + 4, 17);
      write(16'h0100 + 16 * h + 4, 16);
      if (pending_params[h] != head_params_t'{w_before: 9'd511, w_after: 9'd100,
                                             code_tol: 8'(200 + h), range_tol: 8'd8,
                                             threshold: 5'd16, count_enable: 1'b1})
        fail($sformatf("head %0d pending parameters %h", h, pending_params[h]));
      write(16'h0100 + 16 * h + 8, 2);
      write(16'h0100 + 16 * h + 8, 1);
      expect_read(16'h0100 + 16 * h + 8, 0);
      expect_read(16'h0100 + 16 * h + 9, {30'd0, commit_lost[h], commit_armed[h]});
      expect_read(16'h0100 + 16 * h + 10, applied_rotation[h]);
    end
    for (int h = 0; h < HEADS; h++) if (commits[h] != 1) fail($sformatf("head %0d: %0d commit pulses", h, commits[h]));

    // COUNT_ENABLE: bit 0 only, pending, and handed on with the next commit
    $display("tb_regs: COUNT_ENABLE");
    for (int h = 0; h < HEADS; h++) begin
      head_params_t others;
      others = pending_params[h];
      others.count_enable = 1'b0;
      write(16'h0100 + 16 * h + 5, 0);
      expect_read(16'h0100 + 16 * h + 5, 0);
      if (pending_params[h] != others)
        fail($sformatf("head %0d: pending parameters %h after COUNT_ENABLE 0, expected %h", h,
                       pending_params[h], others));
      write(16'h0100 + 16 * h + 5, 2);
      write(16'h0100 + 16 * h + 5, 32'hFFFF_FFFF);
      expect_read(16'h0100 + 16 * h + 5, 0);
      if (h % 2 == 1) begin
        write(16'h0100 + 16 * h + 5, 1);
        expect_read(16'h0100 + 16 * h + 5, 1);
        if (!pending_params[h].count_enable) fail($sformatf("head %0d: pending COUNT_ENABLE not set again", h));
      end
      if (commits[h] != 1) fail($sformatf("head %0d: a COUNT_ENABLE write raised a commit", h));
    end
    for (int h = 0; h < HEADS; h++) begin
      write(16'h0100 + 16 * h + 8, 1);
      if (commits[h] != 2 || committed_enable[h] != (h % 2 == 1))
        fail($sformatf("head %0d: %0d commit pulses, COUNT_ENABLE %0d at the last one", h, commits[h],
                       committed_enable[h]));
      expect_read(16'h0100 + 16 * h + 5, h % 2);
    end

    // seeds through the port
    $display("tb_regs: seeds");
    for (int i = 0; i < 128; i++) write(16'h0200 + i, 32'(i * 32'h0101_0101 + 7));
    for (int i = 127; i >= 0; i--) expect_read(16'h0200 + i, 32'(i * 32'h0101_0101 + 7));

    // counters
    $display("tb_regs: counters");
    head_requests = 0;
    rx_requests   = 0;
    for (int h = 0; h < HEADS; h++) begin
      for (int k = 0; k < 8; k++) begin
        if (k == 5) expected = loss_count[h];
        else if (k == 7) expected = '0;
        else expected = head_counters[h][k == 6 ? 5 : k];
        expect_read(16'h0400 + 8 * h + k, expected);
      end
    end
    if (head_requests != HEADS * 6) fail($sformatf("%0d head counter requests, expected %0d", head_requests, HEADS * 6));

    // A head that does not answer gives each counter's own last answer,
    // never the last answer on its bus or a value put on the bus meanwhile
    $display("tb_regs: stopped head");
    head_dead[2] = 1'b1;
    expect_read(16'h0400 + 8 * 2 + 3, head_counters[2][3]);
    expect_edges("a stopped head's counter", 34);
    expect_read(16'h0400 + 8 * 2 + 6, head_counters[2][5]);
    head_counter_value[2] = 32'hbad0_0002;
    expect_read(16'h0400 + 8 * 2 + 0, head_counters[2][0]);
    expect_status("a stopped head", 1);
    head_dead[2] = 1'b0;
    expect_read(16'h0400 + 8 * 2 + 1, head_counters[2][1]);
    expect_read(16'h0400 + 8 * 2 + 4, head_counters[2][4]);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 16; k++) begin
        if (k == 10) expected = queue_full_drops[l];
        else if (k < LANE_COUNTERS) expected = lane_counters[l][k];
        else expected = '0;
        expect_read(16'h0500 + 16 * l + k, expected);
        expect_edges("a lane counter", k < LANE_COUNTERS && k != 10 ? 3 : 2);
      end
    end
    for (int i = 0; i < 4; i++) expect_read(16'h0600 + i, packer_counters[i]);
    for (int i = 0; i < 7; i++) expect_read(16'h0610 + i, rx_counters[i]);
    if (rx_requests != 7) fail($sformatf("%0d rx counter requests, expected 7", rx_requests));

    // raise one pulse per DOMAIN_RESET write, after its answer
    $display("tb_regs: domain reset requests");
    reset_pulses = 0;
    answered     = 1'b0;
    write(16'h0005, 32'h0000_00a6);
    repeat (4) @(posedge core_clk);
    if (reset_pulses != 1 || reset_mask != 8'ha6)
      fail($sformatf("domain reset: %0d pulses, mask %02x", reset_pulses, reset_mask));
    expect_read(16'h0005, 32'd0);

    // pass the trace range to the trace unit and nothing else
    $display("tb_regs: trace port");
    begin
      int earlier;
      earlier = trace_requests;
      write(16'h0700, 32'h1);
      write(16'h07ff, 32'h1234_5678);
      expect_read(16'h07ff, 32'h1234_5678);
      expect_read(16'h0713, 32'hdead_0713);
      expect_read(16'h4000, 32'hdead_4000);
      expect_read(16'h7fff, 32'hdead_7fff);
      if (trace_requests != earlier + 6)
        fail($sformatf("trace port took %0d requests, expected 6", trace_requests - earlier));
      earlier = trace_requests;
      expect_read(16'h06ff, 32'd0);
      expect_read(16'h0800, 32'd0);
      expect_read(16'h3fff, 32'd0);
      expect_read(16'h8000, 32'd0);
      if (trace_requests != earlier)
        fail($sformatf("trace port took %0d requests outside its range", trace_requests - earlier));
    end

    // reset in mid access, the first access after it is answered
    $display("tb_regs: reset");
    fork
      write(16'h0003, 9);
      begin
        @(posedge core_clk);
        #3000 core_rst_n = 1'b0;
      end
    join_any
    disable fork;
    reg_valid = 1'b0;
    #40000;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_read(16'h0400 + 8 * 1 + 2, head_counters[1][2]);
    expect_read(16'h0003, 1);
    expect_read(16'h0001, 1800);
    for (int h = 0; h < HEADS; h += 2) begin
      expect_read(16'h0100 + 16 * h + 5, 1);
      if (!pending_params[h].count_enable) fail($sformatf("head %0d pending COUNT_ENABLE is 0 after a core reset", h));
    end

    // A core reset clears the stored answers, so a stopped head's counter
    // read before the reset reads zero after it
    $display("tb_regs: stored answers after a core reset");
    expect_read(16'h0400 + 8 * 2 + 3, head_counters[2][3]);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #40000;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    head_dead[2] = 1'b1;
    expect_read(16'h0400 + 8 * 2 + 3, 32'd0);
    expect_status("a stopped head after a core reset", 3);
    head_dead[2] = 1'b0;
    expect_read(16'h0400 + 8 * 2 + 3, head_counters[2][3]);
    expect_read(16'h0400 + 8 * 2 + 3, head_counters[2][3]);
    expect_status("a head answering again", 0);

    // A head stops with a request unanswered and restarts after a core
    // reset, answering that request under the tag that the first request
    // after the reset reuses. The answer carries the wrong select and must
    // be dropped for the counter's own last answer.
    $display("tb_regs: stale answer after a core reset");
    while (head_counter_request[1] != 2'b00) expect_read(16'h0400 + 8 * 1 + 2, head_counters[1][2]);
    head_dead[1] = 1'b1;
    expect_read(16'h0400 + 8 * 1 + 0, 32'd0);
    if (!head_busy[1] || head_tag[1] != 2'b01) fail("head 1 holds no request for the stale answer");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #40000;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    head_counters[1][2] = head_counters[1][2] + 32'd17;
    requests = head_requests;
    fork
      expect_read(16'h0400 + 8 * 1 + 2, head_counters[1][2]);
      begin
        wait (head_counter_request[1] == 2'b01);
        head_dead[1] = 1'b0;
      end
    join
    if (head_requests != requests + 2)
      fail($sformatf("read after a stale answer made %0d requests, expected 2", head_requests - requests));
    expect_status("a read after a stale answer", 0);
    expect_read(16'h0400 + 8 * 1 + 4, head_counters[1][4]);

    // A receiver reset while it holds a request for counter 0 under tag 0
    $display("tb_regs: receiver reset during a read of counter 0 under tag 0");
    read_across_reset(0, 3, 32'd5);
    read_across_reset(HEADS, 3, 32'd2);
    read_across_reset(2, 130, 32'd9);
    read_across_reset(HEADS, 130, 32'd4);

    if (stale_answers < 3) fail($sformatf("%0d stale answers seen, expected 3 at the least", stale_answers));
    $display("tb_regs: %0d accesses, %0d stale answers asked again", accesses, stale_answers);
    if (errors == 0) $display("tb_regs: PASS");
    else $display("tb_regs: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
