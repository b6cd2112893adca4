module score_array #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              det_valid,
  input  logic [15:0]       det_doppler,
  input  logic [2:0][11:0]  det_cosine,
  input  logic              hyp_write,
  input  logic [3:0]        hyp_lane,
  input  logic [6:0]        hyp_number,
  input  logic              hyp_ok,
  input  logic [2:0][15:0]  hyp_velocity,
  input  logic              frame_start,
  input  logic              pass_start,
  input  logic              pass_end,
  output logic              pass_done,
  input  logic [3:0]        rshift,
  input  logic [15:0]       move_threshold,
  input  logic              table_write,
  input  logic [6:0]        table_address,
  input  logic [7:0]        table_data,
  output logic              best_found,
  output logic [6:0]        best_number,
  output logic [2:0][15:0]  best_velocity,
  output logic [17:0]       best_score,
  output logic [10:0]       best_inliers
);

  // the last lane's final accumulation is this many cycles after pass_end
  localparam int DRAIN = LANES + 5;

  // input registers
  logic              input_valid;
  logic [15:0]       input_doppler;
  logic [2:0][11:0]  input_cosine;
  logic              input_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= det_valid;
    end
  end

  clock_gate u_cg_input (
    .clk         (clk),
    .enable      (det_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_doppler <= det_doppler;
    input_cosine <= det_cosine;
  end

  // hypothesis writes
  logic [LANES-1:0]  pending_load_ahead;
  logic [LANES-1:0]  pending_load;
  logic [6:0]        write_number;
  logic              write_ok;
  logic [2:0][15:0]  write_velocity;
  logic              write_clock;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pending_load_ahead[k] = hyp_write && hyp_lane == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_load <= '0;
    end else begin
      pending_load <= pending_load_ahead;
    end
  end

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (hyp_write | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_number <= hyp_number;
    write_ok <= hyp_ok;
    write_velocity <= hyp_velocity;
  end

  // pass sequence
  logic        pass_start_delayed;
  logic        frame_start_delayed;
  logic        draining;
  logic [4:0]  drain_count;
  logic        shift_ahead;
  logic        shift;
  logic        done_ahead;
  logic        active_load_ahead;
  logic        active_load;
  logic        best_enable;

  assign shift_ahead = draining && drain_count >= 5'(DRAIN - 1) && drain_count <= 5'(DRAIN + LANES - 2);
  assign done_ahead = draining && drain_count == 5'(DRAIN + LANES - 1);
  assign active_load_ahead = pass_start | shift_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_start_delayed <= 1'b0;
      frame_start_delayed <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      shift <= 1'b0;
      pass_done <= 1'b0;
      active_load <= 1'b0;
      best_enable <= 1'b0;
    end else begin
      pass_start_delayed <= pass_start;
      frame_start_delayed <= frame_start;
      if (pass_end) begin
        draining <= 1'b1;
        drain_count <= '0;
      end else if (done_ahead) begin
        draining <= 1'b0;
      end else if (draining) begin
        drain_count <= drain_count + 5'd1;
      end
      shift <= shift_ahead;
      pass_done <= done_ahead;
      active_load <= active_load_ahead;
      best_enable <= frame_start | shift_ahead;
    end
  end

  // lane chain, index 0 feeds lane 0
  logic [LANES:0]             chain_valid;
  logic [LANES:0][15:0]       chain_doppler;
  logic [LANES:0][2:0][11:0]  chain_cosine;
  logic [LANES:0][6:0]        chain_number;
  logic [LANES:0]             chain_ok;
  logic [LANES:0][2:0][15:0]  chain_velocity;
  logic [LANES:0][17:0]       chain_score;
  logic [LANES:0][10:0]       chain_inliers;

  assign chain_valid[0] = input_valid;
  assign chain_doppler[0] = input_doppler;
  assign chain_cosine[0] = input_cosine;
  assign chain_number[0] = '0;
  assign chain_ok[0] = 1'b0;
  assign chain_velocity[0] = '0;
  assign chain_score[0] = '0;
  assign chain_inliers[0] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic valid_ahead;

    if (k == 0) begin : g_first
      assign valid_ahead = det_valid;
    end else begin : g_next
      assign valid_ahead = chain_valid[k-1];
    end

    score_lane u_lane (
      .clk                  (clk),
      .reset                (reset),
      .test_enable          (test_enable),
      .upstream_valid_ahead (valid_ahead),
      .upstream_valid       (chain_valid[k]),
      .upstream_doppler     (chain_doppler[k]),
      .upstream_cosine      (chain_cosine[k]),
      .det_valid            (chain_valid[k+1]),
      .det_doppler          (chain_doppler[k+1]),
      .det_cosine           (chain_cosine[k+1]),
      .pending_load_ahead   (pending_load_ahead[k]),
      .pending_load         (pending_load[k]),
      .hyp_number           (write_number),
      .hyp_ok               (write_ok),
      .hyp_velocity         (write_velocity),
      .pass_start           (pass_start_delayed),
      .shift                (shift),
      .active_load_ahead    (active_load_ahead),
      .active_load          (active_load),
      .upstream_number      (chain_number[k]),
      .upstream_ok          (chain_ok[k]),
      .upstream_velocity    (chain_velocity[k]),
      .upstream_score       (chain_score[k]),
      .upstream_inliers     (chain_inliers[k]),
      .number               (chain_number[k+1]),
      .ok                   (chain_ok[k+1]),
      .velocity             (chain_velocity[k+1]),
      .score                (chain_score[k+1]),
      .inliers              (chain_inliers[k+1]),
      .rshift               (rshift),
      .move_threshold       (move_threshold),
      .table_write          (table_write),
      .table_address        (table_address),
      .table_data           (table_data)
    );
  end

  // best select on the scores leaving the last lane
  logic  better;
  logic  best_clock;

  always_comb begin
    better = 1'b0;
    if (chain_ok[LANES]) begin
      if (!best_found || chain_score[LANES] > best_score) begin
        better = 1'b1;
      end else if (chain_score[LANES] == best_score && chain_number[LANES] < best_number) begin
        better = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_start_delayed) begin
      best_found <= 1'b0;
    end else if (shift && better) begin
      best_found <= 1'b1;
    end
  end

  clock_gate u_cg_best (
    .clk         (clk),
    .enable      (best_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (reset || frame_start_delayed) begin
      best_number <= '0;
      best_velocity <= '0;
      best_score <= '0;
      best_inliers <= '0;
    end else if (shift && better) begin
      best_number <= chain_number[LANES];
      best_velocity <= chain_velocity[LANES];
      best_score <= chain_score[LANES];
      best_inliers <= chain_inliers[LANES];
    end
  end

  // a pass must not start before the previous one is merged
  assert property (@(posedge clk) disable iff (reset) !(draining && (pass_start || det_valid)));
  assert property (@(posedge clk) disable iff (reset) (shift | frame_start_delayed) |-> best_enable);

endmodule
