// Quota controller: current way masks, window statistics and occupancy.
// Each thread counts its misses and useful updates over a window. We close the
// counts at the window end WE, fold them into the averages over WE+1 and WE+2,
// pick the recipient and the donor at WE+3, and move the way at WE+4. A step
// is remembered until the next window end, which may roll it back.
module btb_quota (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        apply,
  input  logic [63:0] apply_mask,
  input  logic [63:0] base_mask,
  input  logic [19:0] floors,
  input  logic [23:0] window,
  input  logic [1:0]  k,
  input  logic [15:0] threshold,
  input  logic        quota_enable,
  input  logic [1:0]  pred_valid,
  input  logic [1:0]  pred_hit,
  input  logic [3:0]  pred_thread,
  input  logic        upd_accept,
  input  logic [1:0]  upd_thread,
  input  logic        upd_correct,
  input  logic [3:0]  evt_valid,
  input  logic [7:0]  evt_thread,
  input  logic [3:0]  evt_victim_valid,
  input  logic [7:0]  evt_victim_thread,
  output logic [63:0] cur_mask,
  output logic [55:0] occupancy,
  output logic        step_pending,
  output logic [15:0] step_count,
  output logic [15:0] rollback_count
);

  function automatic logic [4:0] ways_held(input logic [15:0] mask);
    logic [4:0] count;
    count = '0;
    for (int way = 0; way < 16; way++) begin
      count = count + {4'd0, mask[way]};
    end
    return count;
  endfunction

  function automatic logic [3:0] highest_way(input logic [15:0] mask);
    logic [3:0] way;
    way = '0;
    for (int index = 0; index < 16; index++) begin
      if (mask[index]) begin
        way = index[3:0];
      end
    end
    return way;
  endfunction

  logic [23:0] window_count;
  logic [23:0] window_count_next;
  logic        window_end;
  logic        average_stage;
  logic        fold_stage;
  logic        select_stage;
  logic        commit_stage;
  logic        decide;

  logic [1:0]  thread_misses [4];
  logic        thread_useful [4];
  logic [2:0]  thread_allocations [4];
  logic [2:0]  thread_victims [4];
  logic [2:0]  allocations_q [4];
  logic [2:0]  victims_q [4];
  logic [15:0] window_misses [4];
  logic [15:0] predicted_misses [4];
  logic [15:0] longrun_misses [4];
  logic [15:0] predicted_useful [4];
  logic [15:0] mask [4];
  logic [4:0]  floor [4];
  logic [4:0]  held [4];

  logic [1:0]  recipient_pick;
  logic [3:0][3:0] fewer_misses;
  logic [3:0][3:0] less_useful;
  logic [3:0]      most_misses;
  logic [3:0]  is_candidate;
  logic [1:0]  lower_donor;
  logic [1:0]  upper_donor;
  logic        lower_found;
  logic        upper_found;
  logic [1:0]  donor_pick;

  logic        rollback_due;
  logic [1:0]  record_donor;
  logic [1:0]  record_recipient;
  logic [3:0]  record_way;
  logic [15:0] record_misses;
  logic        move_step;
  logic        move_rollback;
  logic [1:0]  move_from;
  logic [1:0]  move_to;
  logic [3:0]  move_way;
  logic [15:0] move_bit;
  logic        commit;
  logic        masks_legal;
  logic [3:0]  floors_held;
  logic [6:0]  ways_total;

  // window
  assign window_count_next = window_count + 24'd1;
  assign window_end = !core_rst && !apply && (window_count_next == window);

  always_ff @(posedge clk) begin
    if (core_rst || apply || window_end) begin
      window_count <= '0;
    end else begin
      window_count <= window_count_next;
    end
  end

  // per-thread events
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      thread_misses[t] = '0;
      thread_allocations[t] = '0;
      thread_victims[t] = '0;
      for (int port = 0; port < 2; port++) begin
        if (pred_valid[port] && !pred_hit[port] && (pred_thread[2*port +: 2] == t[1:0])) begin
          thread_misses[t] = thread_misses[t] + 2'd1;
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (evt_valid[bank] && (evt_thread[2*bank +: 2] == t[1:0])) begin
          thread_allocations[t] = thread_allocations[t] + 3'd1;
        end
        if (evt_victim_valid[bank] && (evt_victim_thread[2*bank +: 2] == t[1:0])) begin
          thread_victims[t] = thread_victims[t] + 3'd1;
        end
      end
      thread_useful[t] = upd_accept && upd_correct && (upd_thread == t[1:0]);
    end
  end

  // The per-thread allocation and victim counts are registered ahead of the
  // occupancy sums.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (core_rst) begin
        allocations_q[t] <= '0;
        victims_q[t] <= '0;
      end else begin
        allocations_q[t] <= thread_allocations[t];
        victims_q[t] <= thread_victims[t];
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_thread
    btb_quota_thread u_thread (
      .clk              (clk),
      .reset            (core_rst),
      .restart          (apply),
      .window_end       (window_end),
      .difference       (average_stage),
      .average          (fold_stage),
      .k                (k),
      .misses           (thread_misses[t]),
      .useful           (thread_useful[t]),
      .allocations      (allocations_q[t]),
      .victims          (victims_q[t]),
      .window_misses    (window_misses[t]),
      .predicted_misses (predicted_misses[t]),
      .longrun_misses   (longrun_misses[t]),
      .predicted_useful (predicted_useful[t]),
      .occupancy        (occupancy[14*t +: 14])
    );

    assign mask[t] = cur_mask[16*t +: 16];
    assign floor[t] = floors[5*t +: 5];
    assign held[t] = ways_held(mask[t]);
  end

  // decision pipeline
  always_ff @(posedge clk) begin
    if (core_rst) begin
      average_stage <= 1'b0;
      fold_stage <= 1'b0;
      select_stage <= 1'b0;
      commit_stage <= 1'b0;
    end else begin
      average_stage <= window_end;
      fold_stage <= average_stage;
      select_stage <= fold_stage;
      commit_stage <= select_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || apply) begin
      decide <= 1'b0;
    end else if (window_end) begin
      decide <= quota_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (average_stage) begin
      rollback_due <= {1'b0, window_misses[record_donor]} > ({1'b0, record_misses} + {1'b0, threshold});
    end
  end

  // recipient and donor, at WE+3
  // Every comparison is made side by side. The recipient has the most
  // predicted misses, and the lower thread wins a tie. The donor choice is a
  // pairwise knockout on predicted useful counts, again won by the lower
  // thread on a tie.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int other = 0; other < 4; other++) begin
        fewer_misses[t][other] = predicted_misses[t] < predicted_misses[other];
        less_useful[t][other] = predicted_useful[t] < predicted_useful[other];
      end
    end
    for (int t = 0; t < 4; t++) begin
      most_misses[t] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if ((other < t) && !fewer_misses[other][t]) begin
          most_misses[t] = 1'b0;
        end
        if ((other > t) && fewer_misses[t][other]) begin
          most_misses[t] = 1'b0;
        end
      end
    end
  end

  assign recipient_pick = most_misses[3] ? 2'd3 : most_misses[2] ? 2'd2 : most_misses[1] ? 2'd1 : 2'd0;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      is_candidate[t] = (predicted_misses[t] < longrun_misses[t])
                        && |(most_misses & fewer_misses[t])
                        && (held[t] > floor[t]);
    end
  end

  assign lower_found = is_candidate[0] || is_candidate[1];
  assign upper_found = is_candidate[2] || is_candidate[3];
  assign lower_donor = (!is_candidate[0] || (is_candidate[1] && less_useful[1][0])) ? 2'd1 : 2'd0;
  assign upper_donor = (!is_candidate[2] || (is_candidate[3] && less_useful[3][2])) ? 2'd3 : 2'd2;
  assign donor_pick = (!lower_found || (upper_found && less_useful[upper_donor][lower_donor])) ? upper_donor : lower_donor;

  always_ff @(posedge clk) begin
    if (select_stage) begin
      move_step <= !step_pending && (lower_found || upper_found);
      move_rollback <= step_pending && rollback_due;
      move_from <= step_pending ? record_recipient : donor_pick;
      move_to <= step_pending ? record_donor : recipient_pick;
    end
  end

  // way to move, at WE+4
  assign move_way = move_rollback ? record_way : highest_way(mask[move_from]);
  assign commit = commit_stage && decide && !apply;
  assign move_bit = 16'd1 << move_way;

  // current masks
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cur_mask <= apply ? apply_mask : base_mask;
    end else if (apply) begin
      cur_mask <= apply_mask;
    end else if (commit && (move_step || move_rollback)) begin
      for (int t = 0; t < 4; t++) begin
        if (move_from == t[1:0]) begin
          cur_mask[16*t +: 16] <= mask[t] & ~move_bit;
        end
        if (move_to == t[1:0]) begin
          cur_mask[16*t +: 16] <= mask[t] | move_bit;
        end
      end
    end
  end

  // step record
  always_ff @(posedge clk) begin
    if (core_rst || apply) begin
      step_pending <= 1'b0;
    end else if (commit) begin
      step_pending <= move_step;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && move_step) begin
      record_donor <= move_from;
      record_recipient <= move_to;
      record_way <= move_way;
      record_misses <= window_misses[move_from];
    end
  end

  // step and rollback counts, saturating
  always_ff @(posedge clk) begin
    if (core_rst) begin
      step_count <= '0;
      rollback_count <= '0;
    end else if (commit) begin
      if (move_step && (step_count != 16'hFFFF)) begin
        step_count <= step_count + 16'd1;
      end
      if (move_rollback && (rollback_count != 16'hFFFF)) begin
        rollback_count <= rollback_count + 16'd1;
      end
    end
  end

  // mask invariant
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      floors_held[t] = held[t] >= floor[t];
    end
  end

  assign ways_total = {2'd0, held[0]} + {2'd0, held[1]} + {2'd0, held[2]} + {2'd0, held[3]};
  assign masks_legal = ((mask[0] | mask[1] | mask[2] | mask[3]) == 16'hFFFF)
                       && (ways_total == 7'd16)
                       && (&floors_held);

  // Checks start once the core reset has been seen, not from the power-up state.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (core_rst || !reset_seen) masks_legal);

endmodule
