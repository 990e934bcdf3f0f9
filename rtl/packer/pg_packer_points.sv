// Point datagram assembly

module pg_packer_points (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 fill_rst_n,
  input  logic                 microsecond,
  input  logic [15:0]          flush_us,
  input  logic [3:0]           head_stale,

  input  logic [7:0]           point_valid,
  output logic [7:0]           point_ready,
  input  pg_pkg::point_t [7:0] point,
  input  logic [7:0]           point_record,

  input  logic                 slot_free,
  input  logic [1:0]           slot,
  output logic                 commit,
  output logic [6:0]           commit_points,
  output logic                 commit_flushed,
  output logic                 commit_record,

  output logic                 wr_en,
  output logic [10:0]          wr_addr,
  output logic [31:0]          wr_data
);

  localparam logic [6:0] MAX_ITEMS       = 7'd122;
  localparam logic [8:0] DESCRIPTOR_WORD = 9'd0;
  localparam logic [8:0] SEQUENCE_WORD   = 9'd5;
  localparam logic [8:0] COUNT_WORD      = 9'd6;
  localparam logic [8:0] FIRST_POINT     = 9'd7;

  typedef enum logic [2:0] {
    WAIT,
    FILL,
    CLOSE_SEQUENCE,
    CLOSE_COUNT,
    CLOSE_FOLD,
    CLOSE_DESCRIPTOR,
    COMMIT
  } state_e;

  state_e      state;
  logic [2:0]  last_lane;
  logic [2:0]  lane;
  logic        lane_found;
  logic        can_accept;
  logic        accept;
  logic [95:0] hold;
  logic        hold_valid;
  logic [1:0]  hold_phase;
  logic [8:0]  word;
  logic [6:0]  items;
  logic        record_taken;
  logic [15:0] age;
  logic        flush_due;
  logic [25:0] sum;
  logic [31:0] sequence_next;
  logic [31:0] datagram_sequence;
  logic [10:0] length;
  logic [15:0] sum_folded;
  logic        payload_write;
  logic [7:0]  record_byte;

  // Take each lane's point into a register of its own while that register
  // is empty, so a lane's ready comes from a flop. Formed from the round
  // robin, the ready ran from every lane's valid through the packer and back
  // into the lane, across the device, on the core clock's longest path. The
  // registers keep their points through a tx reset, as the lanes did.
  logic [7:0]  waiting;
  logic [95:0] waiting_point [8];
  logic [7:0]  waiting_record;

  assign point_ready = (core_rst_n && fill_rst_n) ? ~waiting : '0;

  for (genvar index = 0; index < 8; index++) begin : lanes
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        waiting[index] <= 1'b0;
      end else if (point_valid[index] && point_ready[index]) begin
        waiting[index] <= 1'b1;
      end else if (accept && lane == 3'(index)) begin
        waiting[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (point_valid[index] && point_ready[index]) begin
        waiting_point[index]  <= point[index];
        waiting_record[index] <= point_record[index];
      end
    end
  end

  // pick the next lane round-robin
  always_comb begin
    lane       = last_lane;
    lane_found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      if (!lane_found && waiting[3'(last_lane + 3'(step))]) begin
        lane       = 3'(last_lane + 3'(step));
        lane_found = 1'b1;
      end
    end
  end

  assign can_accept = core_rst_n && (state == FILL) && (!hold_valid || hold_phase == 2'd2) &&
                      (items != MAX_ITEMS) && !flush_due && !record_taken;
  assign accept     = can_accept && lane_found;

  // number datagrams as they open
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) sequence_next <= '0;
    else if (accept && items == '0) sequence_next <= sequence_next + 1'b1;
  end

  // write the buffer
  assign length      = 11'd8 + {items, 3'b000} + {1'b0, items, 2'b00};
  assign sum_folded  = sum[15:0] + {15'd0, sum[16]};
  assign record_byte = record_taken ? {1'b1, 4'd0, last_lane} : 8'd0;

  always_comb begin
    wr_en         = 1'b0;
    wr_addr       = {slot, word};
    wr_data       = '0;
    payload_write = 1'b0;
    case (state)
      FILL: begin
        wr_en         = hold_valid;
        payload_write = hold_valid;
        case (hold_phase)
          2'd0:    wr_data = hold[95:64];
          2'd1:    wr_data = hold[63:32];
          default: wr_data = hold[31:0];
        endcase
      end
      CLOSE_SEQUENCE: begin
        wr_en         = 1'b1;
        wr_addr       = {slot, SEQUENCE_WORD};
        wr_data       = datagram_sequence;
        payload_write = 1'b1;
      end
      CLOSE_COUNT: begin
        wr_en         = 1'b1;
        wr_addr       = {slot, COUNT_WORD};
        wr_data       = {9'd0, commit_points, 4'd0, head_stale, record_byte};
        payload_write = 1'b1;
      end
      CLOSE_DESCRIPTOR: begin
        wr_en   = 1'b1;
        wr_addr = {slot, DESCRIPTOR_WORD};
        wr_data = {1'b0, record_taken, 3'd0, length, sum_folded};
      end
      default: ;
    endcase
  end

  // A record closes its datagram at once, so that close never counts as a
  // flush, and the point count leaves the record out.
  assign commit         = (state == COMMIT);
  assign commit_points  = items - 7'(record_taken);
  assign commit_flushed = (items != MAX_ITEMS) && !record_taken;
  assign commit_record  = record_taken;

  // fill the open datagram and close it
  always_ff @(posedge clk or negedge fill_rst_n) begin
    if (!fill_rst_n) begin
      state             <= WAIT;
      last_lane         <= '0;
      hold              <= '0;
      hold_valid        <= 1'b0;
      hold_phase        <= '0;
      word              <= FIRST_POINT;
      items             <= '0;
      record_taken      <= 1'b0;
      age               <= '0;
      flush_due         <= 1'b0;
      sum               <= '0;
      datagram_sequence <= '0;
    end else begin
      if (payload_write) sum <= sum + 26'(wr_data[31:16]) + 26'(wr_data[15:0]);

      case (state)
        WAIT: begin
          word         <= FIRST_POINT;
          items        <= '0;
          record_taken <= 1'b0;
          age          <= '0;
          flush_due    <= 1'b0;
          sum          <= '0;
          if (slot_free) state <= FILL;
        end

        FILL: begin
          if (hold_valid) begin
            word       <= word + 1'b1;
            hold_phase <= hold_phase + 1'b1;
            if (hold_phase == 2'd2) hold_valid <= 1'b0;
          end
          if (accept) begin
            hold         <= waiting_point[lane];
            hold_valid   <= 1'b1;
            hold_phase   <= '0;
            items        <= items + 1'b1;
            record_taken <= waiting_record[lane];
            last_lane    <= lane;
            if (items == '0) datagram_sequence <= sequence_next;
          end
          if (items != '0 && microsecond && age != '1) age <= age + 1'b1;
          flush_due <= (items != '0) && (age >= flush_us);
          if (!hold_valid && items != '0 && (items == MAX_ITEMS || flush_due || record_taken))
            state <= CLOSE_SEQUENCE;
        end

        CLOSE_SEQUENCE:   state <= CLOSE_COUNT;
        CLOSE_COUNT:      state <= CLOSE_FOLD;
        CLOSE_FOLD: begin
          sum   <= 26'(sum[15:0]) + 26'(sum[25:16]);
          state <= CLOSE_DESCRIPTOR;
        end
        CLOSE_DESCRIPTOR: state <= COMMIT;
        default:          state <= WAIT;
      endcase
    end
  end

endmodule
