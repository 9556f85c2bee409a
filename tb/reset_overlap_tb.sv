// Reset overlap bench

`timescale 1ns / 1ps

module reset_overlap_tb #(
  parameter int ENGINES = 6
);

  // clocks
  localparam real CORE_PERIOD_NS = 0.909;
  localparam real CORE_HIGH_NS = 0.454;
  localparam real CORE_LOW_NS = 0.455;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.137;
  localparam real APB_DRIVE_NS = 1.0;

  // sweeps
  // A phase is the time from the APB pin edge that a point is built around to
  // the next rising edge of core_clk.
  localparam int PHASES = 6;
  localparam int CORE_PHASE_PS [PHASES] = '{50, 200, 350, 500, 650, 800};
  localparam int STEP_PS = 100;
  localparam int OVERLAP_LAST_PS = 2000;
  localparam int APART_LAST_PS = 2500;
  // The far and together sweeps keep a gap of whole core cycles between the
  // two pins' edges, starting where the timing rules allow.
  localparam int GAP_FIRST_CYCLES = 8;
  localparam int GAP_LAST_CYCLES = 12;
  // The slip sweeps move the fall (overlap slip) or the rise (apart slip) of
  // core_rst_n one core period later than the plain sweeps do. That stands for
  // u_core_reset resolving the pin's change one edge late, since the pin feeds
  // no other flip-flop. The pins then break the timing rules on purpose.
  localparam real SLIP_NS = CORE_PERIOD_NS;

  // resets
  localparam int POWER_APB_CYCLES = 5;
  localparam int FIRST_CUT_CYCLES = 20;
  localparam int RESET_EDGES = 4;
  localparam real FIRST_CUT_DELAY_NS = 0.3;

  // bench limits
  localparam int MAX_HITS = 1 << 14;
  localparam int MAX_CANDS = 1 << 12;
  localparam int MAX_TRACKS = 1 << 12;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_OPS = 64;
  localparam int MAX_CUTS = 8;
  localparam int STALL_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 256;
  localparam int SETTLE_CYCLES = 8;

  // control ops
  localparam logic [7:0] OP_WAIT_HITS = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_APB_RESET = 8'h0a;

  // event kinds
  localparam logic [1:0] KIND_WHOLE = 2'd0;
  localparam logic [1:0] KIND_LOST = 2'd1;

  typedef enum int {
    SWEEP_OVERLAP,
    SWEEP_FAR,
    SWEEP_APART,
    SWEEP_TOGETHER,
    SWEEP_OVERLAP_SLIP,
    SWEEP_APART_SLIP
  } sweep_t;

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
  logic trk_tready = 1'b1;
  logic [127:0] trk_tdata;
  logic [15:0] trk_tuser;
  logic trk_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  ambiguity_solver #(
    .ENGINES(ENGINES)
  ) dut (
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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // case files
  string test_name;
  string case_root;
  logic [31:0] size_words [8];
  logic [67:0] hit_beats [MAX_HITS];
  logic [131:0] cand_beats [MAX_CANDS];
  logic [147:0] tracks [MAX_TRACKS];
  logic [31:0] event_words [MAX_EVENTS];
  logic [63:0] program_words [MAX_OPS];
  int hit_count;
  int cand_count;
  int track_count;
  int event_count;
  int op_count;
  int track_start [MAX_EVENTS];
  int hit_start [MAX_EVENTS];
  int cand_start [MAX_EVENTS];

  // case plan
  int cut_hits [MAX_CUTS];
  int cut_count = 0;
  int first_whole = 0;
  int apb_resets = 0;
  bit apb_reset_last = 1'b0;

  // core clock alignment
  bit align_pending = 1'b0;
  realtime align_target = 0.0;

  // stream sources
  bit sources_on = 1'b0;
  int hit_index = 0;
  int cand_index = 0;
  int hit_stop = 0;
  bit restart_pending = 1'b0;
  int restart_event = 0;
  bit hit_fire = 1'b0;
  bit cand_fire = 1'b0;
  bit trk_fire = 1'b0;

  // core reset pulses
  bit core_pulse_done = 1'b1;
  int reset_low_edges = 0;
  int edges_after_release = 0;

  // output checker
  bit checking = 1'b0;
  int expected_event = 0;
  int position [ENGINES];
  int trailers_received = 0;

  // point results
  longint cycle_count = 0;
  longint progress_cycle = 0;
  bit point_failed = 1'b0;
  string point_reason = "";
  int points = 0;
  int failures = 0;
  string first_failure = "";

  function automatic string stamp();
    return $sformatf("[%11.3f ns]", $realtime);
  endfunction

  // A broken case or bench ends the run at once
  function automatic void abort(string reason);
    $display("%s BENCH FAIL: %s", stamp(), reason);
    $fatal(1, "bench failed");
  endfunction

  // A miss ends the sweep point, and the sweep goes on with the next one
  function automatic void miss(string reason);
    if (point_failed) return;
    point_failed = 1'b1;
    point_reason = reason;
  endfunction

  function automatic string beat_text(logic [144:0] beat);
    return $sformatf("tlast %0b tuser %04h tdata %032h", beat[144], beat[143:128], beat[127:0]);
  endfunction

  function automatic string sweep_name(sweep_t sweep);
    case (sweep)
      SWEEP_OVERLAP: return "overlap";
      SWEEP_FAR: return "far";
      SWEEP_APART: return "apart";
      SWEEP_OVERLAP_SLIP: return "overlap slip";
      SWEEP_APART_SLIP: return "apart slip";
      default: return "together";
    endcase
  endfunction

  // Sweeps that step the pins' gap in picoseconds
  function automatic bit fine_sweep(sweep_t sweep);
    return sweep inside {SWEEP_OVERLAP, SWEEP_APART, SWEEP_OVERLAP_SLIP, SWEEP_APART_SLIP};
  endfunction

  // Sweeps that place the core reset around the end of an APB reset
  function automatic bit apb_end_sweep(sweep_t sweep);
    return sweep inside {SWEEP_OVERLAP, SWEEP_FAR, SWEEP_OVERLAP_SLIP};
  endfunction

  // Read the case folder
  task automatic load_case();
    string folder;
    string names [6];
    int handle;
    int hit_events;
    int cand_events;
    int lines;
    int resets_seen;
    names = '{"sizes.hex", "hits.hex", "cands.hex", "tracks.hex", "events.hex", "control.hex"};
    if (!$value$plusargs("test=%s", test_name)) abort("give the case with +test=NAME");
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    folder = {case_root, "/", test_name, "/"};

    // Check the files first, since a two-state simulator reads a missing file as zeros
    foreach (names[i]) begin
      handle = $fopen({folder, names[i]}, "r");
      if (handle == 0) abort({"cannot read ", folder, names[i]});
      $fclose(handle);
    end
    $readmemh({folder, "sizes.hex"}, size_words);
    hit_count = int'(size_words[0]);
    cand_count = int'(size_words[1]);
    track_count = int'(size_words[2]);
    event_count = int'(size_words[4]);
    op_count = int'(size_words[5]);
    if (hit_count == 0 || cand_count == 0 || track_count == 0 || event_count == 0 || op_count == 0)
      abort({"empty case ", test_name});
    if (hit_count > MAX_HITS || cand_count > MAX_CANDS || track_count > MAX_TRACKS || event_count > MAX_EVENTS
        || op_count > MAX_OPS || size_words[3] != 0)
      abort({"case ", test_name, " is larger than the bench arrays or has a second configuration"});
    $readmemh({folder, "hits.hex"}, hit_beats, 0, hit_count - 1);
    $readmemh({folder, "cands.hex"}, cand_beats, 0, cand_count - 1);
    $readmemh({folder, "tracks.hex"}, tracks, 0, track_count - 1);
    $readmemh({folder, "events.hex"}, event_words, 0, event_count - 1);
    $readmemh({folder, "control.hex"}, program_words, 0, op_count - 1);

    // Find each event's beats on both streams
    hit_events = 0;
    cand_events = 0;
    for (int i = 0; i < hit_count; i++) begin
      if (hit_events < MAX_EVENTS && (i == 0 || hit_beats[i - 1][64])) hit_start[hit_events++] = i;
    end
    for (int i = 0; i < cand_count; i++) begin
      if (cand_events < MAX_EVENTS && (i == 0 || cand_beats[i - 1][128])) cand_start[cand_events++] = i;
    end
    if (hit_events != event_count || cand_events != event_count || !hit_beats[hit_count - 1][64]
        || !cand_beats[cand_count - 1][128])
      abort($sformatf("%0d events, but %0d hit and %0d candidate tails", event_count, hit_events, cand_events));

    // Index the expected lines
    lines = 0;
    for (int i = 0; i < event_count; i++) begin
      track_start[i] = lines;
      lines += int'(event_words[i][15:0]);
      if (event_words[i][31:30] == KIND_WHOLE && (event_words[i][15:0] == 0 || tracks[lines - 1][144] !== 1'b1))
        abort($sformatf("events.hex line %0d: tracks.hex has no trailer for it", i));
      if (event_words[i][31:30] == KIND_LOST && event_words[i][15:0] != 0)
        abort($sformatf("events.hex line %0d: a cut event with expected lines", i));
    end
    if (lines != track_count) abort("events.hex does not add up to the line count of tracks.hex");

    // Take the cut points and the order of the resets from the control program
    resets_seen = 0;
    for (int i = 0; i < op_count; i++) begin
      case (program_words[i][63:56])
        OP_WAIT_HITS: begin
          if (cut_count >= MAX_CUTS) abort("too many cut points");
          cut_hits[cut_count++] = int'(program_words[i][31:0]);
        end
        OP_CORE_RESET: resets_seen++;
        OP_APB_RESET: begin
          apb_resets++;
          apb_reset_last = resets_seen == cut_count;
        end
        default: ;
      endcase
    end
    first_whole = cut_count;
    for (int i = 0; i < event_count; i++) begin
      if ((i < first_whole) != (event_words[i][31:30] == KIND_LOST))
        abort($sformatf("events.hex line %0d: the control program cuts the first %0d events", i, first_whole));
    end
    if (resets_seen != cut_count || apb_resets != 1
        || !(cut_count == 1 && !apb_reset_last || cut_count == 2 && apb_reset_last))
      abort("the control program holds no reset order that this bench sweeps");
    for (int cut = 0; cut < cut_count; cut++) begin
      if (cut_hits[cut] <= hit_start[cut] || cut_hits[cut] >= hit_start[cut + 1])
        abort($sformatf("cut point %0d is not inside event %0d", cut_hits[cut], cut));
    end

    $display("%s case %s: %0d hits, %0d candidates, %0d events (%0d cut), %0d expected beats, ENGINES %0d", stamp(),
             test_name, hit_count, cand_count, event_count, cut_count, track_count, ENGINES);
  endtask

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

  function automatic realtime apb_edge_after(realtime earliest);
    return APB_PHASE_NS + $ceil((earliest - APB_PHASE_NS) / APB_PERIOD_NS) * APB_PERIOD_NS;
  endfunction

  task automatic align_core_clock(realtime target);
    align_target = target;
    align_pending = 1'b1;
  endtask

  // Pull core_rst_n low at a set time for a number of core periods
  task automatic core_pulse(realtime fall, int cycles);
    core_pulse_done = 1'b0;
    fork
      begin
        #(fall - $realtime);
        core_rst_n = 1'b0;
        #(cycles * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
        core_pulse_done = 1'b1;
      end
    join_none
  endtask

  // Count core edges around core resets, and flag a handshake while the core is in reset
  always @(posedge core_clk) begin
    cycle_count = cycle_count + 1;
    if (core_rst_n !== 1'b1) begin
      if (reset_low_edges < 1000) reset_low_edges = reset_low_edges + 1;
      edges_after_release = 0;
    end else if (reset_low_edges != 0) begin
      reset_low_edges = 0;
      edges_after_release = 1;
    end else if (edges_after_release != 0 && edges_after_release < 1000) begin
      edges_after_release = edges_after_release + 1;
    end
    if (checking && (hit_fire || cand_fire || trk_fire)
        && (reset_low_edges >= RESET_EDGES || (edges_after_release >= 1 && edges_after_release <= RESET_EDGES)))
      miss($sformatf("handshake (hit %0d, candidate %0d, track %0d) while the core is in reset", hit_fire, cand_fire,
                     trk_fire));
  end

  // Drive the sources and take beats at the falling edge
  always @(negedge core_clk) begin
    bit quiet;
    if (hit_fire) hit_index++;
    if (cand_fire) cand_index++;
    if (hit_fire || cand_fire || trk_fire) progress_cycle = cycle_count;

    // Restart both sources at the first beat of an event
    if (restart_pending) begin
      if (hit_fire || cand_fire) miss("a beat was taken as the sources restarted");
      hit_index = hit_start[restart_event];
      cand_index = cand_start[restart_event];
      hit_stop = hit_count;
      restart_pending = 1'b0;
    end

    quiet = reset_low_edges != 0 || (edges_after_release >= 1 && edges_after_release <= RESET_EDGES);
    if (checking && !quiet && $isunknown({hit_tready, cand_tready, trk_tvalid}))
      miss($sformatf("unknown stream flag: hit_tready %b, cand_tready %b, trk_tvalid %b", hit_tready, cand_tready,
                     trk_tvalid));

    hit_tvalid = sources_on && hit_index < hit_stop;
    if (hit_tvalid) {hit_tlast, hit_tdata} = hit_beats[hit_index][64:0];
    cand_tvalid = sources_on && cand_index < cand_count;
    if (cand_tvalid) {cand_tlast, cand_tdata} = cand_beats[cand_index][128:0];

    hit_fire = hit_tvalid && hit_tready === 1'b1;
    cand_fire = cand_tvalid && cand_tready === 1'b1;
    trk_fire = trk_tready && trk_tvalid === 1'b1;
    if (trk_fire && checking) take_beat({trk_tlast, trk_tuser, trk_tdata});
  end

  // Output checker
  function automatic int trailer_line();
    return track_start[expected_event] + int'(event_words[expected_event][15:0]) - 1;
  endfunction

  function automatic int next_track(int engine);
    int p;
    p = position[engine];
    while (p < trailer_line() && int'(tracks[p][126:124]) != engine) p++;
    return p;
  endfunction

  function automatic void start_expected(int number);
    expected_event = number;
    if (number >= event_count) return;
    for (int e = 0; e < ENGINES; e++) position[e] = track_start[number];
  endfunction

  function automatic void take_beat(logic [144:0] beat);
    int engine;
    int p;
    if (expected_event >= event_count) begin
      miss({"beat after the last event: ", beat_text(beat)});
      return;
    end

    // Track
    if (!beat[144]) begin
      engine = int'(beat[126:124]);
      if (engine >= ENGINES) begin
        miss({"track with a sector beyond the engines: ", beat_text(beat)});
        return;
      end
      p = next_track(engine);
      if (p < trailer_line() && tracks[p][144:0] === beat) position[engine] = p + 1;
      else if (p < trailer_line())
        miss($sformatf("event %0d engine %0d: expected %s, got %s", expected_event, engine,
                       beat_text(tracks[p][144:0]), beat_text(beat)));
      else
        miss($sformatf("event %0d engine %0d: no more tracks expected, got %s", expected_event, engine,
                       beat_text(beat)));
      return;
    end

    // Trailer
    for (int e = 0; e < ENGINES; e++) begin
      if (next_track(e) != trailer_line()) begin
        miss($sformatf("event %0d: trailer %s came before engine %0d sent %s", expected_event, beat_text(beat), e,
                       beat_text(tracks[next_track(e)][144:0])));
        return;
      end
    end
    if (tracks[trailer_line()][144:0] !== beat) begin
      miss($sformatf("event %0d trailer: expected %s, got %s", expected_event,
                     beat_text(tracks[trailer_line()][144:0]), beat_text(beat)));
      return;
    end
    trailers_received++;
    start_expected(expected_event + 1);
  endfunction

  // Bring the block up afresh with both resets, sources at the case's start
  task automatic power_up();
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    checking = 1'b0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;

    // Rewind the sources once the stream flags are down
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    sources_on = 1'b0;
    @(posedge core_clk);
    hit_fire = 1'b0;
    cand_fire = 1'b0;
    trk_fire = 1'b0;
    restart_pending = 1'b0;
    hit_index = 0;
    cand_index = 0;
    hit_stop = cut_hits[0];
    start_expected(first_whole);
    trailers_received = 0;
    point_failed = 1'b0;
    point_reason = "";

    repeat (POWER_APB_CYCLES - 1) @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    sources_on = 1'b1;
    progress_cycle = cycle_count;
  endtask

  // Wait until the hit source has sent up to its stop, then let the block sit
  task automatic wait_hit_stop();
    while (hit_index < hit_stop && !point_failed) begin
      @(posedge core_clk);
      if (cycle_count - progress_cycle > STALL_LIMIT)
        miss($sformatf("time-out: %0d of %0d hit beats taken before the cut", hit_index, hit_stop));
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // Let the sources go on, or restart them at the first whole event
  task automatic resume_sources(bit restart);
    if (restart) begin
      restart_event = first_whole;
      restart_pending = 1'b1;
    end else begin
      hit_stop = hit_count;
    end
  endtask

  // An APB reset, and a core reset around its end
  task automatic apb_end_point(sweep_t sweep, int phase, int offset, int apb_cycles, int core_cycles);
    realtime apb_rise;
    realtime core_fall;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b0;
    apb_rise = $realtime + apb_cycles * APB_PERIOD_NS;
    align_core_clock(apb_rise + real'(CORE_PHASE_PS[phase]) / 1000.0);
    if (sweep == SWEEP_FAR) core_fall = apb_rise + offset * CORE_PERIOD_NS;
    else core_fall = apb_rise - real'(offset) / 1000.0;
    if (sweep == SWEEP_OVERLAP_SLIP) core_fall = core_fall + SLIP_NS;
    core_pulse(core_fall, core_cycles);
    #(apb_rise - $realtime);
    apb_presetn = 1'b1;
    wait (core_pulse_done);
    resume_sources(sweep != SWEEP_FAR);
  endtask

  // A second cut, and an APB reset around the end of its core reset
  task automatic apb_after_core_point(sweep_t sweep, int phase, int offset, int apb_cycles, int core_cycles);
    realtime apb_fall;
    realtime core_rise;

    // Let the block resume after the first cut and take the second event's first beats
    @(posedge core_clk);
    core_pulse($realtime + FIRST_CUT_DELAY_NS, FIRST_CUT_CYCLES);
    wait (core_pulse_done);
    hit_stop = cut_hits[1];
    wait_hit_stop();
    if (point_failed) return;

    // Place the second core reset against the APB reset's fall
    apb_fall = apb_edge_after($realtime + (core_cycles + 4) * CORE_PERIOD_NS + 3.0) + APB_DRIVE_NS;
    align_core_clock(apb_fall + real'(CORE_PHASE_PS[phase]) / 1000.0);
    if (sweep == SWEEP_TOGETHER) core_rise = apb_fall + offset * CORE_PERIOD_NS;
    else core_rise = apb_fall - real'(offset) / 1000.0;
    if (sweep == SWEEP_APART_SLIP) core_rise = core_rise + SLIP_NS;
    core_pulse(core_rise - core_cycles * CORE_PERIOD_NS, core_cycles);
    #(apb_fall - $realtime);
    apb_presetn = 1'b0;
    repeat (apb_cycles) @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b1;
    wait (core_pulse_done);
    resume_sources(sweep == SWEEP_TOGETHER);
  endtask

  // Wait for every whole event, then check that nothing more comes and the streams are drained
  task automatic finish_point();
    while (expected_event < event_count && !point_failed) begin
      @(posedge core_clk);
      if (cycle_count - progress_cycle > STALL_LIMIT)
        miss($sformatf("time-out: %0d of %0d whole events done, %0d of %0d hits and %0d of %0d candidates taken",
                       trailers_received, event_count - first_whole, hit_index, hit_count, cand_index, cand_count));
    end
    if (point_failed) return;
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (hit_index != hit_count || cand_index != cand_count)
      miss($sformatf("streams not drained: %0d of %0d hits and %0d of %0d candidates taken", hit_index, hit_count,
                     cand_index, cand_count));
  endtask

  // One sweep point from power-up
  task automatic run_point(sweep_t sweep, int phase, int offset, int apb_cycles, int core_cycles,
                           inout int misses, inout int first_miss, inout int last_miss);
    string offset_text;
    power_up();
    wait_hit_stop();
    if (!point_failed) begin
      if (apb_end_sweep(sweep)) apb_end_point(sweep, phase, offset, apb_cycles, core_cycles);
      else apb_after_core_point(sweep, phase, offset, apb_cycles, core_cycles);
    end
    if (!point_failed) finish_point();

    points++;
    if (fine_sweep(sweep)) offset_text = $sformatf("%0.1f ns", real'(offset) / 1000.0);
    else offset_text = $sformatf("%0d cycles", offset);
    if (point_failed) begin
      failures++;
      misses++;
      if (first_miss < 0) first_miss = offset;
      last_miss = offset;
      if (first_failure == "")
        first_failure = $sformatf("%s phase %0d ps offset %s: %s", sweep_name(sweep), CORE_PHASE_PS[phase],
                                  offset_text, point_reason);
    end
    $display("%s %s %s phase %0d ps offset %s (APB reset %0d, core reset %0d cycles): %s", stamp(), test_name,
             sweep_name(sweep), CORE_PHASE_PS[phase], offset_text, apb_cycles, core_cycles,
             point_failed ? {"FAIL ", point_reason} : "pass");
  endtask

  // One sweep over every phase
  // The reset lengths step through their allowed ranges from point to point.
  task automatic sweep_phases(sweep_t sweep, int first, int last, int step);
    int misses;
    int first_miss;
    int last_miss;
    int count;
    int apb_cycles;
    int core_cycles;
    string unit;
    unit = fine_sweep(sweep) ? "ps" : "cycles";
    for (int phase = 0; phase < PHASES; phase++) begin
      misses = 0;
      first_miss = -1;
      last_miss = -1;
      count = 0;
      for (int offset = first; offset <= last; offset += step) begin
        if (apb_end_sweep(sweep)) apb_cycles = 4 + (count + phase) % 2;
        else apb_cycles = 4 + (count + phase) % 3;
        core_cycles = 20 + (7 * count + 3 * phase) % 11;
        run_point(sweep, phase, offset, apb_cycles, core_cycles, misses, first_miss, last_miss);
        count++;
      end
      if (misses == 0)
        $display("summary %s, %0d engines, %s phase %0d ps: %0d points, 0 fail", test_name, ENGINES, sweep_name(sweep),
                 CORE_PHASE_PS[phase], count);
      else
        $display("summary %s, %0d engines, %s phase %0d ps: %0d points, %0d fail, from %0d to %0d %s", test_name,
                 ENGINES, sweep_name(sweep), CORE_PHASE_PS[phase], count, misses, first_miss, last_miss, unit);
    end
  endtask

  initial begin : main
    load_case();
    $display("%s core_clk %0.3f ns, apb_pclk %0.1f ns, %0d core clock phases from %0d to %0d ps", stamp(),
             CORE_PERIOD_NS, APB_PERIOD_NS, PHASES, CORE_PHASE_PS[0], CORE_PHASE_PS[PHASES - 1]);

    // Sweep the edges of the case's reset order, then with a late core synchronizer
    if (!apb_reset_last) begin
      sweep_phases(SWEEP_OVERLAP, STEP_PS, OVERLAP_LAST_PS, STEP_PS);
      sweep_phases(SWEEP_FAR, GAP_FIRST_CYCLES, GAP_LAST_CYCLES, 1);
      sweep_phases(SWEEP_OVERLAP_SLIP, STEP_PS, OVERLAP_LAST_PS, STEP_PS);
    end else begin
      sweep_phases(SWEEP_APART, STEP_PS, APART_LAST_PS, STEP_PS);
      sweep_phases(SWEEP_TOGETHER, GAP_FIRST_CYCLES, GAP_LAST_CYCLES, 1);
      sweep_phases(SWEEP_APART_SLIP, STEP_PS, APART_LAST_PS, STEP_PS);
    end

    if (points == 0) abort("no sweep point ran");
    if (failures != 0) begin
      $display("BENCH FAIL %0d of %0d points, first: %s", failures, points, first_failure);
      $fatal(1, "bench failed");
    end
    $display("%s %0d points", stamp(), points);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
