// History request arbiter

module pg_sram_arbiter
  import pg_pkg::*;
#(
  parameter int RDATA_DEPTH_LOG2 = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,

  input  logic [LANES-1:0]                     request_valid,
  input  hist_req_t [LANES-1:0]                request,
  input  logic [LANES-1:0]                     request_hazard,
  output logic [LANES-1:0]                     request_take,

  input  logic [LANES-1:0]                     rdata_ready,
  input  logic [LANES-1:0][RDATA_DEPTH_LOG2:0] rdata_count,
  input  logic [LANES-1:0]                     rdata_done,

  input  logic                                 load_ready,
  input  logic                                 load_turnaround,
  output logic                                 load,
  output logic [2:0]                           load_lane,
  output hist_req_t                            load_request
);

  localparam int RDATA_DEPTH = 1 << RDATA_DEPTH_LOG2;

  // A read that directly follows a write of the same pixel in its queue waits
  // this many cycles after the write is loaded, so its first address reaches
  // the SRAM after the last write data word (see the ordering rule).
  localparam logic [1:0] WRITE_SHADOW = 2'd3;

  // Track the write shadow of each lane, and the room that its read-data
  // queue has for one more read: four words short of the depth, less four for
  // each read loaded, plus one for each word written into the queue. The
  // read-data count is taken a cycle late to keep the queue's pointer logic
  // off the credit path, so the release of each word is counted late too.
  localparam int ROOM_BITS = RDATA_DEPTH_LOG2 + 2;

  logic [LANES-1:0][1:0]                shadow;
  logic [LANES-1:0][ROOM_BITS-1:0]      read_room;
  logic [LANES-1:0]                     rdata_ready_late;
  logic [LANES-1:0][RDATA_DEPTH_LOG2:0] rdata_count_late;
  logic [LANES-1:0]                     rdata_done_late;
  logic [LANES-1:0]                     request_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow           <= '0;
      read_room        <= {LANES{ROOM_BITS'(RDATA_DEPTH - 4)}};
      rdata_ready_late <= '0;
      rdata_count_late <= '0;
      rdata_done_late  <= '0;
    end else begin
      rdata_ready_late <= rdata_ready;
      rdata_count_late <= rdata_count;
      rdata_done_late  <= rdata_done;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_pop[lane] && load_request.write) shadow[lane] <= WRITE_SHADOW;
        else if (shadow[lane] != 2'd0)               shadow[lane] <= shadow[lane] - 2'd1;
        read_room[lane] <= read_room[lane]
                           - ROOM_BITS'((request_pop[lane] && !load_request.write) ? 4 : 0)
                           + ROOM_BITS'(rdata_done_late[lane]);
      end
    end
  end

  // Register each lane's eligibility, split at the last lane granted. A read
  // needs four free read-data entries beyond every word in flight, so that
  // queue never overflows.
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] eligible_upper;
  logic [LANES-1:0] after_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible       <= '0;
      eligible_upper <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [ROOM_BITS-1:0] room;
        logic                 credit;
        logic                 shadowed;
        logic                 ready;
        room     = read_room[lane];
        credit   = rdata_ready_late[lane] && !room[ROOM_BITS-1] && rdata_count_late[lane] <= room[ROOM_BITS-2:0];
        shadowed = request_hazard[lane] && shadow[lane] != 2'd0;
        ready    = enable && request_valid[lane] && (request[lane].write || (credit && !shadowed));
        eligible[lane]       <= ready;
        eligible_upper[lane] <= ready && after_last[lane];
      end
    end
  end

  // Grant round robin, starting after the last lane granted. The cycle after
  // a load is skipped, because its eligibility predates the load's update of
  // the write shadow and the read room. Every lane in eligible_upper is also
  // in eligible, so the grant is enabled from eligible alone, off the pick.
  // A load that the controller delays by a turnaround cycle skips one cycle
  // more, so the staged request stays in place until its last word leaves.
  logic             grant_valid;
  logic [LANES-1:0] grant;
  logic             staged;
  logic             settle;
  logic             settle_turnaround;
  logic [LANES-1:0] first_upper;
  logic [LANES-1:0] first_eligible;
  logic [LANES-1:0] choice;

  // Find the lowest lane of both pools side by side and select between them
  // last. A ripple through the lanes mapped to eight LUT levels.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] below;
      below                = (LANES)'((1 << lane) - 1);
      first_upper[lane]    = eligible_upper[lane] && (eligible_upper & below) == '0;
      first_eligible[lane] = eligible[lane] && (eligible & below) == '0;
    end
    choice = (eligible_upper != '0) ? first_upper : first_eligible;
  end

  // Pop the granted lane's queue once its request is staged, so the queue
  // shows its next request by the load. The write shadow and the read room
  // still count the request at its load.
  assign load         = staged && load_ready;
  assign request_pop  = load ? grant : '0;
  assign request_take = (grant_valid && !staged) ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant       <= '0;
      staged      <= 1'b0;
      after_last  <= '1;
      settle      <= 1'b0;
      settle_turnaround <= 1'b0;
    end else begin
      settle <= load;
      settle_turnaround <= load_turnaround;
      staged <= grant_valid && !load;
      if (load) begin
        grant_valid <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (grant[lane]) after_last <= ~(((LANES)'(2) << lane) - 1'b1);
        end
      end else if (!grant_valid && !settle && !settle_turnaround && eligible != '0) begin
        grant_valid <= 1'b1;
        grant       <= choice;
      end
    end
  end

  // Stage the granted request a cycle ahead of its load. Each column group of
  // 16 request bits is muxed under its own copy of the grant, because one
  // grant register reaching every mux LUT of the wrapper was the slowest
  // path of the whole-design route. A copy takes the pick in every cycle
  // without a grant, so it equals the grant whenever the grant is valid, and
  // the keep attribute stops synthesis from merging the copies.
  localparam int REQUEST_BITS  = $bits(hist_req_t);
  localparam int SELECT_GROUP  = 16;
  localparam int SELECT_GROUPS = (REQUEST_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  logic [REQUEST_BITS-1:0] selected;
  logic [2:0]              selected_lane;

  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : select
    localparam int LOW  = group * SELECT_GROUP;
    localparam int BITS = (REQUEST_BITS - LOW < SELECT_GROUP) ? REQUEST_BITS - LOW : SELECT_GROUP;

    logic [LANES-1:0]           grant_copy;
    logic [LANES-1:0][BITS-1:0] masked;
    logic [BITS-1:0]            bits;

    (* keep *) always_ff @(posedge clk) begin
      if (!grant_valid) grant_copy <= choice;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_mask
      assign masked[lane] = grant_copy[lane] ? request[lane][LOW +: BITS] : '0;
    end

    always_comb begin
      bits = '0;
      for (int lane = 0; lane < LANES; lane++) bits = bits | masked[lane];
    end

    assign selected[LOW +: BITS] = bits;
  end

  always_comb begin
    selected_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) selected_lane = selected_lane | 3'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid && !staged) begin
      load_request <= hist_req_t'(selected);
      load_lane    <= selected_lane;
    end
  end

endmodule
