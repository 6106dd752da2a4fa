// Response steering and prediction outputs for both fetch ports.
// The bank that answers a port at E4 is known from the issue history, so the
// steering mux is selected by a register and the region pointer runs straight
// to the table address pins. The entry fields are delayed to meet the region
// word at E6, and predN_hit is gated after the flops by its valid bit and parity.
module btb_prediction (
  input  logic             clk,
  input  logic             core_rst,

  // issue history at the response
  input  logic [1:0]       lookup_issued,
  input  logic [1:0][1:0]  lookup_issued_bank,
  input  logic [1:0][1:0]  lookup_issued_thread,
  input  logic [3:0]       update_issued,

  // partition responses
  input  logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_port,
  input  logic [3:0]       rsp_hit,
  input  logic [3:0][1:0]  rsp_type,
  input  logic [3:0][15:0] rsp_target_low,
  input  logic [3:0][7:0]  rsp_region,
  input  logic [3:0]       evt_parity_error,

  // region tables
  output logic [1:0]       read_valid,
  output logic [1:0][7:0]  read_index,
  output logic [1:0]       read_keep,
  input  logic [1:0][33:0] region_word,
  input  logic [1:0]       region_word_good,
  input  logic [1:0]       region_word_error,

  // predictions
  output logic [1:0]       pred_valid,
  output logic [1:0]       pred_hit,
  output logic [1:0][1:0]  pred_type,
  output logic [1:0][47:0] pred_target,
  output logic [1:0][1:0]  pred_thread,

  // errors
  output logic             repair_valid,
  output logic [7:0]       repair_index,
  output logic [15:0]      entry_errors,
  output logic [15:0]      region_errors
);

  logic [1:0]       steer_hit;
  logic [1:0][1:0]  steer_type;
  logic [1:0][15:0] steer_target;
  logic [1:0][7:0]  steer_region;

  // E5 registers
  logic [1:0]       e5_valid;
  logic [1:0]       e5_hit;
  logic [1:0][1:0]  e5_type;
  logic [1:0][15:0] e5_target;
  logic [1:0][7:0]  e5_region;
  logic [1:0][1:0]  e5_thread;

  // E6 registers
  logic [1:0]       valid_q;
  logic [1:0]       hit_q;
  logic [1:0][1:0]  type_q;
  logic [1:0][15:0] low_q;
  logic [1:0][1:0]  thread_q;
  logic [1:0]       entry_hit;
  logic [1:0][15:0] pred_low;
  logic [1:0][7:0]  pred_region;

  logic [1:0]       region_good;
  logic [1:0]       region_parity_bad;
  logic [1:0]       region_error;
  logic [3:0]       bank_lookup;
  logic [3:0]       entry_error;
  logic [3:0]       entry_error_q;
  logic [15:0]      entry_count;
  logic [15:0]      region_count;

  // Bank-to-port steering
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      steer_hit[p]    = rsp_hit[lookup_issued_bank[p]];
      steer_type[p]   = rsp_type[lookup_issued_bank[p]];
      steer_target[p] = rsp_target_low[lookup_issued_bank[p]];
      steer_region[p] = rsp_region[lookup_issued_bank[p]];
    end
  end

  assign read_valid = lookup_issued;
  assign read_index = steer_region;
  assign read_keep  = e5_hit;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      // The fields are cleared too, so that no stale type or target shows
      // while predN_valid is low after a reset.
      if (core_rst) begin
        e5_valid[p]  <= 1'b0;
        e5_hit[p]    <= 1'b0;
        e5_type[p]   <= 2'b0;
        e5_target[p] <= 16'b0;
      end else begin
        e5_valid[p]  <= lookup_issued[p];
        e5_hit[p]    <= lookup_issued[p] & steer_hit[p];
        e5_type[p]   <= (lookup_issued[p] & steer_hit[p]) ? steer_type[p] : 2'b0;
        e5_target[p] <= (lookup_issued[p] & steer_hit[p]) ? steer_target[p] : 16'b0;
      end
      e5_region[p] <= steer_region[p];
      e5_thread[p] <= lookup_issued_thread[p];
    end
  end

  // Prediction registers
  // They clear at e+1, one edge after the edge that samples rst_n low, so the
  // prediction due in the cycle after e is presented.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_q  <= '0;
      hit_q    <= '0;
      type_q   <= '0;
      low_q    <= '0;
      thread_q <= '0;
    end else begin
      valid_q  <= e5_valid;
      hit_q    <= e5_hit;
      type_q   <= e5_type;
      low_q    <= e5_target;
      thread_q <= e5_thread;
    end
    pred_region <= e5_region;
  end

  assign pred_valid  = valid_q;
  assign entry_hit   = hit_q;
  assign pred_type   = type_q;
  assign pred_low    = low_q;
  assign pred_thread = thread_q;

  // Region check after the flops
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      region_parity_bad[p] = region_word_error[p];
      region_good[p]       = region_word_good[p];
      pred_hit[p]          = entry_hit[p] & region_good[p];
      region_error[p]      = pred_valid[p] & entry_hit[p] & ~region_good[p];
      pred_target[p]       = {region_word[p][32:1], pred_low[p]};
    end
  end

  // Region repair, port 0 first
  assign repair_valid = |(pred_valid & entry_hit & region_parity_bad);
  assign repair_index = (pred_valid[0] & entry_hit[0] & region_parity_bad[0]) ? pred_region[0] : pred_region[1];

  // Entry errors of lookups answered in this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_lookup[b] = (lookup_issued[0] & (lookup_issued_bank[0] == 2'(b)))
                     | (lookup_issued[1] & (lookup_issued_bank[1] == 2'(b)));
    end
  end

  assign entry_error = evt_parity_error & bank_lookup;

  // The partitions' error events are registered before they are counted, so
  // that the count's adder is not on a path from a partition's register.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_error_q <= '0;
    end else begin
      entry_error_q <= entry_error;
    end
  end

  // Saturating error counters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_count  <= '0;
      region_count <= '0;
    end else begin
      entry_count  <= saturate(entry_count, 3'(entry_error_q[0]) + 3'(entry_error_q[1]) + 3'(entry_error_q[2]) + 3'(entry_error_q[3]));
      region_count <= saturate(region_count, 3'(region_error[0]) + 3'(region_error[1]));
    end
  end

  // The counts leave unmasked. The top masks their reads with the register
  // block's core_rst, which equals this copy in every cycle from the first
  // edge on, so that the read path from the north band to the bus read data
  // carries no reset fan-out (north_rst to axi_rdata, -60.5 ps at global
  // route, run 52).
  assign entry_errors  = entry_count;
  assign region_errors = region_count;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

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

  // The bank must answer exactly the lookups we issued
  always_ff @(posedge clk) begin
    if (!core_rst && reset_seen) begin
      for (int p = 0; p < 2; p++) begin
        if (lookup_issued[p]) begin
          assert (rsp_valid[lookup_issued_bank[p]] && rsp_port[lookup_issued_bank[p]] == 1'(p));
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (update_issued[b]) begin
          assert (!rsp_valid[b]);
        end
      end
    end
  end

endmodule
