// Last row: the middle-row datapath plus a multiply-accumulate and eight 8-bit
// coefficients per ALU, read by source 4 as signed values and, as in row 0,
// fetched in the cycle before the word executes. The row also flags
// the cycles in which its results are to be scored or emitted. A marked word is
// sampled in the cycle after it writes R, so an ABSD is sampled one cycle later
// than the other operations, and when a marked ABSD is followed by a marked word
// that it keeps from writing, both samples fall in one cycle and are flagged as two.
module row_last (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [12:0]  count,
    input  wire         context_write,
    input  wire         context_read,
    input  wire         control_write,
    input  wire         coefficient_write,
    input  wire [6:0]   config_index,
    input  wire [63:0]  config_data,
    output wire [63:0]  context_data,
    input  wire [127:0] previous,
    output wire [127:0] results,
    output wire         sample,
    output wire         sample_twice,
    output wire         active
);

    wire        row_clk;
    wire [46:0] word;
    wire        sequencer_active;
    wire        staged;
    wire [46:0] staged_word;
    wire [7:0]  alu_busy;
    wire [7:0]  multiplier_busy;
    wire        marks_pending;

    // row clock, held open during reset so every flop sees it
    wire        pipeline_busy = (|alu_busy) | (|multiplier_busy) | marks_pending;
    wire        clock_enable = sequencer_active | pipeline_busy | control_write | coefficient_write | ~rst_n;

    clock_gate row_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
    );

    row_sequencer sequencer (
        .clk          (clk),
        .row_clk      (row_clk),
        .rst_n        (rst_n),
        .start        (start),
        .count        (count),
        .context_write(context_write),
        .context_read (context_read),
        .control_write(control_write),
        .config_index (config_index),
        .config_data  (config_data),
        .context_data (context_data),
        .staged_valid (staged),
        .staged_word  (staged_word),
        .word         (word),
        .active       (sequencer_active)
    );

    // context word fields
    wire [3:0]  op = word[3:0];
    wire [2:0]  next_coefficient_index = staged_word[20:18];
    wire [15:0] immediate = word[37:22];
    wire        byte_a = word[38];
    wire        sign_a = word[39];
    wire        sign_b = word[40];
    wire        mark = word[46];

    // sample flags
    reg         mark_early;
    reg         mark_absd;
    reg         mark_late;

    always @(posedge row_clk) begin
        if (!rst_n) begin
            mark_early <= 1'b0;
            mark_absd <= 1'b0;
            mark_late <= 1'b0;
        end
        else begin
            mark_early <= mark & (op != 4'd4);
            mark_absd <= mark & (op == 4'd4);
            mark_late <= mark_absd;
        end
    end

    assign marks_pending = mark_early | mark_absd | mark_late;
    assign sample = mark_early | mark_late;
    assign sample_twice = mark_early & mark_late;

    genvar i;
    genvar k;

    generate
        for (i = 0; i < 8; i = i + 1) begin : lane
            wire [15:0] own = results[16 * i +: 16];

            // coefficients
            wire [63:0] coefficient_flat;

            for (k = 0; k < 8; k = k + 1) begin : coefficient
                localparam [2:0] INDEX = k;

                reg [7:0] value;

                always @(posedge row_clk) begin
                    if (coefficient_write && (config_index[2:0] == INDEX)) begin
                        value <= config_data[8 * i +: 8];
                    end
                end

                assign coefficient_flat[8 * k +: 8] = value;
            end

            reg  [7:0]  coefficient_value;

            always @(posedge row_clk) begin
                if (staged) begin
                    coefficient_value <= coefficient_flat[8 * next_coefficient_index +: 8];
                end
            end

            wire [15:0] local_value = {{8{coefficient_value[7]}}, coefficient_value};

            // Each lane keeps its own copy of the word's op, loaded from the
            // staged word, to keep its fan-out local. The copies are marked keep
            // because synthesis would merge them.
            reg  [3:0]  lane_op;

            (* keep *)
            always @(posedge row_clk) begin
                if (!rst_n) begin
                    lane_op <= 4'd0;
                end
                else begin
                    lane_op <= staged_word[3:0];
                end
            end

            // one-hot operand selects
            wire [10:0] select_a;
            wire [10:0] select_b;

            operand_decode #(
                .LANE (i),
                .FIRST(0),
                .COUNT(11)
            ) decode_a (
                .clk   (row_clk),
                .load  (staged),
                .source(staged_word[6:4]),
                .offset(staged_word[9:7]),
                .select(select_a)
            );

            operand_decode #(
                .LANE (i),
                .FIRST(0),
                .COUNT(11)
            ) decode_b (
                .clk   (row_clk),
                .load  (staged),
                .source(staged_word[13:11]),
                .offset(staged_word[16:14]),
                .select(select_b)
            );

            wire [15:0] operand_a;
            wire [15:0] operand_b;

            operand_select #(
                .COUNT(11)
            ) mux_a (
                .select    (select_a),
                .candidates({local_value, immediate, own, previous}),
                .operand   (operand_a)
            );

            operand_select #(
                .COUNT(11)
            ) mux_b (
                .select    (select_b),
                .candidates({local_value, immediate, own, previous}),
                .operand   (operand_b)
            );

            // lane copy of the RDACC shift
            reg  [4:0]  lane_shift;

            (* keep *)
            always @(posedge row_clk) begin
                if (staged) begin
                    lane_shift <= staged_word[45:41];
                end
            end

            wire [15:0] rounded;

            multiply_accumulate multiplier (
                .clk      (row_clk),
                .rst_n    (rst_n),
                .op       (lane_op),
                .operand_a(operand_a),
                .operand_b(operand_b),
                .byte_a   (byte_a),
                .sign_a   (sign_a),
                .sign_b   (sign_b),
                .shift    (lane_shift),
                .rounded  (rounded),
                .busy     (multiplier_busy[i])
            );

            alu #(
                .ACCUMULATOR(1)
            ) unit (
                .clk              (row_clk),
                .rst_n            (rst_n),
                .op               (lane_op),
                .operand_a        (operand_a),
                .operand_b        (operand_b),
                .accumulator_value(rounded),
                .result           (results[16 * i +: 16]),
                .busy             (alu_busy[i])
            );
        end
    endgenerate

    assign active = sequencer_active | pipeline_busy;

endmodule
