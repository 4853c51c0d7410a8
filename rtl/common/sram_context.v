// Context memory of one ALU row: 128 words of 64 bits, single port
module sram_context (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram7_128x64 macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
