// Stuck bits that the testbench plants in its own SRAM models.
package aec_sram_fault;

  // Slice masks for the history macros: slice s reads bit 8s + 3 of every word as 1 or as 0
  bit [7:0] hist_stuck_high = '0;
  bit [7:0] hist_stuck_low = '0;

  // The slice of a macro from its instance path, which names the slice as u_slice0 to u_slice7
  // on the RTL, in the flattened mutant runs and in a netlist
  function automatic int slice_of(input string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "7")
        return int'(path[i + 7]) - int'("0");
    return -1;
  endfunction

endpackage
