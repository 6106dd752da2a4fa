// Bank sizes and entry layout
package btb_bank_pkg;

  localparam int WAYS = 16;
  localparam int WAY_BITS = 4;
  localparam int QUARTERS = WAYS / 4;
  localparam int MACROS = 2 * QUARTERS;
  localparam int SETS = 128;
  localparam int LRU_NODES = WAYS - 1;

  typedef struct packed {
    logic        valid;
    logic [1:0]  thread;
    logic [1:0]  kind;
    logic [7:0]  region;
    logic        useful;
    logic [32:0] tag;
    logic [15:0] target;
    logic        parity;
  } entry_t;

  typedef struct packed {
    logic                port;
    logic [6:0]          set;
    logic [32:0]         tag;
    logic [1:0]          thread;
    logic [1:0]          kind;
    logic [15:0]         target;
    logic [7:0]          region;
    logic                correct;
    logic [WAY_BITS-1:0] repair_way;
  } access_t;

endpackage
