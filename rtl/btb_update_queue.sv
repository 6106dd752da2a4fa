// Eight-entry update queue with per-bank oldest-first issue.
// Entries stay in place and an order matrix records which of two arrived
// first, so the head of a bank is its valid entry with no older one of the
// same bank. Head flags are found from the next state and registered per
// bank, which keeps the search out of the request path to the partitions.
module btb_update_queue (
  input  logic             clk,
  input  logic             core_rst,

  // entry from the update input stage
  input  logic             push,
  input  logic [1:0]       push_bank,
  input  logic [6:0]       push_set,
  input  logic [32:0]      push_tag,
  input  logic [1:0]       push_thread,
  input  logic [1:0]       push_type,
  input  logic [15:0]      push_target,
  input  logic [7:0]       push_region,
  input  logic             push_correct,
  input  logic             accept,

  // per-bank heads
  input  logic [3:0]       take,
  output logic [3:0]       head_valid,
  output logic [3:0]       head_urgent,
  output logic [3:0][6:0]  head_set,
  output logic [3:0][32:0] head_tag,
  output logic [3:0][1:0]  head_thread,
  output logic [3:0][1:0]  head_type,
  output logic [3:0][15:0] head_target,
  output logic [3:0][7:0]  head_region,
  output logic [3:0]       head_correct,

  output logic             empty,
  output logic             room
);

  localparam int unsigned Entries = 8;
  localparam logic [5:0]  UrgentAge = 6'd32;

  logic [Entries-1:0]        valid;
  logic [Entries-1:0][1:0]   bank;
  logic [Entries-1:0][6:0]   set;
  logic [Entries-1:0][32:0]  tag;
  logic [Entries-1:0][1:0]   thread;
  logic [Entries-1:0][1:0]   branch_type;
  logic [Entries-1:0][15:0]  target;
  logic [Entries-1:0][7:0]   region;
  logic [Entries-1:0]        correct;
  logic [Entries-1:0][5:0]   age;
  logic [Entries-1:0]        urgent;
  // older[i][j] is set when entry i arrived before entry j
  logic [Entries-1:0][Entries-1:0] older;

  logic [Entries-1:0]        is_head;
  logic [Entries-1:0]        head_next;
  logic [Entries-1:0][1:0]   bank_next;
  logic [Entries-1:0][Entries-1:0] older_next;
  logic [3:0][Entries-1:0]   head_select;
  logic [Entries-1:0]        leave;
  logic [Entries-1:0]        free_slot;
  logic [Entries-1:0]        arrive;
  logic [Entries-1:0]        valid_next;
  logic [3:0]                count_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_valid[b]   = |head_select[b];
      head_urgent[b]  = 1'b0;
      head_set[b]     = '0;
      head_tag[b]     = '0;
      head_thread[b]  = '0;
      head_type[b]    = '0;
      head_target[b]  = '0;
      head_region[b]  = '0;
      head_correct[b] = 1'b0;
      for (int i = 0; i < Entries; i++) begin
        if (head_select[b][i]) begin
          head_urgent[b]  = head_urgent[b]  | urgent[i];
          head_set[b]     = head_set[b]     | set[i];
          head_tag[b]     = head_tag[b]     | tag[i];
          head_thread[b]  = head_thread[b]  | thread[i];
          head_type[b]    = head_type[b]    | branch_type[i];
          head_target[b]  = head_target[b]  | target[i];
          head_region[b]  = head_region[b]  | region[i];
          head_correct[b] = head_correct[b] | correct[i];
        end
      end
    end
  end

  // Leaving and arriving entries
  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      leave[i] = is_head[i] & take[bank[i]];
    end
    free_slot = ~valid;
    arrive    = '0;
    for (int i = Entries - 1; i >= 0; i--) begin
      if (free_slot[i]) begin
        arrive = '0;
        arrive[i] = push;
      end
    end
    valid_next = (valid & ~leave) | arrive;
    count_next = '0;
    for (int i = 0; i < Entries; i++) begin
      count_next = count_next + 4'(valid_next[i]);
    end
  end

  // Heads after the edge
  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      bank_next[i] = arrive[i] ? push_bank : bank[i];
      for (int j = 0; j < Entries; j++) begin
        older_next[i][j] = arrive[j] | (~arrive[i] & older[i][j]);
      end
    end
    for (int i = 0; i < Entries; i++) begin
      head_next[i] = valid_next[i];
      for (int j = 0; j < Entries; j++) begin
        if (j != i && valid_next[j] && bank_next[j] == bank_next[i] && older_next[j][i]) begin
          head_next[i] = 1'b0;
        end
      end
    end
  end

  // The head flags are also kept per bank, so that a bank's head needs no
  // bank compare in the request path.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid       <= '0;
      is_head     <= '0;
      head_select <= '0;
      room        <= 1'b1;
    end else begin
      valid   <= valid_next;
      is_head <= head_next;
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < Entries; i++) begin
          head_select[b][i] <= head_next[i] & (bank_next[i] == 2'(b));
        end
      end
      // accept comes late from the update port, so it only picks the limit
      room <= accept ? (count_next <= 4'd6) : (count_next <= 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Entries; i++) begin
      if (arrive[i]) begin
        bank[i]        <= push_bank;
        set[i]         <= push_set;
        tag[i]         <= push_tag;
        thread[i]      <= push_thread;
        branch_type[i] <= push_type;
        target[i]      <= push_target;
        region[i]      <= push_region;
        correct[i]     <= push_correct;
        age[i]         <= '0;
        urgent[i]      <= 1'b0;
      end else if (age[i] != UrgentAge) begin
        age[i]    <= age[i] + 6'd1;
        urgent[i] <= age[i] == UrgentAge - 6'd1;
      end
    end
  end

  // A new entry is younger than every other
  always_ff @(posedge clk) begin
    older <= older_next;
  end

  assign empty = ~|valid;

endmodule
