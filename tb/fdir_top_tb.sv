module fdir_top_tb;
  import fdir_pkg::*;
  import fdir_model_pkg::*;

  localparam bit [7:0] NODE_ID = 8'h5A;
  localparam int SLOTS = 64;                // tuples in flight, indexed by tag bits 5..0
  localparam int CANDIDATES = 8;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // CLOCKS AND RESETS
  real core_period = 0.8;
  real ring_period = 5.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // RESET DRIVERS
  // Class methods stage a reset level and trigger its event, and these processes drive the ports. Verilator does not
  // order netlist logic after a write made inside a class method, so a gate behind a reset port would keep a stale
  // value.
  logic next_core_rst_n = 1'b0;
  logic next_ring_rst_n = 1'b0;
  event drive_core_reset;
  event drive_ring_reset;

  always @(drive_core_reset)
    core_rst_n = next_core_rst_n;

  always @(drive_ring_reset)
    ring_rst_n = next_ring_rst_n;

  // DESIGN
  logic tuple_valid = 1'b0;
  logic [KEY_BITS-1:0] tuple_key = '0;
  logic [TAG_BITS-1:0] tuple_tag = '0;
  logic [FLAG_BITS-1:0] tuple_flags = '0;
  logic result_valid;
  logic result_hit;
  logic [QUEUE_BITS-1:0] result_queue;
  logic [FILTER_ID_BITS-1:0] result_filter_id;
  logic [TAG_BITS-1:0] result_tag;
  logic [FLAG_BITS-1:0] result_flags;
  logic [7:0] ring_in_data;
  logic ring_in_data_strobe;
  logic ring_in_command_strobe;
  logic [7:0] ring_out_data;
  logic ring_out_data_strobe;
  logic ring_out_command_strobe;
  logic [SCAN_CHAINS-1:0] scan_out;

  fdir_top dut (
    .core_clk               (core_clk),
    .ring_clk               (ring_clk),
    .core_rst_n             (core_rst_n),
    .ring_rst_n             (ring_rst_n),
    .tuple_valid            (tuple_valid),
    .tuple_key              (tuple_key),
    .tuple_tag              (tuple_tag),
    .tuple_flags            (tuple_flags),
    .result_valid           (result_valid),
    .result_hit             (result_hit),
    .result_queue           (result_queue),
    .result_filter_id       (result_filter_id),
    .result_tag             (result_tag),
    .result_flags           (result_flags),
    .ring_in_data           (ring_in_data),
    .ring_in_data_strobe    (ring_in_data_strobe),
    .ring_in_command_strobe (ring_in_command_strobe),
    .ring_out_data          (ring_out_data),
    .ring_out_data_strobe   (ring_out_data_strobe),
    .ring_out_command_strobe(ring_out_command_strobe),
    .ring_node_id           (NODE_ID),
    .scan_enable            (1'b0),
    .scan_mode              (1'b0),
    .scan_in                ({SCAN_CHAINS{1'b0}}),
    .scan_out               (scan_out)
  );

  fdir_ring_host host (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .node_id                (NODE_ID),
    .ring_in_data           (ring_in_data),
    .ring_in_data_strobe    (ring_in_data_strobe),
    .ring_in_command_strobe (ring_in_command_strobe),
    .ring_out_data          (ring_out_data),
    .ring_out_data_strobe   (ring_out_data_strobe),
    .ring_out_command_strobe(ring_out_command_strobe)
  );

  // MODELS
  fdir_table_model filters = new();
  fdir_register_model registers = new();
  fdir_random random = new(64'd1);
  string test_name = "workload";
  bit revision_b = 0;
  bit verbose = 0;

  // LOOKUP TRAFFIC
  typedef struct {
    bit present;
    bit may_drop;                           // in flight when the core reset was asserted
    longint cycle;
    bit [TAG_BITS-1:0] tag;
    bit [FLAG_BITS-1:0] flags;
    bit [KEY_BITS-1:0] key;
    int candidates;
    lookup_result_t candidate [CANDIDATES];
  } tuple_record_t;

  tuple_record_t slot [SLOTS];
  longint cycle = 0;
  bit checking = 0;
  bit traffic_on = 0;
  int idle_every = 21;                      // one idle cycle in this many, 0 for back-to-back tuples
  longint drop_until_cycle = -1;            // tuples up to this cycle meet the core reset
  longint force_until_cycle = -1;           // tuples in every cycle up to this one
  bit [KEY_BITS-1:0] lookup_keys [$];
  bit [KEY_BITS-1:0] directed_keys [$];

  // Alternatives allowed while a command is between its COMMAND write and the STATUS read that shows it done.
  bit key_window = 0;
  bit [KEY_BITS-1:0] window_key;
  lookup_result_t window_before;
  bit clear_window = 0;
  bit queue_window = 0;
  bit [QUEUE_BITS-1:0] window_old_queue;
  bit lookup_enable_core = 1;
  longint enable_settle_cycle = -1;

  longint measure_start = NEVER;
  longint measure_end = NEVER;
  longint measured_results = 0;
  int latency_max = 0;

  // Lookups that a test judges itself. Their results are collected here instead of being matched against the model.
  bit [KEY_BITS-1:0] probe_keys [$];        // sent ahead of every other key
  bit [KEY_BITS-1:0] probe_watch [$];
  bit [KEY_BITS-1:0] probe_seen_keys [$];
  lookup_result_t probe_seen [$];

  function automatic bit [KEY_BITS-1:0] pick_key();
    bit [KEY_BITS-1:0] key;
    int choice = random.below(10);
    if (probe_keys.size() > 0)
      return probe_keys.pop_front();
    if (directed_keys.size() > 0)
      return directed_keys.pop_front();
    if (lookup_keys.size() == 0 || choice >= 8)
      return random.key();
    key = lookup_keys[random.below(lookup_keys.size())];
    if (choice >= 6) begin
      int bit_index = random.below(KEY_BITS);
      key[bit_index] = !key[bit_index];
    end
    return key;
  endfunction

  function automatic void add_candidate(inout tuple_record_t record, input lookup_result_t result);
    for (int i = 0; i < record.candidates; i++)
      if (record.candidate[i] == result)
        return;
    record.candidate[record.candidates] = result;
    record.candidates++;
  endfunction

  function automatic void add_outcome(inout tuple_record_t record, input lookup_result_t result);
    if (!result.hit && queue_window)
      add_candidate(record, '{hit: 0, queue: window_old_queue, filter_id: 0});
    add_candidate(record, result);
  endfunction

  function automatic void predict(inout tuple_record_t record);
    lookup_result_t miss = '{hit: 0, queue: filters.miss_queue, filter_id: 0};
    bit settling = cycle <= enable_settle_cycle;
    bit enabled = lookup_enable_core || settling;
    bit disabled = !lookup_enable_core || settling;
    if (revision_b && record.flags[1:0] == 2'b11) begin
      enabled = 0;
      disabled = 1;
    end
    record.candidates = 0;
    if (disabled)
      add_outcome(record, miss);
    if (enabled) begin
      add_outcome(record, filters.lookup(record.key));
      if (key_window && record.key == window_key)
        add_outcome(record, window_before);
      if (clear_window)
        add_outcome(record, miss);
    end
  endfunction

  function automatic void drive_tuple();
    bit valid = traffic_on && (idle_every == 0 || cycle % idle_every != 0 || cycle <= force_until_cycle);
    int index = int'(cycle % SLOTS);
    slot[index].present = 0;
    if (valid) begin
      tuple_record_t record;
      bit [31:0] draw = random.next32();
      record.key = pick_key();
      record.flags = draw[7:0];
      record.tag = {draw[25:16], index[5:0]};
      record.cycle = cycle;
      record.may_drop = 0;
      record.present = core_rst_n && cycle > drop_until_cycle;
      record.candidates = 0;
      if (watched(record.key))
        record.flags[1:0] = 2'b00;          // never a forced miss in revision B
      if (record.present)
        predict(record);
      slot[index] = record;
      tuple_key = record.key;
      tuple_tag = record.tag;
      tuple_flags = record.flags;
    end
    tuple_valid = valid;
  endfunction

  function automatic bit watched(input bit [KEY_BITS-1:0] key);
    foreach (probe_watch[i])
      if (probe_watch[i] == key)
        return 1;
    return 0;
  endfunction

  function automatic void check_result();
    longint due = cycle - LATENCY;
    lookup_result_t seen = '{hit: result_hit, queue: result_queue, filter_id: result_filter_id};
    if (result_valid) begin
      int index = int'(result_tag[5:0]);
      if (!slot[index].present || slot[index].tag != result_tag) begin
        mismatch($sformatf("result with tag 0x%04h in cycle %0d belongs to no tuple in flight", result_tag, cycle));
      end else begin
        tuple_record_t record = slot[index];
        int latency = int'(cycle - record.cycle);
        bit found = 0;
        slot[index].present = 0;
        if (cycle >= measure_start && cycle < measure_end)
          measured_results++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          mismatch($sformatf("tuple of cycle %0d answered after %0d cycles", record.cycle, latency));
        if (result_flags != record.flags)
          mismatch($sformatf("tuple of cycle %0d: flags 0x%02h, sent 0x%02h", record.cycle, result_flags,
                             record.flags));
        if (watched(record.key)) begin
          probe_seen_keys.push_back(record.key);
          probe_seen.push_back(seen);
        end else begin
          for (int i = 0; i < record.candidates; i++)
            found |= record.candidate[i] == seen;
          if (!found)
            mismatch($sformatf("tuple of cycle %0d (key %h): %s, expected %s", record.cycle, record.key[63:0],
                               result_text(seen), result_text(record.candidate[0])));
        end
      end
    end else if (result_hit || result_queue != 0 || result_filter_id != 0 || result_tag != 0 || result_flags != 0) begin
      mismatch($sformatf("result outputs not zero in cycle %0d while result_valid is low", cycle));
    end
    if (due > 0) begin
      int index = int'(due % SLOTS);
      if (slot[index].present && slot[index].cycle == due) begin
        if (!slot[index].may_drop)
          mismatch($sformatf("no result for the tuple of cycle %0d", due));
        slot[index].present = 0;
      end
    end
  endfunction

  initial
    foreach (slot[i])
      slot[i].present = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (checking)
      check_result();
    drive_tuple();
  end

  // TEST SEQUENCES
  // The sequences are methods of a class because Verilator inlines a module task at every call, which made the
  // bench too large to compile.
  class fdir_bench;

    // RESETS
    function automatic void drive_core_rst_n(input bit level);
      next_core_rst_n = level;
      -> drive_core_reset;
    endfunction

    function automatic void drive_ring_rst_n(input bit level);
      next_ring_rst_n = level;
      -> drive_ring_reset;
    endfunction

    task automatic assert_core_reset();
      @(negedge core_clk);
      #(core_period / 4);
      drive_core_rst_n(1'b0);
      for (int i = 0; i < SLOTS; i++)
        slot[i].may_drop = 1;
      filters.core_reset();
      registers.core_reset();
      clear_window = 0;
      queue_window = 0;
      if (registers.command_pending)
        replay_command();
    endtask

    task automatic release_core_reset();
      @(negedge core_clk);
      #(core_period / 4);
      drive_core_rst_n(1'b1);
      drop_until_cycle = cycle + 1;
      force_until_cycle = cycle + 4;
    endtask

    task automatic assert_ring_reset();
      @(negedge ring_clk);
      #(ring_period / 4);
      drive_ring_rst_n(1'b0);
      host.flush();
      registers.ring_reset();
      if (!lookup_enable_core) begin
        enable_settle_cycle = NEVER;
        lookup_enable_core = 1;
      end
    endtask

    // A data byte goes in the last cycle of the reset, which the node must drop, and the initialize symbol in the
    // first cycle after it.
    task automatic release_ring_reset();
      @(negedge ring_clk);
      #(ring_period / 4);
      drive_ring_rst_n(1'b1);
      #(ring_period / 2);
      host.send_data(8'hA5);
      host.send_command(SYM_INITIALIZE);
      host.wait_sent();
      if (enable_settle_cycle == NEVER)
        enable_settle_cycle = cycle + settle_cycles();
    endtask

    function automatic longint settle_cycles();
      return longint'($ceil(3.0 * ring_period / core_period)) + 8;
    endfunction

    task automatic core_cycles(input int count);
      repeat (count)
        @(negedge core_clk);
    endtask

    task automatic ring_cycles(input int count);
      repeat (count)
        @(negedge ring_clk);
    endtask

    // RUN CONTROL
    // Stops the tuples and checks that every one presented has its result, so that a test can follow another.
    task automatic drain();
      traffic_on = 0;
      core_cycles(LATENCY + 4);
      for (int i = 0; i < SLOTS; i++)
        if (slot[i].present && !slot[i].may_drop)
          mismatch($sformatf("no result for the tuple of cycle %0d", slot[i].cycle));
    endtask

    task automatic end_run();
      drain();
      if (mismatches == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches", mismatches);
      $finish;
    endtask

    task automatic fail_run(input string text);
      $display("BENCH FAIL %s", text);
      $finish;
    endtask

    // HOST ACCESS
    task automatic ring_write(input bit [7:0] address, input bit [31:0] data, input bit busy_now = 0);
      bit answered;
      host.write_register(address, data, answered);
      if (!answered)
        fail_run($sformatf("bench sent a write to 0x%02h that the node cannot answer", address));
      void'(registers.write(address, data, busy_now));
    endtask

    task automatic ring_read(input bit [7:0] address, output bit [31:0] value);
      bit answered;
      host.read_register(address, value, answered);
      if (!answered)
        fail_run($sformatf("bench sent a read of 0x%02h that the node cannot answer", address));
      registers.check_read(address, value);
    endtask

    task automatic write_field(input bit [7:0] address, input bit [31:0] data);
      if (registers.busy != EXPECT_LOW)
        fail_run($sformatf("bench wrote field 0x%02h with busy not known low", address));
      if (!registers.field_known[address] || registers.field[address] != (data & registers.field_mask(address)))
        ring_write(address, data, 0);
    endtask

    task automatic load_key(input bit [KEY_BITS-1:0] key);
      for (int n = 0; n < 10; n++)
        write_field(REG_KEY0 + 8'(n), key[32 * n +: 32]);
    endtask

    task automatic load_entry(input bit [QUEUE_BITS-1:0] queue, input bit [FILTER_ID_BITS-1:0] filter_id);
      write_field(REG_ENTRY, {filter_id, 6'b0, queue});
    endtask

    // COMMANDS
    bit [2:0] last_result;
    bit check_count = 1;                      // read COUNT after every command

    function automatic bit [2:0] apply_command(input bit [2:0] code);
      bit [KEY_BITS-1:0] key = registers.key();
      bit [31:0] entry = registers.field[REG_ENTRY];
      bit [31:0] new_miss_queue = registers.field[REG_MISS_QUEUE];
      case (code)
        CMD_INSERT, CMD_DELETE: begin
          key_window = 1;
          window_key = key;
          window_before = filters.lookup(key);
        end
        CMD_SET_MISS_QUEUE: begin
          queue_window = 1;
          window_old_queue = filters.miss_queue;
        end
        CMD_CLEAR:
          clear_window = 1;
        default: ;
      endcase
      if (code == CMD_CLEAR)
        return RESULT_DONE;
      return filters.execute(code, key, entry[QUEUE_BITS-1:0], entry[31:16], new_miss_queue[QUEUE_BITS-1:0]);
    endfunction

    // After a core reset a pending request runs again on the empty table.
    function automatic void replay_command();
      bit [2:0] earlier = registers.pending_result;
      bit [2:0] code = registers.field[REG_COMMAND][2:0];
      registers.pending_result = apply_command(code);
      registers.pending_result_other = earlier;
      registers.pending_count = code == CMD_CLEAR ? 0 : filters.count;
      clear_window = 0;
    endfunction

    function automatic void close_windows();
      key_window = 0;
      queue_window = 0;
      if (clear_window)
        filters.clear();
      clear_window = 0;
    endfunction

    task automatic start_command(input bit [2:0] code);
      if (registers.busy != EXPECT_LOW)
        fail_run("bench started a command with busy not known low");
      issue_command(code);
    endtask

    // Writes COMMAND whatever the bench knows of busy, for a host that read busy 0 before a core reset.
    task automatic issue_command(input bit [2:0] code);
      bit [2:0] predicted;
      predicted = apply_command(code);
      registers.start(predicted, code == CMD_CLEAR ? 0 : filters.count);
      ring_write(REG_COMMAND, 32'(code), 0);
    endtask

    task automatic finish_command(input int max_polls = 2000);
      bit [31:0] value;
      int polls = 0;
      while (registers.command_pending) begin
        if (polls == max_polls)
          fail_run($sformatf("command %0d still busy after %0d STATUS reads", registers.field[REG_COMMAND][2:0],
                             polls));
        ring_read(REG_STATUS, value);
        polls++;
      end
      last_result = registers.result;
      if (verbose)
        $display("%0.1f ns: command %0d result %0d after %0d STATUS reads, %0d filters", $realtime,
                 registers.field[REG_COMMAND][2:0], last_result, polls, filters.count);
      close_windows();
      if (check_count)
        ring_read(REG_COUNT, value);
    endtask

    task automatic run_command(input bit [2:0] code);
      start_command(code);
      finish_command();
    endtask

    task automatic expect_result(input bit [2:0] expected, input string what);
      if (last_result != expected)
        mismatch($sformatf("%s: result %0d, the test intended %0d", what, last_result, expected));
    endtask

    task automatic insert(input bit [KEY_BITS-1:0] key, input bit [QUEUE_BITS-1:0] queue,
                          input bit [FILTER_ID_BITS-1:0] filter_id);
      load_key(key);
      load_entry(queue, filter_id);
      run_command(CMD_INSERT);
      lookup_keys.push_back(key);
      directed_keys.push_back(key);
    endtask

    task automatic insert_random(input bit [KEY_BITS-1:0] key);
      bit [31:0] draw = random.next32();
      insert(key, draw[QUEUE_BITS-1:0], draw[31:16]);
    endtask

    task automatic remove(input bit [KEY_BITS-1:0] key);
      load_key(key);
      run_command(CMD_DELETE);
      directed_keys.push_back(key);
    endtask

    task automatic set_miss_queue(input bit [QUEUE_BITS-1:0] queue);
      write_field(REG_MISS_QUEUE, 32'(queue));
      run_command(CMD_SET_MISS_QUEUE);
    endtask

    task automatic write_control(input bit [31:0] value);
      enable_settle_cycle = NEVER;
      ring_write(REG_CONTROL, value);
      lookup_enable_core = value[0];
      enable_settle_cycle = cycle + settle_cycles();
    endtask

    task automatic set_lookup_enable(input bit value);
      write_control(32'(value));
    endtask

    // Polls STATUS until busy is low and core ready is high, then expects the true count.
    task automatic wait_ready(input bit settle = 1, input int max_polls = 2000);
      bit [31:0] value;
      int polls = 0;
      do begin
        if (polls == max_polls)
          fail_run($sformatf("core not ready after %0d STATUS reads", polls));
        ring_read(REG_STATUS, value);
        polls++;
      end while (value[STATUS_BUSY] || !value[STATUS_CORE_READY]);
      if (!settle)
        return;
      close_windows();
      registers.busy = EXPECT_LOW;
      registers.ready = EXPECT_HIGH;
      registers.count = filters.count;
      registers.count_known = 1;
      ring_read(REG_COUNT, value);
    endtask

    task automatic startup();
      drive_core_rst_n(1'b0);
      drive_ring_rst_n(1'b0);
      core_cycles(8);
      ring_cycles(4);
      checking = 1;
      host.checking = 1;
      fork
        release_core_reset();
        release_ring_reset();
      join
      wait_ready();
      for (int n = 0; n < 10; n++)
        write_field(REG_KEY0 + 8'(n), random.next32());
      write_field(REG_ENTRY, 32'h0);
      write_field(REG_MISS_QUEUE, 32'h0);
    endtask

    // Keys that differ only in KEY0 cost one frame each to load.
    function automatic bit [KEY_BITS-1:0] sibling(input bit [KEY_BITS-1:0] base);
      base[31:0] = random.next32();
      return base;
    endfunction

    function automatic bit [KEY_BITS-1:0] class_key(input bit [31:0] crc);
      return key_with_crc(random.key(), crc);
    endfunction

    task automatic check_self();
      bit [KEY_BITS-1:0] key;
      for (int i = 0; i < 40; i++)
        key[KEY_BITS - 8 * (i + 1) +: 8] = 8'(i);
      if (crc32(key) != 32'hAB94_8752)
        fail_run($sformatf("model CRC-32 0x%08h, expected 0xab948752", crc32(key)));
      if (crc32({40{8'hA5}}) != 32'hB211_DC1B)
        fail_run("model CRC-32 of 0xa5 bytes");
      begin
        bit [7:0] crc = 8'h00;
        string text = "123456789";
        for (int i = 0; i < text.len(); i++)
          crc = crc8_byte(crc, text[i]);
        if (crc != 8'hF4)
          fail_run($sformatf("model CRC-8 0x%02h, expected 0xf4", crc));
      end
      key = key_with_crc(random.key(), 32'h1234_5678);
      if (crc32(key) != 32'h1234_5678)
        fail_run("model key_with_crc");
    endtask

    // WORKLOAD
    task automatic test_workload();
      bit [31:0] value;
      bit [KEY_BITS-1:0] base;
      bit [KEY_BITS-1:0] stored [$];
      int window = 21 * 900;
      startup();
      traffic_on = 1;
      idle_every = 21;
      check_count = 0;
      for (int group = 0; group < 3; group++) begin
        base = random.key();
        for (int i = 0; i < 12; i++) begin
          bit [KEY_BITS-1:0] key = sibling(base);
          insert_random(key);
          stored.push_back(key);
        end
      end
      directed_keys.delete();

      measure_start = (cycle / 21 + 1) * 21;
      measure_end = measure_start + window;
      while (cycle < measure_start)
        core_cycles(1);
      while (cycle < measure_end - 400) begin
        if (random.below(2) == 0 && stored.size() > 0) begin
          int pick = random.below(stored.size());
          remove(stored[pick]);
          stored.delete(pick);
        end else begin
          bit [KEY_BITS-1:0] key = sibling(stored.size() > 0 ? stored[random.below(stored.size())] : random.key());
          insert_random(key);
          stored.push_back(key);
        end
      end
      while (cycle < measure_end + LATENCY + 1)
        core_cycles(1);
      check_count = 1;
      ring_read(REG_COUNT, value);
      $display("FIGURE lookup_mpps %0.2f", measured_results / (window * core_period / 1000.0));
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
      if (measured_results != window / 21 * 20)
        mismatch($sformatf("%0d results in the measured window of %0d cycles", measured_results, window));
    endtask

    // CORE RESET
    task automatic test_core_reset();
      bit [31:0] value;
      bit [KEY_BITS-1:0] key;
      startup();
      traffic_on = 1;
      idle_every = 21;
      for (int i = 0; i < 12; i++)
        insert_random(random.key());
      set_miss_queue(10'h2A5);

      // idle, in mid-traffic, then a command written during the reset's clear
      key = random.key();
      load_key(key);
      lookup_keys.push_back(key);
      idle_every = 0;
      assert_core_reset();
      ring_cycles(10);
      registers.busy = EXPECT_LOW;
      registers.ready = EXPECT_LOW;
      ring_read(REG_STATUS, value);
      core_cycles(40);
      release_core_reset();
      ring_cycles(4);
      ring_read(REG_STATUS, value);
      registers.ready = EXPECT_EITHER;
      start_command(CMD_INSERT);
      core_cycles(40);
      idle_every = 21;
      finish_command();
      expect_result(RESULT_DONE, "insert written during the clear after a core reset");
      wait_ready();
      for (int i = 0; i < 20; i++)
        directed_keys.push_back(key);

      // during a clear command
      for (int i = 0; i < 6; i++)
        insert_random(random.key());
      start_command(CMD_CLEAR);
      ring_cycles(6);
      assert_core_reset();
      core_cycles(20);
      release_core_reset();
      finish_command();
      expect_result(RESULT_DONE, "clear across a core reset");
      wait_ready();

      // during an insert that back-to-back tuples keep waiting
      insert_random(random.key());
      key = random.key();
      load_key(key);
      lookup_keys.push_back(key);
      idle_every = 0;
      start_command(CMD_INSERT);
      ring_cycles(20);
      assert_core_reset();
      core_cycles(20);
      release_core_reset();
      core_cycles(30);
      idle_every = 21;
      finish_command();
      expect_result(RESULT_DONE, "insert across a core reset");
      wait_ready();
      for (int i = 0; i < 40; i++)
        directed_keys.push_back(key);

      // both resets together
      idle_every = 0;
      fork
        assert_core_reset();
        assert_ring_reset();
      join
      core_cycles(30);
      fork
        release_core_reset();
        release_ring_reset();
      join
      core_cycles(20);
      idle_every = 21;
      wait_ready();

      // at each phase of the acknowledge
      test_acknowledge_phases();

      // normal operation
      for (int i = 0; i < 6; i++)
        insert_random(random.key());
      remove(lookup_keys[lookup_keys.size() - 1]);
      core_cycles(100);
    endtask

    // The command inserts a key that is already stored, so its own run gives exists and a run after the reset's
    // clear gives done. Between completion and the ring side taking the acknowledge either may be reported.
    typedef enum int {
      PHASE_COMMIT,                         // right after the COMMAND write commits
      PHASE_RUNNING,                        // the engine holds the command, starved of idle cycles
      PHASE_COMPLETION,                     // a given number of cycles after the engine gets idle cycles
      PHASE_TAKEN                           // after the ring side has reported the result
    } command_phase_t;

    task automatic reset_in_command(input bit [KEY_BITS-1:0] key, input command_phase_t phase, input int delay,
                                    output bit [2:0] result);
      if (!filters.lookup(key).hit)
        insert_random(key);
      load_key(key);

      // start and reset
      if (phase == PHASE_RUNNING || phase == PHASE_COMPLETION)
        idle_every = 0;
      start_command(CMD_INSERT);
      case (phase)
        PHASE_RUNNING:
          core_cycles(40);
        PHASE_COMPLETION: begin
          core_cycles(40);
          idle_every = 1;
          core_cycles(delay);
        end
        PHASE_TAKEN: begin
          finish_command();
          result = last_result;
        end
        default: ;
      endcase
      assert_core_reset();
      core_cycles(10);
      idle_every = 21;
      release_core_reset();

      // outcome
      if (phase != PHASE_TAKEN) begin
        finish_command();
        result = last_result;
      end
      case (phase)
        PHASE_COMMIT, PHASE_RUNNING:
          expect_result(RESULT_DONE, "insert cut by a core reset before the acknowledge");
        PHASE_TAKEN:
          expect_result(RESULT_EXISTS, "insert reported before a core reset");
        default:
          if (result == RESULT_EXISTS)
            void'(filters.delete(key));
      endcase
      registers.busy = EXPECT_EITHER;
      registers.ready = EXPECT_EITHER;
      wait_ready();
      for (int i = 0; i < 10; i++)
        directed_keys.push_back(key);
      core_cycles(30);
    endtask

    // The ring clock's phase differs at every command, so the delays around the acknowledge are repeated.
    task automatic test_acknowledge_phases();
      bit [KEY_BITS-1:0] key = random.key();
      bit [2:0] result;
      bit [1:0] outcome [25];
      int first_exists = -1;
      string text = "";
      lookup_keys.push_back(key);
      check_count = 0;
      reset_in_command(key, PHASE_COMMIT, 0, result);
      reset_in_command(key, PHASE_RUNNING, 0, result);
      for (int delay = 0; delay < 25; delay++) begin
        reset_in_command(key, PHASE_COMPLETION, delay, result);
        outcome[delay] = {result == RESULT_EXISTS, result == RESULT_DONE};
        if (result == RESULT_EXISTS && first_exists < 0)
          first_exists = delay;
      end
      if (first_exists > 0)
        repeat (3)
          for (int delay = first_exists - 3; delay < first_exists + 3; delay++)
            if (delay >= 0) begin
              reset_in_command(key, PHASE_COMPLETION, delay, result);
              outcome[delay] |= {result == RESULT_EXISTS, result == RESULT_DONE};
            end
      reset_in_command(key, PHASE_TAKEN, 0, result);
      check_count = 1;

      foreach (outcome[delay])
        text = {text, outcome[delay] == 2'b11 ? "B" : outcome[delay] == 2'b10 ? "E" : "D"};
      $display("core reset at 0 to 24 cycles into an insert's idle cycles (D done, E exists, B both): %s", text);
      if (outcome[0] != 2'b01 || outcome[24] != 2'b10)
        mismatch("the core resets did not reach both sides of the acknowledge");
    endtask

    // RING RESET
    task automatic test_ring_reset();
      bit [31:0] value;
      bit [KEY_BITS-1:0] key;
      startup();
      traffic_on = 1;
      idle_every = 21;
      for (int i = 0; i < 8; i++)
        insert_random(random.key());

      // in mid-frame: the cut write must not land
      host.send_frame(NODE_ID, host.frame_bytes(REG_CONTROL, 8'h01, 32'h0));
      ring_cycles(6);
      assert_ring_reset();
      ring_cycles(6);
      release_ring_reset();
      ring_read(REG_CONTROL, value);
      wait_ready();

      // during a clear, then a command in the first frame after the reset
      key = random.key();
      load_key(key);
      load_entry(10'h155, 16'hBEEF);
      lookup_keys.push_back(key);
      start_command(CMD_CLEAR);
      ring_cycles(4);
      assert_ring_reset();
      ring_cycles(4);
      release_ring_reset();
      registers.busy = EXPECT_HIGH;
      ring_write(REG_COMMAND, CMD_INSERT, 1);
      ring_read(REG_STATUS, value);
      if (!value[STATUS_WRITE_REJECTED])
        mismatch("COMMAND written while the clear ran was not rejected");
      registers.busy = EXPECT_EITHER;
      wait_ready();
      ring_write(REG_STATUS, 32'h0);
      run_command(CMD_INSERT);
      expect_result(RESULT_DONE, "insert after a ring reset during a clear");

      // during an insert that back-to-back tuples keep waiting
      key = random.key();
      load_key(key);
      lookup_keys.push_back(key);
      idle_every = 0;
      start_command(CMD_INSERT);
      ring_cycles(20);
      assert_ring_reset();
      ring_cycles(4);
      release_ring_reset();
      registers.busy = EXPECT_HIGH;
      ring_write(REG_COMMAND, CMD_DELETE, 1);
      ring_read(REG_STATUS, value);
      if (!value[STATUS_WRITE_REJECTED])
        mismatch("COMMAND written while the insert waited was not rejected");
      ring_cycles(30);
      ring_read(REG_STATUS, value);
      registers.busy = EXPECT_EITHER;
      idle_every = 21;
      wait_ready();
      for (int i = 0; i < 20; i++)
        directed_keys.push_back(key);
      ring_write(REG_STATUS, 32'h0);
      run_command(CMD_DELETE);
      expect_result(RESULT_DONE, "delete after a ring reset during an insert");

      // long reset with lookups running
      assert_ring_reset();
      ring_cycles(60);
      release_ring_reset();
      wait_ready();
      insert_random(random.key());
      core_cycles(100);

      // write frames ending around a ring reset
      test_frame_at_ring_reset();
    endtask

    // WRITE FRAME AT A RING RESET
    // A KEY0 write whose CRC byte is sampled at the given ring_clk edge after ring_rst_n falls. The fall lies the
    // given fraction of a cycle after the edge before that one, and the reset is held for at least three edges and
    // until the CRC byte has passed. Returns 1 when the new word was read back.
    task automatic frame_at_ring_reset(input int crc_edge, input real phase, output bit committed);
      bit [31:0] old_word;
      bit [31:0] new_word;
      bit [31:0] expected;
      bit [31:0] value;
      bit answered;
      int hold = crc_edge > 3 ? crc_edge : 3;   // edges with ring_rst_n low
      int waiting;
      string timing = $sformatf("CRC byte at edge %0d after ring_rst_n fell %0.2f cycle after an edge", crc_edge,
                                phase);

      // old word, committed
      do
        old_word = random.next32();
      while (old_word == registers.field[REG_KEY0]);
      do
        new_word = random.next32();
      while (new_word == old_word || new_word == registers.field[REG_KEY0]);
      write_field(REG_KEY0, old_word);
      host.wait_sent();

      // Queues the frame a quarter cycle after a falling edge, so its address symbol is driven at the next falling
      // edge and sampled at the second rising edge from here, and the CRC byte ten rising edges later.
      @(negedge ring_clk);
      #(ring_period / 4);
      host.send_frame(NODE_ID, host.frame_bytes(REG_KEY0, 8'h01, new_word));
      repeat (FRAME_BYTES + 3 - crc_edge)
        @(posedge ring_clk);
      #(phase * ring_period);
      waiting = phase < 0.5 ? crc_edge : crc_edge - 1;
      if (host.queue.size() != waiting)
        fail_run($sformatf("bench: %0d frame symbols not yet driven at the reset, expected %0d (%s)",
                           host.queue.size(), waiting, timing));
      drive_ring_rst_n(1'b0);
      registers.ring_reset();

      // hold, release and ready
      repeat (hold)
        @(posedge ring_clk);
      release_ring_reset();
      wait_ready();

      // committed only up to the second edge
      expected = crc_edge <= 2 ? new_word : old_word;
      host.read_register(REG_KEY0, value, answered);
      if (!answered)
        fail_run("bench sent a read of KEY0 that the node cannot answer");
      if (value != expected)
        mismatch($sformatf("KEY0 write, %s: read 0x%08h, expected the %s word 0x%08h (old 0x%08h, new 0x%08h)",
                           timing, value, crc_edge <= 2 ? "new" : "old", expected, old_word, new_word));
      registers.field[REG_KEY0] = value;
      committed = value == new_word;
    endtask

    task automatic test_frame_at_ring_reset();
      bit committed;
      string text = "";

      // One loop over both phases at each edge, because Verilator lost the text built inside nested loops that wait.
      for (int trial = 0; trial < 10; trial++) begin
        frame_at_ring_reset(trial / 2 + 1, trial % 2 == 0 ? 0.25 : 0.75, committed);
        text = {text, committed ? "N" : "O"};
      end
      $display("KEY0 write, CRC byte at edges 1 to 5 after ring_rst_n falls, two phases each (N new, O old): %s",
               text);
      core_cycles(60);
    endtask

    // COMMANDS
    task automatic test_commands();
      bit [31:0] value;
      bit [31:0] crc = random.next32();
      bit [KEY_BITS-1:0] first, second, a, b, c, d, e;
      key_queue_t held;
      int slice, level, row, way;
      startup();
      traffic_on = 1;
      idle_every = 2;

      // insert, delete and another key into the same slot
      first = class_key(crc);
      second = class_key(crc);
      insert_random(first);
      expect_result(RESULT_DONE, "first insert");
      remove(first);
      insert_random(second);
      if (!filters.find(second, slice, level, row, way) || slice != 0 || level != 0 || way != 0)
        mismatch("bench: second key not in slice 0, level 0, way 0");
      for (int i = 0; i < 30; i++) begin
        directed_keys.push_back(first);
        directed_keys.push_back(second);
      end
      core_cycles(80);
      remove(second);

      // chain: A and B fill the level-0 row, C goes to the linked row, then A and B leave and D and E return
      crc = random.next32();
      a = class_key(crc);
      b = class_key(crc);
      c = class_key(crc);
      d = class_key(crc);
      e = class_key(crc);
      insert_random(a);
      insert_random(b);
      for (int i = 0; i < 2 * (SLICES - 1); i++)
        insert_random(class_key(crc));
      insert_random(c);
      if (!filters.find(c, slice, level, row, way) || slice != 0 || level != 1)
        mismatch("bench: key C not in slice 0, level 1");
      remove(a);
      remove(b);
      insert_random(d);
      insert_random(e);
      for (int i = 0; i < 40; i++)
        directed_keys.push_back(c);
      core_cycles(100);
      if (!filters.lookup(c).hit)
        mismatch("model lost key C");

      // every candidate slot of one hash, then full
      while (filters.count < 2 * WAYS * SLICES)
        insert_random(class_key(crc));
      insert_random(class_key(crc));
      expect_result(RESULT_FULL, "insert into a full hash class");

      // exists and not found
      insert_random(c);
      expect_result(RESULT_EXISTS, "duplicate insert");
      remove(random.key());
      expect_result(RESULT_NOT_FOUND, "delete of an absent key");

      // every command code
      run_command(CMD_NOP);
      expect_result(RESULT_DONE, "no-op");
      for (int code = 5; code < 8; code++) begin
        run_command(3'(code));
        expect_result(RESULT_INVALID, "unknown command code");
      end
      set_miss_queue(10'h3C7);
      core_cycles(100);

      // clear of a populated table, then a lookup of every key it held and some of them stored again
      held = filters.stored_keys();
      if (filters.level1_entries() == 0)
        mismatch("bench: no level-1 entry before the clear");
      run_command(CMD_CLEAR);
      expect_result(RESULT_DONE, "clear");
      foreach (held[i])
        directed_keys.push_back(held[i]);
      while (directed_keys.size() > 0)
        core_cycles(1);
      core_cycles(LATENCY + 2);
      for (int i = 0; i < held.size(); i += 3) begin
        insert_random(held[i]);
        expect_result(RESULT_DONE, "insert of a key held before the clear");
      end
      core_cycles(100);
      insert_random(a);
      remove(a);

      // lookup enable
      insert_random(a);
      set_lookup_enable(0);
      core_cycles(200);
      set_lookup_enable(1);
      core_cycles(100);
      ring_read(REG_CONTROL, value);
    endtask

    // FILL
    task automatic test_fill();
      bit [KEY_BITS-1:0] base = random.key();
      bit [31:0] value;
      int inserts = 0;
      startup();
      traffic_on = 1;
      idle_every = 2;
      check_count = 0;
      forever begin
        bit [KEY_BITS-1:0] key;
        bit [31:0] draw = random.next32();
        if (inserts % 64 == 63)
          base = random.key();
        key = sibling(base);
        load_key(key);
        if (inserts % 4 == 0)
          load_entry(draw[QUEUE_BITS-1:0], draw[31:16]);
        run_command(CMD_INSERT);
        inserts++;
        lookup_keys.push_back(key);
        if (last_result == RESULT_FULL)
          break;
        if (last_result != RESULT_DONE)
          mismatch($sformatf("insert %0d gave result %0d", inserts, last_result));
        if (inserts % 512 == 0)
          ring_read(REG_COUNT, value);
        if (inserts > SLICES * 2 * ROWS * WAYS)
          fail_run("no full result");
      end
      $display("FIGURE fill_at_first_full %0d", filters.count);
      $display("fill at first full: %0d of %0d filters, %0d in level 1", filters.count, SLICES * 2 * ROWS * WAYS,
               filters.level1_entries());
      check_count = 1;
      ring_read(REG_COUNT, value);
      core_cycles(200);
    endtask

    // RING FRAMES
    task automatic test_frames();
      bit [31:0] value;
      bit answered;
      bit [31:0] marker = 32'h1000_0000;
      startup();
      traffic_on = 1;
      idle_every = 21;

      // every address
      for (int address = 0; address < 256; address++)
        ring_read(8'(address), value);

      // read-only and unmapped addresses
      ring_write(REG_ID, 32'hFFFF_FFFF);
      ring_write(REG_COUNT, 32'hFFFF_FFFF);
      for (int address = REG_COUNT + 1; address < 256; address++)
        ring_write(8'(address), 32'h0);
      for (int address = 0; address <= REG_COUNT + 2; address++)
        ring_read(8'(address), value);

      // field widths and sticky bits
      ring_write(REG_ENTRY, 32'hFFFF_FFFF);
      ring_write(REG_MISS_QUEUE, 32'hFFFF_FFFF);
      write_control(32'hFFFF_FFFE);
      ring_read(REG_ENTRY, value);
      ring_read(REG_MISS_QUEUE, value);
      ring_read(REG_CONTROL, value);
      set_lookup_enable(1);

      // bad CRC on a write and on a read
      host.write_register(REG_KEY0 + 8'd1, 32'hDEAD_BEEF, answered, 1);
      registers.frame_error = 1;
      ring_read(REG_KEY0 + 8'd1, value);
      ring_read(REG_STATUS, value);
      ring_write(REG_STATUS, 32'h0);
      ring_read(REG_STATUS, value);
      host.read_register(REG_ID, value, answered, 1);
      registers.check_read(REG_ID, value);
      registers.frame_error = 1;
      ring_read(REG_STATUS, value);
      ring_write(REG_STATUS, 32'hFFFF_FFFF);

      // frames for another node
      host.transfer(NODE_ID ^ 8'h01, host.frame_bytes(REG_CONTROL, 8'h01, 32'h0), 0, answered);
      host.transfer(8'h00, host.frame_bytes(REG_KEY0 + 8'd1, 8'h01, 32'h0), 0, answered);
      host.transfer(NODE_ID ^ 8'h80, host.frame_bytes(REG_ID, 8'h00, 32'h1234_5678), 0, answered);
      ring_read(REG_CONTROL, value);
      ring_read(REG_KEY0 + 8'd1, value);

      // reserved bytes and the read/write byte
      host.transfer(NODE_ID, host.frame_bytes(REG_KEY0 + 8'd2, 8'hFF, 32'h0BAD_F00D, 16'hA55A), 0, answered);
      void'(registers.write(REG_KEY0 + 8'd2, 32'h0BAD_F00D, 0));
      host.transfer(NODE_ID, host.frame_bytes(REG_KEY0 + 8'd2, 8'hFE, 32'hFFFF_FFFF, 16'h5AA5), 0, answered);
      registers.check_read(REG_KEY0 + 8'd2, host.last_data);
      ring_read(REG_KEY0 + 8'd2, value);

      // a command symbol at every position of a frame, then a good frame
      for (int code = 0; code < 16; code++)
        for (int position = 0; position < 10; position++) begin
          bit [63:0] bytes = host.frame_bytes(REG_CONTROL, 8'h01, 32'h0);
          host.send_command(SYM_ADDRESS);
          if (position > 0)
            host.send_data(NODE_ID);
          for (int i = 0; i < position - 1; i++)
            host.send_data(bytes[8 * (7 - i) +: 8]);
          host.send(1, (code + position) % 3 == 0, {4'(position), 4'(code)});
          if (code == SYM_SHUTDOWN)
            host.send_command(SYM_RESET);
          marker++;
          ring_write(REG_KEY0 + 8'd3, marker);
          ring_read(REG_KEY0 + 8'd3, value);
        end
      ring_read(REG_CONTROL, value);
      ring_read(REG_STATUS, value);

      // node states
      host.send_command(SYM_SHUTDOWN);
      host.send_command(4'h9);
      host.transfer(NODE_ID, host.frame_bytes(REG_CONTROL, 8'h01, 32'h0), 0, answered);
      host.transfer(NODE_ID, host.frame_bytes(REG_ID, 8'h00, 32'h0), 0, answered);
      host.send_command(SYM_SYNC);
      host.send_command(SYM_INITIALIZE);
      host.send_command(SYM_SYNC);
      host.send_data(NODE_ID);
      host.send_data(8'h00);
      ring_read(REG_CONTROL, value);
      host.send_command(SYM_ADDRESS);
      host.send_data(NODE_ID ^ 8'h10);
      host.send_data(REG_CONTROL);
      ring_read(REG_ID, value);
      host.send_command(SYM_SYNC);
      host.send_command(SYM_TAXI_SYNC);
      ring_read(REG_ID, value);
      host.send_command(SYM_ADDRESS, 4'hA);
      host.send_data(NODE_ID);
      host.send_command(SYM_TAXI_SYNC, 4'h5);
      ring_read(REG_ID, value);
      host.send_command(4'hB);
      ring_read(REG_ID, value);

      // initial state after a ring reset
      assert_ring_reset();
      ring_cycles(4);
      @(negedge ring_clk);
      #(ring_period / 4);
      drive_ring_rst_n(1'b1);
      ring_cycles(3);
      host.send_command(4'hC);
      host.transfer(NODE_ID, host.frame_bytes(REG_CONTROL, 8'h01, 32'h0), 0, answered);
      host.transfer(NODE_ID, host.frame_bytes(REG_ID, 8'h00, 32'h0), 0, answered);
      host.send_command(SYM_SYNC);
      host.send_command(SYM_ADDRESS);
      host.send_data(NODE_ID);
      host.send_command(SYM_RESET);
      ring_read(REG_CONTROL, value);
      wait_ready();
      ring_read(REG_STATUS, value);
    endtask

    // HANDSHAKE
    task automatic test_handshake();
      bit [31:0] value;
      bit [KEY_BITS-1:0] old_key, new_key, other_key;
      bit answered;
      bit reached;
      startup();
      traffic_on = 1;
      idle_every = 21;

      // a key word written while busy is discarded
      old_key = random.key();
      new_key = old_key;
      new_key[31:0] = ~old_key[31:0];
      load_key(old_key);
      start_command(CMD_CLEAR);
      ring_write(REG_KEY0, new_key[31:0], 1);
      ring_read(REG_STATUS, value);
      finish_command();
      ring_read(REG_KEY0, value);
      run_command(CMD_INSERT);
      expect_result(RESULT_DONE, "insert with the old key word");
      lookup_keys.push_back(old_key);
      lookup_keys.push_back(new_key);
      for (int i = 0; i < 20; i++) begin
        directed_keys.push_back(old_key);
        directed_keys.push_back(new_key);
      end
      ring_write(REG_STATUS, 32'h0);
      core_cycles(60);

      // a ring reset during a clear, then a command as soon as busy falls
      other_key = random.key();
      load_key(other_key);
      lookup_keys.push_back(other_key);
      start_command(CMD_CLEAR);
      ring_cycles(3);
      assert_ring_reset();
      ring_cycles(3);
      release_ring_reset();
      wait_ready();
      run_command(CMD_INSERT);
      expect_result(RESULT_DONE, "insert after a ring reset during a clear");
      for (int i = 0; i < 20; i++)
        directed_keys.push_back(other_key);

      // a ring reset while a request waits behind a core reset's clear
      old_key = random.key();
      new_key = random.key();
      load_key(old_key);
      lookup_keys.push_back(old_key);
      lookup_keys.push_back(new_key);
      assert_core_reset();
      core_cycles(10);
      release_core_reset();
      ring_cycles(8);
      registers.busy = EXPECT_LOW;
      registers.ready = EXPECT_LOW;
      ring_read(REG_STATUS, value);
      registers.ready = EXPECT_EITHER;
      start_command(CMD_INSERT);
      ring_cycles(2);
      assert_ring_reset();
      ring_cycles(4);
      release_ring_reset();
      wait_ready(0);
      registers.busy = EXPECT_LOW;
      registers.ready = EXPECT_HIGH;
      for (int n = 0; n < 10; n++)
        write_field(REG_KEY0 + 8'(n), new_key[32 * n +: 32]);
      core_cycles(600);
      ring_read(REG_COUNT, value);
      if (value[COUNT_BITS-1:0] > 1)
        mismatch($sformatf("COUNT %0d after a request cut by resets, expected 0 or 1", value[COUNT_BITS-1:0]));
      if (value[COUNT_BITS-1:0] == 0)
        void'(filters.delete(old_key));
      close_windows();
      registers.count = filters.count;
      registers.count_known = 1;
      ring_read(REG_COUNT, value);
      for (int i = 0; i < 20; i++) begin
        directed_keys.push_back(old_key);
        directed_keys.push_back(new_key);
      end
      core_cycles(60);
      run_command(CMD_NOP);

      // COUNT while an insert takes it from 255 to 256
      run_command(CMD_CLEAR);
      check_count = 0;
      while (filters.count < 255)
        insert_random(sibling(old_key));
      check_count = 1;
      load_key(sibling(old_key));
      start_command(CMD_INSERT);
      reached = 0;
      for (int i = 0; i < 12; i++) begin
        host.read_register(REG_COUNT, value, answered);
        if (value != 255 && value != 256 || reached && value != 256)
          mismatch($sformatf("COUNT read 0x%08h while it went from 255 to 256", value));
        reached |= value == 256;
      end
      finish_command();

      // COUNT after a core reset, and after a ring reset alone
      assert_core_reset();
      core_cycles(10);
      release_core_reset();
      wait_ready();
      for (int i = 0; i < 5; i++)
        insert_random(random.key());
      assert_ring_reset();
      ring_cycles(5);
      release_ring_reset();
      wait_ready();
      core_cycles(60);
    endtask

    // CORE RESET DURING A COMMAND'S WRITES
    // The host reads busy 0 and core ready 1, then writes a whole insert back to back. A core reset that it cannot
    // see lands the count refresh somewhere in those writes, and every write must still be kept.
    bit [KEY_BITS-1:0] race_first_key;
    bit [KEY_BITS-1:0] race_second_key;
    bit [QUEUE_BITS-1:0] race_first_queue = 10'h0A5;
    bit [FILTER_ID_BITS-1:0] race_first_filter_id = 16'h1357;
    bit [QUEUE_BITS-1:0] race_second_queue = 10'h35A;
    bit [FILTER_ID_BITS-1:0] race_second_filter_id = 16'hECA8;
    int race_pulse = 4;                       // core_clk cycles of core reset

    task automatic race_prepare(input string timing);
      bit [31:0] value;
      load_key(race_first_key);
      load_entry(race_first_queue, race_first_filter_id);
      run_command(CMD_NOP);
      expect_result(RESULT_DONE, {"no-op before ", timing});
      ring_read(REG_STATUS, value);
      if (value[STATUS_BUSY] || !value[STATUS_CORE_READY] || value[STATUS_RESULT_LSB +: 3] != RESULT_DONE)
        mismatch($sformatf("%s: STATUS 0x%08h before the writes, expected busy 0, core ready 1, result done", timing,
                           value));
    endtask

    task automatic race_writes();
      for (int n = 0; n < 10; n++)
        ring_write(REG_KEY0 + 8'(n), race_second_key[32 * n +: 32]);
      ring_write(REG_ENTRY, {race_second_filter_id, 6'b0, race_second_queue});
      issue_command(CMD_INSERT);
    endtask

    // Polls and reads with the host's own frames, and judges the insert. Returns a letter for the summary and the
    // faults found, empty when the insert was carried out once with every word written.
    task automatic race_judge(output byte letter, output string faults);
      bit [31:0] status;
      bit [31:0] count;
      bit answered;
      int polls = 0;
      bit stuck = 0;
      bit mixed_hit = 0;
      bit second_hit = 0;
      bit second_wrong = 0;
      faults = "";

      // busy and core ready
      do begin
        host.read_register(REG_STATUS, status, answered);
        polls++;
      end while (answered && (status[STATUS_BUSY] || !status[STATUS_CORE_READY]) && polls < 200);
      if (!answered || status[STATUS_BUSY] || !status[STATUS_CORE_READY]) begin
        stuck = 1;
        faults = $sformatf("%s STATUS 0x%08h after %0d reads;", faults, status, polls);
      end
      if (status[STATUS_RESULT_LSB +: 3] != RESULT_DONE)
        faults = $sformatf("%s result %0d, expected done;", faults, status[STATUS_RESULT_LSB +: 3]);
      if (status[STATUS_WRITE_REJECTED])
        faults = {faults, " write rejected set;"};
      host.read_register(REG_COUNT, count, answered);
      if (count != 32'(filters.count))
        faults = $sformatf("%s COUNT %0d, expected %0d;", faults, count, filters.count);

      // the new key and each key with one word of the first
      probe_watch.delete();
      probe_seen_keys.delete();
      probe_seen.delete();
      probe_watch.push_back(race_second_key);
      for (int n = 0; n < 10; n++) begin
        bit [KEY_BITS-1:0] mixed = race_second_key;
        mixed[32 * n +: 32] = race_first_key[32 * n +: 32];
        probe_watch.push_back(mixed);
      end
      foreach (probe_watch[i])
        probe_keys.push_back(probe_watch[i]);
      while (probe_keys.size() > 0)
        core_cycles(1);
      core_cycles(LATENCY + 2);
      foreach (probe_watch[i]) begin
        lookup_result_t expected = filters.lookup(probe_watch[i]);
        int found = -1;
        foreach (probe_seen_keys[j])
          if (probe_seen_keys[j] == probe_watch[i])
            found = j;
        if (found < 0) begin
          faults = $sformatf("%s no lookup result for probe %0d;", faults, i);
          stuck = 1;
        end else if (probe_seen[found] != expected) begin
          if (i == 0) begin
            second_hit = probe_seen[found].hit;
            second_wrong = 1;
            faults = $sformatf("%s new key %s, expected %s;", faults, result_text(probe_seen[found]),
                               result_text(expected));
          end else begin
            mixed_hit |= probe_seen[found].hit;
            faults = $sformatf("%s new key with KEY%0d of the first %s, expected %s;", faults, i - 1,
                               result_text(probe_seen[found]), result_text(expected));
          end
        end
      end
      probe_watch.delete();

      if (faults == "")
        letter = ".";
      else if (stuck)
        letter = "X";
      else if (count == 0 && second_wrong && !second_hit && !mixed_hit)
        letter = "C";
      else if (mixed_hit)
        letter = "K";
      else if (second_wrong && second_hit)
        letter = "E";
      else if (status[STATUS_WRITE_REJECTED] && count == 32'(filters.count))
        letter = "R";
      else
        letter = "X";
    endtask

    // After a fault the bench no longer knows the table or the fields, so it clears both.
    task automatic race_recover(input bit [2:0] result_read);
      registers.complete(result_read);
      registers.ready = EXPECT_HIGH;
      registers.count_known = 0;
      close_windows();
      ring_write(REG_STATUS, 32'h0);
      for (int n = 0; n < 10; n++)
        registers.field_known[REG_KEY0 + n] = 0;
      registers.field_known[REG_ENTRY] = 0;
      idle_every = 2;
      run_command(CMD_CLEAR);
      expect_result(RESULT_DONE, "clear after a lost write");
      idle_every = 21;
    endtask

    task automatic test_reset_race();
      int refresh_delay;
      int sequence_cycles;
      int first_offset;
      int last_offset;
      int lead;
      int timings = 0;
      int failed = 0;
      longint start;
      byte letter;
      string faults;
      string summary = "";
      bit [31:0] status;
      bit answered;
      startup();
      traffic_on = 1;
      idle_every = 21;
      race_first_key = random.key();
      race_second_key = random.key();
      for (int n = 0; n < 10; n++)
        if (race_second_key[32 * n +: 32] == race_first_key[32 * n +: 32])
          race_second_key[32 * n +: 32] = ~race_first_key[32 * n +: 32];

      // without a reset, to time the writes
      race_prepare("the untimed insert");
      start = host.ring_cycle;
      race_writes();
      sequence_cycles = int'(host.ring_cycle - start);
      race_judge(letter, faults);
      if (faults != "")
        mismatch({"insert without a core reset:", faults});
      wait_ready();
      remove(race_second_key);
      expect_result(RESULT_DONE, "delete of the new key");

      // From the reset's assertion the refresh waits for its synchronizer, the clear and the crossing of core ready.
      refresh_delay = int'($ceil((race_pulse + 262) * core_period / ring_period)) + 3;
      first_offset = -refresh_delay - 12;
      last_offset = sequence_cycles - refresh_delay + 12;
      lead = first_offset < 0 ? -first_offset : 0;

      for (int offset = first_offset; offset <= last_offset; offset += 2) begin
        string timing = $sformatf("core reset at ring cycle %0d from the KEY0 frame (refresh near cycle %0d of %0d)",
                                  offset, offset + refresh_delay, sequence_cycles);
        race_prepare(timing);
        fork
          begin
            ring_cycles(lead + offset);
            assert_core_reset();
            core_cycles(race_pulse);
            release_core_reset();
          end
          begin
            ring_cycles(lead);
            race_writes();
          end
        join
        race_judge(letter, faults);
        summary = $sformatf("%s%c", summary, letter);
        timings++;
        if (faults == "") begin
          wait_ready();
          remove(race_second_key);
          expect_result(RESULT_DONE, {"delete of the new key after ", timing});
        end else begin
          failed++;
          $display("reset race: %s:%s", timing, faults);
          host.read_register(REG_STATUS, status, answered);
          race_recover(status[STATUS_RESULT_LSB +: 3]);
        end
      end
      $display("core reset from %0d to %0d ring cycles around the KEY0 frame, every 2 cycles, writes over %0d cycles",
               first_offset, last_offset, sequence_cycles);
      $display("outcome (. kept, C no insert, K key word lost, E entry lost, R write rejected, X other): %s", summary);
      if (failed > 0)
        mismatch($sformatf("%0d of %0d core reset timings lost a write or the command", failed, timings));
      core_cycles(60);
    endtask

    // RANDOM COMMANDS
    task automatic test_random();
      bit [KEY_BITS-1:0] pool [$];
      bit [31:0] value;
      startup();
      traffic_on = 1;
      idle_every = 3;
      for (int group = 0; group < 4; group++) begin
        bit [31:0] crc = random.next32();
        for (int i = 0; i < 30; i++)
          pool.push_back(class_key(crc));
      end
      for (int i = 0; i < 30; i++)
        pool.push_back(random.key());
      foreach (pool[i])
        lookup_keys.push_back(pool[i]);
      for (int step = 0; step < 260; step++) begin
        int choice = random.below(100);
        bit [KEY_BITS-1:0] key = pool[random.below(pool.size())];
        if (choice < 50) begin
          insert_random(key);
        end else if (choice < 85) begin
          remove(key);
        end else if (choice < 87) begin
          run_command(CMD_CLEAR);
        end else if (choice < 91) begin
          set_miss_queue(10'(random.next32()));
        end else if (choice < 94) begin
          run_command(3'(random.below(8)));
        end else if (choice < 97) begin
          set_lookup_enable(!lookup_enable_core);
        end else begin
          ring_read(8'(random.below(REG_COUNT + 1)), value);
        end
      end
      set_lookup_enable(1);
      core_cycles(100);
    endtask
  endclass

  fdir_bench bench = new();

  // MAIN
  longint watchdog_ns;

  initial begin
    bit [63:0] seed;
    seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    revision_b = $test$plusargs("revision_b");
    verbose = $test$plusargs("verbose");
    registers.revision_b = revision_b;
    random = new(seed);
    case (test_name)
      "fill":
        watchdog_ns = 2_000_000;
      default:
        watchdog_ns = 400_000;
    endcase
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_period * 0.37);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns * 1.0);
        bench.fail_run($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
      end
    join_none

    $display("test %s, core_clk %0.3f ns, ring_clk %0.3f ns, seed %0d", test_name, core_period, ring_period, seed);
    bench.check_self();
    case (test_name)
      "workload":
        bench.test_workload();
      // The reset race sweep follows the core reset test in its run, from a reset of both domains.
      "core_reset": begin
        bench.test_core_reset();
        bench.drain();
        bench.assert_core_reset();
        bench.assert_ring_reset();
        bench.test_reset_race();
      end
      "ring_reset":
        bench.test_ring_reset();
      "commands":
        bench.test_commands();
      "fill":
        bench.test_fill();
      "frames":
        bench.test_frames();
      "handshake":
        bench.test_handshake();
      "random":
        bench.test_random();
      default:
        bench.fail_run($sformatf("unknown test %s", test_name));
    endcase
    bench.end_run();
  end

endmodule
