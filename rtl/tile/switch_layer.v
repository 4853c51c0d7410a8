// One layer of the barrel-shift switch: four elements rotated by a two-bit amount into a register
module switch_layer #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             load,
    input  wire [1:0]       amount,
    input  wire [4*WIDTH-1:0] elements,
    output reg  [4*WIDTH-1:0] rotated
);

    // Output element i takes input element (i + amount) mod 4
    wire [8*WIDTH-1:0] doubled = {elements, elements};
    wire [4*WIDTH-1:0] shifted = doubled[amount*WIDTH +: 4*WIDTH];

    always @(posedge clk) begin
        if (load) begin
            rotated <= shifted;
        end
    end

endmodule
