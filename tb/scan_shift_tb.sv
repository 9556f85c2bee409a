// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;
  localparam int MAX_LENGTH = 8192;

  logic core_clk;
  logic apb_pclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] trk_tuser;
  logic [127:0] trk_tdata;
  logic [31:0] apb_prdata;
  logic trk_tvalid;
  logic trk_tlast;
  logic cand_tready;
  logic hit_tready;
  logic apb_pready;
  logic apb_pslverr;

  ambiguity_solver dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .cand_tvalid(1'b0),
    .cand_tready(cand_tready),
    .cand_tdata(128'd0),
    .cand_tlast(1'b0),
    .hit_tvalid(1'b0),
    .hit_tready(hit_tready),
    .hit_tdata(64'd0),
    .hit_tlast(1'b0),
    .trk_tvalid(trk_tvalid),
    .trk_tready(1'b1),
    .trk_tdata(trk_tdata),
    .trk_tuser(trk_tuser),
    .trk_tlast(trk_tlast),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 10 ns, in phase
  initial begin
    core_clk = 1'b0;
    apb_pclk = 1'b0;
    forever begin
      #5;
      core_clk = ~core_clk;
      apb_pclk = ~apb_pclk;
    end
  end

  int length [CHAINS];
  int inverted [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + MARGIN];
  int errors [CHAINS];
  int early [CHAINS];
  int total;
  int shifts;
  logic expected;
  logic [31:0] lfsr;

  initial begin
    // Read each chain's length and inversion from the netlist trace
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c])) begin
        $display("scan shift: no length or inversion given for chain %0d", c);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("scan shift: chain %0d length %0d out of range", c, length[c]);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      if (length[c] + MARGIN > shifts) begin
        shifts = length[c] + MARGIN;
      end
      errors[c] = 0;
      early[c] = 0;
    end

    // Fill every chain's pattern from one Galois LFSR
    lfsr = 32'hACE1_2024;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < MAX_LENGTH + MARGIN; k++) begin
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'd0);
        pattern[c][k] = lfsr[0];
      end
    end
    $display("scan shift: %0d shifts into %0d chains, margin %0d", shifts, CHAINS, MARGIN);

    // Shift, driving each bit at the falling edge before its rising edge
    for (int k = 0; k < shifts; k++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      @(posedge core_clk);
      #1;

      // Check each chain after edge k, where bit k - length + 1 must show
      for (int c = 0; c < CHAINS; c++) begin
        if (k < length[c] - 1) begin
          if (!$isunknown(scan_out[c])) begin
            early[c]++;
          end
        end else if (k < length[c] + MARGIN - 1) begin
          expected = pattern[c][k - length[c] + 1] ^ inverted[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] < 3) begin
              $display("scan shift: chain %0d after shift %0d: scan_out %b, expected %b", c, k, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end

      if (k % 500 == 0) begin
        $display("scan shift: %0d of %0d shifts", k, shifts);
      end
    end

    // Report each chain
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %0d, length %0d, inverted %0d: %0d mismatches, %0d known outputs before the pattern arrived",
               c, length[c], inverted[c], errors[c], early[c]);
      total += errors[c] + early[c];
    end
    if (total == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

endmodule
