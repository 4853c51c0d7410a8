// One-hot select register of one ALU operand, decoded from the staged word
module operand_decode #(
    parameter LANE = 0,
    parameter FIRST = 0,
    parameter COUNT = 10
) (
    input  wire             clk,
    input  wire             load,
    input  wire [2:0]       source,
    input  wire [2:0]       offset,
    output wire [COUNT-1:0] select
);

    // Select bits: the near candidates (four window lanes in row 0, the eight
    // previous results elsewhere), then own, immediate and local for codes 2 to 4.
    localparam NEAR = FIRST ? 4 : 8;
    localparam [2:0] LANE_OFFSET = LANE;

    wire [2:0]  near_index = offset + LANE_OFFSET;

    reg  [COUNT-1:0] next_select;

    integer index;

    always @(*) begin
        for (index = 0; index < COUNT; index = index + 1) begin
            if (index >= NEAR) begin
                next_select[index] = (source == index - NEAR + 2);
            end
            else if (FIRST) begin
                next_select[index] = (source == 3'd0) && (offset[1:0] == index);
            end
            else begin
                next_select[index] = ((source == 3'd0) && (near_index == index)) || ((source == 3'd1) && (offset == index));
            end
        end
    end

    // Every lane keeps its own copy, next to its mux. The own, immediate and
    // local bits are alike in every lane, so keep stops synthesis merging them.
    (* keep *)
    reg  [COUNT-1:0] select_register;

    always @(posedge clk) begin
        if (load) begin
            select_register <= next_select;
        end
    end

    assign select = select_register;

endmodule
