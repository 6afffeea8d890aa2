// Completion ring: one entry written per completion, read through the register block.
module aex_completion_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [63:0] write_entry,
  input  logic        read,
  input  logic [7:0]  read_index,
  output logic [63:0] read_data,
  output logic [7:0]  head
);

  logic [7:0] head_q;
  logic       memory_clk;

  // The macro's clock pin draws its full power on every edge, with or without an access, so
  // its clock runs only for a read or a write. It keeps its read data between reads.
  aex_clock_gate u_memory_gate (
    .clk        (clk),
    .enable     (write || read || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (memory_clk)
  );

  // Reads and writes never meet: the completion pipeline is held in the cycle before a read.
  aex_sram_ring64 u_sram (
    .clk       (memory_clk),
    .enable    (write || read),
    .write     (write),
    .address   (read ? read_index : head_q),
    .write_data(write_entry),
    .read_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_q <= '0;
    end else if (write) begin
      head_q <= head_q + 1'b1;
    end
  end

  assign head = head_q;

endmodule
