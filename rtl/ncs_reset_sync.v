module ncs_reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    reg [1:0] stage;

    // synchronous assertion and release, two flops of the own clock
    always @(posedge clk) begin
        stage <= {stage[0], ~reset_n};
    end

    assign reset = stage[1];

endmodule
