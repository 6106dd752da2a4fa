// Pseudo-LRU state and victim choice of a bank
//
// Each set keeps a 15-node tree in flops. In the compare cycle we walk the
// tree of the accessed set towards a victim inside the thread's mask (the
// lowest invalid way in the mask wins over the tree) and register the tree
// and the touched way at E4. The updated tree is formed in the next cycle and
// written at E5, and it is forwarded to the two accesses behind, which read
// their trees before that write.
module btb_bank_lru
  import btb_bank_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [6:0]          read_set,
  input  logic [6:0]          set,
  input  logic [WAYS-1:0]     mask,
  input  logic [WAYS-1:0]     valid,
  input  logic [WAYS-1:0]     hit_ways,
  input  logic                allocate,
  input  logic                touch_any,
  output logic [WAY_BITS-1:0] victim_way,
  output logic                victim_valid
);

  logic [SETS-1:0][LRU_NODES-1:0] state;
  logic [LRU_NODES-1:0]           stored;
  logic [LRU_NODES-1:0]           current_q;
  logic [LRU_NODES-1:0]           current;
  logic [LRU_NODES-1:0]           direction;
  logic [WAY_BITS-1:0]            tree_way;
  logic [WAYS-1:0]                tree_victim;
  logic [WAYS-1:0]                empty;
  logic [WAYS-1:0]                first_empty;
  logic [WAY_BITS-1:0]            first_empty_way;
  logic [WAYS-1:0]                victim;

  logic                           touch_valid;
  logic [6:0]                     touch_set;
  logic [WAYS-1:0]                touch_ways;
  logic [LRU_NODES-1:0]           touch_tree;
  logic [LRU_NODES-1:0]           next;
  logic                           forward_read;
  logic                           same_set;
  logic                           forward;
  logic [WAYS-1:0]                hit_q;
  logic [WAYS-1:0]                victim_q;
  logic                           allocate_q;

  // Tree of the set
  assign stored = state[read_set];
  assign forward_read = touch_valid & (touch_set == read_set);
  assign same_set = (set == read_set);

  // The access one slot ahead is known to touch only late in its cycle, so the
  // set compare is done early and the forward decision is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= touch_any & same_set;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_read) begin
      current_q <= next;
    end else begin
      current_q <= stored;
    end
  end

  assign current = forward ? next : current_q;

  // Victim search
  for (genvar level = 0; level < WAY_BITS; level++) begin : g_level
    for (genvar index = 0; index < (1 << level); index++) begin : g_node
      localparam int NODE = (1 << level) - 1 + index;
      localparam int SPAN = WAYS >> level;
      localparam int LOW = index * SPAN;

      logic mask_lower;
      logic mask_upper;
      logic touch_lower;
      logic touch_upper;

      assign mask_lower = |mask[LOW +: SPAN/2];
      assign mask_upper = |mask[LOW + SPAN/2 +: SPAN/2];

      // A subtree without a way of the mask is never entered.
      assign direction[NODE] = current[NODE] ? mask_upper : ~mask_lower;

      // Touching a way points its nodes away from it.
      assign touch_lower = |touch_ways[LOW +: SPAN/2];
      assign touch_upper = |touch_ways[LOW + SPAN/2 +: SPAN/2];
      assign next[NODE] = touch_lower | (touch_tree[NODE] & ~touch_upper);
    end
  end

  always_comb begin
    tree_way = '0;
    for (int level = 0; level < WAY_BITS; level++) begin
      tree_way[WAY_BITS-1-level] = direction[(1 << level) - 1 + (int'(tree_way) >> (WAY_BITS - level))];
    end
  end

  always_comb begin
    tree_victim = '0;
    tree_victim[tree_way] = 1'b1;
  end

  // Lowest invalid way of the mask
  assign empty = ~valid & mask;

  for (genvar w = 0; w < WAYS; w++) begin : g_empty
    if (w == 0) begin : g_lowest
      assign first_empty[w] = empty[w];
    end else begin : g_above
      assign first_empty[w] = empty[w] & ~|empty[w-1:0];
    end
  end

  always_comb begin
    first_empty_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      first_empty_way = first_empty_way | ({WAY_BITS{first_empty[w]}} & WAY_BITS'(w));
    end
  end

  assign victim = (|empty) ? first_empty : tree_victim;
  assign victim_way = (|empty) ? first_empty_way : tree_way;
  assign victim_valid = |(victim & valid);

  // Touch at E4, write back at E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= touch_any;
    end
  end

  always_ff @(posedge clk) begin
    touch_set <= set;
    touch_tree <= current;
    hit_q <= hit_ways;
    victim_q <= victim;
    allocate_q <= allocate;
  end

  assign touch_ways = allocate_q ? victim_q : hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (touch_valid) begin
      state[touch_set] <= next;
    end
  end

endmodule
