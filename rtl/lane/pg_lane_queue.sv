// Lane RAM queue

module pg_lane_queue #(
  parameter int WIDTH      = 108,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   free_next,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0]   write_pointer;
  logic [DEPTH_LOG2:0]   read_pointer;
  logic [DEPTH_LOG2:0]   stored;
  logic                  read_enable;
  logic                  landing;
  logic [WIDTH-1:0]      read_data;
  logic [1:0]            buffered;
  logic [1:0]            head_slot;
  logic [1:0]            land_slot;
  logic [WIDTH-1:0]      slot [4];
  logic                  take;
  logic                  store;

  // Keep three words after the RAM in a ring. The RAM read and the slot
  // loads then depend on registered counts alone, not on this cycle's pop,
  // because the pop comes from logic that can sit across the lane's spread.
  // The ring is a small memory with one write and one read port, a fourth
  // word unused, so that it maps to LUT RAM instead of a three-way mux.
  assign stored      = write_pointer - read_pointer;
  assign full        = stored[DEPTH_LOG2];
  assign store       = push && !full;
  assign take        = pop && buffered != 2'd0;
  assign read_enable = stored != '0 && ({1'b0, buffered} + {2'b0, landing}) <= 3'd2;
  assign head_valid  = buffered != 2'd0;
  assign head_data   = slot[head_slot];
  // Leave this cycle's read out of the free count, so the pop does not reach
  // it. The count is then one low for a cycle at most, never high.
  assign free_next   = (DEPTH_LOG2 + 1)'(DEPTH) - (stored + (DEPTH_LOG2 + 1)'(store));

  // land the RAM word behind the buffered ones
  logic [2:0] land_sum;

  always_comb begin
    land_sum  = {1'b0, head_slot} + {1'b0, buffered};
    land_slot = land_sum >= 3'd3 ? 2'(land_sum - 3'd3) : land_sum[1:0];
  end

  pg_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .clk(core_clk),
    .wr_en(store),
    .wr_addr(write_pointer[DEPTH_LOG2-1:0]),
    .wr_data(push_data),
    .rd_en(read_enable),
    .rd_addr(read_pointer[DEPTH_LOG2-1:0]),
    .rd_data(read_data)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      landing       <= 1'b0;
      buffered      <= 2'd0;
      head_slot     <= 2'd0;
    end else begin
      if (store) write_pointer <= write_pointer + 1'b1;
      if (read_enable) read_pointer <= read_pointer + 1'b1;
      landing  <= read_enable;
      buffered <= buffered - {1'b0, take} + {1'b0, landing};
      if (take) head_slot <= head_slot == 2'd2 ? 2'd0 : head_slot + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (landing) slot[land_slot] <= read_data;
  end

endmodule
