`timescale 1ns / 1ps

module aec_powerup_tb;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_MU = 8'h08;
  localparam logic [7:0] ADDR_DELTA = 8'h0C;
  localparam logic [7:0] ADDR_DECORR_STEP = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;

  localparam logic [31:0] ID_VALUE = 32'h4145_4301;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int MBIST_STATUS_BITS = 81;

  // {step, delta, mu_shift, decorr, adapt}, as the register file sends it
  localparam logic [50:0] DEFAULT_CONFIG = {16'h0040, 29'h0008_0000, 4'd1, 1'b1, 1'b1};

  localparam int RUN_LIMIT_CYCLES = 80000;

  function automatic string plusarg_test();
    string name = "";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  string test_name = plusarg_test();
  bit two_state_run = (test_name.substr(0, 2) == "ts_");

  // CLOCKS
  // Each clock starts when its run sets the running flag, with its first rise half a period later

  real core_period = 1.25;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  bit core_running = 1'b0;
  bit cfg_running = 1'b0;
  bit tck_running = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    wait (core_running);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (cfg_running);
    forever #5 cfg_clk = ~cfg_clk;
  end

  always #10 tck = tck_running ? ~tck : 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // RESETS
  // Four-state runs start the pins unknown and drive them low at 0.1 ns, as the chip's power-up does. A
  // two-state part reads X as 0 and would see no falling edge, so those runs start the pins high instead.

  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic trst_n = 1'bx;

  initial begin
    if (two_state_run) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      trst_n = 1'b1;
    end
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // Power-up values of the handshake flops in the two-state runs. A released force leaves the value in
  // the flop until its next clock edge.
  initial begin
    case (test_name)
      "ts_request1": force dut.u_config_handshake.request = 1'b1;
      "ts_request0": force dut.u_config_handshake.request = 1'b0;
      "ts_cfg_first_ack1": begin
        force dut.u_config_handshake.acknowledge = 1'b1;
        force dut.u_clear_handshake.acknowledge = 1'b1;
      end
      "ts_cfg_first_ack0": begin
        force dut.u_config_handshake.acknowledge = 1'b0;
        force dut.u_clear_handshake.acknowledge = 1'b0;
      end
      default: ;
    endcase
    #0.05;
    release dut.u_config_handshake.request;
    release dut.u_config_handshake.acknowledge;
    release dut.u_clear_handshake.acknowledge;
  end

  // DESIGN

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

  int error_count = 0;
  bit core_checks = 1'b0;
  bit cfg_checks = 1'b0;
  bit tap_checks = 1'b0;
  bit tdo_unknown_allowed = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20)
      $error("core cycle %0d: %s", cycle, message);
  endfunction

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
    if (tap_checks && !tdo_unknown_allowed && $isunknown(tdo))
      fail("tdo unknown");
  end

  // No run starts the BIST, so the start from the TAP, its synchronized rise and the run state stay low
  always @(posedge core_clk) begin : bist_quiet
    if (core_checks && dut.core_reset_n === 1'b1) begin
      if (dut.mbist_start !== 1'b0)
        fail($sformatf("the TAP's BIST start is %b", dut.mbist_start));
      if (dut.u_bist_ctrl.start_rise !== 1'b0)
        fail($sformatf("the BIST start rise is %b", dut.u_bist_ctrl.start_rise));
      if (dut.bist_busy !== 1'b0)
        fail($sformatf("BIST busy is %b", dut.bist_busy));
    end
  end

  // Hold the RTL assertions off until rst_n has been low for four core edges, as the four-state
  // reset runs do, because before that an assertion that samples a slice's reset fails on X alone
  initial begin : assertions_after_reset
    $assertoff(0, dut);
    wait (rst_n === 1'b0);
    repeat (4) @(posedge core_clk);
    $asserton(0, dut);
  end

  // A two-state run must start its flops known, or it would only repeat a four-state run
  initial begin : two_state_start
    #0.05;
    if (two_state_run && $isunknown({dut.u_config_handshake.acknowledge, dut.u_core_regs.running}))
      fail("two-state run started with unknown flops, so the simulator ran it in four states");
  end

  // CONFIGURATIONS HELD BY THE REGISTER FILE
  // Every value that the register file has held since power-up, in the order of the writes

  logic [50:0] held_configs[$] = '{DEFAULT_CONFIG};
  logic [50:0] file_config = DEFAULT_CONFIG;
  logic [50:0] expected_frame_config;
  bit frame_check_armed = 1'b0;
  int frames_checked = 0;
  int frames_started = 0;

  function automatic bit config_held(input logic [50:0] value);
    foreach (held_configs[index])
      if (held_configs[index] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string config_text(input logic [50:0] value);
    return $sformatf("step %h delta %h mu_shift %h decorr %b adapt %b", value[50:35], value[34:6], value[5:2],
                     value[1], value[0]);
  endfunction

  function automatic void frame_loaded(input logic [50:0] value);
    frames_started++;
    if (frame_check_armed) begin
      if (value !== expected_frame_config)
        fail($sformatf("frame %0d loaded %s, expected %s", frames_started - 1, config_text(value),
                       config_text(expected_frame_config)));
      frames_checked++;
      frame_check_armed = 1'b0;
    end
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    logic [3:0] mu;
    case (address)
      ADDR_CTRL: file_config[1:0] = {data[1], data[0]};
      ADDR_MU: begin
        mu = data[3:0] == 4'd0 ? 4'd1 : (data[3:0] > 4'd8 ? 4'd8 : data[3:0]);
        file_config[5:2] = mu;
      end
      ADDR_DELTA: file_config[34:6] = data[28:0];
      ADDR_DECORR_STEP: file_config[50:35] = data[15:0];
      default: ;
    endcase
    held_configs.push_back(file_config);
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return {30'd0, file_config[1:0]};
      ADDR_MU: return {28'd0, file_config[5:2]};
      ADDR_DELTA: return {3'd0, file_config[34:6]};
      ADDR_DECORR_STEP: return {16'd0, file_config[50:35]};
      default: return 32'h0;
    endcase
  endfunction

  // STIMULUS

  int mic_taken = 0;
  int ref_taken = 0;
  int mic_delivered = 0;
  int ref_delivered = 0;
  int mic_limit = 0;
  int ref_limit = 0;

  // The output valids may hold their power-up value until the second core edge after rst_n falls
  int reset_edges = 0;

  always @(posedge core_clk) begin : sources
    if (rst_n === 1'b0)
      reset_edges++;
    if (reset_edges >= 2 && rst_n === 1'b0 && {mic_out_valid, ref_out_valid} !== 2'b00)
      fail($sformatf("output valid in reset: mic_out_valid %b ref_out_valid %b", mic_out_valid, ref_out_valid));
    if (mic_in_valid === 1'b1 && mic_in_ready === 1'b1)
      mic_taken++;
    if (ref_in_valid === 1'b1 && ref_in_ready === 1'b1)
      ref_taken++;
    if (reset_edges >= 2 && mic_out_valid === 1'b1)
      mic_delivered++;
    if (reset_edges >= 2 && ref_out_valid === 1'b1)
      ref_delivered++;
    mic_in_valid <= mic_taken < mic_limit;
    mic_in_last <= mic_taken % 256 == 255;
    mic_in_data <= {mic_taken[15:0], ~mic_taken[15:0]} & 32'h0FFF_0FFF;
    ref_in_valid <= ref_taken < ref_limit;
    ref_in_last <= ref_taken % 64 == 63;
    ref_in_data <= {ref_taken[15:0], mic_taken[15:0]} & 32'h1FFF_1FFF;
  end

  // REGISTER PORT

  int ack_wait = 0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    if (write)
      model_write(address, data);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    ack_wait = 0;
    do begin
      @(negedge cfg_clk);
      ack_wait++;
    end while (reg_ack !== 1'b1 && ack_wait < 64);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for a %s of 0x%02h", write ? "write" : "read", address));
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads %h, expected %h", when, address, value, expected));
  endtask

  // TAP
  // tms and tdi change on the falling edge of tck and tdo is taken at the rising edge

  task automatic tap_step(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // From Run-Test-Idle or Test-Logic-Reset: load an instruction, then capture and shift its data register
  task automatic tap_read(input logic [3:0] instruction, input int length, output logic [127:0] value);
    logic out;
    value = '0;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, instruction[bit_index], out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, 1'b0, out);
      value[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic mbist_status_expect_clear(input string when);
    logic [127:0] value;
    tap_read(IR_MBIST_STATUS, MBIST_STATUS_BITS, value);
    if (value[MBIST_STATUS_BITS-1:0] !== '0)
      fail($sformatf("%s: MBIST_STATUS reads %h, expected 0", when, value[MBIST_STATUS_BITS-1:0]));
  endtask

  // RESET STEPS

  task automatic release_core();
    @(negedge core_clk);
    rst_n = 1'b1;
    core_checks = 1'b1;
  endtask

  task automatic release_cfg();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_checks = 1'b1;
  endtask

  task automatic release_tap();
    if (tck_running)
      @(negedge tck);
    else
      #1;
    trst_n = 1'b1;
    tap_checks = 1'b1;
  endtask

  // cfg_clk's first rise comes this long after the call
  task automatic start_cfg_rising_after(input real delay_ns);
    #(delay_ns - 5.0);
    cfg_running = 1'b1;
  endtask

  // The old power-up rule: both clocks running, each reset held four edges of its own clock while the
  // other is held too
  task automatic hold_both_by_rule();
    core_running = 1'b1;
    cfg_running = 1'b1;
    fork
      repeat (4) @(posedge core_clk);
      repeat (4) @(posedge cfg_clk);
    join
  endtask

  task automatic wait_frame_checked(input int cycles);
    int waited = 0;
    while (frame_check_armed && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_delivered(input int cycles);
    int waited = 0;
    while ((mic_delivered < mic_limit || ref_delivered < ref_limit) && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // AFTER THE RESETS
  // A frame on the configuration held at its start, a write of new values and a second frame that must
  // start on them, then both frames' outputs

  logic [50:0] written_config;

  task automatic write_new_config();
    register_write(ADDR_CTRL, 32'h0000_0001);
    register_write(ADDR_MU, 32'h0000_0006);
    register_write(ADDR_DELTA, 32'h0012_3400);
    register_write(ADDR_DECORR_STEP, 32'h0000_0123);
  endtask

  task automatic frame_on(input logic [50:0] expected, input int frame);
    logic [50:0] shadow;
    expected_frame_config = expected;
    frame_check_armed = 1'b1;
    mic_limit = 256 * (frame + 1);
    ref_limit = 64 * (frame + 1);
    wait_frame_checked(RUN_LIMIT_CYCLES / 2);
    if (frame_check_armed) begin
      fail($sformatf("frame %0d did not start within %0d cycles", frame, RUN_LIMIT_CYCLES / 2));
      frame_check_armed = 1'b0;
      return;
    end
    @(negedge core_clk);
    shadow = {dut.ctl_step, dut.ctl_delta, dut.ctl_mu_shift, dut.ctl_decorr, dut.ctl_adapt};
    if (shadow !== expected)
      fail($sformatf("after frame %0d starts the core holds %s, expected %s", frame, config_text(shadow),
                     config_text(expected)));
  endtask

  task automatic after_resets();
    repeat (16) @(negedge cfg_clk);
    register_expect(ADDR_STATUS, 32'h0, "after the resets");
    register_expect(ADDR_MU, model_read(ADDR_MU), "after the resets");
    if (tck_running && trst_n === 1'b1)
      mbist_status_expect_clear("after the resets");
    frame_on(file_config, 0);
    write_new_config();
    written_config = file_config;
    repeat (16) @(negedge cfg_clk);
    frame_on(written_config, 1);
    wait_delivered(RUN_LIMIT_CYCLES);
    register_expect(ADDR_CTRL, {30'd0, written_config[1:0]}, "after the frames");
    if (tck_running && trst_n === 1'b1)
      mbist_status_expect_clear("after the frames");
    if (mic_delivered != mic_limit || ref_delivered != ref_limit)
      fail($sformatf("%0d microphone and %0d reference words delivered, expected %0d and %0d", mic_delivered,
                     ref_delivered, mic_limit, ref_limit));
    if (frames_checked != 2)
      fail($sformatf("%0d frame starts checked, expected 2", frames_checked));
  endtask

  // RUNS

  // The core leaves reset before cfg_clk's first rise, which comes this long after rst_n rises
  task automatic run_core_first(input real cfg_delay_ns);
    core_running = 1'b1;
    tck_running = 1'b1;
    repeat (4) @(posedge core_clk);
    release_core();
    start_cfg_rising_after(cfg_delay_ns);
    repeat (4) @(posedge cfg_clk);
    release_cfg();
    release_tap();
  endtask

  // cfg leaves reset and takes register accesses before core_clk's first edge
  task automatic run_cfg_first(input bit tap_read_early);
    logic [127:0] early_status;
    cfg_running = 1'b1;
    tck_running = 1'b1;
    repeat (4) @(posedge cfg_clk);
    release_cfg();
    release_tap();
    register_expect(ADDR_ID, ID_VALUE, "before core_clk starts");
    register_expect(ADDR_STATUS, 32'h0, "before core_clk starts");
    register_write(ADDR_CTRL, 32'h0000_0002);
    register_write(ADDR_MU, 32'h0000_0003);
    register_expect(ADDR_CTRL, 32'h0000_0002, "before core_clk starts");
    register_write(ADDR_STATUS, 32'h0000_007F);
    register_expect(ADDR_STATUS, 32'h0, "before core_clk starts, after a clear");
    if (tap_read_early) begin
      // The TAP's copies of BUSY and DONE come from a core that has never been clocked, so this read may
      // shift out unknown bits. It is reported and not failed. The read after the core reset must be clear.
      tdo_unknown_allowed = 1'b1;
      tap_read(IR_MBIST_STATUS, MBIST_STATUS_BITS, early_status);
      $display("%s: MBIST_STATUS before core_clk starts reads %b", test_name, early_status[MBIST_STATUS_BITS-1:0]);
      @(posedge tck);
      tdo_unknown_allowed = 1'b0;
    end
    repeat (10) @(negedge cfg_clk);
    core_running = 1'b1;
    repeat (4) @(posedge core_clk);
    release_core();
  endtask

  // Both clocks from time 0 and rst_n released after two core edges, before cfg_clk's first rise
  task automatic run_overlap_core_first();
    core_running = 1'b1;
    cfg_running = 1'b1;
    tck_running = 1'b1;
    repeat (2) @(posedge core_clk);
    release_core();
    @(posedge cfg_clk);
    release_cfg();
    release_tap();
  endtask

  // Both clocks from time 0 and rst_n released just after cfg_clk's first rise
  task automatic run_overlap_core_first_one();
    core_running = 1'b1;
    cfg_running = 1'b1;
    tck_running = 1'b1;
    @(posedge cfg_clk);
    release_core();
    @(posedge cfg_clk);
    release_cfg();
    release_tap();
  endtask

  // core_clk starts at 8 ns, and cfg_rst_n rises after one edge of each clock
  task automatic run_overlap_cfg_first();
    cfg_running = 1'b1;
    tck_running = 1'b1;
    #8;
    core_running = 1'b1;
    @(posedge cfg_clk);
    release_cfg();
    repeat (2) @(posedge core_clk);
    release_core();
    release_tap();
  endtask

  task automatic run_trst(input bit first, input bit tck_runs);
    tck_running = tck_runs;
    if (first)
      release_tap();
    hold_both_by_rule();
    release_core();
    release_cfg();
    if (!first) begin
      repeat (4) @(negedge cfg_clk);
      release_tap();
    end
  endtask

  // A write is requested in the first cfg_clk cycle after cfg_rst_n rises, and the register file takes it
  // in its first cycle out of reset
  task automatic run_first_cycle_write(input bit core_first);
    tck_running = 1'b1;
    hold_both_by_rule();
    if (core_first) begin
      release_core();
      repeat (4) @(posedge core_clk);
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_checks = 1'b1;
    model_write(ADDR_MU, 32'h0000_0004);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_MU;
    reg_wdata = 32'h0000_0004;
    ack_wait = 0;
    do begin
      @(negedge cfg_clk);
      ack_wait++;
    end while (reg_ack !== 1'b1 && ack_wait < 64);
    if (reg_ack !== 1'b1)
      fail("no reg_ack for the write after cfg_rst_n");
    else if (dut.u_regfile.rst_n !== 1'b1 || ack_wait != 3)
      fail($sformatf("the first write was acknowledged in cycle %0d after cfg_rst_n rose", ack_wait));
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (!core_first) begin
      repeat (4) @(posedge core_clk);
      release_core();
    end
    release_tap();
  endtask

  bit known_run = 1'b1;

  initial begin : watchdog
    #2ms;
    fail("the run did not end within 2 ms");
    $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

  initial begin : main
    case (test_name)
      "core_first_cfg_late", "ts_request1", "ts_request0": run_core_first(6 * core_period);
      "core_first_cfg_later": run_core_first(50.0);
      "cfg_first_core_late", "ts_cfg_first_ack1", "ts_cfg_first_ack0": run_cfg_first(1'b0);
      "tap_read_core_late": run_cfg_first(1'b1);
      "overlap_core_first": run_overlap_core_first();
      "overlap_core_first_one": run_overlap_core_first_one();
      "overlap_cfg_first": run_overlap_cfg_first();
      "trst_first_tck": run_trst(1'b1, 1'b1);
      "trst_last_tck": run_trst(1'b0, 1'b1);
      "trst_first_idle": run_trst(1'b1, 1'b0);
      "trst_last_idle": run_trst(1'b0, 1'b0);
      "first_cycle_write": run_first_cycle_write(1'b0);
      "first_cycle_write_core_first": run_first_cycle_write(1'b1);
      default: begin
        fail($sformatf("unknown test %s", test_name));
        known_run = 1'b0;
      end
    endcase
    if (known_run)
      after_resets();
    $display("%s: %0d cycles, words in %0d and %0d, words out %0d and %0d, %0d frame starts checked, %0d configurations held",
             test_name, cycle, mic_taken, ref_taken, mic_delivered, ref_delivered, frames_checked,
             held_configs.size());
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule

// Every load of the core's shadow configuration takes a value that the register file has held, its
// select is known once the core is out of reset, and so are the clear from the register file and STATUS
module aec_powerup_load_check (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_start,
  input logic        config_valid,
  input logic        running,
  input logic [50:0] config_data,
  input logic [50:0] shadow,
  input logic        clear_valid,
  input logic [6:0]  status
);

  logic load;

  assign load = frame_start || (config_valid && !running);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(load))
        aec_powerup_tb.fail($sformatf("%m: configuration load select unknown: frame_start %b config_valid %b running %b",
                                      frame_start, config_valid, running));
      else if (load && !aec_powerup_tb.config_held(config_data))
        aec_powerup_tb.fail($sformatf("%m: the core loads %s, which the register file never held",
                                      aec_powerup_tb.config_text(config_data)));
      if (!aec_powerup_tb.config_held(shadow))
        aec_powerup_tb.fail($sformatf("%m: the core holds %s, which the register file never held",
                                      aec_powerup_tb.config_text(shadow)));
      if (frame_start === 1'b1)
        aec_powerup_tb.frame_loaded(config_data);
      if ($isunknown(clear_valid))
        aec_powerup_tb.fail($sformatf("%m: STATUS clear valid unknown"));
      if ($isunknown(status))
        aec_powerup_tb.fail($sformatf("%m: STATUS unknown in the core: %b", status));
    end
  end

endmodule

bind aec_core_regs aec_powerup_load_check u_powerup_load_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .frame_start  (frame_start),
  .config_valid (config_valid),
  .running      (running),
  .config_data  (config_data),
  .shadow       ({ctl_step, ctl_delta, ctl_mu_shift, ctl_decorr, ctl_adapt}),
  .clear_valid  (clear_valid),
  .status       (status)
);

// Each side of a handshake acts only on known values once it is out of reset: the source's ready, which
// copies the destination's acknowledge, and the destination's new request, which copies the source's request
module aec_powerup_handshake_check (
  input logic src_clk,
  input logic src_rst_n,
  input logic src_ready,
  input logic dst_clk,
  input logic dst_rst_n,
  input logic new_request
);

  always @(posedge src_clk) begin
    if (src_rst_n === 1'b1 && $isunknown(src_ready))
      aec_powerup_tb.fail($sformatf("%m: source ready unknown out of reset"));
  end

  always @(posedge dst_clk) begin
    if (dst_rst_n === 1'b1 && $isunknown(new_request))
      aec_powerup_tb.fail($sformatf("%m: destination's new request unknown out of reset"));
  end

endmodule

bind aec_handshake aec_powerup_handshake_check u_powerup_handshake_check (
  .src_clk     (src_clk),
  .src_rst_n   (src_rst_n),
  .src_ready   (src_ready),
  .dst_clk     (dst_clk),
  .dst_rst_n   (dst_rst_n),
  .new_request (new_request)
);
