// Rescore loop tracker
module loop_tracker
  import as_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,

  // frame schedule
  input  logic frame_start,
  input  logic decide_en,
  input  logic strip,
  input  logic [SCORE_W-1:0] popped_score,
  output logic outranked,
  output logic [SCORE_W-1:0] loop_score,

  // refit of the stripped candidate
  input  logic refit_done,
  input  logic refit_zero_det,
  input  logic result_en,
  input  logic [1:0] result_slot,
  input  logic [SCORE_W-1:0] result_score,
  input  logic [BUCKET_W-1:0] result_bucket,

  // push back into the queue
  output logic push_due,
  output logic [1:0] push_slot,
  output logic [SCORE_W-1:0] push_score,
  output logic [BUCKET_W-1:0] push_bucket,
  input  logic push_en,

  output logic busy,
  output logic [7:0] max_loop
);

  logic in_loop;
  logic [4:0] frames;
  logic [7:0] latency;
  logic [7:0] push_latency;

  // Follow the stripped candidate. A zero determinant drops it before the
  // next frame decides.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      in_loop <= 1'b0;
    end else if (decide_en) begin
      in_loop <= strip;
    end else if (refit_done && refit_zero_det) begin
      in_loop <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_en && strip) begin
      loop_score <= popped_score;
    end
  end

  // Apply the accept rule on full scores
  assign outranked = in_loop && loop_score > popped_score;

  // Hold the result until its push
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      push_due <= 1'b0;
    end else if (result_en) begin
      push_due <= 1'b1;
    end else if (push_en) begin
      push_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_en) begin
      push_slot <= result_slot;
      push_score <= result_score;
      push_bucket <= result_bucket;
    end
  end

  assign busy = in_loop | push_due;

  // Count frame starts since the strip
  always_ff @(posedge clk) begin
    if (decide_en && strip) begin
      frames <= '0;
    end else if (frame_start && frames != 5'd31) begin
      frames <= frames + 5'd1;
    end
  end

  // Take the latency, 16 cycles for each frame start since the strip and 12
  // to the end of the push, before a new strip restarts the count
  always_comb begin
    if (frames >= 5'd16) begin
      latency = 8'd255;
    end else begin
      latency = {frames[3:0], 4'd12};
    end
  end

  always_ff @(posedge clk) begin
    if (decide_en) begin
      push_latency <= latency;
    end
  end

  // Record the largest latency
  always_ff @(posedge clk) begin
    if (rst) begin
      max_loop <= '0;
    end else if (push_en && push_latency > max_loop) begin
      max_loop <= push_latency;
    end
  end

endmodule
