`timescale 1ns/1ps
// Four-state reset check of malambo_top in Icarus Verilog
module four_state_tb;

    localparam ROWS = 3;
    localparam SETTLE_EDGES = 4;
    localparam WAIT_LIMIT = 4000;

    localparam [11:0] REG_ID = 12'h000;
    localparam [11:0] REG_LINK = 12'h008;
    localparam [11:0] REG_STATUS = 12'h100;
    localparam [11:0] REG_CFG_SELECT = 12'h104;
    localparam [11:0] REG_CFG_DATA_LO = 12'h108;
    localparam [11:0] REG_CFG_DATA_HI = 12'h10C;
    localparam [11:0] REG_RUN_POSITION = 12'h120;
    localparam [11:0] REG_RUN_COUNT = 12'h124;
    localparam [11:0] REG_RUN = 12'h128;
    localparam [11:0] REG_LOADS = 12'h12C;

    localparam [3:0] OP_HOLD = 4'd0;
    localparam [3:0] OP_PASS = 4'd1;
    localparam [3:0] OP_ADD = 4'd2;
    localparam [3:0] OP_ABSD = 4'd4;
    localparam [2:0] SRC_NEAR = 3'd0;
    localparam [2:0] SRC_OWN = 3'd2;
    localparam [2:0] SRC_LOCAL = 3'd4;

    // clocks
    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;

    always #0.421 core_clk = ~core_clk;

    initial begin
        #0.3;
        forever #0.625 fab_clk = ~fab_clk;
    end

    // The SoC raises axil_phase in every second core cycle. The core edges that end a cycle with
    // axil_phase low are the AXI4-Lite edges.
    reg axil_phase = 1'b0;

    always @(posedge core_clk) begin
        axil_phase <= ~axil_phase;
    end

    // design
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
    reg  [3:0]   s_axil_wstrb = 4'hf;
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
        .s_axil_wstrb  (s_axil_wstrb),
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

    // verdict
    reg failed = 1'b0;

    task fail(input string what);
        begin
            if (!failed) begin
                failed = 1'b1;
                $display("FOUR-STATE FAIL: %0s at %0t", what, $realtime);
                $finish;
            end
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);
        #20000;
        fail("watchdog");
    end

    // Checks are armed a fixed number of edges of each domain's own clock after its reset pin
    // first rises, and stay armed through every later reset.
    reg     core_armed = 1'b0;
    reg     axil_armed = 1'b0;
    reg     fab_armed = 1'b0;
    reg     gates_armed = 1'b0;
    integer core_edges = 0;
    integer axil_edges = 0;
    integer fab_edges = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && !core_armed) begin
            core_edges = core_edges + 1;
            core_armed <= (core_edges >= SETTLE_EDGES);
        end
        if (axil_rst_n && !axil_armed && !axil_phase) begin
            axil_edges = axil_edges + 1;
            axil_armed <= (axil_edges >= SETTLE_EDGES);
        end
    end

    always @(posedge fab_clk) begin
        if (fab_rst_n && !fab_armed) begin
            fab_edges = fab_edges + 1;
            fab_armed <= (fab_edges >= SETTLE_EDGES);
        end
    end

    // Control outputs, which must be 0 or 1 in every cycle once armed:
    //   top        s_axis_tready, res_valid, res_kind, res_tile, res_last, scan_out,
    //              s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
    //              s_axil_arready, s_axil_rvalid, s_axil_rresp
    //   each tile  cfg_rvalid, cfg_done, ctl_busy, ctl_overflow, out_valid, out_kind, out_last,
    //              and the enables of its row and bank-group clock gates
    // Data outputs are checked only while their valid is high: res_data, s_axil_rdata, and the
    // tiles' cfg_rdata and out_data.
    always @(negedge core_clk) begin
        if (core_armed) begin
            if (^res_valid === 1'bx)
                fail("res_valid");
            if (^res_kind === 1'bx)
                fail("res_kind");
            if (^res_tile === 1'bx)
                fail("res_tile");
            if (^res_last === 1'bx)
                fail("res_last");
            if (^scan_out === 1'bx)
                fail("scan_out");
            if (res_valid === 1'b1 && ^res_data === 1'bx)
                fail("res_data");
        end
        if (axil_armed) begin
            if (^s_axil_awready === 1'bx)
                fail("s_axil_awready");
            if (^s_axil_wready === 1'bx)
                fail("s_axil_wready");
            if (^s_axil_bvalid === 1'bx)
                fail("s_axil_bvalid");
            if (^s_axil_bresp === 1'bx)
                fail("s_axil_bresp");
            if (^s_axil_arready === 1'bx)
                fail("s_axil_arready");
            if (^s_axil_rvalid === 1'bx)
                fail("s_axil_rvalid");
            if (^s_axil_rresp === 1'bx)
                fail("s_axil_rresp");
            if (s_axil_rvalid === 1'b1 && ^s_axil_rdata === 1'bx)
                fail("s_axil_rdata");
        end
    end

    always @(negedge fab_clk) begin
        if (fab_armed && ^s_axis_tready === 1'bx)
            fail("s_axis_tready");
    end

    four_state_tile_probe #(.NAME("tile_0")) probe_0 (
        .clk             (core_clk),
        .armed           (core_armed),
        .gates_armed     (gates_armed),
        .cfg_rvalid      (dut.tile_0.cfg_rvalid),
        .cfg_rdata       (dut.tile_0.cfg_rdata),
        .cfg_done        (dut.tile_0.cfg_done),
        .ctl_busy        (dut.tile_0.ctl_busy),
        .ctl_overflow    (dut.tile_0.ctl_overflow),
        .out_valid       (dut.tile_0.out_valid),
        .out_kind        (dut.tile_0.out_kind),
        .out_last        (dut.tile_0.out_last),
        .out_data        (dut.tile_0.out_data),
        .row_gate_enable ({dut.tile_0.last_row.row_gate.enable,
                           dut.tile_0.middle_row[1].alu_row.row_gate.enable,
                           dut.tile_0.first_row.row_gate.enable}),
        .bank_gate_enable({dut.tile_0.frames.bank_group[3].banks.gate.enable,
                           dut.tile_0.frames.bank_group[2].banks.gate.enable,
                           dut.tile_0.frames.bank_group[1].banks.gate.enable,
                           dut.tile_0.frames.bank_group[0].banks.gate.enable})
    );

    four_state_tile_probe #(.NAME("tile_1")) probe_1 (
        .clk             (core_clk),
        .armed           (core_armed),
        .gates_armed     (gates_armed),
        .cfg_rvalid      (dut.tile_1.cfg_rvalid),
        .cfg_rdata       (dut.tile_1.cfg_rdata),
        .cfg_done        (dut.tile_1.cfg_done),
        .ctl_busy        (dut.tile_1.ctl_busy),
        .ctl_overflow    (dut.tile_1.ctl_overflow),
        .out_valid       (dut.tile_1.out_valid),
        .out_kind        (dut.tile_1.out_kind),
        .out_last        (dut.tile_1.out_last),
        .out_data        (dut.tile_1.out_data),
        .row_gate_enable ({dut.tile_1.last_row.row_gate.enable,
                           dut.tile_1.middle_row[1].alu_row.row_gate.enable,
                           dut.tile_1.first_row.row_gate.enable}),
        .bank_gate_enable({dut.tile_1.frames.bank_group[3].banks.gate.enable,
                           dut.tile_1.frames.bank_group[2].banks.gate.enable,
                           dut.tile_1.frames.bank_group[1].banks.gate.enable,
                           dut.tile_1.frames.bank_group[0].banks.gate.enable})
    );

    four_state_tile_probe #(.NAME("tile_2")) probe_2 (
        .clk             (core_clk),
        .armed           (core_armed),
        .gates_armed     (gates_armed),
        .cfg_rvalid      (dut.tile_2.cfg_rvalid),
        .cfg_rdata       (dut.tile_2.cfg_rdata),
        .cfg_done        (dut.tile_2.cfg_done),
        .ctl_busy        (dut.tile_2.ctl_busy),
        .ctl_overflow    (dut.tile_2.ctl_overflow),
        .out_valid       (dut.tile_2.out_valid),
        .out_kind        (dut.tile_2.out_kind),
        .out_last        (dut.tile_2.out_last),
        .out_data        (dut.tile_2.out_data),
        .row_gate_enable ({dut.tile_2.last_row.row_gate.enable,
                           dut.tile_2.middle_row[1].alu_row.row_gate.enable,
                           dut.tile_2.first_row.row_gate.enable}),
        .bank_gate_enable({dut.tile_2.frames.bank_group[3].banks.gate.enable,
                           dut.tile_2.frames.bank_group[2].banks.gate.enable,
                           dut.tile_2.frames.bank_group[1].banks.gate.enable,
                           dut.tile_2.frames.bank_group[0].banks.gate.enable})
    );

    four_state_tile_probe #(.NAME("tile_3")) probe_3 (
        .clk             (core_clk),
        .armed           (core_armed),
        .gates_armed     (gates_armed),
        .cfg_rvalid      (dut.tile_3.cfg_rvalid),
        .cfg_rdata       (dut.tile_3.cfg_rdata),
        .cfg_done        (dut.tile_3.cfg_done),
        .ctl_busy        (dut.tile_3.ctl_busy),
        .ctl_overflow    (dut.tile_3.ctl_overflow),
        .out_valid       (dut.tile_3.out_valid),
        .out_kind        (dut.tile_3.out_kind),
        .out_last        (dut.tile_3.out_last),
        .out_data        (dut.tile_3.out_data),
        .row_gate_enable ({dut.tile_3.last_row.row_gate.enable,
                           dut.tile_3.middle_row[1].alu_row.row_gate.enable,
                           dut.tile_3.first_row.row_gate.enable}),
        .bank_gate_enable({dut.tile_3.frames.bank_group[3].banks.gate.enable,
                           dut.tile_3.frames.bank_group[2].banks.gate.enable,
                           dut.tile_3.frames.bank_group[1].banks.gate.enable,
                           dut.tile_3.frames.bank_group[0].banks.gate.enable})
    );

    // Power-up with every row and bank group stopped. We hold each gate closed until the reset has
    // reached the tiles. Released earlier, an unknown enable would clock the rows on unknown edges,
    // which the simulator takes as real edges that carry the reset in, and a missing reset term in
    // the enable would go unseen.
    `define CLOSE_GATES(tile) \
        force tile.first_row.row_gate.gate_cell.enable_latch = 1'b0; \
        force tile.middle_row[1].alu_row.row_gate.gate_cell.enable_latch = 1'b0; \
        force tile.last_row.row_gate.gate_cell.enable_latch = 1'b0; \
        force tile.frames.bank_group[0].banks.gate.gate_cell.enable_latch = 1'b0; \
        force tile.frames.bank_group[1].banks.gate.gate_cell.enable_latch = 1'b0; \
        force tile.frames.bank_group[2].banks.gate.gate_cell.enable_latch = 1'b0; \
        force tile.frames.bank_group[3].banks.gate.gate_cell.enable_latch = 1'b0

    `define OPEN_GATES(tile) \
        release tile.first_row.row_gate.gate_cell.enable_latch; \
        release tile.middle_row[1].alu_row.row_gate.gate_cell.enable_latch; \
        release tile.last_row.row_gate.gate_cell.enable_latch; \
        release tile.frames.bank_group[0].banks.gate.gate_cell.enable_latch; \
        release tile.frames.bank_group[1].banks.gate.gate_cell.enable_latch; \
        release tile.frames.bank_group[2].banks.gate.gate_cell.enable_latch; \
        release tile.frames.bank_group[3].banks.gate.gate_cell.enable_latch

    initial begin
        `CLOSE_GATES(dut.tile_0);
        `CLOSE_GATES(dut.tile_1);
        `CLOSE_GATES(dut.tile_2);
        `CLOSE_GATES(dut.tile_3);
    end

    // From here the reset term alone must open every gate, so the enables are checked from this
    // edge on.
    task release_gates;
        integer edges;
        begin
            edges = 0;
            while (dut.tile_0.rst_n !== 1'b0 || dut.tile_3.rst_n !== 1'b0) begin
                @(posedge core_clk);
                edges = edges + 1;
                if (edges > 200)
                    fail("time-out waiting for the tile reset");
            end
            repeat (2) @(posedge core_clk);
            @(negedge core_clk);
            `OPEN_GATES(dut.tile_0);
            `OPEN_GATES(dut.tile_1);
            `OPEN_GATES(dut.tile_2);
            `OPEN_GATES(dut.tile_3);
            gates_armed = 1'b1;
            $display("- %0t: reset in the tiles, clock gates released", $realtime);
        end
    endtask

    // AXI4-Lite master, one access at a time, driven on the AXI edges. An access that meets an
    // AXI4-Lite reset is abandoned.
    task axil_edge;
        begin
            @(posedge core_clk);
            while (axil_phase)
                @(posedge core_clk);
        end
    endtask

    task axil_write(input [11:0] address, input [31:0] data, output [1:0] response, output lost);
        integer edges;
        reg     address_taken;
        reg     data_taken;
        begin
            axil_edge;
            s_axil_awaddr <= address;
            s_axil_awvalid <= 1'b1;
            s_axil_wdata <= data;
            s_axil_wvalid <= 1'b1;
            s_axil_bready <= 1'b1;
            address_taken = 1'b0;
            data_taken = 1'b0;
            lost = 1'b0;
            response = 2'bxx;
            edges = 0;
            while (response === 2'bxx && !lost) begin
                axil_edge;
                if (s_axil_awvalid && s_axil_awready) begin
                    address_taken = 1'b1;
                    s_axil_awvalid <= 1'b0;
                end
                if (s_axil_wvalid && s_axil_wready) begin
                    data_taken = 1'b1;
                    s_axil_wvalid <= 1'b0;
                end
                if (s_axil_bvalid === 1'b1 && address_taken && data_taken) begin
                    response = s_axil_bresp;
                    s_axil_bready <= 1'b0;
                end
                if (!axil_rst_n) begin
                    lost = 1'b1;
                    s_axil_awvalid <= 1'b0;
                    s_axil_wvalid <= 1'b0;
                    s_axil_bready <= 1'b0;
                end
                edges = edges + 1;
                if (edges > WAIT_LIMIT)
                    fail("time-out waiting for an AXI4-Lite write response");
            end
        end
    endtask

    task axil_read(input [11:0] address, output [31:0] data, output [1:0] response, output lost);
        integer edges;
        reg     address_taken;
        begin
            axil_edge;
            s_axil_araddr <= address;
            s_axil_arvalid <= 1'b1;
            s_axil_rready <= 1'b1;
            address_taken = 1'b0;
            lost = 1'b0;
            response = 2'bxx;
            data = 32'd0;
            edges = 0;
            while (response === 2'bxx && !lost) begin
                axil_edge;
                if (s_axil_arvalid && s_axil_arready) begin
                    address_taken = 1'b1;
                    s_axil_arvalid <= 1'b0;
                end
                if (s_axil_rvalid === 1'b1 && address_taken) begin
                    response = s_axil_rresp;
                    data = s_axil_rdata;
                    s_axil_rready <= 1'b0;
                end
                if (!axil_rst_n) begin
                    lost = 1'b1;
                    s_axil_arvalid <= 1'b0;
                    s_axil_rready <= 1'b0;
                end
                edges = edges + 1;
                if (edges > WAIT_LIMIT)
                    fail("time-out waiting for an AXI4-Lite read response");
            end
        end
    endtask

    // accesses that must answer OKAY
    task write_register(input [11:0] address, input [31:0] data);
        reg [1:0] response;
        reg       lost;
        begin
            axil_write(address, data, response, lost);
            if (lost || response !== 2'b00)
                fail($sformatf("write of %h to %h answered %b", data, address, response));
        end
    endtask

    task read_register(input [11:0] address, output [31:0] data);
        reg [1:0] response;
        reg       lost;
        begin
            axil_read(address, data, response, lost);
            if (lost || response !== 2'b00)
                fail($sformatf("read of %h answered %b", address, response));
        end
    endtask

    // LINK[0] clears once the core is out of reset
    task wait_core_running;
        reg [31:0] link;
        integer    tries;
        begin
            tries = 0;
            link = 32'd1;
            while (link !== 32'd0) begin
                read_register(REG_LINK, link);
                tries = tries + 1;
                if (tries > 200)
                    fail("time-out waiting for the core to leave reset");
            end
        end
    endtask

    // context words
    function [63:0] context_word(input [3:0] op, input [2:0] src_a, input [3:0] off_a, input [2:0] src_b,
                                 input [3:0] off_b, input [3:0] lidx, input mark);
        begin
            context_word = 64'd0;
            context_word[3:0] = op;
            context_word[6:4] = src_a;
            context_word[10:7] = off_a;
            context_word[13:11] = src_b;
            context_word[17:14] = off_b;
            context_word[21:18] = lidx;
            context_word[46] = mark;
        end
    endfunction

    function [63:0] control_word(input [6:0] loop_start, input [6:0] loop_end, input [6:0] end_index);
        begin
            control_word = {41'd0, end_index, 1'b0, loop_end, 1'b0, loop_start};
        end
    endfunction

    task select(input [4:0] rows, input [1:0] target, input [6:0] index);
        begin
            write_register(REG_CFG_SELECT, {9'd0, index, 2'd0, target, 3'd0, rows, 4'hf});
        end
    endtask

    task put_word(input [63:0] word);
        begin
            write_register(REG_CFG_DATA_LO, word[31:0]);
            write_register(REG_CFG_DATA_HI, word[63:32]);
        end
    endtask

    // The search kernel for ROWS = 3 in every tile: row 0 compares window halves with the local
    // registers, row 1 adds neighbours and the last row sums a candidate and scores it.
    task program_search;
        integer j;
        begin
            select(5'b00001, 2'd0, 7'd0);
            for (j = 0; j < 16; j = j + 1)
                put_word(context_word(OP_ABSD, SRC_NEAR, 2 * (j % 2), SRC_LOCAL, 4'd0, j, 1'b0));
            select(5'b00010, 2'd0, 7'd0);
            for (j = 0; j < 17; j = j + 1)
                put_word(context_word(OP_ADD, SRC_NEAR, 4'd0, SRC_NEAR, 4'd1, 4'd0, 1'b0));
            select(5'b00100, 2'd0, 7'd0);
            put_word(context_word(OP_HOLD, 3'd0, 4'd0, 3'd0, 4'd0, 4'd0, 1'b0));
            put_word(context_word(OP_PASS, SRC_NEAR, 4'd0, SRC_NEAR, 4'd0, 4'd0, 1'b0));
            for (j = 2; j < 17; j = j + 1)
                put_word(context_word(OP_ADD, SRC_OWN, 4'd0, SRC_NEAR, 4'd0, 4'd0, j == 16));
            program_controls;
        end
    endtask

    // row control words, which a core reset clears
    task program_controls;
        begin
            select(5'b00001, 2'd1, 7'd0);
            put_word(control_word(7'd0, 7'd15, 7'd15));
            select(5'b00010, 2'd1, 7'd0);
            put_word(control_word(7'd1, 7'd16, 7'd16));
            select(5'b00100, 2'd1, 7'd0);
            put_word(control_word(7'd1, 7'd16, 7'd16));
        end
    endtask

    // Stream driver on fab_clk. A load is abandoned when fab_rst_n falls.
    reg     stream_busy = 1'b0;
    reg     stream_kind = 1'b0;
    integer stream_beats = 0;
    integer stream_next = 0;
    integer stream_taken = 0;

    function [255:0] beat_data(input kind, input [7:0] index);
        integer k;
        begin
            for (k = 0; k < 32; k = k + 1)
                beat_data[8 * k +: 8] = kind ? (index * 8'd29 + k * 8'd11 + 8'd3) : (index * 8'd37 + k * 8'd7);
        end
    endfunction

    always @(posedge fab_clk) begin
        if (s_axis_tvalid && s_axis_tready)
            stream_taken = stream_taken + 1;
        if (!fab_rst_n) begin
            stream_busy = 1'b0;
            s_axis_tvalid <= 1'b0;
        end
        else if (!s_axis_tvalid || s_axis_tready) begin
            if (stream_busy && stream_next < stream_beats) begin
                s_axis_tdata <= beat_data(stream_kind, stream_next);
                s_axis_tuser <= {stream_next == 0, 1'b0, stream_kind};
                s_axis_tlast <= (stream_next == stream_beats - 1);
                s_axis_tvalid <= 1'b1;
                stream_next = stream_next + 1;
            end
            else begin
                s_axis_tvalid <= 1'b0;
                if (stream_busy && stream_taken == stream_beats)
                    stream_busy = 1'b0;
            end
        end
    end

    task start_load(input kind);
        begin
            stream_kind = kind;
            stream_beats = kind ? 8 : 256;
            stream_next = 0;
            stream_taken = 0;
            stream_busy = 1'b1;
        end
    endtask

    // A load is complete when its counter in LOADS has moved and no window waits for broadcast.
    task load(input kind);
        reg [31:0] previous_loads;
        reg [31:0] loads;
        reg [31:0] status;
        integer    tries;
        begin
            read_register(REG_LOADS, previous_loads);
            start_load(kind);
            tries = 0;
            loads = previous_loads;
            status = 32'd0;
            while (loads === previous_loads || status[4] !== 1'b0) begin
                read_register(REG_LOADS, loads);
                read_register(REG_STATUS, status);
                tries = tries + 1;
                if (tries > 400)
                    fail("time-out waiting for a load");
            end
        end
    endtask

    // search records
    integer records = 0;

    always @(posedge core_clk) begin
        if (res_valid === 1'b1 && res_ready) begin
            records = records + 1;
            $display("- %0t: search record from tile %0d, score %0d, candidate %0d", $realtime, res_tile,
                     res_data[15:0], res_data[47:32]);
        end
    end

    task run_search;
        begin
            write_register(REG_RUN_POSITION, 32'h0000_0000);
            write_register(REG_RUN_COUNT, 32'h0000_0202);
            write_register(REG_RUN, 32'h0000_000f);
        end
    endtask

    task wait_record(input integer previous);
        integer edges;
        begin
            edges = 0;
            while (records == previous) begin
                @(posedge core_clk);
                edges = edges + 1;
                if (edges > WAIT_LIMIT)
                    fail("time-out waiting for a search record");
            end
        end
    endtask

    // AXI4-Lite reads that run while the slave is reset
    reg     polling = 1'b0;
    reg     polling_done = 1'b1;
    integer reads_answered = 0;
    integer reads_lost = 0;

    always @(posedge core_clk) begin
        if (polling) begin : poll
            reg [31:0] data;
            reg [1:0]  response;
            reg        lost;
            polling_done = 1'b0;
            while (polling) begin
                axil_read(REG_LINK, data, response, lost);
                if (lost)
                    reads_lost = reads_lost + 1;
                else
                    reads_answered = reads_answered + 1;
            end
            polling_done = 1'b1;
        end
    end

    // sequence
    integer previous;
    reg [31:0] identity;

    initial begin
        if (dut.tile_0.ROWS != ROWS)
            fail("tile ROWS differs from the bench's");

        // power-up with every reset held
        repeat (40) @(posedge core_clk);
        core_rst_n <= 1'b1;
        axil_rst_n <= 1'b1;
        @(posedge fab_clk);
        fab_rst_n <= 1'b1;
        $display("- %0t: resets released", $realtime);
        wait_core_running;

        // a whole search
        load(1'b1);
        load(1'b0);
        program_search;
        previous = records;
        run_search;
        wait_record(previous);

        // core reset alone in mid-search
        previous = records;
        run_search;
        repeat (30) @(posedge core_clk);
        if (records != previous || dut.tile_0.ctl_busy !== 1'b1)
            fail("the search was not under way at the core reset");
        $display("- %0t: core reset alone in mid-search", $realtime);
        core_rst_n <= 1'b0;
        repeat (40) @(posedge core_clk);
        core_rst_n <= 1'b1;
        wait_core_running;

        // AXI4-Lite reset alone during reads
        polling = 1'b1;
        repeat (9) @(posedge core_clk);
        $display("- %0t: AXI4-Lite reset alone during reads", $realtime);
        axil_rst_n <= 1'b0;
        repeat (16) @(posedge core_clk);
        axil_rst_n <= 1'b1;
        repeat (16) @(posedge core_clk);
        polling = 1'b0;
        while (!polling_done)
            @(posedge core_clk);
        if (reads_lost == 0 || reads_answered == 0)
            fail("the AXI4-Lite reset did not cut a read");
        read_register(REG_ID, identity);
        if (identity !== 32'h4D4C4201)
            fail("ID after the AXI4-Lite reset");

        // stream reset alone in mid-load
        start_load(1'b0);
        while (stream_taken < 40)
            @(posedge fab_clk);
        $display("- %0t: stream reset alone after %0d beats of a load", $realtime, stream_taken);
        fab_rst_n <= 1'b0;
        repeat (8) @(posedge fab_clk);
        fab_rst_n <= 1'b1;
        repeat (8) @(posedge fab_clk);

        // a whole search after the resets
        load(1'b0);
        program_controls;
        previous = records;
        run_search;
        wait_record(previous);
        repeat (20) @(posedge core_clk);

        $display("FOUR-STATE PASS");
        $finish;
    end

    initial begin
        release_gates;
    end

endmodule
