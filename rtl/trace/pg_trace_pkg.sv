// Trace capture types

package pg_trace_pkg;

  localparam int ENTRIES      = 4096;
  localparam int ENTRY_BITS   = 96;
  localparam int PAYLOAD_BITS = 58;
  localparam int SLOTS        = 14;
  localparam int STAMP_LOW    = 5;

  // slot numbers, lanes first
  localparam int SLOT_TOKEN    = 8;
  localparam int SLOT_HEAD     = 9;
  localparam int SLOT_SRAM     = 10;
  localparam int SLOT_RESET    = 11;
  localparam int SLOT_DATAGRAM = 12;
  localparam int SLOT_MARK     = 13;

  // event types, also the class enable bits
  localparam logic [3:0] TYPE_ACCEPTED = 4'd1;
  localparam logic [3:0] TYPE_REJECTED = 4'd2;
  localparam logic [3:0] TYPE_TOKEN    = 4'd3;
  localparam logic [3:0] TYPE_HEAD     = 4'd4;
  localparam logic [3:0] TYPE_SRAM     = 4'd5;
  localparam logic [3:0] TYPE_CONTROL  = 4'd6;
  localparam logic [3:0] TYPE_DATAGRAM = 4'd7;
  localparam logic [3:0] TYPE_MARK     = 4'd8;

  // lane verdict, the payload below the head
  typedef struct packed {
    logic [4:0]  channel;
    logic [10:0] bin;
    logic [1:0]  index;
    logic [2:0]  cause;
    logic [4:0]  score;
    logic [1:0]  explain_head;
    logic [4:0]  explain_channel;
    logic [22:0] stamp;
  } verdict_t;

  // causes of type 1, the rest are type 2
  localparam logic [2:0] CAUSE_POINT         = 3'd0;
  localparam logic [2:0] CAUSE_POINT_DROPPED = 3'd1;

  // SRAM wrapper event
  typedef enum logic [1:0] {
    SRAM_READ        = 2'd0,
    SRAM_WRITE       = 2'd1,
    SRAM_CLEAR_START = 2'd2,
    SRAM_CLEAR_DONE  = 2'd3
  } sram_kind_e;

  typedef struct packed {
    sram_kind_e  kind;
    logic [2:0]  lane;
    logic [17:0] pixel;
  } sram_event_t;

  // head link kinds, counter k of the receiver is kind k + 1
  localparam int HEAD_KINDS = 7;

  // one event waiting for the merge
  typedef struct packed {
    logic [31:0]             stamp;
    logic [3:0]              kind;
    logic                    loss;
    logic [PAYLOAD_BITS-1:0] payload;
  } slot_t;

  // pixel range order, {head, channel, bin}
  typedef logic [17:0] position_t;

endpackage
