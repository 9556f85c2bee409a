// Core reset seen from the APB side

`timescale 1ns / 1ps

module core_reset_apb_tb;

  // clocks
  localparam real CORE_PERIOD_NS = 0.909;
  localparam real CORE_HIGH_NS = 0.454;
  localparam real CORE_LOW_NS = 0.455;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.137;
  localparam real APB_DRIVE_NS = 1.0;

  // sweeps
  // Delays run from the core reset's fall to the setup edge of the access
  // (the apb_pclk edge that samples apb_psel), so a negative delay puts the
  // fall after that edge.
  localparam int FIRST_DELAY_PS = -10000;
  localparam int LAST_DELAY_PS = 30000;
  localparam int STEP_PS = 100;
  localparam int PHASES = 3;
  localparam int CORE_PHASE_PS [PHASES] = '{150, 450, 750};
  localparam int SWEEP_POINTS = (LAST_DELAY_PS - FIRST_DELAY_PS) / STEP_PS + 1;
  localparam int SNAPSHOT_RESET_CYCLES = 16;
  localparam int READ_RESET_CYCLES = 20;
  localparam int SETUP_LEAD_EDGES = 5;

  // bench limits
  localparam int INITIAL_RESET_CYCLES = 20;
  localparam int APB_READY_LIMIT = 64;
  localparam int STATUS_POLL_LIMIT = 64;

  // registers
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CYCLES = 12'h100;
  localparam logic [11:0] ENGINE_BASE = 12'h200;
  localparam logic [31:0] SNAPSHOT = 32'h2;
  localparam logic [31:0] COMMIT_BUSY = 32'h1;
  localparam logic [31:0] CORE_READY = 32'h2;
  localparam logic [31:0] SNAPSHOT_VALID = 32'h4;
  localparam logic [31:0] READY_ONLY = 32'h2;
  localparam logic [31:0] READY_AND_VALID = 32'h6;
  localparam int ENGINES = 6;
  localparam int GLOBAL_COUNTERS = 6;
  localparam int ENGINE_COUNTERS = 9;

  // outcome classes
  localparam int OKAY = 0;
  localparam int SLVERR = 1;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic cand_tready;
  logic hit_tready;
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
    .cand_tvalid(1'b0),
    .cand_tready(cand_tready),
    .cand_tdata(128'h0),
    .cand_tlast(1'b0),
    .hit_tvalid(1'b0),
    .hit_tready(hit_tready),
    .hit_tdata(64'h0),
    .hit_tlast(1'b0),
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
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // core clock alignment
  bit align_pending = 1'b0;
  realtime align_target = 0.0;

  // outcomes per phase and delay, for the summaries
  int write_response [PHASES][SWEEP_POINTS];
  int write_waits [PHASES][SWEEP_POINTS];
  int read_response [PHASES][SWEEP_POINTS];
  int read_waits [PHASES][SWEEP_POINTS];
  int failures = 0;
  int snapshot_failures = 0;
  int read_failures = 0;
  string first_failure = "";
  bit stream_flag_seen = 1'b0;
  bit powered = 1'b0;
  int busy_when_back = 0;

  function automatic string stamp();
    return $sformatf("[%11.3f ns]", $realtime);
  endfunction

  // A broken rule ends the run at once
  function automatic void abort(string reason);
    $display("%s BENCH FAIL: %s", stamp(), reason);
    $fatal(1, "bench failed");
  endfunction

  // A miss at a sweep point is counted and the sweep goes on
  function automatic void miss(string reason);
    $display("%s MISS %s", stamp(), reason);
    if (failures == 0) first_failure = reason;
    failures++;
  endfunction

  function automatic string delay_text(int delay_ps);
    return $sformatf("%0.1f ns", real'(delay_ps) / 1000.0);
  endfunction

  function automatic string outcome_text(int response, int waits);
    return $sformatf("%s after %0d wait states", response == OKAY ? "OKAY" : "SLVERR", waits);
  endfunction

  // Core clock, with one low phase stretched on request so that its rising
  // edges fall at align_target plus whole periods
  initial begin : core_clock
    realtime rise;
    realtime earliest;
    forever begin
      earliest = $realtime + CORE_LOW_NS;
      rise = earliest;
      if (align_pending) begin
        rise = align_target - $floor((align_target - earliest) / CORE_PERIOD_NS) * CORE_PERIOD_NS;
        if (rise < earliest) rise = rise + CORE_PERIOD_NS;
        align_pending = 1'b0;
      end
      #(rise - $realtime);
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
    end
  end

  // APB clock
  initial begin : apb_clock
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // Idle streams, no beat may leave once the power-up reset is over
  always @(negedge core_clk) begin
    if (powered && core_rst_n === 1'b1 && $isunknown({hit_tready, cand_tready, trk_tvalid}))
      abort($sformatf("unknown stream flag: hit_tready %b, cand_tready %b, trk_tvalid %b", hit_tready,
                      cand_tready, trk_tvalid));
    if (powered && trk_tvalid === 1'b1 && !stream_flag_seen) begin
      stream_flag_seen = 1'b1;
      miss("trk_tvalid rose with no event sent");
    end
  end

  // Time of the first APB rising edge at or after a given time
  function automatic realtime apb_edge_after(realtime earliest);
    return APB_PHASE_NS + $ceil((earliest - APB_PHASE_NS) / APB_PERIOD_NS) * APB_PERIOD_NS;
  endfunction

  // Move to just after the next APB rising edge, unless a transfer has just
  // ended there, so that transfers can follow back to back
  realtime last_end = -1.0;

  task automatic apb_align();
    if ($realtime == last_end) return;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
  endtask

  // APB transfer whose setup cycle starts now, just after an APB rising edge
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;

    // Sample at the falling edges, a transfer ends at the rising edge after apb_pready
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if ($isunknown(apb_pready)) abort($sformatf("apb_pready unknown in an access to 0x%03h", address));
      if (apb_pready) break;
      waits++;
      if (waits >= APB_READY_LIMIT)
        abort($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", write ? "write" : "read", address,
                        APB_READY_LIMIT));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error)) abort($sformatf("apb_pslverr unknown in an access to 0x%03h", address));
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_end = $realtime;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    int waits;
    apb_align();
    apb_transfer(1'b0, address, 32'h0, read_data, error, waits);
    if (!error && $isunknown(read_data)) abort($sformatf("read of 0x%03h: unknown data 0x%08h", address, read_data));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic error;
    apb_read(STATUS, value, error);
    if (error) abort("STATUS read ended with apb_pslverr");
  endtask

  // Wait for CORE_READY to fall and rise again after a core reset, and give
  // the first STATUS that shows it
  task automatic wait_ready_again(output logic [31:0] value, output bit low_seen);
    int reads;
    reads = 0;
    low_seen = 1'b0;
    forever begin
      read_status(value);
      reads++;
      if ((value & CORE_READY) == 0) low_seen = 1'b1;
      else if (low_seen) break;
      if (reads >= STATUS_POLL_LIMIT) begin
        low_seen = 1'b0;
        return;
      end
    end
  endtask

  // Poll until STATUS reads CORE_READY without COMMIT_BUSY, and count the
  // reads that showed SNAPSHOT_VALID on the way
  task automatic wait_idle(input logic [31:0] first, output logic [31:0] value, output int valid_reads);
    int reads;
    reads = 0;
    value = first;
    valid_reads = 0;
    forever begin
      if ((value & SNAPSHOT_VALID) != 0) valid_reads++;
      if ((value & (CORE_READY | COMMIT_BUSY)) == CORE_READY) break;
      if (reads >= STATUS_POLL_LIMIT)
        abort($sformatf("STATUS still 0x%08h after %0d reads, waiting for CORE_READY alone", value, reads));
      read_status(value);
      reads++;
    end
  endtask

  // Wait for the core after a core reset and check that no snapshot shows
  task automatic core_back(input string where, output logic [31:0] first);
    logic [31:0] status;
    bit low_seen;
    int valid_reads;
    wait (core_rst_n === 1'b1);
    wait_ready_again(first, low_seen);
    if (!low_seen) miss($sformatf("%s: CORE_READY did not fall and rise again", where));
    wait_idle(first, status, valid_reads);
    if ((first & COMMIT_BUSY) != 0) busy_when_back++;
    if (status !== READY_ONLY || valid_reads != 0)
      miss($sformatf("%s: STATUS 0x%08h once CORE_READY is back, then 0x%08h, %0d reads with SNAPSHOT_VALID, expected 0x2",
                     where, first, status, valid_reads));
  endtask

  // Write SNAPSHOT and read CYCLES back
  task automatic fresh_snapshot(output logic [31:0] cycles, output bit ok);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb_align();
    apb_transfer(1'b1, CONTROL, SNAPSHOT, read_data, error, waits);
    ok = !error;
    cycles = 0;
    if (!ok) return;
    apb_read(CYCLES, cycles, error);
    ok = !error;
  endtask

  // Address of counter k, the global ones first
  function automatic logic [11:0] counter_address(int k);
    if (k < GLOBAL_COUNTERS) return CYCLES + 12'(4 * k);
    k = k - GLOBAL_COUNTERS;
    return ENGINE_BASE + 12'(64 * (k / ENGINE_COUNTERS) + 4 * (k % ENGINE_COUNTERS));
  endfunction

  // Fix the core clock's phase to the setup edge and place the core reset
  // so that it falls a given time before that edge
  task automatic schedule_reset(input int phase, input int delay_ps, input int cycles, output realtime setup_edge,
                                output realtime fall);
    setup_edge = apb_edge_after($realtime + APB_PERIOD_NS * SETUP_LEAD_EDGES);
    align_target = setup_edge + real'(CORE_PHASE_PS[phase]) / 1000.0;
    align_pending = 1'b1;
    fall = setup_edge - real'(delay_ps) / 1000.0;
    fork
      begin
        #(fall - $realtime);
        core_rst_n = 1'b0;
        #(cycles * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  // Start the access's setup cycle one APB period before its setup edge
  task automatic wait_setup_start(realtime setup_edge);
    #(setup_edge - APB_PERIOD_NS + APB_DRIVE_NS - $realtime);
  endtask

  // Case 2a: a SNAPSHOT write meets a short core reset
  task automatic snapshot_point(int phase, int point);
    int delay_ps;
    realtime setup_edge;
    realtime fall;
    logic [31:0] read_data;
    logic [31:0] status;
    logic [31:0] value;
    logic error;
    int waits;
    bit taken;
    int bad_counters;
    logic [31:0] back;
    string where;
    delay_ps = FIRST_DELAY_PS + point * STEP_PS;
    where = $sformatf("snapshot phase %0d delay %s", CORE_PHASE_PS[phase], delay_text(delay_ps));

    // Write SNAPSHOT across the reset
    schedule_reset(phase, delay_ps, SNAPSHOT_RESET_CYCLES, setup_edge, fall);
    wait_setup_start(setup_edge);
    apb_transfer(1'b1, CONTROL, SNAPSHOT, read_data, error, waits);
    write_response[phase][point] = error ? SLVERR : OKAY;
    write_waits[phase][point] = waits;
    if (error && read_data !== 32'h0)
      miss($sformatf("%s: SNAPSHOT write ended with apb_pslverr and read data 0x%08h", where, read_data));

    // Expect no snapshot once the core is back
    core_back(where, back);

    // Every counter reads 0 until a new snapshot
    bad_counters = 0;
    for (int k = 0; k < GLOBAL_COUNTERS + ENGINES * ENGINE_COUNTERS; k++) begin
      apb_read(counter_address(k), value, error);
      if (error || value !== 32'h0) begin
        if (bad_counters == 0)
          miss($sformatf("%s: counter 0x%03h read 0x%08h apb_pslverr %b before a new snapshot, expected 0 and 0",
                         where, counter_address(k), value, error));
        bad_counters++;
      end
    end
    read_status(status);
    if (status !== READY_ONLY) miss($sformatf("%s: STATUS 0x%08h after the counter reads, expected 0x2", where, status));

    // A new snapshot works
    fresh_snapshot(value, taken);
    read_status(status);
    if (!taken || status !== READY_AND_VALID || value == 0)
      miss($sformatf("%s: new SNAPSHOT %s, CYCLES 0x%08h, STATUS 0x%08h, expected OKAY and 0x6", where,
                     taken ? "OKAY" : "SLVERR", value, status));

    $display("%s 2a %s: write %s, ends %0.1f ns after the fall, STATUS 0x%08h once the core is back, %0d counters not 0",
             stamp(), where, outcome_text(write_response[phase][point], waits),
             setup_edge + APB_PERIOD_NS * (1 + waits) - fall, back, bad_counters);
  endtask

  // Case 2b: a counter read meets a core reset
  task automatic read_point(int phase, int point);
    int delay_ps;
    realtime setup_edge;
    realtime fall;
    logic [31:0] held;
    logic [31:0] read_data;
    logic error;
    int waits;
    bit ok;
    logic [31:0] back;
    string where;
    delay_ps = FIRST_DELAY_PS + point * STEP_PS;
    where = $sformatf("read phase %0d delay %s", CORE_PHASE_PS[phase], delay_text(delay_ps));

    // Take a snapshot and read it back
    fresh_snapshot(held, ok);
    if (!ok || held == 0) abort($sformatf("%s: snapshot before the reset failed, CYCLES 0x%08h", where, held));

    // Read CYCLES across the reset
    schedule_reset(phase, delay_ps, READ_RESET_CYCLES, setup_edge, fall);
    wait_setup_start(setup_edge);
    apb_transfer(1'b0, CYCLES, 32'h0, read_data, error, waits);
    read_response[phase][point] = error ? SLVERR : OKAY;
    read_waits[phase][point] = waits;
    if (error ? read_data !== 32'h0 : read_data !== held)
      miss($sformatf("%s: CYCLES read 0x%08h apb_pslverr %b, expected 0x%08h without an error or 0 with one",
                     where, read_data, error, held));

    // Wait for the core
    core_back(where, back);
    $display("%s 2b %s: CYCLES 0x%08h before, read 0x%08h %s, ends %0.1f ns after the fall", stamp(), where, held,
             read_data, outcome_text(read_response[phase][point], waits),
             setup_edge + APB_PERIOD_NS * (1 + waits) - fall);
  endtask

  function automatic int response_at(bit is_write, int phase, int point);
    return is_write ? write_response[phase][point] : read_response[phase][point];
  endfunction

  function automatic int waits_at(bit is_write, int phase, int point);
    return is_write ? write_waits[phase][point] : read_waits[phase][point];
  endfunction

  // Print the delays of each outcome as ranges
  task automatic summarize(bit is_write, int phase);
    int first;
    first = 0;
    for (int point = 1; point <= SWEEP_POINTS; point++) begin
      if (point == SWEEP_POINTS || response_at(is_write, phase, point) != response_at(is_write, phase, first)
          || waits_at(is_write, phase, point) != waits_at(is_write, phase, first)) begin
        $display("2c %s, core phase %0d ps: setup edge %s to %s after the fall: %s",
                 is_write ? "SNAPSHOT write" : "CYCLES read", CORE_PHASE_PS[phase],
                 delay_text(FIRST_DELAY_PS + first * STEP_PS), delay_text(FIRST_DELAY_PS + (point - 1) * STEP_PS),
                 outcome_text(response_at(is_write, phase, first), waits_at(is_write, phase, first)));
        first = point;
      end
    end
  endtask

  // Latest delay at which an access was still answered as if the core ran:
  // a read without an error, or a write that was taken or waited
  function automatic int latest_running(bit is_write);
    int latest;
    latest = FIRST_DELAY_PS - STEP_PS;
    for (int phase = 0; phase < PHASES; phase++)
      for (int point = 0; point < SWEEP_POINTS; point++)
        if (response_at(is_write, phase, point) == OKAY || (is_write && waits_at(is_write, phase, point) != 0))
          if (FIRST_DELAY_PS + point * STEP_PS > latest) latest = FIRST_DELAY_PS + point * STEP_PS;
    return latest;
  endfunction

  initial begin : main
    logic [31:0] status;
    int valid_reads;
    int misses_earlier;

    // Power-up with both resets low
    $display("%s core_clk %0.3f ns, apb_pclk %0.1f ns, delays %s to %s in steps of %0d ps, %0d core clock phases",
             stamp(), CORE_PERIOD_NS, APB_PERIOD_NS, delay_text(FIRST_DELAY_PS), delay_text(LAST_DELAY_PS), STEP_PS,
             PHASES);
    repeat (INITIAL_RESET_CYCLES) @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (4) @(posedge core_clk);
    powered = 1'b1;
    read_status(status);
    wait_idle(status, status, valid_reads);
    if (status !== READY_ONLY || valid_reads != 0) abort($sformatf("STATUS 0x%08h after power-up, expected 0x2", status));
    $display("%s core ready on the reset configuration", stamp());

    // Case 2a
    for (int phase = 0; phase < PHASES; phase++) begin
      misses_earlier = failures;
      for (int point = 0; point < SWEEP_POINTS; point++) snapshot_point(phase, point);
      $display("%s 2a phase %0d ps: %0d points, %0d misses", stamp(), CORE_PHASE_PS[phase], SWEEP_POINTS,
               failures - misses_earlier);
      snapshot_failures += failures - misses_earlier;
    end

    // Case 2b
    for (int phase = 0; phase < PHASES; phase++) begin
      misses_earlier = failures;
      for (int point = 0; point < SWEEP_POINTS; point++) read_point(phase, point);
      $display("%s 2b phase %0d ps: %0d points, %0d misses", stamp(), CORE_PHASE_PS[phase], SWEEP_POINTS,
               failures - misses_earlier);
      read_failures += failures - misses_earlier;
    end

    // Case 2c
    for (int phase = 0; phase < PHASES; phase++) summarize(1'b1, phase);
    for (int phase = 0; phase < PHASES; phase++) summarize(1'b0, phase);
    $display("2c window: a counter read is answered as if the core ran up to a setup edge %s after the fall",
             delay_text(latest_running(1'b0)));
    $display("2c window: a SNAPSHOT write is taken or waits up to a setup edge %s after the fall",
             delay_text(latest_running(1'b1)));

    $display("2c note: %0d of %0d resets showed COMMIT_BUSY in the first STATUS read with CORE_READY back", busy_when_back,
             2 * PHASES * SWEEP_POINTS);
    $display("%s 2a: %0d misses, 2b: %0d misses", stamp(), snapshot_failures, read_failures);
    if (failures != 0) begin
      $display("BENCH FAIL %0d misses (2a %0d, 2b %0d), first: %s", failures, snapshot_failures, read_failures,
               first_failure);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
