// MAC receive

module pg_mac_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] gmii_rxd,
  input  logic       gmii_rx_dv,
  input  logic       gmii_rx_er,
  output logic       byte_valid,
  output logic       byte_first,
  output logic [7:0] byte_data,
  output logic       frame_end,
  output logic       frame_good
);

  // CRC-32 register after a whole frame with its FCS, before the final XOR
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  localparam logic [10:0] LENGTH_MIN = 11'd64;
  localparam logic [10:0] LENGTH_MAX = 11'd1518;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'b0, data};
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ (next[0] ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  typedef enum logic [2:0] {
    SKIP     = 3'b000,
    IDLE     = 3'b001,
    PREAMBLE = 3'b010,
    DATA     = 3'b100
  } state_t;

  // register the byte stream
  logic [7:0] rxd_q;
  logic       dv_q;
  logic       er_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q <= '0;
      dv_q  <= 1'b0;
      er_q  <= 1'b0;
    end else begin
      rxd_q <= gmii_rxd;
      dv_q  <= gmii_rx_dv;
      er_q  <= gmii_rx_er;
    end
  end

  // Start in SKIP, so a frame already running when the reset ends is
  // passed over until RX_DV falls, because its start was not seen.
  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        error_seen;
  logic        first_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SKIP;
      crc           <= '1;
      length        <= '0;
      error_seen    <= 1'b0;
      first_pending <= 1'b0;
      byte_valid    <= 1'b0;
      byte_first    <= 1'b0;
      byte_data     <= '0;
      frame_end     <= 1'b0;
      frame_good    <= 1'b0;
    end else begin
      byte_valid <= 1'b0;
      byte_first <= 1'b0;
      frame_end  <= 1'b0;

      unique case (state)
        SKIP: begin
          if (!dv_q) state <= IDLE;
        end

        // look for the preamble and the SFD
        IDLE: begin
          error_seen <= er_q;
          if (dv_q) state <= rxd_q == 8'h55 ? PREAMBLE : SKIP;
        end

        PREAMBLE: begin
          error_seen <= error_seen | er_q;
          crc        <= '1;
          length     <= '0;
          if (!dv_q) begin
            state <= IDLE;
          end else if (rxd_q == 8'hD5) begin
            state         <= DATA;
            first_pending <= 1'b1;
          end else if (rxd_q != 8'h55) begin
            state <= SKIP;
          end
        end

        // pass the frame on and judge it when RX_DV falls
        DATA: begin
          if (dv_q) begin
            crc           <= crc32_byte(crc, rxd_q);
            length        <= length + 11'(length != '1);
            error_seen    <= error_seen | er_q;
            first_pending <= 1'b0;
            byte_valid    <= 1'b1;
            byte_first    <= first_pending;
            byte_data     <= rxd_q;
          end else begin
            state      <= IDLE;
            frame_end  <= 1'b1;
            frame_good <= crc == CRC_RESIDUE && !error_seen
                          && length >= LENGTH_MIN && length <= LENGTH_MAX;
          end
        end

        default: state <= SKIP;
      endcase
    end
  end

endmodule
