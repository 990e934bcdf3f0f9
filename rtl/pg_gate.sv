// Point gate

module pg_gate
  import pg_pkg::*;
#(
  parameter bit COMMAND_BUS   = 1'b1,
  parameter bit TRACE_CAPTURE = 1'b1
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      board_rst_n,
  input  logic                      tx_clk,
  input  logic                      tx_rst_n,
  input  logic                      rx_clk,
  input  logic                      rx_rst_n,
  input  logic                      sram_clk,
  input  logic                      sram_rst_n,

  input  logic [HEADS-1:0]          head_clk,
  input  logic [HEADS-1:0]          head_rst_n,
  input  logic [HEADS-1:0][3:0]     head_data0,
  input  logic [HEADS-1:0][3:0]     head_data1,
  input  logic [HEADS-1:0][3:0]     head_frame,

  output logic [LANES-1:0]          hist_req_valid,
  input  logic [LANES-1:0]          hist_req_ready,
  output hist_req_t [LANES-1:0]     hist_req,
  input  logic [LANES-1:0]          hist_rdata_valid,
  input  logic [LANES-1:0][143:0]   hist_rdata,
  input  logic [LANES-1:0]          hist_port_ready,
  input  logic                      sram_trace_valid,
  input  pg_trace_pkg::sram_event_t sram_trace_event,

  output logic [7:0]                gmii_txd,
  output logic                      gmii_tx_en,
  output logic                      gmii_tx_er,
  input  logic                      tx_hold,
  input  logic                      tx_reset_busy,
  output logic                      tx_active,
  input  logic [7:0]                gmii_rxd,
  input  logic                      gmii_rx_dv,
  input  logic                      gmii_rx_er,
  output logic                      mdc,
  output logic                      mdio_out,
  output logic                      mdio_oe,
  input  logic                      mdio_in,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic                      reg_rvalid,
  output logic [31:0]               reg_rdata,

  output logic                      obs_token_valid,
  output lane_token_t               obs_token,
  output logic [7:0]                domain_reset_req,
  output logic [3:0]                status_led
);

  // configuration
  logic [10:0]                       bin_count;
  logic [4:0]                        loss_limit;
  logic [15:0]                       flush_us;
  logic [47:0]                       mac_local;
  logic [47:0]                       mac_host;
  logic [31:0]                       ip_local;
  logic [31:0]                       ip_host;
  logic [31:0]                       udp_ports;
  head_params_t [HEADS-1:0]          pending_params;
  logic [HEADS-1:0]                  commit;
  logic [HEADS-1:0]                  commit_armed;
  logic [HEADS-1:0]                  commit_lost;
  logic [HEADS-1:0][31:0]            applied_rotation;
  logic                              seed_valid;
  logic                              seed_write;
  logic [6:0]                        seed_addr;
  logic [31:0]                       seed_wdata;
  logic                              seed_ready;
  logic                              seed_rvalid;
  logic [31:0]                       seed_rdata;

  // head side
  logic [HEADS-1:0]                  word_valid;
  logic [HEADS-1:0][95:0]            word;
  logic [HEADS-1:0]                  word_rejoin;
  logic [HEADS-1:0]                  word_repaired;
  logic [HEADS-1:0][FIFO_FREE_WIDTH-1:0] fifo_free;
  logic [HEADS-1:0]                  alive_toggle;
  logic [HEADS-1:0]                  error_window_over;
  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters_gray;
  logic [HEADS-1:0][HEAD_RX_COUNTERS-1:0][31:0] head_counters;
  logic [HEADS-1:0][4:0][1:0]        head_error_steps;
  logic [HEADS-1:0][1:0]             head_counter_request;
  logic [2:0]                        counter_select;
  logic [HEADS-1:0][1:0]             head_counter_answer;
  logic [HEADS-1:0][1:0]             head_counter_answer_core;
  logic [HEADS-1:0][31:0]            head_counter_value;
  logic [HEADS-1:0][2:0]             head_counter_served;
  logic [HEADS-1:0][31:0]            loss_count;
  logic [HEADS-1:0]                  head_lost;
  logic [HEADS-1:0][1:0]             loss_state;
  logic                              bridge_ready;

  // lane side
  logic [LANES-1:0]                  tok_valid;
  lane_token_t [LANES-1:0]           tok;
  logic [LANES-1:0][8:0]             tok_free;
  logic [LANES-1:0]                  sched_valid;
  sched_entry_t [LANES-1:0]          sched;
  logic [LANES-1:0]                  sched_flush;
  logic [LANES-1:0][31:0]            watermark;
  logic [LANES-1:0][31:0]            queue_full_drops;
  logic [3:0]                        lane_counter_address;
  logic [LANES-1:0][31:0]            lane_counter_data;
  logic [LANES-1:0]                  verdict_valid;
  pg_trace_pkg::verdict_t [LANES-1:0] verdict;

  logic [LANES-1:0]                  point_valid;
  logic [LANES-1:0]                  point_ready;
  point_t [LANES-1:0]                point;
  logic [LANES-1:0]                  point_record;

  logic [LANES-1:0]                  halo_valid;
  logic [LANES-1:0][23:0]            halo_rotation;
  logic [LANES-1:0][10:0]            halo_bin;
  logic [LANES-1:0][143:0]           halo_pixel;
  logic [LANES-1:0][7:0]             progress_epoch;
  logic [LANES-1:0][23:0]            progress_rotation;
  logic [LANES-1:0][10:0]            progress_bin;
  logic [LANES-1:0][4:0]             progress_channel;
  logic [LANES-1:0]                  progress_valid;

  // packer side
  logic [31:0]                       datagrams_sent;
  logic [31:0]                       points_sent;
  logic [31:0]                       datagrams_flushed;
  logic [31:0]                       records_sent;

  // Give every unit its own copy of its domain reset, so that no reset net
  // spans the device. Every copy of a domain releases in the same cycle, one
  // edge after the domain's synchronizer.
  logic [HEADS-1:0] head_unit_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             bridge_rst_n;
  logic             packer_core_rst_n;
  logic             regs_rst_n;
  logic             packer_tx_rst_n;
  logic             udp_tx_rst_n;
  logic             mac_tx_rst_n;
  logic             decoder_rst_n;
  logic             decoder_board_rst_n;
  logic             ring_core_rst_n;
  logic             rx_unit_rst_n;
  logic             ring_rx_rst_n;
  logic             trace_core_rst_n;
  logic             trace_sram_rst_n;

  for (genvar h = 0; h < HEADS; h++) begin : g_head_reset
    pg_reset_buffer head_reset (.clk(head_clk[h]), .arst_n(head_rst_n[h]), .rst_n(head_unit_rst_n[h]));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    pg_reset_buffer lane_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(lane_rst_n[l]));
  end

  pg_reset_buffer bridge_reset      (.clk(core_clk), .arst_n(core_rst_n), .rst_n(bridge_rst_n));
  pg_reset_buffer packer_core_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(packer_core_rst_n));
  pg_reset_buffer regs_reset        (.clk(core_clk), .arst_n(core_rst_n), .rst_n(regs_rst_n));
  pg_reset_buffer packer_tx_reset   (.clk(tx_clk),   .arst_n(tx_rst_n),   .rst_n(packer_tx_rst_n));
  pg_reset_buffer udp_tx_reset      (.clk(tx_clk),   .arst_n(tx_rst_n),   .rst_n(udp_tx_rst_n));
  pg_reset_buffer mac_tx_reset      (.clk(tx_clk),   .arst_n(tx_rst_n),   .rst_n(mac_tx_rst_n));
  pg_reset_buffer decoder_reset     (.clk(core_clk), .arst_n(core_rst_n), .rst_n(decoder_rst_n));
  pg_reset_buffer decoder_board_reset (.clk(core_clk), .arst_n(board_rst_n), .rst_n(decoder_board_rst_n));
  pg_reset_buffer ring_core_reset   (.clk(core_clk), .arst_n(core_rst_n), .rst_n(ring_core_rst_n));
  pg_reset_buffer rx_reset          (.clk(rx_clk),   .arst_n(rx_rst_n),   .rst_n(rx_unit_rst_n));
  pg_reset_buffer ring_rx_reset     (.clk(rx_clk),   .arst_n(rx_rst_n),   .rst_n(ring_rx_rst_n));
  pg_reset_buffer trace_core_reset  (.clk(core_clk), .arst_n(core_rst_n), .rst_n(trace_core_rst_n));
  pg_reset_buffer trace_sram_reset  (.clk(sram_clk), .arst_n(sram_rst_n), .rst_n(trace_sram_rst_n));

  // Head receivers
  for (genvar h = 0; h < HEADS; h++) begin : g_head
    pg_head_rx head_rx (
      .clk               (head_clk[h]),
      .rst_n             (head_unit_rst_n[h]),
      .data0             (head_data0[h]),
      .data1             (head_data1[h]),
      .frame             (head_frame[h]),
      .bin_count         (bin_count),
      .loss_limit        (loss_limit),
      .loss_state        (loss_state[h]),
      .bridge_ready      (bridge_ready),
      .word_valid        (word_valid[h]),
      .word              (word[h]),
      .word_rejoin       (word_rejoin[h]),
      .word_repaired     (word_repaired[h]),
      .fifo_free         (fifo_free[h]),
      .alive_toggle      (alive_toggle[h]),
      .error_window_over (error_window_over[h]),
      .counter_request   (head_counter_request[h]),
      .counter_select    (counter_select),
      .counter_answer    (head_counter_answer[h]),
      .counter_value     (head_counter_value[h]),
      .counter_served    (head_counter_served[h]),
      .error_steps       (head_error_steps[h])
    );

    // Pass the error steps to trace capture as the low bits of Gray counts,
    // which is all that it watches
    assign head_counters_gray[h][0] = '0;
    for (genvar k = 1; k < HEAD_RX_COUNTERS; k++) begin : g_steps
      assign head_counters_gray[h][k] = 32'(head_error_steps[h][k - 1]);
    end
  end

  // head counter answers, each holding its value until the next request
  pg_sync #(.WIDTH(2 * HEADS)) head_answer_sync (
    .clk(core_clk), .rst_n(regs_rst_n), .d(head_counter_answer), .q(head_counter_answer_core)
  );

  // Speed bridge and distributor
  pg_bridge bridge (
    .core_clk           (core_clk),
    .core_rst_n         (bridge_rst_n),
    .head_clk           (head_clk),
    .head_rst_n         (head_unit_rst_n),
    .word_valid         (word_valid),
    .word               (word),
    .word_rejoin        (word_rejoin),
    .word_repaired      (word_repaired),
    .fifo_free          (fifo_free),
    .alive_toggle       (alive_toggle),
    .error_window_over  (error_window_over),
    .head_counters_gray (head_counters_gray),
    .head_lost          (head_lost),
    .loss_state         (loss_state),
    .bridge_ready       (bridge_ready),
    .tok_valid          (tok_valid),
    .tok                (tok),
    .tok_free           (tok_free),
    .sched_valid        (sched_valid),
    .sched              (sched),
    .sched_flush        (sched_flush),
    .watermark          (watermark),
    .obs_token_valid    (obs_token_valid),
    .obs_token          (obs_token),
    .pending_params     (pending_params),
    .commit             (commit),
    .commit_armed       (commit_armed),
    .commit_lost        (commit_lost),
    .applied_rotation   (applied_rotation),
    .seed_valid         (seed_valid),
    .seed_write         (seed_write),
    .seed_addr          (seed_addr),
    .seed_wdata         (seed_wdata),
    .seed_ready         (seed_ready),
    .seed_rvalid        (seed_rvalid),
    .seed_rdata         (seed_rdata),
    .head_counters_sync (head_counters),
    .loss_count         (loss_count),
    .queue_full_drops   (queue_full_drops)
  );

  // Gate lanes, paired per head for the halo link
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int PARTNER = l ^ 1;

    // Give every lane its own copy of BINS, a cycle behind the register. The
    // one register beside the register block drove pixel address adders in
    // lanes across the device. BINS is written only while every head is
    // lost, so the added cycle is never seen.
    logic [10:0] lane_bin_count;

    (* keep *)
    always_ff @(posedge core_clk) lane_bin_count <= bin_count;

    pg_lane #(
      .LANE (l)
    ) lane (
      .core_clk             (core_clk),
      .core_rst_n           (lane_rst_n[l]),
      .tok_valid            (tok_valid[l]),
      .tok                  (tok[l]),
      .tok_free             (tok_free[l]),
      .sched_valid          (sched_valid[l]),
      .sched                (sched[l]),
      .sched_flush          (sched_flush[l]),
      .watermark            (watermark[l]),
      .bin_count            (lane_bin_count),
      .hist_req_valid       (hist_req_valid[l]),
      .hist_req_ready       (hist_req_ready[l]),
      .hist_req             (hist_req[l]),
      .hist_rdata_valid     (hist_rdata_valid[l]),
      .hist_rdata           (hist_rdata[l]),
      .hist_port_ready      (hist_port_ready[l]),
      .point_valid          (point_valid[l]),
      .point_ready          (point_ready[l]),
      .point                (point[l]),
      .point_record         (point_record[l]),
      .halo_tx_valid        (halo_valid[l]),
      .halo_tx_rotation     (halo_rotation[l]),
      .halo_tx_bin          (halo_bin[l]),
      .halo_tx_pixel        (halo_pixel[l]),
      .halo_rx_valid        (halo_valid[PARTNER]),
      .halo_rx_rotation     (halo_rotation[PARTNER]),
      .halo_rx_bin          (halo_bin[PARTNER]),
      .halo_rx_pixel        (halo_pixel[PARTNER]),
      .progress_tx_epoch    (progress_epoch[l]),
      .progress_tx_rotation (progress_rotation[l]),
      .progress_tx_bin      (progress_bin[l]),
      .progress_tx_channel  (progress_channel[l]),
      .progress_tx_valid    (progress_valid[l]),
      .progress_rx_epoch    (progress_epoch[PARTNER]),
      .progress_rx_rotation (progress_rotation[PARTNER]),
      .progress_rx_bin      (progress_bin[PARTNER]),
      .progress_rx_channel  (progress_channel[PARTNER]),
      .progress_rx_valid    (progress_valid[PARTNER]),
      .counter_address      (lane_counter_address),
      .counter_data         (lane_counter_data[l]),
      .trace_valid          (verdict_valid[l]),
      .trace_verdict        (verdict[l])
    );
  end

  // Point packer
  logic [1:0]  slot_available;
  logic [1:0]  slot_take;
  logic [1:0]  slot_done;
  logic        buf_rd_en;
  logic        buf_rd_ring;
  logic [8:0]  buf_rd_word;
  logic [31:0] buf_rd_data;
  logic [47:0] tx_mac_local;
  logic [47:0] tx_mac_host;
  logic [31:0] tx_ip_local;
  logic [31:0] tx_ip_host;
  logic [31:0] tx_udp_ports;
  logic        resp_valid;
  logic        resp_ready;
  logic [31:0] resp_data;
  logic        resp_last;
  logic        resp_raw;
  logic [47:0] resp_mac;
  logic [31:0] resp_ip;
  logic [15:0] resp_src_port;
  logic [15:0] resp_dst_port;
  logic        resp_busy;

  pg_packer packer (
    .core_clk          (core_clk),
    .core_rst_n        (packer_core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (packer_tx_rst_n),
    .point_valid       (point_valid),
    .point_ready       (point_ready),
    .point             (point),
    .point_record      (point_record),
    .head_stale        (head_lost),
    .resp_valid        (resp_valid),
    .resp_ready        (resp_ready),
    .resp_data         (resp_data),
    .resp_last         (resp_last),
    .resp_raw          (resp_raw),
    .resp_mac          (resp_mac),
    .resp_ip           (resp_ip),
    .resp_src_port     (resp_src_port),
    .resp_dst_port     (resp_dst_port),
    .resp_busy         (resp_busy),
    .flush_us          (flush_us),
    .mac_local         (mac_local),
    .mac_host          (mac_host),
    .ip_local          (ip_local),
    .ip_host           (ip_host),
    .udp_ports         (udp_ports),
    .datagrams_sent    (datagrams_sent),
    .points_sent       (points_sent),
    .datagrams_flushed (datagrams_flushed),
    .records_sent      (records_sent),
    .slot_available    (slot_available),
    .slot_take         (slot_take),
    .slot_done         (slot_done),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_ring       (buf_rd_ring),
    .buf_rd_word       (buf_rd_word),
    .buf_rd_data       (buf_rd_data),
    .tx_mac_local      (tx_mac_local),
    .tx_mac_host       (tx_mac_host),
    .tx_ip_local       (tx_ip_local),
    .tx_ip_host        (tx_ip_host),
    .tx_udp_ports      (tx_udp_ports)
  );

  // UDP/IPv4 framing and MAC transmitter
  logic       frame_valid;
  logic       frame_start;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_ready;
  logic       frame_done;

  pg_udp_tx udp_tx (
    .tx_clk         (tx_clk),
    .tx_rst_n       (udp_tx_rst_n),
    .slot_available (slot_available),
    .slot_take      (slot_take),
    .slot_done      (slot_done),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_ring    (buf_rd_ring),
    .buf_rd_word    (buf_rd_word),
    .buf_rd_data    (buf_rd_data),
    .mac_local      (tx_mac_local),
    .mac_host       (tx_mac_host),
    .ip_local       (tx_ip_local),
    .ip_host        (tx_ip_host),
    .udp_ports      (tx_udp_ports),
    .frame_valid    (frame_valid),
    .frame_start    (frame_start),
    .byte_data      (byte_data),
    .byte_last      (byte_last),
    .byte_ready     (byte_ready),
    .frame_done     (frame_done)
  );

  pg_mac_tx mac_tx (
    .tx_clk      (tx_clk),
    .tx_rst_n    (mac_tx_rst_n),
    .frame_valid (frame_valid),
    .frame_start (frame_start),
    .byte_data   (byte_data),
    .byte_last   (byte_last),
    .byte_ready  (byte_ready),
    .frame_done  (frame_done),
    .tx_hold     (tx_hold),
    .tx_active   (tx_active),
    .gmii_txd    (gmii_txd),
    .gmii_tx_en  (gmii_tx_en),
    .gmii_tx_er  (gmii_tx_er)
  );

  // Receive path in the rx domain
  logic                ring_wr_en;
  logic [10:0]         ring_wr_addr;
  logic [31:0]         ring_wr_data;
  logic                ring_write_free;
  logic [1:0]          ring_write_slot;
  logic                ring_commit;
  logic [1:0]          rx_counter_request;
  logic [1:0]          rx_counter_answer;
  logic [1:0]          rx_counter_answer_core;
  logic [31:0]         rx_counter_value;
  logic [2:0]          rx_counter_served;
  logic [15:0]         command_port;

  pg_rx rx (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_unit_rst_n),
    .gmii_rxd        (gmii_rxd),
    .gmii_rx_dv      (gmii_rx_dv),
    .gmii_rx_er      (gmii_rx_er),
    .mac_local       (mac_local),
    .ip_local        (ip_local),
    .command_port    (command_port),
    .ring_wr_en      (ring_wr_en),
    .ring_wr_addr    (ring_wr_addr),
    .ring_wr_data    (ring_wr_data),
    .ring_write_free (ring_write_free),
    .ring_write_slot (ring_write_slot),
    .ring_commit     (ring_commit),
    .counter_request (rx_counter_request),
    .counter_select  (counter_select),
    .counter_answer  (rx_counter_answer),
    .counter_value   (rx_counter_value),
    .counter_served  (rx_counter_served)
  );

  // Command ring from rx to core
  logic        ring_available;
  logic        ring_take;
  logic        ring_done;
  logic [1:0]  ring_read_slot;
  logic        ring_rd_en;
  logic [10:0] ring_rd_addr;
  logic [31:0] ring_rd_data;

  pg_cmd_ring ring (
    .rx_clk          (rx_clk),
    .rx_rst_n        (ring_rx_rst_n),
    .ring_wr_en      (ring_wr_en),
    .ring_wr_addr    (ring_wr_addr),
    .ring_wr_data    (ring_wr_data),
    .ring_write_free (ring_write_free),
    .ring_write_slot (ring_write_slot),
    .ring_commit     (ring_commit),
    .core_clk        (core_clk),
    .core_rst_n      (ring_core_rst_n),
    .available       (ring_available),
    .take            (ring_take),
    .done            (ring_done),
    .read_slot       (ring_read_slot),
    .rd_en           (ring_rd_en),
    .rd_addr         (ring_rd_addr),
    .rd_data         (ring_rd_data)
  );

  // rx counter answer, holding its value until the next request
  pg_sync #(.WIDTH(2)) rx_answer_sync (
    .clk(core_clk), .rst_n(regs_rst_n), .d(rx_counter_answer), .q(rx_counter_answer_core)
  );

  // tx and rx resets as the decoder sees them
  logic tx_core_rst_n;
  logic rx_core_rst_n;

  pg_reset_sync tx_core_sync (.clk(core_clk), .arst_n(tx_rst_n), .rst_n(tx_core_rst_n));
  pg_reset_sync rx_core_sync (.clk(core_clk), .arst_n(rx_rst_n), .rst_n(rx_core_rst_n));

  // Command decoder
  logic             decoder_valid;
  logic             decoder_write;
  logic [15:0]      decoder_addr;
  logic [31:0]      decoder_wdata;
  logic             decoder_ready;
  logic             decoder_rvalid;
  logic [31:0]      decoder_rdata;
  logic [3:0][31:0] decoder_counters;

  pg_cmd_decoder decoder (
    .core_clk      (core_clk),
    .core_rst_n    (decoder_rst_n),
    .board_rst_n   (decoder_board_rst_n),
    .tx_core_rst_n (tx_core_rst_n),
    .rx_core_rst_n (rx_core_rst_n),
    .tx_reset_busy (tx_reset_busy),
    .available     (ring_available),
    .take          (ring_take),
    .done          (ring_done),
    .read_slot     (ring_read_slot),
    .rd_en         (ring_rd_en),
    .rd_addr       (ring_rd_addr),
    .rd_data       (ring_rd_data),
    .bus_valid     (decoder_valid),
    .bus_write     (decoder_write),
    .bus_addr      (decoder_addr),
    .bus_wdata     (decoder_wdata),
    .bus_ready     (decoder_ready),
    .bus_rvalid    (decoder_rvalid),
    .bus_rdata     (decoder_rdata),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .resp_last     (resp_last),
    .resp_raw      (resp_raw),
    .resp_mac      (resp_mac),
    .resp_ip       (resp_ip),
    .resp_src_port (resp_src_port),
    .resp_dst_port (resp_dst_port),
    .resp_busy     (resp_busy),
    .head_lost     (head_lost),
    .mac_local     (mac_local),
    .ip_local      (ip_local),
    .command_port  (command_port),
    .responses     (decoder_counters[0]),
    .refused       (decoder_counters[1]),
    .arp_replies   (decoder_counters[2]),
    .resent        (decoder_counters[3])
  );

  // Register bus, shared by the decoder and the debug port
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  // COMMAND_BUS off keeps the decoder off the register bus, for an image
  // that must be built without the command path
  pg_reg_arbiter arbiter (
    .core_clk       (core_clk),
    .core_rst_n     (regs_rst_n),
    .decoder_valid  (decoder_valid && COMMAND_BUS),
    .decoder_write  (decoder_write),
    .decoder_addr   (decoder_addr),
    .decoder_wdata  (decoder_wdata),
    .decoder_ready  (decoder_ready),
    .decoder_rvalid (decoder_rvalid),
    .decoder_rdata  (decoder_rdata),
    .debug_valid    (reg_valid),
    .debug_write    (reg_write),
    .debug_addr     (reg_addr),
    .debug_wdata    (reg_wdata),
    .debug_ready    (reg_ready),
    .debug_rvalid   (reg_rvalid),
    .debug_rdata    (reg_rdata),
    .reg_valid      (bus_valid),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr),
    .reg_wdata      (bus_wdata),
    .reg_ready      (bus_ready),
    .reg_rvalid     (bus_rvalid),
    .reg_rdata      (bus_rdata)
  );

  // MDIO master
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy_address;
  logic [4:0]  mdio_register_address;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  pg_mdio mdio (
    .core_clk         (core_clk),
    .core_rst_n       (regs_rst_n),
    .start            (mdio_start),
    .read             (mdio_read),
    .phy_address      (mdio_phy_address),
    .register_address (mdio_register_address),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

  // Register block
  logic [31:0] flush_us_full;
  logic        trace_reg_valid;
  logic        trace_reg_write;
  logic [15:0] trace_reg_addr;
  logic [31:0] trace_reg_wdata;
  logic        trace_reg_ready;
  logic        trace_reg_rvalid;
  logic [31:0] trace_reg_rdata;
  logic [15:0] point_source_port;
  logic [15:0] point_destination_port;

  pg_regs regs (
    .core_clk               (core_clk),
    .core_rst_n             (regs_rst_n),
    .reg_valid              (bus_valid),
    .reg_write              (bus_write),
    .reg_addr               (bus_addr),
    .reg_wdata              (bus_wdata),
    .reg_ready              (bus_ready),
    .reg_rvalid             (bus_rvalid),
    .reg_rdata              (bus_rdata),
    .bin_count              (bin_count),
    .loss_limit             (loss_limit),
    .flush_us               (flush_us_full),
    .mac_local              (mac_local),
    .mac_host               (mac_host),
    .ip_local               (ip_local),
    .ip_host                (ip_host),
    .point_source_port      (point_source_port),
    .point_destination_port (point_destination_port),
    .command_port           (command_port),
    .pending_params         (pending_params),
    .commit                 (commit),
    .commit_armed           (commit_armed),
    .commit_lost            (commit_lost),
    .applied_rotation       (applied_rotation),
    .seed_valid             (seed_valid),
    .seed_write             (seed_write),
    .seed_addr              (seed_addr),
    .seed_wdata             (seed_wdata),
    .seed_ready             (seed_ready),
    .seed_rvalid            (seed_rvalid),
    .seed_rdata             (seed_rdata),
    .head_lost              (head_lost),
    .hist_clear_done        (&hist_port_ready),
    .head_counter_request   (head_counter_request),
    .counter_select         (counter_select),
    .head_counter_answer    (head_counter_answer_core),
    .head_counter_value     (head_counter_value),
    .head_counter_served    (head_counter_served),
    .loss_count             (loss_count),
    .lane_counter_address   (lane_counter_address),
    .lane_counter_data      (lane_counter_data),
    .queue_full_drops       (queue_full_drops),
    .packer_counters        ({records_sent, datagrams_flushed, points_sent, datagrams_sent}),
    .rx_counter_request     (rx_counter_request),
    .rx_counter_answer      (rx_counter_answer_core),
    .rx_counter_value       (rx_counter_value),
    .rx_counter_served      (rx_counter_served),
    .decoder_counters       (decoder_counters),
    .mdio_start             (mdio_start),
    .mdio_read              (mdio_read),
    .mdio_phy_address       (mdio_phy_address),
    .mdio_register_address  (mdio_register_address),
    .mdio_write_data        (mdio_write_data),
    .mdio_busy              (mdio_busy),
    .mdio_read_data         (mdio_read_data),
    .domain_reset_req       (domain_reset_req),
    .trace_reg_valid        (trace_reg_valid),
    .trace_reg_write        (trace_reg_write),
    .trace_reg_addr         (trace_reg_addr),
    .trace_reg_wdata        (trace_reg_wdata),
    .trace_reg_ready        (trace_reg_ready),
    .trace_reg_rvalid       (trace_reg_rvalid),
    .trace_reg_rdata        (trace_reg_rdata)
  );

  // TRACE_CAPTURE off keeps trace capture off the register bus and answers
  // its range with zero, so synthesis removes the unit from such an image
  logic        trace_port_valid;
  logic        trace_port_ready;
  logic        trace_port_rvalid;
  logic [31:0] trace_port_rdata;
  logic        trace_stub_rvalid;

  assign trace_port_valid = trace_reg_valid && TRACE_CAPTURE;

  always_ff @(posedge core_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) trace_stub_rvalid <= 1'b0;
    else             trace_stub_rvalid <= trace_reg_valid && !TRACE_CAPTURE;
  end

  assign trace_reg_ready  = TRACE_CAPTURE ? trace_port_ready : 1'b1;
  assign trace_reg_rvalid = TRACE_CAPTURE ? trace_port_rvalid : trace_stub_rvalid;
  assign trace_reg_rdata  = TRACE_CAPTURE ? trace_port_rdata : '0;

  // Trace capture
  pg_trace trace (
    .core_clk          (core_clk),
    .core_rst_n        (trace_core_rst_n),
    .sram_clk          (sram_clk),
    .sram_rst_n        (trace_sram_rst_n),
    .verdict_valid     (verdict_valid),
    .verdict           (verdict),
    .obs_token_valid   (obs_token_valid),
    .obs_token         (obs_token),
    .head_lost         (head_lost),
    .head_counters     (head_counters),
    .sram_event_valid  (sram_trace_valid),
    .sram_event        (sram_trace_event),
    .domain_reset_req  (domain_reset_req),
    .datagrams_sent    (datagrams_sent),
    .points_sent       (points_sent),
    .datagrams_flushed (datagrams_flushed),
    .records_sent      (records_sent),
    .reg_valid         (trace_port_valid),
    .reg_write         (trace_reg_write),
    .reg_addr          (trace_reg_addr),
    .reg_wdata         (trace_reg_wdata),
    .reg_ready         (trace_port_ready),
    .reg_rvalid        (trace_port_rvalid),
    .reg_rdata         (trace_port_rdata)
  );

  // flush times above 65,535 us saturate
  assign flush_us  = (|flush_us_full[31:16]) ? 16'hffff : flush_us_full[15:0];
  assign udp_ports = {point_source_port, point_destination_port};

  assign status_led = ~head_lost;

endmodule
