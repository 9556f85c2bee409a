// Candidate scorer
module scorer (
  input  logic clk,
  input  logic start,
  input  logic [61:0] n_y,
  input  logic [61:0] n_z,
  input  logic [4:0] shift,
  input  logic [15:0] recip,
  input  logic [4:0] n,
  input  logic [15:0] kept_mask,
  input  logic [7:0] w_hit,
  input  logic [7:0] w_hole,
  input  logic [7:0] w_chi,
  input  logic cap_en,
  input  logic [11:0] cap,
  output logic [15:0] chi,
  output logic [11:0] score,
  output logic [5:0] bucket
);

  // Starts come at least two cycles apart, because chi of z follows chi of y
  // one cycle later through the same multiplier. The clock has to run until
  // the score is out, because the start lines have no reset.

  // Shift N by e
  logic [61:0] above;
  logic [16:0] scaled_y;
  logic [16:0] scaled_z;
  logic over_y;
  logic over_z;

  assign above = {62{1'b1}} << (6'(shift) + 6'd17);
  assign scaled_y = 17'(n_y >> shift);
  assign scaled_z = 17'(n_z >> shift);
  assign over_y = |(n_y & above);
  assign over_z = |(n_z & above);

  // Count the holes
  logic [3:0] last;
  logic [3:0] first_reversed;
  logic signed [5:0] holes;

  leading_one #(
    .WIDTH(16)
  ) u_last (
    .value(kept_mask),
    .position(last)
  );

  leading_one #(
    .WIDTH(16)
  ) u_first (
    .value({<<{kept_mask}}),
    .position(first_reversed)
  );

  // The span last - first + 1 is last + first_reversed - 14. Holes stay
  // signed so that the formula holds for any n. A kept mask of 0 has no span
  // and gives an unspecified score.
  assign holes = 6'(last) + 6'(first_reversed) - 6'd14 - 6'(n);

  // Hold the factors and the score limit
  logic start_1;
  logic [16:0] scaled_1;
  logic over_1;
  logic [16:0] scaled_z_1;
  logic over_z_1;
  logic [15:0] recip_1;
  logic [4:0] n_1;
  logic signed [5:0] holes_1;
  logic [7:0] w_hit_1;
  logic [7:0] w_hole_1;
  logic [7:0] w_chi_1;
  logic [11:0] limit_1;

  always_ff @(posedge clk) begin
    start_1 <= start;
    scaled_1 <= start ? scaled_y : scaled_z_1;
    over_1 <= start ? over_y : over_z_1;
    scaled_z_1 <= scaled_z;
    over_z_1 <= over_z;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      recip_1 <= recip;
      n_1 <= n;
      holes_1 <= holes;
      w_hit_1 <= w_hit;
      w_hole_1 <= w_hole;
      w_chi_1 <= w_chi;
      limit_1 <= cap_en ? cap : 12'hFFF;
    end
  end

  // Form chi of y, then of both. Chi of y enters the product of z at bit 16,
  // where it adds to the floor of Nt*r1 / 2^16 exactly.
  logic [33:0] product;
  logic start_2;
  logic [15:0] chi_2;

  assign product = scaled_1 * recip_1 + 34'({(start_2 ? chi_2 : 16'h0000), 16'h0000});

  always_ff @(posedge clk) begin
    start_2 <= start_1;
    chi_2 <= (over_1 || product[33:32] != 2'b00) ? 16'hFFFF : product[31:16];
  end

  // Form W_HIT*n - W_HOLE*holes
  logic signed [14:0] base_3;
  logic [7:0] w_chi_3;
  logic [11:0] limit_3;

  always_ff @(posedge clk) begin
    if (start_2) begin
      base_3 <= $signed({1'b0, w_hit_1}) * $signed({1'b0, n_1}) - $signed({1'b0, w_hole_1}) * holes_1;
      w_chi_3 <= w_chi_1;
      limit_3 <= limit_1;
    end
  end

  // Form the raw score
  logic [23:0] weighted;
  logic start_3;
  logic signed [17:0] raw_4;
  logic [15:0] chi_4_n;

  assign weighted = w_chi_3 * chi_2;

  always_ff @(posedge clk) begin
    start_3 <= start_2;
    raw_4 <= 18'(base_3) - $signed({2'b00, weighted[23:8]});
  end

  // Hold chi for two cycles. The library's flip-flops have only an inverted
  // output, so registers that only pass a value on alternate in polarity and
  // no inverter sits between them.
  always_ff @(posedge clk) begin
    if (start_3) begin
      chi_4_n <= ~chi_2;
    end
  end

  // Clamp to 0 and to the limit
  logic start_4;
  logic [11:0] score_5_n;

  always_ff @(posedge clk) begin
    start_4 <= start_3;
    if (raw_4 < 0) begin
      score_5_n <= '1;
    end else if (raw_4 > $signed({6'b000000, limit_3})) begin
      score_5_n <= ~limit_3;
    end else begin
      score_5_n <= ~raw_4[11:0];
    end
  end

  // Delay to the scorer latency. The term units take the hit one cycle
  // earlier than the scorer's last stage, so that the score still reaches the
  // engine in its slot.
  logic start_5;
  logic [15:0] chi_6;
  logic [11:0] score_6;
  logic [15:0] chi_7_n;
  logic [11:0] score_7_n;
  logic [15:0] chi_8;
  logic [11:0] score_8;

  always_ff @(posedge clk) begin
    start_5 <= start_4;
  end

  always_ff @(posedge clk) begin
    if (start_5) begin
      chi_6 <= ~chi_4_n;
      score_6 <= ~score_5_n;
    end
  end

  always_ff @(posedge clk) begin
    chi_7_n <= ~chi_6;
    score_7_n <= ~score_6;
    chi_8 <= ~chi_7_n;
    score_8 <= ~score_7_n;
  end

  assign chi = chi_8;
  assign score = score_8;
  assign bucket = score[11:6];

endmodule
