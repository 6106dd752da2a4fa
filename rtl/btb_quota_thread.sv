// Window counts, miss and useful averages, and occupancy of one thread
module btb_quota_thread (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic        window_end,
  input  logic        difference,
  input  logic        average,
  input  logic [1:0]  k,
  input  logic [1:0]  misses,
  input  logic        useful,
  input  logic [2:0]  allocations,
  input  logic [2:0]  victims,
  output logic [15:0] window_misses,
  output logic [15:0] predicted_misses,
  output logic [15:0] longrun_misses,
  output logic [15:0] predicted_useful,
  output logic [13:0] occupancy
);

  localparam logic [13:0] OCCUPANCY_MAX = 14'd8192;

  logic [15:0] miss_count;
  logic [15:0] useful_count;
  logic [15:0] window_useful;
  logic [1:0]  shift;
  logic [16:0] miss_sum;
  logic [16:0] useful_sum;
  logic [15:0] miss_total;
  logic [15:0] useful_total;
  logic signed [16:0] miss_difference;
  logic signed [16:0] longrun_difference;
  logic signed [16:0] useful_difference;
  logic [16:0] miss_step;
  logic [16:0] longrun_step;
  logic [16:0] useful_step;
  logic [16:0] miss_average;
  logic [16:0] longrun_average;
  logic [16:0] useful_average;
  logic [14:0] occupancy_sum;

  // window counts, saturating
  assign miss_sum = {1'b0, miss_count} + {15'd0, misses};
  assign useful_sum = {1'b0, useful_count} + {16'd0, useful};
  assign miss_total = miss_sum[16] ? 16'hFFFF : miss_sum[15:0];
  assign useful_total = useful_sum[16] ? 16'hFFFF : useful_sum[15:0];

  always_ff @(posedge clk) begin
    if (reset || restart || window_end) begin
      miss_count <= '0;
      useful_count <= '0;
    end else begin
      miss_count <= miss_total;
      useful_count <= useful_total;
    end
  end

  // closing miss count, including the window end edge
  always_ff @(posedge clk) begin
    if (reset) begin
      window_misses <= '0;
    end else if (window_end) begin
      window_misses <= miss_total;
    end
  end

  // closing useful count
  always_ff @(posedge clk) begin
    if (reset) begin
      window_useful <= '0;
    end else if (window_end) begin
      window_useful <= useful_total;
    end
  end

  // averages
  // (W x V + past) / (W + 1) with W + 1 = 2^k equals V + floor((past - V) / 2^k),
  // and (7 x A + M) / 8 equals A + floor((M - A) / 8). An arithmetic shift of the
  // signed difference gives the floor exactly. The differences and k are
  // registered one edge after the window end and the averages one edge later.
  always_ff @(posedge clk) begin
    if (difference) begin
      shift <= k;
      miss_difference <= {1'b0, predicted_misses} - {1'b0, window_misses};
      longrun_difference <= {1'b0, window_misses} - {1'b0, longrun_misses};
      useful_difference <= {1'b0, predicted_useful} - {1'b0, window_useful};
    end
  end

  assign miss_step = miss_difference >>> shift;
  assign longrun_step = longrun_difference >>> 3;
  assign useful_step = useful_difference >>> shift;
  assign miss_average = {1'b0, window_misses} + miss_step;
  assign longrun_average = {1'b0, longrun_misses} + longrun_step;
  assign useful_average = {1'b0, window_useful} + useful_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      predicted_misses <= '0;
      longrun_misses <= '0;
      predicted_useful <= '0;
    end else if (average) begin
      predicted_misses <= miss_average[15:0];
      longrun_misses <= longrun_average[15:0];
      predicted_useful <= useful_average[15:0];
    end
  end

  // occupancy, clamped to 0 and 8,192
  assign occupancy_sum = {1'b0, occupancy} + {12'd0, allocations} - {12'd0, victims};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else if (occupancy_sum[14]) begin
      occupancy <= '0;
    end else if (occupancy_sum[13:0] > OCCUPANCY_MAX) begin
      occupancy <= OCCUPANCY_MAX;
    end else begin
      occupancy <= occupancy_sum[13:0];
    end
  end

endmodule
