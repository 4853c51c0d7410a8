// Operand source mux of one ALU operand
module operand_select (
    input  wire [2:0]  source,
    input  wire [15:0] near,
    input  wire [15:0] broadcast,
    input  wire [15:0] own,
    input  wire [15:0] immediate,
    input  wire [15:0] local_value,
    output wire [15:0] operand
);

    // a mux tree on the source bits, with codes 5 to 7 reading 0
    wire [15:0] row_source = source[0] ? broadcast : near;
    wire [15:0] word_source = source[0] ? immediate : own;
    wire [15:0] low_group = source[1] ? word_source : row_source;
    wire [15:0] high_group = local_value & {16{source[1:0] == 2'b00}};

    assign operand = source[2] ? high_group : low_group;

endmodule
