package aex_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;

  // TOP REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_DRAIN_LIMIT = 12'h018;
  localparam logic [11:0] REG_READBACK_LIMIT = 12'h01C;
  localparam logic [11:0] REG_TRACE_CONTROL = 12'h020;
  localparam logic [11:0] REG_TRACE_LOST = 12'h024;
  localparam logic [11:0] REG_RUN_CYCLES = 12'h028;
  localparam logic [11:0] REG_DRAIN_CYCLES = 12'h02C;
  localparam logic [11:0] REG_READBACK_CYCLES = 12'h030;
  localparam logic [11:0] REG_STUCK = 12'h034;

  // CHECKER REGISTERS
  localparam logic [11:0] REG_RESULT = 12'h100;
  localparam logic [11:0] REG_MISMATCHES = 12'h104;
  localparam logic [11:0] REG_FIRST_FAIL = 12'h108;
  localparam logic [11:0] REG_RETIRED = 12'h10C;
  localparam logic [11:0] REG_RING_LOST = 12'h110;
  localparam logic [11:0] REG_LOCK_RING_INDEX = 12'h114;
  localparam logic [11:0] REG_LOCK_RING_DATA = 12'h118;
  localparam logic [11:0] REG_LOCK_RING_HEAD = 12'h11C;
  localparam logic [11:0] REG_CHECKER_TRACE_LOST = 12'h120;
  localparam logic [11:0] REG_FAILED = 12'h140;

  // AGENT REGISTERS, offsets within an agent's group
  localparam logic [7:0] AGENT_OP_COUNT = 8'h00;
  localparam logic [7:0] AGENT_MIX = 8'h04;
  localparam logic [7:0] AGENT_WORDS = 8'h08;
  localparam logic [7:0] AGENT_SEED = 8'h0C;
  localparam logic [7:0] AGENT_ISSUED = 8'h10;
  localparam logic [7:0] AGENT_COMPLETED = 8'h14;
  localparam logic [7:0] AGENT_CAS_ERRORS = 8'h18;
  localparam logic [7:0] AGENT_SC_ERRORS = 8'h1C;
  localparam logic [7:0] AGENT_ORT_BUSY = 8'h20;
  localparam logic [7:0] AGENT_CAS_SUCCESS = 8'h24;
  localparam logic [7:0] AGENT_SC_SUCCESS = 8'h28;
  localparam logic [7:0] AGENT_STATUS_ERRORS = 8'h2C;

  // PARTITION-WIDE REGISTERS
  localparam logic [7:0] PART_DROPPED = 8'hC0;
  localparam logic [7:0] PART_RING_INDEX = 8'hC4;
  localparam logic [7:0] PART_RING_DATA_LO = 8'hC8;
  localparam logic [7:0] PART_RING_DATA_HI = 8'hCC;
  localparam logic [7:0] PART_RING_HEAD = 8'hD0;

  localparam logic [31:0] ID_VALUE = 32'h41455801;

  // CONTROL BITS
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] CONTROL_IRQ_CLEAR = 32'h4;

  // RESULT CAUSES
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_PASS = 1;
  localparam int CAUSE_COMPARE_FAIL = 2;
  localparam int CAUSE_ABORT = 3;
  localparam int CAUSE_DRAIN_TIMEOUT = 4;
  localparam int CAUSE_READBACK_TIMEOUT = 5;
  localparam int CAUSE_AGENT_ERROR = 6;

  // MIX SLOT CODES
  localparam logic [2:0] SLOT_FETCH_ADD = 3'd0;
  localparam logic [2:0] SLOT_SWAP = 3'd1;
  localparam logic [2:0] SLOT_CAS = 3'd2;
  localparam logic [2:0] SLOT_LL_SC = 3'd3;
  localparam logic [2:0] SLOT_LOAD = 3'd4;

  // FABRIC FAULTS
  typedef enum int {
    FAULT_NONE,
    FAULT_FETCH_ADD_OLD,
    FAULT_SC_SUCCESS,
    FAULT_CAS_STATUS,
    FAULT_DROP,
    FAULT_TAG,
    FAULT_SWAP_EXCHANGE,
    FAULT_CAS_COLLIDE,
    FAULT_STATUS_ERROR,
    FAULT_OLD_VALUE,
    FAULT_READBACK_VALUE
  } fault_kind_t;

  // Operation as the fabric performed it, in its own order
  typedef struct {
    int unsigned edge_count;
    int link;
    int agent;
    int tag;
    logic [2:0] opcode;
    int word;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [63:0] old_value;
    logic [19:0] old_version;
    logic [1:0] status;
    logic written;
    logic stale;
  } performed_t;

  // Fault that the fabric injected
  typedef struct {
    fault_kind_t kind;
    int link;
    int agent;
    int tag;
    int wrong_tag;
    int word;
    int unsigned edge_count;
  } injected_t;

  // Completion as the agent partition must build it, in its partition's order
  typedef struct {
    int unsigned edge_count;
    int link;
    int agent;
    int tag;
    logic [2:0] opcode;
    int word;
    logic success;
    logic readback;
    logic init;
    logic [63:0] delta;
    logic [63:0] signature;
    logic [18:0] value_sequence;
  } completion_t;

  // Request as it left the block
  typedef struct {
    int unsigned edge_count;
    int agent;
    int tag;
    logic [2:0] opcode;
    int word;
    logic [63:0] operand;
  } issue_t;

  // Error that an agent partition must count, with its trace code
  localparam int ERROR_DROPPED = 1;
  localparam int ERROR_CAS = 2;
  localparam int ERROR_SC = 3;
  localparam int ERROR_STATUS = 4;

  typedef struct {
    int unsigned edge_count;
    int link;
    int agent;
    int tag;
    int word;
    int code;
    logic [63:0] old_value;
  } agent_error_t;

  // SHARED LOGS
  performed_t performed_log[$];
  injected_t injected_log[$];
  completion_t completion_log[4][$];
  issue_t issue_log[16][$];
  agent_error_t agent_error_log[$];

  // ERROR COUNT
  int error_count = 0;
  int unsigned edge_now = 0;

  function automatic void tb_error(input string text);
    error_count++;
    $display("ERROR [%0d] %s", edge_now, text);
  endfunction

  function automatic void tb_info(input string text);
    $display("INFO  [%0d] %s", edge_now, text);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that both simulators draw the same value_sequence from one seed.
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(input int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 64'h0) begin
      random_state = 64'h1;
    end
    repeat (4) begin
      void'(random32());
    end
  endfunction

  function automatic logic [31:0] random32();
    logic [63:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // HASH H
  function automatic logic [63:0] rotl64(input logic [63:0] x, input int r);
    return (x << r) | (x >> (64 - r));
  endfunction

  function automatic logic [63:0] hash(input logic [63:0] value, input logic [19:0] version);
    logic [63:0] a;
    logic [63:0] b;
    a = value;
    b = {version, 44'hB7E151628AE} ^ {44'd0, version};

    // stage 1
    a = a + b;
    b = b ^ rotl64(a, 13) ^ rotl64(a, 41);
    a = rotl64(a, 32);
    a = a + b;
    b = b ^ rotl64(a, 17) ^ rotl64(a, 53);

    // stage 2
    a = rotl64(a, 32);
    a = a + b;
    b = b ^ rotl64(a, 29) ^ rotl64(a, 7);
    return a ^ b;
  endfunction

  function automatic logic [63:0] signature(input logic [63:0] new_value, input logic [19:0] new_version,
                                            input logic [63:0] old_value, input logic [19:0] old_version);
    return hash(new_value, new_version) - hash(old_value, old_version);
  endfunction

  // VALUES
  function automatic logic [63:0] initial_value(input int word);
    return {INITIAL_OWNER, 35'(word), 24'd0};
  endfunction

  function automatic logic is_write(input logic [2:0] opcode);
    return opcode == OP_STORE || opcode == OP_FETCH_ADD || opcode == OP_SWAP || opcode == OP_CAS ||
           opcode == OP_STORE_COND;
  endfunction

  function automatic string opcode_name(input logic [2:0] opcode);
    case (opcode)
      OP_LOAD: return "load";
      OP_STORE: return "store";
      OP_FETCH_ADD: return "fetch-add";
      OP_SWAP: return "swap";
      OP_CAS: return "CAS";
      OP_LOAD_EXCL: return "LL";
      OP_STORE_COND: return "SC";
      default: return "bad";
    endcase
  endfunction

  // REGISTER ADDRESSES
  function automatic logic [11:0] agent_register(input int agent, input logic [7:0] offset);
    int partition;
    int local_agent;
    partition = agent / AGENTS_PER_PARTITION;
    local_agent = agent % AGENTS_PER_PARTITION;
    return 12'h200 + 12'(partition * 12'h100) + 12'(local_agent * 12'h30) + 12'(offset);
  endfunction

  function automatic logic [11:0] partition_register(input int partition, input logic [7:0] offset);
    return 12'h200 + 12'(partition * 12'h100) + 12'(offset);
  endfunction

  function automatic logic [23:0] mix_of(input logic [2:0] slot0, input logic [2:0] slot1,
                                         input logic [2:0] slot2, input logic [2:0] slot3,
                                         input logic [2:0] slot4, input logic [2:0] slot5,
                                         input logic [2:0] slot6, input logic [2:0] slot7);
    return {slot7, slot6, slot5, slot4, slot3, slot2, slot1, slot0};
  endfunction

  function automatic logic [23:0] mix_all(input logic [2:0] slot);
    return {8{slot}};
  endfunction

endpackage
