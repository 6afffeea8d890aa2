// Router with a queue per stream and bank pair, a round-robin arbiter per bank and the stream credits.
module aex_checker_router
  import aex_pkg::*;
#(
  parameter int STREAM_BITS = $clog2(NUM_PARTITIONS),
  parameter int SLOT_BITS = $clog2(BANK_QUEUE_DEPTH)
) (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,

  // Ingress registers
  input  logic [NUM_PARTITIONS-1:0]                            ingress_valid,
  input  logic [NUM_PARTITIONS-1:0][CMP_BITS-1:0]              ingress_data,

  // Arbitration, cycle 6
  input  logic                                                 grant_enable,
  output logic [NUM_BANKS-1:0]                                 pending,
  output logic [NUM_BANKS-1:0]                                 grant_valid,
  output logic [NUM_BANKS-1:0][STREAM_BITS-1:0]                grant_stream,
  output logic [NUM_BANKS-1:0][SLOT_BITS-1:0]                  grant_slot,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]                   grant_row,
  output logic                                                 empty,

  // Entry read of each bank's granted slot, cycle 7
  input  logic [NUM_BANKS-1:0]                                 read_enable,
  input  logic [NUM_BANKS-1:0][STREAM_BITS-1:0]                read_stream,
  input  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]                  read_slot,
  output logic [NUM_BANKS-1:0][63:0]                           read_delta,
  output logic [NUM_BANKS-1:0][63:0]                           read_signature,
  output logic [NUM_BANKS-1:0][3:0]                            read_agent,
  output logic [NUM_BANKS-1:0][2:0]                            read_opcode,
  output logic [NUM_BANKS-1:0]                                 read_success,
  output logic [NUM_BANKS-1:0]                                 read_readback,
  output logic [NUM_BANKS-1:0][CMP_SEQ_BITS-1:0]               read_owner_sequence,
  output logic [NUM_BANKS-1:0][CMP_STAMP_BITS-1:0]             read_stamp,

  // Credits, bit b of a stream's credit for bank b
  output logic [NUM_PARTITIONS-1:0][NUM_BANKS-1:0]             credit
);

  typedef struct packed {
    logic [CMP_STAMP_BITS-1:0] stamp;
    logic [CMP_SEQ_BITS-1:0]   owner_sequence;
    logic                      success;
    logic [2:0]                opcode;
    logic [3:0]                agent;
    logic                      readback;
    logic [63:0]               signature;
    logic [63:0]               delta;
    logic [ROW_BITS-1:0]       row;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  entry_t [NUM_PARTITIONS-1:0]                                      incoming;
  logic   [NUM_PARTITIONS-1:0][NUM_BANKS-1:0]                       push;
  logic   [NUM_PARTITIONS-1:0][NUM_BANKS-1:0]                       pop;
  logic   [NUM_PARTITIONS-1:0][NUM_BANKS-1:0]                       nonempty;
  logic   [NUM_PARTITIONS-1:0][NUM_BANKS-1:0][SLOT_BITS-1:0]        head;
  entry_t [NUM_PARTITIONS-1:0][NUM_BANKS-1:0][BANK_QUEUE_DEPTH-1:0] slots;
  entry_t [NUM_BANKS-1:0]                                           selected;

  // ENTRY FROM THE COMPLETION
  for (genvar s = 0; s < NUM_PARTITIONS; s++) begin : g_incoming
    assign incoming[s].stamp          = ingress_data[s][CMP_STAMP_LSB +: CMP_STAMP_BITS];
    assign incoming[s].owner_sequence = ingress_data[s][CMP_SEQ_LSB +: CMP_SEQ_BITS];
    assign incoming[s].success        = ingress_data[s][CMP_SUCCESS_BIT];
    assign incoming[s].opcode         = ingress_data[s][CMP_OP_LSB +: 3];
    assign incoming[s].agent          = ingress_data[s][CMP_AGENT_LSB +: 4];
    assign incoming[s].readback       = ingress_data[s][CMP_READBACK_BIT];
    assign incoming[s].signature      = ingress_data[s][CMP_SIGN_LSB +: 64];
    assign incoming[s].delta          = ingress_data[s][CMP_DELTA_LSB +: 64];
    assign incoming[s].row            = ingress_data[s][CMP_WORD_LSB + 2 +: ROW_BITS];
  end

  // QUEUES, CYCLE 5
  for (genvar s = 0; s < NUM_PARTITIONS; s++) begin : g_stream
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign push[s][b] = ingress_valid[s] && (ingress_data[s][CMP_WORD_LSB +: 2] == 2'(b));

      aex_checker_queue #(
        .WIDTH(ENTRY_BITS),
        .DEPTH(BANK_QUEUE_DEPTH)
      ) u_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .push     (push[s][b]),
        .push_data(incoming[s]),
        .pop      (pop[s][b]),
        .nonempty (nonempty[s][b]),
        .head     (head[s][b]),
        .slots    (slots[s][b])
      );
    end
  end

  // ARBITRATION, CYCLE 6
  // Head rows and slots come from registers, so only the grant's multiplexer follows arbitration.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arbiter
    logic [NUM_PARTITIONS-1:0]                request;
    logic [NUM_PARTITIONS-1:0]                grant;
    logic [NUM_PARTITIONS-1:0][ROW_BITS-1:0]  head_row;

    for (genvar s = 0; s < NUM_PARTITIONS; s++) begin : g_request
      assign request[s]  = nonempty[s][b] && grant_enable;
      assign head_row[s] = slots[s][b][head[s][b]].row;
      assign pop[s][b]   = grant[s];
    end

    aex_checker_arbiter #(
      .REQUESTS(NUM_PARTITIONS)
    ) u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (request),
      .grant_valid(grant_valid[b]),
      .grant      (grant),
      .grant_index(grant_stream[b])
    );

    always_comb begin
      pending[b]    = 1'b0;
      grant_slot[b] = '0;
      grant_row[b]  = '0;
      for (int s = 0; s < NUM_PARTITIONS; s++) begin
        pending[b]    = pending[b] | nonempty[s][b];
        grant_slot[b] = grant_slot[b] | (head[s][b] & {SLOT_BITS{grant[s]}});
        grant_row[b]  = grant_row[b] | (head_row[s] & {ROW_BITS{grant[s]}});
      end
    end
  end

  assign empty = (nonempty == '0);

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pop;
    end
  end

  // SLOT READ, CYCLE 7
  // The granted slot is read in the cycle after its pop. Its stream has no credit for it
  // until the pop's credit pulse, so the slot can't be written before it is read.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
    always_comb begin
      selected[b] = '0;
      for (int s = 0; s < NUM_PARTITIONS; s++) begin
        for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
          if (read_enable[b] && (read_stream[b] == STREAM_BITS'(s)) && (read_slot[b] == SLOT_BITS'(i))) begin
            selected[b] = selected[b] | slots[s][b][i];
          end
        end
      end
    end

    assign read_delta[b]          = selected[b].delta;
    assign read_signature[b]      = selected[b].signature;
    assign read_agent[b]          = selected[b].agent;
    assign read_opcode[b]         = selected[b].opcode;
    assign read_success[b]        = selected[b].success;
    assign read_readback[b]       = selected[b].readback;
    assign read_owner_sequence[b] = selected[b].owner_sequence;
    assign read_stamp[b]          = selected[b].stamp;
  end

endmodule
