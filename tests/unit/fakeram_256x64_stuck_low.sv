// Faulty copy of the history macro model: bit 37 of word 0xa5 is stuck at 0.
module fakeram_256x64 (
  input  logic [7:0]    addr_in,
  input  logic          ce_in,
  input  logic          clk,
  output logic [63:0]   rd_out,
  input  logic [63:0]   wd_in,
  input  logic          we_in
);

  localparam logic [7:0]  FAULT_ADDRESS = 8'ha5;
  localparam logic [63:0] FAULT_MASK = 64'h0000_0020_0000_0000;

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= (addr_in == FAULT_ADDRESS) ? (wd_in & ~FAULT_MASK) : wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
