// Outstanding-request table of one agent, indexed by the request tag.
module aex_agent_ort
  import aex_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CAS_TABLE_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ALLOCATION AT ISSUE
  input  logic                 allocate,
  input  logic [2:0]           allocate_opcode,
  input  logic [8:0]           allocate_word,
  input  logic [34:0]          allocate_operand,
  input  logic                 allocate_cas_initial,
  input  logic [INDEX_BITS-1:0] allocate_cas_index,
  input  logic                 allocate_readback,
  output logic                 free_valid,
  output logic [TAG_BITS-1:0]  free_tag,

  // READ AND RELEASE BY RESPONSE, ONE BIT PER ENTRY
  input  logic [ORT_DEPTH-1:0] read_select,
  input  logic                 release_entry,
  output logic [2:0]           read_opcode,
  output logic [8:0]           read_word,
  output logic [34:0]          read_operand,
  output logic                 read_cas_initial,
  output logic [INDEX_BITS-1:0] read_cas_index,
  output logic                 read_readback,

  // WORD PROBE FOR THE RESERVATION RULE
  input  logic [8:0]           probe_word,
  output logic                 probe_match,

  output logic [ORT_DEPTH-1:0] busy
);

  logic [ORT_DEPTH-1:0] busy_q;
  logic [2:0]           opcode_q   [ORT_DEPTH];
  logic [8:0]           word_q     [ORT_DEPTH];
  logic [34:0]          operand_q  [ORT_DEPTH];  // sequence, or addend in [7:0]
  logic                 cas_initial_q [ORT_DEPTH];  // compare with the word's initial value
  logic [INDEX_BITS-1:0] cas_index_q [ORT_DEPTH];   // else with this CAS table entry
  logic                 readback_q [ORT_DEPTH];

  // LOWEST FREE ENTRY
  always_comb begin
    free_valid = 1'b0;
    free_tag = '0;
    for (int i = ORT_DEPTH - 1; i >= 0; i--) begin
      if (!busy_q[i]) begin
        free_valid = 1'b1;
        free_tag = TAG_BITS'(i);
      end
    end
  end

  // BUSY BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int i = 0; i < ORT_DEPTH; i++) begin
        if (allocate && free_tag == TAG_BITS'(i)) begin
          busy_q[i] <= 1'b1;
        end else if (release_entry && read_select[i]) begin
          busy_q[i] <= 1'b0;
        end
      end
    end
  end

  // ENTRY FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < ORT_DEPTH; i++) begin
      if (allocate && free_tag == TAG_BITS'(i)) begin
        opcode_q[i] <= allocate_opcode;
        word_q[i] <= allocate_word;
        operand_q[i] <= allocate_operand;
        cas_initial_q[i] <= allocate_cas_initial;
        cas_index_q[i] <= allocate_cas_index;
        readback_q[i] <= allocate_readback;
      end
    end
  end

  // READ PORT
  always_comb begin
    read_opcode = '0;
    read_word = '0;
    read_operand = '0;
    read_cas_initial = 1'b0;
    read_cas_index = '0;
    read_readback = 1'b0;
    for (int i = 0; i < ORT_DEPTH; i++) begin
      if (read_select[i]) begin
        read_opcode = opcode_q[i];
        read_word = word_q[i];
        read_operand = operand_q[i];
        read_cas_initial = cas_initial_q[i];
        read_cas_index = cas_index_q[i];
        read_readback = readback_q[i];
      end
    end
  end

  // WORD PROBE
  always_comb begin
    probe_match = 1'b0;
    for (int i = 0; i < ORT_DEPTH; i++) begin
      if (busy_q[i] && word_q[i] == probe_word) begin
        probe_match = 1'b1;
      end
    end
  end

  assign busy = busy_q;

endmodule
