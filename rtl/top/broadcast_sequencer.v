// Broadcast sequencer: sends the stored window to every tile and drives the bc_ bus
//
// Once a window is loaded and no running pass reads half 1 - window_half, we read the store word
// by word and send word w with bc_addr = w into that half, then flip window_half. Current-block
// beats from the loader share the bus and are sent only while no broadcast word is in flight.
module broadcast_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         window_loaded,
    input  wire [3:0]   tile_running,
    input  wire [3:0]   tile_half,
    output wire         read_enable,
    output wire [7:0]   read_address,
    input  wire [255:0] read_data,
    input  wire         block_write,
    input  wire [2:0]   block_beat,
    input  wire [255:0] block_data,
    output reg          window_pending,
    output reg          window_half,
    output reg          bus_busy,
    output reg          bc_valid,
    output reg          bc_kind,
    output reg          bc_half,
    output reg  [7:0]   bc_addr,
    output reg  [255:0] bc_data
);

    reg       active;
    reg       sending;
    reg [7:0] word;
    reg       read_valid_1;
    reg       read_valid_2;
    reg [7:0] read_address_1;
    reg [7:0] read_address_2;

    wire half_in_use = |(tile_running & (tile_half ^ {4{window_half}}));
    wire begin_now = window_pending & ~active & ~half_in_use;
    wire last_word_on_bus = bc_valid & ~bc_kind & (bc_addr == 8'd255);

    assign read_enable = sending;
    assign read_address = word;

    // word sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            window_pending <= 1'b0;
            window_half <= 1'b0;
            active <= 1'b0;
            sending <= 1'b0;
            word <= 8'd0;
        end
        else begin
            if (window_loaded)
                window_pending <= 1'b1;
            if (begin_now) begin
                active <= 1'b1;
                sending <= 1'b1;
                word <= 8'd0;
            end
            else if (sending) begin
                word <= word + 1'b1;
                if (word == 8'd255)
                    sending <= 1'b0;
            end
            if (active & last_word_on_bus) begin
                active <= 1'b0;
                window_pending <= 1'b0;
                window_half <= ~window_half;
            end
        end
    end

    // store read pipeline, data valid in the cycle after the macro edge; bus_busy covers the
    // whole pipeline in its own register
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            bus_busy <= 1'b0;
        end
        else begin
            read_valid_1 <= sending;
            read_valid_2 <= read_valid_1;
            bus_busy <= sending | read_valid_1;
        end
    end

    always @(posedge clk) begin
        read_address_1 <= word;
        read_address_2 <= read_address_1;
    end

    // bus register
    always @(posedge clk) begin
        if (!rst_n) begin
            bc_valid <= 1'b0;
            bc_kind <= 1'b0;
            bc_half <= 1'b0;
            bc_addr <= 8'd0;
        end
        else begin
            bc_valid <= read_valid_2 | block_write;
            if (read_valid_2) begin
                bc_kind <= 1'b0;
                bc_half <= ~window_half;
                bc_addr <= read_address_2;
            end
            else if (block_write) begin
                bc_kind <= 1'b1;
                bc_half <= 1'b0;
                bc_addr <= {5'd0, block_beat};
            end
        end
    end

    always @(posedge clk) begin
        bc_data <= read_valid_2 ? read_data : block_data;
    end

endmodule
