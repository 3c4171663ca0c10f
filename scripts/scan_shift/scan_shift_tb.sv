// Shifts a random pattern through every scan chain of a netlist and measures where it comes out.
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1024;          // longest chain plus the compared tail
  localparam int TAIL = 64;             // pattern bits that must match at the chosen length

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // DESIGN
  // Functional inputs are held at zero and the resets released. Both clocks get the tester's one shift clock.
`ifdef SCAN_TOP
  fdir_top dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .tuple_valid(1'b0),
    .tuple_key('0),
    .tuple_tag('0),
    .tuple_flags('0),
    .ring_in_data('0),
    .ring_in_data_strobe(1'b0),
    .ring_in_command_strobe(1'b0),
    .ring_node_id('0),
    .scan_enable(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  fdir_slice dut (
    .core_clk(clock),
    .core_reset(1'b0),
    .slice_id('0),
    .request_kind('0),
    .request_row('0),
    .request_lanes('0),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // SHIFT
  // scan_out is sampled and scan_in changed in the low phase, so seen[t] follows t rising edges and sent[t] is
  // taken at edge t + 1.
  initial begin
    clock = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < CYCLES; t++) begin
        sent[chain][t] = $urandom;
      end
    end

    for (int t = 0; t < CYCLES; t++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
      #4 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // LENGTH AND POLARITY
    // Every stage is a QN-only flop, so a chain of odd length returns the pattern inverted. X never matches.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      length = 0;
      for (int flip = 0; flip < 2 && length == 0; flip++) begin
        for (int delay = 1; delay <= CYCLES - TAIL && length == 0; delay++) begin
          logic invert;
          bit match;
          invert = delay[0] ^ flip[0];
          match = 1'b1;
          for (int t = delay; t < CYCLES && match; t++) begin
            if (seen[chain][t] !== (sent[chain][t - delay] ^ invert)) begin
              match = 1'b0;
            end
          end
          if (match) begin
            length = delay;
            polarity = flip;
          end
        end
      end
      if (length == 0) begin
        $display("CHAIN %0d BROKEN", chain);
      end else begin
        $display("CHAIN %0d LENGTH %0d POLARITY %0s", chain, length, polarity ? "wrong" : "ok");
      end
    end
    $finish;
  end

endmodule
