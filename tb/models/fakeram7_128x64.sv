// Behavioural model of the kit macro fakeram7_128x64: plain writes, read data held until the next read.
module fakeram7_128x64 (
  input  logic [6:0]    addr_in,
  input  logic          ce_in,
  input  logic          clk,
  output logic [63:0]   rd_out,
  input  logic [63:0]   wd_in,
  input  logic          we_in
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
