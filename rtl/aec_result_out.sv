// Result buffer that sends kept frames' errors to the merger in kept order.
module aec_result_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        drop,
  input  logic        kept_done,        // pulse: a kept frame's 32 errors are stored
  output logic        write_buffer,     // error buffer of the next kept frame
  output logic        err_rd_en,
  output logic [7:0]  err_rd_addr,
  input  logic        err_grant,
  input  logic [31:0] err_rd_data,
  output logic        res_avail,
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,
  output logic        active            // keeps the clock running
);

  // FRAME ACCOUNTING
  logic [1:0] stored;                   // complete kept frames not yet requested
  logic       read_buffer;
  logic       sending;
  logic       accept;
  logic [1:0] stored_next;

  assign accept = req & ~sending & (stored != 2'd0) & ~drop;

  always_comb begin
    stored_next = stored;
    if (drop)
      stored_next = 2'd0;
    else if (kept_done && !accept)
      stored_next = stored + 2'd1;
    else if (accept && !kept_done)
      stored_next = stored - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      res_avail <= 1'b0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      stored <= stored_next;
      res_avail <= (stored_next != 2'd0);
      if (kept_done)
        write_buffer <= ~write_buffer;
      if (drop)
        read_buffer <= kept_done ? ~write_buffer : write_buffer;
      else if (accept)
        read_buffer <= ~read_buffer;
    end
  end

  // WORD READS
  logic       send_buffer;
  logic [4:0] word;
  logic       returning;
  logic       returning_last;

  logic word_load;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_buffer <= 1'b0;
    end else if (accept) begin
      sending <= 1'b1;
      send_buffer <= read_buffer;
    end else if (sending && err_grant && word == 5'd31) begin
      sending <= 1'b0;
    end
  end

  assign word_load = accept | (sending & err_grant);

  aec_clock_gate u_gate_word (
    .clk     (clk),
    .enable  (word_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n)
      word <= '0;
    else if (accept)
      word <= '0;
    else
      word <= word + 5'd1;
  end

  assign err_rd_en = sending;
  assign err_rd_addr = {2'b11, send_buffer, word};

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= 1'b0;
      returning_last <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      returning <= sending & err_grant;
      returning_last <= sending & err_grant & (word == 5'd31);
      res_valid <= returning;
      res_last <= returning_last;
    end
  end

  logic data_clk;

  aec_clock_gate u_gate_data (
    .clk     (clk),
    .enable  (returning),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= err_rd_data;
  end

  assign active = sending | returning | res_valid;

endmodule
