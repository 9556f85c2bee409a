// APB registers
module apb_regs
  import as_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic clk,
  input  logic rst,

  // APB slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // configuration transfer
  output logic [CONFIG_W-1:0] committed_set,
  output logic commit_start,
  input  logic commit_busy,
  input  logic core_ready,
  input  logic snapshot_valid,

  // counter snapshot, held by the core
  output logic snapshot_request,
  input  logic snapshot_answer,
  input  logic [31:0] snap_cycles,
  input  logic [COUNT_W-1:0] snap_events,
  input  logic [COUNT_W-1:0] snap_bad_hits,
  input  logic [COUNT_W-1:0] snap_bad_cands,
  input  logic [COUNT_W-1:0] snap_resync_hits,
  input  logic [COUNT_W-1:0] snap_resync_cands,
  input  logic [ENGINES-1:0][8*COUNT_W-1:0] snap_engine_counters,
  input  logic [ENGINES-1:0][7:0] snap_max_loop
);

  localparam logic [31:0] ID_VALUE = 32'h7A51_0100 | 32'(ENGINES);

  // Reset values of the configuration set
  function automatic logic [CONFIG_W-1:0] default_set();
    logic [LAYERS-1:0][RADIUS_W-1:0] radii;
    for (int l = 0; l < LAYERS; l++) begin
      radii[l] = RADIUS_W'(20 + 14 * l);
    end
    return {radii, 8'd16, 8'd64, 8'd240, 2'd1, 5'd7};
  endfunction

  // Working registers
  logic [4:0] min_hits;
  logic [1:0] share_limit;
  logic [7:0] w_hit;
  logic [7:0] w_hole;
  logic [7:0] w_chi;
  logic [LAYERS-1:0][RADIUS_W-1:0] radius;
  logic [CONFIG_W-1:0] working_set;

  assign working_set = {radius, w_chi, w_hole, w_hit, share_limit, min_hits};

  // Decode the address
  logic [9:0] word;
  logic [3:0] engine;
  logic [3:0] engine_offset;
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_min_hits;
  logic is_share_limit;
  logic is_w_hit;
  logic is_w_hole;
  logic is_w_chi;
  logic is_radius;
  logic is_block_counter;
  logic is_engine_counter;
  logic is_counter;
  logic listed;

  assign word = apb_paddr[11:2];
  assign engine = {1'b0, word[6:4]};
  assign engine_offset = word[3:0];
  assign is_id = word == 10'h000;
  assign is_control = word == 10'h001;
  assign is_status = word == 10'h002;
  assign is_min_hits = word == 10'h004;
  assign is_share_limit = word == 10'h005;
  assign is_w_hit = word == 10'h006;
  assign is_w_hole = word == 10'h007;
  assign is_w_chi = word == 10'h008;
  assign is_radius = word[9:4] == 6'h01;
  assign is_block_counter = word[9:3] == 7'h08 && word[2:0] <= 3'd5;
  assign is_engine_counter = word[9:7] == 3'b001 && 32'(engine) < ENGINES && engine_offset <= 4'd8;
  assign is_counter = is_block_counter || is_engine_counter;
  assign listed = is_id || is_control || is_status || is_min_hits || is_share_limit
    || is_w_hit || is_w_hole || is_w_chi || is_radius || is_counter;

  // Select the snapshot word
  logic [ENGINES-1:0][15:0][31:0] engine_words;
  logic [31:0] counter_word;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < 8; c++) begin
        engine_words[e][c] = {16'd0, snap_engine_counters[e][c*COUNT_W +: COUNT_W]};
      end
      engine_words[e][8] = {24'd0, snap_max_loop[e]};
      for (int c = 9; c < 16; c++) begin
        engine_words[e][c] = '0;
      end
    end
  end

  always_comb begin
    counter_word = '0;
    if (is_block_counter) begin
      case (word[2:0])
        3'd0: counter_word = snap_cycles;
        3'd1: counter_word = {16'd0, snap_events};
        3'd2: counter_word = {16'd0, snap_bad_hits};
        3'd3: counter_word = {16'd0, snap_bad_cands};
        3'd4: counter_word = {16'd0, snap_resync_hits};
        default: counter_word = {16'd0, snap_resync_cands};
      endcase
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (32'(engine) == e) begin
          counter_word = engine_words[e][engine_offset];
        end
      end
    end
  end

  // Form the read word of the other registers
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (is_id) begin
      read_word = ID_VALUE;
    end else if (is_status) begin
      read_word = {29'd0, snapshot_valid, core_ready, commit_busy};
    end else if (is_min_hits) begin
      read_word = {27'd0, min_hits};
    end else if (is_share_limit) begin
      read_word = {30'd0, share_limit};
    end else if (is_w_hit) begin
      read_word = {24'd0, w_hit};
    end else if (is_w_hole) begin
      read_word = {24'd0, w_hole};
    end else if (is_w_chi) begin
      read_word = {24'd0, w_chi};
    end else if (is_radius) begin
      read_word = {24'd0, radius[word[3:0]]};
    end
  end

  // Act in the first cycle of a transfer, normally its setup cycle, so that
  // every answer is a flop by the first access cycle. A transfer whose setup
  // cycle fell in reset is taken up in its access cycle and answered a cycle
  // later. Only a snapshot waits for the core.
  logic taken;
  logic start;
  logic commit_bit;
  logic snapshot_bit;
  logic snapshot_wait;

  assign start = apb_psel && !taken;
  assign commit_bit = apb_pwrite && is_control && apb_pwdata[0];
  assign snapshot_bit = apb_pwrite && is_control && apb_pwdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      snapshot_wait <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (start) begin
      taken <= 1'b1;
      apb_prdata <= '0;
      apb_pslverr <= !listed || (commit_bit && commit_busy);
      apb_pready <= 1'b1;
      if (!apb_pwrite && is_counter) begin
        if (core_ready) begin
          apb_prdata <= snapshot_valid ? counter_word : '0;
        end else begin
          apb_pslverr <= 1'b1;
        end
      end else if (!apb_pwrite) begin
        apb_prdata <= read_word;
      end
      if (snapshot_bit) begin
        if (core_ready) begin
          apb_pready <= 1'b0;
          snapshot_wait <= 1'b1;
        end else begin
          apb_pslverr <= 1'b1;
        end
      end
    end else if (snapshot_wait) begin
      if (!core_ready) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        snapshot_wait <= 1'b0;
        snapshot_request <= 1'b0;
      end else if (snapshot_request && snapshot_answer) begin
        apb_pready <= 1'b1;
        snapshot_wait <= 1'b0;
        snapshot_request <= 1'b0;
      end else if (!snapshot_request && !snapshot_answer) begin
        snapshot_request <= 1'b1;
      end
    end else if (!apb_psel || (apb_penable && apb_pready)) begin
      taken <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Commit the working set
  assign commit_start = start && commit_bit && !commit_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed_set <= default_set();
    end else if (commit_start) begin
      committed_set <= working_set;
    end
  end

  // Write the working registers
  logic write;

  assign write = start && apb_pwrite;

  always_ff @(posedge clk) begin
    if (rst) begin
      {radius, w_chi, w_hole, w_hit, share_limit, min_hits} <= default_set();
    end else if (write) begin
      if (is_min_hits) begin
        if (apb_pwdata[4:0] < 5'd3) begin
          min_hits <= 5'd3;
        end else if (apb_pwdata[4:0] > 5'd16) begin
          min_hits <= 5'd16;
        end else begin
          min_hits <= apb_pwdata[4:0];
        end
      end
      if (is_share_limit) begin
        share_limit <= (apb_pwdata[1:0] == 2'd0) ? 2'd1 : apb_pwdata[1:0];
      end
      if (is_w_hit) begin
        w_hit <= apb_pwdata[7:0];
      end
      if (is_w_hole) begin
        w_hole <= apb_pwdata[7:0];
      end
      if (is_w_chi) begin
        w_chi <= apb_pwdata[7:0];
      end
      if (is_radius) begin
        radius[word[3:0]] <= apb_pwdata[7:0];
      end
    end
  end

endmodule
