`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10ns;
  localparam int WALK = 16;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] res_data;
  logic         res_valid;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  // both domains shift on one clock, so no edge of one falls inside the cycle of the other
  always #(PERIOD / 2) clk = !clk;

  monoceros dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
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
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;

  // a walking one, a walking zero, then a sequence of its own for each chain that is longer than the chain
  function automatic void build_stream(int chain, int bits);
    bit [30:0] lfsr = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0761_3AD5);
    for (int i = 0; i < WALK; i++) stream[chain].push_back(i == WALK / 2);
    for (int i = 0; i < WALK; i++) stream[chain].push_back(i != WALK / 2);
    while (stream[chain].size() < bits) begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      stream[chain].push_back(lfsr[0]);
    end
  endfunction

  initial begin
    int cycles;
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain]) || length[chain] <= 0) begin
        $fatal(1, "scan-shift: FAIL, no length or inversion for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) build_stream(chain, longest + 2 * WALK + 64);
    cycles = longest + stream[0].size();

    // drive on the falling edge, and look at scan_out there too, after the rising edge has settled
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];
        if (index >= 0 && index < stream[chain].size()) begin
          automatic logic expected = stream[chain][index] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan-shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)", chain,
                       cycle, scan_out[chain], expected, index);
            end
          end
        end
        scan_in[chain] = cycle < stream[chain].size() ? stream[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != stream[chain].size() || mismatches[chain] != 0) failed++;
      $display("scan-shift: chain %0d: length %0d, output %s, %0d bits checked, %0d mismatches: %s", chain,
               length[chain], inverted[chain] ? "inverted" : "true", checked[chain], mismatches[chain],
               checked[chain] == stream[chain].size() && mismatches[chain] == 0 ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $error("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan-shift: PASS, %0d chains shifted %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
