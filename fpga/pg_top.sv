// Point gate prototype top level

module pg_top #(
  parameter int SRAM_CLOCK_PHASE = 240
) (
  input  logic        osc_clk,
  input  logic        reset_n,
  output logic [7:0]  led,

  input  logic [3:0]  head_clk_p,
  input  logic [3:0]  head_data0_p,
  input  logic [3:0]  head_data1_p,
  input  logic [3:0]  head_frame_p,

  output logic        sram_clk_out,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        eth_rst_n
`ifdef PG_TB_REG_PORT
  ,
  input  logic        tb_reg_valid,
  input  logic        tb_reg_write,
  input  logic [15:0] tb_reg_addr,
  input  logic [31:0] tb_reg_wdata,
  output logic        tb_reg_ready,
  output logic        tb_reg_rvalid,
  output logic [31:0] tb_reg_rdata,
  output logic        tb_obs_token_valid,
  output logic [135:0] tb_obs_token,
  input  logic [7:0]  tb_domain_reset_req
`endif
);

  import pg_pkg::*;

  logic                       core_clk;
  logic                       sram_clk;
  logic                       sram_clk_fwd;
  logic                       tx_clk;
  logic                       tx_clk90;
  logic                       rx_clk;
  logic [3:0]                 head_link_clk;
  logic [3:0]                 head_eclk;
  logic [3:0]                 head_clk;

  logic                       core_rst_n;
  logic                       sram_rst_n;
  logic                       tx_rst_n;
  logic                       rx_rst_n;
  logic [3:0]                 head_rst_n;
  logic                       sram_reset_window;
  logic [1:0]                 pll_locked;
  logic [7:0]                 domain_reset_req;
  logic [7:0]                 gate_reset_req;
  logic                       tx_hold;
  logic                       tx_reset_busy;
  logic                       board_rst_n;
  logic                       tx_active;

  logic [3:0][3:0]            head_data0;
  logic [3:0][3:0]            head_data1;
  logic [3:0][3:0]            head_frame;

  logic [LANES-1:0]           hist_req_valid;
  logic [LANES-1:0]           hist_req_ready;
  hist_req_t [LANES-1:0]      hist_req;
  logic [LANES-1:0]           hist_rdata_valid;
  logic [LANES-1:0][143:0]    hist_rdata;
  logic [LANES-1:0]           hist_port_ready;
  logic                       sram_trace_valid;
  pg_trace_pkg::sram_event_t  sram_trace_event;

  logic [19:0]                sram_a_int;
  logic [35:0]                sram_dq_o;
  logic                       sram_dq_oe;
  logic [35:0]                sram_dq_i;
  logic                       sram_ce_n_int;
  logic                       sram_we_n_int;

  logic [7:0]                 gmii_txd;
  logic                       gmii_tx_en;
  logic                       gmii_tx_er;
  logic [7:0]                 gmii_rxd;
  logic                       gmii_rx_dv;
  logic                       gmii_rx_er;
  logic [7:0]                 gate_rxd;
  logic                       gate_rx_dv;
  logic                       gate_rx_er;

  // Hold the receive path idle and keep the decoder off the register bus in
  // an image built with PG_IMAGE_COMMANDS_OFF. With commands able to reach
  // the registers the whole image does not yet route, so the release image
  // leaves the command path out for now and synthesis folds the register
  // block as it did before the command path was built.
`ifdef PG_IMAGE_COMMANDS_OFF
  localparam bit COMMAND_BUS = 1'b0;
  assign gate_rxd   = '0;
  assign gate_rx_dv = 1'b0;
  assign gate_rx_er = 1'b0;
`else
  localparam bit COMMAND_BUS = 1'b1;
  assign gate_rxd   = gmii_rxd;
  assign gate_rx_dv = gmii_rx_dv;
  assign gate_rx_er = gmii_rx_er;
`endif
  // Leave trace capture out of an image built with PG_IMAGE_TRACE_OFF, whose
  // registers then read as zero
`ifdef PG_IMAGE_TRACE_OFF
  localparam bit TRACE_CAPTURE = 1'b0;
`else
  localparam bit TRACE_CAPTURE = 1'b1;
`endif
  logic                       mdio_out;
  logic                       mdio_oe;
  logic                       mdio_in;

  logic                       reg_valid;
  logic                       reg_write;
  logic [15:0]                reg_addr;
  logic [31:0]                reg_wdata;
  logic                       reg_ready;
  logic                       reg_rvalid;
  logic [31:0]                reg_rdata;
  logic                       obs_token_valid;
  logic [135:0]               obs_token;
  logic [3:0]                 status_led;

  // Clocks and resets
  pg_clocks #(
    .SRAM_CLOCK_PHASE (SRAM_CLOCK_PHASE)
  ) clocks (
    .osc_clk          (osc_clk),
    .reset_pin_n      (reset_n),
    .domain_reset_req (domain_reset_req),
    .tx_active        (tx_active),
    .tx_hold          (tx_hold),
    .tx_reset_busy    (tx_reset_busy),
    .head_link_clk    (head_link_clk),
    .rx_clk           (rx_clk),
    .core_clk         (core_clk),
    .sram_clk         (sram_clk),
    .sram_clk_fwd     (sram_clk_fwd),
    .tx_clk           (tx_clk),
    .tx_clk90         (tx_clk90),
    .head_eclk        (head_eclk),
    .head_clk         (head_clk),
    .board_rst_n      (board_rst_n),
    .core_rst_n       (core_rst_n),
    .sram_rst_n       (sram_rst_n),
    .tx_rst_n         (tx_rst_n),
    .rx_rst_n         (rx_rst_n),
    .head_rst_n       (head_rst_n),
    .sram_reset_window (sram_reset_window),
    .pll_locked       (pll_locked),
    .phy_rst_n        (eth_rst_n)
  );

  // Head links
  pg_head_io head_io (
    .head_clk_pad   (head_clk_p),
    .head_data0_pad (head_data0_p),
    .head_data1_pad (head_data1_p),
    .head_frame_pad (head_frame_p),
    .head_link_clk  (head_link_clk),
    .head_eclk      (head_eclk),
    .head_clk       (head_clk),
    .head_data0     (head_data0),
    .head_data1     (head_data1),
    .head_frame     (head_frame)
  );

  // Gate
  pg_gate #(.COMMAND_BUS(COMMAND_BUS), .TRACE_CAPTURE(TRACE_CAPTURE)) gate (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .board_rst_n      (board_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .sram_clk         (sram_clk),
    .sram_rst_n       (sram_rst_n),
    .head_clk         (head_clk),
    .head_rst_n       (head_rst_n),
    .head_data0       (head_data0),
    .head_data1       (head_data1),
    .head_frame       (head_frame),
    .hist_req_valid   (hist_req_valid),
    .hist_req_ready   (hist_req_ready),
    .hist_req         (hist_req),
    .hist_rdata_valid (hist_rdata_valid),
    .hist_rdata       (hist_rdata),
    .hist_port_ready  (hist_port_ready),
    .sram_trace_valid (sram_trace_valid),
    .sram_trace_event (sram_trace_event),
    .gmii_txd         (gmii_txd),
    .gmii_tx_en       (gmii_tx_en),
    .gmii_tx_er       (gmii_tx_er),
    .tx_hold          (tx_hold),
    .tx_reset_busy    (tx_reset_busy),
    .tx_active        (tx_active),
    .gmii_rxd         (gate_rxd),
    .gmii_rx_dv       (gate_rx_dv),
    .gmii_rx_er       (gate_rx_er),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rvalid       (reg_rvalid),
    .reg_rdata        (reg_rdata),
    .obs_token_valid  (obs_token_valid),
    .obs_token        (obs_token),
    .domain_reset_req (gate_reset_req),
    .status_led       (status_led)
  );

  // History SRAM, with its own copies of the core and SRAM resets, which
  // release in the same cycles as those of the gate's units
  logic wrapper_core_rst_n;
  logic wrapper_sram_rst_n;

  pg_reset_buffer wrapper_core_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(wrapper_core_rst_n));
  pg_reset_buffer wrapper_sram_reset (.clk(sram_clk), .arst_n(sram_rst_n), .rst_n(wrapper_sram_rst_n));

  // Give the SRAM I/O cells a copy of their own along the top edge
  logic io_sram_rst_n;

  pg_reset_buffer io_sram_reset (.clk(sram_clk), .arst_n(sram_rst_n), .rst_n(io_sram_rst_n));

  pg_sram_wrapper sram_wrapper (
    .core_clk         (core_clk),
    .core_rst_n       (wrapper_core_rst_n),
    .sram_clk         (sram_clk),
    .sram_rst_n       (wrapper_sram_rst_n),
    .sram_reset_window (sram_reset_window),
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
    .sram_we_n        (sram_we_n_int),
    .trace_valid      (sram_trace_valid),
    .trace_event      (sram_trace_event)
  );

  pg_sram_io sram_io (
    .sram_clk       (sram_clk),
    .sram_clk_fwd   (sram_clk_fwd),
    .sram_rst_n     (io_sram_rst_n),
    .sram_a         (sram_a_int),
    .sram_dq_o      (sram_dq_o),
    .sram_dq_oe     (sram_dq_oe),
    .sram_dq_i      (sram_dq_i),
    .sram_ce_n      (sram_ce_n_int),
    .sram_we_n      (sram_we_n_int),
    .pad_clk        (sram_clk_out),
    .pad_a          (sram_a),
    .pad_dq         (sram_dq),
    .pad_ce_n       (sram_ce_n),
    .pad_we_n       (sram_we_n)
  );

  // RGMII
  pg_rgmii_io rgmii_io (
    .tx_clk       (tx_clk),
    .tx_clk90     (tx_clk90),
    .gmii_txd     (gmii_txd),
    .gmii_tx_en   (gmii_tx_en),
    .gmii_tx_er   (gmii_tx_er),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rx_clk       (rx_clk),
    .gmii_rxd     (gmii_rxd),
    .gmii_rx_dv   (gmii_rx_dv),
    .gmii_rx_er   (gmii_rx_er)
  );

  // MDIO pin, driven only while the master sends
  BB mdio_buffer (
    .I (mdio_out),
    .T (!mdio_oe),
    .O (mdio_in),
    .B (mdio)
  );

  // Debug register port for the testbench. The image ties it idle, so its
  // registers are reached only by command.
`ifdef PG_TB_REG_PORT
  assign reg_valid          = tb_reg_valid;
  assign reg_write          = tb_reg_write;
  assign reg_addr           = tb_reg_addr;
  assign reg_wdata          = tb_reg_wdata;
  assign tb_reg_ready       = reg_ready;
  assign tb_reg_rvalid      = reg_rvalid;
  assign tb_reg_rdata       = reg_rdata;
  assign tb_obs_token_valid = obs_token_valid;
  assign tb_obs_token       = obs_token;
  assign domain_reset_req   = gate_reset_req | tb_domain_reset_req;
`else
  assign reg_valid = 1'b0;
  assign reg_write = 1'b0;
  assign reg_addr  = '0;
  assign reg_wdata = '0;

  assign domain_reset_req = gate_reset_req;
`endif

  // Status LEDs, history clear done when every lane's port is usable
  assign led = {1'b0, &hist_port_ready, pll_locked, status_led};

endmodule
