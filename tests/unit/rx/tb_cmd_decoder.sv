// Command decoder and register bus arbiter testbench

module tb_cmd_decoder;

  localparam logic [47:0] MAC_LOCAL = 48'h0200_0000_0001;
  localparam logic [31:0] IP_LOCAL  = 32'hC0A8_0A02;
  localparam logic [15:0] CMD_PORT  = 16'h1F92;

  localparam logic [7:0] READ       = 8'h01;
  localparam logic [7:0] WRITE      = 8'h02;
  localparam logic [7:0] COMMIT     = 8'h03;
  localparam logic [7:0] RESET      = 8'h04;
  localparam logic [7:0] TRACE_READ = 8'h05;
  localparam logic [7:0] PING       = 8'h06;

  localparam logic [15:0] DOMAIN_RESET = 16'h0005;
  localparam logic [15:0] DEBUG_BASE   = 16'hE000;
  localparam int          TX_HOLD_CYCLES = 130;
  localparam int          CORE_HOLD_CYCLES = 128;

  int plant;
  int seed;

  // clock and reset
  logic core_clk = 1'b0;
  logic core_arst_n = 1'b0;
  logic core_rst_n;

  always #10000 core_clk = ~core_clk;

  pg_reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  // tx and rx resets as the decoder sees them on the core clock
  bit   tx_in_reset = 1'b0;
  bit   rx_in_reset = 1'b0;
  logic tx_core_rst_n;
  logic rx_core_rst_n;

  pg_reset_sync tx_reset (.clk(core_clk), .arst_n(!tx_in_reset), .rst_n(tx_core_rst_n));
  pg_reset_sync rx_reset (.clk(core_clk), .arst_n(!rx_in_reset), .rst_n(rx_core_rst_n));

  // tx state of the clock and reset block, from the decoder's own request
  // and from the testbench's reset port
  logic tx_busy_own = 1'b0;
  logic tx_busy_port = 1'b0;
  logic tx_reset_busy;
  logic board_reset_pin_n = 1'b0;
  logic board_rst_n;

  // plant 10 gives the decoder the synchronized tx reset level alone, and
  // plant 12 clears the table with the core reset
  assign tx_reset_busy = (plant == 10) ? !tx_core_rst_n : (tx_busy_own | tx_busy_port);
  assign board_rst_n   = (plant == 12) ? core_rst_n : board_reset_pin_n;

  // ring side
  logic        available = 1'b0;
  logic        take;
  logic        done;
  logic [1:0]  read_slot = 2'd3;
  logic        rd_en;
  logic [10:0] rd_addr;
  logic [31:0] rd_data = '0;

  // decoder to arbiter
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  // debug master to arbiter
  logic        debug_valid = 1'b0;
  logic        debug_write = 1'b0;
  logic [15:0] debug_addr = '0;
  logic [31:0] debug_wdata = '0;
  logic        debug_ready;
  logic        debug_rvalid;
  logic [31:0] debug_rdata;

  // arbiter to register block
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready = 1'b0;
  logic        reg_rvalid = 1'b0;
  logic [31:0] reg_rdata = '0;

  // response port
  logic        resp_valid;
  logic        resp_ready = 1'b0;
  logic [31:0] resp_data;
  logic        resp_last;
  logic        resp_raw;
  logic [47:0] resp_mac;
  logic [31:0] resp_ip;
  logic [15:0] resp_src_port;
  logic [15:0] resp_dst_port;
  logic        resp_busy = 1'b0;

  logic [3:0]  head_lost = '0;
  logic [31:0] responses;
  logic [31:0] refused;
  logic [31:0] arp_replies;
  logic [31:0] resent;

  pg_cmd_decoder decoder (
    .core_clk, .core_rst_n, .board_rst_n, .tx_core_rst_n, .rx_core_rst_n, .tx_reset_busy,
    .available, .take, .done, .read_slot, .rd_en, .rd_addr, .rd_data,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rvalid, .bus_rdata,
    .resp_valid, .resp_ready, .resp_data, .resp_last, .resp_raw, .resp_mac, .resp_ip,
    .resp_src_port, .resp_dst_port, .resp_busy,
    .head_lost, .mac_local(MAC_LOCAL), .ip_local(IP_LOCAL), .command_port(CMD_PORT),
    .responses, .refused, .arp_replies, .resent
  );

  pg_reg_arbiter arbiter (
    .core_clk, .core_rst_n,
    .decoder_valid(bus_valid), .decoder_write(bus_write), .decoder_addr(bus_addr),
    .decoder_wdata(bus_wdata), .decoder_ready(bus_ready), .decoder_rvalid(bus_rvalid),
    .decoder_rdata(bus_rdata),
    .debug_valid, .debug_write, .debug_addr, .debug_wdata, .debug_ready, .debug_rvalid, .debug_rdata,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rvalid, .reg_rdata
  );

  // bookkeeping
  int     errors = 0;
  string  failed_check [$];
  int     failed_count [$];
  longint cycle = 0;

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
    if (failed_count[index] <= 5) $display("tb_cmd_decoder: ERROR at %0t: %s: %s", $realtime, check, message);
  endtask

  task automatic finish();
    foreach (failed_check[i])
      $display("tb_cmd_decoder: check %s failed %0d times", failed_check[i], failed_count[i]);
    if (errors == 0) $display("tb_cmd_decoder: PASS");
    else $display("tb_cmd_decoder: FAIL with %0d errors", errors);
    $finish;
  endtask

  always @(posedge core_clk) cycle++;

  // state shared by the models and the checks
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  int          sent_count = 0;
  int          decoder_waiting_grants = 0;
  int          debug_waiting_grants = 0;
  bit          decoder_waiting = 1'b0;
  bit          debug_waiting = 1'b0;
  int          turns_checked = 0;
  int          fairness_limit;
  bit          lost_reset_command = 1'b0;
  bit          response_done = 1'b0;
  bit          first_word_of_current_seen = 1'b0;
  access_t     accesses [$];
  logic [31:0] read_answers [$];
  longint      reset_write_cycle = -1;
  longint      busy_fall_cycle = -1;
  longint      last_word_cycle = -1;
  longint      first_word_cycle = -1;
  longint      tx_window_end = -1;
  longint      lost_wait_start = -1;
  int          expected_responses = 0;
  int          expected_refused = 0;
  int          expected_arp = 0;
  int          expected_resent = 0;
  int          commit_delay [4] = '{default: 300};
  bit          reset_write_due = 1'b0;
  bit          response_cut = 1'b0;

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 ^ b;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // commands
  typedef byte unsigned bytes_t [$];

  typedef struct {
    int          id;
    string       name;
    bit          arp;
    bytes_t      payload;
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    logic [15:0] src_port;
    // header as the decoder must read it
    logic [7:0]  opcode;
    logic [15:0] sequence_number;
    logic [31:0] address;
    logic [15:0] length;
    // expected answer
    logic [7:0]  status;
    logic [31:0] rotation;
    int          head;
  } command_t;

  function automatic logic [7:0] byte_at(input bytes_t p, input int index);
    return (index < p.size()) ? p[index] : 8'h00;
  endfunction

  function automatic command_t make_command(input string name, input bytes_t payload);
    command_t c;
    c.name            = name;
    c.arp             = 1'b0;
    c.payload         = payload;
    c.src_mac         = {16'h0200, $urandom()};
    c.src_ip          = $urandom();
    c.src_port        = 16'h4000 + 16'($urandom_range(4095));
    c.opcode          = byte_at(payload, 0);
    c.sequence_number = {byte_at(payload, 2), byte_at(payload, 3)};
    c.address         = {byte_at(payload, 4), byte_at(payload, 5), byte_at(payload, 6), byte_at(payload, 7)};
    c.length          = {byte_at(payload, 8), byte_at(payload, 9)};
    c.rotation        = 32'hFFFF_FFFF;
    c.head            = -1;
    c.status          = expected_status(c);
    return c;
  endfunction

  // status by the rules of the receive path page
  function automatic logic [7:0] expected_status(input command_t c);
    longint last = longint'(c.address) + longint'(c.length);
    if (c.payload.size() < 12) return 8'h03;
    case (c.opcode)
      READ: begin
        if (c.length < 1 || c.length > 364) return 8'h03;
        if (last > 64'h10000) return 8'h04;
        return 8'h00;
      end
      WRITE: begin
        if (c.length < 1 || c.length > 365 || c.payload.size() < 12 + 4 * int'(c.length)) return 8'h03;
        if (last > 64'h10000) return 8'h04;
        return 8'h00;
      end
      COMMIT: return (c.address > 3) ? 8'h04 : 8'h00;
      RESET: begin
        if (c.address < 1 || c.address > 32'hFF || (c.address & 32'h5) == 32'h5) return 8'h04;
        return 8'h00;
      end
      PING: return 8'h00;
      TRACE_READ: begin
        if (c.length < 1 || c.length > 121) return 8'h03;
        if (last > 64'd4096) return 8'h04;
        return 8'h00;
      end
      default: return 8'h03;
    endcase
  endfunction

  // TRACE_READ answers busy while the capture is armed or triggered
  localparam logic [15:0] TRACE_STATUS = 16'h0701;

  function automatic bit trace_busy();
    logic [31:0] value = register_value(TRACE_STATUS);
    if (plant == 9) return value[1:0] == 2'd1;
    return value[1:0] == 2'd1 || value[1:0] == 2'd2;
  endfunction

  int next_sequence = 16'h0100;

  function automatic bytes_t header(input logic [7:0] opcode, input logic [31:0] address,
                                    input logic [15:0] length, input logic [15:0] sequence_number);
    bytes_t p;
    p.push_back(opcode);
    p.push_back(8'h00);
    p.push_back(sequence_number[15:8]);
    p.push_back(sequence_number[7:0]);
    for (int i = 3; i >= 0; i--) p.push_back(address[8 * i +: 8]);
    p.push_back(length[15:8]);
    p.push_back(length[7:0]);
    p.push_back(8'h00);
    p.push_back(8'h00);
    return p;
  endfunction

  function automatic command_t command(input string name, input logic [7:0] opcode, input logic [31:0] address,
                                       input logic [15:0] length, input int data_words = 0);
    bytes_t p = header(opcode, address, length, 16'(next_sequence));
    next_sequence = next_sequence + 7;
    for (int i = 0; i < 4 * data_words; i++) p.push_back(8'($urandom()));
    return make_command(name, p);
  endfunction

  function automatic command_t arp_command(input string name);
    command_t c;
    bytes_t   none;
    c          = make_command(name, none);
    c.arp      = 1'b1;
    c.status   = 8'h00;
    c.opcode   = 8'h00;
    return c;
  endfunction

  // slot words of a command, with the rest of the slot left as garbage
  function automatic void fill_slot(input command_t c, input int slot);
    for (int i = 0; i < 512; i++) slot_ram[512 * slot + i] = $urandom();
    slot_ram[512 * slot + 0] = c.arp ? 32'h8000_0000 : {21'h0, 11'(c.payload.size())};
    slot_ram[512 * slot + 1] = {16'h0, c.src_mac[47:32]};
    slot_ram[512 * slot + 2] = c.src_mac[31:0];
    slot_ram[512 * slot + 3] = c.src_ip;
    slot_ram[512 * slot + 4] = c.arp ? 32'h0 : {16'h0, c.src_port};
    for (int i = 5; i < 8; i++) slot_ram[512 * slot + i] = 32'h0;
    for (int i = 0; i < c.payload.size(); i += 4) begin
      logic [31:0] word = '0;
      for (int b = 0; b < 4; b++) word[31 - 8 * b -: 8] = byte_at(c.payload, i + b);
      slot_ram[512 * slot + 8 + i / 4] = word;
    end
  endfunction

  // resend table model, as the receive path page gives it
  typedef struct {
    bit          valid;
    logic [31:0] ip;
    logic [15:0] port;
    logic [15:0] sequence_number;
    logic [31:0] words [$];
    int          age;
  } kept_t;

  kept_t kept [4];
  bit    current_resend = 1'b0;
  int    current_entry = -1;
  int    resends_answered = 0;

  function automatic void clear_kept();
    foreach (kept[i]) begin
      kept[i].valid = 1'b0;
      kept[i].words.delete();
      kept[i].age = i;
    end
  endfunction

  // Look the command up at its take, and empty the entry it will fill.
  function automatic void look_up_kept(input command_t c);
    int hit = -1;
    int entry = -1;
    current_resend = 1'b0;
    current_entry  = -1;
    if (c.arp || c.payload.size() < 12) return;
    foreach (kept[i]) if (kept[i].valid && kept[i].ip == c.src_ip && kept[i].port == c.src_port) hit = i;
    if (hit >= 0 && kept[hit].sequence_number == c.sequence_number) begin
      current_resend = 1'b1;
      current_entry  = hit;
      return;
    end
    entry = hit;
    if (entry < 0) for (int i = 3; i >= 0; i--) if (!kept[i].valid) entry = i;
    if (entry < 0) foreach (kept[i]) if (kept[i].age == 3) entry = i;
    kept[entry].valid           = 1'b0;
    kept[entry].ip              = c.src_ip;
    kept[entry].port            = c.src_port;
    kept[entry].sequence_number = c.sequence_number;
    current_entry = entry;
  endfunction

  function automatic void fill_kept(input logic [31:0] words [$]);
    int entry = current_entry;
    if (current_resend || entry < 0) return;
    kept[entry].valid = 1'b1;
    kept[entry].words = words;
    foreach (kept[i])
      if (i != entry && kept[i].age < kept[entry].age) kept[i].age++;
    kept[entry].age = 0;
  endfunction

  // ring model, one request per cycle as pg_cmd_ring gives it
  logic [31:0] slot_ram [2048];
  command_t    pending [$];
  int          pending_slot [$];
  int          next_fill_slot = 0;
  bit          holding = 1'b0;
  command_t    current;
  int          current_slot;
  bit          scramble = 1'b1;
  logic [31:0] read_stage = '0;
  bit          read_stage_valid = 1'b0;
  int          taken = 0;
  longint      take_cycle = -1;
  int          freed = 0;

  always @(posedge core_clk) begin
    response_port();
    if (!core_rst_n) begin
      available <= 1'b0;
      holding   = 1'b0;
      pending.delete();
      pending_slot.delete();
      read_stage_valid = 1'b0;
    end else begin
      if (take) begin
        if (!available) error("ring", "take while available is low");
        if (holding) error("ring", $sformatf("take while %s is still held", current.name));
        if (reset_write_due) error("reset-order", "a command taken before the RESET ahead of it wrote DOMAIN_RESET");
        if (pending.size() > 0) begin
          current      = pending.pop_front();
          current_slot = pending_slot.pop_front();
          holding      = 1'b1;
          taken++;
          take_cycle    = cycle;
          response_done = 1'b0;
          start_command();
          look_up_kept(current);
          reset_write_due = !current.arp && current.opcode == RESET && current.status == 8'h00 && !current_resend;
          read_slot <= 2'(current_slot);
        end
      end

      // data one cycle after rd_en, garbage in other cycles
      if (rd_en) begin
        if (!holding) error("ring", "slot read with no slot taken");
        else if (rd_addr[10:9] != 2'(current_slot))
          error("ring", $sformatf("read of word %0d while slot %0d is held", rd_addr, current_slot));
        rd_data <= (plant == 5) ? read_stage : slot_ram[rd_addr];
        read_stage = slot_ram[rd_addr];
      end else if (scramble) begin
        rd_data <= $urandom();
      end

      if (done) begin
        if (!holding) error("ring", "done with no slot taken");
        else begin
          if (!response_done && !lost_reset_command)
            error("ring", $sformatf("%s freed before its response was taken", current.name));
          holding = 1'b0;
          freed++;
          finish_command();
        end
      end
      available <= pending.size() > 0 && !(take && pending.size() == 0);
    end
  end

  // Queue a command once a slot is free, as the receive path would commit it.
  task automatic send(input command_t c);
    while (pending.size() + (holding ? 1 : 0) >= 4 || !core_rst_n) @(negedge core_clk);
    c.id = sent_count++;
    fill_slot(c, next_fill_slot);
    pending.push_back(c);
    pending_slot.push_back(next_fill_slot);
    next_fill_slot = (next_fill_slot + 1) % 4;
    @(negedge core_clk);
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 40) begin
      @(negedge core_clk);
      if (pending.size() == 0 && !holding && !resp_valid && core_rst_n && !reset_write_due) quiet++;
      else quiet = 0;
    end
  endtask

  // register block model
  logic [31:0] registers [logic [15:0]];
  bit          outstanding = 1'b0;
  int          answer_in = 0;
  logic [31:0] answer_data;
  bit          answer_reset_mask_valid = 1'b0;
  logic [7:0]  answer_reset_mask;
  bit  [3:0]   armed = '0;
  bit  [3:0]   commit_lost = '0;
  logic [31:0] applied [4] = '{default: 32'hFFFF_FFFF};
  longint      clear_armed_at [4] = '{default: -1};
  logic [31:0] rotation_at_clear [4];
  int          reg_requests = 0;

  function automatic logic [31:0] register_value(input logic [15:0] address);
    int head = (int'(address) - 16'h0100) / 16;
    int offset = (int'(address) - 16'h0100) % 16;
    if (address >= 16'h0100 && address < 16'h0140) begin
      if (offset == 9) return {30'h0, commit_lost[head], armed[head]};
      if (offset == 10) return applied[head];
      if (offset == 8) return 32'h0;
    end
    if (address == DOMAIN_RESET) return 32'h0;
    if (!registers.exists(address)) registers[address] = mix(32'(address), 32'h5A5A_0001);
    return registers[address];
  endfunction

  function automatic void register_write(input logic [15:0] address, input logic [31:0] data);
    int head = (int'(address) - 16'h0100) / 16;
    int offset = (int'(address) - 16'h0100) % 16;
    if (address >= 16'h0100 && address < 16'h0140 && offset == 8) begin
      if (data == 32'd1) begin
        if (head_lost[head]) begin
          commit_lost[head] = 1'b1;
          applied[head]     = 32'hFFFF_FFFF;
        end else if (!armed[head]) begin
          armed[head]       = 1'b1;
          commit_lost[head] = 1'b0;
          if (commit_delay[head] >= 0) clear_armed_at[head] = cycle + commit_delay[head];
        end
      end
      return;
    end
    if (address == DOMAIN_RESET) return;
    registers[address] = data;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (core_rst_n) master_grants();
    if (!core_rst_n) begin
      reg_ready   <= 1'b0;
      reg_rvalid  <= 1'b0;
      outstanding = 1'b0;
      answer_in   = 0;
    end else begin
      reg_rvalid <= 1'b0;
      if (reg_valid && reg_ready) begin
        reg_requests++;
        if (outstanding) error("register bus", "a request while another is outstanding");
        outstanding = 1'b1;
        answer_in   = $urandom_range(3, 1);
        answer_reset_mask_valid = reg_write && reg_addr == DOMAIN_RESET;
        answer_reset_mask       = reg_wdata[7:0];
        if (reg_write) begin
          register_write(reg_addr, reg_wdata);
          answer_data = 32'h0;
        end else begin
          answer_data = register_value(reg_addr);
        end
        reg_side_request(reg_write, reg_addr, reg_wdata, answer_data);
      end
      if (outstanding) begin
        answer_in--;
        if (answer_in == 0) begin
          reg_rvalid  <= 1'b1;
          reg_rdata   <= answer_data;
          outstanding = 1'b0;
          if (answer_reset_mask_valid) domain_reset(answer_reset_mask);
        end
      end
      // Hold ready low while a request is outstanding and in its answer
      // cycle, as the register block does.
      reg_ready <= !outstanding && !(reg_valid && reg_ready) && $urandom_range(3) != 0;

      // armed clears at the head's next ROTATION token
      for (int h = 0; h < 4; h++)
        if (clear_armed_at[h] >= 0 && cycle >= clear_armed_at[h]) begin
          clear_armed_at[h] = -1;
          if (armed[h]) begin
            armed[h]   = 1'b0;
            applied[h] = rotation_at_clear[h];
          end
        end
    end
  end

  // response port model, with resp_busy until a few cycles after the last word
  int          ready_percent = 80;
  int          busy_countdown = 0;
  bit          receiving = 1'b0;
  logic [31:0] words [$];
  bit          got_raw;
  logic [47:0] got_mac;
  logic [31:0] got_ip;
  logic [15:0] got_src_port;
  logic [15:0] got_dst_port;
  int          responses_seen = 0;

  // The ring model calls this first at every edge, so a last word and a
  // done in the same cycle are seen in that order.
  task automatic response_port();
    if (resp_valid && resp_ready && core_rst_n) begin
      if (!receiving) begin
        receiving        = 1'b1;
        words.delete();
        got_raw          = resp_raw;
        got_mac          = resp_mac;
        got_ip           = resp_ip;
        got_src_port     = resp_src_port;
        got_dst_port     = resp_dst_port;
        first_word_cycle = cycle;
        first_word_of_current_seen = 1'b1;
        resp_busy <= 1'b1;
      end
      words.push_back(resp_data);
      if (resp_last) begin
        receiving       = 1'b0;
        last_word_cycle = cycle;
        busy_countdown  = $urandom_range(6, 2);
        response_received();
      end
    end
    if (busy_countdown > 0) begin
      busy_countdown--;
      if (busy_countdown == 0) begin
        resp_busy <= 1'b0;
        busy_fall_cycle = cycle;
      end
    end
    resp_ready <= core_rst_n && !tx_in_reset && ($urandom_range(99) < ready_percent);
    if (!core_rst_n) receiving = 1'b0;
  endtask

  // what the current command has done on the bus
  access_t     decoder_accepted [$];
  access_t     debug_accepted [$];
  logic [31:0] decoder_answers [$];
  logic [31:0] debug_answers [$];
  bit          decoder_was_write [$];
  logic [7:0]  reset_write_mask;

  task automatic start_command();
    accesses.delete();
    read_answers.delete();
    reset_write_cycle = -1;
    first_word_of_current_seen = 1'b0;
  endtask

  function automatic access_t access(input bit write, input logic [15:0] address, input logic [31:0] data);
    access_t a;
    a.write   = write;
    a.address = address;
    a.data    = write ? data : 32'h0;
    return a;
  endfunction

  // Attribute each request at the register block to the master that made it.
  task automatic reg_side_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input logic [31:0] answer);
    access_t a = access(write, address, data);
    if (decoder_accepted.size() > 0 && decoder_accepted[0] == a) begin
      void'(decoder_accepted.pop_front());
      decoder_answers.push_back(answer);
    end else if (debug_accepted.size() > 0 && debug_accepted[0] == a) begin
      void'(debug_accepted.pop_front());
      debug_answers.push_back(answer);
    end else begin
      error("arbiter", $sformatf("request %0d %04x %08x at the register block was made by no master", write,
                                 address, data));
    end
  endtask

  // Record the grants at the arbiter's master ports. The register model
  // calls this first at every edge, so a request passed straight through
  // is known before the register block sees it.
  task automatic master_grants();
    bit decoder_granted = bus_valid && bus_ready;
    bit debug_granted   = debug_valid && debug_ready;

    // turns while both wait, counting a grant to the other master in the
    // first cycle of a wait too
    if (bus_valid && !decoder_granted && debug_granted) decoder_waiting_grants++;
    if (debug_valid && !debug_granted && decoder_granted) debug_waiting_grants++;
    if (decoder_waiting_grants > fairness_limit)
      error("arbiter-turns", $sformatf("the decoder waited through %0d debug requests", decoder_waiting_grants));
    if (debug_waiting_grants > fairness_limit)
      error("arbiter-turns", $sformatf("the debug port waited through %0d decoder requests", debug_waiting_grants));

    if (decoder_granted) begin
      decoder_accepted.push_back(access(bus_write, bus_addr, bus_wdata));
      decoder_was_write.push_back(bus_write);
      accesses.push_back(access(bus_write, bus_addr, bus_wdata));
      if (decoder_waiting && debug_valid) turns_checked++;
      decoder_waiting        = 1'b0;
      decoder_waiting_grants = 0;
      if (bus_write && bus_addr == DOMAIN_RESET) decoder_reset_write(bus_wdata[7:0]);
    end else if (bus_valid) begin
      decoder_waiting = 1'b1;
    end
    if (debug_granted) begin
      debug_accepted.push_back(access(debug_write, debug_addr, debug_wdata));
      debug_waiting        = 1'b0;
      debug_waiting_grants = 0;
    end else if (debug_valid) begin
      debug_waiting = 1'b1;
    end

    // answers go back to the master that asked
    if (bus_rvalid) begin
      if (decoder_answers.size() == 0) error("arbiter", "an answer to the decoder, which asked for none");
      else begin
        logic [31:0] want;
        bit          write;
        want  = decoder_answers.pop_front();
        write = decoder_was_write.pop_front();
        if (!write && bus_rdata !== want)
          error("arbiter", $sformatf("decoder read %08x, the register block answered %08x", bus_rdata, want));
        if (!write) read_answers.push_back(bus_rdata);
      end
    end
    if (debug_rvalid) begin
      if (debug_answers.size() == 0) error("arbiter", "an answer to the debug port, which asked for none");
      else debug_answer(debug_answers.pop_front());
    end
  endtask

  always @(negedge core_rst_n) begin
    decoder_accepted.delete();
    debug_accepted.delete();
    decoder_answers.delete();
    debug_answers.delete();
    decoder_was_write.delete();
    decoder_waiting = 1'b0;
    debug_waiting   = 1'b0;
  end


  // debug master, keeps a request waiting whenever it is on
  bit          debug_on = 1'b0;
  bit          debug_busy = 1'b0;
  bit          debug_was_write;
  logic [15:0] debug_was_addr;
  int          debug_requests = 0;

  task automatic debug_answer(input logic [31:0] data);
    if (!debug_was_write && data !== register_value(debug_was_addr))
      error("arbiter", $sformatf("debug read of %04x gave %08x", debug_was_addr, data));
    debug_busy = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      debug_valid <= 1'b0;
      debug_busy  = 1'b0;
    end else if (debug_valid && debug_ready) begin
      debug_valid     <= 1'b0;
      debug_busy      = 1'b1;
      debug_was_write = debug_write;
      debug_was_addr  = debug_addr;
      debug_requests++;
    end else if (!debug_valid && !debug_busy && debug_on) begin
      debug_valid <= 1'b1;
      debug_write <= $urandom_range(1);
      debug_addr  <= DEBUG_BASE + 16'($urandom_range(255));
      debug_wdata <= $urandom();
    end
  end

  // domain resets raised by a DOMAIN_RESET write
  int core_resets = 0;
  int tx_resets = 0;
  int rx_resets = 0;

  task automatic decoder_reset_write(input logic [7:0] mask);
    reset_write_cycle = cycle;
    reset_write_mask  = mask;
    if (!reset_write_due) begin
      error("reset-order", "DOMAIN_RESET written outside a RESET command");
      return;
    end
    reset_write_due = 1'b0;
    if (mask[2]) tx_window_end = -1;
    if (mask[2] && port_reset_end >= 0) end_port_reset();
    if (mask != current.address[7:0]) error("reset-order", $sformatf("mask %02x written for %02x", mask, current.address[7:0]));
    if (mask[2]) begin
      if (first_word_of_current_seen)
        error("reset-order", "tx reset written after the response was handed over");
    end else begin
      if (!response_done) error("reset-order", "DOMAIN_RESET written before the response was taken");
      else if (resp_busy || (plant == 3 && cycle < busy_fall_cycle + 1000))
        error("reset-order", "DOMAIN_RESET written while resp_busy was high");
    end
  endtask

  task automatic domain_reset(input logic [7:0] mask);
    if (mask[3]) begin
      rx_resets++;
      fork
        begin
          @(negedge core_clk);
          rx_in_reset = 1'b1;
          pending.delete();
          pending_slot.delete();
          if (holding) next_fill_slot = (current_slot + 1) % 4;
          repeat (CORE_HOLD_CYCLES) @(negedge core_clk);
          rx_in_reset = 1'b0;
        end
      join_none
    end
    if (mask[2]) begin
      tx_resets++;
      fork
        begin
          @(posedge core_clk);
          tx_busy_own <= 1'b1;
          repeat ($urandom_range(1025, 9)) @(posedge core_clk);
          tx_in_reset = 1'b1;
          repeat (TX_HOLD_CYCLES) @(posedge core_clk);
          tx_in_reset = 1'b0;
          tx_busy_own <= 1'b0;
          tx_window_end = cycle;
        end
      join_none
    end
    if (mask[0]) begin
      core_resets++;
      fork
        begin
          @(negedge core_clk);
          if (holding) lost_reset_command = 1'b1;
          core_arst_n = 1'b0;
          expected_responses = 0;
          expected_refused   = 0;
          expected_arp       = 0;
          expected_resent    = 0;
          repeat (CORE_HOLD_CYCLES) @(negedge core_clk);
          core_arst_n = 1'b1;
        end
      join_none
    end
  endtask

  // A tx reset from the testbench's reset port, ended a set number of
  // cycles after the decoder's DOMAIN_RESET write is granted.
  int port_reset_end = -1;
  bit race_round = 1'b0;

  task automatic end_port_reset();
    fork
      begin
        repeat (port_reset_end) @(posedge core_clk);
        tx_in_reset = 1'b0;
        tx_busy_port <= 1'b0;
        port_reset_end = -1;
      end
    join_none
  endtask

  // response checks
  int checked = 0;

  task automatic response_received();
    logic [31:0] want [$];
    int          data_words;
    int          first_answer;
    logic [31:0] rotation;
    if (!holding) begin
      error("response", "a response with no command taken");
      return;
    end
    if (response_done) error("response", $sformatf("a second response to %s", current.name));
    response_done = 1'b1;
    responses_seen++;

    // A resend gets its source's kept response, word for word.
    if (current_resend) begin
      resends_answered++;
      if (response_cut) begin
        response_cut = 1'b0;
        expected_responses++;
        expected_resent++;
        return;
      end
      want = kept[current_entry].words;
      if (got_raw || got_mac != current.src_mac || got_ip != current.src_ip ||
          got_dst_port != current.src_port || got_src_port != CMD_PORT)
        error("resend", $sformatf("%s: resent response not sent back to the resend's source", current.name));
      if (words.size() != want.size())
        error("resend", $sformatf("%s: %0d resent words, %0d kept", current.name, words.size(), want.size()));
      for (int i = 0; i < words.size() && i < want.size(); i++)
        if (words[i] !== want[i])
          error("resend", $sformatf("%s: resent word %0d is %08x, kept %08x", current.name, i, words[i], want[i]));
      expected_responses++;
      expected_resent++;
      checked++;
      return;
    end

    // tx reset first, and no word taken until tx is back
    if (current.opcode == RESET && current.status == 8'h00 && current.address[2] && !current.arp) begin
      if (reset_write_cycle < 0) error("reset-order", "the response to a tx reset came before the DOMAIN_RESET write");
      else if (tx_window_end < 0 || first_word_cycle <= tx_window_end)
        error(race_round ? "tx-reset-race" : "reset-order",
              "the response to a tx reset was taken before its own tx reset had ended");
    end

    if (current.arp) begin
      want.push_back(32'h0001_0800);
      want.push_back(32'h0604_0002);
      want.push_back(MAC_LOCAL[47:16]);
      want.push_back({MAC_LOCAL[15:0], IP_LOCAL[31:16]});
      want.push_back({IP_LOCAL[15:0], current.src_mac[47:32]});
      want.push_back(current.src_mac[31:0]);
      want.push_back(current.src_ip);
      if (!got_raw || got_mac != current.src_mac)
        error("response", $sformatf("%s: ARP reply not raw or not to the requester", current.name));
      expected_arp++;
    end else begin
      logic [7:0]  status = current.status;
      logic [15:0] sequence_number = current.sequence_number;
      logic [15:0] length_field = current.length;
      if (plant == 1 && current.opcode == READ && current.status == 8'h03) status = 8'h00;
      if (plant == 2 && current.id == 5) sequence_number = sequence_number + 1'b1;
      data_words = (current.opcode == READ && status == 8'h00) ? int'(current.length) : 0;
      if (current.opcode == READ) length_field = 16'(data_words);
      first_answer = 0;
      rotation = current.rotation;
      if (current.opcode == TRACE_READ && status == 8'h00) begin
        rotation = register_value(TRACE_STATUS);
        if (trace_busy()) status = 8'h02;
        else data_words = 3 * int'(current.length);
        first_answer = 1;
      end
      if (current.opcode == TRACE_READ) length_field = 16'(data_words);
      want.push_back({current.opcode | 8'h80, status, sequence_number});
      want.push_back(current.address);
      want.push_back({length_field, 16'h0});
      want.push_back(rotation);
      for (int i = first_answer; i < first_answer + data_words; i++)
        want.push_back(i < read_answers.size() ? read_answers[i] : 32'hXXXX_XXXX);
      if (got_raw || got_mac != current.src_mac || got_ip != current.src_ip ||
          got_dst_port != current.src_port || got_src_port != CMD_PORT)
        error("response", $sformatf("%s: response not sent back to the command's source", current.name));
      expected_responses++;
      if (status == 8'h03 || status == 8'h04) expected_refused++;
    end
    if (!current.arp) fill_kept(want);

    // A tx reset cut this response, and the packer dropped its rest.
    if (response_cut) begin
      response_cut = 1'b0;
      return;
    end

    if (words.size() != want.size())
      error("response", $sformatf("%s: %0d response words, expected %0d", current.name, words.size(), want.size()));
    for (int i = 0; i < words.size() && i < want.size(); i++)
      if (words[i] !== want[i])
        error("response", $sformatf("%s: response word %0d is %08x, expected %08x", current.name, i, words[i],
                                    want[i]));
    checked++;
  endtask

  // bus use of a command that is done
  task automatic finish_command();
    int           reads = 0;
    int           writes = 0;
    logic [15:0]  commit_address;
    if (!response_done) error("response", $sformatf("%s freed with no response", current.name));
    if (current_resend) begin
      if (accesses.size() != 0)
        error("resend", $sformatf("%s made %0d register accesses", current.name, accesses.size()));
      read_answers.delete();
      return;
    end
    if (current.arp || current.status == 8'h03 || current.status == 8'h04 ||
        current.opcode == PING) begin
      if (accesses.size() != 0)
        error("bus", $sformatf("%s made %0d register accesses", current.name, accesses.size()));
    end else begin
      case (current.opcode)
        READ: begin
          if (accesses.size() != current.length)
            error("bus", $sformatf("%s made %0d accesses", current.name, accesses.size()));
          foreach (accesses[i])
            if (accesses[i].write || accesses[i].address != 16'(current.address + i))
              error("bus", $sformatf("%s access %0d is %0d %04x", current.name, i, accesses[i].write,
                                     accesses[i].address));
        end
        WRITE: begin
          if (accesses.size() != current.length)
            error("bus", $sformatf("%s made %0d accesses", current.name, accesses.size()));
          foreach (accesses[i]) begin
            logic [31:0] want = {current.payload[12 + 4 * i], current.payload[13 + 4 * i],
                                 current.payload[14 + 4 * i], current.payload[15 + 4 * i]};
            if (plant == 7 && current.name == "WRITE of 365 words" && i == 1) want = want ^ 32'h10;
            if (!accesses[i].write || accesses[i].address != 16'(current.address + i) || accesses[i].data != want)
              error("bus", $sformatf("%s access %0d is %0d %04x %08x, expected a write of %08x", current.name, i,
                                     accesses[i].write, accesses[i].address, accesses[i].data, want));
          end
        end
        COMMIT: begin
          commit_address = 16'h0100 + 16'(16 * current.address);
          foreach (accesses[i]) begin
            if (accesses[i].write) begin
              writes++;
              if (accesses[i].address != commit_address + 8 || accesses[i].data != 1)
                error("bus", $sformatf("%s wrote %08x to %04x", current.name, accesses[i].data, accesses[i].address));
            end else begin
              reads++;
              if (accesses[i].address != commit_address + 9 && accesses[i].address != commit_address + 10)
                error("bus", $sformatf("%s read %04x", current.name, accesses[i].address));
            end
          end
          if (writes != (current.status == 8'h02 ? 0 : 1))
            error("bus", $sformatf("%s wrote COMMIT %0d times", current.name, writes));
          if (reads == 0) error("bus", $sformatf("%s never read COMMIT_STATUS", current.name));
        end
        TRACE_READ: begin
          int entry_words = trace_busy() ? 0 : 3 * int'(current.length);
          if (accesses.size() != 1 + entry_words)
            error("bus", $sformatf("%s made %0d accesses, expected %0d", current.name, accesses.size(),
                                   1 + entry_words));
          foreach (accesses[i]) begin
            logic [15:0] want = i == 0 ? TRACE_STATUS
                                       : 16'h4000 + 16'(4 * (int'(current.address) + (i - 1) / 3) + (i - 1) % 3);
            if (plant == 8 && i > 0) want = 16'h4000 + 16'(4 * int'(current.address) + i - 1);
            if (accesses[i].write || accesses[i].address != want)
              error("bus", $sformatf("%s access %0d is %0d %04x, expected a read of %04x", current.name, i,
                                     accesses[i].write, accesses[i].address, want));
          end
        end
        RESET: begin
          if (accesses.size() > 1 || (accesses.size() == 1 && (!accesses[0].write || accesses[0].address != DOMAIN_RESET)))
            error("bus", $sformatf("%s made %0d accesses", current.name, accesses.size()));
        end
        default: ;
      endcase
    end
    read_answers.delete();
  endtask

  // counters at a quiet point
  task automatic check_counters(input string where);
    int refused_want = expected_refused + (plant == 6 ? 1 : 0);
    if (responses != 32'(expected_responses) || refused != 32'(refused_want) || arp_replies != 32'(expected_arp))
      error("counters", $sformatf("%s: responses %0d refused %0d ARP %0d, expected %0d %0d %0d", where, responses,
                                  refused, arp_replies, expected_responses, refused_want, expected_arp));
    if (resent != 32'(expected_resent))
      error("resend", $sformatf("%s: responses resent %0d, expected %0d", where, resent, expected_resent));
  endtask

  // Run one command alone and check it.
  task automatic run(input command_t c);
    send(c);
    wait_idle();
    $display("tb_cmd_decoder: %-48s status %02x", c.name, c.status);
  endtask

  // scenarios
  task automatic basic_commands();
    run(command("PING", PING, 32'h0, 16'h0));
    run(command("READ of 1 word", READ, 32'h0000_0020, 16'd1));
    run(command("READ of 8 words", READ, 32'h0000_0300, 16'd8));
    run(command("READ of 364 words", READ, 32'h0000_2000, 16'd364));
    run(command("READ ending at 0xFFFF", READ, 32'h0000_FFF0, 16'd16));
    run(command("WRITE of 1 word", WRITE, 32'h0000_0040, 16'd1, 1));
    run(command("WRITE of 365 words", WRITE, 32'h0000_3000, 16'd365, 365));
    run(command("READ back of the WRITE", READ, 32'h0000_3000, 16'd20));
    run(command("WRITE with 3 spare payload bytes", WRITE, 32'h0000_0050, 16'd2, 2));
    run(command("WRITE ending at 0xFFFF", WRITE, 32'h0000_FFFE, 16'd2, 2));
    run(arp_command("ARP request"));

    // trace read-out, done and then armed and triggered
    registers[TRACE_STATUS] = 32'h0000_0503;
    run(command("TRACE_READ of 4 entries", TRACE_READ, 32'd10, 16'd4));
    run(command("TRACE_READ of 121 entries to entry 4095", TRACE_READ, 32'd3975, 16'd121));
    registers[TRACE_STATUS] = 32'h0000_0601;
    run(command("TRACE_READ while armed", TRACE_READ, 32'd0, 16'd1));
    registers[TRACE_STATUS] = 32'h0000_0606;
    run(command("TRACE_READ while triggered", TRACE_READ, 32'd0, 16'd2));
    registers[TRACE_STATUS] = 32'h0000_0700;
    run(command("TRACE_READ while idle", TRACE_READ, 32'd7, 16'd1));
  endtask

  task automatic refused_commands();
    command_t c;
    bytes_t   p;
    int       lengths [8] = '{0, 1, 2, 3, 5, 8, 10, 11};
    run(command("READ of 0 words", READ, 32'h0000_0020, 16'd0));
    run(command("READ of 365 words", READ, 32'h0000_0020, 16'd365));
    run(command("READ past 0xFFFF", READ, 32'h0000_FFF0, 16'd17));
    run(command("READ at 0x10000", READ, 32'h0001_0000, 16'd1));
    run(command("READ at 0xFFFFFFFF", READ, 32'hFFFF_FFFF, 16'd1));
    run(command("WRITE of 0 words", WRITE, 32'h0000_0040, 16'd0));
    run(command("WRITE of 366 words", WRITE, 32'h0000_0040, 16'd366, 365));
    run(command("WRITE short of its data", WRITE, 32'h0000_0040, 16'd4, 3));
    run(command("WRITE past 0xFFFF", WRITE, 32'h0000_FFFF, 16'd2, 2));
    run(command("TRACE_READ of 0 entries", TRACE_READ, 32'h0, 16'd0));
    run(command("TRACE_READ of 122 entries", TRACE_READ, 32'h0, 16'd122));
    run(command("TRACE_READ past entry 4095", TRACE_READ, 32'd4000, 16'd97));
    run(command("TRACE_READ at 0x10000", TRACE_READ, 32'h0001_0000, 16'd1));
    run(command("opcode 0x00", 8'h00, 32'h0, 16'd1));
    run(command("opcode 0x07", 8'h07, 32'h0, 16'd1));
    run(command("opcode 0x81", 8'h81, 32'h0, 16'd1));
    run(command("opcode 0xFF", 8'hFF, 32'h0, 16'd1));
    run(command("COMMIT of head 4", COMMIT, 32'd4, 16'd0));
    run(command("RESET of mask 0", RESET, 32'h0, 16'd0));
    run(command("RESET of mask 0x100", RESET, 32'h100, 16'd0));
    run(command("RESET of core and tx", RESET, 32'h05, 16'd0));
    run(command("RESET of every domain", RESET, 32'hFF, 16'd0));

    // short payloads, missing header bytes read as zero
    for (int k = 0; k < 8; k++) begin
      p = header(PING, 32'h1122_3344, 16'h0005, 16'(next_sequence));
      next_sequence += 7;
      while (p.size() > lengths[k]) void'(p.pop_back());
      c = make_command($sformatf("PING of %0d payload bytes", lengths[k]), p);
      run(c);
    end
    p = header(READ, 32'h0000_0100, 16'h0002, 16'(next_sequence));
    next_sequence += 7;
    void'(p.pop_back());
    run(make_command("READ of 11 payload bytes", p));
  endtask

  task automatic commit_commands();
    command_t c;

    // live head, armed clears at its ROTATION token
    commit_delay[1]      = 400;
    rotation_at_clear[1] = 32'd4711;
    c = command("COMMIT of live head 1", COMMIT, 32'd1, 16'd0);
    c.rotation = 32'd4711;
    c.head     = 1;
    send(c);
    c = command("PING queued behind the COMMIT", PING, 32'h0, 16'd0);
    send(c);
    wait_idle();
    $display("tb_cmd_decoder: %-48s status 00, rotation 4711", "COMMIT of live head 1");

    // head armed already
    armed[2] = 1'b1;
    clear_armed_at[2] = -1;
    c = command("COMMIT of armed head 2", COMMIT, 32'd2, 16'd0);
    c.status = 8'h02;
    run(c);
    armed[2] = 1'b0;

    // commit to a lost head applies at once
    head_lost[3] = 1'b1;
    c = command("COMMIT of lost head 3", COMMIT, 32'd3, 16'd0);
    c.status = 8'h01;
    run(c);
    head_lost[3] = 1'b0;

    // head goes lost while armed
    commit_delay[0] = -1;
    c = command("COMMIT of head 0, lost while armed", COMMIT, 32'd0, 16'd0);
    c.status = 8'h01;
    send(c);
    wait (armed[0]);
    repeat (200) @(negedge core_clk);
    head_lost[0] = 1'b1;
    lost_wait_start = cycle;
    wait_idle();
    $display("tb_cmd_decoder: %-48s status 01", "COMMIT of head 0, lost while armed");
    head_lost[0] = 1'b0;
    armed[0] = 1'b0;
    commit_delay[0] = 300;
  endtask

  task automatic reset_commands();
    command_t   c;
    logic [7:0] masks [8] = '{8'h02, 8'h10, 8'hF0, 8'h08, 8'h04, 8'h0C, 8'h01, 8'h02};
    for (int k = 0; k < 8; k++) begin
      c = command($sformatf("RESET of mask %02x", masks[k]), RESET, 32'(masks[k]), 16'd0);
      run(c);
      if (masks[k][0]) wait (core_rst_n);
      repeat (TX_HOLD_CYCLES + 1100) @(negedge core_clk);
      check_counters($sformatf("after RESET %02x", masks[k]));
      lost_reset_command = 1'b0;
    end
  endtask

  task automatic arbiter_turns();
    debug_on = 1'b1;
    run(command("READ of 364 words beside the debug port", READ, 32'h0000_1000, 16'd364));
    run(command("WRITE of 300 words beside the debug port", WRITE, 32'h0000_4000, 16'd300, 300));
    commit_delay[1]      = 2000;
    rotation_at_clear[1] = 32'd99;
    begin
      command_t c;
      c = command("COMMIT polled beside the debug port", COMMIT, 32'd1, 16'd0);
      c.rotation = 32'd99;
      run(c);
    end
    debug_on = 1'b0;
    $display("tb_cmd_decoder: %0d debug requests, %0d decoder requests granted with the debug port waiting",
             debug_requests, turns_checked);
  endtask

  // resets of core, tx and rx alone in the middle of a command
  task automatic resets_in_traffic();
    command_t c;

    // core reset in the middle of a long response
    send(command("READ of 364 words cut by a core reset", READ, 32'h0000_0800, 16'd364));
    wait (receiving && words.size() > 50);
    @(negedge core_clk);
    core_resets++;
    lost_reset_command = 1'b1;
    core_arst_n        = 1'b0;
    expected_responses = 0;
    expected_refused   = 0;
    expected_arp       = 0;
    expected_resent    = 0;
    repeat (CORE_HOLD_CYCLES) @(negedge core_clk);
    core_arst_n = 1'b1;
    wait (core_rst_n);
    lost_reset_command = 1'b0;
    reset_write_due    = 1'b0;
    send(command("PING right after the core reset", PING, 32'h0, 16'd0));
    send(command("READ after the core reset", READ, 32'h0000_0800, 16'd4));
    wait_idle();
    check_counters("after a core reset in a response");
    $display("tb_cmd_decoder: %-48s", "core reset in a 364-word response");

    // tx reset in the middle of a response, whose rest the packer drops
    send(command("READ of 200 words cut by a tx reset", READ, 32'h0000_0900, 16'd200));
    wait (receiving && words.size() > 30);
    @(posedge core_clk);
    tx_resets++;
    response_cut = 1'b1;
    tx_in_reset  = 1'b1;
    repeat (TX_HOLD_CYCLES) @(posedge core_clk);
    tx_in_reset = 1'b0;
    send(command("PING after the tx reset", PING, 32'h0, 16'd0));
    send(command("READ after the tx reset", READ, 32'h0000_0900, 16'd4));
    wait_idle();
    if (response_cut) error("response", "the response cut by a tx reset never ended");
    check_counters("after a tx reset in a response");
    $display("tb_cmd_decoder: %-48s", "tx reset in a 200-word response");

    // rx reset with one command held and three in the ring, which are lost
    ready_percent = 0;
    send(command("PING held through an rx reset", PING, 32'h0, 16'd0));
    for (int i = 0; i < 3; i++) send(command("PING lost to an rx reset", PING, 32'h0, 16'd0));
    wait (holding && pending.size() == 3);
    @(negedge core_clk);
    rx_resets++;
    rx_in_reset = 1'b1;
    pending.delete();
    pending_slot.delete();
    next_fill_slot = (current_slot + 1) % 4;
    ready_percent = 80;
    repeat (CORE_HOLD_CYCLES) @(negedge core_clk);
    rx_in_reset = 1'b0;
    send(command("PING right after the rx reset", PING, 32'h0, 16'd0));
    send(command("READ after the rx reset", READ, 32'h0000_0A00, 16'd4));
    wait_idle();
    check_counters("after an rx reset with a command held");
    $display("tb_cmd_decoder: %-48s", "rx reset with one command held, three lost");
  endtask

  // resends from a few fixed sources
  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } source_t;

  source_t sources [6];

  function automatic command_t from(input command_t c, input int source, input logic [15:0] number);
    bytes_t p = c.payload;
    if (p.size() > 3) begin
      p[2] = number[15:8];
      p[3] = number[7:0];
    end
    c          = make_command(c.name, p);
    c.src_mac  = sources[source].mac;
    c.src_ip   = sources[source].ip;
    c.src_port = sources[source].port;
    return c;
  endfunction

  // the same command again, from a new MAC address of the same source
  function automatic command_t again(input command_t c, input string name);
    c.name    = name;
    c.src_mac = {16'h0200, $urandom()};
    return c;
  endfunction

  task automatic expect_resend(input command_t c, input bit resend);
    int taken_before = taken;
    send(c);
    wait (taken > taken_before);
    if (current_resend != resend)
      error("resend", $sformatf("the testbench's table takes %s as %s", c.name, resend ? "new" : "a resend"));
    wait_idle();
    $display("tb_cmd_decoder: %-48s %s", c.name, resend ? "resent" : "run");
  endtask

  task automatic board_reset();
    @(negedge core_clk);
    board_reset_pin_n = 1'b0;
    core_arst_n = 1'b0;
    core_resets++;
    clear_kept();
    expected_responses = 0;
    expected_refused   = 0;
    expected_arp       = 0;
    expected_resent    = 0;
    repeat (20) @(negedge core_clk);
    board_reset_pin_n = 1'b1;
    core_arst_n = 1'b1;
    wait (core_rst_n);
    repeat (5) @(negedge core_clk);
  endtask

  task automatic resent_commands();
    command_t c;
    command_t first;
    int       resent_before;
    foreach (sources[i]) begin
      sources[i].mac  = {16'h0200, 32'h1000 + 32'(i)};
      sources[i].ip   = 32'hC0A8_0A10 + 32'(i);
      sources[i].port = 16'h5000 + 16'(i);
    end
    sources[5].ip = sources[0].ip;
    board_reset();

    // a WRITE resent makes no access and gets the kept answer
    c = from(command("WRITE from source 0", WRITE, 32'h0000_6000, 16'd3, 3), 0, 16'h0010);
    expect_resend(c, 1'b0);
    expect_resend(again(c, "WRITE from source 0 resent"), 1'b1);
    expect_resend(again(c, "WRITE from source 0 resent twice"), 1'b1);

    // the same address with another port is another source
    expect_resend(from(command("WRITE from source 0's address, other port", WRITE, 32'h0000_6000, 16'd3, 3), 5,
                       16'h0010), 1'b0);

    // a READ resent after its registers changed gives the old values
    first = from(command("READ of 364 words from source 1", READ, 32'h0000_2400, 16'd364), 1, 16'h0020);
    expect_resend(first, 1'b0);
    for (int i = 0; i < 364; i++) registers[16'h2400 + 16'(i)] = $urandom();
    ready_percent = 100;
    expect_resend(again(first, "READ of 364 words resent"), 1'b1);
    $display("tb_cmd_decoder: resent READ of 364 words, first word %0d and last word %0d cycles after the take",
             first_word_cycle - take_cycle, last_word_cycle - take_cycle);
    if (first_word_cycle - take_cycle != 16 || last_word_cycle - take_cycle != 383)
      error("resend", $sformatf("368 resent words taken %0d to %0d cycles after the take, the page gives 16 to 383",
                                first_word_cycle - take_cycle, last_word_cycle - take_cycle));
    ready_percent = 80;

    // a new number runs, and its answer replaces the kept one
    expect_resend(from(command("READ from source 1, next number", READ, 32'h0000_2400, 16'd2), 1, 16'h0021), 1'b0);
    expect_resend(again(first, "READ of 364 words with the old number"), 1'b0);

    // refused and busy answers are kept and resent as they were
    resent_before = expected_refused;
    c = from(command("READ of 0 words from source 2", READ, 32'h0000_0010, 16'd0), 2, 16'h0030);
    expect_resend(c, 1'b0);
    expect_resend(again(c, "READ of 0 words resent"), 1'b1);
    if (expected_refused != resent_before + 1) error("resend", "a resent refusal was counted as refused");
    armed[2] = 1'b1;
    clear_armed_at[2] = -1;
    c = from(command("COMMIT of armed head 2 from source 2", COMMIT, 32'd2, 16'd0), 2, 16'h0031);
    c.status = 8'h02;
    expect_resend(c, 1'b0);
    armed[2] = 1'b0;
    expect_resend(again(c, "COMMIT of head 2 resent after it disarmed"), 1'b1);

    // a payload shorter than 12 bytes is neither kept nor matched
    c = from(command("PING from source 2", PING, 32'h0, 16'd0), 2, 16'h0032);
    expect_resend(c, 1'b0);
    begin
      command_t short_ping = c;
      void'(short_ping.payload.pop_back());
      short_ping = make_command("PING of 11 bytes from source 2, same number", short_ping.payload);
      short_ping.src_mac  = sources[2].mac;
      short_ping.src_ip   = sources[2].ip;
      short_ping.src_port = sources[2].port;
      expect_resend(short_ping, 1'b0);
      expect_resend(again(short_ping, "PING of 11 bytes resent"), 1'b0);
    end
    expect_resend(again(c, "PING from source 2 resent after short ones"), 1'b1);

    // an ARP request between a command and its resend changes nothing
    run(arp_command("ARP request between"));
    expect_resend(again(c, "PING from source 2 resent after an ARP request"), 1'b1);

    // RESET of core is kept through its own reset and resent without one
    c = from(command("RESET of core from source 3", RESET, 32'h01, 16'd0), 3, 16'h0040);
    expect_resend(c, 1'b0);
    wait (core_rst_n);
    repeat (TX_HOLD_CYCLES) @(negedge core_clk);
    expect_resend(again(c, "RESET of core resent after the reset"), 1'b1);
    if (core_rst_n !== 1'b1) error("resend", "a resent RESET of core reset the core");

    // RESET of tx likewise
    c = from(command("RESET of tx from source 4", RESET, 32'h04, 16'd0), 4, 16'h0050);
    expect_resend(c, 1'b0);
    repeat (TX_HOLD_CYCLES + 1100) @(negedge core_clk);
    expect_resend(again(c, "RESET of tx resent"), 1'b1);
    check_counters("resends");

    // Sources 3 and 4 took the entries of sources 0 and 5, the two written
    // first, and source 1's entry is now the oldest. A resend does not renew
    // its entry, so source 2's is the next to go.
    expect_resend(from(command("PING from source 0, replaced", PING, 32'h0, 16'd0), 0, 16'h0010), 1'b0);
    expect_resend(from(command("PING from source 2, kept", PING, 32'h0, 16'd0), 2, 16'h0032), 1'b1);
    expect_resend(from(command("PING from source 1, replaced", PING, 32'h0, 16'd0), 1, 16'h0020), 1'b0);
    expect_resend(from(command("PING from source 2, replaced after its resend", PING, 32'h0, 16'd0), 2, 16'h0032),
                  1'b0);
    expect_resend(again(c, "RESET of tx resent again"), 1'b1);

    // the board reset empties the table
    board_reset();
    expect_resend(from(command("PING from source 1 after the board reset", PING, 32'h0, 16'd0), 1, 16'h0021),
                  1'b0);
    check_counters("resends after the board reset");
  endtask

  // A tx reset from the reset port ends 0 to 4 cycles after the grant of
  // the decoder's own tx reset write, whose answer follows 1 to 3 cycles
  // after the grant.
  task automatic tx_reset_race();
    for (int k = 0; k < 10; k++) begin
      command_t c;
      c = command($sformatf("RESET of tx, port reset ending %0d after", k % 5), RESET, 32'h04, 16'd0);
      @(posedge core_clk);
      tx_in_reset = 1'b1;
      tx_busy_port <= 1'b1;
      tx_resets++;
      port_reset_end = k % 5;
      race_round = 1'b1;
      send(c);
      wait_idle();
      race_round = 1'b0;
      repeat (TX_HOLD_CYCLES + 1100) @(negedge core_clk);
      if (port_reset_end >= 0) error("tx-reset-race", "the decoder wrote no DOMAIN_RESET");
      $display("tb_cmd_decoder: %-48s", c.name);
    end
    check_counters("tx reset race");
  endtask

  // mixed commands back to back, four in the ring
  task automatic mixed_commands(input int count);
    for (int i = 0; i < count; i++) begin
      command_t c;
      case ($urandom_range(7))
        0: c = command("mixed READ", READ, 32'($urandom_range(16'hDFFF)), 16'($urandom_range(40, 1)));
        1: begin
          int count_words = $urandom_range(40, 1);
          c = command("mixed WRITE", WRITE, 32'h0000_5000 + 32'($urandom_range(4095)), 16'(count_words),
                      count_words);
        end
        2: c = command("mixed PING", PING, 32'($urandom()), 16'($urandom()));
        3: c = arp_command("mixed ARP");
        4: c = command("mixed unknown opcode", 8'h40 + 8'($urandom_range(63)), 32'h0, 16'd1);
        5: c = command("mixed TRACE_READ", TRACE_READ, 32'h0, 16'd1);
        6: c = command("mixed READ of 0 words", READ, 32'h10, 16'd0);
        default: c = command("mixed bad RESET", RESET, 32'h0000_0105, 16'd0);
      endcase
      send(c);
    end
    wait_idle();
    $display("tb_cmd_decoder: %0d mixed commands", count);
  endtask

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fairness_limit = (plant == 4) ? 0 : 1;
    $timeformat(-9, 0, " ns", 0);
    clear_kept();

    // planted faults of the decoder's own logic
    if (plant == 11) force decoder.resend = 1'b0;
    if (plant == 13) force decoder.oldest_entry = 2'd0;
    $display("tb_cmd_decoder: seed %0d, plant %0d", seed, plant);

    #(100000);
    board_reset_pin_n = 1'b1;
    core_arst_n = 1'b1;
    wait (core_rst_n);
    repeat (5) @(negedge core_clk);

    basic_commands();
    check_counters("basic commands");
    refused_commands();
    check_counters("refused commands");
    commit_commands();
    check_counters("COMMIT");
    arbiter_turns();
    check_counters("arbiter turns");
    ready_percent = 30;
    scramble = 1'b1;
    mixed_commands(60);
    ready_percent = 100;
    mixed_commands(40);
    ready_percent = 80;
    check_counters("mixed commands");
    resets_in_traffic();
    reset_commands();
    tx_reset_race();
    resent_commands();

    $display("tb_cmd_decoder: %0d commands sent, %0d taken, %0d responses checked, %0d core resets, %0d tx resets, %0d rx resets",
             sent_count, taken, checked, core_resets, tx_resets, rx_resets);
    finish();
  end

  // A COMMIT to a head that goes lost stops waiting.
  always @(posedge core_clk)
    if (lost_wait_start >= 0 && !holding) lost_wait_start = -1;
    else if (lost_wait_start >= 0 && cycle > lost_wait_start + 200) begin
      error("commit-wait", "the COMMIT still waits 200 cycles after its head went lost");
      lost_wait_start = -1;
    end

  // Stop a run that hangs.
  initial begin
    #(20.0e9);
    error("time-out", "the run did not finish in 20 ms");
    finish();
  end

endmodule
