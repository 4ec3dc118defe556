// Synchronous FIFO with clock-gated storage rows and the head word visible before it is popped.
module aec_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      pop_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [WIDTH-1:0]        storage [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
    end else begin
      if (push) begin
        if (write_address == ADDRESS_BITS'(DEPTH - 1))
          write_address <= '0;
        else
          write_address <= write_address + 1'b1;
      end
      if (pop) begin
        if (read_address == ADDRESS_BITS'(DEPTH - 1))
          read_address <= '0;
        else
          read_address <= read_address + 1'b1;
      end
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // STORAGE ROWS
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clock;
    logic             row_write;
    logic [WIDTH-1:0] row_data;

    assign row_write = push && (write_address == ADDRESS_BITS'(row));

    aec_clock_gate u_gate (
      .clk     (clk),
      .enable  (row_write),
      .reset   (!rst_n),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= push_data;
    end

    assign storage[row] = row_data;
  end

  // READ SELECT
  // An AND-OR select covers exactly the rows that exist, also for a depth
  // that is not a power of two
  always_comb begin
    pop_data = '0;
    for (int row = 0; row < DEPTH; row++)
      pop_data = pop_data | (storage[row] & {WIDTH{read_address == ADDRESS_BITS'(row)}});
  end

endmodule
