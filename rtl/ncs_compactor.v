module ncs_compactor #(
    parameter LANES = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 window_write,
    input  wire                 write_window,
    input  wire [5:0]           write_address,
    input  wire [255:0]         write_data,
    input  wire                 validity_write,
    input  wire                 validity_half,
    output reg  [1:0]           window_busy,
    output wire [5:0]           read_position,
    input  wire                 descriptor_valid,
    output wire                 descriptor_ready,
    input  wire                 descriptor_end,
    input  wire                 descriptor_window,
    input  wire [9:0]           descriptor_count,
    input  wire [31:0]          descriptor_first,
    input  wire [31:0]          descriptor_closing,
    input  wire [2:0]           descriptor_depth,
    input  wire [LANES-1:0]     parent_valid,
    output reg  [LANES-1:0]     parent_ready,
    input  wire [LANES*295-1:0] parent_message,
    output wire                 present_valid,
    input  wire                 present_ready,
    output wire [7:0]           present_bits,
    output wire [3:0]           present_count,
    output wire                 present_end,
    output reg                  data_write,
    output reg  [6:0]           data_address,
    output reg  [255:0]         data_word,
    output reg  [7:0]           data_words_written,
    input  wire [7:0]           data_words_read,
    output reg                  data_end_valid,
    input  wire                 data_end_ready,
    output reg  [31:0]          data_end_words,
    output reg  [5:0]           data_end_bytes,
    output wire                 idle
);

    // leaf blocks carry no offsets
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] unused_offsets = {descriptor_first, descriptor_closing};
    /* verilator lint_on UNUSEDSIGNAL */

    integer j;
    integer k;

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
    reg        ending;
    reg        window;
    reg [5:0]  read_address;
    reg [5:0]  last_address;
    reg [3:0]  last_count;
    reg [31:0] entry_base;

    reg        token_valid;
    reg        token_end;
    reg [3:0]  token_count;
    reg [7:0]  token_validity;
    reg        token_bank;

    wire [2:0] word_queued;
    wire       word_pop;

    // a read is issued only when its word has a queue entry to land in
    wire [2:0] in_flight = word_queued + {2'b00, token_valid};
    wire       slot_free = (in_flight < 3'd4) || ((in_flight == 3'd4) && word_pop);

    // the ingest writes a word only behind the read, and its write takes the bank first
    wire       bank_taken = window_write && (write_address[0] == read_address[0]);
    wire       at_last    = (read_address == last_address);
    wire       read_issue = active && slot_free && !bank_taken;
    wire       block_done = read_issue && at_last;
    wire       take_block = descriptor_valid && !descriptor_end && !ending && (!active || block_done);
    wire       take_end   = descriptor_valid && descriptor_end && !ending && !active && slot_free;
    wire [3:0] read_count = at_last ? last_count : 4'd8;
    // bit 9 is set only by a count of 0, which is never sent
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] count_less_one = descriptor_count - 10'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign descriptor_ready = !ending && (descriptor_end ? (!active && slot_free) : (!active || block_done));

    wire end_fire;

    always @(posedge clk) begin
        if (reset) begin
            active      <= 1'b0;
            ending      <= 1'b0;
            window_busy <= 2'b00;
        end else begin
            if (block_done) begin
                active <= 1'b0;
                window_busy[window] <= 1'b0;
            end
            if (take_block) begin
                active <= 1'b1;
                window_busy[descriptor_window] <= 1'b1;
            end
            if (take_end) begin
                ending <= 1'b1;
            end else if (end_fire) begin
                ending <= 1'b0;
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
        end else if (read_issue) begin
            read_address <= read_address + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (reset || end_fire) begin
            entry_base <= 32'd0;
        end else if (read_issue) begin
            entry_base <= entry_base + {28'd0, read_count};
        end
    end

    assign read_position = read_address;

    // token beside the window read
    always @(posedge clk) begin
        if (reset) begin
            token_valid <= 1'b0;
        end else begin
            token_valid <= read_issue || take_end;
        end
    end

    always @(posedge clk) begin
        token_end      <= !active;
        token_count    <= active ? read_count : 4'd0;
        token_validity <= validity[8*read_address +: 8];
        token_bank     <= read_address[0];
    end

    // leaf windows, even words in A and odd words in B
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

    // word queue
    localparam WORD_BITS = 269;

    wire                 word_valid;
    wire [WORD_BITS-1:0] word;
    // the read is issued against a free entry, so a push never meets a full queue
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
        .in_data   ({token_end, token_count, token_validity, token_bank ? read_b : read_a}),
        .out_valid (word_valid),
        .out_ready (word_pop),
        .out_data  (word),
        .count     (word_queued)
    );

    wire         word_end      = word[268];
    wire [3:0]   word_count    = word[267:264];
    wire [7:0]   word_validity = word[263:256];
    wire [255:0] word_values   = word[255:0];

    // parent lane of the stripe
    reg        stripe_known;
    reg [2:0]  stripe_depth;
    reg        end_message_taken;

    // After the parent's end message no other message is let in until the
    // end mask is out, because the next one may belong to a later stripe
    // of another depth.
    wire [2:0] select_depth  = stripe_known ? stripe_depth : descriptor_depth;
    wire       select_enable = (stripe_known || descriptor_valid) && !end_message_taken;

    reg         selected_valid;
    reg [294:0] selected_message;
    wire        decoder_ready;

    always @(*) begin
        selected_valid   = 1'b0;
        selected_message = parent_message[294:0];
        for (k = 0; k < LANES; k = k + 1) begin
            parent_ready[k] = select_enable && decoder_ready && (select_depth == k[2:0] + 3'd1);
            if (select_depth == k[2:0] + 3'd1) begin
                selected_valid   = parent_valid[k];
                selected_message = parent_message[295*k +: 295];
            end
        end
    end

    wire decoder_valid = select_enable && selected_valid;
    wire message_in    = decoder_valid && decoder_ready;

    always @(posedge clk) begin
        if (reset) begin
            stripe_known      <= 1'b0;
            end_message_taken <= 1'b0;
        end else begin
            if (end_fire) begin
                stripe_known <= 1'b0;
            end else if (take_block || take_end) begin
                stripe_known <= 1'b1;
            end
            if (end_fire) begin
                end_message_taken <= 1'b0;
            end else if (message_in && selected_message[291]) begin
                end_message_taken <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!stripe_known && (take_block || take_end)) begin
            stripe_depth <= descriptor_depth;
        end
    end

    // drop decoder
    wire        request_valid;
    wire        request_ready;
    wire [36:0] request;
    wire        mask_valid;
    wire        mask_ready;
    wire [7:0]  mask_drop;
    wire        decoder_idle;
    // every open request has a word in flight, so this queue never fills,
    // and the end mask pairs with the end token by order
    /* verilator lint_off UNUSEDSIGNAL */
    wire        mask_end;
    wire        request_push_ready;
    wire [2:0]  request_queued;
    /* verilator lint_on UNUSEDSIGNAL */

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
        .parent_valid   (decoder_valid),
        .parent_ready   (decoder_ready),
        .parent_message (selected_message),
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

    // room downstream
    reg join_valid;
    reg join_end;
    reg split_valid;
    reg split_end;
    reg pack_valid;
    reg pack_end;
    reg end_pending;
    reg data_room;

    wire [2:0] present_queued;
    wire [2:0] present_claimed = present_queued + {2'b00, join_valid} + {2'b00, split_valid};
    wire       present_room    = (present_claimed < 3'd4);
    wire       end_in_flight   = (join_valid && join_end) || (split_valid && split_end)
                              || (pack_valid && pack_end) || end_pending || data_end_valid;
    wire       end_room        = !word_end || !end_in_flight;

    wire fire = word_valid && mask_valid && present_room && data_room && end_room;

    assign word_pop   = fire;
    assign mask_ready = fire;
    assign end_fire   = fire && word_end;

    // join stage
    reg [255:0] join_values;
    reg [7:0]   join_keep;
    reg [7:0]   join_validity;

    reg [7:0] word_keep;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            word_keep[j] = (j[3:0] < word_count) && !mask_drop[j];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            join_valid <= 1'b0;
        end else begin
            join_valid <= fire;
        end
    end

    always @(posedge clk) begin
        join_values   <= word_values;
        join_keep     <= word_keep;
        join_validity <= word_validity;
        join_end      <= word_end;
    end

    // ranks of kept entries and kept values
    reg [7:0]  join_emit;
    reg [23:0] keep_rank;
    reg [23:0] emit_rank;
    reg [3:0]  keep_total;
    reg [3:0]  emit_total;

    always @(*) begin
        join_emit  = join_keep & join_validity;
        keep_total = 4'd0;
        emit_total = 4'd0;
        for (j = 0; j < 8; j = j + 1) begin
            keep_rank[3*j +: 3] = keep_total[2:0];
            emit_rank[3*j +: 3] = emit_total[2:0];
            keep_total = keep_total + {3'd0, join_keep[j]};
            emit_total = emit_total + {3'd0, join_emit[j]};
        end
    end

    // split stage
    reg [255:0] split_values;
    reg [7:0]   split_keep;
    reg [7:0]   split_emit;
    reg [7:0]   split_validity;
    reg [23:0]  split_keep_rank;
    reg [23:0]  split_emit_rank;
    reg [3:0]   split_keep_total;
    reg [3:0]   split_emit_total;

    always @(posedge clk) begin
        if (reset) begin
            split_valid <= 1'b0;
        end else begin
            split_valid <= join_valid;
        end
    end

    always @(posedge clk) begin
        split_values     <= join_values;
        split_keep       <= join_keep;
        split_emit       <= join_emit;
        split_validity   <= join_validity;
        split_keep_rank  <= keep_rank;
        split_emit_rank  <= emit_rank;
        split_keep_total <= keep_total;
        split_emit_total <= emit_total;
        split_end        <= join_end;
    end

    // slot k takes entry k or a later one
    reg [7:0]   packed_bits;
    reg [255:0] packed_values;

    always @(*) begin
        packed_bits   = 8'd0;
        packed_values = 256'd0;
        for (k = 0; k < 8; k = k + 1) begin
            for (j = k; j < 8; j = j + 1) begin
                if (split_keep[j] && (split_keep_rank[3*j +: 3] == k[2:0])) begin
                    packed_bits[k] = packed_bits[k] | split_validity[j];
                end
                if (split_emit[j] && (split_emit_rank[3*j +: 3] == k[2:0])) begin
                    packed_values[32*k +: 32] = packed_values[32*k +: 32] | split_values[32*j +: 32];
                end
            end
        end
    end

    // PRESENT bits
    wire present_push = split_valid && ((split_keep_total != 4'd0) || split_end);
    // room is claimed at the fire, so the push never meets a full queue
    /* verilator lint_off UNUSEDSIGNAL */
    wire present_push_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    ncs_fifo #(
        .WIDTH (13),
        .DEPTH (4)
    ) u_present (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (present_push),
        .in_ready  (present_push_ready),
        .in_data   ({split_end, split_keep_total, packed_bits}),
        .out_valid (present_valid),
        .out_ready (present_ready),
        .out_data  ({present_end, present_count, present_bits}),
        .count     (present_queued)
    );

    // pack stage
    reg [255:0] pack_values;
    reg [3:0]   pack_total;

    always @(posedge clk) begin
        if (reset) begin
            pack_valid <= 1'b0;
        end else begin
            pack_valid <= split_valid;
        end
    end

    always @(posedge clk) begin
        pack_values <= packed_values;
        pack_total  <= split_emit_total;
        pack_end    <= split_end;
    end

    // values waiting for the next word
    reg [223:0] held;
    reg [2:0]   fill;
    reg [31:0]  stripe_words;
    reg [7:0]   write_count;

    wire [479:0] shifted  = {224'd0, pack_values} << {fill, 5'd0};
    wire [479:0] combined = {256'd0, held} | shifted;
    wire [3:0]   sum      = {1'b0, fill} + pack_total;
    wire         partial  = (fill != 3'd0);
    wire         word_out = pack_valid && (pack_end ? partial : sum[3]);

    always @(posedge clk) begin
        if (reset) begin
            held         <= 224'd0;
            fill         <= 3'd0;
            stripe_words <= 32'd0;
        end else if (pack_valid) begin
            if (pack_end) begin
                held         <= 224'd0;
                fill         <= 3'd0;
                stripe_words <= 32'd0;
            end else begin
                held         <= sum[3] ? combined[479:256] : combined[223:0];
                fill         <= sum[2:0];
                stripe_words <= stripe_words + {31'd0, sum[3]};
            end
        end
    end

    // data buffer writes
    always @(posedge clk) begin
        if (reset) begin
            data_write         <= 1'b0;
            write_count        <= 8'd0;
            data_words_written <= 8'd0;
        end else begin
            data_write         <= word_out;
            write_count        <= write_count + {7'd0, word_out};
            data_words_written <= write_count;
        end
    end

    always @(posedge clk) begin
        if (word_out) begin
            data_address <= write_count[6:0];
            data_word    <= combined[255:0];
        end
    end

    // The room check is one cycle old. It leaves space for the word that
    // cycle may have added and for the four tokens past the fire.
    wire [7:0] occupancy = write_count - data_words_read;

    always @(posedge clk) begin
        if (reset) begin
            data_room <= 1'b0;
        end else begin
            data_room <= (occupancy <= 8'd122);
        end
    end

    // end record, a cycle after its last word so that the count includes it
    always @(posedge clk) begin
        if (reset) begin
            end_pending    <= 1'b0;
            data_end_valid <= 1'b0;
        end else begin
            end_pending <= pack_valid && pack_end;
            if (end_pending) begin
                data_end_valid <= 1'b1;
            end else if (data_end_ready) begin
                data_end_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pack_valid && pack_end) begin
            data_end_words <= stripe_words + {31'd0, partial};
            if (partial) begin
                data_end_bytes <= {1'b0, fill, 2'b00};
            end else begin
                data_end_bytes <= (stripe_words != 32'd0) ? 6'd32 : 6'd0;
            end
        end
    end

    assign idle = !active && !ending && !stripe_known && !end_message_taken && !(|parent_valid)
               && !token_valid && !word_valid && !request_valid && decoder_idle
               && !join_valid && !split_valid && !pack_valid && !present_valid
               && !data_write && !end_pending && !data_end_valid;

endmodule
