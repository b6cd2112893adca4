module monoceros #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // a labeled point takes thirteen cycles from its read to the return of its queue place
  localparam int QUEUE_DEPTH = 13;
  localparam int RESIDUAL_LATENCY = 5;

  // resets
  logic core_reset;
  logic fabric_reset;
  logic core_reset_in_fabric;
  logic fabric_reset_in_core;

  reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset)
  );

  reset_sync u_fabric_reset (
    .clk           (hclk),
    .async_reset_n (hresetn),
    .test_mode     (test_mode),
    .reset         (fabric_reset)
  );

  sync_cell u_core_reset_in_fabric (
    .clk      (hclk),
    .async_in (core_reset),
    .sync_out (core_reset_in_fabric)
  );

  sync_cell u_fabric_reset_in_core (
    .clk      (clk),
    .async_in (fabric_reset),
    .sync_out (fabric_reset_in_core)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // configuration and register access
  logic              snapshot_done;
  logic [6:0]        cfg_hypotheses;
  logic [3:0]        cfg_passes;
  logic [31:0]       cfg_seed;
  logic [3:0]        cfg_rshift;
  logic [15:0]       cfg_move_threshold;
  logic [4:0]        cfg_pivot_shift;
  logic [15:0]       cfg_t_frame;
  logic              cfg_history;
  logic              access_valid;
  logic              access_write;
  logic [11:0]       access_address;
  logic [31:0]       access_write_data;
  logic              access_done;
  logic              access_error;
  logic [31:0]       access_read_data;
  logic              event_frame;
  logic              event_invalid;
  logic              event_overflow;
  logic              event_field;

  // ingest
  logic              ingest_ready;
  logic              table_block;
  logic              write_request;
  logic [9:0]        write_index;
  logic [127:0]      write_data;
  logic              write_grant;
  logic              first_beat;
  logic              frame_start;
  logic              frame_end;
  logic [10:0]       frame_size;
  logic [15:0]       frame_number;
  logic [15:0]       frames_started;
  logic              ingest_in_frame;
  logic              ingest_idle;
  logic              overflow_seen;
  logic              field_seen;

  // frame memory
  logic [63:0]       stream_data;
  logic [63:0]       high_data;
  logic [15:0]       det_doppler;
  logic [2:0][11:0]  det_cosine;
  logic              sample_read;
  logic [9:0]        sample_index;
  logic              sample_grant;
  logic              sample_data_valid;
  logic [63:0]       sample_data;

  // sequencer
  logic [10:0]       detections;
  logic [15:0]       frame_count;
  logic              datapath_enable;
  logic              stream_read;
  logic [9:0]        stream_index;
  logic              sample_frame_start;
  logic              batch_start;
  logic [6:0]        batch_first;
  logic [3:0]        batch_count;
  logic              score_frame_start;
  logic              score_pass_start;
  logic              score_det_valid;
  logic              score_pass_end;
  logic              score_pass_done;
  logic              best_found;
  logic [6:0]        best_number;
  logic [2:0][15:0]  best_velocity;
  logic [17:0]       best_score;
  logic [10:0]       best_inliers;
  logic              hyp_write;
  logic [3:0]        hyp_lane;
  logic [6:0]        hyp_number;
  logic              hyp_ok;
  logic [2:0][15:0]  hyp_velocity;
  logic              refine_pass_start;
  logic              refine_stream_load;
  logic [51:0]       refine_stream;
  logic [15:0]       refine_doppler;
  logic [2:0][11:0]  refine_cosine;
  logic              refine_det_valid;
  logic              refine_pass_end;
  logic [2:0][15:0]  estimate;
  logic              result_load;
  logic [127:0]      result_record;
  logic              result_taken;
  logic              result_waiting;
  logic [2:0][15:0]  velocity;
  logic              label_start;
  logic              history_start;
  logic [15:0]       output_frame;
  logic              table_write;
  logic [6:0]        table_address;
  logic [7:0]        table_data;

  // sampler, reweighting and solver
  logic              batch_busy;
  logic              hyp_ready;
  logic              sample_valid;
  logic [15:0]       sample_doppler;
  logic [2:0][11:0]  sample_cosine;
  logic              sample_last;
  logic [6:0]        sample_tag;
  logic              sys_valid;
  logic              sys_ready;
  logic [6:0]        sys_tag;
  logic [8:0][31:0]  sys_data;
  logic              solve_valid;
  logic [6:0]        solve_tag;
  logic              solve_ok;
  logic [2:0][15:0]  solve_velocity;

  // labeler, history and point stream
  logic              label_busy;
  logic              label_done;
  logic [10:0]       static_count;
  logic              label_reading;
  logic [10:0]       label_read_count;
  logic              label_read_done;
  logic              label_low_read;
  logic [9:0]        label_low_index;
  logic              label_high_read;
  logic [9:0]        label_high_index;
  logic              store_request;
  logic [9:0]        store_index;
  logic [63:0]       store_data;
  logic              label_point_valid;
  logic [127:0]      label_point;
  logic              label_point_last;
  logic              history_busy;
  logic              free_slot;
  logic              history_read;
  logic              history_read_slot;
  logic [9:0]        history_read_index;
  logic [63:0]       history_read_data;
  logic              history_write;
  logic              history_write_slot;
  logic [9:0]        history_write_index;
  logic [63:0]       history_write_data;
  logic              history_point_valid;
  logic [127:0]      history_point;
  logic              point_taken;
  logic              point_valid;
  logic              result_valid;

  // unit clocks
  logic              sampler_clock;
  logic              reweight_clock;
  logic              solver_clock;
  logic              score_clock;
  logic              labeler_clock;
  logic              history_clock;

  clock_gate u_cg_sampler (
    .clk         (clk),
    .enable      (datapath_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sampler_clock)
  );

  clock_gate u_cg_reweight (
    .clk         (clk),
    .enable      (datapath_enable | table_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (reweight_clock)
  );

  clock_gate u_cg_solver (
    .clk         (clk),
    .enable      (datapath_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (solver_clock)
  );

  clock_gate u_cg_score (
    .clk         (clk),
    .enable      (datapath_enable | table_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (score_clock)
  );

  clock_gate u_cg_labeler (
    .clk         (clk),
    .enable      (label_busy | label_start | label_done | core_reset),
    .test_enable (scan_en),
    .gated_clk   (labeler_clock)
  );

  clock_gate u_cg_history (
    .clk         (clk),
    .enable      (history_busy | history_start | label_done | core_reset),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  // west edge: detections into frame memory
  ingest u_ingest (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (ingest_ready),
    .table_block      (table_block),
    .label_reading    (label_reading),
    .label_read_count (label_read_count),
    .label_read_done  (label_read_done),
    .write_request    (write_request),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .first_beat       (first_beat),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_size       (frame_size),
    .frame_number     (frame_number),
    .frames_started   (frames_started),
    .in_frame         (ingest_in_frame),
    .idle             (ingest_idle),
    .overflow_seen    (overflow_seen),
    .field_seen       (field_seen)
  );

  assign s_axis_tready = ingest_ready & !core_reset;

  frame_memory u_frame_memory (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .pass_read         (stream_read),
    .pass_index        (stream_index),
    .label_read        (label_low_read),
    .label_index       (label_low_index),
    .label_high_read   (label_high_read),
    .label_high_index  (label_high_index),
    .stream_data       (stream_data),
    .high_data         (high_data),
    .sample_read       (sample_read),
    .sample_index      (sample_index),
    .sample_grant      (sample_grant),
    .sample_data_valid (sample_data_valid),
    .sample_data       (sample_data),
    .write_request     (write_request),
    .write_index       (write_index),
    .write_data        (write_data),
    .write_grant       (write_grant)
  );

  assign det_doppler   = stream_data[15:0];
  assign det_cosine[0] = stream_data[27:16];
  assign det_cosine[1] = stream_data[39:28];
  assign det_cosine[2] = stream_data[51:40];

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .first_beat         (first_beat),
    .frame_end          (frame_end),
    .frame_size         (frame_size),
    .frame_number       (frame_number),
    .frames_started     (frames_started),
    .ingest_in_frame    (ingest_in_frame),
    .ingest_idle        (ingest_idle),
    .overflow_seen      (overflow_seen),
    .field_seen         (field_seen),
    .table_block        (table_block),
    .snapshot_done      (snapshot_done),
    .cfg_hypotheses     (cfg_hypotheses),
    .cfg_passes         (cfg_passes),
    .detections         (detections),
    .frame_count        (frame_count),
    .datapath_enable    (datapath_enable),
    .stream_read        (stream_read),
    .stream_index       (stream_index),
    .sample_frame_start (sample_frame_start),
    .batch_start        (batch_start),
    .batch_first        (batch_first),
    .batch_count        (batch_count),
    .batch_busy         (batch_busy),
    .score_frame_start  (score_frame_start),
    .score_pass_start   (score_pass_start),
    .score_det_valid    (score_det_valid),
    .score_pass_end     (score_pass_end),
    .score_pass_done    (score_pass_done),
    .best_found         (best_found),
    .best_number        (best_number),
    .best_velocity      (best_velocity),
    .best_score         (best_score),
    .best_inliers       (best_inliers),
    .hyp_write          (hyp_write),
    .hyp_lane           (hyp_lane),
    .hyp_number         (hyp_number),
    .hyp_ok             (hyp_ok),
    .hyp_velocity       (hyp_velocity),
    .refine_pass_start  (refine_pass_start),
    .refine_stream_load (refine_stream_load),
    .refine_det_valid   (refine_det_valid),
    .refine_pass_end    (refine_pass_end),
    .estimate           (estimate),
    .solve_valid        (solve_valid),
    .solve_tag          (solve_tag),
    .solve_ok           (solve_ok),
    .solve_velocity     (solve_velocity),
    .result_load        (result_load),
    .result_record      (result_record),
    .result_taken       (result_taken),
    .result_waiting     (result_waiting),
    .velocity           (velocity),
    .label_start        (label_start),
    .label_busy         (label_busy),
    .history_start      (history_start),
    .history_busy       (history_busy),
    .output_frame       (output_frame),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .event_frame        (event_frame),
    .event_invalid      (event_invalid),
    .event_overflow     (event_overflow),
    .event_field        (event_field)
  );

  // hypotheses: samples, normal equations, solves
  sampler u_sampler (
    .clk             (sampler_clock),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .frame_start     (sample_frame_start),
    .seed            (cfg_seed),
    .frame_count     (frame_count),
    .n_detections    (detections),
    .batch_start     (batch_start),
    .batch_first     (batch_first),
    .batch_count     (batch_count),
    .batch_busy      (batch_busy),
    .read_request    (sample_read),
    .read_index      (sample_index),
    .read_grant      (sample_grant),
    .read_data_valid (sample_data_valid),
    .read_data       (sample_data),
    .hyp_ready       (hyp_ready),
    .sample_valid    (sample_valid),
    .sample_doppler  (sample_doppler),
    .sample_cosine   (sample_cosine),
    .sample_last     (sample_last),
    .sample_tag      (sample_tag)
  );

  // the reweighting front end multiplies at its inputs, so its stream is registered first
  gated_register #(
    .WIDTH (52)
  ) u_refine_stream (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .load        (refine_stream_load),
    .data        (stream_data[51:0]),
    .value       (refine_stream)
  );

  assign refine_doppler   = refine_stream[15:0];
  assign refine_cosine[0] = refine_stream[27:16];
  assign refine_cosine[1] = refine_stream[39:28];
  assign refine_cosine[2] = refine_stream[51:40];

  reweight u_reweight (
    .clk            (reweight_clock),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .pass_start     (refine_pass_start),
    .det_valid      (refine_det_valid),
    .det_doppler    (refine_doppler),
    .det_cosine     (refine_cosine),
    .velocity       (estimate),
    .pass_end       (refine_pass_end),
    .hyp_ready      (hyp_ready),
    .sample_valid   (sample_valid),
    .sample_doppler (sample_doppler),
    .sample_cosine  (sample_cosine),
    .sample_last    (sample_last),
    .sample_tag     (sample_tag),
    .sys_valid      (sys_valid),
    .sys_ready      (sys_ready),
    .sys_tag        (sys_tag),
    .sys_data       (sys_data),
    .rshift         (cfg_rshift),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data)
  );

  solver u_solver (
    .clk            (solver_clock),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .in_valid       (sys_valid),
    .in_ready       (sys_ready),
    .in_tag         (sys_tag),
    .in_system      (sys_data),
    .in_pivot_shift (cfg_pivot_shift),
    .out_valid      (solve_valid),
    .out_tag        (solve_tag),
    .out_ok         (solve_ok),
    .out_velocity   (solve_velocity)
  );

  // scoring lanes
  score_array #(
    .LANES (LANES)
  ) u_score_array (
    .clk            (score_clock),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .det_valid      (score_det_valid),
    .det_doppler    (det_doppler),
    .det_cosine     (det_cosine),
    .hyp_write      (hyp_write),
    .hyp_lane       (hyp_lane),
    .hyp_number     (hyp_number),
    .hyp_ok         (hyp_ok),
    .hyp_velocity   (hyp_velocity),
    .frame_start    (score_frame_start),
    .pass_start     (score_pass_start),
    .pass_end       (score_pass_end),
    .pass_done      (score_pass_done),
    .rshift         (cfg_rshift),
    .move_threshold (cfg_move_threshold),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .best_found     (best_found),
    .best_number    (best_number),
    .best_velocity  (best_velocity),
    .best_score     (best_score),
    .best_inliers   (best_inliers)
  );

  // label pass
  labeler #(
    .QUEUE_DEPTH      (QUEUE_DEPTH),
    .RESIDUAL_LATENCY (RESIDUAL_LATENCY)
  ) u_labeler (
    .clk            (labeler_clock),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .start          (label_start),
    .frame_size     (detections),
    .velocity       (velocity),
    .move_threshold (cfg_move_threshold),
    .busy           (label_busy),
    .done           (label_done),
    .static_count   (static_count),
    .reading        (label_reading),
    .read_count     (label_read_count),
    .read_done      (label_read_done),
    .low_read       (label_low_read),
    .low_index      (label_low_index),
    .low_data       (stream_data),
    .high_read      (label_high_read),
    .high_index     (label_high_index),
    .high_data      (high_data),
    .store_request  (store_request),
    .store_index    (store_index),
    .store_data     (store_data),
    .point_valid    (label_point_valid),
    .point          (label_point),
    .point_last     (label_point_last),
    .point_taken    (point_taken)
  );

  // history pass
  history #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_history (
    .clk           (history_clock),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .start         (history_start),
    .velocity      (velocity),
    .t_frame       (cfg_t_frame),
    .emit          (cfg_history),
    .busy          (history_busy),
    .label_done    (label_done),
    .label_count   (static_count),
    .free_slot     (free_slot),
    .read_request  (history_read),
    .read_slot     (history_read_slot),
    .read_index    (history_read_index),
    .read_data     (history_read_data),
    .write_request (history_write),
    .write_slot    (history_write_slot),
    .write_index   (history_write_index),
    .write_data    (history_write_data),
    .point_valid   (history_point_valid),
    .point         (history_point),
    .point_taken   (point_taken)
  );

  history_memory u_history_memory (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .read_request  (history_read),
    .read_slot     (history_read_slot),
    .read_index    (history_read_index),
    .read_data     (history_read_data),
    .write_request (history_write),
    .write_slot    (history_write_slot),
    .write_index   (history_write_index),
    .write_data    (history_write_data),
    .store_request (store_request),
    .store_slot    (free_slot),
    .store_index   (store_index),
    .store_data    (store_data)
  );

  // east edge: points and result
  point_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_point_queue (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .history_valid (history_point_valid),
    .history_point (history_point),
    .label_valid   (label_point_valid),
    .label_point   (label_point),
    .label_last    (label_point_last),
    .frame_count   (output_frame),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (point_valid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .taken         (point_taken)
  );

  assign m_axis_tvalid = point_valid & !core_reset;

  result_buffer u_result_buffer (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .load        (result_load),
    .record      (result_record),
    .res_data    (res_data),
    .res_valid   (result_valid),
    .res_ready   (res_ready),
    .taken       (result_taken)
  );

  assign res_valid = result_valid & !core_reset;
  assign result_waiting = result_valid;

  // fabric side
  regfile u_regfile (
    .hclk                 (hclk),
    .fabric_reset         (fabric_reset),
    .core_reset_in_fabric (core_reset_in_fabric),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .irq                  (irq),
    .clk                  (clk),
    .core_reset           (core_reset),
    .fabric_reset_in_core (fabric_reset_in_core),
    .test_enable          (scan_en),
    .snapshot_request     (frame_start),
    .snapshot_done        (snapshot_done),
    .cfg_hypotheses       (cfg_hypotheses),
    .cfg_passes           (cfg_passes),
    .cfg_seed             (cfg_seed),
    .cfg_rshift           (cfg_rshift),
    .cfg_move_threshold   (cfg_move_threshold),
    .cfg_pivot_shift      (cfg_pivot_shift),
    .cfg_t_frame          (cfg_t_frame),
    .cfg_history          (cfg_history),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_read_data     (access_read_data),
    .event_frame          (event_frame),
    .event_invalid        (event_invalid),
    .event_overflow       (event_overflow),
    .event_field          (event_field)
  );

endmodule
