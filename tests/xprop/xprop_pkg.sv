// Four-state bench state

package xprop_pkg;

  localparam int GATE_REPORT_LIMIT = 20;

  // Checking window and phase, set by the bench
  bit checking = 1'b0;
  string phase = "power-up";

  // Clock gate records, kept by the probes
  int gates_watched = 0;
  int gates_unknown = 0;
  int gate_unknown_samples = 0;
  int gate_reports = 0;

  // Tell whether a text holds a part
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
