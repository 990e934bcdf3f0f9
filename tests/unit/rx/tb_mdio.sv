// MDIO master testbench

module tb_mdio;

  localparam realtime CORE_HALF = 10000.0;
  localparam realtime MDC_PERIOD_MIN = 400000.0;
  localparam realtime MDC_LEVEL_MIN = 160000.0;
  localparam realtime MDIO_SETUP_MIN = 10000.0;
  localparam realtime PHY_DELAY = 120000.0;

  int plant;
  int seed;

  // clock and reset
  logic core_clk = 1'b0;
  logic core_arst_n = 1'b0;
  logic core_rst_n;

  always #(CORE_HALF) core_clk = ~core_clk;

  pg_reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  // unit under test
  logic        start = 1'b0;
  logic        read = 1'b0;
  logic [4:0]  phy_address = '0;
  logic [4:0]  register_address = '0;
  logic [15:0] write_data = '0;
  logic        busy;
  logic [15:0] read_data;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_in;

  pg_mdio dut (
    .core_clk, .core_rst_n, .start, .read, .phy_address, .register_address, .write_data, .busy, .read_data,
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // bookkeeping
  int    errors = 0;
  string failed_check [$];
  int    failed_count [$];

  task automatic error(input string check, input string message);
    int index = -1;
    errors++;
    foreach (failed_check[i]) if (failed_check[i] == check) index = i;
    if (index < 0) begin
      failed_check.push_back(check);
      failed_count.push_back(0);
      index = failed_check.size() - 1;
    end
    failed_count[index]++;
    if (failed_count[index] <= 5) $display("tb_mdio: ERROR at %0t: %s: %s", $realtime, check, message);
  endtask

  task automatic finish();
    foreach (failed_check[i]) $display("tb_mdio: check %s failed %0d times", failed_check[i], failed_count[i]);
    if (errors == 0) $display("tb_mdio: PASS");
    else $display("tb_mdio: FAIL with %0d errors", errors);
    $finish;
  endtask

  // The line has the board's pull-up, the master and the PHY drive it.
  logic phy_oe = 1'b0;
  logic phy_out = 1'b1;
  logic line;

  assign line    = mdio_oe ? mdio_out : (phy_oe ? phy_out : 1'b1);
  assign mdio_in = line;

  always @(posedge core_clk) if (mdio_oe && phy_oe) error("contention", "the master and the PHY drive MDIO together");

  // MDC high and low times and period
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime period_min = 1.0e12;
  realtime high_min = 1.0e12;
  realtime low_min = 1.0e12;
  realtime last_change = -1.0;

  always @(posedge mdc) begin
    realtime limit;
    limit = MDC_PERIOD_MIN + (plant == 3 ? 80000.0 : 0.0);
    if (last_rise >= 0) begin
      if ($realtime - last_rise < period_min) period_min = $realtime - last_rise;
      if ($realtime - last_rise < limit)
        error("mdc-timing", $sformatf("MDC period %0.1f ns", ($realtime - last_rise) / 1000.0));
    end
    if (last_fall >= 0) begin
      if ($realtime - last_fall < low_min) low_min = $realtime - last_fall;
      if ($realtime - last_fall < MDC_LEVEL_MIN)
        error("mdc-timing", $sformatf("MDC low for %0.1f ns", ($realtime - last_fall) / 1000.0));
    end
    if (last_change >= 0 && $realtime - last_change < MDIO_SETUP_MIN)
      error("mdio-timing", $sformatf("MDIO changed %0.1f ns before the rising edge", ($realtime - last_change) / 1000.0));
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (last_rise >= 0) begin
      if ($realtime - last_rise < high_min) high_min = $realtime - last_rise;
      if ($realtime - last_rise < MDC_LEVEL_MIN)
        error("mdc-timing", $sformatf("MDC high for %0.1f ns", ($realtime - last_rise) / 1000.0));
    end
    last_fall = $realtime;
  end

  // The master's drive may change only while MDC is low, from its falling
  // edge on. The check runs 1 ps after the change, when MDC has settled.
  int drive_changes = 0;

  always @(mdio_out or mdio_oe) begin
    realtime changed;
    changed = $realtime;
    last_change = changed;
    drive_changes++;
    #1;
    if (mdc === 1'b1 || (plant == 4 && changed - last_fall < 100000.0))
      error("mdio-timing", $sformatf("MDIO drive changed while MDC was high or rising, %0.1f ns after its fall",
                                     (changed - last_fall) / 1000.0));
  end

  // PHY model: finds 32 ones and the start, checks every bit of the frame
  // against the expected one, and answers a read.
  typedef struct {
    bit          read;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] data;
  } frame_t;

  frame_t expected [$];
  int     frames_seen = 0;
  int     ones = 0;
  bit     in_frame = 1'b0;
  int     bit_index;
  frame_t got;
  frame_t want;
  logic [15:0] phy_data;
  logic [15:0] last_read_data;
  bit     frame_done = 1'b0;
  int     driven_ones = 0;
  int     preamble_min = 1000;
  realtime frame_end = 0;

  function automatic logic expected_bit(input frame_t f, input int index);
    logic [13:0] head;
    head = {2'b01, f.read ? 2'b10 : 2'b01, f.phy, f.register};
    if (index < 14) return head[13 - index];
    if (index == 14) return 1'b1;
    if (index == 15) return 1'b0;
    return f.data[31 - index];
  endfunction

  always @(posedge mdc) begin
    if (!in_frame) begin
      if (line === 1'b0 && ones >= 32) begin
        in_frame  = 1'b1;
        bit_index = 1;
        frames_seen++;
        frame_done = 1'b0;
        if (expected.size() == 0) begin
          error("ignored-write", "a frame started with none expected");
          want = '{default: 0};
        end else begin
          want = expected.pop_front();
          if (plant == 1 && frames_seen == 2) want.phy = want.phy ^ 5'h04;
        end
        if (!busy) error("busy", "MDIO_STATUS not busy at the start bit");
        if (driven_ones < 32) error("frame", $sformatf("%0d driven preamble ones before the start", driven_ones));
        if (driven_ones < preamble_min) preamble_min = driven_ones;
      end
      if (line === 1'b1) begin
        ones++;
        if (mdio_oe) driven_ones++;
        else driven_ones = 0;
      end else begin
        ones        = 0;
        driven_ones = 0;
      end
    end else begin
      logic bit_value;
      bit_value = expected_bit(want, bit_index);
      if (!busy || plant == 5) error("busy", $sformatf("MDIO_STATUS not busy at bit %0d of the frame", bit_index));

      // turnaround and data of a read belong to the PHY
      if (want.read && bit_index >= 14) begin
        if (mdio_oe) error("frame", $sformatf("the master drives MDIO at bit %0d of a read", bit_index));
      end else if (!mdio_oe) begin
        error("frame", $sformatf("the master does not drive MDIO at bit %0d", bit_index));
      end else if (bit_index < 16 || !want.read) begin
        if (line !== bit_value)
          error("frame", $sformatf("bit %0d of frame %0d is %b, expected %b", bit_index, frames_seen, line, bit_value));
      end

      // PHY drives the second turnaround bit and the data after this edge
      if (want.read && bit_index >= 14 && bit_index < 31) begin
        int next;
        next = bit_index + 1;
        fork
          begin
            #(PHY_DELAY);
            phy_oe  = 1'b1;
            phy_out = (next == 15) ? 1'b0 : want.data[31 - next];
          end
        join_none
      end
      if (bit_index == 31) begin
        fork
          begin
            #(PHY_DELAY);
            phy_oe = 1'b0;
          end
        join_none
        in_frame   = 1'b0;
        ones       = 0;
        driven_ones = 0;
        frame_done = 1'b1;
        frame_end  = $realtime;
      end
      bit_index++;
    end
  end

  // Write MDIO_CONTROL as the register block does: a start pulse, with the
  // fields held from that write until the next one, busy or not.
  task automatic write_control(input bit read_frame, input logic [4:0] phy, input logic [4:0] register,
                               input logic [15:0] data);
    @(negedge core_clk);
    start            = 1'b1;
    read             = read_frame;
    phy_address      = phy;
    register_address = register;
    write_data       = data;
    @(negedge core_clk);
    start = 1'b0;
  endtask

  task automatic run_frame(input bit read_frame, input logic [4:0] phy, input logic [4:0] register,
                           input logic [15:0] data, input string name);
    frame_t  f;
    realtime started;
    f.read     = read_frame;
    f.phy      = phy;
    f.register = register;
    f.data     = data;
    expected.push_back(f);
    write_control(read_frame, phy, register, read_frame ? 16'h0000 : data);
    started = $realtime;
    repeat (2) @(negedge core_clk);
    if (!busy) error("busy", $sformatf("%s: MDIO_STATUS not busy two cycles after the write", name));

    // a write while the frame runs is ignored
    repeat ($urandom_range(400, 10)) @(negedge core_clk);
    if (plant != 6) write_control(!read_frame, ~phy, ~register, ~data);
    wait (frame_done);
    frame_done = 1'b0;
    repeat (40) @(negedge core_clk);
    if (busy) error("busy", $sformatf("%s: MDIO_STATUS busy 40 cycles after the frame", name));
    if (plant == 6) write_control(!read_frame, ~phy, ~register, ~data);
    if (read_frame) begin
      logic [15:0] want_data = data ^ (plant == 2 ? 16'h0100 : 16'h0);
      if (read_data !== want_data)
        error("read-data", $sformatf("%s: MDIO_STATUS data %04x, the PHY sent %04x", name, read_data, want_data));
      last_read_data = data;
    end else if (read_data !== last_read_data) begin
      error("read-data", $sformatf("%s: MDIO_STATUS data changed to %04x by a write", name, read_data));
    end

    // no frame follows an ignored write
    repeat (60 * 20) @(negedge core_clk);
    $display("tb_mdio: %-36s %0.1f us", name, ($realtime - started) / 1.0e6);
  endtask

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("tb_mdio: seed %0d, plant %0d", seed, plant);

    #(100000);
    core_arst_n = 1'b1;
    wait (core_rst_n);
    repeat (5) @(negedge core_clk);
    last_read_data = read_data;
    if (busy) error("busy", "MDIO_STATUS busy after reset");

    run_frame(1'b1, 5'd1, 5'd2, 16'h0141, "read of PHY 1 register 2");
    run_frame(1'b0, 5'd1, 5'd0, 16'h1140, "write of PHY 1 register 0");
    run_frame(1'b1, 5'd31, 5'd31, 16'hA5C3, "read of PHY 31 register 31");
    run_frame(1'b0, 5'd0, 5'd17, 16'h8001, "write of PHY 0 register 17");
    run_frame(1'b1, 5'd0, 5'd0, 16'h0000, "read of zeros");
    run_frame(1'b1, 5'd21, 5'd10, 16'hFFFF, "read of ones");
    for (int i = 0; i < 4; i++)
      run_frame($urandom_range(1), 5'($urandom()), 5'($urandom()), 16'($urandom()), $sformatf("random frame %0d", i));

    if (expected.size() != 0) error("frame", $sformatf("%0d frames never sent", expected.size()));
    $display("tb_mdio: %0d frames, MDC period %0.1f ns, high %0.1f ns, low %0.1f ns at the least", frames_seen,
             period_min / 1000.0, high_min / 1000.0, low_min / 1000.0);
    $display("tb_mdio: %0d driven preamble ones at the least, %0d changes of the master's drive", preamble_min,
             drive_changes);
    finish();
  end

  // Stop a run that hangs.
  initial begin
    #(20.0e9);
    error("time-out", "the run did not finish in 20 ms");
    finish();
  end

endmodule
