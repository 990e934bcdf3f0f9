// Interferer count testbench

module tb_interferers;
  import pg_lane_pkg::*;

  localparam int SATURATED = 131071;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        open_valid = 1'b0;
  logic [23:0] open_rotation = '0;
  logic        open_first = 1'b0;
  logic        open_enable = 1'b0;
  logic        close_valid = 1'b0;
  logic        close_lost = 1'b0;
  logic        close_incomplete = 1'b0;
  logic        verdict_valid = 1'b0;
  cause_e      verdict_cause = CAUSE_PASS;
  logic [3:0]  verdict_heads = '0;
  logic        gap_valid = 1'b0;
  logic [23:0] gap_rotation = '0;
  logic [95:0] record;
  logic        record_send;
  logic        rotation_open;

  pg_lane_interferers dut (
    .core_clk,
    .core_rst_n,
    .open_valid,
    .open_rotation,
    .open_first,
    .open_enable,
    .close_valid,
    .close_lost,
    .close_incomplete,
    .verdict_valid,
    .verdict_cause,
    .verdict_heads,
    .gap_valid,
    .gap_rotation,
    .record,
    .record_send,
    .rotation_open
  );

  always #10 core_clk = !core_clk;

  // reference count
  bit          model_open;
  logic [23:0] model_rotation;
  logic [23:0] previous_rotation;
  bit          model_first;
  bit          model_enable;
  bit          model_gap;
  bit          model_overflow;
  int          model_count [4];

  // tallies
  int          errors;
  int          cycles;
  int          closes;
  int          counted_events;
  int          ignored_events;
  int          late_gaps;
  int          reset_edges;
  int          saturated_closes;
  string       phase;
  longint unsigned random_state;

  function automatic int unsigned random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0] % range);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random(100) < percent;
  endfunction

  function automatic string describe(logic [95:0] word);
    return $sformatf("rotation %0d lost %b first %b gap %b overflow %b counts %0d %0d %0d %0d", word[95:72],
                     word[71], word[70], word[69], word[68], word[67:51], word[50:34], word[33:17], word[16:0]);
  endfunction

  function automatic logic [95:0] expected_record();
    return {model_rotation, close_valid && close_lost, model_first, model_gap || (close_valid && close_incomplete),
            model_overflow, 17'(model_count[0]), 17'(model_count[1]), 17'(model_count[2]), 17'(model_count[3])};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("tb_interferers: ERROR in %s at cycle %0d: %s", phase, cycles, message);
  endtask

  // Drive the data fields with noise while their valid is low, so a field
  // taken without its valid shows up. The close flags stay low outside a
  // close because the record shows them in that cycle.
  task automatic quiet_inputs();
    open_valid       = 1'b0;
    open_rotation    = 24'(random(1 << 24));
    open_first       = chance(50);
    open_enable      = chance(50);
    close_valid      = 1'b0;
    close_lost       = 1'b0;
    close_incomplete = 1'b0;
    verdict_valid    = 1'b0;
    verdict_cause    = cause_e'(random(8));
    verdict_heads    = 4'(random(16));
    gap_valid        = 1'b0;
    gap_rotation     = 24'(random(1 << 24));
  endtask

  // Compare the outputs before the edge. The first edge of a reset may be
  // the one that clears, so the outputs are judged from the second on.
  task automatic check_outputs();
    logic [95:0] expected;
    if (!core_rst_n) begin
      if (reset_edges >= 1 && (rotation_open !== 1'b0 || record_send !== 1'b0))
        fail($sformatf("open %b send %b during reset", rotation_open, record_send));
      return;
    end
    if (rotation_open !== model_open)
      fail($sformatf("rotation_open %b, expected %b", rotation_open, model_open));
    if (record_send !== (model_open && model_enable))
      fail($sformatf("record_send %b, expected %b", record_send, model_open && model_enable));
    if (!model_open)
      return;
    expected = expected_record();
    if (record !== expected) begin
      fail($sformatf("record %s", describe(record)));
      if (errors <= 20)
        $display("tb_interferers:          expected %s", describe(expected));
    end
    if (close_valid)
      closes++;
  endtask

  // Apply this cycle's inputs to the reference as the edge takes them.
  task automatic update_model();
    if (!core_rst_n) begin
      model_open     = 1'b0;
      model_gap      = 1'b0;
      model_overflow = 1'b0;
      model_count    = '{0, 0, 0, 0};
      reset_edges++;
      return;
    end
    reset_edges = 0;

    // count a verdict
    if (verdict_valid && model_open && !close_valid) begin
      if (verdict_cause == CAUSE_NEIGHBOR || verdict_cause == CAUSE_OTHER) begin
        for (int g = 0; g < 4; g++)
          if (verdict_heads[g] && model_count[g] < SATURATED)
            model_count[g]++;
        counted_events++;
      end else if (verdict_cause == CAUSE_OVERFLOW) begin
        model_overflow = 1'b1;
      end
    end else if (verdict_valid) begin
      ignored_events++;
    end

    // take a gap of the open rotation only
    if (gap_valid && model_open && !close_valid) begin
      if (gap_rotation == model_rotation)
        model_gap = 1'b1;
      else
        late_gaps++;
    end

    // close, then open
    if (close_valid && model_open) begin
      model_open        = 1'b0;
      previous_rotation = model_rotation;
      if (model_count[0] == SATURATED || model_count[1] == SATURATED || model_count[2] == SATURATED
          || model_count[3] == SATURATED)
        saturated_closes++;
    end
    if (open_valid) begin
      model_open     = 1'b1;
      model_rotation = open_rotation;
      model_first    = open_first;
      model_enable   = open_enable;
      model_gap      = 1'b0;
      model_overflow = 1'b0;
      model_count    = '{0, 0, 0, 0};
    end
  endtask

  // Run one cycle with the inputs set by the caller.
  task automatic tick();
    #1;
    check_outputs();
    @(posedge core_clk);
    update_model();
    cycles++;
    @(negedge core_clk);
    quiet_inputs();
  endtask

  // pick the next rotation number, now and then a jump
  function automatic logic [23:0] next_rotation();
    if (chance(10))
      return 24'(random(1 << 24));
    return model_rotation + 24'd1;
  endfunction

  task automatic random_verdict();
    int unsigned pick;
    verdict_valid = 1'b1;
    pick = random(100);
    if (pick < 40)
      verdict_cause = CAUSE_NEIGHBOR;
    else if (pick < 80)
      verdict_cause = CAUSE_OTHER;
    else if (pick < 88)
      verdict_cause = CAUSE_OVERFLOW;
    else
      verdict_cause = cause_e'(pick % 2 ? random(2) : 5 + random(3));
    verdict_heads = 4'(random(16));
  endtask

  task automatic random_gap();
    int unsigned pick;
    gap_valid = 1'b1;
    pick = random(100);
    if (pick < 30)
      gap_rotation = model_rotation;
    else if (pick < 80)
      gap_rotation = previous_rotation;
    else
      gap_rotation = 24'(random(1 << 24));
  endtask

  // One cycle of traffic. A close or an open cycle carries no verdict and
  // no gap, because the lane never sends one there.
  task automatic traffic_cycle(int unsigned event_percent, int unsigned gap_percent, int unsigned close_percent);
    if (model_open && chance(close_percent)) begin
      close_valid      = 1'b1;
      close_lost       = chance(25);
      close_incomplete = chance(30);
      if (!close_lost || chance(10)) begin
        open_valid    = 1'b1;
        open_rotation = next_rotation();
        open_first    = close_lost;
        open_enable   = chance(80);
      end
    end else if (!model_open && chance(close_percent * 2 + 5)) begin
      open_valid    = 1'b1;
      open_rotation = next_rotation();
      open_first    = chance(70);
      open_enable   = chance(80);
      close_valid   = chance(20);
      close_lost    = close_valid && chance(50);
    end else begin
      if (chance(event_percent))
        random_verdict();
      if (chance(gap_percent))
        random_gap();
      if (!model_open && chance(10)) begin
        close_valid = 1'b1;
        close_lost  = chance(50);
      end
    end
    tick();
  endtask

  task automatic start_phase(string name);
    phase = name;
    $display("tb_interferers: phase %s from cycle %0d, %0d closes so far", name, cycles, closes);
  endtask

  task automatic open_rotation_now(logic [23:0] rotation, bit first, bit enable);
    open_valid    = 1'b1;
    open_rotation = rotation;
    open_first    = first;
    open_enable   = enable;
    tick();
  endtask

  // close and reopen, the two edges of a ROTATION entry
  task automatic close_and_open(bit incomplete, logic [23:0] rotation);
    close_valid      = 1'b1;
    close_incomplete = incomplete;
    open_valid       = 1'b1;
    open_rotation    = rotation;
    open_enable      = 1'b1;
    tick();
  endtask

  // Send a verdict in a close and open cycle, then read which rotation took
  // it. The lane never does this, so the outcome is reported, and only a
  // verdict counted twice fails.
  task automatic close_cycle_verdict(int trial);
    logic [95:0] without;
    logic [95:0] with_verdict;
    bit          old_took;
    close_valid      = 1'b1;
    close_incomplete = 1'b0;
    open_valid       = 1'b1;
    open_rotation    = model_rotation + 24'd1;
    open_enable      = 1'b1;
    verdict_valid    = 1'b1;
    verdict_cause    = CAUSE_OTHER;
    verdict_heads    = 4'b1111;
    #1;
    without = expected_record();
    with_verdict = without;
    with_verdict[67:51] = without[67:51] + 17'd1;
    with_verdict[50:34] = without[50:34] + 17'd1;
    with_verdict[33:17] = without[33:17] + 17'd1;
    with_verdict[16:0]  = without[16:0] + 17'd1;
    old_took = record === with_verdict;
    if (!old_took && record !== without)
      fail($sformatf("close cycle record %s", describe(record)));
    closes++;
    @(posedge core_clk);
    verdict_valid = 1'b0;
    update_model();
    cycles++;
    @(negedge core_clk);
    quiet_inputs();
    #1;
    if (old_took) begin
      if (record[67:0] !== 68'd0)
        fail($sformatf("a verdict in a close cycle was counted in both rotations: %s", describe(record)));
      if (trial == 0)
        $display("tb_interferers: a verdict in a close cycle goes to the closed rotation");
    end else if (record[67:51] == 17'd1 && record[50:34] == 17'd1 && record[33:17] == 17'd1
                 && record[16:0] == 17'd1) begin
      model_count = '{1, 1, 1, 1};
      if (trial == 0)
        $display("tb_interferers: a verdict in a close cycle goes to the opened rotation");
    end else if (record[67:0] === 68'd0) begin
      if (trial == 0)
        $display("tb_interferers: a verdict in a close cycle is not counted");
    end else begin
      fail($sformatf("after a verdict in a close cycle the new rotation reads %s", describe(record)));
    end
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    quiet_inputs();
    model_rotation    = '0;
    previous_rotation = '0;

    // hold reset for a few edges
    phase = "reset";
    repeat (4) tick();
    core_rst_n = 1'b1;

    // events in every cycle
    start_phase("every_cycle");
    repeat (20000) traffic_cycle(100, 100, 3);

    // bursts of events between idle stretches
    start_phase("bursts");
    repeat (300) begin
      int length;
      length = 1 + random(40);
      repeat (length) traffic_cycle(100, 30, 4);
      length = random(30);
      repeat (length) traffic_cycle(0, 0, 4);
    end

    // short rotations, so most events sit next to a close
    start_phase("short_rotations");
    repeat (20000) traffic_cycle(100, 40, 45);

    // close behind close: ROTATION then LOST, and empty rotations
    start_phase("back_to_back");
    repeat (200) begin
      if (!model_open)
        open_rotation_now(next_rotation(), 1'b1, 1'b1);
      random_verdict();
      tick();
      close_and_open(chance(50), next_rotation());
      if (chance(50)) begin
        random_verdict();
        tick();
      end
      close_valid = 1'b1;
      close_lost  = 1'b1;
      tick();
      random_verdict();
      random_gap();
      tick();
    end

    // IC-16: gap pulses of the closed rotation reach the counts after the
    // next one opened and must not mark it
    start_phase("late_gaps");
    repeat (300) begin
      logic [23:0] closed;
      if (!model_open)
        open_rotation_now(next_rotation(), 1'b0, 1'b1);
      repeat (1 + random(5)) begin
        random_verdict();
        tick();
      end
      closed = model_rotation;
      close_and_open(chance(50), closed + 24'd1);
      repeat (1 + random(4)) begin
        gap_valid    = 1'b1;
        gap_rotation = closed;
        if (chance(60))
          random_verdict();
        tick();
      end
      if (model_gap)
        fail("a gap of the closed rotation marked the open one");
      if (chance(30)) begin
        gap_valid    = 1'b1;
        gap_rotation = model_rotation;
        tick();
      end
      if (chance(30)) begin
        close_valid = 1'b1;
        close_lost  = 1'b1;
        tick();
        gap_valid    = 1'b1;
        gap_rotation = closed + 24'd1;
        tick();
      end
    end

    // saturation, 131,100 events on one head's count with others mixed in
    start_phase("saturation");
    for (int g = 0; g < 4; g++) begin
      open_rotation_now(next_rotation(), 1'b0, 1'b1);
      repeat (131100) begin
        verdict_valid = 1'b1;
        verdict_cause = chance(50) ? CAUSE_NEIGHBOR : CAUSE_OTHER;
        verdict_heads = 4'(1 << g) | (chance(20) ? 4'(random(16)) : 4'd0);
        tick();
      end
      #1;
      if (model_count[g] != SATURATED || record[67 - 17 * g -: 17] != 17'(SATURATED))
        fail($sformatf("head %0d count reads %0d after 131,100 events", g, record[67 - 17 * g -: 17]));
      $display("tb_interferers: head %0d count at %0d after 131,100 events", g, record[67 - 17 * g -: 17]);
      close_and_open(1'b0, next_rotation());
    end

    // core resets in mid-traffic, then an event in the first cycle after
    start_phase("resets");
    for (int trial = 0; trial < 200; trial++) begin
      int length;
      int unsigned pick;
      length = 1 + random(200);
      repeat (length) traffic_cycle(80, 20, 5);
      core_rst_n = 1'b0;
      pick = trial == 0 ? 3 : random(4);
      length = pick == 0 ? 1 : pick == 1 ? 2 : pick == 2 ? 7 : 128;
      repeat (length) begin
        random_verdict();
        random_gap();
        open_valid    = chance(30);
        open_rotation = 24'(random(1 << 24));
        open_enable   = 1'b1;
        close_valid   = chance(30);
        tick();
      end
      core_rst_n = 1'b1;
      pick = random(3);
      if (pick == 0) begin
        open_rotation_now(next_rotation(), 1'b1, chance(80));
        random_verdict();
        tick();
      end else if (pick == 1) begin
        random_verdict();
        random_gap();
        tick();
        open_rotation_now(next_rotation(), 1'b1, 1'b1);
      end else begin
        close_valid = 1'b1;
        close_lost  = chance(50);
        tick();
      end
    end

    // stated check: a verdict in the close cycle
    start_phase("close_cycle");
    for (int trial = 0; trial < 20; trial++) begin
      if (!model_open)
        open_rotation_now(next_rotation(), 1'b0, 1'b1);
      repeat (1 + random(3)) begin
        random_verdict();
        tick();
      end
      close_cycle_verdict(trial);
      tick();
    end

    // finish with a close of whatever is open
    start_phase("end");
    if (model_open) begin
      close_valid = 1'b1;
      tick();
    end
    repeat (2) tick();

    $display("tb_interferers: %0d cycles, %0d closes checked, %0d events counted, %0d ignored, %0d late gaps",
             cycles, closes, counted_events, ignored_events, late_gaps);
    $display("tb_interferers: %0d closes with a saturated count", saturated_closes);
    if (closes < 1000 || saturated_closes < 4)
      fail("the run reached too few closes or saturated counts");
    if (errors)
      $display("tb_interferers: FAIL with %0d errors", errors);
    else
      $display("tb_interferers: PASS");
    $finish;
  end

endmodule
