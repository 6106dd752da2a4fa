// Address, entry and register helpers for the Iridium-BTB testbench
package btb_tb_pkg;

  // register offsets
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h04;
  localparam logic [7:0] REG_STATUS        = 8'h08;
  localparam logic [7:0] REG_BASE_MASK01   = 8'h0C;
  localparam logic [7:0] REG_BASE_MASK23   = 8'h10;
  localparam logic [7:0] REG_FLOORS        = 8'h14;
  localparam logic [7:0] REG_WINDOW        = 8'h18;
  localparam logic [7:0] REG_QUOTA_PARAM   = 8'h1C;
  localparam logic [7:0] REG_CUR_MASK01    = 8'h20;
  localparam logic [7:0] REG_CUR_MASK23    = 8'h24;
  localparam logic [7:0] REG_OCCUPANCY0    = 8'h28;
  localparam logic [7:0] REG_ENTRY_ERRORS  = 8'h38;
  localparam logic [7:0] REG_REGION_ERRORS = 8'h3C;
  localparam logic [7:0] REG_MBIST_FAIL    = 8'h40;
  localparam logic [7:0] REG_MBIST_STATUS  = 8'h44;
  localparam logic [7:0] REG_QUOTA_STEPS   = 8'h48;

  localparam logic [31:0] ID_VALUE = 32'h4254_0100;

  // CTRL and STATUS fields
  localparam logic [31:0] CTRL_ISOLATE      = 32'h1;
  localparam logic [31:0] CTRL_QUOTA_ENABLE = 32'h2;
  localparam logic [31:0] CTRL_APPLY        = 32'h4;
  localparam int STATUS_APPLY_ERROR  = 0;
  localparam int STATUS_CORE_READY   = 1;
  localparam int STATUS_STEP_PENDING = 2;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // reset values of the configuration registers
  localparam logic [31:0] DEFAULT_MASK01      = 32'h00F0_000F;
  localparam logic [31:0] DEFAULT_MASK23      = 32'hF000_0F00;
  localparam logic [31:0] DEFAULT_FLOORS      = 32'h0101_0101;
  localparam logic [31:0] DEFAULT_WINDOW      = 32'd100000;
  localparam logic [31:0] DEFAULT_QUOTA_PARAM = 32'h0040_0002;

  // bits that the register map defines, for read-back checks
  function automatic logic [31:0] defined_bits(logic [7:0] offset);
    case ({offset[7:2], 2'b00})
      REG_CTRL:        return 32'h0000_0003;
      REG_FLOORS:      return 32'h1F1F_1F1F;
      REG_WINDOW:      return 32'h00FF_FFFF;
      REG_QUOTA_PARAM: return 32'hFFFF_0003;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_mapped(logic [7:0] offset);
    return {offset[7:2], 2'b00} <= REG_QUOTA_STEPS;
  endfunction

  function automatic bit is_writable(logic [7:0] offset);
    logic [7:0] word;
    word = {offset[7:2], 2'b00};
    return word == REG_CTRL || (word >= REG_BASE_MASK01 && word <= REG_QUOTA_PARAM);
  endfunction

  function automatic logic [31:0] byte_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        result[8*i +: 8] = data[8*i +: 8];
      end
    end
    return result;
  endfunction

  // address fields
  function automatic logic [32:0] partial_tag(logic [47:0] address);
    return address[43:11] ^ {address[47:44], 29'b0};
  endfunction

  // The high nibble is folded into the tag, so two addresses that differ only there and in the
  // matching tag bits name the same entry.
  function automatic logic [47:0] branch_address(int bank, int set, logic [32:0] tag, logic [3:0] high = 4'h0, logic [1:0] low = 2'b00);
    logic [47:0] address;
    address[47:44] = high;
    address[43:11] = tag ^ {high, 29'b0};
    address[10:4]  = set[6:0];
    address[3:2]   = bank[1:0];
    address[1:0]   = low;
    return address;
  endfunction

  function automatic int bank_of(logic [47:0] address);
    return int'(address[3:2]);
  endfunction

  function automatic int set_of(logic [47:0] address);
    return int'(address[10:4]);
  endfunction

  // macro name and position of one way of a bank set, as the fault controls expect
  function automatic string bank_macro(int bank, int set, int way);
    return $sformatf("u_bank%0d.u_ram_h%0d_q%0d.u_macro", bank, set / 64, way / 4);
  endfunction

  function automatic int macro_bit(int way, int entry_bit);
    return 64 * (way % 4) + entry_bit;
  endfunction

  function automatic int popcount16(logic [15:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(mask[i]);
    end
    return count;
  endfunction

endpackage
