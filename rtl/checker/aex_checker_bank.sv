// Checker bank that updates each word's sum and signature by read-modify-write with a one-deep bypass.
module aex_checker_bank
  import aex_pkg::*;
#(
  parameter int BANK = 0,
  parameter int STREAM_BITS = $clog2(NUM_PARTITIONS),
  parameter int SLOT_BITS = $clog2(BANK_QUEUE_DEPTH),
  parameter int VALUE_BITS = 44
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Arbitration and clear, cycle 6
  input  logic                      pending,
  input  logic                      grant_valid,
  input  logic [STREAM_BITS-1:0]    grant_stream,
  input  logic [SLOT_BITS-1:0]      grant_slot,
  input  logic [ROW_BITS-1:0]       grant_row,
  input  logic                      clear_active,
  input  logic [ROW_BITS-1:0]       clear_row,

  // Slot read, cycle 7
  output logic                      read_enable,
  output logic [STREAM_BITS-1:0]    read_stream,
  output logic [SLOT_BITS-1:0]      read_slot,
  input  logic [63:0]               read_delta,
  input  logic [63:0]               read_signature,
  input  logic [3:0]                read_agent,
  input  logic [2:0]                read_opcode,
  input  logic                      read_success,
  input  logic                      read_readback,
  input  logic [CMP_SEQ_BITS-1:0]   read_owner_sequence,
  input  logic [CMP_STAMP_BITS-1:0] read_stamp,

  // Retirement, cycle 8
  output logic                      retire_valid,
  output logic [WORD_BITS-1:0]      retire_word,
  output logic [3:0]                retire_agent,
  output logic [2:0]                retire_opcode,
  output logic                      retire_success,
  output logic                      retire_readback,
  output logic [CMP_SEQ_BITS-1:0]   retire_owner_sequence,
  output logic [CMP_STAMP_BITS-1:0] retire_stamp,
  output logic [63:0]               retire_delta,

  // Readback compare, cycle 9
  output logic                      result_valid,
  output logic                      result_sum_bad,
  output logic                      result_signature_bad,
  output logic [WORD_BITS-1:0]      result_word,
  output logic [3:0]                result_agent,
  output logic [VALUE_BITS-1:0]     result_value,

  output logic                      busy
);

  logic                      bank_clk;
  logic                      data_clk;
  logic                      read_clk;
  logic                      write_clk;

  logic                      b1_valid;
  logic                      b1_clear;
  logic                      b1_read;
  logic [ROW_BITS-1:0]       b1_row;
  logic [STREAM_BITS-1:0]    b1_stream;
  logic [SLOT_BITS-1:0]      b1_slot;
  logic                      bypass_hit;

  logic                      b2_valid;
  logic                      b2_clear;
  logic                      b2_write;
  logic                      b2_select_read;
  logic                      b2_select_bypass;
  logic [ROW_BITS-1:0]       b2_row;
  logic [63:0]               b2_delta;
  logic [63:0]               b2_signature;
  logic [3:0]                b2_agent;
  logic [2:0]                b2_opcode;
  logic                      b2_success;
  logic                      b2_readback;
  logic [CMP_SEQ_BITS-1:0]   b2_owner_sequence;
  logic [CMP_STAMP_BITS-1:0] b2_stamp;

  logic [63:0]               sum_read;
  logic [63:0]               signature_read;
  logic [63:0]               sum_bypass;
  logic [63:0]               signature_bypass;
  logic [63:0]               sum_base;
  logic [63:0]               signature_base;
  logic [63:0]               sum_new;
  logic [63:0]               signature_new;

  // CLOCK GATES
  aex_clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (pending || clear_active || busy || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  aex_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (b1_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // The macro pair's clock pins take their energy on every edge, with or without an access,
  // so each port gets its own gate. Each enable is the registered port enable that the
  // macro samples, and a read port that is not clocked holds its data as one with ren low.
  aex_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (b1_read || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  aex_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (b2_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // B1, CYCLE 7
  // Row address to both macros
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_clear <= 1'b0;
      b1_read  <= 1'b0;
    end else begin
      b1_valid <= grant_valid || clear_active;
      b1_clear <= clear_active;
      b1_read  <= grant_valid && !clear_active;
    end
  end

  always_ff @(posedge bank_clk) begin
    b1_row    <= clear_active ? clear_row : grant_row;
    b1_stream <= grant_stream;
    b1_slot   <= grant_slot;
  end

  assign read_enable = b1_read;
  assign read_stream = b1_stream;
  assign read_slot   = b1_slot;

  // The select for B2 is decided here, a cycle early, so that the loop from read data to
  // write data holds only the multiplexer and the adder.
  assign bypass_hit = b1_valid && b2_write && (b1_row == b2_row);

  // B2 CONTROL
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      b2_valid         <= 1'b0;
      b2_clear         <= 1'b0;
      b2_write         <= 1'b0;
      b2_select_read   <= 1'b0;
      b2_select_bypass <= 1'b0;
    end else begin
      b2_valid         <= b1_valid;
      b2_clear         <= b1_clear;
      b2_write         <= b1_valid && (b1_clear || !read_readback);
      b2_select_read   <= b1_read && !bypass_hit;
      b2_select_bypass <= b1_read && bypass_hit;
    end
  end

  always_ff @(posedge bank_clk) begin
    b2_row <= b1_row;
  end

  // B2 DATA
  // A clear operation reads no slot, so its delta and signature arrive as zero.
  always_ff @(posedge data_clk) begin
    b2_delta          <= read_delta;
    b2_signature      <= read_signature;
    b2_agent          <= read_agent;
    b2_opcode         <= read_opcode;
    b2_success        <= read_success;
    b2_readback       <= read_readback;
    b2_owner_sequence <= read_owner_sequence;
    b2_stamp          <= read_stamp;
  end

  // B2, CYCLE 8
  // Read data or bypass, add, write both macros
  assign sum_base       = (sum_read & {64{b2_select_read}}) | (sum_bypass & {64{b2_select_bypass}});
  assign signature_base = (signature_read & {64{b2_select_read}})
                        | (signature_bypass & {64{b2_select_bypass}});
  assign sum_new        = sum_base + b2_delta;
  assign signature_new  = signature_base + b2_signature;

  aex_sram_bank u_sums (
    .read_clk    (read_clk),
    .read_enable (b1_read),
    .read_row    (b1_row),
    .read_data   (sum_read),
    .write_clk   (write_clk),
    .write_enable(b2_write),
    .write_row   (b2_row),
    .write_data  (sum_new)
  );

  aex_sram_bank u_signatures (
    .read_clk    (read_clk),
    .read_enable (b1_read),
    .read_row    (b1_row),
    .read_data   (signature_read),
    .write_clk   (write_clk),
    .write_enable(b2_write),
    .write_row   (b2_row),
    .write_data  (signature_new)
  );

  // BYPASS
  always_ff @(posedge bank_clk) begin
    sum_bypass       <= sum_new;
    signature_bypass <= signature_new;
  end

  // RETIREMENT
  assign retire_valid          = b2_valid && !b2_clear;
  assign retire_word           = {b2_row, 2'(BANK)};
  assign retire_agent          = b2_agent;
  assign retire_opcode         = b2_opcode;
  assign retire_success        = b2_success;
  assign retire_readback       = b2_readback;
  assign retire_owner_sequence = b2_owner_sequence;
  assign retire_stamp          = b2_stamp;
  assign retire_delta          = b2_delta;

  // READBACK COMPARE
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= b2_valid && !b2_clear && b2_readback;
    end
  end

  always_ff @(posedge bank_clk) begin
    result_sum_bad       <= (sum_base != b2_delta);
    result_signature_bad <= (signature_base != b2_signature);
    result_word          <= {b2_row, 2'(BANK)};
    result_agent         <= b2_agent;
    result_value         <= sum_base[VALUE_BITS-1:0];
  end

  assign busy = b1_valid || b2_valid || result_valid;

endmodule
