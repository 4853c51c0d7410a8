// Tile result unit. In a search pass each last-row sample is scored as
// R[0] + R[2] + R[4] + R[6], and the lowest score is kept with the candidate
// number and position that counters step in raster order. In a lane pass the
// samples are kept as records, eight at most. Once the pass has ended the unit
// sends the search word or the records in order, one word for each credit held.
module result_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pass_start,
    input  wire         pass_kind,
    input  wire [4:0]   pass_x0,
    input  wire [5:0]   pass_y0,
    input  wire [5:0]   pass_nx,
    input  wire         sample,
    input  wire         sample_twice,
    input  wire [127:0] sample_data,
    input  wire         pass_end,
    input  wire         out_credit,
    output reg          out_valid,
    output reg          out_kind,
    output reg          out_last,
    output reg  [127:0] out_data,
    output reg          ctl_overflow,
    output reg          results_sent
);

    wire        search_sample = sample & ~pass_kind;
    wire        lane_sample = sample & pass_kind;

    // score, summed over two cycles
    reg  [15:0] pair_low;
    reg  [15:0] pair_high;
    reg         pair_valid;
    reg         pair_twice;
    reg  [15:0] score;
    reg         score_valid;
    reg         score_twice;

    always @(posedge clk) begin
        if (search_sample) begin
            pair_low <= sample_data[15:0] + sample_data[47:32];
            pair_high <= sample_data[79:64] + sample_data[111:96];
        end
        if (pair_valid) begin
            score <= pair_low + pair_high;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_twice <= 1'b0;
            score_valid <= 1'b0;
            score_twice <= 1'b0;
        end
        else begin
            pair_valid <= search_sample;
            pair_twice <= search_sample & sample_twice;
            score_valid <= pair_valid;
            score_twice <= pair_twice;
        end
    end

    // candidate counters
    reg  [15:0] candidate;
    reg  [5:0]  column;
    reg  [4:0]  candidate_x;
    reg  [5:0]  candidate_y;

    wire [5:0]  last_column = pass_nx - 6'd1;

    wire        wrap_first = (column == last_column);
    wire [5:0]  column_first = wrap_first ? 6'd0 : column + 6'd1;
    wire [4:0]  x_first = wrap_first ? pass_x0 : candidate_x + 5'd1;
    wire [5:0]  y_first = wrap_first ? candidate_y + 6'd1 : candidate_y;

    wire        wrap_second = (column_first == last_column);
    wire [5:0]  column_second = wrap_second ? 6'd0 : column_first + 6'd1;
    wire [4:0]  x_second = wrap_second ? pass_x0 : x_first + 5'd1;
    wire [5:0]  y_second = wrap_second ? y_first + 6'd1 : y_first;

    // best score
    reg  [15:0] best_score;
    reg  [15:0] best_candidate;
    reg  [4:0]  best_x;
    reg  [5:0]  best_y;

    wire        better = (score < best_score);

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate <= 16'd0;
            column <= 6'd0;
            candidate_x <= 5'd0;
            candidate_y <= 6'd0;
            best_score <= 16'hffff;
            best_candidate <= 16'd0;
            best_x <= 5'd0;
            best_y <= 6'd0;
        end
        else if (pass_start) begin
            candidate <= 16'd0;
            column <= 6'd0;
            candidate_x <= pass_x0;
            candidate_y <= pass_y0;
            best_score <= 16'hffff;
            best_candidate <= 16'd0;
            best_x <= pass_x0;
            best_y <= pass_y0;
        end
        else if (score_valid) begin
            if (score_twice) begin
                candidate <= candidate + 16'd2;
                column <= column_second;
                candidate_x <= x_second;
                candidate_y <= y_second;
            end
            else begin
                candidate <= candidate + 16'd1;
                column <= column_first;
                candidate_x <= x_first;
                candidate_y <= y_first;
            end
            if (better) begin
                best_score <= score;
                best_candidate <= candidate;
                best_x <= candidate_x;
                best_y <= candidate_y;
            end
        end
    end

    // lane records
    wire [1023:0] record_flat;
    reg  [3:0]   record_count;
    reg  [1:0]   drops_pending;

    wire [3:0]   second_slot = record_count + 4'd1;
    wire         first_fits = ~record_count[3];
    wire         second_fits = ~second_slot[3];
    wire [1:0]   dropped = (lane_sample & ~first_fits ? 2'd1 : 2'd0) + (lane_sample & sample_twice & ~second_fits ? 2'd1 : 2'd0);
    wire [2:0]   drops_total = {1'b0, drops_pending} + {1'b0, dropped};

    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : slot
            wire write_first = lane_sample & (record_count == e);
            wire write_second = lane_sample & sample_twice & (second_slot == e);

            reg  [127:0] value;

            always @(posedge clk) begin
                if (write_first || write_second) begin
                    value <= sample_data;
                end
            end

            assign record_flat[128 * e +: 128] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            record_count <= 4'd0;
            drops_pending <= 2'd0;
            ctl_overflow <= 1'b0;
        end
        else begin
            if (pass_start) begin
                record_count <= 4'd0;
            end
            else if (lane_sample) begin
                if (sample_twice && second_fits) begin
                    record_count <= record_count + 4'd2;
                end
                else if (first_fits) begin
                    record_count <= record_count + 4'd1;
                end
            end
            ctl_overflow <= (drops_total != 3'd0);
            drops_pending <= (drops_total == 3'd0) ? 2'd0 : drops_total[1:0] - 2'd1;
        end
    end

    // credits
    reg         credit_return;
    reg  [1:0]  credits;
    reg         sending;
    reg  [2:0]  send_index;

    wire        scores_pending = pair_valid | score_valid;
    wire        send = sending & ~scores_pending & (credits != 2'd0);
    wire [3:0]  send_total = pass_kind ? record_count : 4'd1;
    wire        send_final = ({1'b0, send_index} == send_total - 4'd1);
    wire        nothing_to_send = (send_total == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            credits <= 2'd2;
        end
        else begin
            credit_return <= out_credit;
            credits <= credits - {1'b0, send} + {1'b0, credit_return};
        end
    end

    // sending
    wire [127:0] search_word = {80'd0, best_candidate, 2'd0, best_y, 3'd0, best_x, best_score};

    always @(posedge clk) begin
        if (!rst_n) begin
            sending <= 1'b0;
            send_index <= 3'd0;
            results_sent <= 1'b0;
            out_valid <= 1'b0;
            out_kind <= 1'b0;
            out_last <= 1'b0;
        end
        else begin
            results_sent <= 1'b0;
            out_valid <= send;
            if (pass_end) begin
                sending <= ~nothing_to_send;
                send_index <= 3'd0;
                results_sent <= nothing_to_send;
            end
            else if (send) begin
                send_index <= send_index + 3'd1;
                if (send_final) begin
                    sending <= 1'b0;
                    results_sent <= 1'b1;
                end
            end
            if (send) begin
                out_kind <= pass_kind;
                out_last <= send_final;
            end
        end
    end

    always @(posedge clk) begin
        if (send) begin
            out_data <= pass_kind ? record_flat[128 * send_index +: 128] : search_word;
        end
    end

endmodule
