// Ring side of the command handshake with the core, including the count refresh after either reset.
module fdir_ring_handshake
  import fdir_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic command_write,                 // COMMAND written while the fields are not locked
  input  logic [2:0] command_code,            // COMMAND register
  output logic busy,
  output logic fields_locked,                 // field and COMMAND writes are discarded
  output logic status_core_ready,
  output logic command_completed,             // a host command's result is taken
  output logic count_update,                  // any result is taken, host command or refresh
  output logic request,
  output logic [2:0] field_code,
  input  logic acknowledge,
  input  logic core_busy,
  input  logic core_ready
);

  // CORE STATUS SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_busy_sync;
  logic core_ready_sync;

  // Acknowledge and core busy reset to 1. After a ring reset the ring waits until the core is seen idle and
  // never takes an old acknowledge.
  fdir_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  fdir_sync #(.RESET_VALUE(1'b1)) u_core_busy_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(core_busy),
    .data_out(core_busy_sync)
  );

  fdir_sync #(.RESET_VALUE(1'b0)) u_core_ready_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(core_ready),
    .data_out(core_ready_sync)
  );

  // HANDSHAKE CONTROL
  logic refresh_pending;                      // COUNT must be refreshed by a no-op
  logic refresh_request;                      // the raised request is the no-op
  logic command_held;                         // COMMAND written during a refresh, raised after it
  logic count_refreshed;
  logic core_ready_previous;
  logic core_ready_rise;
  logic take;
  logic core_idle;
  logic raise_command;
  logic raise_refresh;
  logic raise_held;

  // A COMMAND written while busy is 0 is raised at once. One written while busy is 1 (the fields are then not
  // locked, so only a refresh makes busy) is held and raised once the core is idle and no refresh is pending.
  assign core_ready_rise = core_ready_sync & ~core_ready_previous;
  assign take = request & acknowledge_sync;
  assign core_idle = busy & ~request & ~acknowledge_sync & ~core_busy_sync;
  assign raise_command = command_write & ~busy;
  assign raise_refresh = core_idle & refresh_pending;
  assign raise_held = core_idle & ~refresh_pending & command_held;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      request <= 1'b0;
    else if (raise_command || raise_refresh || raise_held)
      request <= 1'b1;
    else if (take)
      request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      busy <= 1'b1;
    else if (command_write || refresh_pending || command_held)
      busy <= 1'b1;
    else if (core_idle && !core_ready_rise)
      busy <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      command_held <= 1'b0;
    else if (command_write && busy)
      command_held <= 1'b1;
    else if (raise_held)
      command_held <= 1'b0;
  end

  // The core takes the fields at the start of every request. Only a host command uses them: the refresh's no-op
  // takes them and uses none. So the fields are locked from a COMMAND write until the core is idle after that
  // command, and after a ring reset until the core is first seen idle, since a command from before the reset may
  // still be running. A refresh does not lock them.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || command_write)
      fields_locked <= 1'b1;
    else if (core_idle && !command_held)
      fields_locked <= 1'b0;
  end

  // A rise of core ready at the same edge as the raise is covered by that no-op, since the core runs it afterwards.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      refresh_pending <= 1'b1;
    else if (raise_refresh)
      refresh_pending <= 1'b0;
    else if (core_ready_rise)
      refresh_pending <= 1'b1;
  end

  // Not reset, because a ring reset must not change field_code while the core may still be sampling it. It changes
  // only at a raise, while request is low and the core idle.
  always_ff @(posedge ring_clk) begin
    if (raise_command || raise_refresh || raise_held)
      refresh_request <= raise_refresh;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      core_ready_previous <= 1'b0;
    else
      core_ready_previous <= core_ready_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || !core_ready_sync)
      count_refreshed <= 1'b0;
    else if (take && refresh_request && !refresh_pending && !core_ready_rise)
      count_refreshed <= 1'b1;
  end

  // OUTPUTS
  assign status_core_ready = core_ready_sync & count_refreshed;
  assign command_completed = take & ~refresh_request;
  assign count_update = take;
  assign field_code = refresh_request ? CMD_NOP : command_code;

endmodule
