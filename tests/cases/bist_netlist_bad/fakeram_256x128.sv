// Model of fakeram_256x128 with one faulty cell: bit 77 of word 0x5A is stuck at 0.
module fakeram_256x128 (
  input  logic [7:0]    addr_in,
  input  logic          ce_in,
  input  logic          clk,
  output logic [127:0]  rd_out,
  input  logic [127:0]  wd_in,
  input  logic          we_in
);

  localparam logic [7:0] FAULT_ADDRESS = 8'h5A;
  localparam int FAULT_BIT = 77;

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (addr_in == FAULT_ADDRESS)
        memory[addr_in][FAULT_BIT] <= 1'b0;
    end
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
