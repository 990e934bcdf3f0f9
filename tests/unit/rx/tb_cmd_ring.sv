// Command ring testbench

module tb_cmd_ring;

  localparam int SLOTS = 4;
  localparam int COMMIT_SEEN_CYCLES = 4;

  int      plant;
  int      seed;
  realtime rx_half = 3999.6;
  realtime core_half = 10000.0;

  // clocks and resets
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_arst_n = 1'b0;
  logic core_arst_n = 1'b0;
  logic rx_rst_n;
  logic core_rst_n;

  initial forever #(rx_half) rx_clk = ~rx_clk;
  initial forever #(core_half) core_clk = ~core_clk;

  pg_reset_sync rx_reset (.clk(rx_clk), .arst_n(rx_arst_n), .rst_n(rx_rst_n));
  pg_reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  // unit under test
  logic        ring_wr_en = 1'b0;
  logic [10:0] ring_wr_addr = '0;
  logic [31:0] ring_wr_data = '0;
  logic        ring_write_free;
  logic [1:0]  ring_write_slot;
  logic        ring_commit = 1'b0;
  logic        available;
  logic        take = 1'b0;
  logic        done = 1'b0;
  logic [1:0]  read_slot;
  logic        rd_en = 1'b0;
  logic [10:0] rd_addr = '0;
  logic [31:0] rd_data;

  pg_cmd_ring dut (
    .rx_clk, .rx_rst_n, .ring_wr_en, .ring_wr_addr, .ring_wr_data, .ring_write_free,
    .ring_write_slot, .ring_commit,
    .core_clk, .core_rst_n, .available, .take, .done, .read_slot, .rd_en, .rd_addr, .rd_data
  );

  // bookkeeping
  int errors = 0;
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
    if (failed_count[index] <= 5) $display("tb_cmd_ring: ERROR at %0t: %s: %s", $realtime, check, message);
  endtask

  task automatic finish();
    foreach (failed_check[i]) $display("tb_cmd_ring: check %s failed %0d times", failed_check[i], failed_count[i]);
    if (errors == 0) $display("tb_cmd_ring: PASS");
    else $display("tb_cmd_ring: FAIL with %0d errors", errors);
    $finish;
  endtask

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 ^ b;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // Word 0 carries the tag and the length, so a slot read names its frame.
  function automatic logic [31:0] slot_word(input int tag, input int words, input int index);
    if (index == 0) return {12'(tag), 9'd0, 11'(words)};
    return mix(32'(tag), 32'(index));
  endfunction

  // ring model
  typedef struct {
    int      tag;
    int      slot;
    int      words;
    realtime time_committed;
  } entry_t;

  entry_t  committed [$];
  bit      holding = 1'b0;
  entry_t  held;
  int      phantom = 0;
  int      resets = 0;
  realtime rx_reset_end = 0;
  realtime core_reset_end = 0;
  realtime settle_time = 0;
  bit      rx_in_reset = 1'b1;
  bit      core_in_reset = 1'b1;
  int      last_commit_slot = -1;
  int      commits = 0;
  int      takes = 0;
  int      dones = 0;
  int      lost_to_resets = 0;
  int      abandoned = 0;
  int      words_checked = 0;
  bit      held_through_rx_reset = 1'b0;
  bit      in_hold = 1'b0;
  int      core_resets = 0;

  function automatic int occupancy();
    return committed.size() + (holding ? 1 : 0) + phantom;
  endfunction

  function automatic bit slot_in_use(input int slot);
    if (holding && held.slot == slot) return 1'b1;
    foreach (committed[i]) if (committed[i].slot == slot) return 1'b1;
    return 1'b0;
  endfunction

  // Apply a reset of either side to the model at its assertion.
  task automatic assert_reset(input bit rx, input bit core);
    resets++;
    lost_to_resets += committed.size();
    committed.delete();
    last_commit_slot = -1;
    if (core) begin
      core_resets++;
      holding = 1'b0;
      held_through_rx_reset = 1'b0;
    end
    if (rx && !core && holding) held_through_rx_reset = 1'b1;
    if (rx) begin
      rx_in_reset = 1'b1;
      rx_arst_n = 1'b0;
    end
    if (core) begin
      core_in_reset = 1'b1;
      core_arst_n = 1'b0;
    end
  endtask

  task automatic release_reset(input bit rx, input bit core);
    if (rx) rx_arst_n = 1'b1;
    if (core) core_arst_n = 1'b1;
    fork
      begin
        if (rx) begin
          @(posedge rx_rst_n);
          rx_in_reset  = 1'b0;
          rx_reset_end = $realtime;
        end
      end
      begin
        if (core) begin
          @(posedge core_rst_n);
          core_in_reset  = 1'b0;
          core_reset_end = $realtime;
        end
      end
    join
    settle_time = $realtime;
  endtask

  // Check both ports against the model in the middle of each cycle.
  always @(negedge rx_clk) begin
    bit in_reset;
    in_reset = rx_in_reset || core_in_reset || !rx_rst_n || !core_rst_n;
    if (plant == 4 && $realtime < core_reset_end + 40 * 2 * core_half && core_reset_end > 0) in_reset = 1'b1;
    if (in_reset && ring_write_free) error("not-ready-in-reset", "ring_write_free high during a reset");
    if (ring_write_free && occupancy() >= SLOTS)
      error("window", $sformatf("ring_write_free high with %0d slots in use", occupancy()));
    if (!in_reset && !ring_write_free && occupancy() < SLOTS && $realtime > settle_time + 400000.0) begin
      error(held_through_rx_reset ? "window-after-rx-reset" : "free-slot-seen",
            $sformatf("no free slot shown 400 ns after only %0d were in use", occupancy()));
      settle_time = $realtime;
    end
  end

  always @(negedge core_clk) begin
    bit      in_reset;
    realtime bound;
    in_reset = rx_in_reset || core_in_reset || !rx_rst_n || !core_rst_n;
    bound    = (plant == 3 ? 1 : COMMIT_SEEN_CYCLES) * 2 * core_half;
    if (plant == 4 && $realtime < core_reset_end + 40 * 2 * core_half && core_reset_end > 0) in_reset = 1'b1;
    if (in_reset && available) error("not-ready-in-reset", "available high during a reset");
    if (available && committed.size() == 0) error("available", "available high with no committed slot");
    if (!in_reset && !available && committed.size() > 0 &&
        $realtime > committed[0].time_committed + bound + core_half)
      error("commit-latency", $sformatf("slot of frame %0d committed at %0t not seen after %0d core cycles",
                                        committed[0].tag, committed[0].time_committed,
                                        plant == 3 ? 1 : COMMIT_SEEN_CYCLES));
  end

  // writer, as the receive path would write a frame
  bit writer_on = 1'b0;
  int next_tag = 1;
  int write_gap_max = 20;
  bit write_into_held = 1'b0;

  task automatic write_frame();
    int tag;
    int words;
    int slot;
    int resets_at_start;
    bit abandon;
    do @(negedge rx_clk); while (!(writer_on && ring_write_free && rx_rst_n));
    tag             = next_tag++;
    words           = $urandom_range(3) == 0 ? $urandom_range(376, 8) : $urandom_range(24, 8);
    abandon         = $urandom_range(15) == 0;
    slot            = ring_write_slot;
    resets_at_start = resets;
    if (slot_in_use(slot))
      error("write-slot", $sformatf("free slot %0d still holds a command", slot));
    if (last_commit_slot >= 0 && slot != (last_commit_slot + 1) % SLOTS)
      error("write-slot", $sformatf("slot %0d offered after a commit to slot %0d", slot, last_commit_slot));
    for (int i = 0; i < words; i++) begin
      ring_wr_en   <= 1'b1;
      ring_wr_addr <= 11'(512 * slot + i);
      ring_wr_data <= slot_word(tag, words, i);
      @(negedge rx_clk);
      if ($urandom_range(7) == 0) begin
        ring_wr_en <= 1'b0;
        @(negedge rx_clk);
      end
    end
    ring_wr_en <= 1'b0;
    if (resets != resets_at_start || abandon) begin
      abandoned++;
      return;
    end
    ring_commit <= 1'b1;
    @(negedge rx_clk);
    ring_commit <= 1'b0;
    if (resets == resets_at_start && rx_rst_n) begin
      entry_t e;
      e.tag            = tag;
      e.slot           = slot;
      e.words          = words;
      e.time_committed = $realtime - rx_half;
      committed.push_back(e);
      last_commit_slot = slot;
      commits++;
    end
    repeat ($urandom_range(write_gap_max)) @(negedge rx_clk);
  endtask

  initial forever write_frame();

  // reader, as the decoder would read a command
  bit reader_on = 1'b0;
  bit hold_on = 1'b0;
  int hold_max = 40;
  int last_tag_taken = 0;

  // Read one word and check it against the frame that wrote the slot.
  task automatic read_word(input entry_t e, input int index, input int core_resets_at_take, output bit lost);
    logic [31:0] want;
    lost = 1'b0;
    rd_en   <= 1'b1;
    rd_addr <= 11'(512 * e.slot + index);
    @(negedge core_clk);
    rd_en <= 1'b0;
    if (!core_rst_n || core_resets != core_resets_at_take) begin
      lost = 1'b1;
      return;
    end
    want = slot_word(e.tag, e.words, index);
    if (plant == 1 && e.tag == 10 && index == 5) want = want ^ 32'h0001_0000;
    words_checked++;
    if (rd_data !== want)
      error("slot-contents", $sformatf("frame %0d slot %0d word %0d read %08x, expected %08x", e.tag,
                                       e.slot, index, rd_data, want));
  endtask

  task automatic read_command();
    entry_t e;
    int     resets_at_take;
    int     core_resets_at_take;
    bit     lost;
    do @(negedge core_clk); while (!(reader_on && available && core_rst_n));
    take <= 1'b1;
    resets_at_take      = resets;
    core_resets_at_take = core_resets;
    @(negedge core_clk);
    take <= 1'b0;
    if (resets != resets_at_take || !core_rst_n) return;
    if (committed.size() == 0) begin
      error("available", "take with no committed slot in the model");
      return;
    end
    if (plant == 6 && takes == 20 && committed.size() > 1) begin
      e = committed[1];
      committed.delete(1);
    end else begin
      e = committed.pop_front();
    end
    takes++;
    held    = e;
    holding = 1'b1;
    if (e.tag <= last_tag_taken) error("order", $sformatf("frame %0d taken after frame %0d", e.tag, last_tag_taken));
    last_tag_taken = e.tag;
    @(negedge core_clk);
    if (read_slot != 2'(e.slot))
      error("order", $sformatf("read_slot %0d after the take, frame %0d is in slot %0d", read_slot, e.tag, e.slot));

    // read every word once, in order, with gaps
    for (int i = 0; i < e.words; i++) begin
      read_word(e, i, core_resets_at_take, lost);
      if (lost) return;
      if ($urandom_range(5) == 0) @(negedge core_clk);
    end

    // hold the slot, read again, and free it
    repeat ($urandom_range(hold_max)) @(negedge core_clk);
    while (hold_on) begin
      in_hold = 1'b1;
      @(negedge core_clk);
      if (!holding) begin
        in_hold = 1'b0;
        return;
      end
    end
    in_hold = 1'b0;
    for (int i = 0; i < 4; i++) begin
      read_word(e, $urandom_range(e.words - 1), core_resets_at_take, lost);
      if (lost) return;
    end
    if (!holding) return;
    done <= 1'b1;
    @(negedge core_clk);
    done <= 1'b0;
    if (core_rst_n) begin
      holding = 1'b0;
      held_through_rx_reset = 1'b0;
      dones++;
      settle_time = $realtime;
    end
  endtask

  initial forever read_command();

  // Check the held slot word by word after an rx reset and new writes.
  task automatic check_held_slot(input string where);
    bit lost;
    if (!holding) begin
      error("held-slot", $sformatf("%s: no slot held", where));
      return;
    end
    for (int i = 0; i < held.words; i++) begin
      logic [31:0] want = slot_word(held.tag, held.words, i);
      rd_en   <= 1'b1;
      rd_addr <= 11'(512 * held.slot + i);
      @(negedge core_clk);
      rd_en <= 1'b0;
      if (rd_data !== want)
        error("held-slot", $sformatf("%s: frame %0d slot %0d word %0d read %08x, expected %08x", where,
                                     held.tag, held.slot, i, rd_data, want));
    end
  endtask

  task automatic run_frames(input int count);
    int target = commits + count;
    while (commits < target) @(negedge rx_clk);
  endtask

  // Wait for frames, but no longer than the given time.
  task automatic run_frames_within(input int count, input realtime limit);
    int      target = commits + count;
    realtime deadline = $realtime + limit;
    while (commits < target && $realtime < deadline) @(negedge rx_clk);
    if (commits < target)
      error("window-after-rx-reset", $sformatf("%0d of %0d frames committed in %0.0f ns with one slot held", commits + count - target,
                                count, limit / 1000.0));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic report(input string phase);
    $display("tb_cmd_ring: %-40s %0d committed, %0d taken, %0d freed, %0d lost to resets, %0d abandoned, %0d errors",
             phase, commits, takes, dones, lost_to_resets, abandoned, errors);
  endtask

  initial begin
    realtime width;
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("rx_half=%f", rx_half)) ;

    // plant 7 reads the slot number from the ring counts, as before the fix
    if (plant == 7) force dut.read_slot = dut.ring_read_slot;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("tb_cmd_ring: seed %0d, plant %0d, rx half period %0.4f ns, core half period %0.1f ns",
             seed, plant, rx_half / 1000.0, core_half / 1000.0);

    #(200000);
    release_reset(1'b1, 1'b1);
    writer_on = 1'b1;
    reader_on = 1'b1;

    // traffic
    run_frames(150);
    report("traffic");
    if (plant == 2) phantom = 1;

    // four slots are the window
    reader_on = 1'b0;
    wait (committed.size() == SLOTS && !holding);
    wait_core(100);
    if (ring_write_free) error("window", "ring_write_free high with every slot committed");
    if (!available) error("commit-latency", "available low with four slots committed");
    reader_on = 1'b1;
    hold_on   = 1'b1;
    wait (holding);
    wait_core(100);
    if (ring_write_free) error("window", "ring_write_free high with three slots committed and one held");
    hold_on = 1'b0;
    wait (!holding);
    run_frames(20);
    report("window");

    // rx reset with a slot held and two committed behind it
    for (int round = 0; round < 3; round++) begin
      reader_on = 1'b0;
      hold_on   = 1'b1;
      wait (committed.size() >= 1);
      reader_on = 1'b1;
      wait (in_hold);
      reader_on = 1'b0;
      wait (committed.size() >= 2 || occupancy() == SLOTS);
      @(negedge rx_clk);
      #($urandom_range(7000));
      assert_reset(1'b1, 1'b0);
      width = 1000.0 * $urandom_range(600, 40);
      #(width);
      release_reset(1'b1, 1'b0);
      write_into_held = (plant == 5);
      run_frames_within(3, 20.0e6);
      if (write_into_held) begin
        @(negedge rx_clk);
        ring_wr_en   <= 1'b1;
        ring_wr_addr <= 11'(512 * held.slot + 1);
        ring_wr_data <= 32'hDEAD_BEEF;
        @(negedge rx_clk);
        ring_wr_en <= 1'b0;
        write_into_held = 1'b0;
      end
      wait_core(20);
      if (ring_write_free) error("window", "ring_write_free high with three new slots committed and one held");
      check_held_slot($sformatf("rx reset %0d", round));
      hold_on   = 1'b0;
      reader_on = 1'b1;
      run_frames(20);
      report($sformatf("rx reset %0d of %0.0f ns", round, width / 1000.0));
    end

    // take in the core cycle at whose end an rx reset asserts
    for (int round = 0, other = 0; round < 8 && other < 3; round++) begin
      entry_t e;
      reader_on = 1'b0;
      wait (!holding);
      do @(negedge core_clk); while (!(available && committed.size() > 0 && core_rst_n && rx_rst_n));
      take <= 1'b1;
      @(posedge core_clk);
      #(1000);
      e = committed.pop_front();
      takes++;
      held    = e;
      holding = 1'b1;
      last_tag_taken = e.tag;
      if (e.slot != SLOTS - 1) other++;
      assert_reset(1'b1, 1'b0);
      @(negedge core_clk);
      take <= 1'b0;
      @(negedge core_clk);
      if (read_slot != 2'(e.slot))
        error("take-at-rx-reset", $sformatf("read_slot %0d after a take at an rx reset, frame %0d is in slot %0d",
                                            read_slot, e.tag, e.slot));
      for (int i = 0; i < e.words; i++) begin
        logic [31:0] want;
        want     = slot_word(e.tag, e.words, i);
        rd_en   <= 1'b1;
        rd_addr <= 11'(512 * int'(read_slot) + i);
        @(negedge core_clk);
        rd_en <= 1'b0;
        words_checked++;
        if (rd_data !== want)
          error("take-at-rx-reset", $sformatf("frame %0d word %0d read %08x, expected %08x, after a take at an rx reset",
                                              e.tag, i, rd_data, want));
      end
      done <= 1'b1;
      @(negedge core_clk);
      done <= 1'b0;
      holding = 1'b0;
      held_through_rx_reset = 1'b0;
      dones++;
      release_reset(1'b1, 1'b0);
      reader_on = 1'b1;
      run_frames(9 + round);
      report($sformatf("take at rx reset %0d, slot %0d", round, e.slot));
    end

    // core reset in mid-traffic, with a commit offered during it
    for (int round = 0; round < 3; round++) begin
      run_frames($urandom_range(5, 1));
      #($urandom_range(20000));
      assert_reset(1'b0, 1'b1);
      width = 1000.0 * $urandom_range(2560, 100);
      fork
        #(width);
        begin
          writer_on = 1'b0;
          repeat (10) @(negedge rx_clk);
          ring_wr_en   <= 1'b1;
          ring_wr_addr <= 11'(512 * ring_write_slot);
          ring_wr_data <= 32'h5555_5555;
          @(negedge rx_clk);
          ring_wr_en  <= 1'b0;
          ring_commit <= 1'b1;
          @(negedge rx_clk);
          ring_commit <= 1'b0;
          writer_on = 1'b1;
        end
      join
      release_reset(1'b0, 1'b1);
      run_frames(20);
      report($sformatf("core reset %0d of %0.0f ns", round, width / 1000.0));
    end

    // both resets, overlapping
    for (int round = 0; round < 3; round++) begin
      run_frames($urandom_range(5, 1));
      #($urandom_range(20000));
      assert_reset(1'b1, 1'b0);
      #(1000.0 * $urandom_range(300, 10));
      assert_reset(1'b0, 1'b1);
      #(1000.0 * $urandom_range(300, 10));
      if (round == 1) begin
        release_reset(1'b1, 1'b0);
        #(1000.0 * $urandom_range(300, 10));
        release_reset(1'b0, 1'b1);
      end else begin
        release_reset(1'b0, 1'b1);
        #(1000.0 * $urandom_range(300, 10));
        release_reset(1'b1, 1'b0);
      end
      run_frames(20);
      report($sformatf("rx and core resets, round %0d", round));
    end

    // a take while available is low reaches no count
    writer_on = 1'b0;
    wait (committed.size() == 0 && !holding);
    reader_on = 1'b0;
    wait_core(10);
    if (available) error("available", "available high with nothing committed");
    take <= 1'b1;
    @(negedge core_clk);
    take <= 1'b0;
    writer_on = 1'b1;
    reader_on = 1'b1;
    run_frames(20);
    report("take with nothing available");

    // slow reader, frames waiting in every slot
    hold_max = 400;
    run_frames(40);
    hold_max = 40;
    run_frames(40);
    report("slow reader");

    writer_on = 1'b0;
    wait (committed.size() == 0 && !holding);
    wait_core(20);
    $display("tb_cmd_ring: %0d slot words checked, %0d frames taken of %0d committed", words_checked,
             takes, commits);
    if (takes + lost_to_resets != commits)
      error("order", $sformatf("%0d taken and %0d lost to resets of %0d committed", takes, lost_to_resets, commits));
    finish();
  end

  // Stop a run that hangs.
  initial begin
    #(10.0e9);
    error("time-out", "the run did not finish in 10 ms");
    finish();
  end

endmodule
