// Receive path, rx domain

module pg_rx (
  input  logic             rx_clk,
  input  logic             rx_rst_n,
  input  logic [7:0]       gmii_rxd,
  input  logic             gmii_rx_dv,
  input  logic             gmii_rx_er,
  input  logic [47:0]      mac_local,
  input  logic [31:0]      ip_local,
  input  logic [15:0]      command_port,
  output logic             ring_wr_en,
  output logic [10:0]      ring_wr_addr,
  output logic [31:0]      ring_wr_data,
  input  logic             ring_write_free,
  input  logic [1:0]       ring_write_slot,
  output logic             ring_commit,
  output logic [6:0][31:0] counters_gray
);

  // Take the address fields through two flops. They are quasi-static and
  // must not change while commands arrive.
  logic [47:0] mac_local_rx;
  logic [31:0] ip_local_rx;
  logic [15:0] command_port_rx;

  pg_sync #(.WIDTH(96)) field_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     ({mac_local, ip_local, command_port}),
    .q     ({mac_local_rx, ip_local_rx, command_port_rx})
  );

  // MAC and filter
  logic       byte_valid;
  logic       byte_first;
  logic [7:0] byte_data;
  logic       frame_end;
  logic       frame_good;
  logic [6:0] count_step;

  pg_mac_rx mac (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .gmii_rxd   (gmii_rxd),
    .gmii_rx_dv (gmii_rx_dv),
    .gmii_rx_er (gmii_rx_er),
    .byte_valid (byte_valid),
    .byte_first (byte_first),
    .byte_data  (byte_data),
    .frame_end  (frame_end),
    .frame_good (frame_good)
  );

  pg_rx_filter filter (
    .clk             (rx_clk),
    .rst_n           (rx_rst_n),
    .mac_local       (mac_local_rx),
    .ip_local        (ip_local_rx),
    .command_port    (command_port_rx),
    .byte_valid      (byte_valid),
    .byte_first      (byte_first),
    .byte_data       (byte_data),
    .frame_end       (frame_end),
    .frame_good      (frame_good),
    .ring_write_free (ring_write_free),
    .ring_write_slot (ring_write_slot),
    .ring_wr_en      (ring_wr_en),
    .ring_wr_addr    (ring_wr_addr),
    .ring_wr_data    (ring_wr_data),
    .ring_commit     (ring_commit),
    .count_step      (count_step)
  );

  // Publish the counters in Gray code. Each steps at most once a cycle, so
  // the core side reads a value that is old or new, never a mix.
  logic [6:0][31:0] counts;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      counts        <= '0;
      counters_gray <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (count_step[i]) counts[i] <= counts[i] + 1'b1;
        counters_gray[i] <= counts[i] ^ (counts[i] >> 1);
      end
    end
  end

endmodule
