// IEEE 1149.1 test access port with the memory BIST data registers.
module aec_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic [8:0]  mbist_select,
  output logic        mbist_start,
  input  logic        bist_busy,   // core_clk domain
  input  logic [7:0]  bist_done,   // core_clk domain
  input  logic [71:0] bist_fail    // core_clk domain, stable while bist_done is set
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'ha;
  localparam logic [3:0] SHIFT_IR = 4'hb;
  localparam logic [3:0] EXIT1_IR = 4'hc;
  localparam logic [3:0] PAUSE_IR = 4'hd;
  localparam logic [3:0] EXIT2_IR = 4'he;
  localparam logic [3:0] UPDATE_IR = 4'hf;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  localparam logic [31:0] IDCODE_VALUE = 32'h1AEC_0001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [9:0]  mbist_control;
  logic [80:0] data_shift;
  logic [80:0] data_capture;
  logic [80:0] data_shifted;
  logic        tdo_bit;

  logic        busy_seen;
  logic [7:0]  done_synced;
  logic [7:0]  done_seen;
  logic [71:0] fail_held;
  logic [71:0] fail_read;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts without a release synchronizer so that the first tck edge
  // after it rises already moves the state. These flops stay out of scan.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0101;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // IDCODE at Test-Logic-Reset, as IEEE 1149.1 asks of a device with an
  // identification register (review finding S8)
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // MBIST_CTRL UPDATE STAGE
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_control <= '0;
    else if (state == TEST_LOGIC_RESET)
      mbist_control <= '0;
    else if (state == UPDATE_DR && instruction == MBIST_CTRL)
      mbist_control <= data_shift[9:0];
  end

  assign mbist_select = mbist_control[8:0];
  assign mbist_start = mbist_control[9];

  // BIST RESULTS FROM THE CORE
  aec_sync u_busy_sync (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_seen)
  );

  aec_sync #(.WIDTH(8)) u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_synced)
  );

  // The fail bits settle in the core before DONE. They are taken while the
  // synchronized DONE is set and read out one cycle later.
  always_ff @(posedge tck) begin
    done_seen <= done_synced;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_fail
    always_ff @(posedge tck) begin
      if (done_synced[slice])
        fail_held[9*slice +: 9] <= bist_fail[9*slice +: 9];
    end

    assign fail_read[9*slice +: 9] = fail_held[9*slice +: 9] & {9{done_seen[slice]}};
  end

  // DATA REGISTERS
  always_comb begin
    case (instruction)
      IDCODE: data_capture = {49'd0, IDCODE_VALUE};
      MBIST_CTRL: data_capture = {71'd0, mbist_control};
      MBIST_STATUS: data_capture = {fail_read, done_seen, busy_seen};
      default: data_capture = '0;
    endcase
  end

  // tdi enters at the top bit of the selected register
  always_comb begin
    data_shifted = {1'b0, data_shift[80:1]};
    case (instruction)
      IDCODE: data_shifted[31] = tdi;
      MBIST_CTRL: data_shifted[9] = tdi;
      MBIST_STATUS: data_shifted[80] = tdi;
      default: data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (state == SHIFT_DR)
      data_shift <= data_shifted;
  end

  // TDO ON THE FALLING EDGE
  always_comb begin
    if (state == SHIFT_IR)
      tdo_bit = instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo_bit = data_shift[0];
    else
      tdo_bit = 1'b0;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdo_bit;
  end

endmodule
