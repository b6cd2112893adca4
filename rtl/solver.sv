module solver (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [6:0]       in_tag,
  input  logic [8:0][31:0] in_system,
  input  logic [4:0]       in_pivot_shift,
  output logic             out_valid,
  output logic [6:0]       out_tag,
  output logic             out_ok,
  output logic [2:0][15:0] out_velocity
);

  // a core is free again 57 cycles after it accepts a system, so a spacing
  // of 29 keeps every gap between acceptances at 32 cycles or less
  localparam logic [4:0] SPACING = 5'd29;

  logic        transfer;
  logic        pointer_q;
  logic [4:0]  gap_q;
  logic [1:0]  ready_d;
  logic [1:0]  ready_q;
  logic [1:0]  start;
  logic [1:0]  available;
  logic [1:0]  final_next;
  logic        output_enable_q;
  logic        output_core_q;
  logic        gclk_output;

  logic [1:0]        failed;
  logic [1:0][6:0]   result_tag;
  logic [1:0][31:0]  partial_u1;
  logic [1:0][31:0]  product_u1;
  logic [1:0][31:0]  u2;
  logic [1:0][31:0]  u3;

  logic [32:0]       velocity_x;
  logic [32:0]       velocity_y;
  logic [32:0]       velocity_z;

  // acceptance
  assign transfer = in_valid && in_ready;
  assign in_ready = |ready_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ready_d[k] = pointer_q == k[0] && in_valid && !transfer && available[k] && gap_q >= SPACING - 5'd1;
      start[k]   = ready_q[k] && in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= 1'b0;
      gap_q     <= SPACING - 5'd1;
      ready_q   <= 2'b00;
    end else begin
      ready_q <= ready_d;
      if (transfer) begin
        pointer_q <= !pointer_q;
        gap_q     <= 5'd1;
      end else if (gap_q < SPACING - 5'd1) begin
        gap_q <= gap_q + 5'd1;
      end
    end
  end

  // cores
  for (genvar k = 0; k < 2; k++) begin : g_core
    solver_core u_core (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (test_enable),
      .capture_next (ready_d[k]),
      .capture      (ready_q[k]),
      .start        (start[k]),
      .system       (in_system),
      .tag          (in_tag),
      .pivot_shift  (in_pivot_shift),
      .available    (available[k]),
      .final_next   (final_next[k]),
      .failed       (failed[k]),
      .result_tag   (result_tag[k]),
      .partial_u1   (partial_u1[k]),
      .product_u1   (product_u1[k]),
      .u2           (u2[k]),
      .u3           (u3[k])
    );
  end

  // results
  always_ff @(posedge clk) begin
    if (reset) begin
      output_enable_q <= 1'b0;
      output_core_q   <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      output_enable_q <= |final_next;
      output_core_q   <= final_next[1];
      out_valid       <= output_enable_q;
    end
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (output_enable_q | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_output)
  );

  // the velocity is -u, and sat16(-sat32(a - b)) equals sat16(b - a)
  assign velocity_x = {product_u1[output_core_q][31], product_u1[output_core_q]} - {partial_u1[output_core_q][31], partial_u1[output_core_q]};
  assign velocity_y = 33'h0 - {u2[output_core_q][31], u2[output_core_q]};
  assign velocity_z = 33'h0 - {u3[output_core_q][31], u3[output_core_q]};

  function automatic logic [15:0] saturate_16(input logic [32:0] value);
    if (!value[32] && value[31:15] != 17'h0) begin
      saturate_16 = 16'h7FFF;
    end else if (value[32] && value[31:15] != 17'h1FFFF) begin
      saturate_16 = 16'h8000;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  always_ff @(posedge gclk_output) begin
    out_tag         <= result_tag[output_core_q];
    out_ok          <= !failed[output_core_q];
    out_velocity[0] <= failed[output_core_q] ? 16'h0 : saturate_16(velocity_x);
    out_velocity[1] <= failed[output_core_q] ? 16'h0 : saturate_16(velocity_y);
    out_velocity[2] <= failed[output_core_q] ? 16'h0 : saturate_16(velocity_z);
  end

  // rules
  assert property (@(posedge clk) disable iff (reset) !(ready_q[0] && ready_q[1]));
  assert property (@(posedge clk) disable iff (reset) !(final_next[0] && final_next[1]));

endmodule
