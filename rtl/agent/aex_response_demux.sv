// Response demultiplexer: finds the ORT entry a response names and counts those that name none.
module aex_response_demux
  import aex_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          clear,
  input  logic [1:0]                                    part_id,

  input  logic                                          head_valid,
  input  logic [3:0]                                    head_agent_number,
  input  logic [TAG_BITS-1:0]                           head_tag,
  input  logic                                          pop,

  input  logic [AGENTS_PER_PARTITION-1:0][ORT_DEPTH-1:0] ort_busy,
  input  logic [AGENTS_PER_PARTITION-1:0][2:0]          agent_opcode,
  input  logic [AGENTS_PER_PARTITION-1:0][8:0]          agent_word,
  input  logic [AGENTS_PER_PARTITION-1:0][34:0]         agent_operand,
  input  logic [AGENTS_PER_PARTITION-1:0][63:0]         agent_compare,
  input  logic [AGENTS_PER_PARTITION-1:0]               agent_readback,
  input  logic [AGENTS_PER_PARTITION-1:0][63:0]         agent_reservation,

  output logic [1:0]                                    head_agent,
  output logic                                          matched,
  output logic                                          dropped,
  output logic [2:0]                                    entry_opcode,
  output logic [8:0]                                    entry_word,
  output logic [34:0]                                   entry_operand,
  output logic [63:0]                                   entry_compare,
  output logic                                          entry_readback,
  output logic [63:0]                                   entry_reservation,
  output logic [15:0]                                   dropped_count
);

  logic        entry_busy;
  logic [15:0] dropped_count_q;

  assign head_agent = head_agent_number[1:0];

  // ENTRY BUSY CHECK
  always_comb begin
    entry_busy = 1'b0;
    for (int t = 0; t < ORT_DEPTH; t++) begin
      if (head_tag == TAG_BITS'(t)) begin
        entry_busy = ort_busy[head_agent][t];
      end
    end
  end

  assign matched = head_valid && head_agent_number[3:2] == part_id && entry_busy;
  assign dropped = head_valid && !matched;

  // ENTRY OF THE NAMED AGENT
  assign entry_opcode = agent_opcode[head_agent];
  assign entry_word = agent_word[head_agent];
  assign entry_operand = agent_operand[head_agent];
  assign entry_compare = agent_compare[head_agent];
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
