// Square of a signed word from its halves
module split_square (
  input  logic signed [15:0] a,
  output logic [31:0] square
);

  // With a = h*2^8 + l, the square is h^2*2^16 + h*l*2^9 + l^2, so the cross
  // product is formed once at twice its weight.
  logic signed [7:0] high;
  logic signed [8:0] low;

  assign high = a[15:8];
  assign low = {1'b0, a[7:0]};
  assign square = 32'((high * high) <<< 16) + 32'((high * low) <<< 9) + 32'(low * low);

endmodule
