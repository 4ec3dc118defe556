// Output merger that sends the slices' errors in band order as whole frames.
module aec_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  result_avail,
  input  logic        result_valid,
  input  logic        result_last,
  input  logic [31:0] result_data,
  output logic [7:0]  result_request,
  input  logic        hold,             // begin no new frame
  output logic        idle,
  output logic        frame_pulled,
  output logic        frame_delivered,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [31:0] out_data
);

  // One slice's 32 words fit beside the 16 that can still be waiting, which
  // covers the request round trip through the spine
  localparam int DEPTH = 48;
  localparam int REQUEST_LEVEL = DEPTH - 32;

  logic [2:0]  slice;
  logic        receiving;
  logic        request;
  logic        push;
  logic [5:0]  count;
  logic [32:0] head;
  logic        load;
  logic        pop;

  // SLICE ORDER
  assign request = !receiving
                && result_avail[slice]
                && (count <= 6'(REQUEST_LEVEL))
                && !(hold && slice == 3'd0);
  assign push = receiving && result_valid;
  assign idle = !receiving && slice == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice <= '0;
      receiving <= 1'b0;
      result_request <= '0;
      frame_pulled <= 1'b0;
    end else begin
      result_request <= request ? 8'(1) << slice : 8'd0;
      frame_pulled <= push && result_last && slice == 3'd7;
      if (request)
        receiving <= 1'b1;
      else if (push && result_last) begin
        receiving <= 1'b0;
        slice <= slice + 1'b1;
      end
    end
  end

  // OUTPUT FIFO
  aec_fifo #(.WIDTH(33), .DEPTH(DEPTH)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({result_last && slice == 3'd7, result_data}),
    .pop       (pop),
    .pop_data  (head),
    .count     (count)
  );

  assign load = !out_valid || out_ready;
  assign pop = load && (count != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= (count != 6'd0);
  end

  always_ff @(posedge clk) begin
    if (pop)
      {out_last, out_data} <= head;
  end

  assign frame_delivered = out_valid && out_ready && out_last;

endmodule
