// Clocks and reset sequencing

module pg_clocks #(
  // Forwarded SRAM clock phase in degrees, a multiple of 15. The SRAM I/O
  // timing budget of the SRAM wrapper page sets it.
  parameter int SRAM_CLOCK_PHASE  = 240,
  parameter int LOCK_WAIT_CYCLES  = 1024,
  // 2.56 us, which is 64 oscillator cycles
  parameter int RESET_HOLD_CYCLES = 128,
  // 20.48 us, against 12.21 us for the longest frame on the wire
  parameter int TX_DRAIN_CYCLES   = 1024,
  parameter int PHY_RESET_CYCLES  = 1 << 19
) (
  input  logic       osc_clk,
  input  logic       reset_pin_n,
  input  logic [7:0] domain_reset_req,
  input  logic       tx_active,
  output logic       tx_hold,
  output logic       tx_reset_busy,

  input  logic [3:0] head_link_clk,
  input  logic       rx_clk,

  output logic       core_clk,
  output logic       sram_clk,
  output logic       sram_clk_fwd,
  output logic       tx_clk,
  output logic       tx_clk90,
  output logic [3:0] head_eclk,
  output logic [3:0] head_clk,

  output logic       board_rst_n,
  output logic       core_rst_n,
  output logic       sram_rst_n,
  output logic       tx_rst_n,
  output logic       rx_rst_n,
  output logic [3:0] head_rst_n,
  output logic       sram_reset_window,

  output logic [1:0] pll_locked,
  output logic       phy_rst_n
);

  localparam int DOMAINS = 8;
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_SRAM = 1;
  localparam int DOMAIN_TX   = 2;
  localparam int DOMAIN_RX   = 3;
  localparam int DOMAIN_HEAD = 4;

  // PLL A divides, VCO 400 MHz
  localparam int A_CLKOP_DIV = 8;
  localparam int A_CLKOS_DIV = 3;
  localparam int A_FWD_STEPS = SRAM_CLOCK_PHASE * A_CLKOS_DIV / 45;

  // PLL B divides, VCO 500 MHz
  localparam int B_CLKOP_DIV = 4;
  localparam int B_TXC_STEPS = 90 * B_CLKOP_DIV / 45;

  initial begin
    if (SRAM_CLOCK_PHASE % 15 != 0 || SRAM_CLOCK_PHASE < 0 || SRAM_CLOCK_PHASE >= 360)
      $fatal(1, "SRAM_CLOCK_PHASE must be a multiple of 15 from 0 to 345");
  end

  logic pll_a_lock;
  logic pll_b_lock;

  // PLL A at the upper right corner, fed by the dedicated input pin
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  (* FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS2 = "133.333333" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (2),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (A_CLKOP_DIV),
    .CLKOP_CPHASE    (A_CLKOP_DIV - 1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (A_CLKOS_DIV),
    .CLKOS_CPHASE    (A_CLKOS_DIV - 1),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (A_CLKOS_DIV),
    .CLKOS2_CPHASE   (A_CLKOS_DIV - 1 + A_FWD_STEPS / 8),
    .CLKOS2_FPHASE   (A_FWD_STEPS % 8),
    .CLKOS3_ENABLE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) pll_a (
    .CLKI         (osc_clk),
    .CLKFB        (core_clk),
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
    .CLKOP        (core_clk),
    .CLKOS        (sram_clk),
    .CLKOS2       (sram_clk_fwd),
    .CLKOS3       (),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL B at the lower right corner, near the RGMII pins
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (B_CLKOP_DIV),
    .CLKOP_CPHASE    (B_CLKOP_DIV - 1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (B_CLKOP_DIV),
    .CLKOS_CPHASE    (B_CLKOP_DIV - 1 + B_TXC_STEPS / 8),
    .CLKOS_FPHASE    (B_TXC_STEPS % 8),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS3_ENABLE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) pll_b (
    .CLKI         (osc_clk),
    .CLKFB        (tx_clk),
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
    .CLKOP        (tx_clk),
    .CLKOS        (tx_clk90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign pll_locked = {pll_b_lock, pll_a_lock};

  // Wait for both locks in the core domain
  logic                                  system_arst_n;
  logic                                  sequencer_rst_n;
  logic [$clog2(LOCK_WAIT_CYCLES+1)-1:0] lock_wait;
  logic                                  system_ready;

  assign system_arst_n = reset_pin_n & pll_a_lock & pll_b_lock;

  pg_reset_sync sequencer_sync (
    .clk    (core_clk),
    .arst_n (system_arst_n),
    .rst_n  (sequencer_rst_n)
  );

  always_ff @(posedge core_clk or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      lock_wait    <= '0;
      system_ready <= 1'b0;
    end else if (!system_ready) begin
      lock_wait    <= lock_wait + 1'b1;
      system_ready <= (lock_wait == ($bits(lock_wait))'(LOCK_WAIT_CYCLES - 1));
    end
  end

  // Hold each domain in reset while requested and for a minimum time after.
  // The sequencer flops take only the system reset, so a core request that
  // clears itself through the core reset still gets its full hold time.
  localparam int HOLD_WIDTH = $clog2(RESET_HOLD_CYCLES + 1);

  logic [DOMAINS-1:0]                 domain_reset;
  logic [DOMAINS-1:0]                 domain_arst_n;
  logic [DOMAINS-1:0]                 request;
  logic [DOMAINS-1:0][HOLD_WIDTH-1:0] hold;
  logic [3:0]                         eclk_stop;
  logic [3:0]                         divider_reset;

  // Drain the wire before a commanded tx reset. A request while tx runs holds
  // the MAC from starting a frame and waits until tx_active has been low
  // after a settle time, or until the drain limit. The settle time covers the
  // hold's way to the MAC and tx_active's way back, five core cycles at most.
  localparam int DRAIN_WIDTH   = $clog2(TX_DRAIN_CYCLES + 1);
  localparam int SETTLE_CYCLES = 8;

  logic                   tx_active_core;
  logic                   tx_draining;
  logic [DRAIN_WIDTH-1:0] tx_drain_count;
  logic                   tx_drain_done;
  logic                   tx_hold_core;

  logic                   tx_active_flop;

  // Register tx_active on tx_clk before its synchronizer. It is an OR of
  // the MAC's state flops, and a glitch low between two states would
  // otherwise be sampled as an idle wire.
  always_ff @(posedge tx_clk) tx_active_flop <= tx_active;

  pg_sync tx_active_sync (.clk(core_clk), .rst_n(sequencer_rst_n), .d(tx_active_flop), .q(tx_active_core));

  assign tx_drain_done = tx_draining &&
                         ((tx_drain_count >= DRAIN_WIDTH'(SETTLE_CYCLES) && !tx_active_core) ||
                          tx_drain_count == DRAIN_WIDTH'(TX_DRAIN_CYCLES));

  always_ff @(posedge core_clk or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      tx_draining    <= 1'b0;
      tx_drain_count <= '0;
      tx_hold_core   <= 1'b1;
    end else begin
      if (tx_drain_done || !system_ready) begin
        tx_draining    <= 1'b0;
        tx_drain_count <= '0;
      end else if (tx_draining) begin
        tx_drain_count <= tx_drain_count + 1'b1;
      end else if (domain_reset_req[DOMAIN_TX] && !domain_reset[DOMAIN_TX]) begin
        tx_draining <= 1'b1;
      end

      // Keep the hold until the reset has asserted, so no frame starts in
      // between.
      tx_hold_core <= tx_draining || domain_reset[DOMAIN_TX];
    end
  end

  // Show the command decoder that a tx request waits or tx is held. Both
  // terms are sequencer flops, raised in the cycle after every request.
  assign tx_reset_busy = tx_draining || domain_reset[DOMAIN_TX];

  // Pass the hold to the MAC. The flops take no reset. After a tx reset the
  // hold can fall a cycle or two after the MAC leaves reset, which only
  // delays its first frame.
  pg_sync tx_hold_sync (.clk(tx_clk), .rst_n(1'b1), .d(tx_hold_core), .q(tx_hold));

  // Take a tx request after its drain, or at once while tx is in reset
  always_comb begin
    request             = domain_reset_req;
    request[DOMAIN_TX]  = tx_drain_done || (domain_reset_req[DOMAIN_TX] && domain_reset[DOMAIN_TX]);
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    always_ff @(posedge core_clk or negedge sequencer_rst_n) begin
      if (!sequencer_rst_n) begin
        hold[d]         <= HOLD_WIDTH'(RESET_HOLD_CYCLES);
        domain_reset[d] <= 1'b1;
      end else begin
        if (!system_ready || request[d]) hold[d] <= HOLD_WIDTH'(RESET_HOLD_CYCLES);
        else if (hold[d] != '0)          hold[d] <= hold[d] - 1'b1;
        domain_reset[d] <= (hold[d] != '0) || !system_ready || request[d];
      end
    end
  end

  // The domain reset flops hold the reset high, so the synchronizers take it
  // without an inverter in front of their clear pins.
  assign domain_arst_n = ~domain_reset;

  // Show an SRAM reset to the history ports from the cycle that takes its
  // request until the hold ends. Both terms are core flops, so the ports can
  // close in the request's own cycle, ahead of the asynchronous reset.
  assign sram_reset_window = request[DOMAIN_SRAM] || domain_reset[DOMAIN_SRAM];

  // Release each head divider while its edge clock is stopped and start the
  // edge clock after it, so the divider starts on a whole edge. The restart
  // covers the power-up and every reset of the head's domain.
  for (genvar h = 0; h < 4; h++) begin : g_head_restart
    always_ff @(posedge core_clk or negedge sequencer_rst_n) begin
      if (!sequencer_rst_n) begin
        eclk_stop[h]     <= 1'b1;
        divider_reset[h] <= 1'b1;
      end else begin
        eclk_stop[h]     <= hold[DOMAIN_HEAD + h] > HOLD_WIDTH'(RESET_HOLD_CYCLES / 4);
        divider_reset[h] <= hold[DOMAIN_HEAD + h] > HOLD_WIDTH'(RESET_HOLD_CYCLES / 2);
      end
    end
  end

  // Edge clock and divide by two per head. nextpnr places each ECLKSYNCB and
  // CLKDIVF by the edge clock number it gives the head in its bank, so the
  // two heads of a side share a bank to get edge clocks 0 and 1.
  for (genvar h = 0; h < 4; h++) begin : g_head_clock
    ECLKSYNCB eclk_sync (
      .ECLKI (head_link_clk[h]),
      .STOP  (eclk_stop[h]),
      .ECLKO (head_eclk[h])
    );

    CLKDIVF #(
      .DIV ("2.0")
    ) divider (
      .CLKI    (head_eclk[h]),
      .RST     (divider_reset[h]),
      .ALIGNWD (1'b0),
      .CDIVX   (head_clk[h])
    );
  end

  // board reset on the core clock, for state that outlives every domain reset
  assign board_rst_n = sequencer_rst_n;

  // Release every domain in its own clock
  pg_reset_sync core_sync (.clk(core_clk), .arst_n(domain_arst_n[DOMAIN_CORE]), .rst_n(core_rst_n));
  pg_reset_sync sram_sync (.clk(sram_clk), .arst_n(domain_arst_n[DOMAIN_SRAM]), .rst_n(sram_rst_n));
  pg_reset_sync tx_sync   (.clk(tx_clk),   .arst_n(domain_arst_n[DOMAIN_TX]),   .rst_n(tx_rst_n));
  pg_reset_sync rx_sync   (.clk(rx_clk),   .arst_n(domain_arst_n[DOMAIN_RX]),   .rst_n(rx_rst_n));

  for (genvar h = 0; h < 4; h++) begin : g_head_reset
    pg_reset_sync head_sync (
      .clk    (head_clk[h]),
      .arst_n (domain_arst_n[DOMAIN_HEAD + h]),
      .rst_n  (head_rst_n[h])
    );
  end

  // Hold the PHY in reset for its own minimum after power-up
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_wait;

  always_ff @(posedge core_clk or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      phy_wait  <= '0;
      phy_rst_n <= 1'b0;
    end else if (!phy_rst_n) begin
      phy_wait  <= phy_wait + 1'b1;
      phy_rst_n <= (phy_wait == ($bits(phy_wait))'(PHY_RESET_CYCLES - 1));
    end
  end

endmodule
