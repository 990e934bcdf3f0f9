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
  input  logic [1:0]       counter_request,
  input  logic [2:0]       counter_select,
  output logic [1:0]       counter_answer,
  output logic [31:0]      counter_value,
  output logic [2:0]       counter_served
);

  // The host can write these fields while commands arrive. A sample with
  // some bits old and some new could accept a command for neither value,
  // so a value is taken only when two samples in a row agree. There is one
  // cell per register, because a write changes one register and a narrow
  // compare keeps the receive clock's margin.
  logic [47:0] mac_local_rx;
  logic [31:0] ip_local_rx;
  logic [15:0] command_port_rx;

  pg_sync_agreed #(.WIDTH(16)) mac_high_sync (.clk(rx_clk), .rst_n(rx_rst_n), .d(mac_local[47:32]), .q(mac_local_rx[47:32]));
  pg_sync_agreed #(.WIDTH(32)) mac_low_sync (.clk(rx_clk), .rst_n(rx_rst_n), .d(mac_local[31:0]), .q(mac_local_rx[31:0]));
  pg_sync_agreed #(.WIDTH(32)) ip_sync (.clk(rx_clk), .rst_n(rx_rst_n), .d(ip_local), .q(ip_local_rx));
  pg_sync_agreed #(.WIDTH(16)) port_sync (.clk(rx_clk), .rst_n(rx_rst_n), .d(command_port), .q(command_port_rx));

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

  // Count in a memory, folding one counter's pending events per cycle in
  // turn, so a counter holds at most seven events when it is folded.
  logic [6:0][2:0] pending;
  logic [2:0]      fold_slot;
  logic [2:0]      write_slot;
  logic            clearing;
  logic            write_clearing;
  logic [31:0]     stored;
  logic [31:0]     folded;

  pg_ram_1r1w #(.WIDTH(32), .DEPTH(8)) counter_memory (
    .clk     (rx_clk),
    .wr_en   (1'b1),
    .wr_addr (write_slot),
    .wr_data (folded),
    .rd_en   (1'b1),
    .rd_addr (fold_slot),
    .rd_data (stored)
  );

  // Select the written slot's pending count a cycle early, from the slot
  // being read, which is the slot written next. The count selected from the
  // write slot sat in front of the adder on the receive clock's longest path.
  logic [2:0] pending_written;

  assign folded = (write_clearing ? '0 : stored) + 32'(pending_written);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fold_slot      <= '0;
      write_slot     <= '0;
      clearing       <= 1'b1;
      write_clearing <= 1'b1;
      pending        <= '0;
      pending_written <= '0;
    end else begin
      pending_written <= pending[fold_slot] + 3'(count_step[fold_slot]);
      fold_slot      <= (fold_slot == 3'd6) ? '0 : fold_slot + 1'b1;
      write_slot     <= fold_slot;
      write_clearing <= clearing;
      if (fold_slot == 3'd6) clearing <= 1'b0;
      for (int i = 0; i < 7; i++) begin
        if (write_slot == 3'(i)) pending[i] <= 3'(count_step[i]);
        else pending[i] <= pending[i] + 3'(count_step[i]);
      end
    end
  end

  // answer counter reads from the core
  pg_counter_answer #(.LAST(6)) answer (
    .clk            (rx_clk),
    .rst_n          (rx_rst_n),
    .counter_request,
    .counter_select,
    .fold_slot      (write_slot),
    .fold_sum       (folded),
    .counter_answer,
    .counter_value,
    .counter_served
  );

endmodule
