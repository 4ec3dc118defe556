// Input capture of spine words into the history and error SRAMs.
module aec_slice_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        word_ref,
  input  logic [1:0]  word_band,
  input  logic [2:0]  word_chan,
  input  logic        word_keep,
  input  logic [31:0] word_data,
  input  logic        ctl_adapt,
  input  logic [3:0]  ctl_mu_shift,
  input  logic [28:0] ctl_delta,
  output logic        err_wr_en,
  output logic [7:0]  err_wr_addr,
  output logic [31:0] err_wr_data,
  output logic        hist_wr_en,
  output logic [7:0]  hist_wr_addr,
  output logic [63:0] hist_wr_data,
  input  logic        hist_wr_grant,
  output logic        pending,            // a reference pair waits for the history SRAM
  output logic [5:0]  mic_started,
  output logic [5:0]  mic_complete,
  output logic [5:0]  ref_started,
  output logic [5:0]  ref_complete,
  output logic [1:0]  frame_keep,         // per microphone buffer
  output logic [1:0]  frame_adapt,
  output logic [3:0]  frame_mu_shift [2],
  output logic [28:0] frame_delta [2]
);

  logic mic_word;
  logic ref_word;

  assign mic_word = word_valid & ~word_ref;
  assign ref_word = word_valid & word_ref;

  // MICROPHONE WORDS
  logic [4:0] mic_count;
  logic       mic_buffer;

  // The first word of a frame opens the buffer of the next frame number
  assign mic_buffer = (mic_count == 5'd0) ? mic_started[0] : ~mic_started[0];

  assign err_wr_en = mic_word;
  assign err_wr_addr = {2'b10, mic_buffer, word_band, word_chan};
  assign err_wr_data = word_data;

  logic mic_first;
  logic mic_last;
  logic mic_count_clk;
  logic mic_started_clk;
  logic mic_complete_clk;

  assign mic_first = mic_word && (mic_count == 5'd0);
  assign mic_last = mic_word && (mic_count == 5'd31);

  aec_clock_gate u_gate_mic_count (
    .clk     (clk),
    .enable  (mic_word),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (mic_count_clk)
  );

  aec_clock_gate u_gate_mic_started (
    .clk     (clk),
    .enable  (mic_first),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (mic_started_clk)
  );

  aec_clock_gate u_gate_mic_complete (
    .clk     (clk),
    .enable  (mic_last),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (mic_complete_clk)
  );

  always_ff @(posedge mic_count_clk) begin
    if (!rst_n)
      mic_count <= '0;
    else
      mic_count <= mic_count + 5'd1;
  end

  always_ff @(posedge mic_started_clk) begin
    if (!rst_n)
      mic_started <= '0;
    else
      mic_started <= mic_started + 6'd1;
  end

  always_ff @(posedge mic_complete_clk) begin
    if (!rst_n)
      mic_complete <= '0;
    else
      mic_complete <= mic_complete + 6'd1;
  end

  // Configuration and keep bit travel with the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_keep <= '0;
      frame_adapt <= '0;
    end else if (mic_first) begin
      frame_keep[mic_buffer] <= word_keep;
      frame_adapt[mic_buffer] <= ctl_adapt;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic        load;
    logic        gated_clk;
    logic [3:0]  mu_shift;
    logic [28:0] delta;

    assign load = mic_first && (mic_buffer == 1'(buffer));

    aec_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      mu_shift <= ctl_mu_shift;
      delta <= ctl_delta;
    end

    assign frame_mu_shift[buffer] = mu_shift;
    assign frame_delta[buffer] = delta;
  end

  // REFERENCE WORDS
  logic [2:0]  ref_count;
  logic [31:0] left_hold;
  logic        pending_last;
  logic [5:0]  ref_frame;

  assign ref_frame = (ref_count == 3'd0) ? ref_started : ref_started - 6'd1;

  logic ref_first;
  logic left_word;
  logic ref_started_clk;
  logic left_clk;

  assign ref_first = ref_word && (ref_count == 3'd0);
  assign left_word = ref_word && (word_chan[0] == 1'b0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ref_count <= '0;
    else if (ref_word)
      ref_count <= ref_count + 3'd1;
  end

  aec_clock_gate u_gate_ref_started (
    .clk     (clk),
    .enable  (ref_first),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (ref_started_clk)
  );

  always_ff @(posedge ref_started_clk) begin
    if (!rst_n)
      ref_started <= '0;
    else
      ref_started <= ref_started + 6'd1;
  end

  aec_clock_gate u_gate_left (
    .clk     (clk),
    .enable  (left_word),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_hold <= word_data;
  end

  // Readers of the history SRAM never take two cycles in a row, so a pair waits one cycle at most
  logic pair_done;

  assign pair_done = ref_word & word_chan[0];

  logic ref_last;
  logic ref_complete_clk;
  logic pair_clk;

  assign ref_last = hist_wr_grant && pending_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_last <= 1'b0;
    end else if (pair_done) begin
      pending <= 1'b1;
      pending_last <= (ref_count == 3'd7);
    end else if (hist_wr_grant) begin
      pending <= 1'b0;
    end
  end

  aec_clock_gate u_gate_ref_complete (
    .clk     (clk),
    .enable  (ref_last),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (ref_complete_clk)
  );

  always_ff @(posedge ref_complete_clk) begin
    if (!rst_n)
      ref_complete <= '0;
    else
      ref_complete <= ref_complete + 6'd1;
  end

  aec_clock_gate u_gate_pair (
    .clk     (clk),
    .enable  (pair_done),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    hist_wr_addr <= {word_band, ref_frame};
    hist_wr_data <= {left_hold, word_data};
  end

  assign hist_wr_en = pending;

  // The next pair needs two more words, so it can never find the last one still waiting
  // The logic is unknown, or random in a two-state run, until its reset first acts, so the check
  // waits for that reset to end.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;

  pair_not_lost: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(pair_done && pending && !hist_wr_grant));
`endif

endmodule
