// Mesh link: port registers at the pins, credit relay and link bring-up.
module aex_link_layer
  import aex_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic [47:0]         base_address,

  // MESH PINS
  output logic                mesh_req_valid,
  output logic [REQ_BITS-1:0] mesh_req_data,
  input  logic                mesh_req_credit,
  input  logic                mesh_rsp_valid,
  input  logic [RSP_BITS-1:0] mesh_rsp_data,
  output logic                mesh_rsp_credit,
  output logic                mesh_link_up,

  // AGENT PARTITION
  input  logic                agent_req_valid,
  input  logic [REQ_BITS-1:0] agent_req_data,
  output logic                agent_req_credit,
  output logic                agent_rsp_valid,
  output logic [RSP_BITS-1:0] agent_rsp_data,
  input  logic                agent_rsp_credit,
  output logic                link_up
);

  // Cycles after reset release before the link comes up. They cover the partition's
  // own reset stages, so its credit counters are cleared before the stop sees link_up.
  localparam int READY_CYCLES = 16;
  localparam int COUNT_BITS = $clog2(READY_CYCLES) + 1;

  localparam int ADDRESS_BITS = 48;
  localparam int OFFSET_BITS = 12;

  logic [COUNT_BITS-1:0]   ready_count_q;
  logic                    link_ready;
  logic                    link_up_q;
  logic                    link_up_port_q;
  logic                    req_valid_stage_q;
  logic [REQ_ADDR_LSB-1:0] req_fields_stage_q;
  logic [OFFSET_BITS-1:0]  req_offset_stage_q;
  logic [REQ_BITS-1:REQ_ADDR_LSB+ADDRESS_BITS] req_operands_stage_q;
  logic                    rsp_credit_stage_q;
  logic [ADDRESS_BITS-1:0] base_q;
  logic [ADDRESS_BITS-1:OFFSET_BITS] base_high_next;
  logic [OFFSET_BITS:0]    low_sum;
  logic [ADDRESS_BITS-1:0] request_address;
  logic                    unused_offset_bits;
  logic [REQ_BITS-1:0]     request_data;
  logic                    req_valid_port_q;
  logic [REQ_BITS-1:0]     req_data_port_q;
  logic                    req_credit_port_q;
  logic                    rsp_valid_port_q;
  logic [RSP_BITS-1:0]     rsp_data_port_q;
  logic                    rsp_credit_port_q;

  // LINK BRING-UP
  assign link_ready = ready_count_q[COUNT_BITS-1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_count_q <= '0;
    end else if (!link_ready) begin
      ready_count_q <= ready_count_q + 1'b1;
    end
  end

  // The pin and the partition get separate registers with the same input, so the
  // pin register drives nothing but its pin.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      link_up_port_q <= 1'b0;
    end else begin
      link_up_q <= link_ready;
      link_up_port_q <= link_ready;
    end
  end

  // PARTITION STAGE
  // The partition's outputs are registered as they arrive, so that the crossing from the
  // partition carries no logic, and the base and the link state are applied one cycle later.
  // The stage has no reset: the port flops take it only with link_up, which stays low for
  // 17 cycles after a reset, and the offset's unused upper bits are not kept.
  always_ff @(posedge core_clk) begin
    req_valid_stage_q <= agent_req_valid;
    rsp_credit_stage_q <= agent_rsp_credit;
    req_fields_stage_q <= agent_req_data[REQ_ADDR_LSB-1:0];
    req_offset_stage_q <= agent_req_data[REQ_ADDR_LSB +: OFFSET_BITS];
    req_operands_stage_q <= agent_req_data[REQ_BITS-1:REQ_ADDR_LSB+ADDRESS_BITS];
  end

  // REQUEST ADDRESS
  // The partition sends the word's byte offset, below 4 KB, and the base is added here.
  // Only the low twelve bits are added, and their carry selects the base's upper bits or
  // those plus one, which depend on the static base alone. The local copy of the base
  // keeps the long wire from the register block flop to flop.
  always_ff @(posedge core_clk) begin
    base_q <= base_address;
  end

  assign low_sum = {1'b0, base_q[OFFSET_BITS-1:0]} + {1'b0, req_offset_stage_q};
  assign base_high_next = base_q[ADDRESS_BITS-1:OFFSET_BITS] + 1'b1;
  assign request_address[OFFSET_BITS-1:0] = low_sum[OFFSET_BITS-1:0];
  assign request_address[ADDRESS_BITS-1:OFFSET_BITS] = low_sum[OFFSET_BITS]
                                                       ? base_high_next
                                                       : base_q[ADDRESS_BITS-1:OFFSET_BITS];

  assign unused_offset_bits = |agent_req_data[REQ_ADDR_LSB + OFFSET_BITS +: ADDRESS_BITS - OFFSET_BITS];

  assign request_data = {req_operands_stage_q, request_address, req_fields_stage_q};

  // OUTPUT PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid_port_q <= 1'b0;
      rsp_credit_port_q <= 1'b0;
    end else begin
      req_valid_port_q <= req_valid_stage_q & link_up_q;
      rsp_credit_port_q <= rsp_credit_stage_q & link_up_q;
    end
  end

  always_ff @(posedge core_clk) begin
    req_data_port_q <= request_data;
  end

  assign mesh_req_valid = req_valid_port_q;
  assign mesh_req_data = req_data_port_q;
  assign mesh_rsp_credit = rsp_credit_port_q;
  assign mesh_link_up = link_up_port_q;

  // INPUT PORT REGISTERS
  // No reset, so no gate stands between pin and flop. The agent side below discards
  // whatever these hold until link_up, which reset clears.
  always_ff @(posedge core_clk) begin
    req_credit_port_q <= mesh_req_credit;
    rsp_valid_port_q <= mesh_rsp_valid;
    rsp_data_port_q <= mesh_rsp_data;
  end

  // AGENT SIDE
  // Credits and responses that reach the pins while the link is down belong to the
  // link's previous life and are dropped.
  assign agent_req_credit = req_credit_port_q & link_up_q;
  assign agent_rsp_valid = rsp_valid_port_q & link_up_q;
  assign agent_rsp_data = rsp_data_port_q;
  assign link_up = link_up_q;

endmodule
