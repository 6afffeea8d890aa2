module aex_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;
  import aex_tb_pkg::*;

  // Minimum reset lengths, in rising edges of each domain's own clock
  localparam int CORE_RESET_CYCLES = 3;
  localparam int AHB_RESET_CYCLES = 4;

  // Pin sampled high to every link up
  localparam int LINK_UP_EDGES = 20;

  // Inputs change this long after a clock edge, as a flop's output would
  localparam real DRIVE_NS = 0.1;

  // Reset values of the registers that the bench writes
  localparam logic [31:0] LIMIT_RESET = 32'h00010000;

  // CLOCKS AND RESETS
  real core_period_ns = 0.909;
  real ahb_period_ns = 2.5;
  real ahb_phase_ns = 0.37;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_reset_done = 1'b0;

  string test_name = "operations";
  int unsigned seed = 1;

  // DUT PORTS
  logic [3:0] mesh_req_valid;
  logic [3:0][191:0] mesh_req_data;
  logic [3:0] mesh_req_credit;
  logic [3:0] mesh_rsp_valid;
  logic [3:0][95:0] mesh_rsp_data;
  logic [3:0] mesh_rsp_credit;
  logic [3:0] mesh_link_up;
  int unsigned ort_change_edge = 0;  // last ORT change that the pins have shown
  logic trace_valid;
  logic [71:0] trace_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in = '0;
  logic [ALL_CHAINS-1:0] scan_out;

  aex_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .mesh0_req_valid (mesh_req_valid[0]),
    .mesh0_req_data  (mesh_req_data[0]),
    .mesh0_req_credit(mesh_req_credit[0]),
    .mesh0_rsp_valid (mesh_rsp_valid[0]),
    .mesh0_rsp_data  (mesh_rsp_data[0]),
    .mesh0_rsp_credit(mesh_rsp_credit[0]),
    .mesh0_link_up   (mesh_link_up[0]),
    .mesh1_req_valid (mesh_req_valid[1]),
    .mesh1_req_data  (mesh_req_data[1]),
    .mesh1_req_credit(mesh_req_credit[1]),
    .mesh1_rsp_valid (mesh_rsp_valid[1]),
    .mesh1_rsp_data  (mesh_rsp_data[1]),
    .mesh1_rsp_credit(mesh_rsp_credit[1]),
    .mesh1_link_up   (mesh_link_up[1]),
    .mesh2_req_valid (mesh_req_valid[2]),
    .mesh2_req_data  (mesh_req_data[2]),
    .mesh2_req_credit(mesh_req_credit[2]),
    .mesh2_rsp_valid (mesh_rsp_valid[2]),
    .mesh2_rsp_data  (mesh_rsp_data[2]),
    .mesh2_rsp_credit(mesh_rsp_credit[2]),
    .mesh2_link_up   (mesh_link_up[2]),
    .mesh3_req_valid (mesh_req_valid[3]),
    .mesh3_req_data  (mesh_req_data[3]),
    .mesh3_req_credit(mesh_req_credit[3]),
    .mesh3_rsp_valid (mesh_rsp_valid[3]),
    .mesh3_rsp_data  (mesh_rsp_data[3]),
    .mesh3_rsp_credit(mesh_rsp_credit[3]),
    .mesh3_link_up   (mesh_link_up[3]),
    .trace_valid     (trace_valid),
    .trace_data      (trace_data),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH COMPONENTS
  aex_tb_fabric u_fabric (
    .core_clk       (core_clk),
    .link_up        (mesh_link_up),
    .req_valid      (mesh_req_valid),
    .req_data       (mesh_req_data),
    .req_credit     (mesh_req_credit),
    .rsp_valid      (mesh_rsp_valid),
    .rsp_data       (mesh_rsp_data),
    .rsp_credit     (mesh_rsp_credit),
    .ort_change_edge(ort_change_edge)
  );

  aex_tb_scoreboard u_scoreboard (
    .core_clk (core_clk),
    .req_valid(mesh_req_valid),
    .req_data (mesh_req_data),
    .rsp_valid(mesh_rsp_valid),
    .rsp_data (mesh_rsp_data)
  );

  aex_tb_trace_monitor u_trace (
    .core_clk   (core_clk),
    .trace_valid(trace_valid),
    .trace_data (trace_data)
  );

  aex_tb_ahb_master u_ahb (
    .hclk     (ahb_hclk),
    .hresetn  (ahb_hresetn),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hburst   (ahb_hburst),
    .hprot    (ahb_hprot),
    .hwdata   (ahb_hwdata),
    .hready   (ahb_hready),
    .hrdata   (ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp)
  );

  aex_tb_watchdog u_watchdog (
    .core_clk(core_clk)
  );

  // CLOCK GENERATION
  initial begin
    real half_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    half_ns = $rtoi(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(half_ns) core_clk = 1'b1;
      #(core_period_ns - half_ns) core_clk = 1'b0;
    end
  end

  // ahb_hclk starts at a phase that the seed picks
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ahb_phase_ns = 0.01 + ((seed * 7919) % 2390) / 1000.0;
    #(ahb_phase_ns);
    forever begin
      #(ahb_period_ns / 2.0) ahb_hclk = 1'b1;
      #(ahb_period_ns / 2.0) ahb_hclk = 1'b0;
    end
  end

  // RESET PIN SCHEDULERS
  // The program plans each pulse and these processes drive the pins: a simulator may
  // not settle the design's logic after a write made from a class. A plan is taken one
  // cycle ahead of its time. The pin is released after a number of rising edges plus a
  // phase, or, with no edge count, at a time the program gives later.
  logic core_plan = 1'b0;
  realtime core_assert_at = 0.0;
  int core_release_edges = 0;
  real core_release_phase = 0.5;
  realtime core_release_at = 0.0;
  int unsigned core_pulses = 0;
  int unsigned release_edge = 0;
  realtime release_time = 0.0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (core_plan && core_assert_at < $realtime + core_period_ns) begin
        core_plan = 1'b0;
        if (core_assert_at > $realtime) begin
          #(core_assert_at - $realtime);
        end
        core_rst_n = 1'b0;
        if (core_release_edges > 0) begin
          repeat (core_release_edges) @(posedge core_clk);
          #(core_release_phase * core_period_ns);
        end else begin
          while (core_release_at == 0.0 || core_release_at > $realtime + core_period_ns) begin
            @(posedge core_clk);
          end
          if (core_release_at > $realtime) begin
            #(core_release_at - $realtime);
          end
          core_release_at = 0.0;
        end
        core_rst_n = 1'b1;

        // D is the first rising edge that samples the released pin
        release_edge = core_clk ? edge_now + 1 : edge_now;
        release_time = $realtime;
        core_pulses++;
      end
    end
  end

  // The same edge D, as a process on the rising edge sees it: the pin is released between
  // edges, so this reading can't race the edge count, which moves on the falling edge.
  int unsigned sampled_release_edge = 0;
  logic core_pin_was_high = 1'b0;
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && !core_pin_was_high) begin
      sampled_release_edge = edge_now;
    end
    core_pin_was_high = (core_rst_n === 1'b1);
  end

  logic ahb_plan = 1'b0;
  realtime ahb_assert_at = 0.0;
  int ahb_release_edges = 0;
  realtime ahb_release_at = 0.0;
  int unsigned ahb_pulses = 0;

  // Released just after a rising edge, as AHB-Lite requires
  initial begin
    forever begin
      @(posedge ahb_hclk);
      if (ahb_plan && ahb_assert_at < $realtime + ahb_period_ns) begin
        ahb_plan = 1'b0;
        if (ahb_assert_at > $realtime) begin
          #(ahb_assert_at - $realtime);
        end
        ahb_hresetn = 1'b0;
        if (ahb_release_edges > 0) begin
          repeat (ahb_release_edges) @(posedge ahb_hclk);
          #(DRIVE_NS);
          if (ahb_release_edges >= AHB_RESET_CYCLES && core_reset_done &&
              (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0)) begin
            tb_error($sformatf("in AHB reset: HREADYOUT %b HRESP %b irq %b", ahb_hreadyout, ahb_hresp, irq));
          end
        end else begin
          while (ahb_release_at == 0.0 || ahb_release_at > $realtime + ahb_period_ns) begin
            @(posedge ahb_hclk);
          end
          if (ahb_release_at > $realtime) begin
            #(ahb_release_at - $realtime);
          end
          ahb_release_at = 0.0;
        end
        ahb_hresetn = 1'b1;
        ahb_pulses++;
      end
    end
  end

  always @(negedge core_clk) begin
    edge_now++;
  end

  // LINKS SEEN DOWN SINCE THE LAST CORE RESET, AND THE EDGE THAT SAW THEM UP
  logic links_dropped = 1'b0;
  logic links_were_up = 1'b0;
  logic links_were_down = 1'b0;
  int unsigned links_up_edge = 0;
  int unsigned links_down_edge = 0;
  always @(posedge core_clk) begin
    if (mesh_link_up === 4'h0) begin
      links_dropped = 1'b1;
      if (!links_were_down) begin
        links_down_edge = edge_now;
      end
    end
    links_were_down = (mesh_link_up === 4'h0);
    if (mesh_link_up === 4'hF && !links_were_up) begin
      links_up_edge = edge_now;
    end
    links_were_up = (mesh_link_up === 4'hF);
  end

  // ORT CHANGES SEEN AT THE PINS
  // Each edge sees the pins of the cycle that it ends. A request there gives a change of
  // ort_busy two cycles earlier, and a response credit beyond a link's initial grant gives one
  // three cycles earlier, released by the oldest response still waiting on that link (see
  // check_time_out_cycle). A response that names an empty entry would return a credit and
  // free nothing, so this holds only for runs without wrong tags. ort_change_edge is the copy
  // that the fabric reads, one edge late. The pins are read only once a core reset has taken
  // every link down, because a netlist started from random or all-ones state drives random
  // valids and credits before its reset comes through.
  logic pins_armed = 1'b0;
  int unsigned ort_change_cycle = 0;
  realtime ort_change_time = 0.0;
  logic ort_change_seen = 1'b0;
  logic ort_change_by_request = 1'b0;
  int longest_unchanged = 0;
  int longest_unchanged_spells = 0;
  int response_cycles[4][$];
  int initial_credits_left[4] = '{default: 0};
  int stray_credits = 0;
  int early_credits = 0;
  int longest_credit_wait = 0;

  function automatic void note_ort_change(input int unsigned cycle, input logic by_request);
    int gap;
    if (ort_change_seen && cycle > ort_change_cycle) begin
      gap = int'(cycle - ort_change_cycle) - 1;
      if (gap > longest_unchanged) begin
        longest_unchanged = gap;
        longest_unchanged_spells = 1;
      end else if (gap == longest_unchanged) begin
        longest_unchanged_spells++;
      end
    end
    if (!ort_change_seen || cycle >= ort_change_cycle) begin
      ort_change_cycle = cycle;
      ort_change_time = $realtime - real'(edge_now - cycle) * core_period_ns;
      ort_change_by_request = by_request;
    end
    ort_change_seen = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && mesh_link_up === 4'h0) begin
      pins_armed = 1'b1;
    end
    for (int n = 0; n < 4; n++) begin
      if (!pins_armed || mesh_link_up[n] !== 1'b1) begin
        response_cycles[n].delete();
        initial_credits_left[n] = RSP_BUFFER_DEPTH;
      end else begin
        if (mesh_rsp_credit[n] === 1'b1) begin
          if (initial_credits_left[n] > 0) begin
            initial_credits_left[n]--;
          end else if (response_cycles[n].size() == 0) begin
            stray_credits++;
          end else begin
            int wait_cycles;
            wait_cycles = int'(edge_now) - 1 - response_cycles[n].pop_front() - 6;
            if (wait_cycles < 0) begin
              early_credits++;
            end else if (wait_cycles > longest_credit_wait) begin
              longest_credit_wait = wait_cycles;
            end
            note_ort_change(edge_now - 3, 1'b0);
          end
        end
        if (mesh_rsp_valid[n] === 1'b1) begin
          response_cycles[n].push_back(int'(edge_now) - 1);
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (pins_armed && mesh_link_up[n] === 1'b1 && mesh_req_valid[n] === 1'b1) begin
        note_ort_change(edge_now - 2, 1'b1);
      end
    end
    ort_change_edge <= ort_change_cycle;
  end

  realtime irq_rise_time = 0.0;
  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  // SCAN OUTPUTS HELD LOW IN FUNCTIONAL MODE
  always @(posedge core_clk) begin
    if (core_reset_done && scan_out !== '0) begin
      tb_error($sformatf("scan_out is %h with scan_en low", scan_out));
    end
  end

  // TEST PROGRAM
  // The program lives in a class because one simulator copies a module task into
  // every caller, while it compiles a class method once.
  class bench_sequence;

    // WAITS
    task automatic core_cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic ahb_cycles(input int count);
      repeat (count) @(posedge ahb_hclk);
    endtask

    // REGISTER ACCESS
    // An access posted between two edges of ahb_hclk starts at the next rising edge.
    int unsigned ahb_expected_done = 0;
    logic [31:0] config_cache[logic [11:0]];

    task automatic ahb_post(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size);
      ahb_expected_done = u_ahb.requests_done + 1;
      u_ahb.post(write, address, write_data, size, 0);
    endtask

    task automatic ahb_collect(output logic [31:0] read_data, output logic error, output logic aborted);
      while (u_ahb.requests_done < ahb_expected_done) begin
        @(posedge ahb_hclk);
      end
      read_data = u_ahb.result_data;
      error = u_ahb.result_error;
      aborted = u_ahb.result_aborted;
    endtask

    task automatic reg_access_size(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                   input logic [2:0] size, output logic [31:0] read_data, output logic error,
                                   output logic aborted);
      @(posedge ahb_hclk);
      while (!ahb_hresetn) begin
        @(posedge ahb_hclk);
      end
      #(DRIVE_NS);
      ahb_post(write, address, write_data, size);
      ahb_collect(read_data, error, aborted);
    endtask

    // Behind an access to another slave that holds HREADY low for the given cycles
    task automatic reg_access_behind_other(input int waits, input logic write, input logic [11:0] address,
                                           input logic [31:0] write_data, output logic [31:0] read_data,
                                           output logic error, output logic aborted);
      @(posedge ahb_hclk);
      #(DRIVE_NS);
      ahb_expected_done = u_ahb.requests_done + 1;
      u_ahb.post(write, address, write_data, 3'd2, waits);
      ahb_collect(read_data, error, aborted);
    endtask

    task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output logic aborted);
      reg_access_size(write, address, write_data, 3'd2, read_data, error, aborted);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      logic aborted;
      reg_access(1'b0, address, 32'h0, data, error, aborted);
      if (error || aborted) begin
        tb_error($sformatf("read of %h answered %s", address, aborted ? "nothing" : "ERROR"));
      end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      logic aborted;
      reg_access(1'b1, address, data, unused, error, aborted);
      if (error || aborted) begin
        tb_error($sformatf("write of %h to %h answered %s", data, address, aborted ? "nothing" : "ERROR"));
      end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        tb_error($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
      end
    endtask

    task automatic config_write(input logic [11:0] address, input logic [31:0] data);
      if (!config_cache.exists(address) || config_cache[address] !== data) begin
        reg_write(address, data);
        config_cache[address] = data;
      end
    endtask

    function automatic int phase_of(input logic [31:0] status);
      return int'(status[2:0]);
    endfunction

    function automatic int cause_of(input logic [31:0] status);
      return int'(status[6:4]);
    endfunction

    function automatic string cause_name(input int cause);
      case (cause)
        CAUSE_NONE: return "none";
        CAUSE_PASS: return "pass";
        CAUSE_COMPARE_FAIL: return "compare fail";
        CAUSE_ABORT: return "abort";
        CAUSE_DRAIN_TIMEOUT: return "drain time-out";
        CAUSE_READBACK_TIMEOUT: return "readback time-out";
        CAUSE_AGENT_ERROR: return "agent error";
        default: return "unknown";
      endcase
    endfunction

    // RUN CONFIGURATION
    int cfg_op_count[NUM_AGENTS];
    logic [23:0] cfg_mix[NUM_AGENTS];
    int cfg_base_word[NUM_AGENTS];
    int cfg_mask[NUM_AGENTS];
    logic [31:0] cfg_seed[NUM_AGENTS];
    int cfg_trace_mode = 0;
    int cfg_trace_bank = 0;
    int cfg_trace_agent = 0;
    logic cfg_irq = 1'b1;
    logic [31:0] cfg_drain_limit = 32'd4000;
    logic [31:0] cfg_readback_limit = 32'd4000;
    logic [47:0] cfg_base = 48'h0;
    logic cfg_full_check = 1'b0;
    logic cfg_ring_check = 1'b0;
    logic cfg_lock_ring_check = 1'b0;
    logic [31:0] cfg_start_control = CONTROL_START;

    function automatic void config_reset();
      for (int a = 0; a < NUM_AGENTS; a++) begin
        cfg_op_count[a] = 0;
        cfg_mix[a] = mix_all(SLOT_FETCH_ADD);
        cfg_base_word[a] = 0;
        cfg_mask[a] = 9'h1FF;
        cfg_seed[a] = random32() | 32'h1;
      end
      cfg_trace_mode = 0;
      cfg_trace_bank = 0;
      cfg_trace_agent = 0;
      cfg_irq = 1'b1;
      cfg_drain_limit = 32'd4000;
      cfg_readback_limit = 32'd4000;
      cfg_base = {16'(random32()), random32()} & 48'h7FFF_FFFF_F000;
      cfg_base[11:3] = 9'(random32());
      cfg_full_check = 1'b0;
      cfg_ring_check = 1'b0;
      cfg_lock_ring_check = 1'b0;
      cfg_start_control = CONTROL_START;
    endfunction

    function automatic void config_agents(input int first, input int last, input int op_count,
                                          input logic [23:0] mix, input int base_word, input int mask);
      for (int a = first; a <= last; a++) begin
        cfg_op_count[a] = op_count;
        cfg_mix[a] = mix;
        cfg_base_word[a] = base_word;
        cfg_mask[a] = mask;
        cfg_seed[a] = (random32() % 4 == 0) ? 32'h0 : random32();
      end
    endfunction

    task automatic apply_config();
      for (int a = 0; a < NUM_AGENTS; a++) begin
        config_write(agent_register(a, AGENT_OP_COUNT), 32'(cfg_op_count[a]));
        config_write(agent_register(a, AGENT_MIX), {8'h0, cfg_mix[a]});
        config_write(agent_register(a, AGENT_WORDS), {7'h0, 9'(cfg_mask[a]), 7'h0, 9'(cfg_base_word[a])});
        config_write(agent_register(a, AGENT_SEED), cfg_seed[a]);
      end
      config_write(REG_TRACE_CONTROL, {24'h0, 4'(cfg_trace_agent), 2'(cfg_trace_bank), 2'(cfg_trace_mode)});
      config_write(REG_IRQ_ENABLE, {31'h0, cfg_irq});
      config_write(REG_DRAIN_LIMIT, cfg_drain_limit);
      config_write(REG_READBACK_LIMIT, cfg_readback_limit);
      config_write(REG_BASE_LO, {cfg_base[31:3], 3'b000});
      config_write(REG_BASE_HI, {16'h0, cfg_base[47:32]});
    endtask

    // RUN
    logic [31:0] run_status = 32'h0;
    int run_count = 0;
    int expected_stuck_agent = -1;
    int expected_stuck_tag = -1;
    int time_out_done_edge = -1;
    logic [31:0] checker_lost_before = 32'h0;

    task automatic start_run();
      logic [31:0] data;
      run_count++;
      u_watchdog.set_stage($sformatf("run %0d of %s", run_count, test_name));
      apply_config();
      reg_write(REG_TRACE_LOST, 32'h0);
      reg_read(REG_CHECKER_TRACE_LOST, data);
      checker_lost_before = data;
      u_fabric.base_address = cfg_base;
      performed_log.delete();
      for (int w = 0; w < NUM_WORDS; w++) begin
        u_scoreboard.set_shadow(w, u_fabric.word_value(w), u_fabric.word_version(w));
      end
      injected_log.delete();
      u_scoreboard.begin_run(cfg_base);
      for (int a = 0; a < NUM_AGENTS; a++) begin
        u_scoreboard.set_op_count(a, cfg_op_count[a]);
        u_scoreboard.set_generator(a, cfg_seed[a], cfg_mix[a], cfg_base_word[a], cfg_mask[a]);
      end
      u_trace.start_capture();
      tb_info($sformatf("run %0d starts", run_count));
      reg_write(REG_CONTROL, cfg_start_control);
    endtask

    task automatic wait_phase(input int phase, input int limit);
      int waited;
      waited = 0;
      forever begin
        reg_read(REG_STATUS, run_status);
        if (phase_of(run_status) == phase) begin
          break;
        end
        core_cycles(8);
        waited += 30;
        if (waited > limit) begin
          tb_error($sformatf("phase %0d never came, STATUS %h", phase, run_status));
          break;
        end
      end
    endtask

    task automatic wait_done(input int limit);
      int waited;
      waited = 0;
      if (cfg_irq) begin
        while (irq !== 1'b1 && waited < limit) begin
          @(posedge core_clk);
          waited++;
        end
        reg_read(REG_STATUS, run_status);
        if (waited >= limit) begin
          tb_error($sformatf("run %0d did not end within %0d cycles, STATUS %h", run_count, limit, run_status));
        end else if (phase_of(run_status) != int'(PHASE_DONE)) begin
          tb_error($sformatf("irq raised in phase %0d", phase_of(run_status)));
        end else if (!run_status[8]) begin
          tb_error("irq high while STATUS shows no irq pending");
        end
      end else begin
        forever begin
          reg_read(REG_STATUS, run_status);
          if (phase_of(run_status) == int'(PHASE_DONE)) begin
            break;
          end
          if (irq !== 1'b0) begin
            tb_error("irq raised with the interrupt disabled");
          end
          core_cycles(100);
          waited += 125;
          if (waited >= limit) begin
            tb_error($sformatf("run %0d did not end within %0d cycles, STATUS %h", run_count, limit, run_status));
            break;
          end
        end
        if (!run_status[8]) begin
          tb_error("no interrupt pending in DONE");
        end
      end
    endtask

    // compare fail wins over agent errors
    function automatic int predicted_cause();
      if (u_scoreboard.predicted_mismatches > 0) begin
        return CAUSE_COMPARE_FAIL;
      end
      if (u_scoreboard.predicted_agent_errors > 0) begin
        return CAUSE_AGENT_ERROR;
      end
      return CAUSE_PASS;
    endfunction

    task automatic finish_run(input int expected_cause);
      logic [31:0] data;
      int cause;
      int expected;
      logic readback_complete;
      logic [NUM_WORDS-1:0] failing;
      logic [NUM_WORDS-1:0] sum_bad;
      logic [NUM_WORDS-1:0] signature_bad;
      logic [NUM_WORDS-1:0][3:0] readers;
      logic [NUM_WORDS-1:0][43:0] stored_sums;
      logic first_found;
      int first_word;
      logic first_sum_bad;
      logic first_signature_bad;
      int lost;

      cause = cause_of(run_status);
      readback_complete = (cause == CAUSE_PASS || cause == CAUSE_COMPARE_FAIL || cause == CAUSE_AGENT_ERROR);
      u_scoreboard.predict(readback_complete);
      if (expected_cause == CAUSE_ABORT || expected_cause == CAUSE_DRAIN_TIMEOUT ||
          expected_cause == CAUSE_READBACK_TIMEOUT) begin
        expected = expected_cause;
      end else begin
        expected = predicted_cause();
        if (expected_cause >= 0 && expected != expected_cause) begin
          tb_error($sformatf("run %0d was meant to end in %s, the scoreboard predicts %s", run_count,
                             cause_name(expected_cause), cause_name(expected)));
        end
      end
      tb_info($sformatf("run %0d ends: %s (expected %s), %0d mismatches and %0d agent errors predicted", run_count,
                        cause_name(cause), cause_name(expected), u_scoreboard.predicted_mismatches,
                        u_scoreboard.predicted_agent_errors));
      tb_info($sformatf("run %0d: %0d run completions, %0d CAS and %0d SC successes, %0d failed", run_count,
                        u_scoreboard.predicted_retired, u_scoreboard.total_of(0), u_scoreboard.total_of(1),
                        u_scoreboard.total_of(2)));
      if (cause != expected) begin
        tb_error($sformatf("run %0d ended with cause %s, expected %s", run_count, cause_name(cause),
                           cause_name(expected)));
      end

      // checker results
      reg_read(REG_RESULT, data);
      if (readback_complete && data[1:0] !== {u_scoreboard.predicted_mismatches == 0, 1'b1}) begin
        tb_error($sformatf("RESULT reads %h, expected compare done and pass %b", data,
                           u_scoreboard.predicted_mismatches == 0));
      end
      if (!readback_complete && u_scoreboard.readback_answered < NUM_WORDS && data !== 32'h0) begin
        tb_error($sformatf("RESULT reads %h with %0d of %0d words read back", data, u_scoreboard.readback_answered,
                           NUM_WORDS));
      end
      if (readback_complete) begin
        reg_expect(REG_MISMATCHES, 32'(u_scoreboard.predicted_mismatches), "MISMATCHES");
        reg_read(REG_FIRST_FAIL, data);
        if (u_scoreboard.predicted_mismatches == 0) begin
          if (data[9] !== 1'b0) begin
            tb_error($sformatf("FIRST_FAIL reads %h with every word passing", data));
          end
        end else if (data[9] !== 1'b1 || !u_scoreboard.word_fail[data[8:0]] ||
                     data[10] !== u_scoreboard.word_sum_bad[data[8:0]] ||
                     data[11] !== u_scoreboard.word_signature_bad[data[8:0]]) begin
          tb_error($sformatf("FIRST_FAIL reads %h; word %0d fails %b, sum %b, signature %b", data, data[8:0],
                             u_scoreboard.word_fail[data[8:0]], u_scoreboard.word_sum_bad[data[8:0]],
                             u_scoreboard.word_signature_bad[data[8:0]]));
        end

        // the checker's first mismatch event is the first failure, the lowest bank's in its cycle
        if (cfg_trace_mode == 3 && u_scoreboard.predicted_mismatches > 0) begin
          u_trace.first_checker_error(first_found, first_word, first_sum_bad, first_signature_bad);
          if (!first_found) begin
            tb_error("no checker mismatch event came out of the error trace");
          end else if (data[11:0] !== {first_signature_bad, first_sum_bad, 1'b1, 9'(first_word)}) begin
            tb_error($sformatf("FIRST_FAIL reads %h, the first mismatch traced was word %0d, sum %b, signature %b",
                               data, first_word, first_sum_bad, first_signature_bad));
          end
        end
      end
      reg_expect(REG_RETIRED, 32'(u_scoreboard.predicted_retired), "RETIRED");
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        reg_expect(partition_register(p, PART_DROPPED), 32'(u_scoreboard.dropped[p]), $sformatf("DROPPED[%0d]", p));
      end

        check_phase_cycles(cause, readback_complete);

      // stuck entry after a time limit
      reg_read(REG_STUCK, data);
      if (cause == CAUSE_DRAIN_TIMEOUT || cause == CAUSE_READBACK_TIMEOUT) begin
        if (data[0] !== 1'b1) begin
          tb_error($sformatf("STUCK reads %h after a %s", data, cause_name(cause)));
        end else if (expected_stuck_agent >= 0 &&
                     (int'(data[4:1]) != expected_stuck_agent || int'(data[7:5]) != expected_stuck_tag)) begin
          tb_error($sformatf("STUCK names agent %0d tag %0d, expected agent %0d tag %0d", data[4:1], data[7:5],
                             expected_stuck_agent, expected_stuck_tag));
        end
        if (run_status[7] !== 1'b1 && cause == CAUSE_DRAIN_TIMEOUT) begin
          tb_error("START not blocked after a drain time-out");
        end
      end else if (data[0] !== 1'b0) begin
        tb_error($sformatf("STUCK reads %h after a %s", data, cause_name(cause)));
      end

      if (cfg_full_check) begin
        check_counters();
      end

      // trace
      reg_read(REG_TRACE_LOST, data);
      lost = int'(data);
      u_trace.stop_capture();
      for (int w = 0; w < NUM_WORDS; w++) begin
        failing[w] = u_scoreboard.word_fail[w];
        sum_bad[w] = u_scoreboard.word_sum_bad[w];
        signature_bad[w] = u_scoreboard.word_signature_bad[w];
        readers[w] = 4'(u_scoreboard.readback_agent[w]);
        stored_sums[w] = u_scoreboard.word_sum[w][43:0];
      end
      u_trace.stamp_origin = sampled_release_edge;
      case (cfg_trace_mode)
        0: u_trace.check_off();
        1: u_trace.check_bank(cfg_trace_bank);
        2: u_trace.check_agent(cfg_trace_agent);
        default: begin
          reg_read(REG_CHECKER_TRACE_LOST, data);
          u_trace.check_errors(lost, int'(data - checker_lost_before), failing, sum_bad, signature_bad, readers,
                               stored_sums, readback_complete ? u_scoreboard.predicted_mismatches : 0);
        end
      endcase
      if (cfg_trace_mode != 3 && lost != 0) begin
        tb_error($sformatf("TRACE_LOST reads %0d with trace mode %0d", lost, cfg_trace_mode));
      end

      if (cfg_ring_check) begin
        check_completion_rings();
      end
      if (cfg_lock_ring_check) begin
        check_lock_rings();
      end

      // interrupt clear
      reg_write(REG_CONTROL, CONTROL_IRQ_CLEAR);
      ahb_cycles(4);
      if (irq !== 1'b0) begin
        tb_error("irq still high after IRQ_CLEAR");
      end
      reg_read(REG_STATUS, data);
      if (data[8] !== 1'b0) begin
        tb_error($sformatf("STATUS %h shows irq pending after IRQ_CLEAR", data));
      end
      u_scoreboard.stop_tracking();
      expected_stuck_agent = -1;
      expected_stuck_tag = -1;
      time_out_done_edge = -1;
    endtask

    // The phase counters against what the ports showed of each phase. A phase's
    // conditions hold for 8 cycles and pass registered paths before it moves on, which
    // the slack covers. A drain also waits for the banks to work off their queues, and a
    // time-out takes a few cycles after its counter reaches the limit.
    task automatic check_phase_cycles(input int cause, input logic readback_complete);
      localparam int SLACK = 64;
      logic [31:0] run_cycles;
      logic [31:0] drain_cycles;
      logic [31:0] readback_cycles;
      int span;
      reg_read(REG_RUN_CYCLES, run_cycles);
      reg_read(REG_DRAIN_CYCLES, drain_cycles);
      reg_read(REG_READBACK_CYCLES, readback_cycles);

      // A time-out in INIT or RUN leaves DRAIN_CYCLES at 0, and RUN_CYCLES holds RUN up to DONE
      if (time_out_done_edge >= 0) begin
        if (drain_cycles != 32'h0) begin
          tb_error($sformatf("DRAIN_CYCLES reads %0d after a time-out in INIT or RUN", drain_cycles));
        end
        if (u_scoreboard.run_total == 0 && run_cycles != 32'h0) begin
          tb_error($sformatf("RUN_CYCLES reads %0d after a time-out in INIT", run_cycles));
        end
        if (u_scoreboard.run_total > 0) begin
          span = time_out_done_edge - int'(u_scoreboard.first_run_request_edge);
          if (run_cycles == 32'h0 || run_cycles < 32'(span) || run_cycles > 32'(span + SLACK)) begin
            tb_error($sformatf("RUN_CYCLES reads %0d after a time-out in RUN, %0d cycles after its first request",
                               run_cycles, span));
          end
        end
      end else if (u_scoreboard.run_total > 0) begin
        span = int'(u_scoreboard.last_run_request_edge - u_scoreboard.first_run_request_edge);
        if (run_cycles < 32'(span) || run_cycles > 32'(span + SLACK)) begin
          tb_error($sformatf("RUN_CYCLES reads %0d, the requests of RUN spanned %0d cycles", run_cycles, span));
        end
      end
      if (cause == CAUSE_DRAIN_TIMEOUT && time_out_done_edge < 0) begin
        if (drain_cycles < cfg_drain_limit || drain_cycles > cfg_drain_limit + 8) begin
          tb_error($sformatf("DRAIN_CYCLES reads %0d after a drain time-out at %0d", drain_cycles, cfg_drain_limit));
        end
      end else if (cause != CAUSE_ABORT && cause != CAUSE_DRAIN_TIMEOUT &&
                   (drain_cycles < 8 || drain_cycles > 32'(4 * SLACK))) begin
        tb_error($sformatf("DRAIN_CYCLES reads %0d", drain_cycles));
      end
      if (cause == CAUSE_READBACK_TIMEOUT) begin
        if (readback_cycles < cfg_readback_limit || readback_cycles > cfg_readback_limit + 8) begin
          tb_error($sformatf("READBACK_CYCLES reads %0d after a readback time-out at %0d", readback_cycles,
                             cfg_readback_limit));
        end
      end else if (readback_complete) begin
        span = int'(u_scoreboard.last_readback_response_edge - u_scoreboard.first_readback_request_edge);
        if (readback_cycles < 32'(span) || readback_cycles > 32'(span + SLACK)) begin
          tb_error($sformatf("READBACK_CYCLES reads %0d, the readback spanned %0d cycles", readback_cycles, span));
        end
      end else if (cause == CAUSE_DRAIN_TIMEOUT && readback_cycles != 32'h0) begin
        tb_error($sformatf("READBACK_CYCLES reads %0d after a drain time-out", readback_cycles));
      end
    endtask

    // RESULT shows nothing until all 512 words are compared, and a word is compared only
    // after its readback response has passed the port
    task automatic expect_compare_pending(input string where);
      logic [31:0] data;
      reg_read(REG_RESULT, data);
      if (u_scoreboard.readback_answered < NUM_WORDS && data !== 32'h0) begin
        tb_error($sformatf("RESULT reads %h %s, with %0d of %0d words read back", data, where,
                           u_scoreboard.readback_answered, NUM_WORDS));
      end
    endtask

    task automatic run_and_check(input int expected_cause, input int limit);
      start_run();
      wait_done(limit);
      finish_run(expected_cause);
    endtask

    // COUNTERS
    task automatic check_counters();
      logic [31:0] data;
      for (int a = 0; a < NUM_AGENTS; a++) begin
        reg_expect(agent_register(a, AGENT_CAS_ERRORS), 32'(u_scoreboard.cas_errors[a]), $sformatf("CAS_ERRORS[%0d]", a));
        reg_expect(agent_register(a, AGENT_SC_ERRORS), 32'(u_scoreboard.sc_errors[a]), $sformatf("SC_ERRORS[%0d]", a));
        reg_expect(agent_register(a, AGENT_STATUS_ERRORS), 32'(u_scoreboard.status_errors[a]),
                   $sformatf("STATUS_ERRORS[%0d]", a));
        reg_expect(agent_register(a, AGENT_CAS_SUCCESS), 32'(u_scoreboard.cas_success[a]),
                   $sformatf("CAS_SUCCESS[%0d]", a));
        reg_expect(agent_register(a, AGENT_SC_SUCCESS), 32'(u_scoreboard.sc_success[a]), $sformatf("SC_SUCCESS[%0d]", a));
        reg_expect(agent_register(a, AGENT_ISSUED), 32'(u_scoreboard.run_requests[a]), $sformatf("ISSUED[%0d]", a));
        if (cause_of(run_status) != CAUSE_ABORT && cause_of(run_status) != CAUSE_DRAIN_TIMEOUT &&
            u_scoreboard.run_requests[a] != cfg_op_count[a] && u_scoreboard.run_requests[a] != cfg_op_count[a] + 1) begin
          tb_error($sformatf("agent %0d issued %0d requests for OP_COUNT %0d", a, u_scoreboard.run_requests[a],
                             cfg_op_count[a]));
        end
        reg_expect(agent_register(a, AGENT_COMPLETED), 32'(u_scoreboard.run_completions[a]),
                   $sformatf("COMPLETED[%0d]", a));
        reg_read(agent_register(a, AGENT_ORT_BUSY), data);
        if (cause_of(run_status) != CAUSE_DRAIN_TIMEOUT && cause_of(run_status) != CAUSE_READBACK_TIMEOUT &&
            data[ORT_DEPTH-1:0] !== '0) begin
          tb_error($sformatf("ORT_BUSY[%0d] reads %h after the run", a, data));
        end
        reg_expect(REG_FAILED + 12'(4 * a), 32'(u_scoreboard.failed[a]), $sformatf("FAILED[%0d]", a));
      end
    endtask

    // RINGS
    // A stuck address bit n shows only in an entry that one written 2^n later has
    // overwritten, so 48 entries back cover bits 0 to 4 in any alignment of the head.
    localparam int RING_CHECK_ENTRIES = 48;

    task automatic check_completion_rings();
      logic [31:0] head;
      logic [31:0] low;
      logic [31:0] high;
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        int count;
        count = completion_log[p].size();
        reg_read(partition_register(p, PART_RING_HEAD), head);
        if (head[7:0] != 8'(count)) begin
          tb_error($sformatf("partition %0d ring head is %0d after %0d completions", p, head[7:0], count));
        end
        for (int j = 1; j <= RING_CHECK_ENTRIES && j <= count; j++) begin
          completion_t expected;
          logic [63:0] entry;
          expected = completion_log[p][count - j];
          reg_write(partition_register(p, PART_RING_INDEX), {24'h0, head[7:0] - 8'(j)});
          reg_read(partition_register(p, PART_RING_DATA_LO), low);
          reg_read(partition_register(p, PART_RING_DATA_HI), high);
          entry = {high, low};
          if (int'(entry[55:47]) != expected.word || int'(entry[46:43]) != expected.agent ||
              entry[42:40] != expected.opcode || entry[39] != expected.success || int'(entry[38:36]) != expected.tag ||
              entry[35:0] != expected.delta[35:0]) begin
            tb_error($sformatf("partition %0d ring entry %0d back reads word %0d agent %0d op %0d success %b tag %0d delta %h, expected word %0d agent %0d %s success %b tag %0d delta %h",
                               p, j,
                               entry[55:47], entry[46:43], entry[42:40], entry[39], entry[38:36], entry[35:0],
                               expected.word, expected.agent, opcode_name(expected.opcode), expected.success,
                               expected.tag, expected.delta[35:0]));
          end
        end
      end
    endtask

    task automatic check_lock_rings();
      logic [31:0] head;
      logic [31:0] lost;
      logic [31:0] data;
      int successes[2];
      int written[2];
      logic [31:0] entries[2][$];
      for (int r = 0; r < 2; r++) begin
        successes[r] = 0;
      end
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        for (int j = 0; j < completion_log[p].size(); j++) begin
          completion_t c;
          c = completion_log[p][j];
          if ((c.opcode == OP_CAS || c.opcode == OP_STORE_COND) && c.success && !c.init && !c.readback) begin
            int r;
            r = (c.word % NUM_BANKS) / 2;
            successes[r]++;
            entries[r].push_back({9'(c.word), 4'(c.agent), c.value_sequence});
          end
        end
      end
      reg_read(REG_LOCK_RING_HEAD, head);
      reg_read(REG_RING_LOST, lost);
      written[0] = int'(head[7:0]);
      written[1] = int'(head[15:8]);
      if (successes[0] + successes[1] < 256 && written[0] + written[1] + int'(lost) != successes[0] + successes[1]) begin
        tb_error($sformatf("lock rings took %0d and %0d entries and lost %0d, for %0d and %0d successful CAS and SC",
                           written[0], written[1], lost, successes[0], successes[1]));
      end
      // Every entry still held is read back, newest first, and each must be a success not yet
      // matched: a corrupted entry can't pass for another success of the same agent and word.
      for (int r = 0; r < 2; r++) begin
        for (int j = 1; j <= 256 && j <= written[r]; j++) begin
          int match;
          reg_write(REG_LOCK_RING_INDEX, {23'h0, 1'(r), 8'(int'(head[8 * r +: 8]) - j)});
          reg_read(REG_LOCK_RING_DATA, data);
          if (j <= 6) begin
            reg_expect(REG_LOCK_RING_INDEX, {23'h0, 1'(r), 8'(int'(head[8 * r +: 8]) - j)},
                       "lock RING_INDEX after a ring read");
          end
          match = -1;
          for (int k = 0; k < entries[r].size(); k++) begin
            if (match < 0 && entries[r][k] == data) begin
              match = k;
            end
          end
          if (match < 0) begin
            tb_error($sformatf("lock ring %0d entry %0d back reads word %0d agent %0d sequence %0d, no such success or one read twice",
                               r, j, data[31:23], data[22:19], data[18:0]));
          end else begin
            entries[r].delete(match);
          end
        end
      end
    endtask

    // RESETS
    int link_epoch_before[4];

    task automatic note_core_reset();
      links_dropped = 1'b0;
      u_scoreboard.abandon_run();
      u_trace.stop_capture();
      config_cache.delete();
      for (int n = 0; n < 4; n++) begin
        link_epoch_before[n] = u_fabric.epoch[n] + (u_fabric.link_seen_up[n] ? 1 : 0);
      end
    endtask

    // PULSE PLANS, taken by the pin schedulers one cycle ahead
    function automatic void plan_core_pulse(input realtime assert_at, input int edges, input real phase);
      core_assert_at = assert_at;
      core_release_edges = edges;
      core_release_phase = phase;
      core_release_at = 0.0;
      core_plan = 1'b1;
    endfunction

    function automatic void plan_core_release(input realtime release_at);
      core_release_at = release_at;
    endfunction

    function automatic void plan_ahb_pulse(input realtime assert_at, input int edges);
      ahb_assert_at = assert_at;
      ahb_release_edges = edges;
      ahb_release_at = 0.0;
      ahb_plan = 1'b1;
    endfunction

    function automatic void plan_ahb_release(input realtime release_at);
      ahb_release_at = release_at;
    endfunction

    task automatic wait_core_pulses(input int unsigned count);
      while (core_pulses < count) begin
        @(posedge core_clk);
      end
    endtask

    task automatic wait_ahb_pulses(input int unsigned count);
      while (ahb_pulses < count) begin
        @(posedge ahb_hclk);
      end
    endtask

    // The pin falls at the given phase of a cycle and is low for exactly the given
    // number of rising edges
    task automatic core_reset_pulse(input int cycles, input real phase);
      int unsigned target;
      target = core_pulses + 1;
      @(posedge core_clk);
      plan_core_pulse($realtime + (1.0 + phase) * core_period_ns, cycles, phase);
      note_core_reset();
      wait_core_pulses(target);
    endtask

    task automatic core_reset_now(input int cycles);
      core_reset_pulse(cycles, random_range(5, 80) / 100.0);
    endtask

    task automatic recover_core(input string where);
      logic [31:0] status;
      int waited;
      int delay;
      // a short reset reaches the links only after the pin has risen again
      waited = 0;
      @(posedge core_clk);
      while (!links_dropped && waited < 12) begin
        @(posedge core_clk);
        waited++;
      end
      if (!links_dropped) begin
        tb_error($sformatf("links %b stayed up through the core reset (%s)", mesh_link_up, where));
      end
      waited = 0;
      while (mesh_link_up !== 4'hF && waited < 4000) begin
        if (mesh_link_up !== 4'h0 && mesh_link_up !== 4'hF) begin
          tb_error($sformatf("links came up apart: %b (%s)", mesh_link_up, where));
        end
        @(posedge core_clk);
        waited++;
      end
      #(DRIVE_NS);
      delay = int'(links_up_edge) - 1 - int'(release_edge);
      if (mesh_link_up !== 4'hF) begin
        tb_error($sformatf("links %b not up %0d cycles after the core reset (%s)", mesh_link_up, waited, where));
      end else if (delay < LINK_UP_EDGES || delay > LINK_UP_EDGES + 1) begin
        tb_error($sformatf("links up %0d edges after the pin was sampled high at edge %0d (released at %0.3f ns), not %0d (%s)",
                           delay, release_edge, release_time, LINK_UP_EDGES, where));
      end
      tb_info($sformatf("links up %0d edges after the pin was sampled high (%s)", delay, where));
      if (core_reset_done && links_up_edge - links_down_edge < 18) begin
        tb_error($sformatf("links low for %0d cycles only (%s)", links_up_edge - links_down_edge, where));
      end
      for (int n = 0; n < 4; n++) begin
        if (u_fabric.epoch[n] < link_epoch_before[n]) begin
          tb_error($sformatf("link %0d stayed up through the core reset (%s)", n, where));
        end
      end
      u_scoreboard.resume();
      ahb_cycles(4);
      reg_read(REG_STATUS, status);
      if (status[8:0] !== 9'h0 || status[12:9] !== 4'hF) begin
        tb_error($sformatf("STATUS reads %h after the core reset (%s)", status, where));
      end
    endtask

    // Asserted at any time, released just after a rising edge, as AHB-Lite requires
    task automatic ahb_reset_pulse(input int cycles, input real delay_ns);
      int unsigned target;
      target = ahb_pulses + 1;
      @(posedge ahb_hclk);
      #(DRIVE_NS);
      plan_ahb_pulse($realtime - DRIVE_NS + ahb_period_ns + delay_ns, cycles);
      wait_ahb_pulses(target);
    endtask

    task automatic check_defaults(input string where);
      reg_expect(REG_BASE_LO, 32'h0, {"BASE_LO ", where});
      reg_expect(REG_BASE_HI, 32'h0, {"BASE_HI ", where});
      reg_expect(REG_DRAIN_LIMIT, LIMIT_RESET, {"DRAIN_LIMIT ", where});
      reg_expect(REG_READBACK_LIMIT, LIMIT_RESET, {"READBACK_LIMIT ", where});
      reg_expect(REG_TRACE_CONTROL, 32'h0, {"TRACE_CONTROL ", where});
      reg_expect(REG_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", where});
    endtask

    // Both pins are low from the start
    task automatic initial_reset(input int core_length, input int ahb_length);
      plan_core_pulse(0.0, core_length, random_range(5, 80) / 100.0);
      plan_ahb_pulse(0.0, ahb_length);
      wait_core_pulses(1);

      // outputs are judged once the reset has reached every flop
      repeat (3) @(posedge core_clk);
      u_fabric.enable();
      u_scoreboard.enabled = 1'b1;
      wait_ahb_pulses(1);
      core_cycles(12);
      core_reset_done = 1'b1;
      u_ahb.checking = 1'b1;
      for (int n = 0; n < 4; n++) begin
        link_epoch_before[n] = 0;
      end
      recover_core("first reset");
    endtask

    // MIXES
    localparam logic [23:0] MIX_FULL = {SLOT_LOAD, SLOT_CAS, SLOT_FETCH_ADD, SLOT_LL_SC,
                                        SLOT_CAS, SLOT_SWAP, SLOT_FETCH_ADD, SLOT_SWAP};
    localparam logic [23:0] MIX_WORKLOAD = {SLOT_FETCH_ADD, SLOT_CAS, SLOT_FETCH_ADD, SLOT_LL_SC,
                                            SLOT_CAS, SLOT_SWAP, SLOT_FETCH_ADD, SLOT_SWAP};
    localparam logic [23:0] MIX_TABLE = {SLOT_FETCH_ADD, SLOT_CAS, SLOT_LOAD, SLOT_CAS, SLOT_SWAP, SLOT_CAS,
                                         SLOT_FETCH_ADD, SLOT_CAS};
    localparam logic [23:0] MIX_WRITES = {SLOT_CAS, SLOT_SWAP, SLOT_FETCH_ADD, SLOT_CAS,
                                          SLOT_SWAP, SLOT_FETCH_ADD, SLOT_SWAP, SLOT_FETCH_ADD};

    // HASH CLAW
    // Agent 9's first swap on word 64 reported with old value CLAW_OLD, and the readback
    // of word 64 with value CLAW_READBACK, give H(CLAW_OLD, 0) + H(CLAW_READBACK, 1) =
    // H(swap operand, 1) + H(initial value, 0), so the word's signature passes while its
    // sum fails. Found by tests/cases/hash_claw.c with arguments 64 9 1,
    // which repeats the same pair on one thread in about a minute.
    localparam int CLAW_WORD = 64;
    localparam int CLAW_AGENT = 9;
    localparam logic [63:0] CLAW_OLD = 64'h2287_5586_2508_5650;
    localparam logic [63:0] CLAW_READBACK = 64'hF499_9665_023C_A1E3;

    // REGISTER MAP
    task automatic test_register_map();
      logic [31:0] data;
      logic error;
      logic aborted;
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_read(REG_STATUS, data);
      if (data[12:0] !== 13'h1E00) begin
        tb_error($sformatf("STATUS reads %h after reset", data));
      end
      check_defaults("after reset");
      reg_expect(REG_TRACE_LOST, 32'h0, "TRACE_LOST after reset");
      reg_expect(REG_STUCK, 32'h0, "STUCK after reset");
      reg_expect(REG_CONTROL, 32'h0, "CONTROL");
      reg_expect(REG_RESULT, 32'h0, "RESULT after reset");
      for (int a = 0; a < NUM_AGENTS; a += 15) begin
        reg_expect(agent_register(a, AGENT_OP_COUNT), 32'd1024, $sformatf("OP_COUNT[%0d] after reset", a));
        reg_expect(agent_register(a, AGENT_MIX), 32'h0088_8688, $sformatf("MIX[%0d] after reset", a));
        reg_expect(agent_register(a, AGENT_WORDS), 32'h01FF_0000, $sformatf("WORDS[%0d] after reset", a));
        reg_expect(agent_register(a, AGENT_SEED), 32'h0, $sformatf("SEED[%0d] after reset", a));
      end

      // ABORT with no run does nothing
      reg_write(REG_CONTROL, CONTROL_ABORT);
      core_cycles(30);
      reg_read(REG_STATUS, data);
      if (data[8:0] !== 9'h0) begin
        tb_error($sformatf("ABORT with no run changed STATUS to %h", data));
      end

      // field widths
      reg_write(REG_BASE_LO, 32'hFFFF_FFFF);
      reg_expect(REG_BASE_LO, 32'hFFFF_FFF8, "BASE_LO all ones");
      reg_write(REG_BASE_HI, 32'hFFFF_FFFF);
      reg_expect(REG_BASE_HI, 32'h0000_FFFF, "BASE_HI all ones");
      reg_write(REG_TRACE_CONTROL, 32'hFFFF_FFFF);
      reg_expect(REG_TRACE_CONTROL, 32'h0000_00FF, "TRACE_CONTROL all ones");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE all ones");
      // every agent's configuration, and the ring indices, written and read back
      for (int a = 0; a < NUM_AGENTS; a++) begin
        logic [31:0] pattern;
        pattern = random32();
        reg_write(agent_register(a, AGENT_OP_COUNT), pattern);
        reg_write(agent_register(a, AGENT_MIX), ~pattern);
        reg_write(agent_register(a, AGENT_WORDS), pattern ^ 32'h5A5A_A5A5);
        reg_write(agent_register(a, AGENT_SEED), pattern + 32'h1234_5678);
        reg_expect(agent_register(a, AGENT_OP_COUNT), pattern, $sformatf("OP_COUNT[%0d]", a));
        reg_expect(agent_register(a, AGENT_MIX), ~pattern & 32'h00FF_FFFF, $sformatf("MIX[%0d]", a));
        reg_expect(agent_register(a, AGENT_WORDS), (pattern ^ 32'h5A5A_A5A5) & 32'h01FF_01FF, $sformatf("WORDS[%0d]", a));
        reg_expect(agent_register(a, AGENT_SEED), pattern + 32'h1234_5678, $sformatf("SEED[%0d]", a));
      end
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        reg_write(partition_register(p, PART_RING_INDEX), 32'hFFFF_FF00 | 32'(p * 37 + 5));
        reg_expect(partition_register(p, PART_RING_INDEX), 32'(p * 37 + 5), $sformatf("RING_INDEX of partition %0d", p));
      end
      reg_write(REG_LOCK_RING_INDEX, 32'hFFFF_FFFF);
      reg_expect(REG_LOCK_RING_INDEX, 32'h0000_01FF, "lock RING_INDEX all ones");
      config_cache.delete();

      // unmapped blocks read zero and ignore writes
      reg_access(1'b1, 12'h710, 32'hDEAD_BEEF, data, error, aborted);
      if (error || aborted) begin
        tb_error("write to an unmapped block was not answered OKAY");
      end
      reg_access(1'b0, 12'h710, 32'h0, data, error, aborted);
      if (error || aborted || data !== 32'h0) begin
        tb_error($sformatf("read of an unmapped block gave %h, error %b", data, error));
      end

      // only word accesses
      reg_access_size(1'b1, REG_BASE_LO, 32'h0000_1230, 3'd1, data, error, aborted);
      if (!error) begin
        tb_error("halfword write was not answered ERROR");
      end
      reg_access_size(1'b0, REG_ID, 32'h0, 3'd0, data, error, aborted);
      if (!error) begin
        tb_error("byte read was not answered ERROR");
      end
      reg_expect(REG_BASE_LO, 32'hFFFF_FFF8, "BASE_LO after a halfword write");

      // an address phase that waits for HREADY behind another slave's wait states
      for (int waits = 1; waits <= 4; waits++) begin
        logic [31:0] value;
        value = random32() & 32'hFFFF_FFF8;
        reg_access_behind_other(waits, 1'b1, REG_BASE_LO, value, data, error, aborted);
        if (error || aborted) begin
          tb_error("write behind another slave's wait states was not answered OKAY");
        end
        reg_access_behind_other(waits, 1'b0, REG_BASE_LO, 32'h0, data, error, aborted);
        if (error || aborted || data !== value) begin
          tb_error($sformatf("BASE_LO read behind another slave gave %h, written %h", data, value));
        end
      end
      reg_write(REG_BASE_LO, 32'hFFFF_FFF8);
    endtask

    // Accesses that a run in progress must refuse, and reads it must allow
    logic [8:0] lock_index_before_run = 9'h0;

    task automatic test_active_run_access();
      logic [31:0] data;
      logic error;
      logic aborted;
      reg_access(1'b1, REG_DRAIN_LIMIT, 32'h0000_0777, data, error, aborted);
      if (!error) begin
        tb_error("DRAIN_LIMIT write during a run was not answered ERROR");
      end
      reg_access(1'b1, agent_register(3, AGENT_OP_COUNT), 32'h0000_0777, data, error, aborted);
      if (!error) begin
        tb_error("OP_COUNT write during a run was not answered ERROR");
      end
      reg_access(1'b0, REG_LOCK_RING_DATA, 32'h0, data, error, aborted);
      if (!error) begin
        tb_error("lock ring read during a run was not answered ERROR");
      end
      reg_access(1'b1, REG_LOCK_RING_INDEX, {23'h0, ~lock_index_before_run}, data, error, aborted);
      if (!error) begin
        tb_error("lock RING_INDEX write during a run was not answered ERROR");
      end
      reg_access(1'b0, partition_register(2, PART_RING_DATA_LO), 32'h0, data, error, aborted);
      if (!error) begin
        tb_error("completion ring read during a run was not answered ERROR");
      end
      reg_read(REG_STATUS, data);
      if (data[3] !== 1'b1 || phase_of(data) == int'(PHASE_IDLE)) begin
        tb_error($sformatf("STATUS reads %h during a run", data));
      end
      reg_write(REG_CONTROL, CONTROL_START);
      reg_read(REG_RETIRED, data);
      reg_expect(REG_DRAIN_LIMIT, cfg_drain_limit, "DRAIN_LIMIT after a refused write");
      reg_expect(agent_register(3, AGENT_OP_COUNT), 32'(cfg_op_count[3]), "OP_COUNT after a refused write");
      reg_expect(REG_LOCK_RING_INDEX, {23'h0, lock_index_before_run}, "lock RING_INDEX after a refused write");
    endtask

    // OPERATIONS
    task automatic test_operations();
      test_register_map();
      step_read_only_writes();

      // fetch-add alone, bank 1 trace, registers refused while active, START with ABORT
      config_reset();
      cfg_start_control = CONTROL_START | CONTROL_ABORT;
      config_agents(0, 15, 16, mix_all(SLOT_FETCH_ADD), 0, 9'h1FF);
      cfg_trace_mode = 1;
      cfg_trace_bank = 1;
      cfg_full_check = 1'b1;
      cfg_ring_check = 1'b1;
      lock_index_before_run = 9'h1A5;
      reg_write(REG_LOCK_RING_INDEX, {23'h0, lock_index_before_run});
      start_run();
      test_active_run_access();
      wait_done(20000);
      finish_run(CAUSE_PASS);

      // swap alone, issue trace of agent 5, interrupt disabled
      config_reset();
      config_agents(0, 15, 16, mix_all(SLOT_SWAP), 0, 9'h1FF);
      cfg_trace_mode = 2;
      cfg_trace_agent = 5;
      cfg_irq = 1'b0;
      cfg_full_check = 1'b1;
      run_and_check(CAUSE_PASS, 20000);
      check_ring_heads();

      // CAS alone on few words, lock rings; the CAS table must supply live values
      config_reset();
      config_agents(0, 15, 16, mix_all(SLOT_CAS), 64, 9'h00F);
      cfg_full_check = 1'b1;
      cfg_lock_ring_check = 1'b1;
      run_and_check(CAUSE_PASS, 20000);
      if (u_scoreboard.total_of(0) == 0) begin
        tb_error("no CAS succeeded on sixteen shared words");
      end

      // CAS table held exactly: one agent on each link, one request in flight, eight words
      // of which four pairs differ only in bit 4. A single request credit per link keeps
      // the block from saving credits up before RUN, and RUN gets one credit in 51 cycles.
      u_fabric.request_credits = 1;
      core_reset_pulse(CORE_RESET_CYCLES, 0.5);
      recover_core("before the CAS table run");
      config_reset();
      config_agents(0, 0, 40, MIX_TABLE, 64, 9'h013);
      config_agents(5, 5, 40, MIX_TABLE, 64, 9'h013);
      config_agents(10, 10, 40, MIX_TABLE, 64, 9'h013);
      config_agents(12, 12, 40, MIX_TABLE, 64, 9'h013);
      cfg_full_check = 1'b1;
      u_scoreboard.exact_table = 1'b1;
      start_run();
      for (int cycle = 0; cycle < 20000 && u_scoreboard.init_answered < NUM_WORDS; cycle++) begin
        @(posedge core_clk);
      end
      u_fabric.credit_throttle = 50;
      for (int cycle = 0; cycle < 20000 && u_scoreboard.run_total < 160; cycle++) begin
        @(posedge core_clk);
      end
      u_scoreboard.exact_table = 1'b0;
      u_fabric.credit_throttle = 0;
      wait_done(20000);
      finish_run(CAUSE_PASS);
      if (u_scoreboard.table_checked < 40) begin
        tb_error($sformatf("only %0d CAS held to the table model", u_scoreboard.table_checked));
      end
      step_table_last_agents();
      u_fabric.request_credits = 8;
      core_reset_pulse(CORE_RESET_CYCLES, 0.5);
      recover_core("after the CAS table run");

      // LL/SC alone, bank 2 trace, both rings
      config_reset();
      config_agents(0, 15, 12, mix_all(SLOT_LL_SC), 300, 9'h01F);
      cfg_trace_mode = 1;
      cfg_trace_bank = 2;
      cfg_full_check = 1'b1;
      cfg_ring_check = 1'b1;
      cfg_lock_ring_check = 1'b1;
      run_and_check(CAUSE_PASS, 20000);

      // CAS and SC on sixteen words of banks 0 and 1, lock ring 0 read back whole. Forty
      // operations an agent take the written values' sequences past 16, so that bit 4 of an
      // entry is set, and the two banks' successes meet in one cycle, so that an entry waits in
      // the queue's second slot while another arrives.
      config_reset();
      config_agents(0, 15, 40, mix_of(SLOT_CAS, SLOT_LL_SC, SLOT_CAS, SLOT_LL_SC, SLOT_CAS, SLOT_LL_SC,
                                      SLOT_CAS, SLOT_LL_SC), 0, 9'h01D);
      cfg_full_check = 1'b1;
      cfg_lock_ring_check = 1'b1;
      run_and_check(CAUSE_PASS, 20000);

      // loads alone from partitions 0 and 3, issue trace of agent 12
      config_reset();
      config_agents(0, 3, 16, mix_all(SLOT_LOAD), 0, 9'h1FF);
      config_agents(12, 15, 16, mix_all(SLOT_LOAD), 0, 9'h1FF);
      cfg_trace_mode = 2;
      cfg_trace_agent = 12;
      cfg_full_check = 1'b1;
      run_and_check(CAUSE_PASS, 20000);

      test_latency();
      lock_ring_one_bank();
      cas_table_other_agents();
    endtask

    // One agent alone on bank 0, so that no completion waits: the retirement trace
    // gives the time from the response port to the trace port.
    task automatic test_latency();
      config_reset();
      config_agents(0, 0, 40, mix_of(SLOT_FETCH_ADD, SLOT_SWAP, SLOT_FETCH_ADD, SLOT_CAS, SLOT_FETCH_ADD,
                                     SLOT_SWAP, SLOT_FETCH_ADD, SLOT_FETCH_ADD), 0, 9'h1FC);
      cfg_trace_mode = 1;
      cfg_trace_bank = 0;
      run_and_check(CAUSE_PASS, 20000);
      // Two port stages lie before cycle 0, and at least the checker's event flop and the
      // trace output register after the bank's write, so the write comes no later than
      // cycle latency - 4.
      $display("FIGURE completion_to_trace_cycles %0d", u_trace.latency_max);
      $display("FIGURE completion_update_cycle_bound %0d", u_trace.latency_max - 4);
      if (u_trace.latency_max - 4 > 10) begin
        tb_error($sformatf("a completion may reach its bank %0d cycles after cycle 0, more than 10",
                           u_trace.latency_max - 4));
      end
      tb_info($sformatf("response port to trace port: %0d to %0d cycles, stamp offset spread %0d",
                        u_trace.latency_min, u_trace.latency_max, u_trace.stamp_offset_spread));
      if (u_trace.latency_max != u_trace.latency_min) begin
        tb_error($sformatf("uncontended completions took %0d to %0d cycles to the trace port", u_trace.latency_min,
                           u_trace.latency_max));
      end
      if (u_trace.stamp_offset_spread != 0) begin
        tb_error($sformatf("retirement stamps drift by %0d cycles against the response port",
                           u_trace.stamp_offset_spread));
      end
    endtask

    // CONTENTION
    localparam int FAILED_RUN_OPS = 600;

    task automatic measure_trace_rate(output real rate, output int back_to_back);
      int first;
      int last;
      int count;
      int previous_edge;
      int previous_word;
      first = -1;
      last = -1;
      count = 0;
      back_to_back = 0;
      previous_edge = -10;
      previous_word = -1;
      foreach (u_trace.events[i]) begin
        logic [63:0] body;
        body = u_trace.events[i][63:0];
        if (!body[38] && body[42:40] != OP_STORE) begin
          int edge_count;
          edge_count = int'(u_trace.event_edges[i]);
          if (first < 0) begin
            first = edge_count;
          end
          last = edge_count;
          count++;
          if (edge_count == previous_edge + 1 && int'(body[55:47]) == previous_word) begin
            back_to_back++;
          end
          previous_edge = edge_count;
          previous_word = int'(body[55:47]);
        end
      end
      rate = (last > first) ? real'(count) / real'(last - first + 1) : 0.0;
    endtask

    task automatic test_contention();
      real rate;
      int back_to_back;
      int successes;

      // every agent on one word
      config_reset();
      config_agents(0, 15, 40, MIX_FULL, 37, 9'h000);
      cfg_trace_mode = 1;
      cfg_trace_bank = 37 % NUM_BANKS;
      cfg_full_check = 1'b1;
      run_and_check(CAUSE_PASS, 40000);
      measure_trace_rate(rate, back_to_back);
      successes = 0;
      for (int a = 0; a < NUM_AGENTS; a++) begin
        successes += u_scoreboard.cas_success[a];
      end
      $display("FIGURE hot_word_completions_per_cycle %0.3f", rate);
      tb_info($sformatf("one word: %0.3f retirements per cycle, %0d back-to-back updates, %0d CAS successes", rate,
                        back_to_back, successes));
      if (rate < 0.9) begin
        tb_error($sformatf("one word retired %0.3f completions per cycle, not about one", rate));
      end
      if (back_to_back < u_trace.matched / 2) begin
        tb_error($sformatf("only %0d back-to-back updates of the hot word", back_to_back));
      end

      // four words of one bank
      config_reset();
      config_agents(0, 15, 30, MIX_WRITES, 2, 9'h00C);
      cfg_trace_mode = 1;
      cfg_trace_bank = 2;
      run_and_check(CAUSE_PASS, 40000);
      measure_trace_rate(rate, back_to_back);
      tb_info($sformatf("one bank: %0.3f retirements per cycle", rate));
      if (rate < 0.9) begin
        tb_error($sformatf("one bank retired %0.3f completions per cycle, not about one", rate));
      end

      // CAS on four hot words, one in each bank: most fail, so that every FAILED count
      // passes 512, and RESULT shows nothing while the readback goes on
      config_reset();
      config_agents(0, 15, FAILED_RUN_OPS, mix_all(SLOT_CAS), random_range(0, 511), 9'h003);
      cfg_full_check = 1'b1;
      start_run();
      wait_phase(int'(PHASE_READBACK), 40000);
      expect_compare_pending("in READBACK");
      wait_done(40000);
      finish_run(CAUSE_PASS);
      tb_info($sformatf("failed CAS per agent: %0d to %0d", u_scoreboard.failed.min()[0],
                        u_scoreboard.failed.max()[0]));
      for (int a = 0; a < NUM_AGENTS; a++) begin
        if (u_scoreboard.failed[a] < 512) begin
          tb_error($sformatf("agent %0d failed %0d CAS, fewer than the 512 that this run is meant to count",
                             a, u_scoreboard.failed[a]));
        end
      end

      // every stream on bank 0, after which each FAILED count must read 0 again
      config_reset();
      config_agents(0, 15, 48, mix_all(SLOT_FETCH_ADD), 0, 9'h1FC);
      cfg_trace_mode = 1;
      cfg_trace_bank = 0;
      cfg_full_check = 1'b1;
      run_and_check(CAUSE_PASS, 40000);
      check_stream_shares(0);
      two_stream_shares(3);
      full_stream_queue();
      bank_stream_shares(1);
      bank_stream_shares(2);
    endtask

    // With every stream's queue for a bank held full, its round-robin arbiter grants
    // each stream a quarter of the bank's retirements. The window leaves out the start
    // and the end of RUN, where the queues fill and empty.
    task automatic check_stream_shares(input int bank);
      int run_events[$];
      int count[NUM_PARTITIONS];
      int first;
      int last;
      foreach (u_trace.events[i]) begin
        logic [63:0] body;
        body = u_trace.events[i][63:0];
        if (!body[38] && body[42:40] != OP_STORE && int'(body[55:47]) % NUM_BANKS == bank) begin
          run_events.push_back(int'(body[46:43]) / AGENTS_PER_PARTITION);
        end
      end
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        count[p] = 0;
      end
      first = run_events.size() / 10;
      last = run_events.size() * 6 / 10;
      for (int i = first; i < last; i++) begin
        count[run_events[i]]++;
      end
      tb_info($sformatf("bank %0d retirements %0d to %0d by stream: %0d %0d %0d %0d", bank, first, last - 1,
                        count[0], count[1], count[2], count[3]));
      if (last - first < 100) begin
        tb_error($sformatf("bank %0d retired %0d run completions, too few to judge its arbiter", bank,
                           run_events.size()));
      end
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        if (5 * count[p] < last - first || 10 * count[p] > 3 * (last - first)) begin
          tb_error($sformatf("stream %0d took %0d of %0d retirements of bank %0d with every stream waiting", p,
                             count[p], last - first, bank));
        end
      end
    endtask

    // WORKLOAD
    task automatic test_workload();
      logic [31:0] cycles_before[2];
      logic [31:0] cycles_after[2];
      logic [31:0] retired_before;
      logic [31:0] retired_after;
      logic [31:0] status;
      real rate;
      real window;
      int port_before;
      int port_after;
      int unsigned edge_before;
      int unsigned edge_after;

      config_reset();
      for (int a = 0; a < NUM_AGENTS; a++) begin
        config_agents(a, a, 400, MIX_WORKLOAD, random_range(0, 511), 9'h1FF);
      end
      cfg_trace_mode = 1;
      cfg_trace_bank = 0;
      start_run();
      wait_phase(int'(PHASE_RUN), 4000);
      core_cycles(200);

      // steady window between two samples of RETIRED and RUN_CYCLES
      reg_read(REG_RUN_CYCLES, cycles_before[0]);
      reg_read(REG_RETIRED, retired_before);
      reg_read(REG_RUN_CYCLES, cycles_before[1]);
      port_before = run_completions_total();
      edge_before = edge_now;
      core_cycles(1300);
      reg_read(REG_RUN_CYCLES, cycles_after[0]);
      reg_read(REG_RETIRED, retired_after);
      reg_read(REG_RUN_CYCLES, cycles_after[1]);
      port_after = run_completions_total();
      edge_after = edge_now;
      expect_compare_pending("in RUN");
      reg_read(REG_STATUS, status);
      if (phase_of(status) != int'(PHASE_RUN)) begin
        tb_error($sformatf("the workload left RUN inside its window (phase %0d)", phase_of(status)));
      end
      window = (real'(cycles_after[0]) + real'(cycles_after[1]) - real'(cycles_before[0]) - real'(cycles_before[1])) / 2.0;
      rate = (window > 0.0) ? real'(retired_after - retired_before) / window : 0.0;
      tb_info($sformatf("workload: %0d retired in %0.1f cycles, %0d responses at the ports in %0d cycles",
                        retired_after - retired_before, window, port_after - port_before, edge_after - edge_before));

      wait_done(40000);
      finish_run(CAUSE_PASS);
      $display("FIGURE atomics_per_cycle %0.3f", rate);
      $display("FIGURE cycles %0d", edge_now);
      if (rate < 2.8) begin
        tb_error($sformatf("the workload retired %0.3f atomics per cycle, under 2.8", rate));
      end
    endtask

    function automatic int run_completions_total();
      int total;
      total = 0;
      for (int a = 0; a < NUM_AGENTS; a++) begin
        total += u_scoreboard.run_completions[a];
      end
      return total;
    endfunction

    // FAULTS
    task automatic expect_injected(input fault_kind_t kind, input int count);
      int seen;
      seen = 0;
      foreach (injected_log[i]) begin
        if (injected_log[i].kind == kind) begin
          seen++;
        end
      end
      if (seen != count) begin
        tb_error($sformatf("%s injected %0d times, wanted %0d", kind.name(), seen, count));
      end
    endtask

    task automatic blocked_start_check();
      logic [31:0] status;
      int requests;
      requests = u_scoreboard.init_issued + u_scoreboard.run_total;
      reg_read(REG_STATUS, status);
      if (status[7] !== 1'b1) begin
        tb_error($sformatf("STATUS %h: START not blocked after a time-out", status));
      end
      reg_write(REG_CONTROL, CONTROL_START);
      core_cycles(200);
      reg_read(REG_STATUS, status);
      if (phase_of(status) != int'(PHASE_DONE) || u_scoreboard.init_issued + u_scoreboard.run_total != requests) begin
        tb_error($sformatf("START ran while blocked: STATUS %h", status));
      end
    endtask

    task automatic clean_run(input string where);
      config_reset();
      config_agents(0, 15, 12, MIX_FULL, random_range(0, 511), 9'h1FF);
      tb_info($sformatf("clean run %s", where));
      run_and_check(CAUSE_PASS, 20000);
    endtask

    task automatic test_faults();
      int agent;
      int tag;
      logic [63:0] claw_operand;

      // stale old value on a fetch-add: sum holds, signature fails
      config_reset();
      config_agents(0, 15, 12, mix_of(SLOT_FETCH_ADD, SLOT_FETCH_ADD, SLOT_SWAP, SLOT_FETCH_ADD, SLOT_FETCH_ADD,
                                      SLOT_CAS, SLOT_FETCH_ADD, SLOT_FETCH_ADD), 100, 9'h007);
      cfg_full_check = 1'b1;
      u_fabric.disarm_faults();
      cfg_trace_mode = 3;
      for (int b = 0; b < NUM_BANKS; b++) begin
        u_fabric.arm_fault(FAULT_FETCH_ADD_OLD, 1, -1, -1, 5, int'(OP_FETCH_ADD), b);
      end
      run_and_check(CAUSE_COMPARE_FAIL, 20000);
      expect_injected(FAULT_FETCH_ADD_OLD, NUM_BANKS);

      // stale old values on three words that are read back far apart, word 7 of bank 3
      // first, then word 301 of bank 1 and word 200 of bank 0: FIRST_FAIL and the error
      // trace must agree on the first
      config_reset();
      config_agents(0, 3, 8, mix_all(SLOT_FETCH_ADD), 7, 9'h000);
      config_agents(4, 7, 8, mix_all(SLOT_FETCH_ADD), 301, 9'h000);
      config_agents(8, 11, 8, mix_all(SLOT_FETCH_ADD), 200, 9'h000);
      cfg_full_check = 1'b1;
      cfg_trace_mode = 3;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_FETCH_ADD_OLD, 1, -1, -1, 3, int'(OP_FETCH_ADD), 3);
      u_fabric.arm_fault(FAULT_FETCH_ADD_OLD, 1, -1, -1, 3, int'(OP_FETCH_ADD), 1);
      u_fabric.arm_fault(FAULT_FETCH_ADD_OLD, 1, -1, -1, 3, int'(OP_FETCH_ADD), 0);
      run_and_check(CAUSE_COMPARE_FAIL, 20000);
      expect_injected(FAULT_FETCH_ADD_OLD, 3);

      // CAS status that disagrees with the old value
      config_reset();
      config_agents(0, 15, 12, mix_of(SLOT_CAS, SLOT_SWAP, SLOT_CAS, SLOT_FETCH_ADD, SLOT_CAS, SLOT_CAS,
                                      SLOT_SWAP, SLOT_CAS), 200, 9'h003);
      cfg_full_check = 1'b1;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_CAS_STATUS, 1, 2, -1, 10, int'(OP_CAS), -1);
      run_and_check(CAUSE_AGENT_ERROR, 20000);
      expect_injected(FAULT_CAS_STATUS, 1);
      step_cas_error_count();
      step_forced_table_value();

      // ERROR status on one fetch-add of every agent: counted once, not performed
      config_reset();
      config_agents(0, 15, 12, mix_of(SLOT_FETCH_ADD, SLOT_SWAP, SLOT_FETCH_ADD, SLOT_CAS, SLOT_FETCH_ADD, SLOT_LOAD,
                                      SLOT_FETCH_ADD, SLOT_FETCH_ADD), 40, 9'h03F);
      cfg_full_check = 1'b1;
      cfg_trace_mode = 3;
      u_fabric.disarm_faults();
      for (int a = 0; a < NUM_AGENTS; a++) begin
        u_fabric.arm_fault(FAULT_STATUS_ERROR, 1, -1, a, 1, int'(OP_FETCH_ADD), -1);
      end
      run_and_check(CAUSE_AGENT_ERROR, 20000);
      expect_injected(FAULT_STATUS_ERROR, NUM_AGENTS);

      // SC that succeeds after another agent's write
      config_reset();
      config_agents(0, 15, 16, mix_of(SLOT_LL_SC, SLOT_SWAP, SLOT_LL_SC, SLOT_FETCH_ADD, SLOT_LL_SC, SLOT_SWAP,
                                      SLOT_LL_SC, SLOT_LL_SC), 400, 9'h003);
      cfg_full_check = 1'b1;
      u_fabric.disarm_faults();
      cfg_trace_mode = 3;
      for (int b = 0; b < NUM_BANKS; b++) begin
        u_fabric.arm_fault(FAULT_SC_SUCCESS, 1, -1, -1, 1, int'(OP_STORE_COND), b);
      end
      run_and_check(-1, 20000);
      expect_injected(FAULT_SC_SUCCESS, NUM_BANKS);
      if (u_scoreboard.predicted_agent_errors == 0 && u_scoreboard.predicted_mismatches == 0) begin
        tb_error("the false SC success left no trace in the prediction");
      end

      // two swaps on one word exchange their old values
      config_reset();
      config_agents(0, 15, 10, mix_all(SLOT_SWAP), 450, 9'h001);
      u_fabric.disarm_faults();
      cfg_trace_mode = 3;
      u_fabric.arm_fault(FAULT_SWAP_EXCHANGE, 1, -1, -1, 1, int'(OP_SWAP), -1);
      run_and_check(CAUSE_COMPARE_FAIL, 20000);
      expect_injected(FAULT_SWAP_EXCHANGE, 1);

      // a bank 0 word whose sum fails while its signature matches, from a wrong old value
      // on a swap and a wrong readback value that collide in H
      claw_operand = {1'b0, 4'(CLAW_AGENT), 35'd1, 24'd0};
      if (hash(CLAW_OLD, 20'd0) + hash(CLAW_READBACK, 20'd1) !==
          hash(claw_operand, 20'd1) + hash(initial_value(CLAW_WORD), 20'd0)) begin
        tb_error("the hash claw values do not collide in H");
      end
      config_reset();
      config_agents(CLAW_AGENT, CLAW_AGENT, 1, mix_all(SLOT_SWAP), CLAW_WORD, 9'h000);
      cfg_full_check = 1'b1;
      cfg_trace_mode = 3;
      u_fabric.disarm_faults();
      u_fabric.force_old(FAULT_OLD_VALUE, CLAW_WORD, OP_SWAP, CLAW_OLD);
      u_fabric.force_old(FAULT_READBACK_VALUE, CLAW_WORD, OP_LOAD, CLAW_READBACK);
      run_and_check(CAUSE_COMPARE_FAIL, 20000);
      expect_injected(FAULT_OLD_VALUE, 1);
      expect_injected(FAULT_READBACK_VALUE, 1);
      if (!u_scoreboard.word_sum_bad[CLAW_WORD] || u_scoreboard.word_signature_bad[CLAW_WORD]) begin
        tb_error($sformatf("word %0d predicted with sum mismatch %b and signature mismatch %b, expected 1 and 0",
                           CLAW_WORD, u_scoreboard.word_sum_bad[CLAW_WORD],
                           u_scoreboard.word_signature_bad[CLAW_WORD]));
      end
      u_fabric.disarm_faults();
      checker_trace_losses();

      // dropped response: drain time-out, the entry reported, START blocked until a core reset
      config_reset();
      config_agents(0, 15, 10, mix_all(SLOT_FETCH_ADD), 0, 9'h1FF);
      cfg_drain_limit = 32'd600;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_DROP, 1, -1, 6, 10, int'(OP_FETCH_ADD), -1);
      start_run();
      wait_done(20000);
      expect_injected(FAULT_DROP, 1);
      if (injected_log.size() > 0) begin
        expected_stuck_agent = injected_log[0].agent;
        expected_stuck_tag = injected_log[0].tag;
      end
      finish_run(CAUSE_DRAIN_TIMEOUT);
      blocked_start_check();
      core_reset_pulse(CORE_RESET_CYCLES, 0.3);
      recover_core("after a dropped response");
      u_fabric.disarm_faults();
      clean_run("after a dropped response");

      // response with a wrong tag: dropped and counted, then the same time-out
      config_reset();
      config_agents(0, 15, 10, mix_all(SLOT_FETCH_ADD), 0, 9'h1FF);
      cfg_drain_limit = 32'd600;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_TAG, 1, -1, 9, 10, int'(OP_FETCH_ADD), -1);
      start_run();
      wait_done(20000);
      expect_injected(FAULT_TAG, 1);
      if (injected_log.size() > 0) begin
        expected_stuck_agent = injected_log[0].agent;
        expected_stuck_tag = injected_log[0].tag;
      end
      finish_run(CAUSE_DRAIN_TIMEOUT);
      if (u_scoreboard.dropped[2] != 1) begin
        tb_error($sformatf("the wrong tag was not seen as a dropped response (%0d)", u_scoreboard.dropped[2]));
      end
      blocked_start_check();
      core_reset_pulse(CORE_RESET_CYCLES, 0.6);
      recover_core("after a wrong tag");
      u_fabric.disarm_faults();
      step_dropped_count();

      // dropped readback response: readback time-out
      config_reset();
      config_agents(0, 15, 6, MIX_WRITES, 0, 9'h1FF);
      cfg_readback_limit = 32'd800;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_DROP, 1, 1, -1, 100, int'(OP_LOAD), -1);
      start_run();
      wait_done(20000);
      expect_injected(FAULT_DROP, 1);
      if (injected_log.size() > 0) begin
        expected_stuck_agent = injected_log[0].agent;
        expected_stuck_tag = injected_log[0].tag;
      end
      finish_run(CAUSE_READBACK_TIMEOUT);
      core_reset_pulse(CORE_RESET_CYCLES, 0.5);
      recover_core("after a dropped readback");
      u_fabric.disarm_faults();
      clean_run("after a dropped readback");
      flipped_load_compares();
      every_word_mismatches();
      wrong_tag_on_link(1);
      wrong_tag_on_link(3);
      test_unanswered();
    endtask

    // UNANSWERED REQUESTS
    localparam logic [31:0] SILENCE_LIMIT = 32'd300;
    localparam int UNANSWERED_OPS = 60;

    function automatic void config_random_mixes();
      for (int a = 0; a < NUM_AGENTS; a++) begin
        logic [23:0] mix;
        for (int s = 0; s < 8; s++) begin
          mix[3 * s +: 3] = 3'(random_range(0, 4));
        end
        config_agents(a, a, UNANSWERED_OPS, mix, random_range(0, 511), 9'h1FF);
      end
      cfg_drain_limit = SILENCE_LIMIT;
      cfg_irq = 1'b1;
      cfg_full_check = 1'b1;
    endfunction

    // Cycle t is the last in which any partition's ort_busy outputs changed, taken from the
    // pins. A request at the port in cycle p passed the partition's request register, the
    // link's partition stage and the port flop, so it was granted in p - 3. Its entry is taken
    // at the end of that cycle, and the ort_busy output register shows it a cycle later, in
    // p - 1. A response at the port in cycle q stands at the partition's inputs in q + 1 (its
    // cycle 0) and frees its entry at the end of its cycle 1, so ort_busy changes in its cycle
    // 3 (q + 4), later by any cycles that it waits in the response buffer. The bench measures
    // that wait instead of bounding it. The response credit that the release returns stands at
    // the port in cycle 5 of the response (q + 6) when it did not wait, and later by the wait,
    // so a credit in cycle c gives a change in c - 2. t is the latest change over the run.
    //
    // The run then enters DONE in cycle t + DRAIN_LIMIT + 4. The pending bit is set on that
    // entry, the core's irq register takes it at the edge that ends the cycle (edge E), and irq
    // rises at the third ahb_hclk edge after E, two in the synchronizer and one in the bridge's
    // output register. So the rise comes more than two and at most three ahb_hclk periods after
    // E, with 1 ps allowed for edges that coincide. With t exact, that window of one ahb_hclk
    // period (two or three core cycles) is all the uncertainty left, and it comes from the
    // crossing itself.
    task automatic check_time_out_cycle(input string where);
      realtime register_edge;
      real delay_ns;
      time_out_done_edge = int'(ort_change_cycle) + int'(cfg_drain_limit) + 4;
      register_edge = ort_change_time + (real'(cfg_drain_limit) + 5.0) * core_period_ns;
      delay_ns = irq_rise_time - register_edge;
      if (stray_credits != 0 || early_credits != 0) begin
        tb_error($sformatf("%0d response credits without a response and %0d before cycle 5 of their response (%s)",
                           stray_credits, early_credits, where));
      end
      if (irq !== 1'b1 || irq_rise_time < ort_change_time) begin
        tb_error($sformatf("no irq after the last ORT change in cycle %0d (%s)", ort_change_cycle, where));
      end else begin
        if (delay_ns < 2.0 * ahb_period_ns - 0.001 || delay_ns > 3.0 * ahb_period_ns + 0.001) begin
          tb_error($sformatf("irq rose %0.3f ns after the edge that ends cycle t + %0d + 4 (t = %0d), not within %0.3f to %0.3f ns, %s",
                             delay_ns, cfg_drain_limit, ort_change_cycle, 2.0 * ahb_period_ns,
                             3.0 * ahb_period_ns, where));
        end
        tb_info($sformatf("last ORT change in cycle %0d by a %s, irq %0.3f ns after the end of cycle %0d (%s)",
                          ort_change_cycle, ort_change_by_request ? "grant" : "release", delay_ns,
                          time_out_done_edge, where));
      end
    endtask

    // One case: a core reset of the minimum length, START, the stop withholds the chosen
    // answers, and the run must end on its own in DONE with a drain time-out
    task automatic unanswered_case(input string where, input int agent, input logic init, input int after,
                                   input int opcode, input int count);
      int stuck_agent;
      int stuck_tag;
      core_reset_now(CORE_RESET_CYCLES);
      recover_core({"before ", where});
      u_fabric.disarm_faults();
      u_fabric.withhold_agent = agent;
      u_fabric.withhold_init = init;
      u_fabric.withhold_after = after;
      u_fabric.withhold_opcode = opcode;
      u_fabric.withhold_count = count;
      tb_info($sformatf("unanswered requests: %s", where));
      start_run();
      wait_done(20000);
      if (u_fabric.withheld_tags.size() != count) begin
        tb_error($sformatf("the stop withheld %0d answers, not %0d (%s)", u_fabric.withheld_tags.size(), count, where));
      end
      check_time_out_cycle(where);
      u_fabric.first_outstanding(stuck_agent, stuck_tag);
      if (stuck_agent != agent) begin
        tb_error($sformatf("the first request left unanswered is agent %0d's tag %0d, not agent %0d's (%s)", stuck_agent,
                           stuck_tag, agent, where));
      end
      expected_stuck_agent = stuck_agent;
      expected_stuck_tag = stuck_tag;
      finish_run(CAUSE_DRAIN_TIMEOUT);
      if (init && u_scoreboard.run_total != 0) begin
        tb_error($sformatf("%0d RUN requests with an INIT store unanswered", u_scoreboard.run_total));
      end
      if (!init && u_scoreboard.run_total == 0) begin
        tb_error($sformatf("no RUN request before the time-out (%s)", where));
      end
      blocked_start_check();
      core_reset_now(CORE_RESET_CYCLES);
      recover_core({"after ", where});
      u_fabric.disarm_faults();
      clean_run({"after ", where});
    endtask

    task automatic test_unanswered();
      // an INIT store of agent 9, taken on link 2 and never answered
      config_reset();
      config_random_mixes();
      unanswered_case("an INIT store of agent 9", 9, 1'b1, random_range(0, NUM_WORDS / NUM_AGENTS - 1), -1, 1);

      // agent 8's first LL after its tenth RUN request
      config_reset();
      config_random_mixes();
      config_agents(8, 8, UNANSWERED_OPS, mix_all(SLOT_LL_SC), random_range(0, 511), 9'h1FF);
      unanswered_case("an LL of agent 8", 8, 1'b0, 10, int'(OP_LOAD_EXCL), 1);

      // five fetch-adds of agent 5 after its tenth RUN request, which fill its ORT
      config_reset();
      config_random_mixes();
      config_agents(5, 5, UNANSWERED_OPS, mix_all(SLOT_FETCH_ADD), random_range(0, 511), 9'h1FF);
      unanswered_case("five requests of agent 5", 5, 1'b0, 10, -1, ORT_DEPTH);

      // A slow stop that must pass. The run times out after DRAIN_LIMIT cycles in a row with
      // ort_busy unchanged, so a stop may leave DRAIN_LIMIT - 1 such cycles. Once in INIT and
      // once in RUN the stop sends no response and no request credit until the pins have shown
      // no ORT change for exactly that long. Withheld credits keep the agents from taking
      // entries during the spell. A controller that ended either phase a cycle early fails.
      config_reset();
      config_random_mixes();
      u_fabric.disarm_faults();
      u_fabric.quiet_cycles = int'(SILENCE_LIMIT) - 1;
      u_fabric.quiet_after = 200;
      tb_info("stop quiet until ort_busy has stood for DRAIN_LIMIT - 1 cycles, in INIT and in RUN");
      ort_change_seen = 1'b0;
      longest_unchanged = 0;
      longest_unchanged_spells = 0;
      start_run();
      while (u_scoreboard.run_total < 200 && irq !== 1'b1) begin
        @(posedge core_clk);
      end
      u_fabric.quiet_after = 1;
      wait_done(20000);
      if (u_fabric.quiet_spells != 2 || longest_unchanged != int'(SILENCE_LIMIT) - 1 || longest_unchanged_spells != 2) begin
        tb_error($sformatf("the stop fell quiet %0d times, and the longest spell with ort_busy unchanged was %0d cycles, seen %0d times, not %0d cycles twice",
                           u_fabric.quiet_spells, longest_unchanged, longest_unchanged_spells, SILENCE_LIMIT - 1));
      end
      if (stray_credits != 0 || early_credits != 0) begin
        tb_error($sformatf("%0d response credits without a response and %0d before cycle 5 of their response",
                           stray_credits, early_credits));
      end
      tb_info($sformatf("longest spell with ort_busy unchanged %0d cycles, seen %0d times, and a response waited at most %0d cycles in the buffer",
                        longest_unchanged, longest_unchanged_spells, longest_credit_wait));
      finish_run(CAUSE_PASS);
      u_fabric.disarm_faults();
    endtask

    // TRACE
    task automatic test_trace();
      logic [31:0] lost;

      // filter off
      config_reset();
      config_agents(0, 15, 10, MIX_FULL, 0, 9'h1FF);
      cfg_trace_mode = 0;
      run_and_check(CAUSE_PASS, 20000);

      // issues of an agent in partition 3
      config_reset();
      config_agents(0, 15, 10, MIX_FULL, 0, 9'h1FF);
      cfg_trace_mode = 2;
      cfg_trace_agent = 15;
      run_and_check(CAUSE_PASS, 20000);

      // bank 3 retirements
      config_reset();
      config_agents(0, 15, 10, MIX_FULL, 0, 9'h1FF);
      cfg_trace_mode = 1;
      cfg_trace_bank = 3;
      run_and_check(CAUSE_PASS, 20000);

      // errors, two of them on one cycle from partitions 0 and 1, one later from partition 2
      config_reset();
      config_agents(0, 0, 6, mix_all(SLOT_CAS), 0, 9'h1FF);
      config_agents(4, 4, 6, mix_all(SLOT_CAS), 0, 9'h1FF);
      config_agents(8, 8, 6, mix_all(SLOT_CAS), 0, 9'h1FF);
      cfg_trace_mode = 3;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_CAS_COLLIDE, 2, -1, -1, 1, int'(OP_CAS), -1);
      u_fabric.arm_fault(FAULT_CAS_STATUS, 1, 2, -1, 5, int'(OP_CAS), -1);
      run_and_check(CAUSE_AGENT_ERROR, 20000);
      expect_injected(FAULT_CAS_COLLIDE, 2);
      expect_injected(FAULT_CAS_STATUS, 1);
      reg_read(REG_TRACE_LOST, lost);
      if (lost != 32'd1) begin
        tb_error($sformatf("TRACE_LOST reads %0d after a forced collision", lost));
      end
      if (u_trace.events.size() != 2) begin
        tb_error($sformatf("%0d error events came out, expected 2", u_trace.events.size()));
      end else begin
        if (u_trace.events[0][69] !== 1'b0 || u_trace.source_of(u_trace.events[0]) != 0) begin
          tb_error("the collision's winner is not partition 0's event without a gap");
        end
        if (u_trace.events[1][69] !== 1'b1 || u_trace.source_of(u_trace.events[1]) != 2) begin
          tb_error("the event after the collision does not carry the gap marker");
        end
      end
      reg_write(REG_TRACE_LOST, 32'h0);
      reg_expect(REG_TRACE_LOST, 32'h0, "TRACE_LOST after a write");
      u_fabric.disarm_faults();
    endtask

    // CORE RESET
    task automatic test_core_reset();
      logic [31:0] data;
      logic error;
      logic aborted;

      // alone, idle, at its minimum length: configuration back to reset values
      reg_write(REG_BASE_LO, 32'h0ABC_DE08);
      reg_write(REG_DRAIN_LIMIT, 32'h0000_1234);
      reg_write(REG_TRACE_CONTROL, 32'h0000_0055);
      core_reset_pulse(CORE_RESET_CYCLES, 0.25);
      recover_core("idle");
      check_defaults("after an idle core reset");
      reg_expect(REG_ID, ID_VALUE, "ID after an idle core reset");

      // an access that finds the core in reset is refused and has no effect
      fork
        core_reset_now(60);
        begin
          core_cycles(15);
          reg_access(1'b1, REG_BASE_LO, 32'h0000_7770, data, error, aborted);
          if (!error) begin
            tb_error("write during a core reset was not answered ERROR");
          end
          reg_access(1'b0, REG_ID, 32'h0, data, error, aborted);
          if (!error) begin
            tb_error("read during a core reset was not answered ERROR");
          end
          if (trace_valid !== 1'b0 || mesh_link_up !== 4'h0 || mesh_req_valid !== 4'h0 ||
              mesh_rsp_credit !== 4'h0) begin
            tb_error($sformatf("core outputs active in reset: trace %b link_up %b req %b credit %b", trace_valid,
                               mesh_link_up, mesh_req_valid, mesh_rsp_credit));
          end
        end
      join
      recover_core("long");
      reg_expect(REG_BASE_LO, 32'h0, "BASE_LO after a write refused in reset");

      // an access in the first cycle after the reset
      for (int i = 0; i < 4; i++) begin
        core_reset_then_access(i);
      end

      // START in the first cycle after the reset
      core_reset_then_start();

      // in every phase of a run
      for (int phase = int'(PHASE_CLEAR); phase <= int'(PHASE_DONE); phase++) begin
        reset_in_phase(phase);
      end
      ring_heads_after_reset("after a reset in DONE");
      clean_run("after resets in every phase");

      // with requests of the old run still in the fabric
      reset_with_stragglers();
    endtask

    // The core reset is held for a while and released inside the address phase of the
    // access, so that the access is sampled at the first ahb_hclk edge after the release.
    task automatic core_reset_then(input int extra_cycles, input logic write, input logic [11:0] address,
                                   input logic [31:0] write_data, output logic [31:0] read_data,
                                   output logic error, output logic aborted);
      int unsigned target;
      realtime edge_time;
      target = core_pulses + 1;
      @(posedge core_clk);
      plan_core_pulse($realtime + 1.3 * core_period_ns, 0, 0.0);
      note_core_reset();
      core_cycles(CORE_RESET_CYCLES + 3 + extra_cycles);
      @(posedge ahb_hclk);
      edge_time = $realtime;
      #(DRIVE_NS);
      ahb_post(write, address, write_data, 3'd2);
      plan_core_release(edge_time + ahb_period_ns + random_range(200, 2300) / 1000.0);
      ahb_collect(read_data, error, aborted);
      wait_core_pulses(target);
    endtask

    // The AHB reset is held for the given edges and released just after the edge at
    // which the access starts, so that its address phase is the first cycle after.
    task automatic ahb_reset_then(input int edges, input logic write, input logic [11:0] address,
                                  input logic [31:0] write_data, output logic [31:0] read_data,
                                  output logic error, output logic aborted);
      int unsigned target;
      realtime edge_time;
      target = ahb_pulses + 1;
      @(posedge ahb_hclk);
      edge_time = $realtime;
      #(DRIVE_NS);
      plan_ahb_pulse(edge_time + ahb_period_ns + 0.7, 0);
      plan_ahb_release(edge_time + (edges + 1) * ahb_period_ns + DRIVE_NS);
      repeat (edges) @(posedge ahb_hclk);
      #(DRIVE_NS);
      ahb_post(write, address, write_data, 3'd2);
      ahb_collect(read_data, error, aborted);
      wait_ahb_pulses(target);
    endtask

    task automatic core_reset_then_access(input int variant);
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      logic aborted;
      value = {random32()} & 32'hFFFF_FFF8;
      core_reset_then(variant, 1'b1, REG_BASE_LO, value, data, error, aborted);
      recover_core("access in the first cycle after");
      if (!error || aborted) begin
        tb_error("write in the first cycle after a core reset was not answered ERROR");
      end
      reg_expect(REG_BASE_LO, 32'h0, "BASE_LO after a write in the first cycle after a core reset");
    endtask

    task automatic core_reset_then_start();
      logic [31:0] data;
      logic error;
      logic aborted;
      core_reset_then(0, 1'b1, REG_CONTROL, CONTROL_START, data, error, aborted);
      u_fabric.base_address = 48'h0;
      performed_log.delete();
      for (int w = 0; w < NUM_WORDS; w++) begin
        u_scoreboard.set_shadow(w, u_fabric.word_value(w), u_fabric.word_version(w));
      end
      u_scoreboard.begin_run(48'h0);
      u_trace.start_capture();
      config_reset();
      cfg_base = 48'h0;
      cfg_irq = 1'b0;
      if (!error || aborted) begin
        tb_error("START in the first cycle after a core reset was not answered ERROR");
      end
      recover_core("START in the first cycle after");
      core_cycles(300);
      reg_read(REG_STATUS, data);
      if (phase_of(data) != int'(PHASE_IDLE) || u_scoreboard.init_issued != 0) begin
        tb_error($sformatf("START refused just after a core reset still ran: STATUS %h", data));
      end
      u_scoreboard.stop_tracking();
    endtask

    task automatic reset_in_phase(input int phase);
      int total;
      int threshold;
      config_reset();
      config_agents(0, 15, 20, MIX_WRITES, random_range(0, 511), 9'h1FF);
      total = 20 * NUM_AGENTS;
      start_run();
      threshold = random_range(10, 250);
      case (phase)
        int'(PHASE_CLEAR): core_cycles(random_range(0, 60));
        int'(PHASE_INIT): while (u_scoreboard.init_issued <= threshold) @(posedge core_clk);
        int'(PHASE_RUN): while (u_scoreboard.run_total <= threshold) @(posedge core_clk);
        int'(PHASE_DRAIN): begin
          while (u_scoreboard.run_total < total) @(posedge core_clk);
          core_cycles(random_range(0, 12));
        end
        int'(PHASE_READBACK): while (u_scoreboard.readback_issued <= threshold) @(posedge core_clk);
        int'(PHASE_COMPARE): begin
          while (u_scoreboard.readback_answered < NUM_WORDS) @(posedge core_clk);
          core_cycles(random_range(0, 4));
        end
        default: wait_done(20000);
      endcase
      tb_info($sformatf("core reset in phase %0d", phase));
      if (phase == int'(PHASE_DONE) && irq !== 1'b1) begin
        tb_error("irq low in DONE with the interrupt enabled");
      end
      core_reset_pulse(CORE_RESET_CYCLES, random_range(5, 95) / 100.0);
      ahb_cycles(5);
      if (irq !== 1'b0) begin
        tb_error("irq still high after a core reset");
      end
      recover_core($sformatf("in phase %0d", phase));
    endtask

    // Partition 0 works on partition 1's words, and some of its requests stay in the
    // fabric for long: the next run's initial stores must not be overtaken by them.
    task automatic reset_with_stragglers();
      config_reset();
      config_agents(0, 3, 40, MIX_WRITES, 128, 9'h07F);
      config_agents(4, 15, 40, MIX_WRITES, 0, 9'h1FF);
      start_run();
      while (u_scoreboard.run_total == 0) @(posedge core_clk);
      u_fabric.straggler_link = 0;
      u_fabric.straggler_latency = 700;
      u_fabric.straggler_count = 6;
      core_cycles(40);
      core_reset_pulse(CORE_RESET_CYCLES, 0.4);
      recover_core("with old requests in the fabric");
      config_reset();
      config_agents(0, 15, 12, MIX_FULL, 0, 9'h1FF);
      run_and_check(CAUSE_PASS, 20000);
      if (u_fabric.unperformed() != 0) begin
        tb_error("old requests still in the fabric after the next run");
      end
    endtask

    // AHB RESET
    int access_cycles = 8;

    task automatic measure_access();
      logic [31:0] data;
      reg_read(REG_ID, data);
      access_cycles = int'(u_ahb.last_wait_cycles) + 1;
      tb_info($sformatf("a register read takes %0d hclk cycles", access_cycles));
    endtask

    task automatic test_ahb_reset();
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      logic aborted;

      // alone, idle, at its minimum length: the core keeps its registers
      reg_write(REG_BASE_LO, 32'h0123_4560);
      reg_write(REG_DRAIN_LIMIT, 32'h0000_2345);
      reg_write(REG_TRACE_CONTROL, 32'h0000_002A);
      ahb_reset_pulse(AHB_RESET_CYCLES, random_range(10, 2400) / 1000.0);
      ahb_cycles(2);
      if (irq !== 1'b0) begin
        tb_error("irq high after an AHB reset with no run");
      end
      reg_expect(REG_BASE_LO, 32'h0123_4560, "BASE_LO after an AHB reset");
      reg_expect(REG_DRAIN_LIMIT, 32'h0000_2345, "DRAIN_LIMIT after an AHB reset");
      reg_expect(REG_TRACE_CONTROL, 32'h0000_002A, "TRACE_CONTROL after an AHB reset");
      reg_write(REG_TRACE_CONTROL, 32'h0);
      config_cache.delete();

      // in mid-traffic the run goes on
      config_reset();
      config_agents(0, 15, 30, MIX_FULL, 0, 9'h1FF);
      start_run();
      while (u_scoreboard.run_total < 100) @(posedge core_clk);
      ahb_reset_pulse(AHB_RESET_CYCLES, random_range(10, 2400) / 1000.0);
      wait_done(20000);
      finish_run(CAUSE_PASS);

      // an access in the first cycle after the reset
      for (int i = 0; i < 3; i++) begin
        value = random32() & 32'hFFFF_FFF8;
        ahb_reset_then(AHB_RESET_CYCLES + i, 1'b1, REG_BASE_LO, value, data, error, aborted);
        if (error || aborted) begin
          tb_error("write in the first cycle after an AHB reset was not answered OKAY");
        end
        reg_expect(REG_BASE_LO, value, "BASE_LO written in the first cycle after an AHB reset");
        ahb_reset_then(AHB_RESET_CYCLES, 1'b0, REG_ID, 32'h0, data, error, aborted);
        if (error || aborted || data !== ID_VALUE) begin
          tb_error($sformatf("read in the first cycle after an AHB reset gave %h, error %b", data, error));
        end
      end
      config_cache.delete();

      // in each cycle of a write, on both sides of each edge
      measure_access();
      ahb_reset_write_sweep(0, access_cycles + 2);

      // in each cycle of a ring read, which must leave no stale answer behind
      for (int k = 0; k <= access_cycles + 1; k++) begin
        ahb_reset_across(1'b0, REG_LOCK_RING_DATA, 32'h0, k * ahb_period_ns + ahb_period_ns / 2.0, data, error,
                         aborted);
        reg_expect(REG_ID, ID_VALUE, $sformatf("ID read after an AHB reset in cycle %0d of a ring read", k));
        reg_expect(REG_DRAIN_LIMIT, 32'h0000_2345, "DRAIN_LIMIT after a ring read cut by an AHB reset");
      end
    endtask

    // The access starts at an edge X, and the AHB reset falls at X plus the offset
    task automatic ahb_reset_across(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                    input real offset_ns, output logic [31:0] read_data, output logic error,
                                    output logic aborted);
      int unsigned target;
      realtime edge_time;
      target = ahb_pulses + 1;
      @(posedge ahb_hclk);
      edge_time = $realtime;
      #(DRIVE_NS);
      ahb_post(write, address, write_data, 3'd2);
      plan_ahb_pulse(edge_time + ahb_period_ns + offset_ns, AHB_RESET_CYCLES);
      ahb_collect(read_data, error, aborted);
      wait_ahb_pulses(target);
    endtask

    task automatic ahb_reset_write_sweep(input int first, input int last);
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] value;
      logic error;
      logic aborted;
      real offsets[3];
      offsets[0] = -0.002;
      offsets[1] = 0.002;
      offsets[2] = ahb_period_ns / 2.0;
      reg_write(REG_BASE_HI, 32'h0000_5A5A);
      reg_write(REG_DRAIN_LIMIT, 32'h0000_2345);
      for (int k = first; k <= last; k++) begin
        for (int o = 0; o < 3; o++) begin
          if (k == 0 && o == 0) begin
            continue;
          end
          previous = random32() & 32'hFFFF_FFF8;
          value = random32() & 32'hFFFF_FFF8;
          reg_write(REG_BASE_LO, previous);
          ahb_reset_across(1'b1, REG_BASE_LO, value, k * ahb_period_ns + offsets[o], data, error, aborted);
          ahb_cycles(30);
          reg_read(REG_BASE_LO, data);
          if (data !== previous && data !== value) begin
            tb_error($sformatf("AHB reset at cycle %0d plus %0.3f ns of a write left BASE_LO %h, neither %h nor %h", k,
                               offsets[o], data, previous, value));
          end
          if (!aborted && !error && data !== value) begin
            tb_error($sformatf("write answered OKAY before an AHB reset was lost: BASE_LO %h", data));
          end
          if (!aborted && error && data !== previous) begin
            tb_error($sformatf("write answered ERROR before an AHB reset took effect: BASE_LO %h", data));
          end
          reg_expect(REG_BASE_HI, 32'h0000_5A5A, $sformatf("BASE_HI after an AHB reset in cycle %0d of a write", k));
          reg_expect(REG_DRAIN_LIMIT, 32'h0000_2345,
                     $sformatf("DRAIN_LIMIT after an AHB reset in cycle %0d of a write", k));
        end
      end
      config_cache.delete();
    endtask

    // CORE RESET ACROSS A TRANSFER
    task automatic test_core_sweep();
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      logic aborted;
      int steps;
      int unsigned target;
      realtime edge_time;
      measure_access();
      steps = $rtoi((access_cycles + 2) * ahb_period_ns / core_period_ns);
      for (int k = 0; k <= steps; k++) begin
        real phase;
        phase = random_range(5, 95) / 100.0;
        value = random32() & 32'hFFFF_FFF8;
        target = core_pulses + 1;
        @(posedge ahb_hclk);
        edge_time = $realtime;
        #(DRIVE_NS);
        ahb_post(k % 4 == 3 ? 1'b0 : 1'b1, REG_BASE_LO, value, 3'd2);
        plan_core_pulse(edge_time + ahb_period_ns + (k + phase) * core_period_ns, CORE_RESET_CYCLES, phase);
        note_core_reset();
        ahb_collect(data, error, aborted);
        wait_core_pulses(target);
        recover_core($sformatf("across cycle %0d of a transfer", k));
        // the reset undoes whatever the access wrote
        if (k % 4 == 3 && !error && data !== 32'h0) begin
          tb_error($sformatf("read across a core reset gave %h, BASE_LO holds its reset value", data));
        end
        reg_expect(REG_BASE_LO, 32'h0, $sformatf("BASE_LO after a core reset in cycle %0d of a write", k));
        reg_expect(REG_ID, ID_VALUE, $sformatf("ID after a core reset in cycle %0d of a transfer", k));
        reg_write(REG_BASE_LO, 32'h0);
      end
      clean_run("after core resets across transfers");
    endtask

    // BOTH RESETS
    task automatic plan_both(input realtime assert_at);
      plan_core_pulse(assert_at, CORE_RESET_CYCLES, random_range(5, 80) / 100.0);
      plan_ahb_pulse(assert_at, AHB_RESET_CYCLES);
      note_core_reset();
    endtask

    task automatic both_reset_pulse(input real delay_ns);
      int unsigned core_target;
      int unsigned ahb_target;
      core_target = core_pulses + 1;
      ahb_target = ahb_pulses + 1;
      @(posedge ahb_hclk);
      #(DRIVE_NS);
      plan_both($realtime - DRIVE_NS + ahb_period_ns + delay_ns);
      wait_core_pulses(core_target);
      wait_ahb_pulses(ahb_target);
    endtask

    task automatic test_both_resets();
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      logic aborted;
      int unsigned core_target;
      int unsigned ahb_target;
      realtime edge_time;

      // together, idle, at their minimum lengths
      reg_write(REG_BASE_LO, 32'h0000_0F08);
      both_reset_pulse(random_range(10, 2400) / 1000.0);
      recover_core("both, idle");
      check_defaults("after both resets");

      // together in mid-traffic
      config_reset();
      config_agents(0, 15, 30, MIX_FULL, 0, 9'h1FF);
      start_run();
      while (u_scoreboard.run_total < 150) @(posedge core_clk);
      both_reset_pulse(random_range(10, 2400) / 1000.0);
      recover_core("both, in mid-traffic");
      clean_run("after both resets in mid-traffic");

      // together in each cycle of a write
      measure_access();
      for (int k = 0; k <= access_cycles + 1; k++) begin
        value = random32() & 32'hFFFF_FFF8;
        core_target = core_pulses + 1;
        ahb_target = ahb_pulses + 1;
        @(posedge ahb_hclk);
        edge_time = $realtime;
        #(DRIVE_NS);
        ahb_post(1'b1, REG_BASE_LO, value, 3'd2);
        plan_both(edge_time + ahb_period_ns + k * ahb_period_ns + random_range(1, 2499) / 1000.0);
        ahb_collect(data, error, aborted);
        wait_core_pulses(core_target);
        wait_ahb_pulses(ahb_target);
        recover_core($sformatf("both, across cycle %0d of a write", k));
        reg_expect(REG_BASE_LO, 32'h0, $sformatf("BASE_LO after both resets in cycle %0d of a write", k));
      end

      // an access in the first cycle after both
      for (int i = 0; i < 2; i++) begin
        value = random32() & 32'hFFFF_FFF8;
        core_target = core_pulses + 1;
        ahb_target = ahb_pulses + 1;
        @(posedge ahb_hclk);
        edge_time = $realtime;
        #(DRIVE_NS);
        plan_core_pulse(edge_time + ahb_period_ns + 0.7, 0, 0.0);
        plan_ahb_pulse(edge_time + ahb_period_ns + 0.7, 0);
        note_core_reset();
        plan_core_release(edge_time + (AHB_RESET_CYCLES + 1) * ahb_period_ns + DRIVE_NS);
        plan_ahb_release(edge_time + (AHB_RESET_CYCLES + 1) * ahb_period_ns + DRIVE_NS);
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        #(DRIVE_NS);
        ahb_post(1'b1, REG_BASE_LO, value, 3'd2);
        ahb_collect(data, error, aborted);
        wait_core_pulses(core_target);
        wait_ahb_pulses(ahb_target);
        recover_core("access in the first cycle after both");
        reg_read(REG_BASE_LO, data);
        if ((error && data !== 32'h0) || (!error && data !== value)) begin
          tb_error($sformatf("write in the first cycle after both resets answered %s, BASE_LO %h",
                             error ? "ERROR" : "OKAY", data));
        end
      end
      clean_run("after both resets");
    endtask

    // SECOND REVIEW
    task automatic test_review();
      logic [31:0] status;
      int agent;
      int tag;

      // abort with requests in flight, some of them slow: the next run must pass
      config_reset();
      config_agents(0, 15, 200, MIX_WRITES, 0, 9'h1FF);
      cfg_drain_limit = 32'd3000;
      start_run();
      while (u_scoreboard.run_total < 300) @(posedge core_clk);
      u_fabric.straggler_link = 2;
      u_fabric.straggler_latency = 400;
      u_fabric.straggler_count = 5;
      core_cycles(20);
      reg_write(REG_CONTROL, CONTROL_ABORT);
      wait_done(20000);
      if (u_fabric.outstanding() != 0) begin
        tb_error($sformatf("aborted run ended with %0d requests still in the fabric", u_fabric.outstanding()));
      end
      finish_run(CAUSE_ABORT);
      step_abort_empty_slots();
      clean_run("after an abort");

      // an agent's own requests performed in any order around its LL and SC, with the
      // fabric keeping a writer's own reservation
      u_fabric.reorder = 1'b1;
      u_fabric.keep_own_reservation = 1'b1;
      config_reset();
      config_agents(0, 15, 30, mix_of(SLOT_LL_SC, SLOT_FETCH_ADD, SLOT_LL_SC, SLOT_SWAP, SLOT_LL_SC, SLOT_FETCH_ADD,
                                      SLOT_CAS, SLOT_LL_SC), 20, 9'h007);
      cfg_full_check = 1'b1;
      run_and_check(CAUSE_PASS, 30000);
      u_fabric.reorder = 1'b0;
      u_fabric.keep_own_reservation = 1'b0;

      // LL drawn with every ORT entry busy: a slow fabric keeps all entries of each agent
      // busy on four words, so that each entry holds the word of some LL draw
      u_fabric.latency = 60;
      config_reset();
      config_agents(0, 15, 160, mix_of(SLOT_LL_SC, SLOT_FETCH_ADD, SLOT_LOAD, SLOT_FETCH_ADD, SLOT_LL_SC,
                                       SLOT_FETCH_ADD, SLOT_SWAP, SLOT_FETCH_ADD), 100, 9'h003);
      cfg_full_check = 1'b1;
      run_and_check(CAUSE_PASS, 40000);
      check_ll_beside_other();
      u_fabric.latency = 20;
      tb_info($sformatf("LL draws held back by ORT entries 0 to 4: %0d %0d %0d %0d %0d", u_scoreboard.ll_held_by_tag[0],
                        u_scoreboard.ll_held_by_tag[1], u_scoreboard.ll_held_by_tag[2],
                        u_scoreboard.ll_held_by_tag[3], u_scoreboard.ll_held_by_tag[4]));
      for (int t = 0; t < ORT_DEPTH; t++) begin
        if (u_scoreboard.ll_held_by_tag[t] == 0) begin
          tb_error($sformatf("no LL draw met ORT entry %0d holding its word", t));
        end
      end

      // drain time-out with old requests left: START blocked, then a core reset, and
      // the next run's initial stores wait for the old requests
      config_reset();
      config_agents(0, 3, 30, MIX_WRITES, 128, 9'h07F);
      config_agents(4, 15, 30, MIX_WRITES, 0, 9'h1FF);
      cfg_drain_limit = 32'd500;
      start_run();
      while (u_scoreboard.run_total == 0) @(posedge core_clk);
      u_fabric.straggler_link = 0;
      u_fabric.straggler_latency = 1500;
      u_fabric.straggler_count = 3;
      wait_done(20000);
      u_fabric.first_outstanding(agent, tag);
      expected_stuck_agent = agent;
      expected_stuck_tag = tag;
      finish_run(CAUSE_DRAIN_TIMEOUT);
      blocked_start_check();
      core_reset_pulse(CORE_RESET_CYCLES, 0.5);
      recover_core("after a drain time-out");
      config_reset();
      config_agents(0, 15, 12, MIX_FULL, 0, 9'h1FF);
      run_and_check(CAUSE_PASS, 20000);

      // an AHB reset next to a write's launch edges
      measure_access();
      ahb_reset_write_sweep(1, access_cycles);
    endtask

    // RANDOM CONFIGURATIONS
    task automatic test_stress();
      for (int r = 0; r < 3; r++) begin
        config_reset();
        for (int a = 0; a < NUM_AGENTS; a++) begin
          logic [23:0] mix;
          for (int s = 0; s < 8; s++) begin
            mix[3 * s +: 3] = 3'(random_range(0, 7));
          end
          config_agents(a, a, random_range(0, 30), mix, random_range(0, 511), 9'(random32()));
        end
        cfg_trace_mode = random_range(0, 2);
        cfg_trace_bank = random_range(0, 3);
        cfg_trace_agent = random_range(0, 15);
        cfg_irq = 1'(random32());
        cfg_full_check = 1'b1;
        u_fabric.reorder = 1'(random32());
        u_fabric.keep_own_reservation = 1'(random32());
        u_fabric.perform_delay = random_range(0, 19);
        u_fabric.request_credits = random_range(1, 8);
        u_fabric.credit_return_delay = random_range(1, 8);
        u_fabric.credit_throttle = random_range(0, 3);
        tb_info($sformatf("stress run %0d: reorder %b, %0d request credits, return after %0d, throttle %0d", r,
                          u_fabric.reorder, u_fabric.request_credits, u_fabric.credit_return_delay,
                          u_fabric.credit_throttle));
        core_reset_pulse(CORE_RESET_CYCLES, 0.5);
        recover_core("before a stress run");
        run_and_check(CAUSE_PASS, 60000);
      end
      u_fabric.reorder = 1'b0;
      u_fabric.keep_own_reservation = 1'b0;
      u_fabric.perform_delay = 10;
      u_fabric.request_credits = 8;
      u_fabric.credit_return_delay = 2;
      u_fabric.credit_throttle = 0;

      // One request credit in 31 cycles leaves the checker idle between INIT completions
      // while stores still wait in the agents, and RUN must wait for every store's answer.
      config_reset();
      config_agents(0, 15, 8, MIX_FULL, 0, 9'h1FF);
      cfg_full_check = 1'b1;
      u_fabric.credit_throttle = 30;
      tb_info("sparse request credits in INIT");
      start_run();
      for (int cycle = 0; cycle < 20000 && u_scoreboard.init_answered < NUM_WORDS; cycle++) begin
        @(posedge core_clk);
      end
      u_fabric.credit_throttle = 0;
      wait_done(20000);
      finish_run(CAUSE_PASS);

      // One request credit in 51 cycles through the whole run: every agent's ORT empties
      // between its stores, and INIT must still wait for its last stores
      // Readback of 512 words at that rate takes about 6,600 cycles, so the drain and
      // readback limits are raised above it.
      config_reset();
      config_agents(0, 15, 4, MIX_FULL, 0, 9'h1FF);
      cfg_full_check = 1'b1;
      cfg_drain_limit = 32'd20000;
      cfg_readback_limit = 32'd20000;
      u_fabric.credit_throttle = 50;
      tb_info("sparser request credits through a whole run");
      u_scoreboard.check_rotation = 1'b1;
      start_run();
      wait_done(40000);
      u_fabric.credit_throttle = 0;
      check_grant_rotation();
      step_grant_rotation();
      if (phase_of(run_status) > int'(PHASE_INIT) && u_scoreboard.init_answered < NUM_WORDS) begin
        tb_error($sformatf("the run left INIT with %0d of %0d initial stores answered", u_scoreboard.init_answered,
                           NUM_WORDS));
      end
      finish_run(CAUSE_PASS);
    endtask

    // RELEASE 1.5 STEPS (aex_agent draws)

    // Writes to the read-only and unused offsets of every agent partition are ignored,
    // so the configuration and ring index keep their values.
    task automatic step_read_only_writes();
      logic [31:0] seeds[NUM_AGENTS];
      logic [31:0] status_values[NUM_AGENTS];
      logic [31:0] ring_indices[NUM_PARTITIONS];
      logic [7:0] partition_offsets[6] = '{PART_DROPPED, PART_RING_DATA_LO, PART_RING_DATA_HI, PART_RING_HEAD,
                                           8'hD4, 8'hFC};
      for (int a = 0; a < NUM_AGENTS; a++) begin
        reg_read(agent_register(a, AGENT_SEED), seeds[a]);
        reg_read(agent_register(a, AGENT_ISSUED + 8'(4 * (a % 8))), status_values[a]);
        reg_write(agent_register(a, AGENT_ISSUED + 8'(4 * (a % 8))), ~seeds[a]);
      end
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        reg_read(partition_register(p, PART_RING_INDEX), ring_indices[p]);
        foreach (partition_offsets[i]) begin
          reg_write(partition_register(p, partition_offsets[i]), 32'hFFFF_FF00 | 32'(16 * i + p));
        end
      end
      for (int a = 0; a < NUM_AGENTS; a++) begin
        reg_expect(agent_register(a, AGENT_SEED), seeds[a], $sformatf("SEED[%0d] after a read-only write", a));
        reg_expect(agent_register(a, AGENT_ISSUED + 8'(4 * (a % 8))), status_values[a],
                   $sformatf("read-only offset %0d of agent %0d after a write", 16 + 4 * (a % 8), a));
      end
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        reg_expect(partition_register(p, PART_RING_INDEX), ring_indices[p],
                   $sformatf("RING_INDEX of partition %0d after read-only writes", p));
        reg_expect(partition_register(p, 8'hD4), 32'h0, $sformatf("unused offset of partition %0d", p));
      end
    endtask

    // More than 1,023 CAS status faults on one agent: CAS_ERRORS counts past bit 10
    task automatic step_cas_error_count();
      config_reset();
      config_agents(3, 3, 1040, mix_all(SLOT_CAS), 0, 9'h1FF);
      cfg_full_check = 1'b1;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_CAS_STATUS, 1040, 0, 3, 1, int'(OP_CAS), -1);
      run_and_check(CAUSE_AGENT_ERROR, 40000);
      expect_injected(FAULT_CAS_STATUS, 1040);
      u_fabric.disarm_faults();
    endtask

    // RUN loads of word 77 whose old value has sequence bit 24 set put that value in the
    // agent's only CAS table entry, and a CAS drawn from the entry must send it whole as its
    // compare value. The forced values are withdrawn once RUN has issued everything, so the
    // readback is clean.
    task automatic step_forced_table_value();
      logic [63:0] forced_value;
      forced_value = initial_value(77) | 64'h0001_0000_0000_0005;
      config_reset();
      config_agents(2, 2, 64, mix_of(SLOT_LOAD, SLOT_CAS, SLOT_LOAD, SLOT_LOAD, SLOT_LOAD, SLOT_CAS, SLOT_LOAD, SLOT_LOAD),
                    77, 9'h000);
      u_fabric.disarm_faults();
      for (int k = 0; k < 64; k++) begin
        u_fabric.force_old(FAULT_OLD_VALUE, 77, OP_LOAD, forced_value);
      end
      u_scoreboard.watched_compare = forced_value;
      u_scoreboard.watched_compare_seen = 0;
      start_run();
      for (int cycle = 0; cycle < 20000 && u_scoreboard.run_total < 64; cycle++) begin
        @(posedge core_clk);
      end
      u_fabric.disarm_faults();
      wait_done(20000);
      finish_run(CAUSE_PASS);
      tb_info($sformatf("CAS of agent 2 comparing the forced table value: %0d", u_scoreboard.watched_compare_seen));
      if (u_scoreboard.watched_compare_seen == 0) begin
        tb_error("no CAS of agent 2 compared the forced value that its table held");
      end
    endtask

    // CLEAR returns every completion ring's head to 0, so after a run that follows another
    // without a reset each head equals the run's own completions.
    task automatic check_ring_heads();
      logic [31:0] head;
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        reg_read(partition_register(p, PART_RING_HEAD), head);
        if (head[7:0] != 8'(completion_log[p].size())) begin
          tb_error($sformatf("partition %0d RING_HEAD is %0d after a run of %0d completions", p, head[7:0],
                             completion_log[p].size()));
        end
      end
    endtask

    // CAS table held exactly for the last agent of every partition, with the links still
    // at one request credit from the table run before
    task automatic step_table_last_agents();
      config_reset();
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        config_agents(4 * p + 3, 4 * p + 3, 40, MIX_TABLE, 64, 9'h013);
      end
      cfg_full_check = 1'b1;
      u_scoreboard.exact_table = 1'b1;
      start_run();
      for (int cycle = 0; cycle < 20000 && u_scoreboard.init_answered < NUM_WORDS; cycle++) begin
        @(posedge core_clk);
      end
      u_fabric.credit_throttle = 50;
      for (int cycle = 0; cycle < 20000 && u_scoreboard.run_total < 160; cycle++) begin
        @(posedge core_clk);
      end
      u_scoreboard.exact_table = 1'b0;
      u_fabric.credit_throttle = 0;
      wait_done(20000);
      finish_run(CAUSE_PASS);
      if (u_scoreboard.table_checked < 40) begin
        tb_error($sformatf("only %0d CAS of the last agents held to the table model", u_scoreboard.table_checked));
      end
    endtask

    // Each of agent 9's four responses carries a wrong tag, which names the lowest entry
    // that the fabric holds free. The second names entry 0, still busy in the block, and
    // answers it, and the other three are dropped, so DROPPED of partition 2 reaches 3.
    task automatic step_dropped_count();
      config_reset();
      config_agents(0, 15, 16, mix_all(SLOT_FETCH_ADD), 0, 9'h1FF);
      config_agents(9, 9, 4, mix_all(SLOT_FETCH_ADD), 0, 9'h1FF);
      cfg_drain_limit = 32'd600;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_TAG, 4, -1, 9, 1, int'(OP_FETCH_ADD), -1);
      start_run();
      wait_done(20000);
      expect_injected(FAULT_TAG, 4);
      expected_stuck_agent = -1;
      for (int t = ORT_DEPTH - 1; t >= 0; t--) begin
        if (u_scoreboard.ort_busy[9][t]) begin
          expected_stuck_agent = 9;
          expected_stuck_tag = t;
        end
      end
      finish_run(CAUSE_DRAIN_TIMEOUT);
      if (u_scoreboard.dropped[2] != 3) begin
        tb_error($sformatf("four wrong tags were seen as %0d dropped responses, expected 3", u_scoreboard.dropped[2]));
      end
      core_reset_pulse(CORE_RESET_CYCLES, 0.4);
      recover_core("after four wrong tags");
      u_fabric.disarm_faults();
    endtask

    // ABORT while LL/SC pairs keep the request slots of agent 0 of every partition mostly
    // empty: DRAIN issues no new operation, so the count of RUN requests stays where it was
    // once the abort has reached the partitions.
    task automatic step_abort_empty_slots();
      int requests;
      config_reset();
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        config_agents(4 * p, 4 * p, 400, mix_of(SLOT_LL_SC, SLOT_FETCH_ADD, SLOT_LL_SC, SLOT_FETCH_ADD, SLOT_LL_SC,
                                                SLOT_FETCH_ADD, SLOT_LL_SC, SLOT_FETCH_ADD), 40 + 8 * p, 9'h001);
      end
      start_run();
      while (u_scoreboard.run_total < 60) @(posedge core_clk);
      reg_write(REG_CONTROL, CONTROL_ABORT);
      core_cycles(20);
      requests = u_scoreboard.run_total;
      wait_done(20000);
      if (u_scoreboard.run_total != requests) begin
        tb_error($sformatf("%0d RUN requests left the block after the abort", u_scoreboard.run_total - requests));
      end
      finish_run(CAUSE_ABORT);
    endtask

    // The slow-fabric LL run must issue, for every agent, some LL beside requests to other words
    task automatic check_ll_beside_other();
      string counts;
      counts = "";
      for (int a = 0; a < NUM_AGENTS; a++) begin
        counts = {counts, $sformatf(" %0d", u_scoreboard.ll_beside_other[a])};
      end
      tb_info($sformatf("LLs issued while other words were in flight, agents 0 to 15:%s", counts));
      for (int a = 0; a < NUM_AGENTS; a++) begin
        if (u_scoreboard.ll_beside_other[a] == 0) begin
          tb_error($sformatf("every LL of agent %0d waited for all of its requests, not only those to its word", a));
        end
      end
    endtask

    // RUN at sparse request credits, one in 52 cycles and then one in 51, so that the
    // arbiter's pointer is held over idle spans of both parities
    task automatic step_grant_rotation();
      config_reset();
      config_agents(0, 15, 8, mix_all(SLOT_FETCH_ADD), 0, 9'h1FF);
      start_run();
      for (int cycle = 0; cycle < 20000 && u_scoreboard.init_answered < NUM_WORDS; cycle++) begin
        @(posedge core_clk);
      end
      u_scoreboard.rotation_checked = 0;
      u_scoreboard.check_rotation = 1'b1;
      u_fabric.credit_throttle = 51;
      for (int cycle = 0; cycle < 20000 && u_scoreboard.run_total < 64; cycle++) begin
        @(posedge core_clk);
      end
      u_fabric.credit_throttle = 50;
      for (int cycle = 0; cycle < 20000 && u_scoreboard.run_total < 128; cycle++) begin
        @(posedge core_clk);
      end
      u_fabric.credit_throttle = 0;
      wait_done(20000);
      finish_run(CAUSE_PASS);
      check_grant_rotation();
    endtask

    // The sparse-credit run must have held some grants to the round-robin order
    task automatic check_grant_rotation();
      u_scoreboard.check_rotation = 1'b0;
      tb_info($sformatf("RUN grants held to the round-robin order: %0d", u_scoreboard.rotation_checked));
      if (u_scoreboard.rotation_checked < 16) begin
        tb_error("too few RUN grants were held to the round-robin order");
      end
    endtask

    // RELEASE 1.5 STEPS (aex_checker draws)

    // Two streams alone on one bank, both queues held full: the round-robin arbiter must
    // alternate between them, so that each takes half of the bank's retirements. With all
    // four streams waiting a wrong priority pointer can still visit every stream in turn.
    task automatic two_stream_shares(input int bank);
      int run_events[$];
      int count[NUM_PARTITIONS];
      int first;
      int last;
      config_reset();
      config_agents(0, 7, 48, mix_all(SLOT_FETCH_ADD), bank, 9'h1FC);
      cfg_trace_mode = 1;
      cfg_trace_bank = bank;
      run_and_check(CAUSE_PASS, 40000);
      foreach (u_trace.events[i]) begin
        logic [63:0] body;
        body = u_trace.events[i][63:0];
        if (!body[38] && body[42:40] != OP_STORE) begin
          run_events.push_back(int'(body[46:43]) / AGENTS_PER_PARTITION);
        end
      end
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        count[p] = 0;
      end
      first = run_events.size() / 10;
      last = run_events.size() * 6 / 10;
      for (int i = first; i < last; i++) begin
        count[run_events[i]]++;
      end
      tb_info($sformatf("bank %0d retirements %0d to %0d by stream with streams 0 and 1 waiting: %0d %0d %0d %0d",
                        bank, first, last - 1, count[0], count[1], count[2], count[3]));
      if (last - first < 100) begin
        tb_error($sformatf("bank %0d retired %0d run completions, too few to judge its arbiter", bank,
                           run_events.size()));
      end
      for (int p = 0; p < 2; p++) begin
        if (5 * count[p] < 2 * (last - first) || 5 * count[p] > 3 * (last - first)) begin
          tb_error($sformatf("stream %0d took %0d of %0d retirements of bank %0d with streams 0 and 1 waiting", p,
                             count[p], last - first, bank));
        end
      end
    endtask

    // Mismatches of several banks in one cycle: the lowest bank's goes to the trace and the
    // others are counted in the checker's TRACE_LOST. Wrong readback values on the first
    // sixteen words of every readback agent make the two readback streams fail together.
    task automatic checker_trace_losses();
      logic [31:0] data;
      config_reset();
      config_agents(0, 0, 4, mix_all(SLOT_FETCH_ADD), 500, 9'h000);
      cfg_full_check = 1'b1;
      cfg_trace_mode = 3;
      u_fabric.disarm_faults();
      for (int w = 0; w < 64; w++) begin
        u_fabric.force_old(FAULT_READBACK_VALUE, w, OP_LOAD, ~initial_value(w));
        u_fabric.force_old(FAULT_READBACK_VALUE, 256 + w, OP_LOAD, ~initial_value(256 + w));
      end
      run_and_check(CAUSE_COMPARE_FAIL, 20000);
      expect_injected(FAULT_READBACK_VALUE, 128);
      reg_read(REG_CHECKER_TRACE_LOST, data);
      tb_info($sformatf("checker TRACE_LOST rose by %0d for %0d mismatches", data - checker_lost_before,
                        u_scoreboard.predicted_mismatches));
      if (data == checker_lost_before) begin
        tb_error("no mismatch event was lost in the checker with two readback streams failing");
      end
      u_fabric.disarm_faults();
    endtask

    // A stream queue filled to its depth. Link 3's first four INIT stores straggle, so that
    // stream 3 gives each bank its last INIT completion and the round-robin pointer of bank 2
    // rests on stream 3. RUN then opens with every agent on bank 2 in step: streams 0 to 2
    // go first, and stream 3's four completions all wait in its queue.
    task automatic full_stream_queue();
      config_reset();
      config_agents(0, 15, 8, mix_all(SLOT_FETCH_ADD), 2, 9'h1FC);
      cfg_full_check = 1'b1;
      u_fabric.straggler_link = 3;
      u_fabric.straggler_latency = 400;
      u_fabric.straggler_count = 4;
      run_and_check(CAUSE_PASS, 20000);
      u_fabric.straggler_count = 0;
      u_fabric.straggler_link = -1;
      u_fabric.straggler_latency = 600;
    endtask

    // RELEASE 1.5 STEPS (aex_top draws)
    // A bank's arbiter with every stream waiting, as bank 0's in the contention run.
    task automatic bank_stream_shares(input int bank);
      config_reset();
      config_agents(0, 15, 48, mix_all(SLOT_FETCH_ADD), bank, 9'h1FC);
      cfg_trace_mode = 1;
      cfg_trace_bank = bank;
      cfg_full_check = 1'b1;
      run_and_check(CAUSE_PASS, 40000);
      check_stream_shares(bank);
    endtask

    // CAS compares against a value that differs from the word in bit 39 only. The loads of
    // agents 12 to 15 report their word with bit 39 flipped, which puts that value in the
    // agent's CAS table, and each CAS drawn from it must fail in the agent as in the fabric.
    task automatic flipped_load_compares();
      config_reset();
      for (int a = 12; a < 16; a++) begin
        config_agents(a, a, 40, mix_of(SLOT_LOAD, SLOT_CAS, SLOT_LOAD, SLOT_CAS, SLOT_LOAD, SLOT_CAS, SLOT_LOAD,
                                       SLOT_CAS), 200 + a, 9'h000);
      end
      cfg_full_check = 1'b1;
      u_fabric.disarm_faults();
      for (int a = 12; a < 16; a++) begin
        u_fabric.load_flip[a] = 64'h1 << 39;
      end
      u_fabric.flipped_compares = 0;
      run_and_check(CAUSE_PASS, 20000);
      u_fabric.disarm_faults();
      tb_info($sformatf("%0d CAS compared a flipped value", u_fabric.flipped_compares));
      if (u_fabric.flipped_compares == 0) begin
        tb_error("no CAS compared a value with bit 39 flipped");
      end
    endtask

    // Lock ring 0 fed by bank 0 alone takes at most one entry a cycle and pops one a cycle,
    // so its queue never fills and RING_LOST must stay 0. Agent 12 is alone on bank 3, and
    // its bursts of five completions must pass without waiting on partition 3's stream
    // credits, as agent 0's do on bank 0 in the latency step.
    task automatic lock_ring_one_bank();
      logic [31:0] lost;
      config_reset();
      config_agents(0, 11, 16, mix_of(SLOT_CAS, SLOT_LL_SC, SLOT_CAS, SLOT_LL_SC, SLOT_CAS, SLOT_LL_SC, SLOT_CAS,
                                      SLOT_LL_SC), 0, 9'h03C);
      config_agents(12, 12, 40, mix_of(SLOT_FETCH_ADD, SLOT_SWAP, SLOT_FETCH_ADD, SLOT_CAS, SLOT_FETCH_ADD,
                                       SLOT_SWAP, SLOT_FETCH_ADD, SLOT_FETCH_ADD), 3, 9'h1FC);
      cfg_trace_mode = 1;
      cfg_trace_bank = 3;
      cfg_full_check = 1'b1;
      cfg_lock_ring_check = 1'b1;
      run_and_check(CAUSE_PASS, 20000);
      reg_read(REG_RING_LOST, lost);
      if (lost != 32'h0 || u_scoreboard.total_of(0) + u_scoreboard.total_of(1) == 0) begin
        tb_error($sformatf("lock rings fed by one bank each lost %0d entries of %0d successful CAS and SC", lost,
                           u_scoreboard.total_of(0) + u_scoreboard.total_of(1)));
      end
      tb_info($sformatf("agent 12 on bank 3: response port to trace port %0d to %0d cycles", u_trace.latency_min,
                        u_trace.latency_max));
      if (u_trace.latency_max != u_trace.latency_min) begin
        tb_error($sformatf("uncontended completions of agent 12 took %0d to %0d cycles to the trace port",
                           u_trace.latency_min, u_trace.latency_max));
      end
    endtask

    // Every agent's OP_COUNT and MIX written during a run: each write is answered ERROR and
    // changes nothing.
    task automatic refused_config_writes();
      logic [31:0] data;
      logic error;
      logic aborted;
      for (int a = 0; a < NUM_AGENTS; a++) begin
        reg_access(1'b1, agent_register(a, AGENT_OP_COUNT), ~32'(cfg_op_count[a]), data, error, aborted);
        if (!error) begin
          tb_error($sformatf("OP_COUNT[%0d] write during a run was not answered ERROR", a));
        end
        reg_access(1'b1, agent_register(a, AGENT_MIX), {8'h0, ~cfg_mix[a]}, data, error, aborted);
        if (!error) begin
          tb_error($sformatf("MIX[%0d] write during a run was not answered ERROR", a));
        end
      end
      for (int a = 0; a < NUM_AGENTS; a++) begin
        reg_expect(agent_register(a, AGENT_OP_COUNT), 32'(cfg_op_count[a]),
                   $sformatf("OP_COUNT[%0d] after a refused write", a));
        reg_expect(agent_register(a, AGENT_MIX), {8'h0, cfg_mix[a]}, $sformatf("MIX[%0d] after a refused write", a));
      end
    endtask

    // Every word read back wrong, with nothing issued in RUN. Responses that come up to eight
    // cycles late make the two readback streams meet in a bank, so that three completions can
    // retire in one cycle and two mismatch events are lost at once. The checker's TRACE_LOST
    // then must clear on a write.
    task automatic every_word_mismatches();
      logic [31:0] lost_before;
      logic [31:0] lost_now;
      config_reset();
      cfg_full_check = 1'b1;
      cfg_trace_mode = 3;
      u_fabric.disarm_faults();
      for (int w = 0; w < NUM_WORDS; w++) begin
        u_fabric.force_old(FAULT_READBACK_VALUE, w, OP_LOAD, initial_value(w) ^ 64'h1);
      end
      reg_read(REG_CHECKER_TRACE_LOST, lost_before);
      u_fabric.response_jitter = 8;
      run_and_check(CAUSE_COMPARE_FAIL, 20000);
      u_fabric.response_jitter = 0;
      expect_injected(FAULT_READBACK_VALUE, NUM_WORDS);
      u_fabric.disarm_faults();
      reg_read(REG_CHECKER_TRACE_LOST, lost_now);
      tb_info($sformatf("%0d mismatch events lost in the checker", lost_now - lost_before));
      if (lost_now == lost_before) begin
        tb_error("no mismatch event was lost in the checker with every word failing");
      end
      reg_write(REG_CHECKER_TRACE_LOST, 32'h0);
      reg_expect(REG_CHECKER_TRACE_LOST, 32'h0, "checker TRACE_LOST after its clearing write");
    endtask

    // A wrong tag on another link, as on link 2 in the faults run: dropped, counted and timed
    // out. The same run answers FAIL to a fetch-add of one agent in each partition, which is a
    // status error, counted and not performed, and the trace follows agent 0's issues, so that
    // no error event may reach it. The counters are read after link 1's run only, to save time.
    task automatic wrong_tag_on_link(input int link);
      config_reset();
      config_agents(0, 15, 10, mix_all(SLOT_FETCH_ADD), 0, 9'h1FF);
      cfg_drain_limit = 32'd600;
      cfg_full_check = (link == 1);
      cfg_trace_mode = 2;
      cfg_trace_agent = 0;
      u_fabric.disarm_faults();
      u_fabric.arm_fault(FAULT_TAG, 1, -1, AGENTS_PER_PARTITION * link + 2, 10, int'(OP_FETCH_ADD), -1);
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        u_fabric.fail_status[5 * p] = 1;
      end
      start_run();
      wait_done(20000);
      expect_injected(FAULT_TAG, 1);
      expect_injected(FAULT_STATUS_ERROR, NUM_PARTITIONS);
      foreach (injected_log[i]) begin
        if (injected_log[i].kind == FAULT_TAG) begin
          expected_stuck_agent = injected_log[i].agent;
          expected_stuck_tag = injected_log[i].tag;
        end
      end
      finish_run(CAUSE_DRAIN_TIMEOUT);
      if (u_scoreboard.dropped[link] != 1) begin
        tb_error($sformatf("the wrong tag on link %0d was not seen as a dropped response (%0d)", link,
                           u_scoreboard.dropped[link]));
      end
      core_reset_pulse(CORE_RESET_CYCLES, 0.4);
      recover_core($sformatf("after a wrong tag on link %0d", link));
      u_fabric.disarm_faults();
    endtask

    // A core reset returns every ring head to 0.
    task automatic ring_heads_after_reset(input string where);
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        reg_expect(partition_register(p, PART_RING_HEAD), 32'h0, $sformatf("partition %0d RING_HEAD %s", p, where));
      end
      reg_expect(REG_LOCK_RING_HEAD, 32'h0, {"lock RING_HEAD ", where});
    endtask

    // The CAS table run of the operations run, with agents 2, 7, 8 and 14, whose local
    // numbers that run leaves out on their links.
    task automatic cas_table_other_agents();
      u_fabric.request_credits = 1;
      core_reset_pulse(CORE_RESET_CYCLES, 0.5);
      recover_core("before the second CAS table run");
      config_reset();
      config_agents(2, 2, 40, MIX_TABLE, 64, 9'h013);
      config_agents(7, 7, 40, MIX_TABLE, 64, 9'h013);
      config_agents(8, 8, 40, MIX_TABLE, 64, 9'h013);
      config_agents(14, 14, 40, MIX_TABLE, 64, 9'h013);
      cfg_full_check = 1'b1;
      u_scoreboard.exact_table = 1'b1;
      start_run();
      for (int cycle = 0; cycle < 20000 && u_scoreboard.init_answered < NUM_WORDS; cycle++) begin
        @(posedge core_clk);
      end
      u_fabric.credit_throttle = 50;
      refused_config_writes();
      for (int cycle = 0; cycle < 20000 && u_scoreboard.run_total < 160; cycle++) begin
        @(posedge core_clk);
      end
      u_scoreboard.exact_table = 1'b0;
      u_fabric.credit_throttle = 0;
      wait_done(20000);
      finish_run(CAUSE_PASS);
      if (u_scoreboard.table_checked < 40) begin
        tb_error($sformatf("only %0d CAS held to the table model", u_scoreboard.table_checked));
      end
      u_fabric.request_credits = 8;
      core_reset_pulse(CORE_RESET_CYCLES, 0.5);
      recover_core("after the second CAS table run");
    endtask

    // MAIN
    task automatic main();
      int core_length;
      int ahb_length;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "operations";
      end
      random_seed(seed);
      $display("INFO  test %s, seed %0d, core_clk %0.3f ns, ahb_hclk %0.3f ns from %0.3f ns", test_name, seed,
               core_period_ns, ahb_period_ns, ahb_phase_ns);

      core_length = 2 * CORE_RESET_CYCLES;
      ahb_length = 2 * AHB_RESET_CYCLES;
      if (test_name == "core_reset" || test_name == "both_resets") begin
        core_length = CORE_RESET_CYCLES;
        ahb_length = AHB_RESET_CYCLES;
      end
      u_watchdog.set_limit(400000);
      initial_reset(core_length, ahb_length);

      case (test_name)
        "operations": test_operations();
        "contention": test_contention();
        "workload": test_workload();
        "faults": test_faults();
        "trace": test_trace();
        "core_reset": test_core_reset();
        "ahb_reset": test_ahb_reset();
        "core_sweep": test_core_sweep();
        "both_resets": test_both_resets();
        "review": test_review();
        "stress": test_stress();
        "unanswered": test_unanswered();
        default: tb_error($sformatf("no test named %s", test_name));
      endcase

      core_cycles(20);
      u_fabric.report();
      $display("INFO  %0d runs, %0d core cycles, %0d register accesses", run_count, edge_now, u_ahb.transfers);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", error_count);
      end
      $finish;
    endtask

  endclass

  bench_sequence tests;

  initial begin
    tests = new;
    tests.main();
  end

endmodule
