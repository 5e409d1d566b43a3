module ncs_lane #(
    parameter LEVEL = 0,
    // kept so that every unit takes the same parameters
    /* verilator lint_off UNUSEDPARAM */
    parameter LANES = 3
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         window_write,
    input  wire         write_window,
    input  wire [5:0]   write_address,
    input  wire [255:0] write_data,
    input  wire         validity_write,
    input  wire         validity_half,
    output reg  [1:0]   window_busy,
    output wire [5:0]   read_position,
    input  wire         descriptor_valid,
    output wire         descriptor_ready,
    input  wire         descriptor_end,
    input  wire         descriptor_window,
    input  wire [9:0]   descriptor_count,
    // the origin is read from word 0 of the stripe's first block instead
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  descriptor_first,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  descriptor_closing,
    input  wire [2:0]   descriptor_depth,
    input  wire         parent_valid,
    output wire         parent_ready,
    input  wire [294:0] parent_message,
    output wire         child_valid,
    input  wire         child_ready,
    output wire [294:0] child_message,
    output wire         present_valid,
    input  wire         present_ready,
    output wire [7:0]   present_bits,
    output wire [3:0]   present_count,
    output wire         present_end,
    output wire         length_valid,
    input  wire         length_ready,
    output wire [255:0] length_values,
    output wire [3:0]   length_count,
    output wire         length_end,
    output wire         idle
);

    // validity flops
    reg [511:0] validity_a;
    reg [511:0] validity_b;
    reg [511:0] validity;

    always @(posedge clk) begin
        if (validity_write && !write_window && !validity_half) begin
            validity_a[255:0] <= write_data;
        end
        if (validity_write && !write_window && validity_half) begin
            validity_a[511:256] <= write_data;
        end
        if (validity_write && write_window && !validity_half) begin
            validity_b[255:0] <= write_data;
        end
        if (validity_write && write_window && validity_half) begin
            validity_b[511:256] <= write_data;
        end
    end

    // read sequencer
    reg        active;
    reg        window;
    reg [5:0]  read_address;
    reg [5:0]  last_address;
    reg [3:0]  last_count;
    reg [31:0] closing;
    reg [2:0]  depth;
    reg        stripe_open;
    reg        stripe_first;
    reg [31:0] entry_base;

    reg         token_valid;
    reg         token_end;
    reg         token_last;
    reg         token_first;
    reg [3:0]   token_count;
    reg [2:0]   token_depth;
    reg [7:0]   token_validity;
    reg [31:0]  token_closing;
    reg         token_bank;

    wire [2:0] word_queued;
    wire       word_pop;

    // Reads are issued against the word queue as it will stand after this
    // edge. Four entries cover the four cycles from a read to its drop mask.
    wire [2:0] queued = word_queued + {2'b00, token_valid};
    wire slot_free = (queued < 3'd4) || ((queued == 3'd4) && word_pop);

    // the ingest writes a word only behind the read, and its write takes the bank first
    wire bank_taken   = window_write && (write_address[0] == read_address[0]);
    wire at_last      = (read_address == last_address);
    wire read_issue   = active && slot_free && !bank_taken;
    wire block_done   = read_issue && at_last;
    wire take_block   = descriptor_valid && !descriptor_end && (!active || block_done);
    wire take_end     = descriptor_valid && descriptor_end && !active && slot_free;
    wire [3:0] read_count = at_last ? last_count : 4'd8;
    // bit 9 is set only by a count of 0, which is never sent
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] count_less_one = descriptor_count - 10'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign descriptor_ready = descriptor_end ? (!active && slot_free) : (!active || block_done);

    always @(posedge clk) begin
        if (reset) begin
            active      <= 1'b0;
            stripe_open <= 1'b0;
            window_busy <= 2'b00;
        end else begin
            if (block_done) begin
                active <= 1'b0;
                window_busy[window] <= 1'b0;
            end
            if (take_block) begin
                active <= 1'b1;
                stripe_open <= 1'b1;
                window_busy[descriptor_window] <= 1'b1;
            end
            if (take_end) begin
                stripe_open <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take_block) begin
            window       <= descriptor_window;
            validity     <= descriptor_window ? validity_b : validity_a;
            read_address <= 6'd0;
            last_address <= count_less_one[8:3];
            last_count   <= {1'b0, count_less_one[2:0]} + 4'd1;
            closing      <= descriptor_closing;
            depth        <= descriptor_depth;
            stripe_first <= !stripe_open;
        end else if (read_issue) begin
            read_address <= read_address + 6'd1;
            stripe_first <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset || take_end) begin
            entry_base <= 32'd0;
        end else if (read_issue) begin
            entry_base <= entry_base + {28'd0, read_count};
        end
    end

    assign read_position = read_address;

    // word token beside the window read
    always @(posedge clk) begin
        if (reset) begin
            token_valid <= 1'b0;
        end else begin
            token_valid <= read_issue || take_end;
        end
    end

    always @(posedge clk) begin
        token_end      <= !active;
        token_last     <= at_last;
        token_first    <= active && stripe_first;
        token_count    <= active ? read_count : 4'd0;
        token_depth    <= active ? depth : descriptor_depth;
        token_validity <= validity[8*read_address +: 8];
        token_closing  <= closing;
        token_bank     <= read_address[0];
    end

    // windows, even words in A and odd words in B
    wire [255:0] read_a;
    wire [255:0] read_b;

    wire       write_a    = window_write && !write_address[0];
    wire       write_b    = window_write && write_address[0];
    wire [5:0] write_slot = {write_window, write_address[5:1]};
    wire [5:0] read_slot  = {window, read_address[5:1]};

    ncs_window_ram u_window_a (
        .clk        (clk),
        .enable     (write_a || (read_issue && !read_address[0])),
        .write      (write_a),
        .address    (write_a ? write_slot : read_slot),
        .write_data (write_data),
        .read_data  (read_a)
    );

    ncs_window_ram u_window_b (
        .clk        (clk),
        .enable     (write_b || (read_issue && read_address[0])),
        .write      (write_b),
        .address    (write_b ? write_slot : read_slot),
        .write_data (write_data),
        .read_data  (read_b)
    );

    // Offsets past the block end are replaced by the closing offset on the
    // way into the queue, so those entries come out empty.
    integer j;
    reg [255:0] token_offsets;
    wire [255:0] read_word = token_bank ? read_b : read_a;

    always @(*) begin
        token_offsets[31:0] = read_word[31:0];
        for (j = 1; j < 8; j = j + 1) begin
            token_offsets[32*j +: 32] = (j[3:0] < token_count) ? read_word[32*j +: 32] : token_closing;
        end
    end

    // word queue
    localparam WORD_BITS = 306;

    wire                 word_valid;
    wire [WORD_BITS-1:0] word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire                 word_push_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    ncs_fifo #(
        .WIDTH (WORD_BITS),
        .DEPTH (4)
    ) u_words (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (token_valid),
        .in_ready  (word_push_ready),
        .in_data   ({token_end, token_last, token_first, token_count, token_depth,
                     token_validity, token_closing, token_offsets}),
        .out_valid (word_valid),
        .out_ready (word_pop),
        .out_data  (word),
        .count     (word_queued)
    );

    // held word, waiting for the first offset of the next
    reg         held_valid;
    reg         held_end;
    reg         held_last;
    reg [3:0]   held_count;
    reg [2:0]   held_depth;
    reg [7:0]   held_validity;
    reg [31:0]  held_closing;
    reg [255:0] held_offsets;

    wire word_first = word[303];

    // drop masks
    wire       mask_valid;
    wire       mask_ready;
    wire [7:0] mask_drop;

    // split stage: lengths, child indices, range edges and ranks
    reg         split_valid;
    reg [255:0] split_lengths;
    reg [287:0] split_children;
    reg [7:0]   split_keep;
    reg [7:0]   split_emit;
    reg [7:0]   split_validity;
    reg [23:0]  split_keep_rank;
    reg [23:0]  split_emit_rank;
    reg [3:0]   split_keep_total;
    reg [3:0]   split_emit_total;
    reg [7:0]   split_start;
    reg [7:0]   split_stop;
    reg         split_any_child;
    reg         split_end;
    reg [2:0]   split_depth;

    wire present_push = split_keep_total != 4'd0 || split_end;
    wire length_push  = split_emit_total != 4'd0 || split_end;
    wire child_push   = split_any_child || split_end;

    wire present_free;
    wire length_free;
    wire child_free;

    wire split_advance = present_free && length_free && child_free;
    wire split_free    = !split_valid || split_advance;

    wire fire = held_valid && (held_end || held_last || word_valid) && mask_valid && split_free;

    assign word_pop   = word_valid && (!held_valid || fire);
    assign mask_ready = fire;

    always @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else if (!held_valid || fire) begin
            held_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        if (word_pop) begin
            held_end      <= word[305];
            held_last     <= word[304];
            held_count    <= word[302:299];
            held_depth    <= word[298:296];
            held_validity <= word[295:288];
            held_closing  <= word[287:256];
            held_offsets  <= word[255:0];
        end
    end

    // nine offsets of the held word
    reg [7:0]  entries;
    reg [31:0] origin;

    wire [287:0] offsets = {held_last ? held_closing : word[31:0], held_offsets};

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            entries[j] = (j[3:0] < held_count);
        end
    end

    // the origin moves with the first word of a stripe into the held register
    always @(posedge clk) begin
        if (word_pop && word_first) begin
            origin <= word[31:0];
        end
    end

    reg [255:0] lengths;
    reg [287:0] children;
    reg [7:0]   nonempty;
    reg [7:0]   keep;
    reg [7:0]   emit;
    reg [7:0]   cut;
    reg [7:0]   start;
    reg [7:0]   stop;
    reg [23:0]  keep_rank;
    reg [23:0]  emit_rank;
    reg [3:0]   keep_total;
    reg [3:0]   emit_total;
    reg         cut_before;
    reg         cut_after;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            lengths[32*j +: 32] = offsets[32*j+32 +: 32] - offsets[32*j +: 32];
            nonempty[j] = !held_end && (offsets[32*j+32 +: 32] != offsets[32*j +: 32]);
            keep[j]     = entries[j] && !mask_drop[j];
            emit[j]     = keep[j] && held_validity[j];
            cut[j]      = nonempty[j] && (mask_drop[j] || !held_validity[j]);
        end
        for (j = 0; j < 9; j = j + 1) begin
            children[32*j +: 32] = offsets[32*j +: 32] - origin;
        end

        // a cut range starts or stops where the nearest entry with children
        // on that side is kept
        cut_before = 1'b0;
        for (j = 0; j < 8; j = j + 1) begin
            start[j] = cut[j] && !cut_before;
            if (nonempty[j]) begin
                cut_before = cut[j];
            end
        end
        cut_after = 1'b0;
        for (j = 7; j >= 0; j = j - 1) begin
            stop[j] = cut[j] && !cut_after;
            if (nonempty[j]) begin
                cut_after = cut[j];
            end
        end

        keep_total = 4'd0;
        emit_total = 4'd0;
        for (j = 0; j < 8; j = j + 1) begin
            keep_rank[3*j +: 3] = keep_total[2:0];
            emit_rank[3*j +: 3] = emit_total[2:0];
            keep_total = keep_total + {3'd0, keep[j]};
            emit_total = emit_total + {3'd0, emit[j]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            split_valid <= 1'b0;
        end else if (split_free) begin
            split_valid <= fire;
        end
    end

    always @(posedge clk) begin
        if (split_free) begin
            split_lengths    <= lengths;
            split_children   <= children;
            split_keep       <= keep;
            split_emit       <= emit;
            split_validity   <= held_validity;
            split_keep_rank  <= keep_rank;
            split_emit_rank  <= emit_rank;
            split_keep_total <= keep_total;
            split_emit_total <= emit_total;
            split_start      <= start;
            split_stop       <= stop;
            split_any_child  <= |nonempty;
            split_end        <= held_end;
            split_depth      <= held_depth;
        end
    end

    // compaction into the output buffers
    integer k;
    reg [7:0]   packed_bits;
    reg [255:0] packed_lengths;
    reg [255:0] packed_ranges;
    reg [15:0]  start_rank;
    reg [15:0]  stop_rank;
    reg [2:0]   range_total;
    reg [2:0]   stop_total;

    always @(*) begin
        range_total = 3'd0;
        stop_total  = 3'd0;
        for (j = 0; j < 8; j = j + 1) begin
            start_rank[2*j +: 2] = range_total[1:0];
            stop_rank[2*j +: 2]  = stop_total[1:0];
            range_total = range_total + {2'd0, split_start[j]};
            stop_total  = stop_total + {2'd0, split_stop[j]};
        end

        // slot k can only take entry k or a later one, and range k starts
        // no earlier than entry 2k
        packed_bits    = 8'd0;
        packed_lengths = 256'd0;
        packed_ranges  = 256'd0;
        for (k = 0; k < 8; k = k + 1) begin
            for (j = k; j < 8; j = j + 1) begin
                if (split_keep[j] && (split_keep_rank[3*j +: 3] == k[2:0])) begin
                    packed_bits[k] = packed_bits[k] | split_validity[j];
                end
                if (split_emit[j] && (split_emit_rank[3*j +: 3] == k[2:0])) begin
                    packed_lengths[32*k +: 32] = packed_lengths[32*k +: 32] | split_lengths[32*j +: 32];
                end
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 2 * k; j < 8; j = j + 1) begin
                if (split_start[j] && (start_rank[2*j +: 2] == k[1:0])) begin
                    packed_ranges[64*k +: 32] = packed_ranges[64*k +: 32] | split_children[32*j +: 32];
                end
                if (split_stop[j] && (stop_rank[2*j +: 2] == k[1:0])) begin
                    packed_ranges[64*k+32 +: 32] = packed_ranges[64*k+32 +: 32] | split_children[32*j+32 +: 32];
                end
            end
        end
    end

    wire [31:0] final_index = split_end ? 32'd0 : split_children[287:256];

    // A word moves on only when all three buffers can take it, so each
    // buffer sees its push together with its own ready.
    ncs_skid_buffer #(
        .WIDTH (13)
    ) u_present (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (split_valid && present_push && split_advance),
        .in_ready  (present_free),
        .in_data   ({split_end, split_keep_total, packed_bits}),
        .out_valid (present_valid),
        .out_ready (present_ready),
        .out_data  ({present_end, present_count, present_bits})
    );

    ncs_skid_buffer #(
        .WIDTH (261)
    ) u_length (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (split_valid && length_push && split_advance),
        .in_ready  (length_free),
        .in_data   ({split_end, split_emit_total, packed_lengths}),
        .out_valid (length_valid),
        .out_ready (length_ready),
        .out_data  ({length_end, length_count, length_values})
    );

    ncs_skid_buffer #(
        .WIDTH (295)
    ) u_child (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (split_valid && child_push && split_advance),
        .in_ready  (child_free),
        .in_data   ({split_depth, split_end, final_index, range_total, packed_ranges}),
        .out_valid (child_valid),
        .out_ready (child_ready),
        .out_data  (child_message)
    );

    wire pipeline_idle = !active && !token_valid && !word_valid && !held_valid && !split_valid
                      && !present_valid && !length_valid && !child_valid;

    // drop decoder on the parent messages
    generate
        if (LEVEL == 0) begin : g_root
            // level 0 has no parent and needs no entry index
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = parent_valid || (|parent_message) || (|entry_base) || mask_ready;
            /* verilator lint_on UNUSEDSIGNAL */

            assign parent_ready = 1'b1;
            assign mask_valid   = 1'b1;
            assign mask_drop    = 8'd0;
            assign idle         = pipeline_idle;
        end else begin : g_decoder
            wire       request_valid;
            wire       request_ready;
            wire [36:0] request;
            wire       decoder_idle;
            /* verilator lint_off UNUSEDSIGNAL */
            wire       request_push_ready;
            wire [2:0] request_queued;
            wire       mask_end;
            /* verilator lint_on UNUSEDSIGNAL */

            // A request waits here only while the decoder holds an older one,
            // and reads stop at five open words, so this queue never fills.
            ncs_fifo #(
                .WIDTH (37),
                .DEPTH (4)
            ) u_requests (
                .clk       (clk),
                .reset     (reset),
                .in_valid  (read_issue || take_end),
                .in_ready  (request_push_ready),
                .in_data   ({take_end, active ? read_count : 4'd0, entry_base}),
                .out_valid (request_valid),
                .out_ready (request_ready),
                .out_data  (request),
                .count     (request_queued)
            );

            ncs_drop_decoder u_decoder (
                .clk            (clk),
                .reset          (reset),
                .parent_valid   (parent_valid),
                .parent_ready   (parent_ready),
                .parent_message (parent_message),
                .word_valid     (request_valid),
                .word_ready     (request_ready),
                .word_base      (request[31:0]),
                .word_count     (request[35:32]),
                .word_end       (request[36]),
                .mask_valid     (mask_valid),
                .mask_ready     (mask_ready),
                .mask_drop      (mask_drop),
                .mask_end       (mask_end),
                .idle           (decoder_idle)
            );

            assign idle = pipeline_idle && decoder_idle && !request_valid && !parent_valid;
        end
    endgenerate

endmodule
