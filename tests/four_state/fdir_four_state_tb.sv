`timescale 1ns / 1ps

module fdir_four_state_tb;
  localparam [7:0] NODE_ID = 8'h5A;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.4 core_clk = !core_clk;

  initial begin
    #1.1;
    forever #2.5 ring_clk = !ring_clk;
  end

  // DESIGN
  reg tuple_valid = 1'b0;
  reg [319:0] tuple_key = 320'h0;
  reg [15:0] tuple_tag = 16'h0;
  reg [7:0] tuple_flags = 8'h0;
  reg [7:0] ring_in_data = 8'h0;
  reg ring_in_data_strobe = 1'b0;
  reg ring_in_command_strobe = 1'b0;
  wire result_valid;
  wire result_hit;
  wire [9:0] result_queue;
  wire [15:0] result_filter_id;
  wire [15:0] result_tag;
  wire [7:0] result_flags;
  wire [7:0] ring_out_data;
  wire ring_out_data_strobe;
  wire ring_out_command_strobe;
  wire [36:0] scan_out;

  fdir_top dut (
    .core_clk               (core_clk),
    .ring_clk               (ring_clk),
    .core_rst_n             (core_rst_n),
    .ring_rst_n             (ring_rst_n),
    .tuple_valid            (tuple_valid),
    .tuple_key              (tuple_key),
    .tuple_tag              (tuple_tag),
    .tuple_flags            (tuple_flags),
    .result_valid           (result_valid),
    .result_hit             (result_hit),
    .result_queue           (result_queue),
    .result_filter_id       (result_filter_id),
    .result_tag             (result_tag),
    .result_flags           (result_flags),
    .ring_in_data           (ring_in_data),
    .ring_in_data_strobe    (ring_in_data_strobe),
    .ring_in_command_strobe (ring_in_command_strobe),
    .ring_out_data          (ring_out_data),
    .ring_out_data_strobe   (ring_out_data_strobe),
    .ring_out_command_strobe(ring_out_command_strobe),
    .ring_node_id           (NODE_ID),
    .scan_enable            (1'b0),
    .scan_mode              (1'b0),
    .scan_in                (37'h0),
    .scan_out               (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Checking starts three cycles after each reset is released, once the synchronizers have let go.
  reg core_checking = 1'b0;
  reg ring_checking = 1'b0;
  integer failures = 0;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer results = 0;
  integer ring_symbols = 0;

  always @(negedge core_clk)
    if (core_checking) begin
      core_checks = core_checks + 1;
      if (result_valid === 1'b1)
        results = results + 1;
      if ((^{result_valid, result_hit, result_queue, result_filter_id, result_tag, result_flags, scan_out}) === 1'bx)
      begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown core output at %0.3f ns: valid %b hit %b queue %h filter %h tag %h flags %h", $realtime,
                   result_valid, result_hit, result_queue, result_filter_id, result_tag, result_flags);
      end
    end

  always @(negedge ring_clk)
    if (ring_checking) begin
      ring_checks = ring_checks + 1;
      if (ring_out_data_strobe === 1'b1)
        ring_symbols = ring_symbols + 1;
      if ((^{ring_out_data, ring_out_data_strobe, ring_out_command_strobe, scan_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown ring output at %0.3f ns: data %h data strobe %b command strobe %b", $realtime,
                   ring_out_data, ring_out_data_strobe, ring_out_command_strobe);
      end
    end

  // RING FRAMES
  function [7:0] crc8_byte(input [7:0] crc, input [7:0] data);
    integer i;
    begin
      crc8_byte = crc ^ data;
      for (i = 0; i < 8; i = i + 1)
        crc8_byte = crc8_byte[7] ? ((crc8_byte << 1) ^ 8'h07) : (crc8_byte << 1);
    end
  endfunction

  task send_symbol(input command, input [7:0] value);
    begin
      @(negedge ring_clk);
      ring_in_command_strobe = command;
      ring_in_data_strobe = !command;
      ring_in_data = value;
    end
  endtask

  task send_frame(input [7:0] address, input write, input [31:0] data);
    reg [63:0] bytes;
    reg [7:0] crc;
    integer i;
    begin
      bytes = {address, 7'b0, write, data, 16'h0};
      crc = crc8_byte(8'h00, NODE_ID);
      send_symbol(1'b1, 8'h02);
      send_symbol(1'b0, NODE_ID);
      for (i = 7; i >= 0; i = i - 1) begin
        send_symbol(1'b0, bytes[8 * i +: 8]);
        crc = crc8_byte(crc, bytes[8 * i +: 8]);
      end
      send_symbol(1'b0, crc);
      @(negedge ring_clk);
      ring_in_data_strobe = 1'b0;
      ring_in_command_strobe = 1'b0;
    end
  endtask

  // LOOKUPS
  task lookups(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(negedge core_clk);
        tuple_valid = (i % 3) != 2;
        tuple_key = {10{$random}};
        tuple_tag = i;
        tuple_flags = i;
      end
      @(negedge core_clk);
      tuple_valid = 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_checking = 1'b1;

    // reset clear, with lookups during it
    lookups(400);
    send_symbol(1'b1, 8'h01);
    send_frame(8'h02, 1'b0, 32'h0);
    send_frame(8'h00, 1'b0, 32'h0);

    // clear command
    send_frame(8'h03, 1'b1, 32'h3);
    lookups(500);
    send_frame(8'h02, 1'b0, 32'h0);
    send_frame(8'h10, 1'b0, 32'h0);
    lookups(100);
    repeat (20) @(negedge core_clk);

    $display("%0d core and %0d ring cycles checked, %0d results and %0d ring data bytes seen", core_checks,
             ring_checks, results, ring_symbols);
    if (results < 500 || ring_symbols < 40)
      $display("FOUR STATE FAIL too few results or ring bytes to judge");
    else if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d cycles with unknown outputs", failures);
    $finish;
  end

endmodule
