// Spine register stage that ORs its sources and resets only the control bits.
module aec_spine_stage #(
  parameter int WIDTH = 8,
  parameter int SOURCES = 1,
  parameter int CONTROL_BITS = 1,
  parameter bit RESET_COPY = 1'b0   // register the reset for the next column
) (
  input  logic                     clk,
  input  logic                     rst_n,      // reset of the stage's column
  output logic                     rst_out_n,  // reset of the next column
  input  logic [SOURCES*WIDTH-1:0] d,
  output logic [WIDTH-1:0]         q
);

  logic [WIDTH-1:0]              merged;
  logic [CONTROL_BITS-1:0]       control;
  logic [WIDTH-CONTROL_BITS-1:0] data;

  // RESET COPY
  // The next column resets from a copy registered here, so the core reset
  // crosses one column a cycle instead of the whole spine
  if (RESET_COPY) begin : g_reset_copy
    always_ff @(posedge clk) begin
      rst_out_n <= rst_n;
    end
  end else begin : g_reset_through
    assign rst_out_n = rst_n;
  end

  // Only one source drives a field at a time, the others hold it at zero
  always_comb begin
    merged = '0;
    for (int source = 0; source < SOURCES; source++)
      merged = merged | d[source*WIDTH +: WIDTH];
  end

  // Written as a select, so that four-state simulation keeps a reset copy's
  // unknown start value instead of taking the loaded branch
  always_ff @(posedge clk) begin
    control <= rst_n ? merged[CONTROL_BITS-1:0] : '0;
  end

  always_ff @(posedge clk) begin
    data <= merged[WIDTH-1:CONTROL_BITS];
  end

  assign q = {data, control};

endmodule
