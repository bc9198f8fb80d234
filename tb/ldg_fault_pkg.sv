// ============================================================================
// ldg_fault_pkg.sv
// Stuck bits planted in the SRAM models
// ============================================================================

// Memories are numbered as the bits of BIST_RESULT. A planted fault holds one
// bit of one word at a fixed value on every read, as a stuck cell would.
package ldg_fault_pkg;

  localparam int MEMORIES = 10;

  // Initialized, because gate-level runs fill every uninitialized variable
  bit          planted   [MEMORIES] = '{default: 1'b0};
  int unsigned address   [MEMORIES] = '{default: 0};
  int unsigned bit_index [MEMORIES] = '{default: 0};
  bit          value     [MEMORIES] = '{default: 1'b0};

  function automatic void clear_all();
    for (int memory = 0; memory < MEMORIES; memory++)
      planted[memory] = 1'b0;
  endfunction

  function automatic void plant(input int memory, input int unsigned word, input int unsigned position,
                                input bit level);
    address[memory]   = word;
    bit_index[memory] = position;
    value[memory]     = level;
    planted[memory]   = 1'b1;
  endfunction

  // Instance paths differ between the RTL (u_core.u_hist2.u_macro) and the
  // flattened netlist (u_core/u_hist2/u_macro), so the wrapper name is
  // searched for with either separator after it.
  function automatic bit path_has(input string path, input string name);
    string dotted;
    string slashed;
    dotted  = {name, "."};
    slashed = {name, "/"};
    for (int start = 0; start + dotted.len() <= path.len(); start++) begin
      if (path.substr(start, start + dotted.len() - 1) == dotted)
        return 1'b1;
      if (path.substr(start, start + slashed.len() - 1) == slashed)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int memory_of(input string path);
    string names [MEMORIES];
    names = '{"u_tone_sine", "u_corr_sine", "u_tone_param", "u_tone_state", "u_hist0",
              "u_hist1", "u_hist2", "u_hist3", "u_coef", "u_corr_acc"};
    for (int memory = 0; memory < MEMORIES; memory++)
      if (path_has(path, names[memory]))
        return memory;
    return -1;
  endfunction

endpackage
