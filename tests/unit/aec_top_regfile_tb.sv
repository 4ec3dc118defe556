module aec_top_regfile_tb;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] MU = 8'h08;
  localparam logic [7:0] DELTA = 8'h0c;
  localparam logic [7:0] DECORR_STEP = 8'h10;
  localparam logic [7:0] STATUS = 8'h14;

  logic        cfg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_reset_n;
  logic        core_reset_n;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [50:0] config_source;
  logic        config_source_ready;
  logic        config_valid;
  logic [50:0] config_core;
  logic        clear_source_valid;
  logic [6:0]  clear_source_bits;
  logic        clear_source_ready;
  logic        clear_valid;
  logic [6:0]  clear_bits;
  logic        frame_start = 1'b0;
  logic [6:0]  events = '0;
  logic [6:0]  status;
  logic        config_loaded;
  logic        ctl_adapt;
  logic        ctl_decorr;
  logic [3:0]  ctl_mu_shift;
  logic [28:0] ctl_delta;
  logic [15:0] ctl_step;

  int passed = 0;
  int failed = 0;
  logic ack_last = 1'b0;

  always #5ns cfg_clk = ~cfg_clk;
  always #0.625ns core_clk = ~core_clk;

  // HARNESS: THE REGISTER PATH OF THE TOP
  aec_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_reset_n)
  );

  aec_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  aec_regfile dut (
    .clk         (cfg_clk),
    .rst_n       (cfg_reset_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .config_data (config_source),
    .status_core (status),
    .clear_valid (clear_source_valid),
    .clear_bits  (clear_source_bits),
    .clear_ready (clear_source_ready)
  );

  aec_handshake #(.WIDTH(51)) u_config_handshake (
    .src_clk   (cfg_clk),
    .src_rst_n (cfg_reset_n),
    .src_valid (1'b1),
    .src_data  (config_source),
    .src_ready (config_source_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_reset_n),
    .dst_valid (config_valid),
    .dst_data  (config_core)
  );

  aec_handshake #(.WIDTH(7)) u_clear_handshake (
    .src_clk   (cfg_clk),
    .src_rst_n (cfg_reset_n),
    .src_valid (clear_source_valid),
    .src_data  (clear_source_bits),
    .src_ready (clear_source_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_reset_n),
    .dst_valid (clear_valid),
    .dst_data  (clear_bits)
  );

  aec_core_regs u_core_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .config_valid  (config_valid),
    .config_data   (config_core),
    .frame_start   (frame_start),
    .config_loaded (config_loaded),
    .ctl_adapt     (ctl_adapt),
    .ctl_decorr    (ctl_decorr),
    .ctl_mu_shift  (ctl_mu_shift),
    .ctl_delta     (ctl_delta),
    .ctl_step      (ctl_step),
    .events        (events),
    .clear_valid   (clear_valid),
    .clear_bits    (clear_bits),
    .status        (status)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // PORT RULES ON EVERY EDGE
  always @(posedge cfg_clk) begin
    if (reg_ack && ack_last)
      check(1'b0, "reg_ack high for two cycles");
    if (!reg_ack && reg_rdata != 32'd0)
      check(1'b0, "reg_rdata not 0 without reg_ack");
    if (!cfg_reset_n && reg_ack)
      check(1'b0, "reg_ack during reset");
    ack_last <= reg_ack;
  end

  // One transfer; the request is presented before edge 1 and must complete at edge 2
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int edges;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
      read_data = reg_rdata;
    end while (!(reg_ack && reg_req) && edges < 20);
    check(edges == 2, $sformatf("address %h acknowledged at edge %0d", address, edges));
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    check(data == value, $sformatf("%s: address %h read %h, want %h", what, address, data, value));
  endtask

  task automatic pulse_events(input logic [6:0] bits);
    @(negedge core_clk);
    events = bits;
    @(negedge core_clk);
    events = '0;
  endtask

  task automatic pulse_frame_start();
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
  endtask

  task automatic expect_core(input logic adapt, input logic decorr, input logic [3:0] mu_shift,
                             input logic [28:0] delta, input logic [15:0] step, input string what);
    check({ctl_adapt, ctl_decorr, ctl_mu_shift, ctl_delta, ctl_step} == {adapt, decorr, mu_shift, delta, step},
          $sformatf("%s: core has %b %b %0d %h %h", what, ctl_adapt, ctl_decorr, ctl_mu_shift, ctl_delta, ctl_step));
  endtask

  task automatic expect_defaults(input string what);
    expect_register(ID, 32'h4145_4301, what);
    expect_register(CTRL, 32'h0000_0003, what);
    expect_register(MU, 32'h0000_0001, what);
    expect_register(DELTA, 32'h0008_0000, what);
    expect_register(DECORR_STEP, 32'h0000_0040, what);
    expect_register(STATUS, 32'h0000_0000, what);
  endtask

  initial begin
    int acks;

    // RESET VALUES
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait (config_loaded);
    expect_core(1'b1, 1'b1, 4'd1, 29'h0008_0000, 16'h0040, "defaults reach the core");
    expect_defaults("after reset");
    expect_register(8'h18, 32'd0, "unmapped");
    expect_register(8'h40, 32'd0, "unmapped");
    expect_register(8'hfc, 32'd0, "unmapped");
    expect_register(8'h0b, 32'h0000_0001, "byte offset ignored");
    pulse_frame_start();

    // READ AND WRITE EVERY REGISTER
    write_register(CTRL, 32'h0000_0000);
    expect_register(CTRL, 32'h0000_0000, "CTRL");
    write_register(CTRL, 32'hffff_ffff);
    expect_register(CTRL, 32'h0000_0003, "CTRL unused bits");
    write_register(CTRL, 32'h0000_0002);
    expect_register(CTRL, 32'h0000_0002, "CTRL");
    write_register(MU, 32'h0000_0000);
    expect_register(MU, 32'h0000_0001, "MU below 1");
    write_register(MU, 32'h0000_000f);
    expect_register(MU, 32'h0000_0008, "MU above 8");
    write_register(MU, 32'h0000_0009);
    expect_register(MU, 32'h0000_0008, "MU 9");
    write_register(MU, 32'h0000_0008);
    expect_register(MU, 32'h0000_0008, "MU 8");
    write_register(MU, 32'hffff_fff5);
    expect_register(MU, 32'h0000_0005, "MU unused bits");
    write_register(DELTA, 32'hffff_ffff);
    expect_register(DELTA, 32'h1fff_ffff, "DELTA unused bits");
    write_register(DELTA, 32'h1234_5678);
    expect_register(DELTA, 32'h1234_5678, "DELTA");
    write_register(DECORR_STEP, 32'hffff_ffff);
    expect_register(DECORR_STEP, 32'h0000_ffff, "DECORR_STEP unused bits");
    write_register(DECORR_STEP, 32'h00ab_1234);
    expect_register(DECORR_STEP, 32'h0000_1234, "DECORR_STEP");
    write_register(ID, 32'h0000_0000);
    expect_register(ID, 32'h4145_4301, "ID is read-only");
    write_register(8'h20, 32'hffff_ffff);
    expect_register(8'h20, 32'd0, "unmapped write");

    // SHADOW LOADED ONLY AT A FRAME START
    repeat (100) @(negedge core_clk);
    expect_core(1'b1, 1'b1, 4'd1, 29'h0008_0000, 16'h0040, "no frame start yet");
    pulse_frame_start();
    @(negedge core_clk);
    expect_core(1'b0, 1'b1, 4'd5, 29'h1234_5678, 16'h1234, "after a frame start");

    // STATUS: SET IN THE CORE, CLEARED BY WRITING 1
    pulse_events(7'b101_0101);
    repeat (4) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_0055, "events");
    pulse_events(7'b010_1010);
    repeat (4) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_007f, "every bit");
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_register(STATUS, 32'(1) << bit_index);
      repeat (8) @(negedge cfg_clk);
      expect_register(STATUS, 32'h7f & ~((32'(2) << bit_index) - 1), $sformatf("clear bit %0d", bit_index));
    end
    expect_register(STATUS, 32'd0, "all cleared");
    pulse_events(7'b000_0001);
    write_register(STATUS, 32'hffff_ff80);
    repeat (8) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_0001, "writing 0 keeps a bit");

    // an event that lasts through the clear leaves its bit set
    @(negedge core_clk);
    events = 7'b000_1000;
    write_register(STATUS, 32'h0000_0009);
    repeat (8) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_0008, "event during the clear");
    @(negedge core_clk);
    events = '0;
    write_register(STATUS, 32'h0000_0008);
    repeat (8) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_0000, "cleared after the event");

    // A HELD REQUEST GETS ONE TRANSFER EVERY TWO CYCLES
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ID;
    acks = 0;
    repeat (10) begin
      @(posedge cfg_clk);
      if (reg_ack) begin
        acks++;
        check(reg_rdata == 32'h4145_4301, "held request reads ID");
      end
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
    check(acks == 5, $sformatf("%0d transfers in 10 cycles", acks));

    // CORE RESET ALONE: VALUES KEPT AND RELOADED
    write_register(CTRL, 32'h0000_0001);
    write_register(MU, 32'h0000_0007);
    pulse_events(7'b111_1111);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    check(!config_loaded && status == '0, "core reset clears the core copy and status");
    rst_n = 1'b1;
    wait (config_loaded);
    repeat (12) @(negedge cfg_clk);
    expect_core(1'b1, 1'b0, 4'd7, 29'h1234_5678, 16'h1234, "reloaded after core reset");
    expect_register(MU, 32'h0000_0007, "kept through core reset");
    repeat (4) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_0000, "status after core reset");

    // CFG RESET ALONE: DEFAULTS, STATUS 0, CORE TAKES THEM AT A FRAME START
    pulse_events(7'b111_1111);
    repeat (4) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_007f, "before cfg reset");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_req = 1'b1;
    reg_addr = STATUS;
    reg_we = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_req = 1'b0;
    @(posedge cfg_reset_n);
    expect_register(STATUS, 32'h0000_0000, "first request after cfg reset");
    expect_defaults("after cfg reset");
    repeat (10) @(negedge cfg_clk);
    expect_register(STATUS, 32'h0000_0000, "status stays cleared");
    pulse_frame_start();
    @(negedge core_clk);
    expect_core(1'b1, 1'b1, 4'd1, 29'h0008_0000, 16'h0040, "core takes defaults at frame start");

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
