`timescale 1ns / 1ps

module aec_tb;

  // SIZES AND CODES

  localparam int MIC_WORDS = 256;
  localparam int REF_WORDS = 64;
  localparam int MIC_CAPACITY = 16384;
  localparam int REF_CAPACITY = 4096;
  localparam int FRAME_CAPACITY = 64;
  localparam int CLEAR_CYCLES = 256;
  localparam int FRAME_LIMIT = 20000;      // a lone frame is processed within this many cycles of its last input word
  localparam int BIST_HOLD_CYCLES = 2874;  // inputs held by a BIST run that starts with no frame in the slices
  localparam int RECORDED_FRAME_CYCLES = 16168;    // workload figures of the signed-off RTL
  localparam int RECORDED_LATENCY_CYCLES = 19344;
  localparam int WORST_LATENCY_CYCLES = 19984;     // the specification's worst frame, built by the mic_lead run

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_MU = 8'h08;
  localparam logic [7:0] ADDR_DELTA = 8'h0C;
  localparam logic [7:0] ADDR_DECORR_STEP = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;

  localparam logic [31:0] ID_VALUE = 32'h4145_4301;
  localparam logic [31:0] IDCODE_VALUE = 32'h1AEC_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURED = 4'b0101;

  localparam int STATUS_CLIP = 4;
  localparam int STATUS_OVERRUN = 5;
  localparam int STATUS_BIST_DISCARD = 6;

  localparam int HIST_POSITION = 6;        // macro position of u_hist in SELECT and FAIL

  // CLOCKS

  real core_period = 1.25;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5 cfg_clk = ~cfg_clk;

  always #10 tck = ~tck;

  always @(posedge core_clk) cycle <= cycle + 1;

  // DESIGN

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic mic_in_valid = 1'b0;
  logic mic_in_ready;
  logic mic_in_last = 1'b0;
  logic [31:0] mic_in_data = '0;
  logic ref_in_valid = 1'b0;
  logic ref_in_ready;
  logic ref_in_last = 1'b0;
  logic [31:0] ref_in_data = '0;
  logic ref_out_valid;
  logic ref_out_ready = 1'b0;
  logic ref_out_last;
  logic [31:0] ref_out_data;
  logic mic_out_valid;
  logic mic_out_ready = 1'b0;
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

  // VERDICT

  string test_name = "workload";
  string phase = "power-up";
  int error_count = 0;
  int error_limit = 20;
  int watchdog_cycles = 200000;

  task automatic finish_bench();
    if (latency_frames > 0)
      $display("frame latency: %0d frames, at most %0d cycles (frame %0d)", latency_frames, latency_worst,
               latency_worst_frame);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic enter_phase(input string name);
    phase = name;
    $display("cycle %0d: %s", cycle, name);
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.3f ns, core cycle %0d, %s: %s", $realtime, cycle, phase, message);
  endtask

  initial begin : stop_on_errors
    wait (error_count >= error_limit);
    finish_bench();
  end

  initial begin : watchdog
    #1;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(watchdog_cycles * core_period);
    fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
    $display("inputs: %0d and %0d words taken, %0d and %0d frames complete; outputs: %0d and %0d frames",
             mic_taken, ref_taken, mic_frames_done, ref_frames_done, mic_out_next, ref_out_next);
    finish_bench();
  end

  // CASE FILES

  logic [33:0] mic_words [MIC_CAPACITY];   // {absent, last, data}
  logic [33:0] ref_words [REF_CAPACITY];
  logic [32:0] mic_expect [MIC_CAPACITY];  // {absent, data}
  logic [32:0] ref_expect [REF_CAPACITY];
  logic [31:0] case_regs [8];
  logic [31:0] frame_regs [4 * FRAME_CAPACITY];
  int mic_frame_start [FRAME_CAPACITY + 1];
  int ref_frame_start [FRAME_CAPACITY + 1];
  int case_mic_frames = 0;
  int case_ref_frames = 0;
  logic [5:0] case_status = '0;
  bit case_has_frame_regs = 1'b0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int frames;
    int count;
    folder = {"tests/cases/", name, "/"};
    foreach (mic_words[i]) mic_words[i] = {1'b1, 33'h0};
    foreach (ref_words[i]) ref_words[i] = {1'b1, 33'h0};
    foreach (mic_expect[i]) mic_expect[i] = {1'b1, 32'h0};
    foreach (ref_expect[i]) ref_expect[i] = {1'b1, 32'h0};
    foreach (case_regs[i]) case_regs[i] = '1;
    foreach (frame_regs[i]) frame_regs[i] = '0;
    if (!file_exists({folder, "regs.hex"})) begin
      $display("ERROR case %s is missing: no %sregs.hex", name, folder);
      error_count = error_limit;
      return;
    end
    $readmemh({folder, "mic_in.hex"}, mic_words);
    $readmemh({folder, "ref_in.hex"}, ref_words);
    $readmemh({folder, "mic_out.hex"}, mic_expect);
    $readmemh({folder, "ref_out.hex"}, ref_expect);
    $readmemh({folder, "regs.hex"}, case_regs);
    case_has_frame_regs = file_exists({folder, "regs_frames.hex"});
    if (case_has_frame_regs)
      $readmemh({folder, "regs_frames.hex"}, frame_regs);
    case_mic_frames = case_regs[4];
    case_ref_frames = case_regs[5];
    case_status = case_regs[6][5:0];
    if (case_mic_frames < 1 || case_mic_frames > FRAME_CAPACITY || case_ref_frames != case_mic_frames)
      fail($sformatf("case %s gives %0d microphone and %0d reference frames", name, case_mic_frames, case_ref_frames));

    // Frame boundaries of the input files
    frames = 0;
    mic_frame_start[0] = 0;
    for (int i = 0; i < MIC_CAPACITY && !mic_words[i][33] && frames < FRAME_CAPACITY; i++)
      if (mic_words[i][32]) begin
        frames++;
        mic_frame_start[frames] = i + 1;
      end
    if (frames != case_mic_frames)
      fail($sformatf("case %s: mic_in.hex holds %0d frames, regs.hex %0d", name, frames, case_mic_frames));
    frames = 0;
    ref_frame_start[0] = 0;
    for (int i = 0; i < REF_CAPACITY && !ref_words[i][33] && frames < FRAME_CAPACITY; i++)
      if (ref_words[i][32]) begin
        frames++;
        ref_frame_start[frames] = i + 1;
      end
    if (frames != case_ref_frames)
      fail($sformatf("case %s: ref_in.hex holds %0d frames, regs.hex %0d", name, frames, case_ref_frames));

    count = 0;
    while (count < MIC_CAPACITY && !mic_expect[count][32])
      count++;
    if (count != case_mic_frames * MIC_WORDS)
      fail($sformatf("case %s: mic_out.hex holds %0d words for %0d frames", name, count, case_mic_frames));
    count = 0;
    while (count < REF_CAPACITY && !ref_expect[count][32])
      count++;
    if (count != case_ref_frames * REF_WORDS)
      fail($sformatf("case %s: ref_out.hex holds %0d words for %0d frames", name, count, case_ref_frames));
    $display("case %s: %0d frames, registers %08h %08h %08h %08h, status %02h, %0d register sets", name,
             case_mic_frames, case_regs[0], case_regs[1], case_regs[2], case_regs[3], case_status,
             case_has_frame_regs ? case_mic_frames : 1);
  endtask

  // Copies the first frames to the end of the case, for traffic that must give the outputs of a fresh start
  task automatic repeat_case_start(input int frames);
    int first;
    first = case_mic_frames;
    for (int i = 0; i < frames * MIC_WORDS; i++) begin
      mic_words[first * MIC_WORDS + i] = mic_words[i];
      mic_expect[first * MIC_WORDS + i] = mic_expect[i];
    end
    for (int i = 0; i < frames * REF_WORDS; i++) begin
      ref_words[first * REF_WORDS + i] = ref_words[i];
      ref_expect[first * REF_WORDS + i] = ref_expect[i];
    end
    for (int frame = 1; frame <= frames; frame++) begin
      mic_frame_start[first + frame] = (first + frame) * MIC_WORDS;
      ref_frame_start[first + frame] = (first + frame) * REF_WORDS;
    end
    case_mic_frames = first + frames;
    case_ref_frames = first + frames;
  endtask

  // STREAM SOURCES

  int mic_index = 0;          // next word of mic_words to offer
  int mic_stop = 0;           // words from this index on are held back
  int mic_gap = 0;            // percent of idle cycles between words
  bit mic_paced = 1'b0;       // frame k waits until output frame k - 2 has left
  int mic_taken = 0;
  int mic_position = 0;
  bit mic_discarding = 1'b0;
  int mic_frames_done = 0;    // frames complete as the design counts them
  int mic_frame_end [FRAME_CAPACITY];

  int ref_index = 0;
  int ref_stop = 0;
  int ref_gap = 0;
  int ref_taken = 0;
  int ref_position = 0;
  bit ref_discarding = 1'b0;
  int ref_frames_done = 0;
  int ref_frame_end [FRAME_CAPACITY];

  // FRAME LATENCY

  // From a frame's last input word to the last word of its mic_out, less the cycles in which the
  // bench held mic_out with a word waiting, which the partition cannot be asked to make up
  int mic_out_stalls = 0;
  int mic_frame_stalls [FRAME_CAPACITY];
  int ref_frame_stalls [FRAME_CAPACITY];
  int latency_frames = 0;
  int latency_worst = 0;
  int latency_worst_frame = -1;
  int latency_limit = FRAME_LIMIT;  // +frame_limit may lower it, to show that the check fails

  task automatic check_latency(input int frame);
    int index;
    int last_input;
    int stalls;
    int latency;
    index = frame % FRAME_CAPACITY;
    if (frame >= mic_frames_done || frame >= ref_frames_done) begin
      fail($sformatf("output frame %0d ended with only %0d microphone and %0d reference frames in", frame,
                     mic_frames_done, ref_frames_done));
      return;
    end
    if (mic_frame_end[index] > ref_frame_end[index]) begin
      last_input = mic_frame_end[index];
      stalls = mic_frame_stalls[index];
    end else begin
      last_input = ref_frame_end[index];
      stalls = ref_frame_stalls[index];
    end
    latency = cycle - last_input - (mic_out_stalls - stalls);
    latency_frames++;
    if (latency > latency_worst || latency_worst_frame < 0) begin
      latency_worst = latency;
      latency_worst_frame = frame;
    end
    if (latency > latency_limit)
      fail($sformatf("frame %0d took %0d cycles from its last input word at cycle %0d to the end of its mic_out, over %0d",
                     frame, latency, last_input, latency_limit));
  endtask

  bit sources_restart = 1'b0;
  int core_release_cycle = 0;
  int both_last_count = 0;    // cycles in which both inputs took a word with last

  always @(posedge core_clk) begin : sources
    if (mic_in_valid && mic_in_ready && mic_in_last && ref_in_valid && ref_in_ready && ref_in_last)
      both_last_count++;

    if (mic_in_valid && mic_in_ready) begin
      if (!rst_n)
        fail("mic_in took a word while rst_n was low");
      else if (cycle - core_release_cycle < CLEAR_CYCLES)
        fail($sformatf("mic_in took a word %0d cycles after rst_n rose, inside the SRAM clear", cycle - core_release_cycle));
      mic_taken++;
      mic_index++;
      if (mic_discarding) begin
        if (mic_in_last)
          mic_discarding = 1'b0;
      end else if (mic_in_last || mic_position == MIC_WORDS - 1) begin
        mic_frame_end[mic_frames_done % FRAME_CAPACITY] = cycle;
        mic_frame_stalls[mic_frames_done % FRAME_CAPACITY] = mic_out_stalls;
        mic_frames_done++;
        mic_position = 0;
        mic_discarding = !mic_in_last;
      end else begin
        mic_position++;
      end
    end

    if (ref_in_valid && ref_in_ready) begin
      if (!rst_n)
        fail("ref_in took a word while rst_n was low");
      else if (cycle - core_release_cycle < CLEAR_CYCLES)
        fail($sformatf("ref_in took a word %0d cycles after rst_n rose, inside the SRAM clear", cycle - core_release_cycle));
      if (!ref_discarding && ref_position == 0 && ref_frames_done > mic_frames_done + 1)
        fail($sformatf("reference frame %0d started with only %0d microphone frames complete", ref_frames_done, mic_frames_done));
      ref_taken++;
      ref_index++;
      if (ref_discarding) begin
        if (ref_in_last)
          ref_discarding = 1'b0;
      end else if (ref_in_last || ref_position == REF_WORDS - 1) begin
        ref_frame_end[ref_frames_done % FRAME_CAPACITY] = cycle;
        ref_frame_stalls[ref_frames_done % FRAME_CAPACITY] = mic_out_stalls;
        ref_frames_done++;
        ref_position = 0;
        ref_discarding = !ref_in_last;
      end else begin
        ref_position++;
      end
    end

    if (sources_restart) begin
      sources_restart = 1'b0;
      mic_index = 0;
      mic_taken = 0;
      mic_position = 0;
      mic_discarding = 1'b0;
      mic_frames_done = 0;
      ref_index = 0;
      ref_taken = 0;
      ref_position = 0;
      ref_discarding = 1'b0;
      ref_frames_done = 0;
      mic_in_valid <= 1'b0;
      ref_in_valid <= 1'b0;
    end else begin
      if (!mic_in_valid || mic_in_ready) begin
        if (mic_index < mic_stop && mic_index < MIC_CAPACITY && !mic_words[mic_index][33]
            && !(mic_paced && mic_position == 0 && !mic_discarding && mic_out_next + 1 < mic_frames_done)
            && $urandom_range(99) >= mic_gap) begin
          mic_in_valid <= 1'b1;
          mic_in_last <= mic_words[mic_index][32];
          mic_in_data <= mic_words[mic_index][31:0];
        end else begin
          mic_in_valid <= 1'b0;
        end
      end
      if (!ref_in_valid || ref_in_ready) begin
        if (ref_index < ref_stop && ref_index < REF_CAPACITY && !ref_words[ref_index][33]
            && $urandom_range(99) >= ref_gap) begin
          ref_in_valid <= 1'b1;
          ref_in_last <= ref_words[ref_index][32];
          ref_in_data <= ref_words[ref_index][31:0];
        end else begin
          ref_in_valid <= 1'b0;
        end
      end
    end
  end

  // STREAM SINKS

  int mic_ready_percent = 100;
  int ref_ready_percent = 100;
  bit mic_out_blocked = 1'b0;
  bit ref_out_blocked = 1'b0;
  bit mic_drops_allowed = 1'b0;   // whole output frames may be missing

  int mic_out_word = 0;           // position in the output frame
  int mic_out_next = 0;           // next expected frame of the case
  int mic_out_end [FRAME_CAPACITY];
  bit mic_out_seen [FRAME_CAPACITY];
  logic [31:0] mic_out_buffer [MIC_WORDS];
  bit mic_out_stalled = 1'b0;
  logic [32:0] mic_out_held = '0;

  int ref_out_word = 0;
  int ref_out_next = 0;
  bit ref_out_stalled = 1'b0;
  logic [32:0] ref_out_held = '0;

  bit sinks_restart = 1'b0;
  bit core_checks = 1'b0;
  bit core_reset_seen = 1'b0;     // rst_n was low at the previous edge

  function automatic int match_frame(input int first);
    bit same;
    for (int frame = first; frame < case_mic_frames; frame++) begin
      same = 1'b1;
      for (int word = 0; word < MIC_WORDS && same; word++)
        same = mic_out_buffer[word] == mic_expect[frame * MIC_WORDS + word][31:0];
      if (same)
        return frame;
    end
    return -1;
  endfunction

  task automatic report_mic_mismatch(input int frame, input int word, input logic [31:0] got);
    fail($sformatf("mic_out frame %0d word %0d (band %0d, microphone %0d): got %08h, expected %08h",
                   frame, word, word / 8, word % 8, got, mic_expect[frame * MIC_WORDS + word][31:0]));
  endtask

  task automatic take_mic_out();
    logic [32:0] expected;
    int frame;
    if (mic_out_last != (mic_out_word == MIC_WORDS - 1))
      fail($sformatf("mic_out_last is %0b on word %0d of an output frame", mic_out_last, mic_out_word));
    if (mic_drops_allowed) begin
      mic_out_buffer[mic_out_word] = mic_out_data;
    end else begin
      expected = mic_expect[(mic_out_next * MIC_WORDS + mic_out_word) % MIC_CAPACITY];
      if (expected[32] || mic_out_next >= case_mic_frames)
        fail($sformatf("mic_out delivered word %0d of frame %0d, beyond the case", mic_out_word, mic_out_next));
      else if (mic_out_data != expected[31:0])
        report_mic_mismatch(mic_out_next, mic_out_word, mic_out_data);
    end
    if (mic_out_word == MIC_WORDS - 1) begin
      if (mic_drops_allowed) begin
        frame = match_frame(mic_out_next);
        if (frame < 0) begin
          for (int word = 0; word < MIC_WORDS; word++)
            if (mic_out_buffer[word] != mic_expect[(mic_out_next * MIC_WORDS + word) % MIC_CAPACITY][31:0]) begin
              report_mic_mismatch(mic_out_next, word, mic_out_buffer[word]);
              break;
            end
          frame = mic_out_next;
        end
        mic_out_next = frame;
      end
      mic_out_end[mic_out_next % FRAME_CAPACITY] = cycle;
      check_latency(mic_out_next);
      mic_out_seen[mic_out_next % FRAME_CAPACITY] = 1'b1;
      mic_out_next++;
      mic_out_word = 0;
    end else begin
      mic_out_word++;
    end
  endtask

  task automatic take_ref_out();
    logic [32:0] expected;
    if (ref_out_last != (ref_out_word == REF_WORDS - 1))
      fail($sformatf("ref_out_last is %0b on word %0d of a playback frame", ref_out_last, ref_out_word));
    expected = ref_expect[(ref_out_next * REF_WORDS + ref_out_word) % REF_CAPACITY];
    if (expected[32] || ref_out_next >= case_ref_frames)
      fail($sformatf("ref_out delivered word %0d of frame %0d, beyond the case", ref_out_word, ref_out_next));
    else if (ref_out_data != expected[31:0])
      fail($sformatf("ref_out frame %0d word %0d (band %0d, %s): got %08h, expected %08h", ref_out_next, ref_out_word,
                     ref_out_word / 2, ref_out_word % 2 == 1 ? "right" : "left", ref_out_data, expected[31:0]));
    if (ref_out_word == REF_WORDS - 1) begin
      ref_out_next++;
      ref_out_word = 0;
    end else begin
      ref_out_word++;
    end
  endtask

  always @(posedge core_clk) begin : sinks
    if (sinks_restart) begin
      sinks_restart = 1'b0;
      mic_out_word = 0;
      mic_out_next = 0;
      ref_out_word = 0;
      ref_out_next = 0;
      foreach (mic_out_seen[i]) mic_out_seen[i] = 1'b0;
    end

    if (core_checks && core_reset_seen && (mic_out_valid || ref_out_valid))
      fail("an output stream is valid while rst_n is low");

    // Output protocol
    if (rst_n && !core_reset_seen) begin
      if (mic_out_stalled && (!mic_out_valid || {mic_out_last, mic_out_data} != mic_out_held))
        fail("mic_out withdrew or changed a word before it moved");
      if (ref_out_stalled && (!ref_out_valid || {ref_out_last, ref_out_data} != ref_out_held))
        fail("ref_out withdrew or changed a word before it moved");
    end

    // Words are judged only outside reset: a netlist starts from random states
    if (rst_n && mic_out_valid && mic_out_ready)
      take_mic_out();
    if (rst_n && ref_out_valid && ref_out_ready)
      take_ref_out();

    mic_out_stalled = mic_out_valid && !mic_out_ready;
    if (rst_n && mic_out_stalled)
      mic_out_stalls++;
    mic_out_held = {mic_out_last, mic_out_data};
    ref_out_stalled = ref_out_valid && !ref_out_ready;
    ref_out_held = {ref_out_last, ref_out_data};
    core_reset_seen = !rst_n;
    mic_out_ready <= !mic_out_blocked && $urandom_range(99) < mic_ready_percent;
    ref_out_ready <= !ref_out_blocked && $urandom_range(99) < ref_ready_percent;
  end

  // INPUT HOLD

  // The first fall of each input's ready after watch_hold, and the rise that ends it
  bit hold_watch = 1'b0;
  int hold_fall [2] = '{-1, -1};
  int hold_rise [2] = '{-1, -1};
  logic [1:0] ready_before = '0;
  string ready_name [2] = '{"mic_in_ready", "ref_in_ready"};

  always @(posedge core_clk) begin : input_hold
    logic [1:0] ready_now;
    ready_now = {ref_in_ready, mic_in_ready};
    for (int port = 0; port < 2; port++) begin
      if (hold_watch && ready_before[port] && !ready_now[port] && hold_fall[port] < 0)
        hold_fall[port] = cycle;
      if (hold_watch && !ready_before[port] && ready_now[port] && hold_fall[port] >= 0 && hold_rise[port] < 0)
        hold_rise[port] = cycle;
    end
    ready_before = ready_now;
  end

  task automatic watch_hold();
    hold_fall = '{-1, -1};
    hold_rise = '{-1, -1};
    hold_watch = 1'b1;
  endtask

  task automatic check_hold(input string what, input int expected);
    int waited;
    waited = 0;
    while ((hold_rise[0] < 0 || hold_rise[1] < 0) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    hold_watch = 1'b0;
    for (int port = 0; port < 2; port++)
      if (hold_rise[port] < 0)
        fail($sformatf("%s: %s did not fall and rise again", what, ready_name[port]));
      else if (hold_rise[port] - hold_fall[port] != expected)
        fail($sformatf("%s: %s low for %0d cycles, expected %0d", what, ready_name[port],
                       hold_rise[port] - hold_fall[port], expected));
    $display("%s: inputs held for %0d and %0d cycles", what, hold_rise[0] - hold_fall[0], hold_rise[1] - hold_fall[1]);
  endtask

  // TRAFFIC CONTROL

  task automatic restart_traffic(input int mic_limit, input int ref_limit);
    @(negedge core_clk);
    sources_restart = 1'b1;
    sinks_restart = 1'b1;
    mic_stop = mic_limit;
    ref_stop = ref_limit;
    wait (!sources_restart && !sinks_restart);
  endtask

  task automatic release_sources(input int mic_frames, input int ref_frames);
    @(negedge core_clk);
    mic_stop = mic_frame_start[mic_frames];
    ref_stop = ref_frame_start[ref_frames];
  endtask

  task automatic wait_sources();
    wait (mic_index >= mic_stop && ref_index >= ref_stop);
  endtask

  task automatic wait_delivered(input int mic_frames, input int ref_frames);
    wait (mic_out_next >= mic_frames && ref_out_next >= ref_frames);
  endtask

  task automatic settle(input int cycles);
    #(cycles * core_period);
  endtask

  // REGISTER PORT

  bit reg_checks = 1'b0;
  logic reg_ack_before = 1'b0;
  logic cfg_reset_seen = 1'b0;

  always @(posedge cfg_clk) begin : register_port_rules
    if (reg_checks) begin
      if (!reg_ack && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
      if (reg_ack && reg_ack_before)
        fail("reg_ack high in two cycles in a row");
      if (reg_ack && !reg_req)
        fail("reg_ack without a request");
      if (reg_ack && cfg_reset_seen)
        fail("reg_ack while cfg_rst_n is low");
    end
    reg_ack_before = reg_ack;
    cfg_reset_seen = !cfg_rst_n;
  end

  // A task with timing controls is copied into every caller by Verilator, so one process drives
  // the register port and the tasks only post requests to it. The TAP is driven the same way.
  bit reg_busy = 1'b0;
  logic reg_write_request = 1'b0;
  logic [7:0] reg_address_request = '0;
  logic [31:0] reg_data_request = '0;
  logic [31:0] reg_data_result = '0;

  initial begin : register_driver
    int waited;
    forever begin
      wait (reg_busy);
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_we = reg_write_request;
      reg_addr = reg_address_request;
      reg_wdata = reg_data_request;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (!reg_ack && waited < 64);
      if (!reg_ack)
        fail($sformatf("no reg_ack for a %s of 0x%02h", reg_write_request ? "write" : "read", reg_address_request));
      reg_data_result = reg_rdata;
      @(negedge cfg_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_write_request = write;
    reg_address_request = address;
    reg_data_request = data;
    reg_busy = 1'b1;
    wait (!reg_busy);
    read_data = reg_data_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic write_registers(input logic [31:0] ctrl, input logic [31:0] mu, input logic [31:0] delta,
                                 input logic [31:0] decorr_step);
    reg_write(ADDR_CTRL, ctrl);
    reg_write(ADDR_MU, mu);
    reg_write(ADDR_DELTA, delta);
    reg_write(ADDR_DECORR_STEP, decorr_step);
  endtask

  task automatic write_case_registers();
    if (case_has_frame_regs)
      write_registers(frame_regs[0], frame_regs[1], frame_regs[2], frame_regs[3]);
    else
      write_registers(case_regs[0], case_regs[1], case_regs[2], case_regs[3]);
  endtask

  // STATUS bits reach the register port through synchronizers, so wait before reading
  task automatic check_status(input logic [6:0] expected, input logic [6:0] care, input string what);
    logic [31:0] value;
    repeat (12) @(negedge cfg_clk);
    reg_read(ADDR_STATUS, value);
    if (value[31:7] != 0 || (value[6:0] & care) != (expected & care))
      fail($sformatf("%s: STATUS reads %02h, expected %02h under mask %02h", what, value, expected, care));
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'h7F);
    repeat (12) @(negedge cfg_clk);
  endtask

  // TAP

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TAP driver
  bit tap_busy = 1'b0;
  int tap_count = 0;
  logic [127:0] tap_modes = '0;
  logic [127:0] tap_inputs = '0;
  logic [127:0] tap_outputs = '0;

  // tdo changes on the falling edge, so it is read at the rising edge that follows
  initial begin : tap_driver
    forever begin
      wait (tap_busy);
      tap_outputs = '0;
      for (int i = 0; i < tap_count; i++) begin
        @(negedge tck);
        tms = tap_modes[i];
        tdi = tap_inputs[i];
        @(posedge tck);
        tap_outputs[i] = tdo;
        if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo != 1'b0)
          fail($sformatf("tdo is 1 in TAP state %s", tap_state.name()));
        tap_state = tap_next(tap_state, tap_modes[i]);
      end
      tap_busy = 1'b0;
    end
  end

  task automatic tap_run(input int count, input logic [127:0] modes, input logic [127:0] inputs,
                         output logic [127:0] outputs);
    tap_count = count;
    tap_modes = modes;
    tap_inputs = inputs;
    tap_busy = 1'b1;
    wait (!tap_busy);
    outputs = tap_outputs;
  endtask

  task automatic tap_reset();
    logic [127:0] ignored;
    tap_run(6, 128'h1F, 128'h0, ignored);
    if (tap_state != RUN_TEST_IDLE)
      fail("the bench lost track of the TAP state");
  endtask

  // IR or DR scan from Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    logic [127:0] modes;
    logic [127:0] inputs;
    logic [127:0] outputs;
    int head;
    head = instruction ? 4 : 3;
    modes = instruction ? 128'b0011 : 128'b001;
    modes[head + length - 1] = 1'b1;
    modes[head + length] = 1'b1;
    inputs = data_in << head;
    tap_run(head + length + 2, modes, inputs, outputs);
    data_out = outputs >> head;
    if (length < 128)
      data_out &= (128'h1 << length) - 1;
  endtask

  // The same scan with a stop in Pause after the first split bits, through Exit2 back to Shift
  task automatic tap_scan_paused(input bit instruction, input int length, input int split,
                                 input logic [127:0] data_in, output logic [127:0] data_out);
    logic [127:0] modes;
    logic [127:0] inputs;
    logic [127:0] outputs;
    int position [128];
    int step;
    modes = instruction ? 128'b0011 : 128'b001;
    inputs = '0;
    step = instruction ? 4 : 3;
    for (int i = 0; i < length; i++) begin
      if (i == split) begin
        modes[step + 2] = 1'b1;
        step += 4;
      end
      position[i] = step;
      inputs[step] = data_in[i];
      modes[step] = i == split - 1 || i == length - 1;
      step++;
    end
    modes[step] = 1'b1;
    tap_run(step + 2, modes, inputs, outputs);
    data_out = '0;
    for (int i = 0; i < length; i++)
      data_out[i] = outputs[position[i]];
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [127:0] captured;
    tap_scan(1'b1, 4, {124'h0, instruction}, captured);
    if (captured[3:0] != IR_CAPTURED)
      fail($sformatf("instruction register captured %04b, expected %04b", captured[3:0], IR_CAPTURED));
  endtask

  task automatic check_idcode();
    logic [127:0] captured;
    load_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", captured[31:0], IDCODE_VALUE));
  endtask

  task automatic pulse_trst();
    @(negedge tck);
    #3 trst_n = 1'b0;
    tms = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    repeat (3) @(negedge tck);
    #3 trst_n = 1'b1;
  endtask

  task automatic mbist_control(input logic [8:0] select, input bit start);
    logic [127:0] captured;
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 10, {118'h0, start, select}, captured);
  endtask

  task automatic mbist_read(output logic [80:0] status);
    logic [127:0] captured;
    load_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 81, 128'h0, captured);
    status = captured[80:0];
  endtask

  // BUSY and DONE are the first nine bits out, so a short scan is enough to poll
  task automatic mbist_poll(output bit busy, output logic [7:0] done);
    logic [127:0] captured;
    tap_scan(1'b0, 9, 128'h0, captured);
    busy = captured[0];
    done = captured[8:1];
  endtask

  // DONE keeps the previous run's value until a new run starts, so a run counts as finished only
  // after a poll has seen it unfinished. A run with no macro selected can be too short for any poll
  // to see, and then only the traffic after it shows that it ran.
  task automatic mbist_wait(input string what, input int held_mark, input bit pulse_reset, input bit short_run,
                            input logic [71:0] expected_fail);
    logic [80:0] status;
    bit busy;
    bit saw_busy;
    bit unfinished_seen;
    bit finished;
    logic [7:0] done;
    int taken_before;
    int polls;
    saw_busy = 1'b0;
    unfinished_seen = 1'b0;
    finished = 1'b0;
    polls = 0;
    load_instruction(IR_MBIST_STATUS);
    do begin
      taken_before = mic_taken + ref_taken;
      mbist_poll(busy, done);
      polls++;
      if (polls == 1 && !short_run && (!busy || done != 8'h00))
        fail($sformatf("%s: BUSY %0b DONE %02h at the first poll, before any March C- can end", what, busy, done));
      if (busy || done != 8'hFF)
        unfinished_seen = 1'b1;
      finished = unfinished_seen && !busy && done == 8'hFF;
      if (held_mark >= 0 && !finished && taken_before != held_mark)
        fail($sformatf("%s: %0d input words taken before BIST had finished", what, taken_before - held_mark));
      if (busy && !saw_busy && pulse_reset) begin
        pulse_trst();
        tap_reset();
        load_instruction(IR_MBIST_STATUS);
      end
      if (busy)
        saw_busy = 1'b1;
    end while (!finished && polls < 400 && !(short_run && !unfinished_seen && polls >= 40));
    mbist_read(status);
    if (status[0] || status[8:1] != 8'hFF)
      fail($sformatf("%s: BIST did not finish, BUSY %0b DONE %02h", what, status[0], status[8:1]));
    if (status[80:9] != expected_fail)
      fail($sformatf("%s: BIST FAIL bits %018h, expected %018h", what, status[80:9], expected_fail));
    if (!short_run && !saw_busy)
      fail($sformatf("%s: BUSY was never seen during the run", what));
    $display("%s: BIST done after %0d polls, BUSY seen %0b, %0d of 72 macros pass", what, polls, saw_busy,
             72 - $countones(status[80:9]));
  endtask

  // POWER-UP

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #100;
    core_checks = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    @(negedge cfg_clk);
    reg_checks = 1'b1;
  endtask

  task automatic start_case(input string name);
    load_case(name);
    write_case_registers();
    settle(100);
    restart_traffic(mic_frame_start[case_mic_frames], ref_frame_start[case_ref_frames]);
  endtask

  task automatic finish_case(input string what);
    enter_phase({what, ": draining"});
    wait_delivered(case_mic_frames, case_ref_frames);
    settle(500);
    check_status({1'b0, case_status}, 7'h7F, what);
    clear_status();
  endtask

  // WORKLOAD

  task automatic run_workload();
    int period;
    int latency;
    int last_input;
    start_case("workload");
    enter_phase("workload");
    wait_delivered(case_mic_frames, case_ref_frames);
    period = 0;
    latency = 0;
    for (int frame = 0; frame < case_mic_frames; frame++) begin
      last_input = mic_frame_end[frame] > ref_frame_end[frame] ? mic_frame_end[frame] : ref_frame_end[frame];
      if (mic_out_end[frame] - last_input > latency)
        latency = mic_out_end[frame] - last_input;
      if (frame > 0 && mic_out_end[frame] - mic_out_end[frame - 1] > period)
        period = mic_out_end[frame] - mic_out_end[frame - 1];
      $display("frame %0d: input complete at cycle %0d, output complete at cycle %0d", frame, last_input,
               mic_out_end[frame]);
    end
    $display("FIGURE frame_cycles %0d", period);
    $display("FIGURE frame_latency_cycles %0d", latency);

    // The schedule is fixed by the frozen RTL, so a change of even one cycle must come with a new record
    if (period != RECORDED_FRAME_CYCLES || latency != RECORDED_LATENCY_CYCLES)
      fail($sformatf("workload schedule: frame period %0d and latency %0d cycles, recorded %0d and %0d", period,
                     latency, RECORDED_FRAME_CYCLES, RECORDED_LATENCY_CYCLES));
    finish_case("workload");
  endtask

  // MEMORY BIST

  task automatic run_bist();
    logic [127:0] captured;
    logic [80:0] status;
    bit busy;
    logic [7:0] done;
    logic [7:0] stuck_high;

    // TAP instructions
    enter_phase("bist: TAP instructions");
    tap_reset();
    tap_scan(1'b0, 32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("a data scan right after Test-Logic-Reset read %08h, expected IDCODE %08h", captured[31:0],
                     IDCODE_VALUE));
    check_idcode();
    load_instruction(IR_BYPASS);
    tap_scan(1'b0, 8, 128'hB3, captured);
    if (captured[7:0] != 8'h66)
      fail($sformatf("BYPASS returned %02h for B3, expected 66", captured[7:0]));
    load_instruction(4'b0011);
    tap_scan(1'b0, 8, 128'h5A, captured);
    if (captured[7:0] != 8'hB4)
      fail($sformatf("an unused instruction returned %02h for 5A, expected B4 as BYPASS", captured[7:0]));
    mbist_control(9'h155, 1'b0);
    tap_scan(1'b0, 10, 128'h0, captured);
    if (captured[9:0] != 10'h155)
      fail($sformatf("MBIST_CTRL captured %03h, expected 155", captured[9:0]));
    tap_scan_paused(1'b1, 4, 2, {124'h0, IR_MBIST_CTRL}, captured);
    if (captured[3:0] != IR_CAPTURED)
      fail($sformatf("instruction register captured %04b through Pause-IR", captured[3:0]));
    tap_scan_paused(1'b0, 10, 6, 128'h0AA, captured);

    // Capture straight to Exit1 shifts nothing, so each update stage takes back what was captured
    tap_run(5, 128'b01101, 128'h0, captured);
    tap_scan(1'b0, 10, 128'h0, captured);
    if (captured[9:0] != 10'h0AA)
      fail($sformatf("MBIST_CTRL written through Pause-DR, then an empty scan, captured %03h, expected 0AA",
                     captured[9:0]));
    tap_run(6, 128'b011011, 128'h0, captured);
    tap_scan(1'b0, 8, 128'hC5, captured);
    if (captured[7:0] != 8'h8A)
      fail($sformatf("the captured instruction 0101 returned %02h for C5, expected 8A as BYPASS", captured[7:0]));

    // A frame of traffic before the run
    enter_phase("bist: traffic before BIST");
    load_case("decorr_off");
    write_case_registers();
    settle(100);
    restart_traffic(mic_frame_start[1], ref_frame_start[1]);
    wait_delivered(1, 1);

    // Every macro, with a TAP reset while the run is busy. The run starts once the slices have finished
    // the frame, so the inputs are held for the run and the clear alone.
    enter_phase("bist: all macros");
    wait (cycle >= (mic_frame_end[0] > ref_frame_end[0] ? mic_frame_end[0] : ref_frame_end[0]) + FRAME_LIMIT);
    watch_hold();
    mbist_control(9'h1FF, 1'b1);
    mbist_wait("all macros", -1, 1'b1, 1'b0, 72'h0);
    check_hold("all macros", BIST_HOLD_CYCLES);

    // Results stay readable after trst_n
    pulse_trst();
    tap_reset();
    mbist_read(status);
    if (status[0] || status[8:1] != 8'hFF || status[80:9] != 72'h0)
      fail($sformatf("MBIST_STATUS after trst_n: BUSY %0b DONE %02h FAIL %018h", status[0], status[8:1], status[80:9]));

    // After BIST the design starts afresh
    enter_phase("bist: traffic after BIST of all macros");
    restart_traffic(mic_frame_start[2], ref_frame_start[2]);
    wait_delivered(2, 2);

    // A second START with another selection, while the run is busy, is ignored
    enter_phase("bist: subset");
    mbist_control(9'h081, 1'b1);
    mbist_control(9'h1FF, 1'b0);
    mbist_control(9'h1FF, 1'b1);
    load_instruction(IR_MBIST_STATUS);
    mbist_poll(busy, done);
    if (!busy || done != 8'h00)
      fail($sformatf("BUSY %0b DONE %02h after the second START, expected the first run still busy", busy, done));
    mbist_wait("u_coef0 and u_gram", -1, 1'b0, 1'b0, 72'h0);
    repeat (8) begin
      mbist_poll(busy, done);
      if (busy || done != 8'hFF)
        fail($sformatf("a START while BIST was busy started a run: BUSY %0b DONE %02h", busy, done));
    end

    enter_phase("bist: traffic after BIST of a subset");
    restart_traffic(mic_frame_start[2], ref_frame_start[2]);
    wait_delivered(2, 2);

    enter_phase("bist: no macro selected");
    mbist_control(9'h000, 1'b0);
    mbist_control(9'h000, 1'b1);
    mbist_wait("no macro", -1, 1'b0, 1'b1, 72'h0);

    enter_phase("bist: traffic after BIST with no macro selected");
    restart_traffic(mic_frame_start[2], ref_frame_start[2]);
    wait_delivered(2, 2);

    // A core reset then clears the SRAMs for the traffic after it. This bench also runs on the scan-inserted
    // netlists, where scan_en high shifts every chain, so it never raises scan_en: the chip enables that scan
    // shift holds low are checked by the slice's memory BIST unit test.
    enter_phase("bist: core reset after BIST");
    @(negedge core_clk);
    rst_n = 1'b0;
    restart_traffic(0, 0);
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;

    enter_phase("bist: traffic after a core reset");
    release_sources(2, 2);
    wait_delivered(2, 2);
    settle(500);
    check_status({1'b0, case_status}, 7'h7F, "bist");

    // Stuck bits in the history macros, every slice at each polarity in one of two runs, then a run
    // that leaves the history macros out and one with the faults gone
    enter_phase("bist: stuck bits in the history macros");
    stuck_high = 8'h33;
    void'($value$plusargs("stuck_high=%h", stuck_high));
    bist_with_faults(stuck_high, ~stuck_high, 9'h1FF);
    bist_with_faults(~stuck_high, stuck_high, 9'h1FF);
    bist_with_faults(stuck_high, ~stuck_high, 9'h1FF & ~(9'h1 << HIST_POSITION));
    bist_with_faults(8'h00, 8'h00, 9'h1FF);
  endtask

  task automatic bist_with_faults(input logic [7:0] high, input logic [7:0] low, input logic [8:0] select);
    logic [71:0] expected;
    expected = '0;
    if (select[HIST_POSITION])
      for (int slice = 0; slice < 8; slice++)
        if (high[slice] || low[slice])
          expected[9 * slice + HIST_POSITION] = 1'b1;
    aec_sram_fault::hist_stuck_high = high;
    aec_sram_fault::hist_stuck_low = low;
    mbist_control(select, 1'b0);
    mbist_control(select, 1'b1);
    mbist_wait($sformatf("select %03h, history bits stuck at 1 in slices %02h and at 0 in %02h", select, high, low),
               -1, 1'b0, 1'b0, expected);
  endtask

  task automatic run_bist_midframe();
    bit discarded;
    int held_mark;

    // Frames 0 and 1, then the first two frames again, which must give the outputs of a fresh start
    load_case("decorr_off");
    if (mic_frame_start[2] != 2 * MIC_WORDS || ref_frame_start[2] != 2 * REF_WORDS)
      fail("the decorr_off case starts with frames of irregular length");
    case_mic_frames = 2;
    case_ref_frames = 2;
    repeat_case_start(2);
    write_case_registers();
    settle(100);
    tap_reset();
    mic_drops_allowed = 1'b1;

    enter_phase("bist_midframe: traffic into frame 1");
    restart_traffic(mic_frame_start[1] + 101, ref_frame_start[1] + 21);
    wait_sources();

    enter_phase("bist_midframe: BIST requested, inputs finish frame 1");
    mbist_control(9'h1FF, 1'b0);
    mbist_control(9'h1FF, 1'b1);
    release_sources(2, 2);
    wait_sources();

    // The next frame is offered at once and must wait for the run and the clear
    enter_phase("bist_midframe: BIST running");
    held_mark = mic_taken + ref_taken;
    release_sources(4, 4);
    mbist_wait("mid-frame request", held_mark, 1'b0, 1'b0, 72'h0);

    enter_phase("bist_midframe: traffic after BIST");
    wait_delivered(4, 4);
    settle(500);
    if (!mic_out_seen[0] || !mic_out_seen[2] || !mic_out_seen[3])
      fail($sformatf("output frames delivered: %0b%0b%0b%0b (3 to 0), expected frames 0, 2 and 3",
                     mic_out_seen[3], mic_out_seen[2], mic_out_seen[1], mic_out_seen[0]));
    discarded = !mic_out_seen[1];
    $display("output frame 1 %s", discarded ? "was discarded by BIST" : "was delivered before BIST");
    check_status({1'b0, case_status} | (7'(discarded) << STATUS_BIST_DISCARD), 7'h7F, "bist_midframe");
  endtask

  // RESETS

  task automatic run_resets();
    logic [127:0] captured;

    start_case("workload");
    if (case_regs[0] != 32'h3 || case_regs[1] != 32'h1 || case_regs[2] != 32'h0008_0000 || case_regs[3] != 32'h40)
      fail("the workload case does not use the default registers, which cfg_rst_n restores");

    // Register file reset under traffic. A request made while it is in reset is never taken.
    enter_phase("resets: cfg_rst_n");
    wait (mic_frames_done >= 1);
    @(negedge cfg_clk);
    #2 cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_MU;
    reg_wdata = 32'h5;
    repeat (4) @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // The synchronized reset ends at the second rising edge, and a read in the next cycle is served at once
    repeat (2) begin
      @(negedge cfg_clk);
      if (reg_ack)
        fail("reg_ack before the register file left reset");
    end
    reg_req = 1'b1;
    reg_addr = ADDR_ID;
    @(negedge cfg_clk);
    if (!reg_ack)
      fail("a read in the first cycle after the register file left reset was not acknowledged in the next");
    else if (reg_rdata != ID_VALUE)
      fail($sformatf("ID reads %08h after cfg_rst_n", reg_rdata));
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_expect(ADDR_CTRL, 32'h3, "default after cfg_rst_n");
    reg_expect(ADDR_MU, 32'h1, "default after cfg_rst_n");
    reg_expect(ADDR_DELTA, 32'h0008_0000, "default after cfg_rst_n");
    reg_expect(ADDR_DECORR_STEP, 32'h40, "default after cfg_rst_n");
    if (case_status == 6'h0)
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after cfg_rst_n");

    // TAP reset under traffic, then a state change on the first edge
    enter_phase("resets: trst_n");
    tap_reset();
    @(negedge tck);
    #3 trst_n = 1'b0;
    tms = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    repeat (2) @(negedge tck);
    #3 trst_n = 1'b1;
    #3 tms = 1'b0;
    @(posedge tck);
    tap_state = RUN_TEST_IDLE;
    tap_scan(1'b1, 4, {124'h0, IR_IDCODE}, captured);
    if (captured[3:0] != IR_CAPTURED)
      fail($sformatf("after trst_n the TAP missed its first edge: instruction capture %04b", captured[3:0]));
    check_idcode();

    // Core reset with the streams at unequal positions, both restarted at word 0
    enter_phase("resets: rst_n");
    @(negedge core_clk);
    mic_stop = mic_frame_start[2] + 100;
    ref_stop = ref_frame_start[3] + 30;
    wait_sources();
    @(negedge core_clk);
    rst_n = 1'b0;
    case_mic_frames = 3;
    case_ref_frames = 3;
    restart_traffic(mic_frame_start[case_mic_frames], ref_frame_start[case_ref_frames]);
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    enter_phase("resets: after rst_n");
    wait_delivered(case_mic_frames, case_ref_frames);
    settle(500);

    // cfg_rst_n cleared STATUS part way, so only bits the case can set may be set
    check_status(7'h0, {1'b1, ~case_status}, "resets");
  endtask

  // FRAMING

  // Both inputs stop one word before the given frames end, then offer their last words in one cycle
  task automatic align_last(input int mic_frame, input int ref_frame);
    int count;
    int saved_mic_gap;
    int saved_ref_gap;
    enter_phase($sformatf("framing: last of microphone frame %0d and reference frame %0d in one cycle", mic_frame,
                          ref_frame));
    @(negedge core_clk);
    mic_stop = mic_frame_start[mic_frame + 1] - 1;
    ref_stop = ref_frame_start[ref_frame + 1] - 1;
    wait_sources();
    settle(16);
    count = both_last_count;
    saved_mic_gap = mic_gap;
    saved_ref_gap = ref_gap;
    mic_gap = 0;
    ref_gap = 0;
    @(negedge core_clk);
    mic_stop = mic_frame_start[mic_frame + 1];
    ref_stop = ref_frame_start[ref_frame + 1];
    wait_sources();
    mic_gap = saved_mic_gap;
    ref_gap = saved_ref_gap;
    if (both_last_count != count + 1)
      fail("the two last words were not taken in one cycle");
  endtask

  task automatic run_framing();
    int lowest;
    mic_gap = 20;
    ref_gap = 30;
    mic_ready_percent = 80;
    ref_ready_percent = 70;
    load_case("framing");
    write_case_registers();
    settle(100);
    restart_traffic(0, 0);

    // A normal pair, a short microphone frame and the discarded end of a long one
    align_last(0, 0);
    align_last(1, 1);
    align_last(3, 3);
    enter_phase("framing");
    @(negedge core_clk);
    mic_stop = mic_frame_start[case_mic_frames];
    ref_stop = ref_frame_start[case_ref_frames];
    wait_delivered(case_mic_frames, case_ref_frames);
    settle(500);
    if (case_status[3:0] == 4'h0)
      fail("the framing case sets no framing status bit");
    check_status({1'b0, case_status}, 7'h7F, "framing");

    // Clear one bit and then the rest
    lowest = 0;
    while (lowest < 6 && !case_status[lowest])
      lowest++;
    reg_write(ADDR_STATUS, 32'h1 << lowest);
    check_status({1'b0, case_status & ~(6'h1 << lowest)}, 7'h7F, "framing, one bit cleared");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(7'h0, 7'h7F, "framing, all bits cleared");
  endtask

  // BACKPRESSURE

  task automatic run_backpressure();
    int frames;
    int taken_mark;
    int delivered;

    load_case("converge");
    frames = case_mic_frames < 16 ? case_mic_frames : 16;
    if (frames < 14)
      fail($sformatf("the converge case has %0d frames, 14 needed", case_mic_frames));
    write_case_registers();
    settle(100);
    mic_drops_allowed = 1'b1;
    mic_out_blocked = 1'b1;
    restart_traffic(mic_frame_start[frames], ref_frame_start[frames]);

    // mic_out held for ten input frames
    enter_phase("backpressure: mic_out held");
    wait (mic_frames_done >= 10);
    @(negedge core_clk);
    if (ref_out_next < ref_frames_done - 1)
      fail($sformatf("ref_out delivered %0d frames while %0d reference frames entered", ref_out_next, ref_frames_done));
    mic_out_blocked = 1'b0;

    // Long ref_out backpressure holds ref_in
    enter_phase("backpressure: mic_out released");
    wait (mic_frames_done >= 12);
    @(negedge core_clk);
    ref_out_blocked = 1'b1;
    enter_phase("backpressure: ref_out held");
    taken_mark = ref_taken;
    settle(20000);
    $display("backpressure: ref_in took %0d words during 20000 cycles of ref_out backpressure", ref_taken - taken_mark);

    // The playback FIFO holds a frame, and the input stages and the decorrelator a few words more
    if (ref_taken - taken_mark > REF_WORDS + 16)
      fail($sformatf("ref_in took %0d words while ref_out was held", ref_taken - taken_mark));
    if (ref_taken - taken_mark < REF_WORDS)
      fail($sformatf("ref_in took only %0d words while ref_out was held, so the playback FIFO never filled",
                     ref_taken - taken_mark));
    @(negedge core_clk);
    ref_out_blocked = 1'b0;

    enter_phase("backpressure: draining");
    wait_delivered(frames, frames);
    settle(500);
    delivered = 0;
    for (int frame = 0; frame < frames; frame++)
      delivered += mic_out_seen[frame];
    $display("backpressure: %0d of %0d output frames delivered", delivered, frames);
    if (!mic_out_seen[0] || !mic_out_seen[1])
      fail("the two frames kept before the stall were not delivered");
    for (int frame = 12; frame < frames; frame++)
      if (!mic_out_seen[frame])
        fail($sformatf("output frame %0d, which entered after the stall, was dropped", frame));
    if (delivered == frames)
      fail("no output frame was dropped during the stall");
    check_status({1'b0, case_status} | 7'(1 << STATUS_OVERRUN), 7'h7F, "backpressure");
  endtask

  // REGISTERS

  // Each step optionally writes, then reads back: {write, address, write data, expected}
  localparam logic [72:0] REGISTER_STEPS [44] = '{
    {1'b0, ADDR_ID, 32'h0, ID_VALUE},
    {1'b0, ADDR_CTRL, 32'h0, 32'h0000_0003},
    {1'b0, ADDR_MU, 32'h0, 32'h0000_0001},
    {1'b0, ADDR_DELTA, 32'h0, 32'h0008_0000},
    {1'b0, ADDR_DECORR_STEP, 32'h0, 32'h0000_0040},
    {1'b0, ADDR_STATUS, 32'h0, 32'h0},
    {1'b0, 8'h18, 32'h0, 32'h0},
    {1'b0, 8'h40, 32'h0, 32'h0},
    {1'b0, 8'hFC, 32'h0, 32'h0},
    {1'b0, 8'h07, 32'h0, 32'h0000_0003},
    {1'b0, 8'h0A, 32'h0, 32'h0000_0001},
    {1'b1, ADDR_ID, 32'h0, ID_VALUE},
    {1'b1, ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0003},
    {1'b1, ADDR_DELTA, 32'hFFFF_FFFF, 32'h1FFF_FFFF},
    {1'b1, ADDR_DECORR_STEP, 32'hFFFF_FFFF, 32'h0000_FFFF},
    {1'b1, 8'h18, 32'hFFFF_FFFF, 32'h0},
    {1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 32'h0},
    {1'b1, ADDR_CTRL, 32'h0, 32'h0},
    {1'b1, ADDR_DELTA, 32'h0, 32'h0},
    {1'b1, ADDR_DECORR_STEP, 32'h0, 32'h0},
    {1'b1, ADDR_CTRL, 32'h2, 32'h2},
    {1'b1, ADDR_DELTA, 32'h1234_5678, 32'h1234_5678},
    {1'b1, ADDR_MU, 32'h0, 32'h1},
    {1'b1, ADDR_MU, 32'h1, 32'h1},
    {1'b1, ADDR_MU, 32'h2, 32'h2},
    {1'b1, ADDR_MU, 32'h3, 32'h3},
    {1'b1, ADDR_MU, 32'h4, 32'h4},
    {1'b1, ADDR_MU, 32'h5, 32'h5},
    {1'b1, ADDR_MU, 32'h6, 32'h6},
    {1'b1, ADDR_MU, 32'h7, 32'h7},
    {1'b1, ADDR_MU, 32'h8, 32'h8},
    {1'b1, ADDR_MU, 32'h9, 32'h8},
    {1'b1, ADDR_MU, 32'hA, 32'h8},
    {1'b1, ADDR_MU, 32'hF, 32'h8},
    {1'b1, ADDR_MU, 32'hFFFF_FFFF, 32'h8},
    {1'b1, ADDR_MU, 32'h0000_0012, 32'h2},
    {1'b1, ADDR_MU, 32'hFFFF_FFF0, 32'h1},
    {1'b1, ADDR_MU, 32'h0000_0137, 32'h7},
    {1'b1, ADDR_MU, 32'h8000_0009, 32'h8},
    {1'b1, ADDR_MU, 32'h0000_0003, 32'h3},
    {1'b1, ADDR_CTRL, 32'hFFFF_FFFC, 32'h0},
    {1'b1, ADDR_DELTA, 32'hE000_0000, 32'h0},
    {1'b1, ADDR_DECORR_STEP, 32'hFFFF_0000, 32'h0},
    {1'b1, 8'h05, 32'h0000_0001, 32'h0000_0001}
  };

  task automatic run_registers();
    int transfers;
    int frames;

    // Defaults, field widths, holes and address aliases
    enter_phase("registers: fields");
    foreach (REGISTER_STEPS[i]) begin
      if (REGISTER_STEPS[i][72])
        reg_write(REGISTER_STEPS[i][71:64], REGISTER_STEPS[i][63:32]);
      reg_expect(REGISTER_STEPS[i][71:64], REGISTER_STEPS[i][31:0], $sformatf("register step %0d", i));
    end

    // A master that keeps reg_req high gets one transfer every two cycles
    enter_phase("registers: back-to-back requests");
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    transfers = 0;
    repeat (8) begin
      @(negedge cfg_clk);
      if (reg_ack) begin
        transfers++;
        if (reg_rdata != ID_VALUE)
          fail($sformatf("back-to-back read of ID gave %08h", reg_rdata));
      end
    end
    reg_req = 1'b0;
    if (transfers != 4)
      fail($sformatf("%0d transfers in 8 cycles with reg_req held, expected 4", transfers));

    // Writes in mid-frame apply from the next frame
    enter_phase("registers: per-frame values");
    load_case("regs_change");
    if (!case_has_frame_regs)
      fail("the regs_change case has no regs_frames.hex");
    frames = case_mic_frames;
    write_registers(frame_regs[0], frame_regs[1], frame_regs[2], frame_regs[3]);
    settle(100);
    restart_traffic(0, 0);
    for (int frame = 0; frame < frames; frame++) begin
      enter_phase($sformatf("registers: frame %0d", frame));
      @(negedge core_clk);
      mic_stop = mic_frame_start[frame] + 128;
      wait_sources();
      if (frame + 1 < frames)
        write_registers(frame_regs[4 * frame + 4], frame_regs[4 * frame + 5], frame_regs[4 * frame + 6],
                        frame_regs[4 * frame + 7]);
      @(negedge core_clk);
      mic_stop = mic_frame_start[frame + 1];
      wait_sources();
      @(negedge core_clk);
      ref_stop = ref_frame_start[frame + 1];
      wait_sources();
      settle(100);
    end
    finish_case("registers");
  endtask

  // NUMERICS

  task automatic run_fullscale();
    start_case("fullscale");
    enter_phase("fullscale");
    finish_case("fullscale");

    // The next case's registers are written while the core is in reset
    enter_phase("fullscale: adapt_off registers written in reset");
    load_case("adapt_off");
    @(negedge core_clk);
    rst_n = 1'b0;
    restart_traffic(0, 0);
    write_case_registers();
    @(negedge core_clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    release_sources(case_mic_frames, case_ref_frames);
    enter_phase("adapt_off");
    finish_case("adapt_off");
  endtask

  task automatic run_adapt_off();
    start_case("adapt_off");
    enter_phase("adapt_off, back-to-back");
    finish_case("adapt_off");
  endtask

  // Echo estimates exactly on the half-LSB boundary, one in each band, which must round up
  task automatic run_rounding();
    start_case("rounding");
    enter_phase("rounding");
    finish_case("rounding");
  endtask

  task automatic run_decorr();
    start_case("decorr_sweep");
    enter_phase("decorr");
    wait_delivered(case_mic_frames, case_ref_frames);
    settle(500);
    if (!case_status[STATUS_CLIP])
      fail("the decorr_sweep case expects no clipping");
    check_status({1'b0, case_status}, 7'h7F, "decorr");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_CLIP);
    check_status(7'h0, 7'h1 << STATUS_CLIP, "decorr, CLIP cleared");
  endtask

  // MICROPHONES LEADING

  // Microphones are independent of each other, so a silent microphone gives errors of 0 and leaves
  // the other outputs of the case as they are. Its DCD systems stop at the first update.
  task automatic silence_microphone(input int microphone);
    for (int frame = 0; frame < case_mic_frames; frame++)
      for (int band = 0; band < 32; band++) begin
        mic_words[mic_frame_start[frame] + 8 * band + microphone][31:0] = 32'h0;
        mic_expect[frame * MIC_WORDS + 8 * band + microphone] = 33'h0;
      end
  endtask

  task automatic run_mic_lead();
    int target;
    load_case("workload");
    case_mic_frames = 4;
    case_ref_frames = 4;
    silence_microphone(2);
    silence_microphone(7);
    write_case_registers();
    settle(100);
    restart_traffic(mic_frame_start[case_mic_frames], 0);
    enter_phase("mic_lead: two microphone frames before any reference");
    wait (mic_frames_done >= 2);
    for (int frame = 0; frame < case_ref_frames; frame++) begin
      enter_phase($sformatf("mic_lead: reference frame %0d", frame));
      target = frame + 2 < case_mic_frames ? frame + 2 : case_mic_frames;
      wait (mic_frames_done >= target);
      @(negedge core_clk);
      ref_stop = ref_frame_start[frame + 1];
      wait (ref_index >= ref_stop);
    end
    finish_case("mic_lead");
  endtask

  // SHORT MICROPHONE FRAME

  // Slice 7 starts frame 0 well after the others, and a single-word microphone frame arrives as
  // the last input while every slice holds two frames
  task automatic run_short_mic();
    int last_input;
    int latency;
    load_case("short_mic");
    write_case_registers();
    settle(100);
    restart_traffic(mic_frame_start[0] + 224, ref_frame_start[2]);
    enter_phase("short_mic: slices out of step");
    wait_sources();
    settle(4000);
    release_sources(2, 3);
    wait_sources();
    settle(16);
    enter_phase("short_mic: single-word frame last");
    release_sources(3, 3);
    wait (mic_frames_done >= 3);
    if (mic_frame_end[2] <= ref_frame_end[2])
      fail("the single-word microphone frame was not the last input");
    wait_delivered(case_mic_frames, case_ref_frames);
    for (int frame = 0; frame < case_mic_frames; frame++) begin
      last_input = mic_frame_end[frame] > ref_frame_end[frame] ? mic_frame_end[frame] : ref_frame_end[frame];
      latency = mic_out_end[frame] - last_input;
      $display("short_mic: frame %0d latency %0d cycles", frame, latency);
      if (latency > FRAME_LIMIT)
        fail($sformatf("frame %0d left %0d cycles after its last input, more than %0d", frame, latency,
                       FRAME_LIMIT));
    end
    finish_case("short_mic");
  endtask

  // The specification's worst frame. Slice 0 finishes frame 0 last, so the single-word frame 2
  // enters two cycles after slice 0 starts frame 1, and the words of a frame 3 meet the merger's
  // reads of frame 2 in every slice.
  task automatic run_worst_latency();
    int latency;
    load_case("short_mic");

    // Frame 3 repeats frame 0. It has no reference frame, so it is never processed or returned.
    for (int word = 0; word < MIC_WORDS; word++)
      mic_words[mic_frame_start[3] + word] = mic_words[word];
    write_case_registers();
    settle(100);
    restart_traffic(mic_frame_start[1], 0);

    // The slices start frame 0 behind the reference words, slice 7 last. Slice 0's words of frame 1
    // are sent as frame 0 begins to leave, so they meet the merger's read of slice 0 and hold its
    // first group load back by 32 more cycles.
    enter_phase("mic_lead: slice 0 last to finish frame 0");
    wait (mic_frames_done >= 1);
    @(negedge core_clk);
    ref_stop = ref_frame_start[1];
    wait (mic_out_next > 0 || mic_out_word > 0);
    @(negedge core_clk);
    mic_stop = mic_frame_start[1] + 32;
    wait (mic_out_next >= 1);
    release_sources(3, 3);
    wait (mic_frames_done >= 3);
    if (mic_frame_end[2] <= ref_frame_end[2])
      fail("the single-word microphone frame was not the last input");

    // A slice's 32 words of frame 3 are sent when its first word of frame 2 leaves
    enter_phase("mic_lead: frame 3 against the merger's reads of frame 2");
    for (int slice = 0; slice < 8; slice++) begin
      wait (mic_out_next > 2 || (mic_out_next == 2 && mic_out_word > 32 * slice));
      @(negedge core_clk);
      mic_stop = mic_frame_start[3] + 32 * (slice + 1);
    end
    wait_delivered(case_mic_frames, case_ref_frames);
    latency = mic_out_end[2] - mic_frame_end[2];
    $display("short_mic behind slice 0: frame 2 latency %0d cycles", latency);
    if (latency != WORST_LATENCY_CYCLES)
      fail($sformatf("frame 2 left %0d cycles after its last input, not the derived worst of %0d", latency,
                     WORST_LATENCY_CYCLES));
    finish_case("short_mic behind slice 0");
  endtask

  // The bench has its twelve runs, so the short frames follow the microphone lead in one run, each from
  // a core reset as the restart rule gives it
  task automatic run_stream_order();
    run_mic_lead();
    enter_phase("mic_lead: core reset before the short microphone frame");
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    run_short_mic();
    enter_phase("mic_lead: core reset before the worst frame");
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    run_worst_latency();
  endtask

  // TEST SELECTION

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("frame_limit=%d", latency_limit));
    if (latency_limit > FRAME_LIMIT)
      fail($sformatf("+frame_limit=%0d would loosen the limit of %0d cycles", latency_limit, FRAME_LIMIT));
    void'($urandom(seed));
    watchdog_cycles = (test_name == "backpressure" || test_name == "fullscale" || test_name == "mic_lead") ? 400000
                                                                                                        : 200000;
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    power_up();
    case (test_name)
      "workload": run_workload();
      "bist": run_bist();
      "bist_midframe": run_bist_midframe();
      "resets": run_resets();
      "framing": run_framing();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "fullscale": run_fullscale();
      "decorr": run_decorr();
      "rounding": run_rounding();
      "adapt_off": run_adapt_off();
      "mic_lead": run_stream_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
