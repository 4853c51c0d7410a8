// Malambo-CGRA tile: frame buffer, ROWS rows of eight ALUs and the result unit.
// Every functional input and output meets a flop at the port, and scan_en goes
// to the clock gates. The row operations follow the VORC cell (Design of a
// Coarse-grain Reconfigurable Cell for Video Processing, section 2.2).
// ROWS = 3 comes nearest the 27,000-cell estimate: the first synthesis gave 84,440 logic cells at
// ROWS = 4, about 11,500 of them in each middle row (runs/001_first_synthesis.rst).
module malambo_tile #(
    parameter ROWS = 3
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [1:0]   tile_id,
    input  wire         bc_valid,
    input  wire         bc_kind,
    input  wire         bc_half,
    input  wire [7:0]   bc_addr,
    input  wire [255:0] bc_data,
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [4:0]   cfg_rows,
    input  wire [1:0]   cfg_target,
    input  wire [6:0]   cfg_index,
    input  wire [63:0]  cfg_wdata,
    output wire         cfg_rvalid,
    output wire [63:0]  cfg_rdata,
    output wire         cfg_done,
    input  wire         ctl_start,
    input  wire         ctl_kind,
    input  wire         ctl_half,
    input  wire [4:0]   ctl_x0,
    input  wire [5:0]   ctl_y0,
    input  wire [5:0]   ctl_nx,
    input  wire [5:0]   ctl_ny,
    input  wire [3:0]   ctl_period,
    output wire         ctl_busy,
    output wire         ctl_overflow,
    output wire         out_valid,
    output wire         out_kind,
    output wire         out_last,
    output wire [127:0] out_data,
    input  wire         out_credit,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    wire clk = core_clk;

    // The reset arrives synchronized, and one more flop here gives its fan-out
    // tree a local start.
    reg rst_n;

    always @(posedge clk) begin
        rst_n <= core_rst_n;
    end

    // broadcast port
    reg         bc_valid_q;
    reg         bc_kind_q;
    reg         bc_half_q;
    reg  [7:0]  bc_addr_q;
    reg  [255:0] bc_data_q;
    reg  [1:0]  tile_id_q;

    always @(posedge clk) begin
        tile_id_q <= tile_id;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bc_valid_q <= 1'b0;
        end
        else begin
            bc_valid_q <= bc_valid;
        end
    end

    always @(posedge clk) begin
        if (bc_valid) begin
            bc_kind_q <= bc_kind;
            bc_half_q <= bc_half;
            bc_addr_q <= bc_addr;
            bc_data_q <= bc_data;
        end
    end

    wire        fill_valid = bc_valid_q & ~bc_kind_q & (bc_addr_q[7:6] == tile_id_q);
    wire        local_write = bc_valid_q & bc_kind_q;

    // pass control
    wire            tile_idle;
    wire            pass_start;
    wire            pass_kind;
    wire            pass_half;
    wire [4:0]      pass_x0;
    wire [5:0]      pass_y0;
    wire [5:0]      pass_nx;
    wire [5:0]      pass_ny;
    wire [3:0]      pass_period;
    wire [12:0]     row_count;
    wire [ROWS-1:0] row_start;
    wire [ROWS-1:0] row_active;
    wire            windows_busy;
    wire            pass_end;
    wire            results_sent;

    tile_control #(
        .ROWS(ROWS)
    ) control (
        .clk         (clk),
        .rst_n       (rst_n),
        .ctl_start   (ctl_start),
        .ctl_kind    (ctl_kind),
        .ctl_half    (ctl_half),
        .ctl_x0      (ctl_x0),
        .ctl_y0      (ctl_y0),
        .ctl_nx      (ctl_nx),
        .ctl_ny      (ctl_ny),
        .ctl_period  (ctl_period),
        .ctl_busy    (ctl_busy),
        .idle        (tile_idle),
        .pass_start  (pass_start),
        .pass_kind   (pass_kind),
        .pass_half   (pass_half),
        .pass_x0     (pass_x0),
        .pass_y0     (pass_y0),
        .pass_nx     (pass_nx),
        .pass_ny     (pass_ny),
        .pass_period (pass_period),
        .row_count   (row_count),
        .row_start   (row_start),
        .row_active  (row_active),
        .windows_busy(windows_busy),
        .pass_end    (pass_end),
        .results_sent(results_sent)
    );

    // configuration
    wire [ROWS-1:0]    context_write;
    wire [ROWS-1:0]    context_read;
    wire [ROWS-1:0]    control_write;
    wire               coefficient_write;
    wire [6:0]         config_index;
    wire [63:0]        config_data;
    wire [64*ROWS-1:0] context_data;

    configuration_port #(
        .ROWS(ROWS)
    ) configuration (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_rows         (cfg_rows),
        .cfg_target       (cfg_target),
        .cfg_index        (cfg_index),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .cfg_done         (cfg_done),
        .tile_idle        (tile_idle),
        .context_write    (context_write),
        .context_read     (context_read),
        .control_write    (control_write),
        .coefficient_write(coefficient_write),
        .index            (config_index),
        .data             (config_data),
        .context_data     (context_data)
    );

    // frame buffer
    wire [255:0] window_bus;

    frame_buffer frames (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .fill_valid  (fill_valid),
        .fill_half   (bc_half_q),
        .fill_row    (bc_addr_q[5:0]),
        .fill_data   (bc_data_q),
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

    // ALU rows
    wire [128*ROWS-1:0] row_results;
    wire                sample;
    wire                sample_twice;

    row_first first_row (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (row_start[0]),
        .count        (row_count),
        .context_write(context_write[0]),
        .context_read (context_read[0]),
        .control_write(control_write[0]),
        .config_index (config_index),
        .config_data  (config_data),
        .context_data (context_data[63:0]),
        .local_write  (local_write),
        .local_beat   (bc_addr_q[2:0]),
        .local_data   (bc_data_q),
        .window       (window_bus),
        .results      (row_results[127:0]),
        .active       (row_active[0])
    );

    genvar r;

    generate
        for (r = 1; r < ROWS - 1; r = r + 1) begin : middle_row
            row_middle alu_row (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .start        (row_start[r]),
                .count        (row_count),
                .context_write(context_write[r]),
                .context_read (context_read[r]),
                .control_write(control_write[r]),
                .config_index (config_index),
                .config_data  (config_data),
                .context_data (context_data[64 * r +: 64]),
                .previous     (row_results[128 * (r - 1) +: 128]),
                .results      (row_results[128 * r +: 128]),
                .active       (row_active[r])
            );
        end
    endgenerate

    row_last last_row (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .start            (row_start[ROWS-1]),
        .count            (row_count),
        .context_write    (context_write[ROWS-1]),
        .context_read     (context_read[ROWS-1]),
        .control_write    (control_write[ROWS-1]),
        .coefficient_write(coefficient_write),
        .config_index     (config_index),
        .config_data      (config_data),
        .context_data     (context_data[64 * (ROWS - 1) +: 64]),
        .previous         (row_results[128 * (ROWS - 2) +: 128]),
        .results          (row_results[128 * (ROWS - 1) +: 128]),
        .sample           (sample),
        .sample_twice     (sample_twice),
        .active           (row_active[ROWS-1])
    );

    // results
    result_unit results (
        .clk         (clk),
        .rst_n       (rst_n),
        .pass_start  (pass_start),
        .pass_kind   (pass_kind),
        .pass_x0     (pass_x0),
        .pass_y0     (pass_y0),
        .pass_nx     (pass_nx),
        .sample      (sample),
        .sample_twice(sample_twice),
        .sample_data (row_results[128 * (ROWS - 1) +: 128]),
        .pass_end    (pass_end),
        .out_credit  (out_credit),
        .out_valid   (out_valid),
        .out_kind    (out_kind),
        .out_last    (out_last),
        .out_data    (out_data),
        .ctl_overflow(ctl_overflow),
        .results_sent(results_sent)
    );

    // Chains are stitched by the flow after placement.
    assign scan_out = 8'd0;

endmodule
