// Reset synchronizers and the core reset handshake with the stream side
//
// Each reset pin passes a two-flop synchronizer in its own clock domain. A core reset does not
// reach the core logic straight away: we first raise a hold request to the fab_clk side, which
// drops s_axis_tready and echoes the request back, and the core logic enters reset on the echo,
// or after 16 cycles when fab_clk has stopped. The request stays up until its echo has been seen,
// so a stream side that restarts late still flushes before it takes another beat.
module reset_control (
    input  wire core_clk,
    input  wire axil_clk,
    input  wire fab_clk,
    input  wire core_rst_n,
    input  wire axil_rst_n,
    input  wire fab_rst_n,
    output wire core_reset_n,
    output wire axil_reset_n,
    output wire fab_reset_n,
    output wire hold_request_fab,
    output reg  rst_n,
    output reg  core_in_reset,
    output reg  stream_hold,
    output reg  tready_block
);

    localparam RUN     = 3'd0;
    localparam ENTER   = 3'd1;
    localparam RESET   = 3'd2;
    localparam RELEASE = 3'd3;
    localparam DRAIN   = 3'd4;

    // pin synchronizers
    sync_2ff core_reset_sync (
        .clk(core_clk),
        .d  (core_rst_n),
        .q  (core_reset_n)
    );

    sync_2ff axil_reset_sync (
        .clk(axil_clk),
        .d  (axil_rst_n),
        .q  (axil_reset_n)
    );

    sync_2ff fab_reset_sync (
        .clk(fab_clk),
        .d  (fab_rst_n),
        .q  (fab_reset_n)
    );

    // hold request and its echo
    reg  hold_request;
    wire hold_ack;

    sync_2ff hold_request_sync (
        .clk(fab_clk),
        .d  (hold_request),
        .q  (hold_request_fab)
    );

    sync_2ff hold_ack_sync (
        .clk(core_clk),
        .d  (hold_request_fab),
        .q  (hold_ack)
    );

    // core reset sequence
    reg [2:0]  state;
    reg [2:0]  next_state;
    reg [15:0] wait_timer;
    reg        reset_held;
    reg        reset_pending;

    wire reset_asserted = ~core_reset_n;
    wire reset_wanted = reset_asserted | reset_pending;
    wire timeout = wait_timer[15];

    // In DRAIN the echo is still high from the last request. A new request waits for it to fall,
    // because an old echo does not prove that the stream side holds s_axis_tready low. An echo
    // that stays high for 16 cycles means fab_clk stopped before the stream side saw the request
    // fall, so that side still holds and the echo can be taken.
    always @(*) begin
        next_state = state;
        case (state)
            RUN:
                if (reset_asserted)
                    next_state = ENTER;
            ENTER:
                if (hold_ack | timeout)
                    next_state = RESET;
            RESET:
                if (~reset_asserted & reset_held)
                    next_state = RELEASE;
            RELEASE:
                if (reset_asserted)
                    next_state = ENTER;
                else if (hold_ack)
                    next_state = DRAIN;
            DRAIN:
                if (~hold_ack)
                    next_state = reset_wanted ? ENTER : RUN;
                else if (reset_wanted & timeout)
                    next_state = ENTER;
            default:
                next_state = ENTER;
        endcase
    end

    // The timer is a shift register rather than a counter so that it needs no reset of its own.
    wire waiting = (state == ENTER) | (state == DRAIN);
    wire block_now = ((state == ENTER) | reset_wanted) & waiting & wait_timer[14] & ~hold_ack;

    always @(posedge core_clk) begin
        if ((next_state != state) | ~waiting)
            wait_timer <= 16'd0;
        else
            wait_timer <= {wait_timer[14:0], 1'b1};
    end

    always @(posedge core_clk) begin
        state <= next_state;
        hold_request <= (next_state != RUN) & (next_state != DRAIN);
        rst_n <= (next_state != RESET);
        core_in_reset <= reset_asserted | (next_state == ENTER) | (next_state == RESET) | ((next_state == DRAIN) & reset_wanted);
        stream_hold <= (next_state != RUN);
        reset_held <= (state == RESET) & (next_state == RESET);
        reset_pending <= (next_state == DRAIN) & reset_wanted;
        tready_block <= (tready_block | block_now) & ~hold_ack;
    end

endmodule
