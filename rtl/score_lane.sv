module score_lane (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             upstream_valid_ahead,
  input  logic             upstream_valid,
  input  logic [15:0]      upstream_doppler,
  input  logic [2:0][11:0] upstream_cosine,
  output logic             det_valid,
  output logic [15:0]      det_doppler,
  output logic [2:0][11:0] det_cosine,

  input  logic             pending_load_ahead,
  input  logic             pending_load,
  input  logic [6:0]       hyp_number,
  input  logic             hyp_ok,
  input  logic [2:0][15:0] hyp_velocity,
  input  logic             pass_start,
  input  logic             shift,
  input  logic             active_load_ahead,
  input  logic             active_load,

  input  logic [6:0]       upstream_number,
  input  logic             upstream_ok,
  input  logic [2:0][15:0] upstream_velocity,
  input  logic [17:0]      upstream_score,
  input  logic [10:0]      upstream_inliers,
  output logic [6:0]       number,
  output logic             ok,
  output logic [2:0][15:0] velocity,
  output logic [17:0]      score,
  output logic [10:0]      inliers,

  input  logic [3:0]       rshift,
  input  logic [15:0]      move_threshold,
  input  logic             table_write,
  input  logic [6:0]       table_address,
  input  logic [7:0]       table_data
);

  // must equal the latency of residual_weight
  localparam int RESIDUAL_LATENCY = 5;

  logic                          pending_ok;
  logic [6:0]                    pending_number;
  logic [2:0][15:0]              pending_velocity;
  logic                          compute_valid;
  logic [RESIDUAL_LATENCY-2:0]   residual_track;
  logic                          accumulate_enable;
  logic                          lane_enable;
  logic                          lane_clock;
  logic                          detection_clock;
  logic                          pending_clock;
  logic                          active_clock;
  logic                          accumulate_clock;
  logic                          weight_valid;
  logic [7:0]                    weight;
  logic                          inlier;

  // valid bits and gate enables
  always_ff @(posedge clk) begin
    if (reset) begin
      det_valid <= 1'b0;
      compute_valid <= 1'b0;
      residual_track <= '0;
      accumulate_enable <= 1'b0;
      lane_enable <= 1'b0;
    end else begin
      det_valid <= upstream_valid;
      // the first detection of a pass can reach the lane while its pending
      // hypothesis is being made active
      if (pass_start) begin
        compute_valid <= upstream_valid & pending_ok;
      end else begin
        compute_valid <= upstream_valid & ok;
      end
      residual_track <= {residual_track[RESIDUAL_LATENCY-3:0], compute_valid};
      accumulate_enable <= residual_track[RESIDUAL_LATENCY-2] | active_load_ahead;
      lane_enable <= upstream_valid_ahead
                   | pending_load_ahead
                   | active_load_ahead
                   | residual_track[RESIDUAL_LATENCY-2];
    end
  end

  // hypothesis flags
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_ok <= 1'b0;
      ok <= 1'b0;
    end else begin
      if (pending_load) begin
        pending_ok <= hyp_ok;
      end else if (pass_start) begin
        pending_ok <= 1'b0;
      end
      if (pass_start) begin
        ok <= pending_ok;
      end else if (shift) begin
        ok <= upstream_ok;
      end
    end
  end

  // clock gates
  clock_gate u_cg_lane (
    .clk         (clk),
    .enable      (lane_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (lane_clock)
  );

  clock_gate u_cg_detection (
    .clk         (lane_clock),
    .enable      (upstream_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (detection_clock)
  );

  clock_gate u_cg_pending (
    .clk         (lane_clock),
    .enable      (pending_load | reset),
    .test_enable (test_enable),
    .gated_clk   (pending_clock)
  );

  clock_gate u_cg_active (
    .clk         (lane_clock),
    .enable      (active_load | reset),
    .test_enable (test_enable),
    .gated_clk   (active_clock)
  );

  clock_gate u_cg_accumulate (
    .clk         (lane_clock),
    .enable      (accumulate_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clock)
  );

  // detection forwarding
  always_ff @(posedge detection_clock) begin
    det_doppler <= upstream_doppler;
    det_cosine <= upstream_cosine;
  end

  // pending hypothesis
  always_ff @(posedge pending_clock) begin
    pending_number <= hyp_number;
    pending_velocity <= hyp_velocity;
  end

  // active hypothesis, loaded at pass start or shifted out
  always_ff @(posedge active_clock) begin
    if (pass_start) begin
      number <= pending_number;
      velocity <= pending_velocity;
    end else begin
      number <= upstream_number;
      velocity <= upstream_velocity;
    end
  end

  residual_weight u_residual_weight (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .in_valid       (compute_valid),
    .in_doppler     (det_doppler),
    .in_cosine      (det_cosine),
    .velocity       (velocity),
    .velocity_valid (ok),
    .rshift         (rshift),
    .move_threshold (move_threshold),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .out_valid      (weight_valid),
    .out_residual   (),
    .out_weight     (weight),
    .out_inlier     (inlier)
  );

  // score accumulation
  always_ff @(posedge accumulate_clock) begin
    if (reset || pass_start) begin
      score <= '0;
      inliers <= '0;
    end else if (shift) begin
      score <= upstream_score;
      inliers <= upstream_inliers;
    end else begin
      score <= score + {10'd0, weight};
      inliers <= inliers + {10'd0, inlier};
    end
  end

  // every load needs its gates open
  assert property (@(posedge clk) disable iff (reset) weight_valid |-> accumulate_enable);
  assert property (@(posedge clk) disable iff (reset) (upstream_valid | pending_load | active_load | accumulate_enable) |-> lane_enable);

endmodule
