module ncs_packer #(
    parameter LANES = 3
) (
    input  wire                         clk,
    input  wire                         reset,

    input  wire                         stripe_valid,
    output wire                         stripe_ready,
    input  wire [2:0]                   stripe_depth,
    input  wire [11:0]                  stripe_column,

    output reg                          side_read,
    output reg  [6:0]                   side_address,
    input  wire [127:0]                 side_data,
    input  wire [(2*LANES+1)*8-1:0]     side_words_written,
    output wire [(2*LANES+1)*8-1:0]     side_words_read,
    input  wire [2*LANES:0]             side_bytes_pending,
    input  wire [2*LANES:0]             side_end_valid,
    output wire [2*LANES:0]             side_end_ready,
    // only the low byte of a word count is used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [(2*LANES+1)*32-1:0]    side_end_words,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [(2*LANES+1)*5-1:0]     side_end_bytes,

    output reg                          data_read,
    output reg  [6:0]                   data_address,
    input  wire [255:0]                 data_data,
    input  wire [7:0]                   data_words_written,
    output wire [7:0]                   data_words_read,
    input  wire                         data_end_valid,
    output wire                         data_end_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]                  data_end_words,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]                   data_end_bytes,

    output wire [255:0]                 m_axis_tdata,
    output wire [31:0]                  m_axis_tkeep,
    output wire [15:0]                  m_axis_tdest,
    output wire                         m_axis_tlast,
    output wire                         m_axis_tvalid,
    input  wire                         m_axis_tready,

    output wire                         idle
);

    localparam SIDE        = 2 * LANES + 1;
    localparam STREAMS     = SIDE + 1;
    localparam DATA        = SIDE;
    localparam STREAM_BITS = $clog2(STREAMS);
    localparam INDEX_BITS  = $clog2(SIDE);
    localparam REGION_BITS = 7 - INDEX_BITS;

    localparam KIND_PRESENT = 3'd0;
    localparam KIND_DATA    = 3'd1;
    localparam KIND_LENGTH  = 3'd2;

    // stripe queue

    wire        head_valid;
    wire        stripe_done;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  stripes_queued;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  head_depth;
    wire [11:0] head_column;

    ncs_fifo #(
        .WIDTH(15),
        .DEPTH(4)
    ) stripe_queue (
        .clk      (clk),
        .reset    (reset),
        .in_valid (stripe_valid),
        .in_ready (stripe_ready),
        .in_data  ({stripe_depth, stripe_column}),
        .out_valid(head_valid),
        .out_ready(stripe_done),
        .out_data ({head_depth, head_column}),
        .count    (stripes_queued)
    );

    // per-stream view: side streams first, DATA last

    wire [STREAMS*8-1:0] written_all    = {data_words_written, side_words_written};
    wire [STREAMS-1:0]   end_valid_all  = {data_end_valid, side_end_valid};
    wire [STREAMS-1:0]   pending_all    = {1'b0, side_bytes_pending};
    wire [STREAMS*8-1:0] end_words_low;
    wire [STREAMS*6-1:0] end_bytes_all;

    wire [STREAMS-1:0]   active;
    wire [STREAMS-1:0]   finished_all;
    wire [STREAMS*8-1:0] claimed_all;
    wire [STREAMS*8-1:0] read_all;
    wire [STREAMS*3-1:0] level_all;
    wire [STREAMS*3-1:0] kind_all;

    reg  [STREAMS-1:0]   flag_ready;
    reg  [STREAMS-1:0]   flag_final;
    reg  [STREAMS*4-1:0] flag_remaining;

    reg  [STREAMS-1:0]   priority_mask;

    wire [STREAMS-1:0]   pick;
    wire                 choose;

    wire                 read_issued = side_read || data_read;
    reg  [STREAM_BITS-1:0] read_stream;

    assign stripe_done = head_valid && (&(finished_all | ~active));

    genvar p;
    generate
        for (p = 0; p < STREAMS; p = p + 1) begin : stream

            if (p == DATA) begin : data_stream
                assign end_words_low[8*p +: 8] = data_end_words[7:0];
                assign end_bytes_all[6*p +: 6] = data_end_bytes;
                assign active[p]               = head_valid;
                assign level_all[3*p +: 3]     = head_depth;
                assign kind_all[3*p +: 3]      = KIND_DATA;
            end else if (p == LANES) begin : leaf_present
                assign end_words_low[8*p +: 8] = side_end_words[32*p +: 8];
                assign end_bytes_all[6*p +: 6] = {1'b0, side_end_bytes[5*p +: 5]};
                assign active[p]               = head_valid;
                assign level_all[3*p +: 3]     = head_depth;
                assign kind_all[3*p +: 3]      = KIND_PRESENT;
            end else if (p < LANES) begin : lane_present
                localparam integer LEVEL = p;

                assign end_words_low[8*p +: 8] = side_end_words[32*p +: 8];
                assign end_bytes_all[6*p +: 6] = {1'b0, side_end_bytes[5*p +: 5]};
                assign active[p]               = head_valid && (LEVEL[2:0] < head_depth);
                assign level_all[3*p +: 3]     = LEVEL[2:0];
                assign kind_all[3*p +: 3]      = KIND_PRESENT;
            end else begin : lane_length
                localparam integer LEVEL = p - LANES - 1;

                assign end_words_low[8*p +: 8] = side_end_words[32*p +: 8];
                assign end_bytes_all[6*p +: 6] = {1'b0, side_end_bytes[5*p +: 5]};
                assign active[p]               = head_valid && (LEVEL[2:0] < head_depth);
                assign level_all[3*p +: 3]     = LEVEL[2:0];
                assign kind_all[3*p +: 3]      = KIND_LENGTH;
            end

            reg  [7:0] claimed;
            reg  [4:0] chunks;
            reg        finished;
            reg  [7:0] read_count;

            // the words left in a stripe never exceed the region, so the low
            // byte of the end record's count is enough
            wire [7:0] available = written_all[8*p +: 8] - claimed;
            wire [7:0] remaining = end_words_low[8*p +: 8] - {chunks, 3'b000};
            wire       last_now  = end_valid_all[p] && (remaining <= 8'd8);
            wire       full_now  = (available > 8'd8) || ((available == 8'd8) && pending_all[p]);
            wire [3:0] words     = flag_final[p] ? flag_remaining[4*p +: 4] : 4'd8;

            always @(posedge clk) begin
                if (reset) begin
                    flag_ready[p] <= 1'b0;
                end else begin
                    // a ninth word, or bytes that the writer still holds, show that
                    // the chunk does not hold the padded last word of a stream whose
                    // end record is still on its way. a region of one chunk never
                    // holds a ninth word.
                    flag_ready[p] <= active[p] && !finished && (last_now || full_now);
                end
            end

            always @(posedge clk) begin
                flag_final[p]             <= last_now;
                flag_remaining[4*p +: 4]  <= remaining[3:0];
            end

            always @(posedge clk) begin
                if (reset) begin
                    claimed    <= 8'd0;
                    chunks     <= 5'd0;
                    finished   <= 1'b0;
                    read_count <= 8'd0;
                end else begin
                    if (stripe_done) begin
                        chunks   <= 5'd0;
                        finished <= 1'b0;
                    end else if (pick[p]) begin
                        chunks   <= chunks + !flag_final[p];
                        finished <= flag_final[p];
                    end
                    if (pick[p]) begin
                        claimed <= claimed + {4'd0, words};
                    end
                    // counted at the edge that the bank samples the read, so the
                    // writer cannot refill the word before it is read
                    if (read_issued && (read_stream == p)) begin
                        read_count <= read_count + 1'b1;
                    end
                end
            end

            assign finished_all[p]      = finished;
            assign claimed_all[8*p +: 8] = claimed;
            assign read_all[8*p +: 8]    = read_count;

        end
    endgenerate

    assign side_words_read = read_all[SIDE*8-1:0];
    assign data_words_read = read_all[STREAMS*8-1:SIDE*8];
    assign side_end_ready  = {SIDE{stripe_done}} & active[SIDE-1:0];
    assign data_end_ready  = stripe_done;

    // round-robin chunk choice into the next-chunk slot

    reg                    slot_valid;
    reg [STREAM_BITS-1:0]  slot_stream;
    reg                    slot_final;
    reg [3:0]              slot_words;
    reg [7:0]              slot_start;
    reg [5:0]              slot_end_bytes;
    reg [2:0]              slot_level;
    reg [2:0]              slot_kind;
    reg [11:0]             slot_column;
    wire                   load;

    wire [STREAMS-1:0] candidates = slot_valid ? {STREAMS{1'b0}} : flag_ready;
    wire [STREAMS-1:0] upper      = candidates & priority_mask;
    wire [STREAMS-1:0] pool       = (|upper) ? upper : candidates;

    assign pick   = pool & (~pool + 1'b1);
    assign choose = |candidates;

    reg [STREAM_BITS-1:0] pick_stream;
    reg                   pick_final;
    reg [3:0]             pick_words;
    reg [7:0]             pick_start;
    reg [5:0]             pick_end_bytes;
    reg [2:0]             pick_level;
    reg [2:0]             pick_kind;
    integer i;

    always @(*) begin
        pick_stream    = {STREAM_BITS{1'b0}};
        pick_final     = 1'b0;
        pick_words     = 4'd0;
        pick_start     = 8'd0;
        pick_end_bytes = 6'd0;
        pick_level     = 3'd0;
        pick_kind      = 3'd0;
        for (i = 0; i < STREAMS; i = i + 1) begin
            if (pick[i]) begin
                pick_stream    = pick_stream | i[STREAM_BITS-1:0];
                pick_final     = pick_final | flag_final[i];
                pick_words     = pick_words | (flag_final[i] ? flag_remaining[4*i +: 4] : 4'd8);
                pick_start     = pick_start | claimed_all[8*i +: 8];
                pick_end_bytes = pick_end_bytes | end_bytes_all[6*i +: 6];
                pick_level     = pick_level | level_all[3*i +: 3];
                pick_kind      = pick_kind | kind_all[3*i +: 3];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_valid    <= 1'b0;
            priority_mask <= {STREAMS{1'b0}};
        end else begin
            slot_valid <= choose || (slot_valid && !load);
            if (choose) begin
                priority_mask <= ~((pick << 1) - 1'b1);
            end
        end
    end

    always @(posedge clk) begin
        if (choose) begin
            slot_stream    <= pick_stream;
            slot_final     <= pick_final;
            slot_words     <= pick_words;
            slot_start     <= pick_start;
            slot_end_bytes <= pick_end_bytes;
            slot_level     <= pick_level;
            slot_kind      <= pick_kind;
            slot_column    <= head_column;
        end
    end

    // chunk issue, one buffer word a cycle

    reg                    busy;
    reg [STREAM_BITS-1:0]  issue_stream;
    reg                    issue_data;
    reg [3:0]              words_left;
    reg [7:0]              pointer;
    reg                    half;
    reg                    issue_final;
    reg [5:0]              last_bytes;
    reg [15:0]             issue_dest;

    reg                    request_push;
    reg                    request_last;
    reg [5:0]              request_keep;
    reg [15:0]             request_dest;
    reg                    request_data;
    reg                    request_half;

    reg                    bank_push;
    reg                    bank_read;
    reg                    bank_last;
    reg [5:0]              bank_keep;
    reg [15:0]             bank_dest;
    reg                    bank_data;
    reg                    bank_half;

    reg                    arrived_push;
    reg                    arrived_read;
    reg                    arrived_last;
    reg [5:0]              arrived_keep;
    reg [15:0]             arrived_dest;
    reg                    arrived_data;
    reg                    arrived_half;

    wire [2:0] beats_held;
    wire       beats_pop;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       beat_push_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // three reads can be in flight, so a beat is issued only when the beat
    // FIFO will still have a place for it on arrival
    wire [2:0] beats_owed = beats_held + request_push + bank_push + arrived_push;
    wire       credit     = beats_owed < (beats_pop ? 3'd5 : 3'd4);

    wire has_word  = (words_left != 4'd0);
    wire last_slot = (words_left[3:1] == 3'd0);
    wire push_slot = issue_data || half || last_slot;
    wire issue     = busy && (credit || !push_slot);

    assign load = slot_valid && (!busy || (issue && last_slot));

    wire       slot_data  = (slot_kind == KIND_DATA);
    wire [5:0] slot_bytes = (slot_words == 4'd0) ? 6'd0 : ((slot_data || slot_words[0]) ? slot_end_bytes : slot_end_bytes + 6'd16);

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else if (load) begin
            busy <= 1'b1;
        end else if (issue && last_slot) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            issue_stream <= slot_stream;
            issue_data   <= slot_data;
            words_left   <= slot_words;
            pointer      <= slot_start;
            half         <= 1'b0;
            issue_final  <= slot_final;
            last_bytes   <= slot_bytes;
            issue_dest   <= {slot_column + {9'd0, slot_level}, slot_final, slot_kind};
        end else if (issue) begin
            words_left <= words_left - has_word;
            pointer    <= pointer + has_word;
            half       <= !half;
        end
    end

    // read requests

    always @(posedge clk) begin
        if (reset) begin
            side_read    <= 1'b0;
            data_read    <= 1'b0;
            request_push <= 1'b0;
        end else begin
            side_read    <= issue && has_word && !issue_data;
            data_read    <= issue && has_word && issue_data;
            request_push <= issue && push_slot;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            side_address <= {issue_stream[INDEX_BITS-1:0], pointer[REGION_BITS-1:0]};
            data_address <= pointer[6:0];
            read_stream  <= issue_stream;
            request_last <= last_slot;
            request_keep <= (last_slot && issue_final) ? last_bytes : 6'd32;
            request_dest <= issue_dest;
            request_data <= issue_data;
            request_half <= half;
        end
    end

    // bank and read data stages

    always @(posedge clk) begin
        if (reset) begin
            bank_push <= 1'b0;
            bank_read <= 1'b0;
            arrived_push <= 1'b0;
            arrived_read <= 1'b0;
        end else begin
            bank_push <= request_push;
            bank_read <= read_issued;
            arrived_push <= bank_push;
            arrived_read <= bank_read;
        end
    end

    always @(posedge clk) begin
        bank_last <= request_last;
        bank_keep <= request_keep;
        bank_dest <= request_dest;
        bank_data <= request_data;
        bank_half <= request_half;
        arrived_last <= bank_last;
        arrived_keep <= bank_keep;
        arrived_dest <= bank_dest;
        arrived_data <= bank_data;
        arrived_half <= bank_half;
    end

    // beat assembly, two side words to a beat

    reg [127:0] low_word;

    always @(posedge clk) begin
        if (arrived_read && !arrived_data && !arrived_half) begin
            low_word <= side_data;
        end
    end

    wire [127:0] side_high = arrived_half ? side_data : 128'b0;
    wire [127:0] side_low  = arrived_half ? low_word : side_data;
    wire [255:0] beat      = !arrived_read ? 256'b0 : (arrived_data ? data_data : {side_high, side_low});

    // beat FIFO and output

    wire         queued_valid;
    wire [255:0] queued_data;
    wire [5:0]   queued_keep;
    wire [15:0]  queued_dest;
    wire         queued_last;
    wire         output_ready;

    ncs_fifo #(
        .WIDTH(279),
        .DEPTH(4)
    ) beat_queue (
        .clk      (clk),
        .reset    (reset),
        .in_valid (arrived_push),
        .in_ready (beat_push_ready),
        .in_data  ({beat, arrived_keep, arrived_dest, arrived_last}),
        .out_valid(queued_valid),
        .out_ready(output_ready),
        .out_data ({queued_data, queued_keep, queued_dest, queued_last}),
        .count    (beats_held)
    );

    assign beats_pop = queued_valid && output_ready;

    wire [31:0] queued_tkeep;
    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : keep_bits
            assign queued_tkeep[k] = (queued_keep > k);
        end
    endgenerate

    ncs_skid_buffer #(
        .WIDTH      (305),
        .CLEAR_DATA (1)
    ) output_buffer (
        .clk      (clk),
        .reset    (reset),
        .in_valid (queued_valid),
        .in_ready (output_ready),
        .in_data  ({queued_data, queued_tkeep, queued_dest, queued_last}),
        .out_valid(m_axis_tvalid),
        .out_ready(m_axis_tready),
        .out_data ({m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast})
    );

    assign idle = !head_valid && !slot_valid && !busy && !read_issued && !request_push
                  && !bank_read && !bank_push && !arrived_read && !arrived_push
                  && (beats_held == 3'd0) && !m_axis_tvalid;

endmodule
