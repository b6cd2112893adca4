module result_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         load,
  input  logic [127:0] record,

  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         taken
);

  logic        record_clock;
  logic [47:0] velocity;
  logic        valid_bit;
  logic [3:0]  passes;
  logic [5:0]  best_number;
  logic [17:0] best_score;
  logic [10:0] detections;
  logic [10:0] best_inliers;
  logic [15:0] frame_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      taken     <= 1'b0;
    end else begin
      taken <= res_valid && res_ready;
      if (load) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  clock_gate u_cg_record (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  // zero fields of the record are not stored
  always_ff @(posedge record_clock) begin
    velocity     <= record[47:0];
    valid_bit    <= record[48];
    passes       <= record[55:52];
    best_number  <= record[61:56];
    best_score   <= record[81:64];
    detections   <= record[95:85];
    best_inliers <= record[106:96];
    frame_count  <= record[127:112];
  end

  assign res_data = {frame_count, 5'd0, best_inliers, detections, 3'd0, best_score, 2'd0, best_number,
                     passes, 3'd0, valid_bit, velocity};

  assert property (@(posedge clk) disable iff (reset) !(load && res_valid));

endmodule
