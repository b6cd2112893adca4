module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic test_release;

  // in test mode a high pin clears both stages at once, so the reset follows its pin both ways; a mux
  // behind the stages would let the raw reset reach every register that the reset feeds
  assign test_release = test_mode & async_reset_n;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_reset_n or posedge test_release) begin
    if (!async_reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else if (test_release) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
