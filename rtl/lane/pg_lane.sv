// Gate lane

module pg_lane
  import pg_pkg::*;
  import pg_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              tok_valid,
  input  lane_token_t       tok,
  output logic [8:0]        tok_free,

  input  logic              sched_valid,
  input  sched_entry_t      sched,
  input  logic              sched_flush,
  input  logic [31:0]       watermark,
  input  logic [10:0]       bin_count,

  output logic              hist_req_valid,
  input  logic              hist_req_ready,
  output hist_req_t         hist_req,
  input  logic              hist_rdata_valid,
  input  logic [143:0]      hist_rdata,
  input  logic              hist_port_ready,

  output logic              point_valid,
  input  logic              point_ready,
  output point_t            point,
  output logic              point_record,

  output logic              halo_tx_valid,
  output logic [23:0]       halo_tx_rotation,
  output logic [10:0]       halo_tx_bin,
  output logic [143:0]      halo_tx_pixel,
  input  logic              halo_rx_valid,
  input  logic [23:0]       halo_rx_rotation,
  input  logic [10:0]       halo_rx_bin,
  input  logic [143:0]      halo_rx_pixel,

  output logic [7:0]        progress_tx_epoch,
  output logic [23:0]       progress_tx_rotation,
  output logic [10:0]       progress_tx_bin,
  output logic [4:0]        progress_tx_channel,
  output logic              progress_tx_valid,
  input  logic [7:0]        progress_rx_epoch,
  input  logic [23:0]       progress_rx_rotation,
  input  logic [10:0]       progress_rx_bin,
  input  logic [4:0]        progress_rx_channel,
  input  logic              progress_rx_valid,

  input  logic [3:0]        counter_address,
  output logic [31:0]       counter_data,

  output logic              trace_valid,
  output logic [55:0]       trace_verdict
);

  // pack the token into the input queue
  queued_token_t queued;
  logic          queue_full;
  logic [9:0]    queue_free;
  logic          queue_valid;
  queued_token_t queue_head;
  logic          queue_pop;

  always_comb begin
    queued.kind  = tok.kind;
    queued.stamp = tok.kind == TOK_ROTATION ? {tok.rejoin, tok.word[91], 30'b0} : tok.stamp;
    queued.body  = tok.word[90:17];
  end

  pg_lane_queue #(.WIDTH($bits(queued_token_t)), .DEPTH_LOG2(9)) input_queue (
    .core_clk,
    .core_rst_n,
    .push(tok_valid),
    .push_data(queued),
    .full(queue_full),
    .free_next(queue_free),
    .head_valid(queue_valid),
    .head_data(queue_head),
    .pop(queue_pop)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) tok_free <= '0;
    else tok_free <= queue_free[9] ? 9'd511 : queue_free[8:0];
  end

  // connect the front stage and schedule store
  logic              scan_start;
  logic [23:0]       scan_low;
  logic [23:0]       scan_high;
  logic [4:0]        scan_channel;
  logic [10:0]       scan_bin;
  logic              scan_done;
  logic              scan_overflow;
  logic              scan_overrun;
  logic [5:0]        scan_neighbors;
  logic [5:0]        scan_others;
  logic [3:0]        scan_row;
  logic [1:0][23:0]  scan_row_codes;
  logic [1:0][6:0]   scan_row_sources;
  logic              stage_push;
  stage_entry_t      stage_in;
  logic              stage_full;
  logic              slot_free;
  logic              history_drained;
  logic              allocate;
  logic [17:0]       allocate_pixel;
  logic              count_overrun;

  pg_lane_schedule #(.LANE(LANE)) schedule (
    .core_clk,
    .core_rst_n,
    .sched_valid,
    .sched,
    .sched_flush,
    .start(scan_start),
    .low(scan_low),
    .high(scan_high),
    .channel(scan_channel),
    .bin(scan_bin),
    .done(scan_done),
    .overflow(scan_overflow),
    .overrun(scan_overrun),
    .neighbors(scan_neighbors),
    .others(scan_others),
    .row(scan_row),
    .row_codes(scan_row_codes),
    .row_sources(scan_row_sources)
  );

  pg_lane_front #(.LANE(LANE)) front (
    .core_clk,
    .core_rst_n,
    .head_valid(queue_valid),
    .head(queue_head),
    .pop(queue_pop),
    .watermark,
    .bin_count,
    .scan_start,
    .scan_low,
    .scan_high,
    .scan_channel,
    .scan_bin,
    .scan_done,
    .scan_overflow,
    .scan_overrun,
    .scan_neighbors,
    .scan_others,
    .scan_row,
    .scan_row_codes,
    .scan_row_sources,
    .stage_push,
    .stage_entry(stage_in),
    .stage_full,
    .slot_free,
    .history_drained,
    .allocate,
    .allocate_pixel,
    .count_overrun
  );

  // buffer between the stages
  logic         stage_valid;
  stage_entry_t stage_out;
  logic         stage_pop;

  pg_lane_fifo #(.WIDTH($bits(stage_entry_t)), .DEPTH_LOG2(5)) stage_queue (
    .core_clk,
    .core_rst_n,
    .push(stage_push),
    .push_data(stage_in),
    .full(stage_full),
    .head_valid(stage_valid),
    .head_data(stage_out),
    .pop(stage_pop)
  );

  // connect the history port and back stage
  logic         head_resolved;
  logic         head_dropped;
  pixel_t       head_data;
  logic [17:0]  head_pixel;
  logic         take;
  logic         write_valid;
  logic [17:0]  write_pixel;
  pixel_t       write_data;
  logic         write_ready;
  logic [13:0]  count;

  logic         open_valid;
  logic [23:0]  open_rotation;
  logic         open_first;
  logic         open_enable;
  logic         close_valid;
  logic         close_lost;
  logic         close_incomplete;
  logic [3:0]   verdict_heads;
  logic [23:0]  gap_rotation;
  logic [95:0]  record;
  logic         record_send;

  // Register the drained state for the front stage. It can only lag, since
  // the front stage allocates nothing while it waits on it.
  logic         history_idle;
  logic         visit_open;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) history_drained <= 1'b0;
    else history_drained <= history_idle && !visit_open;
  end

  pg_lane_history history (
    .core_clk,
    .core_rst_n,
    .allocate,
    .allocate_pixel,
    .slot_free,
    .idle(history_idle),
    .head_resolved,
    .head_dropped,
    .head_data,
    .head_pixel,
    .take,
    .write_valid,
    .write_pixel,
    .write_data,
    .write_ready,
    .hist_req_valid,
    .hist_req_ready,
    .hist_req,
    .hist_rdata_valid,
    .hist_rdata,
    .hist_port_ready
  );

  // Register the other lane's links as they arrive. The two lanes of a head
  // are placed apart, and the links fed the back stage's halo and line buffer
  // decisions straight from the far lane's flops. Both links move together,
  // so the lane sees the other lane a cycle late, which is safe because the
  // other lane's position and epoch only move forward.
  logic         halo_in_valid;
  logic [23:0]  halo_in_rotation;
  logic [10:0]  halo_in_bin;
  logic [143:0] halo_in_pixel;
  logic [7:0]   progress_in_epoch;
  logic [23:0]  progress_in_rotation;
  logic [10:0]  progress_in_bin;
  logic [4:0]   progress_in_channel;
  logic         progress_in_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      halo_in_valid        <= 1'b0;
      halo_in_rotation     <= '0;
      halo_in_bin          <= '0;
      halo_in_pixel        <= '0;
      progress_in_epoch    <= '0;
      progress_in_rotation <= '0;
      progress_in_bin      <= '0;
      progress_in_channel  <= '0;
      progress_in_valid    <= 1'b0;
    end else begin
      halo_in_valid        <= halo_rx_valid;
      halo_in_rotation     <= halo_rx_rotation;
      halo_in_bin          <= halo_rx_bin;
      halo_in_pixel        <= halo_rx_pixel;
      progress_in_epoch    <= progress_rx_epoch;
      progress_in_rotation <= progress_rx_rotation;
      progress_in_bin      <= progress_rx_bin;
      progress_in_channel  <= progress_rx_channel;
      progress_in_valid    <= progress_rx_valid;
    end
  end

  pg_lane_back #(.LANE(LANE)) back (
    .core_clk,
    .core_rst_n,
    .stage_valid,
    .stage_entry(stage_out),
    .stage_pop,
    .head_resolved,
    .head_dropped,
    .head_data,
    .head_pixel,
    .take,
    .visit_open,
    .write_valid,
    .write_pixel,
    .write_data,
    .write_ready,
    .bin_count,
    .point_valid,
    .point_ready,
    .point,
    .point_record,
    .open_valid,
    .open_rotation,
    .open_first,
    .open_enable,
    .close_valid,
    .close_lost,
    .close_incomplete,
    .verdict_heads,
    .gap_rotation,
    .record,
    .record_send,
    .halo_tx_valid,
    .halo_tx_rotation,
    .halo_tx_bin,
    .halo_tx_pixel,
    .halo_rx_valid(halo_in_valid),
    .halo_rx_rotation(halo_in_rotation),
    .halo_rx_bin(halo_in_bin),
    .halo_rx_pixel(halo_in_pixel),
    .progress_tx_epoch,
    .progress_tx_rotation,
    .progress_tx_bin,
    .progress_tx_channel,
    .progress_tx_valid,
    .progress_rx_epoch(progress_in_epoch),
    .progress_rx_rotation(progress_in_rotation),
    .progress_rx_bin(progress_in_bin),
    .progress_rx_channel(progress_in_channel),
    .progress_rx_valid(progress_in_valid),
    .count,
    .trace_valid,
    .trace_verdict
  );

  // count each rotation's explaining heads
  logic [2:0] verdict_cause;

  always_comb begin
    verdict_cause = CAUSE_PASS;
    if (count[3]) verdict_cause = CAUSE_MISMATCH;
    if (count[4]) verdict_cause = CAUSE_NEIGHBOR;
    if (count[5]) verdict_cause = CAUSE_OTHER;
    if (count[6]) verdict_cause = CAUSE_OVERFLOW;
  end

  pg_lane_interferers interferers (
    .core_clk,
    .core_rst_n,
    .open_valid,
    .open_rotation,
    .open_first,
    .open_enable,
    .close_valid,
    .close_lost,
    .close_incomplete,
    .verdict_valid(count[1]),
    .verdict_cause,
    .verdict_heads,
    .gap_valid(count[11] || count[13]),
    .gap_rotation,
    .record,
    .record_send,
    .rotation_open()
  );

  // count events in register order
  logic [13:0] events;

  always_comb begin
    events     = count;
    events[10] = tok_valid && queue_full && tok.kind == TOK_SHOT;
    events[12] = count_overrun;
  end

  pg_counter_bank #(.COUNT(LANE_COUNTERS), .WIDTH(32)) counter_bank (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .events,
    .read_address(counter_address),
    .read_data(counter_data)
  );

endmodule
