// Row 0: eight ALUs fed from the window bus, with sixteen local registers per
// ALU that hold the current block. Operand "near" sees only lanes i, i+1, i+8
// and i+9 of the bus. Current-block beat b writes local register 2b of ALU i
// with lane i and register 2b+1 with lane i+8. The local register named by a
// word is read in the cycle before the word executes, from the staged word,
// which keeps the 16:1 read out of the row stage.
module row_first (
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
    input  wire         local_write,
    input  wire [2:0]   local_beat,
    input  wire [255:0] local_data,
    input  wire [255:0] window,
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
    wire        clock_enable = sequencer_active | (|alu_busy) | control_write | local_write | ~rst_n;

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
    wire [3:0]  next_local_index = staged_word[21:18];
    wire [15:0] immediate = word[37:22];

    genvar i;
    genvar k;

    generate
        for (i = 0; i < 8; i = i + 1) begin : lane

            // local registers
            wire [255:0] local_flat;

            for (k = 0; k < 16; k = k + 1) begin : entry
                localparam [3:0] ENTRY = k;

                reg [15:0] value;

                always @(posedge row_clk) begin
                    if (local_write && (local_beat == ENTRY[3:1])) begin
                        value <= local_data[16 * (i + 8 * (k % 2)) +: 16];
                    end
                end

                assign local_flat[16 * k +: 16] = value;
            end

            reg  [15:0] local_value;

            always @(posedge row_clk) begin
                if (staged) begin
                    local_value <= local_flat[16 * next_local_index +: 16];
                end
            end

            // near lanes i, i+1, i+8, i+9
            wire [15:0] lane_0 = window[16 * i +: 16];
            wire [15:0] lane_1 = window[16 * ((i + 1) % 16) +: 16];
            wire [15:0] lane_8 = window[16 * (i + 8) +: 16];
            wire [15:0] lane_9 = window[16 * ((i + 9) % 16) +: 16];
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

            // one-hot operand selects
            wire [6:0]  select_a;
            wire [6:0]  select_b;

            operand_decode #(
                .LANE (i),
                .FIRST(1),
                .COUNT(7)
            ) decode_a (
                .clk   (row_clk),
                .load  (staged),
                .source(staged_word[6:4]),
                .offset({1'b0, staged_word[8:7]}),
                .select(select_a)
            );

            operand_decode #(
                .LANE (i),
                .FIRST(1),
                .COUNT(7)
            ) decode_b (
                .clk   (row_clk),
                .load  (staged),
                .source(staged_word[13:11]),
                .offset({1'b0, staged_word[15:14]}),
                .select(select_b)
            );

            wire [15:0] operand_a;
            wire [15:0] operand_b;

            operand_select #(
                .COUNT(7)
            ) mux_a (
                .select    (select_a),
                .candidates({local_value, immediate, own, lane_9, lane_8, lane_1, lane_0}),
                .operand   (operand_a)
            );

            operand_select #(
                .COUNT(7)
            ) mux_b (
                .select    (select_b),
                .candidates({local_value, immediate, own, lane_9, lane_8, lane_1, lane_0}),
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
