// Behavioural malambo_tile for the top's unit bench
module malambo_tile #(
    // The bench checks configuration of rows 0 to 3.
    parameter ROWS = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [1:0]   tile_id,
    input  wire         bc_valid,
    input  wire         bc_kind,
    input  wire         bc_half,
    input  wire [7:0]   bc_addr,
    input  wire [255:0] bc_data,
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [4:0]   cfg_rows,
    input  wire [1:0]   cfg_target,
    input  wire [6:0]   cfg_index,
    input  wire [63:0]  cfg_wdata,
    output reg          cfg_rvalid,
    output reg  [63:0]  cfg_rdata,
    output reg          cfg_done,
    input  wire         ctl_start,
    input  wire         ctl_kind,
    input  wire         ctl_half,
    input  wire [4:0]   ctl_x0,
    input  wire [5:0]   ctl_y0,
    input  wire [5:0]   ctl_nx,
    input  wire [5:0]   ctl_ny,
    input  wire [3:0]   ctl_period,
    output reg          ctl_busy,
    output reg          ctl_overflow,
    output reg          out_valid,
    output reg          out_kind,
    output reg          out_last,
    output reg  [127:0] out_data,
    input  wire         out_credit,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // The model runs no kernels. A pass lasts pass_cycles cycles and then sends one search word
    // with search_score, or lane_records lane records, under the tile's credit rules.
    integer    pass_cycles = 40;
    integer    lane_records = 1;
    reg [15:0] search_score = 16'hFFFF;

    // bench logs, kept through resets
    integer     passes = 0;
    integer     protocol_errors = 0;
    integer     reference_words = 0;
    integer     reference_order_errors = 0;
    reg         last_reference_half = 1'b0;
    integer     block_beats = 0;
    reg [255:0] reference_data [0:255];
    reg [255:0] block_data [0:7];
    reg [255:0] block_history [0:1023];
    reg [63:0]  context_memory [0:ROWS-1][0:127];
    integer     write_count [0:ROWS-1][0:127];

    integer row;
    integer index;

    initial begin
        for (row = 0; row < ROWS; row = row + 1)
            for (index = 0; index < 128; index = index + 1)
                write_count[row][index] = 0;
    end

    task protocol_error(input [8*64-1:0] text);
        begin
            protocol_errors = protocol_errors + 1;
            $display("tile %0d protocol error at %0t: %0s", tile_id, $time, text);
        end
    endtask

    // The model holds no scan flops, so every chain passes straight through.
    assign scan_out = scan_in;

    // pass state
    reg        running;
    reg        sending;
    reg [1:0]  start_delay;
    reg [1:0]  credits;
    reg        pass_kind;
    reg        pass_half;
    reg [4:0]  pass_x0;
    reg [5:0]  pass_y0;
    reg [15:0] pass_score;
    reg [13:0] pass_number;
    integer    cycles_left;
    integer    words_left;
    integer    word_number;
    integer    drops_left;
    integer    quiet_cycles;

    wire active = running | sending | (start_delay != 2'd0) | ctl_busy;
    wire send = sending & (credits != 2'd0);
    wire credit_back = out_credit & (credits != 2'd2);
    wire starting = core_rst_n & ctl_start & ~active;

    // A reference word must stay out of the half that a pass reads, and a current-block beat
    // must wait for every pass, from the ctl_start cycle until the results begin.
    wire reading = running | starting;
    wire reading_half = running ? pass_half : ctl_half;

    // broadcast bus
    reg [7:0] next_reference_address;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            next_reference_address <= 8'd0;
        end
        else if (bc_valid & ~bc_kind) begin
            if (bc_addr != next_reference_address)
                reference_order_errors = reference_order_errors + 1;
            if (reading & (bc_half == reading_half))
                protocol_error("reference word into the half that a pass reads");
            reference_data[bc_addr] = bc_data;
            reference_words = reference_words + 1;
            last_reference_half = bc_half;
            next_reference_address <= bc_addr + 1'b1;
        end
        else if (bc_valid & bc_kind) begin
            if (reading)
                protocol_error("current-block beat during a pass");
            block_data[bc_addr[2:0]] = bc_data;
            block_history[block_beats % 1024] = bc_data;
            block_beats = block_beats + 1;
        end
    end

    // configuration, answered two cycles after cfg_valid
    reg        request_waiting;
    reg        request_write;
    reg [4:0]  request_rows;
    reg [1:0]  request_target;
    reg [6:0]  request_index;
    reg [63:0] request_data;
    reg [63:0] read_word;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_waiting <= 1'b0;
            cfg_done <= 1'b0;
            cfg_rvalid <= 1'b0;
            cfg_rdata <= 64'd0;
        end
        else begin
            if (cfg_valid) begin
                if (active)
                    protocol_error("cfg_valid to a busy tile");
                if (request_waiting)
                    protocol_error("cfg_valid before the previous request answered");
                request_write <= cfg_write;
                request_rows <= cfg_rows;
                request_target <= cfg_target;
                request_index <= cfg_index;
                request_data <= cfg_wdata;
            end
            request_waiting <= cfg_valid;

            cfg_done <= request_waiting & request_write;
            cfg_rvalid <= request_waiting & ~request_write;
            if (request_waiting & request_write & (request_target == 2'd0)) begin
                for (row = 0; row < ROWS; row = row + 1)
                    if (request_rows[row]) begin
                        context_memory[row][request_index] = request_data;
                        write_count[row][request_index] = write_count[row][request_index] + 1;
                    end
            end

            // a read returns the lowest selected row, and 0 for other targets
            if (request_waiting & ~request_write) begin
                read_word = 64'd0;
                if (request_target == 2'd0)
                    for (row = ROWS - 1; row >= 0; row = row - 1)
                        if (request_rows[row])
                            read_word = context_memory[row][request_index];
                cfg_rdata <= read_word;
            end
        end
    end

    // passes; ctl_busy rises three cycles after ctl_start, the latest that the interface allows
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            running <= 1'b0;
            sending <= 1'b0;
            start_delay <= 2'd0;
            credits <= 2'd2;
            words_left <= 0;
            drops_left <= 0;
            quiet_cycles <= 3;
            ctl_busy <= 1'b0;
            ctl_overflow <= 1'b0;
            out_valid <= 1'b0;
            out_kind <= 1'b0;
            out_last <= 1'b0;
            out_data <= 128'd0;
        end
        else begin
            if (ctl_start & active)
                protocol_error("ctl_start to a busy tile");
            else if (ctl_start & (quiet_cycles < 3))
                protocol_error("ctl_start before ctl_busy has been low for three cycles");

            if (starting) begin
                passes = passes + 1;
                running <= 1'b1;
                pass_kind <= ctl_kind;
                pass_half <= ctl_half;
                pass_x0 <= ctl_x0;
                pass_y0 <= ctl_y0;
                pass_score <= search_score;
                pass_number <= passes[13:0];
                cycles_left <= (pass_cycles > 1) ? pass_cycles : 1;
                word_number <= 0;
                if (!ctl_kind) begin
                    words_left <= 1;
                    drops_left <= 0;
                end
                else if (lane_records > 8) begin
                    words_left <= 8;
                    drops_left <= lane_records - 8;
                end
                else begin
                    words_left <= lane_records;
                    drops_left <= 0;
                end
            end
            else if (running) begin
                cycles_left <= cycles_left - 1;
                if (cycles_left == 1) begin
                    running <= 1'b0;
                    sending <= (words_left != 0);
                end
            end
            start_delay <= {start_delay[0], starting};

            // records past the eighth
            ctl_overflow <= 1'b0;
            if (!starting & (drops_left != 0)) begin
                ctl_overflow <= 1'b1;
                drops_left <= drops_left - 1;
            end

            // results, one word per credit
            out_valid <= 1'b0;
            if (send) begin
                out_valid <= 1'b1;
                out_kind <= pass_kind;
                out_last <= (words_left == 1);
                if (!pass_kind)
                    out_data <= {80'd0, 16'd0, 2'd0, pass_y0, 3'd0, pass_x0, pass_score};
                else
                    out_data <= {tile_id, pass_number, 16'd0, word_number[15:0], 80'd0};
                word_number <= word_number + 1;
                words_left <= words_left - 1;
                if (words_left == 1)
                    sending <= 1'b0;
            end

            // credits
            if (out_credit & (credits == 2'd2))
                protocol_error("out_credit with no word outstanding");
            credits <= credits - {1'b0, send} + {1'b0, credit_back};

            ctl_busy <= start_delay[1] | (ctl_busy & (running | sending));
            if (ctl_busy)
                quiet_cycles <= 0;
            else if (quiet_cycles < 3)
                quiet_cycles <= quiet_cycles + 1;
        end
    end

endmodule
