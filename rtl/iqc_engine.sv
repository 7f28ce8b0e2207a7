module iqc_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rx_data,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [31:0]  coef_data,
  output logic         tone_valid,
  input  logic         tone_ready,
  output logic [31:0]  tone_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [255:0] tx_in,
  output logic [255:0] tx_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic             core_rst_n;
  logic             reg_domain_rst_n;

  logic             cross_req;
  logic             cross_tag;
  logic             cross_write;
  logic [11:0]      cross_addr;
  logic [31:0]      cross_wdata;
  logic             cross_ack;
  logic             cross_ack_tag;
  logic [31:0]      cross_rdata;
  logic             core_idle;

  logic             acc_valid;
  logic             acc_write;
  logic [11:0]      acc_addr;
  logic [31:0]      acc_wdata;
  logic             acc_done;
  logic [31:0]      acc_rdata;

  logic             start_write;
  logic             status_write;
  logic             freeze_write;
  logic [7:0]       control_wdata;
  logic [7:0]       pending;
  logic [3:0]       done;
  logic [3:0]       busy;
  logic [3:0]       freeze_request;
  logic [3:0]       frozen;
  logic             engine_active;
  logic             engine_idle;
  logic [1:0]       active_chain;
  logic [3:0][31:0] residual;
  logic [3:0][7:0]  iterations;
  logic [3:0][8:0]  freeze_pointer;
  logic [4:0]       meas_shift;
  logic [7:0]       step;
  logic [31:0]      level;
  logic [7:0]       iter_limit;

  logic             slot_start;
  logic [1:0]       slot_chain;
  logic [1:0]       slot_gain;
  logic [5:0]       slot_f0;
  logic [2:0]       slot_count;
  logic             slot_written;

  logic             fit_start;
  logic             fit_pass;
  logic [1:0]       fit_chain;
  logic             fit_done;
  logic [31:0]      fit_residual;

  logic             send_start;
  logic [1:0]       send_chain;
  logic             send_done;
  logic             init_busy;

  logic             cap_req;
  logic [1:0]       cap_chain;
  logic [8:0]       cap_addr;
  logic             cap_gnt;
  logic [31:0]      cap_rdata;
  logic             cap_rvalid;

  logic             fb_req;
  logic [2:0]       fb_bank;
  logic [7:0]       fb_addr;
  logic             fb_gnt;
  logic [31:0]      fb_rdata;
  logic             fb_rvalid;

  logic             rb_req;
  logic             rb_write;
  logic [2:0]       rb_bank;
  logic [7:0]       rb_addr;
  logic [31:0]      rb_wdata;
  logic             rb_gnt;
  logic [31:0]      rb_rdata;
  logic             rb_rvalid;

  logic             cs_req;
  logic             cs_write;
  logic [7:0]       cs_addr;
  logic [15:0]      cs_wdata;
  logic             cs_gnt;
  logic [15:0]      cs_rdata;
  logic             cs_rvalid;

  logic             rs_req;
  logic             rs_write;
  logic [7:0]       rs_addr;
  logic [15:0]      rs_wdata;
  logic             rs_gnt;
  logic [15:0]      rs_rdata;
  logic             rs_rvalid;

  assign scan_out = 8'h00;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  // register port
  reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_domain_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cross_req     (cross_req),
    .cross_tag     (cross_tag),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_ack_tag (cross_ack_tag),
    .cross_rdata   (cross_rdata),
    .core_idle     (core_idle),
    .core_rst_n    (core_rst_n)
  );

  reg_bridge u_reg_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cross_req     (cross_req),
    .cross_tag     (cross_tag),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_ack_tag (cross_ack_tag),
    .cross_rdata   (cross_rdata),
    .core_idle     (core_idle),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .start_write    (start_write),
    .status_write   (status_write),
    .freeze_write   (freeze_write),
    .control_wdata  (control_wdata),
    .pending        (pending),
    .done           (done),
    .busy           (busy),
    .freeze_request (freeze_request),
    .frozen         (frozen),
    .init_busy      (init_busy),
    .engine_active  (engine_active),
    .engine_idle    (engine_idle),
    .active_chain   (active_chain),
    .residual       (residual),
    .iterations     (iterations),
    .freeze_pointer (freeze_pointer),
    .meas_shift     (meas_shift),
    .step           (step),
    .level          (level),
    .iter_limit     (iter_limit),
    .cap_req        (cap_req),
    .cap_chain      (cap_chain),
    .cap_addr       (cap_addr),
    .cap_gnt        (cap_gnt),
    .cap_rdata      (cap_rdata),
    .cap_rvalid     (cap_rvalid),
    .rb_req         (rb_req),
    .rb_write       (rb_write),
    .rb_bank        (rb_bank),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_gnt         (rb_gnt),
    .rb_rdata       (rb_rdata),
    .rb_rvalid      (rb_rvalid),
    .rs_req         (rs_req),
    .rs_write       (rs_write),
    .rs_addr        (rs_addr),
    .rs_wdata       (rs_wdata),
    .rs_gnt         (rs_gnt),
    .rs_rdata       (rs_rdata),
    .rs_rvalid      (rs_rvalid)
  );

  // control
  loop_sequencer u_loop_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start_write    (start_write),
    .status_write   (status_write),
    .freeze_write   (freeze_write),
    .control_wdata  (control_wdata),
    .level          (level),
    .iter_limit     (iter_limit),
    .init_busy      (init_busy),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .slot_start     (slot_start),
    .slot_chain     (slot_chain),
    .slot_gain      (slot_gain),
    .slot_f0        (slot_f0),
    .slot_count     (slot_count),
    .slot_written   (slot_written),
    .fit_start      (fit_start),
    .fit_pass       (fit_pass),
    .fit_chain      (fit_chain),
    .fit_done       (fit_done),
    .fit_residual   (fit_residual),
    .send_start     (send_start),
    .send_chain     (send_chain),
    .send_done      (send_done),
    .pending        (pending),
    .done           (done),
    .busy           (busy),
    .freeze_request (freeze_request),
    .frozen         (frozen),
    .engine_active  (engine_active),
    .engine_idle    (engine_idle),
    .active_chain   (active_chain),
    .residual       (residual),
    .iterations     (iterations)
  );

  // measurement
  measure_path u_measure_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rx_data        (rx_data),
    .slot_start     (slot_start),
    .slot_chain     (slot_chain),
    .slot_gain      (slot_gain),
    .slot_f0        (slot_f0),
    .slot_count     (slot_count),
    .meas_shift     (meas_shift),
    .slot_written   (slot_written),
    .freeze         (frozen),
    .freeze_pointer (freeze_pointer),
    // lane ownership is kept inside the measure path
    /* verilator lint_off PINCONNECTEMPTY */
    .busy_chain     (),
    .sweeping       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cap_req        (cap_req),
    .cap_chain      (cap_chain),
    .cap_addr       (cap_addr),
    .cap_gnt        (cap_gnt),
    .cap_rdata      (cap_rdata),
    .cap_rvalid     (cap_rvalid),
    .fb_req         (fb_req),
    .fb_bank        (fb_bank),
    .fb_addr        (fb_addr),
    .fb_gnt         (fb_gnt),
    .fb_rdata       (fb_rdata),
    .fb_rvalid      (fb_rvalid),
    .rb_req         (rb_req),
    .rb_write       (rb_write),
    .rb_bank        (rb_bank),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_gnt         (rb_gnt),
    .rb_rdata       (rb_rdata),
    .rb_rvalid      (rb_rvalid)
  );

  // fit and coefficients
  fit_unit u_fit_unit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fit_start    (fit_start),
    .fit_pass     (fit_pass),
    .fit_chain    (fit_chain),
    .step         (step),
    .fit_done     (fit_done),
    .fit_residual (fit_residual),
    .fb_req       (fb_req),
    .fb_bank      (fb_bank),
    .fb_addr      (fb_addr),
    .fb_gnt       (fb_gnt),
    .fb_rdata     (fb_rdata),
    .fb_rvalid    (fb_rvalid),
    .cs_req       (cs_req),
    .cs_write     (cs_write),
    .cs_addr      (cs_addr),
    .cs_wdata     (cs_wdata),
    .cs_gnt       (cs_gnt),
    .cs_rdata     (cs_rdata),
    .cs_rvalid    (cs_rvalid)
  );

  coef_store u_coef_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cs_req     (cs_req),
    .cs_write   (cs_write),
    .cs_addr    (cs_addr),
    .cs_wdata   (cs_wdata),
    .cs_gnt     (cs_gnt),
    .cs_rdata   (cs_rdata),
    .cs_rvalid  (cs_rvalid),
    .rs_req     (rs_req),
    .rs_write   (rs_write),
    .rs_addr    (rs_addr),
    .rs_wdata   (rs_wdata),
    .rs_gnt     (rs_gnt),
    .rs_rdata   (rs_rdata),
    .rs_rvalid  (rs_rvalid),
    .send_start (send_start),
    .send_chain (send_chain),
    .send_done  (send_done),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .init_busy  (init_busy)
  );

  // transmit pass-through
  tx_stage u_tx_stage (
    .clk    (clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

endmodule
