// Core reset resync bench

`timescale 1ns / 1ps

module resync_tb;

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

  // bench limits
  localparam int RESET_CYCLES = 20;
  localparam int RESET_EDGES = 4;
  localparam int STALL_LIMIT = 100000;
  localparam int RUN_LIMIT = 10000000;
  localparam int APB_READY_LIMIT = 64;
  localparam int DRAIN_CYCLES = 256;
  localparam int CYCLES_SLACK = 8;
  localparam int FRAME_CYCLES = 16;
  localparam int APB_HALF_PS = 5000;
  localparam int APB_PHASE_PS = 3137;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int SNAPSHOT_LEAD = 36;

  // registers
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [31:0] SNAPSHOT = 32'h2;
  localparam logic [11:0] CYCLES = 12'h100;
  localparam logic [11:0] ENGINE_BASE = 12'h200;

  // event kinds
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_LOST = 2'd1;
  localparam logic [1:0] KIND_EITHER = 2'd2;

  typedef enum int {
    PHASE_RESYNC,
    PHASE_WAIT,
    PHASE_HITS,
    PHASE_CANDS,
    PHASE_RESOLVE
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
  string case_root;
  int unsigned seed;
  real core_period_ns;
  int core_high_ps;
  int core_low_ps;
  int reset_delay;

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

  // ingress phase model
  // The count of cut events lives through core resets. Each cut event still
  // owes the candidate stream its beats up to its cand_tlast, and the block
  // drops them ahead of the next event's own candidates whatever their parity.
  phase_t phase = PHASE_RESYNC;
  logic event_parity = 1'b0;
  int cut_events = 0;
  int stale_cands = 0;
  int resets_applied = 0;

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

  // totals
  longint cycle_count = 0;
  longint progress_cycle = 0;
  int hits_accepted = 0;
  int cands_accepted = 0;
  int tracks_received = 0;
  int trailers_received = 0;
  int current_op = -1;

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
    string global_names [6];
    string engine_names [ENGINE_COUNTERS];
    global_names = '{"CYCLES", "EVENTS", "BAD_HITS", "BAD_CANDS", "RESYNC_HITS", "RESYNC_CANDS"};
    engine_names = '{"ACCEPTED", "STRIPPED", "DROPPED", "LOAD_DROPPED", "ZERO_DET", "OVERFLOW",
                     "DECISIONS", "HOLDS", "MAX_LOOP"};
    if (line < 6) return global_names[line];
    return $sformatf("%s[%0d]", engine_names[(line - 8) % ENGINE_COUNTERS], (line - 8) / ENGINE_COUNTERS);
  endfunction

  function automatic logic [11:0] engine_address(int engine, int index);
    return ENGINE_BASE + 12'(engine * 'h40) + 12'(index * 4);
  endfunction

  // Read the run's settings
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) fail("give the case with +test=NAME");
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    if (!$value$plusargs("reset_delay=%d", reset_delay)) reset_delay = 0;
    core_high_ps = $rtoi(core_period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
    ready_random = seed_random(3);
    reset_random = seed_random(4);
    $display("%s run %s, seed %0d, core_clk %0d ps, core resets %0d cycles late", stamp(), test_name, seed,
             core_high_ps + core_low_ps, reset_delay);
  endtask

  // Load the case files
  task automatic load_case();
    string folder;
    int a_total;
    int b_total;
    int lost;
    int handle;
    string names [8];
    names = '{"sizes.hex", "hits.hex", "cands.hex", "tracks.hex", "tracks_b.hex", "events.hex", "control.hex",
              "counters.hex"};
    folder = {case_root, "/", test_name, "/"};

    // Check the folder first, since a two-state simulator reads a missing file as zeros
    foreach (names[i]) begin
      handle = $fopen({folder, names[i]}, "r");
      if (handle == 0) fail({"cannot read ", folder, names[i]});
      $fclose(handle);
    end
    $readmemh({folder, "sizes.hex"}, size_words);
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
    lost = 0;
    for (int i = 0; i < event_count; i++) begin
      event_a_start[i] = a_total;
      event_b_start[i] = b_total;
      a_total += int'(event_words[i][15:0]);
      b_total += int'(event_words[i][29:16]);
      if (event_words[i][31:30] == KIND_LOST) lost++;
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
    $display("%s case %s: %0d hits, %0d candidates, %0d events (%0d cut), %0d expected beats, %0d ops", stamp(),
             test_name, hit_count, cand_count, event_count, lost, track_a_count, op_count);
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
      repeat (overtake_delay) @(posedge core_clk);
      core_reset(overtake_length);
      overtake_armed = 1'b0;
      overtake_done = 1'b1;
    end
  end

  // Main sequence
  initial begin : main
    read_settings();
    load_case();
    settings_read = 1'b1;
    wait (started && apb_presetn);
    $display("%s resets released", stamp());
    @(posedge core_clk);
    drivers_on = 1'b1;
    run_program();
  end

  // Count reset edges, no handshake while the core is in reset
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

    if ((hit_fire || cand_fire || trk_fire)
        && (reset_low_edges >= RESET_EDGES || (edges_after_release >= 1 && edges_after_release <= RESET_EDGES)))
      fail($sformatf("handshake (hit %0d, candidate %0d, track %0d) while the core is in reset", hit_fire,
                     cand_fire, trk_fire));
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
      fail($sformatf("watchdog: no progress for %0d cycles in op %0d (%s, event %0d, %0d cut events owed)",
                     STALL_LIMIT, current_op, phase.name(), event_index, cut_events));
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

    if (!quiet) check_outputs();
    else trk_waiting = 1'b0;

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
      fail($sformatf("unknown stream flag: hit_tready %b, cand_tready %b, trk_tvalid %b", hit_tready, cand_tready,
                     trk_tvalid));
    if (trk_tvalid && $isunknown({trk_tlast, trk_tuser, trk_tdata}))
      fail("trk_tvalid with unknown bits in trk_tdata, trk_tuser or trk_tlast");

    if (trk_waiting && (trk_tvalid !== 1'b1 || {trk_tlast, trk_tuser, trk_tdata} !== trk_held))
      fail("trk beat changed or withdrawn before trk_tready took it");

    if (hit_tready && (phase == PHASE_CANDS || phase == PHASE_RESOLVE))
      fail($sformatf("hit_tready high after the hit phase ended (event %0d)", event_index));
    if (cand_tready && phase != PHASE_CANDS)
      fail($sformatf("cand_tready high outside the candidate phase (%s, event %0d)", phase.name(), event_index));
    if (trk_tvalid && phase != PHASE_RESOLVE)
      fail($sformatf("trk_tvalid high outside the resolve phase (%s, event %0d, %0d cut events owed)",
                     phase.name(), event_index, cut_events));
  endtask

  // Follow the event phases of the ingress
  task automatic take_hit();
    hits_accepted++;
    progress_cycle = cycle_count;
    case (phase)
      PHASE_RESYNC,
      PHASE_WAIT: begin
        if (hit_tdata[46]) begin
          event_parity = hit_tdata[45];
          phase = hit_tlast ? PHASE_CANDS : PHASE_HITS;
        end else if (phase == PHASE_WAIT) begin
          fail($sformatf("hit beat %0d without first opens event %0d", hits_accepted - 1, event_index));
        end
      end
      PHASE_HITS: if (hit_tlast) phase = PHASE_CANDS;
      default: ;
    endcase
  endtask

  task automatic take_cand();
    cands_accepted++;
    progress_cycle = cycle_count;
    if (phase != PHASE_CANDS) return;

    // Drop the cut events' beats first, then those of the other parity
    if (cut_events > 0) begin
      stale_cands++;
      if (cand_tlast) begin
        cut_events--;
        $display("%s stale cand_tlast dropped in event %0d, %0d cut events still owed", stamp(), event_index,
                 cut_events);
      end
    end else if (cand_tlast && cand_tdata[127] == event_parity) begin
      phase = PHASE_RESOLVE;
    end
  endtask

  // Drop a lost event and restart the phase model
  task automatic apply_core_reset();
    resets_applied++;
    $display("%s core reset %0d reaches the logic (%s, event %0d, %0d cut events owed, %0d hits and %0d candidates taken)",
             stamp(), resets_applied, phase.name(), event_index, cut_events, hits_accepted, cands_accepted);
    if (phase == PHASE_HITS || phase == PHASE_CANDS) begin
      if (cut_events >= 255) fail("more than 255 cut events owed");
      cut_events++;
    end
    if (event_index < event_count && event_words[event_index][31:30] == KIND_LOST) begin
      if (phase == PHASE_RESYNC || phase == PHASE_WAIT)
        fail($sformatf("core reset before event %0d started, which the case marks cut", event_index));
      $display("%s event %0d cut, %0d of its beats came before the reset, %0d cut events now owed", stamp(),
               event_index, lost_beats, cut_events);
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
    if (event_index >= event_count) fail({"beat after the last expected event: ", beat_text(beat)});
    if (event_words[event_index][31:30] == KIND_LOST) begin
      if (beat[144]) fail($sformatf("trailer for event %0d, which the case marks cut", event_index));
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
    trailers_received++;
    if (phase != PHASE_RESOLVE) fail($sformatf("trailer of event %0d before its candidate phase ended", event_index));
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
    $display("%s trailer %0d of %0d: %0d tracks, configuration %s, %0d stale candidates dropped so far", stamp(),
             event_index + 1, event_count, event_tracks, used, stale_cands);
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
    if (streams_paused || idle_window || hit_index >= hit_count) return;
    hit_offered = 1'b1;
  endtask

  // Plan the next candidate beat
  task automatic plan_cands();
    if (cand_fire) begin
      cand_index++;
      cand_offered = 1'b0;
    end
    if (cand_offered || !drivers_on) return;
    if (streams_paused || idle_window || cand_index >= cand_count) return;
    cand_offered = 1'b1;
  endtask

  // Plan trk_tready with short stalls
  task automatic plan_trk_ready();
    ready_random = next_random(ready_random);
    if (stall_left > 0) stall_left--;
    else if (int'(ready_random[13:8]) < 2) stall_left = 1 + int'(ready_random[30:14]) % 4;
    trk_ready_next = started && stall_left == 0;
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
    if (cycle_count - release_cycle > boundary - SNAPSHOT_LEAD)
      fail($sformatf("snapshot aimed at cycle %0d, but %0d cycles have passed since the core left reset", boundary,
                     cycle_count - release_cycle));
    do begin
      @(posedge apb_pclk);
      progress_cycle = cycle_count;
    end while (cycle_count - release_cycle < boundary - SNAPSHOT_LEAD);
    #(APB_DRIVE_NS);
    apb_aligned = 1'b1;
    take_snapshot();
    if (longint'(last_snapshot_cycles) != boundary)
      fail($sformatf("snapshot aimed at cycle %0d came at CYCLES %0d", boundary, last_snapshot_cycles));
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
      if (expected != 32'hffffffff && value !== expected) begin
        $display("%s counter %s at 0x%03h: 0x%08h, expected 0x%08h", stamp(), counter_name(line), address, value,
                 expected);
        misses++;
      end
    end
    if (misses != 0) fail($sformatf("%0d counters differ from group %0d", misses, group));
    $display("%s counters match group %0d", stamp(), group);
  endtask

  // Core reset at a random phase
  task automatic core_reset(int cycles);
    real phase_ns;
    @(posedge core_clk);
    reset_random = next_random(reset_random);
    phase_ns = (core_high_ps + core_low_ps) * (0.05 + 0.9 * real'(reset_random[15:0]) / 65536.0) / 1000.0;
    #(phase_ns);
    core_rst_n = 1'b0;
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
    if (hits_accepted != hit_count || cands_accepted != cand_count)
      fail($sformatf("streams not drained: %0d of %0d hits and %0d of %0d candidates taken", hits_accepted,
                     hit_count, cands_accepted, cand_count));
    if (cut_events != 0) fail($sformatf("%0d cut events still owed at the end", cut_events));
    $display("%s streams: %0d hits and %0d candidates taken, %0d stale candidates dropped, %0d tracks and %0d trailers received, %0d core resets",
             stamp(), hits_accepted, cands_accepted, stale_cands, tracks_received, trailers_received, resets_applied);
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
          repeat (reset_delay) @(posedge core_clk);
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
          $display("%s op %0d: snapshot for a throughput sample", stamp(), i);
          take_snapshot();
        end
        8'h0d: begin
          @(posedge core_clk);
          $display("%s op %0d: idle window of %0d cycles", stamp(), i, b);
          idle_window = 1'b1;
          repeat (b + 1) begin
            @(posedge core_clk);
            progress_cycle = cycle_count;
          end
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
        8'h10,
        8'h11: @(posedge core_clk);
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
