// SRAM macro behavioural model

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output logic [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic select0;
  logic write0;
  logic [3:0] mask0;
  logic [8:0] address0;
  logic [31:0] data0;
  logic select1;
  logic [8:0] address1;

  // Register the inputs at the rising edge
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // Write or read port 0 after the falling edge
  // A cycle without a read leaves the output undefined, shown here as a
  // pattern, so that logic which expects the old word to stay is caught.
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int i = 0; i < 4; i++)
        if (mask0[i]) memory[address0][8*i +: 8] <= data0[8*i +: 8];
      dout0 <= 32'hDEAD_0000 | 32'(address0);
    end
    else if (select0)
      dout0 <= memory[address0];
    else
      dout0 <= 32'hBAD0_0000 | 32'(address0);
  end

  // Read port 1 after the falling edge
  // A read of the word that port 0 writes on the same edge returns a pattern.
  always @(negedge clk1) begin
    if (select1 && select0 && write0 && address1 == address0)
      dout1 <= 32'hC011_0000 | 32'(address1);
    else if (select1)
      dout1 <= memory[address1];
    else
      dout1 <= 32'hBAD1_0000 | 32'(address1);
  end

endmodule
