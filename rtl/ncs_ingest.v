module ncs_ingest #(
    parameter LANES = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire [255:0]         s_axis_tdata,
    input  wire [31:0]          s_axis_tkeep,
    input  wire [3:0]           s_axis_tuser,
    input  wire                 s_axis_tlast,
    input  wire                 s_axis_tvalid,
    output wire                 s_axis_tready,
    input  wire [2:0]           config_depth,
    input  wire [11:0]          config_column,
    output reg                  stripe_valid,
    input  wire                 stripe_ready,
    output reg  [2:0]           stripe_depth,
    output reg  [11:0]          stripe_column,
    output reg  [LANES:0]       window_write,
    output reg                  write_window,
    output reg  [5:0]           write_address,
    output reg  [255:0]         write_data,
    output reg  [LANES:0]       validity_write,
    output reg                  validity_half,
    input  wire [2*LANES+1:0]   window_busy,
    input  wire [6*LANES+5:0]   read_position,
    output wire [LANES:0]       descriptor_valid,
    input  wire [LANES:0]       descriptor_ready,
    output wire [LANES:0]       descriptor_end,
    output wire [LANES:0]       descriptor_window,
    output wire [10*LANES+9:0]  descriptor_count,
    output wire [32*LANES+31:0] descriptor_first,
    output wire [32*LANES+31:0] descriptor_closing,
    output wire [3*LANES+2:0]   descriptor_depth,
    output reg  [LANES:0]       level_active,
    output reg                  stripe_open,
    output reg                  discarding,
    output reg  [3:0]           error_event,
    output reg                  beat_event,
    output reg                  stripe_end_event
);

    localparam [2:0] LEAF = LANES;
    localparam QUEUE_DEPTH = 4;
    localparam QUEUE_BITS = 1 + 1 + 10 + 32 + 32 + 3;
    localparam ENTRY_BITS = 1 + 3 + 12 + 1 + 4 + 32 + 256;

    localparam [1:0] SECTION_NONE     = 2'd0;
    localparam [1:0] SECTION_HALF     = 2'd1;
    localparam [1:0] SECTION_VALIDITY = 2'd2;
    localparam [1:0] SECTION_BODY     = 2'd3;

    integer k;
    integer i;

    // list levels below the depth, and the leaf
    function [LANES:0] stripe_levels;
        input [2:0] depth;
        integer level;
        begin
            stripe_levels = {(LANES + 1){1'b0}};
            stripe_levels[LANES] = 1'b1;
            for (level = 0; level < LANES; level = level + 1) begin
                stripe_levels[level] = (depth > level[2:0]);
            end
        end
    endfunction

    // input port side
    wire input_take = s_axis_tvalid && s_axis_tready;
    wire input_end  = (s_axis_tuser == 4'hF);
    reg  input_open;
    wire input_first = input_take && !input_open;

    always @(posedge clk) begin
        if (reset) begin
            input_open       <= 1'b0;
            beat_event       <= 1'b0;
            stripe_end_event <= 1'b0;
        end else begin
            if (input_take) begin
                input_open <= !input_end;
            end
            beat_event       <= input_take;
            stripe_end_event <= input_take && input_end;
        end
    end

    // The CONFIG fields travel with each beat, so that a stripe takes the
    // values that stood in the cycle its first beat was accepted.
    wire                  entry_valid;
    wire                  entry_ready;
    wire [ENTRY_BITS-1:0] entry;

    ncs_skid_buffer #(
        .WIDTH (ENTRY_BITS)
    ) u_input (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (s_axis_tvalid),
        .in_ready  (s_axis_tready),
        .in_data   ({!input_open, config_depth, config_column, s_axis_tlast, s_axis_tuser,
                     s_axis_tkeep, s_axis_tdata}),
        .out_valid (entry_valid),
        .out_ready (entry_ready),
        .out_data  (entry)
    );

    wire [255:0] entry_data   = entry[255:0];
    wire [31:0]  entry_keep   = entry[287:256];
    wire [3:0]   entry_tag    = entry[291:288];
    wire         entry_last   = entry[292];
    wire [11:0]  entry_column = entry[304:293];
    wire [2:0]   entry_config = entry[307:305];
    wire         entry_first  = entry[308];

    // tag decode
    wire [2:0] entry_depth    = entry_first ? entry_config : stripe_depth;
    wire       list_tag       = !entry_tag[3];
    wire       in_depth       = ({1'b0, entry_tag[1:0]} < entry_depth);
    wire       entry_end      = (entry_tag == 4'hF);
    wire       entry_validity = (list_tag && !entry_tag[2] && in_depth) || (entry_tag == 4'h8);
    wire       entry_body     = (list_tag && entry_tag[2] && in_depth) || (entry_tag == 4'h9);
    wire [2:0] entry_level    = list_tag ? {1'b0, entry_tag[1:0]} : LEAF;

    // word count from the top set bit of tkeep
    reg [3:0]  keep_words;
    reg [31:0] entry_closing;

    always @(*) begin
        keep_words = 4'd1;
        for (k = 2; k <= 8; k = k + 1) begin
            if ((entry_keep >> (4 * k - 1)) != 32'd0) begin
                keep_words = k[3:0];
            end
        end
    end

    wire [3:0] entry_words = entry_last ? keep_words : 4'd8;

    always @(*) begin
        entry_closing = entry_data[31:0];
        for (k = 1; k < 8; k = k + 1) begin
            if (entry_words == k[3:0] + 4'd1) begin
                entry_closing = entry_data[32*k +: 32];
            end
        end
    end

    // decode stage
    reg         d_valid;
    reg [255:0] d_data;
    reg         d_last;
    reg [3:0]   d_words;
    reg [31:0]  d_closing;
    reg         d_end;
    reg         d_validity;
    reg         d_body;
    reg         d_bad_tag;
    reg [2:0]   d_level;

    reg [1:0]   section;
    reg [2:0]   block_level;
    reg [6:0]   body_index;
    reg [31:0]  block_first;
    reg [31:0]  previous_word;

    wire d_advance;
    wire record_stall = entry_first && stripe_valid && !stripe_ready;
    wire entry_take;

    assign entry_ready = (!d_valid || d_advance) && !record_stall;
    assign entry_take  = entry_valid && entry_ready;

    always @(posedge clk) begin
        if (reset) begin
            d_valid <= 1'b0;
        end else if (entry_take) begin
            d_valid <= 1'b1;
        end else if (d_advance) begin
            d_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (entry_take) begin
            d_data     <= entry_data;
            d_last     <= entry_last;
            d_words    <= entry_words;
            d_closing  <= entry_closing;
            d_end      <= entry_end;
            d_validity <= entry_validity;
            d_body     <= entry_body;
            d_bad_tag  <= !(entry_end || entry_validity || entry_body);
            d_level    <= entry_level;
        end
    end

    // stripe record, taken from the first beat
    always @(posedge clk) begin
        if (reset) begin
            stripe_valid <= 1'b0;
        end else if (entry_take && entry_first) begin
            stripe_valid <= 1'b1;
        end else if (stripe_ready) begin
            stripe_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (entry_take && entry_first) begin
            stripe_depth  <= entry_config;
            stripe_column <= entry_column;
        end
    end

    // block sections
    reg structure_bad;

    wire block_match = (d_level == block_level);

    always @(*) begin
        case (section)
            SECTION_NONE:     structure_bad = !d_validity || d_last;
            SECTION_HALF:     structure_bad = !block_match || !d_validity || d_last;
            SECTION_VALIDITY: structure_bad = !block_match || !d_body;
            default:          structure_bad = !block_match || !d_body;
        endcase
    end

    wire       d_bad        = !d_end && (d_bad_tag || structure_bad);
    wire       d_leaf       = (d_level == LEAF);
    wire       d_opening    = (section == SECTION_NONE) && !d_end && !d_bad;
    wire       d_block_last = d_body && d_last && !d_bad;
    wire       d_body_first = (section == SECTION_VALIDITY);
    wire [6:0] d_beat       = d_body_first ? 7'd0 : body_index + 7'd1;

    always @(posedge clk) begin
        if (reset) begin
            section <= SECTION_NONE;
        end else if (d_advance) begin
            if (d_end || d_bad) begin
                section <= SECTION_NONE;
            end else begin
                case (section)
                    SECTION_NONE:     section <= SECTION_HALF;
                    SECTION_HALF:     section <= SECTION_VALIDITY;
                    default:          section <= d_last ? SECTION_NONE : SECTION_BODY;
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (d_advance) begin
            if (section == SECTION_NONE) begin
                block_level <= d_level;
            end
            body_index <= d_beat;
            if (d_body_first) begin
                block_first <= d_data[31:0];
            end
            previous_word <= d_data[255:224];
        end
    end

    // per level state
    reg [LANES-1:0]    remaining_nonzero;
    reg [LANES-1:0]    has_closing;
    reg [31:0]         level_closing [0:LANES-1];
    reg [31:0]         remaining [0:LANES-1];
    reg [LANES:0]      next_window;
    reg [LANES:0]      accepted_window;
    reg [2*LANES+1:0]  pending;

    // target window of the beat
    reg        target_window;
    reg        target_free;
    reg [31:0] closing_of_level;
    reg        closing_known;

    // A window whose older block is still being read takes validity, which
    // the unit copied at its take, and body words below the unit's read.
    wire no_window_word = d_validity || d_beat[6];

    always @(*) begin
        target_window = 1'b0;
        target_free   = 1'b0;
        for (k = 0; k <= LANES; k = k + 1) begin
            if (d_level == k[2:0]) begin
                target_window = next_window[k];
                target_free   = !pending[2*k + next_window[k]]
                             && (!window_busy[2*k + next_window[k]] || no_window_word
                                 || (d_beat[5:0] < read_position[6*k +: 6]));
            end
        end
        closing_of_level = 32'd0;
        closing_known    = 1'b0;
        for (k = 0; k < LANES; k = k + 1) begin
            if (d_level == k[2:0]) begin
                closing_of_level = level_closing[k];
                closing_known    = has_closing[k];
            end
        end
    end

    // stalls
    wire             queue_room;
    reg              c_valid;
    reg              c_end;
    reg              c_block_last;

    wire       c_pushes      = c_valid && (c_end || c_block_last);
    // a beat right behind the stripe end is checked even while discarding is still high
    wire       dropping      = discarding && !(c_valid && c_end);
    wire       stall_window  = !dropping && (d_validity || d_body) && !d_bad && !target_free;
    wire       stall_queue   = (d_end || d_block_last) && !queue_room;

    assign d_advance = d_valid && !stall_window && !stall_queue;

    // check stage
    reg         c_bad;
    reg         c_opening;
    reg         c_block_open;
    reg         c_body;
    reg         c_last;
    reg         c_list;
    reg [2:0]   c_level;
    reg [2:0]   c_parent;
    reg         c_has_parent;
    reg [7:0]   c_present;
    reg [7:0]   c_over;
    reg         c_short;
    reg [9:0]   c_count;
    reg [31:0]  c_reference;
    reg         c_continuity;
    reg         c_has_closing;
    reg [31:0]  c_first;
    reg [31:0]  c_closing;
    reg [2:0]   c_depth;

    wire [7:0] words_present = 8'hFF >> (4'd8 - d_words);
    wire       past_closing  = d_beat[6] && (d_beat[5:0] != 6'd0);
    wire [7:0] over_list     = past_closing ? 8'hFF : (d_beat[6] ? 8'hFE : 8'h00);
    wire [7:0] over_leaf     = d_beat[6] ? 8'hFF : 8'h00;

    always @(posedge clk) begin
        if (reset) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= d_advance;
        end
    end

    always @(posedge clk) begin
        c_end         <= d_end;
        c_bad         <= d_bad;
        c_opening     <= d_opening;
        c_block_open  <= (section != SECTION_NONE);
        c_body        <= d_body && !d_bad;
        c_block_last  <= d_block_last;
        c_last        <= d_last;
        c_list        <= !d_leaf;
        c_level       <= d_level;
        c_parent      <= d_leaf ? stripe_depth - 3'd1 : d_level - 3'd1;
        c_has_parent  <= (d_level != 3'd0);
        c_present     <= words_present;
        c_over        <= (d_leaf ? over_leaf : over_list) & words_present;
        c_short       <= !d_leaf && d_body_first && d_last && (d_words == 4'd1);
        c_count       <= {d_beat, 3'b000} + {6'd0, d_words} - {9'd0, !d_leaf};
        c_reference   <= d_body_first ? closing_of_level : previous_word;
        c_continuity  <= d_body_first;
        c_has_closing <= closing_known;
        c_first       <= d_body_first ? d_data[31:0] : block_first;
        c_closing     <= d_closing;
        c_depth       <= stripe_depth;
    end

    // offsets against the word before
    reg [7:0] offset_bad;

    always @(*) begin
        if (c_continuity) begin
            offset_bad[0] = c_has_closing && (write_data[31:0] != c_reference);
        end else begin
            offset_bad[0] = (write_data[31:0] < c_reference);
        end
        for (i = 1; i < 8; i = i + 1) begin
            offset_bad[i] = (write_data[32*i +: 32] < write_data[32*i-32 +: 32]);
        end
    end

    // an offset fault counts only up to the first word past the limit
    wire offset_hit = c_list && ((offset_bad & c_present & ~{c_over[6:0], 1'b0}) != 8'd0);
    wire over_hit   = (c_over != 8'd0);

    // entry count against the parent
    reg [31:0] parent_remaining;
    reg        parent_open;
    reg        later_open;

    always @(*) begin
        parent_remaining = 32'd0;
        parent_open      = 1'b0;
        later_open       = 1'b0;
        for (k = 0; k < LANES; k = k + 1) begin
            if (c_parent == k[2:0]) begin
                parent_remaining = remaining[k];
                parent_open      = remaining_nonzero[k];
            end
            if (k[2:0] >= c_level) begin
                later_open = later_open || remaining_nonzero[k];
            end
        end
    end

    wire remaining_small = (parent_remaining[31:10] == 22'd0);
    wire remaining_equal = remaining_small && (parent_remaining[9:0] == c_count);
    wire remaining_above = !remaining_small || (parent_remaining[9] && (parent_remaining[8:0] != 9'd0));
    wire count_fits      = !c_has_parent || remaining_equal || ((c_count == 10'd512) && remaining_above);
    wire count_hit       = over_hit || (c_last && (c_short || !count_fits));
    wire in_order        = !later_open && (!c_has_parent || parent_open);
    wire end_open        = c_block_open || (remaining_nonzero != {LANES{1'b0}});

    // outcome of the beat
    wire checking     = c_valid && !discarding;
    wire fault_tag    = checking && c_bad;
    wire fault_order  = checking && ((c_opening && !in_order) || (c_end && end_open));
    wire fault_offset = checking && c_body && offset_hit;
    wire fault_count  = checking && c_body && !offset_hit && count_hit;
    wire fault        = fault_tag || fault_order || fault_offset || fault_count;
    wire accept       = checking && c_block_last && !offset_hit && !count_hit;
    wire push_end     = c_valid && c_end;

    wire discarding_next = !push_end && (discarding || fault);

    always @(posedge clk) begin
        if (reset) begin
            discarding  <= 1'b0;
            error_event <= 4'd0;
        end else begin
            discarding  <= discarding_next;
            error_event <= {fault_count, fault_offset, fault_order, fault_tag};
        end
    end

    // STATUS takes stripe open from this stage too, so that it never shows
    // discarding without it
    always @(posedge clk) begin
        if (reset) begin
            stripe_open <= 1'b0;
        end else if (c_valid) begin
            stripe_open <= !c_end;
        end
    end

    // window and validity writes
    wire write_allowed = d_advance && !d_bad && !discarding_next;

    always @(posedge clk) begin : write_enables
        integer level;
        for (level = 0; level <= LANES; level = level + 1) begin
            if (reset) begin
                window_write[level]   <= 1'b0;
                validity_write[level] <= 1'b0;
            end else begin
                window_write[level]   <= write_allowed && d_body && !d_beat[6] && (d_level == level[2:0]);
                validity_write[level] <= write_allowed && d_validity && (d_level == level[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        write_window  <= target_window;
        write_address <= d_beat[5:0];
        write_data    <= d_data;
        validity_half <= (section == SECTION_HALF);
    end

    // Windows are taken speculatively at the last beat in decode. A fault
    // rewinds the pointers to the accepted blocks, and every later beat of
    // the stripe is dropped.
    always @(posedge clk) begin : window_pointers
        integer level;
        if (reset) begin
            next_window     <= {(LANES + 1){1'b0}};
            accepted_window <= {(LANES + 1){1'b0}};
        end else begin
            for (level = 0; level <= LANES; level = level + 1) begin
                if (accept && (c_level == level[2:0])) begin
                    accepted_window[level] <= !accepted_window[level];
                end
                if (fault) begin
                    next_window[level] <= accepted_window[level];
                end else if (d_advance && d_block_last && !discarding_next && (d_level == level[2:0])) begin
                    next_window[level] <= !next_window[level];
                end
            end
        end
    end

    // block bookkeeping
    always @(posedge clk) begin : block_state
        integer level;
        if (reset || push_end) begin
            remaining_nonzero <= {LANES{1'b0}};
            has_closing       <= {LANES{1'b0}};
        end else if (accept) begin
            for (level = 0; level < LANES; level = level + 1) begin
                if (c_has_parent && (c_parent == level[2:0])) begin
                    remaining_nonzero[level] <= !remaining_equal;
                end
                if (c_list && (c_level == level[2:0])) begin
                    remaining_nonzero[level] <= (c_closing != c_first);
                    has_closing[level]       <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin : closings
        integer level;
        for (level = 0; level < LANES; level = level + 1) begin
            if (accept && c_list && (c_level == level[2:0])) begin
                level_closing[level] <= c_closing;
            end
        end
    end

    // child counts, a cycle after the accept
    reg         a_valid;
    reg         a_list;
    reg [2:0]   a_level;
    reg [2:0]   a_parent;
    reg         a_has_parent;
    reg [9:0]   a_count;
    reg [31:0]  a_first;
    reg [31:0]  a_closing;

    always @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= accept;
        end
    end

    always @(posedge clk) begin
        a_list       <= c_list;
        a_level      <= c_level;
        a_parent     <= c_parent;
        a_has_parent <= c_has_parent;
        a_count      <= c_count;
        a_first      <= c_first;
        a_closing    <= c_closing;
    end

    // A count is read only after remaining_nonzero marks it set, so the
    // counts need no reset.
    always @(posedge clk) begin : child_counts
        integer level;
        for (level = 0; level < LANES; level = level + 1) begin
            if (a_valid && a_list && (a_level == level[2:0])) begin
                remaining[level] <= a_closing - a_first;
            end else if (a_valid && a_has_parent && (a_parent == level[2:0])) begin
                remaining[level] <= remaining[level] - {22'd0, a_count};
            end
        end
    end

    // descriptor queue
    reg [LANES:0] accept_level;

    always @(*) begin
        for (k = 0; k <= LANES; k = k + 1) begin
            accept_level[k] = (c_level == k[2:0]);
        end
    end

    wire [LANES:0] push_levels = push_end ? stripe_levels(c_depth) : accept_level;

    // one descriptor queue a level, so that a level waiting on its unit never holds up another
    wire                  push = accept || push_end;
    wire [QUEUE_BITS-1:0] push_data = {push_end, write_window, c_count, c_first, c_closing, c_depth};
    wire [LANES:0]        push_into = push ? push_levels : {(LANES + 1){1'b0}};
    wire [LANES:0]        claim_levels = c_end ? stripe_levels(c_depth) : accept_level;
    wire [LANES:0]        level_room;
    wire [LANES:0]        descriptor_taken = descriptor_valid & descriptor_ready;
    wire [LANES:0]        end_taken        = descriptor_taken & descriptor_end;

    // room is claimed in decode, so a push never meets a full queue
    assign queue_room = (level_room == {(LANES + 1){1'b1}});

    genvar level_index;
    generate
        for (level_index = 0; level_index <= LANES; level_index = level_index + 1) begin : g_queue
            wire [QUEUE_BITS-1:0] head;
            wire [2:0]            queued;
            /* verilator lint_off UNUSEDSIGNAL */
            wire                  push_ready;
            /* verilator lint_on UNUSEDSIGNAL */

            ncs_fifo #(
                .WIDTH (QUEUE_BITS),
                .DEPTH (QUEUE_DEPTH)
            ) u_descriptors (
                .clk       (clk),
                .reset     (reset),
                .in_valid  (push_into[level_index]),
                .in_ready  (push_ready),
                .in_data   (push_data),
                .out_valid (descriptor_valid[level_index]),
                .out_ready (descriptor_ready[level_index]),
                .out_data  (head),
                .count     (queued)
            );

            assign level_room[level_index] = (queued + {2'b00, c_pushes && claim_levels[level_index]}) < QUEUE_DEPTH;

            assign descriptor_end[level_index]                    = head[QUEUE_BITS-1];
            assign descriptor_window[level_index]                 = head[QUEUE_BITS-2];
            assign descriptor_count[10*level_index +: 10]         = head[76:67];
            assign descriptor_first[32*level_index +: 32]         = head[66:35];
            assign descriptor_closing[32*level_index +: 32]       = head[34:3];
            assign descriptor_depth[3*level_index +: 3]           = head[2:0];
        end
    endgenerate

    // A window is held from its push until the unit takes the descriptor,
    // after which the unit's own busy flag covers it.
    always @(posedge clk) begin : held_windows
        integer level;
        for (level = 0; level <= LANES; level = level + 1) begin
            if (reset) begin
                pending[2*level]     <= 1'b0;
                pending[2*level + 1] <= 1'b0;
            end else begin
                if (descriptor_taken[level] && !descriptor_end[level]) begin
                    pending[2*level + descriptor_window[level]] <= 1'b0;
                end
                if (accept && (c_level == level[2:0])) begin
                    pending[2*level + write_window] <= 1'b1;
                end
            end
        end
    end

    // level activity for the clock gates
    reg [1:0]   starts_waiting;
    reg [LANES:0] waiting_levels;
    reg [LANES:0] open_levels;
    reg [2:0]   ends_outstanding [0:LANES];

    reg [1:0]     starts_next;
    reg [LANES:0] waiting_next;
    reg [LANES:0] open_next;
    reg [LANES:0] entry_levels;
    reg [2:0]     outstanding_next [0:LANES];
    reg [LANES:0] outstanding_any;

    always @(*) begin
        starts_next = starts_waiting + {1'b0, input_first} - {1'b0, entry_take && entry_first};
        if (starts_next == 2'd0) begin
            waiting_next = {(LANES + 1){1'b0}};
        end else if (input_first) begin
            waiting_next = waiting_levels | stripe_levels(config_depth);
        end else begin
            waiting_next = waiting_levels;
        end

        entry_levels = entry_first ? stripe_levels(entry_config) : open_levels;
        open_next    = open_levels;
        if (entry_take) begin
            open_next = entry_end ? {(LANES + 1){1'b0}} : entry_levels;
        end

        for (k = 0; k <= LANES; k = k + 1) begin
            outstanding_next[k] = ends_outstanding[k]
                                + {2'b00, entry_take && entry_end && entry_levels[k]}
                                - {2'b00, end_taken[k]};
            outstanding_any[k]  = (outstanding_next[k] != 3'd0);
        end
    end

    always @(posedge clk) begin : activity
        integer level;
        if (reset) begin
            starts_waiting <= 2'd0;
            waiting_levels <= {(LANES + 1){1'b0}};
            open_levels    <= {(LANES + 1){1'b0}};
            level_active   <= {(LANES + 1){1'b0}};
            for (level = 0; level <= LANES; level = level + 1) begin
                ends_outstanding[level] <= 3'd0;
            end
        end else begin
            starts_waiting <= starts_next;
            waiting_levels <= waiting_next;
            open_levels    <= open_next;
            level_active   <= waiting_next | open_next | outstanding_any | end_taken;
            for (level = 0; level <= LANES; level = level + 1) begin
                ends_outstanding[level] <= outstanding_next[level];
            end
        end
    end

endmodule
