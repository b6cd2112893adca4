module frame_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         pass_read,
  input  logic [9:0]   pass_index,
  input  logic         label_read,
  input  logic [9:0]   label_index,
  input  logic         label_high_read,
  input  logic [9:0]   label_high_index,
  output logic [63:0]  stream_data,
  output logic [63:0]  high_data,

  input  logic         sample_read,
  input  logic [9:0]   sample_index,
  output logic         sample_grant,
  output logic         sample_data_valid,
  output logic [63:0]  sample_data,

  input  logic         write_request,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_data,
  output logic         write_grant
);

  logic [3:0]       stream_hit;
  logic [3:0]       high_hit;
  logic [3:0]       sample_hit;
  logic [3:0]       write_hit;
  logic [7:0]       stream_row;
  logic [1:0]       stream_bank;
  logic             stream_read;

  logic [3:0]       low_enable;
  logic [3:0]       high_enable;
  logic [3:0][7:0]  low_address;
  logic [3:0][7:0]  high_address;
  logic [3:0][63:0] low_macro_data;
  logic [3:0][63:0] high_macro_data;
  logic [3:0][63:0] low_output;
  logic [3:0][63:0] high_output;
  logic [3:0]       low_read_done;
  logic [3:0]       high_read_done;
  logic [3:0]       low_output_clock;
  logic [3:0]       high_output_clock;

  logic [1:0]       stream_bank_delay [2];
  logic [1:0]       high_bank_delay [2];
  logic [1:0]       sample_bank_delay [2];
  logic             sample_grant_delay;

  // stream reads: pass and label never overlap
  assign stream_read = pass_read | label_read;
  assign stream_bank = pass_read ? pass_index[1:0] : label_index[1:0];
  assign stream_row  = pass_read ? pass_index[9:2] : label_index[9:2];

  // bank arbiter: stream first, then sample, then ingest
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stream_hit[b] = stream_read && (stream_bank == 2'(b));
      high_hit[b]   = label_high_read && (label_high_index[1:0] == 2'(b));
      sample_hit[b] = sample_read && (sample_index[1:0] == 2'(b)) && !stream_hit[b];
    end
  end

  assign sample_grant = |sample_hit;
  assign write_grant  = write_request
                        && !stream_hit[write_index[1:0]]
                        && !high_hit[write_index[1:0]]
                        && !sample_hit[write_index[1:0]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_hit[b] = write_grant && (write_index[1:0] == 2'(b));
    end
  end

  // macro pins
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      low_enable[b]  = stream_hit[b] | sample_hit[b] | write_hit[b];
      high_enable[b] = high_hit[b] | write_hit[b];
      if (stream_hit[b]) begin
        low_address[b] = stream_row;
      end else if (sample_hit[b]) begin
        low_address[b] = sample_index[9:2];
      end else begin
        low_address[b] = write_index[9:2];
      end
      if (high_hit[b]) begin
        high_address[b] = label_high_index[9:2];
      end else begin
        high_address[b] = write_index[9:2];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank

    sram_256x64 u_low (
      .clk        (clk),
      .enable     (low_enable[b]),
      .write      (write_hit[b]),
      .address    (low_address[b]),
      .write_data (write_data[63:0]),
      .read_data  (low_macro_data[b])
    );

    sram_256x64 u_high (
      .clk        (clk),
      .enable     (high_enable[b]),
      .write      (write_hit[b]),
      .address    (high_address[b]),
      .write_data (write_data[127:64]),
      .read_data  (high_macro_data[b])
    );

    // output registers next to the macros
    always_ff @(posedge clk) begin
      if (reset) begin
        low_read_done[b]  <= 1'b0;
        high_read_done[b] <= 1'b0;
      end else begin
        low_read_done[b]  <= low_enable[b] & !write_hit[b];
        high_read_done[b] <= high_enable[b] & !write_hit[b];
      end
    end

    clock_gate u_cg_low (
      .clk         (clk),
      .enable      (low_read_done[b] | reset),
      .test_enable (test_enable),
      .gated_clk   (low_output_clock[b])
    );

    clock_gate u_cg_high (
      .clk         (clk),
      .enable      (high_read_done[b] | reset),
      .test_enable (test_enable),
      .gated_clk   (high_output_clock[b])
    );

    logic [63:0] low_register;
    logic [63:0] high_register;

    always_ff @(posedge low_output_clock[b]) begin
      low_register <= low_macro_data[b];
    end

    always_ff @(posedge high_output_clock[b]) begin
      high_register <= high_macro_data[b];
    end

    assign low_output[b]  = low_register;
    assign high_output[b] = high_register;

  end

  // read data selects, two cycles after the request
  always_ff @(posedge clk) begin
    stream_bank_delay[0] <= stream_bank;
    stream_bank_delay[1] <= stream_bank_delay[0];
    high_bank_delay[0]   <= label_high_index[1:0];
    high_bank_delay[1]   <= high_bank_delay[0];
    sample_bank_delay[0] <= sample_index[1:0];
    sample_bank_delay[1] <= sample_bank_delay[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_grant_delay <= 1'b0;
      sample_data_valid  <= 1'b0;
    end else begin
      sample_grant_delay <= sample_grant;
      sample_data_valid  <= sample_grant_delay;
    end
  end

  assign stream_data = low_output[stream_bank_delay[1]];
  assign high_data   = high_output[high_bank_delay[1]];
  assign sample_data = low_output[sample_bank_delay[1]];

  // the pass and the label pass share the stream port in turn
  assert property (@(posedge clk) disable iff (reset) !(pass_read && label_read));

endmodule
