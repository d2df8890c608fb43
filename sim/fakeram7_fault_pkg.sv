// SRAM fault injection settings

package fakeram7_fault_pkg;

  // Select every macro whose hierarchical name contains this text
  // An empty text selects none, any part of the path down to the macro instance matches, and a star matches any text.
  string stuck_path = "";

  // Read this data bit as 0 in the selected macro
  int stuck_bit = 0;

endpackage
