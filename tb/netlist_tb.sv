`timescale 1ns / 1ps
// Netlist bench: scan shift, MBIST march and four-state reset on the partition netlist, or with
// BTB_TOP on the top netlist with the partition netlist in each bank. The test comes from +test.
module netlist_tb;
  import btb_fault_pkg::*;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_WINDOW = 64;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  string test_name = "scan";
  int    errors = 0;
  int    edge_count = 0;

  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b0;
  logic [7:0]       scan_in = '0;
  logic [7:0]       scan_out;

`ifdef BTB_TOP
  localparam int POINTS = 5;
  localparam string LEVEL = "iridium_btb";

  logic [1:0]       lkp_valid = '0;
  logic [1:0]       lkp_ready;
  logic [1:0][47:0] lkp_addr = '0;
  logic [1:0][1:0]  lkp_thread = '0;
  logic [1:0]       pred_valid;
  logic [1:0]       pred_hit;
  logic             upd_valid = 1'b0;
  logic             upd_ready;
  logic             aclken = 1'b0;
  logic             axi_aresetn = 1'b0;
  logic             axi_awvalid = 1'b0;
  logic             axi_awready;
  logic             axi_wvalid = 1'b0;
  logic             axi_wready;
  logic             axi_bvalid;
  logic             axi_arvalid = 1'b0;
  logic             axi_arready;
  logic [7:0]       axi_araddr = '0;
  logic             axi_rvalid;
  logic             axi_rready = 1'b0;
  logic [31:0]      axi_rdata;
  logic [1:0]       axi_rresp;
  logic             mbist_en = 1'b0;
  logic             mbist_start = 1'b0;
  logic             mbist_done;
  logic             mbist_fail;

  iridium_btb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lkp0_valid   (lkp_valid[0]),
    .lkp0_ready   (lkp_ready[0]),
    .lkp0_addr    (lkp_addr[0]),
    .lkp0_thread  (lkp_thread[0]),
    .lkp1_valid   (lkp_valid[1]),
    .lkp1_ready   (lkp_ready[1]),
    .lkp1_addr    (lkp_addr[1]),
    .lkp1_thread  (lkp_thread[1]),
    .pred0_valid  (pred_valid[0]),
    .pred0_hit    (pred_hit[0]),
    .pred0_type   (),
    .pred0_target (),
    .pred1_valid  (pred_valid[1]),
    .pred1_hit    (pred_hit[1]),
    .pred1_type   (),
    .pred1_target (),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_addr     (48'h0),
    .upd_thread   (2'd0),
    .upd_type     (2'd0),
    .upd_target   (48'h0),
    .upd_correct  (1'b0),
    .aclken       (aclken),
    .axi_aresetn  (axi_aresetn),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (8'h0),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (32'h0),
    .axi_wstrb    (4'h0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_bresp    (),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // scan streams at the partition boundaries and the block's outputs
  function automatic logic [CHAINS-1:0] point_value(int point);
    case (point)
      0: return dut.u_bank0.scan_in;
      1: return dut.u_bank1.scan_in;
      2: return dut.u_bank2.scan_in;
      3: return dut.u_bank3.scan_in;
      default: return scan_out;
    endcase
  endfunction

  function automatic string point_name(int point);
    if (point == POINTS - 1) return "scan_out";
    return $sformatf("u_bank%0d/scan_in", point);
  endfunction

  task automatic check_controls();
    for (int port = 0; port < 2; port++) begin
      known($sformatf("lkp%0d_ready", port), lkp_ready[port]);
      known($sformatf("pred%0d_valid", port), pred_valid[port]);
      known($sformatf("pred%0d_hit", port), pred_hit[port]);
    end
    known("upd_ready", upd_ready);
    known("axi_awready", axi_awready);
    known("axi_wready", axi_wready);
    known("axi_bvalid", axi_bvalid);
    known("axi_arready", axi_arready);
    known("axi_rvalid", axi_rvalid);
    known("mbist_done", mbist_done);
    known("mbist_fail", mbist_fail);
    for (int chain = 0; chain < CHAINS; chain++) begin
      known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  endtask

  // bus phase: aclken is high in every second cycle
  always @(negedge clk) aclken <= ~aclken;
`else
  localparam int POINTS = 1;
  localparam string LEVEL = "btb_bank";

  logic        req_valid = 1'b0;
  logic [1:0]  req_op = '0;
  logic [6:0]  req_set = '0;
  logic [32:0] req_tag = '0;
  logic        rsp_valid;
  logic        rsp_hit;
  logic        rsp_write_skip;
  logic        repair_req;
  logic        evt_valid;
  logic        evt_victim_valid;
  logic        evt_parity_error;
  logic        bist_en = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [5:0]  bist_addr = '0;
  logic [7:0]  bist_fail;

  btb_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_port          (1'b0),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_thread        (2'd0),
    .req_wr_type       (2'd1),
    .req_wr_target     (16'h1234),
    .req_wr_region     (8'd3),
    .req_wr_correct    (1'b0),
    .rsp_valid         (rsp_valid),
    .rsp_port          (),
    .rsp_hit           (rsp_hit),
    .rsp_type          (),
    .rsp_target_low    (),
    .rsp_region        (),
    .rsp_write_skip    (rsp_write_skip),
    .repair_req        (repair_req),
    .evt_valid         (evt_valid),
    .evt_thread        (),
    .evt_victim_valid  (evt_victim_valid),
    .evt_victim_thread (),
    .evt_parity_error  (evt_parity_error),
    .cfg_mask          (64'hF000_0F00_00F0_000F),
    .cfg_isolate       (1'b0),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (1'b0),
    .bist_check        (1'b0),
    .bist_expect       (1'b0),
    .bist_clear        (1'b0),
    .bist_fail         (bist_fail),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  function automatic logic [CHAINS-1:0] point_value(int point);
    return scan_out;
  endfunction

  function automatic string point_name(int point);
    return "scan_out";
  endfunction

  // The partition's scan_out is the lockup latch, which holds a data flop
  // outside shift, so it is no control output here; the top masks it.
  task automatic check_controls();
    known("rsp_valid", rsp_valid);
    known("rsp_hit", rsp_hit);
    known("rsp_write_skip", rsp_write_skip);
    known("repair_req", repair_req);
    known("evt_valid", evt_valid);
    known("evt_victim_valid", evt_victim_valid);
    known("evt_parity_error", evt_parity_error);
    for (int macro = 0; macro < 8; macro++) begin
      known($sformatf("bist_fail[%0d]", macro), bist_fail[macro]);
    end
  endtask
`endif

  always @(posedge clk) edge_count++;

  task automatic fail(string text);
    $display("netlist_tb: FAIL %s", text);
    errors++;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // scan: a random stream into every chain, compared at each observation point

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] observed [POINTS][MAX_CYCLES];

  // Latency at which a point's stream repeats the pattern, inverted once per flop when invert is
  // set and never otherwise; 0 when no latency fits.
  function automatic int latency(int point, int chain, int length, bit invert);
    int candidate;
    int k;
    bit flip;
    bit agrees;
    // Icarus crashes on variables declared inside these loops
    for (candidate = 1; candidate + MIN_WINDOW <= length; candidate++) begin
      flip = invert && candidate % 2 == 1;
      agrees = 1'b1;
      k = candidate;
      while (agrees && k < length) begin
        agrees = observed[point][k][chain] === (pattern[k - candidate][chain] ^ flip);
        k++;
      end
      if (agrees) return candidate;
    end
    return 0;
  endfunction

  function automatic int unknown_count(int point, int chain, int first, int length);
    int count;
    count = 0;
    for (int k = first; k < length; k++) begin
      if ($isunknown(observed[point][k][chain])) count++;
    end
    return count;
  endfunction

  task automatic test_scan();
    int length;
    int seed;
    int expected;
    int lengths [POINTS][CHAINS];
    int totals [POINTS];
    int plain;
    int segment;
    int bank_total;
    int alone;
    string line;

    length = 2000;
    seed = 1;
    void'($value$plusargs("cycles=%d", length));
    void'($value$plusargs("seed=%d", seed));
    if (length > MAX_CYCLES || length < 2 * MIN_WINDOW) begin
      fail($sformatf("+cycles=%0d outside %0d to %0d", length, 2 * MIN_WINDOW, MAX_CYCLES));
      return;
    end

    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int k = 0; k < length; k++) begin
      pattern[k] = $random(seed);
    end

    // drive after each falling edge, observe just before the next rising edge
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      #1 scan_in = pattern[k];
      #3;
      for (int point = 0; point < POINTS; point++) begin
        observed[point][k] = point_value(point);
      end
    end

    for (int point = 0; point < POINTS; point++) begin
      totals[point] = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lengths[point][chain] = latency(point, chain, length, 1'b1);
        totals[point] += lengths[point][chain];
        if (lengths[point][chain] == 0) begin
          plain = latency(point, chain, length, 1'b0);
          if (plain != 0) begin
            fail($sformatf("chain %0d at %s: the pattern returns after %0d cycles without the inversion of %0d flops",
                           chain, point_name(point), plain, plain));
          end else begin
            fail($sformatf("chain %0d at %s: the pattern never returns in %0d cycles (%0d unknown samples in the last %0d)",
                           chain, point_name(point), length, unknown_count(point, chain, length / 2, length),
                           length - length / 2));
          end
        end
      end
    end

    // segment lengths along each block chain
`ifdef BTB_TOP
    $display("scan: chain      top  u_bank0  u_bank1  u_bank2  u_bank3    total  scan_out");
`else
    $display("scan: chain    flops  scan_out");
`endif
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = $sformatf("scan: %5d", chain);
      for (int point = 0; point < POINTS; point++) begin
        segment = lengths[point][chain] - (point == 0 ? 0 : lengths[point - 1][chain]);
        line = {line, $sformatf("%9d", segment)};
      end
`ifdef BTB_TOP
      line = {line, $sformatf("%9d", lengths[POINTS - 1][chain])};
`endif
      if (lengths[POINTS - 1][chain] == 0) line = {line, "  no pattern"};
      else if (lengths[POINTS - 1][chain] % 2) line = {line, "  inverted"};
      else line = {line, "  as shifted in"};
      $display("%s", line);
    end

    // the first segment of each chain as stitched in the database, when given
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("chain_flops%0d=%%d", chain), expected) && lengths[0][chain] != 0 &&
          lengths[0][chain] != expected)
        fail($sformatf("chain %0d: the pattern reaches %s after %0d cycles, and the database stitches %0d flops",
                       chain, point_name(0), lengths[0][chain], expected));
    end

    // every scan flop of each netlist on exactly one chain
`ifdef BTB_TOP
    if (!$value$plusargs("top_flops=%d", expected)) fail("+top_flops missing");
    else if (totals[0] != expected)
      fail($sformatf("top segments hold %0d flops, the top netlist has %0d scan flops", totals[0], expected));
    if (!$value$plusargs("bank_flops=%d", expected)) fail("+bank_flops missing");
    for (int bank = 0; bank < 4; bank++) begin
      bank_total = totals[bank + 1] - totals[bank];
      if (bank_total != expected)
        fail($sformatf("u_bank%0d chains hold %0d flops, the partition netlist has %0d scan flops", bank, bank_total, expected));
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($value$plusargs($sformatf("bank_chain%0d=%%d", chain), alone) &&
            lengths[bank + 1][chain] - lengths[bank][chain] != alone) begin
          fail($sformatf("u_bank%0d chain %0d holds %0d flops, %0d in the partition alone", bank, chain,
                         lengths[bank + 1][chain] - lengths[bank][chain], alone));
        end
      end
    end
`else
    if (!$value$plusargs("flops=%d", expected)) fail("+flops missing");
    else if (totals[0] != expected)
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", totals[0], expected));
`endif
  endtask

  // ---------------------------------------------------------------------------------------------
  // four-state reset: every control output known from the reset state through the sweep

  bit checking = 1'b0;
  bit edge_unknown = 1'b0;
  int checked_edges = 0;
  int unknown_edges = 0;
  string reported [$];

  // the first unknown value of each output is reported
  task automatic known(string name, logic value);
    if (!$isunknown(value)) return;
    edge_unknown = 1'b1;
    foreach (reported[index]) begin
      if (reported[index] == name) return;
    end
    reported.push_back(name);
    fail($sformatf("%s is %b after edge %0d", name, value, edge_count));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      edge_unknown = 1'b0;
      check_controls();
      checked_edges++;
      if (edge_unknown) unknown_edges++;
    end
  end

`ifdef BTB_TOP
  bit last_edge_bus = 1'b0;
  int ar_handshakes = 0;
  int r_handshakes = 0;
  logic [31:0] last_rdata;

  always @(posedge clk) begin
    last_edge_bus = aclken;
    if (aclken && axi_arvalid && axi_arready) ar_handshakes++;
    if (aclken && axi_rvalid && axi_rready) begin
      r_handshakes++;
      last_rdata = axi_rdata;
    end
  end

  // next falling edge after a bus edge, where AXI inputs may change
  task automatic bus_step();
    @(negedge clk);
    while (!last_edge_bus) @(negedge clk);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    int start_ar;
    int start_r;
    start_ar = ar_handshakes;
    start_r = r_handshakes;
    bus_step();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    for (int waited = 0; ar_handshakes == start_ar; waited++) begin
      bus_step();
      if (waited > 20) begin
        fail($sformatf("AXI read of 0x%02h not accepted", address));
        break;
      end
    end
    axi_arvalid = 1'b0;
    for (int waited = 0; r_handshakes == start_r; waited++) begin
      bus_step();
      if (waited > 20) begin
        fail($sformatf("no AXI read data for 0x%02h", address));
        break;
      end
    end
    axi_rready = 1'b0;
    data = last_rdata;
  endtask

  // Both resets for three bus edges, with the outputs checked from the last reset cycle on.
  // Returns with the first edge that samples them high.
  task automatic reset_block(output int release_edge);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    cycles(6);
    checking = 1'b1;
    bus_step();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(negedge clk);
    release_edge = edge_count;
  endtask

  task automatic wait_ready(int limit, output int rise_edge);
    rise_edge = 0;
    for (int waited = 0; waited <= limit; waited++) begin
      if (lkp_ready === 2'b11 && upd_ready === 1'b1) begin
        rise_edge = edge_count;
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("the ports did not open within %0d cycles", limit));
  endtask

  int predictions [2] = '{0, 0};

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (pred_valid[port] === 1'b1) predictions[port]++;
    end
  end

  task automatic test_reset();
    int release_edge;
    int rise_edge;
    logic [31:0] status;

    reset_block(release_edge);
    wait_ready(300, rise_edge);
    $display("reset: ports open in the cycle after edge R+%0d", rise_edge - release_edge);
    if (rise_edge - release_edge != 260) fail("the ports must open in the cycle after edge R+260");

    // one lookup on each port and a register read, still checked
    lkp_addr[0] = 48'h0000_1234_5670;
    lkp_addr[1] = 48'h0000_1234_5674;
    lkp_valid = 2'b11;
    @(negedge clk);
    lkp_valid = 2'b00;
    axi_read(8'h08, status);
    if (status !== 32'h2) fail($sformatf("STATUS reads 0x%08h after the sweep, expected 0x00000002", status));
    cycles(16);
    for (int port = 0; port < 2; port++) begin
      if (predictions[port] != 1) fail($sformatf("%0d predictions on port %0d, expected 1", predictions[port], port));
    end
    checking = 1'b0;
    $display("reset: %0d edges checked, %0d with an unknown control output", checked_edges, unknown_edges);
  endtask

  // ---------------------------------------------------------------------------------------------
  // MBIST: a march on good macros, then one with a stuck bit planted in one macro model

  task automatic march(string label, logic [31:0] expect_fail_bits, logic [31:0] expect_status);
    int start_edge;
    int done_edge;
    int rise_edge;
    bit fail_seen;
    logic [31:0] value;

    mbist_en = 1'b1;
    cycles(16);
    mbist_start = 1'b1;
    @(negedge clk);
    start_edge = edge_count;
    mbist_start = 1'b0;
    done_edge = 0;
    fail_seen = 1'b0;
    for (int waited = 0; waited < 4200; waited++) begin
      if (mbist_done === 1'b1) begin
        done_edge = edge_count + 1;
        break;
      end
      if (mbist_fail !== 1'b0 && !fail_seen) begin
        fail_seen = 1'b1;
        fail($sformatf("%s: mbist_fail is %b before mbist_done, after edge %0d", label, mbist_fail, edge_count));
      end
      @(negedge clk);
    end
    if (done_edge == 0) begin
      fail($sformatf("%s: mbist_done did not rise within 4,200 cycles of the start edge", label));
    end else begin
      $display("mbist: %s: mbist_done first sampled high %0d edges after the start edge, mbist_fail %b",
               label, done_edge - start_edge, mbist_fail);
      if (done_edge - start_edge != 2566) fail($sformatf("%s: march took %0d cycles, expected 2566", label, done_edge - start_edge));
      if (mbist_fail !== (expect_status[1] ? 1'b1 : 1'b0))
        fail($sformatf("%s: mbist_fail is %b with mbist_done, expected %b", label, mbist_fail, expect_status[1]));
    end
    axi_read(8'h40, value);
    $display("mbist: %s: MBIST_FAIL 0x%08h", label, value);
    if (value !== expect_fail_bits) fail($sformatf("%s: MBIST_FAIL reads 0x%08h, expected 0x%08h", label, value, expect_fail_bits));
    axi_read(8'h44, value);
    $display("mbist: %s: MBIST_STATUS 0x%08h", label, value);
    if (value !== expect_status) fail($sformatf("%s: MBIST_STATUS reads 0x%08h, expected 0x%08h", label, value, expect_status));

    // leaving MBIST resets the core and sweeps again
    mbist_en = 1'b0;
    cycles(2);
    wait_ready(300, rise_edge);
  endtask

  task automatic test_mbist();
    int release_edge;
    int rise_edge;
    int bank;
    int half;
    int quarter;
    int fault_bit;
    int fault_value;

    bank = 1;
    half = 1;
    quarter = 2;
    fault_bit = 77;
    fault_value = 1;
    void'($value$plusargs("fault_bank=%d", bank));
    void'($value$plusargs("fault_half=%d", half));
    void'($value$plusargs("fault_quarter=%d", quarter));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));

    reset_block(release_edge);
    wait_ready(300, rise_edge);
    march("good macros", 32'h0, 32'h1);

    // Icarus assigns package variables only by their imported names
    stuck_macro = $sformatf("u_bank%0d.u_ram_h%0d_q%0d.u_macro", bank, half, quarter);
    stuck_bit = fault_bit;
    stuck_value = fault_value[0];
    stuck_enable = 1'b1;
    march($sformatf("bit %0d of %s stuck at %0d", fault_bit, stuck_macro, fault_value),
          32'h1 << (8 * bank + 4 * half + quarter), 32'h3);
    stuck_enable = 1'b0;
    checking = 1'b0;
    $display("mbist: %0d edges checked, %0d with an unknown control output", checked_edges, unknown_edges);
  endtask
`else
  task automatic test_reset();
    int release_edge;
    int responses;

    rst_n = 1'b0;
    cycles(4);
    checking = 1'b1;
    rst_n = 1'b1;
    @(negedge clk);
    release_edge = edge_count;
    cycles(8);

    // the top's zeroing sweep, through the BIST commands
    bist_en = 1'b1;
    bist_ce = 1'b1;
    bist_we = 1'b1;
    for (int word = 0; word < 64; word++) begin
      bist_addr = 6'(word);
      @(negedge clk);
    end
    bist_en = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    cycles(8);

    // a lookup and an update of one set, still checked
    responses = 0;
    req_valid = 1'b1;
    req_op = 2'd0;
    req_set = 7'd5;
    req_tag = 33'h1_2345_6789;
    @(negedge clk);
    req_op = 2'd1;
    @(negedge clk);
    req_valid = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (rsp_valid === 1'b1) responses++;
      @(negedge clk);
    end
    if (responses != 1) fail($sformatf("%0d lookup responses, expected 1", responses));
    checking = 1'b0;
    $display("reset: %0d edges checked, %0d with an unknown control output", checked_edges, unknown_edges);
  endtask
`endif

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("netlist_tb: %s on the %s netlist", test_name, LEVEL);
    if (test_name == "scan") test_scan();
    else if (test_name == "reset") test_reset();
`ifdef BTB_TOP
    else if (test_name == "mbist") test_mbist();
`endif
    else fail($sformatf("no test %s at this level", test_name));
    if (errors == 0) $display("netlist_tb: PASS %s", test_name);
    else $display("netlist_tb: FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
