// Register block

module pg_regs
  import pg_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // register bus
  input  logic                               reg_valid,
  input  logic                               reg_write,
  input  logic [15:0]                        reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic                               reg_ready,
  output logic                               reg_rvalid,
  output logic [31:0]                        reg_rdata,

  // settings
  output logic [10:0]                        bin_count,
  output logic [4:0]                         loss_limit,
  output logic [31:0]                        flush_us,
  output logic [47:0]                        mac_local,
  output logic [47:0]                        mac_host,
  output logic [31:0]                        ip_local,
  output logic [31:0]                        ip_host,
  output logic [15:0]                        point_source_port,
  output logic [15:0]                        point_destination_port,
  output logic [15:0]                        command_port,

  // commit and seeds
  output head_params_t [HEADS-1:0]           pending_params,
  output logic [HEADS-1:0]                   commit,
  input  logic [HEADS-1:0]                   commit_armed,
  input  logic [HEADS-1:0]                   commit_lost,
  input  logic [HEADS-1:0][31:0]             applied_rotation,
  output logic                               seed_valid,
  output logic                               seed_write,
  output logic [6:0]                         seed_addr,
  output logic [31:0]                        seed_wdata,
  input  logic                               seed_ready,
  input  logic                               seed_rvalid,
  input  logic [31:0]                        seed_rdata,

  // status and counters
  input  logic [HEADS-1:0]                   head_lost,
  input  logic                               hist_clear_done,
  output logic [HEADS-1:0][1:0]             head_counter_request,
  output logic [2:0]                         head_counter_select,
  input  logic [HEADS-1:0][1:0]             head_counter_answer,
  input  logic [HEADS-1:0][31:0]            head_counter_value,
  input  logic [HEADS-1:0][31:0]             loss_count,
  output logic [3:0]                         lane_counter_address,
  input  logic [LANES-1:0][31:0]             lane_counter_data,
  input  logic [LANES-1:0][31:0]             queue_full_drops,
  input  logic [2:0][31:0]                   packer_counters,
  input  logic [6:0][31:0]                   rx_counters_gray,
  input  logic [2:0][31:0]                   decoder_counters,

  // MDIO master
  output logic                               mdio_start,
  output logic                               mdio_read,
  output logic [4:0]                         mdio_phy_address,
  output logic [4:0]                         mdio_register_address,
  output logic [15:0]                        mdio_write_data,
  input  logic                               mdio_busy,
  input  logic [15:0]                        mdio_read_data,

  // domain resets
  output logic [7:0]                         domain_reset_req,

  // trace capture
  output logic                               trace_reg_valid,
  output logic                               trace_reg_write,
  output logic [15:0]                        trace_reg_addr,
  output logic [31:0]                        trace_reg_wdata,
  input  logic                               trace_reg_ready,
  input  logic                               trace_reg_rvalid,
  input  logic [31:0]                        trace_reg_rdata
);

  localparam logic [31:0] ID = 32'h5047_0001;

  // lane counter slot filled by the distributor
  localparam int QUEUE_FULL_SLOT = 10;

  typedef enum logic [3:0] {
    IDLE,
    COUNTER,
    HEAD_READY,
    HEAD_WAIT,
    READ,
    SEED,
    SEED_DATA,
    TRACE,
    TRACE_DATA
  } state_e;

  state_e      state;
  logic        accept;
  logic        trace_access;
  logic [31:0] read_word;
  logic        read_gray;
  logic        read_lane;
  logic        read_head;

  // keep the bus not ready in reset and in the cycle after it
  logic bus_alive;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) bus_alive <= 1'b0;
    else bus_alive <= 1'b1;
  end

  assign reg_ready = bus_alive && state == IDLE && !reg_rvalid;
  assign accept    = reg_valid && reg_ready;

  // trace registers and read window
  assign trace_access = reg_addr[15:8] == 8'h07 || reg_addr[15:14] == 2'b01;

  // select the read word
  always_comb begin
    logic [1:0] head;
    logic [2:0] lane;
    head      = reg_addr[5:4];
    lane      = reg_addr[6:4];
    read_word = '0;
    read_gray = 1'b0;
    read_lane = 1'b0;
    read_head = 1'b0;
    unique casez (reg_addr)
      16'h0000: read_word = ID;
      16'h0001: read_word = 32'(bin_count);
      16'h0002: read_word = 32'({hist_clear_done, head_lost, ~head_lost});
      16'h0003: read_word = 32'(loss_limit);
      16'h0004: read_word = flush_us;
      16'h0010: read_word = 32'(mac_local[47:32]);
      16'h0011: read_word = mac_local[31:0];
      16'h0012: read_word = 32'(mac_host[47:32]);
      16'h0013: read_word = mac_host[31:0];
      16'h0014: read_word = ip_local;
      16'h0015: read_word = ip_host;
      16'h0016: read_word = {point_source_port, point_destination_port};
      16'h0017: read_word = 32'(command_port);
      16'h0019: read_word = {15'd0, mdio_busy, mdio_read_data};
      16'b0000_0001_00??_0000: read_word = 32'(pending_params[head].w_before);
      16'b0000_0001_00??_0001: read_word = 32'(pending_params[head].w_after);
      16'b0000_0001_00??_0010: read_word = 32'(pending_params[head].code_tol);
      16'b0000_0001_00??_0011: read_word = 32'(pending_params[head].range_tol);
      16'b0000_0001_00??_0100: read_word = 32'(pending_params[head].threshold);
      16'b0000_0001_00??_1001: read_word = 32'({commit_lost[head], commit_armed[head]});
      16'b0000_0001_00??_1010: read_word = applied_rotation[head];
      16'b0000_0100_000?_????: begin
        if (reg_addr[2:0] == 3'd5) read_word = loss_count[reg_addr[4:3]];
        else if (reg_addr[2:0] != 3'd7) read_head = 1'b1;
      end
      16'b0000_0101_0???_????: begin
        if (reg_addr[3:0] == 4'(QUEUE_FULL_SLOT)) read_word = queue_full_drops[lane];
        else if (reg_addr[3:0] < 4'(LANE_COUNTERS)) read_lane = 1'b1;
      end
      16'h0600, 16'h0601, 16'h0602: read_word = packer_counters[reg_addr[1:0]];
      16'b0000_0110_0001_0???: begin
        if (reg_addr[2:0] == 3'd7) begin
          read_word = decoder_counters[0];
        end else begin
          read_word = rx_counters_gray[reg_addr[2:0]];
          read_gray = 1'b1;
        end
      end
      16'h0618: read_word = decoder_counters[1];
      16'h0619: read_word = decoder_counters[2];
      default: ;
    endcase
  end

  // write a setting, ignoring values outside its range
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    logic [1:0] head;
    if (!core_rst_n) begin
      bin_count              <= 11'd1800;
      loss_limit             <= 5'd1;
      flush_us               <= 32'd250;
      mac_local              <= 48'h0200_0000_0001;
      mac_host               <= 48'h0200_0000_0002;
      ip_local               <= 32'hC0A8_0A02;
      ip_host                <= 32'hC0A8_0A01;
      point_source_port      <= 16'h1F90;
      point_destination_port <= 16'h1F91;
      command_port           <= 16'h1F92;
      pending_params         <= {HEADS{HEAD_PARAMS_RESET}};
      commit                 <= '0;
    end else begin
      head   = reg_addr[5:4];
      commit <= '0;
      if (accept && reg_write) begin
        unique casez (reg_addr)
          16'h0001: begin
            // only while every head is lost, so no receiver sees it change
            if (head_lost == '1 && reg_wdata >= 32'd1 && reg_wdata <= 32'd1800)
              bin_count <= reg_wdata[10:0];
          end
          16'h0003: if (reg_wdata <= 32'd31) loss_limit <= reg_wdata[4:0];
          16'h0004: flush_us <= reg_wdata;
          16'h0010: mac_local[47:32] <= reg_wdata[15:0];
          16'h0011: mac_local[31:0] <= reg_wdata;
          16'h0012: mac_host[47:32] <= reg_wdata[15:0];
          16'h0013: mac_host[31:0] <= reg_wdata;
          16'h0014: ip_local <= reg_wdata;
          16'h0015: ip_host <= reg_wdata;
          16'h0016: {point_source_port, point_destination_port} <= reg_wdata;
          16'h0017: command_port <= reg_wdata[15:0];
          16'b0000_0001_00??_0000: if (reg_wdata <= 32'd511) pending_params[head].w_before <= reg_wdata[8:0];
          16'b0000_0001_00??_0001: if (reg_wdata <= 32'd511) pending_params[head].w_after <= reg_wdata[8:0];
          16'b0000_0001_00??_0010: if (reg_wdata <= 32'd255) pending_params[head].code_tol <= reg_wdata[7:0];
          16'b0000_0001_00??_0011: if (reg_wdata <= 32'd255) pending_params[head].range_tol <= reg_wdata[7:0];
          16'b0000_0001_00??_0100: if (reg_wdata <= 32'd16) pending_params[head].threshold <= reg_wdata[4:0];
          16'b0000_0001_00??_1000: if (reg_wdata == 32'd1) commit[head] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // start an MDIO frame
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mdio_start            <= 1'b0;
      mdio_read             <= 1'b0;
      mdio_phy_address      <= '0;
      mdio_register_address <= '0;
      mdio_write_data       <= '0;
    end else begin
      mdio_start <= accept && reg_write && reg_addr == 16'h0018;
      if (accept && reg_write && reg_addr == 16'h0018) begin
        mdio_read             <= reg_wdata[31];
        mdio_phy_address      <= reg_wdata[25:21];
        mdio_register_address <= reg_wdata[20:16];
        mdio_write_data       <= reg_wdata[15:0];
      end
    end
  end

  // raise a domain reset with the answer to its write, so the answer leaves first
  logic [7:0] reset_held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_held       <= '0;
      domain_reset_req <= '0;
    end else begin
      domain_reset_req <= '0;
      if (accept && reg_write && reg_addr == 16'h0005) reset_held <= reg_wdata[7:0];
      if (state == READ) begin
        domain_reset_req <= reset_held;
        reset_held       <= '0;
      end
    end
  end

  // Ask a head receiver for a counter, giving up after HEAD_WAIT_LIMIT cycles
  // when its clock has stopped. The select changes a cycle before the tag,
  // so the head sees it settled when the tag arrives.
  localparam int HEAD_WAIT_LIMIT = 31;

  function automatic logic [1:0] next_tag(input logic [1:0] tag);
    return {tag[0], ~tag[1]};
  endfunction

  // answer the request, through the seed port for a seed
  logic [31:0] read_held;
  logic        read_held_gray;
  logic        read_held_lane;
  logic [2:0]  lane_held;
  logic [1:0]  head_held;
  logic [4:0]  head_wait;
  logic        head_answered;
  logic        head_given_up;

  // The answers come through a synchronizer that the core reset clears, so
  // they are taken only from the third cycle after the reset.
  logic [1:0] answers_settled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) answers_settled <= '0;
    else answers_settled <= {answers_settled[0], 1'b1};
  end

  assign head_answered = answers_settled[1] &&
                         head_counter_answer[head_held] == head_counter_request[head_held];
  assign head_given_up = head_wait == 5'(HEAD_WAIT_LIMIT);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state                <= IDLE;
      reg_rvalid           <= 1'b0;
      reg_rdata            <= '0;
      read_held            <= '0;
      read_held_gray       <= 1'b0;
      read_held_lane       <= 1'b0;
      lane_held            <= '0;
      lane_counter_address <= '0;
      head_held            <= '0;
      head_wait            <= '0;
      head_counter_request <= '0;
      head_counter_select  <= '0;
      seed_valid           <= 1'b0;
      seed_write           <= 1'b0;
      seed_addr            <= '0;
      seed_wdata           <= '0;
      trace_reg_valid      <= 1'b0;
      trace_reg_write      <= 1'b0;
      trace_reg_addr       <= '0;
      trace_reg_wdata      <= '0;
    end else begin
      reg_rvalid <= 1'b0;
      unique case (state)
        IDLE: begin
          if (accept && reg_addr[15:7] == 9'b0000_0010_0) begin
            state      <= SEED;
            seed_valid <= 1'b1;
            seed_write <= reg_write;
            seed_addr  <= reg_addr[6:0];
            seed_wdata <= reg_wdata;
          end else if (accept && trace_access) begin
            state           <= TRACE;
            trace_reg_valid <= 1'b1;
            trace_reg_write <= reg_write;
            trace_reg_addr  <= reg_addr;
            trace_reg_wdata <= reg_wdata;
          end else if (accept && !reg_write && read_head) begin
            state               <= HEAD_READY;
            read_held_gray      <= 1'b0;
            read_held_lane      <= 1'b0;
            head_held           <= reg_addr[4:3];
            head_wait           <= '0;
            head_counter_select <= (reg_addr[2:0] == 3'd6) ? 3'd5 : reg_addr[2:0];
          end else if (accept) begin
            state                <= !reg_write && read_lane ? COUNTER : READ;
            read_held            <= reg_write ? '0 : read_word;
            read_held_gray       <= !reg_write && read_gray;
            read_held_lane       <= !reg_write && read_lane;
            lane_held            <= reg_addr[6:4];
            lane_counter_address <= reg_addr[3:0];
          end
        end
        COUNTER: begin
          // wait while every lane's counter bank reads the address
          state <= READ;
        end
        HEAD_READY: begin
          // wait for the answer to an earlier request, then ask
          head_wait <= head_wait + 1'b1;
          if (head_given_up) begin
            state     <= READ;
            read_held <= head_counter_value[head_held];
          end else if (head_answered) begin
            state                           <= HEAD_WAIT;
            head_counter_request[head_held] <= next_tag(head_counter_request[head_held]);
          end
        end
        HEAD_WAIT: begin
          head_wait <= head_wait + 1'b1;
          if (head_answered || head_given_up) begin
            state     <= READ;
            read_held <= head_counter_value[head_held];
          end
        end
        READ: begin
          // convert a Gray counter after the select to keep one XOR chain
          state      <= IDLE;
          reg_rvalid <= 1'b1;
          if (read_held_lane) begin
            reg_rdata <= lane_counter_data[lane_held];
          end else if (read_held_gray) begin
            for (int i = 31; i >= 0; i--) reg_rdata[i] <= ^(read_held >> i);
          end else begin
            reg_rdata <= read_held;
          end
        end
        SEED: begin
          if (seed_ready) begin
            seed_valid <= 1'b0;
            if (seed_write) begin
              state      <= IDLE;
              reg_rvalid <= 1'b1;
              reg_rdata  <= '0;
            end else begin
              state <= SEED_DATA;
            end
          end
        end
        SEED_DATA: begin
          if (seed_rvalid) begin
            state      <= IDLE;
            reg_rvalid <= 1'b1;
            reg_rdata  <= seed_rdata;
          end
        end
        TRACE: begin
          if (trace_reg_ready) begin
            trace_reg_valid <= 1'b0;
            state           <= TRACE_DATA;
          end
        end
        TRACE_DATA: begin
          if (trace_reg_rvalid) begin
            state      <= IDLE;
            reg_rvalid <= 1'b1;
            reg_rdata  <= trace_reg_rdata;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
