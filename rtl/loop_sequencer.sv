module loop_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start_write,
  input  logic             status_write,
  input  logic             freeze_write,
  input  logic [7:0]       control_wdata,
  input  logic [31:0]      level,
  input  logic [7:0]       iter_limit,
  input  logic             init_busy,
  output logic             tone_valid,
  input  logic             tone_ready,
  output logic [31:0]      tone_data,
  output logic             slot_start,
  output logic [1:0]       slot_chain,
  output logic [1:0]       slot_gain,
  output logic [5:0]       slot_f0,
  output logic [2:0]       slot_count,
  input  logic             slot_written,
  output logic             fit_start,
  output logic             fit_pass,
  output logic [1:0]       fit_chain,
  input  logic             fit_done,
  input  logic [31:0]      fit_residual,
  output logic             send_start,
  output logic [1:0]       send_chain,
  input  logic             send_done,
  output logic [7:0]       pending,
  output logic [3:0]       done,
  output logic [3:0]       busy,
  output logic [3:0]       freeze_request,
  output logic [3:0]       frozen,
  output logic             engine_active,
  output logic             engine_idle,
  output logic [1:0]       active_chain,
  output logic [3:0][31:0] residual,
  output logic [3:0][7:0]  iterations
);

  localparam int LANES = iqc_pkg::LANES;
  localparam int SLOTS = iqc_pkg::GAINS * iqc_pkg::SLOTS_PER_GAIN;
  localparam logic [6:0] LANE_STEP = 7'(LANES);
  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);
  localparam logic [9:0] OFFER_COUNT = 10'(iqc_pkg::SLOT_CYCLES - 2);

  typedef enum logic [3:0] {
    IDLE,
    ALIGN,
    OFFER,
    SWEEP,
    RESIDUAL_PASS,
    TEST,
    FIT_PASS,
    SEND,
    FINISH
  } state_t;

  state_t      state;
  logic        seq_clk;
  logic        seq_enable;
  logic [3:0]  pending_loop;
  logic [3:0]  pending_fit;
  logic [3:0]  pending_any;
  logic [3:0]  active_onehot;
  logic        take;
  logic [1:0]  take_chain;
  logic        active_fit;
  logic [7:0]  iteration;
  logic [7:0]  limit;
  logic [31:0] residual_value;
  logic [9:0]  slot_timer;
  logic        transfer;
  logic [1:0]  schedule_gain;
  logic [6:0]  schedule_f0;
  logic        schedule_done;
  logic        schedule_first;
  logic [6:0]  schedule_left;
  logic [2:0]  schedule_count;
  logic [6:0]  schedule_next;
  logic [6:0]  slots_written;

  // chain selection
  assign pending_any = pending_loop | pending_fit;
  assign pending = {pending_fit, pending_loop};
  assign active_onehot = engine_active ? (4'b0001 << active_chain) : 4'b0000;
  assign busy = pending_any | active_onehot;
  assign engine_active = (state != IDLE);
  assign engine_idle = !init_busy && !engine_active && (pending_any == 4'b0000);
  assign take = (state == IDLE) && !init_busy && (pending_any != 4'b0000);

  always_comb begin
    take_chain = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (pending_any[c]) begin
        take_chain = 2'(c);
      end
    end
  end

  // start queue, done flags and freeze requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_loop <= '0;
      pending_fit <= '0;
      done <= '0;
      freeze_request <= '0;
      frozen <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (take && (take_chain == 2'(c))) begin
          pending_loop[c] <= 1'b0;
          pending_fit[c] <= 1'b0;
        end else if (start_write && !busy[c]) begin
          if (control_wdata[c]) begin
            pending_loop[c] <= 1'b1;
          end else if (control_wdata[4 + c]) begin
            pending_fit[c] <= 1'b1;
          end
        end
      end

      if ((state == FINISH) || (status_write)) begin
        done <= (done & ~(status_write ? control_wdata[3:0] : 4'h0)) | ((state == FINISH) ? (4'b0001 << active_chain) : 4'h0);
      end

      if (freeze_write) begin
        freeze_request <= control_wdata[3:0];
      end else if (start_write) begin
        freeze_request <= freeze_request & ~(control_wdata[3:0] | control_wdata[7:4]);
      end

      frozen <= freeze_request & ~busy;
    end
  end

  // Loop state runs on a gated clock. Every pulse it raises is cleared in a
  // state other than idle, so none is left standing while the clock is off.
  // The gate is open during reset so that a reset already low at time zero
  // still sets these registers in simulation.
  assign seq_enable = take || engine_active || !rst_n;

  clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (seq_enable),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  // slot schedule
  assign transfer = tone_valid && tone_ready;

  // slot fields leave in the transfer cycle, so that sample 0 is the one taken at the next edge
  assign slot_start = transfer;
  assign slot_chain = tone_data[31:30];
  assign slot_gain = tone_data[29:28];
  assign slot_f0 = tone_data[27:22];
  assign slot_count = tone_data[21:19];
  assign schedule_left = 7'd64 - schedule_f0;
  assign schedule_count = (schedule_left < LANE_STEP) ? schedule_left[2:0] : LANE_STEP[2:0];
  assign schedule_next = schedule_f0 + LANE_STEP;
  assign limit = (iter_limit == 8'd0) ? 8'd1 : iter_limit;
  assign fit_chain = active_chain;
  assign send_chain = active_chain;

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      active_chain <= 2'd0;
      active_fit <= 1'b0;
      iteration <= '0;
      residual_value <= '0;
      fit_start <= 1'b0;
      fit_pass <= 1'b0;
      send_start <= 1'b0;
      tone_valid <= 1'b0;
      tone_data <= '0;
      slot_timer <= '0;
      schedule_gain <= 2'd0;
      schedule_f0 <= 7'd0;
      schedule_done <= 1'b0;
      schedule_first <= 1'b0;
      slots_written <= '0;
      residual <= {4{32'hFFFF_FFFF}};
      iterations <= '0;
    end else begin
      fit_start <= 1'b0;
      send_start <= 1'b0;

      // tone link
      slot_timer <= slot_timer + 10'd1;
      if (transfer) begin
        tone_valid <= 1'b0;
        slot_timer <= 10'd0;
      end

      if (slot_written) begin
        slots_written <= slots_written + 7'd1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            active_chain <= take_chain;
            active_fit <= pending_fit[take_chain];
            iteration <= 8'd0;
            if (pending_fit[take_chain]) begin
              fit_start <= 1'b1;
              fit_pass <= 1'b1;
              state <= FIT_PASS;
            end else begin
              send_start <= 1'b1;
              state <= ALIGN;
            end
          end
        end

        // stored coefficients go out before the first sweep
        ALIGN: begin
          if (send_done) begin
            state <= OFFER;
          end
        end

        OFFER: begin
          iteration <= iteration + 8'd1;
          schedule_gain <= 2'd0;
          schedule_f0 <= 7'd0;
          schedule_done <= 1'b0;
          schedule_first <= 1'b1;
          slots_written <= '0;
          state <= SWEEP;
        end

        // the next word is offered so that it transfers 1024 cycles after the last transfer at the earliest
        SWEEP: begin
          if (!tone_valid && !schedule_done && (schedule_first || (slot_timer == OFFER_COUNT))) begin
            tone_valid <= 1'b1;
            schedule_first <= 1'b0;
            tone_data <= {active_chain, schedule_gain, schedule_f0[5:0], schedule_count, 19'd0};
            if (schedule_next >= 7'd64) begin
              schedule_f0 <= 7'd0;
              schedule_gain <= schedule_gain + 2'd1;
              schedule_done <= (schedule_gain == 2'd3);
            end else begin
              schedule_f0 <= schedule_next;
            end
          end
          if (slot_written && (slots_written == LAST_SLOT)) begin
            fit_start <= 1'b1;
            fit_pass <= 1'b0;
            state <= RESIDUAL_PASS;
          end
        end

        RESIDUAL_PASS: begin
          if (fit_done) begin
            residual_value <= fit_residual;
            state <= TEST;
          end
        end

        TEST: begin
          residual[active_chain] <= residual_value;
          iterations[active_chain] <= iteration;
          if ((residual_value < level) || (iteration >= limit)) begin
            state <= FINISH;
          end else begin
            fit_start <= 1'b1;
            fit_pass <= 1'b1;
            state <= FIT_PASS;
          end
        end

        FIT_PASS: begin
          if (fit_done) begin
            send_start <= 1'b1;
            state <= SEND;
          end
        end

        SEND: begin
          if (send_done) begin
            state <= state_t'(active_fit ? FINISH : OFFER);
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
