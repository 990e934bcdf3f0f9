// MDIO PHY model

module tb_mdio_phy (
  input  logic mdc,
  inout  wire  mdio,
  // the station's output enable, seen at its I/O buffer
  input  logic master_drives,
  input  logic checking
);
  timeunit 1fs;
  timeprecision 1fs;

  import "DPI-C" context function void tb_mdio_error(input string message);
  import "DPI-C" context function int tb_mdio_frame(input int write, input int phy, input int address,
                                                    input int data);

  // Clause 22 management timing: MDC period and pulse widths, MDIO setup and
  // hold at the PHY, and the PHY's clock to output. The PHY shows the inverse
  // of its next bit from 10 ns after the rising edge and the bit itself only
  // from 300 ns, so a station that samples late reads the wrong value.
  localparam longint MIN_PERIOD_FS = 400_000_000;
  localparam longint MIN_PULSE_FS  = 160_000_000;
  localparam longint SETUP_FS      = 10_000_000;
  localparam longint HOLD_FS       = 10_000_000;
  localparam longint OUTPUT_FS     = 300_000_000;

  logic phy_drives = 1'b0;
  logic phy_bit = 1'b1;

  assign mdio = phy_drives ? phy_bit : 1'bz;

  // MDC period and pulse widths
  longint rise_fs = 0;
  longint fall_fs = 0;
  bit     seen_rise = 1'b0;
  bit     seen_fall = 1'b0;

  always @(posedge mdc) begin
    longint now_fs;
    now_fs = longint'($time);
    if (checking && seen_rise && now_fs - rise_fs < MIN_PERIOD_FS)
      tb_mdio_error($sformatf("MDC period %0d ps, under 400 ns", (now_fs - rise_fs) / 1000));
    if (checking && seen_fall && now_fs - fall_fs < MIN_PULSE_FS)
      tb_mdio_error($sformatf("MDC low for %0d ps, under 160 ns", (now_fs - fall_fs) / 1000));
    rise_fs = now_fs;
    seen_rise = 1'b1;
  end

  always @(negedge mdc) begin
    longint now_fs;
    now_fs = longint'($time);
    if (checking && seen_rise && now_fs - rise_fs < MIN_PULSE_FS)
      tb_mdio_error($sformatf("MDC high for %0d ps, under 160 ns", (now_fs - rise_fs) / 1000));
    fall_fs = now_fs;
    seen_fall = 1'b1;
  end

  // MDIO from the station must be stable around the rising MDC edge
  longint change_fs = 0;

  always @(mdio or master_drives) begin
    longint now_fs;
    now_fs = longint'($time);
    if (checking && master_drives && seen_rise && now_fs - rise_fs < HOLD_FS && mdc)
      tb_mdio_error($sformatf("MDIO changed %0d ps after the rising MDC edge, under the 10 ns hold",
                              (now_fs - rise_fs) / 1000));
    if (!phy_drives) change_fs = now_fs;
  end

  // frame fields, sampled at the rising MDC edge
  typedef enum int {
    PREAMBLE,
    START,
    OPERATION,
    ADDRESSES,
    TURNAROUND,
    DATA
  } step_e;

  step_e  step = PREAMBLE;
  int     ones = 0;
  int     count = 0;
  bit     reading = 1'b0;
  bit     answering = 1'b0;
  logic [1:0]  operation;
  logic [9:0]  addresses;
  logic [15:0] data;
  logic [15:0] answer;

  task automatic drive_after(input logic value, input bit enable);
    fork
      begin
        #(HOLD_FS);
        phy_drives = enable;
        phy_bit = !value;
        #(OUTPUT_FS - HOLD_FS);
        phy_bit = value;
      end
    join_none
  endtask

  always @(posedge mdc) begin
    logic sample;
    int   result;
    sample = mdio;
    if (checking && master_drives && !phy_drives && longint'($time) - change_fs < SETUP_FS)
      tb_mdio_error($sformatf("MDIO changed %0d ps before the rising MDC edge, under the 10 ns setup",
                              (longint'($time) - change_fs) / 1000));
    if (checking && master_drives && phy_drives)
      tb_mdio_error("the station drives MDIO while the PHY drives it");

    case (step)
      PREAMBLE: begin
        if (sample) ones++;
        else if (ones >= 32) step = START;
        else begin
          if (checking) tb_mdio_error($sformatf("frame started after %0d preamble ones, 32 needed", ones));
          ones = 0;
        end
      end
      START: begin
        if (!sample) begin
          if (checking) tb_mdio_error("start bits 00, expected 01");
          step = PREAMBLE;
          ones = 0;
        end else begin
          step = OPERATION;
          count = 0;
        end
      end
      OPERATION: begin
        operation[1 - count] = sample;
        count++;
        if (count == 2) begin
          if (operation != 2'b10 && operation != 2'b01) begin
            if (checking) tb_mdio_error($sformatf("operation %02b, expected 10 or 01", operation));
            step = PREAMBLE;
            ones = 0;
          end else begin
            reading = operation == 2'b10;
            step = ADDRESSES;
            count = 0;
          end
        end
      end
      ADDRESSES: begin
        addresses[9 - count] = sample;
        count++;
        if (count == 10) begin
          step = TURNAROUND;
          count = 0;
          answering = 1'b0;
          if (reading) begin
            result = tb_mdio_frame(0, int'(addresses[9:5]), int'(addresses[4:0]), 0);
            answering = result >= 0;
            answer = 16'(result);
          end
        end
      end
      TURNAROUND: begin
        if (count == 0 && reading && checking && master_drives)
          tb_mdio_error("the station drives the first turnaround bit of a read");
        if (count == 0 && !reading && !sample && checking)
          tb_mdio_error("first turnaround bit of a write is 0, expected 1");
        if (count == 1 && !reading && sample && checking)
          tb_mdio_error("second turnaround bit of a write is 1, expected 0");
        if (count == 0 && answering) drive_after(1'b0, 1'b1);
        count++;
        if (count == 2) begin
          step = DATA;
          count = 0;
          if (answering) drive_after(answer[15], 1'b1);
        end
      end
      DATA: begin
        data[15 - count] = sample;
        count++;
        if (answering) drive_after(count < 16 ? answer[15 - count] : 1'b1, count < 16);
        if (count == 16) begin
          if (!reading) result = tb_mdio_frame(1, int'(addresses[9:5]), int'(addresses[4:0]), int'(data));
          step = PREAMBLE;
          ones = 0;
        end
      end
      default: step = PREAMBLE;
    endcase
  end

endmodule
