// Chi-square numerator of one projection
module fit_projection (
  input  logic clk,
  input  logic [4:0] n,
  input  logic [11:0] sx,
  input  logic signed [19:0] s,
  input  logic signed [27:0] sxs,
  input  logic [34:0] sss,
  input  logic [21:0] determinant,
  output logic [59:0] numerator
);

  // The sums s, sxs and sss are Sy, Sxy and Syy, or Sz, Sxz and Szz. The
  // determinant arrives one cycle after them and the numerator leaves three
  // cycles after them.

  // For up to 16 hits Q = sum over pairs of (y_i - y_j)^2 stays below 2^38,
  // |P| below 2^30 and N below 2^60, so those are the widths kept here. D*Q
  // may reach 2^61, but N is exact modulo 2^60.

  // Form Q = n*Syy - Sy^2 and P = n*Sxy - Sx*Sy
  logic signed [5:0] count;
  logic signed [12:0] sum_x;
  logic [37:0] q_1;
  logic signed [30:0] p_1;

  assign count = {1'b0, n};
  assign sum_x = {1'b0, sx};

  logic [41:0] sss_product;
  logic [39:0] s_square;
  logic [33:0] sxs_product;
  logic [32:0] sx_s_product;

  booth_product #(
    .A_WIDTH(36),
    .B_WIDTH(6),
    .CARRY_SAVE(1'b0)
  ) u_sss_product (
    .a({1'b0, sss}),
    .b(count),
    .product(sss_product)
  );

  booth_product #(
    .A_WIDTH(20),
    .B_WIDTH(20),
    .CARRY_SAVE(1'b0)
  ) u_s_square (
    .a(s),
    .b(s),
    .product(s_square)
  );

  booth_product #(
    .A_WIDTH(28),
    .B_WIDTH(6),
    .CARRY_SAVE(1'b0)
  ) u_sxs_product (
    .a(sxs),
    .b(count),
    .product(sxs_product)
  );

  booth_product #(
    .A_WIDTH(20),
    .B_WIDTH(13),
    .CARRY_SAVE(1'b0)
  ) u_sx_s_product (
    .a(s),
    .b(sum_x),
    .product(sx_s_product)
  );

  always_ff @(posedge clk) begin
    q_1 <= sss_product[37:0] - s_square[37:0];
    p_1 <= sxs_product[30:0] - sx_s_product[30:0];
  end

  // Form D*Q as two products with 11 bits of D each, and |P|. The short
  // products fit the cycle where the full one would not, and joining them
  // costs the next stage only a row. The square of |P| is that of P.
  logic [48:0] low_product_2;
  logic [48:0] high_product_2;
  logic [29:0] p_2;

  logic [50:0] low_product;
  logic [50:0] high_product;

  booth_product #(
    .A_WIDTH(39),
    .B_WIDTH(12),
    .CARRY_SAVE(1'b0)
  ) u_low_product (
    .a({1'b0, q_1}),
    .b({1'b0, determinant[10:0]}),
    .product(low_product)
  );

  booth_product #(
    .A_WIDTH(39),
    .B_WIDTH(12),
    .CARRY_SAVE(1'b0)
  ) u_high_product (
    .a({1'b0, q_1}),
    .b({1'b0, determinant[21:11]}),
    .product(high_product)
  );

  always_ff @(posedge clk) begin
    low_product_2 <= low_product[48:0];
    high_product_2 <= high_product[48:0];
    p_2 <= 30'(p_1 < 0 ? -p_1 : p_1);
  end

  // Form N = D*Q - P^2
  logic [61:0] p_square;

  booth_product #(
    .A_WIDTH(31),
    .B_WIDTH(31),
    .CARRY_SAVE(1'b0)
  ) u_p_square (
    .a({1'b0, p_2}),
    .b({1'b0, p_2}),
    .product(p_square)
  );

  always_ff @(posedge clk) begin
    numerator <= 60'(low_product_2) + {high_product_2, 11'b0} - p_square[59:0];
  end

endmodule
