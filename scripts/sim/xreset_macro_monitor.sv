// Flags an unknown chip enable or write enable at an SRAM macro while the bench is checking.
module xreset_macro_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial xreset_slice_tb.macro_count++;

  always @(posedge clk) begin
    if (xreset_slice_tb.checking && $isunknown({ce_in, we_in})) begin
      xreset_slice_tb.unknown_count++;
      if (xreset_slice_tb.unknown_count <= 20)
        $error("%m: ce_in %b we_in %b unknown %0d cycles after reset", ce_in, we_in, xreset_slice_tb.cycles_after);
    end
  end

endmodule
