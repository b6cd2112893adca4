module point_queue #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         history_valid,
  input  logic [127:0] history_point,
  input  logic         label_valid,
  input  logic [127:0] label_point,
  input  logic         label_last,
  input  logic [15:0]  frame_count,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         taken
);

  // the frame count and the zero fields of a point are not stored
  localparam int WORD = 102;
  localparam int BODY = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BODY);
  localparam int COUNT_BITS = $clog2(BODY + 1);

  logic                    push;
  logic [WORD-1:0]         push_word;
  logic [WORD-1:0]         body [BODY];
  logic [BODY-1:0]         body_clock;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   body_count;
  logic                    body_empty;
  logic                    output_free;
  logic                    bypass;
  logic                    body_write;
  logic                    body_read;
  logic                    pop;
  logic [WORD-2:0]         output_word;
  logic [WORD-1:0]         head_word;
  logic                    output_clock;

  assign push = history_valid | label_valid;
  assign push_word = label_valid ? {label_last, label_point[105:96], label_point[90:0]}
                                 : {1'b0, history_point[105:96], history_point[90:0]};

  assign pop         = m_axis_tvalid & m_axis_tready;
  assign output_free = !m_axis_tvalid || pop;
  assign body_empty  = body_count == '0;
  assign bypass      = push && output_free && body_empty;
  assign body_write  = push && !bypass;
  assign body_read   = output_free && !body_empty;

  // body entries
  for (genvar i = 0; i < BODY; i++) begin : g_entry
    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_BITS'(i)) | reset),
      .test_enable (test_enable),
      .gated_clk   (body_clock[i])
    );

    logic [WORD-1:0] entry;

    always_ff @(posedge body_clock[i]) begin
      entry <= push_word;
    end

    assign body[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      body_count    <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      taken         <= 1'b0;
    end else begin
      if (body_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (body_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
      body_count    <= body_count + COUNT_BITS'(body_write) - COUNT_BITS'(body_read);
      m_axis_tvalid <= output_free ? (push || !body_empty) : 1'b1;
      taken         <= pop;
      if (body_read) begin
        m_axis_tlast <= head_word[WORD-1];
      end else if (bypass) begin
        m_axis_tlast <= push_word[WORD-1];
      end
    end
  end

  // the body has no power-of-two length, so the head is selected entry by entry
  always_comb begin
    head_word = '0;
    for (int i = 0; i < BODY; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_word = body[i];
      end
    end
  end

  // output register at the east edge
  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (push | !body_empty | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (body_read) begin
      output_word <= head_word[WORD-2:0];
    end else if (bypass) begin
      output_word <= push_word[WORD-2:0];
    end
  end

  assign m_axis_tdata = {frame_count, 6'd0, output_word[100:91], 5'd0, output_word[90:0]};

  // producers hold credits, so the queue never overflows and only one producer is active
  assert property (@(posedge clk) disable iff (reset) !(body_write && body_count == COUNT_BITS'(BODY)));
  assert property (@(posedge clk) disable iff (reset) !(history_valid && label_valid));

endmodule
