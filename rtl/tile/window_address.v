// Window address generator of the frame buffer.
// It walks the windows of a search pass (eight windows per candidate, candidates in raster order) or of
// a lane pass (one window per row), issuing one every P cycles. In each issue cycle it turns the window
// position into the row address of every bank group and the column select of every bank column, which
// the bank groups register at the end of that cycle. The first window is issued in the pass_start cycle
// straight from the pass inputs, so the pass state is only looked at from cycle 1 on.
module window_address (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pass_start,
    input  wire        pass_kind,
    input  wire        pass_half,
    input  wire [4:0]  pass_x0,
    input  wire [5:0]  pass_y0,
    input  wire [5:0]  pass_nx,
    input  wire [5:0]  pass_ny,
    input  wire [3:0]  pass_period,
    output wire        windows_busy,
    output wire        issue,
    output wire [19:0] row_address,
    output wire [11:0] column_select,
    output wire [1:0]  column_rotate,
    output wire [1:0]  row_rotate
);

    localparam KIND_SEARCH = 1'b0;

    // Pass state
    reg       busy;
    reg [3:0] wait_count;
    reg [3:0] period_minus_one;
    reg       kind;
    reg       half;
    reg [4:0] first_x;
    reg [5:0] column_reload;
    reg [4:0] candidate_x;
    reg [5:0] candidate_y;
    reg [2:0] window_index;
    reg [5:0] columns_left;
    reg [5:0] rows_left;

    // Current window, from the pass inputs in cycle 0
    wire       current_kind = pass_start ? pass_kind : kind;
    wire       current_half = pass_start ? pass_half : half;
    wire [4:0] current_first_x = pass_start ? pass_x0 : first_x;
    wire [5:0] current_reload = pass_start ? pass_nx - 6'd1 : column_reload;
    wire [4:0] current_x = pass_start ? pass_x0 : candidate_x;
    wire [5:0] current_y = pass_start ? pass_y0 : candidate_y;
    wire [2:0] current_index = pass_start ? 3'd0 : window_index;
    wire [5:0] current_columns = pass_start ? pass_nx - 6'd1 : columns_left;
    wire [5:0] pass_rows = pass_kind ? pass_nx : pass_ny;
    wire [5:0] current_rows = pass_start ? pass_rows - 6'd1 : rows_left;
    wire [3:0] pass_wait = pass_kind ? pass_period - 4'd1 : 4'd1;
    wire [3:0] current_wait = pass_start ? pass_wait : period_minus_one;

    assign issue = pass_start | (busy & (wait_count == 4'd0));
    assign windows_busy = pass_start | busy;

    // Window position within the candidate
    wire [4:0] window_x = current_x + {1'b0, current_index[0], 3'b000};
    wire [5:0] window_y = current_y + {2'b00, current_index[2:1], 2'b00};

    // Next window
    wire row_done = (current_index == 3'd7) | (current_kind != KIND_SEARCH);
    wire line_done = current_columns == 6'd0;
    wire last_window = row_done & (line_done | (current_kind != KIND_SEARCH)) & (current_rows == 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            wait_count <= 4'd0;
            period_minus_one <= 4'd0;
            kind <= 1'b0;
            half <= 1'b0;
            first_x <= 5'd0;
            column_reload <= 6'd0;
            candidate_x <= 5'd0;
            candidate_y <= 6'd0;
            window_index <= 3'd0;
            columns_left <= 6'd0;
            rows_left <= 6'd0;
        end else if (issue) begin
            busy <= !last_window;
            wait_count <= current_wait;
            period_minus_one <= current_wait;
            kind <= current_kind;
            half <= current_half;
            first_x <= current_first_x;
            column_reload <= current_reload;
            window_index <= current_index + 3'd1;
            candidate_x <= current_x;
            candidate_y <= current_y;
            columns_left <= current_columns;
            rows_left <= current_rows;
            if (current_kind != KIND_SEARCH) begin
                window_index <= 3'd0;
                candidate_y <= current_y + 6'd1;
                rows_left <= current_rows - 6'd1;
            end else if (row_done && line_done) begin
                candidate_x <= current_first_x;
                candidate_y <= current_y + 6'd1;
                columns_left <= current_reload;
                rows_left <= current_rows - 6'd1;
            end else if (row_done) begin
                candidate_x <= current_x + 5'd1;
                columns_left <= current_columns - 6'd1;
            end
        end else if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
        end
    end

    // Bank addresses
    // Group g reads the window row with y mod 4 = g. When the window starts at a residue above g, that
    // row is in the next four-row block, so y[5:2] carries. The bank columns work the same way on x.
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : bank_line
            wire       row_carry = window_y[1:0] > index;
            wire       column_carry = window_x[1:0] > index;
            wire [3:0] row_quad = window_y[5:2] + {3'b000, row_carry};
            wire [2:0] column_quad = window_x[4:2] + {2'b00, column_carry};

            assign row_address[5*index+4:5*index] = {current_half, row_quad};
            assign column_select[3*index+2:3*index] = column_quad;
        end
    endgenerate

    assign column_rotate = window_x[1:0];
    assign row_rotate = window_y[1:0];

endmodule
