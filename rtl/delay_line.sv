module delay_line (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;

  sram_2p_512x32 memory (
    .clk(clk),
    .a_men(write_enable),
    .a_wen(write_enable),
    .a_addr(write_address),
    .a_din(write_data),
    .b_men(read_enable),
    .b_ren(read_enable),
    .b_addr(read_address),
    .b_dout(macro_dout)
  );

  // output register at the macro pins, nothing in front of it
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
