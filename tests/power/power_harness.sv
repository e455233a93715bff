// Wraps the bench for the power estimate before routing: the workload runs on a layout stage's
// netlist, and the simulator writes the switching activity of every signal under the design
// into the file that +saif= names (default workload.saif).
module power_harness;
  tjd_tb tb ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) saif_file = "workload.saif";
    $dumpfile(saif_file);
    $dumpvars(0, tb.dut);
  end
endmodule
