`timescale 1ns/1ps

module ncs_power_record;

  ncs_tb bench ();

  // every port, written at each falling clk edge
  int file = 0;

  initial begin
    string path;
    if (!$value$plusargs("record=%s", path)) begin
      $fatal(1, "no +record=FILE");
    end
    file = $fopen(path, "w");
    forever begin
      @(negedge bench.clk);
      $fwrite(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", $time,
              bench.rst_n, bench.axil_rst_n, bench.s_axis_tdata, bench.s_axis_tkeep, bench.s_axis_tuser,
              bench.s_axis_tlast, bench.s_axis_tvalid, bench.m_axis_tready, bench.s_axil_awaddr,
              bench.s_axil_awvalid, bench.s_axil_wdata, bench.s_axil_wstrb, bench.s_axil_wvalid,
              bench.s_axil_bready, bench.s_axil_araddr, bench.s_axil_arvalid, bench.s_axil_rready,
              bench.scan_en, bench.scan_in,
              bench.s_axis_tready, bench.m_axis_tdata, bench.m_axis_tkeep, bench.m_axis_tdest,
              bench.m_axis_tlast, bench.m_axis_tvalid, bench.s_axil_awready, bench.s_axil_wready,
              bench.s_axil_bresp, bench.s_axil_bvalid, bench.s_axil_arready, bench.s_axil_rdata,
              bench.s_axil_rresp, bench.s_axil_rvalid, bench.scan_out);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule
