`timescale 1ns / 1ps

// Stuck-at faults on the four flip-flops that the ECO adds, which the scan
// chains leave out (specification, Register port reset crossing). The power-up
// bench runs unchanged inside this wrapper, and +stuck=NAME holds one flop's
// output at 0 or 1 from time 0. A fault is detected when a run of the bench
// fails with it; +stuck=none runs the bench fault-free.
module eco_stuck_tb;

  aec_powerup_tb tb ();

  string fault;

  initial begin
    if (!$value$plusargs("stuck=%s", fault)) begin
      $display("ERROR: eco_stuck_tb: no +stuck= fault named");
      $display("BENCH FAIL: no fault named");
      $finish;
    end
    case (fault)
      "none": ;
      "cfg_meta0": force tb.dut.u_cfg_reset_sync.meta = 1'b0;
      "cfg_meta1": force tb.dut.u_cfg_reset_sync.meta = 1'b1;
      "cfg_q0":    force tb.dut.u_cfg_reset_sync.q = 1'b0;
      "cfg_q1":    force tb.dut.u_cfg_reset_sync.q = 1'b1;
      "core_meta0": force tb.dut.u_core_reset_sync.meta = 1'b0;
      "core_meta1": force tb.dut.u_core_reset_sync.meta = 1'b1;
      "core_q0":   force tb.dut.u_core_reset_sync.q = 1'b0;
      "core_q1":   force tb.dut.u_core_reset_sync.q = 1'b1;
      default: begin
        $display("ERROR: eco_stuck_tb: unknown fault %s", fault);
        $display("BENCH FAIL: unknown fault");
        $finish;
      end
    endcase
    $display("eco_stuck_tb: fault %s", fault);
  end

endmodule
