// Unknown values seen on one output of the reset benches
package xcheck_pkg;

  class port_log;
    string name;
    string rule;
    int    judged = 0;
    int    unknown = 0;
    int    last_unknown = -1;

    function new(string name, string rule);
      this.name = name;
      this.rule = rule;
    endfunction

    // Every cycle is noted from time 0, so that the report can show when the output settled, but
    // only the cycles inside the window count against it.
    function void note(int cycle, bit is_unknown, bit in_window);
      if (is_unknown)
        last_unknown = cycle;
      if (!in_window)
        return;
      judged++;
      if (is_unknown) begin
        if (unknown < 4)
          $display("XCHECK UNKNOWN %s at cycle %0d", name, cycle);
        unknown++;
      end
    endfunction

    function void summary();
      $display("XCHECK PORT %s %s %0d %0d %0d", name, rule.len() ? rule : "always", judged, unknown,
               last_unknown + 1);
    endfunction
  endclass

endpackage
