// Memory BIST of a slice whose history macro has one stuck bit.
module aec_mbist_fault_tb;

  parameter int LANES = 2;

  localparam logic [8:0] ALL = 9'h1ff;
  localparam logic [8:0] HISTORY = 9'h040;

  logic        clk = 1'b0;
  logic        core_rst_n;
  logic        bist_run;
  logic [8:0]  bist_sel;
  logic        bist_done;
  logic [8:0]  bist_fail;
  logic        sts_clear_done;
  logic        sts_busy;
  logic        smp_mic_ready;
  logic        smp_ref_ready;
  logic        res_avail;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic [3:0]  scan_out;
  logic        scan_en = 1'b0;

  aec_slice #(
    .LANES (LANES)
  ) dut (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .slice_id       (3'd0),
    .smp_valid      (1'b0),
    .smp_ref        (1'b0),
    .smp_band       (2'd0),
    .smp_chan       (3'd0),
    .smp_keep       (1'b0),
    .smp_data       (32'd0),
    .smp_mic_ready  (smp_mic_ready),
    .smp_ref_ready  (smp_ref_ready),
    .res_req        (1'b0),
    .res_avail      (res_avail),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_drop       (1'b0),
    .ctl_adapt      (1'b1),
    .ctl_mu_shift   (4'd1),
    .ctl_delta      (29'h0008_0000),
    .sts_busy       (sts_busy),
    .sts_clear_done (sts_clear_done),
    .bist_run       (bist_run),
    .bist_sel       (bist_sel),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_clear();
    int start = cycle;
    @(negedge clk);
    while (!sts_clear_done && cycle - start < 1000)
      @(negedge clk);
    if (!sts_clear_done) begin
      failures++;
      $display("FAIL: SRAM clear did not end");
    end
  endtask

  task automatic run(logic [8:0] select, logic [8:0] expected);
    int start;
    bist_sel = select;
    bist_run = 1'b1;
    start = cycle;
    while (!bist_done && cycle - start < 5000)
      @(negedge clk);
    if (!bist_done || bist_fail !== expected) begin
      failures++;
      $display("FAIL: select %09b, done %0b, fail %09b, expected %09b", select, bist_done, bist_fail, expected);
    end else begin
      $display("select %09b: done after %0d cycles, fail %09b", select, cycle - start, bist_fail);
    end
    if (smp_mic_ready || smp_ref_ready || sts_clear_done) begin
      failures++;
      $display("FAIL: a stream is ready or the clear is reported done during BIST");
    end
    repeat (3) @(negedge clk);
    if (!bist_done) begin
      failures++;
      $display("FAIL: done did not hold while the run level stayed high");
    end
    bist_run = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_done) begin
      failures++;
      $display("FAIL: done held after the run level fell");
    end
    wait_clear();
  endtask

  initial begin
    core_rst_n = 1'b0;
    bist_run = 1'b0;
    bist_sel = '0;
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    wait_clear();

    run(ALL, HISTORY);
    run(ALL & ~HISTORY, 9'h000);
    run(HISTORY, HISTORY);
    run(9'h000, 9'h000);

    // Scan shift holds every chip enable low, so a run with scan_en high reads back stale words and
    // every selected macro fails. A core reset then clears the SRAMs, and the next run passes again.
    scan_en = 1'b1;
    bist_sel = ALL;
    bist_run = 1'b1;
    begin
      int start = cycle;
      while (!bist_done && cycle - start < 5000)
        @(negedge clk);
    end
    if (!bist_done || bist_fail !== ALL) begin
      failures++;
      $display("FAIL: with scan_en high, done %0b, fail %09b, expected %09b", bist_done, bist_fail, ALL);
    end else begin
      $display("scan_en high: every macro fails, fail %09b", bist_fail);
    end
    bist_run = 1'b0;
    @(negedge clk);
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    wait_clear();
    run(ALL, HISTORY);

    // A run cut short ends without done and still clears
    bist_sel = ALL;
    bist_run = 1'b1;
    repeat (500) @(negedge clk);
    bist_run = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_done) begin
      failures++;
      $display("FAIL: done after an aborted run");
    end
    wait_clear();
    if (!smp_mic_ready || !smp_ref_ready) begin
      failures++;
      $display("FAIL: streams not ready after the clear");
    end

    if (failures == 0)
      $display("PASS aec_mbist_fault_tb");
    else
      $display("FAIL aec_mbist_fault_tb: %0d failures", failures);
    $finish;
  end

endmodule
