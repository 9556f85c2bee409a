// Configuration and snapshot crossing
module config_sync
  import as_pkg::*;
#(
  parameter int SNAPSHOT_W = 32
) (
  // APB side
  input  logic apb_clk,
  input  logic apb_rst,
  input  logic commit_start,
  input  logic [CONFIG_W-1:0] committed_set,
  output logic commit_busy,
  output logic core_ready,
  output logic snapshot_valid,
  input  logic snapshot_request,
  output logic snapshot_answer,

  // core side
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic apb_rst_core,
  input  logic apply_allowed,
  output logic [CONFIG_W-1:0] config_set,
  output logic config_valid,
  input  logic [3:0] frame_phase,
  input  logic [SNAPSHOT_W-1:0] counters,
  output logic [SNAPSHOT_W-1:0] snapshot
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_t;

  typedef enum logic [1:0] {
    TAKE_IDLE,
    TAKE_APPLY,
    TAKE_ANSWER
  } take_t;

  logic commit_request;
  logic commit_answer;
  logic commit_request_core;
  logic commit_answer_core;
  logic snapshot_request_core;
  logic snapshot_answer_core;
  logic snapshot_taken;
  logic commit_seen;
  logic snapshot_seen;

  // Synchronize both ways through flops without reset, so that after either
  // reset alone they still show the other side's state in the first cycle,
  // and nothing but the next stage sits behind a first stage.
  sync_2ff #(
    .WIDTH(4)
  ) u_sync_apb (
    .clk(apb_clk),
    .rst(1'b0),
    .d({commit_answer_core, config_valid, snapshot_answer_core, snapshot_taken}),
    .q({commit_answer, core_ready, snapshot_answer, snapshot_valid})
  );

  sync_2ff #(
    .WIDTH(2)
  ) u_sync_core (
    .clk(core_clk),
    .rst(1'b0),
    .d({commit_request, snapshot_request}),
    .q({commit_request_core, snapshot_request_core})
  );

  // Send the committed set on a commit, and again whenever the core has
  // lost its configuration to a core reset
  send_t send_state;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      send_state <= SEND_IDLE;
      commit_request <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (!commit_answer && (commit_start || !core_ready)) begin
            commit_request <= 1'b1;
            send_state <= SEND_REQUEST;
          end
        end
        SEND_REQUEST: begin
          if (commit_answer) begin
            commit_request <= 1'b0;
            send_state <= SEND_RELEASE;
          end
        end
        SEND_RELEASE: begin
          if (!commit_answer) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          commit_request <= 1'b0;
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  assign commit_busy = send_state != SEND_IDLE || commit_answer || !core_ready;

  // Ignore both requests while the APB reset pin is low. At power-up the core
  // can leave reset before the APB flops have taken their reset values, and
  // must not take their unknown request for a transfer.
  assign commit_seen = commit_request_core && !apb_rst_core;
  assign snapshot_seen = snapshot_request_core && !apb_rst_core;

  // Capture the set as soon as the request is seen, and answer once it is
  // applied between events
  take_t take_state;
  logic staged;
  logic staging_load;
  logic config_load;
  logic config_clock_enable;
  logic staging_clk;
  logic config_clk;
  logic [CONFIG_W-1:0] staging;

  assign staging_load = take_state == TAKE_IDLE && commit_seen;
  assign config_load = staged && apply_allowed;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      take_state <= TAKE_IDLE;
      commit_answer_core <= 1'b0;
      staged <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (config_load) begin
        config_valid <= 1'b1;
        staged <= 1'b0;
      end
      case (take_state)
        TAKE_IDLE: begin
          if (commit_seen) begin
            staged <= 1'b1;
            take_state <= TAKE_APPLY;
          end
        end
        TAKE_APPLY: begin
          if (!commit_seen) begin
            take_state <= TAKE_IDLE;
          end else if (!staged) begin
            commit_answer_core <= 1'b1;
            take_state <= TAKE_ANSWER;
          end
        end
        TAKE_ANSWER: begin
          if (!commit_seen) begin
            commit_answer_core <= 1'b0;
            take_state <= TAKE_IDLE;
          end
        end
        default: begin
          commit_answer_core <= 1'b0;
          take_state <= TAKE_IDLE;
        end
      endcase
    end
  end

  // Clock the wide words only when they load. Their data or enable lies on a
  // crossing's bounded path, where synthesis keeps an enable multiplexer and
  // infers no gate, so the gates are placed here. The core reset opens the
  // configuration gate, so that the reset reaches those flops.
  assign config_clock_enable = core_rst | config_load;

  clock_gate u_staging_gate (
    .clk(core_clk),
    .enable(staging_load),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  clock_gate u_config_gate (
    .clk(core_clk),
    .enable(config_clock_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= committed_set;
  end

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      config_set <= '0;
    end else begin
      config_set <= staging;
    end
  end

  // Copy every counter at the next frame boundary
  // Take a request only once it has been seen low after a core reset. A
  // request raised before a short core reset can still be high when the core
  // leaves it, and the APB side has already ended that write with an error.
  logic snapshot_armed;
  logic snapshot_load;
  logic snapshot_clock_enable;
  logic snapshot_clk;

  assign snapshot_load = snapshot_seen && snapshot_armed && config_valid && !snapshot_answer_core
    && frame_phase == 4'd0;

  // Clear the valid flag a cycle after config_valid, so that the APB side
  // never sees it fall before CORE_READY and never reads a refused snapshot
  // as zero without an error.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snapshot_armed <= 1'b0;
      snapshot_answer_core <= 1'b0;
      if (!config_valid) begin
        snapshot_taken <= 1'b0;
      end
    end else if (!snapshot_seen) begin
      snapshot_armed <= 1'b1;
      snapshot_answer_core <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_answer_core <= 1'b1;
      snapshot_taken <= 1'b1;
    end
  end

  // Clock the snapshot words only when they load. They keep their value
  // through a core reset, so that they change only while the request is up,
  // and the APB side reads them as zero while the valid flag is low.
  assign snapshot_clock_enable = snapshot_load;

  clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(snapshot_clock_enable),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

endmodule
