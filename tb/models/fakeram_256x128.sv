// Behavioural model of the kit macro fakeram_256x128: plain writes, read data held until the next read.
module fakeram_256x128 (
  input  logic [7:0]    addr_in,
  input  logic          ce_in,
  input  logic          clk,
  output logic [127:0]  rd_out,
  input  logic [127:0]  wd_in,
  input  logic          we_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
