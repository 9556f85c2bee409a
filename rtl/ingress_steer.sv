// Ingress steering
module ingress_steer
  import as_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_stream,
  input  logic rst_both,
  input  logic scan_en,

  // hit stream
  input  logic hit_tvalid,
  output logic hit_tready,
  input  logic [HIT_W-1:0] hit_tdata,
  input  logic hit_tlast,

  // candidate stream
  input  logic cand_tvalid,
  output logic cand_tready,
  input  logic [CAND_W-1:0] cand_tdata,
  input  logic cand_tlast,

  // configuration
  input  logic config_valid,
  output logic apply_allowed,

  // event
  input  logic event_end,
  output logic event_open,
  output logic event_parity,
  output logic cands_done,

  // engines
  output logic hit_phase,
  output logic [ENGINES-1:0] hit_we,
  output logic [ENGINES-1:0][1:0] hit_bank,
  output logic [ENGINES-1:0][7:0] hit_addr,
  output logic [ENGINES-1:0][31:0] hit_yz,
  output logic [ENGINES-1:0] cand_valid,
  output logic [ENGINES-1:0][LIST_W-1:0] cand_data,
  input  logic [ENGINES-1:0] cand_pop,

  // counters
  output logic [COUNT_W-1:0] bad_hits,
  output logic [COUNT_W-1:0] bad_cands,
  output logic [COUNT_W-1:0] resync_hits,
  output logic [COUNT_W-1:0] resync_cands
);

  typedef enum logic [1:0] {
    WAIT_CONFIG,
    HIT_PHASE,
    CAND_PHASE,
    RESOLVE_PHASE
  } phase_t;

  localparam int HIT_KEEP_W = 48;
  localparam int HIT_ENTRY_W = HIT_KEEP_W + 2;
  localparam int CAND_ENTRY_W = CAND_W + 1;
  localparam int SETTLE_CYCLES = 4;
  localparam int CUT_W = 8;

  phase_t phase;
  phase_t phase_next;
  logic started;
  logic hit_take;
  logic hit_in_event;
  logic hit_ends;
  logic event_starts;
  logic cand_take;
  logic cand_owed;
  logic cand_stale;
  logic cand_ends;
  logic in_flight;
  logic [CUT_W-1:0] cut_events;

  // Reserved hit bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HIT_W-1:0] hit_beat;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hit_beat = hit_tdata;

  // Classify beats at the port. The closing beat's tlast passes a few gates
  // into the ready flops, because ready must fall in the very next cycle.
  assign hit_take = hit_tvalid && hit_tready;
  assign hit_in_event = started || hit_beat[46];
  assign hit_ends = hit_take && hit_tlast && hit_in_event;
  assign event_starts = hit_take && !started && hit_beat[46];
  assign cand_take = cand_tvalid && cand_tready;
  assign cand_owed = cut_events != '0;
  assign cand_stale = cand_owed || cand_tdata[127] != event_parity;
  assign cand_ends = cand_take && cand_tlast && !cand_stale;

  // Count the events that core resets cut before their last candidate beat.
  // One parity bit can't tell a cut event's candidates from those of the
  // event two later, so the count outlives the core reset, and the candidate
  // phase drops that many whole candidate tails before its own beats. Only
  // both resets together clear it, as at power-up.
  always_ff @(posedge clk) begin
    if (rst_both) begin
      in_flight <= 1'b0;
      cut_events <= '0;
    end else if (rst) begin
      if (in_flight) begin
        in_flight <= 1'b0;
        cut_events <= cut_events + 1'b1;
      end
    end else begin
      if (event_starts) begin
        in_flight <= 1'b1;
      end else if (cand_ends) begin
        in_flight <= 1'b0;
      end
      if (cand_take && cand_tlast && cand_owed) begin
        cut_events <= cut_events - 1'b1;
      end
    end
  end

  // Step the event phase
  always_comb begin
    phase_next = phase;
    case (phase)
      WAIT_CONFIG: begin
        if (config_valid) begin
          phase_next = HIT_PHASE;
        end
      end
      HIT_PHASE: begin
        if (hit_ends) begin
          phase_next = CAND_PHASE;
        end
      end
      CAND_PHASE: begin
        if (cand_ends) begin
          phase_next = RESOLVE_PHASE;
        end
      end
      RESOLVE_PHASE: begin
        if (event_end) begin
          phase_next = HIT_PHASE;
        end
      end
      default: begin
        phase_next = WAIT_CONFIG;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= WAIT_CONFIG;
      started <= 1'b0;
      event_parity <= 1'b0;
    end else begin
      phase <= phase_next;
      if (hit_ends) begin
        started <= 1'b0;
      end else if (hit_take && hit_in_event) begin
        started <= 1'b1;
      end
      if (event_starts) begin
        event_parity <= hit_beat[45];
      end
    end
  end

  // A commit may land until the first beat of the next event is taken
  assign apply_allowed = phase == WAIT_CONFIG || (phase == HIT_PHASE && !started);
  assign event_open = phase == CAND_PHASE || phase == RESOLVE_PHASE;

  // Boundary skid buffers
  logic hit_out_valid;
  logic hit_out_pop;
  logic [HIT_ENTRY_W-1:0] hit_out;
  logic cand_out_valid;
  logic cand_out_pop;
  logic [CAND_ENTRY_W-1:0] cand_out;

  skid_buffer #(
    .WIDTH(HIT_ENTRY_W)
  ) u_hit_skid (
    .clk(clk),
    .rst(rst_stream),
    .open_next(phase_next == HIT_PHASE),
    .in_valid(hit_tvalid),
    .in_ready(hit_tready),
    .in_data({hit_in_event, hit_tlast, hit_beat[HIT_KEEP_W-1:0]}),
    .out_valid(hit_out_valid),
    .out_pop(hit_out_pop),
    .out_data(hit_out)
  );

  skid_buffer #(
    .WIDTH(CAND_ENTRY_W)
  ) u_cand_skid (
    .clk(clk),
    .rst(rst_stream),
    .open_next(phase_next == CAND_PHASE),
    .in_valid(cand_tvalid),
    .in_ready(cand_tready),
    .in_data({cand_stale, cand_tlast, cand_tdata[CAND_W-2:0]}),
    .out_valid(cand_out_valid),
    .out_pop(cand_out_pop),
    .out_data(cand_out)
  );

  // Root clock gate
  logic gate_enable;
  logic gated_clk;
  logic [ENGINES-1:0] fifo_empty;
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    gate_enable <= rst || rst_stream || event_open
      || hit_take || hit_out_valid || cand_take || cand_out_valid
      || (|hit_we) || settle != 3'd0 || !(&fifo_empty);
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Decode the head hit
  logic hit_keep;
  logic hit_last;
  logic [2:0] hit_sector;
  logic hit_empty;
  logic hit_bad;
  logic hit_store;
  logic hits_done;

  assign hit_keep = hit_out[HIT_ENTRY_W-1];
  assign hit_last = hit_out[HIT_ENTRY_W-2];
  assign hit_sector = hit_out[44:42];
  assign hit_empty = hit_out[47];
  assign hit_bad = 32'(hit_sector) >= ENGINES;
  assign hit_out_pop = hit_out_valid;
  assign hit_store = hit_out_valid && hit_keep && !hit_empty && !hit_bad;

  // Register hit writes per engine
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst) begin
        hit_we[e] <= 1'b0;
      end else begin
        hit_we[e] <= hit_store && 32'(hit_sector) == e;
      end
      if (hit_store && 32'(hit_sector) == e) begin
        hit_bank[e] <= hit_out[41:40];
        hit_addr[e] <= {hit_out[39:38], hit_out[37:32]};
        hit_yz[e] <= hit_out[31:0];
      end
    end
  end

  // Hold candidates until every hit write has settled
  logic cand_release;

  always_ff @(posedge gated_clk) begin
    if (rst || event_end) begin
      hits_done <= 1'b0;
      settle <= 3'd0;
    end else if (hit_out_valid && hit_keep && hit_last) begin
      hits_done <= 1'b1;
      settle <= 3'(SETTLE_CYCLES);
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign cand_release = hits_done && settle == 3'd0;

  // Keep engine clocks on from the first hit taken until the writes settle
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_phase <= 1'b0;
    end else begin
      hit_phase <= (hit_take && hit_in_event) || started || hit_out_valid
        || (|hit_we) || settle != 3'd0;
    end
  end

  // Decode the head candidate
  logic cand_old;
  logic cand_last;
  logic [2:0] cand_sector;
  logic cand_bad;
  logic [ENGINES-1:0] fifo_full;
  logic [7:0] full_by_sector;
  logic cand_room;
  logic cand_push;

  assign cand_old = cand_out[CAND_ENTRY_W-1];
  assign cand_last = cand_out[CAND_ENTRY_W-2];
  assign cand_sector = cand_out[126:124];
  assign cand_bad = 32'(cand_sector) >= ENGINES;
  always_comb begin
    full_by_sector = '1;
    full_by_sector[ENGINES-1:0] = fifo_full;
  end

  assign cand_room = cand_bad || !full_by_sector[cand_sector];
  assign cand_out_pop = cand_out_valid && cand_release && (cand_old || cand_room);
  assign cand_push = cand_out_pop && !cand_old && !cand_bad;

  always_ff @(posedge gated_clk) begin
    if (rst || event_end) begin
      cands_done <= 1'b0;
    end else if (cand_out_pop && !cand_old && cand_last) begin
      cands_done <= 1'b1;
    end
  end

  // Candidate FIFOs
  // The engines keep only the slots and the ID. A FIFO's candidates carry its
  // own sector, and the egress adds it and the event's parity to the tracks.
  for (genvar e = 0; e < ENGINES; e++) begin : g_fifo
    logic fifo_pop_empty;

    small_fifo #(
      .WIDTH(LIST_W),
      .DEPTH(4)
    ) u_fifo (
      .clk(gated_clk),
      .rst(rst),
      .push(cand_push && 32'(cand_sector) == e),
      .push_data(cand_out[LIST_W-1:0]),
      .pop(cand_pop[e]),
      .pop_data(cand_data[e]),
      .empty(fifo_pop_empty),
      .full(fifo_full[e])
    );

    assign fifo_empty[e] = fifo_pop_empty;
    assign cand_valid[e] = !fifo_pop_empty;
  end

  // Count dropped beats
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bad_hits <= '0;
      bad_cands <= '0;
      resync_hits <= '0;
      resync_cands <= '0;
    end else begin
      if (hit_out_valid && hit_keep && !hit_empty && hit_bad) begin
        bad_hits <= bad_hits + 1'b1;
      end
      if (hit_out_valid && !hit_keep) begin
        resync_hits <= resync_hits + 1'b1;
      end
      if (cand_out_pop && !cand_old && cand_bad) begin
        bad_cands <= bad_cands + 1'b1;
      end
      if (cand_out_pop && cand_old) begin
        resync_cands <= resync_cands + 1'b1;
      end
    end
  end

endmodule
