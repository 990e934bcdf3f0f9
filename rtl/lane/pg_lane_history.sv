// Lane history port

module pg_lane_history
  import pg_pkg::*;
  import pg_lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         allocate,
  input  logic [17:0]  allocate_pixel,
  output logic         slot_free,
  output logic         idle,

  output logic         head_resolved,
  output logic         head_dropped,
  output pixel_t       head_data,
  output logic [17:0]  head_pixel,
  input  logic         take,

  input  logic         write_valid,
  input  logic [17:0]  write_pixel,
  input  pixel_t       write_data,
  output logic         write_ready,

  output logic         hist_req_valid,
  input  logic         hist_req_ready,
  output hist_req_t    hist_req,
  input  logic         hist_rdata_valid,
  input  logic [143:0] hist_rdata,
  input  logic         hist_port_ready
);

  // count slots with one extra pointer bit
  logic [2:0]   allocate_pointer;
  logic [2:0]   issue_pointer;
  logic [2:0]   arrive_pointer;
  logic [2:0]   take_pointer;
  logic [2:0]   occupied;
  logic [2:0]   unresolved;
  logic         pending_read;
  logic         send;
  logic         arrive;
  logic         load;
  logic         loaded;

  logic [17:0]  pixels  [SLOTS];
  logic [3:0]   dropped;

  logic         write_pending;
  logic [17:0]  pending_pixel;
  pixel_t       pending_data;

  assign occupied      = allocate_pointer - take_pointer;
  assign unresolved    = allocate_pointer - arrive_pointer;
  assign slot_free     = occupied != 3'(SLOTS);
  assign idle          = occupied == 3'd0;
  assign pending_read  = issue_pointer != allocate_pointer;
  assign head_resolved = loaded;
  assign head_dropped  = dropped[take_pointer[1:0]];
  assign head_pixel    = pixels[take_pointer[1:0]];
  assign write_ready   = !write_pending;

  // offer writes first, and nothing while the port is not ready
  assign hist_req_valid = hist_port_ready && (write_pending || pending_read);
  assign send           = hist_req_valid && hist_req_ready;
  assign arrive         = hist_port_ready && hist_rdata_valid && arrive_pointer != issue_pointer;

  // The head slot's data is the RAM's read register. The head is read only
  // once its slot has resolved at an earlier edge, so the RAM never reads the
  // slot that arriving data writes in the same cycle, and the head resolves
  // one cycle after its data arrives.
  //
  // Hold the read while data arrives at the head slot's address. That cannot
  // happen with at most four slots in use, but synthesis cannot see it from
  // the pointers, and without the term it builds a 132-bit write bypass to
  // return the old word on a collision.
  assign load = !loaded && take_pointer != arrive_pointer
                && !(arrive && arrive_pointer[1:0] == take_pointer[1:0]);

  // Store each candidate without its three zero bits, which the back stage
  // replaces, to save three LUT RAM cells.
  logic [3:0][32:0] arrive_data;
  logic [3:0][32:0] slot_read;

  for (genvar k = 0; k < 4; k++) begin : candidates
    assign arrive_data[k] = hist_rdata[36*k+3 +: 33];
    assign head_data[k]   = {slot_read[k], 3'b0};
  end

  pg_ram_1r1w #(.WIDTH($bits(arrive_data)), .DEPTH(SLOTS), .BLOCK_RAM(1'b0)) slot_data (
    .clk(core_clk),
    .wr_en(arrive),
    .wr_addr(arrive_pointer[1:0]),
    .wr_data(arrive_data),
    .rd_en(load),
    .rd_addr(take_pointer[1:0]),
    .rd_data(slot_read)
  );

  // Leave the pending data on the port during a read, because the data
  // field counts for writes alone and clearing it costs a gate a bit.
  assign hist_req.write = write_pending;
  assign hist_req.pixel = write_pending ? pending_pixel : pixels[issue_pointer[1:0]];
  assign hist_req.data  = pending_data;

  // A shot whose read was outstanding when the port fell, or that reaches
  // the port while it is not ready, is dropped. Its data never arrives,
  // because the wrapper clears both sides of the crossing.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      allocate_pointer <= '0;
      issue_pointer    <= '0;
      arrive_pointer   <= '0;
      take_pointer     <= '0;
      dropped          <= '0;
      write_pending    <= 1'b0;
      loaded           <= 1'b0;
    end else begin
      loaded <= load || (loaded && !take);
      if (allocate) begin
        allocate_pointer               <= allocate_pointer + 3'd1;
        dropped[allocate_pointer[1:0]] <= 1'b0;
      end
      if (take) take_pointer <= take_pointer + 3'd1;

      if (!hist_port_ready) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (3'(k) < unresolved) dropped[2'(arrive_pointer + 3'(k))] <= 1'b1;
        end
        issue_pointer  <= allocate_pointer;
        arrive_pointer <= allocate_pointer;
        write_pending  <= 1'b0;
      end else begin
        if (send && !write_pending) issue_pointer <= issue_pointer + 3'd1;
        if (arrive) arrive_pointer <= arrive_pointer + 3'd1;
        if (send && write_pending) write_pending <= 1'b0;
        else if (write_valid) write_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) pixels[allocate_pointer[1:0]] <= allocate_pixel;
    if (write_valid && write_ready) begin
      pending_pixel <= write_pixel;
      pending_data  <= write_data;
    end
  end

endmodule
