module fdir_ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] node_id,
  output logic [7:0] ring_in_data,
  output logic       ring_in_data_strobe,
  output logic       ring_in_command_strobe,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_data_strobe,
  input  logic       ring_out_command_strobe
);
  import fdir_pkg::*;
  import fdir_model_pkg::*;

  typedef struct packed {
    bit command;
    bit data;
    bit [7:0] value;
  } symbol_t;

  localparam symbol_t IDLE = '{command: 0, data: 0, value: 8'h00};

  // SYMBOL QUEUE
  symbol_t queue [$];
  symbol_t sent = IDLE;             // driven at the last falling edge
  bit sent_queued = 0;
  longint queued_total = 0;
  longint checked_total = 0;
  bit checking = 0;                 // set by the bench once the node's reset has acted
  longint ring_cycle = 0;

  // FRAME OUTCOME
  fdir_ring_node_model node = new();
  bit [7:0] reply [4];
  int frames_ended = 0;             // frames for this node that reached the CRC byte
  bit [31:0] last_data;             // written data, or the value that a read returned

  // RESET SYNCHRONIZER MODEL
  bit [1:0] reset_sync = 2'b00;
  bit node_reset = 1;               // the node's registers are reset at the last rising edge
  bit reset_loose = 0;              // port asserted, synchronizer not through yet

  always @(posedge ring_clk) begin
    node_reset <= !reset_sync[1];
    reset_loose <= reset_sync[1] && !(ring_rst_n && reset_sync[0]);
    reset_sync <= {reset_sync[0], ring_rst_n};
  end

  // CHECK AND DRIVE
  // The node samples at the rising edge and answers one cycle later, so at each falling edge the output holds the
  // answer to the symbol driven at the previous falling edge.
  always @(negedge ring_clk) begin
    bit out_strobe;
    ring_event_t step;
    ring_cycle++;
    out_strobe = ring_out_data_strobe || ring_out_command_strobe;
    if (node_reset) begin
      node.reset();
      if (checking && out_strobe)
        mismatch("ring output strobe while the node is in reset");
    end else if (reset_loose && !out_strobe) begin
      node.reset();
    end else begin
      step = node.step(sent.command, sent.data, sent.value, node_id);
      if (checking)
        check_output(step);
    end
    if (sent_queued)
      checked_total++;

    if (queue.size() > 0) begin
      sent = queue.pop_front();
      sent_queued = 1;
    end else begin
      sent = '{command: 0, data: 0, value: ring_cycle[7:0]};
      sent_queued = 0;
    end
    ring_in_data = sent.value;
    ring_in_data_strobe = sent.data;
    ring_in_command_strobe = sent.command;
  end

  // A symbol with both strobes high leaves as a command, and an idle cycle repeats its byte.
  function automatic void check_output(input ring_event_t step);
    bit data_strobe = sent.data && !sent.command;
    if (ring_out_command_strobe != sent.command || ring_out_data_strobe != data_strobe) begin
      mismatch($sformatf("ring strobes command %0d data %0d, sent command %0d data %0d", ring_out_command_strobe,
                         ring_out_data_strobe, sent.command, sent.data));
      return;
    end
    if (step.replace) begin
      reply[step.frame_byte - 2] = ring_out_data;
    end else if (step.replace_crc) begin
      bit [7:0] crc = crc8_byte(8'h00, node_id);
      for (int i = 0; i < 2; i++)
        crc = crc8_byte(crc, node.frame[i]);
      for (int i = 0; i < 4; i++)
        crc = crc8_byte(crc, reply[i]);
      for (int i = 6; i < 8; i++)
        crc = crc8_byte(crc, node.frame[i]);
      if (!step.crc_good)
        crc = ~crc;
      if (ring_out_data != crc)
        mismatch($sformatf("read reply CRC 0x%02h, expected 0x%02h", ring_out_data, crc));
    end else if (ring_out_data != sent.value) begin
      mismatch($sformatf("ring forwarded 0x%02h, sent 0x%02h", ring_out_data, sent.value));
    end
    if (step.frame_end) begin
      frames_ended++;
      last_data = step.write ? step.data : {reply[0], reply[1], reply[2], reply[3]};
    end
  endfunction

  // SYMBOLS
  task automatic send(input bit command, input bit data, input bit [7:0] value);
    queue.push_back('{command: command, data: data, value: value});
    queued_total++;
  endtask

  task automatic send_command(input bit [3:0] code, input bit [3:0] upper = 4'h0);
    send(1, 0, {upper, code});
  endtask

  task automatic send_data(input bit [7:0] value);
    send(0, 1, value);
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles)
      send(0, 0, 8'hC3);
  endtask

  task automatic wait_sent();
    while (checked_total < queued_total)
      @(negedge ring_clk);
  endtask

  // Drops what is not sent yet, for a ring reset in mid-frame.
  task automatic flush();
    queued_total -= queue.size();
    queue.delete();
  endtask

  // FRAMES
  // Bytes 0 to 7 of a frame, most significant first; the CRC byte is computed here.
  task automatic send_frame(input bit [7:0] target, input bit [63:0] bytes, input bit corrupt_crc = 0);
    bit [7:0] crc = crc8_byte(8'h00, target);
    send_command(SYM_ADDRESS);
    send_data(target);
    for (int i = 7; i >= 0; i--) begin
      send_data(bytes[8 * i +: 8]);
      crc = crc8_byte(crc, bytes[8 * i +: 8]);
    end
    send_data(corrupt_crc ? ~crc : crc);
  endtask

  function automatic bit [63:0] frame_bytes(input bit [7:0] address, input bit [7:0] access, input bit [31:0] data,
                                            input bit [15:0] reserved = 16'h0000);
    return {address, access, data, reserved};
  endfunction

  // Sends one frame to the given node and waits until it has passed. Returns whether this node answered it.
  task automatic transfer(input bit [7:0] target, input bit [63:0] bytes, input bit corrupt_crc, output bit answered);
    int ended = frames_ended;
    send_frame(target, bytes, corrupt_crc);
    wait_sent();
    answered = frames_ended != ended;
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] data, output bit answered,
                                input bit corrupt_crc = 0);
    transfer(node_id, frame_bytes(address, 8'h01, data), corrupt_crc, answered);
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] data, output bit answered,
                               input bit corrupt_crc = 0);
    transfer(node_id, frame_bytes(address, 8'h00, 32'h0), corrupt_crc, answered);
    data = last_data;
  endtask

endmodule
