// Tile netlist under scan shift: core reset held inactive, functional inputs left open
module shift_design (
    input  wire       core_clk,
    input  wire       fab_clk,
    input  wire       scan_en,
    input  wire [8:0] scan_in,
    output wire [8:0] scan_out
);

    malambo_tile tile (
        .core_clk  (core_clk),
        .core_rst_n(1'b1),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:0]),
        .scan_out  (scan_out[7:0])
    );

    assign scan_out[8] = 1'b0;

endmodule
