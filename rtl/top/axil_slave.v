// AXI4-Lite slave on axil_clk: own registers and the bridge to the core-side registers
//
// Every input is registered first, so a channel's ready is raised only after its valid has been
// seen in a register, and the transfer then completes on the next edge. We take one access at a
// time, the write first when both are valid. Core-side addresses answer SLVERR while the core is
// in reset, and otherwise wait for the core reply.
module axil_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    input  wire        core_in_reset,
    input  wire        core_busy,
    input  wire        core_reply,
    input  wire [31:0] core_reply_data,
    output reg         request_valid,
    output reg         request_write,
    output reg  [3:0]  request_word,
    output reg  [31:0] request_data
);

    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;

    localparam IDLE           = 3'd0;
    localparam WRITE_TAKE     = 3'd1;
    localparam WRITE_CORE     = 3'd2;
    localparam WRITE_RESPONSE = 3'd3;
    localparam READ_TAKE      = 3'd4;
    localparam READ_CORE      = 3'd5;
    localparam READ_RESPONSE  = 3'd6;

    localparam ID = 32'h4D4C4201;

    // 0 outside the map, 1 own register, 2 core-side register; an address that is not a multiple
    // of 4 is outside the map
    function [1:0] region;
        input [11:0] address;
        begin
            if (address[1:0] != 2'd0)
                region = 2'd0;
            else if (address[11:4] == 8'h00)
                region = (address[3:2] != 2'd3) ? 2'd1 : 2'd0;
            else if (address[11:6] == 6'b000100)
                region = ((address[5:4] != 2'd3) & ((address[5:4] != 2'd1) | (address[3] == 1'b0))) ? 2'd2 : 2'd0;
            else
                region = 2'd0;
        end
    endfunction

    // input registers
    reg        awvalid_q;
    reg        wvalid_q;
    reg        arvalid_q;
    reg [11:0] awaddr_q;
    reg [31:0] wdata_q;
    reg [11:0] araddr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            awvalid_q <= 1'b0;
            wvalid_q <= 1'b0;
            arvalid_q <= 1'b0;
        end
        else begin
            awvalid_q <= s_axil_awvalid;
            wvalid_q <= s_axil_wvalid;
            arvalid_q <= s_axil_arvalid;
        end
    end

    always @(posedge clk) begin
        awaddr_q <= s_axil_awaddr;
        wdata_q <= s_axil_wdata;
        araddr_q <= s_axil_araddr;
    end

    // access sequence
    reg [2:0]  state;
    reg        awready_q;
    reg        wready_q;
    reg        arready_q;
    reg        bvalid_q;
    reg        rvalid_q;
    reg [31:0] scratch;

    wire [1:0] write_region = region(awaddr_q);
    wire [1:0] read_region = region(araddr_q);
    wire       write_waiting = awvalid_q & wvalid_q;

    // After an AXI4-Lite reset the core may still finish an access that the reset cut, so a new
    // core-side access is not taken until the core is idle again.
    wire       write_go = write_waiting & ~((write_region == 2'd2) & core_busy);
    wire       read_go = ~write_waiting & arvalid_q & ~((read_region == 2'd2) & core_busy);

    assign s_axil_awready = awready_q & rst_n;
    assign s_axil_wready = wready_q & rst_n;
    assign s_axil_arready = arready_q & rst_n;
    assign s_axil_bvalid = bvalid_q & rst_n;
    assign s_axil_rvalid = rvalid_q & rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            arready_q <= 1'b0;
            bvalid_q <= 1'b0;
            s_axil_bresp <= OKAY;
            rvalid_q <= 1'b0;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= 32'd0;
            scratch <= 32'd0;
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_word <= 4'd0;
            request_data <= 32'd0;
        end
        else begin
            request_valid <= 1'b0;
            case (state)
                IDLE:
                    if (write_go) begin
                        awready_q <= 1'b1;
                        wready_q <= 1'b1;
                        state <= WRITE_TAKE;
                    end
                    else if (read_go) begin
                        arready_q <= 1'b1;
                        state <= READ_TAKE;
                    end

                // the write transfer completes on this edge
                WRITE_TAKE: begin
                    awready_q <= 1'b0;
                    wready_q <= 1'b0;
                    if ((write_region == 2'd2) & ~core_in_reset) begin
                        request_valid <= 1'b1;
                        request_write <= 1'b1;
                        request_word <= awaddr_q[5:2];
                        request_data <= wdata_q;
                        state <= WRITE_CORE;
                    end
                    else begin
                        if (awaddr_q == 12'h004)
                            scratch <= wdata_q;
                        s_axil_bresp <= (write_region == 2'd1) ? OKAY : SLVERR;
                        bvalid_q <= 1'b1;
                        state <= WRITE_RESPONSE;
                    end
                end
                WRITE_CORE:
                    if (core_reply | core_in_reset) begin
                        s_axil_bresp <= core_reply ? OKAY : SLVERR;
                        bvalid_q <= 1'b1;
                        state <= WRITE_RESPONSE;
                    end
                WRITE_RESPONSE:
                    if (s_axil_bready) begin
                        bvalid_q <= 1'b0;
                        state <= IDLE;
                    end

                // the read transfer completes on this edge
                READ_TAKE: begin
                    arready_q <= 1'b0;
                    if ((read_region == 2'd2) & ~core_in_reset) begin
                        request_valid <= 1'b1;
                        request_write <= 1'b0;
                        request_word <= araddr_q[5:2];
                        state <= READ_CORE;
                    end
                    else begin
                        case (araddr_q)
                            12'h000: s_axil_rdata <= ID;
                            12'h004: s_axil_rdata <= scratch;
                            12'h008: s_axil_rdata <= {31'd0, core_in_reset};
                            default: s_axil_rdata <= 32'd0;
                        endcase
                        s_axil_rresp <= (read_region == 2'd1) ? OKAY : SLVERR;
                        rvalid_q <= 1'b1;
                        state <= READ_RESPONSE;
                    end
                end
                READ_CORE:
                    if (core_reply | core_in_reset) begin
                        s_axil_rdata <= core_reply ? core_reply_data : 32'd0;
                        s_axil_rresp <= core_reply ? OKAY : SLVERR;
                        rvalid_q <= 1'b1;
                        state <= READ_RESPONSE;
                    end
                READ_RESPONSE:
                    if (s_axil_rready) begin
                        rvalid_q <= 1'b0;
                        state <= IDLE;
                    end
                default:
                    state <= IDLE;
            endcase
        end
    end

endmodule
