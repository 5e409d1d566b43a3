module ncs_int_rle (
    input  wire         clk,
    input  wire         reset,
    input  wire         in_valid,
    output reg          in_ready,
    input  wire [255:0] in_values,
    input  wire [3:0]   in_count,
    input  wire         in_end,
    output reg          out_valid,
    input  wire         out_ready,
    output wire [127:0] out_bytes,
    output reg  [4:0]   out_count,
    output reg          out_end,
    output wire         idle
);

    genvar lane;
    integer index;

    // group collection

    reg [31:0] slot [0:15];
    reg [3:0]  fill;
    reg        flush;

    reg         group_valid;
    reg [511:0] group_values;
    reg [4:0]   group_length;
    reg         group_end;
    wire        group_ready;

    wire       take  = in_valid && in_ready;
    wire [4:0] total = {1'b0, fill} + (take ? {1'b0, in_count} : 5'd0);

    wire [255:0] rotated;
    wire [15:0]  slot_write;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : rotate
            localparam [2:0] LANE = lane;
            wire [2:0] source = LANE - fill[2:0];
            assign rotated[32*lane +: 32] = in_values[32*source +: 32];
        end
        for (lane = 0; lane < 16; lane = lane + 1) begin : slot_select
            localparam [3:0] SLOT = lane;
            wire [3:0] offset = SLOT - fill;
            assign slot_write[lane] = take && offset < in_count;
        end
    endgenerate

    wire group_free = !group_valid || group_ready;
    wire complete   = take && total[4];
    wire hand_flush = flush && group_free;
    wire hand       = complete || hand_flush;

    always @(posedge clk) begin
        for (index = 0; index < 16; index = index + 1) begin
            if (slot_write[index]) begin
                slot[index] <= rotated[32*(index % 8) +: 32];
            end
        end
    end

    // a stripe end leaves its last group one cycle later, from the slots
    wire [3:0] fill_next  = hand_flush ? 4'd0 : total[3:0];
    wire       flush_next = hand_flush ? 1'b0 : (flush || (take && in_end));
    wire       group_next = hand || (group_valid && !group_ready);

    always @(posedge clk) begin
        if (reset) begin
            fill     <= 4'd0;
            flush    <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            fill     <= fill_next;
            flush    <= flush_next;
            in_ready <= !flush_next && (!group_next || !fill_next[3]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= group_next;
        end
    end

    always @(posedge clk) begin
        if (hand) begin
            for (index = 0; index < 16; index = index + 1) begin
                if (index < fill) begin
                    group_values[32*index +: 32] <= slot[index];
                end else if (index < total) begin
                    group_values[32*index +: 32] <= rotated[32*(index % 8) +: 32];
                end else begin
                    group_values[32*index +: 32] <= 32'd0;
                end
            end
            group_length <= complete ? 5'd16 : {1'b0, fill};
            group_end    <= hand_flush;
        end
    end

    // differences

    reg         delta_valid;
    reg [511:0] delta_values;
    reg [32:0]  difference [1:15];
    reg [15:1]  same;
    reg [4:0]   delta_length;
    reg         delta_end;
    wire        delta_ready;

    assign group_ready = delta_ready;

    always @(posedge clk) begin
        if (reset) begin
            delta_valid <= 1'b0;
        end else if (delta_ready) begin
            delta_valid <= group_valid;
        end
    end

    always @(posedge clk) begin
        if (group_valid && delta_ready) begin
            for (index = 1; index < 16; index = index + 1) begin
                difference[index] <= {1'b0, group_values[32*index +: 32]} - {1'b0, group_values[32*index-32 +: 32]};
                same[index]       <= group_values[32*index +: 32] == group_values[32*index-32 +: 32];
            end
            delta_values <= group_values;
            delta_length <= group_length;
            delta_end    <= group_end;
        end
    end

    // run choice and packed values

    reg [15:1] counted;
    reg [15:2] steady;
    always @(*) begin
        for (index = 1; index < 16; index = index + 1) begin
            counted[index] = index < delta_length;
        end
        for (index = 2; index < 16; index = index + 1) begin
            steady[index] = !counted[index] || difference[index] == difference[1];
        end
    end

    wire all_same = &(same | ~counted);
    wire rising   = &(~counted | ~{difference[15][32], difference[14][32], difference[13][32], difference[12][32],
                                   difference[11][32], difference[10][32], difference[9][32], difference[8][32],
                                   difference[7][32], difference[6][32], difference[5][32], difference[4][32],
                                   difference[3][32], difference[2][32], difference[1][32]});
    wire falling  = &(~counted | same | {difference[15][32], difference[14][32], difference[13][32], difference[12][32],
                                         difference[11][32], difference[10][32], difference[9][32], difference[8][32],
                                         difference[7][32], difference[6][32], difference[5][32], difference[4][32],
                                         difference[3][32], difference[2][32], difference[1][32]});

    // a zero first difference reads back as rising, so a falling run also needs d[1] < 0
    wire short_repeat = all_same && delta_length >= 5'd3 && delta_length <= 5'd10;
    wire delta        = !short_repeat && delta_length >= 5'd2 && (rising || (falling && !same[1]));
    wire fixed        = &steady;
    wire varied       = delta && !fixed;

    wire [511:0] packed_values;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : packed_slot
            if (lane < 14) begin : delta_slot
                wire [31:0] magnitude = difference[1][32] ? 32'd0 - difference[lane+2][31:0] : difference[lane+2][31:0];
                assign packed_values[32*lane +: 32] = varied ? (counted[lane+2] ? magnitude : 32'd0) :
                                                      (delta || short_repeat ? 32'd0 : delta_values[32*lane +: 32]);
            end else begin : direct_slot
                assign packed_values[32*lane +: 32] = (delta || short_repeat) ? 32'd0 : delta_values[32*lane +: 32];
            end
        end
    endgenerate

    reg         choice_valid;
    reg [511:0] choice_values;
    reg [1:0]   choice_kind;
    reg         choice_fixed;
    reg [31:0]  choice_base;
    reg [32:0]  choice_first;
    reg [4:0]   choice_length;
    reg [4:0]   choice_packed;
    reg         choice_end;
    wire        choice_ready;

    assign delta_ready = !delta_valid || choice_ready;

    localparam KIND_REPEAT = 2'd0;
    localparam KIND_DIRECT = 2'd1;
    localparam KIND_DELTA  = 2'd3;

    always @(posedge clk) begin
        if (reset) begin
            choice_valid <= 1'b0;
        end else if (choice_ready) begin
            choice_valid <= delta_valid;
        end
    end

    always @(posedge clk) begin
        if (delta_valid && choice_ready) begin
            choice_values <= packed_values;
            choice_kind   <= short_repeat ? KIND_REPEAT : (delta ? KIND_DELTA : KIND_DIRECT);
            choice_fixed  <= fixed;
            choice_base   <= delta_values[31:0];
            choice_first  <= difference[1];
            choice_length <= delta_length;
            choice_packed <= varied ? delta_length - 5'd2 : (delta || short_repeat ? 5'd0 : delta_length);
            choice_end    <= delta_end;
        end
    end

    // width and header

    reg [31:0] value_union;
    always @(*) begin
        value_union = 32'd0;
        for (index = 0; index < 16; index = index + 1) begin
            value_union = value_union | choice_values[32*index +: 32];
        end
    end

    // above[b] is set when the widest value needs more than b bits
    reg [32:0] above;
    always @(*) begin
        above[32] = 1'b0;
        for (index = 31; index >= 0; index = index - 1) begin
            above[index] = above[index+1] | value_union[index];
        end
    end

    wire [27:0] width_select;
    wire [5:0]  width;
    wire        least_two = choice_kind == KIND_DELTA;

    assign width_select[0] = !least_two && !above[1];
    assign width_select[1] = least_two ? !above[2] : (above[1] && !above[2]);
    generate
        for (lane = 2; lane < 24; lane = lane + 1) begin : narrow_width
            assign width_select[lane] = above[lane] && !above[lane+1];
        end
        for (lane = 24; lane < 28; lane = lane + 1) begin : wide_width
            assign width_select[lane] = above[2*lane-24] && !above[2*lane-22];
        end
    endgenerate

    reg [4:0] code;
    reg [5:0] width_value;
    always @(*) begin
        code        = 5'd0;
        width_value = 6'd0;
        for (index = 0; index < 28; index = index + 1) begin
            if (width_select[index]) begin
                code        = code | index[4:0];
                width_value = width_value | ((index < 24) ? index[5:0] + 6'd1 : 2 * index[5:0] - 6'd22);
            end
        end
    end
    assign width = width_value;

    // varints of v[0] and zigzag(d[1])
    wire [32:0] zigzag = {choice_first[31:0] ^ {32{choice_first[32]}}, choice_first[32]};
    wire [34:0] base_field  = {3'b0, choice_base};
    wire [34:0] first_field = {2'b0, zigzag};

    wire [2:0] base_bytes  = (|base_field[34:28])  ? 3'd5 : (|base_field[27:21])  ? 3'd4 :
                             (|base_field[20:14])  ? 3'd3 : (|base_field[13:7])   ? 3'd2 : 3'd1;
    wire [2:0] first_bytes = (|first_field[34:28]) ? 3'd5 : (|first_field[27:21]) ? 3'd4 :
                             (|first_field[20:14]) ? 3'd3 : (|first_field[13:7])  ? 3'd2 : 3'd1;

    reg [39:0] base_varint;
    reg [39:0] first_varint;
    always @(*) begin
        for (index = 0; index < 5; index = index + 1) begin
            base_varint[8*index +: 8]  = {index + 1 < base_bytes, base_field[7*index +: 7]};
            first_varint[8*index +: 8] = {index + 1 < first_bytes, first_field[7*index +: 7]};
        end
    end

    // short repeat value bytes, most significant first
    wire [2:0] repeat_bytes = (|choice_base[31:24]) ? 3'd4 : (|choice_base[23:16]) ? 3'd3 :
                              (|choice_base[15:8])  ? 3'd2 : 3'd1;
    wire [31:0] repeat_value = {choice_base[7:0], choice_base[15:8], choice_base[23:16], choice_base[31:24]}
                               >> {3'd4 - repeat_bytes, 3'd0};

    wire [7:0] length_byte = {3'b0, choice_length - 5'd1};
    wire [4:0] delta_code  = choice_fixed ? 5'd0 : code;

    reg [95:0] prefix;
    reg [3:0]  prefix_length;
    always @(*) begin
        prefix        = 96'd0;
        prefix_length = 4'd0;
        if (choice_length != 5'd0) begin
            case (choice_kind)
                KIND_REPEAT: begin
                    prefix        = {56'd0, repeat_value, 2'b0, repeat_bytes - 3'd1, choice_length[2:0] - 3'd3};
                    prefix_length = {1'b0, repeat_bytes} + 4'd1;
                end
                KIND_DELTA: begin
                    prefix        = {({40'd0, first_varint} << {base_bytes, 3'd0}) | {40'd0, base_varint},
                                     length_byte, 2'b11, delta_code, 1'b0};
                    prefix_length = 4'd2 + {1'b0, base_bytes} + {1'b0, first_bytes};
                end
                default: begin
                    prefix        = {80'd0, length_byte, 2'b01, code, 1'b0};
                    prefix_length = 4'd2;
                end
            endcase
        end
    end

    reg         header_valid;
    reg [511:0] header_values;
    reg [27:0]  header_select;
    reg [5:0]   header_width;
    reg [4:0]   header_packed;
    reg [95:0]  header_prefix;
    reg [3:0]   header_prefix_length;
    reg         header_end;
    reg         header_half;
    wire        header_ready;

    assign choice_ready = !header_valid || header_ready;

    always @(posedge clk) begin
        if (reset) begin
            header_valid <= 1'b0;
        end else if (choice_ready) begin
            header_valid <= choice_valid;
        end
    end

    always @(posedge clk) begin
        if (choice_valid && choice_ready) begin
            header_values        <= choice_values;
            header_select        <= width_select;
            header_width         <= width;
            header_packed        <= choice_packed;
            header_prefix        <= prefix;
            header_prefix_length <= prefix_length;
            header_end           <= choice_end;
        end
    end

    // bit packing, eight values a cycle

    reg         chunk_valid;
    reg [351:0] chunk_bytes;
    reg [3:0]   chunk_prefix;
    reg [5:0]   chunk_length;
    reg         chunk_end;
    wire        chunk_ready;

    wire         last_half   = header_half || header_packed <= 5'd8;
    wire         form_chunk  = header_valid && chunk_ready;
    assign       header_ready = !header_valid || (chunk_ready && last_half);

    always @(posedge clk) begin
        if (reset) begin
            header_half <= 1'b0;
        end else if (form_chunk) begin
            header_half <= !last_half;
        end
    end

    wire [255:0] half_values = header_half ? header_values[511:256] : header_values[255:0];

    wire [255:0] width_layout [0:27];
    generate
        for (lane = 0; lane < 28; lane = lane + 1) begin : width_option
            localparam integer WIDTH = (lane < 24) ? lane + 1 : 2 * lane - 22;
            genvar position;
            for (position = 0; position < 8; position = position + 1) begin : value_field
                assign width_layout[lane][255 - position*WIDTH -: WIDTH] = half_values[32*position +: WIDTH];
            end
            if (WIDTH < 32) begin : padding
                assign width_layout[lane][255 - 8*WIDTH : 0] = {(256 - 8*WIDTH){1'b0}};
            end
        end
    endgenerate

    reg [255:0] packed_bits;
    always @(*) begin
        packed_bits = 256'd0;
        for (index = 0; index < 28; index = index + 1) begin
            packed_bits = packed_bits | (width_layout[index] & {256{header_select[index]}});
        end
    end

    // first byte of the stream in the low bits
    reg [255:0] packed_bytes;
    always @(*) begin
        for (index = 0; index < 32; index = index + 1) begin
            packed_bytes[8*index +: 8] = packed_bits[255 - 8*index -: 8];
        end
    end

    wire [3:0] second_count = header_packed[3:0] - 4'd8;
    wire [3:0] half_count   = header_half ? second_count : (header_packed >= 5'd8 ? 4'd8 : header_packed[3:0]);
    wire [8:0] half_bits    = half_count * header_width;
    wire [5:0] half_length  = half_bits[8:3] + {5'd0, |half_bits[2:0]};
    wire [3:0] lead_length  = header_half ? 4'd0 : header_prefix_length;

    // the prefix is placed against the packed bytes, so it ends at byte 11
    wire [95:0] lead_bytes  = header_prefix << {4'd12 - lead_length, 3'd0};

    always @(posedge clk) begin
        if (reset) begin
            chunk_valid <= 1'b0;
        end else if (chunk_ready) begin
            chunk_valid <= header_valid;
        end
    end

    always @(posedge clk) begin
        if (form_chunk) begin
            chunk_bytes  <= {packed_bytes, header_half ? 96'd0 : lead_bytes};
            chunk_prefix <= lead_length;
            chunk_length <= {2'b0, lead_length} + half_length;
            chunk_end    <= header_end && last_half;
        end
    end

    // output accumulator

    reg [479:0] store;
    reg [5:0]   store_fill;
    reg         store_flush;

    assign out_bytes = store[127:0];

    wire drain = out_valid && out_ready;

    // an append always lands at fill mod 16: without a drain fill is below 16, with one it is below 32
    wire append = chunk_valid && !store_flush && (!store_fill[5] && (!store_fill[4] || drain));
    assign chunk_ready = !chunk_valid || append;

    wire [4:0]   shift  = {1'b0, store_fill[3:0]} + {1'b0, chunk_prefix};
    wire [479:0] placed = {chunk_bytes, 128'd0} >> {5'd28 - shift, 3'd0};

    wire [479:0] kept       = drain ? {128'd0, store[479:128]} : store;
    wire [5:0]   kept_fill  = drain ? (store_fill[5:4] == 2'd0 ? 6'd0 : store_fill - 6'd16) : store_fill;
    wire [5:0]   fill_after = kept_fill + (append ? chunk_length : 6'd0);
    wire         flush_after = (store_flush && !(drain && out_end)) || (append && chunk_end);

    always @(posedge clk) begin
        if (reset) begin
            store       <= 480'd0;
            store_fill  <= 6'd0;
            store_flush <= 1'b0;
            out_valid   <= 1'b0;
            out_count   <= 5'd0;
            out_end     <= 1'b0;
        end else begin
            store       <= append ? kept | placed : kept;
            store_fill  <= fill_after;
            store_flush <= flush_after;
            out_valid   <= fill_after >= 6'd16 || flush_after;
            out_count   <= fill_after >= 6'd16 ? 5'd16 : fill_after[4:0];
            out_end     <= flush_after && fill_after <= 6'd16;
        end
    end

    assign idle = fill == 4'd0 && !flush && !group_valid && !delta_valid && !choice_valid && !header_valid
                  && !chunk_valid && store_fill == 6'd0 && !store_flush;

endmodule
