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
  // The pin passes a gate with test_mode of its own, on a kept wire, so that
  // with test_mode held at 0 nothing behind that gate depends on the pin.
  // Merged into one choice with the held reset, synthesis had added the
  // redundant term (pin and held reset) of a hazard-free multiplexer, which
  // kept a path from the pin into every register that the reset clears.
  (* keep *) logic bypass;
  assign bypass = test_mode & ~rst_n_pin;
  assign rst = bypass | (~test_mode & held);

endmodule
