// NoBL SRAM controller

module pg_sram_controller
  import pg_pkg::*;
#(
  parameter int CLEAR_WORDS  = SRAM_WORDS,
  parameter int READ_LATENCY = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lane_rst_n,

  input  logic                      load,
  input  logic [2:0]                load_lane,
  input  hist_req_t                 load_request,
  output logic                      load_ready,
  output logic                      turnaround,
  output logic                      clear_done,

  output logic [LANES-1:0]          rdata_valid,
  output logic [3:0]                rdata_any,
  output logic [35:0]               rdata,

  output logic [19:0]               sram_a,
  output logic [35:0]               sram_dq_o,
  output logic                      sram_dq_oe,
  input  logic [35:0]               sram_dq_i,
  output logic                      sram_ce_n,
  output logic                      sram_we_n
);

  localparam int CLEAR_DRAIN = 4;
  localparam int CLEAR_LAST  = CLEAR_WORDS + CLEAR_DRAIN - 1;

  // Count the history clear. The write flag is a register, cleared with the
  // last clear write, so no count compare sits in front of the enables of
  // the address and data registers beside the pins.
  logic [20:0] clear_count;
  logic        clear_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done  <= 1'b0;
      clear_write <= 1'b1;
    end else if (!clear_done) begin
      clear_count <= clear_count + 21'd1;
      clear_done  <= clear_count == 21'(CLEAR_LAST);
      if (clear_count == 21'(CLEAR_WORDS - 1)) clear_write <= 1'b0;
    end
  end

  // current pixel request
  logic        busy;
  logic        issue;
  logic [1:0]  word;
  logic        command_write;
  logic        command_return;
  logic [2:0]  command_lane;

  assign issue = busy && !turnaround;

  // Register the load slot, which opens in the last word of a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)        load_ready <= 1'b0;
    else if (load)     load_ready <= 1'b0;
    else if (busy)     load_ready <= word == 2'd2 || word == 2'd3;
    else               load_ready <= clear_done || clear_count == 21'(CLEAR_LAST);
  end

  // Leave the bus idle for one cycle where a read follows a write or a write
  // a read in the next cycle. The drivers of the FPGA and of the SRAM would
  // otherwise overlap by up to 1.9 ns at the pins (see the turnaround budget).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      turnaround    <= 1'b0;
      word          <= '0;
      command_write <= 1'b0;
    end else if (load) begin
      busy          <= 1'b1;
      turnaround    <= busy && load_request.write != command_write;
      word          <= '0;
      command_write <= load_request.write;
    end else if (turnaround) begin
      turnaround <= 1'b0;
    end else if (busy) begin
      busy <= word != 2'd3;
      word <= word + 2'd1;
    end
  end

  // Keep the data registers off the resets, so the reset nets reach only
  // control flops. Busy, the strobes and the tags qualify every data bit.
  always_ff @(posedge clk) begin
    if (load) command_lane <= load_lane;
  end

  // Take the pixel and the data words of words 0 to 2 straight from the
  // staged request, which the arbiter restages three cycles after a load at
  // the earliest, and those of word 3 from a copy taken every cycle. No load
  // strobe then reaches the registers beside the pins.
  logic [17:0] pixel_last;
  logic [35:0] data_last;

  always_ff @(posedge clk) begin
    pixel_last <= load_request.pixel;
    data_last  <= load_request.data[143:108];
  end

  // Keep the return flag under the lane reset, so a read granted before a
  // core reset finishes on the bus but never returns data to the lane.
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n)  command_return <= 1'b0;
    else if (load)    command_return <= !load_request.write;
  end

  // issue one word a cycle
  logic        data_enable;
  logic [35:0] data_word;
  logic        data_enable_late;
  logic [35:0] data_word_late;

  always_ff @(posedge clk) begin
    if (clear_write) begin
      sram_a    <= clear_count[19:0];
      data_word <= '0;
    end else if (issue) begin
      sram_a <= {word == 2'd3 ? pixel_last : load_request.pixel, word};
      case (word)
        2'd0:    data_word <= load_request.data[35:0];
        2'd1:    data_word <= load_request.data[71:36];
        2'd2:    data_word <= load_request.data[107:72];
        default: data_word <= data_last;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_ce_n   <= 1'b1;
      sram_we_n   <= 1'b1;
      data_enable <= 1'b0;
    end else if (clear_write) begin
      sram_ce_n   <= 1'b0;
      sram_we_n   <= 1'b0;
      data_enable <= 1'b1;
    end else if (issue) begin
      sram_ce_n   <= 1'b0;
      sram_we_n   <= !command_write;
      data_enable <= command_write;
    end else begin
      sram_ce_n   <= 1'b1;
      sram_we_n   <= 1'b1;
      data_enable <= 1'b0;
    end
  end

  // Delay write data by two cycles for the late-write bus of the SRAM. The
  // enable delay is reset with the strobes, so a reset that asserts at the
  // edge of a write command cannot leave it enabled for a command that never
  // left. A write whose command reached the SRAM before the reset then takes
  // its data from the released bus, and the clear after the reset rewrites
  // that word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_enable_late <= 1'b0;
      sram_dq_oe       <= 1'b0;
    end else begin
      data_enable_late <= data_enable;
      sram_dq_oe       <= data_enable_late;
    end
  end

  always_ff @(posedge clk) begin
    data_word_late <= data_word;
    sram_dq_o      <= data_word_late;
  end

  // Follow each read word until its data is at sram_dq_i, which is
  // READ_LATENCY cycles after sram_a by the I/O timing budget.
  logic [READ_LATENCY:0]      tag_valid;
  logic [READ_LATENCY:0][2:0] tag_lane;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) tag_valid <= '0;
    else             tag_valid <= {tag_valid[READ_LATENCY-1:0], issue && command_return};
  end

  always_ff @(posedge clk) begin
    tag_lane <= {tag_lane[READ_LATENCY-1:0], command_lane};
  end

  // pass each read word to its lane
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      rdata_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        rdata_valid[lane] <= tag_valid[READ_LATENCY] && tag_lane[READ_LATENCY] == 3'(lane);
      end
    end
  end

  // Give the read gather four registered copies of "any lane's word", one
  // for each of its word registers, since one OR of the lane bits drove the
  // enables of all 147 gather flops and spread them over 38 columns
  (* keep *)
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) rdata_any <= '0;
    else             rdata_any <= {4{tag_valid[READ_LATENCY]}};
  end

  always_ff @(posedge clk) begin
    rdata <= sram_dq_i;
  end

endmodule
