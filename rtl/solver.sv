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

  logic [33:0]       velocity_x;
  logic [33:0]       velocity_y;
  logic [33:0]       velocity_z;
  logic              velocity_ok;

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

  // the velocity is -u rounded half to even at bit 8: -u + 128 holds it
  // rounded half up in bits 23:8, and a tie (low byte zero) clears bit 0.
  // The last subtraction of u1 needs no 32-bit check of its own, because
  // a u1 outside 32 bits also fails the 16-bit range.
  assign velocity_x = {{2{product_u1[output_core_q][31]}}, product_u1[output_core_q]} - {{2{partial_u1[output_core_q][31]}}, partial_u1[output_core_q]} + 34'd128;
  assign velocity_y = 34'd128 - {{2{u2[output_core_q][31]}}, u2[output_core_q]};
  assign velocity_z = 34'd128 - {{2{u3[output_core_q][31]}}, u3[output_core_q]};

  function automatic logic [15:0] rounded_16(input logic [23:0] value);
    rounded_16 = {value[23:9], value[8] && value[7:0] != 8'h0};
  endfunction

  function automatic logic fits_16(input logic [10:0] high);
    fits_16 = high == {11{high[0]}};
  endfunction

  assign velocity_ok = !failed[output_core_q] && fits_16(velocity_x[33:23]) && fits_16(velocity_y[33:23]) && fits_16(velocity_z[33:23]);

  always_ff @(posedge gclk_output) begin
    out_tag         <= result_tag[output_core_q];
    out_ok          <= velocity_ok;
    out_velocity[0] <= velocity_ok ? rounded_16(velocity_x[23:0]) : 16'h0;
    out_velocity[1] <= velocity_ok ? rounded_16(velocity_y[23:0]) : 16'h0;
    out_velocity[2] <= velocity_ok ? rounded_16(velocity_z[23:0]) : 16'h0;
  end

  // rules
  assert property (@(posedge clk) disable iff (reset) !(ready_q[0] && ready_q[1]));
  assert property (@(posedge clk) disable iff (reset) !(final_next[0] && final_next[1]));

endmodule
