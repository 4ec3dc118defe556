// Core copy of the configuration, loaded at each microphone frame start, and the sticky status bits.
module aec_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic [50:0] config_data,   // {step, delta, mu_shift, decorr, adapt}
  input  logic        frame_start,
  output logic        config_loaded,
  output logic        ctl_adapt,
  output logic        ctl_decorr,
  output logic [3:0]  ctl_mu_shift,
  output logic [28:0] ctl_delta,
  output logic [15:0] ctl_step,
  input  logic [6:0]  events,
  input  logic        clear_valid,
  input  logic [6:0]  clear_bits,
  output logic [6:0]  status
);

  logic running;

  // SHADOW REGISTERS
  // Until the first microphone frame after a core reset, every copy is taken
  // at once. The decorrelator then has current values for a reference frame
  // that leads, and a copy sent before the reset is soon replaced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      config_loaded <= 1'b0;
      ctl_adapt <= 1'b1;
      ctl_decorr <= 1'b1;
      ctl_mu_shift <= 4'd1;
      ctl_delta <= 29'h0008_0000;
      ctl_step <= 16'h0040;
    end else begin
      if (config_valid)
        config_loaded <= 1'b1;
      if (frame_start)
        running <= 1'b1;
      if (frame_start || (config_valid && !running))
        {ctl_step, ctl_delta, ctl_mu_shift, ctl_decorr, ctl_adapt} <= config_data;
    end
  end

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= '0;
    else
      status <= (status & ~(clear_bits & {7{clear_valid}})) | events;
  end

endmodule
