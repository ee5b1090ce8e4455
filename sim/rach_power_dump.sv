// Waveform dump of the registers that the power tables group, beside the block testbench.
module rach_power_dump;

  string path;

  // The list of $dumpvars calls is written for each level from its final netlist's registers.
  initial begin
    if (!$value$plusargs("power_vcd=%s", path)) begin
      path = "power.vcd";
    end
    $dumpfile(path);
`include "power_dump_vars.svh"
  end

endmodule
