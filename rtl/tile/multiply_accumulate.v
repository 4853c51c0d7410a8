// Multiply-accumulate beside each last-row ALU, after the multiply-add of the
// VORC cell. The first stage registers the two 9-bit factors, the second the
// product and the third the 32-bit accumulator, so a word executed in cycle t
// updates ACC at the end of t+2. The RDACC value is formed from ACC alone, so it
// only costs a shifter and a saturation check in front of the ALU result select.
module multiply_accumulate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  op,
    input  wire [15:0] operand_a,
    input  wire [15:0] operand_b,
    input  wire        byte_a,
    input  wire        sign_a,
    input  wire        sign_b,
    input  wire [4:0]  shift,
    output wire [15:0] rounded,
    output wire        busy
);

    localparam OP_MUL  = 4'd8;
    localparam OP_MAC  = 4'd9;
    localparam OP_MACH = 4'd10;

    wire        multiply = (op == OP_MUL) || (op == OP_MAC) || (op == OP_MACH);

    // factors
    wire [7:0]  byte_of_a = byte_a ? operand_a[15:8] : operand_a[7:0];
    wire [8:0]  factor_a_next = {sign_a & byte_of_a[7], byte_of_a};
    wire [8:0]  factor_b_next = {sign_b & operand_b[7], operand_b[7:0]};

    reg  [8:0]  factor_a;
    reg  [8:0]  factor_b;
    reg         factor_valid;
    reg         factor_clear;
    reg         factor_high;

    always @(posedge clk) begin
        if (multiply) begin
            factor_a <= factor_a_next;
            factor_b <= factor_b_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            factor_valid <= 1'b0;
            factor_clear <= 1'b0;
            factor_high <= 1'b0;
        end
        else begin
            factor_valid <= multiply;
            factor_clear <= (op == OP_MUL);
            factor_high <= (op == OP_MACH);
        end
    end

    // product
    wire signed [17:0] product_next = $signed(factor_a) * $signed(factor_b);

    reg  [17:0] product;
    reg         product_valid;
    reg         product_clear;
    reg         product_high;

    always @(posedge clk) begin
        if (factor_valid) begin
            product <= product_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_clear <= 1'b0;
            product_high <= 1'b0;
        end
        else begin
            product_valid <= factor_valid;
            product_clear <= factor_clear;
            product_high <= factor_high;
        end
    end

    // accumulate
    reg  [31:0] accumulator;

    wire [31:0] product_extended = {{14{product[17]}}, product};
    wire [31:0] addend = product_high ? {product_extended[23:0], 8'd0} : product_extended;
    wire [31:0] accumulator_base = product_clear ? 32'd0 : accumulator;

    always @(posedge clk) begin
        if (!rst_n) begin
            accumulator <= 32'd0;
        end
        else if (product_valid) begin
            accumulator <= accumulator_base + addend;
        end
    end

    // Round half up as (ACC >>> s) + ACC[s-1], which equals (ACC + 2^(s-1)) >>> s
    // without the 33-bit add. Only the low 16 bits of the quotient are formed.
    // The quotient fits 16 bits when ACC[30:15+s] all equal the sign, which is
    // checked on ACC beside the shifter, not after it.
    wire        negative = accumulator[31];
    wire [47:0] extended = {{15{negative}}, accumulator, 1'b0};
    wire [16:0] window = extended[{1'b0, shift} +: 17];
    wire [15:0] quotient = window[16:1];
    wire        round_bit = window[0];

    wire [15:0] incremented = quotient + {15'd0, round_bit};

    wire [15:0] sign_equal = ~(accumulator[30:15] ^ {16{negative}});
    wire [15:0] below_shift = ~(16'hffff << shift);
    wire        fits = &(sign_equal | below_shift);

    reg  [15:0] saturated;

    always @(*) begin
        if (!fits) begin
            saturated = negative ? 16'h8000 : 16'h7fff;
        end
        else if (!negative && incremented[15]) begin
            saturated = 16'h7fff;
        end
        else begin
            saturated = incremented;
        end
    end

    assign rounded = saturated;
    assign busy = factor_valid | product_valid;

endmodule
