// Toggle handshake that carries one word at a time from a source clock domain to a destination domain.
module aec_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] hold;
  logic             new_request;

  // SOURCE SIDE
  aec_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign src_ready = (acknowledge_seen == request);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      request <= 1'b0;
    else if (src_valid && src_ready)
      request <= ~request;
  end

  // The word is held from the request toggle until the next one, so the
  // destination samples it at least two of its own edges after it settled.
  always_ff @(posedge src_clk) begin
    if (src_rst_n && src_valid && src_ready)
      hold <= src_data;
  end

  // DESTINATION SIDE
  aec_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign new_request = (request_seen != acknowledge);

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      dst_valid <= new_request;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst_n && new_request)
      dst_data <= hold;
  end

endmodule
