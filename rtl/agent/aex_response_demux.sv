// Response demultiplexer: finds the ORT entry a response names and counts those that name none.
module aex_response_demux
  import aex_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          clear,

  input  logic                                          head_valid,
  input  logic [AGENTS_PER_PARTITION-1:0][ORT_DEPTH-1:0] head_route,
  input  logic [1:0]                                    head_agent,
  input  logic [63:0]                                   head_old,
  input  logic                                          pop,

  input  logic [AGENTS_PER_PARTITION-1:0][ORT_DEPTH-1:0] ort_busy,
  input  logic [AGENTS_PER_PARTITION-1:0][2:0]          agent_opcode,
  input  logic [AGENTS_PER_PARTITION-1:0][8:0]          agent_word,
  input  logic [AGENTS_PER_PARTITION-1:0][34:0]         agent_operand,
  input  logic [AGENTS_PER_PARTITION-1:0][63:0]         agent_compare,
  input  logic [AGENTS_PER_PARTITION-1:0]               agent_readback,
  input  logic [AGENTS_PER_PARTITION-1:0][63:0]         agent_reservation,

  output logic                                          matched,
  output logic                                          dropped,
  output logic [2:0]                                    entry_opcode,
  output logic [8:0]                                    entry_word,
  output logic [34:0]                                   entry_operand,
  output logic                                          entry_cas_equal,
  output logic                                          entry_readback,
  output logic [63:0]                                   entry_reservation,
  output logic [15:0]                                   dropped_count
);

  logic [AGENTS_PER_PARTITION-1:0] cas_equal;
  logic [15:0]                     dropped_count_q;

  // ENTRY BUSY CHECK
  assign matched = head_valid && (|(head_route & ort_busy));
  assign dropped = head_valid && !matched;

  // CAS COMPARE
  // Each agent's compare value is checked before the agent is chosen, which takes the
  // 64-bit multiplexer off the path to the CAS outcome.
  always_comb begin
    for (int a = 0; a < AGENTS_PER_PARTITION; a++) begin
      cas_equal[a] = head_old == agent_compare[a];
    end
  end

  // ENTRY OF THE NAMED AGENT
  assign entry_opcode = agent_opcode[head_agent];
  assign entry_word = agent_word[head_agent];
  assign entry_operand = agent_operand[head_agent];
  assign entry_cas_equal = cas_equal[head_agent];
  assign entry_readback = agent_readback[head_agent];
  assign entry_reservation = agent_reservation[head_agent];

  // DROPPED RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dropped_count_q <= '0;
    end else if (pop && dropped && dropped_count_q != 16'hFFFF) begin
      dropped_count_q <= dropped_count_q + 1'b1;
    end
  end

  assign dropped_count = dropped_count_q;

endmodule
