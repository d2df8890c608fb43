// SRAM fault injection settings

package fakeram7_fault_pkg;

  // Select the macro whose hierarchical name contains this text
  string stuck_path = "";

  // Read this data bit as 0 in the selected macro
  int stuck_bit = 0;

endpackage
