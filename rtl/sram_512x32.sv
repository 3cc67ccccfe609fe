// SRAM 512 x 32 wrapper

module sram_512x32 (
    input  logic        clk,

    // Port 0, read and write
    input  logic        select0,
    input  logic        write0,
    input  logic [3:0]  mask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] wdata0,
    output logic [31:0] rdata0,

    // Port 1, read only
    input  logic        select1,
    input  logic [8:0]  addr1,
    output logic [31:0] rdata1
);

    // Both ports run on one clock; read data follows the falling edge
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (clk),
        .csb0  (~select0),
        .web0  (~write0),
        .wmask0(mask0),
        .addr0 (addr0),
        .din0  (wdata0),
        .dout0 (rdata0),
        .clk1  (clk),
        .csb1  (~select1),
        .addr1 (addr1),
        .dout1 (rdata1)
    );

endmodule
