module solver_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        start,
  input  logic [31:0] pivot,
  output logic [30:0] quotient,
  output logic [4:0]  shift
);

  logic        gclk;
  logic [4:0]  leading_zeros;
  logic [32:0] triple;
  logic [30:0] normalized_d;
  logic [32:0] triple_d;

  logic [30:0] normalized_q;
  logic [32:0] triple_q;
  logic [31:0] remainder_q;
  logic [30:0] quotient_q;
  logic [2:0]  count_q;

  logic [31:0] dividend_low;
  logic [3:0]  feed;
  logic [33:0] divisor_1;
  logic [33:0] divisor_2;
  logic [33:0] divisor_3;
  logic [31:0] remainder_mid;
  logic [31:0] remainder_next;
  logic [1:0]  digit_high;
  logic [1:0]  digit_low;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk)
  );

  // normalization
  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (pivot[i]) begin
        leading_zeros = 5'(30 - i);
      end
    end
  end

  assign triple       = {2'b00, pivot[30:0]} + {1'b0, pivot[30:0], 1'b0};
  assign normalized_d = pivot[30:0] << leading_zeros;
  assign triple_d     = triple << leading_zeros;

  // radix-4 digit selection
  function automatic logic [31:0] digit_step(
    input  logic [31:0] remainder,
    input  logic [1:0]  bits,
    input  logic [33:0] multiple_1,
    input  logic [33:0] multiple_2,
    input  logic [33:0] multiple_3,
    output logic [1:0]  digit
  );
    logic [33:0] partial;
    partial = {remainder, bits};
    if (partial >= multiple_3) begin
      digit = 2'd3;
      return 32'(partial - multiple_3);
    end else if (partial >= multiple_2) begin
      digit = 2'd2;
      return 32'(partial - multiple_2);
    end else if (partial >= multiple_1) begin
      digit = 2'd1;
      return 32'(partial - multiple_1);
    end else begin
      digit = 2'd0;
      return partial[31:0];
    end
  endfunction

  // floor((2^61 + dn) / 2dn) is 2^60 / dn rounded to nearest, and a tie
  // would need an odd divisor of 2^61, so half to even never differs
  assign dividend_low = {1'b0, normalized_q};
  assign feed         = dividend_low[31 - 4 * count_q -: 4];
  assign divisor_1    = {2'b00, normalized_q, 1'b0};
  assign divisor_2    = {1'b0, normalized_q, 2'b00};
  assign divisor_3    = {triple_q, 1'b0};

  always_comb begin
    remainder_mid  = digit_step(remainder_q, feed[3:2], divisor_1, divisor_2, divisor_3, digit_high);
    remainder_next = digit_step(remainder_mid, feed[1:0], divisor_1, divisor_2, divisor_3, digit_low);
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      normalized_q <= normalized_d;
      triple_q     <= triple_d;
      shift        <= leading_zeros;
      remainder_q  <= 32'h2000_0000;
      quotient_q   <= 31'h0;
      count_q      <= 3'd0;
    end else begin
      remainder_q  <= remainder_next;
      quotient_q   <= {quotient_q[26:0], digit_high, digit_low};
      count_q      <= count_q + 3'd1;
    end
  end

  assign quotient = quotient_q;

endmodule
