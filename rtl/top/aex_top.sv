// Exerciser top: mesh links, run control, register port, trace and the five partitions.
module aex_top
  import aex_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // MESH LINK 0
  output logic                    mesh0_req_valid,
  output logic [REQ_BITS-1:0]     mesh0_req_data,
  input  logic                    mesh0_req_credit,
  input  logic                    mesh0_rsp_valid,
  input  logic [RSP_BITS-1:0]     mesh0_rsp_data,
  output logic                    mesh0_rsp_credit,
  output logic                    mesh0_link_up,

  // MESH LINK 1
  output logic                    mesh1_req_valid,
  output logic [REQ_BITS-1:0]     mesh1_req_data,
  input  logic                    mesh1_req_credit,
  input  logic                    mesh1_rsp_valid,
  input  logic [RSP_BITS-1:0]     mesh1_rsp_data,
  output logic                    mesh1_rsp_credit,
  output logic                    mesh1_link_up,

  // MESH LINK 2
  output logic                    mesh2_req_valid,
  output logic [REQ_BITS-1:0]     mesh2_req_data,
  input  logic                    mesh2_req_credit,
  input  logic                    mesh2_rsp_valid,
  input  logic [RSP_BITS-1:0]     mesh2_rsp_data,
  output logic                    mesh2_rsp_credit,
  output logic                    mesh2_link_up,

  // MESH LINK 3
  output logic                    mesh3_req_valid,
  output logic [REQ_BITS-1:0]     mesh3_req_data,
  input  logic                    mesh3_req_credit,
  input  logic                    mesh3_rsp_valid,
  input  logic [RSP_BITS-1:0]     mesh3_rsp_data,
  output logic                    mesh3_rsp_credit,
  output logic                    mesh3_link_up,

  // TRACE
  output logic                    trace_valid,
  output logic [TRACE_BITS-1:0]   trace_data,

  // AHB-LITE
  input  logic                    ahb_hclk,
  input  logic                    ahb_hresetn,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic                    irq,

  // SCAN
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [ALL_CHAINS-1:0]   scan_in,
  output logic [ALL_CHAINS-1:0]   scan_out
);

  localparam int CHECKER_COPY = NUM_PARTITIONS;
  localparam int LINK_COPY = NUM_PARTITIONS + 1;
  localparam int CONTROL_COPY = 2 * NUM_PARTITIONS + 1;
  localparam int TRACE_COPY = 2 * NUM_PARTITIONS + 2;
  localparam int RESET_COPIES = 2 * NUM_PARTITIONS + 3;
  localparam int CHECKER_SCAN_LSB = TOP_CHAINS + NUM_PARTITIONS * AGENT_CHAINS;

  logic [RESET_COPIES-1:0]                  rst_n;  // one per partition, link, control and trace
  logic [NUM_PARTITIONS-1:0]                link_up;
  logic [NUM_PARTITIONS-1:0]                agent_req_valid;
  logic [NUM_PARTITIONS-1:0][REQ_BITS-1:0]  agent_req_data;
  logic [NUM_PARTITIONS-1:0]                agent_req_credit;
  logic [NUM_PARTITIONS-1:0]                agent_rsp_valid;
  logic [NUM_PARTITIONS-1:0][RSP_BITS-1:0]  agent_rsp_data;
  logic [NUM_PARTITIONS-1:0]                agent_rsp_credit;
  logic [NUM_PARTITIONS-1:0]                cmp_valid;
  logic [NUM_PARTITIONS-1:0][CMP_BITS-1:0]  cmp_data;
  logic [NUM_PARTITIONS-1:0][NUM_BANKS-1:0] cmp_credit;
  logic [NUM_PARTITIONS:0][2:0]             run_phase;  // agent partitions 0 to 3, then the checker
  logic [NUM_PARTITIONS-1:0]                init_done;
  logic [NUM_PARTITIONS-1:0]                run_done;
  logic [NUM_PARTITIONS-1:0]                drained;
  logic [NUM_PARTITIONS-1:0]                readback_done;
  logic [NUM_AGENTS*ORT_DEPTH-1:0]          ort_busy;
  logic                                     clear_done;
  logic                                     checker_idle;
  logic                                     compare_done;
  logic                                     compare_pass;
  logic [NUM_PARTITIONS:0]                  rb_req;  // checker, then agent partitions 0 to 3
  logic                                     rb_write;
  logic [RB_ADDR_BITS-1:0]                  rb_addr;
  logic [31:0]                              rb_wdata;
  logic [NUM_PARTITIONS:0]                  rb_ack;
  logic [NUM_PARTITIONS:0]                  rb_error;
  logic [NUM_PARTITIONS:0][31:0]            rb_rdata;
  logic [NUM_PARTITIONS:0]                  event_valid;  // agent partitions 0 to 3, then the checker
  logic [NUM_PARTITIONS:0][EVENT_BITS-1:0]  event_data;
  logic [1:0]                               trace_mode;
  logic [1:0]                               trace_bank;
  logic [3:0]                               trace_agent;
  logic                                     trace_lost_clear;
  logic [31:0]                              trace_lost;
  logic [47:0]                              base_address;
  logic                                     start;
  logic                                     abort;
  logic                                     irq_clear;
  logic                                     irq_enable;
  logic [31:0]                              drain_limit;
  logic [31:0]                              readback_limit;
  logic                                     scan_start;
  logic                                     scan_done;
  logic                                     scan_error;
  logic [2:0]                               phase;
  logic                                     run_active;
  logic [2:0]                               cause;
  logic                                     start_blocked;
  logic                                     irq_pending;
  logic                                     irq_request;
  logic [31:0]                              run_cycles;
  logic [31:0]                              drain_cycles;
  logic [31:0]                              readback_cycles;
  logic [7:0]                               stuck;
  logic                                     request_toggle;
  logic                                     flush_request;
  logic [11:2]                              request_address;
  logic                                     request_write;
  logic [31:0]                              request_wdata;
  logic                                     acknowledge_toggle;
  logic                                     flush_acknowledge;
  logic                                     response_error;
  logic [31:0]                              response_rdata;
  logic                                     core_ready;
  logic [TOP_CHAINS-1:0]                    top_chain_out;  // ends of the top's own chains
  logic [ALL_CHAINS-1:0]                    chain_out;
  logic                                     unused_inputs;

  // RESET DISTRIBUTION
  aex_reset_distribution #(
    .COPIES(RESET_COPIES)
  ) u_reset_distribution (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // MESH LINKS
  aex_link_layer u_link0 (
    .core_clk        (core_clk),
    .rst_n           (rst_n[LINK_COPY + 0]),
    .base_address    (base_address),
    .mesh_req_valid  (mesh0_req_valid),
    .mesh_req_data   (mesh0_req_data),
    .mesh_req_credit (mesh0_req_credit),
    .mesh_rsp_valid  (mesh0_rsp_valid),
    .mesh_rsp_data   (mesh0_rsp_data),
    .mesh_rsp_credit (mesh0_rsp_credit),
    .mesh_link_up    (mesh0_link_up),
    .agent_req_valid (agent_req_valid[0]),
    .agent_req_data  (agent_req_data[0]),
    .agent_req_credit(agent_req_credit[0]),
    .agent_rsp_valid (agent_rsp_valid[0]),
    .agent_rsp_data  (agent_rsp_data[0]),
    .agent_rsp_credit(agent_rsp_credit[0]),
    .link_up         (link_up[0])
  );

  aex_link_layer u_link1 (
    .core_clk        (core_clk),
    .rst_n           (rst_n[LINK_COPY + 1]),
    .base_address    (base_address),
    .mesh_req_valid  (mesh1_req_valid),
    .mesh_req_data   (mesh1_req_data),
    .mesh_req_credit (mesh1_req_credit),
    .mesh_rsp_valid  (mesh1_rsp_valid),
    .mesh_rsp_data   (mesh1_rsp_data),
    .mesh_rsp_credit (mesh1_rsp_credit),
    .mesh_link_up    (mesh1_link_up),
    .agent_req_valid (agent_req_valid[1]),
    .agent_req_data  (agent_req_data[1]),
    .agent_req_credit(agent_req_credit[1]),
    .agent_rsp_valid (agent_rsp_valid[1]),
    .agent_rsp_data  (agent_rsp_data[1]),
    .agent_rsp_credit(agent_rsp_credit[1]),
    .link_up         (link_up[1])
  );

  aex_link_layer u_link2 (
    .core_clk        (core_clk),
    .rst_n           (rst_n[LINK_COPY + 2]),
    .base_address    (base_address),
    .mesh_req_valid  (mesh2_req_valid),
    .mesh_req_data   (mesh2_req_data),
    .mesh_req_credit (mesh2_req_credit),
    .mesh_rsp_valid  (mesh2_rsp_valid),
    .mesh_rsp_data   (mesh2_rsp_data),
    .mesh_rsp_credit (mesh2_rsp_credit),
    .mesh_link_up    (mesh2_link_up),
    .agent_req_valid (agent_req_valid[2]),
    .agent_req_data  (agent_req_data[2]),
    .agent_req_credit(agent_req_credit[2]),
    .agent_rsp_valid (agent_rsp_valid[2]),
    .agent_rsp_data  (agent_rsp_data[2]),
    .agent_rsp_credit(agent_rsp_credit[2]),
    .link_up         (link_up[2])
  );

  aex_link_layer u_link3 (
    .core_clk        (core_clk),
    .rst_n           (rst_n[LINK_COPY + 3]),
    .base_address    (base_address),
    .mesh_req_valid  (mesh3_req_valid),
    .mesh_req_data   (mesh3_req_data),
    .mesh_req_credit (mesh3_req_credit),
    .mesh_rsp_valid  (mesh3_rsp_valid),
    .mesh_rsp_data   (mesh3_rsp_data),
    .mesh_rsp_credit (mesh3_rsp_credit),
    .mesh_link_up    (mesh3_link_up),
    .agent_req_valid (agent_req_valid[3]),
    .agent_req_data  (agent_req_data[3]),
    .agent_req_credit(agent_req_credit[3]),
    .agent_rsp_valid (agent_rsp_valid[3]),
    .agent_rsp_data  (agent_rsp_data[3]),
    .agent_rsp_credit(agent_rsp_credit[3]),
    .link_up         (link_up[3])
  );

  // AGENT PARTITIONS
  aex_agent u_agent0 (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS + 0 * AGENT_CHAINS +: AGENT_CHAINS]),
    .scan_out     (chain_out[TOP_CHAINS + 0 * AGENT_CHAINS +: AGENT_CHAINS]),
    .part_id      (2'd0),
    .link_up      (link_up[0]),
    .req_valid    (agent_req_valid[0]),
    .req_data     (agent_req_data[0]),
    .req_credit   (agent_req_credit[0]),
    .rsp_valid    (agent_rsp_valid[0]),
    .rsp_data     (agent_rsp_data[0]),
    .rsp_credit   (agent_rsp_credit[0]),
    .cmp_valid    (cmp_valid[0]),
    .cmp_data     (cmp_data[0]),
    .cmp_credit   (cmp_credit[0]),
    .run_phase    (run_phase[0]),
    .init_done    (init_done[0]),
    .run_done     (run_done[0]),
    .drained      (drained[0]),
    .readback_done(readback_done[0]),
    .ort_busy     (ort_busy[0 * AGENTS_PER_PARTITION * ORT_DEPTH +: AGENTS_PER_PARTITION * ORT_DEPTH]),
    .rb_req       (rb_req[1]),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack[1]),
    .rb_error     (rb_error[1]),
    .rb_rdata     (rb_rdata[1]),
    .trace_mode   (trace_mode),
    .trace_bank   (trace_bank),
    .trace_agent  (trace_agent),
    .ev_valid     (event_valid[0]),
    .ev_data      (event_data[0])
  );

  aex_agent u_agent1 (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS + 1 * AGENT_CHAINS +: AGENT_CHAINS]),
    .scan_out     (chain_out[TOP_CHAINS + 1 * AGENT_CHAINS +: AGENT_CHAINS]),
    .part_id      (2'd1),
    .link_up      (link_up[1]),
    .req_valid    (agent_req_valid[1]),
    .req_data     (agent_req_data[1]),
    .req_credit   (agent_req_credit[1]),
    .rsp_valid    (agent_rsp_valid[1]),
    .rsp_data     (agent_rsp_data[1]),
    .rsp_credit   (agent_rsp_credit[1]),
    .cmp_valid    (cmp_valid[1]),
    .cmp_data     (cmp_data[1]),
    .cmp_credit   (cmp_credit[1]),
    .run_phase    (run_phase[1]),
    .init_done    (init_done[1]),
    .run_done     (run_done[1]),
    .drained      (drained[1]),
    .readback_done(readback_done[1]),
    .ort_busy     (ort_busy[1 * AGENTS_PER_PARTITION * ORT_DEPTH +: AGENTS_PER_PARTITION * ORT_DEPTH]),
    .rb_req       (rb_req[2]),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack[2]),
    .rb_error     (rb_error[2]),
    .rb_rdata     (rb_rdata[2]),
    .trace_mode   (trace_mode),
    .trace_bank   (trace_bank),
    .trace_agent  (trace_agent),
    .ev_valid     (event_valid[1]),
    .ev_data      (event_data[1])
  );

  aex_agent u_agent2 (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS + 2 * AGENT_CHAINS +: AGENT_CHAINS]),
    .scan_out     (chain_out[TOP_CHAINS + 2 * AGENT_CHAINS +: AGENT_CHAINS]),
    .part_id      (2'd2),
    .link_up      (link_up[2]),
    .req_valid    (agent_req_valid[2]),
    .req_data     (agent_req_data[2]),
    .req_credit   (agent_req_credit[2]),
    .rsp_valid    (agent_rsp_valid[2]),
    .rsp_data     (agent_rsp_data[2]),
    .rsp_credit   (agent_rsp_credit[2]),
    .cmp_valid    (cmp_valid[2]),
    .cmp_data     (cmp_data[2]),
    .cmp_credit   (cmp_credit[2]),
    .run_phase    (run_phase[2]),
    .init_done    (init_done[2]),
    .run_done     (run_done[2]),
    .drained      (drained[2]),
    .readback_done(readback_done[2]),
    .ort_busy     (ort_busy[2 * AGENTS_PER_PARTITION * ORT_DEPTH +: AGENTS_PER_PARTITION * ORT_DEPTH]),
    .rb_req       (rb_req[3]),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack[3]),
    .rb_error     (rb_error[3]),
    .rb_rdata     (rb_rdata[3]),
    .trace_mode   (trace_mode),
    .trace_bank   (trace_bank),
    .trace_agent  (trace_agent),
    .ev_valid     (event_valid[2]),
    .ev_data      (event_data[2])
  );

  aex_agent u_agent3 (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS + 3 * AGENT_CHAINS +: AGENT_CHAINS]),
    .scan_out     (chain_out[TOP_CHAINS + 3 * AGENT_CHAINS +: AGENT_CHAINS]),
    .part_id      (2'd3),
    .link_up      (link_up[3]),
    .req_valid    (agent_req_valid[3]),
    .req_data     (agent_req_data[3]),
    .req_credit   (agent_req_credit[3]),
    .rsp_valid    (agent_rsp_valid[3]),
    .rsp_data     (agent_rsp_data[3]),
    .rsp_credit   (agent_rsp_credit[3]),
    .cmp_valid    (cmp_valid[3]),
    .cmp_data     (cmp_data[3]),
    .cmp_credit   (cmp_credit[3]),
    .run_phase    (run_phase[3]),
    .init_done    (init_done[3]),
    .run_done     (run_done[3]),
    .drained      (drained[3]),
    .readback_done(readback_done[3]),
    .ort_busy     (ort_busy[3 * AGENTS_PER_PARTITION * ORT_DEPTH +: AGENTS_PER_PARTITION * ORT_DEPTH]),
    .rb_req       (rb_req[4]),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack[4]),
    .rb_error     (rb_error[4]),
    .rb_rdata     (rb_rdata[4]),
    .trace_mode   (trace_mode),
    .trace_bank   (trace_bank),
    .trace_agent  (trace_agent),
    .ev_valid     (event_valid[3]),
    .ev_data      (event_data[3])
  );

  // CHECKER PARTITION
  aex_checker u_checker (
    .core_clk    (core_clk),
    .core_rst_n  (rst_n[CHECKER_COPY]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[CHECKER_SCAN_LSB +: CHECKER_CHAINS]),
    .scan_out    (chain_out[CHECKER_SCAN_LSB +: CHECKER_CHAINS]),
    .cmp0_valid  (cmp_valid[0]),
    .cmp0_data   (cmp_data[0]),
    .cmp0_credit (cmp_credit[0]),
    .cmp1_valid  (cmp_valid[1]),
    .cmp1_data   (cmp_data[1]),
    .cmp1_credit (cmp_credit[1]),
    .cmp2_valid  (cmp_valid[2]),
    .cmp2_data   (cmp_data[2]),
    .cmp2_credit (cmp_credit[2]),
    .cmp3_valid  (cmp_valid[3]),
    .cmp3_data   (cmp_data[3]),
    .cmp3_credit (cmp_credit[3]),
    .run_phase   (run_phase[CHECKER_COPY]),
    .clear_done  (clear_done),
    .idle        (checker_idle),
    .compare_done(compare_done),
    .compare_pass(compare_pass),
    .rb_req      (rb_req[0]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[0]),
    .rb_error    (rb_error[0]),
    .rb_rdata    (rb_rdata[0]),
    .trace_mode  (trace_mode),
    .trace_bank  (trace_bank),
    .trace_agent (trace_agent),
    .ev_valid    (event_valid[NUM_PARTITIONS]),
    .ev_data     (event_data[NUM_PARTITIONS])
  );

  // RUN CONTROLLER
  aex_run_controller u_run_controller (
    .core_clk       (core_clk),
    .rst_n          (rst_n[CONTROL_COPY]),
    .start          (start),
    .abort          (abort),
    .irq_clear      (irq_clear),
    .irq_enable     (irq_enable),
    .drain_limit    (drain_limit),
    .readback_limit (readback_limit),
    .link_up        (link_up),
    .init_done      (init_done),
    .run_done       (run_done),
    .drained        (drained),
    .readback_done  (readback_done),
    .ort_busy       (ort_busy),
    .clear_done     (clear_done),
    .checker_idle   (checker_idle),
    .compare_done   (compare_done),
    .compare_pass   (compare_pass),
    .scan_start     (scan_start),
    .scan_done      (scan_done),
    .scan_error     (scan_error),
    .run_phase      (run_phase),
    .phase          (phase),
    .run_active     (run_active),
    .cause          (cause),
    .start_blocked  (start_blocked),
    .irq_pending    (irq_pending),
    .irq_request    (irq_request),
    .run_cycles     (run_cycles),
    .drain_cycles   (drain_cycles),
    .readback_cycles(readback_cycles),
    .stuck          (stuck)
  );

  // REGISTER BUS MASTER AND TOP REGISTERS
  aex_register_master u_register_master (
    .core_clk          (core_clk),
    .rst_n             (rst_n[CONTROL_COPY]),
    .request_toggle    (request_toggle),
    .flush_request     (flush_request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .flush_acknowledge (flush_acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .core_ready        (core_ready),
    .rb_req            (rb_req),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_error          (rb_error),
    .rb_rdata          (rb_rdata),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .scan_error        (scan_error),
    .start             (start),
    .abort             (abort),
    .irq_clear         (irq_clear),
    .irq_enable        (irq_enable),
    .base_address      (base_address),
    .drain_limit       (drain_limit),
    .readback_limit    (readback_limit),
    .trace_mode        (trace_mode),
    .trace_bank        (trace_bank),
    .trace_agent       (trace_agent),
    .trace_lost_clear  (trace_lost_clear),
    .phase             (phase),
    .run_active        (run_active),
    .cause             (cause),
    .start_blocked     (start_blocked),
    .irq_pending       (irq_pending),
    .link_up           (link_up),
    .trace_lost        (trace_lost),
    .run_cycles        (run_cycles),
    .drain_cycles      (drain_cycles),
    .readback_cycles   (readback_cycles),
    .stuck             (stuck)
  );

  // AHB-LITE BRIDGE
  aex_ahb_bridge u_ahb_bridge (
    .ahb_hclk          (ahb_hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .request_toggle    (request_toggle),
    .flush_request     (flush_request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .flush_acknowledge (flush_acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .core_ready        (core_ready),
    .irq_request       (irq_request)
  );

  // TRACE FILTER
  aex_trace_filter u_trace_filter (
    .core_clk   (core_clk),
    .rst_n      (rst_n[TRACE_COPY]),
    .trace_mode (trace_mode),
    .lost_clear (trace_lost_clear),
    .event_valid(event_valid),
    .event_data (event_data),
    .trace_valid(trace_valid),
    .trace_data (trace_data),
    .lost_count (trace_lost)
  );

  // SCAN OUTPUTS
  // The top's own chains are stitched after placement, and the flow connects each
  // chain's last flop here in place of the constant.
  assign top_chain_out = '0;
  assign chain_out[TOP_CHAINS-1:0] = top_chain_out;

  aex_scan_gate #(
    .CHAINS(ALL_CHAINS)
  ) u_scan_gate (
    .scan_en  (scan_en),
    .chain_out(chain_out),
    .scan_out (scan_out)
  );

  // UNUSED INPUTS
  // Burst and protection attributes take no part in decode, and the top's own scan
  // inputs are connected when the chains are stitched.
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in[TOP_CHAINS-1:0]};

endmodule
