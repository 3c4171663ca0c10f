// CRC-32 of the key, as partial XOR trees registered at S2 and finished for S3.
module fdir_crc32
  import fdir_pkg::*;
(
  input  logic core_clk,
  input  logic [KEY_BITS-1:0] key,
  output logic [31:0] crc                 // one cycle after key
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int PARTS = 8;
  localparam int PART_BITS = KEY_BITS / PARTS;

  // MATRIX
  // Bit 320i+b is set when key bit b enters crc[i]. The register is run once
  // per key bit, from bit 319 down, on masks instead of values. The matrix is
  // one flat vector, since Icarus takes no packed array as a parameter.
  function automatic logic [32*KEY_BITS-1:0] key_matrix();
    logic [32*KEY_BITS-1:0] state;
    logic [KEY_BITS-1:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i*KEY_BITS +: KEY_BITS] = '0;
    end
    for (int b = KEY_BITS - 1; b >= 0; b--) begin
      feedback = state[31*KEY_BITS +: KEY_BITS];
      feedback[b] = ~feedback[b];
      for (int i = 31; i > 0; i--) begin
        if (POLYNOMIAL[i]) begin
          state[i*KEY_BITS +: KEY_BITS] = state[(i-1)*KEY_BITS +: KEY_BITS] ^ feedback;
        end else begin
          state[i*KEY_BITS +: KEY_BITS] = state[(i-1)*KEY_BITS +: KEY_BITS];
        end
      end
      state[0 +: KEY_BITS] = feedback;
    end
    return state;
  endfunction

  // The CRC of an all-zero key, which carries the initial value.
  function automatic logic [31:0] zero_key_crc();
    logic [31:0] value;
    logic feedback;
    value = 32'hFFFF_FFFF;
    for (int b = 0; b < KEY_BITS; b++) begin
      feedback = value[31];
      value = {value[30:0], 1'b0};
      if (feedback) begin
        value = value ^ POLYNOMIAL;
      end
    end
    return value;
  endfunction

  localparam logic [32*KEY_BITS-1:0] KEY_MATRIX = key_matrix();
  localparam logic [31:0] ZERO_KEY_CRC = zero_key_crc();

  // S2 PARTIAL TREES
  logic [PARTS-1:0][31:0] partial_next;
  logic [PARTS-1:0][31:0] partial;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign partial_next[p][i] = ^(key[p*PART_BITS +: PART_BITS] & KEY_MATRIX[i*KEY_BITS + p*PART_BITS +: PART_BITS]);
    end
  end

  always_ff @(posedge core_clk) begin
    partial <= partial_next;
  end

  // FINAL XOR
  always_comb begin
    crc = ZERO_KEY_CRC;
    for (int p = 0; p < PARTS; p++) begin
      crc = crc ^ partial[p];
    end
  end

endmodule
