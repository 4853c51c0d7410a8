// Pass control. A registered ctl_start becomes pass cycle 0 one cycle later,
// which is the frame buffer's pass_start, and row r is started in cycle 1 + r so
// that it fetches its first word in 2 + r and executes it in 5 + r. The pass
// ends once every row has stopped and every window has been issued, and ctl_busy
// stays high after that until the result unit has sent its last word.
module tile_control #(
    parameter ROWS = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            ctl_start,
    input  wire            ctl_kind,
    input  wire            ctl_half,
    input  wire [4:0]      ctl_x0,
    input  wire [5:0]      ctl_y0,
    input  wire [5:0]      ctl_nx,
    input  wire [5:0]      ctl_ny,
    input  wire [3:0]      ctl_period,
    output reg             ctl_busy,
    output wire            idle,
    output reg             pass_start,
    output reg             pass_kind,
    output reg             pass_half,
    output reg  [4:0]      pass_x0,
    output reg  [5:0]      pass_y0,
    output reg  [5:0]      pass_nx,
    output reg  [5:0]      pass_ny,
    output reg  [3:0]      pass_period,
    output reg  [12:0]     row_count,
    output wire [ROWS-1:0] row_start,
    input  wire [ROWS-1:0] row_active,
    input  wire            windows_busy,
    output reg             pass_end,
    input  wire            results_sent
);

    // start request and fields at the port
    reg         start_request;

    assign idle = ~ctl_busy & ~start_request;

    wire        accept = ctl_start & idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_request <= 1'b0;
        end
        else begin
            start_request <= accept;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_kind <= 1'b0;
            pass_half <= 1'b0;
            pass_x0 <= 5'd0;
            pass_y0 <= 6'd0;
            pass_nx <= 6'd0;
            pass_ny <= 6'd0;
            pass_period <= 4'd0;
        end
        else if (accept) begin
            pass_kind <= ctl_kind;
            pass_half <= ctl_half;
            pass_x0 <= ctl_x0;
            pass_y0 <= ctl_y0;
            pass_nx <= ctl_nx;
            pass_ny <= ctl_ny;
            pass_period <= ctl_period;
        end
    end

    // row count, 0 standing for 64 in each field
    wire [6:0]  columns = {(pass_nx == 6'd0), pass_nx};
    wire [6:0]  lines = {(pass_ny == 6'd0), pass_ny};
    wire [13:0] candidates = columns * lines;

    always @(posedge clk) begin
        if (start_request) begin
            row_count <= pass_kind ? {6'd0, columns} : candidates[12:0];
        end
    end

    // launch sequence, launch[r] high in pass cycle 1 + r
    reg  [ROWS-1:0] launch;
    reg           running;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_start <= 1'b0;
            launch <= {ROWS{1'b0}};
        end
        else begin
            pass_start <= start_request;
            launch <= {launch[ROWS-2:0], pass_start};
        end
    end

    assign row_start = launch;

    // pass end and busy
    wire        launching = start_request | pass_start | (|launch);
    wire        finished = running & ~launching & ~(|row_active) & ~windows_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            pass_end <= 1'b0;
            ctl_busy <= 1'b0;
        end
        else begin
            pass_end <= finished;
            if (start_request) begin
                running <= 1'b1;
            end
            else if (finished) begin
                running <= 1'b0;
            end
            if (start_request) begin
                ctl_busy <= 1'b1;
            end
            else if (results_sent) begin
                ctl_busy <= 1'b0;
            end
        end
    end

endmodule
