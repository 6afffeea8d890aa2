// CAS value table of one agent: recent {word, value} pairs from its own responses.
module aex_agent_cas_table
  import aex_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CAS_TABLE_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // UPDATE FROM A RESPONSE
  input  logic                  update,
  input  logic [8:0]            update_word,
  input  logic [63:0]           update_value,

  // LOCK WHILE A CAS WAITS OR IS OUTSTANDING
  input  logic                  lock,
  input  logic [INDEX_BITS-1:0] lock_index,
  input  logic                  unlock,
  input  logic [INDEX_BITS-1:0] unlock_index,

  // DRAW OF A CAS TARGET
  input  logic [INDEX_BITS-1:0] draw_index,
  output logic                  draw_valid,
  output logic [8:0]            draw_word,

  // COMPARE VALUE OF A REQUEST AND OF A RESPONSE
  input  logic [INDEX_BITS-1:0] request_index,
  output logic [63:0]           request_value,
  input  logic [INDEX_BITS-1:0] compare_index,
  output logic [63:0]           compare_value
);

  localparam int LOCK_BITS = $clog2(ORT_DEPTH + 1);

  logic [CAS_TABLE_DEPTH-1:0] valid_q;
  logic [8:0]                 word_q  [CAS_TABLE_DEPTH];
  logic [63:0]                value_q [CAS_TABLE_DEPTH];
  logic [LOCK_BITS-1:0]       locks_q [CAS_TABLE_DEPTH];
  logic [INDEX_BITS-1:0]      replace_q;

  logic                       hit;
  logic [INDEX_BITS-1:0]      hit_index;
  logic [INDEX_BITS-1:0]      write_index;
  logic                       write;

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

  // A CAS keeps only the index of its compare value, so an entry that a waiting or
  // outstanding CAS uses, or that a CAS takes in this cycle, is not overwritten.
  assign write_index = hit ? hit_index : replace_q;
  assign write = update
              && locks_q[write_index] == '0
              && !(lock && lock_index == write_index);

  // VALID BITS, LOCKS AND REPLACEMENT POINTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
      replace_q <= '0;
    end else begin
      if (write) begin
        valid_q[write_index] <= 1'b1;
      end
      if (update && !hit) begin
        replace_q <= (replace_q == INDEX_BITS'(CAS_TABLE_DEPTH - 1)) ? '0 : replace_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAS_TABLE_DEPTH; i++) begin
      if (!rst_n || clear) begin
        locks_q[i] <= '0;
      end else begin
        locks_q[i] <= locks_q[i]
                    + LOCK_BITS'(lock && lock_index == INDEX_BITS'(i))
                    - LOCK_BITS'(unlock && unlock_index == INDEX_BITS'(i) && locks_q[i] != '0);
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < CAS_TABLE_DEPTH; i++) begin
      if (write && write_index == INDEX_BITS'(i)) begin
        word_q[i] <= update_word;
        value_q[i] <= update_value;
      end
    end
  end

  // READ PORTS
  always_comb begin
    draw_valid = 1'b0;
    draw_word = '0;
    request_value = '0;
    compare_value = '0;
    for (int i = 0; i < CAS_TABLE_DEPTH; i++) begin
      if (draw_index == INDEX_BITS'(i)) begin
        draw_valid = valid_q[i];
        draw_word = word_q[i];
      end
      if (request_index == INDEX_BITS'(i)) begin
        request_value = value_q[i];
      end
      if (compare_index == INDEX_BITS'(i)) begin
        compare_value = value_q[i];
      end
    end
  end

endmodule
