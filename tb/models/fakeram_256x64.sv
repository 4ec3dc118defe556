// Behavioural model of the kit macro fakeram_256x64, with the stuck bits that the testbench may plant.
module fakeram_256x64 (
  input  logic [7:0]    addr_in,
  input  logic          ce_in,
  input  logic          clk,
  output logic [63:0]   rd_out,
  input  logic [63:0]   wd_in,
  input  logic          we_in
);

  logic [63:0] memory [256];
  int slice = -1;

  initial slice = aec_sram_fault::slice_of($sformatf("%m"));

  // A stuck bit of the testbench's choice, applied to the word read
  function automatic logic [63:0] faulty(input logic [63:0] word);
    if (slice < 0)
      return word;
    if (aec_sram_fault::hist_stuck_high[slice])
      word[8 * slice + 3] = 1'b1;
    else if (aec_sram_fault::hist_stuck_low[slice])
      word[8 * slice + 3] = 1'b0;
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= faulty(memory[addr_in]);
  end

endmodule
