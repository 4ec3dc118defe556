// Scan shift of the top netlist with its slices: all three clocks in phase at 100 MHz, as the tester drives them.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic clock = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clock = ~clock;

  // The TAP's asynchronously reset flops are outside the chains, so trst_n
  // holds them while the others shift
  aec_top dut (
    .mic_in_valid  (1'b0),
    .mic_in_ready  (),
    .mic_in_last   (1'b0),
    .mic_in_data   (32'd0),
    .ref_in_valid  (1'b0),
    .ref_in_ready  (),
    .ref_in_last   (1'b0),
    .ref_in_data   (32'd0),
    .ref_out_valid (),
    .ref_out_ready (1'b1),
    .ref_out_last  (),
    .ref_out_data  (),
    .mic_out_valid (),
    .mic_out_ready (1'b1),
    .mic_out_last  (),
    .mic_out_data  (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .tck           (clock),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .core_clk      (clock),
    .rst_n         (1'b1),
    .cfg_clk       (clock),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
