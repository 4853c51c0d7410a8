// Configuration port: holds one request and carries it out while the tile is
// idle. A write reaches every selected row in the cycle after it is issued and
// is answered with cfg_done one cycle later. A read takes the context memory of
// the lowest selected row, and its data is registered at the port in the cycle
// after the memory has read it.
module configuration_port #(
    parameter ROWS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 cfg_valid,
    input  wire                 cfg_write,
    input  wire [4:0]           cfg_rows,
    input  wire [1:0]           cfg_target,
    input  wire [6:0]           cfg_index,
    input  wire [63:0]          cfg_wdata,
    output reg                  cfg_rvalid,
    output reg  [63:0]          cfg_rdata,
    output reg                  cfg_done,
    input  wire                 tile_idle,
    output reg  [ROWS-1:0]      context_write,
    output reg  [ROWS-1:0]      context_read,
    output reg  [ROWS-1:0]      control_write,
    output reg                  coefficient_write,
    output wire [6:0]           index,
    output wire [63:0]          data,
    input  wire [64*ROWS-1:0]   context_data
);

    localparam TARGET_CONTEXT = 2'd0;
    localparam TARGET_CONTROL = 2'd1;
    localparam TARGET_COEFFICIENT = 2'd2;

    // request register at the port
    reg             pending;
    reg             request_write;
    reg  [ROWS-1:0] request_rows;
    reg  [1:0]      request_target;
    reg  [6:0]      request_index;
    reg  [63:0]     request_data;

    wire            issue = pending & tile_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end
        else if (cfg_valid) begin
            pending <= 1'b1;
        end
        else if (issue) begin
            pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cfg_valid) begin
            request_write <= cfg_write;
            request_rows <= cfg_rows[ROWS-1:0];
            request_target <= cfg_target;
            request_index <= cfg_index;
            request_data <= cfg_wdata;
        end
    end

    // row strobes
    wire [ROWS-1:0] lowest_row = request_rows & ~(request_rows - {{(ROWS-1){1'b0}}, 1'b1});
    wire            write_issue = issue & request_write;
    wire            read_issue = issue & ~request_write;
    wire            index_zero = (request_index == 7'd0);
    wire            index_coefficient = (request_index[6:3] == 4'd0);

    reg             write_strobe;
    reg             read_strobe;
    reg  [ROWS-1:0] read_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            context_write <= {ROWS{1'b0}};
            context_read <= {ROWS{1'b0}};
            control_write <= {ROWS{1'b0}};
            coefficient_write <= 1'b0;
            write_strobe <= 1'b0;
            read_strobe <= 1'b0;
            read_row <= {ROWS{1'b0}};
        end
        else begin
            context_write <= (write_issue && request_target == TARGET_CONTEXT) ? request_rows : {ROWS{1'b0}};
            context_read <= (read_issue && request_target == TARGET_CONTEXT) ? lowest_row : {ROWS{1'b0}};
            control_write <= (write_issue && request_target == TARGET_CONTROL && index_zero) ? request_rows : {ROWS{1'b0}};
            coefficient_write <= write_issue && request_target == TARGET_COEFFICIENT && index_coefficient && request_rows[ROWS-1];
            write_strobe <= write_issue;
            read_strobe <= read_issue;
            read_row <= context_read;
        end
    end

    // answers
    reg  [63:0]     read_value;
    reg             read_returning;

    integer r;

    always @(*) begin
        read_value = 64'd0;
        for (r = 0; r < ROWS; r = r + 1) begin
            read_value = read_value | (context_data[64 * r +: 64] & {64{read_row[r]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_returning <= 1'b0;
            cfg_done <= 1'b0;
            cfg_rvalid <= 1'b0;
        end
        else begin
            read_returning <= read_strobe;
            cfg_done <= write_strobe;
            cfg_rvalid <= read_returning;
        end
    end

    always @(posedge clk) begin
        if (read_returning) begin
            cfg_rdata <= read_value;
        end
    end

    assign index = request_index;
    assign data = request_data;

endmodule
