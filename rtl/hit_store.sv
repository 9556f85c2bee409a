// Hit store
module hit_store
  import as_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // writes from the ingress, registered there
  input  logic hit_we,
  input  logic [1:0] hit_bank,
  input  logic [7:0] hit_addr,
  input  logic [31:0] hit_yz,

  // engine access, one layer of every bank
  input  logic access_en,
  input  logic access_write,
  input  logic [1:0] access_layer,
  input  logic [LAYERS*7-1:0] access_slots,
  input  logic keep_en,
  input  logic [1:0] share_limit,

  // read words, registered
  output logic hit_read,
  output logic [1:0] hit_layer,
  output logic [3:0] hit_valid,
  output logic [3:0] hit_shared,
  output logic [3:0][15:0] hit_y,
  output logic [3:0][15:0] hit_z,
  output logic [LAYERS-1:0] shared_mask
);

  logic [3:0] ingress_we;
  logic [3:0] slot_valid;
  logic [3:0][5:0] slot_index;
  logic [3:0] macro_ce;
  logic [3:0] macro_we;
  logic [3:0][7:0] macro_address;
  logic [3:0][HIT_WORD_W-1:0] macro_wdata;
  logic [3:0][HIT_WORD_W-1:0] macro_rdata;
  logic [3:0][HIT_WORD_W-1:0] captured;
  logic [2:0][HIT_WORD_W-1:0] kept_word [4];
  logic keep_shift;
  logic read_issued;
  logic [1:0] layer_issued;
  logic [3:0] valid_issued;
  logic [3:0] valid_captured;

  // Write ingress hits straight from the ingress's own registers for this
  // engine
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ingress_we[b] = hit_we && hit_bank == 2'(b);
    end
  end

  // Select the slot of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (access_layer)
        2'd0: {slot_valid[b], slot_index[b]} = access_slots[7*(4*b) +: 7];
        2'd1: {slot_valid[b], slot_index[b]} = access_slots[7*(4*b+1) +: 7];
        2'd2: {slot_valid[b], slot_index[b]} = access_slots[7*(4*b+2) +: 7];
        default: {slot_valid[b], slot_index[b]} = access_slots[7*(4*b+3) +: 7];
      endcase
    end
  end

  // Drive the macros
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      macro_ce[b] = ingress_we[b] | (access_en & slot_valid[b]);
      macro_we[b] = ingress_we[b] | access_write;
      if (ingress_we[b]) begin
        macro_address[b] = hit_addr;
        macro_wdata[b] = {2'b00, hit_yz};
      end else begin
        macro_address[b] = {access_layer, slot_index[b]};
        macro_wdata[b] = kept_word[b][0];
        if (kept_word[b][0][33:32] != 2'd3) begin
          macro_wdata[b][33:32] = kept_word[b][0][33:32] + 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x34 u_bank (
      .clk(clk),
      .ce(macro_ce[b]),
      .we(macro_we[b]),
      .addr(macro_address[b]),
      .wdata(macro_wdata[b]),
      .rdata(macro_rdata[b])
    );
  end

  // Capture the read data of each bank, and hold it until the bank's next
  // read
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_issued && valid_issued[b]) begin
        captured[b] <= macro_rdata[b];
      end
    end
  end

  // Track reads to their capture
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      hit_read <= 1'b0;
    end else begin
      read_issued <= access_en & ~access_write;
      hit_read <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    layer_issued <= access_layer;
    valid_issued <= slot_valid;
    hit_layer <= layer_issued;
    valid_captured <= valid_issued;
  end

  // Compare usage with the share limit
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hit_valid[b] = hit_read & valid_captured[b];
      hit_shared[b] = hit_valid[b] && captured[b][33:32] >= share_limit;
      hit_y[b] = captured[b][15:0];
      hit_z[b] = captured[b][31:16];
    end
  end

  // Collect shared slots
  always_ff @(posedge clk) begin
    if (hit_read) begin
      for (int b = 0; b < 4; b++) begin
        shared_mask[4*b + int'(hit_layer)] <= hit_shared[b];
      end
    end
  end

  // Keep read words in layer order for the bump, which takes them back out.
  // The word of layer 4b+3 stays in its capture flops, since no bank is read
  // again before the bump has written it.
  assign keep_shift = (hit_read & keep_en & hit_layer != 2'd3) | (access_en & access_write);

  always_ff @(posedge clk) begin
    if (keep_shift) begin
      for (int b = 0; b < 4; b++) begin
        kept_word[b] <= {captured[b], kept_word[b][2:1]};
      end
    end
  end

endmodule
