// Fit terms of one hit
module term_unit (
  input  logic clk,
  input  logic [7:0] x,
  input  logic signed [15:0] y,
  input  logic signed [15:0] z,
  output logic [7:0] x_out,
  output logic [15:0] xx,
  output logic signed [15:0] y_out,
  output logic signed [23:0] xy,
  output logic [31:0] yy,
  output logic signed [15:0] z_out,
  output logic signed [23:0] xz,
  output logic [31:0] zz
);

  // Form the terms straight from the hit store's capture flops. A square is
  // 0 or 1 modulo 4, so bit 1 is 0 and bit 0 is that of the operand, and a
  // square of 16 signed bits is at most 2^30. Those bits get no flip-flops.
  // The library's flip-flops have only an inverted output, so the hit passes
  // on inverted and needs no inverter.
  logic signed [8:0] radius;
  logic [15:0] xx_square;
  logic [31:0] yy_square;
  logic [31:0] zz_square;
  logic [15:2] xx_2;
  logic [30:2] yy_2;
  logic [30:2] zz_2;
  logic [7:0] x_out_n;
  logic [15:0] y_out_n;
  logic [15:0] z_out_n;

  assign radius = {1'b0, x};
  assign xx_square = x * x;
  assign yy_square = y * y;
  assign zz_square = z * z;

  always_ff @(posedge clk) begin
    x_out_n <= ~x;
    y_out_n <= ~y;
    z_out_n <= ~z;
    xx_2 <= xx_square[15:2];
    xy <= radius * y;
    xz <= radius * z;
    yy_2 <= yy_square[30:2];
    zz_2 <= zz_square[30:2];
  end

  assign x_out = ~x_out_n;
  assign y_out = ~y_out_n;
  assign z_out = ~z_out_n;
  assign xx = {xx_2, 1'b0, x_out[0]};
  assign yy = {1'b0, yy_2, 1'b0, y_out[0]};
  assign zz = {1'b0, zz_2, 1'b0, z_out[0]};

endmodule
