// ============================================================================
// power_probe.sv
// Dumps the activity of one window of a bench run
// ============================================================================

`timescale 1ns/1ps

module power_probe;

  spurge_cls_tb bench ();

  // $dumpoff has no effect in this simulator, so the run ends with the window.
  initial begin
    real   from_ns;
    real   to_ns;
    string file;
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power_probe needs +dump_from_ns, +dump_to_ns and +dump_file");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("power_probe: dumped %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
