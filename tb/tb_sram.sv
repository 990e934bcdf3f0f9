// Pipelined NoBL SRAM model, 1M x 36

module tb_sram #(
  // Figures of the SRAM timing budget, all assumed for a 133 MHz part (ns)
  parameter real T_CO      = 4.2,
  parameter real T_DOH     = 1.5,
  parameter real T_SETUP   = 1.5,
  parameter real T_HOLD    = 0.5,
  parameter real T_LZC     = 1.5,
  parameter real T_HZC     = 3.5,
  // The controller leaves an idle cycle at every turnaround, so the drivers
  // of the FPGA and the SRAM must never overlap.
  parameter real T_OVERLAP = 0.0
) (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic        ce_n,
  input  logic        we_n,
  // SRAM domain reset at the edge that launched the command on the pins, and
  // the reset as it reaches the pins, ahead of every pin that it moves
  input  logic        in_reset,
  input  logic        reset_at_pins,
  input  logic [35:0] dq_in,
  input  logic        dq_in_driven,
  output logic [35:0] dq_out,
  output logic        dq_out_driven
);
  // Count time in femtoseconds, because $realtime loses the sub-ns part
  // late in a run.
  timeunit 1fs;
  timeprecision 1fs;

  localparam longint CO      = longint'(T_CO * 1.0e6);
  localparam longint DOH     = longint'(T_DOH * 1.0e6);
  localparam longint SETUP   = longint'(T_SETUP * 1.0e6);
  localparam longint HOLD    = longint'(T_HOLD * 1.0e6);
  localparam longint LZC     = longint'(T_LZC * 1.0e6);
  localparam longint HZC     = longint'(T_HZC * 1.0e6);
  localparam longint OVERLAP = longint'(T_OVERLAP * 1.0e6);

  import "DPI-C" context function void tb_sram_error(input string message);
  import "DPI-C" context function void tb_sram_access(input int write, input int address,
                                                      input longint data, input int in_reset);
  import "DPI-C" context function int tb_sram_seed();

  logic [35:0] memory [0:(1 << 20) - 1];

  // fill with random contents
  initial begin
    int unsigned state;
    state = tb_sram_seed() | 1;
    for (int i = 0; i < (1 << 20); i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      memory[i] = {state[3:0], state};
    end
    dq_out = '0;
    dq_out_driven = 1'b0;
  end

  // track input changes for the setup and hold checks
  longint last_command_change = 0;
  longint last_data_change = 0;
  longint last_edge = -100000000;
  longint last_write_edge = -100000000;
  bit      started = 1'b0;

  // The reset moves the strobes and the data pins at any time, and the SRAM
  // may take a cut command or write, so its timing is not judged while the
  // reset is at the pins. The clear after the reset rewrites every word.
  always @(a or ce_n or we_n) begin
    last_command_change = $time;
    if (started && !reset_at_pins && $time - last_edge < HOLD)
      tb_sram_error($sformatf("address or control changed %0.3f ns after the clock, hold is %0.2f ns",
                              real'($time - last_edge) * 1.0e-6, T_HOLD));
  end

  always @(dq_in or dq_in_driven) begin
    last_data_change = $time;
    if (started && !reset_at_pins && $time - last_write_edge < HOLD)
      tb_sram_error($sformatf("write data changed %0.3f ns after its clock, hold is %0.2f ns",
                              real'($time - last_write_edge) * 1.0e-6, T_HOLD));
  end

  // Command pipeline, newest first. Each command carries the state of the
  // SRAM domain reset at the edge that registered it, because a write's data
  // phase can fall after a reset that asserted behind its command.
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        in_reset;
    logic [19:0] address;
  } command_t;

  command_t command [3];
  logic     driving_data;
  int       edge_number = 0;

  initial begin
    command[0] = '0;
    command[1] = '0;
    command[2] = '0;
    driving_data = 1'b0;
  end

  always @(posedge clk) begin
    edge_number = edge_number + 1;

    // check and register the command
    if (started && !reset_at_pins && $time - last_command_change < SETUP)
      tb_sram_error($sformatf("address or control changed %0.3f ns before the clock, setup is %0.2f ns",
                              real'($time - last_command_change) * 1.0e-6, T_SETUP));
    command[2] = command[1];
    command[1] = command[0];
    // Ignore the first edges, where the design's flops have not yet seen
    // their reset. On the board the configuration sets them instead.
    command[0] = '{valid: !ce_n && started, write: !we_n, in_reset: in_reset, address: a};
    started = edge_number > 8;
    if (command[0].valid && command[0].in_reset && command[0].write)
      tb_sram_error($sformatf("write of %05h launched while the SRAM domain was in reset", command[0].address));
    else if (command[0].valid && command[0].in_reset)
      tb_sram_error($sformatf("read of %05h launched while the SRAM domain was in reset", command[0].address));

    // The wrapper must not rely on the SRAM forwarding a late write, so no
    // read may meet a pixel whose write data is still to come.
    if (command[0].valid && !command[0].write)
      for (int k = 1; k < 3; k++)
        if (command[k].valid && command[k].write && command[k].address[19:2] == command[0].address[19:2])
          tb_sram_error($sformatf("read of %05h while its pixel still takes write data", command[0].address));
    last_edge = $time;

    // write the data of the command two edges back
    if (command[2].valid && command[2].write) begin
      if (!dq_in_driven && !reset_at_pins)
        tb_sram_error($sformatf("write to %05h with the data bus not driven", command[2].address));
      if (dq_out_driven)
        tb_sram_error($sformatf("write to %05h while the SRAM drives the bus", command[2].address));
      if (!reset_at_pins && $time - last_data_change < SETUP)
        tb_sram_error($sformatf("write data changed %0.3f ns before the clock, setup is %0.2f ns",
                                real'($time - last_data_change) * 1.0e-6, T_SETUP));
      memory[command[2].address] = dq_in;
      last_write_edge = $time;
      tb_sram_access(1, int'(command[2].address), longint'(dq_in), int'(command[2].in_reset));
    end

    // drive the data of the read one edge back
    if (command[1].valid && !command[1].write) begin
      logic [35:0] data;
      data = memory[command[1].address];
      tb_sram_access(0, int'(command[1].address), longint'(data), int'(command[1].in_reset));
      drive_read(edge_number, data);
    end else begin
      release_bus(edge_number);
    end
  end

  // The bus carries the old word until tDOH, junk until tCO and then the new
  // word, so a capture outside the valid window reads wrong data.
  task automatic drive_read(input int number, input logic [35:0] data);
    fork
      begin
        if (!driving_data) begin
          #(LZC);
          dq_out = ~data ^ 36'h5a5a5a5a5;
          dq_out_driven = 1'b1;
          #(CO - LZC);
        end else begin
          #(DOH);
          dq_out = ~data ^ 36'h5a5a5a5a5;
          #(CO - DOH);
        end
        dq_out = data;
        driving_data = 1'b1;
      end
    join_none
  endtask

  task automatic release_bus(input int number);
    if (driving_data) begin
      driving_data = 1'b0;
      fork
        begin
          #(DOH);
          if (edge_number == number) dq_out = ~dq_out;
          #(HZC - DOH);
          if (edge_number == number) dq_out_driven = 1'b0;
        end
      join_none
    end
  endtask

  // flag overlapping drivers at the SRAM pins
  longint overlap_start = 0;
  longint overlap_longest = 0;
  int      overlaps = 0;
  bit      overlapping = 1'b0;

  always @(dq_out_driven or dq_in_driven) begin
    if (dq_out_driven && dq_in_driven && !overlapping) begin
      overlapping = 1'b1;
      overlap_start = $time;
      overlaps = overlaps + 1;
    end else if (!(dq_out_driven && dq_in_driven) && overlapping) begin
      overlapping = 1'b0;
      if ($time - overlap_start > overlap_longest) overlap_longest = $time - overlap_start;
      if ($time - overlap_start > OVERLAP)
        tb_sram_error($sformatf("FPGA and SRAM drove the bus together for %0.3f ns",
                                real'($time - overlap_start) * 1.0e-6));
    end
  end

endmodule
