// Stuck-at bit on the read data of a slice's history macro, chosen by plusargs.
module aec_stuck_bit;

  // The slice is found from this instance's own path, which reads the same on the RTL hierarchy and on
  // the flattened RTL that the mutant runs use, where only the macro instances keep their own scopes.
  function automatic int slice_of(input string path);
    for (int i = 0; i + 15 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path.substr(i + 8, i + 14) == ".u_hist")
        return int'(path[i + 7]) - int'("0");
    return -1;
  endfunction

  int slice;
  int stuck_high = 0;  // slice masks
  int stuck_low = 0;

  initial begin
    slice = slice_of($sformatf("%m"));
    void'($value$plusargs("stuck_high=%h", stuck_high));
    void'($value$plusargs("stuck_low=%h", stuck_low));
  end

  // SLICE FAULTS

  // Each slice has its own bit (8s + 3), so that the faults spread over the word
  for (genvar s = 0; s < 8; s++) begin : g_slice
    initial begin
      #0;
      if (slice == s && stuck_high[s])
        force fakeram_256x64.rd_out[8 * s + 3] = 1'b1;
      else if (slice == s && stuck_low[s])
        force fakeram_256x64.rd_out[8 * s + 3] = 1'b0;
    end
  end

endmodule
