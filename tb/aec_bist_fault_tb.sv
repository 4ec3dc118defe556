// Memory BIST through the TAP of the top, with stuck bits in the history macros of chosen slices.
`timescale 1ns / 1ps

module aec_bist_fault_tb;

  // CODES

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURED = 4'b0101;
  localparam logic [8:0] SELECT_ALL = 9'h1FF;

  localparam int HIST = 6;                 // macro position of u_hist

  // CLOCKS

  real core_period = 1.25;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5 cfg_clk = ~cfg_clk;

  always #10 tck = ~tck;

  // DESIGN

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic mic_in_ready;
  logic ref_in_ready;
  logic ref_out_valid;
  logic ref_out_last;
  logic [31:0] ref_out_data;
  logic mic_out_valid;
  logic mic_out_last;
  logic [31:0] mic_out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0] scan_out;

  aec_top dut (
    .mic_in_valid  (1'b0),
    .mic_in_ready  (mic_in_ready),
    .mic_in_last   (1'b0),
    .mic_in_data   (32'h0),
    .ref_in_valid  (1'b0),
    .ref_in_ready  (ref_in_ready),
    .ref_in_last   (1'b0),
    .ref_in_data   (32'h0),
    .ref_out_valid (ref_out_valid),
    .ref_out_ready (1'b1),
    .ref_out_last  (ref_out_last),
    .ref_out_data  (ref_out_data),
    .mic_out_valid (mic_out_valid),
    .mic_out_ready (1'b1),
    .mic_out_last  (mic_out_last),
    .mic_out_data  (mic_out_data),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'h0),
    .reg_wdata     (32'h0),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  // VERDICT

  string test_name = "";
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns, %s: %s", $realtime, test_name, message);
  endtask

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  initial begin : watchdog
    #40000;
    fail("watchdog: no verdict after 40 us");
    finish_bench();
  end

  // TAP

  // tms and tdi change on the falling edge of tck, and tdo, which changes there too, is read at the next rising edge
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // IR or DR scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [80:0] data_in,
                          output logic [80:0] data_out);
    bit ignored;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    data_out = '0;
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [80:0] captured;
    tap_scan(1'b1, 4, 81'(instruction), captured);
    if (captured[3:0] != IR_CAPTURED)
      fail($sformatf("instruction register captured %04b, expected %04b", captured[3:0], IR_CAPTURED));
  endtask

  task automatic mbist_control(input logic [8:0] select, input bit start);
    logic [80:0] captured;
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 10, 81'({start, select}), captured);
  endtask

  // MEMORY BIST

  // START is cleared first, because a run starts only on its change from 0 to 1
  task automatic run_bist(input string what, input logic [8:0] select, input logic [71:0] expected_fail);
    logic [80:0] status;
    int polls;

    mbist_control(select, 1'b0);
    mbist_control(select, 1'b1);
    load_instruction(IR_MBIST_STATUS);

    tap_scan(1'b0, 9, '0, status);
    if (status[0] != 1'b1 || status[8:1] != 8'h00)
      fail($sformatf("%s: first poll reads BUSY %0b DONE %02h, expected 1 and 00", what, status[0], status[8:1]));
    polls = 1;
    while (status[0] && polls < 100) begin
      tap_scan(1'b0, 9, '0, status);
      polls++;
    end

    tap_scan(1'b0, 81, '0, status);
    if (status[0] != 1'b0)
      fail($sformatf("%s: BUSY still 1 after %0d polls", what, polls));
    if (status[8:1] != 8'hFF)
      fail($sformatf("%s: DONE reads %02h, expected FF", what, status[8:1]));
    if (status[80:9] != expected_fail)
      fail($sformatf("%s: FAIL reads %018h, expected %018h", what, status[80:9], expected_fail));
    $display("%s: select %03h, %0d polls, DONE %02h, FAIL %018h", what, select, polls, status[8:1], status[80:9]);
  endtask

  function automatic logic [71:0] fail_bit(input int slice, input int position);
    return 72'h1 << (9 * slice + position);
  endfunction

  // FAULTS

  // The stuck bits are forced on macro read data inside the design, so this bench is for RTL simulation
  // only. Slice masks in hexadecimal: +stuck_high=MASK and +stuck_low=MASK.
  bind fakeram_256x64 aec_stuck_bit u_stuck_bit ();

  int stuck_high = 0;
  int stuck_low = 0;

  // SEQUENCE

  initial begin : stimulus
    logic [71:0] faulty;

    void'($value$plusargs("stuck_high=%h", stuck_high));
    void'($value$plusargs("stuck_low=%h", stuck_low));
    test_name = $sformatf("stuck_high=%02h stuck_low=%02h", stuck_high, stuck_low);
    if ((stuck_high & stuck_low) != 0) begin
      fail("a slice cannot be stuck both high and low");
      finish_bench();
    end
    faulty = '0;
    for (int s = 0; s < 8; s++)
      if (stuck_high[s] || stuck_low[s])
        faulty |= fail_bit(s, HIST);

    #100;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;

    // The inputs open once the SRAM clear after reset has ended
    wait (mic_in_ready && ref_in_ready);
    tap_reset();

    run_bist("all macros", SELECT_ALL, faulty);
    run_bist("history macros left out", SELECT_ALL & ~(9'h1 << HIST), 72'h0);
    finish_bench();
  end

endmodule
