// Flow-steering exact-match filter: hash, broadcast to eight slices, result merge and host command path.
module fdir_top
  import fdir_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic tuple_valid,
  input  logic [KEY_BITS-1:0] tuple_key,
  input  logic [TAG_BITS-1:0] tuple_tag,
  input  logic [FLAG_BITS-1:0] tuple_flags,
  output logic result_valid,
  output logic result_hit,
  output logic [QUEUE_BITS-1:0] result_queue,
  output logic [FILTER_ID_BITS-1:0] result_filter_id,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [FLAG_BITS-1:0] result_flags,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_data_strobe,
  input  logic ring_in_command_strobe,
  output logic [7:0] ring_out_data,
  output logic ring_out_data_strobe,
  output logic ring_out_command_strobe,
  input  logic [7:0] ring_node_id,
  input  logic scan_enable,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,       // the top's own chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SIDE_STAGES = LATENCY - 1;   // S1 to S13, then the result registers
  localparam int COLUMNS = SLICES / 2;

  // RESETS
  logic core_reset;
  logic ring_reset;

  fdir_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  fdir_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset      (ring_reset)
  );

  // HOST COMMAND PATH
  logic request;
  logic lookup_enable_ring;
  logic [2:0] field_code;
  logic [KEY_BITS-1:0] field_key;
  logic [QUEUE_BITS-1:0] field_queue;
  logic [FILTER_ID_BITS-1:0] field_filter_id;
  logic [QUEUE_BITS-1:0] field_miss_queue;
  logic acknowledge;
  logic core_busy;
  logic core_ready;
  logic [2:0] held_result;
  logic [COUNT_BITS-1:0] held_count;

  fdir_ring u_ring (
    .ring_clk                (ring_clk),
    .ring_reset              (ring_reset),
    .scan_enable             (scan_enable),
    .ring_node_id            (ring_node_id),
    .ring_in_data            (ring_in_data),
    .ring_in_data_strobe     (ring_in_data_strobe),
    .ring_in_command_strobe  (ring_in_command_strobe),
    .ring_out_data           (ring_out_data),
    .ring_out_data_strobe    (ring_out_data_strobe),
    .ring_out_command_strobe (ring_out_command_strobe),
    .request                 (request),
    .lookup_enable           (lookup_enable_ring),
    .field_code              (field_code),
    .field_key               (field_key),
    .field_queue             (field_queue),
    .field_filter_id         (field_filter_id),
    .field_miss_queue        (field_miss_queue),
    .acknowledge             (acknowledge),
    .core_busy               (core_busy),
    .core_ready              (core_ready),
    .held_result             (held_result),
    .held_count              (held_count)
  );

  logic lookup_enable;
  logic command_start;
  logic [2:0] command_code;
  logic [KEY_BITS-1:0] command_key;
  logic [QUEUE_BITS-1:0] command_queue;
  logic [FILTER_ID_BITS-1:0] command_filter_id;
  logic [QUEUE_BITS-1:0] command_miss_queue;
  logic engine_idle;
  logic engine_ready;
  logic command_done;
  logic [2:0] command_result;
  logic [COUNT_BITS-1:0] entry_count;

  fdir_command_port u_command_port (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_enable        (scan_enable),
    .request            (request),
    .lookup_enable_ring (lookup_enable_ring),
    .field_code         (field_code),
    .field_key          (field_key),
    .field_queue        (field_queue),
    .field_filter_id    (field_filter_id),
    .field_miss_queue   (field_miss_queue),
    .acknowledge        (acknowledge),
    .core_busy          (core_busy),
    .core_ready         (core_ready),
    .held_result        (held_result),
    .held_count         (held_count),
    .lookup_enable      (lookup_enable),
    .command_start      (command_start),
    .command_code       (command_code),
    .command_key        (command_key),
    .command_queue      (command_queue),
    .command_filter_id  (command_filter_id),
    .command_miss_queue (command_miss_queue),
    .engine_idle        (engine_idle),
    .engine_ready       (engine_ready),
    .command_done       (command_done),
    .command_result     (command_result),
    .entry_count        (entry_count)
  );

  // ENGINE
  logic [QUEUE_BITS-1:0] miss_queue;
  logic beat_valid;
  logic clear_running;
  logic [1:0] beat_kind;
  logic [ROW_BITS-1:0] beat_row;
  logic [KEY_BITS-1:0] beat_lanes;
  logic beat_taken;
  logic search_broadcast;
  logic search_response;
  logic [1:0] s4_kind;
  logic [SLICES-1:0][ROW_BITS-1:0] s4_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0] response_valid;            // the side-band already knows which beats answer
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0] response_hit;
  logic [SLICES-1:0][RESPONSE_BITS-1:0] response_data;
  logic [SLICES-1:0][STATUS_BITS-1:0] response_status;
  logic [SLICES-1:0][RESULT_BITS-1:0] response_result;

  for (genvar s = 0; s < SLICES; s++) begin : g_response
    assign response_status[s] = response_data[s][STATUS_BITS-1:0];
    assign response_result[s] = response_data[s][RESULT_BITS-1:0];
  end

  fdir_engine u_engine (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_enable        (scan_enable),
    .command_start      (command_start),
    .command_code       (command_code),
    .command_key        (command_key),
    .command_queue      (command_queue),
    .command_filter_id  (command_filter_id),
    .command_miss_queue (command_miss_queue),
    .engine_idle        (engine_idle),
    .engine_ready       (engine_ready),
    .command_done       (command_done),
    .command_result     (command_result),
    .entry_count        (entry_count),
    .miss_queue         (miss_queue),
    .beat_valid         (beat_valid),
    .clear_running      (clear_running),
    .beat_kind          (beat_kind),
    .beat_row           (beat_row),
    .beat_lanes         (beat_lanes),
    .beat_taken         (beat_taken),
    .search_broadcast   (search_broadcast),
    .broadcast_rows     (s4_rows),
    .search_response    (search_response),
    .response_hit       (response_hit),
    .response_status    (response_status)
  );

  // S1 BEAT SELECT
  // A clear takes every cycle, and a tuple that arrives meanwhile only runs
  // down the side-band, to be answered as a miss. The tuple lanes go straight
  // from the pins into S1, and the select between tuple and beat sits behind
  // S1, in groups of 32 lanes with a select register each: in front of S1 the
  // select from tuple_valid missed the input budget by 85 ps after the clock
  // tree, and one select register behind S1 spread its net over the hash.
  localparam int GROUP_LANES = 32;

  logic [1:0] s1_kind;
  logic [ROW_BITS-1:0] s1_write_row;
  logic [KEY_BITS-1:0] s1_lanes;

  assign beat_taken = beat_valid & (clear_running | ~tuple_valid);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_kind <= KIND_IDLE;
    end else begin
      if (beat_taken) begin
        s1_kind <= beat_kind;
      end else if (tuple_valid) begin
        s1_kind <= KIND_LOOKUP;
      end else begin
        s1_kind <= KIND_IDLE;
      end
    end
  end

  for (genvar g = 0; g < KEY_BITS / GROUP_LANES; g++) begin : g_lane_group
    fdir_lane_select #(
      .WIDTH (GROUP_LANES)
    ) u_select (
      .core_clk    (core_clk),
      .take_beat   (beat_taken),
      .tuple_lanes (tuple_key[g * GROUP_LANES +: GROUP_LANES]),
      .beat_lanes  (beat_lanes[g * GROUP_LANES +: GROUP_LANES]),
      .lanes       (s1_lanes[g * GROUP_LANES +: GROUP_LANES])
    );
  end

  always_ff @(posedge core_clk) begin
    s1_write_row <= beat_row;
  end

  // SIDE-BAND
  logic [SIDE_STAGES:1] side_valid;
  logic [SIDE_STAGES-1:1] side_force_miss;
  logic [TAG_BITS-1:0] side_tag [1:SIDE_STAGES];
  logic [FLAG_BITS-1:0] side_flags [1:SIDE_STAGES];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      side_valid <= '0;
      side_force_miss <= '0;
    end else begin
      side_valid <= {side_valid[SIDE_STAGES-1:1], tuple_valid};
      side_force_miss <= {side_force_miss[SIDE_STAGES-2:1], clear_running | ~lookup_enable};
    end
  end

  always_ff @(posedge core_clk) begin
    side_tag[1] <= tuple_tag;
    side_flags[1] <= tuple_flags;
    for (int k = 2; k <= SIDE_STAGES; k++) begin
      side_tag[k] <= side_tag[k-1];
      side_flags[k] <= side_flags[k-1];
    end
  end

  // S2 AND S3 HASH
  logic [1:0] s2_kind;
  logic [KEY_BITS-1:0] s2_lanes;
  logic [ROW_BITS-1:0] s2_write_row;
  logic [31:0] crc;

  fdir_crc32 u_crc32 (
    .core_clk (core_clk),
    .key      (s1_lanes),
    .crc      (crc)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s2_kind <= KIND_IDLE;
    end else begin
      s2_kind <= s1_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_lanes <= s1_lanes;
    s2_write_row <= s1_write_row;
  end

  // S3 BEAT
  logic [1:0] s3_kind;
  logic [KEY_BITS-1:0] s3_lanes;
  logic [SLICES-1:0][ROW_BITS-1:0] s3_rows;
  logic [SLICES-1:0][ROW_BITS-1:0] crc_rows;

  for (genvar s = 0; s < SLICES; s++) begin : g_row
    for (genvar j = 0; j < ROW_BITS; j++) begin : g_bit
      assign crc_rows[s][j] = crc[(4 * s + j) % 32];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s3_kind <= KIND_IDLE;
    end else begin
      s3_kind <= s2_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_lanes <= s2_lanes;
    for (int s = 0; s < SLICES; s++) begin
      s3_rows[s] <= (s2_kind == KIND_WRITE) ? s2_write_row : crc_rows[s];
    end
  end

  // S4 BROADCAST
  logic [KEY_BITS-1:0] s4_lanes;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s4_kind <= KIND_IDLE;
    end else begin
      s4_kind <= s3_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_lanes <= s3_lanes;
    s4_rows <= s3_rows;
  end

  // S5 COLUMN BROADCAST
  // One register copy for each column, between its north and south slice. A
  // single S4 bank at the spine centre missed the far slices' pins by 146 ps at
  // placement, so the broadcast takes two cycles. The column also holds the
  // slices' registered copy of the core reset. Synthesis keeps the copies
  // apart by keeping this module's hierarchy.
  logic [COLUMNS-1:0][1:0] s5_kind;
  logic [COLUMNS-1:0][KEY_BITS-1:0] s5_lanes;
  logic [COLUMNS-1:0][1:0][ROW_BITS-1:0] s5_rows;
  logic [COLUMNS-1:0] slice_reset;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    fdir_broadcast u_broadcast (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .kind_in    (s4_kind),
      .lanes_in   (s4_lanes),
      .rows_in    ({s4_rows[c+COLUMNS], s4_rows[c]}),
      .kind_out   (s5_kind[c]),
      .lanes_out  (s5_lanes[c]),
      .rows_out   (s5_rows[c]),
      .slice_reset (slice_reset[c])
    );
  end

  // SLICES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    fdir_slice u_slice (
      .core_clk       (core_clk),
      .core_reset     (slice_reset[s%COLUMNS]),
      .slice_id       (3'(s)),
      .request_kind   (s5_kind[s%COLUMNS]),
      .request_row    (s5_rows[s%COLUMNS][s/COLUMNS]),
      .request_lanes  (s5_lanes[s%COLUMNS]),
      .response_valid (response_valid[s]),
      .response_hit   (response_hit[s]),
      .response_data  (response_data[s]),
      .scan_enable    (scan_enable),
      .scan_in        (scan_in[SLICE_CHAINS*s +: SLICE_CHAINS]),
      .scan_out       (scan_out[SLICE_CHAINS*s +: SLICE_CHAINS])
    );
  end

  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // SEARCH RESPONSE TIMING
  // The slices answer SLICE_LATENCY cycles after the beat leaves S5, one cycle
  // after S4.
  localparam int RESPONSE_DELAY = SLICE_LATENCY + 1;

  logic [RESPONSE_DELAY-1:0] search_delay;

  assign search_broadcast = s4_kind == KIND_SEARCH;
  assign search_response = search_delay[RESPONSE_DELAY-1];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      search_delay <= '0;
    end else begin
      search_delay <= {search_delay[RESPONSE_DELAY-2:0], search_broadcast};
    end
  end

  // S11 COLUMN MERGE
  // Slices s and s+4 face each other across the spine.
  logic [COLUMNS-1:0] column_hit;
  logic [COLUMNS-1:0][RESULT_BITS-1:0] column_result;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_hit[c] <= response_hit[c] | response_hit[c+COLUMNS];
      column_result[c] <= response_result[c] | response_result[c+COLUMNS];
    end
  end

  // S12 COLUMN CARRY
  // The west columns' merges are up to 750 um from the final merge, which
  // missed the cycle at the slow corner with the hit's masking in the same
  // path. Every column takes one more rank on its way east, so the latency
  // stays the same for all slices.
  logic [COLUMNS-1:0] carried_hit;
  logic [COLUMNS-1:0][RESULT_BITS-1:0] carried_result;

  always_ff @(posedge core_clk) begin
    carried_hit <= column_hit;
    carried_result <= column_result;
  end

  // S13 FINAL MERGE
  logic [RESULT_BITS-1:0] any_column_result;
  logic merged_hit;
  logic [RESULT_BITS-1:0] merged_result;

  always_comb begin
    any_column_result = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      any_column_result = any_column_result | carried_result[c];
    end
  end

  always_ff @(posedge core_clk) begin
    merged_hit <= side_valid[SIDE_STAGES-1] & ~side_force_miss[SIDE_STAGES-1] & |carried_hit;
    merged_result <= any_column_result;
  end

  // S14 RESULT
  // Keep this D path short. Revision B gates hit_select with the flags here
  // from spare cells, without resizing anything.
  logic hit_select;
  logic [QUEUE_BITS-1:0] miss_result_queue;

  assign hit_select = merged_hit & side_valid[SIDE_STAGES];
  assign miss_result_queue = side_valid[SIDE_STAGES] ? miss_queue : '0;

  // The result registers take no reset of their own: the reset clears the
  // side-band's valid bits, and with those low every result register loads
  // zero. A reset on their D path cost 108 ps of the revision-B margin at
  // placement, since the reset arrives from the synchronizer at the west end.
  always_ff @(posedge core_clk) begin
    result_valid <= side_valid[SIDE_STAGES];
    result_hit <= hit_select;
    result_queue <= hit_select ? merged_result[QUEUE_BITS-1:0] : miss_result_queue;
    result_filter_id <= hit_select ? merged_result[QUEUE_BITS +: FILTER_ID_BITS] : '0;
    result_tag <= side_valid[SIDE_STAGES] ? side_tag[SIDE_STAGES] : '0;
    result_flags <= side_valid[SIDE_STAGES] ? side_flags[SIDE_STAGES] : '0;
  end

endmodule
