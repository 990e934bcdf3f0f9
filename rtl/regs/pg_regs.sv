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
  output logic [2:0]                         counter_select,
  input  logic [HEADS-1:0][1:0]             head_counter_answer,
  input  logic [HEADS-1:0][31:0]            head_counter_value,
  input  logic [HEADS-1:0][2:0]             head_counter_served,
  input  logic [HEADS-1:0][31:0]             loss_count,
  output logic [3:0]                         lane_counter_address,
  input  logic [LANES-1:0][31:0]             lane_counter_data,
  input  logic [LANES-1:0][31:0]             queue_full_drops,
  input  logic [3:0][31:0]                   packer_counters,
  output logic [1:0]                         rx_counter_request,
  input  logic [1:0]                         rx_counter_answer,
  input  logic [31:0]                        rx_counter_value,
  input  logic [2:0]                         rx_counter_served,
  input  logic [3:0][31:0]                   decoder_counters,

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
    ASK_READY,
    ASK_WAIT,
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
  logic        read_lane;
  logic        read_asked;
  logic [2:0]  asked_source;
  logic [2:0]  asked_counter;
  logic        setting_address;
  logic        setting_in_range;
  logic        setting_taken;
  logic [5:0]  setting_index;
  logic [31:0] setting_value;
  logic [63:0] setting_written;
  logic [31:0] setting_read;
  logic        counter_given_up;
  logic        counter_empty;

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

  // Read the parameter reset values through a signal, since Icarus takes no
  // member select of a parameter
  head_params_t params_reset;

  assign params_reset = HEAD_PARAMS_RESET;

  // select the read word
  always_comb begin
    logic [1:0] head;
    logic [2:0] lane;
    head      = reg_addr[5:4];
    lane      = reg_addr[6:4];
    read_word     = '0;
    read_lane     = 1'b0;
    read_asked    = 1'b0;
    asked_source  = 3'(reg_addr[4:3]);
    asked_counter = (reg_addr[2:0] == 3'd6) ? 3'd5 : reg_addr[2:0];
    unique casez (reg_addr)
      16'h0000: read_word = ID;
      16'h0001: read_word = 32'd1800;
      16'h0002: read_word = 32'({hist_clear_done, head_lost, ~head_lost});
      16'h0003: read_word = 32'd1;
      16'h0004: read_word = 32'd250;
      16'h0007: read_word = 32'({counter_empty, counter_given_up});
      16'h0010: read_word = 32'h0000_0200;
      16'h0011: read_word = 32'h0000_0001;
      16'h0012: read_word = 32'h0000_0200;
      16'h0013: read_word = 32'h0000_0002;
      16'h0014: read_word = 32'hC0A8_0A02;
      16'h0015: read_word = 32'hC0A8_0A01;
      16'h0016: read_word = 32'h1F90_1F91;
      16'h0017: read_word = 32'h0000_1F92;
      16'h0019: read_word = {15'd0, mdio_busy, mdio_read_data};
      16'b0000_0001_00??_0000: read_word = 32'(params_reset.w_before);
      16'b0000_0001_00??_0001: read_word = 32'(params_reset.w_after);
      16'b0000_0001_00??_0010: read_word = 32'(params_reset.code_tol);
      16'b0000_0001_00??_0011: read_word = 32'(params_reset.range_tol);
      16'b0000_0001_00??_0100: read_word = 32'(params_reset.threshold);
      16'b0000_0001_00??_0101: read_word = 32'(params_reset.count_enable);
      16'b0000_0001_00??_1001: read_word = 32'({commit_lost[head], commit_armed[head]});
      16'b0000_0001_00??_1010: read_word = applied_rotation[head];
      16'b0000_0100_000?_????: begin
        if (reg_addr[2:0] == 3'd5) read_word = loss_count[reg_addr[4:3]];
        else if (reg_addr[2:0] != 3'd7) read_asked = 1'b1;
      end
      16'b0000_0101_0???_????: begin
        if (reg_addr[3:0] == 4'(QUEUE_FULL_SLOT)) read_word = queue_full_drops[lane];
        else if (reg_addr[3:0] < 4'(LANE_COUNTERS)) read_lane = 1'b1;
      end
      16'b0000_0110_0000_00??: read_word = packer_counters[reg_addr[1:0]];
      16'b0000_0110_0001_0???: begin
        if (reg_addr[2:0] == 3'd7) begin
          read_word = decoder_counters[0];
        end else begin
          read_asked    = 1'b1;
          asked_source  = 3'(HEADS);
          asked_counter = reg_addr[2:0];
        end
      end
      16'h0618: read_word = decoder_counters[1];
      16'h0619: read_word = decoder_counters[2];
      16'h061A: read_word = decoder_counters[3];
      default: ;
    endcase
    if (setting_address && setting_written[setting_index]) read_word = '0;
  end

  // Decide whether a write takes, ignoring values outside the range

  always_comb begin
    setting_address  = 1'b1;
    setting_in_range = 1'b1;
    unique casez (reg_addr)
      // only while every head is lost, so no receiver sees it change
      16'h0001: setting_in_range = head_lost == '1 && reg_wdata >= 32'd1 && reg_wdata <= 32'd1800;
      16'h0003: setting_in_range = reg_wdata <= 32'd31;
      16'h0004, 16'b0000_0000_0001_0???: ;
      16'b0000_0001_00??_000?: setting_in_range = reg_wdata <= 32'd511;
      16'b0000_0001_00??_001?: setting_in_range = reg_wdata <= 32'd255;
      16'b0000_0001_00??_0100: setting_in_range = reg_wdata <= 32'd16;
      16'b0000_0001_00??_0101: setting_in_range = reg_wdata <= 32'd1;
      default: setting_address = 1'b0;
    endcase
  end

  assign setting_taken = accept && reg_write && setting_address && setting_in_range;
  assign setting_index = reg_addr[8] ? {1'b1, reg_addr[5:4], reg_addr[2:0]} : {1'b0, reg_addr[4:0]};

  // keep the 16-bit fields as they read back
  assign setting_value = (!reg_addr[8] && reg_addr[4] && (reg_addr[2:0] == 3'd0 || reg_addr[2:0] == 3'd2 ||
                          reg_addr[2:0] == 3'd7)) ? 32'(reg_wdata[15:0]) : reg_wdata;

  // Read a written setting back from a copy in block RAM. Until its first
  // write after a reset a setting reads its reset value from the select.
  pg_ram_1r1w #(.WIDTH(32), .DEPTH(64), .BLOCK_RAM(1'b1)) setting_memory (
    .clk     (core_clk),
    .wr_en   (setting_taken),
    .wr_addr (setting_index),
    .wr_data (setting_value),
    .rd_en   (accept),
    .rd_addr (setting_index),
    .rd_data (setting_read)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) setting_written <= '0;
    else if (setting_taken) setting_written[setting_index] <= 1'b1;
  end

  // write a setting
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
      if (setting_taken) begin
        unique casez (reg_addr)
          16'h0001: bin_count <= reg_wdata[10:0];
          16'h0003: loss_limit <= reg_wdata[4:0];
          16'h0004: flush_us <= reg_wdata;
          16'h0010: mac_local[47:32] <= reg_wdata[15:0];
          16'h0011: mac_local[31:0] <= reg_wdata;
          16'h0012: mac_host[47:32] <= reg_wdata[15:0];
          16'h0013: mac_host[31:0] <= reg_wdata;
          16'h0014: ip_local <= reg_wdata;
          16'h0015: ip_host <= reg_wdata;
          16'h0016: {point_source_port, point_destination_port} <= reg_wdata;
          16'h0017: command_port <= reg_wdata[15:0];
          16'b0000_0001_00??_0000: pending_params[head].w_before <= reg_wdata[8:0];
          16'b0000_0001_00??_0001: pending_params[head].w_after <= reg_wdata[8:0];
          16'b0000_0001_00??_0010: pending_params[head].code_tol <= reg_wdata[7:0];
          16'b0000_0001_00??_0011: pending_params[head].range_tol <= reg_wdata[7:0];
          16'b0000_0001_00??_0100: pending_params[head].threshold <= reg_wdata[4:0];
          16'b0000_0001_00??_0101: pending_params[head].count_enable <= reg_wdata[0];
          default: ;
        endcase
      end
      if (accept && reg_write && reg_addr[15:6] == 10'b0000_0001_00 && reg_addr[3:0] == 4'd8 && reg_wdata == 32'd1)
        commit[head] <= 1'b1;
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

  // Ask a head receiver or the rx domain for a counter, giving up after
  // ASK_LIMIT cycles when its clock has stopped. The select changes a cycle
  // before the tag, so the far side sees it settled when the tag arrives.
  localparam int ASK_LIMIT = 31;
  localparam int SOURCES   = HEADS + 1;

  logic [SOURCES-1:0][1:0]  ask_request;
  logic [SOURCES-1:0][1:0]  ask_answer;
  logic [SOURCES-1:0][31:0] ask_value;
  logic [SOURCES-1:0][2:0]  ask_served;

  assign head_counter_request = ask_request[HEADS-1:0];
  assign rx_counter_request   = ask_request[HEADS];
  assign ask_answer           = {rx_counter_answer, head_counter_answer};

  // Take each receiver's value and counter number into a core register
  // before any logic uses them. A receiver sets both before its answer tag,
  // which reaches the core at least two edges later through its
  // synchronizer, so the registers hold them settled when the tag is seen.
  // Taken straight into the answer checks and the next request, the
  // receive path's counter number missed the crossing bound of 8 ns.
  always_ff @(posedge core_clk) begin
    ask_value  <= {rx_counter_value, head_counter_value};
    ask_served <= {rx_counter_served, head_counter_served};
  end

  function automatic logic [1:0] next_tag(input logic [1:0] tag);
    return {tag[0], ~tag[1]};
  endfunction

  // answer the request, through the seed port for a seed
  logic [31:0] read_held;
  logic        read_held_lane;
  logic        read_held_setting;
  logic [2:0]  lane_held;
  logic [2:0]  source_held;
  logic [4:0]  ask_wait;
  logic        ask_idle;
  logic        ask_answered;
  logic        ask_stale;
  logic        ask_given_up;
  logic        read_held_counter;
  logic [5:0]  counter_index;
  logic [31:0] counter_read;

  // The answers come through a synchronizer that the core reset clears, so
  // they are taken only from the third cycle after the reset.
  logic [1:0] answers_settled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) answers_settled <= '0;
    else answers_settled <= {answers_settled[0], 1'b1};
  end

  // An answer counts only with the select asked for. A request from before
  // a core reset can be answered under the tag that the first request after
  // it reuses, with another counter's value, and a receiver in reset gives
  // counter number 7. Such a stale answer is asked again under the next tag.
  assign ask_idle     = answers_settled[1] && ask_answer[source_held] == ask_request[source_held];
  assign ask_answered = ask_idle && ask_served[source_held] == counter_select;
  assign ask_stale    = ask_idle && !ask_answered;
  assign ask_given_up = ask_wait == 5'(ASK_LIMIT);

  // Keep every counter's last answer for a give-up, which never samples the
  // value bus because its tag has not crossed. A give-up read that meets the
  // answer's write is dropped for the answer, so a collision is never taken.
  // The memory has no reset, so a counter without an answer since the core
  // reset reads zero.
  assign counter_index = {source_held, counter_select};

  logic [SOURCES*8-1:0] answer_stored;
  logic                 give_up_stored;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer_stored  <= '0;
      give_up_stored <= 1'b0;
    end else begin
      if (state == ASK_WAIT && ask_answered) answer_stored[counter_index] <= 1'b1;
      if (ask_given_up) give_up_stored <= answer_stored[counter_index];
    end
  end

  pg_ram_1r1w #(.WIDTH(32), .DEPTH(64), .BLOCK_RAM(1'b1), .COLLISION_UNDEFINED(1'b1)) answer_memory (
    .clk     (core_clk),
    .wr_en   (state == ASK_WAIT && ask_answered),
    .wr_addr (counter_index),
    .wr_data (ask_value[source_held]),
    .rd_en   (ask_given_up),
    .rd_addr (counter_index),
    .rd_data (counter_read)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state                <= IDLE;
      reg_rvalid           <= 1'b0;
      reg_rdata            <= '0;
      read_held            <= '0;
      read_held_lane       <= 1'b0;
      read_held_setting    <= 1'b0;
      read_held_counter    <= 1'b0;
      counter_given_up     <= 1'b0;
      counter_empty        <= 1'b0;
      lane_held            <= '0;
      lane_counter_address <= '0;
      source_held          <= '0;
      ask_wait             <= '0;
      ask_request          <= '0;
      counter_select       <= '0;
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
          end else if (accept && !reg_write && read_asked) begin
            state             <= ASK_READY;
            read_held_lane    <= 1'b0;
            read_held_setting <= 1'b0;
            read_held_counter <= 1'b0;
            source_held    <= asked_source;
            ask_wait       <= '0;
            counter_select <= asked_counter;
          end else if (accept) begin
            state                <= !reg_write && read_lane ? COUNTER : READ;
            read_held            <= reg_write ? '0 : read_word;
            read_held_lane       <= !reg_write && read_lane;
            read_held_setting    <= !reg_write && setting_address && setting_written[setting_index];
            read_held_counter    <= 1'b0;
            lane_held            <= reg_addr[6:4];
            lane_counter_address <= reg_addr[3:0];
          end
        end
        COUNTER: begin
          // wait while every lane's counter bank reads the address
          state <= READ;
        end
        ASK_READY: begin
          // wait for the answer to an earlier request, then ask
          ask_wait <= ask_wait + 1'b1;
          if (ask_given_up) begin
            state             <= READ;
            read_held_counter <= 1'b1;
            counter_given_up  <= 1'b1;
            counter_empty     <= !answer_stored[counter_index];
          end else if (ask_idle) begin
            state                    <= ASK_WAIT;
            ask_request[source_held] <= next_tag(ask_request[source_held]);
          end
        end
        ASK_WAIT: begin
          ask_wait <= ask_wait + 1'b1;
          if (ask_answered) begin
            state            <= READ;
            read_held        <= ask_value[source_held];
            counter_given_up <= 1'b0;
            counter_empty    <= 1'b0;
          end else if (ask_given_up) begin
            state             <= READ;
            read_held_counter <= 1'b1;
            counter_given_up  <= 1'b1;
            counter_empty     <= !answer_stored[counter_index];
          end else if (ask_stale) begin
            ask_request[source_held] <= next_tag(ask_request[source_held]);
          end
        end
        READ: begin
          state      <= IDLE;
          reg_rvalid <= 1'b1;
          if (read_held_lane) reg_rdata <= lane_counter_data[lane_held];
          else if (read_held_setting) reg_rdata <= setting_read;
          else if (read_held_counter) reg_rdata <= give_up_stored ? counter_read : '0;
          else reg_rdata <= read_held;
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
