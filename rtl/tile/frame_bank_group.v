// One bank group of the frame buffer: the four banks of one y residue and their registers.
// The read side registers the row address and column selects of each issued window, reads one word
// per bank, picks one pixel pair per bank with the lane select and rotates the four pairs by x[1:0]
// (switch layer 1). The write side writes each fill row of this residue in two cycles, the x[4] = 0
// word first and the x[4] = 1 word from the fill staging register one cycle later.
module frame_bank_group #(
    parameter GROUP = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         issue,
    input  wire         read_active,
    input  wire [4:0]   row_address,
    input  wire [11:0]  column_select,
    input  wire [1:0]   column_rotate,
    input  wire         fill_valid,
    input  wire         fill_half,
    input  wire [5:0]   fill_row,
    input  wire [159:0] fill_pixels,
    input  wire         staged_valid,
    input  wire         staged_half,
    input  wire [5:0]   staged_row,
    input  wire [159:0] staged_pixels,
    output wire [63:0]  row_lanes
);

    localparam [1:0] RESIDUE = GROUP;

    // Fill requests of this residue
    wire load_first = fill_valid & (fill_row[1:0] == RESIDUE);
    wire load_second = staged_valid & (staged_row[1:0] == RESIDUE);

    // Group clock gate
    // Held open while a window is in the read pipeline (cycles 0 to 3) or a fill word is loaded. The
    // gated registers hold no state of their own outside those cycles, so they need no load enables.
    wire gate_enable = read_active | load_first | load_second | !rst_n;
    wire gated_clk;

    clock_gate gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Read and write enables
    reg read_enable;
    reg write_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            read_enable <= issue;
            write_enable <= load_first | load_second;
        end
    end

    // Read address and select pipeline
    reg [4:0] read_row;
    reg [3:0] read_column;
    reg [7:0] lane_select_address;
    reg [7:0] lane_select_read;
    reg [1:0] rotate_address;
    reg [1:0] rotate_read;
    reg [1:0] rotate_lane;

    always @(posedge gated_clk) begin
        read_row <= row_address;
        read_column[0] <= column_select[2];
        read_column[1] <= column_select[5];
        read_column[2] <= column_select[8];
        read_column[3] <= column_select[11];
        lane_select_address <= {column_select[10:9], column_select[7:6], column_select[4:3], column_select[1:0]};
        lane_select_read <= lane_select_address;
        rotate_address <= column_rotate;
        rotate_read <= rotate_address;
        rotate_lane <= rotate_read;
    end

    // Fill word registers
    // Pixel p of the word register is fill pixel p for the x[4] = 0 word and fill pixel (p + 16) mod 32
    // for the x[4] = 1 word, so one set of wires serves both words.
    reg [5:0]   write_address;
    reg [159:0] write_pixels;

    always @(posedge gated_clk) begin
        if (load_second) begin
            write_address <= {staged_half, staged_row[5:2], 1'b1};
            write_pixels <= staged_pixels;
        end else begin
            write_address <= {fill_half, fill_row[5:2], 1'b0};
            write_pixels <= fill_pixels;
        end
    end

    // Banks and lane selects
    wire [63:0] lane_pairs;

    genvar column;
    genvar lane;
    generate
        for (column = 0; column < 4; column = column + 1) begin : bank
            wire [63:0] read_data;
            wire [63:0] write_data;
            reg  [15:0] pair;

            for (lane = 0; lane < 4; lane = lane + 1) begin : word_lane
                assign write_data[16*lane+7:16*lane] = write_pixels[8*(column+4*lane)+7:8*(column+4*lane)];
                assign write_data[16*lane+15:16*lane+8] = write_pixels[8*(column+4*lane+4)+7:8*(column+4*lane+4)];
            end

            sram_frame_bank macro (
                .clk          (clk),
                .read_enable  (read_enable),
                .read_address ({read_row, read_column[column]}),
                .read_data    (read_data),
                .write_enable (write_enable),
                .write_address(write_address),
                .write_data   (write_data),
                .write_mask   ({64{1'b1}})
            );

            always @(posedge gated_clk) begin
                pair <= read_data[16*lane_select_read[2*column+1:2*column] +: 16];
            end

            assign lane_pairs[16*column+15:16*column] = pair;
        end
    endgenerate

    // Switch layer 1
    wire [63:0] row_pairs;

    switch_layer #(
        .WIDTH(16)
    ) layer (
        .clk     (gated_clk),
        .load    (1'b1),
        .amount  (rotate_lane),
        .elements(lane_pairs),
        .rotated (row_pairs)
    );

    // Pair at offset c holds pixels wx + c and wx + c + 4, and a bus lane takes two neighbouring pixels
    assign row_lanes[15:0] = {row_pairs[23:16], row_pairs[7:0]};
    assign row_lanes[31:16] = {row_pairs[55:48], row_pairs[39:32]};
    assign row_lanes[47:32] = {row_pairs[31:24], row_pairs[15:8]};
    assign row_lanes[63:48] = {row_pairs[63:56], row_pairs[47:40]};

endmodule
