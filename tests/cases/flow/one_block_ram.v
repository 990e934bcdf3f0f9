// One block RAM for the device site listing

module one_block_ram (
  input             clk,
  input             write,
  input      [9:0]  write_address,
  input      [9:0]  read_address,
  input      [17:0] write_data,
  output reg [17:0] read_data
);

  reg [17:0] memory [0:1023];

  always @(posedge clk) begin
    if (write) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
