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

  logic [39:0] s_square;

  folded_square #(
    .WIDTH(20),
    .CARRY_SAVE(1'b1)
  ) u_s_square (
    .a(s),
    .square(s_square)
  );

  always_ff @(posedge clk) begin
    q_1 <= count * $signed({1'b0, sss}) - s_square[37:0];
    p_1 <= count * sxs - sum_x * s;
  end

  // Form D*Q as two products with 11 bits of D each, and |P|. The short
  // products fit the cycle where the full one would not, and joining them
  // costs the next stage only a row. The square of |P| is that of P.
  logic [48:0] low_product_2;
  logic [48:0] high_product_2;
  logic [29:0] p_2;

  always_ff @(posedge clk) begin
    low_product_2 <= determinant[10:0] * q_1;
    high_product_2 <= determinant[21:11] * q_1;
    p_2 <= 30'(p_1 < 0 ? -p_1 : p_1);
  end

  // Form N = D*Q - P^2
  logic [61:0] p_square;

  folded_square #(
    .WIDTH(31),
    .CARRY_SAVE(1'b1)
  ) u_p_square (
    .a({1'b0, p_2}),
    .square(p_square)
  );

  always_ff @(posedge clk) begin
    numerator <= 60'(low_product_2) + {high_product_2, 11'b0} - p_square[59:0];
  end

endmodule
