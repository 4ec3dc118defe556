// Sliding-window update of the Gram matrices of the four bands, on the filter lane's multipliers.
module aec_gram_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  frame,
  output logic        done,
  output logic        hist_rd_en,
  output logic [7:0]  hist_rd_addr,
  input  logic [63:0] hist_rd_data,
  output logic        pair_load,        // the filter lane takes conj(a) b of this history word
  output logic [63:0] pair_left,        // a, the newest word of the pair
  input  logic        pair_valid,       // P(a, b) summed over both sides, exact
  input  logic [49:0] pair_re,
  input  logic [49:0] pair_im,
  output logic        gram_rd_en,
  output logic [6:0]  gram_rd_addr,
  output logic        gram_wr_en,
  output logic [6:0]  gram_wr_addr,
  output logic [63:0] gram_wr_data,
  input  logic [63:0] gram_rd_data
);

  // BAND SCHEDULE
  logic       running;
  logic [1:0] band;
  logic [4:0] cycle;                    // 27 cycles a band

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      band <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        band <= '0;
      end else if (running && cycle == 5'd26) begin
        band <= band + 2'd1;
        if (band == 2'd3) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  logic cycle_clk;

  aec_clock_gate u_gate_cycle (
    .clk     (clk),
    .enable  (start || running),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (cycle_clk)
  );

  always_ff @(posedge cycle_clk) begin
    if (!rst_n || start || cycle == 5'd26)
      cycle <= '0;
    else
      cycle <= cycle + 5'd1;
  end

  // HISTORY READS
  // Every other cycle from 0 to 14: x(n), x(n-1), x(n-2), x(n-3), then x(n-48) to x(n-51).
  logic [2:0] read_index;
  logic [5:0] read_age;

  assign read_index = cycle[3:1];
  assign read_age = read_index[2] ? 6'd44 + {3'd0, read_index} : {3'd0, read_index};
  assign hist_rd_en = running && !cycle[0] && (cycle <= 5'd14);
  assign hist_rd_addr = {band, frame - read_age};

  // PAIR PRODUCTS
  // Each word read is paired with itself (j = 0) or with the newest word of its group, x(n)
  // or x(n-48). The products come back in read order.
  logic        data_valid;
  logic        data_newest;
  logic [63:0] newest;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= hist_rd_en;
  end

  logic newest_clk;

  always_ff @(posedge clk) begin
    if (hist_rd_en)
      data_newest <= (read_index[1:0] == 2'd0);
  end

  aec_clock_gate u_gate_newest (
    .clk     (clk),
    .enable  (data_valid && data_newest),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest <= hist_rd_data;
  end

  assign pair_load = data_valid;
  assign pair_left = data_newest ? hist_rd_data : newest;

  // Shift of 7 to the quarter-scale format
  logic        term_valid;
  logic [2:0]  term_index;
  logic [2:0]  pair_count;
  logic [31:0] term_re;
  logic [31:0] term_im;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      term_valid <= 1'b0;
      pair_count <= '0;
    end else begin
      term_valid <= pair_valid;
      if (pair_valid)
        pair_count <= pair_count + 3'd1;
    end
  end

  logic term_clk;

  aec_clock_gate u_gate_term (
    .clk     (clk),
    .enable  (pair_valid),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_index <= pair_count;
    term_re <= 32'(signed'(pair_re) >>> 7);
    term_im <= 32'(signed'(pair_im) >>> 7);
  end

  // Window change of the first row, modulo 2^32
  logic [31:0] change_re [4];
  logic [31:0] change_im [4];

  for (genvar i = 0; i < 4; i++) begin : g_change
    logic [31:0] entry_re;
    logic [31:0] entry_im;
    logic        change_clk;

    aec_clock_gate u_gate_change (
      .clk     (clk),
      .enable  (term_valid && term_index[1:0] == 2'(i)),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (change_clk)
    );

    always_ff @(posedge change_clk) begin
      if (!term_index[2]) begin
        entry_re <= term_re;
        entry_im <= term_im;
      end else begin
        entry_re <= entry_re - term_re;
        entry_im <= entry_im - term_im;
      end
    end

    assign change_re[i] = entry_re;
    assign change_im[i] = entry_im;
  end

  // GRAM SRAM SCHEDULE
  // Reads of the old buffer and copies into the new one, then the new first row.
  logic [63:0] first_row [4];           // old G_0j
  logic [63:0] copy;
  logic [63:0] sum;
  logic [3:0]  read_entry;
  logic [3:0]  write_entry;
  logic        gram_data_valid;
  logic [4:0]  gram_data_cycle;

  always_comb begin
    gram_rd_en = running;
    read_entry = 4'd0;
    case (cycle)
      5'd0: read_entry = 4'd0;
      5'd1: read_entry = 4'd1;
      5'd2: read_entry = 4'd2;
      5'd3: read_entry = 4'd3;
      5'd4: read_entry = 4'd4;
      5'd7: read_entry = 4'd5;
      5'd10: read_entry = 4'd7;
      default: gram_rd_en = 1'b0;
    endcase
  end

  always_comb begin
    gram_wr_en = running;
    write_entry = 4'd0;
    gram_wr_data = sum;
    case (cycle)
      5'd5: begin
        write_entry = 4'd4;
        gram_wr_data = first_row[0];
      end
      5'd6: begin
        write_entry = 4'd7;
        gram_wr_data = copy;
      end
      5'd8: begin
        write_entry = 4'd5;
        gram_wr_data = first_row[1];
      end
      5'd9: begin
        write_entry = 4'd8;
        gram_wr_data = copy;
      end
      5'd11: begin
        write_entry = 4'd6;
        gram_wr_data = first_row[2];
      end
      5'd12: begin
        write_entry = 4'd9;
        gram_wr_data = copy;
      end
      5'd23: write_entry = 4'd0;
      5'd24: write_entry = 4'd1;
      5'd25: write_entry = 4'd2;
      5'd26: write_entry = 4'd3;
      default: gram_wr_en = 1'b0;
    endcase
  end

  // Old buffer is the previous frame's parity, new buffer this frame's
  assign gram_rd_addr = {band, ~frame[0], read_entry};
  assign gram_wr_addr = {band, frame[0], write_entry};

  always_ff @(posedge clk) begin
    if (!rst_n)
      gram_data_valid <= 1'b0;
    else
      gram_data_valid <= gram_rd_en;
  end

  logic data_cycle_clk;
  logic copy_clk;

  aec_clock_gate u_gate_data_cycle (
    .clk     (clk),
    .enable  (gram_rd_en),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (data_cycle_clk)
  );

  always_ff @(posedge data_cycle_clk) begin
    gram_data_cycle <= cycle;
  end

  for (genvar i = 0; i < 4; i++) begin : g_first_row
    logic [63:0] entry;
    logic        first_row_clk;

    aec_clock_gate u_gate_first_row (
      .clk     (clk),
      .enable  (gram_data_valid && gram_data_cycle <= 5'd3 && gram_data_cycle[1:0] == 2'(i)),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (first_row_clk)
    );

    always_ff @(posedge first_row_clk) begin
      entry <= gram_rd_data;
    end

    assign first_row[i] = entry;
  end

  aec_clock_gate u_gate_copy (
    .clk     (clk),
    .enable  (gram_data_valid && gram_data_cycle > 5'd3),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= gram_rd_data;
  end

  logic [1:0] sum_entry;

  // The last change lands at cycle 21 at LANES = 1 and at 20 otherwise
  assign sum_entry = 2'(cycle - 5'd22);

  logic sum_clk;

  aec_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (cycle >= 5'd22 && cycle <= 5'd25),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum[63:32] <= first_row[sum_entry][63:32] + change_re[sum_entry];
    sum[31:0] <= first_row[sum_entry][31:0] + change_im[sum_entry];
  end

endmodule
