module regfile (
  input  logic        hclk,
  input  logic        fabric_reset,
  input  logic        core_reset_in_fabric,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        fabric_reset_in_core,
  input  logic        test_enable,
  input  logic        snapshot_request,
  output logic        snapshot_done,
  output logic [6:0]  cfg_hypotheses,
  output logic [3:0]  cfg_passes,
  output logic [31:0] cfg_seed,
  output logic [3:0]  cfg_rshift,
  output logic [15:0] cfg_move_threshold,
  output logic [4:0]  cfg_pivot_shift,
  output logic [15:0] cfg_t_frame,
  output logic        cfg_history,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  input  logic        event_frame,
  input  logic        event_invalid,
  input  logic        event_overflow,
  input  logic        event_field
);

  localparam logic [31:0] ID_VALUE = 32'h4D4F_4E01;

  // word index within the fabric block
  localparam logic [3:0] WORD_ID             = 4'd0;
  localparam logic [3:0] WORD_HYPOTHESES     = 4'd1;
  localparam logic [3:0] WORD_PASSES         = 4'd2;
  localparam logic [3:0] WORD_SEED           = 4'd3;
  localparam logic [3:0] WORD_RSHIFT         = 4'd4;
  localparam logic [3:0] WORD_MOVE_THRESHOLD = 4'd5;
  localparam logic [3:0] WORD_PIVOT_SHIFT    = 4'd6;
  localparam logic [3:0] WORD_T_FRAME        = 4'd7;
  localparam logic [3:0] WORD_OPTIONS        = 4'd8;
  localparam logic [3:0] WORD_IRQ_STATUS     = 4'd9;
  localparam logic [3:0] WORD_IRQ_ENABLE     = 4'd10;

  typedef struct packed {
    logic [6:0]  hypotheses;
    logic [3:0]  passes;
    logic [31:0] seed;
    logic [3:0]  rshift;
    logic [15:0] move_threshold;
    logic [4:0]  pivot_shift;
    logic [15:0] t_frame;
    logic        history;
  } configuration_t;

  localparam configuration_t CONFIGURATION_RESET = '{
    hypotheses:     7'd64,
    passes:         4'd4,
    seed:           32'd0,
    rshift:         4'd4,
    move_threshold: 16'd64,
    pivot_shift:    5'd12,
    t_frame:        16'd3277,
    history:        1'b1
  };

  // bit 2 marks the wait states, bits 1 and 0 together the error response
  typedef enum logic [2:0] {
    READY        = 3'b000,
    RESPOND      = 3'b001,
    ERROR_SECOND = 3'b011,
    START        = 3'b100,
    WAIT         = 3'b101,
    CAPTURE      = 3'b110,
    ERROR_FIRST  = 3'b111
  } transfer_state_t;

  logic            crossing_reset_fabric;
  logic            crossing_reset_core;
  transfer_state_t state;
  transfer_state_t next_state;
  logic            accept;
  logic            well_formed;
  logic            core_target;
  logic            fabric_target;
  logic [9:0]      held_word;
  logic            held_write;
  logic            read_fabric;
  logic [10:1]     write_strobe;
  logic            transfer_clk;
  logic [31:0]     held_data;
  logic [31:0]     fabric_read_data;
  logic            set_core_reset;
  logic            set_table;
  configuration_t  fabric_configuration;
  configuration_t  held_configuration;
  configuration_t  configuration;
  logic [6:0]      hypotheses_register;
  logic [6:0]      hypotheses_clamped;
  logic [5:0]      irq_enable;
  logic [5:0]      irq_status;
  logic [5:0]      status_set;
  logic [5:0]      status_clear;
  logic [3:0]      event_toggle;
  logic [3:0]      event_sync;
  logic [3:0]      event_seen;
  logic            access_busy;
  logic            access_pending;
  logic            access_answer;
  logic            access_seen;
  logic            access_outstanding;
  logic            access_cut;
  logic            request_clk;
  logic [9:0]      access_word;
  logic            response_clk;
  logic            held_response_error;
  logic [31:0]     held_response_data;
  logic            snapshot_busy;
  logic            snapshot_pending;
  logic            snapshot_answer;
  logic            holding_clk;
  logic            snapshot_waiting;
  logic            snapshot_load;
  logic            snapshot_default;
  logic            configuration_clk;

  // each end of a crossing also follows the far domain's reset
  assign crossing_reset_fabric = fabric_reset | core_reset_in_fabric;
  assign crossing_reset_core   = core_reset | fabric_reset_in_core;

  // address phase decode
  assign accept        = hsel && hready && htrans[1];
  assign well_formed   = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign core_target   = (haddr[11:5] == 7'b000_0010 && haddr[4:2] != 3'b111) || haddr[11:9] == 3'b010;
  assign fabric_target = haddr[11:6] == 6'd0 && haddr[5:2] <= WORD_IRQ_ENABLE;

  // the core copies these some clk cycles after the request; an address phase taken while the fabric side
  // is in reset, with hreadyout forced high, would otherwise replace them under a request already sent
  always_ff @(posedge hclk) begin
    if (accept && !fabric_reset) begin
      held_word  <= haddr[11:2];
      held_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      read_fabric  <= 1'b0;
      write_strobe <= '0;
    end else begin
      read_fabric <= accept && well_formed && !core_target && !hwrite;
      for (int i = 1; i <= 10; i++) begin
        write_strobe[i] <= accept && well_formed && fabric_target && hwrite && haddr[5:2] == 4'(i);
      end
    end
  end

  // transfer sequence
  always_comb begin
    next_state     = state;
    set_core_reset = 1'b0;
    set_table      = 1'b0;
    case (state)
      READY, RESPOND, ERROR_SECOND: begin
        next_state = READY;
        if (accept && !well_formed) begin
          next_state = ERROR_FIRST;
        end else if (accept && core_target && core_reset_in_fabric) begin
          next_state     = ERROR_FIRST;
          set_core_reset = 1'b1;
        end else if (accept && core_target) begin
          next_state = START;
        end
      end
      START, WAIT, CAPTURE: begin
        if (core_reset_in_fabric) begin
          next_state     = ERROR_FIRST;
          set_core_reset = 1'b1;
        end else if (state == START) begin
          next_state = WAIT;
        end else if (state == WAIT) begin
          if (!access_busy) begin
            next_state = CAPTURE;
          end
        end else if (held_response_error) begin
          next_state = ERROR_FIRST;
          set_table  = held_write && held_word[9:7] == 3'b010;
        end else begin
          next_state = RESPOND;
        end
      end
      ERROR_FIRST: begin
        next_state = ERROR_SECOND;
      end
      default: begin
        next_state = READY;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state <= READY;
    end else begin
      state <= next_state;
    end
  end

  // both follow the reset at once rather than at the next edge, so that no
  // wait state or error is seen while hresetn is low
  assign hreadyout = !state[2] || fabric_reset;
  assign hresp     = state[1] && state[0] && !fabric_reset;

  // write data out, read data back
  clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (state == START || state == CAPTURE),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (state == CAPTURE) begin
      held_data <= held_response_data;
    end else begin
      held_data <= hwdata;
    end
  end

  // fabric registers
  gated_register #(
    .WIDTH       (7),
    .RESET_VALUE (CONFIGURATION_RESET.hypotheses)
  ) u_hypotheses (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_HYPOTHESES]),
    .data        (hwdata[6:0]),
    .value       (hypotheses_register)
  );

  gated_register #(
    .WIDTH       (4),
    .RESET_VALUE (CONFIGURATION_RESET.passes)
  ) u_passes (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_PASSES]),
    .data        (hwdata[3:0]),
    .value       (fabric_configuration.passes)
  );

  gated_register #(
    .WIDTH       (32),
    .RESET_VALUE (CONFIGURATION_RESET.seed)
  ) u_seed (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_SEED]),
    .data        (hwdata),
    .value       (fabric_configuration.seed)
  );

  gated_register #(
    .WIDTH       (4),
    .RESET_VALUE (CONFIGURATION_RESET.rshift)
  ) u_rshift (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_RSHIFT]),
    .data        (hwdata[3:0]),
    .value       (fabric_configuration.rshift)
  );

  gated_register #(
    .WIDTH       (16),
    .RESET_VALUE (CONFIGURATION_RESET.move_threshold)
  ) u_move_threshold (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_MOVE_THRESHOLD]),
    .data        (hwdata[15:0]),
    .value       (fabric_configuration.move_threshold)
  );

  gated_register #(
    .WIDTH       (5),
    .RESET_VALUE (CONFIGURATION_RESET.pivot_shift)
  ) u_pivot_shift (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_PIVOT_SHIFT]),
    .data        (hwdata[4:0]),
    .value       (fabric_configuration.pivot_shift)
  );

  gated_register #(
    .WIDTH       (16),
    .RESET_VALUE (CONFIGURATION_RESET.t_frame)
  ) u_t_frame (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_T_FRAME]),
    .data        (hwdata[15:0]),
    .value       (fabric_configuration.t_frame)
  );

  gated_register #(
    .WIDTH       (1),
    .RESET_VALUE (CONFIGURATION_RESET.history)
  ) u_options (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_OPTIONS]),
    .data        (hwdata[0]),
    .value       (fabric_configuration.history)
  );

  gated_register #(
    .WIDTH       (6),
    .RESET_VALUE (6'd0)
  ) u_irq_enable (
    .clk         (hclk),
    .reset       (fabric_reset),
    .test_enable (test_enable),
    .load        (write_strobe[WORD_IRQ_ENABLE]),
    .data        (hwdata[5:0]),
    .value       (irq_enable)
  );

  // hypotheses clamped to 1..64
  always_comb begin
    if (hypotheses_register == 7'd0) begin
      hypotheses_clamped = 7'd1;
    end else if (hypotheses_register > 7'd64) begin
      hypotheses_clamped = 7'd64;
    end else begin
      hypotheses_clamped = hypotheses_register;
    end
  end

  assign fabric_configuration.hypotheses = hypotheses_clamped;

  // read back
  always_comb begin
    fabric_read_data = '0;
    if (held_word[9:4] == 6'd0) begin
      case (held_word[3:0])
        WORD_ID:             fabric_read_data = ID_VALUE;
        WORD_HYPOTHESES:     fabric_read_data[6:0] = hypotheses_register;
        WORD_PASSES:         fabric_read_data[3:0] = fabric_configuration.passes;
        WORD_SEED:           fabric_read_data = fabric_configuration.seed;
        WORD_RSHIFT:         fabric_read_data[3:0] = fabric_configuration.rshift;
        WORD_MOVE_THRESHOLD: fabric_read_data[15:0] = fabric_configuration.move_threshold;
        WORD_PIVOT_SHIFT:    fabric_read_data[4:0] = fabric_configuration.pivot_shift;
        WORD_T_FRAME:        fabric_read_data[15:0] = fabric_configuration.t_frame;
        WORD_OPTIONS:        fabric_read_data[0] = fabric_configuration.history;
        WORD_IRQ_STATUS:     fabric_read_data[5:0] = irq_status;
        WORD_IRQ_ENABLE:     fabric_read_data[5:0] = irq_enable;
        default:             fabric_read_data = '0;
      endcase
    end
  end

  assign hrdata = read_fabric ? fabric_read_data : held_data;

  // event toggles
  always_ff @(posedge clk) begin
    if (crossing_reset_core) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ {event_field, event_overflow, event_invalid, event_frame};
    end
  end

  sync_cell #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_event_sync (
    .clk      (hclk),
    .async_in (event_toggle),
    .sync_out (event_sync)
  );

  always_ff @(posedge hclk) begin
    event_seen <= event_sync;
  end

  // interrupt status, a set beats a clear
  assign status_set   = {set_core_reset, set_table, crossing_reset_fabric ? 4'd0 : event_sync ^ event_seen};
  assign status_clear = write_strobe[WORD_IRQ_STATUS] ? hwdata[5:0] : 6'd0;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // core register and table access
  cdc_handshake u_access_handshake (
    .source_clk        (hclk),
    .source_reset      (crossing_reset_fabric),
    .request           (state == START),
    .busy              (access_busy),
    .destination_clk   (clk),
    .destination_reset (crossing_reset_core),
    .pending           (access_pending),
    .answer            (access_answer)
  );

  always_ff @(posedge clk) begin
    if (crossing_reset_core) begin
      access_seen  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_seen  <= access_pending && !access_seen && !access_outstanding;
      access_valid <= access_seen;
    end
  end

  // an access cut by the fabric reset stays outstanding until the responder
  // answers it, and that answer is dropped, so that it is never taken for
  // the answer to a later request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_outstanding <= 1'b0;
      access_cut         <= 1'b0;
    end else begin
      if (access_seen && !fabric_reset_in_core) begin
        access_outstanding <= 1'b1;
      end else if (access_done) begin
        access_outstanding <= 1'b0;
      end
      if (access_done) begin
        access_cut <= 1'b0;
      end else if (fabric_reset_in_core && access_outstanding) begin
        access_cut <= 1'b1;
      end
    end
  end

  assign access_answer = access_done && access_outstanding && !access_cut;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (access_seen),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_word       <= held_word;
    access_write      <= held_write;
    access_write_data <= held_data;
  end

  assign access_address = {access_word, 2'b00};

  // the response has no reset and its gate ignores the core reset, so that
  // it never changes while the fabric side may still be sampling it
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_outstanding),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (access_done) begin
      held_response_error <= access_error;
      held_response_data  <= access_read_data;
    end
  end

  // configuration snapshot
  cdc_handshake u_snapshot_handshake (
    .source_clk        (clk),
    .source_reset      (crossing_reset_core),
    .request           (snapshot_request),
    .busy              (snapshot_busy),
    .destination_clk   (hclk),
    .destination_reset (crossing_reset_fabric),
    .pending           (snapshot_pending),
    .answer            (snapshot_answer)
  );

  always_ff @(posedge hclk) begin
    if (crossing_reset_fabric) begin
      snapshot_answer <= 1'b0;
    end else begin
      snapshot_answer <= snapshot_pending && !snapshot_answer;
    end
  end

  // the held copy has no reset and its gate ignores the fabric reset, so
  // that the core can finish loading it while the fabric side resets
  clock_gate u_holding_gate (
    .clk         (hclk),
    .enable      (snapshot_answer),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    held_configuration <= fabric_configuration;
  end

  // fabric side in reset answered at once
  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_waiting <= 1'b0;
      snapshot_load    <= 1'b0;
      snapshot_default <= 1'b0;
      snapshot_done    <= 1'b0;
    end else begin
      snapshot_done <= snapshot_load;
      snapshot_load <= 1'b0;
      if (fabric_reset_in_core && (snapshot_request || snapshot_waiting)) begin
        snapshot_waiting <= 1'b0;
        snapshot_load    <= 1'b1;
        snapshot_default <= 1'b1;
      end else if (snapshot_request) begin
        snapshot_waiting <= 1'b1;
      end else if (snapshot_waiting && !snapshot_busy) begin
        snapshot_waiting <= 1'b0;
        snapshot_load    <= 1'b1;
        snapshot_default <= 1'b0;
      end
    end
  end

  clock_gate u_configuration_gate (
    .clk         (clk),
    .enable      (snapshot_load | core_reset),
    .test_enable (test_enable),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (core_reset || snapshot_default) begin
      configuration <= CONFIGURATION_RESET;
    end else begin
      configuration <= held_configuration;
    end
  end

  assign cfg_hypotheses     = configuration.hypotheses;
  assign cfg_passes         = configuration.passes;
  assign cfg_seed           = configuration.seed;
  assign cfg_rshift         = configuration.rshift;
  assign cfg_move_threshold = configuration.move_threshold;
  assign cfg_pivot_shift    = configuration.pivot_shift;
  assign cfg_t_frame        = configuration.t_frame;
  assign cfg_history        = configuration.history;

  // responder and sequencer rules
  access_done_when_outstanding : assert property (
    @(posedge clk) core_reset || !access_done || access_outstanding
  );

  snapshot_request_when_idle : assert property (
    @(posedge clk) core_reset || !snapshot_request || !(snapshot_waiting || snapshot_load)
  );

endmodule
