// Unit bench of the frame buffer: fills, search and lane passes, window bus checked cycle by cycle
module frame_buffer_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         scan_en = 1'b0;
    reg         fill_valid = 1'b0;
    reg         fill_half = 1'b0;
    reg  [5:0]  fill_row = 6'd0;
    reg  [255:0] fill_data = 256'd0;
    reg         pass_start = 1'b0;
    reg         pass_kind = 1'b0;
    reg         pass_half = 1'b0;
    reg  [4:0]  pass_x0 = 5'd0;
    reg  [5:0]  pass_y0 = 6'd0;
    reg  [5:0]  pass_nx = 6'd0;
    reg  [5:0]  pass_ny = 6'd0;
    reg  [3:0]  pass_period = 4'd0;
    wire        windows_busy;
    wire [255:0] window_bus;

    frame_buffer dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .fill_valid  (fill_valid),
        .fill_half   (fill_half),
        .fill_row    (fill_row),
        .fill_data   (fill_data),
        .pass_start  (pass_start),
        .pass_kind   (pass_kind),
        .pass_half   (pass_half),
        .pass_x0     (pass_x0),
        .pass_y0     (pass_y0),
        .pass_nx     (pass_nx),
        .pass_ny     (pass_ny),
        .pass_period (pass_period),
        .windows_busy(windows_busy),
        .window_bus  (window_bus)
    );

    always #5 clk = ~clk;

    // Cycle count and random source
    integer cycle = 0;
    reg [31:0] random_state = 32'h1234_5678;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic next_random(output integer value);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            value = random_state & 32'h7fff_ffff;
        end
    endtask

    // Reference contents of both halves
    reg [7:0] pixel [0:1][0:63][0:31];
    integer row_cycle [0:1][0:63];

    // Scoreboard: the running pass and the one before it
    integer pass_valid [0:1];
    integer pass_begin [0:1];
    integer pass_kind_of [0:1];
    integer pass_half_of [0:1];
    integer pass_x0_of [0:1];
    integer pass_y0_of [0:1];
    integer pass_nx_of [0:1];
    integer pass_step [0:1];
    integer pass_windows [0:1];
    integer cancel_cycle = -1;

    integer errors = 0;
    integer window_checks = 0;
    integer busy_checks = 0;
    integer read_checks = 0;
    integer passes_run = 0;
    integer rows_written = 0;

    function integer count_or_64(input integer value);
        count_or_64 = (value == 0) ? 64 : value;
    endfunction

    task automatic window_position(input integer slot, input integer k, output integer wx, output integer wy);
        integer m;
        integer j;
        begin
            if (pass_kind_of[slot] == 0) begin
                m = k / 8;
                j = k % 8;
                wx = (pass_x0_of[slot] + (m % pass_nx_of[slot]) + 8 * (j % 2)) % 32;
                wy = (pass_y0_of[slot] + (m / pass_nx_of[slot]) + 4 * (j / 2)) % 64;
            end else begin
                wx = pass_x0_of[slot];
                wy = (pass_y0_of[slot] + k) % 64;
            end
        end
    endtask

    task automatic expected_window(input integer half, input integer wx, input integer wy, output reg [255:0] window);
        integer lane;
        integer row;
        integer column;
        begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                row = (wy + lane / 4) % 64;
                column = wx + 2 * (lane % 4);
                window[16*lane +: 8] = pixel[half][row][column % 32];
                window[16*lane+8 +: 8] = pixel[half][row][(column + 1) % 32];
            end
        end
    endtask

    // Checks, just after the inputs of each cycle are set
    reg expected_read = 1'b0;

    always @(negedge clk) begin : check_cycle
        integer slot;
        integer shown;
        integer k;
        integer wx;
        integer wy;
        integer busy_expected;
        integer issued;
        reg [255:0] window;
        #2;
        if (cancel_cycle >= 0 && cycle >= cancel_cycle) begin
            pass_valid[0] = 0;
            pass_valid[1] = 0;
            cancel_cycle = -1;
        end

        // Window bus
        shown = -1;
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (pass_valid[slot] != 0 && cycle >= pass_begin[slot] + 5) begin
                if (shown < 0 || pass_begin[slot] > pass_begin[shown]) begin
                    shown = slot;
                end
            end
        end
        if (shown >= 0) begin
            k = (cycle - pass_begin[shown] - 5) / pass_step[shown];
            if (k < pass_windows[shown]) begin
                window_position(shown, k, wx, wy);
                expected_window(pass_half_of[shown], wx, wy, window);
                window_checks = window_checks + 1;
                if (window_bus !== window) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("FAIL cycle %0d: window %0d at (%0d, %0d) half %0d: bus %h expected %h", cycle, k, wx, wy, pass_half_of[shown], window_bus, window);
                    end
                end
            end
        end

        // Busy and bank reads
        busy_expected = 0;
        issued = 0;
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (pass_valid[slot] != 0 && cycle >= pass_begin[slot]) begin
                if (cycle <= pass_begin[slot] + (pass_windows[slot] - 1) * pass_step[slot]) begin
                    busy_expected = 1;
                    if ((cycle - pass_begin[slot]) % pass_step[slot] == 0) begin
                        issued = 1;
                    end
                end
            end
        end
        busy_checks = busy_checks + 1;
        if (windows_busy !== busy_expected[0]) begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("FAIL cycle %0d: windows_busy %b expected %0d", cycle, windows_busy, busy_expected);
            end
        end
        read_checks = read_checks + 1;
        if (dut.bank_group[0].banks.read_enable !== expected_read || dut.bank_group[3].banks.read_enable !== expected_read) begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("FAIL cycle %0d: bank read enable %b expected %b", cycle, dut.bank_group[0].banks.read_enable, expected_read);
            end
        end
        expected_read = issued[0] & rst_n;
    end

    // Stimulus
    task automatic idle_fill;
        integer value;
        begin
            next_random(value);
            fill_valid = 1'b0;
            fill_half = value[0];
            fill_row = value[6:1];
            fill_data = {8{random_state}};
        end
    endtask

    task automatic write_row(input integer half, input integer row);
        integer x;
        integer value;
        begin
            fill_valid = 1'b1;
            fill_half = half[0];
            fill_row = row[5:0];
            for (x = 0; x < 32; x = x + 1) begin
                next_random(value);
                pixel[half][row][x] = value[7:0];
                fill_data[8*x +: 8] = value[7:0];
            end
            row_cycle[half][row] = cycle;
            rows_written = rows_written + 1;
        end
    endtask

    // Order 0: rows in order, back to back. Order 1: in order with random gaps. Order 2: 0, 1, 4, 5, 2,
    // 3, 6, 7, ... back to back, so each bank group gets a row every other cycle.
    task automatic fill_half_rows(input integer half, input integer order);
        integer index;
        integer row;
        integer gap;
        integer value;
        begin
            for (index = 0; index < 64; index = index + 1) begin
                row = index;
                if (order == 2) begin
                    row = (index & 56) | ((index & 2) << 1) | ((index & 4) >> 1) | (index & 1);
                end
                @(negedge clk);
                write_row(half, row);
                if (order == 1) begin
                    next_random(value);
                    for (gap = 0; gap < value % 4; gap = gap + 1) begin
                        @(negedge clk);
                        idle_fill();
                    end
                end
            end
            @(negedge clk);
            idle_fill();
        end
    endtask

    task automatic start_pass(input integer kind, input integer half, input integer x0, input integer y0, input integer nx, input integer ny, input integer period, output integer length);
        integer slot;
        integer step;
        integer windows;
        begin
            @(negedge clk);
            step = (kind == 0) ? 2 : ((period == 0) ? 16 : period);
            windows = (kind == 0) ? 8 * count_or_64(nx) * count_or_64(ny) : count_or_64(nx);
            slot = (pass_valid[0] != 0 && (pass_valid[1] == 0 || pass_begin[0] > pass_begin[1])) ? 1 : 0;
            pass_valid[slot] = 1;
            pass_begin[slot] = cycle;
            pass_kind_of[slot] = kind;
            pass_half_of[slot] = half;
            pass_x0_of[slot] = x0;
            pass_y0_of[slot] = y0;
            pass_nx_of[slot] = count_or_64(nx);
            pass_step[slot] = step;
            pass_windows[slot] = windows;
            pass_start = 1'b1;
            pass_kind = kind[0];
            pass_half = half[0];
            pass_x0 = x0[4:0];
            pass_y0 = y0[5:0];
            pass_nx = nx[5:0];
            pass_ny = ny[5:0];
            pass_period = period[3:0];
            passes_run = passes_run + 1;
            length = (windows - 1) * step + 1;
            @(negedge clk);
            pass_start = 1'b0;
            pass_kind = ~pass_kind;
            pass_half = ~pass_half;
            pass_x0 = ~pass_x0;
            pass_y0 = ~pass_y0;
            pass_nx = ~pass_nx;
            pass_ny = ~pass_ny;
            pass_period = ~pass_period;
        end
    endtask

    // A pass and then a gap of zero to three cycles after windows_busy falls
    task automatic run_pass(input integer kind, input integer half, input integer x0, input integer y0, input integer nx, input integer ny, input integer period);
        integer length;
        integer value;
        begin
            start_pass(kind, half, x0, y0, nx, ny, period, length);
            repeat (length - 2) @(negedge clk);
            next_random(value);
            repeat (value % 4) @(negedge clk);
        end
    endtask

    task automatic drain;
        begin
            repeat (24) @(negedge clk);
        end
    endtask

    task automatic pass_set(input integer half);
        integer index;
        integer value;
        integer x0;
        integer y0;
        integer nx;
        integer ny;
        integer period;
        begin
            run_pass(0, half, 0, 0, 1, 1, 0);
            run_pass(0, half, 29, 61, 3, 2, 5);
            run_pass(0, half, 31, 63, 2, 3, 0);
            run_pass(0, half, 5, 17, 4, 1, 0);
            run_pass(1, half, 0, 0, 4, 0, 1);
            run_pass(1, half, 27, 60, 9, 0, 2);
            run_pass(1, half, 30, 62, 5, 0, 3);
            run_pass(1, half, 3, 33, 3, 0, 4);
            run_pass(1, half, 14, 5, 6, 0, 5);
            run_pass(1, half, 31, 1, 2, 0, 15);
            run_pass(1, half, 17, 63, 3, 0, 0);
            run_pass(1, half, 9, 0, 1, 0, 7);
            run_pass(1, half, 22, 40, 0, 0, 1);
            run_pass(0, half, 13, 40, 0, 2, 9);
            run_pass(0, half, 26, 3, 1, 0, 0);
            for (index = 0; index < 24; index = index + 1) begin
                next_random(value);
                x0 = value % 32;
                next_random(value);
                y0 = value % 64;
                next_random(value);
                nx = value % 8;
                next_random(value);
                ny = value % 4;
                next_random(value);
                period = value % 16;
                next_random(value);
                run_pass(value % 2, half, x0, y0, (value % 2 == 0 && nx == 0) ? 3 : nx, (ny == 0) ? 1 : ny, period);
            end
        end
    endtask

    integer reset_cycle = -1;
    integer release_cycle = -1;
    integer length;
    integer row;

    always @(negedge clk) begin
        if (cycle == release_cycle) begin
            rst_n = 1'b1;
        end
    end

    // Fills run in their own process, one step of it for each phase of the passes
    integer phase = 0;
    integer fill_phase = 0;

    initial begin
        wait (phase == 1);
        fill_half_rows(0, 0);
        fill_half_rows(1, 2);
        fill_phase = 1;

        wait (phase == 2);
        fill_half_rows(1, 1);
        fill_half_rows(1, 2);
        fill_phase = 2;

        wait (phase == 3);
        fill_half_rows(0, 2);
        fill_half_rows(0, 1);
        fill_phase = 3;

        wait (phase == 4);
        fill_half_rows(1, 0);
        fill_phase = 4;

        wait (phase == 5);
        fill_half_rows(0, 1);
        fill_phase = 5;
    end

    initial begin
        pass_valid[0] = 0;
        pass_valid[1] = 0;

        // Reset and first fill of both halves
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        phase = 1;
        wait (fill_phase == 1);
        drain();

        // Passes on each half while the other half is refilled
        phase = 2;
        pass_set(0);
        wait (fill_phase == 2);
        drain();
        phase = 3;
        pass_set(1);
        wait (fill_phase == 3);
        drain();

        // Reset for two cycles in mid-pass and mid-fill, then a pass and a fill row in the first cycle
        // after it
        phase = 4;
        start_pass(0, 0, 7, 9, 3, 3, 0, length);
        repeat (37) @(negedge clk);
        rst_n = 1'b0;
        reset_cycle = cycle;
        cancel_cycle = cycle + 1;
        release_cycle = cycle + 2;
        @(negedge clk);
        start_pass(1, 0, 11, 50, 20, 0, 1, length);
        repeat (length - 2) @(negedge clk);
        wait (fill_phase == 4);
        drain();

        // Rows cut by the reset are written again, then every candidate of half 1 is read
        for (row = 0; row < 64; row = row + 1) begin
            if (row_cycle[1][row] >= reset_cycle - 1 && row_cycle[1][row] <= reset_cycle + 1) begin
                @(negedge clk);
                write_row(1, row);
                @(negedge clk);
                idle_fill();
            end
        end
        drain();
        phase = 5;
        run_pass(0, 1, 0, 0, 0, 0, 0);
        wait (fill_phase == 5);
        drain();

        if (errors == 0 && window_checks > 0) begin
            $display("PASS frame_buffer: %0d passes, %0d rows written, %0d window checks, %0d busy checks, %0d read-enable checks", passes_run, rows_written, window_checks, busy_checks, read_checks);
        end else begin
            $display("FAIL frame_buffer: %0d errors in %0d window checks", errors, window_checks);
        end
        $finish;
    end

endmodule
