// Frame sequencer: processing phases, SRAM clear and BIST entry, frame credits and clock-gate enables.
module aec_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  mic_started,
  input  logic [5:0]  mic_complete,
  input  logic [5:0]  ref_started,
  input  logic [5:0]  ref_complete,
  input  logic [1:0]  buffer_keep,
  input  logic [1:0]  buffer_adapt,
  input  logic [3:0]  buffer_mu_shift [2],
  input  logic [28:0] buffer_delta [2],
  input  logic        bist_run,
  input  logic        mbist_busy,
  input  logic        mbist_run_end,
  output logic        mbist_start,
  output logic        mbist_abort,
  output logic [5:0]  frame,
  output logic        frame_keep,
  output logic        frame_adapt,
  output logic [3:0]  frame_mu_shift,
  output logic [31:0] delta_q,
  output logic        filter_start,
  input  logic        filter_done,
  output logic        kept_done,
  output logic        load_start,
  input  logic        load_done,
  output logic [1:0]  group_band,
  output logic        group_half,
  input  logic        solver_done,
  output logic        update_start,
  input  logic        update_done,
  output logic        release_g,
  output logic        filter_enable,
  output logic        load_enable,
  output logic        solver_enable,
  output logic        update_enable,
  output logic        mbist_enable,
  output logic        mic_ready,
  output logic        ref_ready,
  output logic        busy,
  output logic        clear_done,
  output logic        bist_done
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    FILTER,
    LOAD,
    SOLVE,
    UPDATE,
    RELEASE,
    BIST
  } state_t;

  state_t state;
  logic   bist_armed;                   // bist_run was seen low since the last run

  // FRAME START
  logic frame_ready;

  assign frame_ready = (mic_complete != frame) && (ref_complete != frame);

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      group_band <= '0;
      group_half <= 1'b0;
      bist_armed <= 1'b0;
      filter_start <= 1'b0;
      load_start <= 1'b0;
      update_start <= 1'b0;
      release_g <= 1'b0;
      kept_done <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      filter_start <= 1'b0;
      load_start <= 1'b0;
      update_start <= 1'b0;
      release_g <= 1'b0;
      kept_done <= 1'b0;
      mbist_start <= 1'b0;
      if (!bist_run)
        bist_armed <= 1'b1;

      case (state)
        CLEAR: begin
          if (!mbist_busy)
            state <= IDLE;
        end

        IDLE: begin
          if (frame_ready) begin
            state <= FILTER;
            filter_start <= 1'b1;
          end else if (bist_run && bist_armed) begin
            state <= BIST;
            bist_armed <= 1'b0;
            mbist_start <= 1'b1;
          end
        end

        FILTER: begin
          if (filter_done) begin
            kept_done <= frame_keep;
            group_band <= '0;
            group_half <= 1'b0;
            state <= LOAD;
            load_start <= 1'b1;
          end
        end

        LOAD: begin
          if (load_done)
            state <= SOLVE;
        end

        SOLVE: begin
          if (solver_done) begin
            state <= UPDATE;
            update_start <= 1'b1;
          end
        end

        UPDATE: begin
          if (update_done) begin
            state <= RELEASE;
            release_g <= 1'b1;
          end
        end

        RELEASE: begin
          {group_band, group_half} <= {group_band, group_half} + 3'd1;
          if ({group_band, group_half} == 3'd7) begin
            state <= IDLE;
          end else begin
            state <= LOAD;
            load_start <= 1'b1;
          end
        end

        BIST: begin
          if (!mbist_busy && !mbist_start)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign mbist_abort = (state == BIST) && !bist_run;

  // FRAME NUMBER
  logic frame_end;
  logic frame_clk;

  assign frame_end = (state == RELEASE) && ({group_band, group_half} == 3'd7);

  aec_clock_gate u_gate_frame (
    .clk     (clk),
    .enable  (frame_end),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n)
      frame <= '0;
    else
      frame <= frame + 6'd1;
  end

  // FRAME CONFIGURATION
  logic frame_begin;
  logic config_clk;

  assign frame_begin = (state == IDLE) && frame_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_keep <= 1'b0;
      frame_adapt <= 1'b0;
    end else if (frame_begin) begin
      frame_keep <= buffer_keep[frame[0]];
      frame_adapt <= buffer_adapt[frame[0]];
    end
  end

  aec_clock_gate u_gate_config (
    .clk     (clk),
    .enable  (frame_begin),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    frame_mu_shift <= buffer_mu_shift[frame[0]];
    delta_q <= {5'd0, buffer_delta[frame[0]][28:2]};
  end

  // CLOCK-GATE ENABLES
  assign filter_enable = (state == FILTER);
  assign load_enable = (state == LOAD);
  assign solver_enable = (state == LOAD) || (state == SOLVE) || (state == RELEASE);
  assign update_enable = (state == UPDATE);
  assign mbist_enable = mbist_busy || (state == BIST);

  // FRAME CREDITS AND STATUS
  logic [5:0] mic_held;
  logic [5:0] ref_held;
  logic       open;

  // A microphone buffer is released when its frame is finished, not when its samples are
  // read, so that a waiting frame never queues behind more than one frame.
  assign mic_held = mic_started - frame;
  assign ref_held = ref_started - frame;
  assign open = (state != CLEAR) && (state != BIST) && !mbist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mic_ready <= 1'b0;
      ref_ready <= 1'b0;
      busy <= 1'b0;
      clear_done <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      mic_ready <= open && (mic_held < 6'd2);
      ref_ready <= open && (ref_held < 6'd3);
      busy <= (state != IDLE && state != CLEAR && state != BIST) || (mic_started != frame) || (ref_started != frame);
      clear_done <= open;
      if (!bist_run)
        bist_done <= 1'b0;
      else if (state == BIST && mbist_run_end)
        bist_done <= 1'b1;
    end
  end

endmodule
