// Workload activity dump

module power_bench;

  // Locked testbench, unchanged
  demod_tb bench ();

  // Dump the design over the whole run as SAIF
  // The power analysis reads the scope of its own level from the file.
  string saif_file;
  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      $fatal(1, "power_bench: no +saif=FILE given");
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    $display("power_bench: dumping activity to %s", saif_file);
  end

endmodule
