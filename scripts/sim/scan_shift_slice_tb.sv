// Scan shift of the slice netlist: scan_en and test_mode high, every chain shifted at 100 MHz.
`timescale 1ns / 1ps

module scan_shift_slice_tb;

  logic clock = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clock = ~clock;

  aec_slice dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .slice_id       (3'd0),
    .smp_valid      (1'b0),
    .smp_ref        (1'b0),
    .smp_band       (2'd0),
    .smp_chan       (3'd0),
    .smp_keep       (1'b0),
    .smp_data       (32'd0),
    .smp_mic_ready  (),
    .smp_ref_ready  (),
    .res_req        (1'b0),
    .res_avail      (),
    .res_valid      (),
    .res_last       (),
    .res_data       (),
    .res_drop       (1'b0),
    .ctl_adapt      (1'b0),
    .ctl_mu_shift   (4'd1),
    .ctl_delta      (29'd0),
    .sts_busy       (),
    .sts_clear_done (),
    .bist_run       (1'b0),
    .bist_sel       (9'd0),
    .bist_done      (),
    .bist_fail      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
