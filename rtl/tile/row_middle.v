// Middle row: eight ALUs whose "near" and "broadcast" operands come from the
// result registers of the row before.
module row_middle (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [12:0]  count,
    input  wire         context_write,
    input  wire         context_read,
    input  wire         control_write,
    input  wire [6:0]   config_index,
    input  wire [63:0]  config_data,
    output wire [63:0]  context_data,
    input  wire [127:0] previous,
    output wire [127:0] results,
    output wire         active
);

    wire        row_clk;
    wire [46:0] word;
    wire        sequencer_active;
    wire        staged;
    wire [46:0] staged_word;
    wire [7:0]  alu_busy;

    // row clock, held open during reset so every flop sees it
    wire        clock_enable = sequencer_active | (|alu_busy) | control_write | ~rst_n;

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
    wire [15:0] immediate = word[37:22];

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : lane
            wire [15:0] own = results[16 * i +: 16];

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

            // The operand selects are decoded from the staged word into one-hot
            // registers, so the previous results pass only an AND-OR in this row.
            wire [9:0]  select_a;
            wire [9:0]  select_b;

            operand_decode #(
                .LANE (i),
                .FIRST(0),
                .COUNT(10)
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
                .COUNT(10)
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
                .COUNT(10)
            ) mux_a (
                .select    (select_a),
                .candidates({immediate, own, previous}),
                .operand   (operand_a)
            );

            operand_select #(
                .COUNT(10)
            ) mux_b (
                .select    (select_b),
                .candidates({immediate, own, previous}),
                .operand   (operand_b)
            );

            alu #(
                .ACCUMULATOR(0)
            ) unit (
                .clk              (row_clk),
                .rst_n            (rst_n),
                .op               (lane_op),
                .operand_a        (operand_a),
                .operand_b        (operand_b),
                .accumulator_value(16'd0),
                .result           (results[16 * i +: 16]),
                .busy             (alu_busy[i])
            );
        end
    endgenerate

    assign active = sequencer_active | (|alu_busy);

endmodule
