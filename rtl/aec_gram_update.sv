// Sliding-window update of the Gram matrices of the four bands, on the filter lane's multipliers.
module aec_gram_update (
  input  logic        clk,
  input  logic        rst_n,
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
      cycle <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        band <= '0;
        cycle <= '0;
      end else if (running) begin
        if (cycle == 5'd26) begin
          cycle <= '0;
          band <= band + 2'd1;
          if (band == 2'd3) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end else begin
          cycle <= cycle + 5'd1;
        end
      end
    end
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

  always_ff @(posedge clk) begin
    if (hist_rd_en)
      data_newest <= (read_index[1:0] == 2'd0);
    if (data_valid && data_newest)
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

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      term_index <= pair_count;
      term_re <= 32'(signed'(pair_re) >>> 7);
      term_im <= 32'(signed'(pair_im) >>> 7);
    end
  end

  // Window change of the first row, modulo 2^32
  logic [31:0] change_re [4];
  logic [31:0] change_im [4];

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (!term_index[2]) begin
        change_re[term_index[1:0]] <= term_re;
        change_im[term_index[1:0]] <= term_im;
      end else begin
        change_re[term_index[1:0]] <= change_re[term_index[1:0]] - term_re;
        change_im[term_index[1:0]] <= change_im[term_index[1:0]] - term_im;
      end
    end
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

  always_ff @(posedge clk) begin
    if (gram_rd_en)
      gram_data_cycle <= cycle;
    if (gram_data_valid) begin
      if (gram_data_cycle <= 5'd3)
        first_row[gram_data_cycle[1:0]] <= gram_rd_data;
      else
        copy <= gram_rd_data;
    end
  end

  logic [1:0] sum_entry;

  // The last change lands at cycle 21 at LANES = 1 and at 20 otherwise
  assign sum_entry = 2'(cycle - 5'd22);

  always_ff @(posedge clk) begin
    if (cycle >= 5'd22 && cycle <= 5'd25) begin
      sum[63:32] <= first_row[sum_entry][63:32] + change_re[sum_entry];
      sum[31:0] <= first_row[sum_entry][31:0] + change_im[sum_entry];
    end
  end

endmodule
