// Clock gate enable probe

module xprop_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import xprop_pkg::*;

  string path;
  bit watched = 1'b0;
  bit seen_unknown = 1'b0;

  // Watch every gate but the clock controllers' own, by the name of its cell
  // The controllers' enables come from flops without a reset, which settle from the mode inputs.
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    watched = !contains(path, "u_core_clock") && !contains(path, "u_mem_clock");
    if (watched) begin
      gates_watched++;
    end
  end

  // Sample the enables that the latch holds at each rising edge
  always @(posedge clk) begin
    if (watched && checking && ($isunknown(enable) || $isunknown(test_enable))) begin
      gate_unknown_samples++;
      if (!seen_unknown) begin
        seen_unknown = 1'b1;
        gates_unknown++;
      end
      if (gate_reports < GATE_REPORT_LIMIT) begin
        gate_reports++;
        $display("xprop: %t clock gate %s enable %b test enable %b at its clock edge, phase %s", $realtime, path,
                 enable, test_enable, phase);
      end
    end
  end

endmodule
