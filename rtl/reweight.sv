module reweight (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              pass_start,
  input  logic              det_valid,
  input  logic [15:0]       det_doppler,
  input  logic [2:0][11:0]  det_cosine,
  input  logic [2:0][15:0]  velocity,
  input  logic              pass_end,
  output logic              hyp_ready,
  input  logic              sample_valid,
  input  logic [15:0]       sample_doppler,
  input  logic [2:0][11:0]  sample_cosine,
  input  logic              sample_last,
  input  logic [6:0]        sample_tag,
  output logic              sys_valid,
  input  logic              sys_ready,
  output logic [6:0]        sys_tag,
  output logic [8:0][31:0]  sys_data,
  input  logic [3:0]        rshift,
  input  logic              table_write,
  input  logic [6:0]        table_address,
  input  logic [7:0]        table_data
);

  // elements wait this many cycles for their weight
  localparam int DELAY = 5;

  typedef struct packed {
    logic [15:0]      doppler;
    logic [2:0][11:0] cosine;
    logic             last;
    logic             unit_weight;
    logic [6:0]       tag;
  } element_t;

  // input select
  logic      element_valid;
  element_t  element;

  assign element_valid = det_valid | sample_valid;

  always_comb begin
    if (sample_valid) begin
      element.doppler = sample_doppler;
      element.cosine = sample_cosine;
      element.last = sample_last;
      element.unit_weight = 1'b1;
      element.tag = sample_tag;
    end else begin
      element.doppler = det_doppler;
      element.cosine = det_cosine;
      element.last = 1'b0;
      element.unit_weight = 1'b0;
      element.tag = 7'h7F;
    end
  end

  // weights of detections
  logic        weight_valid;
  logic [7:0]  weight;

  residual_weight u_residual_weight (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .in_valid       (det_valid),
    .in_doppler     (det_doppler),
    .in_cosine      (det_cosine),
    .velocity       (velocity),
    .velocity_valid (1'b1),
    .rshift         (rshift),
    .move_threshold (16'd0),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .out_valid      (weight_valid),
    .out_residual   (),
    .out_weight     (weight),
    .out_inlier     ()
  );

  // delay line beside the residual pipeline
  logic [DELAY:1]      delay_valid;
  logic [DELAY:1]      delay_enable;
  element_t [DELAY:1]  delay_element;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], element_valid};
    end
  end

  assign delay_enable = {delay_valid[DELAY-1:1], element_valid};

  for (genvar s = 1; s <= DELAY; s++) begin : g_delay
    logic      stage_clock;
    element_t  stage_input;
    element_t  stage_element;

    clock_gate u_cg_delay (
      .clk         (clk),
      .enable      (delay_enable[s] | reset),
      .test_enable (test_enable),
      .gated_clk   (stage_clock)
    );

    // pass_end follows the last detection by one cycle, so it marks that
    // detection on its way out of the first delay stage
    if (s == 1) begin : g_first
      assign stage_input = element;
    end else if (s == 2) begin : g_mark
      always_comb begin
        stage_input = delay_element[s-1];
        stage_input.last = delay_element[s-1].last | pass_end;
      end
    end else begin : g_plain
      assign stage_input = delay_element[s-1];
    end

    always_ff @(posedge stage_clock) begin
      stage_element <= stage_input;
    end

    assign delay_element[s] = stage_element;
  end

  // weighted cosines
  element_t           ready_element;
  logic               ready_valid;
  logic [7:0]         weight_operand;
  logic [2:0][11:0]   cosine_operand;
  logic signed [8:0]  weight_signed;
  logic signed [11:0] cosine_signed [3];
  logic signed [19:0] scaled_cosine [3];
  logic               scaled_valid;
  logic               scaled_clock;
  logic [2:0][11:0]   scaled_cosine_raw;
  logic [15:0]        scaled_doppler;
  logic               scaled_last;
  logic [6:0]         scaled_tag;

  assign ready_element = delay_element[DELAY];
  assign ready_valid = delay_valid[DELAY];

  always_comb begin
    if (ready_element.unit_weight) begin
      weight_operand = {7'd0, ready_valid};
    end else begin
      weight_operand = weight & {8{ready_valid}};
    end
    weight_signed = {1'b0, weight_operand};
    for (int i = 0; i < 3; i++) begin
      cosine_operand[i] = ready_element.cosine[i] & {12{ready_valid}};
      cosine_signed[i] = cosine_operand[i];
    end
  end

  clock_gate u_cg_scaled (
    .clk         (clk),
    .enable      (ready_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    for (int i = 0; i < 3; i++) begin
      scaled_cosine[i] <= weight_signed * cosine_signed[i];
    end
    scaled_cosine_raw <= ready_element.cosine;
    scaled_doppler <= ready_element.doppler;
    scaled_last <= ready_element.last;
    scaled_tag <= ready_element.tag;
  end

  // weighted products, in the order a11 a12 a13 a22 a23 a33 b1 b2 b3
  logic [2:0][19:0]   left_operand;
  logic [2:0][11:0]   right_operand;
  logic [15:0]        doppler_operand;
  logic signed [19:0] left_signed [3];
  logic signed [11:0] right_signed [3];
  logic signed [15:0] doppler_signed;
  logic signed [31:0] product_cosine [6];
  logic signed [35:0] product_doppler [3];
  logic               product_valid;
  logic               product_clock;
  logic               product_last;
  logic [6:0]         product_tag;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      left_operand[i] = scaled_cosine[i] & {20{scaled_valid}};
      right_operand[i] = scaled_cosine_raw[i] & {12{scaled_valid}};
      left_signed[i] = left_operand[i];
      right_signed[i] = right_operand[i];
    end
    doppler_operand = scaled_doppler & {16{scaled_valid}};
    doppler_signed = doppler_operand;
  end

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (scaled_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_cosine[0] <= left_signed[0] * right_signed[0];
    product_cosine[1] <= left_signed[0] * right_signed[1];
    product_cosine[2] <= left_signed[0] * right_signed[2];
    product_cosine[3] <= left_signed[1] * right_signed[1];
    product_cosine[4] <= left_signed[1] * right_signed[2];
    product_cosine[5] <= left_signed[2] * right_signed[2];
    for (int i = 0; i < 3; i++) begin
      product_doppler[i] <= left_signed[i] * doppler_signed;
    end
    product_last <= scaled_last;
    product_tag <= scaled_tag;
  end

  // accumulators
  logic              clear_pending;
  logic              accumulate_clock;
  logic [8:0][47:0]  addend;
  logic [8:0][47:0]  sum;
  logic [6:0]        sum_tag;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      addend[i] = {{16{product_cosine[i][31]}}, product_cosine[i]};
    end
    for (int i = 0; i < 3; i++) begin
      addend[6 + i] = {{12{product_doppler[i][35]}}, product_doppler[i]};
    end
  end

  clock_gate u_cg_accumulate (
    .clk         (clk),
    .enable      (product_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    for (int i = 0; i < 9; i++) begin
      if (clear_pending) begin
        sum[i] <= addend[i];
      end else begin
        sum[i] <= sum[i] + addend[i];
      end
    end
    sum_tag <= product_tag;
  end

  // common shift: the fewest redundant sign bits over the six matrix sums
  logic [46:0] sign_change;
  logic [5:0]  shift_amount;

  always_comb begin
    sign_change = '0;
    for (int i = 0; i < 6; i++) begin
      sign_change = sign_change | (sum[i][47:1] ^ sum[i][46:0]);
    end
    shift_amount = 6'd47;
    for (int b = 0; b < 47; b++) begin
      if (sign_change[b]) begin
        shift_amount = 6'(46 - b);
      end
    end
  end

  // hand-off: the sums are copied with their shift, then normalized into
  // the output register three words a cycle
  logic              summed_last;
  logic              sum_waiting;
  logic              capture;
  logic              held_valid;
  logic              normalizing;
  logic [1:0]        word_group;
  logic              sum_complete;
  logic              finishing;
  logic              continuing;
  logic              sum_waiting_next;
  logic              held_valid_next;
  logic              sys_valid_next;
  logic              normalizing_next;
  logic [1:0]        word_group_next;
  logic              capture_next;

  always_comb begin
    sum_complete = summed_last | sum_waiting;
    finishing = normalizing & word_group == 2'd2;
    continuing = normalizing & !finishing;
    sum_waiting_next = sum_complete & !capture;
    held_valid_next = capture | (held_valid & !finishing);
    sys_valid_next = finishing | (sys_valid & !sys_ready);
    normalizing_next = continuing | (held_valid_next & !sys_valid_next);
    if (continuing) begin
      word_group_next = word_group + 2'd1;
    end else begin
      word_group_next = 2'd0;
    end
    capture_next = ((product_valid & product_last) | sum_waiting_next)
                 & (!held_valid_next | (normalizing_next & word_group_next == 2'd2));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
      product_valid <= 1'b0;
      clear_pending <= 1'b1;
      summed_last <= 1'b0;
      sum_waiting <= 1'b0;
      capture <= 1'b0;
      held_valid <= 1'b0;
      normalizing <= 1'b0;
      word_group <= '0;
      sys_valid <= 1'b0;
    end else begin
      scaled_valid <= ready_valid;
      product_valid <= scaled_valid;
      if (product_valid) begin
        clear_pending <= product_last;
      end else if (pass_start) begin
        clear_pending <= 1'b1;
      end
      summed_last <= product_valid & product_last;
      sum_waiting <= sum_waiting_next;
      capture <= capture_next;
      held_valid <= held_valid_next;
      normalizing <= normalizing_next;
      word_group <= word_group_next;
      sys_valid <= sys_valid_next;
    end
  end

  logic              held_clock;
  logic              output_clock;
  logic [8:0][47:0]  held_sum;
  logic [5:0]        held_shift;
  logic [6:0]        held_tag;
  logic [2:0][55:0]  selected;
  logic [2:0][55:0]  shifted;
  logic [47:0]       wide_mask;
  logic [47:0]       sticky_mask;
  logic [2:0]        wide;
  logic [2:0]        round_up;
  logic [2:0][32:0]  rounded;
  logic [2:0][31:0]  right_side;
  logic [2:0][31:0]  normalized;

  clock_gate u_cg_held (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_sum <= sum;
    held_shift <= shift_amount;
    held_tag <= sum_tag;
  end

  // the matrix sums enter the shifter eight bits above the right-hand sums,
  // so bits 55:24 serve both, and the right-hand side is then rounded half
  // to even and saturated
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      wide_mask[i]   = 7'(i) + {1'b0, held_shift} >= 7'd55;
      sticky_mask[i] = 7'(i) + {1'b0, held_shift} < 7'd23;
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      case (word_group)
        2'd0:    selected[j] = {held_sum[j], 8'h00};
        2'd1:    selected[j] = {held_sum[3 + j], 8'h00};
        default: selected[j] = {{8{held_sum[6 + j][47]}}, held_sum[6 + j]};
      endcase
      shifted[j]    = selected[j] << held_shift;
      wide[j]       = ((held_sum[6 + j] ^ {48{held_sum[6 + j][47]}}) & wide_mask) != 48'h0;
      round_up[j]   = shifted[j][23] && (shifted[j][24] || (held_sum[6 + j] & sticky_mask) != 48'h0);
      rounded[j]    = {shifted[j][55], shifted[j][55:24]} + {32'h0, round_up[j]};
      if (wide[j] || rounded[j][32] != rounded[j][31]) begin
        right_side[j] = {held_sum[6 + j][47], {31{!held_sum[6 + j][47]}}};
      end else begin
        right_side[j] = rounded[j][31:0];
      end
      normalized[j] = word_group == 2'd2 ? right_side[j] : shifted[j][55:24];
    end
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (normalizing | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    sys_data <= {normalized, sys_data[8:3]};
    sys_tag <= held_tag;
  end

  // hypotheses held, from the first sample until the solver takes the system.
  // The accumulators, the held copy and the output register take three, and
  // hyp_ready leaves room for two because the sampler can commit a hypothesis
  // whose samples have not arrived yet.
  logic        expect_first;
  logic        first_element;
  logic [1:0]  held_count;
  logic [1:0]  held_count_next;

  assign first_element = element_valid & (expect_first | pass_start);

  always_comb begin
    held_count_next = held_count;
    if (first_element && !(sys_valid && sys_ready)) begin
      held_count_next = held_count + 2'd1;
    end else if (!first_element && sys_valid && sys_ready) begin
      held_count_next = held_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      held_count <= '0;
      hyp_ready <= 1'b0;
    end else begin
      if (element_valid) begin
        expect_first <= element.last;
      end else if (pass_start || pass_end) begin
        expect_first <= 1'b1;
      end
      held_count <= held_count_next;
      hyp_ready <= (held_count_next <= 2'd1);
    end
  end

  // protocol and pipeline checks
  assert property (@(posedge clk) disable iff (reset) !(det_valid && sample_valid));
  assert property (@(posedge clk) disable iff (reset) pass_end |-> delay_valid[1]);
  assert property (@(posedge clk) disable iff (reset) (ready_valid && !ready_element.unit_weight) |-> weight_valid);
  assert property (@(posedge clk) disable iff (reset) !(held_count == 2'd3 && first_element && !(sys_valid && sys_ready)));

endmodule
