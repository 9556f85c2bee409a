// Sector engine
module sector_engine
  import as_pkg::*;
#(
  parameter int ENGINE_ID = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0] frame_phase,
  input  logic [CONFIG_W-1:0] config_set,
  input  logic hit_phase,
  input  logic hit_we,
  input  logic [1:0] hit_bank,
  input  logic [7:0] hit_addr,
  input  logic [31:0] hit_yz,
  input  logic cand_valid,
  input  logic [LIST_W-1:0] cand_data,
  output logic cand_pop,
  input  logic cands_done,
  output logic done,
  input  logic event_end,
  input  logic trk_full,
  output logic trk_valid,
  output logic [LIST_W-1:0] trk_data,
  output logic [TUSER_W-1:0] trk_user,
  output logic [8*COUNT_W-1:0] counters,
  output logic [7:0] max_loop
);

  logic engine_clk;
  logic term_clk;
  logic arithmetic_clk;
  logic clock_enable;
  logic term_clock_enable;
  logic arithmetic_clock_enable;

  logic [4:0] min_hits;
  logic [1:0] share_limit;
  logic [7:0] w_hit;
  logic [7:0] w_hole;
  logic [7:0] w_chi;
  logic [7:0] radius [LAYERS];
  logic resolving;

  logic top_valid;
  logic [BUCKET_W-1:0] top_bucket;
  logic set_en;
  logic [BUCKET_W-1:0] set_bucket;
  logic [7:0] set_head;
  logic set_occupied;
  logic [BUCKET_W-1:0] lookup_bucket;
  logic [7:0] lookup_head;
  logic lookup_valid;

  logic list_request_en;
  logic list_request_access;
  logic list_request_write;
  logic [7:0] list_request_address;
  logic [LIST_W-1:0] list_request_word;
  logic [LIST_W-1:0] list_write_word;
  logic [LIST_W-1:0] list_held_word;

  logic fit_read_en;
  logic fit_relink_en;
  logic [7:0] fit_address;
  logic fit_store_en;
  logic [1:0] fit_store_slot;
  logic [SCORE_W-1:0] fit_store_score;
  logic [7:0] fit_store_address;
  logic fit_stage_en;
  logic [1:0] fit_score_slot;
  logic [7:0] read_next;
  logic read_next_valid;
  logic [3:0] held_count;
  logic [SCORE_W-1:0] held_score;
  logic [SY_W-1:0] held_sy;
  logic [SXY_W-1:0] held_sxy;
  logic [SY_W-1:0] held_sz;
  logic [SXY_W-1:0] held_sxz;

  logic access_en;
  logic access_write;
  logic [1:0] access_layer;
  logic [LAYERS*7-1:0] access_slots;
  logic keep_en;
  logic hit_read;
  logic [1:0] hit_layer;
  logic [3:0] hit_valid;
  logic [3:0] hit_shared;
  logic [3:0][15:0] hit_y;
  logic [3:0][15:0] hit_z;
  logic [LAYERS-1:0] shared_mask;

  logic [3:0][7:0] term_x;
  logic [3:0][7:0] x_out;
  logic [3:0][15:0] xx;
  logic [3:0][15:0] y_out;
  logic [3:0][23:0] xy;
  logic [3:0][31:0] yy;
  logic [3:0][15:0] z_out;
  logic [3:0][23:0] xz;
  logic [3:0][31:0] zz;
  logic [3:0] term_kept;
  logic [3:0] term_linear;
  logic term_subtract;
  logic [9:0] fit_tag_in;

  logic fit_valid;
  logic [9:0] fit_tag;
  logic [4:0] n;
  logic [SX_W-1:0] sx;
  logic [SXX_W-1:0] sxx;
  logic [SY_W-1:0] sy;
  logic [SXY_W-1:0] sxy;
  logic [SYY_W-1:0] syy;
  logic [SY_W-1:0] sz;
  logic [SXY_W-1:0] sxz;
  logic [SYY_W-1:0] szz;
  logic [LAYERS-1:0] kept_mask;
  logic [4:0] score_count;
  logic [LAYERS-1:0] score_kept_mask;

  logic solved;
  logic zero_det;
  logic [61:0] n_y;
  logic [61:0] n_z;
  logic [4:0] shift;
  logic [15:0] recip;
  logic cap_en;
  logic [CHI_W-1:0] chi_unused;
  logic [SCORE_W-1:0] score;
  logic [BUCKET_W-1:0] bucket;

  logic frame_start_en;
  logic decide_en;
  logic strip;
  logic outranked;
  logic [SCORE_W-1:0] loop_score;
  logic refit_done;
  logic result_en;
  logic [1:0] result_slot;
  logic push_due;
  logic [1:0] loop_push_slot;
  logic [SCORE_W-1:0] loop_push_score;
  logic [BUCKET_W-1:0] loop_push_bucket;
  logic loop_push_en;
  logic loop_busy;

  // Configuration fields
  assign min_hits = config_set[4:0];
  assign share_limit = config_set[6:5];
  assign w_hit = config_set[14:7];
  assign w_hole = config_set[22:15];
  assign w_chi = config_set[30:23];

  for (genvar l = 0; l < LAYERS; l++) begin : g_radius
    assign radius[l] = config_set[31 + RADIUS_W*l +: RADIUS_W];
  end

  // Gate the engine, and below it the term units and the solver with the
  // scorer. Those are plain pipelines, so their clocks run only while hits are
  // read or a candidate is inside, and stop between candidates.
  clock_gate u_root_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  clock_gate u_term_gate (
    .clk(engine_clk),
    .enable(term_clock_enable),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  clock_gate u_arithmetic_gate (
    .clk(engine_clk),
    .enable(arithmetic_clock_enable),
    .test_enable(scan_en),
    .gated_clk(arithmetic_clk)
  );

  engine_control u_control (
    .clk(engine_clk),
    .rst(rst),
    .frame_phase(frame_phase),
    .min_hits(min_hits),
    .hit_phase(hit_phase),
    .event_end(event_end),
    .resolving(resolving),
    .clock_enable(clock_enable),
    .term_clock_enable(term_clock_enable),
    .arithmetic_clock_enable(arithmetic_clock_enable),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_pop(cand_pop),
    .cands_done(cands_done),
    .done(done),
    .trk_full(trk_full),
    .trk_valid(trk_valid),
    .counters(counters),
    .top_valid(top_valid),
    .top_bucket(top_bucket),
    .set_en(set_en),
    .set_bucket(set_bucket),
    .set_head(set_head),
    .set_occupied(set_occupied),
    .lookup_bucket(lookup_bucket),
    .lookup_head(lookup_head),
    .list_request_en(list_request_en),
    .list_request_access(list_request_access),
    .list_request_write(list_request_write),
    .list_request_address(list_request_address),
    .list_request_word(list_request_word),
    .list_write_word(list_write_word),
    .list_held_word(list_held_word),
    .fit_read_en(fit_read_en),
    .fit_relink_en(fit_relink_en),
    .fit_address(fit_address),
    .fit_store_en(fit_store_en),
    .fit_store_slot(fit_store_slot),
    .fit_store_score(fit_store_score),
    .fit_store_address(fit_store_address),
    .fit_stage_en(fit_stage_en),
    .fit_score_slot(fit_score_slot),
    .fit_read_next(read_next),
    .fit_read_next_valid(read_next_valid),
    .access_en(access_en),
    .access_write(access_write),
    .access_layer(access_layer),
    .access_slots(access_slots),
    .keep_en(keep_en),
    .hit_valid(hit_valid),
    .hit_shared(hit_shared),
    .shared_mask(shared_mask),
    .term_kept(term_kept),
    .term_linear(term_linear),
    .term_subtract(term_subtract),
    .fit_tag_in(fit_tag_in),
    .fit_valid(fit_valid),
    .fit_tag_valid(fit_tag[9]),
    .fit_tag_resolve(fit_tag[8]),
    .fit_tag_slot(fit_tag[1:0]),
    .zero_det(zero_det),
    .score(score),
    .bucket(bucket),
    .cap_en(cap_en),
    .frame_start_en(frame_start_en),
    .decide_en(decide_en),
    .strip(strip),
    .outranked(outranked),
    .refit_done(refit_done),
    .result_en(result_en),
    .result_slot(result_slot),
    .push_due(push_due),
    .loop_push_slot(loop_push_slot),
    .loop_push_score(loop_push_score),
    .loop_push_bucket(loop_push_bucket),
    .loop_push_en(loop_push_en),
    .loop_busy(loop_busy)
  );

  bucket_queue u_queue (
    .clk(engine_clk),
    .rst(rst),
    .clear(event_end),
    .top_valid(top_valid),
    .top_bucket(top_bucket),
    .set_en(set_en),
    .set_bucket(set_bucket),
    .set_head(set_head),
    .set_occupied(set_occupied),
    .lookup_bucket(lookup_bucket),
    .lookup_head(lookup_head),
    .lookup_valid(lookup_valid)
  );

  candidate_store u_lists (
    .clk(engine_clk),
    .rst(rst),
    .request_en(list_request_en),
    .request_access(list_request_access),
    .request_write(list_request_write),
    .request_address(list_request_address),
    .request_word(list_request_word),
    .write_word(list_write_word),
    .held_word(list_held_word)
  );

  fit_store u_fits (
    .clk(engine_clk),
    .rst(rst),
    .read_en(fit_read_en),
    .relink_en(fit_relink_en),
    .address(fit_address),
    .store_en(fit_store_en),
    .store_slot(fit_store_slot),
    .store_score(fit_store_score),
    .link_next(lookup_head),
    .link_next_valid(lookup_valid),
    .store_address(fit_store_address),
    .stage_en(fit_stage_en),
    .stage_slot(fit_tag[1:0]),
    .stage_address(fit_tag[7:2]),
    .stage_count(n),
    .stage_kept_mask(kept_mask),
    .stage_sy(sy),
    .stage_sxy(sxy),
    .stage_sz(sz),
    .stage_sxz(sxz),
    .score_slot(fit_score_slot),
    .score_count(score_count),
    .score_kept_mask(score_kept_mask),
    .read_next(read_next),
    .read_next_valid(read_next_valid),
    .held_count(held_count),
    .held_score(held_score),
    .held_sy(held_sy),
    .held_sxy(held_sxy),
    .held_sz(held_sz),
    .held_sxz(held_sxz)
  );

  // Tracks leave from the capture registers of the popped words
  assign trk_data = list_held_word;
  assign trk_user = {held_count, held_score};

  hit_store u_hits (
    .clk(engine_clk),
    .rst(rst),
    .hit_we(hit_we),
    .hit_bank(hit_bank),
    .hit_addr(hit_addr),
    .hit_yz(hit_yz),
    .access_en(access_en),
    .access_write(access_write),
    .access_layer(access_layer),
    .access_slots(access_slots),
    .keep_en(keep_en),
    .share_limit(share_limit),
    .hit_read(hit_read),
    .hit_layer(hit_layer),
    .hit_valid(hit_valid),
    .hit_shared(hit_shared),
    .hit_y(hit_y),
    .hit_z(hit_z),
    .shared_mask(shared_mask)
  );

  // Terms, one unit per bank
  for (genvar b = 0; b < 4; b++) begin : g_term
    assign term_x[b] = radius[4*b + int'(hit_layer)];

    term_unit u_term (
      .clk(term_clk),
      .x(term_x[b]),
      .y(hit_y[b]),
      .z(hit_z[b]),
      .x_out(x_out[b]),
      .xx(xx[b]),
      .y_out(y_out[b]),
      .xy(xy[b]),
      .yy(yy[b]),
      .z_out(z_out[b]),
      .xz(xz[b]),
      .zz(zz[b])
    );
  end

  fit_accumulate u_accumulate (
    .clk(engine_clk),
    .rst(rst),
    .term_read(hit_read),
    .term_layer(hit_layer),
    .term_kept(term_kept),
    .term_linear(term_linear),
    .term_subtract(term_subtract),
    .tag_in(fit_tag_in),
    .x(x_out),
    .xx(xx),
    .y(y_out),
    .xy(xy),
    .yy(yy),
    .z(z_out),
    .xz(xz),
    .zz(zz),
    .base_en(resolving),
    .base_sy(held_sy),
    .base_sxy(held_sxy),
    .base_sz(held_sz),
    .base_sxz(held_sxz),
    .fit_valid(fit_valid),
    .fit_tag(fit_tag),
    .n(n),
    .sx(sx),
    .sxx(sxx),
    .sy(sy),
    .sxy(sxy),
    .syy(syy),
    .sz(sz),
    .sxz(sxz),
    .szz(szz),
    .kept_mask(kept_mask)
  );

  // Refit and score
  fit_solver u_solver (
    .clk(arithmetic_clk),
    .start(fit_stage_en),
    .n(n),
    .sx(sx),
    .sxx(sxx),
    .sy(sy),
    .sxy(sxy),
    .syy(syy),
    .sz(sz),
    .sxz(sxz),
    .szz(szz),
    .done(solved),
    .zero_det(zero_det),
    .n_y(n_y),
    .n_z(n_z),
    .shift(shift),
    .recip(recip)
  );

  scorer u_scorer (
    .clk(arithmetic_clk),
    .start(solved),
    .n_y(n_y),
    .n_z(n_z),
    .shift(shift),
    .recip(recip),
    .n(score_count),
    .kept_mask(score_kept_mask),
    .w_hit(w_hit),
    .w_hole(w_hole),
    .w_chi(w_chi),
    .cap_en(cap_en),
    .cap(loop_score),
    .chi(chi_unused),
    .score(score),
    .bucket(bucket)
  );

  loop_tracker u_loop (
    .clk(engine_clk),
    .rst(rst),
    .clear(event_end),
    .frame_start(frame_start_en),
    .decide_en(decide_en),
    .strip(strip),
    .popped_score(held_score),
    .outranked(outranked),
    .loop_score(loop_score),
    .refit_done(refit_done),
    .refit_zero_det(zero_det),
    .result_en(result_en),
    .result_slot(result_slot),
    .result_score(score),
    .result_bucket(bucket),
    .push_due(push_due),
    .push_slot(loop_push_slot),
    .push_score(loop_push_score),
    .push_bucket(loop_push_bucket),
    .push_en(loop_push_en),
    .busy(loop_busy),
    .max_loop(max_loop)
  );

endmodule
