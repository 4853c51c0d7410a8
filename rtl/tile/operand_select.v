// One-hot AND-OR mux of one ALU operand; no select asserted reads 0
module operand_select #(
    parameter COUNT = 11
) (
    input  wire [COUNT-1:0]      select,
    input  wire [16*COUNT-1:0]   candidates,
    output wire [15:0]           operand
);

    reg  [15:0] merged;

    integer index;

    always @(*) begin
        merged = 16'd0;
        for (index = 0; index < COUNT; index = index + 1) begin
            merged = merged | (candidates[16 * index +: 16] & {16{select[index]}});
        end
    end

    assign operand = merged;

endmodule
