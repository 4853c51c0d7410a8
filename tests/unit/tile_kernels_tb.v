// Tile bench: search kernel against a brute-force SAD, and a lane kernel with the multiplier
`timescale 1ns / 1ps

module tile_kernels_tb;

    parameter ROWS = 4;

    localparam HOLD = 4'd0;
    localparam PASS = 4'd1;
    localparam ADD = 4'd2;
    localparam SUB = 4'd3;
    localparam ABSD = 4'd4;
    localparam MUL = 4'd8;
    localparam MACH = 4'd10;
    localparam RDACC = 4'd11;

    localparam NEAR = 3'd0;
    localparam OWN = 3'd2;
    localparam LOCAL = 3'd4;

    localparam TILE = 2'd2;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          bc_valid = 1'b0;
    reg          bc_kind = 1'b0;
    reg          bc_half = 1'b0;
    reg  [7:0]   bc_addr = 8'd0;
    reg  [255:0] bc_data = 256'd0;
    reg          cfg_valid = 1'b0;
    reg          cfg_write = 1'b0;
    reg  [4:0]   cfg_rows = 5'd0;
    reg  [1:0]   cfg_target = 2'd0;
    reg  [6:0]   cfg_index = 7'd0;
    reg  [63:0]  cfg_wdata = 64'd0;
    reg          ctl_start = 1'b0;
    reg          ctl_kind = 1'b0;
    reg          ctl_half = 1'b0;
    reg  [4:0]   ctl_x0 = 5'd0;
    reg  [5:0]   ctl_y0 = 6'd0;
    reg  [5:0]   ctl_nx = 6'd0;
    reg  [5:0]   ctl_ny = 6'd0;
    reg  [3:0]   ctl_period = 4'd0;
    reg          out_credit = 1'b0;

    wire         cfg_rvalid;
    wire [63:0]  cfg_rdata;
    wire         cfg_done;
    wire         ctl_busy;
    wire         ctl_overflow;
    wire         out_valid;
    wire         out_kind;
    wire         out_last;
    wire [127:0] out_data;
    wire [7:0]   scan_out;

    always #0.5 clk = ~clk;

    malambo_tile #(.ROWS(ROWS)) dut (
        .core_clk    (clk),
        .core_rst_n  (rst_n),
        .tile_id     (TILE),
        .bc_valid    (bc_valid),
        .bc_kind     (bc_kind),
        .bc_half     (bc_half),
        .bc_addr     (bc_addr),
        .bc_data     (bc_data),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_rows    (cfg_rows),
        .cfg_target  (cfg_target),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rvalid  (cfg_rvalid),
        .cfg_rdata   (cfg_rdata),
        .cfg_done    (cfg_done),
        .ctl_start   (ctl_start),
        .ctl_kind    (ctl_kind),
        .ctl_half    (ctl_half),
        .ctl_x0      (ctl_x0),
        .ctl_y0      (ctl_y0),
        .ctl_nx      (ctl_nx),
        .ctl_ny      (ctl_ny),
        .ctl_period  (ctl_period),
        .ctl_busy    (ctl_busy),
        .ctl_overflow(ctl_overflow),
        .out_valid   (out_valid),
        .out_kind    (out_kind),
        .out_last    (out_last),
        .out_data    (out_data),
        .out_credit  (out_credit),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    integer errors = 0;
    integer seed = 5;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // reference pixels of both halves and the current block
    reg [7:0] reference [0:1][0:63][0:31];
    reg [7:0] current [0:15][0:15];

    // result words, and the credit the top returns for each
    reg [129:0] received [0:1023];
    integer     received_count = 0;
    integer     outstanding = 0;
    integer     overflow_count = 0;
    integer     credit_delay [0:1023];
    integer     credit_head = 0;
    integer     credit_tail = 0;

    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            received[received_count] <= {out_kind, out_last, out_data};
            received_count <= received_count + 1;
            credit_delay[credit_tail] <= cycle + 2 + ($unsigned($random(seed)) % 6);
            credit_tail <= credit_tail + 1;
        end
        if (rst_n && ctl_overflow) begin
            overflow_count <= overflow_count + 1;
        end
    end

    always @(negedge clk) begin
        out_credit = 1'b0;
        if (credit_head < credit_tail && credit_delay[credit_head] <= cycle) begin
            out_credit = 1'b1;
            credit_head = credit_head + 1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            outstanding = outstanding + (out_valid ? 1 : 0) - (out_credit ? 1 : 0);
            if (outstanding > 2) begin
                errors = errors + 1;
                $display("FAIL a word was sent without a credit at cycle %0d", cycle);
            end
        end
    end

    function [63:0] context_word;
        input [3:0]  op;
        input [2:0]  source_a;
        input [3:0]  offset_a;
        input [2:0]  source_b;
        input [3:0]  offset_b;
        input [3:0]  local_index;
        input        byte_a;
        input        sign_a;
        input        sign_b;
        input [4:0]  shift;
        input        mark;
        begin
            context_word = {17'd0, mark, shift, sign_b, sign_a, byte_a, 16'd0, local_index,
                            offset_b, source_b, offset_a, source_a, op};
        end
    endfunction

    task config_write;
        input [4:0]  rows;
        input [1:0]  target;
        input [6:0]  index;
        input [63:0] data;
        integer wait_cycles;
        begin
            @(negedge clk);
            cfg_valid = 1'b1;
            cfg_write = 1'b1;
            cfg_rows = rows;
            cfg_target = target;
            cfg_index = index;
            cfg_wdata = data;
            @(negedge clk);
            cfg_valid = 1'b0;
            cfg_write = 1'bx;
            cfg_wdata = 64'dx;
            wait_cycles = 0;
            while (!cfg_done && wait_cycles < 20) begin
                if (cfg_rvalid) begin
                    errors = errors + 1;
                    $display("FAIL cfg_rvalid on a write");
                end
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!cfg_done) begin
                errors = errors + 1;
                $display("FAIL no cfg_done for a write");
            end
        end
    endtask

    task config_read;
        input  [4:0]  rows;
        input  [1:0]  target;
        input  [6:0]  index;
        output [63:0] data;
        integer wait_cycles;
        begin
            @(negedge clk);
            cfg_valid = 1'b1;
            cfg_write = 1'b0;
            cfg_rows = rows;
            cfg_target = target;
            cfg_index = index;
            @(negedge clk);
            cfg_valid = 1'b0;
            wait_cycles = 0;
            while (!cfg_rvalid && wait_cycles < 20) begin
                if (cfg_done) begin
                    errors = errors + 1;
                    $display("FAIL cfg_done on a read");
                end
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!cfg_rvalid) begin
                errors = errors + 1;
                $display("FAIL no cfg_rvalid for a read");
            end
            data = cfg_rdata;
        end
    endtask

    task control_word;
        input [4:0] rows;
        input [6:0] loop_start;
        input [6:0] loop_end;
        input [6:0] end_index;
        begin
            config_write(rows, 2'd1, 7'd0, {41'd0, 1'b0, end_index, 1'b0, loop_end, 1'b0, loop_start});
        end
    endtask

    // Fill one half. Words of other tiles carry noise that the tile must ignore.
    task fill_half;
        input half;
        input periodic;
        integer word;
        integer x;
        integer y;
        reg [255:0] data;
        begin
            for (word = 0; word < 256; word = word + 1) begin
                y = word % 64;
                for (x = 0; x < 32; x = x + 1) begin
                    data[8 * x +: 8] = periodic ? (y * 7 + (x % 4) * 50) : $random(seed);
                end
                if (word / 64 == TILE) begin
                    for (x = 0; x < 32; x = x + 1) begin
                        reference[half][y][x] = data[8 * x +: 8];
                    end
                end
                @(negedge clk);
                bc_valid = 1'b1;
                bc_kind = 1'b0;
                bc_half = half;
                bc_addr = word;
                bc_data = data;
            end
            @(negedge clk);
            bc_valid = 1'b0;
        end
    endtask

    // beat j holds window j of the block in bus order
    task send_current;
        integer beat;
        integer lane;
        integer row;
        integer column;
        reg [255:0] data;
        begin
            for (beat = 0; beat < 8; beat = beat + 1) begin
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    row = 4 * (beat / 2) + lane / 4;
                    column = 8 * (beat % 2) + 2 * (lane % 4);
                    data[16 * lane +: 16] = {current[row][column + 1], current[row][column]};
                end
                @(negedge clk);
                bc_valid = 1'b1;
                bc_kind = 1'b1;
                bc_addr = beat;
                bc_data = data;
            end
            @(negedge clk);
            bc_valid = 1'b0;
        end
    endtask

    task load_current;
        integer row;
        integer column;
        begin
            for (row = 0; row < 16; row = row + 1) begin
                for (column = 0; column < 16; column = column + 1) begin
                    current[row][column] = $random(seed);
                end
            end
            send_current;
        end
    endtask

    // Search kernel. Row 0 takes 16 steps a candidate. Every later row sees the
    // ABSD of row 0 one step late, so it runs 1 + 16 n steps with a loop from
    // word 1 to word 16, and the last row marks word 16.
    task program_search;
        input mark_last;
        integer step;
        integer r;
        begin
            for (step = 0; step < 16; step = step + 1) begin
                config_write(5'd1, 2'd0, step, context_word(ABSD, NEAR, (step % 2) ? 4'd2 : 4'd0, LOCAL, 4'd0, step, 0, 0, 0, 0, 0));
            end
            control_word(5'd1, 7'd0, 7'd15, 7'd15);
            for (step = 0; step < 17; step = step + 1) begin
                config_write(5'd2, 2'd0, step, context_word(ADD, NEAR, 4'd0, NEAR, 4'd1, 0, 0, 0, 0, 0, 0));
                for (r = 2; r < ROWS - 1; r = r + 1) begin
                    config_write(5'd1 << r, 2'd0, step, context_word(PASS, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
                end
            end
            config_write(5'd1 << (ROWS - 1), 2'd0, 0, context_word(HOLD, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
            config_write(5'd1 << (ROWS - 1), 2'd0, 1, context_word(PASS, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
            for (step = 2; step < 17; step = step + 1) begin
                config_write(5'd1 << (ROWS - 1), 2'd0, step, context_word(ADD, OWN, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, mark_last && step == 16));
            end
            control_word(5'b11110, 7'd1, 7'd16, 7'd16);
        end
    endtask

    // brute-force search
    reg [15:0] expected_score;
    reg [15:0] expected_candidate;
    reg [4:0]  expected_x;
    reg [5:0]  expected_y;

    task search_model;
        input       half;
        input [4:0] x0;
        input [5:0] y0;
        input integer nx;
        input integer ny;
        integer m;
        integer sad;
        integer row;
        integer column;
        integer cx;
        integer cy;
        integer difference;
        begin
            expected_score = 16'hffff;
            expected_candidate = 0;
            expected_x = x0;
            expected_y = y0;
            for (m = 0; m < nx * ny; m = m + 1) begin
                cx = (x0 + m % nx) % 32;
                cy = (y0 + m / nx) % 64;
                sad = 0;
                for (row = 0; row < 16; row = row + 1) begin
                    for (column = 0; column < 16; column = column + 1) begin
                        difference = reference[half][(cy + row) % 64][(cx + column) % 32] - current[row][column];
                        sad = sad + ((difference < 0) ? -difference : difference);
                    end
                end
                if (sad < expected_score) begin
                    expected_score = sad;
                    expected_candidate = m;
                    expected_x = cx;
                    expected_y = cy;
                end
            end
        end
    endtask

    task start_pass;
        input       kind;
        input       half;
        input [4:0] x0;
        input [5:0] y0;
        input [5:0] nx;
        input [5:0] ny;
        input [3:0] period;
        integer rise;
        begin
            @(negedge clk);
            ctl_start = 1'b1;
            ctl_kind = kind;
            ctl_half = half;
            ctl_x0 = x0;
            ctl_y0 = y0;
            ctl_nx = nx;
            ctl_ny = ny;
            ctl_period = period;
            @(negedge clk);
            ctl_start = 1'b0;
            ctl_kind = 1'bx;
            ctl_x0 = 5'dx;
            ctl_nx = 6'dx;
            rise = 1;
            while (!ctl_busy && rise < 5) begin
                @(negedge clk);
                rise = rise + 1;
            end
            if (rise > 3) begin
                errors = errors + 1;
                $display("FAIL ctl_busy rose %0d cycles after ctl_start", rise);
            end
        end
    endtask

    task wait_idle;
        integer limit;
        begin
            limit = 0;
            while (ctl_busy && limit < 100000) begin
                @(negedge clk);
                limit = limit + 1;
            end
            if (ctl_busy) begin
                errors = errors + 1;
                $display("FAIL the pass never ended");
            end
            repeat (4) @(negedge clk);
        end
    endtask

    task search;
        input       half;
        input [4:0] x0;
        input [5:0] y0;
        input [5:0] nx;
        input [5:0] ny;
        input       scored;
        integer first;
        reg [127:0] word;
        begin
            first = received_count;
            start_pass(1'b0, half, x0, y0, nx, ny, 4'd0);
            wait_idle;
            if (scored) begin
                search_model(half, x0, y0, (nx == 0) ? 64 : nx, (ny == 0) ? 64 : ny);
            end
            else begin
                expected_score = 16'hffff;
                expected_candidate = 0;
                expected_x = x0;
                expected_y = y0;
            end
            word = {80'd0, expected_candidate, 2'd0, expected_y, 3'd0, expected_x, expected_score};
            if (received_count != first + 1) begin
                errors = errors + 1;
                $display("FAIL search sent %0d words", received_count - first);
            end
            else if (received[first] !== {1'b0, 1'b1, word}) begin
                errors = errors + 1;
                $display("FAIL search at (%0d, %0d) %0dx%0d: got score %0d candidate %0d (%0d, %0d), expected score %0d candidate %0d (%0d, %0d)",
                         x0, y0, nx, ny, received[first][15:0], received[first][47:32], received[first][20:16],
                         received[first][29:24], expected_score, expected_candidate, expected_x, expected_y);
            end
            else begin
                $display("search at (%0d, %0d) %0dx%0d half %0d: score %0d, candidate %0d at (%0d, %0d)",
                         x0, y0, nx, ny, half, expected_score, expected_candidate, expected_x, expected_y);
            end
        end
    endtask

    // lane kernel: one window every 6 cycles, ACC = lo x c0 + (hi x c1) << 8, then RDACC by 2
    reg [7:0] coefficient [0:1][0:7];

    task program_lanes;
        integer step;
        integer r;
        integer i;
        reg [63:0] data;
        begin
            for (step = 0; step < 6; step = step + 1) begin
                config_write(5'd1, 2'd0, step, context_word(step == 0 ? PASS : HOLD, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
                for (r = 1; r < ROWS - 1; r = r + 1) begin
                    config_write(5'd1 << r, 2'd0, step, context_word(PASS, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
                end
            end
            config_write(5'd1 << (ROWS - 1), 2'd0, 0, context_word(MUL, NEAR, 4'd0, LOCAL, 4'd0, 4'd0, 0, 0, 1, 0, 0));
            config_write(5'd1 << (ROWS - 1), 2'd0, 1, context_word(MACH, NEAR, 4'd0, LOCAL, 4'd0, 4'd1, 1, 1, 1, 0, 0));
            config_write(5'd1 << (ROWS - 1), 2'd0, 2, context_word(HOLD, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
            config_write(5'd1 << (ROWS - 1), 2'd0, 3, context_word(HOLD, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
            config_write(5'd1 << (ROWS - 1), 2'd0, 4, context_word(RDACC, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 5'd2, 1));
            config_write(5'd1 << (ROWS - 1), 2'd0, 5, context_word(HOLD, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
            control_word(5'b11111, 7'd0, 7'd5, 7'd5);
            for (step = 0; step < 2; step = step + 1) begin
                for (i = 0; i < 8; i = i + 1) begin
                    coefficient[step][i] = $random(seed);
                    data[8 * i +: 8] = coefficient[step][i];
                end
                config_write(5'd1 << (ROWS - 1), 2'd2, step, data);
            end
        end
    endtask

    task lanes;
        input       half;
        input [4:0] x0;
        input [5:0] y0;
        input [5:0] nx;
        integer first;
        integer k;
        integer i;
        integer x;
        integer y;
        integer accumulator;
        integer value;
        integer low;
        integer high;
        integer expected_count;
        integer overflow_before;
        reg [127:0] word;
        begin
            first = received_count;
            overflow_before = overflow_count;
            start_pass(1'b1, half, x0, y0, nx, 6'd0, 4'd6);
            wait_idle;
            expected_count = (nx > 8) ? 8 : nx;
            if (received_count != first + expected_count) begin
                errors = errors + 1;
                $display("FAIL lane pass sent %0d words, expected %0d", received_count - first, expected_count);
            end
            if (overflow_count - overflow_before != nx - expected_count) begin
                errors = errors + 1;
                $display("FAIL %0d overflow pulses, expected %0d", overflow_count - overflow_before, nx - expected_count);
            end
            for (k = 0; k < expected_count; k = k + 1) begin
                for (i = 0; i < 8; i = i + 1) begin
                    y = (y0 + k + i / 4) % 64;
                    x = (x0 + 2 * (i % 4)) % 32;
                    low = reference[half][y][x];
                    high = reference[half][y][(x + 1) % 32];
                    if (high > 127) high = high - 256;
                    accumulator = low * $signed({{24{coefficient[0][i][7]}}, coefficient[0][i]})
                                + high * $signed({{24{coefficient[1][i][7]}}, coefficient[1][i]}) * 256;
                    value = (accumulator + 2) >>> 2;
                    if (value > 32767) value = 32767;
                    if (value < -32768) value = -32768;
                    word[16 * i +: 16] = value;
                end
                if (received[first + k] !== {1'b1, k == expected_count - 1, word}) begin
                    errors = errors + 1;
                    $display("FAIL lane record %0d: got %h, expected %h", k, received[first + k], {1'b1, k == expected_count - 1, word});
                end
            end
            $display("lane pass at (%0d, %0d), %0d windows: %0d records checked", x0, y0, nx, expected_count);
        end
    endtask

    // A marked ABSD followed by a marked word that it keeps from writing: both
    // words are sampled after the ABSD write, so each window gives two equal records.
    task program_pairs;
        begin
            config_write(5'd1 << (ROWS - 1), 2'd0, 0, {context_word(ABSD, NEAR, 4'd0, 3'd3, 4'd0, 0, 0, 0, 0, 0, 1)} | {26'd0, 16'h4080, 22'd0});
            config_write(5'd1 << (ROWS - 1), 2'd0, 1, context_word(PASS, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 1));
            config_write(5'd1 << (ROWS - 1), 2'd0, 4, context_word(HOLD, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
        end
    endtask

    task lane_pairs;
        input       half;
        input [4:0] x0;
        input [5:0] y0;
        input [5:0] nx;
        integer first;
        integer k;
        integer i;
        integer x;
        integer y;
        integer high;
        integer low;
        integer kept;
        integer overflow_before;
        reg [127:0] word;
        begin
            first = received_count;
            overflow_before = overflow_count;
            start_pass(1'b1, half, x0, y0, nx, 6'd0, 4'd6);
            wait_idle;
            kept = (2 * nx > 8) ? 8 : 2 * nx;
            if (received_count != first + kept || overflow_count - overflow_before != 2 * nx - kept) begin
                errors = errors + 1;
                $display("FAIL paired marks: %0d records and %0d overflow pulses", received_count - first, overflow_count - overflow_before);
            end
            for (k = 0; k < kept; k = k + 1) begin
                for (i = 0; i < 8; i = i + 1) begin
                    y = (y0 + k / 2 + i / 4) % 64;
                    x = (x0 + 2 * (i % 4)) % 32;
                    low = reference[half][y][x] - 8'h80;
                    high = reference[half][y][(x + 1) % 32] - 8'h40;
                    word[16 * i +: 16] = ((low < 0) ? -low : low) + ((high < 0) ? -high : high);
                end
                if (received[first + k] !== {1'b1, k == kept - 1, word}) begin
                    errors = errors + 1;
                    $display("FAIL paired record %0d: got %h, expected %h", k, received[first + k], {1'b1, k == kept - 1, word});
                end
            end
            $display("lane pass with paired marks, %0d windows: %0d records checked", nx, kept);
        end
    endtask

    // Offsets and broadcast, one window every 6 cycles. Row 0 takes L[i+1].
    // Every middle row adds P[(i+7) mod 8] and the broadcast P[5], then
    // subtracts P[(i+2) mod 8] from its own result. The last row records
    // P[(i+6) mod 8] after its second word.
    task program_rotations;
        integer r;
        integer step;
        begin
            for (step = 0; step < 6; step = step + 1) begin
                config_write(5'b11111, 2'd0, step, context_word(HOLD, NEAR, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
            end
            config_write(5'd1, 2'd0, 0, context_word(PASS, NEAR, 4'd1, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
            for (r = 1; r < ROWS - 1; r = r + 1) begin
                config_write(5'd1 << r, 2'd0, 0, context_word(ADD, NEAR, 4'd7, 3'd1, 4'd5, 0, 0, 0, 0, 0, 0));
                config_write(5'd1 << r, 2'd0, 1, context_word(SUB, OWN, 4'd0, NEAR, 4'd2, 0, 0, 0, 0, 0, 0));
            end
            config_write(5'd1 << (ROWS - 1), 2'd0, 1, context_word(PASS, NEAR, 4'd6, NEAR, 4'd0, 0, 0, 0, 0, 0, 1));
        end
    endtask

    task lane_rotations;
        input       half;
        input [4:0] x0;
        input [5:0] y0;
        input [5:0] nx;
        integer first;
        integer k;
        integer i;
        integer r;
        integer l;
        reg [15:0] lanes [0:15];
        reg [15:0] step_0 [0:7];
        reg [15:0] step_1 [0:7];
        reg [15:0] next_0 [0:7];
        reg [15:0] next_1 [0:7];
        reg [127:0] word;
        begin
            first = received_count;
            start_pass(1'b1, half, x0, y0, nx, 6'd0, 4'd6);
            wait_idle;
            if (received_count != first + nx) begin
                errors = errors + 1;
                $display("FAIL rotations: %0d records", received_count - first);
            end
            for (k = 0; k < nx; k = k + 1) begin
                for (l = 0; l < 16; l = l + 1) begin
                    lanes[l] = {reference[half][(y0 + k + l / 4) % 64][(x0 + 2 * (l % 4) + 1) % 32],
                                reference[half][(y0 + k + l / 4) % 64][(x0 + 2 * (l % 4)) % 32]};
                end
                // results of the previous row after its first and second word
                for (i = 0; i < 8; i = i + 1) begin
                    step_0[i] = lanes[i + 1];
                    step_1[i] = lanes[i + 1];
                end
                for (r = 1; r < ROWS - 1; r = r + 1) begin
                    for (i = 0; i < 8; i = i + 1) next_0[i] = step_0[(i + 7) % 8] + step_0[5];
                    for (i = 0; i < 8; i = i + 1) next_1[i] = next_0[i] - step_1[(i + 2) % 8];
                    for (i = 0; i < 8; i = i + 1) begin
                        step_0[i] = next_0[i];
                        step_1[i] = next_1[i];
                    end
                end
                for (i = 0; i < 8; i = i + 1) word[16 * i +: 16] = step_1[(i + 6) % 8];
                if (received[first + k] !== {1'b1, k == nx - 1, word}) begin
                    errors = errors + 1;
                    $display("FAIL rotation record %0d: got %h, expected %h", k, received[first + k], {1'b1, k == nx - 1, word});
                end
            end
            $display("lane pass with offsets and broadcast, %0d windows checked", nx);
        end
    endtask

    reg [63:0] read_data;
    integer    k;

    initial begin
        repeat (4) @(negedge clk);
        if (ctl_busy !== 1'b0 || out_valid !== 1'b0 || cfg_done !== 1'b0 || cfg_rvalid !== 1'b0 || ctl_overflow !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL control outputs during reset");
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // configuration read back
        config_write(5'b00011, 2'd0, 7'd100, 64'h0123_4567_89ab_cdef);
        config_write(5'b00010, 2'd0, 7'd100, 64'hfedc_ba98_7654_3210);
        config_read(5'b00011, 2'd0, 7'd100, read_data);
        if (read_data !== 64'h0123_4567_89ab_cdef) begin
            errors = errors + 1;
            $display("FAIL read of the lowest selected row: %h", read_data);
        end
        config_read(5'b00010, 2'd0, 7'd100, read_data);
        if (read_data !== 64'hfedc_ba98_7654_3210) begin
            errors = errors + 1;
            $display("FAIL read of row 1: %h", read_data);
        end
        config_read(5'b00001, 2'd1, 7'd0, read_data);
        if (read_data !== 64'd0) begin
            errors = errors + 1;
            $display("FAIL read of the control word is not 0: %h", read_data);
        end

        fill_half(1'b0, 1'b0);
        fill_half(1'b1, 1'b1);
        load_current;
        program_search(1'b1);

        search(1'b0, 5'd3, 6'd5, 6'd4, 6'd3, 1'b1);
        search(1'b0, 5'd28, 6'd60, 6'd5, 6'd2, 1'b1);
        search(1'b1, 5'd0, 6'd0, 6'd9, 6'd2, 1'b1);
        search(1'b0, 5'd17, 6'd40, 6'd1, 6'd1, 1'b1);
        search(1'b0, 5'd7, 6'd33, 6'd0, 6'd1, 1'b1);

        // current block copied from the reference, so the best score is 0
        for (k = 0; k < 256; k = k + 1) begin
            current[k / 16][k % 16] = reference[0][(21 + k / 16) % 64][(26 + k % 16) % 32];
        end
        send_current;
        search(1'b0, 5'd24, 6'd19, 6'd5, 6'd4, 1'b1);
        if (expected_score !== 16'd0 || expected_x !== 5'd26 || expected_y !== 6'd21) begin
            errors = errors + 1;
            $display("FAIL the copied block was not found by the model");
        end

        // periodic half: candidates four columns apart tie, and the first wins
        search(1'b1, 5'd30, 6'd10, 6'd12, 6'd2, 1'b1);

        // no mark, no score
        config_write(5'd1 << (ROWS - 1), 2'd0, 16, context_word(ADD, OWN, 4'd0, NEAR, 4'd0, 0, 0, 0, 0, 0, 0));
        search(1'b0, 5'd9, 6'd2, 6'd3, 6'd1, 1'b0);

        program_lanes;
        lanes(1'b0, 5'd5, 6'd7, 6'd6);
        lanes(1'b1, 5'd30, 6'd60, 6'd8);
        lanes(1'b0, 5'd12, 6'd50, 6'd11);
        program_pairs;
        lane_pairs(1'b0, 5'd2, 6'd3, 6'd3);
        lane_pairs(1'b1, 5'd31, 6'd62, 6'd5);
        program_rotations;
        lane_rotations(1'b0, 5'd20, 6'd30, 6'd4);

        if (scan_out !== 8'd0) begin
            errors = errors + 1;
            $display("FAIL scan_out is not 0");
        end

        $display("tile_kernels_tb (ROWS = %0d): %0d words received, %0d errors", ROWS, received_count, errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule
