`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_NS = 8.138;
  localparam real REG_CLK_NS = 20.0;
  localparam real DRIVE_NS = 1.0;
  localparam int CHECK_CYCLES = 400;
  localparam int REG_TIMEOUT = 2000;
  localparam real WATCHDOG_US = 200.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] START = 12'h004;
  localparam logic [11:0] STATUS = 12'h005;
  localparam logic [11:0] LEVEL = 12'h00A;
  localparam logic [11:0] ITER_LIMIT = 12'h00B;
  localparam logic [11:0] STORE_WINDOW = 12'h100;

  // every input is driven to a known value from time zero
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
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

  // clocks
  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // stimulus that changes every cycle
  always @(posedge clk) begin
    #(DRIVE_NS);
    rx_data = {4{16'(cycle * 37), 16'(cycle * 91)}};
    tx_in = {8{32'(cycle) ^ 32'h5a5a_0f0f}};
  end

  // results
  int errors = 0;
  longint checks = 0;
  bit checking = 1'b0;
  bit coef_seen = 1'b0;
  bit tone_seen = 1'b0;
  bit ack_seen = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  // Control outputs of the port table: coef_valid and tone_valid on clk,
  // reg_ack on reg_clk, each sampled at both edges of its clock. The words
  // that they qualify (STATUS and the other registers among them) are checked
  // while they are valid.
  always @(clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(coef_valid))
        fail($sformatf("control output coef_valid is %b", coef_valid));
      if ($isunknown(tone_valid))
        fail($sformatf("control output tone_valid is %b", tone_valid));
      if (coef_valid === 1'b1 && $isunknown(coef_data))
        fail($sformatf("coef_data is %h while coef_valid is high", coef_data));
      if (tone_valid === 1'b1 && $isunknown(tone_data))
        fail($sformatf("tone_data is %h while tone_valid is high", tone_data));
      if (coef_valid === 1'b1)
        coef_seen = 1'b1;
      if (tone_valid === 1'b1)
        tone_seen = 1'b1;
    end
  end

  always @(reg_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(reg_ack))
        fail($sformatf("control output reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      if (reg_ack === 1'b1)
        ack_seen = 1'b1;
    end
  end

  // register master
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    longint begun;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    begun = reg_cycle;
    result = 'x;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      if (reg_cycle - begun > REG_TIMEOUT) begin
        fail($sformatf("no acknowledge for the access to %03h", address));
        break;
      end
    end
    result = reg_rdata;
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_write = 1'b0;
    begun = reg_cycle;
    forever begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1)
        break;
      if (reg_cycle - begun > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the access to %03h", address));
        break;
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_id(input string when);
    logic [31:0] data;
    reg_read(ID, data);
    if (data !== 32'h4951_4301)
      fail($sformatf("ID reads %h %s", data, when));
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // sequence
  longint released;
  logic [31:0] status;

  initial begin
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog after %0.0f us", WATCHDOG_US));
        $display("XCHECK FAIL with %0d errors", errors);
        $finish;
      end
    join_none

    // both resets, with the clocks running and the state unknown before them
    repeat (5) @(posedge clk);
    #(2.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (12) @(posedge clk);
    #(1.3);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(2.9);
    rst_n = 1'b1;
    released = cycle;

    // traffic on all three handshakes: register reads, then a loop whose
    // alignment send and first tone word follow the store clear
    expect_id("after both resets");
    reg_read(STATUS, status);
    while (status[16] === 1'b1 && cycle < released + 1000)
      reg_read(STATUS, status);
    if (status[16] !== 1'b0)
      fail($sformatf("STATUS reads %h after the store clear", status));
    reg_write_word(ITER_LIMIT, 32'd1);
    reg_write_word(START, 32'h1);
    while (!tone_seen && cycle < released + 1500)
      @(posedge clk);
    wait_until(released + CHECK_CYCLES);
    wait_until(cycle + 100);

    // core reset alone, in the middle of a slot
    @(posedge clk);
    #(2.3);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(3.1);
    rst_n = 1'b1;
    released = cycle;
    expect_id("after a core reset");
    reg_read(STATUS, status);
    reg_read(STORE_WINDOW, status);
    wait_until(released + CHECK_CYCLES);

    // register reset alone, during an access
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = LEVEL;
    reg_wdata = 32'h1234;
    repeat (3) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    released = cycle;
    expect_id("after a register reset");
    reg_read(LEVEL, status);
    wait_until(released + CHECK_CYCLES);

    // a run in which no handshake moved would pass without checking anything
    if (!coef_seen)
      fail("coef_valid never rose");
    if (!tone_seen)
      fail("tone_valid never rose");
    if (!ack_seen)
      fail("reg_ack never rose");
    $display("xcheck: %0d samples of the control outputs over %0d clk cycles", checks, cycle);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
