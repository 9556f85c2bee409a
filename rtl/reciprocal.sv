// Reciprocal of the divisor
module reciprocal (
  input  logic clk,
  input  logic [27:0] divisor,
  output logic [4:0] shift,
  output logic [15:0] recip
);

  // Build the seed table, floor(2^23 / (129 + 2t))
  function automatic logic [64*16-1:0] seed_table();
    logic [64*16-1:0] table_bits;
    for (int t = 0; t < 64; t++) begin
      table_bits[16*t +: 16] = 16'((1 << 23) / (129 + 2 * t));
    end
    return table_bits;
  endfunction

  localparam logic [64*16-1:0] SEED = seed_table();

  logic [4:0] position;
  logic [27:0] normalized;

  // Normalize the divisor to its leading one
  leading_one #(
    .WIDTH(28)
  ) u_leading_one (
    .value(divisor),
    .position(position)
  );

  assign normalized = divisor << (5'd27 - position);

  // Keep only the low 15 bits of a. Bit 15 is always set by the
  // normalization, and that of the seed too, since no entry is below 2^15.
  logic [4:0] shift_1;
  logic [14:0] mantissa_1;

  always_ff @(posedge clk) begin
    shift_1 <= position;
    mantissa_1 <= normalized[26:12];
  end

  // Form d = 2^32 - a*r0. Over all 2^15 mantissas d >> 15 stays within 2^16
  // - 506 and 2^16 + 509, so its low ten bits, d[24:15], give it as a signed
  // offset from 2^16, and only the low 25 bits of a*r0 count.
  logic [14:0] seed;
  logic [24:0] residual;
  logic [4:0] shift_2;
  logic [14:0] seed_2;
  logic signed [9:0] offset_2;

  assign seed = SEED[16*mantissa_1[14:9] +: 15];
  assign residual = -({1'b1, mantissa_1} * {1'b1, seed});

  always_ff @(posedge clk) begin
    shift_2 <= shift_1;
    seed_2 <= seed;
    offset_2 <= residual[24:15];
  end

  // Take one Newton-Raphson step, r1 = (r0 * (d >> 15)) >> 16, as r0 plus
  // the floor of r0 times the offset over 2^16
  logic signed [16:0] r0;
  logic signed [26:0] correction;

  assign r0 = {2'b01, seed_2};
  assign correction = r0 * offset_2;

  always_ff @(posedge clk) begin
    shift <= shift_2;
    recip <= 16'(r0 + (correction >>> 16));
  end

endmodule
