// Fault controls shared by the testbench, the macro models and the reference model.
// A macro is named by the end of its instance path, such as "u_bank1.u_ram_h0_q2.u_macro"
// or "u_region0.u_macro".
package btb_fault_pkg;

  // One-shot bit flip, applied by the named macro at the next rising clock edge
  bit    flip_pending = 1'b0;
  string flip_macro   = "";
  int    flip_word    = 0;
  int    flip_bit     = 0;

  // Stuck-at fault on one read data bit of the named macro
  bit    stuck_enable = 1'b0;
  string stuck_macro  = "";
  int    stuck_bit    = 0;
  bit    stuck_value  = 1'b0;

  // A gate-level netlist names a flattened instance with an escaped identifier
  // and a "u_" prefix (\u_u_ram_h0_q2.u_macro), which is taken back here.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = $sformatf("%s%s", plain, path.substr(i, i));
      end
    end
    for (int i = 0; i + 4 < plain.len(); i++) begin
      if (plain.substr(i, i + 4) == ".u_u_") begin
        plain = {plain.substr(0, i), plain.substr(i + 3, plain.len() - 1)};
      end
    end
    return plain;
  endfunction

  function automatic bit path_matches(string path, string suffix);
    int path_length;
    int suffix_length;
    path_length = path.len();
    suffix_length = suffix.len();
    if (suffix_length == 0 || suffix_length > path_length) begin
      return 1'b0;
    end
    return path.substr(path_length - suffix_length, path_length - 1) == suffix;
  endfunction

endpackage
