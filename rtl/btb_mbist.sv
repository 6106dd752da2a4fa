// Core sequencer: core reset, zeroing sweep, MBIST march and results.
// After rst_n and after leaving MBIST we write zero into every macro word and
// raise core_ready 260 edges after the sweep starts. In MBIST mode the march
// starts once the core has been idle for eight edges, runs March C- on the
// bank macros and the region tables in parallel, and captures the sticky fail
// bits when the longer table march has drained.
module btb_mbist (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        axi_aresetn,
  input  logic        aclken,
  input  logic        mbist_en,
  input  logic        mbist_start,
  input  logic        idle,
  input  logic [31:0] bank_fail,
  input  logic [1:0]  table_fail,
  output logic        core_rst,
  output logic        core_ready,
  output logic        ready_next,
  output logic        bank_bist_en,
  output logic        bank_bist_ce,
  output logic        bank_bist_we,
  output logic        bank_bist_wdata,
  output logic        bank_bist_check,
  output logic        bank_bist_expect,
  output logic        bank_bist_clear,
  output logic [5:0]  bank_bist_addr,
  output logic        table_bist_en,
  output logic        table_bist_ce,
  output logic        table_bist_we,
  output logic        table_bist_wdata,
  output logic        table_bist_check,
  output logic        table_bist_expect,
  output logic        table_bist_clear,
  output logic [7:0]  table_bist_addr,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        result_done,
  output logic        result_fail,
  output logic [33:0] result_fail_bits
);

  localparam logic [8:0] SWEEP_END = 9'd260;

  logic       mbist_en_q;
  logic       exit_q;
  logic       leaving;
  logic [8:0] sweep_count;
  logic       ready_q;
  logic [3:0] idle_count;
  logic       marching;
  logic       start;
  logic       stop;
  logic       table_last;
  logic [3:0] drain;
  logic       capture;
  logic       bank_sweep;
  logic       table_sweep;

  // MBIST exit
  // The exit edge F is only known once mbist_en has been sampled low, so the
  // core registers reset one edge later (F+1), as they do one edge after rst_n
  // is sampled low. Registers that must show their reset value right after F
  // use the leaving term in their own next state instead.
  assign leaving = mbist_en_q && !mbist_en;

  always_ff @(posedge clk) begin
    mbist_en_q <= mbist_en;
    exit_q <= leaving;
  end

  assign core_rst = !rst_q || exit_q;

  // zeroing sweep
  // The count is 0 after R (or after F) and the tables take addresses 0 to
  // 255 from the next edge on. The bank writes start 64 edges later, clear of
  // the partition's own registered reset.
  always_ff @(posedge clk) begin
    if (!rst_q || leaving) begin
      sweep_count <= 9'd0;
    end else if (sweep_count != SWEEP_END) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign table_sweep = rst_q && !sweep_count[8];
  assign bank_sweep = rst_q && (sweep_count[8:6] == 3'd1);

  always_comb begin
    if (!rst_q || leaving || mbist_en) begin
      ready_next = 1'b0;
    end else if (sweep_count == SWEEP_END - 9'd1) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ready_q;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  // rst_q gates the ready so that the ports close right after rst_n is sampled low
  assign core_ready = ready_q && rst_q;

  // idle count and march start
  always_ff @(posedge clk) begin
    if (!rst_q || !mbist_en || !idle) begin
      idle_count <= 4'd0;
    end else if (idle_count != 4'd8) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  assign stop = !rst_q || !mbist_en;
  assign start = mbist_start && (idle_count == 4'd8) && !marching && !mbist_done && !stop;

  always_ff @(posedge clk) begin
    if (stop || capture) begin
      marching <= 1'b0;
    end else if (start) begin
      marching <= 1'b1;
    end
  end

  // sequencers
  btb_mbist_march #(
    .ADDR_WIDTH (6)
  ) u_bank_march (
    .clk           (clk),
    .stop          (stop),
    .start         (start),
    .sweep_write   (bank_sweep),
    .sweep_address (sweep_count[5:0]),
    .bist_en       (bank_bist_en),
    .bist_ce       (bank_bist_ce),
    .bist_we       (bank_bist_we),
    .bist_wdata    (bank_bist_wdata),
    .bist_check    (bank_bist_check),
    .bist_expect   (bank_bist_expect),
    .bist_clear    (bank_bist_clear),
    .bist_addr     (bank_bist_addr),
    /* verilator lint_off PINCONNECTEMPTY */
    .last          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  btb_mbist_march #(
    .ADDR_WIDTH (8)
  ) u_table_march (
    .clk           (clk),
    .stop          (stop),
    .start         (start),
    .sweep_write   (table_sweep),
    .sweep_address (sweep_count[7:0]),
    .bist_en       (table_bist_en),
    .bist_ce       (table_bist_ce),
    .bist_we       (table_bist_we),
    .bist_wdata    (table_bist_wdata),
    .bist_check    (table_bist_check),
    .bist_expect   (table_bist_expect),
    .bist_clear    (table_bist_clear),
    .bist_addr     (table_bist_addr),
    .last          (table_last)
  );

  // drain of the last table read
  // The last read is registered at S+2,560 and its fail bit is set by S+2,564,
  // so the results are taken at S+2,565.
  always_ff @(posedge clk) begin
    if (stop) begin
      drain <= 4'd0;
    end else begin
      drain <= {drain[2:0], table_last};
    end
  end

  assign capture = drain[3] && !stop;

  // handshake outputs
  always_ff @(posedge clk) begin
    if (stop) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (capture) begin
      mbist_done <= 1'b1;
      mbist_fail <= |{table_fail, bank_fail};
    end
  end

  // result registers, kept through rst_n
  always_ff @(posedge clk) begin
    if ((aclken && !axi_aresetn) || start) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      result_fail_bits <= '0;
    end else if (capture) begin
      result_done <= 1'b1;
      result_fail <= |{table_fail, bank_fail};
      result_fail_bits <= {table_fail, bank_fail};
    end
  end

endmodule
