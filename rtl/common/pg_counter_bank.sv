// Event counter bank

module pg_counter_bank #(
  parameter int COUNT = 14,
  parameter int WIDTH = 32,
  localparam int ADDRESS_WIDTH = (COUNT > 1) ? $clog2(COUNT) : 1,
  // Counter k is folded once every COUNT cycles and keeps the event of its
  // own fold cycle, so it holds at most COUNT events when next folded.
  localparam int PENDING_WIDTH = $clog2(COUNT + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [COUNT-1:0]         events,

  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [ADDRESS_WIDTH-1:0]            slot;
  logic                                clearing;
  logic [COUNT-1:0][PENDING_WIDTH-1:0] pending;
  logic [WIDTH-1:0]                    folded;

  // two copies, so a read never steals the fold port
  logic [WIDTH-1:0] fold_memory [COUNT];
  logic [WIDTH-1:0] read_memory [COUNT];

  // add the slot's pending events, from zero in the first sweep after reset
  assign folded = (clearing ? '0 : fold_memory[slot]) + WIDTH'(pending[slot]);

  always_ff @(posedge clk) begin
    fold_memory[slot] <= folded;
    read_memory[slot] <= folded;
  end

  // collect events, restarting the slot being folded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int k = 0; k < COUNT; k++) begin
        if (slot == ADDRESS_WIDTH'(k)) pending[k] <= PENDING_WIDTH'(events[k]);
        else pending[k] <= pending[k] + PENDING_WIDTH'(events[k]);
      end
    end
  end

  // step the slot in round robin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot     <= '0;
      clearing <= 1'b1;
    end else if (slot == ADDRESS_WIDTH'(COUNT - 1)) begin
      slot     <= '0;
      clearing <= 1'b0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // Read, giving zero for a slot not yet cleared. The register has no reset,
  // so the zero maps onto the flip-flop's own synchronous reset, and in reset
  // the guard loads zero on the first clock edge.
  always_ff @(posedge clk) begin
    if (int'(read_address) >= COUNT || (clearing && read_address >= slot)) read_data <= '0;
    else read_data <= read_memory[read_address];
  end

endmodule
