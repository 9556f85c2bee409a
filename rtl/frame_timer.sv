// Frame timer
module frame_timer (
  input  logic clk,
  input  logic rst,
  output logic [3:0] frame_phase,
  output logic [31:0] cycles
);

  logic [15:0] cycles_low;
  logic [15:0] cycles_high;
  logic low_wraps;

  // Count the upper half from a registered carry, because a 32-bit increment
  // does not fit one cycle at the slow corner.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_low <= 16'd0;
      cycles_high <= 16'd0;
      low_wraps <= 1'b0;
    end else begin
      cycles_low <= cycles_low + 16'd1;
      low_wraps <= cycles_low == 16'hFFFE;
      if (low_wraps) begin
        cycles_high <= cycles_high + 16'd1;
      end
    end
  end

  // The frame phase counts with the cycle counter from the same reset
  assign frame_phase = cycles_low[3:0];
  assign cycles = {cycles_high, cycles_low};

endmodule
