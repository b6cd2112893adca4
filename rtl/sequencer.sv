module sequencer #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              first_beat,
  input  logic              frame_end,
  input  logic [10:0]       frame_size,
  input  logic [15:0]       frame_number,
  input  logic [15:0]       frames_started,
  input  logic              ingest_in_frame,
  input  logic              ingest_idle,
  input  logic              overflow_seen,
  input  logic              field_seen,
  output logic              table_block,

  input  logic              snapshot_done,
  input  logic [6:0]        cfg_hypotheses,
  input  logic [3:0]        cfg_passes,

  output logic [10:0]       detections,
  output logic [15:0]       frame_count,
  output logic              datapath_enable,

  output logic              stream_read,
  output logic [9:0]        stream_index,

  output logic              sample_frame_start,
  output logic              batch_start,
  output logic [6:0]        batch_first,
  output logic [3:0]        batch_count,
  input  logic              batch_busy,

  output logic              score_frame_start,
  output logic              score_pass_start,
  output logic              score_det_valid,
  output logic              score_pass_end,
  input  logic              score_pass_done,
  input  logic              best_found,
  input  logic [6:0]        best_number,
  input  logic [2:0][15:0]  best_velocity,
  input  logic [17:0]       best_score,
  input  logic [10:0]       best_inliers,
  output logic              hyp_write,
  output logic [3:0]        hyp_lane,
  output logic [6:0]        hyp_number,
  output logic              hyp_ok,
  output logic [2:0][15:0]  hyp_velocity,

  output logic              refine_pass_start,
  output logic              refine_stream_load,
  output logic              refine_det_valid,
  output logic              refine_pass_end,
  output logic [2:0][15:0]  estimate,

  input  logic              solve_valid,
  input  logic [6:0]        solve_tag,
  input  logic              solve_ok,
  input  logic [2:0][15:0]  solve_velocity,

  output logic              result_load,
  output logic [127:0]      result_record,
  input  logic              result_taken,
  input  logic              result_waiting,

  output logic [2:0][15:0]  velocity,
  output logic              label_start,
  input  logic              label_busy,
  output logic              history_start,
  input  logic              history_busy,
  output logic [15:0]       output_frame,

  output logic              table_write,
  output logic [6:0]        table_address,
  output logic [7:0]        table_data,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [11:0]       access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_read_data,

  output logic              event_frame,
  output logic              event_invalid,
  output logic              event_overflow,
  output logic              event_field
);

  localparam logic [6:0] REFINE_TAG = 7'h7F;

  typedef enum logic [3:0] {
    IDLE,
    START,
    FIRST_BATCH,
    BATCH_WAIT,
    SCORE,
    SCORE_DRAIN,
    REFINE,
    REFINE_SOLVE,
    RESULT,
    LABEL_WAIT
  } state_t;

  state_t      state;

  logic        frame_pending;
  logic        snapshot_ready;
  logic        history_due;
  logic        history_started;
  logic        result_was_taken;

  logic [6:0]  draw_next;
  logic [6:0]  solve_first;
  logic [3:0]  results_remaining;
  logic        batch_pending;
  logic        pass_finished;
  logic [6:0]  hypotheses_left;
  logic [3:0]  next_batch_count;
  logic        more_batches;
  logic        hypothesis_result;
  logic        refine_result;
  logic        stream_last;

  logic        pass_is_score;
  logic        score_read_delay;
  logic        refine_read_delay;
  logic [1:0]  score_last_delay;
  logic [2:0]  refine_last_delay;

  logic        result_ok;
  logic        scored;
  logic [3:0]  passes_done;
  logic [2:0][15:0] last_velocity;

  logic        table_load;
  logic        open_pending;
  logic        table_committed;
  logic        frame_in_progress;
  logic        table_access;

  logic        frame_timer_running;
  logic [15:0] frame_timer;
  logic [15:0] frame_cycles;
  logic        turnaround_running;
  logic        turnaround_seen;
  logic [15:0] turnaround_timer;
  logic [15:0] turnaround_largest;
  logic [15:0] turnaround;

  logic        data_clock;
  logic        timer_clock;
  logic        access_clock;

  logic [10:0] frame_size_in_use;
  logic [9:0]  last_index;
  logic        frame_go;
  logic        history_go;

  assign detections = frame_size_in_use;

  // batch arithmetic
  assign hypotheses_left   = cfg_hypotheses - draw_next;
  assign next_batch_count  = (hypotheses_left > 7'(LANES)) ? 4'(LANES) : hypotheses_left[3:0];
  assign more_batches      = draw_next < cfg_hypotheses;
  assign hypothesis_result = solve_valid && (solve_tag != REFINE_TAG);
  assign refine_result     = solve_valid && (solve_tag == REFINE_TAG);
  assign stream_last       = stream_index == last_index;

  assign frame_go   = (state == IDLE) && frame_pending && snapshot_ready && !label_busy && !label_start;
  assign history_go = history_due && !label_busy && !label_start && !history_busy && !history_start;

  // frame phases
  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= IDLE;
      datapath_enable    <= 1'b0;
      stream_read        <= 1'b0;
      stream_index       <= 10'd0;
      pass_is_score      <= 1'b0;
      sample_frame_start <= 1'b0;
      score_frame_start  <= 1'b0;
      batch_start        <= 1'b0;
      score_pass_start   <= 1'b0;
      refine_pass_start  <= 1'b0;
      result_load        <= 1'b0;
      label_start        <= 1'b0;
      draw_next          <= 7'd0;
      solve_first        <= 7'd0;
      batch_first        <= 7'd0;
      batch_count        <= 4'd0;
      results_remaining  <= 4'd0;
      batch_pending      <= 1'b0;
      pass_finished      <= 1'b0;
      result_ok          <= 1'b0;
      scored             <= 1'b0;
      passes_done        <= 4'd0;
    end else begin
      sample_frame_start <= 1'b0;
      score_frame_start  <= 1'b0;
      batch_start        <= 1'b0;
      score_pass_start   <= 1'b0;
      refine_pass_start  <= 1'b0;
      result_load        <= 1'b0;
      label_start        <= 1'b0;

      if (hypothesis_result) begin
        results_remaining <= results_remaining - 4'd1;
      end

      case (state)

        IDLE: begin
          if (frame_go) begin
            state           <= START;
            datapath_enable <= 1'b1;
          end
        end

        START: begin
          result_ok   <= 1'b0;
          scored      <= 1'b0;
          passes_done <= 4'd0;
          if (frame_size_in_use < 11'd3) begin
            state <= RESULT;
          end else begin
            state              <= FIRST_BATCH;
            sample_frame_start <= 1'b1;
            score_frame_start  <= 1'b1;
            draw_next          <= 7'd0;
          end
        end

        FIRST_BATCH: begin
          state             <= BATCH_WAIT;
          batch_start       <= 1'b1;
          batch_first       <= 7'd0;
          batch_count       <= next_batch_count;
          solve_first       <= 7'd0;
          results_remaining <= next_batch_count;
          draw_next         <= 7'(next_batch_count);
        end

        BATCH_WAIT: begin
          if (results_remaining == 4'd0) begin
            state            <= SCORE;
            score_pass_start <= 1'b1;
            stream_read      <= 1'b1;
            stream_index     <= 10'd0;
            pass_is_score    <= 1'b1;
            pass_finished    <= 1'b0;
            batch_pending    <= more_batches;
            if (more_batches) begin
              batch_start       <= 1'b1;
              batch_first       <= draw_next;
              batch_count       <= next_batch_count;
              solve_first       <= draw_next;
              results_remaining <= next_batch_count;
              draw_next         <= draw_next + 7'(next_batch_count);
            end
          end
        end

        SCORE, REFINE: begin
          if (stream_last) begin
            stream_read <= 1'b0;
            state       <= (state == SCORE) ? SCORE_DRAIN : REFINE_SOLVE;
          end else begin
            stream_index <= stream_index + 10'd1;
          end
        end

        SCORE_DRAIN: begin
          if (score_pass_done) begin
            pass_finished <= 1'b1;
          end
          if (pass_finished) begin
            if (batch_pending) begin
              if (results_remaining == 4'd0) begin
                state <= BATCH_WAIT;
              end
            end else if (!best_found) begin
              state <= RESULT;
            end else begin
              scored <= 1'b1;
              if (cfg_passes == 4'd0) begin
                result_ok <= 1'b1;
                state     <= RESULT;
              end else begin
                state             <= REFINE;
                refine_pass_start <= 1'b1;
                stream_read       <= 1'b1;
                stream_index      <= 10'd0;
                pass_is_score     <= 1'b0;
              end
            end
          end
        end

        REFINE_SOLVE: begin
          if (refine_result) begin
            if (!solve_ok) begin
              state <= RESULT;
            end else begin
              passes_done <= passes_done + 4'd1;
              if (passes_done + 4'd1 == cfg_passes) begin
                result_ok <= 1'b1;
                state     <= RESULT;
              end else begin
                state             <= REFINE;
                refine_pass_start <= 1'b1;
                stream_read       <= 1'b1;
                stream_index      <= 10'd0;
              end
            end
          end
        end

        RESULT: begin
          if (!result_waiting) begin
            state           <= LABEL_WAIT;
            result_load     <= 1'b1;
            datapath_enable <= 1'b0;
          end
        end

        LABEL_WAIT: begin
          if (result_was_taken && history_started && !history_busy && !history_start) begin
            state       <= IDLE;
            label_start <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // frame hand-over, snapshot and history pass
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_pending    <= 1'b0;
      snapshot_ready   <= 1'b0;
      history_due      <= 1'b0;
      history_start    <= 1'b0;
      history_started  <= 1'b0;
      result_was_taken <= 1'b0;
      hyp_write        <= 1'b0;
    end else begin
      history_start <= 1'b0;
      hyp_write     <= hypothesis_result;

      if (frame_end) begin
        frame_pending <= 1'b1;
      end else if (frame_go) begin
        frame_pending <= 1'b0;
      end

      if (snapshot_done) begin
        snapshot_ready <= 1'b1;
      end else if (frame_go) begin
        snapshot_ready <= 1'b0;
      end

      if (snapshot_done) begin
        history_due <= 1'b1;
      end else if (history_go) begin
        history_due     <= 1'b0;
        history_start   <= 1'b1;
        history_started <= 1'b1;
      end

      if (result_taken) begin
        result_was_taken <= 1'b1;
      end

      if (label_start) begin
        history_started  <= 1'b0;
        result_was_taken <= 1'b0;
      end
    end
  end

  // stream valid and pass end follow the read by the memory latency, and the
  // reweighting stream takes one more register because its multipliers start at once
  always_ff @(posedge clk) begin
    if (reset) begin
      score_read_delay   <= 1'b0;
      refine_read_delay  <= 1'b0;
      score_det_valid    <= 1'b0;
      refine_stream_load <= 1'b0;
      refine_det_valid   <= 1'b0;
      score_last_delay   <= 2'd0;
      refine_last_delay  <= 3'd0;
      score_pass_end     <= 1'b0;
      refine_pass_end    <= 1'b0;
    end else begin
      score_read_delay   <= stream_read && pass_is_score;
      refine_read_delay  <= stream_read && !pass_is_score;
      score_det_valid    <= score_read_delay;
      refine_stream_load <= refine_read_delay;
      refine_det_valid   <= refine_stream_load;
      score_last_delay   <= {score_last_delay[0], stream_read && pass_is_score && stream_last};
      refine_last_delay  <= {refine_last_delay[1:0], stream_read && !pass_is_score && stream_last};
      score_pass_end     <= score_last_delay[1];
      refine_pass_end    <= refine_last_delay[2];
    end
  end

  // frame data, estimate and velocities
  clock_gate u_cg_data (
    .clk         (clk),
    .enable      (datapath_enable | frame_end | history_start | reset),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (reset) begin
      frame_size_in_use <= 11'd0;
      last_index        <= 10'd0;
      last_velocity     <= '0;
      output_frame      <= 16'd0;
    end else begin
      if (frame_end) begin
        frame_size_in_use <= frame_size;
        last_index        <= 10'(frame_size - 11'd1);
      end
      if (history_start) begin
        output_frame <= frame_count;
      end
      if (state == RESULT && !result_waiting && result_ok) begin
        last_velocity <= estimate;
      end
    end
  end

  always_ff @(posedge data_clock) begin
    if (state == SCORE_DRAIN && pass_finished && !batch_pending) begin
      estimate <= best_velocity;
    end else if (state == REFINE_SOLVE && refine_result && solve_ok) begin
      estimate <= solve_velocity;
    end
    if (hypothesis_result) begin
      hyp_lane     <= 4'(solve_tag - solve_first);
      hyp_number   <= solve_tag;
      hyp_ok       <= solve_ok;
      hyp_velocity <= solve_velocity;
    end
  end

  assign velocity = last_velocity;

  // the ingest holds the number until the next frame starts, which is after this frame's label pass begins
  assign frame_count = frame_number;

  // result record
  always_comb begin
    result_record = '0;
    result_record[47:0]    = last_velocity;
    result_record[48]      = result_ok;
    result_record[55:52]   = passes_done;
    result_record[95:85]   = frame_size_in_use;
    result_record[127:112] = frame_count;
    if (scored) begin
      result_record[61:56]  = best_number[5:0];
      result_record[81:64]  = best_score;
      result_record[106:96] = best_inliers;
    end
  end

  // frame and turnaround timers
  clock_gate u_cg_timer (
    .clk         (clk),
    .enable      (frame_timer_running | first_beat | reset),
    .test_enable (test_enable),
    .gated_clk   (timer_clock)
  );

  always_ff @(posedge timer_clock) begin
    if (reset) begin
      frame_timer_running <= 1'b0;
      frame_timer         <= 16'd0;
      frame_cycles        <= 16'd0;
      turnaround_running  <= 1'b0;
      turnaround_seen     <= 1'b0;
      turnaround_timer    <= 16'd0;
      turnaround_largest  <= 16'd0;
      turnaround          <= 16'd0;
    end else begin
      // counts from the first beat at the port to the cycle the record is offered
      if (first_beat) begin
        frame_timer_running <= 1'b1;
        frame_timer         <= 16'd4;
      end else if (frame_timer != 16'hFFFF) begin
        frame_timer <= frame_timer + 16'd1;
      end

      if (turnaround_timer != 16'hFFFF) begin
        turnaround_timer <= turnaround_timer + 16'd1;
      end

      if (state == START) begin
        turnaround_running <= 1'b0;
        turnaround_seen    <= 1'b0;
        turnaround_largest <= 16'd0;
      end else if (refine_pass_end) begin
        turnaround_running <= 1'b1;
        turnaround_timer   <= 16'd2;
      end else if (refine_det_valid && turnaround_running) begin
        turnaround_running <= 1'b0;
        turnaround_seen    <= 1'b1;
        if (turnaround_timer > turnaround_largest) begin
          turnaround_largest <= turnaround_timer;
        end
      end

      if (state == RESULT && !result_waiting) begin
        frame_timer_running <= 1'b0;
        turnaround_running  <= 1'b0;
        frame_cycles        <= frame_timer;
        if (turnaround_seen) begin
          turnaround <= turnaround_largest;
        end
      end
    end
  end

  // table-load state
  assign table_block = table_load | open_pending;
  assign table_access = access_address[11:9] == 3'b010;
  assign frame_in_progress = ingest_in_frame || frame_pending || (state != IDLE && state != LABEL_WAIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_load      <= 1'b1;
      open_pending    <= 1'b0;
      table_committed <= 1'b0;
    end else begin
      if (access_valid && access_write && access_address == 12'h040) begin
        if (table_load) begin
          if (access_write_data[1]) begin
            table_load      <= 1'b0;
            table_committed <= 1'b1;
          end
        end else if (access_write_data[0]) begin
          open_pending <= 1'b1;
        end
      end else if (open_pending && ingest_idle && !frame_pending
                   && (state == IDLE || state == LABEL_WAIT)) begin
        table_load   <= 1'b1;
        open_pending <= 1'b0;
      end
    end
  end

  // core register responder
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done  <= 1'b0;
      access_error <= 1'b0;
      table_write  <= 1'b0;
    end else begin
      access_done  <= access_valid;
      access_error <= access_valid && access_write && table_access && !table_load;
      table_write  <= access_valid && access_write && table_access && table_load;
    end
  end

  clock_gate u_cg_access (
    .clk         (clk),
    .enable      (access_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    table_address    <= access_address[8:2];
    table_data       <= access_write_data[7:0];
    access_read_data <= 32'd0;
    if (!access_write) begin
      case (access_address)
        12'h044: access_read_data <= {28'd0, result_waiting, frame_in_progress, table_committed, table_load};
        12'h048: access_read_data <= {16'd0, frames_started};
        12'h04C: access_read_data <= {last_velocity[1], last_velocity[0]};
        12'h050: access_read_data <= {16'd0, last_velocity[2]};
        12'h054: access_read_data <= {16'd0, turnaround};
        12'h058: access_read_data <= {16'd0, frame_cycles};
        default: access_read_data <= 32'd0;
      endcase
    end
  end

  // a batch is drawn only after the previous one has been solved
  assert property (@(posedge clk) disable iff (reset) !(batch_start && batch_busy));

  // status events, paced for the fabric side
  event_pacer u_frame_event (
    .clk       (clk),
    .reset     (reset),
    .event_in  (result_taken),
    .event_out (event_frame)
  );

  event_pacer u_invalid_event (
    .clk       (clk),
    .reset     (reset),
    .event_in  (result_taken && !result_ok),
    .event_out (event_invalid)
  );

  event_pacer u_overflow_event (
    .clk       (clk),
    .reset     (reset),
    .event_in  (overflow_seen),
    .event_out (event_overflow)
  );

  event_pacer u_field_event (
    .clk       (clk),
    .reset     (reset),
    .event_in  (field_seen),
    .event_out (event_field)
  );

endmodule
