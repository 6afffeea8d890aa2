// CAS value table of one agent: recent {word, value} pairs from its own responses.
module aex_agent_cas_table
  import aex_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CAS_TABLE_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  input  logic                  update,
  input  logic [8:0]            update_word,
  input  logic [63:0]           update_value,

  input  logic [INDEX_BITS-1:0] read_index,
  output logic                  read_valid,
  output logic [8:0]            read_word,
  output logic [63:0]           read_value
);

  logic [CAS_TABLE_DEPTH-1:0] valid_q;
  logic [8:0]                 word_q  [CAS_TABLE_DEPTH];
  logic [63:0]                value_q [CAS_TABLE_DEPTH];
  logic [INDEX_BITS-1:0]      replace_q;

  logic                       hit;
  logic [INDEX_BITS-1:0]      hit_index;
  logic [INDEX_BITS-1:0]      write_index;

  // An entry already holding the word is refreshed, so the table keeps distinct words.
  always_comb begin
    hit = 1'b0;
    hit_index = '0;
    for (int i = 0; i < CAS_TABLE_DEPTH; i++) begin
      if (valid_q[i] && word_q[i] == update_word) begin
        hit = 1'b1;
        hit_index = INDEX_BITS'(i);
      end
    end
  end

  assign write_index = hit ? hit_index : replace_q;

  // VALID BITS AND REPLACEMENT POINTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
      replace_q <= '0;
    end else if (update) begin
      valid_q[write_index] <= 1'b1;
      if (!hit) begin
        replace_q <= (replace_q == INDEX_BITS'(CAS_TABLE_DEPTH - 1)) ? '0 : replace_q + 1'b1;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < CAS_TABLE_DEPTH; i++) begin
      if (update && write_index == INDEX_BITS'(i)) begin
        word_q[i] <= update_word;
        value_q[i] <= update_value;
      end
    end
  end

  // READ PORT
  always_comb begin
    read_valid = 1'b0;
    read_word = '0;
    read_value = '0;
    for (int i = 0; i < CAS_TABLE_DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        read_valid = valid_q[i];
        read_word = word_q[i];
        read_value = value_q[i];
      end
    end
  end

endmodule
