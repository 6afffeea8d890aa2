// Clock gate enables of the checker (bank gates, bank macro read and write gates, loss
// counters' gate), held to the specification's section Clock gating at
// every edge of every run. Bound into aex_checker by the gate-check bench only: the sign-off
// bench judges the ports alone and may not reach inside the design.
//
// Each gate's enable is the condition under which its registers must load, and the gate
// must be closed in every other cycle outside reset. The expected enables are computed
// here from the signals that feed the conditions (the stream queues' fill flags, the
// counters' loss inputs and the register request), not from the design's own enable terms.
module aex_checker_gate_checks #(
  parameter int BANKS   = 4,
  parameter int STREAMS = 4
) (
  input logic                          clk,
  input logic                          rst_n,
  // bank gates
  input logic [BANKS-1:0]              bank_enable,
  input logic [STREAMS-1:0][BANKS-1:0] queue_nonempty,
  input logic [BANKS-1:0]              clear_active,
  input logic [BANKS-1:0]              busy,
  // bank macro read and write gates
  input logic [BANKS-1:0]              read_enable,
  input logic [BANKS-1:0]              b1_read,
  input logic [BANKS-1:0]              write_enable,
  input logic [BANKS-1:0]              b2_write,
  // loss counters' gate
  input logic                          lost_enable,
  input logic                          counter_clear,
  input logic [1:0][1:0]               ring_lost,
  input logic [1:0]                    trace_lost,
  input logic                          request,
  input logic                          write,
  input logic [5:0]                    address
);

  // Checker register TRACE_LOST (interface description, section Register map)
  localparam logic [5:0] TRACE_LOST_ADDRESS = 6'h08;

  int unsigned edges = 0;
  int unsigned bank_closed[BANKS];
  int unsigned lost_closed = 0;
  int unsigned macro_closed = 0;
  int unsigned failures = 0;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      bank_closed[b] = 0;
    end
  end

  always @(posedge clk) begin
    logic expected;
    if (rst_n === 1'b1) begin
      edges++;
      for (int b = 0; b < BANKS; b++) begin
        logic waiting;
        waiting = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
          waiting = waiting | queue_nonempty[s][b];
        end
        expected = waiting || clear_active[b] || busy[b];
        if (bank_enable[b] !== expected) begin
          failures++;
          if (failures <= 8) begin
            $error("GATE CHECK bank %0d gate enable %b, expected %b (a completion waits %b, CLEAR %b, pipeline busy %b)",
                   b, bank_enable[b], expected, waiting, clear_active[b], busy[b]);
          end
        end
        if (bank_enable[b] === 1'b0) begin
          bank_closed[b]++;
        end
        if (read_enable[b] !== b1_read[b] || write_enable[b] !== b2_write[b]) begin
          failures++;
          if (failures <= 8) begin
            $error("GATE CHECK bank %0d macro gate enables read %b write %b, expected b1_read %b b2_write %b",
                   b, read_enable[b], write_enable[b], b1_read[b], b2_write[b]);
          end
        end
        if (read_enable[b] === 1'b0 && write_enable[b] === 1'b0) begin
          macro_closed++;
        end
      end
      expected = counter_clear || (ring_lost != '0) || (trace_lost != '0)
                 || (request && write && (address == TRACE_LOST_ADDRESS));
      if (lost_enable !== expected) begin
        failures++;
        if (failures <= 8) begin
          $error("GATE CHECK loss counters' gate enable %b, expected %b (clear %b, ring losses %b, trace losses %b, register request %b write %b address %h)",
                 lost_enable, expected, counter_clear, ring_lost, trace_lost, request, write, address);
        end
      end
      if (lost_enable === 1'b0) begin
        lost_closed++;
      end
    end
  end

  final begin
    $display("GATE CHECKS %0d edges out of reset, %0d failures; closed edges: banks %0d %0d %0d %0d, loss counters %0d, bank macros %0d",
             edges, failures, bank_closed[0], bank_closed[1], bank_closed[2], bank_closed[3], lost_closed, macro_closed);
  end

endmodule

bind aex_checker aex_checker_gate_checks u_gate_checks (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .bank_enable   ({g_bank[3].u_bank.u_bank_gate.enable, g_bank[2].u_bank.u_bank_gate.enable,
                   g_bank[1].u_bank.u_bank_gate.enable, g_bank[0].u_bank.u_bank_gate.enable}),
  .queue_nonempty({u_router.g_stream[3].g_bank[3].u_queue.nonempty, u_router.g_stream[3].g_bank[2].u_queue.nonempty,
                   u_router.g_stream[3].g_bank[1].u_queue.nonempty, u_router.g_stream[3].g_bank[0].u_queue.nonempty,
                   u_router.g_stream[2].g_bank[3].u_queue.nonempty, u_router.g_stream[2].g_bank[2].u_queue.nonempty,
                   u_router.g_stream[2].g_bank[1].u_queue.nonempty, u_router.g_stream[2].g_bank[0].u_queue.nonempty,
                   u_router.g_stream[1].g_bank[3].u_queue.nonempty, u_router.g_stream[1].g_bank[2].u_queue.nonempty,
                   u_router.g_stream[1].g_bank[1].u_queue.nonempty, u_router.g_stream[1].g_bank[0].u_queue.nonempty,
                   u_router.g_stream[0].g_bank[3].u_queue.nonempty, u_router.g_stream[0].g_bank[2].u_queue.nonempty,
                   u_router.g_stream[0].g_bank[1].u_queue.nonempty, u_router.g_stream[0].g_bank[0].u_queue.nonempty}),
  .clear_active  ({g_bank[3].u_bank.clear_active, g_bank[2].u_bank.clear_active,
                   g_bank[1].u_bank.clear_active, g_bank[0].u_bank.clear_active}),
  .busy          ({g_bank[3].u_bank.busy, g_bank[2].u_bank.busy, g_bank[1].u_bank.busy, g_bank[0].u_bank.busy}),
  .read_enable   ({g_bank[3].u_bank.u_read_gate.enable, g_bank[2].u_bank.u_read_gate.enable,
                   g_bank[1].u_bank.u_read_gate.enable, g_bank[0].u_bank.u_read_gate.enable}),
  .b1_read       ({g_bank[3].u_bank.b1_read, g_bank[2].u_bank.b1_read, g_bank[1].u_bank.b1_read, g_bank[0].u_bank.b1_read}),
  .write_enable  ({g_bank[3].u_bank.u_write_gate.enable, g_bank[2].u_bank.u_write_gate.enable,
                   g_bank[1].u_bank.u_write_gate.enable, g_bank[0].u_bank.u_write_gate.enable}),
  .b2_write      ({g_bank[3].u_bank.b2_write, g_bank[2].u_bank.b2_write, g_bank[1].u_bank.b2_write, g_bank[0].u_bank.b2_write}),
  .lost_enable   (u_regs.u_lost_gate.enable),
  .counter_clear (u_regs.counter_clear),
  .ring_lost     (u_regs.ring_lost),
  .trace_lost    (u_regs.trace_lost),
  .request       (u_regs.request),
  .write         (u_regs.write),
  .address       (u_regs.address)
);
