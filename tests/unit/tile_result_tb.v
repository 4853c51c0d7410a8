// Unit bench of the tile result unit: scoring, candidate counters, lane records and credits
`timescale 1ns / 1ps

module tile_result_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          pass_start = 1'b0;
    reg          pass_kind = 1'b0;
    reg  [4:0]   pass_x0 = 5'd0;
    reg  [5:0]   pass_y0 = 6'd0;
    reg  [5:0]   pass_nx = 6'd0;
    reg          sample = 1'b0;
    reg          sample_twice = 1'b0;
    reg  [127:0] sample_data = 128'd0;
    reg          pass_end = 1'b0;
    reg          out_credit = 1'b0;

    wire         out_valid;
    wire         out_kind;
    wire         out_last;
    wire [127:0] out_data;
    wire         ctl_overflow;
    wire         results_sent;

    always #0.5 clk = ~clk;

    result_unit dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pass_start  (pass_start),
        .pass_kind   (pass_kind),
        .pass_x0     (pass_x0),
        .pass_y0     (pass_y0),
        .pass_nx     (pass_nx),
        .sample      (sample),
        .sample_twice(sample_twice),
        .sample_data (sample_data),
        .pass_end    (pass_end),
        .out_credit  (out_credit),
        .out_valid   (out_valid),
        .out_kind    (out_kind),
        .out_last    (out_last),
        .out_data    (out_data),
        .ctl_overflow(ctl_overflow),
        .results_sent(results_sent)
    );

    integer errors = 0;
    integer seed = 3;
    integer cycle = 0;
    integer credit_hold = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // words seen at the port, and credits returned after a delay
    reg [129:0] received [0:4095];
    integer     received_count = 0;
    integer     overflow_count = 0;
    integer     sent_pulses = 0;
    integer     outstanding = 0;
    integer     due [0:4095];
    integer     due_head = 0;
    integer     due_tail = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (out_valid) begin
                received[received_count] = {out_kind, out_last, out_data};
                received_count = received_count + 1;
                due[due_tail] = cycle + 1 + credit_hold + ($unsigned($random(seed)) % 4);
                due_tail = due_tail + 1;
            end
            outstanding = outstanding + (out_valid ? 1 : 0) - (out_credit ? 1 : 0);
            if (outstanding > 2) begin
                errors = errors + 1;
                $display("FAIL word sent without a credit at cycle %0d", cycle);
            end
            if (ctl_overflow) overflow_count = overflow_count + 1;
            if (results_sent) sent_pulses = sent_pulses + 1;
        end
    end

    always @(negedge clk) begin
        out_credit = 1'b0;
        if (due_head < due_tail && due[due_head] <= cycle) begin
            out_credit = 1'b1;
            due_head = due_head + 1;
        end
    end

    // expected search result
    integer    columns;
    integer    candidate;
    integer    best_score;
    integer    best_candidate;
    reg [127:0] lane_expected [0:63];
    integer    lane_count;

    task start;
        input       kind;
        input [4:0] x0;
        input [5:0] y0;
        input [5:0] nx;
        begin
            @(negedge clk);
            pass_start = 1'b1;
            pass_kind = kind;
            pass_x0 = x0;
            pass_y0 = y0;
            pass_nx = nx;
            @(negedge clk);
            pass_start = 1'b0;
            columns = (nx == 0) ? 64 : nx;
            candidate = 0;
            best_score = 65536;
            best_candidate = 0;
            lane_count = 0;
        end
    endtask

    task give;
        input         twice;
        input [127:0] data;
        input integer gap;
        integer score;
        integer copies;
        begin
            sample = 1'b1;
            sample_twice = twice;
            sample_data = data;
            score = (data[15:0] + data[47:32] + data[79:64] + data[111:96]) % 65536;
            for (copies = 0; copies < (twice ? 2 : 1); copies = copies + 1) begin
                if (score < best_score) begin
                    best_score = score;
                    best_candidate = candidate;
                end
                candidate = candidate + 1;
                lane_expected[lane_count] = data;
                lane_count = lane_count + 1;
            end
            @(negedge clk);
            sample = 1'b0;
            sample_twice = 1'bx;
            sample_data = 128'dx;
            repeat (gap) @(negedge clk);
        end
    endtask

    task finish_search;
        input [4:0] x0;
        input [5:0] y0;
        integer first;
        integer limit;
        reg [127:0] word;
        begin
            first = received_count;
            repeat (2) @(negedge clk);
            pass_end = 1'b1;
            @(negedge clk);
            pass_end = 1'b0;
            limit = 0;
            while (received_count == first && limit < 200) begin
                @(negedge clk);
                limit = limit + 1;
            end
            repeat (3) @(negedge clk);
            if (best_score == 65536) best_score = 16'hffff;
            word = {80'd0, best_candidate[15:0], 2'd0, 6'((y0 + best_candidate / columns) % 64),
                    3'd0, 5'((x0 + best_candidate % columns) % 32), best_score[15:0]};
            if (received_count != first + 1 || received[first] !== {1'b0, 1'b1, word}) begin
                errors = errors + 1;
                $display("FAIL search: %0d words, got %h, expected %h", received_count - first, received[first], word);
            end
        end
    endtask

    task finish_lanes;
        integer first;
        integer limit;
        integer k;
        integer kept;
        begin
            first = received_count;
            kept = (lane_count > 8) ? 8 : lane_count;
            repeat (2) @(negedge clk);
            pass_end = 1'b1;
            @(negedge clk);
            pass_end = 1'b0;
            limit = 0;
            while (received_count < first + kept && limit < 400) begin
                @(negedge clk);
                limit = limit + 1;
            end
            repeat (12) @(negedge clk);
            if (received_count != first + kept) begin
                errors = errors + 1;
                $display("FAIL lanes: %0d words, expected %0d", received_count - first, kept);
            end
            for (k = 0; k < kept; k = k + 1) begin
                if (received[first + k] !== {1'b1, k == kept - 1, lane_expected[k]}) begin
                    errors = errors + 1;
                    $display("FAIL lane record %0d of %0d", k, kept);
                end
            end
        end
    endtask

    function [127:0] scored;
        input integer total;
        reg [127:0] data;
        integer part;
        begin
            data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            part = total / 4;
            data[15:0] = part;
            data[47:32] = part;
            data[79:64] = part;
            data[111:96] = total - 3 * part;
            scored = data;
        end
    endfunction

    integer pass;
    integer n;
    integer count;
    integer sent_before;
    reg [4:0] x0;
    reg [5:0] y0;
    reg [5:0] nx;

    initial begin
        repeat (3) @(negedge clk);
        if (out_valid !== 1'b0 || ctl_overflow !== 1'b0 || results_sent !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL outputs during reset");
        end
        rst_n = 1'b1;
        @(negedge clk);

        // a pass without scores
        start(1'b0, 5'd7, 6'd9, 6'd3);
        finish_search(5'd7, 6'd9);

        // searches with ties, doubled samples and wrapping positions
        for (pass = 0; pass < 60; pass = pass + 1) begin
            x0 = $random(seed);
            y0 = $random(seed);
            nx = (pass % 5 == 0) ? 6'd1 : $random(seed);
            start(1'b0, x0, y0, nx);
            count = 1 + ($unsigned($random(seed)) % 150);
            for (n = 0; n < count; n = n + 1) begin
                give(($unsigned($random(seed)) % 4) == 0, scored(200 + ($unsigned($random(seed)) % 6)), $unsigned($random(seed)) % 3);
            end
            if (pass % 7 == 0) begin
                // a wrapping score sum must compare as 16 bits
                give(1'b0, {16'd0, 16'hffff, 16'd0, 16'h0001, 16'd0, 16'd0, 16'd0, 16'd0}, 0);
                give(1'b0, {16'd0, 16'h8000, 16'd0, 16'h8000, 16'd0, 16'h0000, 16'd0, 16'h0003}, 0);
            end
            finish_search(x0, y0);
        end

        // lane passes with up to a dozen records, and slow credits
        for (pass = 0; pass < 40; pass = pass + 1) begin
            credit_hold = (pass % 3 == 0) ? 20 : 0;
            start(1'b1, 5'd0, 6'd0, 6'd0);
            sent_before = overflow_count;
            count = $unsigned($random(seed)) % 12;
            while (lane_count < count) begin
                give(($unsigned($random(seed)) % 3) == 0, {$random(seed), $random(seed), $random(seed), $random(seed)}, $unsigned($random(seed)) % 2);
            end
            finish_lanes;
            if (overflow_count - sent_before != ((lane_count > 8) ? lane_count - 8 : 0)) begin
                errors = errors + 1;
                $display("FAIL %0d overflow pulses for %0d records", overflow_count - sent_before, lane_count);
            end
        end

        if (sent_pulses != 101) begin
            errors = errors + 1;
            $display("FAIL %0d results_sent pulses for 101 passes", sent_pulses);
        end

        $display("tile_result_tb: %0d words received, %0d overflow pulses, %0d errors", received_count, overflow_count, errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule
