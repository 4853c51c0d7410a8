// Asynchronous stream FIFO between fab_clk and core_clk
//
// Beats are written on fab_clk and read on core_clk, and only Gray-coded pointers and hold levels
// cross. A reset on either side empties both: a fab reset holds the write side until the read side
// has echoed the hold, and a core hold keeps the read side empty until the core reset handshake is
// over. s_axis_tready rises only when the write side is back in its idle state.
module stream_fifo #(
    parameter POINTER_BITS = 3
) (
    // write side
    input  wire         fab_clk,
    input  wire         fab_reset_n,
    input  wire         hold_request_fab,
    input  wire         tready_block,
    input  wire [255:0] s_axis_tdata,
    input  wire [2:0]   s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // read side
    input  wire         core_clk,
    input  wire         stream_hold,
    output wire         read_flush,
    output reg          beat_valid,
    output reg  [259:0] beat,
    input  wire         beat_ready
);

    localparam DEPTH = 1 << (POINTER_BITS - 1);

    localparam IDLE    = 2'd0;
    localparam HELD    = 2'd1;
    localparam RELEASE = 2'd2;

    function [POINTER_BITS-1:0] to_gray;
        input [POINTER_BITS-1:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [POINTER_BITS-1:0] from_gray;
        input [POINTER_BITS-1:0] value;
        integer position;
        begin
            from_gray[POINTER_BITS-1] = value[POINTER_BITS-1];
            for (position = POINTER_BITS - 2; position >= 0; position = position - 1)
                from_gray[position] = from_gray[position+1] ^ value[position];
        end
    endfunction

    reg [259:0] entry [0:DEPTH-1];

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] write_gray;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS-1:0] read_gray;
    wire [POINTER_BITS-1:0] read_gray_fab;
    wire [POINTER_BITS-1:0] write_gray_core;

    reg  write_held;
    reg  flush_done;
    wire write_held_core;
    wire flush_done_fab;

    // pointer and hold synchronizers
    genvar position;
    generate
        for (position = 0; position < POINTER_BITS; position = position + 1) begin : pointer_bit
            sync_2ff write_pointer_sync (
                .clk(core_clk),
                .d  (write_gray[position]),
                .q  (write_gray_core[position])
            );

            sync_2ff read_pointer_sync (
                .clk(fab_clk),
                .d  (read_gray[position]),
                .q  (read_gray_fab[position])
            );
        end
    endgenerate

    sync_2ff write_held_sync (
        .clk(core_clk),
        .d  (write_held),
        .q  (write_held_core)
    );

    sync_2ff flush_done_sync (
        .clk(fab_clk),
        .d  (flush_done),
        .q  (flush_done_fab)
    );

    // fab reset flush sequence
    reg [1:0] flush_state;
    reg [1:0] flush_next;

    always @(*) begin
        flush_next = flush_state;
        case (flush_state)
            IDLE:
                if (~fab_reset_n)
                    flush_next = HELD;
            HELD:
                if (fab_reset_n & flush_done_fab)
                    flush_next = RELEASE;
            RELEASE:
                if (~flush_done_fab)
                    flush_next = IDLE;
            default:
                flush_next = HELD;
        endcase
    end

    // A core hold empties both sides anyway, so it also restarts this sequence. That brings the
    // write side to a known state even when fab_rst_n was released before fab_clk ran.
    always @(posedge fab_clk) begin
        if (hold_request_fab) begin
            flush_state <= IDLE;
            write_held <= 1'b0;
        end
        else begin
            flush_state <= flush_next;
            write_held <= (flush_next == HELD);
        end
    end

    // write side
    reg [259:0] input_beat;
    reg         input_valid;
    reg         ready_q;

    wire write_reset = ~fab_reset_n | hold_request_fab | (flush_state != IDLE);
    wire [POINTER_BITS-1:0] used = write_pointer - from_gray(read_gray_fab);

    // Room is kept for the beat in the input register and for one taken in this cycle, since the
    // ready register cannot see tvalid of the same edge.
    wire [POINTER_BITS:0] claimed = used + input_valid + ready_q;

    assign s_axis_tready = ready_q & fab_reset_n & ~hold_request_fab & ~tready_block;

    // The beat register leaves out tready_block, which is a core_clk level. A beat that it masks
    // lands in the FIFO only before the hold request arrives, and that request flushes it.
    always @(posedge fab_clk) begin
        input_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
        if (write_reset) begin
            input_valid <= 1'b0;
            ready_q <= 1'b0;
            write_pointer <= {POINTER_BITS{1'b0}};
            write_gray <= {POINTER_BITS{1'b0}};
        end
        else begin
            input_valid <= s_axis_tvalid & ready_q;
            ready_q <= (claimed < DEPTH);
            if (input_valid) begin
                write_pointer <= write_pointer + 1'b1;
                write_gray <= to_gray(write_pointer + 1'b1);
            end
        end
    end

    always @(posedge fab_clk) begin
        if (input_valid & ~write_reset)
            entry[write_pointer[POINTER_BITS-2:0]] <= input_beat;
    end

    // read side
    assign read_flush = stream_hold | write_held_core;

    // A one-hot copy of the read pointer selects the entry, which keeps the 260-bit read
    // multiplexer to one AND-OR level behind a single select register.
    reg [DEPTH-1:0] read_select;

    wire empty = (read_gray == write_gray_core);
    wire load = ~empty & (~beat_valid | beat_ready);

    always @(posedge core_clk) begin
        flush_done <= write_held_core;
        if (read_flush) begin
            beat_valid <= 1'b0;
            read_pointer <= {POINTER_BITS{1'b0}};
            read_gray <= {POINTER_BITS{1'b0}};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end
        else begin
            beat_valid <= load | (beat_valid & ~beat_ready);
            if (load) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray <= to_gray(read_pointer + 1'b1);
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
        end
    end

    reg [259:0] selected_entry;
    integer     slot;

    always @(*) begin
        selected_entry = 260'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1)
            selected_entry = selected_entry | ({260{read_select[slot]}} & entry[slot]);
    end

    always @(posedge core_clk) begin
        if (load & ~read_flush)
            beat <= selected_entry;
    end

endmodule
