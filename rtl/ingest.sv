module ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [127:0]     rx_data,
  input  logic [3:0]       freeze,
  input  logic [3:0]       lane_read,

  input  logic             cap_req,
  input  logic [1:0]       cap_chain,
  input  logic [8:0]       cap_addr,
  output logic             cap_gnt,
  output logic [31:0]      cap_rdata,
  output logic             cap_rvalid,

  output logic [3:0][8:0]  freeze_pointer,

  output logic [3:0]       write_enable,
  output logic [8:0]       write_address,
  output logic [3:0][31:0] write_data,
  output logic [3:0]       read_enable,
  output logic [3:0][8:0]  read_address,
  input  logic [3:0][31:0] read_data,

  output logic [3:0][31:0] sample_new
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [3:0]  frozen;
  logic [3:0]  capture_issue;
  logic        capture_valid_1;
  logic        capture_valid_2;
  logic        capture_hit_1;
  logic        capture_hit_2;
  logic [1:0]  capture_chain_1;
  logic [1:0]  capture_chain_2;

  // input registers and lane alignment
  always_ff @(posedge clk) begin
    write_data <= rx_data;
    sample_new <= write_data;
  end

  // pointers, the read one always a step ahead of the write one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd1;
    end else begin
      write_pointer <= write_pointer + 9'd1;
      read_pointer <= read_pointer + 9'd1;
    end
  end

  assign write_address = write_pointer;

  // freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 4'd0;
    end else begin
      frozen <= freeze;
    end
  end

  // the pointer follows the address of the next sample until the chain freezes
  for (genvar c = 0; c < 4; c++) begin : chain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        freeze_pointer[c] <= 9'd0;
      end else if (!frozen[c]) begin
        freeze_pointer[c] <= read_pointer;
      end
    end

    assign write_enable[c] = !frozen[c];
    assign capture_issue[c] = cap_req && cap_chain == 2'(c) && frozen[c];
    assign read_enable[c] = lane_read[c] || capture_issue[c];
    assign read_address[c] = frozen[c] ? cap_addr : read_pointer;
  end

  // capture reads
  assign cap_gnt = cap_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_1 <= 1'b0;
      capture_valid_2 <= 1'b0;
    end else begin
      capture_valid_1 <= cap_req;
      capture_valid_2 <= capture_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    capture_hit_1 <= |capture_issue;
    capture_hit_2 <= capture_hit_1;
    capture_chain_1 <= cap_chain;
    capture_chain_2 <= capture_chain_1;
  end

  assign cap_rvalid = capture_valid_2;
  assign cap_rdata = capture_hit_2 ? read_data[capture_chain_2] : 32'd0;

endmodule
