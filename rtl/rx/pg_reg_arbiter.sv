// Register bus arbiter

module pg_reg_arbiter (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // command decoder
  input  logic        decoder_valid,
  input  logic        decoder_write,
  input  logic [15:0] decoder_addr,
  input  logic [31:0] decoder_wdata,
  output logic        decoder_ready,
  output logic        decoder_rvalid,
  output logic [31:0] decoder_rdata,

  // debug port
  input  logic        debug_valid,
  input  logic        debug_write,
  input  logic [15:0] debug_addr,
  input  logic [31:0] debug_wdata,
  output logic        debug_ready,
  output logic        debug_rvalid,
  output logic [31:0] debug_rdata,

  // register block
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic        reg_rvalid,
  input  logic [31:0] reg_rdata
);

  logic debug_turn;
  logic debug_owner;
  logic grant_debug;

  // pick the waiting master, the one that did not go last when both wait
  assign grant_debug = debug_valid && (!decoder_valid || debug_turn);

  assign reg_valid = decoder_valid || debug_valid;
  assign reg_write = grant_debug ? debug_write : decoder_write;
  assign reg_addr  = grant_debug ? debug_addr  : decoder_addr;
  assign reg_wdata = grant_debug ? debug_wdata : decoder_wdata;

  assign decoder_ready = reg_ready && !grant_debug;
  assign debug_ready   = reg_ready && grant_debug;

  // remember who owns the request in flight
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      debug_turn  <= 1'b0;
      debug_owner <= 1'b0;
    end else if (reg_valid && reg_ready) begin
      debug_turn  <= !grant_debug;
      debug_owner <= grant_debug;
    end
  end

  // return the answer to its master
  assign decoder_rvalid = reg_rvalid && !debug_owner;
  assign debug_rvalid   = reg_rvalid && debug_owner;
  assign decoder_rdata  = reg_rdata;
  assign debug_rdata    = reg_rdata;

endmodule
