// Reference decorrelator with a slow phase rotation per band.
module aec_decorrelator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        decorr,     // shadowed CTRL.DECORR
  input  logic [15:0] step,       // shadowed DECORR_STEP
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_pos,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [5:0]  out_pos,
  output logic        out_clip,
  output logic        empty
);

  localparam int DEPTH = 8;

  // QUARTER-WAVE TABLE
  function automatic logic [14:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0: quarter_wave = 15'd0;
      7'd1: quarter_wave = 15'd804;
      7'd2: quarter_wave = 15'd1608;
      7'd3: quarter_wave = 15'd2410;
      7'd4: quarter_wave = 15'd3212;
      7'd5: quarter_wave = 15'd4011;
      7'd6: quarter_wave = 15'd4808;
      7'd7: quarter_wave = 15'd5602;
      7'd8: quarter_wave = 15'd6393;
      7'd9: quarter_wave = 15'd7179;
      7'd10: quarter_wave = 15'd7962;
      7'd11: quarter_wave = 15'd8739;
      7'd12: quarter_wave = 15'd9512;
      7'd13: quarter_wave = 15'd10278;
      7'd14: quarter_wave = 15'd11039;
      7'd15: quarter_wave = 15'd11793;
      7'd16: quarter_wave = 15'd12539;
      7'd17: quarter_wave = 15'd13279;
      7'd18: quarter_wave = 15'd14010;
      7'd19: quarter_wave = 15'd14732;
      7'd20: quarter_wave = 15'd15446;
      7'd21: quarter_wave = 15'd16151;
      7'd22: quarter_wave = 15'd16846;
      7'd23: quarter_wave = 15'd17530;
      7'd24: quarter_wave = 15'd18204;
      7'd25: quarter_wave = 15'd18868;
      7'd26: quarter_wave = 15'd19519;
      7'd27: quarter_wave = 15'd20159;
      7'd28: quarter_wave = 15'd20787;
      7'd29: quarter_wave = 15'd21403;
      7'd30: quarter_wave = 15'd22005;
      7'd31: quarter_wave = 15'd22594;
      7'd32: quarter_wave = 15'd23170;
      7'd33: quarter_wave = 15'd23731;
      7'd34: quarter_wave = 15'd24279;
      7'd35: quarter_wave = 15'd24811;
      7'd36: quarter_wave = 15'd25329;
      7'd37: quarter_wave = 15'd25832;
      7'd38: quarter_wave = 15'd26319;
      7'd39: quarter_wave = 15'd26790;
      7'd40: quarter_wave = 15'd27245;
      7'd41: quarter_wave = 15'd27683;
      7'd42: quarter_wave = 15'd28105;
      7'd43: quarter_wave = 15'd28510;
      7'd44: quarter_wave = 15'd28898;
      7'd45: quarter_wave = 15'd29268;
      7'd46: quarter_wave = 15'd29621;
      7'd47: quarter_wave = 15'd29956;
      7'd48: quarter_wave = 15'd30273;
      7'd49: quarter_wave = 15'd30571;
      7'd50: quarter_wave = 15'd30852;
      7'd51: quarter_wave = 15'd31113;
      7'd52: quarter_wave = 15'd31356;
      7'd53: quarter_wave = 15'd31580;
      7'd54: quarter_wave = 15'd31785;
      7'd55: quarter_wave = 15'd31971;
      7'd56: quarter_wave = 15'd32137;
      7'd57: quarter_wave = 15'd32285;
      7'd58: quarter_wave = 15'd32412;
      7'd59: quarter_wave = 15'd32521;
      7'd60: quarter_wave = 15'd32609;
      7'd61: quarter_wave = 15'd32678;
      7'd62: quarter_wave = 15'd32728;
      7'd63: quarter_wave = 15'd32757;
      7'd64: quarter_wave = 15'd32767;
      default: quarter_wave = 15'd0;
    endcase
  endfunction

  function automatic logic signed [15:0] sine(input logic [7:0] phase);
    logic [6:0]  index;
    logic [6:0]  mirrored;
    logic [14:0] magnitude;
    index = {1'b0, phase[5:0]};
    mirrored = 7'd64 - index;
    magnitude = phase[6] ? quarter_wave(mirrored) : quarter_wave(index);
    sine = phase[7] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  logic              accept;
  logic              word_enable;
  logic [15:0]       frame_phase;
  logic [15:0]       frame_phase_next;
  logic [15:0]       band_phase;
  logic              frame_enable;
  logic [15:0]       frame_step;
  logic [3:0]        credit;

  logic              a_valid;
  logic [31:0]       a_data;
  logic [7:0]        a_cos_index;
  logic [7:0]        a_sin_index;
  logic              a_enable;
  logic [5:0]        a_pos;

  logic              b_valid;
  logic [31:0]       b_data;
  logic signed [15:0] b_cos;
  logic signed [15:0] b_sin;
  logic              b_enable;
  logic [5:0]        b_pos;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  logic              c_valid;
  logic [31:0]       c_data;
  logic              c_enable;
  logic [5:0]        c_pos;
  logic signed [23:0] c_real_cos_high;
  logic signed [23:0] c_real_cos_low;
  logic signed [23:0] c_imag_sin_high;
  logic signed [23:0] c_imag_sin_low;
  logic signed [23:0] c_real_sin_high;
  logic signed [23:0] c_real_sin_low;
  logic signed [23:0] c_imag_cos_high;
  logic signed [23:0] c_imag_cos_low;

  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  logic              d_valid;
  logic [31:0]       d_data;
  logic              d_enable;
  logic [5:0]        d_pos;
  logic [17:0]       d_real;
  logic [17:0]       d_imag;

  logic [15:0]       saturated_real;
  logic [15:0]       saturated_imag;
  logic              clip_real;
  logic              clip_imag;
  logic [38:0]       fifo_head;
  logic [3:0]        fifo_count;

  // INPUT AND CREDITS
  // The pipeline never stalls. A word is taken only when a FIFO place is
  // free for it.
  assign in_ready = (credit != 4'd0);
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 4'(DEPTH);
    else
      credit <= credit - 4'(accept) + 4'(out_valid && out_ready);
  end

  assign empty = (credit == 4'(DEPTH));

  // PHASES
  // Band b turns by (b + 1) times the frame phase, built up band by band
  assign word_enable = (in_pos == 6'd0) ? decorr : frame_enable;
  assign frame_phase_next = word_enable ? frame_phase + frame_step : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= '0;
      band_phase <= '0;
      frame_enable <= 1'b0;
      frame_step <= '0;
    end else if (accept) begin
      if (in_pos == 6'd0) begin
        frame_enable <= decorr;
        frame_step <= step;
      end
      if (in_pos == 6'd63) begin
        frame_phase <= frame_phase_next;
        band_phase <= frame_phase_next;
      end else if (in_pos[0]) begin
        band_phase <= band_phase + frame_phase;
      end
    end
  end

  // CAPTURE STAGE
  // sin(-theta) is read at the negated index, which the table gives exactly
  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a_data <= in_data;
      a_cos_index <= band_phase[15:8] + 8'd64;
      a_sin_index <= in_pos[0] ? 8'd0 - band_phase[15:8] : band_phase[15:8];
      a_enable <= word_enable;
      a_pos <= in_pos;
    end
  end

  // TABLE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    b_data <= a_data;
    b_enable <= a_enable;
    b_pos <= a_pos;
    b_cos <= sine(a_cos_index);
    b_sin <= sine(a_sin_index);
  end

  assign b_real = b_data[31:16];
  assign b_imag = b_data[15:0];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
  end

  always_ff @(posedge clk) begin
    c_data <= b_data;
    c_enable <= b_enable;
    c_pos <= b_pos;
    c_real_cos_high <= 24'(b_real) * 24'($signed(b_cos[15:8]));
    c_real_cos_low <= 24'(b_real) * 24'($signed({1'b0, b_cos[7:0]}));
    c_imag_sin_high <= 24'(b_imag) * 24'($signed(b_sin[15:8]));
    c_imag_sin_low <= 24'(b_imag) * 24'($signed({1'b0, b_sin[7:0]}));
    c_real_sin_high <= 24'(b_real) * 24'($signed(b_sin[15:8]));
    c_real_sin_low <= 24'(b_real) * 24'($signed({1'b0, b_sin[7:0]}));
    c_imag_cos_high <= 24'(b_imag) * 24'($signed(b_cos[15:8]));
    c_imag_cos_low <= 24'(b_imag) * 24'($signed({1'b0, b_cos[7:0]}));
  end

  // SUM AND ROUNDING
  assign sum_real = (33'(c_real_cos_high) <<< 8) + 33'(c_real_cos_low)
                  - (33'(c_imag_sin_high) <<< 8) - 33'(c_imag_sin_low) + 33'sd16384;
  assign sum_imag = (33'(c_real_sin_high) <<< 8) + 33'(c_real_sin_low)
                  + (33'(c_imag_cos_high) <<< 8) + 33'(c_imag_cos_low) + 33'sd16384;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    d_data <= c_data;
    d_enable <= c_enable;
    d_pos <= c_pos;
    d_real <= sum_real[32:15];
    d_imag <= sum_imag[32:15];
  end

  // SATURATION
  assign clip_real = (d_real[17:15] != 3'b000) && (d_real[17:15] != 3'b111);
  assign clip_imag = (d_imag[17:15] != 3'b000) && (d_imag[17:15] != 3'b111);

  always_comb begin
    if (!clip_real)
      saturated_real = d_real[15:0];
    else if (d_real[17])
      saturated_real = 16'h8000;
    else
      saturated_real = 16'h7fff;
    if (!clip_imag)
      saturated_imag = d_imag[15:0];
    else if (d_imag[17])
      saturated_imag = 16'h8000;
    else
      saturated_imag = 16'h7fff;
  end

  // OUTPUT BUFFER
  aec_fifo #(.WIDTH(39), .DEPTH(DEPTH)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (d_valid),
    .push_data (d_enable ? {clip_real || clip_imag, d_pos, saturated_real, saturated_imag}
                         : {1'b0, d_pos, d_data}),
    .pop       (out_valid && out_ready),
    .pop_data  (fifo_head),
    .count     (fifo_count)
  );

  assign out_valid = (fifo_count != 4'd0);
  assign out_clip = fifo_head[38];
  assign out_pos = fifo_head[37:32];
  assign out_data = fifo_head[31:0];

endmodule
