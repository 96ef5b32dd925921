// Single-shot bit errors for the SRAM models
package sram_fault_pkg;
  bit armed = 0;
  string kind = "";
  int row = 0;
  logic [255:0] flip = '0;
  int injected = 0;
endpackage
