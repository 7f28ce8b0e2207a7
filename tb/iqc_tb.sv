`timescale 1ns/1ps

module iqc_tb;

  localparam int LANES = iqc_pkg::LANES;
  localparam int CHAINS = 4;
  localparam int POINTS = 64;
  localparam int SLOTS_PER_GAIN = (POINTS + LANES - 1) / LANES;
  localparam int SLOTS = 4 * SLOTS_PER_GAIN;
  localparam int SLOT_CYCLES = 1024;
  localparam real DRIVE_NS = 1.0;
  localparam int REG_TIMEOUT = 20000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h001;
  localparam logic [11:0] START = 12'h004;
  localparam logic [11:0] STATUS = 12'h005;
  localparam logic [11:0] FREEZE = 12'h006;
  localparam logic [11:0] MEAS_SHIFT = 12'h008;
  localparam logic [11:0] STEP = 12'h009;
  localparam logic [11:0] LEVEL = 12'h00A;
  localparam logic [11:0] ITER_LIMIT = 12'h00B;
  localparam logic [11:0] CAPTURE_PAGE = 12'h00C;
  localparam logic [11:0] RESIDUAL = 12'h010;
  localparam logic [11:0] ITERATIONS = 12'h014;
  localparam logic [11:0] FREEZE_POINTER = 12'h018;
  localparam logic [11:0] STORE_WINDOW = 12'h100;
  localparam logic [11:0] CAPTURE_WINDOW = 12'h200;
  localparam logic [11:0] BANK_WINDOW = 12'h800;

  // ports
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic         coef_valid;
  logic         coef_ready = 1'b1;
  logic [31:0]  coef_data;
  logic         tone_valid;
  logic         tone_ready = 1'b1;
  logic [31:0]  tone_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [255:0] tx_in = '0;
  logic [255:0] tx_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  iqc_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_data    (rx_data),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .tone_valid (tone_valid),
    .tone_ready (tone_ready),
    .tone_data  (tone_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tx_in      (tx_in),
    .tx_out     (tx_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string test = "";
  real period_ns = 8.138;
  int errors = 0;
  longint cycle = 0;
  longint reg_cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // tables
  int quarter[0:128];
  int cosine[0:511];
  int sine[0:511];

  initial begin
    for (int p = 0; p <= 128; p++)
      quarter[p] = int'($floor(2047.0 * $cos(2.0 * 3.14159265358979323846 * p / 512.0) + 0.5));
    for (int p = 0; p < 512; p++) begin
      int offset;
      offset = p % 128;
      case (p / 128)
        0: begin cosine[p] = quarter[offset];        sine[p] = quarter[128 - offset]; end
        1: begin cosine[p] = -quarter[128 - offset]; sine[p] = quarter[offset]; end
        2: begin cosine[p] = -quarter[offset];       sine[p] = -quarter[128 - offset]; end
        default: begin cosine[p] = quarter[128 - offset]; sine[p] = -quarter[offset]; end
      endcase
    end
  end

  function automatic int bin_of(input int frequency);
    return 4 * frequency - 127;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic logic [15:0] round_bin(input longint value, input int shift);
    if (shift == 0)
      return 16'(saturate(value, 16));
    return 16'(saturate((value + (longint'(1) <<< (shift - 1))) >>> shift, 16));
  endfunction

  // ratio and residual of one point, bit exact
  function automatic longint unsigned point_residual(input logic [31:0] tone, input logic [31:0] mirror);
    longint tone_i;
    longint tone_q;
    longint mirror_i;
    longint mirror_q;
    longint product_real;
    longint product_imag;
    longint energy;
    longint normalized;
    longint inverse;
    longint ratio_real;
    longint ratio_imag;
    int zeros;
    tone_i = longint'($signed(tone[31:16]));
    tone_q = longint'($signed(tone[15:0]));
    mirror_i = longint'($signed(mirror[31:16]));
    mirror_q = longint'($signed(mirror[15:0]));
    product_real = mirror_i * tone_i - mirror_q * tone_q;
    product_imag = mirror_i * tone_q + mirror_q * tone_i;
    energy = tone_i * tone_i + tone_q * tone_q;
    if (energy == 0)
      return 0;
    zeros = 0;
    while (((energy <<< zeros) & 64'h8000_0000) == 0)
      zeros++;
    normalized = energy <<< zeros;
    inverse = (longint'(1) <<< 47) / normalized;
    ratio_real = saturate((product_real * inverse) >>> (31 - zeros), 18);
    ratio_imag = saturate((product_imag * inverse) >>> (31 - zeros), 18);
    return longint'(unsigned'(ratio_real * ratio_real + ratio_imag * ratio_imag)) >> 4;
  endfunction

  // test vectors
  logic [31:0]  lane_cases[0:47];
  logic [127:0] lane_samples[0:4095];
  logic [31:0]  fit_case[0:4247];
  logic [15:0]  fe_cosine[0:511];
  logic [8:0]   fe_phase[0:1023];
  logic [31:0]  fe_imbalance[0:95];
  logic [31:0]  loop_case[0:797];
  int loop_delay = 10;

  task automatic load_front_end();
    $readmemh("tests/cases/fe_cosine.hex", fe_cosine);
    $readmemh("tests/cases/fe_phase.hex", fe_phase);
    $readmemh("tests/cases/fe_imbalance.hex", fe_imbalance);
    $readmemh("tests/cases/loop_case.hex", loop_case);
    loop_delay = int'(loop_case[4]);
    if (loop_case[5] != 32'(LANES))
      fail($sformatf("loop_case.hex was written for %0d lanes, the design has %0d", loop_case[5], LANES));
    if (loop_delay < 1 || loop_delay > 400)
      fail($sformatf("loopback delay %0d out of range", loop_delay));
  endtask

  // receive front end: tone generator, loopback, receiver imbalance and compensator
  bit          tone_seen[CHAINS];
  int          tone_gain[CHAINS];
  int          tone_first[CHAINS];
  int          tone_count[CHAINS];
  longint      tone_edge[CHAINS];
  int          emitted_i[CHAINS][0:511];
  int          emitted_q[CHAINS][0:511];
  int          loop_i[CHAINS][0:2];
  int          loop_q[CHAINS][0:2];
  int          received_i[CHAINS][0:7];
  int          received_q[CHAINS][0:7];
  int          codes[CHAINS][4][16];
  logic [31:0] front_sample[CHAINS];

  // sources other than the front end
  int          pattern_chain[CHAINS];
  int          lane_case_armed = -1;
  int          lane_case_active = -1;
  longint      lane_case_edge = 0;
  int          clipped_chain = -1;
  int          clipped_frequency = 0;
  longint      clipped_edge = -1;
  int          clipped_slot = -1;

  function automatic void front_end_reset();
    for (int c = 0; c < CHAINS; c++) begin
      tone_seen[c] = 1'b0;
      tone_gain[c] = 0;
      tone_first[c] = 0;
      tone_count[c] = 0;
      tone_edge[c] = 0;
      for (int d = 0; d < 512; d++) begin
        emitted_i[c][d] = 0;
        emitted_q[c][d] = 0;
      end
      for (int d = 0; d < 3; d++) begin
        loop_i[c][d] = 0;
        loop_q[c][d] = 0;
      end
      for (int d = 0; d < 8; d++) begin
        received_i[c][d] = 0;
        received_q[c][d] = 0;
      end
      for (int g = 0; g < 4; g++)
        for (int t = 0; t < 16; t++)
          codes[c][g][t] = 0;
      front_sample[c] = '0;
      pattern_chain[c] = 0;
    end
  endfunction

  initial front_end_reset();

  // sample of chain c that is sampled at edge next_edge
  function automatic logic [31:0] front_end_step(input int c, input longint next_edge);
    longint j;
    longint tone_i;
    longint tone_q;
    longint sum;
    int slot;
    int gain;
    int phase;
    int value_i;
    int value_q;
    tone_i = 0;
    tone_q = 0;
    gain = tone_gain[c];
    if (tone_seen[c]) begin
      j = next_edge - tone_edge[c] - 1;
      for (int i = 0; i < tone_count[c]; i++) begin
        phase = int'((longint'(fe_phase[256 * c + 64 * gain + tone_first[c] + i]) + longint'(bin_of(tone_first[c] + i)) * j) % 512);
        if (phase < 0)
          phase += 512;
        tone_i += longint'($signed(fe_cosine[phase]));
        tone_q += longint'($signed(fe_cosine[(phase + 384) % 512]));
      end
    end

    // loopback delay
    slot = int'(next_edge % 512);
    emitted_i[c][slot] = int'(tone_i);
    emitted_q[c][slot] = int'(tone_q);
    for (int d = 2; d > 0; d--) begin
      loop_i[c][d] = loop_i[c][d - 1];
      loop_q[c][d] = loop_q[c][d - 1];
    end
    loop_i[c][0] = emitted_i[c][int'((next_edge - loop_delay + 512) % 512)];
    loop_q[c][0] = emitted_q[c][int'((next_edge - loop_delay + 512) % 512)];

    // receiver imbalance
    sum = 0;
    for (int t = 0; t < 3; t++) begin
      sum += longint'($signed(fe_imbalance[(4 * c + gain) * 6 + t])) * loop_i[c][t];
      sum += longint'($signed(fe_imbalance[(4 * c + gain) * 6 + 3 + t])) * loop_q[c][t];
    end
    for (int d = 7; d > 0; d--) begin
      received_i[c][d] = received_i[c][d - 1];
      received_q[c][d] = received_q[c][d - 1];
    end
    received_i[c][0] = loop_i[c][1];
    received_q[c][0] = int'(saturate((sum + 16384) >>> 15, 16));

    // compensator
    sum = longint'(received_q[c][3]) <<< 15;
    for (int m = 0; m < 8; m++) begin
      sum += longint'(codes[c][gain][m]) * received_i[c][m];
      sum += longint'(codes[c][gain][8 + m]) * received_q[c][m];
    end
    value_i = received_i[c][3];
    value_q = int'(saturate((sum + 16384) >>> 15, 16));
    return {value_i[15:0], value_q[15:0]};
  endfunction

  // clipped full-scale tone whose I and Q follow the twiddle signs of one bin
  function automatic logic [31:0] clipped_sample(input longint next_edge);
    longint j;
    int phase;
    logic [15:0] value_i;
    logic [15:0] value_q;
    j = next_edge - clipped_edge - 1;
    phase = int'((longint'(bin_of(clipped_frequency) & 511) * j) % 512);
    value_i = cosine[phase] >= 0 ? 16'sh7fff : 16'sh8000;
    value_q = sine[phase] >= 0 ? 16'sh7fff : 16'sh8000;
    return {value_i, value_q};
  endfunction

  function automatic logic [31:0] pattern_sample(input int c, input longint next_edge);
    return {2'(c), 14'(next_edge), ~16'(next_edge * 7)};
  endfunction

  // link monitors, front end and rx drive
  logic        tone_valid_before = 1'b0;
  logic        tone_ready_before = 1'b0;
  logic [31:0] tone_data_before = '0;
  logic        coef_valid_before = 1'b0;
  logic        coef_ready_before = 1'b0;
  logic [31:0] coef_data_before = '0;
  logic        rst_n_before = 1'b0;
  bit          core_reset_seen = 1'b0;
  logic [31:0] coef_log[$];
  longint      tone_log_edge[$];
  logic [31:0] tone_log_word[$];
  int          coef_set_index = 0;
  int          coef_set_chain = 0;
  int          sweep_chain = -1;
  int          sweep_slot = -1;
  int          sweeps_started[CHAINS] = '{0, 0, 0, 0};
  longint      previous_transfer = -1;
  bit          ready_dropped = 1'b0;
  bit          spacing_exact = 1'b1;
  longint      first_sweep_start = -1;
  longint      first_sweep_last = -1;
  int          first_sweep_slots = 0;
  int          first_sweep_chain = -1;

  always @(negedge rst_n) core_reset_seen = 1'b1;

  // The two-flop reset synchronizer releases the core at the second clk edge
  // after rst_n rises, and the sample taken at that edge goes to delay-line
  // address 0. With the bench's stamped samples this fixes the release cycle.
  longint first_sample_edge = -1;

  always @(posedge rst_n) first_sample_edge = cycle + 1;

  function automatic void schedule_of(input int slot, output int gain, output int first, output int count);
    gain = slot / SLOTS_PER_GAIN;
    first = (slot % SLOTS_PER_GAIN) * LANES;
    count = (POINTS - first) < LANES ? POINTS - first : LANES;
  endfunction

  function automatic void tone_transfer(input logic [31:0] word);
    int chain;
    int gain;
    int first;
    int count;
    int want_gain;
    int want_first;
    int want_count;
    chain = int'(word[31:30]);
    gain = int'(word[29:28]);
    first = int'(word[27:22]);
    count = int'(word[21:19]);
    tone_log_edge.push_back(cycle);
    tone_log_word.push_back(word);
    if (word[18:0] != 0)
      fail($sformatf("tone word %08h has nonzero bits [18:0]", word));

    // sweep schedule
    if (gain == 0 && first == 0) begin
      sweep_chain = chain;
      sweep_slot = 0;
      sweeps_started[chain]++;
    end else if (sweep_chain != chain || sweep_slot < 0) begin
      fail($sformatf("tone word %08h does not continue a sweep", word));
      sweep_slot = -1;
    end else begin
      sweep_slot++;
    end
    if (sweep_slot >= 0) begin
      schedule_of(sweep_slot, want_gain, want_first, want_count);
      if (sweep_slot >= SLOTS || gain != want_gain || first != want_first || count != want_count)
        fail($sformatf("tone word %08h at slot %0d, expected gain %0d first %0d count %0d", word, sweep_slot,
                       want_gain, want_first, want_count));
    end

    // slot spacing
    if (previous_transfer >= 0 && sweep_slot > 0) begin
      if (cycle - previous_transfer < SLOT_CYCLES)
        fail($sformatf("slot started %0d cycles after the previous one", cycle - previous_transfer));
      else if (!ready_dropped && cycle - previous_transfer != SLOT_CYCLES)
        fail($sformatf("slot started %0d cycles after the previous one with tone_ready high", cycle - previous_transfer));
      if (cycle - previous_transfer != SLOT_CYCLES)
        spacing_exact = 1'b0;
    end
    previous_transfer = cycle;
    ready_dropped = 1'b0;

    // first sweep figures
    if (sweep_slot == 0 && first_sweep_start < 0) begin
      first_sweep_start = cycle;
      first_sweep_chain = chain;
    end
    if (first_sweep_chain == chain && sweeps_started[chain] == 1 && sweep_slot >= 0) begin
      first_sweep_slots = sweep_slot + 1;
      if (sweep_slot == SLOTS - 1)
        first_sweep_last = cycle;
    end

    // tone generator
    tone_seen[chain] = 1'b1;
    tone_gain[chain] = gain;
    tone_first[chain] = first;
    tone_count[chain] = count;
    tone_edge[chain] = cycle;
  endfunction

  function automatic void coef_transfer(input logic [31:0] word);
    int chain;
    int gain;
    int tap;
    chain = int'(word[31:30]);
    gain = int'(word[29:28]);
    tap = int'(word[27:24]);
    coef_log.push_back(word);
    if (word[23:16] != 0)
      fail($sformatf("coefficient word %08h has nonzero bits [23:16]", word));
    if (coef_set_index == 0)
      coef_set_chain = chain;
    if (chain != coef_set_chain || gain * 16 + tap != coef_set_index)
      fail($sformatf("coefficient word %08h out of order, expected chain %0d index %0d", word, coef_set_chain, coef_set_index));
    coef_set_index = (coef_set_index + 1) % 64;
    codes[chain][gain][tap] = int'($signed(word[15:0]));
  endfunction

  // scoreboard of the slot being measured
  bit          slot_open = 1'b0;
  longint      slot_edge = 0;
  int          slot_chain = 0;
  int          slot_gain = 0;
  int          slot_first = 0;
  int          slot_count = 0;
  int          slot_shift = 20;
  int          slot_index = 0;
  int          slot_i[0:1023];
  int          slot_q[0:1023];
  int          meas_shift_setting = 20;
  logic [31:0] expected_tone[CHAINS][0:255];
  logic [31:0] expected_mirror[CHAINS][0:255];
  longint unsigned expected_residuals[CHAINS][$];
  int          slots_checked = 0;
  bit          live_check = 1'b0;

  typedef struct {
    longint      due;
    int          chain;
    int          address;
    logic [31:0] tone;
    logic [31:0] mirror;
  } bank_check_t;

  bank_check_t bank_checks[$];

  function automatic void slot_finish();
    longint sums[4];
    longint difference_i;
    longint difference_q;
    int step;
    int phase;
    int address;
    logic [31:0] tone;
    logic [31:0] mirror;
    bank_check_t entry;
    longint unsigned worst;
    for (int lane = 0; lane < slot_count; lane++) begin
      step = bin_of(slot_first + lane) & 511;
      sums = '{0, 0, 0, 0};
      for (int j = 0; j < SLOT_CYCLES; j++) begin
        phase = (step * j) % 512;
        difference_i = slot_i[j] - (j >= 512 ? slot_i[j - 512] : 0);
        difference_q = slot_q[j] - (j >= 512 ? slot_q[j - 512] : 0);
        sums[0] += difference_i * cosine[phase];
        sums[1] += difference_q * sine[phase];
        sums[2] += difference_i * sine[phase];
        sums[3] += difference_q * cosine[phase];
      end
      tone = {round_bin(sums[0] + sums[1], slot_shift), round_bin(sums[3] - sums[2], slot_shift)};
      mirror = {round_bin(sums[0] - sums[1], slot_shift), round_bin(sums[3] + sums[2], slot_shift)};
      address = slot_gain * 64 + slot_first + lane;
      expected_tone[slot_chain][address] = tone;
      expected_mirror[slot_chain][address] = mirror;
      if (live_check) begin
        entry.due = slot_edge + SLOT_CYCLES + 300;
        entry.chain = slot_chain;
        entry.address = address;
        entry.tone = tone;
        entry.mirror = mirror;
        bank_checks.push_back(entry);
      end
    end
    if (slot_index == SLOTS - 1) begin
      worst = 0;
      for (int a = 0; a < 256; a++) begin
        longint unsigned value;
        value = point_residual(expected_tone[slot_chain][a], expected_mirror[slot_chain][a]);
        if (value > worst)
          worst = value;
      end
      expected_residuals[slot_chain].push_back(worst);
    end
  endfunction

  always @(posedge clk) begin : link_side
    logic [31:0] next_rx[CHAINS];
    longint next_edge;

    // valid/ready rules
    if (rst_n && rst_n_before && !core_reset_seen) begin
      if (tone_valid_before && !tone_ready_before) begin
        if (!tone_valid)
          fail("tone_valid withdrawn before its transfer");
        else if (tone_data != tone_data_before)
          fail($sformatf("tone_data changed from %08h to %08h while stalled", tone_data_before, tone_data));
      end
      if (coef_valid_before && !coef_ready_before) begin
        if (!coef_valid)
          fail("coef_valid withdrawn before its transfer");
        else if (coef_data != coef_data_before)
          fail($sformatf("coef_data changed from %08h to %08h while stalled", coef_data_before, coef_data));
      end
    end
    if (!rst_n && !rst_n_before && cycle > 2) begin
      if (tone_valid)
        fail("tone_valid high during core reset");
      if (coef_valid)
        fail("coef_valid high during core reset");
    end

    // scoreboard samples
    if (slot_open && cycle > slot_edge) begin
      logic [31:0] word;
      word = rx_data[32 * slot_chain +: 32];
      slot_i[int'(cycle - slot_edge - 1)] = int'($signed(word[31:16]));
      slot_q[int'(cycle - slot_edge - 1)] = int'($signed(word[15:0]));
      if (cycle - slot_edge == SLOT_CYCLES) begin
        slot_open = 1'b0;
        slot_finish();
      end
    end
    if (core_reset_seen)
      slot_open = 1'b0;

    // transfers
    if (!tone_ready)
      ready_dropped = 1'b1;
    if (tone_valid && tone_ready && rst_n) begin
      if (slot_open)
        fail($sformatf("tone transfer %0d cycles into a slot", cycle - slot_edge));
      tone_transfer(tone_data);
      slot_open = 1'b1;
      slot_edge = cycle;
      slot_chain = int'(tone_data[31:30]);
      slot_gain = int'(tone_data[29:28]);
      slot_first = int'(tone_data[27:22]);
      slot_count = int'(tone_data[21:19]);
      slot_shift = meas_shift_setting;
      slot_index = sweep_slot;
      if (clipped_slot >= 0 && sweep_slot == clipped_slot && slot_chain == clipped_chain) begin
        clipped_edge = cycle;
        clipped_slot = -1;
      end
      if (lane_case_armed >= 0 && tone_data[31:19] == lane_cases[12 * lane_case_armed][31:19]) begin
        lane_case_active = lane_case_armed;
        lane_case_armed = -1;
        lane_case_edge = cycle;
      end
    end
    if (coef_valid && coef_ready && rst_n)
      coef_transfer(coef_data);

    tone_valid_before = tone_valid;
    tone_ready_before = tone_ready;
    tone_data_before = tone_data;
    coef_valid_before = coef_valid;
    coef_ready_before = coef_ready;
    coef_data_before = coef_data;
    rst_n_before = rst_n;
    core_reset_seen = 1'b0;

    // next samples
    next_edge = cycle + 1;
    for (int c = 0; c < CHAINS; c++) begin
      front_sample[c] = front_end_step(c, next_edge);
      next_rx[c] = front_sample[c];
      if (pattern_chain[c] != 0)
        next_rx[c] = pattern_sample(c, next_edge);
      if (clipped_chain == c && clipped_edge >= 0 && next_edge > clipped_edge && next_edge <= clipped_edge + SLOT_CYCLES)
        next_rx[c] = clipped_sample(next_edge);
    end
    if (lane_case_active >= 0 && next_edge > lane_case_edge && next_edge <= lane_case_edge + SLOT_CYCLES) begin
      logic [127:0] word;
      word = lane_samples[1024 * lane_case_active + int'(next_edge - lane_case_edge - 1)];
      for (int c = 0; c < CHAINS; c++)
        next_rx[c] = word[32 * c +: 32];
    end
    #(DRIVE_NS);
    rx_data = {next_rx[3], next_rx[2], next_rx[1], next_rx[0]};
  end

  // ready drivers
  int  tone_ready_mode = 0;
  int  coef_ready_mode = 0;
  bit  tone_ready_hold = 1'b0;
  bit  coef_ready_hold = 1'b0;
  int  tone_stall_left = 0;
  int  coef_stall_left = 0;
  longint forced_low_from = -1;
  longint forced_low_to = -1;

  always @(posedge clk) begin : ready_side
    logic next_tone;
    logic next_coef;
    next_tone = 1'b1;
    if (tone_ready_mode == 1) begin
      if (tone_stall_left > 0)
        tone_stall_left--;
      else if ($urandom % 512 == 0)
        tone_stall_left = 1 + int'($urandom % 400);
      next_tone = tone_stall_left == 0;
      if ($urandom % 16 == 0)
        next_tone = 1'b0;
    end
    if (cycle + 1 >= forced_low_from && cycle + 1 < forced_low_to)
      next_tone = 1'b0;
    if (tone_ready_hold)
      next_tone = 1'b0;
    next_coef = 1'b1;
    if (coef_ready_mode == 1) begin
      if (coef_stall_left > 0)
        coef_stall_left--;
      else if ($urandom % 24 == 0)
        coef_stall_left = 1 + int'($urandom % 40);
      next_coef = coef_stall_left == 0 && $urandom % 3 != 0;
    end
    if (coef_ready_hold)
      next_coef = 1'b0;
    #(DRIVE_NS);
    tone_ready = next_tone;
    coef_ready = next_coef;
  end

  // pass-through
  logic [255:0] tx_before = '0;
  bit tx_armed = 1'b0;
  bit tx_random = 1'b0;

  always @(posedge clk) begin : pass_side
    logic [255:0] next_tx;
    if (tx_armed && tx_out !== tx_before)
      fail($sformatf("tx_out %h differs from tx_in one clk earlier %h", tx_out, tx_before));
    tx_before = tx_in;
    tx_armed = 1'b1;
    next_tx = tx_in;
    if (tx_random)
      for (int w = 0; w < 8; w++)
        next_tx[32 * w +: 32] = $urandom;
    #(DRIVE_NS);
    tx_in = next_tx;
  end

  // register port rules
  logic reg_req_before = 1'b0;
  logic reg_ack_before = 1'b0;
  logic reg_rst_n_before = 1'b0;

  // The first edge is skipped, because a reset that is low from time zero acts
  // only at that edge in simulation.
  bit reg_side_armed = 1'b0;

  always @(posedge reg_clk) begin : reg_side
    if (reg_side_armed && reg_ack && !reg_ack_before && !reg_req_before)
      fail("reg_ack rose without a request");
    if (reg_side_armed && !reg_rst_n && !reg_rst_n_before && reg_ack)
      fail("reg_ack high during register reset");
    reg_req_before = reg_req;
    reg_ack_before = reg_ack;
    reg_rst_n_before = reg_rst_n;
    reg_side_armed = 1'b1;
  end

  // register master
  bit reg_lock = 1'b0;
  longint ack_edge = -1;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] result);
    longint begun;
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    begun = reg_cycle;
    result = '0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack)
        break;
      if (reg_cycle - begun > REG_TIMEOUT) begin
        fail($sformatf("no acknowledge for %s of %03h", write ? "write" : "read", address));
        break;
      end
    end
    ack_edge = cycle;
    result = reg_rdata;
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_wdata = $urandom;
    begun = reg_cycle;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack)
        break;
      if (reg_cycle - begun > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after %03h", address));
        break;
      end
    end
    reg_lock = 1'b0;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address == MEAS_SHIFT)
      meas_shift_setting = int'(data[4:0]);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, data, expected));
  endtask

  // live bank checks
  always @(posedge clk) begin : bank_side
    bank_check_t entry;
    logic [31:0] data;
    if (live_check && bank_checks.size() > 0 && bank_checks[0].due <= cycle && !reg_lock) begin
      entry = bank_checks.pop_front();
      reg_read_word(BANK_WINDOW + 12'(2 * entry.chain * 256 + entry.address), data);
      if (data !== entry.tone)
        fail($sformatf("tone bank of chain %0d word %0d is %08h, expected %08h", entry.chain, entry.address, data, entry.tone));
      reg_read_word(BANK_WINDOW + 12'((2 * entry.chain + 1) * 256 + entry.address), data);
      if (data !== entry.mirror)
        fail($sformatf("mirror bank of chain %0d word %0d is %08h, expected %08h", entry.chain, entry.address, data, entry.mirror));
      slots_checked++;
    end
  end

  task automatic drain_bank_checks();
    while (bank_checks.size() > 0)
      @(posedge clk);
    while (reg_lock)
      @(posedge clk);
  endtask

  // resets
  task automatic core_reset(input int length);
    @(posedge clk);
    #(2.3);
    rst_n = 1'b0;
    meas_shift_setting = 20;
    bank_checks.delete();
    coef_set_index = 0;
    sweep_slot = -1;
    previous_transfer = -1;
    #(0.5);
    if (tone_valid)
      fail("tone_valid does not fall at once when rst_n falls");
    if (coef_valid)
      fail("coef_valid does not fall at once when rst_n falls");
    repeat (length) @(posedge clk);
    #(3.1);
    rst_n = 1'b1;
  endtask

  task automatic wait_store_clear();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(STATUS, status);
      polls++;
    end while (status[16] && polls < 200);
    if (status[16])
      fail("store clear does not finish");
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    #(1.3);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #(2.9);
    rst_n = 1'b1;
    wait_cycles(4);
    wait_store_clear();
  endtask

  task automatic wait_done(input int chain, input int limit_us);
    logic [31:0] status;
    longint begun;
    begun = cycle;
    forever begin
      reg_read_word(STATUS, status);
      if (status[chain])
        break;
      if ((cycle - begun) * period_ns > limit_us * 1000.0) begin
        fail($sformatf("chain %0d not done after %0d us", chain, limit_us));
        break;
      end
      #(2000.0);
    end
  endtask

  task automatic write_fit_case(input int number);
    int chain;
    chain = int'(fit_case[708 * number + 0]);
    reg_write_word(STEP, fit_case[708 * number + 1]);
    for (int a = 0; a < 256; a++) begin
      reg_write_word(BANK_WINDOW + 12'(2 * chain * 256 + a), fit_case[708 * number + 4 + a]);
      reg_write_word(BANK_WINDOW + 12'((2 * chain + 1) * 256 + a), fit_case[708 * number + 260 + a]);
    end
    for (int a = 0; a < 64; a++)
      reg_write_word(STORE_WINDOW + 12'(chain * 64 + a), fit_case[708 * number + 516 + a]);
  endtask

  task automatic check_store(input int chain, input logic [31:0] words[$], input int from, input string what);
    for (int a = 0; a < 64; a++)
      reg_expect(STORE_WINDOW + 12'(chain * 64 + a), {{16{words[from + a][15]}}, words[from + a][15:0]}, what);
  endtask

  task automatic check_link_words(input int from, input logic [31:0] expected[$], input int first, input int count, input string what);
    if (coef_log.size() < from + count) begin
      fail($sformatf("%s: %0d link words, expected %0d", what, coef_log.size() - from, count));
      return;
    end
    for (int i = 0; i < count; i++)
      if (coef_log[from + i] !== expected[first + i])
        fail($sformatf("%s: link word %0d is %08h, expected %08h", what, i, coef_log[from + i], expected[first + i]));
  endtask

  // passthrough
  task automatic run_passthrough();
    tx_random = 1'b1;
    wait_cycles(40);
    start_up();
    wait_cycles(200);
    core_reset(60);
    wait_cycles(100);
    @(posedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b0;
    wait_cycles(50);
    reg_rst_n = 1'b1;
    wait_cycles(100);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(80);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(200);
  endtask

  // register map
  task automatic run_regmap();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] saved[$];
    int chain;
    start_up();

    // reset values
    reg_expect(ID, 32'h4951_4301, "ID");
    reg_expect(CONFIG, 32'(LANES), "CONFIG");
    reg_expect(START, 32'h0, "START after reset");
    reg_expect(STATUS, 32'h0, "STATUS after reset");
    reg_expect(FREEZE, 32'h0, "FREEZE after reset");
    reg_expect(MEAS_SHIFT, 32'd20, "MEAS_SHIFT after reset");
    reg_expect(STEP, 32'd64, "STEP after reset");
    reg_expect(LEVEL, 32'd2684, "LEVEL after reset");
    reg_expect(ITER_LIMIT, 32'd8, "ITER_LIMIT after reset");
    reg_expect(CAPTURE_PAGE, 32'h0, "CAPTURE_PAGE after reset");
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(RESIDUAL + 12'(c), 32'hffff_ffff, "RESIDUAL after reset");
      reg_expect(ITERATIONS + 12'(c), 32'h0, "ITERATIONS after reset");
      reg_read_word(FREEZE_POINTER + 12'(c), data);
      if (data[31:9] != 0)
        fail($sformatf("FREEZE_POINTER %0d reads %08h", c, data));
    end
    for (int a = 0; a < 64; a++)
      reg_expect(STORE_WINDOW + 12'($urandom % 256), 32'h0, "store after clear");

    // read and write, reserved bits
    reg_write_word(MEAS_SHIFT, 32'hffff_ffff);
    reg_expect(MEAS_SHIFT, 32'h1f, "MEAS_SHIFT field");
    reg_write_word(STEP, 32'hffff_ffff);
    reg_expect(STEP, 32'hff, "STEP field");
    reg_write_word(LEVEL, 32'hffff_ffff);
    reg_expect(LEVEL, 32'hffff_ffff, "LEVEL field");
    reg_write_word(ITER_LIMIT, 32'hffff_ffff);
    reg_expect(ITER_LIMIT, 32'hff, "ITER_LIMIT field");
    reg_write_word(CAPTURE_PAGE, 32'hffff_ffff);
    reg_expect(CAPTURE_PAGE, 32'h3, "CAPTURE_PAGE field");
    reg_write_word(FREEZE, 32'hffff_fff0);
    reg_expect(FREEZE, 32'h0, "FREEZE field");
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      reg_write_word(MEAS_SHIFT, value);
      reg_expect(MEAS_SHIFT, value & 32'h1f, "MEAS_SHIFT");
      value = $urandom;
      reg_write_word(STEP, value);
      reg_expect(STEP, value & 32'hff, "STEP");
      value = $urandom;
      reg_write_word(LEVEL, value);
      reg_expect(LEVEL, value, "LEVEL");
      value = $urandom;
      reg_write_word(ITER_LIMIT, value);
      reg_expect(ITER_LIMIT, value & 32'hff, "ITER_LIMIT");
      value = $urandom;
      reg_write_word(CAPTURE_PAGE, value);
      reg_expect(CAPTURE_PAGE, value & 32'h3, "CAPTURE_PAGE");
    end
    reg_write_word(MEAS_SHIFT, 32'd17);
    reg_write_word(STEP, 32'd99);
    reg_write_word(LEVEL, 32'h1234_5678);
    reg_write_word(ITER_LIMIT, 32'd5);
    reg_write_word(CAPTURE_PAGE, 32'd2);

    // read-only and unmapped addresses
    reg_write_word(ID, 32'h0);
    reg_write_word(CONFIG, 32'hffff_ffff);
    for (int c = 0; c < CHAINS; c++) begin
      reg_write_word(RESIDUAL + 12'(c), 32'h0);
      reg_write_word(ITERATIONS + 12'(c), 32'hff);
    end
    reg_expect(ID, 32'h4951_4301, "ID after write");
    reg_expect(CONFIG, 32'(LANES), "CONFIG after write");
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(RESIDUAL + 12'(c), 32'hffff_ffff, "RESIDUAL after write");
      reg_expect(ITERATIONS + 12'(c), 32'h0, "ITERATIONS after write");
    end
    foreach (saved[i]) saved.delete();
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h002;
        1: address = 12'h003;
        2: address = 12'h007;
        3: address = 12'h00D;
        4: address = 12'h00E;
        5: address = 12'h00F;
        6: address = 12'h01C;
        7: address = 12'h01F;
        8: address = 12'h0FF;
        default: address = i < 24 ? 12'h020 + 12'($urandom % 224) : 12'h400 + 12'($urandom % 1024);
      endcase
      reg_write_word(address, $urandom | 32'h1);
      reg_expect(address, 32'h0, "unmapped address");
    end
    reg_expect(MEAS_SHIFT, 32'd17, "MEAS_SHIFT after unmapped writes");
    reg_expect(STEP, 32'd99, "STEP after unmapped writes");
    reg_expect(LEVEL, 32'h1234_5678, "LEVEL after unmapped writes");
    reg_expect(ITER_LIMIT, 32'd5, "ITER_LIMIT after unmapped writes");
    reg_expect(CAPTURE_PAGE, 32'd2, "CAPTURE_PAGE after unmapped writes");
    reg_expect(START, 32'h0, "START after unmapped writes");
    reg_expect(FREEZE, 32'h0, "FREEZE after unmapped writes");

    // store and banks while idle
    for (int i = 0; i < 48; i++) begin
      logic [7:0] address;
      address = 8'($urandom);
      value = $urandom;
      reg_write_word(STORE_WINDOW + 12'(address), value);
      reg_expect(STORE_WINDOW + 12'(address), {{16{value[15]}}, value[15:0]}, "store word");
    end
    for (int i = 0; i < 64; i++) begin
      logic [10:0] address;
      address = 11'($urandom);
      value = $urandom;
      reg_write_word(BANK_WINDOW + 12'(address), value);
      reg_expect(BANK_WINDOW + 12'(address), value, "bank word");
      reg_write_word(12'h400 + 12'(address[9:0]), ~value);
      reg_expect(BANK_WINDOW + 12'(address), value, "bank word after a write at 0x400");
    end

    // capture window of chains that are not frozen
    for (int i = 0; i < 8; i++)
      reg_expect(CAPTURE_WINDOW + 12'($urandom % 512), 32'h0, "capture of a chain that is not frozen");

    // queue, pending, ignored starts, lowest chain first, write drops
    reg_write_word(STORE_WINDOW + 12'(3 * 64 + 5), 32'h0000_1357);
    reg_write_word(BANK_WINDOW + 12'(0 * 256 + 7), 32'h2468_ace0);
    reg_write_word(FREEZE, 32'hf);
    reg_expect(STATUS, 32'h0000_0f00, "STATUS with every chain frozen");
    coef_ready_hold = 1'b1;
    coef_log.delete();
    reg_write_word(START, 32'h0000_0020);
    wait_cycles(20);
    reg_expect(FREEZE, 32'hd, "FREEZE after queuing chain 1");
    reg_write_word(START, 32'h0000_00c0);
    reg_write_word(START, 32'h0000_0060);
    reg_read_word(START, data);
    if (data[7:6] != 2'b11 || data[3:0] != 0)
      fail($sformatf("START pending bits read %08h, expected FIT pending on chains 2 and 3", data));
    reg_read_word(STATUS, data);
    if (data[7:4] != 4'b1110 || !data[17] || data[19:18] != 2'd1 || data[11:8] != 4'b0001)
      fail($sformatf("STATUS during a stalled FIT reads %08h", data));
    reg_write_word(STORE_WINDOW + 12'(3 * 64 + 5), 32'h0000_7777);
    reg_write_word(BANK_WINDOW + 12'(0 * 256 + 7), 32'h1111_1111);
    reg_expect(STORE_WINDOW + 12'(3 * 64 + 5), 32'h0000_1357, "store word written while busy");
    reg_expect(BANK_WINDOW + 12'(0 * 256 + 7), 32'h2468_ace0, "bank word written while busy");
    coef_ready_hold = 1'b0;
    wait_done(3, 800);
    reg_expect(START, 32'h0, "START after the FITs");
    reg_read_word(STATUS, data);
    if (data[3:0] != 4'b1110 || data[7:4] != 0 || data[17])
      fail($sformatf("STATUS after the FITs reads %08h", data));
    if (coef_log.size() != 192)
      fail($sformatf("%0d link words for three FITs, expected 192", coef_log.size()));
    else
      for (int i = 0; i < 192; i++)
        if (int'(coef_log[i][31:30]) != 1 + i / 64)
          fail($sformatf("link word %0d is for chain %0d, expected chain %0d", i, coef_log[i][31:30], 1 + i / 64));
    reg_write_word(STATUS, 32'h0000_0004);
    reg_read_word(STATUS, data);
    if (data[3:0] != 4'b1010)
      fail($sformatf("DONE after clearing chain 2 reads %01h", data[3:0]));
    reg_write_word(STATUS, 32'hffff_ffff);
    reg_read_word(STATUS, data);
    if (data[3:0] != 0 || data[15:12] != 0)
      fail($sformatf("STATUS after clearing DONE reads %08h", data));
    reg_expect(FREEZE, 32'h1, "FREEZE after the FITs");
    reg_expect(STEP, 32'd99, "STEP after the FITs");
  endtask

  // fit
  task automatic run_fit();
    logic [31:0] expected[$];
    int chain;
    int from;
    longint unsigned worst;
    $readmemh("tests/cases/fit_case_0.hex", fit_case, 0, 707);
    $readmemh("tests/cases/fit_case_1.hex", fit_case, 708, 1415);
    $readmemh("tests/cases/fit_case_2.hex", fit_case, 1416, 2123);
    $readmemh("tests/cases/fit_case_3.hex", fit_case, 2124, 2831);
    $readmemh("tests/cases/fit_case_4.hex", fit_case, 2832, 3539);
    $readmemh("tests/cases/fit_case_5.hex", fit_case, 3540, 4247);
    start_up();
    for (int number = 0; number < 6; number++) begin
      chain = int'(fit_case[708 * number + 0]);
      worst = 0;
      for (int a = 0; a < 256; a++) begin
        longint unsigned value;
        value = point_residual(fit_case[708 * number + 4 + a], fit_case[708 * number + 260 + a]);
        if (value > worst)
          worst = value;
      end
      if (worst != longint'(fit_case[708 * number + 3]))
        fail($sformatf("bench residual %0d of fit case %0d differs from the model's %0d", worst, number, fit_case[708 * number + 3]));
      write_fit_case(number);
      for (int a = 0; a < 16; a++) begin
        int address;
        address = int'($urandom % 256);
        reg_expect(BANK_WINDOW + 12'(2 * chain * 256 + address), fit_case[708 * number + 4 + address], "tone bank word");
        reg_expect(BANK_WINDOW + 12'((2 * chain + 1) * 256 + address), fit_case[708 * number + 260 + address], "mirror bank word");
      end
      expected.delete();
      for (int i = 0; i < 64; i++)
        expected.push_back(fit_case[708 * number + 580 + i]);
      from = coef_log.size();
      reg_write_word(START, 32'(1 << (4 + chain)));
      wait_done(chain, 400);
      check_link_words(from, expected, 0, 64, $sformatf("fit case %0d", number));
      if (coef_log.size() != from + 64)
        fail($sformatf("fit case %0d sent %0d link words", number, coef_log.size() - from));
      check_store(chain, expected, 0, $sformatf("store after fit case %0d", number));
      reg_expect(RESIDUAL + 12'(chain), 32'hffff_ffff, "RESIDUAL after a FIT");
      reg_write_word(STATUS, 32'hf);
    end
  endtask

  // lanes
  task automatic run_lanes();
    int order[4];
    int number;
    int chain;
    int gain;
    int first;
    int count;
    int shift;
    int slot;
    logic [31:0] data;
    $readmemh("tests/cases/lane_cases.hex", lane_cases);
    $readmemh("tests/cases/lane_samples_0.hex", lane_samples, 0, 1023);
    $readmemh("tests/cases/lane_samples_1.hex", lane_samples, 1024, 2047);
    $readmemh("tests/cases/lane_samples_2.hex", lane_samples, 2048, 3071);
    $readmemh("tests/cases/lane_samples_3.hex", lane_samples, 3072, 4095);
    start_up();
    live_check = 1'b1;

    // the cases in the order of their slots
    order = '{0, 2, 1, 3};
    for (int i = 0; i < 4; i++) begin
      number = order[i];
      chain = int'(lane_cases[12 * number][31:30]);
      gain = int'(lane_cases[12 * number][29:28]);
      first = int'(lane_cases[12 * number][27:22]);
      count = int'(lane_cases[12 * number][21:19]);
      shift = int'(lane_cases[12 * number][4:0]);
      slot = gain * SLOTS_PER_GAIN + first / LANES;
      if (count != int'(lane_cases[12 * number + 1]))
        fail($sformatf("lane case %0d count words disagree", number));
      if (i > 0) begin
        core_reset(20);
        wait_store_clear();
      end
      reg_write_word(MEAS_SHIFT, 32'(shift));
      reg_write_word(ITER_LIMIT, 32'd1);
      lane_case_armed = number;
      lane_case_active = -1;
      reg_write_word(START, 32'(1 << chain));
      while (lane_case_active != number || cycle < lane_case_edge + SLOT_CYCLES + 300)
        @(posedge clk);
      for (int lane = 0; lane < count; lane++) begin
        reg_expect(BANK_WINDOW + 12'(2 * chain * 256 + gain * 64 + first + lane), lane_cases[12 * number + 2 + lane],
                   $sformatf("lane case %0d tone of lane %0d", number, lane));
        reg_expect(BANK_WINDOW + 12'((2 * chain + 1) * 256 + gain * 64 + first + lane), lane_cases[12 * number + 7 + lane],
                   $sformatf("lane case %0d mirror of lane %0d", number, lane));
      end
      drain_bank_checks();
      lane_case_active = -1;
    end
    $display("lanes: %0d slot results checked against the bench's lane sums", slots_checked);
  endtask

  // closed loop
  task automatic run_workload();
    logic [31:0] expected[$];
    logic [31:0] data;
    int chain;
    int base;
    int limit;
    int iterations;
    int words;
    logic [31:0] status;
    chain = 1;
    tx_random = 1'b1;
    start_up();
    limit = int'(loop_case[2]);
    base = 6 + chain * (3 + 65 * limit);
    reg_write_word(STEP, loop_case[0]);
    reg_write_word(LEVEL, loop_case[1]);
    reg_write_word(ITER_LIMIT, loop_case[2]);
    reg_write_word(MEAS_SHIFT, loop_case[3]);
    live_check = 1'b1;
    reg_write_word(START, 32'(1 << chain));
    wait_done(chain, 4000);
    drain_bank_checks();

    // outcome
    iterations = int'(loop_case[base][7:0]);
    words = int'(loop_case[base + 2]);
    reg_expect(ITERATIONS + 12'(chain), 32'(iterations), "ITERATIONS after the loop");
    reg_expect(RESIDUAL + 12'(chain), loop_case[base + 1], "RESIDUAL after the loop");
    if (!loop_case[base][8])
      fail("the loop case does not converge on this chain");
    if (loop_case[base + 1] >= loop_case[1])
      fail("the loop's last residual is not below LEVEL");
    if (sweeps_started[chain] != iterations)
      fail($sformatf("%0d sweeps for %0d iterations", sweeps_started[chain], iterations));
    if (expected_residuals[chain].size() != iterations)
      fail($sformatf("%0d finished sweeps for %0d iterations", expected_residuals[chain].size(), iterations));
    for (int i = 0; i < expected_residuals[chain].size() && i < limit; i++)
      if (expected_residuals[chain][i] != longint'(loop_case[base + 3 + i]))
        fail($sformatf("residual of sweep %0d is %0d from the measured samples, %0d in the model", i + 1,
                       expected_residuals[chain][i], loop_case[base + 3 + i]));
    for (int i = 0; i < words; i++)
      expected.push_back(loop_case[base + 3 + limit + i]);
    if (coef_log.size() != words)
      fail($sformatf("%0d link words in the loop, expected %0d", coef_log.size(), words));
    check_link_words(0, expected, 0, words, "loop");
    check_store(chain, expected, words - 64, "store after the loop");
    reg_read_word(STATUS, status);
    if (status[7:4] != 0 || status[17])
      fail($sformatf("STATUS after the loop reads %08h", status));
    $display("workload: %0d iterations, residual %0d, %0d slot results checked", iterations, loop_case[base + 1], slots_checked);
    if (first_sweep_last < 0 || first_sweep_slots != SLOTS)
      fail($sformatf("first sweep has %0d slots", first_sweep_slots));
    $display("FIGURE sweep_cycles %0d", first_sweep_last + SLOT_CYCLES - first_sweep_start);
    $display("FIGURE sweep_slots %0d", first_sweep_slots);
  endtask

  // back-pressure on both links
  task automatic run_links();
    logic [31:0] expected[$];
    int chain;
    int from;
    longint boundary;
    $readmemh("tests/cases/fit_case_1.hex", fit_case, 708, 1415);
    start_up();
    chain = int'(fit_case[708 + 0]);
    write_fit_case(1);
    reg_write_word(MEAS_SHIFT, 32'd22);
    for (int i = 0; i < 64; i++)
      expected.push_back(fit_case[708 + 580 + i]);

    // FIT under back-pressure
    coef_ready_mode = 1;
    from = coef_log.size();
    reg_write_word(START, 32'(1 << (4 + chain)));
    wait_done(chain, 400);
    check_link_words(from, expected, 0, 64, "FIT under back-pressure");

    // loop: alignment words, then slots under stalls
    reg_write_word(ITER_LIMIT, 32'd1);
    live_check = 1'b1;
    tone_ready_mode = 1;
    from = coef_log.size();
    reg_write_word(START, 32'(1 << chain));
    while (sweep_slot < 1 || sweep_chain != chain)
      @(posedge clk);
    check_link_words(from, expected, 0, 64, "alignment words under back-pressure");

    // clipped full-scale tone in slot 2, the slot boundary after it held from 64 before to 700 after
    clipped_chain = chain;
    clipped_frequency = 2 * LANES + 1;
    clipped_slot = 2;
    while (sweep_slot < 2)
      @(posedge clk);
    boundary = previous_transfer + SLOT_CYCLES;
    forced_low_from = boundary - 64;
    forced_low_to = boundary + 700;
    while (sweep_slot < 10)
      @(posedge clk);
    wait_cycles(SLOT_CYCLES + 400);
    drain_bank_checks();
    if (slots_checked < 9)
      fail($sformatf("only %0d slots checked under stalls", slots_checked));
    $display("links: %0d slots checked, %0d link words", slots_checked, coef_log.size());
  endtask

  // resets in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    longint quiet_from;
    int words;
    int chain;
    start_up();

    // core reset during a sweep, then a write in the first cycle after it
    reg_write_word(STORE_WINDOW + 12'(0 * 64 + 3), 32'h0000_1234);
    reg_write_word(STEP, 32'd99);
    reg_write_word(ITER_LIMIT, 32'd1);
    live_check = 1'b1;
    reg_write_word(START, 32'h1);
    while (sweep_slot < 2)
      @(posedge clk);
    wait_cycles(300);
    drain_bank_checks();
    live_check = 1'b0;
    core_reset(40);
    reg_write_word(LEVEL, 32'h00c0_ffee);
    reg_expect(LEVEL, 32'h00c0_ffee, "LEVEL written in the first cycle after a core reset");
    reg_expect(STEP, 32'd64, "STEP after a core reset");
    reg_expect(START, 32'h0, "START after a core reset");
    wait_store_clear();
    reg_read_word(STATUS, status);
    if (status[7:4] != 0 || status[17] || status[3:0] != 0)
      fail($sformatf("STATUS after a core reset during a sweep reads %08h", status));
    reg_expect(RESIDUAL, 32'hffff_ffff, "RESIDUAL after a core reset");
    reg_expect(STORE_WINDOW + 12'(3), 32'h0, "store word after a core reset");
    quiet_from = cycle;
    while (cycle < quiet_from + 3000) begin
      if (tone_valid)
        fail("tone_valid after a core reset that dropped the loop");
      @(posedge clk);
    end

    // core reset during a coefficient send, then a store write in the first cycle after it
    $display("resets: core reset during a send");
    for (int t = 0; t < 16; t++)
      reg_write_word(STORE_WINDOW + 12'(2 * 64 + t), 32'(t * 97 + 5));
    coef_ready_mode = 1;
    words = coef_log.size();
    reg_write_word(START, 32'h0000_0040);
    while (coef_log.size() < words + 10)
      @(posedge clk);
    coef_ready_hold = 1'b1;
    while (!coef_valid)
      @(posedge clk);
    wait_cycles(5);
    core_reset(25);
    reg_write_word(STORE_WINDOW + 12'(2 * 64 + 1), 32'h0000_4321);
    reg_read_word(STATUS, status);
    coef_ready_hold = 1'b0;
    words = coef_log.size();
    wait_store_clear();
    if (status[16])
      reg_expect(STORE_WINDOW + 12'(2 * 64 + 1), 32'h0, "store word written during the clear after a core reset");
    for (int t = 0; t < 16; t++)
      reg_expect(STORE_WINDOW + 12'(2 * 64 + t), 32'h0, "store after a core reset during a send");
    wait_cycles(2000);
    if (coef_log.size() != words)
      fail($sformatf("%0d link words after a core reset during a send", coef_log.size() - words));
    reg_read_word(STATUS, status);
    if (status[3:0] != 0 || status[7:4] != 0)
      fail($sformatf("STATUS after a core reset during a send reads %08h", status));
    coef_ready_mode = 0;

    // core reset while a tone word waits on tone_ready
    $display("resets: core reset while a tone word waits");
    words = tone_log_edge.size();
    reg_write_word(START, 32'h1);
    while (tone_log_edge.size() == words)
      @(posedge clk);
    tone_ready_hold = 1'b1;
    while (!tone_valid)
      @(posedge clk);
    wait_cycles(20);
    core_reset(12);
    tone_ready_hold = 1'b0;
    wait_store_clear();
    quiet_from = cycle;
    while (cycle < quiet_from + 1500) begin
      if (tone_valid)
        fail("tone_valid after a core reset that met a waiting tone word");
      @(posedge clk);
    end

    // core reset around the end of a slot
    $display("resets: core reset around the end of a slot");
    chain = 2;
    for (int offset = -3; offset <= 12; offset++) begin
      logic [31:0] marker;
      logic [31:0] held[2 * LANES];
      longint target;
      for (int lane = 0; lane < LANES; lane++) begin
        marker = 32'h5107_0000 + 32'(16 * (offset + 3) + lane);
        reg_write_word(BANK_WINDOW + 12'(2 * chain * 256 + lane), marker);
        reg_write_word(BANK_WINDOW + 12'((2 * chain + 1) * 256 + lane), ~marker);
        expected_tone[chain][lane] = marker;
        expected_mirror[chain][lane] = ~marker;
      end

      words = tone_log_edge.size();
      reg_write_word(START, 32'(1 << chain));
      while (tone_log_edge.size() == words)
        @(posedge clk);
      target = tone_log_edge[words] + SLOT_CYCLES + offset;
      while (cycle < target) begin
        @(posedge clk);
        #(1.0);
      end
      core_reset(10);
      wait_store_clear();

      // A reset that meets the readout can leave the first lanes' words written
      // and not the others, so each word is either its old value or the slot's result.
      for (int lane = 0; lane < LANES; lane++) begin
        marker = 32'h5107_0000 + 32'(16 * (offset + 3) + lane);
        reg_read_word(BANK_WINDOW + 12'(2 * chain * 256 + lane), held[2 * lane]);
        reg_read_word(BANK_WINDOW + 12'((2 * chain + 1) * 256 + lane), held[2 * lane + 1]);
        if (held[2 * lane] !== marker && held[2 * lane] !== expected_tone[chain][lane])
          fail($sformatf("tone bank word %0d is %08h after a core reset %0d cycles from the end of its slot", lane,
                         held[2 * lane], offset));
        if (held[2 * lane + 1] !== ~marker && held[2 * lane + 1] !== expected_mirror[chain][lane])
          fail($sformatf("mirror bank word %0d is %08h after a core reset %0d cycles from the end of its slot", lane,
                         held[2 * lane + 1], offset));
      end

      // new loop on the same chain
      words = tone_log_edge.size();
      reg_write_word(START, 32'(1 << chain));
      while (tone_log_edge.size() == words)
        @(posedge clk);
      while (cycle < tone_log_edge[words] + 400)
        @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        reg_expect(BANK_WINDOW + 12'(2 * chain * 256 + lane), held[2 * lane],
                   $sformatf("tone bank word %0d early in the first slot after a core reset at offset %0d", lane, offset));
        reg_expect(BANK_WINDOW + 12'((2 * chain + 1) * 256 + lane), held[2 * lane + 1],
                   $sformatf("mirror bank word %0d early in the first slot after a core reset at offset %0d", lane, offset));
      end
      core_reset(10);
      wait_store_clear();
    end

    // core reset at every offset of a crossing read and write
    $display("resets: core reset across an access");
    for (int offset = -3; offset < 24; offset++) begin
      logic [31:0] result;
      bit reset_first;
      reg_write_word(STEP, 32'd99);
      reset_first = offset < 0;
      fork
        begin
          if (reset_first)
            wait_cycles(-offset);
          if (offset % 2 == 0)
            reg_read_word(STEP, result);
          else
            reg_write_word(LEVEL, 32'h5a5a_0000 + 32'(offset + 3));
        end
        begin
          if (!reset_first) begin
            @(posedge reg_req);
            wait_cycles(offset);
          end
          core_reset(4);
        end
      join
      wait_store_clear();
      if (offset % 2 == 0) begin
        if (result !== 32'd99 && result !== 32'd64)
          fail($sformatf("read across a core reset at offset %0d returned %08h", offset, result));
        if (reset_first && result !== 32'd64)
          fail($sformatf("read raised during a core reset returned %08h, expected the reset value", result));
      end else begin
        reg_read_word(LEVEL, data);
        if (data !== 32'h5a5a_0000 + 32'(offset + 3) && data !== 32'd2684)
          fail($sformatf("write across a core reset at offset %0d left LEVEL %08h", offset, data));
        if (reset_first && data !== 32'h5a5a_0000 + 32'(offset + 3))
          fail($sformatf("write raised during a core reset left LEVEL %08h", data));
      end
    end

    // register reset during a stalled bank read or a write, then an access in the first cycle after it
    $display("resets: register reset during an access");
    reg_write_word(ITER_LIMIT, 32'd5);
    for (int a = 0; a < 8; a++)
      reg_write_word(BANK_WINDOW + 12'(a), 32'h0bad_0000 + 32'(a));
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] old_limit;
      logic [31:0] new_limit;
      reg_read_word(ITER_LIMIT, old_limit);
      new_limit = 32'(8 + offset);
      $display("resets: register reset %0d reg_clk cycles into an access at %0.3f us", offset, $realtime / 1000.0);
      reg_write_word(START, 32'h0000_0010);
      wait_cycles(20);
      @(posedge reg_clk);
      #(DRIVE_NS);
      reg_lock = 1'b1;
      reg_req = 1'b1;
      reg_write = offset % 2;
      reg_addr = offset % 2 ? ITER_LIMIT : BANK_WINDOW + 12'(offset % 8);
      reg_wdata = new_limit;
      repeat (offset) @(posedge reg_clk);
      #(DRIVE_NS);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (3) @(posedge reg_clk);
      #(DRIVE_NS);
      reg_rst_n = 1'b1;
      reg_lock = 1'b0;
      reg_write_word(LEVEL, 32'h7e57_0000 + 32'(offset));
      reg_expect(LEVEL, 32'h7e57_0000 + 32'(offset), "LEVEL written in the first cycle after a register reset");
      reg_read_word(ITER_LIMIT, data);
      if (offset % 2 == 0 && data !== old_limit)
        fail($sformatf("ITER_LIMIT reads %08h after an abandoned bank read, expected %08h", data, old_limit));
      if (offset % 2 == 1 && data !== old_limit && data !== new_limit)
        fail($sformatf("ITER_LIMIT reads %08h after an abandoned write", data));
      reg_expect(BANK_WINDOW + 12'(offset % 8), 32'h0bad_0000 + 32'(offset % 8), "bank word after a register reset");
      wait_done(0, 400);
      reg_write_word(STATUS, 32'hf);
    end
  endtask

  // capture reads and freeze rules
  task automatic check_capture(input int chain, input int reads, input string what);
    logic [31:0] pointer;
    logic [31:0] newest;
    logic [31:0] data;
    longint newest_edge;
    int address;
    int phase;
    reg_write_word(CAPTURE_PAGE, 32'(chain));
    reg_read_word(FREEZE_POINTER + 12'(chain), pointer);
    reg_read_word(CAPTURE_WINDOW + 12'((pointer - 1) % 512), newest);
    newest_edge = cycle - longint'((14'(cycle) - newest[29:16]) & 14'h3fff);
    if (newest !== pattern_sample(chain, newest_edge) || cycle - newest_edge > 12000) begin
      fail($sformatf("%s: newest capture word %08h of chain %0d at %03h is no recent sample", what, newest, chain, (pointer - 1) % 512));
      return;
    end
    phase = int'((newest_edge - first_sample_edge - longint'(pointer) + 1) % 512);
    if (phase < 0)
      phase += 512;
    if (phase >= 256)
      phase -= 512;
    if (phase != 0)
      fail($sformatf("%s: capture address %03h of chain %0d holds the sample of edge %0d, %0d edges from the one that the reset release puts there",
                     what, (pointer - 1) % 512, chain, newest_edge, phase));
    for (int i = 0; i < reads; i++) begin
      int age;
      age = i == 0 ? 511 : int'($urandom % 512);
      address = int'((pointer - 1 - age) % 512);
      reg_read_word(CAPTURE_WINDOW + 12'(address), data);
      if (data !== pattern_sample(chain, newest_edge - age))
        fail($sformatf("%s: capture word %03h of chain %0d is %08h, expected %08h", what, address, chain, data,
                       pattern_sample(chain, newest_edge - age)));
    end
  endtask

  task automatic run_capture();
    logic [31:0] status;
    logic [31:0] data;
    for (int c = 0; c < CHAINS; c++)
      pattern_chain[c] = 1;
    start_up();

    // a freeze written for a busy chain waits until the chain is idle
    coef_ready_hold = 1'b1;
    reg_write_word(START, 32'h0000_0010);
    wait_cycles(50);
    reg_write_word(FREEZE, 32'h1);
    reg_expect(FREEZE, 32'h1, "FREEZE request of a busy chain");
    reg_read_word(STATUS, status);
    if (status[11:8] != 0)
      fail($sformatf("chain 0 frozen while its FIT is active, STATUS %08h", status));
    reg_write_word(CAPTURE_PAGE, 32'h0);
    reg_expect(CAPTURE_WINDOW + 12'(17), 32'h0, "capture of a busy chain");
    coef_ready_hold = 1'b0;
    wait_done(0, 400);
    reg_read_word(STATUS, status);
    if (status[11:8] != 4'b0001)
      fail($sformatf("chain 0 not frozen after its FIT, STATUS %08h", status));
    check_capture(0, 40, "frozen after a FIT");
    wait_cycles(2000);
    check_capture(0, 16, "still frozen");

    // capture reads during a sweep of another chain and of the same chain
    reg_write_word(FREEZE, 32'h2);
    reg_expect(CAPTURE_WINDOW + 12'(5), 32'h0, "capture of chain 0 after unfreezing");
    reg_write_word(ITER_LIMIT, 32'd1);
    reg_write_word(FREEZE, 32'hb);
    live_check = 1'b1;
    reg_write_word(START, 32'h1);
    wait_cycles(20);
    reg_expect(FREEZE, 32'ha, "FREEZE after queuing a loop on chain 0");
    while (sweep_slot < 1)
      @(posedge clk);
    check_capture(1, 48, "chain 1 during a sweep of chain 0");
    check_capture(3, 48, "chain 3 during a sweep of chain 0");
    reg_write_word(FREEZE, 32'hb);
    reg_read_word(STATUS, status);
    if (status[11:8] != 4'b1010)
      fail($sformatf("FROZEN during a sweep of chain 0 reads %01h", status[11:8]));
    reg_write_word(CAPTURE_PAGE, 32'h0);
    for (int i = 0; i < 24; i++)
      reg_expect(CAPTURE_WINDOW + 12'($urandom % 512), 32'h0, "capture of the chain being swept");
    check_capture(1, 32, "chain 1 later in the sweep");
    check_capture(3, 32, "chain 3 later in the sweep");
    while (slots_checked < 24)
      @(posedge clk);
    drain_bank_checks();
    $display("capture: %0d slot results checked during capture reads", slots_checked);
  endtask

  // register accesses that wait for a memory
  task automatic run_stalls();
    logic [31:0] data;
    logic [31:0] marker[$];
    int where[$];
    int reads;
    int words;
    int chain;
    start_up();

    // bank reads of chain 0 while a FIT on chain 0 fetches from the same banks
    $display("stalls: bank reads during a FIT");
    for (int i = 0; i < 16; i++) begin
      where.push_back((i % 2) * 256 + 16 * i + int'($urandom % 16));
      marker.push_back($urandom);
      reg_write_word(BANK_WINDOW + 12'(where[i]), marker[i]);
    end
    reg_write_word(START, 32'h0000_0010);
    reads = 0;
    do begin
      for (int i = 0; i < 16; i++) begin
        reg_read_word(BANK_WINDOW + 12'(where[i]), data);
        reads++;
        if (data !== marker[i])
          fail($sformatf("bank word %03h read during a FIT is %08h, expected %08h", where[i], data, marker[i]));
      end
      reg_read_word(STATUS, data);
    end while (!data[0] && reads < 4000);
    if (!data[0])
      fail("FIT on chain 0 not done after the bank reads");
    reg_write_word(STATUS, 32'hf);
    $display("stalls: %0d bank reads during the FIT", reads);

    // a store read raised at the release of a core reset waits for the clear and returns 0
    $display("stalls: store read during the clear");
    reg_write_word(STORE_WINDOW + 12'(64 + 3), 32'h0000_2345);
    reg_expect(STORE_WINDOW + 12'(64 + 3), 32'h0000_2345, "store word before a core reset");
    core_reset(20);
    reg_read_word(STORE_WINDOW + 12'(64 + 3), data);
    if (data !== 32'h0)
      fail($sformatf("store read raised at the release of a core reset returned %08h, expected 0", data));
    if (ack_edge - first_sample_edge < 256)
      fail($sformatf("store read acknowledged %0d cycles after the core reset ended, inside the 256-cycle clear",
                     ack_edge - first_sample_edge));
    reg_read_word(STATUS, data);
    if (data[16])
      fail("STATUS.CLEARING still set after a store read that waited for the clear");

    // register reset while a store read waits for the clear, then an access in the first register cycle after it
    $display("stalls: register reset during a stalled store read");
    for (int round = 0; round < 4; round++) begin
      logic [31:0] value;
      value = 32'h5e1f_0000 + 32'(round);
      core_reset(20);
      @(posedge reg_clk);
      #(DRIVE_NS);
      reg_lock = 1'b1;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = STORE_WINDOW + 12'(64 + round);
      repeat (8 + 12 * round) @(posedge reg_clk);
      #(DRIVE_NS);
      if (reg_ack)
        fail("store read acknowledged while the clear runs");
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (3) @(posedge reg_clk);
      #(DRIVE_NS);
      reg_rst_n = 1'b1;
      reg_lock = 1'b0;
      if (round % 2 == 0) begin
        reg_write_word(LEVEL, value);
        reg_expect(LEVEL, value, "LEVEL written in the first cycle after a register reset during a stalled read");
      end else begin
        reg_expect(ID, 32'h4951_4301, "ID read in the first cycle after a register reset during a stalled read");
      end
      reg_expect(STORE_WINDOW + 12'(64 + round), 32'h0, "store word after the clear");
    end

    // bank reads of a slot's words from before its result writes until after them
    $display("stalls: bank reads around the result writes of slots");
    chain = 2;
    reg_write_word(ITER_LIMIT, 32'd1);
    for (int a = 0; a < 12 * LANES; a++) begin
      reg_write_word(BANK_WINDOW + 12'(2 * chain * 256 + a), 32'h7a00_0000 + 32'(a));
      reg_write_word(BANK_WINDOW + 12'((2 * chain + 1) * 256 + a), 32'h3b00_0000 + 32'(a));
    end
    words = tone_log_edge.size();
    reg_write_word(START, 32'(1 << chain));
    for (int slot = 0; slot < 12; slot++) begin
      int address;
      int mirror;
      bit fresh;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen[$];
      address = slot * LANES + slot % LANES;
      mirror = slot % 2;
      old_value = (mirror == 1 ? 32'h3b00_0000 : 32'h7a00_0000) + 32'(address);
      while (tone_log_edge.size() <= words + slot)
        @(posedge clk);
      while (cycle < tone_log_edge[words + slot] + SLOT_CYCLES - 4 + slot)
        @(posedge clk);
      while (cycle < tone_log_edge[words + slot] + SLOT_CYCLES + 60) begin
        reg_read_word(BANK_WINDOW + 12'((2 * chain + mirror) * 256 + address), data);
        seen.push_back(data);
      end
      new_value = mirror == 1 ? expected_mirror[chain][address] : expected_tone[chain][address];
      fresh = 1'b0;
      foreach (seen[i]) begin
        if (seen[i] === new_value)
          fresh = 1'b1;
        else if (seen[i] !== old_value || fresh)
          fail($sformatf("read %0d of bank word %0d of slot %0d is %08h, expected %08h or then %08h", i, address, slot,
                         seen[i], old_value, new_value));
      end
      if (!fresh)
        fail($sformatf("bank word %0d never returned the result of slot %0d", address, slot));
    end
    core_reset(10);
    wait_store_clear();
  endtask

  // watchdog and dispatch
  initial begin
    real limit_us;
    void'($urandom(32'h1c0de));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_front_end();
    case (test)
      "workload": limit_us = 3000.0;
      "lanes": limit_us = 2000.0;
      "resets": limit_us = 3000.0;
      "fit": limit_us = 5000.0;
      default: limit_us = 1500.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us in run %s", limit_us, test));
        finish_run();
      end
    join_none
    case (test)
      "workload": begin void'($urandom(11)); run_workload(); end
      "lanes": begin void'($urandom(12)); run_lanes(); end
      "fit": begin void'($urandom(13)); run_fit(); end
      "links": begin void'($urandom(14)); run_links(); end
      "resets": begin void'($urandom(15)); run_resets(); end
      "capture": begin void'($urandom(16)); run_capture(); end
      "regmap": begin void'($urandom(17)); run_regmap(); end
      "passthrough": begin void'($urandom(19)); run_passthrough(); end
      "stalls": begin void'($urandom(20)); run_stalls(); end
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
