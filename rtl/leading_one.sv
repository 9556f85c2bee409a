// Leading one position
module leading_one #(
  parameter int WIDTH = 28,
  localparam int POSITION_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [POSITION_WIDTH-1:0] position
);

  // Scan upwards so that the highest one wins
  always_comb begin
    position = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        position = POSITION_WIDTH'(i);
      end
    end
  end

endmodule
