package fdir_model_pkg;
  import fdir_pkg::*;

  parameter bit REVISION_B = 1'b0;  // 1 models revision B, as eco/revision_b/tb.patch sets it

  // MISMATCH REPORTING
  int mismatches = 0;

  function automatic void mismatch(input string text);
    mismatches++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    if (mismatches >= 20) begin
      $display("BENCH FAIL after %0d mismatches", mismatches);
      $finish;
    end
  endfunction

  // HASH AND ROWS
  localparam bit [31:0] CRC32_POLYNOMIAL = 32'h04C1_1DB7;
  localparam bit [7:0] CRC8_POLYNOMIAL = 8'h07;

  function automatic bit [31:0] crc32_bits(input bit [31:0] start, input bit [KEY_BITS-1:0] key, input int top,
                                            input int bottom);
    bit [31:0] crc = start;
    for (int i = top; i >= bottom; i--) begin
      bit feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc ^= CRC32_POLYNOMIAL;
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc32(input bit [KEY_BITS-1:0] key);
    return crc32_bits(32'hFFFF_FFFF, key, KEY_BITS - 1, 0);
  endfunction

  function automatic bit [ROW_BITS-1:0] slice_row(input bit [31:0] crc, input int slice);
    bit [ROW_BITS-1:0] row;
    for (int j = 0; j < ROW_BITS; j++)
      row[j] = crc[(4 * slice + j) % 32];
    return row;
  endfunction

  // Replaces key[31:0] so that the key hashes to the given CRC. Feeding 32 bits into the register equals feeding
  // zeros into the register XORed with them, and a zero step can be run backwards, so the low word is solved exactly.
  function automatic bit [KEY_BITS-1:0] key_with_crc(input bit [KEY_BITS-1:0] key, input bit [31:0] crc);
    bit [31:0] upper = crc32_bits(32'hFFFF_FFFF, key, KEY_BITS - 1, 32);
    bit [31:0] state = crc;
    for (int i = 0; i < 32; i++) begin
      bit feedback = state[0];
      if (feedback)
        state ^= CRC32_POLYNOMIAL;
      state = {feedback, state[31:1]};
    end
    key[31:0] = upper ^ state;
    return key;
  endfunction

  function automatic bit [7:0] crc8_byte(input bit [7:0] crc, input bit [7:0] data);
    crc ^= data;
    for (int i = 0; i < 8; i++)
      crc = crc[7] ? ((crc << 1) ^ CRC8_POLYNOMIAL) : (crc << 1);
    return crc;
  endfunction

  // RANDOM NUMBERS
  // The bench draws from its own generator so that a run repeats exactly, whatever the simulator's seed.
  class fdir_random;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(input int limit);
      return int'(next32() % limit);
    endfunction

    function bit [KEY_BITS-1:0] key();
      bit [KEY_BITS-1:0] value;
      for (int i = 0; i < KEY_BITS / 32; i++)
        value[32 * i +: 32] = next32();
      return value;
    endfunction
  endclass

  // LOOKUP RESULT
  typedef struct packed {
    bit hit;
    bit [QUEUE_BITS-1:0] queue;
    bit [FILTER_ID_BITS-1:0] filter_id;
  } lookup_result_t;

  function automatic string result_text(input lookup_result_t result);
    return $sformatf("hit %0d queue %0d filter %0d", result.hit, result.queue, result.filter_id);
  endfunction

  // Revision B answers a fragment with port fields (flags bits 0 and 1) as a miss, whatever the table holds.
  function automatic bit forced_miss(input bit [FLAG_BITS-1:0] flags);
    return REVISION_B && flags[0] && flags[1];
  endfunction

  // TABLE MODEL
  typedef bit [KEY_BITS-1:0] key_queue_t [$];

  class fdir_table_model;
    bit [KEY_BITS-1:0] entry_key [SLICES][2][ROWS][WAYS];
    bit [QUEUE_BITS-1:0] entry_queue [SLICES][2][ROWS][WAYS];
    bit [FILTER_ID_BITS-1:0] entry_filter_id [SLICES][2][ROWS][WAYS];
    bit entry_valid [SLICES][2][ROWS][WAYS];
    bit [ROW_BITS-1:0] link [SLICES][ROWS][WAYS];  // level 0 only
    bit link_valid [SLICES][ROWS][WAYS];
    bit [ROWS-1:0] row_taken [SLICES];              // level-1 rows in use
    int count;
    bit [QUEUE_BITS-1:0] miss_queue;

    function new();
      core_reset();
    endfunction

    function void clear();
      for (int s = 0; s < SLICES; s++) begin
        row_taken[s] = '0;
        for (int level = 0; level < 2; level++)
          for (int r = 0; r < ROWS; r++)
            for (int w = 0; w < WAYS; w++)
              entry_valid[s][level][r][w] = 0;
        for (int r = 0; r < ROWS; r++)
          for (int w = 0; w < WAYS; w++)
            link_valid[s][r][w] = 0;
      end
      count = 0;
    endfunction

    function void core_reset();
      clear();
      miss_queue = '0;
    endfunction

    function int link_way(input int slice, input int row);
      for (int w = 0; w < WAYS; w++)
        if (link_valid[slice][row][w])
          return w;
      return -1;
    endfunction

    function int free_way(input int slice, input int level, input int row);
      for (int w = 0; w < WAYS; w++)
        if (!entry_valid[slice][level][row][w])
          return w;
      return -1;
    endfunction

    function bit row_empty(input int slice, input int level, input int row);
      for (int w = 0; w < WAYS; w++)
        if (entry_valid[slice][level][row][w])
          return 0;
      return 1;
    endfunction

    function bit find(input bit [KEY_BITS-1:0] key, output int slice, output int level, output int row,
                      output int way);
      bit [31:0] crc = crc32(key);
      for (int s = 0; s < SLICES; s++) begin
        int r0 = slice_row(crc, s);
        int lw = link_way(s, r0);
        for (int w = 0; w < WAYS; w++)
          if (entry_valid[s][0][r0][w] && entry_key[s][0][r0][w] == key) begin
            slice = s;
            level = 0;
            row = r0;
            way = w;
            return 1;
          end
        if (lw >= 0) begin
          int r1 = link[s][r0][lw];
          for (int w = 0; w < WAYS; w++)
            if (entry_valid[s][1][r1][w] && entry_key[s][1][r1][w] == key) begin
              slice = s;
              level = 1;
              row = r1;
              way = w;
              return 1;
            end
        end
      end
      return 0;
    endfunction

    function lookup_result_t lookup(input bit [KEY_BITS-1:0] key);
      lookup_result_t result;
      int slice, level, row, way;
      if (find(key, slice, level, row, way)) begin
        result.hit = 1;
        result.queue = entry_queue[slice][level][row][way];
        result.filter_id = entry_filter_id[slice][level][row][way];
      end else begin
        result.hit = 0;
        result.queue = miss_queue;
        result.filter_id = '0;
      end
      return result;
    endfunction

    function void place(input int slice, input int level, input int row, input int way,
                        input bit [KEY_BITS-1:0] key, input bit [QUEUE_BITS-1:0] queue,
                        input bit [FILTER_ID_BITS-1:0] filter_id);
      entry_key[slice][level][row][way] = key;
      entry_queue[slice][level][row][way] = queue;
      entry_filter_id[slice][level][row][way] = filter_id;
      entry_valid[slice][level][row][way] = 1;
      count++;
    endfunction

    function bit [2:0] insert(input bit [KEY_BITS-1:0] key, input bit [QUEUE_BITS-1:0] queue,
                              input bit [FILTER_ID_BITS-1:0] filter_id);
      bit [31:0] crc = crc32(key);
      int slice, level, row, way;
      if (find(key, slice, level, row, way))
        return RESULT_EXISTS;

      // level 0, lowest slice, lowest way
      for (int s = 0; s < SLICES; s++) begin
        int r0 = slice_row(crc, s);
        int w = free_way(s, 0, r0);
        if (w >= 0) begin
          place(s, 0, r0, w, key, queue, filter_id);
          if (free_way(s, 0, r0) < 0 && link_way(s, r0) < 0) begin
            int r1 = 0;
            while (row_taken[s][r1])
              r1++;
            row_taken[s][r1] = 1;
            link[s][r0][w] = r1;
            link_valid[s][r0][w] = 1;
          end
          return RESULT_DONE;
        end
      end

      // linked level-1 row
      for (int s = 0; s < SLICES; s++) begin
        int r0 = slice_row(crc, s);
        int lw = link_way(s, r0);
        if (lw >= 0) begin
          int r1 = link[s][r0][lw];
          int w = free_way(s, 1, r1);
          if (w >= 0) begin
            place(s, 1, r1, w, key, queue, filter_id);
            return RESULT_DONE;
          end
        end
      end
      return RESULT_FULL;
    endfunction

    function bit [2:0] delete(input bit [KEY_BITS-1:0] key);
      int slice, level, row, way;
      int r0, lw;
      if (!find(key, slice, level, row, way))
        return RESULT_NOT_FOUND;
      entry_valid[slice][level][row][way] = 0;
      count--;

      // unlink an empty chain
      r0 = slice_row(crc32(key), slice);
      lw = link_way(slice, r0);
      if (lw >= 0) begin
        int r1 = link[slice][r0][lw];
        if (row_empty(slice, 0, r0) && row_empty(slice, 1, r1)) begin
          link_valid[slice][r0][lw] = 0;
          row_taken[slice][r1] = 0;
        end
      end
      return RESULT_DONE;
    endfunction

    function bit [2:0] execute(input bit [2:0] code, input bit [KEY_BITS-1:0] key,
                               input bit [QUEUE_BITS-1:0] queue, input bit [FILTER_ID_BITS-1:0] filter_id,
                               input bit [QUEUE_BITS-1:0] new_miss_queue);
      case (code)
        CMD_NOP:
          return RESULT_DONE;
        CMD_INSERT:
          return insert(key, queue, filter_id);
        CMD_DELETE:
          return delete(key);
        CMD_CLEAR: begin
          clear();
          return RESULT_DONE;
        end
        CMD_SET_MISS_QUEUE: begin
          miss_queue = new_miss_queue;
          return RESULT_DONE;
        end
        default:
          return RESULT_INVALID;
      endcase
    endfunction

    function key_queue_t stored_keys();
      key_queue_t keys;
      for (int s = 0; s < SLICES; s++)
        for (int level = 0; level < 2; level++)
          for (int r = 0; r < ROWS; r++)
            for (int w = 0; w < WAYS; w++)
              if (entry_valid[s][level][r][w])
                keys.push_back(entry_key[s][level][r][w]);
      return keys;
    endfunction

    function int level1_entries();
      int total = 0;
      for (int s = 0; s < SLICES; s++)
        for (int r = 0; r < ROWS; r++)
          for (int w = 0; w < WAYS; w++)
            total += entry_valid[s][1][r][w];
      return total;
    endfunction
  endclass

  // REGISTER MODEL
  // Busy, core ready, a pending result and COUNT depend on the timing of the clock crossing, so each is held as
  // a known value or as unknown, and the bench settles them from what it reads.
  typedef enum int {
    EXPECT_LOW,
    EXPECT_HIGH,
    EXPECT_EITHER
  } expectation_t;

  class fdir_register_model;
    bit revision_b = REVISION_B;
    bit lookup_enable;
    bit frame_error;
    bit write_rejected;
    bit insert_failed;
    bit insert_failed_known;
    bit status_written;               // STATUS written while the pending command ran
    bit [2:0] result;
    bit result_known;
    bit [31:0] field [REG_COMMAND:REG_MISS_QUEUE];
    bit field_known [REG_COMMAND:REG_MISS_QUEUE];
    int count;
    bit count_known;
    expectation_t busy;
    expectation_t ready;
    bit command_pending;
    bit [2:0] pending_result;
    bit [2:0] pending_result_other;   // an earlier execution's result, after a core reset
    int pending_count;

    function new();
      for (int a = REG_COMMAND; a <= REG_MISS_QUEUE; a++)
        field_known[a] = 0;
      ring_reset();
    endfunction

    function void ring_reset();
      lookup_enable = 1;
      frame_error = 0;
      write_rejected = 0;
      insert_failed = 0;
      insert_failed_known = 1;
      result = RESULT_NONE;
      result_known = 1;
      count_known = 0;
      busy = EXPECT_EITHER;
      ready = EXPECT_EITHER;
      command_pending = 0;
    endfunction

    function void core_reset();
      count_known = 0;
      busy = EXPECT_EITHER;
      ready = EXPECT_EITHER;
    endfunction

    function bit is_field(input bit [7:0] address);
      return address >= REG_COMMAND && address <= REG_MISS_QUEUE;
    endfunction

    function bit [31:0] field_mask(input bit [7:0] address);
      case (address)
        REG_COMMAND:
          return 32'h0000_0007;
        REG_ENTRY:
          return 32'hFFFF_03FF;
        REG_MISS_QUEUE:
          return 32'h0000_03FF;
        default:
          return 32'hFFFF_FFFF;
      endcase
    endfunction

    // A committed write. Returns 1 when it starts a command.
    function bit write(input bit [7:0] address, input bit [31:0] data, input bit busy_now);
      case (1'b1)
        address == REG_CONTROL:
          lookup_enable = data[0];
        address == REG_STATUS: begin
          frame_error = 0;
          write_rejected = 0;
          insert_failed = 0;
          insert_failed_known = 1;
          status_written = command_pending;
        end
        is_field(address): begin
          if (busy_now) begin
            write_rejected = 1;
            return 0;
          end
          field[address] = data & field_mask(address);
          field_known[address] = 1;
          return address == REG_COMMAND;
        end
        default: ;
      endcase
      return 0;
    endfunction

    function bit [KEY_BITS-1:0] key();
      bit [KEY_BITS-1:0] value;
      for (int n = 0; n < 10; n++)
        value[32 * n +: 32] = field[REG_KEY0 + n];
      return value;
    endfunction

    function bit fields_known();
      for (int a = REG_COMMAND; a <= REG_MISS_QUEUE; a++)
        if (!field_known[a])
          return 0;
      return 1;
    endfunction

    function void start(input bit [2:0] command_result, input int new_count);
      command_pending = 1;
      pending_result = command_result;
      pending_result_other = command_result;
      pending_count = new_count;
      status_written = 0;
      busy = EXPECT_EITHER;
    endfunction

    // The pending command may set insert failed before busy falls.
    function bit may_fail_insert();
      return command_pending && field[REG_COMMAND][2:0] == CMD_INSERT &&
             (pending_result != RESULT_DONE || pending_result_other != RESULT_DONE);
    endfunction

    function void complete(input bit [2:0] result_read);
      result = result_read;
      result_known = 1;
      count = pending_count;
      count_known = 1;
      command_pending = 0;

      // A STATUS write during the command may have come before or after the set.
      if (revision_b && field[REG_COMMAND][2:0] == CMD_INSERT && result_read != RESULT_DONE) begin
        if (status_written)
          insert_failed_known = 0;
        else
          insert_failed = 1;
      end
      busy = EXPECT_LOW;
    endfunction

    function void check_bit(input string name, input bit value, input expectation_t expected);
      if (expected != EXPECT_EITHER && value != (expected == EXPECT_HIGH))
        mismatch($sformatf("STATUS %s read %0d, expected %0d", name, value, expected == EXPECT_HIGH));
    endfunction

    // Checks a value read from the ring and settles what the read shows.
    function void check_read(input bit [7:0] address, input bit [31:0] value);
      bit [31:0] expected;
      bit [31:0] mask = 32'hFFFF_FFFF;
      case (1'b1)
        address == REG_ID:
          expected = ID_VALUE;
        address == REG_CONTROL:
          expected = {31'b0, lookup_enable};
        address == REG_STATUS: begin
          bit busy_read = value[STATUS_BUSY];
          check_bit("busy", busy_read, busy);
          check_bit("core ready", value[STATUS_CORE_READY], ready);
          if (command_pending && !busy_read) begin
            bit [2:0] result_read = value[STATUS_RESULT_LSB +: 3];
            if (result_read != pending_result && result_read != pending_result_other)
              mismatch($sformatf("command result %0d, expected %0d", result_read, pending_result));
            complete(result_read);
          end
          if (revision_b && !insert_failed_known && !command_pending) begin
            insert_failed = value[STATUS_INSERT_FAILED];
            insert_failed_known = 1;
          end
          expected = {24'b0, revision_b && insert_failed, write_rejected, frame_error, result, 2'b00};
          mask = 32'hFFFF_FFFC;
          if (!result_known || busy_read)
            mask[STATUS_RESULT_LSB +: 3] = 3'b000;
          if (revision_b && !insert_failed && (!insert_failed_known || may_fail_insert()))
            mask[STATUS_INSERT_FAILED] = 0;
        end
        is_field(address): begin
          expected = field[address];
          if (!field_known[address])
            mask = ~field_mask(address);
        end
        address == REG_COUNT: begin
          expected = count;
          if (command_pending && value[COUNT_BITS-1:0] == pending_count)
            expected = pending_count;
          else if (!count_known)
            mask = 32'hFFFF_C000;
        end
        default:
          expected = 0;
      endcase
      if ((value & mask) != (expected & mask))
        mismatch($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h", address, value,
                           expected, mask));
    endfunction
  endclass

  // RING NODE MODEL
  typedef enum int {
    NODE_INITIAL,
    NODE_WAIT,
    NODE_SYNC,
    NODE_ADDRESS,
    NODE_ACTIVE,
    NODE_SHUTDOWN
  } node_state_t;

  typedef struct {
    int frame_byte;           // position in the frame, -1 outside a frame for this node
    bit replace;              // a data byte of a read reply
    bit replace_crc;          // the CRC byte of a read reply
    bit frame_end;
    bit write;
    bit crc_good;
    bit [31:0] data;
  } ring_event_t;

  class fdir_ring_node_model;
    node_state_t state;
    int frame_byte;
    bit [7:0] frame [FRAME_BYTES];
    bit [7:0] crc;
    bit write;

    function new();
      reset();
    endfunction

    function void reset();
      state = NODE_INITIAL;
      frame_byte = 0;
    endfunction

    function void command(input bit [3:0] code);
      frame_byte = 0;
      case (code)
        SYM_INITIALIZE, SYM_RESET:
          state = NODE_WAIT;
        SYM_SHUTDOWN:
          state = NODE_SHUTDOWN;
        SYM_ADDRESS:
          if (state != NODE_INITIAL && state != NODE_SHUTDOWN)
            state = NODE_ADDRESS;
        SYM_SYNC:
          if (state != NODE_INITIAL && state != NODE_SHUTDOWN)
            state = NODE_SYNC;
        default:
          if (state == NODE_SYNC || state == NODE_ADDRESS || state == NODE_ACTIVE)
            state = NODE_WAIT;
      endcase
    endfunction

    function ring_event_t step(input bit command_strobe, input bit data_strobe, input bit [7:0] data,
                               input bit [7:0] node_id);
      ring_event_t event_out;
      event_out = '{frame_byte: -1, default: 0};
      if (command_strobe) begin
        command(data[3:0]);
        return event_out;
      end
      if (!data_strobe)
        return event_out;

      case (state)
        NODE_SYNC:
          state = NODE_WAIT;
        NODE_ADDRESS:
          if (data == node_id) begin
            state = NODE_ACTIVE;
            frame_byte = 0;
            crc = crc8_byte(8'h00, data);
          end else begin
            state = NODE_WAIT;
          end
        NODE_ACTIVE: begin
          event_out.frame_byte = frame_byte;
          frame[frame_byte] = data;
          if (frame_byte == 1)
            write = data[0];
          if (frame_byte >= 2 && frame_byte <= 5 && !write)
            event_out.replace = 1;
          if (frame_byte < FRAME_BYTES - 1) begin
            crc = crc8_byte(crc, data);
            frame_byte++;
          end else begin
            event_out.frame_end = 1;
            event_out.replace_crc = !write;
            event_out.write = write;
            event_out.crc_good = data == crc;
            event_out.data = {frame[2], frame[3], frame[4], frame[5]};
            state = NODE_WAIT;
            frame_byte = 0;
          end
        end
        default: ;
      endcase
      return event_out;
    endfunction
  endclass

endpackage
