module fit_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fit_start,
  input  logic        fit_pass,
  input  logic [1:0]  fit_chain,
  input  logic [7:0]  step,
  output logic        fit_done,
  output logic [31:0] fit_residual,
  output logic        fb_req,
  output logic [2:0]  fb_bank,
  output logic [7:0]  fb_addr,
  input  logic        fb_gnt,
  input  logic [31:0] fb_rdata,
  input  logic        fb_rvalid,
  output logic        cs_req,
  output logic        cs_write,
  output logic [7:0]  cs_addr,
  output logic [15:0] cs_wdata,
  input  logic        cs_gnt,
  input  logic [15:0] cs_rdata,
  input  logic        cs_rvalid
);

  localparam int PROJECTION_SHIFT = 26;
  localparam int DROPPED = PROJECTION_SHIFT + 8;

  typedef enum logic [2:0] {
    BASE_KEEP,
    BASE_ZERO,
    BASE_SHIFT_UP,
    BASE_SHIFT_DOWN_ONE,
    BASE_SHIFT_DOWN_EIGHT
  } base_t;

  typedef enum logic [3:0] {
    CAPTURE_NONE,
    CAPTURE_ENERGY,
    CAPTURE_PR,
    CAPTURE_PI,
    CAPTURE_RR,
    CAPTURE_RI,
    CAPTURE_RESIDUAL,
    CAPTURE_PROJECTION,
    CAPTURE_UPDATE
  } capture_t;

  typedef enum logic [1:0] {
    RING_NONE,
    RING_HEAD,
    RING_TAIL
  } ring_t;

  typedef struct packed {
    logic     valid;
    base_t    base;
    logic     add;
    logic     subtract;
    ring_t    ring;
    logic     fresh;
    capture_t capture;
  } op_t;

  typedef enum logic [3:0] {
    IDLE,
    FETCH_WAIT,
    PRODUCTS,
    RECIPROCAL_WAIT,
    RATIO,
    RATIO_DRAIN,
    RESIDUAL,
    CORRELATION,
    PROJECT_WAIT,
    PROJECT,
    STEP_WAIT,
    STEP_SCALE,
    WRITE_WAIT,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_TONE,
    FETCH_MIRROR,
    FETCH_DATA,
    FETCH_FULL
  } fetch_t;

  logic               gated_clk;
  logic               round_enable;

  state_t             state;
  logic               pass;
  logic [1:0]         chain;
  logic [7:0]         step_size;
  logic [1:0]         gain;
  logic [5:0]         point;
  logic [3:0]         tap;
  logic [5:0]         count;
  logic               half;
  logic [4:0]         shift_left;
  logic [8:0]         phase;

  fetch_t             fetch_state;
  logic [7:0]         fetch_index;
  logic               mirror_next;
  logic               fetch_consume;
  logic signed [15:0] ti;
  logic signed [15:0] tq;
  logic signed [15:0] mi;
  logic signed [15:0] mq;

  op_t                issue;
  op_t                op_multiply;
  op_t                op_sum;
  op_t                op_write;
  logic signed [18:0] a_next;
  logic signed [17:0] b_next;
  logic signed [19:0] a_signed;
  logic signed [19:0] a_operand;
  logic signed [17:0] b_operand;
  logic signed [29:0] partial_low;
  logic signed [28:0] partial_high;
  logic signed [36:0] product;
  logic               pipe_empty;
  logic               rotate_read;

  logic signed [65:0] accumulator;
  logic signed [65:0] base_value;
  logic signed [65:0] accumulator_next;
  logic signed [32:0] pr;
  logic signed [32:0] pi;
  logic signed [17:0] rr;
  logic signed [17:0] ri;
  logic signed [17:0] ratio_saturated;
  logic [31:0]        residual_point;
  logic signed [57:0] projection;

  logic               reciprocal_busy;
  logic               energy_zero;
  logic [4:0]         leading_zeros;
  logic [16:0]        reciprocal;

  logic [8:0]         bin_step;
  logic [8:0]         first_phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [15:0] weight;
  logic signed [35:0] ring_head;

  logic signed [15:0] code_old;
  logic               code_pending;
  logic signed [31:0] update_step;
  logic               round_carry;
  logic signed [32:0] update_old;
  logic signed [32:0] update_add;
  logic [16:0]        low_sum;
  logic               low_carry;
  logic               low_spare;
  logic [15:0]        high_old;
  logic [15:0]        high_add;
  logic signed [32:0] code_sum;
  logic               update_valid;
  logic signed [15:0] code_new;

  // clocking
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable      (fit_start | (state != IDLE) | fit_done),
    .test_enable (scan_en),
    .gated_clk     (gated_clk)
  );

  // the metal respin moves this input to a spare tie-high to turn on rounding
  tie_low_keep u_round_tie (
    .low (round_enable)
  );

  // bank fetch, one point ahead of the datapath
  assign fb_req = (fetch_state == FETCH_TONE) || (fetch_state == FETCH_MIRROR);
  assign fb_bank = {chain, fetch_state == FETCH_MIRROR};
  assign fb_addr = fetch_index;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_index <= '0;
      mirror_next <= 1'b0;
    end else begin
      if (fb_rvalid) begin
        mirror_next <= !mirror_next;
      end
      case (fetch_state)
        FETCH_IDLE: begin
          if (state == IDLE && fit_start) begin
            fetch_state <= FETCH_TONE;
            fetch_index <= '0;
            mirror_next <= 1'b0;
          end
        end
        FETCH_TONE: begin
          if (fb_gnt) begin
            fetch_state <= FETCH_MIRROR;
          end
        end
        FETCH_MIRROR: begin
          if (fb_gnt) begin
            fetch_state <= FETCH_DATA;
          end
        end
        FETCH_DATA: begin
          if (fb_rvalid && mirror_next) begin
            fetch_state <= FETCH_FULL;
          end
        end
        FETCH_FULL: begin
          if (fetch_consume) begin
            fetch_index <= fetch_index + 8'd1;
            if (fetch_index == 8'd255) begin
              fetch_state <= FETCH_IDLE;
            end else begin
              fetch_state <= FETCH_TONE;
            end
          end
        end
        default: fetch_state <= FETCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fb_rvalid && !mirror_next) begin
      ti <= fb_rdata[31:16];
      tq <= fb_rdata[15:0];
    end
    if (fb_rvalid && mirror_next) begin
      mi <= fb_rdata[31:16];
      mq <= fb_rdata[15:0];
    end
  end

  // tables
  assign bin_step = {1'b0, point, 2'b00} - 9'd127;
  assign first_phase = 9'd381 - {1'b0, point, 2'b00} - {point, 3'b000};

  twiddle_rom u_twiddle (
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  projection_rom u_projection (
    .tap    (tap),
    .term   (count[3:0]),
    .weight (weight)
  );

  // sequencer
  assign pipe_empty = !op_multiply.valid && !op_sum.valid && !op_write.valid && !update_valid;
  assign fetch_consume = (state == PRODUCTS) && (count == 6'd7);
  assign rotate_read = (state == PROJECT);

  always_comb begin
    issue = '0;
    a_next = 19'(ti);
    b_next = 18'(ti);
    case (state)
      PRODUCTS: begin
        issue.valid = 1'b1;
        case (count[3:0])
          4'd0: begin
            issue.base = BASE_ZERO;
            issue.add = 1'b1;
          end
          4'd1: begin
            a_next = 19'(tq);
            b_next = 18'(tq);
            issue.add = 1'b1;
          end
          4'd2: begin
            issue.capture = CAPTURE_ENERGY;
          end
          4'd3: begin
            a_next = 19'(mi);
            issue.base = BASE_ZERO;
            issue.add = 1'b1;
          end
          4'd4: begin
            a_next = 19'(mq);
            b_next = 18'(tq);
            issue.add = 1'b1;
            issue.subtract = 1'b1;
          end
          4'd5: begin
            issue.capture = CAPTURE_PR;
          end
          4'd6: begin
            a_next = 19'(mi);
            b_next = 18'(tq);
            issue.base = BASE_ZERO;
            issue.add = 1'b1;
          end
          4'd7: begin
            a_next = 19'(mq);
            issue.add = 1'b1;
          end
          default: begin
            issue.capture = CAPTURE_PI;
          end
        endcase
      end
      RATIO: begin
        issue.valid = 1'b1;
        b_next = {1'b0, reciprocal};
        if (count == 6'd0) begin
          a_next = half ? {{4{pi[32]}}, pi[32:18]} : {{4{pr[32]}}, pr[32:18]};
          issue.base = BASE_ZERO;
          issue.add = 1'b1;
        end else if (count == 6'd1) begin
          a_next = half ? {1'b0, pi[17:0]} : {1'b0, pr[17:0]};
          issue.base = BASE_SHIFT_UP;
          issue.add = 1'b1;
        end else if (shift_left >= 5'd8) begin
          issue.base = BASE_SHIFT_DOWN_EIGHT;
        end else if (shift_left != 5'd0) begin
          issue.base = BASE_SHIFT_DOWN_ONE;
        end else begin
          issue.capture = capture_t'(half ? CAPTURE_RI : CAPTURE_RR);
        end
      end
      RESIDUAL: begin
        issue.valid = 1'b1;
        if (count == 6'd0) begin
          a_next = 19'(rr);
          b_next = rr;
          issue.base = BASE_ZERO;
          issue.add = 1'b1;
        end else if (count == 6'd1) begin
          a_next = 19'(ri);
          b_next = ri;
          issue.add = 1'b1;
        end else begin
          issue.capture = CAPTURE_RESIDUAL;
        end
      end
      CORRELATION: begin
        // entries 0 to 7 hold UIM, entries 8 to 15 hold -URE
        issue.valid = 1'b1;
        issue.ring = ring_t'(count[0] ? RING_TAIL : RING_HEAD);
        issue.fresh = !count[0] && (point == 6'd0);
        issue.subtract = count[0] || count[4];
        b_next = count[0] ? 18'(sine) : 18'(cosine);
        if (count[4] ^ count[0]) begin
          a_next = 19'(rr);
        end else begin
          a_next = 19'(ri);
        end
      end
      PROJECT: begin
        // X is accumulated negated, so the scaled result is -P
        issue.valid = 1'b1;
        issue.add = 1'b1;
        issue.subtract = 1'b1;
        b_next = 18'(weight);
        if (count[4]) begin
          a_next = {1'b0, ring_head[17:0]};
        end else begin
          a_next = {ring_head[35], ring_head[35:18]};
        end
        if (count == 6'd0) begin
          issue.base = BASE_ZERO;
        end else if (count == 6'd16) begin
          issue.base = BASE_SHIFT_UP;
        end
      end
      STEP_WAIT: begin
        if (count == 6'd0) begin
          issue.valid = 1'b1;
          issue.capture = CAPTURE_PROJECTION;
        end
      end
      STEP_SCALE: begin
        issue.valid = 1'b1;
        b_next = {10'd0, step_size};
        case (count[2:0])
          3'd0: begin
            a_next = {{15{projection[57]}}, projection[57:54]};
            issue.base = BASE_ZERO;
            issue.add = 1'b1;
          end
          3'd1: begin
            a_next = {1'b0, projection[53:36]};
            issue.base = BASE_SHIFT_UP;
            issue.add = 1'b1;
          end
          3'd2: begin
            a_next = {1'b0, projection[35:18]};
            issue.base = BASE_SHIFT_UP;
            issue.add = 1'b1;
          end
          3'd3: begin
            a_next = {1'b0, projection[17:0]};
            issue.base = BASE_SHIFT_UP;
            issue.add = 1'b1;
          end
          default: begin
            issue.capture = CAPTURE_UPDATE;
          end
        endcase
      end
      default: begin
        issue = '0;
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 1'b0;
      chain <= '0;
      step_size <= '0;
      gain <= '0;
      point <= '0;
      tap <= '0;
      count <= '0;
      half <= 1'b0;
      shift_left <= '0;
      phase <= '0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fit_start) begin
            state <= FETCH_WAIT;
            pass <= fit_pass;
            chain <= fit_chain;
            step_size <= step;
            gain <= '0;
            point <= '0;
          end
        end
        FETCH_WAIT: begin
          count <= '0;
          if (fetch_state == FETCH_FULL) begin
            state <= PRODUCTS;
          end
        end
        PRODUCTS: begin
          count <= count + 6'd1;
          if (count == 6'd8) begin
            state <= RECIPROCAL_WAIT;
          end
        end
        RECIPROCAL_WAIT: begin
          count <= '0;
          half <= 1'b0;
          shift_left <= ~leading_zeros;
          if (pipe_empty && !reciprocal_busy) begin
            if (energy_zero) begin
              state <= RATIO_DRAIN;
            end else begin
              state <= RATIO;
            end
          end
        end
        RATIO: begin
          if (count < 6'd2) begin
            count <= count + 6'd1;
          end else if (shift_left >= 5'd8) begin
            shift_left <= shift_left - 5'd8;
          end else if (shift_left != 5'd0) begin
            shift_left <= shift_left - 5'd1;
          end else if (!half) begin
            half <= 1'b1;
            count <= '0;
            shift_left <= ~leading_zeros;
          end else begin
            state <= RATIO_DRAIN;
          end
        end
        RATIO_DRAIN: begin
          count <= '0;
          phase <= first_phase;
          if (pipe_empty) begin
            if (pass) begin
              state <= CORRELATION;
            end else begin
              state <= RESIDUAL;
            end
          end
        end
        RESIDUAL: begin
          count <= count + 6'd1;
          if (count == 6'd2) begin
            point <= point + 6'd1;
            if (point == 6'd63) begin
              gain <= gain + 2'd1;
            end
            if (point == 6'd63 && gain == 2'd3) begin
              state <= FINISH;
            end else begin
              state <= FETCH_WAIT;
            end
          end
        end
        CORRELATION: begin
          count <= count + 6'd1;
          if (count[0]) begin
            if (count[3:1] == 3'd7) begin
              phase <= first_phase;
            end else begin
              phase <= phase + bin_step;
            end
          end
          if (count == 6'd31) begin
            point <= point + 6'd1;
            if (point == 6'd63) begin
              state <= PROJECT_WAIT;
              tap <= '0;
            end else begin
              state <= FETCH_WAIT;
            end
          end
        end
        PROJECT_WAIT: begin
          count <= '0;
          if (pipe_empty) begin
            state <= PROJECT;
          end
        end
        PROJECT: begin
          count <= count + 6'd1;
          if (count == 6'd31) begin
            state <= STEP_WAIT;
            count <= '0;
          end
        end
        STEP_WAIT: begin
          count <= 6'd1;
          if (count != 6'd0 && pipe_empty && !cs_req && !code_pending) begin
            state <= STEP_SCALE;
            count <= '0;
          end
        end
        STEP_SCALE: begin
          count <= count + 6'd1;
          if (count == 6'd4) begin
            state <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          count <= '0;
          if (pipe_empty && !cs_req) begin
            tap <= tap + 4'd1;
            if (tap != 4'd15) begin
              state <= PROJECT_WAIT;
            end else if (gain == 2'd3) begin
              state <= FINISH;
            end else begin
              gain <= gain + 2'd1;
              state <= FETCH_WAIT;
            end
          end
        end
        FINISH: begin
          if (pipe_empty) begin
            state <= IDLE;
            fit_done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // multiplier in two stages, registered on both sides
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_multiply <= '0;
      op_sum <= '0;
      op_write <= '0;
    end else begin
      op_multiply <= issue;
      op_sum <= op_multiply;
      op_write <= op_sum;
    end
  end

  // An accumulator op takes its product already gated and negated, so that the
  // 66-bit add has no operand logic in front of it. Ring ops keep the raw product.
  always_comb begin
    a_signed = 20'(a_next);
    if (issue.ring == RING_NONE && !issue.add) begin
      a_signed = '0;
    end else if (issue.ring == RING_NONE && issue.subtract) begin
      a_signed = -20'(a_next);
    end
  end

  always_ff @(posedge gated_clk) begin
    a_operand <= a_signed;
    b_operand <= b_next;
    partial_low <= a_operand * $signed({1'b0, b_operand[8:0]});
    partial_high <= a_operand * $signed(b_operand[17:9]);
    product <= 37'((38'(partial_high) <<< 9) + 38'(partial_low));
  end

  // accumulator
  always_comb begin
    case (op_write.base)
      BASE_ZERO: base_value = '0;
      BASE_SHIFT_UP: base_value = accumulator <<< 18;
      BASE_SHIFT_DOWN_ONE: base_value = accumulator >>> 1;
      BASE_SHIFT_DOWN_EIGHT: base_value = accumulator >>> 8;
      default: base_value = accumulator;
    endcase
    accumulator_next = base_value + 66'(product);
  end

  always_ff @(posedge gated_clk) begin
    if (op_write.valid && op_write.ring == RING_NONE) begin
      accumulator <= accumulator_next;
    end
  end

  // captures from the accumulator
  always_comb begin
    if (accumulator[65:17] == {49{accumulator[65]}}) begin
      ratio_saturated = accumulator[17:0];
    end else if (accumulator[65]) begin
      ratio_saturated = -18'sd131072;
    end else begin
      ratio_saturated = 18'sd131071;
    end
  end

  assign residual_point = accumulator[35:4];

  always_ff @(posedge gated_clk) begin
    if (op_write.valid && op_write.capture == CAPTURE_PR) begin
      pr <= accumulator[32:0];
    end
    if (op_write.valid && op_write.capture == CAPTURE_PI) begin
      pi <= accumulator[32:0];
    end
    if (op_write.valid && op_write.capture == CAPTURE_PROJECTION) begin
      projection <= accumulator[57:0];
    end
    if (state == RECIPROCAL_WAIT && energy_zero) begin
      rr <= '0;
      ri <= '0;
    end else begin
      if (op_write.valid && op_write.capture == CAPTURE_RR) begin
        rr <= ratio_saturated;
      end
      if (op_write.valid && op_write.capture == CAPTURE_RI) begin
        ri <= ratio_saturated;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_residual <= '0;
    end else if (state == IDLE && fit_start && !fit_pass) begin
      fit_residual <= '0;
    end else if (op_write.valid && op_write.capture == CAPTURE_RESIDUAL && residual_point > fit_residual) begin
      fit_residual <= residual_point;
    end
  end

  fit_reciprocal u_reciprocal (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .start         (op_write.valid && op_write.capture == CAPTURE_ENERGY),
    .energy        (accumulator[31:0]),
    .busy          (reciprocal_busy),
    .energy_zero   (energy_zero),
    .leading_zeros (leading_zeros),
    .reciprocal    (reciprocal)
  );

  fit_ring u_ring (
    .clk         (clk),
    .scan_en     (scan_en),
    .head_update (op_write.valid && op_write.ring == RING_HEAD),
    .tail_write  (op_write.valid && op_write.ring == RING_TAIL),
    .rotate      (rotate_read),
    .fresh       (op_write.fresh),
    .subtract    (op_write.subtract),
    .product     (product[35:0]),
    .head        (ring_head)
  );

  // coefficient update, truncating unless the rounding carry is enabled
  assign update_step = accumulator[65:DROPPED];
  assign round_carry = accumulator[DROPPED - 1] & round_enable;

  // The update add is split over two cycles at bit 17, so the rounding carry-in
  // only ripples through the low half before a register. The coefficient write
  // follows one cycle after the update op.
  assign update_old = 33'(code_old);
  assign update_add = 33'(update_step);
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= op_write.valid && op_write.capture == CAPTURE_UPDATE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (op_write.valid && op_write.capture == CAPTURE_UPDATE) begin
      {low_carry, low_sum, low_spare} <= {1'b0, update_old[16:0], 1'b1} + {1'b0, update_add[16:0], round_carry};
      high_old <= update_old[32:17];
      high_add <= update_add[32:17];
    end
  end

  assign code_sum = {high_old + high_add + 16'(low_carry), low_sum};

  always_comb begin
    if (code_sum[32:15] == {18{code_sum[32]}}) begin
      code_new = code_sum[15:0];
    end else if (code_sum[32]) begin
      code_new = -16'sd32768;
    end else begin
      code_new = 16'sd32767;
    end
  end

  // coefficient store port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_req <= 1'b0;
      cs_write <= 1'b0;
      code_pending <= 1'b0;
    end else begin
      if (cs_gnt) begin
        cs_req <= 1'b0;
      end
      if (cs_gnt && !cs_write) begin
        code_pending <= 1'b1;
      end else if (cs_rvalid) begin
        code_pending <= 1'b0;
      end
      if (state == PROJECT_WAIT && pipe_empty) begin
        cs_req <= 1'b1;
        cs_write <= 1'b0;
      end
      if (update_valid) begin
        cs_req <= 1'b1;
        cs_write <= 1'b1;
      end
    end
  end

  assign cs_addr = {chain, gain, tap};

  always_ff @(posedge gated_clk) begin
    if (cs_rvalid) begin
      code_old <= cs_rdata;
    end
    if (update_valid) begin
      cs_wdata <= code_new;
    end
  end

endmodule
