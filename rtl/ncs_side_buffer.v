module ncs_side_buffer (
    input  wire         write_clk,
    input  wire         write,
    input  wire [6:0]   write_address,
    input  wire [127:0] write_data,
    input  wire         read_clk,
    input  wire         read,
    input  wire [6:0]   read_address,
    output reg  [127:0] read_data
);

    wire [127:0] bank0_data;
    wire [127:0] bank1_data;
    reg          read_bank;

    wire write_bank0 = write && !write_address[6];
    wire write_bank1 = write && write_address[6];
    wire read_bank0  = read && !read_address[6];
    wire read_bank1  = read && read_address[6];

    // bank select, placed beside the macros
    always @(posedge read_clk) begin
        if (read) begin
            read_bank <= read_address[6];
        end
    end

    always @(posedge read_clk) begin
        read_data <= read_bank ? bank1_data : bank0_data;
    end

    ncs_buffer_ram u_bank0_slice0 (
        .write_clk     (write_clk),
        .write         (write_bank0),
        .write_address (write_address[5:0]),
        .write_data    (write_data[63:0]),
        .read_clk      (read_clk),
        .read          (read_bank0),
        .read_address  (read_address[5:0]),
        .read_data     (bank0_data[63:0])
    );

    ncs_buffer_ram u_bank0_slice1 (
        .write_clk     (write_clk),
        .write         (write_bank0),
        .write_address (write_address[5:0]),
        .write_data    (write_data[127:64]),
        .read_clk      (read_clk),
        .read          (read_bank0),
        .read_address  (read_address[5:0]),
        .read_data     (bank0_data[127:64])
    );

    ncs_buffer_ram u_bank1_slice0 (
        .write_clk     (write_clk),
        .write         (write_bank1),
        .write_address (write_address[5:0]),
        .write_data    (write_data[63:0]),
        .read_clk      (read_clk),
        .read          (read_bank1),
        .read_address  (read_address[5:0]),
        .read_data     (bank1_data[63:0])
    );

    ncs_buffer_ram u_bank1_slice1 (
        .write_clk     (write_clk),
        .write         (write_bank1),
        .write_address (write_address[5:0]),
        .write_data    (write_data[127:64]),
        .read_clk      (read_clk),
        .read          (read_bank1),
        .read_address  (read_address[5:0]),
        .read_data     (bank1_data[127:64])
    );

endmodule
