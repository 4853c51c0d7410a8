// One 16-bit ALU of a row: adder, shifter, clip, the two-cycle absolute
// difference and the result register R. The operands arrive already selected
// by the row. An ABSD result is written one cycle late and takes priority over
// whatever the following word would write, which is how the rule that the word
// after an ABSD does not write R falls out.
module alu #(
    parameter ACCUMULATOR = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  op,
    input  wire [15:0] operand_a,
    input  wire [15:0] operand_b,
    input  wire [15:0] accumulator_value,
    output wire [15:0] result,
    output wire        busy
);

    localparam OP_PASS  = 4'd1;
    localparam OP_ADD   = 4'd2;
    localparam OP_SUB   = 4'd3;
    localparam OP_ABSD  = 4'd4;
    localparam OP_SHL   = 4'd5;
    localparam OP_SHRA  = 4'd6;
    localparam OP_CLIP  = 4'd7;
    localparam OP_RDACC = 4'd11;

    reg  [15:0] result_register;
    reg         absd_pending;
    reg  [7:0]  absd_high;
    reg  [7:0]  absd_low;
    reg         absd_high_negative;
    reg         absd_low_negative;

    // One 17-bit adder serves ADD, SUB, CLIP and both ABSD bytes. Bit 8 separates
    // the bytes: it passes the carry on for a 16-bit result (1 + 0) and forces a
    // carry into the high byte for ABSD (1 + 1), where it then holds the low
    // byte's carry out. CLIP flips both sign bits and adds ~B without a carry in,
    // so the carry out is the signed compare A > B.
    wire        absd = (op == OP_ABSD);
    wire        clip = (op == OP_CLIP);
    wire        subtract = (op == OP_SUB) | absd | clip;
    wire        carry_in = (op == OP_SUB) | absd;
    wire [15:0] augend = {operand_a[15] ^ clip, operand_a[14:0]};
    wire [15:0] addend = operand_b ^ {subtract & ~clip, {15{subtract}}};
    wire [16:0] left = {augend[15:8], 1'b1, augend[7:0]};
    wire [16:0] right = {addend[15:8], absd, addend[7:0]};
    wire [16:0] bit_generate = left & right;
    wire [16:0] bit_propagate = left ^ right;

    // Kogge-Stone carry prefix, with the carry in folded into bit 0
    wire [16:0] generate_0 = {bit_generate[16:1], bit_generate[0] | (bit_propagate[0] & carry_in)};
    wire [16:0] generate_1 = generate_0 | (bit_propagate & {generate_0[15:0], 1'b0});
    wire [16:0] propagate_1 = bit_propagate & {bit_propagate[15:0], 1'b1};
    wire [16:0] generate_2 = generate_1 | (propagate_1 & {generate_1[14:0], 2'b0});
    wire [16:0] propagate_2 = propagate_1 & {propagate_1[14:0], 2'b11};
    wire [16:0] generate_3 = generate_2 | (propagate_2 & {generate_2[12:0], 4'b0});
    wire [16:0] propagate_3 = propagate_2 & {propagate_2[12:0], 4'b1111};
    wire [16:0] generate_4 = generate_3 | (propagate_3 & {generate_3[8:0], 8'b0});
    wire [16:0] propagate_4 = propagate_3 & {propagate_3[8:0], 8'b11111111};
    wire [16:0] generate_5 = generate_4 | (propagate_4 & {generate_4[0], 16'b0});

    wire [17:0] carry = {generate_5, carry_in};
    wire [17:0] wide_sum = {carry[17], bit_propagate ^ carry[16:0]};
    wire [15:0] sum = {wide_sum[16:9], wide_sum[7:0]};

    // SHL and SHRA share one right shifter, SHL working on the bit-reversed operand
    wire        shift_right = op[1];
    reg  [15:0] reversed_a;
    reg  [15:0] reversed_shift;

    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            reversed_a[bit_index] = operand_a[15 - bit_index];
        end
    end

    wire [15:0] shift_source = shift_right ? operand_a : reversed_a;
    wire        shift_fill = shift_right & operand_a[15];
    wire [31:0] shift_extended = {{16{shift_fill}}, shift_source} >> operand_b[3:0];
    wire [15:0] shift_output = shift_extended[15:0];

    always @(*) begin
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            reversed_shift[bit_index] = shift_output[15 - bit_index];
        end
    end

    wire [15:0] shifted = shift_right ? shift_output : reversed_shift;

    // clip
    wire        a_above_b = wide_sum[17];
    wire [15:0] clip_low = operand_a & {16{~operand_a[15]}};
    wire [15:0] clip_high = operand_b & {16{~operand_a[15]}};

    // Absolute differences. A negative byte difference is kept inverted, and its
    // +1 is added in the second cycle.
    wire        high_negative = ~wide_sum[17];
    wire        low_negative = ~wide_sum[8];
    wire [8:0]  absd_value = {1'b0, absd_high} + {1'b0, absd_low} + {8'd0, absd_high_negative} + {8'd0, absd_low_negative};

    wire        read_accumulator = (ACCUMULATOR != 0) && (op == OP_RDACC);

    // Result select as one AND-OR of one-hot terms decoded from op alone, so
    // the sum and the clip compare meet only the last gates before R. Codes that
    // do not write R leave the value unused.
    wire        take_absd = absd_pending;
    wire        take_pass = ~absd_pending & (op == OP_PASS);
    wire        take_sum = ~absd_pending & ((op == OP_ADD) | (op == OP_SUB));
    wire        take_shift = ~absd_pending & ((op == OP_SHL) | (op == OP_SHRA));
    wire        take_clip = ~absd_pending & clip;
    wire        take_accumulator = ~absd_pending & read_accumulator;
    wire [15:0] early = ({16{take_absd}} & {7'd0, absd_value})
                      | ({16{take_pass}} & operand_a)
                      | ({16{take_shift}} & shifted)
                      | ({16{take_accumulator}} & accumulator_value);
    wire [15:0] clip_term = ({16{take_clip & a_above_b}} & clip_high) | ({16{take_clip & ~a_above_b}} & clip_low);
    wire [15:0] selected = early | clip_term | ({16{take_sum}} & sum);

    reg         write_result;

    always @(*) begin
        case (op)
            OP_PASS, OP_ADD, OP_SUB, OP_SHL, OP_SHRA, OP_CLIP: write_result = 1'b1;
            OP_RDACC: write_result = read_accumulator;
            default: write_result = 1'b0;
        endcase
    end

    always @(posedge clk) begin
        if (absd) begin
            absd_high <= sum[15:8] ^ {8{high_negative}};
            absd_low <= sum[7:0] ^ {8{low_negative}};
            absd_high_negative <= high_negative;
            absd_low_negative <= low_negative;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            absd_pending <= 1'b0;
        end
        else begin
            absd_pending <= absd;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            result_register <= 16'd0;
        end
        else if (absd_pending || write_result) begin
            result_register <= selected;
        end
    end

    assign result = result_register;
    assign busy = absd_pending;

endmodule
