// Bit errors for the SRAM models, each armed slot taken once
package sram_fault_pkg;
  localparam int SLOTS = 256;

  // macro kinds
  localparam int TAG_MACRO = 1;
  localparam int DATA_MACRO = 2;
  localparam int CHECK_MACRO = 3;

  typedef struct {
    bit           armed;
    int           kind;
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

  // armed slots per macro kind and row, so that other reads pass at once
  int waiting [int];

  function automatic int kind_of(string name);
    if (name == "fakeram7_64x256") return TAG_MACRO;
    if (name == "fakeram_256x128") return DATA_MACRO;
    if (name == "fakeram7_256x32") return CHECK_MACRO;
    return 0;
  endfunction

  // A flattened netlist names a macro "u_data/g_pair[0].u_low/u_macro", or with its instance
  // prefixed, "u_u_data.g_pair[0].u_low.u_macro", so paths are compared with dots, part by part,
  // each part of the target being the end of its part of the path.
  function automatic string dotted(string path);
    string result = path;
    for (int index = 0; index < result.len(); index++)
      if (result.getc(index) == "/") result.putc(index, ".");
    return result;
  endfunction

  // end of the part of text that starts at index
  function automatic int part_end(string text, int index);
    int position = index;
    while (position < text.len() && text.getc(position) != ".") position++;
    return position;
  endfunction

  // The parts of the target, from the path's part at start on, are each the end of their part of the path.
  // The walk keeps to indices and no queues, because the simulator builds a function's locals at every call
  // of the SRAM models, armed or not.
  function automatic bit matches_at(string path, int start, string target);
    int path_index = start;
    int target_index = 0;
    forever begin
      int path_stop = part_end(path, path_index);
      int target_stop = part_end(target, target_index);
      int length = target_stop - target_index;
      if (length > path_stop - path_index) return 0;
      for (int offset = 0; offset < length; offset++)
        if (path.getc(path_stop - length + offset) != target.getc(target_index + offset)) return 0;
      if (target_stop >= target.len()) return 1;
      if (path_stop >= path.len()) return 0;
      path_index = path_stop + 1;
      target_index = target_stop + 1;
    end
  endfunction

  function automatic bit contains(string path, string target);
    int start = 0;
    if (target.len() == 0) return 1;
    while (start <= path.len()) begin
      if (matches_at(path, start, target)) return 1;
      start = part_end(path, start) + 1;
    end
    return 0;
  endfunction

  function automatic void arm(string kind, int row, logic [255:0] flip, string target);
    int key = kind_of(kind) * 256 + row;
    if (kind_of(kind) == 0) $display("sram_fault_pkg: no macro kind %s", kind);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slots[slot].armed) begin
        slots[slot] = '{1'b1, kind_of(kind), row, flip, target};
        armed++;
        if (waiting.exists(key)) waiting[key]++;
        else waiting[key] = 1;
        return;
      end
    end
    $display("sram_fault_pkg: all %0d slots are armed, the flip of %s row %0d is dropped", SLOTS, kind, row);
  endfunction

  function automatic void disarm();
    foreach (slots[slot]) slots[slot].armed = 0;
    armed = 0;
    waiting.delete();
  endfunction

  // the flip for a read of row by a macro of kind at path, taken from the first matching slot
  function automatic logic [255:0] take(int kind, int row, string path);
    int key = kind * 256 + row;
    if (!waiting.exists(key)) return '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot].armed && slots[slot].kind == kind && slots[slot].row == row
          && contains(path, slots[slot].target)) begin
        slots[slot].armed = 0;
        armed--;
        injected++;
        waiting[key]--;
        if (waiting[key] == 0) waiting.delete(key);
        return slots[slot].flip;
      end
    end
    return '0;
  endfunction
endpackage
