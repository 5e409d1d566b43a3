// The kit's flop models update through primitives in the active region and
// race with zero-delay clock buffers, so these take D or SI as a register does.
module SDFHx1_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx2_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx3_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx4_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule
