// Fit solver
module fit_solver (
  input  logic clk,
  input  logic start,
  input  logic [4:0] n,
  input  logic [11:0] sx,
  input  logic [19:0] sxx,
  input  logic signed [19:0] sy,
  input  logic signed [27:0] sxy,
  input  logic [34:0] syy,
  input  logic signed [19:0] sz,
  input  logic signed [27:0] sxz,
  input  logic [34:0] szz,
  output logic done,
  output logic zero_det,
  output logic [61:0] n_y,
  output logic [61:0] n_z,
  output logic [4:0] shift,
  output logic [15:0] recip
);

  // Starts come at least two cycles apart, because z follows y one cycle
  // later through the same projection datapath. The clock has to run until
  // done, because the start lines have no reset.

  // For up to 16 hits D = sum over pairs of (x_i - x_j)^2 stays below 2^22
  // and m = n*D below 2^26, so those are the widths kept here.

  // Keep the sums for the z pass
  logic start_1;
  logic [4:0] n_1;
  logic [11:0] sx_1;
  logic [19:0] sxx_1;
  logic signed [19:0] sz_1;
  logic signed [27:0] sxz_1;
  logic [34:0] szz_1;

  always_ff @(posedge clk) begin
    start_1 <= start;
    n_1 <= n;
    sx_1 <= sx;
    sxx_1 <= sxx;
    sz_1 <= sz;
    sxz_1 <= sxz;
    szz_1 <= szz;
  end

  // Select the y or z sums
  logic [4:0] pass_n;
  logic [11:0] pass_sx;
  logic [19:0] pass_sxx;
  logic signed [19:0] pass_s;
  logic signed [27:0] pass_sxs;
  logic [34:0] pass_sss;

  assign pass_n = start_1 ? n_1 : n;
  assign pass_sx = start_1 ? sx_1 : sx;
  assign pass_sxx = start_1 ? sxx_1 : sxx;
  assign pass_s = start_1 ? sz_1 : sy;
  assign pass_sxs = start_1 ? sxz_1 : sxy;
  assign pass_sss = start_1 ? szz_1 : syy;

  // Form D = n*Sxx - Sx^2 in both passes. The z pass forms it again rather
  // than hold it, so that D*Q reads one register in both passes.
  logic [21:0] determinant_1;
  logic [25:0] sx_square;

  folded_square #(
    .WIDTH(13),
    .CARRY_SAVE(1'b1)
  ) u_sx_square (
    .a({1'b0, pass_sx}),
    .square(sx_square)
  );

  always_ff @(posedge clk) begin
    determinant_1 <= pass_n * pass_sxx - sx_square[21:0];
  end

  // Form the divisor m = n*D
  logic [25:0] divisor_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    divisor_2 <= n_1 * determinant_1;
    zero_2 <= determinant_1 == '0;
  end

  // Take its reciprocal in stages 3 to 5
  reciprocal u_reciprocal (
    .clk(clk),
    .divisor({2'b00, divisor_2}),
    .shift(shift),
    .recip(recip)
  );

  // Form N of y, then of z
  logic [59:0] numerator_3;

  fit_projection u_projection (
    .clk(clk),
    .n(pass_n),
    .sx(pass_sx),
    .s(pass_s),
    .sxs(pass_sxs),
    .sss(pass_sss),
    .determinant(determinant_1),
    .numerator(numerator_3)
  );

  // Line up both numerators with the reciprocal. The library's flip-flops
  // have only an inverted output, so of two registers that only pass a value
  // on, the first holds it inverted and no inverter sits between them.
  logic [59:0] numerator_4_n;
  logic [59:0] numerator_y_5;
  logic start_2;
  logic start_3;
  logic start_4;
  logic zero_3;
  logic zero_4;

  always_ff @(posedge clk) begin
    numerator_4_n <= ~numerator_3;
    numerator_y_5 <= ~numerator_4_n;
    start_2 <= start_1;
    start_3 <= start_2;
    start_4 <= start_3;
    done <= start_4;
    zero_3 <= zero_2;
    zero_4 <= zero_3;
    zero_det <= zero_4;
  end

  assign n_y = {2'b00, numerator_y_5};
  assign n_z = {2'b00, ~numerator_4_n};

endmodule
