// Fit store
module fit_store
  import as_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // requests, taken by the macros in the next cycle
  input  logic read_en,
  input  logic relink_en,
  input  logic [7:0] address,
  input  logic store_en,
  input  logic [1:0] store_slot,
  input  logic [SCORE_W-1:0] store_score,
  input  logic [7:0] link_next,
  input  logic link_next_valid,
  output logic [7:0] store_address,

  // fitted candidates waiting for their score, by slot
  input  logic stage_en,
  input  logic [1:0] stage_slot,
  input  logic [7:2] stage_address,
  input  logic [4:0] stage_count,
  input  logic [LAYERS-1:0] stage_kept_mask,
  input  logic [SY_W-1:0] stage_sy,
  input  logic [SXY_W-1:0] stage_sxy,
  input  logic [SY_W-1:0] stage_sz,
  input  logic [SXY_W-1:0] stage_sxz,
  input  logic [1:0] score_slot,
  output logic [4:0] score_count,
  output logic [LAYERS-1:0] score_kept_mask,

  // popped record
  output logic [7:0] read_next,
  output logic read_next_valid,
  output logic [3:0] held_count,
  output logic [SCORE_W-1:0] held_score,
  output logic [SY_W-1:0] held_sy,
  output logic [SXY_W-1:0] held_sxy,
  output logic [SY_W-1:0] held_sz,
  output logic [SXY_W-1:0] held_sxz
);

  // A candidate's slot is the low two bits of its address, so a slot keeps
  // only the upper six.
  typedef struct packed {
    logic [7:2] address;
    logic [4:0] count;
    logic [LAYERS-1:0] kept_mask;
    logic [SY_W-1:0] sy;
    logic [SXY_W-1:0] sxy;
    logic [SY_W-1:0] sz;
    logic [SXY_W-1:0] sxz;
  } staged_t;

  staged_t staged [4];
  logic [3:0] store_count;
  logic [FIT_WORD_W-1:0] word_y;
  logic [56:0] word_z;
  logic y_ce;
  logic y_we;
  logic z_ce;
  logic z_we;
  logic [7:0] macro_address;
  logic [FIT_WORD_W-1:0] y_wdata;
  logic [56:0] z_wdata;
  logic [FIT_WORD_W-1:0] y_rdata;
  logic [FIT_WORD_W-1:0] z_rdata;
  logic y_read_pending;
  logic z_read_pending;
  logic [FIT_WORD_W-1:0] read_y;
  logic [FIT_WORD_W-1:0] read_z;

  // Stage fitted candidates
  always_ff @(posedge clk) begin
    if (stage_en) begin
      staged[stage_slot] <= '{
        address: stage_address,
        count: stage_count,
        kept_mask: stage_kept_mask,
        sy: stage_sy,
        sxy: stage_sxy,
        sz: stage_sz,
        sxz: stage_sxz
      };
    end
  end

  assign score_count = staged[score_slot].count;
  assign score_kept_mask = staged[score_slot].kept_mask;

  // Build the record words
  always_comb begin
    store_address = {staged[store_slot].address, store_slot};
    store_count = 4'(staged[store_slot].count - 5'd1);
    word_y = {store_count, store_score, staged[store_slot].sxy, staged[store_slot].sy};
    if (relink_en) begin
      word_z = {link_next_valid, link_next, read_z[SXY_W+SY_W-1:0]};
    end else begin
      word_z = {link_next_valid, link_next, staged[store_slot].sxz, staged[store_slot].sz};
    end
  end

  // Register the requests
  always_ff @(posedge clk) begin
    if (rst) begin
      y_ce <= 1'b0;
      z_ce <= 1'b0;
    end else begin
      y_ce <= read_en | store_en;
      z_ce <= read_en | store_en | relink_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en || store_en || relink_en) begin
      y_we <= store_en;
      z_we <= store_en | relink_en;
      macro_address <= store_en ? store_address : address;
      y_wdata <= word_y;
      z_wdata <= word_z;
    end
  end

  sram_256x64 u_fit_y (
    .clk(clk),
    .ce(y_ce),
    .we(y_we),
    .addr(macro_address),
    .wdata(y_wdata),
    .rdata(y_rdata)
  );

  sram_256x64 u_fit_z (
    .clk(clk),
    .ce(z_ce),
    .we(z_we),
    .addr(macro_address),
    .wdata({7'd0, z_wdata}),
    .rdata(z_rdata)
  );

  // Capture the read words and hold them until the next read. Only a pop
  // reads these stores, so the capture flops also serve as the popped record.
  always_ff @(posedge clk) begin
    if (rst) begin
      y_read_pending <= 1'b0;
      z_read_pending <= 1'b0;
    end else begin
      y_read_pending <= y_ce & ~y_we;
      z_read_pending <= z_ce & ~z_we;
    end
  end

  always_ff @(posedge clk) begin
    if (y_read_pending) begin
      read_y <= y_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (z_read_pending) begin
      read_z <= z_rdata;
    end
  end

  assign read_next = read_z[55:48];
  assign read_next_valid = read_z[56];
  assign held_count = read_y[63:60];
  assign held_score = read_y[59:48];
  assign held_sxy = read_y[47:20];
  assign held_sy = read_y[19:0];
  assign held_sxz = read_z[47:20];
  assign held_sz = read_z[19:0];

endmodule
