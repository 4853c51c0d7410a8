`timescale 1ns/1ps
// Unknown-value checks on the ports and clock-gate enables of one tile
module four_state_tile_probe #(
    parameter NAME = "tile"
) (
    input  wire         clk,
    input  wire         armed,
    input  wire         gates_armed,
    input  wire         cfg_rvalid,
    input  wire [63:0]  cfg_rdata,
    input  wire         cfg_done,
    input  wire         ctl_busy,
    input  wire         ctl_overflow,
    input  wire         out_valid,
    input  wire         out_kind,
    input  wire         out_last,
    input  wire [127:0] out_data,
    input  wire [2:0]   row_gate_enable,
    input  wire [3:0]   bank_gate_enable
);

    integer k;

    always @(negedge clk) begin
        if (armed) begin
            if (^cfg_rvalid === 1'bx)
                four_state_tb.fail({NAME, ".cfg_rvalid"});
            if (^cfg_done === 1'bx)
                four_state_tb.fail({NAME, ".cfg_done"});
            if (^ctl_busy === 1'bx)
                four_state_tb.fail({NAME, ".ctl_busy"});
            if (^ctl_overflow === 1'bx)
                four_state_tb.fail({NAME, ".ctl_overflow"});
            if (^out_valid === 1'bx)
                four_state_tb.fail({NAME, ".out_valid"});
            if (^out_kind === 1'bx)
                four_state_tb.fail({NAME, ".out_kind"});
            if (^out_last === 1'bx)
                four_state_tb.fail({NAME, ".out_last"});
            if (cfg_rvalid === 1'b1 && ^cfg_rdata === 1'bx)
                four_state_tb.fail({NAME, ".cfg_rdata"});
            if (out_valid === 1'b1 && ^out_data === 1'bx)
                four_state_tb.fail({NAME, ".out_data"});
        end

        if (gates_armed) begin
            if (^row_gate_enable[0] === 1'bx)
                four_state_tb.fail({NAME, ".first_row.row_gate.enable"});
            if (^row_gate_enable[1] === 1'bx)
                four_state_tb.fail({NAME, ".middle_row[1].alu_row.row_gate.enable"});
            if (^row_gate_enable[2] === 1'bx)
                four_state_tb.fail({NAME, ".last_row.row_gate.enable"});
            for (k = 0; k < 4; k = k + 1) begin
                if (^bank_gate_enable[k] === 1'bx)
                    four_state_tb.fail($sformatf("%0s.frames.bank_group[%0d].banks.gate.enable", NAME, k));
            end
        end
    end

endmodule
