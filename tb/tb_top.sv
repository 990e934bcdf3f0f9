// Point gate top-level testbench

`include "tb_paths.svh"

module tb_top #(
  // Board and I/O cell delays in ns, from the SRAM timing budget: output
  // register or ODDR, LVCMOS25 buffer and 0.4 ns of trace each way.
  parameter real SRAM_CLOCK_DELAY  = 0.741 + 1.751 + 0.4,
  parameter real SRAM_OUTPUT_DELAY = 1.018 + 1.751 + 0.4,
  parameter real SRAM_ENABLE_DELAY = 0.763 + 1.844 + 0.4,
  parameter real SRAM_INPUT_DELAY  = 0.4 + 0.851
);
  import "DPI-C" context function longint tb_osc_period_fs();
  import "DPI-C" context function void tb_core_edge(
    input  bit         reg_ready,
    input  bit         reg_rvalid,
    input  bit [31:0]  reg_rdata,
    input  bit         obs_valid,
    input  bit [135:0] obs_token,
    input  int         status,
    input  int         register_taken,
    output bit         reg_valid,
    output bit         reg_write,
    output bit [15:0]  reg_addr,
    output bit [31:0]  reg_wdata,
    output bit [7:0]   reset_request,
    output int         control
  );

  // oscillator
  logic   osc_clk = 1'b0;
  longint osc_half_fs;

  initial begin
    osc_half_fs = tb_osc_period_fs() / 2;
    forever begin
      #(real'(osc_half_fs) * 1.0e-6);
      osc_clk = ~osc_clk;
    end
  end

  // heads
  logic [3:0] head_clk_p;
  logic [3:0] head_data0_p;
  logic [3:0] head_data1_p;
  logic [3:0] head_frame_p;

  for (genvar h = 0; h < 4; h++) begin : heads
    tb_head_link #(
      .HEAD (h)
    ) link (
      .clk_p   (head_clk_p[h]),
      .data0_p (head_data0_p[h]),
      .data1_p (head_data1_p[h]),
      .frame_p (head_frame_p[h])
    );
  end

  // SRAM pins at the FPGA and at the SRAM
  logic        sram_clk_fpga;
  logic [19:0] sram_a_fpga;
  wire  [35:0] sram_dq_fpga;
  logic        sram_ce_n_fpga;
  logic        sram_we_n_fpga;

  logic        sram_clk_board = 1'b0;
  logic [19:0] sram_a_board = '0;
  logic        sram_ce_n_board = 1'b1;
  logic        sram_we_n_board = 1'b1;
  logic [35:0] sram_dq_board = '0;
  logic        sram_dq_board_driven = 1'b0;
  logic [35:0] sram_dq_out;
  logic        sram_dq_out_driven;
  logic [35:0] sram_dq_return = '0;
  logic        sram_dq_return_driven = 1'b0;
  logic        sram_command_in_reset = 1'b0;
  logic        sram_reset_board = 1'b0;

  // probe the FPGA drivers of the data pins
  logic [35:0] fpga_dq_out;
  logic [35:0] fpga_dq_driven;

`ifdef PG_TB_NETLIST
  // The netlist has no probe, so the drive is read at the pins. The SRAM
  // model drives them weakly (below), so the FPGA's drive wins and shows its
  // word. The FPGA drives a pin that is not z while the model releases it,
  // and the whole bus once its word differs from the model's.
  logic fpga_word_differs;

  assign fpga_word_differs = sram_dq_fpga != sram_dq_return;

  for (genvar i = 0; i < 36; i++) begin : dq_pin
    assign fpga_dq_out[i] = sram_dq_fpga[i];
    assign fpga_dq_driven[i] = sram_dq_return_driven ? fpga_word_differs : sram_dq_fpga[i] !== 1'bz;
  end
`else
  for (genvar i = 0; i < 36; i++) begin : dq_probe
    assign fpga_dq_out[i] = `TB_FPGA_DQ_OUT(i);
    assign fpga_dq_driven[i] = !`TB_FPGA_DQ_RELEASED(i);
  end
`endif

  // Take the SRAM domain's reset at every launching edge of the I/O cells,
  // so the command that each edge puts on the pins carries the reset state
  // in which it left. The netlist has no reset to probe.
  logic sram_launch_in_reset = 1'b0;
  logic sram_domain_reset;
  logic plant_sram_command = 1'b0;
  logic sram_ce_n_launched;

`ifdef PG_TB_NETLIST
  assign sram_domain_reset = 1'b0;
`else
  assign sram_domain_reset = !`TB_SRAM_RST_N;

  // Plant a read command in the first SRAM cycle of every SRAM domain reset
  // (+plant_sram_access_in_reset), which the SRAM model must flag
  bit plant_sram_access = 1'b0;

  initial plant_sram_access = $test$plusargs("plant_sram_access_in_reset");

  always @(posedge `TB_SRAM_CLK) begin
    plant_sram_command <= plant_sram_access && sram_domain_reset && !sram_launch_in_reset;
    sram_launch_in_reset <= sram_domain_reset;
  end
`endif

  assign sram_ce_n_launched = sram_ce_n_fpga && !plant_sram_command;

  // carry every net across the board with transport delays
  always @(sram_clk_fpga) begin
    fork
      automatic logic value = sram_clk_fpga;
      begin #(SRAM_CLOCK_DELAY) sram_clk_board = value; end
    join_none
  end

  always @(sram_a_fpga or sram_ce_n_launched or sram_we_n_fpga or sram_launch_in_reset) begin
    fork
      automatic logic [22:0] value = {sram_a_fpga, sram_ce_n_launched, sram_we_n_fpga, sram_launch_in_reset};
      begin
        #(SRAM_OUTPUT_DELAY) {sram_a_board, sram_ce_n_board, sram_we_n_board, sram_command_in_reset} = value;
      end
    join_none
  end

  always @(fpga_dq_out) begin
    fork
      automatic logic [35:0] value = fpga_dq_out;
      begin #(SRAM_OUTPUT_DELAY) sram_dq_board = value; end
    join_none
  end

  // The controller must drive all 36 pins or none.
  import "DPI-C" context function void tb_sram_error(input string message);
  import "DPI-C" context function void tb_bench_error(input string message);

  // The SRAM reset reaches the board with the release of the data pins,
  // ahead of the strobes, so the SRAM model sees it before any pin that it
  // moves.
  always @(fpga_dq_driven or sram_domain_reset) begin
    if (fpga_dq_driven != '0 && fpga_dq_driven != '1)
      tb_sram_error($sformatf("FPGA drives only some data pins: %09h", fpga_dq_driven));
    fork
      automatic logic [1:0] value = {sram_domain_reset, fpga_dq_driven[0]};
      begin #(SRAM_ENABLE_DELAY) {sram_reset_board, sram_dq_board_driven} = value; end
    join_none
  end

  always @(sram_dq_out or sram_dq_out_driven) begin
    fork
      automatic logic [36:0] value = {sram_dq_out_driven, sram_dq_out};
      begin #(SRAM_INPUT_DELAY) {sram_dq_return_driven, sram_dq_return} = value; end
    join_none
  end

`ifdef PG_TB_NETLIST
  assign (weak0, weak1) sram_dq_fpga = sram_dq_return_driven ? sram_dq_return : 'z;
`else
  assign sram_dq_fpga = sram_dq_return_driven ? sram_dq_return : 'z;
`endif

  tb_sram sram (
    .clk           (sram_clk_board),
    .a             (sram_a_board),
    .ce_n          (sram_ce_n_board),
    .we_n          (sram_we_n_board),
    .in_reset      (sram_command_in_reset),
    .reset_at_pins (sram_reset_board),
    .dq_in         (sram_dq_board),
    .dq_in_driven  (sram_dq_board_driven),
    .dq_out        (sram_dq_out),
    .dq_out_driven (sram_dq_out_driven)
  );

  // RGMII PHY
  logic       rgmii_txc;
  logic [3:0] rgmii_txd;
  logic       rgmii_tx_ctl;
  logic       rgmii_rxc;
  logic [3:0] rgmii_rxd;
  logic       rgmii_rx_ctl;
  logic       eth_rst_n;
  logic       mdc;
  wire        mdio;

  // the rx domain's reset at the pins, so a frame can start in its first cycle
  logic rx_released;

`ifdef PG_TB_NETLIST
  assign rx_released = 1'b1;
`else
  assign rx_released = `TB_RX_RST_N;
`endif

  tb_rgmii_phy phy (
    .phy_rst_n   (eth_rst_n),
    .rx_released (rx_released),
    .rxc       (rgmii_rxc),
    .rxd       (rgmii_rxd),
    .rx_ctl    (rgmii_rx_ctl),
    .txc       (rgmii_txc),
    .txd       (rgmii_txd),
    .tx_ctl    (rgmii_tx_ctl)
  );

  // MDIO with the board's pull-up
  logic mdio_master_drives;

`ifdef PG_TB_NETLIST
  assign mdio_master_drives = 1'b0;
`else
  assign mdio_master_drives = `TB_MDIO_MASTER_DRIVES;
`endif

  pullup (mdio);

  tb_mdio_phy mdio_phy (
    .mdc           (mdc),
    .mdio          (mdio),
    .master_drives (mdio_master_drives),
    .checking      (eth_rst_n === 1'b1)
  );

  // register bus and observed tokens
  bit         reg_valid = 1'b0;
  bit         reg_write = 1'b0;
  bit [15:0]  reg_addr = '0;
  bit [31:0]  reg_wdata = '0;
  logic       reg_ready;
  logic       reg_rvalid;
  logic [31:0] reg_rdata;
  logic       obs_token_valid;
  logic [135:0] obs_token;
  bit [7:0]   reset_request = '0;
  int         control = 0;
  logic       reset_n;
  logic [7:0] led;

  assign reset_n = !control[0];

  // The netlist run clocks the bench from its own copy of the core PLL,
  // because the netlist has no core clock to probe. The RTL runs check that
  // its edges are those of the design.
  logic bench_core_clk;

  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (2),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (8),
    .CLKOP_CPHASE    (7),
    .CLKOP_FPHASE    (0)
  ) bench_pll (
    .CLKI         (osc_clk),
    .CLKFB        (bench_core_clk),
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
    .CLKOP        (bench_core_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

`ifdef PG_TB_NETLIST
  pg_top dut (
    .osc_clk      (osc_clk),
    .reset_n      (reset_n),
    .led          (led),
    .head_clk_p   (head_clk_p),
    .head_data0_p (head_data0_p),
    .head_data1_p (head_data1_p),
    .head_frame_p (head_frame_p),
    .sram_clk_out (sram_clk_fpga),
    .sram_a       (sram_a_fpga),
    .sram_dq      (sram_dq_fpga),
    .sram_ce_n    (sram_ce_n_fpga),
    .sram_we_n    (sram_we_n_fpga),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .eth_rst_n    (eth_rst_n)
  );

  // The image has no register port, so the bus reads idle and the tokens
  // come from the recording of an RTL run.
  assign reg_ready = 1'b0;
  assign reg_rvalid = 1'b0;
  assign reg_rdata = '0;
  assign obs_token_valid = 1'b0;
  assign obs_token = '0;
`else
  pg_top dut (
    .osc_clk             (osc_clk),
    .reset_n             (reset_n),
    .led                 (led),
    .head_clk_p          (head_clk_p),
    .head_data0_p        (head_data0_p),
    .head_data1_p        (head_data1_p),
    .head_frame_p        (head_frame_p),
    .sram_clk_out        (sram_clk_fpga),
    .sram_a              (sram_a_fpga),
    .sram_dq             (sram_dq_fpga),
    .sram_ce_n           (sram_ce_n_fpga),
    .sram_we_n           (sram_we_n_fpga),
    .rgmii_txc           (rgmii_txc),
    .rgmii_txd           (rgmii_txd),
    .rgmii_tx_ctl        (rgmii_tx_ctl),
    .rgmii_rxc           (rgmii_rxc),
    .rgmii_rxd           (rgmii_rxd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .mdc                 (mdc),
    .mdio                (mdio),
    .eth_rst_n           (eth_rst_n),
    .tb_reg_valid        (reg_valid),
    .tb_reg_write        (reg_write),
    .tb_reg_addr         (reg_addr),
    .tb_reg_wdata        (reg_wdata),
    .tb_reg_ready        (reg_ready),
    .tb_reg_rvalid       (reg_rvalid),
    .tb_reg_rdata        (reg_rdata),
    .tb_obs_token_valid  (obs_token_valid),
    .tb_obs_token        (obs_token),
    .tb_domain_reset_req (reset_request)
  );

  // check the bench's core clock against the design's at every edge
  realtime design_core_edge = 0.0;
  realtime bench_core_edge = 0.0;

  always @(posedge `TB_CORE_CLK) design_core_edge = $realtime;
  always @(posedge bench_core_clk) bench_core_edge = $realtime;

  always @(negedge bench_core_clk) begin
    if (design_core_edge != bench_core_edge)
      tb_bench_error($sformatf("bench core clock edge at %0.6f ns, design core clock edge at %0.6f ns",
                               bench_core_edge, design_core_edge));
  end
`endif

`ifndef PG_TB_NETLIST
  // Stall the history ports by masking valid at the wrapper and ready at the
  // lanes, so neither side sees a transfer. Control bit 1 stalls every lane
  // and bits 15 to 8 one lane each. The forces follow their drivers and are
  // never released, because Verilator leaves a released net at its forced
  // value until the driver changes again.
  logic [7:0] stall_mask = '0;
  logic [7:0] lane_request_valid;
  bit         stall_forced = 1'b0;

  for (genvar l = 0; l < 8; l++) begin : stall_lane
    assign lane_request_valid[l] = `TB_LANE_VALID(l);

    always @(posedge stall_forced) force `TB_LANE_READY(l) = `TB_HIST_READY[l] && !stall_mask[l];
  end

  always @(negedge `TB_CORE_CLK) begin
    stall_mask <= {8{control[1]}} | control[15:8];
    if ((control[1] || control[15:8] != '0) && !stall_forced) begin
      force `TB_HIST_VALID = lane_request_valid & ~stall_mask;
      stall_forced = 1'b1;
    end
  end

  // Pass every history request that a lane sees accepted, after the stall
  // forces, to the read order check, and the first cycle in which the lane's
  // port is not ready or its core is in reset.
  import "DPI-C" context function void tb_history_request(input int lane, input int write, input int pixel);
  import "DPI-C" context function void tb_history_closed(input int lane);

  for (genvar l = 0; l < 8; l++) begin : request_order
    logic closed = 1'b0;

    always @(posedge `TB_CORE_CLK) begin
      if (!`TB_LANE_HISTORY(l).core_rst_n || !`TB_LANE_PORT_READY(l)) begin
        if (!closed) tb_history_closed(l);
        closed <= 1'b1;
      end else begin
        closed <= 1'b0;
        if (`TB_LANE(l).hist_req_valid && `TB_LANE(l).hist_req_ready)
          tb_history_request(l, int'(`TB_LANE(l).hist_req.write), int'(`TB_LANE(l).hist_req.pixel));
      end
    end
  end

  // Check every lane's copy of BINS against the register a cycle before
  logic [10:0] bins_before = '0;
  bit          bins_started = 1'b0;

  for (genvar l = 0; l < 8; l++) begin : lane_bins
    always @(negedge `TB_CORE_CLK) begin
      if (bins_started && `TB_LANE_BINS(l) !== bins_before)
        tb_bench_error($sformatf("lane %0d takes BINS %0d, a cycle after the register held %0d", l,
                                 `TB_LANE_BINS(l), bins_before));
    end
  end

  always @(negedge `TB_CORE_CLK) begin
    bins_before  <= `TB_BINS;
    bins_started <= 1'b1;
  end

  // Close the history port of single lanes (control bits 23 to 16), so they
  // drop their visits as they would during an SRAM reset. A lane is closed
  // only with no read in flight and no write waiting, because the wrapper's
  // side stays open and would still deliver the data of an earlier read.
  logic [7:0] port_down = '0;
  bit         port_forced = 1'b0;

  for (genvar l = 0; l < 8; l++) begin : close_lane
    logic idle;

    assign idle = `TB_LANE_HISTORY(l).issue_pointer == `TB_LANE_HISTORY(l).arrive_pointer
                  && !`TB_LANE_HISTORY(l).write_pending;

    always @(posedge port_forced)
      force `TB_LANE_PORT_READY(l) = `TB_WRAPPER_PORT_READY(l) && !port_down[l];

    always @(negedge `TB_CORE_CLK) begin
      if (!control[16 + l]) port_down[l] <= 1'b0;
      else if (idle) port_down[l] <= 1'b1;
    end
  end

  always @(negedge `TB_CORE_CLK) begin
    if (control[23:16] != '0 && !port_forced) port_forced = 1'b1;
  end

  // Count the SRAM cycles in which the write shadow holds a marked read
  logic [7:0][15:0] shadow_holds = '0;

  always @(posedge `TB_SRAM_CLK) begin
    if (`TB_ISSUE.request_valid && `TB_ISSUE.request_hazard && !`TB_ISSUE.request.write && `TB_ISSUE.shadow != 3'd0)
      shadow_holds[`TB_ISSUE.request_lane] <= shadow_holds[`TB_ISSUE.request_lane] + 16'd1;
  end

  // Sample each lane's back stage, input port and history port after every
  // core edge, for the protocol tests
  import "DPI-C" context function void tb_lane_sample(
    input int     lane,
    input longint visit,
    input longint progress,
    input longint halo0,
    input longint halo1,
    input int     back,
    input int     port,
    input int     holds,
    input int     write_taken
  );

  for (genvar l = 0; l < 8; l++) begin : sample_lane
    logic        write_sent = 1'b0;
    logic [17:0] sent_pixel = '0;

    // keep the write that the wrapper took at this edge
    always @(posedge `TB_CORE_CLK) begin
      write_sent <= `TB_LANE_HISTORY(l).send && `TB_LANE_HISTORY(l).write_pending;
      sent_pixel <= `TB_LANE_HISTORY(l).pending_pixel;
    end

    always @(negedge `TB_CORE_CLK) begin
      tb_lane_sample(
        l,
        longint'({`TB_LANE_BACK(l).visit.first, `TB_LANE_BACK(l).visit.fill,
                  `TB_LANE_BACK(l).visit.position.channel, `TB_LANE_BACK(l).visit.position.bin,
                  `TB_LANE_BACK(l).visit.position.rotation}),
        longint'({`TB_LANE_BACK(l).progress_tx_epoch, `TB_LANE_BACK(l).progress_tx_valid,
                  `TB_LANE_BACK(l).progress_tx_channel, `TB_LANE_BACK(l).progress_tx_bin,
                  `TB_LANE_BACK(l).progress_tx_rotation}),
        longint'({`TB_LANE_BACK(l).halo[0].valid, `TB_LANE_BACK(l).halo[0].epoch,
                  `TB_LANE_BACK(l).halo[0].entry.bin, `TB_LANE_BACK(l).halo[0].entry.rotation}),
        longint'({`TB_LANE_BACK(l).halo[1].valid, `TB_LANE_BACK(l).halo[1].epoch,
                  `TB_LANE_BACK(l).halo[1].entry.bin, `TB_LANE_BACK(l).halo[1].entry.rotation}),
        int'({`TB_LANE(l).events, `TB_LANE_BACK(l).halo_tx_valid, `TB_LANE_BACK(l).halo_released,
              `TB_LANE_BACK(l).epoch, 4'(`TB_LANE_BACK(l).state)}),
        int'({`TB_LANE(l).point_record, `TB_LANE(l).point_ready, `TB_LANE(l).point_valid, port_down[l], lane_request_valid[l] && stall_mask[l], `TB_LANE_HISTORY(l).write_pending,
              `TB_LANE_HISTORY(l).issue_pointer != `TB_LANE_HISTORY(l).arrive_pointer,
              `TB_LANE(l).tok.rejoin, 2'(`TB_LANE(l).tok.kind), `TB_LANE(l).tok_valid, `TB_LANE(l).tok_free}),
        int'(shadow_holds[l]),
        int'({write_sent, sent_pixel})
      );
    end
  end

  // Sample the history ports, the SRAM reset request and the clear state
  // after every core edge, for the reset window tests
  import "DPI-C" context function void tb_history_sample(
    input int valid,
    input int ready,
    input int port,
    input int waiting,
    input int reads,
    input int rdata_valid,
    input int flags
  );

  logic [7:0] lane_waiting;
  logic [7:0] lane_reads;

  for (genvar l = 0; l < 8; l++) begin : waiting_lane
    assign lane_waiting[l] = `TB_LANE_HISTORY(l).write_pending
                             || `TB_LANE_HISTORY(l).issue_pointer != `TB_LANE_HISTORY(l).allocate_pointer;
    assign lane_reads[l] = !`TB_HIST_REQUEST[l].write;
  end

  always @(negedge `TB_CORE_CLK) begin
    tb_history_sample(int'(`TB_HIST_VALID), int'(`TB_HIST_READY), int'(`TB_PORT_READY), int'(lane_waiting),
                      int'(lane_reads), int'(`TB_HIST_RDATA_VALID),
                      int'({`TB_CLEAR_DONE_CORE, `TB_CLEAR_DONE, `TB_SRAM_RST_N, `TB_RESET_REQUEST[1]}));
  end

  // Sample the sources of trace capture at its ports after every core edge,
  // and the SRAM wrapper's events at every SRAM edge
  import "DPI-C" context function void tb_trace_verdict(input int lane, input longint verdict);
  import "DPI-C" context function void tb_trace_sram(input int event_bits);
  import "DPI-C" context function void tb_trace_packer(input int sent, input int points, input int flushed,
                                                       input int records);
  import "DPI-C" context function void tb_trace_reset_request(input int mask);
  import "DPI-C" context function void tb_trace_control(input int data);
  import "DPI-C" context function void tb_trace_head_lost(input int previous, input int lost);

  logic [31:0] sent_last = '0;
  logic [31:0] points_last = '0;
  logic [31:0] flushed_last = '0;
  logic [31:0] records_last = '0;
  logic [3:0]  head_lost_last = '0;

  always @(negedge `TB_CORE_CLK) begin
    for (int l = 0; l < 8; l++)
      if (`TB_VERDICT_VALID[l]) tb_trace_verdict(l, longint'(`TB_VERDICT(l)));
    if (`TB_DATAGRAMS_SENT != sent_last || `TB_POINTS_SENT != points_last || `TB_DATAGRAMS_FLUSHED != flushed_last ||
        `TB_RECORDS_SENT != records_last)
      tb_trace_packer(int'(`TB_DATAGRAMS_SENT), int'(`TB_POINTS_SENT), int'(`TB_DATAGRAMS_FLUSHED),
                      int'(`TB_RECORDS_SENT));
    sent_last = `TB_DATAGRAMS_SENT;
    points_last = `TB_POINTS_SENT;
    flushed_last = `TB_DATAGRAMS_FLUSHED;
    records_last = `TB_RECORDS_SENT;
    if (`TB_RESET_REQUEST != '0) tb_trace_reset_request(int'(`TB_RESET_REQUEST));
    if (`TB_HEAD_LOST != head_lost_last) tb_trace_head_lost(int'(head_lost_last), int'(`TB_HEAD_LOST));
    head_lost_last = `TB_HEAD_LOST;
    if (`TB_TRACE_PORT.reg_valid && `TB_TRACE_PORT.reg_ready && `TB_TRACE_PORT.reg_write
        && `TB_TRACE_PORT.reg_addr == 16'h0700)
      tb_trace_control(int'(`TB_TRACE_PORT.reg_wdata));
  end

  always @(posedge `TB_SRAM_CLK) begin
    if (`TB_SRAM_EVENT_VALID) tb_trace_sram(int'(`TB_SRAM_EVENT));
  end

  // Sample every write that the unit accepts, the two terms of each Gray
  // count at its head counter port, and each word that leaves its SRAM
  // event FIFO, after every core edge
  import "DPI-C" context function void tb_trace_write(input int address, input int data);
  import "DPI-C" context function void tb_trace_head_terms(input longint terms);
  import "DPI-C" context function void tb_trace_fifo(input int event_bits);
  import "DPI-C" context function void tb_trace_fire();

  function automatic logic [39:0] head_terms();
    logic [39:0] terms;
    for (int h = 0; h < 4; h++)
      for (int k = 1; k <= 5; k++) begin
        terms[(h * 5 + k - 1) * 2]     = `TB_TRACE_HEAD_COUNTERS[h][k][0];
        terms[(h * 5 + k - 1) * 2 + 1] = ^`TB_TRACE_HEAD_COUNTERS[h][k][31:1];
      end
    return terms;
  endfunction

  logic [39:0] head_terms_last = '0;

  always @(negedge `TB_CORE_CLK) begin
    if (`TB_TRACE_PORT.reg_valid && `TB_TRACE_PORT.reg_ready && `TB_TRACE_PORT.reg_write)
      tb_trace_write(int'(`TB_TRACE_PORT.reg_addr), int'(`TB_TRACE_PORT.reg_wdata));
    if (head_terms() != head_terms_last) tb_trace_head_terms(longint'(head_terms()));
    head_terms_last = head_terms();
    if (`TB_TRACE_FIFO_VALID) tb_trace_fifo(int'(`TB_TRACE_FIFO_EVENT));
    if (`TB_TRACE_FIRE) tb_trace_fire();
  end

  // Hold the SRAM event FIFO alone in reset while control bit 24 is set. The
  // force follows the FIFO's own resets and is never released, as above.
  bit trace_fifo_forced = 1'b0;

  always @(posedge trace_fifo_forced)
    force `TB_TRACE_FIFO.both_rst_n = `TB_TRACE_FIFO.wr_rst_n && `TB_TRACE_FIFO.rd_rst_n && !control[24];

  always @(negedge `TB_CORE_CLK) begin
    if (control[24] && !trace_fifo_forced) trace_fifo_forced = 1'b1;
  end

  // Sample the decoder's take of a command slot after every core edge
  import "DPI-C" context function void tb_ring_sample(input int bits);

  always @(negedge `TB_CORE_CLK) tb_ring_sample(int'({`TB_RING.read_slot, `TB_RING.available, `TB_RING.take}));

  // Sample each receiver's counter answer logic after its own clock edge
  // when it changes, and the register block's counter read after every core
  // edge while one is asked
  import "DPI-C" context function void tb_answer_sample(input int source, input int bits);
  import "DPI-C" context function void tb_ask_sample(input int bits);

  for (genvar h = 0; h < 5; h++) begin : answer_probe
    int bits;
    int last = -1;

    if (h < 4) begin : head
      assign bits = {19'b0, `TB_HEAD_ANSWER(h).request_slot, `TB_HEAD_ANSWER(h).request_sync,
                     `TB_HEAD_ANSWER(h).counter_served,
                     `TB_HEAD_ANSWER(h).counter_answer, `TB_HEAD_ANSWER(h).request_tag,
                     `TB_HEAD_ANSWER(h).request_busy};
      always @(negedge `TB_HEAD_ANSWER(h).clk) begin
        if (bits != last) tb_answer_sample(h, bits);
        last = bits;
      end
    end else begin : rx
      assign bits = {19'b0, `TB_RX_ANSWER.request_slot, `TB_RX_ANSWER.request_sync, `TB_RX_ANSWER.counter_served,
                     `TB_RX_ANSWER.counter_answer,
                     `TB_RX_ANSWER.request_tag, `TB_RX_ANSWER.request_busy};
      always @(negedge `TB_RX_ANSWER.clk) begin
        if (bits != last) tb_answer_sample(h, bits);
        last = bits;
      end
    end
  end

  int  ask_bits;
  bit  ask_active = 1'b0;

  assign ask_bits = {6'b0, `TB_REGS.ask_wait, `TB_REGS.ask_served[`TB_REGS.source_held],
                     `TB_REGS.ask_answer[`TB_REGS.source_held], `TB_REGS.ask_request[`TB_REGS.source_held],
                     `TB_REGS.counter_select, `TB_REGS.source_held, 4'(`TB_REGS.state), `TB_REGS.ask_idle,
                     `TB_REGS.ask_given_up, `TB_REGS.ask_answered, `TB_REGS.ask_stale};

  // states ASK_READY (2) and ASK_WAIT (3) of the register block
  logic ask_running;

  assign ask_running = ask_bits[7:4] == 4'd2 || ask_bits[7:4] == 4'd3;

  always @(negedge `TB_CORE_CLK) begin
    if (ask_active || ask_running) tb_ask_sample(ask_bits);
    ask_active = ask_running;
  end

  // Time every SRAM clock edge and count the clears that complete
  import "DPI-C" context function void tb_sram_edge(input int clear_done);

  always @(posedge `TB_SRAM_CLK) tb_sram_edge(int'(`TB_CLEAR_DONE));

  // Check the RGMII transmit pins on their own clock. No frame may start from
  // a tx clock edge at which the tx domain was in reset, so TX_CTL must be
  // low in both halves of the cycle that such an edge launches. The check
  // sees TX_CTL raised in the first cycle of every tx reset when the run has
  // +plant_tx_in_reset. The first edges are skipped, because the design's
  // flops take their reset only at their first clock edge.
  logic tx_launch_in_reset = 1'b0;
  bit   plant_tx_access = 1'b0;
  logic plant_tx_cycle = 1'b0;
  logic tx_ctl_checked;
  int   tx_edges = 0;

  initial plant_tx_access = $test$plusargs("plant_tx_in_reset");

  assign tx_ctl_checked = tx_edges > 8 && tx_launch_in_reset && (rgmii_tx_ctl || plant_tx_cycle);

  always @(posedge `TB_TX_CLK) begin
    if (tx_ctl_checked) tb_bench_error("RGMII TX_CTL high in a cycle launched while the tx domain was in reset");
    plant_tx_cycle <= plant_tx_access && !`TB_TX_RST_N && !tx_launch_in_reset;
    tx_launch_in_reset <= !`TB_TX_RST_N;
    tx_edges <= tx_edges + 1;
  end

  always @(negedge `TB_TX_CLK) begin
    if (tx_ctl_checked) tb_bench_error("RGMII TX_CTL high in a cycle launched while the tx domain was in reset");
  end

  // Pass every word that a receiver writes into its word FIFO, with the
  // FIFO's ready and whether its write side is in reset, after each edge of
  // its head clock
  import "DPI-C" context function void tb_fifo_write(input int head, input bit ready, input bit in_reset);

  for (genvar h = 0; h < 4; h++) begin : fifo_write_probe
    always @(negedge `TB_HEAD_FIFO(h).wr_clk) begin
      if (`TB_HEAD_FIFO(h).wr_valid)
        tb_fifo_write(h, `TB_HEAD_FIFO(h).wr_ready, !`TB_HEAD_FIFO(h).wr_side_rst_n);
    end
  end
`endif

  // Status bits: core, sram, tx, rx and head resets released [7:0], history
  // ports ready [15:8], PLLs locked [17:16], a request held by a stall [18].
  int status;

`ifdef PG_TB_NETLIST
  // Only the LEDs show state in the netlist: both PLLs locked, and every
  // history port ready once the clear is done. The resets are not seen.
  assign status = {14'b0, led[5:4], {8{led[6]}}, 8'b0};
`else
  assign status = {13'b0, |(lane_request_valid & stall_mask), led[5:4],
                   8'(`TB_PORT_READY),
                   `TB_HEAD_RST_N, `TB_RX_RST_N, `TB_TX_RST_N, `TB_SRAM_RST_N, `TB_CORE_RST_N};
`endif

  // Run the C++ bench once per core cycle. Its outputs change after the
  // edge, like those of a flop.
  bit        next_valid;
  bit        next_write;
  bit [15:0] next_addr;
  bit [31:0] next_wdata;
  bit [7:0]  next_reset;
  int        next_control;

  // Every request that the register block takes, from either master: taken
  // [17], write [16] and address, so the bench knows the cycle in which a
  // command's write was accepted
  int register_taken;

`ifdef PG_TB_NETLIST
  assign register_taken = 0;
`else
  assign register_taken = {14'b0, `TB_REGS.reg_valid && `TB_REGS.reg_ready, `TB_REGS.reg_write,
                           `TB_REGS.reg_addr};
`endif

`ifdef PG_TB_NETLIST
  always @(posedge bench_core_clk) begin
`else
  always @(posedge `TB_CORE_CLK) begin
`endif
    tb_core_edge(reg_ready, reg_rvalid, reg_rdata, obs_token_valid, obs_token, status, register_taken,
                 next_valid, next_write, next_addr, next_wdata, next_reset, next_control);
    reg_valid <= next_valid;
    reg_write <= next_write;
    reg_addr <= next_addr;
    reg_wdata <= next_wdata;
    reset_request <= next_reset;
    control <= next_control;
  end

  // Dump a window of the run when built with TB_TRACE=1, from +trace_from_us
  // for +trace_us.
`ifdef TB_TRACE
  initial begin
    real from_us;
    real length_us;
    if ($value$plusargs("trace_from_us=%f", from_us)) begin
      if (!$value$plusargs("trace_us=%f", length_us)) length_us = 20.0;
      #(from_us * 1000.0);
      $dumpfile("tb_top.vcd");
      $dumpvars(0, tb_top);
      #(length_us * 1000.0);
      $dumpoff;
      $dumpflush;
    end
  end
`endif

endmodule
