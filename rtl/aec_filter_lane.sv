// Filter lane: Gram update, echo estimate and a priori errors of one frame.
module aec_filter_lane #(
  parameter int LANES = 2,
  localparam int SLOTS = (LANES == 4) ? 2 : 1     // coefficient words a cycle
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [5:0]              frame,
  input  logic [3:0]              mu_shift,
  input  logic                    keep,
  input  logic                    err_buffer,
  output logic                    done,
  output logic [5:0]              coef_rd_en,
  output logic [5:0][7:0]         coef_rd_addr,
  output logic [SLOTS-1:0][2:0]   coef_slot_macro,
  input  logic [SLOTS-1:0][127:0] coef_slot_data,
  output logic                    hist_rd_en,
  output logic [7:0]              hist_rd_addr,
  input  logic [63:0]             hist_rd_data,
  output logic                    gram_rd_en,
  output logic [6:0]              gram_rd_addr,
  output logic                    gram_wr_en,
  output logic [6:0]              gram_wr_addr,
  output logic [63:0]             gram_wr_data,
  input  logic [63:0]             gram_rd_data,
  output logic                    err_rd_en,
  output logic                    err_wr_en,
  output logic [7:0]              err_addr,
  output logic [31:0]             err_wr_data,
  input  logic                    err_grant,
  input  logic [31:0]             err_rd_data
);

  localparam int SIDES = (LANES == 1) ? 1 : 2;    // tap sides a cycle and slot
  localparam int FLUSH = 4;                       // band number of the flush pass

  typedef enum logic [1:0] {
    IDLE,
    GRAM,
    TAPS,
    DRAIN
  } state_t;

  state_t state;

  // GRAM UPDATE
  logic        gram_done;
  logic        gram_hist_rd_en;
  logic [7:0]  gram_hist_rd_addr;
  logic        pair_load;
  logic [63:0] pair_left;
  logic        pair_valid;
  logic [49:0] pair_re;
  logic [49:0] pair_im;

  aec_gram_update u_gram_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .frame        (frame),
    .done         (gram_done),
    .hist_rd_en   (gram_hist_rd_en),
    .hist_rd_addr (gram_hist_rd_addr),
    .hist_rd_data (hist_rd_data),
    .pair_load    (pair_load),
    .pair_left    (pair_left),
    .pair_valid   (pair_valid),
    .pair_re      (pair_re),
    .pair_im      (pair_im),
    .gram_rd_en   (gram_rd_en),
    .gram_rd_addr (gram_rd_addr),
    .gram_wr_en   (gram_wr_en),
    .gram_wr_addr (gram_wr_addr),
    .gram_wr_data (gram_wr_data),
    .gram_rd_data (gram_rd_data)
  );

  // ERROR SRAM TRAFFIC
  logic [2:0]             bands_loaded;
  logic                   eps_done;
  logic [SLOTS-1:0]       y_valid;
  logic [SLOTS-1:0][2:0]  y_mic;
  logic [SLOTS-1:0][28:0] y_re;
  logic [SLOTS-1:0][28:0] y_im;

  aec_eps_engine #(
    .SLOTS (SLOTS)
  ) u_eps (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .mu_shift     (mu_shift),
    .keep         (keep),
    .mic_buffer   (frame[0]),
    .err_buffer   (err_buffer),
    .y_valid      (y_valid),
    .y_mic        (y_mic),
    .y_re         (y_re),
    .y_im         (y_im),
    .bands_loaded (bands_loaded),
    .done         (eps_done),
    .err_rd_en    (err_rd_en),
    .err_wr_en    (err_wr_en),
    .err_addr     (err_addr),
    .err_wr_data  (err_wr_data),
    .err_grant    (err_grant),
    .err_rd_data  (err_rd_data)
  );

  // TAP SEQUENCER
  // Tap-outer and microphone-inner, so one history word serves eight coefficient words.
  logic [2:0] band;
  logic [5:0] tap;
  logic [2:0] tap_mod6;
  logic [2:0] tap_div6;
  logic [2:0] mic;
  logic       side;                     // second cycle of a word at LANES = 1
  logic       band_start;
  logic       issue;
  logic       last_step;
  logic       flush;
  logic [3:0] drain_count;

  assign band_start = (tap == 6'd0) && (mic == 3'd0) && !side;
  assign issue = (state == TAPS) && !(band_start && band != 3'd0 && bands_loaded < band);
  assign flush = (band == 3'(FLUSH));
  assign last_step = (LANES == 1 ? side : 1'b1) && (mic == 3'(8 - SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start)
            state <= GRAM;
        end
        GRAM: begin
          if (gram_done)
            state <= TAPS;
        end
        TAPS: begin
          if (issue && flush && last_step)
            state <= DRAIN;
        end
        DRAIN: begin
          if (drain_count == 4'd0 && eps_done) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  logic drain_clk;

  aec_clock_gate u_gate_drain (
    .clk     (clk),
    .enable  ((state == TAPS) || (drain_count != 4'd0)),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n)
      drain_count <= '0;
    else if (state == TAPS)
      drain_count <= 4'd8;
    else
      drain_count <= drain_count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      band <= '0;
      mic <= '0;
      side <= 1'b0;
    end else if (issue) begin
      if (LANES == 1 && !side) begin
        side <= 1'b1;
      end else begin
        side <= 1'b0;
        mic <= mic + 3'(SLOTS);
        if (last_step && !flush && tap == 6'd47)
          band <= band + 3'd1;
      end
    end
  end

  // At LANES = 1 last_step already requires the second side
  logic tap_step;
  logic tap_clk;

  assign tap_step = issue && last_step && !flush;

  aec_clock_gate u_gate_tap (
    .clk     (clk),
    .enable  (start || tap_step),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!rst_n || start || tap == 6'd47) begin
      tap <= '0;
      tap_mod6 <= '0;
      tap_div6 <= '0;
    end else begin
      tap <= tap + 6'd1;
      tap_mod6 <= (tap_mod6 == 3'd5) ? 3'd0 : tap_mod6 + 3'd1;
      tap_div6 <= (tap_mod6 == 3'd5) ? tap_div6 + 3'd1 : tap_div6;
    end
  end

  // COEFFICIENT AND HISTORY READS
  // Tap k of microphone m lives in macro (m + k) mod 6 at {band, m, k div 6}.
  logic read_word;

  assign read_word = issue && !flush && !side;

  logic [SLOTS-1:0][2:0] slot_mic;
  logic [SLOTS-1:0][3:0] slot_position;

  always_comb begin
    coef_rd_en = '0;
    coef_rd_addr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_mic[s] = mic + 3'(s);
      slot_position[s] = {1'b0, tap_mod6} + {1'b0, slot_mic[s]};
      if (slot_position[s] >= 4'd12)
        coef_slot_macro[s] = 3'(slot_position[s] - 4'd12);
      else if (slot_position[s] >= 4'd6)
        coef_slot_macro[s] = 3'(slot_position[s] - 4'd6);
      else
        coef_slot_macro[s] = slot_position[s][2:0];
      if (read_word) begin
        coef_rd_en[coef_slot_macro[s]] = 1'b1;
        coef_rd_addr[coef_slot_macro[s]] = {band[1:0], slot_mic[s], tap_div6};
      end
    end
  end

  logic tap_hist_rd_en;

  assign tap_hist_rd_en = read_word && (mic == 3'd0);
  assign hist_rd_en = gram_hist_rd_en | tap_hist_rd_en;
  assign hist_rd_addr = gram_hist_rd_en ? gram_hist_rd_addr : {band[1:0], frame - tap};

  // STAGE 1: READ DATA
  logic                    s1_valid;
  logic                    s1_read;
  logic                    s1_new_x;
  logic                    s1_first;
  logic                    s1_side;
  logic                    s1_flush;
  logic [2:0]              s1_mic;
  logic [2:0]              s1_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_read <= read_word;
    s1_new_x <= tap_hist_rd_en;
    s1_first <= (tap == 6'd0);
    s1_side <= side;
    s1_flush <= flush;
    s1_mic <= mic;
    s1_band <= band;
  end

  // A Gram pair enters here too: the older word as x and the newest, widened, in place of
  // the coefficients, so that the word sum below is P(a, b). At LANES = 1 it takes two cycles.
  logic [SLOTS-1:0][127:0] coef;
  logic [63:0]             x;
  logic                    pair_second;
  logic                    s2_valid;
  logic                    s2_pair;
  logic                    s2_first;
  logic                    s2_side;
  logic [2:0]              s2_mic;
  logic [2:0]              s2_band;

  logic coef_load;
  logic x_clk;

  assign coef_load = s1_read || (s1_valid && s1_flush);

  for (genvar s = 0; s < SLOTS; s++) begin : g_coef
    logic [127:0] slot_coef;
    logic         coef_clk;

    aec_clock_gate u_gate_coef (
      .clk     (clk),
      .enable  (coef_load || (s == 0 && pair_load)),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (s == 0 && !coef_load)
        slot_coef <= {32'(signed'(pair_left[63:48])), 32'(signed'(pair_left[47:32])),
                      32'(signed'(pair_left[31:16])), 32'(signed'(pair_left[15:0]))};
      else
        slot_coef <= s1_flush ? '0 : coef_slot_data[s];
    end

    assign coef[s] = slot_coef;
  end

  aec_clock_gate u_gate_x (
    .clk     (clk),
    .enable  (s1_new_x || pair_load),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x <= hist_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_second <= 1'b0;
      s2_valid <= 1'b0;
      s2_pair <= 1'b0;
    end else begin
      pair_second <= (LANES == 1) && pair_load;
      s2_valid <= s1_valid;
      s2_pair <= pair_load | pair_second;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_side <= (pair_load | pair_second) ? pair_second : s1_side;
    s2_mic <= s1_mic;
    s2_band <= s1_band;
  end

  // STAGE 2: PRODUCTS
  // conj(h) x = (hr xr + hi xi) + j (hr xi - hi xr). Each product is taken as two halves,
  // h times the signed upper byte and the unsigned lower byte of x, because a whole
  // 32 x 16 product and its carry chain do not fit one cycle. Stage 3 adds the halves.
  logic signed [39:0] upper_rr [SLOTS][SIDES];
  logic signed [39:0] upper_ii [SLOTS][SIDES];
  logic signed [39:0] upper_ri [SLOTS][SIDES];
  logic signed [39:0] upper_ir [SLOTS][SIDES];
  logic signed [40:0] lower_rr [SLOTS][SIDES];
  logic signed [40:0] lower_ii [SLOTS][SIDES];
  logic signed [40:0] lower_ri [SLOTS][SIDES];
  logic signed [40:0] lower_ir [SLOTS][SIDES];
  logic               s3_valid;
  logic               s3_pair;
  logic               s3_first;
  logic               s3_side;
  logic [2:0]         s3_mic;
  logic [2:0]         s3_band;

  logic signed [31:0] h_re [SLOTS][SIDES];
  logic signed [31:0] h_im [SLOTS][SIDES];
  logic signed [7:0]  x_re_upper [SIDES];
  logic signed [7:0]  x_im_upper [SIDES];
  logic signed [8:0]  x_re_lower [SIDES];
  logic signed [8:0]  x_im_lower [SIDES];

  always_comb begin
    for (int i = 0; i < SIDES; i++) begin
      if ((LANES == 1) ? s2_side : (i == 1)) begin
        x_re_upper[i] = x[31:24];
        x_re_lower[i] = {1'b0, x[23:16]};
        x_im_upper[i] = x[15:8];
        x_im_lower[i] = {1'b0, x[7:0]};
        for (int s = 0; s < SLOTS; s++) begin
          h_re[s][i] = coef[s][63:32];
          h_im[s][i] = coef[s][31:0];
        end
      end else begin
        x_re_upper[i] = x[63:56];
        x_re_lower[i] = {1'b0, x[55:48]};
        x_im_upper[i] = x[47:40];
        x_im_lower[i] = {1'b0, x[39:32]};
        for (int s = 0; s < SLOTS; s++) begin
          h_re[s][i] = coef[s][127:96];
          h_im[s][i] = coef[s][95:64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < SIDES; i++) begin
        upper_rr[s][i] <= h_re[s][i] * x_re_upper[i];
        upper_ii[s][i] <= h_im[s][i] * x_im_upper[i];
        upper_ri[s][i] <= h_re[s][i] * x_im_upper[i];
        upper_ir[s][i] <= h_im[s][i] * x_re_upper[i];
        lower_rr[s][i] <= h_re[s][i] * x_re_lower[i];
        lower_ii[s][i] <= h_im[s][i] * x_im_lower[i];
        lower_ri[s][i] <= h_re[s][i] * x_im_lower[i];
        lower_ir[s][i] <= h_im[s][i] * x_re_lower[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_pair <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_pair <= s2_pair;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    s3_side <= s2_side;
    s3_mic <= s2_mic;
    s3_band <= s2_band;
  end

  // STAGE 3: SIDE SUMS
  logic signed [48:0] side_re [SLOTS][SIDES];
  logic signed [48:0] side_im [SLOTS][SIDES];
  logic               s4_valid;
  logic               s4_pair;
  logic               s4_first;
  logic               s4_side;
  logic [2:0]         s4_mic;
  logic [2:0]         s4_band;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < SIDES; i++) begin
        side_re[s][i] <= (49'(upper_rr[s][i]) <<< 8) + 49'(lower_rr[s][i])
                       + (49'(upper_ii[s][i]) <<< 8) + 49'(lower_ii[s][i]);
        side_im[s][i] <= (49'(upper_ri[s][i]) <<< 8) + 49'(lower_ri[s][i])
                       - (49'(upper_ir[s][i]) <<< 8) - 49'(lower_ir[s][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_pair <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_pair <= s3_pair;
    end
  end

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_side <= s3_side;
    s4_mic <= s3_mic;
    s4_band <= s3_band;
  end

  // STAGE 4: WORD SUMS
  // At LANES = 1 the left half of a word waits one cycle for the right half.
  logic signed [49:0] word_re [SLOTS];
  logic signed [49:0] word_im [SLOTS];
  logic               s5_valid;
  logic               s5_pair;
  logic               s5_first;
  logic [2:0]         s5_mic;
  logic [2:0]         s5_band;

  if (LANES == 1) begin : g_left
    logic signed [48:0] left_re;
    logic signed [48:0] left_im;
    logic               left_clk;

    aec_clock_gate u_gate_left (
      .clk     (clk),
      .enable  (!s4_side),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (left_clk)
    );

    always_ff @(posedge left_clk) begin
      left_re <= side_re[0][0];
      left_im <= side_im[0][0];
    end

    always_ff @(posedge clk) begin
      word_re[0] <= 50'(left_re) + 50'(side_re[0][0]);
      word_im[0] <= 50'(left_im) + 50'(side_im[0][0]);
    end
  end else begin : g_word
    always_ff @(posedge clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        word_re[s] <= 50'(side_re[s][0]) + 50'(side_re[s][SIDES-1]);
        word_im[s] <= 50'(side_im[s][0]) + 50'(side_im[s][SIDES-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_pair <= 1'b0;
    end else begin
      s5_valid <= s4_valid && (LANES != 1 || s4_side);
      s5_pair <= s4_pair && (LANES != 1 || s4_side);
    end
  end

  assign pair_valid = s5_pair;
  assign pair_re = word_re[0];
  assign pair_im = word_im[0];

  always_ff @(posedge clk) begin
    s5_first <= s4_first;
    s5_mic <= s4_mic;
    s5_band <= s4_band;
  end

  // STAGE 5: ACCUMULATOR RING
  // Eight accumulators rotate with the microphone order. The head holds the previous band's
  // estimate of the same microphone when a band's first tap arrives, so it leaves there.
  logic signed [56:0] ring_re [8];
  logic signed [56:0] ring_im [8];
  logic signed [56:0] sum_re [SLOTS];
  logic signed [56:0] sum_im [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sum_re[s] = (s5_first ? 57'sd0 : ring_re[s]) + 57'(word_re[s]);
      sum_im[s] = (s5_first ? 57'sd0 : ring_im[s]) + 57'(word_im[s]);
    end
  end

  logic ring_clk;

  aec_clock_gate u_gate_ring (
    .clk     (clk),
    .enable  (s5_valid),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 8 - SLOTS; i++) begin
      ring_re[i] <= ring_re[i + SLOTS];
      ring_im[i] <= ring_im[i + SLOTS];
    end
    for (int s = 0; s < SLOTS; s++) begin
      ring_re[8 - SLOTS + s] <= sum_re[s];
      ring_im[8 - SLOTS + s] <= sum_im[s];
    end
  end

  // y16 = (y + 2^27) >>> 28
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        y_valid[s] <= s5_valid && s5_first && (s5_band != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      y_mic[s] <= s5_mic + 3'(s);
      y_re[s] <= ring_re[s][56:28] + {28'd0, ring_re[s][27]};
      y_im[s] <= ring_im[s][56:28] + {28'd0, ring_im[s][27]};
    end
  end

endmodule
