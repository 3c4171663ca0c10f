// Map of the free level-1 rows of one slice, with its lowest free row.
module fdir_row_map
  import fdir_pkg::*;
(
  input  logic clk,
  input  logic scan_enable,
  input  logic update,                              // mark one row
  input  logic [ROW_BITS-1:0] row,
  input  logic free,                                // 1 free, 0 used
  output logic [ROW_BITS-1:0] lowest_free_row       // two cycles after the map changes
);

  localparam int GROUP_ROWS = 16;
  localparam int GROUPS = ROWS / GROUP_ROWS;
  localparam int INDEX_BITS = $clog2(GROUP_ROWS);

  function automatic logic [INDEX_BITS-1:0] lowest_index(input logic [GROUP_ROWS-1:0] bits);
    lowest_index = '0;
    for (int index = GROUP_ROWS - 1; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_index = INDEX_BITS'(index);
      end
    end
  endfunction

  // MAP

  logic map_clk;
  logic [ROWS-1:0] row_free;                        // not reset, the clear after reset frees every row

  fdir_clock_gate u_map_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_enable),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    row_free[row] <= free;
  end

  // LOWEST FREE ROW IN EACH GROUP

  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_lowest;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group] <= |row_free[group * GROUP_ROWS +: GROUP_ROWS];
      group_lowest[group] <= lowest_index(row_free[group * GROUP_ROWS +: GROUP_ROWS]);
    end
  end

  // LOWEST FREE GROUP

  logic [INDEX_BITS-1:0] first_group;

  assign first_group = lowest_index(group_free);

  always_ff @(posedge clk) begin
    lowest_free_row <= {first_group, group_lowest[first_group]};
  end

endmodule
