// Unknown-value bench
`timescale 1ns / 1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 40;
  localparam int TAIL_CYCLES = 300;
  localparam int CYCLE_LIMIT = 5000;
  localparam int MAX_BEATS = 1024;
  localparam int REPORTS_PER_SIGNAL = 3;
  localparam logic [31:0] ID_VALUE = 32'h7A51_0106;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic cand_tvalid = 1'b0;
  logic cand_tready;
  logic [127:0] cand_tdata = '0;
  logic cand_tlast = 1'b0;
  logic hit_tvalid = 1'b0;
  logic hit_tready;
  logic [63:0] hit_tdata = '0;
  logic hit_tlast = 1'b0;
  logic trk_tvalid;
  logic [127:0] trk_tdata;
  logic [15:0] trk_tuser;
  logic trk_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  ambiguity_solver dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .cand_tvalid(cand_tvalid),
    .cand_tready(cand_tready),
    .cand_tdata(cand_tdata),
    .cand_tlast(cand_tlast),
    .hit_tvalid(hit_tvalid),
    .hit_tready(hit_tready),
    .hit_tdata(hit_tdata),
    .hit_tlast(hit_tlast),
    .trk_tvalid(trk_tvalid),
    .trk_tready(1'b1),
    .trk_tdata(trk_tdata),
    .trk_tuser(trk_tuser),
    .trk_tlast(trk_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Core clock at 909 ps, APB clock at 10 ns out of phase with it
  always #0.4545 core_clk = ~core_clk;

  initial begin
    #3.137;
    forever begin
      apb_pclk = 1'b1;
      #5;
      apb_pclk = 1'b0;
      #5;
    end
  end

  logic [64:0] hit_beats [MAX_BEATS];
  logic [128:0] cand_beats [MAX_BEATS];
  int hit_count;
  int cand_count;
  int unknown [string];
  int failures;
  int cycles;
  int tracks;
  logic checking = 1'b0;
  logic trailer_seen = 1'b0;
  string case_folder;

  function automatic void fail(string message);
    $display("xprop: %s", message);
    failures++;
  endfunction

  // Count a control output that is unknown
  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown[name] < REPORTS_PER_SIGNAL) begin
        $display("xprop: %s unknown at %0t, core cycle %0d after the reset release", name, $realtime, cycles);
      end
      unknown[name]++;
    end
  endfunction

  // Read the first event of a case, up to the beats with tlast
  task automatic load_event();
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/smoke";
    end
    foreach (hit_beats[i]) hit_beats[i] = 'x;
    foreach (cand_beats[i]) cand_beats[i] = 'x;
    $readmemh({case_folder, "/hits.hex"}, hit_beats);
    $readmemh({case_folder, "/cands.hex"}, cand_beats);
    hit_count = 0;
    while (hit_count < MAX_BEATS && hit_beats[hit_count][64] === 1'b0) hit_count++;
    cand_count = 0;
    while (cand_count < MAX_BEATS && cand_beats[cand_count][128] === 1'b0) cand_count++;
    if (hit_count == MAX_BEATS || cand_count == MAX_BEATS || $isunknown(hit_beats[hit_count]) || $isunknown(cand_beats[cand_count])) begin
      $display("xprop: no whole first event in %s", case_folder);
      $display("XPROP FAIL");
      $fatal(1);
    end
    hit_count++;
    cand_count++;
    $display("xprop: first event of %s, %0d hit beats and %0d candidate beats", case_folder, hit_count, cand_count);
  endtask

  // Read one APB register
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #4;
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1 || waits == 64) begin
        break;
      end
      waits++;
      @(negedge apb_pclk);
    end
    data = apb_prdata;
    if (apb_pready !== 1'b1) fail("APB read never completed");
    if (apb_pslverr !== 1'b0) fail($sformatf("APB read of 0x%03h ended with apb_pslverr %b", address, apb_pslverr));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Send the hit beats, one a cycle while hit_tready is high
  task automatic send_hits();
    for (int i = 0; i < hit_count; i++) begin
      @(negedge core_clk);
      hit_tvalid = 1'b1;
      {hit_tlast, hit_tdata} = hit_beats[i];
      while (hit_tready !== 1'b1) @(negedge core_clk);
      @(posedge core_clk);
    end
    @(negedge core_clk);
    hit_tvalid = 1'b0;
  endtask

  // Send the candidate beats, one a cycle while cand_tready is high
  task automatic send_cands();
    for (int i = 0; i < cand_count; i++) begin
      @(negedge core_clk);
      cand_tvalid = 1'b1;
      {cand_tlast, cand_tdata} = cand_beats[i];
      while (cand_tready !== 1'b1) @(negedge core_clk);
      @(posedge core_clk);
    end
    @(negedge core_clk);
    cand_tvalid = 1'b0;
  endtask

  // Hold each reset for its minimum, both clocks running
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
  end

  // Check the control outputs in every core cycle after both releases
  always @(negedge core_clk) begin
    if (checking) begin
      check_known("cand_tready", cand_tready);
      check_known("hit_tready", hit_tready);
      check_known("trk_tvalid", trk_tvalid);
      check_known("trk_tlast", trk_tlast);
      if (trk_tvalid === 1'b1) begin
        tracks++;
        if (trk_tlast === 1'b1) trailer_seen = 1'b1;
      end
      cycles++;
      if (cycles % 500 == 0) begin
        $display("xprop: core cycle %0d, %0d track beats out", cycles, tracks);
      end
    end
  end

  // Main sequence
  initial begin
    logic [31:0] id;
    int unknown_total;
    failures = 0;
    cycles = 0;
    tracks = 0;
    $timeformat(-9, 3, " ns", 0);
    load_event();

    wait (core_rst_n === 1'b1 && apb_presetn === 1'b1);
    @(negedge core_clk);
    checking = 1'b1;
    $display("xprop: both resets released at %0t, checking every core cycle", $realtime);

    // Read ID
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    apb_read(12'h000, id);
    $display("xprop: ID read 0x%08h", id);
    if (id !== ID_VALUE) fail($sformatf("ID reads 0x%08h, not 0x%08h", id, ID_VALUE));

    // Send one event and wait for its trailer
    send_hits();
    $display("xprop: hits sent at core cycle %0d", cycles);
    send_cands();
    $display("xprop: candidates sent at core cycle %0d", cycles);
    while (!trailer_seen && cycles < CYCLE_LIMIT) @(posedge core_clk);
    if (trailer_seen) begin
      $display("xprop: trailer out at core cycle %0d after %0d track beats", cycles, tracks);
    end else begin
      fail($sformatf("no trailer within %0d core cycles", CYCLE_LIMIT));
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);

    // Report
    unknown_total = 0;
    foreach (unknown[name]) begin
      $display("xprop: %s unknown in %0d checks", name, unknown[name]);
      unknown_total += unknown[name];
    end
    $display("xprop: %0d core cycles checked, %0d unknown outputs, %0d other failures", cycles, unknown_total, failures);
    if (unknown_total == 0 && failures == 0) begin
      $display("XPROP PASS");
      $finish;
    end
    $display("XPROP FAIL");
    $fatal(1);
  end

  // Give up on a hung run
  initial begin
    #(CYCLE_LIMIT * 0.909 + 5000.0);
    $display("xprop: run limit reached");
    $display("XPROP FAIL");
    $fatal(1);
  end

endmodule
