// Counter read answer

module pg_counter_answer #(
  parameter int LAST = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  counter_request,
  input  logic [2:0]  counter_select,
  input  logic [2:0]  fold_slot,
  input  logic [31:0] fold_sum,
  output logic [1:0]  counter_answer,
  output logic [31:0] counter_value,
  output logic [2:0]  counter_served
);

  // Counter number 7 is never asked for, so the core cannot take the reset
  // state as the answer to a request, even to counter 0 under tag 0.
  localparam logic [2:0] NONE = 3'd7;

  // synchronize the request
  logic [1:0] request_sync;
  logic [2:0] select_sync;
  logic       request_busy;
  logic [1:0] request_tag;
  logic [2:0] request_slot;
  logic       answer_now;

  pg_sync #(.WIDTH(2)) request_synchronizer (.clk, .rst_n, .d(counter_request), .q(request_sync));
  pg_sync #(.WIDTH(3)) select_synchronizer (.clk, .rst_n, .d(counter_select), .q(select_sync));

  // Take a new tag with its select, which the core changed a cycle earlier.
  // The served number changes only with the answer tag, so a request taken
  // while an older answer still stands never pairs that answer's tag and
  // value with the new number.
  assign answer_now = request_busy && fold_slot == request_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_busy   <= 1'b0;
      request_tag    <= '0;
      request_slot   <= NONE;
      counter_answer <= '0;
      counter_served <= NONE;
    end else if (answer_now) begin
      request_busy   <= 1'b0;
      counter_answer <= request_tag;
      counter_served <= request_slot;
    end else if (!request_busy && request_sync != counter_answer) begin
      request_busy   <= 1'b1;
      request_tag    <= request_sync;
      request_slot   <= (select_sync > 3'(LAST)) ? 3'(LAST) : select_sync;
    end
  end

  // Hold the value through a reset, so a reset that asserts while the core
  // samples it cannot tear it. The core never samples it before an answer.
  always_ff @(posedge clk) begin
    if (answer_now) counter_value <= fold_sum;
  end

endmodule
