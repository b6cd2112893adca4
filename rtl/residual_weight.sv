module residual_weight #(
  parameter bit HAS_TABLE = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [15:0]      in_doppler,
  input  logic [2:0][11:0] in_cosine,
  input  logic [2:0][15:0] velocity,
  input  logic             velocity_valid,
  input  logic [3:0]       rshift,
  input  logic [15:0]      move_threshold,
  input  logic             table_write,
  input  logic [6:0]       table_address,
  input  logic [7:0]       table_data,
  output logic             out_valid,
  output logic [19:0]      out_residual,
  output logic [7:0]       out_weight,
  output logic             out_inlier
);

  // stages: partial products, products, sum, index, table
  localparam int LATENCY = 5;

  logic [LATENCY-1:0] stage_valid;
  logic [LATENCY-1:0] stage_enable;
  logic [LATENCY-1:0] stage_clock;

  // valid chain
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], in_valid};
    end
  end

  assign stage_enable = {stage_valid[LATENCY-2:0], in_valid};
  assign out_valid = stage_valid[LATENCY-1];

  for (genvar s = 0; s < LATENCY; s++) begin : g_stage_gate
    clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (stage_enable[s] | reset),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[s])
    );
  end

  // operand isolation
  logic              operand_enable;
  logic [2:0][11:0]  cosine_operand;
  logic [2:0][15:0]  velocity_operand;

  assign operand_enable = in_valid & velocity_valid;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cosine_operand[i] = in_cosine[i] & {12{operand_enable}};
      velocity_operand[i] = velocity[i] & {16{velocity_valid}};
    end
  end

  // partial products
  logic signed [11:0] cosine_signed [3];
  logic signed [7:0]  velocity_high [3];
  logic signed [8:0]  velocity_low [3];
  logic signed [19:0] partial_high [3];
  logic signed [19:0] partial_low [3];
  logic [15:0]        doppler_partial;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cosine_signed[i] = cosine_operand[i];
      velocity_high[i] = velocity_operand[i][15:8];
      velocity_low[i] = {1'b0, velocity_operand[i][7:0]};
    end
  end

  always_ff @(posedge stage_clock[0]) begin
    for (int i = 0; i < 3; i++) begin
      partial_high[i] <= cosine_signed[i] * velocity_high[i];
      partial_low[i] <= cosine_signed[i] * velocity_low[i];
    end
    doppler_partial <= in_doppler;
  end

  // products
  logic [2:0][27:0] product;
  logic [15:0]      doppler_product;

  always_ff @(posedge stage_clock[1]) begin
    for (int i = 0; i < 3; i++) begin
      product[i] <= {partial_high[i], 8'd0} + {{8{partial_low[i][19]}}, partial_low[i]};
    end
    doppler_product <= doppler_partial;
  end

  // sum, with the rounding constant 512 placed below the doppler
  logic [29:0] total;
  logic [19:0] residual_sum;

  always_comb begin
    total = {{4{doppler_product[15]}}, doppler_product, 10'h200};
    for (int i = 0; i < 3; i++) begin
      total = total + {{2{product[i][27]}}, product[i]};
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    residual_sum <= total[29:10];
  end

  // index and inlier
  logic [19:0] magnitude;
  logic [19:0] residual_index;
  logic        inlier_index;

  always_comb begin
    if (residual_sum[19]) begin
      magnitude = ~residual_sum + 20'd1;
    end else begin
      magnitude = residual_sum;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    residual_index <= residual_sum;
    inlier_index <= (magnitude <= {4'd0, move_threshold});
  end

  // outputs
  always_ff @(posedge stage_clock[4]) begin
    out_residual <= residual_index;
    out_inlier <= inlier_index;
  end

  // weight table
  if (HAS_TABLE) begin : g_table
    logic               write_pending;
    logic [6:0]         write_address;
    logic [7:0]         write_data;
    logic               port_clock;
    logic [15:0]        row_select;
    logic [7:0]         column_select;
    logic [127:0][7:0]  entry;
    logic [19:0]        magnitude_shifted;
    logic [6:0]         index;
    logic [7:0]         weight;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pending <= 1'b0;
      end else begin
        write_pending <= table_write;
      end
    end

    clock_gate u_cg_port (
      .clk         (clk),
      .enable      (table_write | reset),
      .test_enable (test_enable),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      write_address <= table_address;
      if (reset) begin
        write_data <= '0;
      end else begin
        write_data <= table_data;
      end
    end

    // reset is folded into both selects, so every entry loads the cleared
    // write data during reset and the table starts at zero
    always_comb begin
      for (int j = 0; j < 16; j++) begin
        row_select[j] = (write_pending && write_address[6:3] == 4'(j)) || reset;
      end
      for (int i = 0; i < 8; i++) begin
        column_select[i] = write_address[2:0] == 3'(i) || reset;
      end
    end

    for (genvar k = 0; k < 128; k++) begin : g_entry
      logic       entry_clock;
      logic [7:0] value;

      clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (row_select[k / 8] & column_select[k % 8]),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= write_data;
      end

      assign entry[k] = value;
    end

    assign magnitude_shifted = magnitude >> rshift;

    always_ff @(posedge stage_clock[3]) begin
      if (|magnitude_shifted[19:7]) begin
        index <= 7'd127;
      end else begin
        index <= magnitude_shifted[6:0];
      end
    end

    always_ff @(posedge stage_clock[4]) begin
      weight <= entry[index];
    end

    assign out_weight = weight;
  end else begin : g_no_table
    assign out_weight = '0;
  end

endmodule
