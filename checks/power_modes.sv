// ============================================================================
// power_modes.sv  Activity dump of the workload run
// ============================================================================
`timescale 1ns/1ps

// A second top beside the testbench, so that trb_tb runs unchanged. Its
// workload run ends the simulation.
module power_modes_workload;

  string saif;

  initial begin
    if (!$value$plusargs("saif=%s", saif))
      $fatal(1, "power_modes_workload: no +saif file given");
    $dumpfile(saif);
    $dumpvars(0, trb_tb.dut);
  end

endmodule
