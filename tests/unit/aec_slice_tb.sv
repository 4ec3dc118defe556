// Slice testbench: frames through the spine ports, errors against a bit-exact reference.
module aec_slice_tb;

  parameter int LANES = 2;
  parameter int FRAMES = 50;            // frames before the BIST run, enough to fill the 48-frame window
  parameter int FRAMES_AFTER = 2;       // frames after it
  parameter int SEED = 1;

  localparam int TOTAL = FRAMES + FRAMES_AFTER;
  localparam int DROPPED = 3;           // a frame sent with keep low
  localparam int FROZEN = 5;            // a frame sent with ADAPT low
  localparam int UNREAD = 2;            // kept frames left for res_drop before the BIST run

  logic        clk = 1'b0;
  logic        core_rst_n;
  logic        smp_valid;
  logic        smp_ref;
  logic [1:0]  smp_band;
  logic [2:0]  smp_chan;
  logic        smp_keep;
  logic [31:0] smp_data;
  logic        smp_mic_ready;
  logic        smp_ref_ready;
  logic        res_req;
  logic        res_avail;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic        res_drop;
  logic        ctl_adapt;
  logic [3:0]  ctl_mu_shift;
  logic [28:0] ctl_delta;
  logic        sts_busy;
  logic        sts_clear_done;
  logic        bist_run;
  logic [8:0]  bist_sel;
  logic        bist_done;
  logic [8:0]  bist_fail;
  logic [3:0]  scan_out;

  aec_slice #(
    .LANES (LANES)
  ) dut (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .slice_id       (3'd2),
    .smp_valid      (smp_valid),
    .smp_ref        (smp_ref),
    .smp_band       (smp_band),
    .smp_chan       (smp_chan),
    .smp_keep       (smp_keep),
    .smp_data       (smp_data),
    .smp_mic_ready  (smp_mic_ready),
    .smp_ref_ready  (smp_ref_ready),
    .res_req        (res_req),
    .res_avail      (res_avail),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_drop       (res_drop),
    .ctl_adapt      (ctl_adapt),
    .ctl_mu_shift   (ctl_mu_shift),
    .ctl_delta      (ctl_delta),
    .sts_busy       (sts_busy),
    .sts_clear_done (sts_clear_done),
    .bist_run       (bist_run),
    .bist_sel       (bist_sel),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures = 0;

  // STIMULUS
  // Loop bounds are variables so that the simulator does not unroll the reference model.
  int          bands = 4;
  int          mics = 8;
  int          sides = 2;
  int          taps = 48;
  int          updates = 8;
  // An echo of both references through a short fixed path, plus a little noise
  logic [31:0] ref_word [TOTAL][4][2];
  logic [31:0] mic_word [TOTAL][4][8];
  int          rng = SEED;

  function automatic int random_part(int range);
    rng = rng * 1103515245 + 12345;
    return ((rng >>> 8) & 32'h7f_ffff) % (2 * range + 1) - range;
  endfunction

  function automatic logic [31:0] pack(int re, int im);
    return {16'(re), 16'(im)};
  endfunction

  initial begin
    for (int f = 0; f < TOTAL; f++) begin
      for (int b = 0; b < bands; b++) begin
        for (int s = 0; s < sides; s++)
          ref_word[f][b][s] = pack(random_part(16000), random_part(16000));
        for (int m = 0; m < mics; m++) begin
          int re;
          int im;
          re = random_part(300);
          im = random_part(300);
          if (f >= 1) begin
            re = re + (int'(signed'(ref_word[f - 1][b][0][31:16])) >>> (1 + m % 3));
            im = im + (int'(signed'(ref_word[f - 1][b][0][15:0])) >>> (1 + m % 3));
          end
          re = re - (int'(signed'(ref_word[f][b][1][15:0])) >>> 2);
          im = im + (int'(signed'(ref_word[f][b][1][31:16])) >>> 2);
          mic_word[f][b][m] = pack(re, im);
        end
      end
    end
  end

  // REFERENCE MODEL
  // Written from the specification, sections Algorithm and Number formats.
  int          base = 0;                // first frame after the last SRAM clear
  int          gram_re [4][10];
  int          gram_im [4][10];
  int          coef_re [4][8][2][48];
  int          coef_im [4][8][2][48];
  logic [31:0] eps [4][8][4];
  logic [31:0] expected [TOTAL][4][8];
  int          gram_re_after [TOTAL][4][10];
  int          gram_im_after [TOTAL][4][10];
  logic [31:0] eps_after [TOTAL][4][8][4];

  function automatic int part_re(logic [31:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  function automatic int part_im(logic [31:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic logic [31:0] history(int f, int b, int s);
    if (f < base)
      return 32'd0;
    return ref_word[f][b][s];
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int sat32(longint value);
    if (value > 64'sd2147483647)
      return 2147483647;
    if (value < -64'sd2147483648)
      return -2147483648;
    return int'(value);
  endfunction

  function automatic int entry(int i, int j);
    if (i == 0)
      return j;
    if (i == 1)
      return 3 + j;
    if (i == 2)
      return 5 + j;
    return 9;
  endfunction

  // q(a, b) of two history words, quarter scale
  task automatic pair_term(int fa, int fb, int b, output int re, output int im);
    longint sum_re = 0;
    longint sum_im = 0;
    for (int s = 0; s < sides; s++) begin
      longint ar = longint'(part_re(history(fa, b, s)));
      longint ai = longint'(part_im(history(fa, b, s)));
      longint br = longint'(part_re(history(fb, b, s)));
      longint bi = longint'(part_im(history(fb, b, s)));
      sum_re += ar * br + ai * bi;
      sum_im += ar * bi - ai * br;
    end
    re = int'(sum_re >>> 7);
    im = int'(sum_im >>> 7);
  endtask

  task automatic model_gram(int n);
    for (int b = 0; b < bands; b++) begin
      int old_re [10];
      int old_im [10];
      old_re = gram_re[b];
      old_im = gram_im[b];
      for (int j = 0; j < 4; j++) begin
        int add_re;
        int add_im;
        int remove_re;
        int remove_im;
        pair_term(n, n - j, b, add_re, add_im);
        pair_term(n - 48, n - 48 - j, b, remove_re, remove_im);
        gram_re[b][j] = old_re[j] + add_re - remove_re;
        gram_im[b][j] = old_im[j] + add_im - remove_im;
      end
      for (int i = 1; i < 4; i++) begin
        for (int j = i; j < 4; j++) begin
          gram_re[b][entry(i, j)] = old_re[entry(i - 1, j - 1)];
          gram_im[b][entry(i, j)] = old_im[entry(i - 1, j - 1)];
        end
      end
    end
  endtask

  task automatic model_filter(int n, int mu_shift);
    for (int b = 0; b < bands; b++) begin
      for (int m = 0; m < mics; m++) begin
        longint y_re = 0;
        longint y_im = 0;
        int     e_re;
        int     e_im;
        logic [31:0] old [4];
        for (int k = 0; k < taps; k++) begin
          for (int s = 0; s < sides; s++) begin
            longint hr = longint'(coef_re[b][m][s][k]);
            longint hi = longint'(coef_im[b][m][s][k]);
            longint xr = longint'(part_re(history(n - k, b, s)));
            longint xi = longint'(part_im(history(n - k, b, s)));
            y_re += hr * xr + hi * xi;
            y_im += hr * xi - hi * xr;
          end
        end
        e_re = sat16(longint'(part_re(mic_word[n][b][m])) - ((y_re + (64'sd1 <<< 27)) >>> 28));
        e_im = sat16(longint'(part_im(mic_word[n][b][m])) - ((y_im + (64'sd1 <<< 27)) >>> 28));
        expected[n][b][m] = pack(e_re, e_im);
        old = eps[b][m];
        eps[b][m][0] = pack(e_re, e_im);
        for (int i = 1; i < 4; i++) begin
          int vr = part_re(old[i - 1]);
          int vi = part_im(old[i - 1]);
          eps[b][m][i] = pack(vr - (vr >>> mu_shift), vi - (vi >>> mu_shift));
        end
      end
    end
  endtask

  // Dichotomous coordinate descent, specification section DCD solver
  task automatic model_solve(int b, int m, longint delta_q, output int g_re [4], output int g_im [4]);
    longint a_re [4][4];
    longint a_im [4][4];
    int     r [8];
    int     k = 0;
    bit     finished = 0;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 4; p++) begin
        if (i == p) begin
          a_re[i][p] = longint'(gram_re[b][entry(i, i)]) + delta_q;
          a_im[i][p] = 0;
        end else if (i < p) begin
          a_re[i][p] = longint'(gram_re[b][entry(i, p)]);
          a_im[i][p] = longint'(gram_im[b][entry(i, p)]);
        end else begin
          a_re[i][p] = longint'(gram_re[b][entry(p, i)]);
          a_im[i][p] = -longint'(gram_im[b][entry(p, i)]);
        end
      end
      r[2 * i] = part_re(eps[b][m][i]) <<< 8;
      r[2 * i + 1] = -(part_im(eps[b][m][i]) <<< 8);
      g_re[i] = 0;
      g_im[i] = 0;
    end
    for (int update = 0; update < updates; update++) begin
      longint best = -1;
      int     c = 0;
      int     p;
      int     next_k = -1;
      int     sign;
      if (finished)
        continue;
      for (int part = 0; part < 8; part++) begin
        longint magnitude = (r[part] < 0) ? -longint'(r[part]) : longint'(r[part]);
        if (magnitude > best) begin
          best = magnitude;
          c = part;
        end
      end
      p = c / 2;
      for (int candidate = 15; candidate >= k; candidate--) begin
        if (best > (a_re[p][p] >>> (candidate + 1)))
          next_k = candidate;
      end
      if (next_k < 0) begin
        finished = 1;
        continue;
      end
      k = next_k;
      sign = (r[c] > 0) ? 1 : -1;
      for (int i = 0; i < 4; i++) begin
        longint col_re = a_re[i][p] >>> k;
        longint col_im = a_im[i][p] >>> k;
        if (c % 2 == 0) begin
          r[2 * i] = int'(longint'(r[2 * i]) - sign * col_re);
          r[2 * i + 1] = int'(longint'(r[2 * i + 1]) - sign * col_im);
        end else begin
          r[2 * i] = int'(longint'(r[2 * i]) + sign * col_im);
          r[2 * i + 1] = int'(longint'(r[2 * i + 1]) - sign * col_re);
        end
      end
      if (c % 2 == 0)
        g_re[p] += sign * (1 << (15 - k));
      else
        g_im[p] += sign * (1 << (15 - k));
    end
  endtask

  task automatic model_update(int n, int mu_shift, longint delta_q);
    for (int b = 0; b < bands; b++) begin
      for (int m = 0; m < mics; m++) begin
        int g_re [4];
        int g_im [4];
        model_solve(b, m, delta_q, g_re, g_im);
        for (int k = 0; k < taps; k++) begin
          for (int s = 0; s < sides; s++) begin
            longint u_re = 0;
            longint u_im = 0;
            for (int p = 0; p < 4; p++) begin
              longint xr = longint'(part_re(history(n - p - k, b, s)));
              longint xi = longint'(part_im(history(n - p - k, b, s)));
              u_re += xr * g_re[p] - xi * g_im[p];
              u_im += xr * g_im[p] + xi * g_re[p];
            end
            coef_re[b][m][s][k] = sat32(longint'(coef_re[b][m][s][k]) + (u_re >>> (2 + mu_shift)));
            coef_im[b][m][s][k] = sat32(longint'(coef_im[b][m][s][k]) + (u_im >>> (2 + mu_shift)));
          end
        end
      end
    end
  endtask

  task automatic model_clear(int first_frame);
    base = first_frame;
    for (int b = 0; b < bands; b++) begin
      for (int e = 0; e < 10; e++) begin
        gram_re[b][e] = 0;
        gram_im[b][e] = 0;
      end
      for (int m = 0; m < mics; m++) begin
        for (int i = 0; i < 4; i++)
          eps[b][m][i] = '0;
        for (int s = 0; s < sides; s++) begin
          for (int k = 0; k < taps; k++) begin
            coef_re[b][m][s][k] = 0;
            coef_im[b][m][s][k] = 0;
          end
        end
      end
    end
  endtask

  task automatic model_frame(int n, bit adapt, int mu_shift, int delta);
    longint delta_q = longint'(delta) >>> 2;
    model_gram(n);
    model_filter(n, mu_shift);
    gram_re_after[n] = gram_re;
    gram_im_after[n] = gram_im;
    eps_after[n] = eps;
    if (adapt)
      model_update(n, mu_shift, delta_q);
  endtask

  // FRAME CONFIGURATION
  function automatic bit frame_adapt(int f);
    return f != FROZEN;
  endfunction

  function automatic int frame_mu_shift(int f);
    return (f % 4 == 2) ? 3 : 1;
  endfunction

  function automatic int frame_delta(int f);
    return (f % 3 == 1) ? 32'h0010_0000 : 32'h0008_0000;
  endfunction

  // SPINE DRIVER
  int last_input [TOTAL];

  task automatic send_word(bit is_ref, int b, int chan, bit keep, logic [31:0] data);
    smp_valid = 1'b1;
    smp_ref = is_ref;
    smp_band = 2'(b);
    smp_chan = 3'(chan);
    smp_keep = keep;
    smp_data = data;
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic send_frame(int f);
    while (!smp_ref_ready)
      @(negedge clk);
    for (int b = 0; b < bands; b++) begin
      for (int s = 0; s < sides; s++)
        send_word(1'b1, b, s, 1'b0, ref_word[f][b][s]);
    end
    while (!smp_mic_ready)
      @(negedge clk);
    ctl_adapt = frame_adapt(f);
    ctl_mu_shift = 4'(frame_mu_shift(f));
    ctl_delta = 29'(frame_delta(f));
    for (int b = 0; b < bands; b++) begin
      for (int m = 0; m < mics; m++)
        send_word(1'b0, b, m, f != DROPPED, mic_word[f][b][m]);
    end
    last_input[f] = cycle;
  endtask

  // RESULT READER
  // Odd frames are read during the next frame's filter phase, so that the reads meet the
  // filter lane's traffic on the error SRAM.
  int received = 0;
  int kept_order [$];
  int read_limit = FRAMES - 1 - UNREAD;

  initial begin
    res_req = 1'b0;
    forever begin
      @(negedge clk);
      if (received < read_limit && res_avail && kept_order.size() > 0) begin
        int f;
        int words;
        f = kept_order.pop_front();
        if (f % 2 == 1 && f < FRAMES - 1) begin
          while (!dut.filter_enable)
            @(negedge clk);
          repeat (40) @(negedge clk);
        end
        res_req = 1'b1;
        @(negedge clk);
        res_req = 1'b0;
        words = 0;
        while (words < 32) begin
          @(negedge clk);
          if (res_valid) begin
            if (res_data !== expected[f][words / 8][words % 8]) begin
              failures++;
              if (failures < 10)
                $display("MISMATCH frame %0d band %0d mic %0d: got %08h expected %08h", f, words / 8,
                         words % 8, res_data, expected[f][words / 8][words % 8]);
            end
            if (res_last != (words == 31)) begin
              failures++;
              $display("MISMATCH frame %0d word %0d: res_last %0b", f, words, res_last);
            end
            words++;
          end
        end
        received++;
        repeat (4) @(negedge clk);
      end
    end
  end

  // FRAME TIMING
  int frames_done = 0;
  int errors_done = 0;
  int done_cycle [TOTAL];
  int errors_cycle [TOTAL];

  always @(posedge clk) begin
    if (dut.filter_done) begin
      errors_cycle[errors_done] <= cycle;
      errors_done <= errors_done + 1;
    end
    if (dut.u_ctrl.frame != 6'(frames_done)) begin
      done_cycle[frames_done] <= cycle;
      frames_done <= frames_done + 1;
    end
  end

  // STATE CHECK
  // The Gram buffer and the eps vectors of a frame, read from the SRAM models once its filter
  // phase is done, so that a fault is found where it starts.
  always @(negedge clk) begin
    if (dut.filter_done) begin
      int f;
      f = errors_done;
      for (int b = 0; b < bands; b++) begin
        for (int e = 0; e < 10; e++) begin
          logic [63:0] word;
          word = dut.u_gram.u_macro.memory[{2'(b), dut.frame[0], 4'(e)}];
          if (word !== {32'(gram_re_after[f][b][e]), 32'(gram_im_after[f][b][e])}) begin
            failures++;
            if (failures < 10)
              $display("MISMATCH frame %0d Gram band %0d entry %0d: got %016h expected %08h%08h", f, b, e,
                       word, gram_re_after[f][b][e], gram_im_after[f][b][e]);
          end
        end
        for (int m = 0; m < mics; m++) begin
          for (int i = 0; i < 4; i++) begin
            logic [31:0] word;
            word = dut.u_err.u_macro.memory[{1'b0, 2'(b), 3'(m), 2'(i)}];
            if (word !== eps_after[f][b][m][i]) begin
              failures++;
              if (failures < 10)
                $display("MISMATCH frame %0d eps band %0d mic %0d index %0d: got %08h expected %08h", f, b, m,
                         i, word, eps_after[f][b][m][i]);
            end
          end
        end
      end
    end
  end

  // ARBITRATION COVERAGE
  // Cycles in which two users of the error SRAM met, and in which a reference pair waited
  int capture_meets_filter = 0;
  int result_meets_filter = 0;
  int requests_meet_load = 0;
  int pair_waits = 0;

  always @(posedge clk) begin
    if (dut.cap_err_wr_en && dut.filter_err_request)
      capture_meets_filter <= capture_meets_filter + 1;
    if (dut.result_err_rd_en && dut.filter_err_request)
      result_meets_filter <= result_meets_filter + 1;
    if (dut.load_err_rd_en && (dut.cap_err_wr_en || dut.result_err_rd_en))
      requests_meet_load <= requests_meet_load + 1;
    if (dut.cap_hist_wr_en && !dut.cap_hist_grant)
      pair_waits <= pair_waits + 1;
  end

  // R4 MONITOR
  int collisions = 0;

  always @(posedge clk) begin
    if ((dut.u_coef0.rd_en && dut.u_coef0.wr_en) || (dut.u_coef1.rd_en && dut.u_coef1.wr_en)
        || (dut.u_coef2.rd_en && dut.u_coef2.wr_en) || (dut.u_coef3.rd_en && dut.u_coef3.wr_en)
        || (dut.u_coef4.rd_en && dut.u_coef4.wr_en) || (dut.u_coef5.rd_en && dut.u_coef5.wr_en)
        || (dut.u_hist.rd_en && dut.u_hist.wr_en) || (dut.u_gram.rd_en && dut.u_gram.wr_en)
        || (dut.u_err.rd_en && dut.u_err.wr_en))
      collisions <= collisions + 1;
  end

  // SEQUENCE
  int max_latency = 0;
  int max_errors_latency = 0;
  int max_period = 0;

  task automatic wait_frames(int count, int limit);
    int start = cycle;
    while (frames_done < count && cycle - start < limit)
      @(negedge clk);
    if (frames_done < count) begin
      failures++;
      $display("TIMEOUT waiting for frame %0d", count - 1);
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_ref = 1'b0;
    smp_band = '0;
    smp_chan = '0;
    smp_keep = 1'b0;
    smp_data = '0;
    res_drop = 1'b0;
    ctl_adapt = 1'b1;
    ctl_mu_shift = 4'd1;
    ctl_delta = 29'h0008_0000;
    bist_run = 1'b0;
    bist_sel = '0;
    model_clear(0);

    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    while (!sts_clear_done)
      @(negedge clk);
    $display("clear done at cycle %0d", cycle);

    // Back-to-back frames, the reader kept just ahead
    for (int f = 0; f < FRAMES; f++) begin
      model_frame(f, frame_adapt(f), frame_mu_shift(f), frame_delta(f));
      if (f != DROPPED)
        kept_order.push_back(f);
      send_frame(f);
    end
    wait_frames(FRAMES, 40000);
    while (received < read_limit)
      @(negedge clk);
    repeat (100) @(negedge clk);

    // Discard the frames not yet sent
    if (!res_avail) begin
      failures++;
      $display("FAIL: no kept frame waits before res_drop");
    end
    res_drop = 1'b1;
    @(negedge clk);
    res_drop = 1'b0;
    repeat (4) @(negedge clk);
    if (res_avail) begin
      failures++;
      $display("FAIL: res_avail still high after res_drop");
    end
    for (int i = 0; i < UNREAD; i++)
      void'(kept_order.pop_front());
    read_limit = TOTAL - 1 - UNREAD;

    for (int f = 0; f < FRAMES; f++) begin
      int latency;
      int errors_latency;
      int period;
      latency = done_cycle[f] - last_input[f];
      errors_latency = errors_cycle[f] - last_input[f];
      period = (f == 0) ? 0 : done_cycle[f] - done_cycle[f - 1];
      $display("frame %0d: last input %0d, errors after %0d, processed after %0d, period %0d", f,
               last_input[f], errors_latency, latency, period);
      if (latency > max_latency)
        max_latency = latency;
      if (errors_latency > max_errors_latency)
        max_errors_latency = errors_latency;
      if (f >= 2 && period > max_period)
        max_period = period;
    end

    // Memory BIST of every macro, then the clear restarts adaptation
    @(negedge clk);
    bist_sel = 9'h1ff;
    bist_run = 1'b1;
    while (!bist_done)
      @(negedge clk);
    $display("bist done at cycle %0d, fail %09b", cycle, bist_fail);
    if (bist_fail != '0)
      failures++;
    bist_run = 1'b0;
    @(negedge clk);
    while (!sts_clear_done)
      @(negedge clk);
    model_clear(FRAMES);

    for (int f = FRAMES; f < TOTAL; f++) begin
      model_frame(f, frame_adapt(f), frame_mu_shift(f), frame_delta(f));
      kept_order.push_back(f);
      send_frame(f);
    end
    wait_frames(TOTAL, 40000);
    while (received < read_limit)
      @(negedge clk);
    repeat (20) @(negedge clk);

    if (collisions != 0)
      failures++;
    $display("error SRAM meetings: capture and filter %0d, result and filter %0d, load and others %0d; pair waits %0d",
             capture_meets_filter, result_meets_filter, requests_meet_load, pair_waits);
    if (capture_meets_filter == 0 || result_meets_filter == 0 || requests_meet_load == 0 || pair_waits == 0) begin
      failures++;
      $display("FAIL: an arbitration case was not reached");
    end
    $display("LANES %0d: frame period %0d, latency %0d, errors after %0d cycles, R4 collisions %0d",
             LANES, max_period, max_latency, max_errors_latency, collisions);
    if (failures == 0)
      $display("PASS aec_slice_tb LANES=%0d (%0d frames, %0d result frames checked)", LANES, TOTAL, received);
    else
      $display("FAIL aec_slice_tb LANES=%0d: %0d failures", LANES, failures);
    $finish;
  end

  initial begin
    #(10 * 30000 * (TOTAL + 1));
    $display("FAIL aec_slice_tb: global timeout");
    $finish;
  end

endmodule
