// Packer timing top

module pg_packer_ooc (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,

  input  logic [7:0]           point_valid,
  output logic [7:0]           point_ready,
  input  pg_pkg::point_t [7:0] point,
  input  logic [7:0]           point_record,
  input  logic [3:0]           head_stale,

  input  logic                 resp_valid,
  output logic                 resp_ready,
  input  logic [31:0]          resp_data,
  input  logic                 resp_last,
  input  logic                 resp_raw,
  input  logic [47:0]          resp_mac,
  input  logic [31:0]          resp_ip,
  input  logic [15:0]          resp_src_port,
  input  logic [15:0]          resp_dst_port,
  output logic                 resp_busy,

  input  logic [15:0]          flush_us,
  input  logic [47:0]          mac_local,
  input  logic [47:0]          mac_host,
  input  logic [31:0]          ip_local,
  input  logic [31:0]          ip_host,
  input  logic [31:0]          udp_ports,

  output logic [31:0]          datagrams_sent,
  output logic [31:0]          points_sent,
  output logic [31:0]          datagrams_flushed,
  output logic [31:0]          records_sent,

  input  logic                 tx_hold,
  output logic                 tx_active,
  output logic [7:0]           gmii_txd,
  output logic                 gmii_tx_en,
  output logic                 gmii_tx_er
);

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
  logic        frame_valid;
  logic        frame_start;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_ready;
  logic        frame_done;

  pg_packer packer (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n,
    .point_valid, .point_ready, .point, .point_record, .head_stale,
    .resp_valid, .resp_ready, .resp_data, .resp_last, .resp_raw, .resp_mac, .resp_ip,
    .resp_src_port, .resp_dst_port, .resp_busy,
    .flush_us, .mac_local, .mac_host, .ip_local, .ip_host, .udp_ports,
    .datagrams_sent, .points_sent, .datagrams_flushed, .records_sent,
    .slot_available, .slot_take, .slot_done, .buf_rd_en, .buf_rd_ring, .buf_rd_word,
    .buf_rd_data, .tx_mac_local, .tx_mac_host, .tx_ip_local, .tx_ip_host, .tx_udp_ports
  );

  pg_udp_tx udp (
    .tx_clk, .tx_rst_n, .slot_available, .slot_take, .slot_done, .buf_rd_en, .buf_rd_ring,
    .buf_rd_word, .buf_rd_data, .mac_local(tx_mac_local), .mac_host(tx_mac_host),
    .ip_local(tx_ip_local), .ip_host(tx_ip_host), .udp_ports(tx_udp_ports),
    .frame_valid, .frame_start, .byte_data, .byte_last, .byte_ready, .frame_done
  );

  pg_mac_tx mac (
    .tx_clk, .tx_rst_n, .tx_hold, .tx_active, .frame_valid, .frame_start, .byte_data,
    .byte_last, .byte_ready, .frame_done, .gmii_txd, .gmii_tx_en, .gmii_tx_er
  );

endmodule
