// Write-data registers of a bank
//
// An update or repair copies the four words of its half into these registers
// at E4, so the capture flops can take the next read at once. At E5 the target
// quarter takes the new entry with fresh parity in its way position, and the
// registers then drive the macro data pins for the write at E6.
module btb_bank_write
  import btb_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        copy,
  input  logic [QUARTERS-1:0][255:0]  half_words,
  input  logic                        write_valid,
  input  logic [WAY_BITS-1:0]         write_way,
  input  logic [63:1]                 write_entry,
  input  logic                        write_clear,
  output logic [QUARTERS-1:0][255:0]  write_data
);

  logic [63:0] merged;

  assign merged = write_clear ? '0 : {write_entry, ^write_entry};

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic        load;
      logic [63:0] word;

      assign load = write_valid & (write_way == WAY_BITS'(4 * q + i));

      always_ff @(posedge clk) begin
        if (copy) begin
          word <= half_words[q][64*i +: 64];
        end else if (load) begin
          word <= merged;
        end
      end

      assign write_data[q][64*i +: 64] = word;
    end
  end

endmodule
