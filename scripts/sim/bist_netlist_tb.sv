// Memory BIST of the top netlist with its eight slices: March C- on all 72 macros, run and read through the TAP.
`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1AEC_0001;
  localparam int SLICES = 8;
  localparam int MACROS = 9;
  localparam int READY_TIMEOUT_CYCLES = 4000;
  localparam int POLL_LIMIT = 200;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;
  always #10 tck = ~tck;

  // DESIGN
  logic mic_in_ready;
  logic ref_in_ready;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  aec_top dut (
    .mic_in_valid  (1'b0),
    .mic_in_ready  (mic_in_ready),
    .mic_in_last   (1'b0),
    .mic_in_data   (32'd0),
    .ref_in_valid  (1'b0),
    .ref_in_ready  (ref_in_ready),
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
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // TAP ACCESS
  // tms and tdi change at the falling edge of tck, and tdo is read at the
  // rising edge, as the tester does
  int error_count = 0;

  task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic scan_instruction(input logic [3:0] instruction);
    logic bit_out;
    logic [127:0] captured;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_shift(4, {124'd0, instruction}, captured);
    if (captured[3:0] !== 4'b0101) begin
      error_count++;
      $error("instruction register captured %b, 0101 expected", captured[3:0]);
    end
  endtask

  task automatic scan_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_shift(length, data_in, data_out);
  endtask

  // RUN
  logic [127:0] captured;
  logic [80:0] status;
  int polls = 0;
  bit busy_seen = 1'b0;
  int passing = 0;

  initial begin
    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // Streams open once the SRAM clear after reset has ended
    fork
      wait (mic_in_ready === 1'b1 && ref_in_ready === 1'b1);
      repeat (READY_TIMEOUT_CYCLES) @(posedge core_clk);
    join_any
    disable fork;
    if (mic_in_ready !== 1'b1 || ref_in_ready !== 1'b1)
      $fatal(1, "the streams did not open within %0d cycles of reset (mic_in_ready %b, ref_in_ready %b)",
             READY_TIMEOUT_CYCLES, mic_in_ready, ref_in_ready);

    // Test-Logic-Reset to Run-Test/Idle
    begin
      logic bit_out;
      tap_step(1'b0, 1'b0, bit_out);
    end
    scan_instruction(IR_IDCODE);
    scan_data(32, '0, captured);
    if (captured[31:0] !== IDCODE)
      $fatal(1, "IDCODE reads %h, %h expected", captured[31:0], IDCODE);

    scan_instruction(IR_MBIST_CTRL);
    scan_data(10, {118'd0, 1'b1, 9'h1FF}, captured);

    scan_instruction(IR_MBIST_STATUS);
    do begin
      scan_data(81, '0, captured);
      status = captured[80:0];
      polls++;
      if (status[0] === 1'b1)
        busy_seen = 1'b1;
    end while (polls < POLL_LIMIT && (status[0] !== 1'b0 || status[8:1] !== 8'hFF));

    if (!busy_seen) begin
      error_count++;
      $error("MBIST_STATUS never showed BUSY, so no run was seen");
    end
    if (status[0] !== 1'b0 || status[8:1] !== 8'hFF) begin
      error_count++;
      $error("BIST did not finish after %0d polls: BUSY %b, DONE %b", polls, status[0], status[8:1]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [MACROS-1:0] fail_bits;
      fail_bits = status[9 + MACROS * slice +: MACROS];
      foreach (fail_bits[macro])
        passing += fail_bits[macro] === 1'b0;
      if (fail_bits !== '0) begin
        error_count++;
        $error("slice %0d: FAIL bits %b (bit i is macro position i)", slice, fail_bits);
      end
    end

    $display("bist: %0d polls, %0d of %0d macros pass", polls, passing, SLICES * MACROS);
    if (error_count == 0)
      $display("BIST NETLIST PASS");
    else
      $display("BIST NETLIST FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "bist: no verdict after 2 ms");
  end

endmodule
