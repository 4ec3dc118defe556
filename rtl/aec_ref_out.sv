// Playback FIFO of 64 words in front of the ref_out port.
module aec_ref_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [31:0] out_data
);

  localparam int DEPTH = 64;

  logic [6:0]  count;
  logic [32:0] head;
  logic        load;
  logic        pop;

  assign in_ready = (count != 7'(DEPTH));

  aec_fifo #(.WIDTH(33), .DEPTH(DEPTH)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid && in_ready),
    .push_data ({in_last, in_data}),
    .pop       (pop),
    .pop_data  (head),
    .count     (count)
  );

  // OUTPUT REGISTER
  assign load = !out_valid || out_ready;
  assign pop = load && (count != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= (count != 7'd0);
  end

  always_ff @(posedge clk) begin
    if (pop)
      {out_last, out_data} <= head;
  end

endmodule
