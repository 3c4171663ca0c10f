// Simulation model of the platform's 256 x 128 SRAM macro in which a write replaces the stored word.
module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0] rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];
  logic access_known;
  logic corrupt;

  // An unknown address or write enable on an enabled access, or an unknown enable that may write, leaves no row of
  // the array trustworthy.
  assign access_known = (ce_in === 1'b1) && (^{we_in, addr_in} !== 1'bx);
  assign corrupt = !access_known && (ce_in !== 1'b0) && ((ce_in === 1'b1) || (we_in !== 1'b0));

  always_ff @(posedge clk) begin
    if (access_known) begin
      // The platform's own model ORs the write data into the old word, so it could never clear a bit.
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
    if (corrupt) begin
      for (int row = 0; row < WORD_DEPTH; row++) begin
        memory[row] <= 'x;
      end
    end
  end

endmodule
