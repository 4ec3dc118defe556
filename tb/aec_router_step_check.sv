module aec_router_step_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] mic_step,
  input logic [1:0] ref_step
);

  // The steps pick one of three entries (mic_ahead, mic_behind, ref_in_reach),
  // so code 3 would read past them. Arm once a reset has been seen, to avoid
  // failing on the random state of a run before its first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;
    else if (reset_seen && (mic_step === 2'd3 || ref_step === 2'd3))
      $error("router step out of range: mic_step %0d ref_step %0d", mic_step, ref_step);
  end

endmodule

bind aec_router aec_router_step_check u_step_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .mic_step (mic_step),
  .ref_step (ref_step)
);
