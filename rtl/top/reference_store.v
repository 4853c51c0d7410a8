// Reference-window store: 256 words of 256 bits in four single-port SRAMs
module reference_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_enable,
    input  wire [7:0]   write_address,
    input  wire [255:0] write_data,
    input  wire         read_enable,
    input  wire [7:0]   read_address,
    output wire [255:0] read_data
);

    // macro input registers
    reg         enable_q;
    reg         write_q;
    reg [7:0]   address_q;
    reg [255:0] data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
        end
        else begin
            enable_q <= write_enable | read_enable;
            write_q <= write_enable;
        end
    end

    always @(posedge clk) begin
        address_q <= write_enable ? write_address : read_address;
        data_q <= write_data;
    end

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : bank
            sram_reference macro (
                .clk         (clk),
                .enable      (enable_q),
                .write_enable(write_q),
                .address     (address_q),
                .write_data  (data_q[64*quarter+63:64*quarter]),
                .read_data   (read_data[64*quarter+63:64*quarter])
            );
        end
    endgenerate

endmodule
