// Request stage of a bank
//
// We register the request and the configuration at the pins and carry the
// access down to the compare stage, picking up the thread's current mask on the
// way so that an access uses the mask the bank held when its read issued. The
// same edge loads the macro launch flops, which take a read or, in the slot the
// top leaves empty, the pending write. A lookup's parity error is kept here
// until the top issues the repair for it.
module btb_bank_request
  import btb_bank_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      req_valid,
  input  logic [1:0]                req_op,
  input  logic                      req_port,
  input  logic [6:0]                req_set,
  input  logic [32:0]               req_tag,
  input  logic [1:0]                req_thread,
  input  logic [1:0]                req_wr_type,
  input  logic [15:0]               req_wr_target,
  input  logic [7:0]                req_wr_region,
  input  logic                      req_wr_correct,
  input  logic [4*WAYS-1:0]         cfg_mask,
  input  logic                      cfg_isolate,

  input  logic                      write_valid,
  input  logic [6:0]                write_set,
  input  logic [WAY_BITS-1:0]       write_way,
  input  logic                      error_valid,

  output logic [MACROS-1:0]         ram_ce_next,
  output logic [MACROS-1:0]         ram_we_next,
  output logic [5:0]                ram_addr_next,

  output logic                      lookup,
  output logic                      update,
  output logic                      repair,
  output access_t                   access,
  output logic [WAYS-1:0]           mask,
  output logic                      isolate,
  output logic [6:0]                read_set_e2,
  output logic                      repair_req
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_REPAIR = 2'd2;

  logic                  repair_pending;
  logic [6:0]            repair_set;
  logic [WAY_BITS-1:0]   repair_way;
  logic                  repair_issue;
  logic                  repair_store;
  logic                  stored;
  logic [6:0]            error_set;
  logic [WAY_BITS-1:0]   error_way;
  logic [6:0]            held_set;
  logic [WAY_BITS-1:0]   held_way;

  logic                  read_valid;
  logic [6:0]            read_set;
  access_t               access_next;

  logic [4*WAYS-1:0]     cfg_mask_q;
  logic                  cfg_isolate_q;

  logic                  lookup_e1;
  logic                  update_e1;
  logic                  repair_e1;
  access_t               access_e1;
  logic                  lookup_e2;
  logic                  update_e2;
  logic                  repair_e2;
  access_t               access_e2;
  logic [WAYS-1:0]       mask_e2;
  logic                  isolate_e2;

  // Repair store
  assign repair_issue = req_valid & (req_op == OP_REPAIR);
  assign repair_store = error_valid & (~repair_pending | repair_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_pending <= 1'b0;
    end else if (repair_store) begin
      repair_pending <= 1'b1;
    end else if (repair_issue) begin
      repair_pending <= 1'b0;
    end
  end

  // The error's set and way are those of the lookup at E4 (write_set, write_way).
  // We take them into a staging register at every error and move them to
  // repair_set and repair_way one edge after a store. The read side takes
  // the staged pair in that cycle, so the pair it sees is the one that a
  // store at the error's edge would give, and the late request inputs reach
  // only the one-bit store flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 1'b0;
    end else begin
      stored <= repair_store;
    end
    if (error_valid) begin
      error_set <= write_set;
      error_way <= write_way;
    end
    if (stored) begin
      repair_set <= error_set;
      repair_way <= error_way;
    end
  end

  assign held_set = stored ? error_set : repair_set;
  assign held_way = stored ? error_way : repair_way;

  assign repair_req = repair_pending;

  // Macro launch
  assign read_valid = req_valid & (req_op != 2'd3);
  assign read_set = req_op[1] ? held_set : req_set;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      logic write_here;
      assign write_here = write_valid & (write_set[6] == 1'(h)) & (write_way[WAY_BITS-1:2] == 2'(q));
      assign ram_we_next[QUARTERS*h+q] = write_here;
      assign ram_ce_next[QUARTERS*h+q] = write_here | (read_valid & (read_set[6] == 1'(h)));
    end
  end

  assign ram_addr_next = write_valid ? write_set[5:0] : read_set[5:0];

  // E1 request registers
  always_comb begin
    access_next.port = req_port;
    access_next.set = read_set;
    access_next.tag = req_tag;
    access_next.thread = req_thread;
    access_next.kind = req_wr_type;
    access_next.target = req_wr_target;
    access_next.region = req_wr_region;
    access_next.correct = req_wr_correct;
    access_next.repair_way = held_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e1 <= 1'b0;
      update_e1 <= 1'b0;
      repair_e1 <= 1'b0;
    end else begin
      lookup_e1 <= req_valid & (req_op == OP_LOOKUP);
      update_e1 <= req_valid & (req_op == OP_UPDATE);
      repair_e1 <= repair_issue;
    end
  end

  always_ff @(posedge clk) begin
    access_e1 <= access_next;
    cfg_mask_q <= cfg_mask;
    cfg_isolate_q <= cfg_isolate;
  end

  // E2 and E3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e2 <= 1'b0;
      update_e2 <= 1'b0;
      repair_e2 <= 1'b0;
      lookup <= 1'b0;
      update <= 1'b0;
      repair <= 1'b0;
    end else begin
      lookup_e2 <= lookup_e1;
      update_e2 <= update_e1;
      repair_e2 <= repair_e1;
      lookup <= lookup_e2;
      update <= update_e2;
      repair <= repair_e2;
    end
  end

  always_ff @(posedge clk) begin
    access_e2 <= access_e1;
    mask_e2 <= cfg_mask_q[WAYS*access_e1.thread +: WAYS];
    isolate_e2 <= cfg_isolate_q;
    access <= access_e2;
    mask <= mask_e2;
    isolate <= isolate_e2;
  end

  assign read_set_e2 = access_e2.set;

  // Slot rules kept by the top
  logic modify_in;
  logic modify_e1;
  logic modify_e2;
  logic modify_e3;
  logic modify_e4;

  assign modify_in = req_valid & ((req_op == OP_UPDATE) | (req_op == OP_REPAIR));
  assign modify_e1 = update_e1 | repair_e1;
  assign modify_e2 = update_e2 | repair_e2;
  assign modify_e3 = update | repair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_e4 <= 1'b0;
    end else begin
      modify_e4 <= modify_e3;
    end
  end

  // Checks start once the reset has been seen, not from the power-up state.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      no_request_in_write_slot: assert (!(write_valid & req_valid));
      one_modify_in_flight: assert (!(modify_in & (modify_e1 | modify_e2 | modify_e3 | modify_e4)));
      repair_only_when_requested: assert (!repair_issue | repair_pending);
      known_operation: assert (!req_valid | (req_op != 2'd3));
    end
  end

endmodule
