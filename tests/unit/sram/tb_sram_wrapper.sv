// SRAM wrapper testbench

module tb_sram_wrapper
  import pg_pkg::*;
#(
  parameter int CLEAR_WORDS      = SRAM_WORDS,
  parameter int RDATA_DEPTH_LOG2 = 4,
  parameter int TRAFFIC          = 6000,
  parameter int SEED             = 1
);

  localparam int SRAM_PERIOD = 7500;
  localparam int FORWARD_SHIFT = SRAM_PERIOD * 240 / 360;
  localparam int CORE_HALF = 10003;
  localparam int POOL = 16;

  // clocks
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_clk_fwd = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SRAM_PERIOD / 2) sram_clk = ~sram_clk;

  initial begin
    #(FORWARD_SHIFT);
    forever #(SRAM_PERIOD / 2) sram_clk_fwd = ~sram_clk_fwd;
  end

  // resets, asserted at once and released on their own clock
  logic core_reset_request = 1'b1;
  logic sram_reset_request = 1'b1;
  logic core_rst_n;
  logic sram_rst_n;

  pg_reset_sync core_reset (.clk(core_clk), .arst_n(!core_reset_request), .rst_n(core_rst_n));
  pg_reset_sync sram_reset (.clk(sram_clk), .arst_n(!sram_reset_request), .rst_n(sram_rst_n));

  // Close the ports with the reset, which this testbench asserts with no
  // command cycle ahead of it
  logic sram_reset_window;

  assign sram_reset_window = sram_reset_request;

  // design
  logic [LANES-1:0]        hist_req_valid;
  logic [LANES-1:0]        hist_req_ready;
  hist_req_t [LANES-1:0]   hist_req;
  logic [LANES-1:0]        hist_rdata_valid;
  logic [LANES-1:0][143:0] hist_rdata;
  logic [LANES-1:0]        hist_port_ready;

  logic [19:0] sram_a;
  logic [35:0] sram_dq_o;
  logic        sram_dq_oe;
  logic [35:0] sram_dq_i;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        trace_valid;
  logic [22:0] trace_event;

  logic        pad_clk;
  logic [19:0] pad_a;
  wire  [35:0] pad_dq;
  logic        pad_ce_n;
  logic        pad_we_n;

  pg_sram_wrapper #(
    .CLEAR_WORDS      (CLEAR_WORDS),
    .RDATA_DEPTH_LOG2 (RDATA_DEPTH_LOG2)
  ) dut (.*);

  pg_sram_io io (.*);

  nobl_sram_model sram (
    .clk  (pad_clk),
    .a    (pad_a),
    .dq   (pad_dq),
    .ce_n (pad_ce_n),
    .we_n (pad_we_n)
  );

  // checks shared by every lane
  int errors = 0;

  // Stop at the twentieth error, because a run that has lost requests goes
  // on to the 100 ms limit and every later message repeats the first ones.
  task automatic fail(input string message);
    errors++;
    $display("tb_sram_wrapper: FAIL at %0t ps: %s", $time, message);
    if (errors == 20) begin
      $display("tb_sram_wrapper: FAIL, run stopped at the 20th error");
      $display("0 passed, 1 failed");
      $finish;
    end
  endtask

  // End a run that stalls after a failure, since a lost request can leave a
  // phase waiting for ever. A passing run takes under 20 ms.
  initial begin
    #(64'd100_000_000_000);
    $display("tb_sram_wrapper: FAIL at %0t ps: run past 100 ms, %0d errors before", $time, errors);
    $display("tb_sram_wrapper: FAIL, %0d errors", errors + 1);
    $display("0 passed, 1 failed");
    $finish;
  end

  // count core cycles and read latency, from the accepting edge to the data
  longint core_cycle = 0;
  longint latency_least;
  longint latency_most;
  longint latency_sum;
  longint latency_count;

  always @(posedge core_clk) core_cycle++;

  function automatic void note_latency(input longint cycles);
    if (latency_count == 0 || cycles < latency_least) latency_least = cycles;
    if (latency_count == 0 || cycles > latency_most) latency_most = cycles;
    latency_sum += cycles;
    latency_count++;
  endfunction

  function automatic void report_latency(input string label);
    $display("tb_sram_wrapper: %s, read latency %0d to %0d core cycles, mean %0.1f over %0d reads",
             label, latency_least, latency_most, real'(latency_sum) / real'(latency_count), latency_count);
    latency_count = 0;
    latency_sum = 0;
  endfunction

  // Traffic modes: 0 idle, 1 random at about half the bus, 2 saturate, 3 saturate lane 0 alone
  int  mode = 0;
  bit  sram_reset_seen [LANES];
  bit  first_access [LANES];
  longint lane_reads [LANES];
  longint lane_writes [LANES];
  longint lane_checked [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    // Own pixels of this lane, spread over its head and channels. A shortened
    // clear keeps every lane's pixels inside the cleared words.
    function automatic logic [17:0] pool_pixel(input int index);
      if (CLEAR_WORDS < SRAM_WORDS) return 18'(lane * POOL + index);
      return pixel_index(2'(lane / 2), 5'(16 * (lane % 2) + index % 4), 11'(index / 4));
    endfunction

    logic [143:0] expected [POOL];
    logic [143:0] unconfirmed_value [$];
    logic [143:0] unconfirmed_prior [$];
    int           unconfirmed_index [$];
    longint       unconfirmed_order [$];
    longint       outstanding_order [$];
    longint       outstanding_time [$];
    longint       accepted;
    logic [143:0] snapshot [longint][$];
    logic [143:0] choices [POOL][$];
    logic [143:0] outstanding_value [$];
    int           outstanding_index [$];
    bit           was_ready;
    int           cycles_open;
    bit           taken_since_open;
    bit           pending_read;
    int           pending_index;

    function automatic logic [143:0] random_pixel();
      return {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    endfunction

    initial begin
      for (int i = 0; i < POOL; i++) expected[i] = '0;
      hist_req_valid[lane] = 1'b0;
      hist_req[lane] = '0;
      was_ready = 1'b0;
      pending_read = 1'b0;
    end

    // check returned pixels against the lane's own history
    always @(posedge core_clk) begin
      if (hist_rdata_valid[lane]) begin
        if (outstanding_index.size() == 0) begin
          fail($sformatf("lane %0d: read data with no read outstanding", lane));
        end else begin
          int index;
          logic [143:0] value;
          longint order;
          index = outstanding_index.pop_front();
          value = outstanding_value.pop_front();
          order = outstanding_order.pop_front();
          note_latency(core_cycle - outstanding_time.pop_front());
          if (snapshot.exists(order)) begin
            bit found;
            found = 1'b0;
            foreach (snapshot[order][i]) found |= snapshot[order][i] == hist_rdata[lane];
            if (!found) fail($sformatf("lane %0d: pixel %0d after a core reset reads none of its %0d possible values",
                                       lane, index, snapshot[order].size()));
            if (choices[index].size() != 0) begin
              expected[index] = hist_rdata[lane];
              choices[index].delete();
            end
            snapshot.delete(order);
          end else if (hist_rdata[lane] != value) begin
            fail($sformatf("lane %0d: pixel %0d read %h, expected %h", lane, index, hist_rdata[lane], value));
          end
          lane_checked[lane]++;

          // every write accepted before this read has landed
          while (unconfirmed_order.size() != 0 && unconfirmed_order[0] < order) begin
            void'(unconfirmed_order.pop_front());
            void'(unconfirmed_value.pop_front());
            void'(unconfirmed_prior.pop_front());
            void'(unconfirmed_index.pop_front());
          end
        end
      end
    end

    // Fail a read that waits far beyond the saturation latency, so that a
    // lost request ends the run instead of hanging it
    always @(posedge core_clk) begin
      if (core_rst_n && hist_port_ready[lane] && outstanding_time.size() != 0
          && core_cycle - outstanding_time[0] > 1000)
        fail($sformatf("lane %0d: read outstanding for more than 1000 core cycles", lane));
    end

    // drive requests in the lane's order
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        hist_req_valid[lane] <= 1'b0;
        if (outstanding_index.size() != 0 || unconfirmed_index.size() != 0) begin
          // reads are lost and any accepted write may or may not have landed
          foreach (unconfirmed_index[i]) begin
            if (choices[unconfirmed_index[i]].size() == 0)
              choices[unconfirmed_index[i]].push_back(unconfirmed_prior[i]);
            choices[unconfirmed_index[i]].push_back(unconfirmed_value[i]);
          end
          unconfirmed_value.delete();
          unconfirmed_prior.delete();
          unconfirmed_index.delete();
          unconfirmed_order.delete();
          outstanding_value.delete();
          outstanding_index.delete();
          outstanding_order.delete();
          outstanding_time.delete();
          snapshot.delete();
        end
        was_ready <= 1'b0;
        pending_read <= 1'b0;
      end else begin
        if (hist_req_ready[lane] && !hist_port_ready[lane]) fail($sformatf("lane %0d: request ready while the port is not", lane));

        // lose every outstanding read when the port closes
        if (was_ready && !hist_port_ready[lane]) begin
          outstanding_value.delete();
          outstanding_index.delete();
          outstanding_order.delete();
          outstanding_time.delete();
          snapshot.delete();
          if (sram_reset_seen[lane]) begin
            for (int i = 0; i < POOL; i++) begin
              expected[i] = '0;
              choices[i].delete();
            end
            unconfirmed_value.delete();
            unconfirmed_prior.delete();
            unconfirmed_index.delete();
            unconfirmed_order.delete();
          end
          hist_req_valid[lane] <= 1'b0;
        end

        // take the accepted request
        if (hist_req_valid[lane] && hist_req_ready[lane]) begin
          int index;
          index = pending_index;
          accepted++;
          if (hist_req[lane].write) begin
            unconfirmed_prior.push_back(expected[index]);
            expected[index] = hist_req[lane].data;
            choices[index].delete();
            unconfirmed_value.push_back(hist_req[lane].data);
            unconfirmed_index.push_back(index);
            unconfirmed_order.push_back(accepted);
            lane_writes[lane]++;
          end else begin
            outstanding_value.push_back(expected[index]);
            outstanding_index.push_back(index);
            outstanding_order.push_back(accepted);
            outstanding_time.push_back(core_cycle);
            if (choices[index].size() != 0) snapshot[accepted] = choices[index];
            lane_reads[lane]++;
          end
        end

        // Hold a read while the port is closed, so it waits from the first
        // ready cycle, and note whether it is taken within a cycle per lane
        if (!hist_port_ready[lane]) begin
          cycles_open = 0;
          taken_since_open = 1'b0;
        end else begin
          if (hist_req_valid[lane] && hist_req_ready[lane] && !taken_since_open) begin
            if (cycles_open < LANES) first_access[lane] = 1'b1;
            taken_since_open = 1'b1;
          end
          cycles_open++;
        end
        if (!hist_port_ready[lane]) begin
          if (!hist_req_valid[lane] && !(was_ready && !hist_port_ready[lane])) begin
            int index;
            index = $urandom_range(0, POOL - 1);
            hist_req_valid[lane] <= 1'b1;
            hist_req[lane] <= '{write: 1'b0, pixel: pool_pixel(index), data: '0};
            pending_index <= index;
          end
        end else if (!hist_req_valid[lane] || hist_req_ready[lane]) begin
          int draw;
          int index;
          bit read;
          int reads_waiting;
          draw = $urandom_range(0, 99);
          index = $urandom_range(0, POOL - 1);
          read = draw < 50;
          if (pending_read) begin
            read = 1'b1;
            index = pending_index;
          end
          reads_waiting = outstanding_index.size();
          if (read && reads_waiting >= 4) read = 1'b0;
          pending_read <= 1'b0;
          if (mode == 0 || (mode == 1 && $urandom_range(0, 99) >= 6) || (mode == 3 && lane != 0)) begin
            hist_req_valid[lane] <= 1'b0;
          end else begin
            hist_req_valid[lane] <= 1'b1;
            hist_req[lane] <= '{write: !read, pixel: pool_pixel(index), data: read ? '0 : random_pixel()};
            pending_index <= index;
            // follow some writes at once by a read of the same pixel
            if (!read && draw < 20) pending_read <= 1'b1;
          end
        end
        was_ready <= hist_port_ready[lane];
      end
    end
  end

  // Check that the read-data queue is never written while it cannot take
  // the entry, and keep the most entries that its write side has counted
  int rdata_most = 0;

  always @(posedge sram_clk) begin
    if (dut.lane_rst_n && dut.entry_valid && !dut.rdata_ready)
      fail($sformatf("read-data queue written while not ready, %0d entries counted", dut.rdata_queue.wr_count));
    if (dut.lane_rst_n && int'(dut.rdata_queue.wr_count) > rdata_most) rdata_most = int'(dut.rdata_queue.wr_count);
  end

  // Check every request that enters the stream: at most one a core cycle
  // from each lane pair, from the lane that the testbench saw accepted, and a hazard mark exactly
  // on a read of the pixel that the request before it wrote
  bit          stream_last_write = 1'b0;
  logic [17:0] stream_last_pixel;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_last_write = 1'b0;
    end else begin
      for (int pair = 0; pair < LANES / 2; pair++)
        if ((hist_req_valid[2*pair] && hist_req_ready[2*pair]) && (hist_req_valid[2*pair+1] && hist_req_ready[2*pair+1]))
          fail($sformatf("lanes %0d and %0d both taken in a core cycle", 2*pair, 2*pair+1));
      if (dut.stream_valid && dut.request_in_ready) begin
        bit expected;
        expected = !dut.stream_request.write && stream_last_write && stream_last_pixel == dut.stream_request.pixel;
        if (dut.stream_hazard !== expected)
          fail($sformatf("lane %0d: hazard mark %b on pixel %0d (write %b), expected %b", dut.stream_lane,
                         dut.stream_hazard, dut.stream_request.pixel, dut.stream_request.write, expected));
        stream_last_write = dut.stream_request.write;
        stream_last_pixel = dut.stream_request.pixel;
      end
    end
  end

  // Check the registered enable copies of the staging register and the read
  // gather against the signals they stand for, in every SRAM cycle
  always @(posedge sram_clk) begin
    if (dut.lane_rst_n && dut.issue.window_copy != {4{dut.issue.window}})
      fail($sformatf("staging window copies %b against window %b", dut.issue.window_copy, dut.issue.window));
    if (dut.rdata_any != {4{dut.rdata_valid != '0}})
      fail($sformatf("gather enable copies %b against read word valid %b", dut.rdata_any, dut.rdata_valid));
  end

  // Allow a turnaround cycle only right after a word of the other direction,
  // since after an idle cycle or a word of the same direction it only costs
  // bus time, which the overlap checks cannot see
  bit last_issue;
  bit last_write;

  always @(posedge sram_clk) begin
    if (dut.controller.turnaround && !(last_issue && last_write != dut.controller.command_write))
      fail($sformatf("turnaround cycle after %s", last_issue ? "a word of the same direction" : "an idle cycle"));
    last_issue = dut.controller.issue;
    last_write = dut.controller.command_write;
  end

  // Count the cycles in which the write shadow holds the marked read at the
  // queue head, and the idle cycles that the controller leaves at a
  // read-write turnaround
  longint shadow_holds;
  longint held_cycles;
  longint turnaround_cycles;
  longint grants [LANES];

  always @(posedge sram_clk) begin
    bit held;
    held = dut.request_valid && dut.request_hazard && !dut.request.write && dut.issue.shadow != 0;
    if (held) shadow_holds++;
    if (measuring && held) held_cycles++;
    if (measuring && dut.controller.turnaround) turnaround_cycles++;
    if (measuring && dut.load) grants[dut.load_lane]++;
  end

  // Measure bus use while requests wait in the SRAM domain, at the queue
  // head, behind it or in the staging register
  longint waiting_cycles;
  longint busy_cycles;
  bit     measuring = 1'b0;
  logic   waiting;

  assign waiting = dut.issue.staged || dut.request_queue.rd_gray != dut.request_queue.wr_gray_sync;

  always @(posedge sram_clk) begin
    if (measuring && waiting) begin
      waiting_cycles++;
      if (!pad_ce_n) busy_cycles++;
    end
  end

  // phases
  task automatic wait_port_ready(input string label);
    longint start;
    start = $time;
    while (hist_port_ready != '0) @(posedge core_clk);
    while (hist_port_ready != '1) @(posedge core_clk);
    $display("tb_sram_wrapper: %s, ports ready after %0.2f us", label, real'($time - start) / 1.0e6);
  endtask

  task automatic run_traffic(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    mode = 0;
    repeat (200) @(posedge core_clk);
  endtask

  // count the requests taken in the first cycle of every opening of the ports
  int first_taken = 0;
  bit ports_were_ready = 1'b0;

  always @(posedge core_clk) begin
    if (hist_port_ready[0] && !ports_were_ready) first_taken = $countones(hist_req_valid & hist_req_ready);
    ports_were_ready = hist_port_ready[0];
  end

  // The first ready cycle takes one request from each lane pair, and every lane that
  // held a request through the reset is taken within a cycle per lane
  task automatic check_first_access(input string label);
    repeat (LANES + 2) @(posedge core_clk);
    if (first_taken != LANES / 2)
      fail($sformatf("%0d requests taken in the first ready cycle after %s, one a lane pair expected", first_taken, label));
    for (int lane = 0; lane < LANES; lane++) begin
      if (!first_access[lane]) fail($sformatf("lane %0d: request not taken within %0d cycles after %s", lane, LANES, label));
      first_access[lane] = 1'b0;
    end
  endtask

  longint checked_before;

  function automatic longint total_checked();
    longint sum;
    sum = 0;
    for (int lane = 0; lane < LANES; lane++) sum += lane_checked[lane];
    return sum;
  endfunction

  initial begin
    real utilization;
    void'($urandom(SEED));
    sram.scramble(SEED);
    $display("tb_sram_wrapper: clear of %0d words, read-data queue of %0d pixels", CLEAR_WORDS, 1 << RDATA_DEPTH_LOG2);

    // power-up clear over a scrambled array
    #(100ns);
    core_reset_request = 1'b0;
    sram_reset_request = 1'b0;
    wait_port_ready("power-up clear");
    if (CLEAR_WORDS == SRAM_WORDS) begin
      longint left;
      left = sram.nonzero_words();
      if (left != 0) fail($sformatf("%0d words not cleared", left));
      else $display("tb_sram_wrapper: every SRAM word is zero after the clear");
    end
    check_first_access("power-up");

    // random traffic with stalls
    mode = 1;
    run_traffic(TRAFFIC);
    drain();
    $display("tb_sram_wrapper: random traffic, %0d reads checked", total_checked());
    report_latency("random traffic");

    // saturate every lane and measure the bus
    mode = 2;
    run_traffic(200);
    measuring = 1'b1;
    waiting_cycles = 0;
    busy_cycles = 0;
    turnaround_cycles = 0;
    latency_count = 0;
    latency_sum = 0;
    run_traffic(TRAFFIC);
    measuring = 1'b0;
    drain();
    utilization = 100.0 * real'(busy_cycles) / real'(waiting_cycles);
    report_latency("saturation");
    $display("tb_sram_wrapper: saturation, bus busy in %0d of %0d waiting cycles (%0.1f %%), %0d turnaround cycles",
             busy_cycles, waiting_cycles, utilization, turnaround_cycles);
    if (waiting_cycles < longint'(TRAFFIC)) fail("saturation left the queues empty");
    if (utilization < 80.0) fail("bus below 80 % busy while requests wait");
    begin
      longint fewest;
      longint most;
      fewest = grants[0];
      most = grants[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (grants[lane] < fewest) fewest = grants[lane];
        if (grants[lane] > most) most = grants[lane];
      end
      $display("tb_sram_wrapper: saturation, grants per lane from %0d to %0d", fewest, most);
      if (most - fewest > 2) fail("round robin left a lane behind");
    end

    // saturate one lane, whose reads then come back to back
    mode = 3;
    run_traffic(200);
    measuring = 1'b1;
    waiting_cycles = 0;
    busy_cycles = 0;
    held_cycles = 0;
    turnaround_cycles = 0;
    run_traffic(TRAFFIC / 2);
    measuring = 1'b0;
    drain();
    utilization = 100.0 * real'(busy_cycles) / real'(waiting_cycles);
    $display("tb_sram_wrapper: lane 0 alone, %0d reads checked in all", total_checked());
    report_latency("lane 0 alone");
    $display("tb_sram_wrapper: lane 0 alone, bus busy in %0d of %0d waiting cycles (%0.1f %%), %0d cycles with a read held, %0d turnaround cycles",
             busy_cycles, waiting_cycles, utilization, held_cycles, turnaround_cycles);
    // Allow a few cycles at the ends of the window, where a hold and the idle
    // bus cycles that it causes can fall on different sides.
    if (waiting_cycles - busy_cycles > held_cycles + turnaround_cycles + 8)
      fail($sformatf("lane 0 alone left the bus idle in %0d waiting cycles, but held a read in only %0d and turned the bus around in %0d",
                     waiting_cycles - busy_cycles, held_cycles, turnaround_cycles));

    // Reset the core in mid-traffic, the moment a read is loaded, with the
    // shortest request that the reset synchronizer turns into a reset
    mode = 2;
    run_traffic(TRAFFIC / 4);
    @(posedge sram_clk iff (dut.load && !dut.load_request.write));
    core_reset_request = 1'b1;
    @(posedge core_clk);
    core_reset_request = 1'b0;
    mode = 1;
    wait_port_ready("core reset");
    check_first_access("core reset");
    checked_before = total_checked();
    run_traffic(TRAFFIC);
    drain();
    $display("tb_sram_wrapper: after the core reset, %0d reads checked", total_checked() - checked_before);

    // Reset the SRAM at saturation, while the request queue is full and a
    // request waits in the stage ahead of it, which must drop it
    mode = 2;
    run_traffic(TRAFFIC / 4);
    do begin
      @(posedge core_clk);
      #1;
    end while (!dut.arbiter.staged || dut.request_in_ready);
    mode = 1;
    for (int lane = 0; lane < LANES; lane++) sram_reset_seen[lane] = 1'b1;
    sram_reset_request = 1'b1;
    repeat (5) @(posedge sram_clk);
    sram_reset_request = 1'b0;
    wait_port_ready("SRAM reset");
    for (int lane = 0; lane < LANES; lane++) sram_reset_seen[lane] = 1'b0;
    check_first_access("SRAM reset");
    checked_before = total_checked();
    run_traffic(TRAFFIC);
    drain();
    $display("tb_sram_wrapper: after the SRAM reset, %0d reads checked", total_checked() - checked_before);

    // report
    $display("tb_sram_wrapper: %0d cycles of reads held by the write shadow, at most %0d read-data entries counted",
             shadow_holds, rdata_most);
    if (shadow_holds == 0) fail("no read met the write shadow");
    errors += sram.errors;
    if (total_checked() == 0) fail("no read was checked");
    $display("tb_sram_wrapper: SRAM model saw %0d reads and %0d writes", sram.reads, sram.writes);
    if (errors == 0) begin
      $display("tb_sram_wrapper: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("tb_sram_wrapper: FAIL, %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
