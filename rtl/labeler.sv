module labeler #(
  parameter int QUEUE_DEPTH      = 12,
  parameter int RESIDUAL_LATENCY = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              start,
  input  logic [10:0]       frame_size,
  input  logic [2:0][15:0]  velocity,
  input  logic [15:0]       move_threshold,
  output logic              busy,
  output logic              done,
  output logic [10:0]       static_count,

  output logic              reading,
  output logic [10:0]       read_count,
  output logic              read_done,

  output logic              low_read,
  output logic [9:0]        low_index,
  input  logic [63:0]       low_data,
  output logic              high_read,
  output logic [9:0]        high_index,
  input  logic [63:0]       high_data,

  output logic              store_request,
  output logic [9:0]        store_index,
  output logic [63:0]       store_data,

  output logic              point_valid,
  output logic [127:0]      point,
  output logic              point_last,
  input  logic              point_taken
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int HIGH_DELAY = RESIDUAL_LATENCY + 1;

  logic [10:0]            size;
  logic [2:0][15:0]       label_velocity;
  logic [15:0]            threshold;
  logic                   config_clock;

  logic [10:0]            launch_count;
  logic [CREDIT_BITS-1:0] credits;
  logic                   launch;
  logic [2:0]             low_valid_delay;
  logic [52:0]            low_register;
  logic                   low_clock;
  logic                   high_valid_pipe [HIGH_DELAY];
  logic [9:0]             high_index_pipe [HIGH_DELAY];
  logic                   flag_pipe [RESIDUAL_LATENCY];

  logic                   residual_valid;
  logic [19:0]            residual;
  logic [7:0]             unused_weight;
  logic                   inlier;
  logic [15:0]            residual_clamped;
  logic [10:0]            emit_index;
  logic [63:0]            point_position;
  logic [15:0]            point_residual;
  logic                   point_moving;
  logic                   point_flag;
  logic [9:0]             point_index;
  logic                   output_clock;

  // own copy of the frame's settings, so the next snapshot cannot reach this pass
  clock_gate u_cg_config (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (test_enable),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset) begin
      size           <= 11'd0;
      label_velocity <= '0;
      threshold      <= 16'd0;
    end else begin
      size           <= frame_size;
      label_velocity <= velocity;
      threshold      <= move_threshold;
    end
  end

  // low half reads, one per free place in the point queue
  assign launch = busy && (launch_count != size) && (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy            <= 1'b0;
      done            <= 1'b0;
      launch_count     <= 11'd0;
      credits         <= CREDIT_BITS'(QUEUE_DEPTH);
      low_read        <= 1'b0;
      low_index       <= 10'd0;
      low_valid_delay <= 3'd0;
      read_count      <= 11'd0;
      read_done       <= 1'b0;
    end else begin
      done      <= 1'b0;
      read_done <= 1'b0;
      if (start) begin
        busy        <= 1'b1;
        launch_count <= 11'd0;
        read_count  <= 11'd0;
      end else if (busy && (emit_index == size) && !point_valid
                   && (credits == CREDIT_BITS'(QUEUE_DEPTH))) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (launch) begin
        launch_count <= launch_count + 11'd1;
        low_index   <= launch_count[9:0];
      end
      low_read        <= launch;
      low_valid_delay <= {low_valid_delay[1:0], low_read};
      credits         <= credits - CREDIT_BITS'(launch) + CREDIT_BITS'(point_taken);
      if (high_read) begin
        read_count <= read_count + 11'd1;
        read_done  <= read_count + 11'd1 == size;
      end
    end
  end

  assign reading = busy && (read_count != size);

  // the low half is registered here, next to the multipliers of the residual
  clock_gate u_cg_low (
    .clk         (clk),
    .enable      (low_valid_delay[1] | reset),
    .test_enable (test_enable),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_register <= low_data[52:0];
  end

  // the high half is read as the residual leaves, so it needs no delay line
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < HIGH_DELAY; i++) begin
        high_valid_pipe[i] <= 1'b0;
      end
    end else begin
      high_valid_pipe[0] <= low_read;
      for (int i = 1; i < HIGH_DELAY; i++) begin
        high_valid_pipe[i] <= high_valid_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    high_index_pipe[0] <= low_index;
    for (int i = 1; i < HIGH_DELAY; i++) begin
      high_index_pipe[i] <= high_index_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    flag_pipe[0] <= low_register[52];
    for (int i = 1; i < RESIDUAL_LATENCY; i++) begin
      flag_pipe[i] <= flag_pipe[i-1];
    end
  end

  assign high_read  = high_valid_pipe[HIGH_DELAY-1];
  assign high_index = high_index_pipe[HIGH_DELAY-1];

  // residual against the frame's velocity
  residual_weight #(
    .HAS_TABLE (0)
  ) u_residual (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .in_valid       (low_valid_delay[2]),
    .in_doppler     (low_register[15:0]),
    .in_cosine      ({low_register[51:40], low_register[39:28], low_register[27:16]}),
    .velocity       (label_velocity),
    .velocity_valid (busy),
    .rshift         (4'd0),
    .move_threshold (threshold),
    .table_write    (1'b0),
    .table_address  (7'd0),
    .table_data     (8'd0),
    .out_valid      (residual_valid),
    .out_residual   (residual),
    .out_weight     (unused_weight),
    .out_inlier     (inlier)
  );

  always_comb begin
    if (residual[19:15] == 5'b00000 || residual[19:15] == 5'b11111) begin
      residual_clamped = residual[15:0];
    end else if (residual[19]) begin
      residual_clamped = 16'h8000;
    end else begin
      residual_clamped = 16'h7FFF;
    end
  end

  // point and history record
  always_ff @(posedge clk) begin
    if (reset) begin
      point_valid   <= 1'b0;
      store_request <= 1'b0;
      emit_index    <= 11'd0;
      static_count  <= 11'd0;
    end else begin
      point_valid   <= residual_valid;
      store_request <= residual_valid && inlier;
      if (start) begin
        emit_index   <= 11'd0;
        static_count <= 11'd0;
      end else if (residual_valid) begin
        emit_index <= emit_index + 11'd1;
        if (inlier) begin
          static_count <= static_count + 11'd1;
        end
      end
    end
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (residual_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    point_position <= high_data;
    point_residual <= residual_clamped;
    point_moving   <= !inlier;
    point_flag     <= flag_pipe[RESIDUAL_LATENCY-1];
    point_index    <= emit_index[9:0];
    point_last     <= emit_index == size - 11'd1;
    store_index    <= static_count[9:0];
    store_data     <= {8'd1, high_data[63:56], high_data[47:0]};
  end

  assign point = {16'd0, 6'd0, point_index, 5'd0, point_flag, 1'b0, point_moving, 8'd0,
                  point_residual, point_position};

  // the high half must arrive with its residual
  assert property (@(posedge clk) disable iff (reset) residual_valid == $past(high_read, 2));

endmodule
