// Model of fakeram_256x64 with one cell stuck at 1 in the instance that +fault_macro names.
module fakeram_256x64 (
  input  logic [7:0]    addr_in,
  input  logic          ce_in,
  input  logic          clk,
  output logic [63:0]   rd_out,
  input  logic [63:0]   wd_in,
  input  logic          we_in
);

  localparam logic [7:0] FAULT_ADDRESS = 8'h2C;
  localparam int FAULT_BIT = 13;

  logic [63:0] memory [256];
  logic        faulty = 1'b0;

  // The path is matched at its end, so that the bench's own name is left out
  initial begin
    string target;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", target) && path.len() >= target.len()
        && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      faulty = 1'b1;
      $display("fault: bit %0d of word 0x%h stuck at 1 in %s", FAULT_BIT, FAULT_ADDRESS, path);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (faulty && addr_in == FAULT_ADDRESS)
        memory[addr_in][FAULT_BIT] <= 1'b1;
    end
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
