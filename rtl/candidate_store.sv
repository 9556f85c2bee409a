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
  input  logic [CAND_W-1:0] request_word,
  output logic [CAND_W-1:0] write_word,

  // popped hit list
  input  logic hold_en,
  output logic [LAYERS*7-1:0] read_slots,
  output logic [CAND_W-1:0] held_word
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_address;
  logic [CAND_W-1:0] macro_rdata;
  logic [CAND_W-1:0] read_word;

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

  sram_256x128 u_lists (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_address),
    .wdata(write_word),
    .rdata(macro_rdata)
  );

  // Capture and hold the read word
  always_ff @(posedge clk) begin
    read_word <= macro_rdata;
  end

  always_ff @(posedge clk) begin
    if (hold_en) begin
      held_word <= read_word;
    end
  end

  assign read_slots = read_word[LAYERS*7-1:0];

endmodule
