module fdir_slice_tb;
  import fdir_pkg::*;
  import fdir_model_pkg::*;

  localparam int LEVELS = 2;
  localparam int MAP_GAP = SLICE_LATENCY + 1;   // beats between a map change and a search
  localparam int HOT_ROWS = 8;

  typedef struct packed {
    bit valid;
    bit hit;
    bit [RESPONSE_BITS-1:0] data;
  } response_t;

  typedef struct {
    bit [KEY_BITS-1:0] key;
    bit [ROW_BITS-1:0] row;
  } stored_t;

  // CLOCK AND DESIGN
  real period = 0.8;
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  logic [2:0] slice_id = 3'd0;
  logic [1:0] request_kind = KIND_IDLE;
  logic [ROW_BITS-1:0] request_row = '0;
  logic [KEY_BITS-1:0] request_lanes = '0;
  logic response_valid;
  logic response_hit;
  logic [RESPONSE_BITS-1:0] response_data;
  logic [SLICE_CHAINS-1:0] scan_out;

  // PIN DRIVER
  // The class methods only stage a beat and trigger drive_pins, and this process drives the ports. Verilator does not
  // order logic after a write made inside a class method, so a netlist gate on these ports would keep a stale value.
  logic next_reset = 1'b1;
  logic [1:0] next_kind = KIND_IDLE;
  logic [ROW_BITS-1:0] next_row = '0;
  logic [KEY_BITS-1:0] next_lanes = '0;
  event drive_pins;

  always @(drive_pins) begin
    request_kind = next_kind;
    request_row = next_row;
    request_lanes = next_lanes;
    core_reset = next_reset;
  end

  fdir_slice dut (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .slice_id      (slice_id),
    .request_kind  (request_kind),
    .request_row   (request_row),
    .request_lanes (request_lanes),
    .response_valid(response_valid),
    .response_hit  (response_hit),
    .response_data (response_data),
    .scan_enable   (1'b0),
    .scan_in       ({SLICE_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // SLICE MODEL
  // Every beat uses the SRAMs in the same fixed slots, so a beat sees the writes of all earlier beats and none of the
  // later ones. The model therefore applies each beat in full as it is sent.
  class fdir_slice_model;
    bit [2:0] slice;
    bit [WORD_BITS-1:0] word [LEVELS][ROWS][WAYS][WORDS];
    bit [ROWS-1:0] row_used;

    function bit [WORD_BITS-1:0] high_word(input int level, input int row, input int way);
      return word[level][row][way][2];
    endfunction

    function bit entry_valid(input int level, input int row, input int way);
      return word[level][row][way][2][W2_VALID];
    endfunction

    function bit [KEY_BITS-1:0] entry_key(input int level, input int row, input int way);
      return {word[level][row][way][2][W2_KEY_LSB +: KEY_BITS - 2 * WORD_BITS], word[level][row][way][1],
              word[level][row][way][0]};
    endfunction

    function int link_way(input int row);
      for (int w = 0; w < WAYS; w++)
        if (word[0][row][w][2][W2_LINK_VALID])
          return w;
      return -1;
    endfunction

    function int link(input int row);
      int way = link_way(row);
      if (way < 0)
        return 0;
      return int'(word[0][row][way][2][W2_LINK_LSB +: ROW_BITS]);
    endfunction

    function int free_way(input int level, input int row);
      for (int w = 0; w < WAYS; w++)
        if (!entry_valid(level, row, w))
          return w;
      return -1;
    endfunction

    function int free_ways(input int level, input int row);
      int total = 0;
      for (int w = 0; w < WAYS; w++)
        total += !entry_valid(level, row, w);
      return total;
    endfunction

    function bit row_empty(input int level, input int row);
      return free_ways(level, row) == WAYS;
    endfunction

    function int free_row();
      for (int r = 0; r < ROWS; r++)
        if (!row_used[r])
          return r;
      return -1;
    endfunction

    // The level-1 row is searched only through a link.
    function bit find(input bit [KEY_BITS-1:0] key, input int row, output int level, output int way);
      for (int w = 0; w < WAYS; w++)
        if (entry_valid(0, row, w) && entry_key(0, row, w) == key) begin
          level = 0;
          way = w;
          return 1;
        end
      if (link_way(row) >= 0)
        for (int w = 0; w < WAYS; w++)
          if (entry_valid(1, link(row), w) && entry_key(1, link(row), w) == key) begin
            level = 1;
            way = w;
            return 1;
          end
      return 0;
    endfunction

    function response_t respond(input bit [1:0] kind, input int row, input bit [KEY_BITS-1:0] lanes);
      response_t response = '0;
      int level, way;
      if (kind != KIND_LOOKUP && kind != KIND_SEARCH)
        return response;
      response.valid = 1;
      response.hit = find(lanes, row, level, way);

      // lookup result
      if (kind == KIND_LOOKUP) begin
        if (response.hit) begin
          bit [WORD_BITS-1:0] w2 = high_word(level, level == 0 ? row : link(row), way);
          response.data = RESPONSE_BITS'({w2[W2_FILTER_ID_LSB +: FILTER_ID_BITS], w2[W2_QUEUE_LSB +: QUEUE_BITS]});
        end
        return response;
      end

      // search status
      if (response.hit) begin
        response.data[ST_HIT_LEVEL] = level[0];
        response.data[ST_HIT_WAY_LSB +: WAY_BITS] = WAY_BITS'(way);
      end
      for (int w = 0; w < WAYS; w++)
        response.data[ST_L0_VALID_LSB + w] = entry_valid(0, row, w);
      if (link_way(row) >= 0) begin
        response.data[ST_LINK_WAY_LSB + link_way(row)] = 1;
        response.data[ST_LINK_LSB +: ROW_BITS] = ROW_BITS'(link(row));
        for (int w = 0; w < WAYS; w++)
          response.data[ST_L1_VALID_LSB + w] = entry_valid(1, link(row), w);
      end
      response.data[ST_FREE_ROW_LSB +: ROW_BITS] = ROW_BITS'(free_row());
      return response;
    endfunction

    function void write(input int row, input bit [KEY_BITS-1:0] lanes);
      bit [WC_BITS-1:0] control = lanes[WC_LSB +: WC_BITS];
      int level = control[WC_LEVEL];
      int way = control[WC_WAY_LSB +: 2];
      int map_row = control[WC_MAP_ROW_LSB +: ROW_BITS];
      if (control[WC_CLEAR]) begin
        for (int l = 0; l < LEVELS; l++)
          for (int w = 0; w < WAYS; w++)
            for (int n = 0; n < WORDS; n++)
              word[l][row][w][n] = '0;
        row_used[row] = 0;
        return;
      end
      if (control[WC_SLICE_LSB +: 3] != slice)
        return;
      if (control[WC_LOW_WORDS]) begin
        word[level][row][way][0] = lanes[0 +: WORD_BITS];
        word[level][row][way][1] = lanes[WORD_BITS +: WORD_BITS];
      end
      if (control[WC_HIGH_WORD])
        word[level][row][way][2] = lanes[WORD_BITS +: WORD_BITS];
      if (control[WC_MAP_TAKE])
        row_used[map_row] = 1;
      if (control[WC_MAP_FREE])
        row_used[map_row] = 0;
    endfunction

    function bit changes_map(input bit [KEY_BITS-1:0] lanes);
      bit [WC_BITS-1:0] control = lanes[WC_LSB +: WC_BITS];
      return control[WC_CLEAR] ||
             (control[WC_SLICE_LSB +: 3] == slice && (control[WC_MAP_TAKE] || control[WC_MAP_FREE]));
    endfunction
  endclass

  // BEAT ENCODING
  typedef struct packed {
    bit [ROW_BITS-1:0] map_row;
    bit map_free;
    bit map_take;
    bit clear;
    bit high_word;
    bit low_words;
    bit [1:0] way;
    bit level;
    bit [2:0] slice;
  } control_t;

  function automatic bit [KEY_BITS-1:0] write_lanes(input control_t control, input bit [2 * WORD_BITS-1:0] data);
    bit [KEY_BITS-1:0] lanes = '0;
    lanes[0 +: 2 * WORD_BITS] = data;
    lanes[WC_LSB +: WC_BITS] = control;
    return lanes;
  endfunction

  function automatic bit [WORD_BITS-1:0] entry_high_word(input bit [KEY_BITS-1:0] key, input bit [QUEUE_BITS-1:0] queue,
                                                         input bit [FILTER_ID_BITS-1:0] filter_id,
                                                         input bit valid, input bit link_valid,
                                                         input bit [ROW_BITS-1:0] link);
    bit [WORD_BITS-1:0] w2 = '0;
    w2[W2_KEY_LSB +: KEY_BITS - 2 * WORD_BITS] = key[2 * WORD_BITS +: KEY_BITS - 2 * WORD_BITS];
    w2[W2_QUEUE_LSB +: QUEUE_BITS] = queue;
    w2[W2_FILTER_ID_LSB +: FILTER_ID_BITS] = filter_id;
    w2[W2_VALID] = valid;
    w2[W2_LINK_LSB +: ROW_BITS] = link;
    w2[W2_LINK_VALID] = link_valid;
    return w2;
  endfunction

  // TEST SEQUENCES
  // The sequences are class methods because Verilator inlines a module task at every call.
  class fdir_slice_bench;
    fdir_slice_model model = new();
    fdir_random random;
    response_t pipeline [$];
    longint cycle = 0;
    bit checking = 0;
    longint last_search = -1000;
    longint last_map_change = -1000;
    longint last_write = -1000;
    stored_t stored [$];
    stored_t removed [$];
    bit [ROW_BITS-1:0] hot_row [HOT_ROWS];

    // what the run reached
    int level0_hits = 0;
    int level1_hits = 0;
    int search_hits [LEVELS];
    int linked_searches = 0;
    int takes = 0;
    int frees = 0;
    int reset_beats = 0;

    function new(input bit [63:0] seed, input bit [2:0] slice);
      random = new(seed);
      model.slice = slice;
      for (int i = 0; i < SLICE_LATENCY; i++)
        pipeline.push_back('0);
      search_hits = '{0, 0};
    endfunction

    task automatic fail_run(input string text);
      $display("BENCH FAIL %s", text);
      $finish;
    endtask

    // BEATS
    // Outputs are checked at each falling edge, where they belong to the beat sent SLICE_LATENCY cycles earlier,
    // and the next beat is then driven. A reset cycle drops its own beat and every beat still in flight.
    task automatic beat(input bit [1:0] kind, input bit [ROW_BITS-1:0] row, input bit [KEY_BITS-1:0] lanes,
                        input bit reset = 0);
      response_t expected = pipeline.pop_front();
      @(negedge core_clk);
      cycle++;
      if (checking && {response_valid, response_hit, response_data} !== expected)
        mismatch($sformatf("cycle %0d: response valid %b hit %b data 0x%h, expected valid %0d hit %0d data 0x%h",
                           cycle, response_valid, response_hit, response_data, expected.valid, expected.hit,
                           expected.data));
      next_kind = kind;
      next_row = row;
      next_lanes = lanes;
      next_reset = reset;
      -> drive_pins;

      if (reset) begin
        if (checking && cycle - last_write <= SLICE_LATENCY)
          fail_run("bench: a write beat was in flight at a reset");
        foreach (pipeline[i])
          pipeline[i] = '0;
        pipeline.push_back('0);
        reset_beats += kind != KIND_IDLE;
        return;
      end

      if (kind == KIND_SEARCH && cycle - last_map_change < MAP_GAP)
        fail_run("bench: search beat too close to a map change");
      if (kind == KIND_WRITE && model.changes_map(lanes) && cycle - last_search < MAP_GAP)
        fail_run("bench: map change too close to a search beat");
      pipeline.push_back(model.respond(kind, row, lanes));
      if (kind == KIND_SEARCH)
        last_search = cycle;
      if (kind == KIND_WRITE) begin
        last_write = cycle;
        if (model.changes_map(lanes))
          last_map_change = cycle;
        model.write(row, lanes);
      end
    endtask

    task automatic idle(input int count = 1);
      repeat (count)
        beat(KIND_IDLE, ROW_BITS'(random.next32()), random.key());
    endtask

    function automatic bit [2:0] other_slice();
      return model.slice ^ 3'(1 + random.below(SLICES - 1));
    endfunction

    function automatic bit [WORD_BITS-1:0] random_word();
      bit [KEY_BITS-1:0] value = random.key();
      return value[0 +: WORD_BITS];
    endfunction

    function automatic bit [ROW_BITS-1:0] any_row();
      return ROW_BITS'(random.next32());
    endfunction

    task automatic lookup(input bit [ROW_BITS-1:0] row, input bit [KEY_BITS-1:0] key);
      int level, way;
      if (model.find(key, row, level, way)) begin
        level0_hits += level == 0;
        level1_hits += level == 1;
      end
      beat(KIND_LOOKUP, row, key);
    endtask

    task automatic lookup_stored();
      stored_t entry;
      if (stored.size() == 0) begin
        lookup(any_row(), random.key());
        return;
      end
      entry = stored[random.below(stored.size())];
      lookup(entry.row, entry.key);
    endtask

    // Near misses: a stored key with one bit changed, a stored key at another row, or a fresh key.
    task automatic lookup_miss();
      stored_t entry;
      int choice = random.below(3);
      if (stored.size() == 0 || choice == 0) begin
        lookup(any_row(), random.key());
        return;
      end
      entry = stored[random.below(stored.size())];
      if (choice == 1) begin
        int position = random.below(KEY_BITS);
        entry.key[position] = !entry.key[position];
      end else begin
        entry.row = hot_row[random.below(HOT_ROWS)];
      end
      lookup(entry.row, entry.key);
    endtask

    // A write beat for another slice, with any control bits but clear, must change nothing here.
    task automatic foreign_write(input int map_row = -1);
      control_t control = control_t'(WC_BITS'(random.next32()));
      control.slice = other_slice();
      control.clear = 0;
      control.way = 2'(random.below(WAYS));
      if (map_row >= 0)
        control.map_row = ROW_BITS'(map_row);
      beat(KIND_WRITE, any_row(), write_lanes(control, {random.key(), random.key()}));
    endtask

    // One beat that neither searches nor changes the map.
    task automatic filler();
      int choice = random.below(10);
      if (choice < 4)
        lookup_stored();
      else if (choice < 6)
        lookup_miss();
      else if (choice < 8)
        idle();
      else
        foreign_write();
    endtask

    task automatic fillers(input int most);
      repeat (random.below(most + 1))
        filler();
    endtask

    // The contract does not say at which stage the map changes and at which the free row is read, so a search keeps
    // MAP_GAP beats away from every map change.
    task automatic search(input bit [ROW_BITS-1:0] row, input bit [KEY_BITS-1:0] key);
      int level, way;
      while (cycle + 1 - last_map_change < MAP_GAP)
        filler();
      if (model.find(key, row, level, way))
        search_hits[level]++;
      linked_searches += model.link_way(row) >= 0;
      beat(KIND_SEARCH, row, key);
    endtask

    task automatic map_write(input bit [ROW_BITS-1:0] row, input control_t control,
                             input bit [2 * WORD_BITS-1:0] data = '0);
      while (cycle + 1 - last_search < MAP_GAP)
        filler();
      takes += control.map_take && control.slice == model.slice;
      frees += control.map_free && control.slice == model.slice;
      beat(KIND_WRITE, row, write_lanes(control, data));
    endtask

    function automatic control_t target(input int level, input int way);
      control_t control = '0;
      control.slice = model.slice;
      control.level = level[0];
      control.way = 2'(way);
      control.map_row = ROW_BITS'(random.next32());
      return control;
    endfunction

    // CLEAR
    task automatic clear_row(input bit [ROW_BITS-1:0] row);
      control_t control = '0;
      control.clear = 1;
      control.slice = 3'(random.below(SLICES));
      control.map_row = ROW_BITS'(random.next32());
      map_write(row, control);
    endtask

    task automatic clear_all();
      for (int r = 0; r < ROWS; r++)
        clear_row(ROW_BITS'(r));
    endtask

    // ENGINE COMMANDS
    // These issue the beats that the insert/delete engine sends, from the model's view of the search status.
    task automatic write_low(input int level, input int way, input int row, input bit [KEY_BITS-1:0] key);
      control_t control = target(level, way);
      control.low_words = 1;
      beat(KIND_WRITE, ROW_BITS'(row), write_lanes(control, key[0 +: 2 * WORD_BITS]));
    endtask

    task automatic write_high(input int level, input int way, input int row, input bit [WORD_BITS-1:0] w2,
                              input bit take = 0, input bit free = 0, input int map_row = 0);
      control_t control = target(level, way);
      control.high_word = 1;
      control.map_take = take;
      control.map_free = free;
      if (take || free)
        control.map_row = ROW_BITS'(map_row);
      map_write(ROW_BITS'(row), control, {w2, random_word()});
    endtask

    task automatic insert(input bit [KEY_BITS-1:0] key, input bit [ROW_BITS-1:0] row);
      bit [31:0] draw = random.next32();
      int level, way, target_row, link_way;
      bit take = 0;
      bit link_valid = 0;
      int link = 0;
      search(row, key);
      if (model.find(key, row, level, way))
        return;
      link_way = model.link_way(row);
      way = model.free_way(0, row);
      if (way >= 0) begin
        level = 0;
        target_row = row;
        if (link_way == way) begin
          link_valid = 1;
          link = model.link(row);
        end else if (link_way < 0 && model.free_ways(0, row) == 1) begin
          if (model.free_row() < 0)
            return;
          take = 1;
          link_valid = 1;
          link = model.free_row();
        end
      end else if (link_way >= 0 && model.free_way(1, model.link(row)) >= 0) begin
        level = 1;
        target_row = model.link(row);
        way = model.free_way(1, target_row);
      end else begin
        return;
      end
      fillers(2);
      write_low(level, way, target_row, key);
      fillers(2);
      write_high(level, way, target_row,
                 entry_high_word(key, draw[QUEUE_BITS-1:0], draw[31:16], 1, link_valid, ROW_BITS'(link)), take, 0,
                 link);
      stored.push_back('{key: key, row: row});
    endtask

    // The delete keeps the way's link. When the chain is then empty, link valid is cleared and the row freed, in one
    // beat or in two.
    task automatic delete(input stored_t entry);
      int level, way, target_row, link_way;
      bit [WORD_BITS-1:0] w2;
      search(entry.row, entry.key);
      foreach (stored[i])
        if (stored[i] == entry) begin
          stored.delete(i);
          break;
        end
      if (!model.find(entry.key, entry.row, level, way))
        return;
      removed.push_back(entry);
      target_row = level == 0 ? entry.row : model.link(entry.row);
      w2 = model.high_word(level, target_row, way);
      w2[W2_VALID] = 0;
      fillers(2);
      write_high(level, way, target_row, w2);

      link_way = model.link_way(entry.row);
      if (link_way < 0 || !model.row_empty(0, entry.row) || !model.row_empty(1, model.link(entry.row)))
        return;
      w2 = model.high_word(0, entry.row, link_way);
      w2[W2_LINK_VALID] = 0;
      fillers(2);
      if (random.below(2) == 0) begin
        write_high(0, link_way, entry.row, w2, 0, 1, model.link(entry.row));
      end else begin
        control_t control = target(random.below(LEVELS), random.below(WAYS));
        control.map_free = 1;
        control.map_row = ROW_BITS'(model.link(entry.row));
        map_write(any_row(), control, {random.key(), random.key()});
        fillers(2);
        write_high(0, link_way, entry.row, w2);
      end
    endtask

    // STARTUP
    // A reset, idle beats that must give zeros, then beats during a reset that must be dropped. The table and the
    // map are unknown until every row is cleared.
    task automatic startup();
      repeat (3)
        beat(KIND_IDLE, '0, '0, 1);
      checking = 1;
      repeat (2)
        beat(KIND_IDLE, '0, '0, 1);
      repeat (12)
        idle();
      repeat (3)
        beat(KIND_SEARCH, any_row(), random.key(), 1);
      clear_all();
      for (int i = 0; i < HOT_ROWS; i++)
        hot_row[i] = any_row();
      hot_row[0] = 0;
      hot_row[1] = 153;
      hot_row[2] = ROWS - 1;
    endtask

    // FREE-ROW MAP
    // First every row in turn is the lowest free row with the rows above it free, then the only free row. Write
    // beats without take or free sit between, carrying the free row or a used row as their map row.
    task automatic test_map();
      control_t control;
      for (int r = 0; r < ROWS; r++) begin
        search(any_row(), random.key());
        control = target(random.below(LEVELS), random.below(WAYS));
        control.map_take = 1;
        control.map_row = ROW_BITS'(r);
        map_write(any_row(), control, {random.key(), random.key()});
        foreign_write(model.free_row());
        control = target(random.below(LEVELS), random.below(WAYS));
        control.low_words = 1;
        control.map_row = random.below(2) == 0 ? ROW_BITS'(r) : ROW_BITS'(r + 1);
        beat(KIND_WRITE, any_row(), write_lanes(control, {random.key(), random.key()}));
      end
      for (int r = 0; r < ROWS; r++) begin
        control = target(random.below(LEVELS), random.below(WAYS));
        control.map_free = 1;
        control.map_row = ROW_BITS'(r);
        map_write(any_row(), control, {random.key(), random.key()});
        foreign_write(r == 0 ? 1 : 0);
        control = target(random.below(LEVELS), random.below(WAYS));
        control.low_words = 1;
        control.map_row = random.below(2) == 0 ? ROW_BITS'(r) : ROW_BITS'(random.next32());
        beat(KIND_WRITE, any_row(), write_lanes(control, {random.key(), random.key()}));
        search(any_row(), random.key());
        control = target(random.below(LEVELS), random.below(WAYS));
        control.map_take = 1;
        control.map_row = ROW_BITS'(r);
        map_write(any_row(), control, {random.key(), random.key()});
      end

      // a clear frees every row again
      clear_all();
      search(any_row(), random.key());
    endtask

    // CHAIN
    // A and B fill a level-0 row and take a link, C goes to the linked row. A and B leave, D and E come back, and C
    // must stay reachable. The keys of the chain must miss at an unlinked row, whose link select reads row 0.
    task automatic test_chain();
      bit [KEY_BITS-1:0] a = random.key(), b = random.key(), c = random.key(), d = random.key(), e = random.key();
      bit [ROW_BITS-1:0] row = any_row();
      bit [ROW_BITS-1:0] unlinked = row + 1;
      insert(a, row);
      insert(b, row);
      insert(c, row);
      if (model.link_way(row) != 1 || model.link(row) != 0)
        fail_run("bench: the chain did not take level-1 row 0 from way 1");
      delete('{key: a, row: row});
      delete('{key: b, row: row});
      insert(d, row);
      insert(e, row);
      repeat (4)
        lookup(row, c);
      repeat (2) begin
        lookup(unlinked, c);
        search(unlinked, c);
        search(row, c);
      end
      delete('{key: c, row: row});
      delete('{key: d, row: row});
      delete('{key: e, row: row});
      search(row, c);
    endtask

    // CLEAR OF EVERY WORD
    // After the clear, entries are written with the high word alone, so their w0 and w1 must read zero. The engine
    // always writes the low words first and would never show a word that the clear missed.
    task automatic test_clear_words();
      bit [ROW_BITS-1:0] row = any_row();
      bit [ROW_BITS-1:0] linked;
      bit [KEY_BITS-1:0] old_keys [$];
      bit [KEY_BITS-1:0] new_keys [$];
      clear_row(row);
      clear_row(ROW_BITS'(model.free_row()));
      repeat (LEVELS * WAYS) begin
        old_keys.push_back(random.key());
        insert(old_keys[$], row);
      end
      linked = ROW_BITS'(model.link(row));
      if (model.link_way(row) < 0 || model.free_ways(0, row) != 0 || model.free_ways(1, linked) != 0)
        fail_run("bench: the row and its linked row were not filled");
      clear_row(row);
      clear_row(linked);
      foreach (old_keys[i])
        lookup(row, old_keys[i]);

      // high words alone
      for (int level = 0; level < LEVELS; level++)
        for (int way = 0; way < WAYS; way++) begin
          bit [KEY_BITS-1:0] key = '0;
          bit [31:0] draw = random.next32();
          bit link_valid = level == 0 && way == 0;
          key[2 * WORD_BITS +: KEY_BITS - 2 * WORD_BITS] = {random.next32(), random.next32()};
          new_keys.push_back(key);
          write_high(level, way, level == 0 ? row : linked,
                     entry_high_word(key, draw[QUEUE_BITS-1:0], draw[31:16], 1, link_valid,
                                     link_valid ? linked : '0));
        end
      foreach (new_keys[i]) begin
        lookup(row, new_keys[i]);
        search(row, new_keys[i]);
      end
      clear_row(row);
      clear_row(linked);
      search(row, new_keys[0]);
    endtask

    // RANDOM TRAFFIC
    task automatic test_random(input int steps);
      for (int step = 0; step < steps; step++) begin
        int choice = random.below(100);
        if (choice < 30) begin
          bit [ROW_BITS-1:0] row = random.below(5) == 0 ? any_row() : hot_row[random.below(HOT_ROWS)];
          insert(random.key(), row);
        end else if (choice < 50) begin
          if (stored.size() > 0)
            delete(stored[random.below(stored.size())]);
        end else if (choice < 55) begin
          if (removed.size() > 0) begin
            int pick = random.below(removed.size());
            insert(removed[pick].key, removed[pick].row);
            removed.delete(pick);
          end
        end else if (choice < 75) begin
          repeat (1 + random.below(6))
            filler();
        end else if (choice < 90) begin
          if (stored.size() > 0 && random.below(2) == 0) begin
            stored_t entry = stored[random.below(stored.size())];
            search(entry.row, entry.key);
          end else begin
            search(hot_row[random.below(HOT_ROWS)], random.key());
          end
        end else if (choice < 92) begin
          clear_row(random.below(2) == 0 ? hot_row[random.below(HOT_ROWS)] : any_row());
        end else begin
          idle(1 + random.below(3));
        end
      end
    endtask

    // RESET IN TRAFFIC
    // Lookups and searches run up to the reset, beats of every kind arrive during it, and a lookup of a stored key
    // comes in the first cycle after it. The table and the map are not reset.
    task automatic reset_in_traffic(input int length);
      control_t control;
      while (cycle + 1 - last_write <= SLICE_LATENCY)
        lookup_stored();
      for (int i = 0; i < length; i++) begin
        case (i % 4)
          0:
            beat(KIND_LOOKUP, hot_row[0], random.key(), 1);
          1: begin
            control = '0;
            control.clear = 1;
            beat(KIND_WRITE, stored.size() > 0 ? stored[0].row : hot_row[0], write_lanes(control, '0), 1);
          end
          2: begin
            control = target(0, 0);
            control.map_take = 1;
            control.map_row = ROW_BITS'(model.free_row());
            control.high_word = 1;
            beat(KIND_WRITE, hot_row[1], write_lanes(control, {entry_high_word(random.key(), '1, '1, 1, 0, '0),
                                                               random_word()}), 1);
          end
          default:
            beat(KIND_SEARCH, hot_row[2], random.key(), 1);
        endcase
      end
      lookup_stored();
      lookup_stored();
      search(stored.size() > 0 ? stored[0].row : hot_row[0], stored.size() > 0 ? stored[0].key : random.key());
    endtask

    // RESET AND THE ROW MAP
    // The map keeps its rows through a reset and takes nothing from the beats sent during it. The beats just before
    // and during each reset carry take and free bits for rows whose state they would change, and a walk over the
    // map then reads back every row.
    function automatic int random_row(input bit used, input int skip = -1);
      int start = random.below(ROWS);
      for (int i = 0; i < ROWS; i++) begin
        int r = (start + i) % ROWS;
        if (model.row_used[r] == used && r != skip)
          return r;
      end
      return -1;
    endfunction

    function automatic int free_rows();
      int total = 0;
      for (int r = 0; r < ROWS; r++)
        total += !model.row_used[r];
      return total;
    endfunction

    task automatic reset_with_map_beats(input int length);
      control_t take, free, foreign, clear;
      bit [KEY_BITS-1:0] take_lanes, free_lanes;
      int used_row, spare_row;

      // one used row and one free row above the lowest
      if (random_row(1) < 0) begin
        control_t control = target(random.below(LEVELS), random.below(WAYS));
        control.map_take = 1;
        control.map_row = ROW_BITS'(model.free_row());
        map_write(any_row(), control, {random.key(), random.key()});
      end
      used_row = random_row(1);
      spare_row = random_row(0, model.free_row());
      if (spare_row < 0)
        fail_run("bench: no free row above the lowest");
      take = target(random.below(LEVELS), random.below(WAYS));
      take.map_take = 1;
      take.map_row = ROW_BITS'(spare_row);
      free = target(random.below(LEVELS), random.below(WAYS));
      free.map_free = 1;
      free.map_row = ROW_BITS'(used_row);
      take_lanes = write_lanes(take, {random.key(), random.key()});
      free_lanes = write_lanes(free, {random.key(), random.key()});

      // the same bits in beats that change nothing
      foreign = take;
      foreign.slice = other_slice();
      foreign.map_free = 1;
      beat(KIND_WRITE, any_row(), write_lanes(foreign, {random.key(), random.key()}));
      foreign = free;
      foreign.slice = other_slice();
      beat(KIND_WRITE, any_row(), write_lanes(foreign, {random.key(), random.key()}));
      search(any_row(), free_lanes);
      while (cycle + 1 - last_write <= SLICE_LATENCY)
        lookup(any_row(), random.below(2) == 0 ? take_lanes : free_lanes);
      lookup(any_row(), take_lanes);

      // reset
      clear = '0;
      clear.clear = 1;
      for (int i = 0; i < length; i++)
        case ((i + length) % 5)
          0:
            beat(KIND_WRITE, any_row(), take_lanes, 1);
          1:
            beat(KIND_WRITE, any_row(), free_lanes, 1);
          2:
            beat(KIND_WRITE, ROW_BITS'(used_row), write_lanes(clear, '0), 1);
          3:
            beat(KIND_SEARCH, any_row(), take_lanes, 1);
          default:
            beat(KIND_LOOKUP, any_row(), free_lanes, 1);
        endcase

      // first cycle after it
      lookup_stored();
      search(any_row(), random.key());
    endtask

    task automatic test_reset_map();
      bit [ROW_BITS-1:0] taken [$];
      for (int length = 1; length <= 5; length++)
        reset_with_map_beats(length);

      // read back every row
      while (free_rows() > 1) begin
        control_t control = target(random.below(LEVELS), random.below(WAYS));
        search(any_row(), random.key());
        control.map_take = 1;
        control.map_row = ROW_BITS'(model.free_row());
        taken.push_back(control.map_row);
        map_write(any_row(), control, {random.key(), random.key()});
      end
      search(any_row(), random.key());

      // free the rows of the walk
      foreach (taken[i]) begin
        control_t control = target(random.below(LEVELS), random.below(WAYS));
        control.map_free = 1;
        control.map_row = taken[i];
        map_write(any_row(), control, {random.key(), random.key()});
      end
      search(any_row(), random.key());
    endtask

    // A clear of a populated table, then every key that it held must miss and can be stored again.
    task automatic clear_populated();
      stored_t held [$] = stored;
      clear_all();
      foreach (held[i])
        lookup(held[i].row, held[i].key);
      stored.delete();
      removed.delete();
      for (int i = 0; i < held.size(); i += 2)
        insert(held[i].key, held[i].row);
    endtask

    task automatic finish();
      repeat (SLICE_LATENCY + 4)
        idle();
      $display("checked %0d cycles: lookups hit %0d in level 0 and %0d in level 1", cycle, level0_hits, level1_hits);
      $display("searches hit %0d in level 0 and %0d in level 1, %0d searched a linked row", search_hits[0],
               search_hits[1], linked_searches);
      $display("%0d map takes, %0d map frees, %0d beats during a reset", takes, frees, reset_beats);
      if (level1_hits < 20 || search_hits[1] < 5 || linked_searches < 50 || takes < 20 || frees < 10)
        mismatch("bench: the run did not reach enough level-1 hits, linked searches, takes or frees");
      if (mismatches == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches", mismatches);
      $finish;
    endtask

    task automatic run(input int steps);
      startup();
      test_map();
      test_chain();
      test_clear_words();
      test_random(steps / 2);
      reset_in_traffic(3);
      test_random(steps / 4);
      reset_in_traffic(1);
      test_reset_map();
      test_random(steps / 4);
      clear_populated();
      test_clear_words();
      test_random(steps / 4);
      finish();
    endtask
  endclass

  // MAIN
  fdir_slice_bench bench;

  initial begin
    bit [63:0] seed = 1;
    int slice = 0;
    int steps = 3000;
    longint watchdog_ns = 200_000;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice=%d", slice));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    slice_id = 3'(slice);
    bench = new(seed, 3'(slice));
    $display("slice %0d, seed %0d, core_clk %0.3f ns, %0d steps", slice, seed, period, steps);

    fork
      forever #(period / 2.0) core_clk = ~core_clk;
      begin
        #(watchdog_ns * 1.0);
        bench.fail_run($sformatf("watchdog: still running at %0d ns", watchdog_ns));
      end
    join_none

    bench.run(steps);
  end

endmodule
