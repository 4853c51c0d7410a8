// Frame buffer of a tile: sixteen 64x64 banks interleaved by x mod 4 and y mod 4, with each pixel
// stored twice in pairs four columns apart, so that a 4x8 window at any offset reads one pair from
// every bank (the ReMAP-2 frame buffer of Design of Reconfigurable Processor Memory System for Video
// Codec, section 2, widened to 4x8 by the pair storage). A window issued in cycle 0 is addressed in
// cycle 1, lane-selected in cycle 2 and rotated by the two switch layers in cycles 3 and 4, so it is
// on the window bus from cycle 5 until the next window arrives there.
module frame_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         fill_valid,
    input  wire         fill_half,
    input  wire [5:0]   fill_row,
    input  wire [255:0] fill_data,
    input  wire         pass_start,
    input  wire         pass_kind,
    input  wire         pass_half,
    input  wire [4:0]   pass_x0,
    input  wire [5:0]   pass_y0,
    input  wire [5:0]   pass_nx,
    input  wire [5:0]   pass_ny,
    input  wire [3:0]   pass_period,
    output wire         windows_busy,
    output wire [255:0] window_bus
);

    // Window address generator
    wire        issue;
    wire [19:0] row_address;
    wire [11:0] column_select;
    wire [1:0]  column_rotate;
    wire [1:0]  row_rotate;

    window_address address (
        .clk          (clk),
        .rst_n        (rst_n),
        .pass_start   (pass_start),
        .pass_kind    (pass_kind),
        .pass_half    (pass_half),
        .pass_x0      (pass_x0),
        .pass_y0      (pass_y0),
        .pass_nx      (pass_nx),
        .pass_ny      (pass_ny),
        .pass_period  (pass_period),
        .windows_busy (windows_busy),
        .issue        (issue),
        .row_address  (row_address),
        .column_select(column_select),
        .column_rotate(column_rotate),
        .row_rotate   (row_rotate)
    );

    // Window pipeline
    reg [4:1] window_valid;
    reg [1:0] rotate_address;
    reg [1:0] rotate_read;
    reg [1:0] rotate_lane;
    reg [1:0] rotate_layer;

    always @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 4'd0;
        end else begin
            window_valid <= {window_valid[3:1], issue};
        end
    end

    always @(posedge clk) begin
        rotate_address <= row_rotate;
        rotate_read <= rotate_address;
        rotate_lane <= rotate_read;
        rotate_layer <= rotate_lane;
    end

    wire read_active = issue | window_valid[1] | window_valid[2] | window_valid[3];

    // Fill staging
    // The x[4] = 1 words are written one cycle after the row arrives. The staging register keeps
    // pixels 16 to 31 and 0 to 3 of the last row, and loads every cycle because it is only read in the
    // cycle after a fill row.
    reg         staged_valid;
    reg         staged_half;
    reg [5:0]   staged_row;
    reg [159:0] staged_pixels;

    always @(posedge clk) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= fill_valid;
        end
    end

    always @(posedge clk) begin
        staged_half <= fill_half;
        staged_row <= fill_row;
        staged_pixels <= {fill_data[31:0], fill_data[255:128]};
    end

    // Bank groups
    wire [255:0] group_lanes;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : bank_group
            frame_bank_group #(
                .GROUP(group)
            ) banks (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .issue        (issue),
                .read_active  (read_active),
                .row_address  (row_address[5*group+4:5*group]),
                .column_select(column_select),
                .column_rotate(column_rotate),
                .fill_valid   (fill_valid),
                .fill_half    (fill_half),
                .fill_row     (fill_row),
                .fill_pixels  (fill_data[159:0]),
                .staged_valid (staged_valid),
                .staged_half  (staged_half),
                .staged_row   (staged_row),
                .staged_pixels(staged_pixels),
                .row_lanes    (group_lanes[64*group+63:64*group])
            );
        end
    endgenerate

    // Switch layer 2
    switch_layer #(
        .WIDTH(64)
    ) layer (
        .clk     (clk),
        .load    (window_valid[4]),
        .amount  (rotate_layer),
        .elements(group_lanes),
        .rotated (window_bus)
    );

endmodule
