// Round-robin request arbiter with the mesh request credits and the request port register.
module aex_request_arbiter
  import aex_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [1:0]                              part_id,
  input  logic                                    link_up,
  input  logic                                    req_credit,

  input  logic [AGENTS_PER_PARTITION-1:0]         agent_valid,
  input  logic [AGENTS_PER_PARTITION-1:0][2:0]    agent_opcode,
  input  logic [AGENTS_PER_PARTITION-1:0][TAG_BITS-1:0] agent_tag,
  input  logic [AGENTS_PER_PARTITION-1:0][8:0]    agent_word,
  input  logic [AGENTS_PER_PARTITION-1:0][63:0]   agent_operand,
  input  logic [AGENTS_PER_PARTITION-1:0][63:0]   agent_compare,
  output logic [AGENTS_PER_PARTITION-1:0]         agent_grant,

  output logic                                    req_valid,
  output logic [REQ_BITS-1:0]                     req_data
);

  localparam int CREDIT_BITS = 8;

  logic [CREDIT_BITS-1:0] credit_q;
  logic [1:0]             last_q;
  logic                   grant_any;
  logic [1:0]             grant_index;
  logic                   req_valid_q;
  logic [REQ_BITS-1:0]    req_data_q;
  logic [REQ_BITS-1:0]    grant_data;
  logic                   port_clk;

  // ROUND ROBIN FROM THE AGENT AFTER THE LAST GRANT
  always_comb begin
    grant_any = 1'b0;
    grant_index = '0;
    for (int offset = AGENTS_PER_PARTITION; offset >= 1; offset--) begin
      if (agent_valid[2'(last_q + 2'(offset))]) begin
        grant_any = 1'b1;
        grant_index = 2'(last_q + 2'(offset));
      end
    end
    if (credit_q == '0) begin
      grant_any = 1'b0;
    end
  end

  always_comb begin
    agent_grant = '0;
    agent_grant[grant_index] = grant_any;
  end

  // REQUEST CREDITS
  // The count restarts at zero while the link is down, as the stop does.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + CREDIT_BITS'(req_credit) - CREDIT_BITS'(grant_any);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (grant_any) begin
      last_q <= grant_index;
    end
  end

  // REQUEST LAYOUT
  always_comb begin
    grant_data = '0;
    grant_data[REQ_OP_LSB +: 3] = agent_opcode[grant_index];
    grant_data[REQ_AGENT_LSB +: 4] = {part_id, grant_index};
    grant_data[REQ_TAG_LSB +: TAG_BITS] = agent_tag[grant_index];
    grant_data[REQ_ADDR_LSB +: 48] = {36'd0, agent_word[grant_index], 3'd0};
    grant_data[REQ_OPERAND_LSB +: 64] = agent_operand[grant_index];
    grant_data[REQ_COMPARE_LSB +: 64] = agent_compare[grant_index];
  end

  // PORT REGISTER
  // The gate opens while any agent asks, without the credit count that the grant also
  // waits for.
  aex_clock_gate u_port_gate (
    .clk        (clk),
    .enable     ((|agent_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= grant_any;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      req_data_q <= '0;
    end else if (grant_any) begin
      req_data_q <= grant_data;
    end
  end

  assign req_valid = req_valid_q;
  assign req_data = req_data_q;

endmodule
