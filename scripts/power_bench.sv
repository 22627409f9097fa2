// Workload activity recorder
`timescale 1ns/1ps

module gpc_power_tb;

  gpc_tb bench ();

  // Record every net of the design for the whole run
  // The build's trace depth stops at the design's own nets, so cell and lane internals stay out.
  string activity;
  initial begin
    if (!$value$plusargs("activity=%s", activity)) activity = "activity.saif";
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

endmodule
