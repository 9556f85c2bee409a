// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  // Sample the pin on the clock edge for both assertion and release, because
  // no scan flop of the kit has an asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_pin;
    held <= meta;
  end

  // Bypass in test mode
  assign rst = test_mode ? ~rst_n_pin : held;

endmodule
