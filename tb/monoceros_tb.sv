`timescale 1ns/1ps

package monoceros_scene_pkg;

  class scene_generator;

    int unsigned state = 32'h2545_F491;
    int noise = 2;
    int moving_percent = 20;
    bit flat = 1'b0;
    real elevation_limit = 0.35;

    function void mix(int unsigned value);
      state = (state ^ value) * 32'h0100_0193;
      if (state == 0) state = 1;
    endfunction

    function int unsigned random_word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * (real'(random_word() % 1000000) / 1000000.0);
    endfunction

    function int round_real(real value);
      return $rtoi($floor(value + 0.5));
    endfunction

    function int clamp(int value, int low, int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    function logic [127:0] detection_at(real azimuth, real elevation, int velocity [3],
                                        int offset, int doppler_noise);
      logic [127:0] beat;
      int cx;
      int cy;
      int cz;
      int doppler;
      real projection;
      real range_m;
      cx = round_real(1024.0 * $cos(elevation) * $cos(azimuth));
      cy = round_real(1024.0 * $cos(elevation) * $sin(azimuth));
      cz = round_real(1024.0 * $sin(elevation));
      projection = (real'(cx) * velocity[0] + real'(cy) * velocity[1] + real'(cz) * velocity[2]) / 1024.0;
      doppler = round_real(-projection) + offset;
      if (doppler_noise > 0) begin
        doppler += random_range(-doppler_noise, doppler_noise);
      end
      doppler = clamp(doppler, -32767, 32767);
      range_m = random_real(2.0, 200.0);
      beat[15:0] = 16'(doppler);
      beat[27:16] = 12'(cx);
      beat[39:28] = 12'(cy);
      beat[51:40] = 12'(cz);
      beat[63:52] = 12'(random_word());
      beat[79:64] = 16'(clamp(round_real(128.0 * range_m * real'(cx) / 1024.0), -32768, 32767));
      beat[95:80] = 16'(clamp(round_real(128.0 * range_m * real'(cy) / 1024.0), -32768, 32767));
      beat[111:96] = 16'(clamp(round_real(128.0 * range_m * real'(cz) / 1024.0), -32768, 32767));
      beat[127:112] = 16'(random_word());
      return beat;
    endfunction

    function logic [127:0] make_detection(int velocity [3]);
      int offset;
      real elevation;
      offset = 0;
      if (random_range(0, 99) < moving_percent) begin
        offset = random_range(150, 3000);
        if (random_word() % 2 == 0) begin
          offset = -offset;
        end
      end
      elevation = flat ? 0.0 : random_real(-elevation_limit, elevation_limit);
      return detection_at(random_real(-1.1, 1.1), elevation, velocity, offset, noise);
    endfunction

    function void make_frame(int count, int velocity [3], output logic [127:0] beats [$]);
      beats.delete();
      for (int i = 0; i < count; i++) begin
        beats.push_back(make_detection(velocity));
      end
    endfunction

  endclass

endpackage

module monoceros_tb;
  import monoceros_model_pkg::*;
  import monoceros_scene_pkg::*;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_HYPOTHESES = 12'h004;
  localparam logic [11:0] ADDRESS_PASSES = 12'h008;
  localparam logic [11:0] ADDRESS_SEED = 12'h00C;
  localparam logic [11:0] ADDRESS_RSHIFT = 12'h010;
  localparam logic [11:0] ADDRESS_MOVE_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDRESS_PIVOT_SHIFT = 12'h018;
  localparam logic [11:0] ADDRESS_T_FRAME = 12'h01C;
  localparam logic [11:0] ADDRESS_OPTIONS = 12'h020;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h024;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h040;
  localparam logic [11:0] ADDRESS_STATUS = 12'h044;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h048;
  localparam logic [11:0] ADDRESS_VELOCITY_XY = 12'h04C;
  localparam logic [11:0] ADDRESS_VELOCITY_Z = 12'h050;
  localparam logic [11:0] ADDRESS_TURNAROUND = 12'h054;
  localparam logic [11:0] ADDRESS_FRAME_CYCLES = 12'h058;
  localparam logic [11:0] ADDRESS_TABLE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4D4F_4E01;

  localparam int IRQ_FRAME = 0;
  localparam int IRQ_INVALID = 1;
  localparam int IRQ_OVERFLOW = 2;
  localparam int IRQ_FIELD = 3;
  localparam int IRQ_TABLE = 4;
  localparam int IRQ_CORE_RESET = 5;

  localparam logic [31:0] COMMAND_OPEN = 32'h1;
  localparam logic [31:0] COMMAND_COMMIT = 32'h2;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.31;
  localparam real RESET_MINIMUM = 20.0;
  localparam real SNAPSHOT_WINDOW = 40.0;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int WORLDS_MAX = 16;
  localparam int REPORT_MAX = 40;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_CUT, AHB_HANG} ahb_status_t;
  typedef enum int {TABLE_OPEN, TABLE_CLOSED, TABLE_OPENING, TABLE_UNKNOWN} table_state_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_LOW} ready_mode_t;
  typedef enum int {CHECK_NONE, CHECK_OKAY, CHECK_VALUE, CHECK_TABLE} check_t;

  // clocks and resets
  real clk_period = 0.952;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // the fabric clock starts out of phase with the core clock
  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ports
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  assign hready = hreadyout;

  monoceros dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bookkeeping
  string test_name = "";
  int errors = 0;
  int reported = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 400000;
  event abort_run;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    reported++;
    if (reported <= REPORT_MAX) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  scene_generator scene = new();

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic void velocity_of(int vx, int vy, int vz, output int velocity [3]);
    velocity[0] = vx;
    velocity[1] = vy;
    velocity[2] = vz;
  endfunction

  function automatic logic [127:0] detection_fields(int doppler, int cx, int cy, int cz);
    logic [127:0] beat;
    beat = '0;
    beat[15:0] = 16'(doppler);
    beat[27:16] = 12'(cx);
    beat[39:28] = 12'(cy);
    beat[51:40] = 12'(cz);
    return beat;
  endfunction

  // weight tables

  logic [7:0] table_cauchy [128];
  logic [7:0] table_narrow [128];
  logic [7:0] table_wide [128];

  function automatic void fill_tables();
    for (int i = 0; i < 128; i++) begin
      table_cauchy[i] = (i < 32) ? 8'(round_real(255.0 / (1.0 + (real'(i) / 6.0) ** 2))) : 8'd0;
      table_narrow[i] = 8'd0;
      table_wide[i] = 8'(255 - 2 * i);
    end
    table_narrow[0] = 8'd255;
    for (int i = 27; i <= 31; i++) begin
      table_narrow[i] = 8'd255;
    end
  endfunction

  // one reference model for each outcome that the block may still choose

  monoceros_model worlds [$];
  config_t fabric_config;
  logic [5:0] irq_enable = '0;
  realtime config_time [$];
  config_t config_value [$];

  function automatic void config_record();
    if (config_value.size() > 0 && config_value[config_value.size() - 1] == fabric_config) begin
      return;
    end
    config_time.push_back($realtime);
    config_value.push_back(fabric_config);
    if (config_value.size() > 32) begin
      void'(config_time.pop_front());
      void'(config_value.pop_front());
    end
  endfunction

  function automatic void snapshot_candidates(realtime start, realtime stop, output config_t list [$]);
    realtime finish;
    bit known;
    list.delete();
    for (int i = 0; i < config_value.size(); i++) begin
      finish = (i + 1 < config_value.size()) ? config_time[i + 1] : stop + 1.0;
      if (finish > start && config_time[i] <= stop) begin
        known = 1'b0;
        foreach (list[j]) begin
          if (list[j] == config_value[i]) known = 1'b1;
        end
        if (!known) list.push_back(config_value[i]);
      end
    end
  endfunction

  function automatic void merge_worlds();
    monoceros_model kept [$];
    bit same;
    foreach (worlds[w]) begin
      same = 1'b0;
      foreach (kept[k]) begin
        if (!same && kept[k].same_as(worlds[w])) same = 1'b1;
      end
      if (!same) kept.push_back(worlds[w]);
    end
    worlds = kept;
  endfunction

  // frame tracking at the input
  bit frame_in_flight = 1'b0;
  bit start_pending = 1'b0;
  realtime frame_start_time;
  logic [127:0] frame_beats [$];
  longint frame_first_cycle [$];
  int beats_in = 0;
  int frames_started = 0;
  int frames_closed = 0;
  int points_out = 0;
  int results_out = 0;

  int ambiguous_snapshots = 0;

  function automatic void resolve_start();
    config_t candidates [$];
    monoceros_model forked [$];
    monoceros_model copy;
    realtime stop;
    if (!start_pending) return;
    start_pending = 1'b0;
    stop = $realtime;
    if (stop > frame_start_time + SNAPSHOT_WINDOW) stop = frame_start_time + SNAPSHOT_WINDOW;
    snapshot_candidates(frame_start_time, stop, candidates);
    if (candidates.size() > 1) ambiguous_snapshots++;
    foreach (worlds[w]) begin
      foreach (candidates[c]) begin
        copy = (c == candidates.size() - 1) ? worlds[w] : worlds[w].copy();
        copy.start_frame(candidates[c]);
        forked.push_back(copy);
      end
    end
    worlds = forked;
    merge_worlds();
    if (worlds.size() > WORLDS_MAX) begin
      fail($sformatf("%0d reference worlds open, the bench cannot follow", worlds.size()));
      while (worlds.size() > 1) void'(worlds.pop_back());
    end
  endfunction

  logic [5:0] irq_expected = '0;
  logic [5:0] irq_uncertain = '0;

  function automatic void beat_accepted(logic [127:0] data, logic last);
    checked_t checked;
    last_progress = cycle;
    beats_in++;
    if (!frame_in_flight) begin
      frame_in_flight = 1'b1;
      start_pending = 1'b1;
      frame_start_time = $realtime;
      frame_first_cycle.push_back(cycle);
      frames_started++;
      frame_beats.delete();
    end
    frame_beats.push_back(data);
    if (frame_beats.size() <= FRAME_MAX) begin
      checked = check_detection(data);
      if (checked.flag) irq_expected[IRQ_FIELD] = 1'b1;
    end
    if (last) begin
      resolve_start();
      if (frame_beats.size() > FRAME_MAX) irq_expected[IRQ_OVERFLOW] = 1'b1;
      foreach (worlds[w]) begin
        worlds[w].finish_frame(frame_beats);
      end
      merge_worlds();
      frame_in_flight = 1'b0;
      frames_closed++;
    end
  endfunction

  function automatic void model_core_reset();
    frame_in_flight = 1'b0;
    start_pending = 1'b0;
    frame_beats.delete();
    frame_first_cycle.delete();
    foreach (worlds[w]) begin
      worlds[w].core_reset();
    end
    merge_worlds();
  endfunction

  function automatic void apply_table(int entry, logic [7:0] value);
    foreach (worlds[w]) begin
      worlds[w].weights[entry] = value;
    end
  endfunction

  function automatic void fork_table(int entry, logic [7:0] value);
    monoceros_model copy;
    int count;
    count = worlds.size();
    for (int w = 0; w < count; w++) begin
      copy = worlds[w].copy();
      copy.weights[entry] = value;
      worlds.push_back(copy);
    end
    merge_worlds();
  endfunction

  // field names for reports

  function automatic string point_fields(logic [128:0] p);
    return $sformatf("x %0d y %0d z %0d snr %h r %0d age %0d moving %0d history %0d field %0d index %0d frame %0d last %0d",
                     $signed(p[15:0]), $signed(p[31:16]), $signed(p[47:32]), p[63:48], $signed(p[79:64]),
                     p[87:80], p[88], p[89], p[90], p[105:96], p[127:112], p[128]);
  endfunction

  function automatic string result_fields(logic [127:0] r);
    return $sformatf("v %0d %0d %0d valid %0d passes %0d best %0d score %0d n %0d inliers %0d frame %0d",
                     $signed(r[15:0]), $signed(r[31:16]), $signed(r[47:32]), r[48], r[55:52], r[61:56],
                     r[81:64], r[95:85], r[106:96], r[127:112]);
  endfunction

  // output checks

  function automatic void observe_point(logic [128:0] seen);
    monoceros_model alive [$];
    bit empty;

    // a point with nothing left to expect belongs to a frame whose snapshot is still open
    empty = 1'b1;
    foreach (worlds[w]) begin
      if (worlds[w].expected_points.size() > 0) empty = 1'b0;
    end
    if (empty) resolve_start();

    last_progress = cycle;
    points_out++;
    foreach (worlds[w]) begin
      if (worlds[w].expected_points.size() > 0 && worlds[w].expected_points[0] == seen) begin
        alive.push_back(worlds[w]);
      end
    end
    if (alive.size() == 0) begin
      if (worlds[0].expected_points.size() == 0) begin
        fail($sformatf("point not expected: %s", point_fields(seen)));
      end else begin
        fail($sformatf("point mismatch\n    expected %s\n    seen     %s",
                       point_fields(worlds[0].expected_points[0]), point_fields(seen)));
        foreach (worlds[w]) begin
          if (worlds[w].expected_points.size() > 0) void'(worlds[w].expected_points.pop_front());
        end
      end
      return;
    end
    foreach (alive[w]) begin
      void'(alive[w].expected_points.pop_front());
    end
    worlds = alive;
    if (seen[128]) merge_worlds();
  endfunction

  longint result_cycle [$];
  longint result_offer_cycle = 0;
  bit result_offered = 1'b0;
  longint last_frame_cycles = -1;
  int invalid_results = 0;

  function automatic void observe_result(logic [127:0] seen);
    monoceros_model alive [$];
    last_progress = cycle;
    results_out++;
    result_cycle.push_back(cycle);
    if (frame_first_cycle.size() > 0) begin
      last_frame_cycles = result_offer_cycle - frame_first_cycle.pop_front();
    end
    irq_expected[IRQ_FRAME] = 1'b1;
    if (!seen[48]) begin
      irq_expected[IRQ_INVALID] = 1'b1;
      invalid_results++;
    end
    foreach (worlds[w]) begin
      if (worlds[w].expected_results.size() > 0 && worlds[w].expected_results[0] == seen) begin
        alive.push_back(worlds[w]);
      end
    end
    if (alive.size() == 0) begin
      if (worlds[0].expected_results.size() == 0) begin
        fail($sformatf("result not expected: %s", result_fields(seen)));
      end else begin
        fail($sformatf("result mismatch\n    expected %s\n    seen     %s",
                       result_fields(worlds[0].expected_results[0]), result_fields(seen)));
        foreach (worlds[w]) begin
          if (worlds[w].expected_results.size() > 0) void'(worlds[w].expected_results.pop_front());
        end
      end
      return;
    end
    foreach (alive[w]) begin
      void'(alive[w].expected_results.pop_front());
    end
    worlds = alive;
    merge_worlds();
  endfunction

  function automatic bit outputs_pending();
    foreach (worlds[w]) begin
      if (worlds[w].expected_points.size() > 0 || worlds[w].expected_results.size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // detection source
  logic [128:0] source_beats [$];
  int source_gap_percent = 0;

  always @(posedge clk) begin
    if (cycle > 1 && !rst_n && s_axis_tready) begin
      fail("s_axis_tready high while rst_n is low");
    end
    if (s_axis_tvalid && s_axis_tready) begin
      beat_accepted(s_axis_tdata, s_axis_tlast);
      void'(source_beats.pop_front());
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (source_beats.size() > 0 && scene.random_range(0, 99) >= source_gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source_beats[0][127:0];
        s_axis_tlast <= source_beats[0][128];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  task automatic send_frame(logic [127:0] beats [$]);
    foreach (beats[i]) begin
      source_beats.push_back({(i == beats.size() - 1), beats[i]});
    end
  endtask

  // output sinks

  ready_mode_t point_ready_mode = READY_ALWAYS;
  ready_mode_t result_ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int burst_on = 0;
  int burst_off = 0;
  int point_run = 0;
  bit point_run_on = 1'b1;
  int result_run = 0;
  bit result_run_on = 1'b1;
  bit point_stalled = 1'b0;
  logic [128:0] point_held;
  bit result_stalled = 1'b0;
  logic [127:0] result_held;

  function automatic bit next_ready(ready_mode_t mode, inout int run, inout bit run_on);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return scene.random_range(0, 99) < ready_percent;
      READY_BURSTS: begin
        if (run <= 0) begin
          run_on = !run_on;
          run = run_on ? scene.random_range(1, burst_on) : scene.random_range(1, burst_off);
        end
        run--;
        return run_on;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (cycle > 1 && !rst_n && (m_axis_tvalid || res_valid)) begin
      fail($sformatf("output valid while rst_n is low (points %0d, result %0d)", m_axis_tvalid, res_valid));
    end
    if (rst_n && point_stalled && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == point_held)) begin
      fail("m_axis changed or dropped before its transfer");
    end
    if (rst_n && result_stalled && !(res_valid && res_data == result_held)) begin
      fail("res_data changed or res_valid dropped before its transfer");
    end
    if (m_axis_tvalid && m_axis_tready) begin
      observe_point({m_axis_tlast, m_axis_tdata});
    end
    if (res_valid && !result_offered) begin
      result_offer_cycle = cycle;
      result_offered = 1'b1;
    end
    if (res_valid && res_ready) begin
      observe_result(res_data);
      result_offered = 1'b0;
    end
    if (!rst_n) begin
      result_offered = 1'b0;
    end
    point_stalled <= rst_n && m_axis_tvalid && !m_axis_tready;
    point_held <= {m_axis_tlast, m_axis_tdata};
    result_stalled <= rst_n && res_valid && !res_ready;
    result_held <= res_data;
    m_axis_tready <= next_ready(point_ready_mode, point_run, point_run_on);
    res_ready <= next_ready(result_ready_mode, result_run, result_run_on);
  end

  // snapshots wait at most the window before they are resolved
  always @(posedge clk) begin
    if (start_pending && $realtime > frame_start_time + SNAPSHOT_WINDOW) begin
      resolve_start();
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", WATCHDOG_CYCLES));
      -> abort_run;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      -> abort_run;
    end
  end

  // fabric reset rules at the AHB port, once the reset has acted
  int hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hclk_edges > 1 && !hresetn && (!hreadyout || hresp)) begin
      fail($sformatf("hreadyout %0d hresp %0d while hresetn is low", hreadyout, hresp));
    end
  end

  // AHB-Lite master

  event ahb_address_taken;
  realtime ahb_address_time = 0.0;
  int ahb_wait_cycles = 0;
  table_state_t table_state = TABLE_UNKNOWN;
  bit core_reset_window = 1'b0;

  // The master drives between a falling and a rising edge and samples at the rising edge.
  // A process resumed by a rising edge can have its own assignments seen by the block at
  // that same edge in this simulator, so nothing is driven at a rising edge.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output ahb_status_t status);
    int waited;
    bit error_first;
    read_data = '0;
    status = AHB_HANG;
    if (hclk) @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    // address phase
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        status = AHB_CUT;
        return;
      end
      if (hreadyout) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB address phase at %h never taken", address));
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
    end
    ahb_address_time = $realtime;
    -> ahb_address_taken;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;

    // data phase
    waited = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        status = AHB_CUT;
        return;
      end
      if (hreadyout) begin
        if (hresp && !error_first) fail($sformatf("error response at %h without its first cycle", address));
        if (!hresp && error_first) fail($sformatf("error response at %h ended with hresp low", address));
        status = hresp ? AHB_ERROR : AHB_OKAY;
        read_data = hrdata;
        ahb_wait_cycles = waited;
        last_progress = cycle;
        return;
      end
      error_first = hresp;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB transfer at %h hangs", address));
        return;
      end
    end
  endtask

  function automatic logic [31:0] config_mask(logic [11:0] address);
    case (address)
      ADDRESS_HYPOTHESES: return 32'h7F;
      ADDRESS_PASSES: return 32'hF;
      ADDRESS_SEED: return 32'hFFFF_FFFF;
      ADDRESS_RSHIFT: return 32'hF;
      ADDRESS_MOVE_THRESHOLD: return 32'hFFFF;
      ADDRESS_PIVOT_SHIFT: return 32'h1F;
      ADDRESS_T_FRAME: return 32'hFFFF;
      ADDRESS_OPTIONS: return 32'h1;
      ADDRESS_IRQ_ENABLE: return 32'h3F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] config_read(logic [11:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_HYPOTHESES: return 32'(fabric_config.hypotheses);
      ADDRESS_PASSES: return 32'(fabric_config.passes);
      ADDRESS_SEED: return fabric_config.seed;
      ADDRESS_RSHIFT: return 32'(fabric_config.rshift);
      ADDRESS_MOVE_THRESHOLD: return 32'(fabric_config.move_threshold);
      ADDRESS_PIVOT_SHIFT: return 32'(fabric_config.pivot_shift);
      ADDRESS_T_FRAME: return 32'(fabric_config.t_frame);
      ADDRESS_OPTIONS: return 32'(fabric_config.history);
      ADDRESS_IRQ_ENABLE: return 32'(irq_enable);
      default: return 32'h0;
    endcase
  endfunction

  function automatic void fabric_reset_model();
    fabric_config = reset_config();
    irq_enable = '0;
    irq_expected = '0;
    irq_uncertain = '1;
    config_record();
  endfunction

  // effects of a finished write on the bench's view of the block
  function automatic void note_write(logic [11:0] address, logic [31:0] data, ahb_status_t status);
    if (status != AHB_OKAY) begin
      if (address >= ADDRESS_TABLE && address < 12'h600 && status == AHB_ERROR) begin
        if (!core_reset_window) irq_expected[IRQ_TABLE] = 1'b1;
      end
      return;
    end
    case (address)
      ADDRESS_HYPOTHESES: fabric_config.hypotheses = data[6:0];
      ADDRESS_PASSES: fabric_config.passes = data[3:0];
      ADDRESS_SEED: fabric_config.seed = data;
      ADDRESS_RSHIFT: fabric_config.rshift = data[3:0];
      ADDRESS_MOVE_THRESHOLD: fabric_config.move_threshold = data[15:0];
      ADDRESS_PIVOT_SHIFT: fabric_config.pivot_shift = data[4:0];
      ADDRESS_T_FRAME: fabric_config.t_frame = data[15:0];
      ADDRESS_OPTIONS: fabric_config.history = data[0];
      ADDRESS_IRQ_ENABLE: irq_enable = data[5:0];
      ADDRESS_IRQ_STATUS: begin
        irq_expected &= ~data[5:0];
        irq_uncertain &= ~data[5:0];
      end
      ADDRESS_COMMAND: begin
        if (table_state == TABLE_OPEN && data[1]) table_state = TABLE_CLOSED;
        else if (table_state == TABLE_CLOSED && data[0]) table_state = TABLE_OPENING;
      end
      default: begin
        if (address >= ADDRESS_TABLE && address < 12'h600) begin
          apply_table(int'((address - ADDRESS_TABLE) >> 2), data[7:0]);
        end
      end
    endcase
    config_record();
  endfunction

  function automatic bit core_address(logic [11:0] address);
    return (address >= ADDRESS_COMMAND && address <= ADDRESS_FRAME_CYCLES)
        || (address >= ADDRESS_TABLE && address < 12'h600);
  endfunction

  // Every transfer runs in this one process. Called from each test step instead, the
  // master's body is copied into every call site and the bench takes minutes to build.
  bit bus_request = 1'b0;
  bit bus_write = 1'b0;
  bit bus_noted = 1'b0;
  check_t bus_check = CHECK_NONE;
  logic [31:0] bus_expected = '0;
  string bus_what = "";
  logic [11:0] bus_address = '0;
  logic [31:0] bus_data = '0;
  logic [2:0] bus_size = 3'd2;
  logic [31:0] bus_read_data = '0;
  ahb_status_t bus_status = AHB_OKAY;

  initial begin
    forever begin
      wait (bus_request);
      ahb_transfer(bus_write, bus_address, bus_data, bus_size, bus_read_data, bus_status);
      if (bus_noted && bus_status == AHB_ERROR && core_reset_window && core_address(bus_address)) begin
        irq_expected[IRQ_CORE_RESET] = 1'b1;
      end
      case (bus_check)
        CHECK_OKAY: begin
          if (bus_status != AHB_OKAY) begin
            fail($sformatf("%s of %h at %h ended with %s", bus_write ? "write" : "read", bus_data,
                           bus_address, bus_status.name()));
          end
        end
        CHECK_VALUE: begin
          if (bus_status != AHB_OKAY) begin
            fail($sformatf("%s: read of %h ended with %s", bus_what, bus_address, bus_status.name()));
          end else if (bus_read_data !== bus_expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", bus_what, bus_address, bus_read_data,
                           bus_expected));
          end
        end
        CHECK_TABLE: begin
          if (table_state == TABLE_OPEN && bus_status != AHB_OKAY && !core_reset_window) begin
            fail($sformatf("table write at %h refused in the table-load state (%s)", bus_address,
                           bus_status.name()));
          end
          if (table_state == TABLE_CLOSED && bus_status != AHB_ERROR) begin
            fail($sformatf("table write at %h outside the table-load state ended with %s", bus_address,
                           bus_status.name()));
          end
        end
        default: ;
      endcase
      if (bus_noted && bus_write) note_write(bus_address, bus_data, bus_status);
      bus_request = 1'b0;
    end
  end

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit noted,
                              output logic [31:0] read_data, output ahb_status_t status,
                              input check_t check = CHECK_NONE, input logic [31:0] expected = '0,
                              input string what = "");
    bus_check = check;
    bus_expected = expected;
    bus_what = what;
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_size = size;
    bus_noted = noted;
    bus_request = 1'b1;
    wait (!bus_request);
    read_data = bus_read_data;
    status = bus_status;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output ahb_status_t status);
    bus_transfer(write, address, data, 3'd2, 1'b1, read_data, status);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_status_t status;
    bus_transfer(1'b1, address, data, 3'd2, 1'b1, ignored, status, CHECK_OKAY);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_status_t status;
    bus_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, data, status, CHECK_OKAY);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] seen;
    ahb_status_t status;
    bus_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, seen, status, CHECK_VALUE, expected, what);
  endtask

  task automatic write_config(config_t value);
    reg_write(ADDRESS_HYPOTHESES, 32'(value.hypotheses));
    reg_write(ADDRESS_PASSES, 32'(value.passes));
    reg_write(ADDRESS_SEED, value.seed);
    reg_write(ADDRESS_RSHIFT, 32'(value.rshift));
    reg_write(ADDRESS_MOVE_THRESHOLD, 32'(value.move_threshold));
    reg_write(ADDRESS_PIVOT_SHIFT, 32'(value.pivot_shift));
    reg_write(ADDRESS_T_FRAME, 32'(value.t_frame));
    reg_write(ADDRESS_OPTIONS, 32'(value.history));
  endtask

  task automatic check_config_registers(string what);
    logic [11:0] addresses [10];
    addresses = '{ADDRESS_ID, ADDRESS_HYPOTHESES, ADDRESS_PASSES, ADDRESS_SEED, ADDRESS_RSHIFT,
                  ADDRESS_MOVE_THRESHOLD, ADDRESS_PIVOT_SHIFT, ADDRESS_T_FRAME, ADDRESS_OPTIONS,
                  ADDRESS_IRQ_ENABLE};
    foreach (addresses[i]) begin
      reg_expect(addresses[i], config_read(addresses[i]), what);
    end
  endtask

  // table access

  task automatic table_write(int entry, logic [7:0] value, output ahb_status_t status);
    logic [31:0] ignored;
    bus_transfer(1'b1, ADDRESS_TABLE + 12'(entry * 4), {24'h0, value}, 3'd2, 1'b1, ignored, status,
                 CHECK_TABLE);
  endtask

  // a core reset clears the table, so only entries that differ are written
  task automatic load_table(logic [7:0] values [128], bit every_entry = 1'b0);
    ahb_status_t status;
    for (int i = 0; i < 128; i++) begin
      if (every_entry || worlds.size() != 1 || worlds[0].weights[i] != values[i]) begin
        table_write(i, values[i], status);
      end
    end
  endtask

  task automatic wait_table_open();
    logic [31:0] status_value;
    for (int i = 0; i < 2000; i++) begin
      reg_read(ADDRESS_STATUS, status_value);
      if (status_value[0]) begin
        table_state = TABLE_OPEN;
        return;
      end
      repeat (8) @(posedge hclk);
    end
    fail("the table-load state was never entered");
  endtask

  task automatic commit_table();
    reg_write(ADDRESS_COMMAND, COMMAND_COMMIT);
    table_state = TABLE_CLOSED;
  endtask

  task automatic reload_table(logic [7:0] values [128]);
    reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
    wait_table_open();
    load_table(values);
    commit_table();
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  bit quiet_request = 1'b0;

  initial begin
    int waited;
    forever begin
      wait (quiet_request);
      waited = 0;
      while (source_beats.size() > 0 || s_axis_tvalid || frame_in_flight || start_pending
             || outputs_pending()) begin
        @(posedge clk);
        waited++;
        if (waited > 300000) begin
          fail($sformatf("outputs still missing after %0d cycles: %0d points, %0d results",
                         waited, worlds[0].expected_points.size(), worlds[0].expected_results.size()));
          -> abort_run;
          #1;
        end
      end
      repeat (16) @(posedge hclk);
      quiet_request = 1'b0;
    end
  end

  task automatic wait_quiet();
    quiet_request = 1'b1;
    wait (!quiet_request);
  endtask

  task automatic wait_results(int count, int limit = 200000);
    int waited;
    waited = 0;
    while (results_out < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("result %0d never arrived", count));
        -> abort_run;
        #1;
      end
    end
  endtask

  task automatic wait_frames_started(int count, int limit = 200000);
    int waited;
    waited = 0;
    while (frames_started < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame %0d never started", count));
        -> abort_run;
        #1;
      end
    end
  endtask

  // register checks at quiet times

  task automatic check_core_registers(string what);
    logic [31:0] expected;
    if (worlds.size() != 1) begin
      fail($sformatf("%s: %0d reference worlds still open", what, worlds.size()));
    end
    reg_expect(ADDRESS_FRAME_COUNT, 32'(worlds[0].frame_count), what);
    expected = {16'(worlds[0].last_velocity[1]), 16'(worlds[0].last_velocity[0])};
    reg_expect(ADDRESS_VELOCITY_XY, expected, what);
    reg_expect(ADDRESS_VELOCITY_Z, {16'h0, 16'(worlds[0].last_velocity[2])}, what);
  endtask

  task automatic check_irq(string what, bit clear = 1'b1);
    logic [31:0] seen;
    logic [5:0] known;
    reg_read(ADDRESS_IRQ_STATUS, seen);
    known = ~irq_uncertain;
    if ((seen[5:0] & known) != (irq_expected & known) || seen[31:6] != 0) begin
      fail($sformatf("%s: IRQ_STATUS %h, expected %h (bits %h unknown)", what, seen, irq_expected, irq_uncertain));
    end
    @(posedge hclk);
    if (irq != |(seen[5:0] & irq_enable)) begin
      fail($sformatf("%s: irq %0d with status %h and enable %h", what, irq, seen, irq_enable));
    end
    if (clear) begin
      reg_write(ADDRESS_IRQ_STATUS, 32'h3F);
      irq_expected = '0;
      irq_uncertain = '0;
      reg_expect(ADDRESS_IRQ_STATUS, 32'h0, {what, " after clear"});
      @(posedge hclk);
      if (irq) fail($sformatf("%s: irq high after clear", what));
    end
  endtask

  // bring-up

  task automatic bring_up(realtime reset_length, config_t value, logic [7:0] values [128]);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    hresetn = 1'b1;
    set_up(value, values);
  endtask

  task automatic set_up(config_t value, logic [7:0] values [128]);
    repeat (6) @(posedge hclk);
    write_config(value);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
    reg_expect(ADDRESS_STATUS, 32'h1, "status after reset");
    table_state = TABLE_OPEN;
    load_table(values);
    commit_table();
    reg_expect(ADDRESS_STATUS, 32'h2, "status after commit");
  endtask

  function automatic void bench_reset_state();
    monoceros_model first;
    first = new();
    worlds.delete();
    worlds.push_back(first);
    fabric_config = reset_config();
    config_record();
    irq_expected = '0;
    irq_uncertain = '0;
  endfunction

  // core reset for exactly the minimum length, asserted between clock edges
  int beats_at_reset = 0;

  task automatic pulse_core_reset(realtime length);
    clear_of_edges();
    rst_n = 1'b0;
    beats_at_reset = beats_in;
    model_core_reset();
    core_reset_window = 1'b1;
    table_state = TABLE_OPEN;
    #(length);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  realtime fabric_release_time = 0.0;

  task automatic pulse_fabric_reset(realtime length);
    clear_of_edges();
    hresetn = 1'b0;
    fabric_reset_model();
    #(length);
    clear_of_edges();
    hresetn = 1'b1;
    fabric_release_time = $realtime;
  endtask

  // the fabric reset ends at the second rising edge of hclk after its pin rises
  task automatic wait_fabric_reset_end(realtime released);
    realtime first_rise;
    realtime ready_at;
    first_rise = HCLK_PHASE + HCLK_PERIOD / 2.0;
    first_rise = first_rise + HCLK_PERIOD * $ceil((released - first_rise) / HCLK_PERIOD);
    if (first_rise <= released) first_rise = first_rise + HCLK_PERIOD;
    ready_at = first_rise + HCLK_PERIOD + 0.3;
    if ($realtime < ready_at) #(ready_at - $realtime);
  endtask

  // runs

  // reset edges are kept away from both clocks' rising edges
  function automatic real edge_distance(realtime now);
    real phase;
    real distance;
    phase = now - clk_period / 2.0;
    phase = phase - $floor(phase / clk_period) * clk_period;
    distance = (phase < clk_period - phase) ? phase : clk_period - phase;
    phase = now - HCLK_PHASE - HCLK_PERIOD / 2.0;
    phase = phase - $floor(phase / HCLK_PERIOD) * HCLK_PERIOD;
    if (phase < distance) distance = phase;
    if (HCLK_PERIOD - phase < distance) distance = HCLK_PERIOD - phase;
    return distance;
  endfunction

  task automatic clear_of_edges();
    while (edge_distance($realtime) < 0.05) #0.07;
  endtask

  task automatic settle_between_edges();
    @(posedge hclk);
    #(scene.random_real(0.2, 0.5));
    clear_of_edges();
  endtask

  // release edges

  // Edges are predicted from the measured ones, because each half period is rounded to the time precision
  // and clk then drifts from its nominal period (0.4165 ns runs as 0.417 ns).
  realtime clk_rise = 0.0;
  realtime clk_step = 1.0;
  realtime hclk_rise = 0.0;
  realtime hclk_step = HCLK_PERIOD;

  always @(posedge clk) begin
    clk_step = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  always @(posedge hclk) begin
    hclk_step = $realtime - hclk_rise;
    hclk_rise = $realtime;
  end

  function automatic realtime rise_after(realtime now, realtime last, realtime step);
    realtime rise;
    rise = last + step * $ceil((now - last) / step);
    if (rise <= now) rise = rise + step;
    return rise;
  endfunction

  function automatic real rise_distance(realtime now, realtime last, realtime step);
    real phase;
    phase = (now - last) - step * $floor((now - last) / step);
    return (phase < step - phase) ? phase : step - phase;
  endfunction

  function automatic bit clear_of_rises(realtime now);
    return rise_distance(now, clk_rise, clk_step) >= 0.02 && rise_distance(now, hclk_rise, hclk_step) >= 0.02;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // an hclk rise plus the offset, moved on until it is clear of both clocks and the two clk rises after it
  // are clear of hclk
  function automatic realtime release_at(real offset);
    realtime pin_rise;
    realtime clk_first;
    pin_rise = rise_after($realtime + RESET_MINIMUM + 2.0, hclk_rise, hclk_step) + offset;
    forever begin
      clk_first = rise_after(pin_rise, clk_rise, clk_step);
      if (clear_of_rises(pin_rise) && rise_distance(clk_first, hclk_rise, hclk_step) >= 0.02
          && rise_distance(clk_first + clk_step, hclk_rise, hclk_step) >= 0.02) begin
        return $rtoi(pin_rise * 1000.0 + 0.5) / 1000.0;
      end
      pin_rise = pin_rise + 0.013;
    end
  endfunction

  // the pin falls a little more than the minimum length before it rises
  task automatic reset_pin_fall(realtime pin_rise);
    wait_until(pin_rise - RESET_MINIMUM - 1.0);
    while (!clear_of_rises($realtime)) #0.013;
  endtask

  // a core read on the first hclk edge that can answer it normally, or on the edge before, which must err
  task automatic core_release_trial(realtime pin_rise, bit on_time, output bit split);
    realtime clk_second;
    realtime first_good;
    realtime address_edge;
    logic [31:0] seen;
    ahb_status_t status;

    reset_pin_fall(pin_rise);
    rst_n = 1'b0;
    model_core_reset();
    core_reset_window = 1'b1;
    table_state = TABLE_OPEN;
    wait_until(pin_rise);
    rst_n = 1'b1;

    // the core's reset falls at the second clk rise, then passes two hclk stages
    clk_second = rise_after($realtime, clk_rise, clk_step) + clk_step;
    first_good = rise_after(clk_second, hclk_rise, hclk_step) + 2.0 * hclk_step;
    split = rise_after(clk_second - clk_step, hclk_rise, hclk_step) < clk_second;
    address_edge = on_time ? first_good : first_good - hclk_step;

    wait_until(address_edge - 0.75 * hclk_step);
    bus_transfer(1'b0, ADDRESS_STATUS, 32'h0, 3'd2, 1'b1, seen, status);
    if (ahb_address_time < address_edge - 0.01 || ahb_address_time > address_edge + 0.01) begin
      fail($sformatf("bench: address phase at %t, planned for %t", ahb_address_time, address_edge));
    end
    if (on_time && (status != AHB_OKAY || seen != 32'h1)) begin
      fail($sformatf("read of STATUS on the hclk edge at %t ended with %s and %h, expected OKAY and 00000001 (rst_n rose at %t, second clk rise after it at %t)",
                     address_edge, status.name(), seen, pin_rise, clk_second));
    end
    if (!on_time && status != AHB_ERROR) begin
      fail($sformatf("read of STATUS on the hclk edge at %t ended with %s, expected an error because the core's reset ends at the second clk rise after rst_n rose (rst_n rose at %t, second clk rise at %t)",
                     address_edge, status.name(), pin_rise, clk_second));
    end
  endtask

  // a SEED write on the second hclk edge after hresetn rises, which the block must not see, or on the third
  task automatic fabric_release_trial(realtime pin_rise, bit on_time, logic [31:0] value);
    realtime address_edge;
    logic [31:0] ignored;
    ahb_status_t status;

    reset_pin_fall(pin_rise);
    hresetn = 1'b0;
    fabric_reset_model();
    wait_until(pin_rise);
    hresetn = 1'b1;
    fabric_release_time = $realtime;

    address_edge = rise_after($realtime, hclk_rise, hclk_step) + (on_time ? 2.0 : 1.0) * hclk_step;
    wait_until(address_edge - 0.75 * hclk_step);
    bus_transfer(1'b1, ADDRESS_SEED, value, 3'd2, on_time, ignored, status);
    if (ahb_address_time < address_edge - 0.01 || ahb_address_time > address_edge + 0.01) begin
      fail($sformatf("bench: address phase at %t, planned for %t", ahb_address_time, address_edge));
    end
    if (status != AHB_OKAY) begin
      fail($sformatf("write of SEED on the hclk edge at %t ended with %s", address_edge, status.name()));
    end
    reg_expect(ADDRESS_SEED, config_read(ADDRESS_SEED),
               $sformatf("SEED after a write of %h on the %s hclk edge after hresetn rose at %t", value,
                         on_time ? "third" : "second", pin_rise));
  endtask

  // each reset ends at the second rising edge of its own clock after its pin rises
  task automatic release_edge_sweeps();
    bit split;
    int split_count;

    #(RESET_MINIMUM);
    while (!clear_of_rises($realtime)) #0.013;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    reg_expect(ADDRESS_STATUS, 32'h1, "status after reset");

    // hresetn over the hclk period
    for (int k = 0; k < 20; k++) begin
      fabric_release_trial(release_at(0.02 + 0.25 * (k / 2)), k[0], 32'h5EED_0000 + 32'(k));
    end
    check_irq("release of hresetn");

    // rst_n over the hclk period, each offset twice
    split_count = 0;
    for (int k = 0; k < 200; k++) begin
      core_release_trial(release_at(0.025 * (k / 2)), k[0], split);
      if (split && !k[0]) split_count++;
    end
    note($sformatf("rst_n released at 200 phases, %0d of the 100 early reads with an hclk edge between the first two clk rises",
                   split_count));
    if (split_count == 0) fail("bench: no release put an hclk edge between the first two clk rises after rst_n");
    core_reset_window = 1'b0;
    check_irq("release of rst_n");
  endtask

  function automatic monoceros_model predict_with(logic [127:0] beats [$], config_t value);
    monoceros_model trial;
    trial = worlds[0].copy();
    trial.start_frame(value);
    trial.finish_frame(beats);
    return trial;
  endfunction

  function automatic monoceros_model predict(logic [127:0] beats [$]);
    return predict_with(beats, fabric_config);
  endfunction

  // whether one velocity takes weights from every row and every column of the table
  function automatic bit table_covered(logic [127:0] beats [$], int velocity [3], int rshift);
    logic [15:0] rows;
    logic [7:0] columns;
    int index;
    rows = '0;
    columns = '0;
    foreach (beats[i]) begin
      index = weight_index(residual(check_detection(beats[i]), velocity), rshift);
      rows[index / 8] = 1'b1;
      columns[index % 8] = 1'b1;
    end
    return &rows && &columns;
  endfunction

  task automatic send_and_wait(logic [127:0] beats [$]);
    send_frame(beats);
    wait_quiet();
  endtask

  function automatic longint largest_period(int first);
    longint largest;
    largest = 0;
    for (int i = first + 1; i < result_cycle.size(); i++) begin
      if (result_cycle[i] - result_cycle[i - 1] > largest) largest = result_cycle[i] - result_cycle[i - 1];
    end
    return largest;
  endfunction

  task automatic run_workload();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    longint period;
    logic [31:0] turnaround;
    logic [31:0] frame_cycles;

    value = reset_config();
    value.seed = 32'h5EED_0001;
    bring_up(50.0, value, table_cauchy);
    scene.noise = 3;
    for (int f = 0; f < 3; f++) begin
      velocity_of(1600 + 40 * f, 120 - 30 * f, 8 * f - 12, velocity);
      scene.make_frame(1024, velocity, beats);
      send_frame(beats);
    end
    wait_quiet();

    period = largest_period(0);
    reg_read(ADDRESS_TURNAROUND, turnaround);
    reg_read(ADDRESS_FRAME_CYCLES, frame_cycles);
    $display("FIGURE frame_cycles %0d", period);
    $display("FIGURE turnaround_cycles %0d", turnaround[15:0]);
    if (results_out != 3) fail($sformatf("%0d results for 3 frames", results_out));
    if (period > 14500) fail($sformatf("frame period %0d cycles exceeds 14500", period));
    if (turnaround[15:0] == 0 || turnaround[15:0] > 96 || turnaround[31:16] != 0) begin
      fail($sformatf("TURNAROUND reads %0d, expected 1 to 96", turnaround));
    end
    if (frame_cycles > last_frame_cycles + 8 || frame_cycles + 8 < last_frame_cycles) begin
      fail($sformatf("FRAME_CYCLES reads %0d, measured %0d at the ports", frame_cycles, last_frame_cycles));
    end
    check_core_registers("workload");
    check_irq("workload");
  endtask

  // T_FRAME changes between frames, so the history pass must take it from its own frame
  task automatic run_partial();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    longint start;
    logic [15:0] periods [2];

    value = reset_config();
    value.hypotheses = 7'd4;
    value.passes = 4'd1;
    value.seed = 32'hC0FF_EE01;
    bring_up(50.0, value, table_cauchy);
    periods = '{16'd3277, 16'd6554};
    start = cycle;
    for (int f = 0; f < 2; f++) begin
      if (f > 0) begin
        wait_quiet();
        reg_write(ADDRESS_T_FRAME, 32'(periods[f]));
      end
      while (cycle < start + 14500 * f) @(posedge clk);
      velocity_of(1280 + 200 * f, -300, 20, velocity);
      scene.make_frame(256, velocity, beats);
      send_frame(beats);
    end
    wait_quiet();
    check_core_registers("partial");
    check_irq("partial");
  endtask

  task automatic run_idle();
    config_t value;

    value = reset_config();
    value.hypotheses = 7'd32;
    value.passes = 4'd2;
    value.seed = 32'h1D1E_0003;
    value.rshift = 4'd3;
    value.move_threshold = 16'd80;
    value.pivot_shift = 5'd10;
    value.t_frame = 16'd4000;
    bring_up(50.0, value, table_cauchy);
    check_config_registers("idle");
    reg_expect(ADDRESS_STATUS, 32'h2, "idle status");
    check_core_registers("idle");
    check_irq("idle");
    for (int i = 0; i < 2500; i++) begin
      @(posedge clk);
      if (irq) fail("irq high while idle");
    end
    if (beats_in != 0 || points_out != 0 || results_out != 0) fail("transfers while idle");
    check_config_registers("idle end");
  endtask

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // exact solution of the 48-bit normal equations, and the accuracy bound of a valid solve
  function automatic bit exact_solution(input longint sums [9], output real velocity [3], output real bound);
    real m [3][3];
    real inverse [3][3];
    real determinant;
    real norm;
    real inverse_norm;
    real row;
    real inverse_row;
    real largest;

    m[0][0] = real'(sums[0]);
    m[0][1] = real'(sums[1]);
    m[0][2] = real'(sums[2]);
    m[1][1] = real'(sums[3]);
    m[1][2] = real'(sums[4]);
    m[2][2] = real'(sums[5]);
    m[1][0] = m[0][1];
    m[2][0] = m[0][2];
    m[2][1] = m[1][2];

    // cofactors, then the inverse
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        inverse[i][j] = m[(j + 1) % 3][(i + 1) % 3] * m[(j + 2) % 3][(i + 2) % 3]
                      - m[(j + 1) % 3][(i + 2) % 3] * m[(j + 2) % 3][(i + 1) % 3];
      end
    end
    determinant = m[0][0] * inverse[0][0] + m[0][1] * inverse[1][0] + m[0][2] * inverse[2][0];
    velocity = '{0.0, 0.0, 0.0};
    bound = 0.0;
    if (determinant == 0.0) return 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        inverse[i][j] /= determinant;
      end
    end

    norm = 0.0;
    inverse_norm = 0.0;
    largest = 0.0;
    for (int i = 0; i < 3; i++) begin
      row = 0.0;
      inverse_row = 0.0;
      for (int j = 0; j < 3; j++) begin
        row += magnitude(m[i][j]);
        inverse_row += magnitude(inverse[i][j]);
        velocity[i] -= 1024.0 * inverse[i][j] * real'(sums[6 + j]);
      end
      if (row > norm) norm = row;
      if (inverse_row > inverse_norm) inverse_norm = inverse_row;
      if (magnitude(velocity[i]) > largest) largest = magnitude(velocity[i]);
    end
    bound = 1.0 + norm * inverse_norm * (largest + 8192.0) / 8388608.0;
    return 1'b1;
  endfunction

  int solves_checked = 0;
  int solves_valid = 0;
  int fast_hypotheses = 0;
  int fast_refinements = 0;
  real worst_error = 0.0;
  real worst_share = 0.0;

  // every solve that the model has made since the last call, against its exact solution
  function automatic void check_solves(string what);
    solve_record_t record;
    real exact [3];
    real bound;
    real error;
    real largest;

    while (solve_log.size() > 0) begin
      record = solve_log.pop_front();
      solves_checked++;
      if (!exact_solution(record.sums, exact, bound)) begin
        if (record.outcome == SOLVE_VALID) fail($sformatf("%s: a singular system solves as valid", what));
        continue;
      end
      largest = 0.0;
      foreach (exact[a]) begin
        if (magnitude(exact[a]) > largest) largest = magnitude(exact[a]);
      end
      if (record.outcome == SOLVE_VALID) begin
        solves_valid++;
        if (exact[0] * exact[0] + exact[1] * exact[1] + exact[2] * exact[2] >= 25600.0 * 25600.0) begin
          if (record.refinement) fast_refinements++;
          else fast_hypotheses++;
        end
        for (int a = 0; a < 3; a++) begin
          error = magnitude(real'(record.velocity[a]) - exact[a]);
          if (error > worst_error) worst_error = error;
          if (error / bound > worst_share) worst_share = error / bound;
          if (error > bound) begin
            fail($sformatf("%s: valid solve (%0d, %0d, %0d) is %.2f LSB from the exact (%.2f, %.2f, %.2f), bound %.2f",
                           what, record.velocity[0], record.velocity[1], record.velocity[2], error,
                           exact[0], exact[1], exact[2], bound));
            break;
          end
        end
        if (largest > 32768.0 + bound) begin
          fail($sformatf("%s: valid solve for an exact solution out of range (%.1f, %.1f, %.1f)",
                         what, exact[0], exact[1], exact[2]));
        end
      end else if (record.outcome != SOLVE_PIVOT && record.pivot_shift <= 12 && largest + bound <= 32767.5) begin
        fail($sformatf("%s: solve fails (%s) with its exact solution (%.1f, %.1f, %.1f) in range",
                       what, record.outcome.name(), exact[0], exact[1], exact[2]));
      end
    end
  endfunction

  function automatic int unsigned failures_of(solve_outcome_t kind);
    case (kind)
      SOLVE_RHS: return rhs_failures;
      SOLVE_PRODUCT: return product_failures;
      SOLVE_SUM: return sum_failures;
      SOLVE_RANGE: return range_failures;
      default: return 0;
    endcase
  endfunction

  // pivot shift, outcome and three detections (Doppler, cx, cy, cz), all out of the 16-bit range
  localparam int FAILING [9][14] = '{
    '{12, SOLVE_RHS,     0, -3, 10, 1,        0, -6, -12, -8,      30956, -8, -8, -16},
    '{31, SOLVE_PRODUCT, -32767, 46, 69, 246, 0, -166, -243, 19,   32767, 96, 140, -253},
    '{12, SOLVE_PRODUCT, -32767, 39, 42, 58,  0, -37, -64, 58,     -29291, -24, -39, -30},
    '{12, SOLVE_PRODUCT, -32767, 9, 35, -42,  0, 49, 64, 27,       32767, -10, 9, -52},
    '{12, SOLVE_PRODUCT, -32767, -44, 22, -37, -15715, 62, -54, -37, -17504, 14, 7, 56},
    '{12, SOLVE_SUM,     32767, -18, -34, 55, 0, 9, 48, -1,        -32767, -4, -57, 60},
    '{12, SOLVE_SUM,     0, 3, 13, -5,        32767, -1, -2, -2,   0, -5, -16, 12},
    '{12, SOLVE_SUM,     -32767, 48, 19, -21, -32767, 0, 4, 20,    32767, 64, 42, -6},
    '{12, SOLVE_RANGE,   26563, 600, 100, 0,  0, 392, 946, 0,      0, 392, 900, 300}
  };

  // a random direction at 204 to 255 m/s, or components of up to 255 m/s each
  function automatic void fast_velocity(bit corner, output int velocity [3]);
    real direction [3];
    real length;
    real speed;
    if (corner) begin
      for (int a = 0; a < 3; a++) begin
        velocity[a] = scene.random_range(16000, 32767);
        if (scene.random_word() % 2 == 0) velocity[a] = -velocity[a];
      end
      return;
    end
    do begin
      length = 0.0;
      for (int a = 0; a < 3; a++) begin
        direction[a] = scene.random_real(-1.0, 1.0);
        length += direction[a] * direction[a];
      end
      length = $sqrt(length);
    end while (length < 0.2 || length > 1.0);
    speed = scene.random_real(26200.0, 32767.0);
    for (int a = 0; a < 3; a++) begin
      velocity[a] = round_real(speed * direction[a] / length);
    end
  endfunction

  task automatic run_limits();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    int standstill [3];
    int fast [3];
    monoceros_model trial;
    int first;
    int unsigned failures;
    solve_outcome_t kind;
    real centre_azimuth;
    real centre_elevation;
    real azimuth;
    real elevation;
    longint period;
    int formula;
    int bound;
    ahb_status_t status;
    bit found;

    log_solves = 1'b1;
    solve_log.delete();
    value = reset_config();
    value.hypotheses = 7'd8;
    value.passes = 4'd1;
    bring_up(50.0, value, table_cauchy);
    velocity_of(1200, -200, 40, velocity);

    // one, two and three detections, the three with a second sample that runs out of redraws
    for (int count = 1; count <= 3; count++) begin
      scene.make_frame(count, velocity, beats);
      if (count == 3) begin
        reg_write(ADDRESS_HYPOTHESES, 64);
        for (int seed = 1; seed < 60; seed++) begin
          reg_write(ADDRESS_SEED, 32'(seed));
          trial = predict(beats);
          if (trial.info_stepped_samples > 0) break;
        end
        if (trial.info_stepped_samples == 0) fail("bench: no seed found whose second sample runs out of redraws");
      end
      send_and_wait(beats);
    end
    reg_write(ADDRESS_HYPOTHESES, 8);

    // a seed equal to the frame count gives a zero start
    reg_write(ADDRESS_SEED, 32'(worlds[0].frame_count));
    scene.make_frame(100, velocity, beats);
    send_and_wait(beats);
    reg_write(ADDRESS_SEED, 32'h0BAD_5EED);

    // hypothesis counts off the lane multiple, clamped, and no refinement
    reg_write(ADDRESS_HYPOTHESES, 13);
    reg_write(ADDRESS_PASSES, 2);
    scene.make_frame(100, velocity, beats);
    send_and_wait(beats);
    reg_write(ADDRESS_HYPOTHESES, 0);
    scene.make_frame(100, velocity, beats);
    send_and_wait(beats);
    reg_write(ADDRESS_HYPOTHESES, 100);
    scene.make_frame(24, velocity, beats);
    send_and_wait(beats);

    // one geometry at standstill and at 60 m/s
    reg_write(ADDRESS_HYPOTHESES, 1);
    reg_write(ADDRESS_PASSES, 0);
    velocity_of(0, 0, 0, standstill);
    velocity_of(7680, 0, 0, fast);
    for (int speed = 0; speed < 2; speed++) begin
      beats.delete();
      beats.push_back(scene.detection_at(-0.8, -0.2, (speed == 0) ? standstill : fast, 0, 0));
      beats.push_back(scene.detection_at(0.0, 0.4, (speed == 0) ? standstill : fast, 0, 0));
      beats.push_back(scene.detection_at(0.8, -0.2, (speed == 0) ? standstill : fast, 0, 0));
      trial = predict(beats);
      if (!trial.info_valid) fail("bench: the two-speed geometry is not valid in the model");
      send_and_wait(beats);
    end

    // residuals beyond 16 bits, labeled with the last valid velocity
    beats.delete();
    beats.push_back(scene.detection_at(0.0, 0.0, standstill, 32000, 0));
    beats.push_back(scene.detection_at(3.14159, 0.0, standstill, -32000, 0));
    send_and_wait(beats);

    // a hypothesis whose forward substitution once left 32 bits at 46 m/s
    velocity_of(-4520, -3710, 347, fast);
    beats.delete();
    beats.push_back(scene.detection_at(-1.08, -0.14, fast, 0, 0));
    beats.push_back(scene.detection_at(-1.0, -0.06, fast, 0, 0));
    beats.push_back(scene.detection_at(0.39, -0.26, fast, 0, 0));
    trial = predict(beats);
    if (!trial.info_valid) fail("bench: the C6 frame is not valid in the model");
    check_solves("C6 frame");
    send_and_wait(beats);

    // one frame for each way a solve can leave its range, sent twice to reach both solver cores
    foreach (FAILING[f]) begin
      reg_write(ADDRESS_PIVOT_SHIFT, FAILING[f][0]);
      beats.delete();
      for (int k = 0; k < 3; k++) begin
        beats.push_back(detection_fields(FAILING[f][2 + 4 * k], FAILING[f][3 + 4 * k], FAILING[f][4 + 4 * k],
                                         FAILING[f][5 + 4 * k]));
      end
      kind = solve_outcome_t'(FAILING[f][1]);
      failures = failures_of(kind);
      trial = predict(beats);
      if (trial.info_valid || failures_of(kind) == failures) begin
        fail($sformatf("bench: frame %0d does not fail with %s in the model", f, kind.name()));
      end
      send_and_wait(beats);
      send_and_wait(beats);
    end
    reg_write(ADDRESS_PIVOT_SHIFT, 12);
    check_solves("failing frames");

    // three detections at up to 255 m/s, across the field of view or bunched
    for (int f = 0; f < 32; f++) begin
      fast_velocity(f % 8 == 7, fast);
      beats.delete();
      centre_azimuth = scene.random_real(-1.0, 1.0);
      centre_elevation = scene.random_real(-0.3, 0.3);
      for (int k = 0; k < 3; k++) begin
        if (f % 2 == 0) begin
          azimuth = scene.random_real(-1.1, 1.1);
          elevation = scene.random_real(-0.35, 0.35);
        end else begin
          azimuth = centre_azimuth + scene.random_real(-0.12, 0.12);
          elevation = centre_elevation + scene.random_real(-0.05, 0.05);
        end
        beats.push_back(scene.detection_at(azimuth, elevation, fast, 0, (f % 4 < 2) ? 0 : 2));
      end
      send_and_wait(beats);
    end
    check_solves("fast hypotheses");

    // a singular frame of three
    beats.delete();
    for (int i = 0; i < 3; i++) begin
      beats.push_back(scene.detection_at(0.6 * i - 0.6, 0.0, velocity, 0, 0));
    end
    trial = predict(beats);
    if (trial.info_valid) fail("bench: the flat frame of three is valid in the model");
    send_and_wait(beats);

    // 200 detections with every cz zero after a valid frame
    reg_write(ADDRESS_HYPOTHESES, 8);
    reg_write(ADDRESS_PASSES, 1);
    scene.make_frame(60, velocity, beats);
    send_and_wait(beats);
    reg_write(ADDRESS_HYPOTHESES, 16);
    reg_write(ADDRESS_PASSES, 4);
    scene.flat = 1'b1;
    scene.make_frame(200, velocity, beats);
    scene.flat = 1'b0;
    trial = predict(beats);
    if (trial.info_valid_hypotheses != 0) fail("bench: a flat frame has valid hypotheses in the model");
    send_and_wait(beats);
    check_core_registers("flat frame");

    // a refinement solve that fails after a good one
    reg_write(ADDRESS_RSHIFT, 0);
    reg_write(ADDRESS_PASSES, 2);
    reg_write(ADDRESS_HYPOTHESES, 16);
    reload_table(table_narrow);
    for (int attempt = 0; attempt < 40; attempt++) begin
      velocity_of(scene.random_range(-900, 900), scene.random_range(-300, 300), 0, standstill);
      beats.delete();
      for (int i = 0; i < 37; i++) begin
        beats.push_back(scene.detection_at(scene.random_real(-1.1, 1.1), 0.0, standstill, 0, 0));
      end
      standstill[2] = 60;
      beats.insert(scene.random_range(0, 37), scene.detection_at(scene.random_real(-1.0, 1.0), 0.5, standstill, 0, 0));
      standstill[2] = 0;
      beats.insert(scene.random_range(0, 38), scene.detection_at(scene.random_real(-1.0, 1.0), 0.5, standstill, 0, 0));
      beats.insert(scene.random_range(0, 39), scene.detection_at(scene.random_real(-1.0, 1.0), -0.5, standstill, 0, 0));
      trial = predict(beats);
      if (trial.info_refine_failed && trial.info_passes >= 1) break;
    end
    if (!(trial.info_refine_failed && trial.info_passes >= 1)) begin
      fail("bench: no frame found whose refinement fails after a good pass");
    end
    send_and_wait(beats);
    reload_table(table_cauchy);
    reg_write(ADDRESS_RSHIFT, 4);

    // refinement at up to 255 m/s over the full elevation spread and over a thin one
    reg_write(ADDRESS_HYPOTHESES, 16);
    reg_write(ADDRESS_PASSES, 3);
    for (int f = 0; f < 6; f++) begin
      fast_velocity(f == 5, fast);
      scene.elevation_limit = (f % 2 == 0) ? 0.35 : 0.04;
      scene.make_frame(300, fast, beats);
      send_and_wait(beats);
    end
    scene.elevation_limit = 0.35;
    check_solves("fast refinement");

    // full and overfull frames
    reg_write(ADDRESS_HYPOTHESES, 1);
    reg_write(ADDRESS_PASSES, 0);
    scene.make_frame(1024, velocity, beats);
    send_frame(beats);
    scene.make_frame(1100, velocity, beats);
    send_and_wait(beats);

    // clamped fields
    scene.make_frame(24, velocity, beats);
    beats[3][27:16] = 12'h7FF;
    beats[5][39:28] = 12'h800;
    beats[8][51:40] = 12'd1500;
    beats[9][27:16] = 12'h401;
    beats[12][15:0] = 16'h8000;
    beats[20][51:40] = 12'hBFF;
    send_and_wait(beats);
    check_irq("limits");

    // a second overflow once the first is cleared
    scene.make_frame(1030, velocity, beats);
    send_and_wait(beats);
    check_irq("second overflow");

    // N = 256, H = 64, K = 4 back to back
    reg_write(ADDRESS_HYPOTHESES, 64);
    reg_write(ADDRESS_PASSES, 4);
    first = results_out;
    for (int f = 0; f < 2; f++) begin
      velocity_of(900 + 100 * f, 50, -20, velocity);
      scene.make_frame(256, velocity, beats);
      send_frame(beats);
    end
    wait_quiet();
    period = largest_period(first);
    formula = 256 * (8 + 4 + 2);
    bound = 256 * (8 + 4 + 1) + 1188;
    $display("FIGURE n256_frame_cycles %0d", period);
    $display("FIGURE n256_formula_cycles %0d", formula);
    if (period > bound) begin
      fail($sformatf("N = 256 frame period %0d cycles exceeds %0d (formula %0d)", period, bound, formula));
    end
    check_core_registers("limits");

    // N = 256, H = 4, K = 1 back to back
    reg_write(ADDRESS_HYPOTHESES, 4);
    reg_write(ADDRESS_PASSES, 1);
    first = results_out;
    for (int f = 0; f < 3; f++) begin
      velocity_of(1100 - 150 * f, -80, 30, velocity);
      scene.make_frame(256, velocity, beats);
      send_frame(beats);
    end
    wait_quiet();
    period = largest_period(first);
    formula = 256 * (1 + 1 + 2);

    // label pass to the next start, first batch of four solves, one scoring and one refinement pass, the
    // result, and four cycles more for redrawn samples
    bound = (256 + 15) + 2 + (29 * 4 + 53) + (256 + 26) + (256 + 73) + 5 + 4;
    $display("FIGURE n256_partial_cycles %0d", period);
    $display("FIGURE n256_partial_formula_cycles %0d", formula);
    if (period > bound) begin
      fail($sformatf("N = 256, H = 4 frame period %0d cycles exceeds %0d (formula %0d)", period, bound, formula));
    end
    check_core_registers("partial load");

    // Each lane holds its own table and pending hypothesis, which reach the result only
    // through a best hypothesis. Seeds are chosen so that the best falls in each lane of
    // the second batch in turn, with residuals in every row and column of the table. The
    // frames are long enough that the second batch is solved while the first is scored.
    reg_write(ADDRESS_HYPOTHESES, 16);
    reg_write(ADDRESS_PASSES, 1);
    reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
    wait_table_open();

    // top down, so that a write reaching another entry of its row is not written over
    for (int i = 127; i >= 0; i--) table_write(i, table_wide[i], status);
    commit_table();

    scene.moving_percent = 50;
    for (int lane = 0; lane < 8; lane++) begin
      found = 1'b0;
      for (int attempt = 0; attempt < 20 && !found; attempt++) begin
        velocity_of(scene.random_range(-1500, 1500), scene.random_range(-1500, 1500),
                    scene.random_range(-100, 100), velocity);
        scene.make_frame(400, velocity, beats);
        value = fabric_config;
        for (int seed = 1; seed <= 64 && !found; seed++) begin
          value.seed = 32'(seed);
          trial = predict_with(beats, value);
          found = trial.info_best == 8 + lane
                  && table_covered(beats, trial.info_hypothesis_velocity[trial.info_best], int'(value.rshift));
        end
      end
      if (!found) begin
        fail($sformatf("bench: no frame found whose best hypothesis is in lane %0d", lane));
      end else begin
        note($sformatf("best hypothesis %0d with seed %0d", 8 + lane, value.seed));
        reg_write(ADDRESS_SEED, value.seed);
        send_and_wait(beats);
      end
    end
    scene.moving_percent = 20;
    check_core_registers("lanes");

    check_solves("limits");
    log_solves = 1'b0;
    note($sformatf("%0d solves checked, %0d valid, %0d hypotheses and %0d refinement solves above 200 m/s",
                   solves_checked, solves_valid, fast_hypotheses, fast_refinements));
    note($sformatf("worst error of a valid solve %.3f LSB, %.3f of its bound", worst_error, worst_share));
    if (fast_hypotheses == 0 || fast_refinements == 0) fail("bench: no valid solve above 200 m/s");
  endtask

  task automatic run_backpressure();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    int sizes [7];

    value = reset_config();
    value.hypotheses = 7'd16;
    value.passes = 4'd2;
    value.seed = 32'hBAC4_0001;
    bring_up(50.0, value, table_cauchy);
    source_gap_percent = 30;
    point_ready_mode = READY_RANDOM;
    ready_percent = 40;
    result_ready_mode = READY_BURSTS;
    burst_on = 3;
    burst_off = 400;
    sizes = '{200, 40, 400, 5, 200, 80, 150};
    for (int f = 0; f < 7; f++) begin
      if (f == 3) begin
        wait_quiet();
        point_ready_mode = READY_BURSTS;
        result_ready_mode = READY_RANDOM;
        burst_on = 20;
        burst_off = 300;
        ready_percent = 10;
        reg_write(ADDRESS_OPTIONS, 0);
      end
      if (f == 5) begin
        wait_quiet();
        reg_write(ADDRESS_OPTIONS, 1);
        point_ready_mode = READY_RANDOM;
        ready_percent = 85;
        source_gap_percent = 5;
      end
      velocity_of(1000 - 150 * f, 200, 0, velocity);
      scene.make_frame(sizes[f], velocity, beats);
      send_frame(beats);
    end
    wait_quiet();
    check_core_registers("backpressure");
    check_irq("backpressure");
  endtask

  task automatic run_ahb();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    logic [31:0] seen;
    ahb_status_t status;
    logic [11:0] unlisted [5];
    logic [7:0] table_steep [128];
    int started;
    int target;

    // reset values and decoding
    rst_n = 1'b0;
    hresetn = 1'b0;
    #50.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    check_config_registers("reset values");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, "reset value");
    reg_expect(ADDRESS_STATUS, 32'h1, "status after reset");
    reg_expect(ADDRESS_FRAME_COUNT, 32'h0, "frame count after reset");
    unlisted = '{12'h030, 12'h05C, 12'h3FC, 12'h600, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    reg_expect(ADDRESS_TABLE + 12'h10, 32'h0, "table read");
    bus_transfer(1'b1, ADDRESS_SEED, 32'h1234_5678, 3'd0, 1'b0, seen, status);
    if (status != AHB_ERROR) fail($sformatf("byte write ended with %s", status.name()));
    bus_transfer(1'b0, ADDRESS_SEED, 32'h0, 3'd1, 1'b0, seen, status);
    if (status != AHB_ERROR) fail($sformatf("halfword read ended with %s", status.name()));
    bus_transfer(1'b1, ADDRESS_SEED + 12'h2, 32'h1234_5678, 3'd2, 1'b0, seen, status);
    if (status != AHB_ERROR) fail($sformatf("unaligned write ended with %s", status.name()));
    bus_transfer(1'b1, ADDRESS_TABLE + 12'h1, 32'h55, 3'd2, 1'b0, seen, status);
    if (status != AHB_ERROR) fail($sformatf("unaligned table write ended with %s", status.name()));
    reg_expect(ADDRESS_SEED, 32'h0, "seed after refused writes");
    reg_write(ADDRESS_HYPOTHESES, 32'hFFFF_FFFF);
    reg_write(ADDRESS_PIVOT_SHIFT, 32'hFFFF_FFFF);
    reg_write(ADDRESS_OPTIONS, 32'hFFFF_FFFE);
    check_config_registers("register widths");

    // configuration and table
    value = reset_config();
    value.hypotheses = 7'd24;
    value.passes = 4'd3;
    value.seed = 32'hA4B0_0001;
    write_config(value);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
    table_state = TABLE_OPEN;
    load_table(table_cauchy);
    commit_table();
    reg_expect(ADDRESS_STATUS, 32'h2, "status after commit");

    // COMMAND while idle
    reg_write(ADDRESS_COMMAND, COMMAND_COMMIT);
    repeat (20) @(posedge hclk);
    reg_expect(ADDRESS_STATUS, 32'h2, "commit while closed");
    reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
    wait_table_open();
    reg_expect(ADDRESS_STATUS, 32'h3, "open while idle");
    reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
    repeat (20) @(posedge hclk);
    reg_expect(ADDRESS_STATUS, 32'h3, "open while open");
    reg_write(ADDRESS_COMMAND, COMMAND_OPEN | COMMAND_COMMIT);
    table_state = TABLE_CLOSED;
    repeat (20) @(posedge hclk);
    reg_expect(ADDRESS_STATUS, 32'h2, "both bits while open");
    reg_write(ADDRESS_COMMAND, COMMAND_OPEN | COMMAND_COMMIT);
    wait_table_open();
    commit_table();
    table_write(7, 8'h11, status);
    check_irq("table write while closed");

    // table writes and COMMAND.open during a frame
    for (int i = 0; i < 128; i++) begin
      table_steep[i] = 8'(round_real(255.0 / (1.0 + (real'(i) / 3.0) ** 2)));
    end
    reg_write(ADDRESS_HYPOTHESES, 8);
    reg_write(ADDRESS_PASSES, 1);
    velocity_of(1500, 100, 0, velocity);
    scene.make_frame(400, velocity, beats);
    send_frame(beats);
    scene.make_frame(120, velocity, beats);
    send_frame(beats);
    started = frames_started;
    wait_frames_started(started + 1);
    wait_cycles(100);
    table_write(3, 8'h22, status);
    reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
    table_state = TABLE_CLOSED;
    table_write(4, 8'h33, status);
    table_state = TABLE_OPENING;
    wait_table_open();
    if (frames_started != started + 1) fail("the next frame started before the table-load state");
    check_irq("refused table writes", 1'b1);
    load_table(table_steep, 1'b1);
    wait_cycles(200);
    if (frames_started != started + 1) fail("a frame started in the table-load state");
    commit_table();
    wait_quiet();

    // threshold written during scoring
    reg_write(ADDRESS_HYPOTHESES, 16);
    reg_write(ADDRESS_PASSES, 2);
    scene.make_frame(400, velocity, beats);
    send_frame(beats);
    scene.make_frame(100, velocity, beats);
    send_frame(beats);
    target = frames_closed + 1;
    while (frames_closed < target) @(posedge clk);
    wait_cycles(300);
    reg_write(ADDRESS_MOVE_THRESHOLD, 20);
    wait_quiet();

    // short frames after a long one
    reg_write(ADDRESS_HYPOTHESES, 1);
    reg_write(ADDRESS_PASSES, 0);
    scene.make_frame(1024, velocity, beats);
    send_frame(beats);
    scene.make_frame(3, velocity, beats);
    send_frame(beats);
    scene.make_frame(1, velocity, beats);
    send_frame(beats);
    wait_quiet();

    // points held back through the next frame's ingest
    reg_write(ADDRESS_MOVE_THRESHOLD, 64);
    reg_write(ADDRESS_HYPOTHESES, 4);
    reg_write(ADDRESS_PASSES, 1);
    scene.make_frame(400, velocity, beats);
    send_frame(beats);
    scene.make_frame(300, velocity, beats);
    send_frame(beats);
    target = frames_closed + 1;
    while (frames_closed < target) @(posedge clk);
    reg_write(ADDRESS_MOVE_THRESHOLD, 12);
    wait_results(results_out + 1);
    point_ready_mode = READY_LOW;
    started = beats_in;
    for (int i = 0; i < 2000 && frames_closed < target + 1; i++) @(posedge clk);
    note($sformatf("points held for the next frame's ingest: %0d of its beats taken", beats_in - started));
    point_ready_mode = READY_ALWAYS;
    wait_quiet();

    // configuration written around frame starts
    reg_write(ADDRESS_HYPOTHESES, 4);
    for (int f = 0; f < 6; f++) begin
      velocity_of(800 + 60 * f, -100, 10, velocity);
      scene.make_frame(64, velocity, beats);
      if (f % 2 == 0) begin
        case (f)
          0: reg_write(ADDRESS_SEED, 32'h0F0F_0001);
          2: reg_write(ADDRESS_T_FRAME, 5000);
          4: reg_write(ADDRESS_RSHIFT, 3);
          default: reg_write(ADDRESS_HYPOTHESES, 6);
        endcase
        send_frame(beats);
      end else begin
        started = frames_started;
        send_frame(beats);
        wait_frames_started(started + 1);
        case (f)
          1: reg_write(ADDRESS_SEED, 32'h0F0F_0002);
          3: reg_write(ADDRESS_T_FRAME, 2000);
          5: reg_write(ADDRESS_MOVE_THRESHOLD, 40);
          default: reg_write(ADDRESS_PASSES, 3);
        endcase
      end
      wait_quiet();
    end

    // a result waiting at the port
    check_irq("before a held result");
    result_ready_mode = READY_LOW;
    scene.make_frame(50, velocity, beats);
    send_frame(beats);
    while (!res_valid) @(posedge clk);
    wait_cycles(200);
    reg_read(ADDRESS_STATUS, seen);
    if (!seen[3]) fail($sformatf("STATUS %h without the result-waiting bit", seen));
    reg_read(ADDRESS_IRQ_STATUS, seen);
    if (seen[IRQ_FRAME]) fail("IRQ_STATUS.frame set before the result was taken");
    result_ready_mode = READY_ALWAYS;
    wait_quiet();
    check_core_registers("ahb");
    check_irq("ahb");
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset_core();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    ahb_status_t status;
    logic [31:0] seen;
    int taken;

    value = reset_config();
    value.hypotheses = 7'd8;
    value.passes = 4'd2;
    value.seed = 32'hC04E_0001;
    release_edge_sweeps();
    bring_up(RESET_MINIMUM, value, table_cauchy);
    point_ready_mode = READY_RANDOM;
    ready_percent = 70;
    result_ready_mode = READY_RANDOM;
    source_gap_percent = 10;

    for (int trial = 0; trial < 3; trial++) begin
      for (int f = 0; f < 2; f++) begin
        velocity_of(1100 + 50 * trial, -80 * f, 15, velocity);
        scene.make_frame(200, velocity, beats);
        send_frame(beats);
      end
      case (trial)
        0: wait_cycles(scene.random_range(100, 300));
        1: begin
          taken = frames_closed + 1;
          while (frames_closed < taken) @(posedge clk);
          wait_cycles(scene.random_range(200, 900));
        end
        default: begin
          taken = results_out + 1;
          while (results_out < taken) @(posedge clk);
          wait_cycles(scene.random_range(20, 200));
        end
      endcase
      note($sformatf("core reset %0d: %0d beats in, %0d results, %0d points", trial, beats_in, results_out, points_out));
      settle_between_edges();
      pulse_core_reset(RESET_MINIMUM);
      taken = beats_at_reset;

      // first cycle after release
      table_write(0, table_cauchy[0], status);
      if (status == AHB_CUT || status == AHB_HANG) fail($sformatf("first access after rst_n ended with %s", status.name()));
      repeat (40) @(posedge hclk);
      core_reset_window = 1'b0;
      reg_expect(ADDRESS_STATUS, 32'h1, "status after rst_n");
      reg_expect(ADDRESS_FRAME_COUNT, 32'h0, "frame count after rst_n");
      reg_expect(ADDRESS_VELOCITY_XY, 32'h0, "velocity after rst_n");
      check_config_registers("fabric registers after rst_n");
      if (beats_in != taken) fail("a detection was taken in the table-load state");
      load_table(table_cauchy);
      commit_table();
      irq_uncertain[IRQ_FRAME] = 1'b1;
      irq_uncertain[IRQ_INVALID] = 1'b1;
    end
    wait_quiet();
    check_core_registers("reset_core");
    check_irq("reset_core");
  endtask

  // hresetn alone in mid-traffic
  task automatic run_reset_fabric();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    ahb_status_t status;
    logic [31:0] seen;
    int started;

    value = reset_config();
    value.hypotheses = 7'd8;
    value.passes = 4'd1;
    value.seed = 32'hFAB0_0001;
    value.t_frame = 16'd5000;
    bring_up(RESET_MINIMUM, value, table_cauchy);
    point_ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int f = 0; f < 6; f++) begin
      velocity_of(1300 - 40 * f, 60, -10, velocity);
      scene.make_frame(200, velocity, beats);
      send_frame(beats);
    end

    for (int trial = 0; trial < 4; trial++) begin
      if (trial == 3) begin
        // meet the snapshot of the next frame
        scene.make_frame(100, velocity, beats);
        send_frame(beats);
        started = frames_started;
        wait_frames_started(started + 1);
        #(scene.random_real(0.5, 3.0));
      end else begin
        wait_cycles(scene.random_range(300, 1200));
        settle_between_edges();
      end
      note($sformatf("fabric reset %0d: %0d beats in, %0d results, %0d points", trial, beats_in, results_out, points_out));
      pulse_fabric_reset(RESET_MINIMUM);

      // A transfer before the reset has ended is not seen. Trial 0 places its address phase
      // on the first rising edge after the pin rises and trial 1 on the second.
      if (trial < 2) begin
        if (trial == 1) @(posedge hclk);
        bus_transfer(1'b1, ADDRESS_SEED, 32'h7777_0000 + trial, 3'd2, 1'b0, seen, status);
        if (status != AHB_OKAY) fail($sformatf("write during the end of hresetn ended with %s", status.name()));
        if (trial == 1) reg_expect(ADDRESS_SEED, 32'h0, "write on the second edge after hresetn");
      end

      // first cycle after the reset has ended
      wait_fabric_reset_end(fabric_release_time);
      case (trial % 4)
        0: begin
          reg_access(1'b0, ADDRESS_SEED, 32'h0, seen, status);
          if (status != AHB_OKAY || seen != 32'h0) begin
            fail($sformatf("first read after hresetn ended with %s and %h, expected the reset seed", status.name(), seen));
          end
        end
        2: begin
          reg_access(1'b1, ADDRESS_SEED, 32'h5EED_0000 + trial, seen, status);
          if (status != AHB_OKAY) fail($sformatf("first write after hresetn ended with %s", status.name()));
        end
        default: begin
          reg_access(1'b0, ADDRESS_FRAME_COUNT, 32'h0, seen, status);
          if (status != AHB_OKAY) fail($sformatf("first core read after hresetn ended with %s", status.name()));
        end
      endcase
      check_config_registers("after hresetn");
      write_config(value);
      reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
    end
    wait_quiet();

    // A frame that starts while hresetn is low takes the reset values and keeps them after
    // the release, although the held copy still has the values of the frame before.
    scene.make_frame(60, velocity, beats);
    send_and_wait(beats);
    scene.make_frame(120, velocity, beats);
    settle_between_edges();
    note("frame start during hresetn");
    hresetn = 1'b0;
    fabric_reset_model();
    #(RESET_MINIMUM / 2.0);
    started = frames_started;
    send_frame(beats);
    wait_frames_started(started + 1);
    #(RESET_MINIMUM / 2.0);
    clear_of_edges();
    hresetn = 1'b1;
    fabric_release_time = $realtime;
    if (frames_closed == frames_started) fail("bench: the frame was taken before hresetn rose");
    wait_quiet();
    check_core_registers("reset_fabric");
    check_irq("reset_fabric");
  endtask

  // resets in every cycle of a transfer between the clocks
  task automatic run_reset_cdc();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    ahb_status_t status;
    ahb_status_t first_status;
    logic [31:0] seen;
    logic [31:0] later;
    int steps;
    int kind;
    realtime offset;
    realtime access_done;
    realtime reset_asserted;
    logic [7:0] table_flat [128];

    // one weight serves every residual, so a frame shows entry 0 alone
    for (int i = 0; i < 128; i++) table_flat[i] = (i < 4) ? 8'd200 : 8'd0;
    value = reset_config();
    value.hypotheses = 7'd2;
    value.passes = 4'd1;
    value.rshift = 4'd15;
    value.seed = 32'hCDC0_0001;
    bring_up(RESET_MINIMUM, value, table_flat);
    scene.moving_percent = 10;
    velocity_of(600, 40, 0, velocity);

    reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
    wait_table_open();
    reg_read(ADDRESS_STATUS, seen);
    steps = int'($ceil(real'(ahb_wait_cycles + 3) * HCLK_PERIOD / clk_period));
    note($sformatf("core register read takes %0d wait states, %0d reset offsets", ahb_wait_cycles, steps));

    // one reset alone moves by core cycles, both together by fabric cycles
    for (kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= ((kind == 2) ? ahb_wait_cycles + 3 : steps); k++) begin
        offset = 0.1 + k * ((kind == 2) ? HCLK_PERIOD : clk_period);
        access_done = 0.0;
        reset_asserted = 0.0;
        fork
          begin
            case (k % 3)
              0: begin
                reg_access(1'b1, ADDRESS_TABLE, 32'h0, seen, first_status);
                access_done = $realtime;
              end
              1: reg_access(1'b1, ADDRESS_COMMAND, COMMAND_COMMIT, seen, first_status);
              default: reg_access(1'b0, ADDRESS_STATUS, 32'h0, seen, first_status);
            endcase
          end
          begin
            @(ahb_address_taken);
            #(offset);
            clear_of_edges();
            reset_asserted = $realtime;
            if (kind != 1) begin
              rst_n = 1'b0;
              model_core_reset();
              core_reset_window = 1'b1;
              table_state = TABLE_OPEN;
            end
            if (kind != 0) begin
              hresetn = 1'b0;
              fabric_reset_model();
            end
            #(RESET_MINIMUM);
            clear_of_edges();
            rst_n = 1'b1;
            hresetn = 1'b1;
            fabric_release_time = $realtime;
          end
        join
        note($sformatf("reset kind %0d offset %0d: %s", kind, k, first_status.name()));
        if (kind != 1) begin
          model_core_reset();
          table_state = TABLE_OPEN;
        end
        if (first_status == AHB_HANG) fail($sformatf("access hangs with a reset at offset %0d", k));
        if (kind == 0 && first_status == AHB_CUT) fail("rst_n alone cut an AHB transfer");
        if (k % 3 == 0 && first_status == AHB_CUT) fork_table(0, 8'h0);

        // first cycle after release, or at once after a transfer that outlived the reset
        if (kind == 0) begin
          table_write(0, 8'd200, status);
          for (int retry = 0; retry < 50 && status == AHB_ERROR; retry++) table_write(0, 8'd200, status);
          if (status != AHB_OKAY) fail($sformatf("table write after rst_n ended with %s", status.name()));
        end else begin
          wait_fabric_reset_end(fabric_release_time);
          reg_access(1'b1, ADDRESS_SEED, value.seed, seen, status);
          if (status != AHB_OKAY) fail($sformatf("first write after hresetn ended with %s", status.name()));
          write_config(value);
          reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
        end
        repeat (12) @(posedge hclk);
        core_reset_window = 1'b0;

        // a cut COMMAND is never applied later
        reg_read(ADDRESS_STATUS, seen);
        repeat (30) @(posedge hclk);
        reg_read(ADDRESS_STATUS, later);
        if (seen != later) fail($sformatf("STATUS changed from %h to %h after the reset", seen, later));
        if (kind != 1 && later[0] != 1'b1) fail($sformatf("STATUS %h after rst_n, expected the table-load state", later));
        if (!later[0]) begin
          table_state = TABLE_CLOSED;
          reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
          wait_table_open();
        end
        table_state = TABLE_OPEN;

        // a cut table write is never applied later
        if (k % 3 == 0 && access_done > reset_asserted) begin
          if (kind != 0) table_write(0, 8'd200, status);
          if (kind != 1) begin
            for (int i = 1; i < 4; i++) table_write(i, 8'd200, status);
          end
          commit_table();
          scene.make_frame(24, velocity, beats);
          send_and_wait(beats);
          reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
          wait_table_open();
        end
      end
    end
    commit_table();
    scene.make_frame(40, velocity, beats);
    send_and_wait(beats);
    irq_uncertain = '1;
    check_irq("reset_cdc");
  endtask

  // both resets together in mid-traffic, from a random start
  task automatic run_reset_both();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    ahb_status_t status;
    logic [31:0] seen;
    int taken;

    value = reset_config();
    value.hypotheses = 7'd6;
    value.passes = 4'd2;
    value.seed = 32'hB07B_0001;
    bring_up(RESET_MINIMUM, value, table_cauchy);
    point_ready_mode = READY_RANDOM;
    ready_percent = 60;
    source_gap_percent = 20;
    for (int trial = 0; trial < 3; trial++) begin
      for (int f = 0; f < 2; f++) begin
        velocity_of(900 + 70 * f, 120, -30, velocity);
        scene.make_frame(200, velocity, beats);
        send_frame(beats);
      end
      wait_cycles(scene.random_range(300, 1500));
      settle_between_edges();
      note($sformatf("both resets %0d: %0d beats in, %0d results, %0d points", trial, beats_in, results_out, points_out));
      rst_n = 1'b0;
      hresetn = 1'b0;
      taken = beats_in;
      model_core_reset();
      fabric_reset_model();
      core_reset_window = 1'b1;
      table_state = TABLE_OPEN;
      #(RESET_MINIMUM);
      clear_of_edges();
      rst_n = 1'b1;
      hresetn = 1'b1;
      fabric_release_time = $realtime;

      // first cycle after the resets have ended
      wait_fabric_reset_end(fabric_release_time);
      reg_access(1'b1, ADDRESS_HYPOTHESES, 32'(value.hypotheses), seen, status);
      if (status != AHB_OKAY) fail($sformatf("first write after both resets ended with %s", status.name()));
      reg_access(1'b0, ADDRESS_STATUS, 32'h0, seen, status);
      if (status == AHB_OKAY && seen != 32'h1) fail($sformatf("STATUS %h after both resets", seen));
      repeat (40) @(posedge hclk);
      core_reset_window = 1'b0;
      write_config(value);
      reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
      reg_expect(ADDRESS_STATUS, 32'h1, "status after both resets");
      reg_expect(ADDRESS_FRAME_COUNT, 32'h0, "frame count after both resets");
      if (beats_in != taken) fail("a detection was taken in the table-load state");
      load_table(table_cauchy);
      commit_table();
      irq_uncertain = '1;
    end
    wait_quiet();

    // scan mode takes both resets straight from the pins
    settle_between_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b1;
    model_core_reset();
    fabric_reset_model();
    core_reset_window = 1'b1;
    table_state = TABLE_OPEN;
    #(RESET_MINIMUM);
    clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    fabric_release_time = $realtime;
    wait_fabric_reset_end(fabric_release_time);
    repeat (4) @(posedge hclk);
    core_reset_window = 1'b0;
    write_config(value);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
    check_config_registers("scan mode");
    reg_expect(ADDRESS_STATUS, 32'h1, "status in scan mode");
    load_table(table_cauchy);
    commit_table();
    reg_read(ADDRESS_STATUS, seen);
    if (seen[1]) begin
      scene.make_frame(100, velocity, beats);
      send_frame(beats);
    end else begin
      fail($sformatf("STATUS %h after a commit in scan mode", seen));
    end
    wait_quiet();
    check_core_registers("reset_both");
    check_irq("reset_both");
  endtask

  // A master that hresetn does not reset writes data at address and, as AHB-Lite allows, drives its
  // next address phase (a write at next_address) during the wait states. hresetn falls offset after
  // the edge at which the core access starts, so hreadyout rises with that address phase on the bus.
  task automatic cut_write(logic [11:0] address, logic [31:0] data, logic [11:0] next_address,
                           realtime offset, output real clk_phase);
    if (hclk) @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    if (!hreadyout) fail($sformatf("bench: address phase at %h not taken at once", address));
    @(negedge hclk);
    hwdata = data;
    haddr = next_address;
    @(posedge hclk);
    clk_phase = clk_rise + clk_period - $realtime;
    if (hreadyout) fail($sformatf("bench: write at %h without wait states", address));
    fork
      begin
        #(offset);
        hresetn = 1'b0;
        fabric_reset_model();
        #25.0;
        clear_of_edges();
        hresetn = 1'b1;
        fabric_release_time = $realtime;
      end
      begin
        do @(posedge hclk); while (!hready);
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = '0;
        do @(posedge hclk); while (!hready);
      end
    join
    wait_fabric_reset_end(fabric_release_time);
    repeat (3) @(posedge hclk);
  endtask

  // a table write cut by hresetn, with the next write's address phase held on the bus
  task automatic cut_write_sweeps();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    logic [7:0] table_flat [128];
    ahb_status_t status;
    logic [31:0] seen;
    logic [31:0] expected;
    realtime offset;
    real phase;
    int earlier_errors;
    int changed;

    #(RESET_MINIMUM);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    reg_expect(ADDRESS_STATUS, 32'h1, "status after reset");
    table_state = TABLE_OPEN;

    // COMMAND held, in two passes at different clk phases
    changed = 0;
    for (int k = 0; k < 250; k++) begin
      offset = 0.01 + 0.02 * (k % 125);
      cut_write(ADDRESS_TABLE + 12'h014, 32'h2, ADDRESS_COMMAND, offset, phase);
      fork_table(5, 8'h02);
      reg_read(ADDRESS_STATUS, seen);
      if (seen != 32'h1) begin
        fail($sformatf("STATUS %h, expected 00000001, after a write of 2 to TABLE entry 5 cut by hresetn %.2f ns after the first edge that found hready low (clk rose %.3f ns after that edge), with a COMMAND write's address phase on the bus",
                       seen, offset, phase));
        changed++;
        pulse_core_reset(RESET_MINIMUM);
        repeat (40) @(posedge hclk);
        core_reset_window = 1'b0;
        reg_expect(ADDRESS_STATUS, 32'h1, "status after rst_n");
      end
    end
    note($sformatf("COMMAND held: %0d of 250 cut writes changed STATUS", changed));

    // a table write held, seen through entry 0, which serves every residual
    for (int i = 0; i < 128; i++) table_flat[i] = (i < 4) ? 8'd200 : 8'd0;
    value = reset_config();
    value.hypotheses = 7'd2;
    value.passes = 4'd1;
    value.rshift = 4'd15;
    value.history = 1'b0;
    value.seed = 32'hC07E_0001;
    table_write(5, 8'h00, status);
    merge_worlds();
    load_table(table_flat);
    scene.moving_percent = 10;
    velocity_of(600, 40, 0, velocity);
    expected = 32'h1;
    changed = 0;
    for (int k = 0; k < 62; k++) begin
      offset = 0.03 + 0.04 * k;
      cut_write(ADDRESS_TABLE + 12'h014, 32'h2, ADDRESS_TABLE, offset, phase);
      fork_table(5, 8'h02);
      reg_expect(ADDRESS_STATUS, expected, "status after a cut table write");
      write_config(value);
      commit_table();
      scene.make_frame(24, velocity, beats);
      earlier_errors = errors;
      send_and_wait(beats);
      reg_write(ADDRESS_COMMAND, COMMAND_OPEN);
      wait_table_open();
      expected = 32'h3;
      if (errors != earlier_errors) begin
        fail($sformatf("TABLE entry 0 changed by a write of 2 to entry 5 cut by hresetn %.2f ns after the first edge that found hready low (clk rose %.3f ns after that edge), with a write to entry 0 on the bus",
                       offset, phase));
        changed++;
        table_write(0, 8'd200, status);
      end
    end
    note($sformatf("TABLE held: %0d of 62 cut writes changed entry 0", changed));
    scene.moving_percent = 20;
    table_write(5, 8'h00, status);
    merge_worlds();
    commit_table();
    wait_quiet();
    check_core_registers("reset_cut_write");
    irq_uncertain = '1;
    check_irq("reset_cut_write");
  endtask

  // rst_n a third of a cycle after a clk edge, while the outputs named in high are high
  task automatic scan_core_reset(logic [2:0] high, string what);
    #(clk_period / 3.0);
    if (({s_axis_tready, m_axis_tvalid, res_valid} & high) != high) begin
      fail($sformatf("bench: %s: s_axis_tready %0d m_axis_tvalid %0d res_valid %0d when rst_n falls", what,
                     s_axis_tready, m_axis_tvalid, res_valid));
    end
    rst_n = 1'b0;
    model_core_reset();
    core_reset_window = 1'b1;
    table_state = TABLE_OPEN;
    #(clk_period / 2.0);
    if (s_axis_tready || m_axis_tvalid || res_valid) begin
      fail($sformatf("%s: s_axis_tready %0d m_axis_tvalid %0d res_valid %0d before the clk edge after rst_n fell in scan mode",
                     what, s_axis_tready, m_axis_tvalid, res_valid));
    end
    result_ready_mode = READY_ALWAYS;
    point_ready_mode = READY_ALWAYS;
    #(RESET_MINIMUM);
    clear_of_edges();
    rst_n = 1'b1;
    repeat (40) @(posedge hclk);
    core_reset_window = 1'b0;
    reg_expect(ADDRESS_STATUS, 32'h1, {what, ": status after rst_n"});
    load_table(table_cauchy);
    commit_table();
  endtask

  // scan mode raised under both resets, so that each reset reaches the registers from its pin
  task automatic test_mode_resets();
    config_t value;
    logic [127:0] beats [$];
    int velocity [3];
    ahb_status_t status;
    logic [31:0] seen;

    value = reset_config();
    value.hypotheses = 7'd8;
    value.passes = 4'd1;
    value.seed = 32'h5CA4_0001;

    // both resets, test_mode raised before the release
    settle_between_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    model_core_reset();
    fabric_reset_model();
    test_mode = 1'b1;
    #(RESET_MINIMUM);
    clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    set_up(value, table_cauchy);

    // hresetn in each cycle of an error response
    for (int k = 0; k < 2; k++) begin
      fork
        bus_transfer(1'b1, ADDRESS_SEED, 32'h1234_5678, 3'd0, 1'b0, seen, status);
        begin
          @(ahb_address_taken);
          repeat (k) @(posedge hclk);
          #(HCLK_PERIOD / 3.0);
          if (!hresp || hreadyout != k[0]) begin
            fail($sformatf("bench: hresp %0d hreadyout %0d in cycle %0d of an error response", hresp, hreadyout, k));
          end
          hresetn = 1'b0;
          fabric_reset_model();
          #(HCLK_PERIOD / 2.0);
          if (hresp || !hreadyout) begin
            fail($sformatf("hresp %0d hreadyout %0d before the hclk edge after hresetn fell in cycle %0d of an error response in scan mode",
                           hresp, hreadyout, k));
          end
        end
      join
      if (status != AHB_CUT) fail($sformatf("error response cut by hresetn ended with %s", status.name()));

      // released a third of a cycle after an edge, the reset has ended at the next edge
      #(RESET_MINIMUM);
      @(posedge hclk);
      #(HCLK_PERIOD / 3.0);
      hresetn = 1'b1;
      fabric_release_time = $realtime;
      reg_write(ADDRESS_SEED, 32'h5EED_0100 + k);
      reg_expect(ADDRESS_SEED, 32'h5EED_0100 + k, "write on the first hclk edge after hresetn rose in scan mode");
    end
    write_config(value);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);

    // a result and a history point waiting, then detections coming in
    velocity_of(1000, -150, 20, velocity);
    scene.make_frame(20, velocity, beats);
    send_and_wait(beats);
    result_ready_mode = READY_LOW;
    point_ready_mode = READY_LOW;
    send_frame(beats);
    while (!res_valid) @(posedge clk);
    scan_core_reset(3'b011, "result waiting");
    scene.make_frame(200, velocity, beats);
    send_frame(beats);
    do @(posedge clk); while (!s_axis_tready);
    scan_core_reset(3'b100, "detections coming in");
    wait_quiet();

    // the block works on in scan mode
    check_config_registers("scan mode");
    send_and_wait(beats);
    check_core_registers("reset_test_mode");
    irq_uncertain = '1;
    check_irq("reset_test_mode");
  endtask

  // resets asserted between clock edges, first in normal operation and then in scan mode
  task automatic run_reset_between_edges();
    cut_write_sweeps();

    // the second part keeps its own report limit
    note("both resets, then test_mode high");
    reported = 0;
    test_mode_resets();
  endtask

  // Each system puts one product of its solve on a tie, on a half with bit 9 as
  // the only lower bit set, or just below a half, at the product's rounding
  // position, and rounding that product the other way would change the result.
  // A row gives the pivot shift, then Doppler, cx, cy and cz of three detections.
  // The rows are generated: a time-limited random search (tb/rounding/driver.py over the
  // solve in tb/rounding/spec.py) found them, and tb/rounding/table.py wrote this table.
  localparam int ROUNDING [64][13] = '{
    '{12,  6038, 1020, -441, -358,  -31728, 0, 840, 839,  5772, 0, 0, -585},
    '{12,  -1281, 883, -766, -249,  16384, 0, -512, 975,  15095, 0, 0, 551},
    '{12,  6878, -902, 975, -366,  16384, 0, 512, -394,  4127, 0, 0, -662},
    '{12,  1979, 754, -980, 1005,  26240, 0, 539, 665,  -17572, 0, 0, -568},
    '{12,  -3532, -305, 962, -639,  12288, 0, -384, -244,  -1978, 0, 0, 73},
    '{12,  9041, -576, -768, -256,  12288, 0, 384, -576,  20381, 0, 0, -1024},
    '{12,  -13260, -715, 885, -364,  -18432, 0, -256, -506,  -13006, 0, 0, -422},
    '{12,  665, 576, -896, -320,  -16384, 0, 256, -960,  -894, 0, 0, -64},
    '{12,  22860, -960, -1024, 45,  8192, 0, 256, -1024,  -4998, 0, 0, 512},
    '{12,  -19808, 991, 559, -193,  -6144, 0, -256, -934,  4423, 0, 0, 426},
    '{12,  -13003, 384, 256, 26,  16384, 0, 256, 960,  7716, 0, 0, 384},
    '{12,  21967, -192, -896, 704,  -8192, 0, 256, -704,  -2509, 0, 0, -448},
    '{12,  -14000, 178, 704, 771,  28255, 0, -224, -939,  -11233, 0, 0, 353},
    '{12,  13799, -148, -154, 602,  -6364, 0, 652, -705,  24496, 0, 0, 874},
    '{12,  585, -524, 1012, 330,  12288, 0, -128, 802,  -463, 0, 0, -33},
    '{12,  6534, 687, -888, 207,  -3584, 0, -128, -532,  5899, 0, 0, 585},
    '{12,  12507, 704, -960, 960,  -5632, 0, 128, -704,  -527, 0, 0, -64},
    '{12,  -9592, 384, -256, -384,  2048, 0, -128, 192,  -14527, 0, 0, -1024},
    '{12,  -22070, 896, -128, 576,  9738, 0, -320, 960,  512, 0, 0, 128},
    '{12,  9414, -384, -512, -1024,  -4736, 0, 64, 320,  2304, 0, 0, -128},
    '{12,  -14983, 192, 704, 8,  -3584, 0, 64, -64,  -25047, 0, 0, -896},
    '{12,  23216, 320, -512, 512,  -1920, 0, 64, 37,  -90, 0, 0, 576},
    '{12,  -7274, -70, -402, 722,  -10696, 0, -331, 850,  -18093, 0, 0, 931},
    '{12,  4946, 384, -448, -704,  -1920, 0, 64, 384,  -880, 0, 0, 896},
    '{12,  3575, 320, -512, 896,  -6016, 0, -64, -640,  -583, 0, 0, -64},
    '{12,  -8192, 320, 33, 832,  3327, 0, -192, 128,  -63, 0, 0, 64},
    '{12,  8192, 896, -829, 771,  -13806, 0, 109, -798,  -13610, 0, 0, -741},
    '{12,  4640, 381, 478, 237,  11654, 0, 29, 397,  9144, 0, 0, 312},
    '{12,  30248, 508, 521, -766,  4119, 0, -72, -509,  -1680, 0, 0, 170},
    '{12,  -16384, 948, 66, -205,  -246, 0, -24, -900,  24, 0, 0, -117},
    '{12,  -16384, -680, -361, -414,  1079, 0, 238, 404,  -593, 0, 0, -30},
    '{12,  16385, -896, -1024, -1024,  -7852, 0, 24, 576,  820, 0, 0, -64},
    '{12,  16383, 320, 768, -64,  -4412, 0, -320, 576,  375, 0, 0, 64},
    '{12,  22490, 256, -448, 896,  8192, 0, -320, -128,  -312, 0, 0, -64},
    '{12,  1431, 42, 448, -64,  8192, 0, 320, -832,  -1150, 0, 0, 128},
    '{12,  -3992, 364, -553, -348,  8224, 0, -17, 513,  378, 0, 0, 23},
    '{12,  -30440, -128, 256, -1024,  16383, 0, -384, 256,  -1585, 0, 0, -64},
    '{12,  25494, -35, -2, 1022,  26328, 0, -361, 775,  -4489, 0, 0, -188},
    '{12,  -18585, 320, -896, 832,  -2688, 0, -64, -896,  1661, 0, 0, 832},
    '{12,  -8598, 78, 954, -876,  -16576, 0, 32, 712,  3734, 0, 0, -170},
    '{12,  -19769, -223, 714, 396,  -18112, 0, 32, 886,  -9898, 0, 0, 494},
    '{12,  -2917, 216, -347, 901,  -16384, 0, 29, 763,  7519, 0, 0, -367},
    '{12,  -16699, -267, 593, 230,  -26862, 0, 29, -998,  -832, 0, 0, -32},
    '{12,  -28812, 95, -667, 693,  -15971, 0, -21, 758,  2168, 0, 0, -106},
    '{31,  -16384, -11, 783, -523,  -7253, 0, -105, -778,  -2396, 0, 0, -216},
    '{31,  16384, -11, 159, -612,  11122, 0, -873, -573,  7098, 0, 0, -277},
    '{31,  -5432, 11, 384, 832,  3956, 0, -704, -384,  1239, 0, 0, -256},
    '{31,  27248, -11, -770, 898,  -3611, 0, 84, -161,  10318, 0, 0, 1008},
    '{31,  -10670, -116, 582, 530,  -8192, 0, -11, 1024,  -3776, 0, 0, 465},
    '{31,  18826, 89, 736, -645,  -16384, 0, 11, 1016,  9008, 0, 0, -553},
    '{31,  -16384, -11, 225, -900,  11090, 0, 508, 753,  15282, 0, 0, 890},
    '{31,  -16384, 11, 832, -960,  13821, 0, -704, 832,  3064, 0, 0, -768},
    '{31,  -25536, 7, 569, -490,  -30118, 0, 102, -1019,  -23038, 0, 0, -840},
    '{31,  -3712, 5, -256, -384,  14281, 0, 192, -896,  8696, 0, 0, -896},
    '{31,  1379, -888, 795, 433,  6144, 0, -4, 212,  -15246, 0, 0, -520},
    '{31,  31670, 143, -960, -746,  3584, 0, 4, -332,  -7882, 0, 0, 710},
    '{31,  16384, 3, -384, 320,  18191, 0, -576, 256,  -26852, 0, 0, -960},
    '{31,  8612, -438, 546, -869,  -10240, 0, -4, 485,  -15732, 0, 0, 747},
    '{31,  6076, 784, -801, -993,  400, 0, 4, 41,  4078, 0, 0, 465},
    '{31,  -2084, 55, -285, 224,  2734, 0, 692, -733,  -16, 0, 0, -2},
    '{31,  12301, -936, 1010, 963,  -3328, 0, -2, -145,  -11345, 0, 0, -486},
    '{31,  -3402, 576, -576, 512,  5676, 0, 9, 704,  8, 0, 0, 1},
    '{31,  -12031, -400, 446, 748,  -2304, 0, 1, 122,  18894, 0, 0, -1006},
    '{31,  -15155, 72, 995, -997,  3808, 0, -1, 122,  17263, 0, 0, 551}
  };

  task automatic run_rounding();
    config_t value;
    logic [127:0] beats [$];
    monoceros_model trial;
    int pivot_shift;

    value = reset_config();
    value.hypotheses = 7'd1;
    value.passes = 4'd0;
    value.history = 1'b0;
    bring_up(50.0, value, table_cauchy);
    pivot_shift = int'(value.pivot_shift);

    // one solve for each frame, so the two solver cores take turns and each system goes to both
    foreach (ROUNDING[f]) begin
      if (ROUNDING[f][0] != pivot_shift) begin
        wait_quiet();
        pivot_shift = ROUNDING[f][0];
        reg_write(ADDRESS_PIVOT_SHIFT, 32'(pivot_shift));
      end
      beats.delete();
      for (int k = 0; k < 3; k++) begin
        beats.push_back(detection_fields(ROUNDING[f][1 + 4 * k], ROUNDING[f][2 + 4 * k], ROUNDING[f][3 + 4 * k],
                                         ROUNDING[f][4 + 4 * k]));
      end
      trial = predict(beats);
      if (!trial.info_valid) fail($sformatf("bench: rounding frame %0d is not valid in the model", f));
      send_frame(beats);
      send_frame(beats);
    end
    wait_quiet();
    if (results_out != 2 * $size(ROUNDING)) begin
      fail($sformatf("%0d results for %0d frames", results_out, 2 * $size(ROUNDING)));
    end
    check_core_registers("rounding");
    check_irq("rounding");
  endtask

  // end of run

  initial begin
    @(abort_run);
    finish_run();
  end

  task automatic finish_run();
    if (outputs_pending()) begin
      fail($sformatf("run ended with %0d points and %0d results still expected",
                     worlds[0].expected_points.size(), worlds[0].expected_results.size()));
    end
    $display("%s: %0d beats in, %0d frames, %0d results (%0d invalid), %0d points, %0d cycles, %0d ambiguous snapshots",
             test_name, beats_in, frames_closed, results_out, invalid_results, points_out, cycle, ambiguous_snapshots);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 12);
    fill_tables();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      scene.mix(32'(seed) * 32'h9E37_79B9);
    end
    foreach (test_name[i]) begin
      scene.mix(32'(test_name[i]));
    end
    bench_reset_state();

    // Both pins fall after time zero and before the first rising edge, because only a
    // falling edge asserts the synchronizers, and a random start leaves them released.
    #(clk_period / 4.0);
    rst_n = 1'b0;
    hresetn = 1'b0;

    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "limits": run_limits();
      "backpressure": run_backpressure();
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_cdc": run_reset_cdc();
      "reset_both": run_reset_both();
      "reset_between_edges": run_reset_between_edges();
      "rounding": run_rounding();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
