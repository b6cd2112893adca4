module event_pacer (
  input  logic clk,
  input  logic reset,
  input  logic event_in,
  output logic event_out
);

  logic       pending;
  logic [3:0] holdoff;

  // sticky bits only need one pulse, so events merge while the last pulse is recent
  always_ff @(posedge clk) begin
    if (reset) begin
      pending   <= 1'b0;
      holdoff   <= 4'd0;
      event_out <= 1'b0;
    end else begin
      event_out <= 1'b0;
      if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
      if ((pending || event_in) && (holdoff == 4'd0)) begin
        event_out <= 1'b1;
        holdoff   <= 4'd15;
        pending   <= 1'b0;
      end else if (event_in) begin
        pending <= 1'b1;
      end
    end
  end

endmodule
