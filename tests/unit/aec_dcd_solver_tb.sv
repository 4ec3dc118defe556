// Unit testbench of the DCD solver against a reference written from the specification.
module aec_dcd_solver_tb;

  localparam int RANDOM_RUNS = 200;
  localparam int MAX_RUN_CYCLES = 40;

  logic         clk;
  logic         rst_n;
  logic         gram_valid;
  logic [3:0]   gram_entry;
  logic [63:0]  gram_data;
  logic [31:0]  delta_q;
  logic         eps_valid;
  logic [1:0]   eps_context;
  logic [1:0]   eps_index;
  logic [31:0]  eps_data;
  logic         start;
  logic         busy;
  logic         done;
  logic [639:0] g;
  logic         release_g;

  aec_dcd_solver dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .gram_valid  (gram_valid),
    .gram_entry  (gram_entry),
    .gram_data   (gram_data),
    .delta_q     (delta_q),
    .eps_valid   (eps_valid),
    .eps_context (eps_context),
    .eps_index   (eps_index),
    .eps_data    (eps_data),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .g           (g),
    .release_g   (release_g),
    .scan_en     (1'b0)
  );

  always #5 clk = ~clk;

  // SYSTEM UNDER TEST
  logic [31:0] gram_re [10];
  logic [31:0] gram_im [10];
  logic [31:0] delta;
  logic [31:0] eps [4][4];           // [context][i], {re16, im16}

  logic [19:0] expected_g_re [4][4];   // [context][p]
  logic [19:0] expected_g_im [4][4];
  logic [31:0] expected_r_re [4][4];
  logic [31:0] expected_r_im [4][4];

  int passed;
  int failed;
  int cycles;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // REFERENCE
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

  function automatic longint signed32(input logic [31:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint wrap32(input longint value);
    return longint'($signed(value[31:0]));
  endfunction

  // A_ip of the regularized matrix, exact (33 bits at most)
  function automatic void matrix_element(input int i, input int p, output longint re, output longint im);
    if (i == p) begin
      re = signed32(gram_re[entry(p, p)]) + signed32(delta);
      im = 0;
    end else if (i < p) begin
      re = signed32(gram_re[entry(i, p)]);
      im = signed32(gram_im[entry(i, p)]);
    end else begin
      re = signed32(gram_re[entry(p, i)]);
      im = -signed32(gram_im[entry(p, i)]);
    end
  endfunction

  function automatic void reference_solve(input int c);
    longint r_re [4];
    longint r_im [4];
    longint g_re [4];
    longint g_im [4];
    int     k;
    bit     stopped;

    for (int i = 0; i < 4; i++) begin
      r_re[i] = signed16(eps[c][i][31:16]) * 256;
      r_im[i] = -(signed16(eps[c][i][15:0]) * 256);
      g_re[i] = 0;
      g_im[i] = 0;
    end
    k = 0;
    stopped = 0;

    for (int update = 0; update < 8; update++) begin
      longint best_value;
      longint best_magnitude;
      int     best;
      int     p;
      int     new_k;
      bit     found;
      longint pivot;
      longint unused;
      longint sign;

      if (stopped)
        continue;

      // largest part, first of equals
      best = 0;
      best_magnitude = -1;
      best_value = 0;
      for (int n = 0; n < 8; n++) begin
        longint value;
        longint magnitude;
        value = (n % 2 == 1) ? r_im[n / 2] : r_re[n / 2];
        magnitude = (value < 0) ? -value : value;
        if (magnitude > best_magnitude) begin
          best = n;
          best_magnitude = magnitude;
          best_value = value;
        end
      end
      p = best / 2;

      // smallest k' from k to 15
      matrix_element(p, p, pivot, unused);
      found = 0;
      new_k = 0;
      for (int candidate = 15; candidate >= k; candidate--) begin
        if (best_magnitude > (pivot >>> (candidate + 1))) begin
          found = 1;
          new_k = candidate;
        end
      end
      if (!found) begin
        stopped = 1;
        continue;
      end
      k = new_k;
      sign = (best_value > 0) ? 1 : -1;

      // residual and solution
      for (int i = 0; i < 4; i++) begin
        longint column_re;
        longint column_im;
        matrix_element(i, p, column_re, column_im);
        column_re = column_re >>> k;
        column_im = column_im >>> k;
        if (best % 2 == 0) begin
          r_re[i] = wrap32(r_re[i] - sign * column_re);
          r_im[i] = wrap32(r_im[i] - sign * column_im);
        end else begin
          r_re[i] = wrap32(r_re[i] + sign * column_im);
          r_im[i] = wrap32(r_im[i] - sign * column_re);
        end
      end
      if (best % 2 == 0)
        g_re[p] = g_re[p] + sign * (longint'(1) << (15 - k));
      else
        g_im[p] = g_im[p] + sign * (longint'(1) << (15 - k));
    end

    for (int i = 0; i < 4; i++) begin
      expected_g_re[c][i] = g_re[i][19:0];
      expected_g_im[c][i] = g_im[i][19:0];
      expected_r_re[c][i] = r_re[i][31:0];
      expected_r_im[c][i] = r_im[i][31:0];
    end
  endfunction

  // STIMULUS
  // Gram matrix of a random 52-frame history, formed as the filter lane forms it
  task automatic make_gram_from_history(input int amplitude_shift);
    logic [15:0] history [52][4];   // [age][left re, left im, right re, right im]
    longint sum_re;
    longint sum_im;

    for (int age = 0; age < 52; age++) begin
      for (int part = 0; part < 4; part++) begin
        history[age][part] = 16'($signed(16'($urandom())) >>> amplitude_shift);
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 4; j++) begin
        sum_re = 0;
        sum_im = 0;
        for (int step = 0; step < 48; step++) begin
          longint product_re;
          longint product_im;
          product_re = 0;
          product_im = 0;
          for (int side = 0; side < 2; side++) begin
            longint a_re;
            longint a_im;
            longint b_re;
            longint b_im;
            a_re = signed16(history[i + step][2 * side]);
            a_im = signed16(history[i + step][2 * side + 1]);
            b_re = signed16(history[j + step][2 * side]);
            b_im = signed16(history[j + step][2 * side + 1]);
            product_re = product_re + a_re * b_re + a_im * b_im;
            product_im = product_im + a_re * b_im - a_im * b_re;
          end
          sum_re = sum_re + (product_re >>> 7);
          sum_im = sum_im + (product_im >>> 7);
        end
        gram_re[entry(i, j)] = sum_re[31:0];
        gram_im[entry(i, j)] = sum_im[31:0];
      end
    end
  endtask

  function automatic logic [15:0] random_part(input int shift);
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      default: return 16'($signed(16'($urandom())) >>> shift);
    endcase
  endfunction

  function automatic logic [31:0] random_word32();
    case ($urandom_range(0, 9))
      0: return 32'h8000_0000;
      1: return 32'h7fff_ffff;
      2: return 32'h0000_0000;
      3: return 32'hffff_ffff;
      default: return $urandom();
    endcase
  endfunction

  task automatic clear_system();
    for (int e = 0; e < 10; e++) begin
      gram_re[e] = '0;
      gram_im[e] = '0;
    end
    delta = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        eps[c][i] = '0;
      end
    end
  endtask

  // DRIVER
  // The 26 words go in a random order with random gaps
  task automatic load_system();
    int order [26];
    int gap;

    for (int n = 0; n < 26; n++) begin
      order[n] = n;
    end
    order.shuffle();
    @(negedge clk);
    delta_q = delta;
    for (int n = 0; n < 26; n++) begin
      if (order[n] < 10) begin
        gram_valid = 1'b1;
        gram_entry = 4'(order[n]);
        gram_data = {gram_re[order[n]], gram_im[order[n]]};
      end else begin
        eps_valid = 1'b1;
        eps_context = 2'((order[n] - 10) / 4);
        eps_index = 2'((order[n] - 10) % 4);
        eps_data = eps[(order[n] - 10) / 4][(order[n] - 10) % 4];
      end
      @(negedge clk);
      gram_valid = 1'b0;
      eps_valid = 1'b0;
      gap = $urandom_range(0, 2);
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic pulse_start();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // CHECKER
  task automatic check_results(input string name);
    int mismatches;
    int slot;

    for (int c = 0; c < 4; c++) begin
      reference_solve(c);
    end
    for (int c = 0; c < 4; c++) begin
      mismatches = 0;
      slot = (4 - c) % 4;
      for (int p = 0; p < 4; p++) begin
        logic [19:0] got_re;
        logic [19:0] got_im;
        got_re = g[(4 * c + p) * 40 + 20 +: 20];
        got_im = g[(4 * c + p) * 40 +: 20];
        if (got_re !== expected_g_re[c][p] || got_im !== expected_g_im[c][p]) begin
          $display("MISMATCH %s context %0d g_%0d: got (%h, %h), expected (%h, %h)", name, c, p,
                   got_re, got_im, expected_g_re[c][p], expected_g_im[c][p]);
          mismatches++;
        end
        if (dut.residual[slot][2 * p] !== expected_r_re[c][p] ||
            dut.residual[slot][2 * p + 1] !== expected_r_im[c][p]) begin
          $display("MISMATCH %s context %0d r_%0d: got (%h, %h), expected (%h, %h)", name, c, p,
                   dut.residual[slot][2 * p], dut.residual[slot][2 * p + 1],
                   expected_r_re[c][p], expected_r_im[c][p]);
          mismatches++;
        end
      end
      if (mismatches == 0)
        passed++;
      else
        failed++;
    end
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAILED %s", what);
    end
  endtask

  // One full group: load, start, wait for done, compare, release
  task automatic run_system(input string name, input bit extra_start);
    int started;
    int length;

    load_system();
    pulse_start();
    started = cycles;
    expect_true(busy === 1'b1 && done === 1'b0, {name, ": busy after start"});
    if (extra_start) begin
      repeat ($urandom_range(1, 30)) @(negedge clk);
      if (busy)
        pulse_start();
    end
    while (done !== 1'b1 && cycles - started < 2 * MAX_RUN_CYCLES) begin
      @(negedge clk);
    end
    length = cycles - started;
    expect_true(done === 1'b1 && busy === 1'b0 && length <= MAX_RUN_CYCLES,
                $sformatf("%s: done after %0d cycles", name, length));
    check_results(name);
    release_g = 1'b1;
    @(negedge clk);
    release_g = 1'b0;
    expect_true(done === 1'b0 && busy === 1'b0, {name, ": done falls on release"});
  endtask

  task automatic check_residual(input logic [31:0] got, input logic [31:0] want, input string what);
    expect_true(got === want, $sformatf("%s: got %h, expected %h", what, got, want));
  endtask

  task automatic check_solution(input logic [19:0] got, input logic [19:0] want, input string what);
    expect_true(got === want, $sformatf("%s: got %h, expected %h", what, got, want));
  endtask

  // DIRECTED CASES
  // R = 2^-6 I at quarter scale is 2^17 on the diagonal
  task automatic unit_diagonal_case(input string name, input logic [31:0] diagonal, input logic [31:0] regularization);
    clear_system();
    for (int p = 0; p < 4; p++) begin
      gram_re[entry(p, p)] = diagonal;
    end
    delta = regularization;
    eps[0][0] = 32'h2000_0000;   // 0.25
    eps[1][0] = 32'h0000_2000;   // 0.25j
    eps[2][3] = 32'he000_0000;   // -0.25
    run_system(name, 1'b0);
  endtask

  initial begin
    clk = 1'b0;
    passed = 0;
    failed = 0;
    cycles = 0;
    rst_n = 1'b0;
    gram_valid = 1'b0;
    gram_entry = '0;
    gram_data = '0;
    delta_q = '0;
    eps_valid = 1'b0;
    eps_context = '0;
    eps_index = '0;
    eps_data = '0;
    start = 1'b0;
    release_g = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_true(busy === 1'b0 && done === 1'b0, "idle after reset");

    // R2: eight full steps reach g_0 = 8.0 and leave r_0 = 0.125 (2^20 at quarter scale)
    unit_diagonal_case("R2 diagonal", 32'h0002_0000, 32'h0);
    check_solution(g[20 +: 20], 20'(8 << 15), "R2 diagonal g_0.re");
    check_residual(dut.residual[0][0], 32'h0010_0000, "R2 diagonal r_0.re");
    check_solution(g[160 +: 20], 20'(-(8 << 15)), "R2 diagonal context 1 g_0.im");
    check_residual(dut.residual[3][1], 32'hfff0_0000, "R2 diagonal context 1 r_0.im");
    check_solution(g[(8 + 3) * 40 + 20 +: 20], 20'(-(8 << 15)), "R2 diagonal context 2 g_3.re");
    expect_true(g[12 * 40 +: 160] === '0, "R2 diagonal context 3 g = 0");

    unit_diagonal_case("R2 silent far end", 32'h0, 32'h0002_0000);
    check_solution(g[20 +: 20], 20'(8 << 15), "R2 silent far end g_0.re");
    check_residual(dut.residual[0][0], 32'h0010_0000, "R2 silent far end r_0.re");

    // At 2^19 the system is solved exactly after four steps
    unit_diagonal_case("diagonal 2^19", 32'h0008_0000, 32'h0);
    check_solution(g[20 +: 20], 20'(4 << 15), "diagonal 2^19 g_0.re");
    check_residual(dut.residual[0][0], 32'h0, "diagonal 2^19 r_0.re");

    // eps = 0
    clear_system();
    make_gram_from_history(0);
    delta = 32'h0000_4000;
    run_system("eps zero", 1'b0);
    expect_true(g === '0, "eps zero g = 0");

    // R = 0 and delta = 0: every step adds a whole unit to the same part
    clear_system();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        eps[c][i] = {random_part(4), random_part(4)};
      end
    end
    eps[3][0] = 32'h0;
    eps[3][1] = 32'h0;
    eps[3][2] = 32'h0;
    eps[3][3] = 32'h0;
    run_system("R zero", 1'b0);

    // -32768 everywhere, and equal magnitudes in every part
    clear_system();
    make_gram_from_history(2);
    delta = 32'h0001_0000;
    for (int i = 0; i < 4; i++) begin
      eps[0][i] = 32'h8000_8000;
      eps[1][i] = 32'h1234_edcc;
      eps[2][i] = (i % 2 == 0) ? 32'h0400_0400 : 32'hfc00_fc00;
      eps[3][i] = {16'h8000, 16'h0000};
    end
    run_system("ties", 1'b0);

    // A column entry of -2^31 drives a residual to -2^31, whose magnitude is 2^31
    clear_system();
    gram_re[entry(0, 0)] = 32'h0002_0000;
    gram_re[entry(0, 1)] = 32'h8000_0000;
    gram_im[entry(0, 2)] = 32'h8000_0000;
    gram_re[entry(1, 1)] = 32'h0100_0000;
    gram_re[entry(2, 2)] = 32'h0100_0000;
    gram_re[entry(3, 3)] = 32'h7fff_ffff;
    delta = 32'h7fff_ffff;
    for (int c = 0; c < 4; c++) begin
      eps[c][0] = 32'h2000_0000 >> (4 * c);
    end
    eps[3][3] = 32'h7fff_7fff;
    run_system("full scale column", 1'b0);

    // A negative diagonal lets a zero residual step, with s = -1
    clear_system();
    make_gram_from_history(6);
    delta = 32'hff00_0000;
    eps[1][2] = 32'h0001_0000;
    eps[2][0] = 32'h0000_ffff;
    eps[3][1] = 32'h7fff_8000;
    run_system("negative diagonal", 1'b0);
    check_solution(g[20 +: 20], 20'(-(8 << 15)), "negative diagonal context 0 g_0.re");

    // Reset in mid-run, then a whole reload
    clear_system();
    make_gram_from_history(1);
    for (int c = 0; c < 4; c++) begin
      eps[c][c] = 32'h1000_f000;
    end
    load_system();
    pulse_start();
    repeat (13) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expect_true(busy === 1'b0 && done === 1'b0, "idle after a reset in mid-run");
    run_system("after reset", 1'b0);

    // RANDOM SYSTEMS
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      int eps_shift;
      clear_system();
      if (run % 4 == 3) begin
        for (int e = 0; e < 10; e++) begin
          gram_re[e] = random_word32();
          gram_im[e] = random_word32();
        end
        delta = random_word32();
      end else begin
        make_gram_from_history($urandom_range(0, 10));
        delta = 32'($urandom_range(0, 1 << $urandom_range(0, 26)));
      end
      for (int c = 0; c < 4; c++) begin
        eps_shift = $urandom_range(0, 14);
        for (int i = 0; i < 4; i++) begin
          eps[c][i] = {random_part(eps_shift), random_part(eps_shift)};
        end
      end
      run_system($sformatf("random %0d", run), run % 8 == 5);

      // a start while done is ignored
      if (run % 16 == 9) begin
        logic [639:0] held;
        load_system();
        pulse_start();
        while (done !== 1'b1)
          @(negedge clk);
        held = g;
        pulse_start();
        repeat (3) @(negedge clk);
        expect_true(done === 1'b1 && busy === 1'b0 && g === held, "start while done is ignored");
        release_g = 1'b1;
        @(negedge clk);
        release_g = 1'b0;
      end
    end

    if (failed != 0)
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "%0d passed, %0d failed (watchdog)", passed, failed + 1);
  end

endmodule
