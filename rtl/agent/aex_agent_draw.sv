// Operation draw: opcode, word, addend and CAS table slot from one LFSR state.
module aex_agent_draw
  import aex_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CAS_TABLE_DEPTH)
) (
  input  logic [31:0]           state,
  input  logic [23:0]           mix,
  input  logic [8:0]            word_base,
  input  logic [8:0]            word_mask,
  output logic [2:0]            opcode,
  output logic [8:0]            word,
  output logic [7:0]            addend,
  output logic [INDEX_BITS-1:0] table_index
);

  logic [2:0] slot_kind;

  // MIX SLOT
  assign slot_kind = mix[3 * state[2:0] +: 3];

  always_comb begin
    case (slot_kind)
      3'd1:    opcode = OP_SWAP;
      3'd2:    opcode = OP_CAS;
      3'd3:    opcode = OP_LOAD_EXCL;
      3'd4:    opcode = OP_LOAD;
      default: opcode = OP_FETCH_ADD;
    endcase
  end

  // FIELDS
  assign word = word_base + (state[11:3] & word_mask);
  assign addend = (state[19:12] == 8'd0) ? 8'd1 : state[19:12];
  assign table_index = state[20 +: INDEX_BITS];

endmodule
