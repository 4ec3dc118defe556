// March C- engine and SRAM clear for the nine macros of a slice.
module aec_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run_start,      // pulse, macro select valid
  input  logic         run_abort,      // bist_run fell before the end
  input  logic [8:0]   run_select,
  output logic         busy,           // a run or a clear owns the macros
  output logic         run_end,        // pulse: March C- finished, fail flags valid
  output logic [8:0]   fail,           // sticky, per macro position
  output logic         mem_active,
  output logic [8:0]   mem_en,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_bit,
  input  logic [127:0] coef_rd_data [6],
  input  logic [63:0]  hist_rd_data,
  input  logic [63:0]  gram_rd_data,
  input  logic [31:0]  err_rd_data
);

  localparam int GRAM = 7;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    CLEAR
  } state_t;

  state_t     state;
  logic [8:0] selected;
  logic [2:0] element;                 // 0 w0 up, 1 r0w1 up, 2 r1w0 up, 3 r0w1 down, 4 r1w0 down, 5 r0 up
  logic       second_op;
  logic [7:0] address;

  // OPERATION DECODE
  logic single_op;
  logic descending;
  logic is_read;
  logic read_value;
  logic write_value;
  logic last_address;
  logic [8:0] enable;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign is_read = (element != 3'd0) && !second_op;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // The Gram macro has 128 words, so it sits out the upper half of every pass
  always_comb begin
    enable = selected;
    if (address[7])
      enable[GRAM] = 1'b0;
  end

  // SEQUENCER
  logic launch;

  assign launch = (state == IDLE) && run_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      element <= '0;
      second_op <= 1'b0;
      run_end <= 1'b0;
    end else begin
      run_end <= 1'b0;
      case (state)
        IDLE: begin
          if (run_start) begin
            state <= MARCH;
            element <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (run_abort) begin
            state <= CLEAR;
          end else if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_address) begin
              if (element == 3'd5) begin
                state <= CLEAR;
                run_end <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        CLEAR: begin
          if (address == 8'd255)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // RUN SELECT
  logic selected_clk;

  aec_clock_gate u_gate_selected (
    .clk     (clk),
    .enable  (launch),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    if (!rst_n)
      selected <= '0;
    else
      selected <= run_select;
  end

  // ADDRESS COUNTER
  // The first operation of a two-operation element keeps the address
  logic       address_load;
  logic [7:0] address_next;
  logic       address_clk;

  assign address_load = launch
                      || ((state == MARCH) && (run_abort || single_op || second_op))
                      || (state == CLEAR);

  always_comb begin
    if (state == CLEAR)
      address_next = address + 8'd1;
    else if (state != MARCH || run_abort)
      address_next = '0;
    else if (!last_address)
      address_next = descending ? address - 8'd1 : address + 8'd1;
    else if (element == 3'd2 || element == 3'd3)
      address_next = 8'd255;
    else
      address_next = '0;
  end

  aec_clock_gate u_gate_address (
    .clk     (clk),
    .enable  (address_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n)
      address <= '0;
    else
      address <= address_next;
  end

  assign busy = (state != IDLE);
  assign mem_active = (state != IDLE);
  assign mem_en = (state == CLEAR) ? 9'h1ff : ((state == MARCH) ? enable : 9'h000);
  assign mem_we = (state == CLEAR) || !is_read;
  assign mem_addr = address;
  assign mem_bit = (state == MARCH) && write_value;

  // COMPARATORS
  logic       check;
  logic       expected;
  logic [8:0] checked;
  logic [8:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expected <= 1'b0;
      checked <= '0;
    end else begin
      check <= (state == MARCH) && !run_abort && is_read;
      expected <= read_value;
      checked <= enable;
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++)
      mismatch[i] = expected ? ~&coef_rd_data[i] : |coef_rd_data[i];
    mismatch[6] = expected ? ~&hist_rd_data : |hist_rd_data;
    mismatch[7] = expected ? ~&gram_rd_data : |gram_rd_data;
    mismatch[8] = expected ? ~&err_rd_data : |err_rd_data;
  end

  logic fail_clk;

  aec_clock_gate u_gate_fail (
    .clk     (clk),
    .enable  (launch | check),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!rst_n)
      fail <= '0;
    else if (launch)
      fail <= '0;
    else
      fail <= fail | (checked & mismatch);
  end

endmodule
