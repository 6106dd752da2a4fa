// Iridium-BTB top level: four bank partitions, region tables, arbiter, update
// queue, quota, registers and MBIST.
module iridium_btb (
  input  logic        clk,
  input  logic        rst_n,

  // fetch lookups
  input  logic        lkp0_valid,
  output logic        lkp0_ready,
  input  logic [47:0] lkp0_addr,
  input  logic [1:0]  lkp0_thread,
  input  logic        lkp1_valid,
  output logic        lkp1_ready,
  input  logic [47:0] lkp1_addr,
  input  logic [1:0]  lkp1_thread,

  // predictions
  output logic        pred0_valid,
  output logic        pred0_hit,
  output logic [1:0]  pred0_type,
  output logic [47:0] pred0_target,
  output logic        pred1_valid,
  output logic        pred1_hit,
  output logic [1:0]  pred1_type,
  output logic [47:0] pred1_target,

  // branch-resolution update
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:0] upd_addr,
  input  logic [1:0]  upd_thread,
  input  logic [1:0]  upd_type,
  input  logic [47:0] upd_target,
  input  logic        upd_correct,

  // AXI4-Lite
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

  // MBIST
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Core reset
  logic rst_q;
  logic mbist_en_q;
  logic core_rst;
  logic core_ready;
  logic bank_rst_n;
  logic core_rst_next;
  logic ready_next;
  logic north_rst;
  logic north_ready;

  // Registers follow core_rst an edge after the edge that samples rst_n low.
  // The north band's held lookups and updates, which would issue in the cycle
  // between, are masked there by their copy of core_rst, so that no raw reset
  // input reaches a north-band register. Nothing issues while core_rst is
  // high.
  always_ff @(posedge clk) begin
    rst_q      <= rst_n;
    mbist_en_q <= mbist_en;
    bank_rst_n <= ~core_rst;
  end

  assign core_rst_next = ~rst_n | (mbist_en_q & ~mbist_en);

  // North-band copies of the core reset and ready
  // The arbiter, queue, region logic and prediction outputs take copies of
  // core_rst and core_ready, loaded from the same next state as the
  // sequencer's own registers, so that no slot decision or port ready waits
  // for a signal from the south band. north_ready takes rst_n as well, which
  // its readers mask anyway, so that synthesis does not merge it with the
  // sequencer's own ready register (run 25 placed the merged flop in the south).
  always_ff @(posedge clk) begin
    north_rst   <= core_rst_next;
    north_ready <= ready_next & rst_n;
  end

  // Configuration and status
  logic        cfg_isolate;
  logic        quota_enable;
  logic        apply;
  logic [63:0] apply_mask;
  logic [63:0] base_mask;
  logic [19:0] floors;
  logic [23:0] window;
  logic [1:0]  quota_k;
  logic [15:0] threshold;
  logic [63:0] cur_mask;
  logic [55:0] occupancy;
  logic        step_pending;
  logic [15:0] step_count;
  logic [15:0] rollback_count;
  logic [15:0] entry_errors;
  logic [15:0] region_errors;
  logic [15:0] entry_errors_read;
  logic [15:0] region_errors_read;
  logic        result_done;
  logic        result_fail;
  logic [33:0] result_fail_bits;

  // MBIST commands
  logic        bank_bist_en;
  logic        bank_bist_ce;
  logic        bank_bist_we;
  logic        bank_bist_wdata;
  logic        bank_bist_check;
  logic        bank_bist_expect;
  logic        bank_bist_clear;
  logic [5:0]  bank_bist_addr;
  logic        table_bist_en;
  logic        table_bist_ce;
  logic        table_bist_we;
  logic        table_bist_wdata;
  logic        table_bist_check;
  logic        table_bist_expect;
  logic        table_bist_clear;
  logic [7:0]  table_bist_addr;
  logic [31:0] bank_fail;
  logic [1:0]  table_fail;
  logic        idle;

  // Partition requests
  logic [3:0]       req_valid;
  logic [3:0][1:0]  req_op;
  logic [3:0]       req_port;
  logic [3:0][6:0]  req_set;
  logic [3:0][32:0] req_tag;
  logic [3:0][1:0]  req_thread;

  // Partition responses and events
  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_port;
  logic [3:0]       rsp_hit;
  logic [3:0][1:0]  rsp_type;
  logic [3:0][15:0] rsp_target_low;
  logic [3:0][7:0]  rsp_region;
  logic [3:0]       rsp_write_skip;
  logic [3:0]       repair_req;
  logic [3:0]       evt_valid;
  logic [3:0][1:0]  evt_thread;
  logic [3:0]       evt_victim_valid;
  logic [3:0][1:0]  evt_victim_thread;
  logic [3:0]       evt_parity_error;
  logic [4:0][7:0]  scan_chain;

  // Queue heads
  logic [3:0]       head_valid;
  logic [3:0]       head_urgent;
  logic [3:0][6:0]  head_set;
  logic [3:0][32:0] head_tag;
  logic [3:0][1:0]  head_thread;
  logic [3:0][1:0]  head_type;
  logic [3:0][15:0] head_target;
  logic [3:0][7:0]  head_region;
  logic [3:0]       head_correct;
  logic [3:0]       queue_take;
  logic             queue_empty;
  logic             queue_room;

  // Update input
  logic        upd_accept;
  logic        push;
  logic [1:0]  push_bank;
  logic [6:0]  push_set;
  logic [32:0] push_tag;
  logic [1:0]  push_thread;
  logic [1:0]  push_type;
  logic [15:0] push_target;
  logic [7:0]  push_region;
  logic        push_correct;

  // Quota counts
  logic [1:0]       counted_valid;
  logic [1:0]       counted_hit;
  logic [1:0][1:0]  counted_thread;
  logic             counted_push;
  logic [1:0]       counted_push_thread;
  logic             counted_push_correct;
  logic [3:0]       counted_evt_valid;
  logic [3:0][1:0]  counted_evt_thread;
  logic [3:0]       counted_evt_victim_valid;
  logic [3:0][1:0]  counted_evt_victim_thread;

  // Region tables
  logic             region_slot;
  logic             region_write;
  logic [7:0]       region_write_index;
  logic [33:0]      region_write_word;
  logic             region_idle;
  logic             region_repair;
  logic [7:0]       region_repair_index;
  logic [1:0]       region_read;
  logic [1:0][7:0]  region_read_index;
  logic [1:0]       region_keep;
  logic [1:0][33:0] region_word;
  logic [1:0]       region_word_good;
  logic [1:0]       region_word_error;
  logic [1:0]       table_ce;
  logic [1:0]       table_we;
  logic [1:0][7:0]  table_addr;
  logic [1:0][33:0] table_wdata;
  logic [1:0][33:0] table_rdata;

  // Issue history
  logic [1:0]      lookup_issued;
  logic [1:0][1:0] lookup_issued_bank;
  logic [1:0][1:0] lookup_issued_thread;
  logic [3:0]      update_issued;
  logic [3:0]      bank_busy;
  logic            lookups_empty;

  // Predictions
  logic [1:0]       pred_valid;
  logic [1:0]       pred_hit;
  logic [1:0][1:0]  pred_type;
  logic [1:0][47:0] pred_target;
  logic [1:0][1:0]  pred_thread;

  btb_arbiter u_arbiter (
    .clk                  (clk),
    .core_rst             (north_rst),
    .core_ready           (north_ready),
    .lkp_valid            ({lkp1_valid, lkp0_valid}),
    .lkp_ready            ({lkp1_ready, lkp0_ready}),
    .lkp_addr             ({lkp1_addr, lkp0_addr}),
    .lkp_thread           ({lkp1_thread, lkp0_thread}),
    .region_slot          (region_slot),
    .head_valid           (head_valid),
    .head_urgent          (head_urgent),
    .head_set             (head_set),
    .head_tag             (head_tag),
    .head_thread          (head_thread),
    .queue_take           (queue_take),
    .repair_req           (repair_req),
    .write_skip           (rsp_write_skip),
    .req_valid            (req_valid),
    .req_op               (req_op),
    .req_port             (req_port),
    .req_set              (req_set),
    .req_tag              (req_tag),
    .req_thread           (req_thread),
    .lookup_issued        (lookup_issued),
    .lookup_issued_bank   (lookup_issued_bank),
    .lookup_issued_thread (lookup_issued_thread),
    .update_issued        (update_issued),
    .bank_busy            (bank_busy),
    .lookups_empty        (lookups_empty)
  );

  btb_region_filter u_region_filter (
    .clk          (clk),
    .core_rst     (north_rst),
    .core_ready   (north_ready),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_addr     (upd_addr[47:2]),
    .upd_thread   (upd_thread),
    .upd_type     (upd_type),
    .upd_target   (upd_target),
    .upd_correct  (upd_correct),
    .accept       (upd_accept),
    .room         (queue_room),
    .push         (push),
    .push_bank    (push_bank),
    .push_set     (push_set),
    .push_tag     (push_tag),
    .push_thread  (push_thread),
    .push_type    (push_type),
    .push_target  (push_target),
    .push_region  (push_region),
    .push_correct (push_correct),
    .repair_valid (region_repair),
    .repair_index (region_repair_index),
    .region_slot  (region_slot),
    .write_valid  (region_write),
    .write_index  (region_write_index),
    .write_word   (region_write_word),
    .idle         (region_idle)
  );

  btb_update_queue u_update_queue (
    .clk          (clk),
    .core_rst     (north_rst),
    .push         (push),
    .push_bank    (push_bank),
    .push_set     (push_set),
    .push_tag     (push_tag),
    .push_thread  (push_thread),
    .push_type    (push_type),
    .push_target  (push_target),
    .push_region  (push_region),
    .push_correct (push_correct),
    .accept       (upd_accept),
    .take         (queue_take),
    .head_valid   (head_valid),
    .head_urgent  (head_urgent),
    .head_set     (head_set),
    .head_tag     (head_tag),
    .head_thread  (head_thread),
    .head_type    (head_type),
    .head_target  (head_target),
    .head_region  (head_region),
    .head_correct (head_correct),
    .empty        (queue_empty),
    .room         (queue_room)
  );

  btb_prediction u_prediction (
    .clk                  (clk),
    .core_rst             (north_rst),
    .lookup_issued        (lookup_issued),
    .lookup_issued_bank   (lookup_issued_bank),
    .lookup_issued_thread (lookup_issued_thread),
    .update_issued        (update_issued),
    .rsp_valid            (rsp_valid),
    .rsp_port             (rsp_port),
    .rsp_hit              (rsp_hit),
    .rsp_type             (rsp_type),
    .rsp_target_low       (rsp_target_low),
    .rsp_region           (rsp_region),
    .evt_parity_error     (evt_parity_error),
    .read_valid           (region_read),
    .read_index           (region_read_index),
    .read_keep            (region_keep),
    .region_word          (region_word),
    .region_word_good     (region_word_good),
    .region_word_error    (region_word_error),
    .pred_valid           (pred_valid),
    .pred_hit             (pred_hit),
    .pred_type            (pred_type),
    .pred_target          (pred_target),
    .pred_thread          (pred_thread),
    .repair_valid         (region_repair),
    .repair_index         (region_repair_index),
    .entry_errors         (entry_errors),
    .region_errors        (region_errors)
  );

  assign {pred1_valid, pred0_valid}   = pred_valid;
  assign {pred1_hit, pred0_hit}       = pred_hit;
  assign {pred1_type, pred0_type}     = pred_type;
  assign {pred1_target, pred0_target} = pred_target;

  // Region tables, one per fetch port, with the macros at the top level
  btb_region_table u_table0 (
    .clk         (clk),
    .core_rst    (north_rst),
    .read_valid  (region_read[0]),
    .read_index  (region_read_index[0]),
    .read_keep   (region_keep[0]),
    .write_valid (region_write),
    .write_index (region_write_index),
    .write_word  (region_write_word),
    .word        (region_word[0]),
    .word_good   (region_word_good[0]),
    .word_error  (region_word_error[0]),
    .bist_en     (table_bist_en),
    .bist_ce     (table_bist_ce),
    .bist_we     (table_bist_we),
    .bist_addr   (table_bist_addr),
    .bist_wdata  (table_bist_wdata),
    .bist_check  (table_bist_check),
    .bist_expect (table_bist_expect),
    .bist_clear  (table_bist_clear),
    .bist_fail   (table_fail[0]),
    .macro_ce    (table_ce[0]),
    .macro_we    (table_we[0]),
    .macro_addr  (table_addr[0]),
    .macro_wdata (table_wdata[0]),
    .macro_rdata (table_rdata[0])
  );

  btb_ram256x34 u_region0 (
    .clk   (clk),
    .ce    (table_ce[0]),
    .we    (table_we[0]),
    .addr  (table_addr[0]),
    .wdata (table_wdata[0]),
    .rdata (table_rdata[0])
  );

  btb_region_table u_table1 (
    .clk         (clk),
    .core_rst    (north_rst),
    .read_valid  (region_read[1]),
    .read_index  (region_read_index[1]),
    .read_keep   (region_keep[1]),
    .write_valid (region_write),
    .write_index (region_write_index),
    .write_word  (region_write_word),
    .word        (region_word[1]),
    .word_good   (region_word_good[1]),
    .word_error  (region_word_error[1]),
    .bist_en     (table_bist_en),
    .bist_ce     (table_bist_ce),
    .bist_we     (table_bist_we),
    .bist_addr   (table_bist_addr),
    .bist_wdata  (table_bist_wdata),
    .bist_check  (table_bist_check),
    .bist_expect (table_bist_expect),
    .bist_clear  (table_bist_clear),
    .bist_fail   (table_fail[1]),
    .macro_ce    (table_ce[1]),
    .macro_we    (table_we[1]),
    .macro_addr  (table_addr[1]),
    .macro_wdata (table_wdata[1]),
    .macro_rdata (table_rdata[1])
  );

  btb_ram256x34 u_region1 (
    .clk   (clk),
    .ce    (table_ce[1]),
    .we    (table_we[1]),
    .addr  (table_addr[1]),
    .wdata (table_wdata[1]),
    .rdata (table_rdata[1])
  );

  // Idle for the MBIST start
  assign idle = lookups_empty & region_idle & queue_empty & ~|bank_busy;

  // Bank partitions, scan chains in daisy order
  assign scan_chain[0] = scan_in;
  // Scan outputs stay low outside shift, so they neither toggle nor need
  // timing at the core clock in the functional modes.
  assign scan_out      = scan_chain[4] & {8{scan_en}};

  btb_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .req_valid         (req_valid[0]),
    .req_op            (req_op[0]),
    .req_port          (req_port[0]),
    .req_set           (req_set[0]),
    .req_tag           (req_tag[0]),
    .req_thread        (req_thread[0]),
    .req_wr_type       (head_type[0]),
    .req_wr_target     (head_target[0]),
    .req_wr_region     (head_region[0]),
    .req_wr_correct    (head_correct[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_port          (rsp_port[0]),
    .rsp_hit           (rsp_hit[0]),
    .rsp_type          (rsp_type[0]),
    .rsp_target_low    (rsp_target_low[0]),
    .rsp_region        (rsp_region[0]),
    .rsp_write_skip    (rsp_write_skip[0]),
    .repair_req        (repair_req[0]),
    .evt_valid         (evt_valid[0]),
    .evt_thread        (evt_thread[0]),
    .evt_victim_valid  (evt_victim_valid[0]),
    .evt_victim_thread (evt_victim_thread[0]),
    .evt_parity_error  (evt_parity_error[0]),
    .cfg_mask          (cur_mask),
    .cfg_isolate       (cfg_isolate),
    .bist_en           (bank_bist_en),
    .bist_ce           (bank_bist_ce),
    .bist_we           (bank_bist_we),
    .bist_addr         (bank_bist_addr),
    .bist_wdata        (bank_bist_wdata),
    .bist_check        (bank_bist_check),
    .bist_expect       (bank_bist_expect),
    .bist_clear        (bank_bist_clear),
    .bist_fail         (bank_fail[7:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1])
  );

  btb_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .req_valid         (req_valid[1]),
    .req_op            (req_op[1]),
    .req_port          (req_port[1]),
    .req_set           (req_set[1]),
    .req_tag           (req_tag[1]),
    .req_thread        (req_thread[1]),
    .req_wr_type       (head_type[1]),
    .req_wr_target     (head_target[1]),
    .req_wr_region     (head_region[1]),
    .req_wr_correct    (head_correct[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_port          (rsp_port[1]),
    .rsp_hit           (rsp_hit[1]),
    .rsp_type          (rsp_type[1]),
    .rsp_target_low    (rsp_target_low[1]),
    .rsp_region        (rsp_region[1]),
    .rsp_write_skip    (rsp_write_skip[1]),
    .repair_req        (repair_req[1]),
    .evt_valid         (evt_valid[1]),
    .evt_thread        (evt_thread[1]),
    .evt_victim_valid  (evt_victim_valid[1]),
    .evt_victim_thread (evt_victim_thread[1]),
    .evt_parity_error  (evt_parity_error[1]),
    .cfg_mask          (cur_mask),
    .cfg_isolate       (cfg_isolate),
    .bist_en           (bank_bist_en),
    .bist_ce           (bank_bist_ce),
    .bist_we           (bank_bist_we),
    .bist_addr         (bank_bist_addr),
    .bist_wdata        (bank_bist_wdata),
    .bist_check        (bank_bist_check),
    .bist_expect       (bank_bist_expect),
    .bist_clear        (bank_bist_clear),
    .bist_fail         (bank_fail[15:8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2])
  );

  btb_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .req_valid         (req_valid[2]),
    .req_op            (req_op[2]),
    .req_port          (req_port[2]),
    .req_set           (req_set[2]),
    .req_tag           (req_tag[2]),
    .req_thread        (req_thread[2]),
    .req_wr_type       (head_type[2]),
    .req_wr_target     (head_target[2]),
    .req_wr_region     (head_region[2]),
    .req_wr_correct    (head_correct[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_port          (rsp_port[2]),
    .rsp_hit           (rsp_hit[2]),
    .rsp_type          (rsp_type[2]),
    .rsp_target_low    (rsp_target_low[2]),
    .rsp_region        (rsp_region[2]),
    .rsp_write_skip    (rsp_write_skip[2]),
    .repair_req        (repair_req[2]),
    .evt_valid         (evt_valid[2]),
    .evt_thread        (evt_thread[2]),
    .evt_victim_valid  (evt_victim_valid[2]),
    .evt_victim_thread (evt_victim_thread[2]),
    .evt_parity_error  (evt_parity_error[2]),
    .cfg_mask          (cur_mask),
    .cfg_isolate       (cfg_isolate),
    .bist_en           (bank_bist_en),
    .bist_ce           (bank_bist_ce),
    .bist_we           (bank_bist_we),
    .bist_addr         (bank_bist_addr),
    .bist_wdata        (bank_bist_wdata),
    .bist_check        (bank_bist_check),
    .bist_expect       (bank_bist_expect),
    .bist_clear        (bank_bist_clear),
    .bist_fail         (bank_fail[23:16]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3])
  );

  btb_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .req_valid         (req_valid[3]),
    .req_op            (req_op[3]),
    .req_port          (req_port[3]),
    .req_set           (req_set[3]),
    .req_tag           (req_tag[3]),
    .req_thread        (req_thread[3]),
    .req_wr_type       (head_type[3]),
    .req_wr_target     (head_target[3]),
    .req_wr_region     (head_region[3]),
    .req_wr_correct    (head_correct[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_port          (rsp_port[3]),
    .rsp_hit           (rsp_hit[3]),
    .rsp_type          (rsp_type[3]),
    .rsp_target_low    (rsp_target_low[3]),
    .rsp_region        (rsp_region[3]),
    .rsp_write_skip    (rsp_write_skip[3]),
    .repair_req        (repair_req[3]),
    .evt_valid         (evt_valid[3]),
    .evt_thread        (evt_thread[3]),
    .evt_victim_valid  (evt_victim_valid[3]),
    .evt_victim_thread (evt_victim_thread[3]),
    .evt_parity_error  (evt_parity_error[3]),
    .cfg_mask          (cur_mask),
    .cfg_isolate       (cfg_isolate),
    .bist_en           (bank_bist_en),
    .bist_ce           (bank_bist_ce),
    .bist_we           (bank_bist_we),
    .bist_addr         (bank_bist_addr),
    .bist_wdata        (bank_bist_wdata),
    .bist_check        (bank_bist_check),
    .bist_expect       (bank_bist_expect),
    .bist_clear        (bank_bist_clear),
    .bist_fail         (bank_fail[31:24]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4])
  );

  // Quota counts, registered in the north band so that the parity tree of
  // predN_hit and the update queue's push do not reach the south band in the
  // same cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      counted_valid <= '0;
    end else begin
      counted_valid <= pred_valid;
    end
    counted_hit <= pred_hit;
    counted_thread <= pred_thread;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      counted_push <= 1'b0;
    end else begin
      counted_push <= push;
    end
    counted_push_thread <= push_thread;
    counted_push_correct <= push_correct;
  end

  // Bank events of the updates we issued, registered at the quota's end of
  // the spine like the counts above
  always_ff @(posedge clk) begin
    if (core_rst) begin
      counted_evt_valid <= '0;
      counted_evt_victim_valid <= '0;
    end else begin
      counted_evt_valid <= evt_valid & update_issued;
      counted_evt_victim_valid <= evt_victim_valid & update_issued;
    end
    counted_evt_thread <= evt_thread;
    counted_evt_victim_thread <= evt_victim_thread;
  end

  // Quota controller
  btb_quota u_quota (
    .clk               (clk),
    .core_rst          (core_rst),
    .apply             (apply),
    .apply_mask        (apply_mask),
    .base_mask         (base_mask),
    .floors            (floors),
    .window            (window),
    .k                 (quota_k),
    .threshold         (threshold),
    .quota_enable      (quota_enable),
    .pred_valid        (counted_valid),
    .pred_hit          (counted_hit),
    .pred_thread       (counted_thread),
    .upd_accept        (counted_push),
    .upd_thread        (counted_push_thread),
    .upd_correct       (counted_push_correct),
    .evt_valid         (counted_evt_valid),
    .evt_thread        (counted_evt_thread),
    .evt_victim_valid  (counted_evt_victim_valid),
    .evt_victim_thread (counted_evt_victim_thread),
    .cur_mask          (cur_mask),
    .occupancy         (occupancy),
    .step_pending      (step_pending),
    .step_count        (step_count),
    .rollback_count    (rollback_count)
  );

  // Error counts read as 0 while core_rst is high. The mask uses the
  // register block's own core_rst in the south band; the prediction's copy
  // (north_rst) is loaded from the same next state and equals it.
  assign entry_errors_read  = entry_errors & {16{~core_rst}};
  assign region_errors_read = region_errors & {16{~core_rst}};

  btb_regs u_regs (
    .clk              (clk),
    .axi_aresetn      (axi_aresetn),
    .aclken           (aclken),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .cfg_isolate      (cfg_isolate),
    .quota_enable     (quota_enable),
    .apply            (apply),
    .apply_mask       (apply_mask),
    .base_mask        (base_mask),
    .floors           (floors),
    .window           (window),
    .k                (quota_k),
    .threshold        (threshold),
    .core_ready       (core_ready),
    .cur_mask         (cur_mask),
    .occupancy        (occupancy),
    .entry_errors     (entry_errors_read),
    .region_errors    (region_errors_read),
    .step_pending     (step_pending),
    .step_count       (step_count),
    .rollback_count   (rollback_count),
    .result_done      (result_done),
    .result_fail      (result_fail),
    .result_fail_bits (result_fail_bits)
  );

  btb_mbist u_mbist (
    .clk               (clk),
    .rst_q             (rst_q),
    .axi_aresetn       (axi_aresetn),
    .aclken            (aclken),
    .mbist_en          (mbist_en),
    .mbist_start       (mbist_start),
    .idle              (idle),
    .bank_fail         (bank_fail),
    .table_fail        (table_fail),
    .core_rst          (core_rst),
    .core_ready        (core_ready),
    .ready_next        (ready_next),
    .bank_bist_en      (bank_bist_en),
    .bank_bist_ce      (bank_bist_ce),
    .bank_bist_we      (bank_bist_we),
    .bank_bist_wdata   (bank_bist_wdata),
    .bank_bist_check   (bank_bist_check),
    .bank_bist_expect  (bank_bist_expect),
    .bank_bist_clear   (bank_bist_clear),
    .bank_bist_addr    (bank_bist_addr),
    .table_bist_en     (table_bist_en),
    .table_bist_ce     (table_bist_ce),
    .table_bist_we     (table_bist_we),
    .table_bist_wdata  (table_bist_wdata),
    .table_bist_check  (table_bist_check),
    .table_bist_expect (table_bist_expect),
    .table_bist_clear  (table_bist_clear),
    .table_bist_addr   (table_bist_addr),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .result_done       (result_done),
    .result_fail       (result_fail),
    .result_fail_bits  (result_fail_bits)
  );

endmodule
