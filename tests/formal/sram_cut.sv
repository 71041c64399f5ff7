// SRAM cut for the bank miter

// The read data is left undriven and is made a free signal, which the miter holds equal in both banks.
module pka_sram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
endmodule
