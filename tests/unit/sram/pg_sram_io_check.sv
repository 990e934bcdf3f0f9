// SRAM wrapper and I/O cells on the device pins

module pg_sram_io_check (
  input  logic        osc_clk,
  output logic [7:0]  led,
  output logic        sram_clk_out,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n
);

  import pg_pkg::*;

  // Make the SRAM clock, its forwarded copy at 240 degrees and the core clock
  // from a 400 MHz VCO
  logic sram_clk;
  logic sram_clk_fwd;
  logic core_clk;
  logic locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV       (3),
    .CLKFB_DIV      (16),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (3),
    .CLKOP_CPHASE   (2),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (3),
    .CLKOS_CPHASE   (4),
    .CLKOS_FPHASE   (0),
    .CLKOS2_ENABLE  ("ENABLED"),
    .CLKOS2_DIV     (8),
    .CLKOS2_CPHASE  (7),
    .CLKOS2_FPHASE  (0),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA     ("DISABLED"),
    .INTFB_WAKE     ("DISABLED"),
    .STDBY_ENABLE   ("DISABLED"),
    .DPHASE_SOURCE  ("DISABLED")
  ) pll (
    .CLKI         (osc_clk),
    .CLKFB        (sram_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sram_clk),
    .CLKOS        (sram_clk_fwd),
    .CLKOS2       (core_clk),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // resets
  logic core_rst_n;
  logic sram_rst_n;

  pg_reset_sync core_reset (.clk(core_clk), .arst_n(locked), .rst_n(core_rst_n));
  pg_reset_sync sram_reset (.clk(sram_clk), .arst_n(locked), .rst_n(sram_rst_n));

  // Drive the history ports from a shift register, a different slice per lane
  logic [191:0] pattern;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) pattern <= {6{32'h9e3779b9}};
    else             pattern <= {pattern[190:0], pattern[191] ^ pattern[186] ^ pattern[181] ^ pattern[179]};
  end

  logic [LANES-1:0]        hist_req_valid;
  logic [LANES-1:0]        hist_req_ready;
  hist_req_t [LANES-1:0]   hist_req;
  logic [LANES-1:0]        hist_rdata_valid;
  logic [LANES-1:0][143:0] hist_rdata;
  logic [LANES-1:0]        hist_port_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    assign hist_req_valid[lane] = pattern[lane] ^ pattern[lane + 100];
    assign hist_req[lane]       = pattern[lane * 3 +: $bits(hist_req_t)];
  end

  // wrapper and its pins
  logic [19:0] sram_a_int;
  logic [35:0] sram_dq_o;
  logic        sram_dq_oe;
  logic [35:0] sram_dq_i;
  logic        sram_ce_n_int;
  logic        sram_we_n_int;

  pg_sram_wrapper sram_wrapper (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .sram_clk         (sram_clk),
    .sram_rst_n       (sram_rst_n),
    .sram_reset_window (1'b0),
    .hist_req_valid   (hist_req_valid),
    .hist_req_ready   (hist_req_ready),
    .hist_req         (hist_req),
    .hist_rdata_valid (hist_rdata_valid),
    .hist_rdata       (hist_rdata),
    .hist_port_ready  (hist_port_ready),
    .sram_a           (sram_a_int),
    .sram_dq_o        (sram_dq_o),
    .sram_dq_oe       (sram_dq_oe),
    .sram_dq_i        (sram_dq_i),
    .sram_ce_n        (sram_ce_n_int),
    .sram_we_n        (sram_we_n_int)
  );

  pg_sram_io sram_io (
    .sram_clk     (sram_clk),
    .sram_clk_fwd (sram_clk_fwd),
    .sram_rst_n   (sram_rst_n),
    .sram_a       (sram_a_int),
    .sram_dq_o    (sram_dq_o),
    .sram_dq_oe   (sram_dq_oe),
    .sram_dq_i    (sram_dq_i),
    .sram_ce_n    (sram_ce_n_int),
    .sram_we_n    (sram_we_n_int),
    .pad_clk      (sram_clk_out),
    .pad_a        (sram_a),
    .pad_dq       (sram_dq),
    .pad_ce_n     (sram_ce_n),
    .pad_we_n     (sram_we_n)
  );

  // Fold every output into the LEDs, so nothing is optimized away. Each
  // lane's pixel is taken under its own valid, because the lanes share one
  // pixel register and the parity of all eight copies would be constant.
  logic [LANES-1:0] rdata_parity;

  for (genvar lane = 0; lane < LANES; lane++) begin : fold
    assign rdata_parity[lane] = hist_rdata_valid[lane] && ^hist_rdata[lane];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      led <= '0;
    end else begin
      led[0] <= ^rdata_parity;
      led[1] <= ^hist_rdata_valid;
      led[2] <= ^hist_req_ready;
      led[3] <= &hist_port_ready;
      led[7:4] <= {locked, core_rst_n, sram_rst_n, 1'b0};
    end
  end

endmodule
