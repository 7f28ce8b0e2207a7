module fit_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] energy,
  output logic        busy,
  output logic        energy_zero,
  output logic [4:0]  leading_zeros,
  output logic [16:0] reciprocal
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t      state;
  logic [31:0] divisor;
  logic [32:0] remainder;
  logic [4:0]  iteration;
  logic        borrow;
  logic [32:0] difference;

  assign busy = (state != IDLE);
  assign {borrow, difference} = {1'b0, remainder} - {2'b00, divisor};

  // normalize by eight or one bit per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      energy_zero <= 1'b0;
      leading_zeros <= '0;
      iteration <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            energy_zero <= (energy == 32'd0);
            leading_zeros <= '0;
            if (energy != 32'd0) begin
              state <= NORMALIZE;
            end
          end
        end
        NORMALIZE: begin
          if (divisor[31]) begin
            state <= DIVIDE;
            iteration <= 5'd16;
          end else if (divisor[31:24] == 8'd0) begin
            leading_zeros <= leading_zeros + 5'd8;
          end else begin
            leading_zeros <= leading_zeros + 5'd1;
          end
        end
        DIVIDE: begin
          iteration <= iteration - 5'd1;
          if (iteration == 5'd0) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      divisor <= energy;
    end else if (state == NORMALIZE && !divisor[31]) begin
      if (divisor[31:24] == 8'd0) begin
        divisor <= divisor << 8;
      end else begin
        divisor <= divisor << 1;
      end
    end
  end

  // restoring division of 2^47 by the normalized energy
  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      remainder <= 33'h080000000;
    end else if (state == DIVIDE) begin
      if (!borrow) begin
        remainder <= difference << 1;
      end else begin
        remainder <= remainder << 1;
      end
      reciprocal <= {reciprocal[15:0], !borrow};
    end
  end

endmodule
