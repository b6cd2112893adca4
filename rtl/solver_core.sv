module solver_core (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             capture_next,
  input  logic             capture,
  input  logic             start,
  input  logic [8:0][31:0] system,
  input  logic [6:0]       tag,
  input  logic [4:0]       pivot_shift,
  output logic             available,
  output logic             final_next,
  output logic             failed,
  output logic [6:0]       result_tag,
  output logic [31:0]      partial_u1,
  output logic [31:0]      product_u1,
  output logic [31:0]      u2,
  output logic [31:0]      u3
);

  localparam logic [5:0] LAST_STEP = 6'd56;

  // inputs arrive in slots 0 to 8 in system order, and a slot is reused
  // once its previous value has been read for the last time
  localparam logic [3:0] A11 = 4'd0;
  localparam logic [3:0] L21 = 4'd0;
  localparam logic [3:0] A12 = 4'd1;
  localparam logic [3:0] L32 = 4'd1;
  localparam logic [3:0] A13 = 4'd2;
  localparam logic [3:0] U3  = 4'd2;
  localparam logic [3:0] A22 = 4'd3;
  localparam logic [3:0] D2  = 4'd3;
  localparam logic [3:0] M31 = 4'd3;
  localparam logic [3:0] A23 = 4'd4;
  localparam logic [3:0] T23 = 4'd4;
  localparam logic [3:0] A33 = 4'd5;
  localparam logic [3:0] E3  = 4'd5;
  localparam logic [3:0] D3  = 4'd5;
  localparam logic [3:0] B1  = 4'd6;
  localparam logic [3:0] B2  = 4'd7;
  localparam logic [3:0] Y2  = 4'd7;
  localparam logic [3:0] B3  = 4'd8;
  localparam logic [3:0] F3  = 4'd8;
  localparam logic [3:0] Y3  = 4'd8;
  localparam logic [3:0] L31 = 4'd9;
  localparam logic [3:0] Z1  = 4'd10;
  localparam logic [3:0] G1  = 4'd10;
  localparam logic [3:0] Z2  = 4'd11;
  localparam logic [3:0] U2  = 4'd11;
  localparam int SLOTS = 12;
  localparam int INPUTS = 9;

  // operand sources, with b source 0 the reciprocal
  localparam int A_SOURCES = 7;
  localparam int B_SOURCES = 4;
  localparam int X_SOURCES = 7;
  localparam int PIVOT_SOURCES = 3;
  localparam logic [3:0] A_SLOT [A_SOURCES] = '{A12, A13, B1, A23, B2, B3, Z2};
  localparam logic [3:0] B_SLOT [B_SOURCES] = '{4'd0, L21, L31, L32};
  localparam logic [1:0] B_Q   = 2'd0;
  localparam logic [1:0] B_L21 = 2'd1;
  localparam logic [1:0] B_L31 = 2'd2;
  localparam logic [1:0] B_L32 = 2'd3;
  localparam logic [3:0] X_SLOT [X_SOURCES] = '{A22, A23, A33, B2, B3, Z1, Z2};
  localparam logic [3:0] PIVOT_SLOT [PIVOT_SOURCES] = '{A11, D2, D3};

  localparam logic [1:0] MUL    = 2'd0;
  localparam logic [1:0] MULQ24 = 2'd1;
  localparam logic [1:0] MULQ26 = 2'd2;

  typedef struct packed {
    logic                     issue;
    logic [A_SOURCES-1:0]     a_select;
    logic [B_SOURCES-1:0]     b_select;
    logic [1:0]               mode;
    logic [PIVOT_SOURCES-1:0] pivot_select;
    logic                     normalize;
    logic                     check;
    logic                     threshold_load;
    logic                     threshold_max;
    logic                     threshold_shift;
  } issue_t;

  typedef struct packed {
    logic [SLOTS-1:0]         write;
    logic                     range_check;
    logic                     subtract;
    logic [X_SOURCES-1:0]     x_select;
  } write_t;

  typedef struct packed {
    logic [2:0] a;
    logic [1:0] b;
    logic [1:0] mode;
    logic       subtract;
    logic [3:0] slot;
    logic       valid;
  } operation_t;

  function automatic logic [2:0] a_index(input logic [3:0] slot_index);
    a_index = 3'd0;
    for (int i = 0; i < A_SOURCES; i++) begin
      if (A_SLOT[i] == slot_index) begin
        a_index = 3'(i);
      end
    end
  endfunction

  function automatic operation_t operation(input logic [3:0] a, input logic [1:0] b, input logic [1:0] mode, input logic subtract, input logic [3:0] slot_index);
    operation.a        = a_index(a);
    operation.b        = b;
    operation.mode     = mode;
    operation.subtract = subtract;
    operation.slot     = slot_index;
    operation.valid    = 1'b1;
  endfunction

  // a result is written three steps after its issue, and a reciprocal is
  // ready nine steps after its pivot is normalized
  function automatic operation_t scheduled(input logic [5:0] step);
    case (step)
      6'd10: scheduled = operation(A12, B_Q, MULQ24, 1'b0, L21);
      6'd11: scheduled = operation(A13, B_Q, MULQ24, 1'b0, L31);
      6'd12: scheduled = operation(B1, B_Q, MULQ26, 1'b0, Z1);
      6'd14: scheduled = operation(A12, B_L21, MUL, 1'b1, D2);
      6'd15: scheduled = operation(A13, B_L21, MUL, 1'b1, T23);
      6'd16: scheduled = operation(B1, B_L21, MUL, 1'b1, Y2);
      6'd17: scheduled = operation(A13, B_L31, MUL, 1'b1, E3);
      6'd18: scheduled = operation(B1, B_L31, MUL, 1'b1, F3);
      6'd27: scheduled = operation(T23, B_Q, MULQ24, 1'b0, L32);
      6'd28: scheduled = operation(Y2, B_Q, MULQ26, 1'b0, Z2);
      6'd31: scheduled = operation(T23, B_L32, MUL, 1'b1, D3);
      6'd32: scheduled = operation(Y2, B_L32, MUL, 1'b1, Y3);
      6'd44: scheduled = operation(Y3, B_Q, MULQ26, 1'b0, U3);
      6'd48: scheduled = operation(U3, B_L32, MUL, 1'b1, U2);
      6'd49: scheduled = operation(U3, B_L31, MUL, 1'b0, M31);
      6'd52: scheduled = operation(U2, B_L21, MUL, 1'b1, G1);
      default: scheduled = '0;
    endcase
  endfunction

  function automatic issue_t issued(input logic [5:0] step);
    operation_t now;
    now = scheduled(step);
    issued = '0;
    issued.issue = now.valid;
    issued.a_select[now.a] = now.valid;
    issued.b_select[now.b] = now.valid;
    issued.mode = now.mode;
    case (step)
      6'd1: begin
        issued.pivot_select[0] = 1'b1;
        issued.normalize       = 1'b1;
        issued.threshold_load  = 1'b1;
      end
      6'd2: begin
        issued.pivot_select[1] = 1'b1;
        issued.threshold_max   = 1'b1;
      end
      6'd3: begin
        issued.pivot_select[2] = 1'b1;
        issued.threshold_max   = 1'b1;
      end
      6'd4: issued.threshold_shift = 1'b1;
      6'd5: begin
        issued.pivot_select[0] = 1'b1;
        issued.check           = 1'b1;
      end
      6'd18: begin
        issued.pivot_select[1] = 1'b1;
        issued.normalize       = 1'b1;
        issued.check           = 1'b1;
      end
      6'd35: begin
        issued.pivot_select[2] = 1'b1;
        issued.normalize       = 1'b1;
        issued.check           = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic write_t written(input logic [5:0] step);
    operation_t earlier;
    earlier = scheduled(step - 6'd3);
    written = '0;
    written.write[earlier.slot] = earlier.valid;
    written.range_check = earlier.valid;
    written.subtract = earlier.subtract;
    for (int i = 0; i < X_SOURCES; i++) begin
      written.x_select[i] = earlier.valid && earlier.subtract && earlier.slot == X_SLOT[i];
    end
  endfunction

  function automatic logic in_division(input logic [5:0] step);
    in_division = (step >= 6'd1 && step <= 6'd9) || (step >= 6'd18 && step <= 6'd26) || (step >= 6'd35 && step <= 6'd43);
  endfunction

  logic [5:0]         step;
  logic [5:0]         step_next;
  issue_t             now_next;
  write_t             written_next;
  logic               busy_q;
  logic               divider_enable_q;
  logic [SLOTS-1:0]   slot_enable_q;
  logic [SLOTS-1:0]   slot_enable_d;

  logic [A_SOURCES-1:0]     a_select_q;
  logic [B_SOURCES-1:0]     b_select_q;
  logic [1:0]               mode_q;
  logic                     range_check_q;
  logic                     subtract_q;
  logic [X_SOURCES-1:0]     x_select_q;
  logic [PIVOT_SOURCES-1:0] pivot_select_q;
  logic                     normalize_q;
  logic                     check_q;
  logic                     threshold_load_q;
  logic                     threshold_max_q;
  logic                     threshold_shift_q;

  logic               gclk_busy;
  logic               gclk_capture;
  logic [SLOTS-1:0]   gclk_slot;

  logic [31:0]        slot [SLOTS];
  logic [6:0]         tag_q;
  logic [4:0]         pivot_shift_q;
  logic [31:0]        threshold_q;
  logic               fail_q;

  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic [5:0]         shift;
  logic [30:0]        reciprocal;
  logic [4:0]         reciprocal_shift;
  logic [31:0]        pivot;
  logic               pivot_above;

  logic [32:0]        truncated;
  logic               in_range;
  logic               round_up;
  logic [33:0]        rounded;
  logic [31:0]        accumulator;
  logic [32:0]        sum;
  logic [31:0]        result;
  logic               first_check;
  logic               right_side_wide;
  logic               result_wide;

  // step counter
  always_comb begin
    if (start) begin
      step_next = 6'd1;
    end else if (step == 6'd0 || step == LAST_STEP) begin
      step_next = 6'd0;
    end else begin
      step_next = step + 6'd1;
    end
  end

  assign now_next     = issued(step_next);
  assign written_next = written(step_next);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_enable_d[k] = written_next.write[k] || (k < INPUTS && capture_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step             <= 6'd0;
      busy_q           <= 1'b0;
      divider_enable_q <= 1'b0;
      slot_enable_q    <= '0;
    end else begin
      step             <= step_next;
      busy_q           <= capture_next || step_next != 6'd0;
      divider_enable_q <= in_division(step_next);
      slot_enable_q    <= slot_enable_d;
    end
  end

  assign available  = step == 6'd0 || step == LAST_STEP;
  assign final_next = step_next == LAST_STEP;

  // clock gates
  clock_gate u_cg_busy (
    .clk         (clk),
    .enable      (busy_q | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_busy)
  );

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (test_enable),
    .gated_clk   (gclk_capture)
  );

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (slot_enable_q[k] | reset),
      .test_enable (test_enable),
      .gated_clk   (gclk_slot[k])
    );

    logic [31:0] value;

    if (k < INPUTS) begin : g_input
      always_ff @(posedge gclk_slot[k]) begin
        value <= capture ? system[k] : result;
      end
    end else begin : g_result
      always_ff @(posedge gclk_slot[k]) begin
        value <= result;
      end
    end

    assign slot[k] = value;
  end

  // step controls
  always_ff @(posedge gclk_busy) begin
    a_select_q        <= now_next.a_select;
    b_select_q        <= now_next.b_select;
    mode_q            <= now_next.mode;
    pivot_select_q    <= now_next.pivot_select;
    normalize_q       <= now_next.normalize;
    check_q           <= now_next.check;
    threshold_load_q  <= now_next.threshold_load;
    threshold_max_q   <= now_next.threshold_max;
    threshold_shift_q <= now_next.threshold_shift;
    range_check_q     <= written_next.range_check;
    subtract_q        <= written_next.subtract;
    x_select_q        <= written_next.x_select;
  end

  always_ff @(posedge gclk_capture) begin
    tag_q         <= tag;
    pivot_shift_q <= pivot_shift;
  end

  // pivot threshold and checks
  always_comb begin
    pivot = '0;
    for (int i = 0; i < PIVOT_SOURCES; i++) begin
      pivot |= slot[PIVOT_SLOT[i]] & {32{pivot_select_q[i]}};
    end
  end

  // the threshold takes the largest diagonal over steps 1 to 3 and is shifted
  // in step 4, and the same comparator then checks the three pivots
  assign pivot_above = $signed(pivot) > $signed(threshold_q);

  always_ff @(posedge gclk_busy) begin
    if (threshold_load_q || (threshold_max_q && pivot_above)) begin
      threshold_q <= pivot;
    end else if (threshold_shift_q) begin
      threshold_q <= $signed(threshold_q) >>> pivot_shift_q;
    end
    if (check_q || range_check_q) begin
      fail_q <= (fail_q && !first_check) || (check_q && !pivot_above) || (first_check && right_side_wide) || (range_check_q && result_wide);
    end
  end

  // reciprocal
  solver_reciprocal u_reciprocal (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (divider_enable_q),
    .start       (normalize_q),
    .pivot       (pivot),
    .quotient    (reciprocal),
    .shift       (reciprocal_shift)
  );

  // operand selection
  always_comb begin
    operand_a = '0;
    for (int i = 0; i < A_SOURCES; i++) begin
      operand_a |= slot[A_SLOT[i]] & {32{a_select_q[i]}};
    end
    operand_b = {1'b0, reciprocal} & {32{b_select_q[B_Q]}};
    for (int i = 1; i < B_SOURCES; i++) begin
      operand_b |= slot[B_SLOT[i]] & {32{b_select_q[i]}};
    end
  end

  always_comb begin
    case (mode_q)
      MULQ24: shift = 6'd36 - {1'b0, reciprocal_shift};
      MULQ26: shift = 6'd34 - {1'b0, reciprocal_shift};
      default: shift = 6'd24;
    endcase
  end

  solver_multiplier u_multiplier (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .issue_next   (now_next.issue),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .shift        (shift),
    .truncated    (truncated),
    .in_range     (in_range),
    .round_up     (round_up)
  );

  // rounding and subtraction
  always_comb begin
    accumulator = '0;
    for (int i = 0; i < X_SOURCES; i++) begin
      accumulator |= slot[X_SLOT[i]] & {32{x_select_q[i]}};
    end
  end

  assign sum    = {accumulator[31], accumulator} + (subtract_q ? ~truncated : truncated) + {32'h0, subtract_q ^ round_up};
  assign result = sum[31:0];

  // range checks: b on the first pivot check, and every rounded product and
  // every sum as it is written
  assign first_check     = check_q && pivot_select_q[0];
  assign right_side_wide = slot[B1][31] != slot[B1][30] || slot[B2][31] != slot[B2][30] || slot[B3][31] != slot[B3][30];
  assign rounded         = {truncated[32], truncated} + {33'h0, round_up};
  assign result_wide     = !in_range || rounded[33:31] != {3{rounded[31]}} || sum[32] != sum[31];

  // results
  assign failed     = fail_q;
  assign result_tag = tag_q;
  assign partial_u1 = slot[G1];
  assign product_u1 = slot[M31];
  assign u2         = slot[U2];
  assign u3         = slot[U3];

endmodule
