// Update input register, recent-region filter, region allocator and region writes.
// An accepted update is looked up in the filter in the next cycle and enters
// the queue with the filter's pointer, or with a new one from the allocator, in
// which case its region word is written into both tables. A region write owns
// one slot on both ports and reaches the tables four edges later, exactly
// where a lookup of that slot would have read them.
module btb_region_filter (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_ready,

  // update port
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:2] upd_addr,
  input  logic [1:0]  upd_thread,
  input  logic [1:0]  upd_type,
  input  logic [47:0] upd_target,
  input  logic        upd_correct,
  output logic        accept,

  // queue entry
  input  logic        room,
  output logic        push,
  output logic [1:0]  push_bank,
  output logic [6:0]  push_set,
  output logic [32:0] push_tag,
  output logic [1:0]  push_thread,
  output logic [1:0]  push_type,
  output logic [15:0] push_target,
  output logic [7:0]  push_region,
  output logic        push_correct,

  // region repair found by a prediction
  input  logic        repair_valid,
  input  logic [7:0]  repair_index,

  // table writes
  output logic        region_slot,
  output logic        write_valid,
  output logic [7:0]  write_index,
  output logic [33:0] write_word,
  output logic        idle
);

  localparam int unsigned Slots = 8;

  // Input register
  logic        held_q;
  logic        held;
  logic [45:0] held_addr;
  logic [1:0]  held_thread;
  logic [1:0]  held_type;
  logic [47:0] held_target;
  logic        held_correct;

  // Filter and allocator
  logic [Slots-1:0]        slot_valid;
  logic [Slots-1:0][31:0]  slot_upper;
  logic [Slots-1:0][7:0]   slot_index;
  logic [2:0]              fill;
  logic [7:0]              next_index;

  logic [Slots-1:0] match;
  logic [7:0]       match_index;
  logic             allocate;

  // Region write requests
  logic        new_pending;
  logic [7:0]  new_index;
  logic [31:0] new_upper;
  logic        repair_pending;
  logic [7:0]  repair_held;
  logic        repair_go;
  logic        cancel;

  logic [4:1]       stage_valid;
  logic [4:1][7:0]  stage_index;
  logic [4:1][33:0] stage_word;

  logic [33:0] slot_word;

  // Update handshake
  assign upd_ready = core_ready & ~core_rst & room;
  assign accept    = upd_valid & upd_ready;

  // held clears one edge after the edge that samples rst_n low, and core_rst,
  // high in the cycle between, masks it there, so that an update taken at the
  // reset edge is dropped as before and the raw rst_n input stays off it.
  assign held = held_q & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      held_q <= 1'b0;
    end else begin
      held_q <= accept;
    end
    if (accept) begin
      held_addr    <= upd_addr;
      held_thread  <= upd_thread;
      held_type    <= upd_type;
      held_target  <= upd_target;
      held_correct <= upd_correct;
    end
  end

  // Filter search
  always_comb begin
    match_index = '0;
    for (int k = 0; k < Slots; k++) begin
      match[k] = slot_valid[k] & (slot_upper[k] == held_target[47:16]);
      if (match[k]) begin
        match_index = match_index | slot_index[k];
      end
    end
  end

  assign allocate = held & ~|match;

  // Queue entry
  assign push         = held;
  assign push_bank    = held_addr[1:0];
  assign push_set     = held_addr[8:2];
  assign push_tag     = held_addr[41:9] ^ {held_addr[45:42], 29'b0};
  assign push_thread  = held_thread;
  assign push_type    = held_type;
  assign push_target  = held_target[15:0];
  assign push_region  = allocate ? next_index : match_index;
  assign push_correct = held_correct;

  // Slot arbitration between a new region and a repair
  assign region_slot = new_pending | repair_pending;
  assign repair_go   = repair_pending & ~new_pending;
  assign cancel      = repair_pending & allocate & (next_index == repair_held);
  assign slot_word   = new_pending ? {1'b1, new_upper, ^{1'b1, new_upper}} : '0;

  // A record wins over a drop in the same slot
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_valid <= '0;
      fill       <= '0;
      next_index <= '0;
    end else begin
      for (int k = 0; k < Slots; k++) begin
        if (allocate && fill == 3'(k)) begin
          slot_valid[k] <= 1'b1;
          slot_upper[k] <= held_target[47:16];
          slot_index[k] <= next_index;
        end else if (repair_go && slot_index[k] == repair_held) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (allocate) begin
        fill       <= fill + 3'd1;
        next_index <= next_index + 8'd1;
      end
    end
  end

  // New region and repair requests
  always_ff @(posedge clk) begin
    if (core_rst) begin
      new_pending    <= 1'b0;
      repair_pending <= 1'b0;
    end else begin
      new_pending <= allocate;
      if (repair_pending) begin
        if (repair_go || cancel) begin
          repair_pending <= 1'b0;
        end
      end else if (repair_valid) begin
        repair_pending <= 1'b1;
      end
    end
    if (allocate) begin
      new_index <= next_index;
      new_upper <= held_target[47:16];
    end
    if (!repair_pending) begin
      repair_held <= repair_index;
    end
  end

  // Four stages to the table write edge
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], region_slot};
    end
    stage_index <= {stage_index[3:1], new_pending ? new_index : repair_held};
    stage_word  <= {stage_word[3:1], slot_word};
  end

  assign write_valid = stage_valid[4] & ~core_rst;
  assign write_index = stage_index[4];
  assign write_word  = stage_word[4];

  assign idle = ~held & ~region_slot & ~|stage_valid;

endmodule
