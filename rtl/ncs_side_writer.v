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

    reg  [STREAMS-1:0] grant;
    reg  [STREAMS-1:0] priority_mask;

    wire [STREAMS-1:0] request;
    wire [STREAMS-1:0] busy;
    wire [STREAMS*128-1:0]        word_bus;
    wire [STREAMS*REGION_BITS-1:0] pointer_bus;

    // round-robin choice of the next word, one cycle ahead of the write

    wire [STREAMS-1:0] upper      = request & priority_mask;
    wire [STREAMS-1:0] pool       = (|upper) ? upper : request;
    wire [STREAMS-1:0] grant_next = pool & (~pool + 1'b1);

    always @(posedge clk) begin
        if (reset) begin
            grant         <= {STREAMS{1'b0}};
            priority_mask <= {STREAMS{1'b0}};
        end else begin
            grant <= grant_next;
            if (|grant_next) begin
                priority_mask <= ~((grant_next << 1) - 1'b1);
            end
        end
    end

    genvar s;
    genvar b;
    generate
        for (s = 0; s < STREAMS; s = s + 1) begin : stream

            reg  [247:0] held;
            reg  [4:0]   fill;
            reg          ending;
            reg          ready;
            reg  [7:0]   written;
            reg  [31:0]  stripe_words;
            reg  [4:0]   last_bytes;

            wire         granted = grant[s];
            wire         accept  = in_valid[s] && ready;
            wire [4:0]   count   = in_count[5*s +: 5];

            // drop the word being written

            wire [247:0] remaining_bytes = granted ? {128'b0, held[247:128]} : held;
            wire [4:0]   kept            = granted ? (fill[4] ? {1'b0, fill[3:0]} : 5'd0) : fill;

            // append behind the kept bytes. on a transfer they number fill mod 16,
            // so the shifter is steered by the fill register and not by the late grant

            wire [247:0] placed    = {120'b0, in_bytes[128*s +: 128]} << {fill[3:0], 3'b000};
            wire [30:0]  old_byte  = (31'b1 << fill[3:0]) - 1'b1;
            wire [247:0] merged;

            for (b = 0; b < 31; b = b + 1) begin : merge
                assign merged[8*b +: 8] = old_byte[b] ? remaining_bytes[8*b +: 8] : placed[8*b +: 8];
            end

            wire [4:0]   fill_next   = kept + (accept ? count : 5'd0);
            wire         push        = ending && (fill == 5'd0);
            wire         push_ready;
            wire         ending_next = (ending && !(push && push_ready)) || (accept && in_end[s]);

            // room after any write already granted

            wire [7:0]   occupancy = written - words_read[8*s +: 8];
            wire         room      = (occupancy < REGION_WORDS - 1) || ((occupancy == REGION_WORDS - 1) && !granted);

            assign request[s] = room && (fill_next[4] || (ending_next && (fill_next != 5'd0)));

            always @(posedge clk) begin
                if (reset) begin
                    fill         <= 5'd0;
                    ending       <= 1'b0;
                    ready        <= 1'b0;
                    written      <= 8'd0;
                    stripe_words <= 32'd0;
                    last_bytes   <= 5'd0;
                end else begin
                    fill   <= fill_next;
                    ending <= ending_next;
                    ready  <= !ending_next && (!fill_next[4] || grant_next[s]);
                    if (granted) begin
                        written      <= written + 1'b1;
                        stripe_words <= stripe_words + 1'b1;
                        last_bytes   <= fill[4] ? 5'd16 : fill;
                    end else if (push && push_ready) begin
                        stripe_words <= 32'd0;
                        last_bytes   <= 5'd0;
                    end
                end
            end

            always @(posedge clk) begin
                if (accept) begin
                    held <= merged;
                end else if (granted) begin
                    held <= remaining_bytes;
                end
            end

            // zero the bytes past the fill so the last word goes out padded

            wire [127:0] padded;
            for (b = 0; b < 16; b = b + 1) begin : pad
                assign padded[8*b +: 8] = (fill > b) ? held[8*b +: 8] : 8'd0;
            end

            assign word_bus[128*s +: 128]                 = granted ? padded : 128'b0;
            assign pointer_bus[REGION_BITS*s +: REGION_BITS] = granted ? written[REGION_BITS-1:0] : {REGION_BITS{1'b0}};

            assign in_ready[s]             = ready;
            assign words_written[8*s +: 8] = written;
            assign busy[s]                 = (fill != 5'd0) || ending;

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

    reg  [127:0]            word_select;
    reg  [REGION_BITS-1:0]  pointer_select;
    reg  [INDEX_BITS-1:0]   index_select;
    integer i;

    always @(*) begin
        word_select    = 128'b0;
        pointer_select = {REGION_BITS{1'b0}};
        index_select   = {INDEX_BITS{1'b0}};
        for (i = 0; i < STREAMS; i = i + 1) begin
            word_select    = word_select | word_bus[128*i +: 128];
            pointer_select = pointer_select | pointer_bus[REGION_BITS*i +: REGION_BITS];
            if (grant[i]) begin
                index_select = index_select | i[INDEX_BITS-1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            buffer_write <= 1'b0;
        end else begin
            buffer_write <= |grant;
        end
    end

    always @(posedge clk) begin
        if (|grant) begin
            buffer_address <= {index_select, pointer_select};
            buffer_data    <= word_select;
        end
    end

    assign idle = !(|busy) && !(|grant) && !buffer_write && !(|end_valid);

endmodule
