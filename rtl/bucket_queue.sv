// Bucket queue
module bucket_queue
  import as_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,

  // top of the queue, picked from the bitmap two cycles earlier
  output logic top_valid,
  output logic [BUCKET_W-1:0] top_bucket,

  // set a bucket head, for a push or the unlink of a popped head
  input  logic set_en,
  input  logic [BUCKET_W-1:0] set_bucket,
  input  logic [7:0] set_head,
  input  logic set_occupied,

  // look up a head, including a set in this cycle
  input  logic [BUCKET_W-1:0] lookup_bucket,
  output logic [7:0] lookup_head,
  output logic lookup_valid
);

  localparam int BUCKETS = 1 << BUCKET_W;
  localparam int GROUPS = BUCKETS / 8;

  logic [BUCKETS-1:0] occupied;
  logic [7:0] head [BUCKETS];
  logic [GROUPS-1:0] group_any;
  logic [2:0] group_top [GROUPS];
  logic [GROUPS-1:0] group_any_next;
  logic [2:0] group_top_next [GROUPS];
  logic [BUCKET_W-1:0] top_next;
  logic lookup_bypass;

  // Set heads and the bitmap
  always_ff @(posedge clk) begin
    if (set_en) begin
      head[set_bucket] <= set_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      occupied <= '0;
    end else if (set_en) begin
      occupied[set_bucket] <= set_occupied;
    end
  end

  // Pick the top bucket of each group of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any_next[g] = |occupied[8*g +: 8];
      group_top_next[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (occupied[8*g + i]) begin
          group_top_next[g] = 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_any <= '0;
    end else begin
      group_any <= group_any_next;
    end
  end

  always_ff @(posedge clk) begin
    group_top <= group_top_next;
  end

  // Pick the top group
  always_comb begin
    top_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g]) begin
        top_next = {3'(g), group_top[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    top_bucket <= top_next;
  end

  // Look up a head
  assign lookup_bypass = set_en && set_bucket == lookup_bucket;
  assign lookup_head = lookup_bypass ? set_head : head[lookup_bucket];
  assign lookup_valid = lookup_bypass ? set_occupied : occupied[lookup_bucket];

endmodule
