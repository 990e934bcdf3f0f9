// Counter bank testbench

`timescale 1ps / 1ps

module counter_bank_check #(
  parameter int COUNT = 14,
  parameter int WIDTH = 32,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  int   phase,
  output int   errors
);

  localparam int ADDRESS_WIDTH = (COUNT > 1) ? $clog2(COUNT) : 1;
  localparam int HISTORY = COUNT + 4;

  // Oldest cycle whose count a read may return, counted back from the
  // cycle in which the read data is presented.
  localparam int LAG = COUNT + 2;

  logic [COUNT-1:0]         events;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [WIDTH-1:0]         read_data;

  pg_counter_bank #(.COUNT(COUNT), .WIDTH(WIDTH)) dut (
    .clk,
    .rst_n,
    .events,
    .read_address,
    .read_data
  );

  logic [WIDTH-1:0]             counts [COUNT];
  logic [WIDTH-1:0]             history [HISTORY][COUNT];
  int                           since_fold [COUNT];
  int                           cycle;
  logic [ADDRESS_WIDTH-1:0]     last_address;
  int                           checked;
  int                           stale_hits;
  int                           random_state;
  int                           pending_width;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("tb_counter_bank: FAIL (%0d counters of %0d bits) cycle %0d: %s",
                               COUNT, WIDTH, cycle, message);
  endfunction

  // draw from this instance's own stream
  function automatic int unsigned draw();
    random_state = random_state * 1103515245 + 12345;
    return int'(unsigned'(random_state) >> 8);
  endfunction

  // count as of cycle c, zero at and before the reset
  function automatic logic [WIDTH-1:0] count_at(input int c, input logic [ADDRESS_WIDTH-1:0] address);
    if (c <= 0) return '0;
    return history[c % HISTORY][address];
  endfunction

  initial begin
    errors = 0;
    checked = 0;
    stale_hits = 0;
    random_state = SEED;
    pending_width = $bits(dut.pending[0]);
  end

  // drive events and a read address after each rising edge
  always @(negedge clk) begin
    for (int k = 0; k < COUNT; k++) begin
      unique case (phase)
        1: events[k] = draw() % 10 == 0;
        2: events[k] = draw() % 2 == 0;
        3: events[k] = 1'b1;
        4: events[k] = (cycle / 37) % 2 == 0;
        default: events[k] = 1'b0;
      endcase
    end
    if (phase != 5) read_address = ADDRESS_WIDTH'(draw());
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle = 0;
      for (int k = 0; k < COUNT; k++) begin
        counts[k]     = '0;
        since_fold[k] = 0;
      end
    end else begin
      cycle++;

      // check the read data against the counts of the allowed cycles
      if (int'(last_address) >= COUNT) begin
        if (read_data != '0) fail($sformatf("address %0d is outside the bank and reads %0d", last_address, read_data));
      end else begin
        bit found;
        found = 1'b0;
        for (int c = cycle - LAG; c <= cycle - 3; c++) if (count_at(c, last_address) == read_data) found = 1'b1;
        if (!found)
          fail($sformatf("counter %0d reads %0d, the count was %0d %0d cycles ago and %0d 3 cycles ago",
                         last_address, read_data, count_at(cycle - LAG, last_address), LAG,
                         count_at(cycle - 3, last_address)));
        if (count_at(cycle - LAG, last_address) != count_at(cycle - LAG + 1, last_address) &&
            read_data == count_at(cycle - LAG, last_address))
          stale_hits++;
        checked++;
      end

      // check the pending count, which must never exceed COUNT or its width
      for (int k = 0; k < COUNT; k++) begin
        if (int'(dut.pending[k]) != since_fold[k])
          fail($sformatf("counter %0d holds %0d pending events, %0d arrived since its fold", k, dut.pending[k],
                         since_fold[k]));
        if (dut.slot == ADDRESS_WIDTH'(k)) since_fold[k] = int'(events[k]);
        else since_fold[k] += int'(events[k]);
        if (since_fold[k] > COUNT || since_fold[k] >= 2 ** pending_width)
          fail($sformatf("counter %0d has %0d events pending in %0d bits", k, since_fold[k], pending_width));
      end

      // count this cycle's events
      for (int k = 0; k < COUNT; k++) begin
        counts[k] = counts[k] + WIDTH'(events[k]);
        history[cycle % HISTORY][k] = counts[k];
      end
    end
    last_address = read_address;
  end

  // settled counts must be exact
  task automatic check_settled();
    for (int k = 0; k < COUNT; k++) begin
      @(negedge clk);
      read_address = ADDRESS_WIDTH'(k);
      @(negedge clk);
      if (read_data != counts[k]) fail($sformatf("settled counter %0d reads %0d, expected %0d", k, read_data, counts[k]));
    end
  endtask

endmodule

module tb_counter_bank;

  logic clk;
  logic rst_n;
  int   phase;
  int   errors [3];

  counter_bank_check #(.COUNT(14), .WIDTH(32), .SEED(11)) lane_size (.clk, .rst_n, .phase, .errors(errors[0]));
  counter_bank_check #(.COUNT(8), .WIDTH(8), .SEED(12)) power_of_two (.clk, .rst_n, .phase, .errors(errors[1]));
  counter_bank_check #(.COUNT(3), .WIDTH(5), .SEED(13)) three_counters (.clk, .rst_n, .phase, .errors(errors[2]));

  initial begin
    clk = 1'b0;
    forever #10000 clk = ~clk;
  end

  task automatic run(input int pattern, input int cycles, input string name);
    $display("tb_counter_bank: %s for %0d cycles", name, cycles);
    phase = pattern;
    repeat (cycles) @(posedge clk);
  endtask

  // let the banks settle, then read every counter exactly
  task automatic settle();
    phase = 0;
    repeat (20) @(posedge clk);
    $display("tb_counter_bank: settled reads");
    phase = 5;
    fork
      lane_size.check_settled();
      power_of_two.check_settled();
      three_counters.check_settled();
    join
  endtask

  initial begin
    phase = 0;
    rst_n = 1'b0;
    #45000;
    @(negedge clk);
    rst_n = 1'b1;

    run(3, 5, "every event from the first cycle after reset");
    run(1, 3000, "sparse events");
    run(2, 3000, "dense events");
    run(3, 5000, "every event in every cycle");
    settle();
    run(4, 3000, "bursts of every event");
    run(2, 2000, "dense events");
    settle();

    // reset in mid traffic, the memories still holding counts
    for (int i = 0; i < 8; i++) begin
      $display("tb_counter_bank: reset %0d in mid traffic", i + 1);
      run(i % 2 ? 2 : 3, 300 + 7 * i, i % 2 ? "dense events" : "every event in every cycle");
      @(negedge clk);
      #3000 rst_n = 1'b0;
      #50000;
      @(negedge clk);
      rst_n = 1'b1;
    end
    run(3, 3000, "every event in every cycle");
    run(1, 2000, "sparse events");
    settle();

    $display("tb_counter_bank: %0d, %0d and %0d reads checked, %0d, %0d and %0d at the full lag",
             lane_size.checked, power_of_two.checked, three_counters.checked,
             lane_size.stale_hits, power_of_two.stale_hits, three_counters.stale_hits);
    if (lane_size.stale_hits == 0 || power_of_two.stale_hits == 0 || three_counters.stale_hits == 0)
      $display("tb_counter_bank: FAIL, a bank never read back at its full lag, so the lag bound is not shown tight");
    else if (errors[0] + errors[1] + errors[2] == 0)
      $display("tb_counter_bank: PASS");
    else
      $display("tb_counter_bank: FAIL, %0d errors", errors[0] + errors[1] + errors[2]);
    $finish;
  end

endmodule
