// Radix-4 Booth product of two signed words
module booth_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 9,
  parameter bit CARRY_SAVE = 1'b1
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // Each digit of b in -2 to 2 selects 0, a or 2a, complemented when
  // negative. A row's sign extension becomes its inverted sign bit and one
  // constant, and the plus ones of the complements form a row of their own.
  localparam int PRODUCT = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  logic signed [2*DIGITS:0] multiplier;
  logic signed [A_WIDTH:0] single;
  logic signed [A_WIDTH:0] double;
  logic [ROWS*PRODUCT-1:0] rows;
  logic [PRODUCT-1:0] extension;

  assign multiplier = {(2*DIGITS)'(b), 1'b0};
  assign single = a;
  assign double = {a, 1'b0};

  // Form the constant of all sign extensions
  always_comb begin
    extension = '0;
    for (int k = 0; k < DIGITS; k++) begin
      extension = extension - (PRODUCT'(1) << (A_WIDTH + 2*k));
    end
  end

  // Recode b and select each row
  always_comb begin
    logic [2:0] group;
    logic negative;
    logic [A_WIDTH:0] selected;
    logic [A_WIDTH:0] row;

    rows = '0;
    for (int k = 0; k < DIGITS; k++) begin
      group = multiplier[2*k +: 3];
      negative = group[2] & ~(group[1] & group[0]);
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: selected = single;
        3'b011, 3'b100: selected = double;
        default: selected = '0;
      endcase
      row = negative ? ~selected : selected;
      rows[k*PRODUCT +: PRODUCT] = PRODUCT'({~row[A_WIDTH], row[A_WIDTH-1:0]}) << (2*k);
      rows[DIGITS*PRODUCT + 2*k] = negative;
    end
    rows[(DIGITS+1)*PRODUCT +: PRODUCT] = extension;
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

    assign product = sum + carry;
  end else begin : g_adder
    always_comb begin
      product = '0;
      for (int r = 0; r < ROWS; r++) begin
        product = product + rows[r*PRODUCT +: PRODUCT];
      end
    end
  end

endmodule
