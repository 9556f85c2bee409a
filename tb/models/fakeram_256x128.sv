// Simulation model of fakeram_256x128
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [0:255];

  // Write replaces the word, where the kit's model ORs it in. Read data is
  // unknown after any edge that was not a read, so a late capture shows.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && (^addr_in === 1'bx || ^we_in === 1'bx)) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
