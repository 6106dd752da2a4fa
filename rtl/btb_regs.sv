// AXI4-Lite slave and configuration registers.
// Every port register loads only at bus edges (aclken high), because the port
// is timed as a two-cycle path. Quota settings are written to staged copies;
// an apply checks them and loads the active copies one clk edge after the
// CTRL write, and repeats after every bus edge that samples axi_aresetn low.
module btb_regs (
  input  logic        clk,
  input  logic        axi_aresetn,
  input  logic        aclken,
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
  output logic        cfg_isolate,
  output logic        quota_enable,
  output logic        apply,
  output logic [63:0] apply_mask,
  output logic [63:0] base_mask,
  output logic [19:0] floors,
  output logic [23:0] window,
  output logic [1:0]  k,
  output logic [15:0] threshold,
  input  logic        core_ready,
  input  logic [63:0] cur_mask,
  input  logic [55:0] occupancy,
  input  logic [15:0] entry_errors,
  input  logic [15:0] region_errors,
  input  logic        step_pending,
  input  logic [15:0] step_count,
  input  logic [15:0] rollback_count,
  input  logic        result_done,
  input  logic        result_fail,
  input  logic [33:0] result_fail_bits
);

  localparam logic [31:0] ID_VALUE = 32'h4254_0100;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] BASE_MASK01 = 6'h03;
  localparam logic [5:0] BASE_MASK23 = 6'h04;
  localparam logic [5:0] FLOORS = 6'h05;
  localparam logic [5:0] WINDOW = 6'h06;
  localparam logic [5:0] QUOTA_PARAM = 6'h07;
  localparam logic [5:0] CUR_MASK01 = 6'h08;
  localparam logic [5:0] CUR_MASK23 = 6'h09;
  localparam logic [5:0] OCCUPANCY0 = 6'h0A;
  localparam logic [5:0] OCCUPANCY1 = 6'h0B;
  localparam logic [5:0] OCCUPANCY2 = 6'h0C;
  localparam logic [5:0] OCCUPANCY3 = 6'h0D;
  localparam logic [5:0] ENTRY_ERRORS = 6'h0E;
  localparam logic [5:0] REGION_ERRORS = 6'h0F;
  localparam logic [5:0] MBIST_FAIL = 6'h10;
  localparam logic [5:0] MBIST_STATUS = 6'h11;
  localparam logic [5:0] QUOTA_STEPS = 6'h12;

  function automatic logic [4:0] ways_held(input logic [15:0] mask);
    logic [4:0] count;
    count = '0;
    for (int way = 0; way < 16; way++) begin
      count = count + {4'd0, mask[way]};
    end
    return count;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old[8*lane +: 8];
    end
    return result;
  endfunction

  logic        write_ready;
  logic        write_fire;
  logic [5:0]  write_index;
  logic [5:0]  read_index;
  logic [31:0] read_value;
  logic        apply_q;
  logic        apply_error;

  logic        isolate_q;
  logic        quota_enable_q;
  logic [63:0] staged_mask;
  logic [4:0]  staged_floor [4];
  logic [23:0] staged_window;
  logic [1:0]  staged_k;
  logic [15:0] staged_threshold;
  logic [31:0] staged_floors_word;
  logic [31:0] staged_param_word;

  logic [15:0] mask [4];
  logic        masks_disjoint;
  logic        masks_cover;
  logic [3:0]  floor_set;
  logic [3:0]  floor_held;
  logic        check_ok;
  logic        check_ok_q;
  logic        axi_reset;

  // write channel
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign write_fire = aclken && axi_aresetn && write_ready;
  assign write_index = axi_awaddr[7:2];

  always_ff @(posedge clk) begin
    if (aclken) begin
      if (!axi_aresetn) begin
        write_ready <= 1'b0;
        axi_bvalid <= 1'b0;
        axi_bresp <= OKAY;
      end else if (write_ready) begin
        write_ready <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= (write_index > QUOTA_STEPS) ? SLVERR : OKAY;
      end else begin
        if (!axi_bvalid && axi_awvalid && axi_wvalid) begin
          write_ready <= 1'b1;
        end
        if (axi_bvalid && axi_bready) begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // read channel
  assign read_index = axi_araddr[7:2];

  always_ff @(posedge clk) begin
    if (aclken) begin
      if (!axi_aresetn) begin
        axi_arready <= 1'b0;
        axi_rvalid <= 1'b0;
        axi_rdata <= '0;
        axi_rresp <= OKAY;
      end else if (axi_arready) begin
        axi_arready <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= (read_index > QUOTA_STEPS) ? SLVERR : OKAY;
      end else begin
        if (!axi_rvalid && axi_arvalid) begin
          axi_arready <= 1'b1;
        end
        if (axi_rvalid && axi_rready) begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  assign staged_floors_word = {3'd0, staged_floor[3], 3'd0, staged_floor[2], 3'd0, staged_floor[1], 3'd0, staged_floor[0]};
  assign staged_param_word = {staged_threshold, 14'd0, staged_k};

  always_comb begin
    case (read_index)
      ID:            read_value = ID_VALUE;
      CTRL:          read_value = {30'd0, quota_enable_q, isolate_q};
      STATUS:        read_value = {29'd0, step_pending, core_ready, apply_error};
      BASE_MASK01:   read_value = staged_mask[31:0];
      BASE_MASK23:   read_value = staged_mask[63:32];
      FLOORS:        read_value = staged_floors_word;
      WINDOW:        read_value = {8'd0, staged_window};
      QUOTA_PARAM:   read_value = staged_param_word;
      CUR_MASK01:    read_value = cur_mask[31:0];
      CUR_MASK23:    read_value = cur_mask[63:32];
      OCCUPANCY0:    read_value = {18'd0, occupancy[13:0]};
      OCCUPANCY1:    read_value = {18'd0, occupancy[27:14]};
      OCCUPANCY2:    read_value = {18'd0, occupancy[41:28]};
      OCCUPANCY3:    read_value = {18'd0, occupancy[55:42]};
      ENTRY_ERRORS:  read_value = {16'd0, entry_errors};
      REGION_ERRORS: read_value = {16'd0, region_errors};
      MBIST_FAIL:    read_value = result_fail_bits[31:0];
      MBIST_STATUS:  read_value = {28'd0, result_fail_bits[33:32], result_fail, result_done};
      QUOTA_STEPS:   read_value = {rollback_count, step_count};
      default:       read_value = '0;
    endcase
  end

  // control and staged registers
  assign axi_reset = aclken && !axi_aresetn;

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      isolate_q <= 1'b0;
      quota_enable_q <= 1'b0;
      staged_mask <= 64'hF000_0F00_00F0_000F;
      staged_floor[0] <= 5'd1;
      staged_floor[1] <= 5'd1;
      staged_floor[2] <= 5'd1;
      staged_floor[3] <= 5'd1;
      staged_window <= 24'd100000;
      staged_k <= 2'd2;
      staged_threshold <= 16'd64;
    end else if (write_fire) begin
      case (write_index)
        CTRL: begin
          if (axi_wstrb[0]) begin
            isolate_q <= axi_wdata[0];
            quota_enable_q <= axi_wdata[1];
          end
        end
        BASE_MASK01: begin
          staged_mask[31:0] <= merge(staged_mask[31:0], axi_wdata, axi_wstrb);
        end
        BASE_MASK23: begin
          staged_mask[63:32] <= merge(staged_mask[63:32], axi_wdata, axi_wstrb);
        end
        FLOORS: begin
          for (int t = 0; t < 4; t++) begin
            if (axi_wstrb[t]) begin
              staged_floor[t] <= axi_wdata[8*t +: 5];
            end
          end
        end
        WINDOW: begin
          for (int lane = 0; lane < 3; lane++) begin
            if (axi_wstrb[lane]) begin
              staged_window[8*lane +: 8] <= axi_wdata[8*lane +: 8];
            end
          end
        end
        QUOTA_PARAM: begin
          if (axi_wstrb[0]) begin
            staged_k <= axi_wdata[1:0];
          end
          if (axi_wstrb[2]) begin
            staged_threshold[7:0] <= axi_wdata[23:16];
          end
          if (axi_wstrb[3]) begin
            staged_threshold[15:8] <= axi_wdata[31:24];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_isolate = isolate_q;
  assign quota_enable = quota_enable_q;

  // apply check
  for (genvar t = 0; t < 4; t++) begin : g_check
    assign mask[t] = staged_mask[16*t +: 16];
    assign floor_set[t] = staged_floor[t] != 5'd0;
    assign floor_held[t] = ways_held(mask[t]) >= staged_floor[t];
  end

  assign masks_disjoint = ((mask[0] & mask[1]) | (mask[0] & mask[2]) | (mask[0] & mask[3])
                           | (mask[1] & mask[2]) | (mask[1] & mask[3]) | (mask[2] & mask[3])) == 16'd0;
  assign masks_cover = (mask[0] | mask[1] | mask[2] | mask[3]) == 16'hFFFF;
  // The floor sum needs no check of its own: with disjoint masks that cover
  // the 16 ways and every floor within its mask, it cannot exceed 16.
  assign check_ok = masks_disjoint && masks_cover && (&floor_set) && (&floor_held)
                    && (staged_window[23:4] != 20'd0);

  // apply
  // The check is registered. The staged settings never change at the edge
  // that writes CTRL, because each bus write carries one register, and the
  // defaults that axi_aresetn loads always pass.
  always_ff @(posedge clk) begin
    apply_q <= axi_reset || (write_fire && (write_index == CTRL) && axi_wstrb[0] && axi_wdata[2]);
    check_ok_q <= axi_reset || check_ok;
  end

  assign apply = apply_q && check_ok_q;
  assign apply_mask = staged_mask;

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      apply_error <= 1'b0;
    end else if (apply_q) begin
      apply_error <= !check_ok_q;
    end
  end

  // active settings
  always_ff @(posedge clk) begin
    if (apply) begin
      base_mask <= staged_mask;
      floors <= {staged_floor[3], staged_floor[2], staged_floor[1], staged_floor[0]};
      window <= staged_window;
      k <= staged_k;
      threshold <= staged_threshold;
    end
  end

endmodule
