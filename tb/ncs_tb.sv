`timescale 1ns/1ps

module ncs_tb;

  localparam int NO_EDGE = 32'h3fffffff;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERRORS_ADDRESS = 12'h00c;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h010;
  localparam logic [11:0] STRIPES_ADDRESS = 12'h014;
  localparam logic [11:0] BEATS_ADDRESS = 12'h018;
  localparam logic [11:0] PRESENT_ADDRESS = 12'h01c;
  localparam logic [11:0] LENGTH_ADDRESS = 12'h020;
  localparam logic [11:0] DATA_ADDRESS = 12'h024;

  // lane count from the ID register, read after the power-on reset
  int lanes = 3;
  int expected_lanes = 0;
  logic [31:0] id_value = 32'h4e430301;
  logic [31:0] config_reset = 32'h00000003;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [3:0] TAG_BAD = 4'ha;
  localparam logic [3:0] TAG_END = 4'hf;

  localparam int BAD_TAG = 1;
  localparam int ORDER = 2;
  localparam int OFFSET = 4;
  localparam int COUNT = 8;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real skew_ns = 0.2;
  bit random_ready = 0;
  bit slow_sink = 0;

  // clocks
  logic clk = 0;
  logic axil_clk = 0;
  int cycle = 0;
  int axil_cycle = 0;
  bit clocks_running = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", expected_lanes));
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 5.0;
    clocks_running = 1;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      if (!axil_clk) begin
        axil_cycle = axil_cycle + 1;
      end
      clk = 1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // design
  logic rst_n = 0;
  logic axil_rst_n = 0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;

  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire [15:0] m_axis_tdest;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1;

  logic scan_en = 0;
  logic [15:0] scan_in = '0;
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

  // verdict
  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
    end
    $finish;
  endtask

  task automatic pass();
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic check(input bit condition, input string reason);
    if (!condition) begin
      fail(reason);
    end
  endtask

  // sampled port values
  // Outputs are copied at the edge itself because a process woken by the edge
  // already sees the registers' new values. Every process below reads these
  // copies and drives the inputs skew_ns after the edge.
  logic s_axis_tready_q = 0;
  logic m_axis_tvalid_q = 0;
  logic [255:0] m_axis_tdata_q = '0;
  logic [31:0] m_axis_tkeep_q = '0;
  logic [15:0] m_axis_tdest_q = '0;
  logic m_axis_tlast_q = 0;

  logic s_axil_awready_q = 0;
  logic s_axil_wready_q = 0;
  logic [1:0] s_axil_bresp_q = '0;
  logic s_axil_bvalid_q = 0;
  logic s_axil_arready_q = 0;
  logic [31:0] s_axil_rdata_q = '0;
  logic [1:0] s_axil_rresp_q = '0;
  logic s_axil_rvalid_q = 0;

  task automatic wait_clk();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic wait_axil();
    @(posedge axil_clk);
    #(skew_ns);
  endtask

  // phase 0 acts after an edge shared with axil_clk, phase 1 after the one between
  task automatic align(input int phase);
    wait_clk();
    while (axil_clk != (phase == 0)) begin
      wait_clk();
    end
  endtask

  // reset windows, in edges of each clock
  int core_fall = 0;
  int core_rise = NO_EDGE;
  int control_fall = 0;
  int control_rise = NO_EDGE;

  // stream counts
  int beats_accepted = 0;
  int first_beat_cycle = 0;
  int last_beat_cycle = 0;
  int output_beats = 0;
  int stall_cycles = 0;
  int first_stall_line = -1;
  bit output_forbidden = 0;

  // expected streams
  int stripe_depth[$];
  int stripe_column[$];
  int stripe_first[$];
  int stripe_streams[$];
  int stream_column[$];
  int stream_kind[$];
  int stream_length[$];
  int stream_offset[$];
  logic [7:0] expected_bytes[$];

  task automatic expect_stripe(input int depth, input int column);
    stripe_depth.push_back(depth);
    stripe_column.push_back(column);
    stripe_first.push_back(stream_column.size());
    stripe_streams.push_back(0);
  endtask

  task automatic expect_stream(input int column, input int kind, input int length);
    int stripe;
    stripe = stripe_streams.size() - 1;
    stream_column.push_back(column);
    stream_kind.push_back(kind);
    stream_length.push_back(length);
    stream_offset.push_back(expected_bytes.size());
    stripe_streams[stripe] = stripe_streams[stripe] + 1;
  endtask

  // a stripe with no block still sends all 2D+2 streams, each without a byte
  task automatic expect_empty_stripe(input logic [31:0] config_value);
    int depth;
    int column;
    depth = int'(config_value[2:0]);
    column = int'(config_value[27:16]);
    expect_stripe(depth, column);
    for (int level = 0; level <= depth; level++) begin
      expect_stream((column + level) % 4096, 0, 0);
    end
    for (int level = 0; level < depth; level++) begin
      expect_stream((column + level) % 4096, 2, 0);
    end
    expect_stream((column + depth) % 4096, 1, 0);
  endtask

  function automatic string strip_line(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line.getc(last) == 8'h0a || line.getc(last) == 8'h0d || line.getc(last) == 8'h20)) begin
      last = last - 1;
    end
    return line.substr(0, last);
  endfunction

  task automatic load_expected(input string path);
    int file;
    int count;
    int depth;
    int column;
    int streams;
    int kind;
    int length;
    int words;
    int stripe;
    string line;
    string word;
    logic [255:0] bytes;

    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    stripe = -1;
    while ($fgets(line, file) > 0) begin
      line = strip_line(line);
      if (line.len() == 0 || line.getc(0) == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", word));
      if (word == "stripe") begin
        count = $sscanf(line, "stripe %h %h %h", depth, column, streams);
        check(count == 3, $sformatf("%s: bad line '%s'", path, line));
        expect_stripe(depth, column);
        stripe = stripe_depth.size() - 1;
      end else if (word == "stream") begin
        count = $sscanf(line, "stream %h %h %d", column, kind, length);
        check(count == 3 && stripe >= 0, $sformatf("%s: bad line '%s'", path, line));
        expect_stream(column, kind, length);
        words = (length + 31) / 32;
        for (int w = 0; w < words; w++) begin
          count = $fgets(line, file);
          check(count > 0, $sformatf("%s: stream %03h kind %0d cut short", path, column, kind));
          count = $sscanf(line, "%h", bytes);
          check(count == 1, $sformatf("%s: bad data line '%s'", path, strip_line(line)));
          for (int j = 0; j < 32 && w * 32 + j < length; j++) begin
            expected_bytes.push_back(bytes[8 * j +: 8]);
          end
        end
      end else if (word == "end") begin
        check(stripe >= 0 && stripe_streams[stripe] == streams && streams == 2 * stripe_depth[stripe] + 2,
              $sformatf("%s: stripe %0d lists %0d streams", path, stripe, stripe >= 0 ? stripe_streams[stripe] : 0));
        stripe = -1;
      end else begin
        fail($sformatf("%s: unknown record '%s'", path, line));
      end
    end
    $fclose(file);
  endtask

  string stimulus[$];

  task automatic load_stimulus(input string path);
    int file;
    string line;
    stimulus.delete();
    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      line = strip_line(line);
      if (line.len() > 0 && line.getc(0) != "#") begin
        stimulus.push_back(line);
      end
    end
    $fclose(file);
  endtask

  // output sink
  bit compare_armed = 0;
  int sink_stripe = 0;
  // a stripe of depth 4 has ten streams
  localparam int STREAM_SLOTS = 10;
  int slot_received[STREAM_SLOTS];
  bit slot_done[STREAM_SLOTS];
  int streams_done = 0;
  bit chunk_open = 0;
  logic [15:0] chunk_dest = '0;
  int chunk_beats = 0;
  int chunk_slot = 0;

  task automatic sink_restart();
    for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
      slot_received[slot] = 0;
      slot_done[slot] = 0;
    end
    streams_done = 0;
    chunk_open = 0;
    chunk_beats = 0;
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "PRESENT";
      1: return "DATA";
      2: return "LENGTH";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic string stream_name(input int stripe, input int slot);
    int index;
    index = stripe_first[stripe] + slot;
    return $sformatf("stripe %0d (depth %0d, base %03h) column %03h %s",
                     stripe, stripe_depth[stripe], stripe_column[stripe],
                     stream_column[index], kind_name(stream_kind[index]));
  endfunction

  function automatic bit low_ones(input logic [31:0] keep);
    return ((keep & (keep + 32'd1)) == 32'd0);
  endfunction

  task automatic take_output_beat();
    int kind;
    int column;
    bit final_chunk;
    int chunk_size;
    int index;
    int bytes;
    int position;
    logic [7:0] seen;
    logic [7:0] wanted;

    if (sink_stripe >= stripe_depth.size()) begin
      fail($sformatf("output beat after the last listed stripe (tdest %04h, tkeep %08h)",
                     m_axis_tdest_q, m_axis_tkeep_q));
      return;
    end

    kind = int'(m_axis_tdest_q[2:0]);
    column = int'(m_axis_tdest_q[15:4]);
    final_chunk = m_axis_tdest_q[3];
    chunk_size = (kind == 1) ? 8 : 4;

    // start of chunk
    if (!chunk_open) begin
      chunk_slot = -1;
      for (int slot = 0; slot < stripe_streams[sink_stripe]; slot++) begin
        index = stripe_first[sink_stripe] + slot;
        if (stream_column[index] == column && stream_kind[index] == kind) begin
          chunk_slot = slot;
        end
      end
      if (chunk_slot < 0) begin
        fail($sformatf("tdest %04h names no stream of stripe %0d (depth %0d, base %03h)",
                       m_axis_tdest_q, sink_stripe, stripe_depth[sink_stripe], stripe_column[sink_stripe]));
        return;
      end
      if (slot_done[chunk_slot]) begin
        fail($sformatf("%s: chunk after the final chunk%s", stream_name(sink_stripe, chunk_slot), missing_streams()));
        return;
      end
      chunk_open = 1;
      chunk_dest = m_axis_tdest_q;
      chunk_beats = 0;
    end else if (m_axis_tdest_q != chunk_dest) begin
      fail($sformatf("%s: tdest changed from %04h to %04h inside a chunk",
                     stream_name(sink_stripe, chunk_slot), chunk_dest, m_axis_tdest_q));
      return;
    end
    chunk_beats = chunk_beats + 1;
    index = stripe_first[sink_stripe] + chunk_slot;

    // chunk shape
    if (chunk_beats > chunk_size) begin
      fail($sformatf("%s: chunk longer than %0d beats", stream_name(sink_stripe, chunk_slot), chunk_size));
      return;
    end
    if (final_chunk && m_axis_tlast_q) begin
      if (!low_ones(m_axis_tkeep_q)) begin
        fail($sformatf("%s: tkeep %08h on the last beat is not low ones",
                       stream_name(sink_stripe, chunk_slot), m_axis_tkeep_q));
        return;
      end
      if (m_axis_tkeep_q == 0 && chunk_beats != 1) begin
        fail($sformatf("%s: empty last beat in a final chunk of %0d beats",
                       stream_name(sink_stripe, chunk_slot), chunk_beats));
        return;
      end
    end else if (m_axis_tkeep_q != 32'hffffffff) begin
      fail($sformatf("%s: tkeep %08h on a beat that must be full",
                     stream_name(sink_stripe, chunk_slot), m_axis_tkeep_q));
      return;
    end
    if (m_axis_tlast_q && !final_chunk && chunk_beats != chunk_size) begin
      fail($sformatf("%s: non-final chunk of %0d beats", stream_name(sink_stripe, chunk_slot), chunk_beats));
      return;
    end

    // bytes
    bytes = $countones(m_axis_tkeep_q);
    for (int j = 0; j < bytes; j++) begin
      position = slot_received[chunk_slot] + j;
      seen = m_axis_tdata_q[8 * j +: 8];
      if (position >= stream_length[index]) begin
        fail($sformatf("%s: byte %0d seen (%02h), stream holds %0d bytes",
                       stream_name(sink_stripe, chunk_slot), position, seen, stream_length[index]));
        return;
      end
      wanted = expected_bytes[stream_offset[index] + position];
      if (seen !== wanted) begin
        fail($sformatf("%s: byte %0d expected %02h seen %02h",
                       stream_name(sink_stripe, chunk_slot), position, wanted, seen));
        return;
      end
    end
    slot_received[chunk_slot] += bytes;

    // end of chunk
    if (m_axis_tlast_q) begin
      chunk_open = 0;
      if (final_chunk) begin
        if (slot_received[chunk_slot] != stream_length[index]) begin
          fail($sformatf("%s: final chunk after %0d bytes, expected %0d",
                         stream_name(sink_stripe, chunk_slot), slot_received[chunk_slot], stream_length[index]));
          return;
        end
        slot_done[chunk_slot] = 1;
        streams_done = streams_done + 1;
        if (streams_done == stripe_streams[sink_stripe]) begin
          sink_stripe = sink_stripe + 1;
          sink_restart();
        end
      end
    end
  endtask

  function automatic bit sink_drained();
    return sink_stripe >= stripe_depth.size() && !chunk_open;
  endfunction

  function automatic string missing_streams();
    string text;
    text = "";
    if (sink_stripe < stripe_depth.size()) begin
      for (int slot = 0; slot < stripe_streams[sink_stripe]; slot++) begin
        if (!slot_done[slot]) begin
          text = {text, $sformatf("; %s after %0d bytes", stream_name(sink_stripe, slot), slot_received[slot])};
        end
      end
    end
    return text;
  endfunction

  // core side monitor
  bit powered = 0;
  bit output_stalled = 0;
  logic [304:0] output_held = '0;

  always @(posedge clk) begin
    s_axis_tready_q = s_axis_tready;
    m_axis_tvalid_q = m_axis_tvalid;
    m_axis_tdata_q = m_axis_tdata;
    m_axis_tkeep_q = m_axis_tkeep;
    m_axis_tdest_q = m_axis_tdest;
    m_axis_tlast_q = m_axis_tlast;

    // rst_n clears the logic on the third edge after it is sampled low and
    // lets it go on the third edge after it is sampled high. m_axis_tvalid is
    // given one more edge because the packer's clock gate opens under reset.
    if (cycle >= core_fall + 4 && cycle <= core_rise + 3 && s_axis_tready_q) begin
      fail("s_axis_tready high while rst_n acts");
    end
    if (cycle >= core_fall + 5 && cycle <= core_rise + 3 && m_axis_tvalid_q) begin
      fail("m_axis_tvalid high while rst_n acts");
    end
    if (cycle == core_rise + 4 && !s_axis_tready_q) begin
      fail("s_axis_tready not high three cycles after rst_n rose");
    end

    // input beats
    if (s_axis_tvalid && s_axis_tready_q) begin
      if (beats_accepted == 0) begin
        first_beat_cycle = cycle;
      end
      beats_accepted = beats_accepted + 1;
      last_beat_cycle = cycle;
    end
    if (s_axis_tvalid && !s_axis_tready_q && beats_accepted > 0) begin
      if (stall_cycles == 0) begin
        first_stall_line = line_number;
      end
      stall_cycles = stall_cycles + 1;
    end

    // output protocol
    if (output_stalled && !(cycle > core_fall && cycle <= core_rise + 3)) begin
      if (!m_axis_tvalid_q) begin
        fail("m_axis_tvalid fell before m_axis_tready");
      end else if ({m_axis_tdata_q, m_axis_tkeep_q, m_axis_tdest_q, m_axis_tlast_q} != output_held) begin
        fail("m_axis payload changed before m_axis_tready");
      end
    end
    output_stalled = m_axis_tvalid_q && !m_axis_tready;
    output_held = {m_axis_tdata_q, m_axis_tkeep_q, m_axis_tdest_q, m_axis_tlast_q};

    // output beats
    // From a random start the outputs are not judged until the power-on reset
    // has acted (the fifth edge, as for m_axis_tvalid above).
    if (cycle >= 5) begin
      powered = 1;
    end
    if (m_axis_tvalid_q && output_forbidden && cycle > core_rise + 3) begin
      fail($sformatf("output beat while idle (tdest %04h)", m_axis_tdest_q));
    end
    if (m_axis_tvalid_q && m_axis_tready && powered) begin
      output_beats = output_beats + 1;
      if (compare_armed) begin
        take_output_beat();
      end
    end
  end

  // register side monitor
  bit write_response_held = 0;
  bit read_response_held = 0;
  logic [1:0] bresp_held = '0;
  logic [33:0] read_held = '0;

  always @(posedge axil_clk) begin
    bit settled;
    s_axil_awready_q = s_axil_awready;
    s_axil_wready_q = s_axil_wready;
    s_axil_bresp_q = s_axil_bresp;
    s_axil_bvalid_q = s_axil_bvalid;
    s_axil_arready_q = s_axil_arready;
    s_axil_rdata_q = s_axil_rdata;
    s_axil_rresp_q = s_axil_rresp;
    s_axil_rvalid_q = s_axil_rvalid;
    settled = !(axil_cycle > control_fall && axil_cycle <= control_rise + 3);

    if (axil_cycle >= control_fall + 4 && axil_cycle <= control_rise + 3 &&
        (s_axil_awready_q || s_axil_wready_q || s_axil_arready_q || s_axil_bvalid_q || s_axil_rvalid_q)) begin
      fail("register port handshake high while axil_rst_n acts");
    end
    if (settled && s_axil_awready_q != s_axil_wready_q) begin
      fail("s_axil_awready and s_axil_wready differ");
    end

    // responses hold until taken
    if (write_response_held && settled && !(s_axil_bvalid_q && s_axil_bresp_q == bresp_held)) begin
      fail("write response changed before s_axil_bready");
    end
    if (read_response_held && settled && !(s_axil_rvalid_q && {s_axil_rresp_q, s_axil_rdata_q} == read_held)) begin
      fail("read response changed before s_axil_rready");
    end
    write_response_held = s_axil_bvalid_q && !s_axil_bready;
    read_response_held = s_axil_rvalid_q && !s_axil_rready;
    bresp_held = s_axil_bresp_q;
    read_held = {s_axil_rresp_q, s_axil_rdata_q};
  end

  // sink ready
  // The slow sink is closed for long random stretches and opens briefly, so
  // that the units stop in the middle of their blocks while the input goes on.
  int sink_left = 0;

  initial begin
    forever begin
      wait_clk();
      if (slow_sink) begin
        if (sink_left == 0) begin
          m_axis_tready = !m_axis_tready;
          sink_left = m_axis_tready ? $urandom_range(12, 1) : $urandom_range(200, 20);
        end
        sink_left = sink_left - 1;
      end else begin
        m_axis_tready = random_ready ? ($urandom_range(99, 0) < 70) : 1'b1;
      end
    end
  end

  // register port
  bit port_busy = 0;
  logic [31:0] config_model = 32'h00000003;

  // commands since the last axil_rst_n, which give the toggles' values
  int clear_errors_sent = 0;
  int clear_counters_sent = 0;

  task automatic acquire_port();
    while (port_busy) begin
      wait_axil();
    end
    port_busy = 1;
  endtask

  task automatic release_port();
    port_busy = 0;
  endtask

  function automatic logic [31:0] config_merge(input logic [31:0] old, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [2:0] depth;
    logic [11:0] column;
    depth = old[2:0];
    column = old[27:16];
    if (strobe[0] && data[2:0] != 3'd0 && int'(data[2:0]) <= lanes) begin
      depth = data[2:0];
    end
    if (strobe[2]) begin
      column[7:0] = data[23:16];
    end
    if (strobe[3]) begin
      column[11:8] = data[27:24];
    end
    return {4'b0, column, 13'b0, depth};
  endfunction

  // latency counts axil_clk edges from the drive to the accepting edge
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output int latency);
    int start;
    int waited;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    start = axil_cycle;
    waited = 0;
    do begin
      wait_axil();
      if (s_axil_bvalid_q) begin
        fail($sformatf("write response with no write outstanding (address %03h)", address));
      end
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("write to %03h not accepted", address));
      end
    end while (!s_axil_awready_q);
    latency = axil_cycle - start;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    waited = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("no write response from %03h", address));
      end
    end while (!(s_axil_bvalid_q && s_axil_bready));
    response = s_axil_bresp_q;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output int latency);
    int start;
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    start = axil_cycle;
    waited = 0;
    do begin
      wait_axil();
      if (s_axil_rvalid_q) begin
        fail($sformatf("read response with no read outstanding (address %03h)", address));
      end
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("read of %03h not accepted", address));
      end
    end while (!s_axil_arready_q);
    latency = axil_cycle - start;
    s_axil_arvalid = 0;
    waited = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("no read response from %03h", address));
      end
    end while (!(s_axil_rvalid_q && s_axil_rready));
    data = s_axil_rdata_q;
    response = s_axil_rresp_q;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    int latency;
    acquire_port();
    axil_write(address, data, strobe, response, latency);
    release_port();
    check(response == OKAY, $sformatf("write to %03h gave response %0d", address, response));
    if (address == CONFIG_ADDRESS) begin
      config_model = config_merge(config_model, data, strobe);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    int latency;
    acquire_port();
    axil_read(address, data, response, latency);
    release_port();
    check(response == OKAY, $sformatf("read of %03h gave response %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data == value, $sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic write_config(input int depth, input int column);
    write_register(CONFIG_ADDRESS, {4'b0, column[11:0], 13'b0, depth[2:0]}, 4'hf);
  endtask

  // stream source
  task automatic send_beat(input logic [3:0] tag, input logic last, input logic [31:0] keep, input logic [255:0] data);
    int waited;
    s_axis_tuser = tag;
    s_axis_tlast = last;
    s_axis_tkeep = keep;
    s_axis_tdata = data;
    s_axis_tvalid = 1;
    waited = 0;
    do begin
      wait_clk();
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("input stalled for 20000 cycles after %0d beats%s", beats_accepted, missing_streams()));
      end
    end while (!s_axis_tready_q);
  endtask

  task automatic stop_source();
    s_axis_tvalid = 0;
  endtask

  // one beat accepted on an edge of the given phase, retried until it is
  task automatic send_beat_at(input int phase, input logic [3:0] tag, input logic [255:0] data);
    int tries;
    tries = 0;
    forever begin
      align(phase == 0 ? 1 : 0);
      s_axis_tuser = tag;
      s_axis_tlast = 0;
      s_axis_tkeep = 32'hffffffff;
      s_axis_tdata = data;
      s_axis_tvalid = 1;
      wait_clk();
      s_axis_tvalid = 0;
      if (s_axis_tready_q) begin
        break;
      end
      tries = tries + 1;
      check(tries < 1000, "s_axis_tready stays low while the input is idle");
    end
  endtask

  task automatic send_junk(input int cycles);
    logic [255:0] data;
    for (int n = 0; n < cycles; n++) begin
      for (int w = 0; w < 8; w++) begin
        data[32 * w +: 32] = $urandom;
      end
      s_axis_tuser = 4'($urandom_range(15, 0));
      s_axis_tlast = ($urandom_range(7, 0) == 0);
      s_axis_tkeep = $urandom;
      s_axis_tdata = data;
      s_axis_tvalid = ($urandom_range(3, 0) != 0);
      wait_clk();
    end
    stop_source();
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      wait_clk();
    end
  endtask

  // resets
  int core_resets = 0;
  int control_resets = 0;
  int joint_resets = 0;
  int last_core_reset = -1;
  int line_number = 0;

  // The read is accepted while the restarted source may already have moved a
  // beat or two, so only a small count passes.
  task automatic check_beats_cleared();
    logic [31:0] beats;
    read_register(BEATS_ADDRESS, beats);
    check(beats < 4, $sformatf("BEATS reads %0d right after rst_n", beats));
  endtask

  // the read is driven in the first cycle after axil_rst_n rises
  task automatic check_config_after_control_reset();
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    axil_read(CONFIG_ADDRESS, data, response, latency);
    check(latency <= 4, $sformatf("first read after axil_rst_n accepted after %0d edges", latency));
    check(response == OKAY && data == config_reset,
          $sformatf("CONFIG reads %08h (response %0d) after axil_rst_n", data, response));
  endtask

  task automatic arm_after_reset(input bit arm);
    if (arm) begin
      sink_restart();
      compare_armed = 1;
    end
  endtask

  // source stopped, rst_n low for its minimum length, source restarts at once
  task automatic core_reset(input int phase, input bit arm);
    stop_source();
    compare_armed = 0;
    align(phase);
    rst_n = 0;
    core_fall = cycle;
    core_rise = NO_EDGE;
    idle_cycles(8);
    rst_n = 1;
    core_rise = cycle;
    arm_after_reset(arm);
    if (!port_busy) begin
      fork
        check_beats_cleared();
      join_none
    end
  endtask

  // beats go on while axil_rst_n is low
  task automatic control_reset(input int phase);
    acquire_port();
    align(phase);
    axil_rst_n = 0;
    control_fall = axil_cycle;
    control_rise = NO_EDGE;
    idle_cycles(8);
    axil_rst_n = 1;
    control_rise = axil_cycle;
    config_model = config_reset;
    clear_errors_sent = 0;
    clear_counters_sent = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;
    check_config_after_control_reset();
    release_port();
  endtask

  task automatic joint_reset(input int phase, input bit arm);
    stop_source();
    compare_armed = 0;
    acquire_port();
    align(phase);
    rst_n = 0;
    axil_rst_n = 0;
    core_fall = cycle;
    core_rise = NO_EDGE;
    control_fall = axil_cycle;
    control_rise = NO_EDGE;
    idle_cycles(8);
    rst_n = 1;
    axil_rst_n = 1;
    core_rise = cycle;
    control_rise = axil_cycle;
    config_model = config_reset;
    clear_errors_sent = 0;
    clear_counters_sent = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;
    arm_after_reset(arm);
    fork
      begin
        check_config_after_control_reset();
        release_port();
      end
    join_none
  endtask

  // CONFIG resets to the deepest stripe that the lanes take
  task automatic learn_lanes();
    logic [31:0] id;
    read_register(ID_ADDRESS, id);
    lanes = int'(id[15:8]);
    check(id[31:16] == 16'h4e43 && id[7:0] == 8'h01 && lanes >= 2 && lanes <= 4,
          $sformatf("ID reads %08h", id));
    check(expected_lanes == 0 || lanes == expected_lanes,
          $sformatf("ID gives %0d lanes, the run asks for %0d", lanes, expected_lanes));
    id_value = id;
    config_reset = lanes;
    config_model = config_reset;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    axil_rst_n = 0;
    wait (clocks_running);
    idle_cycles(16);
    align(0);
    rst_n = 1;
    axil_rst_n = 1;
    core_rise = cycle;
    control_rise = axil_cycle;
    idle_cycles(4);
    learn_lanes();
  endtask

  // vector runs
  int expected_errors = -1;
  int expected_counters[5];
  bit counters_listed = 0;
  int pause_after = -1;
  bit paused = 0;

  task automatic config_in_flight(input int depth, input int column);
    fork
      write_config(depth, column);
    join_none
  endtask

  task automatic control_reset_in_flight(input int phase);
    fork
      control_reset(phase);
    join_none
  endtask

  task automatic play_stimulus();
    string line;
    string word;
    int count;
    int first;
    int second;
    int third;
    logic [255:0] data;
    int beats_sent;

    for (int i = 0; i < stimulus.size(); i++) begin
      if (stimulus[i] == "reset_core") begin
        last_core_reset = i;
      end
    end
    compare_armed = (last_core_reset < 0);
    sink_restart();
    beats_sent = 0;

    for (int i = 0; i < stimulus.size(); i++) begin
      line = stimulus[i];
      line_number = i;
      void'($sscanf(line, "%s", word));
      if (word == "beat") begin
        count = $sscanf(line, "beat %h %h %h %h", first, second, third, data);
        check(count == 4, $sformatf("bad stimulus line '%s'", line));
        send_beat(4'(first), 1'(second), 32'(third), data);
        beats_sent = beats_sent + 1;
        if (beats_sent == pause_after) begin
          stop_source();
          paused = 1;
          wait (!paused);
        end
      end else if (word == "gap") begin
        count = $sscanf(line, "gap %d", first);
        check(count == 1, $sformatf("bad stimulus line '%s'", line));
        stop_source();
        idle_cycles(first);
      end else if (word == "config") begin
        count = $sscanf(line, "config %h %h", first, second);
        check(count == 2, $sformatf("bad stimulus line '%s'", line));
        stop_source();
        write_config(first, second);
      end else if (word == "config_now") begin
        count = $sscanf(line, "config_now %h %h", first, second);
        check(count == 2, $sformatf("bad stimulus line '%s'", line));
        config_in_flight(first, second);
      end else if (word == "reset_core") begin
        core_reset(core_resets % 2, i == last_core_reset);
        core_resets = core_resets + 1;
      end else if (word == "reset_control") begin
        if (i + 1 < stimulus.size() && stimulus[i + 1] == "reset_core") begin
          i = i + 1;
          joint_reset(joint_resets % 2, i == last_core_reset);
          joint_resets = joint_resets + 1;
        end else begin
          control_reset_in_flight(control_resets % 2);
          control_resets = control_resets + 1;
        end
      end else if (word == "errors") begin
        count = $sscanf(line, "errors %h", expected_errors);
        check(count == 1, $sformatf("bad stimulus line '%s'", line));
      end else if (word == "counters") begin
        count = $sscanf(line, "counters %d %d %d %d %d", expected_counters[0], expected_counters[1],
                        expected_counters[2], expected_counters[3], expected_counters[4]);
        check(count == 5, $sformatf("bad stimulus line '%s'", line));
        counters_listed = 1;
      end else begin
        fail($sformatf("unknown stimulus record '%s'", line));
      end
    end
    stop_source();
  endtask

  task automatic drain();
    int quiet;
    int beats;
    quiet = 0;
    beats = output_beats;
    while (!sink_drained()) begin
      wait_clk();
      if (output_beats != beats) begin
        beats = output_beats;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (quiet > 20000) begin
        fail($sformatf("output stopped with %0d of %0d stripes complete%s",
                       sink_stripe, stripe_depth.size(), missing_streams()));
      end
    end
    while (port_busy) begin
      wait_axil();
    end
    idle_cycles(300);
  endtask

  task automatic check_records();
    logic [31:0] value;
    if (expected_errors >= 0) begin
      read_register(ERRORS_ADDRESS, value);
      check(value == expected_errors, $sformatf("ERRORS reads %02h, expected %02h", value, expected_errors));
    end
    if (counters_listed) begin
      expect_register(STRIPES_ADDRESS, expected_counters[0], "STRIPES after traffic");
      expect_register(BEATS_ADDRESS, expected_counters[1], "BEATS after traffic");
      expect_register(PRESENT_ADDRESS, expected_counters[2], "PRESENT after traffic");
      expect_register(LENGTH_ADDRESS, expected_counters[3], "LENGTH after traffic");
      expect_register(DATA_ADDRESS, expected_counters[4], "DATA after traffic");
    end
  endtask

  task automatic run_vectors(input string name);
    load_expected({"tb/vectors/", name, ".exp"});
    load_stimulus({"tb/vectors/", name, ".in"});
    play_stimulus();
    drain();
    check_records();
  endtask

  task automatic check_full_rate(input string figure);
    int cycles;
    cycles = last_beat_cycle - first_beat_cycle + 1;
    // the rate is judged by the sign-off goals on the figure, so a slow run still checks every byte
    $display("FIGURE %s %0d.%03d", figure, beats_accepted / cycles, (beats_accepted % cycles) * 1000 / cycles);
    if (beats_accepted != cycles) begin
      $display("NOTE %0d beats accepted in %0d cycles, below one a cycle (%0d stalled, first at line %0d)",
               beats_accepted, cycles, stall_cycles, first_stall_line + 2);
    end
  endtask

  task automatic run_timed(input string name, output int beats, output int cycles);
    beats_accepted = 0;
    stall_cycles = 0;
    first_stall_line = -1;
    run_vectors(name);
    beats = beats_accepted;
    cycles = last_beat_cycle - first_beat_cycle + 1;
    $display("NOTE %s: %0d beats accepted in %0d cycles", name, beats, cycles);
  endtask

  // Literal PRESENT groups against long runs, ten stripes of the same shape.
  // The long runs hold one beat a cycle across the stripe ends, so the
  // literal groups may take no more cycles than they do.
  task automatic run_literal_rate();
    string names[2] = '{"present_runs", "literal_present"};
    int beats[2];
    int cycles[2];
    foreach (names[n]) begin
      run_timed(names[n], beats[n], cycles[n]);
    end
    $display("FIGURE literal_beats_per_cycle %0d.%03d", beats[1] / cycles[1], (beats[1] % cycles[1]) * 1000 / cycles[1]);
    check(beats[0] == beats[1], "literal and long-run cases differ in beats");
    check(cycles[0] <= beats[0] + 10,
          $sformatf("long PRESENT runs: %0d beats took %0d cycles, more than one lost cycle a stripe",
                    beats[0], cycles[0]));
    check(cycles[1] <= cycles[0],
          $sformatf("literal PRESENT bytes: %0d beats took %0d cycles (%0d.%03d a cycle), long runs took %0d",
                    beats[1], cycles[1], beats[1] / cycles[1], (beats[1] % cycles[1]) * 1000 / cycles[1],
                    cycles[0]));
  endtask

  // empty lists with random nulls against all-valid empty lists
  // A lane that falls behind holds the input only once its windows are full,
  // a few stripes in, so the case has sixteen. The last groups at a stripe
  // end differ between the cases, so one cycle a stripe is allowed.
  task automatic run_empty_list_rate();
    string names[2] = '{"empty_list_runs", "empty_lists"};
    int beats[2];
    int cycles[2];
    int stripes;
    stripes = 16;
    foreach (names[n]) begin
      run_timed(names[n], beats[n], cycles[n]);
    end
    $display("FIGURE empty_lists_beats_per_cycle %0d.%03d", beats[1] / cycles[1], (beats[1] % cycles[1]) * 1000 / cycles[1]);
    check(beats[0] == beats[1], "empty-list cases differ in beats");
    check(cycles[0] <= beats[0] + stripes,
          $sformatf("valid empty lists: %0d beats took %0d cycles, more than one lost cycle a stripe",
                    beats[0], cycles[0]));
    check(cycles[1] <= cycles[0] + stripes,
          $sformatf("empty lists with nulls: %0d beats took %0d cycles (%0d.%03d a cycle), all valid took %0d",
                    beats[1], cycles[1], beats[1] / cycles[1], (beats[1] % cycles[1]) * 1000 / cycles[1],
                    cycles[0]));
  endtask

  // short blocks behind full ones
  task automatic run_short_blocks();
    beats_accepted = 0;
    stall_cycles = 0;
    first_stall_line = -1;
    run_vectors("short_blocks");
    check_full_rate("short_blocks_beats_per_cycle");

    // A level holds three blocks, so the third short leaf block behind each
    // full one must wait for its read. A run without a stall missed that case.
    check(stall_cycles > 0, "short blocks never held the input, so no level reached its three blocks");
  endtask

  // slow sink
  task automatic run_slow_output();
    slow_sink = 1;
    run_vectors("slow_output");
    $display("NOTE input held on %0d cycles for %0d beats", stall_cycles, beats_accepted);
    check(stall_cycles > 2 * beats_accepted,
          $sformatf("input held on only %0d cycles for %0d beats, so the sink did not hold it back",
                    stall_cycles, beats_accepted));
  endtask

  // idle
  task automatic run_idle();
    output_forbidden = 1;
    idle_cycles(100);
    $display("FIGURE idle_start_ns %0d", $time);
    idle_cycles(2000);
    $display("FIGURE idle_end_ns %0d", $time);
    check(s_axis_tready_q, "s_axis_tready low while idle");
    expect_register(ID_ADDRESS, id_value, "idle");
    expect_register(CONFIG_ADDRESS, config_reset, "idle");
    expect_register(STATUS_ADDRESS, 0, "idle");
    expect_register(ERRORS_ADDRESS, 0, "idle");
    expect_register(COMMAND_ADDRESS, 0, "idle");
    expect_register(STRIPES_ADDRESS, 0, "idle");
    expect_register(BEATS_ADDRESS, 0, "idle");
    expect_register(PRESENT_ADDRESS, 0, "idle");
    expect_register(LENGTH_ADDRESS, 0, "idle");
    expect_register(DATA_ADDRESS, 0, "idle");
    check(beats_accepted == 0 && output_beats == 0, "stream traffic while idle");
  endtask

  // resets from random activity
  task automatic pending_transfers();
    int waited;
    s_axil_rready = 0;
    s_axil_bready = 0;
    s_axil_araddr = ID_ADDRESS;
    s_axil_arvalid = 1;
    s_axil_awaddr = CONFIG_ADDRESS;
    s_axil_wdata = 32'h0abc0002;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    waited = 0;
    while (s_axil_arvalid || s_axil_awvalid) begin
      wait_axil();
      if (s_axil_arready_q) begin
        s_axil_arvalid = 0;
      end
      if (s_axil_awready_q) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      waited = waited + 1;
      check(waited < 64, "transfers before axil_rst_n not accepted");
    end
    waited = 0;
    while (!(s_axil_rvalid_q && s_axil_bvalid_q)) begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "no responses before axil_rst_n");
    end
    config_model = 32'h0abc0002;
  endtask

  task automatic junk_then_core_reset(input int phase, input bit joint);
    logic [31:0] value;
    drain();
    compare_armed = 0;
    send_junk(150 + $urandom_range(100, 0));
    if (joint) begin
      joint_reset(phase, 1);
    end else begin
      core_reset(phase, 1);
    end
    expect_empty_stripe(config_model);
    send_beat(TAG_END, 0, 32'hffffffff, '0);
    stop_source();
    idle_cycles(40);
    expect_register(ERRORS_ADDRESS, 0, "after reset and an empty stripe");
    expect_register(STATUS_ADDRESS, 0, "after reset and an empty stripe");
    expect_register(STRIPES_ADDRESS, 1, "after reset and an empty stripe");
    read_register(CONFIG_ADDRESS, value);
    check(value == config_model, $sformatf("CONFIG reads %08h after rst_n, expected %08h", value, config_model));
  endtask

  // A write of both clears, a read of STRIPES or both, first seen on the edge
  // before axil_rst_n falls and withdrawn with it, as a master must. Neither
  // may be answered or act.
  task automatic withdrawn_transfers(input bit write, input bit read);
    logic [11:0] addresses[3] = '{ERRORS_ADDRESS, STRIPES_ADDRESS, BEATS_ADDRESS};
    logic [31:0] earlier[3];
    logic [31:0] later[3];
    string what;

    if (write && read) begin
      what = "write and read withdrawn at axil_rst_n";
    end else if (write) begin
      what = "write withdrawn at axil_rst_n";
    end else begin
      what = "read withdrawn at axil_rst_n";
    end
    send_beat_at(0, TAG_BAD, '0);
    send_end_beat();
    idle_cycles(40);
    foreach (addresses[n]) begin
      read_register(addresses[n], earlier[n]);
    end
    check(earlier[0] == BAD_TAG && earlier[1] > 0,
          $sformatf("%s: ERRORS %02h and STRIPES %0d before", what, earlier[0], earlier[1]));

    acquire_port();
    wait_axil();
    s_axil_awaddr = COMMAND_ADDRESS;
    s_axil_wdata = 32'h3;
    s_axil_wstrb = 4'hf;
    s_axil_araddr = STRIPES_ADDRESS;
    s_axil_awvalid = write;
    s_axil_wvalid = write;
    s_axil_arvalid = read;
    wait_axil();
    axil_rst_n = 0;
    control_fall = axil_cycle;
    control_rise = NO_EDGE;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    for (int n = 1; n <= 16; n++) begin
      wait_axil();
      if (n == 4) begin
        axil_rst_n = 1;
        control_rise = axil_cycle;
      end
      check(!(s_axil_bvalid_q || s_axil_rvalid_q),
            $sformatf("%s: %s on edge %0d after the valids were first seen", what,
                      s_axil_bvalid_q ? "bvalid" : "rvalid", n));
    end
    config_model = config_reset;
    clear_errors_sent = 0;
    clear_counters_sent = 0;
    release_port();

    idle_cycles(20);
    foreach (addresses[n]) begin
      read_register(addresses[n], later[n]);
    end
    check(later == earlier, $sformatf("%s: ERRORS, STRIPES and BEATS read %p after it, %p before", what, later, earlier));
  endtask

  task automatic run_resets();
    run_vectors("resets");

    // control side alone with a read and a write pending
    compare_armed = 0;
    fork
      send_junk(200);
    join_none
    idle_cycles(60);
    acquire_port();
    pending_transfers();
    release_port();
    control_reset(1);
    idle_cycles(200);

    junk_then_core_reset(0, 0);
    junk_then_core_reset(1, 0);
    junk_then_core_reset(1, 1);
    junk_then_core_reset(0, 1);
    drain();
    for (int variant = 1; variant <= 3; variant++) begin
      withdrawn_transfers(variant[0], variant[1]);
    end
    drain();
  endtask

  // register tests
  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] wanted,
                            input string what);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    acquire_port();
    axil_read(address, data, response, latency);
    release_port();
    check(latency == 2, $sformatf("%s: read of %03h accepted after %0d edges", what, address, latency));
    check(response == wanted, $sformatf("%s: read of %03h gave response %0d", what, address, response));
    check(data == value, $sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] wanted, input string what);
    logic [1:0] response;
    int latency;
    acquire_port();
    axil_write(address, data, strobe, response, latency);
    release_port();
    check(latency == 2, $sformatf("%s: write to %03h accepted after %0d edges", what, address, latency));
    check(response == wanted, $sformatf("%s: write to %03h gave response %0d", what, address, response));
    if (address == CONFIG_ADDRESS) begin
      config_model = config_merge(config_model, data, strobe);
    end
  endtask

  task automatic check_reset_values(input string what);
    check_read(ID_ADDRESS, id_value, OKAY, what);
    check_read(CONFIG_ADDRESS, config_model, OKAY, what);
    check_read(STATUS_ADDRESS, 0, OKAY, what);
    check_read(ERRORS_ADDRESS, 0, OKAY, what);
    check_read(COMMAND_ADDRESS, 0, OKAY, what);
    check_read(STRIPES_ADDRESS, 0, OKAY, what);
    check_read(BEATS_ADDRESS, 0, OKAY, what);
    check_read(PRESENT_ADDRESS, 0, OKAY, what);
    check_read(LENGTH_ADDRESS, 0, OKAY, what);
    check_read(DATA_ADDRESS, 0, OKAY, what);
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses[6] = '{12'h028, 12'h02c, 12'h040, 12'h3fc, 12'h800, 12'hffc};
    foreach (addresses[n]) begin
      check_read(addresses[n], 0, SLVERR, "unmapped address");
      check_write(addresses[n], 32'hffffffff, 4'hf, SLVERR, "unmapped address");
    end
    check_read(CONFIG_ADDRESS, config_model, OKAY, "after unmapped writes");
  endtask

  task automatic test_read_only();
    logic [11:0] addresses[8] = '{ID_ADDRESS, STATUS_ADDRESS, ERRORS_ADDRESS, STRIPES_ADDRESS,
                                  BEATS_ADDRESS, PRESENT_ADDRESS, LENGTH_ADDRESS, DATA_ADDRESS};
    foreach (addresses[n]) begin
      check_write(addresses[n], 32'hffffffff, 4'hf, OKAY, "read-only register");
      check_read(addresses[n], addresses[n] == ID_ADDRESS ? id_value : 32'h0, OKAY, "read-only register");
    end
    check_write(COMMAND_ADDRESS, 32'h0, 4'hf, OKAY, "COMMAND");
    check_read(COMMAND_ADDRESS, 0, OKAY, "COMMAND");
  endtask

  task automatic test_config_strobes();
    logic [31:0] data;
    for (int strobe = 0; strobe < 16; strobe++) begin
      for (int trial = 0; trial < 3; trial++) begin
        data = $urandom;
        case (trial)
          0: data[2:0] = 3'($urandom_range(lanes, 1));
          1: data[2:0] = 3'd0;
          default: data[2:0] = 3'($urandom_range(7, lanes + 1));
        endcase
        check_write(CONFIG_ADDRESS, data, 4'(strobe), OKAY, $sformatf("CONFIG strobe %b", 4'(strobe)));
        check_read(CONFIG_ADDRESS, config_model, OKAY,
                   $sformatf("CONFIG after %08h with strobe %b", data, 4'(strobe)));
      end
    end
  endtask

  // both accepted on one edge, the read returns the value from before the write
  task automatic test_same_edge(input int phase);
    logic [31:0] old;
    logic [31:0] data;
    int write_edge;
    int read_edge;
    int waited;
    old = config_model;
    data = {4'b0, 12'($urandom), 13'b0, 3'($urandom_range(lanes, 1))};
    acquire_port();
    align(phase);
    s_axil_awaddr = CONFIG_ADDRESS;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_araddr = CONFIG_ADDRESS;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_arvalid = 1;
    write_edge = -1;
    read_edge = -1;
    waited = 0;
    while (s_axil_awvalid || s_axil_arvalid) begin
      wait_axil();
      if (s_axil_awvalid && s_axil_awready_q) begin
        write_edge = axil_cycle;
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      if (s_axil_arvalid && s_axil_arready_q) begin
        read_edge = axil_cycle;
        s_axil_arvalid = 0;
      end
      waited = waited + 1;
      check(waited < 64, "write and read to CONFIG not accepted");
    end
    check(write_edge == read_edge,
          $sformatf("write and read to CONFIG accepted on edges %0d and %0d", write_edge, read_edge));
    waited = 0;
    while (!s_axil_rvalid_q) begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "no read response");
    end
    check(s_axil_rdata_q == old && s_axil_rresp_q == OKAY,
          $sformatf("read beside a write returns %08h, expected the old %08h", s_axil_rdata_q, old));
    while (!s_axil_bvalid_q) begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "no write response");
    end
    check(s_axil_bresp_q == OKAY, "write beside a read not OKAY");
    release_port();
    config_model = config_merge(config_model, data, 4'hf);
    check_read(CONFIG_ADDRESS, config_model, OKAY, "after a write beside a read");
  endtask

  // a held response blocks the next transfer of its kind
  task automatic test_held_responses();
    logic [31:0] data;
    int waited;
    acquire_port();
    data = {4'b0, 12'h5a5, 13'b0, 3'd2};
    s_axil_bready = 0;
    s_axil_awaddr = CONFIG_ADDRESS;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    waited = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "held write not accepted");
    end while (!s_axil_awready_q);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    config_model = config_merge(config_model, data, 4'hf);
    repeat (4) wait_axil();
    check(s_axil_bvalid_q, "bvalid low while bready is held low");
    data = {4'b0, 12'h3c3, 13'b0, 3'd1};
    s_axil_wdata = data;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    repeat (6) begin
      wait_axil();
      check(!s_axil_awready_q, "write accepted while a write response is pending");
    end
    s_axil_bready = 1;
    waited = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "second write not accepted after bready");
    end while (!s_axil_awready_q);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "no response to the second write");
    end while (!s_axil_bvalid_q);
    config_model = config_merge(config_model, data, 4'hf);

    s_axil_rready = 0;
    s_axil_araddr = ID_ADDRESS;
    s_axil_arvalid = 1;
    waited = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "held read not accepted");
    end while (!s_axil_arready_q);
    s_axil_arvalid = 0;
    repeat (4) wait_axil();
    check(s_axil_rvalid_q && s_axil_rdata_q == id_value, "rvalid or rdata wrong while rready is held low");
    s_axil_araddr = CONFIG_ADDRESS;
    s_axil_arvalid = 1;
    repeat (6) begin
      wait_axil();
      check(!s_axil_arready_q, "read accepted while a read response is pending");
    end
    s_axil_rready = 1;
    waited = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "second read not accepted after rready");
    end while (!s_axil_arready_q);
    s_axil_arvalid = 0;
    do begin
      wait_axil();
      waited = waited + 1;
      check(waited < 64, "no response to the second read");
    end while (!s_axil_rvalid_q);
    check(s_axil_rdata_q == config_model, $sformatf("CONFIG reads %08h after held responses", s_axil_rdata_q));
    release_port();
  endtask

  task automatic check_traffic_pause();
    wait (paused);
    idle_cycles(20);
    check_read(STATUS_ADDRESS, 32'h1, OKAY, "stripe open");
    check_read(BEATS_ADDRESS, 32'd5, OKAY, "after five beats");
    check_read(STRIPES_ADDRESS, 32'd0, OKAY, "after five beats");
    paused = 0;
  endtask

  task automatic send_end_beat();
    expect_empty_stripe(config_model);
    send_beat(TAG_END, 0, 32'hffffffff, '0);
    stop_source();
  endtask

  task automatic clear(input logic [1:0] command);
    write_register(COMMAND_ADDRESS, {30'b0, command}, 4'hf);
    clear_errors_sent += command[0];
    clear_counters_sent += command[1];
  endtask

  task automatic counts(output logic [31:0] stripes, output logic [31:0] beats);
    read_register(STRIPES_ADDRESS, stripes);
    read_register(BEATS_ADDRESS, beats);
  endtask

  // each error case on its own, first beats on both phases
  task automatic test_events();
    logic [31:0] stripes;
    logic [31:0] beats;
    logic [31:0] stripes_after;
    logic [31:0] beats_after;
    logic [255:0] offsets;

    clear(2'b11);
    idle_cycles(20);
    for (int phase = 0; phase < 2; phase++) begin
      counts(stripes, beats);
      expect_empty_stripe(config_model);
      send_beat_at(phase, TAG_END, '0);
      idle_cycles(20);
      counts(stripes_after, beats_after);
      check(stripes_after == stripes + 1 && beats_after == beats + 1,
            $sformatf("end beat on phase %0d counted as %0d stripes, %0d beats",
                      phase, stripes_after - stripes, beats_after - beats));
    end
    counts(stripes, beats);
    expect_empty_stripe(config_model);
    expect_empty_stripe(config_model);
    align(1);
    send_beat(TAG_END, 0, 32'hffffffff, '0);
    send_beat(TAG_END, 0, 32'hffffffff, '0);
    stop_source();
    idle_cycles(20);
    counts(stripes_after, beats_after);
    check(stripes_after == stripes + 2 && beats_after == beats + 2, "two end beats in a row not counted as two");

    for (int phase = 0; phase < 2; phase++) begin
      send_beat_at(phase, TAG_BAD, '0);
      idle_cycles(20);
      expect_register(ERRORS_ADDRESS, BAD_TAG, $sformatf("bad tag on phase %0d", phase));
      expect_register(STATUS_ADDRESS, 32'h3, "discarding");
      send_end_beat();
      idle_cycles(20);
      expect_register(STATUS_ADDRESS, 0, "after a discarded stripe");
      clear(2'b01);
      idle_cycles(20);
      expect_register(ERRORS_ADDRESS, 0, "after clear errors");
    end

    // stripe end inside a block
    send_beat(4'h0, 0, 32'hffffffff, 256'h1);
    stop_source();
    idle_cycles(20);
    expect_register(STATUS_ADDRESS, 32'h1, "inside a validity section");
    send_end_beat();
    idle_cycles(20);
    expect_register(ERRORS_ADDRESS, ORDER, "stripe end inside a block");
    clear(2'b01);

    // falling offset
    send_beat(4'h0, 0, 32'hffffffff, 256'h3);
    send_beat(4'h0, 0, 32'hffffffff, 256'h0);
    offsets = '0;
    offsets[63:32] = 32'd5;
    offsets[95:64] = 32'd3;
    send_beat(4'h4, 1, 32'h00000fff, offsets);
    send_end_beat();
    idle_cycles(20);
    expect_register(ERRORS_ADDRESS, OFFSET, "falling offset");
    clear(2'b01);

    // body longer than 512 entries
    send_beat(4'h0, 0, 32'hffffffff, '0);
    send_beat(4'h0, 0, 32'hffffffff, '0);
    for (int n = 0; n < 66; n++) begin
      send_beat(4'h4, n == 65, 32'hffffffff, '0);
    end
    send_end_beat();
    idle_cycles(20);
    expect_register(ERRORS_ADDRESS, COUNT, "body of 528 offsets");
    clear(2'b01);
    idle_cycles(20);
    expect_register(ERRORS_ADDRESS, 0, "after clear errors");
  endtask

  // A discarded stripe's end beat, with one STATUS read placed from six
  // cycles before its acceptance to six after. Both bits describe the same
  // beat, so a read may see 3 or 0 and nothing between.
  task automatic sweep_status_at_end();
    logic [31:0] value;
    logic [31:0] results[13];
    bit seen[13];
    int end_cycle;
    int read_cycle;
    int offset;
    int waited;

    write_config(1, 12'h0c0);
    foreach (seen[n]) begin
      seen[n] = 0;
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 10; delay < 26; delay++) begin
        send_beat_at(phase, TAG_BAD, '0);
        fork
          begin
            idle_cycles(20);
            expect_empty_stripe(config_model);
            send_beat(TAG_END, 0, 32'hffffffff, '0);
            stop_source();
            end_cycle = last_beat_cycle;
          end
          begin
            idle_cycles(delay);
            acquire_port();
            s_axil_araddr = STATUS_ADDRESS;
            s_axil_arvalid = 1;
            waited = 0;
            do begin
              wait_axil();
              waited = waited + 1;
              check(waited < 64, "STATUS read not accepted");
            end while (!s_axil_arready_q);
            read_cycle = cycle;
            s_axil_arvalid = 0;
            do begin
              wait_axil();
              waited = waited + 1;
              check(waited < 64, "no response to the STATUS read");
            end while (!s_axil_rvalid_q);
            value = s_axil_rdata_q;
            release_port();
          end
        join
        offset = read_cycle - end_cycle;
        check(value == 32'h3 || value == 32'h0,
              $sformatf("STATUS reads %0h from a read accepted on cycle %0d, the end beat on cycle %0d",
                        value, read_cycle, end_cycle));
        if (offset >= -6 && offset <= 6) begin
          if (seen[offset + 6]) begin
            check(results[offset + 6] == value,
                  $sformatf("STATUS %0d cycles after the end beat reads %0h and %0h", offset,
                            results[offset + 6], value));
          end
          seen[offset + 6] = 1;
          results[offset + 6] = value;
        end
        idle_cycles(20);
      end
    end
    foreach (seen[n]) begin
      check(seen[n], $sformatf("no STATUS read %0d cycles from the end beat", n - 6));
      check(n == 0 || results[n] <= results[n - 1], $sformatf("STATUS around the end beat reads %p", results));
    end
    check(results[0] == 32'h3 && results[12] == 32'h0, $sformatf("STATUS around the end beat reads %p", results));
    $display("NOTE STATUS from six cycles before the end beat to six after: %p", results);
  endtask

  // The clear acts some cycles after its write, so a single event is swept
  // across it. The register must read cleared for early events and set for
  // late ones, with one change between them.

  task automatic sweep_clear(input int phase, input bit errors);
    logic [31:0] value;
    logic [31:0] results[$];
    int changes;
    for (int offset = 0; offset <= 32; offset++) begin
      if (errors) begin
        send_beat_at(0, TAG_BAD, '0);
        send_end_beat();
      end else begin
        expect_empty_stripe(config_model);
        send_beat_at(0, TAG_END, '0);
      end
      idle_cycles(20);
      align(phase);
      fork
        begin
          idle_cycles(8);
          clear(errors ? 2'b01 : 2'b10);
        end
        begin
          idle_cycles(offset);
          if (errors) begin
            send_beat(TAG_BAD, 0, 32'hffffffff, '0);
          end else begin
            expect_empty_stripe(config_model);
            send_beat(TAG_END, 0, 32'hffffffff, '0);
          end
          stop_source();
        end
      join
      idle_cycles(30);
      read_register(errors ? ERRORS_ADDRESS : BEATS_ADDRESS, value);
      results.push_back(value);
      if (errors) begin
        send_end_beat();
      end
    end
    changes = 0;
    for (int n = 0; n < results.size(); n++) begin
      check(results[n] <= 1, $sformatf("%s reads %0d after a clear and one event",
                                        errors ? "ERRORS" : "BEATS", results[n]));
      if (n > 0 && results[n] != results[n - 1]) begin
        changes = changes + 1;
      end
    end
    check(results[0] == 0 && results[results.size() - 1] == 1 && changes == 1,
          $sformatf("clear %s on phase %0d: event swept over it reads %p", errors ? "errors" : "counters",
                    phase, results));
  endtask

  // neither reset alone issues a clear, whatever the toggles hold
  task automatic test_resets_and_commands();
    logic [31:0] stripes;
    logic [31:0] beats;

    for (int phase = 0; phase < 2; phase++) begin
      if (clear_errors_sent % 2 == 0) begin
        clear(2'b01);
      end
      if (clear_counters_sent % 2 == 0) begin
        clear(2'b10);
      end
      idle_cycles(20);
      send_beat_at(phase, TAG_BAD, '0);
      send_end_beat();
      idle_cycles(20);
      write_register(COMMAND_ADDRESS, 32'h3, 4'he);
      idle_cycles(20);
      expect_register(ERRORS_ADDRESS, BAD_TAG, "COMMAND without wstrb[0]");
      counts(stripes, beats);
      check(beats >= 2, "COMMAND without wstrb[0] cleared the counters");
      control_reset(phase);
      idle_cycles(20);
      expect_register(ERRORS_ADDRESS, BAD_TAG, "errors after axil_rst_n");
      expect_register(STRIPES_ADDRESS, stripes, "STRIPES after axil_rst_n");
      expect_register(BEATS_ADDRESS, beats, "BEATS after axil_rst_n");
    end

    clear(2'b11);
    idle_cycles(20);
    check_read(ERRORS_ADDRESS, 0, OKAY, "after clear");
    check_read(STRIPES_ADDRESS, 0, OKAY, "after clear");
    check_read(BEATS_ADDRESS, 0, OKAY, "after clear");
    check_read(PRESENT_ADDRESS, 0, OKAY, "after clear");
    check_read(LENGTH_ADDRESS, 0, OKAY, "after clear");
    check_read(DATA_ADDRESS, 0, OKAY, "after clear");

    // rst_n with both toggles set
    write_config(2, 32'h5a5);
    send_beat_at(0, TAG_BAD, '0);
    send_end_beat();
    drain();
    core_reset(1, 1);
    idle_cycles(20);
    check_read(ERRORS_ADDRESS, 0, OKAY, "after rst_n");
    check_read(STRIPES_ADDRESS, 0, OKAY, "after rst_n");
    check_read(BEATS_ADDRESS, 0, OKAY, "after rst_n");
    check_read(CONFIG_ADDRESS, config_model, OKAY, "CONFIG kept over rst_n");
    send_beat_at(1, TAG_BAD, '0);
    send_end_beat();
    idle_cycles(40);
    expect_register(ERRORS_ADDRESS, BAD_TAG, "error after rst_n");
    counts(stripes, beats);
    check(stripes == 1 && beats == 2, $sformatf("after rst_n counted %0d stripes, %0d beats", stripes, beats));
  endtask

  task automatic run_registers();
    check_reset_values("reset values");
    test_unmapped();
    test_read_only();
    test_config_strobes();
    test_same_edge(0);
    test_same_edge(1);
    test_held_responses();

    pause_after = 5;
    fork
      check_traffic_pause();
    join_none
    run_vectors("registers");
    check_read(STATUS_ADDRESS, 0, OKAY, "after traffic");

    test_events();
    sweep_clear(0, 1);
    sweep_clear(1, 1);
    sweep_clear(0, 0);
    sweep_clear(1, 0);
    sweep_status_at_end();
    drain();
    test_resets_and_commands();
    drain();
  endtask

  // PRESENT and LENGTH streams longer than one chunk
  string long_streams[2] = '{"long_lengths", "long_present"};

  // watchdog
  initial begin
    wait (clocks_running);
    repeat (400000) @(posedge clk);
    fail($sformatf("watchdog: run not finished after 400000 cycles (stimulus line %0d, %0d beats in, %0d out)%s",
                   line_number, beats_accepted, output_beats, missing_streams()));
  end

  initial begin
    wait (clocks_running);
    void'($urandom(seed));
    power_on_reset();
    case (test_name)
      "workload": begin
        run_vectors("workload");
        check_full_rate("beats_per_cycle");
      end
      "idle": run_idle();
      "random": begin
        random_ready = (seed != 1);
        run_vectors($sformatf("random_%0d", seed));
      end
      "dense_nulls": begin
        run_vectors("dense_nulls");
        check_full_rate("dense_beats_per_cycle");
        run_literal_rate();
        run_empty_list_rate();
      end
      "core_reset": run_vectors("core_reset");
      "control_reset": run_vectors("control_reset");
      "resets": run_resets();
      "registers": run_registers();
      "malformed": run_vectors("malformed");
      "long_lengths", "long_present": run_vectors(test_name);
      "slow_output": run_slow_output();
      "rle": begin
        run_vectors("rle");
        run_vectors("window_flags");
        run_short_blocks();
        foreach (long_streams[n]) begin
          run_vectors(long_streams[n]);
        end
        // these stripes end on an order fault, which stays set in ERRORS, so they go last
        run_vectors("wide_lengths");
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    pass();
  end

endmodule
