// Fit accumulate
module fit_accumulate
  import as_pkg::*;
#(
  parameter int TAG_W = 10
) (
  input  logic clk,
  input  logic rst,

  // hits entering the term units
  input  logic term_read,
  input  logic [1:0] term_layer,
  input  logic [3:0] term_kept,
  input  logic [3:0] term_linear,
  input  logic term_subtract,
  input  logic [TAG_W-1:0] tag_in,

  // terms, TERM_LATENCY cycles later
  input  logic [3:0][7:0] x,
  input  logic [3:0][15:0] xx,
  input  logic [3:0][15:0] y,
  input  logic [3:0][23:0] xy,
  input  logic [3:0][31:0] yy,
  input  logic [3:0][15:0] z,
  input  logic [3:0][23:0] xz,
  input  logic [3:0][31:0] zz,

  // stored sums that the stripped terms are taken from
  input  logic base_en,
  input  logic [SY_W-1:0] base_sy,
  input  logic [SXY_W-1:0] base_sxy,
  input  logic [SY_W-1:0] base_sz,
  input  logic [SXY_W-1:0] base_sxz,

  // sums of one candidate, for one cycle
  output logic fit_valid,
  output logic [TAG_W-1:0] fit_tag,
  output logic [4:0] n,
  output logic [SX_W-1:0] sx,
  output logic [SXX_W-1:0] sxx,
  output logic [SY_W-1:0] sy,
  output logic [SXY_W-1:0] sxy,
  output logic [SYY_W-1:0] syy,
  output logic [SY_W-1:0] sz,
  output logic [SXY_W-1:0] sxz,
  output logic [SYY_W-1:0] szz,
  output logic [LAYERS-1:0] kept_mask
);

  logic read_line [TERM_LATENCY];
  logic [1:0] layer_line [TERM_LATENCY];
  logic [3:0] kept_line [TERM_LATENCY];
  logic [3:0] linear_line [TERM_LATENCY];
  logic subtract_line [TERM_LATENCY];
  logic term_valid;
  logic [1:0] term_out_layer;
  logic [3:0] kept_out;
  logic [3:0] linear_out;
  logic subtract_out;
  logic first;
  logic [3:0][9:0] add_x;
  logic [3:0][17:0] add_xx;
  logic [3:0][17:0] add_y;
  logic [3:0][25:0] add_xy;
  logic [3:0][33:0] add_yy;
  logic [3:0][17:0] add_z;
  logic [3:0][25:0] add_xz;
  logic [3:0][33:0] add_zz;
  logic part_valid;
  logic part_first;
  logic part_last;
  logic part_subtract;
  logic [1:0] part_layer;
  logic [3:0] part_kept;
  logic [2:0] part_n;
  logic [9:0] part_x;
  logic [17:0] part_xx;
  logic [17:0] part_y;
  logic [25:0] part_xy;
  logic [33:0] part_yy;
  logic [17:0] part_z;
  logic [25:0] part_xz;
  logic [33:0] part_zz;
  logic [SY_W-1:0] start_sy;
  logic [SXY_W-1:0] start_sxy;
  logic [SY_W-1:0] start_sz;
  logic [SXY_W-1:0] start_sxz;

  // Delay the hit flags to the term outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < TERM_LATENCY; i++) begin
        read_line[i] <= 1'b0;
      end
    end else begin
      read_line[0] <= term_read;
      for (int i = 1; i < TERM_LATENCY; i++) begin
        read_line[i] <= read_line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    layer_line[0] <= term_layer;
    kept_line[0] <= term_kept;
    linear_line[0] <= term_linear;
    subtract_line[0] <= term_subtract;
    for (int i = 1; i < TERM_LATENCY; i++) begin
      layer_line[i] <= layer_line[i-1];
      kept_line[i] <= kept_line[i-1];
      linear_line[i] <= linear_line[i-1];
      subtract_line[i] <= subtract_line[i-1];
    end
  end

  assign term_valid = read_line[TERM_LATENCY-1];
  assign term_out_layer = layer_line[TERM_LATENCY-1];
  assign kept_out = kept_line[TERM_LATENCY-1];
  assign linear_out = linear_line[TERM_LATENCY-1];
  assign subtract_out = subtract_line[TERM_LATENCY-1];
  assign first = term_out_layer == 2'd0;

  // Select the terms of kept hits and the linear terms of added or stripped hits
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      add_x[b] = kept_out[b] ? 10'(x[b]) : '0;
      add_xx[b] = kept_out[b] ? 18'(xx[b]) : '0;
      add_yy[b] = kept_out[b] ? 34'(yy[b]) : '0;
      add_zz[b] = kept_out[b] ? 34'(zz[b]) : '0;
      add_y[b] = linear_out[b] ? 18'($signed(y[b])) : '0;
      add_xy[b] = linear_out[b] ? 26'($signed(xy[b])) : '0;
      add_z[b] = linear_out[b] ? 18'($signed(z[b])) : '0;
      add_xz[b] = linear_out[b] ? 26'($signed(xz[b])) : '0;
    end
  end

  // Add the four banks
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      part_first <= first;
      part_last <= term_out_layer == 2'd3;
      part_subtract <= subtract_out;
      part_layer <= term_out_layer;
      part_kept <= kept_out;
      part_n <= 3'(kept_out[0]) + 3'(kept_out[1]) + 3'(kept_out[2]) + 3'(kept_out[3]);
      part_x <= add_x[0] + add_x[1] + add_x[2] + add_x[3];
      part_xx <= add_xx[0] + add_xx[1] + add_xx[2] + add_xx[3];
      part_yy <= add_yy[0] + add_yy[1] + add_yy[2] + add_yy[3];
      part_zz <= add_zz[0] + add_zz[1] + add_zz[2] + add_zz[3];
      part_y <= add_y[0] + add_y[1] + add_y[2] + add_y[3];
      part_xy <= add_xy[0] + add_xy[1] + add_xy[2] + add_xy[3];
      part_z <= add_z[0] + add_z[1] + add_z[2] + add_z[3];
      part_xz <= add_xz[0] + add_xz[1] + add_xz[2] + add_xz[3];
    end
  end

  // Start from the stored sums or from zero
  always_comb begin
    if (!part_first) begin
      start_sy = sy;
      start_sxy = sxy;
      start_sz = sz;
      start_sxz = sxz;
    end else if (base_en) begin
      start_sy = base_sy;
      start_sxy = base_sxy;
      start_sz = base_sz;
      start_sxz = base_sxz;
    end else begin
      start_sy = '0;
      start_sxy = '0;
      start_sz = '0;
      start_sxz = '0;
    end
  end

  // Accumulate over the four layers of each bank
  always_ff @(posedge clk) begin
    if (part_valid) begin
      n <= (part_first ? 5'd0 : n) + 5'(part_n);
      sx <= (part_first ? '0 : sx) + SX_W'(part_x);
      sxx <= (part_first ? '0 : sxx) + SXX_W'(part_xx);
      syy <= (part_first ? '0 : syy) + SYY_W'(part_yy);
      szz <= (part_first ? '0 : szz) + SYY_W'(part_zz);
      if (part_subtract) begin
        sy <= start_sy - SY_W'($signed(part_y));
        sxy <= start_sxy - SXY_W'($signed(part_xy));
        sz <= start_sz - SY_W'($signed(part_z));
        sxz <= start_sxz - SXY_W'($signed(part_xz));
      end else begin
        sy <= start_sy + SY_W'($signed(part_y));
        sxy <= start_sxy + SXY_W'($signed(part_xy));
        sz <= start_sz + SY_W'($signed(part_z));
        sxz <= start_sxz + SXY_W'($signed(part_xz));
      end
      for (int b = 0; b < 4; b++) begin
        kept_mask[4*b + int'(part_layer)] <= part_kept[b];
      end
      // The tag stays still from a candidate's first hit read to its first
      // partial sum, and the next candidate's tag comes a cycle later at the
      // earliest, so it is taken here without a delay line.
      if (part_first) begin
        fit_tag <= tag_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= part_valid & part_last;
    end
  end

endmodule
