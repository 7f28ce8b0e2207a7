module sdft_lane (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   start,
  input  logic [1:0]             start_chain,
  input  logic [5:0]             start_frequency,

  input  logic [3:0][31:0]       sample_new,
  input  logic [3:0][31:0]       sample_old,
  output logic [3:0]             chain_read,

  output logic                   finishing,
  output logic                   busy,
  output logic                   result_valid,
  output logic [3:0][35:0]       result_sums,
  input  logic                   result_taken
);

  // terms in the order dI*C, dQ*S, dI*S, dQ*C

  logic                     lane_clk;
  logic                     hold_clk;
  logic                     active;
  logic [9:0]               count;
  logic [1:0]               chain;
  logic [8:0]               step;
  logic [8:0]               phase;
  logic                     first_sample;
  logic                     last_sample;
  logic [3:1]               first_pipe;
  logic [4:1]               last_pipe;

  logic [31:0]              new_sample;
  logic [31:0]              old_sample;
  logic signed [11:0]       cosine;
  logic signed [11:0]       sine;
  logic signed [16:0]       diff_i;
  logic signed [16:0]       diff_q;
  logic signed [11:0]       cosine_q;
  logic signed [11:0]       sine_q;

  logic signed [16:0]       factor_d [4];
  logic signed [11:0]       factor_t [4];
  logic [27:0]              save_sum [4];
  logic [27:0]              save_carry [4];
  logic signed [27:0]       product [4];
  logic signed [35:0]       sum [4];

  function automatic logic [55:0] carry_save(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [26:0] majority;
    majority = (a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

  // radix-4 booth rows of the twiddle, reduced to a sum and a carry word
  function automatic logic [55:0] booth_product(input logic signed [16:0] factor, input logic signed [11:0] twiddle);
    logic [12:0] bits;
    logic [27:0] rows [7];
    logic one;
    logic two;
    logic negative;
    logic signed [17:0] magnitude;
    logic [17:0] row;
    logic [55:0] level_0;
    logic [55:0] level_1;
    logic [55:0] level_2;
    logic [55:0] level_3;
    bits = {twiddle, 1'b0};
    // each row carries an inverted sign bit in place of its sign extension, and the last row
    // holds the matching constant, minus the sum of 2^(17+2k) modulo 2^28, with the plus one
    // of every negated row
    rows[6] = 28'(683) << 17;
    for (int k = 0; k < 6; k++) begin
      one = bits[2 * k + 1] ^ bits[2 * k];
      two = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k]) | (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
      negative = bits[2 * k + 2];
      magnitude = one ? 18'(factor) : (two ? 18'(factor) <<< 1 : 18'sd0);
      row = negative ? ~magnitude : magnitude;
      rows[k] = 28'({~row[17], row[16:0]}) << (2 * k);
      rows[6][2 * k] = negative;
    end
    level_0 = carry_save(rows[0], rows[1], rows[2]);
    level_1 = carry_save(rows[3], rows[4], rows[5]);
    level_2 = carry_save(level_0[55:28], level_0[27:0], level_1[55:28]);
    level_3 = carry_save(level_1[27:0], rows[6], level_2[55:28]);
    return carry_save(level_2[27:0], level_3[55:28], level_3[27:0]);
  endfunction

  // clock gates
  assign busy = active || (|last_pipe) || result_valid;

  clock_gate lane_gate (
    .clk(clk),
    .enable(start || busy),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  clock_gate hold_gate (
    .clk(clk),
    .enable(last_pipe[4]),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  // slot control
  assign first_sample = active && count == 10'd0;
  assign last_sample = active && count == 10'd1023;
  assign finishing = last_sample;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first_pipe <= '0;
      last_pipe <= '0;
      result_valid <= 1'b0;
    end else begin
      active <= start || (active && !last_sample);
      first_pipe <= {first_pipe[2:1], first_sample};
      last_pipe <= {last_pipe[3:1], last_sample};
      if (last_pipe[4]) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  // the bin k = 4f - 127 taken modulo 512 as the phase step
  always_ff @(posedge lane_clk) begin
    if (start) begin
      chain <= start_chain;
      step <= {1'b0, start_frequency, 2'b00} + 9'd385;
      count <= 10'd0;
      phase <= 9'd0;
    end else begin
      count <= count + 10'd1;
      phase <= phase + step;
    end
  end

  assign chain_read = active ? 4'(1 << chain) : 4'd0;

  // window difference and twiddle
  assign new_sample = sample_new[chain];
  assign old_sample = count[9] ? sample_old[chain] : 32'd0;

  twiddle_rom table_rom (
    .phase(phase),
    .cosine(cosine),
    .sine(sine)
  );

  always_ff @(posedge lane_clk) begin
    diff_i <= 17'($signed(new_sample[31:16])) - 17'($signed(old_sample[31:16]));
    diff_q <= 17'($signed(new_sample[15:0])) - 17'($signed(old_sample[15:0]));
    cosine_q <= cosine;
    sine_q <= sine;
  end

  assign factor_d[0] = diff_i;
  assign factor_d[1] = diff_q;
  assign factor_d[2] = diff_i;
  assign factor_d[3] = diff_q;
  assign factor_t[0] = cosine_q;
  assign factor_t[1] = sine_q;
  assign factor_t[2] = sine_q;
  assign factor_t[3] = cosine_q;

  // products over two stages, the carry save pair between them, then accumulate
  for (genvar p = 0; p < 4; p++) begin : term
    always_ff @(posedge lane_clk) begin
      {save_sum[p], save_carry[p]} <= booth_product(factor_d[p], factor_t[p]);
      product[p] <= $signed(save_sum[p] + save_carry[p]);
      sum[p] <= (first_pipe[3] ? 36'sd0 : sum[p]) + 36'(product[p]);
    end

    always_ff @(posedge hold_clk) begin
      result_sums[p] <= sum[p];
    end
  end

endmodule
