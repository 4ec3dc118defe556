// Memory BIST of the top netlist with its eight slices, played from the vectors of the SVF.
`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam int READY_TIMEOUT_CYCLES = 4000;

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

  // INPUT HOLD
  // The core holds both inputs from the accepted START until the SRAM clear ends
  int core_cycle = 0;
  int tck_cycle = 0;
  int hold_start = -1;
  int hold_end = -1;
  int hold_start_tck = -1;
  int hold_end_tck = -1;
  bit streams_open = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (streams_open && mic_in_ready !== 1'b1 && hold_start < 0) begin
      hold_start = core_cycle;
      hold_start_tck = tck_cycle;
    end
    if (hold_start >= 0 && hold_end < 0 && mic_in_ready === 1'b1 && ref_in_ready === 1'b1) begin
      hold_end = core_cycle;
      hold_end_tck = tck_cycle;
    end
  end

  // VECTOR PLAYER
  // tms, tdi and trst_n change at the falling edge of tck, and tdo is compared
  // at the rising edge, as the tester does
  string vector_file;
  int vectors;
  int compared = 0;
  int mismatches = 0;
  int first_core_cycle;
  int last_line = 0;

  initial begin
    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Streams open once the SRAM clear after reset has ended
    fork
      wait (mic_in_ready === 1'b1 && ref_in_ready === 1'b1);
      repeat (READY_TIMEOUT_CYCLES) @(posedge core_clk);
    join_any
    disable fork;
    if (mic_in_ready !== 1'b1 || ref_in_ready !== 1'b1)
      $fatal(1, "the streams did not open within %0d cycles of reset (mic_in_ready %b, ref_in_ready %b)",
             READY_TIMEOUT_CYCLES, mic_in_ready, ref_in_ready);
    streams_open = 1'b1;

    if (!$value$plusargs("vectors=%s", vector_file))
      $fatal(1, "no +vectors= file given");
    vectors = $fopen(vector_file, "r");
    if (vectors == 0)
      $fatal(1, "cannot open %s", vector_file);

    first_core_cycle = core_cycle;
    while (!$feof(vectors)) begin
      int fields;
      int trst_value, tms_value, tdi_value, tdo_value, care, line, bit_index;
      fields = $fscanf(vectors, "%d %d %d %d %d %d %d\n", trst_value, tms_value, tdi_value, tdo_value, care, line,
                       bit_index);
      if (fields == -1)
        break;
      if (fields != 7)
        $fatal(1, "%s: line %0d of the vectors has %0d fields, 7 expected", vector_file, tck_cycle + 1, fields);

      @(negedge tck);
      trst_n = trst_value[0];
      tms = tms_value[0];
      tdi = tdi_value[0];
      @(posedge tck);
      tck_cycle++;
      if (care != 0) begin
        compared++;
        if (line != last_line)
          $display("svf: line %0d compared from TCK cycle %0d", line, tck_cycle);
        last_line = line;
        if (tdo !== tdo_value[0]) begin
          mismatches++;
          $display("svf: mismatch at line %0d bit %0d: tdo %b, expected %b", line, bit_index, tdo, tdo_value[0]);
        end
      end
    end
    $fclose(vectors);

    if (hold_start >= 0 && hold_end >= 0)
      $display("bist: inputs held for %0d core_clk cycles, from TCK cycle %0d to %0d", hold_end - hold_start,
               hold_start_tck, hold_end_tck);
    else
      $display("bist: the inputs were never held and released (held at core_clk cycle %0d, released at %0d)",
               hold_start, hold_end);
    $display("bist: %0d TCK cycles played in %0d core_clk cycles, %0d bits compared, %0d mismatches", tck_cycle,
             core_cycle - first_core_cycle, compared, mismatches);
    if (tck_cycle > 0 && compared > 0 && mismatches == 0 && hold_end >= 0)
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
