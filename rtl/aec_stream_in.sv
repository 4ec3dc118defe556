// Stream input port that enforces the frame length, padding short frames and trimming long ones.
module aec_stream_in #(
  parameter int WORDS = 256,
  parameter int POSITION_BITS = $clog2(WORDS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,     // asserted at once with rst_n, holds in_ready low
  input  logic                     scan_en,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_last,
  input  logic [31:0]              in_data,
  input  logic                     enable,
  input  logic                     start_allowed,  // a frame may begin at the next word 0
  output logic                     frame_start,
  output logic                     frame_end,
  output logic                     short_frame,
  output logic                     long_frame,
  output logic                     at_boundary,
  output logic                     empty,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [31:0]              out_data,
  output logic [POSITION_BITS-1:0] out_pos
);

  localparam int DEPTH = 4;
  localparam logic [POSITION_BITS-1:0] FINAL = POSITION_BITS'(WORDS - 1);

  logic                     ready;
  logic                     at_zero;
  logic                     at_final;
  logic                     room;
  logic                     accept;
  logic                     take;
  logic                     word_end;
  logic                     short_end;
  logic                     long_end;
  logic                     discard_end;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic                     discarding;
  logic                     discarding_next;
  logic                     pad_pending;
  logic                     pad_pending_next;
  logic                     pad_done;
  logic                     word_zero_next;
  logic                     ready_next;

  logic                     fifo_pop;
  logic [32:0]              fifo_head;
  logic [2:0]               fifo_count;
  logic                     fifo_empty;

  logic                     padding;
  logic [POSITION_BITS-1:0] frame_position;
  logic                     load;
  logic                     head_end;

  // PORT TRACKING
  // The port's own reset synchronizer gates ready, so that a reset asserted
  // between edges refuses the word at the next edge without routing the core
  // reset to the pin.
  assign in_ready = ready && port_rst_n;
  assign accept = in_valid && ready;
  assign take = accept && !discarding;
  assign at_zero = (position == '0);
  assign at_final = (position == FINAL);
  assign word_end = take && (in_last || at_final);
  assign short_end = take && in_last && !at_final;
  assign long_end = take && !in_last && at_final;
  assign discard_end = accept && discarding && in_last;

  assign frame_start = take && at_zero;
  assign frame_end = word_end;
  assign at_boundary = at_zero && !discarding;

  always_comb begin
    if (word_end)
      position_next = '0;
    else if (take)
      position_next = position + 1'b1;
    else
      position_next = position;
  end

  assign discarding_next = long_end || (discarding && !discard_end);
  assign pad_pending_next = short_end || (pad_pending && !pad_done);

  // A new frame waits until the padding of a short one has left, so that
  // the configuration loaded at its start never reaches the padded words.
  // The port's valid arrives late, so it only selects among tests of the
  // registered position and count.
  assign word_zero_next = (word_end || (at_zero && !take)) && !discarding_next;
  assign room = take ? (fifo_count < 3'(DEPTH - 1)) : (fifo_count < 3'(DEPTH));
  assign ready_next = enable
                   && room
                   && !(word_zero_next && (!start_allowed || pad_pending_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      position <= '0;
      discarding <= 1'b0;
      pad_pending <= 1'b0;
      short_frame <= 1'b0;
      long_frame <= 1'b0;
    end else begin
      ready <= ready_next;
      position <= position_next;
      discarding <= discarding_next;
      pad_pending <= pad_pending_next;
      short_frame <= short_end;
      long_frame <= long_end;
    end
  end

  // WORD BUFFER
  aec_fifo #(.WIDTH(33), .DEPTH(DEPTH)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (take),
    .push_data ({word_end, in_data}),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .count     (fifo_count)
  );

  assign fifo_empty = (fifo_count == 3'd0);

  assign head_end = fifo_head[32];

  // FRAMER
  assign load = !out_valid || out_ready;
  assign fifo_pop = load && !padding && !fifo_empty;
  assign pad_done = load && padding && frame_position == FINAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      padding <= 1'b0;
      frame_position <= '0;
    end else if (load) begin
      if (padding) begin
        out_valid <= 1'b1;
        if (frame_position == FINAL) begin
          padding <= 1'b0;
          frame_position <= '0;
        end else begin
          frame_position <= frame_position + 1'b1;
        end
      end else if (!fifo_empty) begin
        out_valid <= 1'b1;
        if (head_end && frame_position != FINAL)
          padding <= 1'b1;
        if (head_end && frame_position == FINAL)
          frame_position <= '0;
        else
          frame_position <= frame_position + 1'b1;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_pos <= frame_position;
      if (padding)
        out_data <= '0;
      else
        out_data <= fifo_head[31:0];
    end
  end

  assign empty = fifo_empty && !out_valid && !padding;

endmodule
