// Copy of the broadcast beat for one column, registered between its north and south slices.
module fdir_broadcast
  import fdir_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset,
  input  logic [1:0] kind_in,
  input  logic [KEY_BITS-1:0] lanes_in,
  input  logic [1:0][ROW_BITS-1:0] rows_in,     // north slice, south slice
  output logic [1:0] kind_out,
  output logic [KEY_BITS-1:0] lanes_out,
  output logic [1:0][ROW_BITS-1:0] rows_out,
  output logic slice_reset                       // core reset copy for both slices
);

  always_ff @(posedge core_clk) begin
    slice_reset <= core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      kind_out <= KIND_IDLE;
    end else begin
      kind_out <= kind_in;
    end
  end

  always_ff @(posedge core_clk) begin
    lanes_out <= lanes_in;
    rows_out <= rows_in;
  end

endmodule
