// BIST control that drains the streams, runs March C- in every slice and holds the results.
module aec_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,    // tck domain
  input  logic [8:0]  select_request,   // tck domain, written with START
  input  logic        inputs_drained,
  input  logic        merge_idle,
  input  logic [7:0]  slice_busy,
  input  logic [7:0]  slice_clear_done,
  input  logic [7:0]  slice_done,
  input  logic [71:0] slice_fail,
  output logic        hold_inputs,
  output logic        hold_merge,
  output logic        drop_results,
  output logic        bist_run,
  output logic [8:0]  bist_select,
  output logic        busy,
  output logic [7:0]  done,
  output logic [71:0] fail
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] FLUSH = 3'd2;
  localparam logic [2:0] SETTLE = 3'd3;
  localparam logic [2:0] MERGE = 3'd4;
  localparam logic [2:0] DROP = 3'd5;
  localparam logic [2:0] RUN = 3'd6;
  localparam logic [2:0] CLEAR = 3'd7;

  logic       start_seen;
  logic       start_last;
  logic       start_rise;
  logic [8:0] select_seen;
  logic [2:0] state;
  logic [4:0] flush_count;
  logic [7:0] clear_low_seen;

  // START FROM THE TAP
  aec_sync u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_seen)
  );

  aec_sync #(.WIDTH(9)) u_select_sync (
    .clk (clk),
    .d   (select_request),
    .q   (select_seen)
  );

  // The previous value resets to 1 to avoid a run from a START that is
  // already set when the core leaves reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_last <= 1'b1;
    else
      start_last <= start_seen;
  end

  assign start_rise = start_seen && !start_last;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_count <= '0;
      clear_low_seen <= '0;
      done <= '0;
      drop_results <= 1'b0;
    end else begin
      drop_results <= 1'b0;
      case (state)
        IDLE: begin
          if (start_rise) begin
            state <= DRAIN;
            done <= '0;
          end
        end
        DRAIN: begin
          flush_count <= '0;
          if (inputs_drained)
            state <= FLUSH;
        end
        // Words still on the spine reach their slices, and the slices' busy
        // flags travel back, within this many cycles
        FLUSH: begin
          flush_count <= flush_count + 1'b1;
          if (flush_count == 5'd31) begin
            state <= SETTLE;
            flush_count <= '0;
          end
        end
        // Idle must hold for eight cycles, so that a slice passing from one
        // frame to the next is never taken for idle
        SETTLE: begin
          if (slice_busy != 8'd0)
            flush_count <= '0;
          else
            flush_count <= flush_count + 1'b1;
          if (slice_busy == 8'd0 && flush_count == 5'd7)
            state <= MERGE;
        end
        MERGE: begin
          if (merge_idle) begin
            state <= DROP;
            drop_results <= 1'b1;
          end
        end
        DROP: begin
          state <= RUN;
          clear_low_seen <= '0;
        end
        RUN: begin
          done <= done | slice_done;
          clear_low_seen <= clear_low_seen | ~slice_clear_done;
          if (done == 8'hff)
            state <= CLEAR;
        end
        default: begin
          clear_low_seen <= clear_low_seen | ~slice_clear_done;
          if (clear_low_seen == 8'hff && slice_clear_done == 8'hff)
            state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS
  for (genvar slice = 0; slice < 8; slice++) begin : g_result
    always_ff @(posedge clk) begin
      if (!rst_n)
        fail[9*slice +: 9] <= '0;
      else if (state == IDLE && start_rise)
        fail[9*slice +: 9] <= '0;
      else if (state == RUN && slice_done[slice] && !done[slice])
        fail[9*slice +: 9] <= slice_fail[9*slice +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_select <= '0;
    else if (state == DROP)
      bist_select <= select_seen;
  end

  // BUSY crosses into tck, so it leaves a register and never a decode of the state
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= (state != IDLE);
  end

  assign hold_inputs = (state != IDLE);
  assign hold_merge = (state == MERGE) || (state == DROP) || (state == RUN) || (state == CLEAR);
  assign bist_run = (state == RUN);

endmodule
