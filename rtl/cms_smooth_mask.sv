// Smooth inter-intra mask of one pixel (AV1 Bitstream and Decoding Process Specification,
// section 7.11.3.13), the weight of the intra prediction
module cms_smooth_mask import cms_pkg::*; (
  input logic [BSIZE_W-1:0] bsize,
  input logic [1:0] ii_mode,
  input logic [COORD_W-1:0] row,
  input logic [COORD_W-1:0] column,
  output logic [5:0] mask
);

  localparam logic [1:0] II_DC = 2'd0;
  localparam logic [1:0] II_V = 2'd1;
  localparam logic [1:0] II_H = 2'd2;

  logic [2:0] width_log2;
  logic [2:0] height_log2;
  logic [2:0] size_log2;
  logic [COORD_W-1:0] distance;
  logic [COORD_W-1:0] step;

  assign width_log2 = block_width_log2(bsize);
  assign height_log2 = block_height_log2(bsize);
  assign size_log2 = (width_log2 > height_log2) ? width_log2 : height_log2;

  always_comb begin
    case (ii_mode)
      II_V: distance = row;
      II_H: distance = column;
      default: distance = (row < column) ? row : column;
    endcase
  end

  // Ii_Weights_1d (same specification, section 9.3) is read at distance * 128 / max(w, h),
  // always a multiple of four, so the table below keeps every fourth entry.
  always_comb begin
    case (size_log2)
      3'd3: step = distance << 2;
      3'd4: step = distance << 1;
      default: step = distance;
    endcase
  end

  logic [5:0] weight;

  always_comb begin
    case (step)
      5'd0: weight = 6'd60;
      5'd1: weight = 6'd52;
      5'd2: weight = 6'd45;
      5'd3: weight = 6'd39;
      5'd4: weight = 6'd34;
      5'd5: weight = 6'd30;
      5'd6: weight = 6'd26;
      5'd7: weight = 6'd22;
      5'd8: weight = 6'd19;
      5'd9: weight = 6'd17;
      5'd10: weight = 6'd15;
      5'd11: weight = 6'd13;
      5'd12: weight = 6'd11;
      5'd13: weight = 6'd10;
      5'd14: weight = 6'd8;
      5'd15: weight = 6'd7;
      5'd16: weight = 6'd6;
      5'd17: weight = 6'd6;
      5'd18: weight = 6'd5;
      5'd19: weight = 6'd4;
      5'd20: weight = 6'd4;
      5'd21: weight = 6'd3;
      5'd22: weight = 6'd3;
      5'd23: weight = 6'd2;
      5'd24: weight = 6'd2;
      5'd25: weight = 6'd2;
      5'd26: weight = 6'd2;
      default: weight = 6'd1;
    endcase
  end

  assign mask = (ii_mode == II_DC) ? 6'd32 : weight;

endmodule
