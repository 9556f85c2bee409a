// Folded square of a signed word
module folded_square #(
  parameter int WIDTH = 16,
  parameter bit CARRY_SAVE = 1'b1
) (
  input  logic signed [WIDTH-1:0] a,
  output logic [2*WIDTH-1:0] square
);

  // With a = -s*2^(W-1) + u, the square is u^2 - s*u*2^W + s*2^(2W-2). Each
  // cross product u_i*u_j appears once, at twice its weight.
  localparam int PRODUCT = 2 * WIDTH;
  localparam int ROWS = WIDTH + 1;

  logic [WIDTH-2:0] magnitude;
  logic sign;
  logic [WIDTH-2:0] negative;
  logic [ROWS*PRODUCT-1:0] rows;

  assign magnitude = a[WIDTH-2:0];
  assign sign = a[WIDTH-1];
  assign negative = sign ? magnitude : '0;

  // Build one row for each bit of the magnitude
  always_comb begin
    rows = '0;
    for (int i = 0; i < WIDTH - 1; i++) begin
      rows[i*PRODUCT + 2*i] = magnitude[i];
      for (int j = i + 1; j < WIDTH - 1; j++) begin
        rows[i*PRODUCT + i + j + 1] = magnitude[i] & magnitude[j];
      end
    end

    // Subtract s*u*2^W as its complement plus one, and add s*2^(2W-2)
    rows[(WIDTH-1)*PRODUCT +: PRODUCT] = {~{1'b0, negative}, WIDTH'(0)};
    rows[WIDTH*PRODUCT +: PRODUCT] = PRODUCT'(1) << WIDTH;
    rows[WIDTH*PRODUCT + PRODUCT - 2] = sign;
  end

  // Add the rows
  if (CARRY_SAVE) begin : g_carry_save
    logic [PRODUCT-1:0] sum;
    logic [PRODUCT-1:0] carry;

    carry_save_tree #(
      .WIDTH(PRODUCT),
      .ROWS(ROWS)
    ) u_tree (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    assign square = sum + carry;
  end else begin : g_adder
    always_comb begin
      square = '0;
      for (int r = 0; r < ROWS; r++) begin
        square = square + rows[r*PRODUCT +: PRODUCT];
      end
    end
  end

endmodule
