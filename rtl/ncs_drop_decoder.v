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

    // message queue
    // Messages alternate between an even and an odd bank of two, so the head and
    // the second message are each one 2:1 read. Only the control bits are swapped.
    reg [291:0] even_queue [0:1];
    reg [291:0] odd_queue [0:1];
    reg [1:0]   write_pointer;
    reg         even_read;
    reg         odd_read;
    reg         head_odd;
    reg [2:0]   messages;

    wire [291:0] even         = even_queue[even_read];
    wire [291:0] odd          = odd_queue[odd_read];
    wire         head_valid   = (messages != 3'd0);
    wire         second_valid = messages[2] || messages[1];

    // reset is in the ready term because the queue would otherwise accept during reset
    assign parent_ready = !reset && !messages[2];

    wire push = parent_valid && parent_ready;

    always @(posedge clk) begin
        if (push && !write_pointer[0]) begin
            even_queue[write_pointer[1]] <= parent_message[291:0];
        end
        if (push && write_pointer[0]) begin
            odd_queue[write_pointer[1]] <= parent_message[291:0];
        end
    end

    // request under decision
    reg        request_valid;
    reg        request_end;
    reg [31:0] request_base;
    reg [28:0] request_next;
    reg [3:0]  request_count;

    // Position of a child index in the word: 0..7 inside it, 8 at its end, 9 beyond.
    // Requests are contiguous, so an index that is still looked at is never below
    // the base, and the high part needs only equality compares.
    function [3:0] position;
        input [31:0] index;
        input [31:0] base;
        input [28:0] next;
        reg   [3:0]  low;
        begin
            low = {1'b0, index[2:0]} - {1'b0, base[2:0]};
            if (((index[31:3] == base[31:3]) && !low[3]) || ((index[31:3] == next) && low[3])) begin
                position = {1'b0, low[2:0]};
            end else if ((index[31:3] == next) && (low == 4'd0)) begin
                position = 4'd8;
            end else begin
                position = 4'd9;
            end
        end
    endfunction

    // final index of each bank against the request
    wire [3:0] even_final = position(even[290:259], request_base, request_next);
    wire [3:0] odd_final  = position(odd[290:259], request_base, request_next);

    wire even_covers   = even[291] || (!request_end && (even_final >= request_count));
    wire even_consumed = !even[291] && (request_end || (even_final <= request_count));
    wire odd_covers    = odd[291] || (!request_end && (odd_final >= request_count));
    wire odd_consumed  = !odd[291] && (request_end || (odd_final <= request_count));

    wire head_covers     = head_odd ? odd_covers : even_covers;
    wire head_consumed   = head_odd ? odd_consumed : even_consumed;
    wire second_covers   = head_odd ? even_covers : odd_covers;
    wire second_consumed = head_odd ? even_consumed : odd_consumed;
    wire second_used     = head_consumed && second_valid;

    wire [2:0] queued;
    reg        partial_valid;
    reg        partial_final;

    // a final mask needs a free queue entry
    wire room = ({1'b0, queued} + {3'd0, partial_valid && partial_final}) < 4'd4;

    wire step         = request_valid && head_valid && room;
    wire request_done = step && (head_covers || (second_used && second_covers));
    wire take_head    = step && (head_consumed || request_end);
    wire take_second  = step && second_used && (second_consumed || request_end);

    assign word_ready = !request_valid || request_done;

    wire take_even = head_odd ? take_second : take_head;
    wire take_odd  = head_odd ? take_head : take_second;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            even_read     <= 1'b0;
            odd_read      <= 1'b0;
            head_odd      <= 1'b0;
            messages      <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            even_read <= even_read ^ take_even;
            odd_read  <= odd_read ^ take_odd;
            head_odd  <= head_odd ^ take_even ^ take_odd;
            messages  <= messages + {2'd0, push} - {2'd0, take_even} - {2'd0, take_odd};
        end
    end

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
            request_next  <= word_base[31:3] + 29'd1;
            request_count <= word_end ? 4'd0 : word_count;
        end
    end

    // range bounds, even bank in 0..3 and odd bank in 4..7
    integer r;
    reg [511:0] bound;
    reg [63:0]  bound_position;
    reg [7:0]   range_enable;

    always @(*) begin
        bound = {odd[255:0], even[255:0]};
        for (r = 0; r < 16; r = r + 1) begin
            bound_position[4*r +: 4] = position(bound[32*r +: 32], request_base, request_next);
        end
        for (r = 0; r < 4; r = r + 1) begin
            range_enable[r]     = (even[258:256] > r[2:0]) && (!head_odd || second_used);
            range_enable[r + 4] = (odd[258:256] > r[2:0]) && (head_odd || second_used);
        end
    end

    // partial mask stage
    reg        partial_step;
    reg        partial_end;
    reg        partial_head_odd;
    reg        partial_head_kept;
    reg        partial_second_up;
    reg [3:0]  partial_count;
    reg [7:0]  partial_ranges;
    reg [63:0] partial_position;
    reg [7:0]  accumulated;

    always @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
            partial_step  <= 1'b0;
        end else begin
            partial_valid <= step && (!request_end || request_done);
            partial_step  <= step;
        end
    end

    always @(posedge clk) begin
        partial_final     <= request_done;
        partial_end       <= request_end;
        partial_head_odd  <= head_odd;
        partial_head_kept <= !take_head;
        partial_second_up <= second_used && !take_second && !request_end;
        partial_count     <= request_count;
        partial_ranges    <= range_enable;
        partial_position  <= bound_position;
    end

    // The head message can span words, and the bounds that it left behind lie
    // below the base. Its ranges that have started count from entry 0, and those
    // that have ended are dropped from the compare.
    reg [3:0] started;
    reg [3:0] ended;

    integer i;
    integer k;
    reg [7:0]  head_range;
    reg [31:0] first;
    reg [7:0]  live;
    reg [7:0]  hit;
    reg [7:0]  started_next;
    reg [7:0]  ended_next;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            head_range[k]  = (k < 4) ? !partial_head_odd : partial_head_odd;
            first[4*k +: 4] = (head_range[k] && started[k % 4]) ? 4'd0 : partial_position[8*k +: 4];
            live[k]         = partial_ranges[k] && !(head_range[k] && ended[k % 4]);
            started_next[k] = (first[4*k +: 4] < partial_count) || (head_range[k] && started[k % 4]);
            ended_next[k]   = (partial_position[8*k+4 +: 4] <= partial_count) || (head_range[k] && ended[k % 4]);
        end
        for (i = 0; i < 8; i = i + 1) begin
            hit[i] = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                if (live[k] && (first[4*k +: 4] <= i[3:0]) && (partial_position[8*k+4 +: 4] > i[3:0])) begin
                    hit[i] = 1'b1;
                end
            end
            if (partial_count <= i[3:0]) begin
                hit[i] = 1'b0;
            end
        end
    end

    // range state of the next head
    always @(posedge clk) begin
        if (reset) begin
            started <= 4'd0;
            ended   <= 4'd0;
        end else if (partial_step) begin
            if (partial_head_kept) begin
                started <= partial_head_odd ? started_next[7:4] : started_next[3:0];
                ended   <= partial_head_odd ? ended_next[7:4] : ended_next[3:0];
            end else if (partial_second_up) begin
                started <= partial_head_odd ? started_next[3:0] : started_next[7:4];
                ended   <= partial_head_odd ? ended_next[3:0] : ended_next[7:4];
            end else begin
                started <= 4'd0;
                ended   <= 4'd0;
            end
        end
    end

    wire [7:0] mask_next = accumulated | hit;
    wire       mask_push = partial_valid && partial_final;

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

    assign idle = !head_valid && !request_valid && !partial_valid && !mask_valid;

endmodule
