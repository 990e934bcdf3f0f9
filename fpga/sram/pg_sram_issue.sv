// History request issue

module pg_sram_issue
  import pg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       rdata_ready,

  input  logic       request_valid,
  input  logic [2:0] request_lane,
  input  logic       request_hazard,
  input  hist_req_t  request,
  output logic       request_take,

  input  logic       load_ready,
  input  logic       load_turnaround,
  output logic       load,
  output logic [2:0] load_lane,
  output hist_req_t  load_request
);

  // A marked read waits until this many cycles after the write before it
  // was loaded have passed, so it is taken six cycles and loaded seven after
  // that write, and its first address reaches the SRAM after the write's
  // last data word (see the ordering rule).
  localparam logic [2:0] WRITE_SHADOW = 3'd5;

  logic [2:0] shadow;
  logic       staged;
  logic       rdata_ready_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow           <= '0;
      rdata_ready_late <= 1'b0;
    end else begin
      rdata_ready_late <= rdata_ready;
      if (load && load_request.write) shadow <= WRITE_SHADOW;
      else if (shadow != 3'd0)        shadow <= shadow - 3'd1;
    end
  end

  // Open the staging register three cycles after a load, or four after a
  // load that the controller delays by a turnaround cycle, because the
  // controller takes words 0 to 2 of the loaded request straight from it.
  logic settle;
  logic settle_more;
  logic turnaround_late;
  logic turnaround_later;
  logic window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle           <= 1'b0;
      settle_more      <= 1'b0;
      turnaround_late  <= 1'b0;
      turnaround_later <= 1'b0;
    end else begin
      settle           <= load;
      settle_more      <= settle;
      turnaround_late  <= load_turnaround;
      turnaround_later <= turnaround_late;
    end
  end

  assign window = !staged && !settle && !settle_more && !turnaround_later;

  // Take the request at the queue head into the staging register. The
  // register follows the queue in every open cycle, so its enable sees only
  // flops, and the staged flag alone says when it holds a request.
  assign request_take = window && request_valid && enable && rdata_ready_late
                        && !(request_hazard && shadow != 3'd0);
  assign load         = staged && load_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            staged <= 1'b0;
    else if (load)         staged <= 1'b0;
    else if (request_take) staged <= 1'b1;
  end

  // Enable the staging register from four registered copies of the window,
  // each for a quarter of its bits. The window's own LUT drove the enables of
  // all 166 flops and spread them over the SRAM box. A copy holds the window
  // of the next cycle, from the same flops that the window reads.
  localparam int GROUPS    = 4;
  localparam int WORD_BITS = $bits(hist_req_t) + 3;

  logic                 staged_next;
  logic [GROUPS-1:0]    window_copy;
  logic [WORD_BITS-1:0] queue_word;
  logic [WORD_BITS-1:0] staged_word;

  assign staged_next = load ? 1'b0 : (request_take ? 1'b1 : staged);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) window_copy <= '1;
    else        window_copy <= {GROUPS{!staged_next && !load && !settle && !turnaround_late}};
  end

  assign queue_word = {request_lane, request};

  for (genvar index = 0; index < WORD_BITS; index++) begin : staging
    always_ff @(posedge clk) begin
      if (window_copy[index * GROUPS / WORD_BITS]) staged_word[index] <= queue_word[index];
    end
  end

  assign {load_lane, load_request} = staged_word;

endmodule
