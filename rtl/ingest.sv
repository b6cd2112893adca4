module ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         table_block,
  input  logic         label_reading,
  input  logic [10:0]  label_read_count,
  input  logic         label_read_done,

  output logic         write_request,
  output logic [9:0]   write_index,
  output logic [127:0] write_data,
  input  logic         write_grant,

  output logic         first_beat,
  output logic         frame_start,
  output logic         frame_end,
  output logic [10:0]  frame_size,
  output logic [15:0]  frame_number,
  output logic [15:0]  frames_started,
  output logic         in_frame,
  output logic         idle,
  output logic         overflow_seen,
  output logic         field_seen
);

  logic         ready;
  logic         accept;
  logic         input_in_frame;
  logic         input_in_frame_next;
  logic         first_allowed;

  logic         main_valid;
  logic         main_last;
  logic [116:0] main_data;
  logic         skid_valid;
  logic         skid_last;
  logic [116:0] skid_data;
  logic [116:0] beat_data;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         input_clock;

  logic         write_in_frame;
  logic [10:0]  beat_index;
  logic [1:0]   frames_held;
  logic [1:0]   frames_held_next;
  logic         last_written;
  logic         dropped;
  logic         chase_ok;
  logic         pop;
  logic         write_clock;
  logic         count_clock;

  logic [15:0]  doppler;
  logic [2:0][11:0] cosine;
  logic [15:0]  doppler_checked;
  logic [2:0][11:0] cosine_checked;
  logic         field_flag;

  // input skid buffer
  assign accept = s_axis_tvalid & ready;
  assign s_axis_tready = ready;

  assign input_in_frame_next = accept ? !s_axis_tlast : input_in_frame;

  always_comb begin
    if (!main_valid) begin
      main_valid_next = accept;
      skid_valid_next = 1'b0;
    end else if (pop) begin
      main_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = 1'b1;
      skid_valid_next = skid_valid | accept;
    end
  end

  // a new frame is taken only once the last one is written, the table is closed
  // and the label pass reads the frame held before
  assign last_written = pop && main_last;
  assign frames_held_next = frames_held + 2'(last_written) - 2'(label_read_done);
  assign first_allowed = !table_block && !main_valid_next && !skid_valid_next
                         && ((frames_held_next == 2'd0)
                             || ((frames_held_next == 2'd1) && label_reading && !last_written));

  // ready waits for tvalid, so the input registers stay clock-gated on a quiet stream
  always_ff @(posedge clk) begin
    if (reset) begin
      ready          <= 1'b0;
      first_beat     <= 1'b0;
      input_in_frame <= 1'b0;
      main_valid     <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      ready          <= !skid_valid_next && s_axis_tvalid && (input_in_frame_next || first_allowed);
      first_beat     <= accept && !input_in_frame;
      input_in_frame <= input_in_frame_next;
      main_valid     <= main_valid_next;
      skid_valid     <= skid_valid_next;
    end
  end

  clock_gate u_cg_input (
    .clk         (clk),
    .enable      (ready | skid_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (input_clock)
  );

  // field checks sit before the skid registers, so the write data comes straight from a register
  assign doppler   = s_axis_tdata[15:0];
  assign cosine[0] = s_axis_tdata[27:16];
  assign cosine[1] = s_axis_tdata[39:28];
  assign cosine[2] = s_axis_tdata[51:40];

  always_comb begin
    field_flag = 1'b0;
    doppler_checked = doppler;
    if (doppler == 16'h8000) begin
      doppler_checked = 16'h8001;
      field_flag = 1'b1;
    end
    for (int k = 0; k < 3; k++) begin
      cosine_checked[k] = cosine[k];
      if (!cosine[k][11] && cosine[k][10] && (cosine[k][9:0] != 10'd0)) begin
        cosine_checked[k] = 12'sd1024;
        field_flag = 1'b1;
      end else if (cosine[k][11] && !cosine[k][10]) begin
        cosine_checked[k] = -12'sd1024;
        field_flag = 1'b1;
      end
    end
  end

  assign beat_data = {s_axis_tdata[127:64], field_flag, cosine_checked[2], cosine_checked[1], cosine_checked[0],
                      doppler_checked};

  always_ff @(posedge input_clock) begin
    if (!main_valid || (pop && !skid_valid)) begin
      main_data <= beat_data;
      main_last <= s_axis_tlast;
    end else if (pop) begin
      main_data <= skid_data;
      main_last <= skid_last;
    end
    if (main_valid && !pop && !skid_valid) begin
      skid_data <= beat_data;
      skid_last <= s_axis_tlast;
    end
  end

  // write stage, chasing the label pass of the frame held before
  assign dropped = beat_index[10];
  assign chase_ok = (frames_held == 2'd0)
                    || ((frames_held == 2'd1) && label_reading && (beat_index < label_read_count));

  assign write_request = main_valid && !dropped && chase_ok;
  assign write_index   = beat_index[9:0];
  assign write_data    = {main_data[116:53], 11'd0, main_data[52:0]};
  assign pop = main_valid && (dropped || write_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_in_frame <= 1'b0;
      frames_held    <= 2'd0;
      frame_start    <= 1'b0;
      frame_end      <= 1'b0;
      overflow_seen  <= 1'b0;
      field_seen     <= 1'b0;
    end else begin
      if (pop) begin
        write_in_frame <= !main_last;
      end
      frames_held   <= frames_held_next;
      frame_start   <= pop && !write_in_frame;
      frame_end     <= last_written;
      overflow_seen <= pop && dropped;
      field_seen    <= pop && !dropped && main_data[52];
    end
  end

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (main_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      beat_index     <= 11'd0;
      frame_size     <= 11'd0;
    end else if (pop) begin
      if (main_last) begin
        beat_index <= 11'd0;
        frame_size <= dropped ? 11'd1024 : beat_index + 11'd1;
      end else if (!dropped) begin
        beat_index <= beat_index + 11'd1;
      end
    end
  end

  // frame counter, one cycle after the first beat
  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (frame_start | reset),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      frames_started <= 16'd0;
      frame_number   <= 16'd0;
    end else begin
      frame_number   <= frames_started;
      frames_started <= frames_started + 16'd1;
    end
  end

  assign in_frame = input_in_frame | main_valid;
  assign idle = !main_valid && !skid_valid && !ready && !input_in_frame && !frame_end;

  // at most two frames are held: one being labeled, one complete
  assert property (@(posedge clk) disable iff (reset) !(frames_held == 2'd2 && pop && main_last));

endmodule
