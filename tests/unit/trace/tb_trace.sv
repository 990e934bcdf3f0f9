// Trace capture testbench

`timescale 1ps / 1ps

module tb_trace;

  localparam int DEPTH = 4096;
  localparam int SOURCE_TOKENS    = 8;
  localparam int SOURCE_HEADS     = 9;
  localparam int SOURCE_SRAM      = 10;
  localparam int SOURCE_RESETS    = 11;
  localparam int SOURCE_DATAGRAMS = 12;
  localparam int SOURCE_MARKS     = 13;
  localparam int SOURCES          = 14;

  localparam logic [15:0] TRACE_CONTROL       = 16'h0700;
  localparam logic [15:0] TRACE_STATUS        = 16'h0701;
  localparam logic [15:0] TRACE_ENTRIES       = 16'h0702;
  localparam logic [15:0] TRACE_TRIGGER_INDEX = 16'h0703;
  localparam logic [15:0] TRACE_LOST          = 16'h0704;
  localparam logic [15:0] TRACE_WRITTEN       = 16'h0705;
  localparam logic [15:0] TRACE_CLASSES       = 16'h0708;
  localparam logic [15:0] TRACE_SELECT        = 16'h0709;
  localparam logic [15:0] TRACE_PIXEL_FIRST   = 16'h070A;
  localparam logic [15:0] TRACE_PIXEL_LAST    = 16'h070B;
  localparam logic [15:0] TRACE_PRE           = 16'h070C;
  localparam logic [15:0] TRACE_POST          = 16'h070D;
  localparam logic [15:0] TRACE_TRIGGER       = 16'h070E;
  localparam logic [15:0] TRACE_MATCH_HI      = 16'h0710;
  localparam logic [15:0] TRACE_MATCH_LO      = 16'h0711;
  localparam logic [15:0] TRACE_MASK_HI       = 16'h0712;
  localparam logic [15:0] TRACE_MASK_LO       = 16'h0713;
  localparam logic [15:0] WINDOW              = 16'h4000;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_DONE = 3;

  // settings
  string  test;
  int     plant = 0;
  int     seed = 1;
  longint core_half = 10000;
  longint sram_half = 3757;

  // clocks and resets
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sram_rst_n = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  always #(sram_half) sram_clk = ~sram_clk;

  // unit under test
  logic [7:0]            verdict_valid = '0;
  logic [7:0][55:0]      verdict = '0;
  logic                  obs_token_valid = 1'b0;
  logic [135:0]          obs_token = '0;
  logic [3:0]            head_lost = '1;
  logic [3:0][5:0][31:0] head_counters = '0;
  logic                  sram_event_valid = 1'b0;
  logic [22:0]           sram_event = '0;
  logic [7:0]            domain_reset_req = '0;
  logic [31:0]           datagrams_sent = '0;
  logic [31:0]           points_sent = '0;
  logic [31:0]           datagrams_flushed = '0;
  logic                  reg_valid = 1'b0;
  logic                  reg_write = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ready;
  logic                  reg_rvalid;
  logic [31:0]           reg_rdata;

  pg_trace dut (
    .core_clk, .core_rst_n, .sram_clk, .sram_rst_n,
    .verdict_valid, .verdict, .obs_token_valid, .obs_token, .head_lost, .head_counters,
    .sram_event_valid, .sram_event, .domain_reset_req,
    .datagrams_sent, .points_sent, .datagrams_flushed,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rvalid, .reg_rdata
  );

  // Every stimulus changes at a falling edge, so the value at the port in
  // core cycle c is the one sampled at the rising edge that ends it. The
  // stamp count runs from the unit's own reset like a flop, and tick never
  // resets, so the model can order events across resets.
  longint count = 0;
  longint tick = 0;

  always @(posedge core_clk) begin
    tick <= tick + 1;
    if (!core_rst_n) count <= 0;
    else count <= count + 1;
  end

  // errors by check
  int errors = 0;
  int check_errors [string];

  function automatic void error(input string check, input string message);
    errors++;
    if (!check_errors.exists(check)) check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= 5)
      $display("tb_trace: ERROR at %0t ps: %s: %s", $time, check, message);
  endfunction

  function automatic logic [31:0] random32();
    return $urandom();
  endfunction

  function automatic int random_below(input int limit);
    return int'($urandom() % limit);
  endfunction

  function automatic longint pixel_index(input int head, input int channel, input int bin);
    return longint'((head * 32 + channel) * 1800 + bin);
  endfunction

  function automatic logic [31:0] gray(input logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  // register shadow: each write applies from the cycle after its accept
  typedef struct {
    longint      from_tick;
    logic [31:0] value;
  } shadow_t;

  shadow_t shadow [logic [15:0]][$];

  function automatic logic [31:0] reset_value(input logic [15:0] address);
    case (address)
      TRACE_TRIGGER_INDEX: return 32'hFFFF_FFFF;
      TRACE_CLASSES:       return 32'h0000_00FE;
      TRACE_SELECT:        return 32'h0000_0FFF;
      TRACE_PIXEL_LAST:    return 32'h0003_FF07;
      TRACE_PRE:           return 32'd2048;
      TRACE_POST:          return 32'd2047;
      default:             return '0;
    endcase
  endfunction

  function automatic logic [31:0] reg_at(input logic [15:0] address, input longint at_tick);
    logic [31:0] value;
    value = reset_value(address);
    if (shadow.exists(address))
      foreach (shadow[address][i]) if (shadow[address][i].from_tick <= at_tick) value = shadow[address][i].value;
    return value;
  endfunction

  function automatic bit in_range(input logic [15:0] address, input logic [31:0] value);
    case (address)
      TRACE_PIXEL_FIRST, TRACE_PIXEL_LAST: return value[31:18] == '0 && value[10:0] < 11'd1800;
      TRACE_PRE, TRACE_POST:               return value < 32'd4096;
      default:                             return 1'b1;
    endcase
  endfunction

  function automatic bit is_rw(input logic [15:0] address);
    return address inside {TRACE_CLASSES, TRACE_SELECT, TRACE_PIXEL_FIRST, TRACE_PIXEL_LAST,
                           TRACE_PRE, TRACE_POST, TRACE_TRIGGER, TRACE_MATCH_HI, TRACE_MATCH_LO,
                           TRACE_MASK_HI, TRACE_MASK_LO};
  endfunction

  // control writes as the model sees them
  longint arm_ticks [$];
  longint stop_ticks [$];
  longint trigger_write_ticks [$];
  longint core_reset_ticks [$];
  int     arm_base = 0;

  // events at the ports
  typedef struct {
    int          source;
    longint      at_tick;
    longint      order;
    logic [95:0] bits;
    bit          passes;
    bit          mark;
    int          head_kind;
    int          steps;
    string       check;
  } event_t;

  event_t events [$];
  string  miss_check = "missing entry";

  // entry builders
  function automatic logic [95:0] verdict_entry(input int lane, input logic [55:0] value,
                                                input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    entry[63:60] = value[37:35] <= 3'd1 ? 4'd1 : 4'd2;
    entry[57:56] = 2'(lane >> 1);
    entry[55:0] = value;
    if (plant == 1) entry[57:56] = 2'(lane);
    return entry;
  endfunction

  function automatic logic [95:0] token_entry(input logic [135:0] token);
    logic [95:0] entry;
    logic [95:0] word;
    word = token[95:0];
    entry = '0;
    entry[95:64] = token[127:96];
    entry[63:60] = 4'd3;
    entry[57:56] = token[135:134];
    entry[55:54] = token[133:132];
    entry[53] = token[131];
    entry[52] = token[130];
    entry[51] = token[128];
    case (token[135:134])
      2'd0: entry[50:27] = word[91:68];
      2'd1: begin
        entry[50:46] = word[91:87];
        entry[45:35] = word[86:76];
        entry[34:32] = word[43:41];
        entry[31:0] = word[75:44];
        if (plant == 2) entry[34:32] = word[42:40];
      end
      2'd2: begin
        entry[50:46] = word[91:87];
        entry[45:35] = word[86:76];
        entry[34:33] = word[75:74];
        entry[32:17] = word[73:58];
        entry[16:9] = word[57:50];
      end
      default: ;
    endcase
    return entry;
  endfunction

  function automatic logic [95:0] head_entry(input int head, input int kind, input int steps,
                                             input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    entry[63:60] = 4'd4;
    entry[57:56] = 2'(head);
    entry[55:53] = 3'(kind);
    entry[52:50] = 3'(steps);
    if (plant == 3 && kind == 3) entry[55:53] = 3'd2;
    return entry;
  endfunction

  // The SRAM entries carry the core count at the pulse as a stamp, which the
  // checks take as the lower bound of the stamp.
  function automatic logic [95:0] sram_entry(input logic [22:0] value, input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    if (value[22:21] <= 2'd1) begin
      entry[63:60] = 4'd5;
      entry[57:55] = value[20:18];
      entry[54] = value[21];
      entry[53:36] = value[17:0];
      if (plant == 4) entry[54] = ~value[21];
    end else begin
      entry[63:60] = 4'd6;
      entry[57:56] = value[22:21] == 2'd2 ? 2'd0 : 2'd1;
    end
    return entry;
  endfunction

  function automatic logic [95:0] reset_entry(input logic [7:0] mask, input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    entry[63:60] = 4'd6;
    entry[57:56] = 2'd2;
    entry[55:48] = mask;
    if (plant == 5) entry[55:48] = {mask[0], mask[7:1]};
    return entry;
  endfunction

  function automatic logic [95:0] datagram_entry(input bit flushed, input int points,
                                                 input logic [31:0] sent, input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    entry[63:60] = 4'd7;
    entry[57] = flushed;
    entry[56:50] = 7'(points);
    entry[31:0] = sent;
    if (plant == 6) entry[31:0] = sent - 1;
    return entry;
  endfunction

  function automatic logic [95:0] mark_entry(input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    entry[63:60] = 4'd8;
    return entry;
  endfunction

  // sources and their entries
  function automatic int source_of(input logic [95:0] entry);
    case (entry[63:60])
      4'd1, 4'd2: return 2 * int'(entry[57:56]) + int'(entry[55]);
      4'd3:       return SOURCE_TOKENS;
      4'd4:       return SOURCE_HEADS;
      4'd5:       return SOURCE_SRAM;
      4'd6:       return entry[57:56] == 2'd2 ? SOURCE_RESETS : SOURCE_SRAM;
      4'd7:       return SOURCE_DATAGRAMS;
      4'd8:       return SOURCE_MARKS;
      default:    return -1;
    endcase
  endfunction

  function automatic string type_check(input logic [95:0] entry);
    case (entry[63:60])
      4'd1, 4'd2: return "verdict entry";
      4'd3:       return "token entry";
      4'd4:       return "head entry";
      4'd5:       return "sram entry";
      4'd6:       return "control entry";
      4'd7:       return "datagram entry";
      4'd8:       return "mark entry";
      default:    return "unexpected entry";
    endcase
  endfunction

  // SRAM stamps are not known to the cycle, so they are left out of the key.
  function automatic bit inexact_stamp(input logic [95:0] entry);
    return source_of(entry) == SOURCE_SRAM;
  endfunction

  function automatic string key_of(input logic [95:0] entry);
    logic [95:0] bare;
    bare = entry;
    bare[59:58] = 2'b00;
    if (inexact_stamp(bare)) bare[95:64] = '0;
    return $sformatf("%024h", bare);
  endfunction

  // filters, as the unit sees them in the cycle of the event
  function automatic bit filter_pass(input logic [95:0] entry, input longint at_tick);
    logic [31:0] classes;
    logic [31:0] select;
    logic [31:0] first;
    logic [31:0] last;
    int          kind;
    int          head;
    int          lane;
    bit          has_pixel;
    bit          has_lane;
    bit          has_head;
    logic [17:0] pixel;
    longint      index;
    kind = int'(entry[63:60]);
    if (kind == 8) return 1'b1;
    classes = reg_at(TRACE_CLASSES, at_tick);
    select = reg_at(TRACE_SELECT, at_tick);
    first = reg_at(TRACE_PIXEL_FIRST, at_tick);
    last = reg_at(TRACE_PIXEL_LAST, at_tick);
    if (!classes[kind]) return 1'b0;
    has_pixel = 1'b0;
    has_lane = 1'b0;
    has_head = 1'b0;
    head = 0;
    lane = 0;
    pixel = '0;
    index = 0;
    case (kind)
      1, 2: begin
        head = int'(entry[57:56]);
        lane = 2 * head + int'(entry[55]);
        pixel = entry[57:40];
        has_pixel = 1'b1;
        has_lane = 1'b1;
        has_head = 1'b1;
      end
      3: begin
        head = int'(entry[55:54]);
        has_head = 1'b1;
        if (entry[57:56] == 2'd1 || entry[57:56] == 2'd2) begin
          lane = 2 * head + int'(entry[50]);
          pixel = {entry[55:54], entry[50:46], entry[45:35]};
          has_pixel = 1'b1;
          has_lane = 1'b1;
        end
      end
      4: begin
        head = int'(entry[57:56]);
        has_head = 1'b1;
      end
      5: begin
        lane = int'(entry[57:55]);
        head = lane / 2;
        index = longint'(entry[53:36]);
        has_lane = 1'b1;
        has_head = 1'b1;
      end
      default: ;
    endcase
    if (has_head && !select[8 + head]) return 1'b0;
    if (has_lane && !select[lane] && plant != 7) return 1'b0;
    if (has_pixel && (pixel < first[17:0] || pixel > last[17:0])) return 1'b0;
    if (kind == 5 && (index < pixel_index(int'(first[17:16]), int'(first[15:11]), int'(first[10:0]))
                      || index > pixel_index(int'(last[17:16]), int'(last[15:11]), int'(last[10:0]))))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit trigger_match(input logic [95:0] entry, input longint at_tick);
    logic [63:0] match;
    logic [63:0] mask;
    if (!reg_at(TRACE_TRIGGER, at_tick)[0]) return 1'b0;
    match = {reg_at(TRACE_MATCH_HI, at_tick), reg_at(TRACE_MATCH_LO, at_tick)};
    mask = {reg_at(TRACE_MASK_HI, at_tick), reg_at(TRACE_MASK_LO, at_tick)};
    if (plant != 8) mask &= ~(64'h3 << 58);
    return ((entry[63:0] ^ match) & mask) == '0;
  endfunction

  function automatic void add_event(input int source, input longint order, input logic [95:0] bits,
                                    input int head_kind = 0, input int steps = 0, input bit mark = 1'b0);
    event_t item;
    item.source = source;
    item.at_tick = tick;
    item.order = order;
    item.bits = bits;
    item.passes = filter_pass(bits, tick);
    item.mark = mark;
    item.head_kind = head_kind;
    item.steps = steps;
    item.check = miss_check;
    events.push_back(item);
  endfunction

  // register bus, one request at a time
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          id;
  } request_t;

  request_t    requests [$];
  request_t    bus_current;
  int          bus_state = 0;
  longint      bus_offer_tick = 0;
  longint      bus_accept_tick = 0;
  int          bus_next_id = 0;
  logic [31:0] bus_results [int];
  longint      bus_accepts [int];

  function automatic int bus_post(input bit write, input logic [15:0] address, input logic [31:0] data);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.id = bus_next_id++;
    requests.push_back(request);
    return request.id;
  endfunction

  // apply an accepted write to the model
  function automatic void bus_accepted(input request_t request);
    if (!request.write) return;
    if (is_rw(request.address) && in_range(request.address, request.data)) begin
      shadow_t entry;
      entry.from_tick = tick + 1;
      entry.value = request.data;
      shadow[request.address].push_back(entry);
    end
    if (request.address == TRACE_CONTROL) begin
      if (request.data[0]) arm_ticks.push_back(tick);
      else if (request.data[1]) stop_ticks.push_back(tick);
      else if (request.data[2]) begin
        trigger_write_ticks.push_back(tick);
        add_event(SOURCE_MARKS, tick, mark_entry(32'(count)), 0, 0, 1'b1);
      end
    end
  endfunction

  task automatic bus_complete(input logic [31:0] data);
    bus_results[bus_current.id] = data;
    bus_accepts[bus_current.id] = bus_accept_tick;
    bus_state = 0;
  endtask

  // The answer must come exactly two cycles after the accept cycle, and no
  // request is taken in the cycle between.
  task automatic bus_tick();
    case (bus_state)
      2: begin
        reg_valid = 1'b0;
        if (reg_ready && core_rst_n)
          error("bus timing", "ready in the cycle after an accept");
        if (reg_rvalid) begin
          error("bus timing", $sformatf("answer one cycle after the accept of 0x%04h", bus_current.address));
          bus_complete(reg_rdata);
        end else bus_state = 3;
      end
      3: begin
        if (reg_rvalid) begin
          if (tick - bus_accept_tick != 2)
            error("bus timing", $sformatf("answer %0d cycles after the accept of 0x%04h",
                                          tick - bus_accept_tick, bus_current.address));
          bus_complete(reg_rdata);
        end else if (tick - bus_accept_tick > 20) begin
          error("bus timing", $sformatf("no answer to 0x%04h", bus_current.address));
          bus_complete(32'hDEAD_DEAD);
        end
      end
      default: if (reg_rvalid) error("bus timing", "answer without a request");
    endcase
    if (bus_state == 0 && requests.size() > 0) begin
      bus_current = requests.pop_front();
      reg_valid = 1'b1;
      reg_write = bus_current.write;
      reg_addr = bus_current.address;
      reg_wdata = bus_current.data;
      bus_offer_tick = tick;
      bus_state = 1;
    end
    if (bus_state == 1) begin
      if (reg_ready && core_rst_n) begin
        bus_accept_tick = tick;
        bus_accepted(bus_current);
        bus_state = 2;
      end else if (tick - bus_offer_tick > 200) begin
        error("bus timing", $sformatf("request to 0x%04h not taken in 200 cycles", bus_current.address));
        reg_valid = 1'b0;
        bus_complete(32'hDEAD_DEAD);
      end
    end
  endtask

  // one core cycle: clear the pulses, run the bus, and leave the caller in
  // the next cycle to stage its events
  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(negedge core_clk);
      verdict_valid = '0;
      obs_token_valid = 1'b0;
      domain_reset_req = '0;
      #1;
      bus_tick();
    end
  endtask

  task automatic bus_wait(input int id);
    while (!bus_results.exists(id)) step();
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    int id;
    id = bus_post(1'b0, address, '0);
    bus_wait(id);
    data = bus_results[id];
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    int id;
    id = bus_post(1'b1, address, data);
    bus_wait(id);
  endtask

  // sources
  logic [31:0] head_binary [4][6];

  initial foreach (head_binary[h, k]) head_binary[h][k] = '0;

  function automatic void stage_verdict(input int lane, input logic [55:0] value);
    verdict_valid[lane] = 1'b1;
    verdict[lane] = value;
    add_event(lane, tick, verdict_entry(lane, value, 32'(count)));
  endfunction

  function automatic void stage_token(input logic [135:0] token);
    obs_token_valid = 1'b1;
    obs_token = token;
    add_event(SOURCE_TOKENS, tick, token_entry(token));
  endfunction

  // A head event is picked into its slot two cycles after the change.
  function automatic void stage_head_step(input int head, input int counter, input int steps);
    int stamp_delay;
    stamp_delay = plant == 9 ? 3 : 2;
    head_binary[head][counter] += 32'(steps);
    head_counters[head][counter] = gray(head_binary[head][counter]);
    add_event(SOURCE_HEADS, tick + 2, head_entry(head, counter + 1, steps, 32'(count + stamp_delay)),
              head * 8 + counter + 1, steps);
  endfunction

  function automatic void stage_head_lost(input int head, input bit lost);
    if (head_lost[head] == lost) return;
    head_lost[head] = lost;
    add_event(SOURCE_HEADS, tick + 2, head_entry(head, lost ? 0 : 1, 1, 32'(count + 2)),
              head * 8 + (lost ? 0 : 1), 1);
  endfunction

  function automatic void stage_reset_request(input logic [7:0] mask);
    domain_reset_req = mask;
    add_event(SOURCE_RESETS, tick, reset_entry(mask, 32'(count)));
  endfunction

  function automatic void stage_datagram(input int points, input bit flushed);
    datagrams_sent += 1;
    points_sent += 32'(points);
    if (flushed) datagrams_flushed += 1;
    add_event(SOURCE_DATAGRAMS, tick, datagram_entry(flushed, points, datagrams_sent, 32'(count)));
  endfunction

  // SRAM events leave the wrapper at most once in four SRAM cycles, from
  // their own clock.
  logic [22:0] sram_queue [$];
  int          sram_gap = 0;
  int          sram_spacing = 4;
  int          sram_sent = 0;

  always @(negedge sram_clk) begin
    sram_event_valid = 1'b0;
    if (!sram_rst_n) sram_gap = 0;
    else if (sram_gap > 0) sram_gap--;
    else if (sram_queue.size() > 0) begin
      sram_event = sram_queue.pop_front();
      sram_event_valid = 1'b1;
      sram_gap = sram_spacing - 1;
      sram_sent++;
      add_event(SOURCE_SRAM, tick + 6, sram_entry(sram_event, 32'(count)));
    end
  end

  function automatic logic [22:0] sram_access(input int lane, input bit write, input int pixel);
    return {1'b0, write, 3'(lane), 18'(pixel)};
  endfunction

  localparam logic [22:0] SRAM_CLEAR_START = {2'd2, 21'd0};
  localparam logic [22:0] SRAM_CLEAR_DONE  = {2'd3, 21'd0};

  // stimulus values
  function automatic logic [55:0] make_verdict(input int lane, input int cause, input int channel,
                                               input int bin);
    logic [55:0] value;
    logic [31:0] r;
    r = random32();
    value = '0;
    value[55:51] = {1'(lane & 1), 4'(channel)};
    value[50:40] = 11'(bin);
    value[39:38] = r[1:0];
    value[37:35] = 3'(cause);
    if (cause <= 2) value[34:30] = r[6:2];
    if (cause == 5) begin
      value[29:28] = 2'(lane >> 1);
      value[27:23] = {1'(lane & 1), 4'(channel)} + (r[7] ? 5'd1 : -5'd1);
    end
    if (cause == 6) begin
      value[29:28] = 2'(lane >> 1) + 2'(1 + r[9:8] % 3);
      value[27:23] = r[14:10];
    end
    value[22:0] = 23'(random32());
    return value;
  endfunction

  function automatic logic [55:0] random_verdict(input int lane);
    return make_verdict(lane, random_below(8), random_below(16), random_below(1800));
  endfunction

  // A token carries fields that the entry drops (codes, parameters, pulse
  // intervals and the CRC byte), so they are filled with noise.
  function automatic logic [135:0] make_token(input int kind, input int head, input int channel,
                                              input int bin, input logic [31:0] stamp);
    logic [135:0] token;
    logic [31:0]  r;
    r = random32();
    token = '0;
    token[135:134] = 2'(kind);
    token[133:132] = 2'(head);
    token[127:96] = stamp;
    case (kind)
      0: begin
        token[95:92] = 4'h1;
        token[91:68] = 24'(random32());
        token[67:29] = {7'(random32()), random32()};
        token[131] = r[0];
        token[130] = r[1];
      end
      1: begin
        token[95:92] = 4'h2;
        token[91:87] = 5'(channel);
        token[86:76] = 11'(bin);
        token[75:44] = random32();
        token[43:41] = 3'(r[4:2] % 5);
        token[40:17] = 24'(random32());
        token[128] = r[5];
      end
      2: begin
        token[95:92] = 4'h3;
        token[91:87] = 5'(channel);
        token[86:76] = 11'(bin);
        token[75:74] = r[7:6];
        token[73:58] = 16'(random32());
        token[57:50] = 8'(random32());
        token[49:26] = 24'(random32());
      end
      default: ;
    endcase
    if (kind != 3) token[7:0] = r[31:24];
    return token;
  endfunction

  function automatic logic [135:0] random_token(input logic [31:0] stamp);
    int head;
    head = random_below(4);
    return make_token(random_below(4), head, random_below(32), random_below(1800), stamp);
  endfunction

  // model of one capture with no event lost
  typedef struct {
    logic [95:0] bits;
    string       check;
  } expect_t;

  typedef struct {
    expect_t     kept [$];
    longint      trigger_index;
    longint      written;
    int          state;
    bit          triggered;
    bit          stopped;
  } capture_t;

  function automatic void sort_by_order(ref event_t list [$]);
    for (int i = 1; i < list.size(); i++) begin
      event_t item;
      int     j;
      item = list[i];
      j = i - 1;
      while (j >= 0 && list[j].order > item.order) begin
        list[j + 1] = list[j];
        j--;
      end
      list[j + 1] = item;
    end
  endfunction

  // events that the capture armed at arm_tick considers, up to end_tick
  function automatic void considered(input longint arm_tick, input longint end_tick,
                                     ref event_t list [$]);
    list.delete();
    foreach (events[i])
      if (events[i].at_tick > arm_tick && events[i].at_tick < end_tick) list.push_back(events[i]);
    sort_by_order(list);
  endfunction

  function automatic capture_t model_capture(input longint arm_tick, input longint stop_tick);
    capture_t    capture;
    event_t      list [$];
    expect_t     written [$];
    longint      trigger_at;
    longint      post;
    longint      pre;
    longint      first;
    considered(arm_tick, stop_tick, list);
    trigger_at = -1;
    post = 0;
    pre = 0;
    capture.state = STATE_ARMED;
    foreach (list[i]) begin
      expect_t item;
      if (!list[i].passes) continue;
      if (list[i].mark && trigger_at >= 0) continue;
      item.bits = list[i].bits;
      item.check = list[i].check;
      if (trigger_at < 0 && (list[i].mark || trigger_match(item.bits, list[i].at_tick))) begin
        trigger_at = written.size();
        item.bits[58] = 1'b1;
        post = longint'(reg_at(TRACE_POST, list[i].at_tick));
        pre = longint'(reg_at(TRACE_PRE, list[i].at_tick));
        if (plant == 10) pre = pre + 1;
      end
      written.push_back(item);
      if (trigger_at >= 0 && written.size() == trigger_at + 1 + post) begin
        capture.state = STATE_DONE;
        break;
      end
    end
    capture.written = written.size();
    capture.triggered = trigger_at >= 0;
    if (capture.triggered) begin
      if (pre > trigger_at) pre = trigger_at;
      if (pre > 4095 - post) pre = 4095 - post;
      first = trigger_at - pre;
      capture.trigger_index = pre;
      if (capture.state != STATE_DONE) capture.state = STATE_TRIGGERED;
    end else begin
      first = written.size() > DEPTH ? written.size() - DEPTH : 0;
      capture.trigger_index = 32'hFFFF_FFFF;
    end
    for (longint i = first; i < written.size(); i++) capture.kept.push_back(written[i]);
    capture.stopped = 1'b0;
    if (stop_tick < 64'h7FFF_FFFF_FFFF_FFFF && capture.state != STATE_DONE) begin
      capture.state = STATE_DONE;
      capture.stopped = 1'b1;
    end
    return capture;
  endfunction

  // read-out through the window
  typedef struct {
    logic [31:0] status;
    logic [31:0] entries;
    logic [31:0] trigger_index;
    logic [31:0] lost;
    logic [31:0] written;
    logic [95:0] entry [$];
  } readout_t;

  task automatic read_entry(input int number, output logic [95:0] entry);
    logic [31:0] words [3];
    for (int w = 0; w < 3; w++) bus_read(WINDOW + 16'(4 * number + w), words[w]);
    entry = {words[0], words[1], words[2]};
  endtask

  task automatic read_capture(output readout_t readout);
    logic [31:0] word;
    logic [95:0] entry;
    int          count_read;
    bus_read(TRACE_STATUS, readout.status);
    bus_read(TRACE_ENTRIES, readout.entries);
    bus_read(TRACE_TRIGGER_INDEX, readout.trigger_index);
    bus_read(TRACE_LOST, readout.lost);
    bus_read(TRACE_WRITTEN, readout.written);
    count_read = readout.entries > DEPTH ? DEPTH : int'(readout.entries);
    readout.entry.delete();
    for (int e = 0; e < count_read; e++) begin
      read_entry(e, entry);
      readout.entry.push_back(entry);
    end
    if (count_read < DEPTH) begin
      read_entry(count_read, entry);
      if (entry != '0) error("window", $sformatf("entry %0d at TRACE_ENTRIES reads %024h", count_read, entry));
    end
    if (count_read > 0) begin
      bus_read(WINDOW + 16'(3), word);
      if (word != '0) error("window", $sformatf("word 3 of entry 0 reads %08h", word));
      bus_read(WINDOW + 16'(4 * (count_read - 1) + 3), word);
      if (word != '0) error("window", $sformatf("word 3 of entry %0d reads %08h", count_read - 1, word));
    end
  endtask

  function automatic string show(input logic [95:0] entry);
    return $sformatf("%08h_%08h_%08h", entry[95:64], entry[63:32], entry[31:0]);
  endfunction

  // compare a read-out with the model entry by entry
  function automatic void compare_entries(input expect_t expected [$], input logic [95:0] actual [$],
                                          input string label);
    int     wanted [string][$];
    int     paired [$];
    bit     used [];
    bit     explained [];
    int     unmatched [$];
    bit     order_reported;
    used = new[expected.size()];
    explained = new[expected.size()];
    foreach (expected[j]) wanted[key_of(expected[j].bits)].push_back(j);
    foreach (actual[i]) begin
      string key;
      key = key_of(actual[i]);
      if (wanted.exists(key) && wanted[key].size() > 0) begin
        int j;
        j = wanted[key].pop_front();
        used[j] = 1'b1;
        paired.push_back(j);
      end else begin
        paired.push_back(-1);
        unmatched.push_back(i);
      end
    end

    // classify an entry that the model does not expect
    foreach (unmatched[u]) begin
      logic [95:0] entry;
      bit          done;
      entry = actual[unmatched[u]];
      done = 1'b0;
      foreach (events[k])
        if (!done && !events[k].passes && key_of(events[k].bits) == key_of(entry)) begin
          error("filter", $sformatf("%s: entry %0d %s is an event that the filters block", label,
                                    unmatched[u], show(entry)));
          done = 1'b1;
        end
      foreach (expected[j])
        if (!done && !used[j] && !explained[j] && expected[j].bits[63:60] == entry[63:60]
            && (inexact_stamp(entry) || expected[j].bits[95:64] == entry[95:64])) begin
          error(type_check(entry), $sformatf("%s: entry %0d is %s, expected %s", label, unmatched[u],
                                             show(entry), show(expected[j].bits)));
          explained[j] = 1'b1;
          done = 1'b1;
        end
      foreach (expected[j])
        if (!done && !used[j] && !explained[j] && expected[j].bits[63:60] == entry[63:60]
            && expected[j].bits[57:0] == entry[57:0]) begin
          error("stamp", $sformatf("%s: entry %0d has stamp %0d, expected %0d (%s)", label,
                                   unmatched[u], entry[95:64], expected[j].bits[95:64], show(entry)));
          explained[j] = 1'b1;
          done = 1'b1;
        end
      if (!done)
        error("unexpected entry", $sformatf("%s: entry %0d %s matches no event", label, unmatched[u],
                                            show(entry)));
    end
    foreach (expected[j])
      if (!used[j] && !explained[j])
        error(expected[j].check, $sformatf("%s: expected entry %s (number %0d) is missing", label,
                                           show(expected[j].bits), j));

    // order, marks and SRAM stamps of the paired entries
    order_reported = 1'b0;
    foreach (actual[i]) begin
      int j;
      j = paired[i];
      if (j < 0) continue;
      if (unmatched.size() == 0 && expected.size() == actual.size() && j != i && !order_reported) begin
        error("order", $sformatf("%s: entry %0d %s is number %0d in the model", label, i,
                                 show(actual[i]), j));
        order_reported = 1'b1;
      end
      if (actual[i][59] != expected[j].bits[59])
        error("loss mark", $sformatf("%s: entry %0d %s has loss bit %0b", label, i, show(actual[i]),
                                     actual[i][59]));
      if (actual[i][58] != expected[j].bits[58])
        error("trigger", $sformatf("%s: entry %0d %s has trigger bit %0b", label, i, show(actual[i]),
                                   actual[i][58]));
      if (inexact_stamp(actual[i])
          && (actual[i][95:64] < expected[j].bits[95:64] || actual[i][95:64] > expected[j].bits[95:64] + 16))
        error("stamp", $sformatf("%s: SRAM entry %0d has stamp %0d, its pulse was in cycle %0d", label, i,
                                 actual[i][95:64], expected[j].bits[95:64]));
    end
  endfunction

  function automatic void check_value(input string check, input string what, input logic [31:0] actual,
                                      input logic [31:0] expected);
    if (actual !== expected)
      error(check, $sformatf("%s reads 0x%08h, expected 0x%08h", what, actual, expected));
  endfunction

  // Check the capture armed at the last arm against the model.
  task automatic check_capture(input string label);
    capture_t    capture;
    readout_t    readout;
    longint      stop_tick;
    logic [31:0] status;
    stop_tick = 64'h7FFF_FFFF_FFFF_FFFF;
    if (stop_ticks.size() > 0 && stop_ticks[$] > arm_ticks[$]) stop_tick = stop_ticks[$];
    capture = model_capture(arm_ticks[$], stop_tick);
    read_capture(readout);
    status = {16'd0, 8'(arm_ticks.size() - arm_base), 3'd0, capture.stopped, 1'b0,
              capture.triggered, 2'(capture.state)};
    check_value("status", {label, ": TRACE_STATUS"}, readout.status, status);
    check_value("counts", {label, ": TRACE_ENTRIES"}, readout.entries, 32'(capture.kept.size()));
    check_value("counts", {label, ": TRACE_TRIGGER_INDEX"}, readout.trigger_index, 32'(capture.trigger_index));
    check_value("counts", {label, ": TRACE_WRITTEN"}, readout.written, 32'(capture.written));
    check_value("lost count", {label, ": TRACE_LOST"}, readout.lost, 32'd0);
    compare_entries(capture.kept, readout.entry, label);
    $display("tb_trace: %s: %0d entries kept of %0d written, trigger index %0d, state %0d", label,
             readout.entries, readout.written, $signed(readout.trigger_index), readout.status[1:0]);
  endtask

  // capture control
  task automatic arm();
    bus_write(TRACE_CONTROL, 32'h1);
  endtask

  task automatic stop();
    bus_write(TRACE_CONTROL, 32'h2);
  endtask

  task automatic trigger_write();
    bus_write(TRACE_CONTROL, 32'h4);
  endtask

  task automatic set_defaults();
    bus_write(TRACE_CLASSES, 32'h0000_00FE);
    bus_write(TRACE_SELECT, 32'h0000_0FFF);
    bus_write(TRACE_PIXEL_FIRST, 32'h0);
    bus_write(TRACE_PIXEL_LAST, 32'h0003_FF07);
    bus_write(TRACE_PRE, 32'd2048);
    bus_write(TRACE_POST, 32'd2047);
    bus_write(TRACE_TRIGGER, 32'h0);
    bus_write(TRACE_MATCH_HI, 32'h0);
    bus_write(TRACE_MATCH_LO, 32'h0);
    bus_write(TRACE_MASK_HI, 32'h0);
    bus_write(TRACE_MASK_LO, 32'h0);
  endtask

  // core reset, released on a clock edge like the unit's reset buffer
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_ticks.push_back(tick);
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    foreach (shadow[address]) begin
      shadow_t entry;
      entry.from_tick = tick;
      entry.value = reset_value(address);
      shadow[address].push_back(entry);
    end
    arm_base = arm_ticks.size();
  endtask

  task automatic sram_reset(input int cycles);
    @(negedge sram_clk);
    sram_rst_n = 1'b0;
    repeat (cycles) @(posedge sram_clk);
    #1;
    sram_rst_n = 1'b1;
  endtask

  // Registers: reset values, writes in and out of range, read-only registers
  task automatic test_registers();
    logic [15:0] addresses [$];
    logic [31:0] value;
    logic [31:0] written [logic [15:0]];
    addresses = '{TRACE_STATUS, TRACE_ENTRIES, TRACE_TRIGGER_INDEX, TRACE_LOST, TRACE_WRITTEN,
                  TRACE_CLASSES, TRACE_SELECT, TRACE_PIXEL_FIRST, TRACE_PIXEL_LAST, TRACE_PRE,
                  TRACE_POST, TRACE_TRIGGER, TRACE_MATCH_HI, TRACE_MATCH_LO, TRACE_MASK_HI,
                  TRACE_MASK_LO};
    $display("tb_trace: registers: reset values");
    foreach (addresses[i]) begin
      bus_read(addresses[i], value);
      check_value("reset value", $sformatf("register 0x%04h", addresses[i]), value,
                  reset_value(addresses[i]) ^ (plant == 11 && addresses[i] == TRACE_PRE ? 32'h1 : 32'h0));
    end
    foreach (addresses[i]) ;
    begin
      logic [15:0] unused [$];
      unused = '{16'h0706, 16'h0707, 16'h070F, 16'h0714, 16'h07FF};
      foreach (unused[i]) begin
        bus_read(unused[i], value);
        check_value("reset value", $sformatf("unused address 0x%04h", unused[i]), value, 32'h0);
      end
    end
    bus_read(WINDOW, value);
    check_value("window", "window word 0x4000 after reset", value, 32'h0);
    bus_read(16'h7FFF, value);
    check_value("window", "window word 0x7FFF after reset", value, 32'h0);

    $display("tb_trace: registers: writes in range");
    written[TRACE_CLASSES] = 32'h0000_00AA;
    written[TRACE_SELECT] = 32'h0000_05A3;
    written[TRACE_PIXEL_FIRST] = {14'd0, 2'd2, 5'd17, 11'd1234};
    written[TRACE_PIXEL_LAST] = {14'd0, 2'd3, 5'd5, 11'd1799};
    written[TRACE_PRE] = 32'd4095;
    written[TRACE_POST] = 32'd0;
    written[TRACE_TRIGGER] = 32'h1;
    written[TRACE_MATCH_HI] = random32();
    written[TRACE_MATCH_LO] = random32();
    written[TRACE_MASK_HI] = random32();
    written[TRACE_MASK_LO] = random32();
    foreach (written[address]) bus_write(address, written[address]);
    foreach (written[address]) begin
      bus_read(address, value);
      check_value("register write", $sformatf("register 0x%04h", address), value,
                  written[address] ^ (plant == 13 && address == TRACE_SELECT ? 32'h1 : 32'h0));
    end

    $display("tb_trace: registers: writes out of range and to read-only registers");
    bus_write(TRACE_PRE, 32'd4096);
    bus_write(TRACE_POST, 32'hFFFF_FFFF);
    bus_write(TRACE_PIXEL_FIRST, {14'd0, 2'd1, 5'd3, 11'd1800});
    bus_write(TRACE_PIXEL_LAST, {14'd0, 2'd0, 5'd0, 11'd2047});
    foreach (written[address]) begin
      bus_read(address, value);
      check_value("register write", $sformatf("register 0x%04h after a write out of range", address),
                  value, written[address]);
    end
    for (int i = 0; i < 5; i++) begin
      bus_write(addresses[i], 32'h0000_1234);
      bus_read(addresses[i], value);
      check_value("register write", $sformatf("read-only register 0x%04h after a write", addresses[i]),
                  value, reset_value(addresses[i]));
    end
  endtask

  // Formats: every event kind of every source once or more, sparse enough
  // that the write order is the port order
  task automatic test_formats();
    int gap;
    gap = 20;
    set_defaults();
    points_sent = 32'h0000_0FF0;
    datagrams_sent = 32'hFFFF_FFF0;
    datagrams_flushed = 32'h0000_0005;
    step(10);
    arm();
    step(5);

    $display("tb_trace: formats: verdicts of every lane and cause");
    for (int lane = 0; lane < 8; lane++)
      for (int cause = 0; cause < 8; cause++) begin
        stage_verdict(lane, make_verdict(lane, cause, random_below(16), random_below(1800)));
        step(gap);
      end

    $display("tb_trace: formats: tokens of every kind and head");
    for (int round = 0; round < 3; round++)
      for (int kind = 0; kind < 4; kind++)
        for (int head = 0; head < 4; head++) begin
          logic [31:0] stamp;
          stamp = round == 2 ? random32() : 32'(count - 6);
          stage_token(make_token(kind, head, random_below(32), random_below(1800), stamp));
          step(gap);
        end

    $display("tb_trace: formats: head link events of every kind and head");
    for (int head = 0; head < 4; head++) begin
      stage_head_lost(head, 1'b0);
      step(gap);
      for (int counter = 1; counter <= 5; counter++)
        for (int steps = 1; steps <= 2; steps++) begin
          stage_head_step(head, counter, steps);
          step(gap);
        end
      stage_head_lost(head, 1'b1);
      step(gap);
    end

    $display("tb_trace: formats: SRAM events of every lane and kind");
    sram_queue.push_back(SRAM_CLEAR_START);
    step(gap);
    for (int lane = 0; lane < 8; lane++)
      for (int write = 0; write < 2; write++) begin
        sram_queue.push_back(sram_access(lane, write[0], random_below(230400)));
        step(gap);
      end
    sram_queue.push_back(sram_access(7, 1'b1, 230399));
    step(gap);
    sram_queue.push_back(SRAM_CLEAR_DONE);
    step(gap);

    $display("tb_trace: formats: reset requests and datagrams");
    for (int i = 0; i < 8; i++) begin
      stage_reset_request(8'(1 << i) | (i == 7 ? 8'hF2 : 8'h0));
      step(gap);
    end
    for (int i = 0; i < 12; i++) begin
      stage_datagram(i == 0 ? 1 : i == 1 ? 122 : 1 + random_below(122), i[0]);
      step(gap);
    end

    $display("tb_trace: formats: a mark and the events after it");
    trigger_write();
    step(gap);
    stage_verdict(3, random_verdict(3));
    step(gap);
    stage_token(random_token(32'(count - 6)));
    step(40);
    stop();
    step(5);
    check_capture("formats");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "formats";
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_trace: test %s, seed %0d, plant %0d", test, seed, plant);

    repeat (3) @(posedge sram_clk);
    #1;
    sram_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    step(4);

    case (test)
      "registers": test_registers();
      "formats":   test_formats();
      default: error("setup", $sformatf("no test %s", test));
    endcase

    step(10);
    foreach (check_errors[check]) $display("tb_trace: error: %s, %0d times", check, check_errors[check]);
    if (errors == 0) $display("tb_trace: PASS");
    else $display("tb_trace: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
