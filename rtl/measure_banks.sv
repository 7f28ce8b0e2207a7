module measure_banks
  import iqc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [4:0]                  meas_shift,

  input  logic                        slot_begin,
  input  logic [1:0]                  slot_chain,
  input  logic [1:0]                  slot_gain,
  input  logic [5:0]                  slot_f0,

  input  logic [LANES-1:0]            lane_finishing,
  input  logic [LANES-1:0]            lane_busy,
  input  logic [LANES-1:0]            lane_result_valid,
  input  logic [LANES-1:0][3:0][35:0] lane_result_sums,
  output logic [LANES-1:0]            lane_result_taken,

  output logic                        slot_written,
  output logic                        sweeping,
  output logic [1:0]                  busy_chain,

  input  logic                        fb_req,
  input  logic [2:0]                  fb_bank,
  input  logic [7:0]                  fb_addr,
  output logic                        fb_gnt,
  output logic [31:0]                 fb_rdata,
  output logic                        fb_rvalid,

  input  logic                        rb_req,
  input  logic                        rb_write,
  input  logic [2:0]                  rb_bank,
  input  logic [7:0]                  rb_addr,
  input  logic [31:0]                 rb_wdata,
  output logic                        rb_gnt,
  output logic [31:0]                 rb_rdata,
  output logic                        rb_rvalid
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  logic                   result_enable;
  logic                   result_clk;
  logic [3:0]             bank_enable;
  logic [3:0]             bank_clk;
  logic                   return_enable;
  logic                   return_clk;
  logic [7:0]             bank_request;
  logic [7:0]             read_data_ready;

  logic [1:0]             run_chain;
  logic [1:0]             run_gain;
  logic [5:0]             run_f0;
  logic [1:0]             done_chain;
  logic [1:0]             done_gain;
  logic [5:0]             done_f0;

  logic                   pick_any;
  logic [LANE_BITS-1:0]   pick;
  logic [3:0][35:0]       pick_sums;
  logic signed [36:0]     tone_i;
  logic signed [36:0]     tone_q;
  logic signed [36:0]     mirror_i;
  logic signed [36:0]     mirror_q;

  logic                   bin_valid;
  logic                   bin_last;
  logic [1:0]             bin_chain;
  logic [7:0]             bin_address;
  logic signed [36:0]     bin_tone_i;
  logic signed [36:0]     bin_tone_q;
  logic signed [36:0]     bin_mirror_i;
  logic signed [36:0]     bin_mirror_q;

  logic                   write_valid;
  logic                   shift_valid;
  logic                   shift_last;
  logic [1:0]             shift_chain;
  logic [7:0]             shift_address;
  logic signed [37:0]     shift_tone_i;
  logic signed [37:0]     shift_tone_q;
  logic signed [37:0]     shift_mirror_i;
  logic signed [37:0]     shift_mirror_q;
  logic                   write_last;
  logic [1:0]             write_chain;
  logic [7:0]             write_address;
  logic [31:0]            tone_word;
  logic [31:0]            mirror_word;

  logic [7:0]             lane_hit;
  logic [7:0]             fit_hit;
  logic [7:0]             reg_hit;
  logic [7:0]             macro_men;
  logic [7:0]             macro_wen;
  logic [7:0]             macro_ren;
  logic [7:0][7:0]        macro_addr;
  logic [7:0][31:0]       macro_din;
  logic [7:0][31:0]       macro_dout;
  logic [7:0][31:0]       bank_data;

  logic                   fit_valid_1;
  logic                   fit_valid_2;
  logic [2:0]             fit_bank_1;
  logic [2:0]             fit_bank_2;
  logic                   fit_valid_3;
  logic [2:0]             fit_bank_3;
  logic                   fit_valid_4;
  logic                   reg_valid_1;
  logic                   reg_valid_2;
  logic [2:0]             reg_bank_1;
  logic [2:0]             reg_bank_2;
  logic                   reg_valid_3;
  logic [2:0]             reg_bank_3;
  logic                   reg_valid_4;

  // Shifting twice the value by s and then halving after the increment adds half
  // an lsb for s >= 1 and is exact for s = 0. The shift and the increment take a
  // cycle each.
  function automatic logic signed [37:0] shift_bin(input logic signed [36:0] value, input logic [4:0] shift);
    return $signed({value, 1'b0}) >>> shift;
  endfunction

  function automatic logic [15:0] round_bin(input logic signed [37:0] shifted);
    logic signed [36:0] rounded;
    rounded = 37'((shifted + 38'sd1) >>> 1);
    if (rounded[36:15] == '0 || rounded[36:15] == '1) begin
      return rounded[15:0];
    end
    return rounded[36] ? 16'h8000 : 16'h7fff;
  endfunction

  // A gated register skips an edge only where its next value equals its value or
  // where it is not read before its next load. Each gate is also open during core
  // reset, as the sequencer's is, so that a reset already low at time zero still
  // reaches the registers in simulation.

  // result pipeline and slot tags
  assign result_enable = slot_begin || (|lane_finishing) || pick_any || bin_valid || shift_valid || write_valid || !rst_n;

  clock_gate result_gate (
    .clk(clk),
    .enable(result_enable),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // slot tags, kept until the slot's lanes have finished
  always_ff @(posedge result_clk) begin
    if (slot_begin) begin
      run_chain <= slot_chain;
      run_gain <= slot_gain;
      run_f0 <= slot_f0;
    end
    if (|lane_finishing) begin
      done_chain <= run_chain;
      done_gain <= run_gain;
      done_f0 <= run_f0;
    end
  end

  assign sweeping = (|lane_busy) || bin_valid || shift_valid || write_valid;
  assign busy_chain = run_chain;

  // results in lane order
  always_comb begin
    pick_any = 1'b0;
    pick = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_result_valid[i]) begin
        pick_any = 1'b1;
        pick = LANE_BITS'(i);
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : taken
    assign lane_result_taken[i] = pick_any && pick == LANE_BITS'(i);
  end

  assign pick_sums = lane_result_sums[pick];
  assign tone_i = 37'($signed(pick_sums[0])) + 37'($signed(pick_sums[1]));
  assign tone_q = 37'($signed(pick_sums[3])) - 37'($signed(pick_sums[2]));
  assign mirror_i = 37'($signed(pick_sums[0])) - 37'($signed(pick_sums[1]));
  assign mirror_q = 37'($signed(pick_sums[3])) + 37'($signed(pick_sums[2]));

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      shift_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      bin_valid <= pick_any;
      shift_valid <= bin_valid;
      write_valid <= shift_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    bin_last <= (lane_result_valid & ~lane_result_taken) == '0;
    bin_chain <= done_chain;
    bin_address <= {done_gain, done_f0 + 6'(pick)};
    bin_tone_i <= tone_i;
    bin_tone_q <= tone_q;
    bin_mirror_i <= mirror_i;
    bin_mirror_q <= mirror_q;
  end

  // rounding and saturation
  always_ff @(posedge result_clk) begin
    shift_last <= bin_last;
    shift_chain <= bin_chain;
    shift_address <= bin_address;
    shift_tone_i <= shift_bin(bin_tone_i, meas_shift);
    shift_tone_q <= shift_bin(bin_tone_q, meas_shift);
    shift_mirror_i <= shift_bin(bin_mirror_i, meas_shift);
    shift_mirror_q <= shift_bin(bin_mirror_q, meas_shift);
  end

  always_ff @(posedge result_clk) begin
    write_last <= shift_last;
    write_chain <= shift_chain;
    write_address <= shift_address;
    tone_word <= {round_bin(shift_tone_i), round_bin(shift_tone_q)};
    mirror_word <= {round_bin(shift_mirror_i), round_bin(shift_mirror_q)};
  end

  assign slot_written = write_valid && write_last;

  // arbitration, lane writes ahead of fit reads ahead of register accesses
  assign fb_gnt = fb_req && !(write_valid && write_chain == fb_bank[2:1]);
  assign rb_gnt = rb_req && !(write_valid && write_chain == rb_bank[2:1]) && !(fb_gnt && fb_bank == rb_bank);

  // One gate serves the two banks of a chain. Its enable is taken from the
  // requests rather than the grants to keep the arbiter out of the enable path.
  // A request is refused only while another access holds the same chain, so the
  // gate opens in the same cycles as it would on the grants. A read's data stands
  // at the macro outputs in the cycle marked by read_data_ready.
  for (genvar b = 0; b < 8; b++) begin : request
    assign bank_request[b] = (write_valid && write_chain == 2'(b / 2)) || (fb_req && fb_bank == 3'(b)) || (rb_req && rb_bank == 3'(b));
    assign read_data_ready[b] = (fit_valid_2 && fit_bank_2 == 3'(b)) || (reg_valid_2 && reg_bank_2 == 3'(b));
  end

  for (genvar c = 0; c < 4; c++) begin : chain
    assign bank_enable[c] = (|bank_request[2 * c +: 2]) || (|macro_men[2 * c +: 2]) || (|read_data_ready[2 * c +: 2]) || !rst_n;

    clock_gate bank_gate (
      .clk(clk),
      .enable(bank_enable[c]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[c])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    assign lane_hit[b] = write_valid && write_chain == 2'(b / 2);
    assign fit_hit[b] = fb_gnt && fb_bank == 3'(b);
    assign reg_hit[b] = rb_gnt && rb_bank == 3'(b);

    // Every macro input is registered at the macro's pins, because its setup
    // time at the slow corner takes half the period.
    always_ff @(posedge bank_clk[b / 2] or negedge rst_n) begin
      if (!rst_n) begin
        macro_men[b] <= 1'b0;
        macro_wen[b] <= 1'b0;
        macro_ren[b] <= 1'b0;
      end else begin
        macro_men[b] <= lane_hit[b] || fit_hit[b] || reg_hit[b];
        macro_wen[b] <= lane_hit[b] || (reg_hit[b] && rb_write);
        macro_ren[b] <= fit_hit[b] || (reg_hit[b] && !rb_write);
      end
    end

    always_ff @(posedge bank_clk[b / 2]) begin
      macro_addr[b] <= lane_hit[b] ? write_address : (fit_hit[b] ? fb_addr : rb_addr);
      macro_din[b] <= lane_hit[b] ? ((b % 2) == 1 ? mirror_word : tone_word) : rb_wdata;
    end

    sram_1p_256x32 memory (
      .clk(clk),
      .men(macro_men[b]),
      .wen(macro_wen[b]),
      .ren(macro_ren[b]),
      .addr(macro_addr[b]),
      .din(macro_din[b]),
      .dout(macro_dout[b])
    );

    // output register at the macro pins, nothing in front of it
    always_ff @(posedge bank_clk[b / 2]) begin
      bank_data[b] <= macro_dout[b];
    end
  end

  // read returns
  assign return_enable = fb_gnt || (rb_gnt && !rb_write) || fit_valid_1 || fit_valid_2 || fit_valid_3 || fit_valid_4
    || reg_valid_1 || reg_valid_2 || reg_valid_3 || reg_valid_4 || !rst_n;

  clock_gate return_gate (
    .clk(clk),
    .enable(return_enable),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid_1 <= 1'b0;
      fit_valid_2 <= 1'b0;
      fit_valid_3 <= 1'b0;
      fit_valid_4 <= 1'b0;
      reg_valid_1 <= 1'b0;
      reg_valid_2 <= 1'b0;
      reg_valid_3 <= 1'b0;
      reg_valid_4 <= 1'b0;
    end else begin
      fit_valid_1 <= fb_gnt;
      fit_valid_2 <= fit_valid_1;
      fit_valid_3 <= fit_valid_2;
      fit_valid_4 <= fit_valid_3;
      reg_valid_1 <= rb_gnt && !rb_write;
      reg_valid_2 <= reg_valid_1;
      reg_valid_3 <= reg_valid_2;
      reg_valid_4 <= reg_valid_3;
    end
  end

  always_ff @(posedge return_clk) begin
    fit_bank_1 <= fb_bank;
    fit_bank_2 <= fit_bank_1;
    reg_bank_1 <= rb_bank;
    reg_bank_2 <= reg_bank_1;
    fit_bank_3 <= fit_bank_2;
    reg_bank_3 <= reg_bank_2;
  end

  // the bank select is registered apart from the data, so the mux spans the
  // banks in a cycle of its own
  always_ff @(posedge return_clk) begin
    fb_rdata <= bank_data[fit_bank_3];
    rb_rdata <= bank_data[reg_bank_3];
  end

  assign fb_rvalid = fit_valid_4;
  assign rb_rvalid = reg_valid_4;

endmodule
