// Dual-clock FIFO

module pg_async_fifo #(
  parameter int WIDTH            = 8,
  parameter int DEPTH_LOG2       = 4,
  parameter bit REGISTERED_READ  = 1'b0,
  parameter int READ_GROUP_WIDTH = 4,
  parameter bit OUTPUT_REGISTER  = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   wr_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // Refuse a registered read on block storage, whose read is registered
  // already, and an empty column group
  if (REGISTERED_READ && (DEPTH_LOG2 >= 6 || READ_GROUP_WIDTH < 1)) begin : bad_read_mode
    $error("pg_async_fifo: REGISTERED_READ needs DEPTH_LOG2 below 6 and READ_GROUP_WIDTH of 1 or more");
  end

  if (OUTPUT_REGISTER && DEPTH_LOG2 < 6) begin : bad_output_mode
    $error("pg_async_fifo: OUTPUT_REGISTER needs block storage, DEPTH_LOG2 of 6 or more");
  end

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Reset both sides from either reset. Assertion is asynchronous on both
  // sides, so no pointer of one side outlives a reset of the other, and each
  // side then waits until it has seen the other side leave reset.
  logic both_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;
  logic wr_side_alive;
  logic rd_side_alive;
  logic rd_side_up;
  logic wr_side_up;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  pg_reset_sync wr_reset (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_side_rst_n));
  pg_reset_sync rd_reset (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_side_rst_n));

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) wr_side_alive <= 1'b0;
    else wr_side_alive <= 1'b1;
  end

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) rd_side_alive <= 1'b0;
    else rd_side_alive <= 1'b1;
  end

  pg_sync #(.WIDTH(1)) rd_up_sync (
    .clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_side_alive), .q(rd_side_up)
  );
  pg_sync #(.WIDTH(1)) wr_up_sync (
    .clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_side_alive), .q(wr_side_up)
  );

  // pointers
  pointer_t wr_binary;
  pointer_t wr_gray;
  pointer_t wr_gray_next;
  pointer_t rd_gray_full;
  pointer_t rd_gray_sync;
  pointer_t rd_binary_sync;
  logic     wr_fire;
  pointer_t rd_binary;
  pointer_t rd_gray;
  pointer_t rd_gray_released;
  pointer_t wr_gray_sync;
  logic     rd_fetch;

  // write side
  pg_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (
    .clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_gray_released), .q(rd_gray_sync)
  );

  assign rd_binary_sync = from_gray(rd_gray_sync);
  assign wr_count       = wr_binary - rd_binary_sync;
  assign wr_fire        = wr_valid && wr_ready;
  assign rd_gray_full   = rd_gray_sync ^ pointer_t'(3 << (DEPTH_LOG2 - 1));

  // Register the ready flag from the write pointer after this cycle's write,
  // so the writer's enable starts at a flop, and compare Gray codes, so no
  // conversion or carry chain sits in front of the flag. The read pointer
  // is a cycle old, so the flag can stay low for a cycle after a read frees
  // a slot, but it is never high while the FIFO is full.
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_binary    <= '0;
      wr_gray      <= '0;
      wr_gray_next <= pointer_t'(1);
      wr_ready     <= 1'b0;
    end else begin
      wr_ready <= rd_side_up && (wr_fire ? wr_gray_next != rd_gray_full : wr_gray != rd_gray_full);
      if (wr_fire) begin
        wr_binary    <= wr_binary + 1'b1;
        wr_gray      <= wr_gray_next;
        wr_gray_next <= to_gray(wr_binary + pointer_t'(2));
      end
    end
  end

  // read pointer
  pg_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (
    .clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_gray), .q(wr_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_fetch) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end
  end

  // Use block RAM from 64 words up. Its read is registered, so each word is
  // fetched into the RAM output ahead of the reader, and its slot is released
  // to the write side as soon as it is fetched.
  if (DEPTH_LOG2 >= 6) begin : block_storage
    logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] ram_data;
    logic             word_held;
    logic             word_leaves;

    always_ff @(posedge wr_clk) begin
      if (wr_fire) mem[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    assign rd_fetch = wr_side_up && (rd_gray != wr_gray_sync) && (!word_held || word_leaves);
    assign rd_gray_released = rd_gray;

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) word_held <= 1'b0;
      else if (rd_fetch) word_held <= 1'b1;
      else if (word_leaves) word_held <= 1'b0;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_fetch) ram_data <= mem[rd_binary[DEPTH_LOG2-1:0]];
    end

    // Move the word from the RAM output into a register of its own before
    // the reader, a cycle later, when the reader decides on the word's
    // contents in the cycle that it reads it
    if (OUTPUT_REGISTER) begin : output_register
      logic out_valid;

      assign word_leaves = word_held && (!out_valid || rd_ready);
      assign rd_valid    = out_valid;

      always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) out_valid <= 1'b0;
        else if (word_leaves) out_valid <= 1'b1;
        else if (rd_ready) out_valid <= 1'b0;
      end

      always_ff @(posedge rd_clk) begin
        if (word_leaves) rd_data <= ram_data;
      end
    end else begin : ram_output
      assign word_leaves = rd_ready;
      assign rd_valid    = word_held;
      assign rd_data     = ram_data;
    end
  end else if (REGISTERED_READ) begin : lut_storage_registered
    localparam int GROUPS = (WIDTH + READ_GROUP_WIDTH - 1) / READ_GROUP_WIDTH;

    // Hold the read back for the cycle after each read, while the address
    // copies still hold the word just read
    logic rd_settled;

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) rd_settled <= 1'b0;
      else                rd_settled <= !rd_fetch;
    end

    assign rd_valid = wr_side_up && rd_settled && (rd_gray != wr_gray_sync);
    assign rd_fetch = rd_valid && rd_ready;

    // Release a slot to the write side one read edge after its read, when
    // the address copies have moved off it. Released at the read edge, the
    // slot could be written again inside the bubble by a write clock more
    // than three times faster than the read clock.
    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) rd_gray_released <= '0;
      else                rd_gray_released <= rd_gray;
    end

    // Give every column group its own memory and its own copy of the read
    // address, loaded from the pointer a cycle later. The pointer then
    // reaches the LUT RAM cells only through flops that can sit beside them.
    // The keep attribute on the copy's flops stops synthesis from merging the
    // copies into one register or into a synchronous read port.
    for (genvar group = 0; group < GROUPS; group++) begin : column
      localparam int LOW  = group * READ_GROUP_WIDTH;
      localparam int BITS = (WIDTH - LOW < READ_GROUP_WIDTH) ? WIDTH - LOW : READ_GROUP_WIDTH;

      logic [BITS-1:0]       mem [DEPTH];
      logic [DEPTH_LOG2-1:0] read_address;

      always_ff @(posedge wr_clk) begin
        if (wr_fire) mem[wr_binary[DEPTH_LOG2-1:0]] <= wr_data[LOW +: BITS];
      end

      (* keep *) always_ff @(posedge rd_clk) begin
        read_address <= rd_binary[DEPTH_LOG2-1:0];
      end

      assign rd_data[LOW +: BITS] = mem[read_address];
    end
  end else begin : lut_storage
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_fire) mem[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    assign rd_valid         = wr_side_up && (rd_gray != wr_gray_sync);
    assign rd_fetch         = rd_valid && rd_ready;
    assign rd_data          = mem[rd_binary[DEPTH_LOG2-1:0]];
    assign rd_gray_released = rd_gray;
  end

endmodule
