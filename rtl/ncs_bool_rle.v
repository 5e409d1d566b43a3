module ncs_bool_rle (
    input  wire         clk,
    input  wire         reset,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [7:0]   in_bits,
    input  wire [3:0]   in_count,
    input  wire         in_end,
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [127:0] out_bytes,
    output reg  [4:0]   out_count,
    output reg          out_end,
    output wire         idle
);

    // input skid buffer

    wire       bits_valid;
    wire       bits_ready;
    wire [7:0] bits_data;
    wire [3:0] bits_count;
    wire       bits_end;

    ncs_skid_buffer #(
        .WIDTH(13)
    ) input_buffer (
        .clk      (clk),
        .reset    (reset),
        .in_valid (in_valid),
        .in_ready (in_ready),
        .in_data  ({in_end, in_count, in_bits}),
        .out_valid(bits_valid),
        .out_ready(bits_ready),
        .out_data ({bits_end, bits_count, bits_data})
    );

    // bit packing, first bit in the msb

    reg  [6:0] pending;
    reg  [2:0] pending_count;
    reg        pending_flush;

    reg        token_valid;
    reg        token_byte_valid;
    reg  [7:0] token_byte;
    reg        token_end;
    wire       token_free;

    wire [7:0] bits_reversed;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : reverse
            assign bits_reversed[7 - bit_index] = bits_data[bit_index];
        end
    endgenerate

    wire [14:0] window    = {pending, 8'b0} | ({bits_reversed, 7'b0} >> pending_count);
    wire [3:0]  total     = {1'b0, pending_count} + bits_count;
    wire        full_byte = total[3];
    wire [2:0]  remainder = total[2:0];
    wire [6:0]  rest      = full_byte ? window[6:0] : window[14:8];

    assign bits_ready = token_free && !pending_flush;
    wire   take_bits  = bits_valid && bits_ready;

    // a full byte and a partial byte at a stripe end leave in two tokens
    wire split_end = bits_end && full_byte && remainder != 3'd0;

    always @(posedge clk) begin
        if (reset) begin
            pending       <= 7'd0;
            pending_count <= 3'd0;
            pending_flush <= 1'b0;
        end else if (pending_flush && token_free) begin
            pending       <= 7'd0;
            pending_count <= 3'd0;
            pending_flush <= 1'b0;
        end else if (take_bits) begin
            pending       <= (bits_end && !split_end) ? 7'd0 : rest;
            pending_count <= (bits_end && !split_end) ? 3'd0 : remainder;
            pending_flush <= split_end;
        end
    end

    wire step_byte;
    wire step_end;
    wire step;
    wire emit;
    wire token_done = step && (step_end || !token_end);
    assign token_free = !token_valid || token_done;

    always @(posedge clk) begin
        if (reset) begin
            token_valid <= 1'b0;
        end else if (pending_flush && token_free) begin
            token_valid <= 1'b1;
        end else if (take_bits) begin
            token_valid <= full_byte || bits_end;
        end else if (token_done) begin
            token_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pending_flush && token_free) begin
            token_byte_valid <= 1'b1;
            token_byte       <= {pending, 1'b0};
            token_end        <= 1'b1;
        end else if (take_bits) begin
            token_byte_valid <= full_byte || remainder != 3'd0;
            token_byte       <= full_byte ? window[14:7] : {rest, 1'b0};
            token_end        <= bits_end && !split_end;
        end
    end

    // byte rle state

    reg  [7:0]  value;
    reg  [7:0]  run_count;
    reg  [63:0] literal;
    reg  [3:0]  literal_count;
    reg         byte_done;

    wire output_free = !out_valid || out_ready;

    assign step_byte = token_valid && token_byte_valid && !byte_done;
    assign step_end  = token_valid && token_end && (byte_done || !token_byte_valid);
    // only a step that sends needs the output register, so a transfer that
    // waits for the side writer's offer does not stop the byte step
    assign step      = (step_byte || step_end) && (output_free || !emit);

    wire extend   = run_count != 8'd0 && token_byte == value && run_count != 8'd130;
    wire long_run = run_count >= 8'd3;

    // close the run into the literal
    wire [1:0] copies       = long_run ? 2'd0 : run_count[1:0];
    wire [3:0] joined_count = literal_count + {2'b0, copies};
    wire       overflow     = joined_count[3];

    reg [63:0] joined;
    integer slot;
    always @(*) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (slot >= literal_count && slot < joined_count) begin
                joined[8*slot +: 8] = value;
            end else begin
                joined[8*slot +: 8] = literal[8*slot +: 8];
            end
        end
    end

    // what a close sends: a literal group, then a run or a one-byte literal
    wire [3:0] group_length = long_run ? literal_count : (overflow ? 4'd8 : (step_end ? joined_count : 4'd0));
    wire       tail         = long_run || (step_end && joined_count == 4'd9);
    wire [7:0] tail_header  = long_run ? run_count - 8'd3 : 8'hff;
    assign     emit         = step_end || (step_byte && !extend && (group_length != 4'd0 || tail));

    wire [3:0] tail_position = (group_length == 4'd0) ? 4'd0 : group_length + 4'd1;

    wire [4:0]   tail_next = {1'b0, tail_position} + 5'd1;
    wire [127:0] base      = {56'b0, joined, 8'd0 - {4'd0, group_length}};
    wire [127:0] layout;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : place
            localparam [4:0] POSITION = byte_index;
            assign layout[8*byte_index +: 8] = (tail && {1'b0, tail_position} == POSITION) ? tail_header :
                                               (tail && tail_next == POSITION) ? value :
                                               base[8*byte_index +: 8];
        end
    endgenerate

    wire [4:0] layout_count = (group_length == 4'd0 ? 5'd0 : {1'b0, group_length} + 5'd1) + (tail ? 5'd2 : 5'd0);

    always @(posedge clk) begin
        if (reset) begin
            run_count     <= 8'd0;
            literal_count <= 4'd0;
            byte_done     <= 1'b0;
        end else if (step) begin
            if (step_end) begin
                run_count     <= 8'd0;
                literal_count <= 4'd0;
                byte_done     <= 1'b0;
            end else begin
                byte_done <= token_end;
                if (extend) begin
                    run_count <= run_count + 8'd1;
                end else begin
                    run_count     <= 8'd1;
                    literal_count <= long_run ? 4'd0 : (overflow ? joined_count - 4'd8 : joined_count);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (step && step_byte && !extend) begin
            value <= token_byte;
            if (overflow) begin
                literal[7:0] <= value;
            end else begin
                literal <= joined;
            end
        end
    end

    // output register

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (output_free) begin
            out_valid <= step && emit;
        end
    end

    always @(posedge clk) begin
        if (step && emit) begin
            out_bytes <= layout;
            out_count <= layout_count;
            out_end   <= step_end;
        end
    end

    assign idle = !bits_valid && !token_valid && !out_valid && pending_count == 3'd0 && run_count == 8'd0 && literal_count == 4'd0;

endmodule
