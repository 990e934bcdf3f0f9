// Dual-clock FIFO testbench

`timescale 1ps / 1ps

module tb_async_fifo #(
  parameter int DEPTH_LOG2      = 3,
  parameter bit OUTPUT_REGISTER = 1'b0
);

  localparam int WORDS = 200000;

  // half periods in ps, from +write_half= and +read_half=
  int write_half;
  int read_half;

  localparam int WIDTH = 40;

  logic             wr_clk;
  logic             rd_clk;
  logic             wr_rst_n;
  logic             rd_rst_n;
  logic             wr_valid;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data;
  logic             rd_valid;
  logic             rd_ready;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] wr_count;

  pg_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REGISTER(OUTPUT_REGISTER)) dut (.*);

  initial begin
    if (!$value$plusargs("write_half=%d", write_half)) write_half = 3570;
    if (!$value$plusargs("read_half=%d", read_half)) read_half = 5650;
    wr_clk = 1'b0;
    rd_clk = 1'b0;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    rd_ready = 1'b0;
  end

  initial begin
    #1;
    forever #(write_half) wr_clk = ~wr_clk;
  end

  initial begin
    #1;
    forever #(read_half) rd_clk = ~rd_clk;
  end

  logic [WIDTH-1:0] expected [$];
  longint written;
  longint read;
  longint flushed;
  int     errors;
  int     write_percent = 70;
  int     read_percent = 70;
  bit     writing = 1'b1;
  bit     in_reset_window;
  int     wr_resets;
  int     rd_resets;
  bit     release_pending;
  int     release_wait;
  int     longest_release_wait;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("tb_async_fifo: FAIL at %0t ps: %s", $time, message);
  endtask

  // drive the write side
  always @(posedge wr_clk) begin
    if (!wr_rst_n || !rd_rst_n) begin
      if (wr_ready) fail("wr_ready high during a reset");
    end
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      written++;
      wr_data <= wr_data + 1'b1;
    end
    if (release_pending) begin
      if (wr_ready) begin
        release_pending = 1'b0;
        if (release_wait > longest_release_wait) longest_release_wait = release_wait;
      end else if (++release_wait > 20) begin
        fail("write side still not ready 20 cycles after a reset");
        release_pending = 1'b0;
      end
    end
    if (wr_count > (1 << DEPTH_LOG2)) fail("wr_count above the depth");
    if (!(wr_valid && !wr_ready)) begin
      // keep asking across a reset, so the first cycle after it has an access
      wr_valid <= writing && (in_reset_window || ($urandom_range(99) < write_percent));
    end
  end

  // drive the read side
  always @(posedge rd_clk) begin
    if (!wr_rst_n || !rd_rst_n) begin
      if (rd_valid) fail("rd_valid high during a reset");
    end
    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("word %0d read but none was due", rd_data));
      end else begin
        if (rd_data != expected[0]) fail($sformatf("read %0d, expected %0d", rd_data, expected[0]));
        void'(expected.pop_front());
      end
      read++;
    end
    rd_ready <= in_reset_window || ($urandom_range(99) < read_percent);
  end

  // reset one side alone, between clock edges
  task automatic reset_side(input bit write_side, input int length);
    in_reset_window = 1'b1;
    // Wait at least one step. Verilator 5.046 does not update a continuous
    // assignment (here the FIFO's both_rst_n) from a write made just after a
    // #0, so a zero wait would hide the reset from the FIFO until the next
    // clock edge.
    #($urandom_range(4000, 1) * 10);
    flushed += longint'(expected.size());
    expected.delete();
    if (write_side) begin
      wr_rst_n = 1'b0;
      wr_resets++;
    end else begin
      rd_rst_n = 1'b0;
      rd_resets++;
    end
    #(length);
    if (write_side) wr_rst_n = 1'b1;
    else rd_rst_n = 1'b1;
    release_wait = 0;
    release_pending = 1'b1;
    #(20 * (write_half + read_half));
    in_reset_window = 1'b0;
  endtask

  initial begin
    int phase;
    if (!$value$plusargs("seed=%d", phase)) phase = 1;
    void'($urandom(phase));
    $display("tb_async_fifo: depth %0d, write half period %0d ps, read half period %0d ps",
             1 << DEPTH_LOG2, write_half, read_half);

    // Clock edges fall on 1 mod 10 ps and every reset edge on 5 mod 10.
    if (write_half % 10 != 0 || read_half % 10 != 0) begin
      $display("tb_async_fifo: FAIL, half periods must be multiples of 10 ps");
      $finish;
    end
    #(10 * read_half + 5);
    wr_rst_n = 1'b1;
    #(3 * write_half);
    rd_rst_n = 1'b1;

    phase = 0;
    while (written < longint'(WORDS)) begin
      // vary the load, from a stalled reader to full rate on both sides
      case ($urandom_range(3))
        0: begin write_percent = 100; read_percent = 100; end
        1: begin write_percent = 100; read_percent = 10; end
        2: begin write_percent = 10; read_percent = 100; end
        default: begin write_percent = 60; read_percent = 60; end
      endcase
      #(($urandom_range(200) + 20) * 2 * write_half);
      case ($urandom_range(3))
        0: reset_side(1'b1, $urandom_range(40) * 100 + 10);
        1: reset_side(1'b0, $urandom_range(40) * 100 + 10);
        default: ;
      endcase
      phase++;
      if (phase % 200 == 0)
        $display("tb_async_fifo: %0d words written, %0d read, %0d resets", written, read,
                 wr_resets + rd_resets);
    end

    // drain
    writing = 1'b0;
    read_percent = 100;
    #(200 * (write_half + read_half));
    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    if (wr_resets < 10 || rd_resets < 10) fail("too few resets of each side");

    $display("tb_async_fifo: %0d written, %0d read, %0d flushed by %0d write and %0d read resets",
             written, read, flushed, wr_resets, rd_resets);
    $display("tb_async_fifo: write side ready at most %0d write cycles after a reset ends",
             longest_release_wait);
    if (errors == 0) $display("tb_async_fifo: PASS");
    else $display("tb_async_fifo: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
