`timescale 1ns / 1ps

module aec_x_tb;

  // CLOCKS

  real core_period = 1.25;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // cfg_clk starts when the run sets cfg_running
  bit cfg_running = 1'b0;

  initial begin
    wait (cfg_running);
    forever #5 cfg_clk = ~cfg_clk;
  end

  always #10 tck = tck_running ? ~tck : 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // DESIGN

  // Resets are unknown at time 0 and fall a moment later, so that the asynchronous
  // resets see an edge even while their clocks are stopped
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic trst_n = 1'bx;

  initial begin
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  logic mic_in_valid = 1'b0;
  logic mic_in_ready;
  logic mic_in_last = 1'b0;
  logic [31:0] mic_in_data = '0;
  logic ref_in_valid = 1'b0;
  logic ref_in_ready;
  logic ref_in_last = 1'b0;
  logic [31:0] ref_in_data = '0;
  logic ref_out_valid;
  logic ref_out_ready = 1'b1;
  logic ref_out_last;
  logic [31:0] ref_out_data;
  logic mic_out_valid;
  logic mic_out_ready = 1'b1;
  logic mic_out_last;
  logic [31:0] mic_out_data;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  aec_top dut (
    .mic_in_valid  (mic_in_valid),
    .mic_in_ready  (mic_in_ready),
    .mic_in_last   (mic_in_last),
    .mic_in_data   (mic_in_data),
    .ref_in_valid  (ref_in_valid),
    .ref_in_ready  (ref_in_ready),
    .ref_in_last   (ref_in_last),
    .ref_in_data   (ref_in_data),
    .ref_out_valid (ref_out_valid),
    .ref_out_ready (ref_out_ready),
    .ref_out_last  (ref_out_last),
    .ref_out_data  (ref_out_data),
    .mic_out_valid (mic_out_valid),
    .mic_out_ready (mic_out_ready),
    .mic_out_last  (mic_out_last),
    .mic_out_data  (mic_out_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKS

  string test_name = "r5";
  int error_count = 0;
  bit core_checks = 1'b0;
  bit cfg_checks = 1'b0;
  bit tap_checks = 1'b0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20)
      $error("core cycle %0d: %s", cycle, message);
  endtask

  always @(posedge core_clk) begin : core_outputs
    if (core_checks) begin
      if ($isunknown({mic_in_ready, ref_in_ready, mic_out_valid, ref_out_valid}))
        fail($sformatf("stream control unknown: mic_in_ready %b ref_in_ready %b mic_out_valid %b ref_out_valid %b",
                       mic_in_ready, ref_in_ready, mic_out_valid, ref_out_valid));
      if (mic_out_valid === 1'b1 && $isunknown({mic_out_last, mic_out_data}))
        fail($sformatf("mic_out word unknown: last %b data %h", mic_out_last, mic_out_data));
      if (ref_out_valid === 1'b1 && $isunknown({ref_out_last, ref_out_data}))
        fail($sformatf("ref_out word unknown: last %b data %h", ref_out_last, ref_out_data));
    end
  end

  always @(posedge cfg_clk) begin : register_outputs
    if (cfg_checks) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack !== 1'b0 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata unknown: %h", reg_rdata));
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
    end
  end

  always @(posedge core_clk) begin : tap_output
    if (tap_checks && $isunknown(tdo))
      fail("tdo unknown");
  end

  // R8: the BIST start from the TAP and the run state are known, and no run starts
  always @(posedge core_clk) begin : bist_quiet
    if (core_checks && test_name == "r8") begin
      if (dut.mbist_start !== 1'b0)
        fail($sformatf("the TAP's BIST start is %b", dut.mbist_start));
      if (dut.bist_busy !== 1'b0)
        fail($sformatf("BIST busy is %b", dut.bist_busy));
    end
  end

  // Hold the RTL assertions off until rst_n has been low for four core edges, by which time the reset
  // has reached every flop. Before that an assertion that samples the slices' reset fails on X alone.
  initial begin : assertions_after_reset
    $assertoff(0, dut);
    wait (rst_n === 1'b0);
    repeat (4) @(posedge core_clk);
    $asserton(0, dut);
  end

  // STIMULUS

  int mic_taken = 0;
  int ref_taken = 0;
  int mic_delivered = 0;
  int ref_delivered = 0;
  int mic_limit = 0;
  int ref_limit = 0;

  // Known stimulus from counters
  always @(posedge core_clk) begin : sources
    if (mic_in_valid === 1'b1 && mic_in_ready === 1'b1)
      mic_taken++;
    if (ref_in_valid === 1'b1 && ref_in_ready === 1'b1)
      ref_taken++;
    if (mic_out_valid === 1'b1)
      mic_delivered++;
    if (ref_out_valid === 1'b1)
      ref_delivered++;
    mic_in_valid <= mic_taken < mic_limit;
    mic_in_last <= mic_taken % 256 == 255;
    mic_in_data <= {mic_taken[15:0], ~mic_taken[15:0]} & 32'h0FFF_0FFF;
    ref_in_valid <= ref_taken < ref_limit;
    ref_in_last <= ref_taken % 64 == 63;
    ref_in_data <= {ref_taken[15:0], mic_taken[15:0]} & 32'h1FFF_1FFF;
  end

  task automatic register_read(input logic [7:0] address);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    repeat (64) begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1)
        break;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for a read of 0x%02h", address));
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  // R5: the power-up reset rule, each reset low for four edges of its own clock while the other is low, then
  // a frame of traffic. With early set, rst_n rises after four core edges and cfg_clk only starts then, which
  // breaks the rule.
  task automatic run_r5(input int cycles, input bit early);
    tck_running = 1'b1;
    cfg_running = !early;
    fork
      repeat (4) @(posedge core_clk);
      if (!early)
        repeat (4) @(posedge cfg_clk);
    join
    @(negedge core_clk);
    rst_n = 1'b1;
    core_checks = 1'b1;
    cfg_running = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_checks = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_checks = 1'b1;
    mic_limit = 256;
    ref_limit = 64;
    register_read(8'h14);
    repeat (cycles) @(posedge core_clk);
    if (mic_taken != 256 || ref_taken != 64)
      fail($sformatf("%0d microphone and %0d reference words taken of one frame each", mic_taken, ref_taken));
  endtask

  // R8: tck stays at 0 through all three resets and after them, and no BIST run may start
  task automatic run_r8(input int cycles);
    tck_running = 1'b0;
    cfg_running = 1'b1;
    mic_limit = 1;
    ref_limit = 1;
    #40;
    trst_n = 1'b1;
    tap_checks = 1'b1;
    #40;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_checks = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    core_checks = 1'b1;
    repeat (cycles) @(posedge core_clk);
    if (mic_taken != 1 || ref_taken != 1)
      fail($sformatf("the first word of each input was not taken within %0d cycles (%0d and %0d taken)", cycles,
                     mic_taken, ref_taken));
  endtask

  initial begin : main
    int cycles;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "r5", "r5_early": begin
        cycles = 12000;
        void'($value$plusargs("cycles=%d", cycles));
        run_r5(cycles, test_name == "r5_early");
      end
      "r8": begin
        cycles = 1000;
        void'($value$plusargs("cycles=%d", cycles));
        run_r8(cycles);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d cycles, words in %0d and %0d, words out %0d and %0d", test_name, cycle, mic_taken, ref_taken,
             mic_delivered, ref_delivered);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule

// Every macro's chip and write enables are known once the core reset has acted (R5)
module aec_x_macro_check (
  input logic clk,
  input logic ce,
  input logic we
);

  always @(posedge clk) begin
    if (aec_x_tb.core_checks && $isunknown({ce, we}))
      aec_x_tb.fail($sformatf("%m: macro enables unknown: ce_in %b we_in %b", ce, we));
  end

endmodule

bind fakeram_256x128 aec_x_macro_check u_x_check (.clk(clk), .ce(ce_in), .we(we_in));
bind fakeram_256x64 aec_x_macro_check u_x_check (.clk(clk), .ce(ce_in), .we(we_in));
bind fakeram7_128x64 aec_x_macro_check u_x_check (.clk(clk), .ce(ce_in), .we(we_in));
bind fakeram7_256x32 aec_x_macro_check u_x_check (.clk(clk), .ce(ce_in), .we(we_in));

// The core's configuration load is chosen by known signals once the core reset has ended
module aec_x_load_check (
  input logic clk,
  input logic rst_n,
  input logic frame_start,
  input logic config_valid,
  input logic running
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown(frame_start || (config_valid && !running)))
      aec_x_tb.fail($sformatf("%m: configuration load select unknown: frame_start %b config_valid %b running %b",
                              frame_start, config_valid, running));
  end

endmodule

bind aec_core_regs aec_x_load_check u_x_load_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .frame_start  (frame_start),
  .config_valid (config_valid),
  .running      (running)
);
