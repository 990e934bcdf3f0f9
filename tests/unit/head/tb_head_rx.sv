// Head receiver testbench

`timescale 1ps / 1ps

module tb_head_rx
  import pg_pkg::*;
;

  localparam int HALF_PERIOD = 6667;

  // room at the first SHOT after a lost ROTATION word
  localparam int ROOMS [5] = '{22, 21, 5, 1, 0};

  // bins per rotation and first rotation, from +bins= and +rotation=
  int     rotation_bins;
  longint first_rotation;

  // link cycle actions
  localparam int ACT_NONE        = 0;
  localparam int ACT_LOST        = 1;
  localparam int ACT_RESET       = 2;
  localparam int ACT_LIMIT_LOW   = 3;
  localparam int ACT_LIMIT_HIGH  = 4;
  localparam int ACT_SKEW_UP     = 5;
  localparam int ACT_SKEW_DOWN   = 6;
  localparam int ACT_WINDOW_TWO  = 7;
  localparam int ACT_WINDOW_ONE  = 8;
  localparam int ACT_WINDOW_NONE = 9;

  typedef struct {
    logic [1:0] frame;
    logic [1:0] data0;
    logic [1:0] data1;
    int         action;
    int         free;
  } link_cycle_t;

  typedef struct {
    logic [95:0] word;
    logic        rejoin;
    logic        repaired;
  } expect_t;

  logic             clk;
  logic             rst_n;
  logic [3:0]       data0;
  logic [3:0]       data1;
  logic [3:0]       frame;
  logic [10:0]      bin_count;
  logic [4:0]       loss_limit;
  logic [1:0]       loss_state;
  logic             bridge_ready;
  logic             word_valid;
  logic [95:0]      word;
  logic             word_rejoin;
  logic             word_repaired;
  logic [FIFO_FREE_WIDTH-1:0] fifo_free = '1;
  logic             alive_toggle;
  logic             error_window_over;
  logic [1:0]       counter_request = '0;
  logic [2:0]       counter_select = '0;
  logic [1:0]       counter_answer;
  logic [31:0]      counter_value;
  logic [2:0]       counter_served;
  logic [4:0][1:0]  error_steps;

  pg_head_rx dut (.*);

  // hold the clock low while clock_stopped is set
  bit clock_stopped = 1'b0;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = clock_stopped ? 1'b0 : ~clk;
  end

  link_cycle_t link [$];
  expect_t     expected [$];
  int          tally [6];
  int          errors;
  int          forwarded;
  int          window_rises;
  bit          window_at_rejoin;
  bit          finished;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("tb_head_rx: FAIL at %0t ps: %s", $time, message);
  endtask

  // word builders
  function automatic logic [95:0] seal(input logic [95:0] w);
    w[7:0] = crc8_word(w);
    return w;
  endfunction

  function automatic logic [95:0] rotation_word(input longint r);
    logic [95:0] w = '0;
    w[95:92] = TYPE_ROTATION;
    w[91:68] = r[23:0];
    return seal(w);
  endfunction

  function automatic logic [31:0] shot_number(input longint r, input int b);
    longint n = r * rotation_bins + b;
    return n[31:0];
  endfunction

  function automatic logic [95:0] shot_word(input longint r, input int c, input int b, input int count);
    logic [95:0] w = '0;
    w[95:92] = TYPE_SHOT;
    w[91:87] = 5'(c);
    w[86:76] = 11'(b);
    w[75:44] = shot_number(r, b);
    w[43:41] = 3'(count);
    return seal(w);
  endfunction

  function automatic logic [95:0] return_word(input int c, input int b, input int index);
    logic [95:0] w = '0;
    w[95:92] = TYPE_RETURN;
    w[91:87] = 5'(c);
    w[86:76] = 11'(b);
    w[75:74] = 2'(index);
    w[73:26] = {$urandom, $urandom_range(65535)};
    return seal(w);
  endfunction

  // Serialize a word, bit 95 first. A room of 0 or more is set on
  // fifo_free halfway through the word, after the previous word's decision
  // and well before this word's own.
  task automatic send(input logic [95:0] w, input int gap, input int action = ACT_NONE,
                      input int free = -1);
    link_cycle_t cycle;
    for (int k = 0; k < 24; k++) begin
      cycle.frame  = (k == 0) ? 2'b11 : 2'b00;
      cycle.data0  = {w[93 - 4*k], w[95 - 4*k]};
      cycle.data1  = {w[92 - 4*k], w[94 - 4*k]};
      cycle.action = ACT_NONE;
      cycle.free   = (k == 12) ? free : -1;
      link.push_back(cycle);
    end
    for (int k = 0; k < gap; k++) begin
      cycle.frame  = 2'b00;
      cycle.data0  = 2'($urandom);
      cycle.data1  = 2'($urandom);
      cycle.action = (k == gap / 2) ? action : ACT_NONE;
      cycle.free   = -1;
      link.push_back(cycle);
    end
  endtask

  task automatic send_lone_frame();
    link_cycle_t cycle;
    cycle.frame  = $urandom_range(1) ? 2'b01 : 2'b10;
    cycle.data0  = 2'($urandom);
    cycle.data1  = 2'($urandom);
    cycle.action = ACT_NONE;
    cycle.free   = -1;
    link.push_back(cycle);
    tally[2]++;
  endtask

  function automatic void expect_word(input logic [95:0] w, input logic rejoin = 1'b0,
                                      input logic repaired = 1'b0);
    expect_t e;
    e.word     = w;
    e.rejoin   = rejoin;
    e.repaired = repaired;
    expected.push_back(e);
    if (repaired) tally[5]++;
    else tally[0]++;
  endfunction

  // damage a word: 1 CRC, 2 reserved bit, 3 unknown type
  function automatic logic [95:0] damage(input logic [95:0] w, input int how);
    int position = $urandom_range(95);
    case (how)
      1: w[position] = !w[position];
      2: begin w[8] = 1'b1; w = seal(w); end
      default: begin w[95:92] = 4'(4 + $urandom_range(11)); w = seal(w); end
    endcase
    return w;
  endfunction

  // Send rotations. Words are damaged with the given percentage while the
  // link is live, and each outcome is added to the expected stream. A
  // rejoin needs a good ROTATION word followed at once by a good SHOT of
  // channel 0, bin 0, so a damaged one of the two keeps the receiver lost
  // until the next rotation start. The random draws follow the same order
  // whether or not the receiver rejoins, so a seed always sends the same
  // words.
  task automatic send_rotations(inout longint r, input int rotations, input bit live,
                                input int damage_percent, input int first_bin = 0,
                                input bit rejoin = 1'b0, input int forced = 0);
    bit rotation_lost;
    bit searching = rejoin;
    bit rejoin_due;
    bit forwarding;
    for (int n = 0; n < rotations; n++) begin
      rotation_lost = 1'b0;
      rejoin_due = 1'b0;
      if (first_bin == 0 && searching && n == 0) begin
        send(rotation_word(r), $urandom_range(3));
        rejoin_due = 1'b1;
      end else if (first_bin == 0) begin
        if (live && (forced != 0 || $urandom_range(99) < damage_percent)) begin
          send(damage(rotation_word(r), 1), $urandom_range(3));
          tally[1]++;
          rotation_lost = !searching;
          if (searching) $display("tb_head_rx: ROTATION %0d damaged while lost, no rejoin expected", r);
        end else begin
          send(rotation_word(r), $urandom_range(3));
          if (searching) rejoin_due = 1'b1;
          else if (live) expect_word(rotation_word(r));
        end
      end
      for (int b = first_bin; b < rotation_bins; b++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int  count = $urandom_range(4);
          int  how = 0;
          logic [95:0] shot = shot_word(r, c, b, count);
          if (live && $urandom_range(99) < damage_percent) how = 1 + $urandom_range(2);
          if (live && forced == 2 && b == 0 && c == 0) how = 1;

          // rejoin only at a good SHOT right after the ROTATION
          if (rejoin_due && how == 0) begin
            expect_word(rotation_word(r), 1'b1);
            searching = 1'b0;
          end else if (rejoin_due) begin
            string kinds [3] = '{"CRC", "reserved bit", "type"};
            $display("tb_head_rx: first SHOT of rotation %0d damaged (%s) while lost, no rejoin expected", r,
                     kinds[how - 1]);
          end
          rejoin_due = 1'b0;
          forwarding = live && !searching;

          if (how != 0) begin
            send(damage(shot, how), $urandom_range(3));
            if (how == 1) tally[1]++;
            else tally[2]++;
          end else begin
            send(shot, $urandom_range(3));
            if (forwarding && rotation_lost) begin
              expect_word(rotation_word(r), 1'b0, 1'b1);
              rotation_lost = 1'b0;
            end
            if (forwarding) expect_word(shot);
          end
          for (int i = 0; i < count; i++) begin
            logic [95:0] ret = return_word(c, b, i);
            if (how != 0) begin
              send(ret, $urandom_range(3));
              if (forwarding) tally[4]++;
            end else if (live && $urandom_range(99) < damage_percent) begin
              send(damage(ret, 1), $urandom_range(3));
              tally[1]++;
            end else begin
              send(ret, $urandom_range(3));
              if (forwarding) expect_word(ret);
            end
          end

          // repeat a SHOT now and then, a sequence error
          if (live && how == 0 && $urandom_range(999) < damage_percent) begin
            send(shot, $urandom_range(3));
            if (forwarding) tally[3]++;
          end
          if (live && $urandom_range(999) < damage_percent) send_lone_frame();
        end
      end
      first_bin = 0;
      r++;
    end
  endtask

  // drive two link cycles per logic cycle
  always @(negedge clk) begin
    link_cycle_t half [2];
    for (int i = 0; i < 2; i++) begin
      if (link.size() != 0) half[i] = link.pop_front();
      else begin
        half[i].frame = 2'b00;
        half[i].data0 = 2'b00;
        half[i].data1 = 2'b00;
        half[i].action = ACT_NONE;
        half[i].free = -1;
        finished = 1'b1;
      end
      if (half[i].free >= 0) fifo_free = FIFO_FREE_WIDTH'(half[i].free);
      case (half[i].action)
        ACT_LOST:        if (!core_lost()) core_changes++;
        ACT_RESET:       begin rst_n = 1'b0; #1000 rst_n = 1'b1; end
        ACT_LIMIT_LOW:   loss_limit = 5'd1;
        ACT_LIMIT_HIGH:  loss_limit = 5'd31;
        ACT_SKEW_UP:     fork skew_limit(5'd2); join_none
        ACT_SKEW_DOWN:   fork skew_limit(5'd1); join_none
        ACT_WINDOW_TWO:  fork check_window_two(); join_none
        ACT_WINDOW_ONE:  fork check_window(1); join_none
        ACT_WINDOW_NONE: fork check_window(0); join_none
        default: ;
      endcase
    end
    frame = {half[1].frame, half[0].frame};
    data0 = {half[1].data0, half[0].data0};
    data1 = {half[1].data1, half[0].data1};
  end

  // Stand in for the core's loss count, even while the head is lost. A
  // rejoin from a head that the core holds live is flagged lost first and
  // then taken, one change a cycle, as the bridge does.
  int core_changes;
  int changes_due;

  function automatic bit core_lost();
    return core_changes % 2 == 0;
  endfunction

  assign loss_state = 2'(core_changes) ^ (2'(core_changes) >> 1);

  always @(negedge clk) begin
    if (changes_due > 0) begin
      core_changes++;
      changes_due--;
    end
  end

  // check every forwarded word, and take a rejoin as the core does
  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      forwarded++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", word));
      end else begin
        if (word != expected[0].word || word_rejoin != expected[0].rejoin
            || word_repaired != expected[0].repaired)
          fail($sformatf("word %h rejoin %b repaired %b, expected %h %b %b", word, word_rejoin,
                         word_repaired, expected[0].word, expected[0].rejoin, expected[0].repaired));
        void'(expected.pop_front());
      end
      if (word_rejoin) begin
        changes_due = core_lost() ? 1 : 2;
        window_at_rejoin = error_window_over;
      end
    end
  end

  // Check every written word against the room that decided it. The
  // receiver decides a cycle before word_valid, and the SHOT of a rejoin or
  // repaired pair two cycles before, with its ROTATION. A RETURN word rides
  // on the decision for its SHOT, so it needs that SHOT written before it.
  logic [FIFO_FREE_WIDTH-1:0] free_before [2];
  bit          pair_opened;
  bit          shot_open;
  logic [15:0] shot_open_key;
  int          room_checked;
  int          room_short;

  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      int                         need;
      logic [FIFO_FREE_WIDTH-1:0] seen;
      need = 0;
      seen = free_before[0];
      case (word_type(word))
        TYPE_ROTATION: begin
          need = word_rejoin ? SHOT_FREE + 1 : 1;
          shot_open = 1'b0;
        end
        TYPE_SHOT: begin
          need = pair_opened ? SHOT_FREE + 1 : SHOT_FREE;
          if (pair_opened) seen = free_before[1];
          shot_open = 1'b1;
          shot_open_key = {word_bin(word), word_channel(word)};
        end
        TYPE_RETURN: begin
          if (!shot_open || shot_open_key != {word_bin(word), word_channel(word)})
            fail($sformatf("RETURN %h written without its SHOT", word));
        end
        default: fail($sformatf("word %h of type %0d written", word, word_type(word)));
      endcase
      if (need > 0) begin
        room_checked++;
        if (seen != '1) room_short++;
        if (int'(seen) < need)
          fail($sformatf("word %h written on a decision that saw %0d free, needs %0d", word, seen, need));
      end
    end
    if (!rst_n) shot_open = 1'b0;
    pair_opened = rst_n && word_valid && (word_rejoin || word_repaired);
    free_before[1] = free_before[0];
    free_before[0] = fifo_free;
  end

  logic window_over_last;
  always @(posedge clk) begin
    if (error_window_over && !window_over_last) window_rises++;
    window_over_last <= error_window_over;
  end

  // Change the loss limit as a write whose bits reach the head one cycle
  // apart. Between 1 and 2 the limit input reads 0 for exactly one head
  // cycle, while one bad word is in the window.
  int skews;

  task automatic skew_limit(input logic [4:0] target);
    int rises;
    repeat (4) @(negedge clk);
    if (dut.window_count != 6'd1)
      fail($sformatf("window count %0d at the skewed limit change, expected 1", dut.window_count));
    rises = window_rises;
    $display("tb_head_rx: loss limit %0d to %0d through 0 for one cycle, window count %0d",
             loss_limit, target, dut.window_count);
    loss_limit = 5'd0;
    @(negedge clk);
    loss_limit = target;
    repeat (12) @(negedge clk);
    if (window_rises != rises) fail($sformatf("skewed loss limit change to %0d flagged the window", target));
    skews++;
  endtask

  // check that the new limit of 2 holds two bad words
  task automatic check_window_two();
    repeat (8) @(negedge clk);
    if (dut.window_count != 6'd2)
      fail($sformatf("window count %0d after the second bad word, expected 2", dut.window_count));
    if (error_window_over) fail("two bad words flagged the window at loss limit 2");
    skews++;
  endtask

  // check the bad words in the window after the last word's decision
  int window_checks;

  task automatic check_window(input int count);
    repeat (8) @(negedge clk);
    if (dut.window_count != 6'(count))
      fail($sformatf("window count %0d, expected %0d", dut.window_count, count));
    window_checks++;
  endtask

  // Ask for one counter as the core does. Wait for the answer to an earlier
  // request first, then set the select, and step the tag a cycle later.
  task automatic read_counter(input int index, output logic [31:0] value);
    int waited = 0;
    while (counter_answer != counter_request && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    waited = 0;
    @(negedge clk);
    counter_select = 3'(index);
    @(negedge clk);
    counter_request = {counter_request[0], ~counter_request[1]};
    while (counter_answer != counter_request) begin
      @(negedge clk);
      if (++waited > 20) begin
        fail($sformatf("no answer for counter %0d", index));
        break;
      end
    end
    value = counter_value;
    if (counter_served != (index > 5 ? 3'd5 : 3'(index)))
      fail($sformatf("counter %0d answered as counter %0d", index, counter_served));
  endtask

  // Read the good-word counter while words flow. Its value must lie between
  // the words forwarded before the request and those before the answer,
  // repaired ROTATION words left out.
  int good_seen;
  bit sampling;
  int samples;

  always @(posedge clk) if (word_valid && !word_repaired) good_seen++;

  bit sampler_busy;

  initial begin
    logic [31:0] value;
    int          earlier;
    forever begin
      @(negedge clk);
      if (sampling) begin
        sampler_busy = 1'b1;
        earlier = good_seen;
        read_counter(0, value);
        if (int'(value) < earlier || int'(value) > good_seen)
          fail($sformatf("good words read as %0d while %0d to %0d were forwarded", value, earlier, good_seen));
        samples++;
        repeat ($urandom_range(7)) @(negedge clk);
        sampler_busy = 1'b0;
      end
    end
  end

  task automatic check_counters(input string when);
    string names [6] = '{"good", "CRC", "framing", "sequence", "orphan", "repaired"};
    logic [31:0] value;
    logic [1:0]  low;
    for (int i = 0; i < 6; i++) begin
      read_counter(i, value);
      if (value != 32'(tally[i]))
        fail($sformatf("%s: %s counter %0d, expected %0d", when, names[i], value, tally[i]));
      if (i > 0) begin
        low = 2'(tally[i]);
        if (error_steps[i - 1] != {low[1], ^low})
          fail($sformatf("%s: %s steps %b, expected the Gray code of %0d", when, names[i], error_steps[i - 1], low));
      end
    end
    $display("tb_head_rx: %s: good %0d, CRC %0d, framing %0d, sequence %0d, orphan %0d, repaired %0d",
             when, tally[0], tally[1], tally[2], tally[3], tally[4], tally[5]);
  endtask

  task automatic wait_drained();
    wait (finished && link.size() == 0);
    repeat (40) @(posedge clk);
    finished = 1'b0;
  endtask

  // Send the shot at position p of rotation r with the room at its SHOT and
  // optionally another at its RETURN words. It is expected whole or not at all.
  task automatic send_shot(input longint r, input int p, input int count, input int free,
                           input bit written, input int return_free = -1);
    logic [95:0] shot = shot_word(r, p % CHANNELS, p / CHANNELS, count);
    send(shot, 2, ACT_NONE, free);
    if (written) expect_word(shot);
    for (int i = 0; i < count; i++) begin
      logic [95:0] ret = return_word(p % CHANNELS, p / CHANNELS, i);
      send(ret, 2, ACT_NONE, return_free);
      if (written) expect_word(ret);
    end
  endtask

  // step to the last position of rotation r, 64 positions at a time
  task automatic send_to_tail(input longint r, inout int p, input bit written);
    int last = CHANNELS * rotation_bins - 1;
    while (p < last) begin
      p = (p + 64 < last) ? p + 64 : last;
      send_shot(r, p, $urandom_range(4), 31, written);
    end
  endtask

  // a lost ROTATION word ahead of the first SHOT of rotation r
  task automatic send_lost_rotation(input longint r);
    send(damage(rotation_word(r), 1), 2, ACT_NONE, 31);
    tally[1]++;
  endtask

  initial begin
    longint r;
    int     seed;
    int     rises;

    if (!$value$plusargs("bins=%d", rotation_bins)) rotation_bins = 8;
    if (!$value$plusargs("rotation=%d", first_rotation)) first_rotation = (1 << 29) - 2;
    r = first_rotation;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    core_changes = 0;
    changes_due = 0;
    bridge_ready = 1'b1;
    loss_limit = 5'd31;
    bin_count = 11'(rotation_bins);
    data0 = '0;
    data1 = '0;
    frame = '0;
    finished = 1'b0;
    $display("tb_head_rx: %0d rotation_bins, first rotation %0d", rotation_bins, r);
    #(5 * HALF_PERIOD + 100);
    rst_n = 1'b1;

    // join in mid rotation, forward from the next rotation start
    $display("tb_head_rx: rejoin from mid rotation");
    send_rotations(r, 1, 1'b0, 0, rotation_bins / 2);
    send_rotations(r, 2, 1'b1, 0, 0, 1'b1);
    wait_drained();
    check_counters("clean stream");

    // damaged words, lone frame samples and repeated shots
    $display("tb_head_rx: damaged words");
    sampling = 1'b1;
    send_rotations(r, 6, 1'b1, 3);
    wait_drained();
    sampling = 1'b0;
    wait (!sampler_busy);
    $display("tb_head_rx: %0d good-word samples in traffic", samples);
    check_counters("damaged stream");

    // lost ROTATION words, alone and with the first SHOT
    $display("tb_head_rx: repaired rotations");
    send_rotations(r, 1, 1'b1, 0, 0, 1'b0, 1);
    send_rotations(r, 1, 1'b1, 0, 0, 1'b0, 2);
    send_rotations(r, 1, 1'b1, 0);
    wait_drained();
    if (tally[5] < 2) fail("fewer than two repaired rotations");
    check_counters("after repairs");

    // a gap of 64 positions passes, a gap of 65 fails until the head is flagged
    $display("tb_head_rx: gap bound");
    send(rotation_word(r), 2);
    expect_word(rotation_word(r));
    for (int p = 0; p < CHANNELS * rotation_bins; p++) begin
      logic [95:0] shot;
      shot = shot_word(r, p % CHANNELS, p / CHANNELS, 0);
      if (p < 64 || p == 127) begin
        send(shot, 1);
        expect_word(shot);
      end else if (p >= 192) begin
        send(shot, 1);
        tally[3]++;
      end
    end
    r++;
    send(rotation_word(r), 2);
    tally[3]++;
    r++;
    $display("tb_head_rx: loss and rejoin");
    send(shot_word(r - 1, 0, 0, 0), 60, ACT_LOST);
    tally[3]++;
    send_rotations(r, 1, 1'b0, 0, rotation_bins / 2);
    send_rotations(r, 1, 1'b1, 0, 0, 1'b1);
    wait_drained();
    if (core_lost()) fail("no rejoin after the loss");
    check_counters("after loss");

    // Error window over its limit. The head stays lost through a rotation
    // start while the window is over, and rejoins at the next one once 32
    // clean words have emptied it.
    $display("tb_head_rx: error window");
    send(shot_word(r - 1, 0, 0, 0), 60, ACT_LIMIT_LOW);
    tally[3]++;
    rises = window_rises;
    send(damage(rotation_word(r), 1), 2);
    send(damage(rotation_word(r), 1), 60, ACT_LOST);
    tally[1] += 2;
    for (int i = 0; i < 3; i++) begin
      send(damage(rotation_word(r), 1), 2);
      tally[1]++;
    end
    send_rotations(r, 1, 1'b0, 0);
    send_rotations(r, 1, 1'b1, 0, 0, 1'b1);
    wait_drained();
    if (window_rises == rises) fail("error window never rose");
    if (window_at_rejoin) fail("rejoined while the error window was over");
    if (error_window_over) fail("error window still over after a clean rotation");
    check_counters("after error window");

    // Change the loss limit of a live head with a bad word in its window,
    // each bit arriving a head cycle apart. No change may flag the head.
    $display("tb_head_rx: skewed loss limit changes");
    rises = window_rises;
    send(damage(rotation_word(r), 1), 60, ACT_SKEW_UP);
    send(damage(rotation_word(r), 1), 60, ACT_WINDOW_TWO);
    tally[1] += 2;
    send_rotations(r, 1, 1'b1, 0);
    send(damage(rotation_word(r), 1), 60, ACT_SKEW_DOWN);
    tally[1]++;
    send_rotations(r, 1, 1'b1, 0);
    wait_drained();
    if (skews != 3) fail($sformatf("%0d of 3 loss limit steps ran", skews));
    if (window_rises != rises) fail($sformatf("error window rose %0d times", window_rises - rises));
    check_counters("after loss limit changes");

    // reset the head in a gap, counters clear and the receiver searches
    $display("tb_head_rx: head reset");
    send(shot_word(r - 1, 0, 0, 0), 60, ACT_RESET);
    send(rotation_word(r), 60, ACT_LIMIT_HIGH);
    tally = '{default: 0};
    send_rotations(r, 1, 1'b0, 0, 1);
    send_rotations(r, 2, 1'b1, 2, 0, 1'b1);
    wait_drained();
    check_counters("after head reset");

    // Stop the clock with a request for counter 0 taken and not answered,
    // then ask for counter 1 under the same tag, as the first request after
    // a core reset does. The answer that comes when the clock restarts is
    // for counter 0 and must say so.
    $display("tb_head_rx: answer pending across a core reset");
    begin
      logic [31:0] value;
      while (counter_request != 2'b00) read_counter(1, value);
      while (counter_answer != counter_request) @(negedge clk);
      @(negedge clk);
      counter_select = 3'd0;
      @(negedge clk);
      counter_request = 2'b01;
      while (!dut.answer.request_busy) @(negedge clk);
      clock_stopped = 1'b1;
      #(20 * HALF_PERIOD);
      counter_request = 2'b00;
      #(20 * HALF_PERIOD);
      counter_select = 3'd1;
      #(20 * HALF_PERIOD);
      counter_request = 2'b01;
      #(20 * HALF_PERIOD);
      clock_stopped = 1'b0;
      while (counter_answer != counter_request) @(negedge clk);
      if (counter_served != 3'd0) fail($sformatf("pending answer for counter 0 gives counter %0d", counter_served));
      read_counter(2, value);
    end

    // Reset the head while it holds a request for counter 0 under tag 0.
    // The reset state must not read as the answer to it, and must keep the
    // last value. The core then asks again and gets the count since reset.
    $display("tb_head_rx: head reset with a request for counter 0 under tag 0");
    begin
      logic [31:0] value;
      logic [31:0] kept;
      while (counter_request != 2'b11) read_counter(4, value);
      read_counter(0, kept);
      if (counter_request != 2'b10) fail("tag is not 10 before the reset case");
      while (counter_answer != counter_request) @(negedge clk);
      @(negedge clk);
      counter_select = 3'd0;
      @(negedge clk);
      counter_request = 2'b00;
      while (!dut.answer.request_busy) @(negedge clk);
      rst_n = 1'b0;
      tally = '{default: 0};
      repeat (4) @(negedge clk);
      if (counter_answer == counter_request && counter_served == counter_select)
        fail($sformatf("head reset reads as the answer to counter 0 under tag 0, counter number %0d, value %0d",
                       counter_served, counter_value));
      if (counter_served != 3'd7) fail($sformatf("counter number %0d in a head reset, expected 7", counter_served));
      if (counter_value != kept) fail($sformatf("head reset changed the held value from %0d to %0d", kept, counter_value));
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
      repeat (8) @(negedge clk);
      if (counter_answer != counter_request || counter_served == counter_select)
        fail("no stale answer to ask again after the head reset");
      counter_request = 2'b01;
      for (int waited = 0; counter_answer != counter_request; waited++) begin
        @(negedge clk);
        if (waited > 20) begin
          fail("no answer to the request asked again after the head reset");
          break;
        end
      end
      if (counter_served != 3'd0) fail($sformatf("request asked again answered as counter %0d", counter_served));
      if (counter_value != 32'(tally[0]))
        fail($sformatf("good words read as %0d after the head reset, expected %0d", counter_value, tally[0]));
      $display("tb_head_rx: after the head reset, good words read as %0d, kept value was %0d", counter_value, kept);
    end

    // Shots below 21 free entries are dropped with their RETURN words, and a
    // shot taken at 21 keeps them however low the room falls after it
    $display("tb_head_rx: word FIFO room, shots at 20 and 21 free entries");
    send_rotations(r, 1, 1'b1, 0, 0, 1'b1);
    begin
      int p;
      send(rotation_word(r), 2, ACT_NONE, 31);
      expect_word(rotation_word(r));
      send_shot(r, 0, 4, 31, 1'b1);
      send_shot(r, 1, 4, 20, 1'b0);
      send_shot(r, 2, 2, 20, 1'b0);
      send_shot(r, 3, 4, 21, 1'b1, 0);
      send_shot(r, 4, 0, 20, 1'b0);
      send_shot(r, 5, 3, 31, 1'b1);
      send_shot(r, 6, 4, 21, 1'b1, 0);
      wait_drained();
      check_counters("after shots dropped for room");

      // A CRC error stays in the window for 31 more words, 25 of them
      // dropped for room, and leaves with the 32nd
      $display("tb_head_rx: word FIFO room, error window over dropped words");
      window_checks = 0;
      send(damage(rotation_word(r), 1), 2, ACT_NONE, 31);
      tally[1]++;
      for (p = 7; p < 12; p++) send_shot(r, p, 4, 20, 1'b0);
      send_shot(r, 12, 4, 31, 1'b1);
      send(shot_word(r, 13, 0, 0), 60, ACT_WINDOW_ONE, 31);
      expect_word(shot_word(r, 13, 0, 0));
      send(shot_word(r, 14, 0, 0), 60, ACT_WINDOW_NONE, 31);
      expect_word(shot_word(r, 14, 0, 0));
      p = 14;
      send_to_tail(r, p, 1'b1);
      r++;
      wait_drained();
      if (window_checks != 2) fail($sformatf("%0d of 2 window checks ran", window_checks));
      check_counters("after the error window over dropped words");

      // a ROTATION needs one free entry
      $display("tb_head_rx: word FIFO room, ROTATION at 1 free entry");
      send(rotation_word(r), 2, ACT_NONE, 1);
      expect_word(rotation_word(r));
      send_shot(r, 0, 4, 31, 1'b1);
      p = 0;
      send_to_tail(r, p, 1'b1);
      r++;
      wait_drained();
      check_counters("after a ROTATION at 1 free entry");

      // Without one the receiver searches, and writes nothing until a
      // rejoin pair finds 22 free entries
      $display("tb_head_rx: word FIFO room, ROTATION at 0 free entries, rejoin at the next rotation start");
      send(rotation_word(r), 2, ACT_NONE, 0);
      send_shot(r, 0, 4, 0, 1'b0);
      send_shot(r, 1, 4, 31, 1'b0);
      p = 1;
      send_to_tail(r, p, 1'b0);
      r++;
      send(rotation_word(r), 2, ACT_NONE, 22);
      expect_word(rotation_word(r), 1'b1);
      send_shot(r, 0, 4, 22, 1'b1);
      p = 0;
      send_to_tail(r, p, 1'b1);
      r++;
      wait_drained();
      if (core_lost()) fail("no rejoin after a ROTATION at 0 free entries");
      check_counters("after a ROTATION at 0 free entries");

      // the same ROTATION starts the rejoin once the room is back
      $display("tb_head_rx: word FIFO room, rejoin at the ROTATION that found no room");
      send(rotation_word(r), 2, ACT_NONE, 0);
      expect_word(rotation_word(r), 1'b1);
      send_shot(r, 0, 3, 22, 1'b1);
      p = 0;
      send_to_tail(r, p, 1'b1);
      r++;
      wait_drained();
      if (core_lost()) fail("no rejoin at the ROTATION that found no room");
      check_counters("after a rejoin at the ROTATION that found no room");

      // a rejoin pair at 21 free entries is refused until the next rotation start
      $display("tb_head_rx: word FIFO room, rejoin pairs at 21 and 22 free entries");
      send(rotation_word(r), 2, ACT_NONE, 0);
      send_shot(r, 0, 4, 21, 1'b0);
      p = 0;
      send_to_tail(r, p, 1'b0);
      r++;
      send(rotation_word(r), 2, ACT_NONE, 21);
      send_shot(r, 0, 4, 21, 1'b0);
      send_shot(r, 1, 4, 31, 1'b0);
      p = 1;
      send_to_tail(r, p, 1'b0);
      r++;
      send(rotation_word(r), 2, ACT_NONE, 22);
      expect_word(rotation_word(r), 1'b1);
      send_shot(r, 0, 4, 22, 1'b1);
      p = 0;
      send_to_tail(r, p, 1'b1);
      r++;
      wait_drained();
      if (core_lost()) fail("no rejoin at 22 free entries");
      check_counters("after rejoin pairs at 21 and 22 free entries");

      // A lost ROTATION word is repaired with the pair at 22 free entries,
      // alone from 1 to 21, and not at all at 0, where the receiver
      // searches and rejoins at the next rotation start
      foreach (ROOMS[i]) begin
        int    free;
        string entries;
        free = ROOMS[i];
        if (free == 1) entries = "1 free entry";
        else entries = $sformatf("%0d free entries", free);
        $display("tb_head_rx: word FIFO room, repaired ROTATION at %s", entries);
        send_lost_rotation(r);
        if (free > 0) expect_word(rotation_word(r), 1'b0, 1'b1);
        send_shot(r, 0, 4, free, free > SHOT_FREE);
        if (free == 0) begin
          p = 0;
          send_to_tail(r, p, 1'b0);
          r++;
          send(rotation_word(r), 2, ACT_NONE, 22);
          expect_word(rotation_word(r), 1'b1);
          send_shot(r, 0, 4, 22, 1'b1);
        end
        send_shot(r, 1, 4, 31, 1'b1);
        p = 1;
        send_to_tail(r, p, 1'b1);
        r++;
        wait_drained();
        if (core_lost()) fail($sformatf("no rejoin after a repaired ROTATION at %s", entries));
        check_counters($sformatf("after a repaired ROTATION at %s", entries));
      end
    end
    $display("tb_head_rx: %0d words checked against the room that decided them, %0d decided below 31 free entries",
             room_checked, room_short);

    if (expected.size() != 0) fail($sformatf("%0d expected words never forwarded", expected.size()));
    $display("tb_head_rx: %0d words forwarded", forwarded);
    if (errors == 0) $display("tb_head_rx: PASS");
    else $display("tb_head_rx: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
