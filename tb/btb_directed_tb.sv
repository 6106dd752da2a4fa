`timescale 1ns / 1ps
// Directed runs of Iridium-BTB beside the reference model
module btb_directed_tb;
  import btb_tb_pkg::*;

  // clock and run control
  real   period_ns = 1.0;
  string test_name = "workload";
  int    seed = 1;
  logic  clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // inputs, shared by the design and the model
  logic        rst_n = 1'b0;
  logic        lkp_valid [2];
  logic [47:0] lkp_addr [2];
  logic [1:0]  lkp_thread [2];
  logic        upd_valid;
  logic [47:0] upd_addr;
  logic [1:0]  upd_thread;
  logic [1:0]  upd_type;
  logic [47:0] upd_target;
  logic        upd_correct;
  logic        aclken = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        axi_awvalid;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bready;
  logic        axi_arvalid;
  logic [7:0]  axi_araddr;
  logic        axi_rready;
  logic        mbist_en;
  logic        mbist_start;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  // design outputs
  logic        dut_lkp_ready [2];
  logic        dut_pred_valid [2];
  logic        dut_pred_hit [2];
  logic [1:0]  dut_pred_type [2];
  logic [47:0] dut_pred_target [2];
  logic        dut_upd_ready;
  logic        dut_axi_awready;
  logic        dut_axi_wready;
  logic        dut_axi_bvalid;
  logic [1:0]  dut_axi_bresp;
  logic        dut_axi_arready;
  logic        dut_axi_rvalid;
  logic [31:0] dut_axi_rdata;
  logic [1:0]  dut_axi_rresp;
  logic        dut_mbist_done;
  logic        dut_mbist_fail;
  logic [7:0]  dut_scan_out;

  // model outputs
  logic        model_lkp_ready [2];
  logic        model_pred_valid [2];
  logic        model_pred_hit [2];
  logic [1:0]  model_pred_type [2];
  logic [47:0] model_pred_target [2];
  logic        model_upd_ready;
  logic        model_axi_awready;
  logic        model_axi_wready;
  logic        model_axi_bvalid;
  logic [1:0]  model_axi_bresp;
  logic        model_axi_arready;
  logic        model_axi_rvalid;
  logic [31:0] model_axi_rdata;
  logic [1:0]  model_axi_rresp;
  logic        model_mbist_done;
  logic        model_mbist_fail;
  logic [7:0]  model_scan_out;

  iridium_btb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lkp0_valid   (lkp_valid[0]),
    .lkp0_ready   (dut_lkp_ready[0]),
    .lkp0_addr    (lkp_addr[0]),
    .lkp0_thread  (lkp_thread[0]),
    .lkp1_valid   (lkp_valid[1]),
    .lkp1_ready   (dut_lkp_ready[1]),
    .lkp1_addr    (lkp_addr[1]),
    .lkp1_thread  (lkp_thread[1]),
    .pred0_valid  (dut_pred_valid[0]),
    .pred0_hit    (dut_pred_hit[0]),
    .pred0_type   (dut_pred_type[0]),
    .pred0_target (dut_pred_target[0]),
    .pred1_valid  (dut_pred_valid[1]),
    .pred1_hit    (dut_pred_hit[1]),
    .pred1_type   (dut_pred_type[1]),
    .pred1_target (dut_pred_target[1]),
    .upd_valid    (upd_valid),
    .upd_ready    (dut_upd_ready),
    .upd_addr     (upd_addr),
    .upd_thread   (upd_thread),
    .upd_type     (upd_type),
    .upd_target   (upd_target),
    .upd_correct  (upd_correct),
    .aclken       (aclken),
    .axi_aresetn  (axi_aresetn),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (dut_axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (dut_axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (dut_axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (dut_axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (dut_axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (dut_axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (dut_axi_rdata),
    .axi_rresp    (dut_axi_rresp),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_done   (dut_mbist_done),
    .mbist_fail   (dut_mbist_fail),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (dut_scan_out)
  );

  btb_model model (
    .clk          (clk),
    .rst_n        (rst_n),
    .lkp0_valid   (lkp_valid[0]),
    .lkp0_ready   (model_lkp_ready[0]),
    .lkp0_addr    (lkp_addr[0]),
    .lkp0_thread  (lkp_thread[0]),
    .lkp1_valid   (lkp_valid[1]),
    .lkp1_ready   (model_lkp_ready[1]),
    .lkp1_addr    (lkp_addr[1]),
    .lkp1_thread  (lkp_thread[1]),
    .pred0_valid  (model_pred_valid[0]),
    .pred0_hit    (model_pred_hit[0]),
    .pred0_type   (model_pred_type[0]),
    .pred0_target (model_pred_target[0]),
    .pred1_valid  (model_pred_valid[1]),
    .pred1_hit    (model_pred_hit[1]),
    .pred1_type   (model_pred_type[1]),
    .pred1_target (model_pred_target[1]),
    .upd_valid    (upd_valid),
    .upd_ready    (model_upd_ready),
    .upd_addr     (upd_addr),
    .upd_thread   (upd_thread),
    .upd_type     (upd_type),
    .upd_target   (upd_target),
    .upd_correct  (upd_correct),
    .aclken       (aclken),
    .axi_aresetn  (axi_aresetn),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (model_axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (model_axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (model_axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (model_axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (model_axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (model_axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (model_axi_rdata),
    .axi_rresp    (model_axi_rresp),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_done   (model_mbist_done),
    .mbist_fail   (model_mbist_fail),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (model_scan_out)
  );

  // edge bookkeeping, written by the monitor at rising edges
  int  edge_count = 0;
  bit  last_edge_bus = 1'b0;
  bit  compare_enable = 1'b0;

  // failures
  int errors = 0;
  int cycle_limit = 20000;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", edge_count, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // progress lines for debugging a run, with +trace
  bit trace_enable = 1'b0;

  function automatic void note(string message);
    if (trace_enable) $display("bench: cycle %0d: %s", edge_count, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Our own generator keeps a run repeatable whatever seeds the simulator's $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // lookups in flight, in acceptance order per port
  typedef struct packed {
    int          id;
    int          accept_edge;
    logic [47:0] address;
    logic [1:0]  thread;
  } lookup_t;

  typedef struct packed {
    bit          hit;
    logic [1:0]  branch_type;
    logic [47:0] target;
    int          edge_sampled;
    int          latency;
  } prediction_t;

  lookup_t     in_flight [2][$];
  prediction_t results [int];
  int          lkp_id [2];
  int          last_accepted_lookup [2] = '{0, 0};
  int          next_lookup_id = 1;
  int          accepted_lookups = 0;
  int          predictions_seen = 0;
  int          latency_max = 0;
  int          latency_min = 1000;
  int          uncontended_latency_checks = 0;

  // misses per thread as fetch samples them, and a log of one thread's total at every edge
  int          misses_seen [4] = '{0, 0, 0, 0};
  bit          log_misses = 1'b0;
  int          logged_thread = 0;
  int          misses_up_to [int];

  // last prediction per branch and thread, for upd_correct
  bit          last_hit [longint];
  logic [47:0] last_target [longint];

  function automatic longint branch_key(logic [47:0] address, logic [1:0] thread);
    return longint'({address[47:2], thread});
  endfunction

  // updates
  int          upd_id;
  int          last_accepted_update = 0;
  int          next_update_id = 1;
  int          accepted_updates = 0;
  int          update_accept_edge [int];
  int          update_region [int];
  int          upd_ready_low_cycles = 0;

  // Region pointers as the document assigns them: a filter of eight recent upper target words,
  // filled in turn, and an allocator that steps after each allocation.
  bit          filter_valid [8];
  logic [31:0] filter_upper [8];
  int          filter_pointer [8];
  int          filter_next = 0;
  int          region_allocator = 0;
  int          region_allocations = 0;

  function automatic void shadow_filter_reset();
    for (int i = 0; i < 8; i++) begin
      filter_valid[i] = 1'b0;
    end
    filter_next = 0;
    region_allocator = 0;
  endfunction

  function automatic int shadow_region(logic [31:0] upper);
    int pointer;
    for (int i = 0; i < 8; i++) begin
      if (filter_valid[i] && filter_upper[i] == upper) begin
        return filter_pointer[i];
      end
    end
    pointer = region_allocator;
    region_allocator = (region_allocator + 1) % 256;
    region_allocations++;
    filter_valid[filter_next] = 1'b1;
    filter_upper[filter_next] = upper;
    filter_pointer[filter_next] = pointer;
    filter_next = (filter_next + 1) % 8;
    return pointer;
  endfunction

  function automatic void shadow_filter_drop(int pointer);
    for (int i = 0; i < 8; i++) begin
      if (filter_pointer[i] == pointer) begin
        filter_valid[i] = 1'b0;
      end
    end
  endfunction

  // AXI handshakes seen at bus edges
  int          aw_handshakes = 0;
  int          w_handshakes = 0;
  int          b_handshakes = 0;
  int          ar_handshakes = 0;
  int          r_handshakes = 0;
  int          last_write_edge = 0;
  int          last_aw_edge = 0;
  int          last_ar_edge = 0;
  int          last_b_edge = 0;
  int          last_r_edge = 0;
  logic [1:0]  last_bresp;
  logic [7:0]  last_araddr;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;

  // reset and sweep tracking
  bit core_in_reset = 1'b0;
  bit sweeping = 1'b0;
  int sweep_start = 0;
  bit sweep_mbist_seen = 1'b0;
  bit mbist_seen_high = 1'b0;
  int mbist_first_high = 0;
  int mbist_exit_edge = 0;
  int core_reset_edges = 0;
  bit previous_rst_sampled = 1'b1;
  bit earlier_rst_sampled = 1'b1;
  bit lookups_lost = 1'b0;
  bit previous_aresetn_bus_low = 1'b0;
  int ready_rise_edge = 0;
  int mbist_done_edge = 0;

  // previous samples for the bus-phase checks
  logic [40:0] axi_out_previous;
  logic [87:0] axi_in_previous;
  bit          bus_previous = 1'b0;

  // output comparison
  task automatic compare_port(string name, logic [63:0] dut_value, logic [63:0] model_value);
    if (dut_value !== model_value) begin
      fail($sformatf("%s dut 0x%0h model 0x%0h", name, dut_value, model_value));
    end
  endtask

  function automatic logic [255:0] dut_outputs();
    return {dut_lkp_ready[0], dut_lkp_ready[1], dut_pred_valid[0], dut_pred_valid[1], dut_pred_hit[0], dut_pred_hit[1],
            dut_pred_type[0], dut_pred_type[1], dut_pred_target[0], dut_pred_target[1], dut_upd_ready, dut_axi_awready,
            dut_axi_wready, dut_axi_bvalid, dut_axi_bresp, dut_axi_arready, dut_axi_rvalid, dut_axi_rdata, dut_axi_rresp,
            dut_mbist_done, dut_mbist_fail};
  endfunction

  function automatic logic [255:0] model_outputs();
    return {model_lkp_ready[0], model_lkp_ready[1], model_pred_valid[0], model_pred_valid[1], model_pred_hit[0], model_pred_hit[1],
            model_pred_type[0], model_pred_type[1], model_pred_target[0], model_pred_target[1], model_upd_ready, model_axi_awready,
            model_axi_wready, model_axi_bvalid, model_axi_bresp, model_axi_arready, model_axi_rvalid, model_axi_rdata, model_axi_rresp,
            model_mbist_done, model_mbist_fail};
  endfunction

  task automatic compare_outputs();
    if (dut_outputs() === model_outputs()) return;
    for (int p = 0; p < 2; p++) begin
      compare_port($sformatf("lkp%0d_ready", p), 64'(dut_lkp_ready[p]), 64'(model_lkp_ready[p]));
      compare_port($sformatf("pred%0d_valid", p), 64'(dut_pred_valid[p]), 64'(model_pred_valid[p]));
      compare_port($sformatf("pred%0d_hit", p), 64'(dut_pred_hit[p]), 64'(model_pred_hit[p]));
      compare_port($sformatf("pred%0d_type", p), 64'(dut_pred_type[p]), 64'(model_pred_type[p]));
      compare_port($sformatf("pred%0d_target", p), 64'(dut_pred_target[p]), 64'(model_pred_target[p]));
    end
    compare_port("upd_ready", 64'(dut_upd_ready), 64'(model_upd_ready));
    compare_port("axi_awready", 64'(dut_axi_awready), 64'(model_axi_awready));
    compare_port("axi_wready", 64'(dut_axi_wready), 64'(model_axi_wready));
    compare_port("axi_bvalid", 64'(dut_axi_bvalid), 64'(model_axi_bvalid));
    compare_port("axi_bresp", 64'(dut_axi_bresp), 64'(model_axi_bresp));
    compare_port("axi_arready", 64'(dut_axi_arready), 64'(model_axi_arready));
    compare_port("axi_rvalid", 64'(dut_axi_rvalid), 64'(model_axi_rvalid));
    compare_port($sformatf("axi_rdata (read of 0x%02h)", last_araddr), 64'(dut_axi_rdata), 64'(model_axi_rdata));
    compare_port("axi_rresp", 64'(dut_axi_rresp), 64'(model_axi_rresp));
    compare_port("mbist_done", 64'(dut_mbist_done), 64'(model_mbist_done));
    compare_port("mbist_fail", 64'(dut_mbist_fail), 64'(model_mbist_fail));
  endtask

  function automatic bit core_outputs_zero();
    bit zero;
    zero = !dut_upd_ready && !dut_mbist_done && !dut_mbist_fail;
    for (int p = 0; p < 2; p++) begin
      zero &= !dut_lkp_ready[p] && !dut_pred_valid[p] && !dut_pred_hit[p];
      zero &= dut_pred_type[p] == 2'b0 && dut_pred_target[p] == 48'b0;
    end
    return zero;
  endfunction

  // Monitor. It samples at rising edges, so every value read here is the one the edge samples.
  always @(posedge clk) begin : monitor
    logic [40:0] axi_out_now;
    logic [87:0] axi_in_now;
    bit          ready_any;
    lookup_t     lookup;
    prediction_t prediction;

    edge_count++;
    if (edge_count > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $finish;
    end

    if (compare_enable) begin
      compare_outputs();
    end

    // AXI signals move only at bus edges, which backs the two-cycle path on the AXI4-Lite ports
    axi_out_now = {dut_axi_awready, dut_axi_wready, dut_axi_bvalid, dut_axi_bresp, dut_axi_arready,
                   dut_axi_rvalid, dut_axi_rdata, dut_axi_rresp};
    axi_in_now = {axi_aresetn, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready,
                  axi_arvalid, axi_araddr, axi_rready, 3'b0};
    if (compare_enable) begin
      if (axi_out_now !== axi_out_previous && !bus_previous) begin
        fail($sformatf("AXI outputs changed at edge %0d, which had aclken low", edge_count - 1));
      end
      if (axi_in_now !== axi_in_previous && !bus_previous) begin
        fail($sformatf("bench AXI inputs changed after edge %0d, which had aclken low", edge_count - 1));
      end
    end
    axi_out_previous = axi_out_now;
    axi_in_previous = axi_in_now;
    bus_previous = aclken;
    last_edge_bus = aclken;

    // AXI handshakes
    if (aclken && axi_aresetn) begin
      if (axi_awvalid && dut_axi_awready) begin
        aw_handshakes++;
        last_aw_edge = edge_count;
      end
      if (axi_wvalid && dut_axi_wready) begin
        w_handshakes++;
        last_write_edge = edge_count;
        note($sformatf("AXI write 0x%08h strobe %b to 0x%02h", axi_wdata, axi_wstrb, axi_awaddr));
      end
      if ((axi_awvalid && dut_axi_awready) != (axi_wvalid && dut_axi_wready)) begin
        fail("write address and data handshakes at different edges");
      end
      if (dut_axi_bvalid && axi_bready) begin
        b_handshakes++;
        last_b_edge = edge_count;
        last_bresp = dut_axi_bresp;
      end
      if (axi_arvalid && dut_axi_arready) begin
        ar_handshakes++;
        last_ar_edge = edge_count;
        last_araddr = axi_araddr;
      end
      if (dut_axi_rvalid && axi_rready) begin
        r_handshakes++;
        last_r_edge = edge_count;
        last_rdata = dut_axi_rdata;
        last_rresp = dut_axi_rresp;
        note($sformatf("AXI read of 0x%02h: 0x%08h response %0d", last_araddr, dut_axi_rdata, dut_axi_rresp));
      end
    end
    if (previous_aresetn_bus_low && compare_enable
        && (dut_axi_awready || dut_axi_wready || dut_axi_bvalid || dut_axi_arready || dut_axi_rvalid)) begin
      fail("AXI handshake outputs not low after a bus edge that sampled axi_aresetn low");
    end
    previous_aresetn_bus_low = aclken && !axi_aresetn;

    // predictions sampled at this edge
    for (int p = 0; p < 2; p++) begin
      if (dut_pred_valid[p]) begin
        predictions_seen++;
        if (in_flight[p].size() == 0) begin
          fail($sformatf("pred%0d_valid with no lookup in flight", p));
        end else begin
          lookup = in_flight[p].pop_front();
          prediction.hit = dut_pred_hit[p];
          prediction.branch_type = dut_pred_type[p];
          prediction.target = dut_pred_target[p];
          prediction.edge_sampled = edge_count;
          prediction.latency = edge_count - lookup.accept_edge;
          results[lookup.id] = prediction;
          if (trace_enable) begin
            $display("bench: cycle %0d: port %0d lookup %0d of 0x%0h thread %0d from edge %0d: hit %0d type %0d target 0x%0h",
                     edge_count, p, lookup.id, lookup.address, lookup.thread, lookup.accept_edge, prediction.hit,
                     prediction.branch_type, prediction.target);
          end
          if (prediction.latency > latency_max) latency_max = prediction.latency;
          if (prediction.latency < latency_min) latency_min = prediction.latency;
          if (prediction.latency < 7) begin
            fail($sformatf("port %0d lookup %0d predicted after %0d cycles, below 7", p, lookup.id, prediction.latency));
          end
          last_hit[branch_key(lookup.address, lookup.thread)] = dut_pred_hit[p];
          last_target[branch_key(lookup.address, lookup.thread)] = dut_pred_target[p];
          if (!dut_pred_hit[p]) misses_seen[lookup.thread]++;
        end
      end
    end
    if (log_misses) misses_up_to[edge_count] = misses_seen[logged_thread];

    // The lookups in flight at a reset edge or the MBIST exit edge are lost from the edge
    // after it, once the prediction presented in the cycle between has been taken.
    if (lookups_lost) begin
      in_flight[0].delete();
      in_flight[1].delete();
      lookups_lost = 1'b0;
    end

    // core reset, sweep and MBIST entry and exit
    // The core takes its reset state one edge after the edge e that samples rst_n low, or
    // after the exit edge F, so its outputs are 0 from the cycle after e+1 or F+1. In the
    // cycle after e only the ready outputs must be low.
    ready_any = dut_lkp_ready[0] || dut_lkp_ready[1] || dut_upd_ready;
    if (compare_enable && previous_rst_sampled == 1'b0 && ready_any) begin
      fail("a ready output is high in the cycle after an edge that sampled rst_n low");
    end
    if (compare_enable && earlier_rst_sampled == 1'b0 && !core_outputs_zero()) begin
      fail("core outputs not 0 in the cycle after edge e+1, e an edge that sampled rst_n low");
    end
    if (compare_enable && mbist_exit_edge != 0 && mbist_exit_edge == edge_count - 2 && !core_outputs_zero()) begin
      fail("core outputs not 0 in the cycle after edge F+1, F the MBIST exit edge");
    end
    if (compare_enable && mbist_seen_high && edge_count > mbist_first_high && ready_any) begin
      fail("a ready output is high while mbist_en is high");
    end
    if (compare_enable && sweeping) begin
      if (edge_count <= sweep_start + 260) begin
        if (ready_any) fail($sformatf("a ready output is high %0d edges after the sweep started", edge_count - sweep_start));
      end else if (edge_count == sweep_start + 261) begin
        if (!sweep_mbist_seen && !mbist_en && !(dut_lkp_ready[0] && dut_lkp_ready[1] && dut_upd_ready)) begin
          fail("lkp0_ready, lkp1_ready and upd_ready not all high in the cycle after edge R+260");
        end
        if (dut_lkp_ready[0]) ready_rise_edge = edge_count;
        sweeping = 1'b0;
      end
    end
    if (sweeping && mbist_en) sweep_mbist_seen = 1'b1;

    // transfers accepted at this edge
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (lkp_valid[p] && dut_lkp_ready[p]) begin
          lookup.id = lkp_id[p];
          lookup.accept_edge = edge_count;
          lookup.address = lkp_addr[p];
          lookup.thread = lkp_thread[p];
          in_flight[p].push_back(lookup);
          last_accepted_lookup[p] = lkp_id[p];
          accepted_lookups++;
        end
      end
      if (upd_valid && dut_upd_ready) begin
        last_accepted_update = upd_id;
        update_accept_edge[upd_id] = edge_count;
        update_region[upd_id] = shadow_region(upd_target[47:16]);
        if (trace_enable) begin
          $display("bench: cycle %0d: update %0d of 0x%0h thread %0d type %0d target 0x%0h correct %0d", edge_count, upd_id,
                   upd_addr, upd_thread, upd_type, upd_target, upd_correct);
        end
        accepted_updates++;
      end
    end
    if (!dut_upd_ready) upd_ready_low_cycles++;

    if (!rst_n && !core_in_reset) note("rst_n low");
    if (aclken && !axi_aresetn) note("axi_aresetn low at a bus edge");
    if (mbist_en && !mbist_seen_high) note("mbist_en high");
    if (!rst_n) begin
      lookups_lost = 1'b1;
      shadow_filter_reset();
      core_in_reset = 1'b1;
      core_reset_edges++;
      sweeping = 1'b0;
      mbist_seen_high = 1'b0;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      sweeping = 1'b1;
      sweep_start = edge_count;
      sweep_mbist_seen = mbist_en;
    end
    earlier_rst_sampled = previous_rst_sampled;
    previous_rst_sampled = rst_n;

    if (rst_n && mbist_en && !mbist_seen_high) begin
      mbist_seen_high = 1'b1;
      mbist_first_high = edge_count;
    end else if (rst_n && !mbist_en && mbist_seen_high) begin
      // the exit edge resets the core as rst_n does and starts the sweep there
      mbist_seen_high = 1'b0;
      mbist_exit_edge = edge_count;
      lookups_lost = 1'b1;
      shadow_filter_reset();
      sweeping = 1'b1;
      sweep_start = edge_count;
      sweep_mbist_seen = 1'b0;
    end
    if (dut_mbist_done && mbist_done_edge == 0) mbist_done_edge = edge_count;
  end

  // bus phase: aclken is high in every second cycle
  always @(negedge clk) begin
    aclken <= (edge_count % 2) == 1;
  end

  // basic waits, all of which return just after a falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_edge(int target_edge);
    while (edge_count < target_edge) @(negedge clk);
  endtask

  // next falling edge that follows a bus edge, where the bench may change AXI inputs
  task automatic bus_step();
    @(negedge clk);
    while (!last_edge_bus) @(negedge clk);
  endtask

  task automatic quiet_inputs();
    for (int p = 0; p < 2; p++) begin
      lkp_valid[p] = 1'b0;
      lkp_addr[p] = '0;
      lkp_thread[p] = '0;
    end
    upd_valid = 1'b0;
    upd_addr = '0;
    upd_thread = '0;
    upd_type = '0;
    upd_target = '0;
    upd_correct = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic wait_core_ready(int limit = 400);
    int waited;
    waited = 0;
    while (!(dut_lkp_ready[0] && dut_lkp_ready[1] && dut_upd_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("ports did not open");
        return;
      end
    end
  endtask

  // both resets from power-up, then the sweep
  task automatic start_block();
    quiet_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    cycles(4);
    compare_enable = 1'b1;
    bus_step();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_core_ready();
  endtask

  // after a disable fork, drop whatever the killed drivers still offered
  task automatic withdraw_offers();
    lkp_valid[0] = 1'b0;
    lkp_valid[1] = 1'b0;
    upd_valid = 1'b0;
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // lookups
  task automatic offer_lookup(int port, logic [47:0] address, logic [1:0] thread, output int id, input int limit = 3000);
    id = next_lookup_id++;
    lkp_valid[port] = 1'b1;
    lkp_addr[port] = address;
    lkp_thread[port] = thread;
    lkp_id[port] = id;
    for (int waited = 0; last_accepted_lookup[port] != id; waited++) begin
      @(negedge clk);
      if (waited > limit) begin
        fail($sformatf("lookup on port %0d not accepted in %0d cycles", port, limit));
        break;
      end
    end
    lkp_valid[port] = 1'b0;
  endtask

  task automatic wait_prediction(int id, output prediction_t prediction, input int limit = 200);
    for (int waited = 0; !results.exists(id); waited++) begin
      @(negedge clk);
      if (waited > limit) begin
        fail($sformatf("no prediction for lookup %0d", id));
        prediction = '0;
        return;
      end
    end
    prediction = results[id];
  endtask

  task automatic lookup(int port, logic [47:0] address, logic [1:0] thread, output prediction_t prediction);
    int id;
    offer_lookup(port, address, thread, id);
    wait_prediction(id, prediction);
  endtask

  task automatic expect_hit(int port, logic [47:0] address, logic [1:0] thread, logic [47:0] target, logic [1:0] branch_type, string what);
    prediction_t prediction;
    lookup(port, address, thread, prediction);
    if (!prediction.hit || prediction.target != target || prediction.branch_type != branch_type) begin
      fail($sformatf("%s: port %0d thread %0d address 0x%0h expected hit 0x%0h type %0d, got hit %0d 0x%0h type %0d",
                     what, port, thread, address, target, branch_type, prediction.hit, prediction.target, prediction.branch_type));
    end
  endtask

  task automatic expect_miss(int port, logic [47:0] address, logic [1:0] thread, string what);
    prediction_t prediction;
    lookup(port, address, thread, prediction);
    if (prediction.hit) begin
      fail($sformatf("%s: port %0d thread %0d address 0x%0h expected a miss, got a hit 0x%0h", what, port, thread, address, prediction.target));
    end
  endtask

  // A matching way with a parity error and a way hidden by isolation both give a miss with type and target 0.
  task automatic expect_empty_miss(int port, logic [47:0] address, logic [1:0] thread, string what);
    prediction_t prediction;
    lookup(port, address, thread, prediction);
    if (prediction.hit || prediction.target != 0 || prediction.branch_type != 0) begin
      fail($sformatf("%s: port %0d address 0x%0h expected a miss with type and target 0, got hit %0d 0x%0h type %0d",
                     what, port, address, prediction.hit, prediction.target, prediction.branch_type));
    end
  endtask

  // updates
  task automatic offer_update(logic [47:0] address, logic [1:0] thread, logic [1:0] branch_type, logic [47:0] target, bit correct,
                              output int id, input int limit = 3000);
    id = next_update_id++;
    upd_valid = 1'b1;
    upd_addr = address;
    upd_thread = thread;
    upd_type = branch_type;
    upd_target = target;
    upd_correct = correct;
    upd_id = id;
    for (int waited = 0; last_accepted_update != id; waited++) begin
      @(negedge clk);
      if (waited > limit) begin
        fail($sformatf("update not accepted in %0d cycles", limit));
        break;
      end
    end
    upd_valid = 1'b0;
  endtask

  task automatic update(logic [47:0] address, logic [1:0] thread, logic [1:0] branch_type, logic [47:0] target, bit correct = 1'b0);
    int id;
    offer_update(address, thread, branch_type, target, correct, id);
  endtask

  // lookups offered so far predicted, and queued updates written; a stream on another port may go on
  function automatic bit older_in_flight(int mark);
    for (int p = 0; p < 2; p++) begin
      if (in_flight[p].size() != 0 && in_flight[p][0].id < mark) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic settle(int extra = 64);
    int mark;
    mark = next_lookup_id;
    for (int waited = 0; older_in_flight(mark); waited++) begin
      @(negedge clk);
      if (waited > 400) begin
        fail($sformatf("lookups still in flight: %0d on port 0 (oldest %0d, accepted at %0d), %0d on port 1", in_flight[0].size(),
                       in_flight[0].size() ? in_flight[0][0].id : 0, in_flight[0].size() ? in_flight[0][0].accept_edge : 0, in_flight[1].size()));
        break;
      end
    end
    cycles(extra);
  endtask

  // AXI4-Lite, with inputs changed only after bus edges
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response,
                           input int bready_delay = 0, input bit check_timing = 1'b0, input bit immediate = 1'b0);
    int start_aw;
    int start_b;
    int offer_edge;
    start_aw = aw_handshakes;
    start_b = b_handshakes;
    if (!immediate) bus_step();
    offer_edge = edge_count;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = bready_delay == 0;
    for (int waited = 0; aw_handshakes == start_aw; waited++) begin
      bus_step();
      if (waited > 100) begin
        fail($sformatf("AXI write to 0x%0h not accepted", address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (check_timing) begin
      check(last_aw_edge == offer_edge + 4, $sformatf("write handshake at edge %0d, offer after edge %0d", last_aw_edge, offer_edge));
    end
    for (int delay = 0; delay < bready_delay; delay++) begin
      check(dut_axi_bvalid || delay == 0, "axi_bvalid fell while axi_bready was low");
      bus_step();
    end
    axi_bready = 1'b1;
    for (int waited = 0; b_handshakes == start_b; waited++) begin
      bus_step();
      if (waited > 100) begin
        fail($sformatf("no AXI write response for 0x%0h", address));
        break;
      end
    end
    if (check_timing && bready_delay == 0) begin
      check(last_b_edge == last_aw_edge + 2, $sformatf("write response at edge %0d, handshake at %0d", last_b_edge, last_aw_edge));
    end
    axi_bready = 1'b0;
    response = last_bresp;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int rready_delay = 0, input bit check_timing = 1'b0);
    int start_ar;
    int start_r;
    int offer_edge;
    start_ar = ar_handshakes;
    start_r = r_handshakes;
    bus_step();
    offer_edge = edge_count;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = rready_delay == 0;
    for (int waited = 0; ar_handshakes == start_ar; waited++) begin
      bus_step();
      if (waited > 100) begin
        fail($sformatf("AXI read of 0x%0h not accepted", address));
        break;
      end
    end
    axi_arvalid = 1'b0;
    if (check_timing) begin
      check(last_ar_edge == offer_edge + 4, $sformatf("read handshake at edge %0d, offer after edge %0d", last_ar_edge, offer_edge));
    end
    for (int delay = 0; delay < rready_delay; delay++) begin
      check(dut_axi_rvalid || delay == 0, "axi_rvalid fell while axi_rready was low");
      bus_step();
    end
    axi_rready = 1'b1;
    for (int waited = 0; r_handshakes == start_r; waited++) begin
      bus_step();
      if (waited > 100) begin
        fail($sformatf("no AXI read data for 0x%0h", address));
        break;
      end
    end
    if (check_timing && rready_delay == 0) begin
      check(last_r_edge == last_ar_edge + 2, $sformatf("read data at edge %0d, handshake at %0d", last_r_edge, last_ar_edge));
    end
    axi_rready = 1'b0;
    data = last_rdata;
    response = last_rresp;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == RESP_OKAY, $sformatf("write of 0x%0h answered %0d", address, response));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == RESP_OKAY, $sformatf("read of 0x%0h answered %0d", address, response));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what, logic [31:0] field = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & field) != (expected & field)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data & field, expected & field));
    end
  endtask

  task automatic expect_occupancy(int thread, int expected, string what);
    expect_register(REG_OCCUPANCY0 + 8'(4 * thread), expected, $sformatf("%s, OCCUPANCY%0d", what, thread));
  endtask

  task automatic expect_masks(logic [15:0] mask0, logic [15:0] mask1, logic [15:0] mask2, logic [15:0] mask3, string what);
    expect_register(REG_CUR_MASK01, {mask1, mask0}, {what, ", CUR_MASK01"});
    expect_register(REG_CUR_MASK23, {mask3, mask2}, {what, ", CUR_MASK23"});
  endtask

  // the four current masks are disjoint, cover every way and hold at least the floors
  task automatic check_mask_invariant(logic [31:0] floors, string what);
    logic [31:0] word01;
    logic [31:0] word23;
    logic [15:0] mask [4];
    logic [15:0] union_mask;
    read_register(REG_CUR_MASK01, word01);
    read_register(REG_CUR_MASK23, word23);
    mask[0] = word01[15:0];
    mask[1] = word01[31:16];
    mask[2] = word23[15:0];
    mask[3] = word23[31:16];
    union_mask = '0;
    for (int t = 0; t < 4; t++) begin
      check((union_mask & mask[t]) == 0, $sformatf("%s: mask of thread %0d overlaps another", what, t));
      union_mask |= mask[t];
      check(popcount16(mask[t]) >= int'(floors[8*t +: 5]), $sformatf("%s: thread %0d holds fewer ways than its floor", what, t));
    end
    check(union_mask == 16'hFFFF, $sformatf("%s: current masks cover 0x%04h", what, union_mask));
  endtask

  task automatic apply_configuration(logic [31:0] mask01, logic [31:0] mask23, logic [31:0] floors, logic [31:0] window,
                                     logic [31:0] quota_param, logic [31:0] control, output int apply_edge);
    write_register(REG_BASE_MASK01, mask01);
    write_register(REG_BASE_MASK23, mask23);
    write_register(REG_FLOORS, floors);
    write_register(REG_WINDOW, window);
    write_register(REG_QUOTA_PARAM, quota_param);
    write_register(REG_CTRL, control | CTRL_APPLY);
    apply_edge = last_write_edge + 1;
  endtask

  // MBIST fault controls
  task automatic plant_stuck_bit(string macro, int bit_index, bit value);
    btb_fault_pkg::stuck_macro = macro;
    btb_fault_pkg::stuck_bit = bit_index;
    btb_fault_pkg::stuck_value = value;
    btb_fault_pkg::stuck_enable = 1'b1;
  endtask

  task automatic clear_stuck_bit();
    btb_fault_pkg::stuck_enable = 1'b0;
  endtask

  // one bit flip, applied at the next rising edge
  task automatic flip_bit(string macro, int word, int bit_index);
    btb_fault_pkg::flip_macro = macro;
    btb_fault_pkg::flip_word = word;
    btb_fault_pkg::flip_bit = bit_index;
    btb_fault_pkg::flip_pending = 1'b1;
    @(negedge clk);
    btb_fault_pkg::flip_pending = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // helpers of the directed runs
  logic [32:0] next_tag = 33'h0_4000;

  function automatic logic [32:0] fresh_tag();
    next_tag++;
    return next_tag;
  endfunction

  task automatic read_counters();
    logic [31:0] data;
    for (int t = 0; t < 4; t++) read_register(REG_OCCUPANCY0 + 8'(4 * t), data);
    read_register(REG_ENTRY_ERRORS, data);
    read_register(REG_CUR_MASK01, data);
    read_register(REG_CUR_MASK23, data);
    read_register(REG_QUOTA_STEPS, data);
  endtask

  // lookups of a list, alternating the ports
  task automatic lookup_list(logic [47:0] address [$], logic [1:0] thread [$]);
    int id;
    for (int i = 0; i < address.size(); i++) offer_lookup(i % 2, address[i], thread[i], id);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Replacement order. Every thread fills its ways of an even and an odd set in both halves of
  // every bank, touches them in a shuffled order and then allocates more tags, so each victim
  // comes from the pseudo-LRU tree. The model checks every prediction and counter.
  task automatic replacement_round(int ways [4], int extra, int first_set);
    logic [47:0] address [$];
    logic [1:0]  thread [$];
    logic [47:0] target [$];
    logic [47:0] touch_address [$];
    logic [1:0]  touch_thread [$];
    int          sets [4];
    int          base;
    int          pick;

    sets = '{first_set, first_set + 1, first_set + 64, first_set + 65};

    // fill
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 4; t++) begin
          if (i >= ways[t]) continue;
          for (int b = 0; b < 4; b++) begin
            address.push_back(branch_address(b, sets[s], fresh_tag(), 4'(random_below(16))));
            thread.push_back(2'(t));
            target.push_back({32'h0000_6100 + 32'(b), 16'(random32())});
            update(address[$], 2'(t), 2'(random_below(4)), target[$]);
          end
        end
      end
    end
    settle(40);

    // touch in a shuffled order, twice for some entries
    for (int i = 0; i < address.size(); i++) begin
      touch_address.push_back(address[i]);
      touch_thread.push_back(thread[i]);
    end
    for (int i = touch_address.size() - 1; i > 0; i--) begin
      logic [47:0] held_address;
      logic [1:0]  held_thread;
      pick = random_below(i + 1);
      held_address = touch_address[i];
      held_thread = touch_thread[i];
      touch_address[i] = touch_address[pick];
      touch_thread[i] = touch_thread[pick];
      touch_address[pick] = held_address;
      touch_thread[pick] = held_thread;
    end
    for (int i = 0; i < address.size() / 3; i++) begin
      pick = random_below(address.size());
      touch_address.push_back(address[pick]);
      touch_thread.push_back(thread[pick]);
    end
    lookup_list(touch_address, touch_thread);
    settle(20);

    // allocations that evict
    base = address.size();
    for (int i = 0; i < extra; i++) begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 4; t++) begin
          if (ways[t] == 0) continue;
          for (int b = 0; b < 4; b++) begin
            address.push_back(branch_address(b, sets[s], fresh_tag()));
            thread.push_back(2'(t));
            target.push_back({32'h0000_6200 + 32'(t), 16'(random32())});
            update(address[$], 2'(t), 2'(random_below(4)), target[$]);
          end
        end
      end
      settle(20);
    end

    // every tag again, and each tag under another thread, which misses in a full set
    lookup_list(address, thread);
    for (int i = 0; i < address.size(); i += 3) begin
      touch_address.push_back(address[i]);
      touch_thread.push_back(thread[i] + 2'd1);
    end
    lookup_list(touch_address, touch_thread);
    settle(20);
    read_counters();
  endtask

  task automatic test_replacement();
    int apply_edge;
    cycle_limit = 16000;
    start_block();
    replacement_round('{4, 4, 4, 4}, 3, 10);
    replacement_round('{4, 4, 4, 4}, 2, 37);

    // one thread with thirteen ways reaches the upper nodes of the tree
    apply_configuration(32'h2000_1FFF, 32'h8000_4000, DEFAULT_FLOORS, DEFAULT_WINDOW, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    cycles(8);
    replacement_round('{13, 1, 1, 1}, 4, 20);
    apply_configuration(32'h0008_FFF0, 32'h0002_0001, DEFAULT_FLOORS, DEFAULT_WINDOW, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    cycles(8);
    replacement_round('{12, 1, 1, 1}, 4, 50);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Useful bit. In every way of one set in every bank: allocate, confirm, then two incorrect
  // updates, of which the first only clears the useful bit and the second replaces the target.
  // Each thread allocates its four entries in turn, so entry w of a bank lands in way w.
  task automatic test_useful();
    logic [47:0] address [64];
    logic [1:0]  thread [64];
    logic [1:0]  expected_type [64];
    logic [47:0] expected_target [64];
    int          id [64];
    prediction_t prediction;
    logic [1:0]  branch_type;
    logic [47:0] target;
    bit          correct;

    cycle_limit = 8000;
    start_block();
    for (int i = 0; i < 64; i++) begin
      address[i] = branch_address(i % 4, 3 + 2 * (i % 4), fresh_tag());
      thread[i] = 2'((i / 4) / 4);
    end

    for (int step = 0; step < 7; step++) begin
      for (int i = 0; i < 64; i++) begin
        case (step)
          // allocation, useful 0
          0: begin branch_type = 2'd1; target = {32'h0000_7000, 16'(i)}; correct = 1'b0; end
          // a non-useful entry takes the new target at once
          1: begin branch_type = 2'd2; target = {32'h0000_7001, 16'(i)}; correct = 1'b0; end
          // confirmed, useful set
          2: begin branch_type = 2'd2; target = {32'h0000_7001, 16'(i)}; correct = 1'b1; end
          // first miss clears the useful bit only
          3: begin branch_type = 2'd3; target = {32'h0000_7002, 16'(i)}; correct = 1'b0; end
          // second miss replaces type and target
          4: begin branch_type = 2'd3; target = {32'h0000_7002, 16'(i)}; correct = 1'b0; end
          // repeated correct updates, the second one skipped
          5: begin branch_type = 2'd0; target = {32'h0000_7003, 16'(i)}; correct = 1'b1; end
          default: begin branch_type = 2'd0; target = {32'h0000_7004, 16'(i)}; correct = 1'b1; end
        endcase
        update(address[i], thread[i], branch_type, target, correct);
        if (step inside {0, 1, 4}) begin
          expected_type[i] = branch_type;
          expected_target[i] = target;
        end
      end
      settle(20);

      for (int i = 0; i < 64; i++) offer_lookup(i % 2, address[i], thread[i], id[i]);
      settle(20);
      for (int i = 0; i < 64; i++) begin
        wait_prediction(id[i], prediction);
        if (!prediction.hit || prediction.branch_type != expected_type[i] || prediction.target != expected_target[i]) begin
          fail($sformatf("useful step %0d: bank %0d way %0d expected type %0d target 0x%0h, got hit %0d type %0d 0x%0h", step,
                         i % 4, i / 4, expected_type[i], expected_target[i], prediction.hit, prediction.branch_type, prediction.target));
        end
      end
    end
    read_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Parity. A full set in every bank; one way at a time gets a flipped target bit, is looked up
  // and repaired, and the other ways keep hitting.
  logic [47:0] set_address [4][16];

  task automatic fill_set(int bank, int set);
    for (int w = 0; w < 16; w++) begin
      set_address[bank][w] = branch_address(bank, set, fresh_tag());
      update(set_address[bank][w], 2'(w / 4), 2'(w % 4), {32'h0000_7100, 16'(w * 257 + set)});
    end
  endtask

  task automatic test_parity_ways();
    logic [47:0] address [4][16];
    logic [47:0] address_list [$];
    logic [1:0]  thread_list [$];
    logic [47:0] single;
    int id [2];
    int set;
    int way;

    cycle_limit = 14000;
    start_block();
    for (int b = 0; b < 4; b++) fill_set(b, 70 + b);
    address = set_address;
    settle(40);

    // every way of every bank, one bank after another in each round
    for (int round = 0; round < 16; round++) begin
      for (int b = 0; b < 4; b++) begin
        way = (round * 5 + b * 3) % 16;
        flip_bit(bank_macro(b, 70 + b, way), (70 + b) % 64, macro_bit(way, 1 + (round % 16)));
      end
      for (int b = 0; b < 4; b++) begin
        way = (round * 5 + b * 3) % 16;
        offer_lookup(b % 2, address[b][way], 2'(way / 4), id[0]);
      end
      settle(30);
      address_list.delete();
      thread_list.delete();
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 16; w++) begin
          address_list.push_back(address[b][w]);
          thread_list.push_back(2'(w / 4));
        end
      end
      lookup_list(address_list, thread_list);
      settle(20);
      read_counters();
      // the repaired way is allocated again
      for (int b = 0; b < 4; b++) begin
        way = (round * 5 + b * 3) % 16;
        update(address[b][way], 2'(way / 4), 2'd1, {32'h0000_7100, 16'(round)});
      end
      settle(20);
    end

    // an update rewrites the bad way before its repair issues, at several distances
    for (int gap = 0; gap < 10; gap++) begin
      for (int b = 0; b < 4; b++) begin
        set = 90 + gap;
        single = branch_address(b, set, fresh_tag());
        update(single, 2'(b), 2'd2, {32'h0000_7200, 16'(gap)});
        settle(20);
        way = 4 * b;
        flip_bit(bank_macro(b, set, way), set % 64, macro_bit(way, 9));
        fork
          offer_lookup(0, single, 2'(b), id[0]);
          begin
            cycles(gap);
            update(single, 2'(b), 2'd3, {32'h0000_7201, 16'(gap)}, 1'b0);
          end
        join
        settle(30);
        offer_lookup(1, single, 2'(b), id[1]);
        settle(20);
      end
      read_counters();
    end

    // a second parity error while a repair is pending: a stream of lookups holds the bank, so
    // the first repair cannot issue when the second error is reported, and the second error
    // is dropped
    for (int b = 0; b < 4; b++) begin
      logic [47:0] first;
      logic [47:0] second;
      logic [31:0] errors_before;
      logic [31:0] occupancy_before;
      first = branch_address(b, 110, fresh_tag());
      second = branch_address(b, 111, fresh_tag());
      update(first, 2'd1, 2'd1, {32'h0000_7300, 16'h1});
      update(second, 2'd1, 2'd1, {32'h0000_7300, 16'h2});
      settle(20);
      read_register(REG_ENTRY_ERRORS, errors_before);
      read_register(REG_OCCUPANCY0 + 8'd4, occupancy_before);
      flip_bit(bank_macro(b, 110, 4), 110 % 64, macro_bit(4, 3));
      flip_bit(bank_macro(b, 111, 4), 111 % 64, macro_bit(4, 7));
      for (int i = 0; i < 16; i++) begin
        if (i == 0) offer_lookup(0, first, 2'd1, id[0]);
        else if (i == 3) offer_lookup(0, second, 2'd1, id[0]);
        else offer_lookup(0, branch_address(b, 112 + i % 8, 33'h1_7100 + 33'(i)), 2'd1, id[0]);
      end
      settle(30);
      expect_register(REG_ENTRY_ERRORS, errors_before + 2, $sformatf("bank %0d: both errors counted", b));
      expect_occupancy(1, occupancy_before - 1, $sformatf("bank %0d: only the first way repaired", b));

      // the first way was written as zero and misses without an error, the second still has one
      expect_empty_miss(0, first, 2'd1, $sformatf("bank %0d: first way after its repair", b));
      settle(30);
      expect_register(REG_ENTRY_ERRORS, errors_before + 2, $sformatf("bank %0d: no error from the repaired way", b));
      expect_empty_miss(1, second, 2'd1, $sformatf("bank %0d: second way, not repaired yet", b));
      settle(30);
      expect_register(REG_ENTRY_ERRORS, errors_before + 3, $sformatf("bank %0d: the second error found again", b));
      expect_occupancy(1, occupancy_before - 2, $sformatf("bank %0d: second way repaired", b));
      expect_empty_miss(0, second, 2'd1, $sformatf("bank %0d: second way after its repair", b));
      settle(30);
      expect_register(REG_ENTRY_ERRORS, errors_before + 3, $sformatf("bank %0d: no error from the second repaired way", b));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Victims in several banks at one edge. Lookups hold two banks while their updates queue, so
  // both updates issue in the slot after the lookups stop; a third bank's update is offered at
  // a varying distance so that it sometimes meets them.
  task automatic hold_bank(int port, int bank, int slots);
    int id;
    for (int i = 0; i < slots; i++) begin
      offer_lookup(port, branch_address(bank, 100 + i % 20, 33'h1_7000 + 33'(i)), 2'(i % 4), id);
    end
  endtask

  task automatic test_victims();
    int pairs [6][2];
    int third;

    cycle_limit = 12000;
    start_block();
    for (int b = 0; b < 4; b++) fill_set(b, 44);
    settle(40);
    read_counters();

    pairs = '{'{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}, '{0, 3}, '{1, 2}};
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 6; p++) begin
        third = 6 - pairs[p][0] - pairs[p][1];
        if (third > 3) third = 3 - (third - 3);
        fork
          hold_bank(0, pairs[p][0], 12);
          hold_bank(1, pairs[p][1], 12);
          begin
            cycles(2);
            update(branch_address(pairs[p][0], 44, fresh_tag()), 2'(t), 2'd1, {32'h0000_7400, 16'(p)});
            update(branch_address(pairs[p][1], 44, fresh_tag()), 2'(t), 2'd1, {32'h0000_7400, 16'(p)});
            cycles(2 + (p + t) % 8);
            update(branch_address(third, 44, fresh_tag()), 2'(t), 2'd1, {32'h0000_7400, 16'(p)});
          end
        join
        settle(20);
        read_counters();
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Quota runs. A miss stream looks up addresses that are never written, port 0 in banks 0 and 1
  // and port 1 in banks 2 and 3, so two streams never meet in a bank.
  bit stream_stop [2] = '{1'b1, 1'b1};

  task automatic miss_stream(int port, logic [1:0] thread, int every, logic [1:0] other_thread = thread);
    int id;
    int count;
    logic [1:0] current;
    count = 0;
    while (!stream_stop[port]) begin
      current = count % 2 ? other_thread : thread;
      offer_lookup(port, branch_address(2 * port + count % 2, (count / 2) % 128, 33'h1_5000_0000 + 33'(current)), current, id);
      count++;
      if (every > 1) cycles(every - 1);
    end
  endtask

  // A step stays pending over a window end at which quota control is off, and is rolled back to
  // its donor at the next window end once control is back on.
  task automatic test_quota_kept();
    int apply_edge;

    cycle_limit = 4000;
    start_block();

    // thread 1 misses all the time, thread 2 in the first window only
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd200, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
    stream_stop = '{1'b0, 1'b0};
    fork
      miss_stream(0, 2'd1, 1);
      miss_stream(1, 2'd2, 2);
    join_none
    wait_until_edge(apply_edge + 190);
    stream_stop[1] = 1'b1;
    wait_until_edge(apply_edge + 600 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "step from thread 2 to thread 1");
    expect_register(REG_STATUS, 32'h4, "step pending", 32'h4);

    // quota control off over the fourth window end, while the donor misses heavily
    write_register(REG_CTRL, 32'h0);
    wait_until_edge(apply_edge + 650);
    stream_stop[1] = 1'b0;
    fork
      miss_stream(1, 2'd2, 1);
    join_none
    wait_until_edge(apply_edge + 800 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "no decision while quota control is off");
    expect_register(REG_STATUS, 32'h4, "the step stays pending while quota control is off", 32'h4);
    expect_register(REG_QUOTA_STEPS, 32'h0000_0001, "one step, no rollback yet");

    // back on: the fifth window end rolls the kept step back to thread 2
    write_register(REG_CTRL, CTRL_QUOTA_ENABLE);
    wait_until_edge(apply_edge + 1000 + 6);
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "rollback of the kept step to thread 2");
    expect_register(REG_QUOTA_STEPS, 32'h0001_0001, "one step and one rollback");
    expect_register(REG_STATUS, 32'h0, "no step pending after the rollback", 32'h4);
    write_register(REG_CTRL, 32'h0);
    stream_stop = '{1'b1, 1'b1};
    settle(10);
    check_mask_invariant(DEFAULT_FLOORS, "after the rollback");
  endtask

  // Donor choice by predicted useful updates. Threads 2 and 3 miss in the first window only, so
  // both are donors at the third window end. Thread 3 has 16 useful updates in the second window
  // and thread 2 has two in the third, which with k = 2 gives Q3 = 3 and Q2 = 1, so thread 2
  // gives its highest way.
  task automatic test_quota_useful();
    int apply_edge;

    cycle_limit = 3000;
    start_block();
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd200, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
    stream_stop = '{1'b0, 1'b0};
    fork
      miss_stream(0, 2'd1, 1);
      miss_stream(1, 2'd2, 1, 2'd3);
    join_none
    wait_until_edge(apply_edge + 190);
    stream_stop[1] = 1'b1;

    wait_until_edge(apply_edge + 220);
    for (int i = 0; i < 16; i++) update(branch_address(i % 4, 80 + i, fresh_tag()), 2'd3, 2'd1, {32'h0000_7800, 16'(i)}, 1'b1);
    wait_until_edge(apply_edge + 420);
    for (int i = 0; i < 2; i++) update(branch_address(i % 4, 100 + i, fresh_tag()), 2'd2, 2'd1, {32'h0000_7800, 16'(i)}, 1'b1);

    wait_until_edge(apply_edge + 600 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "step from thread 2, the donor with fewer useful updates");
    expect_register(REG_QUOTA_STEPS, 32'h0000_0001, "one step");
    write_register(REG_CTRL, 32'h0);
    stream_stop = '{1'b1, 1'b1};
    settle(10);
  endtask

  // Predicted misses above 8,192. A recipient is never its own donor, even when its prediction
  // lies below its long-run average. Thread 3 looks up four of its entries, one a bank, whose
  // region word a repair has zeroed, so every prediction on both ports is a miss and a region
  // error. A first window with k = 3 takes P to 7/8 of the count. A long second window with
  // k = 0 holds P while the long-run average rises past it, and the window count and
  // REGION_ERRORS saturate.
  task automatic lookup_stream(int port, logic [47:0] address [2], logic [1:0] thread);
    int id;
    int count;
    count = 0;
    while (!stream_stop[port]) begin
      offer_lookup(port, address[count % 2], thread, id);
      count++;
    end
  endtask

  task automatic test_quota_large();
    logic [47:0] address [4];
    logic [47:0] pair [2][2];
    int          apply_edge;
    int          first_edge;
    int          first_misses;
    int          second_misses;
    int          predicted;
    int          longrun;
    int          id;
    prediction_t prediction;

    cycle_limit = 42000;
    start_block();
    for (int b = 0; b < 4; b++) begin
      address[b] = branch_address(b, 60, fresh_tag());
      offer_update(address[b], 2'd3, 2'd1, {32'h0000_7700, 16'(b)}, 1'b0, id);
    end
    settle(20);
    flip_bit("u_region0.u_macro", update_region[id], 5);
    lookup(0, address[0], 2'd3, prediction);
    settle(20);
    expect_register(REG_REGION_ERRORS, 32'd1, "region word repaired");
    pair = '{'{address[0], address[1]}, '{address[2], address[3]}};

    logged_thread = 3;
    log_misses = 1'b1;
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd4800, 32'h0040_0003, 32'h0, apply_edge);
    stream_stop = '{1'b0, 1'b0};
    fork
      lookup_stream(0, pair[0], 2'd3);
      lookup_stream(1, pair[1], 2'd3);
    join_none
    first_edge = apply_edge;
    wait_until_edge(apply_edge + 4800 + 4);
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd33000, 32'h0040_0000, CTRL_QUOTA_ENABLE, apply_edge);
    wait_until_edge(apply_edge + 33000 + 6);
    stream_stop = '{1'b1, 1'b1};

    // A window from apply edge a counts the predictions sampled at edges a to a + WINDOW - 1.
    first_misses = misses_up_to[first_edge + 4799] - misses_up_to[first_edge - 1];
    second_misses = misses_up_to[apply_edge + 32999] - misses_up_to[apply_edge - 1];
    if (second_misses > 65535) second_misses = 65535;
    predicted = (7 * first_misses) >> 3;
    longrun = (7 * (first_misses >> 3) + second_misses) >> 3;
    $display("quota_large: thread 3 missed %0d and %0d times; P %0d, A %0d", first_misses, second_misses, predicted, longrun);
    check(predicted >= 8192 && predicted < longrun, "thread 3 does not reach P >= 8,192 with P below A");

    expect_register(REG_QUOTA_STEPS, 32'h0, "no step when only the recipient lies below its average");
    expect_register(REG_STATUS, 32'h0, "no step pending", 32'h4);
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "masks unchanged");
    expect_register(REG_REGION_ERRORS, 32'hFFFF, "REGION_ERRORS saturated");
    write_register(REG_CTRL, 32'h0);
    log_misses = 1'b0;
    settle(10);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Region repair behind new regions. A flipped region word is found by a prediction while
  // updates allocate new regions back to back; the repair takes the first region slot free of
  // them, zeroes the word in both tables and drops it from the filter.
  task automatic test_region_repair();
    logic [47:0] branch;
    logic [47:0] target;
    logic [47:0] fresh_address [6];
    logic [47:0] fresh_target [6];
    int          id;
    int          lookup_id;
    int          region_index;
    prediction_t prediction;

    cycle_limit = 3000;
    start_block();
    branch = branch_address(1, 20, fresh_tag());
    target = {32'h0000_7500, 16'h0042};
    offer_update(branch, 2'd0, 2'd1, target, 1'b0, id);
    region_index = update_region[id];
    settle(20);
    expect_hit(0, branch, 2'd0, target, 2'd1, "region word before the flip");
    expect_hit(1, branch, 2'd0, target, 2'd1, "region word before the flip");

    for (int i = 0; i < 6; i++) begin
      fresh_address[i] = branch_address(2 + i % 2, 40 + i, fresh_tag());
      fresh_target[i] = {32'h0000_7600 + 32'(i), 16'(i)};
    end
    flip_bit("u_region0.u_macro", region_index, 12);
    fork
      offer_lookup(0, branch, 2'd0, lookup_id);
      begin
        cycles(4);
        for (int i = 0; i < 6; i++) update(fresh_address[i], 2'd1, 2'd0, fresh_target[i]);
      end
    join
    wait_prediction(lookup_id, prediction);
    check(!prediction.hit && prediction.branch_type == 2'd1 && prediction.target == (target ^ (48'h1 << 27)),
          $sformatf("flipped region word: got hit %0d type %0d target 0x%0h", prediction.hit, prediction.branch_type, prediction.target));
    settle(30);
    expect_register(REG_REGION_ERRORS, 32'd1, "one region error");

    // the new regions are intact and the repaired word reads as invalid on both ports
    for (int i = 0; i < 6; i++) expect_hit(i % 2, fresh_address[i], 2'd1, fresh_target[i], 2'd0, "new region written beside the repair");
    for (int p = 0; p < 2; p++) begin
      lookup(p, branch, 2'd0, prediction);
      check(!prediction.hit && prediction.branch_type == 2'd1 && prediction.target == {32'h0, target[15:0]},
            $sformatf("port %0d, region word after the repair: got hit %0d type %0d target 0x%0h", p, prediction.hit,
                      prediction.branch_type, prediction.target));
    end
    settle(20);
    expect_register(REG_REGION_ERRORS, 32'd3, "invalid region words counted");

    // the filter dropped the index, so the next update writes the region again
    shadow_filter_drop(region_index);
    offer_update(branch, 2'd0, 2'd1, target, 1'b0, id);
    check(update_region[id] != region_index, "the repaired region must be allocated again");
    settle(20);
    expect_hit(0, branch, 2'd0, target, 2'd1, "region written again, port 0");
    expect_hit(1, branch, 2'd0, target, 2'd1, "region written again, port 1");
    expect_register(REG_REGION_ERRORS, 32'd3, "no region error after the rewrite");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Repair timing. A lookup read in slot s that meets a parity error stores its repair at s+4,
  // the top registers repair_req at s+5 and the repair issues in slot s+6 when the bank is free.
  // Its write holds the bank in slot s+10, so a probe lookup to the same bank that asks for slot
  // s+k waits one cycle for k = 10 alone. Thread 1 keeps one entry in each bank, so that a second
  // repair of the way would show as a second victim in OCCUPANCY1 instead of stopping at 0.
  task automatic place_keepers();
    for (int b = 0; b < 4; b++) update(branch_address(b, 127, fresh_tag()), 2'd1, 2'd0, {32'h0000_7A00, 16'(b)});
    settle(20);
    expect_occupancy(1, 4, "one entry of thread 1 in each bank");
  endtask

  // Thread 1 allocates way 4 of an empty set; a flipped target bit keeps the way matching with bad parity.
  task automatic plant_bad_entry(int bank, int set, output logic [47:0] address);
    address = branch_address(bank, set, fresh_tag());
    update(address, 2'd1, 2'd1, {32'h0000_7A10, 16'(set)});
    settle(20);
    flip_bit(bank_macro(bank, set, 4), set % 64, macro_bit(4, 3));
  endtask

  task automatic lookup_at(int port, logic [47:0] address, logic [1:0] thread, int accept_edge, output int id);
    check(edge_count < accept_edge, $sformatf("lookup for edge %0d offered at edge %0d", accept_edge, edge_count));
    wait_until_edge(accept_edge - 1);
    offer_lookup(port, address, thread, id);
    check(in_flight[port].size() != 0 && in_flight[port][$].accept_edge == accept_edge,
          $sformatf("port %0d lookup %0d not accepted at edge %0d", port, id, accept_edge));
  endtask

  task automatic expect_latency(int id, int expected, string what);
    prediction_t prediction;
    wait_prediction(id, prediction);
    check(prediction.latency == expected, $sformatf("%s: predicted after %0d cycles, expected %0d", what, prediction.latency,
                                                    expected));
  endtask

  task automatic test_repair_once();
    logic [47:0] entry;
    int          accept;
    int          id;
    int          probe;
    int          bank;
    int          errors_expected;

    cycle_limit = 5000;
    start_block();
    place_keepers();
    errors_expected = 0;
    for (int k = 7; k <= 12; k++) begin
      bank = k % 4;
      plant_bad_entry(bank, 20 + k, entry);

      // slot s is accept + 1, and a probe accepted at accept + k asks for slot s+k
      accept = edge_count + 2;
      lookup_at(0, entry, 2'd1, accept, id);
      lookup_at(1, branch_address(bank, 84 + k, fresh_tag()), 2'd2, accept + k, probe);
      expect_latency(id, 7, $sformatf("bank %0d, lookup of the bad way", bank));
      expect_latency(probe, k == 10 ? 8 : 7, $sformatf("bank %0d, probe in slot s+%0d", bank, k));
      settle(20);

      errors_expected++;
      expect_register(REG_ENTRY_ERRORS, errors_expected, $sformatf("probe at s+%0d: error counted once", k));
      expect_occupancy(1, 4, $sformatf("probe at s+%0d: one victim for one repair", k));
      expect_empty_miss(0, entry, 2'd1, $sformatf("probe at s+%0d: way after its repair", k));
      settle(20);
      expect_register(REG_ENTRY_ERRORS, errors_expected, $sformatf("probe at s+%0d: no error from the repaired way", k));
    end
  endtask

  // A second parity error in the same bank, read one to three slots after the first. At a gap
  // of 1 it is stored at s+5, while the first repair is pending and does not issue, so it is
  // dropped and found again by a later lookup. At a gap of 2 it is stored at s+6, the edge that
  // issues the first repair, and at a gap of 3 it is reported there. Both times the second
  // repair issues once, in slot s+11 after the first one's write, and holds the bank at s+15.
  task automatic test_repair_second();
    logic [47:0] first;
    logic [47:0] second;
    int          probe_slots [4];
    int          accept;
    int          id [2];
    int          probe;
    int          bank;
    int          trial;
    int          errors_expected;
    bit          held;
    string       what;

    cycle_limit = 9000;
    start_block();
    place_keepers();
    probe_slots = '{10, 11, 15, 16};
    errors_expected = 0;
    trial = 0;
    for (int gap = 1; gap <= 3; gap++) begin
      foreach (probe_slots[i]) begin
        bank = trial % 4;
        what = $sformatf("gap %0d, probe at s+%0d, bank %0d", gap, probe_slots[i], bank);
        plant_bad_entry(bank, 2 * trial, first);
        plant_bad_entry(bank, 2 * trial + 1, second);

        accept = edge_count + 2;
        lookup_at(0, first, 2'd1, accept, id[0]);
        lookup_at(0, second, 2'd1, accept + gap, id[1]);
        lookup_at(1, branch_address(bank, 100 + trial, fresh_tag()), 2'd2, accept + probe_slots[i], probe);
        held = probe_slots[i] == 10 || (gap > 1 && probe_slots[i] == 15);
        expect_latency(id[0], 7, {what, ", first bad way"});
        expect_latency(id[1], 7, {what, ", second bad way"});
        expect_latency(probe, held ? 8 : 7, {what, ", probe"});
        settle(20);

        errors_expected += 2;
        expect_register(REG_ENTRY_ERRORS, errors_expected, {what, ": both errors counted"});
        if (gap == 1) begin
          expect_occupancy(1, 5, {what, ": second error dropped"});
          expect_empty_miss(1, second, 2'd1, {what, ": second way found again"});
          settle(20);
          errors_expected++;
          expect_register(REG_ENTRY_ERRORS, errors_expected, {what, ": second way counted again"});
        end
        expect_occupancy(1, 4, {what, ": each way repaired once"});
        expect_empty_miss(0, first, 2'd1, {what, ": first way after its repair"});
        expect_empty_miss(1, second, 2'd1, {what, ": second way after its repair"});
        settle(20);
        expect_register(REG_ENTRY_ERRORS, errors_expected, {what, ": no error from the repaired ways"});
        trial++;
      end
    end
  endtask

  // ENTRY_ERRORS over AXI4-Lite. A read whose address handshake completes at bus edge n+1
  // returns the register as it stood after edge n. For a lookup read in slot s the count steps
  // at edge s+5, so the values after s+3 and s+4 are the old count and those after s+5 and s+6
  // the new one; two errors at one edge step it by 2. Then rst_n is low for the one edge e, so
  // that the core resets at e+1 on the report edge s+3, at s+4 between the report and the count,
  // on the count edge s+5 and after it. The count reads 0 after each, through the sweep and once
  // the ports are open, and an error read in flight across the reset is not counted afterwards.
  task automatic read_after_edge(logic [7:0] address, int after_edge, output logic [31:0] data);
    check(after_edge % 2 == 1 && edge_count <= after_edge - 3, $sformatf("read after edge %0d asked at edge %0d", after_edge,
                                                                         edge_count));
    wait_until_edge(after_edge - 3);
    check(last_edge_bus, $sformatf("read after edge %0d not offered after a bus edge", after_edge));
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    wait_until_edge(after_edge + 1);
    check(last_ar_edge == after_edge + 1, $sformatf("read handshake at edge %0d, expected %0d", last_ar_edge, after_edge + 1));
    axi_arvalid = 1'b0;
    wait_until_edge(after_edge + 3);
    check(last_r_edge == after_edge + 3, $sformatf("read data at edge %0d, expected %0d", last_r_edge, after_edge + 3));
    axi_rready = 1'b0;
    data = last_rdata;
  endtask

  task automatic count_trial(int set, int after, bit pair, inout int errors_expected);
    logic [47:0] entry [2];
    logic [31:0] data;
    int          accept;
    int          id [2];
    int          step;

    plant_bad_entry(0, set, entry[0]);
    if (pair) plant_bad_entry(2, set, entry[1]);

    // the read returns the count after edge s + after, which has to be odd
    accept = edge_count + 8;
    if ((accept + 1 + after) % 2 == 0) accept++;
    fork
      lookup_at(0, entry[0], 2'd1, accept, id[0]);
      if (pair) lookup_at(1, entry[1], 2'd1, accept, id[1]);
      read_after_edge(REG_ENTRY_ERRORS, accept + 1 + after, data);
    join
    step = pair ? 2 : 1;
    check(data == 32'(errors_expected + (after >= 5 ? step : 0)),
          $sformatf("ENTRY_ERRORS after edge s+%0d with %0d errors: 0x%0h, count before 0x%0h", after, step, data, errors_expected));
    errors_expected += step;
    settle(20);
    expect_register(REG_ENTRY_ERRORS, errors_expected, $sformatf("errors read at s+%0d, after their repairs", after));
  endtask

  task automatic reset_trial(int set, int reset_after, inout int errors_expected);
    logic [47:0] counted;
    logic [47:0] timed;
    logic [31:0] data;
    int          accept;
    int          id;
    int          reset_edge;
    int          read_edge;

    // one error counted before the reset, so that the clear shows
    plant_bad_entry(1, set, counted);
    plant_bad_entry(3, set, timed);
    expect_empty_miss(0, counted, 2'd1, "error counted before the reset");
    settle(20);
    errors_expected++;
    expect_register(REG_ENTRY_ERRORS, errors_expected, "error counted before the reset");

    // rst_n sampled low at edge e = s + reset_after alone
    accept = edge_count + 2;
    lookup_at(1, timed, 2'd1, accept, id);
    reset_edge = accept + 1 + reset_after;
    wait_until_edge(reset_edge - 1);
    rst_n = 1'b0;
    wait_until_edge(reset_edge);
    rst_n = 1'b1;

    // reads during the sweep, clear of the edge after e, whose value the bench leaves unchecked
    read_edge = accept + 1 + 7;
    if (read_edge < reset_edge + 3) read_edge = reset_edge + 3;
    if (read_edge % 2 == 0) read_edge++;
    read_after_edge(REG_ENTRY_ERRORS, read_edge, data);
    check(data == 32'd0, $sformatf("core reset at s+%0d: ENTRY_ERRORS 0x%0h after edge s+%0d", reset_after + 1, data,
                                   read_edge - accept - 1));
    expect_register(REG_ENTRY_ERRORS, 32'd0, $sformatf("core reset at s+%0d: during the sweep", reset_after + 1));
    errors_expected = 0;
    wait_core_ready();
    expect_register(REG_ENTRY_ERRORS, 32'd0, $sformatf("core reset at s+%0d: after the sweep", reset_after + 1));
    expect_occupancy(1, 0, $sformatf("core reset at s+%0d: after the sweep", reset_after + 1));
  endtask

  task automatic test_entry_errors();
    int errors_expected;

    cycle_limit = 5000;
    start_block();
    errors_expected = 0;
    for (int after = 3; after <= 6; after++) count_trial(30 + after, after, 1'b0, errors_expected);
    count_trial(40, 4, 1'b1, errors_expected);
    count_trial(41, 5, 1'b1, errors_expected);
    for (int reset_after = 3; reset_after <= 5; reset_after++) reset_trial(50 + reset_after, reset_after, errors_expected);

    // core reset on the report edge
    reset_trial(52, 2, errors_expected);
  endtask

  // ---------------------------------------------------------------------------------------------
  // MBIST twice: a march that fails on a bank macro, then one that passes, then a failing one
  // on another macro.
  task automatic run_march(string macro, int bit_index, bit value);
    logic [31:0] data;
    if (macro != "") plant_stuck_bit(macro, bit_index, value);
    mbist_en = 1'b1;
    cycles(30);
    mbist_done_edge = 0;
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    for (int waited = 0; mbist_done_edge == 0; waited++) begin
      @(negedge clk);
      if (waited > 4200) begin
        fail("mbist_done did not rise");
        break;
      end
    end
    check(dut_mbist_fail == (macro != ""), $sformatf("mbist_fail %0d, stuck bit in '%s'", dut_mbist_fail, macro));
    read_register(REG_MBIST_FAIL, data);
    read_register(REG_MBIST_STATUS, data);
    clear_stuck_bit();
    mbist_en = 1'b0;
    cycles(2);
    wait_core_ready();
  endtask

  task automatic test_mbist_twice();
    cycle_limit = 14000;
    start_block();
    fill_set(2, 9);
    settle(40);
    run_march("u_bank2.u_ram_h0_q1.u_macro", 131, 1'b1);
    read_counters();
    run_march("", 0, 1'b0);
    fill_set(3, 75);
    settle(40);
    read_counters();
    run_march("u_bank0.u_ram_h1_q3.u_macro", 200, 1'b0);
    read_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // One process a test, as in the main testbench, to keep the compile short.
  bit test_go = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (test_go);
    if (test_name == "replacement") begin
      test_replacement();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "useful") begin
      test_useful();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "parity_ways") begin
      test_parity_ways();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "victims") begin
      test_victims();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mbist_twice") begin
      test_mbist_twice();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "quota_kept") begin
      test_quota_kept();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "quota_useful") begin
      test_quota_useful();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "quota_large") begin
      test_quota_large();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "region_repair") begin
      test_region_repair();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "repair_once") begin
      test_repair_once();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "repair_second") begin
      test_repair_second();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "entry_errors") begin
      test_entry_errors();
      test_done = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_enable = $test$plusargs("trace");
    random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    quiet_inputs();
    $display("bench: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"replacement", "useful", "parity_ways", "victims", "mbist_twice", "quota_kept", "quota_useful",
                          "quota_large", "region_repair", "repair_once", "repair_second", "entry_errors"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_go = 1'b1;
    wait (test_done);
    cycles(10);
    for (int p = 0; p < 2; p++) begin
      check(in_flight[p].size() == 0, $sformatf("%0d lookups on port %0d never got a prediction", in_flight[p].size(), p));
    end
    $display("bench: %0d cycles, %0d lookups, %0d updates, latency %0d to %0d", edge_count, accepted_lookups, accepted_updates,
             latency_min, latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
