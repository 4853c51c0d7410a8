// Pass control: starts RUN requests on the tiles and keeps the top's view of each tile
//
// A RUN waits while a current-block load is under way and then starts, in one cycle, every tile of
// its mask that is free, and busy tiles are left alone with run_error set. Because ctl_busy rises
// up to three cycles after ctl_start, we count a tile busy for five cycles after its ctl_start and
// then until its ctl_busy has been low for three cycles. After a reset no pass has started, so
// every tile is free from the first cycle: its count of quiet cycles starts full. A tile counts as
// running from its start until its first result word arrives or it stops being busy.
module pass_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       run_request,
    input  wire [3:0] run_mask,
    input  wire       run_kind,
    input  wire [4:0] x0,
    input  wire [5:0] y0,
    input  wire [5:0] nx,
    input  wire [5:0] ny,
    input  wire [3:0] period,
    input  wire       window_half,
    input  wire       block_load_active,
    input  wire       search_pending,
    input  wire [3:0] ctl_busy,
    input  wire [3:0] tile_result,
    output wire       pass_starting,
    output reg        run_done,
    output reg        run_error,
    output reg        search_start,
    output reg  [3:0] search_mask,
    output wire [3:0] tile_busy,
    output wire [3:0] tile_running,
    output reg        any_running,
    output reg  [3:0] tile_half,
    output reg  [3:0] ctl_start,
    output reg        ctl_kind,
    output reg        ctl_half,
    output reg  [4:0] ctl_x0,
    output reg  [5:0] ctl_y0,
    output reg  [5:0] ctl_nx,
    output reg  [5:0] ctl_ny,
    output reg  [3:0] ctl_period
);

    reg [3:0] busy_q;

    always @(posedge clk) begin
        if (!rst_n)
            busy_q <= 4'd0;
        else
            busy_q <= ctl_busy;
    end

    // pending RUN
    reg       pending;
    reg [3:0] pending_mask;
    reg       pending_kind;

    wire       search_blocked = ~pending_kind & search_pending;
    wire [3:0] start_mask = search_blocked ? 4'd0 : (pending_mask & ~tile_busy);
    wire       error = (pending_mask == 4'd0) | search_blocked | (|(pending_mask & tile_busy));

    assign pass_starting = pending & ~block_load_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_mask <= 4'd0;
            pending_kind <= 1'b0;
        end
        else if (run_request) begin
            pending <= 1'b1;
            pending_mask <= run_mask;
            pending_kind <= run_kind;
        end
        else if (pass_starting) begin
            pending <= 1'b0;
        end
    end

    // start
    always @(posedge clk) begin
        if (!rst_n) begin
            run_done <= 1'b0;
            run_error <= 1'b0;
            search_start <= 1'b0;
            search_mask <= 4'd0;
            tile_half <= 4'd0;
            ctl_start <= 4'd0;
            ctl_kind <= 1'b0;
            ctl_half <= 1'b0;
            ctl_x0 <= 5'd0;
            ctl_y0 <= 6'd0;
            ctl_nx <= 6'd0;
            ctl_ny <= 6'd0;
            ctl_period <= 4'd0;
        end
        else begin
            run_done <= pass_starting;
            run_error <= pass_starting & error;
            search_start <= pass_starting & ~pending_kind & (start_mask != 4'd0);
            ctl_start <= pass_starting ? start_mask : 4'd0;
            if (pass_starting & ~pending_kind)
                search_mask <= start_mask;
            if (pass_starting) begin
                tile_half <= (tile_half & ~start_mask) | (start_mask & {4{window_half}});
                ctl_kind <= pending_kind;
                ctl_half <= window_half;
                ctl_x0 <= x0;
                ctl_y0 <= y0;
                ctl_nx <= nx;
                ctl_ny <= ny;
                ctl_period <= period;
            end
        end
    end

    // A pass that starts now counts as running in the next cycle, before its view catches up.
    always @(posedge clk) begin
        if (!rst_n)
            any_running <= 1'b0;
        else
            any_running <= (|tile_running) | pass_starting;
    end

    // per-tile view
    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : view
            reg [2:0] shadow;
            reg [1:0] quiet;
            reg       result_seen;

            wire started = pass_starting & start_mask[tile];

            always @(posedge clk) begin
                if (!rst_n) begin
                    shadow <= 3'd0;
                    quiet <= 2'd3;
                    result_seen <= 1'b0;
                end
                else begin
                    if (started)
                        shadow <= 3'd5;
                    else if (shadow != 3'd0)
                        shadow <= shadow - 1'b1;
                    if (busy_q[tile])
                        quiet <= 2'd0;
                    else if (quiet != 2'd3)
                        quiet <= quiet + 1'b1;
                    if (started)
                        result_seen <= 1'b0;
                    else if (tile_result[tile])
                        result_seen <= 1'b1;
                end
            end

            assign tile_busy[tile] = (shadow != 3'd0) | busy_q[tile] | (quiet != 2'd3);
            assign tile_running[tile] = tile_busy[tile] & ~result_seen;
        end
    endgenerate

endmodule
