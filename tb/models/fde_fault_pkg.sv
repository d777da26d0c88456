// Stuck-at fault that a testbench plants in the read data of one macro model.
package fde_fault_pkg;

  // PLANTED FAULT
  bit    fault_on    = 1'b0;
  string fault_path  = "";    // substring of the macro instance path (%m)
  int    fault_addr  = 0;
  int    fault_bit   = 0;
  bit    fault_value = 1'b0;

  function automatic void plant(string path, int addr, int bit_index, bit value);
    fault_path  = path;
    fault_addr  = addr;
    fault_bit   = bit_index;
    fault_value = value;
    fault_on    = 1'b1;
  endfunction

  function automatic void remove();
    fault_on = 1'b0;
  endfunction

  // A flat netlist names the macro \g_bank[0].u_bank/u_ram, and a flattened copy of it
  // \u_g_bank[0].u_bank.u_ram. Before the match, escapes are dropped, hierarchy separators
  // read as dots, and every "u_" at the start of a path segment is dropped, in the planted
  // path too, so that all three spellings meet.
  function automatic string plain_path(string path);
    string plain;
    int    index;
    bit    segment_start;
    plain = "";
    segment_start = 1'b1;
    index = 0;
    while (index < path.len()) begin
      if (segment_start && index + 1 < path.len() && path[index] == "u" && path[index + 1] == "_") begin
        index += 2;
      end else begin
        if (path[index] == "/" || path[index] == ".") begin
          plain = {plain, "."};
          segment_start = 1'b1;
        end else if (path[index] != "\\" && path[index] != " ") begin
          plain = {plain, string'(path[index])};
          segment_start = 1'b0;
        end
        index++;
      end
    end
    return plain;
  endfunction

  function automatic bit path_matches(string raw_path);
    int length;
    string path;
    string wanted;
    path = plain_path(raw_path);
    wanted = plain_path(fault_path);
    length = wanted.len();
    if (length == 0 || length > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit hit(string path, int addr, int width);
    return fault_on && addr == fault_addr && fault_bit >= 0 && fault_bit < width && path_matches(path);
  endfunction

  // Read data of a macro, with the planted bit forced when path and address match
  function automatic logic [127:0] apply128(string path, int addr, logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (hit(path, addr, 128)) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  function automatic logic [63:0] apply64(string path, int addr, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (hit(path, addr, 64)) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

endpackage
