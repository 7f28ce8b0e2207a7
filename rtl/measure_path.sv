module measure_path
  import iqc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [127:0]    rx_data,

  input  logic            slot_start,
  input  logic [1:0]      slot_chain,
  input  logic [1:0]      slot_gain,
  input  logic [5:0]      slot_f0,
  input  logic [2:0]      slot_count,
  input  logic [4:0]      meas_shift,
  output logic            slot_written,
  output logic            sweeping,
  output logic [1:0]      busy_chain,

  input  logic [3:0]      freeze,
  output logic [3:0][8:0] freeze_pointer,

  input  logic            cap_req,
  input  logic [1:0]      cap_chain,
  input  logic [8:0]      cap_addr,
  output logic            cap_gnt,
  output logic [31:0]     cap_rdata,
  output logic            cap_rvalid,

  input  logic            fb_req,
  input  logic [2:0]      fb_bank,
  input  logic [7:0]      fb_addr,
  output logic            fb_gnt,
  output logic [31:0]     fb_rdata,
  output logic            fb_rvalid,

  input  logic            rb_req,
  input  logic            rb_write,
  input  logic [2:0]      rb_bank,
  input  logic [7:0]      rb_addr,
  input  logic [31:0]     rb_wdata,
  output logic            rb_gnt,
  output logic [31:0]     rb_rdata,
  output logic            rb_rvalid
);

  logic                        start_1;
  logic                        start_2;
  logic [1:0]                  chain_1;
  logic [1:0]                  chain_2;
  logic [1:0]                  gain_1;
  logic [1:0]                  gain_2;
  logic [5:0]                  f0_1;
  logic [5:0]                  f0_2;
  logic [2:0]                  count_1;
  logic [2:0]                  count_2;

  logic [3:0]                  write_enable;
  logic [8:0]                  write_address;
  logic [3:0][31:0]            write_data;
  logic [3:0]                  read_enable;
  logic [3:0][8:0]             read_address;
  logic [3:0][31:0]            read_data;
  logic [3:0][31:0]            sample_new;
  logic [3:0]                  lane_read;

  logic [LANES-1:0][3:0]       chain_read;
  logic [LANES-1:0]            lane_finishing;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0]            lane_result_valid;
  logic [LANES-1:0][3:0][35:0] lane_result_sums;
  logic [LANES-1:0]            lane_result_taken;

  // slot word two cycles on, so that sample 0 reaches the lanes with the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
    end else begin
      start_1 <= slot_start;
      start_2 <= start_1;
    end
  end

  always_ff @(posedge clk) begin
    chain_1 <= slot_chain;
    gain_1 <= slot_gain;
    f0_1 <= slot_f0;
    count_1 <= slot_count;
    chain_2 <= chain_1;
    gain_2 <= gain_1;
    f0_2 <= f0_1;
    count_2 <= count_1;
  end

  // samples and delay lines
  ingest ingest (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .freeze(freeze),
    .lane_read(lane_read),
    .cap_req(cap_req),
    .cap_chain(cap_chain),
    .cap_addr(cap_addr),
    .cap_gnt(cap_gnt),
    .cap_rdata(cap_rdata),
    .cap_rvalid(cap_rvalid),
    .freeze_pointer(freeze_pointer),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .sample_new(sample_new)
  );

  for (genvar c = 0; c < 4; c++) begin : line
    delay_line delay_line (
      .clk(clk),
      .write_enable(write_enable[c]),
      .write_address(write_address),
      .write_data(write_data[c]),
      .read_enable(read_enable[c]),
      .read_address(read_address[c]),
      .read_data(read_data[c])
    );
  end

  // lanes
  always_comb begin
    lane_read = 4'd0;
    for (int i = 0; i < LANES; i++) begin
      lane_read = lane_read | chain_read[i];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : lane
    sdft_lane sdft_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .start(start_2 && count_2 > 3'(i)),
      .start_chain(chain_2),
      .start_frequency(f0_2 + 6'(i)),
      .sample_new(sample_new),
      .sample_old(read_data),
      .chain_read(chain_read[i]),
      .finishing(lane_finishing[i]),
      .busy(lane_busy[i]),
      .result_valid(lane_result_valid[i]),
      .result_sums(lane_result_sums[i]),
      .result_taken(lane_result_taken[i])
    );
  end

  // banks
  measure_banks measure_banks (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .meas_shift(meas_shift),
    .slot_begin(start_2),
    .slot_chain(chain_2),
    .slot_gain(gain_2),
    .slot_f0(f0_2),
    .lane_finishing(lane_finishing),
    .lane_busy(lane_busy),
    .lane_result_valid(lane_result_valid),
    .lane_result_sums(lane_result_sums),
    .lane_result_taken(lane_result_taken),
    .slot_written(slot_written),
    .sweeping(sweeping),
    .busy_chain(busy_chain),
    .fb_req(fb_req),
    .fb_bank(fb_bank),
    .fb_addr(fb_addr),
    .fb_gnt(fb_gnt),
    .fb_rdata(fb_rdata),
    .fb_rvalid(fb_rvalid),
    .rb_req(rb_req),
    .rb_write(rb_write),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_gnt(rb_gnt),
    .rb_rdata(rb_rdata),
    .rb_rvalid(rb_rvalid)
  );

endmodule
