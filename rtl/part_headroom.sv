module part_headroom (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  headroom_start,
  input  logic [7:0]  port_speed,
  input  logic [47:0] port_cable,
  input  logic [55:0] port_mtu,
  output logic [95:0] headroom,
  output logic [23:0] desc_xoff,
  output logic [3:0]  headroom_busy,
  output logic [3:0]  headroom_zero
);

  // results for the reset settings (100 Gb/s, 10 m, 1518 bytes), valid until the first computation ends
  localparam int RESET_MTU       = 1518;
  localparam int RESET_HEADROOM  = 2 * RESET_MTU + 10 * 125 + 1024;
  localparam int RESET_DESC_XOFF = 32 - ((RESET_HEADROOM + RESET_MTU - 1) / RESET_MTU + 1);

  typedef enum logic [1:0] {IDLE, MULTIPLY, PREPARE, DIVIDE} state_t;

  state_t      state;
  logic [3:0]  pending;
  logic [3:0]  working;
  logic [1:0]  port;
  logic [2:0]  step;
  logic [13:0] mtu;
  logic [18:0] multiplicand;
  logic [6:0]  multiplier;
  logic [19:0] accumulator;
  logic [19:0] divisor;
  logic [19:0] port_headroom;
  logic [4:0]  quotient;
  logic [19:0] result_headroom [4];
  logic [5:0]  result_desc     [4];

  logic [1:0]  pick;
  logic [13:0] pick_mtu;
  logic [13:0] pick_mtu_clamped;
  logic [6:0]  pick_bytes_per_metre;
  logic        fits;
  logic [5:0]  frames;
  logic [5:0]  desc_point;
  logic [3:0]  pending_next;
  logic [3:0]  working_next;

  always_comb begin
    pick = 2'd0;
    for (int p = 3; p >= 0; p--)
      if (pending[p])
        pick = 2'(p);
  end

  assign pick_mtu = port_mtu[14*pick +: 14];

  always_comb begin
    if (pick_mtu < 14'd64)
      pick_mtu_clamped = 14'd64;
    else if (pick_mtu > 14'd9216)
      pick_mtu_clamped = 14'd9216;
    else
      pick_mtu_clamped = pick_mtu;

    // round trip at 5 ns/m, rounded up
    case (port_speed[2*pick +: 2])
      2'd0:    pick_bytes_per_metre = 7'd13;
      2'd1:    pick_bytes_per_metre = 7'd32;
      2'd2:    pick_bytes_per_metre = 7'd63;
      default: pick_bytes_per_metre = 7'd125;
    endcase
  end

  // restoring division step, frames = ceil(H / MTU) capped at 63
  assign fits       = accumulator >= divisor;
  assign frames     = {quotient, fits};
  assign desc_point = frames >= 6'd31 ? 6'd0 : 6'd31 - frames;

  always_comb begin
    pending_next = pending | headroom_start;
    working_next = working;
    if (state == IDLE && |pending) begin
      pending_next = (pending & ~(4'd1 << pick)) | headroom_start;
      working_next = 4'd1 << pick;
    end else if (state == DIVIDE && step == 3'd0) begin
      working_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      pending       <= 4'd0;
      working       <= 4'd0;
      headroom_busy <= 4'd0;
      headroom_zero <= 4'd0;
      // step feeds the idle-state decode through gates that a four-state simulation cannot
      // resolve while it is unknown; with a reset the control outputs are known after reset
      step          <= 3'd0;
      for (int p = 0; p < 4; p++) begin
        result_headroom[p] <= 20'(RESET_HEADROOM);
        result_desc[p]     <= 6'(RESET_DESC_XOFF);
      end
    end else begin
      pending       <= pending_next;
      working       <= working_next;
      headroom_busy <= pending_next | working_next;

      case (state)
        IDLE:
          if (|pending) begin
            port         <= pick;
            mtu          <= pick_mtu_clamped;
            multiplicand <= {7'd0, port_cable[12*pick +: 12]};
            multiplier   <= pick_bytes_per_metre;
            accumulator  <= {5'd0, pick_mtu_clamped, 1'b0} + 20'd1024;
            step         <= 3'd0;
            state        <= MULTIPLY;
          end

        // shift-add multiply of the cable length by the bytes per metre
        MULTIPLY: begin
          if (multiplier[0])
            accumulator <= accumulator + {1'b0, multiplicand};
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          step         <= step + 3'd1;
          if (step == 3'd6)
            state <= PREPARE;
        end

        PREPARE: begin
          port_headroom <= accumulator;
          accumulator   <= accumulator + {6'd0, mtu} - 20'd1;
          divisor       <= {1'b0, mtu, 5'd0};
          step          <= 3'd5;
          state         <= DIVIDE;
        end

        DIVIDE: begin
          if (fits)
            accumulator <= accumulator - divisor;
          quotient <= frames[4:0];
          divisor  <= divisor >> 1;
          step     <= step - 3'd1;
          if (step == 3'd0) begin
            result_headroom[port] <= port_headroom;
            result_desc[port]     <= desc_point;
            headroom_zero[port]   <= desc_point == 6'd0;
            state                 <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      headroom[24*p +: 24] = {4'd0, result_headroom[p]};
      desc_xoff[6*p +: 6]  = result_desc[p];
    end
  end

endmodule
