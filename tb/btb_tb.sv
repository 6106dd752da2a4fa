`timescale 1ns / 1ps
// Self-checking top-level testbench of Iridium-BTB, run beside the reference model
module btb_tb;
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

  // output comparison; a difference is reported once while it lasts unchanged on its port
  logic [63:0] reported_dut [32];
  logic [63:0] reported_model [32];

  task automatic compare_port(int index, string name, logic [63:0] dut_value, logic [63:0] model_value);
    if (dut_value === model_value) begin
      reported_dut[index] = 'x;
    end else if (dut_value !== reported_dut[index] || model_value !== reported_model[index]) begin
      reported_dut[index] = dut_value;
      reported_model[index] = model_value;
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
    if (dut_outputs() === model_outputs()) begin
      for (int i = 0; i < 32; i++) reported_dut[i] = 'x;
      return;
    end
    for (int p = 0; p < 2; p++) begin
      compare_port(5 * p, $sformatf("lkp%0d_ready", p), 64'(dut_lkp_ready[p]), 64'(model_lkp_ready[p]));
      compare_port(5 * p + 1, $sformatf("pred%0d_valid", p), 64'(dut_pred_valid[p]), 64'(model_pred_valid[p]));
      compare_port(5 * p + 2, $sformatf("pred%0d_hit", p), 64'(dut_pred_hit[p]), 64'(model_pred_hit[p]));
      compare_port(5 * p + 3, $sformatf("pred%0d_type", p), 64'(dut_pred_type[p]), 64'(model_pred_type[p]));
      compare_port(5 * p + 4, $sformatf("pred%0d_target", p), 64'(dut_pred_target[p]), 64'(model_pred_target[p]));
    end
    compare_port(10, "upd_ready", 64'(dut_upd_ready), 64'(model_upd_ready));
    compare_port(11, "axi_awready", 64'(dut_axi_awready), 64'(model_axi_awready));
    compare_port(12, "axi_wready", 64'(dut_axi_wready), 64'(model_axi_wready));
    compare_port(13, "axi_bvalid", 64'(dut_axi_bvalid), 64'(model_axi_bvalid));
    compare_port(14, "axi_bresp", 64'(dut_axi_bresp), 64'(model_axi_bresp));
    compare_port(15, "axi_arready", 64'(dut_axi_arready), 64'(model_axi_arready));
    compare_port(16, "axi_rvalid", 64'(dut_axi_rvalid), 64'(model_axi_rvalid));
    compare_port(17, $sformatf("axi_rdata (read of 0x%02h)", last_araddr), 64'(dut_axi_rdata), 64'(model_axi_rdata));
    compare_port(18, "axi_rresp", 64'(dut_axi_rresp), 64'(model_axi_rresp));
    compare_port(19, "mbist_done", 64'(dut_mbist_done), 64'(model_mbist_done));
    compare_port(20, "mbist_fail", 64'(dut_mbist_fail), 64'(model_mbist_fail));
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

    // predictions sampled at this edge, once the resets have cleared the power-up state
    for (int p = 0; p < 2; p++) begin
      if (dut_pred_valid[p] && compare_enable) begin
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
        end
      end
    end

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

  function automatic string fraction(int numerator, int denominator);
    return $sformatf("%0.3f", real'(numerator) / real'(denominator));
  endfunction

  // working set shared by several runs
  logic [47:0] work_address [4][128];
  logic [47:0] work_target [4][128];
  logic [1:0]  work_type [4][128];
  int          work_size = 128;
  logic [31:0] next_region = 32'h0000_5000;

  function automatic logic [31:0] fresh_region();
    next_region++;
    return next_region;
  endfunction

  task automatic build_working_set(int size, logic [31:0] region_a, logic [31:0] region_b);
    work_size = size;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < size; i++) begin
        work_address[t][i] = branch_address(i % 4, ((i / 4) * 4 + t) % 128, 33'h1000 + 33'(t * 256 + i),
                                            4'(random_below(16)), 2'(random_below(4)));
        work_target[t][i] = {(i % 3 == 0) ? region_b : region_a, 16'(random32())};
        work_type[t][i] = 2'(random_below(4));
      end
    end
  endtask

  task automatic allocate_working_set();
    for (int i = 0; i < work_size; i++) begin
      for (int t = 0; t < 4; t++) begin
        update(work_address[t][i], 2'(t), work_type[t][i], work_target[t][i]);
      end
    end
  endtask

  bit stop_lookups = 1'b0;
  bit stop_updates = 1'b0;

  task automatic working_set_lookups(int port);
    int id;
    int t;
    int i;
    while (!stop_lookups) begin
      t = random_below(4);
      i = random_below(work_size);
      offer_lookup(port, work_address[t][i], 2'(t), id);
    end
  endtask

  // Updates are resolved branches of the working set. upd_correct follows the last prediction of
  // the branch, and some updates move a branch to a new region, which costs a region write.
  task automatic working_set_updates(int percent, int new_region_percent);
    int id;
    int t;
    int i;
    bit correct;
    logic [47:0] resolved;
    int pending;
    int offered_at;
    pending = 0;
    while (!stop_updates) begin
      if (pending == 0) begin
        @(negedge clk);
        if (chance(percent)) pending++;
        continue;
      end
      pending--;
      offered_at = edge_count;
      t = random_below(4);
      i = random_below(work_size);
      // a new region is an indirect branch taken once to a far target
      resolved = work_target[t][i];
      if (chance(new_region_percent)) resolved = {fresh_region(), resolved[15:0]};
      correct = last_hit.exists(branch_key(work_address[t][i], 2'(t))) && last_hit[branch_key(work_address[t][i], 2'(t))]
                && last_target[branch_key(work_address[t][i], 2'(t))] == resolved;
      offer_update(work_address[t][i], 2'(t), work_type[t][i], resolved, correct, id);
      for (int c = offered_at; c < edge_count; c++) begin
        if (chance(percent)) pending++;
      end
    end
  endtask

  // lookups of one thread to addresses that are never written, so every prediction is a miss
  bit stream_stop [4];

  task automatic miss_stream(int port, logic [1:0] thread, int every, int flag);
    int id;
    int count;
    count = 0;
    while (!stream_stop[flag]) begin
      offer_lookup(port, branch_address(count % 4, (count / 4) % 128, 33'h1_5000_0000 + 33'(thread), 4'h0), thread, id);
      count++;
      if (every > 1) cycles(every - 1);
    end
  endtask

  // Two miss streams that never meet in a bank: port 0 uses banks 0 and 1, port 1 banks 2 and 3.
  // A second thread, when given, takes every other lookup.
  task automatic split_miss_stream(int port, logic [1:0] thread, int flag, logic [1:0] other_thread = thread);
    int id;
    int count;
    logic [1:0] current;
    count = 0;
    while (!stream_stop[flag]) begin
      current = count % 2 ? other_thread : thread;
      offer_lookup(port, branch_address(2 * port + count % 2, (count / 2) % 128, 33'h1_5000_0000 + 33'(current)), current, id);
      count++;
    end
  endtask

  // tags that no other part of a run uses
  logic [32:0] next_tag = 33'h0_4000;

  function automatic logic [32:0] fresh_tag();
    next_tag++;
    return next_tag;
  endfunction

  // counters read back, so that the model compares them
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

  // A full set: with the default masks thread t takes ways 4t to 4t+3 in turn. Random low
  // targets make every way differ from its neighbours in most bits.
  logic [47:0] set_address [4][16];

  task automatic fill_set(int bank, int set);
    for (int w = 0; w < 16; w++) begin
      set_address[bank][w] = branch_address(bank, set, fresh_tag());
      update(set_address[bank][w], 2'(w / 4), 2'(w % 4), {32'h0000_7100, 16'(random32())});
    end
  endtask

  // a clean block with the default configuration, inside a run
  task automatic restart_core();
    int apply_edge;
    core_reset(2);
    wait_core_ready();
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, DEFAULT_WINDOW, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    settle(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: two ports every cycle, 0.25 updates a cycle
  task automatic test_workload();
    int warm_lookups;
    int warm_updates;
    int warm_low;
    int warm_allocations;
    int window_cycles;
    int lookups_done;
    int updates_done;
    int low_cycles;
    int allocations;

    window_cycles = 2000;
    start_block();
    build_working_set(128, 32'h0000_7F00, 32'h0000_7F01);
    allocate_working_set();
    settle();

    stop_lookups = 1'b0;
    stop_updates = 1'b0;
    fork
      working_set_lookups(0);
      working_set_lookups(1);
      working_set_updates(25, 5);
      begin
        cycles(300);
        warm_lookups = accepted_lookups;
        warm_updates = accepted_updates;
        warm_low = upd_ready_low_cycles;
        warm_allocations = region_allocations;
        cycles(window_cycles);
        lookups_done = accepted_lookups - warm_lookups;
        updates_done = accepted_updates - warm_updates;
        low_cycles = upd_ready_low_cycles - warm_low;
        allocations = region_allocations - warm_allocations;
        stop_lookups = 1'b1;
        stop_updates = 1'b1;
      end
    join
    settle();

    $display("FIGURE lookups_per_kcycle %0d", (lookups_done * 1000) / window_cycles);
    $display("workload: %0d lookups accepted in %0d cycles", lookups_done, window_cycles);
    $display("workload: updates accepted per cycle %s", fraction(updates_done, window_cycles));
    $display("workload: cycles with upd_ready low %0d of %0d", low_cycles, window_cycles);
    $display("workload: updates that wrote a region %0d of %0d", allocations, updates_done);
    check(allocations * 10 <= updates_done, "workload wrote a region on more than one update in ten");
  endtask

  // ---------------------------------------------------------------------------------------------
  // latency: one lookup at a time on an idle block
  task automatic check_latency_sweep(bit expect_hits, logic [47:0] address [4][2], logic [47:0] target [4][2], logic [1:0] branch_type [4][2]);
    prediction_t prediction;
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int t = 0; t < 2; t++) begin
          lookup(port, address[bank][t], 2'(t + 2 * port), prediction);
          check(prediction.latency == 7, $sformatf("port %0d bank %0d: lookup predicted after %0d cycles, expected 7", port, bank, prediction.latency));
          if (expect_hits) begin
            check(prediction.hit && prediction.target == target[bank][t] && prediction.branch_type == branch_type[bank][t],
                  $sformatf("port %0d bank %0d: expected a hit 0x%0h, got hit %0d 0x%0h", port, bank, target[bank][t],
                            prediction.hit, prediction.target));
          end else begin
            check(!prediction.hit, $sformatf("port %0d bank %0d: hit on an empty block", port, bank));
          end
          cycles(random_below(3));
        end
      end
    end
  endtask

  task automatic test_latency();
    logic [47:0] address [4][2];
    logic [47:0] target [4][2];
    logic [1:0]  branch_type [4][2];
    int largest;

    start_block();
    for (int bank = 0; bank < 4; bank++) begin
      for (int t = 0; t < 2; t++) begin
        address[bank][t] = branch_address(bank, t == 0 ? 3 + bank : 90 + bank, 33'h2_0000 + 33'(bank * 16 + t));
        target[bank][t] = {32'h0000_3A00 + 32'(bank), 16'(random32())};
        branch_type[bank][t] = 2'(bank);
      end
    end
    largest = 0;

    // port 0 serves threads 0 and 1, port 1 threads 2 and 3
    check_latency_sweep(1'b0, address, target, branch_type);
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int t = 0; t < 2; t++) begin
          update(address[bank][t], 2'(t + 2 * port), branch_type[bank][t], target[bank][t]);
        end
      end
    end
    settle();
    check_latency_sweep(1'b1, address, target, branch_type);
    largest = latency_max;
    $display("FIGURE lookup_latency_cycles %0d", largest);
    check(largest == 7 && latency_min == 7, $sformatf("lookup latency between %0d and %0d cycles, expected 7", latency_min, largest));
  endtask

  // ---------------------------------------------------------------------------------------------
  // one march from an idle block, its results, and the restart
  task automatic run_march(string macro, int bit_index, bit value, logic [31:0] fail_bits, logic [31:0] status);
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
    expect_register(REG_MBIST_FAIL, fail_bits, $sformatf("MBIST_FAIL, stuck bit in '%s'", macro));
    expect_register(REG_MBIST_STATUS, status, $sformatf("MBIST_STATUS, stuck bit in '%s'", macro));
    clear_stuck_bit();
    mbist_en = 1'b0;
    cycles(2);
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------------------------
  // mbist: a stuck bit, entry with traffic in flight, march, results and restart
  task automatic test_mbist();
    logic [47:0] address [16];
    logic [47:0] target [16];
    int start_edge;
    int cycles_to_done;
    int id;

    cycle_limit = 36000;
    start_block();
    for (int i = 0; i < 16; i++) begin
      address[i] = branch_address(i % 4, 20 + i, 33'h3_0000 + 33'(i));
      target[i] = {32'h0000_4400, 16'(i * 16)};
      update(address[i], 2'(i % 4), 2'd1, target[i]);
    end
    settle();
    expect_hit(0, address[5], 2'd1, target[5], 2'd1, "before MBIST");

    // traffic in flight when mbist_en rises
    stop_lookups = 1'b0;
    stop_updates = 1'b0;
    build_working_set(32, 32'h0000_4400, 32'h0000_4401);
    fork
      working_set_lookups(0);
      working_set_lookups(1);
      working_set_updates(60, 0);
      begin
        cycles(40);
        mbist_en = 1'b1;
        cycles(2);
        stop_lookups = 1'b1;
        stop_updates = 1'b1;
      end
    join_any
    // the ports are closed, so withdraw whatever is still offered
    cycles(2);
    disable fork;
    withdraw_offers();
    cycles(100);

    // bank 1, macro (1, 2), bit 77 stuck at 1
    plant_stuck_bit("u_bank1.u_ram_h1_q2.u_macro", 77, 1'b1);
    mbist_done_edge = 0;
    mbist_start = 1'b1;
    @(negedge clk);
    start_edge = edge_count;
    mbist_start = 1'b0;
    for (int waited = 0; mbist_done_edge == 0; waited++) begin
      @(negedge clk);
      if (waited > 4200) begin
        fail("mbist_done did not rise");
        break;
      end
    end
    cycles_to_done = mbist_done_edge - start_edge;
    $display("FIGURE mbist_cycles %0d", cycles_to_done);
    check(cycles_to_done == 2566, $sformatf("mbist_done first sampled high %0d edges after the start edge, expected 2566", cycles_to_done));
    check(dut_mbist_fail, "mbist_fail low with a stuck bit in bank 1");
    expect_register(REG_MBIST_FAIL, 32'h1 << (8 * 1 + 4 * 1 + 2), "stuck bit in bank 1 macro (1, 2)");
    expect_register(REG_MBIST_STATUS, 32'h3, "MBIST_STATUS after a failing bank macro");
    cycles(20);
    check(dut_mbist_done && dut_mbist_fail, "mbist_done and mbist_fail must stay high while mbist_en is high");

    // leave MBIST: the block restarts empty
    clear_stuck_bit();
    mbist_en = 1'b0;
    @(negedge clk);
    fork
      offer_lookup(0, address[5], 2'd1, id);
      begin
        cycles(4);
        for (int t = 0; t < 4; t++) expect_occupancy(t, 0, "after MBIST");
        expect_register(REG_STATUS, 32'h0, "STATUS during the sweep after MBIST", 32'h2);
      end
    join
    check(ready_rise_edge == mbist_exit_edge + 261, "ports did not open in the cycle after edge F+260");
    begin
      prediction_t prediction;
      wait_prediction(id, prediction);
      check(!prediction.hit, "hit from an entry written before MBIST");
    end
    for (int i = 0; i < 16; i++) expect_miss(i % 2, address[i], 2'(i % 4), "after MBIST");
    expect_register(REG_MBIST_FAIL, 32'h1 << 14, "MBIST_FAIL keeps its value after mbist_en falls");
    expect_register(REG_ENTRY_ERRORS, 32'h0, "ENTRY_ERRORS after MBIST");
    update(address[3], 2'd3, 2'd2, target[3]);
    settle();
    expect_hit(1, address[3], 2'd3, target[3], 2'd2, "new update after MBIST");
    expect_occupancy(3, 1, "one update after MBIST");

    // second march, started early: a region table bit stuck at 0, mbist_start held until done
    mbist_en = 1'b1;
    mbist_start = 1'b1;
    plant_stuck_bit("u_region1.u_macro", 12, 1'b0);
    mbist_done_edge = 0;
    start_edge = edge_count;
    for (int waited = 0; mbist_done_edge == 0; waited++) begin
      @(negedge clk);
      if (waited > 4200) begin
        fail("mbist_done did not rise in the second march");
        break;
      end
    end
    mbist_start = 1'b0;
    check(mbist_done_edge - start_edge >= 2566 + 9 && mbist_done_edge - start_edge <= 2566 + 40,
          $sformatf("second march done %0d edges after mbist_en", mbist_done_edge - start_edge));
    check(dut_mbist_fail, "mbist_fail low with a stuck bit in region table 1");
    expect_register(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL with only a region table failing");
    expect_register(REG_MBIST_STATUS, 32'hB, "MBIST_STATUS after region table 1 failed");
    clear_stuck_bit();
    mbist_en = 1'b0;
    cycles(2);
    wait_core_ready();
    for (int t = 0; t < 4; t++) expect_occupancy(t, 0, "after the second march");
    expect_miss(0, address[3], 2'd3, "after the second march");

    // a passing march over a full set, then a failing one on bank 2, macro (0, 1)
    fill_set(2, 9);
    settle(40);
    run_march("", 0, 1'b0, 32'h0, 32'h1);
    fill_set(3, 75);
    settle(40);
    run_march("u_bank2.u_ram_h0_q1.u_macro", 131, 1'b1, 32'h1 << (8 * 2 + 4 * 0 + 1), 32'h3);
    for (int t = 0; t < 4; t++) expect_occupancy(t, 0, "after the third march");

    // one stuck bit a march, in macros of every bank and in region table 0
    run_march("u_bank0.u_ram_h1_q3.u_macro", 200, 1'b0, 32'h1 << (8 * 0 + 4 * 1 + 3), 32'h3);
    run_march("u_bank0.u_ram_h1_q2.u_macro", 17, 1'b1, 32'h1 << (8 * 0 + 4 * 1 + 2), 32'h3);
    run_march("u_bank1.u_ram_h0_q3.u_macro", 250, 1'b0, 32'h1 << (8 * 1 + 4 * 0 + 3), 32'h3);
    run_march("u_bank3.u_ram_h0_q1.u_macro", 64, 1'b1, 32'h1 << (8 * 3 + 4 * 0 + 1), 32'h3);
    run_march("u_bank3.u_ram_h1_q0.u_macro", 3, 1'b0, 32'h1 << (8 * 3 + 4 * 1 + 0), 32'h3);
    run_march("u_region0.u_macro", 33, 1'b1, 32'h0, 32'h7);
  endtask

  // ---------------------------------------------------------------------------------------------
  // mbist_exit: leaving MBIST without a march and in the middle of one
  task automatic test_mbist_exit();
    logic [47:0] address [8];
    logic [47:0] target [8];
    int lookup_id;
    int update_id;
    prediction_t prediction;

    cycle_limit = 6000;
    start_block();
    for (int i = 0; i < 8; i++) begin
      address[i] = branch_address(i % 4, 60 + i, 33'h4_0000 + 33'(i));
      target[i] = {32'h0000_4500, 16'(i * 4)};
      update(address[i], 2'(i % 4), 2'(i), target[i]);
    end
    settle();
    expect_hit(0, address[1], 2'd1, target[1], 2'd1, "before mbist_en");

    // raised with traffic in flight and dropped without mbist_start
    build_working_set(16, 32'h0000_4500, 32'h0000_4501);
    stop_lookups = 1'b0;
    stop_updates = 1'b0;
    fork
      working_set_lookups(0);
      working_set_lookups(1);
      working_set_updates(50, 0);
      begin
        cycles(30);
        mbist_en = 1'b1;
        cycles(2);
        stop_lookups = 1'b1;
        stop_updates = 1'b1;
      end
    join_any
    cycles(2);
    disable fork;
    withdraw_offers();
    cycles(40);
    mbist_en = 1'b0;
    // offered in the first cycle after the exit edge
    @(negedge clk);
    fork
      offer_lookup(1, address[2], 2'd2, lookup_id);
      offer_update(branch_address(3, 70, 33'h4_1000), 2'd2, 2'd1, target[6], 1'b0, update_id);
      begin
        cycles(6);
        for (int t = 0; t < 4; t++) expect_occupancy(t, 0, "after mbist_en without a march");
      end
    join
    check(update_accept_edge[update_id] == mbist_exit_edge + 261, "update after MBIST exit not accepted at edge F+261");
    wait_prediction(lookup_id, prediction);
    check(!prediction.hit, "hit from an old entry after mbist_en without a march");
    for (int i = 0; i < 8; i++) expect_miss(i % 2, address[i], 2'(i % 4), "after mbist_en without a march");
    settle();
    expect_hit(0, branch_address(3, 70, 33'h4_1000), 2'd2, target[6], 2'd1, "update offered during the sweep");

    // march stopped midway, with a stuck bit that it has already met
    for (int i = 0; i < 4; i++) update(address[i], 2'(i % 4), 2'(i), target[i]);
    settle();
    mbist_en = 1'b1;
    cycles(30);
    plant_stuck_bit("u_bank2.u_ram_h0_q1.u_macro", 3, 1'b1);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    cycles(1200);
    check(!dut_mbist_done, "mbist_done high in the middle of the march");
    mbist_en = 1'b0;
    clear_stuck_bit();
    @(negedge clk);
    offer_lookup(0, address[0], 2'd0, lookup_id);
    check(last_accepted_lookup[0] == lookup_id && ready_rise_edge == mbist_exit_edge + 261,
          "ports did not open at edge F+261 after a stopped march");
    wait_prediction(lookup_id, prediction);
    check(!prediction.hit, "hit from an old entry after a stopped march");
    check(!dut_mbist_done && !dut_mbist_fail, "mbist_done or mbist_fail high after a stopped march");
    expect_register(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL after a stopped march");
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a stopped march");
    for (int t = 0; t < 4; t++) expect_occupancy(t, 0, "after a stopped march");
    for (int i = 0; i < 4; i++) expect_miss(1, address[i], 2'(i % 4), "after a stopped march");
    update(address[0], 2'd0, 2'd3, target[0]);
    settle();
    expect_hit(1, address[0], 2'd0, target[0], 2'd3, "after a stopped march and a new update");

    // the MBIST exit edge at the edge before a lookup's prediction, and one edge earlier
    lookup_across_reset(1'b1, 6, address[0], 2'd0, target[0], 2'd3);
    lookup_across_reset(1'b1, 5, address[0], 2'd0, target[0], 2'd3);
  endtask

  // A lookup accepted at edge A with no other traffic, and the edge that samples rst_n low (or
  // the MBIST exit edge, with mbist_en high from A+1) at A+offset. Its prediction is due in the
  // cycle after A+6, so it is presented when the reset edge is A+6 and lost when it is A+5.
  task automatic lookup_across_reset(bit by_exit, int offset, logic [47:0] address, logic [1:0] thread,
                                     logic [47:0] target, logic [1:0] branch_type);
    string what;
    string reset_edge;
    int lookup_id;
    prediction_t prediction;

    reset_edge = by_exit ? "the MBIST exit edge" : "rst_n sampled low";
    what = $sformatf("lookup at edge A and %s at A+%0d", reset_edge, offset);
    @(negedge clk);
    offer_lookup(0, address, thread, lookup_id);
    if (by_exit) begin
      mbist_en = 1'b1;
      cycles(offset - 1);
      mbist_en = 1'b0;
    end else begin
      cycles(offset - 1);
      rst_n = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    cycles(2);
    if (offset == 6) begin
      check(results.exists(lookup_id), {what, ": no prediction in the cycle after A+6"});
      if (results.exists(lookup_id)) begin
        prediction = results[lookup_id];
        check(prediction.latency == 7, $sformatf("%s: predicted after %0d cycles, not 7", what, prediction.latency));
        check(prediction.hit && prediction.target == target && prediction.branch_type == branch_type,
              $sformatf("%s: hit %0d type %0d target 0x%0h, expected a hit of type %0d to 0x%0h", what, prediction.hit,
                        prediction.branch_type, prediction.target, branch_type, target));
      end
    end else begin
      check(!results.exists(lookup_id), {what, ": predicted although due after the core reset"});
    end
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets: each alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;
    logic [47:0] address;
    logic [47:0] target;
    int lookup_id;
    int update_id;
    int apply_edge;
    int release_edge;
    int reset_read_edge;
    prediction_t prediction;

    cycle_limit = 9000;
    start_block();
    build_working_set(32, 32'h0000_4600, 32'h0000_4601);
    allocate_working_set();
    settle();
    write_register(REG_BASE_MASK01, 32'h00F0_000F);
    write_register(REG_WINDOW, 32'd5000);

    // rst_n alone, with lookups, updates and an AXI read around it
    stop_lookups = 1'b0;
    stop_updates = 1'b0;
    fork
      working_set_lookups(0);
      working_set_lookups(1);
      working_set_updates(40, 10);
      begin
        cycles(50);
        // A read of OCCUPANCY1 completes at the bus edge right after the edge that samples rst_n
        // low. The core takes its reset state one edge later, so the read may still return the
        // old count, and the model comparison checks the value; reads during the sweep return 0.
        bus_step();
        axi_arvalid = 1'b1;
        axi_araddr = REG_OCCUPANCY0 + 8'h4;
        axi_rready = 1'b1;
        bus_step();
        rst_n = 1'b0;
        reset_read_edge = edge_count + 2;
        bus_step();
        axi_arvalid = 1'b0;
        bus_step();
        axi_rready = 1'b0;
        stop_lookups = 1'b1;
        stop_updates = 1'b1;
      end
    join_any
    check(last_ar_edge == reset_read_edge,
          $sformatf("OCCUPANCY1 read completed at edge %0d, not at the edge after rst_n was sampled low", last_ar_edge));
    cycles(1);
    disable fork;
    withdraw_offers();
    // AXI keeps working while the core is in reset
    axi_read(REG_WINDOW, data, response);
    check(data == 32'd5000 && response == RESP_OKAY, "AXI read during rst_n");
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    address = branch_address(1, 33, 33'h5_0001);
    target = {32'h0000_4610, 16'h2468};
    fork
      offer_lookup(0, work_address[1][5], 2'd1, lookup_id);
      offer_update(address, 2'd1, 2'd2, target, 1'b0, update_id);
      begin
        cycles(8);
        expect_register(REG_STATUS, 32'h0, "STATUS during the sweep", 32'h2);
        for (int t = 0; t < 4; t++) expect_occupancy(t, 0, "during the sweep after rst_n");
        expect_register(REG_WINDOW, 32'd5000, "WINDOW kept through rst_n");
      end
    join
    check(update_accept_edge[update_id] == release_edge + 261,
          $sformatf("update offered after rst_n accepted at edge %0d, expected R+261 = %0d", update_accept_edge[update_id], release_edge + 261));
    wait_prediction(lookup_id, prediction);
    check(!prediction.hit, "hit right after rst_n");
    settle();
    expect_hit(1, address, 2'd1, target, 2'd2, "update offered in the first cycle after rst_n");
    expect_register(REG_STATUS, 32'h2, "STATUS after the sweep", 32'h2);
    expect_register(REG_ENTRY_ERRORS, 32'h0, "ENTRY_ERRORS after rst_n");
    expect_register(REG_QUOTA_STEPS, 32'h0, "QUOTA_STEPS after rst_n");

    // axi_aresetn alone, with lookups in flight and a read held by rready
    write_register(REG_CTRL, CTRL_ISOLATE);
    write_register(REG_FLOORS, 32'h0102_0301);
    allocate_working_set();
    stop_lookups = 1'b0;
    fork
      working_set_lookups(0);
      working_set_lookups(1);
      begin
        cycles(20);
        bus_step();
        axi_arvalid = 1'b1;
        axi_araddr = REG_ID;
        axi_rready = 1'b0;
        bus_step();
        bus_step();
        bus_step();
        check(dut_axi_rvalid, "read data not offered before axi_aresetn");
        axi_aresetn = 1'b0;
        axi_arvalid = 1'b0;
        bus_step();
        axi_aresetn = 1'b1;
        // a write offered in the first cycle after the reset ends
        axi_write(REG_WINDOW, 32'd777, 4'hF, response, 0, 1'b1, 1'b1);
        check(response == RESP_OKAY, "write after axi_aresetn");
        cycles(10);
        stop_lookups = 1'b1;
      end
    join
    settle();
    expect_register(REG_WINDOW, 32'd777, "write in the first cycle after axi_aresetn");
    expect_register(REG_CTRL, 32'h0, "CTRL after axi_aresetn");
    expect_register(REG_FLOORS, DEFAULT_FLOORS, "FLOORS after axi_aresetn");
    expect_register(REG_BASE_MASK23, DEFAULT_MASK23, "BASE_MASK23 after axi_aresetn");
    expect_register(REG_QUOTA_PARAM, DEFAULT_QUOTA_PARAM, "QUOTA_PARAM after axi_aresetn");
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "after axi_aresetn");
    expect_hit(0, work_address[2][7], 2'd2, work_target[2][7], work_type[2][7], "entries kept through axi_aresetn");

    // axi_aresetn between a quota step and its rollback
    begin
      int window_end;
      stream_stop[0] = 1'b0;
      apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd100, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
      fork
        miss_stream(0, 2'd1, 1, 0);
        begin
          int id;
          while (edge_count < apply_edge + 100) begin
            offer_lookup(1, branch_address(edge_count % 4, 7, 33'h1_6000_0000), 2'd2, id);
            cycles(1);
          end
        end
        begin
          window_end = apply_edge + 300;
          wait_until_edge(window_end + 6);
          expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "step from thread 2 to thread 1");
          expect_register(REG_STATUS, 32'h4, "step pending", 32'h4);
          bus_step();
          axi_aresetn = 1'b0;
          bus_step();
          axi_aresetn = 1'b1;
          expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "axi_aresetn between a step and its rollback");
          expect_register(REG_STATUS, 32'h0, "no step pending after axi_aresetn", 32'h4);
          // window 100 again, and thread 2 missing hard: nothing may be rolled back
          apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd100, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
          begin
            int id;
            while (edge_count < apply_edge + 100) begin
              offer_lookup(1, branch_address(edge_count % 4, 9, 33'h1_6000_0000), 2'd2, id);
            end
          end
          wait_until_edge(apply_edge + 106);
          expect_register(REG_QUOTA_STEPS, 32'h0000_0001, "no rollback after axi_aresetn cancelled it");
          check_mask_invariant(DEFAULT_FLOORS, "after axi_aresetn and a window");
          write_register(REG_CTRL, 32'h0);
          stream_stop[0] = 1'b1;
        end
      join
    end
    settle();

    // rst_n alone after floors (3, 6, 3, 3) and matching base masks
    apply_configuration(32'h01F8_0007, 32'hF000_0E00, 32'h0303_0603, 32'd100000, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    expect_register(REG_STATUS, 32'h0, "apply of floors (3, 6, 3, 3)", 32'h1);
    expect_masks(16'h0007, 16'h01F8, 16'h0E00, 16'hF000, "after applying floors (3, 6, 3, 3)");
    stop_lookups = 1'b0;
    fork
      working_set_lookups(0);
      working_set_lookups(1);
      begin
        cycles(25);
        rst_n = 1'b0;
        cycles(2);
        stop_lookups = 1'b1;
      end
    join_any
    cycles(1);
    disable fork;
    withdraw_offers();
    rst_n = 1'b1;
    @(negedge clk);
    expect_masks(16'h0007, 16'h01F8, 16'h0E00, 16'hF000, "rst_n after floors (3, 6, 3, 3)");
    expect_register(REG_FLOORS, 32'h0303_0603, "FLOORS kept through rst_n");
    wait_core_ready();
    // thread 1 allocates from way 3, its lowest
    for (int i = 0; i < 7; i++) begin
      update(branch_address(2, 44, 33'h6_0000 + 33'(i)), 2'd1, 2'd0, {32'h0000_4620, 16'(i)});
    end
    settle();
    for (int i = 1; i < 7; i++) begin
      expect_hit(i % 2, branch_address(2, 44, 33'h6_0000 + 33'(i)), 2'd1, {32'h0000_4620, 16'(i)}, 2'd0, "thread 1 with six ways");
    end
    expect_occupancy(1, 6, "thread 1 with six ways in one set");
    check_mask_invariant(32'h0303_0603, "after rst_n with floors (3, 6, 3, 3)");

    // rst_n sampled low at the edge before a lookup's prediction, and one edge earlier
    address = branch_address(3, 21, 33'h6_1000);
    target = {32'h0000_4630, 16'h1358};
    update(address, 2'd3, 2'd3, target);
    settle();
    lookup_across_reset(1'b0, 6, address, 2'd3, target, 2'd3);
    lookup_across_reset(1'b0, 5, address, 2'd3, target, 2'd3);
  endtask

  // ---------------------------------------------------------------------------------------------
  // hazards
  task automatic hazard_update_then_lookup();
    logic [47:0] other [4];
    logic [47:0] updated [4];
    logic [47:0] target_other [4];
    logic [47:0] target_updated [4];
    prediction_t prediction;
    int lookup_id;
    int update_id;

    for (int gap = 0; gap <= 6; gap++) begin
      for (int w = 0; w < 4; w++) begin
        other[w] = branch_address(1, 2 * gap + 20, 33'h7_0000 + 33'(gap * 8 + w));
        updated[w] = branch_address(1, 2 * gap + 21, 33'h7_1000 + 33'(gap * 8 + w));
        target_other[w] = {32'h0000_4700, 16'(gap * 256 + w)};
        target_updated[w] = {32'h0000_4700, 16'(gap * 256 + 16 + w)};
        update(other[w], 2'd0, 2'(w), target_other[w]);
        if (w < 3) update(updated[w], 2'd0, 2'(w), target_updated[w]);
      end
      settle();
      fork
        offer_update(updated[3], 2'd0, 2'd3, target_updated[3], 1'b0, update_id);
        begin
          cycles(gap);
          offer_lookup(0, other[gap % 4], 2'd0, lookup_id);
        end
      join
      wait_prediction(lookup_id, prediction);
      check(prediction.hit && prediction.target == target_other[gap % 4],
            $sformatf("R1 gap %0d: lookup of the other set got hit %0d 0x%0h", gap, prediction.hit, prediction.target));
      settle();
      for (int w = 0; w < 4; w++) begin
        expect_hit(w % 2, other[w], 2'd0, target_other[w], 2'(w), $sformatf("R1 gap %0d, other set way %0d", gap, w));
        expect_hit(w % 2, updated[w], 2'd0, target_updated[w], 2'(w), $sformatf("R1 gap %0d, updated set way %0d", gap, w));
      end
    end
  endtask

  bit same_bank_stop;

  task automatic same_bank_lookups(int port);
    int id;
    while (!same_bank_stop) begin
      offer_lookup(port, branch_address(0, (random_below(2) * 64) + random_below(2), 33'h8_0000 + 33'(random_below(6))),
                   2'(random_below(4)), id);
      if (chance(20)) cycles(1);
    end
  endtask

  task automatic same_bank_traffic(int length);
    int id;
    same_bank_stop = 1'b0;
    fork
      same_bank_lookups(0);
      same_bank_lookups(1);
      while (!same_bank_stop) begin
        offer_update(branch_address(0, (random_below(2) * 64) + random_below(2), 33'h8_0000 + 33'(random_below(6))),
                     2'(random_below(4)), 2'(random_below(4)), {32'h0000_4800 + 32'(random_below(3)), 16'(random32())},
                     chance(50), id);
        if (chance(30)) cycles(1);
      end
      begin
        cycles(length);
        same_bank_stop = 1'b1;
      end
    join
    settle();
  endtask

  task automatic hazard_port_conflict();
    int id [2];
    int second_id;
    int winner;
    int previous_winner;
    prediction_t prediction [2];
    prediction_t second;

    previous_winner = -1;
    for (int trial = 0; trial < 4; trial++) begin
      fork
        offer_lookup(0, branch_address(2, 10 + trial, 33'h9_0000), 2'd0, id[0]);
        offer_lookup(1, branch_address(2, 80 + trial, 33'h9_0001), 2'd1, id[1]);
      join
      check(dut_lkp_ready[0] != dut_lkp_ready[1], "both ports on one bank: exactly one ready must stay high");
      winner = dut_lkp_ready[0] ? 0 : 1;
      if (trial >= 2) begin
        // the winner sends again at once, and the older request must win the next slot
        offer_lookup(winner, branch_address(2, 30 + trial, 33'h9_0002), 2'(winner), second_id);
        wait_prediction(second_id, second);
        check(second.latency == 8, $sformatf("new lookup behind an older one on the same bank took %0d cycles, expected 8", second.latency));
      end
      wait_prediction(id[0], prediction[0]);
      wait_prediction(id[1], prediction[1]);
      check(prediction[winner].latency == 7 && prediction[1 - winner].latency == 8,
            $sformatf("bank conflict latencies %0d and %0d, expected 7 for the winner and 8", prediction[0].latency, prediction[1].latency));
      if (previous_winner >= 0) begin
        check(winner != previous_winner, "equal waits: the tie bit did not alternate the winner");
      end
      previous_winner = winner;
      settle(10);
    end
  endtask

  task automatic hazard_lookup_and_update_one_set();
    logic [47:0] fresh;
    logic [47:0] resident;
    int ids [$];
    int resident_ids [$];
    bit seen_hit;
    prediction_t prediction;

    fresh = branch_address(3, 50, 33'hA_0000);
    resident = branch_address(3, 50, 33'hA_0001);
    update(resident, 2'd1, 2'd2, {32'h0000_4900, 16'h0101});
    settle();
    fork
      for (int i = 0; i < 40; i++) begin
        int id;
        offer_lookup(0, fresh, 2'd1, id);
        ids.push_back(id);
      end
      for (int i = 0; i < 40; i++) begin
        int id;
        offer_lookup(1, resident, 2'd1, id);
        resident_ids.push_back(id);
      end
      begin
        cycles(5);
        update(fresh, 2'd1, 2'd1, {32'h0000_4900, 16'h0202});
      end
    join
    settle(10);
    seen_hit = 1'b0;
    foreach (ids[i]) begin
      prediction = results[ids[i]];
      if (seen_hit) check(prediction.hit, "lookup and update on one set: a hit turned back into a miss");
      if (prediction.hit) begin
        seen_hit = 1'b1;
        check(prediction.target == {32'h0000_4900, 16'h0202}, "lookup and update on one set: wrong target");
      end
    end
    check(seen_hit, "lookup and update on one set: the update never became visible");
    foreach (resident_ids[i]) begin
      check(results[resident_ids[i]].hit, "lookup and update on one set: the resident entry missed");
    end
  endtask

  // The allocator wraps after 256 regions, so a new region rewrites a word that an old entry points at.
  task automatic hazard_region_rewrite();
    logic [47:0] entry;
    logic [31:0] old_upper;
    logic [31:0] new_upper;
    int entry_region;
    int id;
    int ids [$];
    int count;
    bit stop;
    bit seen_new;
    prediction_t prediction;

    entry = branch_address(0, 100, 33'hB_0000);
    old_upper = fresh_region();
    offer_update(entry, 2'd2, 2'd1, {old_upper, 16'h0CA0}, 1'b0, id);
    entry_region = update_region[id];
    settle();
    expect_hit(1, entry, 2'd2, {old_upper, 16'h0CA0}, 2'd1, "entry before its region word is rewritten");
    stop = 1'b0;
    fork
      while (!stop) begin
        offer_lookup(1, entry, 2'd2, id);
        ids.push_back(id);
      end
      begin
        count = 0;
        while (region_allocator != entry_region) begin
          new_upper = fresh_region();
          update(branch_address(count % 4, 101, 33'hB_0001), 2'd1, 2'd0, {new_upper, 16'(count)});
          count++;
        end
        new_upper = fresh_region();
        update(branch_address(1, 102, 33'hB_0002), 2'd1, 2'd0, {new_upper, 16'h0001});
        cycles(30);
        stop = 1'b1;
      end
    join
    settle(10);
    seen_new = 1'b0;
    foreach (ids[i]) begin
      prediction = results[ids[i]];
      check(prediction.hit, "region rewrite: the entry stopped hitting");
      if (seen_new) check(prediction.target[47:16] == new_upper, "region rewrite: the old word came back");
      if (prediction.target[47:16] == new_upper) seen_new = 1'b1;
      else check(prediction.target[47:16] == old_upper, "region rewrite: unexpected upper target bits");
    end
    check(seen_new, "region rewrite: the new word was never read");
    $display("hazards: %0d new regions before the allocator came back to index %0d", count + 1, entry_region);
  endtask

  task automatic hazard_update_ceiling();
    int start_updates;
    int count;
    bit stop;
    int id;

    for (int loaded = 0; loaded < 2; loaded++) begin
      stop = 1'b0;
      stop_lookups = 1'b0;
      fork
        if (loaded) working_set_lookups(0);
        if (loaded) working_set_lookups(1);
        while (!stop) begin
          int t;
          int i;
          t = random_below(4);
          i = random_below(work_size);
          offer_update(work_address[t][i], 2'(t), work_type[t][i], work_target[t][i], chance(50), id);
        end
        begin
          cycles(100);
          start_updates = accepted_updates;
          cycles(400);
          count = accepted_updates - start_updates;
          stop = 1'b1;
          stop_lookups = 1'b1;
        end
      join
      settle();
      if (loaded) $display("hazards: update ceiling with both ports busy, %s updates accepted per cycle", fraction(count, 400));
      else $display("hazards: update ceiling with the ports idle, %s updates accepted per cycle", fraction(count, 400));
    end
  endtask

  // Port 0 holds bank 0 every cycle, so updates to bank 0 issue only once they are urgent.
  task automatic hazard_starvation();
    logic [47:0] branch [12];
    int accepted_at [12];
    int visible_at [12];
    int next_branch;
    int worst;
    bit stop;
    int id;

    for (int i = 0; i < 12; i++) begin
      branch[i] = branch_address(0, 110 + (i % 6), 33'hC_0000 + 33'(i));
      visible_at[i] = 0;
    end
    update(branch_address(0, 120, 33'hC_1000), 2'd3, 2'd0, {32'h0000_4A00, 16'h0});
    settle();
    stop = 1'b0;
    next_branch = 0;
    fork
      begin
        int turn;
        turn = 0;
        while (!stop) begin
          int pick;
          pick = -1;
          for (int k = 0; k < 12; k++) begin
            int candidate;
            candidate = (turn + k) % 12;
            if (candidate < next_branch && visible_at[candidate] == 0) begin
              pick = candidate;
              break;
            end
          end
          turn++;
          if (pick < 0) begin
            offer_lookup(0, branch_address(0, 120, 33'hC_1000), 2'd3, id);
          end else begin
            offer_lookup(0, branch[pick], 2'd3, id);
            fork
              begin
                automatic int which = pick;
                automatic int lookup_id = id;
                prediction_t prediction;
                wait_prediction(lookup_id, prediction);
                if (prediction.hit && visible_at[which] == 0) visible_at[which] = prediction.edge_sampled;
              end
            join_none
          end
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          offer_update(branch[i], 2'd3, 2'd1, {32'h0000_4A00, 16'(i + 1)}, 1'b0, id);
          accepted_at[i] = update_accept_edge[id];
          next_branch = i + 1;
          cycles(10);
        end
        cycles(80);
        stop = 1'b1;
      end
    join
    settle(10);
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      if (visible_at[i] == 0) begin
        fail($sformatf("starvation: update %0d to bank 0 never became visible", i));
      end else begin
        if (visible_at[i] - accepted_at[i] > worst) worst = visible_at[i] - accepted_at[i];
      end
    end
    $display("hazards: updates to a bank held by lookups became visible within %0d cycles", worst);
    // age 32 at U+33, read in slot U+34, written at U+39; a lookup after that predicts by U+46
    check(worst <= 60, $sformatf("starvation: an update took %0d cycles to become visible", worst));
  endtask

  // Useful bit, in every way of one set in every bank: allocate, confirm, then two incorrect
  // updates, of which the first only clears the useful bit and the second replaces the target.
  // Each thread allocates its four entries in turn, so entry w of a bank lands in way w.
  task automatic hazard_useful_bit();
    logic [47:0] address [64];
    logic [1:0]  thread [64];
    logic [1:0]  expected_type [64];
    logic [47:0] expected_target [64];
    int          id [64];
    prediction_t prediction;
    logic [1:0]  branch_type;
    logic [47:0] target;
    bit          correct;

    for (int i = 0; i < 64; i++) begin
      address[i] = branch_address(i % 4, 3 + 2 * (i % 4), fresh_tag());
      thread[i] = 2'((i / 4) / 4);
    end

    for (int step = 0; step < 7; step++) begin
      for (int i = 0; i < 64; i++) begin
        case (step)
          // allocation, useful 0
          0: begin branch_type = 2'd1; target = {32'h0000_7000, 16'(random32())}; correct = 1'b0; end
          // a non-useful entry takes the new type and target at once
          1: begin branch_type = 2'd2; target = {32'h0000_7001, 16'(random32())}; correct = 1'b0; end
          // confirmed, useful set
          2: begin branch_type = 2'd2; target = expected_target[i]; correct = 1'b1; end
          // first miss clears the useful bit only
          3: begin branch_type = 2'd3; target = {32'h0000_7002, 16'(random32())}; correct = 1'b0; end
          // second miss replaces type and target
          4: begin branch_type = 2'd3; target = {32'h0000_7002, ~expected_target[i][15:0]}; correct = 1'b0; end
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

  // Rewrites that change one bit. Every entry of a full set in each bank is rewritten in rounds,
  // and each round changes exactly one bit of the region pointer, the low target or the type, so
  // none of these writes may be released as unchanged. The region pointer runs 0, 1, 3, 7 and on
  // to 255, and filler regions bring the allocator to the next one.
  task automatic hazard_one_bit_rewrites();
    logic [47:0] address [4][16];
    logic [1:0]  branch_type [4][16];
    logic [15:0] low [4][16];
    int          ids [4][16];
    logic [31:0] upper;
    int          pointer;
    int          id;
    prediction_t prediction;

    upper = fresh_region();
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 4; b++) begin
        address[b][w] = branch_address(b, 100 + b, fresh_tag());
        branch_type[b][w] = 2'(random_below(4));
        low[b][w] = 16'(random32());
        offer_update(address[b][w], 2'(w / 4), branch_type[b][w], {upper, low[b][w]}, 1'b0, id);
      end
    end
    pointer = update_region[id];
    check(pointer == 0, $sformatf("one-bit rewrites start from region %0d, expected 0", pointer));
    settle(20);

    // rounds 0 to 7 set region bit n, 8 to 23 flip target bit n - 8, 24 and 25 flip type bit n - 24
    for (int round = 0; round < 26; round++) begin
      if (round < 8) begin
        pointer |= 1 << round;
        while (region_allocator != pointer) begin
          update(branch_address(0, 120, 33'h1_9000), 2'd3, 2'd0, {fresh_region(), 16'h0});
        end
        upper = fresh_region();
      end
      for (int w = 0; w < 16; w++) begin
        for (int b = 0; b < 4; b++) begin
          if (round >= 8 && round < 24) low[b][w][round - 8] = ~low[b][w][round - 8];
          if (round >= 24) branch_type[b][w][round - 24] = ~branch_type[b][w][round - 24];
          offer_update(address[b][w], 2'(w / 4), branch_type[b][w], {upper, low[b][w]}, 1'b0, id);
          if (round < 8) check(update_region[id] == pointer, $sformatf("round %0d: region %0d, expected %0d", round, update_region[id], pointer));
        end
      end
      settle(20);
      for (int w = 0; w < 16; w++) begin
        for (int b = 0; b < 4; b++) offer_lookup((w + b) % 2, address[b][w], 2'(w / 4), ids[b][w]);
      end
      settle(20);
      for (int w = 0; w < 16; w++) begin
        for (int b = 0; b < 4; b++) begin
          prediction = results[ids[b][w]];
          if (!prediction.hit || prediction.target != {upper, low[b][w]} || prediction.branch_type != branch_type[b][w]) begin
            fail($sformatf("one-bit rewrite round %0d: bank %0d way %0d expected type %0d target 0x%0h, got hit %0d type %0d 0x%0h",
                           round, b, w, branch_type[b][w], {upper, low[b][w]}, prediction.hit, prediction.branch_type, prediction.target));
          end
        end
      end
    end
  endtask

  task automatic test_hazards();
    logic [47:0] alias_address;
    cycle_limit = 30000;
    start_block();
    hazard_update_then_lookup();
    same_bank_traffic(300);
    hazard_port_conflict();
    hazard_lookup_and_update_one_set();

    // a high address nibble folds into the tag, so this address names the entry of the next one
    alias_address = branch_address(2, 77, 33'hD_0000, 4'h9);
    update(branch_address(2, 77, 33'hD_0000, 4'h0), 2'd0, 2'd1, {32'h0000_4B00, 16'h0404});
    settle();
    expect_hit(0, alias_address, 2'd0, {32'h0000_4B00, 16'h0404}, 2'd1, "tag folded with the high nibble");
    expect_miss(0, alias_address, 2'd1, "same tag, other thread");

    hazard_region_rewrite();
    build_working_set(64, 32'h0000_4C00, 32'h0000_4C01);
    hazard_update_ceiling();
    hazard_starvation();

    restart_core();
    hazard_useful_bit();
    restart_core();
    hazard_one_bit_rewrites();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Donor choice by predicted useful updates. Threads 2 and 3 miss in the first window only, so
  // both are donors at the third window end. Thread 3 has 16 useful updates in the second window
  // and thread 2 has two in the third, which with k = 2 gives Q3 = 3 and Q2 = 1, so thread 2
  // gives its highest way.
  task automatic quota_useful_donor();
    int apply_edge;

    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd200, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
    stream_stop[0] = 1'b0;
    stream_stop[1] = 1'b0;
    fork
      split_miss_stream(0, 2'd1, 0);
      split_miss_stream(1, 2'd2, 1, 2'd3);
    join_none
    wait_until_edge(apply_edge + 190);
    stream_stop[1] = 1'b1;

    wait_until_edge(apply_edge + 220);
    for (int i = 0; i < 16; i++) update(branch_address(i % 4, 80 + i, fresh_tag()), 2'd3, 2'd1, {32'h0000_7800, 16'(i)}, 1'b1);
    wait_until_edge(apply_edge + 420);
    for (int i = 0; i < 2; i++) update(branch_address(i % 4, 100 + i, fresh_tag()), 2'd2, 2'd1, {32'h0000_7800, 16'(i)}, 1'b1);

    wait_until_edge(apply_edge + 600 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "step from thread 2, the donor with fewer useful updates");
    expect_register(REG_QUOTA_STEPS, 32'h0000_0001, "one step by useful updates");
    write_register(REG_CTRL, 32'h0);
    stream_stop[0] = 1'b1;
    settle(10);
  endtask

  // ---------------------------------------------------------------------------------------------
  // quota: steps, rollback, floors and the apply check
  task automatic test_quota();
    int apply_edge;
    logic [31:0] steps;

    cycle_limit = 10000;
    start_block();

    // An apply in the middle of a window restarts it. Thread 1 misses only before that apply, so a
    // step to thread 1 at the next window end shows that the apply kept the window's counts.
    stream_stop[1] = 1'b0;
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd100, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
    fork
      miss_stream(1, 2'd2, 2, 1);
    join_none
    wait_until_edge(apply_edge + 90);
    stream_stop[1] = 1'b1;
    wait_until_edge(apply_edge + 200);
    stream_stop[0] = 1'b0;
    fork
      miss_stream(0, 2'd1, 1, 0);
    join_none
    wait_until_edge(apply_edge + 240);
    stream_stop[0] = 1'b1;
    settle(4);
    write_register(REG_CTRL, CTRL_QUOTA_ENABLE | CTRL_APPLY);
    apply_edge = last_write_edge + 1;
    wait_until_edge(apply_edge + 100 + 6);
    read_register(REG_CUR_MASK01, steps);
    $display("quota: after an apply in mid-window, CUR_MASK01 0x%08h (0x08f0000f if the apply kept the window's counts)", steps);
    write_register(REG_CTRL, 32'h0);
    core_reset(2);
    wait_core_ready();

    // thread 1 misses all the time; thread 2 misses in the first window only
    stream_stop[0] = 1'b0;
    stream_stop[1] = 1'b0;
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd200, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
    fork
      miss_stream(0, 2'd1, 1, 0);
      miss_stream(1, 2'd2, 2, 1);
    join_none
    wait_until_edge(apply_edge + 190);
    stream_stop[1] = 1'b1;
    wait_until_edge(apply_edge + 400 + 6);
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "no step while the donor's prediction is above its average");

    // the third window end takes thread 2's highest way for thread 1
    wait_until_edge(apply_edge + 600 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "step from thread 2 to thread 1");
    expect_register(REG_QUOTA_STEPS, 32'h0000_0001, "one step");
    expect_register(REG_STATUS, 32'h4, "step pending", 32'h4);

    // Quota control is off over the fourth window end, where the donor already misses far more
    // than the threshold of 20, so the step stays pending until the fifth rolls it back.
    write_register(REG_CTRL, 32'h0);
    wait_until_edge(apply_edge + 650);
    stream_stop[1] = 1'b0;
    fork
      miss_stream(1, 2'd2, 1, 1);
    join_none
    wait_until_edge(apply_edge + 800 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "no decision while quota control is off");
    expect_register(REG_STATUS, 32'h4, "the step stays pending while quota control is off", 32'h4);
    expect_register(REG_QUOTA_STEPS, 32'h0000_0001, "one step, no rollback yet");
    write_register(REG_CTRL, CTRL_QUOTA_ENABLE);
    wait_until_edge(apply_edge + 1000 + 6);
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "rollback to thread 2");
    expect_register(REG_QUOTA_STEPS, 32'h0001_0001, "one step and one rollback");
    expect_register(REG_STATUS, 32'h0, "no step pending after the rollback", 32'h4);
    write_register(REG_CTRL, 32'h0);
    stream_stop[1] = 1'b1;
    check_mask_invariant(DEFAULT_FLOORS, "after the rollback");

    // floors: thread 2 cannot give below four ways, then can give one above three
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, 32'h0104_0101, 32'd100, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
    wait_until_edge(apply_edge + 300 + 6);
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "floor of four ways on thread 2");
    expect_register(REG_QUOTA_STEPS, 32'h0001_0001, "no step below a floor");
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, 32'h0103_0101, 32'd100, 32'h0014_0002, CTRL_QUOTA_ENABLE, apply_edge);
    wait_until_edge(apply_edge + 100 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "step down to the floor of three ways");
    wait_until_edge(apply_edge + 300 + 6);
    expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "thread 2 held at its floor");
    read_register(REG_QUOTA_STEPS, steps);
    check(steps == 32'h0001_0002, $sformatf("QUOTA_STEPS 0x%08h after the floor run, expected 0x00010002", steps));
    check_mask_invariant(32'h0103_0101, "after the floor run");
    stream_stop[0] = 1'b1;
    write_register(REG_CTRL, 32'h0);
    settle(10);

    // the apply check: each bad set leaves everything as it was
    begin
      logic [31:0] bad [5][3];
      // overlapping masks
      bad[0] = '{32'h00F0_001F, DEFAULT_MASK23, DEFAULT_FLOORS};
      // a way left out
      bad[1] = '{32'h00F0_0007, DEFAULT_MASK23, DEFAULT_FLOORS};
      // a floor of 0
      bad[2] = '{DEFAULT_MASK01, DEFAULT_MASK23, 32'h0101_0100};
      // floors adding up to 17
      bad[3] = '{DEFAULT_MASK01, DEFAULT_MASK23, 32'h0504_0404};
      // a mask smaller than its floor
      bad[4] = '{DEFAULT_MASK01, DEFAULT_MASK23, 32'h0105_0101};
      for (int i = 0; i < 5; i++) begin
        apply_configuration(bad[i][0], bad[i][1], bad[i][2], 32'd100, 32'h0014_0002, 32'h0, apply_edge);
        expect_register(REG_STATUS, 32'h1, $sformatf("bad staged set %0d sets apply_error", i), 32'h1);
        expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, $sformatf("bad staged set %0d changes nothing", i));
      end
      // a window shorter than 16 cycles, with good masks and floors
      apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd15, 32'h0014_0002, 32'h0, apply_edge);
      expect_register(REG_STATUS, 32'h1, "a window of 15 cycles sets apply_error", 32'h1);
      expect_masks(16'h000F, 16'h08F0, 16'h0700, 16'hF000, "a window of 15 cycles changes nothing");
    end

    // base masks and floors through a good apply
    apply_configuration(32'h0F00_00FF, 32'hC000_3000, 32'h0101_0202, 32'd100, 32'h0014_0002, 32'h0, apply_edge);
    expect_masks(16'h00FF, 16'h0F00, 16'h3000, 16'hC000, "new base masks");
    check_mask_invariant(32'h0101_0202, "new base masks");
    // thread 0 now fills ways 0 to 7 of one set
    for (int i = 0; i < 8; i++) update(branch_address(3, 9, 33'hE_0000 + 33'(i)), 2'd0, 2'd1, {32'h0000_4D00, 16'(i)});
    settle();
    for (int i = 0; i < 8; i++) expect_hit(i % 2, branch_address(3, 9, 33'hE_0000 + 33'(i)), 2'd0, {32'h0000_4D00, 16'(i)}, 2'd1, "eight ways of thread 0");
    expect_occupancy(0, 8, "eight ways of thread 0");

    restart_core();
    quota_useful_donor();
  endtask

  // ---------------------------------------------------------------------------------------------
  // isolation: a way lent by a step, updates of the lent branch, rollback, and isolation cleared
  task automatic test_isolation();
    logic [47:0] branch [4];
    logic [47:0] target [4];
    logic [47:0] lent_to;
    logic [47:0] lent_target;
    logic [47:0] hidden [4];
    logic [47:0] hidden_target [4];
    int apply_edge;
    int hits;
    int switch_edge;
    prediction_t prediction;
    int ids [$];
    int id;

    cycle_limit = 7000;
    start_block();
    write_register(REG_CTRL, CTRL_ISOLATE);
    for (int w = 0; w < 4; w++) begin
      branch[w] = branch_address(0, 10, 33'hF_0000 + 33'(w));
      target[w] = {32'h0000_4E00, 16'(w * 8)};
      update(branch[w], 2'd0, 2'(w), target[w]);
    end
    lent_to = branch_address(0, 10, 33'hF_1000);
    lent_target = {32'h0000_4E00, 16'h0999};
    settle();
    for (int w = 0; w < 4; w++) expect_hit(w % 2, branch[w], 2'd0, target[w], 2'(w), "isolation, before the step");

    // Thread 1 misses on port 0 all along. On port 1 thread 0 misses in window 1 and then only
    // hits, so its prediction falls below its average and it lends its highest way at the third
    // window end.
    stream_stop[0] = 1'b0;
    apply_configuration(DEFAULT_MASK01, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd400, 32'h0014_0002, CTRL_ISOLATE | CTRL_QUOTA_ENABLE, apply_edge);
    fork
      miss_stream(0, 2'd1, 1, 0);
    join_none
    while (edge_count < apply_edge + 380) begin
      offer_lookup(1, branch_address(edge_count % 4, 11, 33'h1_7000_0000), 2'd0, id);
      cycles(1);
    end
    while (edge_count < apply_edge + 1180) begin
      offer_lookup(1, branch[edge_count % 4], 2'd0, id);
      cycles(2);
    end
    wait_until_edge(apply_edge + 1200 + 6);
    expect_masks(16'h0007, 16'h00F8, 16'h0F00, 16'hF000, "way 3 lent from thread 0 to thread 1");
    expect_register(REG_QUOTA_STEPS, 32'h0000_0001, "one step with isolation");

    // window 4, port 1 only: the lent branch misses, is removed and comes back in thread 0's ways
    note($sformatf("window 4 starts, apply at %0d", apply_edge));
    expect_empty_miss(1, branch[3], 2'd0, "lent way hidden by isolation");
    for (int i = 0; i < 40; i++) begin
      offer_lookup(1, branch_address(i % 4, 12, 33'h1_7000_0000), 2'd0, id);
    end
    update(branch[3], 2'd0, 2'd3, target[3]);
    settle();
    expect_occupancy(0, 3, "lent entry removed by its update");
    expect_miss(1, branch[3], 2'd0, "lent entry removed");
    update(lent_to, 2'd1, 2'd2, lent_target);
    update(branch[3], 2'd0, 2'd3, target[3]);
    settle();
    expect_hit(1, lent_to, 2'd1, lent_target, 2'd2, "thread 1 allocates in the lent way");
    expect_hit(1, branch[3], 2'd0, target[3], 2'd3, "lent branch back in thread 0's ways");
    hits = 0;
    for (int w = 0; w < 3; w++) begin
      lookup(1, branch[w], 2'd0, prediction);
      if (prediction.hit) begin
        hits++;
        check(prediction.target == target[w], "isolation: wrong target for a resident entry");
      end
    end
    check(hits == 2, $sformatf("isolation: %0d of three entries left after one was replaced", hits));
    expect_occupancy(0, 3, "after the lent branch came back");
    expect_occupancy(1, 1, "thread 1 in the lent way");
    note("window 4 work done");
    check(edge_count < apply_edge + 1590, "window 4 work ran past the window end");

    // thread 0 missed far more than the threshold of 20 in window 4, so the step rolls back
    wait_until_edge(apply_edge + 1600 + 6);
    stream_stop[0] = 1'b1;
    write_register(REG_CTRL, CTRL_ISOLATE);
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "way 3 rolled back to thread 0");
    expect_register(REG_QUOTA_STEPS, 32'h0001_0001, "one step and one rollback with isolation");
    settle(10);
    expect_hit(0, branch[3], 2'd0, target[3], 2'd3, "lent branch after the rollback, one match");
    expect_empty_miss(1, lent_to, 2'd1, "thread 1 entry left in a way it no longer owns");
    update(lent_to, 2'd1, 2'd2, lent_target);
    settle();
    expect_occupancy(1, 0, "thread 1 entry outside its ways removed");
    update(lent_to, 2'd1, 2'd2, lent_target);
    settle();
    expect_hit(1, lent_to, 2'd1, lent_target, 2'd2, "thread 1 entry back in its own ways");
    expect_occupancy(1, 1, "thread 1 entry back in its own ways");

    // second phase: way 2 of thread 0 moves to thread 1, then isolation is cleared in traffic
    for (int w = 0; w < 4; w++) begin
      hidden[w] = branch_address(1, 20, 33'hF_2000 + 33'(w));
      hidden_target[w] = {32'h0000_4E01, 16'(w)};
      update(hidden[w], 2'd0, 2'd1, hidden_target[w]);
    end
    settle();
    apply_configuration(32'h00F4_000B, DEFAULT_MASK23, DEFAULT_FLOORS, 32'd100000, DEFAULT_QUOTA_PARAM, CTRL_ISOLATE, apply_edge);
    settle(4);
    expect_masks(16'h000B, 16'h00F4, 16'h0F00, 16'hF000, "way 2 moved to thread 1 by an apply");
    expect_empty_miss(0, hidden[2], 2'd0, "entry in a way moved away, isolation on");
    ids.delete();
    stream_stop[2] = 1'b0;
    fork
      while (!stream_stop[2]) begin
        offer_lookup(0, hidden[2], 2'd0, id);
        ids.push_back(id);
      end
      while (!stream_stop[2]) begin
        offer_lookup(1, hidden[edge_count % 2], 2'd0, id);
        if (chance(30)) update(branch_address(2, 20 + random_below(4), 33'hF_3000), 2'd1, 2'd0, lent_target);
      end
      begin
        cycles(30);
        write_register(REG_CTRL, 32'h0);
        switch_edge = last_write_edge;
        cycles(30);
        stream_stop[2] = 1'b1;
      end
    join
    settle(10);
    foreach (ids[i]) begin
      int slot;
      prediction = results[ids[i]];
      // the prediction is sampled six edges after its read slot; a change at edge n governs slots after n
      slot = prediction.edge_sampled - 6;
      if (slot > switch_edge) begin
        check(prediction.hit && prediction.target == hidden_target[2], "isolation cleared: the entry still misses");
      end else begin
        check(!prediction.hit, "isolation on: the entry hit outside its thread's ways");
      end
    end
    expect_hit(1, hidden[2], 2'd0, hidden_target[2], 2'd1, "isolation off");
    write_register(REG_CTRL, CTRL_ISOLATE);
    expect_empty_miss(1, hidden[2], 2'd0, "isolation set again");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Parity in every way. A full set in every bank; one way at a time gets a flipped target bit,
  // is looked up and repaired, and the other ways keep hitting.
  task automatic parity_every_way();
    logic [47:0] address [4][16];
    logic [47:0] address_list [$];
    logic [1:0]  thread_list [$];
    logic [47:0] single;
    int id [2];
    int set;
    int way;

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
        update(address[b][way], 2'(way / 4), 2'd1, {32'h0000_7100, 16'(random32())});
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

    // A second parity error while a repair is pending. A stream of lookups holds the bank, so
    // the first repair cannot issue when the second error is reported, and the second error is
    // dropped until a later lookup finds it again.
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

  // Region repair behind new regions. A flipped region word is found by a prediction while
  // updates allocate new regions back to back; the repair takes the first region slot free of
  // them, zeroes the word in both tables and drops it from the filter.
  task automatic parity_region_repair();
    logic [47:0] branch;
    logic [47:0] target;
    logic [47:0] fresh_address [6];
    logic [47:0] fresh_target [6];
    int          id;
    int          lookup_id;
    int          region_index;
    prediction_t prediction;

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
    expect_register(REG_REGION_ERRORS, 32'd1, "one region error behind new regions");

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
    expect_hit(0, branch, 2'd0, target, 2'd1, "region written again behind new regions, port 0");
    expect_hit(1, branch, 2'd0, target, 2'd1, "region written again behind new regions, port 1");
    expect_register(REG_REGION_ERRORS, 32'd3, "no region error after the rewrite behind new regions");
  endtask

  // ---------------------------------------------------------------------------------------------
  // parity: a flipped entry bit, a flipped region bit, and allocate-then-lookup at the smallest gap
  task automatic test_parity();
    logic [47:0] entry;
    logic [47:0] entry_target;
    logic [47:0] regional;
    logic [47:0] regional_target;
    int region_index;
    int id;
    prediction_t prediction;
    int first_hit_gap;

    cycle_limit = 24000;
    start_block();

    // entry bit: bank 2, set 70 (half 1, word 6), thread 0 allocates way 0
    entry = branch_address(2, 70, 33'h1_1000);
    entry_target = {32'h0000_5100, 16'h1234};
    update(entry, 2'd0, 2'd2, entry_target);
    settle();
    expect_hit(0, entry, 2'd0, entry_target, 2'd2, "entry before the flip");
    expect_occupancy(0, 1, "entry before the flip");
    flip_bit(bank_macro(2, 70, 0), 6, macro_bit(0, 5));
    expect_empty_miss(1, entry, 2'd0, "entry with a parity error");
    settle();
    expect_register(REG_ENTRY_ERRORS, 32'd1, "one entry parity error");
    expect_occupancy(0, 0, "entry removed by the repair write");
    expect_empty_miss(0, entry, 2'd0, "entry after the repair");
    expect_register(REG_ENTRY_ERRORS, 32'd1, "no error from the repaired word");
    update(entry, 2'd0, 2'd2, entry_target);
    settle();
    expect_hit(1, entry, 2'd0, entry_target, 2'd2, "entry allocated again");
    expect_occupancy(0, 1, "entry allocated again");

    // region bit: table 0 serves port 0
    regional = branch_address(3, 12, 33'h1_2000);
    regional_target = {32'h0000_5200, 16'h5678};
    offer_update(regional, 2'd1, 2'd3, regional_target, 1'b0, id);
    region_index = update_region[id];
    settle();
    expect_hit(0, regional, 2'd1, regional_target, 2'd3, "region word before the flip");
    flip_bit("u_region0.u_macro", region_index, 10);
    lookup(0, regional, 2'd1, prediction);
    check(!prediction.hit && prediction.branch_type == 2'd3 && prediction.target == (regional_target ^ (48'h1 << 25)),
          $sformatf("flipped region word: got hit %0d type %0d target 0x%0h", prediction.hit, prediction.branch_type, prediction.target));
    settle();
    expect_register(REG_REGION_ERRORS, 32'd1, "one region error");
    // the repair wrote 0 into both tables: an invalid word counts, but is not repaired again
    lookup(1, regional, 2'd1, prediction);
    check(!prediction.hit && prediction.target == {32'h0, regional_target[15:0]} && prediction.branch_type == 2'd3,
          $sformatf("region word after the repair: got hit %0d target 0x%0h", prediction.hit, prediction.target));
    settle();
    expect_register(REG_REGION_ERRORS, 32'd2, "invalid region word counted");
    shadow_filter_drop(region_index);
    offer_update(regional, 2'd1, 2'd3, regional_target, 1'b0, id);
    check(update_region[id] != region_index, "the repaired region must be allocated again");
    settle();
    expect_hit(0, regional, 2'd1, regional_target, 2'd3, "region written again, port 0");
    expect_hit(1, regional, 2'd1, regional_target, 2'd3, "region written again, port 1");
    expect_register(REG_REGION_ERRORS, 32'd2, "no region error after the rewrite");
    expect_register(REG_ENTRY_ERRORS, 32'd1, "ENTRY_ERRORS unchanged by region errors");

    // Valid and thread bits set by a fault in an empty way give thread 3 an entry with bad parity.
    // Its repair is a victim event for thread 3, which holds no entry, so OCCUPANCY3 stays at 0.
    for (int entry_bit = 61; entry_bit <= 63; entry_bit++) flip_bit(bank_macro(1, 100, 9), 100 % 64, macro_bit(9, entry_bit));
    expect_empty_miss(0, branch_address(1, 100, 33'h0), 2'd3, "entry made by a fault");
    settle();
    expect_register(REG_ENTRY_ERRORS, 32'd2, "entry made by a fault counted");
    expect_occupancy(3, 0, "repair of an entry made by a fault");
    expect_empty_miss(1, branch_address(1, 100, 33'h0), 2'd3, "entry made by a fault, after its repair");
    settle();
    expect_register(REG_ENTRY_ERRORS, 32'd2, "no error after the repair");

    // allocate then look up, each with a new region, at gaps of 0 to 10 cycles
    first_hit_gap = -1;
    for (int gap = 0; gap <= 10; gap++) begin
      logic [47:0] fresh;
      logic [47:0] fresh_target;
      int lookup_id;
      fresh = branch_address(gap % 4, 30 + gap, 33'h1_3000 + 33'(gap));
      fresh_target = {fresh_region(), 16'(gap)};
      fork
        update(fresh, 2'd2, 2'd1, fresh_target);
        begin
          cycles(gap);
          offer_lookup(gap % 2, fresh, 2'd2, lookup_id);
        end
      join
      wait_prediction(lookup_id, prediction);
      if (prediction.hit) begin
        check(prediction.target == fresh_target, $sformatf("allocate then lookup, gap %0d: target 0x%0h", gap, prediction.target));
        if (first_hit_gap < 0) first_hit_gap = gap;
      end else begin
        check(first_hit_gap < 0, $sformatf("allocate then lookup, gap %0d: a miss after a hit at a smaller gap", gap));
      end
      if (gap >= 7) check(prediction.hit, $sformatf("allocate then lookup, gap %0d: miss", gap));
      if (gap <= 3) check(!prediction.hit, $sformatf("allocate then lookup, gap %0d: hit before the write", gap));
      settle();
    end
    $display("parity: smallest gap from update to lookup that hits: %0d cycles", first_hit_gap);

    restart_core();
    parity_every_way();
    restart_core();
    parity_region_repair();
  endtask

  // ---------------------------------------------------------------------------------------------
  // axi: every register, strobes, unmapped addresses and held handshakes
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] shadow [8'h00:8'h1C];
    logic [1:0]  response;
    logic [7:0]  writable [6];
    logic [7:0]  readonly [13];
    int start_b;
    int start_aw;

    cycle_limit = 6000;
    start_block();

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'h0, "CTRL reset value", defined_bits(REG_CTRL));
    expect_register(REG_STATUS, 32'h2, "STATUS after the sweep", 32'h7);
    expect_register(REG_BASE_MASK01, DEFAULT_MASK01, "BASE_MASK01 reset value");
    expect_register(REG_BASE_MASK23, DEFAULT_MASK23, "BASE_MASK23 reset value");
    expect_register(REG_FLOORS, DEFAULT_FLOORS, "FLOORS reset value", defined_bits(REG_FLOORS));
    expect_register(REG_WINDOW, DEFAULT_WINDOW, "WINDOW reset value", defined_bits(REG_WINDOW));
    expect_register(REG_QUOTA_PARAM, DEFAULT_QUOTA_PARAM, "QUOTA_PARAM reset value", defined_bits(REG_QUOTA_PARAM));
    expect_masks(16'h000F, 16'h00F0, 16'h0F00, 16'hF000, "reset values");
    for (int t = 0; t < 4; t++) expect_occupancy(t, 0, "reset value");
    expect_register(REG_ENTRY_ERRORS, 32'h0, "ENTRY_ERRORS reset value");
    expect_register(REG_REGION_ERRORS, 32'h0, "REGION_ERRORS reset value");
    expect_register(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL reset value");
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS reset value");
    expect_register(REG_QUOTA_STEPS, 32'h0, "QUOTA_STEPS reset value");

    // handshake timing on an idle bus
    axi_write(REG_WINDOW, 32'd4242, 4'hF, response, 0, 1'b1);
    axi_read(REG_WINDOW, data, response, 0, 1'b1);
    check(data == 32'd4242, "WINDOW write and read back");

    // byte strobes on every RW register; apply is kept clear here
    writable = '{REG_CTRL, REG_BASE_MASK01, REG_BASE_MASK23, REG_FLOORS, REG_WINDOW, REG_QUOTA_PARAM};
    for (int r = 0; r < 6; r++) begin
      read_register(writable[r], shadow[writable[r]]);
    end
    for (int pass = 0; pass < 10; pass++) begin
      for (int r = 0; r < 6; r++) begin
        logic [31:0] value;
        logic [3:0]  strobe;
        value = random32();
        strobe = pass < 4 ? 4'(1 << pass) : 4'(random_below(16));
        if (writable[r] == REG_CTRL) value &= ~CTRL_APPLY;
        axi_write(writable[r] | 8'(random_below(4)), value, strobe, response);
        check(response == RESP_OKAY, "RW register write answered SLVERR");
        shadow[writable[r]] = byte_merge(shadow[writable[r]], value, strobe);
        read_register(writable[r], data);
        expected = shadow[writable[r]] & defined_bits(writable[r]);
        check((data & defined_bits(writable[r])) == expected,
              $sformatf("register 0x%02h with strobe %b reads 0x%08h, expected 0x%08h", writable[r], strobe, data, expected));
        shadow[writable[r]] = data;
      end
    end

    // writes to read-only registers are ignored with OKAY
    readonly = '{REG_ID, REG_STATUS, REG_CUR_MASK01, REG_CUR_MASK23, REG_OCCUPANCY0, REG_OCCUPANCY0 + 8'h4, REG_OCCUPANCY0 + 8'h8,
                 REG_OCCUPANCY0 + 8'hC, REG_ENTRY_ERRORS, REG_REGION_ERRORS, REG_MBIST_FAIL, REG_MBIST_STATUS, REG_QUOTA_STEPS};
    for (int r = 0; r < 13; r++) begin
      logic [31:0] old_value;
      read_register(readonly[r], old_value);
      axi_write(readonly[r], 32'hFFFF_FFFF, 4'hF, response);
      check(response == RESP_OKAY, $sformatf("write to read-only 0x%02h answered %0d", readonly[r], response));
      read_register(readonly[r], data);
      check(data == old_value, $sformatf("write to read-only 0x%02h changed it to 0x%08h", readonly[r], data));
    end

    // unmapped addresses
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h4C : i == 1 ? 8'h4F : i == 2 ? 8'h80 : i == 3 ? 8'hFC : 8'(8'h50 + 4 * random_below(44));
      axi_write(address, 32'hDEAD_BEEF, 4'hF, response);
      check(response == RESP_SLVERR, $sformatf("write to unmapped 0x%02h answered %0d", address, response));
      axi_read(address, data, response);
      check(response == RESP_SLVERR && data == 32'h0, $sformatf("read of unmapped 0x%02h answered %0d with 0x%08h", address, response, data));
    end
    expect_register(REG_ID, ID_VALUE, "ID after unmapped writes");

    // held responses: bready and rready low for several bus cycles
    axi_write(REG_FLOORS, 32'h0202_0202, 4'hF, response, 5);
    check(response == RESP_OKAY, "write with a held response");
    axi_read(REG_FLOORS, data, response, 6);
    check(data == 32'h0202_0202 && response == RESP_OKAY, "read with a held response");

    // no new write is taken while a response waits
    start_aw = aw_handshakes;
    start_b = b_handshakes;
    bus_step();
    axi_awvalid = 1'b1;
    axi_awaddr = REG_WINDOW;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd111;
    axi_wstrb = 4'hF;
    axi_bready = 1'b0;
    while (aw_handshakes == start_aw) bus_step();
    axi_wdata = 32'd222;
    for (int i = 0; i < 5; i++) begin
      bus_step();
      check(!dut_axi_awready && !dut_axi_wready && dut_axi_bvalid, "a second write was taken while axi_bvalid waited");
    end
    axi_bready = 1'b1;
    while (aw_handshakes == start_aw + 1) bus_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (b_handshakes < start_b + 2) bus_step();
    axi_bready = 1'b0;
    expect_register(REG_WINDOW, 32'd222, "second write after a held response");

    // address without data is not taken
    bus_step();
    axi_awvalid = 1'b1;
    axi_awaddr = REG_WINDOW;
    for (int i = 0; i < 4; i++) begin
      bus_step();
      check(!dut_axi_awready, "axi_awready rose without axi_wvalid");
    end
    axi_awvalid = 1'b0;
    bus_step();

    // back to back, reads beside writes, with core traffic running
    build_working_set(32, 32'h0000_5300, 32'h0000_5301);
    stop_lookups = 1'b0;
    stop_updates = 1'b0;
    fork
      working_set_lookups(0);
      working_set_lookups(1);
      working_set_updates(40, 5);
      begin
        for (int i = 0; i < 12; i++) begin
          axi_write(REG_BASE_MASK01, 32'(i * 32'h0101_0101), 4'hF, response);
          check(response == RESP_OKAY, "back-to-back write");
        end
      end
      begin
        for (int i = 0; i < 16; i++) begin
          axi_read(REG_OCCUPANCY0 + 8'(4 * (i % 4)), data, response);
          check(response == RESP_OKAY, "back-to-back read");
        end
        stop_lookups = 1'b1;
        stop_updates = 1'b1;
      end
    join
    settle();
    expect_register(REG_BASE_MASK01, 32'(11 * 32'h0101_0101), "last of the back-to-back writes");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Replacement order. Every thread fills its ways of an even and an odd set in both halves of
  // every bank, touches them in a shuffled order and then allocates more tags, so each victim
  // comes from the pseudo-LRU tree.
  task automatic replacement_round(int ways [4], int extra, int first_set);
    logic [47:0] address [$];
    logic [1:0]  thread [$];
    logic [47:0] touch_address [$];
    logic [1:0]  touch_thread [$];
    int          sets [4];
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
            update(address[$], 2'(t), 2'(random_below(4)), {32'h0000_6100 + 32'(b), 16'(random32())});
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
    for (int i = 0; i < extra; i++) begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 4; t++) begin
          if (ways[t] == 0) continue;
          for (int b = 0; b < 4; b++) begin
            address.push_back(branch_address(b, sets[s], fresh_tag()));
            thread.push_back(2'(t));
            update(address[$], 2'(t), 2'(random_below(4)), {32'h0000_6200 + 32'(t), 16'(random32())});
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

  // Victims in several banks at one edge. Lookups hold two banks while their updates queue, so
  // both updates issue in the slot after the lookups stop; a third bank's update is offered at
  // a varying distance so that it sometimes meets them.
  task automatic hold_bank(int port, int bank, int slots);
    int id;
    for (int i = 0; i < slots; i++) begin
      offer_lookup(port, branch_address(bank, 100 + i % 20, 33'h1_7000 + 33'(i)), 2'(i % 4), id);
    end
  endtask

  task automatic fill_victims();
    int pairs [6][2];
    int third;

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
  // fill: one thread holds every way of every set, 8,192 entries
  task automatic fill_ways(int first_way, int ways, int tag_base);
    for (int w = 0; w < ways; w++) begin
      for (int set = 0; set < 128; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          update(branch_address(bank, set, 33'(tag_base + w)), 2'd0, 2'(w), {32'h0000_5400, 16'(set * 16 + first_way + w)});
        end
      end
    end
  endtask

  task automatic test_fill();
    int apply_edge;
    prediction_t prediction;
    cycle_limit = 60000;
    start_block();
    fill_victims();

    restart_core();
    replacement_round('{4, 4, 4, 4}, 3, 10);
    replacement_round('{4, 4, 4, 4}, 2, 37);

    // one thread with thirteen ways reaches the upper nodes of the tree
    apply_configuration(32'h2000_1FFF, 32'h8000_4000, DEFAULT_FLOORS, DEFAULT_WINDOW, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    cycles(8);
    replacement_round('{13, 1, 1, 1}, 4, 20);
    apply_configuration(32'h0008_FFF0, 32'h0002_0001, DEFAULT_FLOORS, DEFAULT_WINDOW, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    cycles(8);
    replacement_round('{12, 1, 1, 1}, 4, 50);
    restart_core();

    // thread 0 takes 13 ways, fills them, then moves to the other three
    apply_configuration(32'h2000_1FFF, 32'h8000_4000, DEFAULT_FLOORS, DEFAULT_WINDOW, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    expect_masks(16'h1FFF, 16'h2000, 16'h4000, 16'h8000, "thread 0 with 13 ways");
    fill_ways(0, 13, 32'h1_4000);
    settle();
    expect_occupancy(0, 13 * 512, "13 ways filled");
    apply_configuration(32'h0001_E000, 32'h1FFC_0002, DEFAULT_FLOORS, DEFAULT_WINDOW, DEFAULT_QUOTA_PARAM, 32'h0, apply_edge);
    expect_masks(16'hE000, 16'h0001, 16'h0002, 16'h1FFC, "thread 0 with ways 13 to 15");
    fill_ways(13, 3, 32'h1_5000);
    settle();
    expect_occupancy(0, 8192, "every entry held by thread 0");
    for (int t = 1; t < 4; t++) expect_occupancy(t, 0, "other threads after the fill");
    for (int i = 0; i < 32; i++) begin
      int set;
      int bank;
      int way;
      set = random_below(128);
      bank = random_below(4);
      way = random_below(16);
      lookup(i % 2, branch_address(bank, set, 33'(way < 13 ? 32'h1_4000 + way : 32'h1_5000 + way - 13)), 2'd0, prediction);
      check(prediction.hit && prediction.target == {32'h0000_5400, 16'(set * 16 + way)},
            $sformatf("fill: bank %0d set %0d way %0d got hit %0d 0x%0h", bank, set, way, prediction.hit, prediction.target));
    end
    // Replacing entries of a full block keeps the count. A fault clears the valid bit of way 13 in
    // the first set, so that update allocates without a victim and the count stays at 8,192.
    flip_bit(bank_macro(0, 0, 13), 0, macro_bit(13, 63));
    for (int i = 0; i < 40; i++) update(branch_address(i % 4, i, 33'h1_6000 + 33'(i)), 2'd0, 2'd0, {32'h0000_5400, 16'h0});
    settle();
    expect_occupancy(0, 8192, "full block after replacements");
  endtask

  // ---------------------------------------------------------------------------------------------
  // random: mixed traffic, resets, MBIST entry and configuration writes
  task automatic random_configuration();
    logic [1:0]  response;
    logic [31:0] data;
    int choice;
    choice = random_below(10);
    case (choice)
      0: axi_write(REG_CTRL, random32() & 32'h3, 4'hF, response);
      1: axi_write(REG_WINDOW, 32'(16 + random_below(300)), 4'(1 + random_below(15)), response);
      2: axi_write(REG_QUOTA_PARAM, {16'(random_below(40)), 14'h0, 2'(random_below(4))}, 4'hF, response);
      3: begin
        // a shuffled partition of the 16 ways, or sometimes a broken one
        logic [15:0] mask [4];
        mask = '{16'h0, 16'h0, 16'h0, 16'h0};
        for (int w = 0; w < 16; w++) mask[w < 4 ? w : random_below(4)][w] = 1'b1;
        if (chance(20)) begin
          int thread;
          int way;
          thread = random_below(4);
          way = random_below(16);
          mask[thread][way] = ~mask[thread][way];
        end
        axi_write(REG_BASE_MASK01, {mask[1], mask[0]}, 4'hF, response);
        axi_write(REG_BASE_MASK23, {mask[3], mask[2]}, 4'hF, response);
      end
      4: axi_write(REG_FLOORS, {8'(1 + random_below(2)), 8'(1 + random_below(2)), 8'(random_below(3)), 8'(1 + random_below(2))}, 4'hF, response);
      5, 6: axi_write(REG_CTRL, (random32() & 32'h3) | CTRL_APPLY, 4'h1, response);
      default: axi_read(8'(4 * random_below(20)), data, response);
    endcase
  endtask

  logic [47:0] pool_address [48];
  logic [1:0]  pool_thread [48];
  logic [47:0] pool_target [48];
  bit          random_stop;
  bit          axi_busy;
  bit          axi_hold;

  task automatic random_lookups(int port);
    int id;
    int i;
    while (!random_stop) begin
      i = random_below(48);
      if (chance(75)) offer_lookup(port, pool_address[i], pool_thread[i], id, 20000);
      else cycles(1 + random_below(3));
    end
  endtask

  task automatic random_updates();
    int id;
    int i;
    while (!random_stop) begin
      i = random_below(48);
      if (chance(35)) begin
        if (chance(10)) pool_target[i] = {32'h0000_5500 + 32'(random_below(12)), 16'(random32())};
        offer_update(pool_address[i], pool_thread[i], 2'(random_below(4)), pool_target[i], chance(60), id, 20000);
      end else begin
        cycles(1);
      end
    end
  endtask

  // configuration traffic stops while the reset process holds the bus
  task automatic random_bus();
    while (!random_stop) begin
      if (axi_hold) begin
        cycles(1);
        continue;
      end
      axi_busy = 1'b1;
      random_configuration();
      axi_busy = 1'b0;
      cycles(random_below(40));
    end
  endtask

  task automatic random_events(int run_cycles);
    while (edge_count < run_cycles) begin
      cycles(300 + random_below(900));
      case (random_below(6))
        0: core_reset(1 + random_below(4));
        1: begin
          axi_hold = 1'b1;
          while (axi_busy) cycles(1);
          bus_step();
          axi_aresetn = 1'b0;
          for (int i = random_below(3); i >= 0; i--) bus_step();
          axi_aresetn = 1'b1;
          axi_hold = 1'b0;
        end
        2: begin
          mbist_en = 1'b1;
          cycles(5 + random_below(60));
          mbist_en = 1'b0;
        end
        3: flip_bit(bank_macro(random_below(4), random_below(128), random_below(16)), random_below(64),
                    macro_bit(random_below(4), random_below(64)));
        4: flip_bit($sformatf("u_region%0d.u_macro", random_below(2)), random_below(16), random_below(34));
        default: cycles(1);
      endcase
    end
    random_stop = 1'b1;
  endtask

  task automatic test_random();
    cycle_limit = 12000;
    start_block();
    for (int i = 0; i < 48; i++) begin
      pool_address[i] = branch_address(random_below(4), random_below(3) * 50 + random_below(2), 33'h1_8000 + 33'(random_below(12)),
                                       4'(random_below(16)), 2'(random_below(4)));
      pool_thread[i] = 2'(random_below(4));
      pool_target[i] = {32'h0000_5500 + 32'(random_below(12)), 16'(random32())};
    end
    write_register(REG_WINDOW, 32'd150);
    write_register(REG_QUOTA_PARAM, 32'h0008_0001);
    write_register(REG_CTRL, CTRL_QUOTA_ENABLE | CTRL_APPLY);
    random_stop = 1'b0;
    axi_busy = 1'b0;
    axi_hold = 1'b0;
    fork
      random_lookups(0);
      random_lookups(1);
      random_updates();
      random_bus();
      random_events(7000);
    join
    lkp_valid[0] = 1'b0;
    lkp_valid[1] = 1'b0;
    upd_valid = 1'b0;
    wait_core_ready(3000);
    settle();
    $display("random: %0d lookups, %0d updates, %0d core resets", accepted_lookups, accepted_updates, core_reset_edges);
  endtask

  // One process a test. Verilator inlines every task into its caller, and a
  // single process holding all twelve tests took 14 minutes to compile.
  bit test_go = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mbist") begin
      test_mbist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "hazards") begin
      test_hazards();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "quota") begin
      test_quota();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "isolation") begin
      test_isolation();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "parity") begin
      test_parity();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "axi") begin
      test_axi();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fill") begin
      test_fill();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mbist_exit") begin
      test_mbist_exit();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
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
    if (!(test_name inside {"workload", "latency", "mbist", "resets", "hazards", "quota", "isolation", "parity", "axi",
                            "fill", "mbist_exit", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_go = 1'b1;
    wait (test_done);
    cycles(10);
    for (int p = 0; p < 2; p++) begin
      check(in_flight[p].size() == 0, $sformatf("%0d lookups on port %0d never got a prediction", in_flight[p].size(), p));
    end
    $display("bench: %0d cycles, %0d lookups, %0d predictions, %0d updates, latency %0d to %0d", edge_count, accepted_lookups, predictions_seen, accepted_updates,
             latency_min, latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
