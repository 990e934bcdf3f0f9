// Trace head link events

module pg_trace_head
  import pg_pkg::*;
  import pg_trace_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic [HEADS-1:0]                            head_lost,
  input  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters,
  input  logic [HEADS-1:0]                            enable,
  input  logic                                        clear,

  output logic                                        pick_valid,
  output logic [1:0]                                  pick_head,
  output logic [2:0]                                  pick_kind,
  output logic [2:0]                                  pick_number,
  input  logic                                        pick_take,
  output logic [5:0]                                  lost
);

  localparam int PENDING  = HEADS * HEAD_KINDS;
  localparam int COUNTERS = HEAD_KINDS - 2;

  // last head before the search of count 0
  localparam logic [HEADS-1:0] FIRST_SEARCH = 1 << (HEADS - 1);

  // Watch bit 0 and the parity of the rest of each Gray count. A step
  // changes exactly one of the two, and at most two steps fall between
  // two core samples, so the changes of the two terms count every step.
  logic [HEADS*COUNTERS-1:0] low_port;
  logic [HEADS*COUNTERS-1:0] rest_port;
  logic [HEADS-1:0]          good_port;

  for (genvar h = 0; h < HEADS; h++) begin : g_head_port
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter_port
      assign low_port[h * COUNTERS + k]  = head_counters[h][k + 1][0];
      assign rest_port[h * COUNTERS + k] = ^head_counters[h][k + 1][31:1];
    end
    assign good_port[h] = ^head_counters[h][0];
  end

  logic [HEADS-1:0]          lost_now;
  logic [HEADS*COUNTERS-1:0] low_now;
  logic [HEADS*COUNTERS-1:0] rest_now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_now <= '1;
      low_now  <= '0;
      rest_now <= '0;
    end else begin
      lost_now <= head_lost;
      low_now  <= low_port;
      rest_now <= rest_port;
    end
  end

  // Register the changes between the port and its last sample, cleared
  // while the head's events are not enabled.
  logic [HEADS-1:0]          lost_rise;
  logic [HEADS-1:0]          lost_fall;
  logic [HEADS*COUNTERS-1:0] low_change;
  logic [HEADS*COUNTERS-1:0] rest_change;

  for (genvar h = 0; h < HEADS; h++) begin : g_head_changes
    always_ff @(posedge core_clk) begin
      if (!enable[h]) begin
        lost_rise[h] <= 1'b0;
        lost_fall[h] <= 1'b0;
        low_change[h * COUNTERS +: COUNTERS]  <= '0;
        rest_change[h * COUNTERS +: COUNTERS] <= '0;
      end else begin
        lost_rise[h] <= head_lost[h] && !lost_now[h];
        lost_fall[h] <= !head_lost[h] && lost_now[h];
        low_change[h * COUNTERS +: COUNTERS]  <= low_port[h * COUNTERS +: COUNTERS]
                                                 ^ low_now[h * COUNTERS +: COUNTERS];
        rest_change[h * COUNTERS +: COUNTERS] <= rest_port[h * COUNTERS +: COUNTERS]
                                                 ^ rest_now[h * COUNTERS +: COUNTERS];
      end
    end
  end

  // count the steps seen in this cycle, per head and kind
  logic [1:0] steps [PENDING];

  for (genvar h = 0; h < HEADS; h++) begin : g_head_steps
    assign steps[h * HEAD_KINDS]     = {1'b0, lost_rise[h]};
    assign steps[h * HEAD_KINDS + 1] = {1'b0, lost_fall[h]};
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter_steps
      localparam int C = h * COUNTERS + k;
      assign steps[h * HEAD_KINDS + 2 + k] = 2'(low_change[C]) + 2'(rest_change[C]);
    end
  end

  // Pick the lowest waiting count above the last one taken, else the
  // lowest, one cycle ahead. The choice is registered, so a take is
  // followed by one cycle without a pick while the choice catches up.
  // The counts are ordered by head and then kind, so the search runs on
  // the kinds of the last head and then on the heads.
  logic [2:0]            pending [PENDING];
  logic [PENDING-1:0]    waiting;
  logic [HEAD_KINDS-1:0] head_kinds [HEADS];
  logic [HEADS-1:0]      head_waiting;
  logic [HEADS-1:0]      last_head;
  logic [HEAD_KINDS-1:0] kinds_above;
  logic [HEADS-1:0]      next_head;
  logic [HEAD_KINDS-1:0] next_kind;
  logic [PENDING-1:0]    next_grant;
  logic [HEADS-1:0]      grant_head;
  logic [HEAD_KINDS-1:0] grant_kind;
  logic [PENDING-1:0]    grant;
  logic                  grant_valid;
  logic                  taken;

  for (genvar h = 0; h < HEADS; h++) begin : g_head_waiting
    assign head_kinds[h]   = waiting[h * HEAD_KINDS +: HEAD_KINDS];
    assign head_waiting[h] = head_kinds[h] != '0;
  end

  always_comb begin
    logic [HEAD_KINDS-1:0] same;
    logic [HEAD_KINDS-1:0] kinds;
    logic [HEADS-1:0]      later;
    logic                  found;

    // find the next head with a waiting count after the last head, else the first
    same  = '0;
    later = '0;
    found = 1'b0;
    for (int h = 0; h < HEADS; h++) begin
      if (last_head[h]) same = head_kinds[h];
      later[h] = head_waiting[h] && found;
      found = found || last_head[h];
    end
    same = same & kinds_above;
    if (later == '0) later = head_waiting;
    next_head = '0;
    found = 1'b0;
    for (int h = 0; h < HEADS; h++) begin
      next_head[h] = later[h] && !found;
      found = found || later[h];
    end

    // stay on the last head while it has a waiting kind above the last one
    if (same != '0) begin
      next_head = last_head;
      kinds = same;
    end else begin
      kinds = '0;
      for (int h = 0; h < HEADS; h++) if (next_head[h]) kinds = head_kinds[h];
    end
    next_kind = '0;
    found = 1'b0;
    for (int k = 0; k < HEAD_KINDS; k++) begin
      next_kind[k] = kinds[k] && !found;
      found = found || kinds[k];
    end

    for (int h = 0; h < HEADS; h++)
      for (int k = 0; k < HEAD_KINDS; k++) next_grant[h * HEAD_KINDS + k] = next_head[h] && next_kind[k];
  end

  assign taken = pick_take && grant_valid;
  assign pick_valid = grant_valid;

  always_comb begin
    pick_head   = '0;
    pick_kind   = '0;
    pick_number = '0;
    for (int i = 0; i < PENDING; i++) begin
      if (grant[i]) begin
        pick_head   = pick_head | 2'(i / HEAD_KINDS);
        pick_kind   = pick_kind | 3'(i % HEAD_KINDS);
        pick_number = pick_number | pending[i];
      end
    end
  end

  // Add the steps, saturating at 7, and flag what does not fit. The clear
  // is synchronous, and the unit asserts it in the core reset as well as on
  // an arm.
  logic [PENDING-1:0] over_one;

  for (genvar i = 0; i < PENDING; i++) begin : g_pending
    logic [3:0] total;

    assign total       = ((taken && grant[i]) ? 4'd0 : {1'b0, pending[i]}) + {2'b0, steps[i]};
    assign over_one[i] = total > 4'd7;
    assign waiting[i]  = pending[i] != 3'd0;

    always_ff @(posedge core_clk) begin
      if (clear) pending[i] <= '0;
      else pending[i] <= over_one[i] ? 3'd7 : total[2:0];
    end
  end

  // Count the lost steps as if nothing were taken, and take off the granted
  // count's own steps when it is taken, since those always fit. The take
  // comes from the register port's arm, and the count over every pending
  // slot behind it did not fit in a core cycle.
  logic [PENDING-1:0] fill_one;
  logic [PENDING-1:0] fill_two;
  logic [1:0]         granted_over;

  for (genvar i = 0; i < PENDING; i++) begin : g_fill
    logic [3:0] filled;

    assign filled      = {1'b0, pending[i]} + {2'b0, steps[i]};
    assign fill_one[i] = filled > 4'd7;
    assign fill_two[i] = filled > 4'd8;
  end

  assign granted_over = 2'(|(fill_one & grant)) + 2'(|(fill_two & grant));

  function automatic logic [5:0] ones(input logic [PENDING-1:0] bits);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < PENDING; i++) count = count + 6'(bits[i]);
    return count;
  endfunction

  always_ff @(posedge core_clk) begin
    if (clear) begin
      last_head   <= FIRST_SEARCH;
      kinds_above <= '0;
      grant       <= '0;
      grant_head  <= '0;
      grant_kind  <= '0;
      grant_valid <= 1'b0;
      lost        <= '0;
    end else begin
      grant       <= next_grant;
      grant_head  <= next_head;
      grant_kind  <= next_kind;
      grant_valid <= waiting != '0 && !taken;
      if (taken) begin
        last_head   <= grant_head;
        kinds_above <= ~((grant_kind << 1) - 1'b1);
      end
      lost <= ones(fill_one) + ones(fill_two) - (taken ? 6'(granted_over) : 6'd0);
    end
  end

  // good-word counts
  logic unused;
  assign unused = ^good_port;

endmodule
