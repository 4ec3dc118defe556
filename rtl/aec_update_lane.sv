// Coefficient update lane: h += (X g) >>> (2 + s) for the four systems of a group.
module aec_update_lane #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   band,
  input  logic         half,
  input  logic [5:0]   frame,
  input  logic [3:0]   mu_shift,
  input  logic         adapt,
  input  logic [639:0] g,
  output logic         done,
  output logic [5:0]   coef_rd_en,
  output logic [7:0]   coef_rd_addr,
  output logic [2:0]   coef_slot_macro,
  input  logic [127:0] coef_slot_data,
  output logic [5:0]   coef_wr_en,
  output logic [7:0]   coef_wr_addr,
  output logic [127:0] coef_wr_data,
  output logic         hist_rd_en,
  output logic [7:0]   hist_rd_addr,
  input  logic [63:0]  hist_rd_data
);

  localparam int PHASES = 8 / LANES;              // cycles a word
  localparam int READ_DELAY = PHASES + 2;         // word start to coefficient read
  localparam int WRITE_DELAY = PHASES + 7;        // word start to write-back, an odd distance after the read

  typedef enum logic [1:0] {
    IDLE,
    PROLOGUE,
    WORDS,
    DRAIN
  } state_t;

  state_t state;
  logic   pipeline_busy;

  // WORD SEQUENCER
  // Tap-outer and system-inner. Word (m, k) starts every PHASES cycles, always an even
  // number, so every read lands on an even cycle and every write-back on an odd one.
  logic [2:0]  prologue_step;
  logic [5:0]  tap;
  logic [2:0]  tap_mod6;
  logic [2:0]  tap_div6;
  logic [1:0]  system;
  logic [2:0]  phase;
  logic        word_start;
  logic        last_phase;
  logic        tap_end;

  assign word_start = (state == WORDS) && (phase == 3'd0);
  assign last_phase = (phase == 3'(PHASES - 1));
  assign tap_end = (state == WORDS) && last_phase && (system == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prologue_step <= '0;
      system <= '0;
      phase <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PROLOGUE;
            prologue_step <= '0;
            system <= '0;
            phase <= '0;
          end
        end

        PROLOGUE: begin
          prologue_step <= prologue_step + 3'd1;
          if (prologue_step == 3'd7)
            state <= WORDS;
        end

        WORDS: begin
          if (last_phase) begin
            phase <= '0;
            system <= system + 2'd1;
            if (system == 2'd3 && tap == 6'd47)
              state <= DRAIN;
          end else begin
            phase <= phase + 3'd1;
          end
        end

        DRAIN: begin
          if (!pipeline_busy)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // TAP COUNTERS
  logic launch;
  logic tap_step;
  logic tap_load;
  logic tap_clk;

  assign launch = (state == IDLE) && start;
  assign tap_step = tap_end && (tap != 6'd47);
  assign tap_load = launch | tap_step;

  aec_clock_gate u_gate_tap (
    .clk     (clk),
    .enable  (tap_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      tap <= '0;
      tap_mod6 <= '0;
      tap_div6 <= '0;
    end else if (launch) begin
      tap <= '0;
      tap_mod6 <= '0;
      tap_div6 <= '0;
    end else begin
      tap <= tap + 6'd1;
      tap_mod6 <= (tap_mod6 == 3'd5) ? 3'd0 : tap_mod6 + 3'd1;
      tap_div6 <= (tap_mod6 == 3'd5) ? tap_div6 + 3'd1 : tap_div6;
    end
  end

  // HISTORY WINDOW
  // x(n-k), x(n-k-1), x(n-k-2), x(n-k-3) of the current tap. The prologue reads the
  // first four on alternate cycles, and each tap reads the word its successor needs.
  logic [63:0] window [4];
  logic [63:0] upcoming;
  logic        prologue_read;
  logic        tap_read;
  logic [1:0]  return_slot;
  logic        prologue_return;
  logic        tap_return;

  assign prologue_read = (state == PROLOGUE) && !prologue_step[0];
  assign tap_read = word_start && (system == 2'd0) && (tap != 6'd47);
  assign hist_rd_en = prologue_read | tap_read;
  assign hist_rd_addr = prologue_read ? {band, frame - {4'd0, prologue_step[2:1]}}
                                      : {band, frame - tap - 6'd4};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prologue_return <= 1'b0;
      tap_return <= 1'b0;
    end else begin
      prologue_return <= prologue_read;
      tap_return <= tap_read;
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= prologue_step[2:1];
  end

  // A tap end shifts the window by one word, and wins over a prologue return
  for (genvar slot = 0; slot < 4; slot++) begin : g_window
    logic        load;
    logic        gated_clk;
    logic [63:0] shift_word;
    logic [63:0] word;

    assign load = (prologue_return && return_slot == 2'(slot)) || tap_end;

    if (slot < 3) begin : g_inner
      assign shift_word = window[slot + 1];
    end else begin : g_last
      assign shift_word = upcoming;
    end

    aec_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= tap_end ? shift_word : hist_rd_data;
    end

    assign window[slot] = word;
  end

  logic upcoming_clk;

  aec_clock_gate u_gate_upcoming (
    .clk     (clk),
    .enable  (tap_return),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (upcoming_clk)
  );

  always_ff @(posedge upcoming_clk) begin
    upcoming <= hist_rd_data;
  end

  // STAGE 0: OPERANDS
  // Product j = phase * LANES + lane is side j / 4 (left first) and coordinate p = j mod 4.
  logic signed [15:0] x_re [LANES];
  logic signed [15:0] x_im [LANES];
  logic signed [19:0] g_re [LANES];
  logic signed [19:0] g_im [LANES];
  logic               s1_valid;
  logic               s1_side;
  logic               s1_first;

  logic [LANES-1:0][2:0]  product_index;
  logic [LANES-1:0][39:0] g_word;
  logic [LANES-1:0][63:0] x_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_index[lane] = 3'(phase * 3'(LANES) + 3'(lane));
      g_word[lane] = g[{system, product_index[lane][1:0]} * 40 +: 40];
      x_word[lane] = window[product_index[lane][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      x_re[lane] <= product_index[lane][2] ? x_word[lane][31:16] : x_word[lane][63:48];
      x_im[lane] <= product_index[lane][2] ? x_word[lane][15:0] : x_word[lane][47:32];
      g_re[lane] <= g_word[lane][39:20];
      g_im[lane] <= g_word[lane][19:0];
    end
  end

  logic [2:0] first_product;

  assign first_product = 3'(phase * 3'(LANES));

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= (state == WORDS);
  end

  always_ff @(posedge clk) begin
    s1_side <= first_product[2];
    s1_first <= (first_product[1:0] == 2'd0);
  end

  // STAGE 1: PRODUCTS
  // g times the signed upper and the unsigned lower byte of x, added in stage 2
  logic signed [27:0] upper_rr [LANES];
  logic signed [27:0] upper_ii [LANES];
  logic signed [27:0] upper_ri [LANES];
  logic signed [27:0] upper_ir [LANES];
  logic signed [28:0] lower_rr [LANES];
  logic signed [28:0] lower_ii [LANES];
  logic signed [28:0] lower_ri [LANES];
  logic signed [28:0] lower_ir [LANES];
  logic               s2_valid;
  logic               s2_side;
  logic               s2_first;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      upper_rr[lane] <= g_re[lane] * signed'(x_re[lane][15:8]);
      upper_ii[lane] <= g_im[lane] * signed'(x_im[lane][15:8]);
      upper_ri[lane] <= g_im[lane] * signed'(x_re[lane][15:8]);
      upper_ir[lane] <= g_re[lane] * signed'(x_im[lane][15:8]);
      lower_rr[lane] <= g_re[lane] * signed'({1'b0, x_re[lane][7:0]});
      lower_ii[lane] <= g_im[lane] * signed'({1'b0, x_im[lane][7:0]});
      lower_ri[lane] <= g_im[lane] * signed'({1'b0, x_re[lane][7:0]});
      lower_ir[lane] <= g_re[lane] * signed'({1'b0, x_im[lane][7:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_side <= s1_side;
    s2_first <= s1_first;
  end

  // STAGE 2: COMPLEX PRODUCTS
  // x g = (xr gr - xi gi) + j (xr gi + xi gr)
  logic signed [36:0] lane_re [LANES];
  logic signed [36:0] lane_im [LANES];
  logic               s3_valid;
  logic               s3_side;
  logic               s3_first;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_re[lane] <= (37'(upper_rr[lane]) <<< 8) + 37'(lower_rr[lane])
                     - (37'(upper_ii[lane]) <<< 8) - 37'(lower_ii[lane]);
      lane_im[lane] <= (37'(upper_ri[lane]) <<< 8) + 37'(lower_ri[lane])
                     + (37'(upper_ir[lane]) <<< 8) + 37'(lower_ir[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_side <= s2_side;
    s3_first <= s2_first;
  end

  // STAGE 3: LANE SUM
  logic signed [38:0] group_re;
  logic signed [38:0] group_im;
  logic signed [38:0] lanes_re;
  logic signed [38:0] lanes_im;
  logic               s4_valid;
  logic               s4_side;
  logic               s4_first;

  always_comb begin
    lanes_re = '0;
    lanes_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_re = lanes_re + 39'(lane_re[lane]);
      lanes_im = lanes_im + 39'(lane_im[lane]);
    end
  end

  always_ff @(posedge clk) begin
    group_re <= lanes_re;
    group_im <= lanes_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4_side <= s3_side;
    s4_first <= s3_first;
  end

  // STAGE 4: SIDE ACCUMULATORS
  // u of one side is complete after its last phase, 39 bits with 30 fraction bits
  logic signed [39:0] u_re [2];
  logic signed [39:0] u_im [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic               load;
    logic               gated_clk;
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;

    assign load = s4_valid && (s4_side == 1'(side));

    aec_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sum_re <= (s4_first ? 40'sd0 : sum_re) + 40'(group_re);
      sum_im <= (s4_first ? 40'sd0 : sum_im) + 40'(group_im);
    end

    assign u_re[side] = sum_re;
    assign u_im[side] = sum_im;
  end

  // WORD TAGS
  // Macro and address of each word, delayed to its read and to its write-back
  logic [11:0] word_tag;
  logic [11:0] tag [1:WRITE_DELAY];     // tag[i] left stage 0 i cycles ago
  logic [2:0]  word_macro;
  logic [3:0]  position;
  logic [2:0]  word_mic;

  assign word_mic = {half, system};
  assign position = {1'b0, tap_mod6} + {1'b0, word_mic};
  assign word_macro = (position >= 4'd12) ? 3'(position - 4'd12)
                    : (position >= 4'd6) ? 3'(position - 4'd6) : position[2:0];
  assign word_tag = {word_start, word_macro, band, word_mic, tap_div6};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= WRITE_DELAY; i++)
        tag[i] <= '0;
    end else begin
      tag[1] <= word_tag;
      for (int i = 2; i <= WRITE_DELAY; i++)
        tag[i] <= tag[i - 1];
    end
  end

  always_comb begin
    pipeline_busy = 1'b0;
    for (int i = 1; i <= WRITE_DELAY; i++)
      pipeline_busy = pipeline_busy | tag[i][11];
  end

  // COEFFICIENT READ
  logic [11:0]  read_tag;
  logic         read_return;
  logic [127:0] h;

  assign read_tag = tag[READ_DELAY];
  assign coef_slot_macro = read_tag[10:8];
  assign coef_rd_addr = read_tag[7:0];

  always_comb begin
    coef_rd_en = '0;
    if (read_tag[11])
      coef_rd_en[read_tag[10:8]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_return <= 1'b0;
    else
      read_return <= read_tag[11];
  end

  logic h_clk;

  aec_clock_gate u_gate_h (
    .clk     (clk),
    .enable  (read_return),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h <= coef_slot_data;
  end

  // SHIFT AND ADD
  // h = sat32(h + (u >>> (2 + s))) per part
  logic signed [39:0] step_re [2];
  logic signed [39:0] step_im [2];
  logic [4:0]         shift;

  assign shift = 5'd2 + {1'b0, mu_shift};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      step_re[i] <= u_re[i] >>> shift;
      step_im[i] <= u_im[i] >>> shift;
    end
  end

  function automatic logic [31:0] add_saturate(input logic [31:0] coefficient, input logic signed [39:0] step);
    logic signed [40:0] total;
    total = 41'(signed'(coefficient)) + 41'(step);
    if (total > 41'sh0_7fff_ffff)
      return 32'h7fff_ffff;
    else if (total < -41'sh0_8000_0000)
      return 32'h8000_0000;
    else
      return total[31:0];
  endfunction

  logic [127:0] result;
  logic [127:0] result_delayed;

  always_ff @(posedge clk) begin
    result <= {add_saturate(h[127:96], step_re[0]), add_saturate(h[95:64], step_im[0]),
               add_saturate(h[63:32], step_re[1]), add_saturate(h[31:0], step_im[1])};
    result_delayed <= result;
  end

  // WRITE-BACK
  logic [11:0] write_tag;

  assign write_tag = tag[WRITE_DELAY];
  assign coef_wr_addr = write_tag[7:0];
  assign coef_wr_data = result_delayed;

  always_comb begin
    coef_wr_en = '0;
    if (write_tag[11] && adapt)
      coef_wr_en[write_tag[10:8]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= (state == DRAIN) && !pipeline_busy;
  end

endmodule
