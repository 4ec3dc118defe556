// Solver loader: the group's Gram words and eps vectors, then the solver start.
module aec_solve_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  band,
  input  logic        half,
  input  logic        frame_parity,
  output logic        done,
  output logic        gram_rd_en,
  output logic [6:0]  gram_rd_addr,
  input  logic [63:0] gram_rd_data,
  output logic        err_rd_en,
  output logic [7:0]  err_rd_addr,
  input  logic        err_grant,
  input  logic [31:0] err_rd_data,
  output logic        gram_valid,
  output logic [3:0]  gram_entry,
  output logic [63:0] gram_data,
  output logic        eps_valid,
  output logic [1:0]  eps_context,
  output logic [1:0]  eps_index,
  output logic [31:0] eps_data,
  output logic        solver_start,
  input  logic        scan_en
);

  // GRAM WORDS
  logic       gram_reading;
  logic [3:0] entry;
  logic       gram_returning;
  logic [3:0] gram_return_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gram_reading <= 1'b0;
    else if (start)
      gram_reading <= 1'b1;
    else if (gram_reading && entry == 4'd9)
      gram_reading <= 1'b0;
  end

  logic entry_load;
  logic entry_clk;

  assign entry_load = start | gram_reading;

  aec_clock_gate u_gate_entry (
    .clk     (clk),
    .enable  (entry_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n || start)
      entry <= '0;
    else
      entry <= entry + 4'd1;
  end

  assign gram_rd_en = gram_reading;
  assign gram_rd_addr = {band, frame_parity, entry};

  // EPS WORDS
  logic       eps_reading;
  logic [3:0] eps_word;                 // {context, index}
  logic       eps_returning;
  logic [3:0] eps_return_word;
  logic       eps_granted;

  assign eps_granted = eps_reading & err_grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      eps_reading <= 1'b0;
    else if (start)
      eps_reading <= 1'b1;
    else if (eps_granted && eps_word == 4'd15)
      eps_reading <= 1'b0;
  end

  logic eps_word_load;
  logic eps_word_clk;

  assign eps_word_load = start | eps_granted;

  aec_clock_gate u_gate_eps_word (
    .clk     (clk),
    .enable  (eps_word_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (eps_word_clk)
  );

  always_ff @(posedge eps_word_clk) begin
    if (!rst_n || start)
      eps_word <= '0;
    else
      eps_word <= eps_word + 4'd1;
  end

  assign err_rd_en = eps_reading;
  assign err_rd_addr = {1'b0, band, half, eps_word};

  // SOLVER LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_returning <= 1'b0;
      eps_returning <= 1'b0;
      gram_valid <= 1'b0;
      eps_valid <= 1'b0;
    end else begin
      gram_returning <= gram_reading;
      eps_returning <= eps_granted;
      gram_valid <= gram_returning;
      eps_valid <= eps_returning;
    end
  end

  logic gram_return_clk;
  logic eps_return_clk;
  logic gram_out_clk;
  logic eps_out_clk;

  aec_clock_gate u_gate_gram_return (
    .clk     (clk),
    .enable  (gram_reading),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (gram_return_clk)
  );

  aec_clock_gate u_gate_eps_return (
    .clk     (clk),
    .enable  (eps_granted),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (eps_return_clk)
  );

  aec_clock_gate u_gate_gram_out (
    .clk     (clk),
    .enable  (gram_returning),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (gram_out_clk)
  );

  aec_clock_gate u_gate_eps_out (
    .clk     (clk),
    .enable  (eps_returning),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (eps_out_clk)
  );

  always_ff @(posedge gram_return_clk) begin
    gram_return_entry <= entry;
  end

  always_ff @(posedge eps_return_clk) begin
    eps_return_word <= eps_word;
  end

  always_ff @(posedge gram_out_clk) begin
    gram_entry <= gram_return_entry;
    gram_data <= gram_rd_data;
  end

  always_ff @(posedge eps_out_clk) begin
    eps_context <= eps_return_word[3:2];
    eps_index <= eps_return_word[1:0];
    eps_data <= err_rd_data;
  end

  // Start once both reads are done and their last words have reached the solver
  logic loading;
  logic settled;

  assign settled = !gram_reading && !eps_reading && !gram_returning && !eps_returning
                   && !gram_valid && !eps_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      solver_start <= 1'b0;
      done <= 1'b0;
    end else begin
      solver_start <= 1'b0;
      done <= 1'b0;
      if (start) begin
        loading <= 1'b1;
      end else if (loading && settled) begin
        loading <= 1'b0;
        solver_start <= 1'b1;
        done <= 1'b1;
      end
    end
  end

endmodule
