// Ambiguity solver top-level bench

`timescale 1ns / 1ps

module ambiguity_solver_tb;

  // case limits
  localparam int ENGINES = 6;
  localparam int ENGINE_COUNTERS = 9;
  localparam int GROUP_LINES = 128;
  localparam int MAX_HITS = 1 << 17;
  localparam int MAX_CANDS = 1 << 16;
  localparam int MAX_TRACKS = 1 << 16;
  localparam int MAX_TRACKS_B = 1 << 15;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int MAX_OPS = 1 << 12;
  localparam int MAX_COUNTER_LINES = 1 << 13;
  localparam int MAX_SAMPLES = 1 << 10;

  // bench limits
  localparam int RESET_CYCLES = 20;
  localparam int RESET_EDGES = 4;
  localparam int STALL_LIMIT = 100000;
  localparam int RUN_LIMIT = 10000000;
  // trailer_hold: track output held off this long after the candidate phase
  // ends, and the most cycles from the last track beat to the trailer after it
  localparam int TRAILER_HOLD_CYCLES = 2000;
  localparam int TRAILER_GAP_LIMIT = 3;
  localparam longint NO_RELEASE = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int APB_READY_LIMIT = 64;
  localparam int DRAIN_CYCLES = 256;
  localparam int CYCLES_SLACK = 8;
  localparam int FRAME_CYCLES = 16;
  localparam int APB_HALF_PS = 5000;
  localparam int APB_PHASE_PS = 3137;
  localparam real APB_DRIVE_NS = 1.0;

  // Start an aimed snapshot at the first APB edge this many core cycles before
  // its frame boundary. Leads of 33 to 38 all land on it, since APB edges fall
  // 11 core cycles apart, so 36 leaves room on both sides.
  localparam int SNAPSHOT_LEAD = 36;

  // snapshot_reset sweep
  // The last 8 writes at each place in the frame must complete before the
  // reset falls, which shows that the delays reach past the whole round trip.
  localparam int SHORTEST_CORE_RESET = 16;
  localparam int SWEEP_POSITIONS = 4;
  localparam int SWEEP_DELAYS = 80;
  localparam int SWEEP_TAIL = 8;
  localparam int APB_CORE_CYCLES = 11;
  localparam int READY_SETTLE_EDGES = 4;
  localparam int STATUS_POLL_LIMIT = 64;
  localparam int VALID_SETTLE_CYCLES = 64;
  localparam logic [31:0] SWEEP_MIN_HITS = 32'h5;

  // registers
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [31:0] SNAPSHOT = 32'h2;
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] MIN_HITS = 12'h010;
  localparam logic [31:0] COMMIT_BUSY = 32'h1;
  localparam logic [31:0] CORE_READY = 32'h2;
  localparam logic [31:0] SNAPSHOT_VALID = 32'h4;
  localparam logic [11:0] CYCLES = 12'h100;
  localparam logic [11:0] ENGINE_BASE = 12'h200;
  localparam int DECISIONS_INDEX = 6;
  localparam int HOLDS_INDEX = 7;
  localparam int MAX_LOOP_INDEX = 8;

  // event kinds
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_LOST = 2'd1;
  localparam logic [1:0] KIND_EITHER = 2'd2;

  typedef enum int {
    PHASE_RESYNC,
    PHASE_WAIT,
    PHASE_HITS,
    PHASE_CANDS,
    PHASE_RESOLVE,
    PHASE_UNKNOWN
  } phase_t;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_pclk = 1'b0;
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
  logic trk_tready = 1'b0;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .trk_tready(trk_tready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int unsigned seed;
  real core_period_ns;
  int core_high_ps;
  int core_low_ps;
  bit gaps_on;
  int stall_chance_per_64;
  int stall_length_max;

  // case files
  logic [31:0] size_words [8];
  logic [67:0] hit_beats [MAX_HITS];
  logic [131:0] cand_beats [MAX_CANDS];
  logic [147:0] tracks_a [MAX_TRACKS];
  logic [147:0] tracks_b [MAX_TRACKS_B];
  logic [31:0] event_words [MAX_EVENTS];
  logic [63:0] program_words [MAX_OPS];
  logic [31:0] counter_words [MAX_COUNTER_LINES];
  int hit_count;
  int cand_count;
  int track_a_count;
  int track_b_count;
  int event_count;
  int op_count;
  int counter_count;
  int event_a_start [MAX_EVENTS];
  int event_b_start [MAX_EVENTS];

  // random streams
  logic [31:0] hit_random;
  logic [31:0] cand_random;
  logic [31:0] ready_random;
  logic [31:0] reset_random;

  // stream drivers
  bit drivers_on = 1'b0;
  bit streams_paused = 1'b0;
  bit idle_window = 1'b0;
  int hit_index = 0;
  int cand_index = 0;
  bit hit_offered = 1'b0;
  bit cand_offered = 1'b0;
  int hit_gap = 0;
  int cand_gap = 0;
  bit trk_ready_next = 1'b0;
  bit apb_aligned = 1'b0;
  int stall_left = 0;

  // handshakes decided at the falling edge, completing at the next rising edge
  bit hit_fire = 1'b0;
  bit cand_fire = 1'b0;
  bit trk_fire = 1'b0;

  // reset tracking
  bit settings_read = 1'b0;
  bit started = 1'b0;
  int reset_low_edges = 0;
  int edges_after_release = 0;
  int apb_edges_after_release = 0;
  bit reset_applied = 1'b1;
  longint release_cycle = 0;
  bit snapshot_seen = 1'b0;
  logic [31:0] last_snapshot_cycles;
  bit overtake_armed = 1'b0;
  bit overtake_done = 1'b0;
  int overtake_delay = 0;
  int overtake_length = 0;
  longint overtake_setup_age = 0;
  realtime core_fall_ns = 0.0;

  // ingress phase model
  phase_t phase = PHASE_RESYNC;
  logic event_parity = 1'b0;

  // output checker
  int event_index = 0;
  bit alive_a;
  bit alive_b;
  int position_a [ENGINES];
  int position_b [ENGINES];
  int event_tracks;
  int lost_beats;
  string miss_a;
  string miss_b;
  bit trk_waiting = 1'b0;
  logic [144:0] trk_held;

  // trailer_hold
  bit hold_mode = 1'b0;
  longint hold_release_cycle = NO_RELEASE;
  longint last_track_cycle = -1;

  // snapshot_reset
  bit snapshot_mode = 1'b0;

  // totals
  longint cycle_count = 0;
  longint progress_cycle = 0;
  int hits_accepted = 0;
  int cands_accepted = 0;
  int tracks_received = 0;
  int trailers_received = 0;
  longint first_hit_cycle = -1;
  longint last_trailer_cycle = -1;
  int current_op = -1;

  // throughput samples
  int sample_count = 0;
  logic [31:0] sample_cycles [MAX_SAMPLES];
  logic [31:0] sample_decisions [MAX_SAMPLES][ENGINES];
  logic [31:0] sample_holds [MAX_SAMPLES][ENGINES];
  logic [31:0] last_max_loop [ENGINES];
  bit max_loop_seen = 1'b0;

  function automatic string stamp();
    return $sformatf("[%11.3f ns]", $realtime);
  endfunction

  function automatic void fail(string reason);
    $display("%s BENCH FAIL: %s", stamp(), reason);
    $fatal(1, "bench failed");
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_random(int unsigned salt);
    logic [31:0] x;
    x = (seed * 32'h9e3779b1) ^ (salt * 32'h85ebca6b) ^ 32'h2545f491;
    if (x == 0) x = 32'h1;
    return next_random(next_random(x));
  endfunction

  function automatic string counter_name(int line);
    int engine;
    string global_names [6];
    string engine_names [ENGINE_COUNTERS];
    global_names = '{"CYCLES", "EVENTS", "BAD_HITS", "BAD_CANDS", "RESYNC_HITS", "RESYNC_CANDS"};
    engine_names = '{"ACCEPTED", "STRIPPED", "DROPPED", "LOAD_DROPPED", "ZERO_DET", "OVERFLOW",
                     "DECISIONS", "HOLDS", "MAX_LOOP"};
    if (line < 6) return global_names[line];
    engine = (line - 8) / ENGINE_COUNTERS;
    return $sformatf("%s[%0d]", engine_names[(line - 8) % ENGINE_COUNTERS], engine);
  endfunction

  function automatic logic [11:0] engine_address(int engine, int index);
    return ENGINE_BASE + 12'(engine * 'h40) + 12'(index * 4);
  endfunction

  // Read the run's settings
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    core_high_ps = $rtoi(core_period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
    gaps_on = test_name == "backpressure";
    hold_mode = test_name == "trailer_hold";
    snapshot_mode = test_name == "snapshot_reset";
    if (test_name == "backpressure") begin
      stall_chance_per_64 = 1;
      stall_length_max = 128;
    end else if (test_name == "workload" || hold_mode) begin
      stall_chance_per_64 = 0;
      stall_length_max = 1;
    end else begin
      stall_chance_per_64 = 2;
      stall_length_max = 4;
    end
    hit_random = seed_random(1);
    cand_random = seed_random(2);
    ready_random = seed_random(3);
    reset_random = seed_random(4);
    $display("%s run %s, seed %0d, core_clk %0d ps, input gaps %0d, trk_tready stalls of up to %0d cycles %0d in 64",
             stamp(), test_name, seed, core_high_ps + core_low_ps, gaps_on, stall_length_max, stall_chance_per_64);
  endtask

  // Load the case files
  task automatic load_case();
    string folder;
    int a_total;
    int b_total;
    // trailer_hold runs the smoke case with its own track output plan
    folder = {"tests/cases/", hold_mode ? "smoke" : test_name, "/"};
    foreach (size_words[i]) size_words[i] = 'x;
    $readmemh({folder, "sizes.hex"}, size_words);
    if ($isunknown(size_words[6])) fail({"cannot read ", folder, "sizes.hex"});
    hit_count = int'(size_words[0]);
    cand_count = int'(size_words[1]);
    track_a_count = int'(size_words[2]);
    track_b_count = int'(size_words[3]);
    event_count = int'(size_words[4]);
    op_count = int'(size_words[5]);
    counter_count = int'(size_words[6]);
    if (hit_count > MAX_HITS || cand_count > MAX_CANDS || track_a_count > MAX_TRACKS
        || track_b_count > MAX_TRACKS_B || event_count > MAX_EVENTS || op_count > MAX_OPS
        || counter_count > MAX_COUNTER_LINES)
      fail("case is larger than the bench arrays");
    if (hit_count > 0) $readmemh({folder, "hits.hex"}, hit_beats, 0, hit_count - 1);
    if (cand_count > 0) $readmemh({folder, "cands.hex"}, cand_beats, 0, cand_count - 1);
    if (track_a_count > 0) $readmemh({folder, "tracks.hex"}, tracks_a, 0, track_a_count - 1);
    if (track_b_count > 0) $readmemh({folder, "tracks_b.hex"}, tracks_b, 0, track_b_count - 1);
    if (event_count > 0) $readmemh({folder, "events.hex"}, event_words, 0, event_count - 1);
    if (op_count > 0) $readmemh({folder, "control.hex"}, program_words, 0, op_count - 1);
    if (counter_count > 0) $readmemh({folder, "counters.hex"}, counter_words, 0, counter_count - 1);

    // Index the events and check that each ends with its trailer
    a_total = 0;
    b_total = 0;
    for (int i = 0; i < event_count; i++) begin
      event_a_start[i] = a_total;
      event_b_start[i] = b_total;
      a_total += int'(event_words[i][15:0]);
      b_total += int'(event_words[i][29:16]);
      if (event_words[i][31:30] == KIND_A || event_words[i][31:30] == KIND_EITHER) begin
        if (event_words[i][15:0] == 0 || tracks_a[a_total - 1][144] !== 1'b1)
          fail($sformatf("events.hex line %0d: tracks.hex has no trailer for it", i));
      end
      if (event_words[i][31:30] == KIND_EITHER && event_words[i][29:16] != 0) begin
        if (tracks_b[b_total - 1][144] !== 1'b1)
          fail($sformatf("events.hex line %0d: tracks_b.hex has no trailer for it", i));
      end
    end
    if (a_total != track_a_count || b_total != track_b_count)
      fail("events.hex does not add up to the line counts of tracks.hex and tracks_b.hex");
    $display("%s case %s: %0d hits, %0d candidates, %0d events, %0d expected beats (%0d alternative), %0d ops",
             stamp(), test_name, hit_count, cand_count, event_count, track_a_count, track_b_count, op_count);
  endtask

  // Core clock
  initial begin : core_clock
    wait (settings_read);
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // APB clock
  initial begin : apb_clock
    #(real'(APB_PHASE_PS) / 1000.0);
    forever begin
      apb_pclk = 1'b1;
      #(real'(APB_HALF_PS) / 1000.0);
      apb_pclk = 1'b0;
      #(real'(APB_HALF_PS) / 1000.0);
    end
  end

  // Release the core reset
  initial begin : core_reset_release
    wait (settings_read);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(real'(core_high_ps) / 2000.0);
    core_rst_n = 1'b1;
    started = 1'b1;
  end

  // Release the APB reset
  initial begin : apb_reset_release
    repeat (RESET_CYCLES) @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b1;
  end

  // Pull the core reset a set number of core cycles after a SNAPSHOT write's setup edge
  initial begin : overtaking_reset
    forever begin
      wait (overtake_armed);
      do @(posedge apb_pclk); while (!(apb_psel && !apb_penable));
      overtake_setup_age = cycle_count - release_cycle;
      repeat (overtake_delay) @(posedge core_clk);
      core_reset(overtake_length);
      overtake_armed = 1'b0;
      overtake_done = 1'b1;
    end
  end

  // Main sequence
  initial begin : main
    read_settings();
    if (!snapshot_mode) load_case();
    settings_read = 1'b1;
    wait (started && apb_presetn);
    $display("%s resets released", stamp());
    @(posedge core_clk);
    drivers_on = 1'b1;
    if (snapshot_mode) snapshot_reset_run();
    else run_program();
  end

  // Count reset edges and check R7
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (reset_low_edges < 1000) reset_low_edges = reset_low_edges + 1;
      edges_after_release = 0;
    end else if (reset_low_edges != 0) begin
      reset_low_edges = 0;
      edges_after_release = 1;
    end else if (edges_after_release != 0 && edges_after_release < 1000) begin
      edges_after_release = edges_after_release + 1;
    end

    // No handshake from edge 4 after the pin falls to edge 4 after it rises
    assert (!((hit_fire || cand_fire || trk_fire)
              && (reset_low_edges >= RESET_EDGES
                  || (edges_after_release >= 1 && edges_after_release <= RESET_EDGES))))
    else fail($sformatf("R7: handshake (hit %0d, candidate %0d, track %0d) while the core is in reset",
                        hit_fire, cand_fire, trk_fire));
  end

  // Count APB edges after the reset
  always @(posedge apb_pclk) begin
    if (apb_presetn !== 1'b1) apb_edges_after_release = 0;
    else if (apb_edges_after_release < 1000) apb_edges_after_release = apb_edges_after_release + 1;
  end

  // Check, drive and take beats at the falling edge
  always @(negedge core_clk) begin
    bit quiet;
    cycle_count = cycle_count + 1;
    if (cycle_count - progress_cycle > STALL_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles in op %0d", STALL_LIMIT, current_op));
    if (cycle_count > RUN_LIMIT) fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));

    quiet = !started || reset_low_edges != 0 || (edges_after_release >= 1 && edges_after_release <= RESET_EDGES);
    if (started && reset_low_edges >= RESET_EDGES && !reset_applied) begin
      reset_applied = 1'b1;
      apply_core_reset();
    end
    if (reset_low_edges == 0) reset_applied = 1'b0;
    if (edges_after_release == 1) begin
      release_cycle = cycle_count;
      snapshot_seen = 1'b0;
    end

    if (!quiet) begin
      check_outputs();
    end else begin
      trk_waiting = 1'b0;
    end

    // Drive the inputs for the next rising edge
    plan_hits();
    plan_cands();
    plan_trk_ready();
    hit_tvalid = hit_offered;
    if (hit_offered) begin
      hit_tdata = hit_beats[hit_index][63:0];
      hit_tlast = hit_beats[hit_index][64];
    end
    cand_tvalid = cand_offered;
    if (cand_offered) begin
      cand_tdata = cand_beats[cand_index][127:0];
      cand_tlast = cand_beats[cand_index][128];
    end
    trk_tready = trk_ready_next;

    // Take the beats of the next rising edge
    hit_fire = hit_tvalid && hit_tready === 1'b1;
    cand_fire = cand_tvalid && cand_tready === 1'b1;
    trk_fire = trk_tready && trk_tvalid === 1'b1;
    if (hit_fire) take_hit();
    if (cand_fire) take_cand();
    if (trk_fire) take_trk_beat({trk_tlast, trk_tuser, trk_tdata});
    trk_waiting = !quiet && trk_tvalid === 1'b1 && !trk_fire;
    trk_held = {trk_tlast, trk_tuser, trk_tdata};
  end

  // Check the output flags against the phase model
  task automatic check_outputs();
    if ($isunknown({hit_tready, cand_tready, trk_tvalid}))
      fail($sformatf("unknown stream flag: hit_tready %b, cand_tready %b, trk_tvalid %b",
                     hit_tready, cand_tready, trk_tvalid));
    if (trk_tvalid && $isunknown({trk_tlast, trk_tuser, trk_tdata}))
      fail("trk_tvalid with unknown bits in trk_tdata, trk_tuser or trk_tlast");

    // Hold a waiting track beat
    if (trk_waiting && (trk_tvalid !== 1'b1 || {trk_tlast, trk_tuser, trk_tdata} !== trk_held))
      fail("trk beat changed or withdrawn before trk_tready took it");

    // Open each ready only in its own phase
    if (hit_tready && (phase == PHASE_CANDS || phase == PHASE_RESOLVE))
      fail($sformatf("hit_tready high after the hit phase ended (event %0d)", event_index));
    if (cand_tready && phase != PHASE_CANDS && phase != PHASE_UNKNOWN)
      fail($sformatf("cand_tready high outside the candidate phase (%s, event %0d)", phase.name(), event_index));
    if (trk_tvalid && phase != PHASE_RESOLVE && phase != PHASE_UNKNOWN)
      fail($sformatf("trk_tvalid high outside the resolve phase (%s, event %0d)", phase.name(), event_index));
  endtask

  // Follow the event phases of the ingress
  task automatic take_hit();
    hits_accepted++;
    progress_cycle = cycle_count;
    if (first_hit_cycle < 0) first_hit_cycle = cycle_count;
    case (phase)
      PHASE_RESYNC,
      PHASE_WAIT: begin
        if (hit_tdata[46]) begin
          event_parity = hit_tdata[45];
          phase = hit_tlast ? PHASE_CANDS : PHASE_HITS;
        end else if (phase == PHASE_WAIT) begin
          $display("%s note: hit beat %0d without first opens an event, phase checks off until the trailer",
                   stamp(), hits_accepted - 1);
          phase = PHASE_UNKNOWN;
        end
      end
      PHASE_HITS: begin
        if (hit_tlast) phase = PHASE_CANDS;
      end
      default: ;
    endcase
  endtask

  task automatic take_cand();
    cands_accepted++;
    progress_cycle = cycle_count;
    if (phase == PHASE_CANDS && cand_tlast && cand_tdata[127] == event_parity) phase = PHASE_RESOLVE;
  endtask

  // Drop a lost event and restart the phase model
  task automatic apply_core_reset();
    $display("%s core reset reaches the logic (%s, event %0d)", stamp(), phase.name(), event_index);
    if (event_index < event_count && event_words[event_index][31:30] == KIND_LOST) begin
      if (phase == PHASE_RESYNC || phase == PHASE_WAIT)
        $display("%s note: event %0d is marked lost but had not started", stamp(), event_index);
      $display("%s event %0d lost to the reset, %0d of its beats came before it", stamp(), event_index, lost_beats);
      event_index++;
      start_event();
    end else if (phase == PHASE_HITS || phase == PHASE_CANDS || phase == PHASE_RESOLVE) begin
      fail($sformatf("core reset cut event %0d, which the case expects whole", event_index));
    end
    phase = PHASE_RESYNC;
    trk_waiting = 1'b0;
  endtask

  // Set up the checker for the next event
  task automatic start_event();
    lost_beats = 0;
    event_tracks = 0;
    miss_a = "";
    miss_b = "";
    if (event_index >= event_count) return;
    alive_a = event_words[event_index][31:30] != KIND_LOST;
    alive_b = event_words[event_index][31:30] == KIND_EITHER && event_words[event_index][29:16] != 0;
    for (int e = 0; e < ENGINES; e++) begin
      position_a[e] = event_a_start[event_index];
      position_b[e] = event_b_start[event_index];
    end
  endtask

  function automatic int trailer_a();
    return event_a_start[event_index] + int'(event_words[event_index][15:0]) - 1;
  endfunction

  function automatic int trailer_b();
    return event_b_start[event_index] + int'(event_words[event_index][29:16]) - 1;
  endfunction

  // Find an engine's next expected track in one configuration
  function automatic int next_track_a(int engine);
    int p;
    p = position_a[engine];
    while (p < trailer_a() && int'(tracks_a[p][126:124]) != engine) p++;
    return p;
  endfunction

  function automatic int next_track_b(int engine);
    int p;
    p = position_b[engine];
    while (p < trailer_b() && int'(tracks_b[p][126:124]) != engine) p++;
    return p;
  endfunction

  function automatic string beat_text(logic [144:0] beat);
    return $sformatf("tlast %0b tuser %04h tdata %032h", beat[144], beat[143:128], beat[127:0]);
  endfunction

  // Check one output beat
  task automatic take_trk_beat(logic [144:0] beat);
    progress_cycle = cycle_count;
    if (event_index >= event_count)
      fail({"beat after the last expected event: ", beat_text(beat)});
    if (event_words[event_index][31:30] == KIND_LOST) begin
      if (beat[144]) fail($sformatf("trailer for event %0d, which the case marks lost", event_index));
      lost_beats++;
      tracks_received++;
      return;
    end
    if (beat[144]) take_trailer(beat);
    else take_track(beat);
  endtask

  task automatic take_track(logic [144:0] beat);
    int engine;
    int p;
    last_track_cycle = cycle_count;
    tracks_received++;
    event_tracks++;
    engine = int'(beat[126:124]);
    if (engine >= ENGINES) fail({"track with a sector beyond the engines: ", beat_text(beat)});
    if (alive_a) begin
      p = next_track_a(engine);
      if (p < trailer_a() && tracks_a[p][144:0] === beat) begin
        position_a[engine] = p + 1;
      end else begin
        alive_a = 1'b0;
        if (p < trailer_a())
          miss_a = $sformatf("event %0d engine %0d: expected %s, got %s", event_index, engine,
                             beat_text(tracks_a[p][144:0]), beat_text(beat));
        else
          miss_a = $sformatf("event %0d engine %0d: no more tracks expected, got %s", event_index, engine,
                             beat_text(beat));
      end
    end
    if (alive_b) begin
      p = next_track_b(engine);
      if (p < trailer_b() && tracks_b[p][144:0] === beat) begin
        position_b[engine] = p + 1;
      end else begin
        alive_b = 1'b0;
        miss_b = $sformatf("configuration B also differs at engine %0d", engine);
      end
    end
    if (!alive_a && !alive_b) fail({miss_a, " ", miss_b});
  endtask

  task automatic take_trailer(logic [144:0] beat);
    string used;
    longint drained;
    trailers_received++;
    last_trailer_cycle = cycle_count;

    // Every engine finished long before the release, so once the FIFOs have
    // drained the trailer follows at once, in whatever phase of the frame
    if (hold_mode) begin
      drained = (last_track_cycle > hold_release_cycle) ? last_track_cycle : hold_release_cycle;
      if (cycle_count - drained > TRAILER_GAP_LIMIT)
        fail($sformatf("trailer_hold: trailer of event %0d came %0d cycles after the output drained, limit %0d",
                       event_index, cycle_count - drained, TRAILER_GAP_LIMIT));
      $display("%s trailer_hold: trailer %0d cycles after the output drained", stamp(), cycle_count - drained);
      hold_release_cycle = NO_RELEASE;
    end
    if (phase != PHASE_RESOLVE && phase != PHASE_UNKNOWN)
      fail($sformatf("trailer of event %0d before its candidate phase ended", event_index));
    if (alive_a) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (alive_a && next_track_a(e) != trailer_a()) begin
          alive_a = 1'b0;
          miss_a = $sformatf("event %0d: trailer came before engine %0d sent %s", event_index, e,
                             beat_text(tracks_a[next_track_a(e)][144:0]));
        end
      end
      if (alive_a && tracks_a[trailer_a()][144:0] !== beat) begin
        alive_a = 1'b0;
        miss_a = $sformatf("event %0d trailer: expected %s, got %s", event_index,
                           beat_text(tracks_a[trailer_a()][144:0]), beat_text(beat));
      end
    end
    if (alive_b) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (next_track_b(e) != trailer_b()) alive_b = 1'b0;
      end
      if (tracks_b[trailer_b()][144:0] !== beat) alive_b = 1'b0;
      if (!alive_b) miss_b = "configuration B also differs at the trailer";
    end
    if (!alive_a && !alive_b) fail({miss_a, " ", miss_b});
    used = alive_a ? "A" : "B";
    $display("%s trailer %0d of %0d: %0d tracks, configuration %s", stamp(), event_index + 1, event_count,
             event_tracks, used);
    phase = PHASE_WAIT;
    event_index++;
    start_event();
  endtask

  // Plan the next hit beat
  task automatic plan_hits();
    if (hit_fire) begin
      hit_index++;
      hit_offered = 1'b0;
    end
    if (hit_offered || !drivers_on) return;
    if (hit_gap > 0) begin
      hit_gap--;
      return;
    end
    if (streams_paused || idle_window || hit_index >= hit_count) return;
    hit_offered = 1'b1;
    if (gaps_on) begin
      hit_random = next_random(hit_random);
      hit_gap = hit_random[1] ? 0 : int'(hit_random[4:2]);
    end
  endtask

  // Plan the next candidate beat
  task automatic plan_cands();
    if (cand_fire) begin
      cand_index++;
      cand_offered = 1'b0;
    end
    if (cand_offered || !drivers_on) return;
    if (cand_gap > 0) begin
      cand_gap--;
      return;
    end
    if (streams_paused || idle_window || cand_index >= cand_count) return;
    cand_offered = 1'b1;
    if (gaps_on) begin
      cand_random = next_random(cand_random);
      cand_gap = cand_random[1] ? 0 : int'(cand_random[5:2]);
    end
  endtask

  // Plan trk_tready
  task automatic plan_trk_ready();
    ready_random = next_random(ready_random);
    if (stall_left > 0)
      stall_left--;
    else if (int'(ready_random[13:8]) < stall_chance_per_64)
      stall_left = 1 + int'(ready_random[30:14]) % stall_length_max;
    trk_ready_next = started && stall_left == 0;

    // trailer_hold: hold the track output off from the start of each event
    // until long after its candidate phase, when every engine has finished and
    // its tracks wait in the output FIFOs. Each event is released five cycles
    // later in the frame than the one before.
    if (hold_mode) begin
      if (phase == PHASE_RESOLVE && hold_release_cycle == NO_RELEASE)
        hold_release_cycle = cycle_count + TRAILER_HOLD_CYCLES + 5 * event_index;
      trk_ready_next = started && cycle_count >= hold_release_cycle;
    end
  endtask

  // APB transfer
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    string kind;
    bit may_wait;
    kind = write ? "write" : "read";
    if (!apb_aligned) begin
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
    end
    apb_aligned = 1'b0;

    // Only a SNAPSHOT write, or an access whose setup edge falls in the APB reset, may wait
    may_wait = apb_edges_after_release + 1 < RESET_EDGES || (write && address[11:2] == CONTROL[11:2] && data[1]);

    // Drive the setup and access cycles
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;

    // Wait for apb_pready
    waited = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited >= APB_READY_LIMIT)
        fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", kind, address, APB_READY_LIMIT));
    end
    if (waited != 0 && !may_wait)
      fail($sformatf("APB %s of 0x%03h: %0d wait states, expected none", kind, address, waited));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    progress_cycle = cycle_count;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== error_expected)
      fail($sformatf("APB write 0x%03h = 0x%08h: apb_pslverr %b, expected %b", address, data, error,
                     error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== error_expected || read_data !== expected)
      fail($sformatf("APB read 0x%03h: data 0x%08h apb_pslverr %b, expected 0x%08h and %b", address, read_data,
                     error, expected, error_expected));
  endtask

  task automatic apb_fetch(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0) fail($sformatf("APB read 0x%03h: apb_pslverr %b", address, error));
  endtask

  // Take a snapshot and check CYCLES against the bench's own count
  task automatic take_snapshot();
    longint earliest;
    longint latest;
    logic [31:0] value;
    earliest = cycle_count - release_cycle - CYCLES_SLACK;
    apb_write(CONTROL, SNAPSHOT, 1'b0);
    latest = cycle_count - release_cycle + CYCLES_SLACK;
    apb_fetch(CYCLES, value);
    if (longint'(value) < earliest || longint'(value) > latest)
      fail($sformatf("CYCLES 0x%08h outside the %0d to %0d cycles since the core left reset", value, earliest,
                     latest));
    if (snapshot_seen && (value - last_snapshot_cycles) % FRAME_CYCLES != 0)
      fail($sformatf("CYCLES 0x%08h is not a whole number of frames after the last snapshot 0x%08h", value,
                     last_snapshot_cycles));
    snapshot_seen = 1'b1;
    last_snapshot_cycles = value;
  endtask

  // Start a snapshot at the APB edge that makes the core take it at a given frame boundary
  task automatic aimed_snapshot(longint boundary);
    longint now;
    now = cycle_count - release_cycle;
    if (now > boundary - SNAPSHOT_LEAD)
      fail($sformatf("snapshot aimed at cycle %0d, but %0d cycles have passed since the core left reset", boundary,
                     now));
    do begin
      @(posedge apb_pclk);
      progress_cycle = cycle_count;
    end while (cycle_count - release_cycle < boundary - SNAPSHOT_LEAD);
    #(APB_DRIVE_NS);
    apb_aligned = 1'b1;
    take_snapshot();
    if (longint'(last_snapshot_cycles) != boundary)
      fail($sformatf("snapshot aimed at cycle %0d came at CYCLES %0d", boundary, last_snapshot_cycles));
    $display("%s snapshot taken at cycle %0d", stamp(), last_snapshot_cycles);
  endtask

  // Pull the core reset while a SNAPSHOT write waits, and expect the write to fail
  task automatic overtaken_snapshot(int delay, int length);
    logic [31:0] read_data;
    logic error;
    overtake_delay = delay;
    overtake_length = length;
    overtake_done = 1'b0;
    overtake_armed = 1'b1;
    apb_access(1'b1, CONTROL, SNAPSHOT, read_data, error);
    if (error !== 1'b1 || read_data !== 32'h0)
      fail($sformatf("SNAPSHOT write overtaken by a core reset: data 0x%08h apb_pslverr %b, expected 0 and 1",
                     read_data, error));
    wait (overtake_done);
  endtask

  // Poll STATUS until the masked bits read as expected
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, output logic [31:0] value,
                             output int reads);
    reads = 0;
    do begin
      if (reads >= STATUS_POLL_LIMIT)
        fail($sformatf("STATUS still 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h", value, reads,
                       expected, mask));
      apb_fetch(STATUS, value);
      reads++;
    end while ((value & mask) !== expected);
  endtask

  // Start the next access so that its setup edge lands at a given cycle of the frame
  task automatic aim_setup(int position);
    int edges;
    edges = 0;

    // Aim one APB edge ahead, since the setup edge is the next one
    do begin
      @(posedge apb_pclk);
      progress_cycle = cycle_count;
      edges++;
      if (edges > 4 * FRAME_CYCLES) fail($sformatf("no APB edge lands at frame cycle %0d", position));
    end while ((cycle_count - release_cycle + APB_CORE_CYCLES) % FRAME_CYCLES != position);
    #(APB_DRIVE_NS);
    apb_aligned = 1'b1;
  endtask

  // Add delays to a list of ranges such as "0-7 9 12-30"
  function automatic string add_to_ranges(string ranges, int first, int last);
    string range;
    range = first == last ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, last);
    if (ranges == "") return range;
    return {ranges, " ", range};
  endfunction

  // Overtake one SNAPSHOT write with the shortest core reset and read STATUS after it
  task automatic snapshot_reset_phase(input int position, input int delay, output bit valid_seen,
                                      output bit before_fall, inout int failures);
    logic [31:0] read_data;
    logic error;
    logic [31:0] status_ready;
    logic [31:0] status_later;
    realtime finished_ns;
    int reads;
    int frame;
    string response;
    string outcome;
    string verdict;

    // Write SNAPSHOT with the reset armed
    wait_status(CORE_READY, CORE_READY, status_ready, reads);
    aim_setup(position);
    overtake_delay = delay;
    overtake_length = SHORTEST_CORE_RESET;
    overtake_done = 1'b0;
    overtake_armed = 1'b1;
    apb_access(1'b1, CONTROL, SNAPSHOT, read_data, error);
    finished_ns = $realtime - APB_DRIVE_NS;
    wait (overtake_done);
    frame = int'(overtake_setup_age % FRAME_CYCLES);

    // Judge the write's outcome
    // An OKAY after the fall is accepted, because the core may have answered
    // before its logic entered reset while the answer was still crossing. A
    // request taken after the reset shows up in SNAPSHOT_VALID below.
    before_fall = finished_ns < core_fall_ns;
    response = "OKAY";
    if (error === 1'b1) response = "SLVERR";
    if ($isunknown(error)) begin
      outcome = "with unknown apb_pslverr";
      failures++;
    end else if (before_fall) begin
      outcome = $sformatf("%s %0.1f ns before the fall", response, core_fall_ns - finished_ns);
      if (error) begin
        outcome = {outcome, " while the core was ready"};
        failures++;
      end
    end else begin
      outcome = $sformatf("%s %0.1f ns after the fall", response, finished_ns - core_fall_ns);
      if (error && read_data !== 32'h0) begin
        outcome = {outcome, $sformatf(" with read data 0x%08h", read_data)};
        failures++;
      end
    end

    // Wait for CORE_READY to come back
    // Polling starts a few APB edges after the pin rises, because CORE_READY
    // crosses into the APB domain through flops and would otherwise still
    // read 1 from before the reset.
    repeat (READY_SETTLE_EDGES) @(posedge apb_pclk);
    wait_status(CORE_READY, CORE_READY, status_ready, reads);
    repeat (VALID_SETTLE_CYCLES) @(posedge core_clk);
    apb_fetch(STATUS, status_later);

    // Expect no snapshot since the reset
    valid_seen = (status_ready & SNAPSHOT_VALID) != 0 || (status_later & SNAPSHOT_VALID) != 0;
    verdict = "";
    if (valid_seen) begin
      verdict = ", SNAPSHOT_VALID set after the reset";
      failures++;
    end
    $display("%s snapshot_reset: position %0d delay %0d (setup at frame cycle %0d): write %s, %s%s", stamp(),
             position, delay, frame, outcome,
             $sformatf("STATUS 0x%08h after %0d reads, 0x%08h later", status_ready, reads, status_later), verdict);
  endtask

  // Sweep a short core reset across the SNAPSHOT round trip
  task automatic snapshot_reset_run();
    logic [31:0] value;
    int reads;
    int failures;
    int valid_phases;
    int phases;
    int position;
    int first_bad;
    int tail_before_fall;
    bit valid_seen;
    bit before_fall;
    string ranges;
    string summary;
    start_event();
    failures = 0;
    valid_phases = 0;
    phases = 0;
    summary = "";

    // Commit a configuration
    $display("%s snapshot_reset: commit MIN_HITS %0d", stamp(), SWEEP_MIN_HITS);
    wait_status(COMMIT_BUSY | CORE_READY, CORE_READY, value, reads);
    apb_write(MIN_HITS, SWEEP_MIN_HITS, 1'b0);
    apb_write(CONTROL, COMMIT, 1'b0);
    wait_status(COMMIT_BUSY | CORE_READY, CORE_READY, value, reads);

    // Sweep the delay at each frame position
    for (int p = 0; p < SWEEP_POSITIONS; p++) begin
      position = p * FRAME_CYCLES / SWEEP_POSITIONS;
      ranges = "";
      first_bad = -1;
      tail_before_fall = 0;
      $display("%s snapshot_reset: setup at frame cycle %0d, core reset of %0d cycles from 0 to %0d cycles after it",
               stamp(), position, SHORTEST_CORE_RESET, SWEEP_DELAYS - 1);
      for (int d = 0; d < SWEEP_DELAYS; d++) begin
        snapshot_reset_phase(position, d, valid_seen, before_fall, failures);
        phases++;
        if (valid_seen) begin
          valid_phases++;
          if (first_bad < 0) first_bad = d;
        end else if (first_bad >= 0) begin
          ranges = add_to_ranges(ranges, first_bad, d - 1);
          first_bad = -1;
        end
        if (d >= SWEEP_DELAYS - SWEEP_TAIL && before_fall) tail_before_fall++;
      end
      if (first_bad >= 0) ranges = add_to_ranges(ranges, first_bad, SWEEP_DELAYS - 1);

      // Check that the sweep reached past the round trip
      if (tail_before_fall != SWEEP_TAIL)
        fail($sformatf("snapshot_reset: at position %0d only %0d of the last %0d writes ended before the reset",
                       position, tail_before_fall, SWEEP_TAIL));
      if (ranges == "") begin
        $display("%s snapshot_reset: position %0d clean", stamp(), position);
      end else begin
        $display("%s snapshot_reset: position %0d, SNAPSHOT_VALID set after the reset at delays %s", stamp(), position,
                 ranges);
        if (summary != "") summary = {summary, ", "};
        summary = {summary, $sformatf("position %0d delays %s", position, ranges)};
      end
    end

    // Take a fresh snapshot after the last reset
    $display("%s snapshot_reset: fresh snapshot after the sweep", stamp());
    wait_status(CORE_READY, CORE_READY, value, reads);
    take_snapshot();
    apb_fetch(STATUS, value);
    $display("%s snapshot_reset: CYCLES %0d since the last core reset, STATUS 0x%08h", stamp(), last_snapshot_cycles,
             value);
    if ((value & (SNAPSHOT_VALID | CORE_READY)) !== (SNAPSHOT_VALID | CORE_READY)) begin
      $display("%s snapshot_reset: STATUS lacks SNAPSHOT_VALID or CORE_READY after a fresh snapshot", stamp());
      failures++;
    end

    $display("%s snapshot_reset: %0d phases, %0d with SNAPSHOT_VALID set after the reset, %0d failures", stamp(),
             phases, valid_phases, failures);
    if (failures != 0)
      fail($sformatf("snapshot_reset: %0d failures, SNAPSHOT_VALID set after the reset in %0d of %0d phases (%s)",
                     failures, valid_phases, phases, summary));
    finish_run();
  endtask

  // Compare a snapshot with a counter group
  task automatic snapshot_compare(int group);
    int base;
    int misses;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    base = group * GROUP_LINES;
    if (base + GROUP_LINES > counter_count) fail($sformatf("counters.hex has no group %0d", group));
    take_snapshot();
    misses = 0;
    for (int line = 1; line < 8 + ENGINES * ENGINE_COUNTERS; line++) begin
      if (line == 6 || line == 7) continue;
      address = line < 8 ? CYCLES + 12'(line * 4) : engine_address((line - 8) / ENGINE_COUNTERS,
                                                                   (line - 8) % ENGINE_COUNTERS);
      apb_fetch(address, value);
      expected = counter_words[base + line];
      if (line >= 8 && (line - 8) % ENGINE_COUNTERS == MAX_LOOP_INDEX) begin
        last_max_loop[(line - 8) / ENGINE_COUNTERS] = value;
        max_loop_seen = 1'b1;
      end
      if (expected != 32'hffffffff && value !== expected) begin
        $display("%s counter %s at 0x%03h: 0x%08h, expected 0x%08h", stamp(), counter_name(line), address,
                 value, expected);
        misses++;
      end
    end
    if (misses != 0) fail($sformatf("%0d counters differ from group %0d", misses, group));
    $display("%s counters match group %0d", stamp(), group);
  endtask

  // Take a throughput sample
  task automatic throughput_sample(bit with_max_loop);
    logic [31:0] value;
    if (sample_count >= MAX_SAMPLES) fail("too many throughput samples");
    take_snapshot();
    sample_cycles[sample_count] = last_snapshot_cycles;
    for (int e = 0; e < ENGINES; e++) begin
      apb_fetch(engine_address(e, DECISIONS_INDEX), value);
      sample_decisions[sample_count][e] = value;
      apb_fetch(engine_address(e, HOLDS_INDEX), value);
      sample_holds[sample_count][e] = value;
      if (with_max_loop) begin
        apb_fetch(engine_address(e, MAX_LOOP_INDEX), value);
        last_max_loop[e] = value;
        max_loop_seen = 1'b1;
      end
    end
  endtask

  // Print the figures of the run
  task automatic print_figures();
    int samples;
    int best_start;
    int best_length;
    int length;
    longint decisions;
    longint cycles;
    longint best_decisions;
    longint best_cycles;
    logic [31:0] delta_cycles;
    logic [15:0] delta;
    bit steady;
    int largest;
    samples = sample_count;
    if (samples > 0) begin
      // Find the longest stretch of full-rate samples
      best_length = 0;
      best_decisions = 0;
      best_cycles = 0;
      length = 0;
      decisions = 0;
      cycles = 0;
      for (int i = 1; i < samples; i++) begin
        delta_cycles = sample_cycles[i] - sample_cycles[i - 1];
        steady = delta_cycles != 0;
        for (int e = 0; e < ENGINES; e++) begin
          delta = 16'(sample_decisions[i][e] - sample_decisions[i - 1][e]);
          if (longint'(delta) * 16 != longint'(delta_cycles)) steady = 1'b0;
          if (sample_holds[i][e] != sample_holds[i - 1][e]) steady = 1'b0;
        end
        if (steady) begin
          length++;
          cycles += longint'(delta_cycles);
          for (int e = 0; e < ENGINES; e++)
            decisions += longint'(16'(sample_decisions[i][e] - sample_decisions[i - 1][e]));
          if (length > best_length) begin
            best_length = length;
            best_decisions = decisions;
            best_cycles = cycles;
          end
        end else begin
          length = 0;
          decisions = 0;
          cycles = 0;
        end
      end
      $display("%s %0d throughput samples, longest full-rate stretch %0d intervals", stamp(), samples, best_length);
      $display("FIGURE decisions_per_kcycle %0.1f",
               best_cycles == 0 ? 0.0 : 1000.0 * real'(best_decisions) / real'(best_cycles));

      // Rate over whole events from the final sample
      throughput_sample(1'b1);
      decisions = 0;
      for (int e = 0; e < ENGINES; e++) decisions += longint'(sample_decisions[sample_count][e][15:0]);
      cycles = last_trailer_cycle - first_hit_cycle;
      $display("%s %0d decisions from the first hit to the last trailer, %0d cycles", stamp(), decisions, cycles);
      $display("FIGURE event_decisions_per_kcycle %0.1f",
               cycles <= 0 ? 0.0 : 1000.0 * real'(decisions) / real'(cycles));
    end
    if (max_loop_seen) begin
      largest = 0;
      for (int e = 0; e < ENGINES; e++) if (int'(last_max_loop[e]) > largest) largest = int'(last_max_loop[e]);
      $display("FIGURE rescore_loop_cycles %0d", largest);
    end
    $display("FIGURE cycles %0d", cycle_count);
  endtask

  // Core reset at a random phase
  task automatic core_reset(int cycles);
    real phase_ns;
    @(posedge core_clk);
    reset_random = next_random(reset_random);
    phase_ns = (core_high_ps + core_low_ps) * (0.05 + 0.9 * real'(reset_random[15:0]) / 65536.0) / 1000.0;
    #(phase_ns);
    core_rst_n = 1'b0;
    core_fall_ns = $realtime;
    repeat (cycles) @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b1;
  endtask

  // APB reset
  task automatic apb_reset(int cycles);
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b1;
  endtask

  // End of the run
  task automatic finish_run();
    $display("%s waiting for %0d more events", stamp(), event_count - event_index);
    while (event_index < event_count) @(posedge core_clk);
    repeat (DRAIN_CYCLES) begin
      @(posedge core_clk);
      progress_cycle = cycle_count;
    end
    if (trk_tvalid !== 1'b0) fail("trk_tvalid still high after the last expected event");
    $display("%s streams: %0d of %0d hits and %0d of %0d candidates taken, %0d tracks and %0d trailers received",
             stamp(), hits_accepted, hit_count, cands_accepted, cand_count, tracks_received, trailers_received);
    print_figures();
    $display("BENCH PASS");
    $finish(0);
  endtask

  // Run the control program
  task automatic run_program();
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [7:0] previous_op;
    start_event();
    previous_op = 8'h00;
    for (int i = 0; i < op_count; i++) begin
      current_op = i;
      op = program_words[i][63:56];
      a = program_words[i][55:32];
      b = program_words[i][31:0];

      // Start an access right after an APB reset in the cycle the pin rises
      apb_aligned = previous_op == 8'h0a;
      previous_op = op;

      case (op)
        8'h01: begin
          $display("%s op %0d: write 0x%03h = 0x%08h", stamp(), i, a[11:0], b);
          apb_write(a[11:0], b, 1'b0);
        end
        8'h02: begin
          $display("%s op %0d: write 0x%03h = 0x%08h, expect an error", stamp(), i, a[11:0], b);
          apb_write(a[11:0], b, 1'b1);
        end
        8'h03: begin
          $display("%s op %0d: read 0x%03h, expect 0x%08h", stamp(), i, a[11:0], b);
          apb_read(a[11:0], b, 1'b0);
        end
        8'h04: begin
          $display("%s op %0d: read 0x%03h, expect an error", stamp(), i, a[11:0]);
          apb_read(a[11:0], 32'h0, 1'b1);
        end
        8'h05: begin
          $display("%s op %0d: wait for %0d hits", stamp(), i, b);
          do @(posedge core_clk); while (hits_accepted < int'(b));
        end
        8'h06: begin
          $display("%s op %0d: wait for %0d candidates", stamp(), i, b);
          do @(posedge core_clk); while (cands_accepted < int'(b));
        end
        8'h07: begin
          $display("%s op %0d: wait for %0d trailers", stamp(), i, b);
          do @(posedge core_clk); while (trailers_received < int'(b));
        end
        8'h08: begin
          $display("%s op %0d: wait %0d cycles", stamp(), i, b);
          repeat (b) begin
            @(posedge core_clk);
            progress_cycle = cycle_count;
          end
        end
        8'h09: begin
          $display("%s op %0d: core reset for %0d cycles", stamp(), i, b);
          core_reset(int'(b));
        end
        8'h0a: begin
          $display("%s op %0d: APB reset for %0d cycles", stamp(), i, b);
          apb_reset(int'(b));
        end
        8'h0b: begin
          $display("%s op %0d: snapshot, compare with group %0d", stamp(), i, a);
          snapshot_compare(int'(a));
        end
        8'h0c: begin
          $display("%s op %0d: throughput sample %0d", stamp(), i, sample_count);
          throughput_sample(1'b0);
          sample_count++;
        end
        8'h0d: begin
          @(posedge core_clk);
          $display("%s op %0d: idle window of %0d cycles", stamp(), i, b);
          idle_window = 1'b1;
          @(posedge core_clk);
          $display("FIGURE idle_start_ns %0d", $time);
          repeat (b) begin
            @(posedge core_clk);
            progress_cycle = cycle_count;
          end
          $display("FIGURE idle_end_ns %0d", $time);
          idle_window = 1'b0;
        end
        8'h0e: begin
          @(posedge core_clk);
          $display("%s op %0d: pause the input streams", stamp(), i);
          streams_paused = 1'b1;
        end
        8'h0f: begin
          @(posedge core_clk);
          $display("%s op %0d: resume the input streams", stamp(), i);
          streams_paused = 1'b0;
        end
        8'h10: begin
          @(posedge core_clk);
          $display("%s op %0d: load window starts", stamp(), i);
          $display("FIGURE load_start_ns %0d", $time);
        end
        8'h11: begin
          @(posedge core_clk);
          $display("%s op %0d: load window ends", stamp(), i);
          $display("FIGURE load_end_ns %0d", $time);
        end
        8'h12: begin
          $display("%s op %0d: snapshot aimed at cycle %0d", stamp(), i, b);
          aimed_snapshot(longint'(b));
        end
        8'h13: begin
          $display("%s op %0d: SNAPSHOT write, core reset for %0d cycles from %0d cycles after its setup", stamp(), i,
                   b, a);
          overtaken_snapshot(int'(a), int'(b));
        end
        8'hff: begin
          $display("%s op %0d: end", stamp(), i);
          finish_run();
          return;
        end
        default: fail($sformatf("control.hex line %0d: unknown op %02h", i, op));
      endcase
      progress_cycle = cycle_count;
    end
    fail("control program ends without op ff");
  endtask

endmodule
