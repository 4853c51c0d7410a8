// Malambo-CGRA top: four tiles with the stream input, reference store, AXI4-Lite slave and result port
//
// axil_clk is core_clk through one clock gate whose enable, axil_phase_q, samples axil_phase in
// every core cycle, so the gate passes one core edge in two and both domains share one root. The
// stream enters on fab_clk through an asynchronous FIFO, and everything else runs on core_clk.
module malambo_top (
    input  wire         core_clk,
    input  wire         fab_clk,
    input  wire         core_rst_n,
    input  wire         axil_rst_n,
    input  wire         fab_rst_n,
    input  wire         axil_phase,
    input  wire [255:0] s_axis_tdata,
    input  wire [2:0]   s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [127:0] res_data,
    output wire         res_kind,
    output wire [1:0]   res_tile,
    output wire         res_last,
    output wire         res_valid,
    input  wire         res_ready,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // AXI4-Lite clock
    reg  axil_phase_q;
    reg  axil_phase_d;
    wire axil_clk;

    always @(posedge core_clk) begin
        axil_phase_q <= axil_phase;
        axil_phase_d <= axil_phase_q;
    end

    // The gate is the divider, so its enable is not ORed with a reset.
    clock_gate axil_clock_gate (
        .clk        (core_clk),
        .enable     (axil_phase_q),
        .test_enable(scan_en),
        .gated_clk  (axil_clk)
    );

    // resets
    wire core_reset_n;
    wire axil_reset_n;
    wire fab_reset_n;
    wire hold_request_fab;
    wire rst_n;
    wire core_in_reset;
    wire stream_hold;
    wire tready_block;

    reset_control resets (
        .core_clk        (core_clk),
        .axil_clk        (axil_clk),
        .fab_clk         (fab_clk),
        .core_rst_n      (core_rst_n),
        .axil_rst_n      (axil_rst_n),
        .fab_rst_n       (fab_rst_n),
        .core_reset_n    (core_reset_n),
        .axil_reset_n    (axil_reset_n),
        .fab_reset_n     (fab_reset_n),
        .hold_request_fab(hold_request_fab),
        .rst_n           (rst_n),
        .core_in_reset   (core_in_reset),
        .stream_hold     (stream_hold),
        .tready_block    (tready_block)
    );

    // stream input
    wire         read_flush;
    wire         beat_valid;
    wire [259:0] beat;
    wire         beat_ready;

    stream_fifo fifo (
        .fab_clk         (fab_clk),
        .fab_reset_n     (fab_reset_n),
        .hold_request_fab(hold_request_fab),
        .tready_block    (tready_block),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .core_clk        (core_clk),
        .stream_hold     (stream_hold),
        .read_flush      (read_flush),
        .beat_valid      (beat_valid),
        .beat            (beat),
        .beat_ready      (beat_ready)
    );

    wire        store_write;
    wire        block_write;
    wire [7:0]  beat_index;
    wire        window_loaded;
    wire        block_load_active;
    wire        load_aborted;
    wire        load_error;
    wire [15:0] reference_loads;
    wire [15:0] block_loads;
    wire        window_pending;
    wire        window_half;
    wire        bus_busy;
    wire        pass_starting;
    wire [3:0]  tile_running;
    wire        any_running;

    // A current-block beat goes out only while no tile runs a pass, no broadcast word is in
    // flight and no pass starts in the same cycle.
    wire block_allowed = ~any_running & ~bus_busy & ~pass_starting;

    stream_loader loader (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .flush            (read_flush),
        .beat_valid       (beat_valid),
        .beat             (beat),
        .beat_ready       (beat_ready),
        .store_free       (~window_pending),
        .block_allowed    (block_allowed),
        .store_write      (store_write),
        .block_write      (block_write),
        .beat_index       (beat_index),
        .window_loaded    (window_loaded),
        .block_load_active(block_load_active),
        .load_aborted     (load_aborted),
        .load_error       (load_error),
        .reference_loads  (reference_loads),
        .block_loads      (block_loads)
    );

    // reference window
    wire         store_read;
    wire [7:0]   store_read_address;
    wire [255:0] store_read_data;
    wire [3:0]   tile_half;

    reference_store store (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .write_enable (store_write),
        .write_address(beat_index),
        .write_data   (beat[255:0]),
        .read_enable  (store_read),
        .read_address (store_read_address),
        .read_data    (store_read_data)
    );

    wire         bc_valid;
    wire         bc_kind;
    wire         bc_half;
    wire [7:0]   bc_addr;
    wire [255:0] bc_data;

    broadcast_sequencer broadcast (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .window_loaded (window_loaded),
        .tile_running  (tile_running),
        .tile_half     (tile_half),
        .read_enable   (store_read),
        .read_address  (store_read_address),
        .read_data     (store_read_data),
        .block_write   (block_write),
        .block_beat    (beat_index[2:0]),
        .block_data    (beat[255:0]),
        .window_pending(window_pending),
        .window_half   (window_half),
        .bus_busy      (bus_busy),
        .bc_valid      (bc_valid),
        .bc_kind       (bc_kind),
        .bc_half       (bc_half),
        .bc_addr       (bc_addr),
        .bc_data       (bc_data)
    );

    // AXI4-Lite
    wire        request_valid;
    wire        request_write;
    wire [3:0]  request_word;
    wire [31:0] request_data;
    wire        core_reply;
    wire [31:0] core_reply_data;
    wire        core_busy;

    axil_slave slave (
        .clk            (axil_clk),
        .rst_n          (axil_reset_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .core_in_reset  (core_in_reset),
        .core_busy      (core_busy),
        .core_reply     (core_reply),
        .core_reply_data(core_reply_data),
        .request_valid  (request_valid),
        .request_write  (request_write),
        .request_word   (request_word),
        .request_data   (request_data)
    );

    wire        config_request;
    wire        config_write;
    wire [63:0] config_data;
    wire [3:0]  config_tiles;
    wire [4:0]  config_rows;
    wire [1:0]  config_target;
    wire [6:0]  config_index;
    wire        config_done;
    wire [63:0] config_read_data;
    wire        run_request;
    wire [3:0]  run_mask;
    wire        run_kind;
    wire [4:0]  run_x0;
    wire [5:0]  run_y0;
    wire [5:0]  run_nx;
    wire [5:0]  run_ny;
    wire [3:0]  run_period;
    wire        run_done;
    wire        run_error;
    wire [3:0]  tile_busy;
    wire        search_pending;
    wire [3:0]  ctl_overflow;

    core_registers registers (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .axil_phase_q    (axil_phase_q),
        .axil_phase_d    (axil_phase_d),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_word    (request_word),
        .request_data    (request_data),
        .reply           (core_reply),
        .reply_data      (core_reply_data),
        .busy            (core_busy),
        .config_request  (config_request),
        .config_write    (config_write),
        .config_data     (config_data),
        .config_tiles    (config_tiles),
        .config_rows     (config_rows),
        .config_target   (config_target),
        .config_index    (config_index),
        .config_done     (config_done),
        .config_read_data(config_read_data),
        .run_request     (run_request),
        .run_mask        (run_mask),
        .run_kind        (run_kind),
        .run_x0          (run_x0),
        .run_y0          (run_y0),
        .run_nx          (run_nx),
        .run_ny          (run_ny),
        .run_period      (run_period),
        .run_done        (run_done),
        .tile_busy       (tile_busy),
        .window_pending  (window_pending),
        .window_half     (window_half),
        .search_pending  (search_pending),
        .load_aborted    (load_aborted),
        .load_error      (load_error),
        .run_error       (run_error),
        .ctl_overflow    (ctl_overflow),
        .reference_loads (reference_loads),
        .block_loads     (block_loads)
    );

    // configuration
    wire [3:0]   cfg_done;
    wire [3:0]   cfg_rvalid;
    wire [255:0] cfg_rdata;
    wire [3:0]   cfg_valid;
    wire         cfg_write;
    wire [4:0]   cfg_rows;
    wire [1:0]   cfg_target;
    wire [6:0]   cfg_index;
    wire [63:0]  cfg_wdata;

    config_loader configuration (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .request    (config_request),
        .write      (config_write),
        .tile_mask  (config_tiles),
        .row_mask   (config_rows),
        .target     (config_target),
        .index      (config_index),
        .write_data (config_data),
        .tile_busy  (tile_busy),
        .tile_done  (cfg_done),
        .tile_rvalid(cfg_rvalid),
        .tile_rdata (cfg_rdata),
        .done       (config_done),
        .read_data  (config_read_data),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_rows   (cfg_rows),
        .cfg_target (cfg_target),
        .cfg_index  (cfg_index),
        .cfg_wdata  (cfg_wdata)
    );

    // passes
    wire [3:0] ctl_busy;
    wire [3:0] tile_result;
    wire       search_start;
    wire [3:0] search_mask;
    wire [3:0] ctl_start;
    wire       ctl_kind;
    wire       ctl_half;
    wire [4:0] ctl_x0;
    wire [5:0] ctl_y0;
    wire [5:0] ctl_nx;
    wire [5:0] ctl_ny;
    wire [3:0] ctl_period;

    pass_control passes (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .run_request      (run_request),
        .run_mask         (run_mask),
        .run_kind         (run_kind),
        .x0               (run_x0),
        .y0               (run_y0),
        .nx               (run_nx),
        .ny               (run_ny),
        .period           (run_period),
        .window_half      (window_half),
        .block_load_active(block_load_active),
        .search_pending   (search_pending),
        .ctl_busy         (ctl_busy),
        .tile_result      (tile_result),
        .pass_starting    (pass_starting),
        .run_done         (run_done),
        .run_error        (run_error),
        .search_start     (search_start),
        .search_mask      (search_mask),
        .tile_busy        (tile_busy),
        .tile_running     (tile_running),
        .any_running      (any_running),
        .tile_half        (tile_half),
        .ctl_start        (ctl_start),
        .ctl_kind         (ctl_kind),
        .ctl_half         (ctl_half),
        .ctl_x0           (ctl_x0),
        .ctl_y0           (ctl_y0),
        .ctl_nx           (ctl_nx),
        .ctl_ny           (ctl_ny),
        .ctl_period       (ctl_period)
    );

    // results
    wire [3:0]   out_valid;
    wire [3:0]   out_kind;
    wire [3:0]   out_last;
    wire [511:0] out_data;
    wire [3:0]   out_credit;

    // A record already on the port is dropped from the third core edge of a core reset on.
    wire result_enable = core_reset_n & ~core_in_reset;

    result_merger merger (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .port_enable   (result_enable),
        .out_valid     (out_valid),
        .out_kind      (out_kind),
        .out_last      (out_last),
        .out_data      (out_data),
        .out_credit    (out_credit),
        .tile_result   (tile_result),
        .search_start  (search_start),
        .search_mask   (search_mask),
        .search_pending(search_pending),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .res_kind      (res_kind),
        .res_tile      (res_tile),
        .res_last      (res_last)
    );

    // tiles, scan chains in series from tile_0 to tile_3
    wire [7:0] scan_0;
    wire [7:0] scan_1;
    wire [7:0] scan_2;
    wire [7:0] scan_3;

    malambo_tile tile_0 (
        .core_clk    (core_clk),
        .core_rst_n  (rst_n),
        .tile_id     (2'd0),
        .bc_valid    (bc_valid),
        .bc_kind     (bc_kind),
        .bc_half     (bc_half),
        .bc_addr     (bc_addr),
        .bc_data     (bc_data),
        .cfg_valid   (cfg_valid[0]),
        .cfg_write   (cfg_write),
        .cfg_rows    (cfg_rows),
        .cfg_target  (cfg_target),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rvalid  (cfg_rvalid[0]),
        .cfg_rdata   (cfg_rdata[63:0]),
        .cfg_done    (cfg_done[0]),
        .ctl_start   (ctl_start[0]),
        .ctl_kind    (ctl_kind),
        .ctl_half    (ctl_half),
        .ctl_x0      (ctl_x0),
        .ctl_y0      (ctl_y0),
        .ctl_nx      (ctl_nx),
        .ctl_ny      (ctl_ny),
        .ctl_period  (ctl_period),
        .ctl_busy    (ctl_busy[0]),
        .ctl_overflow(ctl_overflow[0]),
        .out_valid   (out_valid[0]),
        .out_kind    (out_kind[0]),
        .out_last    (out_last[0]),
        .out_data    (out_data[127:0]),
        .out_credit  (out_credit[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:0]),
        .scan_out    (scan_0)
    );

    malambo_tile tile_1 (
        .core_clk    (core_clk),
        .core_rst_n  (rst_n),
        .tile_id     (2'd1),
        .bc_valid    (bc_valid),
        .bc_kind     (bc_kind),
        .bc_half     (bc_half),
        .bc_addr     (bc_addr),
        .bc_data     (bc_data),
        .cfg_valid   (cfg_valid[1]),
        .cfg_write   (cfg_write),
        .cfg_rows    (cfg_rows),
        .cfg_target  (cfg_target),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rvalid  (cfg_rvalid[1]),
        .cfg_rdata   (cfg_rdata[127:64]),
        .cfg_done    (cfg_done[1]),
        .ctl_start   (ctl_start[1]),
        .ctl_kind    (ctl_kind),
        .ctl_half    (ctl_half),
        .ctl_x0      (ctl_x0),
        .ctl_y0      (ctl_y0),
        .ctl_nx      (ctl_nx),
        .ctl_ny      (ctl_ny),
        .ctl_period  (ctl_period),
        .ctl_busy    (ctl_busy[1]),
        .ctl_overflow(ctl_overflow[1]),
        .out_valid   (out_valid[1]),
        .out_kind    (out_kind[1]),
        .out_last    (out_last[1]),
        .out_data    (out_data[255:128]),
        .out_credit  (out_credit[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_0),
        .scan_out    (scan_1)
    );

    malambo_tile tile_2 (
        .core_clk    (core_clk),
        .core_rst_n  (rst_n),
        .tile_id     (2'd2),
        .bc_valid    (bc_valid),
        .bc_kind     (bc_kind),
        .bc_half     (bc_half),
        .bc_addr     (bc_addr),
        .bc_data     (bc_data),
        .cfg_valid   (cfg_valid[2]),
        .cfg_write   (cfg_write),
        .cfg_rows    (cfg_rows),
        .cfg_target  (cfg_target),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rvalid  (cfg_rvalid[2]),
        .cfg_rdata   (cfg_rdata[191:128]),
        .cfg_done    (cfg_done[2]),
        .ctl_start   (ctl_start[2]),
        .ctl_kind    (ctl_kind),
        .ctl_half    (ctl_half),
        .ctl_x0      (ctl_x0),
        .ctl_y0      (ctl_y0),
        .ctl_nx      (ctl_nx),
        .ctl_ny      (ctl_ny),
        .ctl_period  (ctl_period),
        .ctl_busy    (ctl_busy[2]),
        .ctl_overflow(ctl_overflow[2]),
        .out_valid   (out_valid[2]),
        .out_kind    (out_kind[2]),
        .out_last    (out_last[2]),
        .out_data    (out_data[383:256]),
        .out_credit  (out_credit[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_1),
        .scan_out    (scan_2)
    );

    malambo_tile tile_3 (
        .core_clk    (core_clk),
        .core_rst_n  (rst_n),
        .tile_id     (2'd3),
        .bc_valid    (bc_valid),
        .bc_kind     (bc_kind),
        .bc_half     (bc_half),
        .bc_addr     (bc_addr),
        .bc_data     (bc_data),
        .cfg_valid   (cfg_valid[3]),
        .cfg_write   (cfg_write),
        .cfg_rows    (cfg_rows),
        .cfg_target  (cfg_target),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rvalid  (cfg_rvalid[3]),
        .cfg_rdata   (cfg_rdata[255:192]),
        .cfg_done    (cfg_done[3]),
        .ctl_start   (ctl_start[3]),
        .ctl_kind    (ctl_kind),
        .ctl_half    (ctl_half),
        .ctl_x0      (ctl_x0),
        .ctl_y0      (ctl_y0),
        .ctl_nx      (ctl_nx),
        .ctl_ny      (ctl_ny),
        .ctl_period  (ctl_period),
        .ctl_busy    (ctl_busy[3]),
        .ctl_overflow(ctl_overflow[3]),
        .out_valid   (out_valid[3]),
        .out_kind    (out_kind[3]),
        .out_last    (out_last[3]),
        .out_data    (out_data[511:384]),
        .out_credit  (out_credit[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_2),
        .scan_out    (scan_3)
    );

    // The flow builds chain 8 from the fab_clk flops.
    assign scan_out = {1'b0, scan_3};

endmodule
