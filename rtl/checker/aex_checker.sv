// Checker partition with completion routing, bank sums and signatures, readback compare and lock-owner rings.
module aex_checker
  import aex_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      test_mode,
  input  logic [CHECKER_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHECKER_CHAINS-1:0] scan_out,

  // Completion streams
  input  logic                      cmp0_valid,
  input  logic [CMP_BITS-1:0]       cmp0_data,
  output logic [NUM_BANKS-1:0]      cmp0_credit,
  input  logic                      cmp1_valid,
  input  logic [CMP_BITS-1:0]       cmp1_data,
  output logic [NUM_BANKS-1:0]      cmp1_credit,
  input  logic                      cmp2_valid,
  input  logic [CMP_BITS-1:0]       cmp2_data,
  output logic [NUM_BANKS-1:0]      cmp2_credit,
  input  logic                      cmp3_valid,
  input  logic [CMP_BITS-1:0]       cmp3_data,
  output logic [NUM_BANKS-1:0]      cmp3_credit,

  // Run control
  input  logic [2:0]                run_phase,
  output logic                      clear_done,
  output logic                      idle,
  output logic                      compare_done,
  output logic                      compare_pass,

  // Register bus
  input  logic                      rb_req,
  input  logic                      rb_write,
  input  logic [RB_ADDR_BITS-1:0]   rb_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               rb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      rb_ack,
  output logic                      rb_error,
  output logic [31:0]               rb_rdata,

  // Trace
  input  logic [1:0]                trace_mode,
  input  logic [1:0]                trace_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                trace_agent,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      ev_valid,
  output logic [EVENT_BITS-1:0]     ev_data
);

  localparam int STREAM_BITS = $clog2(NUM_PARTITIONS);
  localparam int SLOT_BITS = $clog2(BANK_QUEUE_DEPTH);
  localparam int VALUE_BITS = 44;

  logic                                      rst_n;
  logic                                      counter_clear;
  logic [2:0]                                phase;
  logic [1:0]                                mode;
  logic [1:0]                                mode_bank;

  logic [NUM_PARTITIONS-1:0]                 port_valid;
  logic [NUM_PARTITIONS-1:0][CMP_BITS-1:0]   port_data;
  logic [NUM_PARTITIONS-1:0]                 ingress_valid;
  logic [NUM_PARTITIONS-1:0][CMP_BITS-1:0]   ingress_data;
  logic [NUM_PARTITIONS-1:0][NUM_BANKS-1:0]  credit;

  logic                                      clear_active;
  logic [ROW_BITS-1:0]                       clear_row;
  logic                                      queues_empty;

  logic [NUM_BANKS-1:0]                      pending;
  logic [NUM_BANKS-1:0]                      grant_valid;
  logic [NUM_BANKS-1:0][STREAM_BITS-1:0]     grant_stream;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]       grant_slot;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]        grant_row;
  logic [NUM_BANKS-1:0]                      read_enable;
  logic [NUM_BANKS-1:0][STREAM_BITS-1:0]     read_stream;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]       read_slot;
  logic [NUM_BANKS-1:0][63:0]                read_delta;
  logic [NUM_BANKS-1:0][63:0]                read_signature;
  logic [NUM_BANKS-1:0][3:0]                 read_agent;
  logic [NUM_BANKS-1:0][2:0]                 read_opcode;
  logic [NUM_BANKS-1:0]                      read_success;
  logic [NUM_BANKS-1:0]                      read_readback;
  logic [NUM_BANKS-1:0][CMP_SEQ_BITS-1:0]    read_owner_sequence;
  logic [NUM_BANKS-1:0][CMP_STAMP_BITS-1:0]  read_stamp;

  logic [NUM_BANKS-1:0]                      retire_valid;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]       retire_word;
  logic [NUM_BANKS-1:0][3:0]                 retire_agent;
  logic [NUM_BANKS-1:0][2:0]                 retire_opcode;
  logic [NUM_BANKS-1:0]                      retire_success;
  logic [NUM_BANKS-1:0]                      retire_readback;
  logic [NUM_BANKS-1:0][CMP_SEQ_BITS-1:0]    retire_owner_sequence;
  logic [NUM_BANKS-1:0][CMP_STAMP_BITS-1:0]  retire_stamp;
  logic [NUM_BANKS-1:0][63:0]                retire_delta;
  logic [NUM_BANKS-1:0]                      result_valid;
  logic [NUM_BANKS-1:0]                      result_sum_bad;
  logic [NUM_BANKS-1:0]                      result_signature_bad;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]       result_word;
  logic [NUM_BANKS-1:0][3:0]                 result_agent;
  logic [NUM_BANKS-1:0][VALUE_BITS-1:0]      result_value;
  logic [NUM_BANKS-1:0]                      bank_busy;

  logic                                      compare_flag;
  logic                                      pass_flag;
  logic [31:0]                               mismatches;
  logic                                      first_valid;
  logic                                      first_sum_bad;
  logic                                      first_signature_bad;
  logic [WORD_BITS-1:0]                      first_word;
  logic [NUM_AGENTS-1:0][31:0]               failed;

  logic [1:0]                                ring_read_request;
  logic [7:0]                                ring_read_index;
  logic [1:0][31:0]                          ring_read_data;
  logic [1:0][7:0]                           ring_head;
  logic [1:0][1:0]                           ring_lost;
  logic [NUM_BANKS-1:0]                      ring_push;
  logic [NUM_BANKS-1:0][31:0]                ring_entry;
  logic [1:0]                                trace_lost;

  assign rst_n = core_rst_n;

  // SCAN
  // Chains are stitched after placement, which also connects the scan outputs.
  assign scan_out = '0;

  // COUNTER CLEAR
  // Counters are cleared by reset or by a new run from one register, which keeps the reset
  // pin's fan-out small. They are read only through the request register, so clearing them
  // an edge after the other registers can't be seen.
  always_ff @(posedge core_clk) begin
    counter_clear <= !rst_n || (run_phase == PHASE_CLEAR);
  end

  // CONTROL INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase     <= PHASE_IDLE;
      mode      <= '0;
      mode_bank <= '0;
    end else begin
      phase     <= run_phase;
      mode      <= trace_mode;
      mode_bank <= trace_bank;
    end
  end

  // INGRESS, CYCLE 4
  assign port_valid = {cmp3_valid, cmp2_valid, cmp1_valid, cmp0_valid};
  assign port_data  = {cmp3_data, cmp2_data, cmp1_data, cmp0_data};

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_ingress
    aex_checker_ingress u_ingress (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .port_valid(port_valid[p]),
      .port_data (port_data[p]),
      .valid     (ingress_valid[p]),
      .data      (ingress_data[p])
    );
  end

  // ROUTER, CYCLES 5 AND 6
  aex_checker_router u_router (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ingress_valid      (ingress_valid),
    .ingress_data       (ingress_data),
    .grant_enable       (!clear_active),
    .pending            (pending),
    .grant_valid        (grant_valid),
    .grant_stream       (grant_stream),
    .grant_slot         (grant_slot),
    .grant_row          (grant_row),
    .empty              (queues_empty),
    .read_enable        (read_enable),
    .read_stream        (read_stream),
    .read_slot          (read_slot),
    .read_delta         (read_delta),
    .read_signature     (read_signature),
    .read_agent         (read_agent),
    .read_opcode        (read_opcode),
    .read_success       (read_success),
    .read_readback      (read_readback),
    .read_owner_sequence(read_owner_sequence),
    .read_stamp         (read_stamp),
    .credit             (credit)
  );

  assign cmp0_credit = credit[0];
  assign cmp1_credit = credit[1];
  assign cmp2_credit = credit[2];
  assign cmp3_credit = credit[3];

  // BANKS, CYCLES 7 AND 8
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    aex_checker_bank #(
      .BANK(b)
    ) u_bank (
      .clk                  (core_clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .pending              (pending[b]),
      .grant_valid          (grant_valid[b]),
      .grant_stream         (grant_stream[b]),
      .grant_slot           (grant_slot[b]),
      .grant_row            (grant_row[b]),
      .clear_active         (clear_active),
      .clear_row            (clear_row),
      .read_enable          (read_enable[b]),
      .read_stream          (read_stream[b]),
      .read_slot            (read_slot[b]),
      .read_delta           (read_delta[b]),
      .read_signature       (read_signature[b]),
      .read_agent           (read_agent[b]),
      .read_opcode          (read_opcode[b]),
      .read_success         (read_success[b]),
      .read_readback        (read_readback[b]),
      .read_owner_sequence  (read_owner_sequence[b]),
      .read_stamp           (read_stamp[b]),
      .retire_valid         (retire_valid[b]),
      .retire_word          (retire_word[b]),
      .retire_agent         (retire_agent[b]),
      .retire_opcode        (retire_opcode[b]),
      .retire_success       (retire_success[b]),
      .retire_readback      (retire_readback[b]),
      .retire_owner_sequence(retire_owner_sequence[b]),
      .retire_stamp         (retire_stamp[b]),
      .retire_delta         (retire_delta[b]),
      .result_valid         (result_valid[b]),
      .result_sum_bad       (result_sum_bad[b]),
      .result_signature_bad (result_signature_bad[b]),
      .result_word          (result_word[b]),
      .result_agent         (result_agent[b]),
      .result_value         (result_value[b]),
      .busy                 (bank_busy[b])
    );
  end

  // CLEAR
  aex_checker_clear u_clear (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .banks_busy  (bank_busy != '0),
    .clear_active(clear_active),
    .clear_row   (clear_row),
    .clear_done  (clear_done)
  );

  // IDLE
  // The ports take part so that a completion on its way into the ingress registers is seen.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (port_valid == '0) && (ingress_valid == '0) && queues_empty && (bank_busy == '0)
           && !clear_active;
    end
  end

  // READBACK COMPARE
  aex_checker_compare u_compare (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase),
    .counter_clear       (counter_clear),
    .result_valid        (result_valid),
    .result_sum_bad      (result_sum_bad),
    .result_signature_bad(result_signature_bad),
    .result_word         (result_word),
    .done                (compare_flag),
    .pass                (pass_flag),
    .mismatches          (mismatches),
    .first_valid         (first_valid),
    .first_sum_bad       (first_sum_bad),
    .first_signature_bad (first_signature_bad),
    .first_word          (first_word),
    .compare_done        (compare_done),
    .compare_pass        (compare_pass)
  );

  // FAILED CAS AND SC
  aex_checker_failed u_failed (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (counter_clear),
    .ingress_valid(ingress_valid),
    .ingress_data (ingress_data),
    .failed       (failed)
  );

  // LOCK-OWNER RINGS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_ring_entry
    assign ring_push[b]  = retire_valid[b] && retire_success[b]
                        && ((retire_opcode[b] == OP_CAS) || (retire_opcode[b] == OP_STORE_COND));
    assign ring_entry[b] = {retire_word[b], retire_agent[b], retire_owner_sequence[b]};
  end

  for (genvar r = 0; r < 2; r++) begin : g_ring
    aex_checker_ring u_ring (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .clear       (phase == PHASE_CLEAR),
      .push_valid  (ring_push[2 * r +: 2]),
      .push_entry  (ring_entry[2 * r +: 2]),
      .read_request(ring_read_request[r]),
      .read_index  (ring_read_index),
      .read_data   (ring_read_data[r]),
      .head        (ring_head[r]),
      .lost        (ring_lost[r])
    );
  end

  // REGISTERS
  aex_checker_regs u_regs (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .counter_clear      (counter_clear),
    .rb_req             (rb_req),
    .rb_write           (rb_write),
    .rb_addr            (rb_addr),
    .rb_wdata           (rb_wdata[8:0]),
    .rb_ack             (rb_ack),
    .rb_error           (rb_error),
    .rb_rdata           (rb_rdata),
    .compare_done       (compare_flag),
    .compare_pass       (pass_flag),
    .mismatches         (mismatches),
    .first_valid        (first_valid),
    .first_sum_bad      (first_sum_bad),
    .first_signature_bad(first_signature_bad),
    .first_word         (first_word),
    .failed             (failed),
    .retire_valid       (retire_valid),
    .ring_lost          (ring_lost),
    .trace_lost         (trace_lost),
    .ring_read_request  (ring_read_request),
    .ring_read_index    (ring_read_index),
    .ring_read_data     (ring_read_data),
    .ring_head          (ring_head)
  );

  // TRACE
  aex_checker_trace u_trace (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .trace_mode          (mode),
    .trace_bank          (mode_bank),
    .retire_valid        (retire_valid),
    .retire_word         (retire_word),
    .retire_agent        (retire_agent),
    .retire_opcode       (retire_opcode),
    .retire_success      (retire_success),
    .retire_readback     (retire_readback),
    .retire_stamp        (retire_stamp),
    .retire_delta        (retire_delta),
    .result_valid        (result_valid),
    .result_sum_bad      (result_sum_bad),
    .result_signature_bad(result_signature_bad),
    .result_word         (result_word),
    .result_agent        (result_agent),
    .result_value        (result_value),
    .ev_valid            (ev_valid),
    .ev_data             (ev_data),
    .lost                (trace_lost)
  );

endmodule
