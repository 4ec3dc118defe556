`timescale 1ns / 1ps

module review_reset_order_tb;

  localparam logic [50:0] DEFAULT_CONFIG = {16'h0040, 29'h0008_0000, 4'd1, 1'b1, 1'b1};

  function automatic string plusarg_test();
    string name = "";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  string test_name = plusarg_test();
  bit two_state_run = (test_name.substr(0, 2) == "ts_");
  int errors = 0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  bit core_running = 1'b1;

  always #0.625 core_clk = core_running ? ~core_clk : core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // DESIGN
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic trst_n = 1'bx;

  logic mic_in_ready;
  logic ref_in_ready;
  logic ref_out_valid;
  logic ref_out_last;
  logic [31:0] ref_out_data;
  logic mic_out_valid;
  logic mic_out_last;
  logic [31:0] mic_out_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tdo;
  logic [3:0] scan_out;

  aec_top dut (
    .mic_in_valid  (1'b0),
    .mic_in_ready  (mic_in_ready),
    .mic_in_last   (1'b0),
    .mic_in_data   (32'd0),
    .ref_in_valid  (1'b0),
    .ref_in_ready  (ref_in_ready),
    .ref_in_last   (1'b0),
    .ref_in_data   (32'd0),
    .ref_out_valid (ref_out_valid),
    .ref_out_ready (1'b1),
    .ref_out_last  (ref_out_last),
    .ref_out_data  (ref_out_data),
    .mic_out_valid (mic_out_valid),
    .mic_out_ready (1'b1),
    .mic_out_last  (mic_out_last),
    .mic_out_data  (mic_out_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tck           (1'b0),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  task automatic fail(input string message);
    $display("ERROR: %0.3f ns %s", $realtime, message);
    errors++;
  endtask

  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_edges(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // The core must never take a configuration that came from no reset and no write
  bit cfg_reset_seen = 1'b0;

  always @(negedge cfg_rst_n) cfg_reset_seen = 1'b1;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && dut.u_core_regs.config_loaded !== 1'b0 && !cfg_reset_seen) begin
      if (dut.u_core_regs.config_loaded !== 1'b1)
        fail("config_loaded is unknown in a core out of reset before cfg_rst_n was ever asserted");
      else
        fail($sformatf("core loaded %h before cfg_rst_n was ever asserted (defaults %h)",
                       {dut.ctl_step, dut.ctl_delta, dut.ctl_mu_shift, dut.ctl_decorr, dut.ctl_adapt},
                       DEFAULT_CONFIG));
      cfg_reset_seen = 1'b1;
    end
  end

  // One power-up state of the cfg domain for the two-state run: its reset synchronizer came up released, and
  // MU holds 0, which no write can leave there. A released force keeps the value until the flop's next edge.
  initial begin
    if (test_name == "ts_core_then_cfg") begin
      force dut.u_cfg_reset.stage1_n = 1'b1;
      force dut.u_cfg_reset.stage2_n = 1'b1;
      force dut.u_regfile.mu_shift = 4'd0;
      force dut.u_regfile.delta = 29'h1555_5555;
      #0.05;
      release dut.u_cfg_reset.stage1_n;
      release dut.u_cfg_reset.stage2_n;
      release dut.u_regfile.mu_shift;
      release dut.u_regfile.delta;
    end
  end

  // The RTL's assertions wait until rst_n has been low for four core edges, as in the four-state reset bench,
  // because a random two-state start can fire one before the staged reset arrives
  initial begin : assertions_after_reset
    $assertoff(0, dut);
    wait (rst_n === 1'b0);
    repeat (4) @(posedge core_clk);
    $asserton(0, dut);
  end

  // RUNS
  initial begin
    if (two_state_run) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      trst_n = 1'b1;
    end
    #0.1;
    trst_n = 1'b0;

    case (test_name)
      // rst_n goes through its whole reset before cfg_rst_n is first asserted, both clocks running
      "core_then_cfg", "ts_core_then_cfg": begin
        rst_n = 1'b0;
        cfg_rst_n = 1'b1;
        core_edges(8);
        rst_n = 1'b1;
        core_edges(600);
        if (mic_in_ready !== 1'b0)
          fail($sformatf("mic_in_ready is %b before cfg_rst_n was ever asserted, core configuration %h, register file %h",
                         mic_in_ready, {dut.ctl_step, dut.ctl_delta, dut.ctl_mu_shift, dut.ctl_decorr, dut.ctl_adapt},
                         dut.config_source));
        cfg_rst_n = 1'b0;
        cfg_edges(6);
        cfg_rst_n = 1'b1;
        core_edges(600);
      end

      // Control: both asserted from power-up, core released first
      "overlap", "ts_overlap": begin
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        core_edges(8);
        rst_n = 1'b1;
        core_edges(40);
        cfg_rst_n = 1'b1;
        core_edges(800);
        if (mic_in_ready !== 1'b1)
          fail($sformatf("mic_in_ready is %b after both resets", mic_in_ready));
      end

      // A core reset of the specification's minimum width, as short as a few core cycles, and a longer one as
      // the control. The source side must be held for some part of each core reset.
      "short_core_reset", "long_core_reset": begin
        int width;
        bit source_held;
        realtime released;
        width = (test_name == "short_core_reset") ? 4 : 40;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        core_edges(8);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        core_edges(800);
        @(posedge cfg_clk);
        #2.3;
        rst_n = 1'b0;
        source_held = 1'b0;
        fork
          begin
            core_edges(width);
            rst_n = 1'b1;
            wait (dut.core_reset_n === 1'b1);
            released = $realtime;
            fork
              begin
                @(posedge dut.config_valid);
                $display("first copy %0.1f core cycles after the core's reset ended", ($realtime - released) / 1.25);
              end
            join_none
            cfg_edges(6);
          end
          forever begin
            @(posedge cfg_clk);
            if (dut.handshake_src_reset_n === 1'b0)
              source_held = 1'b1;
          end
        join_any
        disable fork;
        if (!source_held)
          fail($sformatf("the handshake sources were never held during a core reset of %0d core edges", width));
        core_edges(800);
        if (mic_in_ready !== 1'b1)
          fail($sformatf("mic_in_ready is %b after the core reset", mic_in_ready));
      end

      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $error("BENCH FAIL: time-out");
    $finish;
  end

endmodule
