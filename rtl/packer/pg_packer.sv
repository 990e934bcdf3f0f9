// Point packer

module pg_packer (
  input  logic                 core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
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

  output logic [1:0]           slot_available,
  input  logic [1:0]           slot_take,
  input  logic [1:0]           slot_done,
  input  logic                 buf_rd_en,
  input  logic                 buf_rd_ring,
  input  logic [8:0]           buf_rd_word,
  output logic [31:0]          buf_rd_data,

  output logic [47:0]          tx_mac_local,
  output logic [47:0]          tx_mac_host,
  output logic [31:0]          tx_ip_local,
  output logic [31:0]          tx_ip_host,
  output logic [31:0]          tx_udp_ports
);

  logic        link_rst_n;
  logic        core_held_n;
  logic        fill_rst_n;
  logic        microsecond;

  logic        point_commit;
  logic [6:0]  commit_points;
  logic        commit_flushed;
  logic        commit_record;
  logic        point_free;
  logic [1:0]  point_slot;
  logic        point_released;
  logic [1:0]  released_slot;
  logic [1:0]  point_read_slot;
  logic        point_wr_en;
  logic [10:0] point_wr_addr;
  logic [31:0] point_wr_data;
  logic [31:0] point_rd_data;

  logic        resp_commit;
  logic        resp_free;
  logic        resp_slot;
  logic        resp_read_slot;
  logic        resp_wr_en;
  logic [9:0]  resp_wr_addr;
  logic [31:0] resp_wr_data;
  logic [31:0] resp_rd_data;
  logic [1:0]  read_ring;
  logic [31:0] point_rd_held;
  logic [31:0] resp_rd_held;

  logic [6:0]  slot_points [4];
  logic [3:0]  slot_flushed;
  logic [3:0]  slot_record;

  // Hold the core side of the handoff in reset during a tx reset. A core
  // reset alone leaves the handoff as it is, because it holds only whole
  // datagrams and the response to a core reset command is among them.
  pg_reset_sync link_reset (.clk(core_clk), .arst_n(tx_rst_n), .rst_n(link_rst_n));

  // Assert the core reset of the fill logic on a clock edge. The slot counts
  // live on through a core reset and sample the fill logic's commit, which
  // an asynchronous assertion could cut in the middle of an edge. The ports
  // themselves close at once on core_rst_n.
  pg_sync #(.WIDTH(1)) core_reset_delay (
    .clk(core_clk), .rst_n(1'b1), .d(core_rst_n), .q(core_held_n)
  );

  assign fill_rst_n = core_held_n & link_rst_n;

  pg_clock_divider #(.DIVIDE(50)) microsecond_divider (
    .clk(core_clk), .rst_n(core_rst_n), .phase(microsecond)
  );

  // point datagrams
  pg_packer_points point_assembly (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .fill_rst_n     (fill_rst_n),
    .microsecond    (microsecond),
    .flush_us       (flush_us),
    .head_stale     (head_stale),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point          (point),
    .point_record   (point_record),
    .slot_free      (point_free),
    .slot           (point_slot),
    .commit         (point_commit),
    .commit_points  (commit_points),
    .commit_flushed (commit_flushed),
    .commit_record  (commit_record),
    .wr_en          (point_wr_en),
    .wr_addr        (point_wr_addr),
    .wr_data        (point_wr_data)
  );

  pg_packer_ring #(.SLOTS_LOG2(2)) point_ring (
    .core_clk      (core_clk),
    .link_rst_n    (link_rst_n),
    .commit        (point_commit),
    .write_free    (point_free),
    .write_slot    (point_slot),
    .released      (point_released),
    .released_slot (released_slot),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .available     (slot_available[0]),
    .take          (slot_take[0]),
    .done          (slot_done[0]),
    .read_slot     (point_read_slot)
  );

  pg_packer_ram #(.WIDTH(32), .DEPTH(2048)) point_buffer (
    .wr_clk  (core_clk),
    .wr_en   (point_wr_en),
    .wr_addr (point_wr_addr),
    .wr_data (point_wr_data),
    .rd_clk  (tx_clk),
    .rd_en   (buf_rd_en && !buf_rd_ring),
    .rd_addr ({point_read_slot, buf_rd_word}),
    .rd_data (point_rd_data)
  );

  // response datagrams
  pg_packer_response response_assembly (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .fill_rst_n    (fill_rst_n),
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
    .slot_free     (resp_free),
    .slot          (resp_slot),
    .commit        (resp_commit),
    .wr_en         (resp_wr_en),
    .wr_addr       (resp_wr_addr),
    .wr_data       (resp_wr_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  pg_packer_ring #(.SLOTS_LOG2(1)) response_ring (
    .core_clk      (core_clk),
    .link_rst_n    (link_rst_n),
    .commit        (resp_commit),
    .write_free    (resp_free),
    .write_slot    (resp_slot),
    .released      (),
    .released_slot (),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .available     (slot_available[1]),
    .take          (slot_take[1]),
    .done          (slot_done[1]),
    .read_slot     (resp_read_slot)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pg_packer_ram #(.WIDTH(32), .DEPTH(1024)) response_buffer (
    .wr_clk  (core_clk),
    .wr_en   (resp_wr_en),
    .wr_addr (resp_wr_addr),
    .wr_data (resp_wr_data),
    .rd_clk  (tx_clk),
    .rd_en   (buf_rd_en && buf_rd_ring),
    .rd_addr ({resp_read_slot, buf_rd_word}),
    .rd_data (resp_rd_data)
  );

  // Register each RAM output before the ring select, so the slow EBR
  // clock-to-output has a whole tx cycle. The read latency is two cycles.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_ring     <= '0;
      point_rd_held <= '0;
      resp_rd_held  <= '0;
    end else begin
      read_ring     <= {read_ring[0], buf_rd_ring};
      point_rd_held <= point_rd_data;
      resp_rd_held  <= resp_rd_data;
    end
  end

  assign buf_rd_data = read_ring[1] ? resp_rd_held : point_rd_held;

  // count sent datagrams as the tx side releases their slots
  always_ff @(posedge core_clk) begin
    if (point_commit) begin
      slot_points[point_slot]  <= commit_points;
      slot_flushed[point_slot] <= commit_flushed;
      slot_record[point_slot]  <= commit_record;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datagrams_sent    <= '0;
      points_sent       <= '0;
      datagrams_flushed <= '0;
      records_sent      <= '0;
    end else if (point_released) begin
      datagrams_sent    <= datagrams_sent + 1'b1;
      points_sent       <= points_sent + 32'(slot_points[released_slot]);
      datagrams_flushed <= datagrams_flushed + 32'(slot_flushed[released_slot]);
      records_sent      <= records_sent + 32'(slot_record[released_slot]);
    end
  end

  // The host can write these fields while datagrams are sent, so a value is
  // taken only when two tx samples in a row agree. There is one cell per
  // register, because a write changes one register and a 192-bit compare
  // would not meet the tx clock.
  logic [191:0] register_agreed;
  logic         slot_taken;

  pg_sync_agreed #(.WIDTH(16)) mac_local_high_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(mac_local[47:32]), .q(register_agreed[191:176]));
  pg_sync_agreed #(.WIDTH(32)) mac_local_low_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(mac_local[31:0]), .q(register_agreed[175:144]));
  pg_sync_agreed #(.WIDTH(16)) mac_host_high_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(mac_host[47:32]), .q(register_agreed[143:128]));
  pg_sync_agreed #(.WIDTH(32)) mac_host_low_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(mac_host[31:0]), .q(register_agreed[127:96]));
  pg_sync_agreed #(.WIDTH(32)) ip_local_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(ip_local), .q(register_agreed[95:64]));
  pg_sync_agreed #(.WIDTH(32)) ip_host_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(ip_host), .q(register_agreed[63:32]));
  pg_sync_agreed #(.WIDTH(32)) udp_ports_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(udp_ports), .q(register_agreed[31:0]));

  // Hold the fields from one slot take to the next. The transmitter reads
  // the local addresses at several points of a frame, and a change between
  // them would send a header or checksum that matches neither value.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      slot_taken <= 1'b0;
      {tx_mac_local, tx_mac_host, tx_ip_local, tx_ip_host, tx_udp_ports} <= '0;
    end else begin
      slot_taken <= slot_take != '0;
      if (slot_taken) {tx_mac_local, tx_mac_host, tx_ip_local, tx_ip_host, tx_udp_ports} <= register_agreed;
    end
  end

endmodule
