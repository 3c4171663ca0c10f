// Ring clock domain: the ring node, its registers and the ring side of the command handshake.
module fdir_ring (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic scan_enable,
  input  logic [7:0] ring_node_id,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_data_strobe,
  input  logic ring_in_command_strobe,
  output logic [7:0] ring_out_data,
  output logic ring_out_data_strobe,
  output logic ring_out_command_strobe,
  output logic request,
  output logic lookup_enable,
  output logic [2:0] field_code,
  output logic [319:0] field_key,
  output logic [9:0] field_queue,
  output logic [15:0] field_filter_id,
  output logic [9:0] field_miss_queue,
  input  logic acknowledge,
  input  logic core_busy,
  input  logic core_ready,
  input  logic [2:0] held_result,
  input  logic [13:0] held_count
);

  logic [7:0] register_address;
  logic [31:0] register_read_data;
  logic register_write;
  logic [31:0] register_write_data;
  logic frame_error;
  logic busy;
  logic fields_locked;
  logic status_core_ready;
  logic command_completed;
  logic count_update;
  logic command_write;
  logic [2:0] command_code;

  fdir_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_node_id(ring_node_id),
    .ring_in_data(ring_in_data),
    .ring_in_data_strobe(ring_in_data_strobe),
    .ring_in_command_strobe(ring_in_command_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_data_strobe(ring_out_data_strobe),
    .ring_out_command_strobe(ring_out_command_strobe),
    .register_address(register_address),
    .register_read_data(register_read_data),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .frame_error(frame_error)
  );

  fdir_registers u_registers (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .scan_enable(scan_enable),
    .register_address(register_address),
    .register_read_data(register_read_data),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .frame_error(frame_error),
    .busy(busy),
    .fields_locked(fields_locked),
    .status_core_ready(status_core_ready),
    .command_completed(command_completed),
    .count_update(count_update),
    .held_result(held_result),
    .held_count(held_count),
    .command_write(command_write),
    .lookup_enable(lookup_enable),
    .command_code(command_code),
    .field_key(field_key),
    .field_queue(field_queue),
    .field_filter_id(field_filter_id),
    .field_miss_queue(field_miss_queue)
  );

  fdir_ring_handshake u_handshake (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .command_write(command_write),
    .command_code(command_code),
    .busy(busy),
    .fields_locked(fields_locked),
    .status_core_ready(status_core_ready),
    .command_completed(command_completed),
    .count_update(count_update),
    .request(request),
    .field_code(field_code),
    .acknowledge(acknowledge),
    .core_busy(core_busy),
    .core_ready(core_ready)
  );

endmodule
