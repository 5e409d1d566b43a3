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

    wire least_two = choice_kind == KIND_DELTA;
    wire above_1   = value_union[1];
    wire above_2   = |value_union[3:2];
    wire above_4   = |value_union[7:4];
    wire above_8   = |value_union[15:8];
    wire above_16  = |value_union[23:16];
    wire above_24  = |value_union[31:24];

    // one-hot over the widths 1, 2, 4, 8, 16, 24 and 32
    wire [6:0] width_select;
    assign width_select[6] = above_24;
    assign width_select[5] = !above_24 && above_16;
    assign width_select[4] = !above_24 && !above_16 && above_8;
    assign width_select[3] = !above_24 && !above_16 && !above_8 && above_4;
    assign width_select[2] = !above_24 && !above_16 && !above_8 && !above_4 && above_2;
    assign width_select[1] = !(|width_select[6:2]) && (above_1 || least_two);
    assign width_select[0] = !(|width_select[6:2]) && !above_1 && !least_two;

    reg [4:0] code;
    always @(*) begin
        case (1'b1)
            width_select[6]: code = 5'd27;
            width_select[5]: code = 5'd23;
            width_select[4]: code = 5'd15;
            width_select[3]: code = 5'd7;
            width_select[2]: code = 5'd3;
            width_select[1]: code = 5'd1;
            default:         code = 5'd0;
        endcase
    end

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

    // packed bytes, in one piece up to 8 bits wide and per half of 8 values above
    wire [4:0] half_packed = choice_packed >= 5'd8 ? 5'd8 : choice_packed;
    wire [4:0] rest_packed = choice_packed >= 5'd8 ? choice_packed - 5'd8 : 5'd0;
    wire [5:0] unit_bytes  = width_select[6] ? 6'd4 : (width_select[5] ? 6'd3 : 6'd2);
    wire [8:0] narrow_bits = choice_packed * ({4'd0, width_select[3], width_select[2], width_select[1], width_select[0]});
    wire [5:0] packed_first = (|width_select[6:4]) ? half_packed * unit_bytes : narrow_bits[8:3] + {5'd0, |narrow_bits[2:0]};
    wire [5:0] packed_second = (|width_select[6:4]) ? rest_packed * unit_bytes : 6'd0;

    reg         header_valid;
    reg [511:0] header_values;
    reg [6:0]   header_select;
    reg [95:0]  header_prefix;
    reg [3:0]   header_prefix_length;
    reg [5:0]   header_first;
    reg [5:0]   header_second;
    reg         header_end;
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
            header_prefix        <= prefix;
            header_prefix_length <= prefix_length;
            header_first         <= packed_first;
            header_second        <= packed_second;
            header_end           <= choice_end;
        end
    end

    // header transfer, then the packed bytes in pieces of up to 16
    // step 0 sends the header, 1 and 2 the first half, 3 and 4 the second half

    reg [2:0] step;

    wire       wide       = |header_select[6:4];
    wire       second     = step[2] || step == 3'd3;
    wire       upper      = step == 3'd2 || step == 3'd4;
    wire [5:0] half_bytes = second ? header_second : header_first;
    wire [4:0] rest_bytes = half_bytes[4:0] - 5'd16;
    wire [4:0] piece      = upper ? rest_bytes : (half_bytes > 6'd16 ? 5'd16 : half_bytes[4:0]);

    reg [2:0] step_next;
    always @(*) begin
        step_next = 3'd0;
        case (step)
            3'd0: step_next = header_first != 6'd0 ? 3'd1 : 3'd0;
            3'd1: step_next = header_first > 6'd16 ? 3'd2 : (header_second != 6'd0 ? 3'd3 : 3'd0);
            3'd2: step_next = header_second != 6'd0 ? 3'd3 : 3'd0;
            3'd3: step_next = header_second > 6'd16 ? 3'd4 : 3'd0;
            default: step_next = 3'd0;
        endcase
    end

    wire send = header_valid && (!out_valid || out_ready);
    assign header_ready = send && step_next == 3'd0;

    always @(posedge clk) begin
        if (reset) begin
            step <= 3'd0;
        end else if (send) begin
            step <= step_next;
        end
    end

    // bit packing with the first value in the most significant place
    reg [127:0] narrow_bits_packed;
    always @(*) begin
        narrow_bits_packed = 128'd0;
        for (index = 0; index < 16; index = index + 1) begin
            narrow_bits_packed[127 - index] = narrow_bits_packed[127 - index]
                                              | (header_select[0] && header_values[32*index]);
            narrow_bits_packed[127 - 2*index -: 2] = narrow_bits_packed[127 - 2*index -: 2]
                                                     | ({2{header_select[1]}} & header_values[32*index +: 2]);
            narrow_bits_packed[127 - 4*index -: 4] = narrow_bits_packed[127 - 4*index -: 4]
                                                     | ({4{header_select[2]}} & header_values[32*index +: 4]);
            narrow_bits_packed[127 - 8*index -: 8] = narrow_bits_packed[127 - 8*index -: 8]
                                                     | ({8{header_select[3]}} & header_values[32*index +: 8]);
        end
    end

    wire [255:0] half_values = second ? header_values[511:256] : header_values[255:0];

    reg [255:0] wide_bits_packed;
    always @(*) begin
        wide_bits_packed = 256'd0;
        for (index = 0; index < 8; index = index + 1) begin
            wide_bits_packed[255 - 16*index -: 16] = wide_bits_packed[255 - 16*index -: 16]
                                                     | ({16{header_select[4]}} & half_values[32*index +: 16]);
            wide_bits_packed[255 - 24*index -: 24] = wide_bits_packed[255 - 24*index -: 24]
                                                     | ({24{header_select[5]}} & half_values[32*index +: 24]);
            wide_bits_packed[255 - 32*index -: 32] = wide_bits_packed[255 - 32*index -: 32]
                                                     | ({32{header_select[6]}} & half_values[32*index +: 32]);
        end
    end

    wire [127:0] packed_piece = wide ? (upper ? wide_bits_packed[127:0] : wide_bits_packed[255:128]) : narrow_bits_packed;

    // first byte of the stream in the low bits
    reg [127:0] piece_bytes;
    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            piece_bytes[8*index +: 8] = packed_piece[127 - 8*index -: 8];
        end
    end

    reg [127:0] out_data;
    assign out_bytes = out_data;

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_end   <= 1'b0;
        end else if (!out_valid || out_ready) begin
            out_valid <= header_valid;
            out_end   <= header_valid && header_end && step_next == 3'd0;
        end
    end

    always @(posedge clk) begin
        if (send) begin
            out_data  <= step == 3'd0 ? {32'd0, header_prefix} : piece_bytes;
            out_count <= step == 3'd0 ? {1'b0, header_prefix_length} : piece;
        end
    end

    assign idle = fill == 4'd0 && !flush && !group_valid && !delta_valid && !choice_valid && !header_valid
                  && !out_valid;

endmodule
