module cdc_handshake (
  input  logic source_clk,
  input  logic source_reset,
  input  logic request,
  output logic busy,
  input  logic destination_clk,
  input  logic destination_reset,
  output logic pending,
  input  logic answer
);

  logic request_toggle;
  logic request_sync;
  logic answer_toggle;
  logic answer_sync;

  // source end
  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= !request_toggle;
    end
  end

  // toggles take three stages against the two of the reset synchronizers, so
  // a toggle moved by a reset never reaches the far end before that reset
  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_answer_sync (
    .clk      (source_clk),
    .async_in (answer_toggle),
    .sync_out (answer_sync)
  );

  assign busy = request_toggle ^ answer_sync;

  // destination end
  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk      (destination_clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      answer_toggle <= 1'b0;
    end else if (answer) begin
      answer_toggle <= !answer_toggle;
    end
  end

  assign pending = request_sync ^ answer_toggle;

endmodule
