`timescale 1ns/1ps

package monoceros_model_pkg;

  localparam int FRAME_MAX = 1024;
  localparam int HYPOTHESES_MAX = 64;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;
  localparam logic [31:0] LFSR_ZERO_START = 32'h1D87_2B41;

  typedef struct packed {
    logic [6:0]  hypotheses;
    logic [3:0]  passes;
    logic [31:0] seed;
    logic [3:0]  rshift;
    logic [15:0] move_threshold;
    logic [4:0]  pivot_shift;
    logic [15:0] t_frame;
    logic        history;
  } config_t;

  function automatic config_t reset_config();
    config_t value;
    value.hypotheses = 7'd64;
    value.passes = 4'd4;
    value.seed = 32'd0;
    value.rshift = 4'd4;
    value.move_threshold = 16'd64;
    value.pivot_shift = 5'd12;
    value.t_frame = 16'd3277;
    value.history = 1'b1;
    return value;
  endfunction

  // arithmetic

  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sat32(longint value);
    return saturate(value, 32);
  endfunction

  function automatic longint sat16(longint value);
    return saturate(value, 16);
  endfunction

  function automatic longint abs_value(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint wrap48(longint value);
    longint masked;
    masked = value & ((64'sd1 <<< 48) - 1);
    if (masked[47]) begin
      masked = masked - (64'sd1 <<< 48);
    end
    return masked;
  endfunction

  // solver

  typedef struct {
    int  shift;
    longint scale;
  } reciprocal_t;

  function automatic reciprocal_t reciprocal(longint pivot);
    reciprocal_t value;
    longint normalized;
    longint numerator;
    longint quotient;
    longint remainder;
    normalized = pivot;
    value.shift = 0;
    while (normalized < (64'sd1 <<< 30)) begin
      normalized = normalized <<< 1;
      value.shift++;
    end
    numerator = 64'sd1 <<< 60;
    quotient = numerator / normalized;
    remainder = numerator - quotient * normalized;
    if (2 * remainder > normalized || (2 * remainder == normalized && quotient[0])) begin
      quotient = quotient + 1;
    end
    value.scale = quotient;
    return value;
  endfunction

  function automatic bit fits(longint value, int width);
    return value >= -(64'sd1 <<< (width - 1)) && value < (64'sd1 <<< (width - 1));
  endfunction

  function automatic int redundant_sign_bits(longint sum);
    int count;
    count = 0;
    for (int b = 46; b >= 0; b--) begin
      if (sum[b] != sum[47]) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // sat32(rhe(sum * 2^shift, 24)); the product can be wider than 64 bits
  function automatic longint scale_rhs(longint sum, int shift);
    logic signed [127:0] wide;
    if (shift < 24) begin
      return sat32(rhe(sum, 24 - shift));
    end
    wide = 128'(sum) <<< (shift - 24);
    if (wide > 128'sh7FFF_FFFF) return 64'sh7FFF_FFFF;
    if (wide < -128'sh8000_0000) return -64'sh8000_0000;
    return longint'(wide);
  endfunction

  // order of sums: m11 m12 m13 m22 m23 m33 b1 b2 b3
  function automatic void normalize(input longint sums [9], output longint system [9]);
    int shift;
    longint shifted;
    shift = 47;
    for (int i = 0; i < 6; i++) begin
      if (redundant_sign_bits(wrap48(sums[i])) < shift) begin
        shift = redundant_sign_bits(wrap48(sums[i]));
      end
    end
    for (int i = 0; i < 6; i++) begin
      shifted = wrap48(wrap48(sums[i]) <<< shift);
      system[i] = shifted >>> 16;
    end
    for (int i = 6; i < 9; i++) begin
      system[i] = scale_rhs(wrap48(sums[i]), shift);
    end
  endfunction

  typedef enum {SOLVE_VALID, SOLVE_PIVOT, SOLVE_RHS, SOLVE_PRODUCT, SOLVE_SUM, SOLVE_RANGE} solve_outcome_t;

  // solves that fail on a value out of range, by kind
  int unsigned rhs_failures = 0;
  int unsigned product_failures = 0;
  int unsigned sum_failures = 0;
  int unsigned range_failures = 0;

  // every solve with its 48-bit sums, while the testbench asks for them
  typedef struct {
    longint sums [9];
    int pivot_shift;
    bit refinement;
    solve_outcome_t outcome;
    int velocity [3];
  } solve_record_t;

  bit log_solves = 1'b0;
  solve_record_t solve_log [$];

  // the first value of a solve that leaves 32 bits decides its outcome
  function automatic longint checked(longint value, solve_outcome_t kind, inout solve_outcome_t outcome);
    if (!fits(value, 32) && outcome == SOLVE_VALID) begin
      outcome = kind;
    end
    return value;
  endfunction

  function automatic longint mulq(longint x, reciprocal_t r, int fraction, inout solve_outcome_t outcome);
    return checked(rhe(x * r.scale, 60 - r.shift - fraction), SOLVE_PRODUCT, outcome);
  endfunction

  function automatic longint mul(longint l, longint x, inout solve_outcome_t outcome);
    return checked(rhe(l * x, 24), SOLVE_PRODUCT, outcome);
  endfunction

  function automatic longint difference(longint value, inout solve_outcome_t outcome);
    return checked(value, SOLVE_SUM, outcome);
  endfunction

  // A value out of range ends the solve at once, because operands wider than 32 bits
  // could overflow the 64-bit products that follow. Products are taken one statement
  // ahead of their difference, so that each call sees the outcome of the one before.
  function automatic solve_outcome_t solve_system(input longint system [9], input int pivot_shift,
                                                  output int velocity [3]);
    longint a11, a12, a13, a22, a23, a33, b1, b2, b3;
    longint largest, threshold;
    longint d1, d2, d3, l21, l31, l32, t23;
    longint y1, y2, y3, z1, z2, z3, u1, u2, u3;
    longint product;
    longint result [3];
    reciprocal_t r1, r2, r3;
    solve_outcome_t outcome;

    velocity[0] = 0;
    velocity[1] = 0;
    velocity[2] = 0;
    outcome = SOLVE_VALID;
    a11 = system[0];
    a12 = system[1];
    a13 = system[2];
    a22 = system[3];
    a23 = system[4];
    a33 = system[5];
    b1 = system[6];
    b2 = system[7];
    b3 = system[8];

    for (int i = 6; i < 9; i++) begin
      if (!fits(system[i], 31)) return SOLVE_RHS;
    end

    largest = a11;
    if (a22 > largest) largest = a22;
    if (a33 > largest) largest = a33;
    threshold = largest >>> pivot_shift;

    // factor
    d1 = a11;
    if (!(d1 > threshold)) return SOLVE_PIVOT;
    r1 = reciprocal(d1);
    l21 = mulq(a12, r1, 24, outcome);
    l31 = mulq(a13, r1, 24, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    product = mul(l21, a12, outcome);
    d2 = difference(a22 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    if (!(d2 > threshold)) return SOLVE_PIVOT;
    r2 = reciprocal(d2);
    product = mul(l21, a13, outcome);
    t23 = difference(a23 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    l32 = mulq(t23, r2, 24, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    product = mul(l31, a13, outcome);
    d3 = difference(a33 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    product = mul(l32, t23, outcome);
    d3 = difference(d3 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    if (!(d3 > threshold)) return SOLVE_PIVOT;
    r3 = reciprocal(d3);

    // substitute
    y1 = b1;
    product = mul(l21, y1, outcome);
    y2 = difference(b2 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    product = mul(l31, y1, outcome);
    y3 = difference(b3 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    product = mul(l32, y2, outcome);
    y3 = difference(y3 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    z1 = mulq(y1, r1, 26, outcome);
    z2 = mulq(y2, r2, 26, outcome);
    z3 = mulq(y3, r3, 26, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    u3 = z3;
    product = mul(l32, u3, outcome);
    u2 = difference(z2 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    product = mul(l21, u2, outcome);
    u1 = difference(z1 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;
    product = mul(l31, u3, outcome);
    u1 = difference(u1 - product, outcome);
    if (outcome != SOLVE_VALID) return outcome;

    result[0] = rhe(-u1, 8);
    result[1] = rhe(-u2, 8);
    result[2] = rhe(-u3, 8);
    for (int a = 0; a < 3; a++) begin
      if (!fits(result[a], 16)) return SOLVE_RANGE;
    end
    for (int a = 0; a < 3; a++) begin
      velocity[a] = int'(result[a]);
    end
    return SOLVE_VALID;
  endfunction

  function automatic bit solve_sums(input longint sums [9], input int pivot_shift, input bit refinement,
                                    output int velocity [3]);
    longint system [9];
    solve_outcome_t outcome;
    solve_record_t record;
    normalize(sums, system);
    outcome = solve_system(system, pivot_shift, velocity);
    case (outcome)
      SOLVE_RHS: rhs_failures++;
      SOLVE_PRODUCT: product_failures++;
      SOLVE_SUM: sum_failures++;
      SOLVE_RANGE: range_failures++;
      default: ;
    endcase
    if (log_solves) begin
      record.sums = sums;
      record.pivot_shift = pivot_shift;
      record.refinement = refinement;
      record.outcome = outcome;
      record.velocity = velocity;
      solve_log.push_back(record);
    end
    return outcome == SOLVE_VALID;
  endfunction

  // checked detection fields

  typedef struct {
    int d;
    int cx;
    int cy;
    int cz;
    bit flag;
  } checked_t;

  function automatic int clamp_cosine(int value, inout bit flag);
    if (value > 1024) begin
      flag = 1'b1;
      return 1024;
    end
    if (value < -1024) begin
      flag = 1'b1;
      return -1024;
    end
    return value;
  endfunction

  function automatic checked_t check_detection(logic [127:0] beat);
    checked_t value;
    value.flag = 1'b0;
    value.d = int'($signed(beat[15:0]));
    if (value.d == -32768) begin
      value.d = -32767;
      value.flag = 1'b1;
    end
    value.cx = clamp_cosine(int'($signed(beat[27:16])), value.flag);
    value.cy = clamp_cosine(int'($signed(beat[39:28])), value.flag);
    value.cz = clamp_cosine(int'($signed(beat[51:40])), value.flag);
    return value;
  endfunction

  function automatic longint residual(checked_t det, int velocity [3]);
    longint projection;
    projection = longint'(det.cx) * velocity[0] + longint'(det.cy) * velocity[1]
               + longint'(det.cz) * velocity[2];
    return longint'(det.d) + ((projection + 512) >>> 10);
  endfunction

  function automatic int weight_index(longint r, int rshift);
    longint index;
    index = abs_value(r) >>> rshift;
    return (index > 127) ? 127 : int'(index);
  endfunction

  function automatic void accumulate(inout longint sums [9], input checked_t det, input longint w);
    sums[0] += w * det.cx * det.cx;
    sums[1] += w * det.cx * det.cy;
    sums[2] += w * det.cx * det.cz;
    sums[3] += w * det.cy * det.cy;
    sums[4] += w * det.cy * det.cz;
    sums[5] += w * det.cz * det.cz;
    sums[6] += w * det.cx * det.d;
    sums[7] += w * det.cy * det.d;
    sums[8] += w * det.cz * det.d;
    for (int i = 0; i < 9; i++) begin
      sums[i] = wrap48(sums[i]);
    end
  endfunction

  // sampler

  function automatic logic [15:0] lfsr_draw(inout logic [31:0] state);
    for (int i = 0; i < 16; i++) begin
      state = (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'h0);
    end
    return state[15:0];
  endfunction

  function automatic int draw_index(inout logic [31:0] state, input int count);
    logic [15:0] draw;
    draw = lfsr_draw(state);
    return int'((longint'(draw) * count) >>> 16);
  endfunction

  function automatic int hypothesis_count(logic [6:0] value);
    if (value == 0) return 1;
    if (value > HYPOTHESES_MAX) return HYPOTHESES_MAX;
    return int'(value);
  endfunction

  class monoceros_model;

    logic [7:0] weights [128];

    int last_velocity [3];
    logic [15:0] frame_count;
    logic [63:0] slot [2][$];
    int older;

    config_t frame_config;
    logic [7:0] frame_weights [128];
    logic [15:0] frame_number;
    bit frame_open;

    logic [128:0] expected_points [$];
    logic [127:0] expected_results [$];

    // details of the last finished frame
    int info_valid_hypotheses;
    int info_best;
    int info_passes;
    bit info_refine_failed;
    bit info_valid;
    int info_moving;
    int info_stepped_samples;
    int info_velocity [3];
    bit info_hypothesis_valid [HYPOTHESES_MAX];
    int info_hypothesis_velocity [HYPOTHESES_MAX][3];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int i = 0; i < 128; i++) begin
        weights[i] = 8'd0;
      end
      for (int i = 0; i < 3; i++) begin
        last_velocity[i] = 0;
      end
      frame_count = 16'd0;
      slot[0].delete();
      slot[1].delete();
      older = 0;
      frame_open = 1'b0;
      expected_points.delete();
      expected_results.delete();
    endfunction

    function monoceros_model copy();
      monoceros_model other;
      other = new();
      other.weights = weights;
      other.last_velocity = last_velocity;
      other.frame_count = frame_count;
      other.slot[0] = slot[0];
      other.slot[1] = slot[1];
      other.older = older;
      other.frame_config = frame_config;
      other.frame_weights = frame_weights;
      other.frame_number = frame_number;
      other.frame_open = frame_open;
      other.expected_points = expected_points;
      other.expected_results = expected_results;
      return other;
    endfunction

    function bit same_as(monoceros_model other);
      if (weights != other.weights) return 1'b0;
      if (last_velocity != other.last_velocity) return 1'b0;
      if (frame_count != other.frame_count || older != other.older) return 1'b0;
      if (frame_open != other.frame_open) return 1'b0;
      if (frame_open && (frame_config != other.frame_config || frame_weights != other.frame_weights))
        return 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (slot[s].size() != other.slot[s].size()) return 1'b0;
        for (int i = 0; i < slot[s].size(); i++) begin
          if (slot[s][i] != other.slot[s][i]) return 1'b0;
        end
      end
      if (expected_points.size() != other.expected_points.size()) return 1'b0;
      foreach (expected_points[i]) begin
        if (expected_points[i] != other.expected_points[i]) return 1'b0;
      end
      if (expected_results.size() != other.expected_results.size()) return 1'b0;
      foreach (expected_results[i]) begin
        if (expected_results[i] != other.expected_results[i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // frame start and history pass

    function void start_frame(config_t snapshot);
      int younger;
      longint displacement [3];
      logic [63:0] record;
      logic [63:0] moved;
      logic [63:0] rewritten [$];
      int source;

      frame_config = snapshot;
      frame_weights = weights;
      frame_number = frame_count;
      frame_count = frame_count + 16'd1;
      frame_open = 1'b1;

      for (int a = 0; a < 3; a++) begin
        displacement[a] = (longint'(last_velocity[a]) * longint'(snapshot.t_frame) + 32768) >>> 16;
      end

      younger = 1 - older;
      for (int pass = 0; pass < 2; pass++) begin
        source = (pass == 0) ? older : younger;
        for (int i = 0; i < slot[source].size(); i++) begin
          record = slot[source][i];
          moved = record;
          for (int a = 0; a < 3; a++) begin
            moved[a*16 +: 16] = 16'(sat16(longint'($signed(record[a*16 +: 16])) - displacement[a]));
          end
          if (snapshot.history) begin
            expected_points.push_back({1'b0, history_point(moved, i)});
          end
          if (pass == 1) begin
            moved[63:56] = 8'd2;
            rewritten.push_back(moved);
          end
        end
      end
      slot[older].delete();
      slot[younger] = rewritten;
      older = younger;
    endfunction

    function logic [127:0] history_point(logic [63:0] record, int index);
      logic [127:0] point;
      point = '0;
      point[47:0] = record[47:0];
      point[63:56] = record[55:48];
      point[87:80] = record[63:56];
      point[89] = 1'b1;
      point[105:96] = 10'(index);
      point[127:112] = frame_number;
      return point;
    endfunction

    // hypotheses, scoring, refinement, result and labels

    function void finish_frame(logic [127:0] beats [$]);
      checked_t det [$];
      int count;
      int hypotheses;
      logic [31:0] state;
      int samples [3];
      longint sums [9];
      int velocity [3];
      int estimate [3];
      int scores [HYPOTHESES_MAX];
      int inliers [HYPOTHESES_MAX];
      int best;
      int passes;
      bit valid;
      longint r;
      int label_velocity [3];
      logic [127:0] result;
      logic [127:0] point;
      bit moving;
      int free_slot;

      count = (beats.size() > FRAME_MAX) ? FRAME_MAX : beats.size();
      for (int i = 0; i < count; i++) begin
        det.push_back(check_detection(beats[i]));
      end

      info_valid_hypotheses = 0;
      info_best = -1;
      info_passes = 0;
      info_refine_failed = 1'b0;
      info_moving = 0;
      info_stepped_samples = 0;
      best = -1;
      passes = 0;
      valid = 1'b0;
      for (int a = 0; a < 3; a++) begin
        estimate[a] = 0;
      end

      if (count >= 3) begin
        hypotheses = hypothesis_count(frame_config.hypotheses);
        state = frame_config.seed ^ {16'h0, frame_number};
        if (state == 32'h0) begin
          state = LFSR_ZERO_START;
        end

        // hypotheses
        for (int h = 0; h < hypotheses; h++) begin
          samples[0] = draw_index(state, count);
          for (int k = 1; k < 3; k++) begin
            samples[k] = draw_index(state, count);
            for (int redraw = 0; redraw < 2 && duplicate(samples, k); redraw++) begin
              samples[k] = draw_index(state, count);
            end
            if (duplicate(samples, k) && k == 1) begin
              info_stepped_samples++;
            end
            while (duplicate(samples, k)) begin
              samples[k] = (samples[k] + 1) % count;
            end
          end
          for (int i = 0; i < 9; i++) begin
            sums[i] = 0;
          end
          for (int k = 0; k < 3; k++) begin
            accumulate(sums, det[samples[k]], 1);
          end
          info_hypothesis_valid[h] = solve_sums(sums, int'(frame_config.pivot_shift), 1'b0, velocity);
          info_hypothesis_velocity[h] = velocity;

          // scoring
          if (info_hypothesis_valid[h]) begin
            info_valid_hypotheses++;
            scores[h] = 0;
            inliers[h] = 0;
            for (int i = 0; i < count; i++) begin
              r = residual(det[i], velocity);
              scores[h] += frame_weights[weight_index(r, int'(frame_config.rshift))];
              if (abs_value(r) <= longint'(frame_config.move_threshold)) begin
                inliers[h]++;
              end
            end
            if (best < 0 || scores[h] > scores[best]) begin
              best = h;
            end
          end
        end

        // refinement
        if (best >= 0) begin
          valid = 1'b1;
          estimate = info_hypothesis_velocity[best];
          for (int pass = 0; pass < int'(frame_config.passes); pass++) begin
            for (int i = 0; i < 9; i++) begin
              sums[i] = 0;
            end
            for (int i = 0; i < count; i++) begin
              r = residual(det[i], estimate);
              accumulate(sums, det[i],
                         longint'(frame_weights[weight_index(r, int'(frame_config.rshift))]));
            end
            if (!solve_sums(sums, int'(frame_config.pivot_shift), 1'b1, velocity)) begin
              valid = 1'b0;
              info_refine_failed = 1'b1;
              break;
            end
            estimate = velocity;
            passes++;
          end
        end
      end

      info_best = best;
      info_passes = passes;
      info_valid = valid;

      // result record
      if (valid) begin
        last_velocity = estimate;
      end
      label_velocity = last_velocity;
      info_velocity = label_velocity;
      result = '0;
      result[15:0] = 16'(label_velocity[0]);
      result[31:16] = 16'(label_velocity[1]);
      result[47:32] = 16'(label_velocity[2]);
      result[48] = valid;
      result[55:52] = 4'(passes);
      if (best >= 0) begin
        result[61:56] = 6'(best);
        result[81:64] = 18'(scores[best]);
        result[106:96] = 11'(inliers[best]);
      end
      result[95:85] = 11'(count);
      result[127:112] = frame_number;
      expected_results.push_back(result);

      // label pass
      free_slot = 1 - older;
      slot[free_slot].delete();
      for (int i = 0; i < count; i++) begin
        r = residual(det[i], label_velocity);
        moving = abs_value(r) > longint'(frame_config.move_threshold);
        point = '0;
        point[47:0] = beats[i][111:64];
        point[63:48] = beats[i][127:112];
        point[79:64] = 16'(sat16(r));
        point[88] = moving;
        point[90] = det[i].flag;
        point[105:96] = 10'(i);
        point[127:112] = frame_number;
        expected_points.push_back({(i == count - 1), point});
        if (moving) begin
          info_moving++;
        end else begin
          slot[free_slot].push_back({8'd1, beats[i][127:120], beats[i][111:64]});
        end
      end
      frame_open = 1'b0;
    endfunction

    function bit duplicate(int samples [3], int k);
      for (int j = 0; j < k; j++) begin
        if (samples[j] == samples[k]) return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

endpackage
