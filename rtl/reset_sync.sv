module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic load;

  // in test mode the stages load the pin's level at once, so the reset follows its pin both ways; a mux
  // behind the stages would let the raw reset reach every register that the reset feeds
  assign load = !async_reset_n || test_mode;

  // assert at once, release on the second edge
  always_ff @(posedge clk or posedge load) begin
    if (load) begin
      stage1 <= !async_reset_n;
      stage2 <= !async_reset_n;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
