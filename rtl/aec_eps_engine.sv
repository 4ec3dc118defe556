// Error SRAM traffic of the filter phase: microphone samples, eps shift, a priori errors.
module aec_eps_engine #(
  parameter int SLOTS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [3:0]              mu_shift,
  input  logic                    keep,
  input  logic                    mic_buffer,
  input  logic                    err_buffer,
  input  logic [SLOTS-1:0]        y_valid,
  input  logic [SLOTS-1:0][2:0]   y_mic,
  input  logic [SLOTS-1:0][28:0]  y_re,     // rounded echo estimate, 15 fraction bits
  input  logic [SLOTS-1:0][28:0]  y_im,
  output logic [2:0]              bands_loaded,
  output logic                    done,
  output logic                    err_rd_en,
  output logic                    err_wr_en,
  output logic [7:0]              err_addr,
  output logic [31:0]             err_wr_data,
  input  logic                    err_grant,
  input  logic [31:0]             err_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_D,
    SHIFT,
    WAIT_E,
    WRITE_E,
    FINISHED
  } state_t;

  state_t     state;
  logic [1:0] band;
  logic [2:0] mic;
  logic [2:0] step;                     // eps shift: read 2, 1, 0, write 3, 2, 1
  logic [3:0] errors;                   // a priori errors of the band received

  logic [31:0] sample [8];              // d of the band
  logic [31:0] error [8];               // e of the band
  logic [31:0] scaled [3];              // (1 - mu) eps_i of the microphone

  // REQUESTS
  always_comb begin
    err_rd_en = 1'b0;
    err_wr_en = 1'b0;
    err_addr = '0;
    err_wr_data = '0;
    case (state)
      READ_D: begin
        err_rd_en = 1'b1;
        err_addr = {2'b10, mic_buffer, band, mic};
      end
      SHIFT: begin
        err_rd_en = (step <= 3'd2);
        err_wr_en = (step > 3'd2);
        if (step <= 3'd2) begin
          err_addr = {1'b0, band, mic, 2'(3'd2 - step)};
        end else begin
          err_addr = {1'b0, band, mic, 2'(3'd6 - step)};
          case (step)
            3'd3: err_wr_data = scaled[2];
            3'd4: err_wr_data = scaled[1];
            default: err_wr_data = scaled[0];
          endcase
        end
      end
      WRITE_E: begin
        err_wr_en = 1'b1;
        err_addr = step[0] ? {2'b11, err_buffer, band, mic} : {1'b0, band, mic, 2'd0};
        err_wr_data = error[mic];
      end
      default: ;
    endcase
  end

  // SEQUENCE
  logic last_mic;

  assign last_mic = (mic == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      band <= '0;
      mic <= '0;
      step <= '0;
      bands_loaded <= '0;
    end else if (start) begin
      state <= READ_D;
      band <= '0;
      mic <= '0;
      step <= '0;
      bands_loaded <= '0;
    end else begin
      case (state)
        READ_D: begin
          if (err_grant) begin
            mic <= mic + 3'd1;
            if (last_mic)
              state <= SHIFT;
          end
        end

        SHIFT: begin
          if (err_grant) begin
            if (step == 3'd5) begin
              step <= '0;
              mic <= mic + 3'd1;
              if (last_mic) begin
                state <= WAIT_E;
                bands_loaded <= bands_loaded + 3'd1;
              end
            end else begin
              step <= step + 3'd1;
            end
          end
        end

        WAIT_E: begin
          if (errors == 4'd8)
            state <= WRITE_E;
        end

        WRITE_E: begin
          if (err_grant) begin
            if (step[0] || !keep) begin
              step <= '0;
              mic <= mic + 3'd1;
              if (last_mic) begin
                band <= band + 2'd1;
                state <= (band == 2'd3) ? FINISHED : READ_D;
              end
            end else begin
              step <= 3'd1;
            end
          end
        end

        default: ;
      endcase
    end
  end

  assign done = (state == FINISHED);

  // READ DATA
  logic       returning;
  logic       returning_sample;
  logic [2:0] return_mic;
  logic [1:0] return_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= 1'b0;
    end else begin
      returning <= err_grant & err_rd_en;
    end
  end

  logic return_clk;

  aec_clock_gate u_gate_return (
    .clk     (clk),
    .enable  (err_grant && err_rd_en),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    returning_sample <= (state == READ_D);
    return_mic <= mic;
    return_index <= 2'(3'd2 - step);
  end

  // (1 - mu) v = v - (v >>> s) per part
  logic signed [15:0] old_re;
  logic signed [15:0] old_im;

  assign old_re = err_rd_data[31:16];
  assign old_im = err_rd_data[15:0];

  for (genvar i = 0; i < 8; i++) begin : g_sample
    logic [31:0] entry;
    logic        sample_clk;

    aec_clock_gate u_gate_sample (
      .clk     (clk),
      .enable  (returning && returning_sample && return_mic == 3'(i)),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      entry <= err_rd_data;
    end

    assign sample[i] = entry;
  end

  for (genvar i = 0; i < 3; i++) begin : g_scaled
    logic [31:0] entry;
    logic        scaled_clk;

    aec_clock_gate u_gate_scaled (
      .clk     (clk),
      .enable  (returning && !returning_sample && return_index == 2'(i)),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (scaled_clk)
    );

    always_ff @(posedge scaled_clk) begin
      entry <= {old_re - (old_re >>> mu_shift), old_im - (old_im >>> mu_shift)};
    end

    assign scaled[i] = entry;
  end

  // A PRIORI ERROR
  // e = sat16(d - y16) per part
  function automatic logic [15:0] saturate(input logic signed [29:0] value);
    if (value > 30'sd32767)
      return 16'h7fff;
    else if (value < -30'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  logic [3:0] arriving;

  always_comb begin
    arriving = '0;
    for (int s = 0; s < SLOTS; s++)
      arriving = arriving + {3'd0, y_valid[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      errors <= '0;
    else if (state == WRITE_E)
      errors <= '0;
    else
      errors <= errors + arriving;
  end

  logic signed [29:0] difference_re [SLOTS];
  logic signed [29:0] difference_im [SLOTS];
  logic [31:0]        estimate_error [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      difference_re[s] = 30'(signed'(sample[y_mic[s]][31:16])) - 30'(signed'(y_re[s]));
      difference_im[s] = 30'(signed'(sample[y_mic[s]][15:0])) - 30'(signed'(y_im[s]));
      estimate_error[s] = {saturate(difference_re[s]), saturate(difference_im[s])};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_error
    logic [SLOTS-1:0] hit;
    logic [31:0]      error_next;
    logic [31:0]      entry;
    logic             error_clk;

    always_comb begin
      error_next = estimate_error[0];
      for (int s = 0; s < SLOTS; s++) begin
        hit[s] = y_valid[s] && (y_mic[s] == 3'(i));
        if (hit[s])
          error_next = estimate_error[s];
      end
    end

    aec_clock_gate u_gate_error (
      .clk     (clk),
      .enable  (|hit),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (error_clk)
    );

    always_ff @(posedge error_clk) begin
      entry <= error_next;
    end

    assign error[i] = entry;
  end

endmodule
