// Clause 22 MDIO master

module pg_mdio #(
  // Core cycles per MDC period, 2.27 MHz. A divide of 20 gives exactly the
  // 2.5 MHz limit of Clause 22, which an oscillator a few ppm fast exceeds.
  parameter int DIVIDE = 22
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int HALF = DIVIDE / 2;
  localparam int PHASE_WIDTH = $clog2(DIVIDE);

  // bits that the master drives in a read: preamble, start, operation and addresses
  localparam logic [5:0] READ_DRIVEN = 6'd46;
  localparam logic [5:0] FIRST_DATA  = 6'd48;

  logic [PHASE_WIDTH-1:0] phase;
  logic [5:0]             bit_index;
  logic [63:0]            frame;
  logic                   read_op;
  logic [15:0]            read_shift;
  logic                   mdio_sync;

  // The PHY drives MDIO up to 300 ns after a rising MDC edge, and the
  // synchronizer takes it 20 to 40 ns before the next one.
  pg_sync mdio_in_sync (.clk(core_clk), .rst_n(core_rst_n), .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy       <= 1'b0;
      read_data  <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_oe    <= 1'b0;
      phase      <= '0;
      bit_index  <= '0;
      frame      <= '0;
      read_op    <= 1'b0;
      read_shift <= '0;
    end else if (!busy) begin
      // start a frame with MDC low and the first preamble bit out
      if (start) begin
        busy      <= 1'b1;
        read_op   <= read;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                      2'b10, read ? 16'd0 : write_data};
        phase     <= '0;
        bit_index <= '0;
        mdio_out  <= 1'b1;
        mdio_oe   <= 1'b1;
      end
    end else begin
      phase <= (phase == PHASE_WIDTH'(DIVIDE - 1)) ? '0 : phase + 1'b1;

      // raise MDC and sample a read data bit
      if (phase == PHASE_WIDTH'(HALF - 1)) begin
        mdc <= 1'b1;
        if (read_op && bit_index >= FIRST_DATA) read_shift <= {read_shift[14:0], mdio_sync};
      end

      // lower MDC and put out the next bit, or end the frame
      if (phase == PHASE_WIDTH'(DIVIDE - 1)) begin
        mdc <= 1'b0;
        if (bit_index == 6'd63) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
          if (read_op) read_data <= read_shift;
        end else begin
          bit_index <= bit_index + 1'b1;
          frame     <= frame << 1;
          mdio_out  <= frame[62];
          mdio_oe   <= !read_op || (bit_index + 1'b1 < READ_DRIVEN);
        end
      end
    end
  end

endmodule
