module sync_cell #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stages [STAGES-1];

  always_ff @(posedge clk) begin
    stage1 <= async_in;
  end

  always_ff @(posedge clk) begin
    stages[0] <= stage1;
    for (int i = 1; i < STAGES - 1; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  assign sync_out = stages[STAGES-2];

endmodule
