module sampler (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              frame_start,
  input  logic [31:0]       seed,
  input  logic [15:0]       frame_count,
  input  logic [10:0]       n_detections,
  input  logic              batch_start,
  input  logic [6:0]        batch_first,
  input  logic [3:0]        batch_count,
  output logic              batch_busy,
  output logic              read_request,
  output logic [9:0]        read_index,
  input  logic              read_grant,
  input  logic              read_data_valid,
  input  logic [63:0]       read_data,
  input  logic              hyp_ready,
  output logic              sample_valid,
  output logic [15:0]       sample_doppler,
  output logic [2:0][11:0]  sample_cosine,
  output logic              sample_last,
  output logic [6:0]        sample_tag
);

  localparam logic [31:0] TAPS       = 32'h8020_0003;
  localparam logic [31:0] ZERO_START = 32'h1D87_2B41;

  typedef enum logic [2:0] {
    IDLE,
    DRAW,
    BUMP,
    WAIT,
    READ,
    DRAIN
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [1:0]  sample_number;
  logic [1:0]  redraws;
  logic [3:0]  remaining;
  logic [6:0]  hypothesis;
  logic [1:0]  read_number;
  logic        in_flight;
  logic        last_left;
  logic [1:0]  granted;
  logic [1:0]  returned;
  logic        draw_enable;
  logic        gclk_draw;
  logic        gclk_sample;

  logic [31:0] state;
  logic [31:0] state_start;
  logic [31:0] state_next;
  logic        loaded;
  logic        candidate_valid;
  logic [9:0]  candidate;
  logic [9:0]  candidate_next;
  logic        advance;

  logic [9:0]  index [3];
  logic [9:0]  bumped;
  logic [9:0]  tested;
  logic        duplicate;
  logic [9:0]  tested_plus_one;
  logic        accept;
  logic        grant;
  logic        last_return;

  // draws
  always_comb begin
    state_next = state;
    for (int i = 0; i < 16; i++) begin
      state_next = (state_next >> 1) ^ (state_next[0] ? TAPS : 32'h0);
    end
  end

  assign state_start    = (seed ^ {16'h0, frame_count}) == 32'h0 ? ZERO_START : seed ^ {16'h0, frame_count};
  assign candidate_next = 10'((26'(state_next[15:0]) * 26'(n_detections)) >> 16);

  // the next draw waits in candidate, so every draw, kept or refused,
  // takes one cycle
  assign advance = (!candidate_valid && loaded) || (phase == DRAW && candidate_valid);

  always_ff @(posedge clk) begin
    if (frame_start) begin
      state <= state_start;
    end else if (advance) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded          <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (frame_start) begin
      loaded          <= 1'b1;
      candidate_valid <= 1'b0;
    end else if (advance) begin
      candidate_valid <= 1'b1;
    end
  end

  // duplicate test
  assign tested          = phase == BUMP ? bumped : candidate;
  assign duplicate       = (sample_number != 2'd0 && tested == index[0]) || (sample_number == 2'd2 && tested == index[1]);
  assign tested_plus_one = {1'b0, tested} + 11'd1 == n_detections ? 10'd0 : tested + 10'd1;
  assign accept          = (phase == DRAW && candidate_valid && !duplicate) || (phase == BUMP && !duplicate);
  assign grant           = read_request && read_grant;
  assign last_return     = read_data_valid && returned == 2'd2;

  // hypothesis sequence
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (batch_start) begin
          phase_next = DRAW;
        end
      end
      DRAW: begin
        if (candidate_valid && duplicate && redraws == 2'd2) begin
          phase_next = BUMP;
        end else if (accept && sample_number == 2'd2) begin
          phase_next = WAIT;
        end
      end
      BUMP: begin
        if (accept) begin
          phase_next = sample_number == 2'd2 ? WAIT : DRAW;
        end
      end
      WAIT: begin
        if (hyp_ready && !in_flight) begin
          phase_next = READ;
        end
      end
      READ: begin
        if (grant && read_number == 2'd2) begin
          phase_next = remaining == 4'd1 ? DRAIN : DRAW;
        end
      end
      DRAIN: begin
        if (sample_valid && sample_last) begin
          phase_next = IDLE;
        end
      end
      default: phase_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase         <= IDLE;
      sample_number <= 2'd0;
      redraws       <= 2'd0;
      remaining     <= 4'd0;
      hypothesis    <= 7'd0;
      read_number   <= 2'd0;
      batch_busy    <= 1'b0;
      draw_enable   <= 1'b0;
    end else begin
      phase       <= phase_next;
      draw_enable <= frame_start || phase_next == DRAW || phase_next == BUMP;

      if (batch_start && phase == IDLE) begin
        remaining  <= batch_count;
        hypothesis <= batch_first;
        batch_busy <= 1'b1;
      end else if (phase == DRAIN && sample_valid && sample_last) begin
        batch_busy <= 1'b0;
      end

      if (accept) begin
        sample_number <= sample_number == 2'd2 ? 2'd0 : sample_number + 2'd1;
        redraws       <= 2'd0;
      end else if (phase == DRAW && candidate_valid) begin
        redraws <= redraws + 2'd1;
      end

      if (grant) begin
        read_number <= read_number == 2'd2 ? 2'd0 : read_number + 2'd1;
        if (read_number == 2'd2) begin
          remaining <= remaining - 4'd1;
        end
      end

      if (last_return) begin
        hypothesis <= hypothesis + 7'd1;
      end
    end
  end

  // draw registers
  clock_gate u_cg_draw (
    .clk         (clk),
    .enable      (draw_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_draw)
  );

  always_ff @(posedge gclk_draw) begin
    if (advance) begin
      candidate <= candidate_next;
    end
    if (accept) begin
      index[sample_number] <= tested;
    end
    if (phase == DRAW || phase == BUMP) begin
      bumped <= tested_plus_one;
    end
  end

  // reads
  assign read_request = phase == READ;
  assign read_index   = read_number == 2'd2 ? index[2] : (read_number == 2'd1 ? index[1] : index[0]);

  // a new hypothesis waits until the cycle after the last sample of the
  // previous one was taken, so that a registered hyp_ready has caught up
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      last_left <= 1'b0;
      granted   <= 2'b00;
      returned  <= 2'd0;
    end else begin
      last_left <= sample_valid && sample_last;
      if (phase == WAIT && phase_next == READ) begin
        in_flight <= 1'b1;
      end else if (last_left) begin
        in_flight <= 1'b0;
      end
      granted <= {granted[0], grant};
      if (read_data_valid) begin
        returned <= returned == 2'd2 ? 2'd0 : returned + 2'd1;
      end
    end
  end

  // sample stream
  clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (granted[1] | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_sample)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_data_valid;
    end
  end

  always_ff @(posedge gclk_sample) begin
    sample_doppler   <= read_data[15:0];
    sample_cosine[0] <= read_data[27:16];
    sample_cosine[1] <= read_data[39:28];
    sample_cosine[2] <= read_data[51:40];
    sample_last      <= returned == 2'd2;
    sample_tag       <= hypothesis;
  end

  // rules
  assert property (@(posedge clk) disable iff (reset) read_data_valid == granted[1]);

endmodule
