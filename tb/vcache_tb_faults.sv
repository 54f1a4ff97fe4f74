// SRAM fault injection for the testbench
package vcache_tb_faults;

  // Selected macro: bank 0..7 (-1 for none), macro 0 tag SRAM or 1 data SRAM
  int faulty_bank = -1;
  int faulty_macro = 0;

  // Stuck-at-one read bit at one address of the selected macro
  int faulty_address = 37;
  int faulty_bit = 5;

  // Return the bank number in an instance path (g_bank[N], u_bankN or a flattened g_bank_N_), or -1
  function automatic int bank_in_path(string path);
    for (int i = 0; i + 4 < path.len(); i++) begin
      int j;
      if (path.substr(i, i + 3) != "bank") continue;
      j = i + 4;
      while (j < path.len() && (path[j] == "[" || path[j] == "_" || path[j] == "\\")) j++;
      if (j < path.len() && path[j] >= "0" && path[j] <= "7" && (j + 1 == path.len() || path[j + 1] < "0" || path[j + 1] > "9"))
        return path[j] - "0";
    end
    return -1;
  endfunction

  // Return the bits to OR into a read of macro (0 tag, 1 data) at address in bank
  function automatic logic [255:0] read_fault(int bank, int macro, int address);
    read_fault = '0;
    if (faulty_bank >= 0 && bank == faulty_bank && macro == faulty_macro && address == faulty_address)
      read_fault[faulty_bit] = 1'b1;
  endfunction

endpackage
