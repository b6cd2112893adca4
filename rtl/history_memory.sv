module history_memory (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        read_request,
  input  logic        read_slot,
  input  logic [9:0]  read_index,
  output logic [63:0] read_data,

  input  logic        write_request,
  input  logic        write_slot,
  input  logic [9:0]  write_index,
  input  logic [63:0] write_data,

  input  logic        store_request,
  input  logic        store_slot,
  input  logic [9:0]  store_index,
  input  logic [63:0] store_data
);

  logic [2:0]       read_macro;
  logic [2:0]       write_macro;
  logic [2:0]       store_macro;
  logic [7:0]       read_hit;
  logic [7:0]       write_hit;
  logic [7:0]       store_hit;
  logic [7:0]       macro_enable;
  logic [7:0]       macro_write;
  logic [7:0][7:0]  macro_address;
  logic [7:0][63:0] macro_write_data;
  logic [7:0][63:0] macro_read_data;
  logic [7:0][63:0] macro_output;
  logic [7:0]       read_done;
  logic [7:0]       output_clock;
  logic [2:0]       read_macro_delay [2];

  // macro number is slot, then bank
  assign read_macro  = {read_slot, read_index[1:0]};
  assign write_macro = {write_slot, write_index[1:0]};
  assign store_macro = {store_slot, store_index[1:0]};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read_hit[m]  = read_request && (read_macro == 3'(m));
      write_hit[m] = write_request && (write_macro == 3'(m));
      store_hit[m] = store_request && (store_macro == 3'(m));
      macro_enable[m] = read_hit[m] | write_hit[m] | store_hit[m];
      macro_write[m]  = write_hit[m] | store_hit[m];
      if (read_hit[m]) begin
        macro_address[m] = read_index[9:2];
      end else if (store_hit[m]) begin
        macro_address[m] = store_index[9:2];
      end else begin
        macro_address[m] = write_index[9:2];
      end
      macro_write_data[m] = store_hit[m] ? store_data : write_data;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro

    sram_256x64 u_ram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_write_data[m]),
      .read_data  (macro_read_data[m])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_done[m] <= 1'b0;
      end else begin
        read_done[m] <= read_hit[m];
      end
    end

    clock_gate u_cg_output (
      .clk         (clk),
      .enable      (read_done[m] | reset),
      .test_enable (test_enable),
      .gated_clk   (output_clock[m])
    );

    logic [63:0] output_register;

    always_ff @(posedge output_clock[m]) begin
      output_register <= macro_read_data[m];
    end

    assign macro_output[m] = output_register;

  end

  always_ff @(posedge clk) begin
    read_macro_delay[0] <= read_macro;
    read_macro_delay[1] <= read_macro_delay[0];
  end

  assign read_data = macro_output[read_macro_delay[1]];

  // the history pass reads and writes back on different banks, and never overlaps the label store
  assert property (@(posedge clk) disable iff (reset) !((read_hit & (write_hit | store_hit)) != 8'd0));
  assert property (@(posedge clk) disable iff (reset) !(write_request && store_request));

endmodule
