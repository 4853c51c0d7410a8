// Unit bench of the row sequencer: loop_start, loop_end, end and the count
`timescale 1ns / 1ps

module tile_sequencer_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         start = 1'b0;
    reg  [12:0] count = 13'd0;
    reg         context_write = 1'b0;
    reg         context_read = 1'b0;
    reg         control_write = 1'b0;
    reg  [6:0]  config_index = 7'd0;
    reg  [63:0] config_data = 64'd0;

    wire [63:0] context_data;
    wire [46:0] word;
    wire        active;

    always #0.5 clk = ~clk;

    row_sequencer sequencer (
        .clk          (clk),
        .row_clk      (clk),
        .rst_n        (rst_n),
        .start        (start),
        .count        (count),
        .context_write(context_write),
        .context_read (context_read),
        .control_write(control_write),
        .config_index (config_index),
        .config_data  (config_data),
        .context_data (context_data),
        .word         (word),
        .active       (active)
    );

    integer errors = 0;
    integer passes = 0;
    integer words_checked = 0;

    // context word k: op PASS, imm = k, mark = k[0]
    function [63:0] context_word;
        input [6:0] k;
        begin
            context_word = 64'd0;
            context_word[3:0] = 4'd1;
            context_word[37:22] = {9'd0, k};
            context_word[46] = k[0];
            context_word[63:47] = 17'h1abcd;
        end
    endfunction

    // expected sequence of executed words
    integer expected [0:65535];
    integer expected_length;

    task model;
        input [6:0]  loop_start;
        input [6:0]  loop_end;
        input [6:0]  end_index;
        input [12:0] n;
        integer pc;
        integer remaining;
        reg     done;
        begin
            pc = 0;
            remaining = n;
            expected_length = 0;
            done = 1'b0;
            while (!done) begin
                expected[expected_length] = pc;
                expected_length = expected_length + 1;
                if (pc == loop_end && remaining > 1) begin
                    remaining = remaining - 1;
                    pc = loop_start;
                end
                else if (pc == end_index) begin
                    done = 1'b1;
                end
                else begin
                    pc = (pc + 1) % 128;
                end
            end
        end
    endtask

    task run;
        input [6:0]  loop_start;
        input [6:0]  loop_end;
        input [6:0]  end_index;
        input [12:0] n;
        integer cycle;
        integer seen;
        integer first;
        integer last;
        begin
            model(loop_start, loop_end, end_index, n);
            @(negedge clk);
            control_write = 1'b1;
            config_data = {41'd0, 1'b0, end_index, 1'b0, loop_end, 1'b0, loop_start};
            @(negedge clk);
            control_write = 1'b0;
            start = 1'b1;
            count = n;
            @(negedge clk);
            start = 1'b0;
            count = 13'dx;
            cycle = 1;
            seen = 0;
            first = -1;
            last = -1;
            while (active) begin
                if (word[3:0] != 4'd0) begin
                    if (first < 0) first = cycle;
                    if (last >= 0 && last != cycle - 1) begin
                        errors = errors + 1;
                        $display("FAIL pass %0d: gap before word %0d", passes, seen);
                    end
                    last = cycle;
                    if (seen >= expected_length || word[28:22] != expected[seen] || word[46] != expected[seen] % 2) begin
                        if (errors < 20) $display("FAIL pass %0d: word %0d is %0d, expected %0d", passes, seen, word[28:22], expected[seen]);
                        errors = errors + 1;
                    end
                    seen = seen + 1;
                    words_checked = words_checked + 1;
                end
                @(negedge clk);
                cycle = cycle + 1;
            end
            if (seen != expected_length) begin
                errors = errors + 1;
                $display("FAIL pass %0d: %0d words executed, expected %0d", passes, seen, expected_length);
            end
            // start pulse in cycle 0, first fetch in 1, first execution in 4
            if (first != 4) begin
                errors = errors + 1;
                $display("FAIL pass %0d: first word executed in cycle %0d after start", passes, first - 1);
            end
            passes = passes + 1;
        end
    endtask

    integer k;
    integer seed = 11;
    reg [6:0] random_start;
    reg [6:0] random_end;
    reg [6:0] random_stop;

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        if (active || word[3:0] != 4'd0 || word[46]) begin
            errors = errors + 1;
            $display("FAIL sequencer active during reset");
        end
        rst_n = 1'b1;

        // fill the context memory
        for (k = 0; k < 128; k = k + 1) begin
            context_write = 1'b1;
            config_index = k;
            config_data = context_word(k);
            @(negedge clk);
        end
        context_write = 1'b0;

        // read back a few words in the cycle after the read
        for (k = 0; k < 128; k = k + 37) begin
            context_read = 1'b1;
            config_index = k;
            @(negedge clk);
            context_read = 1'b0;
            if (context_data !== context_word(k)) begin
                errors = errors + 1;
                $display("FAIL read back of word %0d: %h", k, context_data);
            end
        end

        // the control word is 0 after reset: one word, executed once
        @(negedge clk);
        start = 1'b1;
        count = 13'd9;
        @(negedge clk);
        start = 1'b0;
        k = 0;
        while (active) begin
            if (word[3:0] != 4'd0) k = k + 1;
            @(negedge clk);
        end
        if (k != 9) begin
            errors = errors + 1;
            $display("FAIL reset control word: %0d words, expected 9", k);
        end

        run(7'd0, 7'd15, 7'd15, 13'd3);
        run(7'd0, 7'd0, 7'd0, 13'd5);
        run(7'd1, 7'd16, 7'd16, 13'd4);
        run(7'd0, 7'd15, 7'd15, 13'd1);
        run(7'd2, 7'd10, 7'd5, 13'd4);
        run(7'd50, 7'd5, 7'd10, 13'd2);
        run(7'd3, 7'd3, 7'd9, 13'd6);
        run(7'd127, 7'd127, 7'd2, 13'd3);
        run(7'd0, 7'd127, 7'd127, 13'd2);
        run(7'd0, 7'd0, 7'd0, 13'd4096);
        run(7'd4, 7'd7, 7'd7, 13'd4096);

        for (k = 0; k < 40; k = k + 1) begin
            random_start = $random(seed);
            random_end = $random(seed);
            random_stop = $random(seed);
            if (k % 2 == 0) begin
                random_start = random_start % 16;
                random_end = random_start + (random_end % 8);
                random_stop = random_end + (random_stop % 4);
            end
            run(random_start, random_end, random_stop, 1 + ($unsigned($random(seed)) % 9));
        end

        $display("tile_sequencer_tb: %0d passes, %0d words checked, %0d errors", passes, words_checked, errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule
