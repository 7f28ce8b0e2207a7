module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_req,
  input  logic        cross_tag,
  input  logic        cross_write,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic        cross_ack_tag,
  output logic [31:0] cross_rdata,
  output logic        core_idle,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    ACK
  } state_t;

  state_t state;
  logic   req_seen;
  logic   tag_seen;
  logic   serve_tag;
  logic   still_asked;

  // register-domain request
  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cross_req, cross_tag}),
    .q     ({req_seen, tag_seen})
  );

  assign still_asked = req_seen && (tag_seen == serve_tag);
  assign cross_ack_tag = serve_tag;

  // The held fields are loaded a register cycle before the request rises and
  // no reset clears them, so they are stable whenever the synchronized request
  // is seen, and they are sampled directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      serve_tag <= 1'b0;
      cross_ack <= 1'b0;
      core_idle <= 1'b0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_valid <= 1'b0;
      core_idle <= (state == IDLE) && !req_seen && !cross_ack;
      case (state)
        IDLE: begin
          if (req_seen) begin
            acc_valid <= 1'b1;
            acc_write <= cross_write;
            acc_addr <= cross_addr;
            acc_wdata <= cross_wdata;
            serve_tag <= tag_seen;
            state <= SERVE;
          end
        end

        // a request withdrawn during the access gets no acknowledge
        SERVE: begin
          if (acc_done) begin
            if (still_asked) begin
              cross_ack <= 1'b1;
              state <= ACK;
            end else begin
              state <= IDLE;
            end
          end
        end

        ACK: begin
          if (!still_asked) begin
            cross_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data hold, kept through a core reset so that an acknowledge
  // already crossing completes with its data
  always_ff @(posedge clk) begin
    if ((state == SERVE) && acc_done) begin
      cross_rdata <= acc_rdata;
    end
  end

endmodule
