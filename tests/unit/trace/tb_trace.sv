// Trace capture testbench

`timescale 1ps / 1ps

interface tb_trace_ports;

  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic sram_rst_n = 1'b1;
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
  longint count = 0;
  longint tick = 0;

  // Every stimulus changes at a falling edge, so the value at the port in
  // core cycle c is the one sampled at the rising edge that ends it. The
  // stamp count runs from the unit's own reset like a flop, and tick never
  // resets, so the model can order events across resets.
  always @(posedge core_clk) begin
    tick <= tick + 1;
    if (!core_rst_n) count <= 0;
    else count <= count + 1;
  end

endinterface

class tb_trace_bench;

  virtual tb_trace_ports vif;


  localparam int DEPTH = 4096;
  localparam int SOURCE_TOKENS    = 8;
  localparam int SOURCE_HEADS     = 9;
  localparam int SOURCE_SRAM      = 10;
  localparam int SOURCE_RESETS    = 11;
  localparam int SOURCE_DATAGRAMS = 12;
  localparam int SOURCE_MARKS     = 13;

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

  localparam int STATE_ARMED = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_DONE = 3;

  // settings
  bit     verbose = 1'b0;
  string  test;
  int     plant = 0;
  int     seed = 1;

  // errors by check
  int errors = 0;
  int check_errors [string];

  string check_context = "";

  function void error(input string name, input string message);
    string check;
    check = check_context == "" ? name : {name, " in ", check_context};
    errors++;
    if (!check_errors.exists(check)) check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= 5)
      $display("tb_trace: ERROR at %0t ps: %s: %s", $time, check, message);
  endfunction

  function logic [31:0] random32();
    return $urandom();
  endfunction

  function int random_below(input int limit);
    return int'($urandom() % limit);
  endfunction

  function longint pixel_index(input int head, input int channel, input int bin);
    return longint'((head * 32 + channel) * 1800 + bin);
  endfunction

  function logic [31:0] gray(input logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  // register shadow: each write applies from the cycle after its accept
  typedef struct {
    longint      from_tick;
    logic [31:0] value;
  } shadow_t;

  shadow_t shadow [logic [15:0]][$];

  function logic [31:0] reset_value(input logic [15:0] address);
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

  function logic [31:0] reg_at(input logic [15:0] address, input longint at_tick);
    logic [31:0] value;
    value = reset_value(address);
    if (shadow.exists(address))
      foreach (shadow[address][i]) if (shadow[address][i].from_tick <= at_tick) value = shadow[address][i].value;
    return value;
  endfunction

  function bit in_range(input logic [15:0] address, input logic [31:0] value);
    case (address)
      TRACE_PIXEL_FIRST, TRACE_PIXEL_LAST: return value[31:18] == '0 && value[10:0] < 11'd1800;
      TRACE_PRE, TRACE_POST:               return value < 32'd4096;
      default:                             return 1'b1;
    endcase
  endfunction

  function bit is_rw(input logic [15:0] address);
    return address inside {TRACE_CLASSES, TRACE_SELECT, TRACE_PIXEL_FIRST, TRACE_PIXEL_LAST,
                           TRACE_PRE, TRACE_POST, TRACE_TRIGGER, TRACE_MATCH_HI, TRACE_MATCH_LO,
                           TRACE_MASK_HI, TRACE_MASK_LO};
  endfunction

  // control writes as the model sees them
  longint arm_ticks [$];
  longint stop_ticks [$];
  int     arm_base = 0;

  // events at the ports
  typedef struct {
    int          source;
    longint      at_tick;
    longint      order;
    logic [95:0] bits;
    bit          passes;
    bit          mark;
    bit          optional;
    int          head_kind;
    int          steps;
    string       check;
  } event_t;

  event_t events [$];
  string  miss_check = "missing entry";

  // entry builders
  function logic [95:0] verdict_entry(input int lane, input logic [55:0] value,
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

  function logic [95:0] token_entry(input logic [135:0] token);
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

  function logic [95:0] head_entry(input int head, input int kind, input int steps,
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
  function logic [95:0] sram_entry(input logic [22:0] value, input logic [31:0] stamp);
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

  function logic [95:0] reset_entry(input logic [7:0] mask, input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    entry[63:60] = 4'd6;
    entry[57:56] = 2'd2;
    entry[55:48] = mask;
    if (plant == 5) entry[55:48] = {mask[0], mask[7:1]};
    return entry;
  endfunction

  function logic [95:0] datagram_entry(input bit flushed, input int points,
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

  function logic [95:0] mark_entry(input logic [31:0] stamp);
    logic [95:0] entry;
    entry = '0;
    entry[95:64] = stamp;
    entry[63:60] = 4'd8;
    return entry;
  endfunction

  // sources and their entries
  function int source_of(input logic [95:0] entry);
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

  function string type_check(input logic [95:0] entry);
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
  function bit inexact_stamp(input logic [95:0] entry);
    return source_of(entry) == SOURCE_SRAM;
  endfunction

  function string key_of(input logic [95:0] entry);
    logic [95:0] bare;
    bare = entry;
    bare[59:58] = 2'b00;
    if (inexact_stamp(bare)) bare[95:64] = '0;
    return $sformatf("%024h", bare);
  endfunction

  // filters, as the unit sees them in the cycle of the event
  function bit filter_pass(input logic [95:0] entry, input longint at_tick);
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

  function bit trigger_match(input logic [95:0] entry, input longint at_tick);
    logic [63:0] match;
    logic [63:0] mask;
    if (!reg_at(TRACE_TRIGGER, at_tick)[0] || plant == 21) return 1'b0;
    match = {reg_at(TRACE_MATCH_HI, at_tick), reg_at(TRACE_MATCH_LO, at_tick)};
    mask = {reg_at(TRACE_MASK_HI, at_tick), reg_at(TRACE_MASK_LO, at_tick)};
    if (plant != 8) mask &= ~(64'h3 << 58);
    return ((entry[63:0] ^ match) & mask) == '0;
  endfunction

  function void add_event(input int source, input longint order, input logic [95:0] bits,
                                    input int head_kind = 0, input int steps = 0, input bit mark = 1'b0);
    event_t item;
    item.source = source;
    item.at_tick = vif.tick;
    item.order = order;
    item.bits = bits;
    item.passes = filter_pass(bits, vif.tick);
    item.mark = mark;
    item.optional = 1'b0;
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

  function int bus_post(input bit write, input logic [15:0] address, input logic [31:0] data);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.id = bus_next_id++;
    requests.push_back(request);
    return request.id;
  endfunction

  // apply an accepted write to the model
  function void bus_accepted(input request_t request);
    if (!request.write) return;
    if (is_rw(request.address) && in_range(request.address, request.data)) begin
      shadow_t entry;
      entry.from_tick = vif.tick + 1;
      entry.value = request.data;
      shadow[request.address].push_back(entry);
    end
    if (request.address == TRACE_CONTROL) begin
      if (request.data[0]) arm_ticks.push_back(vif.tick);
      else if (request.data[1]) stop_ticks.push_back(vif.tick);
      else if (request.data[2]) begin
        add_event(SOURCE_MARKS, vif.tick, mark_entry(32'(vif.count)), 0, 0, 1'b1);
      end
    end
  endfunction

  task bus_complete(input logic [31:0] data);
    bus_results[bus_current.id] = data;
    bus_accepts[bus_current.id] = bus_accept_tick;
    bus_state = 0;
  endtask

  // The answer must come exactly two cycles after the accept cycle, and no
  // request is taken in the cycle between.
  task bus_tick();
    case (bus_state)
      2: begin
        vif.reg_valid = 1'b0;
        if (vif.reg_ready && vif.core_rst_n)
          error("bus timing", "ready in the cycle after an accept");
        if (vif.reg_rvalid) begin
          error("bus timing", $sformatf("answer one cycle after the accept of 0x%04h", bus_current.address));
          bus_complete(vif.reg_rdata);
        end else bus_state = 3;
      end
      3: begin
        if (vif.reg_rvalid) begin
          if (vif.tick - bus_accept_tick != (plant == 12 ? 3 : 2))
            error("bus timing", $sformatf("answer %0d cycles after the accept of 0x%04h",
                                          vif.tick - bus_accept_tick, bus_current.address));
          bus_complete(vif.reg_rdata);
        end else if (vif.tick - bus_accept_tick > 20) begin
          error("bus timing", $sformatf("no answer to 0x%04h", bus_current.address));
          bus_complete(32'hDEAD_DEAD);
        end
      end
      default: if (vif.reg_rvalid) error("bus timing", "answer without a request");
    endcase
    if (bus_state == 0 && requests.size() > 0) begin
      bus_current = requests.pop_front();
      vif.reg_valid = 1'b1;
      vif.reg_write = bus_current.write;
      vif.reg_addr = bus_current.address;
      vif.reg_wdata = bus_current.data;
      bus_offer_tick = vif.tick;
      bus_state = 1;
    end
    if (bus_state == 1) begin
      if (vif.reg_ready && vif.core_rst_n) begin
        bus_accept_tick = vif.tick;
        bus_accepted(bus_current);
        bus_state = 2;
      end else if (vif.tick - bus_offer_tick > 200) begin
        error("bus timing", $sformatf("request to 0x%04h not taken in 200 cycles", bus_current.address));
        vif.reg_valid = 1'b0;
        bus_complete(32'hDEAD_DEAD);
      end
    end
  endtask

  // one core cycle: clear the pulses, run the bus, and leave the caller in
  // the next cycle to stage its events
  task step(input int cycles = 1);
    repeat (cycles) begin
      @(negedge vif.core_clk);
      vif.verdict_valid = '0;
      vif.obs_token_valid = 1'b0;
      vif.domain_reset_req = '0;
      #1;
      bus_tick();
    end
  endtask

  task bus_wait(input int id);
    while (!bus_results.exists(id)) step();
  endtask

  task bus_read(input logic [15:0] address, output logic [31:0] data);
    int id;
    id = bus_post(1'b0, address, '0);
    bus_wait(id);
    data = bus_results[id];
  endtask

  task bus_write(input logic [15:0] address, input logic [31:0] data);
    int id;
    id = bus_post(1'b1, address, data);
    bus_wait(id);
  endtask

  // sources
  logic [31:0] head_binary [4][6];


  function void stage_verdict(input int lane, input logic [55:0] value);
    vif.verdict_valid[lane] = !(plant == 25 && lane == 0);
    vif.verdict[lane] = value;
    add_event(lane, vif.tick, verdict_entry(lane, value, 32'(vif.count)));
  endfunction

  function void stage_token(input logic [135:0] token);
    vif.obs_token_valid = 1'b1;
    vif.obs_token = token;
    add_event(SOURCE_TOKENS, vif.tick, token_entry(token));
  endfunction

  // A head event is picked into its slot three cycles after the change.
  function void stage_head_step(input int head, input int counter, input int steps);
    int stamp_delay;
    stamp_delay = plant == 9 ? 4 : 3;
    head_binary[head][counter] += 32'(steps);
    vif.head_counters[head][counter] = gray(head_binary[head][counter]);
    add_event(SOURCE_HEADS, vif.tick + 3, head_entry(head, counter + 1, steps, 32'(vif.count + stamp_delay)),
              head * 8 + counter + 1, steps);
  endfunction

  function void stage_head_lost(input int head, input bit lost);
    if (vif.head_lost[head] == lost) return;
    vif.head_lost[head] = lost;
    add_event(SOURCE_HEADS, vif.tick + 3, head_entry(head, lost ? 0 : 1, 1, 32'(vif.count + 3)),
              head * 8 + (lost ? 0 : 1), 1);
  endfunction

  function void stage_reset_request(input logic [7:0] mask);
    vif.domain_reset_req = mask;
    add_event(SOURCE_RESETS, vif.tick, reset_entry(mask, 32'(vif.count)));
  endfunction

  function void stage_datagram(input int points, input bit flushed);
    vif.datagrams_sent += 1;
    vif.points_sent += 32'(points);
    if (flushed) vif.datagrams_flushed += 1;
    add_event(SOURCE_DATAGRAMS, vif.tick, datagram_entry(flushed, points, vif.datagrams_sent, 32'(vif.count)));
  endfunction

  // SRAM events leave the wrapper at most once in four SRAM cycles, from
  // their own clock.
  logic [22:0] sram_queue [$];
  int          sram_gap = 0;
  int          sram_spacing = 4;

  task run_sram_events();
    forever begin
      @(negedge vif.sram_clk);
      vif.sram_event_valid = 1'b0;
      if (!vif.sram_rst_n) sram_gap = 0;
      else if (sram_gap > 0) sram_gap--;
      else if (sram_queue.size() > 0) begin
        vif.sram_event = sram_queue.pop_front();
        vif.sram_event_valid = 1'b1;
        sram_gap = sram_spacing - 1;
        add_event(SOURCE_SRAM, vif.tick + 6, sram_entry(vif.sram_event, 32'(vif.count)));
      end
    end
  endtask

  function logic [22:0] sram_access(input int lane, input bit write, input int pixel);
    return {1'b0, write, 3'(lane), 18'(pixel)};
  endfunction

  localparam logic [22:0] SRAM_CLEAR_START = {2'd2, 21'd0};
  localparam logic [22:0] SRAM_CLEAR_DONE  = {2'd3, 21'd0};

  // stimulus values
  function logic [55:0] make_verdict(input int lane, input int cause, input int channel,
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

  function logic [55:0] random_verdict(input int lane);
    return make_verdict(lane, random_below(8), random_below(16), random_below(1800));
  endfunction

  // A token carries fields that the entry drops (codes, parameters, pulse
  // intervals and the CRC byte), so they are filled with noise.
  function logic [135:0] make_token(input int kind, input int head, input int channel,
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

  function logic [135:0] random_token(input logic [31:0] stamp);
    int head;
    head = random_below(4);
    return make_token(random_below(4), head, random_below(32), random_below(1800), stamp);
  endfunction

  // model of one capture with no event lost
  typedef struct {
    logic [95:0] bits;
    string       check;
    bit          optional;
  } expect_t;

  typedef struct {
    expect_t     kept [$];
    longint      trigger_index;
    longint      written;
    int          state;
    bit          triggered;
    bit          stopped;
  } capture_t;

  function void sort_by_order(ref event_t list [$]);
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
  function void considered(input longint arm_tick, input longint end_tick,
                                     ref event_t list [$]);
    list.delete();
    foreach (events[i])
      if (events[i].at_tick > arm_tick && events[i].at_tick < end_tick) list.push_back(events[i]);
    sort_by_order(list);
    if (plant == 19 && list.size() > 2) begin
      event_t first;
      first = list[0];
      list[0] = list[1];
      list[1] = first;
    end
  endfunction

  // An event alone in the slots is written three cycles after it is at its
  // port (input register, slot, entry register), and the depths in force in
  // that cycle are the ones that the trigger entry takes.
  localparam int WRITE_DELAY = 3;

  function capture_t model_capture(input longint arm_tick, input longint stop_tick);
    capture_t    capture;
    event_t      list [$];
    expect_t     written [$];
    longint      trigger_at;
    longint      post;
    longint      pre;
    longint      room;
    longint      first;
    considered(arm_tick, stop_tick, list);
    trigger_at = -1;
    post = 0;
    pre = 0;
    room = 4095;
    capture.state = STATE_ARMED;
    foreach (list[i]) begin
      expect_t item;
      if (!list[i].passes) continue;
      if (list[i].mark && trigger_at >= 0) continue;
      item.bits = list[i].bits;
      item.check = list[i].check;
      item.optional = list[i].optional || (stop_tick - list[i].at_tick <= 16 && plant != 32);
      if (trigger_at < 0 && (list[i].mark || trigger_match(item.bits, list[i].at_tick))) begin
        trigger_at = written.size();
        item.bits[58] = 1'b1;
        post = longint'(reg_at(TRACE_POST, list[i].at_tick + WRITE_DELAY));
        pre = longint'(reg_at(TRACE_PRE, list[i].at_tick + WRITE_DELAY));
        room = 4095 - post;
        if (plant == 10) pre = pre + 1;
        if (plant == 34) begin
          pre = longint'(reg_at(TRACE_PRE, list[i].at_tick + WRITE_DELAY - 1));
          room = 4095 - longint'(reg_at(TRACE_POST, list[i].at_tick + WRITE_DELAY - 1));
        end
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
      if (pre > room) pre = room;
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

  task read_entry(input int number, output logic [95:0] entry);
    logic [31:0] words [3];
    for (int w = 0; w < 3; w++) bus_read(WINDOW + 16'(4 * number + w), words[w]);
    entry = {words[0], words[1], words[2]};
  endtask

  task read_capture(output readout_t readout);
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

  function string show(input logic [95:0] entry);
    return $sformatf("%08h_%08h_%08h", entry[95:64], entry[63:32], entry[31:0]);
  endfunction

  // compare a read-out with the model entry by entry
  function void compare_entries(input expect_t expected [$], input logic [95:0] actual [$],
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

  function void check_value(input string check, input string what, input logic [31:0] actual,
                                      input logic [31:0] expected);
    if (actual !== expected)
      error(check, $sformatf("%s reads 0x%08h, expected 0x%08h", what, actual, expected));
  endfunction

  // Check the capture armed at the last arm against the model.
  task check_capture(input string label);
    capture_t    capture;
    readout_t    readout;
    longint      stop_tick;
    logic [31:0] status;
    stop_tick = 64'h7FFF_FFFF_FFFF_FFFF;
    if (stop_ticks.size() > 0 && stop_ticks[$] > arm_ticks[$]) stop_tick = stop_ticks[$];
    capture = model_capture(arm_ticks[$], stop_tick);
    read_capture(readout);
    begin
      bit      present [string];
      expect_t kept [$];
      foreach (readout.entry[i]) present[key_of(readout.entry[i])] = 1'b1;
      foreach (capture.kept[i])
        if (!capture.kept[i].optional || present.exists(key_of(capture.kept[i].bits)))
          kept.push_back(capture.kept[i]);
      capture.written -= capture.kept.size() - kept.size();
      capture.kept = kept;
    end
    status = {16'd0, 8'(arm_ticks.size() - arm_base), 3'd0, capture.stopped ^ (plant == 15), 1'b0,
              capture.triggered, 2'(capture.state)};
    if (readout.entries > DEPTH)
      error("buffer bound", $sformatf("%s: TRACE_ENTRIES reads %0d, more than the buffer holds", label,
                                      readout.entries));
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
  task arm();
    bus_write(TRACE_CONTROL, 32'h1);
  endtask

  task stop();
    bus_write(TRACE_CONTROL, 32'h2);
  endtask

  task trigger_write();
    bus_write(TRACE_CONTROL, 32'h4);
  endtask

  task set_defaults();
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

  // Registers: reset values, writes in and out of range, read-only registers
  task test_registers();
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
    bus_write(WINDOW + 16'd5, 32'h0000_5678);
    bus_read(WINDOW + 16'd5, value);
    check_value("register write", "window word after a write", value, 32'h0);
    for (int i = 0; i < 5; i++) begin
      bus_write(addresses[i], 32'h0000_1234);
      bus_read(addresses[i], value);
      check_value("register write", $sformatf("read-only register 0x%04h after a write", addresses[i]),
                  value, reset_value(addresses[i]));
    end
  endtask

  // Formats: every event kind of every source once or more, sparse enough
  // that the write order is the port order
  task test_formats();
    int gap;
    gap = 20;
    set_defaults();
    vif.points_sent = 32'h0000_0FF0;
    vif.datagrams_sent = 32'hFFFF_FFF0;
    vif.datagrams_flushed = 32'h0000_0005;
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
          stamp = round == 2 ? random32() : 32'(vif.count - 6);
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
    stage_token(random_token(32'(vif.count - 6)));
    step(40);
    stop();
    step(5);
    check_capture("formats");
  endtask

  // dense captures: every entry must be one of its source's events, in
  // order, and every event that it skipped must be counted and marked
  longint excuse_from = -1;
  longint excuse_to = -1;
  bit     hold_case = 1'b0;

  task check_dense(input string label, input int strict_source = -1, input bit head_marks = 1'b0);
    readout_t readout;
    event_t   list [$];
    longint   stop_tick;
    longint   lost_min;
    longint   lost_max;
    longint   events_total;
    stop_tick = 64'h7FFF_FFFF_FFFF_FFFF;
    if (stop_ticks.size() > 0 && stop_ticks[$] > arm_ticks[$]) stop_tick = stop_ticks[$];
    considered(arm_ticks[$], stop_tick, list);
    read_capture(readout);
    lost_min = 0;
    lost_max = 0;
    events_total = 0;
    for (int source = 0; source < SOURCE_MARKS; source++) begin
      event_t      expected [$];
      logic [95:0] actual [$];
      int          j;
      longint      lost;
      longint      runs;
      if (source == SOURCE_HEADS) continue;
      foreach (list[i]) if (list[i].passes && list[i].source == source) expected.push_back(list[i]);
      foreach (readout.entry[i]) if (source_of(readout.entry[i]) == source) actual.push_back(readout.entry[i]);
      events_total += expected.size();
      j = 0;
      lost = 0;
      runs = 0;
      foreach (actual[i]) begin
        int     from;
        longint skipped;
        from = j;
        skipped = 0;
        while (j < expected.size() && key_of(expected[j].bits) != key_of(actual[i])) begin
          if (!(source == SOURCE_SRAM && expected[j].at_tick >= excuse_from && expected[j].at_tick <= excuse_to))
            skipped++;
          j++;
        end
        if (j == expected.size()) begin
          error("unexpected entry", $sformatf("%s: entry %s of source %0d is none of its later events",
                                              label, show(actual[i]), source));
          j = from;
          continue;
        end
        if (actual[i][59] != (skipped > 0 ^ (plant == 20 && i == 0)))
          error("loss mark", $sformatf("%s: entry %s of source %0d after %0d lost events", label,
                                       show(actual[i]), source, skipped));
        if (actual[i][58])
          error("trigger", $sformatf("%s: entry %s has the trigger bit", label, show(actual[i])));
        if (inexact_stamp(actual[i])
            && (actual[i][95:64] < expected[j].bits[95:64] || actual[i][95:64] > expected[j].bits[95:64] + 16))
          error("stamp", $sformatf("%s: SRAM entry %s, its pulse was in cycle %0d", label, show(actual[i]),
                                   expected[j].bits[95:64]));
        lost += skipped;
        if (skipped > 0) runs++;
        j++;
      end
      for (; j < expected.size(); j++)
        if (!(source == SOURCE_SRAM && expected[j].at_tick >= excuse_from && expected[j].at_tick <= excuse_to))
          lost++;
      if (source == strict_source && lost > 0)
        error("merge rate", $sformatf("%s: source %0d lost %0d of %0d events", label, source, lost,
                                      expected.size()));
      lost_max += lost;
      lost_min += (hold_case && source == SOURCE_SRAM) ? runs : lost;
      if (lost > 0 || verbose)
        $display("tb_trace: %s: source %0d, %0d events, %0d entries, %0d lost", label, source,
                 expected.size(), actual.size(), lost);
      if (verbose && source == SOURCE_SRAM) begin
        foreach (expected[k]) $display("tb_trace: event tick %0d %s", expected[k].at_tick, show(expected[k].bits));
        foreach (actual[k]) $display("tb_trace: entry %s", show(actual[k]));
      end
    end

    // head link steps add up per head and kind
    begin
      longint steps [int];
      longint recorded [int];
      longint head_lost_steps;
      bit     head_marked;
      head_lost_steps = 0;
      head_marked = 1'b0;
      foreach (list[i])
        if (list[i].passes && list[i].source == SOURCE_HEADS) begin
          if (!steps.exists(list[i].head_kind)) steps[list[i].head_kind] = 0;
          steps[list[i].head_kind] += list[i].steps;
          events_total += list[i].steps;
        end
      foreach (readout.entry[i])
        if (source_of(readout.entry[i]) == SOURCE_HEADS) begin
          int key;
          key = int'(readout.entry[i][57:56]) * 8 + int'(readout.entry[i][55:53]);
          if (!recorded.exists(key)) recorded[key] = 0;
          recorded[key] += readout.entry[i][52:50];
          if (readout.entry[i][52:50] == 3'd0)
            error("head entry", $sformatf("%s: head entry %s stands for no step", label, show(readout.entry[i])));
          if (readout.entry[i][59]) head_marked = 1'b1;
        end
      foreach (recorded[key])
        if (!steps.exists(key) || recorded[key] > steps[key])
          error("head entry", $sformatf("%s: head %0d kind %0d has %0d steps in entries, %0d at the port",
                                        label, key / 8, key % 8, recorded[key], steps.exists(key) ? steps[key] : 0));
      foreach (steps[key]) head_lost_steps += steps[key] - (recorded.exists(key) ? recorded[key] : 0);
      if (head_lost_steps == 0 && head_marked)
        error("loss mark", $sformatf("%s: a head entry is marked but no step was lost", label));
      if (head_marks && head_lost_steps > 0 && (!head_marked || plant == 33))
        error("loss mark", $sformatf("%s: %0d head link steps lost and no head entry marked", label,
                                     head_lost_steps));
      lost_min += head_lost_steps;
      lost_max += head_lost_steps;
    end

    if (plant == 17) lost_min += 1;
    if (readout.lost < 32'(lost_min) || readout.lost > 32'(lost_max))
      error("lost count", $sformatf("%s: TRACE_LOST reads %0d, expected %0d to %0d", label, readout.lost,
                                    lost_min, lost_max));
    if (readout.status[3] != (readout.lost != 0))
      error("status", $sformatf("%s: TRACE_STATUS 0x%08h with TRACE_LOST %0d", label, readout.status,
                                readout.lost));
    check_value("counts", {label, ": TRACE_WRITTEN"}, readout.written, 32'(readout.entry.size()));
    $display("tb_trace: %s: %0d entries from %0d events and head link steps, %0d lost", label, readout.entry.size(),
             events_total, readout.lost);
  endtask

  // Filters: class, head and lane masks, pixel range, and the cycle in
  // which a change or an arm applies
  function void stage_pixel_events(input int head, input int channel, input int bin,
                                             input int what);
    int lane;
    lane = 2 * head + (channel >> 4);
    case (what)
      0: stage_verdict(lane, make_verdict(lane, random_below(8), channel & 15, bin));
      1: stage_token(make_token(1, head, channel, bin, 32'(vif.count - 6)));
      2: stage_token(make_token(2, head, channel, bin, 32'(vif.count - 6)));
      default: sram_queue.push_back(sram_access(lane, random_below(2) == 1,
                                                int'(pixel_index(head, channel, bin))));
    endcase
  endfunction

  task one_of_each(input int gap);
    int lane;
    lane = random_below(8);
    stage_verdict(lane, make_verdict(lane, random_below(2), random_below(16), random_below(1800)));
    step(gap);
    lane = random_below(8);
    stage_verdict(lane, make_verdict(lane, 2 + random_below(6), random_below(16), random_below(1800)));
    step(gap);
    stage_token(random_token(32'(vif.count - 6)));
    step(gap);
    stage_head_step(random_below(4), 1 + random_below(5), 1);
    step(gap);
    sram_queue.push_back(sram_access(random_below(8), random_below(2) == 1, random_below(230400)));
    step(gap);
    sram_queue.push_back(random_below(2) == 1 ? SRAM_CLEAR_START : SRAM_CLEAR_DONE);
    step(gap);
    stage_reset_request(8'(1 + random_below(255)));
    step(gap);
    stage_datagram(1 + random_below(122), random_below(2) == 1);
    step(gap);
  endtask

  task test_filters();
    int gap;
    gap = 20;
    set_defaults();
    miss_check = "filter";

    $display("tb_trace: filters: class filter");
    arm();
    for (int kind = 0; kind <= 7; kind++) begin
      bus_write(TRACE_CLASSES, kind == 0 ? 32'h0 : 32'hFE & ~(32'h1 << kind));
      step(gap);
      one_of_each(gap);

      // a mark passes with every class, lane and head off and an empty range
      if (kind == 0) begin
        bus_write(TRACE_SELECT, 32'h0);
        bus_write(TRACE_PIXEL_FIRST, 32'h0003_FF07);
        bus_write(TRACE_PIXEL_LAST, 32'h0);
        step(gap);
        trigger_write();
        step(gap);
        one_of_each(gap);
        set_defaults();
        step(gap);
      end
    end
    trigger_write();
    step(gap);
    stop();
    step(5);
    check_capture("classes");

    $display("tb_trace: filters: head and lane masks");
    set_defaults();
    arm();
    for (int round = 0; round < 8; round++) begin
      bus_write(TRACE_SELECT, round == 0 ? 32'h0 : round == 1 ? 32'h0FF : round == 2 ? 32'hF00 : 32'(random32() & 32'hFFF));
      step(gap);
      for (int lane = 0; lane < 8; lane++) begin
        stage_verdict(lane, random_verdict(lane));
        step(gap);
        sram_queue.push_back(sram_access(lane, random_below(2) == 1, random_below(230400)));
        step(gap);
      end
      for (int head = 0; head < 4; head++) begin
        for (int kind = 0; kind < 4; kind++) begin
          stage_token(make_token(kind, head, random_below(32), random_below(1800), 32'(vif.count - 6)));
          step(gap);
        end
        stage_head_step(head, 1 + random_below(5), 1);
        step(gap);
      end
      stage_reset_request(8'h10);
      step(gap);
      stage_datagram(7, 1'b0);
      step(gap);
      sram_queue.push_back(SRAM_CLEAR_DONE);
      step(gap);
    end
    stop();
    step(5);
    check_capture("masks");

    $display("tb_trace: filters: pixel range");
    set_defaults();
    arm();
    for (int round = 0; round < 6; round++) begin
      longint first;
      longint last;
      longint probes [$];
      first = longint'(random_below(230400));
      last = round == 1 ? first : round == 2 ? first - 1 - random_below(100) : first + random_below(4000);
      if (round == 3) first = 0;
      if (round == 4) last = 230399;
      if (last < 0) last = 0;
      if (last > 230399) last = 230399;
      bus_write(TRACE_PIXEL_FIRST, {14'd0, 2'(first / 57600), 5'((first / 1800) % 32), 11'(first % 1800)});
      bus_write(TRACE_PIXEL_LAST, {14'd0, 2'(last / 57600), 5'((last / 1800) % 32), 11'(last % 1800)});
      step(gap);
      probes = '{first - 1, first, first + 1, (first + last) / 2, last - 1, last, last + 1};
      foreach (probes[p]) begin
        longint pixel;
        pixel = probes[p];
        if (pixel < 0 || pixel > 230399) continue;
        for (int what = 0; what < 4; what++) begin
          stage_pixel_events(int'(pixel / 57600), int'((pixel / 1800) % 32), int'(pixel % 1800), what);
          step(gap);
        end
      end
      stage_token(make_token(0, random_below(4), 0, 0, 32'(vif.count - 6)));
      step(gap);
      stage_token(make_token(3, random_below(4), 0, 0, 32'(vif.count - 6)));
      step(gap);
      stage_head_step(random_below(4), 2, 1);
      step(gap);
      stage_datagram(3, 1'b1);
      step(gap);
    end
    stop();
    step(5);
    check_capture("pixel range");

    // A change applies from the cycle after its accept, and an event in the
    // accept cycle may see either setting. An arm takes events from the
    // cycle after its accept.
    $display("tb_trace: filters: the cycle in which a change and an arm apply");
    set_defaults();
    check_context = "change cycle";
    for (int round = 0; round < 4; round++) begin
      int          id;
      int          lane;
      logic [15:0] address;
      logic [31:0] value;
      if (round == 0) begin
        address = TRACE_CONTROL;
        value = 32'h1;
      end else if (round == 1) begin
        address = TRACE_CLASSES;
        value = 32'hFC;
      end else if (round == 2) begin
        address = TRACE_CLASSES;
        value = 32'hFE;
      end else begin
        address = TRACE_SELECT;
        value = 32'hF0F;
      end
      lane = 4 + random_below(4);
      id = bus_post(1'b1, address, value);
      step();
      stage_verdict(lane, make_verdict(lane, 0, random_below(16), random_below(1800)));
      step();
      stage_verdict(lane, make_verdict(lane, 0, random_below(16), random_below(1800)));
      step();
      stage_verdict(lane, make_verdict(lane, 0, random_below(16), random_below(1800)));
      bus_wait(id);
      if (address != TRACE_CONTROL) begin
        event_t item;
        bit     old_pass;
        bit     new_pass;
        item = events[events.size() - 3];
        old_pass = filter_pass(item.bits, item.at_tick);
        new_pass = filter_pass(item.bits, item.at_tick + 1);
        events[events.size() - 3].passes = old_pass || new_pass;
        events[events.size() - 3].optional = old_pass != new_pass;
      end
      if (plant == 30 && address != TRACE_CONTROL)
        for (int k = events.size() - 3; k < events.size(); k++)
          events[k].passes = filter_pass(events[k].bits, events[k].at_tick - 1);
      if (bus_accepts[id] != events[$].at_tick - 2)
        error("bus timing", "an idle port did not take a write at once");
      step(gap);
    end
    stop();
    step(5);
    check_capture("change cycle");
    check_context = "";
    miss_check = "missing entry";
  endtask

  // Trigger: event matches, the mark bits left out, the trigger write
  task background(input int number, input int gap, input int avoid_lane = -1);
    for (int i = 0; i < number; i++) begin
      int lane;
      lane = random_below(8);
      if (lane == avoid_lane) lane = (lane + 1) % 8;
      case (random_below(3))
        0: stage_verdict(lane, make_verdict(lane, random_below(5), random_below(16), random_below(1800)));
        1: stage_token(random_token(32'(vif.count - 6)));
        default: stage_datagram(1 + random_below(122), 1'b0);
      endcase
      step(gap);
    end
  endtask

  task test_trigger();
    int          gap;
    logic [55:0] value;
    logic [135:0] token;
    gap = 20;

    $display("tb_trace: trigger: a neighbor reject of channel 7 of head 1");
    set_defaults();
    bus_write(TRACE_PRE, 32'd3);
    bus_write(TRACE_POST, 32'd4);
    bus_write(TRACE_MASK_HI, 32'hF3F8_0038);
    bus_write(TRACE_MATCH_HI, {4'd2, 2'd0, 2'd1, 5'd7, 19'd0} | 32'(5 << 3));
    bus_write(TRACE_TRIGGER, 32'h1);
    arm();
    step(5);
    background(8, gap, 2);
    stage_verdict(2, make_verdict(2, 5, 6, 100));
    step(gap);
    stage_verdict(2, make_verdict(2, 4, 7, 100));
    step(gap);
    stage_verdict(3, make_verdict(3, 5, 7, 100));
    step(gap);
    stage_verdict(2, make_verdict(2, 5, 7, 321));
    step(gap);
    stage_verdict(2, make_verdict(2, 5, 7, 322));
    step(gap);
    background(8, gap, 2);
    check_capture("neighbor reject");
    stop();
    step(5);
    check_capture("stop when done");

    $display("tb_trace: trigger: the same match with the trigger off");
    bus_write(TRACE_TRIGGER, 32'h0);
    arm();
    step(5);
    background(4, gap, 2);
    stage_verdict(2, make_verdict(2, 5, 7, 323));
    step(gap);
    background(4, gap, 2);
    stop();
    step(5);
    check_capture("trigger off");

    $display("tb_trace: trigger: mark bits in the mask and the match value");
    set_defaults();
    bus_write(TRACE_PRE, 32'd5);
    bus_write(TRACE_POST, 32'd5);
    bus_write(TRACE_MASK_HI, 32'hFC00_0000);
    bus_write(TRACE_MATCH_HI, 32'h1C00_0000);
    bus_write(TRACE_TRIGGER, 32'h1);
    arm();
    step(5);
    for (int i = 0; i < 6; i++) begin
      stage_token(random_token(32'(vif.count - 6)));
      step(gap);
    end
    stage_verdict(5, make_verdict(5, 0, 3, 17));
    step(gap);
    background(8, gap);
    stop();
    step(5);
    check_capture("mark bits");

    $display("tb_trace: trigger: shot number of a SHOT token");
    set_defaults();
    bus_write(TRACE_PRE, 32'd2);
    bus_write(TRACE_POST, 32'd3);
    bus_write(TRACE_MASK_HI, 32'hF300_0000);
    bus_write(TRACE_MATCH_HI, 32'h3100_0000);
    bus_write(TRACE_MASK_LO, 32'hFFFF_FFFF);
    bus_write(TRACE_MATCH_LO, 32'h1234_5678);
    bus_write(TRACE_TRIGGER, 32'h1);
    arm();
    step(5);
    background(5, gap);
    token = make_token(1, 2, 9, 1000, 32'(vif.count - 6));
    token[75:44] = 32'h1234_5679;
    stage_token(token);
    step(gap);
    token = make_token(2, 2, 9, 1000, 32'(vif.count - 6));
    token[75:44] = 32'h1234_5678;
    stage_token(token);
    step(gap);
    token = make_token(1, 3, 9, 1000, 32'(vif.count - 6));
    token[75:44] = 32'h1234_5678;
    stage_token(token);
    step(gap);
    background(6, gap);
    check_capture("shot number");

    $display("tb_trace: trigger: a match that the filters block");
    set_defaults();
    bus_write(TRACE_PRE, 32'd4);
    bus_write(TRACE_POST, 32'd2);
    bus_write(TRACE_SELECT, 32'hFFF & ~32'h40);
    bus_write(TRACE_MASK_HI, 32'hF000_0000);
    bus_write(TRACE_MATCH_HI, 32'h2000_0000);
    bus_write(TRACE_MASK_LO, 32'h0000_0000);
    bus_write(TRACE_TRIGGER, 32'h1);
    arm();
    step(5);
    for (int i = 0; i < 4; i++) begin
      stage_verdict(i, make_verdict(i, i & 1, 1, 10));
      step(gap);
    end
    stage_verdict(6, make_verdict(6, 3, 2, 10));
    step(gap);
    stage_verdict(7, make_verdict(7, 0, 2, 10));
    step(gap);
    stage_verdict(7, make_verdict(7, 4, 2, 10));
    step(gap);
    background(4, gap);
    check_capture("blocked match");

    $display("tb_trace: trigger: trigger writes while armed, triggered and done");
    set_defaults();
    bus_write(TRACE_PRE, 32'd2);
    bus_write(TRACE_POST, 32'd3);
    arm();
    step(5);
    background(5, gap);
    trigger_write();
    step(gap);
    background(1, gap);
    trigger_write();
    step(gap);
    background(4, gap);
    trigger_write();
    step(gap);
    check_capture("trigger writes");
  endtask

  // Depths: the pre-trigger depth and post-trigger count
  int verdict_sequence = 0;

  task depth_verdicts(input int number, input int period);
    for (int i = 0; i < number; i++) begin
      logic [55:0] value;
      value = random_verdict(1);
      value[22:0] = 23'(verdict_sequence++);
      stage_verdict(1, value);
      step(period);
    end
  endtask

  task depth_case(input string label, input int pre, input int post, input int leading,
                            input int trailing, input bit trigger_on, input bit stop_at_end);
    logic [55:0] value;
    $display("tb_trace: depths: %s, TRACE_PRE %0d, TRACE_POST %0d, %0d before and %0d after", label,
             pre, post, leading, trailing);
    set_defaults();
    bus_write(TRACE_PRE, 32'(pre));
    bus_write(TRACE_POST, 32'(post));
    bus_write(TRACE_MASK_LO, 32'h007F_FFFF);
    bus_write(TRACE_MATCH_LO, 32'h007F_FFFF);
    bus_write(TRACE_TRIGGER, 32'(trigger_on));
    verdict_sequence = 0;
    arm();
    step(5);
    depth_verdicts(leading, 3);
    value = random_verdict(1);
    value[22:0] = 23'h7F_FFFF;
    stage_verdict(1, value);
    step(3);
    depth_verdicts(trailing, 3);
    step(20);
    if (stop_at_end) begin
      stop();
      step(5);
    end
    check_capture(label);
  endtask

  task test_depths();
    depth_case("short", 5, 7, 20, 30, 1'b1, 1'b0);
    depth_case("few before", 10, 2, 3, 10, 1'b1, 1'b0);
    depth_case("limit by post", 4000, 200, 4000, 250, 1'b1, 1'b0);
    depth_case("zero depths", 0, 0, 5, 5, 1'b1, 1'b0);
    depth_case("reset depths", 2048, 2047, 2100, 2100, 1'b1, 1'b0);
    depth_case("ring", 2048, 2047, 4999, 0, 1'b0, 1'b1);
    depth_case("stop after trigger", 10, 100, 20, 30, 1'b1, 1'b1);
  endtask

  // Depth writes near the trigger: a write of TRACE_PRE or TRACE_POST
  // applies to a trigger entry written from the cycle after its accept, so a
  // match at the port two cycles before the accept takes the new value.
  task depth_write_case(input string label, input logic [15:0] address, input int pre, input int post,
                        input int value, input int offset);
    int          id;
    int          write_at;
    int          trigger_at;
    int          leading;
    longint      accept_tick;
    logic [55:0] verdict_value;
    $display("tb_trace: depth writes: %s, TRACE_PRE %0d, TRACE_POST %0d, %0d written, match %0d cycles after the accept",
             label, pre, post, value, offset);
    set_defaults();
    bus_write(TRACE_PRE, 32'(pre));
    bus_write(TRACE_POST, 32'(post));
    bus_write(TRACE_MASK_LO, 32'h007F_FFFF);
    bus_write(TRACE_MATCH_LO, 32'h007F_FFFF);
    bus_write(TRACE_TRIGGER, 32'h1);
    verdict_sequence = 0;
    events.delete();
    arm();
    step(5);

    // fill more than the largest pre-trigger depth of the case
    leading = (address == TRACE_PRE && value > pre ? value : pre) + 5;
    depth_verdicts(leading, 1);

    // run one verdict a cycle, with the write and the match in chosen cycles
    write_at = 8;
    trigger_at = write_at + offset;
    accept_tick = -1;
    id = -1;
    for (int i = 0; i < 16; i++) begin
      if (i == write_at) id = bus_post(1'b1, address, 32'(value));
      step();
      if (i == write_at) accept_tick = vif.tick;
      verdict_value = random_verdict(1);
      verdict_value[22:0] = i == trigger_at ? 23'h7F_FFFF : 23'(verdict_sequence);
      if (i != trigger_at) verdict_sequence++;
      stage_verdict(1, verdict_value);
    end
    step();
    depth_verdicts((post > value ? post : value) + 5, 1);
    bus_wait(id);
    if (bus_accepts[id] != accept_tick)
      error("bus timing", $sformatf("%s: the depth write was taken at tick %0d, not %0d", label,
                                    bus_accepts[id], accept_tick));
    step(20);
    check_capture($sformatf("%s, offset %0d", label, offset));
  endtask

  // A mark is written three cycles after the trigger write, in the cycle in
  // which the bus takes the next write at the earliest.
  task depth_write_mark_case(input string label, input bit depth_first);
    int first_id;
    int second_id;
    $display("tb_trace: depth writes: %s", label);
    set_defaults();
    bus_write(TRACE_PRE, 32'd4095);
    bus_write(TRACE_POST, 32'd0);
    verdict_sequence = 0;
    events.delete();
    arm();
    step(5);
    depth_verdicts(4100, 1);
    step(20);
    if (depth_first) begin
      first_id = bus_post(1'b1, TRACE_POST, 32'd10);
      second_id = bus_post(1'b1, TRACE_CONTROL, 32'h4);
    end else begin
      first_id = bus_post(1'b1, TRACE_CONTROL, 32'h4);
      second_id = bus_post(1'b1, TRACE_POST, 32'd10);
    end
    bus_wait(second_id);
    if (bus_accepts[second_id] - bus_accepts[first_id] != 3)
      error("bus timing", $sformatf("%s: writes taken %0d cycles apart", label,
                                    bus_accepts[second_id] - bus_accepts[first_id]));
    step(20);
    depth_verdicts(15, 1);
    step(20);
    check_capture(label);
  endtask

  task test_depth_writes();
    check_context = "depth write";
    for (int offset = -5; offset <= 2; offset++)
      depth_write_case("TRACE_POST grows", TRACE_POST, 4095, 0, 10, offset);
    for (int offset = -5; offset <= 2; offset++)
      depth_write_case("TRACE_POST shrinks", TRACE_POST, 4095, 10, 0, offset);
    for (int offset = -5; offset <= 2; offset++)
      depth_write_case("TRACE_PRE grows", TRACE_PRE, 100, 10, 300, offset);
    for (int offset = -5; offset <= 2; offset++)
      depth_write_case("TRACE_PRE shrinks", TRACE_PRE, 300, 10, 100, offset);
    depth_write_mark_case("TRACE_POST written in the cycle of the mark entry", 1'b0);
    depth_write_mark_case("TRACE_POST written before the trigger write", 1'b1);
    check_context = "";
  endtask

  // Control: arm, stop and trigger in every state, several bits at once
  task check_running(input string label);
    capture_t    capture;
    logic [31:0] value;
    capture = model_capture(arm_ticks[$], 64'h7FFF_FFFF_FFFF_FFFF);
    bus_read(TRACE_STATUS, value);
    check_value("status", {label, ": TRACE_STATUS"}, value,
                {16'd0, 8'(arm_ticks.size() - arm_base), 4'd0, 1'b0, capture.triggered, 2'(capture.state)});
    bus_read(TRACE_ENTRIES, value);
    check_value("counts", {label, ": TRACE_ENTRIES"}, value, 32'(capture.kept.size()));
    bus_read(TRACE_TRIGGER_INDEX, value);
    check_value("counts", {label, ": TRACE_TRIGGER_INDEX"}, value, 32'(capture.trigger_index));
    bus_read(TRACE_WRITTEN, value);
    check_value("counts", {label, ": TRACE_WRITTEN"}, value, 32'(capture.written) + (plant == 16 ? 32'd1 : 32'd0));
    bus_read(TRACE_LOST, value);
    check_value("lost count", {label, ": TRACE_LOST"}, value, 32'd0);
    for (int e = 0; e < 2; e++)
      for (int w = 0; w < 4; w++) begin
        bus_read(WINDOW + 16'(4 * e + w), value);
        check_value("window", $sformatf("%s: window word %0d of entry %0d", label, w, e), value,
                    plant == 14 && e == 0 && w == 0 ? 32'h1 : 32'h0);
      end
  endtask

  task test_control();
    logic [31:0] value;
    int          gap;
    gap = 20;
    set_defaults();

    $display("tb_trace: control: trigger and stop while idle");
    trigger_write();
    step(gap);
    stop();
    step(gap);
    background(3, gap);
    bus_read(TRACE_STATUS, value);
    check_value("status", "TRACE_STATUS after a trigger and a stop while idle", value, 32'h0);
    bus_read(TRACE_ENTRIES, value);
    check_value("counts", "TRACE_ENTRIES after a trigger and a stop while idle", value, 32'h0);

    $display("tb_trace: control: arm, trigger, arm again");
    arm();
    step(5);
    background(5, gap);
    check_running("armed");
    trigger_write();
    step(gap);
    background(3, gap);
    check_running("triggered");
    arm();
    bus_read(TRACE_ENTRIES, value);
    check_value("counts", "TRACE_ENTRIES just after an arm", value, 32'h0);
    step(5);
    background(3, gap);
    check_running("armed again");
    stop();
    step(5);
    check_capture("stopped");

    $display("tb_trace: control: stop and trigger while done");
    stop();
    step(5);
    trigger_write();
    step(gap);
    background(2, gap);
    check_capture("stop and trigger when done");

    $display("tb_trace: control: several bits in one write");
    arm();
    step(5);
    background(3, gap);
    bus_write(TRACE_CONTROL, 32'h6);
    step(gap);
    background(2, gap);
    check_capture("stop with trigger");
    bus_write(TRACE_CONTROL, 32'h3);
    step(5);
    background(3, gap);
    check_running("arm with stop");
    bus_write(TRACE_CONTROL, 32'h5);
    step(5);
    background(4, gap);
    check_running("arm with trigger");
    bus_write(TRACE_CONTROL, 32'h7);
    step(5);
    background(4, gap);
    trigger_write();
    step(gap);
    background(2, gap);
    bus_write(TRACE_CONTROL, 32'hFFFF_FFFE);
    step(gap);
    background(2, gap);
    check_capture("stop with every bit");

    // Events up to 16 cycles before a stop may be discarded without a
    // count, and none after the stop's accept cycle may be written.
    $display("tb_trace: control: a stop in mid-traffic");
    arm();
    step(5);
    background(5, gap);
    begin
      int id;
      for (int i = 0; i < 40; i++) begin
        if (i == 20) id = bus_post(1'b1, TRACE_CONTROL, 32'h2);
        stage_verdict(i % 8, random_verdict(i % 8));
        step();
      end
      bus_wait(id);
    end
    step(gap);
    check_capture("stop in mid-traffic");

    $display("tb_trace: control: capture number after 256 arms");
    for (int i = 0; i < 256; i++) bus_write(TRACE_CONTROL, 32'h1);
    step(5);
    background(2, gap);
    check_running("256 arms later");
    stop();
  endtask

  // Loss: sources faster than the merge, the merge rate, head counts past 7
  task busy_cycle(input int quiet_lane, input int quiet_head = -1);
    for (int lane = 0; lane < 8; lane++)
      if (lane != quiet_lane) stage_verdict(lane, random_verdict(lane));
    stage_token(random_token(32'(vif.count - 6)));
    stage_reset_request(8'(1 + random_below(255)));
    stage_datagram(1 + random_below(122), random_below(4) == 0);
    for (int head = 0; head < 4; head++)
      if (head != quiet_head) stage_head_step(head, 1 + random_below(5), 1 + random_below(2));
    if (sram_queue.size() < 2)
      sram_queue.push_back(sram_access(random_below(8), random_below(2) == 1, random_below(230400)));
  endtask

  task test_loss();
    set_defaults();

    $display("tb_trace: loss: one lane at one verdict a cycle");
    arm();
    step(5);
    for (int i = 0; i < 200; i++) begin
      stage_verdict(4, random_verdict(4));
      step();
    end
    step(40);
    stop();
    step(5);
    check_capture("one lane at full rate");

    $display("tb_trace: loss: two lanes at one verdict a cycle each");
    arm();
    step(5);
    for (int i = 0; i < 100; i++) begin
      stage_verdict(0, random_verdict(0));
      stage_verdict(1, random_verdict(1));
      if (plant == 26) begin
        vif.verdict_valid[6] = 1'b1;
        vif.verdict[6] = random_verdict(6);
      end
      step();
    end
    step(40);
    stop();
    step(5);
    check_dense("two lanes at full rate");

    $display("tb_trace: loss: every source in every cycle");
    arm();
    step(5);
    for (int i = 0; i < 300; i++) begin
      busy_cycle(-1);
      if (i % 50 == 7) stage_head_lost(random_below(4), random_below(2) == 1);
      step();
    end
    step(60);
    stop();
    step(5);
    check_dense("every source");

    $display("tb_trace: loss: lane 3 every 14 cycles beside 12 full sources");
    arm();
    step(5);
    for (int i = 0; i < 420; i++) begin
      busy_cycle(3);
      if (i % 14 == 0 && plant != 31) stage_verdict(3, random_verdict(3));
      if (plant == 31 && i % 4 == 0) stage_verdict(3, random_verdict(3));
      step();
    end
    step(60);
    stop();
    step(5);
    check_dense("merge rate", 3);

    $display("tb_trace: loss: head counts past 7");
    arm();
    step(5);
    for (int i = 0; i < 200; i++) begin
      busy_cycle(-1, 0);
      stage_head_step(0, 1, 2);
      stage_head_step(0, 2, 2);
      step();
    end
    step(60);
    stop();
    step(5);
    check_dense("head counts", -1, 1'b1);
  endtask

  // Read-out: TRACE_READ as the command decoder runs it on the bus
  task trace_read(input int address, input int length, output logic [7:0] status,
                  output logic [31:0] status_word, output logic [31:0] words [$]);
    words.delete();
    status_word = 32'hFFFF_FFFF;
    if (length < 1 || length > 121) begin
      status = 8'h03;
      return;
    end
    if (address + length > 4096) begin
      status = 8'h04;
      return;
    end
    bus_read(TRACE_STATUS, status_word);
    if (status_word[1:0] == 2'd1 || status_word[1:0] == 2'd2) begin
      status = 8'h02;
      return;
    end
    for (int e = address; e < address + length; e++)
      for (int w = 0; w < 3; w++) begin
        logic [31:0] word;
        bus_read(WINDOW + 16'(4 * e + w), word);
        words.push_back(word);
      end
    status = 8'h00;
  endtask

  task check_trace_read(input int address, input int length, input logic [7:0] status_wanted,
                        input logic [31:0] status_word_wanted, input expect_t kept [$]);
    logic [7:0]  status;
    logic [31:0] status_word;
    logic [31:0] words [$];
    trace_read(address, length, status, status_word, words);
    if (status != status_wanted)
      error("trace read", $sformatf("TRACE_READ of %0d entries from %0d answers 0x%02h, expected 0x%02h",
                                    length, address, status, status_wanted));
    if (status_wanted == 8'h03 || status_wanted == 8'h04) status_word_wanted = 32'hFFFF_FFFF;
    if (status_word != status_word_wanted)
      error("trace read", $sformatf("TRACE_READ of %0d entries from %0d shows status 0x%08h, expected 0x%08h",
                                    length, address, status_word, status_word_wanted));
    if (status_wanted != 8'h00) begin
      if (words.size() != 0) error("trace read", "TRACE_READ answers data with an error status");
      return;
    end
    if (words.size() != 3 * length) begin
      error("trace read", $sformatf("TRACE_READ answers %0d words for %0d entries", words.size(), length));
      return;
    end
    for (int i = 0; i < length; i++) begin
      logic [95:0] wanted;
      int          e;
      e = address + i;
      wanted = e < kept.size() ? kept[e].bits : '0;
      if (plant == 22 && e == 0) wanted ^= 96'h1;
      if ({words[3 * i], words[3 * i + 1], words[3 * i + 2]} != wanted)
        error("trace read", $sformatf("TRACE_READ entry %0d reads %s, expected %s", e,
                                      show({words[3 * i], words[3 * i + 1], words[3 * i + 2]}), show(wanted)));
    end
  endtask

  task test_readout();
    capture_t    capture;
    expect_t     none [$];
    logic [31:0] value;
    logic [31:0] status;
    set_defaults();
    arm();
    step(5);
    background(150, 4);

    $display("tb_trace: readout: busy while armed and triggered, window zero");
    step(20);
    status = {16'd0, 8'(arm_ticks.size() - arm_base), 8'h01};
    check_trace_read(0, 10, 8'h02, status, none);
    for (int w = 0; w < 4; w++) begin
      bus_read(WINDOW + 16'(w), value);
      check_value("window", $sformatf("word %0d of entry 0 while armed", w), value, 32'h0);
    end
    trigger_write();
    background(10, 4);
    step(20);
    status = {16'd0, 8'(arm_ticks.size() - arm_base), 8'h06};
    check_trace_read(5, 100, 8'h02, status, none);
    bus_read(WINDOW + 16'(4 * 3 + 1), value);
    check_value("window", "word 1 of entry 3 while triggered", value, 32'h0);
    background(20, 4);
    stop();
    step(5);

    $display("tb_trace: readout: entries, lengths and addresses");
    capture = model_capture(arm_ticks[$], stop_ticks[$]);
    status = {16'd0, 8'(arm_ticks.size() - arm_base), 8'h17};
    check_trace_read(0, 121, 8'h00, status, capture.kept);
    check_trace_read(121, 121, 8'h00, status, capture.kept);
    check_trace_read(100, 1, 8'h00, status, capture.kept);
    check_trace_read(3975, 121, 8'h00, status, capture.kept);
    check_trace_read(4095, 1, 8'h00, status, capture.kept);
    check_trace_read(0, 0, 8'h03, status, capture.kept);
    check_trace_read(0, 122, 8'h03, status, capture.kept);
    check_trace_read(4000, 97, 8'h04, status, capture.kept);
    check_trace_read(4096, 1, 8'h04, status, capture.kept);
    check_capture("readout");
  endtask

  // SRAM domain reset during a capture, and two events in the handshake
  task sram_reset_assert();
    @(negedge vif.sram_clk);
    vif.sram_rst_n = 1'b0;
    sram_queue.delete();
  endtask

  task sram_reset_release();
    @(posedge vif.sram_clk);
    #1;
    vif.sram_rst_n = 1'b1;
    sram_queue.push_back(SRAM_CLEAR_START);
  endtask

  task check_clear_start(input string label, input longint after_count);
    readout_t readout;
    bit       found;
    read_capture(readout);
    found = 1'b0;
    foreach (readout.entry[i])
      if (readout.entry[i][63:60] == 4'd6 && readout.entry[i][57:56] == 2'd0
          && readout.entry[i][95:64] >= 32'(after_count))
        found = 1'b1;
    if (!found || plant == 23)
      error("reset", $sformatf("%s: no clear start entry after the SRAM reset", label));
  endtask

  task test_sram_reset();
    longint released;
    set_defaults();

    $display("tb_trace: sram reset: in mid-traffic during a capture");
    arm();
    step(5);
    for (int i = 0; i < 8; i++) begin
      stage_verdict(i, random_verdict(i));
      step(3);
    end

    // Run the SRAM events at their full rate with the reset request well
    // before the reset, so an event may be lost without a count only if it
    // was pulsed in the last 8 cycles before the reset.
    for (int i = 0; i < 60; i++) begin
      if (sram_queue.size() < 2)
        sram_queue.push_back(sram_access(random_below(8), random_below(2) == 1, random_below(230400)));
      if (i == 40) stage_reset_request(8'h02);
      step();
    end
    excuse_from = vif.tick - 8;
    sram_reset_assert();
    excuse_to = vif.tick;
    step();
    for (int i = 0; i < 10; i++) begin
      stage_verdict(i % 8, random_verdict(i % 8));
      step();
    end
    sram_reset_release();
    released = vif.count;
    step();
    for (int i = 0; i < 100; i++) begin
      if (i > 40 && i % 6 == 0)
        sram_queue.push_back(sram_access(random_below(8), random_below(2) == 1, random_below(230400)));
      if (i % 7 == 0) stage_verdict(i % 8, random_verdict(i % 8));
      step();
    end
    sram_queue.push_back(SRAM_CLEAR_DONE);
    step(60);
    stop();
    step(5);
    check_dense("sram reset");
    check_clear_start("sram reset", released);
    excuse_from = -1;
    excuse_to = -1;

    $display("tb_trace: sram reset: events in the reset handshake");
    arm();
    step(5);
    sram_reset_assert();
    step(10);
    sram_reset_release();
    released = vif.count;
    for (int i = 0; i < 4; i++)
      sram_queue.push_back(sram_access(i, 1'b0, 1000 + i));
    step(100);
    stop();
    step(5);
    hold_case = 1'b1;
    check_dense("events in the handshake");
    hold_case = 1'b0;
    check_clear_start("events in the handshake", released);
  endtask

  // Core reset during a capture, and accesses in the first cycles after it
  task core_reset_assert();
    step();
    vif.core_rst_n = 1'b0;

    // The packer, the bridge and the register block reset with the core, so
    // their counters, head flags and requests return to their reset values.
    vif.datagrams_sent = '0;
    vif.points_sent = '0;
    vif.datagrams_flushed = '0;
    vif.head_lost = '1;
    foreach (head_binary[h, k]) head_binary[h][k] = '0;
    vif.head_counters = '0;
    #1;
  endtask

  task core_reset_release();
    @(posedge vif.core_clk);
    #1;
    vif.core_rst_n = 1'b1;
    foreach (shadow[address]) begin
      shadow_t entry;
      entry.from_tick = vif.tick;
      entry.value = reset_value(address);
      shadow[address].push_back(entry);
    end
    arm_base = arm_ticks.size();
  endtask

  task test_core_reset();
    int          id;
    longint      released;
    logic [31:0] value;
    logic [15:0] addresses [$];

    $display("tb_trace: core reset: in mid-traffic during a capture");
    bus_write(TRACE_PRE, 32'd100);
    bus_write(TRACE_POST, 32'd50);
    bus_write(TRACE_CLASSES, 32'h7E);
    bus_write(TRACE_SELECT, 32'hF0F);
    bus_write(TRACE_PIXEL_FIRST, 32'h0001_0000);
    bus_write(TRACE_TRIGGER, 32'h1);
    bus_write(TRACE_MASK_HI, 32'hF000_0000);
    bus_write(TRACE_MATCH_HI, 32'h7000_0000);
    arm();
    step(5);
    for (int i = 0; i < 100; i++) begin
      if (i % 3 == 0) busy_cycle(-1);
      step();
    end
    core_reset_assert();
    id = bus_post(1'b0, TRACE_PRE, '0);
    for (int i = 0; i < 5; i++) begin
      if (vif.reg_ready) error("reset", "the bus port is ready in reset");
      busy_cycle(-1);
      step();
    end
    core_reset_release();
    released = vif.tick;
    step();
    if (vif.reg_ready) error("reset", "the bus port is ready in the first cycle after the reset");
    busy_cycle(-1);
    step();
    bus_wait(id);
    if (bus_accepts[id] != released + 1)
      error("reset", $sformatf("a read waiting through the reset is taken %0d cycles after it",
                               bus_accepts[id] - released));
    check_value("reset", "TRACE_PRE read at the first cycle after the reset", bus_results[id],
                plant == 24 ? 32'd100 : 32'd2048);
    addresses = '{TRACE_STATUS, TRACE_ENTRIES, TRACE_TRIGGER_INDEX, TRACE_LOST, TRACE_WRITTEN,
                  TRACE_CLASSES, TRACE_SELECT, TRACE_PIXEL_FIRST, TRACE_PIXEL_LAST, TRACE_PRE,
                  TRACE_POST, TRACE_TRIGGER, TRACE_MATCH_HI, TRACE_MATCH_LO, TRACE_MASK_HI,
                  TRACE_MASK_LO};
    foreach (addresses[i]) begin
      bus_read(addresses[i], value);
      check_value("reset", $sformatf("register 0x%04h after the core reset", addresses[i]), value,
                  reset_value(addresses[i]));
    end
    for (int w = 0; w < 4; w++) begin
      bus_read(WINDOW + 16'(w), value);
      check_value("reset", $sformatf("window word %0d after the core reset", w), value, 32'h0);
    end

    $display("tb_trace: core reset: a capture of every source after it");
    step(40);
    arm();
    step(5);
    one_of_each(20);
    one_of_each(20);
    stage_head_lost(1, 1'b0);
    step(20);
    trigger_write();
    step(20);
    one_of_each(20);
    step(20);
    stop();
    step(5);
    check_capture("after core reset");

    $display("tb_trace: core reset: an arm waiting through the reset");
    step(40);
    core_reset_assert();
    id = bus_post(1'b1, TRACE_CONTROL, 32'h1);
    step(3);
    core_reset_release();
    released = vif.tick;
    step();
    stage_verdict(2, random_verdict(2));
    step();
    stage_verdict(2, random_verdict(2));
    step();
    stage_token(random_token(32'(vif.count - 6)));
    step();
    bus_wait(id);
    if (bus_accepts[id] != released + 1)
      error("reset", $sformatf("an arm waiting through the reset is taken %0d cycles after it",
                               bus_accepts[id] - released));
    step(20);
    background(10, 20);
    step(20);
    stop();
    step(5);
    check_capture("arm through the reset");
  endtask

  task run();
    if (!$value$plusargs("test=%s", test)) test = "formats";
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("tb_trace: test %s, seed %0d, plant %0d", test, seed, plant);

    // assert both resets after time zero, so every flop sees the edge
    #100;
    vif.sram_rst_n = 1'b0;
    vif.core_rst_n = 1'b0;
    repeat (3) @(posedge vif.sram_clk);
    #1;
    vif.sram_rst_n = 1'b1;
    repeat (3) @(posedge vif.core_clk);
    #1;
    vif.core_rst_n = 1'b1;
    step(4);

    case (test)
      "registers": test_registers();
      "formats":   test_formats();
      "filters":   test_filters();
      "trigger":   test_trigger();
      "depths":    test_depths();
      "depth_writes": test_depth_writes();
      "control":   test_control();
      "loss":      test_loss();
      "readout":   test_readout();
      "sram_reset": test_sram_reset();
      "core_reset": test_core_reset();
      default: error("setup", $sformatf("no test %s", test));
    endcase

    step(10);
    foreach (check_errors[check]) $display("tb_trace: error: %s, %0d times", check, check_errors[check]);
    if (errors == 0) $display("tb_trace: PASS");
    else $display("tb_trace: FAIL, %0d errors", errors);
  endtask

  function new(virtual tb_trace_ports ports);
    vif = ports;
    foreach (head_binary[h, k]) head_binary[h][k] = '0;
  endfunction

endclass

module tb_trace;

  longint core_half = 10000;
  longint sram_half = 3757;

  tb_trace_ports ports ();

  always #(core_half) ports.core_clk = ~ports.core_clk;
  always #(sram_half) ports.sram_clk = ~ports.sram_clk;

  pg_trace dut (
    .core_clk(ports.core_clk), .core_rst_n(ports.core_rst_n), .sram_clk(ports.sram_clk),
    .sram_rst_n(ports.sram_rst_n), .verdict_valid(ports.verdict_valid), .verdict(ports.verdict),
    .obs_token_valid(ports.obs_token_valid), .obs_token(ports.obs_token), .head_lost(ports.head_lost),
    .head_counters(ports.head_counters), .sram_event_valid(ports.sram_event_valid),
    .sram_event(ports.sram_event), .domain_reset_req(ports.domain_reset_req),
    .datagrams_sent(ports.datagrams_sent), .points_sent(ports.points_sent),
    .datagrams_flushed(ports.datagrams_flushed), .records_sent(32'd0), .reg_valid(ports.reg_valid),
    .reg_write(ports.reg_write), .reg_addr(ports.reg_addr), .reg_wdata(ports.reg_wdata),
    .reg_ready(ports.reg_ready), .reg_rvalid(ports.reg_rvalid), .reg_rdata(ports.reg_rdata)
  );

  tb_trace_bench bench;

  initial begin
    bench = new(ports);
    fork
      bench.run_sram_events();
    join_none
    bench.run();
    $finish;
  end

endmodule
