// Shared sizes, codes and field positions of the flow-steering filter.
package fdir_pkg;

  // SIZES
  localparam int WAYS = 2;                // ways per level, 1 to 3
  localparam int WAY_BITS = (WAYS > 1) ? $clog2(WAYS) : 1;
  localparam int SLICES = 8;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int KEY_BITS = 320;
  localparam int TAG_BITS = 16;
  localparam int FLAG_BITS = 8;
  localparam int QUEUE_BITS = 10;
  localparam int FILTER_ID_BITS = 16;
  localparam int WORD_BITS = 128;         // one SRAM word
  localparam int WORDS = 3;               // SRAM words per entry
  localparam int COUNT_BITS = 14;         // entry count, 0 to 8,192
  localparam int LATENCY = 14;            // tuple to result, core cycles
  localparam int SLICE_LATENCY = 5;       // request to response at the slice ports

  // REQUEST KINDS
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_LOOKUP = 2'd1;
  localparam logic [1:0] KIND_SEARCH = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  // WORD 2 LAYOUT
  localparam int W2_KEY_LSB = 0;          // key[319:256]
  localparam int W2_QUEUE_LSB = 64;
  localparam int W2_FILTER_ID_LSB = 74;
  localparam int W2_VALID = 90;
  localparam int W2_LINK_LSB = 91;
  localparam int W2_LINK_VALID = 99;
  localparam int W2_USED_BITS = 100;      // bits 127:100 are written zero

  // WRITE BEAT CONTROL, CARRIED ON LANES 319:256
  localparam int WC_LSB = 256;
  localparam int WC_SLICE_LSB = 0;        // 3 bits, target slice
  localparam int WC_LEVEL = 3;            // 0 level 0, 1 level 1
  localparam int WC_WAY_LSB = 4;          // 2 bits
  localparam int WC_LOW_WORDS = 6;        // write w0 from lanes 127:0 and w1 from lanes 255:128
  localparam int WC_HIGH_WORD = 7;        // write w2 from lanes 255:128
  localparam int WC_CLEAR = 8;            // every SRAM of every slice at the row, both levels
  localparam int WC_MAP_TAKE = 9;         // mark level-1 row MAP_ROW used, in the target slice
  localparam int WC_MAP_FREE = 10;        // mark level-1 row MAP_ROW free, in the target slice
  localparam int WC_MAP_ROW_LSB = 11;     // 8 bits
  localparam int WC_BITS = 19;

  // SEARCH STATUS, ON RESPONSE_DATA
  localparam int ST_HIT_LEVEL = 0;
  localparam int ST_HIT_WAY_LSB = 1;
  localparam int ST_L0_VALID_LSB = ST_HIT_WAY_LSB + WAY_BITS;
  localparam int ST_LINK_WAY_LSB = ST_L0_VALID_LSB + WAYS;
  localparam int ST_LINK_LSB = ST_LINK_WAY_LSB + WAYS;
  localparam int ST_L1_VALID_LSB = ST_LINK_LSB + ROW_BITS;
  localparam int ST_FREE_ROW_LSB = ST_L1_VALID_LSB + WAYS;
  localparam int STATUS_BITS = ST_FREE_ROW_LSB + ROW_BITS;

  // LOOKUP RESULT, ON RESPONSE_DATA
  localparam int RESULT_BITS = QUEUE_BITS + FILTER_ID_BITS;   // {filter_id, queue}
  localparam int RESPONSE_BITS = (STATUS_BITS > RESULT_BITS) ? STATUS_BITS : RESULT_BITS;

  // HOST COMMANDS
  localparam logic [2:0] CMD_NOP = 3'd0;
  localparam logic [2:0] CMD_INSERT = 3'd1;
  localparam logic [2:0] CMD_DELETE = 3'd2;
  localparam logic [2:0] CMD_CLEAR = 3'd3;
  localparam logic [2:0] CMD_SET_MISS_QUEUE = 3'd4;

  // COMMAND RESULTS
  localparam logic [2:0] RESULT_NONE = 3'd0;
  localparam logic [2:0] RESULT_DONE = 3'd1;
  localparam logic [2:0] RESULT_EXISTS = 3'd2;
  localparam logic [2:0] RESULT_NOT_FOUND = 3'd3;
  localparam logic [2:0] RESULT_FULL = 3'd4;
  localparam logic [2:0] RESULT_INVALID = 3'd5;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_KEY0 = 8'h04;          // key words 0 to 9 at 8'h04 to 8'h0d
  localparam logic [7:0] REG_ENTRY = 8'h0e;         // queue and filter ID
  localparam logic [7:0] REG_MISS_QUEUE = 8'h0f;
  localparam logic [7:0] REG_COUNT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4644_0001;

  // STATUS BITS
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_READY = 1;
  localparam int STATUS_RESULT_LSB = 2;             // 3 bits
  localparam int STATUS_FRAME_ERROR = 5;            // sticky
  localparam int STATUS_WRITE_REJECTED = 6;         // sticky
  localparam int STATUS_INSERT_FAILED = 7;          // sticky in revision B, zero in revision A

  // RING COMMAND SYMBOLS
  localparam logic [3:0] SYM_TAXI_SYNC = 4'b0000;
  localparam logic [3:0] SYM_INITIALIZE = 4'b0001;
  localparam logic [3:0] SYM_ADDRESS = 4'b0010;
  localparam logic [3:0] SYM_SHUTDOWN = 4'b0101;
  localparam logic [3:0] SYM_SYNC = 4'b0110;
  localparam logic [3:0] SYM_RESET = 4'b0111;
  localparam int FRAME_BYTES = 9;                   // after the node address

  // SCAN CHAINS
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_RING_CHAINS;

endpackage
