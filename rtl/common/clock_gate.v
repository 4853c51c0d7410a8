// Integrated clock gate; the test enable comes from scan_en
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R gate_cell (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clk)
    );

endmodule
