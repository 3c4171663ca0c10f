// Ring registers: identification, control, status, command fields and entry count.
module fdir_registers
  import fdir_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic scan_enable,
  input  logic [7:0] register_address,
  output logic [31:0] register_read_data,
  input  logic register_write,
  input  logic [31:0] register_write_data,
  input  logic frame_error,
  input  logic busy,
  input  logic fields_locked,                 // field and COMMAND writes are discarded
  input  logic status_core_ready,
  input  logic command_completed,             // result of a host command taken from the core
  input  logic count_update,
  input  logic [2:0] held_result,
  input  logic [13:0] held_count,
  output logic command_write,                 // starts a command
  output logic lookup_enable,
  output logic [2:0] command_code,
  output logic [319:0] field_key,
  output logic [9:0] field_queue,
  output logic [15:0] field_filter_id,
  output logic [9:0] field_miss_queue
);

  localparam int KEY_WORDS = KEY_BITS / 32;

  // WRITE DECODE
  logic field_address;
  logic field_write;
  logic field_rejected;
  logic control_write;
  logic status_write;
  logic entry_write;
  logic miss_queue_write;

  assign field_address = (register_address >= REG_COMMAND) & (register_address <= REG_MISS_QUEUE);
  assign field_write = register_write & field_address & ~fields_locked;
  assign field_rejected = register_write & field_address & fields_locked;
  assign command_write = field_write & (register_address == REG_COMMAND);
  assign entry_write = field_write & (register_address == REG_ENTRY);
  assign miss_queue_write = field_write & (register_address == REG_MISS_QUEUE);
  assign control_write = register_write & (register_address == REG_CONTROL);
  assign status_write = register_write & (register_address == REG_STATUS);

  // CONTROL
  logic control_clk;

  // The gate also opens during reset, so that the synchronous reset reaches the gated flop.
  fdir_clock_gate u_control_gate (
    .clk(ring_clk),
    .enable(control_write | ring_reset),
    .test_enable(scan_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (ring_reset)
      lookup_enable <= 1'b1;
    else
      lookup_enable <= register_write_data[0];
  end

  // STATUS
  logic [2:0] status_result;
  logic status_frame_error;
  logic status_write_rejected;
  logic [7:0] status;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      status_result <= RESULT_NONE;
    else if (command_completed)
      status_result <= held_result;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || status_write)
      status_frame_error <= 1'b0;
    else if (frame_error)
      status_frame_error <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || status_write)
      status_write_rejected <= 1'b0;
    else if (field_rejected)
      status_write_rejected <= 1'b1;
  end

  // Bit 7 reads zero here. Revision B sets it from command_completed, held_result and command_code, and
  // clears it with status_write, using spare cells only.
  assign status[STATUS_BUSY] = busy;
  assign status[STATUS_CORE_READY] = status_core_ready;
  assign status[STATUS_RESULT_LSB +: 3] = status_result;
  assign status[STATUS_FRAME_ERROR] = status_frame_error;
  assign status[STATUS_WRITE_REJECTED] = status_write_rejected;
  assign status[STATUS_INSERT_FAILED] = 1'b0;

  // COUNT
  logic [COUNT_BITS-1:0] entry_count;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      entry_count <= '0;
    else if (count_update)
      entry_count <= held_count;
  end

  // COMMAND FIELDS
  logic command_clk;
  logic entry_clk;
  logic miss_queue_clk;

  fdir_clock_gate u_command_gate (
    .clk(ring_clk),
    .enable(command_write),
    .test_enable(scan_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_code <= register_write_data[2:0];
  end

  for (genvar word = 0; word < KEY_WORDS; word++) begin : g_key
    logic key_write;
    logic key_clk;
    logic [31:0] key_word;

    assign key_write = field_write & (register_address == REG_KEY0 + 8'(word));

    fdir_clock_gate u_key_gate (
      .clk(ring_clk),
      .enable(key_write),
      .test_enable(scan_enable),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_word <= register_write_data;
    end

    assign field_key[32*word +: 32] = key_word;
  end

  fdir_clock_gate u_entry_gate (
    .clk(ring_clk),
    .enable(entry_write),
    .test_enable(scan_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    field_queue <= register_write_data[9:0];
    field_filter_id <= register_write_data[31:16];
  end

  fdir_clock_gate u_miss_queue_gate (
    .clk(ring_clk),
    .enable(miss_queue_write),
    .test_enable(scan_enable),
    .gated_clk(miss_queue_clk)
  );

  always_ff @(posedge miss_queue_clk) begin
    field_miss_queue <= register_write_data[9:0];
  end

  // READ
  always_comb begin
    register_read_data = '0;
    for (int word = 0; word < KEY_WORDS; word++) begin
      if (register_address == REG_KEY0 + 8'(word))
        register_read_data = field_key[32*word +: 32];
    end
    case (register_address)
      REG_ID: begin
        register_read_data = ID_VALUE;
      end
      REG_CONTROL: begin
        register_read_data[0] = lookup_enable;
      end
      REG_STATUS: begin
        register_read_data[7:0] = status;
      end
      REG_COMMAND: begin
        register_read_data[2:0] = command_code;
      end
      REG_ENTRY: begin
        register_read_data[9:0] = field_queue;
        register_read_data[31:16] = field_filter_id;
      end
      REG_MISS_QUEUE: begin
        register_read_data[9:0] = field_miss_queue;
      end
      REG_COUNT: begin
        register_read_data[COUNT_BITS-1:0] = entry_count;
      end
      default: begin
      end
    endcase
  end

endmodule
