module solver_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        issue_next,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [5:0]  shift,
  output logic [32:0] truncated,
  output logic        in_range,
  output logic        round_up
);

  logic        issue;
  logic        operand_valid;
  logic        operand_enable;
  logic        partial_valid;
  logic        gclk_operand;
  logic        gclk_partial;
  logic        gclk_round;

  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [5:0]  operand_shift_q;

  logic [47:0] low_q;
  logic [47:0] high_q;
  logic [5:0]  partial_shift_q;

  logic [63:0] product;
  logic [6:0]  round_position;
  logic [6:0]  top_position;
  logic [33:0] window;
  logic [63:0] below_mask;
  logic [63:0] upper_mask;
  logic        sticky;

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      issue          <= 1'b0;
      operand_enable <= 1'b0;
      operand_valid  <= 1'b0;
      partial_valid  <= 1'b0;
    end else begin
      issue          <= issue_next;
      operand_enable <= issue_next || issue;
      operand_valid  <= issue;
      partial_valid  <= operand_valid;
    end
  end

  clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (operand_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_operand)
  );

  clock_gate u_cg_partial (
    .clk         (clk),
    .enable      (operand_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_partial)
  );

  clock_gate u_cg_round (
    .clk         (clk),
    .enable      (partial_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_round)
  );

  // operands are isolated ahead of the registers, which load zero in the
  // cycle after the last issue and then hold the multiplier still
  always_ff @(posedge gclk_operand) begin
    operand_a_q     <= operand_a & {32{issue}};
    operand_b_q     <= operand_b & {32{issue}};
    operand_shift_q <= shift;
  end

  // partial products
  always_ff @(posedge gclk_partial) begin
    low_q           <= 48'($signed(operand_a_q) * $signed({1'b0, operand_b_q[15:0]}));
    high_q          <= 48'($signed(operand_a_q) * $signed(operand_b_q[31:16]));
    partial_shift_q <= operand_shift_q;
  end

  // product and rounding window
  assign product = {{16{low_q[47]}}, low_q} + {high_q, 16'h0000};

  assign round_position = {1'b0, partial_shift_q} - 7'd1;
  assign top_position   = {1'b0, partial_shift_q} + 7'd32;
  assign window         = 34'($signed(product) >>> round_position);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below_mask[i] = 7'(i) < round_position;
      upper_mask[i] = 7'(i) >= top_position;
    end
  end

  assign sticky = |(product & below_mask);

  always_ff @(posedge gclk_round) begin
    truncated <= window[33:1];
    in_range  <= ((product ^ {64{product[63]}}) & upper_mask) == 64'h0;
    round_up  <= window[0] && (sticky || window[1]);
  end

endmodule
