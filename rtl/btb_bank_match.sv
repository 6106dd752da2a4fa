// Way compare, hit select and update decision of a bank
//
// We pick the half that was read and compare all 16 ways against the access
// in one cycle (valid, thread and tag, with the mask for lookups in isolation
// mode), checking even parity per way. A lookup answers from the one-hot
// matching way. An update chooses between rewrite, invalidation and allocation
// and builds the new entry, and a repair checks its stored way again.
module btb_bank_match
  import btb_bank_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [MACROS-1:0][255:0]       capture,
  input  logic [MACROS-1:0]              fresh,
  input  logic                           lookup,
  input  logic                           update,
  input  logic                           repair,
  input  access_t                        access,
  input  logic [WAYS-1:0]                mask,
  input  logic                           isolate,

  output logic [QUARTERS-1:0][255:0]     half_words,
  output logic [WAYS-1:0]                valid,
  output logic [WAYS-1:0]                hit_ways,
  output logic                           touch,
  output logic                           allocate,
  input  logic [WAY_BITS-1:0]            victim_way,
  input  logic                           victim_valid,

  output logic                           rsp_valid,
  output logic                           rsp_port,
  output logic                           rsp_hit,
  output logic [1:0]                     rsp_type,
  output logic [15:0]                    rsp_target_low,
  output logic [7:0]                     rsp_region,
  output logic                           rsp_write_skip,
  output logic                           evt_valid,
  output logic [1:0]                     evt_thread,
  output logic                           evt_victim_valid,
  output logic [1:0]                     evt_victim_thread,
  output logic                           evt_parity_error,

  output logic                           write_valid,
  output logic [6:0]                     write_set,
  output logic [WAY_BITS-1:0]            write_way,
  output logic [63:1]                    write_entry,
  output logic                           write_clear
);

  entry_t [WAYS-1:0]     ways;
  logic [WAYS-1:0]       match;
  logic [WAYS-1:0]       parity_error;
  logic [WAYS-1:0]       unchanged;
  logic [WAYS-1:0]       keep;
  logic [WAYS-1:0]       allowed;
  logic [WAYS-1:0]       candidate;
  logic [WAYS-1:0]       good;
  logic [WAY_BITS-1:0]   match_way;
  logic [WAYS-1:0]       error_ways;
  logic [WAYS-1:0]       first_error;
  logic [WAY_BITS-1:0]   error_way;
  entry_t                selected;
  entry_t                answer;
  logic [63:1]           new_entry;

  logic                  any_match;
  logic                  hit_error;
  logic                  lookup_hit;
  logic                  in_mask;
  logic                  invalidate;
  logic                  rewrite;
  logic                  keep_fields;
  logic                  skip_update;
  logic                  repair_error;
  logic                  skip_repair;
  logic                  victim_removed;
  logic [1:0]            victim_thread;
  logic [WAY_BITS-1:0]   way_next;

  // Half select
  // Only the macros read for this access have fresh set, so an AND-OR picks the
  // half. Each select flop then drives 256 bits, not the 1,024 of a set bit.
  for (genvar q = 0; q < QUARTERS; q++) begin : g_half
    assign half_words[q] = (capture[q] & {256{fresh[q]}}) | (capture[QUARTERS+q] & {256{fresh[QUARTERS+q]}});
  end

  assign ways = half_words;

  // Per-way compare and parity
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic same_fields;

    assign valid[w] = ways[w].valid;
    assign match[w] = ways[w].valid & (ways[w].thread == access.thread) & (ways[w].tag == access.tag);
    assign parity_error[w] = ^ways[w];
    assign same_fields = (ways[w].kind == access.kind) & (ways[w].region == access.region) & (ways[w].target == access.target);

    // The rewrite of this way would leave the word as it is.
    assign unchanged[w] = ~parity_error[w] & (access.correct ? ways[w].useful : (~ways[w].useful & same_fields));

    // The rewrite keeps type, region and target.
    assign keep[w] = access.correct | ways[w].useful;

    // Lookups in isolation mode see only the mask, updates see every way.
    assign allowed[w] = (lookup & (~isolate | mask[w])) | update;
  end

  // One-hot select
  // A set holds at most one valid entry of a thread and tag, so the candidates
  // are one-hot and need no priority. A lookup answers only from a way with
  // good parity, so the answer is zero on a miss.
  assign candidate = match & allowed;
  assign good = candidate & ~parity_error & {WAYS{lookup}};

  always_comb begin
    selected = '0;
    answer = '0;
    match_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | (ways[w] & {64{match[w]}});
      answer = answer | (ways[w] & {64{good[w]}});
      match_way = match_way | ({WAY_BITS{match[w]}} & WAY_BITS'(w));
    end
  end

  assign any_match = |candidate;
  assign error_ways = candidate & parity_error;
  assign hit_error = |error_ways;
  assign lookup_hit = lookup & any_match & ~hit_error;

  // Lowest way with a parity error, kept for the repair
  for (genvar w = 0; w < WAYS; w++) begin : g_first_error
    if (w == 0) begin : g_lowest
      assign first_error[w] = error_ways[w];
    end else begin : g_above
      assign first_error[w] = error_ways[w] & ~|error_ways[w-1:0];
    end
  end

  always_comb begin
    error_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      error_way = error_way | ({WAY_BITS{first_error[w]}} & WAY_BITS'(w));
    end
  end

  // Update decision
  assign in_mask = |(match & mask);
  assign invalidate = update & any_match & isolate & ~in_mask;
  assign rewrite = update & any_match & ~(isolate & ~in_mask);
  assign allocate = update & ~any_match;
  assign skip_update = rewrite & (|(match & unchanged));

  assign hit_ways = candidate;
  assign touch = lookup_hit | rewrite | allocate;

  assign repair_error = parity_error[access.repair_way];
  assign skip_repair = repair & ~repair_error;

  assign victim_removed = (allocate & victim_valid) | invalidate | (repair & repair_error & valid[access.repair_way]);
  assign victim_thread = allocate ? ways[victim_way].thread : (repair ? ways[access.repair_way].thread : access.thread);

  // New entry
  // Invalidations and repairs write zero, which the merge applies. Parity is
  // added there as well.
  assign keep_fields = |(match & keep);

  always_comb begin
    new_entry[63] = 1'b1;
    new_entry[62:61] = access.thread;
    new_entry[60:59] = keep_fields ? selected.kind : access.kind;
    new_entry[58:51] = keep_fields ? selected.region : access.region;
    new_entry[50] = |match & access.correct;
    new_entry[49:17] = access.tag;
    new_entry[16:1] = keep_fields ? selected.target : access.target;
  end

  always_comb begin
    if (allocate) begin
      way_next = victim_way;
    end else if (repair) begin
      way_next = access.repair_way;
    end else if (lookup) begin
      way_next = error_way;
    end else begin
      way_next = match_way;
    end
  end

  // E4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_write_skip <= 1'b0;
      evt_valid <= 1'b0;
      evt_victim_valid <= 1'b0;
      evt_parity_error <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      rsp_valid <= lookup;
      rsp_hit <= lookup_hit;
      rsp_write_skip <= skip_update | skip_repair;
      evt_valid <= allocate;
      evt_victim_valid <= victim_removed;
      evt_parity_error <= lookup & any_match & hit_error;
      write_valid <= (update & ~skip_update) | (repair & repair_error);
    end
  end

  always_ff @(posedge clk) begin
    rsp_port <= access.port;
    rsp_type <= answer.kind;
    rsp_target_low <= answer.target;
    rsp_region <= answer.region;
    evt_thread <= access.thread;
    evt_victim_thread <= victim_thread;
    write_set <= access.set;
    write_way <= way_next;
    write_entry <= new_entry;
    write_clear <= ~update | invalidate;
  end

  // A set never holds two valid entries of one thread and tag.
  logic [WAYS-1:0] good_match;

  assign good_match = match & ~parity_error;

  // Checks start once the reset has been seen, not from the power-up state.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && (lookup || update)) begin
      one_entry_per_tag: assert ((good_match & (good_match - 1'b1)) == '0);
    end
  end

endmodule
