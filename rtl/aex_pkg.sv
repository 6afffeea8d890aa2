// Shared widths, field positions, opcodes and register offsets of the exerciser.
package aex_pkg;

  // SIZES
  localparam int NUM_PARTITIONS = 4;
  localparam int AGENTS_PER_PARTITION = 4;
  localparam int NUM_AGENTS = 16;
  localparam int NUM_BANKS = 4;
  localparam int NUM_WORDS = 512;
  localparam int WORD_BITS = 9;
  localparam int ROW_BITS = 7;
  localparam int ORT_DEPTH = 5;
  localparam int TAG_BITS = 3;
  localparam int CAS_TABLE_DEPTH = 4;
  localparam int RSP_BUFFER_DEPTH = 8;
  localparam int BANK_QUEUE_DEPTH = 4;

  // SCAN CHAINS PER LEVEL
  localparam int TOP_CHAINS = 6;
  localparam int AGENT_CHAINS = 8;
  localparam int CHECKER_CHAINS = 16;
  localparam int ALL_CHAINS = TOP_CHAINS + NUM_PARTITIONS * AGENT_CHAINS + CHECKER_CHAINS;

  // OPCODES
  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_STORE = 3'd1;
  localparam logic [2:0] OP_FETCH_ADD = 3'd2;
  localparam logic [2:0] OP_SWAP = 3'd3;
  localparam logic [2:0] OP_CAS = 3'd4;
  localparam logic [2:0] OP_LOAD_EXCL = 3'd5;
  localparam logic [2:0] OP_STORE_COND = 3'd6;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAIL = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // VALUE FIELDS {owner, sequence, count}
  localparam int VALUE_COUNT_BITS = 24;
  localparam int VALUE_SEQ_BITS = 35;
  localparam int VALUE_OWNER_BITS = 5;
  localparam logic [4:0] INITIAL_OWNER = 5'd16;

  // REQUEST, 192 bits
  localparam int REQ_BITS = 192;
  localparam int REQ_OP_LSB = 0;
  localparam int REQ_AGENT_LSB = 3;
  localparam int REQ_TAG_LSB = 7;
  localparam int REQ_ADDR_LSB = 10;
  localparam int REQ_OPERAND_LSB = 58;
  localparam int REQ_COMPARE_LSB = 122;

  // RESPONSE, 96 bits
  localparam int RSP_BITS = 96;
  localparam int RSP_OP_LSB = 0;
  localparam int RSP_AGENT_LSB = 3;
  localparam int RSP_TAG_LSB = 7;
  localparam int RSP_STATUS_LSB = 10;
  localparam int RSP_OLD_LSB = 12;
  localparam int RSP_VERSION_LSB = 76;
  localparam int VERSION_BITS = 20;

  // COMPLETION, agent partition to checker
  localparam int CMP_BITS = 173;
  localparam int CMP_WORD_LSB = 0;
  localparam int CMP_AGENT_LSB = 9;
  localparam int CMP_OP_LSB = 13;
  localparam int CMP_SUCCESS_BIT = 16;
  localparam int CMP_READBACK_BIT = 17;
  localparam int CMP_SEQ_LSB = 18;
  localparam int CMP_SEQ_BITS = 19;
  localparam int CMP_DELTA_LSB = 37;
  localparam int CMP_SIGN_LSB = 101;
  localparam int CMP_STAMP_LSB = 165;
  localparam int CMP_STAMP_BITS = 8;

  // RUN PHASES
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CLEAR = 3'd1;
  localparam logic [2:0] PHASE_INIT = 3'd2;
  localparam logic [2:0] PHASE_RUN = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;
  localparam logic [2:0] PHASE_READBACK = 3'd5;
  localparam logic [2:0] PHASE_COMPARE = 3'd6;
  localparam logic [2:0] PHASE_DONE = 3'd7;

  // TRACE EVENTS, 72 bits
  localparam int TRACE_BITS = 72;
  localparam int EVENT_BITS = 64;
  localparam logic [1:0] TRACE_RETIRE = 2'd0;
  localparam logic [1:0] TRACE_ISSUE = 2'd1;
  localparam logic [1:0] TRACE_ERROR = 2'd2;

  // REGISTER BUS
  localparam int RB_ADDR_BITS = 6;

endpackage
