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

  localparam int PENDING = HEADS * HEAD_KINDS;

  // Watch bit 0 and the parity of the rest of each Gray count. A step
  // changes exactly one of the two, and at most two steps fall between
  // two core samples, so the changes of the two terms count every step.
  logic [HEADS-1:0]                    lost_now;
  logic [HEADS-1:0]                    lost_last;
  logic [HEADS-1:0][HEAD_KINDS-3:0]    low_now;
  logic [HEADS-1:0][HEAD_KINDS-3:0]    low_last;
  logic [HEADS-1:0][HEAD_KINDS-3:0]    rest_now;
  logic [HEADS-1:0][HEAD_KINDS-3:0]    rest_last;
  logic [HEADS-1:0]                    enable_now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_now   <= '1;
      lost_last  <= '1;
      low_now    <= '0;
      low_last   <= '0;
      rest_now   <= '0;
      rest_last  <= '0;
      enable_now <= '0;
    end else begin
      lost_now   <= head_lost;
      lost_last  <= lost_now;
      low_last   <= low_now;
      rest_last  <= rest_now;
      enable_now <= enable;
      for (int h = 0; h < HEADS; h++) begin
        for (int k = 1; k < HEAD_RX_COUNTERS; k++) begin
          low_now[h][k-1]  <= head_counters[h][k][0];
          rest_now[h][k-1] <= ^head_counters[h][k][31:1];
        end
      end
    end
  end

  // count the steps seen in this cycle, per head and kind
  logic [PENDING-1:0][1:0] steps;

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      steps[h * HEAD_KINDS]     = {1'b0, enable_now[h] && lost_now[h] && !lost_last[h]};
      steps[h * HEAD_KINDS + 1] = {1'b0, enable_now[h] && !lost_now[h] && lost_last[h]};
      for (int k = 0; k < HEAD_KINDS - 2; k++) begin
        steps[h * HEAD_KINDS + 2 + k] = enable_now[h]
          ? 2'(low_now[h][k] ^ low_last[h][k]) + 2'(rest_now[h][k] ^ rest_last[h][k])
          : 2'd0;
      end
    end
  end

  // Pick the lowest waiting count above the last one taken, else the
  // lowest, one cycle ahead. The choice is registered, so a take is
  // followed by one cycle without a pick while the choice catches up.
  logic [PENDING-1:0][2:0] pending;
  logic [PENDING-1:0]      waiting;
  logic [PENDING-1:0]      above;
  logic [PENDING-1:0]      masked;
  logic [PENDING-1:0]      next_grant;
  logic [PENDING-1:0]      grant;
  logic                    grant_valid;
  logic                    taken;

  always_comb begin
    for (int i = 0; i < PENDING; i++) waiting[i] = pending[i] != 3'd0;
  end

  assign masked     = waiting & above;
  assign next_grant = (masked != '0) ? masked & (~masked + 1'b1) : waiting & (~waiting + 1'b1);
  assign taken      = pick_take && grant_valid;

  always_comb begin
    pick_head   = '0;
    pick_kind   = '0;
    pick_number = '0;
    for (int i = 0; i < PENDING; i++) begin
      if (grant[i]) begin
        pick_head   |= 2'(i / HEAD_KINDS);
        pick_kind   |= 3'(i % HEAD_KINDS);
        pick_number |= pending[i];
      end
    end
  end

  assign pick_valid = grant_valid;

  // add the steps, saturating at 7, and count what does not fit
  logic [PENDING-1:0] over_one;
  logic [PENDING-1:0] over_two;
  logic [PENDING-1:0][3:0] total;

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      total[i]    = ((taken && grant[i]) ? 4'd0 : {1'b0, pending[i]}) + {2'b0, steps[i]};
      over_one[i] = total[i] > 4'd7;
      over_two[i] = total[i] > 4'd8;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending     <= '0;
      above       <= '0;
      grant       <= '0;
      grant_valid <= 1'b0;
      lost        <= '0;
    end else if (clear) begin
      pending     <= '0;
      above       <= '0;
      grant       <= '0;
      grant_valid <= 1'b0;
      lost        <= '0;
    end else begin
      for (int i = 0; i < PENDING; i++) pending[i] <= over_one[i] ? 3'd7 : total[i][2:0];
      grant       <= next_grant;
      grant_valid <= waiting != '0 && !taken;
      if (taken) above <= ~((grant << 1) - 1'b1);
      lost <= 6'($countones(over_one)) + 6'($countones(over_two));
    end
  end

  // good-word counts
  logic unused;
  always_comb begin
    unused = 1'b0;
    for (int h = 0; h < HEADS; h++) unused ^= ^head_counters[h][0];
  end

endmodule
