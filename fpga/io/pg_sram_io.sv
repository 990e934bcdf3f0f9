// SRAM bus I/O cells

module pg_sram_io (
  input  logic        sram_clk,
  input  logic        sram_clk_fwd,
  input  logic        sram_rst_n,

  input  logic [19:0] sram_a,
  input  logic [35:0] sram_dq_o,
  input  logic        sram_dq_oe,
  output logic [35:0] sram_dq_i,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,

  output logic        pad_clk,
  output logic [19:0] pad_a,
  inout  wire  [35:0] pad_dq,
  output logic        pad_ce_n,
  output logic        pad_we_n
);

  // Forward the clock through an output DDR cell with constant data, so the
  // pin follows the phase-shifted PLL output with the delay of a data pin.
  ODDRX1F clock_out (
    .SCLK (sram_clk_fwd),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (pad_clk)
  );

  // Register the address in its I/O cells
  for (genvar i = 0; i < 20; i++) begin : address
    OFS1P3DX register (
      .D    (sram_a[i]),
      .SP   (1'b1),
      .SCLK (sram_clk),
      .CD   (1'b0),
      .Q    (pad_a[i])
    );
  end

  // Deselect the SRAM and release the bus as soon as the SRAM reset asserts,
  // without a clock edge, because the reset also follows a loss of PLL lock.
  // Every register of a data pin takes the reset, since the registers of one
  // I/O cell share its set and reset input.
  logic io_reset;

  assign io_reset = !sram_rst_n;

  // Register the strobes, which start deselected from configuration
  OFS1P3BX chip_enable (
    .D    (sram_ce_n),
    .SP   (1'b1),
    .SCLK (sram_clk),
    .PD   (io_reset),
    .Q    (pad_ce_n)
  );

  OFS1P3BX write_enable (
    .D    (sram_we_n),
    .SP   (1'b1),
    .SCLK (sram_clk),
    .PD   (io_reset),
    .Q    (pad_we_n)
  );

  // Register output data, output enable and input data of every DQ pin. The
  // enable register holds the tristate control, high for a released pin.
  for (genvar i = 0; i < 36; i++) begin : data
    logic out_bit;
    logic release_bit;
    logic in_bit;

    OFS1P3DX out_register (
      .D    (sram_dq_o[i]),
      .SP   (1'b1),
      .SCLK (sram_clk),
      .CD   (io_reset),
      .Q    (out_bit)
    );

    OFS1P3BX release_register (
      .D    (!sram_dq_oe),
      .SP   (1'b1),
      .SCLK (sram_clk),
      .PD   (io_reset),
      .Q    (release_bit)
    );

    BB buffer (
      .I (out_bit),
      .T (release_bit),
      .O (in_bit),
      .B (pad_dq[i])
    );

    IFS1P3DX in_register (
      .D    (in_bit),
      .SP   (1'b1),
      .SCLK (sram_clk),
      .CD   (io_reset),
      .Q    (sram_dq_i[i])
    );
  end

endmodule
