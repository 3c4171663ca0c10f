// Core side of the command handshake between the ring registers and the insert/delete engine.
module fdir_command_port (
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_enable,
  input  logic request,
  input  logic lookup_enable_ring,
  input  logic [2:0] field_code,
  input  logic [319:0] field_key,
  input  logic [9:0] field_queue,
  input  logic [15:0] field_filter_id,
  input  logic [9:0] field_miss_queue,
  output logic acknowledge,
  output logic core_busy,
  output logic core_ready,
  output logic [2:0] held_result,
  output logic [13:0] held_count,
  output logic lookup_enable,
  output logic command_start,
  output logic [2:0] command_code,
  output logic [319:0] command_key,
  output logic [9:0] command_queue,
  output logic [15:0] command_filter_id,
  output logic [9:0] command_miss_queue,
  input  logic engine_idle,
  input  logic engine_ready,
  input  logic command_done,
  input  logic [2:0] command_result,
  input  logic [13:0] entry_count
);

  // RING SYNCHRONIZERS
  logic request_sync;

  fdir_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk(core_clk),
    .reset(core_reset),
    .data_in(request),
    .data_out(request_sync)
  );

  fdir_sync #(.RESET_VALUE(1'b1)) u_lookup_enable_sync (
    .clk(core_clk),
    .reset(core_reset),
    .data_in(lookup_enable_ring),
    .data_out(lookup_enable)
  );

  // COMMAND START
  logic command_active;
  logic command_accept;
  logic command_finish;

  assign command_accept = request_sync & ~command_active & ~acknowledge & engine_idle & engine_ready;
  assign command_finish = command_done & command_active;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      command_start <= 1'b0;
    else
      command_start <= command_accept;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      command_active <= 1'b0;
    else if (command_accept)
      command_active <= 1'b1;
    else if (command_finish)
      command_active <= 1'b0;
  end

  // COMMAND FIELDS
  logic command_clk;

  // The fields are held by the ring while request is high and are sampled only on a start that follows
  // request_sync.
  fdir_clock_gate u_command_gate (
    .clk(core_clk),
    .enable(command_accept),
    .test_enable(scan_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_code <= field_code;
    command_key <= field_key;
    command_queue <= field_queue;
    command_filter_id <= field_filter_id;
    command_miss_queue <= field_miss_queue;
  end

  // ACKNOWLEDGE
  always_ff @(posedge core_clk) begin
    if (core_reset)
      acknowledge <= 1'b0;
    else if (command_finish)
      acknowledge <= request_sync;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // The ring samples these while acknowledge is high. They change only while it is low, and the core reset
  // leaves them alone.
  always_ff @(posedge core_clk) begin
    if (command_finish && !acknowledge) begin
      held_result <= command_result;
      held_count <= entry_count;
    end
  end

  // CORE STATUS
  always_ff @(posedge core_clk) begin
    if (core_reset)
      core_busy <= 1'b1;
    else
      core_busy <= command_accept | command_active | ~engine_idle | acknowledge;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      core_ready <= 1'b0;
    else
      core_ready <= engine_ready;
  end

endmodule
