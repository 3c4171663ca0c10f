// S1 registers of one group of key lanes, with the select between tuple and engine beat behind them.
module fdir_lane_select
#(
  parameter int WIDTH = 32
)
(
  input  logic core_clk,
  input  logic take_beat,                   // the engine's beat is taken in this cycle
  input  logic [WIDTH-1:0] tuple_lanes,
  input  logic [WIDTH-1:0] beat_lanes,
  output logic [WIDTH-1:0] lanes
);

  logic take_beat_s1;
  logic [WIDTH-1:0] tuple_lanes_s1;
  logic [WIDTH-1:0] beat_lanes_s1;

  always_ff @(posedge core_clk) begin
    take_beat_s1 <= take_beat;
    tuple_lanes_s1 <= tuple_lanes;
    beat_lanes_s1 <= beat_lanes;
  end

  assign lanes = take_beat_s1 ? beat_lanes_s1 : tuple_lanes_s1;

endmodule
