module tx_stage (
  input  logic         clk,
  input  logic [255:0] tx_in,
  output logic [255:0] tx_out
);

  always_ff @(posedge clk) begin
    tx_out <= tx_in;
  end

endmodule
