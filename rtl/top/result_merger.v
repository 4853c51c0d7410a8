// Result merger: collects the tiles' result words and drives the result port
//
// Each tile's words pass a register stage and a two-entry buffer, which matches the two credits a
// tile holds after reset, and every word that leaves the buffer returns one credit. Search words
// are merged as they arrive (lowest score, ties to the lowest tile), and the record is sent once
// every tile of the search has reported. Lane records go out one tile pass at a time, and at the
// end of a pass a ready search record goes first, then the lowest tile with records waiting. The
// port register has a skid register behind it, so res_ready reaches only those two registers.
module result_merger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_enable,
    input  wire [3:0]   out_valid,
    input  wire [3:0]   out_kind,
    input  wire [3:0]   out_last,
    input  wire [511:0] out_data,
    output reg  [3:0]   out_credit,
    output wire [3:0]   tile_result,
    input  wire         search_start,
    input  wire [3:0]   search_mask,
    output reg          search_pending,
    output wire         res_valid,
    input  wire         res_ready,
    output reg  [127:0] res_data,
    output reg          res_kind,
    output reg  [1:0]   res_tile,
    output reg          res_last
);

    // tile buffers, the head entry in its own register
    wire [3:0]   head_valid;
    wire [3:0]   head_kind;
    wire [3:0]   head_last;
    wire [511:0] head_data;
    wire [3:0]   pop;

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : buffer
            reg         in_valid;
            reg [129:0] in_word;
            reg         first_valid;
            reg         second_valid;
            reg [129:0] first;
            reg [129:0] second;

            always @(posedge clk) begin
                if (!rst_n)
                    in_valid <= 1'b0;
                else
                    in_valid <= out_valid[tile];
            end

            always @(posedge clk) begin
                in_word <= {out_kind[tile], out_last[tile], out_data[128*tile+127:128*tile]};
            end

            // The tile sends only while it holds a credit, so a word never arrives with both
            // entries full.
            wire refill = pop[tile] & second_valid;
            wire fill_first = in_valid & (pop[tile] ? ~second_valid : ~first_valid);
            wire fill_second = in_valid & ~fill_first;

            always @(posedge clk) begin
                if (!rst_n) begin
                    first_valid <= 1'b0;
                    second_valid <= 1'b0;
                end
                else begin
                    first_valid <= refill | fill_first | (first_valid & ~pop[tile]);
                    second_valid <= fill_second | (second_valid & ~pop[tile]);
                end
            end

            always @(posedge clk) begin
                if (refill)
                    first <= second;
                else if (fill_first)
                    first <= in_word;
                if (fill_second)
                    second <= in_word;
            end

            assign tile_result[tile] = in_valid;
            assign head_valid[tile] = first_valid;
            assign head_kind[tile] = first[129];
            assign head_last[tile] = first[128];
            assign head_data[128*tile+127:128*tile] = first[127:0];
        end
    endgenerate

    // search merge, one search word a cycle
    wire [3:0] search_word = head_valid & ~head_kind;
    wire [3:0] search_pick = search_word & (~search_word + 1'b1);
    wire [1:0] search_tile = {search_pick[3] | search_pick[2], search_pick[3] | search_pick[1]};

    wire [47:0] picked_word = ({48{search_pick[0]}} & head_data[47:0])
                            | ({48{search_pick[1]}} & head_data[175:128])
                            | ({48{search_pick[2]}} & head_data[303:256])
                            | ({48{search_pick[3]}} & head_data[431:384]);

    reg [3:0]  expected;
    reg [3:0]  reported;
    reg        have_best;
    reg        record_sent;
    reg [15:0] best_score;
    reg [1:0]  best_tile;
    reg [4:0]  best_x;
    reg [5:0]  best_y;
    reg [15:0] best_number;

    wire [15:0]  picked_score = picked_word[15:0];
    wire         merge = |search_word;
    wire         better = ~have_best | (picked_score < best_score) | ((picked_score == best_score) & (search_tile < best_tile));
    wire         record_ready = search_pending & have_best & (reported == expected) & ~record_sent;
    wire [127:0] record = {80'd0, best_number, 2'd0, best_y, 3'd0, best_x, best_score};

    // next record
    reg       burst_active;
    reg [1:0] burst_tile;
    reg       skid_valid;

    wire [3:0] lane_word = head_valid & head_kind;
    wire [3:0] lane_pick = lane_word & (~lane_word + 1'b1);
    wire [1:0] lowest_lane_tile = {lane_pick[3] | lane_pick[2], lane_pick[3] | lane_pick[1]};
    wire [1:0] lane_tile = burst_active ? burst_tile : lowest_lane_tile;
    wire       lane_ready = burst_active ? lane_word[burst_tile] : (|lane_word & ~record_ready);
    wire       send_record = ~skid_valid & ~burst_active & record_ready;
    wire       send_lane = ~skid_valid & lane_ready;
    wire       send = send_record | send_lane;

    reg [127:0] lane_data;

    always @(*) begin
        case (lane_tile)
            2'd0:    lane_data = head_data[127:0];
            2'd1:    lane_data = head_data[255:128];
            2'd2:    lane_data = head_data[383:256];
            default: lane_data = head_data[511:384];
        endcase
    end

    wire [3:0]   lane_pop = send_lane ? (4'd1 << lane_tile) : 4'd0;
    wire [131:0] next_record = send_record ? {1'b0, best_tile, 1'b1, record} : {1'b1, lane_tile, head_last[lane_tile], lane_data};

    assign pop = lane_pop | (merge ? search_pick : 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            burst_tile <= 2'd0;
        end
        else if (send_lane) begin
            burst_active <= ~head_last[lane_tile];
            burst_tile <= lane_tile;
        end
    end

    // port and skid registers
    reg         res_valid_q;
    reg [131:0] skid;

    assign res_valid = res_valid_q & port_enable;

    wire transfer = res_valid & res_ready;
    wire port_free = ~res_valid_q | transfer;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
            skid_valid <= 1'b0;
            res_kind <= 1'b0;
            res_tile <= 2'd0;
            res_last <= 1'b0;
        end
        else begin
            if (port_free) begin
                res_valid_q <= skid_valid | send;
                if (skid_valid)
                    {res_kind, res_tile, res_last} <= skid[131:128];
                else if (send)
                    {res_kind, res_tile, res_last} <= next_record[131:128];
            end
            skid_valid <= (skid_valid | send) & ~port_free;
        end
    end

    always @(posedge clk) begin
        if (port_free)
            res_data <= skid_valid ? skid[127:0] : next_record[127:0];
        if (send)
            skid <= next_record;
    end

    // search state
    always @(posedge clk) begin
        if (!rst_n) begin
            search_pending <= 1'b0;
            expected <= 4'd0;
            reported <= 4'd0;
            have_best <= 1'b0;
            record_sent <= 1'b0;
            best_tile <= 2'd0;
        end
        else begin
            if (search_start) begin
                search_pending <= 1'b1;
                expected <= search_mask;
                reported <= 4'd0;
                have_best <= 1'b0;
                record_sent <= 1'b0;
            end
            else begin
                if (merge) begin
                    reported <= reported | search_pick;
                    have_best <= 1'b1;
                    if (better)
                        best_tile <= search_tile;
                end
                if (send_record)
                    record_sent <= 1'b1;
                if (transfer & ~res_kind)
                    search_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (merge & better) begin
            best_score <= picked_score;
            best_x <= picked_word[20:16];
            best_y <= picked_word[29:24];
            best_number <= picked_word[47:32];
        end
    end

    // credits
    always @(posedge clk) begin
        if (!rst_n)
            out_credit <= 4'd0;
        else
            out_credit <= pop;
    end

endmodule
