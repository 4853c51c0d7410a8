// Top netlist under scan shift: resets held inactive, functional inputs left open
module shift_design (
    input  wire       core_clk,
    input  wire       fab_clk,
    input  wire       scan_en,
    input  wire [8:0] scan_in,
    output wire [8:0] scan_out
);

    malambo_top top (
        .core_clk  (core_clk),
        .fab_clk   (fab_clk),
        .core_rst_n(1'b1),
        .axil_rst_n(1'b1),
        .fab_rst_n (1'b1),
        .axil_phase(1'b0),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
