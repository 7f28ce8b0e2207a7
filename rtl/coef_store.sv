module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cs_req,
  input  logic        cs_write,
  input  logic [7:0]  cs_addr,
  input  logic [15:0] cs_wdata,
  output logic        cs_gnt,
  output logic [15:0] cs_rdata,
  output logic        cs_rvalid,
  input  logic        rs_req,
  input  logic        rs_write,
  input  logic [7:0]  rs_addr,
  input  logic [15:0] rs_wdata,
  output logic        rs_gnt,
  output logic [15:0] rs_rdata,
  output logic        rs_rvalid,
  input  logic        send_start,
  input  logic [1:0]  send_chain,
  output logic        send_done,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [31:0] coef_data,
  output logic        init_busy
);

  typedef enum logic [1:0] {
    OWNER_FIT,
    OWNER_REGISTER,
    OWNER_SEND
  } owner_t;

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic [15:0] read_register;

  logic [7:0]  clear_address;
  logic        clear_run;
  logic        sending;
  logic [1:0]  chain;
  logic [5:0]  issue_index;
  logic [5:0]  output_index;
  logic        send_pending;
  logic        send_request;
  logic        send_gnt;
  logic        last_word;
  logic        link_transfer;

  owner_t      owner;
  logic        read_issued;
  owner_t      owner_issued;
  logic        read_returned;
  owner_t      owner_returned;

  // arbitration: clear, then fit, then send, then register port
  assign send_request = sending && !send_pending && !coef_valid && !last_word;
  assign cs_gnt = !init_busy && cs_req;
  assign send_gnt = !init_busy && !cs_req && send_request;
  assign rs_gnt = !init_busy && !cs_req && !send_request && rs_req;

  always_comb begin
    owner = OWNER_REGISTER;
    address = rs_addr;
    write_data = rs_wdata;
    write_enable = rs_gnt && rs_write;
    if (init_busy) begin
      address = clear_address;
      write_data = '0;
      write_enable = clear_run;
    end else if (cs_req) begin
      owner = OWNER_FIT;
      address = cs_addr;
      write_data = cs_wdata;
      write_enable = cs_write;
    end else if (send_request) begin
      owner = OWNER_SEND;
      address = {chain, issue_index};
      write_enable = 1'b0;
    end
    read_enable = (cs_gnt && !cs_write) || send_gnt || (rs_gnt && !rs_write);
    memory_enable = clear_run || cs_gnt || send_gnt || rs_gnt;
  end

  sram_1p_256x16 u_sram (
    .clk  (clk),
    .men  (memory_enable),
    .wen  (write_enable),
    .ren  (read_enable),
    .addr (address),
    .din  (write_data),
    .dout (read_data)
  );

  // macro output register, no logic in front of it
  always_ff @(posedge clk) begin
    read_register <= read_data;
  end

  // clear after reset, starting one cycle after release so that the macro idles in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      clear_run <= 1'b0;
      clear_address <= '0;
    end else if (init_busy) begin
      clear_run <= 1'b1;
      if (clear_run) begin
        clear_address <= clear_address + 8'd1;
      end
      if (clear_run && clear_address == 8'd255) begin
        init_busy <= 1'b0;
        clear_run <= 1'b0;
      end
    end
  end

  // read return, two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      owner_issued <= OWNER_FIT;
      read_returned <= 1'b0;
      owner_returned <= OWNER_FIT;
    end else begin
      read_issued <= read_enable;
      owner_issued <= owner;
      read_returned <= read_issued;
      owner_returned <= owner_issued;
    end
  end

  assign cs_rvalid = read_returned && owner_returned == OWNER_FIT;
  assign rs_rvalid = read_returned && owner_returned == OWNER_REGISTER;
  assign cs_rdata = read_register;
  assign rs_rdata = read_register;

  // coefficient link, one word in flight so that the output register is free when it returns
  assign link_transfer = coef_valid && coef_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      chain <= '0;
      issue_index <= '0;
      output_index <= '0;
      send_pending <= 1'b0;
      last_word <= 1'b0;
      coef_valid <= 1'b0;
      coef_data <= '0;
      send_done <= 1'b0;
    end else begin
      send_done <= 1'b0;
      if (send_start && !sending) begin
        sending <= 1'b1;
        chain <= send_chain;
        issue_index <= '0;
        last_word <= 1'b0;
      end
      if (send_gnt) begin
        send_pending <= 1'b1;
        issue_index <= issue_index + 6'd1;
        output_index <= issue_index;
        if (issue_index == 6'd63) begin
          last_word <= 1'b1;
        end
      end
      if (read_returned && owner_returned == OWNER_SEND) begin
        send_pending <= 1'b0;
        coef_valid <= 1'b1;
        coef_data <= {chain, output_index, 8'd0, read_register};
      end else if (link_transfer) begin
        coef_valid <= 1'b0;
        if (last_word) begin
          sending <= 1'b0;
          send_done <= 1'b1;
        end
      end
    end
  end

endmodule
