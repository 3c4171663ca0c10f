// Reset synchronizer that turns an asynchronous active-low port into a synchronous active-high reset.
module fdir_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The two flops have no reset of their own. A low port reaches the output after two edges.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Scan mode hands the reset to the tester
  assign reset = scan_mode ? ~reset_n_in : ~second_stage;

endmodule
