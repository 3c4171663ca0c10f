// Register ring node that forwards every symbol and answers the frames addressed to it.
module fdir_ring_node
  import fdir_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic [7:0] ring_node_id,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_data_strobe,
  input  logic ring_in_command_strobe,
  output logic [7:0] ring_out_data,
  output logic ring_out_data_strobe,
  output logic ring_out_command_strobe,
  output logic [7:0] register_address,        // frame byte 0
  input  logic [31:0] register_read_data,     // value at register_address
  output logic register_write,                // in the cycle byte 8 arrives with a good CRC
  output logic [31:0] register_write_data,    // frame bytes 2 to 5
  output logic frame_error                    // in the cycle byte 8 arrives with a bad CRC
);

  typedef enum logic [2:0] {
    STATE_INITIAL,
    STATE_WAIT,
    STATE_SYNC,
    STATE_ADDRESS,
    STATE_ACTIVE,
    STATE_SHUTDOWN
  } node_state_t;

  localparam logic [3:0] LAST_BYTE = 4'(FRAME_BYTES - 1);

  function automatic logic [7:0] crc8_next(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[7])
        value = {value[6:0], 1'b0} ^ 8'h07;
      else
        value = {value[6:0], 1'b0};
    end
    return value;
  endfunction

  node_state_t state;
  logic [3:0] byte_count;                     // next frame byte
  logic [7:0] frame_address;
  logic frame_is_write;
  logic [31:0] frame_data;                    // captured register value, then the received data bytes
  logic [7:0] received_crc;                   // over the bytes as received
  logic [7:0] sent_crc;                       // over the bytes as sent

  // SYMBOL DECODE
  logic command_symbol;
  logic data_byte;
  logic [3:0] command_code;
  logic frame_byte;
  logic last_byte;
  logic data_field;
  logic crc_good;
  logic replace_data;
  logic replace_crc;
  logic [7:0] sent_byte;

  // A symbol that arrives at an edge at which the synchronized ring reset is asserted is not taken: no register
  // of the node or behind it acts on it, and the reset acts alone.
  assign command_symbol = ring_in_command_strobe & ~ring_reset;
  assign data_byte = ring_in_data_strobe & ~ring_in_command_strobe & ~ring_reset;
  assign command_code = ring_in_data[3:0];
  assign frame_byte = data_byte & (state == STATE_ACTIVE);
  assign last_byte = frame_byte & (byte_count == LAST_BYTE);
  assign data_field = (byte_count >= 4'd2) & (byte_count <= 4'd5);
  assign crc_good = received_crc == ring_in_data;

  // READ REPLACEMENT
  assign replace_data = frame_byte & ~frame_is_write & data_field;
  assign replace_crc = last_byte & ~frame_is_write;

  always_comb begin
    if (replace_data)
      sent_byte = frame_data[31:24];
    else if (replace_crc)
      sent_byte = sent_crc ^ {8{~crc_good}};
    else
      sent_byte = ring_in_data;
  end

  // COMMIT
  assign register_address = frame_address;
  assign register_write = last_byte & frame_is_write & crc_good;
  assign register_write_data = frame_data;
  assign frame_error = last_byte & ~crc_good;

  // NODE STATE
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= STATE_INITIAL;
    end else if (command_symbol) begin
      case (command_code)
        SYM_INITIALIZE,
        SYM_RESET: begin
          state <= STATE_WAIT;
        end
        SYM_SHUTDOWN: begin
          state <= STATE_SHUTDOWN;
        end
        SYM_ADDRESS: begin
          if (state != STATE_INITIAL && state != STATE_SHUTDOWN)
            state <= STATE_ADDRESS;
        end
        SYM_SYNC: begin
          if (state != STATE_INITIAL && state != STATE_SHUTDOWN)
            state <= STATE_SYNC;
        end
        default: begin
          if (state == STATE_SYNC || state == STATE_ADDRESS || state == STATE_ACTIVE)
            state <= STATE_WAIT;
        end
      endcase
    end else if (data_byte) begin
      case (state)
        STATE_SYNC: begin
          state <= STATE_WAIT;
        end
        STATE_ADDRESS: begin
          if (ring_in_data == ring_node_id)
            state <= STATE_ACTIVE;
          else
            state <= STATE_WAIT;
        end
        STATE_ACTIVE: begin
          if (byte_count == LAST_BYTE)
            state <= STATE_WAIT;
        end
        default: begin
        end
      endcase
    end
  end

  // A command symbol clears the count, which restarts any frame that it cuts.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      byte_count <= '0;
    else if (command_symbol || last_byte)
      byte_count <= '0;
    else if (frame_byte)
      byte_count <= byte_count + 4'd1;
  end

  // FRAME FIELDS
  always_ff @(posedge ring_clk) begin
    if (frame_byte && byte_count == 4'd0)
      frame_address <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (frame_byte && byte_count == 4'd1)
      frame_is_write <= ring_in_data[0];
  end

  // The register value is captured at byte 1 and shifted out, and the received bytes shift in behind it.
  always_ff @(posedge ring_clk) begin
    if (frame_byte && byte_count == 4'd1)
      frame_data <= register_read_data;
    else if (frame_byte && data_field)
      frame_data <= {frame_data[23:0], ring_in_data};
  end

  // FRAME CRC
  always_ff @(posedge ring_clk) begin
    if (data_byte && state == STATE_ADDRESS) begin
      received_crc <= crc8_next(8'h00, ring_in_data);
      sent_crc <= crc8_next(8'h00, ring_in_data);
    end else if (frame_byte && !last_byte) begin
      received_crc <= crc8_next(received_crc, ring_in_data);
      sent_crc <= crc8_next(sent_crc, sent_byte);
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_data <= '0;
      ring_out_data_strobe <= 1'b0;
      ring_out_command_strobe <= 1'b0;
    end else begin
      ring_out_data <= sent_byte;
      ring_out_data_strobe <= data_byte;
      ring_out_command_strobe <= command_symbol;
    end
  end

endmodule
