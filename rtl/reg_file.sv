module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             acc_valid,
  input  logic             acc_write,
  input  logic [11:0]      acc_addr,
  input  logic [31:0]      acc_wdata,
  output logic             acc_done,
  output logic [31:0]      acc_rdata,
  output logic             start_write,
  output logic             status_write,
  output logic             freeze_write,
  output logic [7:0]       control_wdata,
  input  logic [7:0]       pending,
  input  logic [3:0]       done,
  input  logic [3:0]       busy,
  input  logic [3:0]       freeze_request,
  input  logic [3:0]       frozen,
  input  logic             init_busy,
  input  logic             engine_active,
  input  logic             engine_idle,
  input  logic [1:0]       active_chain,
  input  logic [3:0][31:0] residual,
  input  logic [3:0][7:0]  iterations,
  input  logic [3:0][8:0]  freeze_pointer,
  output logic [4:0]       meas_shift,
  output logic [7:0]       step,
  output logic [31:0]      level,
  output logic [7:0]       iter_limit,
  output logic             cap_req,
  output logic [1:0]       cap_chain,
  output logic [8:0]       cap_addr,
  input  logic             cap_gnt,
  input  logic [31:0]      cap_rdata,
  input  logic             cap_rvalid,
  output logic             rb_req,
  output logic             rb_write,
  output logic [2:0]       rb_bank,
  output logic [7:0]       rb_addr,
  output logic [31:0]      rb_wdata,
  input  logic             rb_gnt,
  input  logic [31:0]      rb_rdata,
  input  logic             rb_rvalid,
  output logic             rs_req,
  output logic             rs_write,
  output logic [7:0]       rs_addr,
  output logic [15:0]      rs_wdata,
  input  logic             rs_gnt,
  input  logic [15:0]      rs_rdata,
  input  logic             rs_rvalid
);

  localparam logic [31:0] ID_VALUE = 32'h4951_4301;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    MEMORY_REQUEST,
    MEMORY_WAIT,
    EMPTY
  } state_t;

  typedef enum logic [1:0] {
    TARGET_BANK,
    TARGET_STORE,
    TARGET_CAPTURE
  } target_t;

  state_t      state;
  target_t     target;
  logic [1:0]  capture_page;
  logic        region_register;
  logic        region_store;
  logic        region_capture;
  logic        region_bank;
  logic        config_write;
  logic        config_enable;
  logic        config_clk;
  logic        memory_gnt;
  logic        memory_rvalid;
  logic [31:0] memory_rdata;
  logic [31:0] register_rdata;
  logic [31:0] status;
  logic [1:0]  page_index;

  // address decode
  assign region_register = (acc_addr[11:8] == 4'h0);
  assign region_store = (acc_addr[11:8] == 4'h1);
  assign region_capture = (acc_addr[11:9] == 3'b001);
  assign region_bank = acc_addr[11];
  assign page_index = acc_addr[1:0];

  // memory window fields
  assign rb_write = acc_write;
  assign rb_bank = acc_addr[10:8];
  assign rb_addr = acc_addr[7:0];
  assign rb_wdata = acc_wdata;
  assign rs_write = acc_write;
  assign rs_addr = acc_addr[7:0];
  assign rs_wdata = acc_wdata[15:0];
  assign cap_chain = capture_page;
  assign cap_addr = acc_addr[8:0];

  always_comb begin
    case (target)
      TARGET_BANK: begin
        memory_gnt = rb_gnt;
        memory_rvalid = rb_rvalid;
        memory_rdata = rb_rdata;
      end
      TARGET_STORE: begin
        memory_gnt = rs_gnt;
        memory_rvalid = rs_rvalid;
        memory_rdata = {{16{rs_rdata[15]}}, rs_rdata};
      end
      default: begin
        memory_gnt = cap_gnt;
        memory_rvalid = cap_rvalid;
        memory_rdata = cap_rdata;
      end
    endcase
  end

  // status word, [15:12] reserved for the iteration-limit flags
  assign status = {12'h000, active_chain, engine_active, init_busy, 4'h0, frozen, busy, done};

  always_comb begin
    register_rdata = '0;
    case (acc_addr[7:0])
      8'h00: register_rdata = ID_VALUE;
      8'h01: register_rdata = {29'd0, 3'(iqc_pkg::LANES)};
      8'h04: register_rdata = {24'd0, pending};
      8'h05: register_rdata = status;
      8'h06: register_rdata = {28'd0, freeze_request};
      8'h08: register_rdata = {27'd0, meas_shift};
      8'h09: register_rdata = {24'd0, step};
      8'h0A: register_rdata = level;
      8'h0B: register_rdata = {24'd0, iter_limit};
      8'h0C: register_rdata = {30'd0, capture_page};
      8'h10, 8'h11, 8'h12, 8'h13: register_rdata = residual[page_index];
      8'h14, 8'h15, 8'h16, 8'h17: register_rdata = {24'd0, iterations[page_index]};
      8'h18, 8'h19, 8'h1A, 8'h1B: register_rdata = {23'd0, freeze_pointer[page_index]};
      default: register_rdata = '0;
    endcase
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= TARGET_BANK;
      acc_done <= 1'b0;
      acc_rdata <= '0;
      start_write <= 1'b0;
      status_write <= 1'b0;
      freeze_write <= 1'b0;
      control_wdata <= '0;
      cap_req <= 1'b0;
      rb_req <= 1'b0;
      rs_req <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      start_write <= 1'b0;
      status_write <= 1'b0;
      freeze_write <= 1'b0;
      case (state)
        IDLE: begin
          if (acc_valid) begin
            control_wdata <= acc_wdata[7:0];
            if (region_register) begin
              start_write <= acc_write && (acc_addr[7:0] == 8'h04);
              status_write <= acc_write && (acc_addr[7:0] == 8'h05);
              freeze_write <= acc_write && (acc_addr[7:0] == 8'h06);
              state <= REGISTER;
            end else if (region_bank && !(acc_write && !engine_idle)) begin
              target <= TARGET_BANK;
              rb_req <= 1'b1;
              state <= MEMORY_REQUEST;
            end else if (region_store && !(acc_write && !engine_idle)) begin
              target <= TARGET_STORE;
              rs_req <= 1'b1;
              state <= MEMORY_REQUEST;
            end else if (region_capture && !acc_write && frozen[capture_page]) begin
              target <= TARGET_CAPTURE;
              cap_req <= 1'b1;
              state <= MEMORY_REQUEST;
            end else begin
              state <= EMPTY;
            end
          end
        end

        REGISTER: begin
          acc_rdata <= acc_write ? 32'd0 : register_rdata;
          acc_done <= 1'b1;
          state <= IDLE;
        end

        MEMORY_REQUEST: begin
          if (memory_gnt) begin
            cap_req <= 1'b0;
            rb_req <= 1'b0;
            rs_req <= 1'b0;
            if (acc_write) begin
              acc_rdata <= '0;
              acc_done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= MEMORY_WAIT;
            end
          end
        end

        MEMORY_WAIT: begin
          if (memory_rvalid) begin
            acc_rdata <= memory_rdata;
            acc_done <= 1'b1;
            state <= IDLE;
          end
        end

        // dropped writes and empty windows
        default: begin
          acc_rdata <= '0;
          acc_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // configuration registers, clocked only by their writes
  assign config_write = acc_valid && acc_write && (state == IDLE) && region_register;

  // The gate also opens during reset so that these registers take their
  // reset values in simulation when reset is already low at time zero.
  assign config_enable = config_write || !rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_shift <= 5'd20;
      step <= 8'd64;
      level <= 32'd2684;
      iter_limit <= 8'd8;
      capture_page <= 2'd0;
    end else if (config_write) begin
      case (acc_addr[7:0])
        8'h08: meas_shift <= acc_wdata[4:0];
        8'h09: step <= acc_wdata[7:0];
        8'h0A: level <= acc_wdata;
        8'h0B: iter_limit <= acc_wdata[7:0];
        8'h0C: capture_page <= acc_wdata[1:0];
        default: begin
        end
      endcase
    end
  end

endmodule
