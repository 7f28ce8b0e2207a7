module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cross_req,
  output logic        cross_tag,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_ack_tag,
  input  logic [31:0] cross_rdata,
  input  logic        core_idle,
  input  logic        core_rst_n
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    LAUNCH,
    WAIT_ACK,
    HOLD_ACK,
    DRAIN
  } state_t;

  state_t state;
  logic   settle_seen;
  logic   ack_seen;
  logic   ack_tag_seen;
  logic   idle_seen;
  logic   core_up;
  logic   ack_match;

  // core-domain levels
  sync_2ff #(
    .WIDTH (4)
  ) u_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({cross_ack, cross_ack_tag, core_idle, core_rst_n}),
    .q     ({ack_seen, ack_tag_seen, idle_seen, core_up})
  );

  assign ack_match = ack_seen && (ack_tag_seen == cross_tag);

  // After a reset of this side the core may still be serving an old request.
  // Two consecutive idle samples taken after the release lie more than three
  // core cycles after the request fell, so the core can no longer accept it.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= SETTLE;
      settle_seen <= 1'b0;
      cross_req <= 1'b0;
      cross_tag <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        SETTLE: begin
          settle_seen <= idle_seen;
          if (idle_seen && settle_seen) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (reg_req && core_up) begin
            cross_tag <= !cross_tag;
            state <= LAUNCH;
          end
        end

        // tag and held data settle one cycle before the request rises
        LAUNCH: begin
          cross_req <= 1'b1;
          state <= WAIT_ACK;
        end

        WAIT_ACK: begin
          if (ack_match) begin
            reg_rdata <= cross_rdata;
            reg_ack <= 1'b1;
            cross_req <= 1'b0;
            state <= HOLD_ACK;
          end
        end

        HOLD_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // Held request fields. The core side samples them whenever its synchronized
  // request is 1, which can last two core cycles after a register reset has
  // dropped the request, so no reset clears them. They change only in IDLE,
  // which is entered once the core side has let the previous request go.
  always_ff @(posedge reg_clk) begin
    if ((state == IDLE) && reg_req && core_up) begin
      cross_write <= reg_write;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

endmodule
