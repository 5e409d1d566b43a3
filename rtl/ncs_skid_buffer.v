module ncs_skid_buffer #(
    parameter WIDTH      = 32,
    parameter CLEAR_DATA = 0
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire accept = in_valid && in_ready;
    wire take   = out_valid && out_ready;

    wire spare_next = (!out_valid || take) ? (spare_valid && accept) : (spare_valid || accept);

    // in_ready is a register: a beat that arrives while the output stalls waits in the spare entry
    always @(posedge clk) begin
        if (reset) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            if (!out_valid || take) begin
                out_valid <= spare_valid || accept;
            end
            spare_valid <= spare_next;
            in_ready    <= !spare_next;
        end
    end

    // at a block port the data is cleared by reset, so that no output is unknown after it
    always @(posedge clk) begin
        if (reset && (CLEAR_DATA != 0)) begin
            out_data <= {WIDTH{1'b0}};
        end else if (!out_valid || take) begin
            if (spare_valid) begin
                out_data <= spare_data;
            end else if (accept) begin
                out_data <= in_data;
            end
        end
        if (accept && ((out_valid && !take) || spare_valid)) begin
            spare_data <= in_data;
        end
    end

endmodule
