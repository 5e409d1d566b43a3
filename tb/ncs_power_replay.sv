`timescale 1ns/1ps

module ncs_power_replay;

  // clocks as in the testbench
  logic clk = 0;
  logic axil_clk = 0;

  initial begin
    forever begin
      #0.5;
      clk = 1;
      axil_clk = !axil_clk;
      #0.5;
      clk = 0;
    end
  end

  logic rst_n;
  logic axil_rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [15:0] scan_in;

  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire [15:0] m_axis_tdest;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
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

  // recorded outputs
  logic e_s_axis_tready;
  logic [255:0] e_m_axis_tdata;
  logic [31:0] e_m_axis_tkeep;
  logic [15:0] e_m_axis_tdest;
  logic e_m_axis_tlast;
  logic e_m_axis_tvalid;
  logic e_s_axil_awready;
  logic e_s_axil_wready;
  logic [1:0] e_s_axil_bresp;
  logic e_s_axil_bvalid;
  logic e_s_axil_arready;
  logic [31:0] e_s_axil_rdata;
  logic [1:0] e_s_axil_rresp;
  logic e_s_axil_rvalid;
  logic [15:0] e_scan_out;

  int file;
  longint stamp;

  // the inputs of a line are applied together, as the testbench drives them
  function automatic bit read_line();
    int count;
    logic [255:0] tdata;
    logic [31:0] tkeep;
    logic [3:0] tuser;
    logic tlast;
    logic tvalid;
    logic tready;
    logic [11:0] awaddr;
    logic awvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic wvalid;
    logic bready;
    logic [11:0] araddr;
    logic arvalid;
    logic rready;
    logic core_reset_n;
    logic control_reset_n;
    logic shift;
    logic [15:0] chain_in;
    count = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", stamp,
                    core_reset_n, control_reset_n, tdata, tkeep, tuser, tlast, tvalid, tready, awaddr, awvalid,
                    wdata, wstrb, wvalid, bready, araddr, arvalid, rready, shift, chain_in,
                    e_s_axis_tready, e_m_axis_tdata, e_m_axis_tkeep, e_m_axis_tdest, e_m_axis_tlast,
                    e_m_axis_tvalid, e_s_axil_awready, e_s_axil_wready, e_s_axil_bresp, e_s_axil_bvalid,
                    e_s_axil_arready, e_s_axil_rdata, e_s_axil_rresp, e_s_axil_rvalid, e_scan_out);
    if (count != 35) begin
      return 0;
    end
    rst_n = core_reset_n;
    axil_rst_n = control_reset_n;
    s_axis_tdata = tdata;
    s_axis_tkeep = tkeep;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tvalid = tvalid;
    m_axis_tready = tready;
    s_axil_awaddr = awaddr;
    s_axil_awvalid = awvalid;
    s_axil_wdata = wdata;
    s_axil_wstrb = wstrb;
    s_axil_wvalid = wvalid;
    s_axil_bready = bready;
    s_axil_araddr = araddr;
    s_axil_arvalid = arvalid;
    s_axil_rready = rready;
    scan_en = shift;
    scan_in = chain_in;
    return 1;
  endfunction

  // Payload is compared only where its valid is high, because flops
  // without reset start differently in the two simulations.
  int mismatches = 0;

  task automatic compare(input string name, input logic [255:0] seen, input logic [255:0] recorded);
    if (seen !== recorded) begin
      if (mismatches < 10) begin
        $display("REPLAY FAIL: %s is %0h, recorded %0h at %0d ns", name, seen, recorded, $time);
      end
      mismatches++;
    end
  endtask

  task automatic compare_outputs();
    compare("s_axis_tready", 256'(s_axis_tready), 256'(e_s_axis_tready));
    compare("m_axis_tvalid", 256'(m_axis_tvalid), 256'(e_m_axis_tvalid));
    compare("s_axil_awready", 256'(s_axil_awready), 256'(e_s_axil_awready));
    compare("s_axil_wready", 256'(s_axil_wready), 256'(e_s_axil_wready));
    compare("s_axil_arready", 256'(s_axil_arready), 256'(e_s_axil_arready));
    compare("s_axil_bvalid", 256'(s_axil_bvalid), 256'(e_s_axil_bvalid));
    compare("s_axil_rvalid", 256'(s_axil_rvalid), 256'(e_s_axil_rvalid));
    if (e_m_axis_tvalid) begin
      compare("m_axis_tdata", m_axis_tdata, e_m_axis_tdata);
      compare("m_axis_tkeep", 256'(m_axis_tkeep), 256'(e_m_axis_tkeep));
      compare("m_axis_tdest", 256'(m_axis_tdest), 256'(e_m_axis_tdest));
      compare("m_axis_tlast", 256'(m_axis_tlast), 256'(e_m_axis_tlast));
    end
    if (e_s_axil_bvalid) begin
      compare("s_axil_bresp", 256'(s_axil_bresp), 256'(e_s_axil_bresp));
    end
    if (e_s_axil_rvalid) begin
      compare("s_axil_rdata", 256'(s_axil_rdata), 256'(e_s_axil_rdata));
      compare("s_axil_rresp", 256'(s_axil_rresp), 256'(e_s_axil_rresp));
    end
  endtask

  // replay
  // Outputs are compared from the fourth cycle after both resets are first
  // released, and the dump opens at +from_ns or at that release.
  initial begin
    string path;
    string vcd;
    real from_ns;
    real to_ns;
    bit dumping;
    int released;
    int cycles;

    if (!$value$plusargs("record=%s", path)) begin
      $fatal(1, "no +record=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0 || !read_line()) begin
      $fatal(1, "cannot read %s", path);
    end
    if (!$value$plusargs("from_ns=%f", from_ns)) begin
      from_ns = -1.0;
    end
    if (!$value$plusargs("to_ns=%f", to_ns)) begin
      to_ns = -1.0;
    end
    dumping = 0;
    released = -1;
    cycles = 0;

    forever begin
      @(negedge clk);
      if ($time != stamp) begin
        $display("REPLAY FAIL: record line for %0d ns met at %0d ns", stamp, $time);
        mismatches++;
        break;
      end
      if (released < 0 && rst_n && axil_rst_n) begin
        released = cycles;
      end
      if (released >= 0 && cycles >= released + 4) begin
        compare_outputs();
      end
      if (!dumping && $value$plusargs("vcd=%s", vcd)
          && ((from_ns >= 0.0 && $realtime >= from_ns) || (from_ns < 0.0 && released >= 0))) begin
        $dumpfile(vcd);
        $dumpvars(0, dut);
        dumping = 1;
      end
      if (to_ns >= 0.0 && $realtime >= to_ns) begin
        break;
      end
      cycles++;
      @(posedge clk);
      #0.2;
      if (!read_line()) begin
        break;
      end
    end

    if (mismatches == 0) begin
      $display("REPLAY PASS: %0d cycles to %0d ns, outputs as recorded", cycles, $time);
    end else begin
      $display("REPLAY FAIL: %0d outputs differ from the record", mismatches);
    end
    $finish;
  end

endmodule
