// Sequencer of one ALU row: row control word, program counter, loop count and
// the context memory. The program counter runs three cycles ahead of execution,
// which it can because its steps depend only on the control word and the count.
// The word read in cycle t goes from the memory straight into a staging register
// at the end of t+1, moves to the word register at the end of t+2 and executes
// in t+3. The row uses the staged word to read its local registers or
// coefficients a cycle early. The memory clock is the ungated clock.
module row_sequencer (
    input  wire        clk,
    input  wire        row_clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [12:0] count,
    input  wire        context_write,
    input  wire        context_read,
    input  wire        control_write,
    input  wire [6:0]  config_index,
    input  wire [63:0] config_data,
    output wire [63:0] context_data,
    output wire        staged_valid,
    output wire [46:0] staged_word,
    output wire [46:0] word,
    output wire        active
);

    // row control word
    reg  [6:0]  loop_start;
    reg  [6:0]  loop_end;
    reg  [6:0]  end_index;

    always @(posedge row_clk) begin
        if (!rst_n) begin
            loop_start <= 7'd0;
            loop_end <= 7'd0;
            end_index <= 7'd0;
        end
        else if (control_write) begin
            loop_start <= config_data[6:0];
            loop_end <= config_data[14:8];
            end_index <= config_data[22:16];
        end
    end

    // program counter and count
    reg         running;
    reg  [6:0]  pc;
    reg  [12:0] remaining;

    wire        at_loop_end = (pc == loop_end);
    wire        at_end = (pc == end_index);
    wire        loop_again = |remaining[12:1];

    always @(posedge row_clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            pc <= 7'd0;
            remaining <= 13'd0;
        end
        else if (start) begin
            running <= 1'b1;
            pc <= 7'd0;
            remaining <= count;
        end
        else if (running) begin
            if (at_loop_end && loop_again) begin
                remaining <= remaining - 13'd1;
                pc <= loop_start;
            end
            else if (at_end) begin
                running <= 1'b0;
            end
            else begin
                pc <= pc + 7'd1;
            end
        end
    end

    // context memory
    wire        memory_enable = running | context_write | context_read;
    wire [6:0]  memory_address = running ? pc : config_index;
    wire [63:0] memory_data;

    sram_context context_memory (
        .clk         (clk),
        .enable      (memory_enable),
        .write_enable(context_write),
        .address     (memory_address),
        .write_data  (config_data),
        .read_data   (memory_data)
    );

    // staged and executed words
    reg         fetched;
    reg         staged;
    reg         executing;
    reg  [3:0]  staged_op;
    reg         staged_mark;
    reg  [41:0] staged_fields;
    reg  [3:0]  word_op;
    reg         word_mark;
    reg  [41:0] word_fields;

    always @(posedge row_clk) begin
        if (!rst_n) begin
            fetched <= 1'b0;
            staged <= 1'b0;
            executing <= 1'b0;
            staged_op <= 4'd0;
            staged_mark <= 1'b0;
            word_op <= 4'd0;
            word_mark <= 1'b0;
        end
        else begin
            fetched <= running;
            staged <= fetched;
            executing <= staged;
            staged_op <= fetched ? memory_data[3:0] : 4'd0;
            staged_mark <= fetched & memory_data[46];
            word_op <= staged_op;
            word_mark <= staged_mark;
        end
    end

    always @(posedge row_clk) begin
        if (fetched) begin
            staged_fields <= memory_data[45:4];
        end
    end

    always @(posedge row_clk) begin
        if (staged) begin
            word_fields <= staged_fields;
        end
    end

    assign staged_valid = staged;
    assign staged_word = {staged_mark, staged_fields, staged_op};
    assign word = {word_mark, word_fields, word_op};
    assign context_data = memory_data;
    assign active = start | running | fetched | staged | executing;

endmodule
