// Bit errors for the SRAM models, each armed slot taken once
package sram_fault_pkg;
  localparam int SLOTS = 64;

  typedef struct {
    bit           armed;
    string        kind;
    int           row;
    logic [255:0] flip;
    string        target;
  } fault_t;

  // A slot's target is a part of the instance path that the macro must have,
  // for example "u_bank0.u_tag.u_sram1". An empty target lets the first macro
  // of the kind that reads the row take the flip.
  fault_t slots [SLOTS];
  int armed = 0;
  int injected = 0;

  function automatic bit contains(string path, string part);
    if (part.len() == 0) return 1;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic void arm(string kind, int row, logic [255:0] flip, string target);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slots[slot].armed) begin
        slots[slot] = '{1'b1, kind, row, flip, target};
        armed++;
        return;
      end
    end
    $display("sram_fault_pkg: all %0d slots are armed, the flip of %s row %0d is dropped", SLOTS, kind, row);
  endfunction

  function automatic void disarm();
    foreach (slots[slot]) slots[slot].armed = 0;
    armed = 0;
  endfunction

  // the flip for a read of row by the macro at path, taken from the first matching slot
  function automatic logic [255:0] take(string kind, int row, string path);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot].armed && slots[slot].kind == kind && slots[slot].row == row
          && contains(path, slots[slot].target)) begin
        slots[slot].armed = 0;
        armed--;
        injected++;
        return slots[slot].flip;
      end
    end
    return '0;
  endfunction
endpackage
