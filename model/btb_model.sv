// Reference model of iridium_btb for the testbench scoreboard.
// We keep the state that the interface document defines and step all of it
// once per rising edge of clk in one process. Internal state uses blocking
// assignments, and the outputs are loaded with nonblocking ones so that they
// change in the same region as the design's flops.

// Blocking assignments are the point of a sequential model. The scan inputs and
// the upper bits of the fault package's integers are not used.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module btb_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lkp0_valid,
  output logic        lkp0_ready,
  input  logic [47:0] lkp0_addr,
  input  logic [1:0]  lkp0_thread,
  input  logic        lkp1_valid,
  output logic        lkp1_ready,
  input  logic [47:0] lkp1_addr,
  input  logic [1:0]  lkp1_thread,

  output logic        pred0_valid,
  output logic        pred0_hit,
  output logic [1:0]  pred0_type,
  output logic [47:0] pred0_target,
  output logic        pred1_valid,
  output logic        pred1_hit,
  output logic [1:0]  pred1_type,
  output logic [47:0] pred1_target,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:0] upd_addr,
  input  logic [1:0]  upd_thread,
  input  logic [1:0]  upd_type,
  input  logic [47:0] upd_target,
  input  logic        upd_correct,

  input  logic        aclken,
  input  logic        axi_aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Constants

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_REPAIR = 2'd2;
  localparam logic [1:0] OP_NONE   = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4254_0100;
  localparam logic [63:0] DEFAULT_MASKS = 64'hF000_0F00_00F0_000F;
  localparam logic [23:0] DEFAULT_WINDOW = 24'd100_000;
  localparam logic [1:0]  DEFAULT_K = 2'd2;
  localparam logic [15:0] DEFAULT_THRESHOLD = 16'd64;

  localparam int SWEEP_READY = 261;    // edges R to R+260
  localparam int MARCH_LENGTH = 2565;  // done at S+2,565
  // March operation i acts on the macros at edge S+2+i, the bank macros in the
  // first 640 operations. Only a flip planted during a march depends on this.
  localparam int MARCH_LEAD = 2;
  localparam int URGENT_AGE = 32;

  // Records

  typedef struct packed {
    logic          valid;
    logic [1:0]    op;
    logic          port;
    logic [6:0]    set;
    logic [32:0]   tag;
    logic [1:0]    thread;
    logic [1:0]    wr_type;
    logic [15:0]   wr_target;
    logic [7:0]    wr_region;
    logic          wr_correct;
    logic [15:0]   mask;
    logic          isolate;
    logic [1023:0] data;
    logic          write;
    logic [1:0]    write_quarter;
    logic [255:0]  write_word;
    logic [3:0]    repair_way;
  } access_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  thread;
    logic        entry_hit;
    logic [1:0]  branch_type;
    logic [15:0] target_low;
    logic [7:0]  region;
    logic [33:0] region_word;
  } lookup_t;

  typedef struct packed {
    logic [1:0]  bank;
    logic [6:0]  set;
    logic [32:0] tag;
    logic [1:0]  thread;
    logic [1:0]  branch_type;
    logic [15:0] target_low;
    logic [7:0]  region;
    logic        correct;
    logic [5:0]  age;
  } update_t;

  // Macro contents

  logic [255:0] bank_memory [4][2][4][64];
  logic [33:0]  region_memory [2][256];
  string        bank_macro_name [4][2][4];
  string        region_macro_name [2];

  // Bank state

  logic [14:0] plru [4][128];
  access_t     bank_flight [4][6];   // second index: edges since the read slot
  logic        bank_repair_valid [4];
  logic        bank_repair_seen [4];   // the top's copy of repair_req
  logic [6:0]  bank_repair_set [4];
  logic [3:0]  bank_repair_way [4];
  logic        bank_report_valid [4];
  logic [6:0]  bank_report_set [4];
  logic [3:0]  bank_report_way [4];

  // Lookup ports

  logic        lookup_held [2];
  logic [47:0] lookup_held_addr [2];
  logic [1:0]  lookup_held_thread [2];
  logic [2:0]  lookup_wait [2];
  logic        tie;
  lookup_t     port_flight [2][7];   // second index: edges since the read slot

  // Update input register and queue

  logic        update_held;
  logic [47:0] update_held_addr;
  logic [47:0] update_held_target;
  logic [1:0]  update_held_thread;
  logic [1:0]  update_held_type;
  logic        update_held_correct;
  update_t     queue [8];
  int          queue_count;

  // Region filter, allocator and table writes

  logic        filter_valid [8];
  logic [31:0] filter_upper [8];
  logic [7:0]  filter_index [8];
  logic [2:0]  filter_next;
  logic [7:0]  region_allocator;
  logic        new_region_valid;
  logic [7:0]  new_region_index;
  logic [33:0] new_region_word;
  logic        region_repair_valid;
  logic [7:0]  region_repair_index;
  logic        region_write_valid [5];
  logic [7:0]  region_write_index [5];
  logic [33:0] region_write_word [5];

  // Slot plan for the coming cycle

  logic        plan_region_new;
  logic        plan_region_repair;
  logic        plan_lookup [2];
  logic        plan_tie_flip;
  logic [1:0]  plan_bank_op [4];
  int          plan_queue_slot [4];

  // Counters

  int          occupancy [4];
  int          occupancy_pending [4];
  int          occupancy_late [2][4];
  int          entry_errors;
  int          entry_errors_pending;
  int          entry_errors_late;
  int          region_errors;
  int          misses_pending [4];
  logic        useful_stage_valid [2];
  logic [1:0]  useful_stage_thread [2];

  // Core reset, sweep and ready

  int          sweep_timer;
  logic        core_ready;
  logic        update_ready;
  logic        mbist_en_previous;
  logic        reset_registered;
  logic        exit_registered;

  // Configuration: staged and active values

  logic        isolate;
  logic        quota_enable;
  logic        apply_pending;
  logic        apply_error;
  logic [15:0] staged_mask [4];
  logic [4:0]  staged_floor [4];
  logic [23:0] staged_window;
  logic [1:0]  staged_k;
  logic [15:0] staged_threshold;
  logic [15:0] active_mask [4];
  logic [4:0]  active_floor [4];
  logic [23:0] active_window;
  logic [1:0]  active_k;
  logic [15:0] active_threshold;

  // Quota controller

  logic [15:0] current_mask [4];
  logic [23:0] window_count;
  int          window_misses [4];
  int          window_useful [4];
  int          predicted_misses [4];
  int          average_misses [4];
  int          predicted_useful [4];
  logic        step_pending;
  logic [1:0]  step_donor;
  logic [1:0]  step_recipient;
  logic [3:0]  step_way;
  int          step_misses_before;
  int          decision_countdown;
  logic [1:0]  decision_kind;         // 1 step, 2 rollback, 3 clear the record
  logic [1:0]  decision_donor;
  logic [1:0]  decision_recipient;
  logic [3:0]  decision_way;
  int          decision_misses;
  logic [15:0] quota_steps;
  logic [15:0] quota_rollbacks;

  // MBIST

  int          idle_count;
  logic        march_active;
  logic        march_taken;
  int          march_time;
  logic [31:0] march_bank_fail;
  logic [1:0]  march_region_fail;
  logic        mbist_done_state;
  logic        mbist_fail_state;
  logic [31:0] result_fail;
  logic [3:0]  result_status;

  // AXI4-Lite

  logic        awready_state;
  logic        wready_state;
  logic        bvalid_state;
  logic [1:0]  bresp_state;
  logic        arready_state;
  logic        rvalid_state;
  logic [31:0] rdata_state;
  logic [1:0]  rresp_state;

  // Output registers

  logic        lookup_ready [2];
  lookup_t     prediction [2];

  // Address fields and entry helpers

  function automatic logic [1:0] address_bank(logic [47:0] address);
    return address[3:2];
  endfunction

  function automatic logic [6:0] address_set(logic [47:0] address);
    return address[10:4];
  endfunction

  function automatic logic [32:0] address_tag(logic [47:0] address);
    return address[43:11] ^ {address[47:44], 29'b0};
  endfunction

  function automatic logic [63:0] with_parity(logic [63:0] entry);
    logic [63:0] result;
    result = entry;
    result[0] = ^entry[63:1];
    return result;
  endfunction

  function automatic int count_ones(logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += int'(value[i]);
    return count;
  endfunction

  // Pseudo-LRU tree

  function automatic logic [14:0] plru_touch(logic [14:0] state, int way);
    int node;
    logic upper;
    node = 0;
    for (int level = 0; level < 4; level++) begin
      upper = way[3 - level];
      state[node] = ~upper;
      node = 2 * node + 1 + int'(upper);
    end
    return state;
  endfunction

  function automatic int plru_victim(logic [14:0] state, logic [15:0] mask);
    int node;
    int low;
    int span;
    logic upper;
    logic [15:0] lower_ways;
    logic [15:0] upper_ways;
    node = 0;
    low = 0;
    span = 16;
    for (int level = 0; level < 4; level++) begin
      span = span / 2;
      lower_ways = 16'(((32'd1 << span) - 1) << low);
      upper_ways = 16'(((32'd1 << span) - 1) << (low + span));
      upper = state[node];
      if (upper && (mask & upper_ways) == 16'b0) upper = 1'b0;
      else if (!upper && (mask & lower_ways) == 16'b0) upper = 1'b1;
      if (upper) low += span;
      node = 2 * node + 1 + int'(upper);
    end
    return low;
  endfunction

  // Macro access with the planted faults

  function automatic logic [255:0] read_bank_macro(int bank, int half, int quarter, int word);
    logic [255:0] data;
    int bit_index;
    data = bank_memory[bank][half][quarter][word];
    bit_index = btb_fault_pkg::stuck_bit;
    if (btb_fault_pkg::stuck_enable &&
        names_macro(bank_macro_name[bank][half][quarter], btb_fault_pkg::stuck_macro)) begin
      data[bit_index] = btb_fault_pkg::stuck_value;
    end
    return data;
  endfunction

  function automatic logic [33:0] read_region_macro(int copy, int word);
    logic [33:0] data;
    int bit_index;
    data = region_memory[copy][word];
    bit_index = btb_fault_pkg::stuck_bit;
    if (btb_fault_pkg::stuck_enable &&
        names_macro(region_macro_name[copy], btb_fault_pkg::stuck_macro)) begin
      data[bit_index] = btb_fault_pkg::stuck_value;
    end
    return data;
  endfunction

  // The bench may name a macro by a short suffix or by its full path.
  function automatic logic names_macro(string model_name, string given);
    return btb_fault_pkg::path_matches(model_name, given) || btb_fault_pkg::path_matches(given, model_name);
  endfunction

  task automatic apply_flips();
    int word;
    int bit_index;
    if (!btb_fault_pkg::flip_pending) return;
    word = btb_fault_pkg::flip_word;
    bit_index = btb_fault_pkg::flip_bit;
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++)
        for (int q = 0; q < 4; q++)
          if (names_macro(bank_macro_name[b][h][q], btb_fault_pkg::flip_macro))
            bank_memory[b][h][q][word][bit_index] =
              ~bank_memory[b][h][q][word][bit_index];
    for (int p = 0; p < 2; p++)
      if (names_macro(region_macro_name[p], btb_fault_pkg::flip_macro))
        region_memory[p][word][bit_index] =
          ~region_memory[p][word][bit_index];
  endtask

  initial begin
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++)
        for (int q = 0; q < 4; q++)
          bank_macro_name[b][h][q] = $sformatf("dut.u_bank%0d.u_ram_h%0d_q%0d.u_macro", b, h, q);
    for (int p = 0; p < 2; p++)
      region_macro_name[p] = $sformatf("dut.u_region%0d.u_macro", p);
  end

  // Register file

  function automatic logic register_mapped(logic [7:0] address);
    return address[7:2] <= 6'h12;
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address[7:2])
      6'h00: return ID_VALUE;
      6'h01: return {30'b0, quota_enable, isolate};
      6'h02: return {29'b0, step_pending, core_ready, apply_error};
      6'h03: return {staged_mask[1], staged_mask[0]};
      6'h04: return {staged_mask[3], staged_mask[2]};
      6'h05: return {3'b0, staged_floor[3], 3'b0, staged_floor[2], 3'b0, staged_floor[1], 3'b0, staged_floor[0]};
      6'h06: return {8'b0, staged_window};
      6'h07: return {staged_threshold, 14'b0, staged_k};
      6'h08: return {current_mask[1], current_mask[0]};
      6'h09: return {current_mask[3], current_mask[2]};
      6'h0A: return {18'b0, 14'(occupancy[0])};
      6'h0B: return {18'b0, 14'(occupancy[1])};
      6'h0C: return {18'b0, 14'(occupancy[2])};
      6'h0D: return {18'b0, 14'(occupancy[3])};
      6'h0E: return {16'b0, 16'(entry_errors)};
      6'h0F: return {16'b0, 16'(region_errors)};
      6'h10: return result_fail;
      6'h11: return {28'b0, result_status};
      6'h12: return {quota_rollbacks, quota_steps};
      default: return 32'b0;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i]) result[8 * i +: 8] = data[8 * i +: 8];
    return result;
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    case (address[7:2])
      6'h01: begin
        if (strobe[0]) begin
          isolate = data[0];
          quota_enable = data[1];
          if (data[2]) apply_pending = 1'b1;
        end
      end
      6'h03: begin
        value = merge_bytes({staged_mask[1], staged_mask[0]}, data, strobe);
        {staged_mask[1], staged_mask[0]} = value;
      end
      6'h04: begin
        value = merge_bytes({staged_mask[3], staged_mask[2]}, data, strobe);
        {staged_mask[3], staged_mask[2]} = value;
      end
      6'h05: begin
        value = merge_bytes(register_value(address), data, strobe);
        for (int t = 0; t < 4; t++) staged_floor[t] = value[8 * t +: 5];
      end
      6'h06: begin
        value = merge_bytes(register_value(address), data, strobe);
        staged_window = value[23:0];
      end
      6'h07: begin
        value = merge_bytes(register_value(address), data, strobe);
        staged_k = value[1:0];
        staged_threshold = value[31:16];
      end
      default: ;
    endcase
  endtask

  task automatic configuration_defaults();
    isolate = 1'b0;
    quota_enable = 1'b0;
    apply_error = 1'b0;
    for (int t = 0; t < 4; t++) begin
      staged_mask[t] = DEFAULT_MASKS[16 * t +: 16];
      staged_floor[t] = 5'd1;
    end
    staged_window = DEFAULT_WINDOW;
    staged_k = DEFAULT_K;
    staged_threshold = DEFAULT_THRESHOLD;
  endtask

  // Apply: checks the staged set and loads the active set

  // A staged WINDOW below 16 also fails the apply, since the register map
  // requires at least 16. A successful apply clears STATUS.apply_error.
  function automatic logic staged_values_valid();
    logic [15:0] union_ways;
    int floor_sum;
    union_ways = 16'b0;
    floor_sum = 0;
    for (int t = 0; t < 4; t++) begin
      if ((union_ways & staged_mask[t]) != 16'b0) return 1'b0;
      union_ways |= staged_mask[t];
      if (staged_floor[t] == 5'd0) return 1'b0;
      if (count_ones(staged_mask[t]) < int'(staged_floor[t])) return 1'b0;
      floor_sum += int'(staged_floor[t]);
    end
    return union_ways == 16'hFFFF && floor_sum <= 16 && staged_window >= 24'd16;
  endfunction

  task automatic restart_quota_window();
    window_count = 24'd0;
    for (int t = 0; t < 4; t++) begin
      window_misses[t] = 0;
      window_useful[t] = 0;
    end
    step_pending = 1'b0;
    decision_countdown = 0;
  endtask

  task automatic perform_apply();
    if (!staged_values_valid()) begin
      apply_error = 1'b1;
      return;
    end
    apply_error = 1'b0;
    for (int t = 0; t < 4; t++) begin
      active_mask[t] = staged_mask[t];
      active_floor[t] = staged_floor[t];
      current_mask[t] = staged_mask[t];
    end
    active_window = staged_window;
    active_k = staged_k;
    active_threshold = staged_threshold;
    restart_quota_window();
  endtask

  // Core reset (rst_n low, or the MBIST exit edge)

  task automatic core_reset();
    access_t empty_access;
    lookup_t empty_lookup;
    empty_access = '0;
    empty_lookup = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 128; s++) plru[b][s] = 15'b0;
      for (int d = 0; d < 6; d++) bank_flight[b][d] = empty_access;
      bank_repair_valid[b] = 1'b0;
      bank_repair_seen[b] = 1'b0;
      bank_repair_set[b] = 7'b0;
      bank_repair_way[b] = 4'b0;
      bank_report_valid[b] = 1'b0;
      bank_report_set[b] = 7'b0;
      bank_report_way[b] = 4'b0;
      plan_bank_op[b] = OP_NONE;
      plan_queue_slot[b] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      lookup_held[p] = 1'b0;
      lookup_held_addr[p] = 48'b0;
      lookup_held_thread[p] = 2'b0;
      lookup_wait[p] = 3'b0;
      for (int d = 0; d < 7; d++) port_flight[p][d] = empty_lookup;
      plan_lookup[p] = 1'b0;
    end
    tie = 1'b0;
    update_held = 1'b0;
    update_held_addr = 48'b0;
    update_held_target = 48'b0;
    update_held_thread = 2'b0;
    update_held_type = 2'b0;
    update_held_correct = 1'b0;
    for (int i = 0; i < 8; i++) begin
      queue[i] = '0;
      filter_valid[i] = 1'b0;
      filter_upper[i] = 32'b0;
      filter_index[i] = 8'b0;
    end
    queue_count = 0;
    filter_next = 3'b0;
    region_allocator = 8'b0;
    new_region_valid = 1'b0;
    new_region_index = 8'b0;
    new_region_word = 34'b0;
    region_repair_valid = 1'b0;
    region_repair_index = 8'b0;
    for (int d = 0; d < 5; d++) begin
      region_write_valid[d] = 1'b0;
      region_write_index[d] = 8'b0;
      region_write_word[d] = 34'b0;
    end
    plan_region_new = 1'b0;
    plan_region_repair = 1'b0;
    plan_tie_flip = 1'b0;
    for (int t = 0; t < 4; t++) begin
      occupancy[t] = 0;
      occupancy_pending[t] = 0;
      occupancy_late[0][t] = 0;
      occupancy_late[1][t] = 0;
      misses_pending[t] = 0;
      current_mask[t] = active_mask[t];
      predicted_misses[t] = 0;
      average_misses[t] = 0;
      predicted_useful[t] = 0;
    end
    entry_errors = 0;
    entry_errors_pending = 0;
    entry_errors_late = 0;
    region_errors = 0;
    for (int i = 0; i < 2; i++) begin
      useful_stage_valid[i] = 1'b0;
      useful_stage_thread[i] = 2'b0;
    end
    restart_quota_window();
    step_donor = 2'b0;
    step_recipient = 2'b0;
    step_way = 4'b0;
    step_misses_before = 0;
    decision_kind = 2'b0;
    decision_donor = 2'b0;
    decision_recipient = 2'b0;
    decision_way = 4'b0;
    decision_misses = 0;
    quota_steps = 16'b0;
    quota_rollbacks = 16'b0;
    idle_count = 0;
    march_active = 1'b0;
    march_taken = 1'b0;
    march_time = 0;
    march_bank_fail = 32'b0;
    march_region_fail = 2'b0;
    mbist_done_state = 1'b0;
    mbist_fail_state = 1'b0;
    sweep_timer = 0;
    core_ready = 1'b0;
    update_ready = 1'b0;
  endtask

  // Bank read, decision and write

  task automatic bank_read(int bank);
    access_t access;
    logic [1023:0] data;
    int half;
    int word;
    access = bank_flight[bank][1];
    half = int'(access.set[6]);
    word = int'(access.set[5:0]);
    for (int q = 0; q < 4; q++) data[256 * q +: 256] = read_bank_macro(bank, half, q, word);
    access.data = data;
    bank_flight[bank][1] = access;
  endtask

  task automatic lookup_decision(int bank);
    access_t access;
    logic [1023:0] data;
    logic [15:0] mask;
    logic [63:0] entry;
    int way;
    lookup_t response;
    access = bank_flight[bank][3];
    data = access.data;
    mask = access.mask;
    response = port_flight[access.port][3];
    way = -1;
    // Two matching ways need a planted fault; we take the lowest-numbered one.
    for (int w = 15; w >= 0; w--) begin
      entry = data[64 * w +: 64];
      if (entry[63] && entry[62:61] == access.thread && entry[49:17] == access.tag &&
          (!access.isolate || mask[w])) way = w;
    end
    response.entry_hit = 1'b0;
    response.branch_type = 2'b0;
    response.target_low = 16'b0;
    response.region = 8'b0;
    if (way >= 0) begin
      entry = data[64 * way +: 64];
      if (^entry) begin
        entry_errors_pending += 1;
        bank_report_valid[bank] = 1'b1;
        bank_report_set[bank] = access.set;
        bank_report_way[bank] = 4'(way);
      end else begin
        response.entry_hit = 1'b1;
        response.branch_type = entry[60:59];
        response.target_low = entry[16:1];
        response.region = entry[58:51];
        plru[bank][access.set] = plru_touch(plru[bank][access.set], way);
      end
    end
    port_flight[access.port][3] = response;
  endtask

  task automatic write_decision(int bank, int way, logic [63:0] new_entry);
    access_t access;
    logic [1023:0] data;
    logic [255:0] word;
    access = bank_flight[bank][3];
    data = access.data;
    access.write = new_entry != data[64 * way +: 64];
    access.write_quarter = 2'(way / 4);
    word = data[256 * (way / 4) +: 256];
    word[64 * (way % 4) +: 64] = new_entry;
    access.write_word = word;
    bank_flight[bank][3] = access;
  endtask

  task automatic update_decision(int bank);
    access_t access;
    logic [1023:0] data;
    logic [15:0] mask;
    logic [63:0] entry;
    logic [63:0] new_entry;
    int way;
    logic [6:0] set;
    access = bank_flight[bank][3];
    data = access.data;
    mask = access.mask;
    set = access.set;
    way = -1;
    for (int w = 15; w >= 0; w--) begin
      entry = data[64 * w +: 64];
      if (entry[63] && entry[62:61] == access.thread && entry[49:17] == access.tag) way = w;
    end

    if (way >= 0 && access.isolate && !mask[way]) begin
      // Match outside the mask in isolation mode, not touched in the tree
      occupancy_pending[access.thread] -= 1;
      new_entry = 64'b0;
    end else if (way >= 0) begin
      // Hit: rewrite the entry
      new_entry = data[64 * way +: 64];
      if (access.wr_correct) new_entry[50] = 1'b1;
      else if (new_entry[50]) new_entry[50] = 1'b0;
      else begin
        new_entry[60:59] = access.wr_type;
        new_entry[58:51] = access.wr_region;
        new_entry[16:1] = access.wr_target;
      end
      new_entry = with_parity(new_entry);
      plru[bank][set] = plru_touch(plru[bank][set], way);
    end else begin
      // Miss: allocate inside the thread's mask
      for (int w = 15; w >= 0; w--) begin
        entry = data[64 * w +: 64];
        if (mask[w] && !entry[63]) way = w;
      end
      if (way < 0) way = plru_victim(plru[bank][set], mask);
      entry = data[64 * way +: 64];
      occupancy_pending[access.thread] += 1;
      if (entry[63]) occupancy_pending[entry[62:61]] -= 1;
      new_entry = with_parity({1'b1, access.thread, access.wr_type, access.wr_region, 1'b0,
                               access.tag, access.wr_target, 1'b0});
      plru[bank][set] = plru_touch(plru[bank][set], way);
    end
    write_decision(bank, way, new_entry);
  endtask

  task automatic repair_decision(int bank);
    access_t access;
    logic [1023:0] data;
    logic [63:0] entry;
    int way;
    access = bank_flight[bank][3];
    data = access.data;
    way = int'(access.repair_way);
    entry = data[64 * way +: 64];
    if (^entry) begin
      if (entry[63]) occupancy_pending[entry[62:61]] -= 1;
      write_decision(bank, way, 64'b0);
    end else begin
      write_decision(bank, way, entry);
    end
  endtask

  task automatic bank_write(int bank);
    access_t access;
    access = bank_flight[bank][5];
    bank_memory[bank][int'(access.set[6])][int'(access.write_quarter)][int'(access.set[5:0])] = access.write_word;
  endtask

  // Slot arbitration, computed at the end of an edge for the cycle after it

  function automatic int oldest_for_bank(int bank);
    update_t entry;
    for (int i = 0; i < queue_count; i++) begin
      entry = queue[i];
      if (int'(entry.bank) == bank) return i;
    end
    return -1;
  endfunction

  function automatic logic holds_access(access_t access);
    return access.valid;
  endfunction

  function automatic logic holds_write(access_t access);
    return access.valid && access.op != OP_LOOKUP;
  endfunction

  function automatic logic bank_busy(int bank);
    for (int d = 0; d < 4; d++)
      if (holds_write(bank_flight[bank][d])) return 1'b1;
    return 1'b0;
  endfunction

  task automatic plan_slot();
    logic taken [4];
    logic busy [4];
    int entry;
    int bank0;
    int bank1;
    int winner;
    access_t access;
    update_t queued;

    plan_region_new = new_region_valid;
    plan_region_repair = !new_region_valid && region_repair_valid;

    for (int b = 0; b < 4; b++) begin
      busy[b] = bank_busy(b);
      access = bank_flight[b][3];
      taken[b] = holds_write(access) && access.write;
      plan_bank_op[b] = OP_NONE;
      plan_queue_slot[b] = -1;
    end

    // Urgent queue entries
    for (int b = 0; b < 4; b++) begin
      if (!taken[b] && !busy[b]) begin
        entry = oldest_for_bank(b);
        if (entry >= 0) queued = queue[entry];
        if (entry >= 0 && int'(queued.age) >= URGENT_AGE) begin
          plan_bank_op[b] = OP_UPDATE;
          plan_queue_slot[b] = entry;
          taken[b] = 1'b1;
        end
      end
    end

    // Lookups
    plan_lookup[0] = 1'b0;
    plan_lookup[1] = 1'b0;
    plan_tie_flip = 1'b0;
    if (!plan_region_new && !plan_region_repair) begin
      bank0 = int'(address_bank(lookup_held_addr[0]));
      bank1 = int'(address_bank(lookup_held_addr[1]));
      if (lookup_held[0] && lookup_held[1] && bank0 == bank1) begin
        if (!taken[bank0]) begin
          if (lookup_wait[0] > lookup_wait[1]) winner = 0;
          else if (lookup_wait[1] > lookup_wait[0]) winner = 1;
          else begin
            winner = int'(tie);
            plan_tie_flip = 1'b1;
          end
          plan_lookup[winner] = 1'b1;
          taken[bank0] = 1'b1;
        end
      end else begin
        if (lookup_held[0] && !taken[bank0]) begin
          plan_lookup[0] = 1'b1;
          taken[bank0] = 1'b1;
        end
        if (lookup_held[1] && !taken[bank1]) begin
          plan_lookup[1] = 1'b1;
          taken[bank1] = 1'b1;
        end
      end
    end

    // Queue entries and repairs
    for (int b = 0; b < 4; b++) begin
      if (!taken[b] && !busy[b]) begin
        entry = oldest_for_bank(b);
        if (entry >= 0) begin
          plan_bank_op[b] = OP_UPDATE;
          plan_queue_slot[b] = entry;
        end else if (bank_repair_seen[b]) begin
          plan_bank_op[b] = OP_REPAIR;
        end
      end
    end
  endtask

  // Slot execution at the edge that ends the slot

  task automatic issue_slot(logic [63:0] slot_masks, logic slot_isolate);
    access_t access;
    lookup_t lookup;
    update_t queued;
    logic remove [8];
    int kept;

    if (plan_region_new) begin
      region_write_valid[0] = 1'b1;
      region_write_index[0] = new_region_index;
      region_write_word[0] = new_region_word;
      new_region_valid = 1'b0;
    end else if (plan_region_repair) begin
      region_write_valid[0] = 1'b1;
      region_write_index[0] = region_repair_index;
      region_write_word[0] = 34'b0;
      // A new region recorded at this edge is kept, since the drop comes first.
      for (int i = 0; i < 8; i++)
        if (filter_valid[i] && filter_index[i] == region_repair_index) filter_valid[i] = 1'b0;
      region_repair_valid = 1'b0;
    end

    for (int p = 0; p < 2; p++) begin
      if (plan_lookup[p]) begin
        access = '0;
        access.valid = 1'b1;
        access.op = OP_LOOKUP;
        access.port = p[0];
        access.set = address_set(lookup_held_addr[p]);
        access.tag = address_tag(lookup_held_addr[p]);
        access.thread = lookup_held_thread[p];
        access.mask = slot_masks[16 * lookup_held_thread[p] +: 16];
        access.isolate = slot_isolate;
        bank_flight[address_bank(lookup_held_addr[p])][0] = access;
        lookup = '0;
        lookup.valid = 1'b1;
        lookup.thread = lookup_held_thread[p];
        port_flight[p][0] = lookup;
        lookup_held[p] = 1'b0;
      end else if (lookup_held[p] && lookup_wait[p] != 3'd7) begin
        lookup_wait[p] += 3'd1;
      end
    end
    if (plan_tie_flip) tie = ~tie;

    for (int i = 0; i < 8; i++) remove[i] = 1'b0;
    for (int b = 0; b < 4; b++) begin
      access = '0;
      if (plan_bank_op[b] == OP_UPDATE) begin
        queued = queue[plan_queue_slot[b]];
        access.valid = 1'b1;
        access.op = OP_UPDATE;
        access.set = queued.set;
        access.tag = queued.tag;
        access.thread = queued.thread;
        access.wr_type = queued.branch_type;
        access.wr_target = queued.target_low;
        access.wr_region = queued.region;
        access.wr_correct = queued.correct;
        access.mask = slot_masks[16 * queued.thread +: 16];
        access.isolate = slot_isolate;
        bank_flight[b][0] = access;
        remove[plan_queue_slot[b]] = 1'b1;
      end else if (plan_bank_op[b] == OP_REPAIR) begin
        access.valid = 1'b1;
        access.op = OP_REPAIR;
        access.set = bank_repair_set[b];
        access.repair_way = bank_repair_way[b];
        bank_flight[b][0] = access;
        bank_repair_valid[b] = 1'b0;
      end
    end
    kept = 0;
    for (int i = 0; i < queue_count; i++) begin
      if (!remove[i]) begin
        queue[kept] = queue[i];
        kept++;
      end
    end
    queue_count = kept;
  endtask

  // MBIST march, March C- with one operation a cycle

  task automatic march_operation(int index, int words, output logic active, output int address,
                                 output logic is_write, output logic value);
    int element;
    int step;
    active = 1'b1;
    address = 0;
    is_write = 1'b0;
    value = 1'b0;
    if (index < 0 || index >= 10 * words) begin
      active = 1'b0;
    end else if (index < words) begin
      address = index;
      is_write = 1'b1;
      value = 1'b0;
    end else if (index < 9 * words) begin
      element = (index - words) / (2 * words) + 1;
      step = (index - words) % (2 * words);
      address = element <= 2 ? step / 2 : words - 1 - step / 2;
      is_write = step % 2 == 1;
      // r0 w1 in elements 1 and 3, r1 w0 in elements 2 and 4
      value = (element == 1 || element == 3) ? is_write : !is_write;
    end else begin
      address = index - 9 * words;
      value = 1'b0;
    end
  endtask

  task automatic march_step();
    logic active;
    int address;
    logic is_write;
    logic value;
    int index;
    index = march_time - MARCH_LEAD;

    march_operation(index, 64, active, address, is_write, value);
    if (active) begin
      for (int b = 0; b < 4; b++)
        for (int h = 0; h < 2; h++)
          for (int q = 0; q < 4; q++) begin
            if (is_write) bank_memory[b][h][q][address] = {256{value}};
            else if (read_bank_macro(b, h, q, address) != {256{value}}) march_bank_fail[8 * b + 4 * h + q] = 1'b1;
          end
    end

    march_operation(index, 256, active, address, is_write, value);
    if (active) begin
      for (int p = 0; p < 2; p++) begin
        if (is_write) region_memory[p][address] = {34{value}};
        else if (read_region_macro(p, address) != {34{value}}) march_region_fail[p] = 1'b1;
      end
    end

    if (march_time == MARCH_LENGTH) begin
      march_active = 1'b0;
      mbist_done_state = 1'b1;
      mbist_fail_state = march_bank_fail != 32'b0 || march_region_fail != 2'b0;
      result_fail = march_bank_fail;
      result_status = {march_region_fail, mbist_fail_state, 1'b1};
    end
  endtask

  // Quota controller at the edge

  task automatic quota_step(logic enabled, logic applying);
    int weight;
    int recipient;
    int donor;
    logic [15:0] moved;

    // Step or rollback decided four edges ago. The record, STATUS.step_pending
    // and QUOTA_STEPS change with the masks at WE+4, unless an apply at that
    // edge cancels it.
    if (decision_countdown > 0 && !applying) begin
      decision_countdown -= 1;
      if (decision_countdown == 0) begin
        moved = 16'b1 << decision_way;
        case (decision_kind)
          2'd1: begin
            current_mask[decision_donor] &= ~moved;
            current_mask[decision_recipient] |= moved;
            step_pending = 1'b1;
            step_donor = decision_donor;
            step_recipient = decision_recipient;
            step_way = decision_way;
            step_misses_before = decision_misses;
            quota_steps += 16'd1;
          end
          2'd2: begin
            current_mask[decision_recipient] &= ~moved;
            current_mask[decision_donor] |= moved;
            step_pending = 1'b0;
            quota_rollbacks += 16'd1;
          end
          2'd3: step_pending = 1'b0;
          default: ;
        endcase
      end
    end

    // A successful apply at this edge restarts the window instead of ending it,
    // and quota_enable is taken as it was before the edge.
    if (applying || window_count + 24'd1 != active_window) begin
      window_count += 24'd1;
      return;
    end

    // Window end
    window_count = 24'd0;
    weight = (1 << active_k) - 1;
    for (int t = 0; t < 4; t++) begin
      predicted_misses[t] = (weight * window_misses[t] + predicted_misses[t]) >> active_k;
      average_misses[t] = (7 * average_misses[t] + window_misses[t]) >> 3;
      predicted_useful[t] = (weight * window_useful[t] + predicted_useful[t]) >> active_k;
    end

    // With quota control off a pending record is kept.
    if (enabled) begin
      if (step_pending) begin
        decision_donor = step_donor;
        decision_recipient = step_recipient;
        decision_way = step_way;
        decision_kind = window_misses[step_donor] > step_misses_before + int'(active_threshold) ? 2'd2 : 2'd3;
        decision_countdown = 4;
      end else begin
        recipient = 0;
        for (int t = 1; t < 4; t++)
          if (predicted_misses[t] > predicted_misses[recipient]) recipient = t;
        donor = -1;
        for (int t = 0; t < 4; t++) begin
          if (t != recipient && predicted_misses[t] < average_misses[t] &&
              predicted_misses[t] < predicted_misses[recipient] &&
              count_ones(current_mask[t]) > int'(active_floor[t]) &&
              (donor < 0 || predicted_useful[t] < predicted_useful[donor])) donor = t;
        end
        if (donor >= 0) begin
          decision_kind = 2'd1;
          decision_donor = 2'(donor);
          decision_recipient = 2'(recipient);
          for (int w = 0; w < 16; w++)
            if (current_mask[donor][w]) decision_way = 4'(w);
          decision_misses = window_misses[donor];
          decision_countdown = 4;
        end
      end
    end

    for (int t = 0; t < 4; t++) begin
      window_misses[t] = 0;
      window_useful[t] = 0;
    end
  endtask

  // One edge of the core

  task automatic core_step(logic [63:0] slot_masks, logic slot_isolate, logic slot_quota_enable, logic applying);
    logic idle;
    logic filter_hit;
    logic [7:0] filter_pointer;
    logic [33:0] region_word;
    lookup_t result;
    access_t access;
    update_t queued;
    int thread;
    logic [7:0] pointer;
    logic report_valid [4];
    logic [6:0] report_set [4];
    logic [3:0] report_way [4];

    // Conditions seen in the slot that ends at this edge
    idle = !lookup_held[0] && !lookup_held[1] && !update_held && queue_count == 0 &&
           !new_region_valid && !region_repair_valid;
    for (int b = 0; b < 4; b++)
      if (bank_busy(b) || plan_bank_op[b] != OP_NONE) idle = 1'b0;
    filter_hit = 1'b0;
    filter_pointer = 8'b0;
    for (int i = 7; i >= 0; i--)
      if (filter_valid[i] && filter_upper[i] == update_held_target[47:16]) begin
        filter_hit = 1'b1;
        filter_pointer = filter_index[i];
      end

    // Events decided three edges back (s+6)
    for (int t = 0; t < 4; t++) begin
      occupancy[t] = occupancy[t] + occupancy_late[1][t];
      // A fault on a valid bit can push a count past 0 or 8,192; it is held at the limit.
      if (occupancy[t] < 0) occupancy[t] = 0;
      if (occupancy[t] > 8192) occupancy[t] = 8192;
      occupancy_late[1][t] = occupancy_late[0][t];
      occupancy_late[0][t] = occupancy_pending[t];
      occupancy_pending[t] = 0;
    end
    // Parity errors reported at s+3 are registered by the top at s+4 and counted at s+5
    entry_errors = entry_errors + entry_errors_late > 65535 ? 65535 : entry_errors + entry_errors_late;
    entry_errors_late = entry_errors_pending;
    entry_errors_pending = 0;
    for (int b = 0; b < 4; b++) begin
      report_valid[b] = bank_report_valid[b];
      report_set[b] = bank_report_set[b];
      report_way[b] = bank_report_way[b];
      bank_report_valid[b] = 1'b0;
    end

    // Quota counts taken one edge after the prediction and two after the update
    for (int t = 0; t < 4; t++) begin
      window_misses[t] = window_misses[t] + misses_pending[t] > 65535 ? 65535 : window_misses[t] + misses_pending[t];
      misses_pending[t] = 0;
    end
    if (useful_stage_valid[1] && window_useful[useful_stage_thread[1]] < 65535)
      window_useful[useful_stage_thread[1]] += 1;
    useful_stage_valid[1] = useful_stage_valid[0];
    useful_stage_thread[1] = useful_stage_thread[0];
    useful_stage_valid[0] = 1'b0;

    // Pipelines move one edge
    for (int b = 0; b < 4; b++) begin
      for (int d = 5; d > 0; d--) bank_flight[b][d] = bank_flight[b][d - 1];
      bank_flight[b][0] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      for (int d = 6; d > 0; d--) port_flight[p][d] = port_flight[p][d - 1];
      port_flight[p][0] = '0;
    end
    for (int d = 4; d > 0; d--) begin
      region_write_valid[d] = region_write_valid[d - 1];
      region_write_index[d] = region_write_index[d - 1];
      region_write_word[d] = region_write_word[d - 1];
    end
    region_write_valid[0] = 1'b0;

    // Macro reads
    for (int b = 0; b < 4; b++)
      if (holds_access(bank_flight[b][1])) bank_read(b);
    for (int p = 0; p < 2; p++) begin
      result = port_flight[p][4];
      if (result.valid) begin
        result.region_word = read_region_macro(p, int'(result.region));
        port_flight[p][4] = result;
      end
    end

    // Decisions in the E3 to E4 cycle
    for (int b = 0; b < 4; b++) begin
      access = bank_flight[b][3];
      if (access.valid) begin
        case (access.op)
          OP_LOOKUP: lookup_decision(b);
          OP_UPDATE: update_decision(b);
          default:   repair_decision(b);
        endcase
      end
    end

    // Macro writes
    for (int b = 0; b < 4; b++) begin
      access = bank_flight[b][5];
      if (holds_write(access) && access.write) bank_write(b);
    end
    if (region_write_valid[4]) begin
      region_memory[0][region_write_index[4]] = region_write_word[4];
      region_memory[1][region_write_index[4]] = region_write_word[4];
    end

    // Predictions sampled by fetch at this edge
    for (int p = 0; p < 2; p++) begin
      result = port_flight[p][6];
      if (result.valid) begin
        thread = int'(result.thread);
        if (!(result.entry_hit && result.region_word[33] && !(^result.region_word)))
          misses_pending[thread] += 1;
        if (result.entry_hit && !(result.region_word[33] && !(^result.region_word))) begin
          if (region_errors < 65535) region_errors += 1;
          // Port 0 is stored first when both ports find a bad word at one edge.
          if ((^result.region_word) && !region_repair_valid) begin
            region_repair_valid = 1'b1;
            region_repair_index = result.region;
          end
        end
      end
    end

    // Zeroing sweep after a core reset, word i at edge R+1+i
    if (sweep_timer < SWEEP_READY) begin
      sweep_timer += 1;
      if (sweep_timer >= 2 && sweep_timer <= 257) begin
        for (int p = 0; p < 2; p++) region_memory[p][sweep_timer - 2] = 34'b0;
        if (sweep_timer - 2 < 64)
          for (int b = 0; b < 4; b++)
            for (int h = 0; h < 2; h++)
              for (int q = 0; q < 4; q++) bank_memory[b][h][q][sweep_timer - 2] = 256'b0;
      end
    end

    // The top registers repair_req and plans from that copy, so a repair
    // issues two slots after its store at the earliest. The copy still reads
    // high in the slot after the issue, where the repair itself is in flight.
    for (int b = 0; b < 4; b++) bank_repair_seen[b] = bank_repair_valid[b];

    // Slot that ends at this edge
    issue_slot(slot_masks, slot_isolate);

    // A parity error reported at s+3 is stored at s+4, unless the bank still
    // holds a repair that did not issue in this slot.
    for (int b = 0; b < 4; b++) begin
      if (report_valid[b] && !bank_repair_valid[b]) begin
        bank_repair_valid[b] = 1'b1;
        bank_repair_set[b] = report_set[b];
        bank_repair_way[b] = report_way[b];
      end
    end

    // Queue ages, then the update input register enters the queue
    for (int i = 0; i < queue_count; i++) begin
      queued = queue[i];
      if (int'(queued.age) < URGENT_AGE) queued.age += 6'd1;
      queue[i] = queued;
    end
    if (update_held) begin
      if (filter_hit) begin
        pointer = filter_pointer;
      end else begin
        pointer = region_allocator;
        region_allocator += 8'd1;
        filter_valid[filter_next] = 1'b1;
        filter_upper[filter_next] = update_held_target[47:16];
        filter_index[filter_next] = pointer;
        filter_next += 3'd1;
        new_region_valid = 1'b1;
        new_region_index = pointer;
        new_region_word = {1'b1, update_held_target[47:16], ^{1'b1, update_held_target[47:16]}};
        if (region_repair_valid && region_repair_index == pointer) region_repair_valid = 1'b0;
      end
      if (queue_count == 8) $error("btb_model: update queue overflow");
      queued.bank = address_bank(update_held_addr);
      queued.set = address_set(update_held_addr);
      queued.tag = address_tag(update_held_addr);
      queued.thread = update_held_thread;
      queued.branch_type = update_held_type;
      queued.target_low = update_held_target[15:0];
      queued.region = pointer;
      queued.correct = update_held_correct;
      queued.age = 6'd0;
      queue[queue_count] = queued;
      queue_count += 1;
      update_held = 1'b0;
    end

    // Transfers accepted at this edge, none while rst_n is low
    if (upd_valid && update_ready && rst_n) begin
      update_held = 1'b1;
      update_held_addr = upd_addr;
      update_held_target = upd_target;
      update_held_thread = upd_thread;
      update_held_type = upd_type;
      update_held_correct = upd_correct;
      useful_stage_valid[0] = upd_correct;
      useful_stage_thread[0] = upd_thread;
    end
    if (lkp0_valid && lookup_ready[0] && rst_n) begin
      lookup_held[0] = 1'b1;
      lookup_held_addr[0] = lkp0_addr;
      lookup_held_thread[0] = lkp0_thread;
      lookup_wait[0] = 3'd0;
    end
    if (lkp1_valid && lookup_ready[1] && rst_n) begin
      lookup_held[1] = 1'b1;
      lookup_held_addr[1] = lkp1_addr;
      lookup_held_thread[1] = lkp1_thread;
      lookup_wait[1] = 3'd0;
    end

    // MBIST idle counter and march. One march runs per period of mbist_en high
    // (or per core reset within it), and the counter does not wait for the sweep.
    // The exit edge F stops a march before it can write its results.
    if (march_active && !mbist_en) begin
      march_active = 1'b0;
    end else if (march_active) begin
      march_time += 1;
      march_step();
    end else if (mbist_en && mbist_start && idle_count == 8 && !march_taken) begin
      march_active = 1'b1;
      march_taken = 1'b1;
      march_time = 0;
      march_bank_fail = 32'b0;
      march_region_fail = 2'b0;
      result_fail = 32'b0;
      result_status = 4'b0;
    end
    if (mbist_en && idle) idle_count = idle_count < 8 ? idle_count + 1 : 8;
    else idle_count = 0;

    quota_step(slot_quota_enable, applying);

    core_ready = sweep_timer >= SWEEP_READY && !mbist_en;
    update_ready = core_ready && queue_count + int'(update_held) <= 7;
  endtask

  // AXI4-Lite at bus edges

  task automatic axi_step(logic [31:0] read_data);
    if (!aclken) return;

    if (awready_state && wready_state) begin
      if (register_mapped(axi_awaddr)) begin
        write_register(axi_awaddr, axi_wdata, axi_wstrb);
        bresp_state = 2'd0;
      end else begin
        bresp_state = 2'd2;
      end
      awready_state = 1'b0;
      wready_state = 1'b0;
      bvalid_state = 1'b1;
    end else if (bvalid_state) begin
      if (axi_bready) bvalid_state = 1'b0;
    end else if (axi_awvalid && axi_wvalid) begin
      awready_state = 1'b1;
      wready_state = 1'b1;
    end

    // Data and responses hold after the valid falls.
    if (arready_state) begin
      arready_state = 1'b0;
      rvalid_state = 1'b1;
      rdata_state = read_data;
      rresp_state = register_mapped(axi_araddr) ? 2'd0 : 2'd2;
    end else if (rvalid_state) begin
      if (axi_rready) rvalid_state = 1'b0;
    end else if (axi_arvalid) begin
      arready_state = 1'b1;
    end
  endtask

  task automatic axi_interface_reset();
    awready_state = 1'b0;
    wready_state = 1'b0;
    bvalid_state = 1'b0;
    bresp_state = 2'd0;
    arready_state = 1'b0;
    rvalid_state = 1'b0;
    rdata_state = 32'b0;
    rresp_state = 2'd0;
  endtask

  task automatic axi_reset();
    configuration_defaults();
    result_fail = 32'b0;
    result_status = 4'b0;
    apply_pending = 1'b1;
  endtask

  // Power-up values; the bench starts with both resets low

  initial begin
    for (int t = 0; t < 4; t++) active_mask[t] = DEFAULT_MASKS[16 * t +: 16];
    for (int t = 0; t < 4; t++) active_floor[t] = 5'd1;
    active_window = DEFAULT_WINDOW;
    active_k = DEFAULT_K;
    active_threshold = DEFAULT_THRESHOLD;
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++)
        for (int q = 0; q < 4; q++)
          for (int w = 0; w < 64; w++) bank_memory[b][h][q][w] = 256'b0;
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 256; w++) region_memory[p][w] = 34'b0;
    core_reset();
    axi_interface_reset();
    axi_reset();
    apply_pending = 1'b0;
    mbist_en_previous = 1'b0;
    reset_registered = 1'b0;
    exit_registered = 1'b0;
    for (int p = 0; p < 2; p++) begin
      lookup_ready[p] = 1'b0;
      prediction[p] = '0;
    end
  end

  // Edge

  always @(posedge clk) begin : edge_step
    logic [63:0] slot_masks;
    lookup_t     shown;
    logic        slot_isolate;
    logic        slot_quota_enable;
    logic        slot_apply;
    logic [31:0] read_data;
    logic        mbist_exit;

    apply_flips();

    slot_masks = {current_mask[3], current_mask[2], current_mask[1], current_mask[0]};
    slot_isolate = isolate;
    slot_quota_enable = quota_enable;
    slot_apply = apply_pending;
    apply_pending = 1'b0;
    read_data = register_value(axi_araddr);
    mbist_exit = mbist_en_previous && !mbist_en;
    mbist_en_previous = mbist_en;

    // The core takes rst_n and the MBIST exit one edge late, at e+1 and F+1.
    // The sampling edge itself only closes the ports, and F also drops
    // mbist_done.
    if (!reset_registered || exit_registered) begin
      if (slot_apply) perform_apply();
      core_reset();
      if (rst_n && !reset_registered) begin
        sweep_timer = 1;
      end else if (rst_n) begin
        // F+1 after an MBIST exit, with the sweep already one edge on from R = F
        sweep_timer = 2;
        for (int p = 0; p < 2; p++) region_memory[p][0] = 34'b0;
        for (int b = 0; b < 4; b++)
          for (int h = 0; h < 2; h++)
            for (int q = 0; q < 4; q++) bank_memory[b][h][q][0] = 256'b0;
      end
    end else begin
      core_step(slot_masks, slot_isolate, slot_quota_enable, slot_apply && staged_values_valid());
      if (slot_apply) perform_apply();
      // The prediction due in the cycle after e is presented, and the
      // lookups behind it are lost at e+1.
      if (!rst_n || mbist_exit) begin
        core_ready = 1'b0;
        update_ready = 1'b0;
      end
      if (mbist_exit) begin
        mbist_done_state = 1'b0;
        mbist_fail_state = 1'b0;
      end
    end
    reset_registered = rst_n;
    exit_registered = mbist_exit;

    // Every register under axi_aresetn loads only at bus edges, so the reset
    // and the apply that follows it count bus edges that sample it low.
    if (aclken && !axi_aresetn) begin
      axi_reset();
      axi_interface_reset();
    end else begin
      axi_step(read_data);
    end

    plan_slot();
    for (int p = 0; p < 2; p++) begin
      // a lookup issued into a released write slot leaves its port not ready
      lookup_ready[p] = core_ready && (!lookup_held[p] || (plan_lookup[p] && !holds_write(bank_flight[address_bank(lookup_held_addr[p])][3])));
      prediction[p] = port_flight[p][5];
    end

    lkp0_ready   <= lookup_ready[0];
    lkp1_ready   <= lookup_ready[1];
    upd_ready    <= update_ready;
    // Prediction fields are 0 while predN_valid is low. On a region error the
    // type and target are driven as read, as the interface document (section
    // Lookup) says.
    shown = prediction[0];
    pred0_valid  <= shown.valid;
    pred0_hit    <= shown.valid && shown.entry_hit && shown.region_word[33] && !(^shown.region_word);
    pred0_type   <= shown.valid ? shown.branch_type : 2'b0;
    pred0_target <= shown.valid && shown.entry_hit ? {shown.region_word[32:1], shown.target_low} : 48'b0;
    shown = prediction[1];
    pred1_valid  <= shown.valid;
    pred1_hit    <= shown.valid && shown.entry_hit && shown.region_word[33] && !(^shown.region_word);
    pred1_type   <= shown.valid ? shown.branch_type : 2'b0;
    pred1_target <= shown.valid && shown.entry_hit ? {shown.region_word[32:1], shown.target_low} : 48'b0;
    axi_awready  <= awready_state;
    axi_wready   <= wready_state;
    axi_bvalid   <= bvalid_state;
    axi_bresp    <= bresp_state;
    axi_arready  <= arready_state;
    axi_rvalid   <= rvalid_state;
    axi_rdata    <= rdata_state;
    axi_rresp    <= rresp_state;
    mbist_done   <= mbist_done_state;
    mbist_fail   <= mbist_fail_state;
  end

  initial begin
    lkp0_ready = 1'b0;
    lkp1_ready = 1'b0;
    upd_ready = 1'b0;
    pred0_valid = 1'b0;
    pred0_hit = 1'b0;
    pred0_type = 2'b0;
    pred0_target = 48'b0;
    pred1_valid = 1'b0;
    pred1_hit = 1'b0;
    pred1_type = 2'b0;
    pred1_target = 48'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'b0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = 32'b0;
    axi_rresp = 2'b0;
    mbist_done = 1'b0;
    mbist_fail = 1'b0;
  end

  assign scan_out = 8'b0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
