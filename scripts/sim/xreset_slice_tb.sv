// Four-state power-up of the slice netlist: no control output or macro enable may stay unknown once reset has acted.
`timescale 1ns / 1ps

module xreset_slice_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  bit checking = 1'b0;
  int cycles_after = 0;
  int unknown_count = 0;
  int macro_count = 0;

  always #0.625 clock = ~clock;

  // CONTROL OUTPUTS
  logic smp_mic_ready;
  logic smp_ref_ready;
  logic res_avail;
  logic res_valid;
  logic res_last;
  logic sts_busy;
  logic sts_clear_done;
  logic bist_done;
  logic [8:0] bist_fail;
  logic [3:0] scan_out;

  aec_slice dut (
    .core_clk       (clock),
    .core_rst_n     (reset_n),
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
    .res_data       (),
    .res_drop       (1'b0),
    .ctl_adapt      (1'b1),
    .ctl_mu_shift   (4'd1),
    .ctl_delta      (29'h0008_0000),
    .sts_busy       (sts_busy),
    .sts_clear_done (sts_clear_done),
    .bist_run       (1'b0),
    .bist_sel       (9'd0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // SRAM ENABLES
  bind fakeram_256x128 xreset_macro_monitor u_xreset_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram_256x64 xreset_macro_monitor u_xreset_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_128x64 xreset_macro_monitor u_xreset_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_256x32 xreset_macro_monitor u_xreset_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  always @(posedge clock) begin
    if (checking && $isunknown({smp_mic_ready, smp_ref_ready, res_avail, res_valid, res_last, sts_busy, sts_clear_done,
                                bist_done})) begin
      unknown_count++;
      if (unknown_count <= 20)
        $error("%0d cycles after reset: smp_mic_ready %b smp_ref_ready %b res_avail %b res_valid %b res_last %b sts_busy %b sts_clear_done %b bist_done %b",
               cycles_after, smp_mic_ready, smp_ref_ready, res_avail, res_valid, res_last, sts_busy, sts_clear_done,
               bist_done);
    end
  end

  // RESET, THEN CHECKS
  // Every register starts unknown. The checks begin at the first rising edge
  // after core_rst_n rises and last past the SRAM clear.
  int clear_cycle = -1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clock);
    #0.1 reset_n = 1'b1;
    @(posedge clock);
    checking = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge clock);
      cycles_after++;
      if (sts_clear_done === 1'b1 && clear_cycle < 0)
        clear_cycle = cycles_after;
    end
    checking = 1'b0;
    if (macro_count != 9) begin
      unknown_count++;
      $error("%0d SRAM macros watched, 9 expected", macro_count);
    end
    if (clear_cycle < 0) begin
      unknown_count++;
      $error("the SRAM clear did not end within %0d cycles of reset", CHECK_CYCLES);
    end
    $display("xreset: %0d cycles checked after %0d cycles of reset, %0d macros watched, clear ended after %0d cycles",
             CHECK_CYCLES, RESET_CYCLES, macro_count, clear_cycle);
    $display("xreset: %0d unknown values", unknown_count);
    if (unknown_count == 0)
      $display("XRESET PASS");
    else
      $display("XRESET FAIL");
    $finish;
  end

endmodule
