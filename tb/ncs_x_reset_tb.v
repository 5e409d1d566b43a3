`timescale 1ns/1ps

module ncs_x_reset_tb;

    reg clk = 0;
    reg axil_clk = 0;
    reg rst_n = 1;
    reg axil_rst_n = 1;

    reg [255:0] s_axis_tdata;
    reg [31:0]  s_axis_tkeep;
    reg [3:0]   s_axis_tuser;
    reg         s_axis_tlast;
    reg         s_axis_tvalid = 0;
    wire        s_axis_tready;

    wire [255:0] m_axis_tdata;
    wire [31:0]  m_axis_tkeep;
    wire [15:0]  m_axis_tdest;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1;

    reg  [11:0] s_axil_awaddr;
    reg         s_axil_awvalid = 0;
    wire        s_axil_awready;
    reg  [31:0] s_axil_wdata;
    reg  [3:0]  s_axil_wstrb;
    reg         s_axil_wvalid = 0;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    reg         s_axil_bready = 1;
    reg  [11:0] s_axil_araddr;
    reg         s_axil_arvalid = 0;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    reg         s_axil_rready = 1;

    reg         scan_en = 0;
    reg  [15:0] scan_in = 0;
    wire [15:0] scan_out;

    ncs dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tkeep   (s_axis_tkeep),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tdest   (m_axis_tdest),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks
    // Both edges are made in one process, so that every flop of either
    // domain sees the other domain's old values at a shared rising edge.
    integer cycle = 0;
    initial begin
        forever begin
            #0.5;
            cycle = cycle + 1;
            clk = 1;
            axil_clk = ~axil_clk;
            #0.5;
            clk = 0;
        end
    end

    // payload inputs carry random values, every valid stays low
    integer seed = 1;
    task randomize_payload;
        integer word;
        begin
            for (word = 0; word < 8; word = word + 1) begin
                s_axis_tdata[32 * word +: 32] = $random(seed);
            end
            s_axis_tkeep = $random(seed);
            s_axis_tuser = $random(seed);
            s_axis_tlast = $random(seed);
            s_axil_awaddr = $random(seed);
            s_axil_wdata = $random(seed);
            s_axil_wstrb = $random(seed);
            s_axil_araddr = $random(seed);
        end
    endtask

    // control outputs by domain
    wire [18:0] core_outputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest};
    wire [4:0] control_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};

    function known;
        input [18:0] value;
        begin
            known = (^value !== 1'bx);
        end
    endfunction

    integer failures = 0;
    integer checks = 0;

    task report_unknown;
        input [8*16-1:0] name;
        input [18:0] value;
        input integer width;
        input integer after;
        begin
            if (failures < 20) begin
                $display("X_RESET FAIL: %0s is %b in cycle %0d after the reset ends", name, value[18:0] & ((19'd1 << width) - 1), after);
            end
            failures = failures + 1;
        end
    endtask

    task check_outputs;
        input check_core;
        input check_control;
        input integer after;
        begin
            checks = checks + 1;
            if (check_core) begin
                if (!known(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready, 1, after);
                if (!known(m_axis_tvalid)) report_unknown("m_axis_tvalid", m_axis_tvalid, 1, after);
                if (!known(m_axis_tlast))  report_unknown("m_axis_tlast", m_axis_tlast, 1, after);
                if (!known(m_axis_tdest))  report_unknown("m_axis_tdest", m_axis_tdest, 16, after);
            end
            if (check_control) begin
                if (!known(s_axil_awready)) report_unknown("s_axil_awready", s_axil_awready, 1, after);
                if (!known(s_axil_wready))  report_unknown("s_axil_wready", s_axil_wready, 1, after);
                if (!known(s_axil_arready)) report_unknown("s_axil_arready", s_axil_arready, 1, after);
                if (!known(s_axil_bvalid))  report_unknown("s_axil_bvalid", s_axil_bvalid, 1, after);
                if (!known(s_axil_rvalid))  report_unknown("s_axil_rvalid", s_axil_rvalid, 1, after);
            end
        end
    endtask

    // resets at their minimum length
    localparam CORE_RESET_CYCLES = 8;
    localparam CONTROL_RESET_CYCLES = 4;
    localparam CHECK_CYCLES = 40;

    reg [8*8-1:0] reset_case;
    reg use_core;
    reg use_control;
    integer edges;
    integer after;

    initial begin
        if (!$value$plusargs("case=%s", reset_case)) begin
            reset_case = "both";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        use_core = (reset_case == "core" || reset_case == "both");
        use_control = (reset_case == "control" || reset_case == "both");
        if (!use_core && !use_control) begin
            $display("X_RESET FAIL: unknown case %0s", reset_case);
            $finish;
        end
        randomize_payload;

        // a few cycles of unknown state, then low from a shared rising edge
        repeat (6) @(posedge clk);
        while (axil_clk !== 1'b0) @(posedge clk);
        @(negedge clk);
        if (use_core) rst_n = 0;
        if (use_control) axil_rst_n = 0;

        // rst_n is sampled low by 8 clk edges, axil_rst_n by 4 axil_clk edges
        for (edges = 1; edges <= CORE_RESET_CYCLES || edges <= 2 * CONTROL_RESET_CYCLES; edges = edges + 1) begin
            @(negedge clk);
            randomize_payload;
            if (edges == CORE_RESET_CYCLES) rst_n = 1;
            if (edges == 2 * CONTROL_RESET_CYCLES) axil_rst_n = 1;
        end

        // sampled mid-cycle, from the cycle after the last low edge
        for (after = 0; after < CHECK_CYCLES; after = after + 1) begin
            check_outputs(use_core, use_control, after);
            @(negedge clk);
            randomize_payload;
        end

        if (failures == 0) begin
            $display("X_RESET PASS: case %0s, %0d cycles checked", reset_case, checks);
        end else begin
            $display("X_RESET FAIL: case %0s, %0d unknown outputs in %0d cycles", reset_case, failures, checks);
        end
        $finish;
    end

endmodule
