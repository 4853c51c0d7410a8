// Unit bench of malambo_top against a behavioural tile: AXI4-Lite, configuration, RUN, stream and results
module top_tb;

    // clocks
    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;
    reg fab_run = 1'b1;
    reg axil_phase = 1'b0;

    always #421 core_clk = ~core_clk;

    always begin
        #625;
        if (fab_run | fab_clk)
            fab_clk = ~fab_clk;
    end

    always @(posedge core_clk) begin
        axil_phase <= ~axil_phase;
    end

    // ports
    reg          core_rst_n = 1'b0;
    reg          axil_rst_n = 1'b0;
    reg          fab_rst_n = 1'b0;
    reg  [255:0] s_axis_tdata = 256'd0;
    reg  [2:0]   s_axis_tuser = 3'd0;
    reg          s_axis_tlast = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    reg  [11:0]  s_axil_awaddr = 12'd0;
    reg          s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg          s_axil_wvalid = 1'b0;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    reg          s_axil_bready = 1'b0;
    reg  [11:0]  s_axil_araddr = 12'd0;
    reg          s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    reg          s_axil_rready = 1'b0;
    wire [127:0] res_data;
    wire         res_kind;
    wire [1:0]   res_tile;
    wire         res_last;
    wire         res_valid;
    reg          res_ready = 1'b1;
    reg          scan_en = 1'b0;
    reg  [8:0]   scan_in = 9'd0;
    wire [8:0]   scan_out;

    malambo_top dut (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .core_rst_n    (core_rst_n),
        .axil_rst_n    (axil_rst_n),
        .fab_rst_n     (fab_rst_n),
        .axil_phase    (axil_phase),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axil_awaddr (s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata  (s_axil_wdata),
        .s_axil_wstrb  (4'hf),
        .s_axil_wvalid (s_axil_wvalid),
        .s_axil_wready (s_axil_wready),
        .s_axil_bresp  (s_axil_bresp),
        .s_axil_bvalid (s_axil_bvalid),
        .s_axil_bready (s_axil_bready),
        .s_axil_araddr (s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata  (s_axil_rdata),
        .s_axil_rresp  (s_axil_rresp),
        .s_axil_rvalid (s_axil_rvalid),
        .s_axil_rready (s_axil_rready),
        .res_data      (res_data),
        .res_kind      (res_kind),
        .res_tile      (res_tile),
        .res_last      (res_last),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    wire axil_clk = dut.axil_clk;

    // register map
    localparam ID           = 12'h000;
    localparam SCRATCH      = 12'h004;
    localparam LINK         = 12'h008;
    localparam STATUS       = 12'h100;
    localparam CFG_SELECT   = 12'h104;
    localparam CFG_DATA_LO  = 12'h108;
    localparam CFG_DATA_HI  = 12'h10C;
    localparam CFG_READ_LO  = 12'h110;
    localparam CFG_READ_HI  = 12'h114;
    localparam RUN_POSITION = 12'h120;
    localparam RUN_COUNT    = 12'h124;
    localparam RUN          = 12'h128;
    localparam LOADS        = 12'h12C;

    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;

    // bookkeeping
    integer failures = 0;
    integer checks = 0;
    integer random_state = 32'h2545F491;

    task check(input condition, input [8*64-1:0] label);
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL at %0t: %0s", $time, label);
            end
        end
    endtask

    task next_random(output integer value);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >>> 17);
            random_state = random_state ^ (random_state << 5);
            value = random_state & 32'h7fffffff;
        end
    endtask

    task core_cycles(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                @(posedge core_clk);
        end
    endtask

    // AXI4-Lite master, one access at a time; an abort stands for the master's own reset. The
    // master samples the slave at the axil_clk edge and drives 1 ps later, because Verilator
    // resumes the bench on that derived clock ahead of the flops that it drives.
    reg random_ready = 1'b0;
    reg axil_abort = 1'b0;

    reg        seen_awready;
    reg        seen_wready;
    reg        seen_bvalid;
    reg [1:0]  seen_bresp;
    reg        seen_arready;
    reg        seen_rvalid;
    reg [31:0] seen_rdata;
    reg [1:0]  seen_rresp;

    task automatic axil_edge;
        begin
            @(posedge axil_clk);
            seen_awready = s_axil_awready;
            seen_wready = s_axil_wready;
            seen_bvalid = s_axil_bvalid;
            seen_bresp = s_axil_bresp;
            seen_arready = s_axil_arready;
            seen_rvalid = s_axil_rvalid;
            seen_rdata = s_axil_rdata;
            seen_rresp = s_axil_rresp;
            #1;
        end
    endtask

    task automatic axil_write(input [11:0] address, input [31:0] data, output [1:0] response);
        reg     address_done;
        reg     data_done;
        integer delay;
        integer guard;
        begin
            axil_edge;
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wvalid = 1'b1;
            address_done = 1'b0;
            data_done = 1'b0;
            guard = 0;
            while (!(address_done & data_done) & (guard < 20000) & !axil_abort) begin
                axil_edge;
                guard = guard + 1;
                if (s_axil_awvalid & seen_awready) begin
                    address_done = 1'b1;
                    s_axil_awvalid = 1'b0;
                end
                if (s_axil_wvalid & seen_wready) begin
                    data_done = 1'b1;
                    s_axil_wvalid = 1'b0;
                end
            end
            delay = 0;
            if (random_ready)
                next_random(delay);
            repeat (delay % 3)
                axil_edge;
            s_axil_bready = 1'b1;
            axil_edge;
            while (!seen_bvalid & (guard < 20000) & !axil_abort) begin
                axil_edge;
                guard = guard + 1;
            end
            response = seen_bresp;
            s_axil_bready = 1'b0;
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            check((guard < 20000) | axil_abort, "write response within the time limit");
        end
    endtask

    task automatic axil_read(input [11:0] address, output [31:0] data, output [1:0] response);
        integer delay;
        integer guard;
        begin
            axil_edge;
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            guard = 0;
            axil_edge;
            while (!seen_arready & (guard < 20000) & !axil_abort) begin
                axil_edge;
                guard = guard + 1;
            end
            s_axil_arvalid = 1'b0;
            delay = 0;
            if (random_ready)
                next_random(delay);
            repeat (delay % 3)
                axil_edge;
            s_axil_rready = 1'b1;
            axil_edge;
            while (!seen_rvalid & (guard < 20000) & !axil_abort) begin
                axil_edge;
                guard = guard + 1;
            end
            data = seen_rdata;
            response = seen_rresp;
            s_axil_rready = 1'b0;
            s_axil_arvalid = 1'b0;
            check((guard < 20000) | axil_abort, "read data within the time limit");
        end
    endtask

    reg [1:0]  response;
    reg [31:0] value;

    task write_ok(input [11:0] address, input [31:0] data);
        begin
            axil_write(address, data, response);
            check(response == OKAY, "write answers OKAY");
        end
    endtask

    task read_ok(input [11:0] address, output [31:0] data);
        begin
            axil_read(address, data, response);
            check(response == OKAY, "read answers OKAY");
        end
    endtask

    // AXI4-Lite checks: responses hold until taken, no ready or response while the slave is in reset
    reg        b_waiting = 1'b0;
    reg        b_reset_seen = 1'b0;
    reg [1:0]  b_held;
    reg        r_waiting = 1'b0;
    reg        r_reset_seen = 1'b0;
    reg [33:0] r_held;
    integer    axil_reset_edges = 0;

    // A reset may drop a waiting response, so a response must hold only while the pin has been high
    // at every edge since it was first seen waiting, that edge included.
    always @(posedge axil_clk) begin
        if (!axil_rst_n)
            axil_reset_edges = axil_reset_edges + 1;
        else
            axil_reset_edges = 0;
        if (axil_reset_edges >= 3) begin
            check(!s_axil_awready & !s_axil_wready & !s_axil_arready, "no AXI4-Lite ready from the 3rd edge of its reset");
            check(!s_axil_bvalid & !s_axil_rvalid, "no AXI4-Lite response from the 3rd edge of its reset");
        end
        b_reset_seen = b_reset_seen | !axil_rst_n;
        r_reset_seen = r_reset_seen | !axil_rst_n;
        if (b_waiting & !b_reset_seen)
            check(s_axil_bvalid & (s_axil_bresp == b_held), "write response held until taken");
        if (r_waiting & !r_reset_seen)
            check(s_axil_rvalid & ({s_axil_rresp, s_axil_rdata} == r_held), "read data held until taken");
        b_waiting = s_axil_bvalid & !s_axil_bready;
        b_reset_seen = b_reset_seen & b_waiting;
        b_held = s_axil_bresp;
        r_waiting = s_axil_rvalid & !s_axil_rready;
        r_reset_seen = r_reset_seen & r_waiting;
        r_held = {s_axil_rresp, s_axil_rdata};
    end

    // stream source
    integer beats_taken = 0;

    function [255:0] pattern(input [15:0] seed, input [15:0] index);
        integer lane;
        reg [31:0] word;
        begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                word = {seed, index} * 32'h9E3779B1 + lane * 32'h27D4EB2F + {index, seed};
                pattern[32*lane +: 32] = word;
            end
        end
    endfunction

    // A beat starts on the falling fab_clk edge unless it follows the previous one at once, and
    // every change lands 1 ps after the rising edge that took the beat.
    integer beat_end_time = -1;
    reg     ready_seen;

    task send_beat(input [255:0] data, input [2:0] user, input last);
        begin
            if ($time != beat_end_time)
                @(negedge fab_clk);
            s_axis_tdata = data;
            s_axis_tuser = user;
            s_axis_tlast = last;
            s_axis_tvalid = 1'b1;
            ready_seen = 1'b0;
            while (!ready_seen) begin
                @(posedge fab_clk);
                ready_seen = (s_axis_tready === 1'b1);
                #1;
            end
            s_axis_tvalid = 1'b0;
            beat_end_time = $time;
        end
    endtask

    task send_partial(input [1:0] kind, input [15:0] seed, input integer beats);
        integer beat;
        begin
            for (beat = 0; beat < beats; beat = beat + 1)
                send_beat(pattern(seed, beat), {beat == 0, kind}, 1'b0);
        end
    endtask

    task send_load(input [1:0] kind, input [15:0] seed, input integer beats);
        integer beat;
        begin
            for (beat = 0; beat < beats; beat = beat + 1)
                send_beat(pattern(seed, beat), {beat == 0, kind}, beat == beats - 1);
        end
    endtask

    // stream checks: no beat while the logic behind the port is in reset
    integer core_reset_core_edges = 0;
    integer core_reset_fab_edges = 0;
    integer fab_reset_edges = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            core_reset_core_edges = core_reset_core_edges + 1;
        else
            core_reset_core_edges = 0;
        if (!dut.rst_n)
            check(!s_axis_tready, "s_axis_tready low while the core logic is in reset");
        if (core_reset_core_edges >= 3)
            check(!res_valid, "res_valid low from the 3rd core edge of a core reset");
    end

    always @(posedge fab_clk) begin
        if (core_reset_core_edges >= 3)
            core_reset_fab_edges = core_reset_fab_edges + 1;
        else
            core_reset_fab_edges = 0;
        if (!fab_rst_n)
            fab_reset_edges = fab_reset_edges + 1;
        else
            fab_reset_edges = 0;
        if (s_axis_tvalid & s_axis_tready) begin
            beats_taken = beats_taken + 1;
            check(dut.rst_n === 1'b1, "no beat taken while the core logic is in reset");
            check(core_reset_fab_edges < 4, "no beat from the 4th fab edge after the 3rd core edge of a core reset");
            check(fab_reset_edges < 3, "no beat from the 3rd fab edge of a fab reset");
        end
    end

    // result port log and valid/ready rules
    integer    records = 0;
    reg        record_kind [0:255];
    reg [1:0]  record_tile [0:255];
    reg        record_last [0:255];
    reg [127:0] record_data [0:255];
    reg        res_stalled = 1'b0;
    reg [131:0] res_held;
    reg        random_results = 1'b0;
    integer    ready_draw;

    always @(posedge core_clk) begin
        if (res_stalled & core_rst_n)
            check(res_valid & ({res_kind, res_tile, res_last, res_data} == res_held), "result record held until taken");
        if (res_valid & res_ready) begin
            if (records < 256) begin
                record_kind[records] = res_kind;
                record_tile[records] = res_tile;
                record_last[records] = res_last;
                record_data[records] = res_data;
            end
            records = records + 1;
        end
        res_stalled = res_valid & !res_ready;
        res_held = {res_kind, res_tile, res_last, res_data};
    end

    // random res_ready, changed 1 ps after the edge like every other bench input
    always @(posedge core_clk) begin
        if (random_results) begin
            next_random(ready_draw);
            #1;
            if (random_results)
                res_ready = (ready_draw % 3) != 0;
        end
    end

    // stub tile knobs and logs
    task set_tile(input integer tile, input integer cycles, input integer lanes, input [15:0] score);
        begin
            case (tile)
                0: begin
                    dut.tile_0.pass_cycles = cycles;
                    dut.tile_0.lane_records = lanes;
                    dut.tile_0.search_score = score;
                end
                1: begin
                    dut.tile_1.pass_cycles = cycles;
                    dut.tile_1.lane_records = lanes;
                    dut.tile_1.search_score = score;
                end
                2: begin
                    dut.tile_2.pass_cycles = cycles;
                    dut.tile_2.lane_records = lanes;
                    dut.tile_2.search_score = score;
                end
                default: begin
                    dut.tile_3.pass_cycles = cycles;
                    dut.tile_3.lane_records = lanes;
                    dut.tile_3.search_score = score;
                end
            endcase
        end
    endtask

    function integer tile_passes(input integer tile);
        begin
            case (tile)
                0: tile_passes = dut.tile_0.passes;
                1: tile_passes = dut.tile_1.passes;
                2: tile_passes = dut.tile_2.passes;
                default: tile_passes = dut.tile_3.passes;
            endcase
        end
    endfunction

    function integer protocol_errors();
        begin
            protocol_errors = dut.tile_0.protocol_errors + dut.tile_1.protocol_errors
                            + dut.tile_2.protocol_errors + dut.tile_3.protocol_errors;
        end
    endfunction

    // ctl_start of one RUN lands on every started tile in one cycle
    integer start_cycles = 0;
    reg [3:0] start_seen = 4'd0;

    always @(posedge core_clk) begin
        if (dut.ctl_start != 4'd0) begin
            start_cycles = start_cycles + 1;
            start_seen = dut.ctl_start;
        end
    end

    task wait_idle;
        integer guard;
        begin
            guard = 0;
            value = 32'hffffffff;
            while (((value & 32'h5f) != 0) & (guard < 2000)) begin
                axil_read(STATUS, value, response);
                guard = guard + 1;
            end
            check(guard < 2000, "tiles idle and no window pending");
            if (guard >= 2000)
                $display("  STATUS %h", value);
        end
    endtask

    task wait_link_up;
        integer guard;
        begin
            guard = 0;
            value = 32'd1;
            while (value[0] & (guard < 1000)) begin
                axil_read(LINK, value, response);
                guard = guard + 1;
            end
            check(guard < 1000, "core out of reset");
        end
    endtask

    task wait_stream_ready;
        integer guard;
        begin
            guard = 0;
            while ((s_axis_tready !== 1'b1) & (guard < 5000)) begin
                @(posedge fab_clk);
                guard = guard + 1;
            end
            check(guard < 5000, "stream ready after reset");
        end
    endtask

    task wait_broadcast(input integer tile_words);
        integer guard;
        begin
            guard = 0;
            while ((dut.tile_3.reference_words < tile_words) & (guard < 20000)) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            check(guard < 20000, "window broadcast");
            core_cycles(8);
        end
    endtask

    function window_matches(input [15:0] seed);
        integer word;
        begin
            window_matches = 1'b1;
            for (word = 0; word < 256; word = word + 1) begin
                if (dut.tile_0.reference_data[word] !== pattern(seed, word))
                    window_matches = 1'b0;
                if (dut.tile_3.reference_data[word] !== pattern(seed, word))
                    window_matches = 1'b0;
            end
        end
    endfunction

    function block_matches(input [15:0] seed);
        integer beat;
        begin
            block_matches = 1'b1;
            for (beat = 0; beat < 8; beat = beat + 1) begin
                if (dut.tile_1.block_data[beat] !== pattern(seed, beat))
                    block_matches = 1'b0;
                if (dut.tile_2.block_data[beat] !== pattern(seed, beat))
                    block_matches = 1'b0;
            end
        end
    endfunction

    // tests
    integer index;
    integer row;
    integer tile;
    integer count;
    integer writes_before;
    integer passes_before;
    integer start_time;
    integer words_before;
    integer beats_before;
    integer blocks_before;
    reg [31:0] expected;
    reg [31:0] low_word;
    reg [31:0] high_word;
    reg        all_once;

    // power-up: every reset low with the clocks running
    task test_power_up;
        begin
            core_cycles(30);
            #1;
            core_rst_n = 1'b1;
            #1;
            axil_rst_n = 1'b1;
            #1;
            fab_rst_n = 1'b1;
            wait_link_up;
            wait_stream_ready;
            check(^{s_axis_tready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                    s_axil_rvalid, s_axil_rresp, s_axil_rdata, res_valid, res_kind, res_tile, res_last} !== 1'bx,
                  "no control output unknown after reset");
            check(^{dut.bc_valid, dut.bc_kind, dut.bc_half, dut.bc_addr, dut.cfg_valid, dut.cfg_write, dut.cfg_rows,
                    dut.cfg_target, dut.cfg_index, dut.ctl_start, dut.ctl_kind, dut.ctl_half, dut.ctl_x0, dut.ctl_y0,
                    dut.ctl_nx, dut.ctl_ny, dut.ctl_period, dut.out_credit, dut.rst_n} !== 1'bx,
                  "no tile control input unknown after reset");
        end
    endtask

    // scan chains in series through the tiles
    task test_scan_chains;
        begin
            scan_in <= 9'h1A5;
            core_cycles(2);
            check(dut.tile_0.scan_in == 8'hA5, "scan_in reaches tile_0");
            check(scan_out == {1'b0, 8'hA5}, "chains 0 to 7 leave tile_3 and chain 8 is 0 in RTL");
        end
    endtask

    // own registers
    task test_own_registers;
        begin
            read_ok(ID, value);
            check(value == 32'h4D4C4201, "ID");
            write_ok(SCRATCH, 32'hCAFE1234);
            read_ok(SCRATCH, value);
            check(value == 32'hCAFE1234, "SCRATCH read back");
            read_ok(LINK, value);
            check(value == 32'd0, "LINK reads the core out of reset");
            write_ok(ID, 32'h0);
            read_ok(ID, value);
            check(value == 32'h4D4C4201, "ID ignores writes");
        end
    endtask

    // addresses outside the map
    task test_outside_map;
        begin
            axil_read(12'h00C, value, response);
            check((response == SLVERR) & (value == 0), "0x00C outside the map");
            axil_read(12'h118, value, response);
            check((response == SLVERR) & (value == 0), "0x118 outside the map");
            axil_read(12'h130, value, response);
            check((response == SLVERR) & (value == 0), "0x130 outside the map");
            axil_read(12'h200, value, response);
            check((response == SLVERR) & (value == 0), "0x200 outside the map");
            axil_write(12'h11C, 32'h1, response);
            check(response == SLVERR, "write outside the map");
            axil_read(12'h101, value, response);
            check((response == SLVERR) & (value == 0), "0x101 outside the map");
            axil_read(12'h006, value, response);
            check((response == SLVERR) & (value == 0), "0x006 outside the map");
            axil_write(12'h005, 32'h0, response);
            check(response == SLVERR, "0x005 outside the map");
            read_ok(SCRATCH, value);
            check(value == 32'hCAFE1234, "a write outside the map has no effect");
        end
    endtask

    // core-side registers
    task test_core_registers;
        begin
            write_ok(CFG_DATA_LO, 32'h89ABCDEF);
            read_ok(CFG_DATA_LO, value);
            check(value == 32'h89ABCDEF, "CFG_DATA_LO read back");
            write_ok(RUN_POSITION, 32'hFFFFFFFF);
            read_ok(RUN_POSITION, value);
            check(value == 32'h00003F1F, "RUN_POSITION fields");
            write_ok(RUN_COUNT, 32'hFFFFFFFF);
            read_ok(RUN_COUNT, value);
            check(value == 32'h000F3F3F, "RUN_COUNT fields");
            write_ok(CFG_SELECT, 32'hFFFFFFFF);
            read_ok(CFG_SELECT, value);
            check(value == 32'h007F31FF, "CFG_SELECT fields");
            read_ok(CFG_DATA_HI, value);
            check(value == 32'd0, "CFG_DATA_HI reads 0");
            read_ok(RUN, value);
            check(value == 32'd0, "RUN reads 0");
            read_ok(LOADS, value);
            check(value == 32'd0, "LOADS after reset");
        end
    endtask

    // a write and a read valid in the same cycle: the write goes first
    task test_write_before_read;
        begin
            @(posedge axil_clk);
            fork
                write_ok(SCRATCH, 32'h600DF00D);
                begin
                    axil_read(SCRATCH, value, response);
                end
            join
            check((value == 32'h600DF00D) & (response == OKAY), "write before read in the same cycle");
        end
    endtask

    // back-to-back configuration writes with auto-increment, read back
    task test_configuration;
        begin
            random_ready = 1'b1;
            write_ok(CFG_SELECT, {9'd0, 7'd0, 2'd0, 2'd0, 3'd0, 5'b01111, 4'b1111});
            for (index = 0; index < 128; index = index + 1) begin
                write_ok(CFG_DATA_LO, 32'h1000_0000 + index);
                write_ok(CFG_DATA_HI, 32'hA000_0000 + index * 3);
            end
            read_ok(CFG_SELECT, value);
            check(value[22:16] == 7'd0, "index wraps at 128");
            all_once = 1'b1;
            for (row = 0; row < 4; row = row + 1)
                for (index = 0; index < 128; index = index + 1) begin
                    if (dut.tile_0.write_count[row][index] != 1 || dut.tile_3.write_count[row][index] != 1)
                        all_once = 1'b0;
                    expected = 32'hA000_0000 + index * 3;
                    if (dut.tile_1.context_memory[row][index] != {expected, 32'h1000_0000 | index[31:0]})
                        all_once = 1'b0;
                end
            check(all_once, "every context word written exactly once in every tile and row");
            write_ok(CFG_SELECT, {9'd0, 7'd120, 2'd0, 2'd0, 3'd0, 5'b11100, 4'b1100});
            for (index = 120; index < 136; index = index + 1) begin
                read_ok(CFG_READ_LO, low_word);
                read_ok(CFG_READ_HI, high_word);
                expected = 32'hA000_0000 + (index % 128) * 3;
                check((high_word == expected) & (low_word == 32'h1000_0000 + (index % 128)), "configuration read back");
            end
            read_ok(CFG_SELECT, value);
            check(value[22:16] == 7'd8, "reads advance the index");
            write_ok(CFG_SELECT, {9'd0, 7'd5, 2'd0, 2'd1, 3'd0, 5'b00001, 4'b0001});
            read_ok(CFG_READ_LO, low_word);
            read_ok(CFG_READ_HI, high_word);
            check({high_word, low_word} == 64'd0, "reads of target 1 return 0");
            random_ready = 1'b0;
        end
    endtask

    // RUN rules
    task test_run_rules;
        begin
            write_ok(RUN_POSITION, {18'd0, 6'd7, 3'd0, 5'd3});
            write_ok(RUN_COUNT, {12'd0, 4'd2, 2'd0, 6'd1, 2'd0, 6'd1});
            write_ok(RUN, 32'h0);
            read_ok(STATUS, value);
            check(value[10], "empty RUN mask sets run_error");
            write_ok(STATUS, 32'h00000400);
            read_ok(STATUS, value);
            check(!value[10], "run_error cleared by writing 1");
            for (tile = 0; tile < 4; tile = tile + 1)
                set_tile(tile, 300, 2, 16'h0100);
            start_cycles = 0;
            write_ok(RUN, 32'h13);
            check((start_cycles == 1) & (start_seen == 4'b0011), "one RUN starts its tiles in one cycle");
            read_ok(STATUS, value);
            check((value[3:0] == 4'b0011) & !value[10], "tiles 0 and 1 busy");
            passes_before = tile_passes(2);
            write_ok(RUN, 32'h16);
            read_ok(STATUS, value);
            check(value[10] & (tile_passes(2) == passes_before + 1) & (value[3:0] == 4'b0111), "RUN on a busy tile sets run_error and starts the others");
            write_ok(STATUS, 32'h00000F00);
            wait_idle;
            records = 0;
            write_ok(RUN, 32'h08);
            read_ok(STATUS, value);
            check(value[6], "search pending");
            passes_before = tile_passes(3);
            write_ok(RUN, 32'h04);
            read_ok(STATUS, value);
            check(value[10] & (tile_passes(3) == passes_before) & (value[3:0] == 4'b1000), "search RUN while a search is pending sets run_error and starts nothing");
            write_ok(STATUS, 32'h00000F00);
            wait_idle;
        end
    endtask

    // configuration waits while a selected tile is busy
    task test_configuration_busy;
        begin
            set_tile(2, 200, 1, 16'h0100);
            write_ok(RUN, 32'h14);
            write_ok(CFG_SELECT, {9'd0, 7'd9, 2'd0, 2'd0, 3'd0, 5'b00001, 4'b0100});
            write_ok(CFG_DATA_LO, 32'h5555AAAA);
            write_ok(CFG_DATA_HI, 32'h0F0F0F0F);
            check(dut.tile_2.write_count[0][9] == 2, "configuration of a busy tile carried out once after its pass");
            check(dut.tile_2.context_memory[0][9] == 64'h0F0F0F0F5555AAAA, "configuration word of a busy tile");
            wait_idle;
            check(protocol_errors() == 0, "tile protocol kept (no cfg_valid or ctl_start to a busy tile, credits kept)");
        end
    endtask

    // results: one search record over four tiles, ties to the lowest tile
    task test_search_record;
        begin
            for (tile = 0; tile < 4; tile = tile + 1)
                set_tile(tile, 20 + 37 * (3 - tile), 2, 16'h0100);
            set_tile(1, 60, 2, 16'h0042);
            set_tile(3, 25, 2, 16'h0042);
            records = 0;
            random_results = 1'b1;
            write_ok(RUN, 32'h0F);
            wait_idle;
            core_cycles(20);
            check(records == 1, "one search record for a four-tile search");
            check((record_kind[0] == 1'b0) & (record_tile[0] == 2'd1) & record_last[0], "search record from the lowest tile of the best score");
            check(record_data[0][15:0] == 16'h0042, "best score");
            check((record_data[0][20:16] == 5'd3) & (record_data[0][29:24] == 6'd7), "candidate position of the best");
            check((record_data[0][127:48] == 80'd0) & (record_data[0][31:30] == 2'd0) & (record_data[0][23:21] == 3'd0), "unused bits of a search record are 0");
        end
    endtask

    // two tiles filtering and one searching under random res_ready
    task test_mixed_results;
        begin
            records = 0;
            set_tile(0, 40, 5, 16'h0100);
            set_tile(2, 12, 3, 16'h0100);
            set_tile(3, 12, 7, 16'h0100);
            set_tile(1, 30, 2, 16'h0077);
            write_ok(RUN, 32'h1D);
            write_ok(RUN, 32'h02);
            wait_idle;
            core_cycles(40);
            check(records == 16, "every record of the passes sent");
            count = 0;
            all_once = 1'b1;
            for (index = 0; index < records && index < 256; index = index + 1) begin
                if (record_kind[index] == 1'b0) begin
                    count = count + 1;
                    if (!record_last[index] || record_tile[index] != 2'd1 || record_data[index][15:0] != 16'h0077)
                        all_once = 1'b0;
                end
                else begin
                    // lane records of one tile pass are contiguous and in order
                    if (record_data[index][95:80] != 0) begin
                        if (index == 0 || record_kind[index-1] != 1'b1 || record_tile[index-1] != record_tile[index] || record_last[index-1])
                            all_once = 1'b0;
                        else if (record_data[index][95:80] != record_data[index-1][95:80] + 1)
                            all_once = 1'b0;
                    end
                    else if (index != 0 && record_kind[index-1] == 1'b1 && !record_last[index-1])
                        all_once = 1'b0;
                    if (record_data[index][127:126] != record_tile[index])
                        all_once = 1'b0;
                end
            end
            check(count == 1, "one search record");
            check(all_once, "lane records of a tile pass contiguous, in order and from their tile");
            count = 0;
            for (index = 0; index < records && index < 256; index = index + 1)
                if (record_kind[index] && record_last[index])
                    count = count + 1;
            check(count == 3, "res_last on the last record of each tile pass");
            random_results = 1'b0;
            #1;
            res_ready = 1'b1;
            check(protocol_errors() == 0, "tile protocol kept after the result runs");
        end
    endtask

    // reference window and current block through the stream
    task test_stream_loads;
        begin
            beats_before = beats_taken;
            start_time = $time;
            send_load(2'd0, 16'h0A01, 256);
            check(($time - start_time) < 400 * 1250, "a reference load keeps at least 64% of the fab_clk rate");
            wait_broadcast(256);
            check(window_matches(16'h0A01), "window broadcast word by word to every tile");
            check(dut.tile_0.reference_order_errors == 0, "words in order");
            check(dut.tile_0.last_reference_half == 1'b1, "first window into half 1");
            read_ok(STATUS, value);
            check(value[5] & !value[4], "window_half flipped and no window pending");
            send_load(2'd1, 16'h0B01, 8);
            core_cycles(20);
            check(block_matches(16'h0B01), "current block broadcast beat by beat");
            read_ok(LOADS, value);
            check(value == {16'd1, 16'd1}, "LOADS counts completed loads");
        end
    endtask

    // a current-block load waits while a pass runs
    task test_block_waits;
        begin
            set_tile(0, 150, 1, 16'h0100);
            write_ok(RUN, 32'h11);
            blocks_before = dut.tile_1.block_beats;
            fork
                send_load(2'd1, 16'h0B02, 8);
                begin
                    core_cycles(60);
                    check(dut.tile_1.block_beats == blocks_before, "current-block beats wait while a pass runs");
                end
            join
            wait_idle;
            core_cycles(10);
            check(block_matches(16'h0B02), "current block after the pass");
        end
    endtask

    // malformed loads
    // a broadcast waits while a running pass reads the half it would fill
    task test_broadcast_waits;
        begin
            for (tile = 0; tile < 4; tile = tile + 1)
                set_tile(tile, 2500, 1, 16'h0100);
            read_ok(STATUS, value);
            expected = value;
            write_ok(RUN, 32'h1F);
            words_before = dut.tile_3.reference_words;
            send_load(2'd0, 16'h1101, 256);
            wait_broadcast(words_before + 256);
            check(window_matches(16'h1101), "window into the half that no pass reads");
            read_ok(STATUS, value);
            check((value[5] != expected[5]) & (value[3:0] == 4'hF), "window_half flipped while the pass runs");
            words_before = dut.tile_3.reference_words;
            send_load(2'd0, 16'h1102, 256);
            core_cycles(50);
            read_ok(STATUS, value);
            check(value[4] & (dut.tile_3.reference_words == words_before), "broadcast waits for the pass that reads its half");
            wait_idle;
            wait_broadcast(words_before + 256);
            check(window_matches(16'h1102), "window after the pass");
            check(protocol_errors() == 0, "no word into a half that a running pass reads");
        end
    endtask

    // a RUN that starts while a broadcast holds back a current block, at every offset to its end
    task test_block_behind_broadcast;
        integer offset;
        begin
            for (tile = 0; tile < 4; tile = tile + 1)
                set_tile(tile, 60, 1, 16'h0100);
            for (offset = 244; offset < 262; offset = offset + 1) begin
                fork
                    begin
                        send_load(2'd0, 16'h1200 + offset, 256);
                        send_load(2'd1, 16'h1300 + offset, 8);
                    end
                    begin
                        while (dut.broadcast.sending !== 1'b1)
                            @(posedge core_clk);
                        core_cycles(offset);
                        write_ok(RUN, 32'h1F);
                    end
                join
                wait_idle;
                core_cycles(10);
                check(block_matches(16'h1300 + offset), "current block after the pass");
            end
            check(protocol_errors() == 0, "no current-block beat while a pass runs");
        end
    endtask

    // the FIFO fills up while current-block beats wait for a pass
    task test_fifo_full;
        begin
            read_ok(LOADS, expected);
            set_tile(0, 600, 1, 16'h0100);
            write_ok(RUN, 32'h11);
            beats_before = beats_taken;
            blocks_before = dut.tile_2.block_beats;
            fork
                begin
                    send_load(2'd1, 16'h1401, 8);
                    send_load(2'd1, 16'h1402, 8);
                end
                begin
                    core_cycles(300);
                    check(beats_taken - beats_before < 16, "s_axis_tready falls once the FIFO is full");
                end
            join
            wait_idle;
            core_cycles(10);
            all_once = (dut.tile_2.block_beats == blocks_before + 16);
            for (index = 0; index < 16; index = index + 1)
                if (dut.tile_2.block_history[(blocks_before + index) % 1024] !== pattern(16'h1401 + index / 8, index % 8))
                    all_once = 1'b0;
            check(all_once, "both current blocks beat by beat after the pass");
            read_ok(LOADS, value);
            check(value == expected + 32'h0002_0000, "no beat lost in a full FIFO");
        end
    endtask

    // a record held on the port by res_ready is dropped by a core reset
    task test_record_during_core_reset;
        begin
            set_tile(2, 30, 1, 16'h0033);
            #1;
            res_ready = 1'b0;
            write_ok(RUN, 32'h04);
            while (res_valid !== 1'b1)
                @(posedge core_clk);
            count = records;
            core_cycles(5);
            #1;
            core_rst_n = 1'b0;
            core_cycles(40);
            #1;
            core_rst_n = 1'b1;
            wait_link_up;
            core_cycles(20);
            check(!res_valid & (records == count), "record dropped by a core reset");
            #1;
            res_ready = 1'b1;
            core_cycles(20);
            check(records == count, "no record after the core reset");
            wait_stream_ready;
        end
    endtask

    // an AXI4-Lite reset at every offset into a write and a read
    task test_axil_reset_sweep;
        integer offset;
        begin
            for (offset = 0; offset < 8; offset = offset + 1) begin
                fork
                    begin
                        if (offset[0])
                            axil_read(ID, value, response);
                        else
                            axil_write(SCRATCH, 32'h1234 + offset, response);
                    end
                    begin
                        repeat (offset / 2)
                            @(posedge axil_clk);
                        #1;
                        axil_rst_n = 1'b0;
                        axil_abort = 1'b1;
                        repeat (6)
                            @(posedge axil_clk);
                        #1;
                        axil_rst_n = 1'b1;
                        axil_abort = 1'b0;
                    end
                join
                read_ok(ID, value);
                check(value == 32'h4D4C4201, "slave answers after an AXI4-Lite reset");
                read_ok(SCRATCH, value);
                check(value == 32'd0, "SCRATCH 0 after an AXI4-Lite reset");
            end
        end
    endtask

    // The pin is low for exactly two axil_clk edges, the shortest reset. A master reset by the same
    // pin leaves reset with it and is ready for a response at once, so none may be offered from the
    // 3rd edge after the pin fell.
    task axil_short_reset(input read);
        integer edge_count;
        begin
            axil_rst_n = 1'b0;
            axil_edge;
            axil_edge;
            axil_rst_n = 1'b1;
            if (read)
                s_axil_rready = 1'b1;
            else
                s_axil_bready = 1'b1;
            for (edge_count = 0; edge_count < 40; edge_count = edge_count + 1) begin
                axil_edge;
                if (read)
                    check(!seen_rvalid, "no s_axil_rvalid from the 3rd edge of a two-edge reset");
                else
                    check(!seen_bvalid, "no s_axil_bvalid from the 3rd edge of a two-edge reset");
            end
            s_axil_bready = 1'b0;
            s_axil_rready = 1'b0;
        end
    endtask

    // a write response and read data waiting across a two-edge AXI4-Lite reset
    task test_axil_short_reset;
        integer guard;
        begin
            axil_edge;
            s_axil_awaddr = SCRATCH;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = 32'h2468ACE0;
            s_axil_wvalid = 1'b1;
            guard = 0;
            axil_edge;
            while (!(seen_awready & seen_wready) & (guard < 100)) begin
                axil_edge;
                guard = guard + 1;
            end
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            while (!seen_bvalid & (guard < 100)) begin
                axil_edge;
                guard = guard + 1;
            end
            axil_edge;
            check(seen_bvalid & (guard < 100), "write response waiting with s_axil_bready low");
            axil_short_reset(1'b0);

            axil_edge;
            s_axil_araddr = ID;
            s_axil_arvalid = 1'b1;
            guard = 0;
            axil_edge;
            while (!seen_arready & (guard < 100)) begin
                axil_edge;
                guard = guard + 1;
            end
            s_axil_arvalid = 1'b0;
            while (!seen_rvalid & (guard < 100)) begin
                axil_edge;
                guard = guard + 1;
            end
            axil_edge;
            check(seen_rvalid & (guard < 100), "read data waiting with s_axil_rready low");
            axil_short_reset(1'b1);

            read_ok(SCRATCH, value);
            check(value == 32'd0, "SCRATCH cleared by a two-edge AXI4-Lite reset");
            write_ok(SCRATCH, 32'h13579BDF);
            read_ok(SCRATCH, value);
            check(value == 32'h13579BDF, "SCRATCH written and read after a two-edge AXI4-Lite reset");
        end
    endtask

    task test_malformed_loads;
        begin
            read_ok(LOADS, expected);
            write_ok(STATUS, 32'h00000F00);
            send_beat(pattern(16'h0C01, 0), 3'b100, 1'b0);
            send_beat(pattern(16'h0C01, 1), 3'b001, 1'b0);
            core_cycles(10);
            read_ok(STATUS, value);
            check(value[9], "a beat of another kind sets load_error");
            write_ok(STATUS, 32'h00000F00);
            send_load(2'd1, 16'h0C02, 5);
            core_cycles(10);
            read_ok(STATUS, value);
            check(value[9], "a short load sets load_error");
            write_ok(STATUS, 32'h00000F00);
            send_beat(pattern(16'h0C03, 0), 3'b110, 1'b1);
            core_cycles(10);
            read_ok(STATUS, value);
            check(value[9], "a reserved kind sets load_error");
            write_ok(STATUS, 32'h00000F00);
            for (index = 0; index < 8; index = index + 1)
                send_beat(pattern(16'h0C04, index), {index == 0, 2'd1}, 1'b0);
            send_beat(pattern(16'h0C04, 8), 3'b001, 1'b1);
            core_cycles(10);
            read_ok(STATUS, value);
            check(value[9] & !value[8], "a load past its count sets load_error");
            write_ok(STATUS, 32'h00000F00);
            send_load(2'd1, 16'h0C08, 8);
            send_beat(pattern(16'h0C07, 0), 3'b001, 1'b1);
            core_cycles(10);
            read_ok(STATUS, value);
            check(value[9], "a beat outside any load sets load_error");
            write_ok(STATUS, 32'h00000F00);
            send_partial(2'd1, 16'h0C05, 3);
            send_load(2'd1, 16'h0C06, 8);
            core_cycles(10);
            read_ok(STATUS, value);
            check(value[8] & !value[9], "a start of load in mid-load sets load_aborted");
            check(block_matches(16'h0C06), "the new load after an abort");
            read_ok(LOADS, value);
            check(value == expected + 32'h0002_0000, "malformed loads are not counted");
            write_ok(STATUS, 32'h00000F00);
        end
    endtask

    // fab reset alone in mid-load, then a full reload
    task test_fab_reset;
        begin
            words_before = dut.tile_3.reference_words;
            fork
                send_partial(2'd0, 16'h0D01, 100);
                begin
                    repeat (50)
                        @(posedge fab_clk);
                    #1;
                    fab_rst_n = 1'b0;
                    repeat (6)
                        @(posedge fab_clk);
                    read_ok(STATUS, value);
                    check(value[8], "fab reset in mid-load sets load_aborted");
                    read_ok(SCRATCH, value);
                    check(value == 32'h600DF00D, "AXI4-Lite works through a fab reset");
                    #1;
                    fab_rst_n = 1'b1;
                end
            join
            wait_stream_ready;
            send_load(2'd0, 16'h0D02, 256);
            wait_broadcast(words_before + 256);
            check(window_matches(16'h0D02), "full reload after a fab reset is written in place");
            check(dut.tile_3.reference_words == words_before + 256, "only the reload is broadcast");
        end
    endtask

    // core reset at full stream rate with fab_clk running
    task test_core_reset_stream;
        begin
            write_ok(SCRATCH, 32'h51515151);
            fork
                send_load(2'd0, 16'h0E01, 256);
                begin
                    repeat (40)
                        @(posedge fab_clk);
                    #1;
                    core_rst_n = 1'b0;
                    core_cycles(40);
                    #1;
                    core_rst_n = 1'b1;
                end
            join
            wait_link_up;
            read_ok(SCRATCH, value);
            check(value == 32'h51515151, "SCRATCH kept through a core reset");
            read_ok(STATUS, value);
            check(value == 32'd0, "STATUS cleared by a core reset");
            wait_stream_ready;
            words_before = dut.tile_3.reference_words;
            send_load(2'd0, 16'h0E02, 256);
            wait_broadcast(words_before + 256);
            check(window_matches(16'h0E02), "reload after a core reset");
            check(dut.tile_0.last_reference_half == 1'b1, "window_half back to 0 after a core reset");
        end
    endtask

    // AXI4-Lite during a core reset, and an access in the first cycle after it ends
    task test_core_reset_axil;
        begin
            #1;
            core_rst_n = 1'b0;
            core_cycles(4);
            count = 0;
            for (index = 0; index < 12; index = index + 1) begin
                axil_read(SCRATCH, value, response);
                check(response == OKAY, "own register OKAY during a core reset");
                axil_read(STATUS, value, response);
                if (response == SLVERR)
                    count = count + 1;
                check((response == SLVERR) & (value == 0), "core-side read SLVERR during a core reset");
                axil_write(CFG_DATA_LO, 32'h12345678, response);
                check(response == SLVERR, "core-side write SLVERR during a core reset");
                axil_read(LINK, value, response);
                check(value == 32'd1, "LINK shows the core in reset");
            end
            writes_before = dut.tile_0.write_count[0][10];
            #1;
            core_rst_n = 1'b1;
            while (dut.core_in_reset !== 1'b0)
                @(posedge core_clk);
            axil_write(CFG_SELECT, {9'd0, 7'd10, 2'd0, 2'd0, 3'd0, 5'b00001, 4'b0001}, response);
            check(response == OKAY, "write in the first cycle after a core reset");
            read_ok(CFG_DATA_LO, value);
            check(value == 32'd0, "SLVERR writes had no effect");
            write_ok(CFG_DATA_HI, 32'h77777777);
            check(dut.tile_0.write_count[0][10] == writes_before + 1, "configuration write after a core reset carried out once");
        end
    endtask

    // The first core-side accesses after a core reset: no pass has started, so STATUS reads 0 and a
    // RUN starts every tile of its mask without run_error (doc/interface.rst, AXI4-Lite). The access
    // is presented from 6 core cycles before the pin rises to 6 after it, with resets of both
    // parities against axil_clk, so that the first edges at which the slave answers OKAY are met.
    integer reset_length;
    integer offset;
    integer first_okay;
    integer okay_count;
    integer passes_at[0:3];

    task automatic reset_then_access(input integer length, input integer at, input write_run,
                                     output [1:0] answer, output [31:0] data);
        begin
            fork
                begin
                    #1;
                    core_rst_n = 1'b0;
                    repeat (length)
                        @(posedge core_clk);
                    #1;
                    core_rst_n = 1'b1;
                end
                begin
                    repeat (length + at)
                        @(posedge core_clk);
                    if (write_run) begin
                        for (tile = 0; tile < 4; tile = tile + 1)
                            passes_at[tile] = tile_passes(tile);
                        axil_write(RUN, 32'h1F, answer);
                        data = 32'd0;
                    end
                    else
                        axil_read(STATUS, data, answer);
                end
            join
        end
    endtask

    task test_first_access_after_core_reset;
        begin
            wait_idle;
            for (tile = 0; tile < 4; tile = tile + 1)
                set_tile(tile, 30, 1, 16'h0100);
            // STATUS read
            for (reset_length = 12; reset_length < 14; reset_length = reset_length + 1) begin
                first_okay = 99;
                okay_count = 0;
                for (offset = -6; offset <= 6; offset = offset + 1) begin
                    reset_then_access(reset_length, offset, 1'b0, response, value);
                    if (response == OKAY) begin
                        okay_count = okay_count + 1;
                        if (first_okay == 99)
                            first_okay = offset;
                        check(value == 32'd0, "STATUS reads 0 at the first OKAY accesses after a core reset");
                        if (value != 32'd0)
                            $display("  reset of %0d cycles, read presented %0d core cycles from the pin rising: STATUS %h",
                                     reset_length, offset, value);
                    end
                    else
                        check((okay_count == 0) & (value == 32'd0), "SLVERR only before the first OKAY after a core reset");
                    wait_link_up;
                end
                check((first_okay > -6) & (first_okay < 6), "the sweep meets the first OKAY read after a core reset");
            end
            // RUN
            for (reset_length = 12; reset_length < 14; reset_length = reset_length + 1) begin
                first_okay = 99;
                okay_count = 0;
                for (offset = -6; offset <= 6; offset = offset + 1) begin
                    reset_then_access(reset_length, offset, 1'b1, response, value);
                    if (response == OKAY) begin
                        okay_count = okay_count + 1;
                        if (first_okay == 99)
                            first_okay = offset;
                        all_once = 1'b1;
                        for (tile = 0; tile < 4; tile = tile + 1)
                            if (tile_passes(tile) != passes_at[tile] + 1)
                                all_once = 1'b0;
                        check(all_once, "a RUN at the first OKAY accesses after a core reset starts every tile of its mask");
                        read_ok(STATUS, value);
                        check(!value[10], "a RUN at the first OKAY accesses after a core reset sets no run_error");
                        if (!all_once | value[10])
                            $display("  reset of %0d cycles, RUN presented %0d core cycles from the pin rising: STATUS %h",
                                     reset_length, offset, value);
                        write_ok(STATUS, 32'h00000F00);
                        wait_idle;
                    end
                    else begin
                        check(okay_count == 0, "SLVERR only before the first OKAY after a core reset");
                        check(tile_passes(0) == passes_at[0], "a RUN answered SLVERR starts nothing");
                        wait_link_up;
                    end
                end
                check((first_okay > -6) & (first_okay < 6), "the sweep meets the first OKAY RUN after a core reset");
            end
        end
    endtask

    // core reset with fab_clk stopped and restarted during the reset
    task test_fab_stopped_restarted;
        begin
            set_tile(0, 400, 1, 16'h0100);
            write_ok(RUN, 32'h11);
            beats_before = beats_taken;
            blocks_before = dut.tile_1.block_beats;
            fork
                send_load(2'd1, 16'h0F01, 8);
                begin
                    repeat (30)
                        @(posedge fab_clk);
                    check((beats_taken > beats_before) & (dut.tile_1.block_beats == blocks_before), "current-block beats wait in the FIFO");
                    fab_run = 1'b0;
                    core_cycles(5);
                    #1;
                    core_rst_n = 1'b0;
                    core_cycles(60);
                    check(dut.rst_n === 1'b0, "core enters reset without fab_clk");
                    fab_run = 1'b1;
                    core_cycles(30);
                    #1;
                    core_rst_n = 1'b1;
                end
            join
            wait_link_up;
            wait_stream_ready;
            send_load(2'd1, 16'h0F02, 8);
            core_cycles(20);
            check(block_matches(16'h0F02), "current block after a core reset with fab_clk stopped");
            read_ok(LOADS, value);
            check(value == {16'd1, 16'd0}, "no beat of the cut load reached the loader");
        end
    endtask

    // core reset with fab_clk stopped for the whole reset
    task test_fab_stopped_through;
        begin
            set_tile(0, 400, 1, 16'h0100);
            write_ok(RUN, 32'h11);
            beats_before = beats_taken;
            fork
                send_load(2'd1, 16'h0F03, 8);
                begin
                    repeat (30)
                        @(posedge fab_clk);
                    fab_run = 1'b0;
                    core_cycles(5);
                    #1;
                    core_rst_n = 1'b0;
                    core_cycles(40);
                    #1;
                    core_rst_n = 1'b1;
                    wait_link_up;
                    write_ok(SCRATCH, 32'h0BADCAFE);
                    read_ok(STATUS, value);
                    check(value[3:0] == 4'd0, "core runs while fab_clk is stopped");
                    core_cycles(40);
                    fab_run = 1'b1;
                end
            join
            wait_stream_ready;
            send_load(2'd1, 16'h0F04, 8);
            core_cycles(20);
            check(block_matches(16'h0F04), "current block after fab_clk restarts late");
            read_ok(LOADS, value);
            check(value == {16'd1, 16'd0}, "stale beats flushed when fab_clk restarts");
        end
    endtask

    // AXI4-Lite reset alone while a configuration write waits for a busy tile
    task test_axil_reset;
        begin
            set_tile(1, 300, 1, 16'h0100);
            write_ok(RUN, 32'h12);
            write_ok(CFG_SELECT, {9'd0, 7'd20, 2'd0, 2'd0, 3'd0, 5'b00001, 4'b0010});
            writes_before = dut.tile_1.write_count[0][20];
            fork
                begin
                    axil_write(CFG_DATA_HI, 32'h44444444, response);
                end
                begin
                    core_cycles(40);
                    @(posedge axil_clk);
                    #1;
                    axil_rst_n = 1'b0;
                    axil_abort = 1'b1;
                    repeat (8)
                        @(posedge axil_clk);
                    #1;
                    axil_rst_n = 1'b1;
                    axil_abort = 1'b0;
                    @(posedge axil_clk);
                end
            join
            read_ok(SCRATCH, value);
            check(value == 32'd0, "SCRATCH cleared by an AXI4-Lite reset");
            read_ok(CFG_SELECT, value);
            check(value[22:16] == 7'd21, "the cut write still carried out on the core side");
            check(dut.tile_1.write_count[0][20] == writes_before + 1, "the cut write carried out once");
            wait_idle;
            check(protocol_errors() == 0, "tile protocol kept to the end");
        end
    endtask

    // resets of each domain at random moments of a stream, with fab_clk stopping now and then;
    // after each round a fresh current block must arrive intact
    task test_reset_storm;
        integer round;
        integer draw;
        begin
            for (round = 0; round < 24; round = round + 1) begin
                fork
                    send_load(2'd1, 16'h1600 + round, 8);
                    begin
                        next_random(draw);
                        core_cycles(draw % 12);
                        if (draw[5])
                            fab_run = 1'b0;
                        next_random(draw);
                        case (draw % 3)
                            0: begin
                                #1;
                                core_rst_n = 1'b0;
                                core_cycles(3 + draw % 30);
                                #1;
                                core_rst_n = 1'b1;
                            end
                            1: begin
                                #1;
                                fab_rst_n = 1'b0;
                                core_cycles(4 + draw % 8);
                                #1;
                                fab_rst_n = 1'b1;
                            end
                            default: begin
                                #1;
                                core_rst_n = 1'b0;
                                core_cycles(1 + draw % 3);
                                #1;
                                fab_rst_n = 1'b0;
                                core_cycles(5 + draw % 20);
                                #1;
                                core_rst_n = 1'b1;
                                fab_rst_n = 1'b1;
                            end
                        endcase
                        core_cycles(draw % 25);
                        fab_run = 1'b1;
                    end
                join
                wait_link_up;
                wait_stream_ready;
                send_load(2'd1, 16'h1700 + round, 8);
                core_cycles(30);
                check(block_matches(16'h1700 + round), "current block intact after a reset round");
            end
        end
    endtask

    // a power-up with fab_clk stopped until the core is up, on +fab_late
    task test_fab_late;
        begin
            core_cycles(30);
            #1;
            core_rst_n = 1'b1;
            axil_rst_n = 1'b1;
            fab_rst_n = 1'b1;
            wait_link_up;
            check(^{s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                    res_valid, dut.bc_valid, dut.cfg_valid, dut.ctl_start, dut.out_credit, dut.read_flush} !== 1'bx,
                  "no core or AXI control signal unknown with fab_clk stopped");
            write_ok(SCRATCH, 32'h5A5A5A5A);
            read_ok(STATUS, value);
            check(value == 32'd0, "core up without fab_clk");
            core_cycles(100);
            fab_run = 1'b1;
            wait_stream_ready;
            check(^{s_axis_tready, dut.fifo.flush_state, dut.fifo.write_pointer, dut.fifo.ready_q} !== 1'bx,
                  "stream side known once fab_clk runs");
            send_load(2'd0, 16'h1501, 256);
            wait_broadcast(256);
            check(window_matches(16'h1501), "window after fab_clk starts late");
            send_load(2'd1, 16'h1502, 8);
            core_cycles(20);
            check(block_matches(16'h1502), "current block after fab_clk starts late");
            read_ok(LOADS, value);
            check(value == {16'd1, 16'd1}, "LOADS after fab_clk starts late");
        end
    endtask

    initial begin
        if ($test$plusargs("fab_late")) begin
            fab_run = 1'b0;
            test_fab_late;
            if (failures == 0)
                $display("PASS top_tb +fab_late: %0d checks", checks);
            else
                $display("FAIL top_tb +fab_late: %0d of %0d checks failed", failures, checks);
            $finish;
        end
        test_power_up;
        test_scan_chains;
        test_own_registers;
        test_outside_map;
        test_core_registers;
        test_write_before_read;
        test_configuration;
        test_run_rules;
        test_configuration_busy;
        test_search_record;
        test_mixed_results;
        test_stream_loads;
        test_block_waits;
        test_broadcast_waits;
        test_block_behind_broadcast;
        test_fifo_full;
        test_malformed_loads;
        test_fab_reset;
        test_core_reset_stream;
        test_core_reset_axil;
        test_first_access_after_core_reset;
        test_fab_stopped_restarted;
        test_fab_stopped_through;
        test_axil_reset;
        test_axil_reset_sweep;
        test_axil_short_reset;
        test_record_during_core_reset;
        test_reset_storm;

        if (failures == 0)
            $display("PASS top_tb: %0d checks", checks);
        else
            $display("FAIL top_tb: %0d of %0d checks failed", failures, checks);
        $finish;
    end

    // overall time limit
    initial begin
        #400000000;
        $display("FAIL top_tb: time limit");
        $finish;
    end

endmodule
