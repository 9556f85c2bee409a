// Candidate store
module candidate_store
  import as_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // request, taken by the macro in the next cycle unless access is low
  input  logic request_en,
  input  logic request_access,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [LIST_W-1:0] request_word,
  output logic [LIST_W-1:0] write_word,

  // popped hit list
  output logic [LIST_W-1:0] held_word
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_address;
  logic [CAND_W-1:0] macro_wdata;
  logic read_pending;

  // The store's top four bits, sector and parity, are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CAND_W-1:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the request
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
    end else begin
      macro_ce <= request_en & request_access;
    end
  end

  always_ff @(posedge clk) begin
    if (request_en) begin
      macro_we <= request_write;
      macro_address <= request_address;
      write_word <= request_word;
    end
  end

  assign macro_wdata = {4'b0000, write_word};

  sram_256x128 u_lists (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_address),
    .wdata(macro_wdata),
    .rdata(macro_rdata)
  );

  // Capture the read word and hold it until the next read. Only a pop reads
  // this store, so the capture flops also serve as the popped hit list.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_ce & ~macro_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      held_word <= macro_rdata[LIST_W-1:0];
    end
  end

endmodule
