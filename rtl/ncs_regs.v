module ncs_regs #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        axil_clk,
    input  wire        core_reset,
    input  wire        control_reset,

    // address bits 1:0 and the unused data fields are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    input  wire [3:0]  error_event,
    input  wire        beat_event,
    input  wire        stripe_end_event,
    input  wire        stripe_open,
    input  wire        discarding,
    input  wire        output_beat,
    input  wire [2:0]  output_kind,
    input  wire [5:0]  output_bytes,

    output reg  [2:0]  config_depth,
    output reg  [11:0] config_column
);

    localparam [7:0]  LANE_FIELD = LANES;
    localparam [2:0]  MAX_DEPTH  = LANES;
    localparam [31:0] ID_VALUE   = {16'h4E43, LANE_FIELD, 8'h01};

    localparam [3:0] INDEX_ID      = 4'd0;
    localparam [3:0] INDEX_CONFIG  = 4'd1;
    localparam [3:0] INDEX_STATUS  = 4'd2;
    localparam [3:0] INDEX_ERRORS  = 4'd3;
    localparam [3:0] INDEX_COMMAND = 4'd4;
    localparam [3:0] INDEX_STRIPES = 4'd5;
    localparam [3:0] INDEX_BEATS   = 4'd6;
    localparam [3:0] INDEX_PRESENT = 4'd7;
    localparam [3:0] INDEX_LENGTH  = 4'd8;
    localparam [3:0] INDEX_DATA    = 4'd9;

    localparam [1:0] RESPONSE_OKAY   = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    localparam [2:0] KIND_PRESENT = 3'd0;
    localparam [2:0] KIND_DATA    = 3'd1;
    localparam [2:0] KIND_LENGTH  = 3'd2;

    reg        write_ready;
    reg [3:0]  write_index;
    reg        write_hit;
    reg [3:0]  read_index;
    reg        read_hit;
    reg [1:0]  command_toggle;
    reg [1:0]  command_copy;
    reg        clear_errors;
    reg        clear_counters;
    reg [3:0]  errors;
    reg [31:0] stripes;
    reg [31:0] beats;
    reg [31:0] present_bytes;
    reg [31:0] length_bytes;
    reg [31:0] data_bytes;

    assign s_axil_awready = write_ready;
    assign s_axil_wready  = write_ready;

    // the address is stable while valid is high, so it is decoded one edge ahead of the transfer
    wire write_seen = s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
    wire read_seen  = s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
    // a transfer is taken only on an edge with its valids high, since a
    // master drops them as axil_rst_n falls, before the reset gets here
    wire write_take = write_ready && s_axil_awvalid && s_axil_wvalid;
    wire read_take  = s_axil_arready && s_axil_arvalid;

    wire write_address_hit = (s_axil_awaddr[11:6] == 6'd0) && (s_axil_awaddr[5:2] <= INDEX_DATA);
    wire read_address_hit  = (s_axil_araddr[11:6] == 6'd0) && (s_axil_araddr[5:2] <= INDEX_DATA);

    // write channel

    always @(posedge axil_clk) begin
        if (control_reset) begin
            write_ready   <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp  <= RESPONSE_OKAY;
        end else begin
            write_ready <= write_seen;
            if (write_take) begin
                s_axil_bvalid <= 1'b1;
                s_axil_bresp  <= write_hit ? RESPONSE_OKAY : RESPONSE_SLVERR;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    always @(posedge axil_clk) begin
        if (write_seen) begin
            write_index <= s_axil_awaddr[5:2];
            write_hit   <= write_address_hit;
        end
    end

    // config and command toggles

    wire write_config  = write_take && write_hit && (write_index == INDEX_CONFIG);
    wire write_command = write_take && write_hit && (write_index == INDEX_COMMAND) && s_axil_wstrb[0];
    wire depth_legal   = (s_axil_wdata[2:0] != 3'd0) && (s_axil_wdata[2:0] <= MAX_DEPTH);

    always @(posedge axil_clk) begin
        if (control_reset) begin
            config_depth   <= MAX_DEPTH;
            config_column  <= 12'd0;
            command_toggle <= 2'b00;
        end else begin
            if (write_config && s_axil_wstrb[0] && depth_legal) begin
                config_depth <= s_axil_wdata[2:0];
            end
            if (write_config && s_axil_wstrb[2]) begin
                config_column[7:0] <= s_axil_wdata[23:16];
            end
            if (write_config && s_axil_wstrb[3]) begin
                config_column[11:8] <= s_axil_wdata[27:24];
            end
            if (write_command) begin
                command_toggle <= command_toggle ^ s_axil_wdata[1:0];
            end
        end
    end

    // read channel

    always @(posedge axil_clk) begin
        if (read_seen) begin
            read_index <= s_axil_araddr[5:2];
            read_hit   <= read_address_hit;
        end
    end

    reg [31:0] read_value;

    always @(*) begin
        case (read_index)
            INDEX_ID:      read_value = ID_VALUE;
            INDEX_CONFIG:  read_value = {4'd0, config_column, 13'd0, config_depth};
            INDEX_STATUS:  read_value = {30'd0, discarding, stripe_open};
            INDEX_ERRORS:  read_value = {28'd0, errors};
            INDEX_STRIPES: read_value = stripes;
            INDEX_BEATS:   read_value = beats;
            INDEX_PRESENT: read_value = present_bytes;
            INDEX_LENGTH:  read_value = length_bytes;
            INDEX_DATA:    read_value = data_bytes;
            default:       read_value = 32'd0;
        endcase
    end

    // clk-domain values are sampled at the axil_clk edge that takes the read, a timed 1.0 ns path
    always @(posedge axil_clk) begin
        if (control_reset) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid  <= 1'b0;
            s_axil_rresp   <= RESPONSE_OKAY;
            s_axil_rdata   <= 32'd0;
        end else begin
            s_axil_arready <= read_seen;
            if (read_take) begin
                s_axil_rvalid <= 1'b1;
                s_axil_rresp  <= read_hit ? RESPONSE_OKAY : RESPONSE_SLVERR;
                s_axil_rdata  <= read_hit ? read_value : 32'd0;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    // commands in the clk domain

    // The copy follows the toggle on every edge, and nothing is issued while control_reset
    // (a level from the axil_clk domain) returns the toggle to zero. core_reset holds the
    // clear pulses low itself.
    wire [1:0] command_issue = (command_toggle ^ command_copy) & {2{!control_reset}};

    always @(posedge clk) begin
        command_copy <= command_toggle;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            clear_errors   <= 1'b0;
            clear_counters <= 1'b0;
        end else begin
            clear_errors   <= command_issue[0];
            clear_counters <= command_issue[1];
        end
    end

    // sticky errors, set wins

    always @(posedge clk) begin
        if (core_reset) begin
            errors <= 4'd0;
        end else if (clear_errors) begin
            errors <= error_event;
        end else begin
            errors <= errors | error_event;
        end
    end

    // counters, clear wins

    // the byte counts are sorted by stream kind a cycle ahead to keep the decode off the adders
    reg [5:0] present_add;
    reg [5:0] length_add;
    reg [5:0] data_add;

    always @(posedge clk) begin
        if (core_reset) begin
            present_add <= 6'd0;
            length_add  <= 6'd0;
            data_add    <= 6'd0;
        end else begin
            present_add <= (output_beat && output_kind == KIND_PRESENT) ? output_bytes : 6'd0;
            length_add  <= (output_beat && output_kind == KIND_LENGTH) ? output_bytes : 6'd0;
            data_add    <= (output_beat && output_kind == KIND_DATA) ? output_bytes : 6'd0;
        end
    end

    always @(posedge clk) begin
        if (core_reset || clear_counters) begin
            stripes       <= 32'd0;
            beats         <= 32'd0;
            present_bytes <= 32'd0;
            length_bytes  <= 32'd0;
            data_bytes    <= 32'd0;
        end else begin
            if (stripe_end_event) begin
                stripes <= stripes + 1'b1;
            end
            if (beat_event) begin
                beats <= beats + 1'b1;
            end
            present_bytes <= present_bytes + {26'd0, present_add};
            length_bytes  <= length_bytes + {26'd0, length_add};
            data_bytes    <= data_bytes + {26'd0, data_add};
        end
    end

endmodule
