`timescale 1ns/1ps

module ncs_buffer_latency_tb;

  logic         clk = 0;
  logic         data_write = 0;
  logic [6:0]   data_write_address = 0;
  logic [255:0] data_write_data = 0;
  logic         data_read = 0;
  logic [6:0]   data_read_address = 0;
  logic [255:0] data_read_data;
  logic         side_write = 0;
  logic [6:0]   side_write_address = 0;
  logic [127:0] side_write_data = 0;
  logic         side_read = 0;
  logic [6:0]   side_read_address = 0;
  logic [127:0] side_read_data;
  int           errors = 0;

  always #0.5 clk = ~clk;

  ncs_data_buffer u_data (
    .write_clk     (clk),
    .write         (data_write),
    .write_address (data_write_address),
    .write_data    (data_write_data),
    .read_clk      (clk),
    .read          (data_read),
    .read_address  (data_read_address),
    .read_data     (data_read_data)
  );

  ncs_side_buffer u_side (
    .write_clk     (clk),
    .write         (side_write),
    .write_address (side_write_address),
    .write_data    (side_write_data),
    .read_clk      (clk),
    .read          (side_read),
    .read_address  (side_read_address),
    .read_data     (side_read_data)
  );

  function automatic logic [255:0] data_word(input int address);
    return {8{address[7:0], 24'hd47a00 ^ (address * 24'h1357)}};
  endfunction

  function automatic logic [127:0] side_word(input int address);
    return {4{address[7:0], 24'h51de00 ^ (address * 24'h2468)}};
  endfunction

  // read order that alternates the banks on every cycle
  function automatic int read_order(input int step);
    return (step % 2) ? 64 + step / 2 : step / 2;
  endfunction

  initial begin
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      data_write = 1;
      data_write_address = address;
      data_write_data = data_word(address);
      side_write = 1;
      side_write_address = address;
      side_write_data = side_word(address);
    end
    @(negedge clk);
    data_write = 0;
    side_write = 0;

    // The address is registered by the macros at edge n and the word must be
    // in the read data register after edge n + 1, back to back.
    for (int step = 0; step < 130; step++) begin
      @(negedge clk);
      if (step >= 2) begin
        if (data_read_data !== data_word(read_order(step - 2))) begin
          $display("FAIL data buffer address %0d: read %h", read_order(step - 2), data_read_data);
          errors++;
        end
        if (side_read_data !== side_word(read_order(step - 2))) begin
          $display("FAIL side buffer address %0d: read %h", read_order(step - 2), side_read_data);
          errors++;
        end
      end
      data_read = step < 128;
      side_read = step < 128;
      data_read_address = read_order(step);
      side_read_address = read_order(step);
    end

    $display("FIGURE read_latency_cycles %0d", errors == 0 ? 1 : -1);
    if (errors == 0) begin
      $display("PASS rebanked buffers read in one cycle, 128 addresses each");
    end
    $finish;
  end

endmodule
