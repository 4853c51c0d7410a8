// Unit bench of one last-row ALU with its multiply-accumulate, and of a plain ALU
`timescale 1ns / 1ps

module alu_operations_tb;

    localparam HOLD = 0;
    localparam PASS = 1;
    localparam ADD = 2;
    localparam SUB = 3;
    localparam ABSD = 4;
    localparam SHL = 5;
    localparam SHRA = 6;
    localparam CLIP = 7;
    localparam MUL = 8;
    localparam MAC = 9;
    localparam MACH = 10;
    localparam RDACC = 11;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [3:0]  op = 4'd0;
    reg  [15:0] a = 16'd0;
    reg  [15:0] b = 16'd0;
    reg         byte_a = 1'b0;
    reg         sign_a = 1'b0;
    reg         sign_b = 1'b0;
    reg  [4:0]  shift = 5'd0;

    wire [15:0] rounded;
    wire [15:0] result;
    wire [15:0] plain_result;
    wire        multiplier_busy;
    wire        alu_busy;
    wire        plain_busy;

    always #0.5 clk = ~clk;

    multiply_accumulate multiplier (
        .clk      (clk),
        .rst_n    (rst_n),
        .op       (op),
        .operand_a(a),
        .operand_b(b),
        .byte_a   (byte_a),
        .sign_a   (sign_a),
        .sign_b   (sign_b),
        .shift    (shift),
        .rounded  (rounded),
        .busy     (multiplier_busy)
    );

    alu #(.ACCUMULATOR(1)) last_alu (
        .clk              (clk),
        .rst_n            (rst_n),
        .op               (op),
        .operand_a        (a),
        .operand_b        (b),
        .accumulator_value(rounded),
        .result           (result),
        .busy             (alu_busy)
    );

    alu #(.ACCUMULATOR(0)) plain_alu (
        .clk              (clk),
        .rst_n            (rst_n),
        .op               (op),
        .operand_a        (a),
        .operand_b        (b),
        .accumulator_value(16'd0),
        .result           (plain_result),
        .busy             (plain_busy)
    );

    // reference model, written from the operation table
    reg  [15:0] model_r;
    reg  [15:0] model_plain;
    reg  signed [31:0] model_acc;
    reg         model_absd;
    reg  [15:0] model_absd_value;
    reg         stage1_valid;
    reg  [3:0]  stage1_op;
    reg  signed [31:0] stage1_product;
    reg         stage2_valid;
    reg  [3:0]  stage2_op;
    reg  signed [31:0] stage2_product;

    integer errors = 0;
    integer checks = 0;

    function [15:0] absolute_difference;
        input [15:0] x;
        input [15:0] y;
        integer high;
        integer low;
        begin
            high = x[15:8] - y[15:8];
            low = x[7:0] - y[7:0];
            if (high < 0) high = -high;
            if (low < 0) low = -low;
            absolute_difference = high + low;
        end
    endfunction

    function signed [31:0] product_of;
        input [15:0] x;
        input [15:0] y;
        input        use_high;
        input        signed_x;
        input        signed_y;
        integer fx;
        integer fy;
        begin
            fx = use_high ? x[15:8] : x[7:0];
            fy = y[7:0];
            if (signed_x && fx > 127) fx = fx - 256;
            if (signed_y && fy > 127) fy = fy - 256;
            product_of = fx * fy;
        end
    endfunction

    function [15:0] read_accumulator;
        input signed [31:0] value;
        input [4:0] amount;
        reg signed [63:0] wide;
        begin
            wide = value;
            if (amount != 0) begin
                wide = (wide + (64'sd1 <<< (amount - 1))) >>> amount;
            end
            if (wide > 32767) wide = 32767;
            if (wide < -32768) wide = -32768;
            read_accumulator = wide[15:0];
        end
    endfunction

    function [15:0] single_cycle;
        input [3:0]  code;
        input [15:0] x;
        input [15:0] y;
        input [15:0] old;
        input [15:0] accumulator_read;
        input        has_accumulator;
        begin
            case (code)
                PASS: single_cycle = x;
                ADD: single_cycle = x + y;
                SUB: single_cycle = x - y;
                SHL: single_cycle = x << y[3:0];
                SHRA: single_cycle = $signed(x) >>> y[3:0];
                CLIP: single_cycle = ($signed(x) < 0) ? 16'd0 : (($signed(x) > $signed(y)) ? y : x);
                RDACC: single_cycle = has_accumulator ? accumulator_read : old;
                default: single_cycle = old;
            endcase
        end
    endfunction

    // the model advances on every edge, from the inputs of the ending cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            model_r <= 16'd0;
            model_plain <= 16'd0;
            model_acc <= 32'sd0;
            model_absd <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end
        else begin
            if (model_absd) begin
                model_r <= model_absd_value;
                model_plain <= model_absd_value;
            end
            else begin
                model_r <= single_cycle(op, a, b, model_r, read_accumulator(model_acc, shift), 1'b1);
                model_plain <= single_cycle(op, a, b, model_plain, 16'd0, 1'b0);
            end
            model_absd <= (op == ABSD);
            model_absd_value <= absolute_difference(a, b);
            if (stage2_valid) begin
                if (stage2_op == MUL) model_acc <= stage2_product;
                else if (stage2_op == MAC) model_acc <= model_acc + stage2_product;
                else model_acc <= model_acc + (stage2_product <<< 8);
            end
            stage2_valid <= stage1_valid;
            stage2_op <= stage1_op;
            stage2_product <= stage1_product;
            stage1_valid <= (op == MUL) || (op == MAC) || (op == MACH);
            stage1_op <= op;
            stage1_product <= product_of(a, b, byte_a, sign_a, sign_b);
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            checks = checks + 1;
            if (result !== model_r || plain_result !== model_plain || multiplier.accumulator !== model_acc) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("mismatch at %0t: R %h (model %h), plain R %h (model %h), ACC %0d (model %0d)",
                             $time, result, model_r, plain_result, model_plain,
                             $signed(multiplier.accumulator), model_acc);
                end
            end
        end
    end

    // directed checks against literal values
    task issue;
        input [3:0]  code;
        input [15:0] x;
        input [15:0] y;
        begin
            op = code;
            a = x;
            b = y;
            @(posedge clk);
            #0.1;
        end
    endtask

    task expect_r;
        input [15:0] value;
        input [255:0] label;
        begin
            if (result !== value) begin
                errors = errors + 1;
                $display("FAIL %0s: R = %h, expected %h", label, result, value);
            end
        end
    endtask

    task expect_acc;
        input signed [31:0] value;
        input [255:0] label;
        begin
            if ($signed(multiplier.accumulator) !== value) begin
                errors = errors + 1;
                $display("FAIL %0s: ACC = %0d, expected %0d", label, $signed(multiplier.accumulator), value);
            end
        end
    endtask

    task multiply_setup;
        input high;
        input signed_a;
        input signed_b;
        begin
            byte_a = high;
            sign_a = signed_a;
            sign_b = signed_b;
        end
    endtask

    integer n;
    integer seed = 7;

    initial begin
        repeat (3) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        expect_r(16'h0000, "reset clears R");
        expect_acc(0, "reset clears ACC");

        // single-cycle operations
        issue(PASS, 16'h1234, 16'h0000); expect_r(16'h1234, "PASS");
        issue(ADD, 16'h7fff, 16'h0001); expect_r(16'h8000, "ADD wraps");
        issue(SUB, 16'h0003, 16'h0005); expect_r(16'hfffe, "SUB");
        issue(SHL, 16'h0001, 16'h000f); expect_r(16'h8000, "SHL 15");
        issue(SHL, 16'h00f0, 16'h0014); expect_r(16'h0f00, "SHL uses B[3:0]");
        issue(SHRA, 16'h8000, 16'h0003); expect_r(16'hf000, "SHRA negative");
        issue(SHRA, 16'h4000, 16'h000e); expect_r(16'h0001, "SHRA positive");
        issue(CLIP, 16'hfffb, 16'h0064); expect_r(16'h0000, "CLIP below 0");
        issue(CLIP, 16'h00c8, 16'h0064); expect_r(16'h0064, "CLIP above B");
        issue(CLIP, 16'h0032, 16'h0064); expect_r(16'h0032, "CLIP inside");
        issue(CLIP, 16'h0005, 16'hfffd); expect_r(16'hfffd, "CLIP with negative B");
        issue(HOLD, 16'h5555, 16'h5555); expect_r(16'hfffd, "HOLD");
        issue(4'd13, 16'h5555, 16'h5555); expect_r(16'hfffd, "op 13 holds");

        // ABSD is written at the end of the next cycle and blocks that cycle's write
        issue(PASS, 16'h0000, 16'h0000);
        issue(ABSD, 16'h10f0, 16'h2010); expect_r(16'h0000, "ABSD not yet written");
        issue(PASS, 16'h7777, 16'h0000); expect_r(16'd240, "ABSD written one cycle late");
        issue(HOLD, 16'h0000, 16'h0000); expect_r(16'd240, "PASS after ABSD does not write");
        issue(ABSD, 16'hff00, 16'h00ff);
        issue(ABSD, 16'h0101, 16'h0303); expect_r(16'd510, "first of two ABSD");
        issue(ADD, 16'h0001, 16'h0001); expect_r(16'd4, "second of two ABSD");
        issue(HOLD, 16'h0000, 16'h0000); expect_r(16'd4, "ADD after ABSD does not write");
        issue(PASS, 16'h0099, 16'h0000); expect_r(16'h0099, "next word writes again");

        // multiplier factors and signedness
        multiply_setup(0, 0, 0);
        issue(MUL, 16'h00ff, 16'h00ff);
        issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(0, "MUL not landed after two edges");
        issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(65025, "unsigned 255 x 255");
        expect_r(16'h0099, "MUL leaves R");
        multiply_setup(1, 1, 0);
        issue(MUL, 16'h80ff, 16'h00ff);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(-32640, "signed high byte -128 x unsigned 255");
        multiply_setup(0, 1, 1);
        issue(MUL, 16'h0080, 16'hff80);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(16384, "signed -128 x signed -128");
        multiply_setup(0, 0, 1);
        issue(MAC, 16'h00ff, 16'h0080);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(16384 - 32640, "MAC unsigned 255 x signed -128");
        multiply_setup(0, 1, 0);
        issue(MACH, 16'h00fe, 16'h0003);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(16384 - 32640 - 6 * 256, "MACH signed -2 x 3 shifted by 8");

        // a 16-bit by 8-bit product in two words: -2368 x 89
        multiply_setup(0, 0, 1);
        issue(MUL, 16'hf6c0, 16'h0059);
        multiply_setup(1, 1, 1);
        issue(MACH, 16'hf6c0, 16'h0059);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(-2368 * 89, "MUL low byte then MACH high byte");

        // RDACC sees a MAC three cycles later, not two
        multiply_setup(0, 0, 0);
        shift = 5'd0;
        issue(MUL, 16'd5, 16'd1);
        issue(HOLD, 16'h0000, 16'h0000);
        issue(RDACC, 16'h0000, 16'h0000);
        expect_r(16'h8000, "RDACC two cycles after MUL sees the old ACC");
        issue(RDACC, 16'h0000, 16'h0000);
        expect_r(16'd5, "RDACC three cycles after MUL");

        // rounding, half up
        shift = 5'd1;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'd3, "round 5 / 2");
        shift = 5'd2;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'd1, "round 5 / 4");
        multiply_setup(0, 1, 0);
        issue(MUL, 16'h00fb, 16'd1);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        shift = 5'd1;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'hfffe, "round -5 / 2 to -2");
        issue(MUL, 16'h00fa, 16'd1);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        shift = 5'd2;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'hffff, "round -6 / 4 to -1");
        shift = 5'd3;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'hffff, "round -6 / 8 to -1");
        shift = 5'd4;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'h0000, "round -6 / 16 to 0");

        // saturation
        multiply_setup(0, 0, 0);
        issue(MUL, 16'd200, 16'd200);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        shift = 5'd0;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'h7fff, "40000 saturates");
        shift = 5'd1;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'd20000, "40000 / 2");
        issue(MUL, 16'd255, 16'd255);
        issue(MAC, 16'd255, 16'd2);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'h7fff, "65535 / 2 rounds to 32768 and saturates");
        shift = 5'd2;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'd16384, "65535 / 4");
        multiply_setup(0, 1, 0);
        issue(MUL, 16'h0080, 16'd255);
        issue(MAC, 16'h0080, 16'd255);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        shift = 5'd0;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'h8000, "-65280 saturates");
        shift = 5'd1;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'h8080, "-65280 / 2");

        // 8 x 64 x 32640 = 16,711,680 must not wrap
        multiply_setup(0, 0, 0);
        issue(MUL, 16'd0, 16'd0);
        for (n = 0; n < 512; n = n + 1) begin
            issue(MAC, 16'd255, 16'd128);
        end
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(16711680, "512 MAC of 32640");
        shift = 5'd9;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'd32640, "16711680 / 512");
        shift = 5'd8;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'h7fff, "16711680 / 256 saturates");
        issue(MUL, 16'd255, 16'd128);
        issue(MACH, 16'd255, 16'd128);
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(32640 + 8355840, "MUL then MACH");

        // rounding needs no 33rd bit
        issue(MUL, 16'd0, 16'd0);
        for (n = 0; n < 129; n = n + 1) begin
            issue(MACH, 16'd255, 16'd255);
        end
        repeat (2) issue(HOLD, 16'h0000, 16'h0000);
        expect_acc(129 * 65025 * 256, "129 MACH of 65025");
        shift = 5'd31;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'd1, "round near 2^31 by 31");
        shift = 5'd30;
        issue(RDACC, 16'h0000, 16'h0000); expect_r(16'd2, "round near 2^31 by 30");

        // a word that writes R leaves ACC alone, and the plain ALU holds on ops 8 to 11
        issue(ADD, 16'd1, 16'd1);
        expect_acc(129 * 65025 * 256, "ADD leaves ACC");
        if (plain_result !== 16'd2) begin
            errors = errors + 1;
            $display("FAIL plain ALU after ADD: %h", plain_result);
        end
        issue(RDACC, 16'd0, 16'd0);
        if (plain_result !== 16'd2) begin
            errors = errors + 1;
            $display("FAIL plain ALU RDACC is HOLD: %h", plain_result);
        end

        // random words against the model
        for (n = 0; n < 40000; n = n + 1) begin
            op = $random(seed) % 16;
            if (n % 7 == 0) op = MAC;
            a = $random(seed);
            b = $random(seed);
            byte_a = $random(seed);
            sign_a = $random(seed);
            sign_b = $random(seed);
            shift = $random(seed);
            @(posedge clk);
            #0.1;
        end

        // a stopped pipeline settles
        op = HOLD;
        repeat (4) @(posedge clk);
        #0.1;
        if (multiplier_busy || alu_busy || plain_busy) begin
            errors = errors + 1;
            $display("FAIL busy flags stay high after the pipeline drained");
        end

        $display("alu_operations_tb: %0d cycles compared, %0d errors", checks, errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule
