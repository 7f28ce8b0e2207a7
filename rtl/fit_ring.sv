module fit_ring (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               head_update,
  input  logic               tail_write,
  input  logic               rotate,
  input  logic               fresh,
  input  logic               subtract,
  input  logic signed [35:0] product,
  output logic signed [35:0] head
);

  logic signed [35:0] first;
  logic signed [35:0] entry [1:15];
  logic signed [35:0] addend;
  logic signed [35:0] base;
  logic signed [35:0] sum;
  logic               head_clock;
  logic               body_clock;

  // the ring has no hold multiplexers, so each half is clocked only when it moves
  clock_gate u_head_gate (
    .clk      (clk),
    .enable      (head_update | tail_write | rotate),
    .test_enable (scan_en),
    .gated_clk     (head_clock)
  );

  clock_gate u_body_gate (
    .clk      (clk),
    .enable      (tail_write | rotate),
    .test_enable (scan_en),
    .gated_clk     (body_clock)
  );

  assign head = first;
  assign base = fresh ? 36'sd0 : first;
  assign addend = (head_update | tail_write) ? product : 36'sd0;
  assign sum = subtract ? base - addend : base + addend;

  always_ff @(posedge head_clock) begin
    if (head_update) begin
      first <= sum;
    end else begin
      first <= entry[1];
    end
  end

  always_ff @(posedge body_clock) begin
    for (int i = 1; i < 15; i++) begin
      entry[i] <= entry[i + 1];
    end
    entry[15] <= sum;
  end

endmodule
