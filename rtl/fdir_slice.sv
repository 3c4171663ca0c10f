// One table slice, with two levels of WAYS-way rows held in SRAM.
module fdir_slice (
  input  logic core_clk,
  input  logic core_reset,
  input  logic [2:0] slice_id,
  input  logic [1:0] request_kind,
  input  logic [7:0] request_row,
  input  logic [319:0] request_lanes,
  output logic response_valid,
  output logic response_hit,
  output logic [fdir_pkg::RESPONSE_BITS-1:0] response_data,
  input  logic scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,                       // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  import fdir_pkg::*;

  localparam int LEVELS = 2;
  localparam int HIGH_KEY_BITS = KEY_BITS - 2 * WORD_BITS;   // key bits held in w2

  assign scan_out = '0;

  // S6 REQUEST REGISTERS

  logic [1:0] kind_s6;
  logic [ROW_BITS-1:0] row_s6;
  logic [KEY_BITS-1:0] lanes_s6;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      kind_s6 <= KIND_IDLE;
    end else begin
      kind_s6 <= request_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    row_s6 <= request_row;
    lanes_s6 <= request_lanes;
  end

  // WRITE DECODE

  logic [WC_BITS-1:0] control_s6;
  logic active_s6;
  logic read_s6;
  logic write_s6;
  logic clear_s6;
  logic targeted_s6;
  logic [LEVELS-1:0] level_selected_s6;
  logic [WAYS-1:0] way_selected_s6;
  logic [WORDS-1:0] word_selected_s6;
  logic [LEVELS-1:0][WAYS-1:0][WORDS-1:0] word_write_s6;

  assign control_s6 = lanes_s6[WC_LSB +: WC_BITS];
  assign active_s6 = kind_s6 != KIND_IDLE;
  assign read_s6 = (kind_s6 == KIND_LOOKUP) || (kind_s6 == KIND_SEARCH);
  assign write_s6 = kind_s6 == KIND_WRITE;
  assign clear_s6 = write_s6 && control_s6[WC_CLEAR];
  assign targeted_s6 = write_s6 && (control_s6[WC_SLICE_LSB +: 3] == slice_id);

  assign level_selected_s6 = {control_s6[WC_LEVEL], !control_s6[WC_LEVEL]};
  assign word_selected_s6 = {control_s6[WC_HIGH_WORD], control_s6[WC_LOW_WORDS], control_s6[WC_LOW_WORDS]};

  for (genvar way = 0; way < WAYS; way++) begin : g_way_select
    assign way_selected_s6[way] = control_s6[WC_WAY_LSB +: 2] == 2'(way);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_write_level
    for (genvar way = 0; way < WAYS; way++) begin : g_write_way
      for (genvar word = 0; word < WORDS; word++) begin : g_write_word
        assign word_write_s6[level][way][word] = clear_s6
                                                 || (targeted_s6
                                                     && level_selected_s6[level]
                                                     && way_selected_s6[way]
                                                     && word_selected_s6[word]);
      end
    end
  end

  // ROW MAP DECODE

  logic map_update_s6;
  logic [ROW_BITS-1:0] map_row_s6;
  logic map_free_s6;

  assign map_update_s6 = clear_s6 || (targeted_s6 && (control_s6[WC_MAP_TAKE] || control_s6[WC_MAP_FREE]));
  assign map_row_s6 = clear_s6 ? row_s6 : control_s6[WC_MAP_ROW_LSB +: ROW_BITS];
  assign map_free_s6 = clear_s6 || control_s6[WC_MAP_FREE];

  // SRAM ARRAY

  logic [LEVELS-1:0][WAYS-1:0][WORDS-1:0] sram_enable;
  logic [LEVELS-1:0][WAYS-1:0][WORDS-1:0] sram_write;
  logic [LEVELS-1:0][ROW_BITS-1:0] sram_address;
  logic [LEVELS-1:0][WORDS-1:0][WORD_BITS-1:0] sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS-1:0][WAYS-1:0][WORDS-1:0][WORD_BITS-1:0] read_data;   // w2 bits 127:100 and level-1 links are unused
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      for (genvar word = 0; word < WORDS; word++) begin : g_word
        fdir_sram u_sram (
          .clk(core_clk),
          .chip_enable(sram_enable[level][way][word]),
          .write_enable(sram_write[level][way][word]),
          .address(sram_address[level]),
          .write_data(sram_write_data[level][word]),
          .read_data(read_data[level][way][word])
        );
      end
    end
  end

  // STORED ENTRIES

  logic [LEVELS-1:0][WAYS-1:0][KEY_BITS:0] stored_entry;        // {valid, key}
  logic [LEVELS-1:0][WAYS-1:0][RESULT_BITS-1:0] stored_result;  // {filter_id, queue}
  logic [LEVELS-1:0][WAYS-1:0] stored_valid;
  logic [WAYS-1:0] stored_link_valid;
  logic [WAYS-1:0][ROW_BITS-1:0] stored_link;

  for (genvar level = 0; level < LEVELS; level++) begin : g_entry_level
    for (genvar way = 0; way < WAYS; way++) begin : g_entry_way
      assign stored_entry[level][way] = {read_data[level][way][2][W2_VALID],
                                         read_data[level][way][2][W2_KEY_LSB +: HIGH_KEY_BITS],
                                         read_data[level][way][1],
                                         read_data[level][way][0]};
      assign stored_result[level][way] = {read_data[level][way][2][W2_FILTER_ID_LSB +: FILTER_ID_BITS],
                                          read_data[level][way][2][W2_QUEUE_LSB +: QUEUE_BITS]};
      assign stored_valid[level][way] = read_data[level][way][2][W2_VALID];
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_link
    assign stored_link_valid[way] = read_data[0][way][2][W2_LINK_VALID];
    assign stored_link[way] = read_data[0][way][2][W2_LINK_LSB +: ROW_BITS];
  end

  // S7 LEVEL-0 ACCESS

  assign sram_address[0] = row_s6;
  assign sram_write_data[0] = {lanes_s6[WORD_BITS +: WORD_BITS],
                               lanes_s6[WORD_BITS +: WORD_BITS],
                               lanes_s6[0 +: WORD_BITS]};
  assign sram_write[0] = word_write_s6[0];

  assign sram_enable[0] = {(WAYS * WORDS){read_s6}} | word_write_s6[0];

  // S7 REGISTERS

  logic [1:0] kind_s7;
  logic [ROW_BITS-1:0] row_s7;
  logic [WAYS-1:0][WORDS-1:0] level1_write_s7;
  logic map_update_s7;
  logic [ROW_BITS-1:0] map_row_s7;
  logic map_free_s7;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      kind_s7 <= KIND_IDLE;
      level1_write_s7 <= '0;
      map_update_s7 <= 1'b0;
    end else begin
      kind_s7 <= kind_s6;
      level1_write_s7 <= word_write_s6[1];
      map_update_s7 <= map_update_s6;
    end
  end

  always_ff @(posedge core_clk) begin
    row_s7 <= row_s6;
    map_row_s7 <= map_row_s6;
    map_free_s7 <= map_free_s6;
  end

  logic lanes_s6_clk;
  logic [KEY_BITS-1:0] lanes_s7;

  fdir_clock_gate u_lanes_s6_gate (
    .clk(core_clk),
    .enable(active_s6),
    .test_enable(scan_enable),
    .gated_clk(lanes_s6_clk)
  );

  always_ff @(posedge lanes_s6_clk) begin
    lanes_s7 <= lanes_s6;
  end

  // LEVEL-0 COMPARE AND LINK SELECT

  logic read_s7;
  logic write_s7;
  logic [WAYS-1:0] level0_match;
  logic [ROW_BITS-1:0] link_select;

  assign read_s7 = (kind_s7 == KIND_LOOKUP) || (kind_s7 == KIND_SEARCH);
  assign write_s7 = kind_s7 == KIND_WRITE;

  for (genvar way = 0; way < WAYS; way++) begin : g_level0_compare
    assign level0_match[way] = stored_entry[0][way] == {1'b1, lanes_s7};
  end

  // Only one way of a row can hold a link, which lets the select be a plain AND-OR.
  always_comb begin
    link_select = '0;
    for (int way = 0; way < WAYS; way++) begin
      link_select = link_select | (stored_link[way] & {ROW_BITS{stored_link_valid[way]}});
    end
  end

  // S8 LEVEL-1 ACCESS

  // Keep this path to the link select and one multiplexer. It runs from the level-0 read data to the level-1
  // address pins within one cycle.
  assign sram_address[1] = write_s7 ? row_s7 : link_select;
  assign sram_write_data[1] = {lanes_s7[WORD_BITS +: WORD_BITS],
                               lanes_s7[WORD_BITS +: WORD_BITS],
                               lanes_s7[0 +: WORD_BITS]};
  assign sram_write[1] = level1_write_s7;

  assign sram_enable[1] = {(WAYS * WORDS){read_s7}} | level1_write_s7;

  // S8 REGISTERS

  logic [1:0] kind_s8;
  logic [WAYS-1:0] level0_match_s8;
  logic [WAYS-1:0] level0_valid_s8;
  logic [WAYS-1:0] link_way_s8;
  logic [ROW_BITS-1:0] link_s8;
  logic [WAYS-1:0][RESULT_BITS-1:0] level0_result_s8;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      kind_s8 <= KIND_IDLE;
    end else begin
      kind_s8 <= kind_s7;
    end
  end

  always_ff @(posedge core_clk) begin
    level0_match_s8 <= level0_match;
    link_way_s8 <= stored_link_valid;
    link_s8 <= link_select;
    level0_valid_s8 <= stored_valid[0];
    level0_result_s8 <= stored_result[0];
  end

  logic lanes_s7_clk;
  logic [KEY_BITS-1:0] lanes_s8;

  fdir_clock_gate u_lanes_s7_gate (
    .clk(core_clk),
    .enable(read_s7),
    .test_enable(scan_enable),
    .gated_clk(lanes_s7_clk)
  );

  always_ff @(posedge lanes_s7_clk) begin
    lanes_s8 <= lanes_s7;
  end

  // ROW MAP

  logic [ROW_BITS-1:0] free_row;

  fdir_row_map u_row_map (
    .clk(core_clk),
    .scan_enable(scan_enable),
    .update(map_update_s7),
    .row(map_row_s7),
    .free(map_free_s7),
    .lowest_free_row(free_row)
  );

  // LEVEL-1 COMPARE

  logic linked_s8;
  logic [WAYS-1:0] level1_match;

  assign linked_s8 = |link_way_s8;

  for (genvar way = 0; way < WAYS; way++) begin : g_level1_compare
    assign level1_match[way] = linked_s8 && (stored_entry[1][way] == {1'b1, lanes_s8});
  end

  // S9 REGISTERS

  // The level-1 compare ends in a register of its own because read data, a 320-bit compare and the merge did not
  // fit one cycle together once placed.
  logic [1:0] kind_s9;
  logic [WAYS-1:0] level0_match_s9;
  logic [WAYS-1:0] level1_match_s9;
  logic [WAYS-1:0] level0_valid_s9;
  logic [WAYS-1:0] level1_valid_s9;
  logic [WAYS-1:0] link_way_s9;
  logic [ROW_BITS-1:0] link_s9;
  logic [ROW_BITS-1:0] free_row_s9;
  logic [WAYS-1:0][RESULT_BITS-1:0] level0_result_s9;
  logic [WAYS-1:0][RESULT_BITS-1:0] level1_result_s9;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      kind_s9 <= KIND_IDLE;
    end else begin
      kind_s9 <= kind_s8;
    end
  end

  always_ff @(posedge core_clk) begin
    level0_match_s9 <= level0_match_s8;
    level1_match_s9 <= level1_match;
    level0_valid_s9 <= level0_valid_s8;
    level1_valid_s9 <= {WAYS{linked_s8}} & stored_valid[1];
    link_way_s9 <= link_way_s8;
    link_s9 <= link_s8;
    free_row_s9 <= free_row;
    level0_result_s9 <= level0_result_s8;
    level1_result_s9 <= stored_result[1];
  end

  // MERGE

  logic read_s9;
  logic hit_level1;
  logic hit;
  logic [WAY_BITS-1:0] hit_way;
  logic [RESULT_BITS-1:0] lookup_result;
  logic [STATUS_BITS-1:0] search_status;

  assign read_s9 = (kind_s9 == KIND_LOOKUP) || (kind_s9 == KIND_SEARCH);
  assign hit_level1 = |level1_match_s9;
  assign hit = hit_level1 || (|level0_match_s9);

  // Merged by OR because the table never holds a key twice.
  always_comb begin
    lookup_result = '0;
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      lookup_result = lookup_result | (level0_result_s9[way] & {RESULT_BITS{level0_match_s9[way]}});
      lookup_result = lookup_result | (level1_result_s9[way] & {RESULT_BITS{level1_match_s9[way]}});
      hit_way = hit_way | (WAY_BITS'(way) & {WAY_BITS{level0_match_s9[way] || level1_match_s9[way]}});
    end
  end

  always_comb begin
    search_status = '0;
    search_status[ST_HIT_LEVEL] = hit_level1;
    search_status[ST_HIT_WAY_LSB +: WAY_BITS] = hit_way;
    search_status[ST_L0_VALID_LSB +: WAYS] = level0_valid_s9;
    search_status[ST_LINK_WAY_LSB +: WAYS] = link_way_s9;
    search_status[ST_LINK_LSB +: ROW_BITS] = link_s9;
    search_status[ST_L1_VALID_LSB +: WAYS] = level1_valid_s9;
    search_status[ST_FREE_ROW_LSB +: ROW_BITS] = free_row_s9;
  end

  // S10 RESPONSE REGISTERS

  logic [RESPONSE_BITS-1:0] next_response_data;

  always_comb begin
    next_response_data = '0;
    if (kind_s9 == KIND_LOOKUP) begin
      next_response_data[RESULT_BITS-1:0] = lookup_result;
    end else if (kind_s9 == KIND_SEARCH) begin
      next_response_data[STATUS_BITS-1:0] = search_status;
    end
  end

  // Reset with the control flops to keep the outputs at zero from the first cycle after a reset.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
      response_hit <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= read_s9;
      response_hit <= read_s9 && hit;
      response_data <= next_response_data;
    end
  end

endmodule
