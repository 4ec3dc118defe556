// Input capture of spine words into the history and error SRAMs.
module aec_slice_in (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mic_count <= '0;
      mic_started <= '0;
      mic_complete <= '0;
    end else if (mic_word) begin
      mic_count <= mic_count + 5'd1;
      if (mic_count == 5'd0)
        mic_started <= mic_started + 6'd1;
      if (mic_count == 5'd31)
        mic_complete <= mic_complete + 6'd1;
    end
  end

  // Configuration and keep bit travel with the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_keep <= '0;
      frame_adapt <= '0;
    end else if (mic_word && mic_count == 5'd0) begin
      frame_keep[mic_buffer] <= word_keep;
      frame_adapt[mic_buffer] <= ctl_adapt;
    end
  end

  always_ff @(posedge clk) begin
    if (mic_word && mic_count == 5'd0) begin
      frame_mu_shift[mic_buffer] <= ctl_mu_shift;
      frame_delta[mic_buffer] <= ctl_delta;
    end
  end

  // REFERENCE WORDS
  logic [2:0]  ref_count;
  logic [31:0] left_hold;
  logic        pending_last;
  logic [5:0]  ref_frame;

  assign ref_frame = (ref_count == 3'd0) ? ref_started : ref_started - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_count <= '0;
      ref_started <= '0;
    end else if (ref_word) begin
      ref_count <= ref_count + 3'd1;
      if (ref_count == 3'd0)
        ref_started <= ref_started + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_word && word_chan[0] == 1'b0)
      left_hold <= word_data;
  end

  // Readers of the history SRAM never take two cycles in a row, so a pair waits one cycle at most
  logic pair_done;

  assign pair_done = ref_word & word_chan[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_last <= 1'b0;
      ref_complete <= '0;
    end else begin
      if (pair_done) begin
        pending <= 1'b1;
        pending_last <= (ref_count == 3'd7);
      end else if (hist_wr_grant) begin
        pending <= 1'b0;
      end
      if (hist_wr_grant && pending_last)
        ref_complete <= ref_complete + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      hist_wr_addr <= {word_band, ref_frame};
      hist_wr_data <= {left_hold, word_data};
    end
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
