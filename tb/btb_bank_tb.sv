`timescale 1ns / 1ps
// Testbench of the btb_bank partition alone, with its own entry, pseudo-LRU and repair model
module btb_bank_tb;

  // clock and run control
  real   period_ns = 1.0;
  string test_name = "replacement";
  int    seed = 1;
  logic  clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_REPAIR = 2'd2;

  // partition ports
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [1:0]  req_op = '0;
  logic        req_port = 1'b0;
  logic [6:0]  req_set = '0;
  logic [32:0] req_tag = '0;
  logic [1:0]  req_thread = '0;
  logic [1:0]  req_wr_type = '0;
  logic [15:0] req_wr_target = '0;
  logic [7:0]  req_wr_region = '0;
  logic        req_wr_correct = 1'b0;
  logic        rsp_valid;
  logic        rsp_port;
  logic        rsp_hit;
  logic [1:0]  rsp_type;
  logic [15:0] rsp_target_low;
  logic [7:0]  rsp_region;
  logic        rsp_write_skip;
  logic        repair_req;
  logic        evt_valid;
  logic [1:0]  evt_thread;
  logic        evt_victim_valid;
  logic [1:0]  evt_victim_thread;
  logic        evt_parity_error;
  logic [63:0] cfg_mask = 64'hF000_0F00_00F0_000F;
  logic        cfg_isolate = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [5:0]  bist_addr = '0;
  logic        bist_wdata = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic [7:0]  bist_fail;
  logic [7:0]  scan_out;

  btb_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_port          (req_port),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_thread        (req_thread),
    .req_wr_type       (req_wr_type),
    .req_wr_target     (req_wr_target),
    .req_wr_region     (req_wr_region),
    .req_wr_correct    (req_wr_correct),
    .rsp_valid         (rsp_valid),
    .rsp_port          (rsp_port),
    .rsp_hit           (rsp_hit),
    .rsp_type          (rsp_type),
    .rsp_target_low    (rsp_target_low),
    .rsp_region        (rsp_region),
    .rsp_write_skip    (rsp_write_skip),
    .repair_req        (repair_req),
    .evt_valid         (evt_valid),
    .evt_thread        (evt_thread),
    .evt_victim_valid  (evt_victim_valid),
    .evt_victim_thread (evt_victim_thread),
    .evt_parity_error  (evt_parity_error),
    .cfg_mask          (cfg_mask),
    .cfg_isolate       (cfg_isolate),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // failures
  int errors = 0;
  int edge_count = 0;
  int cycle_limit = 30000;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", edge_count, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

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

  // Expected outputs of one edge. Ports and threads count only with their valid bit.
  typedef struct packed {
    bit          rsp_valid;
    bit          rsp_port;
    bit          rsp_hit;
    logic [1:0]  rsp_type;
    logic [15:0] rsp_target_low;
    logic [7:0]  rsp_region;
    bit          rsp_write_skip;
    bit          evt_valid;
    logic [1:0]  evt_thread;
    bit          evt_victim_valid;
    logic [1:0]  evt_victim_thread;
    bit          evt_parity_error;
  } expect_t;

  expect_t expected [int];
  bit      repair_change [int];
  bit      repair_expected = 1'b0;
  bit      compare_enable = 1'b0;
  int      responses = 0;

  // Monitor. Outputs registered at edge e are compared in the cycle after it.
  always @(posedge clk) begin
    edge_count++;
    if (edge_count > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $finish;
    end
  end

  always @(negedge clk) begin : monitor
    expect_t want;
    want = expected.exists(edge_count) ? expected[edge_count] : '0;
    if (repair_change.exists(edge_count)) repair_expected = repair_change[edge_count];
    if (compare_enable) begin
      if (rsp_valid !== want.rsp_valid || rsp_hit !== want.rsp_hit || rsp_type !== want.rsp_type
          || rsp_target_low !== want.rsp_target_low || rsp_region !== want.rsp_region
          || (want.rsp_valid && rsp_port !== want.rsp_port)) begin
        fail($sformatf("response valid %b hit %b type %0d target 0x%04h region 0x%02h port %b, expected %b %b %0d 0x%04h 0x%02h %b",
                       rsp_valid, rsp_hit, rsp_type, rsp_target_low, rsp_region, rsp_port, want.rsp_valid, want.rsp_hit,
                       want.rsp_type, want.rsp_target_low, want.rsp_region, want.rsp_port));
      end
      if (rsp_write_skip !== want.rsp_write_skip) begin
        fail($sformatf("rsp_write_skip %b, expected %b", rsp_write_skip, want.rsp_write_skip));
      end
      if (evt_valid !== want.evt_valid || (want.evt_valid && evt_thread !== want.evt_thread)) begin
        fail($sformatf("allocation event %b thread %0d, expected %b thread %0d", evt_valid, evt_thread, want.evt_valid, want.evt_thread));
      end
      if (evt_victim_valid !== want.evt_victim_valid || (want.evt_victim_valid && evt_victim_thread !== want.evt_victim_thread)) begin
        fail($sformatf("victim event %b thread %0d, expected %b thread %0d", evt_victim_valid, evt_victim_thread,
                       want.evt_victim_valid, want.evt_victim_thread));
      end
      if (evt_parity_error !== want.evt_parity_error) begin
        fail($sformatf("evt_parity_error %b, expected %b", evt_parity_error, want.evt_parity_error));
      end
      if (repair_req !== repair_expected) begin
        fail($sformatf("repair_req %b, expected %b", repair_req, repair_expected));
      end
      if (scan_out !== 8'h00) fail("scan_out not 0");
      if (rsp_valid) responses++;
    end
  end

  // bank contents as the document defines them
  logic [63:0] memory [128][16];
  logic [14:0] tree [128];
  bit          repair_pending = 1'b0;
  int          repair_set = 0;
  int          repair_way = 0;
  int          next_slot = 0;

  function automatic logic [15:0] thread_mask(int thread);
    return cfg_mask[16 * thread +: 16];
  endfunction

  function automatic void touch(int set, int way);
    int node;
    int low;
    int span;
    node = 0;
    low = 0;
    span = 16;
    while (node < 15) begin
      if (way < low + span / 2) begin
        tree[set][node] = 1'b1;
        node = 2 * node + 1;
      end else begin
        tree[set][node] = 1'b0;
        low += span / 2;
        node = 2 * node + 2;
      end
      span /= 2;
    end
  endfunction

  function automatic int tree_victim(int set, logic [15:0] mask);
    int node;
    int low;
    int span;
    bit upper;
    node = 0;
    low = 0;
    span = 16;
    while (span > 1) begin
      upper = tree[set][node];
      if (upper && ((mask >> (low + span / 2)) & ((16'h1 << (span / 2)) - 1)) == 0) upper = 1'b0;
      if (!upper && ((mask >> low) & ((16'h1 << (span / 2)) - 1)) == 0) upper = 1'b1;
      if (upper) begin
        low += span / 2;
        node = 2 * node + 2;
      end else begin
        node = 2 * node + 1;
      end
      span /= 2;
    end
    return low;
  endfunction

  function automatic logic [63:0] make_entry(logic [1:0] thread, logic [1:0] kind, logic [7:0] region, bit useful, logic [32:0] tag,
                                             logic [15:0] target);
    logic [63:0] word;
    word = {1'b1, thread, kind, region, useful, tag, target, 1'b0};
    word[0] = ^word[63:1];
    return word;
  endfunction

  // Applies one access to the model at slot s and schedules the outputs of edge s+3.
  function automatic void model_access(int slot, logic [1:0] op, bit port, int set, logic [32:0] tag, logic [1:0] thread,
                                       logic [1:0] kind, logic [15:0] target, logic [7:0] region, bit correct);
    expect_t     want;
    logic [15:0] mask;
    logic [63:0] word;
    int          match_way;
    int          way;
    bit          bad;

    want = '0;
    mask = thread_mask(thread);
    match_way = -1;
    for (int w = 0; w < 16; w++) begin
      word = memory[set][w];
      if (word[63] && word[62:61] == thread && word[49:17] == tag) match_way = w;
    end

    if (op == OP_LOOKUP) begin
      want.rsp_valid = 1'b1;
      want.rsp_port = port;
      if (match_way >= 0 && (!cfg_isolate || mask[match_way])) begin
        word = memory[set][match_way];
        if (^word) begin
          want.evt_parity_error = 1'b1;
          if (!repair_pending) begin
            repair_pending = 1'b1;
            repair_set = set;
            repair_way = match_way;
            repair_change[slot + 4] = 1'b1;
          end
        end else begin
          want.rsp_hit = 1'b1;
          want.rsp_type = word[60:59];
          want.rsp_region = word[58:51];
          want.rsp_target_low = word[16:1];
          touch(set, match_way);
        end
      end
    end else if (op == OP_UPDATE) begin
      if (match_way >= 0 && cfg_isolate && !mask[match_way]) begin
        want.evt_victim_valid = 1'b1;
        want.evt_victim_thread = thread;
        memory[set][match_way] = '0;
      end else if (match_way >= 0) begin
        word = memory[set][match_way];
        bad = ^word;
        if (!bad && (correct ? word[50] : (!word[50] && word[60:59] == kind && word[58:51] == region && word[16:1] == target))) begin
          want.rsp_write_skip = 1'b1;
        end else if (correct || word[50]) begin
          memory[set][match_way] = make_entry(thread, word[60:59], word[58:51], correct, tag, word[16:1]);
        end else begin
          memory[set][match_way] = make_entry(thread, kind, region, 1'b0, tag, target);
        end
        touch(set, match_way);
      end else begin
        way = -1;
        for (int w = 15; w >= 0; w--) begin
          if (mask[w] && !memory[set][w][63]) way = w;
        end
        if (way < 0) way = tree_victim(set, mask);
        want.evt_valid = 1'b1;
        want.evt_thread = thread;
        if (memory[set][way][63]) begin
          want.evt_victim_valid = 1'b1;
          want.evt_victim_thread = memory[set][way][62:61];
        end
        memory[set][way] = make_entry(thread, kind, region, 1'b0, tag, target);
        touch(set, way);
      end
    end else begin
      word = memory[repair_set][repair_way];
      if (^word) begin
        if (word[63]) begin
          want.evt_victim_valid = 1'b1;
          want.evt_victim_thread = word[62:61];
        end
        memory[repair_set][repair_way] = '0;
      end else begin
        want.rsp_write_skip = 1'b1;
      end
      repair_pending = 1'b0;
      repair_change[slot] = 1'b0;
    end
    expected[slot + 3] = want;
  endfunction

  // One request in the slot that the rules allow: lookups may follow lookups in the next slot,
  // anything after an update, a repair or a lookup with a parity error waits for the write.
  task automatic issue(logic [1:0] op, bit port, int set, logic [32:0] tag, logic [1:0] thread, logic [1:0] kind = 2'd0,
                       logic [15:0] target = '0, logic [7:0] region = '0, bit correct = 1'b0);
    int slot;
    bit error_before;
    while (edge_count + 1 < next_slot) @(negedge clk);
    slot = edge_count + 1;
    req_valid = 1'b1;
    req_op = op;
    req_port = port;
    req_set = 7'(set);
    req_tag = tag;
    req_thread = thread;
    req_wr_type = kind;
    req_wr_target = target;
    req_wr_region = region;
    req_wr_correct = correct;
    error_before = repair_pending;
    model_access(slot, op, port, set, tag, thread, kind, target, region, correct);
    if (op != OP_LOOKUP || expected[slot + 3].evt_parity_error) begin
      next_slot = slot + 6;
    end else begin
      next_slot = slot + 1;
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_op = 2'(random_below(2));
    req_set = 7'(random32());
    req_tag = 33'(random32());
  endtask

  task automatic idle(int count);
    while (edge_count + 1 < next_slot) @(negedge clk);
    repeat (count) @(negedge clk);
  endtask

  // one bit of a stored way flipped, in the macro and in the model
  task automatic flip(int set, int way, int entry_bit);
    idle(2);
    btb_fault_pkg::flip_macro = $sformatf("u_ram_h%0d_q%0d.u_macro", set / 64, way / 4);
    btb_fault_pkg::flip_word = set % 64;
    btb_fault_pkg::flip_bit = 64 * (way % 4) + entry_bit;
    btb_fault_pkg::flip_pending = 1'b1;
    @(negedge clk);
    btb_fault_pkg::flip_pending = 1'b0;
    memory[set][way][entry_bit] = ~memory[set][way][entry_bit];
  endtask

  task automatic do_repair();
    issue(OP_REPAIR, 1'b0, 0, '0, '0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // BIST: one command a cycle, registered at the pins
  task automatic bist_pass(bit write, bit value, bit down = 1'b0);
    for (int a = 0; a < 64; a++) begin
      bist_ce = 1'b1;
      bist_we = write;
      bist_addr = 6'(down ? 63 - a : a);
      bist_wdata = value;
      bist_check = !write;
      bist_expect = value;
      @(negedge clk);
    end
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic march();
    bist_pass(1'b1, 1'b0);
    bist_pass(1'b0, 1'b0);
    bist_pass(1'b1, 1'b1);
    bist_pass(1'b0, 1'b1, 1'b1);
    bist_pass(1'b1, 1'b0, 1'b1);
    bist_pass(1'b0, 1'b0);
  endtask

  task automatic start_bank();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      check(bist_fail == 8'h00, $sformatf("bist_fail 0x%02h after reset", bist_fail));
      @(negedge clk);
    end

    // a march with a stuck bit fails, and after bist_clear a clean march passes
    bist_en = 1'b1;
    @(negedge clk);
    btb_fault_pkg::stuck_macro = "u_ram_h0_q2.u_macro";
    btb_fault_pkg::stuck_bit = 131;
    btb_fault_pkg::stuck_value = 1'b1;
    btb_fault_pkg::stuck_enable = 1'b1;
    march();
    check(bist_fail == 8'h04, $sformatf("bist_fail 0x%02h with a stuck bit in macro (0, 2), expected 0x04", bist_fail));
    btb_fault_pkg::stuck_enable = 1'b0;
    march();
    check(bist_fail == 8'h04, $sformatf("bist_fail 0x%02h not sticky", bist_fail));
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (3) @(negedge clk);
    check(bist_fail == 8'h00, $sformatf("bist_fail 0x%02h after bist_clear", bist_fail));
    march();
    check(bist_fail == 8'h00, $sformatf("bist_fail 0x%02h after a clean march", bist_fail));
    bist_en = 1'b0;
    repeat (4) @(negedge clk);

    // every word is 0 now
    for (int s = 0; s < 128; s++) begin
      tree[s] = '0;
      for (int w = 0; w < 16; w++) memory[s][w] = '0;
    end
    next_slot = edge_count + 2;
    compare_enable = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random traffic on a few sets: even and odd sets in both halves, tags that differ in every
  // bit, rewrites with and without upd_correct, flipped bits and repairs.
  int          traffic_sets [8] = '{3, 4, 61, 66, 67, 122, 123, 127};
  logic [32:0] tag_pool [8][4][24];

  function automatic void new_tags();
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 24; i++) tag_pool[s][t][i] = {1'(random32()), random32()};
      end
    end
  endfunction

  task automatic traffic(int count, int pool, int flip_percent);
    int s;
    int t;
    int i;
    int set;
    int way;
    for (int n = 0; n < count; n++) begin
      s = random_below(8);
      set = traffic_sets[s];
      t = random_below(4);
      i = random_below(pool);
      if (repair_pending && random_below(4) == 0) begin
        do_repair();
      end else if (random_below(100) < flip_percent) begin
        way = random_below(16);
        flip(set, way, 1 + random_below(63));
      end else if (random_below(2) == 0) begin
        issue(OP_LOOKUP, 1'(random32()), set, tag_pool[s][t][i], 2'(t));
      end else begin
        issue(OP_UPDATE, 1'b0, set, tag_pool[s][t][i], 2'(t), 2'(i % 4), (i % 3 == 0) ? 16'(i) : 16'(random32()),
              (i % 2 == 0) ? 8'(i) : 8'(random32()), 1'(random_below(2)));
      end
    end
    while (repair_pending) do_repair();
    idle(8);
  endtask

  // fill every set of the list, then touch each way once in a shuffled order and allocate more
  task automatic replacement_round(int pool);
    int order [$];
    int pick;
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < pool; i++) begin
          issue(OP_UPDATE, 1'b0, traffic_sets[s], tag_pool[s][t][i], 2'(t), 2'(i), 16'(random32()), 8'(random32()), 1'b0);
        end
      end
    end
    for (int n = 0; n < 8 * 4 * pool; n++) order.push_back(n);
    for (int n = order.size() - 1; n > 0; n--) begin
      pick = random_below(n + 1);
      {order[n], order[pick]} = {order[pick], order[n]};
    end
    foreach (order[n]) begin
      issue(OP_LOOKUP, 1'(n), traffic_sets[order[n] / (4 * pool)], tag_pool[order[n] / (4 * pool)][(order[n] / pool) % 4][order[n] % pool],
            2'((order[n] / pool) % 4));
    end
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++) begin
        for (int i = pool; i < 24; i++) begin
          issue(OP_UPDATE, 1'b0, traffic_sets[s], tag_pool[s][t][i], 2'(t), 2'(i), 16'(random32()), 8'(random32()), 1'b0);
          issue(OP_LOOKUP, 1'b1, traffic_sets[s], tag_pool[s][t][random_below(i)], 2'(t));
        end
      end
    end
    idle(8);
  endtask

  task automatic test_replacement();
    cycle_limit = 40000;
    start_bank();
    // one thread with thirteen ways, then the reset masks, then a wide mask at the top
    cfg_mask = 64'h8000_4000_2000_1FFF;
    idle(4);
    new_tags();
    replacement_round(13);
    cfg_mask = 64'hF000_0F00_00F0_000F;
    idle(4);
    new_tags();
    replacement_round(4);
    cfg_mask = 64'h0004_0002_0001_FFF8;
    idle(4);
    new_tags();
    replacement_round(13);
    traffic(600, 16, 0);
  endtask

  // every way of a full set gets a parity error, is looked up and repaired
  task automatic test_repairs();
    int set;
    cycle_limit = 40000;
    start_bank();
    cfg_mask = 64'h8000_4000_2000_1FFF;
    idle(4);
    new_tags();
    replacement_round(13);
    for (int s = 0; s < 8; s++) begin
      set = traffic_sets[s];
      for (int w = 0; w < 16; w++) begin
        logic [63:0] word;
        word = memory[set][w];
        flip(set, w, 1 + (w + s) % 16);
        issue(OP_LOOKUP, 1'(w), set, word[49:17], word[62:61]);
        idle(2);
        // a second error while the repair is pending is dropped
        if (w % 4 == 1) begin
          logic [63:0] other;
          other = memory[set][(w + 7) % 16];
          flip(set, (w + 7) % 16, 5);
          issue(OP_LOOKUP, 1'b0, set, other[49:17], other[62:61]);
          flip(set, (w + 7) % 16, 5);
        end
        if (repair_pending) do_repair();
        issue(OP_LOOKUP, 1'b1, set, word[49:17], word[62:61]);
        issue(OP_UPDATE, 1'b0, set, word[49:17], word[62:61], 2'd1, 16'(w), 8'(s), 1'b0);
      end
    end
    // a repair whose way was rewritten in between releases its write
    for (int w = 0; w < 16; w++) begin
      logic [63:0] word;
      set = traffic_sets[w % 8];
      word = memory[set][w];
      if (!word[63]) continue;
      flip(set, w, 3);
      issue(OP_LOOKUP, 1'b0, set, word[49:17], word[62:61]);
      issue(OP_UPDATE, 1'b0, set, word[49:17], word[62:61], 2'd2, 16'h1234, 8'h56, 1'b0);
      if (repair_pending) do_repair();
    end
    new_tags();
    traffic(1500, 20, 8);
    cfg_isolate = 1'b1;
    cfg_mask = 64'hF000_0F00_00F0_000F;
    idle(4);
    traffic(800, 20, 4);
  endtask

  // ---------------------------------------------------------------------------------------------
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
    if (test_name == "repairs") begin
      test_repairs();
      test_done = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    $display("bench: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"replacement", "repairs"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_go = 1'b1;
    wait (test_done);
    repeat (10) @(negedge clk);
    check(responses > 0, "no lookup response seen");
    $display("bench: %0d cycles, %0d lookup responses", edge_count, responses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
