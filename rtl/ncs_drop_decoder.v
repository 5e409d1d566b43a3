module ncs_drop_decoder (
    input  wire         clk,
    input  wire         reset,
    input  wire         parent_valid,
    output wire         parent_ready,
    // the depth field is not needed here, so only bits 291:0 are queued
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [294:0] parent_message,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         word_valid,
    output wire         word_ready,
    input  wire [31:0]  word_base,
    input  wire [3:0]   word_count,
    input  wire         word_end,
    output wire         mask_valid,
    input  wire         mask_ready,
    output wire [7:0]   mask_drop,
    output wire         mask_end,
    output wire         idle
);

    wire         message_valid;
    wire         message_take;
    wire [291:0] message;

    ncs_skid_buffer #(
        .WIDTH (292)
    ) u_message (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (parent_valid),
        .in_ready  (parent_ready),
        .in_data   (parent_message[291:0]),
        .out_valid (message_valid),
        .out_ready (message_take),
        .out_data  (message)
    );

    wire        message_end   = message[291];
    wire [31:0] message_final = message[290:259];
    wire [2:0]  message_count = message[258:256];

    // request under decision
    reg        request_valid;
    reg        request_end;
    reg [31:0] request_base;
    reg [31:0] request_limit;
    reg [3:0]  request_count;

    // partial mask stage
    reg        partial_valid;
    reg        partial_final;
    reg        partial_end;
    reg [3:0]  partial_count;
    reg [3:0]  partial_ranges;
    reg [15:0] partial_start;
    reg [15:0] partial_stop;
    reg [7:0]  accumulated;

    wire [2:0] queued;
    wire       mask_push;
    wire [7:0] mask_next;

    // head message against the request
    wire covers   = message_end || (message_final >= request_limit);
    wire consumed = !message_end && (message_final <= request_limit);

    // a final mask needs a free queue entry
    wire room = ({1'b0, queued} + (partial_valid && partial_final)) < 4'd4;

    wire step       = request_valid && message_valid && room;
    wire word_step  = step && !request_end;
    wire end_step   = step && request_end;
    wire end_found  = end_step && message_end;
    wire request_done = (word_step && covers) || end_found;

    assign message_take = word_step ? consumed : end_step;
    assign word_ready   = !request_valid || request_done;

    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else if (word_ready) begin
            request_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        if (word_ready) begin
            request_end   <= word_end;
            request_base  <= word_base;
            request_limit <= word_base + {28'd0, word_count};
            request_count <= word_end ? 4'd0 : word_count;
        end
    end

    // ranges relative to the word, clamped to 0..8
    function [3:0] clamp;
        input [32:0] difference;
        begin
            if (difference[32]) begin
                clamp = 4'd0;
            end else if (difference[31:3] != 29'd0) begin
                clamp = 4'd8;
            end else begin
                clamp = {1'b0, difference[2:0]};
            end
        end
    endfunction

    integer r;
    reg [15:0] start_clamped;
    reg [15:0] stop_clamped;
    reg [3:0]  range_enable;

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            start_clamped[4*r +: 4] = clamp({1'b0, message[64*r +: 32]} - {1'b0, request_base});
            stop_clamped[4*r +: 4]  = clamp({1'b0, message[64*r+32 +: 32]} - {1'b0, request_base});
            range_enable[r]         = (message_count > r[2:0]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= word_step || end_found;
        end
    end

    always @(posedge clk) begin
        partial_final  <= request_done;
        partial_end    <= request_end;
        partial_count  <= request_count;
        partial_ranges <= (message_end || request_end) ? 4'd0 : range_enable;
        partial_start  <= start_clamped;
        partial_stop   <= stop_clamped;
    end

    // entry bits of the partial mask
    integer i;
    integer k;
    reg [7:0] hit;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            hit[i] = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                if (partial_ranges[k] && (partial_start[4*k +: 4] <= i[3:0]) && (partial_stop[4*k +: 4] > i[3:0])) begin
                    hit[i] = 1'b1;
                end
            end
            if (partial_count <= i[3:0]) begin
                hit[i] = 1'b0;
            end
        end
    end

    assign mask_next = accumulated | hit;
    assign mask_push = partial_valid && partial_final;

    always @(posedge clk) begin
        if (reset) begin
            accumulated <= 8'd0;
        end else if (partial_valid) begin
            accumulated <= partial_final ? 8'd0 : mask_next;
        end
    end

    // mask queue
    // room is checked before a final step, so the push never meets a full queue
    /* verilator lint_off UNUSEDSIGNAL */
    wire mask_push_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    ncs_fifo #(
        .WIDTH (9),
        .DEPTH (4)
    ) u_mask (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (mask_push),
        .in_ready  (mask_push_ready),
        .in_data   ({partial_end, mask_next}),
        .out_valid (mask_valid),
        .out_ready (mask_ready),
        .out_data  ({mask_end, mask_drop}),
        .count     (queued)
    );

    assign idle = !message_valid && !request_valid && !partial_valid && !mask_valid;

endmodule
