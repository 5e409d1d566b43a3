module ncs_side_writer #(
    parameter LANES = 3
) (
    input  wire                         clk,
    input  wire                         reset,

    input  wire [2*LANES:0]             in_valid,
    output wire [2*LANES:0]             in_ready,
    input  wire [(2*LANES+1)*128-1:0]   in_bytes,
    input  wire [(2*LANES+1)*5-1:0]     in_count,
    input  wire [2*LANES:0]             in_end,

    output reg                          buffer_write,
    output reg  [6:0]                   buffer_address,
    output reg  [127:0]                 buffer_data,

    output wire [(2*LANES+1)*8-1:0]     words_written,
    input  wire [(2*LANES+1)*8-1:0]     words_read,
    output wire [2*LANES:0]             bytes_pending,

    output wire [2*LANES:0]             end_valid,
    input  wire [2*LANES:0]             end_ready,
    output wire [(2*LANES+1)*32-1:0]    end_words,
    output wire [(2*LANES+1)*5-1:0]     end_bytes,

    output wire                         idle
);

    localparam STREAMS      = 2 * LANES + 1;
    localparam INDEX_BITS   = $clog2(STREAMS);
    localparam REGION_BITS  = 7 - INDEX_BITS;
    localparam REGION_WORDS = 1 << REGION_BITS;

    reg  [STREAMS-1:0] offer;
    reg  [STREAMS-1:0] offer_mask;
    reg  [STREAMS-1:0] flush;
    reg  [STREAMS-1:0] rest;

    wire [STREAMS-1:0] take   = in_valid & offer;
    wire [STREAMS-1:0] source = offer | flush;
    wire [STREAMS-1:0] candidate;
    wire [STREAMS-1:0] standby;
    wire [STREAMS-1:0] spill;
    wire [STREAMS-1:0] writes;
    wire [STREAMS-1:0] busy;
    wire [STREAMS*128-1:0]         partial_bus;
    wire [STREAMS*4-1:0]           fill_bus;
    wire [STREAMS*REGION_BITS-1:0] pointer_bus;

    // selected stream

    reg  [127:0]           take_bytes;
    reg  [4:0]             take_count;
    reg  [127:0]           held_bytes;
    reg  [3:0]             held_fill;
    reg  [REGION_BITS-1:0] pointer_select;
    reg  [INDEX_BITS-1:0]  index_select;
    integer i;

    always @(*) begin
        take_bytes     = 128'b0;
        take_count     = 5'd0;
        held_bytes     = 128'b0;
        held_fill      = 4'd0;
        pointer_select = {REGION_BITS{1'b0}};
        index_select   = {INDEX_BITS{1'b0}};
        for (i = 0; i < STREAMS; i = i + 1) begin
            if (offer[i]) begin
                take_bytes = take_bytes | in_bytes[128*i +: 128];
                take_count = take_count | in_count[5*i +: 5];
            end
            if (source[i]) begin
                held_bytes     = held_bytes | partial_bus[128*i +: 128];
                held_fill      = held_fill | fill_bus[4*i +: 4];
                pointer_select = pointer_select | pointer_bus[REGION_BITS*i +: REGION_BITS];
                index_select   = index_select | i[INDEX_BITS-1:0];
            end
        end
    end

    // new bytes behind the held ones

    wire [127:0] rotate_1 = held_fill[0] ? {take_bytes[119:0], take_bytes[127:120]} : take_bytes;
    wire [127:0] rotate_2 = held_fill[1] ? {rotate_1[111:0], rotate_1[127:112]} : rotate_1;
    wire [127:0] rotate_4 = held_fill[2] ? {rotate_2[95:0], rotate_2[127:96]} : rotate_2;
    wire [127:0] placed   = held_fill[3] ? {rotate_4[63:0], rotate_4[127:64]} : rotate_4;

    wire [15:0]  count_ones  = take_count[4] ? 16'hffff : (16'd1 << take_count[3:0]) - 1'b1;
    wire [31:0]  count_moved = {16'b0, count_ones} << held_fill;
    wire [15:0]  byte_enable = count_moved[15:0] | count_moved[31:16];
    wire [15:0]  held_enable = (16'd1 << held_fill) - 1'b1;

    wire         word_write = |writes;
    reg  [127:0] word;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (held_enable[i]) begin
                word[8*i +: 8] = held_bytes[8*i +: 8];
            end else if (byte_enable[i]) begin
                word[8*i +: 8] = placed[8*i +: 8];
            end else begin
                word[8*i +: 8] = 8'd0;
            end
        end
    end

    // an end transfer that spills past a word leaves a rest. the rest waits
    // for a free word and takes its turn like a stream, and it is written in
    // a flush cycle of its own, in which no stream is offered.

    // in_ready is the offer register and never depends on in_valid. a stream
    // taken this cycle is offered again in case it keeps sending, so that a
    // lone stream gets every cycle. while no stream is valid the offer stands,
    // so that a transfer after a gap is taken in its first valid cycle.

    wire [STREAMS-1:0] offer_upper = candidate & offer_mask;
    wire [STREAMS-1:0] offer_pool  = (|offer_upper) ? offer_upper : candidate;
    wire [STREAMS-1:0] grant       = offer_pool & (~offer_pool + 1'b1);
    wire [STREAMS-1:0] standing    = (|candidate) ? {STREAMS{1'b0}} : offer & standby;
    wire [STREAMS-1:0] offer_next  = (grant & ~rest) | standing;
    wire [STREAMS-1:0] flush_next  = grant & rest;
    wire [STREAMS-1:0] rest_next   = (rest & ~grant) | (take & spill);

    always @(posedge clk) begin
        if (reset) begin
            offer      <= {STREAMS{1'b0}};
            offer_mask <= {STREAMS{1'b0}};
            flush      <= {STREAMS{1'b0}};
            rest       <= {STREAMS{1'b0}};
        end else begin
            offer <= offer_next;
            flush <= flush_next;
            rest  <= rest_next;
            if (|grant) begin
                offer_mask <= ~((grant << 1) - 1'b1);
            end
        end
    end

    assign in_ready = offer;

    genvar s;
    generate
        for (s = 0; s < STREAMS; s = s + 1) begin : stream

            reg  [127:0] partial;
            reg  [3:0]   fill;
            reg          ending;
            reg  [7:0]   written;
            reg  [31:0]  stripe_words;
            reg  [4:0]   last_bytes;
            integer      b;

            wire         push        = ending && (fill == 4'd0);
            wire         push_ready;
            wire         ending_next = (ending && !(push && push_ready)) || (take[s] && in_end[s]);

            // word complete or stream end

            wire [4:0]   sum       = {1'b0, fill} + in_count[5*s +: 5];
            wire         rest_word = in_end[s] && (sum[3:0] != 4'd0);
            wire         last_word = in_end[s] && (sum != 5'd0);
            wire [4:0]   length    = flush[s] ? {1'b0, fill} : (sum[4] ? 5'd16 : sum);

            assign spill[s]  = sum[4] && rest_word;
            assign writes[s] = (take[s] && (sum[4] || last_word)) || flush[s];

            // a stream taken this cycle is offered again only with room for
            // this word and one more, because its next transfer is not yet seen.
            // a spilled rest asks for its own word later.

            wire [7:0]   occupancy = written - words_read[8*s +: 8];
            wire         word_room = (occupancy <= REGION_WORDS - 1);
            wire         room      = take[s] ? (occupancy <= REGION_WORDS - 2) :
                                     (sum[4] || rest_word) ? word_room : 1'b1;

            assign candidate[s] = (in_valid[s] && !ending_next && room) || (rest[s] && word_room);
            assign standby[s]   = !in_valid[s] && word_room;

            always @(posedge clk) begin
                if (reset) begin
                    fill         <= 4'd0;
                    ending       <= 1'b0;
                    written      <= 8'd0;
                    stripe_words <= 32'd0;
                    last_bytes   <= 5'd0;
                end else begin
                    ending <= ending_next;
                    if (take[s]) begin
                        fill <= (in_end[s] && !sum[4]) ? 4'd0 : sum[3:0];
                    end else if (flush[s]) begin
                        fill <= 4'd0;
                    end
                    if (writes[s]) begin
                        written      <= written + 1'b1;
                        stripe_words <= stripe_words + 1'b1;
                        last_bytes   <= length;
                    end else if (push && push_ready) begin
                        stripe_words <= 32'd0;
                        last_bytes   <= 5'd0;
                    end
                end
            end

            always @(posedge clk) begin
                for (b = 0; b < 16; b = b + 1) begin
                    if (take[s] && byte_enable[b]) begin
                        partial[8*b +: 8] <= placed[8*b +: 8];
                    end
                end
            end

            assign partial_bus[128*s +: 128]                 = partial;
            assign fill_bus[4*s +: 4]                        = fill;
            assign pointer_bus[REGION_BITS*s +: REGION_BITS] = written[REGION_BITS-1:0];

            assign words_written[8*s +: 8] = written;
            assign busy[s]                 = (fill != 4'd0) || ending;

            // bytes of this stripe past the written words, so the last word
            // written is full and not the stream's last
            assign bytes_pending[s] = (fill != 4'd0) || (in_valid[s] && !ending && (in_count[5*s +: 5] != 5'd0));

            // end record

            /* verilator lint_off UNUSEDSIGNAL */
            wire [1:0] records_queued;
            /* verilator lint_on UNUSEDSIGNAL */

            ncs_fifo #(
                .WIDTH(37),
                .DEPTH(2)
            ) end_queue (
                .clk      (clk),
                .reset    (reset),
                .in_valid (push),
                .in_ready (push_ready),
                .in_data  ({last_bytes, stripe_words}),
                .out_valid(end_valid[s]),
                .out_ready(end_ready[s]),
                .out_data ({end_bytes[5*s +: 5], end_words[32*s +: 32]}),
                .count    (records_queued)
            );

        end
    endgenerate

    // buffer write port

    always @(posedge clk) begin
        if (reset) begin
            buffer_write <= 1'b0;
        end else begin
            buffer_write <= word_write;
        end
    end

    always @(posedge clk) begin
        if (word_write) begin
            buffer_address <= {index_select, pointer_select};
            buffer_data    <= word;
        end
    end

    assign idle = !(|busy) && !buffer_write && !(|end_valid);

endmodule
