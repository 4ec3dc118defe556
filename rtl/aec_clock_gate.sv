// Clock gate around the kit's integrated clock-gating cell.
module aec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // Reset opens the gate so that flops behind it see their synchronous reset
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
