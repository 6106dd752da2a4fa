// Fetch input registers and bank slot arbiter.
// Every cycle we decide from registers which access each bank takes in the
// slot that ends at the next edge: a region write holds off lookups, a reserved
// write slot takes nothing, then urgent updates, the two waiting lookups, and
// last the oldest queued update or a repair. The request leaves without a
// register, and a four-slot issue history finds reserved slots and steers the
// responses. A partition's repair request is registered here before it is
// read, so that no path runs from one partition through the slot decision
// into another in one cycle.
module btb_arbiter (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             core_ready,

  // fetch ports
  input  logic [1:0]       lkp_valid,
  output logic [1:0]       lkp_ready,
  input  logic [1:0][47:0] lkp_addr,
  input  logic [1:0][1:0]  lkp_thread,

  // slot state from the region writer and the queue
  input  logic             region_slot,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_urgent,
  input  logic [3:0][6:0]  head_set,
  input  logic [3:0][32:0] head_tag,
  input  logic [3:0][1:0]  head_thread,
  output logic [3:0]       queue_take,

  // partition requests and status
  input  logic [3:0]       repair_req,
  input  logic [3:0]       write_skip,
  output logic [3:0]       req_valid,
  output logic [3:0][1:0]  req_op,
  output logic [3:0]       req_port,
  output logic [3:0][6:0]  req_set,
  output logic [3:0][32:0] req_tag,
  output logic [3:0][1:0]  req_thread,

  // issue history
  output logic [1:0]       lookup_issued,
  output logic [1:0][1:0]  lookup_issued_bank,
  output logic [1:0][1:0]  lookup_issued_thread,
  output logic [3:0]       update_issued,
  output logic [3:0]       bank_busy,
  output logic             lookups_empty
);

  // Input registers
  logic [1:0]       held_q;
  logic [1:0]       held;
  logic [1:0][1:0]  held_bank;
  logic [1:0][6:0]  held_set;
  logic [1:0][32:0] held_tag;
  logic [1:0][1:0]  held_thread;
  logic [1:0][2:0]  held_wait;
  logic             tie;

  // Issue history, stage k holds the slot k slots back
  logic [4:1][3:0]      update_history;
  logic [4:1][1:0]      lookup_history;
  logic [4:1][1:0][1:0] lookup_history_bank;
  logic [4:1][1:0][1:0] lookup_history_thread;

  logic [3:0] in_flight;
  logic [3:0] reserved;
  logic [3:0] urgent_take;
  logic [1:0] want;
  logic       contend;
  logic       equal_wait;
  logic       port0_wins;
  logic [1:0] pick;
  logic [1:0] issue;
  logic [1:0] ready_issue;
  logic [1:0][3:0] pick_bank;
  logic [3:0] lookup_bank;
  logic [3:0] repair_take;
  logic [3:0] repair_seen;
  logic [1:0] bank_reset_delay;
  logic [3:0] update_take;
  logic [1:0] field_want;
  logic       field_contend;
  logic [3:0] field_urgent;
  logic [1:0] field_pick;
  logic [1:0][3:0] field_bank;
  logic [3:0] field_lookup;

  // Bank state
  assign in_flight = update_history[1] | update_history[2] | update_history[3] | update_history[4];
  assign reserved  = update_history[4] & ~write_skip;

  // Urgent updates
  assign urgent_take = head_valid & head_urgent & ~in_flight & {4{~core_rst}};

  // Lookups, older wait first, then the tie bit
  assign want       = held & {2{~region_slot & ~core_rst}};
  assign contend    = want[0] & want[1] & (held_bank[0] == held_bank[1]);
  assign equal_wait = held_wait[0] == held_wait[1];
  assign port0_wins = (held_wait[0] > held_wait[1]) | (equal_wait & ~tie);

  assign pick[0] = want[0] & ~urgent_take[held_bank[0]] & (~contend | port0_wins);
  assign pick[1] = want[1] & ~urgent_take[held_bank[1]] & (~contend | ~port0_wins);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick_bank[p] = '0;
      pick_bank[p][held_bank[p]] = pick[p];
      issue[p] = pick[p] & ~reserved[held_bank[p]];
      ready_issue[p] = pick[p] & ~update_history[4][held_bank[p]];
    end
  end

  assign lookup_bank = pick_bank[0] | pick_bank[1];

  // Repair requests, one edge after the partitions raise them. The copy still
  // reads high in the slot after the edge that issued the repair, and
  // in_flight, set by that issue for four slots, masks it there. The
  // partitions take their reset two edges after core_rst, so the copy stays
  // clear until then and never loads a request that their reset clears.
  always_ff @(posedge clk) begin
    bank_reset_delay <= {bank_reset_delay[0], core_rst};
  end

  always_ff @(posedge clk) begin
    if (core_rst || bank_reset_delay != 2'b00) begin
      repair_seen <= '0;
    end else begin
      repair_seen <= repair_req;
    end
  end

  // Queue and repairs take what is left, and a bank with nothing in flight is never reserved
  assign update_take = head_valid & ~in_flight & (head_urgent | ~lookup_bank) & {4{~core_rst}};
  assign repair_take = repair_seen & ~head_valid & ~in_flight & ~lookup_bank & {4{~core_rst}};
  assign queue_take  = update_take;

  // Field select
  // The request's op and fields follow the same choice with core_rst left
  // out. Nothing issues while it is high, and a partition reads them only
  // with req_valid, so this keeps the reset copy's fan-out off the field
  // muxes, the latest part of the request.
  assign field_want    = held_q & {2{~region_slot}};
  assign field_contend = field_want[0] & field_want[1] & (held_bank[0] == held_bank[1]);
  assign field_urgent  = head_valid & head_urgent & ~in_flight;

  assign field_pick[0] = field_want[0] & ~field_urgent[held_bank[0]] & (~field_contend | port0_wins);
  assign field_pick[1] = field_want[1] & ~field_urgent[held_bank[1]] & (~field_contend | ~port0_wins);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      field_bank[p] = '0;
      field_bank[p][held_bank[p]] = field_pick[p];
    end
  end

  assign field_lookup = field_bank[0] | field_bank[1];

  // Requests to the partitions
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      req_valid[b] = (lookup_bank[b] & ~reserved[b]) | update_take[b] | repair_take[b];
      req_op[b][0] = head_valid[b] & ~in_flight[b] & (head_urgent[b] | ~field_lookup[b]);
      req_op[b][1] = repair_seen[b] & ~head_valid[b] & ~in_flight[b] & ~field_lookup[b];
      req_port[b]  = field_bank[1][b];
      if (field_bank[0][b]) begin
        req_set[b]    = held_set[0];
        req_tag[b]    = held_tag[0];
        req_thread[b] = held_thread[0];
      end else if (field_bank[1][b]) begin
        req_set[b]    = held_set[1];
        req_tag[b]    = held_tag[1];
        req_thread[b] = held_thread[1];
      end else begin
        req_set[b]    = head_set[b];
        req_tag[b]    = head_tag[b];
        req_thread[b] = head_thread[b];
      end
    end
  end

  // Fetch handshake
  // A lookup that issues into a released write slot leaves its port not ready
  // in that cycle. This keeps the partitions' write-skip outputs, which come
  // from the far side of the die, off lkpN_ready.
  assign lkp_ready = {2{core_ready & ~core_rst}} & (~held | ready_issue);

  // The lookup fields load at every transfer, even at a reset edge, where
  // nothing reads them. held and held_wait clear one edge after the edge that
  // samples rst_n low, and core_rst, high in the cycle between, masks held
  // there (held_wait is read only beside want). A lookup taken at the reset
  // edge is so dropped as before, and the raw rst_n input stays off these
  // registers.
  assign held = held_q & {2{~core_rst}};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (core_rst) begin
        held_q[p]    <= 1'b0;
        held_wait[p] <= '0;
      end else if (lkp_valid[p] && lkp_ready[p]) begin
        held_q[p]    <= 1'b1;
        held_wait[p] <= '0;
      end else if (issue[p]) begin
        held_q[p] <= 1'b0;
      end else if (held[p] && held_wait[p] != 3'd7) begin
        held_wait[p] <= held_wait[p] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (lkp_valid[p] && lkp_ready[p]) begin
        held_bank[p]   <= lkp_addr[p][3:2];
        held_set[p]    <= lkp_addr[p][10:4];
        held_tag[p]    <= lkp_addr[p][43:11] ^ {lkp_addr[p][47:44], 29'b0};
        held_thread[p] <= lkp_thread[p];
      end
    end
  end

  // Tie bit flips when it decided a contended bank
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tie <= 1'b0;
    end else if (contend && equal_wait && (issue[0] || issue[1])) begin
      tie <= ~tie;
    end
  end

  // Issue history
  always_ff @(posedge clk) begin
    if (core_rst) begin
      update_history        <= '0;
      lookup_history        <= '0;
      lookup_history_bank   <= '0;
      lookup_history_thread <= '0;
    end else begin
      update_history        <= {update_history[3:1], update_take | repair_take};
      lookup_history        <= {lookup_history[3:1], issue};
      lookup_history_bank   <= {lookup_history_bank[3:1], held_bank};
      lookup_history_thread <= {lookup_history_thread[3:1], held_thread};
    end
  end

  assign lookup_issued        = lookup_history[4];
  assign lookup_issued_bank   = lookup_history_bank[4];
  assign lookup_issued_thread = lookup_history_thread[4];
  assign update_issued        = update_history[4];
  assign bank_busy            = in_flight;
  assign lookups_empty        = ~|held;

endmodule
