// RGMII PHY model

module tb_rgmii_phy (
  input  logic       phy_rst_n,
  input  logic       rx_released,

  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,

  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);
  // Count time in femtoseconds, because $realtime loses the sub-ns part
  // late in a run.
  timeunit 1fs;
  timeprecision 1fs;

  // Receive side bits: data [7:0], dv [8], er [9]. The PHY delays RXC by a
  // quarter period, so the data changes half way between the clock edges.
  import "DPI-C" context function void tb_rgmii_rx_cycle(input int released, output int byte_bits,
                                                         output longint period_fs);
  import "DPI-C" context function void tb_rgmii_tx_byte(input int byte_bits);

  longint edge_fs;
  longint period_fs;
  int     bits;

  task automatic wait_until(input longint time_fs);
    longint now_fs;
    now_fs = longint'($time);
    if (time_fs > now_fs) #(time_fs - now_fs);
  endtask

  // drive RXC from its own oscillator once the PHY leaves reset
  initial begin
    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    period_fs = 8000000;
    wait (phy_rst_n === 1'b1);
    edge_fs = longint'($time) + 1000000;

    forever begin
      wait_until(edge_fs - period_fs / 4);
      tb_rgmii_rx_cycle(int'(rx_released), bits, period_fs);
      rxd = bits[3:0];
      rx_ctl = bits[8];
      wait_until(edge_fs);
      rxc = 1'b1;
      wait_until(edge_fs + period_fs / 4);
      rxd = bits[7:4];
      rx_ctl = bits[8] ^ bits[9];
      wait_until(edge_fs + period_fs / 2);
      rxc = 1'b0;
      edge_fs = edge_fs + period_fs;
    end
  end

  // take the low nibble and TX_EN on the rising edge of TXC
  logic [3:0] low_nibble;
  logic       tx_en;
  logic       tx_en_seen;

  int tx_edges = 0;

  initial tx_en_seen = 1'b0;

  // skip the first cycles, before the design's flops have seen their reset
  always @(posedge txc) begin
    if (tx_edges < 8) tx_edges <= tx_edges + 1;
    low_nibble <= txd;
    tx_en <= tx_ctl;
  end

  // Pass a byte on while a frame runs and once after it, so the receiver
  // sees every frame end. TX_CTL on the falling edge is TX_EN xor TX_ER.
  always @(negedge txc) begin
    if (tx_edges >= 8 && (tx_en || tx_ctl || tx_en_seen)) begin
      tb_rgmii_tx_byte({22'b0, tx_en ^ tx_ctl, tx_en, txd, low_nibble});
    end
    tx_en_seen <= tx_en || tx_ctl;
  end

endmodule
