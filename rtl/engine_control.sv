// Engine control
module engine_control
  import as_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0] frame_phase,
  input  logic [4:0] min_hits,
  input  logic hit_phase,
  input  logic event_end,
  output logic resolving,

  // clock enables
  output logic clock_enable,
  output logic term_clock_enable,
  output logic arithmetic_clock_enable,

  // candidate FIFO
  input  logic cand_valid,
  input  logic [LIST_W-1:0] cand_data,
  output logic cand_pop,
  input  logic cands_done,
  output logic done,

  // track FIFO and counters
  input  logic trk_full,
  output logic trk_valid,
  output logic [8*COUNT_W-1:0] counters,

  // bucket queue
  input  logic top_valid,
  input  logic [BUCKET_W-1:0] top_bucket,
  output logic set_en,
  output logic [BUCKET_W-1:0] set_bucket,
  output logic [7:0] set_head,
  output logic set_occupied,
  output logic [BUCKET_W-1:0] lookup_bucket,
  input  logic [7:0] lookup_head,

  // candidate store
  output logic list_request_en,
  output logic list_request_access,
  output logic list_request_write,
  output logic [7:0] list_request_address,
  output logic [LIST_W-1:0] list_request_word,
  input  logic [LIST_W-1:0] list_write_word,
  input  logic [LIST_W-1:0] list_held_word,

  // fit store
  output logic fit_read_en,
  output logic fit_relink_en,
  output logic [7:0] fit_address,
  output logic fit_store_en,
  output logic [1:0] fit_store_slot,
  output logic [SCORE_W-1:0] fit_store_score,
  input  logic [7:0] fit_store_address,
  output logic fit_stage_en,
  output logic [1:0] fit_score_slot,
  input  logic [7:0] fit_read_next,
  input  logic fit_read_next_valid,

  // hit store
  output logic access_en,
  output logic access_write,
  output logic [1:0] access_layer,
  output logic [LAYERS*7-1:0] access_slots,
  output logic keep_en,
  input  logic [3:0] hit_valid,
  input  logic [3:0] hit_shared,
  input  logic [LAYERS-1:0] shared_mask,

  // fit accumulate
  output logic [3:0] term_kept,
  output logic [3:0] term_linear,
  output logic term_subtract,
  output logic [9:0] fit_tag_in,
  input  logic fit_valid,
  input  logic fit_tag_valid,
  input  logic fit_tag_resolve,
  input  logic [1:0] fit_tag_slot,

  // solver and scorer
  input  logic zero_det,
  input  logic [SCORE_W-1:0] score,
  input  logic [BUCKET_W-1:0] bucket,
  output logic cap_en,

  // loop tracker
  output logic frame_start_en,
  output logic decide_en,
  output logic strip,
  input  logic outranked,
  output logic refit_done,
  output logic result_en,
  output logic [1:0] result_slot,
  input  logic push_due,
  input  logic [1:0] loop_push_slot,
  input  logic [SCORE_W-1:0] loop_push_score,
  input  logic [BUCKET_W-1:0] loop_push_bucket,
  output logic loop_push_en,
  input  logic loop_busy
);

  // A load sets its bucket head LOAD_DEPTH cycles after its pop, and the pick
  // of the top bucket needs two more cycles before it is looked up at cycle 15.
  localparam int ARITHMETIC_LATENCY = SOLVER_LATENCY + SCORER_LATENCY;
  localparam int LOAD_DEPTH = 3 + TERM_LATENCY + 5 + ARITHMETIC_LATENCY + 2;
  localparam logic [5:0] LOAD_SETTLE = 6'(LOAD_DEPTH + 2);
  localparam logic [5:0] QUIET_MAX = 6'd63;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RESOLVE,
    FINISHED
  } state_t;

  localparam int ACCEPTED = 0;
  localparam int STRIPPED = 1;
  localparam int DROPPED = 2;
  localparam int LOAD_DROPPED = 3;
  localparam int ZERO_DET = 4;
  localparam int OVERFLOW = 5;
  localparam int DECISIONS = 6;
  localparam int HOLDS = 7;

  function automatic logic [4:0] count_ones(input logic [LAYERS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < LAYERS; i++) begin
      count_ones = count_ones + 5'(bits[i]);
    end
  endfunction

  state_t state;
  logic clear;
  logic frame_start;
  logic enter_resolve;
  logic resolve_start;
  logic frame_go;
  logic finish;
  logic pop;

  logic load_check;
  logic load_reading;
  logic [1:0] load_step;
  logic [8:0] stored_count;
  logic [5:0] quiet;
  logic [9:0] load_tag;
  logic [LAYERS-1:0] beat_valid_mask;
  logic too_few;
  logic store;

  logic frame_active;
  logic pop_valid;
  logic [7:0] top_head;
  logic [7:0] popped_address;
  logic [BUCKET_W-1:0] popped_bucket;
  logic unlink_en;
  logic [LAYERS-1:0] popped_valid_mask;
  logic [LAYERS-1:0] kept_mask;
  logic any_shared;
  logic short;
  logic decide_pop;
  logic hold_now;
  logic accept_now;
  logic drop_now;
  logic strip_now;
  logic accept_kept;
  logic strip_kept;
  logic [LIST_W-1:0] stripped_word;

  logic resolve_read_next;
  logic bump_next;
  logic resolve_access;
  logic resolve_write;
  logic [1:0] resolve_layer;

  logic entry_valid;
  logic line_valid [ARITHMETIC_LATENCY];
  logic [1:0] line_slot [ARITHMETIC_LATENCY];
  logic zero_line [SCORER_LATENCY];
  logic line_busy;
  logic solved;
  logic solved_resolve;
  logic scored;
  logic scored_resolve;
  logic scored_zero;

  logic load_push_request;
  logic [1:0] load_push_slot;
  logic rescore_request;
  logic push_en;
  logic [BUCKET_W-1:0] push_bucket;
  logic [7:0] push_address;

  logic [1:0] increment [8];
  logic [1:0] increment_kept [8];
  logic [COUNT_W-1:0] count [8];

  assign clear = rst | event_end;
  assign frame_start = frame_phase == 4'd0;

  // Enter resolve once the last load has been pushed
  assign enter_resolve = state == LOAD
                      && frame_phase == 4'd15
                      && cands_done
                      && !cand_valid
                      && quiet >= LOAD_SETTLE;

  // Start a frame unless the track FIFO is full
  assign resolve_start = state == RESOLVE && frame_start;
  assign frame_go = resolve_start && !trk_full;
  assign finish = frame_go && !top_valid && !loop_busy;
  assign pop = frame_go && top_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (hit_phase) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (enter_resolve) begin
            state <= RESOLVE;
          end
        end
        RESOLVE: begin
          if (finish) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  assign resolving = state == RESOLVE;
  assign done = state == FINISHED;
  assign keep_en = resolving;

  // Clock enables
  assign clock_enable = rst | hit_phase | state != IDLE;
  assign term_clock_enable = rst
                           | (state == LOAD && quiet < 6'd8)
                           | (pop_valid && frame_phase >= 4'd5 && frame_phase <= 4'd9);

  // Take one candidate every four cycles
  assign cand_pop = state == LOAD && cand_valid && (!load_reading || load_step == 2'd3);

  always_ff @(posedge clk) begin
    if (clear) begin
      load_check <= 1'b0;
      load_reading <= 1'b0;
      load_step <= '0;
      quiet <= QUIET_MAX;
    end else begin
      load_check <= cand_pop;
      if (cand_pop) begin
        load_reading <= 1'b1;
        load_step <= '0;
        quiet <= '0;
      end else begin
        if (load_step == 2'd3) begin
          load_reading <= 1'b0;
        end
        if (load_reading) begin
          load_step <= load_step + 2'd1;
        end
        if (quiet != QUIET_MAX) begin
          quiet <= quiet + 6'd1;
        end
      end
    end
  end

  // Check the hit count and the store space of the written beat
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      beat_valid_mask[l] = list_write_word[7*l + 6];
    end
  end

  assign too_few = count_ones(beat_valid_mask) < min_hits;
  assign store = load_check && !too_few && !stored_count[8];

  always_ff @(posedge clk) begin
    if (clear) begin
      stored_count <= '0;
    end else if (store) begin
      stored_count <= stored_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_check) begin
      load_tag <= {store, 1'b0, stored_count[7:0]};
    end
  end

  // Pop at cycle 0
  always_ff @(posedge clk) begin
    if (clear) begin
      frame_active <= 1'b0;
      pop_valid <= 1'b0;
    end else if (frame_start) begin
      frame_active <= frame_go && !finish;
      pop_valid <= pop;
    end
  end

  // Take the top head at cycle 15, once the bitmap has settled
  always_ff @(posedge clk) begin
    if (frame_phase == 4'd15) begin
      top_head <= lookup_head;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_address <= top_head;
      popped_bucket <= top_bucket;
    end
  end

  assign frame_start_en = resolve_start;

  // Unlink the popped candidate at cycle 3
  assign unlink_en = pop_valid && frame_phase == 4'd3;

  // Decide at cycle 9
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      popped_valid_mask[l] = list_held_word[7*l + 6];
      stripped_word[7*l +: 7] = shared_mask[l] ? 7'd0 : list_held_word[7*l +: 7];
    end
    stripped_word[LIST_W-1:LAYERS*7] = list_held_word[LIST_W-1:LAYERS*7];
  end

  assign kept_mask = popped_valid_mask & ~shared_mask;
  assign any_shared = |shared_mask;
  assign short = count_ones(kept_mask) < min_hits;
  assign decide_en = frame_active && frame_phase == 4'd9;
  assign decide_pop = decide_en && pop_valid;
  assign hold_now = decide_pop && !any_shared && outranked;
  assign accept_now = decide_pop && !any_shared && !outranked;
  assign drop_now = decide_pop && any_shared && short;
  assign strip_now = decide_pop && any_shared && !short;
  assign strip = strip_now;

  always_ff @(posedge clk) begin
    if (clear || frame_start) begin
      accept_kept <= 1'b0;
      strip_kept <= 1'b0;
    end else if (decide_en) begin
      accept_kept <= accept_now;
      strip_kept <= strip_now;
    end
  end

  // Send an accepted track, whose words stay in the hold registers
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= accept_now;
    end
  end

  // Read hits in cycles 3 to 6 and bump them in cycles 10 to 13
  assign resolve_read_next = pop_valid && frame_phase >= 4'd2 && frame_phase <= 4'd5;
  assign bump_next = accept_now || (accept_kept && frame_phase >= 4'd10 && frame_phase <= 4'd12);

  always_ff @(posedge clk) begin
    if (clear) begin
      resolve_access <= 1'b0;
      resolve_write <= 1'b0;
    end else begin
      resolve_access <= resolve_read_next | bump_next;
      resolve_write <= bump_next;
    end
  end

  always_ff @(posedge clk) begin
    resolve_layer <= bump_next ? frame_phase[1:0] + 2'd3 : frame_phase[1:0] + 2'd2;
  end

  // Address the banks from the loaded beat or the popped hit list
  always_comb begin
    access_en = load_reading | resolve_access;
    access_write = resolve_write;
    if (load_reading) begin
      access_layer = load_step;
      access_slots = list_write_word[LAYERS*7-1:0];
    end else begin
      access_layer = resolve_layer;
      access_slots = list_held_word[LAYERS*7-1:0];
    end
  end

  // Sum kept hits, and the linear terms of all hits at load or of stripped hits
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      term_kept[b] = hit_valid[b] && !(resolving && hit_shared[b]);
      term_linear[b] = hit_valid[b] && (!resolving || hit_shared[b]);
    end
  end

  assign term_subtract = resolving;
  assign fit_tag_in = resolving ? {pop_valid, 1'b1, popped_address} : load_tag;

  // Send loaded and stripped candidates into the solver
  assign entry_valid = fit_valid && fit_tag_valid && (!fit_tag_resolve || strip_kept);
  assign fit_stage_en = entry_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 0; i < ARITHMETIC_LATENCY; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= entry_valid;
      for (int i = 1; i < ARITHMETIC_LATENCY; i++) begin
        line_valid[i] <= line_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_slot[0] <= fit_tag_slot;
    for (int i = 1; i < ARITHMETIC_LATENCY; i++) begin
      line_slot[i] <= line_slot[i-1];
    end
    zero_line[0] <= zero_det;
    for (int i = 1; i < SCORER_LATENCY; i++) begin
      zero_line[i] <= zero_line[i-1];
    end
  end

  always_comb begin
    line_busy = entry_valid;
    for (int i = 0; i < ARITHMETIC_LATENCY - 1; i++) begin
      line_busy = line_busy | line_valid[i];
    end
  end

  assign arithmetic_clock_enable = rst | line_busy;

  // Take the solver outcome. Loads have all been pushed before the engine
  // resolves, and a refit in the arithmetic keeps it resolving, so the phase
  // tells a refit from a load all along the arithmetic.
  assign solved = line_valid[SOLVER_LATENCY-1];
  assign solved_resolve = resolving;
  assign fit_score_slot = line_slot[SOLVER_LATENCY-1];
  assign cap_en = solved_resolve;
  assign refit_done = solved && solved_resolve;

  // Take the score
  assign scored = line_valid[ARITHMETIC_LATENCY-1];
  assign scored_resolve = resolving;
  assign scored_zero = zero_line[SCORER_LATENCY-1];
  assign result_en = scored && scored_resolve && !scored_zero;
  assign result_slot = line_slot[ARITHMETIC_LATENCY-1];

  always_ff @(posedge clk) begin
    if (clear) begin
      load_push_request <= 1'b0;
    end else begin
      load_push_request <= scored && !scored_resolve && !scored_zero;
    end
  end

  // The scorer still holds a load's score and bucket in the cycle of its
  // push, because loads start at least four cycles apart.
  always_ff @(posedge clk) begin
    if (scored) begin
      load_push_slot <= result_slot;
    end
  end

  // Push the previous frame's stripped candidate at cycle 11
  assign rescore_request = frame_active && frame_phase == 4'd10 && push_due;
  assign loop_push_en = rescore_request;

  // A loaded beat is written to the next free address before its checks, and
  // the next beat overwrites it if it is dropped.
  always_comb begin
    list_request_en = cand_pop | pop | strip_now;
    list_request_access = resolving | !stored_count[8];
    list_request_write = !resolving | strip_now;
    if (!resolving) begin
      list_request_address = stored_count[7:0];
      list_request_word = cand_data;
    end else begin
      list_request_address = frame_start ? top_head : popped_address;
      list_request_word = stripped_word;
    end
  end

  // Look up bucket heads and address the fit store
  always_comb begin
    if (load_push_request) begin
      lookup_bucket = bucket;
    end else if (frame_phase == 4'd9) begin
      lookup_bucket = popped_bucket;
    end else if (frame_phase == 4'd10) begin
      lookup_bucket = loop_push_bucket;
    end else begin
      lookup_bucket = top_bucket;
    end
  end

  always_comb begin
    fit_read_en = pop;
    fit_relink_en = hold_now;
    fit_store_en = load_push_request | rescore_request;
    fit_address = frame_start ? top_head : popped_address;
    if (resolving) begin
      fit_store_slot = loop_push_slot;
      fit_store_score = loop_push_score;
    end else begin
      fit_store_slot = load_push_slot;
      fit_store_score = score;
    end
  end

  // Push one cycle after the fit store request
  always_ff @(posedge clk) begin
    if (clear) begin
      push_en <= 1'b0;
    end else begin
      push_en <= fit_store_en | fit_relink_en;
    end
  end

  always_ff @(posedge clk) begin
    push_bucket <= lookup_bucket;
    push_address <= fit_relink_en ? popped_address : fit_store_address;
  end

  // Set bucket heads for pushes and unlinks
  always_comb begin
    set_en = push_en | unlink_en;
    if (unlink_en) begin
      set_bucket = popped_bucket;
      set_head = fit_read_next;
      set_occupied = fit_read_next_valid;
    end else begin
      set_bucket = push_bucket;
      set_head = push_address;
      set_occupied = 1'b1;
    end
  end

  // Count
  always_comb begin
    increment[ACCEPTED] = {1'b0, accept_now};
    increment[STRIPPED] = {1'b0, refit_done && !zero_det};
    increment[DROPPED] = 2'(drop_now) + 2'(refit_done && zero_det);
    increment[LOAD_DROPPED] = 2'(load_check && too_few) + 2'(solved && !solved_resolve && zero_det);
    increment[ZERO_DET] = {1'b0, solved && zero_det};
    increment[OVERFLOW] = {1'b0, load_check && !too_few && stored_count[8]};
    increment[DECISIONS] = {1'b0, accept_now | drop_now | strip_now};
    increment[HOLDS] = {1'b0, hold_now};
  end

  // Add the increments a cycle later, off the decision path
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        increment_kept[i] <= '0;
        count[i] <= '0;
      end else begin
        increment_kept[i] <= increment[i];
        count[i] <= count[i] + COUNT_W'(increment_kept[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counters[COUNT_W*i +: COUNT_W] = count[i];
    end
  end

endmodule
