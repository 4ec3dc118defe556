// Router that pairs the input frames, decides keep or drop and places the words on the spine.
module aec_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_loaded,
  input  logic [7:0]  slice_mic_ready,
  input  logic [7:0]  slice_ref_ready,
  input  logic [7:0]  slice_clear_done,
  output logic        streams_enabled,
  input  logic        mic_frame_start,
  input  logic        mic_frame_end,
  input  logic        mic_at_boundary,
  input  logic        mic_empty,
  input  logic        ref_frame_start,
  input  logic        ref_frame_end,
  input  logic        ref_at_boundary,
  input  logic        ref_empty,
  input  logic        decorrelator_empty,
  output logic        mic_start_allowed,
  output logic        ref_start_allowed,
  input  logic        mic_valid,
  input  logic [31:0] mic_data,
  input  logic [7:0]  mic_pos,
  output logic        mic_take,
  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  input  logic [5:0]  ref_pos,
  output logic        ref_take,
  output logic [7:0]  smp_valid,
  output logic        smp_ref,
  output logic [1:0]  smp_band,
  output logic [2:0]  smp_chan,
  output logic        smp_keep,
  output logic [31:0] smp_data,
  input  logic        frame_pulled,
  input  logic        frame_delivered,
  input  logic        hold_inputs,
  input  logic        discard,
  output logic        inputs_drained,
  output logic        overrun,
  output logic        discarded
);

  logic [2:0] settle;
  logic       settled;

  logic [3:0] mic_started;
  logic [3:0] mic_completed;
  logic [3:0] ref_started;
  logic [3:0] ref_completed;
  logic [3:0] mic_started_next;
  logic [3:0] mic_completed_next;
  logic [3:0] ref_started_next;
  logic [3:0] ref_completed_next;
  logic [3:0] mic_lead;
  logic [3:0] ref_lead;
  logic [2:0] mic_ahead;      // mic_lead - 1, mic_lead and mic_lead + 1 at or above zero
  logic [2:0] mic_behind;     // the same at or below zero
  logic [2:0] ref_in_reach;   // ref_lead - 1, ref_lead and ref_lead + 1 at most one
  logic [1:0] mic_step;       // which of the three this cycle's frame events give
  logic [1:0] ref_step;
  logic [1:0] mic_at_target;  // mic_started and mic_started + 1 equal to hold_target
  logic [1:0] ref_at_target;
  logic       mic_held;
  logic       ref_held;
  logic [3:0] hold_target;
  logic [3:0] hold_target_now;
  logic       hold_active;

  logic [1:0] pull_pending;
  logic [1:0] deliver_pending;
  logic [2:0] undelivered;
  logic       mic_first;
  logic       keep_now;
  logic       frame_keep;

  logic [2:0] mic_slice;
  logic [2:0] ref_slice;
  logic       mic_eligible;
  logic       ref_eligible;
  logic       ref_turn;

  // START-UP
  // Slices leave reset a few cycles after the top, so their clear status is
  // read only once the spine has carried their own reset values
  assign settled = (settle == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      streams_enabled <= 1'b0;
    end else begin
      if (!settled)
        settle <= settle + 1'b1;
      if (settled && config_loaded && slice_clear_done == 8'hff)
        streams_enabled <= 1'b1;
    end
  end

  // FRAME COUNTS AT THE PORTS
  assign mic_started_next = mic_started + 4'(mic_frame_start);
  assign mic_completed_next = mic_completed + 4'(mic_frame_end);
  assign ref_started_next = ref_started + 4'(ref_frame_start);
  assign ref_completed_next = ref_completed + 4'(ref_frame_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mic_started <= '0;
      mic_completed <= '0;
      ref_started <= '0;
      ref_completed <= '0;
    end else begin
      mic_started <= mic_started_next;
      mic_completed <= mic_completed_next;
      ref_started <= ref_started_next;
      ref_completed <= ref_completed_next;
    end
  end

  // PAIRING AND BIST HOLD
  // Reference frame k + 2 may not begin before microphone frame k is complete.
  // For BIST both inputs run up to the frame that the leading one has begun.
  // The frame events of this cycle come late from the ports, so every test is
  // made on the registered counts for each step that the events can add, and
  // the events only choose among the results.
  assign mic_lead = mic_started - ref_started;
  assign ref_lead = ref_started - mic_completed;
  assign mic_step = {mic_frame_start && !ref_frame_start, mic_frame_start == ref_frame_start};
  assign ref_step = {ref_frame_start && !mic_frame_end, ref_frame_start == mic_frame_end};

  for (genvar step = 0; step < 3; step++) begin : g_step
    assign mic_ahead[step] = $signed(mic_lead + 4'(step) - 4'd1) >= 4'sd0;
    assign mic_behind[step] = $signed(mic_lead + 4'(step) - 4'd1) <= 4'sd0;
    assign ref_in_reach[step] = $signed(ref_lead + 4'(step) - 4'd1) <= 4'sd1;
  end

  assign mic_at_target = {mic_started + 4'd1 == hold_target, mic_started == hold_target};
  assign ref_at_target = {ref_started + 4'd1 == hold_target, ref_started == hold_target};

  // Before the hold target is registered, the leading input stops at once and
  // the other one at the leading count
  assign mic_held = hold_active ? mic_at_target[mic_frame_start] : mic_ahead[mic_step];
  assign ref_held = hold_active ? ref_at_target[ref_frame_start] : mic_behind[mic_step];
  assign hold_target_now = hold_active ? hold_target
                         : (mic_ahead[mic_step] ? mic_started_next : ref_started_next);

  // A microphone frame begins only when every slice has room for it, so no
  // word or padding of a short frame waits for a credit after the last input.
  // The credits arrive up to 2c + 6 cycles late, well within the 26 cycles
  // since the previous frame's word 224 passed, so they already count it.
  assign mic_start_allowed = !(hold_inputs && mic_held) && (&slice_mic_ready);
  assign ref_start_allowed = ref_in_reach[ref_step] && !(hold_inputs && ref_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_active <= 1'b0;
      hold_target <= '0;
    end else begin
      hold_active <= hold_inputs;
      hold_target <= hold_target_now;
    end
  end

  assign inputs_drained = hold_active
                       && streams_enabled
                       && mic_completed == hold_target
                       && ref_completed == hold_target
                       && mic_at_boundary
                       && ref_at_boundary
                       && mic_empty
                       && ref_empty
                       && decorrelator_empty;

  // KEEP OR DROP
  // A frame is kept when fewer than two earlier kept frames are undelivered,
  // which is what the slices' two result buffers can hold. The decision is
  // taken when the frame's first word leaves for slice 0, whose credit returns
  // only when frame k - 2 has been processed, so a stream that runs ahead of
  // the slices does not see frames in flight as a stalled output.
  assign undelivered = 3'(pull_pending) + 3'(deliver_pending);
  assign keep_now = (undelivered < 3'd2);
  assign mic_first = mic_take && (mic_pos == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_pending <= '0;
      deliver_pending <= '0;
      overrun <= 1'b0;
      frame_keep <= 1'b0;
      discarded <= 1'b0;
    end else begin
      if (discard)
        pull_pending <= '0;
      else
        pull_pending <= pull_pending + 2'(mic_first && keep_now) - 2'(frame_pulled);
      deliver_pending <= deliver_pending + 2'(frame_pulled) - 2'(frame_delivered);
      overrun <= mic_first && !keep_now;
      if (mic_first)
        frame_keep <= keep_now;
      discarded <= discard && pull_pending != 2'd0;
    end
  end

  // ROUTING
  // A slice's ready is a credit for a whole frame of one kind, checked at the
  // first word for that slice. The two kinds wait apart, so a microphone word
  // that cannot be placed never holds a reference word back.
  assign mic_slice = mic_pos[7:5];
  assign ref_slice = ref_pos[5:3];
  assign mic_eligible = mic_valid && (mic_pos[4:0] != 5'd0 || slice_mic_ready[mic_slice]);
  assign ref_eligible = ref_valid && (ref_pos[2:0] != 3'd0 || slice_ref_ready[ref_slice]);
  assign ref_take = ref_eligible && (!mic_eligible || ref_turn);
  assign mic_take = mic_eligible && !ref_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_turn <= 1'b0;
      smp_valid <= '0;
    end else begin
      if (mic_eligible && ref_eligible)
        ref_turn <= !ref_turn;
      if (ref_take)
        smp_valid <= 8'(1) << ref_slice;
      else if (mic_take)
        smp_valid <= 8'(1) << mic_slice;
      else
        smp_valid <= '0;
    end
  end

  // Once a microphone frame has begun, a word at a slice boundary always finds its credit
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;

  mic_credit_in_frame: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(mic_valid && mic_pos != 8'd0 && mic_pos[4:0] == 5'd0 && !slice_mic_ready[mic_slice]));
`endif

  always_ff @(posedge clk) begin
    smp_ref <= ref_take;
    smp_keep <= !ref_take && (mic_first ? keep_now : frame_keep);
    if (ref_take) begin
      smp_band <= ref_pos[2:1];
      smp_chan <= {2'b00, ref_pos[0]};
      smp_data <= ref_data;
    end else begin
      smp_band <= mic_pos[4:3];
      smp_chan <= mic_pos[2:0];
      smp_data <= mic_data;
    end
  end

endmodule
