// Command ring

module pg_cmd_ring (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        ring_wr_en,
  input  logic [10:0] ring_wr_addr,
  input  logic [31:0] ring_wr_data,
  output logic        ring_write_free,
  output logic [1:0]  ring_write_slot,
  input  logic        ring_commit,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        available,
  input  logic        take,
  input  logic        done,
  output logic [1:0]  read_slot,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [31:0] rd_data
);

  // Clear both sides from either reset, asserted at once on both sides and
  // released on each side's own clock.
  logic both_rst_n;
  logic rx_link_rst_n;
  logic core_link_rst_n;

  assign both_rst_n = rx_rst_n & core_rst_n;

  pg_reset_sync rx_link_reset (.clk(rx_clk), .arst_n(both_rst_n), .rst_n(rx_link_rst_n));
  pg_reset_sync core_link_reset (.clk(core_clk), .arst_n(both_rst_n), .rst_n(core_link_rst_n));

  // Track the slot that the decoder holds. The core-side flag follows the
  // decoder's take and is cleared by a core reset alone, so a slot taken
  // before an rx reset stays held until its done. The ring-side flag is
  // cleared by either reset, and a done reaches the counts only while it is
  // set, so the done of a slot that a reset cleared retires no slot of the
  // new ring. A take while available is low never reaches the counts.
  logic ring_available;
  logic ring_take;
  logic [1:0] ring_read_slot;
  logic holding;
  logic ring_holding;
  logic ring_done;

  assign ring_take = take & available;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) holding <= 1'b0;
    else holding <= (holding & !done) | take;
  end

  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) ring_holding <= 1'b0;
    else ring_holding <= (ring_holding & !done) | ring_take;
  end

  assign ring_done = done & ring_holding;

  // Tell rx that the core side is out of reset and holds no slot from before
  // the reset. rx keeps its side not-free until it has seen this once after
  // its own reset, so a new frame never overwrites a held slot.
  logic core_free;
  logic core_free_rx;
  logic core_seen;

  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) core_free <= 1'b0;
    else core_free <= !holding;
  end

  pg_sync #(.WIDTH(1)) core_free_sync (
    .clk(rx_clk), .rst_n(rx_link_rst_n), .d(core_free), .q(core_free_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_link_rst_n) begin
    if (!rx_link_rst_n) core_seen <= 1'b0;
    else core_seen <= core_seen | core_free_rx;
  end

  // tell core that the rx side is out of reset
  logic rx_alive;
  logic rx_seen;

  always_ff @(posedge rx_clk or negedge rx_link_rst_n) begin
    if (!rx_link_rst_n) rx_alive <= 1'b0;
    else rx_alive <= 1'b1;
  end

  pg_sync #(.WIDTH(1)) rx_alive_sync (
    .clk(core_clk), .rst_n(core_link_rst_n), .d(rx_alive), .q(rx_seen)
  );

  // slot counts
  logic write_free;

  /* verilator lint_off PINCONNECTEMPTY */
  pg_packer_ring #(.SLOTS_LOG2(2)) slot_ring (
    .core_clk      (rx_clk),
    .link_rst_n    (rx_link_rst_n),
    .commit        (ring_commit),
    .write_free    (write_free),
    .write_slot    (ring_write_slot),
    .released      (),
    .released_slot (),
    .tx_clk        (core_clk),
    .tx_rst_n      (core_link_rst_n),
    .available     (ring_available),
    .take          (ring_take),
    .done          (ring_done),
    .read_slot     (ring_read_slot)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Load the slot number at the take, one past the slot taken last. An rx
  // reset that asserts right after the take clears the ring counts but not
  // this register, so the decoder still reads the slot that it took.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) read_slot <= '0;
    else if (ring_take) read_slot <= ring_read_slot + 1'b1;
  end

  assign ring_write_free = write_free & core_seen;
  assign available       = ring_available & rx_seen;

  pg_packer_ram #(.WIDTH(32), .DEPTH(2048)) slot_buffer (
    .wr_clk  (rx_clk),
    .wr_en   (ring_wr_en),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_data),
    .rd_clk  (core_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
