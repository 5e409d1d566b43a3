module ncs #(
    parameter LANES = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axil_clk,
    input  wire         axil_rst_n,

    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire [3:0]   s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire [15:0]  m_axis_tdest,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    input  wire         scan_en,
    // read only by the stitched chains
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam STREAMS       = 2 * LANES + 1;
    localparam MESSAGE_BITS  = 295;
    localparam LEAF_PRESENT  = LANES;
    localparam LENGTH_STREAM = LANES + 1;

    // resets

    wire core_reset;
    wire control_reset;

    ncs_reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset)
    );

    ncs_reset_sync u_control_reset_sync (
        .clk     (axil_clk),
        .reset_n (axil_rst_n),
        .reset   (control_reset)
    );

    // clock gates

    wire [LANES-1:0] lane_clk;
    wire             leaf_clk;
    wire             output_clk;

    wire [LANES-1:0] lane_idle;
    wire [LANES:0]   present_idle;
    wire [LANES-1:0] length_idle;
    wire             compactor_idle;
    wire             side_writer_idle;
    wire             packer_idle;
    wire [LANES:0]   level_active;

    reg  [LANES-1:0] lane_enable;
    reg              leaf_enable;
    reg              output_enable;

    wire [LANES-1:0] lane_busy = ~(lane_idle & present_idle[LANES-1:0] & length_idle);
    wire             leaf_busy = !(compactor_idle && present_idle[LEAF_PRESENT]);
    wire             output_busy = !(side_writer_idle && packer_idle);

    wire [LANES-1:0] lane_enable_next = {LANES{core_reset}} | level_active[LANES-1:0] | lane_busy;
    wire             leaf_enable_next = core_reset || level_active[LANES] || leaf_busy;

    // The output group opens in the same cycle as the others, not one later, because the
    // ingest pushes the stripe record to the packer as early as its first descriptor.
    always @(posedge clk) begin
        lane_enable   <= lane_enable_next;
        leaf_enable   <= leaf_enable_next;
        output_enable <= (|lane_enable_next) || leaf_enable_next || output_busy;
    end

    ncs_clock_gate u_gate_leaf (
        .clk         (clk),
        .enable      (leaf_enable),
        .test_enable (scan_en),
        .gated_clk   (leaf_clk)
    );

    ncs_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // registers

    wire [2:0]  config_depth;
    wire [11:0] config_column;
    wire [3:0]  error_event;
    wire        beat_event;
    wire        stripe_end_event;
    wire        stripe_open;
    wire        discarding;

    // the count of tkeep ones is registered with the beat to keep it off the counter adders
    reg        output_beat;
    reg  [2:0] output_kind;
    reg  [5:0] output_bytes;

    function [3:0] ones_in_byte;
        input [7:0] bits;
        integer i;
        begin
            ones_in_byte = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                ones_in_byte = ones_in_byte + {3'd0, bits[i]};
            end
        end
    endfunction

    wire [3:0] keep_ones_0 = ones_in_byte(m_axis_tkeep[7:0]);
    wire [3:0] keep_ones_1 = ones_in_byte(m_axis_tkeep[15:8]);
    wire [3:0] keep_ones_2 = ones_in_byte(m_axis_tkeep[23:16]);
    wire [3:0] keep_ones_3 = ones_in_byte(m_axis_tkeep[31:24]);
    wire [4:0] keep_ones_low  = {1'b0, keep_ones_0} + {1'b0, keep_ones_1};
    wire [4:0] keep_ones_high = {1'b0, keep_ones_2} + {1'b0, keep_ones_3};
    wire [5:0] keep_ones      = {1'b0, keep_ones_low} + {1'b0, keep_ones_high};

    always @(posedge clk) begin
        if (core_reset) begin
            output_beat <= 1'b0;
        end else begin
            output_beat <= m_axis_tvalid && m_axis_tready;
        end
    end

    always @(posedge clk) begin
        output_kind  <= m_axis_tdest[2:0];
        output_bytes <= keep_ones;
    end

    ncs_regs #(
        .LANES(LANES)
    ) u_regs (
        .clk              (clk),
        .axil_clk         (axil_clk),
        .core_reset       (core_reset),
        .control_reset    (control_reset),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .error_event      (error_event),
        .beat_event       (beat_event),
        .stripe_end_event (stripe_end_event),
        .stripe_open      (stripe_open),
        .discarding       (discarding),
        .output_beat      (output_beat),
        .output_kind      (output_kind),
        .output_bytes     (output_bytes),
        .config_depth     (config_depth),
        .config_column    (config_column)
    );

    // ingest

    wire [LANES:0]         descriptor_valid;
    wire [LANES:0]         descriptor_ready;
    wire [LANES:0]         descriptor_end;
    wire [LANES:0]         descriptor_window;
    wire [10*LANES+9:0]    descriptor_count;
    wire [32*LANES+31:0]   descriptor_first;
    wire [32*LANES+31:0]   descriptor_closing;
    wire [3*LANES+2:0]     descriptor_depth;
    wire [2*LANES+1:0]     window_busy;
    wire [6*LANES+5:0]     read_position;
    wire [LANES:0]         window_write;
    wire                   write_window;
    wire [5:0]             write_address;
    wire [255:0]           write_data;
    wire [LANES:0]         validity_write;
    wire                   validity_half;
    wire                   stripe_valid;
    wire                   stripe_ready;
    wire [2:0]             stripe_depth;
    wire [11:0]            stripe_column;

    ncs_ingest #(
        .LANES(LANES)
    ) u_ingest (
        .clk                (clk),
        .reset              (core_reset),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tkeep       (s_axis_tkeep),
        .s_axis_tuser       (s_axis_tuser),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .config_depth       (config_depth),
        .config_column      (config_column),
        .descriptor_valid   (descriptor_valid),
        .descriptor_ready   (descriptor_ready),
        .descriptor_end     (descriptor_end),
        .descriptor_window  (descriptor_window),
        .descriptor_count   (descriptor_count),
        .descriptor_first   (descriptor_first),
        .descriptor_closing (descriptor_closing),
        .descriptor_depth   (descriptor_depth),
        .window_busy        (window_busy),
        .read_position      (read_position),
        .window_write       (window_write),
        .write_window       (write_window),
        .write_address      (write_address),
        .write_data         (write_data),
        .validity_write     (validity_write),
        .validity_half      (validity_half),
        .stripe_valid       (stripe_valid),
        .stripe_ready       (stripe_ready),
        .stripe_depth       (stripe_depth),
        .stripe_column      (stripe_column),
        .level_active       (level_active),
        .error_event        (error_event),
        .beat_event         (beat_event),
        .stripe_end_event   (stripe_end_event),
        .stripe_open        (stripe_open),
        .discarding         (discarding)
    );

    // level lanes

    wire [LANES-1:0]              parent_valid;
    // lane 0 has no parent, so its parent_ready goes nowhere
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LANES-1:0]              parent_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [LANES*MESSAGE_BITS-1:0] parent_message;
    wire [LANES-1:0]              child_valid;
    wire [LANES-1:0]              child_ready;
    wire [LANES*MESSAGE_BITS-1:0] child_message;
    wire [LANES-1:0]              compactor_parent_valid;
    wire [LANES-1:0]              compactor_parent_ready;

    wire [LANES:0]     present_valid;
    wire [LANES:0]     present_ready;
    wire [8*LANES+7:0] present_bits;
    wire [4*LANES+3:0] present_count;
    wire [LANES:0]     present_end;

    wire [LANES-1:0]     length_valid;
    wire [LANES-1:0]     length_ready;
    wire [256*LANES-1:0] length_values;
    wire [4*LANES-1:0]   length_count;
    wire [LANES-1:0]     length_end;

    assign parent_valid[0]                  = 1'b0;
    assign parent_message[MESSAGE_BITS-1:0] = {MESSAGE_BITS{1'b0}};

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane

            ncs_clock_gate u_gate_lane (
                .clk         (clk),
                .enable      (lane_enable[k]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[k])
            );

            ncs_lane #(
                .LEVEL(k),
                .LANES(LANES)
            ) u_lane (
                .clk                (lane_clk[k]),
                .reset              (core_reset),
                .window_write       (window_write[k]),
                .write_window       (write_window),
                .write_address      (write_address),
                .write_data         (write_data),
                .validity_write     (validity_write[k]),
                .validity_half      (validity_half),
                .window_busy        (window_busy[2*k +: 2]),
                .read_position      (read_position[6*k +: 6]),
                .descriptor_valid   (descriptor_valid[k]),
                .descriptor_ready   (descriptor_ready[k]),
                .descriptor_end     (descriptor_end[k]),
                .descriptor_window  (descriptor_window[k]),
                .descriptor_count   (descriptor_count[10*k +: 10]),
                .descriptor_first   (descriptor_first[32*k +: 32]),
                .descriptor_closing (descriptor_closing[32*k +: 32]),
                .descriptor_depth   (descriptor_depth[3*k +: 3]),
                .parent_valid       (parent_valid[k]),
                .parent_ready       (parent_ready[k]),
                .parent_message     (parent_message[MESSAGE_BITS*k +: MESSAGE_BITS]),
                .child_valid        (child_valid[k]),
                .child_ready        (child_ready[k]),
                .child_message      (child_message[MESSAGE_BITS*k +: MESSAGE_BITS]),
                .present_valid      (present_valid[k]),
                .present_ready      (present_ready[k]),
                .present_bits       (present_bits[8*k +: 8]),
                .present_count      (present_count[4*k +: 4]),
                .present_end        (present_end[k]),
                .length_valid       (length_valid[k]),
                .length_ready       (length_ready[k]),
                .length_values      (length_values[256*k +: 256]),
                .length_count       (length_count[4*k +: 4]),
                .length_end         (length_end[k]),
                .idle               (lane_idle[k])
            );

            // drop messages go one level down, or to the compactor at the stripe's last list level
            localparam [2:0] CHILD_LEVEL = k + 1;

            wire [2:0] message_depth = child_message[MESSAGE_BITS*k + 292 +: 3];
            wire       to_compactor  = (message_depth == CHILD_LEVEL);

            assign compactor_parent_valid[k] = child_valid[k] && to_compactor;

            if (k + 1 < LANES) begin : g_route
                assign parent_valid[k+1]                                  = child_valid[k] && (message_depth > CHILD_LEVEL);
                assign parent_message[MESSAGE_BITS*(k+1) +: MESSAGE_BITS] = child_message[MESSAGE_BITS*k +: MESSAGE_BITS];
                assign child_ready[k] = to_compactor ? compactor_parent_ready[k] : parent_ready[k+1];
            end else begin : g_last
                assign child_ready[k] = to_compactor && compactor_parent_ready[k];
            end

        end
    endgenerate

    // leaf compactor

    wire         data_write;
    wire [6:0]   data_address;
    wire [255:0] data_word;
    wire [7:0]   data_words_written;
    wire [7:0]   data_words_read;
    wire         data_end_valid;
    wire         data_end_ready;
    wire [31:0]  data_end_words;
    wire [5:0]   data_end_bytes;

    ncs_compactor #(
        .LANES(LANES)
    ) u_compactor (
        .clk                (leaf_clk),
        .reset              (core_reset),
        .window_write       (window_write[LANES]),
        .write_window       (write_window),
        .write_address      (write_address),
        .write_data         (write_data),
        .validity_write     (validity_write[LANES]),
        .validity_half      (validity_half),
        .window_busy        (window_busy[2*LANES +: 2]),
        .read_position      (read_position[6*LANES +: 6]),
        .descriptor_valid   (descriptor_valid[LANES]),
        .descriptor_ready   (descriptor_ready[LANES]),
        .descriptor_end     (descriptor_end[LANES]),
        .descriptor_window  (descriptor_window[LANES]),
        .descriptor_count   (descriptor_count[10*LANES +: 10]),
        .descriptor_first   (descriptor_first[32*LANES +: 32]),
        .descriptor_closing (descriptor_closing[32*LANES +: 32]),
        .descriptor_depth   (descriptor_depth[3*LANES +: 3]),
        .parent_valid       (compactor_parent_valid),
        .parent_ready       (compactor_parent_ready),
        .parent_message     (child_message),
        .present_valid      (present_valid[LANES]),
        .present_ready      (present_ready[LANES]),
        .present_bits       (present_bits[8*LANES +: 8]),
        .present_count      (present_count[4*LANES +: 4]),
        .present_end        (present_end[LANES]),
        .data_write         (data_write),
        .data_address       (data_address),
        .data_word          (data_word),
        .data_words_written (data_words_written),
        .data_words_read    (data_words_read),
        .data_end_valid     (data_end_valid),
        .data_end_ready     (data_end_ready),
        .data_end_words     (data_end_words),
        .data_end_bytes     (data_end_bytes),
        .idle               (compactor_idle)
    );

    // encoders

    wire [STREAMS-1:0]     encoded_valid;
    wire [STREAMS-1:0]     encoded_ready;
    wire [STREAMS*128-1:0] encoded_bytes;
    wire [STREAMS*5-1:0]   encoded_count;
    wire [STREAMS-1:0]     encoded_end;

    wire [LANES:0] present_clk = {leaf_clk, lane_clk};

    generate
        for (k = 0; k <= LANES; k = k + 1) begin : g_present
            ncs_bool_rle u_present (
                .clk       (present_clk[k]),
                .reset     (core_reset),
                .in_valid  (present_valid[k]),
                .in_ready  (present_ready[k]),
                .in_bits   (present_bits[8*k +: 8]),
                .in_count  (present_count[4*k +: 4]),
                .in_end    (present_end[k]),
                .out_valid (encoded_valid[k]),
                .out_ready (encoded_ready[k]),
                .out_bytes (encoded_bytes[128*k +: 128]),
                .out_count (encoded_count[5*k +: 5]),
                .out_end   (encoded_end[k]),
                .idle      (present_idle[k])
            );
        end

        for (k = 0; k < LANES; k = k + 1) begin : g_length
            ncs_int_rle u_length (
                .clk       (lane_clk[k]),
                .reset     (core_reset),
                .in_valid  (length_valid[k]),
                .in_ready  (length_ready[k]),
                .in_values (length_values[256*k +: 256]),
                .in_count  (length_count[4*k +: 4]),
                .in_end    (length_end[k]),
                .out_valid (encoded_valid[LENGTH_STREAM+k]),
                .out_ready (encoded_ready[LENGTH_STREAM+k]),
                .out_bytes (encoded_bytes[128*(LENGTH_STREAM+k) +: 128]),
                .out_count (encoded_count[5*(LENGTH_STREAM+k) +: 5]),
                .out_end   (encoded_end[LENGTH_STREAM+k]),
                .idle      (length_idle[k])
            );
        end
    endgenerate

    // side writer and side buffer

    wire                  side_write;
    wire [6:0]            side_write_address;
    wire [127:0]          side_write_data;
    wire [STREAMS*8-1:0]  side_words_written;
    wire [STREAMS*8-1:0]  side_words_read;
    wire [STREAMS-1:0]    side_bytes_pending;
    wire [STREAMS-1:0]    side_end_valid;
    wire [STREAMS-1:0]    side_end_ready;
    wire [STREAMS*32-1:0] side_end_words;
    wire [STREAMS*5-1:0]  side_end_bytes;
    wire                  side_read;
    wire [6:0]            side_read_address;
    wire [127:0]          side_read_data;

    ncs_side_writer #(
        .LANES(LANES)
    ) u_side_writer (
        .clk            (output_clk),
        .reset          (core_reset),
        .in_valid       (encoded_valid),
        .in_ready       (encoded_ready),
        .in_bytes       (encoded_bytes),
        .in_count       (encoded_count),
        .in_end         (encoded_end),
        .buffer_write   (side_write),
        .buffer_address (side_write_address),
        .buffer_data    (side_write_data),
        .words_written  (side_words_written),
        .words_read     (side_words_read),
        .bytes_pending  (side_bytes_pending),
        .end_valid      (side_end_valid),
        .end_ready      (side_end_ready),
        .end_words      (side_end_words),
        .end_bytes      (side_end_bytes),
        .idle           (side_writer_idle)
    );

    ncs_side_buffer u_side_buffer (
        .write_clk     (output_clk),
        .write         (side_write),
        .write_address (side_write_address),
        .write_data    (side_write_data),
        .read_clk      (output_clk),
        .read          (side_read),
        .read_address  (side_read_address),
        .read_data     (side_read_data)
    );

    // data buffer

    wire         data_read;
    wire [6:0]   data_read_address;
    wire [255:0] data_read_data;

    ncs_data_buffer u_data_buffer (
        .write_clk     (leaf_clk),
        .write         (data_write),
        .write_address (data_address),
        .write_data    (data_word),
        .read_clk      (output_clk),
        .read          (data_read),
        .read_address  (data_read_address),
        .read_data     (data_read_data)
    );

    // output packer

    ncs_packer #(
        .LANES(LANES)
    ) u_packer (
        .clk                (output_clk),
        .reset              (core_reset),
        .stripe_valid       (stripe_valid),
        .stripe_ready       (stripe_ready),
        .stripe_depth       (stripe_depth),
        .stripe_column      (stripe_column),
        .side_read          (side_read),
        .side_address       (side_read_address),
        .side_data          (side_read_data),
        .side_words_written (side_words_written),
        .side_words_read    (side_words_read),
        .side_bytes_pending (side_bytes_pending),
        .side_end_valid     (side_end_valid),
        .side_end_ready     (side_end_ready),
        .side_end_words     (side_end_words),
        .side_end_bytes     (side_end_bytes),
        .data_read          (data_read),
        .data_address       (data_read_address),
        .data_data          (data_read_data),
        .data_words_written (data_words_written),
        .data_words_read    (data_words_read),
        .data_end_valid     (data_end_valid),
        .data_end_ready     (data_end_ready),
        .data_end_words     (data_end_words),
        .data_end_bytes     (data_end_bytes),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tkeep       (m_axis_tkeep),
        .m_axis_tdest       (m_axis_tdest),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .idle               (packer_idle)
    );

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
