`timescale 1ns/1ps

module reset_fourstate_tb;

  localparam realtime CORE_PERIOD = 0.952ns;
  localparam realtime FABRIC_PERIOD = 2.5ns;
  localparam realtime RESET_START = 10.3ns;
  localparam realtime RESET_LENGTH = 20ns;
  localparam int CYCLES_AFTER = 200;
  localparam int CONTROLS = 7;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;

  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [127:0] res_data;
  logic         res_valid;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(FABRIC_PERIOD / 2) hclk = !hclk;

  // an upstream that offers a beat, a downstream that is always ready and an idle AHB master
  monoceros dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b1),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // control outputs and their values while the block is reset and idle
  string names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "res_valid",
                              "hreadyout", "hresp", "irq"};
  logic [CONTROLS-1:0] expected = 7'b0000100;
  logic [CONTROLS-1:0] controls;

  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, res_valid, hreadyout, hresp, irq};

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int wrong_samples = 0;
  int unknown_at_start = 0;

  function automatic string describe(logic [CONTROLS-1:0] value);
    string text = "";
    for (int i = 0; i < CONTROLS; i++) begin
      text = {text, $sformatf(" %s=%b", names[i], value[CONTROLS-1-i])};
    end
    return text;
  endfunction

  task automatic sample(string edge_name);
    logic [CONTROLS-1:0] value = controls;
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("reset-fourstate: unknown at %.3f ns (%s):%s", $realtime, edge_name, describe(value));
      end
    end else if (value !== expected) begin
      wrong_samples++;
      if (wrong_samples <= 10) begin
        $display("reset-fourstate: wrong value at %.3f ns (%s):%s", $realtime, edge_name, describe(value));
      end
    end
  endtask

  // outputs move on rising edges, so they are sampled on falling ones
  always @(negedge clk) if (checking) sample("clk");
  always @(negedge hclk) if (checking) sample("hclk");

  initial begin
    // the assertions of the RTL are meaningless before the first reset
    $assertoff(0);

    #(RESET_START);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[CONTROLS-1-i])) unknown_at_start++;
    end
    $display("reset-fourstate: before reset %0d of %0d control outputs unknown:%s", unknown_at_start,
             CONTROLS, describe(controls));

    rst_n = 1'b0;
    hresetn = 1'b0;

    // the check opens once a fabric edge has passed inside the reset
    #(2 * FABRIC_PERIOD);
    $asserton(0);
    checking = 1'b1;
    #(RESET_LENGTH - 2 * FABRIC_PERIOD);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("reset-fourstate: both resets released at %.3f ns", $realtime);

    repeat (CYCLES_AFTER) @(posedge clk);
    @(negedge hclk);
    checking = 1'b0;

    // a start without unknowns would prove nothing about the reset
    if (unknown_at_start == 0) begin
      $error("reset-fourstate: FAIL, no control output was unknown before reset");
    end else if (unknown_samples != 0 || wrong_samples != 0) begin
      $error("reset-fourstate: FAIL, %0d of %0d samples unknown and %0d wrong", unknown_samples, samples,
             wrong_samples);
    end else begin
      $display("reset-fourstate: PASS, %0d samples of %0d control outputs known and at reset value through %0d core cycles after release",
               samples, CONTROLS, CYCLES_AFTER);
    end
    $finish;
  end

endmodule
