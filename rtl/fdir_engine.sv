// Insert and delete engine: runs host commands with search and write beats in the idle cycles.
module fdir_engine
  import fdir_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_enable,

  // command port
  input  logic command_start,
  input  logic [2:0] command_code,
  input  logic [KEY_BITS-1:0] command_key,
  input  logic [QUEUE_BITS-1:0] command_queue,
  input  logic [FILTER_ID_BITS-1:0] command_filter_id,
  input  logic [QUEUE_BITS-1:0] command_miss_queue,
  output logic engine_idle,
  output logic engine_ready,
  output logic command_done,
  output logic [2:0] command_result,
  output logic [COUNT_BITS-1:0] entry_count,
  output logic [QUEUE_BITS-1:0] miss_queue,

  // beat offered to S1
  output logic beat_valid,
  output logic clear_running,             // the beat must be taken even over a tuple
  output logic [1:0] beat_kind,
  output logic [ROW_BITS-1:0] beat_row,
  output logic [KEY_BITS-1:0] beat_lanes,
  input  logic beat_taken,

  // search beat at S4 and its response
  input  logic search_broadcast,
  input  logic [SLICES-1:0][ROW_BITS-1:0] broadcast_rows,
  input  logic search_response,
  input  logic [SLICES-1:0] response_hit,
  input  logic [SLICES-1:0][STATUS_BITS-1:0] response_status
);

  typedef enum logic [3:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_SEARCH,
    STATE_WAIT,
    STATE_TARGET,
    STATE_SELECT,
    STATE_DECIDE,
    STATE_APPLY,
    STATE_FIRST,
    STATE_RELOAD,
    STATE_SECOND,
    STATE_FINISH
  } state_t;

  typedef enum logic [2:0] {
    BEAT_CLEAR,
    BEAT_SEARCH,
    BEAT_LOW,
    BEAT_HIGH,
    BEAT_FREE
  } beat_t;

  localparam int CONTROL_BITS = KEY_BITS - WC_LSB;

  state_t state;
  logic clear_by_command;
  logic [ROW_BITS-1:0] clear_row;
  logic insert;                           // the running command is an insert, else a delete

  // SEARCH CAPTURE
  logic [SLICES-1:0][ROW_BITS-1:0] search_rows;
  logic [SLICES-1:0] status_hit;
  logic [SLICES-1:0][STATUS_BITS-1:0] status;
  logic rows_clock;
  logic status_clock;

  fdir_clock_gate u_rows_gate (
    .clk         (core_clk),
    .enable      (search_broadcast),
    .test_enable (scan_enable),
    .gated_clk   (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    search_rows <= broadcast_rows;
  end

  fdir_clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (search_response),
    .test_enable (scan_enable),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_hit <= response_hit;
    status <= response_status;
  end

  // SLICE SUMMARIES
  logic [SLICES-1:0][WAYS-1:0] level0_valid;
  logic [SLICES-1:0][WAYS-1:0] level1_valid;
  logic [SLICES-1:0][WAYS-1:0] link_ways;
  logic [SLICES-1:0] level0_open;
  logic [SLICES-1:0] level1_open;

  for (genvar s = 0; s < SLICES; s++) begin : g_summary
    assign level0_valid[s] = status[s][ST_L0_VALID_LSB +: WAYS];
    assign level1_valid[s] = status[s][ST_L1_VALID_LSB +: WAYS];
    assign link_ways[s] = status[s][ST_LINK_WAY_LSB +: WAYS];
    assign level0_open[s] = ~&level0_valid[s];
    assign level1_open[s] = |link_ways[s] & ~&level1_valid[s];
  end

  function automatic logic [SLICES-1:0] lowest_slice(logic [SLICES-1:0] candidates);
    logic [SLICES-1:0] chosen;
    chosen = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        chosen = SLICES'(1) << s;
      end
    end
    return chosen;
  endfunction

  function automatic logic [WAY_BITS-1:0] lowest_free_way(logic [WAYS-1:0] valid);
    logic [WAY_BITS-1:0] way;
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!valid[w]) begin
        way = WAY_BITS'(w);
      end
    end
    return way;
  endfunction

  function automatic logic [WAY_BITS-1:0] way_index(logic [WAYS-1:0] one_hot);
    logic [WAY_BITS-1:0] way;
    way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (one_hot[w]) begin
        way = way | WAY_BITS'(w);
      end
    end
    return way;
  endfunction

  function automatic logic [2:0] slice_index(logic [SLICES-1:0] one_hot);
    logic [2:0] slice;
    slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (one_hot[s]) begin
        slice = slice | 3'(s);
      end
    end
    return slice;
  endfunction

  // TARGET SLICE
  // The target is chosen, the target's status selected and the placement in it
  // decided in three registered steps, to keep each well inside one cycle.
  logic [SLICES-1:0] next_target;
  logic [2:0] next_outcome;
  logic [SLICES-1:0] target;
  logic [2:0] target_outcome;
  logic target_level1;                    // insert into a linked level-1 row
  logic target_clock;

  always_comb begin
    next_target = '0;
    next_outcome = RESULT_DONE;
    if (insert) begin
      if (|status_hit) begin
        next_outcome = RESULT_EXISTS;
      end else if (|level0_open) begin
        next_target = lowest_slice(level0_open);
      end else if (|level1_open) begin
        next_target = lowest_slice(level1_open);
      end else begin
        next_outcome = RESULT_FULL;
      end
    end else begin
      if (|status_hit) begin
        next_target = status_hit;
      end else begin
        next_outcome = RESULT_NOT_FOUND;
      end
    end
  end

  fdir_clock_gate u_target_gate (
    .clk         (core_clk),
    .enable      (state == STATE_TARGET),
    .test_enable (scan_enable),
    .gated_clk   (target_clock)
  );

  always_ff @(posedge target_clock) begin
    target <= next_target;
    target_outcome <= next_outcome;
    target_level1 <= ~|level0_open;
  end

  // STATUS OF THE TARGET
  logic [STATUS_BITS-1:0] target_status;
  logic [ROW_BITS-1:0] target_row;
  logic [2:0] chosen_slice;
  logic [STATUS_BITS-1:0] chosen_status;
  logic [ROW_BITS-1:0] chosen_row;
  logic select_clock;

  always_comb begin
    target_status = '0;
    target_row = '0;
    for (int s = 0; s < SLICES; s++) begin
      target_status = target_status | (status[s] & {STATUS_BITS{target[s]}});
      target_row = target_row | (search_rows[s] & {ROW_BITS{target[s]}});
    end
  end

  fdir_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (state == STATE_SELECT),
    .test_enable (scan_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    chosen_slice <= slice_index(target);
    chosen_status <= target_status;
    chosen_row <= target_row;
  end

  // PLACEMENT IN THE TARGET
  logic chosen_hit_level;
  logic [WAY_BITS-1:0] chosen_hit_way;
  logic [WAYS-1:0] chosen_level0_valid;
  logic [WAYS-1:0] chosen_level1_valid;
  logic [WAYS-1:0] chosen_link_way;
  logic [ROW_BITS-1:0] chosen_link;
  logic [ROW_BITS-1:0] chosen_free_row;
  logic chosen_has_link;

  logic next_level;
  logic [WAY_BITS-1:0] next_way;
  logic [WAYS-1:0] next_way_bit;
  logic next_keeps_link;
  logic next_takes_link;
  logic next_frees_link;
  logic [ROW_BITS-1:0] next_entry_link;
  logic next_entry_link_valid;
  logic [ROW_BITS-1:0] next_map_row;
  logic [WAYS-1:0] level0_after;
  logic [WAYS-1:0] level1_after;

  always_comb begin
    chosen_hit_level = chosen_status[ST_HIT_LEVEL];
    chosen_hit_way = chosen_status[ST_HIT_WAY_LSB +: WAY_BITS];
    chosen_level0_valid = chosen_status[ST_L0_VALID_LSB +: WAYS];
    chosen_level1_valid = chosen_status[ST_L1_VALID_LSB +: WAYS];
    chosen_link_way = chosen_status[ST_LINK_WAY_LSB +: WAYS];
    chosen_link = chosen_status[ST_LINK_LSB +: ROW_BITS];
    chosen_free_row = chosen_status[ST_FREE_ROW_LSB +: ROW_BITS];
    chosen_has_link = |chosen_link_way;

    if (insert) begin
      next_level = target_level1;
      next_way = lowest_free_way(target_level1 ? chosen_level1_valid : chosen_level0_valid);
    end else begin
      next_level = chosen_hit_level;
      next_way = chosen_hit_way;
    end
    next_way_bit = WAYS'(1) << next_way;

    // An entry written to the way that holds the link must carry it again,
    // because the link lives in that entry's w2 word.
    next_keeps_link = ~next_level & |(chosen_link_way & next_way_bit);
    next_takes_link = insert & ~next_level & ~chosen_has_link & &(chosen_level0_valid | next_way_bit);

    level0_after = next_level ? chosen_level0_valid : (chosen_level0_valid & ~next_way_bit);
    level1_after = next_level ? (chosen_level1_valid & ~next_way_bit) : chosen_level1_valid;
    next_frees_link = ~insert & chosen_has_link & ~|level0_after & ~|level1_after;

    next_entry_link = '0;
    next_entry_link_valid = 1'b0;
    if (next_takes_link) begin
      next_entry_link = chosen_free_row;
      next_entry_link_valid = 1'b1;
    end else if (next_keeps_link) begin
      next_entry_link = chosen_link;
      next_entry_link_valid = 1'b1;
    end

    next_map_row = '0;
    if (next_takes_link) begin
      next_map_row = chosen_free_row;
    end else if (next_frees_link) begin
      next_map_row = chosen_link;
    end
  end

  // DECISION
  logic [2:0] decision_result;
  logic [2:0] decision_slice;
  logic decision_level;
  logic [WAY_BITS-1:0] decision_way;
  logic [ROW_BITS-1:0] decision_row;      // row written by the entry's beats
  logic [ROW_BITS-1:0] decision_home_row; // level-0 row, for the link release
  logic [ROW_BITS-1:0] decision_entry_link;
  logic decision_entry_link_valid;
  logic decision_takes_link;
  logic decision_frees_link;
  logic [ROW_BITS-1:0] decision_map_row;
  logic [WAY_BITS-1:0] decision_link_way;
  logic decision_clock;

  fdir_clock_gate u_decision_gate (
    .clk         (core_clk),
    .enable      (state == STATE_DECIDE),
    .test_enable (scan_enable),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_result <= target_outcome;
    decision_slice <= chosen_slice;
    decision_level <= next_level;
    decision_way <= next_way;
    decision_row <= next_level ? chosen_link : chosen_row;
    decision_home_row <= chosen_row;
    decision_entry_link <= next_entry_link;
    decision_entry_link_valid <= next_entry_link_valid;
    decision_takes_link <= next_takes_link;
    decision_frees_link <= next_frees_link;
    decision_map_row <= next_map_row;
    decision_link_way <= way_index(chosen_link_way);
  end

  // WRITE BEAT CONTENTS
  logic [WC_BITS-1:0] entry_control;
  logic [WC_BITS-1:0] release_control;
  logic [WORD_BITS-1:0] high_word;

  always_comb begin
    entry_control = '0;
    entry_control[WC_SLICE_LSB +: 3] = decision_slice;
    entry_control[WC_LEVEL] = decision_level;
    entry_control[WC_WAY_LSB +: 2] = 2'(decision_way);

    release_control = '0;
    release_control[WC_SLICE_LSB +: 3] = decision_slice;
    release_control[WC_WAY_LSB +: 2] = 2'(decision_link_way);
    release_control[WC_HIGH_WORD] = 1'b1;
    release_control[WC_MAP_FREE] = 1'b1;
    release_control[WC_MAP_ROW_LSB +: ROW_BITS] = decision_map_row;

    high_word = '0;
    high_word[W2_LINK_LSB +: ROW_BITS] = decision_entry_link;
    high_word[W2_LINK_VALID] = decision_entry_link_valid;
    if (insert) begin
      high_word[W2_KEY_LSB +: KEY_BITS - 2 * WORD_BITS] = command_key[KEY_BITS-1:2*WORD_BITS];
      high_word[W2_QUEUE_LSB +: QUEUE_BITS] = command_queue;
      high_word[W2_FILTER_ID_LSB +: FILTER_ID_BITS] = command_filter_id;
      high_word[W2_VALID] = 1'b1;
    end
  end

  // NEXT BEAT
  beat_t next_beat;
  logic [KEY_BITS-1:0] next_lanes;
  logic [ROW_BITS-1:0] next_row;
  logic [WC_BITS-1:0] next_control;

  always_comb begin
    next_control = '0;
    next_lanes = '0;
    next_row = decision_row;
    case (next_beat)
      BEAT_CLEAR: begin
        next_control[WC_CLEAR] = 1'b1;
      end
      BEAT_SEARCH: begin
        next_lanes = command_key;
      end
      BEAT_LOW: begin
        next_control = entry_control;
        next_control[WC_LOW_WORDS] = 1'b1;
        next_lanes[2*WORD_BITS-1:0] = command_key[2*WORD_BITS-1:0];
      end
      BEAT_HIGH: begin
        next_control = entry_control;
        next_control[WC_HIGH_WORD] = 1'b1;
        if (decision_takes_link) begin
          next_control[WC_MAP_TAKE] = 1'b1;
          next_control[WC_MAP_ROW_LSB +: ROW_BITS] = decision_map_row;
        end
        next_lanes[WORD_BITS +: WORD_BITS] = high_word;
      end
      BEAT_FREE: begin
        next_control = release_control;
        next_row = decision_home_row;
      end
      default: begin
      end
    endcase
    if (next_beat != BEAT_SEARCH) begin
      next_lanes[WC_LSB +: CONTROL_BITS] = CONTROL_BITS'(next_control);
    end
  end

  always_comb begin
    next_beat = BEAT_SEARCH;
    case (state)
      STATE_IDLE: begin
        if (command_code == CMD_CLEAR) begin
          next_beat = BEAT_CLEAR;
        end
      end
      STATE_APPLY: begin
        if (insert) begin
          next_beat = BEAT_LOW;
        end else begin
          next_beat = BEAT_HIGH;
        end
      end
      STATE_RELOAD: begin
        if (insert) begin
          next_beat = BEAT_HIGH;
        end else begin
          next_beat = BEAT_FREE;
        end
      end
      default: begin
      end
    endcase
    if (core_reset) begin
      next_beat = BEAT_CLEAR;
    end
  end

  // BEAT REGISTER
  // It loads only in cycles with no beat on offer, so two write beats of one
  // command are a cycle apart. During a reset it loads the clear beat, because
  // it has no reset of its own.
  logic beat_load;
  logic [KEY_BITS-1:0] beat_lanes_held;
  logic [ROW_BITS-1:0] beat_row_held;
  logic beat_clock;

  fdir_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_load),
    .test_enable (scan_enable),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_lanes_held <= next_lanes;
    beat_row_held <= next_row;
  end

  assign beat_valid = (state == STATE_CLEAR) | (state == STATE_SEARCH) | (state == STATE_FIRST) | (state == STATE_SECOND);
  assign clear_running = state == STATE_CLEAR;
  assign beat_kind = (state == STATE_SEARCH) ? KIND_SEARCH : KIND_WRITE;
  assign beat_row = clear_running ? clear_row : beat_row_held;
  assign beat_lanes = beat_lanes_held;

  // SEQUENCE
  // A clear beat is taken in every cycle, and a command completes one cycle
  // after its last beat is taken, so that tuple_valid reaches neither the
  // count nor the result.
  logic last_clear_row;
  logic finish;
  logic [2:0] finish_result;

  assign last_clear_row = clear_row == ROW_BITS'(ROWS - 1);

  always_comb begin
    finish = 1'b0;
    finish_result = RESULT_DONE;
    beat_load = 1'b0;
    case (state)
      STATE_CLEAR: begin
        finish = clear_by_command & last_clear_row;
      end
      STATE_IDLE: begin
        if (command_start) begin
          case (command_code)
            CMD_NOP,
            CMD_SET_MISS_QUEUE: begin
              finish = 1'b1;
            end
            CMD_INSERT,
            CMD_DELETE,
            CMD_CLEAR: begin
              beat_load = 1'b1;
            end
            default: begin
              finish = 1'b1;
              finish_result = RESULT_INVALID;
            end
          endcase
        end
      end
      STATE_APPLY: begin
        finish = decision_result != RESULT_DONE;
        finish_result = decision_result;
        beat_load = decision_result == RESULT_DONE;
      end
      STATE_RELOAD: begin
        beat_load = 1'b1;
      end
      STATE_FINISH: begin
        finish = 1'b1;
      end
      default: begin
      end
    endcase
    if (core_reset) begin
      beat_load = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_CLEAR;
      clear_by_command <= 1'b0;
      clear_row <= '0;
      engine_ready <= 1'b0;
      command_done <= 1'b0;
      miss_queue <= '0;
    end else begin
      command_done <= finish;
      case (state)
        STATE_CLEAR: begin
          clear_row <= clear_row + 1'b1;
          if (last_clear_row) begin
            state <= STATE_IDLE;
            engine_ready <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (command_start) begin
            case (command_code)
              CMD_INSERT,
              CMD_DELETE: begin
                state <= STATE_SEARCH;
              end
              CMD_CLEAR: begin
                state <= STATE_CLEAR;
                clear_by_command <= 1'b1;
                clear_row <= '0;
              end
              CMD_SET_MISS_QUEUE: begin
                miss_queue <= command_miss_queue;
              end
              default: begin
              end
            endcase
          end
        end
        STATE_SEARCH: begin
          if (beat_taken) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (search_response) begin
            state <= STATE_TARGET;
          end
        end
        STATE_TARGET: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          state <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          state <= STATE_APPLY;
        end
        STATE_APPLY: begin
          if (finish) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_FIRST;
          end
        end
        STATE_FIRST: begin
          if (beat_taken) begin
            if (insert | decision_frees_link) begin
              state <= STATE_RELOAD;
            end else begin
              state <= STATE_FINISH;
            end
          end
        end
        STATE_RELOAD: begin
          state <= STATE_SECOND;
        end
        STATE_SECOND: begin
          if (beat_taken) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          state <= STATE_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // RESULT AND COUNT
  always_ff @(posedge core_clk) begin
    if (command_start) begin
      insert <= command_code == CMD_INSERT;
    end
    if (finish) begin
      command_result <= finish_result;
    end
    if (clear_running & last_clear_row) begin
      entry_count <= '0;
    end else if (state == STATE_FINISH) begin
      entry_count <= insert ? entry_count + 1'b1 : entry_count - 1'b1;
    end
  end

  assign engine_idle = (state == STATE_IDLE) & ~command_start;

endmodule
