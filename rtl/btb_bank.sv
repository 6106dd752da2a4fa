// Bank partition of the branch target buffer
//
// A bank holds 128 sets of 16 ways in eight macros, two halves of four
// quarters. A request registered at E1 reads the four macros of its half, the
// capture flops hold the words at E3, and the compare stage answers a lookup
// or decides an update's write at E4. An update or repair then merges its new
// entry into the write-data registers at E5 and writes one macro at E6.
module btb_bank
  import btb_bank_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic        req_port,
  input  logic [6:0]  req_set,
  input  logic [32:0] req_tag,
  input  logic [1:0]  req_thread,
  input  logic [1:0]  req_wr_type,
  input  logic [15:0] req_wr_target,
  input  logic [7:0]  req_wr_region,
  input  logic        req_wr_correct,

  output logic        rsp_valid,
  output logic        rsp_port,
  output logic        rsp_hit,
  output logic [1:0]  rsp_type,
  output logic [15:0] rsp_target_low,
  output logic [7:0]  rsp_region,
  output logic        rsp_write_skip,
  output logic        repair_req,

  output logic        evt_valid,
  output logic [1:0]  evt_thread,
  output logic        evt_victim_valid,
  output logic [1:0]  evt_victim_thread,
  output logic        evt_parity_error,

  input  logic [63:0] cfg_mask,
  input  logic        cfg_isolate,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [MACROS-1:0]             ram_ce_next;
  logic [MACROS-1:0]             ram_we_next;
  logic [5:0]                    ram_addr_next;
  logic [MACROS-1:0]             ram_ce;
  logic [MACROS-1:0]             ram_we;
  logic [MACROS-1:0][5:0]        ram_addr;
  logic [MACROS-1:0][255:0]      ram_wdata;
  logic [MACROS-1:0][255:0]      ram_rdata;
  logic [MACROS-1:0][255:0]      capture;
  logic [MACROS-1:0]             fresh;

  logic                          lookup;
  logic                          update;
  logic                          repair;
  access_t                       access;
  logic [WAYS-1:0]               mask;
  logic                          isolate;
  logic [6:0]                    read_set;

  logic [QUARTERS-1:0][255:0]    half_words;
  logic [QUARTERS-1:0][255:0]    write_data;
  logic [WAYS-1:0]               valid;
  logic [WAYS-1:0]               hit_ways;
  logic                          touch;
  logic                          allocate;
  logic [WAY_BITS-1:0]           victim_way;
  logic                          victim_valid;

  logic                          write_valid;
  logic [6:0]                    write_set;
  logic [WAY_BITS-1:0]           write_way;
  logic [63:1]                   write_entry;
  logic                          write_clear;

  logic                          reset_n;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // The reset arrives from the top late in the cycle and fans out to every
  // pseudo-LRU flop, so it is registered once more here. The sweep after a
  // reset leaves the bank alone long enough for the extra cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Request
  btb_bank_request u_request (
    .clk            (clk),
    .rst_n          (reset_n),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_port       (req_port),
    .req_set        (req_set),
    .req_tag        (req_tag),
    .req_thread     (req_thread),
    .req_wr_type    (req_wr_type),
    .req_wr_target  (req_wr_target),
    .req_wr_region  (req_wr_region),
    .req_wr_correct (req_wr_correct),
    .cfg_mask       (cfg_mask),
    .cfg_isolate    (cfg_isolate),
    .write_valid    (write_valid),
    .write_set      (write_set),
    .write_way      (write_way),
    .error_valid    (evt_parity_error),
    .ram_ce_next    (ram_ce_next),
    .ram_we_next    (ram_we_next),
    .ram_addr_next  (ram_addr_next),
    .lookup         (lookup),
    .update         (update),
    .repair         (repair),
    .access         (access),
    .mask           (mask),
    .isolate        (isolate),
    .read_set_e2    (read_set),
    .repair_req     (repair_req)
  );

  // Half 0, quarter 0
  btb_bank_collar u_collar_h0_q0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[0]),
    .we_next     (ram_we_next[0]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[0]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[0]),
    .ram_we      (ram_we[0]),
    .ram_addr    (ram_addr[0]),
    .ram_wdata   (ram_wdata[0]),
    .ram_rdata   (ram_rdata[0]),
    .capture     (capture[0]),
    .fresh       (fresh[0]),
    .fail        (bist_fail[0])
  );

  btb_ram64x256 u_ram_h0_q0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  // Half 0, quarter 1
  btb_bank_collar u_collar_h0_q1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[1]),
    .we_next     (ram_we_next[1]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[1]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[1]),
    .ram_we      (ram_we[1]),
    .ram_addr    (ram_addr[1]),
    .ram_wdata   (ram_wdata[1]),
    .ram_rdata   (ram_rdata[1]),
    .capture     (capture[1]),
    .fresh       (fresh[1]),
    .fail        (bist_fail[1])
  );

  btb_ram64x256 u_ram_h0_q1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // Half 0, quarter 2
  btb_bank_collar u_collar_h0_q2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[2]),
    .we_next     (ram_we_next[2]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[2]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[2]),
    .ram_we      (ram_we[2]),
    .ram_addr    (ram_addr[2]),
    .ram_wdata   (ram_wdata[2]),
    .ram_rdata   (ram_rdata[2]),
    .capture     (capture[2]),
    .fresh       (fresh[2]),
    .fail        (bist_fail[2])
  );

  btb_ram64x256 u_ram_h0_q2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  // Half 0, quarter 3
  btb_bank_collar u_collar_h0_q3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[3]),
    .we_next     (ram_we_next[3]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[3]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[3]),
    .ram_we      (ram_we[3]),
    .ram_addr    (ram_addr[3]),
    .ram_wdata   (ram_wdata[3]),
    .ram_rdata   (ram_rdata[3]),
    .capture     (capture[3]),
    .fresh       (fresh[3]),
    .fail        (bist_fail[3])
  );

  btb_ram64x256 u_ram_h0_q3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  // Half 1, quarter 0
  btb_bank_collar u_collar_h1_q0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[4]),
    .we_next     (ram_we_next[4]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[0]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[4]),
    .ram_we      (ram_we[4]),
    .ram_addr    (ram_addr[4]),
    .ram_wdata   (ram_wdata[4]),
    .ram_rdata   (ram_rdata[4]),
    .capture     (capture[4]),
    .fresh       (fresh[4]),
    .fail        (bist_fail[4])
  );

  btb_ram64x256 u_ram_h1_q0 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (ram_rdata[4])
  );

  // Half 1, quarter 1
  btb_bank_collar u_collar_h1_q1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[5]),
    .we_next     (ram_we_next[5]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[1]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[5]),
    .ram_we      (ram_we[5]),
    .ram_addr    (ram_addr[5]),
    .ram_wdata   (ram_wdata[5]),
    .ram_rdata   (ram_rdata[5]),
    .capture     (capture[5]),
    .fresh       (fresh[5]),
    .fail        (bist_fail[5])
  );

  btb_ram64x256 u_ram_h1_q1 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (ram_rdata[5])
  );

  // Half 1, quarter 2
  btb_bank_collar u_collar_h1_q2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[6]),
    .we_next     (ram_we_next[6]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[2]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[6]),
    .ram_we      (ram_we[6]),
    .ram_addr    (ram_addr[6]),
    .ram_wdata   (ram_wdata[6]),
    .ram_rdata   (ram_rdata[6]),
    .capture     (capture[6]),
    .fresh       (fresh[6]),
    .fail        (bist_fail[6])
  );

  btb_ram64x256 u_ram_h1_q2 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (ram_wdata[6]),
    .rdata (ram_rdata[6])
  );

  // Half 1, quarter 3
  btb_bank_collar u_collar_h1_q3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .ce_next     (ram_ce_next[7]),
    .we_next     (ram_we_next[7]),
    .addr_next   (ram_addr_next),
    .write_data  (write_data[3]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .ram_ce      (ram_ce[7]),
    .ram_we      (ram_we[7]),
    .ram_addr    (ram_addr[7]),
    .ram_wdata   (ram_wdata[7]),
    .ram_rdata   (ram_rdata[7]),
    .capture     (capture[7]),
    .fresh       (fresh[7]),
    .fail        (bist_fail[7])
  );

  btb_ram64x256 u_ram_h1_q3 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (ram_wdata[7]),
    .rdata (ram_rdata[7])
  );

  // Compare and decision
  btb_bank_match u_match (
    .clk               (clk),
    .rst_n             (reset_n),
    .capture           (capture),
    .fresh             (fresh),
    .lookup            (lookup),
    .update            (update),
    .repair            (repair),
    .access            (access),
    .mask              (mask),
    .isolate           (isolate),
    .half_words        (half_words),
    .valid             (valid),
    .hit_ways          (hit_ways),
    .touch             (touch),
    .allocate          (allocate),
    .victim_way        (victim_way),
    .victim_valid      (victim_valid),
    .rsp_valid         (rsp_valid),
    .rsp_port          (rsp_port),
    .rsp_hit           (rsp_hit),
    .rsp_type          (rsp_type),
    .rsp_target_low    (rsp_target_low),
    .rsp_region        (rsp_region),
    .rsp_write_skip    (rsp_write_skip),
    .evt_valid         (evt_valid),
    .evt_thread        (evt_thread),
    .evt_victim_valid  (evt_victim_valid),
    .evt_victim_thread (evt_victim_thread),
    .evt_parity_error  (evt_parity_error),
    .write_valid       (write_valid),
    .write_set         (write_set),
    .write_way         (write_way),
    .write_entry       (write_entry),
    .write_clear       (write_clear)
  );

  // Pseudo-LRU
  btb_bank_lru u_lru (
    .clk        (clk),
    .rst_n      (reset_n),
    .read_set   (read_set),
    .set        (access.set),
    .mask       (mask),
    .valid      (valid),
    .hit_ways   (hit_ways),
    .touch_any  (touch),
    .allocate   (allocate),
    .victim_way   (victim_way),
    .victim_valid (victim_valid)
  );

  // Write data
  btb_bank_write u_write (
    .clk         (clk),
    .copy        (update | repair),
    .half_words  (half_words),
    .write_valid (write_valid),
    .write_way   (write_way),
    .write_entry (write_entry),
    .write_clear (write_clear),
    .write_data  (write_data)
  );

endmodule
