// DCD solver for the four microphone systems of one group, which share the band's Gram matrix.
module aec_dcd_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gram_valid,
  input  logic [3:0]   gram_entry,
  input  logic [63:0]  gram_data,
  input  logic [31:0]  delta_q,
  input  logic         eps_valid,
  input  logic [1:0]   eps_context,
  input  logic [1:0]   eps_index,
  input  logic [31:0]  eps_data,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [639:0] g,
  input  logic         release_g,
  input  logic         scan_en
);

  localparam int ISSUE_CYCLES = 32;   // 8 updates x 4 contexts

  // The last write-back ends at cycle 34; one more rotation brings context 0 back to slot 0,
  // where the loader expects it
  localparam int RUN_CYCLES = 36;

  // Entry number of (i, j), i <= j, in the stored Hermitian half
  function automatic int entry(input int i, input int j);
    if (i == 0)
      return j;
    else if (i == 1)
      return 3 + j;
    else if (i == 2)
      return 5 + j;
    else
      return 9;
  endfunction

  // RUN CONTROL
  logic       launch;
  logic       issue;
  logic [5:0] cycle;

  assign launch = start & ~busy & ~done;
  assign issue = busy & (cycle < 6'(ISSUE_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (busy) begin
      if (cycle == 6'(RUN_CYCLES - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else if (release_g) begin
      done <= 1'b0;
    end
  end

  // The cycle count and the loop state below load together on this clock
  logic run_load;
  logic run_clk;

  assign run_load = launch | busy;

  aec_clock_gate u_gate_run (
    .clk     (clk),
    .enable  (run_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n || launch)
      cycle <= '0;
    else
      cycle <= cycle + 6'd1;
  end

  // GRAM MATRIX
  logic [31:0]        gram_re [10];
  logic [31:0]        gram_im [10];
  logic signed [32:0] diagonal [4];   // A_pp = G_pp.re + delta_q, exact

  logic [9:0] gram_load;
  logic [9:0] gram_clk;

  // The banks keep their registers in the generate blocks, because one array written on
  // several clocks draws a multiple-driver warning from the simulator
  for (genvar e = 0; e < 10; e++) begin : gram_bank
    assign gram_load[e] = gram_valid && !busy && gram_entry == 4'(e);

    aec_clock_gate u_gate (
      .clk     (clk),
      .enable  (gram_load[e]),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (gram_clk[e])
    );

    logic [31:0] re;
    logic [31:0] im;

    always_ff @(posedge gram_clk[e]) begin
      re <= gram_data[63:32];
      im <= gram_data[31:0];
    end

    assign gram_re[e] = re;
    assign gram_im[e] = im;
  end

  logic diagonal_clk;

  aec_clock_gate u_gate_diagonal (
    .clk     (clk),
    .enable  (launch),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk) begin
    for (int p = 0; p < 4; p++) begin
      diagonal[p] <= $signed({gram_re[entry(p, p)][31], gram_re[entry(p, p)]}) + $signed({delta_q[31], delta_q});
    end
  end

  // Column p of A, with conj(G_pi) below the diagonal. The negation is taken in 33 bits,
  // so the imaginary part -2^31 becomes +2^31 before it is shifted.
  logic signed [32:0] column_re [4][4];   // [p][i]
  logic signed [32:0] column_im [4][4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (i == p) begin
          column_re[p][i] = diagonal[p];
          column_im[p][i] = '0;
        end else if (i < p) begin
          column_re[p][i] = $signed({gram_re[entry(i, p)][31], gram_re[entry(i, p)]});
          column_im[p][i] = $signed({gram_im[entry(i, p)][31], gram_im[entry(i, p)]});
        end else begin
          column_re[p][i] = $signed({gram_re[entry(p, i)][31], gram_re[entry(p, i)]});
          column_im[p][i] = -$signed({gram_im[entry(p, i)][31], gram_im[entry(p, i)]});
        end
      end
    end
  end

  // RESIDUAL RING
  // Slot s holds the context that is in loop stage s + 1. Part 2i is r_i.re and part 2i+1 is r_i.im.
  // When idle, context c rests in slot (4 - c) mod 4.
  logic [7:0][31:0] residual [4];
  logic [3:0]       shift_k [4];   // k of the context in each slot
  logic             halted [4];    // no k' was found, so the context is finished
  logic [7:0][31:0] written;       // residual leaving stage 4

  logic [1:0]  eps_slot;
  logic [31:0] eps_re;
  logic [31:0] eps_im;

  assign eps_slot = 2'd0 - eps_context;
  assign eps_re = {{8{eps_data[31]}}, eps_data[31:16], 8'd0};
  assign eps_im = -{{8{eps_data[15]}}, eps_data[15:0], 8'd0};

  // Every r_i of a slot has a gate of its own, because an eps word writes one r_i alone
  logic [7:0][31:0] shifted [4];   // slot contents after one step of the ring
  logic [3:0]       residual_load [4];
  logic [3:0]       residual_clk [4];

  assign shifted[0] = written;
  assign shifted[1] = residual[0];
  assign shifted[2] = residual[1];
  assign shifted[3] = residual[2];

  for (genvar s = 0; s < 4; s++) begin : residual_slot
    for (genvar i = 0; i < 4; i++) begin : residual_part
      assign residual_load[s][i] = busy || (eps_valid && eps_slot == 2'(s) && eps_index == 2'(i));

      aec_clock_gate u_gate (
        .clk     (clk),
        .enable  (residual_load[s][i]),
        .reset   (1'b0),
        .scan_en (scan_en),
        .gclk    (residual_clk[s][i])
      );

      logic [31:0] re;
      logic [31:0] im;

      always_ff @(posedge residual_clk[s][i]) begin
        if (busy) begin
          re <= shifted[s][2 * i];
          im <= shifted[s][2 * i + 1];
        end else begin
          re <= eps_re;
          im <= eps_im;
        end
      end

      assign residual[s][2 * i] = re;
      assign residual[s][2 * i + 1] = im;
    end
  end

  // STAGE 1: MAGNITUDES AND PAIRS
  logic [31:0] magnitude [8];
  logic        positive [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      magnitude[n] = residual[0][n][31] ? -residual[0][n] : residual[0][n];
      positive[n] = !residual[0][n][31] && (residual[0][n] != '0);
    end
  end

  logic        s2_valid;
  logic [1:0]  s2_context;
  logic [31:0] pair_magnitude [4];
  logic        pair_part [4];       // 1 when the imaginary part won
  logic        pair_positive [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= issue;
  end

  always_ff @(posedge clk) begin
    s2_context <= cycle[1:0];
    for (int i = 0; i < 4; i++) begin
      if (magnitude[2 * i + 1] > magnitude[2 * i]) begin
        pair_magnitude[i] <= magnitude[2 * i + 1];
        pair_part[i] <= 1'b1;
        pair_positive[i] <= positive[2 * i + 1];
      end else begin
        pair_magnitude[i] <= magnitude[2 * i];
        pair_part[i] <= 1'b0;
        pair_positive[i] <= positive[2 * i];
      end
    end
  end

  // STAGE 2: MAXIMUM OF FOUR
  // The later candidate wins only when strictly larger, so the first of equal magnitudes is kept.
  // The pivot A_pp of each candidate travels with it, so that stage 3 starts its compares from a
  // register instead of a select by p.
  logic [31:0]        half_magnitude [2];
  logic [1:0]         half_p [2];
  logic               half_part [2];
  logic               half_positive [2];
  logic signed [32:0] half_pivot [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (pair_magnitude[2 * h + 1] > pair_magnitude[2 * h]) begin
        half_magnitude[h] = pair_magnitude[2 * h + 1];
        half_p[h] = 2'(2 * h + 1);
        half_part[h] = pair_part[2 * h + 1];
        half_positive[h] = pair_positive[2 * h + 1];
        half_pivot[h] = diagonal[2 * h + 1];
      end else begin
        half_magnitude[h] = pair_magnitude[2 * h];
        half_p[h] = 2'(2 * h);
        half_part[h] = pair_part[2 * h];
        half_positive[h] = pair_positive[2 * h];
        half_pivot[h] = diagonal[2 * h];
      end
    end
  end

  logic               s3_valid;
  logic [1:0]         s3_context;
  logic [31:0]        s3_magnitude;
  logic [1:0]         s3_p;
  logic               s3_part;
  logic               s3_positive;
  logic signed [32:0] s3_pivot;       // A_pp of the chosen p
  logic [15:0]        s3_floor;       // bit j set for j >= k

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_context <= s2_context;
    if (half_magnitude[1] > half_magnitude[0]) begin
      s3_magnitude <= half_magnitude[1];
      s3_p <= half_p[1];
      s3_part <= half_part[1];
      s3_positive <= half_positive[1];
      s3_pivot <= half_pivot[1];
    end else begin
      s3_magnitude <= half_magnitude[0];
      s3_p <= half_p[0];
      s3_part <= half_part[0];
      s3_positive <= half_positive[0];
      s3_pivot <= half_pivot[0];
    end
    for (int j = 0; j < 16; j++) begin
      s3_floor[j] <= 4'(j) >= shift_k[1];
    end
  end

  // STAGE 3: SHIFTED COMPARES AND COLUMN SELECT
  logic [15:0]        above;     // |r_c| > A_pp >>> (j + 1)
  logic [15:0]        allowed;
  logic               found;
  logic               k3;
  logic               k2;
  logic               k1;
  logic               k0;
  logic [3:0]         next_k;
  logic               advance;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      above[j] = $signed({1'b0, s3_magnitude}) > (s3_pivot >>> (j + 1));
    end
  end

  // above rises once with j and stays high, so allowed is a thermometer code and its
  // count of zeros is the new k
  assign allowed = above & s3_floor;
  assign found = allowed[15];
  assign k3 = ~allowed[7];
  assign k2 = k3 ? ~allowed[11] : ~allowed[3];
  assign k1 = ~allowed[{k3, k2, 2'b01}];
  assign k0 = ~allowed[{k3, k2, k1, 1'b0}];
  assign next_k = {k3, k2, k1, k0};
  assign advance = s3_valid & ~halted[2] & found;

  logic signed [32:0] operand_re [4];   // column part that moves r_i.re
  logic signed [32:0] operand_im [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (s3_part) begin
        operand_re[i] = column_im[s3_p][i];
        operand_im[i] = column_re[s3_p][i];
      end else begin
        operand_re[i] = column_re[s3_p][i];
        operand_im[i] = column_im[s3_p][i];
      end
    end
  end

  // Reset as well as launch clears the loop state, so that it is never unknown behind the gate
  always_ff @(posedge run_clk) begin
    if (!rst_n || launch) begin
      for (int s = 0; s < 4; s++) begin
        shift_k[s] <= '0;
        halted[s] <= 1'b0;
      end
    end else begin
      shift_k[0] <= shift_k[3];
      shift_k[1] <= shift_k[0];
      shift_k[2] <= shift_k[1];
      shift_k[3] <= advance ? next_k : shift_k[2];
      halted[0] <= halted[3];
      halted[1] <= halted[0];
      halted[2] <= halted[1];
      halted[3] <= halted[2] | (s3_valid & ~found);
    end
  end

  // The shift by k is split: multiples of 4 here, the remainder in stage 4
  logic               s4_advance;
  logic [1:0]         s4_context;
  logic [1:0]         s4_p;
  logic               s4_part;
  logic               s4_positive;
  logic [3:0]         s4_k;
  logic signed [32:0] coarse_re [4];
  logic signed [32:0] coarse_im [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_advance <= 1'b0;
    else
      s4_advance <= advance;
  end

  always_ff @(posedge clk) begin
    s4_context <= s3_context;
    s4_p <= s3_p;
    s4_part <= s3_part;
    s4_positive <= s3_positive;
    s4_k <= next_k;
    for (int i = 0; i < 4; i++) begin
      coarse_re[i] <= operand_re[i] >>> {next_k[3:2], 2'b00};
      coarse_im[i] <= operand_im[i] >>> {next_k[3:2], 2'b00};
    end
  end

  // STAGE 4: RESIDUAL UPDATE
  // Real step: r_i -= s col_i. Imaginary step: r_i.re += s col_i.im, r_i.im -= s col_i.re.
  logic        subtract_re;
  logic        subtract_im;
  logic [31:0] fine_re [4];
  logic [31:0] fine_im [4];

  assign subtract_re = s4_part ^ s4_positive;
  assign subtract_im = s4_positive;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fine_re[i] = 32'(coarse_re[i] >>> s4_k[1:0]);
      fine_im[i] = 32'(coarse_im[i] >>> s4_k[1:0]);
      if (s4_advance) begin
        written[2 * i] = residual[3][2 * i] + (fine_re[i] ^ {32{subtract_re}}) + 32'(subtract_re);
        written[2 * i + 1] = residual[3][2 * i + 1] + (fine_im[i] ^ {32{subtract_im}}) + 32'(subtract_im);
      end else begin
        written[2 * i] = residual[3][2 * i];
        written[2 * i + 1] = residual[3][2 * i + 1];
      end
    end
  end

  // SOLUTION
  logic [19:0] solution [32];   // index {context, p, part}, part 1 is the imaginary part
  logic [4:0]  solution_index;
  logic [19:0] solution_step;

  assign solution_index = {s4_context, s4_p, s4_part};
  assign solution_step = 20'h08000 >> s4_k;

  logic [31:0] solution_load;
  logic [31:0] solution_clk;

  for (genvar n = 0; n < 32; n++) begin : solution_bank
    assign solution_load[n] = launch || (s4_advance && solution_index == 5'(n));

    aec_clock_gate u_gate (
      .clk     (clk),
      .enable  (solution_load[n]),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (solution_clk[n])
    );

    logic [19:0] value;

    always_ff @(posedge solution_clk[n]) begin
      if (launch)
        value <= '0;
      else if (s4_positive)
        value <= value + solution_step;
      else
        value <= value - solution_step;
    end

    assign solution[n] = value;
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      g[n * 40 +: 40] = {solution[2 * n], solution[2 * n + 1]};
    end
  end

  // CHECKS
  // The logic is unknown, or random in a two-state run, until its reset first acts, so the check
  // waits for that reset to end.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;

  thermometer_k : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    s3_valid |-> (allowed[14:0] & ~allowed[15:1]) == '0);
`endif

endmodule
