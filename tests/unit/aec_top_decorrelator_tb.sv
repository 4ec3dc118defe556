module aec_top_decorrelator_tb;

  localparam real PI = 3.14159265358979323846;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        decorr = 1'b1;
  logic [15:0] step = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [5:0]  in_pos = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic [5:0]  out_pos;
  logic        out_clip;
  logic        empty;

  int passed = 0;
  int failed = 0;

  // model state, written from the specification's Decorrelator section
  longint      table_value [65];
  logic [15:0] model_phase [32];
  logic        model_enable;
  logic [15:0] model_step;
  logic [38:0] expected [$];
  bit          index_seen [2][256];
  int          clipped_words = 0;

  always #0.625ns clk = ~clk;

  aec_decorrelator dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .decorr    (decorr),
    .step      (step),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_pos    (in_pos),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_pos   (out_pos),
    .out_clip  (out_clip),
    .empty     (empty)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  function automatic longint sine(input logic [15:0] theta);
    int index;
    index = int'(theta[13:8]);
    case (theta[15:14])
      2'd0: sine = table_value[index];
      2'd1: sine = table_value[64 - index];
      2'd2: sine = -table_value[index];
      default: sine = -table_value[64 - index];
    endcase
  endfunction

  function automatic longint saturate(input longint value, output bit clipped);
    clipped = (value > 32767) || (value < -32768);
    if (value > 32767)
      saturate = 32767;
    else if (value < -32768)
      saturate = -32768;
    else
      saturate = value;
  endfunction

  // expected output of one accepted word
  function automatic logic [38:0] rotate(input logic [31:0] word, input logic [5:0] pos);
    longint x_re;
    longint x_im;
    longint c;
    longint s;
    longint y_re;
    longint y_im;
    bit     clip_re;
    bit     clip_im;
    logic [15:0] theta;
    if (!model_enable)
      return {1'b0, pos, word};
    theta = model_phase[pos[5:1]];
    x_re = longint'($signed(word[31:16]));
    x_im = longint'($signed(word[15:0]));
    c = sine(theta + 16'h4000);
    s = pos[0] ? -sine(theta) : sine(theta);
    index_seen[pos[0]][theta[15:8]] = 1'b1;
    y_re = saturate((x_re * c - x_im * s + 16384) >>> 15, clip_re);
    y_im = saturate((x_re * s + x_im * c + 16384) >>> 15, clip_im);
    return {clip_re | clip_im, pos, y_re[15:0], y_im[15:0]};
  endfunction

  // MODEL AND CHECKS ON EVERY EDGE
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      if (in_pos == 6'd0) begin
        model_enable = decorr;
        model_step = step;
      end
      expected.push_back(rotate(in_data, in_pos));
      if (in_pos == 6'd63) begin
        for (int band = 0; band < 32; band++)
          model_phase[band] = model_enable ? model_phase[band] + model_step * 16'(band + 1) : 16'd0;
      end
    end
    if (rst_n && out_valid && out_ready) begin
      logic [38:0] want;
      if (expected.size() == 0) begin
        check(1'b0, "output word with none expected");
      end else begin
        want = expected.pop_front();
        check({out_clip, out_pos, out_data} == want,
              $sformatf("pos %0d: got %h clip %b, want %h clip %b",
                        out_pos, out_data, out_clip, want[31:0], want[38]));
        if (out_clip)
          clipped_words++;
      end
    end
  end

  // RANDOM OUTPUT BACKPRESSURE
  always @(negedge clk) begin
    out_ready <= ($urandom_range(3) != 0);
  end

  task automatic send_word(input logic [31:0] word, input logic [5:0] pos);
    @(negedge clk);
    while ($urandom_range(4) == 0)
      @(negedge clk);
    in_valid = 1'b1;
    in_data = word;
    in_pos = pos;
    @(posedge clk);
    while (!in_ready)
      @(posedge clk);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // The shadow values change in mid-frame, which must not reach that frame
  task automatic send_frame(input bit enable, input logic [15:0] frame_step, input bit random_data);
    logic [31:0] word;
    decorr = enable;
    step = frame_step;
    for (int pos = 0; pos < 64; pos++) begin
      if (random_data)
        word = (pos % 7 == 3) ? 32'h8000_8000 : $urandom();
      else
        word = {16'sd24576, -16'sd24576};
      send_word(word, 6'(pos));
      if (pos == 0) begin
        decorr = !enable;
        step = 16'(frame_step * 3 + 1);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 65; i++)
      table_value[i] = longint'($floor(32767.0 * $sin(2.0 * PI * i / 256.0) + 0.5));
    for (int band = 0; band < 32; band++)
      model_phase[band] = '0;
    model_enable = 1'b0;
    model_step = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(empty && !out_valid, "empty after reset");

    // full phase sweep: band 0 meets every table index on both sides
    for (int frame = 0; frame < 256; frame++)
      send_frame(1'b1, 16'h0101, 1'b0);

    // unrotated frames hold the phases at zero, then random data and steps
    send_frame(1'b0, 16'h1234, 1'b1);
    send_frame(1'b0, 16'h0040, 1'b0);
    for (int frame = 0; frame < 6; frame++)
      send_frame(1'b1, 16'($urandom()), 1'b1);

    repeat (200) @(negedge clk);

    check(expected.size() == 0, $sformatf("%0d words never came out", expected.size()));
    check(empty, "empty at the end");
    check(clipped_words > 0, "0.75 - 0.75j clipped at some phase");
    for (int side = 0; side < 2; side++)
      for (int index = 0; index < 256; index++)
        check(index_seen[side][index], $sformatf("table index %0d side %0d swept", index, side));
    $display("%0d clipped words", clipped_words);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
