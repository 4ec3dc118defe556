module aec_top_tap_tb;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  logic        tck = 1'b0;
  logic        tck_running = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [8:0]  mbist_select;
  logic        mbist_start;
  logic        bist_busy = 1'b0;
  logic [7:0]  bist_done = '0;
  logic [71:0] bist_fail = '0;

  int passed = 0;
  int failed = 0;

  // tck can be parked at 0, as a tester does while trst_n is low
  always #10ns tck = tck_running ? ~tck : 1'b0;

  aec_tap dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // tdo may change only on a falling edge of tck or with trst_n
  always @(tdo) begin
    if (trst_n && tck !== 1'b0)
      check(1'b0, "tdo changed outside a falling edge");
  end

  // One tck cycle: drive after the falling edge, sample tdo at the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift back to Run-Test/Idle
  task automatic shift(input bit instruction_register, input int length, input logic [80:0] data_in,
                       output logic [80:0] data_out);
    data_out = '0;
    move(1'b1);
    if (instruction_register)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++)
      clock(i == length - 1, data_in[i], data_out[i]);
    move(1'b1);
    move(1'b0);
    #1ns;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [80:0] captured;
    shift(1'b1, 4, 81'(code), captured);
    check(captured[3:0] == 4'b0101, $sformatf("IR captured %b", captured[3:0]));
  endtask

  // IDCODE is the instruction at Test-Logic-Reset, so Shift-DR reads it with no IR scan
  task automatic expect_idcode(input string what);
    logic [80:0] data_out;
    shift(1'b0, 32, '0, data_out);
    check(data_out[31:0] == 32'h1AEC_0001, $sformatf("%s: IDCODE gave %h", what, data_out[31:0]));
  endtask

  task automatic expect_bypass(input string what);
    logic [80:0] data_out;
    shift(1'b0, 9, 81'h1b2, data_out);
    check(data_out[8:0] == 9'h164, $sformatf("%s: bypass gave %h", what, data_out[8:0]));
  endtask

  initial begin
    logic [80:0] data_out;
    logic [71:0] fail_pattern;

    // RESET WITH TCK PARKED
    // trst_n must fall for the asynchronous reset to act in simulation
    #5ns;
    trst_n = 1'b0;
    #45ns;
    check(!mbist_start && mbist_select == '0 && tdo == 1'b0, "outputs at 0 while trst_n is low");

    // the first rising edge after trst_n rises already moves the state
    tms = 1'b1;
    #50ns;
    trst_n = 1'b1;
    #5ns;
    tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 32; i++)
      clock(i == 31, 1'b0, data_out[i]);
    check(data_out[31:0] == 32'h1AEC_0001, $sformatf("first edge after trst_n: IDCODE gave %h", data_out[31:0]));
    move(1'b1);
    move(1'b0);

    // IDCODE
    load_instruction(IDCODE);
    shift(1'b0, 32, '0, data_out);
    check(data_out[31:0] == 32'h1AEC_0001, $sformatf("IDCODE %h", data_out[31:0]));
    shift(1'b0, 32, '0, data_out);
    check(data_out[31:0] == 32'h1AEC_0001, $sformatf("IDCODE again %h", data_out[31:0]));

    // MBIST_CTRL WRITE AND READ-BACK
    load_instruction(MBIST_CTRL);
    shift(1'b0, 10, 81'h2a5, data_out);
    check(data_out[9:0] == 10'h000, $sformatf("MBIST_CTRL after reset %h", data_out[9:0]));
    check(mbist_start && mbist_select == 9'h0a5, $sformatf("MBIST_CTRL update gave %b %h", mbist_start, mbist_select));
    shift(1'b0, 10, 81'h1ff, data_out);
    check(data_out[9:0] == 10'h2a5, $sformatf("MBIST_CTRL read-back %h", data_out[9:0]));
    check(!mbist_start && mbist_select == 9'h1ff, "MBIST_CTRL second update");

    // a shift interrupted by Pause-DR
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 5; i++)
      clock(i == 4, 1'(10'h3c6 >> i), data_out[i]);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    for (int i = 5; i < 10; i++)
      clock(i == 9, 1'(10'h3c6 >> i), data_out[i]);
    move(1'b1);
    move(1'b0);
    #1ns;
    check(data_out[9:0] == 10'h1ff, $sformatf("read-back through Pause-DR %h", data_out[9:0]));
    check(mbist_start && mbist_select == 9'h1c6, "update after Pause-DR");
    check(tdo == 1'b0, "tdo is 0 outside a shift");

    // MBIST_STATUS
    bist_busy = 1'b1;
    bist_fail = {8{9'h1ff}};
    repeat (5) move(1'b0);
    load_instruction(MBIST_STATUS);
    shift(1'b0, 81, '0, data_out);
    check(data_out == 81'h1, $sformatf("busy with no slice done: %h", data_out));

    fail_pattern = {9'h101, 9'h0f0, 9'h00f, 9'h1aa, 9'h155, 9'h003, 9'h180, 9'h07e};
    bist_fail = fail_pattern;
    bist_busy = 1'b0;
    bist_done = 8'b0000_1001;
    repeat (5) move(1'b0);
    shift(1'b0, 81, '0, data_out);
    check(data_out[0] == 1'b0, "busy cleared");
    check(data_out[8:1] == 8'b0000_1001, $sformatf("done %b", data_out[8:1]));
    check(data_out[80:9] == (fail_pattern & {{36{1'b0}}, {9{1'b1}}, {18{1'b0}}, {9{1'b1}}}),
          $sformatf("fail of done slices only %h", data_out[80:9]));

    bist_done = 8'hff;
    repeat (5) move(1'b0);
    shift(1'b0, 81, '0, data_out);
    check(data_out[80:9] == fail_pattern && data_out[8:1] == 8'hff, "every slice done");

    // a new run hides the old fail bits until its slices are done
    bist_done = 8'h00;
    bist_busy = 1'b1;
    repeat (5) move(1'b0);
    shift(1'b0, 81, '0, data_out);
    check(data_out == 81'h1, $sformatf("next run started: %h", data_out));
    bist_busy = 1'b0;

    // OTHER CODES SELECT BYPASS
    load_instruction(4'b0110);
    expect_bypass("code 0110");
    load_instruction(4'b0000);
    expect_bypass("code 0000");
    load_instruction(BYPASS);
    expect_bypass("BYPASS");

    // TEST-LOGIC-RESET CLEARS MBIST_CTRL AND SELECTS IDCODE
    load_instruction(MBIST_CTRL);
    shift(1'b0, 10, 81'h3ff, data_out);
    check(mbist_start && mbist_select == 9'h1ff, "MBIST_CTRL set before Test-Logic-Reset");
    repeat (5) move(1'b1);
    #1ns;
    check(!mbist_start && mbist_select == '0, "Test-Logic-Reset clears MBIST_CTRL");
    move(1'b0);
    expect_idcode("after five TMS-high clocks");

    // TRST_N WITH TCK STOPPED
    load_instruction(MBIST_CTRL);
    shift(1'b0, 10, 81'h201, data_out);
    check(mbist_start && mbist_select == 9'h001, "MBIST_CTRL set before trst_n");
    @(negedge tck);
    tck_running = 1'b0;
    #30ns;
    trst_n = 1'b0;
    #1ns;
    check(!mbist_start && mbist_select == '0 && tdo == 1'b0, "trst_n acts without tck");
    tms = 1'b1;
    #50ns;
    trst_n = 1'b1;
    #5ns;
    tck_running = 1'b1;
    move(1'b0);
    expect_idcode("after trst_n");
    load_instruction(MBIST_CTRL);
    shift(1'b0, 10, 81'h000, data_out);
    check(data_out[9:0] == 10'h000, "MBIST_CTRL reads 0 after trst_n");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
