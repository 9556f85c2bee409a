// Track ambiguity solver
module ambiguity_solver
  import as_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,

  // candidate stream
  input  logic cand_tvalid,
  output logic cand_tready,
  input  logic [CAND_W-1:0] cand_tdata,
  input  logic cand_tlast,

  // hit stream
  input  logic hit_tvalid,
  output logic hit_tready,
  input  logic [HIT_W-1:0] hit_tdata,
  input  logic hit_tlast,

  // track stream
  output logic trk_tvalid,
  input  logic trk_tready,
  output logic [CAND_W-1:0] trk_tdata,
  output logic [TUSER_W-1:0] trk_tuser,
  output logic trk_tlast,

  // APB slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // test
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  if (ENGINES < 3 || ENGINES > 8) begin : g_engines_check
    $error("ENGINES is %0d, legal range is 3 to 8", ENGINES);
  end

  localparam int BLOCK_COUNTERS_W = 32 + 5 * COUNT_W;
  localparam int ENGINE_SNAPSHOT_W = 8 * COUNT_W + 8;
  localparam int SNAPSHOT_W = BLOCK_COUNTERS_W + ENGINES * ENGINE_SNAPSHOT_W;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  logic core_rst_sync;
  logic core_rst_delayed;
  logic core_rst;
  logic stream_rst;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_delayed <= core_rst_sync;
  end

  // The logic enters reset one cycle after the stream ready and valid flops
  // and leaves it one cycle before them, so no handshake completes meanwhile.
  assign core_rst = test_mode ? core_rst_sync : core_rst_delayed;
  assign stream_rst = core_rst_sync || core_rst;

  // APB reset, also seen by the core side of the crossing
  logic apb_rst;
  logic apb_rst_core;

  reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_n_pin(apb_presetn),
    .test_mode(test_mode),
    .rst(apb_rst)
  );

  reset_sync u_apb_reset_core (
    .clk(core_clk),
    .rst_n_pin(apb_presetn),
    .test_mode(test_mode),
    .rst(apb_rst_core)
  );

  // The count of cut events is cleared where this copy meets the core reset.
  // It trails the core reset's pipeline by three cycles, which moves the few
  // cycles in which the two may or may not meet off the pins' overlap and
  // into the two timings that the interface rules out.
  logic [3:0] apb_rst_trail;
  logic apb_rst_late;

  always_ff @(posedge core_clk) begin
    apb_rst_trail <= {apb_rst_trail[2:0], apb_rst_core};
  end

  assign apb_rst_late = test_mode ? apb_rst_core : apb_rst_trail[3];

  // Frame timer
  logic [3:0] frame_phase;
  logic [31:0] cycles;

  frame_timer u_frame_timer (
    .clk(core_clk),
    .rst(core_rst),
    .frame_phase(frame_phase),
    .cycles(cycles)
  );

  // Ingress
  logic config_valid;
  logic apply_allowed;
  logic event_end;
  logic event_open;
  logic event_parity;
  logic cands_done;
  logic hit_phase;
  logic [ENGINES-1:0] hit_we;
  logic [ENGINES-1:0][1:0] hit_bank;
  logic [ENGINES-1:0][7:0] hit_addr;
  logic [ENGINES-1:0][31:0] hit_yz;
  logic [ENGINES-1:0] cand_valid;
  logic [ENGINES-1:0][LIST_W-1:0] cand_data;
  logic [ENGINES-1:0] cand_pop;
  logic [COUNT_W-1:0] bad_hits;
  logic [COUNT_W-1:0] bad_cands;
  logic [COUNT_W-1:0] resync_hits;
  logic [COUNT_W-1:0] resync_cands;

  ingress_steer #(
    .ENGINES(ENGINES)
  ) u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .rst_stream(stream_rst),
    .rst_both(core_rst && apb_rst_late),
    .scan_en(scan_en),
    .hit_tvalid(hit_tvalid),
    .hit_tready(hit_tready),
    .hit_tdata(hit_tdata),
    .hit_tlast(hit_tlast),
    .cand_tvalid(cand_tvalid),
    .cand_tready(cand_tready),
    .cand_tdata(cand_tdata),
    .cand_tlast(cand_tlast),
    .config_valid(config_valid),
    .apply_allowed(apply_allowed),
    .event_end(event_end),
    .event_open(event_open),
    .event_parity(event_parity),
    .cands_done(cands_done),
    .hit_phase(hit_phase),
    .hit_we(hit_we),
    .hit_bank(hit_bank),
    .hit_addr(hit_addr),
    .hit_yz(hit_yz),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_pop(cand_pop),
    .bad_hits(bad_hits),
    .bad_cands(bad_cands),
    .resync_hits(resync_hits),
    .resync_cands(resync_cands)
  );

  // Sector engines
  logic [CONFIG_W-1:0] config_set;
  logic [ENGINES-1:0] trk_valid;
  logic [ENGINES-1:0][LIST_W-1:0] trk_data;
  logic [ENGINES-1:0][TUSER_W-1:0] trk_user;
  logic [ENGINES-1:0] trk_full;
  logic [ENGINES-1:0] done;
  logic [ENGINES-1:0][8*COUNT_W-1:0] engine_counters;
  logic [ENGINES-1:0][7:0] max_loop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sector_engine #(
      .ENGINE_ID(e)
    ) u_engine (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .frame_phase(frame_phase),
      .config_set(config_set),
      .hit_phase(hit_phase),
      .hit_we(hit_we[e]),
      .hit_bank(hit_bank[e]),
      .hit_addr(hit_addr[e]),
      .hit_yz(hit_yz[e]),
      .cand_valid(cand_valid[e]),
      .cand_data(cand_data[e]),
      .cand_pop(cand_pop[e]),
      .cands_done(cands_done),
      .done(done[e]),
      .event_end(event_end),
      .trk_full(trk_full[e]),
      .trk_valid(trk_valid[e]),
      .trk_data(trk_data[e]),
      .trk_user(trk_user[e]),
      .counters(engine_counters[e]),
      .max_loop(max_loop[e])
    );
  end

  // Egress
  logic [COUNT_W-1:0] events;

  egress_merge #(
    .ENGINES(ENGINES)
  ) u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .rst_stream(stream_rst),
    .scan_en(scan_en),
    .event_open(event_open),
    .event_parity(event_parity),
    .cands_done(cands_done),
    .event_end(event_end),
    .events(events),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_user(trk_user),
    .trk_full(trk_full),
    .done(done),
    .trk_tvalid(trk_tvalid),
    .trk_tready(trk_tready),
    .trk_tdata(trk_tdata),
    .trk_tuser(trk_tuser),
    .trk_tlast(trk_tlast)
  );

  // Pack the live counters
  logic [SNAPSHOT_W-1:0] counters;
  logic [SNAPSHOT_W-1:0] snapshot;

  assign counters[BLOCK_COUNTERS_W-1:0] = {resync_cands, resync_hits, bad_cands, bad_hits, events, cycles};

  for (genvar e = 0; e < ENGINES; e++) begin : g_pack
    assign counters[BLOCK_COUNTERS_W + e * ENGINE_SNAPSHOT_W +: ENGINE_SNAPSHOT_W] = {max_loop[e], engine_counters[e]};
  end

  // Configuration and snapshot crossing
  logic [CONFIG_W-1:0] committed_set;
  logic commit_start;
  logic commit_busy;
  logic core_ready;
  logic snapshot_valid;
  logic snapshot_request;
  logic snapshot_answer;

  config_sync #(
    .SNAPSHOT_W(SNAPSHOT_W)
  ) u_config_sync (
    .apb_clk(apb_pclk),
    .apb_rst(apb_rst),
    .commit_start(commit_start),
    .committed_set(committed_set),
    .commit_busy(commit_busy),
    .core_ready(core_ready),
    .snapshot_valid(snapshot_valid),
    .snapshot_request(snapshot_request),
    .snapshot_answer(snapshot_answer),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .apb_rst_core(apb_rst_core),
    .apply_allowed(apply_allowed),
    .config_set(config_set),
    .config_valid(config_valid),
    .frame_phase(frame_phase),
    .counters(counters),
    .snapshot(snapshot)
  );

  // Unpack the snapshot
  logic [ENGINES-1:0][8*COUNT_W-1:0] snap_engine_counters;
  logic [ENGINES-1:0][7:0] snap_max_loop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_unpack
    assign {snap_max_loop[e], snap_engine_counters[e]} = snapshot[BLOCK_COUNTERS_W + e * ENGINE_SNAPSHOT_W +: ENGINE_SNAPSHOT_W];
  end

  // APB registers
  apb_regs #(
    .ENGINES(ENGINES)
  ) u_apb_regs (
    .clk(apb_pclk),
    .rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .committed_set(committed_set),
    .commit_start(commit_start),
    .commit_busy(commit_busy),
    .core_ready(core_ready),
    .snapshot_valid(snapshot_valid),
    .snapshot_request(snapshot_request),
    .snapshot_answer(snapshot_answer),
    .snap_cycles(snapshot[31:0]),
    .snap_events(snapshot[47:32]),
    .snap_bad_hits(snapshot[63:48]),
    .snap_bad_cands(snapshot[79:64]),
    .snap_resync_hits(snapshot[95:80]),
    .snap_resync_cands(snapshot[111:96]),
    .snap_engine_counters(snap_engine_counters),
    .snap_max_loop(snap_max_loop)
  );

endmodule
