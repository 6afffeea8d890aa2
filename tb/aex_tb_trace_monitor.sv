module aex_tb_trace_monitor (
  input logic        core_clk,
  input logic        trace_valid,
  input logic [71:0] trace_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;
  import aex_tb_pkg::*;

  localparam int SOURCE_CHECKER = 4;

  logic capturing = 1'b0;
  logic [71:0] events[$];
  int unsigned event_edges[$];

  // figures of the last check
  int latency_min = 0;
  int latency_max = 0;
  int stamp_offset_spread = 0;
  int gap_events = 0;
  int matched = 0;
  int timed = 0;

  // The edge D that first samples the released core reset pin, set by the bench before each
  // check. The interface description, section Trace, takes the stamp from the partition's cycle
  // counter, and the specification, section Core reset, starts the agent partitions at edge
  // D+5: the counter holds 0 from its reset up to edge D+4 and rises by one at every edge from
  // D+5, so after edge E it reads E - D - 4 modulo 256.
  int unsigned stamp_origin = 0;
  int stamp_origin_offset = 0;
  int stamp_origin_errors = 0;

  function automatic void start_capture();
    events.delete();
    event_edges.delete();
    capturing = 1'b1;
  endfunction

  function automatic void stop_capture();
    capturing = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (capturing) begin
      if ($isunknown(trace_valid)) begin
        tb_error("trace_valid is unknown");
      end else if (trace_valid) begin
        if ($isunknown(trace_data)) begin
          tb_error($sformatf("trace_data has unknown bits: %h", trace_data));
        end
        events.push_back(trace_data);
        event_edges.push_back(edge_now);
      end
    end
  end

  // FIELDS
  function automatic int kind_of(input logic [71:0] data);
    return int'(data[71:70]);
  endfunction

  function automatic int source_of(input logic [71:0] data);
    return int'(data[68:66]);
  endfunction

  function automatic void check_frame(input int i, input int kind, input int source);
    if (kind_of(events[i]) != kind) begin
      tb_error($sformatf("trace event %0d has kind %0d, expected %0d", i, kind_of(events[i]), kind));
    end
    if (source >= 0 && source_of(events[i]) != source) begin
      tb_error($sformatf("trace event %0d has source %0d, expected %0d", i, source_of(events[i]), source));
    end
    if (events[i][65:64] != 2'b00) begin
      tb_error($sformatf("trace event %0d has spare bits %b", i, events[i][65:64]));
    end
  endfunction

  // Edges from the cycle that a stamp is taken in back to the edge at which the bench saw the
  // event at the block's pins. A response that the link's port flop takes from the pins at edge R
  // stands at the agent partition's input pins in the cycle after edge R, and its input register
  // takes the counter of that cycle with it. A request that the mesh pins show up to edge Q left
  // the partition in the cycle after edge Q - 3: the link's input register and its base stage
  // lie between (specification, section Request stage).
  localparam int RETIRE_STAMP_EDGE = 0;
  localparam int ISSUE_STAMP_EDGE = 3;

  function automatic void check_stamp_origin(input int i, input int p, input logic [7:0] stamp,
                                             input int unsigned recorded, input int edges_before);
    logic [7:0] expected;
    expected = 8'(recorded - edges_before - stamp_origin - 4);
    if (stamp != expected) begin
      stamp_origin_errors++;
      if (stamp_origin_errors <= 4) begin
        tb_error($sformatf("trace event %0d from partition %0d carries stamp %0d; its cycle counter, started after edge %0d + 4, reads %0d",
                           i, p, stamp, stamp_origin, expected));
      end
    end
  endfunction

  function automatic void note_latency(input logic first, input int latency);
    if (first || latency < latency_min) begin
      latency_min = latency;
    end
    if (first || latency > latency_max) begin
      latency_max = latency;
    end
  endfunction

  // MODE 0
  function automatic void check_off();
    if (events.size() != 0) begin
      tb_error($sformatf("trace off, yet %0d events came out", events.size()));
    end
  endfunction

  // MODE 1: every retirement of one bank, each stream in its own order
  function automatic void check_bank(input int bank);
    int position[NUM_PARTITIONS];
    int expected_total;
    int offset_min[NUM_PARTITIONS];
    int offset_max[NUM_PARTITIONS];
    logic offset_seen[NUM_PARTITIONS];
    matched = 0;
    timed = 0;
    gap_events = 0;
    latency_min = 0;
    latency_max = 0;
    stamp_offset_spread = 0;
    expected_total = 0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      position[p] = 0;
      offset_seen[p] = 1'b0;
      offset_min[p] = 0;
      offset_max[p] = 0;
      for (int j = 0; j < completion_log[p].size(); j++) begin
        if (completion_log[p][j].word % NUM_BANKS == bank) begin
          expected_total++;
        end
      end
    end
    foreach (events[i]) begin
      logic [63:0] body;
      int word;
      int agent;
      int p;
      completion_t expected;
      int latency;
      int offset;
      check_frame(i, int'(TRACE_RETIRE), SOURCE_CHECKER);
      if (events[i][69]) begin
        gap_events++;
      end
      body = events[i][63:0];
      word = int'(body[55:47]);
      agent = int'(body[46:43]);
      p = agent / AGENTS_PER_PARTITION;
      if (word % NUM_BANKS != bank) begin
        tb_error($sformatf("bank %0d trace shows word %0d", bank, word));
        continue;
      end
      while (position[p] < completion_log[p].size() && completion_log[p][position[p]].word % NUM_BANKS != bank) begin
        position[p]++;
      end
      if (position[p] >= completion_log[p].size()) begin
        tb_error($sformatf("bank %0d trace event for word %0d agent %0d matches no completion", bank, word, agent));
        continue;
      end
      expected = completion_log[p][position[p]];
      position[p]++;
      if (expected.word != word || expected.agent != agent || body[42:40] != expected.opcode ||
          body[39] != expected.success || body[38] != expected.readback || body[37:0] != expected.delta[37:0]) begin
        tb_error($sformatf("bank %0d retirement %0d is word %0d agent %0d op %0d success %b readback %b delta %h, expected word %0d agent %0d %s success %b readback %b delta %h",
                           bank, i, word, agent,
                           body[42:40], body[39], body[38], body[37:0], expected.word, expected.agent,
                           opcode_name(expected.opcode), expected.success, expected.readback,
                           expected.delta[37:0]));
      end
      // latency of run completions only; initial stores and readback meet contention
      if (!expected.init && !expected.readback) begin
        latency = int'(event_edges[i] - expected.edge_count);
        note_latency(timed == 0, latency);
        timed++;
        offset = int'(8'(body[63:56] - expected.edge_count[7:0]));
        check_stamp_origin(i, p, body[63:56], expected.edge_count, RETIRE_STAMP_EDGE);
        if (!offset_seen[p]) begin
          offset_seen[p] = 1'b1;
          offset_min[p] = offset;
          offset_max[p] = offset;
        end else begin
          offset_min[p] = (offset < offset_min[p]) ? offset : offset_min[p];
          offset_max[p] = (offset > offset_max[p]) ? offset : offset_max[p];
        end
      end
      matched++;
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (offset_seen[p] && offset_max[p] - offset_min[p] > stamp_offset_spread) begin
        stamp_offset_spread = offset_max[p] - offset_min[p];
      end
    end
    if (matched != expected_total) begin
      tb_error($sformatf("bank %0d trace carried %0d retirements, %0d completions went to the bank", bank,
                         matched, expected_total));
    end
    if (gap_events != 0) begin
      tb_error($sformatf("bank %0d trace marks %0d gaps with nothing lost", bank, gap_events));
    end
  endfunction

  // MODE 2: every issue of one agent, in order
  function automatic void check_agent(input int agent);
    int p;
    p = agent / AGENTS_PER_PARTITION;
    matched = 0;
    gap_events = 0;
    latency_min = 0;
    latency_max = 0;
    foreach (events[i]) begin
      logic [63:0] body;
      issue_t expected;
      check_frame(i, int'(TRACE_ISSUE), p);
      if (events[i][69]) begin
        gap_events++;
      end
      body = events[i][63:0];
      if (matched >= issue_log[agent].size()) begin
        tb_error($sformatf("agent %0d trace has more issues than the link carried", agent));
        break;
      end
      expected = issue_log[agent][matched];
      if (int'(body[55:52]) != agent || body[51:49] != expected.opcode || int'(body[48:46]) != expected.tag ||
          int'(body[45:37]) != expected.word || body[36:0] != expected.operand[36:0]) begin
        tb_error($sformatf("agent %0d issue %0d traced as agent %0d op %0d tag %0d word %0d operand %h, the link carried %s tag %0d word %0d operand %h",
                           agent, matched, body[55:52],
                           body[51:49], body[48:46], body[45:37], body[36:0], opcode_name(expected.opcode),
                           expected.tag, expected.word, expected.operand[36:0]));
      end
      note_latency(matched == 0, int'(event_edges[i]) - int'(expected.edge_count));
      check_stamp_origin(i, p, body[63:56], expected.edge_count, ISSUE_STAMP_EDGE);
      matched++;
    end
    if (matched != issue_log[agent].size()) begin
      tb_error($sformatf("agent %0d trace carried %0d issues, the link carried %0d", agent, matched,
                         issue_log[agent].size()));
    end
    if (gap_events != 0) begin
      tb_error($sformatf("agent %0d trace marks %0d gaps with nothing lost", agent, gap_events));
    end
  endfunction

  // The checker's first mismatch event, which no other source can displace at the top
  function automatic void first_checker_error(output logic found, output int word, output logic sum_bad,
                                              output logic signature_bad);
    found = 1'b0;
    word = 0;
    sum_bad = 1'b0;
    signature_bad = 1'b0;
    foreach (events[i]) begin
      if (!found && kind_of(events[i]) == int'(TRACE_ERROR) && source_of(events[i]) == SOURCE_CHECKER) begin
        found = 1'b1;
        word = int'(events[i][52:44]);
        sum_bad = events[i][60];
        signature_bad = events[i][61];
      end
    end
  endfunction

  // MODE 3: errors, each partition's in its own order, less those lost
  function automatic void check_errors(input int lost, input int checker_lost, input logic [NUM_WORDS-1:0] failing,
                                       input logic [NUM_WORDS-1:0] sum_bad, input logic [NUM_WORDS-1:0] signature_bad,
                                       input logic [NUM_WORDS-1:0][3:0] readers,
                                       input logic [NUM_WORDS-1:0][43:0] stored_sums, input int mismatches);
    int position[NUM_PARTITIONS];
    int agent_events;
    int checker_events;
    int skipped;
    agent_events = 0;
    checker_events = 0;
    skipped = 0;
    gap_events = 0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      position[p] = 0;
    end
    foreach (events[i]) begin
      logic [63:0] body;
      int source;
      check_frame(i, int'(TRACE_ERROR), -1);
      body = events[i][63:0];
      source = source_of(events[i]);
      if (events[i][69]) begin
        gap_events++;
      end
      if (source == SOURCE_CHECKER) begin
        int word;
        word = int'(body[52:44]);
        checker_events++;
        if (!failing[word]) begin
          tb_error($sformatf("checker error event names word %0d, which passed", word));
        end else if (body[60] !== sum_bad[word] || body[61] !== signature_bad[word] || body[62] !== 1'b0 ||
                     body[55:53] !== 3'd0) begin
          tb_error($sformatf("checker error event for word %0d has code %b tag %0d, expected sum %b signature %b",
                             word, body[63:60], body[55:53], sum_bad[word], signature_bad[word]));
        end else if (body[59:56] !== readers[word] || body[43:0] !== stored_sums[word]) begin
          tb_error($sformatf("checker error event for word %0d names agent %0d and sum %h, expected %0d and %h", word,
                             body[59:56], body[43:0], readers[word], stored_sums[word]));
        end
      end else if (source < NUM_PARTITIONS) begin
        agent_error_t expected;
        logic found;
        agent_events++;
        found = 1'b0;
        while (!found && position[source] < agent_error_log.size()) begin
          expected = agent_error_log[position[source]];
          position[source]++;
          if (expected.link != source) begin
            continue;
          end
          if (int'(body[63:60]) == expected.code && int'(body[59:56]) == expected.agent &&
              int'(body[55:53]) == expected.tag && int'(body[52:44]) == (expected.code == ERROR_DROPPED ? 0 :
              expected.word) && body[43:0] == expected.old_value[43:0]) begin
            found = 1'b1;
          end else begin
            skipped++;
          end
        end
        if (!found) begin
          tb_error($sformatf("partition %0d error event code %0d agent %0d tag %0d word %0d value %h matches no error",
                             source, body[63:60], body[59:56], body[55:53], body[52:44], body[43:0]));
        end
      end else begin
        tb_error($sformatf("error event from source %0d", source));
      end
    end
    if (agent_events + checker_events + lost + checker_lost != agent_error_log.size() + mismatches) begin
      tb_error($sformatf("error trace: %0d agent and %0d checker events, %0d lost at the top and %0d in the checker; expected %0d agent errors and %0d mismatches",
                         agent_events, checker_events,
                         lost, checker_lost, agent_error_log.size(), mismatches));
    end
    if (gap_events > lost) begin
      tb_error($sformatf("error trace marks %0d gaps for %0d lost events", gap_events, lost));
    end
    if (lost == 0 && gap_events != 0) begin
      tb_error("error trace marks a gap with nothing lost");
    end
  endfunction

endmodule
