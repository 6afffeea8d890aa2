// Lock-owner ring of two banks, a two-entry queue into a 256-entry memory with a register read port.
module aex_checker_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  // Entries from the two banks, cycle 8
  input  logic [1:0]       push_valid,
  input  logic [1:0][31:0] push_entry,

  // Register read, answered two cycles after the request
  input  logic             read_request,
  input  logic [7:0]       read_index,
  output logic [31:0]      read_data,

  output logic [7:0]       head,
  output logic [1:0]       lost
);

  logic [1:0][31:0] queue;
  logic [1:0]       count;
  logic             pop;
  logic [1:0][31:0] queue_next;
  logic [1:0]       count_next;
  logic [1:0]       lost_next;

  logic             port_enable;
  logic             port_write;
  logic [7:0]       port_address;
  logic [31:0]      port_data;
  logic             ring_clk;
  logic             queue_clk;
  logic             port_clk;

  // QUEUE
  // A register read takes the memory for one cycle, and the queue waits.
  assign pop = (count != 2'd0) && !read_request;

  always_comb begin
    logic [1:0] fill;
    queue_next = queue;
    if (pop) begin
      queue_next[0] = queue[1];
    end
    fill      = count - 2'(pop);
    lost_next = '0;
    for (int i = 0; i < 2; i++) begin
      if (push_valid[i]) begin
        if (fill < 2'd2) begin
          queue_next[fill[0]] = push_entry[i];
          fill                = fill + 1'b1;
        end else begin
          lost_next = lost_next + 1'b1;
        end
      end
    end
    count_next = fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  aex_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     ((count != 2'd0) || (push_valid != 2'b00) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue <= queue_next;
  end

  assign lost = lost_next;

  // MEMORY PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else begin
      port_enable <= read_request || pop;
      port_write  <= pop;
    end
  end

  // Address and data load only for an access, which the memory takes at the next edge.
  aex_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (read_request || pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_address <= read_request ? read_index : head;
    port_data    <= queue[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
    end else if (pop) begin
      head <= head + 1'b1;
    end
  end

  // MEMORY
  aex_clock_gate u_gate (
    .clk        (clk),
    .enable     (port_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  aex_sram_ring u_ring (
    .clk         (ring_clk),
    .enable      (port_enable),
    .write_enable(port_write),
    .address     (port_address),
    .write_data  (port_data),
    .read_data   (read_data)
  );

endmodule
