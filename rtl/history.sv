module history #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              start,
  input  logic [2:0][15:0]  velocity,
  input  logic [15:0]       t_frame,
  input  logic              emit,
  output logic              busy,

  input  logic              label_done,
  input  logic [10:0]       label_count,
  output logic              free_slot,

  output logic              read_request,
  output logic              read_slot,
  output logic [9:0]        read_index,
  input  logic [63:0]       read_data,

  output logic              write_request,
  output logic              write_slot,
  output logic [9:0]        write_index,
  output logic [63:0]       write_data,

  output logic              point_valid,
  output logic [127:0]      point,
  input  logic              point_taken
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    OLDER,
    YOUNGER,
    DRAIN
  } state_t;

  state_t                 state;
  logic                   younger_slot;
  logic [1:0][10:0]       slot_count;
  logic                   emit_points;

  logic [3:0]             step;
  logic [15:0]            time_bits;
  logic [2:0][15:0]       multiplicand;
  logic [2:0][33:0]       product;
  logic [2:0][17:0]       product_sum;
  logic [2:0][15:0]       displacement;

  logic [CREDIT_BITS-1:0] credits;
  logic                   phase_active;
  logic [10:0]            phase_count;
  logic [10:0]            record_index;
  logic                   launch;
  logic                   read_younger;
  logic [1:0]             pipe_valid;
  logic [1:0]             pipe_younger;
  logic [1:0][9:0]        pipe_index;

  logic [2:0][15:0]       position;
  logic [2:0][15:0]       shifted;
  logic [2:0][16:0]       difference;
  logic                   output_clock;
  logic [2:0][15:0]       point_position;
  logic [7:0]             point_snr;
  logic [7:0]             point_age;
  logic [9:0]             point_index;

  assign free_slot = !younger_slot;

  // displacement: D = asr(v * T_FRAME + 2^15, 16), by shift and add
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      product_sum[k] = product[k][33:16] + (time_bits[0] ? {{2{multiplicand[k][15]}}, multiplicand[k]} : 18'd0);
      displacement[k] = product[k][31:16];
    end
  end

  // pass control
  assign phase_active = (state == OLDER) || (state == YOUNGER);
  assign phase_count  = (state == OLDER) ? slot_count[!younger_slot] : slot_count[younger_slot];
  assign launch = phase_active && (record_index != phase_count) && (!emit_points || (credits != '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      busy         <= 1'b0;
      younger_slot <= 1'b0;
      slot_count   <= '0;
      emit_points  <= 1'b0;
      step         <= 4'd0;
      record_index <= 11'd0;
      credits      <= CREDIT_BITS'(QUEUE_DEPTH);
      read_request <= 1'b0;
      read_younger <= 1'b0;
    end else begin
      read_request <= launch;
      read_younger <= state == YOUNGER;
      credits      <= credits - CREDIT_BITS'(launch && emit_points) + CREDIT_BITS'(point_taken);
      if (launch) begin
        record_index <= record_index + 11'd1;
      end

      if (label_done) begin
        slot_count[!younger_slot] <= label_count;
        younger_slot              <= !younger_slot;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state       <= MULTIPLY;
            busy        <= 1'b1;
            emit_points <= emit;
            step        <= 4'd0;
          end
        end
        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state        <= emit_points ? OLDER : YOUNGER;
            record_index <= 11'd0;
          end
        end
        OLDER: begin
          if (record_index == phase_count) begin
            state        <= YOUNGER;
            record_index <= 11'd0;
          end
        end
        YOUNGER: begin
          if (record_index == phase_count) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!read_request && pipe_valid == 2'd0 && !point_valid && !write_request
              && credits == CREDIT_BITS'(QUEUE_DEPTH)) begin
            state                     <= IDLE;
            busy                      <= 1'b0;
            slot_count[!younger_slot] <= 11'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      time_bits <= t_frame;
      for (int k = 0; k < 3; k++) begin
        multiplicand[k] <= velocity[k];
        product[k]      <= {18'sd32768, 16'd0};
      end
    end else if (state == MULTIPLY) begin
      time_bits <= time_bits >> 1;
      for (int k = 0; k < 3; k++) begin
        product[k] <= {product_sum[k][17], product_sum[k], product[k][15:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_slot  <= (state == OLDER) ? !younger_slot : younger_slot;
      read_index <= record_index[9:0];
    end
  end

  // records arrive two cycles after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid    <= 2'd0;
      point_valid   <= 1'b0;
      write_request <= 1'b0;
    end else begin
      pipe_valid    <= {pipe_valid[0], read_request};
      point_valid   <= pipe_valid[1] && emit_points;
      write_request <= pipe_valid[1] && pipe_younger[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_younger <= {pipe_younger[0], read_younger};
    pipe_index   <= {pipe_index[0], read_index};
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      position[k]   = read_data[16*k +: 16];
      difference[k] = {position[k][15], position[k]} - {displacement[k][15], displacement[k]};
      if (difference[k][16] != difference[k][15]) begin
        shifted[k] = difference[k][16] ? 16'h8000 : 16'h7FFF;
      end else begin
        shifted[k] = difference[k][15:0];
      end
    end
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (pipe_valid[1] | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    point_position <= shifted;
    point_snr      <= read_data[55:48];
    point_age      <= read_data[63:56];
    point_index    <= pipe_index[1];
    write_slot     <= younger_slot;
    write_index    <= pipe_index[1];
    write_data     <= {8'd2, read_data[55:48], shifted[2], shifted[1], shifted[0]};
  end

  assign point = {16'd0, 6'd0, point_index, 5'd0, 3'b010, point_age, 16'd0,
                  point_snr, 8'd0, point_position[2], point_position[1], point_position[0]};

endmodule
