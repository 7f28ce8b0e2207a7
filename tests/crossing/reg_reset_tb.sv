`timescale 1ns/1ps

module reg_reset_tb;

  localparam real CLK_PERIOD = 8.138;
  localparam real REG_PERIOD = 20.0;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int SETTLE_CYCLES = 16;
  localparam int LOG_SIZE = 1 << 16;
  localparam int DELAY_SETS = 3;
  localparam int PATTERNS = 3;
  localparam int PHASES = 2;

  localparam int ABANDONED = 0;
  localparam int ACKNOWLEDGED = 1;
  localparam int TIMED_OUT = 2;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic realign = 1'b0;
  real reg_phase = 3.3;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The low phase of reg_clk is stretched at the start of a trial, so that every trial sees reg_clk at the
  // same phase to clk and the reset offset alone moves between trials.
  always begin
    #(REG_PERIOD / 2.0);
    if (realign) begin
      @(posedge clk);
      #(reg_phase);
      realign = 1'b0;
    end
    reg_clk = 1'b1;
    #(REG_PERIOD / 2.0);
    reg_clk = 1'b0;
  end

  // resets as at the top level
  logic rst_n;
  logic reg_rst_n;
  logic core_rst_n;
  logic reg_domain_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (reg_domain_rst_n)
  );

  // register master
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // crossing nets, register side
  logic        port_req;
  logic        port_tag;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic        port_ack_tag;
  logic [31:0] port_rdata;
  logic        port_idle;
  logic        port_core_rst_n;

  // crossing nets, core side
  logic        bridge_req;
  logic        bridge_tag;
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_ack_tag;
  logic [31:0] bridge_rdata;
  logic        bridge_idle;

  // core access interface
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_domain_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cross_req     (port_req),
    .cross_tag     (port_tag),
    .cross_write   (port_write),
    .cross_addr    (port_addr),
    .cross_wdata   (port_wdata),
    .cross_ack     (port_ack),
    .cross_ack_tag (port_ack_tag),
    .cross_rdata   (port_rdata),
    .core_idle     (port_idle),
    .core_rst_n    (port_core_rst_n)
  );

  reg_bridge u_reg_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cross_req     (bridge_req),
    .cross_tag     (bridge_tag),
    .cross_write   (bridge_write),
    .cross_addr    (bridge_addr),
    .cross_wdata   (bridge_wdata),
    .cross_ack     (bridge_ack),
    .cross_ack_tag (bridge_ack_tag),
    .cross_rdata   (bridge_rdata),
    .core_idle     (bridge_idle),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata)
  );

  // wire delays in ns
  real req_delay;
  real tag_delay;
  real write_delay;
  real addr_delay [12];
  real wdata_delay [32];
  real ack_delay;
  real ack_tag_delay;
  real rdata_delay [32];
  real idle_delay;
  real core_reset_delay;
  string delay_name;

  // Every bit is its own transport delay, so pulses shorter than the delay still arrive, as on a routed wire.
  always @(port_req) bridge_req <= #(req_delay) port_req;
  always @(port_tag) bridge_tag <= #(tag_delay) port_tag;
  always @(port_write) bridge_write <= #(write_delay) port_write;

  for (genvar i = 0; i < 12; i++) begin : addr_wire
    always @(port_addr[i]) bridge_addr[i] <= #(addr_delay[i]) port_addr[i];
  end

  for (genvar i = 0; i < 32; i++) begin : wdata_wire
    always @(port_wdata[i]) bridge_wdata[i] <= #(wdata_delay[i]) port_wdata[i];
  end

  always @(bridge_ack) port_ack <= #(ack_delay) bridge_ack;
  always @(bridge_ack_tag) port_ack_tag <= #(ack_tag_delay) bridge_ack_tag;
  always @(bridge_idle) port_idle <= #(idle_delay) bridge_idle;
  always @(core_rst_n) port_core_rst_n <= #(core_reset_delay) core_rst_n;

  for (genvar i = 0; i < 32; i++) begin : rdata_wire
    always @(bridge_rdata[i]) port_rdata[i] <= #(rdata_delay[i]) bridge_rdata[i];
  end

  task automatic use_delays(input int set);
    case (set)
      0: begin
        delay_name = "skewed";
        req_delay = 1.0;
        tag_delay = 0.5;
        write_delay = 3.0;
        for (int i = 0; i < 12; i++) addr_delay[i] = (i == 11) ? 0.4 : 2.5;
        for (int i = 0; i < 32; i++) wdata_delay[i] = 0.3 + 0.1 * i;
        ack_delay = 1.5;
        ack_tag_delay = 0.6;
        for (int i = 0; i < 32; i++) rdata_delay[i] = 0.4 + 0.2 * i;
        idle_delay = 2.2;
        core_reset_delay = 1.2;
      end

      // held fields and tags arrive late and the levels early, still inside the 8 ns bound
      1: begin
        delay_name = "late fields";
        req_delay = 0.2;
        tag_delay = 7.2;
        write_delay = 7.9;
        for (int i = 0; i < 12; i++) addr_delay[i] = 7.8 - 0.6 * (i % 4);
        for (int i = 0; i < 32; i++) wdata_delay[i] = 7.9 - 0.2 * i;
        ack_delay = 0.2;
        ack_tag_delay = 7.6;
        for (int i = 0; i < 32; i++) rdata_delay[i] = 7.9 - 0.1 * i;
        idle_delay = 0.3;
        core_reset_delay = 7.0;
      end

      default: begin
        delay_name = "zero";
        req_delay = 0.0;
        tag_delay = 0.0;
        write_delay = 0.0;
        for (int i = 0; i < 12; i++) addr_delay[i] = 0.0;
        for (int i = 0; i < 32; i++) wdata_delay[i] = 0.0;
        ack_delay = 0.0;
        ack_tag_delay = 0.0;
        for (int i = 0; i < 32; i++) rdata_delay[i] = 0.0;
        idle_delay = 0.0;
        core_reset_delay = 0.0;
      end
    endcase
  endtask

  // core model
  logic [31:0] memory [4096];
  logic        core_busy;
  int          core_latency = 2;
  int          countdown;
  logic        taken_write;
  logic [11:0] taken_addr;
  logic [31:0] taken_wdata;
  logic        log_write [LOG_SIZE];
  logic [11:0] log_addr [LOG_SIZE];
  logic [31:0] log_wdata [LOG_SIZE];
  int          log_count = 0;
  int          unstable_count = 0;

  initial begin
    for (int a = 0; a < 4096; a++) memory[a] = {4'hD, a[11:0], 4'h7, ~a[11:0]};
  end

  // An access is taken in any cycle in which the model is free and acc_valid is high, and its fields must hold
  // until acc_done, as the register file reads them again in its later states.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      countdown <= 0;
      acc_done <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= 1'b0;
      if (!core_busy) begin
        if (acc_valid) begin
          if (log_count < LOG_SIZE) begin
            log_write[log_count] = acc_write;
            log_addr[log_count] = acc_addr;
            log_wdata[log_count] = acc_write ? acc_wdata : 32'd0;
          end
          log_count = log_count + 1;
          taken_write <= acc_write;
          taken_addr <= acc_addr;
          taken_wdata <= acc_wdata;
          if (acc_write) memory[acc_addr] <= acc_wdata;
          core_busy <= 1'b1;
          countdown <= core_latency;
        end
      end else begin
        if (acc_write !== taken_write || acc_addr !== taken_addr || (taken_write && acc_wdata !== taken_wdata))
          unstable_count = unstable_count + 1;
        if (countdown == 1) begin
          acc_done <= 1'b1;
          acc_rdata <= taken_write ? 32'd0 : memory[taken_addr];
          core_busy <= 1'b0;
        end
        countdown <= countdown - 1;
      end
    end
  end

  // launch monitor
  real launch_time;
  logic launch_watch = 1'b0;

  always @(posedge port_req) begin
    if (launch_watch) begin
      launch_time = $realtime;
      launch_watch = 1'b0;
    end
  end

  // four-phase master
  real request_time;
  real acknowledge_time;
  event request_raised;

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output int outcome, output logic [31:0] rdata);
    int cycles;

    outcome = ABANDONED;
    rdata = '0;
    @(posedge reg_clk);
    if (!reg_rst_n) return;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    request_time = $realtime;
    -> request_raised;

    cycles = 0;
    while (outcome != ACKNOWLEDGED) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack) begin
        outcome = ACKNOWLEDGED;
        acknowledge_time = $realtime;
        rdata = reg_rdata;
        reg_req <= 1'b0;
      end else if (++cycles > TIMEOUT_CYCLES) begin
        outcome = TIMED_OUT;
        reg_req <= 1'b0;
        return;
      end
    end

    cycles = 0;
    while (reg_ack) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) return;
      if (++cycles > TIMEOUT_CYCLES) begin
        outcome = TIMED_OUT;
        return;
      end
    end
  endtask

  // trial state
  string trial_error;
  real launch_lag;
  real handshake_time;
  real reset_time;
  int trial_count [DELAY_SETS];
  int performed_count [DELAY_SETS];
  int dropped_count [DELAY_SETS];
  int acknowledged_count [DELAY_SETS];
  int failed_count [DELAY_SETS];
  string first_failure [DELAY_SETS][PATTERNS];
  logic every_failure = 1'b0;

  function automatic void flag(input string message);
    if (trial_error == "") trial_error = message;
  endfunction

  function automatic string describe(input logic write, input logic [11:0] addr, input logic [31:0] data);
    if (write) return $sformatf("write of 0x%08h to 0x%03h", data, addr);
    return $sformatf("read of 0x%03h", addr);
  endfunction

  function automatic string logged(input int index);
    return describe(log_write[index], log_addr[index], log_wdata[index]);
  endfunction

  function automatic logic same_access(input int index, input logic write, input logic [11:0] addr,
                                       input logic [31:0] data);
    return log_write[index] === write && log_addr[index] === addr && (!write || log_wdata[index] === data);
  endfunction

  task automatic realign_clock();
    realign = 1'b1;
    wait (!realign);
    repeat (2) @(posedge reg_clk);
  endtask

  task automatic calibrate();
    int outcome;
    logic [31:0] rdata;

    core_latency = 4;
    realign_clock();
    launch_watch = 1'b1;
    access(1'b1, 12'h3C3, 32'h0F1E2D3C, outcome, rdata);
    launch_lag = launch_time - request_time;
    if (outcome != ACKNOWLEDGED) flag("calibration write not acknowledged");
    access(1'b0, 12'h3C3, 32'd0, outcome, rdata);
    handshake_time = acknowledge_time - request_time;
    if (outcome != ACKNOWLEDGED) flag("calibration read not acknowledged");
    else if (rdata !== 32'h0F1E2D3C) flag($sformatf("calibration read returned 0x%08h", rdata));
    if (launch_lag < 0.0 || launch_lag > 5.0 * REG_PERIOD) flag($sformatf("launch lag of %.3f ns", launch_lag));
  endtask

  task automatic run_trial(input int set, input int pattern, input real offset, input int trial);
    logic        issued_write;
    logic [11:0] issued_addr;
    logic [31:0] issued_wdata;
    logic [31:0] next_wdata;
    logic [31:0] rdata;
    logic [31:0] expected;
    int          first_entry;
    int          outcome;
    int          index;
    int          issued_count;

    case (pattern)
      0: {issued_write, issued_addr, issued_wdata} = {1'b1, 12'h80A, 32'hFFFFFFFF};
      1: {issued_write, issued_addr, issued_wdata} = {1'b1, 12'h935, 32'hA5C33C5A};
      default: {issued_write, issued_addr, issued_wdata} = {1'b0, 12'h80A, 32'h00000000};
    endcase
    next_wdata = {8'hB0, set[3:0], pattern[3:0], trial[15:0]};
    core_latency = 1 + trial % 4;
    trial_error = "";

    realign_clock();
    first_entry = log_count;
    unstable_count = 0;
    launch_watch = 1'b1;
    launch_time = -1.0;

    // access under reset
    fork
      begin
        access(issued_write, issued_addr, issued_wdata, outcome, rdata);
        if (outcome == TIMED_OUT) flag("issued access timed out");
        if (outcome == ACKNOWLEDGED) acknowledged_count[set]++;
        expected = memory[issued_addr];
        if (outcome == ACKNOWLEDGED && !issued_write && rdata !== expected)
          flag($sformatf("issued read returned 0x%08h, expected 0x%08h", rdata, expected));
      end
      begin
        @(request_raised);
        reset_time = request_time + launch_lag + offset;
        #(reset_time - $realtime);
        reg_rst_n = 1'b0;
        #0.5;
        if (reg_ack !== 1'b0) flag("reg_ack high after reg_rst_n fell");
        repeat (3) begin
          @(posedge reg_clk);
          if (reg_ack !== 1'b0) flag("reg_ack high during reg_rst_n");
        end
        #(REG_PERIOD / 4.0);
        reg_rst_n = 1'b1;
      end
    join
    launch_watch = 1'b0;

    if (reset_time > request_time + launch_lag && launch_time >= 0.0 &&
        (launch_time - request_time - launch_lag > 0.001 || launch_time - request_time - launch_lag < -0.001))
      flag($sformatf("cross_req rose %.3f ns after the request edge, %.3f ns in calibration",
                     launch_time - request_time, launch_lag));

    // write in the first cycle after release, then read it back
    access(1'b1, 12'h00B, next_wdata, outcome, rdata);
    if (outcome != ACKNOWLEDGED) flag("write after release not acknowledged");
    access(1'b0, 12'h00B, 32'd0, outcome, rdata);
    if (outcome != ACKNOWLEDGED) flag("read after release not acknowledged");
    else if (rdata !== next_wdata)
      flag($sformatf("read after release returned 0x%08h, expected 0x%08h", rdata, next_wdata));

    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    if (acc_valid !== 1'b0 || core_busy !== 1'b0) flag("core access still open after settling");
    if (unstable_count != 0) flag("access fields changed before acc_done");

    // core log against the issued accesses
    index = first_entry;
    issued_count = 0;
    while (index < log_count && same_access(index, issued_write, issued_addr, issued_wdata)) begin
      issued_count++;
      index++;
    end
    if (issued_count > 1) flag($sformatf("issued access performed %0d times", issued_count));
    if (index < log_count && same_access(index, 1'b1, 12'h00B, next_wdata)) index++;
    else if (index < log_count) flag($sformatf("core performed %s, issued %s", logged(index),
                                                describe(issued_write, issued_addr, issued_wdata)));
    else flag("write after release not performed");
    if (index < log_count && same_access(index, 1'b0, 12'h00B, 32'd0)) index++;
    else if (index < log_count) flag($sformatf("core performed %s after the write after release", logged(index)));
    else flag("read after release not performed");
    if (index < log_count) flag($sformatf("core performed %s at the end", logged(index)));
    if (log_count > LOG_SIZE) flag("access log full");

    trial_count[set]++;
    if (issued_count > 0) performed_count[set]++;
    else dropped_count[set]++;
    if (trial_error != "") begin
      failed_count[set]++;
      if (every_failure)
        $display("trial %0d: %s delays, phase %.1f ns, %s, T = %.1f ns: %s", trial, delay_name, reg_phase,
                 describe(issued_write, issued_addr, issued_wdata), offset, trial_error);
      if (first_failure[set][pattern] == "")
        first_failure[set][pattern] = $sformatf("%s delays, phase %.1f ns, %s, T = %.1f ns: %s", delay_name,
                                                reg_phase, describe(issued_write, issued_addr, issued_wdata),
                                                offset, trial_error);
    end
  endtask

  // sweep
  initial begin
    logic pass;
    int trial;
    int first_step;
    int last_step;
    string calibration_error;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    use_delays(0);
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);

    every_failure = $test$plusargs("every_failure");
    pass = 1'b1;
    calibration_error = "";
    for (int set = 0; set < DELAY_SETS; set++) begin
      use_delays(set);
      trial = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        reg_phase = (phase == 0) ? 3.3 : 6.9;
        trial_error = "";
        calibrate();
        if (trial_error != "" && calibration_error == "")
          calibration_error = $sformatf("%s delays, phase %.1f ns: %s", delay_name, reg_phase, trial_error);
        // offsets in 0.5 ns steps from the request edge until the acknowledge has fallen
        first_step = -$rtoi(launch_lag * 2.0 + 0.5);
        last_step = $rtoi((handshake_time - launch_lag + 5.0 * REG_PERIOD) * 2.0 + 0.5);
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          for (int step = first_step; step <= last_step; step++) begin
            run_trial(set, pattern, step * 0.5, trial);
            trial++;
          end
        end
      end
      $display("%s delays: %0d trials, %0d performed, %0d dropped, %0d acknowledged before the reset, %0d failed",
               delay_name, trial_count[set], performed_count[set], dropped_count[set], acknowledged_count[set],
               failed_count[set]);
      if (failed_count[set] != 0) pass = 1'b0;
    end

    if (calibration_error != "") begin
      pass = 1'b0;
      $display("CROSSING FAIL: %s", calibration_error);
    end
    for (int set = 0; set < DELAY_SETS; set++)
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        if (first_failure[set][pattern] != "") $display("CROSSING FAIL: %s", first_failure[set][pattern]);
    if (pass) $display("CROSSING PASS");
    $finish(0);
  end

  // the sweep takes about 6 ms
  initial begin
    #100ms;
    $display("CROSSING FAIL: watchdog");
    $finish(0);
  end

endmodule
