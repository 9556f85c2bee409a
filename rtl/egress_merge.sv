// Egress merge
module egress_merge
  import as_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_stream,
  input  logic scan_en,

  // event
  input  logic event_open,
  input  logic event_parity,
  input  logic cands_done,
  output logic event_end,
  output logic [COUNT_W-1:0] events,

  // engines
  input  logic [ENGINES-1:0] trk_valid,
  input  logic [ENGINES-1:0][LIST_W-1:0] trk_data,
  input  logic [ENGINES-1:0][TUSER_W-1:0] trk_user,
  output logic [ENGINES-1:0] trk_full,
  input  logic [ENGINES-1:0] done,

  // track stream
  output logic trk_tvalid,
  input  logic trk_tready,
  output logic [CAND_W-1:0] trk_tdata,
  output logic [TUSER_W-1:0] trk_tuser,
  output logic trk_tlast
);

  localparam int WORD_W = CAND_W + TUSER_W;
  localparam int BEAT_W = WORD_W + 1;

  // Root clock gate
  logic gate_enable;
  logic gated_clk;
  logic [ENGINES-1:0] fifo_empty;

  always_ff @(posedge clk) begin
    gate_enable <= rst || rst_stream || event_open || (|trk_valid) || !(&fifo_empty);
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Track FIFOs
  // A FIFO keeps the score, count, slots and ID. Its tracks carry its own
  // engine's sector, and the event's parity, which stays still from the
  // event's first hit until the trailer, and so until every FIFO has drained.
  logic [ENGINES-1:0] fifo_pop;
  logic [ENGINES-1:0][WORD_W-1:0] fifo_word;

  for (genvar e = 0; e < ENGINES; e++) begin : g_fifo
    logic [LIST_W-1:0] kept;

    small_fifo #(
      .WIDTH(TUSER_W + LIST_W),
      .DEPTH(4)
    ) u_fifo (
      .clk(gated_clk),
      .rst(rst),
      .push(trk_valid[e]),
      .push_data({trk_user[e], trk_data[e]}),
      .pop(fifo_pop[e]),
      .pop_data({fifo_word[e][WORD_W-1:CAND_W], kept}),
      .empty(fifo_empty[e]),
      .full(trk_full[e])
    );

    assign fifo_word[e][CAND_W-1:0] = {event_parity, 3'(e), kept};
  end

  // Pick the next engine round robin
  logic out_ready;
  logic [ENGINES-1:0] waiting;
  logic [ENGINES-1:0] masked;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] priority_mask;
  logic take_track;

  assign waiting = ~fifo_empty;
  assign masked = waiting & priority_mask;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (waiting & (~waiting + 1'b1));
  assign take_track = out_ready && waiting != '0;
  assign fifo_pop = take_track ? grant : '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (take_track) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // Select the granted word
  logic [WORD_W-1:0] track_word;

  always_comb begin
    track_word = '0;
    for (int e = 0; e < ENGINES; e++) begin
      track_word |= grant[e] ? fifo_word[e] : '0;
    end
  end

  // Send the trailer once every engine is done and every FIFO has drained.
  // A push in the same cycle as done still holds it back for a cycle.
  logic trailer_sent;
  logic take_trailer;
  logic [11:0] track_count;
  logic [BEAT_W-1:0] trailer_beat;

  assign take_trailer = out_ready && !trailer_sent && cands_done && (&done)
    && waiting == '0 && trk_valid == '0;
  assign trailer_beat = {1'b1, {TUSER_W{1'b0}}, event_parity, 3'b000, track_count, 112'b0};

  always_ff @(posedge gated_clk) begin
    if (rst || event_end) begin
      trailer_sent <= 1'b0;
      track_count <= '0;
    end else begin
      if (take_trailer) begin
        trailer_sent <= 1'b1;
      end
      if (take_track) begin
        track_count <= track_count + 12'd1;
      end
    end
  end

  // Output register and skid
  logic push;
  logic [BEAT_W-1:0] push_beat;
  logic skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic [BEAT_W-1:0] next_beat;
  logic advance;

  assign out_ready = !skid_valid && !rst_stream;
  assign push = take_track || take_trailer;
  assign push_beat = take_trailer ? trailer_beat : {1'b0, track_word};
  assign next_beat = skid_valid ? skid_beat : push_beat;
  assign advance = !trk_tvalid || trk_tready;

  always_ff @(posedge clk) begin
    if (rst_stream) begin
      trk_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      trk_tvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Let trk_tready select only the load of the output register, since it
  // arrives late and fans out to every output bit. The skid follows the
  // push while it is empty. A push comes only while the root gate's enable
  // is up, so the data bits and the skid load only then or with a beat in
  // the skid, and stay clocked off between events. Their enables are kept
  // to flops, since synthesis infers no gate for a late enable.
  logic beat_possible;

  assign beat_possible = skid_valid || gate_enable;

  always_ff @(posedge clk) begin
    if (advance) begin
      trk_tlast <= next_beat[BEAT_W-1];
    end
    if (advance && beat_possible) begin
      {trk_tuser, trk_tdata} <= next_beat[WORD_W-1:0];
    end
    if (!skid_valid && gate_enable) begin
      skid_beat <= push_beat;
    end
  end

  // Mark the trailer taken
  always_ff @(posedge clk) begin
    if (rst) begin
      event_end <= 1'b0;
    end else begin
      event_end <= trk_tvalid && trk_tready && trk_tlast;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      events <= '0;
    end else if (event_end) begin
      events <= events + 1'b1;
    end
  end

endmodule
