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

  logic [7:0] x_1;
  logic signed [15:0] y_1;
  logic signed [15:0] z_1;

  // Register the hit
  always_ff @(posedge clk) begin
    x_1 <= x;
    y_1 <= y;
    z_1 <= z;
  end

  // Form the terms. A square is 0 or 1 modulo 4, so bit 1 is 0 and bit 0 is
  // that of the operand, and a square of 16 signed bits is at most 2^30. Those
  // bits get no flip-flops. The library's flip-flops have only an inverted
  // output, so the hit passes on inverted and needs no inverter.
  logic signed [8:0] radius;
  logic [17:0] xx_square;
  logic [31:0] yy_square;
  logic [31:0] zz_square;
  logic [15:2] xx_2;
  logic [30:2] yy_2;
  logic [30:2] zz_2;
  logic [24:0] xy_product;
  logic [24:0] xz_product;
  logic [7:0] x_out_n;
  logic [15:0] y_out_n;
  logic [15:0] z_out_n;

  assign radius = {1'b0, x_1};

  booth_product #(
    .A_WIDTH(9),
    .B_WIDTH(9),
    .CARRY_SAVE(1'b1)
  ) u_xx (
    .a(radius),
    .b(radius),
    .product(xx_square)
  );

  booth_product #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .CARRY_SAVE(1'b1)
  ) u_yy (
    .a(y_1),
    .b(y_1),
    .product(yy_square)
  );

  booth_product #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .CARRY_SAVE(1'b1)
  ) u_zz (
    .a(z_1),
    .b(z_1),
    .product(zz_square)
  );

  booth_product #(
    .A_WIDTH(16),
    .B_WIDTH(9),
    .CARRY_SAVE(1'b1)
  ) u_xy (
    .a(y_1),
    .b(radius),
    .product(xy_product)
  );

  booth_product #(
    .A_WIDTH(16),
    .B_WIDTH(9),
    .CARRY_SAVE(1'b1)
  ) u_xz (
    .a(z_1),
    .b(radius),
    .product(xz_product)
  );

  always_ff @(posedge clk) begin
    x_out_n <= ~x_1;
    y_out_n <= ~y_1;
    z_out_n <= ~z_1;
    xx_2 <= xx_square[15:2];
    xy <= xy_product[23:0];
    xz <= xz_product[23:0];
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
