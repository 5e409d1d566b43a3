`timescale 1ns/1ps

module ncs_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // both clocks at the shift period, same phase
  logic clk = 0;
  logic axil_clk = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      axil_clk = 1;
      #(PERIOD_NS / 2.0);
      clk = 0;
      axil_clk = 0;
    end
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  // resets inactive, every valid low, shift enabled
  ncs dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tuser   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain lengths and inversions from the netlist trace
  int length[CHAINS];
  int inversions[CHAINS];
  int longest = 0;

  task automatic read_chains(input string path);
    int file;
    int index;
    int flops;
    int count;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    for (int line = 0; line < CHAINS; line++) begin
      count = $fscanf(file, "%d %d %d\n", index, flops, inverted);
      if (count != 3 || index != line || flops < 1) begin
        $display("SCAN FAIL: %s line %0d unreadable or a broken chain", path, line + 1);
        $finish;
      end
      length[index] = flops;
      inversions[index] = inverted;
      longest = (flops > longest) ? flops : longest;
    end
    $fclose(file);
  endtask

  // shift
  // A bit driven before edge n leaves the chain before edge n + L, so
  // scan_out is compared just before each edge with the bit driven L edges
  // earlier.
  logic [CHAINS-1:0] driven[$];
  int wrong[CHAINS];
  int compared[CHAINS];
  int first_wrong[CHAINS];

  initial begin
    string path;
    int seed;
    int cycles;
    int failed;
    logic [CHAINS-1:0] expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_chains(path);
    cycles = 2 * longest + 16;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_wrong[chain] = -1;
    end

    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected[chain] = driven[edge_count - length[chain]][chain] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edge_count;
            end
          end
        end
      end
      if (edge_count < cycles) begin
        scan_in = CHAINS'($urandom);
      end
      driven.push_back(scan_in);
      @(posedge clk);
      #(PERIOD_NS * 0.9);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || compared[chain] < length[chain] + 16) begin
        failed++;
        $display("SCAN FAIL: chain %0d of %0d flops, %0d of %0d bits wrong, first before edge %0d",
                 chain, length[chain], wrong[chain], compared[chain], first_wrong[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, longest %0d flops", CHAINS, cycles, longest);
    end
    $finish;
  end

endmodule
